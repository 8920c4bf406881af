-- one update port and its bank, edge by edge
const
  WORDS : 2;
  SUMS : 3;
  MOD : 4;

  -- written data, as steps from the old value, so that a stale read always differs
  ACC_STEP : 1;
  INIT_STEP : 2;
  TEST_STEP : 3;

  -- forwarding
  MERGE_WRITEBACK : true;
  MERGE_LAST_WRITE : true;
  SELECT_WRITEBACK : true;
  OLDEST_FIRST : false;

  -- a read and a write of one word on one edge return the old word
  READ_NEW : false;

type
  word_t : scalarset(WORDS);
  sum_t : 0..SUMS-1;
  value_t : 0..MOD-1;
  mask_t : array [sum_t] of boolean;
  op_t : enum { OP_INIT, OP_ACC, OP_FINISH, OP_TEST_READ, OP_TEST_WRITE };

  token_t : record
    valid : boolean;
    op : op_t;
    word : word_t;
    mask : mask_t;
  end;

  data_t : array [sum_t] of value_t;

  write_t : record
    valid : boolean;
    word : word_t;
    mask : mask_t;
    data : data_t;
  end;

var
  bank : array [word_t] of data_t;
  bank_out : data_t;

  stage1 : token_t;
  stage2 : token_t;
  read_reg : data_t;
  writeback : write_t;
  last_write : write_t;

  reference : array [word_t] of data_t;

function reads(op : op_t) : boolean;
begin
  return op = OP_ACC | op = OP_FINISH | op = OP_TEST_READ;
end;

