usb3_video plan
===============

usb3_video is the protocol layer and video-class payload engine of the USB 3
device controller in the camera's capture SoC. It takes image lines from the
image pipe's 64-bit AXI4-Stream, keeps each line in one of four SRAM banks,
and sends it to the host as one video payload of bulk IN data packets
through the link layer, which is a neighbouring block. A bank is freed only
when the host has acknowledged every packet of its payload, so any packet
can be sent again from the bank. The receive side sees every header packet
on the link and keeps only ACKs for our endpoints and isochronous timestamp
packets. What is seen at the ports and registers is specified in *Ports,
packets and registers*, and the burst scheduler's rules are in *Burst
scheduler rules*.

The block is one flat level on sky130hd at 79 MHz, with about 36,000
standard cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in a
4:1 strip between the image pipe (north) and the DRAM controller (south).
``NUM_STREAMS`` can be 1 to 3, and the link throughput is shared by the
streams whatever their number. Two streams (main and preview) were planned,
and the design is built with three after the trial synthesis (see Outline).


Units
-----

================  =====================  ======  =====  ====================================================
unit              module                 region  clock  job
================  =====================  ======  =====  ====================================================
line writer       ``line_writer``        west    core   pixel input register and skid buffer, stream
                                                        lookup, bank allocation, line drops, write addresses
line banks        ``line_bank`` (4)      middle  core   two ``sram_512x32`` wrappers (low word north, high
                                                        word south), bank registers, one stage of each bus
payload builder   ``payload_builder``    east    core   frame state, source clock, ITP bus interval, one
                                                        12-byte header per bank
packetizer        ``tx_packetizer``      east    core   read controller, realigner, header merge, CRC-32,
                                                        data packet header and transaction packets
parser            ``rx_parser``          east    core   CRC-16 check, ACK and ITP decode
scheduler         ``burst_scheduler``    east    core   sequence numbers, credit, window, retry, stream
                                                        choice, bank release
crossings         ``async_fifo`` (3)     east    both   header queue, payload FIFO, receive FIFO
registers         ``ahb_registers``,     south-  both   AHB-Lite slave, configuration, status, counters,
                  ``register_crossing``  east           interrupt
================  =====================  ======  =====  ====================================================

SRAMs, clock gates and synchronizers stand behind ``sram_512x32``,
``clock_gate`` and ``sync_2ff`` (``reset_sync`` for the reset release). The
burst scheduler is the one control-heavy unit. Its replay and flow-control
rules are model-checked before its RTL is written, while the datapath units
go ahead.


Clocks and resets
-----------------

==============  =========  =========  =================  ==========================================
clock           frequency  period     setup uncertainty  logic
==============  =========  =========  =================  ==========================================
``clk_core``    79 MHz     12.658 ns  0.380 ns           everything but the items below
``clk_link``    62.5 MHz   16.000 ns  0.480 ns           link side of the three crossing FIFOs, link
                                                         ports
``clk_fabric``  50 MHz     20.000 ns  0.600 ns           AHB-Lite slave, fabric-side registers,
                                                         interrupt
==============  =========  =========  =================  ==========================================

Hold uncertainty is 0.050 ns on every clock. The clocks are asynchronous to
each other, and only these paths cross:

* core to link: header queue (4 entries of 2 words) and payload FIFO
  (32 words), Gray-coded pointers with two-flop synchronizers
* link to core: receive FIFO (8 words), built the same way
* fabric and core: register accesses through a request and acknowledge
  handshake, interrupt events as toggles, each returned to the core before
  the next flip
* reset state: each domain's synchronized reset into the domains that must
  see it (``sync_2ff``), for the crossing flush and the STATUS bits
* link to core: the count of packets whose last word the link port accepted
  (4 bits), Gray-coded through a two-flop synchronizer

``rst_core_n`` and ``rst_link_n`` are released through ``reset_sync`` in
their own domain. ``rst_fabric_n`` is the fabric's bus reset, already
released in step with ``clk_fabric``, and is used as it is, so the slave
takes a transfer in the first cycle after release. A reset of one domain
alone empties both sides of every crossing it touches. The rules and the
minimum reset lengths are in *Ports, packets and registers*, section Resets.


Floorplan
---------

Outline
~~~~~~~

The eight macros take 8 x 683.10 x 416.54 um = 2.276 mm2. The first
estimate put the standard cells at 0.45 mm2 after scan (36,000 cells of
about 12.5 um2). At 46% starting utilization, counting cells and macros over
the core area, the core then needed (2.276 + 0.45) / 0.46 = 5.93 mm2, which
is 4,870 by 1,217 um at 4:1.

The trial synthesis replaced that estimate. It was run with the project's
synthesis script for each value of ``NUM_STREAMS``, at the slow corner,
before scan insertion (run r01, commit 02d6a58):

=======  ======  ============
streams  cells   placed cells
=======  ======  ============
1        17,857  22,819
2        19,942  25,585
3        21,579  27,173
=======  ======  ============

Three streams is the value nearest the planned 36,000 cells, so the design
is built with three. The cell count is about half of the estimate, because
the estimate included margin that the RTL did not need.

The floorplan script sizes the core with the same formula from the
synthesized cell area, counting each flop at the size of its scan twin. The
height is then rounded to the nearest row count that keeps the north macro
row's top edge within 0.45 um of a line 0.8 um above a multiple of 6.9 um,
where the SRAM pins meet the routing tracks.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 4643a9b (run r05), which fixed the
outline. It was changed once after that, at commit e169230, for the second
review's cases S2 and S3 and for the packetizer's equivalence exception
(see *Design review*). The outline did not move, and the floorplan script
now stops if the computed die differs from it. The figures of record:

================================  ==============  ==============
quantity                          4643a9b (r05)   e169230 (r06)
================================  ==============  ==============
synthesized cells                 21,589          22,252
standard-cell area with scan      321,103 um2     327,953 um2
starting utilization              46.1%           46.2%
================================  ==============  ==============

Both have the eight macros (2,276,308 um2), a core of 4,795.96 by
1,175.04 um, a die of 4,816.20 by 1,204.08 um and a channel of 341.96 um
between the macro rows.

An RTL change after the freeze needs a reason from a report, a review or a
failing test, named in its commit message.

Regions
~~~~~~~

The strip is cut into three regions along the data flow, west to east.

=======  ===========  ====================================================================
region   width        contents
=======  ===========  ====================================================================
west     963.24 um    pixel input stage in the north-west corner, line writer, scan ports
                      on the south edge. No macro, and no pin on its north edge.
middle   3,052.56 um  four bank columns at a pitch of 763.14 um, bank 0 westmost. The
                      central channel holds the bank registers, write bus, request bus and
                      read bus.
east     790.28 um    read-bus capture, realigner, header merge, CRC-32, header builder,
                      parser, scheduler, payload builder, crossing FIFOs against the east
                      edge, register block and fabric crossing in the south-east
=======  ===========  ====================================================================

The widths are those of the frozen outline (run r05). The west region is
the westmost fifth of the die (963.24 um of 4,816.20 um). Its
north edge is kept free of pins and macros, and the pixel input registers
sit in its north-west corner, so that the late change can bring the pixel
bus in through that stretch of the north edge to the same registers.

Macros
~~~~~~

Each bank column has one macro flush with the core's north edge in R0 and
one flush with the south edge in MX. The macro's port 0 pins lie on its
bottom and left edges, so both rows face the channel with their bottom
edges, and the address pins face the gap west of each macro. Port 1 is held
inactive (``csb1`` high, ``clk1`` low).

