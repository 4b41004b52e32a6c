-- Corner-turn ring ownership protocol

-- One frame stands for one tile. A block is three committed tiles and one
-- lookahead tile as in the real ring, but the ring has seven tiles instead of
-- eight, the smallest count at which two blocks are live at once and the
-- writer can still reach the older one.
const
  SLOTS: 7;
  STEP: 3;
  SPAN: 4;
  GROUPS: 2;
  FRAMES: 11;
  BLOCKS: 3;
  QDEPTH: 1;
  LANEQ: 1;
  CHANGES: 3;
  GATE_CONTEXT: true;
  CLEAN_EMPTY_SKIP: true;
  MISS_ADVANCES_RING: true;

type
  frame_t: 0..FRAMES-1;
  fcount_t: 0..FRAMES;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  bcount_t: 0..BLOCKS;
  group_t: 0..GROUPS-1;
  gcount_t: 0..GROUPS;
  lane_t: 0..0;
  offset_t: 0..SPAN-1;
  lq_t: 0..LANEQ;

  -- slot contents: a frame number, or NEVER and WRITING
  tag_t: -2..FRAMES-1;

  marker_kind_t: enum { MK_START, MK_COMMIT, MK_MISS };
  marker_t: record
    kind: marker_kind_t;
    frame: frame_t;
  end;

  block_state_t: enum { BS_PENDING, BS_LIVE, BS_ABANDONED, BS_FREE };
  pass_t: enum { PASS_DATA, PASS_CONTEXT, PASS_SKIP };

  group_msg_t: record
    block: block_t;
    group: group_t;
    ctx_valid: boolean;
    ctx_version: bcount_t;
    restart: boolean;
    data_ok: boolean;
  end;

  wb_msg_t: record
    block: block_t;
    group: group_t;
  end;

const
  NEVER: -1;
  WRITING: -2;

var
  -- sensor side and intake
  next_frame: fcount_t;
  frame_open: boolean;
  abort_spare: boolean;
  sensor_stopped: boolean;
  sensor_changes: 0..CHANGES;
  queue: array[0..QDEPTH-1] of marker_t;
  queue_count: 0..QDEPTH;

  -- ring state
  mem: array[slot_t] of tag_t;
  valid: array[slot_t] of boolean;
  next_release: bcount_t;
  block_state: array[block_t] of block_state_t;
  block_mask: array[block_t] of array[offset_t] of boolean;
  block_empty: array[block_t] of boolean;

  -- engine, per lane
  sched_block: array[lane_t] of bcount_t;
  sched_group: array[lane_t] of gcount_t;
  sched_pass: array[lane_t] of pass_t;
  sched_entered: array[lane_t] of boolean;
  sent: array[lane_t] of array[block_t] of gcount_t;
  written_back: array[lane_t] of array[block_t] of gcount_t;
  skip_from: array[lane_t] of gcount_t;
  ctx_valid: array[lane_t] of array[group_t] of boolean;
  ctx_mem: array[lane_t] of array[group_t] of bcount_t;

  -- detector lanes and their streams
  lane_in: array[lane_t] of array[0..LANEQ-1] of group_msg_t;
  lane_in_count: array[lane_t] of lq_t;
  lane_wb: array[lane_t] of array[0..LANEQ-1] of wb_msg_t;
  lane_wb_count: array[lane_t] of lq_t;
  lane_last: array[lane_t] of array[group_t] of bcount_t;
  lane_seen_block: array[lane_t] of bcount_t;
  lane_seen_group: array[lane_t] of gcount_t;

  -- the other lane, reduced to the blocks it has finished
  other_done: array[block_t] of boolean;

  -- ghosts
  stale: array[lane_t] of array[group_t] of boolean;
  open: array[lane_t] of array[group_t] of boolean;

  -- one reset per trace keeps the graph finite and deadlocks visible
  reset_spare: boolean;

