  // TEST TASKS
  // Forks end with join_none and a count, because the simulator splits long processes and
  // can lose the join's state between the parts.
  int          forks_open = 0;
  logic [15:0] mpcp_next = 16'h7000;
  longint      drops_length = 0;              // drops the bench caused since the last core reset
  longint      drops_index = 0;
  longint      drops_format = 0;
  longint      drops_disabled = 0;
  longint      drops_line_reset = 0;
  longint      mpcp_discards = 0;
  longint      mpcp_format = 0;
  bit          free_list_empty_due = 1'b0;    // STATUS bit 7 expected set
  bit          free_list_armed = 1'b1;        // FREE_CELLS has been 32 or more since bit 7 last set
  bit          sched_on = 1'b1;

  function automatic logic [15:0] new_mpcp_llid();
    mpcp_next = (mpcp_next == 16'h7FFF) ? 16'h7000 : mpcp_next + 1;
    return mpcp_next;
  endfunction

  function automatic void clear_core_counts();
    drops_length = 0;
    drops_index = 0;
    drops_format = 0;
    drops_disabled = 0;
    drops_line_reset = 0;
    mpcp_discards = 0;
    mpcp_format = 0;
    free_list_empty_due = 1'b0;
    free_list_armed = 1'b1;
  endfunction

  task automatic check_drop_counters(string when);
    reg_check(REG_DROP_LENGTH_COUNT, 32'(drops_length), {"DROP_LENGTH_COUNT ", when});
    reg_check(REG_DROP_INDEX_COUNT, 32'(drops_index), {"DROP_INDEX_COUNT ", when});
    reg_check(REG_DROP_FORMAT_COUNT, 32'(drops_format), {"DROP_FORMAT_COUNT ", when});
    reg_check(REG_DROP_DISABLED_COUNT, 32'(drops_disabled), {"DROP_DISABLED_COUNT ", when});
    reg_check(REG_DROP_LINE_RESET_COUNT, 32'(drops_line_reset), {"DROP_LINE_RESET_COUNT ", when});
    reg_check(REG_MPCP_DISCARD_COUNT, 32'(mpcp_discards), {"MPCP_DISCARD_COUNT ", when});
    reg_check(REG_MPCP_FORMAT_COUNT, 32'(mpcp_format), {"MPCP_FORMAT_COUNT ", when});
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] value;
    value = '0;
    value[ST_LENGTH] = drops_length != 0;
    value[ST_INDEX] = drops_index != 0;
    value[ST_FORMAT] = drops_format != 0;
    value[ST_DISABLED] = drops_disabled != 0;
    value[ST_LINE_RESET] = drops_line_reset != 0;
    value[ST_DISCARD] = mpcp_discards != 0;
    value[ST_MPCP_FORMAT] = mpcp_format != 0;
    value[ST_FREE_LIST_EMPTY] = free_list_empty_due;
    return value;
  endfunction

  // FREE_CELLS as read, or as the stimulus forces it. A run-out counts for bit 7 only once the
  // free list has recovered to 32 cells since the last one that did.
  function automatic void free_cells_seen(longint cells);
    if (cells >= REARM_CELLS) free_list_armed = 1'b1;
    if (cells == 0 && free_list_armed) begin
      free_list_empty_due = 1'b1;
      free_list_armed = 1'b0;
    end
  endfunction

  task automatic read_free_cells(output logic [31:0] cells);
    reg_read(REG_FREE_CELLS, cells);
    free_cells_seen(cells);
  endtask

  task automatic clear_free_list_empty();
    reg_write(REG_STATUS, 32'h1 << ST_FREE_LIST_EMPTY);
    free_list_empty_due = 1'b0;
  endtask

  // Random frame lengths, weighted towards the edges of the cell and word sizes
  function automatic int random_length();
    int pick;
    pick = $urandom % 10;
    case (pick)
      0: return 60;
      1: return 61;
      2: return 64;
      3: return 65;
      4: return 124;
      5: return ($urandom % 3 == 0) ? 1514 : 60 + $urandom % 200;
      6: return ($urandom % 4 == 0) ? 1996 : 128 + $urandom % 64;
      default: return 60 + $urandom % 300;
    endcase
  endfunction

  task automatic push_random_mpcp(int count, int gate_percent = 50);
    repeat (count) begin
      logic [15:0] opcode;
      opcode = ($urandom % 100 < gate_percent) ? 16'(GATE_OPCODE) : 16'(3 + $urandom % 4);
      dba_push(new_mpcp_llid(), opcode, $urandom | 1);
    end
  endtask

  task automatic wait_line_start(realtime limit = 100000.0);
    longint  mark;
    realtime start;
    mark = line_starts;
    start = $realtime;
    while (line_starts == mark) begin
      if ($realtime - start > limit) fail("no frame started on the line");
      #(1.0);
    end
    #(SKEW);
  endtask

  task automatic wait_queue_empty(int index, realtime limit = 100000.0);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(index < 32 ? REG_QUEUE_EMPTY0 : REG_QUEUE_EMPTY1, value);
      if (value[index % 32]) break;
      if ($realtime - start > limit) begin
        fail($sformatf("index %0d never reads empty", index));
        break;
      end
    end
  endtask

  // POWER WORKLOAD OF VALID TRAFFIC
  // Minimum frames on every index and MPCP messages at the port's full rate, with software
  // rewriting the LLID table, so that every part of the design toggles.
  int virus_cycles = 6000;

  task automatic test_virus_valid();
    realtime end_time;
    longint  words_start;
    longint  words_window;
    bit      traffic_on;
    int      order [$];
    logic [31:0] value;
    void'($value$plusargs("virus_cycles=%d", virus_cycles));
    enable_all();
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    reg_write(REG_LINE_IRQ_ENABLE, 32'h3);
    open_stamps();
    traffic_on = 1'b1;
    forks_open = 4;
    fork
      // traffic manager: back-to-back minimum frames over every index in a shuffled order
      begin
        while (traffic_on) begin
          if (order.size() == 0) begin
            for (int i = 0; i < llid_count; i++) order.push_back(i);
            order.shuffle();
          end
          if (tm_jobs.size() < 4) tm_push(order.pop_front(), 60, $urandom | 1);
          else core_tick();
        end
        forks_open--;
      end
      // DBA engine: one message after another
      begin
        while (traffic_on) begin
          if (dba_jobs.size() < 2) push_random_mpcp(1, 50);
          else core_tick();
        end
        forks_open--;
      end
      // software: rewrite the LLID table and read the statistics
      begin
        int index;
        index = 0;
        while (traffic_on) begin
          reg_write(REG_LLID_BASE + 12'(4 * index), {15'h0, 1'b1, data_llid(index)});
          reg_read(REG_TX_FRAMES_BASE + 12'(8 * index), value);
          index = (index + 1) % llid_count;
        end
        forks_open--;
      end
      // enqueue rate over the first 1,000 core cycles of traffic
      begin
        wait (tm_first_offer >= 0);
        words_start = tm_words_accepted;
        repeat (1000) @(posedge clk_core);
        #(SKEW + 0.1);
        words_window = tm_words_accepted - words_start;
        $display("FIGURE enqueue_gbps %0.2f", words_window * 128.0 / (1000.0 * core_period));
        end_time = tm_first_offer + virus_cycles * core_period;
        while ($realtime < end_time) core_tick();
        traffic_on = 1'b0;
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    if (tm_first_stall < 0) fail("the buffer never filled");

    // Thousands of cycles of backlog at 17.6 Gb/s against the line's 10 Gb/s follow the first
    // stall, so FREE_CELLS has reached 0
    if (tm_first_stall >= 0) free_cells_seen(0);
    $display("FIGURE virus_start_ns %0.1f", tm_first_offer);
    $display("FIGURE virus_full_ns %0.1f", tm_first_stall);
    $display("FIGURE virus_frames %0d", tm_frames_accepted);
    $display("FIGURE virus_mpcp %0d", dba_messages_accepted);
    drain("virus");
    check_tx_counters("after the workload");
    check_line_counters("after the workload");
    check_drop_counters("after the workload");
    check_idle_state("after the workload");
    reg_check(REG_STATUS, expected_status(), "STATUS after the workload");
  endtask

  // POWER WORKLOAD
  // The traffic of virus_valid with one of each counted event in place of ordinary words and
  // messages, all inside the power window. The window ends in the first cycle in which the
  // buffer has no free cell, which the port shows as a low tm_ready behind the first word of a
  // cell.
  realtime virus_full_time = -1.0;          // sample time of that cycle
  realtime virus_spill_time = -1.0;
  int      virus_spill_cycles = 0;
  int      virus_commit_waits = 0;
  bit      virus_armed = 1'b0;              // the free list checker compares its own end with this one
  bit      virus_watch = 1'b0;
  bit      virus_ready_before = 1'b1;
  int      virus_low_cause = 0;
  int      virus_skip = -1;                 // index that gets no new frames while it is disabled

  localparam int LOW_SPILL  = 1;
  localparam int LOW_COMMIT = 2;
  localparam int LOW_CELL   = 3;

  // Opening frames, index 0 first. From an empty buffer the dequeue reads bank 0 in two cycles in
  // a row 12 cycles after a 65-byte frame's last write, and 12 words cannot end on another 65-byte
  // frame, so two such frames never meet. The second one's last write meets the first one's double
  // read and is held a cycle, which moves its own double read one cycle later, onto the last two
  // writes of the third. That loads bank 0's second write-queue entry.
  int      virus_opening [7] = '{65, 60, 60, 65, 60, 60, 65};
  int      virus_event_frame = 40;          // TM port events start after this many queued frames
  int      virus_mpcp_event = 12;           // the malformed message takes this place
  int      virus_disable_after = 150;       // core cycles of traffic before the disable
  int      virus_reset_after = 900;         // core cycles of traffic before the line reset
  int      virus_reset_offset = 20;         // line cycles from a data frame's /S/ on XGMII

  // tm_ready low after a high cycle. The word moved before the last one tells the cause: the
  // tm_sof of a frame that cuts an open one (the spill), a frame's last word (a commit wait) or
  // the first word of a cell, which took the last free cell.
  always @(posedge clk_core) begin
    #(SKEW + 0.2);
    if (virus_watch) begin
      if (!tm_ready && virus_ready_before) begin
        if (tm_move_cut_before) begin
          virus_low_cause = LOW_SPILL;
          if (virus_spill_time < 0) virus_spill_time = $realtime - 0.2;
        end else if (tm_move_last_before) begin
          virus_low_cause = LOW_COMMIT;
          virus_commit_waits++;
        end else if (tm_move_cell_before) begin
          virus_low_cause = LOW_CELL;
          virus_full_time = $realtime - 0.2;
          virus_watch = 1'b0;
        end else begin
          virus_low_cause = 0;
          fail("tm_ready low in the workload for no cause that the specification gives");
        end
      end
      if (!tm_ready && virus_low_cause == LOW_SPILL) virus_spill_cycles++;
      virus_ready_before = tm_ready;
    end
  end

  task automatic test_virus();
    realtime end_time;
    realtime disable_time;
    realtime line_reset_time;
    longint  words_start;
    longint  start_cycle;
    longint  lost_before;
    bit      traffic_on;
    bit      disable_done;
    int      line_reset_wanted;
    int      line_resets;
    int      disabled_index;
    int      disabled_drops;
    int      bank0_frames;
    int      order [$];
    logic [31:0] value;
    line_reset_wanted = 1;
    void'($value$plusargs("virus_cycles=%d", virus_cycles));
    void'($value$plusargs("virus_line_reset=%d", line_reset_wanted));
    void'($value$plusargs("virus_reset_offset=%d", virus_reset_offset));
    void'($value$plusargs("virus_reset_after=%d", virus_reset_after));
    void'($value$plusargs("virus_event_frame=%d", virus_event_frame));
    void'($value$plusargs("virus_mpcp_event=%d", virus_mpcp_event));
    void'($value$plusargs("virus_disable_after=%d", virus_disable_after));
    enable_all();
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    reg_write(REG_LINE_IRQ_ENABLE, 32'h3);
    open_stamps();
    traffic_on = 1'b1;
    disable_done = 1'b0;
    disable_time = -1.0;
    line_reset_time = -1.0;
    line_resets = 0;
    disabled_index = -1;
    disabled_drops = 0;
    bank0_frames = 0;
    lost_before = lost_frames;
    start_cycle = -1;
    virus_armed = 1'b1;
    virus_watch = 1'b1;
    // The first round goes in index order, so that every index has a frame among those that the
    // builder finishes in the window. Later rounds are shuffled.
    for (int i = 0; i < llid_count; i++) order.push_back(i);
    forks_open = 5;
    fork
      // traffic manager: minimum frames back to back over every index, with the opening
      // frames first and the four drops in place of ordinary frames
      begin
        int frames;
        int event_step;
        int index;
        int length;
        bit cut_due;
        frames = 0;
        event_step = 0;
        cut_due = 1'b0;
        while (traffic_on) begin
          if (tm_jobs.size() >= 4) begin
            core_tick();
          end else if (event_step < 4 && frames >= virus_event_frame + 4 * event_step) begin
            index = (virus_skip == 1) ? 2 : 1;
            case (event_step)
              0: begin
                // a runt of one word
                tm_push(index, 16, $urandom | 1, FATE_LENGTH);
                drops_length++;
              end
              1: begin
                tm_push(llid_count, 60, $urandom | 1, FATE_INDEX);
                drops_index++;
              end
              2: begin
                // tm_eof on the first word
                tm_push(index, 60, $urandom | 1, FATE_FORMAT, 1, 1);
                drops_format++;
              end
              default: begin
                // left open, so the next frame's tm_sof cuts it
                tm_push(index, 60, $urandom | 1, FATE_FORMAT, 1, 0);
                drops_format++;
                cut_due = 1'b1;
              end
            endcase
            tm_jobs[tm_jobs.size() - 1].marked = 1'b1;
            event_step++;
          end else begin
            if (order.size() == 0) begin
              for (int i = 0; i < llid_count; i++) order.push_back(i);
              order.shuffle();
            end
            index = order.pop_front();
            if (index != virus_skip) begin
              length = (frames < $size(virus_opening)) ? virus_opening[frames] : 60;
              if ((length + 15) / 16 % 4 == 1) bank0_frames++;
              tm_push(index, length, $urandom | 1);
              if (cut_due) tm_jobs[tm_jobs.size() - 1].cuts_open = 1'b1;
              cut_due = 1'b0;
              frames++;
            end
          end
        end
        forks_open--;
      end

      // DBA engine: one message after another, one of them malformed
      begin
        int messages;
        messages = 0;
        while (traffic_on) begin
          if (dba_jobs.size() < 2) begin
            if (messages == virus_mpcp_event) begin
              // dba_eof on the fourth word
              dba_push(new_mpcp_llid(), 16'h0003, $urandom | 1, 1'b0, 4, 4);
              mpcp_format++;
            end else begin
              push_random_mpcp(1, 50);
            end
            messages++;
          end else begin
            core_tick();
          end
        end
        forks_open--;
      end

      // software: rewrite the LLID table and read the statistics, and disable one index that
      // holds frames until it reads empty
      begin
        int index;
        int state;
        index = 0;
        state = 0;
        while (traffic_on || state == 2) begin
          if (state == 0 && start_cycle >= 0 && core_cycle >= start_cycle + virus_disable_after &&
              last_kind == KIND_DATA) begin
            // the index just seen on the line, whose next frame the scheduler reaches a round later
            disabled_index = llid_index[last_llid];
            virus_skip = disabled_index;
            state = 1;
          end
          if (state == 1 && !(tm_job_active && tm_job.index == disabled_index) &&
              core_cycle > tm_index_moved[disabled_index] + 16) begin
            bit pending;
            pending = 1'b0;
            foreach (tm_jobs[k]) if (tm_jobs[k].index == disabled_index) pending = 1'b1;
            if (!pending) begin
              reg_write(REG_LLID_BASE + 12'(4 * disabled_index), {15'h0, 1'b0, data_llid(disabled_index)});
              disable_time = $realtime;
              disabled_drops = expect_data[disabled_index].size();
              state = 2;
            end
          end
          if (state == 2) begin
            reg_read(REG_QUEUE_EMPTY0, value);
            if (value[disabled_index]) begin
              // every frame of the index that has not been sent was discarded from its queue
              disabled_drops = expect_data[disabled_index].size();
              drops_disabled += disabled_drops;
              expect_data[disabled_index].delete();
              enable_index(disabled_index);
              virus_skip = -1;
              state = 3;
            end
          end
          if (traffic_on && index != virus_skip) begin
            reg_write(REG_LLID_BASE + 12'(4 * index), {15'h0, 1'b1, data_llid(index)});
            reg_read(REG_TX_FRAMES_BASE + 12'(8 * index), value);
          end else if (!traffic_on) begin
            core_tick();
          end
          index = (index + 1) % llid_count;
        end
        disable_done = 1'b1;
        forks_open--;
      end

      // line reset of the minimum length, timed from a data frame on XGMII so that the builder
      // holds a data frame when the core sees it
      begin
        logic [15:0] llid;
        longint      reference;
        if (line_reset_wanted != 0) begin
          wait (tm_first_offer >= 0);
          while (start_cycle < 0 || core_cycle < start_cycle + virus_reset_after) core_tick();
          forever begin
            wait_line_start();
            while (in_frame && frame_data.size() < 6) line_tick();
            if (frame_data.size() >= 6) begin
              llid = {frame_data[4], frame_data[5]};
              if (llid_index.exists(llid) && !mpcp_llids.exists(llid)) break;
            end
          end
          reference = frame_start_cycle;
          while (line_cycle < reference + virus_reset_offset) line_tick();
          loss_allowed = 1'b1;
          line_reset_time = $realtime;
          // 160 ns is 25 line cycles, so the release falls just after a line edge too
          assert_line_reset();
          #(RESET_NS - SKEW - RESET_OFFSET - 1.0);
          release_line_reset();
          line_resets++;
          line_tick(40);
          open_stamps();
        end
        forks_open--;
      end

      // enqueue rate over the first 1,000 core cycles of traffic, words of queued frames only
      begin
        longint moved_start;
        wait (tm_first_offer >= 0);
        start_cycle = core_cycle;
        words_start = tm_words_stored;
        moved_start = tm_words_accepted;
        repeat (1000) @(posedge clk_core);
        #(SKEW + 0.1);
        $display("enqueue over the first 1000 core cycles: %0d words of queued frames, %0d words of frames dropped at the port left out",
                 tm_words_stored - words_start, tm_words_accepted - moved_start - (tm_words_stored - words_start));
        $display("FIGURE enqueue_gbps %0.2f", (tm_words_stored - words_start) * 128.0 / (1000.0 * core_period));
        end_time = tm_first_offer + virus_cycles * core_period;
        while ($realtime < end_time) core_tick();
        traffic_on = 1'b0;
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    virus_watch = 1'b0;

    // the window and the events inside it
    if (virus_full_time < 0) fail("the buffer never ran out of free cells");
    if (virus_full_time >= 0) free_cells_seen(0);
    if (virus_spill_time < 0) fail("no wait at the port after the spill");
    else if (virus_spill_cycles != 1) fail($sformatf("tm_ready low for %0d cycles after the spill", virus_spill_cycles));
    if (tm_marked_moves.size() != 4) fail($sformatf("%0d of the 4 dropped frames were offered", tm_marked_moves.size()));
    foreach (tm_marked_moves[k])
      if (tm_marked_moves[k] >= virus_full_time) fail($sformatf("dropped frame %0d of the workload came after the window", k));
    if (dba_unsent_accept < 0 || dba_unsent_accept >= virus_full_time) fail("the malformed MPCP message came after the window");
    if (disable_time < 0 || disable_time >= virus_full_time) fail("the disable came after the window");
    if (line_reset_wanted != 0 && (line_reset_time < 0 || line_reset_time >= virus_full_time))
      fail("the line reset came after the window");

    $display("FIGURE virus_start_ns %0.1f", tm_first_offer);
    $display("FIGURE virus_full_ns %0.1f", virus_full_time);
    $display("FIGURE virus_window_cycles %0.0f", (virus_full_time - tm_first_offer) / core_period);
    $display("FIGURE virus_spill_wait_ns %0.1f", virus_spill_time);
    $display("FIGURE virus_spill_wait_cycles %0d", virus_spill_cycles);
    $display("FIGURE virus_commit_waits %0d", virus_commit_waits);
    $display("FIGURE virus_frames %0d", tm_frames_accepted);
    $display("FIGURE virus_mpcp %0d", dba_messages_accepted);
    $display("FIGURE virus_bank0_frames %0d", bank0_frames);
    $display("FIGURE virus_length_drops %0d", drops_length);
    $display("FIGURE virus_index_drops %0d", drops_index);
    $display("FIGURE virus_format_drops %0d", drops_format);
    $display("FIGURE virus_mpcp_format_errors %0d", mpcp_format);
    $display("FIGURE virus_line_resets %0d", line_resets);
    if (line_resets > 0) begin
      $display("FIGURE virus_line_reset_ns %0.1f", RESET_NS);
      $display("FIGURE virus_line_reset_line_cycles %0.0f", RESET_NS / line_period);
      $display("FIGURE virus_line_reset_core_cycles %0.1f", RESET_NS / core_period);
    end

    drain("virus");
    while (!disable_done) core_tick();
    $display("FIGURE virus_disabled_index %0d", disabled_index);
    $display("FIGURE virus_disabled_drops %0d", disabled_drops);
    if (disabled_drops == 0) fail("no queued frame of the disabled index was discarded");

    // the split of a line reset between the counters is not seen at the ports, so the lost frames
    // are checked against their sum
    if (line_resets > 0) begin
      check_conservation("line reset in the workload", lost_before, 0);
      loss_allowed = 1'b0;
      $display("FIGURE virus_line_reset_drops %0d", drops_line_reset);
      $display("FIGURE virus_mpcp_discards %0d", mpcp_discards);
      if (drops_line_reset == 0) fail("the line reset cut no data frame in the builder");
      if (mpcp_discards == 0) fail("the line reset discarded no MPCP message");
    end
    check_tx_counters("after the workload");
    check_line_counters("after the workload");
    check_drop_counters("after the workload");
    check_idle_state("after the workload");
    reg_check(REG_STATUS, expected_status(), "STATUS after the workload");
  endtask

  // CASE FILES OF THE MODEL
  logic [127:0] cases [0:4095];

  function automatic int field(logic [127:0] record, int low, int width);
    return int'((record >> low) & ((128'h1 << width) - 1));
  endfunction

  task automatic load_cases(string path);
    for (int k = 0; k < 4096; k++) cases[k] = {8'hFF, 120'h0};
    $readmemh(path, cases);
    if (cases[0][127:120] == 8'hFF) fail($sformatf("no records in %s", path));
  endtask

  task automatic case_frame(logic [127:0] record);
    tm_job_t job;
    job.index = field(record, 112, 8);
    job.length = field(record, 96, 16);
    job.words = field(record, 88, 8);
    job.eof_word = field(record, 80, 8);
    job.fate = field(record, 72, 8);
    job.crc = record[71:64];
    job.seed = record[63:32];
    job.fcs = record[31:0];
    job.stray = 1'b0;
    job.cuts_open = 1'b0;
    job.marked = 1'b0;
    job.model_check = 1'b1;
    tm_jobs.push_back(job);
    case (job.fate)
      FATE_LENGTH: drops_length++;
      FATE_INDEX:  drops_index++;
      FATE_FORMAT: drops_format++;
      default: ;
    endcase
  endtask

  longint case_starts_mark = 0;

  task automatic case_write(logic [11:0] address, logic [31:0] value);
    reg_write(address, value);
    if (address == REG_CTRL) sched_on = value[0];
    if (address >= REG_LLID_BASE && address < REG_LLID_BASE + 12'h100 && value[16])
      llid_index[value[15:0]] = (address - REG_LLID_BASE) / 4;
  endtask

  // Runs the records of a case file, from `first`, and returns where it stopped
  task automatic run_cases(int first, output int stop);
    logic [127:0] record;
    int kind;
    int k;
    int position;
    logic [11:0] address;
    logic [31:0] value;
    k = first;
    case_starts_mark = line_starts;
    forever begin
      record = cases[k];
      kind = record[127:120];
      k++;
      case (kind)
        8'h01: case_frame(record);
        8'h02: tm_push_stray(field(record, 88, 8), record[63:32]);
        8'h03: begin
          address = 12'(field(record, 96, 16));
          value = record[63:32];
          wait_tm_idle();
          core_tick(64);
          case_write(address, value);
        end
        8'h04: reg_check(12'(field(record, 96, 16)), record[63:32],
                         $sformatf("case record %0d", k - 1));
        8'h05: begin
          wait_tm_idle();
          if (sched_on) drain($sformatf("case record %0d", k - 1));
          else core_tick(400);
          case_starts_mark = line_starts;
          if (gate_run_due.size() > 0) begin
            fail($sformatf("case record %0d: %0d GATE runs never ended", k - 1, gate_run_due.size()));
            gate_run_due.delete();
          end
        end
        8'h06: robin_start();
        8'h07: begin
          logic [15:0] opcode;
          opcode = 16'(field(record, 72, 16));
          dba_push(16'(field(record, 96, 16)), opcode, record[63:32]);
          if (record[71:64] != crc8_llid(16'(field(record, 96, 16))))
            fail("CRC-8 of the bench and of the model differ");
        end
        8'h08: begin
          order_kind.push_back(field(record, 112, 8));
          order_llid.push_back(16'(field(record, 96, 16)));
        end
        8'h09: begin
          // the long frame has started, so everything sent from here waits for its end
          wait (line_starts > case_starts_mark);
          #(SKEW);
          order_kind.push_front(KIND_DATA);
          order_llid.push_front(data_llid(0));
          order_active = 1'b1;
          gate_run_seen = 0;
        end
        8'h0A: begin
          // Frame `position` of the order is a 1996-byte frame of about 250 line cycles, and the
          // builder picks the next frame only near its end. A write that ends in its first 100
          // line cycles therefore lands before that pick.
          position = field(record, 112, 8);
          address = 12'(field(record, 96, 16));
          value = record[63:32];
          wait (line_starts > case_starts_mark + position);
          #(SKEW);
          case_write(address, value);
          $display("write of 0x%03h ended %0d line cycles into frame %0d of the order", address,
                   line_cycle - frame_start_cycle, position);
          if (line_starts != case_starts_mark + position + 1 || !in_frame ||
              line_cycle - frame_start_cycle > 100)
            fail($sformatf("case record %0d: write of 0x%03h ended too late in frame %0d of the order",
                           k - 1, address, position));
        end
        8'h0B: gate_run_due.push_back(field(record, 96, 16));
        default: break;
      endcase
    end
    stop = k;
  endtask

  // MIXED TRAFFIC FROM THE MODEL'S CASES
  task automatic test_mixed();
    int stop;
    load_cases("tests/cases/dsf_traffic.hex");
    if (llid_count != 16) fail($sformatf("the case file is made for 16 indices, not %0d", llid_count));
    run_cases(0, stop);
    check_drop_counters("after the mixed traffic");
    check_tx_counters("after the mixed traffic");
    check_line_counters("after the mixed traffic");
  endtask

  // MPCP
  task automatic test_mpcp();
    int stop;
    logic [31:0] value;
    enable_all();
    open_stamps();

    // priority at one boundary, with a GATE flood and one REGISTER waiting among the cases
    load_cases("tests/cases/dsf_mpcp.hex");
    run_cases(0, stop);
    if (order_active || order_kind.size() != 0) fail("the priority cases left frames unseen");

    // single messages at random spacing, so that reference words fall in every phase
    for (int k = 0; k < 25; k++) begin
      push_random_mpcp(1, 50);
      wait_dba_idle();
      core_tick(20 + $urandom % 37);
      if (k % 5 == 2) tm_push($urandom % llid_count, random_length(), $urandom | 1);
    end
    drain("single messages");
    close_stamps(1'b1);
    open_stamps();

    // framing errors, each followed by a good message: dba_eof early, dba_eof missing on the
    // eighth word with a ninth word after it, and a message left open by the next dba_sof
    dba_push(new_mpcp_llid(), 16'h0003, $urandom | 1, 1'b0, 4, 4);
    push_random_mpcp(1);
    dba_push(new_mpcp_llid(), 16'h0002, $urandom | 1, 1'b0, 1, 1);
    push_random_mpcp(1);
    dba_push(new_mpcp_llid(), 16'h0002, $urandom | 1, 1'b0, 9, 9);
    push_random_mpcp(1);
    dba_push(new_mpcp_llid(), 16'h0004, $urandom | 1, 1'b0, 3, 0);
    push_random_mpcp(1);
    mpcp_format += 4;
    drain("MPCP framing errors");
    reg_check(REG_MPCP_FORMAT_COUNT, 32'(mpcp_format), "MPCP_FORMAT_COUNT");

    // discard at a time load and at a line reset, with messages waiting behind a long frame
    mpcp_discard_case(1'b0);
    mpcp_discard_case(1'b1);

    // a line reset while the builder holds an MPCP message, which is counted as discarded
    mpcp_cut_case();

    check_drop_counters("after the MPCP cases");
    reg_check(REG_STATUS, expected_status(), "STATUS after the MPCP cases");
    check_tx_counters("after the MPCP cases");
    check_line_counters("after the MPCP cases");
    close_stamps(1'b0);
  endtask

  // Both MPCP queues are filled behind a long data frame, so that every message is waiting
  // when the reset or the load comes
  task automatic mpcp_discard_case(bit line_reset);
    realtime started;
    if (!line_reset) reg_write(REG_TIME_LOAD_VALUE, 32'h1234_0000 + ($urandom % 65536));
    tm_push(0, 1996, $urandom | 1);
    wait_line_start();
    started = $realtime;
    for (int k = 0; k < 8; k++) begin
      dba_push(new_mpcp_llid(), 16'h0003 + 16'(k % 3), $urandom | 1, 1'b0);
      dba_push(new_mpcp_llid(), 16'(GATE_OPCODE), $urandom | 1, 1'b0);
    end
    wait_dba_idle();
    $display("%s with 16 messages waiting, %0.0f ns into the long frame",
             line_reset ? "line reset" : "time load", $realtime - started);
    if (line_reset) begin
      line_reset_pulse();
      // the long frame was in the builder, so it is dropped and its cells come back
      void'(expect_data[0].pop_front());
      drops_line_reset++;
      fabric_tick(18);
      open_stamps();
    end else begin
      time_load_start();
      time_load_finish(time_load_value);
    end
    mpcp_discards += 16;
    push_random_mpcp(2);
    tm_push(1, 64, $urandom | 1);
    drain(line_reset ? "after the discard at a line reset" : "after the discard at a load");
    reg_check(REG_MPCP_DISCARD_COUNT, 32'(mpcp_discards), "MPCP_DISCARD_COUNT");
    reg_check(REG_DROP_LINE_RESET_COUNT, 32'(drops_line_reset), "DROP_LINE_RESET_COUNT");
    check_idle_state(line_reset ? "after a line reset" : "after a load");
  endtask

  task automatic mpcp_cut_case();
    longint lost_before;
    for (int k = 0; k < 12; k++) push_random_mpcp(1, 50);
    wait_line_start();
    line_tick(3);
    lost_before = lost_frames;
    loss_allowed = 1'b1;
    dba_pause = 1'b1;
    while (dba_job_active) core_tick();
    line_reset_pulse();
    dba_jobs.delete();
    dba_pause = 1'b0;
    fabric_tick(18);
    open_stamps();
    refill_every_index();
    drain("after a line reset that cut an MPCP message");
    loss_allowed = 1'b0;
    check_conservation("line reset in an MPCP message", lost_before, 0);
    if (lost_frames == lost_before) fail("the line reset cut no MPCP message");
  endtask

  // GATE RUN LIMIT
  task automatic test_gatelimit();
    int stop;
    enable_all();
    open_stamps();
    reg_check(REG_MPCP_CTRL, MPCP_CTRL_RESET, "MPCP_CTRL after reset");

    // floods at the reset limit and at 0, 1 and 7, whole-word CTRL writes and limits moved in mid-run
    load_cases("tests/cases/dsf_gatelimit.hex");
    run_cases(0, stop);
    if (order_active || order_kind.size() != 0) fail("the GATE limit cases left frames unseen");
    check_tx_counters("after the GATE limit cases");
    check_line_counters("after the GATE limit cases");
    check_drop_counters("after the GATE limit cases");
    close_stamps(1'b0);

    // reserved bits and read-back
    mpcp_ctrl_case(32'hFFFF_FFFF, 32'h7);
    mpcp_ctrl_case(32'hFFFF_FFF8, 32'h0);
    mpcp_ctrl_case(32'h0000_0003, 32'h3);
    mpcp_ctrl_case(32'hA5A5_5A5D, 32'h5);

    // writes to the neighbours and to CTRL leave the limit alone
    reg_write(REG_QUEUE_EMPTY1, 32'h0);
    reg_write(12'h11C, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_MPCP_CTRL, 32'h5, "MPCP_CTRL after writes to 0x100, 0x114 and 0x11C");

    // a core reset restores the reset value
    core_reset_pulse();
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
    reg_check(REG_MPCP_CTRL, MPCP_CTRL_RESET, "MPCP_CTRL after a core reset");
  endtask

  task automatic mpcp_ctrl_case(logic [31:0] written, logic [31:0] expected);
    reg_write(REG_MPCP_CTRL, written);
    reg_check(REG_MPCP_CTRL, expected, $sformatf("MPCP_CTRL after writing 0x%08h", written));
    reg_check(REG_QUEUE_EMPTY1, 32'hFFFF_FFFF, $sformatf("QUEUE_EMPTY1 after writing 0x%08h to MPCP_CTRL", written));
    reg_check(12'h11C, 32'h0, $sformatf("unlisted 0x11C after writing 0x%08h to MPCP_CTRL", written));
    reg_check(REG_CTRL, 32'h1, $sformatf("CTRL after writing 0x%08h to MPCP_CTRL", written));
  endtask

  // Loads local time and watches dba_time through it
  task automatic time_load(logic [31:0] load_value);
    reg_write(REG_TIME_LOAD_VALUE, load_value);
    reg_check(REG_TIME_LOAD_VALUE, load_value, "TIME_LOAD_VALUE");
    time_load_start();
    time_load_finish(load_value);
  endtask

  task automatic time_load_start();
    logic [31:0] value;
    reg_read(REG_TIME_LOAD_VALUE, value);
    close_stamps(1'b0);
    count_known = 1'b0;
    forget_expected_time();
    time_load_value = value;
    time_load_jumps = 0;
    time_load_window = 1'b1;
    reg_write(REG_TIME_CTRL, 32'h1);
  endtask

  task automatic time_load_finish(logic [31:0] load_value);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_TIME_CTRL, value);
      if (!value[0]) break;
      if ($realtime - start > 2000.0) begin
        fail("TIME_CTRL.LOAD never cleared");
        break;
      end
    end
    core_tick(12);
    time_load_window = 1'b0;
    if (time_load_jumps != 1)
      fail($sformatf("dba_time took %0d steps into the load of 0x%08h", time_load_jumps, load_value));
    reg_read(REG_LOCAL_TIME, value);
    if (value - load_value > 64)
      fail($sformatf("LOCAL_TIME 0x%08h after a load of 0x%08h", value, load_value));
    reg_read(REG_LINE_STATUS, value);
    if (!value[1]) fail("LINE_STATUS shows no finished load");
    reg_write(REG_LINE_STATUS, 32'h2);
    reg_read(REG_LINE_STATUS, value);
    if (value[1]) fail("LINE_STATUS bit 1 survives a clearing write");
    open_stamps();
  endtask

  // REGISTERS AND AHB-LITE
  logic [11:0] unlisted [] = '{12'h00C, 12'h0FC, 12'h11C, 12'h1FC, 12'h2C0, 12'h3FC, 12'h580,
                               12'h620, 12'h7FC, 12'h820, 12'hFFC};

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4];
    ahb_xfer_t   burst [$];
    int          outcome [$];
    int          first_set;
    int          last_clear;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    // reset values
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_SCRATCH, 0, "SCRATCH");
    reg_check(REG_DOMAIN_STATUS, 0, "DOMAIN_STATUS");
    reg_check(REG_CTRL, 1, "CTRL");
    reg_check(REG_STATUS, 0, "STATUS");
    reg_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    check_idle_state("after reset");
    reg_check(REG_QUEUE_EMPTY1, 32'hFFFF_FFFF, "QUEUE_EMPTY1 after reset");
    for (int i = 0; i < llid_count; i += 7) reg_check(REG_LLID_BASE + 12'(4 * i), i, "LLID reset value");
    for (int i = 0; i < llid_count; i += 5) begin
      reg_check(REG_TX_FRAMES_BASE + 12'(8 * i), 0, "TX_FRAMES reset value");
      reg_check(REG_TX_OCTETS_BASE + 12'(8 * i), 0, "TX_OCTETS reset value");
    end
    check_drop_counters("after reset");
    reg_check(REG_MPCP_TX_COUNT, 0, "MPCP_TX_COUNT");
    reg_check(REG_TIME_LOAD_VALUE, 0, "TIME_LOAD_VALUE");
    reg_check(REG_TIME_CTRL, 0, "TIME_CTRL");
    reg_check(REG_LINE_STATUS, 0, "LINE_STATUS");
    reg_check(REG_LINE_IRQ_ENABLE, 0, "LINE_IRQ_ENABLE");
    check_line_counters("after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // read-write registers
    foreach (patterns[k]) begin
      reg_write(REG_SCRATCH, patterns[k]);
      reg_check(REG_SCRATCH, patterns[k], "SCRATCH");
      reg_write(REG_TIME_LOAD_VALUE, patterns[k]);
      reg_check(REG_TIME_LOAD_VALUE, patterns[k], "TIME_LOAD_VALUE");
      reg_write(REG_LLID_BASE + 12'(4 * (k + 3)), patterns[k] & 32'h0001_FFFF);
      reg_check(REG_LLID_BASE + 12'(4 * (k + 3)), patterns[k] & 32'h0001_FFFF, "LLID");
      reg_write(REG_LLID_BASE + 12'(4 * (llid_count - 1)), patterns[k] & 32'h0001_FFFF);
      reg_check(REG_LLID_BASE + 12'(4 * (llid_count - 1)), patterns[k] & 32'h0001_FFFF, "last LLID");
    end
    reg_write(REG_CTRL, 0);
    reg_check(REG_CTRL, 0, "CTRL");
    reg_write(REG_CTRL, 1);
    reg_check(REG_CTRL, 1, "CTRL");
    reg_write(REG_IRQ_ENABLE, 32'h55);
    reg_check(REG_IRQ_ENABLE, 32'h55, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h2A);
    reg_check(REG_IRQ_ENABLE, 32'h2A, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_LINE_IRQ_ENABLE, 32'h3);
    reg_check(REG_LINE_IRQ_ENABLE, 32'h3, "LINE_IRQ_ENABLE");
    reg_write(REG_LINE_IRQ_ENABLE, 32'h0);
    reg_check(REG_LINE_IRQ_ENABLE, 32'h0, "LINE_IRQ_ENABLE");

    // read-only registers and indices past the table ignore writes
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_FREE_CELLS, 32'h0);
    reg_write(REG_QUEUE_EMPTY0, 32'h0);
    reg_write(REG_DROP_LENGTH_COUNT, 32'h55);
    reg_write(REG_TX_FRAMES_BASE, 32'h55);
    reg_write(REG_LINE_FRAMES, 32'h55);
    reg_write(REG_LOCAL_TIME, 32'hFFFF_0000);
    check_idle_state("after writes to read-only registers");
    reg_check(REG_DROP_LENGTH_COUNT, 0, "DROP_LENGTH_COUNT after a write");
    reg_check(REG_TX_FRAMES_BASE, 0, "TX_FRAMES[0] after a write");
    reg_check(REG_LINE_FRAMES, 0, "LINE_FRAMES after a write");
    for (int i = llid_count; i < 48; i++) begin
      reg_write(REG_LLID_BASE + 12'(4 * i), 32'h0001_2345);
      reg_check(REG_LLID_BASE + 12'(4 * i), 0, $sformatf("LLID[%0d] past the table", i));
      reg_check(REG_TX_FRAMES_BASE + 12'(8 * i), 0, $sformatf("TX_FRAMES[%0d] past the table", i));
    end

    // unlisted addresses read 0 with OKAY
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFF_FFFF);
      reg_check(unlisted[k], 0, $sformatf("unlisted address 0x%03h", unlisted[k]));
    end

    // transfers that are not word-sized and aligned get ERROR and have no effect
    reg_write(REG_SCRATCH, 32'h1234_5678);
    size_error(REG_SCRATCH, 3'd0);
    size_error(REG_SCRATCH, 3'd1);
    size_error(REG_SCRATCH + 1, 3'd2);
    size_error(REG_SCRATCH + 2, 3'd2);
    size_error(REG_IRQ_ENABLE, 3'd0);
    size_error(REG_LINE_IRQ_ENABLE + 3, 3'd2);
    size_error(REG_LLID_BASE + 4, 3'd3);
    reg_check(REG_SCRATCH, 32'h1234_5678, "SCRATCH after refused transfers");
    reg_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after refused transfers");
    reg_check(REG_LINE_IRQ_ENABLE, 0, "LINE_IRQ_ENABLE after refused transfers");
    reg_check(REG_LLID_BASE + 4, 1, "LLID[1] after refused transfers");

    // back-to-back transfers over the three domains, IDLE and BUSY with HSEL high, and
    // another slave with wait states in between
    burst.push_back(ahb_make(REG_SCRATCH, 1'b1, 32'hCAFE_0001));
    burst.push_back(ahb_make(REG_SCRATCH, 1'b0));
    burst.push_back(ahb_make(REG_IRQ_ENABLE, 1'b1, 32'h0000_0041));
    burst.push_back(ahb_make(REG_IRQ_ENABLE, 1'b0));
    burst.push_back(ahb_make(REG_ID, 1'b0, 0, HTRANS_IDLE));
    burst.push_back(ahb_make(REG_LINE_IRQ_ENABLE, 1'b1, 32'h2));
    burst.push_back(ahb_make(REG_LINE_IRQ_ENABLE, 1'b0, 0, HTRANS_SEQ));
    burst.push_back(ahb_make(REG_ID, 1'b0, 0, HTRANS_BUSY));
    burst.push_back(ahb_make(REG_ID, 1'b0));
    burst.push_back(ahb_make(12'h000, 1'b0, 0, HTRANS_NONSEQ, 3'd2, 1'b0, 3));
    burst.push_back(ahb_make(REG_CTRL, 1'b0));
    burst.push_back(ahb_make(12'h000, 1'b1, 0, HTRANS_NONSEQ, 3'd2, 1'b0, 0));
    burst.push_back(ahb_make(REG_SCRATCH, 1'b0));
    burst.push_back(ahb_make(REG_LLID_BASE + 8, 1'b0));
    burst.push_back(ahb_make(REG_ID, 1'b0, 0, HTRANS_IDLE));
    burst.push_back(ahb_make(REG_ID, 1'b0, 0, HTRANS_IDLE));
    burst.push_back(ahb_make(REG_LOCAL_TIME, 1'b0));
    burst.push_back(ahb_make(REG_SCRATCH + 1, 1'b0, 0, HTRANS_NONSEQ, 3'd2));
    burst.push_back(ahb_make(REG_SCRATCH, 1'b0));
    ahb_run(burst);
    burst_expect(burst, 1, 32'hCAFE_0001);
    burst_expect(burst, 3, 32'h0000_0041);
    burst_expect(burst, 6, 32'h2);
    burst_expect(burst, 8, ID_VALUE);
    burst_expect(burst, 10, 32'h1);
    burst_expect(burst, 12, 32'hCAFE_0001);
    burst_expect(burst, 13, 32'h2);
    burst_expect(burst, 18, 32'hCAFE_0001);
    foreach (burst[k]) begin
      if (!burst[k].done) fail($sformatf("burst transfer %0d never ended", k));
      else if (burst[k].resp != (k == 17)) fail($sformatf("burst transfer %0d response %0d", k, burst[k].resp));
    end
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_LINE_IRQ_ENABLE, 0);

    // write-one-to-clear, and the interrupt path
    enable_index(2);
    tm_push(2, 59, $urandom | 1, FATE_LENGTH);
    drops_length++;
    tm_push(40, 64, $urandom | 1, FATE_INDEX);
    drops_index++;
    wait_tm_idle();
    core_tick(40);
    reg_check(REG_STATUS, 32'h3, "STATUS after two drops");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h3, "STATUS after writing zeros");
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h1, "STATUS after clearing bit 1");
    if (irq) fail("irq high with no interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    fabric_tick(30);
    if (!irq) fail("irq low with STATUS bit 0 enabled");
    reg_check(REG_DOMAIN_STATUS, 32'h4, "DOMAIN_STATUS with a core interrupt");
    reg_write(REG_STATUS, 32'h1);
    fabric_tick(30);
    if (irq) fail("irq high after STATUS was cleared");
    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS after clearing");
    reg_write(REG_LINE_IRQ_ENABLE, 32'h2);
    reg_write(REG_TIME_LOAD_VALUE, 32'h0000_4000);
    time_load_start();
    do reg_read(REG_TIME_CTRL, value); while (value[0]);
    fabric_tick(30);
    if (!irq) fail("irq low with LINE_STATUS bit 1 enabled");
    reg_check(REG_DOMAIN_STATUS, 32'h8, "DOMAIN_STATUS with a line interrupt");
    time_load_finish(32'h0000_4000);
    fabric_tick(30);
    if (irq) fail("irq high after LINE_STATUS was cleared");
    reg_write(REG_TIME_CTRL, 32'h0);
    reg_check(REG_TIME_CTRL, 32'h0, "TIME_CTRL after writing 0");
    reg_write(REG_LINE_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_drop_counters("after the W1C cases");

    // a hardware set meeting a clearing write: as the event moves later against the write, the
    // outcome goes from cleared to set. The crossing into the core moves the write by a cycle
    // from one trial to the next, so the two outcomes may mix over a few offsets.
    first_set = -1;
    last_clear = -1;
    for (int offset = 0; offset < 40; offset++) begin
      reg_read(REG_STATUS, value);
      if (value[ST_LENGTH]) reg_write(REG_STATUS, 32'h1 << ST_LENGTH);
      tm_push(2, 59, $urandom | 1, FATE_LENGTH);
      drops_length++;
      wait_tm_idle();
      core_tick(30);
      burst.delete();
      burst.push_back(ahb_make(REG_STATUS, 1'b1, 32'h1 << ST_LENGTH));
      forks_open = 2;
      fork
        begin
          ahb_run(burst);
          forks_open--;
        end
        begin
          #(offset * core_period * 0.5);
          tm_push(2, 16, $urandom | 1, FATE_LENGTH);
          drops_length++;
          forks_open--;
        end
      join_none
      wait (forks_open == 0);
      wait_tm_idle();
      core_tick(30);
      reg_read(REG_STATUS, value);
      outcome.push_back(value[ST_LENGTH]);
      if (value[ST_LENGTH] && first_set < 0) first_set = offset;
      if (!value[ST_LENGTH]) last_clear = offset;
    end
    if (first_set <= 0 || last_clear < 0 || last_clear >= 36 || last_clear - first_set > 4)
      fail($sformatf("set against clear outcomes %p", outcome));
    $display("W1C write meets a hardware set between offsets %0d and %0d half cycles", first_set, last_clear);
    check_drop_counters("after the set-against-clear sweep");

    // ERROR to a domain in reset, while the other domains answer
    forks_open = 2;
    fork
      begin
        core_reset_pulse(4.0 * RESET_NS);
        forks_open--;
      end
      begin
        fabric_tick(4);
        reg_expect_error(REG_CTRL, 1'b0, 0, "in a core reset");
        reg_expect_error(REG_IRQ_ENABLE, 1'b1, 32'h7F, "in a core reset");
        reg_check(REG_DOMAIN_STATUS, 32'h1, "DOMAIN_STATUS in a core reset");
        reg_check(REG_SCRATCH, 32'hCAFE_0001, "SCRATCH in a core reset");
        reg_check(REG_LINE_IRQ_ENABLE, 0, "LINE_IRQ_ENABLE in a core reset");
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
    reg_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a write in a core reset");
    forks_open = 2;
    fork
      begin
        line_reset_pulse(4.0 * RESET_NS);
        forks_open--;
      end
      begin
        fabric_tick(4);
        reg_expect_error(REG_LINE_IRQ_ENABLE, 1'b1, 32'h3, "in a line reset");
        reg_expect_error(REG_LOCAL_TIME, 1'b0, 0, "in a line reset");
        reg_check(REG_DOMAIN_STATUS, 32'h2, "DOMAIN_STATUS in a line reset");
        reg_check(REG_CTRL, 1, "CTRL in a line reset");
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    fabric_tick(18);
    reg_check(REG_LINE_IRQ_ENABLE, 0, "LINE_IRQ_ENABLE after a write in a line reset");
  endtask

  task automatic size_error(logic [11:0] addr, logic [2:0] size);
    ahb_xfer_t x [$];
    x.push_back(ahb_make(addr, 1'b1, 32'hFFFF_FFFF, HTRANS_NONSEQ, size));
    x.push_back(ahb_make(addr, 1'b0, 0, HTRANS_NONSEQ, size));
    ahb_run(x);
    if (!x[0].resp || !x[1].resp)
      fail($sformatf("size %0d at 0x%03h answered %0d %0d", size, addr, x[0].resp, x[1].resp));
  endtask

  task automatic burst_expect(input ahb_xfer_t burst [$], input int k, input logic [31:0] expected);
    if (burst[k].rdata !== expected)
      fail($sformatf("burst read %0d of 0x%03h gave 0x%08h, expected 0x%08h", k, burst[k].addr,
                     burst[k].rdata, expected));
  endtask

  // RESETS
  // Background traffic for the reset cases: frames on every index and MPCP messages
  bit background_on = 1'b0;

  task automatic background_traffic();
    while (background_on) begin
      if (tm_jobs.size() < 3 && rst_core_n) tm_push($urandom % llid_count, random_length(), $urandom | 1);
      if (dba_jobs.size() < 1 && !dba_pause && rst_core_n) push_random_mpcp(1);
      core_tick(1 + $urandom % 6);
    end
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait_tm_idle();
    wait_dba_idle();
  endtask

  // Sums lost frames against the counters that must account for them
  task automatic check_conservation(string when, longint lost_before, longint discards_before);
    logic [31:0] value;
    longint counted;
    longint lost;
    counted = 0;
    for (int i = 0; i < llid_count; i++) begin
      longint sent_lost;
      longint octets;
      reg_read(REG_TX_FRAMES_BASE + 12'(8 * i), value);
      sent_lost = longint'(value) - seen_frames[i];
      counted += sent_lost;
      seen_frames[i] = value;
      // the lost frames that count as sent are the oldest ones, which had reached the FIFO
      octets = 0;
      for (int k = 0; k < sent_lost && k < lost_octets[i].size(); k++) octets += lost_octets[i][k];
      if (sent_lost > lost_octets[i].size())
        fail($sformatf("%s: index %0d counts %0d lost frames as sent, %0d were lost", when, i,
                       sent_lost, lost_octets[i].size()));
      seen_octets[i] += octets;
      lost_octets[i].delete();
    end
    reg_read(REG_MPCP_TX_COUNT, value);
    counted += longint'(value) - seen_mpcp;
    seen_mpcp = value;
    reg_read(REG_DROP_LINE_RESET_COUNT, value);
    counted += longint'(value) - drops_line_reset;
    drops_line_reset = value;
    reg_read(REG_MPCP_DISCARD_COUNT, value);
    counted += longint'(value) - mpcp_discards;
    mpcp_discards = value;
    lost = lost_frames - lost_before;
    $display("%s: %0d frames lost, %0d counted", when, lost, counted);
    if (lost != counted) fail($sformatf("%s: %0d frames lost but %0d counted", when, lost, counted));
  endtask

  task automatic refill_every_index();
    for (int i = 0; i < llid_count; i++) tm_push(i, 60 + $urandom % 8, $urandom | 1);
    dba_push(new_mpcp_llid(), 16'(GATE_OPCODE), $urandom | 1);
    dba_push(new_mpcp_llid(), 16'h0003, $urandom | 1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint before_errors;
    longint lost_before;
    int ready_cycles;
    enable_all();
    open_stamps();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none

    // core reset alone in mid-traffic, with words offered in the reset that move right after it
    core_tick(1500 + $urandom % 500);
    assert_core_reset();
    tm_jobs.delete();
    dba_jobs.delete();
    background_on = 1'b0;
    #(RESET_NS);
    clear_core_counts();
    llid_index.delete();
    tm_push(1, 64, $urandom | 1, FATE_INDEX);        // the table is back at reset, so index 1 is off
    drops_index++;
    dba_push(new_mpcp_llid(), 16'(GATE_OPCODE), $urandom | 1);
    forks_open = 2;
    fork
      begin
        release_core_reset();
        ready_cycles = 0;
        while (!tm_ready && ready_cycles < 20) begin
          core_tick();
          ready_cycles++;
        end
        if (ready_cycles > 8) fail($sformatf("tm_ready rose %0d core cycles after a core reset", ready_cycles));
        forks_open--;
      end
      begin
        ahb_start_now = 1'b1;
        reg_expect_error(REG_IRQ_ENABLE, 1'b1, 32'h7F, "in the first cycle after a core reset");
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    wait_tm_idle();
    wait_dba_idle();
    fabric_tick(20);
    reg_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a write in the first cycle after a core reset");
    enable_all();
    drain("after a core reset");
    check_drop_counters("after a core reset");
    reg_check(REG_STATUS, expected_status(), "STATUS after a core reset");
    check_tx_counters("after a core reset");
    check_line_counters("after a core reset");
    if (line_errors == 0) $display("note: the core reset cut no frame on the line");

    // a core reset in the middle of a long frame cuts it with /E/
    reg_write(REG_LINE_IRQ_ENABLE, 32'h1);
    before_errors = line_errors;
    tm_push(2, 1996, $urandom | 1);
    wait_line_start();
    line_tick(40);
    core_reset_pulse();
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
    if (line_errors != before_errors + 1) fail("a core reset in a long frame did not cut it with /E/");
    fabric_tick(10);
    if (!irq) fail("irq low with LINE_STATUS bit 0 enabled after a cut frame");
    check_line_counters("after a cut frame");
    reg_write(REG_LINE_IRQ_ENABLE, 32'h0);
    fabric_tick(10);
    if (irq) fail("irq high with the line interrupt disabled");
    enable_all();

    // line reset alone in mid-traffic
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    core_tick(1500 + $urandom % 500);
    dba_pause = 1'b1;
    while (dba_job_active) core_tick();
    lost_before = lost_frames;
    loss_allowed = 1'b1;
    assert_line_reset();
    #(RESET_NS);
    line_tick();
    forks_open = 2;
    fork
      begin
        // released just after a line edge, so the phase of local time is known
        release_line_reset(1'b0);
        phase_known = 1'b1;
        count_known = 1'b1;
        forks_open--;
      end
      begin
        ahb_start_now = 1'b1;
        reg_expect_error(REG_LINE_IRQ_ENABLE, 1'b1, 32'h3, "in the first cycle after a line reset");
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    dba_pause = 1'b0;
    open_stamps();
    stop_background();
    refill_every_index();
    drain("after a line reset");
    loss_allowed = 1'b0;
    check_conservation("line reset", lost_before, 0);
    reg_check(REG_LINE_IRQ_ENABLE, 0, "LINE_IRQ_ENABLE after a write in the first cycle after a line reset");
    check_line_counters("after a line reset");
    check_idle_state("after a line reset");

    // fabric reset alone in the middle of register traffic, with frames going on untouched
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    forks_open = 2;
    fork
      begin
        logic [31:0] seen;
        for (int k = 0; k < 12 && rst_fabric_n; k++) reg_read(REG_LLID_BASE + 12'(4 * k), seen);
        forks_open--;
      end
      begin
        fabric_tick(30 + $urandom % 20);
        #(($urandom % 100) / 10.0);
        assert_fabric_reset();
        #(RESET_NS);
        release_fabric_reset();
        ahb_start_now = 1'b1;
        reg_write(REG_SCRATCH, 32'h5EED_0001);
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    reg_check(REG_SCRATCH, 32'h5EED_0001, "SCRATCH written in the first cycle after a fabric reset");
    for (int i = 0; i < llid_count; i++)
      reg_check(REG_LLID_BASE + 12'(4 * i), {15'h0, 1'b1, data_llid(i)}, "LLID after a fabric reset");
    stop_background();
    drain("after a fabric reset");
    check_tx_counters("after a fabric reset");

    // all three resets together, at the minimum length, in mid-traffic
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    core_tick(1200 + $urandom % 400);
    background_on = 1'b0;
    forks_open = 4;
    fork
      begin
        #(($urandom % 70) / 10.0);
        core_reset_pulse();
        forks_open--;
      end
      begin
        #(($urandom % 70) / 10.0);
        line_reset_pulse(RESET_NS, 1'b0);
        forks_open--;
      end
      begin
        #(($urandom % 70) / 10.0);
        fabric_reset_pulse();
        forks_open--;
      end
      begin
        #(2.0);
        tm_jobs.delete();
        dba_jobs.delete();
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    clear_core_counts();
    llid_index.delete();
    fabric_tick(18);
    check_reset_values("after all three resets");
    enable_all();
    open_stamps();
    refill_every_index();
    drain("after all three resets");
    check_tx_counters("after all three resets");
    check_line_counters("after all three resets");
    check_idle_state("after all three resets");
    close_stamps(1'b0);
  endtask

  task automatic check_reset_values(string when);
    reg_check(REG_ID, ID_VALUE, {"ID ", when});
    reg_check(REG_SCRATCH, 0, {"SCRATCH ", when});
    reg_check(REG_DOMAIN_STATUS, 0, {"DOMAIN_STATUS ", when});
    reg_check(REG_CTRL, 1, {"CTRL ", when});
    reg_check(REG_STATUS, 0, {"STATUS ", when});
    reg_check(REG_IRQ_ENABLE, 0, {"IRQ_ENABLE ", when});
    check_idle_state(when);
    for (int i = 0; i < llid_count; i++) reg_check(REG_LLID_BASE + 12'(4 * i), i, {"LLID ", when});
    check_drop_counters(when);
    for (int i = 0; i < llid_count; i++) reg_check(REG_TX_FRAMES_BASE + 12'(8 * i), 0, {"TX_FRAMES ", when});
    reg_check(REG_MPCP_TX_COUNT, 0, {"MPCP_TX_COUNT ", when});
    reg_check(REG_TIME_LOAD_VALUE, 0, {"TIME_LOAD_VALUE ", when});
    reg_check(REG_TIME_CTRL, 0, {"TIME_CTRL ", when});
    reg_check(REG_LINE_STATUS, 0, {"LINE_STATUS ", when});
    reg_check(REG_LINE_IRQ_ENABLE, 0, {"LINE_IRQ_ENABLE ", when});
    reg_check(REG_LINE_FRAMES, 0, {"LINE_FRAMES ", when});
    reg_check(REG_LINE_ERRORS, 0, {"LINE_ERRORS ", when});
    if (irq) fail({"irq high ", when});
  endtask

  // RESETS IN EVERY CYCLE OF A REGISTER TRANSFER
  int bridge_steps = 36;

  task automatic test_bridge();
    void'($value$plusargs("bridge_steps=%d", bridge_steps));
    bridge_sweep("fabric", REG_LLID_BASE + 20, 32'h0001_5A5A, 32'h0000_A5A5, 32'h5, 1'b1);
    bridge_sweep("fabric", REG_TIME_LOAD_VALUE, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0, 1'b1);
    bridge_sweep("fabric", REG_LLID_BASE + 20, 32'h0001_5A5A, 32'h0000_A5A5, 32'h5, 1'b0);
    bridge_sweep("core", REG_LLID_BASE + 20, 32'h0001_5A5A, 32'h0000_A5A5, 32'h5, 1'b1);
    bridge_sweep("core", REG_LLID_BASE + 20, 32'h0001_5A5A, 32'h0000_A5A5, 32'h5, 1'b0);
    bridge_sweep("line", REG_TIME_LOAD_VALUE, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0, 1'b1);
    bridge_sweep("line", REG_TIME_LOAD_VALUE, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0, 1'b0);
  endtask

  // The reset falls `step` fifths of a target cycle after the address phase, over the whole
  // transfer and its handshake. Afterwards the register holds one whole value, and the bridge
  // serves the next access.
  task automatic bridge_sweep(string reset_name, logic [11:0] addr, logic [31:0] old_value,
                              logic [31:0] new_value, logic [31:0] reset_value, bit write);
    realtime step;
    realtime reset_time;
    logic [31:0] value;
    ahb_xfer_t x [$];
    int outcomes [4];
    step = (domain_of(addr) == "line" ? line_period : core_period) * 0.6;
    outcomes = '{0, 0, 0, 0};
    for (int k = 0; k < bridge_steps; k++) begin
      reg_write(addr, old_value);
      x.delete();
      x.push_back(ahb_make(addr, write, new_value));
      forks_open = 2;
      fork
        begin
          ahb_run(x);
          forks_open--;
        end
        begin
          @(posedge clk_fabric);
          #(SKEW + k * step);
          reset_time = $realtime;
          case (reset_name)
            "fabric": fabric_reset_pulse();
            "core":   core_reset_pulse();
            default:  line_reset_pulse();
          endcase
          forks_open--;
        end
      join_none
      wait (forks_open == 0);
      fabric_tick(18);
      reg_read(addr, value);
      // the fabric sees the reset through a synchronizer, so an OKAY may end up to 4 cycles late
      if (reset_name != "fabric" && x[0].done && !x[0].resp && x[0].done_time > reset_time + 4.0 * fabric_period)
        fail($sformatf("%s reset at step %0d: transfer ended with OKAY %0.1f ns into the reset", reset_name,
                       k, x[0].done_time - reset_time));
      if (reset_name != "fabric" && !ahb_aborted && x[0].done && !x[0].resp && !write && x[0].rdata != old_value)
        fail($sformatf("%s reset at step %0d: read of 0x%03h returned 0x%08h with OKAY", reset_name, k,
                       addr, x[0].rdata));
      // a core or line reset clears the register, so only the reset value or the new one can follow
      if (value == old_value && reset_name == "fabric") outcomes[0]++;
      else if (value == new_value) outcomes[1]++;
      else if (value == reset_value && reset_name != "fabric") outcomes[2]++;
      else begin
        outcomes[3]++;
        fail($sformatf("%s reset at step %0d of a %s of 0x%03h left 0x%08h", reset_name, k,
                       write ? "write" : "read", addr, value));
      end
      if (!write && value != (reset_name == "fabric" ? old_value : reset_value))
        fail($sformatf("%s reset at step %0d of a read left 0x%03h at 0x%08h", reset_name, k, addr, value));
      if (reset_name == "core") begin
        clear_core_counts();
        llid_index.delete();
      end
    end
    $display("%s reset over a %s of 0x%03h: %0d old, %0d new, %0d reset values", reset_name,
             write ? "write" : "read", addr, outcomes[0], outcomes[1], outcomes[2]);
    reg_write(addr, new_value);
    reg_check(addr, new_value, "register after the sweep");
  endtask

  // DISABLED INDEX
  task automatic test_disable();
    logic [31:0] value;
    int full_index;
    int other_index;
    int due;
    full_index = 3;
    other_index = 7;
    enable_all();

    // fill the buffer on one index, disable it in the middle of a frame, send on another
    for (int k = 0; k < 30; k++) tm_push(full_index, 1514, $urandom | 1);
    while (tm_first_stall < 0) core_tick();
    core_tick(20);
    reg_read(REG_FREE_CELLS, value);
    if (value > 24) fail($sformatf("FREE_CELLS %0d with the port stalled", value));

    // the port waits for a cell with the rest of a 1514-byte frame still offered, so each cell
    // that the line frees is taken again and FREE_CELLS reaches 0
    free_cells_seen(0);
    reg_write(REG_LLID_BASE + 12'(4 * full_index), {15'h0, 1'b0, data_llid(full_index)});
    tm_jobs.delete();
    wait_tm_idle();
    wait_queue_empty(full_index);

    // the index reads empty, so a new LLID may go in, and frames still in the FIFO keep the old one
    enable_index(full_index, 1'b1, 16'h2AAA);
    reg_read(REG_STATUS, value);
    if (!value[ST_DISABLED]) fail("STATUS shows no disabled-queue drop");
    for (int k = 0; k < 6; k++) tm_push(other_index, random_length(), $urandom | 1);
    wait_tm_idle();
    core_tick(400);
    due = 0;
    while (expect_data[full_index].size() > 0 && expect_data[full_index][0].llid == data_llid(full_index)) begin
      void'(expect_data[full_index].pop_front());
      due++;
    end
    tm_push(full_index, 200, $urandom | 1);
    drain("after a disabled index");
    reg_read(REG_DROP_DISABLED_COUNT, value);
    drops_disabled = value;
    reg_read(REG_DROP_INDEX_COUNT, value);
    drops_index = value;
    $display("disabled index: %0d frames not sent, %0d discarded from the queue, %0d dropped in reception",
             due, drops_disabled, drops_index);
    if (drops_disabled + drops_index != due)
      fail($sformatf("%0d frames of the disabled index were not sent, %0d counted", due,
                     drops_disabled + drops_index));
    if (drops_disabled == 0) fail("no queued frame of the disabled index was discarded");
    check_idle_state("after a disabled index");

    // a frame whose index is reassigned while it is received is dropped
    tm_idle_percent = 50;
    tm_push(9, 1996, $urandom | 1, FATE_INDEX);
    drops_index++;
    wait (tm_job_active && tm_word > 30);
    reg_write(REG_LLID_BASE + 12'(4 * 9), {15'h0, 1'b0, data_llid(9)});
    enable_index(9, 1'b1, 16'h2BBB);
    if (!tm_job_active) fail("the frame ended before its index was reassigned");
    wait_tm_idle();
    tm_idle_percent = 0;
    tm_push(9, 65, $urandom | 1);
    drain("after a reassignment during reception");
    check_drop_counters("after the disabled-index cases");
    check_tx_counters("after the disabled-index cases");
    reg_check(REG_STATUS, expected_status(), "STATUS after the disabled-index cases");
    popped_wait_case();
  endtask

  // A frame popped behind a 1996-byte frame waits in the queue manager for most of that frame's
  // time on the line, so a disable in that time meets it between pop and FIFO. The enable is
  // sampled at the pop, so it is sent under its old LLID.
  task automatic popped_wait_case();
    logic [31:0] value;
    int long_index;
    int wait_index;
    int other_index;
    long_index = 5;
    wait_index = 6;
    other_index = 8;

    tm_push(long_index, 1996, $urandom | 1);
    wait_line_start();
    tm_push(wait_index, 60, $urandom | 1);
    wait_tm_idle();
    core_tick(40);
    reg_write(REG_LLID_BASE + 12'(4 * wait_index), {15'h0, 1'b0, data_llid(wait_index)});
    reg_read(REG_QUEUE_EMPTY0, value);
    if (value[wait_index]) fail("index reads empty while its popped frame waits behind a long frame");
    if (!in_frame || (last_kind == KIND_DATA && last_llid == index_llid[long_index]))
      fail("the long frame had left the line before the waiting frame's index was disabled");

    // a new LLID once the index reads empty, and traffic on the index and another one
    wait_queue_empty(wait_index);
    enable_index(wait_index, 1'b1, 16'h2CCC);
    tm_push(wait_index, 61, $urandom | 1);
    for (int k = 0; k < 4; k++) tm_push(other_index, random_length(), $urandom | 1);
    drain("after a disable of a popped frame");
    check_drop_counters("after a disable of a popped frame");
    check_tx_counters("after a disable of a popped frame");
    check_idle_state("after a disable of a popped frame");
  endtask

  // LOCAL-TIME LOADS
  task automatic test_timeload();
    logic [31:0] loads [6];
    logic [31:0] value;
    longint lost_before;
    enable_all();
    loads = '{32'h8000_0000, 32'h7FFF_FFF0, 32'h0000_0000, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};

    // the failing case of the review: a load soon after a line reset, from a small count
    line_reset_pulse();
    fabric_tick(18);
    reg_read(REG_LOCAL_TIME, value);
    if (value > 40) fail($sformatf("LOCAL_TIME 0x%08h just after a line reset", value));

    // a load written while the core is held in reset takes effect without the core
    close_stamps(1'b0);
    count_known = 1'b0;
    forget_expected_time();
    assert_core_reset();
    #(RESET_NS);
    clear_core_counts();
    llid_index.delete();
    reg_write(REG_TIME_LOAD_VALUE, 32'h2000_0000);
    reg_write(REG_TIME_CTRL, 32'h1);
    fabric_tick(40);
    reg_read(REG_TIME_CTRL, value);
    if (value[0]) fail("TIME_CTRL.LOAD still set 40 fabric cycles after a load written with the core in reset");
    reg_read(REG_LOCAL_TIME, value);
    if (value - 32'h2000_0000 > 64)
      fail($sformatf("LOCAL_TIME 0x%08h after a load of 0x20000000 written with the core in reset", value));
    reg_read(REG_LINE_STATUS, value);
    if (!value[1]) fail("LINE_STATUS shows no finished load after a load written with the core in reset");
    reg_write(REG_LINE_STATUS, 32'h2);
    release_core_reset();
    fabric_tick(30);
    enable_all();
    open_stamps();

    // messages waiting at a load are discarded, so the queue heads may go
    lost_before = lost_frames;
    loss_allowed = 1'b1;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    foreach (loads[k]) begin
      begin
        time_load(loads[k]);
      end
      begin
        core_tick(300 + $urandom % 300);
      end
    end
    close_stamps(1'b0);
    stop_background();
    open_stamps();
    refill_every_index();
    drain("after the loads");
    loss_allowed = 1'b0;
    check_conservation("time loads", lost_before, 0);
    check_tx_counters("after the loads");
    check_idle_state("after the loads");
  endtask

    // RANDOM TRAFFIC
  task automatic test_traffic();
    int frames;
    frames = 150;
    void'($value$plusargs("frames=%d", frames));
    enable_all();
    open_stamps();
    tm_idle_percent = 20;
    forks_open = 3;
    fork
      begin
        for (int k = 0; k < frames; k++) begin
          tm_push($urandom % llid_count, random_length(), $urandom | 1);
          while (tm_jobs.size() > 4) core_tick();
        end
        forks_open--;
      end
      begin
        for (int k = 0; k < frames / 3; k++) begin
          push_random_mpcp(1, 40);
          core_tick($urandom % 80);
        end
        forks_open--;
      end
      begin
        core_tick(2000);
        reg_write(REG_CTRL, 0);
        core_tick(800);
        reg_write(REG_CTRL, 1);
        forks_open--;
      end
    join_none
    wait (forks_open == 0);
    wait_tm_idle();
    drain("random traffic");
    tm_idle_percent = 0;
    check_tx_counters("after random traffic");
    check_line_counters("after random traffic");
    check_drop_counters("after random traffic");
    check_idle_state("after random traffic");
  endtask

  // CASES FROM THE MODEL CHECKING OF THE QUEUE MANAGER
  task automatic test_queue();
    logic [31:0] value;
    ahb_xfer_t   burst [$];
    int          stalls;
    enable_all();

    // inbound link: an empty index gets two frames back to back while another leaves
    for (int k = 0; k < 6; k++) tm_push(0, 200, $urandom | 1);
    tm_push(1, 60, $urandom | 1);
    tm_push(1, 60, $urandom | 1);
    drain("inbound link");

    // free at the last read: the buffer one cell short of full, then frames of another index
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < 10; k++) tm_push(0, 1514, $urandom | 1);
    for (int k = 0; k < 15; k++) tm_push(0, 60, $urandom | 1);
    wait_tm_idle();
    core_tick(100);
    reg_check(REG_FREE_CELLS, 1, "FREE_CELLS with one cell left");
    for (int k = 0; k < 8; k++) tm_push(1, 60, $urandom | 1);
    core_tick(100);

    // the first of them took the last cell
    free_cells_seen(0);
    reg_write(REG_CTRL, 1);
    drain("free at the last read");
    check_idle_state("after the full buffer");

    // commit on an emptied queue, and commit and pop of one index in one cycle
    for (int gap = 0; gap < 12; gap++) begin
      tm_push(0, 124, $urandom | 1);
      if (gap % 2) tm_push(0, 60, $urandom | 1);
      wait_tm_idle();
      core_tick(gap);
      tm_push(0, 60, $urandom | 1);
      drain("commit against pop");
      reg_read(REG_QUEUE_EMPTY0, value);
      if (!value[0]) fail("index 0 not empty after its frames left");
    end

    // five-word frames on two indices, the dequeue started at five phases of the enqueue
    for (int phase = 0; phase < 5; phase++) begin
      reg_write(REG_CTRL, 0);
      for (int k = 0; k < 40; k++) tm_push(k % 2, 65, $urandom | 1);
      stalls = 0;
      forks_open = 2;
      fork
        begin
          wait (tm_job_active);
          repeat (150) begin
            core_tick();
            if (tm_valid && !tm_ready) stalls++;
          end
          forks_open--;
        end
        begin
          core_tick(20 + phase);
          #(phase * core_period / 5.0);
          reg_write(REG_CTRL, 1);
          forks_open--;
        end
      join_none
      wait (forks_open == 0);
      if (stalls > 0) fail($sformatf("enqueue of 65-byte frames stalled %0d cycles", stalls));
      drain("five-word phases");
    end

    // disabled for a short moment between tm_sof and the commit
    tm_idle_percent = 40;
    tm_push(1, 1996, $urandom | 1, FATE_INDEX);
    drops_index++;
    wait (tm_job_active && tm_word > 20);
    burst.push_back(ahb_make(REG_LLID_BASE + 4, 1'b1, {15'h0, 1'b0, data_llid(1)}));
    burst.push_back(ahb_make(REG_LLID_BASE + 4, 1'b1, {15'h0, 1'b1, data_llid(1)}));
    ahb_run(burst);
    if (!tm_job_active) fail("the frame ended before its index was disabled");
    tm_idle_percent = 0;
    tm_push(1, 60, $urandom | 1);
    drain("disable during reception");

    // a disabled index with four frames is drained
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < 4; k++) tm_push(1, 60 + 70 * k, $urandom | 1);
    wait_tm_idle();
    core_tick(50);
    reg_write(REG_LLID_BASE + 4, {15'h0, 1'b0, data_llid(1)});
    reg_write(REG_CTRL, 1);
    wait_queue_empty(1);
    expect_data[1].delete();
    drops_disabled += 4;
    enable_index(1);
    for (int k = 0; k < 8; k++) tm_push(1, 60, $urandom | 1);
    drain("after a disabled index drained");

    // a missing tm_eof, then a good frame
    tm_push(0, 60, $urandom | 1, FATE_FORMAT, 4, 0);
    drops_format++;
    tm_push(0, 60, $urandom | 1);
    drain("missing tm_eof");

    // drains next to sent frames and bursts that end on a bank 0 word, with the idle indices watched
    queue_empty_watch(32'h0000_00FE);
    drain_mix_case();
    link_load_case();
    burst_end_case();
    commit_hold_case();
    stop_empty_watch();

    check_drop_counters("after the queue cases");
    check_tx_counters("after the queue cases");
    check_idle_state("after the queue cases");
  endtask

  // QUEUE_EMPTY WATCH
  // Indices that hold no frame must read empty in every sample, even while the in-flight list
  // holds frames of other indices.
  bit          empty_watch_on = 1'b0;
  bit          empty_watch_done = 1'b0;
  logic [31:0] empty_watch_mask = '0;
  longint      empty_watch_reads = 0;

  task automatic queue_empty_watch(logic [31:0] busy);
    empty_watch_mask = ~busy & ((llid_count >= 32) ? 32'hFFFF_FFFF : (32'h1 << llid_count) - 1);
    empty_watch_on = 1'b1;
    empty_watch_done = 1'b0;
    fork
      begin
        logic [31:0] value;
        while (empty_watch_on) begin
          reg_read(REG_QUEUE_EMPTY0, value);
          empty_watch_reads++;
          if ((value & empty_watch_mask) != empty_watch_mask)
            fail($sformatf("QUEUE_EMPTY0 0x%08h shows idle indices 0x%08h as not empty", value,
                           ~value & empty_watch_mask));

          // the bus lock is not fair, so leave other transfers a turn
          fabric_tick(1 + $urandom % 4);
        end
        empty_watch_done = 1'b1;
      end
    join_none
  endtask

  task automatic stop_empty_watch();
    empty_watch_on = 1'b0;
    wait (empty_watch_done);
    $display("QUEUE_EMPTY0 read %0d times with idle indices 0x%08h", empty_watch_reads, empty_watch_mask);
    if (empty_watch_reads < 50) fail($sformatf("only %0d QUEUE_EMPTY0 samples", empty_watch_reads));
  endtask

  // Frames of disabled indices queued between frames that are sent, so that a drained frame,
  // whose credit returns at once, is followed closely by a pop whose descriptor is still due.
  task automatic drain_mix_case();
    int lengths [6] = '{60, 64, 65, 124, 200, 300};
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < 24; k++) begin
      tm_push(2, lengths[k % 6], $urandom | 1);
      tm_push(3, lengths[(k + 3) % 6], $urandom | 1);
      tm_push(4, lengths[(5 * k + 1) % 6], $urandom | 1);
      if (k % 3 == 0) tm_push(5, 60 + $urandom % 80, $urandom | 1);
    end
    wait_tm_idle();
    core_tick(50);
    reg_write(REG_LLID_BASE + 12'(4 * 3), {15'h0, 1'b0, data_llid(3)});
    reg_write(REG_LLID_BASE + 12'(4 * 5), {15'h0, 1'b0, data_llid(5)});
    drops_disabled += expect_data[3].size() + expect_data[5].size();
    expect_data[3].delete();
    expect_data[5].delete();
    reg_write(REG_CTRL, 1);
    drain("drains between sent frames");
    enable_index(3);
    enable_index(5);
    reg_check(REG_DROP_DISABLED_COUNT, 32'(drops_disabled), "DROP_DISABLED_COUNT after the mixed drains");
  endtask

  // Long frames drained and sent while frames whose last word starts a cell arrive on three
  // indices, so that link reads and link writes crowd the link memory.
  task automatic link_load_case();
    int lengths [5] = '{129, 144, 193, 65, 1996};
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < 3; k++) begin
      tm_push(6, 1996, $urandom | 1);
      tm_push(7, 1500 + $urandom % 400, $urandom | 1);
      tm_push(1, 129 + $urandom % 16, $urandom | 1);
    end
    wait_tm_idle();
    core_tick(50);
    reg_write(REG_LLID_BASE + 12'(4 * 6), {15'h0, 1'b0, data_llid(6)});
    drops_disabled += expect_data[6].size();
    expect_data[6].delete();
    reg_write(REG_CTRL, 1);
    for (int k = 0; k < 90; k++) tm_push(1 + k % 3, lengths[(k / 3) % 5], $urandom | 1);
    drain("link memory under load");
    enable_index(6);

    // two disabled indices of two- and three-cell frames pop in quick turns, each with a head
    // refresh and most with a chase read, while nine-word frames arrive
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < 28; k++) begin
      tm_push(6, (k % 2) ? 65 + $urandom % 64 : 129 + $urandom % 64, $urandom | 1);
      tm_push(7, (k % 2) ? 129 + $urandom % 64 : 65 + $urandom % 64, $urandom | 1);
    end
    wait_tm_idle();
    core_tick(50);
    reg_write(REG_LLID_BASE + 12'(4 * 6), {15'h0, 1'b0, data_llid(6)});
    reg_write(REG_LLID_BASE + 12'(4 * 7), {15'h0, 1'b0, data_llid(7)});
    drops_disabled += expect_data[6].size() + expect_data[7].size();
    expect_data[6].delete();
    expect_data[7].delete();
    reg_write(REG_CTRL, 1);
    for (int k = 0; k < 60; k++) tm_push(1 + k % 2, (k % 3 == 2) ? 65 + $urandom % 16 : 129 + $urandom % 16,
                                         $urandom | 1);
    drain("link memory under drains");
    enable_index(6);
    enable_index(7);
    reg_check(REG_DROP_DISABLED_COUNT, 32'(drops_disabled), "DROP_DISABLED_COUNT after the link load");
  endtask

  // Short bursts that end with a frame whose last word goes to bank 0, each waited out, so that a
  // commit left waiting for a write that never comes shows as a frame that never leaves.
  task automatic burst_end_case();
    int firsts [4] = '{60, 65, 124, 129};
    int lasts [3] = '{65, 80, 129};
    for (int k = 0; k < 24; k++) begin
      tm_push(1, firsts[k % 4], $urandom | 1);
      if (k % 2) tm_push(2, 60, $urandom | 1);
      tm_push(1, lasts[k % 3], $urandom | 1);
      wait_tm_idle();
      core_tick(30 + k % 5);
      if (pending_frames() > 0) drain($sformatf("burst %0d", k), 20000.0);
    end
  endtask

  // 65-byte and 60-byte frames arrive in turn while the dequeue reads 65-byte frames, whose word 4
  // and the next word 0 read bank 0 in consecutive cycles. A 65-byte frame's last write, to bank 0,
  // is then held two cycles, so the 60-byte frame behind it waits for its commit in the second
  // pending entry.
  task automatic commit_hold_case();
    for (int phase = 0; phase < 5; phase++) begin
      reg_write(REG_CTRL, 0);
      for (int k = 0; k < 12; k++) tm_push(2, 65, $urandom | 1);
      wait_tm_idle();
      for (int k = 0; k < 24; k++) tm_push(3, (k % 2) ? 60 : 65, $urandom | 1);
      wait (tm_job_active);
      core_tick(phase);
      reg_write(REG_CTRL, 1);
      drain("commits held by bank reads");
    end
  endtask

  // FREE_LIST_EMPTY
  // The reserved bits of STATUS and IRQ_ENABLE, and bit 7's enable on its own
  task automatic status_bit7_registers();
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE after writing all ones");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FF80);
    reg_check(REG_IRQ_ENABLE, 32'h80, "IRQ_ENABLE after writing 0xFFFFFF80");
    fabric_tick(30);
    if (irq) fail("irq high with IRQ_ENABLE bit 7 set and STATUS clear");

    // the table is back at reset, so index 1 is off
    tm_push(1, 64, $urandom | 1, FATE_INDEX);
    drops_index++;
    wait_tm_idle();
    core_tick(40);
    reg_check(REG_STATUS, expected_status(), "STATUS after an index drop");
    fabric_tick(30);
    if (irq) fail("irq high with STATUS bit 1 set and only IRQ_ENABLE bit 7 set");
    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 1 set and only IRQ_ENABLE bit 7 set");
    reg_write(REG_STATUS, 32'hFFFF_FF00);
    reg_check(REG_STATUS, expected_status(), "STATUS after writing ones to bits 31:8");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h0, "STATUS after writing all ones");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing 0");
  endtask

  // Bit 7 at the edge of an empty free list. The port is idle while scheduling frees cells, so
  // FREE_CELLS only rises then, and each value read is the highest it has been since the read
  // before.
  task automatic free_list_edge_case();
    logic [31:0] cells;
    int          taken;
    int          below;
    reg_check(REG_STATUS, expected_status(), "STATUS after the queue cases");
    clear_free_list_empty();
    read_free_cells(cells);
    reg_check(REG_STATUS, expected_status(), "STATUS after clearing bit 7");

    // one free cell left, then none
    reg_write(REG_CTRL, 0);
    for (int k = 0; k < CELL_COUNT - 1; k++) tm_push(k % 5, 60, $urandom | 1);
    wait_tm_idle();
    core_tick(100);
    read_free_cells(cells);
    if (cells != 1) fail($sformatf("FREE_CELLS %0d with 255 one-cell frames queued", cells));
    reg_check(REG_STATUS, expected_status(), "STATUS with one free cell");
    tm_push(5, 60, $urandom | 1);
    last_cell_taken();
    read_free_cells(cells);
    if (cells != 0) fail($sformatf("FREE_CELLS %0d after the last cell was taken", cells));
    reg_check(REG_STATUS, expected_status(), "STATUS once the last cell is taken");

    // cleared while the list stays empty
    clear_free_list_empty();
    for (int k = 0; k < 6; k++) begin
      reg_check(REG_STATUS, expected_status(), "STATUS cleared with FREE_CELLS held at 0");
      read_free_cells(cells);
      if (cells != 0) fail($sformatf("FREE_CELLS %0d with scheduling off", cells));
    end

    // back to between 24 and 31 cells and empty again, which must not set it
    free_list_recover(24, cells);
    if (cells >= REARM_CELLS) fail($sformatf("FREE_CELLS rose to %0d, past the range under 32 that this case needs", cells));
    taken = cells;
    below = cells;
    for (int k = 0; k < taken; k++) tm_push(6, 60, $urandom | 1);
    last_cell_taken();
    read_free_cells(cells);
    if (cells != 0) fail($sformatf("FREE_CELLS %0d after %0d cells were taken back", cells, taken));
    reg_check(REG_STATUS, expected_status(), $sformatf("STATUS after a recovery to %0d cells and a run-out", taken));

    // back to 32 or more and empty again, which sets it
    free_list_recover(REARM_CELLS, cells);
    taken = cells;
    for (int k = 0; k < taken; k++) tm_push(7, 60, $urandom | 1);
    last_cell_taken();
    read_free_cells(cells);
    if (cells != 0) fail($sformatf("FREE_CELLS %0d after %0d cells were taken back", cells, taken));
    reg_check(REG_STATUS, expected_status(), $sformatf("STATUS after a recovery to %0d cells and a run-out", taken));
    $display("free list emptied again after recoveries to %0d and %0d cells", below, taken);

    reg_write(REG_CTRL, 1);
    drain("after the edge of the free list");
    check_idle_state("after the edge of the free list");
    read_free_cells(cells);
    reg_check(REG_STATUS, expected_status(), "STATUS after the free list recovered");
    clear_free_list_empty();
    reg_check(REG_STATUS, expected_status(), "STATUS after clearing bit 7");
    check_tx_counters("after the edge of the free list");
  endtask

  // tm_ready may stay low once no cell is prefetched, even for words that the last cell holds,
  // so only the first word of the frame that takes it is waited for
  task automatic last_cell_taken();
    while (tm_jobs.size() > 0 || (tm_job_active && tm_word == 0)) core_tick();
    core_tick(20);
  endtask

  // Scheduling in short bursts until FREE_CELLS reads at least `least`
  task automatic free_list_recover(int least, output logic [31:0] cells);
    ahb_xfer_t burst [$];
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    cells = 0;
    while (cells < least) begin
      burst.delete();
      burst.push_back(ahb_make(REG_CTRL, 1'b1, 32'h1));
      burst.push_back(ahb_make(REG_CTRL, 1'b1, 32'h0));
      ahb_run(burst);
      core_tick(400);
      read_free_cells(cells);
      reg_read(REG_STATUS, status);
      if (status[ST_FREE_LIST_EMPTY] != free_list_empty_due)
        fail($sformatf("STATUS bit 7 is %0d while FREE_CELLS rises to %0d", status[ST_FREE_LIST_EMPTY], cells));
      if ($realtime - start > 50000.0) begin
        fail($sformatf("FREE_CELLS only reached %0d in bursts of scheduling", cells));
        break;
      end
    end
  endtask

  // Bit 7 under a backlog of minimum frames, which the line drains one cell at a time while the
  // port takes each freed cell again within a few cycles
  bit backlog_on = 1'b0;
  bit backlog_running = 1'b0;

  task automatic start_backlog();
    backlog_on = 1'b1;
    backlog_running = 1'b1;
    fork
      begin
        int index;
        index = 0;
        while (backlog_on) begin
          if (tm_jobs.size() < 2) begin
            tm_push(index, 60, $urandom | 1);
            index = (index + 1) % 4;
          end
          core_tick();
        end
        backlog_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_backlog();
    backlog_on = 1'b0;
    wait (!backlog_running);
    wait_tm_idle();
  endtask

  task automatic free_list_backlog_case();
    logic [31:0] cells;
    logic [31:0] status;
    realtime     start;
    realtime     last_start;
    longint      last_cells;
    int          zeros;
    int          early_checks;
    read_free_cells(cells);
    if (cells != CELL_COUNT) fail($sformatf("FREE_CELLS %0d before the backlog", cells));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    free_list_empty_due = 1'b0;
    reg_check(REG_STATUS, 32'h0, "STATUS after writing all ones");
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    // The enqueue takes at most one cell per core cycle. When FREE_CELLS reads more cells than
    // there are cycles until the STATUS read after it ends, that read must show bit 7 clear.
    start_backlog();
    early_checks = 0;
    start = $realtime;
    forever begin
      last_start = $realtime;
      read_free_cells(cells);
      if (cells == 0) break;
      reg_read(REG_STATUS, status);
      if (cells > ($realtime - last_start) / core_period + 1) begin
        early_checks++;
        if (status[ST_FREE_LIST_EMPTY])
          fail($sformatf("STATUS bit 7 set with FREE_CELLS at %0d shortly before", cells));
      end
      if ($realtime - start > 100000.0) begin
        fail("FREE_CELLS never read 0 under a backlog");
        break;
      end
    end
    if (early_checks < 10) fail($sformatf("only %0d reads of STATUS before the run-out", early_checks));

    // the first run-out, kept off the interrupt and then put onto it
    reg_check(REG_STATUS, 32'h80, "STATUS once the free list ran out");
    fabric_tick(30);
    if (irq) fail("irq high with STATUS bit 7 set and IRQ_ENABLE 0x7F");
    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 7 set and IRQ_ENABLE 0x7F");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE after writing all ones");
    fabric_tick(30);
    if (!irq) fail("irq low with STATUS bit 7 set and enabled");
    reg_check(REG_DOMAIN_STATUS, 32'h4, "DOMAIN_STATUS with STATUS bit 7 set and enabled");

    // Cleared while the backlog lasts. With one-cell frames and the dequeue reading one word per
    // cycle, FREE_CELLS gains at most one cell in four core cycles, which bounds it between two
    // reads.
    last_start = $realtime;
    read_free_cells(cells);
    last_cells = cells;
    clear_free_list_empty();
    zeros = 0;
    for (int k = 0; k < 40; k++) begin
      start = $realtime;
      read_free_cells(cells);
      if (last_cells + ($realtime - last_start) / (4.0 * core_period) + 1 >= REARM_CELLS)
        fail($sformatf("FREE_CELLS read %0d and %0d too far apart to show it stayed under 32", last_cells, cells));
      if (cells == 0) zeros++;
      last_start = start;
      last_cells = cells;
      reg_read(REG_STATUS, status);
      if (status[ST_FREE_LIST_EMPTY]) begin
        fail($sformatf("STATUS bit 7 set again under the backlog, %0d reads after its clear", k + 1));
        break;
      end
      if (irq) fail("irq high after STATUS bit 7 was cleared under the backlog");
    end
    if (zeros < 5) fail($sformatf("FREE_CELLS read 0 only %0d times after the clear", zeros));
    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS after STATUS bit 7 was cleared under the backlog");

    // drained to 32 cells or more, which arms it without setting it
    stop_backlog();
    start = $realtime;
    do begin
      read_free_cells(cells);
      if ($realtime - start > 50000.0) begin
        fail($sformatf("FREE_CELLS only reached %0d after the backlog", cells));
        break;
      end
    end while (cells < REARM_CELLS);
    reg_check(REG_STATUS, 32'h0, $sformatf("STATUS after FREE_CELLS recovered to %0d", cells));
    if (irq) fail("irq high after FREE_CELLS recovered");
    $display("backlog: bit 7 clear in %0d reads before the run-out and 40 after its clear, FREE_CELLS 0 in %0d of those, recovered to %0d",
             early_checks, zeros, cells);

    // the second run-out sets it and raises irq
    start_backlog();
    start = $realtime;
    do begin
      read_free_cells(cells);
      if ($realtime - start > 100000.0) begin
        fail("FREE_CELLS never read 0 under the second backlog");
        break;
      end
    end while (cells != 0);
    fabric_tick(10);
    if (!irq) fail("irq low after the second run-out with STATUS bit 7 enabled");
    reg_check(REG_STATUS, 32'h80, "STATUS after the second run-out");
    reg_check(REG_DOMAIN_STATUS, 32'h4, "DOMAIN_STATUS after the second run-out");
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    fabric_tick(30);
    if (irq) fail("irq high with STATUS bit 7 set and its enable cleared");
    reg_check(REG_DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS with STATUS bit 7 set and its enable cleared");

    stop_backlog();
    drain("after the backlog");
    reg_check(REG_STATUS, 32'h80, "STATUS after the backlog drained");
    clear_free_list_empty();
    reg_check(REG_STATUS, 32'h0, "STATUS after clearing bit 7");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_tx_counters("after the backlog");
    check_line_counters("after the backlog");
    check_idle_state("after the backlog");
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, which keeps the simulator's functions small.
  string test_names [12] = '{"virus", "mixed", "mpcp", "registers", "resets", "bridge", "disable",
                            "timeload", "traffic", "queue", "gatelimit", "virus_valid"};
  int    test_number = -2;
  bit    test_finished = 1'b0;

  initial begin wait (test_number == 0); test_virus(); test_finished = 1'b1; end
  initial begin wait (test_number == 1); test_mixed(); test_finished = 1'b1; end
  initial begin wait (test_number == 2); test_mpcp(); test_finished = 1'b1; end
  // FREE_LIST_EMPTY cases close the registers, disable and queue runs
  initial begin wait (test_number == 3); test_registers(); status_bit7_registers(); test_finished = 1'b1; end
  // Sign-off takes at most 12 runs, so the rare paths follow the resets run.
  initial begin wait (test_number == 4); test_resets(); test_holes(); test_finished = 1'b1; end
  initial begin wait (test_number == 5); test_bridge(); test_finished = 1'b1; end
  initial begin wait (test_number == 6); test_disable(); free_list_backlog_case(); test_finished = 1'b1; end
  initial begin wait (test_number == 7); test_timeload(); test_finished = 1'b1; end
  initial begin wait (test_number == 8); test_traffic(); test_finished = 1'b1; end
  initial begin wait (test_number == 9); test_queue(); free_list_edge_case(); test_finished = 1'b1; end
  initial begin wait (test_number == 10); test_gatelimit(); test_finished = 1'b1; end
  initial begin wait (test_number == 11); test_virus_valid(); test_finished = 1'b1; end
