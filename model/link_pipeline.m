-- Link pipeline, cycle by cycle

const
  SEQ: 8;
  WIN: 2;
  BUF: 2;
  CMAX: 1;
  CORRUPTIONS: 2;
  TIMERS: 1;

type
  seq_t: 0..SEQ-1;
  slot_t: 0..WIN-1;
  buf_t: 0..BUF;
  credit_t: 0..CMAX;
  kind_t: enum { IDLE, DATA, CREDIT, NAK, REPLAY, FAILED };

  flit_t: record
    kind: kind_t;
    num: seq_t;
    credit: credit_t;
    sent_seq: seq_t;
  end;

var
  -- sender: select stage, replay RAM, output register
  tx_seq: seq_t;
  ack_base: seq_t;
  replay_pending: boolean;
  replay_on: boolean;
  replay_ptr: seq_t;
  credits: buf_t;
  permit: boolean;
  ram: array[slot_t] of seq_t;
  stage: flit_t;
  tx_out: flit_t;
  forward: flit_t;

  -- sender receive stage and its registered results
  back_in: flit_t;
  ack_valid: boolean;
  ack_value: seq_t;
  nak_valid: boolean;
  nak_value: seq_t;
  credit_in: credit_t;

  -- acks and NAKs checked against the window, acting in the next cycle
  ack_move: boolean;
  ack_held: seq_t;
  nak_take: boolean;
  nak_held: seq_t;

  -- receiver
  rx_in: flit_t;
  rx_expected: seq_t;
  rx_incoming: seq_t;
  waiting: boolean;
  nak_pending: boolean;
  occupied: buf_t;
  owed: buf_t;
  back_stage: flit_t;
  back_out: flit_t;
  backward: flit_t;

  corruptions: 0..CORRUPTIONS;
  timers: 0..TIMERS;

function inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

-- No REPLAY is on its way to the receiver and none will be sent
function replay_lost(): boolean;
begin
  return !replay_pending & !nak_valid & !nak_take
    & stage.kind != REPLAY & tx_out.kind != REPLAY
    & forward.kind != REPLAY & rx_in.kind != REPLAY
    & back_stage.kind != NAK & back_out.kind != NAK
    & backward.kind != NAK & back_in.kind != NAK;
end;

function idle_flit(): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := IDLE;
  f.num := 0;
  return f;
end;

startstate "link up, both sides empty"
begin
  tx_seq := 0;
  ack_base := 0;
  replay_pending := false;
  replay_on := false;
  undefine replay_ptr;
  credits := BUF;
  permit := false;
  undefine ram;
  stage := idle_flit();
  tx_out := idle_flit();
  forward := idle_flit();
  backward := idle_flit();
  back_in := idle_flit();
  ack_valid := false;
  undefine ack_value;
  nak_valid := false;
  undefine nak_value;
  credit_in := 0;
  ack_move := false;
  undefine ack_held;
  nak_take := false;
  undefine nak_held;
  rx_in := idle_flit();
  rx_expected := 0;
  rx_incoming := 0;
  waiting := false;
  nak_pending := false;
  occupied := 0;
  owed := 0;
  back_stage := idle_flit();
  back_out := idle_flit();
  corruptions := 0;
  timers := 0;
end;

-- One core cycle at both ends. The choices are the egress valid, an ingress
-- release, a CRC failure on the flit entering the link, and the two timers.
-- A timer that fires while a REPLAY is still coming uses up the budget, and
-- the NAK timer is free once the REPLAY has been lost.
ruleset egress: boolean; release: boolean; corrupt: boolean;
        nak_timer: boolean; progress_timer: boolean do
rule "cycle"
  (!corrupt | corruptions < CORRUPTIONS)
  & (!(nak_timer | progress_timer) | timers < TIMERS
     | (nak_timer & !progress_timer & replay_lost()))
  & (!release | occupied > 0)
  & (!nak_timer | (waiting & !nak_pending))
  & (!progress_timer | (tx_seq != ack_base & !replay_pending))
