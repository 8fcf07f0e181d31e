-- Apiary-MCE messages between the engine, the L1, the TLB and the issue stage

const
  LINE_BYTES  : 2;
  PAGE_LINES  : 2;
  PAGES       : 3;
  PAGE_BYTES  : LINE_BYTES * PAGE_LINES;
  MEM_BYTES   : PAGE_BYTES * PAGES;
  LINES       : MEM_BYTES / LINE_BYTES;
  TAGS        : 2;
  TLB_DEPTH   : 2;
  STORE_DEPTH : 2;
  MAX_IRQS    : 1;
  MAX_RESETS  : 1;
  MAX_DRIVES  : 8;
  MAX_LEN     : 6;

  -- original bytes hold their own address, so every value names its source
  PAD    : MEM_BYTES;
  POISON : MEM_BYTES + 1;

type
  addr_t    : 0..MEM_BYTES;
  line_t    : 0..LINES - 1;
  page_t    : 0..PAGES - 1;
  value_t   : 0..POISON;
  tag_t     : 0..TAGS - 1;
  operand_t : 1..2;
  drive_t   : 0..MAX_DRIVES;
  offset_t  : 0..LINE_BYTES - 1;

  line_data_t : array [offset_t] of value_t;
  line_mask_t : array [offset_t] of boolean;
  memory_t    : array [0..MEM_BYTES - 1] of value_t;

  opcode_t : enum { OP_MVC, OP_MVCL };
  end_t    : enum { END_COMPLETE, END_INTERRUPTED, END_OP1_XLATE, END_OP2_XLATE };
  seq_t    : enum { SEQ_IDLE, SEQ_TRANSLATE, SEQ_RUN, SEQ_FINISH, SEQ_STATUS };
  xlat_t   : enum { XLAT_NONE, XLAT_PENDING, XLAT_MAPPED, XLAT_FAULT };
  slot_t   : enum { SLOT_FREE, SLOT_WAIT, SLOT_FULL, SLOT_DROP };
  core_t   : enum { CORE_SEND, CORE_WAIT, CORE_DONE };

  command_t : record
    op    : opcode_t;
    addr1 : addr_t;
    addr2 : addr_t;
    len1  : addr_t;
    len2  : addr_t;
  end;

  status_t : record
    addr1 : addr_t;
    addr2 : addr_t;
    len1  : addr_t;
    len2  : addr_t;
    cc    : 0..3;
    code  : end_t;
    page  : page_t;
  end;

  tlb_entry_t : record
    operand : operand_t;
    page    : page_t;
    drive   : drive_t;
  end;

  fetch_slot_t : record
    state : slot_t;
    line  : line_t;
    data  : line_data_t;
  end;

  inflight_t : record
    busy  : boolean;
    line  : line_t;
    data  : line_data_t;
    drive : drive_t;
  end;

  store_entry_t : record
    line  : line_t;
    mask  : line_mask_t;
    data  : line_data_t;
    drive : drive_t;
  end;

var
  -- issue stage
  core       : core_t;
  program    : command_t;
  current    : command_t;
  irq        : boolean;
  irq_count  : 0..MAX_IRQS;
  resets     : 0..MAX_RESETS;
  drive      : drive_t;
  memory0    : memory_t;

  -- sequencer
  seq        : seq_t;
  reg        : command_t;
  progress   : boolean;
  status     : status_t;

  -- page-crossing unit
  xlat       : array [operand_t] of array [page_t] of xlat_t;
  tlb_record : array [0..TLB_DEPTH - 1] of tlb_entry_t;
  tlb_count  : 0..TLB_DEPTH;

  -- fetch unit and operand slots
  slot       : array [tag_t] of fetch_slot_t;
  fetch_addr : addr_t;
  fr_valid   : boolean;
  fr_tag     : tag_t;
  fr_line    : line_t;

  -- merged line and store buffer
  merged     : store_entry_t;
  merged_valid : boolean;
  store      : array [0..STORE_DEPTH - 1] of store_entry_t;
  store_count : 0..STORE_DEPTH;

  -- L1 and TLB
  memory     : memory_t;
  inflight   : array [tag_t] of inflight_t;
  tlb_queue  : array [0..TLB_DEPTH - 1] of tlb_entry_t;
  tlb_queue_count : 0..TLB_DEPTH;
  page_fault : array [page_t] of boolean;

