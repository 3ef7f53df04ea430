-- Queue table, stores, free list, enqueue and dequeue of the queue manager, cycle by cycle.

const
  LLID_COUNT: 2;
  CELL_COUNT: 4;
  WORDS: 4;                              -- words per cell, one bank each
  QUEUES: 6;                             -- four banks, links, descriptors
  LINK_QUEUE: 4;
  DESC_QUEUE: 5;
  QUEUE_DEPTH: 2;                        -- bank 0; banks 1 to 3, links and descriptors hold one
  CONTEXT_COUNT: 3;
  IN_FLIGHT: 8;
  PIPE_DEPTH: 3;                         -- read request to usable link or descriptor
  BAD_LLID: 0;
  DISABLED_LLID: 1;
  TOGGLES: 2;                            -- one disable and one enable in a run
  BAD_FRAMES: false;                     -- bad frames instead of the disable

type
  llid_t: 0..LLID_COUNT-1;
  cell_t: 0..CELL_COUNT-1;
  bank_t: 0..WORDS-1;
  word_t: 0..WORDS;                      -- frames of 4 or 5 words, 1 or 2 cells
  last_t: WORDS-1..WORDS;
  cells_t: 1..2;
  queue_t: 0..QUEUES-1;
  depth_t: 0..QUEUE_DEPTH;
  entry_t: 0..QUEUE_DEPTH-1;
  marker_t: 0..3;
  context_t: 0..CONTEXT_COUNT-1;
  frames_t: 0..CELL_COUNT;
  flight_t: 0..IN_FLIGHT-1;
  flight_count_t: 0..IN_FLIGHT;
  pipe_t: 0..PIPE_DEPTH-1;

  tag_t: record                          -- frame identity carried as data
    llid: llid_t;
    id: boolean;
  end;

  descriptor_t: record
    tag: tag_t;
    last: last_t;
    second: cell_t;
  end;

  bank_entry_t: record
    cell: cell_t;
    tag: tag_t;
  end;

  link_entry_t: record
    cell: cell_t;
    next: cell_t;
  end;

  descriptor_entry_t: record
    cell: cell_t;
    descriptor: descriptor_t;
  end;

  bank_write_t: record
    valid: boolean;
    bank: bank_t;
    entry: bank_entry_t;
  end;

  link_write_t: record
    valid: boolean;
    entry: link_entry_t;
  end;

  descriptor_write_t: record
    valid: boolean;
    entry: descriptor_entry_t;
  end;

  pending_t: record
    valid: boolean;
    llid: llid_t;
    first: cell_t;
    context: context_t;
    disabled: boolean;
    armed: boolean;
    marker: array [queue_t] of marker_t;
    check: tag_t;
  end;

  frame_t: record                        -- popped frame in the dequeue
    valid: boolean;
    llid: llid_t;
    first: cell_t;
    drain: boolean;
    tag: boolean;                        -- matches the frame to its descriptor read
    desc_known: boolean;
    last: last_t;
    second: cell_t;
    check: tag_t;
  end;

  bank_read_t: record
    valid: boolean;
    bank: bank_t;
    cell: cell_t;
    check: tag_t;
  end;

  refresh_stage_t: record
    valid: boolean;
    llid: llid_t;
    head: cell_t;
  end;

  descriptor_stage_t: record
    valid: boolean;
    tag: boolean;
    descriptor: descriptor_t;
  end;

  flight_entry_t: record
    drain: boolean;
    done: boolean;
  end;

  owner_t: enum { OWNER_FREE, OWNER_PREFETCH, OWNER_RECEIVE, OWNER_QUEUE };

  state_t: record
    -- FREE LIST
    bitmap: array [cell_t] of boolean;   -- free and not prefetched
    slot0_valid: boolean;
    slot0: cell_t;
    slot1_valid: boolean;
    slot1: cell_t;
    group_any: boolean;                  -- summary of the last cycle
    group_two: boolean;
    group_taken: boolean;

    -- ENQUEUE
    frame_open: boolean;
    frame_llid: llid_t;
    frame_last: last_t;
    word: word_t;
    frame_first: cell_t;
    frame_second: cell_t;
    frame_cell: cell_t;
    frame_cells: cells_t;
    frame_disabled: boolean;
    frame_context: context_t;
    frame_tag: tag_t;
    inbound_due: boolean;
    frame_id: boolean;
    pending: array [0..1] of pending_t;
    outstanding: array [queue_t] of marker_t;
    commit_busy: boolean;
    commit: boolean;
    commit_llid: llid_t;
    commit_first: cell_t;
    commit_check: tag_t;
    bank_write: bank_write_t;
    link_write: link_write_t;
    desc_write: descriptor_write_t;
    context_bitmap: array [context_t] of array [cell_t] of boolean;
    mark_valid: boolean;
    mark_cell: cell_t;
    mark_context: context_t;
    release_context: array [context_t] of boolean;

    -- STORES
    bank_queue: array [bank_t] of array [entry_t] of bank_entry_t;
    bank_count: array [bank_t] of depth_t;
    bank_done: array [bank_t] of boolean;
    bank_read: bank_read_t;
    link_queue: array [entry_t] of link_entry_t;
    link_count: depth_t;
    link_done: boolean;
    desc_queue: array [entry_t] of descriptor_entry_t;
    desc_count: depth_t;
    desc_done: boolean;
    refresh_pipe: array [pipe_t] of refresh_stage_t;
    desc_pipe: array [pipe_t] of descriptor_stage_t;

    -- QUEUE TABLE AND SCHEDULER
    count: array [llid_t] of frames_t;
    head: array [llid_t] of cell_t;
    tail: array [llid_t] of cell_t;
    refresh: array [llid_t] of boolean;
    pop_valid: boolean;
    pop_llid: llid_t;
    pop_first: cell_t;
    pop_drain: boolean;
    pop_check: tag_t;
    eligible: array [llid_t] of boolean;
    grant_delayed: array [llid_t] of boolean;
    grant: boolean;
    grant_llid: llid_t;
    above: array [llid_t] of boolean;
    frame_credit: flight_count_t;
    next_credit: boolean;

    -- DEQUEUE
    pop_tag: boolean;
    next_frame: frame_t;
    current: frame_t;
    tx_word: word_t;
    cell_now: cell_t;
    release_valid: boolean;
    release_cell: cell_t;
    next_free: boolean;
    retire: boolean;
    flight: array [flight_t] of flight_entry_t;
    flight_count: flight_count_t;
    done_credit: flight_count_t;
    builder_owed: flight_count_t;        -- frames sent, frame_done not yet given

    -- REGISTERS
    enable: array [llid_t] of boolean;
    toggles_left: 0..TOGGLES;
    held: boolean;                       -- deq_hold from reset until one release
  end;

