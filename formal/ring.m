-- Split corner turn, planner and slices

-- One frame stands for one tile. A block is one tile plus one lookahead
-- tile and the ring has three tiles, the smallest ring in which two blocks
-- are live at once and the writer can still reach the older one.
const
  SLOTS: 3;
  STEP: 1;
  SPAN: 2;
  GROUPS: 2;
  FRAMES: 4;
  BLOCKS: 3;
  PIXQ: 1;
  STARTS: 5;
  SEQ: 5;
  LIST: 2;
  CMDQ: 1;
  EVENTQ: 1;
  SENT: 2;

  -- Each run checks one half of the protocol in full. FULL_INTAKE keeps the
  -- sensor, both intakes and the start matching, and GROUP_PATH keeps the
  -- groups of lane 0 from the planner to the write-back.
  FULL_INTAKE: false;
  GROUP_PATH: true;

  -- disturbances, at most one of each per trace
  SENSOR_RESET: true;
  SDRAM_RESET: true;
  DET_RESET: true;
  RUN_START: true;

  -- rules that the model showed to be necessary
  GATE_CONTEXT: true;
  CLEAN_EMPTY_SKIP: true;
  MISS_ADVANCES_RING: true;
  OVERWRITE_CHECK: true;
  DROP_SETS_LOST: true;
  LOST_IS_UNVISITED: true;
  SKIP_WAITS_OWED: true;
  EPOCH_CHECK: true;
  WRITE_BACK_COMPARES: true;
  RUN_START_WAITS_ALL: true;
  RELEASE_CHECKS_LIMIT: true;

type
  frame_t: 0..FRAMES-1;
  fcount_t: 0..FRAMES;
  last_t: -1..FRAMES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  bcount_t: 0..BLOCKS;
  group_t: 0..GROUPS-1;
  gcount_t: 0..GROUPS;
  offset_t: 0..SPAN-1;
  slice_t: 0..1;
  start_t: 0..STARTS-1;

  -- slot contents: a frame number, or NEVER and WRITING
  tag_t: -2..FRAMES-1;

  pass_t: enum { PASS_DATA, PASS_CONTEXT, PASS_SKIP };
  block_state_t: enum { BS_PENDING, BS_LIVE, BS_ABANDONED, BS_FREE };

  token_kind_t: enum { PIX_START, PIX_END, PIX_ABORT };
  token_t: record
    kind: token_kind_t;
    start: start_t;
  end;

  intake_t: enum { IN_IDLE, IN_WAIT, IN_OPEN };

  number_t: record
    frame: frame_t;
    epoch: boolean;
    start: start_t;
  end;

  list_entry_t: record
    start: start_t;
    frame: frame_t;
  end;

  -- a context in SDRAM: the run and block of the write-back, whether it
  -- is whole and whether it leaves a pulse open
  context_t: record
    epoch: boolean;
    block: block_t;
    whole: boolean;
    open: boolean;
  end;

  command_t: record
    block: block_t;
    group: group_t;
    ctx_valid: boolean;
    restart: boolean;
    data: boolean;
    mask: array[offset_t] of boolean;
    epoch: boolean;
  end;

  lane_group_t: record
    block: block_t;
    group: group_t;
    ctx_valid: boolean;
    restart: boolean;
    data: boolean;
    data_ok: boolean;
    ctx: context_t;
    epoch: boolean;
    stale: boolean;
  end;

  entry_t: record
    block: block_t;
    group: group_t;
    epoch: boolean;
    started: boolean;
    lost: boolean;
  end;

  event_kind_t: enum { EV_START, EV_COMMIT, EV_CUT, EV_GROUP_SENT,
                       EV_GROUP_DROPPED, EV_WRITTEN_BACK, EV_TORN, EV_LOST,
                       EV_UNMATCHED };
  event_t: record
    kind: event_kind_t;
    start: start_t;
    frame: frame_t;
    epoch: boolean;
    block: block_t;
    group: group_t;
  end;

const
  NEVER: -1;
  WRITING: -2;

