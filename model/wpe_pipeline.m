-- datca-wpe coverage and completion pipeline, one rule firing per clk_core cycle

const
  -- model size, two banks of the four
  BANKS: 2;
  PLANES: 2;
  IDS: 3;
  MAX_CHUNKS: 2;
  RETIRE_ONLY_UPDATES: 0;

  -- Design switches. 1 is the design, 0 plants a known fault.
  FORWARD_OLDER: 1;
  FULL_WRITES_ZERO: 1;
  FULL_STAYS_ZERO: 1;
  INFLIGHT_RULE: 1;

type
  MessageId: 0..IDS - 1;
  Bank: 0..BANKS - 1;
  Plane: 0..PLANES - 1;
  ChunkIndex: 0..MAX_CHUNKS - 1;
  ChunkCount: 1..MAX_CHUNKS;
  InflightCount: 0..PLANES + 2;
  Age: 0..7;
  Word: array [ChunkIndex] of boolean;

  SlotState: enum { S_EMPTY, S_OFFER };

  -- ack tracker slot of a plane, offering its coverage update until granted
  PlaneSlot: record
    state: SlotState;
    id: MessageId;
    chunk: ChunkIndex;
    set: boolean;
  end;

  Update: record
    valid: boolean;
    id: MessageId;
    chunk: ChunkIndex;
    set: boolean;
    read_data: Word;
  end;

  Written: record
    valid: boolean;
    id: MessageId;
    word: Word;
  end;

  -- one coverage bank: read address stage, read data stage, last two writes
  BankPipe: record
    stage1: Update;
    stage2: Update;
    written1: Written;
    written2: Written;
  end;

  -- completion unit tables of one ID
  MessageEntry: record
    outstanding: boolean;
    count: ChunkCount;
    full: boolean;
    inflight: InflightCount;
    ready: boolean;
  end;

  RecordStage: record
    valid: boolean;
    id: MessageId;
  end;

  -- checker state per ID, never read by the design
  Ghost: record
    bits: Word;
    decided: boolean;
    tracking: boolean;
    age: Age;
  end;

  -- one environment event per cycle
  EventKind: enum { E_IDLE, E_ADMIT, E_CONTEXT };

var
  slots: array [Plane] of PlaneSlot;
  banks: array [Bank] of BankPipe;
  coverage: array [MessageId] of Word;
  table: array [MessageId] of MessageEntry;
  record_read: RecordStage;
  cmpl: RecordStage;
  ghost: array [MessageId] of Ghost;

function bank_of(m: MessageId): Bank;
begin
  return m % BANKS;
end;

function zero_word(): Word;
var w: Word;
begin
  for c: ChunkIndex do
    w[c] := false;
  end;
  return w;
end;

function word_full(w: Word; n: ChunkCount): boolean;
begin
  for c: ChunkIndex do
    if c < n & !w[c] then
      return false;
    end;
  end;
  return true;
end;

function younger_sets(m: MessageId; k: ChunkIndex): boolean;
begin
  return exists b: Bank do
    banks[b].stage1.valid & banks[b].stage1.id = m & banks[b].stage1.set & banks[b].stage1.chunk = k
  end;
end;

procedure clear_update(var u: Update);
begin
  u.valid := false;
  undefine u.id;
  undefine u.chunk;
  undefine u.set;
  undefine u.read_data;
end;

procedure clear_written(var w: Written);
begin
  w.valid := false;
  undefine w.id;
  undefine w.word;
end;

procedure clear_slot(p: Plane);
begin
  slots[p].state := S_EMPTY;
  undefine slots[p].id;
  undefine slots[p].chunk;
  undefine slots[p].set;
end;

procedure clear_message(m: MessageId);
begin
  table[m].outstanding := false;
  undefine table[m].count;
  undefine table[m].full;
  undefine table[m].inflight;
  undefine table[m].ready;
  undefine ghost[m].bits;
  undefine ghost[m].decided;
  ghost[m].tracking := false;
  undefine ghost[m].age;
end;

-- The macro starts with random contents, so we start from the zero words that the 64-cycle
-- clear after reset leaves.
startstate
begin
  for p: Plane do
    clear_slot(p);
  end;
  for b: Bank do
    clear_update(banks[b].stage1);
    clear_update(banks[b].stage2);
    clear_written(banks[b].written1);
    clear_written(banks[b].written2);
  end;
  for m: MessageId do
    coverage[m] := zero_word();
    clear_message(m);
  end;
  record_read.valid := false;
  undefine record_read.id;
  cmpl.valid := false;
  undefine cmpl.id;
