-- sizes
const
  WORDS: 4;
  RING: 3;
  LINK_SLOTS: 3;

type
  offset_t: 0..WORDS;
  slot_t: 0..RING-1;
  link_index_t: 0..LINK_SLOTS-1;
  link_count_t: 0..LINK_SLOTS;
  value_t: 0..WORDS;

  kind_t: enum { DATA, ACK, RESEND };

  message_t: record
    kind: kind_t;
    offset: value_t;
    payload: value_t;
  end;

  link_t: record
    count: link_count_t;
    slot: array [link_index_t] of message_t;
  end;

var
  -- device stream state
  written: offset_t;
  read: offset_t;
  acked: offset_t;
  read_high: offset_t;
  ring: array [slot_t] of offset_t;

  -- host stream state
  expected: offset_t;
  host_acked: offset_t;

  to_host: link_t;
  to_device: link_t;

-- links
function message_key(m: message_t): 0..1000;
var rank: 0..2;
begin
  switch m.kind
    case DATA: rank := 0;
    case ACK: rank := 1;
    case RESEND: rank := 2;
  end;
  return rank * 100 + m.offset * 10 + m.payload;
end;

-- keep slots sorted so that one multiset has one state
procedure normalize(var link: link_t);
var swap: message_t;
begin
  for i: 0..LINK_SLOTS-1 do
    for j: 0..LINK_SLOTS-2 do
      if j + 1 < link.count & message_key(link.slot[j]) > message_key(link.slot[j+1]) then
        swap := link.slot[j];
        link.slot[j] := link.slot[j+1];
        link.slot[j+1] := swap;
      end;
    end;
  end;
end;

procedure push(var link: link_t; kind: kind_t; offset: value_t; payload: value_t);
begin
  assert link.count < LINK_SLOTS "push into a full link";
  link.slot[link.count].kind := kind;
  link.slot[link.count].offset := offset;
  link.slot[link.count].payload := payload;
  link.count := link.count + 1;
  normalize(link);
end;

procedure remove(var link: link_t; index: link_index_t);
begin
  for j: 0..LINK_SLOTS-2 do
    if j >= index & j + 1 < link.count then
      link.slot[j] := link.slot[j+1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

procedure empty_link(var link: link_t);
begin
  link.count := 0;
  undefine link.slot;
end;

-- device stream side
procedure rewind();
begin
  read := acked;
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

procedure device_ack(offset: value_t);
begin
  if offset > read_high then
    error "acknowledgement beyond the highest offset sent";
  end;
  cover offset < acked "stale acknowledgement";
  cover offset > read "acknowledgement above the read pointer";
  if offset > acked then
    free_to(offset);
    if read < acked then
      rewind();
    end;
  end;
end;

procedure device_resend(offset: value_t);
begin
  if offset > read_high then
    error "resend request beyond the highest offset sent";
  end;
  cover offset < acked "stale resend request";
  cover offset > read "resend request above the read pointer";
  cover offset = acked & read = acked "resend request while rewound";
  if offset >= acked then
    free_to(offset);
    rewind();
  end;
end;

-- host stream side
procedure host_data(offset: value_t; payload: value_t);
begin
  if offset >= written then
    error "data beyond the write pointer";
  end;
  if payload != offset then
    error "payload does not belong to its offset";
  end;

  cover offset < host_acked "data below the host's acknowledged offset";
  if offset = expected then
    expected := expected + 1;
    if to_device.count < LINK_SLOTS then
      push(to_device, ACK, expected, 0);
      host_acked := expected;
    end;
  elsif offset < expected then
    if to_device.count < LINK_SLOTS then
      push(to_device, ACK, expected, 0);
      host_acked := expected;
    end;
  else
    if to_device.count < LINK_SLOTS then
      push(to_device, RESEND, expected, 0);
      host_acked := expected;
    end;
  end;
end;

-- producer
rule "produce"
  written < WORDS & written - acked < RING
==>
begin
  ring[written % RING] := written;
  written := written + 1;
end;

-- device transmit
rule "send data"
  read < written & to_host.count < LINK_SLOTS
==>
begin
  assert written - acked <= RING "ring holds more than its size";
  push(to_host, DATA, read, ring[read % RING]);
  read := read + 1;
  if read > read_high then
    read_high := read;
  end;
end;

-- the timer is abstract, so it may expire whenever data is unacknowledged
rule "resend timeout"
  acked < read_high & read != acked
==>
begin
  rewind();
end;

-- network faults
ruleset i: link_index_t do
  rule "lose to host"
    i < to_host.count
  ==>
  begin
    remove(to_host, i);
  end;

  rule "duplicate to host"
    i < to_host.count & to_host.count < LINK_SLOTS
  ==>
  begin
    push(to_host, to_host.slot[i].kind, to_host.slot[i].offset, to_host.slot[i].payload);
  end;

  rule "lose to device"
    i < to_device.count
  ==>
  begin
    remove(to_device, i);
  end;

  rule "duplicate to device"
    i < to_device.count & to_device.count < LINK_SLOTS
  ==>
  begin
    push(to_device, to_device.slot[i].kind, to_device.slot[i].offset, 0);
  end;
end;

-- delivery in any order
ruleset i: link_index_t do
  rule "host receives"
    i < to_host.count
  ==>
  var m: message_t;
  begin
    m := to_host.slot[i];
    remove(to_host, i);
    if m.kind != DATA then
      error "host got an unexpected message kind on the stream port";
    end;
    host_data(m.offset, m.payload);
  end;

  rule "device receives"
    i < to_device.count
  ==>
  var m: message_t;
  begin
    m := to_device.slot[i];
    remove(to_device, i);
    if m.kind = ACK then
      device_ack(m.offset);
    elsif m.kind = RESEND then
      device_resend(m.offset);
    else
      error "device got an unexpected message kind on the stream port";
    end;
  end;
end;

rule "finished"
  expected = WORDS & acked = WORDS
==>
begin
end;

startstate
begin
  written := 0;
  read := 0;
  acked := 0;
  read_high := 0;
  undefine ring;
  expected := 0;
  host_acked := 0;
  empty_link(to_host);
  empty_link(to_device);
end;

invariant "space freed only after the host has it"
  acked <= expected;

invariant "read pointer inside the ring"
  acked <= read & read <= written & written <= acked + RING;

liveness "every word delivered and acknowledged"
  expected = WORDS & acked = WORDS;
