r10: the grade's first layout, SIGNOFF FAIL on one bench run
=============================================================

``make grade-final grade-handoff`` at commit fd8afbb (the grade's design
file, the derived reset-port bounds and synthesis at 10.0 ns), then a whole
sign-off run of ``signoff/usb3_video_100.toml`` (27 minutes). The flow took
2.3 minutes at eight threads.

Timing
------

Every class of r09 passes, with no change to the RTL, the floorplan, the
scan stitching, the clock tree or the repair settings. Synthesis at the
grade's period built the scheduler's sums without the ripple chains of the
79 MHz netlist (22,481 cells against 22,260). Worst setup slack at ss by
class, from ``scripts/timing_classes.py`` and the timing tables:

=========================================  ===========  ===========
class                                      r09          r10
=========================================  ===========  ===========
``rst_link_n`` to the fabric's reset       -1.858 ns    +6.882 ns
synchronizer
``rst_link_n`` to ``u_link_reset``         -1.073 ns    +3.959 ns
burst scheduler                            -0.589 ns    +0.585 ns
line writer                                -0.577 ns    +0.531 ns
receive parser to scheduler                -0.391 ns    +0.682 ns
receive FIFO read data to ``ack_valid``    -0.323 ns    +0.851 ns
read-pointer synchronizer to               -0.068 ns    +0.549 ns
``in_flight``
``core_address`` to ``ack_drops``          +0.122 ns    +0.664 ns
``rst_core_n`` recovery                    +0.762 ns    +0.662 ns
=========================================  ===========  ===========

The worst path of the run was the stream's ZLP enable into
``launch_nump`` (+0.441 ns). Hold +0.078 ns at ff, insertion 3.051 ns and
skew 0.146 ns at ss, 104.0 mW, static drop 0.044%.

Bench at 10 ns
--------------

::

    fail run/test=resets: BENCH FAIL stream 0: ERDY outside flow control
         (host state HOST_ACTIVE) (at 171754770), after: bench: test resets,
         seed 1, 3 streams, core 10.000 ns, link 16.000 ns, fabric 20.000 ns
    SIGNOFF FAIL usb3_video_100 (not signed off): 26 passed;
         failed: bench, coverage, mutants, gatesim, record

The same run failed at 9.5 and 10.5 ns for every seed and passed at 11 ns
and at 12.658 ns. In the test's last link-reset case the scheduler had
launched the line's last packet, with EOB, and owed ERDY for it. A link
reset emptied that header from the header queue, so the host never saw the
EOB and stayed active. At 10 ns the next line was complete before the
host's retry ACK reached the scheduler, and the owed ERDY went out to a host
that was not in flow control, which the specification does not allow
(*Ports, packets and registers*, sections Flow control and Resets). At
12.658 ns the ACK came first and cancelled the ERDY, so the 79 MHz pass
was a matter of timing.

The fix (commit d1b35d2) tracks a waiting header with EOB for each stream
as the ERDY is tracked, and a link reset that empties one clears the
stream's owed ERDY. The specification and the scheduler's rules say so, and
the case is row W5 of the design review. It changes the RTL that every
revision uses, so the base and its ECO revision were rebuilt and signed off
again with it. Coverage and mutants failed here only because a bench run
failed with no mutant on, and ``record`` because the level had no row yet.

Left open: a packet with EOB whose header had already left the queue when
the reset cut its payload still leaves ERDY owed, and an NRDY lost to a link
reset has the same effect. The specification now states the first.