end;

ruleset kind: EventKind; p: Plane; m: MessageId; c: ChunkIndex; set: boolean; cmpl_ready: boolean do
  rule "clock"
    (kind = E_IDLE & p = 0 & m = 0 & c = 0 & set)
    | (kind = E_ADMIT & slots[p].state = S_EMPTY & table[m].outstanding & !table[m].full
       & c < table[m].count & (set | RETIRE_ONLY_UPDATES = 1))
    | (kind = E_CONTEXT & !table[m].outstanding & p = 0 & set)
  ==>
  var next_banks: array [Bank] of BankPipe;
  var next_coverage: array [MessageId] of Word;
  var next_table: array [MessageId] of MessageEntry;
  var granted: array [Bank] of boolean;
  var u: Update;
  var id: MessageId;
  var merged: Word;
  var expected: Word;
  var written: Word;
  var full_before: boolean;
  var full_now: boolean;
  var accept: boolean;
  var record_moves: boolean;
  var chosen: boolean;
  var pick: MessageId;
  begin
    next_banks := banks;
    next_coverage := coverage;
    next_table := table;

    -- cycle 3: merge, full compare and write
    for b: Bank do
      u := banks[b].stage2;
      if u.valid then
        id := u.id;
        if !table[id].outstanding then
          error "coverage update reaches cycle 3 after its message was accepted";
        end;
        if ghost[id].decided then
          error "coverage update reaches cycle 3 after its completion was decided";
        end;

        merged := u.read_data;
        if u.set then
          merged[u.chunk] := true;
        end;
        if FORWARD_OLDER = 1 then
          if banks[b].written1.valid & banks[b].written1.id = id then
            for k: ChunkIndex do
              merged[k] := merged[k] | banks[b].written1.word[k];
            end;
          end;
          if banks[b].written2.valid & banks[b].written2.id = id then
            for k: ChunkIndex do
              merged[k] := merged[k] | banks[b].written2.word[k];
            end;
          end;
        else
          if banks[b].stage1.valid & banks[b].stage1.id = id & banks[b].stage1.set then
            merged[banks[b].stage1.chunk] := true;
          end;
        end;

        full_before := table[id].full;
        if full_before & FULL_STAYS_ZERO = 1 then
          full_now := true;
          written := zero_word();
        else
          expected := ghost[id].bits;
          if u.set then
            expected[u.chunk] := true;
          end;
          if !full_before then
            for k: ChunkIndex do
              if merged[k] & !expected[k] & !younger_sets(id, k) then
                error "coverage word holds a bit that no update of this message set";
              end;
              if expected[k] & !merged[k] then
                error "coverage bit lost";
              end;
            end;
          end;
          full_now := word_full(merged, table[id].count);
          if full_now & FULL_WRITES_ZERO = 1 then
            written := zero_word();
          else
            written := merged;
          end;
        end;
        if u.set then
          ghost[id].bits[u.chunk] := true;
        end;

        next_coverage[id] := written;
        next_banks[b].written2 := banks[b].written1;
        next_banks[b].written1.valid := true;
        next_banks[b].written1.id := id;
        next_banks[b].written1.word := written;
        next_table[id].full := full_before | full_now;
        next_table[id].inflight := next_table[id].inflight - 1;
      else
        next_banks[b].written2 := banks[b].written1;
        clear_written(next_banks[b].written1);
      end;
    end;

    -- cycle 2: read data registered
    for b: Bank do
      next_banks[b].stage2 := banks[b].stage1;
    end;

    -- cycle 1: bank grant, lowest plane first
    -- A write at the same edge is not seen by the read, so the read data is the word before
    -- this cycle's cycle-3 write.
    for b: Bank do
      granted[b] := false;
      clear_update(next_banks[b].stage1);
      for grant_plane: Plane do
        if !granted[b] & slots[grant_plane].state = S_OFFER & bank_of(slots[grant_plane].id) = b then
          granted[b] := true;
          next_banks[b].stage1.valid := true;
          next_banks[b].stage1.id := slots[grant_plane].id;
          next_banks[b].stage1.chunk := slots[grant_plane].chunk;
          next_banks[b].stage1.set := slots[grant_plane].set;
          next_banks[b].stage1.read_data := coverage[slots[grant_plane].id];
          clear_slot(grant_plane);
        end;
      end;
    end;

    -- environment event of this cycle
    if kind = E_ADMIT then
      slots[p].state := S_OFFER;
      slots[p].id := m;
      slots[p].chunk := c;
      slots[p].set := set;
      next_table[m].inflight := next_table[m].inflight + 1;
    end;

    -- record output and completion SRAM read stage
    accept := cmpl.valid & cmpl_ready;
    record_moves := !cmpl.valid | accept;
    chosen := false;
    if record_moves then
      for n: MessageId do
        if !chosen & table[n].outstanding & table[n].ready then
          chosen := true;
          pick := n;
        end;
      end;
    end;

    -- A waiting record that did not advance this cycle met contention, so the
    -- six-cycle bound no longer applies to it.
    for n: MessageId do
      if ghost[n].tracking then
        if (record_read.valid & record_read.id = n & !record_moves)
           | (table[n].ready & !(chosen & pick = n)) then
          ghost[n].tracking := false;
          undefine ghost[n].age;
        end;
      end;
    end;

    if accept then
      id := cmpl.id;
      if !ghost[id].decided then
        error "record for a message whose completion was not decided";
      end;
      next_table[id].outstanding := false;
      undefine next_table[id].count;
      undefine next_table[id].full;
      undefine next_table[id].inflight;
      undefine next_table[id].ready;
      undefine ghost[id].bits;
      undefine ghost[id].decided;
    end;
    if record_moves then
      if record_read.valid then
        ghost[record_read.id].tracking := false;
        undefine ghost[record_read.id].age;
      end;
      cmpl := record_read;
      record_read.valid := false;
      undefine record_read.id;
      if chosen then
        record_read.valid := true;
        record_read.id := pick;
        next_table[pick].ready := false;
      end;
    end;

    -- completion decision in cycle 3, counting an admit of the same cycle
    for b: Bank do
      u := banks[b].stage2;
      if u.valid then
        id := u.id;
        if next_table[id].full & !ghost[id].decided
           & (next_table[id].inflight = 0 | (INFLIGHT_RULE = 0 & !table[id].full)) then
          if !word_full(ghost[id].bits, table[id].count) then
            error "message completes without every chunk covered";
          end;
          next_table[id].ready := true;
          ghost[id].decided := true;
          ghost[id].tracking := true;
          ghost[id].age := 2;
        end;
      end;
    end;

    -- new context
    if kind = E_CONTEXT then
      next_table[m].outstanding := true;
      next_table[m].count := c + 1;
      next_table[m].full := false;
      next_table[m].inflight := 0;
      next_table[m].ready := false;
      ghost[m].bits := zero_word();
      ghost[m].decided := false;
    end;

    banks := next_banks;
    coverage := next_coverage;
    table := next_table;

    for n: MessageId do
      if ghost[n].tracking then
        ghost[n].age := ghost[n].age + 1;
        if ghost[n].age = 5 then
          error "record misses cmpl_valid in cycle 6";
        end;
      end;
    end;
  end;
