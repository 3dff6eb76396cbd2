Burst scheduler rules
=====================

The burst scheduler (``burst_scheduler``) keeps the bulk IN protocol state of
every stream: the sequence numbers, the credit that the host has granted, the
window of sent but unacknowledged packets and the retry point. Every core
cycle it merges at most one acknowledgment from the receive parser and one
completed line from the line writer into that state, picks at most one
packet to launch to the transmit packetizer, and frees the bank of each
payload whose last packet the host has acknowledged.

The credit and sequence update is one register loop of depth one. An
acknowledgment and a launch for the same stream in the same cycle are merged
in that cycle, and the next decision sees the result. These rules were
model-checked before the RTL was written, and the last sections give the
models and what they found.

The protocol terms follow the USB 3.2 Specification, chapter 8 (Protocol
Layer), for bulk IN endpoints. The host grants credit with an ACK transaction
packet whose SeqNum is the next sequence number it expects (so it also
acknowledges every earlier packet) and whose NumP counts the packets it can
accept from SeqNum on. An ACK with the retry bit asks for the packets from
SeqNum on again. Sequence numbers count modulo 32, and at most eight packets
(the maximum burst) are unacknowledged.


Ports
-----

All ports are on ``clk_core``. Pulses last one cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock, synchronized core reset (active low)
   * - ``scan_en``
     - in
     - test enable of the descriptor table's clock gate
   * - ``line_done_valid``, ``line_done_stream[1:0]``, ``line_done_bank[1:0]``, ``line_done_bytes[12:0]``
     - in
     - a line of L bytes is complete in a bank
   * - ``bank_release_valid``, ``bank_release_bank[1:0]``
     - out
     - the last packet of the bank's payload is acknowledged
   * - ``ack_valid``, ``ack_stream[1:0]``, ``ack_seq[4:0]``, ``ack_nump[4:0]``, ``ack_retry``
     - in
     - a decoded ACK for an enabled stream
   * - ``launch_valid``, ``launch_ready``
     - out, in
     - launch handshake, taken when both are high
   * - ``launch_ready_stream``
     - in
     - one bit per stream, registered in the packetizer: the stream has no header waiting, and a header slot and a descriptor slot are free
   * - ``launch_kind[1:0]``
     - out
     - 0 data packet, 1 NRDY, 2 ERDY, 3 STALL
   * - ``launch_stream[1:0]``, ``launch_seq[4:0]``
     - out
     - stream and sequence number of the packet
   * - ``launch_nump[4:0]``
     - out
     - ERDY only: packets ready to send
   * - ``launch_bank[1:0]``, ``launch_packet[2:0]``, ``launch_bytes[10:0]``
     - out
     - data packet: bank, packet index in the payload (0 to 4), data bytes (0 to 1,024)
   * - ``launch_eob``
     - out
     - end of burst
   * - ``cfg_stream_enable``, ``cfg_zlp_enable``, ``cfg_clear_halt``
     - in
     - one bit per stream, ``cfg_clear_halt`` is a pulse
   * - ``stat_halted``, ``stat_next_sequence[4:0]``, ``stat_credit[4:0]``
     - out
     - per stream, for S_STATUS
   * - ``ack_drop_valid``, ``ack_drop_stream[1:0]``
     - out
     - an ACK outside its stream's window was dropped
   * - ``flow_control_ended``, ``erdy_ended``
     - in
     - one bit per stream, from the packetizer: the newest of the stream's packets whose last word the link port accepted since the cycle before was an NRDY or a data packet with EOB, or an ERDY
   * - ``tag_lost``
     - in
     - one bit per stream, a pulse when a link reset's flush ends: the reset lost an NRDY, a data packet with EOB or an ERDY of the stream

The launch outputs are registers. A stream is granted only while its bit of
``launch_ready_stream`` is set and it is not the stream in the launch
register, so each stream has at most one header between the launch register
and the link side of the header queue, and every launch is taken in the cycle
after it is loaded. An ACK on ``ack_valid`` in cycle N that leaves a stream
with no header waiting something to send therefore appears as
``launch_valid`` in cycle N+1, whatever the other streams do. With the
parser's registered output in cycle 1 and the packetizer's three cycles to
the header queue, the header's first word enters the header queue in cycle 5
of the 10 allowed.


