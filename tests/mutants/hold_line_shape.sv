// the hold line from its oldest entry: one oldest entry, the valid entries after it, the open point
// after them, no expiry of an empty line and no limit stage with only its second arrival
module hold_line_shape (
  input  logic [31:0] oldest,
  input  logic [5:0]  count,
  input  logic [31:0] entry_valid,
  input  logic [4:0]  open_point,
  input  logic        expire,
  input  logic [1:0]  limit_valid [3],
  output logic        kept
);

  logic [4:0]  oldest_index;
  logic [31:0] line_mask;
  logic        one_oldest;

  always_comb begin
    oldest_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (oldest[i]) begin
        oldest_index = 5'(i);
      end
    end
    for (int i = 0; i < 32; i++) begin
      line_mask[i] = {1'b0, 5'(i) - oldest_index} < count;
    end
  end

  assign one_oldest = oldest != '0 && (oldest & (oldest - 1'b1)) == '0;

  assign kept = one_oldest && entry_valid == line_mask && open_point == oldest_index + count[4:0]
             && (!expire || count != '0)
             && limit_valid[0] != 2'b10 && limit_valid[1] != 2'b10 && limit_valid[2] != 2'b10;

endmodule
