r14: release 1.1
================

``make signoff`` on a clean clone of commit 7cb8776 in a folder beside the
locked limits, with an empty build folder (``THREADS=8``, 92
minutes). It rebuilt the base, the ECO revision on the base's routed
database and the 100 MHz grade from synthesis to the GDS and hand-off
views, ran a whole release run of sign-off on each, one at a time, and
then the project's own checks of each::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

The lock check passed in each run with the locked limits beside the clone,
and the record check compared each level's figures with
``runs/signoff.csv`` (r11 for the grade, r13 for the base and the ECO).

=====================================  ==============  ==============  ==============
figure                                 base            ECO revision    100 MHz grade
=====================================  ==============  ==============  ==============
setup slack, worst of every mode       +1.377 ns       +1.377 ns       +0.597 ns
hold slack, worst of every mode        +0.068 ns       +0.068 ns       +0.086 ns
power, SRAMs at 6 mW                   93.66 mW        93.66 mW        103.51 mW
static IR drop                         0.041%          0.041%          0.044%
synthesized cells                      22,109          22,109          22,504
placed cells                           30,627          30,682          31,797
mutants                                27/30, 18/20    27/30, 18/20    27/30, 18/20
coverage, lines and branches           99.02, 97.41%   99.02, 97.41%   99.02, 97.41%
changed instances (sign-off's count)   none            1 of 1,500      none
rtl check, compare points on random    59 of 26,388    59 of 26,388    58 of 26,388
cycles
=====================================  ==============  ==============  ==============

Own checks
----------

Every own check of the three levels passed, and ``make signoff`` ended
with exit status 0:

* Base: scan shift through all 8 chains, 10 of 10 control outputs known
  after reset, clock insertion and skew within 3.6 and 0.3 ns,
  ``ack_to_header_cycles`` 4, floorplan, pins, layers and chains, port
  budgets at 12.658 ns.
* ECO revision: the ECO netlist proved EQUIVALENT to the base netlist,
  scan shift and reset check, pin check and its failing case, port budgets
  at 50% and 55% and their failing case.
* Grade: scan shift through all 8 chains, 10 of 10 outputs known, clock
  insertion and skew within 4.0 and 0.3 ns, ``ack_to_header_cycles`` 4 at
  10 ns, floorplan, pins, layers and chains, port budgets at 10.0 ns.

The final DEFs of the base and the grade are byte for byte those of the
working builds that r11 and r13 judged.
