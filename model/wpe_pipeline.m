-- datca-wpe coverage and completion pipeline, one rule firing per clk_core cycle

const
  -- model size, two banks of the four
  BANKS: 2;
  PLANES: 2;
  IDS: 3;
  MAX_CHUNKS: 2;
  MIN_CHUNKS: 2;
  RETIRE_ONLY_UPDATES: 0;

  -- Design switches. 1 is the design, 0 plants a known fault.
  FORWARD_OLDER: 1;
  FULL_WRITES_ZERO: 1;
  FULL_STAYS_ZERO: 1;
  HOLDER_SEARCH: 1;
  ADMIT_HOLDER: 1;
  TAKE_CLEARS_PENDING: 1;

type
  MessageId: 0..IDS - 1;
  Bank: 0..BANKS - 1;
  Plane: 0..PLANES - 1;
  PlaneMask: 0..3;
  ChunkIndex: 0..MAX_CHUNKS - 1;
  ChunkCount: 1..MAX_CHUNKS;
  Cycle: 0..7;
  Word: array [ChunkIndex] of boolean;

  -- lookup answer, admit copy and ack tracker slot of a plane
  SlotState: enum { S_EMPTY, S_ADMIT, S_OPEN, S_HELD, S_OFFER };

  PlaneSlot: record
    state: SlotState;
    id: MessageId;
    chunk: ChunkIndex;
    set: boolean;
  end;

  -- coverage cycle 2, read data registered
  ReadStage: record
    valid: boolean;
    id: MessageId;
    chunk: ChunkIndex;
    set: boolean;
    word: Word;
  end;

  -- coverage cycle 3, with the forwarded word and full flag already chosen
  MergeStage: record
    valid: boolean;
    id: MessageId;
    chunk: ChunkIndex;
    set: boolean;
    word: Word;
    full: boolean;
  end;

  Written: record
    valid: boolean;
    id: MessageId;
    word: Word;
    full: boolean;
  end;

  Result: record
    valid: boolean;
    id: MessageId;
    full: boolean;
  end;

  BankPipe: record
    read: ReadStage;
    merge: MergeStage;
    written: Written;
    result: Result;
  end;

  -- completion unit flags of one ID
  MessageEntry: record
    outstanding: boolean;
    count: ChunkCount;
    full: boolean;
    pending: boolean;
  end;

  Entry: record
    valid: boolean;
    id: MessageId;
  end;

  -- checker state per ID, never read by the design
  Ghost: record
    bits: Word;
    taken: boolean;
    tracking: boolean;
    age: Cycle;
  end;

  -- one context SRAM user per cycle
  EventKind: enum { E_IDLE, E_LOOKUP, E_CONTEXT };

var
  slots: array [Plane] of PlaneSlot;
  banks: array [Bank] of BankPipe;
  coverage: array [MessageId] of Word;
  table: array [MessageId] of MessageEntry;
  search_group: Entry;
  search: Entry;
  candidate: Entry;
  check: Entry;
  concluded: array [0..1] of Entry;
  skid: Entry;
  cmpl: Entry;
  accepted: Entry;
  ghost: array [MessageId] of Ghost;

function bank_of(m: MessageId): Bank;
begin
  return m % BANKS;
end;

function zero_word(): Word;
var w: Word;
begin
  for k: ChunkIndex do
    w[k] := false;
  end;
  return w;
end;

function word_full(w: Word; n: ChunkCount): boolean;
begin
  for k: ChunkIndex do
    if k < n & !w[k] then
      return false;
    end;
  end;
  return true;
end;

function answered(answers: PlaneMask; p: Plane): boolean;
begin
  if p = 0 then
    return answers % 2 = 1;
  end;
  return answers >= 2;
end;

-- The holders that the completion check compares, as the RTL sees them
function seen_held(m: MessageId): boolean;
begin
  for p: Plane do
    if (slots[p].state = S_HELD | slots[p].state = S_OFFER | (slots[p].state = S_OPEN & ADMIT_HOLDER = 1))
       & slots[p].id = m then
      return true;
    end;
  end;
  for b: Bank do
    if banks[b].read.valid & banks[b].read.id = m then
      return true;
    end;
    if banks[b].merge.valid & banks[b].merge.id = m then
      return true;
    end;
  end;
  return false;
end;

