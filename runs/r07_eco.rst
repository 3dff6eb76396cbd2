r07: ECO revision for the late change, SIGNOFF PASS
===================================================

``make eco eco-handoff`` on the routed base of r06 (commit 0e52cd3), then
a whole sign-off run of ``signoff/usb3_video_eco.toml`` (``-j 10``,
``--record``, 19 minutes) at commit 788ffc7. The ECO stages took 2.4 minutes
with the checks. The same stages at four and at eight threads give the same
final DEF and views byte for byte.

The base at the new budgets
---------------------------

The ECO's first stage reads the routed base with the ECO's constraints
(pixel inputs at 50% of the ``clk_core`` period, ``pix_tready`` at 40%,
link ports at 55% of the ``clk_link`` period) and its own extraction. No
path fails, because every pixel and link port is registered at the edge::

    BUDGET pixel_inputs setup paths   77 worst    3.717 missed    0
    BUDGET pixel_inputs hold  paths   77 worst    0.066 missed    0
    BUDGET pixel_ready  setup paths    1 worst    4.942 missed    0
    BUDGET link_inputs  setup paths  222 worst    2.083 missed    0
    BUDGET link_inputs  hold  paths  222 worst    0.092 missed    0
    BUDGET link_outputs setup paths   77 worst    3.243 missed    0

What the script changed
-----------------------

* The 78 ``pix_`` pins moved to met2 on the north edge, 20.01 to 161.69 um
  from the die's west edge, at the offsets of
  ``handoff/usb3_video_eco.pins.csv``. Their old shapes are gone, and the
  table read back from the ECO's DEF equals the committed one.
* The wires of the 78 pixel nets were destroyed and routed again
  incrementally. The ``pix_tready`` output buffer was resized from
  ``clkbuf_1`` to ``buf_2`` by the design-rule repair of the moved nets.
  Timing repair did not run, because no endpoint missed.
* The router's antenna repair added 51 ``diode_2`` cells and two
  ``buf_1`` antenna buffers on the rerouted nets.

Changed instances: sign-off's frozen check counts 2 added, 1 resized,
0 moved and 0 removed, so the goal ``eco_changed_cells`` is 3 of 1,500.
The flow's own count, which includes the 51 diodes, is 54 of 1,500.

Result
------

::

    SIGNOFF PASS usb3_video_eco: 31 passed; not applicable: levels, faults, record
    frozen: ports, clock_tree, logic, placement, outline, pins, pin_order and
            layer/met5 with 0 changes
    figures: setup_slack_ns=0.79971 hold_slack_ns=0.062586 power_mw=94.473
             eco_changed_cells=3

=====================================  ==============  ==============
figure                                 base (r06)      ECO (r07)
=====================================  ==============  ==============
setup slack, worst of every mode       +0.800 ns       +0.800 ns
hold slack, worst of every mode        +0.037 ns       +0.063 ns
worst pixel input setup, new budget    +3.717 ns       +3.605 ns
worst link input setup, new budget     +2.083 ns       +2.083 ns
placed cells                           31,552          31,605
power                                  94.5 mW         94.5 mW
=====================================  ==============  ==============

The ECO's own checks pass::

    Verdict: EQUIVALENT (exit 0) ... register by register (ECO netlist against the base's)
    PASS eco_pins: 342 pins, 78 moved to the north edge's west fifth in table order, 264 as in the base
    PASS eco_pins_fails: a pixel pin off the west fifth and a moved link pin are rejected
    FIGURE reset_outputs_known 10
    FIGURE scan_chains_ok 8

What sign-off does not hold
---------------------------

Sign-off's sdc check binds, for each port, the first limit that names it.
The locked limits name the pixel and link ports with the base's shares
(40% and 45%), so the ECO configuration's 50% and 55% entries bind nothing,
and the sdc check would also pass the base's constraints under the ECO
configuration. ``scripts/check_port_budgets.tcl`` stands in: it holds every
pixel and link port delay of the ECO's written constraints to 50%, 40% for
``pix_tready`` and 55%, and is seen to fail on the base's constraints
(``make eco-budgets-fails``).

The frozen check of this run held met5 alone among the grid's layers. The
configuration now also freezes met4, and a run of the frozen check alone
on the same layout passes with it (10 of 10 items, the 71 changes on met4
all on pixel nets). met1, which carries the rails, is left out because the
resized buffer's pin wiring on it changes with the cell; the grid check
holds the rails.