* Channel: 1,175.04 - 2 x 416.54 = 341.96 um. It carries two 64-bit buses,
  the request bus and the bank registers, which need a few hundred met3
  tracks out of about 500 (0.68 um pitch), and the core clock trunk.
* Column pitch: 683.10 um of macro plus about 80 um west of it for the
  left-edge pins, the address drivers and vertical routing, so 763.14 um and
  3,052.56 um for four columns.
* The address and mask pins carry a 40 ps transition limit in the macro's
  view, measured from 10% to 90%, which is about 30 ps in the cells' 20%
  to 80% terms. Each pin is driven by its own ``clkinv_16`` within a few
  micrometres, with a ``clkinv_16`` pre-driver and a ``buf_12`` behind it,
  so that the final stage sees a sharp edge. Every pin is held to the view's
  limit.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - pins
     - place
   * - ``pix_``
     - west edge, north half (base revision)
   * - ``ltx_``, ``lrx_``, ``clk_link``, ``rst_link_n``
     - east edge, centred
   * - ``ahb_``, ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - south edge of the east region
   * - ``clk_core``, ``rst_core_n``
     - south edge, in the gap between bank columns 1 and 2
   * - ``scan_``
     - south edge of the west region

Every pin is placed from the committed pin table of its revision, which
*Integration notes* describes. Vertical edges take pins on met3 and
horizontal edges on met2. Signals route
on met1 to met4. The macros block met1 to met4, so every signal runs through
the channel and the gaps.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 straps running north to south and met5 straps
running east to west. The met5 straps cross the macros and drop to their met4
supply rings (``vccd1``, ``vssd1``), which join ``VPWR`` and ``VGND``. The
block's supply pins are its met5 straps, and met5 carries nothing else. The
static drop must stay within 3% of the supply on each rail (48 mV at the
1.60 V slow corner), with each SRAM taken at 6 mW when active. Because the
top level's own drop adds to ours, this 3% is the block's share and the top
level budgets the rest.


Clock tree and scan
-------------------

The core clock enters at the ``clk_core`` pin on the south edge, in the gap
between bank columns 1 and 2. A root inverter stands above the pin, and the
trunk runs north through the gap to the channel's centre line, then west and
east along it. Each half of the six regions of the strip has a tap on the
trunk, midway between the outermost clock pins that it drives:

=======  ===========================  =========================================
region   extent                       sinks
=======  ===========================  =========================================
west     core edge to the gap west    pixel input, line writer
         of bank 0
bank 0   gap west of bank 0 to the    bank registers, the channel's share of
to 3     macros' east edge            the read and write buses, SRAM clock pins
east     east of bank 3 to the core   read-bus capture, packetizer, parser,
         edge                         scheduler, crossings
=======  ===========================  =========================================

A half region whose registers all sit behind clock gates of other regions
gets no tap. The tree builder grows a tree under each tap and balances the
taps below them, so that all core clock pins land together. The link and
fabric trees at the east end are the builder's own, and the link's clock
gates are copied as the core's are (Gated branches).

The farthest core registers, at the west end of the line writer, lie about
3.6 mm of Manhattan wire from the pin: 0.6 mm up the gap to the channel,
2.5 mm along it and 0.5 mm to the north or south row.

Repeated clock wire
~~~~~~~~~~~~~~~~~~~

We derive the cell and spacing of a repeated clock wire from the slow
Liberty (ss, 1.60 V, 100 C) and the maximum extraction rules, which the slow
corner is signed off with. A minimum-width met3 or met4 wire has 0.232 ohm/um.
In the channel it runs between neighbours at minimum spacing, with met2 below
and met4 above, which gives 0.252 fF/um. Each candidate was timed as a chain
of nine equal stages with the wire as a distributed RC, and the delay is that
of the slower edge in the middle of the chain.

Over 670 um the wire's own RC delay is only about 13 ps. The driver's
resistance into the wire's capacitance dominates, so the delay per mm keeps
falling as the pieces grow longer, and the edge rate sets the spacing. We
hold every clock edge, the trunk included, to the 150 ps at the typical
corner that sign-off asks at the register clock pins:

===========  ========  ===========  ============  ===========  ===========
cell         spacing   stage delay  delay per mm  edge, slow   edge, typ.
===========  ========  ===========  ============  ===========  ===========
clkinv_16    670 um    298 ps       0.44 ns       233 ps       150 ps
inv_16       480 um    240 ps       0.50 ns       224 ps       148 ps
clkinv_8     430 um    303 ps       0.70 ns       244 ps       150 ps
buf_16       460 um    363 ps       0.79 ns       217 ps       148 ps
clkbuf_16    500 um    428 ps       0.86 ns       224 ps       148 ps
===========  ========  ===========  ============  ===========  ===========

The trunk is therefore a ``clkinv_16`` every 670 um at most, at 0.44 ns per
mm. A buffer pays for its two inner stages, so the buffered wires of the
first plan cost 0.79 to 0.86 ns per mm. A tap is a ``clkinv_16`` where the
trunk is inverted at its place and a ``clkbuf_16`` where it is not, so that
every register sees the rising edge.

Insertion delay
~~~~~~~~~~~~~~~

The 3.6 mm to the farthest registers cost 3.6 x 0.44 = 1.6 ns of repeated
wire. Below that come the clock gates and the leaf levels. A gated branch
(the ``sdlclkp_2`` and its own tree, up to 408 registers) takes 1.1 to 1.3 ns
on our layouts, and the tap and the last leaf stage about 0.3 ns. The
insertion delay then follows as about 1.6 + 1.2 + 0.3 = 3.1 ns. Releases 1.x
built the tree to stay under 3.6 ns, so that the tree that the ECO freezes
kept 0.4 ns to the first floorplan's 4.0 ns, with 0.3 ns of skew. Revision B0
holds every level to 3.0 ns and 0.25 ns, from the trunk measured without the
builder's cells (Revision B0, Clock tree).

Gated branches
~~~~~~~~~~~~~~

The tree builder balances every branch against the slowest one. A gate whose
registers are spread along the strip needs a long tree of its own, and the
whole core clock then waits for it. On the layout of run r04, the 42
registers behind the parser's hold gate lay between x = 1,817 and
4,022 um, that gated branch took 2.1 ns, and the core insertion came out at
3.98 ns (4.26 ns when that layout is rebuilt with the present tools).

Every core or link clock gate whose registers spread wider than half a bank
column (381 um) is therefore copied into each half region that holds some of
them. The payload FIFO's output register is on the link clock, and spread
over 1.4 mm it once held every link register 1.5 ns behind its gate (r45).
Each copy keeps the gate's enable and test enable, drives only the
registers of its half region and is placed at their centroid. A gated
branch then never spans more than half a region, so its delay no longer
depends on where the placer puts the registers (r43). Every core gate
starts as an ``sdlclkp_4``, and the builder aims at a 0.22 ns edge at the
registers.

SRAM clock pins
~~~~~~~~~~~~~~~

In releases 1.x each SRAM clock pin got a ``clkbuf_4`` of its own just outside its macro,
hung on its region's tap before the tree is built. With the tree standing,
each of these buffers is placed, sized and fed either from where the builder
hung it or from the tap, whichever brings its pin nearest the registers' mean
arrival with an edge of at most 0.15 ns. A pin left on a shared leaf had a
0.32 ns edge and came 0.1 ns after every register.
In B0 the SRAM's own clock gate takes that buffer's place, chosen the same
way (Revision B0, Clock tree).

Results
~~~~~~~

Insertion delay and skew are measured on the routed layout with the slow
corner's extracted parasitics, SRAM clock pins included, by
``scripts/clock_report.tcl``. Slack is sign-off's, over both modes and the
slow, typical and fast corners:

