r40: the compact derivative closed and signed off
=================================================

The derivative was routed from the layout judged in r39 and judged by a
whole sign-off run, the project's own checks and the top-level trial.

Clock skew
----------

The first routed layout (commit 84b308d's scripts before the clock fix)
passed every sign-off check but the record check, which had no row yet for
the level. The project's clock report failed it::

    FAIL clk_core: skew 0.359 ns between u_line_writer.skid_entry0[2]$_DFF_P_/CLK and u_burst_scheduler.release_stream_q[3][1]$_DFF_PP0_/CLK exceeds 0.250 ns
    clk_core     7527     2.341     2.502     2.701   0.359     0.232   2.341 to 2.701 (7519)   2.409 to 2.574 (8)

The late end was 24 registers of the burst scheduler under bank 2's tap,
five buffers deep: the tree builder had left a buf_2 at the head of their
branch, and the SRAM gate step had then hung bank 2's high-word gate on its
output, which slowed it to 0.35 ns with a 0.25 ns edge. The chained-buffer
step found the branch 0.196 ns from the mean and tried every size and feed.
With a clkbuf_8 in place of the buf_2 the estimated core skew fell from
0.334 to 0.258 ns, but that choice, like every other, kept a leaf edge of
0.186 ns further down, and the step rejected any choice with an edge over
0.15 ns unless it was the built one. For the derivative the step now holds
a choice to the built branch's own edge where that is slower, within 1 ps.
A trial without the 1 ps kept a buf_2 on another feed and routed to
0.276 ns of skew.
The base and the grade keep the fixed 0.15 ns. Rebuilt with this script
from the r37 netlists, their floorplan, clock tree and final DEFs are equal
byte for byte to r37's.

=================================  ====================  ====================
core clock at ss (own report)      first layout          final layout
=================================  ====================  ====================
insertion                          2.341 to 2.701 ns     2.346 to 2.580 ns
skew (at most 0.25 ns)             0.359 ns              0.234 ns
SRAM clk0                          2.409 to 2.574 ns     2.370 to 2.580 ns
``clk_link``, ``clk_fabric`` skew  0.062, 0.013 ns       0.083, 0.013 ns
=================================  ====================  ====================

The earliest sink is now the line writer's skid entry, behind its own
clock gate under the west tap, 0.15 ns before the mean, and the latest is
in bank 2's tree at 2.580 ns. The margin to
0.25 ns is 16 ps.

Sign-off
--------

``make compact-final compact-handoff THREADS=8`` rebuilt the layout and
views, and a whole run with ``--record`` wrote the level's rows into
``runs/signoff.csv``::

    SIGNOFF PASS usb3_video_compact: 30 passed; not applicable: frozen, levels, faults, record

=================================  ====================  ====================
figure                             derivative            base (r37)
=================================  ====================  ====================
die area (at most 4,550,000 um2)   4,475,617 um2         5,799,090 um2
setup slack, worst of every mode   +1.524 ns             +0.867 ns
hold slack, worst of every mode    +0.072 ns             +0.058 ns
power, SRAMs at 6 mW               76.91 mW              80.05 mW
of which clock network             7.51 mW               8.91 mW
wire                               2.25 m                2.68 m
static IR drop, VPWR and VGND      0.325%, 0.321%        0.569%
worst supply element (own check)   56.2% (via4, VGND)    51.9% (via4, VGND)
synthesized cells                  22,658                22,658
mutants, coverage                  26 of 30, 99.06%      26 of 30, 99.06%
=================================  ====================  ====================

The bench, coverage and mutant figures are those of B0's RTL, which the
level shares. The current density check ran on the run's own currents for
both nets, and no element exceeds 80% of its limit. The worst via4 cut sits
on the ring of bank 0's south SRAM at (202.3, 223.0) um.

Own checks and trial
--------------------

``make compact-own-checks`` passed: scan shift and reset checks, clock
report, port budgets at 12.658 ns, floorplan and chains on the final DEF,
221 of 221 input pins with a diode within 24.0 um, and the spare checks
(586 spares and 76 ties in 38 clusters, every cell within 237.7 um of a
cluster, every fabric register within 50.1 um of one of four fabric spare
flops). The ACK-to-header probe is not run for the derivative, since its
figure belongs to the base's RTL and period. ``make top-trial`` on the
committed abstract passed every check: 88 and 90 strap ends reached, 342
signal nets routed, no antenna repair and 221 of 221 pin diodes. The
early check on the stitched DEF passed its five checks.

Not run here: a ``--release`` run of the derivative and the four-level
``make signoff`` from a clean checkout, which the release record gives.
