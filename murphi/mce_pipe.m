-- Apiary-MCE aligner, merge and store-buffer read-back for an overlapping MVC

const
  LINE_BYTES  : 4;
  MAX_LEN     : 24;
  SOURCE_LINE : 1;
  MEM_BYTES   : (SOURCE_LINE + 1) * LINE_BYTES + 2 * MAX_LEN;
  LINES       : MEM_BYTES / LINE_BYTES;
  MAX_BEATS   : (MAX_LEN + 2 * LINE_BYTES - 2) / LINE_BYTES;
  MAX_ENTRIES : 2 + 2 * MAX_BEATS + 3;
  QUEUE_LINES : 4;

  -- a read-back is issued at least this many cycles after every earlier
  -- step that writes the store buffer
  READBACK_CYCLES : 5;

  -- original bytes hold their own address, and POISON marks a byte never loaded
  POISON : MEM_BYTES;

type
  addr_t   : 0..MEM_BYTES;
  line_t   : 0..LINES - 1;
  offset_t : 0..LINE_BYTES - 1;
  value_t  : 0..POISON;
  beat_t   : 0..MAX_BEATS - 1;
  entry_t  : 0..MAX_ENTRIES;
  age_t    : 0..READBACK_CYCLES;

  line_data_t : array [offset_t] of value_t;
  pattern_t   : array [0..2 * LINE_BYTES - 1] of value_t;

  path_t   : enum { PATH_PATTERN, PATH_FORWARD, PATH_READBACK };
  target_t : enum { TGT_WINDOW, TGT_H1, TGT_H2, TGT_BASE };
  step_t   : enum { STEP_NONE, STEP_PAT_LOAD, STEP_PAT_DOUBLE, STEP_MOVE };

  -- what the sequencer issues in one cycle, a read, a step or both
  entry_rec_t : record
    read       : boolean;
    line       : line_t;
    target     : target_t;
    from_store : boolean;
    wait       : boolean;
    step       : step_t;
    beat       : beat_t;
    m          : addr_t;
  end;

  read_rec_t : record
    valid      : boolean;
    line       : line_t;
    target     : target_t;
    from_store : boolean;
    wait       : boolean;
    data       : line_data_t;
  end;

  step_rec_t : record
    step : step_t;
    beat : beat_t;
    m    : addr_t;
  end;

var
  -- instruction
  source      : addr_t;
  destination : addr_t;
  length      : addr_t;
  distance    : addr_t;
  first_line  : line_t;
  beats       : 0..MAX_BEATS;
  path        : path_t;

  -- sequencer
  program     : array [0..MAX_ENTRIES - 1] of entry_rec_t;
  entries     : entry_t;
  next_entry  : entry_t;
  age         : array [beat_t] of age_t;

  -- L1 and operand 2 buffer
  pending     : array [line_t] of boolean;
  return_valid : boolean;
  return_line : line_t;
  queue       : array [0..QUEUE_LINES - 1] of line_t;
  queue_count : 0..QUEUE_LINES;
  slot_valid  : array [line_t] of boolean;
  in_macro    : array [line_t] of boolean;
  rd_ready    : boolean;

  -- read pipeline: request, macro output, read register
  read_request : read_rec_t;
  read_out     : read_rec_t;
  read_register : read_rec_t;

  -- step delay registers, the last of which executes
  step_delay  : array [1..4] of step_rec_t;

  -- aligner registers
  prev2       : line_data_t;
  cur2        : line_data_t;
  h1          : line_data_t;
  h2          : line_data_t;
  base        : line_data_t;
  pattern     : pattern_t;

  -- merged-line register and store buffer
  merged_valid : boolean;
  merged_beat : beat_t;
  merged      : line_data_t;
  written     : array [beat_t] of boolean;
  store       : array [beat_t] of line_data_t;
  written_count : 0..MAX_BEATS;

-- addresses and the byte-by-byte result

function line_of(a : addr_t) : line_t;
begin
  return a / LINE_BYTES;
end;

function modulo(a : -MEM_BYTES..MEM_BYTES; m : addr_t) : addr_t;
begin
  return ((a % m) + m) % m;
end;

function in_move(a : addr_t) : boolean;
begin
  return a >= destination & a < destination + length;
end;

function expected(a : addr_t) : value_t;
begin
  return source + (a - destination) % distance;
end;

function needs_line(j : beat_t; x : line_t) : boolean;
var a : addr_t;
begin
  for p : offset_t do
    a := (first_line + j) * LINE_BYTES + p;
    if in_move(a) & line_of(a - distance) = x then
      return true;
    endif;
  endfor;
  return false;
end;

