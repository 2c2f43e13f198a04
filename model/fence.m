const
  STREAMS: 2;
  BANKS: 2;
  QDEPTH: 2;
  BUDGET: 3;
  MAXOUT: 7;
  DELAY: 3;

type
  stream_t: 0..STREAMS-1;
  source_t: 0..STREAMS;
  bank_t: 0..BANKS-1;
  row_t: 0..BANKS;
  epoch_t: 0..QDEPTH;
  slot_t: 1..DELAY;
  count_t: 0..MAXOUT;

  -- fill_over runs past the last row after its first line
  command_t: enum { idle, fill_low, fill_both, fill_over, fill_bad, fence, toggle };

  entry_t: record
    fence: boolean;
    first: row_t;
    lines: 1..2;
    pending: boolean;
    disabled: boolean;
    epoch: epoch_t;
  end;

  queue_t: record
    count: 0..QDEPTH;
    entry: array [0..QDEPTH-1] of entry_t;
  end;

  generator_t: record
    busy: boolean;
    stream: stream_t;
    row: row_t;
    left: 0..2;
    epoch: epoch_t;
  end;

  line_t: record
    valid: boolean;
    stream: stream_t;
    epoch: epoch_t;
  end;

  ack_t: record
    valid: boolean;
    stream: stream_t;
  end;

  bank_state_t: record
    hold: boolean;
    stage: array [slot_t] of line_t;
    ack: ack_t;
  end;

var
  queue: array [stream_t] of queue_t;
  enable: array [stream_t] of boolean;
  pending: array [stream_t] of boolean;
  stopped: array [stream_t] of boolean;
  outstanding: array [stream_t] of count_t;
  generator: generator_t;
  bank: array [bank_t] of bank_state_t;
  absent: boolean;

  -- environment and reference state, not in the design
  budget: array [stream_t] of 0..BUDGET;
  bad: array [stream_t] of array [epoch_t] of boolean;
  owed: array [source_t] of 0..QDEPTH;
  -- cycles a finished fence has been passed over at the completion port, saturating
  waited: array [source_t] of 0..STREAMS+1;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
end;

procedure clear_line(var line: line_t);
begin
  line.valid := false;
  undefine line.stream;
  undefine line.epoch;
end;

procedure clear_ack(var ack: ack_t);
begin
  ack.valid := false;
  undefine ack.stream;
end;

procedure clear_generator();
begin
  generator.busy := false;
  undefine generator.stream;
  undefine generator.row;
  undefine generator.left;
  undefine generator.epoch;
end;

procedure pop(s: stream_t);
begin
  for i := 0 to QDEPTH - 2 do
    queue[s].entry[i] := queue[s].entry[i + 1];
  end;
  clear_entry(queue[s].entry[QDEPTH - 1]);
  queue[s].count := queue[s].count - 1;
end;

procedure push(s: stream_t; entry: entry_t);
begin
  assert queue[s].count < QDEPTH "command accepted into a full queue";
  queue[s].entry[queue[s].count] := entry;
  queue[s].count := queue[s].count + 1;
end;

function fences(s: stream_t): epoch_t;
var
  total: epoch_t;
begin
  total := 0;
  for i := 0 to QDEPTH - 1 do
    if i < queue[s].count & queue[s].entry[i].fence then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure drop(s: stream_t);
begin
  pending[s] := true;
  bad[s][fences(s)] := true;
end;

-- reference epochs count the unretired fences ahead of an item
procedure retire(s: stream_t);
begin
  for e := 0 to QDEPTH - 1 do
    bad[s][e] := bad[s][e + 1];
  end;
  bad[s][QDEPTH] := false;
  for i := 0 to QDEPTH - 1 do
    if i < queue[s].count then
      assert queue[s].entry[i].epoch > 0 "queued command older than a retired fence";
      queue[s].entry[i].epoch := queue[s].entry[i].epoch - 1;
    end;
  end;
  if generator.busy & generator.stream = s then
    assert generator.epoch > 0 "fill in expansion older than a retired fence";
    generator.epoch := generator.epoch - 1;
  end;
  for b: bank_t do
    for k: slot_t do
      if bank[b].stage[k].valid & bank[b].stage[k].stream = s then
        assert bank[b].stage[k].epoch > 0 "line write older than a retired fence";
        bank[b].stage[k].epoch := bank[b].stage[k].epoch - 1;
      end;
    end;
  end;
end;

function head_is_fill(s: stream_t): boolean;
begin
  return queue[s].count > 0 & !queue[s].entry[0].fence;
end;

-- the lowest stream with a fill at the head of its queue, 0 if there is none
function first_fill(): stream_t;
var
  found: boolean;
  first: stream_t;