procedure clear_token(var t : token_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

function hits(w : write_t; word : word_t; i : sum_t) : boolean;
begin
  return w.valid & w.word = word & w.mask[i];
end;

function shifted(v : value_t; d : value_t) : value_t;
begin
  return (v + MOD - d) % MOD;
end;

-- Values are kept as offsets from the reference, which stays 0, so that bank contents do not
-- multiply the states. This is exact because every operation adds a fixed step to the old value.
procedure normalise();
var d : value_t;
begin
  for w : word_t do
    for i : sum_t do
      d := reference[w][i];
      if d != 0 then
        bank[w][i] := shifted(bank[w][i], d);
        if hits(writeback, w, i) then writeback.data[i] := shifted(writeback.data[i], d); endif;
        if hits(last_write, w, i) then last_write.data[i] := shifted(last_write.data[i], d); endif;
        if stage1.valid & stage1.word = w & !isundefined(bank_out[i]) then bank_out[i] := shifted(bank_out[i], d); endif;
        if stage2.valid & stage2.word = w & !isundefined(read_reg[i]) then read_reg[i] := shifted(read_reg[i], d); endif;
        reference[w][i] := 0;
      endif;
    endfor;
  endfor;
end;

procedure step(incoming : token_t);
var
  next_bank_out : data_t;
  next_read_reg : data_t;
  next_writeback : write_t;
  base : value_t;
begin
  -- e1: bank samples the read address of the update leaving the port request register
  undefine next_bank_out;
  if incoming.valid & reads(incoming.op) then
    next_bank_out := bank[incoming.word];
    if READ_NEW then
      for i : sum_t do
        if hits(writeback, incoming.word, i) then
          next_bank_out[i] := writeback.data[i];
        endif;
      endfor;
    endif;
  endif;

  -- e2: read register, merged with the writes still ahead of it
  undefine next_read_reg;
  if stage1.valid & reads(stage1.op) then
    next_read_reg := bank_out;
    for i : sum_t do
      if OLDEST_FIRST then
        if MERGE_WRITEBACK & hits(writeback, stage1.word, i) then
          next_read_reg[i] := writeback.data[i];
        endif;
        if MERGE_LAST_WRITE & hits(last_write, stage1.word, i) then
          next_read_reg[i] := last_write.data[i];
        endif;
      else
        if MERGE_LAST_WRITE & hits(last_write, stage1.word, i) then
          next_read_reg[i] := last_write.data[i];
        endif;
        if MERGE_WRITEBACK & hits(writeback, stage1.word, i) then
          next_read_reg[i] := writeback.data[i];
        endif;
      endif;
    endfor;
  endif;

  -- e3: select, add, check against the reference
  clear_write(next_writeback);
  if stage2.valid then
    next_writeback.valid := true;
    next_writeback.word := stage2.word;
    for i : sum_t do
      next_writeback.mask[i] := false;
    endfor;

    for i : sum_t do
      if reads(stage2.op) & (stage2.op = OP_TEST_READ | stage2.mask[i]) then
        if SELECT_WRITEBACK & hits(writeback, stage2.word, i) then
          base := writeback.data[i];
        else
          base := read_reg[i];
        endif;
      endif;

      switch stage2.op
      case OP_INIT:
        if stage2.mask[i] then
          next_writeback.mask[i] := true;
          next_writeback.data[i] := (reference[stage2.word][i] + INIT_STEP) % MOD;
          reference[stage2.word][i] := next_writeback.data[i];
        endif;
      case OP_ACC:
        if stage2.mask[i] then
          next_writeback.mask[i] := true;
          next_writeback.data[i] := (base + ACC_STEP) % MOD;
          reference[stage2.word][i] := (reference[stage2.word][i] + ACC_STEP) % MOD;
          assert next_writeback.data[i] = reference[stage2.word][i] "accumulate used a stale sum";
        endif;
      case OP_FINISH:
        if stage2.mask[i] then
          assert (base + ACC_STEP) % MOD = (reference[stage2.word][i] + ACC_STEP) % MOD "finish returned a stale sum";
        endif;
      case OP_TEST_READ:
        assert base = reference[stage2.word][i] "test read returned a stale word";
      case OP_TEST_WRITE:
        next_writeback.mask[i] := true;
        next_writeback.data[i] := (reference[stage2.word][i] + TEST_STEP) % MOD;
        reference[stage2.word][i] := next_writeback.data[i];
      endswitch;
    endfor;

    -- nothing to write
    if !(next_writeback.mask[0] | next_writeback.mask[1] | next_writeback.mask[2]) then
      clear_write(next_writeback);
    endif;
  endif;

  -- e4: bank writes the write-back register, and the port keeps that write for one more cycle
  if writeback.valid then
    for i : sum_t do
      if writeback.mask[i] then
        bank[writeback.word][i] := writeback.data[i];
      endif;
    endfor;
  endif;
  last_write := writeback;

  -- unmasked sums carry nothing
  for i : sum_t do
    if last_write.valid & !last_write.mask[i] then undefine last_write.data[i]; endif;
    if next_writeback.valid & !next_writeback.mask[i] then undefine next_writeback.data[i]; endif;
  endfor;

  bank_out := next_bank_out;
  read_reg := next_read_reg;
  writeback := next_writeback;
  stage2 := stage1;
  stage1 := incoming;

  normalise();

  -- keep only what the next edges use
  if stage1.valid & reads(stage1.op) then
    for i : sum_t do
      if stage1.op != OP_TEST_READ & !stage1.mask[i] then
        undefine bank_out[i];
      endif;
    endfor;
  endif;
  if !(stage1.valid & reads(stage1.op) & last_write.valid) then
    clear_write(last_write);
  elsif stage1.word != last_write.word then
    clear_write(last_write);
  endif;

  if stage2.valid & reads(stage2.op) then
    for i : sum_t do
      if (stage2.op != OP_TEST_READ & !stage2.mask[i]) | (SELECT_WRITEBACK & hits(writeback, stage2.word, i)) then
        undefine read_reg[i];
      endif;
    endfor;
  endif;
end;

startstate
begin
  for w : word_t do
    for i : sum_t do
      bank[w][i] := 0;
      reference[w][i] := 0;
    endfor;
  endfor;
  undefine bank_out;
  undefine read_reg;
  clear_token(stage1);
  clear_token(stage2);
  clear_write(writeback);
  clear_write(last_write);
end;

-- The update is chosen on the edge it leaves the port request register. Nothing reads that
-- register before, so it need not be held in the state.
rule "bubble"
  true
==>
var t : token_t;
begin
  clear_token(t);
  step(t);
end;

ruleset op : op_t; w : word_t; bits : 1..7 do
  rule "issue"
    (op != OP_TEST_READ & op != OP_TEST_WRITE) | bits = 7
  ==>
  var t : token_t;
  begin
    t.valid := true;
    t.op := op;
    t.word := w;
    t.mask[0] := (bits & 1) != 0;
    t.mask[1] := (bits & 2) != 0;
    t.mask[2] := (bits & 4) != 0;
    step(t);
  end;
endruleset;

-- bank plus the write in flight is what the updates so far left
invariant "bank and write-back agree with the reference"
  forall w : word_t do
    forall i : sum_t do
      (hits(writeback, w, i) -> writeback.data[i] = reference[w][i])
      & (!hits(writeback, w, i) -> bank[w][i] = reference[w][i])
    endforall
  endforall;

cover "read one cycle after a write of the same word"
  stage1.valid & stage2.valid & stage1.word = stage2.word & reads(stage1.op);
cover "read two cycles after a write of the same word"
  stage1.valid & writeback.valid & stage1.word = writeback.word & reads(stage1.op);
cover "read on the edge of a write of the same word"
  stage1.valid & last_write.valid & stage1.word = last_write.word;
