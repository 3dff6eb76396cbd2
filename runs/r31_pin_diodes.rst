r31: antenna diodes at the input pins
=====================================

Every signal input pin of the block now has a ``sky130_fd_sc_hd__diode_2``
of its own inside the block, fixed on the free site nearest the pin and
joined to the port's net, and the abstract gives each input pin that
diode's 0.4347 um2 of diffusion (*usb3_video plan*, Release 2.0, Integration
findings, and review row B5). The ECO revision moves the diodes of its
pixel inputs with their pins. We built all three levels with the scripts of
commit e1d33ec at 4 threads (``make final handoff``, ``make grade-final
grade-handoff``, ``make eco-final eco-handoff``), ran the top-level trial on
each abstract, the project's own checks and sign-off's antenna and timing
groups. For comparison we built the base and the grade from commit a2d58b0,
the same sources without the diodes.

Where the diodes are made
-------------------------

The diodes are made by a layout stage of their own, ``diodes``, between the
clock tree and global routing (``flow/pin_diodes.tcl``, with the placing
procedure in ``flow/place_pin_diodes.tcl``). Two earlier places failed:

* Made in the floorplan after the pins, the diodes were taken off the port
  nets by global placement's port buffers, which move every load of a
  port's net to the buffer's output: 218 of 221 diodes ended behind a
  buffer in the stitched DEF.
* Made right after global placement, they stayed on the data ports, but the
  clock trunk moved the diode of ``clk_core`` to a tap's net and the tree
  builder put those of ``clk_link`` and ``clk_fabric`` on leaves. The
  abstract then gave 218 of 221 input pins a diffusion area.

After the clock tree every port net is final, so the stage places each
diode on the free site nearest its pin, with every placed cell in the way,
fixes it and joins it. Global routing's antenna repair and the later
legalizations leave fixed cells alone, and no later repair moved a diode
off its net (``scripts/check_pin_diodes.tcl`` on each final DEF).

* West and east pins have the first site of their own row, 9.32 um from the
  pin.
* South pins have the core's first row, 18.55 um up, since the core starts
  19.04 um above the die edge. Where the ``ahb_`` port buffers fill that
  row, a diode goes a few sites along or one row further in.
* The farthest diode lies 24.0 um from its pin in every level, against the
  check's 30 um (a margin of at most 20 um and a few sites).

The abstract writer gives the diffusion area by itself, so the LEF section
of ``flow/abstract.tcl`` is unchanged. It names the layer on which the pin
reaches the diode, which in the base is met3 for the 155 east and west
inputs and met2 for 65 south inputs. ``clk_fabric`` reaches its diode on
met4, because its net is routed on met3 and met4 as a clock, but it reaches
its gates on met4 too, so the diode is joined no later than any gate. The
pin diodes also cover most of what the router's antenna repair had done
inside the block: the base now has 11 router diodes against 44, the grade 9
against 30.

The ECO revision
----------------

The ECO's pin stage now moves the diode of each moved input, 77 of the 78
``pix_`` pins (``pix_tready`` is an output), to the free site nearest the
new pin. All 77 land in the top row, 9.51 um below their pins. The rerouted
pixel nets then needed no antenna repair round, and the router added 2
diodes, against 51 in r07::

    ECO 77 pin diodes moved beside their pins
    ROUTE antenna round 1: 0 violations
    ECO cells added 2, resized 0, moved 77, removed 0: 79 of 1500

The ECO's own count is therefore 79 of 1,500, and r07's was 54. Sign-off's
frozen check passes, 10 of 10 items, and counts no changed cell, since it
does not see diode cells. An ``except`` entry ``pin_diode_pix_*`` fails its
item ``listed`` ("1 frozen.except names that match no change"), so the
diodes are named in the [frozen] table's comment and reason instead. The
ECO's checks pass (``make eco-checks``)::

    Verdict: EQUIVALENT (exit 0) ... register by register ... cells of the candidate that only load a net let off: 2
    PASS pin_diodes: 221 input pins with a fixed diode within 30 um, the farthest 24.0 um (ahb_haddr[3])
    PASS eco_pins: 342 pins, 78 moved to the north edge's west fifth in table order, 264 as in the base
    PASS port_budgets: eco revision at a 12.658 ns core period, pixel inputs at 50%, pix_tready at 40%, link ports at 55% ...

