r39: the compact derivative at placement and global route
==========================================================

The compact derivative ``usb3_video_compact`` was built from B0's
synthesized netlist (the same file as the base's, byte for byte) with
``make compact-grt THREADS=8`` at commit 84b308d, and judged before
detailed routing. The floorplan script sized the core at 60% and took the
allowed row count whose core comes nearest 3:1::

    FLOORPLAN cells 331330 um2, macros 2276308 um2, core 3590.76 x 1210.40 um, die 3611.00 x 1239.44 um, macro edges 0.44 0.08 um off grid, utilization 60.0%

That is 445 rows, a core of 2.97:1 and a die of 4,475,617 um2, 23% less
than the base's 5,799,090 um2. The floorplan check passed on it (60.0% at
the start, counting each flop at its scan twin's size, core 2.97:1, eight
macros none west of 190.1 um, 342 pins on their sides) and rejected the
derivative sized by the base's fixed-aspect rule
(``make check-floorplan-compact-fails``, 52.4% and 3.15:1). The early
sign-off run on the stitched DEF passed its five checks.

Placed density
--------------

``scripts/region_density.tcl`` gives the cell area of each region over its
area outside the macros, taps left out, on the placed DEF:

=======  ===============================  ===============================
region   derivative                       base (r37 build)
=======  ===============================  ===============================
west     110.0 um wide, 5.4%              953.1 um wide, 1.3%
bank 0   3.9%                             18.9%
bank 1   26.9%                            30.8%
bank 2   28.9%                            28.4%
bank 3   29.7%                            23.2%
east     428.3 um wide, 11.5%             790.3 um wide, 4.6%
=======  ===============================  ===============================

The east region's density rose from 4.6% to 11.5% as the plan expected,
and the busiest columns stay near 30%, as in the base. The channel under
bank 0 is nearly empty (3.9%), and the 313 cells of the pixel input stage
hold the north-west corner. The picture (``runs/r39_compact_place.png``) shows
the channel filled from bank 1 to the east edge, the register region on
the south edge of the east end and the pixel stage against the west edge.

Congestion and timing
---------------------

Global route ends with no overflow (0.6% of the die above what detailed
routing can fill, the tightest gcell 115% at (1,739, 442) um, in the channel
just east of the core clock's spur), against 3.4% and one overflow
in the base. The wire is 2.93 m against the base's 3.41 m.

The flow's timing at the slow corner, with scan flops, clock gates, the
derates of ±5% (±10% on the SRAMs) and the setup uncertainty of 3% in,
after global route and its repair:

==================  ===============  ===============
group               setup WNS        hold WNS
==================  ===============  ===============
``clk_core``        +1.302 ns        +0.077 ns
``clk_link``        +4.001 ns        +0.105 ns
``clk_fabric``      +3.843 ns        +0.170 ns
recovery, removal   +1.388 ns        +0.100 ns
bounded crossings   +1.546 ns        none
==================  ===============  ===============

The worst core path runs from ``u_burst_scheduler.line_bytes_q`` to
``launch_nump`` inside the scheduler (+1.302 ns), against +0.563 ns for the
base at the same stage, since the east logic now sits closer to the banks.

What changed from it
--------------------

Nothing in the floorplan: the west region stays at 110 um and the east at
428 um, since neither end is crowded and no path reaches across them. The
first routed layout then failed the project's clock report with 0.359 ns
of core skew. That fault and its fix are in the closure record, r40.
