r17: the three levels with the link-reset fix and the spare cells
==================================================================

The RTL fix (packet ends counted at the link port) and the spare-cell stage
were built together for the first time at commit db06632, base first. The
flow ran clean (0 wiring faults, 0 antenna violations), but the base's own
clock report failed::

    FAIL clk_core: insertion delay 3.699 ns at spare_c24_sdfrtp_1_2/CLK exceeds 3.600 ns

The whole core tree had moved up, 3.561 to 3.699 ns against 2.485 to
2.603 ns in release 1.1 (r13). The trunk now had a sixth tap, in the east
region, for 11 clock pins, and they were all spare flops: the spare stage
had given clusters c32, c33 and c35 the share of the core flops nearest to
them, which lie just west of the region's edge. The tap lengthened the east
trunk by one piece, and the tree builder balanced every other tap to it
(the east tap arrived at 2.72 ns, the others at 1.19 to 1.72 ns). Spare
flops now go to clusters in the clock region of the flops that they serve
(430d3e8), and the base's tree came back to 2.897 to 3.052 ns.

Three more faults were found and fixed on the way:

* The grade's spare stage stopped (``1 bins cannot be reached from any
  candidate``). Global placement had left two cells of the grade's netlist
  over ``u_bank2.u_sram_hi``, and a bin inside a macro has no candidate
  nearby. Cells over a macro are no longer taken as logic to cover, since
  legalization moves them out (37f0ac5).
* With flops kept in their region, cluster c31 took 27 spares against the
  plan's 25. A cluster now takes at most 15 flops, and the rest go to the
  nearest cluster of the same region with room.
* The grade's spare check found ``scan_in_buffer1`` 276 um from the nearest
  cluster, 268 um from its own pin. The scan port buffers carry only test
  data and are left out of the distance rule like repair buffers.

A whole sign-off run of the base at b7f4928 (before the cap) passed 30
checks, DRC, LVS, the rtl check and mutants included, and failed only the
record, whose figures were still release 1.1's.

Figures
-------

The layouts of commit 6ebf4f8 were judged by sign-off's lock, design,
bench, size, placement, routing, power, parasitics, slack, constrained,
exceptions and sdc groups, the ECO's with the frozen group too, and their
figures were written into ``runs/signoff.csv`` for the release run's record
check. Every group passed, and the record failed only against the old
figures. The own checks of all three levels passed on the same layouts.

====================================  ============  ============  ============
figure                                base          ECO           100 MHz
====================================  ============  ============  ============
setup slack, worst                    +1.406 ns     +0.655 ns     +0.730 ns
hold slack, worst                     +0.044 ns     +0.044 ns     +0.067 ns
power                                 95.32 mW      95.32 mW      105.45 mW
synthesized cells                     22,894        22,894        23,617
placed cells, spares included         32,710        32,762        34,291
utilization                           48.7%         48.7%         48.8%
core clock insertion (own check)      3.326 to      frozen        3.561 to
                                      3.492 ns                    3.741 ns
core clock skew (own check)           0.166 ns      frozen        0.180 ns
spares and ties                       617 and 81    617 and 81    680 and 88
spare flops core, link, fabric        83, 13, 4     83, 13, 4     92, 14, 4
farthest logic cell from a cluster    235.3 um      235.3 um      234.5 um
changed instances (sign-off's count)  none          2 of 1,500    none
====================================  ============  ============  ============

The ECO's setup figure is its link inputs at the late change's 55% budget
(``BUDGET link_inputs setup worst 1.111`` in the ECO's own report, before
the sign-off margins). The base and grade hold figures are at the fast
corner, where the 0.050 ns uncertainty is already taken.

A separate bench run of the base with mutants, coverage and gate-level
simulation passed: 26 of 30 mutants caught (1 proved equivalent), 17 of 20
in control logic, 99.04% of lines and 97.48% of branches. Two survivors
are in the new logic: an ended NRDY or EOB packet that never sets the
host flow-control bit, and an ended packet of no flow-control kind that
clears the reported kind of an older one in the same cycle.

The picture is the base's final layout (``runs/r17_base_final.png``).

Not checked here: DRC, LVS, IR, antennas, the rtl check and the rebuilt
views of these exact layouts, which the release run judges.