==================  =========  =====  =============  ======  =====  =====  ======
netlist             insertion  skew   SRAM pins      gate    tree   setup  hold
                                                     copies  cells
==================  =========  =====  =============  ======  =====  =====  ======
present, 013eb7d    2.974 ns   0.253  2.749 to       17      942    1.147  0.082
                               ns     2.934 ns                      ns     ns
later RTL, pins     3.017 ns   0.116  2.950 to       7       1,160  0.800  0.037
from the pin table             ns     2.976 ns                      ns     ns
run r04, a14f6f6    3.353 ns   0.244  3.108 to       15      1,234  not    not
                               ns     3.353 ns                      run    run
==================  =========  =====  =============  ======  =====  =====  ======

Tree cells are the trunk's and the builder's core cells. The tree builder
alone, with neither trunk nor gate copies, gave 3.317 ns and 0.261 ns on the
present netlist and 4.261 ns on run r04's.

The flow holds the core insertion to 3.6 ns (``scripts/clock_report.tcl``
with a 3.6 ns limit), so that the tree frozen by the ECO keeps 0.4 ns to the
4.0 ns target. The layout signed off in run r06 gives 3.017 ns and
0.116 ns. The layout of release 1.2 (r17 to r19) gives 3.326 to 3.492 ns
and 0.166 ns. There the payload FIFO sets the insertion (run r22). Its 32
entry gates hang on the bank 3 tap, and each clocks 73 registers spread
over up to 630 um across the edge of the east region, 1.04 to 1.32 ns
after the gate. The bank 3 tap is the only one that the tree builder does
not delay, and every other tap waits 0.38 to 1.48 ns longer on the trunk
to match it. The link and fabric trees are small and local to the east
region, and are the tree builder's own.

Scan
~~~~

Scan is full scan with eight chains: six on the core clock, one on the link
clock and one on the fabric clock. No chain crosses a clock domain, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
Flops are swapped after the floorplan and the chains are stitched by location
after global placement. Register groups that hold their value for many
cycles are clock-gated through ``clock_gate`` (an ``sdlclkp`` cell with its
test enable on ``scan_en``): the header and descriptor tables, the register
file, each bank's registers and the transmit datapath when idle. In scan mode
the internal resets are held released and ``csb0`` is held high on every
macro.


Spare cells
-----------

Every level carries spare cells, so that a later fix can be made in metal
alone with the base layers kept. They are added by their own stage between
global placement and scan stitching (``flow/spare_cells.tcl``), which finds
the logic and the free rows by query, so the spare flops are stitched with
the others. The figures below are from run r17 (base at 79 MHz, commit
6ebf4f8) unless another run is named.

Amount and mix
~~~~~~~~~~~~~~

The amount starts from 2% of the synthesized cells, a sixth of them flops.
The stage counts the synthesized cells that are still placed after global
placement, 22,758 in r17, which gives 455. A cluster holds 15 to 25 spares,
and the 250 um rule below needs 40 clusters on this placement, so the floor
of 15 a cluster sets the amount instead: 600 (2.6%), of which 100 are flops.
A cluster whose domain share gives it many flops still holds every gate type
once, so r17 has 617 spares and 81 tie cells. The grade has 680 spares in
44 clusters and 88 ties, on 23,343 cells.

================  ========================  ===========  =========
kind              cell                      per cluster  r17 total
================  ========================  ===========  =========
NAND              ``nand2_1``               1 to 3       92
NOR               ``nor2_1``                1 to 2       70
inverter          ``inv_2``                 1 to 2       64
AND-OR-invert     ``a21oi_1``               1 to 2       51
OR-AND-invert     ``o21ai_1``               1            40
multiplexer       ``mux2_1``                1            40
XOR and XNOR      ``xor2_1``, ``xnor2_1``   1 each       40 each
buffers           ``buf_2``, ``buf_4``      1 each       40 each
scan flop         ``sdfrtp_1``              0 to 15      100
tie               ``conb_1``                2 or 3       81
================  ========================  ===========  =========

The flop is the scan flop with reset that holds most of the scheduler's,
parser's and line writer's state. Every gate input and every flop D is tied
low and every flop ``RESET_B`` high by a tie cell of the same cluster, at
most 16 inputs to a tie, and gate outputs are left open. Gates, ties and tie
nets are ``dont_touch`` from the spare stage on. The flops must stay free
for scan stitching, and again in the clock tree stage for the trunk and the
tree builder, which stops on a flop that it may not touch. They are
``dont_touch`` from detailed placement on, except for those two steps.
Left free, one was resized to ``sdfrtp_2`` by global-route repair in the
base and one by detailed-placement repair in the grade.

Places
~~~~~~

No logic cell may be more than 250 um from the centre of a cluster. The
stage cuts the core into 20 um bins and counts a bin as reached when its
centre lies within 250 - 14 - 5 = 231 um of a cluster's site (half a bin's
diagonal, and 5 um for legalization). The logic to reach is every
synthesized cell, every block pin and every SRAM pin of port 0, since port
and SRAM drivers are only added later beside their pins. A gap of up to
800 um between logic in one row of bins counts too, because detailed
placement's repair moved an ``inv_8`` of the pixel input 460 um east into
the empty stretch between the pixel input and the channel. Buffers, ties
and clock tree cells that repair and the tree builder add are not logic.

A cluster goes into a bin clear of the macros and no denser than the median
logic bin (0.38 in r17), so the channel's busiest rows are never used. A
greedy cover picks the sites, and then covers the scheduler, parser and line
writer again at 175 um, which adds 9 clusters where most fixes are expected.
Cells that global placement leaves over a macro are not logic to reach,
since legalization moves them out to rows that are reached already.

==========  ========  ==========  ==========  ============
region      clusters  core flops  link flops  fabric flops
==========  ========  ==========  ==========  ============
west        9         4           0           0
bank 0      7         18          0           0
bank 1      5         15          0           0
bank 2      6         16          2           1
bank 3      5         20          9           2
east        8         10          2           1
==========  ========  ==========  ==========  ============

In r17 the farthest logic cell of the final layout is 235.3 um from its
nearest cluster (234.5 um in the grade). The scan port buffers are not
counted, because they carry only test data, and one of the grade's stood
268 um from its pin.

Flops by domain
~~~~~~~~~~~~~~~

Each domain gets spare flops in proportion to its own flops, at least four,
on its ungated root clock as an ordinary sink of the tree. They go to the
clusters nearest that domain's flops within the flops' own clock region, by
largest remainder, and take the scan enable of the nearest flop of the
domain. A cluster takes at most 15 flops, and the rest go to the nearest
cluster of the same region. Before that rule, the east clusters also took
spares for core flops just west of the region's edge, and r17 had 3.70 ns
of insertion against the 3.6 ns that the flow holds. The placer still puts
784 core registers in the east region, all behind gates on the bank 3
tap, so their 10 spares keep a tap of their own at the east end. The tree
builder delays that tap to match the others, and it does not set the
insertion (r22).

==============  =====  =======  ==============  ======================
domain          flops  share    spare flops     clusters (r17)
==============  =====  =======  ==============  ======================
``clk_core``    7,439  86.0%    83              along the strip
``clk_link``    1,106  12.8%    13              c26 to c36
``clk_fabric``  108    1.2%     4 (floor)       c23, c30, c31, c34
==============  =====  =======  ==============  ======================

The placer puts the link side of the crossings between 2.9 and 4.2 mm from
the west edge, not against the east edge, and the AHB-Lite registers where
their fan-out to the core side pulls them (see Layout of the grade), so the
link and fabric spares stand there too.