var
  -- sensor and split
  sensor_open: boolean;
  next_start: 0..STARTS;
  pixq: array[slice_t] of array[0..PIXQ-1] of token_t;
  pixq_count: array[slice_t] of 0..PIXQ;

  -- slice intake, number queue and event queue, both slices
  intake: array[slice_t] of intake_t;
  intake_frame: array[slice_t] of number_t;
  numq: array[slice_t] of number_t;
  numq_full: array[slice_t] of boolean;
  eventq: array[slice_t] of array[0..EVENTQ-1] of event_t;
  eventq_count: array[slice_t] of 0..EVENTQ;

  -- slice A write side, group executor and write-back
  written: frame_t;
  mem: array[slot_t] of tag_t;
  mem_epoch: array[slot_t] of boolean;
  cmdq: array[0..CMDQ-1] of command_t;
  cmdq_count: 0..CMDQ;
  buffer: lane_group_t;
  buffer_full: boolean;
  sent: array[0..SENT-1] of entry_t;
  sent_count: 0..SENT;
  wb_started: boolean;
  lanes_reset: boolean;
  torn_pending: boolean;
  torn_entry: entry_t;
  ctx_mem: array[group_t] of context_t;

  -- planner
  epoch: boolean;
  next_frame: fcount_t;
  next_resolve: fcount_t;
  last_done: array[slice_t] of last_t;
  committed: array[slice_t] of array[frame_t] of boolean;
  valid: array[slot_t] of boolean;
  lists: array[slice_t] of array[0..LIST-1] of list_entry_t;
  list_count: array[slice_t] of 0..LIST;
  slices_reset: boolean;
  next_release: bcount_t;
  block_state: array[block_t] of block_state_t;
  block_mask: array[block_t] of array[offset_t] of boolean;
  block_empty: array[block_t] of boolean;
  outstanding: array[block_t] of 0..GROUPS;
  other_block: bcount_t;
  sched_block: bcount_t;
  sched_group: gcount_t;
  sched_pass: pass_t;
  sched_entered: boolean;
  skip_from: gcount_t;
  owed: array[group_t] of boolean;
  reported: array[group_t] of boolean;
  context: array[group_t] of boolean;
  lost: array[group_t] of boolean;

  -- detector lane 0
  lane_busy: boolean;
  lane_group: lane_group_t;

  -- ghosts
  lane_seen_block: bcount_t;
  lane_seen_group: group_t;
  lane_decoded: array[group_t] of context_t;
  stale: array[group_t] of boolean;
  open: array[group_t] of boolean;

  -- one of each disturbance per trace keeps the graph small
  sensor_reset_spare: boolean;
  sdram_reset_spare: boolean;
  det_reset_spare: boolean;
  run_start_spare: boolean;

-- Slice helpers

function Slot(frame: fcount_t): slot_t;
begin
  return frame % SLOTS;
end;

function Limit(block: block_t): 0..BLOCKS*STEP+SLOTS;
begin
  return block * STEP + SLOTS;
end;

procedure SendEvent(d: slice_t; kind: event_kind_t);
begin
  if eventq_count[d] = EVENTQ then error "event queue overflow"; endif;
  undefine eventq[d][eventq_count[d]];
  eventq[d][eventq_count[d]].kind := kind;
  eventq_count[d] := eventq_count[d] + 1;
end;

procedure SendGroupEvent(kind: event_kind_t; block: block_t; group: group_t);
begin
  SendEvent(0, kind);
  eventq[0][eventq_count[0]-1].block := block;
  eventq[0][eventq_count[0]-1].group := group;
end;

procedure SendFrameEvent(d: slice_t; committed_frame: boolean; frame: frame_t; frame_epoch: boolean);
begin
  if committed_frame then SendEvent(d, EV_COMMIT); else SendEvent(d, EV_CUT); endif;
  eventq[d][eventq_count[d]-1].frame := frame;
  eventq[d][eventq_count[d]-1].epoch := frame_epoch;
end;

procedure PopEvent(d: slice_t);
begin
  for i: 0..EVENTQ-1 do if i + 1 < EVENTQ then eventq[d][i] := eventq[d][i+1]; endif; endfor;
  undefine eventq[d][EVENTQ-1];
  eventq_count[d] := eventq_count[d] - 1;
end;

procedure PopToken(d: slice_t);
begin
  for i: 0..PIXQ-1 do if i + 1 < PIXQ then pixq[d][i] := pixq[d][i+1]; endif; endfor;
  undefine pixq[d][PIXQ-1];
  pixq_count[d] := pixq_count[d] - 1;
end;

procedure PopSent();
begin
  for i: 0..SENT-1 do if i + 1 < SENT then sent[i] := sent[i+1]; endif; endfor;
  undefine sent[SENT-1];
  sent_count := sent_count - 1;
end;

