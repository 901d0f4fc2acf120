module tully_ptr (clk, d, q);
  input clk;
  input d;
  output q;
  wire [2:0] lane_q;
  sg13g2_buf_1 _001_ (
    .A(d),
    .X(lane_d)
  );
  tully_lane u_lane_0 (
    .clk(clk),
    .d(lane_d),
    .q(lane_q[0])
  );
  tully_lane u_lane_1 (
    .clk(clk),
    .d(lane_q[0]),
    .q(lane_q[1])
  );
  tully_lane u_lane_2 (
    .clk(clk),
    .d(lane_q[1]),
    .q(q)
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_cal_a.u_ram.u_macro  (
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_cal_b.u_ram.u_macro  (
  );
  RM_IHPSG13_2P_512x16_c2_bm_bist \u_out_queue.u_ram_out16.u_out16  (
  );
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_out_queue.u_ram_out32.u_out32  (
  );
endmodule