Stitching puts every spare flop on its own domain's chain. In r17 the
chains hold 1,254 flops each on chains 0 to 4, 1,252 on chain 5, 1,119 on
chain 6 and 112 on chain 7.

Effect on the layout
~~~~~~~~~~~~~~~~~~~~

The spares add 11,480 um2 of cells (2.6% of the standard-cell area) and
raise the final utilization from 48% to 49%. Worst slack of the flow's own
reports on the base, setup and hold in ns, without spares (the same sources
before the spare stage) and with them, both on the release 1.1 RTL (r16):

=====================  ===============  ===============  ===============  ===============
stage                  clk_core         clk_core         clk_link         clk_link
                       without          with             without          with
=====================  ===============  ===============  ===============  ===============
scan stitching         +0.385, +0.136   +0.375, +0.136   +3.819, +0.177   +3.819, +0.177
detailed placement     +1.128, +0.137   +1.049, +0.131   +4.478, +0.177   +4.483, +0.176
clock tree             +1.203, +0.100   +0.987, +0.101   +4.117, +0.101   +3.613, +0.100
global route           +1.242, +0.082   +1.072, +0.094   +4.145, +0.091   +3.694, +0.108
final, extracted       +1.240, +0.081   +1.077, +0.086   +4.103, +0.064   +3.349, +0.071
=====================  ===============  ===============  ===============  ===============

The changes are within the spread that any new placement gives. The
asynchronous paths (recovery and removal) went from +3.024 to +1.467 ns of
setup slack at the final stage, and the bounded crossings from +1.670 to
+1.113 ns, both well clear. The final layout has no wiring fault and no
antenna violation.

The 100 MHz grade gets its own spares from the same stage: on its own
placement it needs 42 clusters (12 for the control state), so it carries 649
spares (105 flops: 88 core, 13 link, 4 fabric) and 84 ties for 22,355
synthesized cells, and its farthest logic cell is 232.7 um from a cluster
(r16).


Pipelines
---------

Write path
~~~~~~~~~~

Pixel input register at the west edge, skid buffer, line writer, then the
write bus eastward with one register per bank column, the bank's local write
register and the SRAM.

Read path
~~~~~~~~~

The read controller at the east end issues (bank, word) from a register. The
request travels west one bank column per cycle, the SRAM reads and its data
is registered at the bank on the next rising edge, and the read bus runs east
with one AND-OR merge and one register per bank column. So a request to bank
b returns at the east boundary after

    bank_read_latency(b) = 3 + 2 x (4 - b) cycles,

5 cycles from bank 3 and 11 from bank 0. Capture, realigner and header merge,
CRC-32, and the CRC's lane placement add four stages, so a word reaches the
payload FIFO 15 cycles after its request from bank 0 (9 from bank 3). The
final word of a packet, which holds the CRC, takes one cycle more, hence 15
to 16 cycles.

The read path cannot stall. A nearer bank answers up to six cycles sooner
than bank 0, so on a bank switch the read controller holds off its first
request by lat(old bank) - lat(new bank) cycles when that is positive, and
two banks never drive the read bus in one cycle.

Response path
~~~~~~~~~~~~~

Cycle 0 is the core cycle in which the ACK's last word leaves the receive
FIFO. The header packet it yields must enter the header queue by cycle 10.

==========================================================  ======  =====
step                                                        cycles  cycle
==========================================================  ======  =====
parser: CRC-16 check and decode, registered                 1       1
scheduler: credit and sequence update, launch register      1       2
header fields of the launched packet, registered            1       3
header CRC-16, registered                                   1       4
header queue write of the first header word                 1       5
spare                                                       5
total                                                       10
==========================================================  ======  =====

The credit and sequence update is a register loop of depth one. An ACK and a
launch for one stream in one cycle are merged in that cycle, and the next
decision sees the result. No pipeline stage is put inside this loop.

A data packet also needs its payload. The packetizer passes the launch to
the read controller through its descriptor queue and descriptor register,
so the first read of the packet is requested in cycle 6 and each later slot
follows one cycle after the one before. Payload word i comes from slot
i + 1, because slot 0 only primes the realigner, so word 3 is requested in
cycle 10.

At the ports
~~~~~~~~~~~~

The response at the ports is counted from the ``clk_link`` edge that takes
the ACK's word 1 on ``lrx`` to the edge that takes word 0 of the answer on
``ltx``, with the transmit side idle and ``ltx_ready`` high. Each crossing
costs two synchronizer flops and one cycle of phase uncertainty in the
receiving clock. A data packet from bank 0 waits for its fourth payload word
(the release threshold), and a packet of four words or fewer waits for its
final word, which takes one cycle more, so we take 16 cycles from the
request for that word.

.. list-table::
   :header-rows: 1
   :widths: 64 10 12 14

   * - step
     - clock
     - data
     - NRDY, STALL
   * - port register, receive FIFO write
     - link
     - 1
     - 1
   * - write pointer seen by the core, FIFO output register loaded
     - core
     - 3
     - 3
   * - cycle 0, the parser takes word 1
     - core
     - 1
     - 1
   * - parser, scheduler and launch (cycles 1 and 2)
     - core
     - 2
     -
   * - descriptor queue, descriptor register, request of slot 0 (cycle 6)
     - core
     - 4
     -
   * - requests of slots 1 to 4, word 3 requested in cycle 10
     - core
     - 4
     -
   * - bank 0 latency and the four datapath stages, payload FIFO write in cycle 26
     - core
     - 16
     -
   * - header queue write by cycle 10, the bound
     - core
     -
     - 10
   * - write pointer seen by the link side, release threshold met (data) or header queue output register loaded (NRDY, STALL), port register loaded
     - link
     - 3
     - 4
   * - skid buffer passes word 0, the link layer takes it
     - link
     - 1
     - 1
   * - total
     -
     - 5 link, 30 core, 459.7 ns
     - 6 link, 14 core, 273.2 ns

One core cycle is 62.5 / 79 = 0.791 link cycles. The data packet therefore
takes at most 5 + 30 x 0.791 = 28.73 link cycles and the NRDY or STALL at
most 6 + 14 x 0.791 = 17.08. Both ends lie on link edges, so the limits are
28 and 17 link cycles. A line in bank 3 is answered six core cycles sooner.
The skid buffer adds no cycle while ``ltx_ready`` is high, since word 0 goes
straight to the port register.


Sizes and margins
-----------------

Payload FIFO
~~~~~~~~~~~~

The read controller issues a request only while the payload FIFO level, as
the core side sees it, plus the words in flight is below 32. The refill loop
decides the depth. In the worst case it is:

=================================================================  ========
step                                                               time
=================================================================  ========
link takes a word, read pointer seen by the core (4 core cycles)   50.6 ns
read controller issues the request (1 core cycle)                  12.7 ns
request to payload FIFO, bank 0 (16 core cycles)                   202.5 ns
write pointer seen by the link side (3 link cycles)                48.0 ns
total                                                              313.8 ns
=================================================================  ========

This is 19.6 link cycles (17.0 in the best case), so at one word per link
cycle the loop ties up 20 words. With 32 words the link side still sees at
least 12 words ahead of it. A bank switch costs at most six core cycles of
hold-off (4.7 link cycles), which leaves 7 words. With 16 words, as first
planned, the loop could not be covered and every packet boundary waited for
the release threshold.

Release threshold
~~~~~~~~~~~~~~~~~

The link side starts a data packet when its header is in the header queue
and the payload FIFO shows at least min(4, W) of its words, where
W = ceil((n + 4) / 8) is the packet's word count for n data bytes, taken
from the header's data length field.

