module word_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [47:0] wr_word,
  output logic        wr_full,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_clear,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [47:0] rd_word,
  output logic        rd_next_valid,
  output logic [47:0] rd_next_word
);

  logic [47:0] entries [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_next;
  logic [3:0]  wr_gray_seen;
  logic        wr_accept;

  // write side
  assign wr_full = (wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
  assign wr_accept = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      entries[wr_bin[2:0]] <= wr_word;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_accept) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // pointer crossings
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_cell u_rd_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );

    sync_cell u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // read side
  // entries are read in the core clock only after their write pointer has crossed
  assign rd_valid = !rd_clear && (rd_gray != wr_gray_seen);
  assign rd_word = entries[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // second word, for the scheduler's time order
  assign rd_next_valid = rd_valid && (rd_gray_next != wr_gray_seen);
  assign rd_next_word = entries[rd_bin_next[2:0]];

  // rd_clear lasts while the write side is held in reset, so both sides restart at zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_clear) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

endmodule
