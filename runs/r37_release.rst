r37: release 2.0
================

``make signoff`` ran on a clean clone of commit 75de765 beside the locked
limits, with an empty build folder (``THREADS=8``). It rebuilt the base, the
ECO revision and the 100 MHz grade of revision B0 from synthesis to GDS and
hand-off views, judged each in a whole release run of sign-off, one at a
time, then ran the project's own checks of each, the current density check
and the top-level trials, and ended with exit status 0. The run took 236
minutes: 7 for the three layouts and their views, 67 for the three sign-off
runs, and 162 for the own checks, of which two compilations of the
ACK-to-header probe took about 60 and 70 minutes::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

The sign-off runs took 1,306, 1,470 and 1,243 s. The three final DEFs are
byte for byte those of r36 (same MD5 sums), and every hand-off view and pin
table in ``handoff/`` equals the one rebuilt here, so the figures below are
r36's to the digit. The record check compared each level with
``runs/signoff.csv`` as renewed in r36 and passed.

Figures
-------

=========================================  ==============  ==============  ==============
figure                                     base            ECO             grade
=========================================  ==============  ==============  ==============
setup slack, worst of every mode           +0.867 ns       +0.867 ns       +0.619 ns
hold slack, worst of every mode            +0.058 ns       +0.094 ns       +0.072 ns
power, SRAMs at 6 mW                       80.05 mW        80.05 mW        81.62 mW
core clock at ss, own report               2.397-2.622     the base's      2.582-2.773
                                           ns, 0.225       tree            ns, 0.190
worst supply element, own check            51.9%           51.9%           52.2%
synthesized cells                          22,658          22,658          23,243
changed instances, own count               none            78 of 1,500     none
mutants, control mutants                   26/30, 18/20    26/30, 18/20    27/30, 18/20
coverage, lines and branches               99.06%,         99.06%,         99.06%,
                                           97.49%          97.49%          97.49%
bench simulation in the release run        39.6 s          37.8 s          34.7 s
=========================================  ==============  ==============  ==============

Own checks
----------

Every own check of the three levels passed, and each target (``make
own-checks``, ``eco-checks``, ``grade-own-checks``, ``current-density``,
``current-density-fails``, ``top-trials``, ``top-trial-fails``) ended with
exit status 0:

- base and grade: eight chains shift clean, 10 of 10 control outputs known
  after reset, the clock report within 3.0 ns and 0.25 ns, ACK to header
  in 4 core cycles at 12.658 and 10.0 ns, the port budgets, the floorplan,
  the spares (622 and 81 ties, 625 and 81 in the grade, every fabric
  register within 45.0 and 52.6 um of a fabric spare flop) and 221 of 221
  pin diodes;
- ECO revision: netlist EQUIVALENT to the base's, 78 of 1,500 changed
  instances (77 diodes moved, one buffer resized), the pin check, the 50%
  and 55% port budgets, the spares and the pin diodes, with the failing
  cases of the pin and budget checks rejected;
- current density: worst element a via4 cut on VGND at (4013.57, 984.64)
  um, 51.9% of its limit in the base and ECO, 52.2% in the grade, and the
  failing cases rejected;
- top-level trial: every check passed on the committed abstracts of the
  three levels, and the failing cases (whole-outline met5 obstruction,
  input pins without diodes) failed as they should.

Bench time on a lightly loaded machine
--------------------------------------

Beside the own checks, with one compilation of the probe the only other
work on 15 cores (load 1.6 to 2.7), ``signoff run signoff/NAME.toml --only
bench`` was run on each level of the same clone, one at a time:

=============  ==============  ==============  ==============
level          bench check     model build     simulation
=============  ==============  ==============  ==============
base           388 s           368 s           38.2 s
ECO            367 s           348 s           34.2 s
grade          355 s           336 s           34.9 s
=============  ==============  ==============  ==============

Simulation is sign-off's ``rtl_simulation_s``, the sum over the bench's
runs. The runs go side by side and took 18 to 19 s of wall time. The
check's time is almost all the C++ build of the simulation model. Of its
57 files one holds 26 MB, the timed procedures of the bench's initial
blocks, and is compiled alone for most of those six minutes. The bench is
locked and the build settings are sign-off's, so neither was changed.

CI
--

``.ci/run`` on a clean clone of 7968abc (the release commit and one
document change), with an empty ``HOME``, passed in 554 s. The load was 1.9
at its start, one probe compilation beside it, and rose to 9.4 with CI's
own parallel steps. The function checks (553 s) set the total, and the
grade's bench build within them took 402 s.

A second clean clone, of 63d6f9a (this record), ran with nothing else on
the machine (load 0.26 at its start, 6.6 at its end from its own steps) and
passed in 679 s: function checks 679 s, the grade's bench 511 s. The
machine alone was slower than with a probe beside it, so the spread of
these figures comes from the host and not from the load that CI can see.

Not run
-------

- A top route longer than 156.4 um to an input pin. One diode a pin fails
  at 312.8 um (r36), and the integration notes give the bound.