Once started, the link sends the two header words and then payload word i
in link cycle 2 + i. Within a packet the core writes one word per core cycle
(12.658 ns) and the link reads one per link cycle (16 ns), and the link side
sees a written word 16 to 48 ns later. Word j + m is therefore visible at
most 12.658 m + 32 ns after word j. If words 0 to k - 1 are visible at the
start, word k - 1 + m is needed 16 (k + 1 + m) ns after the start and is
visible at most 12.658 m + 32 ns after it, which holds for every m when
k >= 1. Packet 0 of a payload is the exception, because its word 0 (the
first eight bytes of the class header) can be written before the first bank
word returns, so k must be at least 2. We take 4, which leaves 32 ns more
than the bound, and a packet shorter than four words starts when it is
complete.

Header queue
~~~~~~~~~~~~

The header queue has four entries of two words. Each stream has at most one
header packet waiting, counted from its launch until the link side takes
it, and the scheduler launches a packet only for a stream with no header
waiting. With at most three streams the other streams hold at most two
entries, so the header that an ACK yields for a stream with no header
waiting enters within the response bound whatever the other streams do. If
data packets of all streams could share the entries, a bursting stream
would fill all four and hold another stream's answer for up to a packet
time.

One waiting header per stream still keeps a burst back to back, because the
next data packet is launched as soon as the link side takes the current
header, about 130 link cycles before it is needed. The read controller's
descriptor queue has one entry per header queue entry.

Packet ends at the port
~~~~~~~~~~~~~~~~~~~~~~~

A stream owes ERDY once the host is in flow control, and the host enters it
only by receiving an NRDY or a data packet with EOB. The one event on our
side that shows receipt is the acceptance of the packet's last word at the
link port. The host's ACK cannot serve, because a host never acknowledges an
NRDY and a link reset can drop the ACK of an EOB packet in the receive FIFO.
The header queue's read pointer cannot serve either, because it moves when
word 1 of the header is taken, and the payload and the last word can still
be lost at the port while ``ltx_ready`` is low (faults F1 and F2 of release
1.1, review rows L1 and L2).

* The link side counts last words accepted at the port (``ltx_valid``,
  ``ltx_ready`` and ``ltx_last`` high, ``ltx_abort`` low) in a 4-bit Gray
  register (``u_link_transmit.end_gray``) that is incremented in Gray code.
  Only one bit changes at an increment, so a link reset asserted close to
  an edge leaves the old or the new count, never a torn one.
* Every word in the port register or skid buffer when the core's flush
  starts is marked not to be counted. A last word that waits with
  ``ltx_ready`` low through a core reset is still offered, and is accepted
  after the count's clear has been released, so without the mark the count
  would run one ahead of the core's table for good.
* The count is not cleared by the link reset. It is cleared by the core
  reset as the link domain sees it, through a ``sync_2ff`` that the core
  reset clears at once. Only the count's own flops take that clear, and
  nothing else in the link domain reads them. The core side's two
  synchronizer flops are cleared by the core reset alone.
* The core writes a tag for every packet at its launch into the
  packetizer (stream, and whether the packet is an NRDY, a data packet with
  EOB or an ERDY) into an 8-entry table, with a 4-bit write count. The
  scheduler changes the owed ERDY at that launch, so a header that a link
  reset drops in the packetizer's two header stages, before the header
  queue, must still leave an open tag. The entries from the synchronized
  end count up to the write count are the packets not yet known to have
  ended.
* A link reset empties the header queue and the payload FIFO, and ``ltx``
  accepts nothing while the link domain is in reset, so the count stops
  when ``rst_link_n`` is asserted. The core sees the link domain's reset
  and its release two to three core cycles after each, so when the
  core-side flush ends the synchronizer has carried the
  stopped count for at least two core cycles and it is final. In that
  cycle the core resolves the open tags. Each stream keeps one bit of the
  host's flow-control state as the ended packets show it: a tag of an
  NRDY or EOB packet that ends sets it, an ERDY's clears it, a core reset
  sets it and a clear halt clears it. A stream with an open NRDY, EOB or
  ERDY tag at the resolution owes ERDY exactly when that bit is set. The
  table is then emptied by loading the write count with the end count, and
  the packetizer accepts no launch in that cycle.
* The bit, not the first lost tag, decides, because a retry can leave two
  copies of one sequence number in flight. The first copy can reach the
  host with EOB and the copy sent again be lost, and the host is then in
  flow control although the first lost tag is an EOB packet.
* A credit-granting ACK does not change the bit. An ACK taken after an
  ERDY's launch may have been sent for an earlier packet before the host
  received an EOB packet, and the host is then still in flow control. The
  price is the one duplicate ERDY that the specification allows, to a host
  that asked again on its own before the reset.

The table never holds more than 8 open tags. The packetizer accepts a
launch only while the queue's level, as its synchronized read pointer shows
it, plus its own two header stages is below 4, so at most 4 launched
headers have not been seen taken. The link side starts a header only after the previous packet's last word has gone to
the port, so at most one taken packet has not ended. A packet takes at
least two link cycles, so at most two more end within the three core cycles
that the end count's synchronizer lags. That is 7 at most, and the RTL
asserts the bound of 8.

The response path does not change. The scheduler's per-stream header ready
still follows the header queue's level, so ``ack_to_header_cycles`` stays
at 4 of 10, and the resolution adds no logic to the credit and sequence
loop. The resolution cycle cannot launch, because the per-stream ready bits
are registered from the flush.

Receive FIFO
~~~~~~~~~~~~

A word written by the link side is seen by the core within three core
cycles, read in the next, and its slot is seen free by the link side within
three link cycles, a round trip of 6.2 link cycles. Eight words therefore
let the link side write one word in every cycle.

Throughput
~~~~~~~~~~

A 1,024-byte packet is 2 header words, 128 payload words and one word that
carries the CRC-32, 131 link cycles back to back against the budget of 132.
The core produces the same 131 words in 131 core cycles (1.66 us against
2.10 us on the link), so once the payload FIFO is deep enough the link sets
the rate and one link cycle per packet is spare.

The workload run measures ``packet_link_cycles`` at 131, with every eighth
of the phase of ``clk_link`` against ``clk_core`` seen, and ``+test=bank_switch``
sends packets from bank 0 and bank 3 back to back (runs r04 and r05). The
bank that a workload line lands in cannot be seen at the ports, so the
figure is not split by bank.


Port budgets
------------

Every pixel and link port is registered at the edge with no logic in front,
and a ``ready`` input drives only a two-entry skid buffer. ``ltx_ready``
also drives, through one AND gate, the flag that releases a header from the
header queue once the link has accepted its second word. Inside the block
a port path has the period less the external budget and the setup
uncertainty.

==================  ==========  ========  ========  ===============  =========
ports               period      budget    external  inside (base)    inside
                                                                     (late)
==================  ==========  ========  ========  ===============  =========
``pix_``            12.658 ns   40%       5.06 ns   7.21 ns          5.95 ns
``ltx_``, ``lrx_``  16.000 ns   45%       7.20 ns   8.32 ns          6.72 ns
``ahb_``, ``irq``   20.000 ns   55%       11.00 ns  8.40 ns          8.40 ns
==================  ==========  ========  ========  ===============  =========

The late change raises the pixel budget to 50% and the link budgets to 55%,
which still leaves 5.9 ns and 6.7 ns inside before setup time and the SRAM
derate. A single flop behind a pin needs far less.


Late change
-----------

