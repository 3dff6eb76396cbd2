r22: what sets the core clock insertion of release 1.2
======================================================

The core clock insertion at the slow corner was 2.485 to 2.603 ns in
release 1.1 (r13), 2.897 to 3.052 ns once the spare flops were kept in
their clock regions (r17, 430d3e8), and 3.326 to 3.492 ns on the layouts
of r17 to r19. We read the released tree to find which taps and sinks set
the last figure. Nothing was rebuilt.

What was read
-------------

The released base's final DEF (release 1.2, the layout of r17 to r19) was
read in OpenROAD with the slow Liberty, the SRAM view, the slow SPEF and
``constraints/func.sdc``, with propagated clocks. ``scripts/clock_report.tcl``
on it gives the released figures again::

    clock       sinks  earliest      mean    latest    skew  max slew   registers               SRAM clk0
    clk_core     7530     3.326     3.391     3.492   0.166     0.179   3.326 to 3.492 (7522)   3.373 to 3.415 (8)

A second session walked the core tree from the ``clk_core`` pin and took
the late rising arrival at every cell and sink. Routed wire lengths come
from the same DEF. The clock tree stage's log gives the taps as the trunk
placed them::

    CLOCK tap west   at    69.6 um,   89 clock pins
    CLOCK tap bank0  at  1304.5 um,  805 clock pins
    CLOCK tap bank1  at  2108.0 um,  609 clock pins
    CLOCK tap bank2  at  2852.8 um,  110 clock pins
    CLOCK tap bank3  at  3539.8 um,   90 clock pins
    CLOCK tap east   at  4100.7 um,   10 clock pins

Taps
----

Every trunk net was given cells of the tree builder's own, because
``clock_tree_synthesis`` runs without a list of the tap nets. Those cells
also carry the delay that the builder adds ahead of early taps. Times are
in ns at the slow corner, with extracted parasitics.

======  ===========  ===============  ===========  ============  ===========
tap     clock pins   builder cells    tap output   sinks         below the
        below        ahead of tap                                tap
======  ===========  ===============  ===========  ============  ===========
west    364          5, 0.899         2.211        3.370-3.416   1.16-1.21
bank 0  1,523        5, 0.800         1.717        3.341-3.440   1.62-1.72
bank 1  2,104        5, 0.963         1.871        3.326-3.415   1.46-1.54
bank 2  1,085        5, 0.852         1.655        3.342-3.435   1.69-1.78
bank 3  2,444        4, 0.420         1.223        3.363-3.492   2.14-2.27
east    10           7, 1.902         2.971        3.439-3.447   0.47-0.48
======  ===========  ===============  ===========  ============  ===========

The bank 3 tap is the only one that the builder did not delay. Its four
cells are the two that it puts on each trunk net before bank 3 (the root
net and the piece after ``clock_trunk_east_0``). Every other tap carries
0.38 to 1.48 ns more, which is balancing delay. The east tap drives only
the 10 core spare flops of clusters c32, c33 and c35. Three ``bufbuf_8``
ahead of ``clock_trunk_east_2`` delay it by 1.47 ns, so it does not set
the figure.

The latest sink
---------------

The latest sink is ``u_payload_fifo.g_entry[30].word[28]`` (3.492 ns),
and the earliest is ``u_bank3.port_write`` (3.326 ns) behind a gate copy
on the bank 1 tap.

=====================================  ============  ========  ==========
stage                                  arrival out   delay     wire
=====================================  ============  ========  ==========
``clock_trunk_root`` (clkinv_16)       0.358         0.358     593 um
builder, clkinv_8 and inv_6            0.554         0.196     11 um
``clock_trunk_east_0`` (clkinv_16)     0.694         0.140     540 um
builder, inv_12 and inv_16             0.918         0.224     12 um
``clock_trunk_east_1`` (clkinv_16)     1.079         0.162     492 um
``clock_tap_bank3`` (clkinv_16)        1.223         0.143     148 um
builder, five levels                   2.175         0.952     639 um
entry gate (sdlclkp_4)                 2.551         0.376     1 um
builder, clkinv_8                      2.874         0.323     814 um
builder, buf_4                         3.308         0.434     17 um
builder leaf, inv_12 (11 sinks)        3.486         0.178     341 um
register clock pin                     3.492         0.006
=====================================  ============  ========  ==========