-- Clear the slices, their queues and the lane-side crossings
procedure ResetSlices();
begin
  for d: slice_t do
    undefine pixq[d];
    pixq_count[d] := 0;
    intake[d] := IN_IDLE;
    undefine intake_frame[d];
    undefine numq[d];
    numq_full[d] := false;
    undefine eventq[d];
    eventq_count[d] := 0;
  endfor;
  written := 0;
  undefine cmdq;
  cmdq_count := 0;
  undefine buffer;
  buffer_full := false;
  undefine sent;
  sent_count := 0;
  wb_started := false;
  torn_pending := false;
  undefine torn_entry;
end;

-- Forget the history of the contexts once the planner has cleared its
-- context bits, so that no later read may take one as valid.
procedure ForgetContexts();
begin
  for g: group_t do
    if !isundefined(ctx_mem[g].whole) then
      ctx_mem[g].epoch := false;
      ctx_mem[g].block := 0;
      ctx_mem[g].whole := false;
      ctx_mem[g].open := false;
    endif;
    undefine lane_decoded[g];
  endfor;
end;

-- Clear the planner's run state
procedure ClearRun();
begin
  next_frame := 0;
  next_resolve := 0;
  for d: slice_t do
    last_done[d] := -1;
    for f: frame_t do committed[d][f] := false; endfor;
    undefine lists[d];
    list_count[d] := 0;
  endfor;
  for s: slot_t do valid[s] := false; endfor;
  next_release := 0;
  other_block := 0;
  for b: block_t do
    block_state[b] := BS_PENDING;
    undefine block_mask[b];
    undefine block_empty[b];
    outstanding[b] := 0;
  endfor;
  sched_block := 0;
  sched_group := 0;
  undefine sched_pass;
  sched_entered := false;
  skip_from := GROUPS;
  for g: group_t do
    owed[g] := false;
    reported[g] := false;
    context[g] := false;
    lost[g] := false;
    stale[g] := false;
    open[g] := false;
  endfor;
  lane_seen_block := BLOCKS;
  undefine lane_seen_group;
end;

procedure PowerUp();
begin
  sensor_open := false;
  next_start := 0;
  ResetSlices();
  for s: slot_t do mem[s] := NEVER; mem_epoch[s] := false; endfor;
  for g: group_t do
    undefine ctx_mem[g];
    undefine lane_decoded[g];
  endfor;
  lanes_reset := false;
  epoch := false;
  slices_reset := false;
  ClearRun();
  lane_busy := false;
  undefine lane_group;
  sensor_reset_spare := SENSOR_RESET & FULL_INTAKE;
  sdram_reset_spare := SDRAM_RESET;
  det_reset_spare := DET_RESET & GROUP_PATH;
  run_start_spare := RUN_START;
end;

-- Planner helpers

-- Abandon every live block that the numbered frame overwrites
procedure Advance(frame: fcount_t);
begin
  for b: block_t do
    if block_state[b] = BS_LIVE & frame >= Limit(b) then
      block_state[b] := BS_ABANDONED;
    endif;
  endfor;
end;

-- Resolve one frame and release the block that it completes
procedure Resolve(frame: frame_t; ok: boolean);
var any: boolean;
begin
  valid[Slot(frame)] := ok;
  for d: slice_t do committed[d][frame] := false; endfor;
  next_resolve := frame + 1;
  if next_release < BLOCKS & frame = next_release * STEP + SPAN - 1 then
    any := false;
    for o: offset_t do
      block_mask[next_release][o] := valid[Slot(next_release * STEP + o)];
      any := any | valid[Slot(next_release * STEP + o)];
    endfor;
    block_empty[next_release] := !any;
    if RELEASE_CHECKS_LIMIT & next_frame >= Limit(next_release) then
      block_state[next_release] := BS_ABANDONED;
    else
      block_state[next_release] := BS_LIVE;
    endif;
    next_release := next_release + 1;
  endif;
end;

-- Resolve frames in order while both slices have reported them
procedure ResolveReported();
begin
  while next_resolve < next_frame
        & last_done[0] >= next_resolve & last_done[1] >= next_resolve do
    Resolve(next_resolve, committed[0][next_resolve] & committed[1][next_resolve]);
  endwhile;
end;

procedure Answer(d: slice_t; frame: frame_t; start: start_t);
begin
  if numq_full[d] then error "number queue overflow"; endif;
  numq[d].frame := frame;
  numq[d].epoch := epoch;
  numq[d].start := start;
  numq_full[d] := true;
end;

