-- record swap, readout and clear of one axis

const
  PERIODS_MAX: 2;
  SAMPLE_BUDGET: 7;
  BREAK_BUDGET: 1;
  RESTART_BUDGET: 1;
  BIST_BUDGET: 1;

type
  record_id: 0..1;
  period_count: 0..PERIODS_MAX;
  record_state: enum { EMPTY, FILLING, DRAIN, READY, READING, CLEARING };
  bist_phase: enum { BIST_IDLE, BIST_DRAIN, BIST_HOLD, BIST_RUN, BIST_CLEAR };
  sequencer_state: enum { SEQ_WAIT, SEQ_RUN, SEQ_DISCARD };

var
  -- accumulator
  state: array [record_id] of record_state;
  invalid: array [record_id] of boolean;
  count: array [record_id] of period_count;
  target: array [record_id] of 1..PERIODS_MAX;
  fill: record_id;
  fill_valid: boolean;
  full_clear: boolean;
  phase: bist_phase;

  -- bookkeeping for the checks
  held: array [record_id] of boolean;
  dirty: array [record_id] of boolean;
  partial: array [record_id] of boolean;
  delivered: 0..3;
  invalidated: 0..7;

  -- sequencer
  sequencer: sequencer_state;
  sequencer_sees_accept: boolean;
  period_position: 0..1;

  -- demodulator
  demod_sees_ready: boolean;
  grant_sent: boolean;
  demod_busy: boolean;

  -- event budgets
  samples_left: 0..SAMPLE_BUDGET;
  breaks_left: 0..BREAK_BUDGET;
  restarts_left: 0..RESTART_BUDGET;
  bists_left: 0..BIST_BUDGET;

function accepting(): boolean;
begin
  return fill_valid & !full_clear & phase = BIST_IDLE;
end;

function record_ready(): boolean;
begin
  return phase = BIST_IDLE & exists r: record_id do state[r] = READY endexists;
end;

function sram_busy(): boolean;
begin
  return exists r: record_id do
    state[r] = DRAIN | state[r] = READING | state[r] = CLEARING
  endexists;
end;

procedure count_invalid(r: record_id);
begin
  if held[r] then
    held[r] := false;
    if invalidated < 7 then
      invalidated := invalidated + 1;
    endif;
  endif;
end;

procedure start_clear(r: record_id);
begin
  assert !held[r] "record cleared with samples not accounted for";
  state[r] := CLEARING;
  invalid[r] := false;
end;

procedure start_filling(r: record_id);
begin
  assert !dirty[r] "record starts filling from a dirty SRAM";
  assert !held[r] "record starts filling while holding samples";
  state[r] := FILLING;
  count[r] := 0;
  partial[r] := false;
  fill := r;
  fill_valid := true;
end;

procedure clear_all();
begin
  for r: record_id do
    count_invalid(r);
    start_clear(r);
  endfor;
  fill_valid := false;
  full_clear := true;
end;

startstate
begin
  for r: record_id do
    state[r] := CLEARING;
    invalid[r] := false;
    count[r] := 0;
    target[r] := 1;
    held[r] := false;
    dirty[r] := true;
    partial[r] := false;
  endfor;
  fill := 0;
  fill_valid := false;
  full_clear := true;
  phase := BIST_IDLE;
  delivered := 0;
  invalidated := 0;
  sequencer := SEQ_WAIT;
  sequencer_sees_accept := false;
  period_position := 0;
  demod_sees_ready := false;
  grant_sent := false;
  demod_busy := false;
  samples_left := SAMPLE_BUDGET;
  breaks_left := BREAK_BUDGET;
  restarts_left := RESTART_BUDGET;
  bists_left := BIST_BUDGET;
end;

-- sequencer

rule "sequencer sees accept change"
  sequencer_sees_accept != accepting()
==>
begin
  sequencer_sees_accept := accepting();
  if !sequencer_sees_accept then
    sequencer := SEQ_WAIT;
  endif;
end;

-- the discarded period is far longer than the lag of the sequencer's view
rule "sequencer ends the discarded period"
  sequencer = SEQ_DISCARD & sequencer_sees_accept = accepting()
==>
begin
  sequencer := SEQ_WAIT;
end;

rule "sequencer starts at a period start"
  sequencer = SEQ_WAIT & sequencer_sees_accept
==>
begin
  sequencer := SEQ_RUN;
  period_position := 0;
end;

ruleset configured: 1..PERIODS_MAX do
rule "tagged sample"
  sequencer = SEQ_RUN & sequencer_sees_accept & samples_left > 0
==>
var
  period_end: boolean;
  other: record_id;
begin
  samples_left := samples_left - 1;
  period_end := period_position = 1;
  period_position := 1 - period_position;

  -- the tag may still be in flight when accept_hold rises
  if phase = BIST_HOLD | phase = BIST_RUN | phase = BIST_CLEAR then
    error "sample while the SRAMs are held for BIST";
  endif;
  if !fill_valid | full_clear then
    error "sample for an axis with no filling record";
  endif;

  if !held[fill] then
    target[fill] := configured;
  endif;
  held[fill] := true;
  dirty[fill] := true;
  partial[fill] := !period_end;

  if period_end then
    if count[fill] < PERIODS_MAX then
      count[fill] := count[fill] + 1;
    endif;
    if count[fill] >= target[fill] then
      other := 1 - fill;
      if state[other] = EMPTY then
        state[fill] := DRAIN;
        invalid[fill] := false;
        start_filling(other);
      endif;
    endif;
  endif;
