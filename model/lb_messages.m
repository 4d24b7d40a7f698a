-- Messages between two partitions and one line-buffer bank.
--
-- Untimed: each request, grant, credit and response is a separate step, so
-- every order of arrival, grant and delivery is explored. Data is checked at
-- column 0 only (values 0 and 1); column 1 gives the forwarding compare a
-- column that must not match.

const
  ENGINES: 2;
  DEPTH: 2;                          -- read and write buffer entries, and credits
  RESPONSE_DEPTH: 2;

type
  engine_t: scalarset(ENGINES);
  column_t: 0..1;
  value_t: 0..1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH - 1;

  request_t: record
    column: column_t;
    value: value_t;                  -- defined for writes of column 0
  end;

  queue_t: record
    count: count_t;
    entry: array[slot_t] of request_t;
  end;

  response_t: record
    column: column_t;
    value: value_t;
  end;

  response_queue_t: record
    count: 0..RESPONSE_DEPTH;
    entry: array[0..RESPONSE_DEPTH - 1] of response_t;
  end;

var
  -- partition side
  read_credit: array[engine_t] of count_t;
  write_credit: array[engine_t] of count_t;
  reading: array[engine_t] of array[column_t] of 0..DEPTH + RESPONSE_DEPTH;

  -- channels
  read_channel: array[engine_t] of queue_t;
  write_channel: array[engine_t] of queue_t;
  read_credit_channel: array[engine_t] of count_t;
  write_credit_channel: array[engine_t] of count_t;

  -- bank
  read_buffer: array[engine_t] of queue_t;
  write_buffer: array[engine_t] of queue_t;
  response_buffer: array[engine_t] of response_queue_t;
  sram: value_t;                     -- column 0

  -- ghost
  latest: value_t;                   -- youngest write of column 0 that reached the bank
  unordered: boolean;                -- writes of column 0 from both partitions buffered together

-- QUEUES
procedure push(var q: queue_t; column: column_t; value: value_t);
begin
  q.entry[q.count].column := column;
  if column = 0 then
    q.entry[q.count].value := value;
  end;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function buffered_writes(e: engine_t): boolean;
begin
  for i: slot_t do
    if i < write_buffer[e].count then
      if write_buffer[e].entry[i].column = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function youngest_write(e: engine_t): value_t;
var
  found: value_t;
begin
  for i: slot_t do
    if i < write_buffer[e].count then
      if write_buffer[e].entry[i].column = 0 then
        found := write_buffer[e].entry[i].value;
      end;
    end;
  end;
  return found;
end;

startstate "reset"
begin
  for e: engine_t do
    read_credit[e] := DEPTH;
    write_credit[e] := DEPTH;
    read_credit_channel[e] := 0;
    write_credit_channel[e] := 0;
    for c: column_t do
      reading[e][c] := 0;
    end;
    read_channel[e].count := 0;
    write_channel[e].count := 0;
    read_buffer[e].count := 0;
    write_buffer[e].count := 0;
    response_buffer[e].count := 0;
    undefine read_channel[e].entry;
    undefine write_channel[e].entry;
    undefine read_buffer[e].entry;
    undefine write_buffer[e].entry;
    undefine response_buffer[e].entry;
  end;
  sram := 0;
  latest := 0;
  unordered := false;
end;

-- PARTITION SENDS
ruleset e: engine_t; c: column_t do
  rule "send read"
    read_credit[e] > 0 & read_channel[e].count = 0 & reading[e][c] = 0
  ==>
  begin
    read_credit[e] := read_credit[e] - 1;
    reading[e][c] := reading[e][c] + 1;
    push(read_channel[e], c, 0);
  end;
end;

ruleset e: engine_t; c: column_t; v: value_t do
  rule "send write"
    write_credit[e] > 0 & write_channel[e].count = 0 & (c = 0 | v = 0)
  ==>
  begin
    write_credit[e] := write_credit[e] - 1;
    push(write_channel[e], c, v);
  end;
end;

-- ARRIVALS AT THE BANK
ruleset e: engine_t do
  rule "read reaches the bank"
    read_channel[e].count > 0
  ==>
  begin
    assert read_buffer[e].count < DEPTH "read arrives at a full read buffer";
    push(read_buffer[e], read_channel[e].entry[0].column, 0);
    pop(read_channel[e]);
  end;

  rule "write reaches the bank"
    write_channel[e].count > 0
  ==>
  var
    column: column_t;
  begin
    assert write_buffer[e].count < DEPTH "write arrives at a full write buffer";
    column := write_channel[e].entry[0].column;
    if column = 0 then
      for other: engine_t do
        if other != e & buffered_writes(other) then
          unordered := true;
        end;
      end;
      latest := write_channel[e].entry[0].value;
      push(write_buffer[e], 0, latest);
    else
      push(write_buffer[e], 1, 0);
    end;
    pop(write_channel[e]);
  end;
