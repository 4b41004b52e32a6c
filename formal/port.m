-- Slice port, cycle by cycle

-- One device port, two groups, and a writer whose next frame lands on their
-- slots, so W reaches the groups' overwrite limit. The second group has only
-- its first frame valid, so its first read is also its last.
const
  GROUPS: 2;
  SPAN: 2;
  WB_BURSTS: 2;
  BURST_WORDS: 2;
  -- The executor compares its last read with a copy of W one cycle late.
  VIEW_LATE: false;
  -- The frame marker is popped with the first write burst of its frame
  -- instead of a cycle ahead of it.
  WRITE_WITH_POP: false;
  -- A command may be loaded on the edge that accepts the one before it.
  BACK_TO_BACK: false;

type
  group_t: 0..GROUPS;
  index_t: 0..SPAN;
  slot_t: 0..SPAN-1;
  burst_t: 0..WB_BURSTS;
  words_t: 0..BURST_WORDS;

  tag_t: enum { OLD, NEW };
  writer_t: enum { W_BEFORE, W_WRITE, W_DONE };
  command_t: enum { C_NONE, C_READ, C_WRITE, C_WB };

var
  -- ring slots and the written frame W, true once it reaches the limit
  slot: array[slot_t] of tag_t;
  written: boolean;
  written_seen: boolean;

  -- write queue
  writer: writer_t;
  write_slot: slot_t;

  -- command register and write stage
  command: command_t;
  command_slot: slot_t;
  stage: words_t;
  stage_wb: boolean;
  stage_last: boolean;

  -- group executor and its read slot
  group: group_t;
  filled: index_t;
  issued: index_t;
  read_full: boolean;
  read_index: slot_t;
  tainted: boolean;

  -- context write-back of one group
  wb_burst: burst_t;
  wb_words: 0..WB_BURSTS*BURST_WORDS;
  written_back: boolean;

function Reads(g: group_t): index_t;
begin
  if g = GROUPS - 1 then return 1; else return SPAN; endif;
end;

procedure Reset();
begin
  for s: slot_t do slot[s] := OLD; endfor;
  written := false;
  written_seen := false;
  writer := W_BEFORE;
  write_slot := 0;
  command := C_NONE;
  undefine command_slot;
  stage := 0;
  stage_wb := false;
  stage_last := false;
  group := 0;
  filled := 0;
  issued := 0;
  read_full := false;
  undefine read_index;
  tainted := false;
  wb_burst := 0;
  wb_words := 0;
  written_back := false;
end;

startstate "reset"
  Reset();
endstartstate;

-- One clock edge. The environment chooses whether the frame marker reaches
-- the head of the write queue, whether pixel data waits behind it, whether
-- the controller accepts the presented command and pulls a stage word, and
-- whether the lane offers a write-back burst.
ruleset pop_now: boolean; pixel_data: boolean; ready: boolean; pull: boolean;
        wb_offer: boolean do
  rule "clock"
    !(pop_now & (writer != W_BEFORE | WRITE_WITH_POP))
    & !(pixel_data & writer = W_DONE)
    & !(wb_offer & wb_burst = WB_BURSTS)
    & !(pull & (stage = 0 | command = C_WRITE | command = C_WB))
  ==>
  var
    was_empty: boolean;
    view: boolean;
    closing: boolean;
  begin
    was_empty := command = C_NONE;
    if VIEW_LATE then view := written_seen; else view := written; endif;
    written_seen := written;

    -- Pop the frame marker, which sets W
    if pop_now then
      written := true;
      writer := W_WRITE;
    endif;

    -- Accept the presented command
    closing := false;
    if ready & command != C_NONE then
      switch command
      case C_READ:
        if slot[command_slot] = NEW then tainted := true; endif;
        issued := issued + 1;
        closing := issued = Reads(group);
      case C_WRITE:
        if writer = W_BEFORE then
          written := true;
          writer := W_WRITE;
        endif;
        slot[command_slot] := NEW;
        if command_slot = SPAN - 1 then
          writer := W_DONE;
        else
          write_slot := command_slot + 1;
        endif;
      case C_WB:
        wb_burst := wb_burst + 1;
      endswitch;
      command := C_NONE;
      undefine command_slot;
    endif;

    -- Drop or pass the group on the edge that accepts its last read
    if closing then
      if !view & tainted then
        error "read of an overwritten slot passed to the lane";
      endif;
      group := group + 1;
      filled := 0;
      issued := 0;
      tainted := false;
    endif;

    -- Send WRITTEN_BACK when the stage gives up the last word
    if pull then
      stage := stage - 1;
      if stage_wb then wb_words := wb_words + 1; endif;
      if stage = 0 & stage_last then
        written_back := true;
        stage_last := false;
      endif;
    endif;

    -- Load an empty command register. Pixel writes come first, then
    -- write-backs, then reads, and a write needs an empty stage.
    if was_empty | (BACK_TO_BACK & command = C_NONE) then
      if pixel_data & stage = 0 & !pull
         & (writer = W_WRITE | (writer = W_BEFORE & WRITE_WITH_POP)) then
        command := C_WRITE;
        command_slot := write_slot;
        stage := BURST_WORDS;
        stage_wb := false;
      elsif wb_offer & stage = 0 & !pull then
        command := C_WB;
        stage := BURST_WORDS;
        stage_wb := true;
        stage_last := wb_burst = WB_BURSTS - 1;
      elsif read_full then
        command := C_READ;
        command_slot := read_index;
        read_full := false;
        undefine read_index;
      endif;
    endif;

    -- Fill the read slot for a later cycle
    if !read_full & group < GROUPS & !closing & filled < Reads(group) then
      read_full := true;
      read_index := filled;
      filled := filled + 1;
    endif;

    -- Begin the next block once everything has drained
    if group = GROUPS & writer = W_DONE & written_back & command = C_NONE then
      Reset();
    endif;
  endrule;
endruleset;

-- A reset can land between any two edges, also inside a write-back.
rule "sdram domain reset"
  writer != W_BEFORE | group > 0 | filled > 0 | wb_burst > 0 | command != C_NONE
==>
  Reset();
endrule;

invariant "WRITTEN_BACK only after the last word was taken"
  written_back -> wb_words = WB_BURSTS * BURST_WORDS;

invariant "W is set ahead of every write of its frame"
  forall s: slot_t do slot[s] = NEW -> written endforall;
