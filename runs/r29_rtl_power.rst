r29: clock gates on the registers that seldom load
===================================================

Revision B0 must cut the block's movable power by 10%, to 90.5 mW for the
base and the ECO revision and 99.7 mW for the 100 MHz grade (r28). Commit
495b97c gates each SRAM macro's clock. The five commits recorded here cover
the rest of the RTL side: registers that load rarely now sit behind a
``clock_gate`` (the kit's ``sdlclkp``, test enable on ``scan_en``), and no
register moves to another cycle.

Cause
-----

We read r24's activity and instance tables (the layouts of r28) for every
flip-flop's clock pin. Of the base's 8,753 flops, 1,609 on the core clock, 464
on the link clock and 112 on the fabric clock take every edge, for 7.47 of the
12.85 mW of flip-flops, while the 6,568 gated flops take 5.38 mW. A flop that
takes every edge costs 3.1 to 3.7 uW whatever its data does. Most of the
ungated ones hold tables, copies of the configuration and bus stages whose
outputs change in less than 0.3% of cycles:

===================================================  =====  ========  ===============
register group                                       flops  r28 (mW)  output toggles
===================================================  =====  ========  ===============
``u_read_controller.line_info``                      203    0.64      0.24% of cycles
``u_burst_scheduler.line_bytes_q``, ``line_bank_q``  180    0.67      0.01%
``write_out_events`` of the four bank columns        140    0.54      1.9%
``u_link_receive.skid``                              132    0.33      0.1%
``u_line_writer`` frame counts and line lengths      148    0.49      none
===================================================  =====  ========  ===============

The transmit datapath (CRC-32, realigner, lane selects) is already gated,
and its gates open in 67% to 68% of cycles, which is the share of cycles with
payload data. We left it as it is. The port registers ``input_fields``
(pixel bus) and ``port_word`` (link receive) also take every edge, but they
stay on the free clock so that their clock arrival stays with the other port
registers.

Changes
-------

=========  =================================================  =====  ========  ===================================
commit     registers                                          flops  r28 (mW)  loaded when
=========  =================================================  =====  ========  ===================================
1de95e8    read controller: ``line_info`` by position, next   339    1.09      a slot or read mark moves in, a
           and current packet fields, slot and address,                        packet is taken or issued, a launch
           request register; packetizer tag ring
b2fdfcf    scheduler line queues by stream, launch fields     211    0.79      a line is done or shifted, a grant
bade91f    line writer configuration copies, stall count,     184    0.62      ``cfg_changed``, between lines
           frame counts
8310257    bank column event and request stages               192    0.73      an event is in or to be cleared, a
                                                                               request or release
3d62e6b    link receive and transmit skids, register read     225    0.57      a word may stay, a beat or a
           data                                                                flush, an access
=========  =================================================  =====  ========  ===================================

Three points need care:

- ``line_info`` is now a packed array. Unpacked, it reads as a memory whose
  stages load on different gated clocks, and sign-off's mutant proofs could
  not model it ("Not mapping memory ... write clock 1 is incompatible with
  other clocks"), so no survivor was tried for equivalence.
- The register block raises ``cfg_changed`` in the cycle after a
  configuration write and through reset, and the line writer's copies load
  only then. They therefore change in the same cycle as before.
- The gates in front of registers with a reset also open during reset, as
  the register block's gates did, so that a reset held from time zero reaches
  them in a simulator that sees no falling edge.

Synthesis keeps a hold multiplexer on the scheduler's line queues and on the
launch fields, since it does not see the gate.

Power
-----

Every layout was built with ``make THREADS=4 final`` (and ``grade-final``)
from a clean copy of its commit, with the clock tree stage of commit e9681ef,
because the stage at these commits stops on the SRAM gates. The figures are
sign-off's power check (``--only power``) at the typical corner on the
workload, read with ``scripts/power_breakdown.py``. Each copy holds its runs in
``build/s_pow79`` (base) and ``build/s_pow100`` (grade).

Base revision, 79 MHz:

=========  ========  ==========  ===========  ========  ========
commit     total     flip-flops  clock tree   other     clock
           (mW)      (mW)        buffers      buffers   gates
=========  ========  ==========  ===========  ========  ========
495b97c    83.99     12.80       10.55        3.98      0.41
1de95e8    84.23     12.03       10.50        5.05      0.47
b2fdfcf    81.65     11.43       9.65         3.82      0.47
bade91f    81.06     10.92       9.65         3.93      0.48
8310257    80.68     10.27       9.83         3.86      0.53
3d62e6b    79.89     9.72        8.67         4.93      0.54
=========  ========  ==========  ===========  ========  ========

100 MHz grade:

=========  ========  ==========  ===========  ========  ========
commit     total     flip-flops  clock tree   other     clock
           (mW)      (mW)        buffers      buffers   gates
=========  ========  ==========  ===========  ========  ========
495b97c    88.02     14.62       12.16        4.09      0.45
3d62e6b    81.11     10.61       9.25         4.02      0.60
=========  ========  ==========  ===========  ========  ========

Both levels are well inside their targets: 79.89 mW against 90.5, and 81.11
mW against 99.7. The SRAM gate alone had given 83.99 and 88.02 mW. The five
commits take 4.10 mW from the base and 6.91 mW from the grade, of which the
flip-flops give 3.08 and 4.02 mW and the clock tree 1.88 and 2.91 mW, since
the tree's last buffers under the new gates now switch only when their gate
opens. The flip-flop column falls by 0.5 to 0.8 mW at every commit.

The register groups of each commit, from the instance tables of the first
and last runs (flops and the new gates together, mW):

=========  ===============  ===============
commit     base             grade
=========  ===============  ===============
1de95e8    1.09 to 0.52     1.37 to 0.54
b2fdfcf    0.79 to 0.01     1.00 to 0.02
bade91f    0.62 to 0.04     0.78 to 0.07
8310257    0.73 to 0.17     0.91 to 0.18
3d62e6b    0.57 to 0.02     0.59 to 0.02
=========  ===============  ===============

``line_info`` keeps most of what is left: its lower positions hold a slot in
most cycles of the workload.

The other buffers move by about 1 mW from one layout to the next, and they
hide the smaller commits in the totals. They are almost all placement repair
buffers (``rebuffer*``) on the data buses: the write bus along the strip and
the payload FIFO's write data, which fans out to 32 entries. Four of the six
base layouts put 3.82 to 3.98 mW there, and the layouts of 1de95e8 and
3d62e6b put 5.05 and 4.93 mW, with 6,567 such buffers at 3d62e6b against
5,952 at the start. The grade, built from the same RTL as 3d62e6b, lost
0.07 mW there. We read this as the repair's choice on a different netlist,
not as an effect of the gates, and the register table above is the measure
of each commit.

Timing
------

The flow's final stage at the slow corner (sign-off's timing checks were not
run):

=========  ==========  ==========  ===========  ==========
commit     base setup  base hold   grade setup  grade hold
=========  ==========  ==========  ===========  ==========
495b97c    +1.410 ns   +0.079 ns   +0.534 ns    +0.056 ns
1de95e8    +1.103 ns   +0.072 ns
b2fdfcf    +1.311 ns   +0.065 ns
bade91f    +1.140 ns   +0.076 ns
8310257    +1.453 ns   +0.066 ns
3d62e6b    +0.942 ns   +0.083 ns   +0.486 ns    +0.071 ns
=========  ==========  ==========  ===========  ==========

Setup is the core clock's and hold the worst of every clock. The base's worst
path at 3d62e6b runs from ``line_bytes_q`` through the ready-packet count to
``launch_nump``, the same cone as at the start (``head_q`` to
``launch_bank``). The grade's worst path moves from ``tag_retire`` to
``launch_nump`` at the start to the line writer's ``skid_count`` to
``bank_state``, which had +0.82 ns in r24.

Verification
------------

Sign-off's function checks (``--only lock,design,bench,mutants,coverage``)
ran on a clean copy of each commit, and the lock check passed in every run,
so the bench is the locked one:

=========  ======  ===========  ===========  ==========  ===========  =============
commit     grade   bench        mutants      control     lines        branches
=========  ======  ===========  ===========  ==========  ===========  =============
1de95e8    79      12 of 12     26 of 30     17 of 20    99.044%      97.441%
b2fdfcf    79      12 of 12     26 of 30     17 of 20    99.050%      97.463%
bade91f    79      12 of 12     26 of 30     17 of 20    99.059%      97.495%
8310257    79      12 of 12     26 of 30     17 of 20    99.060%      97.505%
3d62e6b    79      12 of 12     26 of 30     18 of 20    99.060%      97.490%
3d62e6b    100     12 of 12     26 of 30     18 of 20    99.060%      97.490%
=========  ======  ===========  ===========  ==========  ===========  =============

The last commit meets r24's 26 of 30 and 18 of 20. At the four commits
before it one control mutant more survives: ``line_enter[9]`` stuck at 1 in
the logic of ``line_read``. ``line_read`` feeds only the capture gate's
enable, the new ``line_info`` gates and an assertion, so no output can show
it. The draw moved off it at 3d62e6b.

Synthesis gave 22,921 cells at 495b97c and 22,589, 22,615, 22,586, 22,974 and
22,666 cells at the five commits, with 8,654 registers and 8,655 from
``cfg_changed`` on. The steps of a few hundred cells move with the
synthesizer's mapping rather than with the change (the bank column commit
removes no logic and gave the largest count). The grade gave 23,225 and
23,251 cells. ``make THREADS=4 equiv`` at 3d62e6b ended EQUIVALENT (exit 0).

``scripts/ack_to_header.sh`` at 3d62e6b, once at each period (the two builds
took about 80 minutes side by side on a loaded machine), gives the same
figure as r24::

    ack_to_header: +test=two_streams at 12.658 ns, 39 ACKs, at most 4 core cycles
    ack_to_header: +test=workload at 10.0 ns, 5 ACKs, at most 4 core cycles
    FIGURE ack_to_header_cycles 4
    ack_to_header: PASS

Every run of the four (two_streams, credit, retry, workload) gives at most 4
core cycles at both periods. The scheduler's assertions, among them the
window and credit update in the cycle after the ACK, held in every bench run.

Not run
-------

- The ECO revision was not built. Its change moves pins and wires only, and
  r28 found its power equal to the base's within 1 uW.
- Sign-off's timing, gatesim, rtl and equiv checks and a whole release run
  were not run, and no project clock report was made. The tree of e9681ef is
  not B0's final tree, and the gates added here (149 clock gates in the base
  against 113) are for that stage to place with their registers.
- The power of the grade at the intermediate commits.