-- address helpers

function page_of(a : addr_t) : 0..PAGES;
begin
  return a / PAGE_BYTES;
end;

function line_of(a : addr_t) : line_t;
begin
  return a / LINE_BYTES;
end;

function min(a : addr_t; b : addr_t) : addr_t;
begin
  if a < b then return a; else return b; endif;
end;

-- source bytes that the move can still reach
function source_reach(c : command_t) : addr_t;
begin
  return min(c.len1, c.len2);
end;

function destructive(c : command_t) : boolean;
begin
  return c.op = OP_MVCL & c.addr1 > c.addr2 & c.addr1 - c.addr2 < min(c.len1, c.len2);
end;

-- byte-by-byte result

function expected(a : addr_t; done : addr_t) : value_t;
var i : addr_t;
begin
  if a >= program.addr1 & a < program.addr1 + done then
    i := a - program.addr1;
    if i < program.len2 then
      return memory0[program.addr2 + i];
    else
      return PAD;
    endif;
  endif;
  return memory0[a];
end;

function length_cc(c : command_t) : 0..3;
begin
  if destructive(c) then return 3; endif;
  if c.len1 = c.len2 then return 0; endif;
  if c.len1 < c.len2 then return 1; endif;
  return 2;
end;

-- page-crossing unit

-- Pages are asked for at most one ahead of the next byte, and never past
-- the last byte that the remaining length reaches.
function page_needed(k : operand_t; p : page_t) : boolean;
var first : addr_t; span : addr_t;
begin
  if k = 1 then
    first := reg.addr1;
    span := reg.len1;
  else
    first := reg.addr2;
    span := source_reach(reg);
  endif;
  if span = 0 then return false; endif;
  if p < page_of(first) | p > page_of(first + span - 1) then return false; endif;
  if reg.op = OP_MVCL & p > page_of(first) + 1 then return false; endif;
  return true;
end;

function any_fault() : boolean;
begin
  return exists k : operand_t do exists p : page_t do xlat[k][p] = XLAT_FAULT endexists endexists;
end;

function all_mapped() : boolean;
begin
  return forall k : operand_t do forall p : page_t do
    !page_needed(k, p) | xlat[k][p] = XLAT_MAPPED endforall endforall;
end;

-- The checks work out the reach on their own, so that a wrong reach in the
-- page-crossing unit cannot hide from them.
function in_operand(c : command_t; k : operand_t; p : page_t) : boolean;
var first : addr_t; span : addr_t;
begin
  if k = 1 then
    first := c.addr1;
    span := c.len1;
  else
    first := c.addr2;
    span := min(c.len1, c.len2);
  endif;
  return span > 0 & p >= page_of(first) & p <= page_of(first + span - 1);
end;

-- sequencer

procedure clear_translations();
begin
  for k : operand_t do
    for p : page_t do
      xlat[k][p] := XLAT_NONE;
    endfor;
  endfor;
end;

procedure clear_engine();
begin
  undefine reg;
  undefine status;
  undefine progress;
  clear_translations();
  undefine tlb_record;
  tlb_count := 0;
  for t : tag_t do
    slot[t].state := SLOT_FREE;
    undefine slot[t].line;
    undefine slot[t].data;
  endfor;
  undefine fetch_addr;
  fr_valid := false;
  undefine fr_tag;
  undefine fr_line;
  merged_valid := false;
  undefine merged;
  undefine store;
  store_count := 0;
end;

procedure clear_l1_and_tlb();
begin
  for t : tag_t do
    inflight[t].busy := false;
    undefine inflight[t].line;
    undefine inflight[t].data;
    undefine inflight[t].drive;
  endfor;
  undefine tlb_queue;
  tlb_queue_count := 0;
end;

