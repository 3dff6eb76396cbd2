r36: revision B0 integrated and judged
======================================

The work of r28 to r35 was merged into one set of sources: A1's function
in the RTL, model and bench, the SRAM clock gates and the gated register
groups (r29), the clock tree without balancing delay on its trunk (r30,
r35), the pin diodes (r31), the ring bar landings (r32), the register
region (r33), CI's parallel steps and the ECO's early check (r34). Two
faults showed only on the merged layouts and were fixed here:

- The grade's abstract failed the top-level trial on ``lrx_valid``, whose
  port buffer stood 430 um from the pin. The block's own met3 on the port
  net (305 um) then took most of what the pin diode allows (side-area ratio
  3,140 against 2,774). Each input's port buffer now stands at the core's
  edge beside its pin, and the net between them is kept from repair.
- The ECO's repair resizes ``pix_tready``'s output buffer (``output299``)
  for the longer wire to its new pin, and the router then took met4 for
  that buffer's input net, which sign-off's frozen check failed
  (``layer/met4: 1 changes``). Keeping the rerouted nets on met1 to met3
  left 600 wiring faults, so the net joins the [frozen] exceptions by name
  (``net9577``), with the reason.

What was run
------------

At commit d5a33d7 (the layout scripts of every later commit of this record), in a clone with its own build
folder:

- ``make THREADS=8 final handoff``, ``eco-final eco-handoff`` and
  ``grade-final grade-handoff``, and the hand-off views committed from them.
  The feed points written from the new base are those committed.
- A whole sign-off run of each level (``signoff run signoff/NAME.toml``),
  one at a time, not a release run.
- ``make own-checks``, ``make eco-checks`` and ``make grade-own-checks``
  beside the sign-off runs, and the current density check on each level's
  IR currents.
- ``make top-trials`` on the committed abstracts, and the trial again with
  ``TRIAL_MARGIN`` at 156.4 and 312.8 um.
- ``.ci/run`` on a clean clone of bc74a19, whose scripts are those judged
  here.

Sign-off
--------

Each whole run ended so::

    SIGNOFF FAIL usb3_video (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    SIGNOFF FAIL usb3_video_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

The base's record check named the moved figures::

    fail excepted_endpoints: 2040, recorded as 2036 (within 0.02)
    fail power_mw: 80.047, recorded as 95.316 (within 1.91)
    fail setup_slack_ns: 0.86709, recorded as 1.406 (within 0.253)
    fail wire_length_um: 2.6827e+06, recorded as 2.53e+06 (within 5.06e+04)

The runs took 1,572, 1,663 and 1,494 s.

In the base and the ECO revision every check but record passed. The
record check failed because B0 moves
the main figures away from those recorded for A0 in ``runs/signoff.csv``
(power 80.05 against 95.32 mW, setup slack, wire length, the excepted
endpoints and the ECO's changed cells). The figures were then renewed with
``--only exceptions,power,slack,routing --record`` on each level and
``--only frozen,goals --record`` on the ECO revision, and the file is
committed. The grade's whole run came after its figures were renewed, so
its record check passed. On the same layouts, at commit 1c8eaf4 with the
renewed file, release runs of the three levels then ended::

    SIGNOFF PASS usb3_video: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS usb3_video_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS usb3_video_100: 31 passed; not applicable: frozen, levels, faults

in 1,486, 1,225 and 1,317 s. The ECO's ``--only frozen,goals`` run ended in an error of its goals
group, whose other goals need figures of checks left out, and wrote the
changed-cell figure.

Figures
-------

=========================================  ==============  ==============  ==============  ===============================
figure                                     base            ECO             grade           A0 in r24 (base, ECO, grade)
=========================================  ==============  ==============  ==============  ===============================
setup slack, worst of every mode           +0.867 ns       +0.867 ns       +0.619 ns       +1.406, +0.655, +0.730 ns
hold slack                                 +0.058 ns       +0.094 ns       +0.072 ns       +0.044, +0.044, +0.067 ns
power                                      80.05 mW        80.05 mW        81.62 mW        95.32, 95.32, 105.45 mW
clock network                              8.91 mW         8.91 mW         9.49 mW         10.86, 10.86, 13.98 mW
sequential                                 9.65 mW         9.65 mW         10.60 mW        12.85, 12.85, 14.64 mW
macros, 48 mW of them fixed                54.02 mW        54.02 mW        54.16 mW        65.61, 65.61, 70.25 mW
core clock at ss, own report               2.397-2.622     the base's      2.582-2.773     3.326-3.492, frozen,
                                           ns, 0.225       tree            ns, 0.190       3.561-3.741 ns
worst supply element, own check            51.9%           51.9%           52.2%           87.6%, 87.6%, 95.7%
static IR drop                             0.569%          0.569%          0.586%          0.715%, 0.715%, 0.788%
synthesized cells                          22,658          22,658          23,243          22,894, 22,894, 23,617
placed cells                               32,790          32,790          34,077          32,710, 32,762, 34,291
mutants, control mutants                   26/30, 18/20    26/30, 18/20    27/30, 18/20    26/30, 18/20
coverage, lines and branches               99.06%,         99.06%,         99.06%,         99.04%, 97.48%
                                           97.49%          97.49%          97.49%
bench time                                 54.2 s          39.3 s          37.8 s          40.4 to 45.1 s
=========================================  ==============  ==============  ==============  ===============================

The worst supply element of every level is a via4 cut on VGND at
(4013.57, 984.64) um, the middle of bank 3's north SRAM ring bar, as before
the landings. The ECO revision's own count of changed instances is 78 (77
pin diodes moved, ``output299`` resized) and sign-off's 1.

The own checks passed on every level: the scan shift through all eight
chains, the reset check (10 of 10 outputs known), the clock report, the
port budgets, the floorplan, the spares (every fabric register of the
register block within 45.0 um of a fabric spare flop in the base, 52.6 um
in the grade), the pin diodes (221 of 221, the farthest 18.6 and 24.0 um)
and the ECO's checks, its equivalence to the base included (EQUIVALENT).
The ACK-to-header probe gave 4 core cycles at both periods, as in r29, and
``make own-checks``, ``make eco-checks`` and ``make grade-own-checks`` each
ended with exit status 0.

Top-level trial
---------------

=====================  ========  ========  ========
top wire to each pin   base      ECO       grade
=====================  ========  ========  ========
78.2 um (the trial)    pass      pass      pass
156.4 um               pass      pass      pass
312.8 um               50 nets   12 nets   43 nets
=====================  ========  ========  ========

The counts are nets over the antenna ratio. With one ``diode_2`` a pin
carries about 2,770 of side-area ratio on met2 to met4, so a top route of
312.8 um alone fills most of it.

CI
--

``.ci/run`` on a clean clone of bc74a19 passed in 814 s with a load of 18
to 20 on 15 cores (other runs of this record beside it). The function
checks were the whole time, as in r34. An earlier clone of cd79170, before
the new hand-off views, passed in 826 s. A last clone of 32e7369, the
commit of this record, passed in 593 s with a load of 2 to 7, the other
runs of this record over by then but for the ACK probes.

Not run
-------

- ``make signoff`` from a clean checkout. Release 2.0 is not stated.
- A bench time on a lightly loaded machine. The bench took 37.8 to 54.2 s of
  sign-off's time in these runs, under load.
