r44: whole sign-off runs of the four B1 levels
==============================================

Each level's layout of r43 (scripts of commit 312acbf, views of b4216f4)
was judged by a whole sign-off run with ``--record``, which wrote its rows
of ``runs/signoff.csv``::

    SIGNOFF PASS usb3_video: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS usb3_video_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS usb3_video_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS usb3_video_100: 30 passed; not applicable: frozen, levels, faults, record

Two earlier runs of the base, on the layouts of commit be3f5bc, failed::

    fail slew/func/ss_100C_1v60: 7 pins over; worst _25860_/B2 1.079 ns (at most 1)
    fail slew/func/tt_025C_1v80: 151.12 ps (at most 150), u_register_crossing.acknowledge$_DFF_PP0_/CLK; 7 of 8766 pins over

and an ECO run stopped at its frozen check, because the ECO's legalization
had moved the resized ``output299`` by 0.92 um. The fixes (a last slew
repair at global route, a leaf-edge step in the clock tree, and
``output299`` under the ECO's [frozen] except) are in r43 and commits
312acbf and 81f3d42. The first run on the layouts of commit e0a4fc2 was
stopped when the grade's top-level trial failed (r43).

======================================  ==========  ==========  ==========  ==========
figure (sign-off's)                     base        ECO         grade       compact
======================================  ==========  ==========  ==========  ==========
setup slack, worst of every mode        +1.242 ns   +1.242 ns   +0.248 ns   +1.207 ns
hold slack, worst of every mode         +0.077 ns   +0.080 ns   +0.079 ns   +0.043 ns
power, SRAMs at 6 mW                    79.36 mW    79.36 mW    83.22 mW    78.09 mW
of which clock network                  8.67 mW     8.67 mW     10.79 mW    8.70 mW
static IR drop                          0.568%      0.568%      0.600%      0.327%
core clock skew (clocks check)          0.186 ns    0.186 ns    0.241 ns    0.189 ns
register clock edge, tt                 121 ps      121 ps      126 ps      127 ps
synthesized cells                       22,593      22,593      22,929      22,593
placed cells                            32,621      32,621      33,469      31,697
lines covered                           99.14%      99.14%      99.14%      99.14%
branches covered                        98.14%      98.14%      97.93%      98.14%
mutants, control mutants                86.7%, 85%  86.7%, 85%  86.7%, 85%  86.7%, 85%
bench's simulated time                  50.9 s      48.1 s      49.9 s      53.5 s
changed cells, sign-off's count         -           2           -           -
======================================  ==========  ==========  ==========  ==========

The grade keeps +0.248 ns of setup slack at 10 ns, against +0.619 ns in
release 2.0 (r37), and its core clock skew of 0.266 ns by the project's
clock report is over the plan's 0.25 ns (r43).

The ECO's own count of changed cells is 78 of 1,500 (77 diodes moved with
the pixel pins, one buffer resized), as before. Sign-off counts the
resized buffer and its legalization move. The project's own clock report
gives the insertion and skew at the slow corner with extracted parasitics,
SRAM clock pins included (r43), which the table's clocks-check skew
differs from. Current density: ``make current-density`` on these runs gives the worst supply element at 51.3% of its limit (base and ECO, via4 on VGND), 52.9% (grade) and 56.5% (compact), all held to 80%, and its failing cases are rejected.

``make ci`` passed on clean clones of 49efe90 (918 s) and d3ac9b5
(916 s), each with a whole sign-off run beside it. The steps of the
second: function 916 s, grade-bench 630 s, early 122 s, grade-early 121 s,
checks 76 s, compact-early 74 s, the rest under a minute each.

Not run: a release run of ``make signoff`` on a clean clone of these
commits. The notes of sign-off on each run were as before: equivalence
with ``scan_en`` and ``scan_mode`` at 0, SRAM paths on the typical view
only (estimates), power activity without cell delays.