-- Clear the sdram domain
procedure ResetEngine();
begin
  next_frame := 0;
  frame_open := false;
  abort_spare := true;
  sensor_stopped := false;
  sensor_changes := CHANGES;
  undefine queue;
  queue_count := 0;
  -- Forget old slot contents. A block can only mark a slot valid after a new
  -- commit, and a stale tag could only hide a bad read.
  for s: slot_t do
    valid[s] := false;
    mem[s] := NEVER;
  endfor;
  next_release := 0;
  for b: block_t do
    block_state[b] := BS_PENDING;
    other_done[b] := false;
    undefine block_mask[b];
    undefine block_empty[b];
  endfor;
  for l: lane_t do
    sched_block[l] := 0;
    sched_group[l] := 0;
    undefine sched_pass[l];
    sched_entered[l] := false;
    for b: block_t do
      sent[l][b] := 0;
      written_back[l][b] := 0;
    endfor;
    skip_from[l] := GROUPS;
    for g: group_t do
      ctx_valid[l][g] := false;
      undefine ctx_mem[l][g];
      stale[l][g] := false;
      open[l][g] := false;
      lane_last[l][g] := 0;
    endfor;

    -- The crossing FIFOs reset as a unit with the engine.
    undefine lane_in[l];
    lane_in_count[l] := 0;
    undefine lane_wb[l];
    lane_wb_count[l] := 0;
    lane_seen_block[l] := BLOCKS;
    undefine lane_seen_group[l];
  endfor;
end;

procedure Push(kind: marker_kind_t; frame: frame_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].frame := frame;
  queue_count := queue_count + 1;
end;

procedure PopMarker();
begin
  for i: 0..QDEPTH-1 do
    if i + 1 < QDEPTH then queue[i] := queue[i+1]; endif;
  endfor;
  undefine queue[QDEPTH-1];
  queue_count := queue_count - 1;
end;

function SlotOf(frame: frame_t): slot_t;
begin
  return frame % SLOTS;
end;

-- Abandon every live block that still holds the slot of this frame
procedure Advance(frame: frame_t);
begin
  for b: block_t do
    if block_state[b] = BS_LIVE & frame >= b * STEP + SLOTS then
      block_state[b] := BS_ABANDONED;
    endif;
  endfor;
end;

-- Resolve a frame and release the block that it completes
procedure Resolve(frame: frame_t; committed: boolean);
var any: boolean;
begin
  valid[SlotOf(frame)] := committed;
  if next_release < BLOCKS & frame = next_release * STEP + SPAN - 1 then
    any := false;
    for o: offset_t do
      block_mask[next_release][o] := valid[SlotOf(next_release * STEP + o)];
      any := any | valid[SlotOf(next_release * STEP + o)];
    endfor;
    block_empty[next_release] := !any;
    block_state[next_release] := BS_LIVE;
    next_release := next_release + 1;
  endif;
end;

startstate "power-up"
  reset_spare := true;
  ResetEngine();
endstartstate;

-- Sensor side

-- The sensor runs and stops at most CHANGES times per run. Missing frames
-- come in stretches, and isolated misses are covered by short stretches.
rule "sensor stops"
  !frame_open & !sensor_stopped & sensor_changes > 0
==>
  sensor_stopped := true;
  sensor_changes := sensor_changes - 1;
endrule;

rule "sensor starts"
  !frame_open & sensor_stopped & sensor_changes > 0
==>
  sensor_stopped := false;
  sensor_changes := sensor_changes - 1;
endrule;

rule "frame start"
  !sensor_stopped & !frame_open & next_frame < FRAMES & queue_count < QDEPTH
==>
  Push(MK_START, next_frame);
  frame_open := true;
endrule;

rule "frame end"
  frame_open & queue_count < QDEPTH
==>
  Push(MK_COMMIT, next_frame);
  frame_open := false;
  next_frame := next_frame + 1;
endrule;

-- One abort per run. A second one adds nothing that a missing frame after
-- a committed one does not already cover.
rule "frame abort"
  frame_open & abort_spare & queue_count < QDEPTH
==>
  abort_spare := false;
  Push(MK_MISS, next_frame);
  frame_open := false;
  next_frame := next_frame + 1;
