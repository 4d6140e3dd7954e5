-- bin pipeline of one slot, cycle by cycle

const
  -- the last word holds no coded context and stands for the rest of the table
  WORDS: 4;
  ENTRIES: 6;
  BINS: 3;
  RESTORED: 8;

  -- B0 early issue; false gives the A0 slot
  EARLY: true;

  -- rules of the design, each turned off in turn by a seeded run to see the model fail
  READ_FOLLOWS_GATE: true;
  WAIT_ON_RESTORE_WRITE: true;
  COUNT_WRITTEN_WORDS: true;
  WAIT_FOR_SAVE: true;
  HOLD_RESTORE_FOR_SAVE: true;
  FORWARD_FROM_A: true;

type
  macro_t: 0..1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  entry_t: 0..ENTRIES-1;
  offer_t: 0..ENTRIES;
  value_t: 0..15;
  bins_t: 0..BINS;
  cand_t: enum { CAND_A, CAND_B };

  stage_t: record
    valid: boolean;
    entry: entry_t;
    cand: cand_t;
    value: value_t;
  end;

  read_t: record
    word: word_t;
    value: value_t;
  end;

  save_state_t: enum { SV_NONE, SV_WAIT, SV_GRANTED, SV_READ, SV_DONE };
  restore_state_t: enum { RS_NONE, RS_HELD, RS_REQ, RS_WRITE, RS_DONE };

var
  stage_i: stage_t;
  stage_s: stage_t;
  stage_w: stage_t;
  stage_a: stage_t;

  mem: array[macro_t] of array[word_t] of value_t;
  rdata: array[macro_t] of read_t;

  reference: array[entry_t] of value_t;
  saved: array[entry_t] of value_t;

  left_a: bins_t;
  left_b: bins_t;
  rated: boolean;

  has_save: boolean;
  has_restore: boolean;
  save_state: save_state_t;
  save_word: count_t;
  restore_state: restore_state_t;
  restore_word: count_t;

-- entry e sits in macro e mod 2, word e div 2

function macro_of(e: entry_t): macro_t;
begin
  return e % 2;
end;

function word_of(e: entry_t): word_t;
begin
  return e / 2;
end;

function saving(): boolean;
begin
  return save_state = SV_WAIT | save_state = SV_GRANTED | save_state = SV_READ;
end;

function restoring(): boolean;
begin
  return restore_state = RS_HELD | restore_state = RS_REQ | restore_state = RS_WRITE;
end;

function in_flight(c: cand_t): boolean;
begin
  return (stage_i.valid & stage_i.cand = c) | (stage_s.valid & stage_s.cand = c)
       | (stage_w.valid & stage_w.cand = c) | (stage_a.valid & stage_a.cand = c);
end;

function finished(): boolean;
begin
  return rated & left_b = 0 & !in_flight(CAND_B) & !saving() & !restoring();
end;

procedure empty_stage(var x: stage_t);
begin
  undefine x;
  x.valid := false;
end;

