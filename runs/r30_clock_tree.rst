r30: revision B0's core clock tree
==================================

Revision B0 holds the core clock to 3.0 ns of insertion delay and 0.25 ns of
skew at the slow corner in every level (*usb3_video plan*, Release 2.0,
Power), and asks for less clock power. We rebuilt the tree on B0's sources,
where each SRAM macro's clock now comes from a clock gate of its own
(``u_bankN.u_sram_lo`` and ``u_sram_hi``, ``u_clock_gate``), and judged each
change at the tree stage and on the routed layout.

Cause
-----

Three things set the released tree.

* The tree builder built on every trunk net and put its own cells ahead of
  every tap but one, up to 1.9 ns of them, to bring the taps level with the
  slowest branch (r22).
* The placer leaves clock gates by their enable logic. On B0's placed
  netlist 61 of the 100 clock gates stand more than 200 um from the middle of their
  registers and 10 more than 500 um, ``u_bank3.u_write_stage_gate`` 1,207 um.
  Only gates whose registers spread wider than a bank column were moved to
  them, and a gate is hung on the tap of the region where it stands.
* The SRAM clock gates of B0 stopped the flow at the tree stage, because the
  stage still looked for a buffer ahead of each SRAM clock pin. Once the gate
  took the buffer's place (e9681ef), bank 3's two SRAM pins came 0.07 and
  0.16 ns after the latest register.

Fix
---

* The trunk's nets are held from the tree builder while it runs, so it
  builds only below the taps and balances the taps there. Nothing is added
  on the trunk.
* Every core clock gate, copies included, stands at the middle of its own
  registers. Each SRAM gate stands 6 um west of its macro, level with
  ``clk0``.
* A region whose pins clock fewer than 200 registers hangs on the next
  region's tap toward the root. On B0 that puts the east region on the bank 3
  tap, so the trunk has 12 cells instead of 14.
* Each tap stands midway between its outermost clock pins, not at their mean.
  The west tap moved from x = 56 um to 163 um.
* After the tree, each SRAM gate is tried in each size on each net of its own
  polarity back to its tap, and kept where ``clk0`` comes nearest the
  registers' mean arrival with an edge of at most 0.15 ns. The builder's
  cells that are left driving nothing are removed.

The taps now leave the trunk between 0.94 and 1.54 ns, and the trees below
them bring every clock pin to 2.70 to 2.81 ns by the tree stage's estimate::

    CLOCK tap west   1.536 ns,  361 clock pins, 2.728 to 2.786 ns
    CLOCK tap bank0  1.194 ns, 1567 clock pins, 2.704 to 2.811 ns
    CLOCK tap bank1  1.080 ns, 1783 clock pins, 2.704 to 2.772 ns
    CLOCK tap bank2  0.938 ns, 1339 clock pins, 2.706 to 2.775 ns
    CLOCK tap bank3  1.098 ns, 2478 clock pins, 2.719 to 2.781 ns

``make clock-report`` on the routed base::

    Limits: insertion delay 3.0 ns, skew 0.25 ns
    clock       sinks  earliest      mean    latest    skew  max slew   registers               SRAM clk0
    clk_core     7528     2.665     2.736     2.858   0.194     0.188   2.665 to 2.855 (7520)   2.739 to 2.858 (8)
    clk_link     1119     2.125     2.150     2.188   0.062     0.148   2.125 to 2.188 (1119)   none
    clk_fabric    113     1.687     1.702     1.762   0.075     0.157   1.687 to 1.762 (113)    none
    PASS clocks: every clock within 3.0 ns insertion delay and 0.25 ns skew

The clock report now holds every level to 3.0 ns and 0.25 ns. The layout of
e9681ef fails it on both counts (3.224 ns at ``u_bank3.u_sram_hi.u_macro/clk0``
and 0.343 ns).

Results
-------

The release figures are r24's, and its setup and hold are sign-off's. The
other layouts were built at the commits named, with ``make THREADS=4 final``,
``make THREADS=4 grade-final`` and ``make THREADS=4 eco-final``, and their
setup and hold are the flow's own at the final stage. Tree cells are those
that the trunk and the tree builder add (instance names ``clock_*`` and
``clkbuf_*``), link and fabric trees included.

=======================  ===============  ===============  ===============  ===============
figure                   base, r24        base, e9681ef    base, e2d4cfa    grade, e2d4cfa
=======================  ===============  ===============  ===============  ===============
core arrival (slow)      3.326-3.492 ns   2.881-3.224 ns   2.665-2.858 ns   2.640-2.806 ns
core skew                0.166 ns         0.343 ns         0.194 ns         0.167 ns
largest clock pin edge   0.179 ns         0.182 ns         0.188 ns         0.185 ns
tree cells               1,452            1,424            1,375            1,271
trunk cells              14               14               12               12
setup                    +1.406 ns        +1.410 ns        +1.197 ns        +0.734 ns
hold                     +0.044 ns        +0.084 ns        +0.109 ns        +0.100 ns
=======================  ===============  ===============  ===============  ===============

