-- Link protocol, message level

const
  SEQ: 4;
  WIN: 1;
  BUF: 1;
  CMAX: 1;
  CH: 1;
  SESSIONS: 4;
  CORRUPTIONS: 2;
  DISRUPTIONS: 0;
  RETRAINS: 0;
  RETRAINING_START: 0;
  FRESH_ECHO: 1;

type
  end_t: 0..1;
  seq_t: 0..SEQ-1;
  slot_t: 0..WIN-1;
  buf_t: 0..BUF;
  credit_t: 0..CMAX;
  count_t: 0..CH;
  session_t: 0..SESSIONS-1;

  kind_t: enum { IDLE, DATA, CREDIT, NAK, REPLAY, TRAIN, RAW };
  link_t: enum { START, ALIGN, READY, GOING_UP, UP };

  msg_t: record
    kind: kind_t;
    num: seq_t;
    credit: credit_t;
    sent_seq: seq_t;
    aligned: boolean;
    fresh: boolean;
    up: boolean;
    adv: buf_t;
    session: session_t;
    echo: session_t;
    fresh_echo: boolean;
  end;

  stored_t: record
    kind: kind_t;
    credit: credit_t;
  end;

  end_rec: record
    link: link_t;
    session: session_t;
    partner_session: session_t;
    fresh: boolean;
    partner_fresh: boolean;
    partner_up: boolean;
    switch_ready: boolean;
    partner_adv: buf_t;
    adv: buf_t;
    freed_since_latch: buf_t;

    tx_seq: seq_t;
    ack_base: seq_t;
    replay_on: boolean;
    replay_pending: boolean;
    replay_ptr: seq_t;
    credits: buf_t;
    owed: buf_t;
    store: array[slot_t] of stored_t;

    rx_expected: seq_t;
    rx_incoming: seq_t;
    waiting: boolean;
    nak_pending: boolean;
    occupied: buf_t;
    out_of_step: boolean;
  end;

  chan_t: record
    count: count_t;
    older: count_t;
    queue: array[0..CH-1] of msg_t;
  end;

var
  node: array[end_t] of end_rec;
  chan: array[end_t] of chan_t;
  corruptions: 0..CORRUPTIONS;
  disruptions: 0..DISRUPTIONS;
  retrains: 0..RETRAINS;

-- Modular arithmetic

function inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ;
end;

function dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function min_credit(owed: buf_t): credit_t;
begin
  if owed > CMAX then
    return CMAX;
  end;
  return owed;
end;

function training(l: link_t): boolean;
begin
  return l != UP;
end;

-- Channel queue

procedure push(var c: chan_t; m: msg_t);
begin
  assert c.count < CH "channel overflow";
  c.queue[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: chan_t);
begin
  for k: 0..CH-1 do
    if k + 1 < c.count then
      c.queue[k] := c.queue[k+1];
    end;
  end;
  undefine c.queue[c.count-1];
  c.count := c.count - 1;
  if c.older > 0 then
    c.older := c.older - 1;
  end;
end;

-- Count the words sent before the sender's last START or core reset
procedure mark_older(var c: chan_t);
begin
  c.older := c.count;
end;

procedure drop_older(var c: chan_t);
begin
  while c.older > 0 do
    pop(c);
  end;
end;

-- Sender rules

procedure clear_store(var n: end_rec);
begin
  for k: slot_t do
    undefine n.store[k];
  end;
end;

-- An entry stays live while it is unacknowledged or still to be resent
procedure tidy(var n: end_rec);
var s: seq_t;
var live: boolean;
begin
  for j: 1..WIN do
    s := (n.tx_seq + SEQ - j) % SEQ;
    live := dist(n.tx_seq, s) <= dist(n.tx_seq, n.ack_base);
    if n.replay_on then
      live := live | dist(n.tx_seq, s) <= dist(n.tx_seq, n.replay_ptr);
    end;
    if !live then
      undefine n.store[s % WIN];
    end;
  end;
end;

procedure take_ack(var n: end_rec; a: seq_t);
begin
  if dist(a, n.ack_base) > dist(n.tx_seq, n.ack_base) then
    error "ack outside the window";
  end;
  n.ack_base := a;
  tidy(n);
end;

procedure start_replay(var n: end_rec; s: seq_t);
begin
  n.replay_pending := true;
  n.replay_ptr := s;
  n.replay_on := true;
  tidy(n);
end;

-- Link-up

