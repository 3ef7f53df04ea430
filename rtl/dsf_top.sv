// Tikopia-DSF downstream MAC framer of a one-port 10G-EPON OLT.
module dsf_top #(
  parameter int LLID_COUNT = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // TRAFFIC MANAGER
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,
  input  logic         tm_sof,
  input  logic         tm_eof,
  input  logic [5:0]   tm_llid,
  input  logic [10:0]  tm_bytes,

  // DBA ENGINE
  input  logic         dba_valid,
  output logic         dba_ready,
  input  logic [63:0]  dba_data,
  input  logic         dba_sof,
  input  logic         dba_eof,
  input  logic [15:0]  dba_llid,
  output logic [31:0]  dba_time,

  // XGMII
  output logic [63:0]  xgmii_txd,
  output logic [7:0]   xgmii_txc,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic line_rst_n;
  logic fabric_rst_n;

  dsf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dsf_reset_sync u_line_reset (
    .clk       (clk_line),
    .rst_n_in  (rst_line_n),
    .test_mode (test_mode),
    .rst_n_out (line_rst_n)
  );

  dsf_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // PEER STATUS
  logic line_down;
  logic core_down_fabric;
  logic line_down_fabric;
  logic core_irq;
  logic line_irq;
  logic core_irq_fabric;
  logic line_irq_fabric;

  dsf_sync #(.RESET_VALUE(1'b1)) u_line_down_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~line_rst_n),
    .q     (line_down)
  );

  dsf_sync #(.RESET_VALUE(1'b1)) u_core_down_fabric_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (~core_rst_n),
    .q     (core_down_fabric)
  );

  dsf_sync #(.RESET_VALUE(1'b1)) u_line_down_fabric_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (~line_rst_n),
    .q     (line_down_fabric)
  );

  dsf_sync u_core_irq_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_irq),
    .q     (core_irq_fabric)
  );

  dsf_sync u_line_irq_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (line_irq),
    .q     (line_irq_fabric)
  );

  // QUEUE MANAGER
  logic [LLID_COUNT-1:0]    index_enable;
  logic [16*LLID_COUNT-1:0] index_llid;
  logic [LLID_COUNT-1:0]    index_empty;
  logic                     sched_enable;
  logic [2:0]               gate_run_limit;
  logic [8:0]               free_cells;
  logic                     deq_valid;
  logic [127:0]             deq_data;
  logic                     deq_sof;
  logic                     deq_eof;
  logic [5:0]               deq_index;
  logic [10:0]              deq_bytes;
  logic                     deq_hold;
  logic                     frame_done;
  logic                     drop_length;
  logic                     drop_index;
  logic                     drop_format;
  logic                     drop_disabled;

  dsf_queue_manager #(.LLID_COUNT(LLID_COUNT)) u_queue_manager (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .tm_valid      (tm_valid),
    .tm_ready      (tm_ready),
    .tm_data       (tm_data),
    .tm_sof        (tm_sof),
    .tm_eof        (tm_eof),
    .tm_llid       (tm_llid),
    .tm_bytes      (tm_bytes),
    .index_enable  (index_enable),
    .sched_enable  (sched_enable),
    .index_empty   (index_empty),
    .free_cells    (free_cells),
    .deq_valid     (deq_valid),
    .deq_data      (deq_data),
    .deq_sof       (deq_sof),
    .deq_eof       (deq_eof),
    .deq_index     (deq_index),
    .deq_bytes     (deq_bytes),
    .deq_hold      (deq_hold),
    .frame_done    (frame_done),
    .drop_length   (drop_length),
    .drop_index    (drop_index),
    .drop_format   (drop_format),
    .drop_disabled (drop_disabled)
  );

  // MPCP BUFFER
  logic         time_load;
  logic         mpcp_discard;
  logic [4:0]   mpcp_discard_count;
  logic         mpcp_format_error;
  logic         mpcp_gate_waiting;
  logic         mpcp_other_waiting;
  logic         mpcp_take;
  logic         mpcp_take_gate;
  logic [1:0]   mpcp_in_flight;
  logic         mpcp_rvalid;
  logic [1:0]   mpcp_rpair;
  logic [127:0] mpcp_rdata;

  dsf_mpcp_buffer u_mpcp_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .dba_valid          (dba_valid),
    .dba_ready          (dba_ready),
    .dba_data           (dba_data),
    .dba_sof            (dba_sof),
    .dba_eof            (dba_eof),
    .dba_llid           (dba_llid),
    .line_down          (line_down),
    .time_load          (time_load),
    .mpcp_discard       (mpcp_discard),
    .mpcp_discard_count (mpcp_discard_count),
    .mpcp_format_error  (mpcp_format_error),
    .mpcp_gate_waiting  (mpcp_gate_waiting),
    .mpcp_other_waiting (mpcp_other_waiting),
    .mpcp_take          (mpcp_take),
    .mpcp_take_gate     (mpcp_take_gate),
    .mpcp_in_flight     (mpcp_in_flight),
    .mpcp_rvalid        (mpcp_rvalid),
    .mpcp_rpair         (mpcp_rpair),
    .mpcp_rdata         (mpcp_rdata)
  );

  // BUILDER
  logic                 fifo_write;
  dsf_pkg::fifo_entry_t fifo_entry;
  logic                 fifo_full;
  logic                 tx_frame;
  logic [5:0]           tx_index;
  logic [11:0]          tx_octets;
  logic                 mpcp_sent;
  logic                 drop_line_reset;

  dsf_builder #(.LLID_COUNT(LLID_COUNT)) u_builder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .deq_valid          (deq_valid),
    .deq_data           (deq_data),
    .deq_sof            (deq_sof),
    .deq_eof            (deq_eof),
    .deq_index          (deq_index),
    .deq_bytes          (deq_bytes),
    .deq_hold           (deq_hold),
    .frame_done         (frame_done),
    .index_llid         (index_llid),
    .line_down          (line_down),
    .mpcp_gate_waiting  (mpcp_gate_waiting),
    .mpcp_other_waiting (mpcp_other_waiting),
    .gate_run_limit     (gate_run_limit),
    .mpcp_take          (mpcp_take),
    .mpcp_take_gate     (mpcp_take_gate),
    .mpcp_in_flight     (mpcp_in_flight),
    .mpcp_rvalid        (mpcp_rvalid),
    .mpcp_rpair         (mpcp_rpair),
    .mpcp_rdata         (mpcp_rdata),
    .fifo_write         (fifo_write),
    .fifo_entry         (fifo_entry),
    .fifo_full          (fifo_full),
    .tx_frame           (tx_frame),
    .tx_index           (tx_index),
    .tx_octets          (tx_octets),
    .mpcp_sent          (mpcp_sent),
    .drop_line_reset    (drop_line_reset)
  );

  // TRANSMIT FIFO
  logic                      read_ready;
  logic                      read_valid;
  dsf_pkg::line_word_t [3:0] read_words;

  dsf_tx_fifo u_tx_fifo (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .line_down   (line_down),
    .fifo_write  (fifo_write),
    .fifo_entry  (fifo_entry),
    .fifo_full   (fifo_full),
    .clk_line    (clk_line),
    .rst_line_n  (line_rst_n),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .read_ready  (read_ready),
    .read_valid  (read_valid),
    .read_words  (read_words)
  );

  // LINE TRANSMIT
  logic [31:0] local_time;
  logic        frame_sent;
  logic        mpcp_stamped;
  logic        frame_cut;

  dsf_line_tx u_line_tx (
    .clk_line     (clk_line),
    .rst_n        (line_rst_n),
    .test_enable  (scan_en),
    .read_ready   (read_ready),
    .read_valid   (read_valid),
    .read_words   (read_words),
    .local_time   (local_time),
    .xgmii_txd    (xgmii_txd),
    .xgmii_txc    (xgmii_txc),
    .frame_sent   (frame_sent),
    .mpcp_stamped (mpcp_stamped),
    .frame_cut    (frame_cut)
  );

  // LOCAL TIME
  logic        load_request;
  logic [31:0] load_value;
  logic        load_done;

  dsf_local_time u_local_time (
    .clk_line     (clk_line),
    .rst_line_n   (line_rst_n),
    .load_request (load_request),
    .load_value   (load_value),
    .load_done    (load_done),
    .local_time   (local_time),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .line_down    (line_down),
    .dba_time     (dba_time),
    .time_load    (time_load)
  );

  // STATISTICS
  logic        stats_read;
  logic [7:0]  stats_addr;
  logic [31:0] stats_rdata;
  logic [6:0]  stats_counting;

  dsf_stats #(.LLID_COUNT(LLID_COUNT)) u_stats (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .drop_length        (drop_length),
    .drop_index         (drop_index),
    .drop_format        (drop_format),
    .drop_disabled      (drop_disabled),
    .drop_line_reset    (drop_line_reset),
    .mpcp_discard       (mpcp_discard),
    .mpcp_discard_count (mpcp_discard_count),
    .mpcp_format_error  (mpcp_format_error),
    .mpcp_sent          (mpcp_sent),
    .tx_frame           (tx_frame),
    .tx_index           (tx_index),
    .tx_octets          (tx_octets),
    .counting           (stats_counting),
    .read               (stats_read),
    .read_addr          (stats_addr),
    .read_data          (stats_rdata)
  );

  // CORE REGISTERS
  logic        core_reg_request;
  logic        core_reg_write;
  logic [11:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_done;
  logic [31:0] core_reg_rdata;

  dsf_core_regs #(.LLID_COUNT(LLID_COUNT)) u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .reg_request    (core_reg_request),
    .reg_write      (core_reg_write),
    .reg_addr       (core_reg_addr),
    .reg_wdata      (core_reg_wdata),
    .reg_done       (core_reg_done),
    .reg_rdata      (core_reg_rdata),
    .stats_read     (stats_read),
    .stats_addr     (stats_addr),
    .stats_rdata    (stats_rdata),
    .stats_counting (stats_counting),
    .index_enable   (index_enable),
    .index_llid     (index_llid),
    .sched_enable   (sched_enable),
    .gate_run_limit (gate_run_limit),
    .index_empty    (index_empty),
    .free_cells     (free_cells),
    .core_irq       (core_irq)
  );

  // LINE REGISTERS
  logic        line_reg_request;
  logic        line_reg_write;
  logic [11:0] line_reg_addr;
  logic [31:0] line_reg_wdata;
  logic        line_reg_done;
  logic [31:0] line_reg_rdata;

  dsf_line_regs u_line_regs (
    .clk_line     (clk_line),
    .rst_n        (line_rst_n),
    .reg_request  (line_reg_request),
    .reg_write    (line_reg_write),
    .reg_addr     (line_reg_addr),
    .reg_wdata    (line_reg_wdata),
    .reg_done     (line_reg_done),
    .reg_rdata    (line_reg_rdata),
    .line_irq     (line_irq),
    .load_request (load_request),
    .load_value   (load_value),
    .load_done    (load_done),
    .local_time   (local_time),
    .frame_sent   (frame_sent),
    .mpcp_stamped (mpcp_stamped),
    .frame_cut    (frame_cut)
  );

  // AHB-LITE SLAVE
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_start;
  logic        core_cancel;
  logic        core_idle;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        line_start;
  logic        line_cancel;
  logic        line_idle;
  logic        line_done;
  logic [31:0] line_rdata;

  dsf_ahb_slave u_ahb_slave (
    .clk              (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .core_down_fabric (core_down_fabric),
    .line_down_fabric (line_down_fabric),
    .core_irq_fabric  (core_irq_fabric),
    .line_irq_fabric  (line_irq_fabric),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .core_start       (core_start),
    .core_cancel      (core_cancel),
    .core_idle        (core_idle),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .line_start       (line_start),
    .line_cancel      (line_cancel),
    .line_idle        (line_idle),
    .line_done        (line_done),
    .line_rdata       (line_rdata)
  );

  // REGISTER BRIDGES
  dsf_reg_bridge u_core_bridge (
    .fabric_clk   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .start        (core_start),
    .cancel       (core_cancel),
    .write        (bridge_write),
    .addr         (bridge_addr),
    .wdata        (bridge_wdata),
    .idle         (core_idle),
    .done         (core_done),
    .rdata        (core_rdata),
    .target_clk   (clk_core),
    .target_rst_n (core_rst_n),
    .reg_request  (core_reg_request),
    .reg_write    (core_reg_write),
    .reg_addr     (core_reg_addr),
    .reg_wdata    (core_reg_wdata),
    .reg_done     (core_reg_done),
    .reg_rdata    (core_reg_rdata)
  );

  dsf_reg_bridge u_line_bridge (
    .fabric_clk   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .start        (line_start),
    .cancel       (line_cancel),
    .write        (bridge_write),
    .addr         (bridge_addr),
    .wdata        (bridge_wdata),
    .idle         (line_idle),
    .done         (line_done),
    .rdata        (line_rdata),
    .target_clk   (clk_line),
    .target_rst_n (line_rst_n),
    .reg_request  (line_reg_request),
    .reg_write    (line_reg_write),
    .reg_addr     (line_reg_addr),
    .reg_wdata    (line_reg_wdata),
    .reg_done     (line_reg_done),
    .reg_rdata    (line_reg_rdata)
  );

  // SCAN
  // The chains are stitched in the layout, which rewires these outputs.
  assign scan_out = 8'd0;

endmodule