Per-stream state
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - register
     - bits
     - reset
     - meaning
   * - head
     - 5
     - 0
     - sequence number of the oldest unacknowledged packet
   * - tail
     - 5
     - 0
     - sequence number of the next new packet (S_STATUS next sequence number)
   * - send
     - 5
     - 0
     - sequence number of the next packet to go out, a resend while it is not tail
   * - credit
     - 5
     - 0
     - packets the host still accepts beyond send
   * - halted
     - 1
     - 1
     - ACKs that grant credit get STALL
   * - ERDY owed
     - 1
     - 1
     - NRDY or a packet with EOB was sent, or the core was reset, and no ERDY since. A link reset that loses one of the stream's NRDY, EOB or ERDY packets sets it to host in flow control
   * - host in flow control
     - 1
     - 1
     - the newest of the stream's NRDY, EOB and ERDY packets that reached the host was an NRDY or an EOB packet, or the core was reset since, and no clear-halt since
   * - NRDY due, STALL due
     - 1 each
     - 0
     - an answer waits for the launch register
   * - line queue
     - 4 x (2 + 13)
     - empty
     - bank and length of each complete line not yet fully launched, oldest first
   * - packet
     - 3
     - 0
     - index of the next new packet of the oldest queued line
   * - descriptors
     - 8 x 17
     - 0
     - bank, packet index, bytes and last flag of each window slot, indexed by sequence number modulo 8

The window holds the packets from head up to tail, at most eight, and the
send pointer always lies between them. Common to all streams are a bank
release queue (one pending bit and stream per bank) and the round-robin
pointer.


Normal operation
----------------

Line done
~~~~~~~~~

A ``line_done`` for an enabled stream appends the bank and line length to the
stream's line queue. The payload is 12 + L bytes and leaves as
ceil((12 + L)/1,024) packets. A payload that is an exact multiple of 1,024
bytes gets one more packet of zero bytes when ``cfg_zlp_enable`` is set, and
that packet takes a window slot and a credit like any other. A line of length
0 is the header-only payload that closes a frame. It is 12 bytes long and
leaves as one packet.

What an ACK does
~~~~~~~~~~~~~~~~

For an ACK with sequence number S, NumP N and retry bit R on a stream that is
enabled and not halted:

1. S must lie in the window, that is S - head <= tail - head modulo 32.
   Otherwise the ACK is dropped, ``ack_drop_valid`` is pulsed and nothing
   else changes.
2. Every packet from head up to S - 1 is retired. Where a retired packet is
   the last of its payload, its bank goes into the release queue. Head
   becomes S.
3. With R set, send becomes S. Without R, send becomes S when S lies beyond
   send, because the host already holds those packets.
4. Credit becomes N - (send - S), or 0 when that is not positive. While the
   stream owes ERDY, an ACK without R that leaves packets unacknowledged
   grants no credit, because the host sent it before it saw the packet with
   EOB.
5. When the credit is not 0 and the stream has nothing to send (no resend
   pending and no queued line), NRDY is due and the credit is set to 0, but
   only if the window is now empty. With packets still unacknowledged the
   ACK keeps its credit and nothing is answered. When the stream has
   something to send, any owed ERDY is cancelled, since the host is asking.

An ACK to a halted stream only sets STALL due, and only when N > 0.

What a launch does
~~~~~~~~~~~~~~~~~~

A stream is eligible when it is enabled, receives no clear-halt in this cycle
and has one of these to send, in this order of priority:

* STALL, when STALL is due.
* NRDY, when NRDY is due.
* ERDY, when one is owed and the stream has something to send, or is halted.
  Its NumP is the number of packets ready, counted over the pending resends
  and the queued payloads with their zero-length packets, at most 8, and at
  least 1.
* A data packet, when the stream is not halted, credit is above 0, and either
  a resend is pending or a line is queued and the window holds fewer than
  eight packets.

A data packet takes its fields from the descriptor at send when send is not
tail (a resend). Otherwise it is the next packet of the oldest queued line.
Its descriptor is written at tail and tail advances, and the line leaves the
queue with its last packet. Send advances and the credit drops by one.