var
  s: state_t;

  -- CHECKER STATE
  bank: array [bank_t] of array [cell_t] of tag_t;
  link: array [cell_t] of cell_t;
  descriptor: array [cell_t] of descriptor_t;
  owner: array [cell_t] of owner_t;
  order: array [llid_t] of array [0..CELL_COUNT-1] of tag_t;
  order_count: array [llid_t] of frames_t;

-- CHECKER PROCEDURES
procedure move_owner(c: cell_t; from: owner_t; into: owner_t);
begin
  if owner[c] != from then
    error "cell moved from a unit that does not own it";
  end;
  owner[c] := into;
end;

procedure check_tag(t: tag_t; expected: tag_t);
begin
  if t.llid != expected.llid | t.id != expected.id then
    error "read returns another frame's data";
  end;
end;

-- A stale write that reaches a free or prefetched cell is dropped, since the
-- cell's next owner writes it before any read.
function idle_cell(c: cell_t): boolean;
begin
  return owner[c] = OWNER_FREE | owner[c] = OWNER_PREFETCH;
end;

function lowest_free(bitmap: array [cell_t] of boolean): cell_t;
begin
  for x: cell_t do
    if bitmap[x] then
      return x;
    end;
  end;
  error "free list search finds no cell";
end;

procedure clear_frame(var f: frame_t);
begin
  undefine f;
  f.valid := false;
end;

procedure merge_descriptor(var f: frame_t; arrived: descriptor_stage_t);
begin
  if arrived.valid & f.valid & !f.desc_known & arrived.tag = f.tag then
    f.desc_known := true;
    f.last := arrived.descriptor.last;
    if arrived.descriptor.last >= WORDS then
      f.second := arrived.descriptor.second;
    end;
  end;
end;

startstate
begin
  undefine s;
  for x: cell_t do
    s.bitmap[x] := true;
    owner[x] := OWNER_FREE;
  end;
  s.slot0_valid := false;
  s.slot1_valid := false;
  s.group_any := false;
  s.group_two := false;
  s.group_taken := false;

  s.frame_open := false;
  s.frame_disabled := false;
  s.inbound_due := false;
  s.frame_id := false;
  for k: 0..1 do
    s.pending[k].valid := false;
  end;
  for q: queue_t do
    s.outstanding[q] := 0;
  end;
  s.commit_busy := false;
  s.commit := false;
  s.bank_write.valid := false;
  s.link_write.valid := false;
  s.desc_write.valid := false;
  for c: context_t do
    for x: cell_t do
      s.context_bitmap[c][x] := false;
    end;
    s.release_context[c] := false;
  end;
  s.mark_valid := false;

  for b: bank_t do
    s.bank_count[b] := 0;
    s.bank_done[b] := false;
  end;
  s.bank_read.valid := false;
  s.link_count := 0;
  s.link_done := false;
  s.desc_count := 0;
  s.desc_done := false;
  for p: pipe_t do
    s.refresh_pipe[p].valid := false;
    s.desc_pipe[p].valid := false;
  end;

  for l: llid_t do
    s.count[l] := 0;
    s.refresh[l] := false;
    s.eligible[l] := false;
    s.grant_delayed[l] := false;
    s.above[l] := true;
    s.enable[l] := true;
    undefine order[l];
    order_count[l] := 0;
  end;
  s.toggles_left := TOGGLES;
  s.held := true;
  s.pop_valid := false;
  s.grant := false;
  s.frame_credit := IN_FLIGHT;
  s.next_credit := true;

  s.pop_tag := false;
  clear_frame(s.next_frame);
  clear_frame(s.current);
  s.release_valid := false;
  s.next_free := false;
  s.retire := false;
  s.flight_count := 0;
  s.done_credit := 0;
  s.builder_owed := 0;

  undefine bank;
  undefine link;
  undefine descriptor;
end;

