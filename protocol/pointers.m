-- sizes
const
  WORDS: 3;
  RING: 2;
  FIFO_DEPTH: 3;
  EPOCHS: 16;
  CODE_BITS: 2;

  -- replay scheme
  READ_BEFORE_ANNOUNCED: true;
  TX_WAITS_FOR_NEWER: true;
  REWIND_AFTER_ANNOUNCED: true;
  HOLD_UNTIL_EMPTY: false;
  EPOCH_AFTER_READ: false;

  -- acknowledgement as a gray coded pointer instead of the handshake
  GRAY_ACK: false;

type
  offset_t: 0..WORDS;
  slot_t: 0..RING-1;
  epoch_t: 0..EPOCHS-1;
  code_t: 0..(1 << CODE_BITS) - 1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  stage_t: 0..1;

  -- model only: how far a rewind that passed the word has travelled
  fate_t: enum { CURRENT, SUPERSEDED, ANNOUNCED, KNOWN };

  read_word_t: record
    epoch: epoch_t;
    offset: offset_t;
    payload: offset_t;
    fate: fate_t;
  end;

var
  -- sdram: ring pointers
  written: offset_t;
  read: offset_t;
  acked: offset_t;
  read_high: offset_t;
  epoch: epoch_t;
  draining: boolean;
  epoch_used: boolean;
  rewind_offset: offset_t;
  rewind_waiting: boolean;
  ring: array [slot_t] of offset_t;

  -- sdram: acknowledgement receiver
  link_req_sync: array [stage_t] of boolean;
  link_seen: boolean;
  code_sync: array [stage_t] of code_t;

  -- sdram: replay announcement sender
  announce_req: boolean;
  announce_ack_sync: array [stage_t] of boolean;
  announce_epoch: epoch_t;
  announce_offset: offset_t;
  announce_due: boolean;

  -- read fifo, sdram to eth_tx
  fifo_count: fifo_count_t;
  fifo: array [fifo_index_t] of read_word_t;

  -- eth_tx
  announce_req_sync: array [stage_t] of boolean;
  announce_seen: boolean;
  tx_epoch: epoch_t;
  tx_next: offset_t;

  -- eth_rx: handshake sender
  pending_valid: boolean;
  pending_offset: offset_t;
  pending_resend: boolean;
  link_req: boolean;
  link_offset: offset_t;
  link_resend: boolean;
  link_ack_sync: array [stage_t] of boolean;

  -- eth_rx: gray coded pointer, the rejected alternative
  code: code_t;
  code_previous: code_t;
  code_changing: boolean;

  -- host
  expected: offset_t;
  host_acked: offset_t;
  gap: boolean;

-- gray code
function bit(value: 0..255; position: 0..7): 0..1;
begin
  return (value >> position) % 2;
end;

function to_gray(value: offset_t): code_t;
begin
  return value ^ (value >> 1);
end;

function from_gray(value: code_t): code_t;
var result: code_t;
begin
  result := value;
  for k: 1..CODE_BITS-1 do
    result := result ^ (value >> k);
  end;
  return result;
end;

-- the first sample after a change catches each bit either old or new
function sample_code(mask: code_t): code_t;
var result: 0..255;
begin
  if !code_changing then
    return code;
  end;
  result := 0;
  for k: 0..CODE_BITS-1 do
    if bit(mask, k) = 1 then
      result := result + (bit(code, k) << k);
    else
      result := result + (bit(code_previous, k) << k);
    end;
  end;
  return result;
end;

-- sdram side
-- with EPOCH_AFTER_READ a rewind with no word read since the previous one keeps its epoch
procedure rewind();
begin
  if epoch_used | !EPOCH_AFTER_READ then
    epoch := (epoch + 1) % EPOCHS;
    epoch_used := false;
  end;
  draining := HOLD_UNTIL_EMPTY;
  read := acked;
  rewind_offset := acked;
  announce_due := true;
  for i: fifo_index_t do
    if i < fifo_count & fifo[i].fate = CURRENT then
      fifo[i].fate := SUPERSEDED;
    end;
  end;