``launch_eob`` is set on a packet of 1,024 bytes that leaves credit while
nothing else is ready to go. The stream is then in flow control, as after
NRDY: its credit is set to 0 and it owes ERDY. A packet that uses up the
credit, a short packet and a zero-length packet never carry EOB.

Merge of both in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Within one cycle the scheduler applies, in this order: the verdict on the
packets lost to a link reset, the release of one queued bank, the ACK, the
choice of stream, the launch, the line done, then clear-halt and disable.
The choice and the launch see the state after the ACK. Only streams with
their ``launch_ready_stream`` bit set and not in the launch register take
part. Among them the stream of this cycle's ACK goes
first, so the response bound holds whatever the other streams do, and round
robin orders the rest. The launch register is loaded only when it is empty or taken in
this cycle, and a stream that is not launched keeps its due answers.

Bank release
~~~~~~~~~~~~

One ACK can retire the last packets of several payloads, so releases wait in
a queue of one bit per bank and leave one a cycle on ``bank_release_*``, the
lowest bank first. A bank is released only by the acknowledgment of the last
packet of its payload, the zero-length packet included.


Special cases
-------------

Retry during a bank switch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each descriptor holds its own bank, so a resend that starts in the last
packets of one payload continues into the first packets of the next in
sequence order, with the same banks, packet indices and lengths as the first
time. Neither bank is released before its last packet is acknowledged, so
both are still owned by the stream.

Window wrap
~~~~~~~~~~~

Sequence numbers wrap from 31 to 0. Every comparison uses distances from head
modulo 32, and the window never exceeds 8, so an ACK within the window is
never mistaken for one outside it. A descriptor slot is the low three bits of
the sequence number.

NRDY and ERDY
~~~~~~~~~~~~~

An ACK that grants credit to a stream with an empty window and nothing ready
is answered with NRDY, and the stream then owes ERDY. A full packet with EOB
leaves the stream owing ERDY in the same way. ERDY goes out as soon as a line
is queued. NRDY is never sent while packets are unacknowledged,
because a retry may still need them and a host in flow control does not
accept them.

Link reset
~~~~~~~~~~

A link reset loses every packet whose last word the link port had not yet
accepted, and what a stream owes afterwards depends on which of its packets
the host missed. The link side counts the last words accepted at the port
(``ltx_valid``, ``ltx_ready`` and ``ltx_last`` high, ``ltx_abort`` low) in a
4-bit count that only the core reset clears, and passes it to the core
Gray-coded through a two-flop synchronizer. The packetizer writes a tag for
every launch into a ring of eight entries: the stream, and whether the
packet is an NRDY or a data packet with EOB, an ERDY, or neither. The tags
from the synchronized count up to the number written belong to packets not
yet known to have ended. There are at most six of them: four in the header
queue and the packetizer's two header stages, which ``launch_ready`` counts
together, one data packet whose header the link side has already taken, and
one for the skew between the read pointer's synchronizer and the count's.

As the count moves, the packetizer reports for each stream the newest ended
tag that names an NRDY, a packet with EOB or an ERDY, and the scheduler keeps
one bit of the host's flow control as the ended packets show it. An ended
NRDY or EOB packet sets it, an ended ERDY clears it, a core reset sets it and
a clear-halt clears it. A credit-granting ACK leaves it alone, because the
ACK may have been sent for an earlier packet before the host received the
EOB packet.

Nothing is accepted at the port while the link domain is in reset, so the
count is final long before the flush of the transmit crossing ends. In the
cycle in which it ends, the packetizer reports on ``tag_lost`` each stream
with a lost tag that names an NRDY, a packet with EOB or an ERDY, and empties
the ring. Such a stream owes ERDY exactly when the bit is set. Deciding by
the first lost tag instead would miss a retry: the first copy of a packet
can reach the host with EOB while the copy sent again is lost, and the host
is then in flow control although the first lost tag is an EOB packet.