function in_flight(m: MessageId): boolean;
begin
  for p: Plane do
    if slots[p].state != S_EMPTY & slots[p].id = m then
      return true;
    end;
  end;
  for b: Bank do
    if banks[b].read.valid & banks[b].read.id = m then
      return true;
    end;
    if banks[b].merge.valid & banks[b].merge.id = m then
      return true;
    end;
  end;
  return false;
end;

function full_result(m: MessageId): boolean;
begin
  return exists b: Bank do
    banks[b].result.valid & banks[b].result.full & banks[b].result.id = m
  end;
end;

function immediate_possible(): boolean;
begin
  return exists p: Plane do
    slots[p].state = S_ADMIT & table[slots[p].id].outstanding
    & slots[p].chunk = table[slots[p].id].count - 1
  end;
end;

function answers_held(answers: PlaneMask): boolean;
begin
  for p: Plane do
    if answered(answers, p) & slots[p].state != S_HELD then
      return false;
    end;
  end;
  return true;
end;

procedure clear_entry(var e: Entry);
begin
  e.valid := false;
  undefine e.id;
end;

procedure set_entry(var e: Entry; m: MessageId);
begin
  e.valid := true;
  e.id := m;
end;

procedure clear_slot(var s: PlaneSlot);
begin
  s.state := S_EMPTY;
  undefine s.id;
  undefine s.chunk;
  undefine s.set;
end;

procedure clear_read(var r: ReadStage);
begin
  r.valid := false;
  undefine r.id;
  undefine r.chunk;
  undefine r.set;
  undefine r.word;
end;

procedure clear_merge(var u: MergeStage);
begin
  u.valid := false;
  undefine u.id;
  undefine u.chunk;
  undefine u.set;
  undefine u.word;
  undefine u.full;
end;

procedure clear_written(var w: Written);
begin
  w.valid := false;
  undefine w.id;
  undefine w.word;
  undefine w.full;
end;

procedure clear_result(var r: Result);
begin
  r.valid := false;
  undefine r.id;
  undefine r.full;
end;

procedure clear_ghost(m: MessageId);
begin
  undefine ghost[m].bits;
  undefine ghost[m].taken;
  ghost[m].tracking := false;
  undefine ghost[m].age;
end;

-- The macro starts with random contents, so we start from the zero words that the 64-cycle
-- clear after reset leaves.
startstate
begin
  for p: Plane do
    clear_slot(slots[p]);
  end;
  for b: Bank do
    clear_read(banks[b].read);
    clear_merge(banks[b].merge);
    clear_written(banks[b].written);
    clear_result(banks[b].result);
  end;
  for m: MessageId do
    coverage[m] := zero_word();
    table[m].outstanding := false;
    undefine table[m].count;
    undefine table[m].full;
    table[m].pending := false;
    clear_ghost(m);
  end;
  clear_entry(search_group);
  clear_entry(search);
  clear_entry(candidate);
  clear_entry(check);
  clear_entry(concluded[0]);
  clear_entry(concluded[1]);
  clear_entry(skid);
  clear_entry(cmpl);
  clear_entry(accepted);
end;

-- One clk_core cycle. The event is the context SRAM user of the cycle (idle, a lookup or a
-- context write), answers names the planes whose held chunk has every B response back, and
-- immediate is the completion SRAM write of an admitted final chunk.
procedure clock(kind: EventKind; p: Plane; m: MessageId; c: ChunkIndex; set: boolean;
                answers: PlaneMask; immediate: boolean; cmpl_ready: boolean);
