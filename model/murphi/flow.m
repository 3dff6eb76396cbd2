-- SIZES
const
  NUM_STREAMS : 2;
#ifdef WINDOW3
  WINDOW      : 3;
#else
  WINDOW      : 2;    -- design has 8
#endif
  SEQ_MOD     : 4;    -- design has 32
#ifdef LINES3
  LINES       : 3;
#else
  LINES       : 2;    -- lines written per stream
#endif
  QUEUE_DEPTH : 2;    -- header queue, design has 4
  UP_DEPTH    : 2;    -- receive FIFO, in ACKs
  PENDING     : 2;    -- flow-control packets per stream not yet accepted
  FAULTS      : 2;    -- resets per run
#ifdef ONE_RETRY
  RETRY_LIMIT : 1;
#else
  RETRY_LIMIT : 2;    -- ACKs with retry per run
#endif

  EARLY_ASKS  : 1;    -- host asks again in flow control, per run

#if defined(PLANT_FIRST_LOST) || defined(PLANT_ACK_CANCELS)
#define TRACK_GRANTED
#endif

type
  stream_t : 0..NUM_STREAMS-1;
  seq_t    : 0..SEQ_MOD-1;
  count_t  : 0..WINDOW;
  slot_t   : 0..WINDOW-1;
  line_t   : 0..LINES;

  kind_t : enum { DP, NRDY, ERDY, STALL };
  host_t : enum { IDLE, WAIT, FLOW, HALTED };

  -- a header packet from launch to the last word accepted at the port
  packet_t : record
    kind   : kind_t;
    stream : stream_t;
    seq    : seq_t;      -- DP
    full   : boolean;    -- DP, 1,024 bytes
    eob    : boolean;    -- DP
    halted : boolean;    -- ERDY, sent by a halted stream
  end;

  ack_t : record
    stream : stream_t;
    seq    : seq_t;
    nump   : count_t;
    retry  : boolean;
  end;

  -- an NRDY, a data packet with EOB or an ERDY of one stream not yet accepted
  pending_t : record
    kind    : kind_t;
    seq     : seq_t;     -- DP
#ifdef TRACK_GRANTED
    granted : boolean;   -- ERDY, credit or clear halt taken since its launch
#endif
  end;

  stream_state_t : record
    halted    : boolean;
    head      : seq_t;
    tail      : seq_t;
    send      : seq_t;
    credit    : count_t;
    window    : array [slot_t] of boolean;          -- packet is full
    queue     : array [0..LINES-1] of boolean;      -- line is one full packet
    queued    : line_t;
    owed      : boolean;                            -- ERDY owed
    host_flow : boolean;                            -- host in flow control, as ended packets show
    nrdy_due  : boolean;
    stall_due : boolean;
    pending   : array [0..PENDING-1] of pending_t;
    pending_count : 0..PENDING;
  end;

  host_stream_t : record
    state    : host_t;
    expected : seq_t;
    grant    : count_t;
    timeout  : boolean;   -- a reset may have lost the answer to a request
    asked    : boolean;   -- asked again in flow control, before its ERDY
#ifdef ALLOW_STRAY_ERDY
    stray    : boolean;   -- discarded a data packet with EOB out of sequence
#endif
  end;

-- STATE
var
  device      : array [stream_t] of stream_state_t;
  host        : array [stream_t] of host_stream_t;
  written     : array [stream_t] of line_t;
  headers     : array [0..QUEUE_DEPTH-1] of packet_t;   -- header queue
  header_count : 0..QUEUE_DEPTH;
  port        : packet_t;       -- taken from the queue, last word not accepted
  port_busy   : boolean;
  port_hold   : boolean;        -- the port's stream launches before it ends
  up          : array [0..UP_DEPTH-1] of ack_t;         -- receive FIFO
  up_count    : 0..UP_DEPTH;
  faults_left : 0..FAULTS;
  answering   : 0..NUM_STREAMS; -- NUM_STREAMS is none
  retries     : 0..RETRY_LIMIT; -- ACKs with retry sent
  early_asks  : 0..EARLY_ASKS;