endrule;

rule "watchdog declares frame missing"
  sensor_stopped & !frame_open & next_frame < FRAMES & queue_count < QDEPTH
==>
  Push(MK_MISS, next_frame);
  next_frame := next_frame + 1;
endrule;

-- Ring manager, markers in write order

rule "marker at head of write queue"
  queue_count > 0
==>
  alias m: queue[0] do
    switch m.kind
    case MK_START:
      -- The writer never waits. A live block holding the slot is abandoned.
      Advance(m.frame);
      mem[SlotOf(m.frame)] := WRITING;
    case MK_COMMIT:
      if mem[SlotOf(m.frame)] != WRITING then
        error "commit without a frame start";
      endif;
      mem[SlotOf(m.frame)] := m.frame;
      Resolve(m.frame, true);
    case MK_MISS:
      if MISS_ADVANCES_RING then Advance(m.frame); endif;
      Resolve(m.frame, false);
    endswitch;
  endalias;
  PopMarker();
endrule;

-- Engine scheduler per lane

ruleset l: lane_t do

  rule "enter released block"
    sched_block[l] < BLOCKS & !sched_entered[l]
    & block_state[sched_block[l]] != BS_PENDING
  ==>
    alias b: sched_block[l] do
      if !block_empty[b] then
        sched_pass[l] := PASS_DATA;
      elsif (b = 0 | block_empty[b-1]) & (!CLEAN_EMPTY_SKIP | skip_from[l] = GROUPS) then
        sched_pass[l] := PASS_SKIP;
      else
        sched_pass[l] := PASS_CONTEXT;
      endif;
      if sched_pass[l] = PASS_SKIP then
        for g: group_t do
          if open[l][g] then error "empty-block skip strands an open pulse"; endif;
        endfor;
        sched_block[l] := b + 1;
        undefine sched_pass[l];
      else
        sched_entered[l] := true;
        sched_group[l] := 0;
      endif;
    endalias;
  endrule;

  rule "leave abandoned block"
    sched_block[l] < BLOCKS & sched_entered[l]
    & block_state[sched_block[l]] = BS_ABANDONED & sched_group[l] < GROUPS
  ==>
    for g: group_t do
      if g >= sched_group[l] then stale[l][g] := true; endif;
    endfor;
    skip_from[l] := sched_group[l];
    sched_block[l] := sched_block[l] + 1;
    sched_group[l] := 0;
    sched_entered[l] := false;
    undefine sched_pass[l];
  endrule;

  rule "leave finished block"
    sched_block[l] < BLOCKS & sched_entered[l] & sched_group[l] = GROUPS
  ==>
    skip_from[l] := GROUPS;
    sched_block[l] := sched_block[l] + 1;
    sched_group[l] := 0;
    sched_entered[l] := false;
    undefine sched_pass[l];
  endrule;

  -- A group read is one step here. The order of reads against writes on a
  -- port is left to the pipeline model.
  rule "send group"
    sched_block[l] < BLOCKS & sched_entered[l]
    & sched_group[l] < GROUPS & block_state[sched_block[l]] = BS_LIVE
    & lane_in_count[l] < LANEQ
    & (!GATE_CONTEXT | forall p: block_t do
         !(p < sched_block[l] & sched_group[l] < sent[l][p]
           & sched_group[l] >= written_back[l][p])
       endforall)
  ==>
    alias b: sched_block[l]; g: sched_group[l] do
      alias m: lane_in[l][lane_in_count[l]] do
        m.block := b;
        m.group := g;
        m.data_ok := true;
        for o: offset_t do
          if sched_pass[l] = PASS_DATA & block_mask[b][o]
             & mem[SlotOf(b * STEP + o)] != b * STEP + o then
            m.data_ok := false;
          endif;
        endfor;
        m.ctx_valid := ctx_valid[l][g];
        if ctx_valid[l][g] then
          m.ctx_version := ctx_mem[l][g];
        else
          m.ctx_version := 0;
        endif;
        m.restart := g >= skip_from[l];
      endalias;
      lane_in_count[l] := lane_in_count[l] + 1;
      if (g >= skip_from[l]) != stale[l][g] then
        error "restart flag differs from the skipped-group mark";
      endif;
      stale[l][g] := false;
      open[l][g] := !block_empty[b];
      sent[l][b] := sent[l][b] + 1;
      g := g + 1;
    endalias;
  endrule;

  rule "write-back arrives"
    lane_wb_count[l] > 0
  ==>
    alias m: lane_wb[l][0]; b: lane_wb[l][0].block; g: lane_wb[l][0].group do
      if g != written_back[l][b] | g >= sent[l][b] then
        error "unexpected context write-back";
      endif;
      ctx_mem[l][g] := b + 1;
      ctx_valid[l][g] := true;
      written_back[l][b] := written_back[l][b] + 1;
    endalias;
    for i: 0..LANEQ-1 do if i + 1 < LANEQ then lane_wb[l][i] := lane_wb[l][i+1]; endif; endfor;
    undefine lane_wb[l][LANEQ-1];
    lane_wb_count[l] := lane_wb_count[l] - 1;
  endrule;

  -- Detector lane
  rule "lane takes group"
    lane_in_count[l] > 0 & lane_wb_count[l] < LANEQ
  ==>
    alias m: lane_in[l][0] do
      if !m.data_ok then
        error "lane received samples of an overwritten frame";
      endif;
      if lane_seen_block[l] != BLOCKS
         & !(m.block > lane_seen_block[l]
             | (m.block = lane_seen_block[l] & m.group > lane_seen_group[l])) then
        error "groups out of order";
      endif;
      if m.ctx_valid != (lane_last[l][m.group] != 0) then
        error "context-valid flag differs from write-back history";
      endif;
      if m.ctx_valid & m.ctx_version != lane_last[l][m.group] then
        error "context read before its latest write-back";
      endif;
      lane_seen_block[l] := m.block;
      lane_seen_group[l] := m.group;
      lane_last[l][m.group] := m.block + 1;
      lane_wb[l][lane_wb_count[l]].block := m.block;
      lane_wb[l][lane_wb_count[l]].group := m.group;
      lane_wb_count[l] := lane_wb_count[l] + 1;
    endalias;
    for i: 0..LANEQ-1 do if i + 1 < LANEQ then lane_in[l][i] := lane_in[l][i+1]; endif; endfor;
    undefine lane_in[l][LANEQ-1];
    lane_in_count[l] := lane_in_count[l] - 1;
  endrule;

