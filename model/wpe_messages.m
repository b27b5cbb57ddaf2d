-- datca-wpe message protocol: chunks, B responses, coverage, records, fences and ID reuse

const
  -- model size, cut down to finish within five minutes
  PLANES: 2;
  BURSTS: 1;
  MAX_CHUNKS: 2;
  CTX_PIPE_DEPTH: 1;
  MIN_CHUNKS: 2;

  -- Design switches. 1 is the design, 0 plants a known fault.
  EPOCH_CHECK: 1;
  HOLDER_SEARCH: 1;
  ADMIT_SETTLE: 1;
  LINK_CLEAR: 1;
  FENCE_JUDGE_DELAY: 1;
  FENCE_WATCH: 1;

type
  MessageId: scalarset(2);
  Plane: scalarset(PLANES);
  ChunkIndex: 0..MAX_CHUNKS - 1;
  ChunkCount: MIN_CHUNKS..MAX_CHUNKS;
  BurstCount: 0..BURSTS;
  CtxPosition: 0..CTX_PIPE_DEPTH - 1;
  QueuePair: scalarset(2);

  PlaneState: enum { P_IDLE, P_LOOKUP, P_WRITE, P_COVER };

  -- plane ingress with its ack tracker slot, which the completion unit searches
  PlaneSlot: record
    state: PlaneState;
    id: MessageId;
    epoch: boolean;
    chunk: ChunkIndex;
    sent: BurstCount;
    acked: BurstCount;
    admit_pending: boolean;
  end;

  -- receive queue engine view of one ID, with the sender's copies still to send
  QueueEngineEntry: record
    used: boolean;
    busy: boolean;
    epoch: boolean;
    qp: QueuePair;
    to_send: array [ChunkIndex] of boolean;
    spare: boolean;
  end;

  -- context SRAM word
  ContextWord: record
    valid: boolean;
    epoch: boolean;
    count: ChunkCount;
  end;

  ContextWrite: record
    valid: boolean;
    id: MessageId;
    epoch: boolean;
    count: ChunkCount;
    pred_valid: boolean;
    pred: MessageId;
  end;

  -- completion unit state of one ID
  CompletionEntry: record
    outstanding: boolean;
    epoch: boolean;
    count: ChunkCount;
    bits: array [ChunkIndex] of boolean;
    full: boolean;
    pred_valid: boolean;
    pred: MessageId;
    emitted: boolean;
  end;

  CompletionRecord: record
    valid: boolean;
    id: MessageId;
    epoch: boolean;
  end;

  FenceRequest: record
    valid: boolean;
    id: MessageId;
    epoch: boolean;
    judged: boolean;
    resolved: boolean;
    done: boolean;
  end;

  FenceEntry: record
    valid: boolean;
    id: MessageId;
    epoch: boolean;
    accepted: boolean;
    done: boolean;
  end;

  -- checker state per ID, never read by the design
  Ghost: record
    acked: array [ChunkIndex] of boolean;
    recorded: boolean;
    pred_valid: boolean;
    pred: MessageId;
  end;

var
  planes: array [Plane] of PlaneSlot;
  engine: array [MessageId] of QueueEngineEntry;
  last_valid: array [QueuePair] of boolean;
  last_id: array [QueuePair] of MessageId;
  context: array [MessageId] of ContextWord;
  ctx_pipe: array [CtxPosition] of ContextWrite;
  completion: array [MessageId] of CompletionEntry;
  cmpl: CompletionRecord;
  fence_req: FenceRequest;
  fence_entry: FenceEntry;
  ghost: array [MessageId] of Ghost;

-- common procedures

procedure clear_plane(p: Plane);
begin
  planes[p].state := P_IDLE;
  undefine planes[p].id;
  undefine planes[p].epoch;
  undefine planes[p].chunk;
  undefine planes[p].sent;
  undefine planes[p].acked;
  undefine planes[p].admit_pending;
end;