A stream with no such tag lost keeps what it owed. Every bit of
``launch_ready_stream`` is still low in that cycle, so no stream is chosen
from the state before the verdict. A launch held in the launch register
through the flush is taken in that cycle, and its tag becomes the first of
the emptied ring. The credit of a stream whose packet with EOB was lost
stays 0 until the host's next ACK, normally the retry after the reset, which
sends the packet again.

A core reset can leave a last word waiting at the port while ``ltx_ready``
is low. That word is not counted when it is taken later, because the core
reset has already cleared the tags.

STALL, core reset and clear-halt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties every window and queue and leaves every stream halted
and owing ERDY. Once firmware enables a stream, that ERDY goes out (NumP 1
when nothing is ready), so a host that was held in flow control by an NRDY
before the reset asks again and receives STALL. A host that was not in flow
control ignores it.

A ``cfg_clear_halt`` pulse clears halted, host in flow control and the owed and due
answers, and restarts head, tail and send at 0 with no credit. Packets still
in the window are retired as by an ACK of every one, so the banks of
payloads whose last packet was launched are released. Queued lines are
kept, and the oldest restarts at its first packet, so payloads completed
while the stream was halted are sent after the clear-halt from sequence
number 0. The stream launches nothing in the cycle of the pulse.

Stream disable
~~~~~~~~~~~~~~

While ``cfg_stream_enable`` is low the stream launches nothing, ignores ACKs
and line dones, and its window and line queue are emptied. Tail and send
return to head, so the sequence number is kept and the unacknowledged
numbers are used again after the stream is enabled. The credit and the NRDY
and STALL due flags are cleared, halted and the owed ERDY are kept. The line
writer frees the stream's banks itself, so pending releases of this stream
are cancelled, and a launch of the stream waiting in the launch register is
withdrawn.


Model checking
--------------

Three Murphi models, checked with rumur, stand in ``model/murphi/``.
``model/murphi/run.sh`` preprocesses each with the C preprocessor, builds the
verifier with ``cc -O2 -mcx16 -pthread`` in ``build/model/``, runs it with 4
threads and a limit of 300 s, and fails on any error, on a verifier that does
not finish and on a log without a verdict. ``run.sh --plants`` checks that
each planted fault below is caught.

The message and pipeline models take the smallest size at which requests
collide: two streams sharing four banks, a window of 2 with sequence numbers
modulo 4, stream 0 writing two lines of two full packets and a zero-length
packet (so its sequence numbers wrap and a window spans two payloads),
stream 1 one line of one short packet, two messages in flight each way. The
flow model keeps the streams, the window and the modulus, and takes two
lines per stream, a header queue of 2 and two ACKs in the receive FIFO.
Modulo 4 is sound for the
design's modulo 32 because every rule depends on sequence numbers only
through distances from head, which are at most the window (2 here, 8 in the
design). Any modulus above the window holds these distances exactly, and a
descriptor slot is the sequence number modulo the window in both.