endruleset;

-- Free a block when both lanes have written back every group sent
ruleset b: block_t do
  rule "other lane finishes block"
    block_state[b] != BS_PENDING & !other_done[b]
  ==>
    other_done[b] := true;
  endrule;

  rule "free block"
    block_state[b] = BS_LIVE
    & forall l: lane_t do
        sched_block[l] > b & written_back[l][b] = sent[l][b]
      endforall
    & other_done[b]
  ==>
    block_state[b] := BS_FREE;
  endrule;
endruleset;

-- Resets and run restart
rule "sdram domain reset"
  reset_spare
==>
  reset_spare := false;
  ResetEngine();
endrule;

rule "run start after the last block"
  next_frame = FRAMES & !frame_open & queue_count = 0
  & forall l: lane_t do sched_block[l] = BLOCKS & lane_in_count[l] = 0
      & lane_wb_count[l] = 0 endforall
==>
  ResetEngine();
endrule;

invariant "live blocks own their valid slots"
  forall b: block_t do
    block_state[b] = BS_LIVE ->
      forall o: offset_t do
        block_mask[b][o] -> mem[SlotOf(b * STEP + o)] = b * STEP + o
      endforall
  endforall;

invariant "a block is released only after its last frame resolves"
  forall b: block_t do
    block_state[b] != BS_PENDING -> b < next_release
  endforall;

-- The engine keeps two block descriptors
invariant "at most two blocks are live"
  (forall b: block_t do block_state[b] = BS_LIVE endforall) = false;