procedure clear_completion(m: MessageId);
begin
  completion[m].outstanding := false;
  undefine completion[m].epoch;
  undefine completion[m].count;
  undefine completion[m].bits;
  undefine completion[m].full;
  completion[m].pred_valid := false;
  undefine completion[m].pred;
  undefine completion[m].emitted;
end;

procedure clear_ctx_write(k: CtxPosition);
begin
  ctx_pipe[k].valid := false;
  undefine ctx_pipe[k].id;
  undefine ctx_pipe[k].epoch;
  undefine ctx_pipe[k].count;
  undefine ctx_pipe[k].pred_valid;
  undefine ctx_pipe[k].pred;
end;

procedure clear_fence_req();
begin
  fence_req.valid := false;
  undefine fence_req.id;
  undefine fence_req.epoch;
  undefine fence_req.judged;
  undefine fence_req.resolved;
  undefine fence_req.done;
end;

procedure clear_fence_entry();
begin
  fence_entry.valid := false;
  undefine fence_entry.id;
  undefine fence_entry.epoch;
  undefine fence_entry.accepted;
  undefine fence_entry.done;
end;

function bitmap_full(m: MessageId): boolean;
begin
  for c: ChunkIndex do
    if c < completion[m].count & !completion[m].bits[c] then
      return false;
    end;
  end;
  return true;
end;

function admit_in_transit(m: MessageId): boolean;
begin
  return exists p: Plane do
    planes[p].state != P_IDLE & planes[p].state != P_LOOKUP & planes[p].admit_pending & planes[p].id = m
  end;
end;

function ctx_write_queued(m: MessageId): boolean;
begin
  return exists k: CtxPosition do ctx_pipe[k].valid & ctx_pipe[k].id = m end;
end;

-- The completion unit searches the ack tracker slots for a chunk of the message and epoch. A slot
-- opens only after the admit has reached the completion unit.
function chunk_held(m: MessageId): boolean;
begin
  return exists p: Plane do
    (planes[p].state = P_WRITE | planes[p].state = P_COVER) & !planes[p].admit_pending
    & planes[p].id = m & planes[p].epoch = completion[m].epoch
  end;
end;

function copy_can_arrive(m: MessageId; e: boolean): boolean;
begin
  return exists p: Plane do planes[p].state = P_LOOKUP & planes[p].id = m & planes[p].epoch = e end;
end;

function fence_target_outstanding(): boolean;
begin
  return completion[fence_req.id].outstanding & completion[fence_req.id].epoch = fence_req.epoch;
end;

startstate
begin
  for p: Plane do
    clear_plane(p);
  end;
  for m: MessageId do
    engine[m].used := false;
    engine[m].busy := false;
    engine[m].epoch := false;
    undefine engine[m].qp;
    undefine engine[m].to_send;
    undefine engine[m].spare;
    context[m].valid := false;
    undefine context[m].epoch;
    undefine context[m].count;
    clear_completion(m);
    for c: ChunkIndex do
      ghost[m].acked[c] := false;
    end;
    ghost[m].recorded := false;
    ghost[m].pred_valid := false;
    undefine ghost[m].pred;
  end;
  for q: QueuePair do
    last_valid[q] := false;
    undefine last_id[q];
  end;
  for k: CtxPosition do
    clear_ctx_write(k);
  end;
  cmpl.valid := false;
  undefine cmpl.id;
  undefine cmpl.epoch;
  clear_fence_req();
  clear_fence_entry();
end;

-- receive queue engine writes a context