end;

-- BANK GRANTS
ruleset e: engine_t do
  rule "grant write"
    write_buffer[e].count > 0
  ==>
  var
    pending: boolean;
  begin
    if write_buffer[e].entry[0].column = 0 then
      sram := write_buffer[e].entry[0].value;
    end;
    pop(write_buffer[e]);
    assert write_credit_channel[e] < DEPTH "write credit beyond the buffer";
    write_credit_channel[e] := write_credit_channel[e] + 1;
    pending := false;
    for other: engine_t do
      if buffered_writes(other) then
        pending := true;
      end;
    end;
    if unordered & !pending then
      unordered := false;
      latest := sram;
    end;
  end;
end;

-- source: the partition whose buffered write is forwarded; the order between
-- two partitions' writes of one column is free, so either may be taken
ruleset e: engine_t; source: engine_t do
  rule "grant read"
    read_buffer[e].count > 0 & response_buffer[e].count < RESPONSE_DEPTH
    & (read_buffer[e].entry[0].column = 1 | buffered_writes(source)
       | forall other: engine_t do !buffered_writes(other) end)
    & (read_buffer[e].entry[0].column = 0 | source = e)
  ==>
  var
    column: column_t;
    value: value_t;
    slot: 0..RESPONSE_DEPTH - 1;
  begin
    column := read_buffer[e].entry[0].column;
    value := 0;
    if column = 0 then
      if buffered_writes(source) then
        value := youngest_write(source);
      else
        value := sram;
      end;
      assert unordered | value = latest "read misses the youngest write that reached the bank";
    end;
    pop(read_buffer[e]);
    slot := response_buffer[e].count;
    response_buffer[e].entry[slot].column := column;
    response_buffer[e].entry[slot].value := value;
    response_buffer[e].count := slot + 1;
    assert read_credit_channel[e] < DEPTH "read credit beyond the buffer";
    read_credit_channel[e] := read_credit_channel[e] + 1;
  end;
end;

-- RETURNS TO THE PARTITION
ruleset e: engine_t do
  rule "read credit returns"
    read_credit_channel[e] > 0
  ==>
  begin
    assert read_credit[e] < DEPTH "read credit the partition does not expect";
    read_credit[e] := read_credit[e] + 1;
    read_credit_channel[e] := read_credit_channel[e] - 1;
  end;

  rule "write credit returns"
    write_credit_channel[e] > 0
  ==>
  begin
    assert write_credit[e] < DEPTH "write credit the partition does not expect";
    write_credit[e] := write_credit[e] + 1;
    write_credit_channel[e] := write_credit_channel[e] - 1;
  end;

  rule "response returns"
    response_buffer[e].count > 0
  ==>
  var
    column: column_t;
  begin
    column := response_buffer[e].entry[0].column;
    assert reading[e][column] > 0 "response the partition does not expect";
    reading[e][column] := reading[e][column] - 1;
    for i: 0..RESPONSE_DEPTH - 2 do
      if i + 1 < response_buffer[e].count then
        response_buffer[e].entry[i] := response_buffer[e].entry[i + 1];
      end;
    end;
    response_buffer[e].count := response_buffer[e].count - 1;
    undefine response_buffer[e].entry[response_buffer[e].count];
  end;
end;

-- PROPERTIES
invariant "read credits are conserved"
  forall e: engine_t do
    read_credit[e] + read_channel[e].count + read_buffer[e].count + read_credit_channel[e] = DEPTH
  end;

invariant "write credits are conserved"
  forall e: engine_t do
    write_credit[e] + write_channel[e].count + write_buffer[e].count + write_credit_channel[e] = DEPTH
  end;

invariant "every outstanding read is answered once"
  forall e: engine_t do
    reading[e][0] + reading[e][1]
      = read_channel[e].count + read_buffer[e].count + response_buffer[e].count
  end;

invariant "the last write of column 0 stays in the bank"
  unordered
  | ((forall e: engine_t do !buffered_writes(e) end) -> sram = latest);

liveness "the bank drains"
  forall e: engine_t do
    read_channel[e].count = 0 & write_channel[e].count = 0
    & read_buffer[e].count = 0 & write_buffer[e].count = 0
    & response_buffer[e].count = 0
    & read_credit[e] = DEPTH & write_credit[e] = DEPTH
  end;