function poison_line() : line_data_t;
var data : line_data_t;
begin
  for p : offset_t do
    data[p] := POISON;
  endfor;
  return data;
end;

-- step programs

procedure add_read(x : line_t; target : target_t; wait : boolean);
begin
  program[entries].read := true;
  program[entries].line := x;
  program[entries].target := target;
  program[entries].from_store := path = PATH_READBACK & target != TGT_BASE & x >= first_line;
  program[entries].wait := wait;
  program[entries].step := STEP_NONE;
  undefine program[entries].beat;
  undefine program[entries].m;
  entries := entries + 1;
end;

-- a step goes out in the same cycle as the read before it, if that read
-- has no step yet
procedure add_step(step : step_t; j : beat_t; m : addr_t);
begin
  if entries = 0 | !program[entries - 1].read | program[entries - 1].step != STEP_NONE then
    program[entries].read := false;
    undefine program[entries].line;
    undefine program[entries].target;
    undefine program[entries].from_store;
    undefine program[entries].wait;
    entries := entries + 1;
  endif;
  program[entries - 1].step := step;
  if step = STEP_MOVE then
    program[entries - 1].beat := j;
  else
    undefine program[entries - 1].beat;
  endif;
  if step = STEP_PAT_DOUBLE then
    program[entries - 1].m := m;
  else
    undefine program[entries - 1].m;
  endif;
end;

procedure build_program();
var window : line_t; m : addr_t;
begin
  entries := 0;
  switch path
  case PATH_PATTERN:
    -- one line of bytes from S, then doubling until the register is full
    add_read(line_of(source), TGT_WINDOW, true);
    add_read(line_of(source) + 1, TGT_WINDOW, line_of(source + distance - 1) != line_of(source));
    add_step(STEP_PAT_LOAD, 0, 0);
    m := distance;
    while m < 2 * LINE_BYTES do
      add_step(STEP_PAT_DOUBLE, 0, m);
      m := 2 * m;
    endwhile;
    for j := 0 to beats - 1 do
      add_step(STEP_MOVE, j, 0);
    endfor;

  case PATH_FORWARD:
    -- At exactly one line the last merged line is the whole window, so it
    -- goes to H2 and H1 is not used.
    if distance = LINE_BYTES then
      add_read(first_line - 1, TGT_H2, true);
    else
      if first_line - 2 >= line_of(source) then
        add_read(first_line - 2, TGT_H2, true);
      endif;
      add_read(first_line - 1, TGT_H1, true);
    endif;
    add_read(first_line, TGT_BASE, true);
    for j := 0 to beats - 1 do
      add_step(STEP_MOVE, j, 0);
    endfor;

  case PATH_READBACK:
    add_read(first_line, TGT_BASE, true);
    for j := 0 to beats - 1 do
      window := line_of((first_line + j) * LINE_BYTES - distance);
      if needs_line(j, window) then
        add_read(window, TGT_H2, true);
      endif;
      if needs_line(j, window + 1) then
        add_read(window + 1, TGT_H1, true);
      endif;
      add_step(STEP_MOVE, j, 0);
    endfor;
  endswitch;
  for i := entries to MAX_ENTRIES - 1 do
    undefine program[i];
  endfor;
end;

-- operand 2 buffer

function in_queue(x : line_t) : boolean;
begin
  for i := 0 to QUEUE_LINES - 1 do
    if i < queue_count then
      if queue[i] = x then return true; endif;
    endif;
  endfor;
  return false;
end;

function present(x : line_t) : boolean;
begin
  return in_macro[x] | in_queue(x) | (return_valid & return_line = x);
end;

function buffer_line(x : line_t) : line_data_t;
var data : line_data_t;
begin
  if !present(x) then
    return poison_line();
  endif;
  for p : offset_t do
    data[p] := x * LINE_BYTES + p;
  endfor;
  return data;
end;

-- sequencer issue rule for the entry at the head of the program
function can_issue(e : entry_rec_t) : boolean;
var b : beat_t;
begin
  if !e.read then
    return true;
  endif;
  -- Every step issued so far must be old enough, not only the one that wrote
  -- the line, because a later step's write would take the same macro in the
  -- cycle of the read.
  if e.from_store then
    b := e.line - first_line;
    return age[b] >= READBACK_CYCLES
           & forall j : beat_t do age[j] = 0 | age[j] >= READBACK_CYCLES endforall;
  endif;
  return rd_ready & (slot_valid[e.line] | !e.wait);
end;

-- aligner and merge

-- byte i of a two-line rotator input, the low line first
function window_byte(low : line_data_t; high : line_data_t; i : addr_t) : value_t;
begin
  if i < LINE_BYTES then
    return low[i];
  endif;
  return high[i - LINE_BYTES];