with the scan shift (8 chains), the reset check (10 of 10 known) and the
spare checks.

Top-level trial
---------------

The trial of r26 repaired antennas with bridges before its detailed route,
and the router cures antennas at the end of a route on its own, so it
could not tell an abstract with diodes from one without. It now routes with
no repair and with the router's cure turned off (``tools/``), and it gains
a verdict ``pin_diodes``: every input pin must carry a diffusion area that
it reaches no higher than the lowest layer on which it reaches a gate.
``make top-trials`` runs it on the committed abstract of each level, and
``make ci`` runs that with ``top-trial-fails`` and ``pin-diodes-fails``.

========================================  =====================  =====================
abstract                                  antennas (nets over)   pin_diodes
========================================  =====================  =====================
release 1.3 base (r24, committed before)  69                     24 of 221
release 1.3 ECO                           15                     74 of 221
release 1.3 grade                         69                     29 of 221
a2d58b0 base, no diodes                   66                     32 of 221
a2d58b0 grade, no diodes                  89                     24 of 221
e1d33ec base                              0                      221 of 221
e1d33ec ECO                               0                      221 of 221
e1d33ec grade                             0                      221 of 221
========================================  =====================  =====================

The pin diodes carry the routes of the trial, 78.2 um of straight met2 or
met3 from the die edge to every pin. They do not let the top run any
length of wire. With 0.4347 um2 of diffusion the kit's side-area ratio
limit on met2 to met4 rises from 400 to 2,773.9, and a few pins already use
most of that inside the block. We widened the trial's margin with
``TRIAL_MARGIN``, which lengthens every route by the same amount:

==================  ======  ======  ======
margin (route)      base    ECO     grade
==================  ======  ======  ======
78.2 um             0       0       0
156.4 um            3       3       0
312.8 um            53      24      14
==================  ======  ======  ======

At 156.4 um the base fails ``lrx_data[14]``, ``[30]`` and ``[47]`` on met3
(side-area ratio 2,850 to 3,200 against 2,773.9). Their first gate stands
far from the pin: the port buffer ``input42`` 667 um in for
``lrx_data[14]``, and timing repair's ``rebuffer373`` and ``rebuffer399``
for the other two, so the block's own met3 on those nets (308 to 540 um2 of
side area) already takes 57 to 79% of the limit. A top whose route to an
east input is longer than the trial's 78.2 um may therefore need a diode of
its own there, unless the block keeps each input's first gate beside its
pin.

Sign-off and own checks
-----------------------

We ran sign-off's antenna check and timing group on each level, one run at
a time under the lock (``signoff run CONFIG --only antenna,timing --out
build/s_ant...``), and on the base built from a2d58b0 with ``-D layout``.
Every run ends SIGNOFF PARTIAL with its nine checks passed (antenna,
electrical, parasitics, corners, slack, constrained, clocks, sdc,
exceptions)::

    PASS  antenna      1 of 1 items passed, 151 s
            pass nets: 0 nets break an antenna rule
            note: antenna diodes count as capacitance, and not as fanout

==============================  ===========  ===========  ===========  ===========
figure                          base, no     base         ECO          grade
                                diodes
==============================  ===========  ===========  ===========  ===========
antenna nets                    0            0            0            0
setup slack, worst              +1.574 ns    +1.404 ns    +1.404 ns    +0.785 ns
hold and removal, worst         +0.023 ns    +0.035 ns    +0.035 ns    +0.067 ns
worst hold from an input port   +0.051 ns    +0.053 ns    +0.053 ns    +0.067 ns
port skew                       0.100 ns     0.093 ns     0.093 ns     0.059 ns
==============================  ===========  ===========  ===========  ===========