var next_slots: array [Plane] of PlaneSlot;
var next_banks: array [Bank] of BankPipe;
var next_coverage: array [MessageId] of Word;
var next_table: array [MessageId] of MessageEntry;
var next_candidate: Entry;
var next_check: Entry;
var next_skid: Entry;
var next_cmpl: Entry;
var next_search_group: Entry;
var granted: boolean;
var fetch: boolean;
var eligible: boolean;
var ready: boolean;
var take: boolean;
var conclude: boolean;
var fast: boolean;
var fast_id: MessageId;
var usable: boolean;
var output_free: boolean;
var marked: boolean;
var stalled: boolean;
var id: MessageId;
var merged: Word;
var expected: Word;
var written: Word;
var full_now: boolean;
var younger: boolean;
begin
  next_slots := slots;
  next_banks := banks;
  next_coverage := coverage;
  next_table := table;

  -- record read request
  fetch := candidate.valid & !immediate & !skid.valid & kind != E_CONTEXT;

  -- check, with the context fields back
  take := false;
  conclude := false;
  if check.valid then
    id := check.id;
    eligible := table[id].outstanding & table[id].pending & table[id].full;
    ready := eligible & !(HOLDER_SEARCH = 1 & seen_held(id));
    take := ready & !skid.valid;
    conclude := take | !ready;
    if take then
      if ghost[id].taken then
        error "second record for one message";
      end;
      if !word_full(ghost[id].bits, table[id].count) then
        error "record before every chunk was covered";
      end;
      if in_flight(id) then
        error "record taken while a chunk of its message is in flight";
      end;
      ghost[id].taken := true;
    end;
  end;

  -- candidate, from a bank that just filled a word or else from the search
  fast := false;
  for b: Bank do
    if !fast & banks[b].result.valid & banks[b].result.full then
      fast := true;
      fast_id := banks[b].result.id;
    end;
  end;
  usable := search.valid
            & !(candidate.valid & candidate.id = search.id)
            & !(check.valid & check.id = search.id)
            & !(concluded[0].valid & concluded[0].id = search.id)
            & !(concluded[1].valid & concluded[1].id = search.id);
  next_candidate := candidate;
  if !candidate.valid | fetch then
    if fast then
      set_entry(next_candidate, fast_id);
    elsif usable then
      set_entry(next_candidate, search.id);
    else
      clear_entry(next_candidate);
    end;
  end;
  if fetch then
    next_check := candidate;
  else
    clear_entry(next_check);
  end;

  -- output register and skid register
  output_free := !cmpl.valid | cmpl_ready;
  next_skid := skid;
  next_cmpl := cmpl;
  if output_free then
    if skid.valid then
      next_cmpl := skid;
    elsif take then
      set_entry(next_cmpl, check.id);
    else
      clear_entry(next_cmpl);
    end;
    clear_entry(next_skid);
  elsif take then
    set_entry(next_skid, check.id);
  end;

  -- record bound, counted from the grant of the update that fills the word
  for n: MessageId do
    if ghost[n].tracking then
      if ghost[n].age < 7 & cmpl.valid & cmpl.id = n then
        error "record reaches cmpl_valid before cycle 7";
      end;
      stalled := false;
      switch ghost[n].age
      case 4:
        stalled := (candidate.valid & !fetch)
                   | exists b: Bank do
                       b < bank_of(n) & banks[b].result.valid & banks[b].result.full
                     end;
      case 5:
        stalled := candidate.valid & candidate.id = n & !fetch;
      case 6:
        stalled := check.valid & check.id = n & (seen_held(n) | skid.valid | !output_free);
      case 7:
        if !(cmpl.valid & cmpl.id = n) then
          error "record misses cmpl_valid in cycle 7";
        end;
        stalled := true;
      else
      end;
      if stalled then
        ghost[n].tracking := false;
        undefine ghost[n].age;
      else
        ghost[n].age := ghost[n].age + 1;
      end;
    end;
  end;

  -- search over the flags of this cycle, two registers deep
  clear_entry(next_search_group);
  for n: MessageId do
    if !next_search_group.valid & table[n].outstanding & table[n].pending & table[n].full then
      set_entry(next_search_group, n);
    end;
  end;

  -- coverage banks
  for b: Bank do

    -- cycle 3: merge, compare with the chunk mask, write
    if banks[b].merge.valid then
      id := banks[b].merge.id;
      if !table[id].outstanding | ghost[id].taken then
        error "coverage update reaches cycle 3 after its record was taken";
      end;
      merged := banks[b].merge.word;
      if banks[b].merge.set then
        merged[banks[b].merge.chunk] := true;
      end;
      younger := FORWARD_OLDER = 0 & banks[b].read.valid & banks[b].read.id = id & banks[b].read.set;
      if younger then
        merged[banks[b].read.chunk] := true;
      end;

      if !banks[b].merge.full then
        expected := ghost[id].bits;
        if banks[b].merge.set then
          expected[banks[b].merge.chunk] := true;
        end;
        for k: ChunkIndex do
          if merged[k] & !expected[k] & !(younger & banks[b].read.chunk = k) then
            error "coverage word holds a bit that no update of this message set";
          end;
          if expected[k] & !merged[k] then
            error "coverage bit lost";
          end;
        end;
      end;

      full_now := banks[b].merge.full | word_full(merged, table[id].count);
      if banks[b].merge.full then
        if FULL_STAYS_ZERO = 1 then
          written := zero_word();
        else
          written := merged;
        end;
      elsif full_now & FULL_WRITES_ZERO = 1 then
        written := zero_word();
      else
        written := merged;
      end;

      if banks[b].merge.set then
        ghost[id].bits[banks[b].merge.chunk] := true;
      end;
      if !banks[b].merge.full & full_now then
        ghost[id].tracking := true;
        ghost[id].age := 4;
      end;

      next_coverage[id] := written;
      next_banks[b].written.valid := true;
      next_banks[b].written.id := id;
      next_banks[b].written.word := written;
      next_banks[b].written.full := full_now;
      next_banks[b].result.valid := true;
      next_banks[b].result.id := id;
      next_banks[b].result.full := full_now;
    else
      clear_written(next_banks[b].written);
      clear_result(next_banks[b].result);
    end;

    -- cycle 2: message flags read and the forwarding chosen
    -- The word just written is taken over the one written a cycle before, and both over the
    -- read data, because neither write was visible to the read.
    if banks[b].read.valid then
      id := banks[b].read.id;
      if !table[id].outstanding then
        error "coverage update for a message that is not outstanding";
      end;
      next_banks[b].merge.valid := true;
      next_banks[b].merge.id := id;
      next_banks[b].merge.chunk := banks[b].read.chunk;
      next_banks[b].merge.set := banks[b].read.set;
      if FORWARD_OLDER = 1 & banks[b].merge.valid & banks[b].merge.id = id then
        next_banks[b].merge.word := next_banks[b].written.word;
        next_banks[b].merge.full := next_banks[b].written.full;
      elsif FORWARD_OLDER = 1 & banks[b].written.valid & banks[b].written.id = id then
        next_banks[b].merge.word := banks[b].written.word;
        next_banks[b].merge.full := banks[b].written.full;
      else
        next_banks[b].merge.word := banks[b].read.word;
        next_banks[b].merge.full := table[id].full;
      end;
    else
      clear_merge(next_banks[b].merge);
    end;

    -- cycle 1: grant, lowest plane first
    -- A write on the same edge is not seen by the read, so the word read is the one before
    -- this cycle's cycle-3 write.
    granted := false;
    clear_read(next_banks[b].read);
    for q: Plane do
      if !granted & slots[q].state = S_OFFER & bank_of(slots[q].id) = b then
        granted := true;
        next_banks[b].read.valid := true;
        next_banks[b].read.id := slots[q].id;
        next_banks[b].read.chunk := slots[q].chunk;
        next_banks[b].read.set := slots[q].set;
        next_banks[b].read.word := coverage[slots[q].id];
        clear_slot(next_slots[q]);
      end;
    end;
  end;

  -- slots
  for q: Plane do
    switch slots[q].state
    case S_ADMIT:
      next_slots[q].state := S_OPEN;
    case S_OPEN:
      next_slots[q].state := S_HELD;
    case S_HELD:
      if answered(answers, q) then
        next_slots[q].state := S_OFFER;
      end;
    else
    end;
  end;

  -- lookup, against the full flag of this cycle
  if kind = E_LOOKUP & !table[m].full then
    if ghost[m].taken then
      error "chunk admitted after its record was taken";
    end;
    next_slots[p].state := S_ADMIT;
    next_slots[p].id := m;
    next_slots[p].chunk := c;
    next_slots[p].set := set;
  end;

  -- completion flags
  if accepted.valid then
    next_table[accepted.id].outstanding := false;
    undefine next_table[accepted.id].count;
    undefine next_table[accepted.id].full;
    clear_ghost(accepted.id);
  end;
  for b: Bank do
    if banks[b].result.valid & banks[b].result.full then
      next_table[banks[b].result.id].full := true;
    end;
  end;
  for n: MessageId do
    marked := full_result(n);
    if kind = E_CONTEXT & m = n then
      next_table[n].pending := false;
    elsif check.valid & check.id = n & take & TAKE_CLEARS_PENDING = 1 then
      next_table[n].pending := false;
    elsif marked then
      next_table[n].pending := true;
    elsif check.valid & check.id = n & conclude then
      next_table[n].pending := false;
    end;
  end;

  -- context write
  if kind = E_CONTEXT then
    if in_flight(m) | full_result(m) then
      error "context write for an ID with a chunk of its last message in flight";
    end;
    next_table[m].outstanding := true;
    next_table[m].count := c + 1;
    next_table[m].full := false;
    ghost[m].bits := zero_word();
    ghost[m].taken := false;
    ghost[m].tracking := false;
    undefine ghost[m].age;
  end;

  -- registers
  concluded[1] := concluded[0];
  if conclude then
    set_entry(concluded[0], check.id);
  else
    clear_entry(concluded[0]);
  end;
  if cmpl.valid & cmpl_ready then
    set_entry(accepted, cmpl.id);
  else
    clear_entry(accepted);
  end;
  search := search_group;
  search_group := next_search_group;
  candidate := next_candidate;
  check := next_check;
  skid := next_skid;
  cmpl := next_cmpl;
  slots := next_slots;
  banks := next_banks;
  coverage := next_coverage;
  table := next_table;