-- Finish a group of lane 0 for the planner
procedure GroupEnds(block: block_t; group: group_t; keep_outstanding: boolean);
begin
  owed[group] := false;
  reported[group] := false;
  if !keep_outstanding & (block_state[block] = BS_LIVE | block_state[block] = BS_ABANDONED)
     & outstanding[block] > 0 then
    outstanding[block] := outstanding[block] - 1;
  endif;
end;

-- Free every live block that both lanes have passed and whose groups ended
procedure FreeBlocks();
begin
  for b: block_t do
    if block_state[b] = BS_LIVE & sched_block > b & outstanding[b] = 0
       & other_block > b then
      block_state[b] := BS_FREE;
    endif;
  endfor;
end;

startstate "power-up"
  PowerUp();
endstartstate;

-- Sensor and split

-- The split writes every token to both pixel queues, or to neither while
-- one is full or the slices are in reset, and the sensor does not wait. Only
-- a start that is written takes a sequence number.
rule "sensor starts a frame"
  FULL_INTAKE & next_frame < FRAMES & next_start < STARTS
==>
  if !slices_reset & pixq_count[0] < PIXQ & pixq_count[1] < PIXQ then
    for d: slice_t do
      pixq[d][pixq_count[d]].kind := PIX_START;
      pixq[d][pixq_count[d]].start := next_start;
      pixq_count[d] := pixq_count[d] + 1;
    endfor;
    next_start := next_start + 1;
  endif;
  sensor_open := true;
endrule;

ruleset ok: boolean do
  rule "sensor ends a frame"
    FULL_INTAKE & sensor_open
  ==>
    if !slices_reset & pixq_count[0] < PIXQ & pixq_count[1] < PIXQ then
      for d: slice_t do
        undefine pixq[d][pixq_count[d]];
        if ok then
          pixq[d][pixq_count[d]].kind := PIX_END;
        else
          pixq[d][pixq_count[d]].kind := PIX_ABORT;
        endif;
        pixq_count[d] := pixq_count[d] + 1;
      endfor;
    endif;
    sensor_open := false;
  endrule;
endruleset;

-- A sensor reset flushes both pixel queues, so one slice can lose a start
-- that the other has already taken.
rule "sensor reset"
  sensor_reset_spare & (pixq_count[0] > 0 | pixq_count[1] > 0 | sensor_open)
==>
  sensor_reset_spare := false;
  sensor_open := false;
  for d: slice_t do
    undefine pixq[d];
    pixq_count[d] := 0;
  endfor;
endrule;

-- Slice intake, both slices. Slice A writes a frame into its slot from the
-- moment its number arrives, which is when it sets W, and commits the slot
-- when the frame ends.

ruleset d: slice_t do

  rule "intake cuts the open frame"
    FULL_INTAKE & pixq_count[d] > 0 & pixq[d][0].kind = PIX_START & intake[d] = IN_OPEN
    & eventq_count[d] < EVENTQ
  ==>
    SendFrameEvent(d, false, intake_frame[d].frame, intake_frame[d].epoch);
    intake[d] := IN_IDLE;
    undefine intake_frame[d];
  endrule;

  rule "intake takes a start"
    FULL_INTAKE & pixq_count[d] > 0 & pixq[d][0].kind = PIX_START & intake[d] = IN_IDLE
    & eventq_count[d] < EVENTQ
  ==>
    SendEvent(d, EV_START);
    eventq[d][eventq_count[d]-1].start := pixq[d][0].start;
    intake[d] := IN_WAIT;
    intake_frame[d].start := pixq[d][0].start;
    PopToken(d);
  endrule;

  rule "intake closes a frame"
    FULL_INTAKE & pixq_count[d] > 0 & pixq[d][0].kind != PIX_START & intake[d] != IN_WAIT
    & (intake[d] = IN_IDLE | eventq_count[d] < EVENTQ)
  ==>
    if intake[d] = IN_OPEN then
      if d = 0 & pixq[d][0].kind = PIX_END then
        mem[Slot(intake_frame[d].frame)] := intake_frame[d].frame;
      endif;
      SendFrameEvent(d, pixq[d][0].kind = PIX_END, intake_frame[d].frame,
                     intake_frame[d].epoch);
      intake[d] := IN_IDLE;
      undefine intake_frame[d];
    endif;
    PopToken(d);
  endrule;

  rule "intake gets its number"
    intake[d] = IN_WAIT & numq_full[d]
  ==>
    if FULL_INTAKE & numq[d].start != intake_frame[d].start then
      error "number answers another start";
    endif;
    intake_frame[d] := numq[d];
    intake[d] := IN_OPEN;
    if d = 0 then
      written := numq[d].frame;
      mem[Slot(numq[d].frame)] := WRITING;
      mem_epoch[Slot(numq[d].frame)] := numq[d].epoch;
    endif;
    undefine numq[d];
    numq_full[d] := false;
  endrule;

