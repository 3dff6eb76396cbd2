Integration notes
=================

usb3_video is one flat hard block, a 4:1 strip that sits between the image pipe (north) and the DRAM controller (south) in
the capture SoC. It connects to the image pipe's pixel stream, to the USB 3
link layer and to the SoC's AHB-Lite fabric. The ports, packet formats and
registers are specified in *Ports, packets and registers*, and the
floorplan and its derivations in *usb3_video plan*. These notes collect
what the top level must provide.

The design is built with three streams. The outline was fixed at RTL freeze:
a die of 4,816.20 by 1,204.08 um with a core of 4,795.96 by 1,175.04 um.
Two revisions are delivered. The base revision (signed off in run r06) has
the pins and budgets of the first plan. The ECO revision (run r07) moves the
pixel pins and raises the pixel and link budgets for the late change, by a
script on the base's routed database. The 100 MHz speed grade
(``usb3_video_100``) is the base revision with ``clk_core`` at 10.0 ns
(see Speed grade at 100 MHz below). The compact derivative
(``usb3_video_compact``) is revision B0's function on a shorter strip of
about 3:1 with its own outline, pins and feed points (see Compact
derivative below). The figures of record are in the README's table.


Clocks
------

==============  =========  ==========================  ==========================================
clock           frequency  source                      pin
==============  =========  ==========================  ==========================================
``clk_core``    79 MHz     SoC core clock              south edge, between bank columns 1 and 2
``clk_link``    62.5 MHz   link layer's clock          east edge, with the link ports
``clk_fabric``  50 MHz     AHB-Lite fabric clock       south edge of the east region
==============  =========  ==========================  ==========================================

