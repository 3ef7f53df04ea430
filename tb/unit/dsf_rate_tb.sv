`timescale 1ns/1ps

module dsf_rate_tb;

  localparam int          LLID_COUNT = 32;
  localparam realtime     SKEW = 1.0;
  localparam realtime     LINE_PERIOD = 6.4;
  localparam logic [15:0] LLID = 16'h1234;

  // CLOCKS AND RESET
  real  core_period = 7.2727;
  logic clk = 1'b0;
  logic clk_line = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

  // The line clock is asynchronous, so it starts off the core clock's edges
  initial begin
    #(1.7);
    forever #(LINE_PERIOD / 2.0) clk_line = ~clk_line;
  end

  // SINK CHOICE
  // +sink=free or +sink=stall runs one sink alone, otherwise the free sink runs first
  string sink_choice = "both";
  logic  stall_sink = 1'b0;
  logic  builder_full;

  initial void'($value$plusargs("sink=%s", sink_choice));

  // QUEUE MANAGER AND BUILDER
  logic                     tm_valid = 1'b0;
  logic                     tm_ready;
  logic [127:0]             tm_data = '0;
  logic                     tm_sof = 1'b0;
  logic                     tm_eof = 1'b0;
  logic [5:0]               tm_llid = '0;
  logic [10:0]              tm_bytes = '0;
  logic                     sched_enable = 1'b0;
  logic [LLID_COUNT-1:0]    index_empty;
  logic [8:0]               free_cells;
  logic                     drop_length;
  logic                     drop_index;
  logic                     drop_format;
  logic                     drop_disabled;
  logic                     deq_valid;
  logic [127:0]             deq_data;
  logic                     deq_sof;
  logic                     deq_eof;
  logic [5:0]               deq_index;
  logic [10:0]              deq_bytes;
  logic                     deq_hold;
  logic                     frame_done;
  logic                     fifo_write;
  dsf_pkg::fifo_entry_t     fifo_entry;
  logic                     fifo_full;
  logic                     tx_frame;
  logic [5:0]               tx_index;
  logic [11:0]              tx_octets;
  logic                     mpcp_sent;
  logic                     drop_line_reset;
  logic                     mpcp_take;
  logic                     mpcp_take_gate;
  logic [1:0]               mpcp_in_flight;

  dsf_queue_manager #(.LLID_COUNT(LLID_COUNT)) u_queue_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .tm_valid      (tm_valid),
    .tm_ready      (tm_ready),
    .tm_data       (tm_data),
    .tm_sof        (tm_sof),
    .tm_eof        (tm_eof),
    .tm_llid       (tm_llid),
    .tm_bytes      (tm_bytes),
    .index_enable  ({LLID_COUNT{1'b1}}),
    .sched_enable  (sched_enable),
    .index_empty   (index_empty),
    .free_cells    (free_cells),
    .drop_length   (drop_length),
    .drop_index    (drop_index),
    .drop_format   (drop_format),
    .drop_disabled (drop_disabled),
    .deq_valid     (deq_valid),
    .deq_data      (deq_data),
    .deq_sof       (deq_sof),
    .deq_eof       (deq_eof),
    .deq_index     (deq_index),
    .deq_bytes     (deq_bytes),
    .deq_hold      (deq_hold),
    .frame_done    (frame_done)
  );

  // No MPCP message waits. The free sink holds fifo_full low, the stalling sink is the transmit FIFO.
  assign builder_full = stall_sink && fifo_full;

  dsf_builder #(.LLID_COUNT(LLID_COUNT)) u_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .deq_valid          (deq_valid),
    .deq_data           (deq_data),
    .deq_sof            (deq_sof),
    .deq_eof            (deq_eof),
    .deq_index          (deq_index),
    .deq_bytes          (deq_bytes),
    .deq_hold           (deq_hold),
    .frame_done         (frame_done),
    .index_llid         ({LLID_COUNT{LLID}}),
    .line_down          (1'b0),
    .mpcp_gate_waiting  (1'b0),
    .mpcp_other_waiting (1'b0),
    .gate_run_limit     (3'd4),
    .mpcp_take          (mpcp_take),
    .mpcp_take_gate     (mpcp_take_gate),
    .mpcp_in_flight     (mpcp_in_flight),
    .mpcp_rvalid        (1'b0),
    .mpcp_rpair         (2'b00),
    .mpcp_rdata         (128'h0),
    .fifo_write         (fifo_write),
    .fifo_entry         (fifo_entry),
    .fifo_full          (builder_full),
    .tx_frame           (tx_frame),
    .tx_index           (tx_index),
    .tx_octets          (tx_octets),
    .mpcp_sent          (mpcp_sent),
    .drop_line_reset    (drop_line_reset)
  );

  // STALLING SINK
  logic                      read_ready = 1'b0;
  logic                      read_valid;
  dsf_pkg::line_word_t [3:0] read_words;

  dsf_tx_fifo u_tx_fifo (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .line_down   (1'b0),
    .fifo_write  (fifo_write && stall_sink),
    .fifo_entry  (fifo_entry),
    .fifo_full   (fifo_full),
    .clk_line    (clk_line),
    .rst_line_n  (rst_n),
    .test_mode   (1'b0),
    .test_enable (1'b0),
    .read_ready  (read_ready),
    .read_valid  (read_valid),
    .read_words  (read_words)
  );

  // The line side takes one entry in every four line cycles. In a stall it also skips read slots,
  // which holds the FIFO full for up to 48 slots at a time.
  logic [1:0] slot = 2'd0;
  bit         stalls_on = 1'b0;
  int         stall_left = 0;
  int         stall_slots = 0;
  bit         line_started = 1'b0;
  longint     line_offered = 0;
  longint     line_taken = 0;
  longint     line_offered_last = 0;
  realtime    line_missed [$];
  realtime    line_last_take;
  longint     entries_read = 0;

  always @(posedge clk_line) begin
    bit withhold;
    if (read_ready && read_valid) begin
      if (!line_started) begin
        line_started = 1'b1;
        line_offered = 0;
        line_taken = 0;
      end
      entries_read++;
      line_taken++;
    end
    if (read_ready && line_started) begin
      line_offered++;
      if (read_valid) begin
        line_offered_last = line_offered;
        line_last_take = $realtime;
      end else begin
        line_missed.push_back($realtime);
      end
    end

    withhold = 1'b0;
    if (slot == 2'd2 && stalls_on) begin
      if (stall_left == 0 && $urandom_range(15) == 0) stall_left = $urandom_range(48, 1);
      if (stall_left > 0) begin
        stall_left--;
        stall_slots++;
        withhold = 1'b1;
      end
    end
    read_ready <= slot == 2'd2 && !withhold;
    slot <= slot + 2'd1;
  end

  // STATE
  // The hold loop lets 6 words follow the count's crossing of HOLD_LEVEL (14 of 22 words), so the
  // input queue peaks at 20. A stage added to the loop must lower HOLD_LEVEL by one, so the peak is
  // held at 20, and a longer loop or a higher level fails here before it can overflow the queue.
  localparam int QUEUE_PEAK_LIMIT = 20;

  int          errors = 0;
  logic [7:0]  sent_bytes [$];          // every byte offered, in order
  int          sent_lengths [$];
  int          seen_frames = 0;
  int          seen_words = 0;
  int          frame_word = 0;
  int          frame_length = 0;
  longint      cycle = 0;
  longint      first_word_cycle = -1;
  longint      last_word_cycle = -1;
  int          tx_frames = 0;
  int          drops = 0;
  int          expected_frames = 0;
  int          hold_cycles = 0;
  int          queue_peak = 0;
  longint      idle_cycles [$];

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20) $display("BENCH FAIL rate at %0.1f ns: %s", $realtime, reason);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // DEQUEUE MONITOR
  always @(posedge clk) begin
    #(SKEW);
    if (rst_n && sched_enable && first_word_cycle >= 0 && !deq_valid) idle_cycles.push_back(cycle - first_word_cycle);
    if (rst_n && sched_enable && deq_hold) hold_cycles++;
    if (rst_n && int'(u_builder.queue_count) > queue_peak) queue_peak = int'(u_builder.queue_count);
    if (rst_n && deq_valid) begin
      if (first_word_cycle < 0) first_word_cycle = cycle;
      last_word_cycle = cycle;
      seen_words++;
      if (deq_sof) begin
        if (frame_word != 0) fail("deq_sof inside a frame");
        frame_word = 0;
        frame_length = sent_lengths.size() > 0 ? sent_lengths.pop_front() : 0;
        if (deq_bytes != frame_length) fail($sformatf("deq_bytes %0d, expected %0d", deq_bytes, frame_length));
        if (deq_index != 0) fail($sformatf("deq_index %0d", deq_index));
      end
      for (int b = 0; b < 16; b++) begin
        if (16 * frame_word + b < frame_length) begin
          if (sent_bytes.size() == 0) begin
            fail("more bytes than were sent");
            break;
          end
          if (deq_data[8 * b +: 8] != sent_bytes[0])
            fail($sformatf("frame %0d byte %0d is 0x%02h, expected 0x%02h", seen_frames,
                           16 * frame_word + b, deq_data[8 * b +: 8], sent_bytes[0]));
          void'(sent_bytes.pop_front());
        end
      end
      frame_word++;
      if (deq_eof) begin
        if (16 * frame_word < frame_length) fail("deq_eof before the frame's last word");
        frame_word = 0;
        seen_frames++;
      end
    end
    if (rst_n && tx_frame) tx_frames++;
    if (rst_n && (drop_length || drop_index || drop_format || drop_disabled)) drops++;
  end

  // FIFO PORT SCOREBOARD
  // Every entry that the FIFO takes is read byte by byte against the frames sent, so a word of the
  // builder's input queue that is lost, repeated or overwritten fails here.
  logic [7:0] line_expected [$];
  int         line_lengths [$];
  int         line_frames = 0;
  bit         line_in_frame = 1'b0;
  int         line_preamble = 0;        // preamble bytes still to come
  int         line_data = 0;
  int         line_length = 0;
  int         line_fcs = 0;
  int         line_gap = 0;
  int         line_gap_longest = 0;
  int         line_phase_start = 0;       // gaps before the first frame of a run are not counted
  longint     entries_written = 0;

  function automatic void line_byte(logic [7:0] value, logic ctrl, logic covered, logic fcs);
    logic [7:0] preamble [1:6] = '{8'h55, 8'hD5, 8'h55, 8'h55, LLID[15:8], LLID[7:0]};
    if (ctrl) begin
      if (line_in_frame && value != dsf_pkg::XGMII_TERMINATE) begin
        fail($sformatf("line frame %0d: control 0x%02h inside the frame", line_frames, value));
        line_in_frame = 1'b0;
      end
      if (value == dsf_pkg::XGMII_START) begin
        if (line_frames > line_phase_start && line_gap > line_gap_longest) line_gap_longest = line_gap;
        line_in_frame = 1'b1;
        line_preamble = 7;
        line_data = 0;
        line_fcs = 0;
        line_length = line_lengths.size() > 0 ? line_lengths.pop_front() : 0;
      end else if (value == dsf_pkg::XGMII_TERMINATE) begin
        if (!line_in_frame) fail($sformatf("line frame %0d: /T/ outside a frame", line_frames));
        else if (line_data != line_length || line_fcs != 4)
          fail($sformatf("line frame %0d: %0d data and %0d FCS bytes, expected %0d and 4", line_frames, line_data,
                         line_fcs, line_length));
        line_in_frame = 1'b0;
        line_frames++;
        line_gap = 1;
      end else if (value == dsf_pkg::XGMII_IDLE) begin
        line_gap++;
      end else begin
        fail($sformatf("line frame %0d: control 0x%02h", line_frames, value));
      end
    end else if (!line_in_frame) begin
      fail($sformatf("line frame %0d: data 0x%02h outside a frame", line_frames, value));
    end else if (line_preamble > 0) begin
      if (covered || fcs) fail($sformatf("line frame %0d: preamble byte %0d marked as frame data", line_frames, 8 - line_preamble));
      else if (line_preamble > 1 && value != preamble[8 - line_preamble])
        fail($sformatf("line frame %0d: preamble byte %0d is 0x%02h", line_frames, 8 - line_preamble, value));
      line_preamble--;
    end else if (covered) begin
      if (line_fcs != 0) fail($sformatf("line frame %0d: data after the FCS slot", line_frames));
      if (line_expected.size() == 0) fail($sformatf("line frame %0d: more bytes than were sent", line_frames));
      else begin
        if (value != line_expected[0])
          fail($sformatf("line frame %0d byte %0d is 0x%02h, expected 0x%02h", line_frames, line_data, value,
                         line_expected[0]));
        void'(line_expected.pop_front());
      end
      line_data++;
    end else if (fcs) begin
      line_fcs++;
    end else begin
      fail($sformatf("line frame %0d: byte %0d of no class", line_frames, line_data));
    end
  endfunction

  always @(posedge clk) begin
    #(SKEW);
    if (rst_n && fifo_write && !builder_full) begin
      if (stall_sink) entries_written++;
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 8; k++) begin
          line_byte(fifo_entry.word[w].data[8 * k +: 8], fifo_entry.word[w].ctrl[k], fifo_entry.word[w].covered[k],
                    fifo_entry.word[w].fcs[k]);
        end
      end
    end
  end

  // TRAFFIC MANAGER DRIVER
  task automatic send_frame(int length, logic [31:0] seed);
    logic [31:0] state;
    logic [7:0]  data [$];
    int          words;
    state = seed;
    for (int k = 0; k < length; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      data.push_back(state[7:0]);
      sent_bytes.push_back(state[7:0]);
      line_expected.push_back(state[7:0]);
    end
    sent_lengths.push_back(length);
    line_lengths.push_back(length);
    words = (length + 15) / 16;
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 16; b++) tm_data[8 * b +: 8] = (16 * w + b < length) ? data[16 * w + b] : 8'h00;
      tm_sof = w == 0;
      tm_eof = w == words - 1;
      tm_llid = 6'd0;
      tm_bytes = 11'(length);
      tm_valid = 1'b1;
      // the word moves at the first edge with tm_ready high before it
      forever begin
        bit ready;
        ready = tm_ready;
        @(posedge clk);
        #(SKEW);
        if (ready) break;
      end
    end
    tm_valid = 1'b0;
  endtask

  // Fills the buffer with scheduling off, then lets it run out with scheduling on
  task automatic run_out(string name, int lengths [$], output real rate, output int idle);
    longint span;
    sched_enable = 1'b0;
    seen_words = 0;
    first_word_cycle = -1;
    hold_cycles = 0;
    queue_peak = 0;
    line_started = 1'b0;
    line_missed.delete();
    line_gap_longest = 0;
    line_phase_start = line_frames;
    stall_slots = 0;
    idle_cycles.delete();
    foreach (lengths[k]) send_frame(lengths[k], $urandom | 1);
    repeat (40) @(posedge clk);
    #(SKEW);
    if (seen_words != 0) fail("words left the queue manager with scheduling off");
    sched_enable = 1'b1;
    while (line_frames < expected_frames + lengths.size()) begin
      @(posedge clk);
      #(SKEW);
      if (cycle - last_word_cycle > 2000 && first_word_cycle >= 0) begin
        fail($sformatf("%s: frames stopped after %0d of %0d", name, line_frames - expected_frames, lengths.size()));
        break;
      end
    end
    expected_frames += lengths.size();
    span = last_word_cycle - first_word_cycle + 1;
    idle = int'(span) - seen_words;
    rate = real'(seen_words) / real'(span);
    $display("%s: %0d frames, %0d words in %0d cycles, %0d idle, deq_hold high in %0d, queue peak %0d words", name,
             lengths.size(), seen_words, span, idle, hold_cycles, queue_peak);

    // drain the FIFO before the next run
    stalls_on = 1'b0;
    while (entries_read != entries_written) @(posedge clk);
    repeat (60) @(posedge clk);
    #(SKEW);
    if (seen_frames != expected_frames) fail($sformatf("%s: %0d frames left the dequeue, %0d sent", name,
                                                       seen_frames, expected_frames));
    if (free_cells != 256) fail($sformatf("%s: free_cells %0d after the frames left", name, free_cells));
  endtask

  task automatic free_run(int length, int count);
    int  lengths [$];
    real rate;
    int  idle;
    repeat (count) lengths.push_back(length);
    run_out($sformatf("%0d-byte frames, free sink", length), lengths, rate, idle);
    $display("FIGURE dequeue_words_per_cycle_%0d %0.3f", length, rate);
    if (idle > 0) begin
      $write("  idle at cycles");
      for (int k = 0; k < idle && k < 16; k++) $write(" %0d", idle_cycles[k]);
      $write("\n");
      fail($sformatf("%0d-byte frames: %0d idle cycles in the dequeue", length, idle));
    end
    if (hold_cycles != 0) fail("deq_hold high with a sink that never fills");
  endtask

  // The line must take an entry at every read slot from the first entry to the last, so the hold never
  // starves it. deq_hold must have acted, and the input queue must stay within the hold loop's peak.
  task automatic stall_run(string name, int lengths [$], bit stalls);
    real rate;
    int  idle;
    int  missed;
    stalls_on = stalls;
    run_out(name, lengths, rate, idle);
    missed = int'(line_offered_last - line_taken);
    $display("FIGURE stall_%s_dequeue_words_per_cycle %0.3f", name, rate);
    $display("FIGURE stall_%s_line_entries_per_slot %0.3f", name, real'(line_taken) / real'(line_offered_last));
    $display("FIGURE stall_%s_queue_peak_words %0d", name, queue_peak);
    $display("%s: %0d entries in %0d read slots, %0d slots skipped by stalls, longest gap %0d bytes", name,
             line_taken, line_offered_last, stall_slots, line_gap_longest);
    if (missed != 0) begin
      $write("  FIFO empty at");
      foreach (line_missed[k]) if (k < 16 && line_missed[k] < line_last_take) $write(" %0.1f", line_missed[k]);
      $write(" ns\n");
      fail($sformatf("%s: the line found the FIFO empty at %0d read slots", name, missed));
    end
    if (hold_cycles == 0) fail($sformatf("%s: deq_hold never rose", name));
    if (queue_peak > QUEUE_PEAK_LIMIT)
      fail($sformatf("%s: builder input queue held %0d words, over the hold loop's %0d", name, queue_peak,
                     QUEUE_PEAK_LIMIT));
  endtask

  initial begin
    int lengths [$];
    int cells;
    #(0.5);
    rst_n = 1'b0;
    #(50.0);
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(SKEW);

    // FREE SINK
    if (sink_choice != "stall") begin
      free_run(60, 250);
      free_run(61, 250);
      free_run(64, 250);
      free_run(65, 125);
      free_run(1514, 10);
    end

    // STALLING SINK
    if (sink_choice != "free") begin
      stall_sink = 1'b1;
      repeat (20) @(posedge clk);
      #(SKEW);
      if (fifo_full) fail("transmit FIFO full before the stalling sink starts");
      for (int k = 0; k < 250; k++) lengths.push_back(60);
      stall_run("60", lengths, 1'b0);
      lengths = '{};
      for (int k = 0; k < 125; k++) lengths.push_back(65);
      stall_run("65", lengths, 1'b0);
      lengths = '{};
      for (int k = 0; k < 10; k++) lengths.push_back(1514);
      stall_run("1514", lengths, 1'b0);
      stall_run("1514_random", lengths, 1'b1);

      // random lengths up to the buffer's 256 cells
      lengths = '{};
      cells = 0;
      forever begin
        int length;
        length = $urandom_range(1514, 60);
        if (cells + (length + 63) / 64 > 256) break;
        cells += (length + 63) / 64;
        lengths.push_back(length);
      end
      stall_run("mixed", lengths, 1'b0);
      stall_run("mixed_random", lengths, 1'b1);
    end

    if (tx_frames != expected_frames) fail($sformatf("builder counted %0d frames of %0d", tx_frames, expected_frames));
    if (line_frames != expected_frames) fail($sformatf("%0d frames at the FIFO port of %0d", line_frames, expected_frames));
    if (drops != 0) fail($sformatf("%0d drop events", drops));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL rate: %0d errors", errors);
    $finish;
  end

  initial begin
    #(4.0e6);
    $display("BENCH FAIL rate: watchdog");
    $finish;
  end

endmodule