endruleset;

-- Reduced intake. The planner numbers a frame and slice A opens it at once.
-- Whether slice B commits the frame is chosen here and reaches the planner
-- with the done event of slice A.

ruleset ok: boolean do
  rule "frame is numbered"
    !FULL_INTAKE & next_frame < FRAMES & !slices_reset & intake[0] = IN_IDLE
  ==>
    Advance(next_frame);
    committed[1][next_frame] := ok;
    intake_frame[0].frame := next_frame;
    intake_frame[0].epoch := epoch;
    intake[0] := IN_OPEN;
    written := next_frame;
    mem[Slot(next_frame)] := WRITING;
    mem_epoch[Slot(next_frame)] := epoch;
    next_frame := next_frame + 1;
  endrule;

  rule "slice A ends its frame"
    !FULL_INTAKE & intake[0] = IN_OPEN & eventq_count[0] < EVENTQ
  ==>
    if ok then mem[Slot(intake_frame[0].frame)] := intake_frame[0].frame; endif;
    SendFrameEvent(0, ok, intake_frame[0].frame, intake_frame[0].epoch);
    intake[0] := IN_IDLE;
    undefine intake_frame[0];
  endrule;
endruleset;

-- Slice A group executor. The context and frame reads of a group and the
-- overwrite check after them are one step.

function Reads(c: command_t): boolean;
begin
  return exists o: offset_t do c.data & c.mask[o] endexists;
end;

function Drops(c: command_t): boolean;
begin
  return OVERWRITE_CHECK & Reads(c) & written >= Limit(c.block);
end;

rule "slice executes a group"
  cmdq_count > 0 & eventq_count[0] < EVENTQ
  & (Drops(cmdq[0]) | (!buffer_full & sent_count < SENT))
==>
  alias c: cmdq[0] do
    if Drops(c) then
      SendGroupEvent(EV_GROUP_DROPPED, c.block, c.group);
      stale[c.group] := true;
    else
      buffer.block := c.block;
      buffer.group := c.group;
      buffer.ctx_valid := c.ctx_valid;
      buffer.restart := c.restart;
      buffer.data := c.data;
      buffer.data_ok := true;
      for o: offset_t do
        if c.data & c.mask[o]
           & (mem[Slot(c.block * STEP + o)] != c.block * STEP + o
              | mem_epoch[Slot(c.block * STEP + o)] != c.epoch) then
          buffer.data_ok := false;
        endif;
      endfor;
      if c.ctx_valid then buffer.ctx := ctx_mem[c.group]; endif;
      buffer.epoch := c.epoch;
      buffer.stale := false;
      buffer_full := true;
      sent[sent_count].block := c.block;
      sent[sent_count].group := c.group;
      sent[sent_count].epoch := c.epoch;
      sent[sent_count].started := false;
      sent[sent_count].lost := false;
      sent_count := sent_count + 1;
      if !RUN_START_WAITS_ALL then
        SendGroupEvent(EV_GROUP_SENT, c.block, c.group);
      endif;
    endif;
  endalias;
  for i: 0..CMDQ-1 do if i + 1 < CMDQ then cmdq[i] := cmdq[i+1]; endif; endfor;
  undefine cmdq[CMDQ-1];
  cmdq_count := cmdq_count - 1;
endrule;

-- Slice A write-back, two bursts

rule "slice writes the first burst of a write-back"
  lane_busy & !wb_started & !lanes_reset & eventq_count[0] < EVENTQ
==>
  if sent_count = 0
     | (WRITE_BACK_COMPARES & (sent[0].block != lane_group.block
                               | sent[0].group != lane_group.group)) then
    if !lane_group.stale & sent_count > 0 then
      error "write-back of a sent group matched no entry";
    endif;
    SendEvent(0, EV_UNMATCHED);
    lane_busy := false;
    undefine lane_group;
  else
    if lane_group.stale | lane_group.epoch != sent[0].epoch then
      error "write-back from before the reset matched a sent group";
    endif;
    ctx_mem[sent[0].group].whole := false;
    wb_started := true;
  endif;
endrule;

rule "slice writes the last burst of a write-back"
  wb_started & !lanes_reset & eventq_count[0] < EVENTQ
