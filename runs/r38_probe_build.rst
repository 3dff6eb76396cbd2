r38: one build of the ACK-to-header probe for every level
=========================================================

``scripts/ack_to_header.sh`` builds the RTL, the bench and the probe in the
simulator and times every ACK that grants credit to the header it yields.
In r37 the base's and the grade's own checks built it once each, and the
two builds took about 60 and 70 of the 236 minutes of ``make signoff``,
although the core period is a run-time argument (``+period_ns``). Each build
also compiled the kit's whole cell model (``primitives.v`` and
``sky130_fd_sc_hd.v``), of which the RTL uses one cell,
``sky130_fd_sc_hd__sdlclkp_2`` in ``rtl/clock_gate.sv``.

We timed the check as it was (commit 4527791) and after each change, every
build at 4 threads on the 15-core machine. Other layouts and sign-off runs
shared the machine, so the one-minute load was sampled every minute.

Cause
-----

The kit's model is not what takes the time. With the whole model the
simulator reads 186 MB of sources in 509 modules, and with the extracted
cells 4.5 MB in 44. Both give the same 30.5 MB of C++ in 38 files, and
verilation takes 20 s and 17 s. The time goes into compiling that C++,
almost all of it into one function. The simulator inlines the bench's tests
into one process of about 330,000 lines of C++ (``___024root__0.cpp``,
25.8 MB), and compiling it at Verilator's default ``-Os`` took about
4,780 s of CPU on one core. The same file compiled at ``-O0`` in 345 s.

Changes
-------

* ``scripts/kit_cells.py`` takes the kit cells that the preprocessed RTL and
  bench name, adds the primitives and cells that those use, and writes them
  from the kit's own files to ``kit_cells.v`` in the build folder. Today
  that is ``sdlclkp_2`` with ``udp_dlatch$P`` and ``udp_dlatch$P_pp$PG$N``.
  A cell that the kit does not have fails the check.
* The build goes to ``build/probe``, which every level shares, and is
  reused while a SHA-256 of the simulator's version, its options, the file
  list, the preprocessed sources and ``kit_cells.v`` is unchanged. A lock
  (``flock``) on the folder serializes the builds, and each level runs its
  own copy of the simulator in ``TB_BUILD/probe``.
* The probe's C++ is compiled at ``-O0``. The four runs then take about
  13 s instead of 5 s.

``signoff.mk`` is unchanged. Its own-checks line still calls the script with
``TB_BUILD=$(BUILD)/tb``, which now holds only the level's runs.

Times and figures
-----------------

Each "after" column was run from an export of its commit, first as the
base's own check (``TB_BUILD=build/tb``), then as the grade's
(``TB_BUILD=build/g100/tb DESIGN_FILE=designs/usb3_video_100.json``), as
``make signoff`` calls them.

=================================  ==============  ==============  ==============
                                   before          shared, -Os     shared, -O0
                                   4527791         db000a4         53d24dc
=================================  ==============  ==============  ==============
base: build                        4,806 s         4,528 s         430 s
base: whole check                  4,811 s         4,533 s         449 s
grade: build                       not run         reused          reused
grade: whole check                 not run         5 s             16 s
CPU of the base's check            4,879 s (build  4,591 s         475 s
                                   alone)
one-minute load during the build   0.1 to 17.4     1.0 to 12.7     3.8 to 11.3
figure at 12.658 ns                4               4               4
figure at 10.0 ns                  4 (see below)   4               4
=================================  ==============  ==============  ==============

Before the change the grade's check builds again, so it was not run. Its
build is taken to be as long as the base's (r37 gave about 70 minutes), and
its figure at 10.0 ns comes from the base's build, run by hand with
``+period_ns=10.0`` and the same four tests. The ACK counts of every run are
the same in every column (39, 9, 13 and 5 for ``two_streams``, ``credit``,
``retry`` and ``workload``) at both periods::

    ack_to_header: built in 430 s, inputs ab7624e7bd46...
    ack_to_header: +test=workload at 12.658 ns, 5 ACKs, at most 4 core cycles
    FIGURE ack_to_header_cycles 4
    ack_to_header: build reused, inputs ab7624e7bd46...
    ack_to_header: +test=workload at 10.0 ns, 5 ACKs, at most 4 core cycles
    FIGURE ack_to_header_cycles 4

The cut of the kit's model saves about 3 s of verilation, so we take the
278 s between the first two columns to come from the load. The
``-O0`` build ran while the build of db000a4 was still compiling. For ``make
signoff`` the two builds of r37 (about 130 minutes) therefore become one of
about 7 minutes, and the grade's check takes 16 s.

The same two calls from the branch's head (1d1a7ef), at a load of 6 to 9,
gave the same input hash (``ab7624e7bd46...``), a build of 391 s, 407 s for
the base's check and 16 s for the grade's, with the same figures.

Reuse, rebuild and the lock
---------------------------

* After ``touch`` on every RTL and bench source the build was reused.
* With one line added at the top of ``tb/usb3_video_tests.svh``, which the
  bench includes, the hash changed and the probe was built again (370 s),
  with the same figure.
* A grade check started 22 s after the base's check (db000a4) waited on
  the lock for the whole 4,528 s build, then reused it and passed with 4
  core cycles at 10.0 ns.

Failing cases
-------------

``scripts/ack_to_header_fails.sh`` passes only when both failing cases
fail with their own lines, and it takes about 9 s on a reused build::

    ack_to_header: FAIL, 13 cycles against 10
    kit_cells: sky130_fd_sc_hd__sdlclkp_3 is not in .../primitives.v, .../sky130_fd_sc_hd.v
    ack_to_header: FAIL, kit cells not extracted
    PASS ack_to_header_fails: a 12-cycle skew and an unknown kit cell fail the check, and newly named kit cells are extracted

The first case times every ACK 12 cycles late
(``ACK_TO_HEADER_PLUSARGS=+ack_probe_skew=12``) on ``two_streams``. The second adds
``tests/cases/kit_cell_unknown.sv`` to the file list
(``ACK_TO_HEADER_FILES``) in a build folder of its own. The script also
extracts the cells of ``tests/cases/kit_cell_added.sv``, a reset flop and a
clock gate that the design does not use, and compiles them with their
primitives.

Not run
-------

* ``make own-checks`` and ``make signoff`` were not run. The script was
  called with the environment that the own-checks line gives it.
* The grade's build before the change, as said above.
* A change of the kit's files, which changes ``kit_cells.v`` and so the
  hash, was not tried.
* ``tb/run.sh`` still compiles the kit's whole model at ``-Os``. It is not
  part of sign-off or CI.
* Every time was taken beside other work on the machine, so the times
  of the columns are not at the same load.

In the release
--------------

The committed script (c3296d6) sets the slow and global parts of the
build to ``-O0`` as well, which changes neither figure. In the release run
r41 the probe was built once, in 396 s, for the base's own check, and the
grade's check reused it.