end;

procedure free_to(offset: offset_t);
begin
  for o: offset_t do
    if o >= acked & o < offset then
      undefine ring[o % RING];
    end;
  end;
  acked := offset;
end;

-- sdram clock
ruleset produce: boolean; timeout: boolean; mask: code_t do
  rule "sdram clock"
    GRAY_ACK | mask = 0
  ==>
  var announce_busy: boolean;
      candidate: code_t;
      replay: boolean;
  begin
    -- synchronizers
    link_req_sync[1] := link_req_sync[0];
    link_req_sync[0] := link_req;
    announce_ack_sync[1] := announce_ack_sync[0];
    announce_ack_sync[0] := announce_seen;
    code_sync[1] := code_sync[0];
    code_sync[0] := sample_code(mask);
    code_changing := false;
    undefine code_previous;

    -- acknowledgement in
    replay := false;
    if GRAY_ACK then
      candidate := from_gray(code_sync[1]);
      if candidate > acked & candidate <= read_high then
        free_to(candidate);
        replay := read < acked;
      end;
    elsif link_req_sync[1] != link_seen then
      if link_offset > read_high then
        error "acknowledged offset beyond the highest read";
      end;
      if link_offset > acked then
        free_to(link_offset);
      end;
      replay := link_resend | read < acked;
      link_seen := link_req_sync[1];
    end;

    -- resend timer, abstract
    if timeout & acked < read_high then
      replay := true;
    end;

    -- one rewind per cycle
    announce_busy := announce_req != announce_ack_sync[1];
    if REWIND_AFTER_ANNOUNCED & (announce_busy | announce_due) then
      rewind_waiting := rewind_waiting | replay;
    elsif replay | rewind_waiting then
      rewind();
      rewind_waiting := false;
    end;

    -- replay announcement, newest value wins
    if !announce_busy & !isundefined(announce_offset) then
      undefine announce_epoch;
      undefine announce_offset;
    end;
    if !announce_busy & announce_due then
      announce_epoch := epoch;
      announce_offset := rewind_offset;
      announce_req := !announce_req;
      announce_due := false;
      announce_busy := true;
      for i: fifo_index_t do
        if i < fifo_count & fifo[i].fate = SUPERSEDED then
          fifo[i].fate := ANNOUNCED;
        end;
      end;
    end;

    -- ring read, held while a rewind waits, and in the hold-reads scheme until eth_tx has the
    -- announcement and the fifo is empty
    if fifo_count = 0 then
      draining := false;
    end;
    if (READ_BEFORE_ANNOUNCED | !announce_busy & !announce_due) & !rewind_waiting & !draining
       & read < written & fifo_count < FIFO_DEPTH then
      fifo[fifo_count].epoch := epoch;
      fifo[fifo_count].offset := read;
      fifo[fifo_count].payload := ring[read % RING];
      fifo[fifo_count].fate := CURRENT;
      epoch_used := true;
      fifo_count := fifo_count + 1;
      read := read + 1;
      if read > read_high then
        read_high := read;
      end;
    end;

    -- ring write
    if produce & written < WORDS & written - acked < RING then
      ring[written % RING] := written;
      written := written + 1;
    end;
  end;
end;