procedure free_slot(t : tag_t);
begin
  slot[t].state := SLOT_FREE;
  undefine slot[t].line;
  undefine slot[t].data;
end;

procedure push_merged();
begin
  if merged_valid then
    store[store_count] := merged;
    store_count := store_count + 1;
    merged_valid := false;
    undefine merged;
  endif;
end;

-- The stop itself ends nothing: fetches and TLB requests already sent stay
-- counted until their answers come back and are dropped.
procedure stop(code : end_t; page : page_t);
begin
  push_merged();
  for t : tag_t do
    if slot[t].state = SLOT_WAIT then
      slot[t].state := SLOT_DROP;
      undefine slot[t].data;
    elsif slot[t].state = SLOT_FULL then
      free_slot(t);
    endif;
  endfor;
  clear_translations();
  undefine fetch_addr;
  status.code := code;
  if code = END_OP1_XLATE | code = END_OP2_XLATE then
    status.page := page;
  endif;
  seq := SEQ_FINISH;
end;

function find_slot(l : line_t) : 0..TAGS;
begin
  for t : tag_t do
    if slot[t].state = SLOT_FULL & slot[t].line = l then return t; endif;
  endfor;
  return TAGS;
end;

function free_tag() : 0..TAGS;
begin
  for t : tag_t do
    if slot[t].state = SLOT_FREE then return t; endif;
  endfor;
  return TAGS;
end;

-- Stop checks, highest first: completion, operand 1 fault, operand 2 fault
-- at the next byte, interrupt. An interrupt waits for the first step of the
-- drive and for the answer on the page of the next destination byte, so that
-- a fault at the same point is reported instead.
function fault_next(k : operand_t) : boolean;
begin
  if k = 1 then
    return xlat[1][page_of(reg.addr1)] = XLAT_FAULT;
  endif;
  return reg.len2 > 0 & xlat[2][page_of(reg.addr2)] = XLAT_FAULT;
end;

function irq_stop() : boolean;
begin
  return reg.op = OP_MVCL & irq & progress & !merged_valid
         & (reg.len1 = 0 | (xlat[1][page_of(reg.addr1)] = XLAT_MAPPED & !fault_next(2)));
end;

function move_ready() : boolean;
begin
  if reg.len1 = 0 | irq_stop() | fault_next(1) then return true; endif;
  if xlat[1][page_of(reg.addr1)] != XLAT_MAPPED then return false; endif;
  if fault_next(2) then return true; endif;
  if !merged_valid & store_count = STORE_DEPTH then return false; endif;
  if reg.len2 = 0 then return true; endif;
  if xlat[2][page_of(reg.addr2)] != XLAT_MAPPED then return false; endif;
  return find_slot(line_of(reg.addr2)) < TAGS;
end;

-- command link

rule "command"
  core = CORE_SEND & seq = SEQ_IDLE
==>
begin
  drive := drive + 1;
  reg := current;
  progress := false;
  status.cc := length_cc(reg);
  core := CORE_WAIT;
  if destructive(reg) | reg.len1 = 0 then
    status.code := END_COMPLETE;
    seq := SEQ_FINISH;
  elsif reg.op = OP_MVC then
    fetch_addr := reg.addr2;
    seq := SEQ_TRANSLATE;
  else
    fetch_addr := reg.addr2;
    seq := SEQ_RUN;
  endif;
endrule;

rule "cmd_irq"
  core = CORE_WAIT & current.op = OP_MVCL & !irq & irq_count < MAX_IRQS
==>
begin
  irq := true;
  irq_count := irq_count + 1;
endrule;

-- page-crossing unit