ruleset m: MessageId; n: ChunkCount; q: QueuePair do
  -- A second reuse of the ID cannot fit in the judgement delay of a fence on it.
  rule "context write"
    !engine[m].busy & !ctx_pipe[CTX_PIPE_DEPTH - 1].valid & !copy_can_arrive(m, !engine[m].epoch)
    & !(fence_req.valid & !fence_req.judged & fence_req.id = m & fence_req.epoch != engine[m].epoch)
  ==>
  var k: CtxPosition;
  begin
    engine[m].used := true;
    engine[m].busy := true;
    engine[m].epoch := !engine[m].epoch;
    engine[m].qp := q;
    for c: ChunkIndex do
      engine[m].to_send[c] := c < n;
    end;
    engine[m].spare := true;

    -- The context SRAM is written at the port, ahead of the completion unit.
    context[m].valid := true;
    context[m].epoch := engine[m].epoch;
    context[m].count := n;

    k := CTX_PIPE_DEPTH - 1;
    for j: CtxPosition do
      if !ctx_pipe[j].valid & j < k then
        k := j;
      end;
    end;
    ctx_pipe[k].valid := true;
    ctx_pipe[k].id := m;
    ctx_pipe[k].epoch := engine[m].epoch;
    ctx_pipe[k].count := n;
    ctx_pipe[k].pred_valid := last_valid[q];
    if last_valid[q] then
      ctx_pipe[k].pred := last_id[q];
    end;

    ghost[m].pred_valid := last_valid[q];
    if last_valid[q] then
      ghost[m].pred := last_id[q];
    else
      undefine ghost[m].pred;
    end;
    last_valid[q] := true;
    last_id[q] := m;

    for c: ChunkIndex do
      ghost[m].acked[c] := false;
    end;
    ghost[m].recorded := false;
  end;
end;

-- context write reaches the completion unit

rule "context write arrives"
  ctx_pipe[0].valid
==>
var m: MessageId;
begin
  m := ctx_pipe[0].id;
  if completion[m].outstanding then
    error "context write for an outstanding ID";
  end;
  completion[m].outstanding := true;
  completion[m].epoch := ctx_pipe[0].epoch;
  completion[m].count := ctx_pipe[0].count;
  for c: ChunkIndex do
    completion[m].bits[c] := false;
  end;
  completion[m].full := false;
  completion[m].emitted := false;

  -- A predecessor accepted while this write was in the pipe is not waited for.
  if ctx_pipe[0].pred_valid & (completion[ctx_pipe[0].pred].outstanding | LINK_CLEAR = 0) then
    completion[m].pred_valid := true;
    completion[m].pred := ctx_pipe[0].pred;
  else
    completion[m].pred_valid := false;
    undefine completion[m].pred;
  end;

  for k: CtxPosition do
    if k < CTX_PIPE_DEPTH - 1 then
      ctx_pipe[k] := ctx_pipe[k + 1];
    end;
  end;
  clear_ctx_write(CTX_PIPE_DEPTH - 1);
end;

-- sender puts a chunk copy on a plane, in any order, once plus one spare duplicate per
-- message, and again after a drop for a missing context

ruleset m: MessageId; c: ChunkIndex; p: Plane do
  rule "chunk arrives"
    engine[m].busy & planes[p].state = P_IDLE & c < context[m].count
    & (engine[m].to_send[c] | engine[m].spare)
  ==>
  begin
    if engine[m].to_send[c] then
      engine[m].to_send[c] := false;
    else
      engine[m].spare := false;
    end;
    planes[p].state := P_LOOKUP;
    planes[p].id := m;
    planes[p].epoch := engine[m].epoch;
    planes[p].chunk := c;
  end;
end;

-- lookup checks, drop or admit