end;

function updates_in_flight(m: MessageId): InflightCount;
var n: InflightCount;
begin
  n := 0;
  for p: Plane do
    if slots[p].state != S_EMPTY & slots[p].id = m then
      n := n + 1;
    end;
  end;
  for b: Bank do
    if banks[b].stage1.valid & banks[b].stage1.id = m then
      n := n + 1;
    end;
    if banks[b].stage2.valid & banks[b].stage2.id = m then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "in-flight count matches the updates in flight"
  forall m: MessageId do
    table[m].outstanding -> table[m].inflight = updates_in_flight(m)
  end;

cover "same message granted in back-to-back cycles"
  exists b: Bank do
    banks[b].stage1.valid & banks[b].stage2.valid & banks[b].stage1.id = banks[b].stage2.id
  end;

cover "same message in cycle 3 with its older write forwarded"
  exists b: Bank do
    banks[b].stage2.valid & banks[b].written2.valid & banks[b].written2.id = banks[b].stage2.id
    & !banks[b].written1.valid
  end;

cover "duplicate retires after its message became full"
  exists b: Bank do
    banks[b].stage2.valid & table[banks[b].stage2.id].outstanding & table[banks[b].stage2.id].full
  end;

-- With two IDs on two banks this cannot happen, because one admit is made per cycle.
cover "two completions wait for the record path"
  IDS < 3 | exists m: MessageId do exists n: MessageId do
    m != n & table[m].outstanding & table[m].ready & table[n].outstanding & table[n].ready
  end end;
