r25: the receive FIFO's read slot 3 under a core reset alone
=============================================================

Release 1.1 left four FIFO pointer values that no bench case met under a
core reset alone (r15), and r20 reached three of them. The fourth was the
receive FIFO's read pointer at slot 3. The read side of ``u_receive_fifo`` is
the core, so a core reset alone must find three words taken, or eleven.

Cause
-----

The core-reset rounds of ``fifo_resets`` reset the core 1 ns after the
``clk_link`` edge at which ``lrx`` took the target word. The core's read
pointer trails that count by the port register, the synchronizer and the
output register, so the rounds for targets 4, 5 and 6 found the pointer at
8, 9 and 10 (slots 0 to 2). By the latency below, a target of 7 would land
on slot 3 only where the first core edge after the FIFO write comes within
11.0 ns of it, which is 87% of the phases at 79 MHz.

Fix
---

We timed the round from the receive latency in *usb3_video plan*, section
Response path, instead of aiming at the word count alone. The port register
and the FIFO write take one link cycle. The core sees the write pointer and
loads the output register within three core cycles, and the parser takes the
word in the next. A word that ``lrx`` takes at edge L is therefore taken by
the core between 16 ns plus three core cycles and 16 ns plus four core cycles
after L, because the first core edge after the write can be up to one core
cycle late. The next word is taken on ``lrx`` no earlier than L + 16 ns, so
the core takes it no earlier than 32 ns plus three core cycles after L. A
reset at L + 1 ns + 16 ns + four core cycles then finds exactly the words up
to L taken, whatever the phase, while the core period is below 15 ns:

==================  ==========================  ===========  ==============================
core period         latest take of the target   core reset   earliest take of the next word
==================  ==========================  ===========  ==============================
12.658 ns (79 MHz)  L + 66.6 ns                 L + 67.6 ns  L + 70.0 ns
10.0 ns (100 MHz)   L + 56.0 ns                 L + 57.0 ns  L + 62.0 ns
==================  ==========================  ===========  ==============================

``receive_round`` now takes an optional delay after the target word, 0 by
default, so every existing round runs as before. One round is added at the
end of ``fifo_resets``: ``align_counts``, then a core reset one link cycle
and four core cycles after ``lrx`` word 3 (modulo 8). It runs in the
existing run ``ahb_reset,link_reset_flow,core_reset_flow,fifo_resets``, so
the bench keeps twelve runs. ``eco/a1/bench.patch`` does not touch the file,
and ``make a1-src`` applies it unchanged.

Probe
-----

``scripts/reset_pointers.sh`` on the commit before the change and on the
change, from the run of ``+test=fifo_resets`` (the builds took 56 and 66
minutes at ``-j 4`` on a loaded machine)::

    before: pointer_probe: u_receive_fifo, 76  read-side resets: write all 8; read 7 of 8, missing 3; empty 3 of 8, missing 0 1 3 5 7; word waiting at read slot 5 of 8, missing 3 5 7
    after:  pointer_probe: u_receive_fifo, 77  read-side resets: write all 8; read all 8; empty 3 of 8, missing 0 1 3 5 7; word waiting at read slot 6 of 8, missing 5 7

=============  ======  ================================  ================================
FIFO           reset   before                            after
=============  ======  ================================  ================================
receive FIFO   core    read all but 3                    read all 8
receive FIFO   core    word waiting at all but 3, 5, 7   word waiting at all but 5, 7
receive FIFO   link    empty at all but 3, 7             empty at all but 3
=============  ======  ================================  ================================

The added round's link reset in ``align_counts`` also met the receive FIFO
empty at write slot 7. Every other value of the probe is as before, and each
FIFO's count of resets grows from 76 to 77 on each side. The runs of
``link_reset_flow`` and ``core_reset_flow`` print the same lines as before.

To check the timing against a trace, a scratch copy of the probe in the build
folder printed the pointers at every reset, and the simulator named in
``tools/README.rst`` ran ``+test=fifo_resets`` with it. At the four aligned
core-reset rounds the read side (side 1) showed::

    side 1 wr 11 rd 8 load 8       target 4
    side 1 wr 12 rd 9 load 10      target 5
    side 1 wr 13 rd 10 load 11     target 6
    side 1 wr 14 rd 11 load 12     target 3, 66.6 ns later

At seeds 1 to 30, which move the phase of ``clk_link``, and at both 12.658
and 10.0 ns, all 60 runs passed and found the read pointer at 11 at the new
round's reset. The scratch probe is not committed.

Bench time
----------

The bench passes on the A0 RTL and on the A1 copy. The figure is sign-off's
``rtl_simulation_s``, from ``signoff run signoff/usb3_video.toml --only
lock,design,bench --out build/signoff/bench`` and, after ``make a1-src``,
``signoff run signoff/usb3_video_a1.toml --only lock,design,bench --out
build/signoff/a1_bench``. The commit before the change was run the same way:

========================  ==========  ==========  ==================================
level                     before      after       r20, on a quieter machine
========================  ==========  ==========  ==================================
usb3_video (A0)           42.9 s      46.4 s      31.3 s
usb3_video_a1             50.2 s      45.9 s      34.1 s
usb3_video_100_a1         not run     51.2 s      34.7 s
bench runs                12 of 12    12 of 12
========================  ==========  ==========  ==================================

The 100 MHz A1 copy ran as ``signoff run signoff/usb3_video_100_a1.toml
--only lock,design,bench --out build/signoff/a1_100_bench``.

All five runs shared the machine with another sign-off run and the probe's
build (load average 10 to 15), so these sums say little about the change.
Run in pairs, alone or side by side, the A0 and A1 binaries before and after
the change differed by -1.4 to +6.9 s on the changed run, and the
``+verbose`` time stamps put most of that in rounds that the change does not
touch. The added round simulates 14.3 us (``fifo_resets`` from 1270.4 to
1284.7 us), 0.54% of the changed run's 2,652 us. With ``+verbose`` the part
of ``fifo_resets`` after the last earlier round took 0.10 s of wall time
before the change and 0.17 s after it, so the round costs about 0.07 s. On
the machine of r20 the bench would then take about 31.4 s (A0) and 34.2 s
(A1), against the limit of 40 s. These two figures are estimates, not
measurements.

Not run
-------

- The bench time on a quiet machine.
- Gate-level simulation, mutants and coverage. The change adds no RTL.
- The 100 MHz grade's A0 bench (``signoff/usb3_video_100.toml``).
