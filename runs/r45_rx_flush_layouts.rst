r45: the receive parser's flush, and the four levels rebuilt
============================================================

Bench
-----

The locked errors run holds a new case, ``rx_cut_by_link_reset``: two
foreign ACKs back to back on ``lrx``, a link reset from the edge that takes
the second one's word 0, and that packet's word 1 offered alone after the
reset, 24 rounds. Each bench is sign-off's own, run with
``signoff run signoff/usb3_video.toml --only lock,design,bench``.

On the RTL of commit 5f10016, with the locked bench copied in, the errors
run fails, and every other run passes (16 of 17 items)::

    fail run/test=errors: BENCH FAIL errors: CRC_ERRORS after link resets that cut a packet:
        register 0x018 reads 0x00000006, expected 0x00000000 under mask 0x0000ffff

On the mended RTL (commit 92f799a, the receive FIFO's read-side flush
clears the parser's ``waiting_second``) every run passes, 17 of 18 items,
the one miss being the pending row of the errors run, which was then
dropped. ``packet_link_cycles`` stays at 131, and the runs took 50 s of
simulated time in all.

Clock trees
-----------

Every level was built from its sources at ``THREADS=4`` and judged by the
project's clock report at the slow corner on the extracted layout. With
the clock scripts of commit 5f10016 the mended netlist placed differently
again, and three of the six trees missed the plan's 3.0 ns or 0.25 ns:

==================================  ======================  ======================  ======================
own clock report, ss                base                    100 MHz grade           compact
==================================  ======================  ======================  ======================
scripts of 5f10016, core            2.691 to 2.863, 0.172   2.760 to 2.935, 0.175   2.873 to 3.125, 0.252
scripts of 5f10016, link            2.746 to 3.031, 0.284   2.112 to 2.379, 0.267   2.222 to 2.760, 0.538
own clock for link buffers, core    2.692 to 2.875, 0.182   2.745 to 2.934, 0.189   2.875 to 3.136, 0.261
own clock for link buffers, link    2.947 to 3.035, 0.087   2.102 to 2.171, 0.069   2.233 to 2.289, 0.055
link gate copies, core              2.850 to 3.023, 0.173   2.902 to 3.105, 0.203   2.676 to 2.857, 0.181
link gate copies, link              2.473 to 2.531, 0.058   2.667 to 2.744, 0.077   2.069 to 2.157, 0.088
==================================  ======================  ======================  ======================

Figures are earliest to latest arrival and skew, in ns. The causes and
fixes, in the order found:

* The chained-buffer and leaf-edge steps of the tree stage judged every
  builder buffer against the core's mean and skew. A link buffer was
  therefore moved towards the core's mean, 0.7 ns after its own clock's,
  and the derivative's link tree spread to 0.538 ns. Each buffer is now
  judged against its own clock's registers.
* The base's link tree then came out at 3.035 ns. The payload FIFO's
  output gate (on ``clk_link``) drove 73 registers spread over 1.4 mm
  (x = 2,536 to 3,906 um), 1.55 ns from gate to register, and the builder
  balanced every link register to it. Link clock gates are now copied per
  half region as core gates are.
* That change left the link trees well inside the limits, but moved the
  base's and grade's core trees 0.16 ns later. The builder's trees are
  balanced to their slowest branch, and on the grade that branch began at
  bank 1's tap: the tap's ``clkbuf_16`` drove three ``clkinv_16`` of the
  builder up to 300 um away, 0.24 pF with its wire, at a 0.377 ns edge,
  0.56 ns from the trunk to the tap's output. Other taps drove up to six
  cells. The trunk now has a tap per half region (16 cells on the base and
  derivative, 17 on the grade), and the builder's estimated latest arrival
  fell from 2.990 to 2.849 ns on the base and from 3.094 to 2.905 ns on the
  grade. Once routed, the latest arrival fell by 0.237 ns (base), 0.121 ns
  (grade) and 0.128 ns (compact), the figures below against the table
  above.

Balance stage
-------------

The tree stage judges its choices on placement estimates. A stage after
detailed routing (``flow/clock_balance.tcl``) now extracts the block,
finds the clocks outside 2.97 ns and 0.22 ns, tries resizing each clock
cell that holds a sink outside that window, and adding or removing a delay
cell ahead of a leaf or a gate, times every trial on the extracted wires,
and routes the touched nets again, for up to four rounds. Its first
acceptance rules failed, each in a way that the next one answers:

==========================================================  =========  =======  =====================
acceptance rule                                             level      choices  routed core after it
==========================================================  =========  =======  =====================
sum of all sinks' distances 2 ps lower                      compact    187      2.788 to 3.130, 0.342
sum 50 ps lower, farthest sink no more than 0.5 ps worse    grade      292      2.772 to 3.190, 0.419
the branch's own farthest sink 5 ps nearer, cells placed    grade      218      2.743 to 3.161, 0.418
without moving others
no sink later than the latest, early ones down to the       grade      217      2.761 to 3.142, 0.381
window's start
the same, moves made at the end of the round                grade      209      2.762 to 3.150, 0.388
no sink later than the latest, spread no wider              grade      204      2.895 to 3.117, 0.223
==========================================================  =========  =======  =====================

The grade started at 2.902 to 3.105 ns and the derivative at 2.875 to
3.136 ns. In the fifth run the trials of the first round ended at 2.764 to
3.105 ns, and once routed the tree read 2.762 to 3.132 ns, so the trials
foretold the routed tree to within 27 ps, and the spread came from the
rule, which let early sinks fall as far as the window allowed. The last
rule keeps the spread, but could not pull a late plateau of hundreds of
leaves in. The half-region taps then removed that plateau.

Results
-------

The layouts of commit f86f699, each from its sources (the grade's with
the long-wire step of commit ec6091a, below):

==================================  ======================  ======================  ======================
                                    base                    100 MHz grade           compact
==================================  ======================  ======================  ======================
routed, before balancing, core      2.519 to 2.786, 0.266   2.758 to 2.984, 0.226   2.469 to 2.729, 0.260
routed, before balancing, link      1.985 to 2.145, 0.160   2.954 to 3.006, 0.052   2.259 to 2.333, 0.073
cells changed by the balance stage  9 in 2 rounds           3 in 1 round            8 in 1 round
own clock report, core              2.571 to 2.786, 0.215   2.758 to 2.926, 0.168   2.506 to 2.729, 0.223
own clock report, link              1.987 to 2.147, 0.160   2.908 to 2.968, 0.060   2.260 to 2.333, 0.074
worst clock edge at a register, ss  0.218 ns                0.229 ns                0.212 ns
layout flow's slack, clk_core       +1.548 / +0.044 ns      +0.792 / +0.094 ns      +0.963 / +0.048 ns
(setup / hold)
==================================  ======================  ======================  ======================

The first whole sign-off run of the grade (r46) failed its electrical
check on one net that the balance stage had not touched::

    fail slew/func/ss_100C_1v60: 4 pins over; worst _16984_/B 1.015 ns (at most 1), _17285_/B 1.015 ns (at most 1)

A timing repair inverter (``rebuffer351``, ``inv_16``) at x = 4,042 um
drove four loads at x = 2,582 to 2,602 um through 0.373 pF of wire, 0.960
ns at the slow corner by the flow's extraction. After its clock rounds the
balance stage (commit ec6091a) now sets a 0.9 ns limit in its own session,
lets ``repair_design`` buffer the nets over it, and places and routes the
new cells as a round's changes: 8 pins were over it on the grade, 6 cells
were added or changed, and none is over once routed. The base, the
derivative and the ECO revision have no such pin, and their final DEFs
came out byte for byte as before. The grade's clock figures and the flow's
slack above are unchanged by it.

The ECO revision on the rebuilt base changes 78 cells: 77 diodes moved
beside the pixel pins and ``output299`` (``pix_tready``'s output buffer)
resized in place, with its input net ``net6975`` routed again. Sign-off's
figures are in r46. The picture is the base's routed layout
(``runs/r45_b1_base_final.png``, from its final DEF by
``flow/picture.tcl``).

Not tried: a builder buffer list without inverters, and the builder's own
skew limit.