The three clocks are asynchronous to each other and the block contains all
the synchronizers that it needs. The top level must not balance them against
each other. B0 holds the block's core tree to at most 3.0 ns of insertion
delay and 0.25 ns of skew at the slow corner in every level (figures in the
README's table). The ECO revision keeps the base's tree. A top-level register that talks to a ``pix_`` port
must be timed with that latency, which the block's timing views contain.
In scan shift all three clock pins run at 25 MHz.


Resets
------

Every reset is active low and may be asserted asynchronously.

* ``rst_core_n`` and ``rst_link_n`` may be released at any time. The block
  synchronizes the release in its own domain.
* ``rst_fabric_n`` must be released in step with ``clk_fabric``, like the
  fabric's own bus reset, because the AHB-Lite slave uses it directly and
  takes a transfer in the first cycle after release. The SDC times it as a
  synchronous input.
* Each reset must stay asserted for at least its minimum length: 80 ns for
  ``rst_core_n`` and ``rst_link_n``, and three ``clk_fabric`` cycles for
  ``rst_fabric_n``.

A reset of one domain alone is allowed at any time. A core reset halts every
stream, and firmware must program the core-side registers again (see the
programming sequence). A link reset alone loses the packets in flight, which
the host asks for again.

Two duties fall on the link layer, because the block takes the acceptance of
a packet's last word on ``ltx`` as the host's receipt of it when it decides
what a stream owes after a link reset:

* ``rst_link_n`` must be asserted from a ``clk_link`` register. An assertion
  within the setup time of the ``clk_link`` edge that accepts a last word
  could let the link layer and the block's count of accepted packets see
  that edge differently, and a host in flow control could then miss its
  ERDY.
* Every packet whose last word ``ltx`` accepted must reach the host, or be
  retried by the link layer until it does, across the link reset too.


Port budgets
------------

Every pixel and link port is registered at the block's edge, so the top
level has the budget below on its side of each port, as a share of the
port's own clock period. The same figures apply to inputs and outputs, but
``pix_tready`` keeps 40% in both revisions. Each budget counts from the
mean arrival of the port's clock at the block's registers, which is how the
block's SDC states it and how its timing views present it.

==================  ===========  =============  ================
ports               clock        base revision  ECO revision
==================  ===========  =============  ================
``pix_`` inputs     clk_core     40%            50%
``pix_tready``      clk_core     40%            40%
``ltx_``, ``lrx_``  clk_link     45%            55%
``ahb_``, ``irq``   clk_fabric   55%            55%
``scan_``           shift clock  50%            50%
==================  ===========  =============  ================


Pins and supplies
-----------------

====================================================  ================================================
pins                                                  place
====================================================  ================================================
``pix_`` (78 pins), base                              west edge, north half, met3
``pix_`` (78 pins), ECO revision                      north edge, west fifth, met2
``ltx_``, ``lrx_``, ``clk_link``, ``rst_link_n``      east edge, centred, met3
``ahb_``, ``irq``, ``clk_fabric``, ``rst_fabric_n``   south edge of the east region, met2
``clk_core``, ``rst_core_n``                          south edge near the middle of the strip, met2
``scan_`` (18 pins)                                   south edge of the west region, met2
====================================================  ================================================

The block has 342 signal pins. Signals inside use met1 to met4, and the
top level may route over the block on met5 only outside the block's own
straps.

The supply pins are the block's met5 straps, ``VPWR`` and ``VGND``, 43 of
each, 1.60 um wide and alternating at 13.6 um (27.2 um for one net). Every
strap runs east to west from x = 10.12 to 4,806.08 um, so it ends 10.12 um
inside the block's west and east edges. The block owns met1 to met4 over
its whole area and its met5 straps.

Supply feed
~~~~~~~~~~~

The top level feeds the block at both ends of every strap: its own met5
continues each strap from the block's edge and joins it at the strap's end.
Sign-off of every level takes the same feed. The sources are the two ends
of each strap on its centre line (x = 10.12 and 4,806.08 um), 86 points a
net, in ``signoff/feed_points.toml``, which ``scripts/feed_points.tcl``
writes from the base's final DEF (``make feed-points``). The base, the ECO
revision and the 100 MHz grade have the same straps, so their
configurations include that one file. The compact derivative's straps are
shorter, and its feed points are its own (Compact derivative below).

The abstract leaves the top level room for this feed. Its met5 obstruction
covers only the straps, each cut back by one met5 pitch (3.4 um) from both
ends. The top level can therefore land on a strap's last 3.4 um from the
10.12 um gap at the edge, and it may route met5 in the 12.0 um channels
between the straps and above and below them. The other layers stay
obstructed over the whole outline.
A minimal top routed against the base's abstract, with met4 trunks and met5
landings on every strap end, passed with no router violation (run r26).

Each input pin of the abstract carries the antenna areas of the block's
own wiring to it and the diffusion of its pin diode, which the top's router
must add to its own (Revision B0 below). In releases 1.x the 100 MHz
grade's ``lrx_data[2]`` left the top almost nothing and needed a diode at
the top (run r26). B0's pin diodes and input buffers at the pins close
that.

A strap of 4,796 um is about 85 ohm, and fed at both ends it drops most in
the middle of the strip. The static drop at the workload's power, with
each SRAM taken at 6 mW and every strap end held ideal, is:

===============  ========  =========  =========  =========  =========  ==============
level            power     VPWR (%)   VPWR (mV)  VGND (%)   VGND (mV)  left to top (%)
===============  ========  =========  =========  =========  =========  ==============
base             95.3 mW   0.715      12.9       0.687      12.4       2.28
ECO revision     95.3 mW   0.715      12.9       0.687      12.4       2.28
100 MHz grade    105.5 mW  0.788      14.2       0.757      13.6       2.21
===============  ========  =========  =========  =========  =========  ==============

The worst point of each level is at the SRAMs of bank 1 (x = 2,148 um),
where the most current meets the longest path from both ends. The drops
come from sign-off's power and ir checks on the release 1.2 layouts with
these sources (run r21), at 1.80 V. The specification's 3% is shared
between the levels, so the top level's own drop from its supply to the
strap ends must stay within the share left in the table (3% less the
block's worse rail). The SRAM power is the specification's figure, not a
simulation of the macro, so the drops are estimates.

At the same power every element of the supply grid stays within the
technology LEF's average current limits (``scripts/check_current_density.py``
on the currents of the release run r24). The worst is a single via4 cut where
a VGND strap crosses the pin ring of bank 3's north SRAM: 2.18 mA of 2.49 mA
(87.6%) in the base and the ECO revision, and 2.38 mA (95.7%) in the 100 MHz
grade. The met5 straps carry at most 15% of their limit. These figures hold
only for the block's own current. A difference of potential between the
top's west and east feeds of a net drives current of the top's through the
block's straps, which they do not count, so both ends should be fed from
points of equal drop.

Pin tables
~~~~~~~~~~

The place of every signal pin is committed as a table for the top level,
one for each revision: ``handoff/usb3_video.pins.csv`` for the base and
``handoff/usb3_video_eco.pins.csv`` for the ECO revision. Both are written
by ``scripts/pin_table.tcl`` from the rules below and the frozen outline
(a die of 4,816.20 by 1,204.08 um). The floorplan places every pin from the
base table, and the ECO places the ``pix_`` pins from its own. The 100 MHz
grade has the base's pins and uses the base table. The hand-off
reads the table back from the routed DEF, and sign-off compares it with the
committed one byte for byte.

Each row gives the pin, its edge, its order along that edge, the offset of
its centre from the edge's start in micrometres, and its layer. Order and
offset count from the west end of the north and south edges and from the
south end of the east and west edges.

* Each bus runs in bit order, bit 0 nearest the edge's start, and each
  interface keeps the port order of the Ports table in the specification.
* Pins stand on every fourth routing track of their layer, 1.84 um apart
  on met2 and 2.72 um apart on met3. A met2 shape is 0.14 by 0.49 um and a
  met3 shape 0.80 by 0.30 um, and each touches the die edge.
* No pin lies within 20 um of a corner.

=================================================  =====  ========================  ========
pins                                               edge   offsets (um)              orders
=================================================  =====  ========================  ========
``pix_`` (78), base                                west   974.10 to 1,183.54        1 to 78
``pix_`` (78), ECO revision                        north  20.01 to 161.69           1 to 78
``lrx_`` (76), ``clk_link``, ``rst_link_n``,       east   392.70 to 811.58,         1 to 155
``ltx_`` (77)                                             centred on the edge
``scan_mode``, ``scan_en``, ``scan_in[7:0]``       south  20.01 to 36.57            1 to 10
``scan_out[7:0]``                                  south  930.35 to 943.23          11 to 18
``clk_core``, ``rst_core_n``                       south  2,528.39 and 2,530.23     19, 20
``clk_fabric``, ``rst_fabric_n``, ``ahb_`` (86),   south  4,035.81 to 4,197.73      21 to 109
``irq``
=================================================  =====  ========================  ========

The base pixel pins end 20 um below the north-west corner, next to the
pixel input registers. ``clk_core`` and ``rst_core_n`` stand at the middle
of the gap between bank columns 1 and 2 (2,489.52 to 2,569.56 um), and the
fabric group starts 20 um east of the last bank column (4,015.80 um). The
two tables differ only in the 78 ``pix_`` rows, and the north edge holds
no pin in the base.



Late change
-----------

The ECO revision moves all 78 ``pix_`` pins (``pix_tvalid``,
``pix_tready``, ``pix_tdata[63:0]``, ``pix_tkeep[7:0]``, ``pix_tlast``,
``pix_tuser``, ``pix_tdest[1:0]``) from the north half of the west edge to
the westmost fifth of the north edge, on met2, facing the image pipe's
relocated port. Its pixel input budget rises to 50% and the link budgets to
55%, while ``pix_tready`` keeps 40%. No other pin moves, and the link,
AHB-Lite, clock, reset, scan and supply pins keep their places. The clock
tree, the clock gates, the macros, the grid and every other cell stay as in
the base, so the two revisions differ only in the ``pix_`` pins, their nets
and input timing, one resized output buffer and two antenna buffers with
51 antenna diodes on the rerouted nets (run r07). Sign-off counts 3 changed
instances against the limit of 1,500.

The block's own pixel input paths keep 3.6 ns of setup slack at the 50%
budget, and the link paths 2.1 ns at 55% (run r07), so the top level may use
the whole budget.


Scan
----

The block has eight scan chains, all stitched by the flow.

=========  =========================  ===========================
chain      ports                      clock domain
=========  =========================  ===========================
0 to 5     ``scan_in[5:0]``,          ``clk_core``
           ``scan_out[5:0]``
6          ``scan_in[6]``,            ``clk_link``
           ``scan_out[6]``
7          ``scan_in[7]``,            ``clk_fabric``
           ``scan_out[7]``
=========  =========================  ===========================

The chains of the base and the ECO revision (run r45) hold 1,258 flops each
on chains 0 to 4, 1,257 on chain 5, 1,117 on chain 6 and 114 on chain 7. The
project's scan shift simulation shifts every chain of each revision's
routed netlist clean at 25 MHz.

The tester holds ``scan_mode`` at 1 for the whole test. ``scan_en`` is 1 to
shift at 25 MHz on all three clock pins and 0 to capture at the functional
clocks. In scan mode the block holds its internal resets released and
keeps its SRAMs deselected. ``rst_core_n`` and ``rst_link_n`` must be held
high during the test, because the first stages of their synchronizers sit on
chains 3 and 6 and still take the raw inputs. In functional operation both ``scan_mode`` and
``scan_en`` must be tied to 0.


Spare cells
-----------

Each level carries clusters of spare cells for a later fix in metal alone.
A cluster holds one or more of each gate below, tie cells (``conb_1``)
whose ``LO`` drives every gate input and flop ``D`` and whose ``HI`` drives
every flop ``RESET_B``, and in most clusters some ``sdfrtp_1`` scan flops.
Gate outputs are open. A spare flop is clocked from its domain's tree as an
ordinary leaf, takes ``scan_en`` from the nearest flop of its domain, and
sits on its own domain's scan chain, so a flop taken into use keeps its
clock leaf and chain. To use a spare, disconnect its inputs from the tie and
connect them to the fix's nets. Instances are named
``spare_<cluster>_<cell>_<n>`` and ties ``spare_<cluster>_tie_<n>``.

The base revision's clusters are listed below, as generated by
``scripts/spare_table.tcl`` from the final layout (``make spare-table``, run
r45): 692 spares and 89 ties in 44 clusters, 110 of them flops (92 core, 14
link, 4 fabric), every cell within 233.5 um of a cluster and every fabric
register within 44.7 um of a fabric spare flop. Positions are the mean of
each cluster's cells. The two clusters
marked AHB-Lite stand in the register region and hold the four fabric spare
flops. The ECO revision is a script on the base's routed database and
leaves these spares unused.

    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    cluster  x (um)  y (um)  region    nand2  nor2  inv  a21oi  o21ai  mux2  xor2  xnor2  buf_2  buf_4  core flops  link flops  fabric flops  ties
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    c00      19      49      west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c01      19      408     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c02      134     808     west      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c03      133     1109    west      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c04      135     752     west      2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c05      296     728     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c06      496     590     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c07      496     709     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c08      817     908     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c09      836     187     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c10      896     669     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c11      1016    609     bank 0    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c12      1280    710     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c13      1340    590     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c14      1580    610     bank 0    1      1     1    1      1      1     1     1      1      1      11          0           0             2
    c15      1746    399     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c16      1743    784     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c17      1779    609     bank 1    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c18      1918    571     bank 1    1      1     1    1      1      1     1     1      1      1      9           0           0             2
    c19      2161    595     bank 1    1      1     1    1      1      1     1     1      1      1      15          0           0             3
    c20      2501    205     bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c21      2501    397     bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c22      2505    406     bank 2    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c23      2515    791     bank 2    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c24      2539    607     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c25      2701    610     bank 2    2      1     1    1      1      1     1     1      1      1      4           0           0             2
    c26      2856    749     bank 2    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c27      2896    589     bank 2    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c28      3019    631     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c29      3096    450     bank 2    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c30      3277    329     bank 3    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c31      3281    787     bank 3    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c32      3318    612     bank 3    1      1     1    1      1      1     1     1      1      1      5           1           0             2
    c33      3580    572     bank 3    1      1     1    1      1      1     1     1      1      1      6           1           0             2
    c34      3716    450     bank 3    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c35      3779    612     bank 3    1      1     1    1      1      1     1     1      1      1      8           1           0             2
    c36      3979    548     bank 3    2      2     1    1      1      1     1     1      1      1      2           1           0             2
    c37      4076    50      AHB-Lite  2      2     2    1      1      1     1     1      1      1      0           0           2             2
    c38      4076    549     east      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c39      4096    269     east      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c40      4140    528     east      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c41      4156    50      AHB-Lite  2      2     2    1      1      1     1     1      1      1      0           0           2             2
    c42      4438    530     east      1      1     1    1      1      1     1     1      1      1      1           9           0             2
    c43      4740    590     east      3      2     2    1      1      1     1     1      1      1      0           1           0             2
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====

The 100 MHz grade has its own clusters, from the same script on its final
layout (``make grade-spare-table``, run r45): 629 spares and 80 ties in 40
clusters, 100 of them flops (83 core, 13 link, 4 fabric), every cell within
235.4 um of a cluster and every fabric register within 45.7 um of a fabric
spare flop.

    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    cluster  x (um)  y (um)  region    nand2  nor2  inv  a21oi  o21ai  mux2  xor2  xnor2  buf_2  buf_4  core flops  link flops  fabric flops  ties
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    c00      19      48      west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c01      133     831     west      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c02      132     1049    west      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c03      138     750     west      2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c04      276     747     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c05      536     748     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c06      817     908     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c07      836     187     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c08      916     628     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c09      1056    609     bank 0    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c10      1117    608     bank 0    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c11      1380    591     bank 0    1      1     1    1      1      1     1     1      1      1      11          0           0             2
    c12      1558    491     bank 0    1      1     1    1      1      1     1     1      1      1      8           0           0             2
    c13      1761    371     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c14      1758    787     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c15      1782    788     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c16      1799    610     bank 1    2      1     1    1      1      1     1     1      1      1      4           0           0             2
    c17      1996    469     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c18      2020    609     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c19      2076    730     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c20      2156    590     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c21      2237    730     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c22      2417    530     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c23      2498    201     bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c24      2536    369     bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c25      2536    747     bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c26      2560    531     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c27      2560    729     bank 2    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c28      2939    592     bank 2    1      1     1    1      1      1     1     1      1      1      8           1           0             2
    c29      3260    770     bank 3    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c30      3276    309     bank 3    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c31      3359    610     bank 3    1      1     1    1      1      1     1     1      1      1      6           1           0             2
    c32      3598    612     bank 3    1      1     1    1      1      1     1     1      1      1      9           1           0             2
    c33      3818    591     bank 3    1      1     1    1      1      1     1     1      1      1      11          1           0             2
    c34      4080    52      AHB-Lite  2      2     1    1      1      1     1     1      1      1      0           0           3             2
    c35      4096    529     east      2      2     2    1      1      1     1     1      1      1      1           1           0             2
    c36      4160    49      AHB-Lite  3      2     2    1      1      1     1     1      1      1      0           0           1             2
    c37      4359    550     east      1      1     1    1      1      1     1     1      1      1      0           7           0             2
    c38      4576    769     east      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c39      4660    568     east      3      2     2    1      1      1     1     1      1      1      0           1           0             2
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====

Programming sequence
--------------------

#. Release the resets and wait until STATUS[0] and STATUS[1] read 0. A
   core-side register access before that ends with an AHB-Lite ERROR.
#. Write IRQ_ENABLE with the interrupts firmware wants, at least bit 3.
#. When the host has set the device address, write it to DEVICE.
#. For each stream: write S_PAYLOAD with 12 + L, where L is the line length
   in bytes, and write S_FRAME with the lines per frame. Give the host
   12 + L as the class's maximum payload transfer size.
#. Change STALL_LIMIT from its reset value of 1,024 cycles if the image pipe
   needs another bound.
#. When the host has selected the configuration (SetConfiguration or
   SetInterface), write S_CTRL for each stream with the endpoint number in
   bits 11:8, zlp enable in bit 1 if the host asks for transfers longer
   than 12 + L, and bits 0 (enable) and 16 (clear halt) set. Both sides
   then start the endpoint at sequence number 0. Lines before the next start
   of frame are discarded and counted.
