r34: make ci within 20 minutes, with the ECO revision's early check
===================================================================

``make ci`` took 1,465 s on a clean clone at the end of release 1.3, over
its 20-minute aim, and it ran no early check of the ECO revision. We timed
every step of ``make ci`` on clean clones of main before the change
(a2d58b0) and after it (07f0ab5), each with its own build folder and the
layout tools at 4 threads. Every recipe line was logged with its wall time,
the CPU time of its processes and the load average, and the one-minute load
was sampled every 30 s. Other layouts and benches ran on the 15-core machine
throughout, at loads of 4 to 45.

=====  ========  ==========================================================
run    commit    what ran
=====  ========  ==========================================================
1      a2d58b0   ``.ci/run`` before the change, alone
2      42230aa   the parallel steps, with the function checks at 7 cores
3      07f0ab5   the parallel steps, with the function checks at every core
4      a2d58b0   ``.ci/run`` before the change, started together with run 5
5      07f0ab5   ``.ci/run`` after the change, started together with run 4
=====  ========  ==========================================================

The figure we trust most for a step is its CPU time, which does not grow
while the step waits for a core. For wall times we compare runs 4 and 5,
which saw the same machine (mean load 23.7 and 24.3).

Before
------

The steps ran one after another. On a2d58b0 ``make ci`` fails at the
grade's spare check, so the grade's early check never ran:

::

    FIGURE spare_distance_um 366.1
    FAIL spare_distance: 1 problems, such as 20 cells over 250 um, the farthest _26470_ to c28 at 366.1 um

==========================================  ==========  ==========  ==========
step                                        run 1 (s)   run 4 (s)   CPU, run 4
==========================================  ==========  ==========  ==========
sign-off function checks (base)             704         968         2,732
base layout through scan stitching          22          25          39
layout and floorplan checks, failing cases  77          64          63
top-level trial and its failing case        2           1           2
equivalence of the stitched netlist         16          12          26
early check, base, stitched DEF             119         112         217
grade bench at 10 ns                        480         437         498
grade layout and spare check                35 (fail)   29 (fail)   51
grade early check, stitched DEF             not run     not run
total                                       1,454       1,649
mean load                                   15.7        23.7
==========================================  ==========  ==========  ==========

Cause
-----

Two steps hold most of the time: sign-off's function checks and the grade's
bench. Sign-off builds the bench for each of its bench, coverage and mutant
checks, and once more for the grade. Each build spends most of its time
compiling one long C++ file of the bench's processes on one core: 388 to
523 s of CPU a build, and 422 s of wall time for 421 s of CPU where a core
was free (run 1). That compile is sign-off's, the bench is locked, and the
project's settings do not reach it, so the compile time cannot be cut from
the project.

No other step of ``make ci`` needs the function checks' results, and the
whole of run 4 used 3,628 s of CPU in 1,649 s, 2.2 cores on average. The
other steps can therefore run beside the function checks.

Changes
-------

``make ci`` now starts its steps as jobs of one make, three at a time, and
each step prints its wall time, with a table of all steps at the end. A
step that fails stops only the steps that need its result, so the grade's
spare check no longer hides its early check. The steps and their savings,
each measured as the step's wall time in run 4:

======================================================  ==================
change                                                  saving (run 4)
======================================================  ==================
grade bench beside the function checks                  437 s
base layout, its checks, trial, equivalence and early   214 s
check beside them
grade layout and spare check beside them                29 s
grade early check beside them (new, 153 s in run 5)     not run before
ECO early check on the base's synthesized netlist       adds 56 s beside
(new)
======================================================  ==================

The layout checks, the equivalence proof and the base's early check read the
stitched layout that the layout step built, and the ECO's early check reads
the base's synthesized netlist with the ECO's patched constraints, so no
step synthesizes or places again.

The first attempt gave sign-off's function checks the 7 cores left by two
lanes of 4. Sign-off holds 4 cores for each bench build and starts the next
build only while a core is left free, so the mutants' build started 620 s
into the run, after the other two, and the function checks took 1,316 s
(run 2). The function checks now get every core. Their builds keep about
one core busy each, and the other two lanes run beside them.

We also measured the grade's early check on its synthesized netlist, the
candidate cut of the review: 32 s against 117 s on the stitched DEF, at 4
cores with a load of about 30. It saves 86 s of the step but none of the
total, because every other step had ended 353 s before the function
checks (run 5), and the stitched DEF lets sign-off judge the taps of the
grade's rows. The early check stays on the stitched DEF.

After
-----

==========================================  ==========  ==========  ==========
step                                        run 3 (s)   run 5 (s)   CPU, run 5
==========================================  ==========  ==========  ==========
sign-off function checks (base)             825         970         2,725
grade bench at 10 ns                        580         616         550
base layout through scan stitching          29          28          36
layout and floorplan checks, failing cases  54          58          57
equivalence of the stitched netlist         12          8           19
early check, base, stitched DEF             113         96          175
early check, ECO, base's synthesized        30          56          58
netlist
top-level trial and its failing case        2           2           1
grade layout                                50          48          51
grade spare check                           6 (fail)    10 (fail)   6
grade early check, stitched DEF             162         153         214
total                                       825         971
mean load                                   28.0        24.3
==========================================  ==========  ==========  ==========

The total is now the function checks' time. Beside the same load, run 5
took 971 s against 1,649 s for run 4, which stopped before the grade's
early check. The function checks took 968 and 970 s in the two runs, so
they were not slowed by the steps beside them. Their time follows the
machine's load (704 s at a mean load of 15.7 in run 1, 970 s at 24.3).

The step times of run 5 are those that ``make ci`` printed. The ECO
revision's early check passes on the base's synthesized netlist (run 5):

::

    N/A   placement    a netlist has no taps to judge
    PASS  exceptions   3 of 3 items passed, 54 s
    PASS  constrained  19 of 19 items passed, 54 s
    PASS  sdc          22 of 22 items passed, 54 s
    SIGNOFF PARTIAL usb3_video_eco (not signed off): 4 passed; not applicable: placement

Open
----

* ``make ci`` fails on main and after this change at the grade's spare
  check (366.1 um against 250 um, 20 cells). The grade's layout gives the
  same figure at 2 and 4 threads, the base passes at 239.6 um, and r24's
  grade passed at 234.5 um with A0's RTL. It is a miss of the layout, not
  of CI, and it stays in CI as a failing step.
* In run 2, three bench runs and one coverage run ended with empty logs
  within 14 s of each other, with no message from the kernel. The same runs
  passed in the mutant check of that run and in every other run. The cause
  was not found.
* No run had a quiet machine, so the 1,465 s of release 1.3 and these
  figures are not at the same load. The function checks alone were 704 s at
  the lowest mean load seen.
* The ECO's early check on a netlist judges no taps, and its sdc check
  binds the base's port shares, as the ECO's sign-off configuration notes.
  The ECO's 50% and 55% budgets are held by the ECO's own budget check
  after routing, which CI does not run.
* The top-level trial in CI runs on the base's abstract alone. The grade's
  abstract still fails on the ``lrx_data[2]`` antenna (r26).