-- ONE CORE CYCLE
-- Inputs are a traffic manager word (a start of frame with index and length,
-- or the next word with its judgement), a toggle of one index enable and the
-- release of deq_hold. The builder holds the dequeue from reset until it
-- releases it once, so that queues of any depth meet the dequeue.
-- Everything is computed from the registers as they stood at the start of
-- the cycle (o) and written to s. To bound the states, a run has either bad
-- frames on index 0 or one disable and one enable of index 1, only that index
-- sends 5-word frames, and the traffic manager idles only between frames.
ruleset send: boolean; l: llid_t; n: last_t; good: boolean; toggle: boolean; release: boolean do
  rule "core cycle"
    (send | (l = 0 & n = WORDS - 1 & good))
    & (!s.frame_open | send)
    & (!s.frame_open | (l = 0 & n = WORDS - 1))
    & (n = WORDS - 1 | l = (BAD_FRAMES ? BAD_LLID : DISABLED_LLID))
    & (good | (BAD_FRAMES & s.frame_open & s.word = s.frame_last & s.frame_llid = BAD_LLID))
    & (!toggle | (!BAD_FRAMES & s.toggles_left > 0))
    & (!release | s.held)
  ==>
  var
    o: state_t;
    push_now: array [queue_t] of boolean;
    done_now: array [queue_t] of boolean;
    queue_count: array [queue_t] of depth_t;
    queue_room: array [queue_t] of boolean;
    outstanding_next: array [queue_t] of marker_t;
    free_context: context_t;
    word_bank: bank_t;
    word_boundary: boolean;
    word_is_last: boolean;
    consume: boolean;
    start_frame: boolean;
    write_word: boolean;
    new_cell: boolean;
    finish: boolean;
    drop_frame: boolean;
    normal_ok: boolean;
    target_valid: boolean;
    target: cell_t;
    inbound_push: boolean;
    write_cell: cell_t;
    second_cell: cell_t;
    pending_drained: boolean;
    commit_decide: boolean;
    commit_ok: boolean;
    disable_seen: array [0..1] of boolean;
    release_mask: array [cell_t] of boolean;
    found_valid: boolean;
    found: cell_t;
    refill: boolean;
    take: boolean;
    pop_here: boolean;
    commit_here: boolean;
    refresh_here: boolean;
    after_pop: frames_t;
    refresh_read: boolean;
    candidates: array [llid_t] of boolean;
    upper: boolean;
    choice: llid_t;
    credit_ok: boolean;
    pick: boolean;
    popped: frame_t;
    next_merged: frame_t;
    current_merged: frame_t;
    source: frame_t;
    idle: boolean;
    cell_end: boolean;
    frame_end: boolean;
    cell_is_last: boolean;
    crossing_valid: boolean;
    send_current: boolean;
    send_first: boolean;
    send_any: boolean;
    drain_step: boolean;
    finish_frame: boolean;
    take_frame: boolean;
    crossing: boolean;
    retire_now: boolean;
    retire_sent: boolean;
    link_read: boolean;
    issue: boolean;
    marked: boolean;
    d: descriptor_t;
    done: boolean;
  begin
    o := s;

    -- the builder gives frame_done in the first cycle after the frame's last read
    done := o.builder_owed > 0;

    -- WRITE QUEUE STATUS
    for b: bank_t do
      push_now[b] := o.bank_write.valid & o.bank_write.bank = b;
      done_now[b] := o.bank_done[b];
      queue_count[b] := o.bank_count[b];
    end;
    push_now[LINK_QUEUE] := o.link_write.valid;
    done_now[LINK_QUEUE] := o.link_done;
    queue_count[LINK_QUEUE] := o.link_count;
    push_now[DESC_QUEUE] := o.desc_write.valid;
    done_now[DESC_QUEUE] := o.desc_done;
    queue_count[DESC_QUEUE] := o.desc_count;
    for q: queue_t do
      queue_room[q] := queue_count[q] + (push_now[q] ? 1 : 0) <= 1;
      if o.outstanding[q] + (push_now[q] ? 1 : 0) - (done_now[q] ? 1 : 0) < 0
         | o.outstanding[q] + (push_now[q] ? 1 : 0) - (done_now[q] ? 1 : 0) > 3 then
        error "outstanding write count out of range";
      end;
      outstanding_next[q] := o.outstanding[q] + (push_now[q] ? 1 : 0) - (done_now[q] ? 1 : 0);
    end;

    free_context := CONTEXT_COUNT - 1;
    for c: context_t do
      if !(o.pending[0].valid & o.pending[0].context = c)
         & !(o.pending[1].valid & o.pending[1].context = c)
         & c < free_context then
        free_context := c;
      end;
    end;

    -- ENQUEUE, WORD STAGE
    consume := false;
    start_frame := false;
    write_word := false;
    new_cell := false;
    finish := false;
    drop_frame := false;
    if o.frame_open then
      word_bank := o.word % WORDS;
      word_boundary := word_bank = 0;
      word_is_last := o.word = o.frame_last;
      normal_ok := queue_room[word_bank]
                   & (!word_boundary | o.slot0_valid)
                   & (!word_is_last | (queue_room[DESC_QUEUE] & !o.pending[1].valid & !o.inbound_due));
      if word_is_last & !good then
        consume := true;
        drop_frame := true;
      elsif normal_ok then
        consume := true;
        write_word := true;
        new_cell := word_boundary;
        finish := word_is_last;
      end;
    elsif send then
      if !o.enable[l] then
        consume := true;
      elsif o.slot0_valid & queue_room[0] then
        consume := true;
        start_frame := true;
        write_word := true;
        new_cell := true;
      end;
    end;
    take := new_cell;

    -- inbound link to the newest pending frame, else the queue table's tail
    target_valid := false;
    undefine target;
    if o.frame_open then
      if o.pending[1].valid & o.pending[1].llid = o.frame_llid & !o.pending[1].disabled then
        target_valid := true;
        target := o.pending[1].first;
      elsif o.pending[0].valid & o.pending[0].llid = o.frame_llid & !o.pending[0].disabled then
        target_valid := true;
        target := o.pending[0].first;
      elsif o.count[o.frame_llid] > 0 then
        target_valid := true;
        target := o.tail[o.frame_llid];
      end;
    end;
    inbound_push := o.frame_open & o.inbound_due & target_valid & queue_room[LINK_QUEUE] & !drop_frame;

    if new_cell then
      write_cell := o.slot0;
    elsif o.frame_open then
      write_cell := o.frame_cell;
    else
      undefine write_cell;
    end;
    if new_cell & o.frame_open & o.frame_cells = 1 then
      second_cell := o.slot0;
    elsif o.frame_open & o.frame_cells = 2 then
      second_cell := o.frame_second;
    else
      undefine second_cell;
    end;

    if start_frame then
      s.frame_open := true;
      s.frame_llid := l;
      s.frame_last := n;
      s.word := 1;
      s.frame_first := o.slot0;
      undefine s.frame_second;
      s.frame_cell := o.slot0;
      s.frame_cells := 1;
      s.frame_disabled := false;
      s.frame_context := free_context;
      s.frame_tag.llid := l;
      s.frame_tag.id := o.frame_id;
      s.frame_id := !o.frame_id;
      s.inbound_due := true;
      move_owner(o.slot0, OWNER_PREFETCH, OWNER_RECEIVE);
    elsif o.frame_open then
      if drop_frame | finish then
        s.frame_open := false;
        s.inbound_due := false;
      elsif o.inbound_due & (inbound_push | !target_valid) then
        s.inbound_due := false;
      end;
      if write_word & !finish then
        s.word := o.word + 1;
      end;
      if new_cell then
        move_owner(o.slot0, OWNER_PREFETCH, OWNER_RECEIVE);
        s.frame_cell := o.slot0;
        s.frame_cells := 2;
        s.frame_second := second_cell;
      end;
      if !o.enable[o.frame_llid] then
        s.frame_disabled := true;
      end;
      if drop_frame | finish then
        undefine s.frame_llid;
        undefine s.frame_last;
        undefine s.word;
        undefine s.frame_first;
        undefine s.frame_second;
        undefine s.frame_cell;
        undefine s.frame_cells;
        s.frame_disabled := false;
        undefine s.frame_context;
        undefine s.frame_tag;
      end;
    end;

    -- buffer writes leave through registers
    s.bank_write.valid := write_word;
    if write_word then
      s.bank_write.bank := start_frame ? 0 : o.word % WORDS;
      s.bank_write.entry.cell := write_cell;
      s.bank_write.entry.tag := start_frame ? s.frame_tag : o.frame_tag;
    else
      undefine s.bank_write.bank;
      undefine s.bank_write.entry;
    end;
    s.link_write.valid := inbound_push;
    if inbound_push then
      s.link_write.entry.cell := target;
      s.link_write.entry.next := o.frame_first;
    else
      undefine s.link_write.entry;
    end;
    s.desc_write.valid := finish;
    if finish then
      s.desc_write.entry.cell := o.frame_first;
      s.desc_write.entry.descriptor.tag := o.frame_tag;
      s.desc_write.entry.descriptor.last := o.frame_last;
      if o.frame_last >= WORDS then
        s.desc_write.entry.descriptor.second := second_cell;
      else
        undefine s.desc_write.entry.descriptor.second;
      end;
    else
      undefine s.desc_write.entry;
    end;

    s.outstanding := outstanding_next;

    -- COMMIT DECISION
    pending_drained := o.pending[0].valid & o.pending[0].armed;
    for q: queue_t do
      if o.pending[0].valid & o.pending[0].armed & o.pending[0].marker[q] != 0 then
        pending_drained := false;
      end;
    end;
    commit_decide := pending_drained & !o.commit_busy;
    commit_ok := o.pending[0].valid & !o.pending[0].disabled & o.enable[o.pending[0].llid];
    s.commit_busy := commit_decide;
    s.commit := commit_decide & commit_ok;
    if commit_decide then
      s.commit_llid := o.pending[0].llid;
      s.commit_first := o.pending[0].first;
      s.commit_check := o.pending[0].check;
    else
      undefine s.commit_llid;
      undefine s.commit_first;
      undefine s.commit_check;
    end;

    -- PENDING FIFO
    for k: 0..1 do
      disable_seen[k] := o.pending[k].valid & (o.pending[k].disabled | !o.enable[o.pending[k].llid]);
      if o.pending[k].valid then
        s.pending[k].disabled := disable_seen[k];
        s.pending[k].armed := true;
        for q: queue_t do
          if !o.pending[k].armed then
            s.pending[k].marker[q] := outstanding_next[q];
          elsif o.pending[k].marker[q] != 0 then
            s.pending[k].marker[q] := o.pending[k].marker[q] - (done_now[q] ? 1 : 0);
          end;
        end;
      end;
    end;
    if o.commit_busy then
      s.pending[0] := s.pending[1];
      undefine s.pending[1];
      s.pending[1].valid := false;
    end;
    if finish then
      if o.pending[0].valid & !o.commit_busy then
        s.pending[1].valid := true;
        s.pending[1].llid := o.frame_llid;
        s.pending[1].first := o.frame_first;
        s.pending[1].context := o.frame_context;
        s.pending[1].disabled := o.frame_disabled | !o.enable[o.frame_llid];
        s.pending[1].armed := false;
        undefine s.pending[1].marker;
        s.pending[1].check := o.frame_tag;
      else
        s.pending[0].valid := true;
        s.pending[0].llid := o.frame_llid;
        s.pending[0].first := o.frame_first;
        s.pending[0].context := o.frame_context;
        s.pending[0].disabled := o.frame_disabled | !o.enable[o.frame_llid];
        s.pending[0].armed := false;
        undefine s.pending[0].marker;
        s.pending[0].check := o.frame_tag;
      end;
    end;

    -- CONTEXT BITMAPS AND DROPS
    s.mark_valid := new_cell;
    if new_cell then
      s.mark_cell := o.slot0;
      s.mark_context := start_frame ? free_context : o.frame_context;
    else
      undefine s.mark_cell;
      undefine s.mark_context;
    end;
    for x: cell_t do
      release_mask[x] := false;
      for c: context_t do
        if o.release_context[c] & o.context_bitmap[c][x] then
          release_mask[x] := true;
        end;
      end;
    end;
    for c: context_t do
      if o.release_context[c] | (o.commit & o.pending[0].context = c) then
        for x: cell_t do
          s.context_bitmap[c][x] := false;
        end;
      end;
      if o.mark_valid & o.mark_context = c then
        s.context_bitmap[c][o.mark_cell] := true;
      end;
      s.release_context[c] := (drop_frame & o.frame_context = c)
                              | (commit_decide & !commit_ok & o.pending[0].context = c);
    end;

    -- QUEUE TABLE
    refresh_read := o.grant & o.count[o.grant_llid] > 1;
    for m: llid_t do
      pop_here := o.grant & o.grant_llid = m;
      commit_here := o.commit & o.commit_llid = m;
      refresh_here := o.refresh_pipe[PIPE_DEPTH-1].valid & o.refresh_pipe[PIPE_DEPTH-1].llid = m;
      if pop_here & (o.count[m] = 0 | o.refresh[m]) then
        error "grant of an index with no frame or with its head refresh pending";
      end;
      if refresh_here & !o.refresh[m] then
        error "head refresh returns to an index that expects none";
      end;
      if commit_here & o.refresh[m] & o.count[m] = (pop_here ? 1 : 0) then
        error "commit to an emptied queue with a head refresh pending";
      end;
      after_pop := o.count[m] - (pop_here ? 1 : 0);
      s.count[m] := after_pop + (commit_here ? 1 : 0);
      if refresh_here then
        s.head[m] := o.refresh_pipe[PIPE_DEPTH-1].head;
      elsif commit_here & after_pop = 0 then
        s.head[m] := o.commit_first;
      elsif pop_here then
        undefine s.head[m];
      end;
      if commit_here then
        s.tail[m] := o.commit_first;
      elsif pop_here & after_pop = 0 then
        undefine s.tail[m];
      end;
      s.refresh[m] := (pop_here & o.count[m] > 1) | (o.refresh[m] & !refresh_here);

      -- checker: the committed frame's cells are queued
      if commit_here then
        for x: cell_t do
          if o.context_bitmap[o.pending[0].context][x] then
            move_owner(x, OWNER_RECEIVE, OWNER_QUEUE);
          end;
        end;
      end;
    end;

    s.pop_valid := o.grant;
    if o.grant then
      s.pop_llid := o.grant_llid;
      s.pop_first := o.head[o.grant_llid];
      s.pop_drain := !o.enable[o.grant_llid];
      if order_count[o.grant_llid] = 0 then
        error "pop of an index with no committed frame";
      end;
      s.pop_check := order[o.grant_llid][0];
      for i: 0..CELL_COUNT-2 do
        if i + 1 < order_count[o.grant_llid] then
          order[o.grant_llid][i] := order[o.grant_llid][i+1];
        else
          undefine order[o.grant_llid][i];
        end;
      end;
      undefine order[o.grant_llid][CELL_COUNT-1];
      order_count[o.grant_llid] := order_count[o.grant_llid] - 1;
    else
      undefine s.pop_llid;
      undefine s.pop_first;
      undefine s.pop_drain;
      undefine s.pop_check;
    end;
    if o.commit then
      order[o.commit_llid][order_count[o.commit_llid]] := o.commit_check;
      order_count[o.commit_llid] := order_count[o.commit_llid] + 1;
    end;

    -- SCHEDULER
    for m: llid_t do
      candidates[m] := o.eligible[m] & !(o.grant & o.grant_llid = m);
    end;
    upper := false;
    undefine choice;
    for m: llid_t do
      if candidates[m] & o.above[m] & !upper then
        upper := true;
        choice := m;
      end;
    end;
    if !upper then
      if candidates[0] then
        choice := 0;
      elsif candidates[1] then
        choice := 1;
      end;
    end;
    credit_ok := (o.frame_credit != 0 | o.retire) & (o.next_credit | o.next_free);
    pick := credit_ok & (candidates[0] | candidates[1]);
    for m: llid_t do
      s.eligible[m] := o.count[m] > 0 & !(o.grant & o.grant_llid = m) & !o.grant_delayed[m];
      s.grant_delayed[m] := o.grant & o.grant_llid = m;
    end;
    s.grant := pick;
    if pick then
      s.grant_llid := choice;
      for m: llid_t do
        s.above[m] := m > choice;
      end;
    else
      undefine s.grant_llid;
    end;
    s.frame_credit := o.frame_credit + (o.retire ? 1 : 0) - (pick ? 1 : 0);
    s.next_credit := (o.next_credit | o.next_free) & !pick;

    -- DEQUEUE, FRAME RECORDS
    clear_frame(popped);
    if o.pop_valid then
      popped.valid := true;
      popped.llid := o.pop_llid;
      popped.first := o.pop_first;
      popped.drain := o.pop_drain;
      popped.tag := o.pop_tag;
      popped.desc_known := false;
      popped.check := o.pop_check;
    end;
    next_merged := o.next_frame;
    merge_descriptor(next_merged, o.desc_pipe[PIPE_DEPTH-1]);
    current_merged := o.current;
    merge_descriptor(current_merged, o.desc_pipe[PIPE_DEPTH-1]);
    source := o.next_frame.valid ? next_merged : popped;

    -- DEQUEUE, READER
    idle := !o.current.valid;
    if o.current.valid then
      cell_end := o.tx_word % WORDS = WORDS - 1;
      frame_end := current_merged.desc_known & o.tx_word = current_merged.last;
      cell_is_last := current_merged.desc_known & o.tx_word / WORDS = current_merged.last / WORDS;
      crossing_valid := o.tx_word / WORDS = 0 & current_merged.desc_known;
    else
      cell_end := false;
      frame_end := false;
      cell_is_last := false;
      crossing_valid := false;
    end;
    send_current := o.current.valid & !o.current.drain & !o.held
                    & (o.tx_word < 3 | current_merged.desc_known)
                    & (!cell_end | frame_end | crossing_valid);
    send_first := idle & source.valid & !source.drain & !o.held;
    send_any := send_current | send_first;
    drain_step := o.current.valid & o.current.drain & current_merged.desc_known
                  & (cell_is_last | crossing_valid);
    finish_frame := (send_current & frame_end) | (drain_step & cell_is_last);
    take_frame := source.valid & (idle | finish_frame);
    crossing := (send_current & cell_end & !frame_end) | (drain_step & !cell_is_last);

    if o.pop_valid & o.next_frame.valid & !take_frame then
      error "pop while the dequeue holds a popped frame";
    end;
    if take_frame & o.next_frame.valid then
      s.next_frame := popped;
    elsif take_frame then
      clear_frame(s.next_frame);
    elsif o.pop_valid then
      s.next_frame := popped;
    else
      s.next_frame := next_merged;
    end;

    if take_frame then
      s.current := source;
      s.tx_word := send_first ? 1 : 0;
      s.cell_now := source.first;
    elsif finish_frame then
      clear_frame(s.current);
      undefine s.tx_word;
      undefine s.cell_now;
    elsif o.current.valid then
      s.current := current_merged;
      if send_current then
        s.tx_word := o.tx_word + 1;
      elsif drain_step then
        s.tx_word := o.tx_word + WORDS;
      end;
      if crossing then
        s.cell_now := current_merged.second;
      end;
    end;

    s.bank_read.valid := send_any;
    if send_any then
      s.bank_read.bank := idle ? 0 : o.tx_word % WORDS;
      s.bank_read.cell := idle ? source.first : o.cell_now;
      s.bank_read.check := idle ? source.check : o.current.check;
    else
      undefine s.bank_read.bank;
      undefine s.bank_read.cell;
      undefine s.bank_read.check;
    end;
    s.release_valid := (send_current & (cell_end | frame_end)) | drain_step;
    if s.release_valid then
      s.release_cell := o.cell_now;
    else
      undefine s.release_cell;
    end;
    s.next_free := (send_current & o.tx_word = 1) | (take_frame & source.drain);

    -- DEQUEUE, DESCRIPTOR READ
    s.pop_tag := o.pop_tag != o.pop_valid;

    -- IN-FLIGHT LIST
    -- Entries are kept in pop order from index 0. A drained frame that
    -- finishes is the oldest drained entry that is not yet done.
    if o.flight_count > 0 then
      retire_now := o.flight[0].drain ? o.flight[0].done : (o.done_credit != 0 | done);
      retire_sent := retire_now & !o.flight[0].drain;
    else
      retire_now := false;
      retire_sent := false;
    end;
    s.retire := retire_now;
    if retire_now then
      for i: 0..IN_FLIGHT-2 do
        s.flight[i] := s.flight[i+1];
      end;
      undefine s.flight[IN_FLIGHT-1];
      s.flight_count := s.flight_count - 1;
    end;
    if drain_step & cell_is_last then
      marked := false;
      for i: flight_t do
        if i < s.flight_count & s.flight[i].drain & !s.flight[i].done & !marked then
          s.flight[i].done := true;
          marked := true;
        end;
      end;
      if !marked then
        error "drained frame with no in-flight entry";
      end;
    end;
    if o.pop_valid then
      if s.flight_count = IN_FLIGHT then
        error "pop with the in-flight list full";
      end;
      s.flight[s.flight_count].drain := o.pop_drain;
      s.flight[s.flight_count].done := false;
      s.flight_count := s.flight_count + 1;
    end;
    s.done_credit := o.done_credit + (done ? 1 : 0) - (retire_sent ? 1 : 0);

    -- builder owes frame_done from the frame's last read
    s.builder_owed := o.builder_owed + (send_current & frame_end ? 1 : 0) - (done ? 1 : 0);

    -- BANKS
    -- A read or write is applied to the checker's memory when it is issued
    -- to the macro input flops, because reads and writes reach the macro in
    -- the same order.
    for b: bank_t do
      issue := false;
      if o.bank_read.valid & o.bank_read.bank = b then
        if owner[o.bank_read.cell] != OWNER_QUEUE then
          error "bank read of a cell that is not queued";
        end;
        for i: entry_t do
          if i < o.bank_count[b] & o.bank_queue[b][i].cell = o.bank_read.cell then
            error "bank read of a cell with a queued write";
          end;
        end;
        if push_now[b] & o.bank_write.entry.cell = o.bank_read.cell then
          error "bank read of a cell with a queued write";
        end;
        if isundefined(bank[b][o.bank_read.cell].id) then
          error "bank read of a word that was never written";
        end;
        check_tag(bank[b][o.bank_read.cell], o.bank_read.check);
      elsif o.bank_count[b] > 0 then
        issue := true;
        if idle_cell(o.bank_queue[b][0].cell) then
          undefine bank[b][o.bank_queue[b][0].cell];
        else
          bank[b][o.bank_queue[b][0].cell] := o.bank_queue[b][0].tag;
        end;
        for i: 0..QUEUE_DEPTH-2 do
          s.bank_queue[b][i] := o.bank_queue[b][i+1];
        end;
        undefine s.bank_queue[b][QUEUE_DEPTH-1];
        s.bank_count[b] := o.bank_count[b] - 1;
      elsif push_now[b] then
        issue := true;
        if idle_cell(o.bank_write.entry.cell) then
          undefine bank[b][o.bank_write.entry.cell];
        else
          bank[b][o.bank_write.entry.cell] := o.bank_write.entry.tag;
        end;
      end;
      if push_now[b] & !(issue & o.bank_count[b] = 0) then
        if s.bank_count[b] = (b = 0 ? QUEUE_DEPTH : 1) then
          error "bank write queue overflow";
        end;
        s.bank_queue[b][s.bank_count[b]] := o.bank_write.entry;
        s.bank_count[b] := s.bank_count[b] + 1;
      end;
      s.bank_done[b] := issue;
    end;

    -- LINK MEMORY
    link_read := refresh_read;
    for p: 1..PIPE_DEPTH-1 do
      s.refresh_pipe[p] := o.refresh_pipe[p-1];
    end;
    undefine s.refresh_pipe[0];
    s.refresh_pipe[0].valid := false;
    if refresh_read then
      if owner[o.head[o.grant_llid]] != OWNER_QUEUE then
        error "head refresh reads a cell that is not queued";
      end;
      for i: entry_t do
        if i < o.link_count & o.link_queue[i].cell = o.head[o.grant_llid] then
          error "link read of a cell with a queued write";
        end;
      end;
      if o.link_write.valid & o.link_write.entry.cell = o.head[o.grant_llid] then
        error "link read of a cell with a queued write";
      end;
      if isundefined(link[o.head[o.grant_llid]]) then
        error "head refresh reads a link that was never written";
      end;
      s.refresh_pipe[0].valid := true;
      s.refresh_pipe[0].llid := o.grant_llid;
      s.refresh_pipe[0].head := link[o.head[o.grant_llid]];
    end;
    issue := false;
    if !link_read & o.link_count > 0 then
      issue := true;
      if idle_cell(o.link_queue[0].cell) then
        undefine link[o.link_queue[0].cell];
      else
        link[o.link_queue[0].cell] := o.link_queue[0].next;
      end;
      for i: 0..QUEUE_DEPTH-2 do
        s.link_queue[i] := o.link_queue[i+1];
      end;
      undefine s.link_queue[QUEUE_DEPTH-1];
      s.link_count := o.link_count - 1;
    elsif !link_read & o.link_write.valid then
      issue := true;
      if idle_cell(o.link_write.entry.cell) then
        undefine link[o.link_write.entry.cell];
      else
        link[o.link_write.entry.cell] := o.link_write.entry.next;
      end;
    end;
    if o.link_write.valid & !(issue & o.link_count = 0) then
      if s.link_count = 1 then
        error "link write queue overflow";
      end;
      s.link_queue[s.link_count] := o.link_write.entry;
      s.link_count := s.link_count + 1;
    end;
    s.link_done := issue;

    -- DESCRIPTOR MEMORY
    for p: 1..PIPE_DEPTH-1 do
      s.desc_pipe[p] := o.desc_pipe[p-1];
    end;
    undefine s.desc_pipe[0];
    s.desc_pipe[0].valid := false;
    if o.pop_valid then
      if owner[o.pop_first] != OWNER_QUEUE then
        error "descriptor read of a cell that is not queued";
      end;
      for i: entry_t do
        if i < o.desc_count & o.desc_queue[i].cell = o.pop_first then
          error "descriptor read of a cell with a queued write";
        end;
      end;
      if o.desc_write.valid & o.desc_write.entry.cell = o.pop_first then
        error "descriptor read of a cell with a queued write";
      end;
      if isundefined(descriptor[o.pop_first].last) then
        error "descriptor read before it was written";
      end;
      d := descriptor[o.pop_first];
      check_tag(d.tag, o.pop_check);
      s.desc_pipe[0].valid := true;
      s.desc_pipe[0].tag := o.pop_tag;
      s.desc_pipe[0].descriptor := d;
    end;
    issue := false;
    if !o.pop_valid & o.desc_count > 0 then
      issue := true;
      if idle_cell(o.desc_queue[0].cell) then
        undefine descriptor[o.desc_queue[0].cell];
      else
        descriptor[o.desc_queue[0].cell] := o.desc_queue[0].descriptor;
      end;
      for i: 0..QUEUE_DEPTH-2 do
        s.desc_queue[i] := o.desc_queue[i+1];
      end;
      undefine s.desc_queue[QUEUE_DEPTH-1];
      s.desc_count := o.desc_count - 1;
    elsif !o.pop_valid & o.desc_write.valid then
      issue := true;
      if idle_cell(o.desc_write.entry.cell) then
        undefine descriptor[o.desc_write.entry.cell];
      else
        descriptor[o.desc_write.entry.cell] := o.desc_write.entry.descriptor;
      end;
    end;
    if o.desc_write.valid & !(issue & o.desc_count = 0) then
      if s.desc_count = 1 then
        error "descriptor write queue overflow";
      end;
      s.desc_queue[s.desc_count] := o.desc_write.entry;
      s.desc_count := s.desc_count + 1;
    end;
    s.desc_done := issue;

    -- FREE LIST
    -- The group summary is a cycle old, and a group that gave a cell last
    -- cycle is a choice only if it had two.
    found_valid := o.group_any & !(o.group_taken & !o.group_two);
    if found_valid then
      found := lowest_free(o.bitmap);
    else
      undefine found;
    end;
    refill := found_valid & !o.slot1_valid;
    s.slot0_valid := o.slot1_valid | refill | (o.slot0_valid & !take);
    s.slot1_valid := (o.slot1_valid & !take) | (refill & o.slot0_valid & !take);
    if take & o.slot1_valid then
      s.slot0 := o.slot1;
    elsif (take | !o.slot0_valid) & found_valid then
      s.slot0 := found;
    end;
    if refill & o.slot0_valid & !take then
      s.slot1 := found;
    end;
    if !s.slot0_valid then
      undefine s.slot0;
    end;
    if !s.slot1_valid then
      undefine s.slot1;
    end;
    s.group_any := exists x: cell_t do o.bitmap[x] end;
    s.group_two := exists x: cell_t do
                     exists y: cell_t do x != y & o.bitmap[x] & o.bitmap[y] end end;
    s.group_taken := refill;
    if refill then
      move_owner(found, OWNER_FREE, OWNER_PREFETCH);
      s.bitmap[found] := false;
    end;

    -- releases from the dequeue and from dropped frames
    if o.release_valid then
      move_owner(o.release_cell, OWNER_QUEUE, OWNER_FREE);
      s.bitmap[o.release_cell] := true;
    end;
    for x: cell_t do
      if release_mask[x] then
        move_owner(x, OWNER_RECEIVE, OWNER_FREE);
        s.bitmap[x] := true;
      end;
      if s.bitmap[x] & owner[x] = OWNER_FREE & !o.bitmap[x] then
        -- free cells hold no data, so any later read of them fails
        for b: bank_t do
          undefine bank[b][x];
        end;
        undefine link[x];
        undefine descriptor[x];
      end;
    end;

    -- REGISTERS
    if toggle then
      s.enable[DISABLED_LLID] := !o.enable[DISABLED_LLID];
      s.toggles_left := o.toggles_left - 1;
    end;
    if release then
      s.held := false;
    end;

    -- DEADLOCK
    -- A cycle that holds work and changes no register would repeat for ever,
    -- because the traffic manager only repeats a word that was not taken.
    if !o.held & s = o & (o.frame_open | o.pending[0].valid | o.commit_busy | o.pop_valid
                | o.grant | o.next_frame.valid | o.current.valid | o.flight_count > 0
                | o.link_count > 0 | o.desc_count > 0
                | (exists b: bank_t do o.bank_count[b] > 0 end)
                | (exists m: llid_t do o.count[m] > 0 end)) then
      error "deadlock: work is held and nothing changes";
    end;
  end;
end;

-- OWNERSHIP
invariant "free bitmap and prefetch slots agree with the owners"
  forall x: cell_t do
    (s.bitmap[x] = (owner[x] = OWNER_FREE))
    & (((s.slot0_valid & s.slot0 = x) | (s.slot1_valid & s.slot1 = x))
       = (owner[x] = OWNER_PREFETCH))
    & !(s.slot0_valid & s.slot1_valid & s.slot0 = s.slot1)
  end;

invariant "a received cell is in exactly one frame context"
  forall x: cell_t do
    (owner[x] = OWNER_RECEIVE)
    = (((s.mark_valid & s.mark_cell = x) ? 1 : 0)
       + (s.context_bitmap[0][x] ? 1 : 0) + (s.context_bitmap[1][x] ? 1 : 0)
       + (s.context_bitmap[2][x] ? 1 : 0) = 1)
  end;

invariant "committed frames match the queue table"
  forall m: llid_t do
    order_count[m] = s.count[m]
  end;

