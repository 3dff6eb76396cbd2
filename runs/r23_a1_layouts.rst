r23: revision A1 of the three levels
====================================

Revision A1 was made on the release 1.2 routed databases (r19's layouts,
read from a build of 6017e82) by the A1 stages of ``a1.mk`` as of commit
6a72e95, and each level was judged by a whole sign-off run with
``--record``, with the A0 start given by ``-D start=``. These were not
release runs.

How it went
-----------

The first patch put bit 1's ID term in with an OR of the old read term,
taken by a multiplexer in the spare cluster. That gave two weak drivers
(the ID decode's ``nor3_1`` and the read term's ``a221oi_1``) 170 to
280 um of new wire each, and the final stage reported seven slew and two
capacitance misses and a fabric setup slack down from 3.97 to 1.40 ns.
The fix now takes bit 1's STATUS term again from a multiplexer on the
STATUS decode, with the link flag at word 1 and the upper ID bits' load
term (an ``and2_2``) elsewhere, and drives it back with a spare ``buf_4``.
Both addresses never match at once, so the term is the same. No limit is
missed after that, and the route of the changed nets is clean in every
level::

    a1 base route: 4 s
    ROUTE 0 router violations
    ROUTE 0 antenna violations
    SPLICE 16 nets from build/a1/base/route/scratch.def into build/a1/base/route/usb3_video_a1.spliced.def
    A1 changed paths: worst setup 1.692958984 ns, worst hold 0.364358947 ns
    LIMITS slew violations 0
    LIMITS capacitance violations 0

The grade's ID decode reaches bit 0 through an inverter pair of its own.
Tying bit 0's input low left that pair's output without load, so the
patch stage now removes a net that the fix leaves without load and keeps
its driver in place with its output open.

The first whole run of the base set ``frozen.start`` from an empty shell
variable and failed that check on a missing file, with the other 30 checks
passing. The frozen check alone then passed on the same layout, and the
base was run whole again (below). The runs were one at a time; the second
base run took about 28 minutes. CI ran on a clean clone beside the ECO
and grade levels' runs.

Results
-------

=============================  =================  =================  =================
figure                         usb3_video_a1      usb3_video_eco_a1  usb3_video_100_a1
=============================  =================  =================  =================
verdict                        PASS, 31 checks    PASS, 31 checks    PASS, 31 checks
frozen (13 items)              pass               pass               pass
cells added, removed,          0                  0                  0
resized, moved
nets rerouted (frozen)         17                 17                 16
setup, worst slack             +1.406 ns          +0.654 ns          +0.729 ns
hold, worst slack              +0.044 ns          +0.043 ns          +0.067 ns
power                          95.32 mW           95.32 mW           105.45 mW
IR drop, strap ends            0.715%             0.715%             0.788%
equiv against patched RTL      pass               pass               pass
=============================  =================  =================  =================

The A0 figures of r19 were +1.406, +0.655 and +0.730 ns of setup and
+0.044, +0.044 and +0.067 ns of hold, so the fix moves no slack by more
than 1.3 ps. The frozen check allowed 16 or 17 nets on met1 and met2, 14
to 16 on met3 and one on met4 (the scan output's removed wiring)::

    PASS  frozen       13 of 13 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  drc          3 of 3 items passed, 1664 s
    SIGNOFF PASS usb3_video_a1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS usb3_video_eco_a1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS usb3_video_100_a1: 31 passed; not applicable: levels, faults, record

Own checks (``make a1-checks``)::

    FIGURE scan_chains_ok 8
    FIGURE reset_outputs_known 10
    PASS spare_ties: 1209 spare inputs tied in their own cluster, gate outputs open, flops on their own domain's ungated clock, 7 spares in use connected
    FIGURE spares_used 6 and 1 ties
    FIGURE spares_left 611 and 80 ties
    PASS port_budgets: eco revision at a 12.658 ns core period, pixel inputs at 50%, pix_tready at 40%, link ports at 55% in build/a1/eco/handoff/usb3_video_eco_a1.func.sdc
    PASS a1_spares_fails: a used spare that is still tied is rejected

The grade's spare check gives 674 spares and 87 ties left. Every level's
scan shift and reset check passed.

The fix
-------

From ``scripts/a1_figures.py`` (wire and vias of the changed nets, A0 and
A1)::

    usb3_video_a1: 16 nets routed again, 1 removed (_11473_)
        mcon         57.0       61.0       +4.0 vias
        met1        519.6       86.9     -432.6 um
        via         108.0       99.0       -9.0 vias
        met2        290.2     1881.5    +1591.3 um
        via2         13.0      161.0     +148.0 vias
        met3        122.0      875.6     +753.7 um
        via3          2.0        0.0       -2.0 vias
        met4        148.5        0.0     -148.5 um
    usb3_video_100_a1: 14 nets routed again, 2 removed (net9832, _12062_)
        met2        462.6     1954.2    +1491.6 um
        met3        284.9     1701.0    +1416.1 um
        met4         54.3        0.0      -54.3 um

The picture ``r23_a1_base_fix.png`` (``flow/a1_picture.tcl``) shows the
base's changed nets alone, on met2 and met3, between cluster c31 and the
AHB-Lite registers north of bank 3's south SRAM row (x = 3,450 to 4,000 um,
y = 300 to 760 um).

Eight masks change in every level (mcon, met1, via, met2, via2, met3, via3,
met4). met4 and via3 change only by removal: A0 had routed part of the spare
flop's scan output there.

Not run
-------

* No ``--release`` run of an A1 level, and no clean checkout's ``make
  signoff`` (release 1.3's run).
* The A0 levels were judged with the new feed points by power, ir, grid and
  rebuilt only (r21).