ruleset p: Plane do
  rule "lookup"
    planes[p].state = P_LOOKUP
  ==>
  var m: MessageId;
  var admit: boolean;
  begin
    m := planes[p].id;
    admit := completion[m].outstanding;
    if admit & EPOCH_CHECK = 1 then
      admit := completion[m].epoch = planes[p].epoch;
    end;
    if admit then
      admit := !completion[m].full & planes[p].chunk < context[m].count;
    end;

    if admit then
      -- The sender never returns an ID to an epoch while a copy of that epoch is
      -- still on its way, so a copy of an older message differs in epoch.
      if planes[p].epoch != engine[m].epoch then
        error "chunk of an old message placed in a new message";
      end;
      planes[p].state := P_WRITE;
      planes[p].sent := 0;
      planes[p].acked := 0;
      planes[p].admit_pending := true;
    else
      if engine[m].busy & engine[m].epoch = planes[p].epoch & !completion[m].outstanding then
        engine[m].to_send[planes[p].chunk] := true;
      end;
      clear_plane(p);
    end;
  end;

  rule "admit reaches completion"
    planes[p].state != P_IDLE & planes[p].state != P_LOOKUP & planes[p].admit_pending
  ==>
  var m: MessageId;
  begin
    m := planes[p].id;
    if !completion[m].outstanding | completion[m].epoch != planes[p].epoch then
      error "admit for a message that is not outstanding";
    end;
    planes[p].admit_pending := false;
  end;

  rule "burst written"
    planes[p].state = P_WRITE & planes[p].sent < BURSTS
  ==>
  begin
    if ghost[planes[p].id].recorded then
      error "write after the record";
    end;
    planes[p].sent := planes[p].sent + 1;
  end;

  rule "B response"
    planes[p].state = P_WRITE & planes[p].acked < planes[p].sent
  ==>
  begin
    planes[p].acked := planes[p].acked + 1;
    if planes[p].acked = BURSTS then
      ghost[planes[p].id].acked[planes[p].chunk] := true;
    end;
  end;

  -- The ack tracker compares counts only once the last burst is sent.
  rule "chunk acknowledged"
    planes[p].state = P_WRITE & planes[p].sent = BURSTS & planes[p].acked = BURSTS
  ==>
  begin
    planes[p].state := P_COVER;
  end;

  rule "coverage update"
    planes[p].state = P_COVER & !planes[p].admit_pending
  ==>
  var m: MessageId;
  begin
    m := planes[p].id;
    if !completion[m].outstanding | completion[m].epoch != planes[p].epoch then
      error "coverage update for a message that is not outstanding";
    end;
    if !completion[m].full then
      completion[m].bits[planes[p].chunk] := true;
      completion[m].full := bitmap_full(m);
    end;
    clear_plane(p);
  end;
end;

-- completion decision and record

ruleset m: MessageId do
  rule "record offered"
    !cmpl.valid & completion[m].outstanding & completion[m].full & !completion[m].emitted
    & (!chunk_held(m) | HOLDER_SEARCH = 0)
    & (!admit_in_transit(m) | ADMIT_SETTLE = 0)
    & !(completion[m].pred_valid & (LINK_CLEAR = 1 | completion[completion[m].pred].outstanding))
  ==>
  begin
    for c: ChunkIndex do
      if c < completion[m].count & !ghost[m].acked[c] then
        error "record before every chunk was written and answered";
      end;
    end;
    if exists p: Plane do
         (planes[p].state = P_WRITE | planes[p].state = P_COVER) & planes[p].id = m
       end then
      error "record while an admitted chunk is still in flight";
    end;
    if ghost[m].pred_valid then
      error "record overtakes its predecessor on the queue pair";
    end;

    completion[m].emitted := true;
    ghost[m].recorded := true;
    cmpl.valid := true;
    cmpl.id := m;
    cmpl.epoch := completion[m].epoch;
  end;
end;

rule "record accepted"
  cmpl.valid
