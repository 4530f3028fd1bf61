-- Broadcast issue pipeline, one rule firing per core clock cycle
--
-- Broken: a good end commits the running CRC of every channel that took the
-- header of the packet, whether or not the end beat is pushed to it.

const
  CHANNELS: 2;
  SKID_DEPTH: 2;
  DIE_BUFFER: 2;
  SEQ: 2;
  DRAIN_CYCLES: 16;

type
  channel_t: 0..CHANNELS-1;
  seq_t: 0..SEQ-1;
  mask_t: 1..3;
  bits_t: 0..3;

  beat_kind_t: enum { B_HEADER, B_DATA, B_END };
  flit_kind_t: enum { F_HEADER, F_DATA, F_END };

  beat_t: record
    valid: boolean;
    kind: beat_kind_t;
    mask: mask_t;
  end;

  -- nothing, a header with each mask, a data beat or an end beat
  offer_t: 0..5;

  flit_t: record
    valid: boolean;
    kind: flit_kind_t;
    seq: seq_t;
  end;

  entry_t: record
    kind: flit_kind_t;
    seq: seq_t;
  end;

var
  -- ingress
  ingress_open: boolean;

  -- hub
  broadcast: beat_t;
  space: array[channel_t] of boolean;
  enable: bits_t;
  cut_short: array[channel_t] of boolean;
  sent: array[channel_t] of boolean;

  -- channels
  flight: array[channel_t] of flit_t;
  fifo: array[channel_t] of array[0..SKID_DEPTH-1] of entry_t;
  fifo_n: array[channel_t] of 0..SKID_DEPTH;
  launch: array[channel_t] of flit_t;
  credit: array[channel_t] of 0..DIE_BUFFER;

  -- dies
  die_held: array[channel_t] of 0..DIE_BUFFER;
  die_unadvertised: array[channel_t] of 0..DIE_BUFFER;
  die_in_packet: array[channel_t] of boolean;

  -- die faults
  silent: array[channel_t] of boolean;

  -- checks
  plenty: boolean;
  stalled: boolean;
  next_seq: array[channel_t] of seq_t;
  expect_seq: array[channel_t] of seq_t;
  missed: array[channel_t] of boolean;
  dropped: array[channel_t] of boolean;

function bit(b: bits_t; c: channel_t): boolean;
begin
  return (c = 0 & (b = 1 | b = 3)) | (c = 1 & (b = 2 | b = 3));
end;

function flit_kind(k: beat_kind_t): flit_kind_t;
begin
  switch k
  case B_HEADER: return F_HEADER;
  case B_DATA: return F_DATA;
  else return F_END;
  endswitch;
end;

function offer_kind(o: offer_t): beat_kind_t;
begin
  if o <= 3 then return B_HEADER; elsif o = 4 then return B_DATA; else return B_END; endif;
end;

procedure reset(p: boolean);
begin
  ingress_open := false;
  undefine broadcast;
  broadcast.valid := false;
  enable := 3;
  undefine flight;
  undefine fifo;
  undefine launch;
  for c: channel_t do
    space[c] := true;
    cut_short[c] := false;
    sent[c] := false;
    flight[c].valid := false;
    fifo_n[c] := 0;
    launch[c].valid := false;
    credit[c] := 0;
    die_held[c] := 0;
    die_unadvertised[c] := DIE_BUFFER;
    die_in_packet[c] := false;
    next_seq[c] := 0;
    expect_seq[c] := 0;
    missed[c] := false;
    dropped[c] := false;
  end;
  plenty := p;
  stalled := false;
end;

startstate "link up"
begin
  reset(false);
  for c: channel_t do silent[c] := false; end;
end;

startstate "link up, die 1 gives no credits"
begin
  reset(false);
  for c: channel_t do silent[c] := c = 1; end;
end;

startstate "link up, credits plentiful"
begin
  reset(true);
  for c: channel_t do silent[c] := false; end;
end;

-- A core reset takes the links down and up, so the dies drop partial
-- packets and the credit counts start again from zero.
rule "core reset"
  true
==>
begin
  reset(plenty);
end;

