`timescale 1ns / 1ps

module four_state_tb;

  logic       clk = 1'b0;
  logic       rx_a_clk = 1'b0;
  logic       rx_b_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic       rst_n;
  logic       rx_a_frame = 1'b0;
  logic [7:0] rx_a_data = 8'h00;
  logic       rx_b_frame = 1'b0;
  logic [7:0] rx_b_data = 8'h00;
  wire  [1:0] scan_out;
  wire        tx_clk_out;
  wire        tx_frame;
  wire  [7:0] tx_data;
  wire  [1:0] status;

  tully_ptr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .frame_sync (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .rx_a_clk   (rx_a_clk),
    .rx_a_frame (rx_a_frame),
    .rx_a_data  (rx_a_data),
    .rx_b_clk   (rx_b_clk),
    .rx_b_frame (rx_b_frame),
    .rx_b_data  (rx_b_data),
    .tx_clk     (tx_clk),
    .tx_clk_out (tx_clk_out),
    .tx_frame   (tx_frame),
    .tx_data    (tx_data),
    .tx_stall   (1'b0),
    .status     (status)
  );

  // clocks at their operating rates, with unrelated phases
  always #4.1665 clk = !clk;

  initial begin
    #1.3;
    forever #5 rx_a_clk = !rx_a_clk;
  end

  initial begin
    #3.7;
    forever #5 rx_b_clk = !rx_b_clk;
  end

  initial begin
    #6.1;
    forever #5 tx_clk = !tx_clk;
  end

  // unknown ports
  bit sampling = 1'b0;
  int cycle = 0;
  int first_unknown [0:511];
  int unknown_count [0:511];

  `include "probes.svh"

  function automatic void note(input int index);
    if (unknown_count[index] == 0)
      first_unknown[index] = cycle;
    unknown_count[index]++;
  endfunction

  always @(posedge clk)
    if (sampling)
      cycle++;

  // link words
  function automatic logic [7:0] check_field(input logic [39:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 39; index >= 0; index--) begin
      feedback = crc[7] ^ bits[index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [47:0] config_word(input logic [1:0] operation, input logic [11:0] address,
                                              input logic [15:0] data, input logic [7:0] tag);
    logic [39:0] body;
    body = {2'b01, operation, address, data, tag};
    return {body, check_field(body)};
  endfunction

  function automatic logic [47:0] hit_word(input logic [5:0] strip, input logic [23:0] timestamp,
                                           input logic [7:0] tot);
    return {2'b00, strip, timestamp, tot, 8'h00};
  endfunction

  task automatic send_a(input logic [47:0] word);
    for (int index = 5; index >= 0; index--) begin
      @(negedge rx_a_clk);
      rx_a_frame = (index == 5);
      rx_a_data = word[8 * index +: 8];
    end
    @(negedge rx_a_clk);
    rx_a_frame = 1'b0;
    rx_a_data = 8'h00;
  endtask

  task automatic send_b(input logic [47:0] word);
    for (int index = 5; index >= 0; index--) begin
      @(negedge rx_b_clk);
      rx_b_frame = (index == 5);
      rx_b_data = word[8 * index +: 8];
    end
    @(negedge rx_b_clk);
    rx_b_frame = 1'b0;
    rx_b_data = 8'h00;
  endtask

  // output words
  int words = 0;
  int unknown_words = 0;
  int bytes_left = 0;
  logic [47:0] received;

  always @(posedge tx_clk) begin
    if (sampling && tx_frame === 1'b1 && bytes_left == 0) begin
      received = {40'd0, tx_data};
      bytes_left = 5;
    end else if (bytes_left > 0) begin
      received = {received[39:0], tx_data};
      bytes_left--;
      if (bytes_left == 0) begin
        words++;
        if ($isunknown(received))
          unknown_words++;
        $display("word %012h at cycle %0d", received, cycle);
      end
    end
  end

  int idle_cycles = 300;
  int hit_cycles = 600;
  int misses = 0;
  logic [7:0] tag = 8'h10;

  initial begin
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("hits=%d", hit_cycles));
    if (Probes > 512)
      $fatal(1, "%0d probes, room for 512", Probes);
    for (int index = 0; index < 512; index++) begin
      first_unknown[index] = -1;
      unknown_count[index] = 0;
    end

    // power-up with every clock running and rst_n low, then release between clock edges
    #1 rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #2.9 rst_n = 1'b1;
    sampling = 1'b1;

    // idle inputs
    repeat (idle_cycles) @(posedge clk);

    // an ID read and the calibration of strip 5 at both ends, then pairs on that strip
    send_a(config_word(2'b01, 12'h000, 16'h0000, tag));
    for (int side = 0; side < 2; side++) begin
      for (int field = 0; field < 4; field++) begin
        tag++;
        send_a(config_word(2'b10, {3'b000, 1'(side), 6'd5, 2'(field)},
                           field == 2 ? 16'h1000 : field == 3 ? 16'h0080 : 16'h0000, tag));
      end
    end
    repeat (200) @(posedge clk);
    fork
      begin
        send_a(hit_word(6'd5, 24'h001000, 8'h80));
        send_a(hit_word(6'd5, 24'h002000, 8'h80));
        send_a(hit_word(6'd5, 24'h200000, 8'h80));
      end
      begin
        send_b(hit_word(6'd5, 24'h001040, 8'h80));
        send_b(hit_word(6'd5, 24'h002040, 8'h80));
        send_b(hit_word(6'd5, 24'h200040, 8'h80));
      end
    join
    repeat (hit_cycles) @(posedge clk);

    // report
    for (int index = 0; index < Probes; index++) begin
      if (unknown_count[index] > 0) begin
        misses++;
        $display("UNKNOWN %s from cycle %0d, in %0d of %0d samples", probe_name(index),
                 first_unknown[index], unknown_count[index], cycle);
      end
    end
    $display("%0d ports probed over %0d core cycles after reset, %0d unknown", Probes, cycle, misses);
    $display("%0d output words, %0d with unknown bits", words, unknown_words);
    if (misses == 0 && unknown_words == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