begin
  found := false;
  first := 0;
  for s: stream_t do
    if !found & head_is_fill(s) then
      first := s;
      found := true;
    end;
  end;
  return first;
end;

function latency(b: bank_t; partial: boolean): slot_t;
begin
  return 1 + b + (partial ? 1 : 0);
end;

function offered(): boolean;
begin
  return generator.busy & generator.row < BANKS & !bank[generator.row].hold;
end;

function acceptable(source: source_t; command: command_t): boolean;
begin
  if command = idle then
    return source = 0;
  elsif source = STREAMS then
    return command = fence & !absent;
  elsif budget[source] = 0 then
    return false;
  elsif command = toggle then
    return true;
  else
    return queue[source].count < QDEPTH;
  end;
end;

function in_flight(s: stream_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for b: bank_t do
    if bank[b].ack.valid & bank[b].ack.stream = s then
      total := total + 1;
    end;
    for k: slot_t do
      if bank[b].stage[k].valid & bank[b].stage[k].stream = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function unwritten(s: stream_t; e: epoch_t): boolean;
begin
  if generator.busy & generator.stream = s & generator.epoch = e then
    return true;
  end;
  for b: bank_t do
    for k: slot_t do
      if bank[b].stage[k].valid & bank[b].stage[k].stream = s & bank[b].stage[k].epoch = e then
        return true;
      end;
    end;
  end;
  for i := 0 to QDEPTH - 1 do
    if i < queue[s].count & !queue[s].entry[i].fence & queue[s].entry[i].epoch = e then
      return true;
    end;
  end;
  return false;
end;

function work_pending(): boolean;
begin
  if generator.busy | absent then
    return true;
  end;
  for s: stream_t do
    if queue[s].count > 0 | outstanding[s] > 0 then
      return true;
    end;
  end;
  return false;
end;

function progress(): boolean;
begin
  if generator.busy | absent then
    return true;
  end;
  for b: bank_t do
    if bank[b].ack.valid then
      return true;
    end;
    for k: slot_t do
      if bank[b].stage[k].valid then
        return true;
      end;
    end;
  end;
  for s: stream_t do
    if head_is_fill(s) then
      return true;
    end;
    if queue[s].count > 0 & queue[s].entry[0].fence & outstanding[s] = 0 then
      return true;
    end;
  end;
  return false;
end;

ruleset first_enable: boolean; second_enable: boolean do startstate
begin
  for s: stream_t do
    queue[s].count := 0;
    for i := 0 to QDEPTH - 1 do
      clear_entry(queue[s].entry[i]);
    end;
    enable[s] := (s = 0 ? first_enable : second_enable);
    pending[s] := false;
    stopped[s] := false;
    outstanding[s] := 0;
    budget[s] := BUDGET;
    for e: epoch_t do
      bad[s][e] := false;
    end;
  end;
  clear_generator();
  for b: bank_t do
    bank[b].hold := false;
    for k: slot_t do
      clear_line(bank[b].stage[k]);
    end;
    clear_ack(bank[b].ack);
  end;
  absent := false;
  for src: source_t do
    owed[src] := 0;
    waited[src] := 0;
  end;
end;
end;

ruleset source: source_t; command: command_t; grant: boolean; partial: boolean; pick: stream_t do
  rule "cycle"
    acceptable(source, command) &
    (grant -> offered()) &
    (partial -> grant) &
    (pick != first_fill() -> !generator.busy & head_is_fill(pick))
  ==>
  var
    busy_before: boolean;
    stream_before: stream_t;
    count_before: array [stream_t] of count_t;
    stopped_before: array [stream_t] of boolean;
    stop_set: array [stream_t] of boolean;
    stop_clear: array [stream_t] of boolean;
    room: array [stream_t] of boolean;
    ready: array [source_t] of boolean;
    taken: array [stream_t] of 0..1;
    acked: array [stream_t] of 0..BANKS;
    found: boolean;
    winner: source_t;
    chosen: stream_t;
    target: bank_t;
    delay: slot_t;
    head: entry_t;
    entry: entry_t;
    status: boolean;
  begin
    -- registered state seen by this cycle
    busy_before := generator.busy;
    if busy_before then
      stream_before := generator.stream;
    end;
    for s: stream_t do
      count_before[s] := outstanding[s];
      stopped_before[s] := stopped[s];
      stop_set[s] := false;
      stop_clear[s] := false;
      room[s] := queue[s].count < QDEPTH;
      taken[s] := 0;
      acked[s] := 0;
    end;

    -- fence rule
    for s: stream_t do
      ready[s] := queue[s].count > 0 & queue[s].entry[0].fence
        & !(busy_before & stream_before = s)
        & count_before[s] = 0;
    end;
    ready[STREAMS] := absent;

    -- acknowledgement lanes
    for b: bank_t do
      if bank[b].ack.valid then
        acked[bank[b].ack.stream] := acked[bank[b].ack.stream] + 1;
      end;
    end;

    -- banks write the last stage and acknowledge
    for b: bank_t do
      if bank[b].stage[1].valid then
        bank[b].ack.valid := true;
        bank[b].ack.stream := bank[b].stage[1].stream;
      else
        clear_ack(bank[b].ack);
      end;
      for k := 1 to DELAY - 1 do
        bank[b].stage[k] := bank[b].stage[k + 1];
      end;
      clear_line(bank[b].stage[DELAY]);
      bank[b].hold := false;
    end;

    -- line generator
    if busy_before then
      if generator.row = BANKS then
        stop_set[generator.stream] := true;
        bad[generator.stream][generator.epoch] := true;
        clear_generator();
      elsif grant then
        target := generator.row;
        delay := latency(target, partial);
        assert !bank[target].stage[delay].valid "line write meets a busy bank stage";
        bank[target].stage[delay].valid := true;
        bank[target].stage[delay].stream := generator.stream;
        bank[target].stage[delay].epoch := generator.epoch;
        bank[target].hold := partial;
        taken[generator.stream] := 1;
        generator.row := generator.row + 1;
        generator.left := generator.left - 1;
        if generator.left = 0 then
          clear_generator();
        end;
      end;
    else
      if head_is_fill(pick) then
        chosen := pick;
      elsif head_is_fill(first_fill()) then
        chosen := first_fill();
      end;
      if !isundefined(chosen) then
        head := queue[chosen].entry[0];
        pop(chosen);
        generator.busy := true;
        generator.stream := chosen;
        generator.row := head.first;
        generator.left := head.lines;
        generator.epoch := head.epoch;
      end;
    end;

    -- outstanding counts
    for s: stream_t do
      assert count_before[s] >= acked[s] "acknowledgement with no line outstanding";
      assert count_before[s] + taken[s] - acked[s] <= MAXOUT "outstanding count overflows";
      outstanding[s] := count_before[s] + taken[s] - acked[s];
    end;

    -- completion port, lowest stream first and the absent-stream slot last
    found := false;
    for src: source_t do
      if !found & ready[src] then
        winner := src;
        found := true;
      end;
    end;
    for src: source_t do
      if ready[src] & !(found & winner = src) then
        assert found & winner < src "finished fence passed over at the completion port";
        if waited[src] <= STREAMS then
          waited[src] := waited[src] + 1;
        end;
      else
        waited[src] := 0;
      end;
    end;
    if found then
      assert owed[winner] > 0 "completion of a fence that was never accepted";
      owed[winner] := owed[winner] - 1;
      if winner = STREAMS then
        absent := false;
      else
        head := queue[winner].entry[0];
        status := head.pending | head.disabled | stopped_before[winner];
        assert head.epoch = 0 "fences of one stream complete out of order";
        assert !unwritten(winner, head.epoch) "fence completes before a line of an earlier fill is written";
        assert status = (bad[winner][head.epoch] | head.disabled) "fence status differs from the reference";
        pop(winner);
        stop_clear[winner] := true;
        retire(winner);
      end;
    end;
    for s: stream_t do
      stopped[s] := (stopped_before[s] & !stop_clear[s]) | stop_set[s];
    end;

    -- command port
    if source < STREAMS & command != idle then
      budget[source] := budget[source] - 1;
    end;
    if command = fence then
      owed[source] := owed[source] + 1;
    end;
    if source = STREAMS then
      absent := true;
    elsif command = toggle then
      enable[source] := !enable[source];
    elsif command = fence then
      assert room[source] "command accepted while cmd_ready is low";
      entry.fence := true;
      entry.pending := pending[source];
      entry.disabled := !enable[source];
      entry.epoch := fences(source);
      push(source, entry);
      pending[source] := false;
    elsif command != idle then
      assert room[source] "command accepted while cmd_ready is low";
      if command = fill_bad | !enable[source] then
        drop(source);
      else
        entry.fence := false;
        entry.epoch := fences(source);
        switch command
        case fill_low:
          entry.first := 0;
          entry.lines := 1;
        case fill_both:
          entry.first := 0;
          entry.lines := 2;
        case fill_over:
          entry.first := 1;
          entry.lines := 2;
        end;
        push(source, entry);
      end;
    end;
  end;
end;

invariant "outstanding count equals lines in flight"
  forall s: stream_t do outstanding[s] = in_flight(s) end;

invariant "every accepted fence is queued"
  owed[STREAMS] = (absent ? 1 : 0) & forall s: stream_t do owed[s] = fences(s) end;

invariant "some step can move while work is pending"
  work_pending() -> progress();

liveness "every fence completes"
  forall src: source_t do owed[src] = 0 end;