ruleset k : operand_t; p : page_t do
  rule "tlb request"
    (seq = SEQ_RUN | (seq = SEQ_TRANSLATE & !any_fault()))
    & tlb_count < TLB_DEPTH & xlat[k][p] = XLAT_NONE & page_needed(k, p)
    -- operand 1 before operand 2, lower page first
    & !exists q : page_t do q < p & xlat[k][q] = XLAT_NONE & page_needed(k, q) endexists
    & (k = 1 | !exists q : page_t do xlat[1][q] = XLAT_NONE & page_needed(1, q) endexists)
  ==>
  begin
    assert in_operand(program, k, p) "TLB request for a page that the instruction does not reach";
    xlat[k][p] := XLAT_PENDING;
    tlb_record[tlb_count].operand := k;
    tlb_record[tlb_count].page := p;
    tlb_record[tlb_count].drive := drive;
    tlb_count := tlb_count + 1;
    tlb_queue[tlb_queue_count] := tlb_record[tlb_count - 1];
    tlb_queue_count := tlb_queue_count + 1;
  endrule;
endruleset;

rule "tlb response"
  tlb_queue_count > 0
==>
var head : tlb_entry_t; fault : boolean; k : operand_t;
begin
  head := tlb_queue[0];
  fault := page_fault[head.page];
  for i := 1 to TLB_DEPTH - 1 do
    tlb_queue[i - 1] := tlb_queue[i];
  endfor;
  undefine tlb_queue[TLB_DEPTH - 1];
  tlb_queue_count := tlb_queue_count - 1;

  if tlb_count = 0 | !(seq = SEQ_TRANSLATE | seq = SEQ_RUN | seq = SEQ_FINISH) then
    error "TLB response not expected";
  endif;
  assert head.drive = drive "TLB response taken for a later instruction";
  assert tlb_record[0].page = head.page "TLB response out of order";

  k := tlb_record[0].operand;
  if seq != SEQ_FINISH then
    if fault then
      xlat[k][head.page] := XLAT_FAULT;
    else
      xlat[k][head.page] := XLAT_MAPPED;
    endif;
  endif;
  for i := 1 to TLB_DEPTH - 1 do
    tlb_record[i - 1] := tlb_record[i];
  endfor;
  undefine tlb_record[TLB_DEPTH - 1];
  tlb_count := tlb_count - 1;

  -- an MVC is suppressed by any fault, before its first fetch
  if seq = SEQ_TRANSLATE then
    if fault then
      if k = 1 then
        stop(END_OP1_XLATE, head.page);
      else
        stop(END_OP2_XLATE, head.page);
      endif;
    elsif all_mapped() then
      seq := SEQ_RUN;
    endif;
  endif;
endrule;

-- fetch unit

rule "fetch request"
  seq = SEQ_RUN & !fr_valid & free_tag() < TAGS
  & fetch_addr < reg.addr2 + source_reach(reg)
  & xlat[2][page_of(fetch_addr)] = XLAT_MAPPED
==>
var t : tag_t;
begin
  t := free_tag();
  slot[t].state := SLOT_WAIT;
  slot[t].line := line_of(fetch_addr);
  fr_valid := true;
  fr_tag := t;
  fr_line := line_of(fetch_addr);
  fetch_addr := (line_of(fetch_addr) + 1) * LINE_BYTES;
endrule;

rule "fetch accept"
  fr_valid
==>
begin
  if inflight[fr_tag].busy then
    error "fetch tag reused while in flight";
  endif;
  inflight[fr_tag].busy := true;
  inflight[fr_tag].line := fr_line;
  inflight[fr_tag].drive := drive;
  for b : offset_t do
    inflight[fr_tag].data[b] := memory[fr_line * LINE_BYTES + b];
  endfor;
  fr_valid := false;
  undefine fr_tag;
  undefine fr_line;
endrule;

ruleset t : tag_t do
  rule "return"
    inflight[t].busy
  ==>
  begin
    if !(slot[t].state = SLOT_WAIT | slot[t].state = SLOT_DROP) then
      error "return not expected";
    endif;
    assert inflight[t].drive = drive "return taken for a later instruction";
    assert slot[t].line = inflight[t].line "return for another line";
    if slot[t].state = SLOT_DROP then
      free_slot(t);
    else
      slot[t].state := SLOT_FULL;
      slot[t].data := inflight[t].data;
    endif;
    inflight[t].busy := false;
    undefine inflight[t].line;
    undefine inflight[t].data;
    undefine inflight[t].drive;
  endrule;
