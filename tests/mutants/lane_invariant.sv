module lane_invariant (
  output logic held
);

  logic writes_equal;
  logic reads_equal;
  logic queue_equal;
  logic reads_kept;
  logic heads_equal;
  logic pairs_equal;

  // the shared read words stand for the macros only while both copies write alike, and while each
  // read of the gold copy is a read of the mutant at the same address
  assign writes_equal = {u_gold.u_queue_a.write_enable, u_gold.u_queue_b.write_enable}
                     == {u_mutant.u_queue_a.write_enable, u_mutant.u_queue_b.write_enable}
                     && (!u_gold.u_queue_a.write_enable
                         || {u_gold.u_queue_a.write_address, u_gold.u_queue_a.write_data}
                            == {u_mutant.u_queue_a.write_address, u_mutant.u_queue_a.write_data})
                     && (!u_gold.u_queue_b.write_enable
                         || {u_gold.u_queue_b.write_address, u_gold.u_queue_b.write_data}
                            == {u_mutant.u_queue_b.write_address, u_mutant.u_queue_b.write_data});

  assign reads_equal = (!u_gold.u_queue_a.read_enable
                        || (u_mutant.u_queue_a.read_enable
                            && u_gold.u_queue_a.read_address == u_mutant.u_queue_a.read_address))
                    && (!u_gold.u_queue_b.read_enable
                        || (u_mutant.u_queue_b.read_enable
                            && u_gold.u_queue_b.read_address == u_mutant.u_queue_b.read_address));

  // queue B words are equal where the gold copy read them, and it read them wherever it uses them
  assign queue_equal = (!u_gold.u_queue_b.u_macro.fresh
                        || u_gold.u_queue_b.u_macro.B_DOUT == u_mutant.u_queue_b.u_macro.B_DOUT)
                    && (!u_gold.u_queue_b.u_macro.settled
                        || u_gold.u_queue_b.read_data == u_mutant.u_queue_b.read_data);

  assign reads_kept = (!(u_gold.stage4_valid && !u_gold.stage4_end && !u_gold.stage4_bypass)
                       || u_gold.u_queue_b.u_macro.fresh)
                   && (!(u_gold.stage5_valid && !u_gold.stage5_end && !u_gold.stage5_bypass)
                       || u_gold.u_queue_b.u_macro.settled)
                   && (!(u_gold.stage5_valid && !u_gold.stage5_end && u_gold.stage5_opposite_count[4:1] != '0)
                       || u_gold.u_queue_b.u_macro.fresh)
                   && (!(u_gold.stage6_valid && !u_gold.stage6_end && u_gold.stage6_opposite_count[4:1] != '0)
                       || u_gold.u_queue_b.u_macro.settled)
                   && (!u_gold.u_retire_b.waiting || u_gold.u_queue_b.u_macro.fresh)
                   && (!u_gold.u_retire_b.evaluating || u_gold.u_queue_b.u_macro.settled);

  assign heads_equal = !u_gold.stage6_valid
                    || {u_gold.stage6_pair_head, u_gold.stage6_retire_head, u_gold.stage6_head_diff,
                        u_gold.stage6_head_time_a, u_gold.stage6_head_charge}
                       == {u_mutant.stage6_pair_head, u_mutant.stage6_retire_head, u_mutant.stage6_head_diff,
                           u_mutant.stage6_head_time_a, u_mutant.stage6_head_charge};

  // pair data down the pipeline
  assign pairs_equal = (!u_gold.stage7_paired
                        || {u_gold.stage7_diff, u_gold.stage7_time_a, u_gold.stage7_charge}
                           == {u_mutant.stage7_diff, u_mutant.stage7_time_a, u_mutant.stage7_charge})
                    && (!u_gold.stage8_paired
                        || {u_gold.stage8_product_sum, u_gold.stage8_product_carry, u_gold.stage8_low_carry,
                            u_gold.stage8_time, u_gold.stage8_charge}
                           == {u_mutant.stage8_product_sum, u_mutant.stage8_product_carry,
                               u_mutant.stage8_low_carry, u_mutant.stage8_time, u_mutant.stage8_charge});

  assign held = writes_equal && reads_equal && queue_equal && reads_kept && heads_equal && pairs_equal;

endmodule
