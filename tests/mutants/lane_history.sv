// arrived[k] is set when a hit for the lane was on its input k cycles ago, on the ungated clock
module lane_history (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hit_a_valid,
  input  logic       hit_b_valid,
  output logic [7:1] arrived
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= {arrived[6:1], hit_a_valid || hit_b_valid};
    end
  end

endmodule
