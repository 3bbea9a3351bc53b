-- sizes
const
  COMMANDS: 3;
  LINK_SLOTS: 3;
  REORDER: false;

type
  sequence_t: 0..COMMANDS;
  link_index_t: 0..LINK_SLOTS-1;
  link_count_t: 0..LINK_SLOTS;

  message_t: record
    sequence: sequence_t;
    value: sequence_t;
  end;

  link_t: record
    count: link_count_t;
    slot: array [link_index_t] of message_t;
  end;

var
  -- device
  last_sequence: sequence_t;
  saved_reply: sequence_t;
  register_value: sequence_t;

  -- host
  host_sequence: sequence_t;
  host_replied: boolean;

  -- ghost count of executions per command
  executed: array [sequence_t] of 0..2;

  command_link: link_t;
  reply_link: link_t;

-- links
procedure normalize(var link: link_t);
var swap: message_t;
begin
  for i: 0..LINK_SLOTS-1 do
    for j: 0..LINK_SLOTS-2 do
      if j + 1 < link.count
         & link.slot[j].sequence * 10 + link.slot[j].value
           > link.slot[j+1].sequence * 10 + link.slot[j+1].value then
        swap := link.slot[j];
        link.slot[j] := link.slot[j+1];
        link.slot[j+1] := swap;
      end;
    end;
  end;
end;

-- an ordered link appends at the tail, an unordered one is kept as a sorted multiset
procedure push(var link: link_t; sequence: sequence_t; value: sequence_t; ordered: boolean);
begin
  assert link.count < LINK_SLOTS "push into a full link";
  link.slot[link.count].sequence := sequence;
  link.slot[link.count].value := value;
  link.count := link.count + 1;
  if !ordered then
    normalize(link);
  end;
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

-- host
rule "host issues command"
  host_sequence < COMMANDS & (host_sequence = 0 | host_replied) & command_link.count < LINK_SLOTS
==>
begin
  host_sequence := host_sequence + 1;
  host_replied := false;
  push(command_link, host_sequence, 0, !REORDER);
end;

-- the reply timer is abstract, so a retry may go out at any time before the reply
rule "host retries command"
  host_sequence > 0 & !host_replied & command_link.count < LINK_SLOTS
==>
begin
  push(command_link, host_sequence, 0, !REORDER);
end;

ruleset i: link_index_t do
  rule "lose command"
    i < command_link.count
  ==>
  begin
    remove(command_link, i);
  end;

  rule "lose reply"
    i < reply_link.count
  ==>
  begin
    remove(reply_link, i);
  end;

  -- device
  rule "device receives command"
    i < command_link.count & (REORDER | i = 0) & reply_link.count < LINK_SLOTS
  ==>
  var m: message_t;
  begin
    m := command_link.slot[i];
    remove(command_link, i);
    if m.sequence = 0 then
      error "command without a sequence number";
    end;

    if m.sequence != last_sequence then
      register_value := register_value + 1;
      executed[m.sequence] := executed[m.sequence] + 1;
      if executed[m.sequence] > 1 then
        error "command executed twice";
      end;
      last_sequence := m.sequence;
      saved_reply := register_value;
    else
      cover true "saved reply returned";
    end;
    push(reply_link, last_sequence, saved_reply, false);
  end;

  rule "host receives reply"
    i < reply_link.count
  ==>
  var m: message_t;
  begin
    m := reply_link.slot[i];
    remove(reply_link, i);
    if m.sequence = host_sequence then
      if m.value != host_sequence then
        error "reply does not match its command";
      end;
      host_replied := true;
    elsif m.sequence > host_sequence then
      error "reply to a command not yet issued";
    end;
  end;
end;

rule "finished"
  host_sequence = COMMANDS & host_replied
==>
begin
end;

startstate
begin
  last_sequence := 0;
  saved_reply := 0;
  register_value := 0;
  for s: sequence_t do
    executed[s] := 0;
  end;
  host_sequence := 0;
  host_replied := false;
  command_link.count := 0;
  undefine command_link.slot;
  reply_link.count := 0;
  undefine reply_link.slot;
end;

liveness "every command answered"
  host_sequence = COMMANDS & host_replied;
