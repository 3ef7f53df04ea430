// Frame builder: frame selection, preamble, gap and FEC room, and transmit FIFO writes.
module dsf_builder #(
  parameter int LLID_COUNT = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Queue manager
  input  logic                     deq_valid,
  input  logic [127:0]             deq_data,
  input  logic                     deq_sof,
  input  logic                     deq_eof,
  input  logic [5:0]               deq_index,
  input  logic [10:0]              deq_bytes,
  output logic                     deq_hold,
  output logic                     frame_done,

  input  logic [16*LLID_COUNT-1:0] index_llid,
  input  logic                     line_down,

  // MPCP buffer
  input  logic                     mpcp_gate_waiting,
  input  logic                     mpcp_other_waiting,
  input  logic [2:0]               gate_run_limit,
  output logic                     mpcp_take,
  output logic                     mpcp_take_gate,
  output logic [1:0]               mpcp_in_flight,
  input  logic                     mpcp_rvalid,
  input  logic [1:0]               mpcp_rpair,
  input  logic [127:0]             mpcp_rdata,

  // Transmit FIFO
  output logic                     fifo_write,
  output dsf_pkg::fifo_entry_t     fifo_entry,
  input  logic                     fifo_full,

  // Events
  output logic                     tx_frame,
  output logic [5:0]               tx_index,
  output logic [11:0]              tx_octets,
  output logic                     mpcp_sent,
  output logic                     drop_line_reset
);

  // Room for the backlog after the longest FEC gap, plus the 8 words that can follow a hold
  localparam int QUEUE_ROWS  = 11;
  localparam int QUEUE_WORDS = 2 * QUEUE_ROWS;
  localparam int HOLD_LEVEL  = QUEUE_WORDS - 8;

  localparam logic [1:0] CLASS_PREAMBLE = 2'b00;
  localparam logic [1:0] CLASS_DATA     = 2'b01;
  localparam logic [1:0] CLASS_FCS      = 2'b10;
  localparam logic [1:0] CLASS_CTRL     = 2'b11;

  localparam logic [10:0] MPCP_BYTES = 11'd60;

  // INPUT QUEUE

  // Words sit alternately in an even and an odd bank, so that any two neighbours read at once
  logic [127:0] even_bank [QUEUE_ROWS];
  logic [127:0] odd_bank [QUEUE_ROWS];
  logic         write_odd;
  logic [3:0]   write_row [2];
  logic         read_odd;
  logic [3:0]   read_row [2];
  logic [4:0]   queue_count;
  logic [1:0]   queue_take;        // words leaving the queue this cycle
  logic [127:0] queue_first;
  logic [127:0] queue_second;

  for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_queue_row
    logic         even_clk;
    logic         odd_clk;
    logic [127:0] even_word;
    logic [127:0] odd_word;

    dsf_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (deq_valid && !write_odd && write_row[0] == 4'(r)),
      .test_enable (test_enable),
      .gated_clk   (even_clk)
    );

    dsf_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (deq_valid && write_odd && write_row[1] == 4'(r)),
      .test_enable (test_enable),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_word <= deq_data;
    end

    always_ff @(posedge odd_clk) begin
      odd_word <= deq_data;
    end

    assign even_bank[r] = even_word;
    assign odd_bank[r] = odd_word;
  end

  logic [127:0] even_head;
  logic [127:0] odd_head;

  always_comb begin
    even_head = '0;
    odd_head = '0;
    for (int r = 0; r < QUEUE_ROWS; r++) begin
      even_head = even_head | (read_row[0] == 4'(r) ? even_bank[r] : '0);
      odd_head = odd_head | (read_row[1] == 4'(r) ? odd_bank[r] : '0);
    end
  end

  assign queue_first = read_odd ? odd_head : even_head;
  assign queue_second = read_odd ? even_head : odd_head;

  function automatic logic [3:0] next_row(input logic [3:0] row);
    return (row == 4'(QUEUE_ROWS - 1)) ? 4'd0 : row + 4'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
      write_row[0] <= 4'd0;
      write_row[1] <= 4'd0;
      read_odd <= 1'b0;
      read_row[0] <= 4'd0;
      read_row[1] <= 4'd0;
      queue_count <= 5'd0;
      deq_hold <= 1'b0;
    end else begin
      if (deq_valid) begin
        write_odd <= !write_odd;
        write_row[write_odd] <= next_row(write_row[write_odd]);
      end
      if (queue_take == 2'd2) begin
        read_row[0] <= next_row(read_row[0]);
        read_row[1] <= next_row(read_row[1]);
      end else if (queue_take == 2'd1) begin
        read_odd <= !read_odd;
        read_row[read_odd] <= next_row(read_row[read_odd]);
      end
      queue_count <= queue_count + {4'd0, deq_valid} - {3'd0, queue_take};
      deq_hold <= queue_count >= 5'(HOLD_LEVEL);
    end
  end

  // FRAME INFORMATION

  // At most eight frames are between their pop in the queue manager and frame_done
  logic [5:0]  info_index [8];
  logic [10:0] info_bytes [8];
  logic [2:0]  info_write;
  logic [2:0]  info_read;
  logic [3:0]  info_count;
  logic        info_pop;
  logic        data_waiting;
  logic [5:0]  head_index;
  logic [10:0] head_bytes;

  assign data_waiting = info_count != 4'd0;
  assign head_index = info_index[info_read];
  assign head_bytes = info_bytes[info_read];

  always_ff @(posedge clk) begin
    if (deq_valid && deq_sof) begin
      info_index[info_write] <= deq_index;
      info_bytes[info_write] <= deq_bytes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= 3'd0;
      info_read <= 3'd0;
      info_count <= 4'd0;
    end else begin
      if (deq_valid && deq_sof) begin
        info_write <= info_write + 3'd1;
      end
      if (info_pop) begin
        info_read <= info_read + 3'd1;
      end
      info_count <= info_count + {3'd0, deq_valid && deq_sof} - {3'd0, info_pop};
    end
  end

  // The LLID field follows the oldest waiting frame, so it is sampled one cycle before the start
  logic [15:0] llid_table [64];   // indices from LLID_COUNT up read as 0
  logic [15:0] head_llid;
  logic [15:0] data_llid;
  logic [7:0]  data_crc;

  for (genvar i = 0; i < 64; i++) begin : g_llid
    if (i < LLID_COUNT) begin : g_used
      assign llid_table[i] = index_llid[16*i +: 16];
    end else begin : g_unused
      assign llid_table[i] = 16'd0;
    end
  end

  assign head_llid = llid_table[head_index];

  always_ff @(posedge clk) begin
    data_llid <= head_llid;
  end

  dsf_crc8 u_crc8 (
    .llid     (data_llid),
    .crc_byte (data_crc)
  );

  // MPCP STAGING

  logic [127:0] stage [4];
  logic [3:0]   stage_valid;
  logic         stage_busy;     // a taken message is loading or being sent
  logic         stage_ready;

  assign stage_ready = stage_valid == 4'hF;

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic         stage_clk;
    logic [127:0] stage_word;

    dsf_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (mpcp_rvalid && stage_busy && mpcp_rpair == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= mpcp_rdata;
    end

    assign stage[k] = stage_word;
  end

  // GENERATOR STATE

  logic         busy;            // chunks of the current frame are being made
  logic         terminated;      // its /T/ has been made
  logic         frame_mpcp;
  logic [5:0]   frame_index;
  logic [11:0]  frame_octets;
  logic [10:0]  remaining;       // bytes to the natural /S/ of the next frame, from this chunk
  logic signed [11:0] terminate_at;   // /T/ lane from this chunk, -1 once it is past
  logic [6:0]   words_left;
  logic [10:0]  credit;          // FEC credit C
  logic [10:0]  credit_step;
  logic         credit_step_due;
  logic [1:0]   deficit;         // deficit idle count D
  logic [2:0]   fill;            // quad of the current entry where the next chunk goes
  logic         tail_open;       // the open entry holds the end of a frame
  logic [63:0]  carry;           // upper half of the last word taken
  logic         dropping;
  logic [1:0]   drop_pending;

  logic         selected;
  logic         selected_mpcp;
  logic [2:0]   gate_run;
  logic [2:0]   mpcp_run;

  // SELECTION

  logic pick_window;
  logic mpcp_allowed;
  logic gate_run_full;
  logic pick_gate;
  logic pick_other;
  logic pick_data;

  // The next frame is chosen once the current one reaches its natural end, or at once when idle
  always_comb begin
    pick_window = !selected && !line_down && !dropping && (!busy || remaining <= 11'd32);
    mpcp_allowed = !(data_waiting && mpcp_run == 3'd4) && !stage_busy;
    // At or above, because a limit lowered below the current run must stop it at the next pick
    gate_run_full = gate_run >= gate_run_limit;
    pick_gate = pick_window && mpcp_allowed && mpcp_gate_waiting && !(mpcp_other_waiting && gate_run_full);
    pick_other = pick_window && mpcp_allowed && mpcp_other_waiting && !pick_gate;
    pick_data = pick_window && data_waiting && !pick_gate && !pick_other;
  end

  // CHUNK DECISIONS

  logic         start_ok;
  logic         continue_ok;
  logic         pad_ok;
  logic         chunk_ready;
  logic         emit;
  logic         emit_start;
  logic         emit_continue;
  logic         emit_pad;
  logic [1:0]   words_needed;
  logic         decision;
  logic [5:0]   remaining_short;
  logic [2:0]   placeable;
  logic [5:1]   credit_over;
  logic [2:0]   extra;
  logic         final_chunk;
  logic [3:0]   chunk_quads;
  logic [10:0]  credit_after;
  logic         drop_take;

  logic [127:0] chunk_first;
  logic [127:0] chunk_second;
  logic         chunk_from_mpcp;
  logic [15:0]  start_llid;
  logic [7:0]   start_crc;
  logic [255:0] chunk_data;
  logic [63:0]  chunk_class;
  logic         chunk_start;
  logic         chunk_timestamp;
  logic [7:0]   chunk_terminate;
  logic [255:0] word_bytes;
  logic [63:0]  preamble;

  always_comb begin
    words_needed = (words_left >= 7'd2) ? 2'd2 : words_left[1:0];
    start_ok = !busy && !dropping && selected && !line_down && (selected_mpcp ? stage_ready : queue_count >= 5'd2);
    continue_ok = busy && !line_down && (frame_mpcp || queue_count >= {3'd0, words_needed});
    pad_ok = !busy && !dropping && !line_down && tail_open && fill != 3'd0 && !start_ok && (selected ? selected_mpcp : !data_waiting);
    emit = chunk_ready && (start_ok || continue_ok || pad_ok);
    emit_start = emit && start_ok;
    emit_continue = emit && continue_ok;
    emit_pad = emit && pad_ok;

    // Whole idle words for the FEC room go into the chunk that holds the natural /S/ position
    decision = remaining <= 11'd32;
    remaining_short = remaining[5:0];
    placeable = 3'((6'd32 - remaining_short) >> 3);
    for (int j = 1; j <= 5; j++) begin
      credit_over[j] = credit >= 11'(27 * j);
    end
    extra = 3'd0;
    for (int j = 1; j <= 4; j++) begin
      if (placeable >= 3'(j) && credit_over[j]) begin
        extra = 3'(j);
      end
    end
    case (placeable)
      3'd0: final_chunk = decision && !credit_over[1];
      3'd1: final_chunk = decision && !credit_over[2];
      3'd2: final_chunk = decision && !credit_over[3];
      3'd3: final_chunk = decision && !credit_over[4];
      default: final_chunk = decision && !credit_over[5];
    endcase
    case (extra)
      3'd1: credit_after = credit - 11'd27;
      3'd2: credit_after = credit - 11'd54;
      3'd3: credit_after = credit - 11'd81;
      3'd4: credit_after = credit - 11'd108;
      default: credit_after = credit;
    endcase

    if (emit_start) begin
      chunk_quads = 4'd8;
    end else if (emit_pad) begin
      chunk_quads = 4'd8 - {1'b0, fill} + {3'd0, fill[0]};
    end else if (decision) begin
      chunk_quads = {1'b0, remaining_short[4:2]} + {extra, 1'b0} + {remaining_short[5], 3'd0};
    end else begin
      chunk_quads = 4'd8;
    end

    // A frame cut by a line reset drains its remaining words without making chunks
    drop_take = dropping && queue_count >= {3'd0, words_needed};
  end

  always_comb begin
    queue_take = 2'd0;
    if (emit_start && !selected_mpcp) begin
      queue_take = 2'd2;
    end else if (emit_continue && !frame_mpcp) begin
      queue_take = words_needed;
    end else if (drop_take) begin
      queue_take = words_needed;
    end
    info_pop = emit_start && !selected_mpcp;
  end

  // FRAME PLAN

  // Natural gap by the deficit idle count, and the credit of the frame's own line words
  logic [10:0] start_bytes;
  logic [1:0]  odd_bytes;
  logic        shorten;
  logic [3:0]  gap;
  logic [1:0]  deficit_after;
  logic [11:0] terminate_word;    // /T/ position counted from the start of the /S/ word
  logic [8:0]  terminate_word_index;
  logic [8:0]  start_word_index;
  logic        idle_word_between;

  always_comb begin
    start_bytes = selected_mpcp ? MPCP_BYTES : head_bytes;
    odd_bytes = start_bytes[1:0];
    shorten = {1'b0, deficit} + {1'b0, odd_bytes} <= 3'd3;
    if (odd_bytes == 2'd0) begin
      gap = 4'd12;
    end else if (shorten) begin
      gap = 4'd12 - {2'd0, odd_bytes};
    end else begin
      gap = 4'(5'd16 - {3'd0, odd_bytes});
    end

    // Shortening adds r to D and lengthening takes 4 - r, which is D + r modulo 4 either way
    deficit_after = deficit + odd_bytes;
    terminate_word = 12'({fill[0], 2'b00}) + 12'd12 + {1'b0, start_bytes};
    terminate_word_index = terminate_word[11:3];
    start_word_index = 9'((terminate_word + {8'd0, gap}) >> 3);
    idle_word_between = start_word_index != terminate_word_index + 9'd1;
  end

  // GENERATOR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      terminated <= 1'b0;
      frame_mpcp <= 1'b0;
      frame_index <= 6'd0;
      frame_octets <= 12'd0;
      remaining <= 11'd0;
      terminate_at <= -12'sd1;
      words_left <= 7'd0;
      credit <= 11'd0;
      credit_step <= 11'd0;
      credit_step_due <= 1'b0;
      deficit <= 2'd0;
      fill <= 3'd0;
      tail_open <= 1'b0;
      dropping <= 1'b0;
      selected <= 1'b0;
      selected_mpcp <= 1'b0;
      gate_run <= 3'd0;
      mpcp_run <= 3'd0;
      stage_busy <= 1'b0;
      stage_valid <= 4'd0;
      mpcp_take <= 1'b0;
      mpcp_take_gate <= 1'b0;
    end else if (line_down) begin
      busy <= 1'b0;
      credit <= 11'd0;
      credit_step_due <= 1'b0;
      deficit <= 2'd0;
      fill <= 3'd0;
      tail_open <= 1'b0;
      selected <= 1'b0;
      gate_run <= 3'd0;
      mpcp_run <= 3'd0;
      stage_busy <= 1'b0;
      stage_valid <= 4'd0;
      mpcp_take <= 1'b0;
      if (busy && !terminated && !frame_mpcp && words_left != 7'd0) begin
        dropping <= 1'b1;
      end else if (drop_take) begin
        dropping <= words_left != {5'd0, words_needed};
        words_left <= words_left - {5'd0, words_needed};
      end
    end else if (dropping) begin
      mpcp_take <= 1'b0;
      if (drop_take) begin
        dropping <= words_left != {5'd0, words_needed};
        words_left <= words_left - {5'd0, words_needed};
      end
    end else begin
      mpcp_take <= pick_gate || pick_other;
      mpcp_take_gate <= pick_gate;

      // Selection and the runs that bound it
      if (pick_gate || pick_other || pick_data) begin
        selected <= 1'b1;
        selected_mpcp <= pick_gate || pick_other;
      end else if (emit_start) begin
        selected <= 1'b0;
      end
      // A data frame leaves the GATE run as it is, so that a GATE flood with data waiting still lets the other queue through
      if (pick_gate) begin
        gate_run <= mpcp_other_waiting ? gate_run + {2'd0, !gate_run_full} : 3'd0;
      end else if (pick_other) begin
        gate_run <= 3'd0;
      end
      if (pick_gate || pick_other) begin
        mpcp_run <= data_waiting ? mpcp_run + {2'd0, mpcp_run != 3'd4} : 3'd0;
      end else if (pick_data) begin
        mpcp_run <= 3'd0;
      end

      // MPCP staging
      if (pick_gate || pick_other) begin
        stage_busy <= 1'b1;
        stage_valid <= 4'd0;
      end else begin
        if (mpcp_rvalid && stage_busy) begin
          stage_valid[mpcp_rpair] <= 1'b1;
        end
        if (emit_continue && frame_mpcp && words_left == 7'd2) begin
          stage_busy <= 1'b0;
        end
      end

      // Credit of the new frame's words, a cycle after its start
      credit_step_due <= emit_start;
      if (credit_step_due) begin
        credit <= credit + credit_step;
      end else if (emit_continue && decision) begin
        credit <= credit_after;
      end else if (emit_pad) begin
        credit <= 11'd0;
      end

      if (emit) begin
        fill <= fill + chunk_quads[2:0];
      end
      if (emit_continue && final_chunk) begin
        tail_open <= 1'b1;
      end else if (emit_start || emit_pad) begin
        tail_open <= 1'b0;
      end

      if (emit_start) begin
        busy <= 1'b1;
        terminated <= 1'b0;
        frame_mpcp <= selected_mpcp;
        frame_index <= head_index;
        frame_octets <= {1'b0, start_bytes} + 12'd4;
        remaining <= start_bytes + {7'd0, gap} - 11'd20;
        terminate_at <= $signed({1'b0, start_bytes}) - 12'sd20;
        words_left <= 7'((start_bytes + 11'd15) >> 4) - 7'd2;
        deficit <= deficit_after;
        credit_step <= {terminate_word_index[8:0], 2'b00} + 11'd4 - (idle_word_between ? 11'd27 : 11'd0);
      end else if (emit_continue) begin
        remaining <= decision ? 11'd0 : remaining - 11'd32;
        terminate_at <= (terminate_at < 12'sd32) ? -12'sd1 : terminate_at - 12'sd32;
        words_left <= words_left - {5'd0, words_needed};
        if (terminate_at >= 12'sd0 && terminate_at < 12'sd32) begin
          terminated <= 1'b1;
        end
        if (final_chunk) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_start || emit_continue) begin
      carry <= chunk_second[127:64];
    end
  end

  // CHUNK CONTENTS

  always_comb begin
    chunk_from_mpcp = busy ? frame_mpcp : selected_mpcp;
    if (chunk_from_mpcp) begin
      chunk_first = busy ? stage[2] : stage[0];
      chunk_second = busy ? stage[3] : stage[1];
    end else begin
      chunk_first = queue_first;
      chunk_second = queue_second;
    end

    // The MPCP buffer keeps the LLID field and its CRC-8 in bytes 60 to 62 of the message
    if (selected_mpcp) begin
      start_llid = {stage[3][103:96], stage[3][111:104]};
      start_crc = stage[3][119:112];
    end else begin
      start_llid = data_llid;
      start_crc = data_crc;
    end
    preamble = {start_crc, start_llid[7:0], start_llid[15:8], 8'h55, 8'h55, 8'hD5, 8'h55, dsf_pkg::XGMII_START};

    // Chunk bytes 8 to 31 are always the same word bytes, so only the classes move
    word_bytes = {chunk_second[63:0], chunk_first, carry};

    chunk_data = word_bytes;
    chunk_class = {32{CLASS_CTRL}};
    chunk_start = emit_start;
    chunk_timestamp = emit_start && selected_mpcp;
    chunk_terminate = 8'd0;
    if (emit_start) begin
      chunk_data[63:0] = preamble;
      chunk_class = {{24{CLASS_DATA}}, {7{CLASS_PREAMBLE}}, CLASS_CTRL};
    end else if (emit_pad) begin
      chunk_data = {32{dsf_pkg::XGMII_IDLE}};
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (terminate_at > $signed(12'(b + 4))) begin
          chunk_class[2*b +: 2] = CLASS_DATA;
        end else if (terminate_at > $signed(12'(b))) begin
          chunk_class[2*b +: 2] = CLASS_FCS;
          chunk_data[8*b +: 8] = 8'h00;
        end else if (terminate_at == $signed(12'(b))) begin
          chunk_data[8*b +: 8] = dsf_pkg::XGMII_TERMINATE;
        end else begin
          chunk_data[8*b +: 8] = dsf_pkg::XGMII_IDLE;
        end
      end
      for (int q = 0; q < 8; q++) begin
        chunk_terminate[q] = terminate_at[11:2] == 10'(q);
      end
    end
  end

  // REALIGNMENT

  logic        done_valid;
  logic        done_mpcp;
  logic [5:0]  done_index;
  logic [11:0] done_octets;
  logic [1:0]  held_data_frames;

  dsf_realign u_realign (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .flush            (line_down),
    .chunk_load       (emit),
    .chunk_ready      (chunk_ready),
    .chunk_data       (chunk_data),
    .chunk_class      (chunk_class),
    .chunk_start      (chunk_start),
    .chunk_timestamp  (chunk_timestamp),
    .chunk_terminate  (chunk_terminate),
    .chunk_quads      (chunk_quads),
    .chunk_fill       (fill),
    .chunk_mpcp       (frame_mpcp),
    .chunk_index      (frame_index),
    .chunk_octets     (frame_octets),
    .fifo_full        (fifo_full),
    .fifo_write       (fifo_write),
    .fifo_entry       (fifo_entry),
    .done_valid       (done_valid),
    .done_mpcp        (done_mpcp),
    .done_index       (done_index),
    .done_octets      (done_octets),
    .held_data_frames (held_data_frames)
  );

  // EVENTS

  logic       line_down_seen;
  logic       line_event;
  logic [1:0] drop_add;

  assign line_event = line_down && !line_down_seen;

  // Frames cut by a line reset are reported one a cycle, the held ones first
  always_comb begin
    drop_add = 2'd0;
    if (line_event) begin
      drop_add = held_data_frames;
      if (busy && !terminated && !frame_mpcp && words_left == 7'd0) begin
        drop_add = drop_add + 2'd1;
      end
    end
    if (drop_take && words_left == {5'd0, words_needed}) begin
      drop_add = drop_add + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_down_seen <= 1'b0;
      drop_pending <= 2'd0;
      frame_done <= 1'b0;
      drop_line_reset <= 1'b0;
      tx_frame <= 1'b0;
      tx_index <= 6'd0;
      tx_octets <= 12'd0;
      mpcp_sent <= 1'b0;
      mpcp_in_flight <= 2'd0;
    end else begin
      line_down_seen <= line_down;
      drop_pending <= drop_pending + drop_add - {1'b0, drop_pending != 2'd0};
      drop_line_reset <= drop_pending != 2'd0;
      frame_done <= (done_valid && !done_mpcp) || drop_pending != 2'd0;
      tx_frame <= done_valid && !done_mpcp;
      if (done_valid && !done_mpcp) begin
        tx_index <= done_index;
        tx_octets <= done_octets;
      end
      mpcp_sent <= done_valid && done_mpcp;
      if (line_down) begin
        mpcp_in_flight <= 2'd0;
      end else begin
        mpcp_in_flight <= mpcp_in_flight + {1'b0, pick_gate || pick_other} - {1'b0, done_valid && done_mpcp};
      end
    end
  end

  // CHECKS

  logic [6:0] arrival_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_left <= 7'd0;
    end else if (deq_valid) begin
      arrival_left <= deq_sof ? 7'((deq_bytes + 11'd15) >> 4) - 7'd1 : arrival_left - 7'd1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // The checks read rst_n as a plain signal, and synthesis drops them
  assert property (@(posedge clk) disable iff (!rst_n) !deq_valid || queue_count < 5'(QUEUE_WORDS) || queue_take != 2'd0)
    else $error("builder input queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(deq_valid && deq_sof) || info_count < 4'd8)
    else $error("more than four frames in the builder");
  assert property (@(posedge clk) disable iff (!rst_n) !deq_valid || deq_eof == (deq_sof ? deq_bytes <= 11'd16 : arrival_left == 7'd1))
    else $error("deq_eof not on the last word of the frame");
  assert property (@(posedge clk) disable iff (!rst_n) !(done_valid && !done_mpcp && drop_pending != 2'd0))
    else $error("frame_done for a sent and a dropped frame together");
  /* verilator lint_on SYNCASYNCNET */

endmodule