-- eth_tx clock
ruleset ready: boolean; lose: boolean do
  rule "eth_tx clock"
    ready | !lose
  ==>
  var head: read_word_t;
      ahead: epoch_t;
  begin
    -- read fifo, stale epochs dropped without waiting for the mac
    if fifo_count > 0 then
      head := fifo[0];
      ahead := (head.epoch + EPOCHS - tx_epoch) % EPOCHS;
      if TX_WAITS_FOR_NEWER & ahead != 0 & ahead < EPOCHS / 2 then
        -- a newer word waits for its announcement
      elsif head.epoch != tx_epoch then
        cover head.fate != CURRENT "superseded word dropped";
        for i: 0..FIFO_DEPTH-2 do
          fifo[i] := fifo[i+1];
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
      elsif ready then
        cover head.fate = SUPERSEDED | head.fate = ANNOUNCED "superseded word sent before its announcement";
        if head.fate = KNOWN then
          error "word of a superseded epoch sent after its announcement";
        end;
        if head.offset != tx_next then
          error "word sent out of offset order";
        end;
        for i: 0..FIFO_DEPTH-2 do
          fifo[i] := fifo[i+1];
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
        tx_next := tx_next + 1;

        -- host receive
        if !lose then
          if head.payload != head.offset then
            error "payload does not belong to its offset";
          end;
          if head.offset = expected then
            expected := expected + 1;
          elsif head.offset > expected then
            gap := true;
          end;
        end;
      end;
    end;

    -- replay announcement in
    announce_req_sync[1] := announce_req_sync[0];
    announce_req_sync[0] := announce_req;
    if announce_req_sync[1] != announce_seen then
      tx_epoch := announce_epoch;
      tx_next := announce_offset;
      announce_seen := announce_req_sync[1];
      for i: fifo_index_t do
        if i < fifo_count & fifo[i].fate = ANNOUNCED then
          fifo[i].fate := KNOWN;
        end;
      end;
    end;
  end;
end;

-- eth_rx clock, with the host's message of this cycle
ruleset message: 0..2 do
  rule "eth_rx clock"
    message = 0
    | (message = 1 & expected > host_acked)
    | (message = 2 & gap & !GRAY_ACK)
  ==>
  var busy: boolean;
  begin
    link_ack_sync[1] := link_ack_sync[0];
    link_ack_sync[0] := link_seen;

    -- host message
    if message = 1 then
      host_acked := expected;
      if GRAY_ACK then
        code_previous := code;
        code := to_gray(expected);
        code_changing := true;
      else
        pending_valid := true;
        pending_offset := expected;
        if isundefined(pending_resend) then
          pending_resend := false;
        end;
      end;
    elsif message = 2 then
      gap := false;
      host_acked := expected;
      pending_valid := true;
      pending_offset := expected;
      pending_resend := true;
    end;

    -- handshake out, the newest offset and a sticky resend flag
    busy := link_req != link_ack_sync[1];
    if !busy & !isundefined(link_offset) then
      undefine link_offset;
      undefine link_resend;
    end;
    if !busy & pending_valid then
      link_offset := pending_offset;
      link_resend := pending_resend;
      link_req := !link_req;
      pending_valid := false;
      undefine pending_offset;
      undefine pending_resend;
    end;
  end;
end;

startstate
begin
  written := 0;
  read := 0;
  acked := 0;
  read_high := 0;
  epoch := 0;
  draining := false;
  epoch_used := false;
  rewind_offset := 0;
  rewind_waiting := false;
  undefine ring;

  link_req_sync[0] := false;
  link_req_sync[1] := false;
  link_seen := false;
  code_sync[0] := 0;
  code_sync[1] := 0;

  announce_req := false;
  announce_ack_sync[0] := false;
  announce_ack_sync[1] := false;
  undefine announce_epoch;
  undefine announce_offset;
  announce_due := false;

  fifo_count := 0;
  undefine fifo;

  announce_req_sync[0] := false;
  announce_req_sync[1] := false;
  announce_seen := false;
  tx_epoch := 0;
  tx_next := 0;

  pending_valid := false;
  undefine pending_offset;
  undefine pending_resend;
  link_req := false;
  undefine link_offset;
  undefine link_resend;
  link_ack_sync[0] := false;
  link_ack_sync[1] := false;

  code := 0;
  undefine code_previous;
  code_changing := false;

  expected := 0;
  host_acked := 0;
  gap := false;
end;

invariant "no space freed beyond the host's acknowledgement"
  acked <= expected;

invariant "pointers ordered"
  (acked <= read | rewind_waiting) & read <= written & written <= acked + RING & read <= read_high;

liveness "every word delivered and acknowledged"
  expected = WORDS & acked = WORDS;
