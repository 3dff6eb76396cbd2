r33: the register block in a region on the south edge, with the fabric spares
=============================================================================

Until this run nothing held the AHB-Lite register block near its pins. Its
fabric registers feed the held address and write data into the core side
of the register crossing, whose configuration registers are read along
the whole strip, so the placer pulled them west. The four fabric spare
flops went to the clusters nearest the fabric flops and followed them. On
the layouts of a2d58b0, rebuilt here with ``make THREADS=4 final`` and
``make THREADS=4 grade-final``, the register block's 87 registers lay
between 2,297 and 4,169 um from the west edge in the base (median
2,903 um) and between 2,921 and 4,174 um in the grade, against pins at
4,035.81 to 4,197.73 um. In the base the fabric spare flops stood in c20,
c27 and c28, at 2,180 to 3,040 um.

The spare check gained a rule, ``spare_fabric``: every fabric register of
``u_ahb_registers`` and ``u_register_crossing`` must have an unused fabric
spare flop within 100 um, centre to centre. On those layouts it fails::

    FIGURE fabric_spare_distance_um 1222.6
    FAIL spare_fabric: 88 problems, such as u_ahb_registers.ahb_hrdata\[0\]$_DFFE_PP0P_ 105.7 um from a fabric spare flop; ...

and in the grade all 109 registers are over 100 um, the farthest at
571.9 um. ``make check-spares-fails`` also sees it reject
``tests/cases/spare_fabric_flop_far.def``, a register 150.0 um from the
only fabric spare flop.

The region
----------

Global placement now puts the fabric-clocked registers of both modules
(87 and 22) and the port buffers of the fabric pins (72) into a region
``ahb_registers`` on the south edge. We size it from the pins and the
cells:

* Width: the pins span 4,035.74 to 4,197.80 um, and 10 um is added at each
  end, which gives 182.1 um.
* Height: the 181 cells take 3,775 um2. At 40% of the region's area they
  need 51.8 um, rounded up to 20 rows (54.4 um). The rest is room for the
  spare clusters and for the logic between the registers.

The region runs from (4,025.7, 19.0) to (4,207.8, 73.4) um. It is of the
inclusive kind, so other cells may also stand in it, and the buffers that
timing-driven placement put on the members' nets joined its group (202
members after global placement). The flow stops if the region would
overlap a macro.

The spare stage then spaces clusters evenly along the region, as many as
keep every point of it within 75 um of a cluster site. Of the 100 um, up
to 10 um go to the site's place on the 20 um bin grid and up to 12.5 um to
a flop at the edge of the cluster's 25 um block. With half the height at
27.2 um one site reaches 69.9 um either way, so this region needs two
sites, at (4,080, 49) and (4,160, 49) um. They are given to the cover
before any other site, every fabric spare flop goes to them, and their
cells join the region's group so that legalization keeps them inside.

Cells over a macro
------------------

The grade of a2d58b0 also failed the spare distance rule of release 1.2::

    FAIL spare_distance: 1 problems, such as 17 cells over 250 um, the farthest _26470_ to c28 at 366.1 um

Global placement had left an ``or3_4`` over bank 2's south macro at
x = 3,188 um, and legalization moved it 65 um east into the gap west of
bank 3. The spare stage skipped cells over a macro, on the grounds that
legalization moves them into rows that are covered already. It now counts
such a cell at the nearest point 5 um outside its macro, on a side away
from the core's edge. On the same placement (a2d58b0's flow with this
spare stage and no region, in a scratch copy) the stage made 41 clusters instead of 38,
and the final layout passed at 229.4 um.

Results
-------

Built at cfb09d3 with ``make THREADS=4 final``, ``make THREADS=4
grade-final`` and ``make THREADS=4 eco-final``. Distances are from
``scripts/check_spares.tcl`` on the final DEF (the placed DEF gives the
same fabric distances), insertion delays from ``make clock-report`` and slacks from
the final stage's own report at the slow corner.

======================================  ===============  ===============  ===============  ===============
figure                                  base a2d58b0     base cfb09d3     grade a2d58b0    grade cfb09d3
======================================  ===============  ===============  ===============  ===============
register block's 87 registers, x (um)   2,297 to 4,169   4,026 to 4,196   2,921 to 4,174   4,030 to 4,186
register crossing's 277, x (um)         1,458 to 2,921   3,793 to 4,176   1,586 to 3,017   2,618 to 4,143
fabric registers in the region          none             109 of 109       none             109 of 109
fabric register to spare flop, worst    1,222.6 um       47.2 um          571.9 um         42.5 um
fabric spare flops by cluster           c20 1, c27 2,    c32 2, c33 2     c27 3, c33 1     c34 3, c35 1
                                        c28 1
