// the lane as the hold line check sees it. A result may appear in any cycle that follows a hit on the
// lane's input by the lane's seven cycles, which the lane proof shows of the real lane
module tully_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in,
  output logic        scan_out,

  input  logic        hit_a_valid,
  input  logic        hit_a_any,
  input  logic [3:0]  hit_a_strip,
  input  logic [23:0] hit_a_time,
  input  logic [5:0]  hit_a_charge,
  input  logic [15:0] hit_a_scale,
  input  logic [7:0]  hit_a_ghost,

  input  logic        hit_b_valid,
  input  logic        hit_b_any,
  input  logic [3:0]  hit_b_strip,
  input  logic [23:0] hit_b_time,
  input  logic [5:0]  hit_b_charge,
  input  logic [15:0] hit_b_scale,
  input  logic [7:0]  hit_b_ghost,

  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_margin,
  input  logic        cfg_flush,

  output logic        res_valid,
  output logic [47:0] res_data,
  output logic [7:0]  res_ghost,
  output logic        ev_pair,
  output logic        ev_overflow,
  output logic        ev_search_limit
);

  logic [7:1] arrived;
  logic       result;

  lane_history u_history (.*);

  lane_outputs u_outputs (.*);

  assign res_valid = result && arrived[7];

endmodule

// the check cuts every black box, so that its outputs take any value in every cycle
(* blackbox *)
module lane_outputs (
  output logic        result,
  output logic [47:0] res_data,
  output logic [7:0]  res_ghost,
  output logic        ev_pair,
  output logic        ev_overflow,
  output logic        ev_search_limit,
  output logic        scan_out
);
endmodule

// pads
module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);

  assign p2c = pad;

endmodule

(* blackbox *)
module sg13g2_IOPadOut30mA (
  input  logic c2p,
  output logic pad
);
endmodule

(* blackbox *)
module sg13g2_IOPadOut16mA (
  input  logic c2p,
  output logic pad
);
endmodule

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule
