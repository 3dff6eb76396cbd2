r43: the four levels rebuilt on the mended RTL, and the core clock tree
=======================================================================

Each level was built from its sources with ``make final handoff``
(``grade-``, ``compact-``) and ``make eco-final eco-handoff`` at
``THREADS=8``. Four and eight threads gave the same layouts here. The
compact derivative's outline is now held at its released width (commit
5ca3b51), since the mended RTL's area moved the die by 0.46 um.

First layouts
-------------

With the clock scripts of release 2.1 every level's core tree came out
about 0.5 ns later than before, and the project's clock report failed::

    FAIL clk_core: insertion delay 3.310 ns at u_payload_builder.stat_frame_done$_DFF_PP0_/CLK exceeds 3.000 ns
    FAIL clk_core: skew 0.343 ns between u_line_writer.input_fields[12]$_DFF_P_/CLK and u_payload_builder.stat_frame_done$_DFF_PP0_/CLK exceeds 0.250 ns

The grade failed the same way (3.463 ns, skew 0.385 ns), and its link
tree had 0.759 ns of skew. Release 2.1's RTL, built with the same scripts
at the same thread count, gave the released tree again (builder latency
2,331.7 to 2,479.4 ps against 2,835.4 to 3,122.9 ps), so the change came
from the placement, not the tools. The mended netlist placed the payload
FIFO's registers east of bank 3 (x = 3,200 to 4,010 um) instead of spread
under banks 2 and 3 (2,020 to 3,830 um), and the packetizer and read
controller about 400 um further east. The gate copy step then split only 7
gates (42 before), each payload FIFO entry gate drove 73 registers over
about 600 um, and 1.43 ns passed from such a gate to its last register.
The builder balanced every branch to those, and its deepest path grew from
12 to 15 cells (CTS-0017).

Fixes
-----

Each was judged at the clock tree stage (builder latency and skew) and
then on the routed base:

=============================================  ======================  ===========
change                                         builder latency, skew   own report
=============================================  ======================  ===========
release 2.1's scripts                          2,835 to 3,123 ps, 288  0.343 ns
gate copies per half column (381 um)           2,714 to 2,912 ps, 199
every core gate starts as an sdlclkp_4         2,761 to 2,915 ps, 154
a 0.22 ns slew aim for the builder             2,630 to 2,745 ps, 115  0.191 ns
=============================================  ======================  ===========

The grade's tree, rebuilt with these, still had 0.431 ns of skew: the
pixel input registers under the west tap came 0.15 ns early, and bank 0's
SRAM gates found no feed within 0.13 ns of the mean (high word +0.187 ns,
low word -0.139 ns). Forbidding skew on purpose (``-may_skew 0``) built
the same tree and was dropped. Three steps were added after the tree:
each core gate whose registers stray is tried in each size, an early leaf
or SRAM gate gets a buffer in front of it, and the SRAM gate step also
tries a clock delay buffer beside the gate. The last first fed two gates
straight from their tap, which slowed the tap's whole tree (estimated
core skew 0.644 ns), so an SRAM choice now must not spread the core's
clock pins more. The chained-buffer step now allows the built branch's
own edge on every level, as it did on the derivative alone.

==========================  ======================  ======================  ======================
own clock report, ss        base                    100 MHz grade           compact
==========================  ======================  ======================  ======================
first layouts               2.967 to 3.310 ns,      insertion 3.463 ns,     not measured
                            skew 0.343 ns           skew 0.385 ns
commit 982eaa2              2.713 to 2.870 ns,      2.734 to 2.950 ns,      2.699 to 2.902 ns,
                            skew 0.157 ns           skew 0.215 ns           skew 0.203 ns
commit 312acbf              2.712 to 2.884 ns,      2.724 to 2.990 ns,      2.707 to 2.907 ns,
                            skew 0.172 ns           skew 0.266 ns           skew 0.200 ns
register edge, ss           0.205 ns                0.210 ns                0.214 ns
``clk_link`` skew           0.048 ns                0.077 ns                0.153 ns
==========================  ======================  ======================  ======================

The layout flow's own timing after the final stage of commit 312acbf:
setup +1.313 ns (base), +0.015 ns (grade), +0.999 ns (compact), hold
+0.081, +0.085 and +0.051 ns. Sign-off's figures are in r44. The picture
of the base's routed layout is ``runs/r43_b1_base_final.png``, written by
``flow/picture.tcl`` from its final DEF of commit 312acbf.

Leaf edges and a last slew repair
---------------------------------

A whole sign-off run of the base on the layouts of commit 982eaa2 failed
its clocks check (seven register clock pins behind one ``buf_8`` leaf in
the register region, 151.12 ps at the typical corner against 150 ps, 0.238
ns at the slow one) and its electrical check (a ``clkinv_16`` left by
timing repair at global route drove seven gates 1.2 mm away at 1.079 ns
against 1 ns). Commit 312acbf adds a clock tree step that upsizes a builder
buffer whose registers see an estimated edge above 0.19 ns at the slow
corner, where that does not grow the core skew, and a last
``repair_design`` with a 20% slew margin after timing repair at global
route. With a bound of 0.21 ns the base still read 0.238 ns once routed.
The bound of 0.19 ns brought every level's edges to at most 0.214 ns and
left the base and the derivative within 0.25 ns of skew, but the grade's
skew rose from 0.215 to 0.266 ns: the upsized leaves came earlier than the
estimate had them. The grade's own clock report therefore fails, and is
listed as open.

Top-level trial
---------------

On the views of commit e0a4fc2 the top-level trial failed on the grade::

    FAIL antennas: 1 nets over the antenna ratio
    Net: scan_in[4] ... Partial area ratio: 3264.20  Required ratio: 2773.88 (Side area) (VIOLATED)

Timing repair had replaced the port buffers of the scan inputs with cells
210 to 545 um from the pins on every level, and on the grade the port net
of ``scan_in[4]`` then ran 74 um2 of met4 to a ``buf_2`` 271 um away. The
pin diodes stage now puts a ``buf_4`` beside each input pin whose net
reaches a cell more than 30 um away (base ``scan_in[1]`` to ``[7]``, grade
``[2]`` to ``[7]``, compact ``[2]`` to ``[6]`` and ``rst_core_n``) and
holds the port net from later repair (commit 982eaa2). The routed stages
were run again from there, so placement and clock tree are those above.

What was not tried: a placement that spreads the payload FIFO again, and
useful skew.