The grade's tree had 1,627 cells and 3.561 to 3.741 ns in r24. The ECO
revision keeps the base's tree. Its own layout, made on the base of e2d4cfa,
reads the base's clock figures to the picosecond, with setup at +1.197 ns and
hold at +0.109 ns. It changed 47 instances, one resized cell and 46 antenna
diodes. At the typical corner the base's largest clock pin edge is 0.112 ns,
against sign-off's 0.150 ns.

What was tried and dropped
--------------------------

Each was judged at the tree stage, and the two-pass build also on the routed
layout. The first four were tried before the trunk's nets were held, with
the tree builder given its nets by name. Power here is the tree stage's own
estimate at the slow corner, with the clock toggling and every other input
at a fixed activity, not sign-off's figure.

* The tap nets and every gated net named as the only nets to build on. Each
  net got a tree of its own and none was balanced against another, so the
  core spread over 1.44 to 3.21 ns.
* The gated nets built first and the tap nets next. Gates and free registers
  of one tap were balanced, but the taps were not, and sizing the taps to
  level them left the routed base at 2.445 to 2.913 ns with 0.467 ns of skew.
* A binary trunk with eight taps at equal distance from the root. The taps
  were level, at 1.77 to 1.89 ns, but every one was later than the present
  west tap (1.54 ns), and the core reached 3.45 ns.
* Gate copies for each cluster of at most 32 registers within 200 um. With
  613 copies the gated branches were 0.3 ns shorter, but the core was not
  earlier and the clock tree's estimated power rose by 40%. Coarser clusters
  (64 registers in 400 um, 128 in 500 um) gave between 6 and 19% more.
* Leaves of up to 30 clock pins with a 0.22 ns edge. The routed base came to
  2.471 to 2.677 ns with 0.206 ns of skew and about 13% less estimated clock
  tree power, but the grade's tree reached 2.955 ns with 0.261 ns of skew, so
  the leaves stay as the builder makes them (cee42aa, then e2d4cfa).
* Lists of cells for the tree (clock cells only, cells of size 8 and below,
  inverters only). Each gave a later or less even tree on one of the two
  placements, and the inverters alone left the tree unbuilt.

Sign-off
--------

Sign-off's timing checks (``--only timing``) on the layouts of e2d4cfa:

=====================  ============  ============  ============
figure                 base          ECO           grade
=====================  ============  ============  ============
checks passed          8 of 8        8 of 8        8 of 8
setup slack            +1.362 ns     +1.362 ns     +0.792 ns
hold slack             +0.091 ns     +0.098 ns     +0.064 ns
mean arrival (slow)    2.633 ns      2.633 ns      2.625 ns
clock skew             0.197 ns      0.197 ns      0.178 ns
clock pin edge (typ.)  107.9 ps      107.9 ps      119.5 ps
=====================  ============  ============  ============

Sign-off's power check on the base, at the typical corner on the bench's
sustained workload, read through ``scripts/power_breakdown.py``:

===========================  ============  ============  ========
figure (mW)                  e9681ef       e2d4cfa       change
===========================  ============  ============  ========
total                        83.991        83.615        -0.376
clock network                10.959        10.584        -0.375
clock tree cells             10.548        10.212        -0.336
clock gates                  0.412         0.372         -0.040
flip-flops                   12.801        12.802        +0.001
===========================  ============  ============  ========

The tree's cells save 3%. Split by where they stand, the cells below the
taps and ahead of the gates take 5.63 mW against 5.67 mW, the gated trees
2.48 against 2.59, the link and fabric trees 1.61 against 1.77, and the trunk
0.49 against 0.52. The balancing delay that the builder used to put on the
trunk now sits in the trees below the taps nearest the root: the bank 2 tap
leaves the trunk 0.60 ns before the west tap, and its tree takes 1.77 to
1.84 ns against 1.19 to 1.25 ns below the west tap. The saving is
therefore small. Larger leaves would save more (about 13% by the tree stage's
estimate), but they left the grade's tree uneven, as listed above.

Not checked
-----------

* No whole sign-off run was made, and sign-off's power check ran on the base
  alone. The grade's and the ECO revision's power were not measured.
* The ECO's clock figures come from ``scripts/clock_report.tcl`` run by hand
  on its final DEF, SDC and slow SPEF, since the ECO has no clock report
  target of its own.
* The tree builder's result moved by up to 0.3 ns of skew between settings
  that differ little, and between the base's and the grade's placements.
  The margins above (0.14 ns of insertion and 0.05 ns of skew in the base,
  0.19 ns and 0.08 ns in the grade) hold for these netlists only.
