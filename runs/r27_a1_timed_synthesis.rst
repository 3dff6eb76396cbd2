r27: A1 judged again on its timed synthesis
===========================================

r24 found that the A1 levels' synthesized netlist had been built without
clocks, because the constraints could not read A1's design file through
the ``build`` link. Commit 15cccfc passes that file by its real path and
stops synthesis when a clock is missing. This run judged the three A1
levels again at commit 75381db, which adds to it only the recorded A1 cell
counts, on a clean clone with an empty build folder (``THREADS=8``).

Each A1 level ended with SIGNOFF PASS against its A0 start, lock and record
included::

    SIGNOFF PASS usb3_video_a1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_eco_a1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100_a1: 32 passed; not applicable: levels, faults

The run took 90 minutes. It followed the steps of ``make signoff`` in their
order but for the three A0 sign-off runs: the three A0 levels and their hand-off views, the A1
copy, A1's synthesis of both periods, the three A1 layouts and their
hand-off views, a whole release run of sign-off on each A1 level, A1's own
checks (run beside the sign-off runs in the same clone), and the current density of each A1 level from its run's IR
currents. The A0 sign-off runs and the A0 own checks were left out, because
every A0 DEF came out byte for byte as in r24 (same MD5 sums), where they
passed. The commit also holds the bench round of r25, which the A1 bench
runs here.

Synthesis of the patched RTL is now timed as A0's is. It gives 22,879
cells with a worst slack of -2.975 ns before any layout repair (A0: 22,902
cells, -2.877 ns) and, at 10.0 ns, 23,104 cells with -2.125 ns (A0's grade:
23,625 cells, -2.052 ns). Sign-off's size check counts 22,871 and 23,096.

=====================================  ===============  ===============  ===============
figure                                 base A1          ECO A1           grade A1
=====================================  ===============  ===============  ===============
sign-off, release run                  PASS, 32 checks  PASS, 32 checks  PASS, 32 checks
synthesized cells (sign-off's count)   22,871           22,871           23,096
(r24, untimed)                         21,172           21,172           21,172
setup slack, worst of every mode       +1.406 ns        +0.654 ns        +0.729 ns
hold slack, worst of every mode        +0.044 ns        +0.043 ns        +0.067 ns
power, SRAMs at 6 mW                   95.32 mW         95.32 mW         105.45 mW
static IR drop at the strap ends       0.715%           0.715%           0.788%
mutants, all and control               26/30, 18/20     26/30, 18/20     26/30, 18/20
coverage, lines and branches           99.05, 97.48%    99.05, 97.48%    99.05, 97.48%
bench, twelve runs                     54.8 s           44.1 s           53.9 s
worst supply element, own check        87.6%            87.6%            95.7%
=====================================  ===============  ===============  ===============

Before this run, ``signoff run CONFIG --only size,equiv,gatesim --record``
on each A1 level with the timed netlists passed and wrote the new cell
counts into ``runs/signoff.csv``, which the record check of this run reads.

Own checks
----------

``make a1-checks`` at this commit passed for all three levels: eight chains
shift clean, 10 of 10 control outputs known after reset, the spare check
with 6 spares and 1 tie used and 611 and 80 ties left (674 and 87 in the
grade), the ECO A1 port budgets, and the failing case of a used spare that
is still tied. The A1 layouts are byte for byte r24's, so the fix figures
(nets changed, wire per layer, masks) are r23's.

Current density
---------------

``make current-density`` on this run's IR currents passed for the three A1
levels with r24's figures: the worst element of each is a via4 cut on VGND
at (4,013.57, 984.64) um, 87.6% of its limit in the base and ECO A1 and
95.7% in the grade A1. ``make current-density-fails`` passed.

The bench times were read with other work on the machine, as in r24. They
follow the simulator's speed on this machine, which varied by a factor of
two between runs, more than the bench itself changed. Bench-only runs
(``signoff run CONFIG --only lock,design,bench``) with a load of 1.0 to
1.6 gave:

==========  =========  ==========  =========================================
commit      level      bench time  longest run (resets and FIFO rounds)
==========  =========  ==========  =========================================
d77026e     base       35.1 s      17.3 s at 152 us of simulated time a second
70013d4     base       52.4 s      26.7 s at 99 us/s
70013d4     base A1    48.3 s      not read
70013d4     base       42.2 s      21.2 s at 125 us/s
==========  =========  ==========  =========================================

The longest run simulates 2,639 us at d77026e and 2,654 us with r25's round,
0.6% more, so the rise is the machine's speed. r20 measured 31.3 s (A0) and
34.1 s (A1). Sign-off calls a bench over 40 s slow for gatesim and mutants,
and both passed in every run.

Unchecked
---------

- The A0 sign-off runs and own checks at this commit (byte-identical
  layouts to r24's).
- The bench time on a quiet machine.