Model of the messages (``messages.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host and the device exchange messages over two ordered channels. Each
device step is atomic. The host grants credit, acknowledges every packet,
asks for a resend of any packet (a corrupted packet), discards packets out of
sequence, follows NRDY, ERDY and STALL, and clears the halt. One fault can
happen in a run: a core reset, a link reset (both channels emptied), or a
stream disabled and enabled again. The model checks:

* bank ownership: a stream launches only from a bank it owns that still
  holds the line of the descriptor, and releases a bank only after the host
  has received every packet of its line
* data and order: the host receives each packet of each line exactly once and
  in order, with gaps only for lines written before a reset or a disable
* credit: no data packet arrives beyond the credit that the host granted
* unexpected messages: NRDY without a request, ERDY outside flow control
  (except after a reset), STALL only while halted
* the window never exceeds its depth, and the cap of banks per stream holds
* deadlock: from every reachable state, once faults have stopped, a state is
  reachable in which every written line was delivered or lost to a reset, all
  windows are empty and all banks are free (a rumur liveness property, so the
  host is taken to be fair)

Model of the pipeline (``pipeline.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One rule is one core cycle of the scheduler with all its tables: head, tail,
send, credit, the NRDY due and ERDY owed flags, the descriptors, the line
queue, the launch register with ``launch_ready``, the bank release queue and
the round-robin pointer. The parser and the line writer each hold one
registered event, so an ACK, a line done and a launch meet in every
combination, and only the bypass that the plan states exists: the cycle's ACK
is merged before the choice of stream. The same host checks the same
properties, and an assertion checks the response bound (an acknowledged
stream with something to send is launched in its cycle when the launch
register is free). Resets, halts and disables are left to the message model.

Model of flow control across resets (``flow.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This model leaves out banks and line contents and follows the flow control
through both resets. Each line is one packet, either full (1,024 bytes, so it
can carry EOB) or short (a header-only payload or a short line). A launched
header packet goes into the header queue, where each stream has at most one
header waiting. The link side takes the oldest into the port, and in a later
step the port accepts its last word, which is when the host receives it. Any
number of steps can pass in between, as with ``ltx_ready`` held low, and a
data packet's payload is lost with it. ACKs wait in the receive FIFO.

The link reset and the core reset can each come at any step. The link reset
empties the header queue, the port and the receive FIFO. The core keeps, per
stream, its NRDYs, data packets with EOB and ERDYs whose last word has not
been accepted, and one bit of the host's flow control as the accepted packets
show it. An NRDY or a data packet with EOB that ends sets the bit, an ERDY
that ends clears it, a core reset sets it and a clear halt clears it. A
credit-granting ACK leaves it alone. At a link reset a stream that lost any
of these packets owes ERDY exactly when its bit is set, and a stream that
lost none keeps what it owed, as the Flow control section of *Ports, packets
and registers* gives. The model resolves the reset in the step of the reset,
so a clear halt in the resolution cycle is the same as one in the next step.
The count of packet ends is taken to be exact, so the model does not cover
the instant left open when ``rst_link_n`` falls within the setup time of a
``clk_link`` edge. The core reset empties the same queues and leaves every
stream halted and owing ERDY. The stream of a merged ACK launches before the
next ACK is merged, which is the response bound.

A full packet holds the port for at least 131 link cycles, while a stream
whose header has been taken launches its next header within a few core
cycles. The model therefore holds the last word of a full data packet while
its stream can launch, if it could already launch when the link side took
that packet's header. This assumes:

* ``launch_ready_stream`` follows the taken header within the three core
  cycles of the read pointer's synchronizer
* the scheduler then launches the stream within a few core cycles, whatever
  the other streams do, because the launch register is taken in the cycle
  after it is loaded
* a header slot and a descriptor slot are free, which holds because each
  stream has at most one header waiting

A stream that becomes ready only after its header was taken (a retry merged
in the last cycles of the packet, for example) is not held. ``UNTIMED``
removes the hold.

The host enters flow control on an NRDY or a data packet with EOB, and
leaves it on an ERDY, after which it sends an ACK that grants credit. It may
also ask again on its own while in flow control, with an ACK that grants
credit, and then ignores the next ERDY. It acknowledges a packet with EOB
with NumP 0. It asks for a corrupted packet again, and after a reset it may
time out a request that got no answer and send it again with retry, once the
device has nothing more to send. The model checks:

* a host in flow control always has its ERDY: once nothing of the stream is
  in the queues or the port and the stream has nothing to launch, a host in
  flow control finds the stream owing ERDY (invariant)
* no ERDY reaches a host that is not in flow control. Two are allowed: the
  ERDY that a core reset leaves owed, which every stream sends whether or not
  its host was in flow control (it is the only one a halted stream sends),
  and one ERDY to a host that asked again on its own
* no NRDY reaches a host without a request, and no data packet arrives
  beyond the host's credit

Two resets, link or core, two ACKs with retry and one request in flow
control are allowed per run (``FAULTS``, ``RETRY_LIMIT``, ``EARLY_ASKS``).
At this full size the model passed 74 million states without finishing in
five minutes, so the full size runs with ``HOST_WAITS_FOR_ERDY`` (no request
in flow control) and the host that asks again runs with ``ONE_RETRY``.
``WINDOW3`` and ``LINES3`` raise the window to 3 and the lines per stream to
3.

Results
~~~~~~~

Figures from one run of ``model/murphi/run.sh`` and one of
``run.sh --plants`` on the project's build machine, rumur 2025.02.02, 4
threads. The step counts of the traces below come from the same runs and can
differ between runs, since the threads race to the first error.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - model
     - states
     - time
     - result
   * - messages
     - 6,394,521
     - 137 s
     - no error
   * - pipeline
     - 904,763
     - 22 s
     - no error
   * - flow, ``HOST_WAITS_FOR_ERDY``
     - 23,984,187
     - 89 s
     - no error
   * - flow, ``ONE_RETRY``
     - 51,907,434
     - 212 s
     - no error
   * - flow
     - over 74,000,000
     - 300 s
     - not finished
   * - flow, ``WINDOW3``, ``HOST_WAITS_FOR_ERDY``
     - 8,426,299
     - 32 s
     - ERDY outside flow control (counterexample C3)
   * - flow, ``WINDOW3``, ``HOST_WAITS_FOR_ERDY``, ``ALLOW_STRAY_ERDY``
     - 59,523,606
     - 268 s
     - no error
   * - flow, ``UNTIMED``, ``HOST_WAITS_FOR_ERDY``
     - 1,029,511
     - 3 s
     - missing ERDY (counterexample C1)

Only the first four rows are part of ``run.sh``. The others are run with
their switches, for example ``run.sh flow:WINDOW3+HOST_WAITS_FOR_ERDY``.

The message and pipeline models abstract EOB away, together with the flow
control that it starts and the per-stream ready bits of the packetizer,
which the flow model covers. Also left out of those two models: the third
stream, windows of more than two and the payloads of up to five packets
(covered by the unit bench), the exact line
lengths and packet sizes, the ERDY NumP value, the ERDY owed again after a
link reset (the message model's host leaves flow control after a link reset
instead), the header-only payload, clear-halt on a stream that is
not halted, and a disable with messages in flight (the model disables only a
quiet stream). More than one fault in a run was cut to keep the check under
five minutes. The host's transaction timeout is modelled only after a reset.

The flow model leaves out banks, data order, the ERDY's NumP value, the
third stream, stream disable (after a core reset it enables the streams at
once, so no ACK is discarded for a disabled stream), the launch register and
the packetizer's latency apart from the hold above, and a host that leaves
flow control without an ERDY or its own request. Also left out:

* the host's request in flow control at the full size with two retries, and
  at window 3
* an EOB packet after an unacknowledged packet at a window of 2, because it
  needs a NumP above the window. So rule 4 of What an ACK does (an ACK sent
  before the host saw the EOB grants nothing) and an ACK for an earlier
  packet merged after the ERDY's launch are reached only at window 3, and
  the second needs three lines as well
* window 3 without ``ALLOW_STRAY_ERDY``, which stops at counterexample C3
  before the rest of the space is searched

Assumptions on the host
~~~~~~~~~~~~~~~~~~~~~~~

The models had to fix these host behaviours, and the rules above depend on
them:

* The host never withdraws credit. An ACK's SeqNum + NumP is never below that
  of the host's previous ACK for the stream, a retry included, except the ACK
  of a data packet with EOB, which has NumP 0.
* After a core or link reset the host may time out a request that got no
  answer and repeat it as a retry. In the message model it may also leave
  flow control after a link reset and ask again, while in the flow model it
  may ask again in flow control at any time. Its timeout is far longer than
  the scheduler's response, so it never times out while an answer is still
  due.
* A host in flow control accepts a second NRDY. In the message model a host
  that saw a reset ignores an ERDY outside flow control, and the flow model
  allows only the two ERDYs given above.
* ClearFeature(ENDPOINT_HALT) is issued only after the STALL has been
  received, and the host sends no ACK to the stream until firmware has
  cleared the halt.

Counterexamples and the rules they produced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below was found by the message model on an earlier
version of the rules, and each is kept as a switch that restores the old
rule (``run.sh -D NAME messages``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - switch
     - counterexample
     - rule
   * - ``PLANT_NO_SEND_BUMP``
     - A retry ACK crosses a good packet on the link. The host's next ACK then
       lies beyond the rewound send pointer, the credit is computed from a
       negative distance and send leaves the window (30 steps, invariant
       "window within its depth").
     - An ACK beyond send moves send to it.
   * - ``PLANT_NRDY_IN_FLIGHT``
     - NRDY answers an ACK while the last packet is still unacknowledged. The
       host asks for that packet again, then takes the NRDY and enters flow
       control, and the resend arrives with no credit (18 steps, "data packet
       beyond the granted credit").
     - NRDY only with an empty window.
   * - ``PLANT_NO_RESET_ERDY``
     - The host is in flow control after an NRDY when the core is reset. A
       line written afterwards is never asked for, since the halted stream
       sends nothing (17 steps, liveness violated).
     - After a core reset every stream owes ERDY and sends it when enabled.

The remaining planted faults show that each model catches a wrong scheduler.
They are switches of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 20 22 36 22

   * - model
     - switch
     - fault
     - caught by
   * - messages
     - ``PLANT_EARLY_FREE``
     - bank freed on the acknowledgment of its first packet
     - "bank released before its line was received", 6 steps
   * - pipeline
     - ``PLANT_EARLY_FREE``
     - the same
     - the same, 11 steps
   * - pipeline
     - ``PLANT_STALE_CREDIT``
     - credit of a same-cycle ACK written without the launch's decrement
     - "data packet beyond the granted credit", 9 steps
   * - pipeline
     - ``PLANT_LATE_ACK``
     - stream chosen from the registered state, before the merge
     - "acknowledged stream not launched in its cycle", 4 steps
   * - flow
     - ``PLANT_ACK_EVENT``
     - the host's ACK tells the stream that its NRDY, EOB or ERDY arrived
     - "host in flow control has its ERDY", 6 steps (an NRDY, which the
       host never acknowledges)
   * - flow
     - ``PLANT_READ_POINTER_EVENT``
     - the header leaving the header queue tells it, the release 1.1 rule
     - the same, 9 steps
   * - flow
     - ``PLANT_NRDY_KEPT``
     - a lost NRDY counts as received (F2)
     - "ERDY outside flow control", 15 steps
   * - flow
     - ``PLANT_EOB_KEPT``
     - a lost data packet with EOB counts as received (F1)
     - the same, 13 steps
   * - flow
     - ``PLANT_ERDY_FORGOTTEN``
     - a lost ERDY counts as received
     - "host in flow control has its ERDY", 8 steps
   * - flow
     - ``PLANT_CORE_RESET_CLEARS_OWED``
     - a core reset clears the owed ERDY (review row L4)
     - the same, 6 steps
   * - flow
     - ``PLANT_EOB_KEEPS_CREDIT``
     - after EOB the stream keeps its credit and sends data ahead of ERDY
     - "data packet beyond the granted credit", 11 steps
   * - flow
     - ``PLANT_NRDY_ON_ZERO``
     - an ACK with NumP 0 to an empty stream is answered with NRDY
     - "NRDY without a request", 15 steps
   * - flow
     - ``PLANT_FIRST_LOST``
     - the first lost NRDY, EOB or ERDY of a stream decides, the previous rule
     - "host in flow control has its ERDY", 28 steps
       (counterexample C2)
   * - flow
     - ``PLANT_ACK_CANCELS``
     - a credit-granting ACK taken after the ERDY's launch cancels the ERDY
       owed again
     - the same, 20 steps

The flow plants run at the full size with ``HOST_WAITS_FOR_ERDY``, except
``PLANT_ACK_CANCELS``, which needs an ACK for an earlier packet merged after
the ERDY's launch. It runs with ``WINDOW3``, ``LINES3``, ``ONE_RETRY``,
``HOST_WAITS_FOR_ERDY`` and ``ALLOW_STRAY_ERDY``, and at the full size it
is not caught. Its trace: ACK (0, 3), packet 0 short and packet 1 full with
EOB. A line completes, the host's ACK (1, 2) for packet 0 is merged after
the ERDY's launch, the host receives packet 1 and enters flow control, and
a link reset loses the ERDY.

Counterexamples of the flow model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three counterexamples start from a retry or a reset that leaves a data
packet with EOB in flight twice or out of sequence. Each trace is a bench
case.

* C1, retry crossing EOB, closed by timing (``UNTIMED``, 21 steps).
  ACK (0, 2), and packet 0 goes out short. A link reset drops the host's
  ACK (1, 1), and the host times out and sends ACK (1, 2) with retry. A
  full line completes, and packet 1 goes out on the last credit, without
  EOB. It arrives corrupted, so the host sends a second retry. The first
  retry is merged and packet 1 is sent again with EOB, and the second is
  merged while the second copy waits in the header queue. It gives the
  stream packet 1 to send again, so the owed ERDY is cancelled. The second
  copy reaches the host with EOB, the host enters
  flow control and sends ACK (2, 0), which is merged before packet 1 is
  sent a third time, and nothing is owed. In the design the third copy is
  launched within a few core cycles of the second copy's header being
  taken, about 130 link cycles before its last word, and it carries EOB
  again. With the hold the model passes.
* C2, second link reset across the resend, closed by the rule
  (``PLANT_FIRST_LOST``). As C1 up to the third copy, which is launched
  with EOB while the second copy is at the port. The host receives the
  second copy and enters flow control, and a link reset then loses the
  third copy together with the ACK (2, 0). Under the first-lost rule the
  stream owes no ERDY. The host flow-control bit was set by the second
  copy, so the stream now owes it.
* C3, ERDY to a host that discarded an EOB packet, open (window 3,
  29 steps). ACK (0, 3) on stream 1, and packet 0 goes out short. A link
  reset loses packet 0 in the header queue. A full line completes, and
  packet 1 goes out with EOB on the credit left. Its last word is
  accepted, so the bit is set, but the host discards it because it still
  waits for packet 0. The host times out and sends ACK (0, 3) with retry,
  and packets 0 and 1 are sent again, packet 1 with EOB. Packet 0 arrives
  corrupted and the host's retry cancels the owed ERDY, then a second link
  reset loses packet 1's second copy. The bit is set, so the stream owes
  ERDY, and the ERDY reaches a host that is not in flow control and did not
  ask again. The specification allows no such ERDY. A missing ERDY is not
  possible here, so ``ALLOW_STRAY_ERDY`` lets the host ignore it, and with
  it window 3 passes.

Bench tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule above is to be covered at the ports by the top-level testbench:

* Resend pointer: with a payload of three packets launched and unacknowledged
  from sequence number S, a retry ACK for S, then at once an ACK for S + 2
  with credit. The next data packets are S (already launched) and S + 2, and
  no packet S + 1 is sent again.
* NRDY with packets in flight: one payload of two packets, ACK (S, NumP 2),
  then ACK (S + 1, NumP 2) before the second packet is acknowledged. No NRDY
  may follow. A retry for S + 1 resends it, and only the ACK for S + 2 with
  credit is answered by NRDY.
* Core reset in flow control: NRDY on a stream, a core reset, then the stream
  is enabled again. ERDY (NumP 1) must appear, the host's ACK gets STALL, and
  after clear-halt a new line is delivered from sequence number 0.
* Bank release: with zero-length packets enabled and L = 1,012, the bank is
  released only after the ACK of the zero-length packet.
* Credit merge: an ACK for a stream in the same cycle as that stream's launch
  (``launch_ready`` high, credit 1). The packets sent never exceed the new
  ACK's NumP counted from its SeqNum.
* Response bound: an ACK that grants credit to a stream with a complete line,
  while another stream is bursting, gives ``launch_valid`` for the
  acknowledged stream in the next cycle when the launch register is free.
* Link reset across NRDY and EOB: an NRDY, and separately a full packet with
  EOB, with ``ltx_ready`` held low on the last word when ``rst_link_n`` is
  asserted. No ERDY may follow. The same with ``ltx_ready`` high on the last
  word one edge before the reset, after which the ERDY must follow when a
  line completes.
* Link reset across ERDY: an ERDY waiting at the port when the link reset
  comes is sent again, also when an ACK that grants credit was taken after
  its launch. With a clear halt taken after its launch it is not.
* ACK after the ERDY's launch: the trace of ``PLANT_ACK_CANCELS`` above,
  after which the ERDY must be sent again.
* Counterexamples C1 and C2, step by step as traced, after which the host
  in flow control receives its ERDY, and C3, whose expected outcome waits
  for the specification.
