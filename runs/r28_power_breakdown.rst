r28: power breakdown of the released A0 layouts
===============================================

Revision B0 must bring the power that the block can move down by 10%. We
read where it goes in the three A0 levels of release 1.3, as r24 signed
them off (``make signoff`` on a clean clone of d77026e), before anything of
B0 was changed. Nothing was rebuilt or run again. ``scripts/power_breakdown.py``
read each level's ``report.json`` (power check) and ``power/instances.tsv``
from r24's sign-off folders::

    python3 scripts/power_breakdown.py build/signoff/usb3_video 14

The figures are sign-off's, at the typical corner on the bench's sustained
workload (``+test=workload``, 77.2 us) at each level's own periods.

Sign-off's figures
------------------

=======================================  =========  =========  =========
figure (mW)                              base       ECO        grade
=======================================  =========  =========  =========
total                                    95.32      95.32      105.45
SRAMs' fixed figure (8 x 6 mW)           48.00      48.00      48.00
movable (internal + switching + leak)    47.32      47.32      57.45
internal                                 34.32      34.32      42.38
switching                                12.85      12.85      14.93
leakage                                  0.14       0.14       0.14
clock network                            10.86      10.86      13.98
sequential                               12.85      12.85      14.64
combinational                            6.00       6.00       6.58
macro (Liberty, without the 48 mW)       17.61      17.61      22.25
=======================================  =========  =========  =========

The ECO revision's figures equal the base's to 1 uW, since its change
moves pins and wires only.

By kind of cell
---------------

Clock tree buffers are the cells that the tree builder and the trunk
script add (instance names ``clkbuf_*`` and ``clock_*``).

=====================  ========  ==========  ===========
kind                   cells     base (mW)   grade (mW)
=====================  ========  ==========  ===========
SRAM macros            8         17.61       22.25
flip-flops             8,753     12.85       14.64
clock tree buffers     1,452     10.50       13.54
other buffers          7,776     3.88        4.07
other logic            13,432    1.45        1.62
clock gates            106       0.37        0.44
=====================  ========  ==========  ===========

Each SRAM macro takes 2.20 mW (2.78 mW at 100 MHz), and 2.18 mW of it is
internal power that is the same for all eight. The macro's Liberty charges
13.8 pJ on each edge of ``clk0`` whatever ``csb0`` and ``web0`` hold, and
``clk0`` runs every core cycle, so the banks pay the same whether they are
read or not.

By unit
-------

=========================  ==========  ===========
unit                       base (mW)   grade (mW)
=========================  ==========  ===========
core clock tree, top       10.50       13.54
other top-level cells      6.35        7.07
each bank (two SRAMs)      5.24-5.28   6.47-6.54
``u_tx_packetizer``        3.42        3.87
``u_line_writer``          1.78        2.16
``u_burst_scheduler``      1.22        1.54
``u_payload_fifo``         1.05        1.15
``u_link_transmit``        0.53        0.55
``u_link_receive``         0.51        0.51
all other units            0.93        1.08
=========================  ==========  ===========

What follows for B0
-------------------

- The SRAM clocks are the largest movable part. A macro whose clock runs
  only in cycles where its bank is read or written pays the 2.18 mW only in
  those cycles.
- The core clock tree is the second, 10.5 mW (13.5 mW in the grade), so
  fewer and smaller buffers pay directly.
- Flip-flops take 12.8 mW. Of the units, the packetizer and the line
  writer, which hold the CRC and realigner datapaths, are the largest
  after the banks.

The targets of 90.5 mW (base, ECO) and 99.7 mW (grade) need 4.8 and 5.8 mW
of these.
