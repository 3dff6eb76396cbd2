r32: landings on the SRAM ring bars
===================================

Revision B0 holds every element of the supply grid to 80% of the
technology LEF's average current limit, with the SRAMs at 6 mW, by
``scripts/check_current_density.py`` on sign-off's IR currents. On the
sources of a2d58b0 the worst element was still the single via4 cut where a
VGND strap crosses the east ring bar of bank 3's north SRAM: 88.5% in the
base and 95.3% in the 100 MHz grade. We gave every strap a landing with
more cuts along the ring bars it crosses, and rebuilt and judged all three
levels.

Cause
-----

The IR analysis joins every shape of an SRAM supply pin to one node of the
instance, with almost no resistance, at the middle of the shape. On a met4
ring bar that point is next to the strap that crosses the bar's middle, so
that strap's one cut takes the largest share. In the grade's
``ir/VGND.current.csv`` (before)::

    met4,4013.5700,957.4400,met4,4013.5700,984.6400,2.217e-03
    met4,4013.5700,984.6400,met4,4013.5700,1011.8400,2.201e-03
    met4,4013.5700,984.6400,met5,4013.5700,984.6400,2.372e-03

6.8 mA leaves that node, more than the macro's own 4.9 mA (8.78 mW at
1.80 V), because the pin's west and east bars meet in the same node and
some of the grid's current passes through the macro too. The neighbouring
cuts, 27.2 um up and down the bar, carry 1.04 mA each.

Two cuts 1.6 um apart under a landing 3.02 um tall would not show in the
check. The analysis merges the nodes of a met4 shape that lie within 4.6 um
of each other (half of its 9.2 um node pitch on met4, 5.0 um on met5), and
vias between the same two nodes become one element with their cuts added.
The check holds a via element's whole current to the limit of one cut, so
such a pair reads as one cut with more current than before. Cuts must stand
more than 4.6 um apart along the bar to count apart.

Fix
---

``flow/power_grid.tcl`` now adds, after pdngen, a met5 landing wherever a
strap crosses a ring bar of its own net, with four more via4 cuts
(``M4M5_PR``) at 5.2 and 10.4 um on each side of the strap's own cut. A
cut whose met4 enclosure would leave the bar is dropped. The sizes follow
from the grid:

* The straps are 1.6 um wide at 13.6 um from one net to the other, so a
  landing may reach 13.6 - 0.8 - 1.6 = 11.2 um from its strap's centre line.
  The outer cut at 10.4 um with its half width (0.4 um) and met5 enclosure
  (0.31 um) reaches 11.11 um, which leaves 1.69 um to the other net's strap.
* A landing is 1.6 um wide (met5's minimum) on the centre of the 1.74 um
  bar, so a cut has 0.4 um of met5 and 0.47 um of met4 beside it.
* A macro's VPWR and VGND bars are 3.4 um apart centre to centre, so their
  landings run side by side 1.8 um apart.
* 5.2 um keeps every cut's met4 node apart from its neighbour's.

The base and the grade each get 472 landings and 1,872 cuts. The ECO
revision keeps the base's grid.

``flow/abstract.tcl`` obstructs the landings as drawn beside the straps,
which are still cut back 3.4 um at each end. The channels between straps
are therefore closed over each ring bar, about 5 um of x at both edges of
every bank column, and open elsewhere. ``scripts/feed_points.tcl`` stopped
on the landings as on a strap that does not run east to west, so it now
passes over north-to-south met5 pieces shorter than 50 um. It writes the
same 86 points a net from the new base, ECO and grade DEFs, and
``signoff/feed_points.toml`` is unchanged.

Results
-------

The layouts were built with ``make THREADS=4 final``, ``grade-final`` and
``eco-final`` at a2d58b0 (before) and with the flow of 9f97769 (after).
Each IR run is ``signoff run CONFIG --only ir`` with its own ``--out``,
which also runs sign-off's power on the workload, and the density check ran
as ``make current-density`` runs it (the target itself passed after).
From the base's check after the change::

    PASS current_density VGND met4: 1.509 mA/um of 6.8 (22.2%) at (4013.57, 979.44) um
    PASS current_density VGND via4: 1.589 mA/cut of 2.49 (63.8%) at (4013.57, 984.64) um
    PASS current_density VGND met5: 1.402 mA/um of 10.17 (13.8%) at (4014.37, 984.64) um
    FIGURE current_density VGND: 316379 elements, worst 63.8% of its limit on via4

=================  ===========  ===========  ===========  ===========  ============  ============
level              VGND worst   VGND worst   VPWR worst   VPWR worst   worst drop    worst drop
                   (before)     (after)      (before)     (after)      (before)      (after)
=================  ===========  ===========  ===========  ===========  ============  ============
usb3_video         88.5%        63.8%        72.1%        54.5%        0.723%        0.682%
usb3_video_eco     not run      63.8%        not run      54.5%        not run       0.682%
usb3_video_100     95.3%        68.6%        77.1%        58.6%        0.779%        0.730%
=================  ===========  ===========  ===========  ===========  ============  ============

The worst element of each level is still a via4 cut at the middle of a
ring bar. In the base it carries 1.59 mA of the 6.7 mA that leaves the
node (2.20 of 6.3 mA before), since the added cuts also draw a little more
current through the macro. The five cuts along the bar carry 0.18, 0.54,
1.59, 0.44 and 0.22 mA. The other layers stay low: met4 at most 27.4%,
met5 14.8%, and the cuts from met1 to met4 under 20% in every level.

The grade is the binding level, at 68.6% against the 80% target. The drop
falls a little in every level, and its worst point moved from bank 1's
SRAMs to the core clock trunk at x = 2,528 um (12.3 mV in the base,
13.1 mV in the grade). The ECO revision's figures equal the base's, since
it keeps the base's grid and power.

Other checks
------------

* Sign-off's grid, macros and routing checks pass on all three levels.
* Sign-off's drc check (the kit's KLayout deck, 236 rules) finds no
  marker on the base or the grade. It takes the SRAM macros as black boxes,
  but the landings and their cuts with their own met4 pads are the block's
  shapes and are checked::

      PASS  drc          3 of 3 items passed, 1287 s
              note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
* The router closes with no fault in every level. The landings change
  global placement, so the layouts differ from a2d58b0's beyond the grid
  (the old grid script gives the old placement again, the new one the new
  placement again). The flow's own final setup slack moved from 1.373 to
  1.350 ns in the base and from 0.637 to 0.798 ns in the grade.
* ``make top-trial`` on the new abstracts reaches all 172 strap ends in
  every level, with no router violation and no top shape too close to an
  obstruction. The grade's trial passes. The base's fails on three pin
  antennas (``ahb_hwdata[4]``, ``pix_tdata[51]``, ``pix_tdata[61]``) and
  the ECO revision's on one (``ahb_hwdata[4]``). The abstract of a2d58b0's
  own base fails the same way on two (``pix_tdata[54]``, ``pix_tdata[63]``),
  so these come from the block's wiring to its pins, which moves with every
  relayout, and not from the grid.

Not run
-------

Timing, antenna, LVS and the rest of sign-off were not run on these
layouts, and the hand-off views in ``handoff/`` were not written again, so
the committed abstracts and timing views are still the old ones. The ECO
revision was not built at a2d58b0, and its DRC was not run. The figures
rest on the specification's 6 mW for each SRAM and on the analysis's model
of the macro, which feeds it at the middle of each pin shape. The density
check passes an element up to 100% of its limit, so the 80% target was read
from the shares that it prints.
