r35: the core clock tree on the integrated B0 sources
=====================================================

Release 2.0 holds the core clock to 3.0 ns of insertion delay and 0.25 ns
of skew at the slow corner in every level (*usb3_video plan*, Release 2.0).
The tree is built as r30 describes: a trunk of inverters to one tap per
region, the tree builder below the taps, and each SRAM clock gate fed from
the net of its own polarity that brings ``clk0`` nearest the register mean.
On the integrated sources (RTL clock gating, SRAM clock gates, the AHB
register region, input buffers and diodes at the pins, ring landings) the
base failed the clock report, while the grade passed.

All layouts here were built with ``make THREADS=8 final``,
``make THREADS=8 grade-final`` and ``make THREADS=8 eco-final``, and read
with ``make clock-report`` and ``make grade-clock-report``. The ECO has no
clock report target of its own, so ``scripts/clock_report.tcl`` was run on
``build/eco/final`` with the ECO's constraints and slow extraction, the same
way as the base's target.

Cause
-----

The base of cd79170 failed by three registers::

    clk_core     7531     2.427     2.516     2.716   0.290     0.222   2.453 to 2.716 (7523)   2.427 to 2.672 (8)
    FAIL clk_core: skew 0.290 ns between u_bank1.u_sram_lo.u_macro/clk0 and u_register_crossing.cfg_changed$_DFF_PP1_/CLK exceeds 0.250 ns

All other registers lay within 2.453 and 2.603 ns. The three
(``u_register_crossing.cfg_changed$_DFF_PP1_``, ``spare_c30_sdfrtp_1_0``
and ``spare_c30_sdfrtp_1_1``) hang on ``clknet_leaf_21_clock_tap_bank3_out``.
Its buffer is fed from ``clknet_leaf_17_clock_tap_bank3_out``, whose buffer
drives nothing else, because the SRAM step had moved the gate of
``u_bank3.u_sram_hi`` from that leaf up to ``clknet_5_1__f_clock_tap_bank3_out``.
The head of that branch, ``clkbuf_5_1__f_clock_tap_bank3_out``, was a
``clkbuf_1``. At the tree stage the three registers read 0.185 ns before the
mean, and on the routed layout 0.11 ns after the rest. A weak buffer at the
head of a long, sparse branch is where the placement estimate and the routed
wire part most.

A first version of the fix only joined such registers to the feeding leaf.
It cleared the three registers but left the next fault in view, the bank 2
SRAM clocks at up to 2.702 ns (0.275 ns of skew). Both bank 2 SRAM gates sit
below buffers that the builder had hung on leaf nets
(``clkbuf_6_1__f`` on ``clknet_leaf_5``, ``clkbuf_6_2__f`` on
``clknet_leaf_6``, bank 2 tap), with a long wire to the macro. No net on the
gates' own chains came nearer the mean than +0.14 ns at the tree stage.

Fix
---

A step in ``flow/clock_tree.tcl`` runs after the SRAM gates are placed and
before the port budgets:

* It takes every builder buffer that is fed from a leaf net (one that drives
  register clock pins) or from a leaf buffer.
