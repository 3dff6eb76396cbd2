r15: the release 1.2 bench cases on the release 1.1 RTL
======================================================

The bench cases for the open link-reset faults (F1 to F4, review rows H1, L3
and L4) were written from the revised sections Flow control and Resets of
*Ports, packets and registers* and run on the release 1.1 RTL at commit
d3b819a, before any RTL change. Sign-off's bench group was run with
``--only lock,design,bench``, and each new test was also run alone at
12.658 ns and at 10.0 ns with the error limit raised, so that every case of
a test is reported.

The host now tracks its flow-control state only from packets whose last
word it took on ``ltx``, and a link reset is asserted 1 ns after a
``clk_link`` edge, as from the link layer's register. The 70 ns window in
which the host used to excuse a repeated ERDY after a link reset is gone,
because the specification no longer leaves one. The host can hold
``ltx_ready`` low on the last word of an NRDY, an ERDY or a data packet with
EOB, or on a chosen payload word.

Sign-off takes at most twelve bench runs, so the three new tests run in the
run of ``ahb_reset``, which is unchanged and runs first.

Results
-------

================================================  =========  =====================================================
case                                              on 1.1     cause
================================================  =========  =====================================================
NRDY, link reset with its last word held, header  fail (4)   the stream still owes ERDY and sends it once the
slots 0 to 3 (F2, F3)                                        link is back, to a host outside flow control
NRDY, link reset 0 to 7 link cycles after its     pass
last word is taken (F2)
data packet with EOB, last word held, slots 0     fail (4)   as for the NRDY, the header had left the header
to 3 (F1, F3)                                                queue, so the EOB counts as received
data packet with EOB, 0 to 7 cycles after (F1)    pass
ERDY, last word held, slots 0 to 3 (F3)           pass       the ERDY is sent again to the waiting host
ERDY, 0 to 7 link cycles after it is taken        fail (4)   sent a second time at 0 to 3 cycles (0 to 2 at
                                                             10 ns), to a host that already left flow control
``reset_sweep``, link reset across an ERDY        fail (3)   the same repeat, 3 of 25 offsets
core reset after NRDY or EOB, word held or 0 to   pass       one ERDY with NumP 1 once enabled, STALL, clear
6 cycles after, slots 0 to 3 (L4)                            halt, traffic from sequence number 0
the same with the owed ERDY lost to a link reset  pass       the ERDY is sent again
payload FIFO, each reset alone, held full and     pass       no stale word, abort or data error, traffic resumes
empty at each pointer (F4)
receive FIFO, each reset alone at each word (F4)  pass       CRC_ERRORS and S_ACK_DROPS stay 0, no answer
================================================  =========  =====================================================

From the bench run of sign-off::

    PASS  design       14 of 14 items passed, 2 s
    OPEN  bench        15 of 17 items passed, 115 s
      fail run/test=reset_sweep: BENCH FAIL stream 0: ERDY outside flow control
           (host state HOST_ACTIVE) (at 145162770)
      fail run/test=ahb_reset,link_reset_flow,core_reset_flow,fifo_resets:
           BENCH FAIL stream 0: ERDY outside flow control (host state HOST_ACTIVE)
           (at 36522770), after: bench: test ahb_reset: 640 checks, 0 failures

From ``+test=link_reset_flow`` alone::

    BENCH FAIL link_reset_flow: NRDY held on ltx, header slot 3: 1 ERDYs where none is owed
    BENCH FAIL link_reset_flow: EOB held on ltx, header slot 3: 1 ERDYs where none is owed
    BENCH FAIL link_reset_flow: ERDY 2 link cycles after acceptance: 1 ERDYs where none is owed
    bench: test link_reset_flow: 97481 checks, 24 failures, 850.9 us

Each wrong ERDY also fails the host's own check, and after a wrong ERDY in an
EOB case the host's answering grant makes the next data packet arrive one
sequence number early, so 24 failures stand for 12 cases. Both failing runs
are listed in ``tb/pending`` with mutants and gatesim, which need every run
to pass.

Run times on one thread: ``link_reset_flow`` 5.5 s (851 us simulated),
``core_reset_flow`` 2.8 s (427 us) and ``fifo_resets`` 7.7 s (1,215 us).
The twelve runs took 9.8 s before the new tests, which stop at the first
failure in the combined run on 1.1.

Pointers reached
----------------

``scripts/reset_pointers.sh`` binds a probe to each crossing FIFO and
records, at every reset, the slot of each pointer before the reset cleared
it. It decides no result. Over the three tests:

==============  ===========  ==========================================================
FIFO            reset        slots reached
==============  ===========  ==========================================================
header queue    link         write and read 0 to 3, the word at the read slot loaded
                             and waiting on ``ltx`` at 0 to 3
header queue    core         read 0 to 3, write 1 to 3, a word waiting at 0 to 2
payload FIFO    link         write, read, empty and word waiting at all 32
payload FIFO    core         read all 32, write and empty 1 to 31, waiting at all but 1
receive FIFO    link         write and read 0 to 7
receive FIFO    core         write 0 to 7, read all but 3
==============  ===========  ==========================================================

Not reached: the header queue's write slot 0 and a word waiting at its wrap
slot 3 under a core reset, the payload FIFO's write slot 0 under a core
reset, and the receive FIFO's read slot 3 under a core reset. The bench
aims at a slot by counting packets and words since the last reset, and
after a core reset that count is off by one against the pointers. The empty
receive FIFO is reached at only three slots, because the core drains it
within a few cycles. The runs were not repeated on netlists, and the
mutant and coverage groups were not run.
