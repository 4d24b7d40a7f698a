-- One line-buffer bank, cycle by cycle, with two partitions.
--
-- Each rule firing is one clk cycle. The partitions load lb_rd and lb_wr
-- freely within their credits, and the other three banks may take each
-- partition's response port in any cycle. Column 1 always holds
-- zero, so a read forwarded from the wrong column is seen as wrong data.

const
  DEPTH: 2;                          -- read and write buffer entries, and credits
  RESPONSE_DEPTH: 2;
  DRAIN: 10;                         -- idle cycles within which the bank must empty

type
  part_t: scalarset(2);
  column_t: 0..1;
  value_t: 0..1;
  count_t: 0..DEPTH;

  write_t: record
    column: column_t;
    value: value_t;
  end;

  read_queue_t: record
    count: count_t;
    column: array[0..DEPTH - 1] of column_t;
  end;

  write_queue_t: record
    count: count_t;
    entry: array[0..DEPTH - 1] of write_t;
  end;

  stage_t: record
    valid: boolean;
    part: part_t;
  end;

  -- per-cycle choice of a partition: 0 none, 1 column 0, 2 column 1
  read_choice_t: 0..2;
  -- 0 none, 1 column 0 value 0, 2 column 0 value 1, 3 column 1
  write_choice_t: 0..3;

var
  -- partition registers
  lb_rd: array[part_t] of read_choice_t;
  lb_wr: array[part_t] of write_choice_t;
  read_credit: array[part_t] of count_t;
  write_credit: array[part_t] of count_t;
  read_pulse: array[part_t] of boolean;
  write_pulse: array[part_t] of boolean;
  reading: array[part_t] of 0..DEPTH + RESPONSE_DEPTH;

  -- bank
  read_buffer: array[part_t] of read_queue_t;
  write_buffer: array[part_t] of write_queue_t;
  read_next: part_t;                 -- round-robin pointers
  write_next: part_t;
  stage1: stage_t;                   -- SRAM read
  stage2: stage_t;                   -- forwarding select and response selection
  response_buffer: array[part_t] of 0..RESPONSE_DEPTH;
  sram: value_t;                     -- column 0

  -- ghost
  latest: value_t;
  unordered: boolean;
  quiet: 0..DRAIN;                   -- idle cycles in a row with every response taken

function holds_write(p: part_t; column: column_t): boolean;
begin
  for i: 0..DEPTH - 1 do
    if i < write_buffer[p].count then
      if write_buffer[p].entry[i].column = column then
        return true;
      end;
    end;
  end;
  return false;
end;

function youngest(p: part_t; column: column_t): value_t;
var
  found: value_t;
begin
  for i: 0..DEPTH - 1 do
    if i < write_buffer[p].count then
      if write_buffer[p].entry[i].column = column then
        found := write_buffer[p].entry[i].value;
      end;
    end;
  end;
  return found;
end;

function reserved(p: part_t): 0..RESPONSE_DEPTH + 2;
var
  count: 0..RESPONSE_DEPTH + 2;
begin
  count := response_buffer[p];
  if stage1.valid then
    if stage1.part = p then count := count + 1; end;
  end;
  if stage2.valid then
    if stage2.part = p then count := count + 1; end;
  end;
  return count;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.part;
end;

startstate "reset"
begin
  for p: part_t do
    lb_rd[p] := 0;
    lb_wr[p] := 0;
    read_credit[p] := DEPTH;
    write_credit[p] := DEPTH;
    read_pulse[p] := false;
    write_pulse[p] := false;
    reading[p] := 0;
    read_buffer[p].count := 0;
    undefine read_buffer[p].column;
    write_buffer[p].count := 0;
    undefine write_buffer[p].entry;
    response_buffer[p] := 0;
  end;
  for p: part_t do
    read_next := p;
    write_next := p;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  sram := 0;
  latest := 0;
  unordered := false;
  quiet := 0;
end;

function has_candidate(p: part_t): boolean;
begin
  if response_buffer[p] > 0 then
    return true;
  end;
  if stage2.valid then
    return stage2.part = p;
  end;
  return false;
end;