==>
  alias c: ctx_mem[sent[0].group] do
    c.epoch := lane_group.epoch;
    c.block := lane_group.block;
    c.whole := true;
    c.open := lane_group.data;
  endalias;
  SendGroupEvent(EV_WRITTEN_BACK, sent[0].block, sent[0].group);
  PopSent();
  wb_started := false;
  lane_busy := false;
  undefine lane_group;
endrule;

-- Detector lane 0

-- The lane takes a group only after its last write-back has been taken.
rule "lane takes a group"
  buffer_full & !lane_busy & !lanes_reset
==>
  alias m: buffer do
    if !m.data_ok then
      error "lane received samples of an overwritten frame";
    endif;
    if m.epoch = epoch & lane_seen_block != BLOCKS
       & !(m.block > lane_seen_block
           | (m.block = lane_seen_block & m.group > lane_seen_group)) then
      error "groups out of order";
    endif;
    if m.ctx_valid then
      if !m.ctx.whole then
        error "context read from a partial or forgotten write-back";
      endif;
      if m.ctx.epoch != m.epoch then
        error "context of another run";
      endif;
      if m.epoch = epoch & !m.restart
         & (isundefined(lane_decoded[m.group].block)
            | m.ctx.block != lane_decoded[m.group].block
            | m.ctx.epoch != lane_decoded[m.group].epoch) then
        error "context read before its latest write-back";
      endif;
    endif;
    if m.epoch = epoch then
      lane_seen_block := m.block;
      lane_seen_group := m.group;
    endif;
    lane_decoded[m.group].epoch := m.epoch;
    lane_decoded[m.group].block := m.block;
  endalias;
  -- Mark the oldest unstarted entry, which is the group in the buffer
  for i: 0..SENT-1 do
    if i < sent_count & !sent[i].started & (i = 0 | sent[i-1].started) then
      if sent[i].block != buffer.block | sent[i].group != buffer.group then
        error "lane buffer and sent list disagree";
      endif;
      sent[i].started := true;
    endif;
  endfor;
  lane_group := buffer;
  lane_busy := true;
  undefine buffer;
  buffer_full := false;
endrule;

-- Det reset. The lane loses its group, and the slice completes a started
-- write-back with zeros and marks every started entry of its sent list lost.
rule "det reset rises"
  det_reset_spare & !lanes_reset & (lane_busy | sent_count > 0)
==>
  det_reset_spare := false;
  lanes_reset := true;
  lane_busy := false;
  undefine lane_group;
  if wb_started then
    torn_pending := true;
    torn_entry := sent[0];
    ctx_mem[sent[0].group].whole := false;
    PopSent();
    wb_started := false;
  endif;
  for i: 0..SENT-1 do
    if i < sent_count & sent[i].started then sent[i].lost := true; endif;
  endfor;
endrule;

rule "slice reports a torn write-back"
  torn_pending & eventq_count[0] < EVENTQ
==>
  SendGroupEvent(EV_TORN, torn_entry.block, torn_entry.group);
  open[torn_entry.group] := false;
  torn_pending := false;
  undefine torn_entry;
endrule;

rule "slice reports a lost group"
  lanes_reset & !torn_pending & eventq_count[0] < EVENTQ
  & exists i: 0..SENT-1 do i < sent_count & sent[i].lost endexists
==>
  for i: 0..SENT-1 do
    if i < sent_count & sent[i].lost then
      SendGroupEvent(EV_LOST, sent[i].block, sent[i].group);
      stale[sent[i].group] := true;
      if isundefined(ctx_mem[sent[i].group].whole) then
        open[sent[i].group] := false;
      else
        open[sent[i].group] := ctx_mem[sent[i].group].whole & ctx_mem[sent[i].group].open;
      endif;
      for j: 0..SENT-2 do if j >= i then sent[j] := sent[j+1]; endif; endfor;
      undefine sent[SENT-1];
      sent_count := sent_count - 1;
      return;
    endif;
  endfor;
endrule;

rule "det reset falls"
  lanes_reset & !torn_pending
  & forall i: 0..SENT-1 do !(i < sent_count & sent[i].lost) endforall
==>
  lanes_reset := false;
endrule;

-- Planner