After base sign-off the top level moves the pixel bus to the westmost fifth
of the north edge with a 50% input budget, and raises the link budgets to
55%. The ECO revision is a script on the routed base database. The clock
tree, clock gates, macros, grid and all other pins stay frozen, at most
1,500 instances are added, resized or moved, any new flop joins an existing
clock leaf and scan chain, and the result is proved equivalent to the frozen
netlist. The base floorplan already keeps that stretch of the north edge free
and puts the pixel input registers in the north-west corner, so the ECO moves
the ``pix_`` pins, reroutes their nets and resizes or adds buffers.


Speed grade at 100 MHz
----------------------

The grade is the base revision with ``clk_core`` at 10.0 ns (100 MHz) and
0.30 ns of setup uncertainty, 3% of the period like every other clock. It
is its own level, ``usb3_video_100``, with its own design file
(``designs/usb3_video_100.json``), whose clocks the constraints read, and
its own build folder (``make grade-TARGET`` builds in ``build/g100``). The
RTL, pin table, port budgets, outline, macros, layers, modes and scan are
the base's, and so are the flow's scripts and settings.

Budget at 10 ns
~~~~~~~~~~~~~~~

The released base, timed at 10 ns before any change (run r09), missed on
674 endpoint checks, all at ss in the functional mode:

=========================================  ===========  ===========
class                                      r09          grade (r11)
=========================================  ===========  ===========
``rst_link_n`` to the fabric's reset       -1.858 ns    +6.687 ns
synchronizer
``rst_link_n`` to ``u_link_reset``         -1.073 ns    +4.092 ns
(recovery)
burst scheduler, tables and head to        -0.589 ns    +0.597 ns
``launch_nump`` and ``credit_q``
line writer, ``skid_count`` to             -0.577 ns    +0.950 ns
``bank_state``
receive parser to scheduler (490           -0.391 ns    +1.298 ns
endpoints)
receive FIFO read data to ``ack_valid``    -0.323 ns    +1.071 ns
read-pointer synchronizer to               -0.068 ns    +1.192 ns
``in_flight``
``core_address`` to ``ack_drops``          +0.122 ns    +0.977 ns
``rst_core_n`` to its synchronizers        +0.762 ns    +1.024 ns
``scan_in`` in the functional mode         +0.652 ns    +0.816 ns
SRAM read data to the output register      +2.047 ns    +1.132 ns
=========================================  ===========  ===========

The logic classes were not set by the RTL. At 12.658 ns synthesis met the
clock by its own estimate with 0.02 ns to spare and traded the rest for
area, so the scheduler's sums became ripple chains of full adders (seven on
the worst path, 0.7 to 1.4 ns each at ss). Synthesized at 10.0 ns, the same
RTL took 221 more cells (22,481 against 22,260) and 0.04% more area, and
every class passed after layout with no other change (r10). No pipeline stage,
loop restructuring or register on the decoded acknowledgment was needed, so
``ack_to_header_cycles`` stays at 4 of 10 core cycles (the grade's own
checks on r11), and the credit and sequence update stays in one cycle.

The grade's bench at 10 ns found one fault of the RTL that the 79 MHz
clock ratio had hidden: an ERDY owed for a data packet with EOB that a link
reset had emptied from the header queue (review row W5, run r10). The fix
is in the one RTL of every revision, so the base and its ECO revision were
rebuilt with it and signed off again. The grade at r11 has 22,504
synthesized cells.

Reset-port bounds
~~~~~~~~~~~~~~~~~

Every crossing between registers keeps the bound of one period of the
faster clock of the mode (``crossing_bound``): the Gray pointers, the FIFO
words behind them, the register handshake and its held data, and the
interrupt toggles and their return. The core and link domains' synchronized
resets into each other take half of it, because a FIFO side relies on the
flush coming no later than a read pointer change that the reset makes and at
most one cycle after a write pointer change. The
two asynchronous reset ports had the same bound, which at 10 ns is shorter
than ``rst_link_n``'s own input delay of 8.0 ns plus the path.

A reset port's bound follows from what the reset must do. Assertion is
asynchronous and clears the flops at once, and the minimum reset length,
four cycles of the slowest clock that must see it, covers its latency. The
release must reach each synchronizer within one period of that
synchronizer's own clock, so that the synchronizer sees it within the three
cycles that the minimum length counts. Each reset port is therefore bounded
to each synchronizer that it reaches by that synchronizer's period:

===============  ======================================  ==============  ==========================
port             synchronizer                            clock           bound
===============  ======================================  ==============  ==========================
``rst_core_n``   ``u_core_reset``                        ``clk_core``    12.658 ns (base), 10.0 ns
``rst_core_n``   ``u_register_crossing.u_reset_sync``    ``clk_fabric``  20.0 ns
``rst_link_n``   ``u_link_reset``                        ``clk_link``    16.0 ns
``rst_link_n``   ``u_register_crossing.u_reset_sync``    ``clk_fabric``  20.0 ns
===============  ======================================  ==============  ==========================

The same rule holds in both grades, so the base's constraints changed with
it, and the base and its ECO revision were rebuilt and signed off again. In
scan shift every clock runs at 40 ns, which bounds every crossing and
reset port.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The floorplan, scan stitching, clock tree and repair of the grade run the
base's scripts with the base's settings. No 100 MHz report gave a reason to
change them. The grade signed off at r11 with +0.597 ns of setup slack,
+0.086 ns of hold slack, and a core clock insertion of 3.145 ns with
0.163 ns of skew at ss.

In releases 1.x the AHB-Lite register block was not fenced near its pins in
either grade, and the placer decided where it lay. Revision B0 holds its
fabric registers in a region beside the pins (Revision B0, Register region). Its registers feed the held address
and write data into the core side's decode, whose configuration registers
lie along the whole strip and are read by every stream. The logic cones of
the block's 86 registers reach 2,837 core-side register inputs against
about 500 port pins, and timing gives the placer no reason to favour the
pins, because the fabric side has 20 ns. In the release layout the
configuration registers sat at a mean of 1.88 mm from the west edge, and
most of the block at 2.46 to 2.95 mm, against its pins at 4.04 to 4.20 mm
(``scripts/unit_pull.tcl``). ``rst_fabric_n`` is also joined with
``scan_mode``, whose pin is at the strip's west end, before it fans out.
Its path to ``u_ahb_registers.irq_status`` took 6.39 ns at ss through the
gate and 25 buffers, the port's input buffer included
(``scripts/report_path.tcl``), and passed recovery with +3.02 ns.

The position is not stable from one netlist to the next. In the base
rebuilt for this release (r12) all but the 17 write-data registers lie at
3.94 to 4.19 mm, and in the grade (r11) all 86 lie at 4.02 to 4.19 mm,
where the same reset path takes 1.60 ns through 4 buffers with +7.99 ns of
slack. The grade kept this placement without a fence, because a fence at
the pins moves the length onto the held-data paths into the core side,
which are bounded by one core period. B0's region holds only the fabric
registers, and those paths passed in r33.


Revision B0
-----------

Revision B0 is an all-layer respin of the three levels with A1's function
in the sources (*Ports, packets and registers*, Revisions). It changes no
port, register or cycle. What it changes follows from the release records
of revisions A0 and A1: the power breakdown (r28), the clock tree (r22) and
the top-level trial (r26).

Power
~~~~~

Sign-off reads power on the bench's sustained workload at each level's
periods, with a fixed 6 mW added for each SRAM. Of the base's 95.32 mW in
release 1.3, 47.3 mW could move, and B0 aims to cut that by 10%: at most
90.5 mW for the base and the ECO revision and 99.7 mW for the grade. The
breakdown (r28) put 17.6 mW in the SRAMs' clock pins, 12.8 mW in flip-flops
and 10.5 mW in the clock tree.

