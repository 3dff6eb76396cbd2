r11: the 100 MHz grade, SIGNOFF PASS
=====================================

``make grade-final grade-handoff`` at commit eb424b9, which holds the ERDY
fix of r10 (row W5 of the design review), then a whole sign-off run of
``signoff/usb3_video_100.toml`` with ``--record`` (27 minutes)::

    SIGNOFF PASS usb3_video_100: 30 passed; not applicable: frozen, levels, faults, record

The floorplan, scan stitching, clock tree and repair are the base's scripts
and settings, and the grade differs from the base only by its design file.
Figures from the run and from the grade's own checks on the same layout
(``make grade-own-checks``):

==========================================  ==========================
figure                                      r11
==========================================  ==========================
setup slack, worst of every mode and        +0.597 ns (ss, functional)
corner
hold slack, worst of every mode and         +0.086 ns (ff)
corner
``clk_core`` insertion and skew at ss       3.201 to 3.384 ns, 0.183 ns
(own check, SRAM clock pins included)       (limits 4.0 and 0.3 ns)
synthesized cells                           22,504
placed cells, utilization                   31,797, 48.6%
power, SRAMs at 6 mW each                   103.51 mW (standard cells
                                            33.3 mW)
static IR drop                              0.044%
``bench_packet_link_cycles``                131 of 132
``ack_to_header_cycles`` at 10 ns           4 of 10
mutants                                     27 of 30, 18 of 20
coverage                                    99.021% lines, 97.408%
                                            branches
scan shift, reset check                     8 of 8 chains, 10 of 10
                                            outputs known
port budgets at 10 ns                       pixel 40%, link 45% (own
                                            check)
==========================================  ==========================

The nearest setup paths are the burst scheduler's tables into
``launch_nump`` (+0.597 ns, 10 endpoints under +0.8 ns) and the payload
FIFO's flush into its ``wr_ready`` (+0.793 ns). No other class of r09 is
under +0.8 ns.

Sign-off's rtl check proves 26,330 of 26,388 compare points and checks the
other 58 (``u_burst_scheduler.launch_nump`` and 55 more) over 64 random runs
of 20,000 cycles, with no difference.

The AHB-Lite register block lies at its pins, all 86 registers at 4.02 to
4.19 mm from the west edge, and ``rst_fabric_n`` reaches
``u_ahb_registers.irq_status[0]`` in 1.60 ns at ss through 4 buffers, with
+7.99 ns of recovery slack (``scripts/report_path.tcl``). The plan's
section on the grade says why the block is not fenced.

.. image:: r11_grade_final.png
   :width: 100%
