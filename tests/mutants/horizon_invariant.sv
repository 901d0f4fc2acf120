module horizon_invariant (
  output logic held
);

  logic [11:0] mutant_idle;

  // after a bus hit the mutant counts 16, 1, 18, 3 and so on, the gold count with bit 4 flipped on
  // even counts, so both reach 4095 in the same cycle. The counts are unrelated only while the latest
  // time is invalid, when a timeout changes nothing
  assign mutant_idle = u_gold.idle ^ {7'd0, !u_gold.idle[0], 4'd0};

  assign held = !u_gold.latest_valid || u_mutant.idle == mutant_idle;

endmodule
