// Line transmit: FIFO read, unpack, timestamp, FCS and XGMII output register.
module dsf_line_tx (
  input  logic                 clk_line,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // TRANSMIT FIFO
  output logic                 read_ready,
  input  logic                 read_valid,
  input  dsf_pkg::line_word_t [3:0] read_words,

  input  logic [31:0]          local_time,

  // XGMII
  output logic [63:0]          xgmii_txd,
  output logic [7:0]           xgmii_txc,

  // EVENTS
  output logic                 frame_sent,   // frame ended with /T/
  output logic                 mpcp_stamped,
  output logic                 frame_cut     // frame ended with /E/
);

  import dsf_pkg::*;

  // Word after framing, and the part of it that the output still needs
  typedef struct packed {
    logic        reference_word;
    logic [7:0]  covered;
    logic [7:0]  fcs;
    logic [7:0]  ctrl;
    logic [63:0] data;
  } framed_word_t;

  typedef struct packed {
    logic [7:0]  fcs;
    logic [7:0]  ctrl;
    logic [63:0] data;
  } sent_word_t;

  localparam logic [63:0] IDLE_DATA = {8{XGMII_IDLE}};
  localparam logic [63:0] ERROR_DATA = {{7{XGMII_IDLE}}, XGMII_ERROR};
  localparam framed_word_t IDLE_WORD = '{ctrl: 8'hFF, data: IDLE_DATA, default: '0};
  localparam framed_word_t ERROR_WORD = '{ctrl: 8'hFF, data: ERROR_DATA, default: '0};
  localparam sent_word_t IDLE_SENT = '{ctrl: 8'hFF, data: IDLE_DATA, default: '0};

  // Local time gains 2 in every 5 line cycles, so 2 added to the count
  // sampled 5 cycles ahead is the count in the cycle the reference word leaves.
  localparam logic [31:0] TIME_CORRECTION = 32'd2;

  // READ SLOT
  // Entries are read on a fixed four-cycle slot, one line word per cycle.
  logic [1:0] slot;

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      read_ready <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      read_ready <= slot == 2'd2;
    end
  end

  // FETCH
  // A flush of the FIFO clears read_valid at any point of the cycle. Only
  // fetch_valid samples it, and only unpack_valid samples fetch_valid, so a
  // late change has settled before anything acts on it. read_words does not
  // change at that edge, so an entry is taken whole or not at all.
  line_word_t [3:0] fetch_words;
  logic             fetch_valid;
  logic             fetch_clk;

  dsf_clock_gate u_fetch_gate (
    .clk         (clk_line),
    .enable      (read_ready),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_words <= read_words;
  end

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (read_ready) begin
      fetch_valid <= read_valid;
    end
  end

  // UNPACK
  line_word_t unpack_word;
  logic       unpack_valid;

  always_ff @(posedge clk_line) begin
    unpack_word <= fetch_words[slot];
  end

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= fetch_valid;
    end
  end

  // FRAMING AND TIMESTAMP
  logic       in_frame;
  logic       discard;
  logic       has_start;
  logic       has_terminate;
  logic       pass;
  logic       cut;
  logic       stamp;
  logic       in_frame_next;
  logic       discard_next;
  logic [31:0] stamp_time;
  logic [31:0] stamp_lanes;    // most significant byte in the lowest lane
  framed_word_t framed_word;
  framed_word_t word_d;
  logic [2:0] events_d;

  always_comb begin
    has_start = (unpack_word.ctrl[0] & (unpack_word.data[7:0] == XGMII_START))
              | (unpack_word.ctrl[4] & (unpack_word.data[39:32] == XGMII_START));
    has_terminate = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      has_terminate |= unpack_word.ctrl[lane] & (unpack_word.data[8*lane +: 8] == XGMII_TERMINATE);
    end

    pass = unpack_valid & (~discard | has_start);
    cut = ~unpack_valid & in_frame;
    stamp = pass & unpack_word.timestamp;
    stamp_lanes = {stamp_time[7:0], stamp_time[15:8], stamp_time[23:16], stamp_time[31:24]};

    in_frame_next = in_frame;
    discard_next = discard;
    if (cut) begin
      in_frame_next = 1'b0;
      discard_next = 1'b1;
    end else if (pass) begin
      discard_next = 1'b0;
      if (has_start) begin
        in_frame_next = 1'b1;
      end else if (has_terminate) begin
        in_frame_next = 1'b0;
      end
    end

    framed_word = IDLE_WORD;
    if (cut) begin
      framed_word = ERROR_WORD;
    end else if (pass) begin
      framed_word.reference_word = unpack_word.reference;
      framed_word.covered = unpack_word.covered;
      framed_word.fcs = unpack_word.fcs;
      framed_word.ctrl = unpack_word.ctrl;
      framed_word.data = unpack_word.data;
    end
    if (stamp && unpack_word.ts_high) begin
      framed_word.data[63:32] = stamp_lanes;
    end else if (stamp) begin
      framed_word.data[31:0] = stamp_lanes;
    end
  end

  // Words that are not sent leave the builder's flags behind, and discard
  // starts set so that only a whole frame follows a line reset.
  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b1;
      word_d <= IDLE_WORD;
      events_d <= '0;
    end else begin
      in_frame <= in_frame_next;
      discard <= discard_next;
      word_d <= framed_word;
      events_d <= {cut, stamp, pass & in_frame & has_terminate};
    end
  end

  // Sampled while the reference word is in word_d, five cycles before it
  // reaches the output register
  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      stamp_time <= '0;
    end else if (word_d.reference_word) begin
      stamp_time <= local_time + TIME_CORRECTION;
    end
  end

  // WORD DELAY
  // Matches the four cycles of the FCS unit
  sent_word_t word_e;
  sent_word_t word_f;
  sent_word_t word_g;
  sent_word_t word_h;
  logic [2:0] events_e;
  logic [2:0] events_f;
  logic [2:0] events_g;
  logic [2:0] events_h;

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      word_e <= IDLE_SENT;
      word_f <= IDLE_SENT;
      word_g <= IDLE_SENT;
      word_h <= IDLE_SENT;
      events_e <= '0;
      events_f <= '0;
      events_g <= '0;
      events_h <= '0;
    end else begin
      word_e <= '{fcs: word_d.fcs, ctrl: word_d.ctrl, data: word_d.data};
      word_f <= word_e;
      word_g <= word_f;
      word_h <= word_g;
      events_e <= events_d;
      events_f <= events_e;
      events_g <= events_f;
      events_h <= events_g;
    end
  end

  // FCS
  logic [31:0] fcs;
  logic [1:0]  fcs_rotate;

  dsf_crc32 u_crc32 (
    .clk        (clk_line),
    .rst_n      (rst_n),
    .data       (word_d.data),
    .covered    (word_d.covered),
    .first      (word_d.reference_word),
    .tail_data  (word_f.data[55:0]),
    .fcs        (fcs),
    .fcs_rotate (fcs_rotate)
  );

  // FCS INSERT AND OUTPUT REGISTER
  logic [63:0] fcs_lanes;
  logic [63:0] txd_next;
  logic [7:0]  txc_next;

  always_comb begin
    case (fcs_rotate)
      2'd1: fcs_lanes = {fcs[23:0], fcs, fcs[31:24]};
      2'd2: fcs_lanes = {fcs[15:0], fcs, fcs[31:16]};
      2'd3: fcs_lanes = {fcs[7:0], fcs, fcs[31:8]};
      default: fcs_lanes = {fcs, fcs};
    endcase
    txd_next = word_h.data;
    txc_next = word_h.ctrl;
    for (int lane = 0; lane < 8; lane++) begin
      if (word_h.fcs[lane]) begin
        txd_next[8*lane +: 8] = fcs_lanes[8*lane +: 8];
        txc_next[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      xgmii_txd <= IDLE_DATA;
      xgmii_txc <= 8'hFF;
      frame_cut <= 1'b0;
      mpcp_stamped <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      xgmii_txd <= txd_next;
      xgmii_txc <= txc_next;
      {frame_cut, mpcp_stamped, frame_sent} <= events_h;
    end
  end

endmodule
