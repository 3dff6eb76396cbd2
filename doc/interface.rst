Ports, packets and registers
============================

usb3_video takes image lines from the pixel bus, stores each in one of four
banks and sends it to the host as one video payload over bulk IN endpoints,
one endpoint per stream. The link transmit and receive ports carry USB 3
packets as 64-bit words, and the AHB-Lite port holds the configuration and
status. This note gives everything that can be seen at the ports, so that
the design can be verified from it. The burst scheduler's detailed rules are
in *Burst scheduler rules*, and this note gives only their effect at the
link ports.

The parameter ``NUM_STREAMS`` (1 to 3) sets the number of streams, and the
design is built with three. A stream number is 2 bits wide everywhere.


Ports
-----

Every pixel and link port is registered at the edge with no logic in front
of the register or behind it.

Clocks and resets
~~~~~~~~~~~~~~~~~

================  =========  =====  =======================================
port              direction  width  meaning
================  =========  =====  =======================================
``clk_core``      in         1      core clock, 79 MHz (12.658 ns)
``rst_core_n``    in         1      core reset, active low
``clk_link``      in         1      link clock, 62.5 MHz (16.000 ns)
``rst_link_n``    in         1      link reset, active low
``clk_fabric``    in         1      fabric clock, 50 MHz (20.000 ns)
``rst_fabric_n``  in         1      AHB-Lite bus reset, active low
================  =========  =====  =======================================

The 100 MHz speed grade runs ``clk_core`` at 10.0 ns and is otherwise the
same. Limits counted in core cycles hold in both grades.

The three clocks are asynchronous to each other. All resets are asserted
asynchronously. ``rst_core_n`` and ``rst_link_n`` are released through a
two-flop synchronizer in their own domain. ``rst_fabric_n`` must be released
in step with ``clk_fabric`` and is used as it is.

