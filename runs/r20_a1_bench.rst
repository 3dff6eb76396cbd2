r20: the revision A1 bench on the A0 and the patched RTL
=========================================================

Revision A1 sets IRQ_STATUS[3] when either the core or the link domain
leaves reset, and reads ID as 32'h5556_0002. Its bench is two patches,
``eco/a1/model.patch`` and ``eco/a1/bench.patch``, written from the
registers and the section Reset events in A1 of *Ports, packets and
registers*. The RTL patch was taken from commit e265234 and applied to a
copy in the build folder. It is not part of this branch.

The model patch adds the fabric-side registers to the reference model: the
two-flop view of both reset inputs (STATUS[1:0]), the previous value of each
bit, IRQ_STATUS[3], IRQ_ENABLE and ``irq``, stepped at every ``clk_fabric``
edge from the port values. The bench patch runs it beside the design in every
run. Every read of ID, STATUS, IRQ_STATUS or IRQ_ENABLE is compared with it
under the bits that it knows. ``irq`` is compared at every edge where
IRQ_ENABLE holds no bit other than bit 3. Sign-off takes twelve runs, so the
new test ``reset_events`` (8.4 us simulated) joins the run of ``resets``, and
``resets`` now also expects IRQ_STATUS[3] after each of its three mid-traffic
link resets. Every reset in ``reset_events`` is released 1 ns after a fabric
edge, so R1 is the next edge and each read or clearing write is placed at a
named edge.

The A0 copy was made with ``make a1-src A1=build/a1_on_a0
A1_PATCHES="eco/a1/bench.patch eco/a1/model.patch"``, and the A1 copy with the
RTL patch added. Each was run with a scratch sign-off configuration naming the
copy's design file, ``signoff run CONFIG --only lock,design,bench``.

Cases on the A0 RTL
-------------------

On A0 every run stops at its first ``$error``, the ID read at start-up::

    FAIL  bench        0 of 12 items passed, 314 s
      fail run/test=resets,reset_events: BENCH FAIL register 0x000 reads 0x55560001,
           the model gives 0x55560002 under mask 0xffffffff (at 323990)

To see every case, the runs ``+test=reset_events`` and ``+test=resets`` were
repeated with the same binary and ``+verilator+error+limit+10000``. They gave
109 and 8 failures::

    BENCH FAIL reset_events: link reset of 80 ns: ID reads 0x55560001 at R1
    BENCH FAIL reset_events: link reset of 80 ns: irq rose 0 times
    BENCH FAIL reset_events: link reset of 400 ns: IRQ_STATUS[3] at R4: register 0x008 bit 3 reads 0 at edge 103
    BENCH FAIL reset_events: clearing write at R2: IRQ_STATUS[3]: register 0x008 reads 0x00000000, expected 0x00000008 under mask 0x00000008
    BENCH FAIL reset_events: fabric reset released at R2 of a link reset: irq rose 0 times
    BENCH FAIL resets: IRQ_STATUS[3] after a link reset at the middle word: register 0x008 reads 0x00000010, expected 0x00000008 under mask 0x00000008

==============================================  ===========  ===========  ===========
case                                            A0           A1, 79 MHz   A1, 100 MHz
==============================================  ===========  ===========  ===========
ID at start-up, at R1 of a link reset, at E1    fail         pass         pass
of a fabric reset and after all resets
link reset of 80 ns: read at R1, IRQ_STATUS[3]  fail         pass         pass
0 at R3, ``irq`` rises once at R4
link reset of 400 ns: not set while asserted,   fail         pass         pass
STATUS[1] at R1, set at R4, DEVICE kept
link reset in mid-traffic at the first, middle  fail (3)     pass         pass
and last word (``resets``)
clearing write at R1 and R2: bit stays set      fail (2)     pass         pass
clearing write at R3: bit cleared               pass         pass         pass
core reset alone: STATUS[0] at R1, set at R3,   pass         pass         pass
``irq`` once at R4
core and link reset released together: once    pass         pass         pass
link released ten fabric cycles after the core  fail         pass         pass
reset, bit cleared between: set again
fabric reset alone: cleared, no event, ID at    fail (2)    pass         pass
E1, STATUS 0
fabric reset released at R1 or R2 of a link     fail (2)     pass         pass
reset: event kept
fabric reset released at R3 or R9: event lost   pass         pass         pass
==============================================  ===========  ===========  ===========