procedure link_up(var n: end_rec);
begin
  if n.fresh | n.partner_fresh then
    n.tx_seq := 0;
    n.ack_base := 0;
    n.replay_on := false;
    n.replay_pending := false;
    undefine n.replay_ptr;
    clear_store(n);
    n.credits := n.partner_adv;
    n.owed := n.freed_since_latch;
    n.rx_expected := 0;
  end;
  start_replay(n, n.ack_base);
  n.waiting := true;
  undefine n.rx_incoming;
  n.nak_pending := false;
  n.partner_fresh := false;
  n.partner_up := false;
  n.switch_ready := false;
  undefine n.partner_adv;
  undefine n.adv;
  undefine n.partner_session;
  n.freed_since_latch := 0;
  n.link := UP;
end;

procedure enter_start(var n: end_rec; var c: chan_t);
begin
  mark_older(c);
  n.link := START;
  n.session := (n.session + 1) % SESSIONS;
  undefine n.partner_session;
  n.switch_ready := false;
  n.freed_since_latch := 0;
  n.partner_up := false;
  undefine n.partner_adv;
end;

procedure reset_end(var n: end_rec; var c: chan_t);
begin
  mark_older(c);
  n.link := START;
  n.session := 0;
  undefine n.partner_session;
  n.fresh := true;
  n.partner_fresh := false;
  n.partner_up := false;
  n.switch_ready := false;
  undefine n.partner_adv;
  undefine n.adv;
  n.freed_since_latch := 0;
  n.tx_seq := 0;
  n.ack_base := 0;
  n.replay_on := false;
  n.replay_pending := false;
  undefine n.replay_ptr;
  n.credits := 0;
  n.owed := 0;
  clear_store(n);
  n.rx_expected := 0;
  n.rx_incoming := 0;
  n.waiting := false;
  n.nak_pending := false;
  n.occupied := 0;
  n.out_of_step := false;
end;

-- Message builders