#. When the host sends ClearFeature(ENDPOINT_HALT) for a stream's endpoint
   to the general endpoint block, write S_CTRL again with bit 16 set.
#. On IRQ_STATUS[3] the core domain has been reset (in A1 the link domain
   may have been reset instead, see Revision A1). Every core-side
   register is back at its reset value and every stream is halted. Repeat
   steps 3 to 5, write S_CTRL as in step 6 but with bit 16 clear, and
   clear IRQ_STATUS[3]. Each stream then sends ERDY and answers the host's next
   request with STALL, and the host's ClearFeature(ENDPOINT_HALT) leads to
   step 7. Bit 16 must not be set here, because it would cancel the ERDY,
   and a host that was in flow control before the reset would then never
   ask again.
#. To stop a stream, clear S_CTRL[0]. Its banks are freed and its
   unacknowledged packets are forgotten.

The counters (CRC_ERRORS, S_DROPS, S_ACK_DROPS) saturate at 65,535 and are
cleared by any write.


Hand-off views
--------------

``make handoff`` builds the views of the base revision in
``build/handoff/``, and ``make eco-handoff`` those of the ECO revision in
``build/eco/handoff/``, each from its own final layout:

==========================  ================================================
view                        contents
==========================  ================================================
GDS                         layout, with the SRAM macros merged in
LEF                         abstract with pins, supply pins (the met5
                            straps), met1 to met4 obstructions, the
                            met5 obstruction over the straps and the
                            ring landings, and each input pin's
                            diffusion area