end;

function rotate(j : beat_t) : line_data_t;
var out : line_data_t; shift : addr_t;
begin
  if path = PATH_PATTERN then
    shift := modulo((first_line + j) * LINE_BYTES - destination, distance);
    for p : offset_t do
      out[p] := pattern[shift + p];
    endfor;
  else
    shift := modulo(-distance, LINE_BYTES);
    for p : offset_t do
      out[p] := window_byte(h2, h1, shift + p);
    endfor;
  endif;
  return out;
end;

procedure execute(s : step_rec_t);
var out : line_data_t; old : pattern_t; shift : addr_t; a : addr_t;
begin
  switch s.step
  case STEP_NONE:
    merged_valid := false;

  case STEP_PAT_LOAD:
    merged_valid := false;
    shift := source % LINE_BYTES;
    for k := 0 to 2 * LINE_BYTES - 1 do
      if k < LINE_BYTES then
        pattern[k] := window_byte(prev2, cur2, shift + k);
      else
        pattern[k] := POISON;
      endif;
    endfor;

  case STEP_PAT_DOUBLE:
    merged_valid := false;
    old := pattern;
    for k := 0 to 2 * LINE_BYTES - 1 do
      if k >= s.m then
        pattern[k] := old[k - s.m];
      endif;
    endfor;

  case STEP_MOVE:
    out := rotate(s.beat);
    for p : offset_t do
      a := (first_line + s.beat) * LINE_BYTES + p;
      if s.beat = 0 & a < destination then
        merged[p] := base[p];
      else
        merged[p] := out[p];
      endif;
    endfor;
    merged_valid := true;
    merged_beat := s.beat;

    -- history loop: H2 gets the line merged two steps back
    if path = PATH_FORWARD then
      if distance = LINE_BYTES then
        h2 := merged;
      else
        h2 := h1;
        h1 := merged;
      endif;
    endif;
  endswitch;
  if !merged_valid then
    undefine merged;
    undefine merged_beat;
  endif;
end;

procedure load_target(r : read_rec_t);
begin
  switch r.target
  case TGT_WINDOW:
    prev2 := cur2;
    cur2 := r.data;
  case TGT_H1:
    h1 := r.data;
  case TGT_H2:
    h2 := r.data;
  case TGT_BASE:
    base := r.data;
  endswitch;
end;

-- one clock cycle, with line r at the L1 return port (LINES for none)