* Each SRAM macro's clock runs through a clock gate of its own, enabled by
  the registered select that drives ``csb0``. The macro's view charges
  13.8 pJ on every clock edge whatever ``csb0`` holds, so an idle bank now
  pays nothing. The gate's latch takes the select in the low phase, so the
  edge that samples ``csb0`` and the falling edge of the read both pass,
  and the read timing is that of A0. ``csb0`` stays high in scan mode.
* Registers that load rarely sit behind gates: the read controller's line
  table and request register, the packetizer's tag ring, the scheduler's
  line queues and launch fields, the line writer's copies of the
  configuration (loaded on ``cfg_changed``, raised by the register block in
  the cycle after a configuration write), its stall and frame counts, the
  bank columns' event and request stages, the link skid buffers and the
  register block's read data (r29). The transmit datapath's gates were
  already open only with payload data. The pixel and link port registers
  stay on the free clock, with the other port registers. No register moves
  to another cycle, and ACK to header stays at 4 core cycles at both
  periods.

Clock tree
~~~~~~~~~~

The target of 3.0 ns follows from r22's trunk, 1,773 um in 0.80 ns without
the builder's cells (about 0.45 ns/mm): about 1.1 ns to the farthest sink at
2.4 mm from the root, 0.38 ns for a gate and about 1 ns of local tree.
Skew is held to 0.25 ns. The tree is built so (r30):

* The trunk's nets are held from the tree builder, which builds only below
  the taps and balances them there. Nothing is added on the trunk.
* Each half region's tap stands midway between its outermost clock pins,
  and a half region that clocks fewer than 200 registers hangs on its
  neighbour's tap toward the root, so the trunk has 16 or 17 cells. With a
  tap per region, a tap drove up to 0.24 pF of the builder's first cells,
  and the routed trees' latest arrivals came 0.12 to 0.24 ns later (r45).
* Every core clock gate, copies included, stands at the middle of its own
  registers, and each SRAM gate 6 um west of its macro, level with
  ``clk0``. After the tree, each SRAM gate is sized and fed from the net of
  its tap's tree that brings ``clk0`` nearest the registers' mean arrival.
* A builder buffer hung on a leaf net, or behind a leaf buffer that only
  passes the edge on, whose clock pins stray more than 75 ps from the core
  mean is then re-fed and resized on its own branch back to the tap, or its
  registers are joined to the feeding net, whichever leaves the least core
  skew (r35). A weak buffer at the head of a long, sparse branch is where
  the placement estimate and the routed wire part most. A choice may keep
  the built branch's own edge where that is above 0.15 ns.
* Each core clock gate whose registers stray more than 75 ps from the mean
  is then tried in each size, and each leaf or SRAM gate whose clock pins
  all come more than 75 ps early gets a buffer in front of it, where that
  lowers the core skew. An SRAM gate may also sit behind a clock delay
  buffer (``clkdlybuf4s``), and no SRAM choice may spread the core's clock
  pins more (r43). A builder buffer is judged against its own clock's
  registers, core or link.
* Once the block is routed, a stage of its own extracts it and closes the
  core and link trees to within 30 ps of both limits: clock cells are
  resized, and delay cells added or removed ahead of leaves and gates,
  each where it fits without moving another cell, and their nets are
  routed again. A choice may make no sink later than the latest nor widen
  the spread, and the stage judges every choice on the extracted wires
  (r45).

Pins
~~~~

Every signal input pin has a ``diode_2`` of its own, fixed on the free site
nearest the pin after the clock tree, when the port nets are final, and the
abstract gives the pin the diode's 0.4347 um2 of diffusion (r31). With that
diode the kit's side-area ratio on met2 to met4 rises from 400 to 2,773.9,
which the block's own wire on the port net must leave to the top. Each
input's port buffer therefore stands at the core's edge beside its pin, and
the net between them is kept from repair: a buffer left where placement
put it stood up to 667 um in, and its net then took most of that allowance.
The late change moves the diode of each pixel input beside its new pin and
counts it among its changed cells.

Power grid
~~~~~~~~~~

Every supply element must stay within 80% of the technology LEF's average
current limit at the SRAMs' 6 mW. A 1.60 um met5 strap over a macro's
1.74 um met4 ring bar leaves room for one via4 cut, which carried 95.7% of
its limit in the grade (r24). Where a strap crosses a ring bar of its own
net, the grid draws a met5 landing along the bar with four more cuts, at 5.2
and 10.4 um on each side of the strap's own cut (r32). The outer cut with its
enclosure reaches 11.11 um from the strap's centre line, 1.69 um short of
the other net's strap, and 5.2 um keeps the cuts' met4 nodes apart in the
IR analysis, which merges nodes closer than 4.6 um. The abstract obstructs
the landings as drawn, so the channels between straps close over each ring
bar, and the feed points at the strap ends are unchanged.

Register region
~~~~~~~~~~~~~~~

The AHB-Lite register block's fabric registers, the fabric crossing's and
the fabric port buffers are held in a region on the south edge beside their
pins, from (4,025.7, 19.0) to (4,207.8, 73.4) um in the base, and the spare
stage puts two clusters with all four fabric spare flops inside it (r33).
Every fabric register of the block then has a spare flop within 100 um,
which the spare check holds.


Revision A1
-----------

Revision A1 was made in metal alone on each layout of release 1.3, and its
flow (``eco/a1/``, ``flow/a1_*``) is kept at that release's commit, which
rebuilds A0 and A1. The rest of this section describes that fix.

Revision A1 adds one register and a few gates in the fabric domain, in metal
alone on each released layout (*Ports, packets and registers*, Reset
events). The register ``link_was_in_reset`` holds the previous STATUS[1], its
event is ORed into IRQ_STATUS[3]'s next state, and the read data's bits 0
and 1 take the ID's new low bits. The fix is a flow of four stages on the
routed A0 database (``make a1-base``, ``a1-eco``, ``a1-grade`` at release 1.3):

* ``flow/a1_patch.tcl`` finds its taps by query. Registers are found by
  their RTL names. The ID decode, the upper ID bits' load term, the STATUS
  decode and bit 1's read term are found in the registers' fan-in by
  evaluating the cells' functions on a few address values. It rewires the
  assigned spares, and a net left without load is removed with its driver
  kept in place.
* ``flow/a1_route.tcl`` routes the changed nets alone on met1 to met3 in a
  scratch session from the patched DEF, with every other net held as
  special wiring. Antenna misses are mended by bridges on a higher layer.
* ``flow/a1_splice.py`` puts their wiring into the patched DEF.
* ``flow/a1_final.tcl`` checks, extracts and times the result.

No cell is added, removed, moved or resized, and no filler is removed.

Spare assignment
~~~~~~~~~~~~~~~~

