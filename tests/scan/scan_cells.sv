// models of the cells that the Liberty functions leave out, for the scan shift bench only

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output logic pad,
  input  logic c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
  output logic pad,
  input  logic c2p
);

  assign pad = c2p;

endmodule