-- A write to DIE_ENABLE sets or clears one bit between two cycles. Two
-- writes with no cycle between them change several bits at once.
ruleset c: channel_t do
  rule "software writes DIE_ENABLE"
    true
  ==>
  begin
    if bit(enable, c) then enable := enable - (c = 0 ? 1 : 2);
    else enable := enable + (c = 0 ? 1 : 2); endif;
  end;
end;

-- one clk_core cycle with its inputs
procedure cycle(offer: offer_t; pulse: bits_t; drain: bits_t);
var
  issue: boolean;
  load: boolean;
  bypass: boolean;
  source: entry_t;
  usable: array[channel_t] of boolean;
  push: array[channel_t] of boolean;
  next_flight: array[channel_t] of flit_t;
  next_launch: array[channel_t] of flit_t;
begin
  -- flits at the pins reach the dies
  for c: channel_t do
    if launch[c].valid then
      assert launch[c].seq = expect_seq[c] "flit lost, repeated or out of order";
      expect_seq[c] := (expect_seq[c] + 1) % SEQ;
      assert die_held[c] < DIE_BUFFER "die buffer overflow";
      die_held[c] := die_held[c] + 1;
      switch launch[c].kind
      case F_HEADER:
        assert !die_in_packet[c] "die: header inside a packet";
        die_in_packet[c] := true;
      case F_DATA:
        assert die_in_packet[c] "die: data or end flit without its header";
      case F_END:
        assert die_in_packet[c] "die: data or end flit without its header";
        die_in_packet[c] := false;
      endswitch;
    endif;
  end;

  -- push set of the beat at the hub
  for c: channel_t do
    usable[c] := bit(enable, c) & !cut_short[c];
    push[c] := false;
    if broadcast.valid then
      if broadcast.kind = B_HEADER then
        push[c] := bit(broadcast.mask, c) & usable[c];
      else
        push[c] := sent[c] & usable[c];
      endif;
    endif;
  end;

  -- issue decision from the registered space flags of the push set
  issue := broadcast.valid
           & forall c: channel_t do push[c] -> space[c] end;
  if plenty & broadcast.valid & !issue then stalled := true; endif;

  -- live state, cut-short flags and CRC domains
  for c: channel_t do
    if sent[c] & !usable[c] then
      cut_short[c] := true;
      dropped[c] := true;
    endif;
    if issue then
      if broadcast.kind = B_HEADER then
        missed[c] := false;
        dropped[c] := false;
      elsif push[c] then
        assert sent[c] & !dropped[c]
          "beat pushed to a channel that lacks the header or was out of use during the packet";
      elsif sent[c] then
        missed[c] := true;
      endif;
      -- a good end commits the running CRC of the channels it is pushed to
      if broadcast.kind = B_END & sent[c] then
        assert push[c] & sent[c] & !missed[c]
          "CRC domain commits a packet the die did not receive completely";
      endif;
      switch broadcast.kind
      case B_HEADER: sent[c] := push[c];
      case B_END: sent[c] := false;
      else
      endswitch;
    endif;
  end;

  -- launch from FIFO head or bypass
  for c: channel_t do
    undefine next_launch[c];
    next_launch[c].valid := false;
    load := false;
    bypass := false;
    undefine source;
    if fifo_n[c] > 0 then
      source := fifo[c][0];
      load := credit[c] > 0;
    elsif flight[c].valid then
      source.kind := flight[c].kind;
      source.seq := flight[c].seq;
      load := credit[c] > 0;
      bypass := load;
    endif;

    if load then
      next_launch[c].valid := true;
      next_launch[c].kind := source.kind;
      next_launch[c].seq := source.seq;
      if !bypass then
        assert fifo_n[c] > 0 "skid FIFO underflow";
        for i: 0..SKID_DEPTH-1 do
          if i + 1 < fifo_n[c] then fifo[c][i] := fifo[c][i+1]; endif;
        end;
        fifo_n[c] := fifo_n[c] - 1;
        undefine fifo[c][fifo_n[c]];
      endif;
    endif;

    if flight[c].valid & !bypass then
      assert fifo_n[c] < SKID_DEPTH "skid FIFO overflow";
      fifo[c][fifo_n[c]].kind := flight[c].kind;
      fifo[c][fifo_n[c]].seq := flight[c].seq;
      fifo_n[c] := fifo_n[c] + 1;
    endif;

    -- credit count
    if load then
      assert credit[c] > 0 "credit below zero";
      credit[c] := credit[c] - 1;
    endif;

    -- die buffer and credit pulse
    if bit(drain, c) & die_held[c] > 0 then
      die_held[c] := die_held[c] - 1;
      die_unadvertised[c] := die_unadvertised[c] + 1;
    endif;
    if bit(pulse, c) & die_unadvertised[c] > 0 then
      assert credit[c] < DIE_BUFFER "credit count saturates";
      credit[c] := credit[c] + 1;
      die_unadvertised[c] := die_unadvertised[c] - 1;
    endif;

    undefine next_flight[c];
    next_flight[c].valid := false;
    if issue & push[c] then
      next_flight[c].valid := true;
      next_flight[c].kind := flit_kind(broadcast.kind);
      next_flight[c].seq := next_seq[c];
      next_seq[c] := (next_seq[c] + 1) % SEQ;
    endif;
  end;

  -- broadcast register
  if issue | !broadcast.valid then
    undefine broadcast;
    broadcast.valid := false;
    if offer > 0 then
      broadcast.valid := true;
      broadcast.kind := offer_kind(offer);
      if offer <= 3 then broadcast.mask := offer; endif;
      ingress_open := offer <= 4;
    endif;
  endif;

  -- Each space flag is registered, and counts the beat that is issued
  -- in this cycle as well as what the FIFO will hold.
  for c: channel_t do
    flight[c] := next_flight[c];
    launch[c] := next_launch[c];
    space[c] := fifo_n[c] + (flight[c].valid ? 1 : 0) <= SKID_DEPTH - 1;
  end;
