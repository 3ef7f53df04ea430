// Where the virus's line reset falls, and when each statistics index first stores a frame.

// LINE RESET
// The bench times the reset from a data frame's /S/, so the frames seen on XGMII are kept by start cycle.
module dsf_virus_reset_probe (
  input logic clk_line,
  input logic rst_line_n
);

  bit          armed = 1'b0;
  longint      starts [$];
  logic [15:0] llids [$];
  logic [15:0] llid;

  always @(posedge clk_line) begin
    if (dsf_tb.frame_data.size() >= 6 && (starts.size() == 0 || starts[$] != dsf_tb.frame_start_cycle)) begin
      starts.push_back(dsf_tb.frame_start_cycle);
      llids.push_back({dsf_tb.frame_data[4], dsf_tb.frame_data[5]});
    end
  end

  always @(posedge rst_line_n) armed = 1'b1;

  always @(negedge rst_line_n) begin
    if (armed && dsf_tb.tm_first_offer >= 0) begin
      $display("PROBE line_reset_ns %0.1f", $realtime);
      $display("PROBE line_reset_core_cycles_of_traffic %0.1f",
               ($realtime - dsf_tb.tm_first_offer) / dsf_tb.core_period);
      for (int k = (starts.size() > 4 ? starts.size() - 4 : 0); k < starts.size(); k++) begin
        llid = llids[k];
        $display("PROBE frame_before_reset start_line_cycles_before %0d llid 0x%04h %s", dsf_tb.line_cycle - starts[k],
                 llid, dsf_tb.llid_index.exists(llid) ? $sformatf("index %0d", dsf_tb.llid_index[llid]) : "mpcp");
      end
    end
  end

endmodule

// STATISTICS STORES
module dsf_virus_stats_probe #(
  parameter int LLID_COUNT = 16
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [LLID_COUNT-1:0] store
);

  realtime first [LLID_COUNT];
  realtime last [LLID_COUNT];
  int      count [LLID_COUNT];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < LLID_COUNT; i++) begin
        if (store[i]) begin
          if (count[i] == 0) first[i] = $realtime;
          last[i] = $realtime;
          count[i]++;
        end
      end
    end
  end

  final begin
    for (int i = 0; i < LLID_COUNT; i++) begin
      if (count[i] == 0) $display("PROBE stats_index %0d stores 0", i);
      else $display("PROBE stats_index %0d stores %0d first_ns %0.1f last_ns %0.1f", i, count[i], first[i], last[i]);
    end
  end

endmodule

bind dsf_top dsf_virus_reset_probe u_virus_reset_probe (
  .clk_line   (clk_line),
  .rst_line_n (rst_line_n)
);

bind dsf_stats dsf_virus_stats_probe #(.LLID_COUNT(LLID_COUNT)) u_virus_stats_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .store (store)
);