end;

-- A lookup and a context write both take the context SRAM, so at most one of them per cycle.
-- The record read outranks lookups. A context write is taken here at the completion unit and
-- at its SRAM cycle at once, two cycles early, which only gives the sender more freedom.
ruleset answers: PlaneMask; immediate: boolean; cmpl_ready: boolean do
  rule "idle"
    answers_held(answers) & (!immediate | immediate_possible())
  ==>
  begin
    clock(E_IDLE, 0, 0, 0, true, answers, immediate, cmpl_ready);
  end;

  ruleset p: Plane; m: MessageId; c: ChunkIndex; set: boolean do
    rule "lookup"
      slots[p].state = S_EMPTY & table[m].outstanding & c < table[m].count
      & (set | RETIRE_ONLY_UPDATES = 1) & !(candidate.valid & !immediate & !skid.valid)
      & answers_held(answers) & (!immediate | immediate_possible())
    ==>
    begin
      clock(E_LOOKUP, p, m, c, set, answers, immediate, cmpl_ready);
    end;
  end;

  ruleset m: MessageId; c: ChunkIndex do
    rule "context write"
      !table[m].outstanding & c + 1 >= MIN_CHUNKS & answers_held(answers) & (!immediate | immediate_possible())
    ==>
    begin
      clock(E_CONTEXT, 0, m, c, true, answers, immediate, cmpl_ready);
    end;
  end;