endruleset;

-- aligner and merge, one destination line segment at a time

rule "move"
  seq = SEQ_RUN & move_ready()
==>
var t : 0..TAGS; value : value_t; done : boolean;
begin
  if reg.len1 = 0 then
    stop(END_COMPLETE, 0);
  elsif irq_stop() then
    stop(END_INTERRUPTED, 0);
  else
    done := false;
    while !done do
      if fault_next(1) then
        stop(END_OP1_XLATE, page_of(reg.addr1));
        done := true;
      elsif xlat[1][page_of(reg.addr1)] != XLAT_MAPPED then
        done := true;
      elsif fault_next(2) then
        stop(END_OP2_XLATE, page_of(reg.addr2));
        done := true;
      elsif reg.len2 > 0 & (xlat[2][page_of(reg.addr2)] != XLAT_MAPPED
                            | find_slot(line_of(reg.addr2)) = TAGS) then
        done := true;
      else
        if !merged_valid then
          merged_valid := true;
          merged.line := line_of(reg.addr1);
          merged.drive := drive;
          for b : offset_t do
            merged.mask[b] := false;
            merged.data[b] := PAD;
          endfor;
        endif;

        if reg.len2 > 0 then
          t := find_slot(line_of(reg.addr2));
          value := slot[t].data[reg.addr2 % LINE_BYTES];
          reg.addr2 := reg.addr2 + 1;
          reg.len2 := reg.len2 - 1;
          if reg.addr2 % LINE_BYTES = 0 | reg.len1 = 1 | reg.len2 = 0 then
            free_slot(t);
          endif;
        else
          value := PAD;
        endif;

        merged.mask[reg.addr1 % LINE_BYTES] := true;
        merged.data[reg.addr1 % LINE_BYTES] := value;
        reg.addr1 := reg.addr1 + 1;
        reg.len1 := reg.len1 - 1;
        progress := true;

        if reg.addr1 % LINE_BYTES = 0 | reg.len1 = 0 then
          push_merged();
          done := true;
        endif;
      endif;
    endwhile;
  endif;
endrule;

-- store port

rule "store accept"
  store_count > 0
==>
var entry : store_entry_t;
begin
  entry := store[0];
  for i := 1 to STORE_DEPTH - 1 do
    store[i - 1] := store[i];
  endfor;
  undefine store[STORE_DEPTH - 1];
  store_count := store_count - 1;

  assert entry.drive = drive "store left over from an earlier instruction";
  for b : offset_t do
    if entry.mask[b] then
      memory[entry.line * LINE_BYTES + b] := entry.data[b];
    endif;
  endfor;

  -- the L1 orders only later fetches behind this store
  for t : tag_t do
    if inflight[t].busy & inflight[t].line = entry.line then
      for b : offset_t do
        if entry.mask[b] then
          inflight[t].data[b] := POISON;
        endif;
      endfor;
    endif;
  endfor;
endrule;

-- end of instruction and status link

rule "finish"
  seq = SEQ_FINISH & store_count = 0 & tlb_count = 0 & !fr_valid
  & forall t : tag_t do slot[t].state = SLOT_FREE endforall
==>
begin
  status.addr1 := reg.addr1;
  status.addr2 := reg.addr2;
  status.len1 := reg.len1;
  status.len2 := reg.len2;
  seq := SEQ_STATUS;
endrule;

rule "status"
  seq = SEQ_STATUS & core = CORE_WAIT
