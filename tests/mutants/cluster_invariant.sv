module cluster_invariant (
  input  logic clk,
  output logic held
);

  localparam int Size = 32;

  (* keep *) logic within_line;

  // the scheduler's line credit keeps the hold line within its 32 entries
  assign within_line = u_gold.count <= 6'(Size);

  // gold hold line from the oldest entry
  logic line_kept;

  hold_line_shape u_shape (
    .oldest      (u_gold.oldest),
    .count       (u_gold.count),
    .entry_valid (u_gold.entry_valid),
    .open_point  (u_gold.open_point),
    .expire      (u_gold.expire),
    .limit_valid (u_gold.limit_valid),
    .kept        (line_kept)
  );

  // gold clock enable of the last two cycles
  logic gold_active;
  logic enabled_1;
  logic enabled_2;
  logic clocked;

  always_ff @(posedge clk) begin
    enabled_1 <= u_gold.clock_enable;
    enabled_2 <= enabled_1;
  end

  assign gold_active = (|u_gold.in_valid) || (|u_gold.limit_valid[0]) || (|u_gold.limit_valid[1])
                    || (|u_gold.limit_valid[2]) || (u_gold.count != '0) || u_gold.q_valid || u_gold.r_valid
                    || u_gold.s_valid || u_gold.out_valid || (|u_gold.ev_ghost) || u_gold.ev_cluster;

  assign clocked = (!gold_active || enabled_1) && (!u_gold.expire || enabled_2);

  // data that the mutant also loads while the gold unit is idle, equal wherever it is used
  logic inputs_equal;
  logic limits_equal;
  logic stamps_equal;
  logic head_equal;
  logic window_equal;

  always_comb begin
    inputs_equal = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (u_gold.in_valid[l]) begin
        inputs_equal &= {u_gold.in_data[l], u_gold.in_ghost[l]} == {u_mutant.in_data[l], u_mutant.in_ghost[l]};
      end
    end

    limits_equal = 1'b1;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 2; s++) begin
        if (u_gold.limit_valid[s][k]) begin
          limits_equal &= {u_gold.limit_rest[s][k], u_gold.limit_quot[s][k], u_gold.limit_ghost[s][k],
                           u_gold.limit_clamp[s][k]}
                       == {u_mutant.limit_rest[s][k], u_mutant.limit_quot[s][k], u_mutant.limit_ghost[s][k],
                           u_mutant.limit_clamp[s][k]};
        end
      end
      if (u_gold.limit_valid[2][k]) begin
        limits_equal &= u_gold.limit_value[k] == u_mutant.limit_value[k];
      end
    end

    // the tick count runs on in the mutant while the gold unit is idle, and the stamps of valid
    // entries keep the same offset, so that every age is the same
    stamps_equal = 1'b1;
    for (int i = 0; i < Size; i++) begin
      stamps_equal &= u_gold.entry_limit[i] == u_mutant.entry_limit[i];
      if (u_gold.entry_valid[i]) begin
        stamps_equal &= u_mutant.entry_stamp[i] - u_gold.entry_stamp[i] == u_mutant.tick_count - u_gold.tick_count;
      end
    end
  end

  assign head_equal = {u_gold.head_strip, u_gold.head_charge, u_gold.head_position, u_gold.head_time,
                       u_gold.after_time, u_gold.strip_below, u_gold.strip_above, u_gold.has_below,
                       u_gold.has_above, u_gold.head_limit}
                   == {u_mutant.head_strip, u_mutant.head_charge, u_mutant.head_position, u_mutant.head_time,
                       u_mutant.after_time, u_mutant.strip_below, u_mutant.strip_above, u_mutant.has_below,
                       u_mutant.has_above, u_mutant.head_limit};

  assign window_equal = {u_gold.window_low, u_gold.window_high, u_gold.window_same}
                     == {u_mutant.window_low, u_mutant.window_high, u_mutant.window_same};

  assign held = line_kept && clocked && inputs_equal && limits_equal && stamps_equal
             && (!enabled_1 || head_equal) && (!(enabled_1 && enabled_2) || window_equal);

endmodule
