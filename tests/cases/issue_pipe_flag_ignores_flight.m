-- Issue pipeline whose space flag ignores the beat in flight; must fail

const
  CHANNELS: 2;
  SKID_DEPTH: 2;
  DIE_BUFFER: 2;
  SEQ: 4;

type
  channel_t: 0..CHANNELS-1;
  seq_t: 0..SEQ-1;
  mask_t: 1..3;
  bits_t: 0..3;

  beat_t: record
    valid: boolean;
    mask: mask_t;
    readback: boolean;
    seq: array[channel_t] of seq_t;
  end;

  flit_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- hub
  broadcast: beat_t;
  space: array[channel_t] of boolean;

  -- channels
  flight: array[channel_t] of flit_t;
  fifo: array[channel_t] of array[0..SKID_DEPTH-1] of seq_t;
  fifo_n: array[channel_t] of 0..SKID_DEPTH;
  launch: array[channel_t] of flit_t;
  credit: array[channel_t] of 0..DIE_BUFFER;

  -- dies
  die_held: array[channel_t] of 0..DIE_BUFFER;
  die_unadvertised: array[channel_t] of 0..DIE_BUFFER;

  -- checks
  plenty: boolean;
  stalled: boolean;
  next_seq: array[channel_t] of seq_t;
  expect_seq: array[channel_t] of seq_t;

function bit(b: bits_t; c: channel_t): boolean;
begin
  return (c = 0 & (b = 1 | b = 3)) | (c = 1 & (b = 2 | b = 3));
end;

procedure reset(p: boolean);
begin
  undefine broadcast;
  broadcast.valid := false;
  undefine flight;
  undefine fifo;
  undefine launch;
  for c: channel_t do
    space[c] := true;
    flight[c].valid := false;
    fifo_n[c] := 0;
    launch[c].valid := false;
    credit[c] := 0;
    die_held[c] := 0;
    die_unadvertised[c] := DIE_BUFFER;
    next_seq[c] := 0;
    expect_seq[c] := 0;
  end;
  plenty := p;
  stalled := false;
end;

startstate "link up"
begin
  reset(false);
end;

startstate "link up, credits plentiful"
begin
  reset(true);
end;

-- Inputs of the cycle: a new beat offered to the broadcast register, a
-- free readback queue slot, a credit pulse and a buffer drain per die.
ruleset offer: boolean; mask: mask_t; readback: boolean; slot_free: boolean;
        pulse: bits_t; drain: bits_t do
  rule "clock"
    (!offer -> mask = 1 & !readback)
    & (!(broadcast.valid & broadcast.readback) -> slot_free)
    & (plenty -> !readback & pulse = 3 & drain = 3)
    & (!plenty -> forall c: channel_t do
                    (bit(pulse, c) -> die_unadvertised[c] > 0)
                    & (bit(drain, c) -> die_held[c] > 0)
                  end)
  ==>
  var
    issue: boolean;
    load: boolean;
    bypass: boolean;
    source: seq_t;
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
      endif;
    end;

    -- issue decision from the registered space flags
    issue := broadcast.valid & (!broadcast.readback | slot_free)
             & forall c: channel_t do bit(broadcast.mask, c) -> space[c] end;
    if plenty & broadcast.valid & !issue then stalled := true; endif;

    -- launch from FIFO head or bypass
    for c: channel_t do
      undefine next_launch[c];
      next_launch[c].valid := false;
      load := false;
      bypass := false;
      if fifo_n[c] > 0 then
        source := fifo[c][0];
        load := credit[c] > 0;
      elsif flight[c].valid then
        source := flight[c].seq;
        load := credit[c] > 0;
        bypass := load;
      endif;

      if load then
        next_launch[c].valid := true;
        next_launch[c].seq := source;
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
        fifo[c][fifo_n[c]] := flight[c].seq;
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
      if issue & bit(broadcast.mask, c) then
        next_flight[c].valid := true;
        next_flight[c].seq := broadcast.seq[c];
      endif;
    end;

    -- broadcast register
    if issue | !broadcast.valid then
      undefine broadcast;
      broadcast.valid := false;
      if offer then
        broadcast.valid := true;
        broadcast.mask := mask;
        broadcast.readback := readback;
        for c: channel_t do
          if bit(mask, c) then
            broadcast.seq[c] := next_seq[c];
            next_seq[c] := (next_seq[c] + 1) % SEQ;
          endif;
        end;
      endif;
    endif;

    for c: channel_t do
      flight[c] := next_flight[c];
      launch[c] := next_launch[c];
      space[c] := fifo_n[c] <= SKID_DEPTH - 1;
    end;
  end;
end;

-- properties

invariant "outbound credits conserved"
  forall c: channel_t do
    credit[c] + (launch[c].valid ? 1 : 0) + die_held[c] + die_unadvertised[c] = DIE_BUFFER
  end;

invariant "one beat a cycle while credits are plentiful"
  plenty -> !stalled;

liveness "every issued beat reaches its die"
  !broadcast.valid
  & forall c: channel_t do
      !flight[c].valid & fifo_n[c] = 0 & !launch[c].valid & expect_seq[c] = next_seq[c]
    end;
