r21: supply fed at the strap ends
=================================

Up to r19 the ir check fed every met5 strap over its whole length, which
only measures the grid below met5 (0.041% on the base). The top level joins
the straps at their two ends, 10.12 um inside the block's west and east
edges, so we now give sign-off those ends as ``power.sources``. We also cut
the abstract's met5 obstruction back to the straps alone, so that the top
level can reach the ends and route met5 between the straps.

Changes
-------

* ``scripts/feed_points.tcl`` reads the VPWR and VGND met5 straps from a
  final DEF and writes both ends of each strap, on its centre line, to
  ``signoff/feed_points.toml`` (``make feed-points``). The base, ECO and
  grade DEFs of release 1.2 give the same 43 straps a net, so one file
  serves every level. Each configuration includes it next to its limits
  (``include`` takes a list, and ``signoff validate`` refuses a second
  ``power.sources`` of another value).
* ``flow/abstract.tcl`` replaces the whole-outline met5 rectangle with one
  rectangle a strap, each 3.4 um (one met5 pitch) short of both ends. The
  three LEFs in ``handoff/`` were rebuilt from the release 1.2 databases.
  Each differs from the old one only in that rectangle (86 new lines), and
  the channels between straps are 12.0 um wide. The layouts are unchanged.

Results
-------

The sign-off runs read the release 1.2 layouts with the configurations of
commit 19903e5, limited to four cores::

    signoff run signoff/usb3_video.toml --only power,ir -D layout=.../final/usb3_video --out build/so_ir_base
    signoff run signoff/usb3_video_eco.toml --only power,ir -D base=.../final/usb3_video -D eco=.../eco --out build/so_ir_eco
    signoff run signoff/usb3_video_100.toml --only power,ir -D layout=.../g100/final/usb3_video --out build/so_ir_grade

Each also took ``-D netlist=`` for its level's synthesized netlist. From
the base's report::

    PASS  ir           2 of 2 items passed, 485 s
            note: static, with ideal supplies: VGND at the 86 points of power.sources; VPWR at the 86 points of power.sources
    drop/VGND  0.68656 % (at most 3), 12.4 mV at u_bank1.u_sram_lo.u_macro (2147.97, 985.81)
    drop/VPWR  0.71528 % (at most 3), 12.9 mV at u_bank1.u_sram_hi.u_macro (2147.97, 227.31)

=================  ==========  ===========  ==========  ===========  ===========
level              power       r19 drop     r21 VPWR    r21 VGND     left to top
=================  ==========  ===========  ==========  ===========  ===========
usb3_video         95.32 mW    0.041%       0.715%      0.687%       2.28%
usb3_video_eco     95.32 mW    0.041%       0.715%      0.687%       2.28%
usb3_video_100     105.45 mW   0.044%       0.788%      0.757%       2.21%
=================  ==========  ===========  ==========  ===========  ===========

The drops agree with a strap of about 85 ohm fed at both ends. In
``ir/VPWR.voltage.csv`` of the base the worst drop in each 400 um of x
rises from 3.1 mV at the ends to 12.9 mV between 2,000 and 2,400 um, and it
peaks at the SRAMs of bank 1 (x = 2,148 um) rather than at the middle of
the strip, because the banks draw most of the current. The worst standard
cell is 12.4 mV down, at x = 2,494 um. The ECO revision has the base's grid
and the same power, so its drop is the same to the last digit.

The rebuilt check of each level passed on views written from the release
databases (``--only rebuilt``, ``--out build/so_rebuilt_base``,
``build/so_rebuilt_eco`` and ``build/so_rebuilt_grade``): the LEFs with the
new obstruction, the pin tables and the nine timing views, which came out
byte for byte as committed. The grid check passed on every level with
the new sources (7 of 7 items each, ``--only grid``, ``--out
build/so_grid_base``, ``build/so_grid_eco`` and ``build/so_grid_grade``).

Not run
-------

* No whole sign-off run, so routing, drc, lvs and timing were not judged
  again. The metal is unchanged, and only the LEF and the sources differ.
* The current density at the feed points (``ir/*.current.csv`` against the
  technology's DCCURRENTDENSITY) was not checked.
* No top-level route was tried against the new abstract.