function may_send(p: part_t; read: read_choice_t; write: write_choice_t; take: boolean): boolean;
begin
  if read != 0 then
    if read_credit[p] = 0 then return false; end;
  end;
  if write != 0 & write_credit[p] = 0 then
    return false;
  end;
  return !take | has_candidate(p);
end;

-- The two partitions' choices are bound to the members of part_t in loop
-- order. Every combination is a rule, so the set stays symmetric.
function choices_allowed(read0: read_choice_t; write0: write_choice_t; take0: boolean;
                         read1: read_choice_t; write1: write_choice_t; take1: boolean): boolean;
var
  first: boolean;
begin
  first := true;
  for p: part_t do
    if first then
      if !may_send(p, read0, write0, take0) then return false; end;
    else
      if !may_send(p, read1, write1, take1) then return false; end;
    end;
    first := false;
  end;
  return true;
end;

ruleset read0: read_choice_t; write0: write_choice_t; take0: boolean;
        read1: read_choice_t; write1: write_choice_t; take1: boolean do
rule "cycle"
  choices_allowed(read0, write0, take0, read1, write1, take1)
==>
var
  read_in: array[part_t] of read_choice_t;
  write_in: array[part_t] of write_choice_t;
  take: array[part_t] of boolean;
  first: boolean;
  idle: boolean;
  column: column_t;
  value: value_t;
  write_granted: boolean;
  write_part: part_t;
  read_granted: boolean;
  read_part: part_t;
  granted: stage_t;
  buffered: boolean;
  arrival: boolean;
  selected: boolean;
  read_bits: array[part_t] of boolean;
  write_bits: array[part_t] of boolean;
