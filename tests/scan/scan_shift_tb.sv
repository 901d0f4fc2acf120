`timescale 1ns / 1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire  [1:0] scan_out;
  wire  [1:0] status;
  wire  [7:0] tx_data;
  wire        tx_frame;
  wire        tx_clk_out;

  // shift mode with the link clocks stopped, since test mode replaces them by clk
  tully_ptr dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .frame_sync (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rx_a_clk   (1'b0),
    .rx_a_frame (1'b0),
    .rx_a_data  (8'h00),
    .rx_b_clk   (1'b0),
    .rx_b_frame (1'b0),
    .rx_b_data  (8'h00),
    .tx_clk     (1'b0),
    .tx_clk_out (tx_clk_out),
    .tx_frame   (tx_frame),
    .tx_data    (tx_data),
    .tx_stall   (1'b0),
    .status     (status)
  );

  // 20 MHz shift clock
  always #25 clk = !clk;

  int limit = 20000;
  int seed = 1;

  // one step drives a bit at the falling edge and samples what the rising edge before it shifted out
  task automatic step(input int chain, input bit value, output bit sample);
    @(negedge clk);
    sample = scan_out[chain];
    scan_in[chain] = value;
  endtask

  task automatic shift_chain(input int chain);
    bit history[$];
    bit samples[$];
    bit sample;
    bit settled;
    int marker;
    int length = 0;
    int patterns;
    int compared = 0;
    int errors = 0;
    int first_error = -1;
    int unsigned generator = 32'h2545f491 + seed + chain;

    // flush
    for (int index = 0; index < limit; index++) begin
      step(chain, 1'b0, sample);
      history.push_back(1'b0);
      samples.push_back(sample);
    end
    settled = sample;

    // marker
    marker = history.size();
    step(chain, 1'b1, sample);
    history.push_back(1'b1);
    samples.push_back(sample);
    while (length == 0 && history.size() - marker <= limit) begin
      step(chain, 1'b0, sample);
      history.push_back(1'b0);
      samples.push_back(sample);
      if (sample != settled)
        length = history.size() - 1 - marker;
    end
    if (length == 0) begin
      $display("CHAIN %0d length none polarity %0b limit %0d", chain, settled, limit);
      return;
    end

    // pseudo-random pattern of more than twice the length, then a drain
    patterns = 2 * length + 101;
    for (int index = 0; index < patterns + length; index++) begin
      bit value;
      generator ^= generator << 13;
      generator ^= generator >> 17;
      generator ^= generator << 5;
      value = index < patterns ? generator[0] : 1'b0;
      step(chain, value, sample);
      history.push_back(value);
      samples.push_back(sample);
    end

    // compare
    for (int index = marker + length; index < samples.size(); index++) begin
      compared++;
      if (samples[index] != (history[index - length] ^ settled)) begin
        errors++;
        if (first_error < 0)
          first_error = index - marker - length;
      end
    end
    $display("CHAIN %0d length %0d polarity %0b pattern %0d compared %0d mismatches %0d first %0d",
             chain, length, settled, patterns, compared, errors, first_error);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("seed=%d", seed));
    repeat (2) @(negedge clk);
    fork
      shift_chain(0);
      shift_chain(1);
    join
    $display("CYCLES %0d", $time / 50);
    $finish;
  end

endmodule
