-- positions in 1/FRAC of an input row, so V_STEP 2.0 is 2*FRAC
const
  FRAC : 4;
  STEP_MIN : 8;
  STEP_MAX : 32;
  INIT_MAX : 15;
  SB_ROWS_Y : 8;
  SB_ROWS_C : 4;
  SRC_H_MAX : 24;
  DST_H_MAX : 12;
  SEGMENTS : 2;
  PLANES : 2;

type
  plane_t : 0..PLANES-1;
  slot_t : 0..1;
  seg_t : 0..SEGMENTS-1;
  row_t : 0..SRC_H_MAX;
  out_t : 0..DST_H_MAX;
  sbrow_t : 0..SRC_H_MAX;
  step_t : STEP_MIN..STEP_MAX;
  init_t : 0..INIT_MAX;
  pos_t : 0..(INIT_MAX + DST_H_MAX * STEP_MAX);
  tap_t : 0..4;
  trow_t : 0..(INIT_MAX + DST_H_MAX * STEP_MAX) / FRAC + 3;
  op_t : enum { OP_INIT, OP_ACC, OP_FINISH, OP_ONLY };

  slot_state_t : record
    busy : boolean;
    row : out_t;
    taps : tap_t;
  end;

  vstate_t : record
    row : out_t;
    pos : pos_t;
  end;

var
  running : boolean;
  choosing : boolean;

  -- setup
  v_step : step_t;
  v_init : array [plane_t] of init_t;
  src_h : array [plane_t] of row_t;
  dst_h : array [plane_t] of out_t;

  -- superblock walk
  sb_row : sbrow_t;
  seg : seg_t;
  plane : plane_t;
  in_row : row_t;

  -- vertical stage
  vcur : array [plane_t] of vstate_t;
  vsave : array [plane_t] of vstate_t;

  -- partial-sum engine
  slots : array [plane_t] of array [slot_t] of array [seg_t] of slot_state_t;

  -- reference
  next_done : array [plane_t] of array [seg_t] of out_t;
  finished : 0..2;

function sb_height(p : plane_t) : row_t;
begin
  if p = 0 then return SB_ROWS_Y; else return SB_ROWS_C; endif;
end;

function sb_rows(p : plane_t) : sbrow_t;
begin
  return (src_h[p] + sb_height(p) - 1) / sb_height(p);
end;

function centre(pos : pos_t) : trow_t;
begin
  return pos / FRAC;
end;

function first_tap(pos : pos_t) : trow_t;
begin
  if centre(pos) = 0 then return 0; else return centre(pos) - 1; endif;
end;

function last_tap(pos : pos_t; p : plane_t) : trow_t;
begin
  if centre(pos) + 2 > src_h[p] - 1 then return src_h[p] - 1; else return centre(pos) + 2; endif;
end;

-- the engine's view of one update
procedure update(p : plane_t; n : seg_t; j : out_t; op : op_t; tap : tap_t; taps : tap_t);
var s : slot_t;
begin
  s := j % 2;
  alias sl : slots[p][s][n] do
    switch op
    case OP_INIT:
      if sl.busy then error "initialise of a busy slot"; endif;
      assert tap = 0 "initialise is not the first tap";
      sl.busy := true;
      sl.row := j;
      sl.taps := 1;
    case OP_ACC:
      if !sl.busy then error "accumulate of a free slot"; endif;
      if sl.row != j then error "accumulate of a slot that holds another row"; endif;
      if sl.taps >= 3 then error "accumulate after three taps"; endif;
      assert tap = sl.taps "taps out of order";
      sl.taps := sl.taps + 1;
    case OP_FINISH:
      if !sl.busy then error "finish of a free slot"; endif;
      if sl.row != j then error "finish of a slot that holds another row"; endif;
      assert tap = sl.taps "taps out of order";
      assert taps = sl.taps + 1 "finish before the last tap";
      undefine sl;
      sl.busy := false;
    case OP_ONLY:
      -- a one-row tap set needs SRC_H = 2, which no legal DST_H allows
      error "only tap in a legal picture";
    endswitch;
  endalias;

  if op = OP_FINISH | op = OP_ONLY then
    assert j = next_done[p][n] "rows of a segment finish out of order";
    next_done[p][n] := next_done[p][n] + 1;
    finished := finished + 1;
  endif;
end;

-- one input row of one plane in one segment
procedure vertical_row(p : plane_t; n : seg_t; r : row_t);
var
  j : out_t;
  pos : pos_t;
  used : array [slot_t] of boolean;
  op : op_t;
begin
  j := vcur[p].row;
  pos := vcur[p].pos;
  for s : slot_t do used[s] := false; endfor;
  finished := 0;
  while j < dst_h[p] & first_tap(pos) <= r do
    if r <= last_tap(pos, p) then
      if used[j % 2] then
        error "two rows of one slot in one input row";
      endif;
      used[j % 2] := true;
      if first_tap(pos) = last_tap(pos, p) then
        op := OP_ONLY;
      elsif r = first_tap(pos) then
        op := OP_INIT;
      elsif r = last_tap(pos, p) then
        op := OP_FINISH;
      else
        op := OP_ACC;
      endif;
      update(p, n, j, op, r - first_tap(pos), last_tap(pos, p) - first_tap(pos) + 1);
    endif;
    j := j + 1;
    pos := pos + v_step;
  endwhile;

  -- retire rows whose last tap was this row
  while vcur[p].row < dst_h[p] & last_tap(vcur[p].pos, p) <= r do
    vcur[p].row := vcur[p].row + 1;
    vcur[p].pos := vcur[p].pos + v_step;
  endwhile;
  if vcur[p].row = dst_h[p] then
    vcur[p].pos := 0;
  endif;
