r26: a top-level route against the cut-back abstract
=====================================================

Since r21 the abstract's met5 obstruction covers only the straps, each cut
back 3.4 um from both ends, so that the top level can join the VPWR and
VGND straps at their ends (integration notes, Supply feed). No top had been
routed against it. We built a minimal top around the base's abstract,
``handoff/usb3_video.lef``, with ``flow/top_trial.tcl`` (``make
top-trial``, 4 threads), routed it and checked what a top would need from
the view. The runs used the scripts of commit dadf75d.

.. image:: r26_top_trial.png
   :width: 100%

The trial top
-------------

* The block is placed FIXED at (78.2, 78.2) um in a die of 4,972.60 by
  1,360.48 um. Two 20 um trunks a side, 10 um from the die edge and 5 um
  apart, need 55 um. The margin must also be a whole number of every
  routing layer's track pitch (0.34, 0.46, 0.68, 0.92 and 3.4 um), so that
  the block's pins, which stand on its own tracks, stay on the top's. The
  least common multiple of those pitches is 78.2 um, which is the least
  such margin above 55 um.
* Each side has a met4 trunk of VPWR (outside) and of VGND (inside), from
  the south to the north die edge, with a supply port at both ends. The two
  nets cannot cross on met5, so the trunks are on met4. Each side carries
  about half of the block's current, 26.5 mA a net at 95.3 mW and 1.80 V,
  which needs 3.9 um of met4 at 6.8 mA/um. At 20 um a trunk is 3.2 ohm,
  and fed at both ends it drops about 10.6 mV (0.59%) by hand calculation.
* A met5 stub continues each strap from its trunk to a square of the
  strap's width on the strap's end (x = 10.12 to 11.72 um in the block),
  which leaves 1.8 um to the obstruction at 13.52 um against met5's 1.6 um
  spacing. Eleven via4 cuts join a stub to its trunk. That is 86 landings
  a net, 172 in all.

  .. image:: r26_top_trial_west.png
     :width: 50%

  The north-west corner above shows both trunks, the landings and the
  pixel pins' met3 wires leaving the block (``make top-trial-picture``).
* Each of the 342 signal pins gets a top port on the die edge straight out
  from it, on the pin's layer and of its size: 78 on met3 to the west, 155
  on met3 to the east and 109 on met2 to the south.
* Signals are routed globally and in detail on met1 to met4, as in the
  block, and met5 is left to the supplies. The top has no rows, so antennas
  are repaired with bridges to a higher layer only.

The script then checks the result and exits with an error if any check
fails:

==================  ============================================================
check               fails when
==================  ============================================================
drc                 the router's report after detailed routing lists a violation
antennas            a net is over an antenna ratio
routed, opens       a signal net has no wiring, or its wiring and terminals are
                    not one group of touching shapes
signal_pins         a block signal pin is on no net or touches none of its
                    net's wiring
supply_NET          the top's wiring, the block's straps and the supply ports
                    of a net are not one group of touching shapes
clearance_NET       a top supply shape is closer to a block obstruction than
                    its layer's minimum spacing
strap_ends_NET      an end of a strap is not covered by a top met5 shape that
                    passes the clearance
power_grid_NET      ``check_power_grid`` finds a shape of the net unconnected
supply_shorts       a group of touching shapes holds both nets
==================  ============================================================

``check_power_grid`` takes the abstract's strap pin as one piece. With both
landings of one strap removed it still reported every shape connected,
while the group check gave two groups and 84 of 86 ends. It stays in as a
check of the top's own wiring, but the group and end checks are the ones
that judge the straps.

Results
-------

On the committed abstract every check passes (``make top-trial``)::

    PASS drc: 0 router violations after detailed routing
    PASS antennas: 0 nets over the antenna ratio
    TRIAL signal wiring 26687 um on 342 nets
    PASS routed: 342 of 342 signal nets routed
    PASS opens: 0 signal nets open
    PASS signal_pins: 0 block signal pins not reached
    PASS supply_VPWR: 1 connected group(s) of 1034 top shapes, 43 straps and 4 port shapes
    PASS clearance_VPWR: 0 top shapes closer to the block's obstructions than the layer's spacing
    PASS strap_ends_VPWR: 86 of 86 strap ends reached
    PASS power_grid_VPWR: check_power_grid returned 1