clusters, spares, ties                  40, 629, 82      41, 648, 84      38, 594, 77      39, 608, 78
farthest logic cell from a cluster      239.4 um         232.1 um         366.1 um (fail)  233.4 um
clk_core setup, hold                    +1.373, +0.090   +0.702, +0.093   +0.637, +0.097   +0.262, +0.072
clk_link setup, hold                    +3.405, +0.065   +4.318, +0.104   +3.396, +0.097   +4.364, +0.072
clk_fabric setup, hold                  +2.417, +0.177   +5.038, +0.164   +3.294, +0.174   +4.741, +0.134
recovery and removal                    +1.466, +0.068   +0.870, +0.099   +1.101, +0.100   +0.398, +0.085
bounded paths (setup)                   +1.419           +0.303           +0.666           +0.274
core clock insertion, skew              2.600 to 2.774,  3.104 to 3.322,  3.063 to 3.190,  2.871 to 3.026,
                                        0.175 ns         0.217 ns         0.127 ns         0.154 ns
fabric clock insertion                  1.612 to 1.708   0.579 to 0.592   1.271 to 1.355   0.592 to 0.603
wiring faults, antenna violations       0, 0             0, 0             0, 0             0, 0
======================================  ===============  ===============  ===============  ===============

The core side of the register crossing is not in the region, but in the
base it followed the fabric side to the east end, and in the grade part
of it did. The bounded paths and recovery lost slack in both levels, on
paths that are not the register block's. The worst bounded path is
``rst_core_n`` into the core reset synchronizer (12.658 ns in the base and
10.0 ns in the grade, less the input delay and the tree). The worst
recovery path is the same port into that synchronizer in the base, and
the synchronizer's output to the line writer in the grade. The register
block's own paths gained. ``rst_fabric_n`` to
``u_ahb_registers.irq_status[0]`` in the base (``scripts/report_path.tcl``,
slow corner)::

    a2d58b0   23 cells   5.601 ns   slack +3.893 ns
    cfb09d3    6 cells   1.653 ns   slack +8.001 ns

The grade at cfb09d3 takes 1.639 ns through 5 cells (+7.990 ns).

The ECO revision on the new base changes 43 of its 1,500 instances, its
budgets pass and its final stage reports +0.702 ns of core setup slack and
+0.096 ns of hold, with no wiring fault or antenna violation. Its spare
check passes, with the base's spares, at 47.2 um.

We ran sign-off's slack, clocks, electrical, placement, routing and
antenna checks on each level (``--out build/signoff_r33``). All six pass
on the base and on the grade::

    usb3_video      figures: ... cell_area_um2=4.0897e+05 ... period_ns=12.658 setup_slack_ns=0.85286 hold_slack_ns=0.070566
    usb3_video_100  figures: ... cell_area_um2=4.1634e+05 ... period_ns=10 setup_slack_ns=0.35902 hold_slack_ns=0.072129

On the ECO revision five pass (setup +0.853 ns, hold +0.085 ns) and the
electrical check fails at the slow corner::

    fail slew/func/ss_100C_1v60: 2 pins over; worst pix_tready 1.067 ns (at most 1), output299/X 1.067 ns (at most 1)

The base drives ``pix_tready`` through a ``clkbuf_1`` port buffer beside
its west-edge pin. The late change moves the pin to the north edge, about
260 um away, and the ECO's design repair, which works on global-route
estimates, leaves the buffer as it is. The base of a2d58b0 has the same
``clkbuf_1`` there, 13.6 um farther from the new pin, so the fault is the
ECO's and not the region's. The ECO of a2d58b0 was not built to show it.

On the base at cfb09d3 ``make check-place check-spares check-spares-fails``
passes, ``make equiv`` proves the stitched netlist equal to the RTL, and
``make ci-early`` passes its five checks.

Core clock insertion
~~~~~~~~~~~~~~~~~~~~

The core insertion of the base rose from 2.600 to 2.774 ns to 3.104 to
3.322 ns, over the 3.0 ns that B0 aims at, while the grade's fell. The
region moves only the register block, but the whole placement changes
with it: the taps see different gate spreads (10 gates spread wider than a
bank column against 6, and 11 copies against 8). To tell that apart from
the region, we built the base of a2d58b0 and of this change once more with
the placer's seed at 2 (a scratch edit of ``global_placement``, not
committed):

==================  =========================  =========================
placer seed         a2d58b0 (no region)        this change
==================  =========================  =========================
1 (the flow's)      2.600 to 2.774, 0.175 ns   3.104 to 3.322, 0.217 ns
2                   3.315 to 3.546, 0.232 ns   3.192 to 3.403, 0.211 ns
==================  =========================  =========================

The spread between seeds without the region (about 0.7 ns) is wider than
the step between the two flows at either seed, so we take the rise as
placement noise and leave the insertion to the clock tree work of B0.

Open and not run
----------------

* The ECO revision's slew fault at ``pix_tready`` is open. Its pin stage
  must size the port buffers of the moved pins for the new wire, or its
  design repair must keep a margin on slew.
* No whole sign-off run of any level, and no DRC, LVS, power, IR,
  gate-level simulation or sign-off equivalence on these layouts.
* The own checks other than the spare check and the clock report: scan
  shift, reset check, ACK to header and port budgets.
* The hand-off views were not rebuilt. Every new layout changes the
  timing views that sign-off's rebuilt check compares with ``handoff/``.
* The grade's ``rst_fabric_n`` path was not reported on a2d58b0.
