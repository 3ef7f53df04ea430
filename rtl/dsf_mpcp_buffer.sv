// MPCP message buffer: DBA engine port, GATE and other queues in two 64x64 SRAMs.
module dsf_mpcp_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // DBA engine port
  input  logic         dba_valid,
  output logic         dba_ready,
  input  logic [63:0]  dba_data,
  input  logic         dba_sof,
  input  logic         dba_eof,
  input  logic [15:0]  dba_llid,

  input  logic         line_down,
  input  logic         time_load,

  // Events
  output logic         mpcp_discard,
  output logic [4:0]   mpcp_discard_count,
  output logic         mpcp_format_error,

  // Builder
  output logic         mpcp_gate_waiting,
  output logic         mpcp_other_waiting,
  input  logic         mpcp_take,
  input  logic         mpcp_take_gate,
  input  logic [1:0]   mpcp_in_flight,
  output logic         mpcp_rvalid,
  output logic [1:0]   mpcp_rpair,
  output logic [127:0] mpcp_rdata
);

  localparam int GATE = 1;
  localparam int OTHER = 0;

  // SKID BUFFER

  logic [63:0] skid_data [2];
  logic [1:0]  skid_sof;
  logic [1:0]  skid_eof;
  logic [15:0] skid_llid [2];
  logic [1:0]  skid_valid;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic        accept;
  logic        consume;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_worst;

  assign accept = dba_valid & dba_ready;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};

  // dba_ready is a flop, so the next state assumes a word arrives whenever it is high
  assign skid_count_worst = skid_count + {1'b0, dba_ready} - {1'b0, consume};

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data[skid_write_ptr] <= dba_data;
      skid_sof[skid_write_ptr] <= dba_sof;
      skid_eof[skid_write_ptr] <= dba_eof;
      skid_llid[skid_write_ptr] <= dba_llid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      dba_ready <= 1'b0;
    end else begin
      if (accept) begin
        skid_valid[skid_write_ptr] <= 1'b1;
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (consume) begin
        skid_valid[skid_read_ptr] <= 1'b0;
        skid_read_ptr <= ~skid_read_ptr;
      end
      dba_ready <= !line_down && skid_count_worst < 2'd2;
    end
  end

  // MESSAGE ASSEMBLY

  logic [63:0] word_data;
  logic [15:0] word_llid;
  logic        word_sof;
  logic        word_eof;
  logic        word_valid;
  logic        word_gate;

  assign word_data = skid_data[skid_read_ptr];
  assign word_llid = skid_llid[skid_read_ptr];
  assign word_sof = skid_sof[skid_read_ptr];
  assign word_eof = skid_eof[skid_read_ptr];
  assign word_valid = skid_valid[skid_read_ptr];

  // Opcode in bytes 14 and 15 of word 1, big endian
  assign word_gate = word_data[55:48] == 8'h00 && word_data[63:56] == 8'h02;

  logic        receiving;      // a message is open
  logic [2:0]  word_index;     // index of the next word of the open message
  logic        message_gate;   // its queue, known from word 1
  logic [2:0]  message_slot;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [15:0] message_llid;
  logic [7:0]  message_crc;

  logic [2:0]  head [2];
  logic [3:0]  count [2];
  logic [2:0]  tail [2];
  logic [1:0]  slot_free;
  logic        reading;
  logic        read_gate;
  logic [2:0]  read_slot;
  logic [1:0]  read_pair;

  logic        abort_open;
  logic        start_word;
  logic        middle_word;
  logic        early_end;
  logic        missing_end;
  logic        stall;
  logic        write_pair;
  logic        commit;
  logic        format_error;

  for (genvar q = 0; q < 2; q++) begin : g_queue_state
    assign tail[q] = head[q] + count[q][2:0];
    assign slot_free[q] = ({1'b0, count[q]} + {4'd0, reading && read_gate == 1'(q)}) < 5'd8;
  end

  always_comb begin
    abort_open = word_valid && word_sof && receiving;
    start_word = word_valid && word_sof && !receiving;
    middle_word = word_valid && !word_sof && receiving;
    early_end = middle_word && word_eof && word_index != 3'd7;
    missing_end = middle_word && !word_eof && word_index == 3'd7;
    stall = middle_word && word_index == 3'd1 && !word_eof && !slot_free[word_gate];
    write_pair = middle_word && word_index[0] && !early_end && !missing_end && !stall;
    commit = middle_word && word_index == 3'd7 && word_eof;
    format_error = abort_open || (start_word && word_eof) || early_end || missing_end;

    // A start of message inside an open one first closes it, then is taken next cycle
    consume = word_valid && !abort_open && !stall;
  end

  dsf_crc8 u_crc8 (
    .llid     (message_llid),
    .crc_byte (message_crc)
  );

  always_ff @(posedge clk) begin
    if (start_word) begin
      even_word <= word_data;
      message_llid <= word_llid;
    end else if (middle_word && !word_index[0]) begin
      even_word <= word_data;
    end
    if (write_pair) begin
      if (word_index == 3'd7) begin
        odd_word <= {8'h00, message_crc, message_llid[7:0], message_llid[15:8], word_data[31:0]};
      end else begin
        odd_word <= word_data;
      end
    end
    if (write_pair && word_index == 3'd1) begin
      message_gate <= word_gate;
      message_slot <= tail[word_gate];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      word_index <= 3'd0;
    end else if (abort_open || early_end || missing_end || commit) begin
      receiving <= 1'b0;
      word_index <= 3'd0;
    end else if (start_word && !word_eof) begin
      receiving <= 1'b1;
      word_index <= 3'd1;
    end else if (middle_word && !stall) begin
      word_index <= word_index + 3'd1;
    end
  end

  // QUEUES AND READ SEQUENCER

  logic       line_down_seen;
  logic       line_event;
  logic       discard_event;
  logic       read_wanted;
  logic       read_issue;
  logic       read_now_gate;
  logic [2:0] read_now_slot;
  logic [1:0] read_now_pair;

  assign line_event = line_down && !line_down_seen;
  assign discard_event = line_event || time_load;

  always_comb begin
    read_now_gate = reading ? read_gate : mpcp_take_gate;
    read_now_slot = reading ? read_slot : head[mpcp_take_gate];
    read_now_pair = reading ? read_pair : 2'd0;
    read_wanted = (reading || mpcp_take) && !line_event;

    // Writes have priority: a read waits at most one cycle in two
    read_issue = read_wanted && !write_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_down_seen <= 1'b0;
      reading <= 1'b0;
      read_gate <= 1'b0;
      read_slot <= 3'd0;
      read_pair <= 2'd0;
      for (int q = 0; q < 2; q++) begin
        head[q] <= 3'd0;
        count[q] <= 4'd0;
      end
    end else begin
      line_down_seen <= line_down;

      if (line_event) begin
        reading <= 1'b0;
      end else if (mpcp_take) begin
        reading <= 1'b1;
        read_gate <= mpcp_take_gate;
        read_slot <= head[mpcp_take_gate];
        read_pair <= read_issue ? 2'd1 : 2'd0;
      end else if (read_issue) begin
        read_pair <= read_pair + 2'd1;
        if (read_pair == 2'd3) begin
          reading <= 1'b0;
        end
      end

      // A discard drops the stored messages and keeps the one being received at the tail
      for (int q = 0; q < 2; q++) begin
        if (discard_event) begin
          head[q] <= tail[q];
          count[q] <= {3'd0, commit && message_gate == 1'(q)};
        end else begin
          if (mpcp_take && mpcp_take_gate == 1'(q)) begin
            head[q] <= head[q] + 3'd1;
          end
          count[q] <= count[q] + {3'd0, commit && message_gate == 1'(q)} - {3'd0, mpcp_take && mpcp_take_gate == 1'(q)};
        end
      end
    end
  end

  // Waiting flags are cut in the cycle of a discard, so that no take can follow it
  logic gate_waiting;
  logic other_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_waiting <= 1'b0;
      other_waiting <= 1'b0;
    end else begin
      gate_waiting <= !discard_event && !mpcp_take && !reading && count[GATE] != 4'd0;
      other_waiting <= !discard_event && !mpcp_take && !reading && count[OTHER] != 4'd0;
    end
  end

  assign mpcp_gate_waiting = gate_waiting && !time_load;
  assign mpcp_other_waiting = other_waiting && !time_load;

  // SRAMS

  logic        sram_read;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [1:0]  sram_pair;
  logic        read_data_valid;
  logic [1:0]  read_data_pair;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        read_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 6'd0;
      sram_pair <= 2'd0;
      read_data_valid <= 1'b0;
      read_data_pair <= 2'd0;
      mpcp_rvalid <= 1'b0;
      mpcp_rpair <= 2'd0;
    end else begin
      sram_write <= write_pair;
      sram_read <= read_issue;
      if (write_pair && word_index == 3'd1) begin
        sram_addr <= {word_gate, tail[word_gate], 2'd0};
      end else if (write_pair) begin
        sram_addr <= {message_gate, message_slot, word_index[2:1]};
      end else if (read_issue) begin
        sram_addr <= {read_now_gate, read_now_slot, read_now_pair};
        sram_pair <= read_now_pair;
      end
      read_data_valid <= sram_read && !line_event;
      read_data_pair <= sram_pair;
      mpcp_rvalid <= read_data_valid && !line_event;
      mpcp_rpair <= read_data_pair;
    end
  end

  // Even message words in one macro, odd words in the other, read as one word
  dsf_sram_64x64 u_sram_even (
    .clk   (clk),
    .read  (sram_read),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (even_word),
    .rdata (even_rdata)
  );

  dsf_sram_64x64 u_sram_odd (
    .clk   (clk),
    .read  (sram_read),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (odd_word),
    .rdata (odd_rdata)
  );

  dsf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    mpcp_rdata <= {odd_rdata, even_rdata};
  end

  // EVENTS

  logic [4:0] queued;
  logic [4:0] discarded;

  // The message taken in this cycle has begun, and a line reset counts the ones the builder cuts
  always_comb begin
    queued = {1'b0, count[GATE]} + {1'b0, count[OTHER]} - {4'd0, mpcp_take};
    discarded = queued + (line_event ? {3'd0, mpcp_in_flight} : 5'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpcp_discard <= 1'b0;
      mpcp_discard_count <= 5'd0;
      mpcp_format_error <= 1'b0;
    end else begin
      mpcp_discard <= discard_event && discarded != 5'd0;
      mpcp_discard_count <= discard_event ? discarded : 5'd0;
      mpcp_format_error <= format_error;
    end
  end

  // CHECKS

  /* verilator lint_off SYNCASYNCNET */
  // The checks read rst_n as a plain signal, and synthesis drops them
  assert property (@(posedge clk) disable iff (!rst_n) !mpcp_take || count[mpcp_take_gate] != 4'd0)
    else $error("take from an empty MPCP queue");
  assert property (@(posedge clk) disable iff (!rst_n) !mpcp_take || !reading)
    else $error("take while a message is read");
  assert property (@(posedge clk) disable iff (!rst_n) !(sram_read && sram_write))
    else $error("MPCP SRAM read and write together");
  /* verilator lint_on SYNCASYNCNET */

endmodule