Liberty, one a corner       timing model at ss_100C_1v60, tt_025C_1v80 and
                            ff_n40C_1v95, each written in a session of its
                            own corner from constraints without a driving
                            cell
netlist                     routed Verilog netlist with scan chains
SPEF, one a corner          parasitics extracted with the maximum, nominal
                            and minimum rules, for the same three corners
SDC                         constraints for the ``func`` and ``shift`` modes
pin table                   the pins read back from the routed DEF
==========================  ================================================

The LEF, the three Liberty views and the pin table of each revision are
committed in ``handoff/`` (``usb3_video.*`` and ``usb3_video_eco.*``), and
sign-off checks that the ones built from a clean checkout equal them.

Use the ss view for setup at the slow corner, the ff view for hold at the
fast corner, and the tt view only for the typical corner. Every path
through an SRAM rests on the macro's typical-only view, timed with a 10%
derate at every corner, so those figures are estimates, as are the SRAM
pin transitions and the power and IR figures that take each SRAM at
6 mW.


Speed grade at 100 MHz
----------------------

The grade has the base revision's function, RTL, outline, macros, pins and
pin table (``handoff/usb3_video.pins.csv``), port budgets as shares of each
clock's period, layers, supplies, scan chains and modes. Its layout is its
own, built from the same scripts with ``clk_core`` at 10.0 ns, and its
views are named ``usb3_video_100.*`` (``make grade-handoff`` builds them in
``build/g100/handoff/``). The module and the LEF macro are still named
``usb3_video``, so a top level instantiates one or the other grade's views,
never both.

