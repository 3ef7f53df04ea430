// AHB-Lite slave with the fabric registers and the decode to the core and line register bridges.
module dsf_ahb_slave (
  input  logic        clk,
  input  logic        rst_fabric_n,     // raw port, released synchronously to clk
  input  logic        rst_n,            // the same reset after its synchronizer

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // PEER STATUS
  input  logic        core_down_fabric,
  input  logic        line_down_fabric,
  input  logic        core_irq_fabric,
  input  logic        line_irq_fabric,

  // BRIDGES
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        core_start,
  output logic        core_cancel,
  input  logic        core_idle,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  output logic        line_start,
  output logic        line_cancel,
  input  logic        line_idle,
  input  logic        line_done,
  input  logic [31:0] line_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4453_4602;
  localparam logic [3:0]  SETTLE_CYCLES = 4'd8;

  // BUS INTERFACE
  // These flops are reset from the port itself, so that a transfer in the first cycle after the
  // release is taken and waits for the rest of the slave.
  logic        address_phase;
  logic        pending;                 // data phase not yet answered
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [2:0]  bus_size;
  logic [31:0] bus_wdata;
  logic        respond;
  logic        fail;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      pending <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_size <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      if (address_phase) begin
        bus_write <= ahb_hwrite;
        bus_addr <= ahb_haddr;
        bus_size <= ahb_hsize;
      end
      pending <= address_phase || (pending && !respond && !fail);
      ahb_hreadyout <= !address_phase && (ahb_hreadyout || ahb_hresp || respond);
      ahb_hresp <= fail || (ahb_hresp && !ahb_hreadyout);
    end
  end

  // The master holds the write data through the data phase, so it is sampled every cycle.
  always_ff @(posedge clk) begin
    bus_wdata <= ahb_hwdata;
  end

  assign bridge_write = bus_write;
  assign bridge_addr = bus_addr;
  assign bridge_wdata = bus_wdata;

  // STARTUP
  // Decisions wait until the peer status synchronizers and the bridges show real values after reset.
  logic [1:0] startup;
  logic       warm;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 2'd0;
    end else if (startup != 2'd3) begin
      startup <= startup + 2'd1;
    end
  end

  assign warm = startup[1];
  assign running = startup == 2'd3;

  // DOMAIN READINESS
  // A domain is served once it has been seen out of reset for SETTLE_CYCLES cycles in a row.
  logic [3:0] core_settle;
  logic [3:0] line_settle;
  logic       core_ready;
  logic       line_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= '0;
      line_settle <= '0;
    end else if (warm) begin
      if (core_down_fabric) begin
        core_settle <= SETTLE_CYCLES;
      end else if (core_settle != '0) begin
        core_settle <= core_settle - 4'd1;
      end

      if (line_down_fabric) begin
        line_settle <= SETTLE_CYCLES;
      end else if (line_settle != '0) begin
        line_settle <= line_settle - 4'd1;
      end
    end
  end

  assign core_ready = core_settle == '0 && !core_down_fabric;
  assign line_ready = line_settle == '0 && !line_down_fabric;

  // TRANSFER DECODE
  logic word_transfer;
  logic to_fabric;
  logic to_line;
  logic to_core;

  assign word_transfer = bus_size == 3'd2 && bus_addr[1:0] == 2'b00;
  assign to_fabric = bus_addr[11:8] == 4'h0;
  assign to_line = bus_addr[11];
  assign to_core = !to_fabric && !to_line;

  // ENGINE
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_CORE,
    ENGINE_LINE
  } engine_t;

  engine_t engine;
  logic    decide;
  logic    fabric_access;
  logic    core_enter;
  logic    line_enter;
  logic    core_finish;
  logic    line_finish;

  assign decide = pending && running && engine == ENGINE_IDLE;
  assign fabric_access = decide && word_transfer && to_fabric;
  assign core_enter = decide && word_transfer && to_core && core_ready && core_idle;
  assign line_enter = decide && word_transfer && to_line && line_ready && line_idle;
  assign core_finish = engine == ENGINE_CORE && core_done;
  assign line_finish = engine == ENGINE_LINE && line_done;

  // A finished access wins over a reset seen in the same cycle, because its read data is already held.
  assign core_cancel = engine == ENGINE_CORE && !core_done && core_down_fabric;
  assign line_cancel = engine == ENGINE_LINE && !line_done && line_down_fabric;

  assign respond = fabric_access || core_finish || line_finish;
  assign fail = (decide && !word_transfer)
             || (decide && word_transfer && to_core && !core_ready)
             || (decide && word_transfer && to_line && !line_ready)
             || core_cancel
             || line_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      core_start <= 1'b0;
      line_start <= 1'b0;
    end else begin
      core_start <= core_enter;
      line_start <= line_enter;
      if (core_enter) begin
        engine <= ENGINE_CORE;
      end else if (line_enter) begin
        engine <= ENGINE_LINE;
      end else if (core_finish || line_finish || core_cancel || line_cancel) begin
        engine <= ENGINE_IDLE;
      end
    end
  end

  // FABRIC REGISTERS
  logic        scratch_write;
  logic [31:0] scratch;
  logic [31:0] fabric_rdata;

  always_comb begin
    case (bus_addr[7:2])
      6'd0: fabric_rdata = BLOCK_ID;
      6'd1: fabric_rdata = scratch;
      6'd2: fabric_rdata = {28'd0, line_irq_fabric, core_irq_fabric, line_down_fabric, core_down_fabric};
      default: fabric_rdata = '0;
    endcase
  end

  // SCRATCH takes the write data one cycle after the decision, once it has been sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_write <= 1'b0;
      scratch <= '0;
    end else begin
      scratch_write <= fabric_access && bus_write && bus_addr[7:2] == 6'd1;
      if (scratch_write) begin
        scratch <= bus_wdata;
      end
    end
  end

  // READ DATA AND INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
      irq <= 1'b0;
    end else begin
      if (fabric_access && !bus_write) begin
        ahb_hrdata <= fabric_rdata;
      end else if (core_finish && !bus_write) begin
        ahb_hrdata <= core_rdata;
      end else if (line_finish && !bus_write) begin
        ahb_hrdata <= line_rdata;
      end
      irq <= core_irq_fabric || line_irq_fabric;
    end
  end

  // UNUSED
  // BUSY is told from IDLE by nothing more than its zero-wait OKAY
  logic unused_busy_bit;

  assign unused_busy_bit = ahb_htrans[0];

  // ASSERTIONS
  logic in_reset;

  assign in_reset = !rst_n;

  a_one_answer: assert property (@(posedge clk) disable iff (in_reset) !(respond && fail));
  a_answer_pending: assert property (@(posedge clk) disable iff (in_reset) !(respond || fail) || pending);

endmodule