The payload FIFO sets the figure. Its 32 entry gates all hang on the bank 3
tap and stand between x = 3,548 and 3,937 um. Each clocks 73 registers
spread over 400 to 630 um across the edge between bank 3 and the east
region (4,015.8 um), which is less than a bank column, so the gates get no
copies. These 2,336 registers are every core register of the east
region (784) and 1,552 of the 1,909 in bank 3's. A gate is reached 0.91 to
1.15 ns after the tap, and its branch takes 1.04 to 1.32 ns to its last register,
against 0.26 to 1.25 ns for the gates of the other taps. The twelve latest
gates are all payload FIFO entries, between 3.435 and 3.492 ns.

Spare flops
-----------

The 83 core spare flops hang on 28 leaves of the ungated tree, 1 to 7 to a
leaf, on average 62 um from their leaf driver (other sinks 46 um) and 273 um
at most. They arrive between 3.346 and 3.454 ns, inside the range of the
registers, so they neither set the latest sink nor load a leaf to it.

What changed since 2.90 to 3.05 ns
----------------------------------

Between the layouts of b7f4928 (2.897 to 3.052 ns) and 6ebf4f8 (the
released figures) the only change to the layout's scripts or inputs is the
flop cap in the spare stage (a64bbca, f921499). The spare stage's flop
allocation was replayed on the released global placement with both rules.
With the cap the replay equals ``spares.log`` for every cluster. The cap
moved two core spares from c31 (3,760 um) to c30 (3,520 um), both in the
bank 3 region and on the bank 3 tap. Without the cap the east clusters
hold the same 10 core spares, so the east tap was very likely present at
2.90 ns too, if global placement repeats (not checked). The placer puts 784
core registers in the east region, and the spare rule places spares by
the region of the registers that they serve, not by the tap that clocks
those registers.

The hand-off views of the two layouts show the whole tree moved by about
0.4 ns rather than one branch:

==================================  =========  =========  =======
view figure (slow corner)           b7f4928    f168f64    change
==================================  =========  =========  =======
clock tree path, minimum            2.897 ns   3.289 ns   +0.392
clock tree path, maximum            3.043 ns   3.447 ns   +0.404
``pix_tready`` clock to output      4.221 ns   4.656 ns   +0.434
==================================  =========  =========  =======

The clock tree path figures are read at the largest input transition of
their tables, and ``pix_tready`` at the smallest. ``pix_tready`` comes from
the pixel input at the west end, far from bank 3. A uniform rise is what
the builder gives when the branch that it balances to grows and every other
tap is delayed to match. In the released tree that branch is the payload
FIFO under the bank 3 tap, so the rise lies there. The most likely cause is
that the builder solved that subtree differently for a slightly different
sink set and placement, since two spare flops moved and the tap's mean x
moved by about 5 um. The tree of the 2.90 ns build was not kept, so its
bank 3 subtree cannot be compared stage by stage.

What a rebuild would change
---------------------------

* Payload FIFO gates. Copy each entry gate on both sides of the edge
  between bank 3 and the east region, or lower the copy rule's spread from
  763 um for gates with this many registers. The east copies then get an
  east tap with real registers. The reports show that these branches are
  the only ones left undelayed, so shorter ones lower the whole tree until
  another tap becomes the slowest. How much they save was not measured.
* Trunk nets. With ``-clk_nets`` for the tap nets, the builder would no
  longer put its cells on the trunk. Ahead of the bank 3 tap that is at
  most 0.420 ns. Gated nets must then be listed too, and the builder no
  longer balances gated branches, so skew must be checked again.
* East spare flops. Assigning a spare flop to the tap that clocks the
  registers it serves would put the 10 east spares on the bank 3 tap and
  remove the east tap, ``clock_trunk_east_2`` and seven builder cells.
  This saves clock power and cells. It does not change the insertion,
  because the east tap is delayed by the builder.
* Spare flops per leaf, the flop cap and the SRAM clock drivers need no
  change. Their sinks lie inside the range of the registers.

Not checked
-----------

No layout was rebuilt, so none of the effects above is measured. The fast
corner and the 100 MHz grade were not read. The grade has an east tap
with 43 clock pins and 3.561 to 3.741 ns. Global placement's repeatability
between b7f4928 and the released build was assumed, not checked.
