  // EXPECTED FRAMES
  expect_t     expect_data [MAX_INDEX][$];
  expect_t     expect_gate [$];
  expect_t     expect_other [$];
  int          llid_index [logic [15:0]];     // data index of each LLID field in use, old ones kept
  logic [15:0] index_llid [MAX_INDEX];        // LLID field that new frames of an index will carry
  bit          mpcp_llids [logic [15:0]];

  // Counters the bench keeps from what it saw, cleared with the domain that keeps the register
  longint      seen_frames [MAX_INDEX] = '{default: 0};
  longint      seen_octets [MAX_INDEX] = '{default: 0};
  longint      seen_mpcp = 0;
  longint      seen_gates = 0;
  longint      seen_data = 0;
  longint      line_frames = 0;              // since the last line reset
  longint      line_mpcp_seen = 0;
  longint      line_errors = 0;
  longint      seen_total = 0;

  // Order checks
  bit          order_active = 1'b0;
  int          order_kind [$];
  logic [15:0] order_llid [$];
  bit          robin_active = 1'b0;
  int          robin_left [MAX_INDEX] = '{default: 0};
  int          robin_last = -1;
  int          robin_seen = 0;

  // Frames that may be lost at the head of their queue after a line or core reset
  bit          loss_allowed = 1'b0;
  longint      lost_frames = 0;
  int          lost_octets [MAX_INDEX][$];   // octets of each data frame lost, oldest first
  realtime     cut_allowed_until = -1.0;

  // GATE runs: GATEs sent since the last other message, data frames ignored, and the run
  // lengths due at the next other messages
  int          gate_run_due [$];
  int          gate_run_seen = 0;

  // Frame starts on the line, for tests that wait on them
  longint      line_starts = 0;
  int          last_kind = 0;
  logic [15:0] last_llid = 0;

  function automatic void clear_core_expectations();
    foreach (expect_data[i]) expect_data[i].delete();
    expect_gate.delete();
    expect_other.delete();
    foreach (seen_frames[i]) begin
      seen_frames[i] = 0;
      seen_octets[i] = 0;
    end
    seen_mpcp = 0;
  endfunction

  function automatic int pending_frames();
    int count;
    count = expect_gate.size() + expect_other.size();
    foreach (expect_data[i]) count += expect_data[i].size();
    return count;
  endfunction

  // LINE MONITOR
  // Frames are parsed lane by lane. The gap rules are checked at every /S/: the gap from /T/
  // to /S/ is a deficit-idle-count gap of 9 to 15 bytes plus whole Idle words, and the FEC
  // credit is below 27.
  logic [7:0]  frame_data [$];
  bit          in_frame = 1'b0;
  longint      frame_start_cycle = 0;
  realtime     frame_start_time = 0.0;
  int          frame_start_lane = 0;
  longint      fec_credit = 0;
  longint      last_terminate = -1;          // byte position of the last /T/, -1 for none
  bit [3:0]    deficit_set = 4'b0001;        // deficit idle counts that explain the gaps so far
  bit          gap_fresh = 1'b0;             // a core reset restarted the builder's stream
  longint      gap_checks = 0;
  longint      gap_extra_words = 0;
  longint      idle_words = 0;

  function automatic void restart_gap_rules();
    fec_credit = 0;
    last_terminate = -1;
    deficit_set = 4'b0001;
  endfunction

  function automatic void check_gap(longint terminate, longint start);
    longint length;
    longint base;
    int     misalignment;
    bit [3:0] next_set;
    length = start - terminate;
    base = length;
    while (base > 15) base -= 8;
    if (base < 9) begin
      fail($sformatf("gap of %0d bytes from /T/ to /S/", length));
      deficit_set = 4'b1111;
      return;
    end
    if (length > base) gap_extra_words += (length - base) / 8;
    misalignment = int'((terminate + 12) % 4);
    next_set = 4'b0000;
    for (int d = 0; d < 4; d++) begin
      if (!deficit_set[d]) continue;
      if (misalignment == 0) begin
        if (base == 12) next_set[d] = 1'b1;
      end else if (d + misalignment <= 3) begin
        if (base == 12 - misalignment) next_set[d + misalignment] = 1'b1;
      end else begin
        if (base == 16 - misalignment) next_set[d - (4 - misalignment)] = 1'b1;
      end
    end
    gap_checks++;
    if (next_set == 0) begin
      fail($sformatf("gap of %0d bytes after /T/ at lane %0d breaks the deficit idle count (counts %b)",
                     length, terminate % 8, deficit_set));
      next_set = 4'b1111;
    end
    deficit_set = next_set;
  endfunction

  always @(posedge clk_line) begin
    #(SKEW);
    if (!rst_line_n) begin
      if (in_frame) in_frame = 1'b0;
      restart_gap_rules();
    end else if (reset_acted) begin
      line_word(xgmii_txd, xgmii_txc);
    end
  end

  task automatic line_word(logic [63:0] txd, logic [7:0] txc);
    bit         all_idle;
    logic [7:0] data;
    longint     position;
    longint     credit_before;
    all_idle = 1'b1;
    credit_before = fec_credit;
    for (int lane = 0; lane < 8; lane++) begin
      data = txd[8 * lane +: 8];
      position = 8 * line_cycle + lane;
      if (!(txc[lane] && data == CH_IDLE)) all_idle = 1'b0;
      if (!in_frame) begin
        if (txc[lane] && data == CH_IDLE) continue;
        if (!(txc[lane] && data == CH_START)) begin
          fail($sformatf("lane %0d carries %s 0x%02h between frames", lane,
                         txc[lane] ? "control" : "data", data));
          continue;
        end
        if (lane != 0 && lane != 4) fail($sformatf("/S/ in lane %0d", lane));
        if (credit_before >= 27) fail($sformatf("/S/ with FEC credit %0d", credit_before));
        if (last_terminate >= 0 && !gap_fresh) check_gap(last_terminate, position);
        if (gap_fresh && rst_core_n) begin
          gap_fresh = 1'b0;
          deficit_set = 4'b0001;
        end
        in_frame = 1'b1;
        frame_data.delete();
        frame_start_cycle = line_cycle;
        frame_start_time = $realtime;
        frame_start_lane = lane;
        line_starts++;
      end else if (txc[lane]) begin
        if (data == CH_TERMINATE || data == CH_ERROR) begin
          in_frame = 1'b0;
          last_terminate = position;
          if (data == CH_ERROR) deficit_set = 4'b1111;
          frame_done(data == CH_ERROR);
        end else begin
          fail($sformatf("control 0x%02h in lane %0d inside a frame", data, lane));
        end
      end else begin
        frame_data.push_back(data);
      end
    end
    if (all_idle) begin
      idle_words++;
      fec_credit = (fec_credit > 27) ? fec_credit - 27 : 0;
    end else begin
      fec_credit += 4;
    end
  endtask

  // FRAME CHECKS
  task automatic frame_done(bit cut);
    logic [15:0] llid;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [7:0]  body [$];
    int          length;
    longint      reference_cycle;
    realtime     reference_time;

    // the first destination address byte is in the word after /S/, in the lane of /S/
    reference_cycle = frame_start_cycle + 1;
    if (cut) begin
      line_errors++;
      if ($realtime > cut_allowed_until) fail("frame ended with /E/ outside a core reset");
      cut_frame();
      return;
    end
    line_frames++;
    if (frame_data.size() < 7 + 64) begin
      fail($sformatf("frame of %0d bytes after /S/", frame_data.size()));
      return;
    end
    if (frame_data[0] != 8'h55 || frame_data[1] != 8'hD5 || frame_data[2] != 8'h55 ||
        frame_data[3] != 8'h55)
      fail($sformatf("preamble %02h %02h %02h %02h", frame_data[0], frame_data[1],
                     frame_data[2], frame_data[3]));
    llid = {frame_data[4], frame_data[5]};
    if (frame_data[6] != crc8_llid(llid))
      fail($sformatf("CRC-8 0x%02h for LLID 0x%04h, expected 0x%02h", frame_data[6], llid,
                     crc8_llid(llid)));
    length = frame_data.size() - 7 - 4;
    body = frame_data[7 : 7 + length - 1];
    crc = 32'hFFFF_FFFF;
    foreach (body[k]) crc = crc32_byte(crc, body[k]);
    crc = ~crc;
    fcs = {frame_data[7 + length + 3], frame_data[7 + length + 2], frame_data[7 + length + 1],
           frame_data[7 + length]};
    if (fcs != crc) fail($sformatf("FCS 0x%08h of LLID 0x%04h, computed 0x%08h", fcs, llid, crc));
    seen_total++;
    if (llid_index.exists(llid)) data_frame(llid_index[llid], llid, body, fcs);
    else if (mpcp_llids.exists(llid)) mpcp_frame(llid, body, reference_cycle);
    else fail($sformatf("frame with unknown LLID 0x%04h, %0d bytes", llid, length));
  endtask

  task automatic compare_order(int kind, logic [15:0] llid);
    last_kind = kind;
    last_llid = llid;
    if (!order_active) return;
    if (order_kind.size() == 0) begin
      fail($sformatf("frame of kind %0d LLID 0x%04h after the expected order", kind, llid));
      return;
    end
    if (order_kind[0] != kind || order_llid[0] != llid)
      fail($sformatf("frame of kind %0d LLID 0x%04h where kind %0d LLID 0x%04h was due",
                     kind, llid, order_kind[0], order_llid[0]));
    void'(order_kind.pop_front());
    void'(order_llid.pop_front());
    if (order_kind.size() == 0) order_active = 1'b0;
  endtask

  task automatic data_frame(int index, logic [15:0] llid, input logic [7:0] body [$], input logic [31:0] fcs);
    expect_t     head;
    logic [7:0]  data [$];
    bit          match;
    compare_order(KIND_DATA, llid);
    robin_step(index);
    forever begin
      if (expect_data[index].size() == 0) begin
        fail($sformatf("data frame of index %0d that was not expected", index));
        return;
      end
      head = expect_data[index][0];
      frame_bytes(head.seed, head.length, data);
      match = body.size() == head.length;
      if (match) foreach (data[k]) if (body[k] != data[k]) match = 1'b0;
      if (match || !loss_allowed) break;
      void'(expect_data[index].pop_front());
      lost_octets[index].push_back(head.length + 4);
      lost_frames++;
    end
    void'(expect_data[index].pop_front());
    if (llid != head.llid)
      fail($sformatf("index %0d frame under LLID 0x%04h, expected 0x%04h", index, llid, head.llid));
    if (body.size() != head.length) begin
      fail($sformatf("index %0d frame of %0d bytes, expected %0d", index, body.size(), head.length));
      return;
    end
    foreach (data[k]) begin
      if (body[k] != data[k]) begin
        fail($sformatf("index %0d frame of %0d bytes: byte %0d is 0x%02h, expected 0x%02h",
                       index, head.length, k, body[k], data[k]));
        break;
      end
    end
    if (head.model_check && (fcs != head.fcs || crc8_llid(llid) != head.crc))
      fail($sformatf("index %0d: FCS 0x%08h and CRC-8 0x%02h, the model gives 0x%08h and 0x%02h",
                     index, fcs, crc8_llid(llid), head.fcs, head.crc));
    seen_frames[index]++;
    seen_octets[index] += head.length + 4;
    seen_data++;
  endtask

  task automatic mpcp_frame(logic [15:0] llid, input logic [7:0] body [$], input longint reference_cycle);
    expect_t     head;
    logic [7:0]  data [$];
    logic [15:0] opcode;
    logic [31:0] stamp;
    bit          gate;
    int          mismatch;
    if (body.size() != 60) begin
      fail($sformatf("MPCPDU of %0d bytes", body.size()));
      return;
    end
    opcode = {body[14], body[15]};
    gate = opcode == GATE_OPCODE;
    compare_order(gate ? KIND_GATE : KIND_OTHER, llid);
    gate_run_step(gate, llid);
    forever begin
      if ((gate ? expect_gate.size() : expect_other.size()) == 0) begin
        fail($sformatf("MPCPDU LLID 0x%04h opcode 0x%04h that was not expected", llid, opcode));
        return;
      end
      head = gate ? expect_gate[0] : expect_other[0];
      if (head.llid == llid || !loss_allowed) break;
      if (gate) void'(expect_gate.pop_front());
      else void'(expect_other.pop_front());
      lost_frames++;
    end
    if (gate) void'(expect_gate.pop_front());
    else void'(expect_other.pop_front());
    if (head.llid != llid) begin
      fail($sformatf("MPCPDU LLID 0x%04h where 0x%04h was next in its queue", llid, head.llid));
      return;
    end
    mpcp_bytes(head.seed, head.opcode, data);
    mismatch = -1;
    foreach (data[k]) if (k < 16 || k > 19) if (body[k] != data[k] && mismatch < 0) mismatch = k;
    if (mismatch >= 0)
      fail($sformatf("MPCPDU LLID 0x%04h byte %0d is 0x%02h, expected 0x%02h", llid, mismatch,
                     body[mismatch], data[mismatch]));
    stamp = {body[16], body[17], body[18], body[19]};
    time_stamp(reference_cycle, frame_start_time + line_period, stamp);
    line_mpcp_seen++;
    seen_mpcp++;
    if (gate) seen_gates++;
  endtask

  task automatic gate_run_step(bit gate, logic [15:0] llid);
    if (gate) begin
      gate_run_seen++;
      return;
    end
    if (gate_run_due.size() > 0) begin
      if (gate_run_seen != gate_run_due[0])
        fail($sformatf("%0d GATEs in a row before the other message LLID 0x%04h, %0d due",
                       gate_run_seen, llid, gate_run_due[0]));
      void'(gate_run_due.pop_front());
    end
    gate_run_seen = 0;
  endtask

  // A frame cut with /E/ must be a true beginning of the frame due. A cut MPCPDU counts as
  // timestamped when its timestamp field went out before the cut.
  task automatic cut_frame();
    logic [15:0] llid;
    expect_t     head;
    logic [7:0]  data [$];
    int          index;
    if (frame_data.size() < 7) return;
    llid = {frame_data[4], frame_data[5]};
    if (mpcp_llids.exists(llid)) begin
      if (frame_data.size() >= 7 + 20) line_mpcp_seen++;
      if (expect_gate.size() > 0 && expect_gate[0].llid == llid) void'(expect_gate.pop_front());
      else if (expect_other.size() > 0 && expect_other[0].llid == llid) void'(expect_other.pop_front());
      return;
    end
    if (!llid_index.exists(llid)) return;
    index = llid_index[llid];
    if (expect_data[index].size() == 0) return;
    head = expect_data[index].pop_front();
    frame_bytes(head.seed, head.length, data);
    for (int k = 7; k < frame_data.size() && k - 7 < data.size(); k++)
      if (frame_data[k] != data[k - 7]) begin
        fail($sformatf("frame cut with /E/ differs at byte %0d", k - 7));
        break;
      end
  endtask

  // ROUND ROBIN
  // With every frame queued before scheduling starts, each frame must come from the next
  // index after the last one served that still holds frames.
  function automatic void robin_start();
    foreach (robin_left[i]) robin_left[i] = expect_data[i].size();
    robin_last = -1;
    robin_seen = 0;
    robin_active = 1'b1;
  endfunction

  task automatic robin_step(int index);
    int next;
    int left;
    if (!robin_active) return;
    left = 0;
    foreach (robin_left[i]) left += robin_left[i];
    if (left == 0) begin
      robin_active = 1'b0;
      return;
    end
    if (robin_last >= 0) begin
      next = robin_last;
      for (int step = 1; step <= MAX_INDEX; step++) begin
        next = (robin_last + step) % MAX_INDEX;
        if (robin_left[next] > 0) break;
      end
      if (index != next) fail($sformatf("index %0d served where round robin gives %0d", index, next));
    end
    if (robin_left[index] > 0) robin_left[index]--;
    robin_last = index;
    robin_seen++;
    if (left == 1) robin_active = 1'b0;
  endtask

  // dba_time state and loads
  logic [31:0] dba_last = 0;
  bit          dba_last_valid = 1'b0;
  bit          time_load_window = 1'b0;
  logic [31:0] time_load_value = 0;
  int          time_load_jumps = 0;
  logic [31:0] time_load_old = 0;

  // LOCAL TIME
  // Each stretch between loads and resets collects (line cycle, timestamp) pairs. Exactly one
  // of the ten patterns that add two quanta in five line cycles, at one offset, must explain
  // all of them.
  longint  stamp_cycle [$];
  longint  stamp_value [$];
  bit      stamps_open = 1'b0;
  longint  stamps_from_cycle = 0;
  int      stamp_stretches = 0;
  int      stamp_full_stretches = 0;
  bit      phase_known = 1'b0;           // the phase of local time follows from the last line reset
  longint  phase_origin = 0;             // line cycle at which the phase counter left 0
  bit      count_known = 1'b0;           // and no load came since
  int      phase_checks = 0;

  // Local time `cycles` after the phase counter leaves 0: steps where the phase goes to 1 and 3
  function automatic longint spec_time(longint cycles);
    longint steps [5] = '{0, 1, 1, 2, 2};
    return 2 * (cycles / 5) + steps[cycles % 5];
  endfunction

  // dba_time history, to hold each timestamp against dba_time around its reference word
  realtime     dba_sample_time [64] = '{default: 0.0};
  logic [31:0] dba_sample_value [64] = '{default: 0};
  int          dba_sample_next = 0;
  bit          dba_check_on = 1'b1;
  longint      dba_stamp_checks = 0;

  function automatic void open_stamps();
    stamp_cycle.delete();
    stamp_value.delete();
    stamps_open = 1'b1;
    stamps_from_cycle = line_cycle + 1;
  endfunction

  task automatic time_stamp(longint cycle, realtime reference, logic [31:0] stamp);
    if (!stamps_open || cycle < stamps_from_cycle) return;
    stamp_cycle.push_back(cycle);
    stamp_value.push_back(stamp);
    if (dba_check_on) fork
      dba_against_stamp(reference, stamp);
    join_none
  endtask

  // dba_time lags local time by 2 to 6 core cycles, and local time gains at most two quanta
  // over the four cycles between, so every sample in that window is within two of the stamp.
  task automatic dba_against_stamp(realtime reference, logic [31:0] stamp);
    realtime early;
    realtime late;
    logic [31:0] value;
    int      samples;
    early = reference + 2.0 * core_period;
    late = reference + 6.0 * core_period;
    if ($realtime < late + core_period) #(late + core_period - $realtime);
    if (!dba_check_on || !stamps_open || time_load_window || !rst_core_n || !rst_line_n) return;
    samples = 0;
    for (int k = 0; k < 64; k++) begin
      if (dba_sample_time[k] < early || dba_sample_time[k] > late) continue;
      value = dba_sample_value[k];
      samples++;
      if ($signed(value - stamp) > 2 || $signed(stamp - value) > 2)
        fail($sformatf("timestamp 0x%08h but dba_time 0x%08h %0.1f ns after its reference word",
                       stamp, value, dba_sample_time[k] - reference));
    end
    if (samples == 0) fail("no dba_time sample around a timestamp");
    dba_stamp_checks++;
  endtask

  task automatic close_stamps(bit need_all_phases);
    int     fits;
    bit [4:0] phases;
    logic [4:0] pattern;
    logic [31:0] offset;
    bit     ok;
    if (!stamps_open) return;
    stamps_open = 1'b0;
    if (stamp_cycle.size() == 0) begin
      if (need_all_phases) fail("no timestamp in a stretch that needs them");
      return;
    end
    phases = '0;
    foreach (stamp_cycle[k]) phases[stamp_cycle[k] % 5] = 1'b1;
    fits = 0;

    // local time steps twice in five cycles, the steps two and three cycles apart
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 2; second <= first + 3 && second < 5; second++) begin
        if (second - first == 3 && first > 1) continue;
        pattern = (5'b1 << first) | (5'b1 << second);
        offset = 32'(stamp_value[0] - pattern_time(pattern, stamp_cycle[0]));
        ok = 1'b1;
        foreach (stamp_cycle[k])
          if (32'(pattern_time(pattern, stamp_cycle[k]) + offset) != stamp_value[k]) ok = 1'b0;
        if (ok) fits++;
      end
    end
    stamp_stretches++;
    if (phases == 5'b11111) stamp_full_stretches++;
    if (fits == 0)
      fail($sformatf("no fixed pattern of local time explains the %0d timestamps of a stretch",
                     stamp_cycle.size()));
    if (phases == 5'b11111 && fits != 1)
      fail($sformatf("%0d patterns explain timestamps in all five phases", fits));
    if (need_all_phases && phases != 5'b11111)
      fail($sformatf("timestamps covered phases %b only", phases));
    if (phase_known) begin
      phase_checks++;
      offset = 32'(stamp_value[0] - spec_time(stamp_cycle[0] - phase_origin));
      if (count_known && offset != 0)
        fail($sformatf("timestamp 0x%08h at line cycle %0d, local time from the line reset gives 0x%08h",
                       stamp_value[0], stamp_cycle[0], 32'(spec_time(stamp_cycle[0] - phase_origin))));
      foreach (stamp_cycle[k])
        if (32'(stamp_value[k] - spec_time(stamp_cycle[k] - phase_origin)) != offset) begin
          fail($sformatf("timestamp 0x%08h at line cycle %0d is off the phase of local time by %0d",
                         stamp_value[k], stamp_cycle[k],
                         $signed(32'(stamp_value[k] - spec_time(stamp_cycle[k] - phase_origin) - offset))));
          break;
        end
    end
  endtask

  // Local time that the bench expects at each line edge, once its phase and count are known
  realtime     expected_time_at [64] = '{default: -1.0};
  longint      expected_time_value [64] = '{default: 0};
  longint      dba_lag_checks = 0;

  always @(posedge clk_line) begin
    #(SKEW);
    expected_time_at[line_cycle % 64] = (phase_known && count_known && rst_line_n) ? $realtime - SKEW : -1.0;
    expected_time_value[line_cycle % 64] = spec_time(line_cycle - phase_origin);
  end

  function automatic void forget_expected_time();
    foreach (expected_time_at[k]) expected_time_at[k] = -1.0;
  endfunction

  // dba_time must show a value that local time held 2 to 6 core cycles before
  function automatic void dba_lag_check(realtime now, logic [31:0] value);
    longint low;
    longint high;
    bit     found;
    bit     known;
    realtime first;
    low = -1;
    high = -1;
    known = 1'b1;
    first = now;
    for (int k = 0; k < 64; k++) begin
      if (expected_time_at[k] < 0) continue;
      if (expected_time_at[k] < first) first = expected_time_at[k];
    end
    if (first > now - 6.0 * core_period - line_period) return;
    found = 1'b0;
    for (int k = 0; k < 64; k++) begin
      realtime edge_time;
      edge_time = expected_time_at[k];
      if (edge_time < 0) continue;
      // the value set at an edge holds until the next edge
      if (edge_time <= now - 2.0 * core_period && edge_time + line_period > now - 6.0 * core_period)
        if (32'(expected_time_value[k]) == value) found = 1'b1;
    end
    dba_lag_checks++;
    if (!found) fail($sformatf("dba_time 0x%08h is not a value that local time held 2 to 6 core cycles before",
                               value));
  endfunction

  // DBA_TIME MONITOR
  // dba_time steps by one at most, except around a load, a line reset and a core reset.
  realtime     line_jump_until = -1.0;      // dba_time may jump once to the new count until then
  realtime     core_jump_until = -1.0;      // and once from 0 after a core reset

  always @(posedge clk_core) begin
    #(SKEW);
    dba_sample_time[dba_sample_next] = $realtime;
    dba_sample_value[dba_sample_next] = dba_time;
    dba_sample_next = (dba_sample_next + 1) % 64;
    if (!reset_acted || !rst_core_n) begin
      dba_last_valid = 1'b0;
    end else if (!dba_last_valid) begin
      dba_last = dba_time;
      dba_last_valid = 1'b1;
    end else begin
      if (!rst_line_n && $realtime - line_assert_time > 6.0 * core_period && dba_time != dba_last)
        fail($sformatf("dba_time moved from 0x%08h to 0x%08h in a line reset", dba_last, dba_time));
      else if (dba_time != dba_last && dba_time != dba_last + 1) dba_jump(dba_last, dba_time);
      if (!time_load_window && rst_line_n && $realtime > line_jump_until && $realtime > core_jump_until)
        dba_lag_check($realtime, dba_time);
      dba_last = dba_time;
    end
  end

  task automatic dba_jump(logic [31:0] old_value, logic [31:0] new_value);
    if (time_load_window) begin
      time_load_jumps++;
      time_load_old = old_value;
      if (time_load_jumps > 1)
        fail($sformatf("dba_time moved from 0x%08h to 0x%08h after its load step", old_value, new_value));
      else if (new_value - time_load_value > 32'd24)
        fail($sformatf("dba_time moved from 0x%08h to 0x%08h in a load of 0x%08h", old_value,
                       new_value, time_load_value));
    end else if ($realtime < core_jump_until) begin
      core_jump_until = -1.0;
    end else if ($realtime < line_jump_until) begin
      line_jump_until = -1.0;
      if (new_value > 32'd24)
        fail($sformatf("dba_time moved from 0x%08h to 0x%08h after a line reset", old_value, new_value));
    end else begin
      fail($sformatf("dba_time stepped from 0x%08h to 0x%08h", old_value, new_value));
    end
  endtask

  // RESET BOOKKEEPING
  task automatic core_reset_event();

    // the line side may still finish, or cut, the frame it has begun
    cut_allowed_until = $realtime + RESET_NS + 20.0 * line_period;
    fork
      begin
        #(RESET_NS - 10.0);
        clear_core_expectations();
      end
    join_none
    tm_reset_event();
    dba_reset_event();

    // the builder starts afresh, so the first gap after the reset has no rule
    fec_credit = 0;
    gap_fresh = 1'b1;
  endtask

  task automatic core_release_event();
    core_jump_until = $realtime + 40.0 * core_period;
  endtask

  task automatic line_release_event(bit aligned);
    line_jump_until = $realtime + 60.0 * core_period;

    // the internal reset ends after two edges, and the phase counter leaves 0 at the next one
    phase_known = aligned;
    phase_origin = line_cycle + 2;
    count_known = aligned;
  endtask

  task automatic line_reset_event();
    line_frames = 0;
    line_mpcp_seen = 0;
    line_errors = 0;
    close_stamps(1'b0);
    count_known = 1'b0;
    forget_expected_time();
    dba_line_reset_event();
  endtask