The worst setup path of both base runs is the scan output ``scan_out[4]``
from a payload FIFO register, so the 0.17 ns between them comes from the
rebuilt route after the clock tree, not from the diodes. The worst removal
is ``rst_fabric_n`` in both. The worst input hold moved from
``lrx_data[42]`` to ``lrx_data[1]`` and gained 2 ps. A diode adds about
1 fF to its port's net, and sign-off's port checks (sdc, clocks with port
skew, electrical with port buffers) pass on every level.

The own checks of the base (``make own-checks``) and the same scripts on
the grade give:

=========================  ==========================  ==========================  ==========================
check                      base                        ECO (``make eco-checks``)   grade
=========================  ==========================  ==========================  ==========================
pin_diodes                 221 of 221, farthest 24.0   221 of 221, farthest 24.0   221 of 221, farthest 24.0
port_budgets               pass (40%, 45%)             pass (50%, 40%, 55%)        pass at 10.0 ns
clocks (clock report)      pass, clk_core 2.602 to     not run                     pass, clk_core 3.086 to
                           2.764 ns, skew 0.162 ns                                 3.206 ns, skew 0.120 ns
floorplan, pins, chains    pass                        eco_pins pass               pass
spares                     pass, 239.4 um              pass, 239.4 um              fails spare_distance,
                                                                                   366.1 um (18 cells)
scan shift, reset check    8 chains, 10 of 10 known    8 chains, 10 of 10 known    8 chains, 10 of 10 known
ack_to_header              4 cycles                    not run                     not run
equivalence with base      none                        EQUIVALENT                  none
=========================  ==========================  ==========================  ==========================

The grade's spare distance fails the same way without the diodes: the grade
built from a2d58b0 has 17 cells over 250 um, the farthest the same
``_26470_`` at 366.1 um from cluster c28. It comes with the sources of
a2d58b0, not with the diodes, and is left to the spare placement. The
grade's checks were run one by one with the commands of ``make
own-checks``, all but ``ack_to_header``, which simulates the RTL alone.

Before and after
----------------

========================================  ==============  ==============  ==============  ==============
figure                                    base, a2d58b0   base            grade, a2d58b0  grade
========================================  ==============  ==============  ==============  ==============
pin diodes                                0               221             0               221
router diodes                             44              11              30              9
placed cells (no fill or taps)            32,024          32,210          33,169          33,368
design area (flow)                        2,740,652 um2   2,741,315 um2   2,745,445 um2   2,745,832 um2
clk_core setup, flow's final stage        +1.373 ns       +1.352 ns       +0.637 ns       +0.616 ns
hold, flow's final stage (clocks)         +0.065 ns       +0.062 ns       +0.097 ns       +0.095 ns
trial antenna nets, no repair             66              0               89              0
trial pin_diodes                          32 of 221       221 of 221      24 of 221       221 of 221
========================================  ==============  ==============  ==============  ==============

The ECO revision moves 77 diodes and adds 2 router diodes (own count 79 of
1,500, against 54 in r07), and its trial passes with 0 antenna nets where
release 1.3's ECO abstract gave 15.

Not run
-------

* Sign-off's drc, lvs, routing and placement checks were not run on the
  layouts with diodes, nor a whole sign-off run.
* ``make ci`` was not run whole. Its new steps (``top-trials``,
  ``top-trial-fails``, ``pin-diodes-fails``) were run alone and pass.
* The committed timing views are still those of release 1.3. Only the
  abstracts are committed from these builds, so that ``make top-trials``
  judges the diodes, and sign-off's rebuilt check will flag the views until
  the release builds commit them.
* The longest route that every pin takes was bracketed by the trial at
  three margins only, not computed for each pin.