end;

-- A word that became full is written back as zero, so the next message on the ID starts clean.
invariant "coverage word of a full or finished message is zero"
  forall n: MessageId do
    (!table[n].outstanding | table[n].full) -> forall k: ChunkIndex do !coverage[n][k] end
  end;

invariant "a complete message is on its way to the record port"
  forall n: MessageId do
    (table[n].outstanding & table[n].full & !ghost[n].taken & !in_flight(n) & !full_result(n))
    -> (table[n].pending | (candidate.valid & candidate.id = n) | (check.valid & check.id = n))
  end;

cover "same message granted in back-to-back cycles"
  exists b: Bank do
    banks[b].read.valid & banks[b].merge.valid & banks[b].read.id = banks[b].merge.id
  end;

cover "same message forwarded from the write two cycles back"
  exists b: Bank do
    banks[b].read.valid & banks[b].written.valid & banks[b].written.id = banks[b].read.id
    & !(banks[b].merge.valid & banks[b].merge.id = banks[b].read.id)
  end;

cover "duplicate retires after its message became full"
  exists b: Bank do
    banks[b].merge.valid & banks[b].merge.full
  end;

cover "check finds a chunk of its message still held"
  check.valid & seen_held(check.id);

cover "record taken while the output register is busy"
  skid.valid;

cover "search offers a message while no bank fills a word"
  search.valid & !candidate.valid
  & !exists b: Bank do banks[b].result.valid & banks[b].result.full end;

cover "two complete messages wait for the record path"
  exists m: MessageId do exists n: MessageId do
    m != n & table[m].outstanding & table[m].pending & table[n].outstanding & table[n].pending
  end end;
