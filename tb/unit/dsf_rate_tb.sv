`timescale 1ns/1ps

module dsf_rate_tb;

  localparam int      LLID_COUNT = 32;
  localparam realtime SKEW = 1.0;

  // CLOCK AND RESET
  real  core_period = 7.2727;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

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

  // The FIFO sink never fills and no MPCP message waits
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
    .index_llid         ({LLID_COUNT{16'h1234}}),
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
    .fifo_full          (1'b0),
    .tx_frame           (tx_frame),
    .tx_index           (tx_index),
    .tx_octets          (tx_octets),
    .mpcp_sent          (mpcp_sent),
    .drop_line_reset    (drop_line_reset)
  );

  // STATE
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
    end
    sent_lengths.push_back(length);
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

  // Fills the buffer with scheduling off, then measures the dequeue from its first word
  task automatic measure(int length, int count);
    real rate;
    longint span;
    int idle;
    sched_enable = 1'b0;
    seen_words = 0;
    first_word_cycle = -1;
    hold_cycles = 0;
    idle_cycles.delete();
    for (int k = 0; k < count; k++) send_frame(length, $urandom | 1);
    repeat (40) @(posedge clk);
    #(SKEW);
    if (seen_words != 0) fail("words left the queue manager with scheduling off");
    sched_enable = 1'b1;
    while (seen_frames < expected_frames + count) begin
      @(posedge clk);
      #(SKEW);
      if (cycle - last_word_cycle > 200 && first_word_cycle >= 0) begin
        fail($sformatf("%0d-byte frames stopped after %0d of %0d", length, seen_frames - expected_frames, count));
        break;
      end
    end
    expected_frames += count;
    span = last_word_cycle - first_word_cycle + 1;
    idle = int'(span) - seen_words;
    rate = real'(seen_words) / real'(span);
    $display("FIGURE dequeue_words_per_cycle_%0d %0.3f", length, rate);
    $display("%0d-byte frames: %0d words in %0d cycles, %0d idle, deq_hold high in %0d", length,
             seen_words, span, idle, hold_cycles);
    if (idle > 0) begin
      $write("  idle at cycles");
      for (int k = 0; k < idle && k < 16; k++) $write(" %0d", idle_cycles[k]);
      $write("\n");
    end
    if (idle > 0) fail($sformatf("%0d-byte frames: %0d idle cycles in the dequeue", length, idle));
    if (deq_hold) fail("deq_hold high with a sink that never fills");
    repeat (60) @(posedge clk);
    #(SKEW);
    if (free_cells != 256) fail($sformatf("free_cells %0d after the frames left", free_cells));
  endtask

  initial begin
    #(0.5);
    rst_n = 1'b0;
    #(50.0);
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(SKEW);
    measure(60, 250);
    measure(61, 250);
    measure(64, 250);
    measure(65, 125);
    measure(1514, 10);
    if (tx_frames != expected_frames) fail($sformatf("builder counted %0d frames of %0d", tx_frames, expected_frames));
    if (drops != 0) fail($sformatf("%0d drop events", drops));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL rate: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL rate: watchdog");
    $finish;
  end

endmodule
