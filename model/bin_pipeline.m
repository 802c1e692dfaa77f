-- bin update pipeline of one bank pair, one rule per clock cycle

const
  ADDRESSES: 2;
  SAMPLE_MAX: 2;
  SAMPLE_BUDGET: 5;
  SUM_MAX: 10;
  FORWARD_DEPTH: 3;
  READY_DELAY: 4;

type
  record_id: 0..1;
  address: 0..ADDRESSES-1;
  sample_value: 1..SAMPLE_MAX;
  sum_value: 0..SUM_MAX;
  -- -1 is a word read in the cycle it was written
  sram_word: -1..SUM_MAX;
  operand_select: enum { FROM_READ, FROM_W, FROM_FORWARD };
  record_state: enum { EMPTY, FILLING, DRAIN, READY, READING };

  tag_entry: record
    valid: boolean;
    rec: record_id;
    addr: address;
    sample: sample_value;
  end;

  sum_entry: record
    valid: boolean;
    rec: record_id;
    addr: address;
    sum: sum_value;
  end;

  clear_entry: record
    valid: boolean;
    addr: address;
  end;

var
  stage_r: tag_entry;
  stage_d: tag_entry;
  dout: sram_word;
  stage_a: tag_entry;
  read_register: sram_word;
  select: operand_select;
  stage_w: sum_entry;
  copy1: sum_entry;
  forward: sum_value;

  mem: array [record_id] of array [address] of sram_word;
  expected: array [record_id] of array [address] of sum_value;

  state: array [record_id] of record_state;
  drain_count: 0..READY_DELAY;
  fill: record_id;

  reading: record_id;
  read_active: boolean;
  read_address: address;
  clear1: clear_entry;
  clear2: clear_entry;

  samples_left: 0..SAMPLE_BUDGET;

function pipeline_empty(): boolean;
begin
  return !stage_r.valid & !stage_d.valid & !stage_a.valid & !stage_w.valid;
end;

function holds(r: record_id): boolean;
begin
  return (stage_r.valid & stage_r.rec = r) | (stage_d.valid & stage_d.rec = r)
       | (stage_a.valid & stage_a.rec = r) | (stage_w.valid & stage_w.rec = r);
end;

procedure clear_tag(var e: tag_entry);
begin
  e.valid := false;
  undefine e.rec;
  undefine e.addr;
  undefine e.sample;
end;

procedure clear_sum(var e: sum_entry);
begin
  e.valid := false;
  undefine e.rec;
  undefine e.addr;
  undefine e.sum;
end;

procedure clear_clear(var e: clear_entry);
begin
  e.valid := false;
  undefine e.addr;
end;

function matches(d: tag_entry; s: tag_entry): boolean;
begin
  return s.valid & s.rec = d.rec & s.addr = d.addr;
end;

function matches_sum(d: tag_entry; s: sum_entry): boolean;
begin
  return s.valid & s.rec = d.rec & s.addr = d.addr;
end;

-- one clock edge with the tag and grant inputs of the cycle that ends
procedure clock(tag_valid: boolean; tag_addr: address; tag_sample: sample_value;
                tag_period_end: boolean; grant: boolean);
var
  update_read: sram_word;
  next_select: operand_select;
  next_forward: sum_value;
  operand: sram_word;
  sum: 0..2*SUM_MAX;
  other: record_id;
  new_tag: tag_entry;
  new_sum: sum_entry;
  write_a: boolean;
  clear_a: boolean;
  readout_word: sram_word;