end;

-- Inputs of the cycle: a beat offered to the broadcast register and a
-- credit pulse per die. Beats come in packet order. With credits plentiful
-- every die frees an entry and returns its credit in every cycle.
ruleset offer: offer_t; pulse: bits_t do
  rule "clock"
    (offer > 0 -> ((offer_kind(offer) = B_HEADER) = !ingress_open))
    & (plenty -> pulse = 3)
    & (!plenty -> forall c: channel_t do
                    bit(pulse, c) -> die_unadvertised[c] > 0 & !silent[c]
                  end)
  ==>
  begin
    cycle(offer, pulse, plenty ? 3 : 0);
  end;
end;

-- A die frees a buffer entry between two cycles.
ruleset c: channel_t do
  rule "die frees an entry"
    !plenty & die_held[c] > 0
  ==>
  begin
    die_held[c] := die_held[c] - 1;
    die_unadvertised[c] := die_unadvertised[c] + 1;
  end;
end;

function drained(): boolean;
begin
  return !broadcast.valid & !ingress_open
         & forall c: channel_t do
             silent[c]
             | (!flight[c].valid & fifo_n[c] = 0 & !launch[c].valid & expect_seq[c] = next_seq[c])
           end;
end;

-- Once every die that gives no credits is out of use, the hub must drain
-- with no further write to DIE_ENABLE. From every such state the rule runs
-- the cycles in which the ingress ends its packet and offers nothing more
-- and every other die drains and returns credits at once, and checks that
-- the hub and the channels are then empty. The state it leaves is one that
-- the clock rule reaches as well.
rule "hub drains once dies without credits are disabled"
  forall c: channel_t do silent[c] -> !(bit(enable, c) & !cut_short[c]) end
==>
var pulse: bits_t;
    drain: bits_t;
begin
  for i: 1..DRAIN_CYCLES do
    if !drained() then
      pulse := 0;
      drain := 0;
      for c: channel_t do
        if plenty | (die_unadvertised[c] > 0 & !silent[c]) then pulse := pulse + (c = 0 ? 1 : 2); endif;
        if plenty | die_held[c] > 0 then drain := drain + (c = 0 ? 1 : 2); endif;
      end;
      cycle(ingress_open ? 5 : 0, pulse, drain);
    endif;
  end;
  assert drained() "hub stuck with every die without credits disabled";
end;

-- properties

invariant "outbound credits conserved"
  forall c: channel_t do
    credit[c] + (launch[c].valid ? 1 : 0) + die_held[c] + die_unadvertised[c] = DIE_BUFFER
  end;

invariant "one beat a cycle while credits are plentiful"
  plenty -> !stalled;