function control(k: kind_t; num: seq_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  m.num := num;
  return m;
end;

function bare(k: kind_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  return m;
end;

-- A word sent while the partner reads against another slot count fails
procedure send(i: end_t; m: msg_t);
begin
  if node[1-i].out_of_step then
    push(chan[i], bare(RAW));
  else
    push(chan[i], m);
  end;
end;

-- Priority of the transmit side in UP

function nothing_above_data(n: end_rec): boolean;
begin
  return n.partner_up & !n.nak_pending & !n.replay_pending & !n.replay_on;
end;

function window_open(n: end_rec): boolean;
begin
  return dist(n.tx_seq, n.ack_base) < WIN;
end;

-- Quiet link after earlier trainings
procedure settle_up(var n: end_rec; s: session_t; sent: seq_t; taken: seq_t);
begin
  n.link := UP;
  n.session := s;
  n.fresh := false;
  n.partner_up := true;
  n.credits := BUF;
  n.tx_seq := sent;
  n.ack_base := sent;
  n.rx_expected := taken;
  n.rx_incoming := taken;
end;

-- Start with both ends from reset, or with end 0 just retrained from a quiet
-- link in the last session. Its training is then session 0 again without
-- either end being fresh, which takes four retrains from reset.
ruleset first: 0..(SEQ-1)*RETRAINING_START; second: 0..(SEQ-1)*RETRAINING_START do
startstate "both ends from reset, or a retraining of session 0"
begin
  for i: end_t do
    chan[i].count := 0;
    chan[i].older := 0;
    undefine chan[i].queue;
    reset_end(node[i], chan[i]);
  end;
  if RETRAINING_START = 1 then
    settle_up(node[0], SESSIONS-1, first, second);
    settle_up(node[1], SESSIONS-1, second, first);
    enter_start(node[0], chan[0]);
  end;
  corruptions := 0;
  disruptions := 0;
  retrains := 0;
end;
end;

ruleset i: end_t do
  alias me: node[i]; out: chan[i]; other: node[1-i] do

  -- Resets and retraining

  -- A core reset restarts the slot count, so the partner reads every later
  -- word of this end against its own count and fails it until it aligns again
  rule "core reset"
    disruptions < DISRUPTIONS
    & (me.link != START | !me.fresh | me.occupied != 0)
  ==>
    disruptions := disruptions + 1;
    reset_end(me, out);
    other.out_of_step := true;
  end;

  -- A retrain request, a receive reset, a fill fault or a training timeout
  rule "retrain"
    disruptions < DISRUPTIONS & retrains < RETRAINS & me.link != START
  ==>
    disruptions := disruptions + 1;
    retrains := retrains + 1;
    enter_start(me, out);
  end;

  -- Retrain on a SKIP fault in UP or on the training timeout
  rule "slot count fault"
    me.out_of_step & (me.link = READY | me.link = GOING_UP | me.link = UP)
  ==>
    enter_start(me, out);
  end;

  rule "training start ends"
    me.link = START
  ==>
    me.adv := BUF - me.occupied;
    me.freed_since_latch := 0;
    me.link := ALIGN;
  end;

  -- Alignment takes a marker of the partner's current training, so the
  -- partner's words from before its last START are gone. Its frames sent
  -- before this end's own core reset can still arrive.
  rule "receiver aligned"
    me.link = ALIGN & other.link != UP
  ==>
    me.link := READY;
    me.out_of_step := false;
    drop_older(chan[1-i]);
  end;

  rule "switch to normal flits"
    me.link = GOING_UP & me.switch_ready
  ==>
    link_up(me);
  end;

  -- Ingress frees an entry

  rule "ingress frees an entry"
    me.occupied > 0
  ==>
    me.occupied := me.occupied - 1;
    me.owed := me.owed + 1;
    if training(me.link) then
      me.freed_since_latch := me.freed_since_latch + 1;
    end;
  end;

  -- Timers

  -- Timers fire only while nothing is on the way that would stop them
  rule "NAK timer"
    me.link = UP & me.partner_up & me.waiting & !me.nak_pending
    & chan[1-i].count = 0
  ==>
    me.nak_pending := true;
  end;

  rule "no-progress timer"
    me.link = UP & me.partner_up & me.tx_seq != me.ack_base
    & chan[1-i].count = 0 & !me.replay_pending
  ==>
    start_replay(me, me.ack_base);
  end;

  -- Transmit in training

  rule "send TRAIN"
    training(me.link) & out.count = 0
  ==>
    var m: msg_t;
  begin
    m := bare(TRAIN);
    m.aligned := (me.link = READY | me.link = GOING_UP);
    m.fresh := me.fresh;
    m.up := (me.link = GOING_UP);
    m.session := me.session;
    if m.aligned & !isundefined(me.partner_session) then
      m.echo := me.partner_session;
    end;
    if m.aligned then
      m.adv := me.adv;
      m.fresh_echo := me.partner_fresh;
    end;
    send(i, m);
  end;

  -- Transmit in UP

  rule "send IDLE"
    me.link = UP & out.count < CH
    & (!me.partner_up
       | (!me.nak_pending & !me.replay_pending & !me.replay_on
          & !(me.owed > 0 & window_open(me))))
  ==>
    send(i, control(IDLE, me.rx_expected));
  end;

  rule "send NAK"
    me.link = UP & me.partner_up & me.nak_pending & out.count < CH
  ==>
    send(i, control(NAK, me.rx_expected));
    me.nak_pending := false;
  end;

  rule "send REPLAY"
    me.link = UP & me.partner_up & !me.nak_pending & me.replay_pending
    & out.count < CH
  ==>
    send(i, control(REPLAY, me.replay_ptr));
    me.replay_pending := false;
    if me.replay_ptr = me.tx_seq then
      me.replay_on := false;
      undefine me.replay_ptr;
    end;
  end;

  rule "resend a stored flit"
    me.link = UP & me.partner_up & !me.nak_pending & !me.replay_pending
    & me.replay_on & out.count < CH
  ==>
    var m: msg_t;
  begin
    assert !isundefined(me.store[me.replay_ptr % WIN].kind) "replay of a free entry";
    m := control(me.store[me.replay_ptr % WIN].kind, me.rx_expected);
    m.credit := me.store[me.replay_ptr % WIN].credit;
    m.sent_seq := me.replay_ptr;
    send(i, m);
    me.replay_ptr := inc(me.replay_ptr);
    if me.replay_ptr = me.tx_seq then
      me.replay_on := false;
      undefine me.replay_ptr;
    end;
    tidy(me);
  end;

  rule "send DATA"
    me.link = UP & nothing_above_data(me) & me.credits > 0 & window_open(me)
    & out.count < CH
  ==>
    var m: msg_t;
    var c: credit_t;
  begin
    assert isundefined(me.store[me.tx_seq % WIN].kind) "replay entry overwritten";
    c := min_credit(me.owed);
    me.store[me.tx_seq % WIN].kind := DATA;
    me.store[me.tx_seq % WIN].credit := c;
    m := control(DATA, me.rx_expected);
    m.credit := c;
    m.sent_seq := me.tx_seq;
    send(i, m);
    me.owed := me.owed - c;
    me.credits := me.credits - 1;
    me.tx_seq := inc(me.tx_seq);
  end;

  rule "send CREDIT"
    me.link = UP & nothing_above_data(me) & me.owed > 0 & window_open(me)
    & out.count < CH
  ==>
    var m: msg_t;
    var c: credit_t;
  begin
    assert isundefined(me.store[me.tx_seq % WIN].kind) "replay entry overwritten";
    c := min_credit(me.owed);
    me.store[me.tx_seq % WIN].kind := CREDIT;
    me.store[me.tx_seq % WIN].credit := c;
    m := control(CREDIT, me.rx_expected);
    m.credit := c;
    m.sent_seq := me.tx_seq;
    send(i, m);
    me.owed := me.owed - c;
    me.tx_seq := inc(me.tx_seq);
  end;

  -- Receive, head of the partner's channel; a corrupt flit fails its CRC

  ruleset corrupt: boolean do
  rule "receive"
    chan[1-i].count > 0 & (!corrupt | corruptions < CORRUPTIONS)
  ==>
    var m: msg_t;
    var failed: boolean;
    var counts: boolean;
    var d: seq_t;
  begin
    m := chan[1-i].queue[0];
    pop(chan[1-i]);
    if corrupt then
      corruptions := corruptions + 1;
    end;
    failed := corrupt | m.kind = RAW;

    if training(me.link) then
      -- Training ends use good TRAIN flits only
      if !failed & (me.link = READY | me.link = GOING_UP) then
        if m.kind = TRAIN then
          me.partner_fresh := me.partner_fresh | m.fresh;
          if m.aligned then
            me.partner_adv := m.adv;
          end;
          me.partner_session := m.session;
          if !isundefined(m.echo) then
            counts := m.echo = me.session;
            if FRESH_ECHO = 1 & me.fresh & !m.fresh_echo then
              counts := false;
            end;
            if m.aligned & counts & me.link = READY then
              me.link := GOING_UP;
            end;
            if m.up & counts & me.link = GOING_UP then
              me.switch_ready := true;
            end;
          end;
          if !m.up then
            me.switch_ready := false;
          end;
        elsif me.link = GOING_UP then
          me.switch_ready := true;
        end;
      end;

    elsif !me.partner_up then
      -- Partner may still finish its last frames
      if !failed then
        if m.kind = TRAIN then
          if !m.up then
            enter_start(me, out);
          end;
        else
          me.partner_up := true;
          me.fresh := false;
        end;
      end;
    end;

    if me.link = UP & me.partner_up then
      if failed then
        if !me.waiting then
          me.nak_pending := true;
          me.waiting := true;
          undefine me.rx_incoming;
        end;

      else
        switch m.kind
        case TRAIN:
          enter_start(me, out);

        case IDLE:
          take_ack(me, m.num);

        case NAK:
          if dist(m.num, me.ack_base) > dist(me.tx_seq, me.ack_base) then
            error "NAK outside the window";
          end;
          take_ack(me, m.num);
          start_replay(me, m.num);

        case REPLAY:
          if dist(me.rx_expected, m.num) > WIN then
            error "REPLAY ahead of the expected flit";
          end;
          me.rx_incoming := m.num;
          me.waiting := false;

        case DATA, CREDIT:
          take_ack(me, m.num);
          if !me.waiting then
            d := dist(me.rx_incoming, me.rx_expected);
            if d = 0 then
              assert m.sent_seq = me.rx_expected "flit accepted under another number";
              if m.kind = DATA then
                assert me.occupied < BUF "receive buffer overrun";
                me.occupied := me.occupied + 1;
              end;
              me.credits := me.credits + m.credit;
              me.rx_expected := inc(me.rx_expected);
              me.rx_incoming := inc(me.rx_incoming);
            elsif d >= SEQ - WIN then
              assert m.sent_seq = me.rx_incoming "copy under another number";
              me.rx_incoming := inc(me.rx_incoming);
            else
              error "sequenced flit ahead of the expected flit";
            end;
          end;
        else
          error "unexpected flit";
        end;
      end;
    end;
  end;
  end;

  end;
end;

-- Properties

invariant "credits within the buffer"
  forall i: end_t do
    node[i].credits + node[1-i].occupied <= BUF
  end;

invariant "window holds"
  forall i: end_t do
    dist(node[i].tx_seq, node[i].ack_base) <= WIN
  end;

liveness "link up, quiet and every credit back"
  forall i: end_t do
    node[i].link = UP & node[i].partner_up & !node[i].waiting
    & node[i].tx_seq = node[i].ack_base & node[i].credits = BUF
  end;