ruleset r : 0..LINES do
  rule "cycle"
    written_count < beats & (r = LINES | pending[r])
  ==>
  var e : entry_rec_t; issue_read : read_rec_t; issue_step : step_rec_t;
      busy : array [0..1] of boolean; x : line_t; b : beat_t;
      old_queue : array [0..QUEUE_LINES - 1] of line_t; old_count : 0..QUEUE_LINES;
      executing : step_rec_t; landing : read_rec_t; next_ready : boolean;
  begin
    -- sequencer, on the registers as they stand at the start of the cycle
    issue_read.valid := false;
    undefine issue_read.line;
    undefine issue_read.target;
    undefine issue_read.from_store;
    undefine issue_read.wait;
    undefine issue_read.data;
    issue_step.step := STEP_NONE;
    undefine issue_step.beat;
    undefine issue_step.m;
    if next_entry < entries then
      e := program[next_entry];
      if can_issue(e) then
        if e.read then
          issue_read.valid := true;
          issue_read.line := e.line;
          issue_read.target := e.target;
          issue_read.from_store := e.from_store;
          issue_read.wait := e.wait;
        endif;
        issue_step.step := e.step;
        if e.step = STEP_MOVE then
          issue_step.beat := e.beat;
        endif;
        if e.step = STEP_PAT_DOUBLE then
          issue_step.m := e.m;
        endif;
        next_entry := next_entry + 1;
      endif;
    endif;

    -- read access, one cycle after issue
    busy[0] := false;
    busy[1] := false;
    if read_request.valid then
      x := read_request.line;
      if read_request.from_store then
        b := x - first_line;
        assert written[b] "store buffer read before the line was written";
        assert !(merged_valid & merged_beat % 2 = b % 2) "store buffer macro read and written in one cycle";
        read_request.data := store[b];
      else
        if read_request.wait then
          assert present(x) "operand buffer read before the line arrived";
        endif;
        if in_macro[x] & !in_queue(x) & !(return_valid & return_line = x) then
          busy[x % 2] := true;
        endif;
        read_request.data := buffer_line(x);
      endif;
    endif;

    -- operand 2 buffer writes: reads win, returns wait in the queue
    next_ready := queue_count < 3;
    old_queue := queue;
    old_count := queue_count;
    undefine queue;
    queue_count := 0;
    for i := 0 to QUEUE_LINES - 1 do
      if i < old_count then
        x := old_queue[i];
        if !busy[x % 2] then
          busy[x % 2] := true;
          in_macro[x] := true;
        else
          queue[queue_count] := x;
          queue_count := queue_count + 1;
        endif;
      endif;
    endfor;
    if return_valid then
      if !busy[return_line % 2] then
        in_macro[return_line] := true;
      else
        assert queue_count < QUEUE_LINES "return queue overflow";
        queue[queue_count] := return_line;
        queue_count := queue_count + 1;
      endif;
      slot_valid[return_line] := true;
    endif;
    rd_ready := next_ready;

    -- store buffer write of the merged-line register
    if merged_valid then
      for p : offset_t do
        if in_move((first_line + merged_beat) * LINE_BYTES + p) then
          assert merged[p] = expected((first_line + merged_beat) * LINE_BYTES + p)
            "stored byte differs from the byte-by-byte result";
        endif;
      endfor;
      written[merged_beat] := true;
      store[merged_beat] := merged;
      written_count := written_count + 1;
    endif;

    -- step execution, then the aligner registers load at the edge
    executing := step_delay[4];
    landing := read_register;
    execute(executing);
    if landing.valid then
      assert !(path = PATH_FORWARD & executing.step = STEP_MOVE
               & (landing.target = TGT_H1 | landing.target = TGT_H2))
        "history register loaded and shifted at one edge";
      load_target(landing);
    endif;

    -- pipeline advance
    read_register := read_out;
    read_out := read_request;
    read_request := issue_read;
    step_delay[4] := step_delay[3];
    step_delay[3] := step_delay[2];
    step_delay[2] := step_delay[1];
    step_delay[1] := issue_step;

    for j : beat_t do
      if age[j] > 0 & age[j] < READBACK_CYCLES then
        age[j] := age[j] + 1;
      endif;
    endfor;
    if issue_step.step = STEP_MOVE then
      age[issue_step.beat] := 1;
    endif;

    -- L1 return port
    if r < LINES then
      return_valid := true;
      return_line := r;
      pending[r] := false;
    else
      return_valid := false;
      undefine return_line;
    endif;
  endrule;
endruleset;

rule "move done"
  written_count = beats
==>
begin
end;

-- every alignment, length and overlap distance that the model size allows

ruleset align : offset_t; n : 2..MAX_LEN; d : 1..MAX_LEN - 1 do
  startstate "overlapping MVC"
  var idle_read : read_rec_t; idle_step : step_rec_t;
  begin
    source := SOURCE_LINE * LINE_BYTES + align;
    length := n;
    distance := d;
    undefine program;
    entries := 0;
    next_entry := 0;
    for j : beat_t do
      age[j] := 0;
      written[j] := false;
      undefine store[j];
    endfor;
    written_count := 0;
    for x : line_t do
      pending[x] := false;
      slot_valid[x] := false;
      in_macro[x] := false;
    endfor;
    return_valid := false;
    undefine return_line;
    undefine queue;
    queue_count := 0;
    rd_ready := true;

    idle_read.valid := false;
    undefine idle_read.line;
    undefine idle_read.target;
    undefine idle_read.from_store;
    undefine idle_read.wait;
    undefine idle_read.data;
    read_request := idle_read;
    read_out := idle_read;
    read_register := idle_read;
    idle_step.step := STEP_NONE;
    undefine idle_step.beat;
    undefine idle_step.m;
    for i := 1 to 4 do
      step_delay[i] := idle_step;
    endfor;

    prev2 := poison_line();
    cur2 := poison_line();
    h1 := poison_line();
    h2 := poison_line();
    base := poison_line();
    for k := 0 to 2 * LINE_BYTES - 1 do
      pattern[k] := POISON;
    endfor;
    merged_valid := false;
    undefine merged_beat;
    undefine merged;

    if d < n then
      destination := source + d;
      first_line := line_of(destination);
      beats := line_of(destination + n - 1) - first_line + 1;
      if d < LINE_BYTES then
        path := PATH_PATTERN;
      elsif d < 2 * LINE_BYTES then
        path := PATH_FORWARD;
      else
        path := PATH_READBACK;
      endif;
      for x := line_of(source) to line_of(source + n - 1) do
        pending[x] := true;
      endfor;
      build_program();
    else
      -- no overlap, so not this model's path
      undefine destination;
      undefine first_line;
      beats := 0;
      undefine path;
    endif;
  endstartstate;
endruleset;

liveness "every move ends" written_count = beats;