end;

function all_free() : boolean;
begin
  for p : plane_t do
    for s : slot_t do
      for n : seg_t do
        if slots[p][s][n].busy then return false; endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

procedure start_superblock();
begin
  for p : plane_t do
    if seg = 0 then
      vsave[p] := vcur[p];
    else
      vcur[p] := vsave[p];
    endif;
  endfor;
end;

startstate
begin
  running := false;
  choosing := false;
  for p : plane_t do
    for s : slot_t do
      for n : seg_t do
        undefine slots[p][s][n];
        slots[p][s][n].busy := false;
      endfor;
    endfor;
  endfor;
  undefine v_step; undefine v_init; undefine src_h; undefine dst_h;
  undefine sb_row; undefine seg; undefine plane; undefine in_row;
  undefine vcur; undefine vsave; undefine next_done; undefine finished;
end;

-- setup, one field a step, every legal combination
ruleset step : step_t do
  rule "choose V_STEP"
    !running & !choosing
  ==>
  begin
    assert all_free() "slot still busy at picture start";
    choosing := true;
    v_step := step;
  end;
endruleset;

ruleset init : init_t; p : plane_t do
  rule "choose V_INIT"
    choosing & isundefined(v_init[p]) & (p = 0 | !isundefined(v_init[0]))
  ==>
  begin
    v_init[p] := init;
  end;
endruleset;

ruleset height : 1..SRC_H_MAX/2 do
  rule "choose SRC_H"
    choosing & !isundefined(v_init[1]) & isundefined(src_h[0])
    & (v_init[0] + v_step) / FRAC <= 2 * height - 1
    & v_init[1] / FRAC <= height - 1
  ==>
  begin
    src_h[0] := 2 * height;
    src_h[1] := height;
  end;
endruleset;

ruleset outs : 1..DST_H_MAX/2 do
  rule "choose DST_H and start"
    choosing & !isundefined(src_h[0])
    & (v_init[0] + (2 * outs - 1) * v_step) / FRAC <= src_h[0] - 1
    & (v_init[1] + (outs - 1) * v_step) / FRAC <= src_h[1] - 1
  ==>
  begin
    choosing := false;
    running := true;
    dst_h[0] := 2 * outs;
    dst_h[1] := outs;
    for p : plane_t do
      vcur[p].row := 0;
      vcur[p].pos := v_init[p];
      undefine vsave[p];
      for n : seg_t do
        next_done[p][n] := 0;
      endfor;
    endfor;
    sb_row := 0;
    seg := 0;
    plane := 0;
    in_row := 0;
    finished := 0;
    start_superblock();
  end;
endruleset;

-- one input row a step, in superblock order
rule "input row"
  running
==>
var
  last : row_t;
begin
  last := (sb_row + 1) * sb_height(plane);
  if last > src_h[plane] then last := src_h[plane]; endif;

  -- padding rows below the picture give no updates
  if in_row < src_h[plane] then
    vertical_row(plane, seg, in_row);
  endif;

  if in_row + 1 < (sb_row + 1) * sb_height(plane) then
    in_row := in_row + 1;
  elsif plane + 1 < PLANES then
    plane := plane + 1;
    in_row := sb_row * sb_height(plane);
  elsif seg + 1 < SEGMENTS then
    seg := seg + 1;
    plane := 0;
    in_row := sb_row * sb_height(0);
    start_superblock();
  elsif sb_row + 1 < sb_rows(0) then
    sb_row := sb_row + 1;
    seg := 0;
    plane := 0;
    in_row := sb_row * sb_height(0);
    start_superblock();
  else
    -- end of picture
    assert all_free() "slot still busy at the end of the picture";
    for p : plane_t do
      for n : seg_t do
        assert next_done[p][n] = dst_h[p] "output row missing at the end of the picture";
      endfor;
    endfor;
    running := false;
    undefine v_step; undefine v_init; undefine src_h; undefine dst_h;
    undefine sb_row; undefine seg; undefine plane; undefine in_row;
    undefine vcur; undefine vsave; undefine next_done; undefine finished;
  endif;
end;

liveness "picture ends" !running;

cover "input row reaches two output rows"
  running & slots[0][0][0].busy & slots[0][1][0].busy;
cover "luma row straddles a superblock row"
  running & sb_row = 1 & seg = 0 & plane = 0 & in_row = SB_ROWS_Y & slots[0][0][0].busy;
cover "chroma row straddles a superblock row"
  running & sb_row = 1 & seg = 0 & plane = 1 & in_row = SB_ROWS_C & (slots[1][0][0].busy | slots[1][1][0].busy);
cover "row open in both segments"
  running & slots[0][0][0].busy & slots[0][0][1].busy;
cover "two rows finish on one input row"
  running & finished = 2;