ruleset d: slice_t do

  rule "planner takes an event"
    eventq_count[d] > 0
  ==>
    alias e: eventq[d][0] do
      switch e.kind
      case EV_START:
        -- Drop entries of starts that this slice never saw
        while list_count[d] > 0 & lists[d][0].start % SEQ != e.start % SEQ do
          for i: 0..LIST-2 do lists[d][i] := lists[d][i+1]; endfor;
          undefine lists[d][LIST-1];
          list_count[d] := list_count[d] - 1;
        endwhile;
        if list_count[d] > 0 then
          if lists[d][0].start != e.start then
            error "slices gave one number to different frames";
          endif;
          Answer(d, lists[d][0].frame, e.start);
          for i: 0..LIST-2 do lists[d][i] := lists[d][i+1]; endfor;
          undefine lists[d][LIST-1];
          list_count[d] := list_count[d] - 1;
        elsif next_frame < FRAMES then
          Advance(next_frame);
          Answer(d, next_frame, e.start);
          if list_count[1-d] = LIST then
            for i: 0..LIST-2 do lists[1-d][i] := lists[1-d][i+1]; endfor;
            undefine lists[1-d][LIST-1];
            list_count[1-d] := list_count[1-d] - 1;
          endif;
          lists[1-d][list_count[1-d]].start := e.start;
          lists[1-d][list_count[1-d]].frame := next_frame;
          list_count[1-d] := list_count[1-d] + 1;
          next_frame := next_frame + 1;
        endif;
      case EV_COMMIT, EV_CUT:
        if !EPOCH_CHECK | e.epoch = epoch then
          if e.frame >= next_frame then
            error "done event for a frame not yet numbered";
          endif;
          if e.frame <= last_done[d] then
            error "done events out of order";
          endif;
          if e.frame >= next_resolve then
            committed[d][e.frame] := e.kind = EV_COMMIT;
          endif;
          last_done[d] := e.frame;
          if !FULL_INTAKE then last_done[1] := e.frame; endif;
          ResolveReported();
        endif;
      case EV_GROUP_SENT:
        if d = 1 then error "group event from the reduced slice"; endif;
        if !RUN_START_WAITS_ALL then reported[e.group] := true; endif;
      case EV_GROUP_DROPPED:
        GroupEnds(e.block, e.group, false);
        if DROP_SETS_LOST then lost[e.group] := true; endif;
      case EV_WRITTEN_BACK:
        GroupEnds(e.block, e.group, false);
        context[e.group] := true;
      case EV_TORN:
        GroupEnds(e.block, e.group, false);
        context[e.group] := false;
      case EV_LOST:
        GroupEnds(e.block, e.group, true);
        lost[e.group] := true;
      case EV_UNMATCHED:
      endswitch;
    endalias;
    PopEvent(d);
    FreeBlocks();
  endrule;

endruleset;

-- The watchdog declares the due frame missing, and every numbered frame
-- that is still unresolved. Past the last number of the trace it only
-- resolves, and a start that finds no number waits until power-up.
rule "watchdog runs out"
  next_resolve < next_frame | next_frame < FRAMES
==>
  while next_resolve < next_frame do
    Resolve(next_resolve, false);
  endwhile;
  if next_frame < FRAMES then
    if MISS_ADVANCES_RING then Advance(next_frame); endif;
    Resolve(next_frame, false);
    next_frame := next_frame + 1;
  endif;
endrule;

-- Lane 0 scheduler

function Pass(b: block_t): pass_t;
begin
  if !block_empty[b] then
    return PASS_DATA;
  elsif (b = 0 | block_empty[b-1])
        & (!CLEAN_EMPTY_SKIP | (skip_from = GROUPS
           & (!LOST_IS_UNVISITED | forall g: group_t do !lost[g] endforall))) then
    return PASS_SKIP;
  else
    return PASS_CONTEXT;
  endif;
end;

-- A skip waits until no group is owed, because a group of the last pass
-- may still come back lost or dropped.
rule "enter released block"
  GROUP_PATH & sched_block < BLOCKS & !sched_entered
  & block_state[sched_block] != BS_PENDING
  & (!SKIP_WAITS_OWED | Pass(sched_block) != PASS_SKIP
     | forall g: group_t do !owed[g] endforall)
==>
  alias b: sched_block do
    if Pass(b) = PASS_SKIP then
      for g: group_t do
        if open[g] then error "empty-block skip strands an open pulse"; endif;
      endfor;
      sched_block := b + 1;
      FreeBlocks();
    else
      sched_pass := Pass(b);
      sched_entered := true;
      sched_group := 0;
    endif;
  endalias;
endrule;

rule "leave abandoned block"
  sched_block < BLOCKS & sched_entered
  & block_state[sched_block] = BS_ABANDONED & sched_group < GROUPS