==>
var done : addr_t;
begin
  done := program.len1 - status.len1;

  -- registers and memory as after exactly this many bytes
  assert status.addr1 = program.addr1 + done "status addr1";
  assert status.addr2 = program.addr2 + min(done, program.len2) "status addr2";
  assert status.len2 = program.len2 - min(done, program.len2) "status len2";
  for a : 0..MEM_BYTES - 1 do
    assert memory[a] = expected(a, done) "memory differs from the byte-by-byte result";
  endfor;

  switch status.code
  case END_COMPLETE:
    assert status.len1 = 0 | destructive(program) "complete with bytes left";
    assert status.cc = length_cc(program) "condition code";
  case END_INTERRUPTED:
    assert program.op = OP_MVCL & irq "interrupted without cmd_irq";
    assert status.len1 > 0 "interrupted at the last byte";
    assert status.addr1 % LINE_BYTES = 0 "interrupted off a line boundary";
    assert status.len1 < current.len1 "interrupted without progress";
    assert !page_fault[page_of(status.addr1)] "interrupt reported at an operand 1 fault";
  case END_OP1_XLATE:
    assert page_fault[status.page] "op1 fault on a good page";
    if program.op = OP_MVCL then
      assert status.len1 > 0 & page_of(status.addr1) = status.page "op1 fault before its page";
    else
      assert done = 0 & in_operand(program, 1, status.page) "op1 fault not suppressing";
    endif;
  case END_OP2_XLATE:
    assert page_fault[status.page] "op2 fault on a good page";
    if program.op = OP_MVCL then
      assert min(status.len1, status.len2) > 0 & page_of(status.addr2) = status.page "op2 fault before its page";
    else
      assert done = 0 & in_operand(program, 2, status.page) "op2 fault not suppressing";
    endif;
  endswitch;

  -- redrive after an interrupt or a mapped page, as the core would
  if status.code = END_COMPLETE then
    core := CORE_DONE;
  else
    if status.code = END_OP1_XLATE | status.code = END_OP2_XLATE then
      page_fault[status.page] := false;
    endif;
    current.addr1 := status.addr1;
    current.addr2 := status.addr2;
    current.len1 := status.len1;
    current.len2 := status.len2;
    core := CORE_SEND;
  endif;
  irq := false;
  seq := SEQ_IDLE;
  clear_engine();
endrule;

-- core reset, shared with the L1, the TLB and the issue stage

rule "core reset"
  resets < MAX_RESETS & core != CORE_DONE
==>
begin
  resets := resets + 1;
  seq := SEQ_IDLE;
  clear_engine();
  clear_l1_and_tlb();
  irq := false;

  -- the issue stage starts the instruction again on what memory now holds
  current := program;
  memory0 := memory;
  core := CORE_SEND;
endrule;

rule "program done"
  core = CORE_DONE
==>
begin
endrule;

-- Every instruction in range starts once, with every fault map. MVC is only
-- taken without overlap, which the pipeline model covers.
ruleset op : opcode_t; a1 : 0..MEM_BYTES - 1; a2 : 0..MEM_BYTES - 1;
        l1 : 0..MAX_LEN; l2 : 0..MAX_LEN;
        f0 : boolean; f1 : boolean; f2 : boolean do
  startstate "instruction"
  begin
    irq := false;
    irq_count := 0;
    resets := 0;
    drive := 0;
    for a : 0..MEM_BYTES - 1 do
      memory[a] := a;
    endfor;
    seq := SEQ_IDLE;
    clear_engine();
    clear_l1_and_tlb();

    if a1 + l1 <= MEM_BYTES & a2 + l2 <= MEM_BYTES
       & (op = OP_MVCL | (l1 >= 1 & l2 = l1 & (a1 + l1 <= a2 | a2 + l2 <= a1))) then
      program.op := op;
      program.addr1 := a1;
      program.addr2 := a2;
      program.len1 := l1;
      program.len2 := l2;
      current := program;
      page_fault[0] := f0;
      page_fault[1] := f1;
      page_fault[2] := f2;
      memory0 := memory;
      core := CORE_SEND;
    else
      undefine program;
      undefine current;
      undefine page_fault;
      undefine memory0;
      core := CORE_DONE;
    endif;
  endstartstate;
endruleset;

invariant "fetch slot owned by exactly one request"
  forall t : tag_t do
    (slot[t].state = SLOT_WAIT | slot[t].state = SLOT_DROP)
    = (inflight[t].busy | (fr_valid & fr_tag = t))
  endforall;

invariant "TLB requests counted"
  tlb_count = tlb_queue_count;

liveness "every instruction ends" core = CORE_DONE;
