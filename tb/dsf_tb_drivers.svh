  // TRAFFIC MANAGER DRIVER
  // The driver offers words without looking at tm_ready. A word moves at an edge where
  // tm_valid and tm_ready were both high before it.
  tm_job_t     tm_jobs [$];
  tm_job_t     tm_job;
  bit          tm_job_active = 1'b0;
  int          tm_word = 0;
  logic [7:0]  tm_bytes_of_job [$];
  bit          tm_ready_seen = 1'b0;
  bit          tm_lost = 1'b0;            // the frame in flight met a core reset
  int          tm_idle_percent = 0;
  longint      tm_words_accepted = 0;
  longint      tm_frames_accepted = 0;
  realtime     tm_first_offer = -1.0;
  realtime     tm_first_stall = -1.0;
  longint      tm_words_stored = 0;       // words of frames that the buffer queues

  // The last two words moved, for telling the causes of a low tm_ready apart
  bit          tm_move_cell = 1'b0;       // starts a cell of a queued frame
  bit          tm_move_last = 1'b0;       // ends a queued frame
  bit          tm_move_cut = 1'b0;        // starts a frame that cuts an open one
  bit          tm_move_cell_before = 1'b0;
  bit          tm_move_last_before = 1'b0;
  bit          tm_move_cut_before = 1'b0;
  realtime     tm_marked_moves [$];       // first-word moves of marked jobs
  longint      tm_index_moved [MAX_INDEX] = '{default: -1};  // core cycle of each index's last word

  function automatic bit tm_idle();
    return tm_jobs.size() == 0 && !tm_job_active;
  endfunction

  task automatic tm_push(int index, int length, logic [31:0] seed, int fate = FATE_ACCEPTED,
                         int words = -1, int eof_word = -1);
    tm_job_t job;
    job.index = index;
    job.length = length;
    job.words = (words < 0) ? (length + 15) / 16 : words;
    job.eof_word = (eof_word < 0) ? (length + 15) / 16 : eof_word;
    job.seed = seed;
    job.fate = fate;
    job.stray = 1'b0;
    job.cuts_open = 1'b0;
    job.marked = 1'b0;
    job.model_check = 1'b0;
    job.crc = '0;
    job.fcs = '0;
    tm_jobs.push_back(job);
  endtask

  task automatic tm_push_stray(int words, logic [31:0] seed);
    tm_job_t job;
    job.index = 0;
    job.length = 0;
    job.words = words;
    job.eof_word = words;
    job.seed = seed;
    job.fate = FATE_DISCARDED;
    job.stray = 1'b1;
    job.cuts_open = 1'b0;
    job.marked = 1'b0;
    job.model_check = 1'b0;
    tm_jobs.push_back(job);
  endtask

  function automatic void tm_drive_word();
    logic [127:0] data;
    for (int b = 0; b < 16; b++) begin
      int k;
      k = 16 * tm_word + b;
      data[8 * b +: 8] = (k < tm_bytes_of_job.size()) ? tm_bytes_of_job[k] : 8'($urandom);
    end
    tm_data = data;
    tm_sof = !tm_job.stray && tm_word == 0;
    tm_eof = (tm_word + 1 == tm_job.eof_word);

    // index and length count only with tm_sof, so other words carry noise there
    tm_llid = tm_sof ? 6'(tm_job.index) : 6'($urandom);
    tm_bytes = tm_sof ? 11'(tm_job.length) : 11'($urandom);
    tm_valid = 1'b1;
  endfunction

  function automatic void tm_accept_word();
    expect_t item;
    bit      stored;
    tm_words_accepted++;
    stored = tm_job.fate == FATE_ACCEPTED && !tm_job.stray;
    if (stored) tm_words_stored++;
    tm_move_cell_before = tm_move_cell;
    tm_move_last_before = tm_move_last;
    tm_move_cut_before = tm_move_cut;
    tm_move_cell = stored && tm_word % 4 == 0;
    tm_move_last = stored && tm_word + 1 == tm_job.words;
    tm_move_cut = tm_job.cuts_open && tm_word == 0;
    if (tm_job.marked && tm_word == 0) tm_marked_moves.push_back($realtime);
    if (stored) tm_index_moved[tm_job.index] = core_cycle;
    if (tm_sof) begin
      tm_lost = 1'b0;
      if (tm_job.fate == FATE_ACCEPTED) begin
        item.kind = KIND_DATA;
        item.index = tm_job.index;
        item.llid = index_llid[tm_job.index];
        item.length = tm_job.length;
        item.seed = tm_job.seed;
        item.opcode = 0;
        item.model_check = tm_job.model_check;
        item.crc = tm_job.crc;
        item.fcs = tm_job.fcs;
        expect_data[tm_job.index].push_back(item);
        tm_frames_accepted++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    #(SKEW);
    if (tm_valid && tm_ready_seen) begin
      tm_accept_word();
      tm_word++;
      if (tm_word >= tm_job.words) tm_job_active = 1'b0;
      tm_valid = 1'b0;
    end
    if (tm_valid) begin
      if (tm_first_stall < 0 && tm_first_offer >= 0) tm_first_stall = $realtime;
    end else if (rst_core_n || !tm_job_active) begin
      if (!tm_job_active && tm_jobs.size() > 0) begin
        tm_job = tm_jobs.pop_front();
        tm_job_active = 1'b1;
        tm_word = 0;
        frame_bytes(tm_job.seed, tm_job.stray ? 16 * tm_job.words : tm_job.length, tm_bytes_of_job);
      end
      if (tm_job_active && ($urandom % 100 >= tm_idle_percent)) begin
        tm_drive_word();
        if (tm_first_offer < 0) tm_first_offer = $realtime;
      end else begin
        tm_valid = 1'b0;
        tm_sof = 1'b0;
        tm_eof = 1'b0;
      end
    end
    tm_ready_seen = tm_ready;
  end

  // A core reset loses the frame in flight, so the driver withdraws it and goes on with the next
  task automatic tm_reset_event();
    if (tm_job_active) begin
      tm_job_active = 1'b0;
      tm_lost = 1'b1;
    end
    tm_valid = 1'b0;
    tm_sof = 1'b0;
    tm_eof = 1'b0;
  endtask

  // DBA DRIVER
  dba_job_t    dba_jobs [$];
  dba_job_t    dba_job;
  bit          dba_job_active = 1'b0;
  int          dba_word = 0;
  logic [7:0]  dba_bytes_of_job [$];
  bit          dba_ready_seen = 1'b0;
  bit          dba_pause = 1'b0;           // hold new messages back, at a message boundary
  longint      dba_messages_accepted = 0;
  longint      dba_words_accepted = 0;
  realtime     dba_last_accept = 0.0;
  realtime     dba_unsent_accept = -1.0;  // last word moved of a message that must not be sent

  function automatic bit dba_idle();
    return dba_jobs.size() == 0 && !dba_job_active;
  endfunction

  task automatic dba_push(logic [15:0] llid, logic [15:0] opcode, logic [31:0] seed,
                          bit expect_sent = 1'b1, int words = 8, int eof_word = 8);
    dba_job_t job;
    job.llid = llid;
    job.opcode = opcode;
    job.seed = seed;
    job.words = words;
    job.eof_word = eof_word;
    job.expect_sent = expect_sent;
    mpcp_llids[llid] = 1'b1;
    dba_jobs.push_back(job);
  endtask

  function automatic void dba_drive_word();
    logic [63:0] data;
    for (int b = 0; b < 8; b++) begin
      int k;
      k = 8 * dba_word + b;
      data[8 * b +: 8] = (k < dba_bytes_of_job.size()) ? dba_bytes_of_job[k] : 8'($urandom);
    end
    dba_data = data;
    dba_sof = dba_word == 0;
    dba_eof = dba_word + 1 == dba_job.eof_word;
    dba_llid = dba_sof ? dba_job.llid : 16'($urandom);
    dba_valid = 1'b1;
  endfunction

  function automatic void dba_accept_word();
    expect_t item;
    dba_words_accepted++;
    dba_last_accept = $realtime;
    if (!dba_job.expect_sent) dba_unsent_accept = $realtime;
    if (dba_eof && dba_word + 1 == dba_job.words) begin
      dba_messages_accepted++;
      if (dba_job.expect_sent) begin
        item.kind = (dba_job.opcode == GATE_OPCODE) ? KIND_GATE : KIND_OTHER;
        item.index = -1;
        item.llid = dba_job.llid;
        item.length = 60;
        item.seed = dba_job.seed;
        item.opcode = dba_job.opcode;
        item.model_check = 1'b0;
        if (item.kind == KIND_GATE) expect_gate.push_back(item);
        else expect_other.push_back(item);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    #(SKEW);
    if (dba_valid && dba_ready_seen) begin
      dba_accept_word();
      dba_word++;
      if (dba_word >= dba_job.words) dba_job_active = 1'b0;
      dba_valid = 1'b0;
    end
    if (!dba_valid) begin
      if (!dba_job_active && dba_jobs.size() > 0 && !dba_pause) begin
        dba_job = dba_jobs.pop_front();
        dba_job_active = 1'b1;
        dba_word = 0;
        mpcp_bytes(dba_job.seed, dba_job.opcode, dba_bytes_of_job);
      end
      if (dba_job_active) dba_drive_word();
      else begin
        dba_sof = 1'b0;
        dba_eof = 1'b0;
      end
    end
    dba_ready_seen = dba_ready;
  end

  task automatic dba_reset_event();
    dba_job_active = 1'b0;
    dba_valid = 1'b0;
    dba_sof = 1'b0;
    dba_eof = 1'b0;
  endtask

  task automatic dba_line_reset_event();
  endtask

  // AHB-LITE MASTER
  // Transfers run back to back. Each is checked against the protocol: every served transfer
  // waits in its first data-phase cycle, IDLE and BUSY end at once with OKAY, and ERROR takes
  // two cycles.
  semaphore    ahb_lock = new(1);
  int          ahb_max_waits = 0;
  bit          ahb_aborted = 1'b0;

  function automatic ahb_xfer_t ahb_make(logic [11:0] addr, bit write, logic [31:0] wdata = 0,
                                         logic [1:0] trans = HTRANS_NONSEQ, logic [2:0] size = 3'd2,
                                         bit sel = 1'b1, int other_waits = 0);
    ahb_xfer_t x;
    x.sel = sel;
    x.trans = trans;
    x.write = write;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    x.other_waits = other_waits;
    x.done = 1'b0;
    x.done_time = 0.0;
    x.resp = 1'b0;
    x.rdata = '0;
    x.waits = 0;
    x.first_ready = 1'b0;
    return x;
  endfunction

  task automatic ahb_drive_address(input ahb_xfer_t x);
    ahb_hsel = x.sel;
    ahb_haddr = x.addr;
    ahb_htrans = x.trans;
    ahb_hwrite = x.write;
    ahb_hsize = x.size;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'($urandom);
  endtask

  // Every transfer runs in this one process, so callers stay small
  ahb_xfer_t   ahb_job [$];
  bit          ahb_go = 1'b0;
  bit          ahb_start_now = 1'b0;      // drive the first address phase at once, not after an edge

  task automatic ahb_engine();
    int  address_slot;
    int  data_slot;
    int  next;
    int  other_left;
    bit  seen_ready;
    bit  seen_readyout;
    bit  seen_resp;
    logic [31:0] seen_rdata;
    bit  error_first;
    bit  first_cycle;
    bit  seen_in_reset;
    ahb_aborted = 1'b0;
    if (!ahb_start_now) begin
      @(posedge clk_fabric);
      #(SKEW);
    end
    ahb_start_now = 1'b0;
    ahb_drive_address(ahb_job[0]);
    address_slot = 0;
    data_slot = -1;
    next = 1;
    error_first = 1'b0;
    first_cycle = 1'b0;
    other_left = 0;
    while (address_slot >= 0 || data_slot >= 0) begin
      // HREADY depends on what was just driven, so the bus is read once it has settled
      #(SKEW);
      seen_in_reset = !rst_fabric_n;
      seen_ready = ahb_hready;
      seen_readyout = ahb_hreadyout;
      seen_resp = ahb_hresp;
      seen_rdata = ahb_hrdata;
      @(posedge clk_fabric);
      #(SKEW);
      // a fabric reset before or at the edge ends the whole sequence
      if (seen_in_reset || !rst_fabric_n) begin
        ahb_aborted = 1'b1;
        break;
      end
      // data phase
      if (data_slot >= 0 && ahb_job[data_slot].sel) begin
        if (first_cycle) begin
          ahb_job[data_slot].first_ready = seen_readyout;
          if (ahb_job[data_slot].trans[1] && seen_readyout)
            fail($sformatf("transfer to 0x%03h ready in its first data-phase cycle", ahb_job[data_slot].addr));
          if (!ahb_job[data_slot].trans[1] && (!seen_readyout || seen_resp))
            fail($sformatf("IDLE or BUSY at 0x%03h without a zero-wait OKAY", ahb_job[data_slot].addr));
        end
        if (error_first && !(seen_resp && seen_readyout))
          fail("ERROR response without its second cycle");
        if (seen_resp && seen_readyout && !error_first)
          fail("ERROR response without its first cycle");
        error_first = seen_resp && !seen_readyout;
        if (!seen_ready) ahb_job[data_slot].waits++;
      end else if (data_slot >= 0) begin
        if (!seen_readyout || seen_resp) fail("slave not idle during another slave's transfer");
      end
      first_cycle = 1'b0;
      if (seen_ready && data_slot >= 0) begin
        ahb_job[data_slot].done = 1'b1;
        ahb_job[data_slot].done_time = $realtime;
        ahb_job[data_slot].resp = seen_resp;
        ahb_job[data_slot].rdata = seen_rdata;
        if (ahb_job[data_slot].waits > ahb_max_waits && ahb_job[data_slot].sel) ahb_max_waits = ahb_job[data_slot].waits;
        data_slot = -1;
      end
      // address phase taken at this edge
      if (seen_ready && address_slot >= 0) begin
        data_slot = address_slot;
        first_cycle = 1'b1;
        error_first = 1'b0;
        ahb_hwdata = ahb_job[data_slot].write ? ahb_job[data_slot].wdata : 32'($urandom);
        if (!ahb_job[data_slot].sel && ahb_job[data_slot].trans[1]) begin
          other_phase = 1'b1;
          other_left = ahb_job[data_slot].other_waits;
          other_ready = other_left == 0;
        end else begin
          other_phase = 1'b0;
          other_ready = 1'b1;
        end
        if (next < ahb_job.size()) begin
          ahb_drive_address(ahb_job[next]);
          address_slot = next;
          next++;
        end else begin
          ahb_drive_idle();
          address_slot = -1;
        end
      end else if (other_phase) begin
        if (other_left > 0) other_left--;
        other_ready = other_left == 0;
      end
      if (data_slot < 0) other_phase = 1'b0;
    end
    ahb_drive_idle();
    other_phase = 1'b0;
    other_ready = 1'b1;
  endtask

  initial begin
    forever begin
      wait (ahb_go);
      ahb_engine();
      ahb_go = 1'b0;
    end
  end

  task automatic ahb_run(inout ahb_xfer_t x [$]);
    ahb_lock.get();
    ahb_job = x;
    ahb_go = 1'b1;
    wait (!ahb_go);
    x = ahb_job;
    ahb_lock.put();
  endtask

  function automatic string domain_of(logic [11:0] addr);
    if (addr < 12'h100) return "fabric";
    if (addr < 12'h800) return "core";
    return "line";
  endfunction

  // One transfer that must succeed. Fabric registers take exactly one wait state and the
  // others at most twelve.
  task automatic ahb_single(logic [11:0] addr, bit write, logic [31:0] wdata,
                            output bit resp, output logic [31:0] rdata, output int waits);
    ahb_xfer_t x [$];
    x.push_back(ahb_make(addr, write, wdata));
    ahb_run(x);
    resp = x[0].resp;
    rdata = x[0].rdata;
    waits = x[0].waits;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit resp;
    logic [31:0] rdata;
    int waits;
    ahb_single(addr, 1'b1, data, resp, rdata, waits);
    check_okay(addr, resp, waits, "write");
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit resp;
    int waits;
    ahb_single(addr, 1'b0, 0, resp, data, waits);
    check_okay(addr, resp, waits, "read");
  endtask

  task automatic check_okay(logic [11:0] addr, bit resp, int waits, string what);
    if (ahb_aborted) return;
    if (resp) fail($sformatf("%s of 0x%03h got ERROR", what, addr));
    else if (domain_of(addr) == "fabric" && waits != 1 && $realtime - fabric_release_time > 20.0 * fabric_period)
      fail($sformatf("%s of fabric register 0x%03h took %0d wait states", what, addr, waits));
    else if (waits > 12)
      fail($sformatf("%s of %s register 0x%03h took %0d wait states", what, domain_of(addr), addr, waits));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, value, expected));
  endtask

  task automatic reg_expect_error(logic [11:0] addr, bit write, logic [31:0] wdata, string why);
    bit resp;
    logic [31:0] rdata;
    int waits;
    ahb_single(addr, write, wdata, resp, rdata, waits);
    if (!resp) fail($sformatf("%s of 0x%03h got OKAY %s", write ? "write" : "read", addr, why));
  endtask

  // SET-UP
  // LLID[i] resets to i below LLID_COUNT and reads 0 above, so a search over the reset values
  // finds the count without looking into the design.
  task automatic find_llid_count();
    logic [31:0] value;
    int low;
    int high;
    int middle;
    low = 16;
    high = 48;
    while (low < high) begin
      middle = (low + high) / 2;
      reg_read(REG_LLID_BASE + 12'(4 * middle), value);
      if (value == 0) high = middle;
      else if (value == middle) low = middle + 1;
      else begin
        fail($sformatf("LLID[%0d] resets to 0x%08h", middle, value));
        break;
      end
    end
    llid_count = low;
    reg_check(REG_LLID_BASE + 12'(4 * (llid_count - 1)), llid_count - 1, "last LLID entry");
    $display("LLID_COUNT %0d", llid_count);
  endtask

  task automatic enable_index(int index, bit enable = 1'b1, logic [15:0] llid = 16'hFFFF);
    if (llid == 16'hFFFF) llid = data_llid(index);
    reg_write(REG_LLID_BASE + 12'(4 * index), {15'h0, enable, llid});
    llid_index[llid] = index;
    index_llid[index] = llid;
  endtask

  task automatic enable_all();
    for (int i = 0; i < llid_count; i++) enable_index(i);
  endtask

  // Waits until every expected frame has left and the line has been idle for a while
  task automatic drain(string what, realtime limit = 200000.0);
    realtime start;
    longint  quiet_from;
    start = $realtime;
    forever begin
      line_tick();
      if (tm_idle() && dba_idle() && pending_frames() == 0 && !in_frame) begin
        quiet_from = line_cycle;
        while (!in_frame && line_cycle - quiet_from < 64 && pending_frames() == 0) line_tick();
        if (!in_frame && pending_frames() == 0) break;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%s: %0d frames still due after %0.0f ns", what, pending_frames(), limit));
        foreach (expect_data[i])
          if (expect_data[i].size() > 0)
            $display("  index %0d: %0d frames due, next %0d bytes", i, expect_data[i].size(),
                     expect_data[i][0].length);
        $display("  GATEs due %0d, other messages due %0d", expect_gate.size(), expect_other.size());
        foreach (expect_data[i]) expect_data[i].delete();
        expect_gate.delete();
        expect_other.delete();
        tm_jobs.delete();
        dba_jobs.delete();
        break;
      end
    end
  endtask

  task automatic wait_tm_idle(realtime limit = 100000.0);
    realtime start;
    start = $realtime;
    while (!tm_idle()) begin
      core_tick();
      if ($realtime - start > limit) begin
        fail("traffic manager port stalled");
        tm_jobs.delete();
        break;
      end
    end
  endtask

  task automatic wait_dba_idle(realtime limit = 100000.0);
    realtime start;
    start = $realtime;
    while (!dba_idle()) begin
      core_tick();
      if ($realtime - start > limit) begin
        fail("DBA port stalled");
        dba_jobs.delete();
        break;
      end
    end
  endtask

  // Counters of the core and line register blocks against what the bench saw
  task automatic check_tx_counters(string when);
    for (int i = 0; i < llid_count; i++) begin
      reg_check(REG_TX_FRAMES_BASE + 12'(8 * i), 32'(seen_frames[i]), $sformatf("TX_FRAMES[%0d] %s", i, when));
      reg_check(REG_TX_OCTETS_BASE + 12'(8 * i), 32'(seen_octets[i]), $sformatf("TX_OCTETS[%0d] %s", i, when));
    end
    reg_check(REG_MPCP_TX_COUNT, 32'(seen_mpcp), {"MPCP_TX_COUNT ", when});
  endtask

  task automatic check_line_counters(string when);
    logic [31:0] value;
    reg_read(REG_LINE_STATUS, value);
    if (value[0] != (line_errors != 0))
      fail($sformatf("LINE_STATUS bit 0 is %0d with %0d frames cut %s", value[0], line_errors, when));
    reg_check(REG_LINE_FRAMES, 32'(line_frames), {"LINE_FRAMES ", when});
    reg_check(REG_LINE_MPCP, 32'(line_mpcp_seen), {"LINE_MPCP ", when});
    reg_check(REG_LINE_ERRORS, 32'(line_errors), {"LINE_ERRORS ", when});
  endtask

  task automatic check_idle_state(string when);
    reg_check(REG_FREE_CELLS, CELL_COUNT, {"FREE_CELLS ", when});
    reg_check(REG_QUEUE_EMPTY0, 32'hFFFF_FFFF, {"QUEUE_EMPTY0 ", when});
    reg_check(REG_QUEUE_EMPTY1, 32'hFFFF_FFFF, {"QUEUE_EMPTY1 ", when});
  endtask

  task automatic final_checks();
    if (pending_frames() != 0) fail($sformatf("%0d frames still due at the end", pending_frames()));
    close_stamps(1'b0);
    $display("checked %0d data frames, %0d MPCPDUs, %0d gaps, %0d timestamp stretches (%0d in all phases, %0d on a known phase), %0d dba_time samples against local time",
             seen_data, seen_gates + (seen_total - seen_data - seen_gates), gap_checks, stamp_stretches,
             stamp_full_stretches, phase_checks, dba_lag_checks);
  endtask