Four rows pass on A0 because A0 gives the same outcome there: a core reset
sets the bit in both revisions, and a lost event leaves it 0 in both. They
stay in to guard A1, since a previous STATUS[1] that resets to 1 would set
the bit after every fabric reset. At 100 MHz on A0 the bench stopped at the
same ID read in all twelve runs, and the cases were not repeated there one
by one.

Pointer values under a core reset alone
---------------------------------------

r15 left four values unreached because the host's counts run one packet
ahead of the pointers after a core reset: the packet that the reset closes
ends after the host has restarted its counts. The A0 bench now aims these
rounds after a link reset, which restarts the counts and the pointers
together (``align_counts``): an NRDY held at header slot 3 in
``core_reset_flow``, a payload FIFO emptied at word 32 and receive words 4
to 6 in ``fifo_resets``. ``scripts/reset_pointers.sh`` on the A0 bench gave:

==============  ===========  ===================================  ==========================
FIFO            reset        r15                                  now
==============  ===========  ===================================  ==========================
header queue    core         write 1 to 3, waiting at 0 to 2      write and waiting at 0 to 3
payload FIFO    core         write 1 to 31                        write at all 32
receive FIFO    core         read all but 3                       read all but 3
==============  ===========  ===================================  ==========================

From the probe's report::

    pointer_probe: u_header_queue, 17 write-side resets: write all 4; read all 4; empty 3 of 4, missing 0; word waiting at read slot all 4
    pointer_probe: u_payload_fifo, 76 write-side resets: write all 32; read all 32; empty all 32; word waiting at read slot 31 of 32, missing 1
    pointer_probe: u_receive_fifo, 76  read-side resets: write all 8; read 7 of 8, missing 3; empty 3 of 8, missing 0 1 3 5 7; word waiting at read slot 5 of 8, missing 3 5 7

The receive FIFO's read slot 3 is still not reached. The rounds aim at the
word count on ``lrx``, and the core's read pointer trails it by the
synchronizer and the output register, so targets 4 to 6 did not land on
it either. The probe build took 50 minutes, so no further target was
tried.

Bench time, mutants and coverage
--------------------------------

The time is sign-off's ``rtl_simulation_s``, the sum of the twelve runs'
wall times. All four runs shared four cores with the probe's build, so they
differ by about a second from run to run.

==========================================  ==========  ===========  ===========
figure                                      A0          A1, 79 MHz   A1, 100 MHz
==========================================  ==========  ===========  ===========
bench runs                                  12 of 12    12 of 12     12 of 12
bench time (r19: 37.7 s)                    31.3 s      34.1 s       34.7 s
simulated in ``resets`` run                 252 us      260 us       not read
mutants, all and control                    not run     26/30,       not run
                                                        18/20
coverage, lines and branches                not run     99.05,       not run
                                                        97.48%
==========================================  ==========  ===========  ===========

A0 was run at 79 MHz only. The new A0 rounds add 101 us to the run of
``ahb_reset`` (17.6 s of wall time). ``reset_events`` adds 8.4 us.

Mutants and coverage ran on the A1 copy at 79 MHz (``signoff run
CONFIG --only design,mutants,coverage``, 968 s and 654 s). The six
survivors are r19's, and no mutant was drawn in the new logic::

    PASS  coverage     3 of 3 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 968 s
      note: survivor 101 (control): rtl/burst_scheduler.sv:319: '!halted_d[s]' stuck at 1

Unchecked
---------

- The receive FIFO's read slot 3 under a core reset alone (above).
- Gate-level simulation, and mutants and coverage at 100 MHz and on A0.
- The bench time on a quiet machine.
- The A0 cases at 100 MHz one by one.
