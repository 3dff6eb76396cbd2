r16: spare cells in the base and the grade
==========================================

The spare stage (``flow/spare_cells.tcl``) was added between global
placement and scan stitching, and the base and the 100 MHz grade were built
through ``make final`` and ``make grade-final`` (``THREADS=8``). The base's
global placement is byte for byte the one without spares, so the stages
after it compare directly.

Result
------

=================================  ====================  ====================
figure                             base                  100 MHz grade
=================================  ====================  ====================
synthesized cells counted          21,969                22,355
clusters (of them for control)     35 (6)                42 (12)
spares                             543                   649
spare flops, core, link, fabric    73, 11, 4             88, 13, 4
tie cells                          70                    84
farthest logic cell from cluster   234.9 um              232.7 um
chains 0 to 5                      1,247 (5), 1,242      1,249 (5), 1,247
chains 6 and 7                     1,110, 112            1,112, 112
final clk_core setup, hold         +1.077, +0.086 ns     +0.865, +0.071 ns
final clk_link setup, hold         +3.349, +0.071 ns     +4.255, +0.101 ns
wiring faults, antenna violations  0, 0                  0, 0
=================================  ====================  ====================

Without spares the base ended at +1.240 ns setup and +0.081 ns hold on
``clk_core`` and +4.103 and +0.064 ns on ``clk_link``. The spare check
(``scripts/check_spares.tcl``) passes on the stitched, placed, clock-tree,
global-route, routed and final layouts of the base and on the stitched and
final layouts of the grade. ``make check-spares-fails`` sees it reject a
spare NAND with a floating input and the stitched base held to 150 um. The
base's own checks pass (``make own-checks``: scan shift of all 8 chains, 10
reset outputs known, core insertion 3.022 ns mean and 0.136 ns skew). ``make
equiv`` proves the stitched netlist equal to the RTL with the spares left
in it. Sign-off's structure, crossings, placement, power and clocks groups
pass on the final base::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       22 of 22 items passed

Faults found on the way
-----------------------

- Global-route repair resized ``spare_c18_sdfrtp_1_1`` to ``sdfrtp_2`` in
  the base, and detailed-placement repair ``spare_c38_sdfrtp_1_0`` in the
  grade, while the flops were left free. They are now ``dont_touch`` from
  detailed placement on, freed only for the clock trunk and tree builder.
- A first cover of every placed cell needed 30 clusters before the
  control-state cover. Buffers that repair added are not logic, and
  covering only the synthesized cells and SRAM port-0 pins needed 24.
  The block pins were added after the scan port buffers, placed by
  stitching, stood 529 um from any cluster.
- Detailed-placement repair then moved an ``inv_8`` of the pixel input
  460 um east, 316 um from any cluster. Gaps of up to 800 um between logic
  in a row of bins are now covered too, which gives 35 clusters.
- The router's antenna loads drive nothing, and one stood 433 um from a
  cluster. The check leaves such cells out.

Not run
-------

The ECO revision was not rebuilt on this base, sign-off's timing, routing,
DRC, LVS, equivalence and rtl groups were not run on either level, and the
grade's own checks other than the spare check were not run.