end;
endruleset;

-- accumulator

ruleset r: record_id do
rule "pipeline drained into finished record"
  state[r] = DRAIN
==>
begin
  if invalid[r] then
    start_clear(r);
  else
    assert !partial[r] "finished record ends inside a period";
    assert count[r] >= target[r] "finished record short of its periods";
    state[r] := READY;
  endif;
end;

rule "clear done"
  state[r] = CLEARING & !full_clear
==>
begin
  dirty[r] := false;
  state[r] := EMPTY;
  if !fill_valid & phase = BIST_IDLE then
    start_filling(r);
  endif;
end;
endruleset;

rule "full clear done"
  full_clear & state[0] = CLEARING & state[1] = CLEARING
==>
begin
  for r: record_id do
    dirty[r] := false;
    state[r] := EMPTY;
  endfor;
  full_clear := false;
  start_filling(0);
  if phase = BIST_CLEAR then
    phase := BIST_IDLE;
  endif;
end;

rule "readout done"
  exists r: record_id do state[r] = READING endexists
==>
begin
  for r: record_id do
    if state[r] = READING then
      assert held[r] "readout of a record without samples";
      held[r] := false;
      if delivered < 3 then
        delivered := delivered + 1;
      endif;
      start_clear(r);
    endif;
  endfor;
  assert demod_busy "readout_last while the demodulator is idle";
  demod_busy := false;
end;

-- demodulator

rule "demodulator sees record_ready change"
  demod_sees_ready != record_ready()
==>
begin
  demod_sees_ready := record_ready();
end;

rule "demodulator grants"
  demod_sees_ready & !demod_busy & !grant_sent
==>
begin
  grant_sent := true;
  demod_busy := true;
end;

rule "grant reaches the accumulator"
  grant_sent
==>
var
  found: boolean;
begin
  grant_sent := false;
  if phase = BIST_HOLD | phase = BIST_RUN | phase = BIST_CLEAR then
    error "grant while the SRAMs are held for BIST";
  endif;
  found := false;
  for r: record_id do
    if state[r] = READY then
      found := true;
      state[r] := READING;
    endif;
  endfor;
  if !found then
    error "grant without a ready record";
  endif;
  demod_sees_ready := false;
end;

-- stream break, seen by the sequencer and the accumulator in one cycle

rule "stream break"
  breaks_left > 0
==>
var
  other: record_id;
begin
  breaks_left := breaks_left - 1;
  sequencer := SEQ_DISCARD;
  if (phase = BIST_IDLE | phase = BIST_DRAIN) & fill_valid & !full_clear & held[fill] then
    count_invalid(fill);
    state[fill] := DRAIN;
    invalid[fill] := true;
    fill_valid := false;
    other := 1 - fill;
    if state[other] = EMPTY then
      start_filling(other);
    endif;
  endif;
end;

-- geometry restart, seen by the sequencer, the accumulator and the demodulator in one cycle

rule "axis restart"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  -- the sequencer takes the restart cycle itself as not ready
  sequencer := SEQ_WAIT;
  sequencer_sees_accept := false;
  if phase != BIST_HOLD & phase != BIST_RUN then
    demod_busy := false;
    grant_sent := false;
    demod_sees_ready := false;
    clear_all();
  endif;
end;

-- memory BIST

rule "BIST start"
  bists_left > 0
==>
begin
  bists_left := bists_left - 1;
  if phase = BIST_IDLE then
    phase := BIST_DRAIN;
  endif;
end;

-- the quiet window in the design stands for the views catching up here
rule "BIST drain complete"
  phase = BIST_DRAIN & !sram_busy() & !grant_sent & !demod_sees_ready & !demod_busy
  & !sequencer_sees_accept & !full_clear
==>
begin
  phase := BIST_HOLD;
end;

rule "bist_go"
  phase = BIST_HOLD
==>
begin
  phase := BIST_RUN;
end;

rule "bist_done"
  phase = BIST_RUN
==>
begin
  phase := BIST_CLEAR;
  for r: record_id do
    dirty[r] := true;
  endfor;
  clear_all();
end;

-- nothing left to do
rule "idle"
  samples_left = 0 & breaks_left = 0 & restarts_left = 0 & bists_left = 0
  & phase = BIST_IDLE & !full_clear & !grant_sent & !demod_busy
  & forall r: record_id do state[r] = EMPTY | state[r] = FILLING endforall
==>
begin
end;

invariant "one filling record"
  !(state[0] = FILLING & state[1] = FILLING);

invariant "fill pointer names the filling record"
  fill_valid -> state[fill] = FILLING;

invariant "at most one finished record"
  !(forall r: record_id do
      (state[r] = DRAIN & !invalid[r]) | state[r] = READY | state[r] = READING
    endforall);

invariant "no functional access during BIST"
  (phase = BIST_HOLD | phase = BIST_RUN) -> !sram_busy() & !grant_sent;

invariant "demodulator busy only with a readout"
  demod_busy & !grant_sent -> exists r: record_id do state[r] = READING endexists;

liveness "axis returns to quiet"
  phase = BIST_IDLE & !full_clear & !grant_sent & !demod_busy
  & forall r: record_id do state[r] = EMPTY | state[r] = FILLING endforall;