What differs for the top level:

=============================  ==========================  ==========================
item                           base revision               100 MHz grade
=============================  ==========================  ==========================
``clk_core``                   79 MHz (12.658 ns), 0.380   100 MHz (10.0 ns), 0.300 ns
                               ns setup uncertainty        setup uncertainty
``pix_`` budget (40%)          5.06 ns outside             4.00 ns outside
``rst_core_n``, ``scan_in``    50% of 12.658 ns            50% of 10.0 ns
budgets (core chains)
core clock insertion at ss     see the README's table      3.20 to 3.38 ns, 0.18 ns
                                                           skew (r11)
power, SRAMs at 6 mW           about 94 mW                 103.5 mW (r11), of which
                                                           33.3 mW in the cells
timing views                   ``usb3_video.*.lib``        ``usb3_video_100.*.lib``
=============================  ==========================  ==========================

The link and fabric clocks, their budgets and the reset rules are the same.
The minimum reset lengths are the same in nanoseconds (80 ns for
``rst_core_n`` and ``rst_link_n``), which is eight core cycles at 100 MHz.
Each grade's constraints read the core period from the level's design file
(``design.json`` for the 79 MHz revisions, ``designs/usb3_video_100.json``
for the grade), so the hand-off SDC of each grade carries its own period.
The figures through the SRAMs are estimates in both grades, as above.


