module calibrate_invariant (
  output logic held
);

  logic ports_equal;
  logic strips_equal;

  // the shared read word stands for the macro only while both copies drive it alike
  assign ports_equal = {u_gold.ram_enable, u_gold.ram_write, u_gold.ram_addr, u_gold.ram_mask, u_gold.u_ram.wr_data}
                    == {u_mutant.ram_enable, u_mutant.ram_write, u_mutant.ram_addr, u_mutant.ram_mask,
                        u_mutant.u_ram.wr_data};

  // hit strips, equal with a hit
  assign strips_equal = (!u_gold.hit_0_valid || u_gold.hit_0_strip == u_mutant.hit_0_strip)
                     && (!u_gold.hit_1_valid || u_gold.hit_1_strip == u_mutant.hit_1_strip);

  assign held = ports_equal && strips_equal;

endmodule