-- FUNCTIONS
function distance(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function advance(x : seq_t) : seq_t;
begin
  return (x + 1) % SEQ_MOD;
end;

function has_data(s : stream_t) : boolean;
begin
  return device[s].send != device[s].tail | device[s].queued > 0;
end;

function waiting(s : stream_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < header_count & headers[i].stream = s then return true; endif;
  endfor;
  return false;
end;

function in_transit(s : stream_t) : boolean;
begin
  if waiting(s) | (port_busy & port.stream = s) then return true; endif;
  for i : 0..UP_DEPTH-1 do
    if i < up_count & up[i].stream = s then return true; endif;
  endfor;
  return false;
end;

function eligible(s : stream_t) : boolean;
begin
  return device[s].stall_due | device[s].nrdy_due |
         (device[s].owed & (has_data(s) | device[s].halted)) |
         (!device[s].halted & device[s].credit > 0 &
          (device[s].send != device[s].tail |
           (device[s].queued > 0 & distance(device[s].head, device[s].tail) < WINDOW)));
end;

function can_launch(s : stream_t) : boolean;
begin
  return !waiting(s) & header_count < QUEUE_DEPTH & eligible(s);
end;

-- nothing of the stream is on its way and it has nothing to launch
function settled(s : stream_t) : boolean;
begin
  return !in_transit(s) & !eligible(s);
end;

-- the host times out only when the device has nothing more to say
function stream_quiet(s : stream_t) : boolean;
begin
  return settled(s) &
         !(device[s].credit > 0 & has_data(s) & !device[s].halted);
end;

procedure push_header(p : packet_t);
begin
  headers[header_count] := p;
  header_count := header_count + 1;
end;

procedure pop_header();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < header_count then headers[i] := headers[i + 1]; else undefine headers[i]; endif;
  endfor;
  undefine headers[QUEUE_DEPTH-1];
  header_count := header_count - 1;
end;

procedure push_up(s : stream_t; q : seq_t; n : count_t; r : boolean);
begin
  up[up_count].stream := s;
  up[up_count].seq := q;
  up[up_count].nump := n;
  up[up_count].retry := r;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i : 0..UP_DEPTH-2 do
    if i + 1 < up_count then up[i] := up[i + 1]; else undefine up[i]; endif;
  endfor;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure clear_pending(s : stream_t);
begin
  undefine device[s].pending;
  device[s].pending_count := 0;
end;

procedure add_pending(s : stream_t; p : packet_t);
var e : pending_t;
begin
  undefine e;
  e.kind := p.kind;
  if p.kind = DP then
    e.seq := p.seq;
#ifdef TRACK_GRANTED
  elsif p.kind = ERDY then
    e.granted := false;
#endif
  endif;
  if device[s].pending_count < PENDING then
    device[s].pending[device[s].pending_count] := e;
    device[s].pending_count := device[s].pending_count + 1;
  endif;
end;

-- the oldest flow-control packet of the stream has been received
procedure confirm(s : stream_t);
begin
  device[s].host_flow := device[s].pending[0].kind != ERDY;
  for i : 0..PENDING-2 do
    if i + 1 < device[s].pending_count then
      device[s].pending[i] := device[s].pending[i + 1];
    else
      undefine device[s].pending[i];
    endif;
  endfor;
  undefine device[s].pending[PENDING-1];
  device[s].pending_count := device[s].pending_count - 1;
end;

procedure mark_granted(s : stream_t);
begin
#ifdef TRACK_GRANTED
  for i : 0..PENDING-1 do
    if i < device[s].pending_count & device[s].pending[i].kind = ERDY then
      device[s].pending[i].granted := true;
    endif;
  endfor;
#endif
end;

function flow_packet(p : packet_t) : boolean;
begin
  return p.kind = NRDY | p.kind = ERDY | (p.kind = DP & p.eob);
end;

procedure host_restart(s : stream_t);
begin
  host[s].state := IDLE;
  host[s].expected := 0;
  host[s].grant := 0;
  host[s].timeout := false;
  host[s].asked := false;
#ifdef ALLOW_STRAY_ERDY
  host[s].stray := false;
#endif
end;

procedure clear_stream(s : stream_t);
begin
  device[s].head := 0;
  device[s].tail := 0;
  device[s].send := 0;
  device[s].credit := 0;
  undefine device[s].window;
  device[s].nrdy_due := false;
  device[s].stall_due := false;
end;

-- START
startstate
begin
  for s : stream_t do
    clear_stream(s);
    device[s].halted := false;
    device[s].owed := false;
    device[s].host_flow := false;
    undefine device[s].queue;
    device[s].queued := 0;
    clear_pending(s);
    host_restart(s);
    written[s] := 0;
  endfor;
  undefine headers;
  header_count := 0;
  undefine port;
  port_busy := false;
  port_hold := false;
  undefine up;
  up_count := 0;
  faults_left := FAULTS;
  answering := NUM_STREAMS;
  retries := 0;
  early_asks := 0;
end;

-- LINE WRITER
ruleset s : stream_t; full : boolean do
  rule "line done"
    written[s] < LINES
  ==>
  begin
    device[s].queue[device[s].queued] := full;
    device[s].queued := device[s].queued + 1;
    written[s] := written[s] + 1;
  end;
end;

-- SCHEDULER
ruleset s : stream_t do
  rule "launch"
    can_launch(s) & (answering = NUM_STREAMS | answering = s)
  ==>
  var p : packet_t;
  begin
    undefine p;
    p.stream := s;
    if device[s].stall_due then
      p.kind := STALL;
      device[s].stall_due := false;
    elsif device[s].nrdy_due then
      p.kind := NRDY;
      device[s].nrdy_due := false;
      device[s].owed := true;
#ifdef PLANT_EOB_KEEPS_CREDIT
    elsif device[s].owed & (has_data(s) | device[s].halted) & device[s].credit = 0 then
#else
    elsif device[s].owed & (has_data(s) | device[s].halted) then
#endif
      p.kind := ERDY;
      p.halted := device[s].halted;
      device[s].owed := false;
    else
      p.kind := DP;
      p.seq := device[s].send;
      if device[s].send != device[s].tail then
        p.full := device[s].window[device[s].send % WINDOW];
      else
        p.full := device[s].queue[0];
        device[s].window[device[s].tail % WINDOW] := p.full;
        device[s].tail := advance(device[s].tail);
        for i : 0..LINES-2 do
          if i + 1 < device[s].queued then
            device[s].queue[i] := device[s].queue[i + 1];
          else
            undefine device[s].queue[i];
          endif;
        endfor;
        undefine device[s].queue[LINES-1];
        device[s].queued := device[s].queued - 1;
      endif;
      device[s].send := advance(device[s].send);
      device[s].credit := device[s].credit - 1;

      -- a full packet that leaves credit with nothing behind it ends the burst
      p.eob := p.full & device[s].credit > 0 & !has_data(s);
      if p.eob then
#ifndef PLANT_EOB_KEEPS_CREDIT
        device[s].credit := 0;
#endif
        device[s].owed := true;
      endif;
    endif;
    push_header(p);
    if flow_packet(p) then add_pending(s, p); endif;
    answering := NUM_STREAMS;
    if port_busy & port.stream = s then port_hold := false; endif;
  end;
end;

rule "acknowledgment"
  up_count > 0 & answering = NUM_STREAMS
==>
var a : ack_t;
    s : stream_t;
    q : seq_t;
    span : seq_t;
begin
  a := up[0];
  pop_up();
  s := a.stream;
  if device[s].halted then
    if a.nump > 0 then
      device[s].stall_due := true;
      mark_granted(s);
    endif;
  elsif distance(device[s].head, a.seq) > distance(device[s].head, device[s].tail) then
    -- outside the window, dropped and counted
  else
    if !a.retry & distance(device[s].head, a.seq) > distance(device[s].head, device[s].send) then
      device[s].send := a.seq;
    endif;

    -- retire
    q := device[s].head;
    while q != a.seq do
#ifdef PLANT_ACK_EVENT
      if device[s].pending_count > 0 & device[s].pending[0].kind = DP &
         device[s].pending[0].seq = q then
        confirm(s);
      endif;
#endif
      undefine device[s].window[q % WINDOW];
      q := advance(q);
    endwhile;
    device[s].head := a.seq;

    -- credit
    if a.retry then
      device[s].send := a.seq;
    endif;
    span := distance(a.seq, device[s].send);
    if a.nump <= span then
      device[s].credit := 0;
    else
      device[s].credit := a.nump - span;
    endif;

    -- an ACK sent before the host saw the EOB grants nothing
    if device[s].owed & !a.retry & device[s].head != device[s].tail then
      device[s].credit := 0;
    endif;

    if device[s].credit > 0 then
      mark_granted(s);
#ifdef PLANT_ACK_EVENT
      if device[s].pending_count > 0 & device[s].pending[0].kind = ERDY then
        confirm(s);
      endif;
#endif
      if has_data(s) then
        device[s].owed := false;
      elsif device[s].head = device[s].tail then
        device[s].credit := 0;
        device[s].nrdy_due := true;
      endif;
    endif;
#ifdef PLANT_NRDY_ON_ZERO
    if a.nump = 0 & !has_data(s) & device[s].head = device[s].tail then
      device[s].nrdy_due := true;
    endif;
#endif
  endif;

  -- The stream of the ACK launches before the next ACK is merged, because it
  -- is launched in the next cycle and ACKs arrive at least two link cycles apart.
  if can_launch(s) then
    answering := s;
  endif;
end;

-- LINK SIDE
-- A full packet takes at least 131 link cycles at the port, and a stream
-- that is ready to launch when its header is taken launches within a few
-- core cycles, before that packet's last word is accepted.
rule "header taken from the queue"
  !port_busy & header_count > 0
==>
begin
  port := headers[0];
  port_busy := true;
  pop_header();
#ifndef UNTIMED
  port_hold := port.kind = DP & port.full & can_launch(port.stream);
#endif
#ifdef PLANT_READ_POINTER_EVENT
  if flow_packet(port) then confirm(port.stream); endif;
#endif
end;

-- HOST
-- The host receives a packet when its last word is accepted at the port.
ruleset n : 0..WINDOW; bad : boolean do
  rule "last word accepted"
    port_busy & up_count < UP_DEPTH &
    !(port_hold & can_launch(port.stream)) &
    (bad -> port.kind = DP & n > 0 & retries < RETRY_LIMIT) &
    -- the host never withdraws credit
    (port.kind = DP & !bad & !port.eob -> n + 1 >= host[port.stream].grant) &
    (port.kind = DP & port.eob -> n = 0) &
    (port.kind = DP & bad -> n >= host[port.stream].grant) &
    (port.kind = ERDY -> n > 0) &
    (port.kind = NRDY | port.kind = STALL -> n = 0)
  ==>
  var p : packet_t;
      h : host_stream_t;
  begin
    p := port;
    undefine port;
    port_busy := false;
    port_hold := false;
#if !defined(PLANT_ACK_EVENT) && !defined(PLANT_READ_POINTER_EVENT)
    if flow_packet(p) then confirm(p.stream); endif;
#endif
    h := host[p.stream];

    switch p.kind
    case DP:
      if h.state = HALTED | p.seq != h.expected then
        -- stale, or out of order after a loss
#ifdef ALLOW_STRAY_ERDY
        if p.eob & h.state != HALTED then h.stray := true; endif;
#endif
      elsif bad then
        push_up(p.stream, h.expected, n, true);
        retries := retries + 1;
        h.state := WAIT;
        h.grant := n;
      else
        assert h.grant > 0 "data packet beyond the granted credit";
        h.expected := advance(h.expected);
        push_up(p.stream, h.expected, n, false);
        h.grant := n;
        if p.eob then
          h.state := FLOW;
          h.asked := false;
        elsif n = 0 then
          h.state := IDLE;
        else
          h.state := WAIT;
        endif;
      endif;

    case NRDY:
      if h.state != HALTED then
        assert h.state = WAIT | h.state = FLOW "NRDY without a request";
        h.state := FLOW;
        h.grant := 0;
        h.asked := false;
      endif;

    case ERDY:
      -- A host that asked again on its own ignores one ERDY, and the ERDY
      -- that a core reset leaves owed may reach any host.
#ifdef ALLOW_STRAY_ERDY
      assert h.state = FLOW | h.asked | h.stray | p.halted "ERDY outside flow control";
      h.stray := false;
#else
      assert h.state = FLOW | h.asked | p.halted "ERDY outside flow control";
#endif
      if h.state = FLOW then
        push_up(p.stream, h.expected, n, false);
        h.state := WAIT;
        h.grant := n;
      endif;
      h.asked := false;

    case STALL:
      h.state := HALTED;
      h.grant := 0;
    endswitch;
    host[p.stream] := h;
  end;
end;

ruleset s : stream_t; n : 1..WINDOW do
  rule "host request"
    (host[s].state = IDLE |
     (host[s].state = WAIT & host[s].timeout & stream_quiet(s))) &
    (host[s].timeout -> retries < RETRY_LIMIT) &
    up_count < UP_DEPTH & n >= host[s].grant
  ==>
  begin
    push_up(s, host[s].expected, n, host[s].timeout);
    if host[s].timeout then retries := retries + 1; endif;
    host[s].state := WAIT;
    host[s].grant := n;
    host[s].timeout := false;
  end;
end;

#ifndef HOST_WAITS_FOR_ERDY
ruleset s : stream_t; n : 1..WINDOW do
  rule "host asks again in flow control"
    host[s].state = FLOW & up_count < UP_DEPTH & early_asks < EARLY_ASKS
  ==>
  begin
    push_up(s, host[s].expected, n, false);
    early_asks := early_asks + 1;
    host[s].state := WAIT;
    host[s].grant := n;
    host[s].asked := true;
  end;
end;
#endif

-- FIRMWARE AND RESETS
ruleset s : stream_t do
  rule "clear halt"
    device[s].halted & host[s].state = HALTED & !device[s].stall_due &
    !(port_busy & port.stream = s & port.kind = STALL) &
    forall i : 0..QUEUE_DEPTH-1 do
      i < header_count -> !(headers[i].stream = s & headers[i].kind = STALL)
    end &
    forall i : 0..UP_DEPTH-1 do i < up_count -> up[i].stream != s end
  ==>
  begin
    assert device[s].head = device[s].tail "halted stream holds packets";
    clear_stream(s);
    device[s].halted := false;
    device[s].owed := false;
    device[s].host_flow := false;
    mark_granted(s);
    host_restart(s);
  end;
end;

rule "core reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  for s : stream_t do
    clear_stream(s);
    device[s].halted := true;
#ifdef PLANT_CORE_RESET_CLEARS_OWED
    device[s].owed := false;
#else
    device[s].owed := true;
#endif
    device[s].host_flow := true;
    undefine device[s].queue;
    device[s].queued := 0;
    clear_pending(s);
    host[s].timeout := true;
  endfor;
  undefine headers;
  header_count := 0;
  undefine port;
  port_busy := false;
  port_hold := false;
  undefine up;
  up_count := 0;
  answering := NUM_STREAMS;
end;

-- The count of packet ends accepted at the port is exact, so every packet
-- still pending here was lost.
rule "link reset"
  faults_left > 0
==>
var flow : boolean;
#ifdef PLANT_FIRST_LOST
    first : pending_t;
#endif
begin
  faults_left := faults_left - 1;
  for s : stream_t do
    if device[s].pending_count > 0 then
#ifdef PLANT_FIRST_LOST
      first := device[s].pending[0];
      if first.kind = ERDY then
        device[s].owed := !first.granted;
      else
        device[s].owed := false;
      endif;
#else
      flow := device[s].host_flow;

      -- planted faults that count a lost packet as received
      for i : 0..PENDING-1 do
        if i < device[s].pending_count then
#ifdef PLANT_NRDY_KEPT
          if device[s].pending[i].kind = NRDY then flow := true; endif;
#endif
#ifdef PLANT_EOB_KEPT
          if device[s].pending[i].kind = DP then flow := true; endif;
#endif
#ifdef PLANT_ERDY_FORGOTTEN
          if device[s].pending[i].kind = ERDY then flow := false; endif;
#endif
#ifdef PLANT_ACK_CANCELS
          if device[s].pending[i].kind = ERDY & device[s].pending[i].granted then
            flow := false;
          endif;
#endif
        endif;
      endfor;
      device[s].owed := flow;
#endif
    endif;
    clear_pending(s);
    host[s].timeout := true;
  endfor;
  undefine headers;
  header_count := 0;
  undefine port;
  port_busy := false;
  port_hold := false;
  undefine up;
  up_count := 0;
  answering := NUM_STREAMS;
end;

-- PROPERTIES
invariant "host in flow control has its ERDY"
  forall s : stream_t do
    settled(s) & host[s].state = FLOW -> device[s].owed
  end;
