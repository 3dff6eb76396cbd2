r08: release 1.0, both revisions from a clean checkout
======================================================

``make signoff`` on a clean clone of commit b6ec889, with an empty home
folder, rebuilt the base from synthesis to GDS and hand-off views, ran the
ECO stages on that routed base, and judged each revision by a whole release
run of sign-off (``--release``). It took 45 minutes.

Result
------

::

    SIGNOFF PASS usb3_video: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 31 passed; not applicable: lock, levels, faults

Both record checks passed, so the figures of r06 and r07 repeat within 2%,
and every committed LEF, timing view and pin table equals the one rebuilt
(``rebuilt``). The base's own checks passed::

    FIGURE ack_to_header_cycles 4
    PASS clocks: every clock within 3.6 ns insertion delay and 0.3 ns skew
    PASS pins: 342 pins on their edges and layers, none on the north edge's west fifth
    PASS chains: 8 chains (1233 on clk_core x5, 1232 on clk_core, 1099 on clk_link, 108 on clk_fabric)
    PASS port_budgets: base revision, pixel inputs at 40%, pix_tready at 40%, link ports at 45%
    FIGURE reset_outputs_known 10
    FIGURE scan_chains_ok 8

The ECO's own checks did not start in that run: at b6ec889 the
prerequisite of ``eco-checks`` named the ECO's hand-off folder before
``eco.mk`` had set it, and make stopped with "No rule to make target
'/usb3_video_eco.func.sdc'". Commit c4254ea names the folder directly, and
``make eco-checks`` in the same clone, on the layouts that the release run
had built, then passed::

    Verdict: EQUIVALENT (exit 0) ... register by register (ECO netlist against the base's)
    PASS eco_pins: 342 pins, 78 moved to the north edge's west fifth in table order, 264 as in the base
    PASS eco_pins_fails: a pixel pin off the west fifth and a moved link pin are rejected
    PASS port_budgets: eco revision, pixel inputs at 50%, pix_tready at 40%, link ports at 55%
    PASS eco_budgets_fails: the base's link and pixel budgets are rejected at the late change's shares
    FIGURE reset_outputs_known 10
    FIGURE scan_chains_ok 8

Sign-off reports the lock check as not applicable here, because the clone
stood in a folder with no locked limits beside it to compare with. The lock
check passed in r06 and r07, made in the project's own checkout.

Release 1.0 is commit c4254ea: the sources and scripts of b6ec889, which the
release run judged, with the make fix above and documents. A whole
``make signoff`` from c4254ea was not run again.
