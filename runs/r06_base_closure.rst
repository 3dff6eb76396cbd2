r06: base revision closed again, SIGNOFF PASS
=============================================

Layout built at commit 0e52cd3 with ``make final handoff`` (eight threads,
about 2 minutes to GDS) and judged by a whole sign-off run (``-j 10``,
``--record``, 18 minutes). This is the base that the ECO revision starts
from and freezes.

Changes from r05
----------------

* RTL: an ERDY that a link reset empties from the header queue is owed
  again (review case S2), and a frame that loses its last line is closed by
  a header-only payload (S3). The packetizer's per-lane copies of the
  capture selects left the RTL, and so did the realigner's unused upper
  bits. 22,252 cells synthesized (21,589 in r05).
* Equivalence: no register is excepted any more. The rtl check had flagged
  the packetizer because the read controller's slot delay line was written
  as unpacked bit arrays, not because synthesis merged the per-lane copies,
  as the records of r03 and r04 said. Re-timing the r05 layout gave +7.9 and
  +7.4 ns of slack from those copies, so they were not needed.
* Pins: every pin is placed from the committed table
  ``handoff/usb3_video.pins.csv``, and the table read back from the routed
  DEF equals it (``rebuilt`` check).
* SRAM address and mask pins: a ``clkinv_16`` beside each pin, a
  ``clkinv_16`` pre-driver and a ``buf_12`` behind it, with no exception in
  the sign-off configuration.
* Core clock: a trunk of ``clkinv_16`` stages along the channel with one tap
  a region, clock gates copied into each region they span, and each SRAM
  clock buffer placed and sized against the registers' mean arrival.

Result
------

::

    SIGNOFF PASS usb3_video: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_packet_link_cycles=131 synth_cells=22252 die_area_um2=5.7991e+06
             cell_area_um2=4.0005e+05 power_mw=94.472 setup_slack_ns=0.79971
             hold_slack_ns=0.037237

=====================================  ==============  ==============
figure                                 r05             r06
=====================================  ==============  ==============
setup slack, worst of every mode       +1.713 ns       +0.800 ns
hold slack, worst of every mode        +0.081 ns       +0.037 ns
core insertion, slow (clock report)    3.389 ns        3.017 ns
core skew, slow (clock report)         0.213 ns        0.116 ns
worst SRAM address or mask pin, ss     0.077 ns        0.0373 ns
                                       (excepted)
synthesized cells                      21,589          22,252
placed cells                           29,652          31,552
utilization (cells, taps, macros)      48.2%           48.5%
power                                  95.0 mW         94.5 mW
mutants caught, all and control        26/30, 17/20    27/30, 18/20
coverage, lines and branches           98.74%, 97.19%  99.01%, 97.38%
=====================================  ==============  ==============

The worst setup path is the bounded crossing from ``rst_link_n`` to the
fabric side's reset synchronizer (``u_register_crossing.u_reset_sync``) in
the south-east, at +0.800 ns. The recovery of the core reset release, r04's
worst path, ranks 1,586th at +4.513 ns, so the regions keep one release
stage. The worst hold is +0.037 ns at ff in the shift mode, on
``pix_tdata[2]`` into the pixel input register; in the functional mode it
is +0.081 ns.

The project's own checks on the same layout all pass::

    FIGURE ack_to_header_cycles 4
    PASS clocks: every clock within 3.6 ns insertion delay and 0.3 ns skew
    PASS pins: 342 pins on their edges and layers, none on the north edge's west fifth
    PASS chains: 8 chains (1233 on clk_core x5, 1232 on clk_core, 1099 on clk_link, 108 on clk_fabric)
    FIGURE reset_outputs_known 10
    FIGURE scan_chains_ok 8

Clock tree on other netlists
----------------------------

The same scripts, run on the netlist of 013eb7d and on that of r04
(a14f6f6), gave 2.974 ns and 3.353 ns of insertion and 0.253 ns and
0.244 ns of skew, against 4.261 ns that the tree builder alone gives on
r04's netlist. The tree's figures therefore hold on each of the three.

Mutant survivors
----------------

Five of the 50 drawn mutants survive. No test within the specification
tells them apart:

* ``u_header_queue.u_wr_pointer_sync.meta`` never reset: either reset
  clears the write pointer at once, and the minimum reset of 80 ns holds
  five ``clk_link`` edges, so the stage is 0 at release.
* ``u_rx_parser.itp_valid`` never reset: its input is held low in reset, and
  the minimum reset holds seven core edges.
* ``!halted_d`` stuck at 1 in ``can_send``: a halted stream always has zero
  credit, so the term is redundant.
* ``line_enter[10]`` stuck at 1 for ``line_read``: the extra capture loads
  are never used, because the realigner reads behind ``capture_valid``.
* A constant bit in the S_FRAME read select of ``register_crossing``:
  sign-off's proof showed it equivalent on the earlier RTL, and on this RTL
  the proof stops at its time limit.

Not run here: density rules (not asked for), the inside of the SRAM macros
(black boxes) and glitch power. Figures through the SRAM rest on its
typical-only view and are estimates.
