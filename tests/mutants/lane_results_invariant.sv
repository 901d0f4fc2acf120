module lane_results_invariant (
  input  logic clk,
  input  logic rst_n,
  input  logic hit_a_valid,
  input  logic hit_b_valid,
  output logic held
);

  logic [7:1] arrived;

  lane_history u_history (.*);

  // a result only seven cycles after a hit on the lane's input
  (* keep *) logic after_hit;

  assign after_hit = !u_lane.res_valid || arrived[7];

  // each stage holds a hit only as long after its arrival as its place in the pipeline
  logic stages_kept;
  logic paired_kept;
  logic clocked;

  assign stages_kept = (!u_lane.stage3_valid || arrived[1]) && (!u_lane.stage4_valid || arrived[2])
                    && (!u_lane.stage5_valid || arrived[3]) && (!u_lane.stage6_valid || arrived[4])
                    && (!u_lane.stage7_paired || arrived[5]) && (!u_lane.stage8_paired || arrived[6]);

  assign paired_kept = (!u_lane.stage7_paired || u_lane.stage7_valid)
                    && (!u_lane.stage8_paired || u_lane.stage8_valid);

  // the lane clock runs while a hit or result is in the pipeline, so that none is held back
  assign clocked = u_lane.busy
                || !(u_lane.stage3_valid || u_lane.stage4_valid || u_lane.stage5_valid || u_lane.stage6_valid
                     || u_lane.stage7_valid || u_lane.stage8_valid || u_lane.res_valid);

  assign held = after_hit && stages_kept && paired_kept && clocked;

endmodule