Pixel bus (AXI4-Stream slave, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ===========================================
port                direction  width  meaning
==================  =========  =====  ===========================================
``pix_tvalid``      in         1      beat valid
``pix_tready``      out        1      beat taken when high together with valid
``pix_tdata``       in         64     pixel bytes, byte 0 of the beat in lane 0
``pix_tkeep``       in         8      valid byte lanes
``pix_tlast``       in         1      last beat of a line
``pix_tuser``       in         1      start of frame, sampled on a line's first beat
``pix_tdest``       in         2      stream number, sampled on a line's first beat
==================  =========  =====  ===========================================

Link transmit (``clk_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =========  =====  ===============================================
port           direction  width  meaning
=============  =========  =====  ===============================================
``ltx_valid``  out        1      word valid
``ltx_ready``  in         1      word taken when high together with valid
``ltx_data``   out        64     packet bytes 8k to 8k+7 of word k
``ltx_be``     out        8      valid byte lanes
``ltx_first``  out        1      first word of a packet
``ltx_last``   out        1      last word of a packet
``ltx_abort``  out        1      packet cut short, only together with ``ltx_last``
=============  =========  =====  ===============================================

Link receive (``clk_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =========  =====  ======================================
port           direction  width  meaning
=============  =========  =====  ======================================
``lrx_valid``  in         1      word valid
``lrx_ready``  out        1      word taken when high together with valid
``lrx_data``   in         64     packet bytes, as on the transmit side
``lrx_be``     in         8      valid byte lanes, not used
``lrx_first``  in         1      first word of a packet
``lrx_last``   in         1      last word of a packet
=============  =========  =====  ======================================

AHB-Lite slave and interrupt (``clk_fabric``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  ============================================
port               direction  width  meaning
=================  =========  =====  ============================================
``ahb_hsel``       in         1      slave select
``ahb_haddr``      in         12     byte address
``ahb_htrans``     in         2      transfer type, NONSEQ and SEQ start a transfer
``ahb_hwrite``     in         1      write when high
``ahb_hsize``      in         3      transfer size, only 3'b010 (32 bits) is defined
``ahb_hwdata``     in         32     write data
``ahb_hready``     in         1      previous transfer complete
``ahb_hreadyout``  out        1      this slave's transfer complete
``ahb_hrdata``     out        32     read data
``ahb_hresp``      out        1      ERROR when high
``irq``            out        1      interrupt, active high, from a register
=================  =========  =====  ============================================

Scan ports
~~~~~~~~~~

===============  =========  =====  ===============================================
port             direction  width  meaning
===============  =========  =====  ===============================================
``scan_mode``    in         1      test mode, low in functional operation
``scan_en``      in         1      shift enable, low in functional operation
``scan_in``      in         8      chain inputs
``scan_out``     out        8      chain outputs, tied low in RTL and connected by the flow
===============  =========  =====  ===============================================


Pixel bus
---------

A line is the beats from a beat after ``pix_tlast`` (or the first beat after
reset) up to and including the next beat with ``pix_tlast``. Its stream is
``pix_tdest`` of its first beat, and it starts a frame when ``pix_tuser`` is
high on its first beat. Both are ignored on the other beats.

``pix_tkeep`` must be 8'hFF on every beat of a line but the last. On the last
beat it holds one to eight ones contiguous from lane 0. The line's length L is
8 times the number of beats before the last, plus the ones in the last
``pix_tkeep``. A line that breaks the ``pix_tkeep`` rule is discarded as a
length mismatch.

``pix_tready`` follows the standard handshake, and no beat is taken while
``pix_tready`` is low. The bus runs at one beat per cycle whenever a
bank is available, and a discarded line is taken at one beat per cycle.


Link framing
------------

Byte k of a packet travels in ``ltx_data[8*(k%8)+7 : 8*(k%8)]`` of word k/8,
so byte 0 is in lane 0 of word 0. Multi-byte fields are little endian, as on
the bus. ``ltx_first`` marks word 0 and ``ltx_last`` the final word.
``ltx_be`` is 8'hFF on every word but the last, where it marks the valid bytes
contiguous from lane 0. The receive side uses the same byte order.

Once ``ltx_valid`` is high, the word and its flags stay unchanged until
``ltx_ready`` takes them. Once word 0 of a packet is taken, ``ltx_valid`` stays
high in every cycle up to and including the final word, so a packet never has
a gap. Gaps occur only between packets, and a packet is cut short only by a
reset (see Abort and Resets).

Header packets
~~~~~~~~~~~~~~

Transaction packets, data packet headers and timestamp packets are header
packets of 16 bytes in two words:

============  ==========================================================
bytes         contents
============  ==========================================================
0 to 11       packet header, DWORD 0 in bytes 0 to 3, DWORD 1 in 4 to 7,
              DWORD 2 in 8 to 11
12 and 13     CRC-16 of bytes 0 to 11, low byte in byte 12
14 and 15     link control word, sent as zero (the link layer fills it)
============  ==========================================================

NRDY, ERDY and STALL leave as two-word packets with ``ltx_be`` = 8'hFF on both
words.

Data packets
~~~~~~~~~~~~

A data packet is one ltx packet. Words 0 and 1 carry the data packet header.
The data bytes start in lane 0 of word 2 and are followed directly by the
4-byte CRC-32 of the data bytes. A packet of n data bytes therefore has
2 + ceil((n + 4) / 8) words, and its last word has (n + 4 - 1) % 8 + 1 valid
bytes. A full packet of 1,024 bytes is 131 words, and its last word has
``ltx_be`` = 8'h0F.

A zero-length data packet is the data packet header and one word that holds
the CRC-32 of no bytes (32'h0000_0000) in lanes 0 to 3, with
``ltx_be`` = 8'h0F. The public material we could read does not show whether
the USB 3 specification requires this CRC for a zero-length payload, so the
design follows the rule for any other length.

Abort
~~~~~

A packet is open on the link from the cycle its word 0 is taken until its
final word is taken. If a core reset empties the transmit crossing while a
packet is open, the link side first completes the word it is presenting and
then presents one closing word with ``ltx_abort`` = 1, ``ltx_last`` = 1,
``ltx_first`` = 0, ``ltx_be`` = 8'h00 and ``ltx_data`` = 0. A word 0 that
waits at the port when the core reset comes is still offered, and the
closing word follows it. ``ltx_abort`` is never high at any other time.

Receive side
~~~~~~~~~~~~

The receive side keeps two-word packets (``lrx_first`` on word 0,
``lrx_last`` on word 1). It checks the CRC-16 over bytes 0 to 11 and ignores
bytes 14 and 15 and ``lrx_be``. A packet of any other length is discarded
whole without a CRC check. Words that arrive before the first ``lrx_first``,
or after a discarded word up to the next ``lrx_first``, are discarded.

A two-word packet with a bad CRC-16 is counted in CRC_ERRORS and discarded.
A good one is used only if it is an ACK for one of our endpoints or an
isochronous timestamp packet. Other packets are discarded without
being counted. An ACK is ours when its device address equals DEVICE, its
direction bit is 1 (IN) and its endpoint number equals the endpoint number of
an enabled stream. If two enabled streams have the same endpoint number, the
lower stream number takes the ACK, and firmware must not program this.

``lrx_ready`` is low only while a reset is in effect (see Resets) or while the
receive FIFO is full. The core drains the FIFO faster than the link fills it,
so the FIFO is not expected to fill, but the link layer must honour
``lrx_ready`` in every cycle.


Packet formats
--------------

The layouts below follow *Universal Serial Bus 3.2 Specification*, chapter 8
"Protocol Layer": section 8.3 for the fields common to all header packets,
section 8.5.1 for ACK, 8.5.2 for NRDY, 8.5.3 for ERDY, 8.5.5 for STALL, 8.6
for the data packet header and 8.7 for the isochronous timestamp packet. Only
the fields that the design sends or reads are listed. Bits not listed are
sent as 0 and ignored on receipt.

DWORD 0 of a transaction packet or data packet header:

==========  ======  ========================  ===============================
DWORD bits  bytes   field                     value sent
==========  ======  ========================  ===============================
4:0         0       type                      5'b00100 TP, 5'b01000 DPH
24:5        0 to 3  route string              0
31:25       3       device address            DEVICE[6:0]
==========  ======  ========================  ===============================

ACK (read)
~~~~~~~~~~

==========  =============  =======================  ==========================
DWORD bits  byte and bits  field                    use
==========  =============  =======================  ==========================
DW0 4:0     0 [4:0]        type                     must be 5'b00100
DW0 31:25   3 [7:1]        device address           must equal DEVICE
DW1 3:0     4 [3:0]        subtype                  must be 4'b0001
DW1 6       4 [6]          retry (Rty)              ``ack_retry``
DW1 7       4 [7]          direction                must be 1
DW1 11:8    5 [3:0]        endpoint number          selects the stream
DW1 20:16   6 [4:0]        number of packets        ``ack_nump``
DW1 25:21   6 [7:5], 7     sequence number          ``ack_seq``, bits 2:0 in
            [1:0]                                   byte 6
==========  =============  =======================  ==========================

The host error, TP follows, transfer type, stream ID and packets pending
fields are ignored.

NRDY, ERDY and STALL (sent)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =============  ===================  ===============================
DWORD bits  byte and bits  field                value sent
==========  =============  ===================  ===============================
DW1 3:0     4 [3:0]        subtype              4'b0010 NRDY, 4'b0011 ERDY,
                                                4'b0101 STALL
DW1 7       4 [7]          direction            1 (IN)
DW1 11:8    5 [3:0]        endpoint number      S_CTRL[11:8] of the stream
DW1 20:16   6 [4:0]        number of packets    ERDY only, see Flow control
DW2 31:0    8 to 11        stream ID and rest   0
==========  =============  ===================  ===============================

Data packet header (sent)
~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =============  ===================  ===============================
DWORD bits  byte and bits  field                value sent
==========  =============  ===================  ===============================
DW1 4:0     4 [4:0]        sequence number      packet's sequence number
DW1 6       4 [6]          end of burst (EOB)   see Flow control
DW1 7       4 [7]          direction            1 (IN)
DW1 11:8    5 [3:0]        endpoint number      S_CTRL[11:8] of the stream
DW1 15      5 [7]          setup                0
DW1 31:16   6 and 7        data length          n, 0 to 1,024
DW2 31:0    8 to 11        stream ID and rest   0
==========  =============  ===================  ===============================

Isochronous timestamp packet (read)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===================================  ================================
DWORD bits  field                                use
==========  ===================================  ================================
DW0 4:0     type                                 must be 5'b01100
DW0 31:5    isochronous timestamp                ``itp_timestamp[26:0]``
DW0 18:5    timestamp bits 13:0, bus interval    bits 13:3 go to the source clock
            counter (125 us intervals)           field of the payload header
DW0 31:19   timestamp bits 26:14, delta          not used
==========  ===================================  ================================

The device address is not checked, and DWORD 1 and 2 are ignored.

Video payload header (sent)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each payload starts with the 12-byte header of *USB Device Class Definition
for Video Devices*, section 2.4.3.3 "Video and Still Image Payload Headers".
It occupies data bytes 0 to 11 of the payload's first packet.

======  ======  ====================  ==============================================
byte    bits    field                 value
======  ======  ====================  ==============================================
0       7:0     header length         8'h0C
1       0       FID                   frame ID of the line's frame
1       1       EOF                   1 on the line that completes S_FRAME lines
                                      and on a header-only payload
1       2       PTS present           1
1       3       SCR present           1
1       4       reserved              0
1       5       still image           0
1       6       ERR                   see Lines and frames
1       7       end of header         1
2 to 5  31:0    presentation time     source clock count at the frame's start
6 to 9  31:0    source time clock     source clock count at the line's start
10, 11  10:0    SOF counter           bus interval counter bits 13:3 of the last ITP
10, 11  15:11   reserved              0
======  ======  ====================  ==============================================

Byte 1 is therefore 8'h8C with FID, EOF and ERR added. The SOF counter of the
class counts 1 ms frames, and the ITP's bus interval counter counts 125 us
intervals, so its upper eleven bits are used. Before the first ITP after a
core reset the field is 0.


CRC definitions
---------------

Both CRCs are defined in *Universal Serial Bus 3.2 Specification*, section
7.2.1.1.2 "Packet Header" (CRC-16) and section 7.2.1.2 "Data Packet Payload
Structure" (CRC-32).

=================  ===========================  ============================
property           CRC-16, header packets       CRC-32, data packet payload
=================  ===========================  ============================
polynomial         16'h100B                     32'h04C1_1DB7
initial value      16'hFFFF                     32'hFFFF_FFFF
input              bytes 0 to 11                data bytes 0 to n-1
bit order          bit 0 of each byte first     bit 0 of each byte first
result             remainder bit-reversed and   remainder bit-reversed and
                   inverted                     inverted
placement          bytes 12 (bits 7:0) and 13   4 bytes after the data, bits
                                                7:0 first
=================  ===========================  ============================

In the usual reflected form the CRC-16 shifts right with 16'hD008 and the
CRC-32 with 32'hEDB8_8320, and both are inverted at the end. The CRC-32 is
the same as that of Ethernet.

Check values (computed with a short Python script of the definitions above):

* CRC-16 of the data packet header with device address 5, endpoint 1,
  sequence number 3, EOB 0 and length 1,024, whose bytes 0 to 11 are
  ``08 00 00 0A 83 01 00 04 00 00 00 00``, is 16'h4A24, so byte 12 is 8'h24
  and byte 13 is 8'h4A.
* CRC-16 of the ACK from device address 5, endpoint 1, sequence number 3,
  8 packets, retry 0, direction IN, whose bytes are
  ``04 00 00 0A 81 01 68 00 00 00 00 00``, is 16'h3051.
* CRC-32 of the nine bytes ``31 32 33 34 35 36 37 38 39`` is 32'hCBF4_3926,
  sent as ``26 39 F4 CB``. The CRC-32 of no bytes is 32'h0000_0000.


Transfers
---------

A video payload is one line: the 12-byte header followed by the line's L
bytes, P = 12 + L bytes in all. It is sent as one transfer of
ceil(P / 1,024) data packets. Every packet but the last carries 1,024 bytes,
and the last carries the rest. Packet 0 carries the header and the first
1,012 line bytes. P is at most 4,108, so a payload has at most five packets. A header-only
payload (see Lines and frames) has P = 12 and is one data packet of 12
bytes.

When P is an exact multiple of 1,024 and zlp enable (S_CTRL[1]) is set, the
payload is followed by a zero-length data packet. It takes a sequence number,
a window slot and a credit like any other packet, and the payload's bank is
freed only when it is acknowledged. With the bit clear such a payload ends by
its length, because firmware gives the host P as the maximum payload transfer
size.

Flow control
~~~~~~~~~~~~

Each stream keeps a 5-bit sequence number that counts modulo 32 and a window
of at most eight sent but unacknowledged packets. The terms and the host's
side follow *Universal Serial Bus 3.2 Specification*, chapter 8 "Protocol
Layer", for bulk IN endpoints. The rules seen at the ports are these:

* An ACK whose sequence number lies within the stream's window (from the
  oldest unacknowledged packet to the next new one, both included)
  acknowledges every packet before it. An ACK outside the window is dropped
  and counted in S_ACK_DROPS, and it sets IRQ_STATUS[1].
* An ACK grants credit when its number of packets (NumP) is above 0. The
  host then accepts the packets with sequence numbers from the ACK's
  sequence number up to NumP - 1 beyond it, and the stream sends no data
  packet outside that range or outside its window. An ACK's NumP is at most
  8, the maximum burst.
* An ACK with retry set asks for the packets from its sequence number on
  again. They are sent again in order with the same sequence numbers, data
  and CRC-32, and their EOB bit (and so their CRC-16) follows the rule below
  at the time each is sent again. A later ACK without retry whose sequence
  number lies beyond the next packet to be sent again moves the resend point
  up to that number, because the host already holds the packets before it.
* An ACK that grants credit is answered with NRDY when, after the ACK, the
  stream's window is empty and it has no packet ready to send. While packets
  are still unacknowledged such an ACK gets no answer and its credit is
  kept, because a retry may still need those packets and a host in flow
  control would not accept them.
* A data packet has EOB set when its data length is 1,024 bytes, credit is
  left after it, and the stream has no further packet ready to send. The
  stream has then sent fewer packets than the host asked for, so the
  endpoint is in flow control. It gives up the credit that is left and sends
  no data packet until the host's next ACK.
* A packet that uses up the credit exactly has EOB clear, and so does every
  short packet and every zero-length packet. The host stops asking after
  the last packet of its credit anyway, and a short packet ends its
  transfer.
* A stream that has sent NRDY, or a data packet with EOB, sends ERDY as soon
  as it has a packet ready to send, unless an ACK that leaves the stream
  credit (*Burst scheduler rules*, What an ACK does, step 4) comes first.
  ERDY's number of packets counts the packets to be sent again and
  the packets of complete payloads not yet sent, zero-length packets
  included, with at most 8 and at least 1.
* A halted stream answers each ACK that grants credit with STALL, and an
  ACK with NumP 0 gets no answer. ACKs to a halted stream are not checked
  against the window and not counted. A halted stream sends no data packet
  and no NRDY.
* After a core reset every stream owes one ERDY, which it sends as soon as
  it is enabled, although it is halted. Its number of packets is 1 when no
  packet is ready. A host that was in flow control before the reset then
  asks again and gets STALL until firmware writes clear halt. Without this
  ERDY such a host would never ask again, because the halted stream sends
  nothing else.
* A stream learns that the host has received its NRDY, its data packet with
  EOB or its ERDY when the packet's last word is accepted at the link port:
  ``ltx_valid``, ``ltx_ready`` and ``ltx_last`` high and ``ltx_abort`` low
  at a ``clk_link`` edge. This is the only event that counts. The host's ACK
  does not, because a host never acknowledges an NRDY and a link reset can
  drop the ACK of an EOB packet in the receive FIFO. The header leaving the
  header queue does not either, because a word that has left a FIFO can
  still wait at the port while ``ltx_ready`` is low and be lost.
* A link reset loses every packet whose last word was not accepted. A
  stream that lost an NRDY, a data packet with EOB or an ERDY owes ERDY
  after the reset exactly when the host is in flow control as the packets
  that reached it show. The last of the stream's NRDYs, data packets with
  EOB and ERDYs whose last word was accepted decides: an NRDY or a data
  packet with EOB leaves the host in flow control, an ERDY does not. A core
  reset counts like an NRDY (the host may be in flow control), and a clear
  halt like an ERDY, whichever came last. This covers a packet sent again
  after a retry, whose first copy may have reached the host with EOB while
  the copy sent again is lost. A clear halt in the cycle in which the core
  resolves the reset cancels the ERDY too.

  A stream with none of these lost keeps what it owed. A disabled stream is
  resolved like an enabled one and keeps what it owes until it is enabled
  again (see Enable and clear halt). It sends an ERDY owed again once the
  link domain is out of reset, under the conditions above (something ready
  to send, or halted), unless an ACK that leaves the stream credit comes
  first. Resets gives the timing. No window remains in which the stream
  guesses.
* Two duplicate ERDYs are allowed, and a host ignores both. A host may ask
  an endpoint in flow control again before it receives ERDY, and if it did
  so before a link reset that lost the stream's ERDY, the ERDY sent again
  reaches a host that has already left flow control. A data packet with EOB
  that the host discarded, because it arrived out of sequence behind a
  packet that an earlier link reset lost, still counts as received, so a
  later link reset can leave an ERDY owed for a host that never entered
  flow control. An ERDY is never missing: a host that
  received an NRDY or a data packet with EOB always receives an ERDY later,
  unless a clear halt or a core reset intervenes (a core reset leaves every
  stream owing ERDY).
* Lines leave in the order in which they became complete, per stream. The
  packets of two streams may interleave on the link, and a transaction packet
  of one stream may go out between two data packets of the other.

Response time
~~~~~~~~~~~~~

Cycle 0 is the core cycle in which an ACK's last word leaves the receive
FIFO. For every ACK that grants credit to a stream with no header packet
waiting in the header queue, retries included, the first word of the header
packet that it yields (data packet header, NRDY or STALL) enters the header
queue by cycle 10, whatever the other streams do and whatever the payload
FIFO holds. An ACK for a stream whose header is already waiting is merged
into the stream's state at once, and the stream's next header follows when
the link side takes the waiting one at the packet boundary. Such an ACK is
not timed against the 10 cycles, because the stream's next header packet is
already queued. An ACK that neither yields a header nor finds one waiting
(packets unacknowledged and nothing ready) is not timed either. The 10-cycle
bound is measured on the design's internal signals.

At the ports the response is counted from the ``clk_link`` edge that takes
the ACK's word 1 on ``lrx`` to the edge that takes the response's word 0 on
``ltx``, with the transmit side idle and ``ltx_ready`` held high:

=====================================================  ===================
response                                               at most
=====================================================  ===================
data packet, line in bank 0 (the worst case)           28 link cycles
NRDY or STALL                                          17 link cycles
=====================================================  ===================

The steps are derived in *usb3_video plan*, section Response path. A data
packet takes longer than a transaction packet because the link side starts
it only once its first payload words have been read from the bank. ERDY is
never the answer to an ACK.

Throughput
~~~~~~~~~~

With ``ltx_ready`` held high, the eight packets of a burst of 1,024-byte
packets leave back to back, and each takes at most 132 link cycles. The
workload run reports ``packet_link_cycles``: a packet is counted from its
first header word to the next packet's first header word, and the burst's
last packet to one cycle after its final word.


Lines and frames
----------------

A line is kept only if its stream is enabled, its length equals
L = S_PAYLOAD - 12 with 1 <= L <= 4,096, and it can get a bank. Lines of a
disabled stream and lines with ``pix_tdest`` >= ``NUM_STREAMS`` are taken at
full rate and discarded, they are not counted, and they change nothing in
any stream's frame state. Any other discarded line is counted in its
stream's S_DROPS and sets IRQ_STATUS[0], and it marks its frame with ERR as
given below.

A line is discarded and counted when its length is not L, when it arrives
after the frame reached S_FRAME lines and before the next start of frame (a
line beyond the count), or when it waited STALL_LIMIT cycles for a bank. A
line beyond the count is discarded at its first beat and taken at full rate,
without waiting for a bank. The length check uses the L in force at the
line's first beat.

Frames
~~~~~~

* A line with ``pix_tuser`` on its first beat starts a frame. The stream's
  frame ID toggles, and the presentation time is latched. The frame ID is 0
  after a core reset, so the first frame carries FID = 1.
* The line that starts the frame is line 1. Each later line of the stream
  counts towards S_FRAME, kept or discarded, except lines discarded for
  being beyond the count.
* The line that brings the count to S_FRAME carries EOF.
* If a frame starts before the previous one reached S_FRAME lines, the
  previous frame is closed by a header-only payload (below). No line is
  discarded for this.
* After a core reset and after a stream is enabled (S_CTRL[0] set while it
  was clear), the stream counts as having finished its frame, so lines before the first start of frame are
  discarded and counted. With S_FRAME = 0 every line is beyond the count.

Error bit
~~~~~~~~~

ERR marks only payloads of the frame in which a line was lost.

* A counted discard of a line that is not the last of its frame sets ERR in
  the stream's next payload. That payload belongs to the same frame, or is
  the header-only payload that closes it.
* ERR is carried by one payload for any number of discards before it, and
  is then cleared. A start of frame also clears it, so no payload carries
  ERR for an earlier frame.
* A line beyond the count sets no ERR.
* A discard of the line that completes the count is marked by the
  header-only payload that closes the frame.

Header-only payloads
~~~~~~~~~~~~~~~~~~~~

A frame whose last line never reaches the host is closed by a header-only
payload: a video payload of just the 12-byte header, sent as one data packet
of 12 bytes. Its header carries the FID and presentation time of the frame
that it closes, with EOF and ERR set. A frame is closed in this way when:

* the line that brings its count to S_FRAME is discarded, after waiting
  STALL_LIMIT cycles for a bank or for its length, or
* a start of frame arrives before the frame reached S_FRAME lines. The old
  frame's header-only payload then goes out ahead of the new frame's first
  payload, and that payload carries no ERR for the old frame.

In all else a header-only payload is a line of length 0. It needs a bank,
which it gets under the bank rules below as soon as they allow, ahead of any
later line of its stream. It takes a sequence number, a window slot and a
credit, counts in ERDY's number of packets, is sent again on a retry, and
its bank is freed when it is acknowledged. Because it carries EOF, its
acknowledgment sets IRQ_STATUS[4]. Its source time clock field is the
count in the cycle in which it gets its bank.

A stream has at most one header-only payload waiting for a bank. Every later
line of the stream, except a line beyond the count, waits behind it, and is
discarded if it waits STALL_LIMIT cycles. A frame that needs closing while
its stream's earlier header-only payload is still waiting has therefore sent
nothing to the host, and it is not closed. A stream disable or a core reset
cancels a waiting header-only payload.

Timestamps
~~~~~~~~~~

The source clock is a 32-bit count of ``clk_core`` cycles. It is 0 in the
first cycle after the core reset is released and wraps at 2^32. A line's
start is the cycle in which its first beat is written into a bank. This is a
fixed number of cycles after the beat is taken at the pixel port when a bank
is free, and later when the line waits for one. A line that starts a frame
but is discarded after waiting for a bank still starts the frame, and its
start is the cycle in which it is discarded. The presentation time is the
count at the start of the frame's first line and is the same in every
payload of the frame, its header-only payload included. The source time
clock field is the count at the start of the payload's own line.

The SOF counter field uses the last ITP with a good CRC-16 whose last word
left the receive FIFO before the line's start. An ITP that arrives within 16
core cycles of the line's start may or may not be used, and the testbench
must accept either. Checks on the presentation time compare the difference
between two frames with the difference of the cycles in which their first
beats were taken, exact when neither line waited for a bank.

Banks
~~~~~

The four banks are shared by the enabled streams. With E enabled streams,
each enabled stream may hold at most 4 - (E - 1) banks (cap 4, 3 or 2). A
stream holds a bank from the line's first beat until the last packet of its
payload is acknowledged or retired by a clear halt, until its line is
discarded, or until the stream is disabled.

A line of an enabled stream gets a free bank only if both hold:

* its stream holds fewer banks than its cap, and
* after the grant, at least one free bank is left for every other enabled
  stream that holds no bank.

The same rules hold for a header-only payload. A line of a stream whose
header-only payload waits for a bank gets none. When a header-only payload
and a line can both get a bank in one cycle, the header-only payload gets
it, and no line gets a bank or is discarded in that cycle.

Whenever a line that needs a bank cannot get one, for any reason, it waits
and stalls the pixel bus. If no bank is granted within STALL_LIMIT cycles,
the line is taken at full rate and discarded. A new STALL_LIMIT applies at
once, also to a line that is already waiting. The pixel bus sees
``pix_tready`` low for at most STALL_LIMIT + 4 cycles in a row for this
reason, plus one cycle for each header-only payload that gets a bank while
the line waits (at most one per stream). With STALL_LIMIT = 0 such a line is
discarded at once, unless a header-only payload gets a bank in that cycle. A
bank freed in one cycle can be granted from the next cycle on.

When a stream is disabled or a cap falls because another stream is enabled,
banks already held stay with their stream until freed, and the stream gets
no new bank until it is below its cap.

A bank freed by a stream disable is not reused while a data packet of that
stream that the transmit side has accepted still has words to read.
Otherwise the next line would be written into the bank under the read, and
the host would receive that line's bytes with a good CRC-32.


Registers
---------

The registers are 32 bits wide and word aligned at ``ahb_haddr[11:0]``. Bits
not listed read 0 and ignore writes.

=================  ============  ======  ======  ====================================  ================
offset             name          side    access  fields                                reset
=================  ============  ======  ======  ====================================  ================
0x000              ID            fabric  RO      [31:0] identification                 32'h5556_0002
0x004              STATUS        fabric  RO      [0] core domain in reset              see text
                                                 [1] link domain in reset
                                                 [5:4] ``NUM_STREAMS``
0x008              IRQ_STATUS    fabric  RW1C    [0] line dropped                      0
                                                 [1] ACK dropped
                                                 [2] CRC-16 error
                                                 [3] core or link domain reset
                                                 [4] frame done
0x00C              IRQ_ENABLE    fabric  RW      [4:0] as IRQ_STATUS                   0
0x010              DEVICE        core    RW      [6:0] device address                  0
0x014              STALL_LIMIT   core    RW      [15:0] cycles                         1024
0x018              CRC_ERRORS    core    RO, WC  [15:0] count, saturating              0
0x100 + 0x20*s     S_CTRL        core    RW      [0] enable                            0
                                                 [1] zlp enable                        0
                                                 [11:8] endpoint number                1 + s
                                                 [16] clear halt, write 1, reads 0     0
0x104 + 0x20*s     S_PAYLOAD     core    RW      [12:0] payload bytes, 12 + L          4108
0x108 + 0x20*s     S_FRAME       core    RW      [11:0] lines per frame                0
0x10C + 0x20*s     S_STATUS      core    RO      [0] halted                            1
                                                 [3:1] banks held                      0
                                                 [8:4] next sequence number            0
                                                 [13:9] credit                         0
                                                 [16] frame ID                         0
0x110 + 0x20*s     S_DROPS       core    RO, WC  [15:0] discarded lines, saturating    0
0x114 + 0x20*s     S_ACK_DROPS   core    RO, WC  [15:0] ACKs outside the window,       0
                                                 saturating
=================  ============  ======  ======  ====================================  ================

RO registers ignore writes. WC means that a write of any value clears the
counter. A saturating counter stops at 16'hFFFF. The core-side registers take
their reset values at a core reset, and the fabric-side ones at a fabric
reset. STATUS[0] and STATUS[1] show the resets as the fabric side
sees them. S_STATUS[8:4] is the sequence number of the next new packet,
S_STATUS[13:9] is the credit not yet used, and S_STATUS[16] is the stream's
current frame ID, the FID of the frame most recently started.

``irq`` is a register that follows ``|(IRQ_STATUS & IRQ_ENABLE)`` one
``clk_fabric`` cycle later. IRQ_STATUS bits are set by these events:

======  =======================================================================
bit     event
======  =======================================================================
0       any enabled stream discards a counted line
1       any ACK is dropped for being outside its stream's window
2       a header packet with a bad CRC-16 is received
3       the core domain or the link domain leaves reset (STATUS[0] or
        STATUS[1] falls), by the rules in Reset events
4       frame done: a payload that carries EOF is fully acknowledged, its
        zero-length packet included, or retired by a clear halt
======  =======================================================================

Events from the core cross as toggles, so several events close together set
their bit once. Events that happen while the fabric domain is in reset are
lost from IRQ_STATUS, though the counters still count them.

Access rules
~~~~~~~~~~~~

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high at a rising edge. IDLE and BUSY transfers get a zero-wait OKAY. Each
started transfer ends as follows, in this order of precedence:

#. ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than 0: ERROR,
   no effect.
#. Unmapped address: zero-wait OKAY, reads 0, writes ignored. The unmapped
   addresses include the offsets 0x118 and 0x11C of every stream block, all
   stream registers with s >= ``NUM_STREAMS``, and everything from 0x01C to
   0x0FF and from 0x160 on.
#. Fabric-side register: zero-wait OKAY.
#. Core-side register while STATUS[0] is 1: ERROR, no effect.
#. Core-side register otherwise: the access crosses to the core domain and
   back. ``ahb_hreadyout`` is low for at most 10 cycles (wait states), with
   ``ahb_hresp`` low, and the transfer then ends OKAY. A read returns the
   value of the register in one core cycle during the wait states. If the
   fabric side sees the core domain enter reset before the access completes,
   the access ends with ERROR, and a write may or may not have taken effect
   (the core reset clears it in either case).

An ERROR response is two cycles long: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high.

A write to a core-side register takes effect in the core domain within the
wait states, before OKAY is given. A write to DEVICE, S_CTRL[1] or
S_CTRL[11:8] applies to the packets built and the ACKs decoded after it. A
write to S_PAYLOAD applies from the next line whose first beat comes after
it, and a write to S_FRAME applies to the current frame's count from the next
line on, also after the frame's EOF. Firmware should change S_CTRL[11:8],
S_PAYLOAD and S_FRAME only while the stream is disabled.

Enable and clear halt
~~~~~~~~~~~~~~~~~~~~~

Clearing enable (S_CTRL[0]) stops the stream at once. No further packet is
launched for it, ACKs for its endpoint are discarded, its credit and window
are emptied and its banks are freed. A data packet that the transmit side
has already accepted is sent complete, with correct data and CRC-32 (see
Banks). A line of the stream that is being written is discarded from the
next beat on, and it is not counted. The stream keeps its halt bit and any
ERDY that it owes. Its next sequence number goes back to its oldest
unacknowledged packet, so after the stream is enabled again its new packets
reuse the numbers of the packets that were never acknowledged. Writing
S_CTRL[0] = 1 to a stream that is already enabled changes nothing in its
frame, banks or flow control.

Writing 1 to S_CTRL[16] clears the stream's halt bit and restarts its
sequence number at 0 with an empty window and no credit, to match the host,
which does the same on ClearFeature(ENDPOINT_HALT). The stream keeps its
complete lines and sends them from sequence number 0, oldest first, and a
payload that was partly sent starts again at its first packet. Nothing is
discarded or counted, and no ERR is set. A payload whose packets were all
sent but not yet acknowledged is retired as if acknowledged, and its bank is
freed. Any ERDY owed and any NRDY or STALL not yet launched are cancelled.
Packets launched before the clear halt may still be sent, with their old
sequence numbers.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ACK and packet launch for one stream in one core cycle
     - Both take effect in that cycle. The ACK is applied first, and the launch decision of that cycle sees its acknowledgment, credit and retry. A packet chosen in an earlier cycle and not yet taken by the transmit side is still sent, and its credit stays spent.
   * - ACK with retry while the read controller is holding off for a bank switch
     - The retry takes effect at the next launch decision. The packet already launched is sent complete, and the packets asked for again follow it in order.
   * - AHB write that clears a counter, and an event for it in the same core cycle
     - The counter reads 1 afterwards, so the event is not lost. The testbench allows for an event within the write's wait states on either side of the clear.
   * - IRQ_STATUS write-1-to-clear and an event for that bit in the same fabric cycle
     - The bit stays set.
   * - Clear halt against a core reset
     - The reset wins. An access pending when the fabric sees the reset ends with ERROR, and the stream is halted after the reset.
   * - Enable cleared while a line of the stream is being written
     - The rest of the line is discarded, not counted, and its bank is freed.
   * - Two lines asking for the last free bank in one cycle
     - Cannot happen. The pixel bus carries one line at a time, and a later line waits behind the one that is stalled. The bank rules decide for that line alone.
   * - Bank freed and bank request in one cycle
     - The request sees the freed bank from the next cycle.
   * - Stream disabled while its packet is on the link or accepted by the transmit side
     - The packet is completed with correct data. Its bank is not reused before the packet's last read. A packet chosen but not yet accepted is withdrawn.
   * - ACK and disable of its stream in one cycle
     - The ACK is discarded.
   * - Any access during a reset
     - See Resets.
   * - Core and link domains leaving reset in one fabric cycle
     - See Reset events.


Resets
------

A reset of one domain alone empties both sides of every crossing that it
touches. The header queue, the payload FIFO and the receive FIFO each empty
the side in reset at once and the other side when that side's two-flop
synchronizer shows the reset, two or three of its own cycles later,
whatever their pointers hold, the wrap slot included. The side in reset
clears its pointers at once. The other side takes a read pointer through
one register more than the reset and holds back a word that a write pointer
shows just before the flush, so neither side acts on the other's pointer
jump, and no stale word is read after the reset.
The one state that outlives a link reset is the count of packets accepted
at the link port, which only ``rst_core_n`` clears (see below). While a
domain is in reset, no port in front of it accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - port
     - ``rst_core_n`` alone
     - ``rst_link_n`` alone
     - ``rst_fabric_n`` alone
   * - ``pix_``
     - ``pix_tready`` low. A line in progress is lost without a count.
     - no effect
     - no effect
   * - ``ltx_``
     - An open packet is closed with the abort word, then ``ltx_valid`` stays low. Queued headers and payload words are dropped.
     - ``ltx_valid`` low at once, and an open packet is cut without a closing word. Packets launched but not sent are lost, and the host's retry brings them again. An NRDY, a data packet with EOB or an ERDY whose last word was not accepted on ``ltx`` is lost, and Flow control gives what its stream then owes.
     - no effect
   * - ``lrx_``
     - ``lrx_ready`` low from at most 4 link cycles after assertion. The receive FIFO is emptied.
     - ``lrx_ready`` low. The receive FIFO is emptied.
     - no effect
   * - ``ahb_``
     - Fabric-side registers as usual. Core-side accesses end with ERROR, STATUS[0] reads 1, and core-side registers return to their reset values.
     - All registers as usual. STATUS[1] reads 1.
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low, and no transfer is taken. A pending core-side write may or may not take effect, and if it does, it takes effect with its own address and data.
   * - ``irq``
     - IRQ_STATUS[3] is set when the core domain leaves reset.
     - IRQ_STATUS[3] is set when the link domain leaves reset.
     - Low. IRQ_STATUS and IRQ_ENABLE are cleared.

After a link reset alone the core keeps its windows and sequence numbers,
and launches nothing while the link domain is in reset. The link side counts
the packets whose last word ``ltx`` accepted (``ltx_valid``, ``ltx_ready``
and ``ltx_last`` high and ``ltx_abort`` low at a ``clk_link`` edge) and
reports the count to the core Gray-coded through a two-flop synchronizer.
``rst_link_n`` does not clear the count (``rst_core_n`` does), and ``ltx``
accepts nothing while the link domain is in reset, so the count that the
core reads when it sees the link domain leave reset is final: it has not
changed since ``rst_link_n`` was asserted, and the synchronizer has carried
it for at least two core cycles. The core holds, for every packet that it
launched, the stream and whether it is an NRDY, a data packet with EOB or
an ERDY, and compares them with the count:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - NRDY, data packet with EOB or ERDY when ``rst_link_n`` is asserted
     - counted
   * - last word accepted on ``ltx`` at an earlier ``clk_link`` edge
     - received
   * - last word not accepted: header in the header queue or on its way to it, payload in the payload FIFO, or the word waiting at the port with ``ltx_ready`` low
     - lost

Flow control then gives what each stream owes. No packet that ended within
the synchronizer's delay before the reset is guessed at. One instant is left
open: ``rst_link_n`` is asserted asynchronously and clears ``ltx_valid`` at
once, so if it falls within the setup time of the ``clk_link`` edge at which
``ltx_ready`` is high and a last word is offered, the host and the count can
see that edge differently. An NRDY or EOB that the host took but the count
did not would then leave the host in flow control without its ERDY, and an
ERDY counted the other way round would be sent twice. The link layer must
therefore assert ``rst_link_n`` from a ``clk_link`` register, as the port
budget of ``rst_link_n`` assumes, and the window is then closed. The link
layer must also deliver, or retry until delivered, every packet whose last
word ``ltx`` accepted, including across a link reset, because the core takes
that acceptance as the host's receipt.

A core reset alone closes an open packet and clears the count. A last word
that waits at the port with ``ltx_ready`` low when the core reset is
asserted is still offered, because ``ltx_valid`` is never withdrawn, but it
is not counted when it is accepted, so the count and the core's table start
again together.

After a core reset all streams are halted and disabled, every stream owes
ERDY (see Flow control), all banks are free and the counters are 0. After a
fabric reset alone the core-side registers keep their values.
After the first word of a packet that was lost to ``lrx_ready`` falling, the
receive side discards the rest up to the next ``lrx_first``. A packet whose
first word the receive side had taken when the receive FIFO was emptied is
discarded as well, so that a word without ``lrx_first`` after the reset can
never complete it.

Minimum length
~~~~~~~~~~~~~~

Each domain that must see another domain's reset does so through a two-flop
synchronizer. It needs up to three of its own cycles to see the reset (two
stages and one cycle of phase) and one more to clear its side of the
crossing and its handshake, so a reset must last four cycles of the slowest
clock that must see it.

================  =================================  =======  =========  ========  ==========
reset             seen by                            minimum  clk_core   clk_link  clk_fabric
================  =================================  =======  =========  ========  ==========
``rst_core_n``    link (both crossings), fabric      80 ns    7 cycles   5 cycles  4 cycles
                  (register crossing, STATUS[0])
``rst_link_n``    core (both crossings), fabric      80 ns    7 cycles   5 cycles  4 cycles
                  (STATUS[1])
``rst_fabric_n``  core (request of the register      60 ns    5 cycles   4 cycles  3 cycles
                  crossing)
================  =================================  =======  =========  ========  ==========

The core cycles are those of the 79 MHz grade; at 100 MHz the 80 ns are
eight core cycles. For ``rst_fabric_n`` four core cycles (50.6 ns, or 40 ns
at 100 MHz) are needed, which rounds up to three fabric cycles because the
reset is released in step with ``clk_fabric``. The same lengths hold when
resets overlap.

First transfer after release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E1 be the first rising edge of a domain's clock at which its reset input
is high. For the core and link domains the synchronizer releases the logic
after E2, so the logic runs from E3. In silicon E1 can fall one edge later,
because the release is asynchronous.

=================  =====================================================================
port               first transfer after release
=================  =====================================================================
``pix_``           ``pix_tready`` rises at E3 of ``clk_core``, so the first beat is
                   taken at E4.
``lrx_``           ``lrx_ready`` rises at E3 of ``clk_link``, so the first word is taken
                   at E4, provided the core domain is out of reset.
``ltx_``           ``ltx_valid`` can rise at E3 of ``clk_link``.
``lrx_`` (core     After a core reset alone, ``lrx_ready`` is high again at most 7 link
reset)             cycles after ``rst_core_n`` rises.
``ahb_``           A transfer whose address phase is sampled at E1 of ``clk_fabric`` is
                   accepted.
``ahb_`` (core     After a core reset, a core-side access sampled at the first
registers)         ``clk_fabric`` edge after ``rst_core_n`` rises always ends with
                   ERROR. From the sixth such edge on STATUS[0] reads 0 and core-side
                   accesses complete normally.
=================  =====================================================================

Reset events
~~~~~~~~~~~~

The release of ``rst_core_n`` and the release of ``rst_link_n`` each set
IRQ_STATUS[3], by the same rules. After a USB warm or hot reset firmware
must restore the device's default state as it does after a core reset, and
a link reset at its minimum length can fall between two polls of STATUS[1],
so the link domain's release raises the same interrupt. S_STATUS[0] and
STATUS tell the firmware which domain was reset, because only a core reset
halts the streams.

The fabric side sees both reset inputs through a two-flop synchronizer on
``clk_fabric`` that no reset clears, so STATUS[0] and STATUS[1] follow the
inputs even while the fabric domain is in reset. For each of the two bits a
register holds its value of the previous ``clk_fabric`` cycle, and a fall of
the bit sets IRQ_STATUS[3] one cycle later. The fabric reset clears both
registers to 0, the value of a domain out of reset.

Let R1 be the first rising edge of ``clk_fabric`` at which the reset input
is high. The release then runs as in the table below in simulation of the
RTL, and in silicon R1 can fall one edge later. A read returns the value
that the register held just before the edge of its address phase.

=====  =============================================  ===============================================
edge   change                                         read with its address phase at this edge
=====  =============================================  ===============================================
R1     the synchronizer's first stage takes the       STATUS bit reads 1
       release
R2     STATUS bit falls                               STATUS bit reads 1
R3     IRQ_STATUS[3] is set                           STATUS bit reads 0, IRQ_STATUS[3] reads its
                                                      earlier value
R4     ``irq`` rises if IRQ_ENABLE[3] is 1            IRQ_STATUS[3] reads 1
=====  =============================================  ===============================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rst_link_n`` alone, for its minimum length of 80 ns or longer
     - IRQ_STATUS[3] is set once, at R3 after the release, and never while the reset is asserted. STATUS[0] stays 0, and the core-side registers keep their values, S_STATUS[0] included.
   * - ``rst_core_n`` alone
     - IRQ_STATUS[3] is set once, at R3 after the release. STATUS[1] stays 0, and every stream reads halted in S_STATUS[0].
   * - ``rst_core_n`` and ``rst_link_n`` together
     - Each release sets IRQ_STATUS[3] at its own R3. Two releases with one R3 set the bit once. A release whose R3 comes after firmware has cleared the bit sets it again.
   * - Write of 1 to IRQ_STATUS[3] with its address phase at R2
     - The write's data phase ends at R3, so the event falls in the cycle of the clearing write and the bit stays set. A clearing write with its address phase at R3 or later clears the bit at the end of its data phase.
   * - ``rst_fabric_n`` alone
     - IRQ_STATUS and IRQ_ENABLE are cleared, and the fabric reset sets no event itself. A transfer at E1 of ``clk_fabric`` (see First transfer after release) is accepted. ID reads 32'h5556_0002, and STATUS shows both domains as they are.
   * - ``rst_fabric_n`` overlapping ``rst_link_n`` or ``rst_core_n``
     - The event is kept only if ``rst_fabric_n`` is high at R2 and at R3, that is if E1 is R2 or earlier and the fabric reset is not asserted again before R3. Otherwise it is lost. A domain whose R2 comes before E1 reads 0 in STATUS from E1 on, and IRQ_STATUS[3] stays 0.
   * - First transfer after a link reset alone
     - A transfer with its address phase at R1 is taken as usual. STATUS[1] reads 1, IRQ_STATUS[3] reads its earlier value, and a core-side access ends OKAY.
   * - First transfer after a core reset, alone or with a link reset
     - A core-side access ends as in First transfer after release. A fabric-side read at R1 returns STATUS[0] = 1 and the earlier IRQ_STATUS[3].


Scan
----

Scan uses eight chains. Chains 0 to 5 hold ``clk_core`` flops, chain 6
``clk_link`` flops and chain 7 ``clk_fabric`` flops, on ``scan_in[i]`` and
``scan_out[i]``. Shift runs at 25 MHz on all three clock ports with
``scan_mode`` = 1 and ``scan_en`` = 1, and capture runs at the functional
clocks with ``scan_en`` = 0.

While ``scan_mode`` is 1:

* the internal resets are held released. The first two flops of the core and
  link reset synchronizers are scan flops that still take ``rst_core_n`` and
  ``rst_link_n`` directly, so the tester must hold both inputs high during
  shift and capture (``rst_fabric_n`` is overridden by ``scan_mode``),
* ``csb0`` is held high on all SRAM macros, so no SRAM is read or written in
  shift or capture,
* the clock gates are enabled while ``scan_en`` is 1.

``scan_out`` carries the last flop of each chain in both modes and has no
functional meaning. Functional operation needs ``scan_mode`` = 0 and
``scan_en`` = 0, and ``scan_en`` = 1 with ``scan_mode`` = 0 is not allowed.


Revisions
---------

This note describes revision B1. A1 and B0 differ from it in the four
faults that B1 mends, and A0 also in the value of ID and in the events
that set IRQ_STATUS[3].

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - revision
     - ID
     - change
   * - A0
     - 32'h5556_0001
     - First release. IRQ_STATUS[3] is set only when the core domain leaves reset.
   * - A1
     - 32'h5556_0002
     - Fix in metal alone on A0's layouts, made with spare cells. IRQ_STATUS[3] is also set when the link domain leaves reset, by the rules in Reset events.
   * - B0
     - 32'h5556_0002
     - Respin of all layers with A1's function and no change at the ports or in the registers. The changes are in power, the clock tree, the antenna diodes at the input pins, the supply grid and the placement of the register block.
   * - B1
     - 32'h5556_0002
     - Respin of all layers with four faults mended. The header-only payload of a one-beat start-of-frame line carries its own frame's FID and presentation time, interrupt events close together no longer cancel, each domain sees another domain's reset only at its own clock edges, and a receive packet cut by a link reset is discarded (see Resets).

A driver written for A0 runs unchanged on A1, B0 and B1, because no
register bit was added and the link domain's event uses IRQ_STATUS[3],
which such a driver already handles. B0 and B1 keep A1's ID because ID
names the register interface, and the SoC's own revision register tells
the silicon apart.