ruleset offer: offer_t; grant: boolean; first_read: boolean; first_beat: boolean do
  rule "clock"
    !finished()
  ==>
  var restore_writes: boolean;
      save_reads: boolean;
      count: count_t;
      wait_issue: boolean;
      wait_write: boolean;
      advance: boolean;
      bin_reads: boolean;
      bin_writes: boolean;
      used: value_t;
      result: stage_t;
      new_rdata: array[macro_t] of read_t;
      bins_ready: boolean;
  begin
    -- what this edge does
    restore_writes := restore_state = RS_WRITE;
    save_reads := save_state = SV_READ;
    count := restore_word;
    if !COUNT_WRITTEN_WORDS & restore_writes then count := restore_word + 1; end;

    wait_issue := false;
    if stage_i.valid & stage_i.cand = CAND_B then
      if WAIT_FOR_SAVE & saving() then wait_issue := true; end;
      if restoring() then
        if !EARLY | word_of(stage_i.entry) >= count then wait_issue := true; end;
      end;
    end;
    wait_write := WAIT_ON_RESTORE_WRITE & stage_w.valid & restore_writes;
    advance := !wait_issue & !wait_write;

    -- macro read ports, old data on a same-edge write
    new_rdata := rdata;
    for m: macro_t do
      bin_reads := stage_i.valid & macro_of(stage_i.entry) = m & (advance | !READ_FOLLOWS_GATE);
      if save_reads then
        assert !(bin_reads & advance) "bin issues while the save holds the read port";
        assert !in_flight(CAND_A) "save reads before the last bin wrote";
        if 2 * save_word + m < ENTRIES then
          assert mem[m][save_word] = saved[2 * save_word + m] "save reads a state the candidate did not leave";
        end;
        new_rdata[m].word := save_word;
        new_rdata[m].value := mem[m][save_word];
      elsif bin_reads then
        new_rdata[m].word := word_of(stage_i.entry);
        new_rdata[m].value := mem[m][word_of(stage_i.entry)];
      end;
    end;

    -- stage S: forward from W, then A, else the macro
    empty_stage(result);
    if advance & stage_s.valid then
      if stage_w.valid & stage_w.entry = stage_s.entry then
        used := stage_w.value;
      elsif FORWARD_FROM_A & stage_a.valid & stage_a.entry = stage_s.entry then
        used := stage_a.value;
      else
        alias r: rdata[macro_of(stage_s.entry)] do
          assert !isundefined(r.word) & r.word = word_of(stage_s.entry) "bin in S holds another word's data";
          used := r.value;
        end;
      end;
      assert used = reference[stage_s.entry] "bin reads a state that the previous bin on its context did not leave";
      reference[stage_s.entry] := used + 1;
      result := stage_s;
      result.value := used + 1;
    end;

    -- macro write ports, the restore first
    for m: macro_t do
      bin_writes := stage_w.valid & macro_of(stage_w.entry) = m;
      if restore_writes then
        assert !(bin_writes & advance) "bin leaves W while the restore holds the write port";
        assert !(save_state != SV_DONE & has_save & save_word <= restore_word) "restore overwrites a word before the save read it";
        mem[m][restore_word] := RESTORED;
      elsif bin_writes then
        if restoring() then
          assert word_of(stage_w.entry) < restore_word "bin writes a word that the restore will overwrite";
        end;
        mem[m][word_of(stage_w.entry)] := stage_w.value;
      end;
    end;
    rdata := new_rdata;

    -- pipeline registers behind the slot's clock gate
    if advance then
      stage_a := stage_w;
      stage_w := result;
      stage_s := stage_i;
      empty_stage(stage_i);
      if !rated then
        bins_ready := left_a > 0;
      else
        bins_ready := left_b > 0 & !(has_save & !has_restore & saving());
      end;
      if bins_ready & offer < ENTRIES then
        stage_i.valid := true;
        stage_i.entry := offer;
        if !rated then
          stage_i.cand := CAND_A;
          left_a := left_a - 1;
        else
          stage_i.cand := CAND_B;
          left_b := left_b - 1;
        end;
        undefine stage_i.value;
      end;
    end;

    -- save engine
    if save_reads then
      if save_word = WORDS - 1 then
        save_state := SV_DONE;
        save_word := 0;
      else
        save_word := save_word + 1;
      end;
    elsif save_state = SV_WAIT & grant then
      save_state := SV_GRANTED;
    elsif save_state = SV_GRANTED & first_read then
      save_state := SV_READ;
    end;

    -- restore engine, held until the save has read word 0
    if restore_writes then
      if restore_word = WORDS - 1 then
        restore_state := RS_DONE;
        restore_word := 0;
      else
        restore_word := restore_word + 1;
      end;
    elsif restore_state = RS_HELD
          & (!has_save | !HOLD_RESTORE_FOR_SAVE | save_reads | save_state = SV_DONE) then
      restore_state := RS_REQ;
      for e: entry_t do reference[e] := RESTORED; end;
    elsif restore_state = RS_REQ & first_beat then
      restore_state := RS_WRITE;
    end;

    -- rate result, then SAVE and RESTORE
    if !rated & left_a = 0 & !in_flight(CAND_A) then
      rated := true;
      saved := reference;
      if has_save then save_state := SV_WAIT; end;
      if has_restore then restore_state := RS_HELD; end;
    end;
  end;
end;

rule "finished"
  finished()
==>
begin
end;

ruleset save_first: boolean; restore_next: boolean do
  startstate
  begin
    empty_stage(stage_i);
    empty_stage(stage_s);
    empty_stage(stage_w);
    empty_stage(stage_a);
    for m: macro_t do
      for w: word_t do mem[m][w] := 0; end;
    end;
    undefine rdata;
    for e: entry_t do reference[e] := 0; end;
    undefine saved;
    left_a := BINS;
    left_b := BINS;
    rated := false;
    has_save := save_first;
    has_restore := restore_next;
    save_state := SV_NONE;
    save_word := 0;
    restore_state := RS_NONE;
    restore_word := 0;
  end;
end;

liveness "every bin retires and both transfers end" finished();
