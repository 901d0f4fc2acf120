module tully_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  sg13g2_inv_1 _001_ (
    .A(d),
    .Y(n1)
  );
  sg13g2_dfrbpq_1 _002_ (
    .CLK(clk),
    .D(n1),
    .Q(q),
    .RESET_B(1'b1)
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_queue_a.u_macro  (
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_queue_b.u_macro  (
  );
endmodule
