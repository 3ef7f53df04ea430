// The larger trial's cone as release 1.7's patch took it on the rectangle's base (9fc083d): its O21AI
// replaces the buffered head[134], whose loads also set frame_bytes[6] and frame_last[2], so the patched
// netlist differs from the new one on the first word of some long frames, which random patterns miss.
module eco_cone(i_u_queue_manager_u_enqueue_head_128, i_u_queue_manager_u_enqueue_head_129, i_u_queue_manager_u_enqueue_head_134, i_001973, tie_low, o_001976, o_net26286);
  input i_u_queue_manager_u_enqueue_head_128;
  input i_u_queue_manager_u_enqueue_head_129;
  input i_u_queue_manager_u_enqueue_head_134;
  input i_001973;
  input tie_low;
  output o_001976;
  output o_net26286;
  wire _01_;
  wire _02_;
  sg13g2_inv_1 _03_ (
    .Y(_01_),
    .A(i_u_queue_manager_u_enqueue_head_134)
  );
  sg13g2_nor2_1 _04_ (
    .Y(_02_),
    .A(i_u_queue_manager_u_enqueue_head_128),
    .B(i_u_queue_manager_u_enqueue_head_129)
  );
  sg13g2_o21ai_1 _05_ (
    .Y(o_net26286),
    .A1(i_001973),
    .A2(_02_),
    .B1(_01_)
  );
  assign o_001976 = tie_low;
endmodule