The new register is the fabric spare flop nearest the registers that it
joins (the link flag's synchronizer, ``core_was_in_reset``, IRQ_STATUS[3]
and the read data's bits 0 and 1), measured from their centre. Its gates
come from the same cluster. The assignment is ``eco/a1/spares.tsv``.

============  =====================  =====================  ========================
level         new register           distance to the taps   other fabric spare flops
============  =====================  =====================  ========================
base, ECO     ``c31`` flop 14        162 um                 c30 329, c34 569, c23 1,166 um
grade         ``c26`` flop 6         230 um                 c24 243, c22 611, c37 1,681 um
============  =====================  =====================  ========================

Note that c34 (base) and c37 (grade) lie beside the read data's upper
bits at the AHB-Lite port's south-east corner, but the registers that A1
taps are 570 um (base) and 1.7 mm (grade) from them, so they were not
taken.

===================  ======================  ===================================================
role                 cell                    connections
===================  ======================  ===================================================
register             ``sdfrtp_1``            D from the inverter, RESET_B from ``core_was_in_reset``'s reset net
inverter             ``nand2_1``, B high     link flag in, ``link_in_reset`` out
event                ``a21oi_1``             previous flag and link flag, the core event term
next state           ``inv_2``               IRQ_STATUS[3]'s D
read term            ``mux2_1``              bit 1's STATUS term: the link flag at word 1, the ID's load term elsewhere
read driver          ``buf_4``               the read term to bit 1's AND-OR gate
tie                  ``conb_1``              bit 0's ID input tied low
===================  ======================  ===================================================

Bit 1's read term is taken by a multiplexer on the STATUS decode because
the ID and STATUS addresses never match at once. An OR of the old term would
have put two weak drivers (a ``nor3_1`` and an ``a221oi_1``) on 170 to 280 um
of new wire each, and the first route broke their capacitance and slew
limits. The new nets' lengths, on met1 to met3 (run r23):

===============================  ==========  ==========
net                              base        grade
===============================  ==========  ==========
link flag (whole net)            371 um      341 um
``link_in_reset``                43 um       23 um
register output (scan chain)     187 um      188 um
core event term                  182 um      232 um
IRQ_STATUS[3] next state         170 um      225 um
STATUS decode (whole net)        180 um      259 um
ID load term (whole net)         453 um      1,297 um
read term to bit 1               203 um      279 um
fabric reset net (whole net)     435 um      415 um
===============================  ==========  ==========

In every level some A0 wiring of a changed net lay on met4 (in the base,
the register's scan output), so met4 and via3 change too, by removal alone.
The global router put one layer jump on one net of each level against the
antenna rule, and the detailed route then had no antenna miss, so no
bridge pass was needed (r23).


Compact derivative
------------------

``usb3_video_compact`` is revision B0's function on a shorter strip for the
camera family's smaller capture SoC, which keeps the block's neighbours and
pin sides. It is a level of its own, built from B0's sources in
``build/compact`` (``make compact-TARGET``) and signed off with
``signoff/usb3_video_compact.toml``. Its clocks, periods, modes, corners,
port budgets, layers, IR rule and implementation rules are the base's. It
has no late-change revision and no speed grade.

Outline
~~~~~~~

Cells and macros fill 60% of the core. With r37's 331,330 um2 of cells
(scan twins counted) and the macros' 2,276,308 um2 the core needs
4.346 mm2. The base's height rule keeps the north macro row's top edge
within 0.45 um of an SRAM pin track, which near this size allows 432 rows
(1,175.04 um) or 445 rows (1,210.40 um) and nothing between. A die fixed at
3:1 would land at 432 rows and 61.7%, and one row more moves the
utilization by about 1.8 points. The floorplan script therefore takes the
allowed row count whose core comes nearest 3:1 at 60% and the width from
the area at that height:

=================  ======================  ======================
quantity           derivative              base
=================  ======================  ======================
rows               445                     432
core               3,590.76 x 1,210.40 um  4,795.96 x 1,175.04 um
core aspect        2.97:1                  4.08:1
die                3,611.00 x 1,239.44 um  4,816.20 x 1,204.08 um
die area           4.476 mm2               5.799 mm2
utilization        60.0%                   46.3%
=================  ======================  ======================

The die is 23% smaller than the base's and within the 4.55 mm2 that the
limits allow. The pin table is written for this frozen outline, and the
floorplan stops if the die moves. The width is kept at 3,611.00 um as the
synthesized area changes, and the floorplan check holds the utilization
to 60% within 0.5 points.

Regions
~~~~~~~

The core is 35 um taller than the base's, so the channel between the macro
rows grows from 342 to 377 um, and the four bank columns take 3,052.56 um
at the base's 763.14 um pitch. That leaves 538.6 um for the two ends:

* West, 110 um of core (to x = 120.06 um): the pixel input register and
  skid buffer in the north-west corner, with the line writer spreading into
  the channel.
* Middle: the four bank columns as in the base, bank 0's macros at
  x = 200.10 um.
* East, 428.3 um: read-bus capture, packetizer, parser, scheduler,
  payload builder and crossing FIFOs, with the register region on the
  south edge from (3,182.6, 19.0) to (3,364.6, 73.4) um.

At placement the east region holds 11.5% of its free area against the
base's 4.6%, and the busiest columns stay near 30% (r39), so the split
stays at 110 and 428 um.

Pins
~~~~

The pins keep the base's sides, order and spacing on the new outline:

=========  =====  =====  ==========================
group      pins   edge   stretch
=========  =====  =====  ==========================
pixel      78     west   y = 1,009.5 to 1,218.9 um
link       155    east   y = 410.4 to 829.3 um
scan       18     south  x = 20.0 to 100.1 um
core       2      south  x = 1,685.2 and 1,687.1 um
fabric     89     south  x = 3,192.6 to 3,354.6 um
=========  =====  =====  ==========================

The link group holds ``clk_link`` and ``rst_link_n``, the fabric group
``irq``, ``clk_fabric`` and ``rst_fabric_n``, and the core group
``clk_core`` and ``rst_core_n``. The table is
``handoff/usb3_video_compact.pins.csv``, written by
``scripts/pin_table.tcl compact``. The floorplan check holds the pixel pins
to the west edge's north half, the link pins to the middle of the east
edge, the fabric pins to the east region's south edge, the core clock to
the gap west of bank 2 and the scan pins west of bank 0's gap. The north
edge keeps no free stretch, since the derivative has no late change.

Clock tree
~~~~~~~~~~

The trunk keeps the base's structure, with the root in the gap west of
bank 2 (x = 1,686 um). Its taps stand at 70, 483, 1,282, 2,029 and
2,902 um, and the east region, with fewer than 200 registers of its own,
hangs on bank 3's tap, so the trunk has 11 cells. The farthest sinks are
at the east end, about 3.1 mm of wire from the pin against 3.5 mm in the
base, which saves only about 0.16 ns. B0's limits of 3.0 ns insertion and
0.25 ns skew at the slow corner hold.

The first routed layout had 0.359 ns of skew. A buf_2 that the tree
builder had left at the head of a branch in bank 2's tree, behind which
the SRAM step had also put bank 2's high-word gate, held 24 registers
0.2 ns late. The chained-buffer step would have resized it, but its leaf
edge of 0.186 ns was above the fixed 0.15 ns limit in every choice, the
built one included, so no choice could win. The step therefore allows the
built branch's own edge to within 1 ps, on every level.

Power grid
~~~~~~~~~~

The grid keeps the base's layers, pitches, widths and ring landings. The
straps are about 1.2 mm shorter, 44 for ``VPWR`` and 45 for ``VGND``, and
the feed points at their ends (``signoff/feed_points_compact.toml``, 88 and
90) are read from the derivative's own final DEF with
``make compact-feed-points``.

Spare cells
~~~~~~~~~~~

The spare stage runs with release 1.2's rules unchanged and gives 586
spares and 76 ties in 38 clusters, two of them in the register region with
the four fabric spare flops (r40).

Build time
~~~~~~~~~~

r37's ``make signoff`` took 236 minutes, of which the two builds of the
ACK-to-header probe took about 60 and 70. The period is a run-time
argument, so one build now serves every level: it stays in
``build/probe`` and is reused while a hash of its inputs is unchanged. The
probe compiles only the kit cells that the sources name. That cut saves
only seconds, since the time went into optimizing one C++ function of about
330,000 lines into which the simulator inlines the bench's tests. Compiled
unoptimized, the build takes about 6.5 minutes instead of 80, and the four
runs take seconds (r38).