* Where any clock pin below that buffer strays more than 75 ps (half the
  builder's skew bound) from the core mean, the buffer is tried on each net
  of its own polarity back to the tap, in its own size and as
  ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``. The registers of a leaf are
  also tried on the feeding net, with that net's buffer in the same sizes.
* The choice with the least core skew is kept (SRAM ``clk0`` pins included),
  the branch's own distance from the mean deciding between skews within
  2 ps. A choice that gives any clock pin of the branch or of the feeding net
  an edge above 0.15 ns is dropped. Buffers left driving nothing are removed.

On the base it changed four buffers and removed none::

    CLOCK chained buffer clkbuf_leaf_19_clock_tap_bank0_out, 3 clock pins 0.100 ns from the mean: fed from clknet_leaf_0_clock_tap_bank0_out as sky130_fd_sc_hd__clkbuf_4, core skew 0.272 to 0.272 ns
    CLOCK chained buffer clkbuf_6_1__f_clock_tap_bank2_out, 1 clock pins 0.142 ns from the mean: fed from clknet_4_0__f_clock_tap_bank2_out as sky130_fd_sc_hd__clkbuf_16, core skew 0.272 to 0.272 ns
    CLOCK chained buffer clkbuf_6_2__f_clock_tap_bank2_out, 1 clock pins 0.137 ns from the mean: fed from clknet_4_1__f_clock_tap_bank2_out as sky130_fd_sc_hd__clkbuf_16, core skew 0.272 to 0.272 ns
    CLOCK chained buffer clkbuf_5_1__f_clock_tap_bank3_out, 4 clock pins 0.182 ns from the mean: fed from clknet_leaf_1_clock_tap_bank3_out as sky130_fd_sc_hd__clkbuf_4, core skew 0.272 to 0.240 ns

Three more buffers were tried and kept as built. In the grade one buffer
(``clkbuf_3_1__f_clock_tap_bank1_out``, above an SRAM gate) became a
``clkbuf_4``, and the tree stage's core skew fell from 0.147 to 0.115 ns.

Results
-------

The clock report on the routed base of b9dd734::

    Limits: insertion delay 3.0 ns, skew 0.25 ns
    clock       sinks  earliest      mean    latest    skew  max slew   registers               SRAM clk0
    clk_core     7531     2.397     2.530     2.622   0.225     0.219   2.452 to 2.622 (7523)   2.397 to 2.554 (8)
    clk_link     1119     2.460     2.486     2.517   0.057     0.169   2.460 to 2.517 (1119)   none
    clk_fabric    113     0.556     0.561     0.567   0.011     0.143   0.556 to 0.567 (113)    none
    PASS clocks: every clock within 3.0 ns insertion delay and 0.25 ns skew

Setup and hold are the final stage's own figures for ``clk_core``, with
parasitics extracted from the routed layout.

=======================  ===============  ===============  ===============  ===============  ===============
figure                   base, cd79170    base, b9dd734    grade, cd79170   grade, b9dd734   ECO, b9dd734
=======================  ===============  ===============  ===============  ===============  ===============
core insertion (slow)    2.427-2.716 ns   2.397-2.622 ns   2.565-2.782 ns   2.582-2.773 ns   2.397-2.622 ns
core skew                0.290 ns (FAIL)  0.225 ns         0.218 ns         0.190 ns         0.225 ns
registers                2.453-2.716 ns   2.452-2.622 ns   2.587-2.782 ns   2.582-2.773 ns   2.452-2.622 ns
SRAM clk0                2.427-2.672 ns   2.397-2.554 ns   2.565-2.724 ns   2.604-2.732 ns   2.397-2.554 ns
largest clock pin edge   0.222 ns         0.219 ns         0.218 ns         0.216 ns         0.219 ns
setup, final stage       +0.754 ns        +0.639 ns        +0.600 ns        +0.671 ns        +0.639 ns
hold, final stage        +0.079 ns        +0.102 ns        +0.083 ns        +0.080 ns        +0.113 ns
=======================  ===============  ===============  ===============  ===============  ===============

The ECO keeps the base's tree and reads its clock figures to the picosecond.
The layouts of ef4e50d, which changes only the step's note and how it finds
a buffer's output pin, choose the same buffers and repeat the base's and
grade's clock reports and final-stage slacks exactly, and so does its ECO.
Base setup fell by 0.115 ns, because the bank 2 SRAM clocks now arrive
early (2.397 ns at the earliest), which leaves 25 ps of margin to the skew
limit.

Not checked
-----------

* No sign-off run was made, so timing here is the flow's own, not
  sign-off's, and DRC, LVS, antennas and power were not looked at.
* The ECO of cd79170 was not built, since it keeps the base's tree.
* Only THREADS=8 was built. Other thread counts give other layouts and were
  not checked against the limits.