==>
var m: MessageId;
begin
  m := cmpl.id;
  if !engine[m].busy | engine[m].epoch != cmpl.epoch then
    error "record for a message the receive queue engine does not expect";
  end;

  clear_completion(m);
  for n: MessageId do
    if completion[n].pred_valid & completion[n].pred = m & LINK_CLEAR = 1 then
      completion[n].pred_valid := false;
      undefine completion[n].pred;
    end;
    if ghost[n].pred_valid & ghost[n].pred = m then
      ghost[n].pred_valid := false;
      undefine ghost[n].pred;
    end;
  end;

  if fence_req.valid & fence_req.id = m & fence_req.epoch = cmpl.epoch then
    fence_req.done := true;
    if FENCE_WATCH = 1 then
      fence_req.resolved := true;
    end;
  end;
  if fence_entry.valid & fence_entry.id = m & fence_entry.epoch = cmpl.epoch then
    fence_entry.accepted := true;
    fence_entry.done := true;
  end;

  engine[m].busy := false;
  undefine engine[m].to_send;
  undefine engine[m].spare;
  if last_valid[engine[m].qp] & last_id[engine[m].qp] = m then
    last_valid[engine[m].qp] := false;
    undefine last_id[engine[m].qp];
  end;

  cmpl.valid := false;
  undefine cmpl.id;
  undefine cmpl.epoch;
end;

-- fence requests

ruleset m: MessageId do
  rule "fence offered"
    !fence_req.valid & engine[m].used
  ==>
  begin
    fence_req.valid := true;
    fence_req.id := m;
    fence_req.epoch := engine[m].epoch;
    fence_req.done := !engine[m].busy;
    fence_req.judged := FENCE_JUDGE_DELAY = 0;
    fence_req.resolved := FENCE_JUDGE_DELAY = 0 & !fence_target_outstanding();
  end;
end;

-- The judgement waits at least the context write latency, and accepts in between count.
rule "fence judged"
  fence_req.valid & !fence_req.judged & !ctx_write_queued(fence_req.id)
==>
begin
  fence_req.judged := true;
  fence_req.resolved := fence_req.resolved | !fence_target_outstanding();
end;

procedure release_fence(done: boolean);
begin
  if !done then
    error "fence released before its message's record was accepted";
  end;
end;

rule "fence released at judgement"
  fence_req.valid & fence_req.judged & fence_req.resolved
==>
begin
  release_fence(fence_req.done);
  clear_fence_req();
end;

-- With one entry, a held request stands for both a full tracker and a tracked queue pair.
rule "fence takes entry"
  fence_req.valid & fence_req.judged & !fence_req.resolved & !fence_entry.valid
==>
begin
  -- Without the watch, the request is judged again when it enters the tracker.
  if FENCE_WATCH = 0 & !fence_target_outstanding() then
    release_fence(fence_req.done);
  else
    if fence_req.done then
      error "fence waits on a later message that reused its ID and epoch";
    end;
    fence_entry.valid := true;
    fence_entry.id := fence_req.id;
    fence_entry.epoch := fence_req.epoch;
    fence_entry.accepted := false;
    fence_entry.done := fence_req.done;
  end;
  clear_fence_req();
end;

rule "fence entry released"
  fence_entry.valid & fence_entry.accepted
==>
begin
  release_fence(fence_entry.done);
  clear_fence_entry();
end;

-- properties

invariant "a full message has every chunk bit"
  forall m: MessageId do
    completion[m].outstanding & completion[m].full -> bitmap_full(m)
  end;

cover "duplicate admitted while its message is full"
  exists p: Plane do
    planes[p].state = P_WRITE & completion[planes[p].id].outstanding & completion[planes[p].id].full
  end;

cover "old-epoch copy dropped at lookup"
  exists p: Plane do
    planes[p].state = P_LOOKUP & completion[planes[p].id].outstanding
    & completion[planes[p].id].epoch != planes[p].epoch
  end;

cover "fence resolved by an accept before its judgement"
  fence_req.valid & !fence_req.judged & fence_req.resolved;

cover "fence held behind a busy tracker and resolved by an accept"
  fence_req.valid & fence_req.judged & fence_req.resolved & fence_entry.valid;

cover "context write arrives after its predecessor was accepted"
  ctx_pipe[0].valid & ctx_pipe[0].pred_valid & !completion[ctx_pipe[0].pred].outstanding;

cover "both IDs outstanding with a link"
  exists m: MessageId do completion[m].outstanding & completion[m].pred_valid end;
