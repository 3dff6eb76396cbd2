r46: whole sign-off runs of the four B1 levels with the receive parser's fix
============================================================================

Each level's layout of r45 was judged by a whole sign-off run with
``--record``, one run at a time, which wrote its rows of
``runs/signoff.csv``. The base, ECO and derivative layouts are those of
commit f17d526, and the grade's that of commit ec6091a; the base's,
derivative's and ECO revision's final DEFs are the same byte for byte at
both commits. The ECO run used the [frozen] table of commit 5ea9b1a::

    SIGNOFF PASS usb3_video: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS usb3_video_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS usb3_video_100: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS usb3_video_compact: 30 passed; not applicable: frozen, levels, faults, record

Two runs failed first and led to fixes:

* The ECO revision's run on the [frozen] table of commit f17d526 stopped at
  its frozen check::

      fail listed: 2 frozen.except names that match no change: net6975, output299

  On the rebuilt base the resized ``pix_tready`` buffer keeps its site and
  its input net keeps its met4 wiring, so neither is a frozen change, and
  commit 5ea9b1a leaves only the pixel pins excepted. A run of the frozen
  check alone then passed (10 of 10 items), before the whole run above.
* The grade's first run failed its electrical check on one 1.5 mm net
  (``_16984_/B`` at 1.015 ns against 1.0 ns, r45). Commit ec6091a adds the
  balance stage's long-wire step, and the whole run above is on that
  layout.

======================================  ==========  ==========  ==========  ==========
figure (sign-off's)                     base        ECO         grade       compact
======================================  ==========  ==========  ==========  ==========
setup slack, worst of every mode        +1.391 ns   +1.391 ns   +0.542 ns   +1.191 ns
hold slack, worst of every mode         +0.053 ns   +0.089 ns   +0.068 ns   +0.053 ns
power, SRAMs at 6 mW                    78.74 mW    78.74 mW    83.40 mW    77.26 mW
of which clock network                  8.33 mW     8.33 mW     11.15 mW    7.92 mW
static IR drop                          0.569%      0.569%      0.585%      0.325%
core clock skew (clocks check)          0.227 ns    0.227 ns    0.167 ns    0.212 ns
register clock edge, tt                 127 ps      127 ps      134 ps      129 ps
synthesized cells                       22,538      22,538      22,932      22,538
placed cells                            32,619      32,619      34,939      31,779
lines covered                           99.14%      99.14%      99.14%      99.14%
branches covered                        98.14%      98.14%      97.94%      98.14%
mutants, control mutants                90.0%, 85%  90.0%, 85%  90.0%, 85%  90.0%, 85%
bench's simulated time                  36.7 s      42.5 s      45.4 s      41.9 s
changed cells, sign-off's count         -           1           -           -
======================================  ==========  ==========  ==========  ==========

The ECO's own count of changed cells is 78 of 1,500 (77 diodes moved with
the pixel pins, one buffer resized in place). Sign-off counts the resized
buffer alone, since it does not see diode cells. The project's own clock
report (r45) gives the insertion and skew at the slow corner with the
flow's extracted parasitics, SRAM clock pins included, which the table's
clocks-check skew differs from. Current density, by
``scripts/check_current_density.py`` on each run's IR currents: the worst
supply element is a via4 cut on VGND at 51.4% of its limit (base and ECO),
52.6% (grade) and 56.3% (compact), all held to 80%.

The project's own checks passed on every level on these layouts: scan
shift through all eight chains, the reset check, the clock report, the ACK
to header figure of 4 core cycles (base and grade), port budgets,
floorplan, spares, pin diodes, the ECO's checks, and the top-level trial
on each committed abstract with its failing cases.

``make ci`` (``.ci/run`` with an empty HOME) passed on a clean clone of
commit 4c4a9e3 in 865 s, beside the grade's whole sign-off run: function
864 s, grade-bench 596 s, grade-early 96 s, early 93 s, checks 67 s,
compact-early 60 s, the rest under a minute each. The commits after it
change the balance stage's long-wire step, the grade's views and
documents; none of them is a step of CI. It passed again on a clean clone
of commit 78d7aa3, with the machine to itself, in 850 s (function 850 s,
grade-bench 568 s).

Not run: a release run of ``make signoff`` on a clean clone of these
commits. The notes of sign-off on each run were as before: equivalence
with ``scan_en`` and ``scan_mode`` at 0, SRAM paths on the typical view
only (estimates), power activity without cell delays.