==>
  for g: group_t do
    if g >= sched_group then stale[g] := true; endif;
  endfor;
  skip_from := sched_group;
  sched_block := sched_block + 1;
  sched_group := 0;
  sched_entered := false;
  undefine sched_pass;
  FreeBlocks();
endrule;

rule "leave finished block"
  sched_block < BLOCKS & sched_entered & sched_group = GROUPS
==>
  skip_from := GROUPS;
  sched_block := sched_block + 1;
  sched_group := 0;
  sched_entered := false;
  undefine sched_pass;
  FreeBlocks();
endrule;

rule "send group"
  sched_block < BLOCKS & sched_entered & sched_group < GROUPS
  & block_state[sched_block] = BS_LIVE & !slices_reset & cmdq_count < CMDQ
  & (!GATE_CONTEXT | !owed[sched_group])
==>
  alias b: sched_block; g: sched_group do
    alias c: cmdq[cmdq_count] do
      c.block := b;
      c.group := g;
      c.ctx_valid := context[g];
      c.restart := g >= skip_from | lost[g];
      c.data := sched_pass = PASS_DATA;
      for o: offset_t do c.mask[o] := c.data & block_mask[b][o]; endfor;
      c.epoch := epoch;
      if c.ctx_valid & c.restart != stale[g] then
        error "restart flag differs from the groups the lane missed";
      endif;
    endalias;
    cmdq_count := cmdq_count + 1;
    stale[g] := false;
    open[g] := sched_pass = PASS_DATA;
    owed[g] := true;
    reported[g] := false;
    lost[g] := false;
    outstanding[b] := outstanding[b] + 1;
    g := g + 1;
  endalias;
endrule;

-- Without the group path both lanes pass blocks together
rule "lanes pass a block"
  !GROUP_PATH & sched_block < next_release
==>
  sched_block := sched_block + 1;
  other_block := other_block + 1;
  FreeBlocks();
endrule;

-- Lane 1 only passes blocks, in order
rule "lane 1 passes a block"
  GROUP_PATH & other_block < next_release
==>
  other_block := other_block + 1;
  FreeBlocks();
endrule;

-- Resets and run start

-- The planner sees the sdram reset in the step in which it rises. Commands
-- that it would send before it notices are lost in the closed queue.
rule "sdram reset rises"
  sdram_reset_spare & !slices_reset
==>
  sdram_reset_spare := false;
  slices_reset := true;
  ResetSlices();
  lanes_reset := false;
  if lane_busy then lane_group.stale := true; endif;
  ForgetContexts();
  for b: block_t do
    if block_state[b] = BS_LIVE then block_state[b] := BS_ABANDONED; endif;
  endfor;
  for s: slot_t do valid[s] := false; endfor;
  for d: slice_t do
    undefine lists[d];
    list_count[d] := 0;
  endfor;
  for g: group_t do
    owed[g] := false;
    reported[g] := false;
    context[g] := false;
    lost[g] := false;
    open[g] := false;
  endfor;
endrule;

rule "sdram reset falls"
  slices_reset
==>
  slices_reset := false;
endrule;

-- The run start is issued only while the lane holds no group.
rule "run start"
  run_start_spare & !slices_reset & !lane_busy
  & forall g: group_t do
      !owed[g] | (!RUN_START_WAITS_ALL & reported[g])
    endforall
==>
  run_start_spare := false;
  epoch := !epoch;
  ClearRun();
  ForgetContexts();
endrule;

-- Power up again once the trace has used its frames and everything drained
rule "power-up"
  next_frame = FRAMES & next_resolve = FRAMES & !slices_reset
  & cmdq_count = 0 & !buffer_full
  & sent_count = 0 & !lane_busy & !lanes_reset
  & eventq_count[0] = 0 & eventq_count[1] = 0
  & (pixq_count[0] = 0 | intake[0] = IN_WAIT) & (pixq_count[1] = 0 | intake[1] = IN_WAIT)
  & (sched_block = BLOCKS | (!sched_entered & block_state[sched_block] = BS_PENDING))
==>
  PowerUp();
endrule;

invariant "live blocks own their valid slots"
  forall b: block_t do
    block_state[b] = BS_LIVE ->
      forall o: offset_t do
        block_mask[b][o] ->
          (mem[Slot(b * STEP + o)] = b * STEP + o & mem_epoch[Slot(b * STEP + o)] = epoch)
      endforall
  endforall;

-- The planner keeps two block descriptors
invariant "at most two blocks are live"
  (forall b: block_t do block_state[b] = BS_LIVE endforall) = false;
