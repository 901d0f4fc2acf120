// the check cuts these boxes, so that their words are free inputs in every cycle
(* blackbox *)
module free_word_64 (
  output logic [63:0] word
);
endmodule

(* blackbox *)
module free_word_32 (
  output logic [31:0] word
);
endmodule

// the calibration macro's read word is left free, and the check shares it between the two copies
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [5:0]  A_ADDR, A_BIST_ADDR,
  input  logic [63:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [63:0] A_DOUT
);

  logic [63:0] read_word;

  free_word_64 u_word (.word (read_word));

  assign A_DOUT = read_word;

endmodule

// the queue macro's port B output register loads on a read, with a word that the check leaves free
// and shares between the two copies. Fresh and settled are proof state, set when the output register
// and the read data register beside the macro last loaded on a read
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  A_ADDR, A_BIST_ADDR, B_ADDR, B_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output logic [31:0] A_DOUT,
  output logic [31:0] B_DOUT
);

  logic [31:0] read_word;
  logic        fresh;
  logic        settled;

  free_word_32 u_word (.word (read_word));

  assign A_DOUT = '0;

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= read_word;
    end
    fresh <= B_MEN && B_REN;
    settled <= fresh;
  end

endmodule
