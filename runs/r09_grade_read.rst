r09: the released layout timed at 10 ns
=======================================

Before any change for the 100 MHz grade, the routed base of release 1.0
(``build/final`` of r08, the layout of commit 0e52cd3) was timed by
sign-off with the grade's configuration and the constraints of fff20b5,
reading the core period of 10.0 ns and 0.30 ns of setup uncertainty from
``designs/usb3_video_100.json``::

    signoff run signoff/usb3_video_100.toml --only timing \
        -D layout=build/final/usb3_video -D netlist=build/synth/usb3_video.v

Both modes and all three corners were timed (2 minutes). Shift, tt and ff
pass apart from one path at tt; every other miss is at ss in the
functional mode::

    fail recovery/func/ss_100C_1v60: -1.0733 ns, rst_link_n to u_link_reset.stages[0]/RESET_B
    fail setup/func/ss_100C_1v60: -1.8583 ns, rst_link_n to u_register_crossing.u_reset_sync.meta[1]/D;
         672 of 17669 endpoints miss, by 132.2 ns in all
    fail setup/func/tt_025C_1v80: -0.10773 ns, rst_link_n to u_register_crossing.u_reset_sync.meta[1]/D

Failing endpoints by class
--------------------------

``scripts/timing_classes.py build/signoff/g100_read`` groups the slack
rows of sign-off's timing tables by the units at both ends. Against the
plan's budget table (*usb3_video plan*, section Speed grade at 100 MHz):

=========================================  =========  ===========  ==============
class (ss, functional mode)                endpoints  worst slack  plan's estimate
=========================================  =========  ===========  ==============
``rst_link_n`` to the fabric's reset       1          -1.858 ns    -1.86 ns
synchronizer (set_max_delay)
``rst_link_n`` to ``u_link_reset``         2          -1.073 ns    -1.07 ns
(recovery)
burst scheduler: tables to                 125        -0.589 ns    -0.6 to -0.5 ns
``launch_nump``, head to ``credit_q``
line writer: ``skid_count`` to             53         -0.577 ns    -0.6 ns
``bank_state``, ``bank_quarantine``,
``pix_tready``
receive parser to scheduler                490        -0.391 ns    -0.39 to -0.25 ns
(``ack_seq`` to the tables)
receive FIFO read data to ``ack_valid``    1          -0.323 ns    -0.32 ns
read-pointer synchronizer to               1          -0.068 ns    -0.07 ns
``in_flight``
header queue flush to the payload FIFO's   1          -0.007 ns    not in the table
``wr_ready``
``core_address`` to ``ack_drops``          0          +0.122 ns    +0.12 ns
``rst_core_n`` to the fabric's reset       0          +0.762 ns    +0.76 ns
synchronizer
``scan_in[3]`` in the functional mode      0          +0.652 ns    +0.65 ns
SRAM read data to the bank's output        0          +2.047 ns    +2.05 ns
register
=========================================  =========  ===========  ==============

674 endpoint checks miss in all. The header queue's flush into the
payload FIFO's ``wr_ready`` (-0.007 ns) was not in the plan's table.

Cause of the logic classes
--------------------------

The worst scheduler path runs through seven full adders (``fa_2``, 0.7 to
1.4 ns each at ss), a ripple chain that synthesis chose at 12.658 ns
because the period left room for it: synthesis reported the 79 MHz clock
met by its layout estimate with 0.02 ns to spare, and that a build for
speed would have 3.68 ns to spare. The 79 MHz slacks in the plan's table
are therefore what synthesis traded for area, not what the RTL allows.
Synthesizing the same RTL at 10.0 ns is the grade's first step (r10).

The two reset-port misses cannot be closed by any layout: the port's
input delay of 8.0 ns (50% of the link period) alone exceeds the bound of
one core period less the flop's setup. They are closed by deriving each
reset port's bound from the synchronizer that it reaches (review case G1).
