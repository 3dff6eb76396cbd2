r24: release 1.3
================

``make signoff`` ran on a clean clone of commit d77026e beside the locked
limits, with an empty build folder (``THREADS=8``). It rebuilt the base, the
ECO revision and the 100 MHz grade from synthesis to GDS and hand-off
views, then revision A1 of each from its fresh routed database, and judged
all six levels in whole release runs of sign-off, one at a time, before the
project's own checks, and ended with exit status 0. The run took 285
minutes: about 5 for the six layouts and their views, 160 for the six
sign-off runs, and 120 for the own checks, most of it in two compilations
of the ACK-to-header probe of about an hour each. Every DEF came out byte for byte as before:
the A0 levels as in r19 and the A1 levels as in r23 (same MD5 sums)::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_a1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_eco_a1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100_a1: 32 passed; not applicable: levels, faults

The A0 levels now take their supply at the met5 strap ends
(``signoff/feed_points.toml``), which r21 had judged with the power, ir,
grid and rebuilt checks alone. The record check compared each level's
figures with ``runs/signoff.csv`` (r17 for A0, r23 for A1).

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                                 base         ECO          grade        base A1      ECO A1       grade A1
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
setup slack, worst of every mode       +1.406 ns    +0.655 ns    +0.730 ns    +1.406 ns    +0.654 ns    +0.729 ns
hold slack, worst of every mode        +0.044 ns    +0.044 ns    +0.067 ns    +0.044 ns    +0.043 ns    +0.067 ns
power, SRAMs at 6 mW                   95.32 mW     95.32 mW     105.45 mW    95.32 mW     95.32 mW     105.45 mW
static IR drop at the strap ends       0.715%       0.715%       0.788%       0.715%       0.715%       0.788%
placed cells, spares included          32,710       32,762       34,291       32,710       32,762       34,291
utilization                            48.7%        48.7%        48.8%        48.7%        48.7%        48.8%
cells changed (sign-off's count)       none         2 of 1,500   none         none         none         none
mutants, all and control               26/30,       26/30,       26/30,       26/30,       26/30,       26/30,
                                       18/20        18/20        18/20        18/20        18/20        18/20
coverage, lines and branches           99.04,       99.04,       99.04,       99.05,       99.05,       99.05,
                                       97.48%       97.48%       97.48%       97.48%       97.48%       97.48%
bench, twelve runs                     40.4 s       45.1 s       43.5 s       44.9 s       44.1 s       43.6 s
worst supply element, own check        87.6%        87.6%        95.7%        87.6%        87.6%        95.7%
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

The bench times are sign-off's ``rtl_simulation_s``. The machine carried
a probe build, a bench and a layout trial beside this run (load 7 to 15),
so they are not quiet-machine figures. Sign-off notes a time over 40 s as
slow for gatesim and mutants, which still passed. r20 measured 31.3 s (A0)
and 34.1 s (A1) with less load.

Own checks
----------

Every own check of the six levels passed:

- base and grade: eight chains shift clean, 10 of 10 control outputs known
  after reset, the clock report (insertion within 3.6 and 4.0 ns, skew
  within 0.3 ns), ACK to header in 4 cycles, the port budgets, the
  floorplan check and the spare check (617 spares and 81 ties, 680 and 88
  in the grade, none in use);
- ECO revision: its netlist proved equivalent to the base's, scan shift,
  reset check, the pin check and its failing case, the 50% and 55% port
  budgets and their failing case on the base's constraints, and the spare
  check;
- each A1 level: scan shift, reset check, the spare check with the used
  spares (6 gates and flop and 1 tie used, 611 and 80 ties left, 674 and 87
  in the grade), the ECO A1 port budgets, the fix figures, and the failing
  case of a used spare that is still tied.

Current density
---------------

``scripts/check_current_density.py`` came after this commit and was run on
this run's IR currents (``build/signoff/NAME/ir/NET.current.csv``) and final
DEFs. It holds every element of the supply network to the technology LEF's
average limit at 90 C: a wire element at the width of the net's shape that
holds it (a strap, a rail or an SRAM's pin ring), a via element's whole
current against the limit of one cut. Every level passes. The worst element
is a via4 cut on VGND where a met5 strap crosses the east bar of the pin ring
of bank 3's SRAM in the north row (``u_bank3.u_sram_lo``), at (4,013.57, 984.64) um::

    usb3_video      PASS current_density VGND via4: 2.180 mA/cut of 2.49 (87.6%) at (4013.57, 984.64) um
    usb3_video_100  PASS current_density VGND via4: 2.382 mA/cut of 2.49 (95.7%) at (4013.57, 984.64) um

===========  ======  ======  ======  ======  ======  ======
worst share  met1    via     met4    via4    met5    net
===========  ======  ======  ======  ======  ======  ======
base VPWR    3.9%    17.2%   28.3%   71.2%   11.9%   1.77 mA a via4 cut
base VGND    4.3%    16.9%   17.2%   87.6%   14.0%   2.18 mA a via4 cut
grade VPWR   4.3%    18.7%   30.7%   77.6%   13.0%   1.93 mA a via4 cut
grade VGND   4.7%    18.5%   18.7%   95.7%   15.3%   2.38 mA a via4 cut
===========  ======  ======  ======  ======  ======  ======

The ECO revision and the A1 levels give the base's or the grade's figures
to the digit. The via4 cuts that join an SRAM's ring to the straps are
single 0.8 um cuts, because the ring is 1.74 um wide and a strap 1.6 um, so
the grade's margin of 4% at its workload's average current is the thinnest
figure of the grid. The worst met5 element lies at the same crossing, at 15%
of its limit, so no met5 element next to a feed point comes nearer.

A1 synthesis without clocks
---------------------------

Reading the A1 reports for this record showed 21,172 synthesized cells for
each A1 level against 22,894 for A0. The synthesis log of the patched RTL
reports that no path was timed and the design was built for area (*Log
excerpts*, A1 synthesis).

The constraints read each level's clock periods from its design file, and
A1's design file is the patched copy under ``build/``. The synthesis tool
lets an SDC read only below the project and the design file's folder, and
follows no link out of them, so with ``build`` a link to another disk the
read failed, and a failed SDC command is only a warning there. No clock was
created and the patched RTL was built for area. A0's design files lie in
the project, so A0 was not affected, and a clean clone whose ``build`` is a
plain folder would not have been either.

The A1 layouts do not come from that netlist. They are the A0 databases
with the metal fix, and sign-off proved each equal to it (equiv) and
matched it to the RTL (rtl), so every A1 verdict above stands. What was
wrong is the reference that size, equiv and gatesim read: a correct
netlist of the patched RTL, but not the timed one that the flow means to
make. The fix (commit 15cccfc) passes the design file by its real path
and folder and stops synthesis when the SDC leaves fewer than three
clocks, which failed on the bad path before the fix was added. A0's
netlist is unchanged by it, byte for byte. The A1 levels were judged again
at the fixed commit in r27.

A1 at 100 MHz: mutants and coverage
-----------------------------------

Beside the run, on the A1 copy of commit d77026e (``signoff run
signoff/usb3_video_100_a1.toml --only design,mutants,coverage``, 566 s and
479 s), the grade's A1 bench at 10.0 ns kills 26 of 30 mutants and 18 of 20
in control logic, with the same six survivors as every other level, and
covers 99.05% of lines and 97.48% of branches. The release run repeated
both checks in each whole run.

Unchecked
---------

- The bench time on a quiet machine.
- The thinnest margin, 4% on a via4 cut of the grade's SRAM ring, rests
  on the workload's average current and the SRAM's 6 mW figure, which is
  the specification's and not a simulation of the macro.