begin
  -- INPUTS
  idle := true;
  first := true;
  for p: part_t do
    if first then
      read_in[p] := read0; write_in[p] := write0; take[p] := take0;
    else
      read_in[p] := read1; write_in[p] := write1; take[p] := take1;
    end;
    first := false;
    if read_in[p] != 0 | write_in[p] != 0 | take[p] != has_candidate(p) then
      idle := false;
    end;
  end;
  if !idle then
    quiet := 0;
  elsif quiet < DRAIN then
    quiet := quiet + 1;
  end;

  -- ARRIVALS
  for p: part_t do
    if lb_wr[p] != 0 then
      assert write_buffer[p].count < DEPTH "write arrives at a full write buffer";
      column := (lb_wr[p] = 3 ? 1 : 0);
      value := (lb_wr[p] = 2 ? 1 : 0);
      if column = 0 then
        for q: part_t do
          if q != p & holds_write(q, 0) then
            unordered := true;
          end;
        end;
        latest := value;
      end;
      write_buffer[p].entry[write_buffer[p].count].column := column;
      write_buffer[p].entry[write_buffer[p].count].value := value;
      write_buffer[p].count := write_buffer[p].count + 1;
    end;
    if lb_rd[p] != 0 then
      assert read_buffer[p].count < DEPTH "read arrives at a full read buffer";
      read_buffer[p].column[read_buffer[p].count] := lb_rd[p] - 1;
      read_buffer[p].count := read_buffer[p].count + 1;
    end;
    read_bits[p] := false;
    write_bits[p] := false;
  end;

  -- WRITE GRANT
  write_granted := false;
  for p: part_t do
    if write_buffer[p].count > 0 & (!write_granted | p = write_next) then
      write_granted := true;
      write_part := p;
    end;
  end;

  -- READ GRANT AND FORWARDING COMPARE
  read_granted := false;
  for p: part_t do
    if read_buffer[p].count > 0 & reserved(p) < RESPONSE_DEPTH
       & (!read_granted | p = read_next) then
      read_granted := true;
      read_part := p;
    end;
  end;
  clear_stage(granted);
  if read_granted then
    column := read_buffer[read_part].column[0];
    for i: 0..DEPTH - 2 do
      if i + 1 < read_buffer[read_part].count then
        read_buffer[read_part].column[i] := read_buffer[read_part].column[i + 1];
      end;
    end;
    read_buffer[read_part].count := read_buffer[read_part].count - 1;
    undefine read_buffer[read_part].column[read_buffer[read_part].count];
    read_bits[read_part] := true;

    -- the reader's own buffered write wins a tie, which the order-free rule allows
    value := (column = 0 ? sram : 0);
    for q: part_t do
      if q != read_part & holds_write(q, column) then
        value := youngest(q, column);
      end;
    end;
    if holds_write(read_part, column) then
      value := youngest(read_part, column);
    end;
    if column = 0 then
      assert unordered | value = latest "read misses the youngest write that reached the bank";
    else
      assert value = 0 "read of column 1 returns data of column 0";
    end;

    granted.valid := true;
    granted.part := read_part;
    for p: part_t do
      if p != read_part then read_next := p; end;
    end;
  end;

  -- WRITE APPLIED AT THE EDGE
  if write_granted then
    if write_buffer[write_part].entry[0].column = 0 then
      sram := write_buffer[write_part].entry[0].value;
    end;
    for i: 0..DEPTH - 2 do
      if i + 1 < write_buffer[write_part].count then
        write_buffer[write_part].entry[i] := write_buffer[write_part].entry[i + 1];
      end;
    end;
    write_buffer[write_part].count := write_buffer[write_part].count - 1;
    undefine write_buffer[write_part].entry[write_buffer[write_part].count];
    write_bits[write_part] := true;
    for p: part_t do
      if p != write_part then write_next := p; end;
    end;
    if unordered & forall q: part_t do !holds_write(q, 0) end then
      unordered := false;
      latest := sram;
    end;
  end;

  -- RESPONSE SELECTION
  -- the other three banks are abstract: take[p] low gives this partition's
  -- response port to one of them, for any number of cycles
  for p: part_t do
    buffered := response_buffer[p] > 0;
    arrival := false;
    if stage2.valid then
      arrival := stage2.part = p;
    end;
    selected := (buffered | arrival) & take[p];

    if selected then
      if buffered then
        response_buffer[p] := response_buffer[p] - 1;
      end;
      assert reading[p] > 0 "response the partition does not expect";
      reading[p] := reading[p] - 1;
    end;

    if arrival & (buffered | !selected) then
      assert response_buffer[p] < RESPONSE_DEPTH "response buffer overflow";
      response_buffer[p] := response_buffer[p] + 1;
    end;
  end;

  -- PIPELINE
  stage2 := stage1;
  stage1 := granted;

  -- PARTITIONS
  for p: part_t do
    if read_pulse[p] then read_credit[p] := read_credit[p] + 1; end;
    if write_pulse[p] then write_credit[p] := write_credit[p] + 1; end;
    read_pulse[p] := read_bits[p];
    write_pulse[p] := write_bits[p];
    lb_rd[p] := read_in[p];
    lb_wr[p] := write_in[p];
    if read_in[p] != 0 then
      read_credit[p] := read_credit[p] - 1;
      reading[p] := reading[p] + 1;
    end;
    if write_in[p] != 0 then
      write_credit[p] := write_credit[p] - 1;
    end;
  end;
end;
end;

-- PROPERTIES
invariant "read credits are conserved"
  forall p: part_t do
    read_credit[p] + (lb_rd[p] != 0 ? 1 : 0) + read_buffer[p].count + (read_pulse[p] ? 1 : 0) = DEPTH
  end;

invariant "write credits are conserved"
  forall p: part_t do
    write_credit[p] + (lb_wr[p] != 0 ? 1 : 0) + write_buffer[p].count + (write_pulse[p] ? 1 : 0) = DEPTH
  end;

invariant "the last write of column 0 stays in the bank"
  unordered
  | ((forall p: part_t do !holds_write(p, 0) & lb_wr[p] = 0 end) -> sram = latest);

invariant "every outstanding read is answered once"
  forall p: part_t do
    reading[p] = (lb_rd[p] != 0 ? 1 : 0) + read_buffer[p].count + reserved(p)
  end;

invariant "the bank drains"
  quiet = DRAIN
  -> !stage1.valid & !stage2.valid
     & forall p: part_t do
         lb_rd[p] = 0 & lb_wr[p] = 0 & read_buffer[p].count = 0 & write_buffer[p].count = 0
         & response_buffer[p] = 0 & reading[p] = 0
         & read_credit[p] = DEPTH & write_credit[p] = DEPTH
       end;
