r41: release 2.1
================

``make signoff`` ran on a clean clone of commit c3296d6 beside the locked
limits, with an empty build folder (``THREADS=8``). It rebuilt the base,
the ECO revision, the 100 MHz grade and the compact derivative from
synthesis to GDS and hand-off views, judged each in a whole release run of
sign-off, one at a time, then ran the project's own checks of each, the
current density check and the top-level trials, and ended with exit status
0 after 109.5 minutes::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_compact: 31 passed; not applicable: frozen, levels, faults

The final DEFs of the base, the ECO revision and the grade are byte for
byte those of r37 (same MD5 sums), and the derivative's is that of r40.
Every committed hand-off view and pin table equals the one rebuilt here
(sign-off's rebuilt check), so the figures are r37's and r40's to the
digit. The record check compared each level with ``runs/signoff.csv``,
where the derivative's rows come from r40's ``--record`` run, and passed.

Where the time went
-------------------

==========================================  ==========  ==========
step                                        r37         r41
==========================================  ==========  ==========
layouts and views                           7 min       9.7 min
sign-off runs                               67 min      86.5 min
  base, ECO, grade, derivative              (3 runs)    21.8, 21.7, 23.4, 19.6
own checks, current density, trials         162 min     13.3 min
  of which the ACK-to-header probe          about 130   6.6 (one build)
whole ``make signoff``                      236 min     109.5 min
==========================================  ==========  ==========

The probe was built once, in 396 s, for the base's own check, and the
grade's check reused it (r38). The fourth level added about 3 minutes of
layout, 20 minutes of sign-off and 1.2 minutes of own checks.

Figures
-------

================================  ============  ============  ============  ============
figure                            base          ECO           grade         derivative
================================  ============  ============  ============  ============
setup slack, every mode           +0.867 ns     +0.867 ns     +0.619 ns     +1.524 ns
hold slack, every mode            +0.058 ns     +0.094 ns     +0.072 ns     +0.072 ns
power, SRAMs at 6 mW              80.05 mW      80.05 mW      81.62 mW      76.90 mW
static IR drop, worse rail        0.569%        0.569%        0.586%        0.325%
worst supply element              51.9%         51.9%         52.2%         56.2%
core clock at ss                  2.397-2.622   the base's    2.582-2.773   2.346-2.580
                                  ns, 0.225     tree          ns, 0.190     ns, 0.234
die area                          5.799 mm2     5.799 mm2     5.799 mm2     4.476 mm2
================================  ============  ============  ============  ============

Own checks: scan shift, reset, clock report, port budgets, floorplan and
chains, spares (fabric spare flops within 45.0 um in the base and
50.1 um in the derivative), pin diodes (221 of 221 in every level), the
ECO's equivalence and pins, and ACK to header (4 core cycles at 12.658 and
at 10.0 ns) all passed. The current density check passed for the four
levels and rejected its failing cases. The top-level trial passed on the
four committed abstracts (88 and 90 strap ends on the derivative's, 86 on
the others) and failed on the old abstract as it must.

The probe's failing cases (``scripts/ack_to_header_fails.sh``, added after
c3296d6 and now part of ``make signoff``) were run by hand on this build
with the same probe script: the 12-cycle skew and the unknown kit cell
failed with their own lines, in 12 s on the reused build.

CI
--

``make ci`` on a clean clone of f5ff36d, which has the derivative's steps,
passed in 587 s at a starting load of 1.1, with sign-off runs of the
derivative and a probe build on the machine during its first minutes::

    function         587 s    grade-bench      442 s    layout            23 s
    checks            64 s    equiv             11 s    early            108 s
    eco-early         26 s    top-trial          4 s    grade-layout      35 s
    grade-spares       5 s    grade-early       99 s    compact-layout    21 s
    compact-checks    36 s    compact-early     52 s

The three new steps run beside the function checks, which still set CI's
length. On a clean clone of 59549cb, which holds this release and its
records, with the machine to itself (starting load 0.15), ``make ci``
passed in 588 s, every step within 6 s of the times above.

Not run
-------

No ``--release`` run of the derivative before this one: r40's whole run
wrote its record and passed the other 30 checks.

After the release run the top-level trial was run on the derivative's
committed abstract with ``TRIAL_MARGIN`` at 156.4 and 312.8 um. It passed
at 156.4 um and failed at 312.8 um with 53 nets over the antenna ratio,
against 50, 12 and 43 nets in the other levels (r36), so the bound of
about 150 um holds for the derivative too.