Revision B0
-----------

Revision B0 is the next tape-out of all three levels, built from sources
that hold A1's function (*Ports, packets and registers*, Revisions). The
module, pins, pin tables, port budgets, clocks, resets, scan chains and
modes are those of A0 and A1, and the views keep the level names
``usb3_video``, ``usb3_video_eco`` and ``usb3_video_100``. For the top level
B0 changes the following:

* Pin diodes. Every signal input pin has a ``diode_2`` inside the block
  within 30 um of the pin, and the LEF gives each input pin 0.4347 um2 of
  diffusion (``ANTENNADIFFAREA``). Each input's port buffer stands at the
  core's edge beside its pin, so the block's own wire on a port net is
  short. The top-level trial routes every pin of all three abstracts with
  no antenna repair, with 78.2 um of top wire to each pin (``make
  top-trials``) and also with 156.4 um. On release 2.1's abstracts, with
  312.8 um to every pin it failed on 50 nets of the base, 12 of the ECO
  revision and 43 of the grade (run r36), and on 53 of the compact
  derivative (run r41), because one diode
  raises the kit's side-area ratio on met2 to met4 only from 400 to about
  2,770. A top route longer than about 150 um to an
  input pin therefore needs the top's own antenna check, and a diode of its
  own where it fails.
* Supply grid. Where a met5 strap crosses an SRAM ring bar of its own net,
  the grid adds a met5 landing 22 um long along the bar with four more via4
  cuts. The abstract's met5 obstruction covers the landings as drawn, so
  the channels between straps are closed over each ring bar, about 5 um of
  x at both edges of every bank column. The straps, their ends and the
  feed points are unchanged.
