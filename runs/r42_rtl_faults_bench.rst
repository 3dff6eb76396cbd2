r42: the bench on the mended RTL
================================

The locked frames run holds two new cases: ``frame_one_beat_closed`` (the
header-only payload of a one-line frame whose only line has one beat of the
wrong length) and ``drop_event_pairs`` (two counted discards in consecutive
core cycles, 24 rounds). Each bench below is sign-off's own, run with
``signoff run CONFIG --only lock,design,bench``.

Before the fix
--------------

On release 2.1's RTL (commit 927faf8, the locked bench copied in) the
frames run fails on the first case::

    fail run/test=frames: BENCH FAIL stream 0 header-only payload: header flags 0xcf, expected 0xce

With only the line writer's fix applied (84af84d on that commit) it fails on
the second::

    fail run/test=frames: BENCH FAIL frames: IRQ_STATUS[0] still clear after two discards in consecutive core cycles in 10 of 24 rounds

Every other run of the bench passed on both (16 of 17 items).

Reset crossings
---------------

The first version of the reset fix took both FIFO pointers through a
synchronizer and one more register, so that each side would see its flush
no later than any pointer change. The bench then failed three runs on the
response at the ports::

    fail run/test=credit: BENCH FAIL data packet response word 0 came 29 link cycles after the ACK, limit 28
    fail run/test=bank_switch: BENCH FAIL data packet response word 0 came 29 link cycles after the ACK, limit 28
    fail run/test=ahb_reset,link_reset_flow,core_reset_flow,fifo_resets: BENCH FAIL data packet response word 0 came 29 link cycles after the ACK, limit 28

The write pointers lie on the response path (receive FIFO into the core,
header queue and payload FIFO into the link side), and the extra register
cost one core and one link cycle there. The write pointer therefore keeps
its two flops. A word that a write pointer shows just before the flush is
loaded into the read side's output register, whose valid the flush masks
before a reader can take it, so the read side needs the flush at most one
cycle after the pointer. The read pointer, which no response waits for,
keeps the extra register, so the write side sees the flush no later than
the pointer's return to 0.

After the fix
-------------

=====================================  ===============  ===============
bench on commit 8c9afb7                base (79 MHz)    grade (100 MHz)
=====================================  ===============  ===============
runs passed                            17 of 17         17 of 17
``packet_link_cycles``                 131              131
runs' simulated time in all            42 s             53 s
=====================================  ===============  ===============

The base's run reported 17 of 18 items, the one miss being the pending
row of the frames run, which the bench then no longer needed. The rows
were dropped in the next commit. The base's whole sign-off run on these
RTL's first layouts passed crossings (9 of 9), equivalence and slack
before it was stopped for the clock tree (r43).