and the same for VGND, then ``PASS supply_shorts``. As the failing case we
keep the base's abstract as it was before r21, with met5 obstructed over
the whole outline (``tests/cases/usb3_video_met5_whole_outline.lef``).
There the trial exits with an error, and ``make top-trial-fails`` passes
on that::

    FAIL drc: 86 router violations after detailed routing
    FAIL clearance_VPWR: 86 top shapes closer to the block's obstructions than the layer's spacing
    FAIL strap_ends_VPWR: 0 of 86 strap ends reached, not: {VPWR west end at block y 1188.64} ...
    FAIL clearance_VGND: 86 top shapes closer to the block's obstructions than the layer's spacing
    FAIL strap_ends_VGND: 0 of 86 strap ends reached, not: {VGND west end at block y 1175.04} ...

Each of the 86 router violations is a met5 short of one strap, its two
landings and the obstruction. The supply is still one group in that case,
since the landings touch the straps, and only the obstruction forbids
them.

=================================  ======================  ======================
figure                             cut-back abstract       whole-outline met5
=================================  ======================  ======================
router violations                  0                       86 (shorts on met5)
antenna violations                 0                       0
signal nets routed                 342 of 342              342 of 342
open nets, block pins not reached  0, 0                    0, 0
strap ends reached, VPWR and VGND  86 and 86 of 86 each    0 and 0
supply groups a net                1                       1
signal wire (router's total)       26,677 um: met2 7,920,  same
                                   met3 18,142, met4 615
vias                               252                     252
trial run time (make)              262 to 466 ms           522 to 620 ms
routing alone                      0.15 to 0.24 s          0.20 to 0.26 s
exit status                        0                       1 (error)
=================================  ======================  ======================

The met4 wire is the bridges that the antenna repair added on 69 nets. The
global router found no overflow. Twenty-four inputs have no gate area in
the abstract (``ahb_htrans[0]``, ``ahb_hwdata[31:17]``, ``lrx_be``), so the
antenna check counts no gate on them.

The same trial on the other committed abstracts (``make top-trial
TRIAL_LEF=handoff/NAME.lef TRIAL_DIR=build/top_trial_NAME``):

======================  ========================================================
abstract                result
======================  ========================================================
usb3_video_eco          pass, with the pixel pins on the north edge
usb3_video_a1           pass
usb3_video_eco_a1       pass
usb3_video_100          fails antennas on ``lrx_data[2]``
usb3_video_100_a1       fails antennas on ``lrx_data[2]``
======================  ========================================================

In the grade's abstract the pin ``lrx_data[2]`` already gives a side-area
ratio of 392.3 on met3 from the block's own wiring, against 400. The top's
78 um of met3 takes it to 405.5, against a required 400, and the repair
could not mend it with bridges (*Log excerpts*, top-level trial).

A top with rows would place a diode beside the block's edge. The trial
has none, so this stays open for the grade (see the README).

DRC deck on the merged layout
-----------------------------

We also rebuilt the base from this checkout (``make final THREADS=4``,
about five minutes). Its abstract, written again by ``make
build/handoff/usb3_video.lef``, equals the committed one byte for byte, so
the block's GDS is the metal behind the view that the trial used. The
trial's DEF was streamed with that GDS by ``flow/stream_gds.py`` into
``build/top_trial/usb3_video_top.gds``, and the flow's KLayout deck for
sky130hd (back end and off-grid rules, 4 threads) was run on it by hand::

    klayout -b -rd in_gds=usb3_video_top.gds -rd report_file=drc.lyrdb \
        -r $FLOW_HOME/platforms/sky130hd/drc/sky130hd.lydrc

It took 1,655 s and 15 GB and reported 154,466 markers, every one of them
inside the kit's SRAM macro cells (m1.4 135,210, li.1 16,780, li.3 2,210,
ct.4 264, li.5 2), which that deck does not waive for the bit cells. No
marker lies in the top cell or in the block's own cells, and none is on
met2 to met5 or their vias. The landings on the real strap metal, the
trunks and the signal wires are therefore clean under this deck. It is
the flow's deck, not sign-off's, and this run is not a kept check.

Not shown
---------

* This is not a chip top. It has no neighbours, rows, cells or pads, and
  every route leaves its pin straight to the die edge, so it says nothing
  of how the top's buses turn along the edges or of congestion there.
* No timing, extraction or IR drop of the top was run. The trunk's drop is
  the hand figure above, and the current density at the feed points was
  not checked.
* The clearance check uses each layer's minimum spacing. Wider rules are
  left to the router's own check.
* No LVS of the top was run, and the DRC deck above ran once by hand,
  outside ``make top-trial``.
