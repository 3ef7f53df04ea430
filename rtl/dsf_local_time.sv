// MPCP local time in the line domain, with its Gray copy to dba_time in the core domain.
module dsf_local_time (
  // LINE SIDE
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        load_request,   // held until load_done
  input  logic [31:0] load_value,
  output logic        load_done,
  output logic [31:0] local_time,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        line_down,
  output logic [31:0] dba_time,
  output logic        time_load
);

  // TIME QUANTUM PATTERN
  // One quantum is 2.5 line cycles. Steps fall on phases 0 and 2 of five,
  // so the Gray copy never changes twice within two line cycles.
  logic [2:0]  phase;
  logic        step;
  logic [31:0] local_time_next;
  logic [31:0] time_gray;

  assign step = (phase == 3'd0) | (phase == 3'd2);

  // LOAD HANDSHAKE, LINE SIDE
  logic handshake_request;
  logic handshake_loaded;
  logic acknowledge_line;
  logic acknowledge_core;

  logic core_down_line;
  logic load_now;

  dsf_sync u_acknowledge_sync (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (acknowledge_core),
    .q     (acknowledge_line)
  );

  // A core held in reset cannot acknowledge, and its dba_time is 0, so the
  // line loads on its own then. The core stays frozen after its release
  // until it sees that the line has stopped doing so.
  dsf_sync u_core_down_sync (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (~rst_core_n),
    .q     (core_down_line)
  );

  assign load_now = handshake_request & (acknowledge_line | core_down_line);

  always_comb begin
    local_time_next = local_time + {31'd0, step};
    if (load_now) begin
      local_time_next = load_value;
    end
  end

  // The Gray copy is registered with the count itself, so it is never a
  // cycle behind the handshake request that frames a load.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      phase <= 3'd0;
      local_time <= '0;
      time_gray <= '0;
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      local_time <= local_time_next;
      time_gray <= local_time_next ^ (local_time_next >> 1);
    end
  end

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      handshake_request <= 1'b0;
      handshake_loaded <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_request && !load_done && !handshake_request && !handshake_loaded && !acknowledge_line) begin
        handshake_request <= 1'b1;
      end
      if (load_now) begin
        handshake_request <= 1'b0;
        handshake_loaded <= 1'b1;
      end
      if (handshake_loaded && !acknowledge_line) begin
        handshake_loaded <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  // LOAD HANDSHAKE, CORE SIDE
  logic       request_core;
  logic       core_down_echo;
  logic [1:0] release_count;
  logic       frozen;

  dsf_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (handshake_request),
    .q     (request_core)
  );

  dsf_sync #(.RESET_VALUE(1'b1)) u_core_down_echo_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_down_line),
    .q     (core_down_echo)
  );

  // The freeze lasts three cycles beyond the fall of the request, or of the
  // echo of the line's view of a core reset. The new count leaves the line
  // with either fall, but may reach its first stage two edges later, and then
  // passes the two delay stages.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_core <= 1'b0;
      release_count <= 2'd3;
      time_load <= 1'b0;
    end else begin
      time_load <= request_core & ~acknowledge_core;
      acknowledge_core <= request_core;
      if (request_core || core_down_echo) begin
        release_count <= 2'd3;
      end else if (!acknowledge_core && release_count != 2'd0) begin
        release_count <= release_count - 2'd1;
      end
    end
  end

  assign frozen = acknowledge_core | (release_count != 2'd0);

  // DBA TIME
  // Two delay stages let line_down, synchronized in parallel, hold dba_time
  // before the jump of a line reset can reach it, even when line_down
  // arrives a line period later and its first stage resolves late.
  logic [31:0] time_gray_core;
  logic [31:0] time_gray_early;
  logic [31:0] time_gray_delayed;
  logic [31:0] time_binary;

  dsf_sync #(.WIDTH(32)) u_time_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (time_gray),
    .q     (time_gray_core)
  );

  always_comb begin
    time_binary = time_gray_delayed;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      time_binary = time_binary ^ (time_binary >> shift);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_gray_early <= '0;
      time_gray_delayed <= '0;
      dba_time <= '0;
    end else begin
      time_gray_early <= time_gray_core;
      time_gray_delayed <= time_gray_early;
      if (!frozen && !line_down) begin
        dba_time <= time_binary;
      end
    end
  end

endmodule