==>
  var sel: flit_t;
  var next_tx_seq: seq_t;
  var next_ack_base: seq_t;
  var next_replay_pending: boolean;
  var next_replay_on: boolean;
  var next_replay_ptr: seq_t;
  var next_credits: 0..2*BUF;
  var next_permit: boolean;
  var entering: flit_t;
  var next_rx_expected: seq_t;
  var next_rx_incoming: seq_t;
  var next_waiting: boolean;
  var next_nak_pending: boolean;
  var next_occupied: buf_t;
  var next_owed: buf_t;
  var back_sel: flit_t;
  var next_ack_valid: boolean;
  var next_ack_value: seq_t;
  var next_nak_valid: boolean;
  var next_nak_value: seq_t;
  var next_credit_in: credit_t;
  var next_ack_move: boolean;
  var next_ack_held: seq_t;
  var next_nak_take: boolean;
  var next_nak_held: seq_t;
  var d: seq_t;
begin
  if corrupt then
    corruptions := corruptions + 1;
  end;
  if (nak_timer | progress_timer) & !(nak_timer & !progress_timer & replay_lost()) then
    timers := timers + 1;
  end;

  -- Sender select stage, from registered state only
  next_tx_seq := tx_seq;
  next_ack_base := ack_base;
  next_replay_pending := replay_pending;
  next_replay_on := replay_on;
  if replay_on then
    next_replay_ptr := replay_ptr;
  else
    undefine next_replay_ptr;
  end;
  next_credits := credits;
  undefine sel;
  if replay_pending then
    sel.kind := REPLAY;
    sel.num := replay_ptr;
    next_replay_pending := false;
    if replay_ptr = tx_seq then
      next_replay_on := false;
      undefine next_replay_ptr;
    end;
  elsif replay_on & permit then
    assert ram[replay_ptr % WIN] = replay_ptr "replay entry overwritten";
    sel.kind := DATA;
    sel.sent_seq := replay_ptr;
    next_replay_ptr := inc(replay_ptr);
    if next_replay_ptr = tx_seq then
      next_replay_on := false;
      undefine next_replay_ptr;
    end;
  elsif !replay_on & permit & egress & credits > 0
        & dist(tx_seq, ack_base) < WIN then
    ram[tx_seq % WIN] := tx_seq;
    sel.kind := DATA;
    sel.sent_seq := tx_seq;
    next_tx_seq := inc(tx_seq);
    next_credits := credits - 1;
  else
    sel.kind := IDLE;
  end;
  next_permit := egress | replay_on | replay_pending;

  -- Apply the acks and NAKs checked last cycle; acks arrive in order, so
  -- they are still inside the window
  if ack_move then
    assert dist(ack_held, ack_base) <= dist(tx_seq, ack_base) "checked ack left the window";
    next_ack_base := ack_held;
  end;
  next_credits := next_credits + credit_in;
  if nak_take then
    assert dist(nak_held, ack_base) <= dist(tx_seq, ack_base) "checked NAK left the window";
    next_ack_base := nak_held;
  end;

  -- A NAK or the timer overrides whatever the select did to the replay
  if nak_take then
    next_replay_pending := true;
    next_replay_on := true;
    next_replay_ptr := nak_held;
  elsif progress_timer then
    next_replay_pending := true;
    next_replay_on := true;
    next_replay_ptr := ack_base;
  end;

  -- Link toward the receiver, the CRC fails on entry
  entering := tx_out;
  if corrupt then
    undefine entering;
    entering.kind := FAILED;
  end;

  -- Receiver: sequence check and ack or NAK decision in one cycle
  next_rx_expected := rx_expected;
  if waiting then
    undefine next_rx_incoming;
  else
    next_rx_incoming := rx_incoming;
  end;
  next_waiting := waiting;
  next_nak_pending := nak_pending;
  next_occupied := occupied;
  next_owed := owed;
  switch rx_in.kind
  case FAILED:
    if !waiting then
      next_nak_pending := true;
      next_waiting := true;
      undefine next_rx_incoming;
    end;
  case REPLAY:
    next_rx_incoming := rx_in.num;
    next_waiting := false;
  case DATA:
    if !waiting then
      d := dist(rx_incoming, rx_expected);
      if d = 0 then
        assert rx_in.sent_seq = rx_expected "flit accepted under another number";
        assert occupied < BUF "receive buffer overrun";
        next_occupied := occupied + 1;
        next_rx_expected := inc(rx_expected);
        next_rx_incoming := inc(rx_incoming);
      elsif d >= SEQ - WIN then
        assert rx_in.sent_seq = rx_incoming "copy under another number";
        next_rx_incoming := inc(rx_incoming);
      else
        error "sequenced flit ahead of the expected flit";
      end;
    end;
  else
  end;
  if nak_timer then
    next_nak_pending := true;
  end;
  if release then
    next_occupied := next_occupied - 1;
    next_owed := next_owed + 1;
  end;

  -- Receiver transmit select; the return link never fails in this model
  undefine back_sel;
  if nak_pending then
    back_sel.kind := NAK;
    next_nak_pending := false;
  elsif owed > 0 then
    back_sel.kind := CREDIT;
    back_sel.credit := (owed > CMAX) ? CMAX : owed;
    next_owed := next_owed - back_sel.credit;
  else
    back_sel.kind := IDLE;
  end;

  -- Sender receive stage
  next_ack_valid := false;
  undefine next_ack_value;
  next_nak_valid := false;
  undefine next_nak_value;
  next_credit_in := 0;
  switch back_in.kind
  case IDLE, CREDIT:
    next_ack_valid := back_in.num != ack_base;
    if next_ack_valid then
      next_ack_value := back_in.num;
    end;
    if back_in.kind = CREDIT then
      next_credit_in := back_in.credit;
    end;
  case NAK:
    next_nak_valid := true;
    next_nak_value := back_in.num;
  else
  end;

  -- Check the registered ack and NAK against the window
  if ack_valid then
    assert dist(ack_value, ack_base) <= dist(tx_seq, ack_base) "ack outside the window";
  end;
  if nak_valid then
    assert dist(nak_value, ack_base) <= dist(tx_seq, ack_base) "NAK outside the window";
  end;
  next_ack_move := ack_valid & ack_value != ack_base;
  if next_ack_move then
    next_ack_held := ack_value;
  end;
  next_nak_take := nak_valid;
  if next_nak_take then
    next_nak_held := nak_value;
  end;

  -- Clock edge
  tx_seq := next_tx_seq;
  ack_base := next_ack_base;
  replay_pending := next_replay_pending;
  replay_on := next_replay_on;
  if isundefined(next_replay_ptr) then
    undefine replay_ptr;
  else
    replay_ptr := next_replay_ptr;
  end;
  assert next_credits <= BUF "credits above the partner's buffer";
  credits := next_credits;
  permit := next_permit;
  tx_out := stage;
  stage := sel;

  rx_in := forward;
  forward := entering;
  back_in := backward;
  backward := back_out;

  -- The ack goes into the header last, from the expected register
  back_out := back_stage;
  back_out.num := rx_expected;
  back_stage := back_sel;

  rx_expected := next_rx_expected;
  if isundefined(next_rx_incoming) then
    undefine rx_incoming;
  else
    rx_incoming := next_rx_incoming;
  end;
  waiting := next_waiting;
  nak_pending := next_nak_pending;
  occupied := next_occupied;
  owed := next_owed;
  ack_valid := next_ack_valid;
  if isundefined(next_ack_value) then
    undefine ack_value;
  else
    ack_value := next_ack_value;
  end;
  nak_valid := next_nak_valid;
  if isundefined(next_nak_value) then
    undefine nak_value;
  else
    nak_value := next_nak_value;
  end;
  credit_in := next_credit_in;
  ack_move := next_ack_move;
  if next_ack_move then
    ack_held := next_ack_held;
  else
    undefine ack_held;
  end;
  nak_take := next_nak_take;
  if next_nak_take then
    nak_held := next_nak_held;
  else
    undefine nak_held;
  end;
end;
end;

invariant "credits within the buffer"
  credits + occupied <= BUF;

liveness "everything acknowledged and the receiver in step"
  tx_seq = ack_base & !replay_on & !replay_pending & !waiting;