begin
  -- port B: update read and readout read
  if stage_r.valid & read_active & stage_r.rec = reading then
    error "port B read twice in one cycle";
  endif;
  if stage_r.valid & state[stage_r.rec] != FILLING & state[stage_r.rec] != DRAIN then
    error "update read from a record it does not own";
  endif;
  write_a := stage_w.valid;
  clear_a := clear2.valid;
  if write_a & state[stage_w.rec] = READING then
    error "update write into a record it does not own";
  endif;
  if write_a & clear_a & stage_w.rec = reading then
    error "port A written twice in one cycle";
  endif;

  if stage_r.valid then
    if write_a & stage_w.rec = stage_r.rec & stage_w.addr = stage_r.addr then
      update_read := -1;
    else
      update_read := mem[stage_r.rec][stage_r.addr];
    endif;
  else
    undefine update_read;
  endif;

  if read_active then
    if holds(reading) then
      error "readout while updates of the record are in flight";
    endif;
    readout_word := mem[reading][read_address];
    if readout_word = -1 | readout_word != expected[reading][read_address] then
      error "readout word differs from the samples of the record";
    endif;
  endif;

  -- forwarding compare in stage D, youngest first, with the older sums chosen here
  next_select := FROM_READ;
  undefine next_forward;
  if stage_d.valid then
    if FORWARD_DEPTH >= 3 & matches_sum(stage_d, copy1) then
      next_select := FROM_FORWARD;
      next_forward := copy1.sum;
    endif;
    if FORWARD_DEPTH >= 2 & matches_sum(stage_d, stage_w) then
      next_select := FROM_FORWARD;
      next_forward := stage_w.sum;
    endif;
    if FORWARD_DEPTH >= 1 & matches(stage_d, stage_a) then
      next_select := FROM_W;
    endif;
  endif;

  -- add in stage A
  if stage_a.valid then
    switch select
      case FROM_W: operand := stage_w.sum;
      case FROM_FORWARD: operand := forward;
      else operand := read_register;
    endswitch;
    if operand = -1 then
      error "add used a word read while it was written";
    endif;
    sum := operand + stage_a.sample;
    assert sum <= SUM_MAX "sum range";
    new_sum.valid := true;
    new_sum.rec := stage_a.rec;
    new_sum.addr := stage_a.addr;
    new_sum.sum := sum;
  else
    clear_sum(new_sum);
  endif;

  -- port A writes land at this edge
  if write_a then
    mem[stage_w.rec][stage_w.addr] := stage_w.sum;
  endif;
  if clear_a then
    mem[reading][clear2.addr] := 0;
    expected[reading][clear2.addr] := 0;
    if clear2.addr = ADDRESSES - 1 then
      state[reading] := EMPTY;
    endif;
  endif;

  -- readout engine
  clear2 := clear1;
  if read_active then
    clear1.valid := true;
    clear1.addr := read_address;
    if read_address = ADDRESSES - 1 then
      read_active := false;
      undefine read_address;
    else
      read_address := read_address + 1;
    endif;
  else
    clear_clear(clear1);
  endif;

  -- record states
  for r: record_id do
    if state[r] = DRAIN then
      if drain_count = 0 then
        state[r] := READY;
        undefine drain_count;
      else
        drain_count := drain_count - 1;
      endif;
    elsif state[r] = READY & grant then
      state[r] := READING;
      reading := r;
      read_active := true;
      read_address := 0;
    endif;
  endfor;

  -- tag stage
  if tag_valid then
    new_tag.valid := true;
    new_tag.rec := fill;
    new_tag.addr := tag_addr;
    new_tag.sample := tag_sample;
    expected[fill][tag_addr] := expected[fill][tag_addr] + tag_sample;
    if tag_period_end then
      other := 1 - fill;
      if state[other] = EMPTY then
        state[fill] := DRAIN;
        drain_count := READY_DELAY - 2;
        state[other] := FILLING;
        fill := other;
      endif;
    endif;
  else
    clear_tag(new_tag);
  endif;

  -- pipeline registers
  copy1 := stage_w;
  stage_w := new_sum;
  stage_a := stage_d;
  if stage_d.valid then
    read_register := dout;
    select := next_select;
    if next_select = FROM_FORWARD then
      forward := next_forward;
    else
      undefine forward;
    endif;
  else
    undefine read_register;
    undefine select;
    undefine forward;
  endif;
  stage_d := stage_r;
  if stage_r.valid then
    dout := update_read;
  else
    undefine dout;
  endif;
  stage_r := new_tag;
end;

startstate
begin
  clear_tag(stage_r);
  clear_tag(stage_d);
  clear_tag(stage_a);
  undefine dout;
  undefine read_register;
  undefine select;
  clear_sum(stage_w);
  clear_sum(copy1);
  undefine forward;
  for r: record_id do
    for a: address do
      mem[r][a] := 0;
      expected[r][a] := 0;
    endfor;
  endfor;
  state[0] := FILLING;
  state[1] := EMPTY;
  undefine drain_count;
  fill := 0;
  undefine reading;
  read_active := false;
  undefine read_address;
  clear_clear(clear1);
  clear_clear(clear2);
  samples_left := SAMPLE_BUDGET;
end;

ruleset grant: boolean do
rule "idle cycle"
  !grant | exists r: record_id do state[r] = READY endexists
==>
begin
  clock(false, 0, 1, false, grant);
end;

ruleset tag_addr: address; tag_sample: sample_value; tag_period_end: boolean do
rule "sample cycle"
  samples_left > 0 & (!grant | exists r: record_id do state[r] = READY endexists)
==>
begin
  samples_left := samples_left - 1;
  clock(true, tag_addr, tag_sample, tag_period_end, grant);
end;
endruleset;
endruleset;

invariant "every sample added exactly once"
  pipeline_empty() ->
    forall r: record_id do forall a: address do mem[r][a] = expected[r][a] endforall endforall;

invariant "one filling record"
  !(state[0] = FILLING & state[1] = FILLING) & state[fill] = FILLING;

liveness "pipeline drains and the finished record is read"
  pipeline_empty() & !read_active & !clear2.valid
  & forall r: record_id do state[r] = EMPTY | state[r] = FILLING endforall;
