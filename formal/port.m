-- Corner-turn scheduler and SDRAM port, cycle by cycle

-- One device port, one live block whose two groups read two slots each, and
-- a writer whose next frame start lands on the first of those slots.
const
  GROUPS: 2;
  SPAN: 2;
  WB_BURSTS: 2;
  -- The taint reads the block flag in the cycle after the accept, which
  -- holds the block state of the accept cycle itself.
  VIEW_LATE: false;
  WRITE_WITH_POP: false;

type
  group_t: 0..GROUPS-1;
  gcount_t: 0..GROUPS;
  index_t: 0..SPAN;
  burst_t: 0..WB_BURSTS;
  slot_t: 0..SPAN-1;

  tag_t: enum { OLD, NEW };
  writer_t: enum { W_BEFORE, W_WRITE, W_DONE };
  command_t: enum { C_NONE, C_READ, C_WRITE, C_WB };

var
  -- tables
  slot: array[slot_t] of tag_t;
  live: boolean;
  live_seen: boolean;
  ctx_valid: array[group_t] of boolean;

  -- writer
  writer: writer_t;
  write_slot: slot_t;

  -- scheduler, its read slot and its own copy of the block state
  group: gcount_t;
  filled: index_t;
  issued: index_t;
  read_slot: boolean;
  held: boolean;
  tainted: boolean;
  live_sched: boolean;

  -- context write-back of group 0 from the lane
  wb_burst: burst_t;

  -- port

startstate "reset"
  for s: slot_t do slot[s] := OLD; endfor;
  live := true;
  live_seen := true;
  for g: group_t do ctx_valid[g] := false; endfor;
  writer := W_BEFORE;
  write_slot := 0;
  group := 0;
  filled := 0;
  issued := 0;
  read_slot := false;
  held := false;
  tainted := false;
  live_sched := true;
  wb_burst := 0;
endstartstate;

-- One clock edge. The environment chooses whether the writer's frame start
-- reaches the head of its queue, whether a burst of pixel data is waiting
-- behind it, whether the controller is ready, and whether the lane offers a
-- write-back burst.
ruleset start_now: boolean; ready: boolean; wb_offer: boolean; pixel_data: boolean do
  rule "clock"
    !(start_now & writer != W_BEFORE)
    & !(wb_offer & wb_burst = WB_BURSTS)
    & !(pixel_data & writer = W_DONE)
  ==>
  var
    next_live: boolean;
    grant: command_t;
    want_read: boolean;
    view: boolean;
  begin
    -- Register the frame start barrier. Abandon the block if it holds slot 0.
    next_live := live;
    if start_now then
      next_live := false;
    endif;

    -- Choose the command presented this cycle. A held read stays presented
    -- until it is accepted, and pixel writes come before reads otherwise.
    -- A read comes from the slot that the scheduler filled in an earlier
    -- cycle, with its own view of the block, which is a cycle later still.
    if VIEW_LATE then view := live_seen; else view := live; endif;
    want_read := group < GROUPS & filled < SPAN & live_sched & !read_slot;
    if held then
      grant := C_READ;
    elsif pixel_data & (writer = W_WRITE | (WRITE_WITH_POP & start_now)) then
      grant := C_WRITE;
    elsif wb_offer & wb_burst < WB_BURSTS then
      grant := C_WB;
    elsif read_slot then
      grant := C_READ;
      read_slot := false;
    else
      grant := C_NONE;
    endif;

    -- Accept the command when the controller is ready
    if ready & grant != C_NONE then
      switch grant
      case C_READ:
        tainted := tainted | !view;
        if slot[issued] = NEW & view then
          error "read of an overwritten slot counted as good";
        endif;
        issued := issued + 1;
        held := false;
      case C_WRITE:
        if live & !start_now then
          error "writer overwrote a slot of a live block";
        endif;
        slot[write_slot] := NEW;
        if write_slot = SPAN - 1 then
          writer := W_DONE;
        else
          write_slot := write_slot + 1;
        endif;
      case C_WB:
        wb_burst := wb_burst + 1;
        if wb_burst = WB_BURSTS then
          ctx_valid[0] := true;
        endif;
      endswitch;
    elsif grant = C_READ then
      held := true;
    endif;

    -- Fill the slot for the next cycle
    if want_read then
      read_slot := true;
      filled := filled + 1;
    endif;

    -- Close the group when its last read has been accepted
    if group < GROUPS & issued = SPAN then
      if !tainted & live_sched then
        group := group + 1;
      else
        group := GROUPS;
      endif;
      if group < GROUPS then issued := 0; filled := 0; endif;
      tainted := false;
    endif;

    -- Start writing after the barrier
    if start_now & writer = W_BEFORE then
      writer := W_WRITE;
    endif;

    live_sched := live_seen;
    live_seen := live;
    live := next_live;

    -- Begin the next block once everything has drained
    if group = GROUPS & writer = W_DONE & wb_burst = WB_BURSTS then
      for s: slot_t do slot[s] := OLD; endfor;
      live := true;
      live_seen := true;
      live_sched := true;
      writer := W_BEFORE;
      write_slot := 0;
      group := 0;
      filled := 0;
      issued := 0;
      wb_burst := 0;
      ctx_valid[0] := false;
    endif;
  endrule;
endruleset;

-- A reset can land between any two edges, also inside a write-back.
rule "sdram domain reset"
  wb_burst > 0 | writer != W_BEFORE | group > 0 | issued > 0 | filled > 0
==>
  live := true;
  live_seen := true;
  live_sched := true;
  for g: group_t do ctx_valid[g] := false; endfor;
  writer := W_BEFORE;
  write_slot := 0;
  for s: slot_t do slot[s] := OLD; endfor;
  group := 0;
  filled := 0;
  issued := 0;
  read_slot := false;
  held := false;
  tainted := false;
  wb_burst := 0;
endrule;

invariant "context-valid only after a whole write-back"
  ctx_valid[0] -> wb_burst = WB_BURSTS;