* Power and clock. The SRAM clocks and the registers that load rarely are
  gated, and the core clock tree is built without balancing delay on its
  trunk. Power and the core clock's insertion delay fall (see the README's
  table), and the timing views carry the new latency.
* Register placement. The AHB-Lite register block's fabric registers and
  the fabric port buffers sit in a region on the south edge beside their
  pins, with four fabric spare flops inside it.
* Spares. Every level carries spare clusters by the rules of release 1.2,
  listed below for the base.

Firmware sees A1's register block. A link reset alone raises
IRQ_STATUS[3], and firmware must restore the device's default state as it
does after a core reset, because for the device this is a USB warm or hot
reset. STATUS shows a domain still in reset, and S_STATUS[0] of each stream
tells a core reset (every stream halted) from a link reset (streams as
they were). ID reads 32'h5556_0002. A driver written for A0 keeps working,
because it already clears and enables IRQ_STATUS[3].

Revisions A0 and A1 are rebuilt from release 1.3's commit (README).


Compact derivative
------------------

``usb3_video_compact`` is revision B0's function on a shorter strip, for the
smaller capture SoC that keeps the block's neighbours and pin sides. Its
RTL, module, ports, registers (ID 32'h5556_0002), clocks, port budgets as
shares of each period, resets, scan chains, modes and layers are the base
revision's. Its layout is its own, built from the same scripts with its
own outline (*usb3_video plan*, Compact derivative), and its views are
named ``usb3_video_compact.*`` (``make compact-handoff`` builds them in
``build/compact/handoff/``, and the LEF, Liberty views and pin table are
committed in ``handoff/``). The module and the LEF macro are still named
``usb3_video``, so a top level instantiates one level's views, never two.

What the derivative changes for the top level:

=========================  ==============================  ==============================
item                       base revision                   compact derivative
=========================  ==============================  ==============================
die                        4,816.20 x 1,204.08 um,         3,611.00 x 1,239.44 um,
                           5.799 mm2                       4.476 mm2
core                       4,795.96 x 1,175.04 um          3,590.76 x 1,210.40 um
pin table                  ``usb3_video.pins.csv``         ``usb3_video_compact.pins.csv``
``pix_`` (west, met3)      974.10 to 1,183.54 um           1,009.46 to 1,218.90 um
link group (east, met3)    392.70 to 811.58 um             410.38 to 829.26 um
scan group (south, met2)   20.01 to 943.23 um              20.01 to 100.05 um
``clk_core``,              2,528.39 and 2,530.23 um        1,685.21 and 1,687.05 um
``rst_core_n`` (south)
fabric group (south)       4,035.81 to 4,197.73 um         3,192.63 to 3,354.55 um
met5 straps                43 a net, x = 10.12 to          44 ``VPWR`` and 45 ``VGND``,
                           4,806.08 um                     x = 10.12 to 3,600.88 um
feed points                ``feed_points.toml``, 86 a net  ``feed_points_compact.toml``,
                                                           88 and 90
spares                     listed under Spare cells        listed below
=========================  ==============================  ==============================

The pins keep their order, spacing, layers and shapes. The link group is
centred on the east edge, the core clock stands in the gap between bank
columns 1 and 2, the fabric group starts 20 um east of the last bank column
(3,172.62 um), the pixel pins end 20 um below the north-west corner, and
the scan pins stay west of bank 0's gap (120.06 um). The north edge holds
no pin.

The top level feeds the straps at both ends as for the base, from the
points in ``signoff/feed_points_compact.toml`` (``make compact-feed-points``
writes them from the derivative's final DEF). The straps are about 1.2 mm
shorter than the base's. With each SRAM at 6 mW and every strap end held
ideal, sign-off's ir check gives a static drop of at most 0.325% (5.86 mV,
run r46), so 2.67% of the
specification's 3% is left to the top level. The worst supply element is a
via4 cut on ``VGND`` at 56.3% of its limit (``scripts/check_current_density.py``,
r46). The same caveat on a difference of potential between the two ends
holds.

The core clock's insertion delay at the slow corner is 2.506 to 2.729 ns
with 0.223 ns of skew (``scripts/clock_report.tcl``, r45), and the timing
views carry it. The top-level trial routes a top around the committed
abstract with every strap end fed and every pin reached, with no antenna
repair (``make top-trials``).

The derivative's spare clusters, as generated by ``scripts/spare_table.tcl``
from its final layout (``make compact-spare-table``, run r45), follow the
rules of release 1.2: 594 spares and 78 ties in 39 clusters, 98 of them
flops (82 core, 12 link, 4 fabric), every cell within 235.9 um of a cluster
and every fabric register of the register block within 48.9 um of a fabric
spare flop. The two clusters marked AHB-Lite stand in the register region.

    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    cluster  x (um)  y (um)  region    nand2  nor2  inv  a21oi  o21ai  mux2  xor2  xnor2  buf_2  buf_4  core flops  link flops  fabric flops  ties
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
    c00      134     950     bank 0    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c01      133     989     bank 0    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c02      36      228     west      3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c03      157     467     bank 0    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c04      179     710     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c05      300     650     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c06      500     629     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c07      760     609     bank 0    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c08      900     70      bank 1    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c09      897     768     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c10      959     609     bank 1    2      1     1    1      1      1     1     1      1      1      4           0           0             2
    c11      1219    633     bank 1    1      1     1    1      1      1     1     1      1      1      8           0           0             2
    c12      1239    512     bank 1    2      1     1    1      1      1     1     1      1      1      4           0           0             2
    c13      1458    612     bank 1    1      1     1    1      1      1     1     1      1      1      6           0           0             2
    c14      1620    449     bank 1    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c15      1616    790     bank 1    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c16      1664    89      bank 2    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c17      1679    589     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c18      1980    610     bank 2    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c19      1979    632     bank 2    1      1     1    1      1      1     1     1      1      1      7           0           0             2
    c20      2020    571     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c21      2157    589     bank 2    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c22      2260    690     bank 2    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c23      2340    790     bank 2    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c24      2360    449     bank 2    3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c25      2422    204     bank 3    3      2     2    2      1      1     1     1      1      1      0           0           0             2
    c26      2418    817     bank 3    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c27      2537    570     bank 3    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c28      2659    632     bank 3    1      1     1    1      1      1     1     1      1      1      6           1           0             2
    c29      2756    450     bank 3    2      2     2    1      1      1     1     1      1      1      2           0           0             2
    c30      2960    550     bank 3    1      1     1    1      1      1     1     1      1      1      4           1           0             2
    c31      3038    772     bank 3    1      1     1    1      1      1     1     1      1      1      6           0           0             2
    c32      3079    470     bank 3    2      2     1    1      1      1     1     1      1      1      3           0           0             2
    c33      3216    51      AHB-Lite  2      2     2    1      1      1     1     1      1      1      0           0           2             2
    c34      3316    51      AHB-Lite  2      2     2    1      1      1     1     1      1      1      0           0           2             2
    c35      3316    309     east      2      2     2    1      1      1     1     1      1      1      0           2           0             2
    c36      3359    610     east      1      1     1    1      1      1     1     1      1      1      2           3           0             2
    c37      3380    770     east      3      2     2    1      1      1     1     1      1      1      1           0           0             2
    c38      3500    610     east      1      1     1    1      1      1     1     1      1      1      0           5           0             2
    =======  ======  ======  ========  =====  ====  ===  =====  =====  ====  ====  =====  =====  =====  ==========  ==========  ============  ====
