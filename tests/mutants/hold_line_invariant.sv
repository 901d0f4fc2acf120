module hold_line_invariant (
  output logic held
);

  localparam int Size = 32;
  localparam int Window = 14;

  // two cycles of takes that the registered credit has not yet seen
  localparam int Unseen = 4;

  (* keep *) logic within_line;

  assign within_line = u_chip.u_cluster.count <= 6'(Size);

  // takes of the last 14 cycles
  logic [4:0] history_sum;
  logic       history_kept;

  always_comb begin
    history_sum = '0;
    history_kept = 1'b1;
    for (int i = 0; i < Window; i++) begin
      history_sum += 5'(u_chip.u_scheduler.take_history[i]);
      history_kept &= u_chip.u_scheduler.take_history[i] != 2'd3;
    end
  end

  // hits and results at each distance from their take, none more than were taken then
  logic [3:0] ahead [1:Window];
  logic       ahead_kept;

  always_comb begin
    ahead[1] = 4'(u_chip.u_cal_a.hit_0_valid) + 4'(u_chip.u_cal_b.hit_0_valid);
    ahead[2] = 4'(u_chip.u_cal_a.hit_1_valid) + 4'(u_chip.u_cal_b.hit_1_valid);
    ahead[3] = 4'($countones(u_chip.hit_a_valid)) + 4'($countones(u_chip.hit_b_valid));
    for (int k = 1; k <= 7; k++) begin
      ahead[k + 3] = 4'(u_chip.u_lane_0.arrived[k]) + 4'(u_chip.u_lane_1.arrived[k])
                   + 4'(u_chip.u_lane_2.arrived[k]) + 4'(u_chip.u_lane_3.arrived[k]);
    end
    ahead[11] = 4'($countones(u_chip.u_cluster.in_valid));
    ahead[12] = 4'($countones(u_chip.u_cluster.limit_valid[0]));
    ahead[13] = 4'($countones(u_chip.u_cluster.limit_valid[1]));
    ahead[14] = 4'($countones(u_chip.u_cluster.limit_valid[2]));

    ahead_kept = 1'b1;
    for (int d = 1; d <= Window; d++) begin
      ahead_kept &= ahead[d] <= 4'(u_chip.u_scheduler.take_history[d - 1]);
    end
  end

  // the hold line with every take in flight, and the room that the credit last saw
  logic [6:0] line_total;
  logic       credit_kept;

  assign line_total = 7'(u_chip.u_cluster.count) + 7'(u_chip.u_scheduler.in_flight);

  assign credit_kept = u_chip.u_scheduler.in_flight == history_sum && line_total <= 7'(Size)
                    && (!u_chip.u_scheduler.line_room
                        || line_total <= 7'(Size - Unseen) + 7'(u_chip.u_scheduler.take_history[0]));

  // hold line from the oldest entry, as in the mutant proofs
  logic line_kept;

  hold_line_shape u_shape (
    .oldest      (u_chip.u_cluster.oldest),
    .count       (u_chip.u_cluster.count),
    .entry_valid (u_chip.u_cluster.entry_valid),
    .open_point  (u_chip.u_cluster.open_point),
    .expire      (u_chip.u_cluster.expire),
    .limit_valid (u_chip.u_cluster.limit_valid),
    .kept        (line_kept)
  );

  assign held = within_line && history_kept && ahead_kept && credit_kept && line_kept;

endmodule
