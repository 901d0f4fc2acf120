`timescale 1ns / 1ps

module config_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // receive fifo models
  logic [47:0] queue_a [$];
  logic [47:0] queue_b [$];
  logic [47:0] fifo_a_word;
  logic        fifo_a_valid;
  logic        fifo_a_pop;
  logic [47:0] fifo_b_word;
  logic        fifo_b_valid;
  logic        fifo_b_pop;
  logic [47:0] fifo_a_next_word;
  logic        fifo_a_next_valid;
  logic [47:0] fifo_b_next_word;
  logic        fifo_b_next_valid;

  logic        hit_a_take;
  logic        hit_b_take;
  logic        cfg_word_valid;
  logic        cfg_busy;
  logic        answer_pending;
  logic [1:0]  bad_type;
  logic        cal_req;
  logic        cal_end;
  logic        cal_write;
  logic [7:0]  cal_addr;
  logic [15:0] cal_wdata;
  logic        cal_grant_a;
  logic        cal_grant_b;
  logic [15:0] cal_a_rdata;
  logic        cal_a_rvalid;
  logic [15:0] cal_b_rdata;
  logic        cal_b_rvalid;
  logic        output_blocked;
  logic        frame_sync = 1'b0;
  logic        cfg_flush;
  logic        flush_active;
  logic [15:0] cfg_window;
  logic [15:0] cfg_margin;
  logic        rx_a_reset_req;
  logic        rx_b_reset_req;
  logic        tx_reset_req;
  logic        ans_valid;
  logic [47:0] ans_data;
  logic        ans_first;
  logic        ans_ready;
  logic [3:0]  ev_pair = 4'd0;
  logic [3:0]  ev_overflow = 4'd0;
  logic [3:0]  ev_search_limit = 4'd0;
  logic [1:0]  ev_ghost = 2'd0;
  logic        ev_cluster = 1'b0;
  logic [5:0]  toggles = 6'd0;
  logic [1:0]  status;

  logic [3:0]  hit_a_valid;
  logic        hit_a_any;
  logic [3:0]  hit_a_strip;
  logic [23:0] hit_a_time;
  logic [5:0]  hit_a_charge;
  logic [15:0] hit_a_scale;
  logic [7:0]  hit_a_ghost;
  logic [3:0]  hit_b_valid;
  logic        hit_b_any;
  logic [3:0]  hit_b_strip;
  logic [23:0] hit_b_time;
  logic [5:0]  hit_b_charge;
  logic [15:0] hit_b_scale;
  logic [7:0]  hit_b_ghost;

  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  logic [47:0] answers [$];
  int          answer_cycle [$];
  bit          answer_first_flag [$];
  logic [63:0] bus_a [$];
  logic [63:0] bus_b [$];
  int          rx_a_start = -1;
  int          rx_a_length = 0;
  int          tx_start = -1;
  int          tx_length = 0;

  always #4.1665 clk = !clk;

  assign fifo_a_valid = queue_a.size() > 0;
  assign fifo_b_valid = queue_b.size() > 0;
  assign fifo_a_word = fifo_a_valid ? queue_a[0] : 48'd0;
  assign fifo_b_word = fifo_b_valid ? queue_b[0] : 48'd0;
  assign fifo_a_next_valid = queue_a.size() > 1;
  assign fifo_b_next_valid = queue_b.size() > 1;
  assign fifo_a_next_word = fifo_a_next_valid ? queue_a[1] : 48'd0;
  assign fifo_b_next_word = fifo_b_next_valid ? queue_b[1] : 48'd0;

  // the output queue accepts no word during a transmitter reset
  assign ans_ready = ans_valid && !tx_reset_req;

  hit_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .fifo_a_word       (fifo_a_word),
    .fifo_a_valid      (fifo_a_valid),
    .fifo_a_next_word  (fifo_a_next_word),
    .fifo_a_next_valid (fifo_a_next_valid),
    .fifo_a_pop        (fifo_a_pop),
    .fifo_b_word       (fifo_b_word),
    .fifo_b_valid      (fifo_b_valid),
    .fifo_b_next_word  (fifo_b_next_word),
    .fifo_b_next_valid (fifo_b_next_valid),
    .fifo_b_pop        (fifo_b_pop),
    .hit_a_take        (hit_a_take),
    .hit_b_take        (hit_b_take),
    .cfg_word_valid    (cfg_word_valid),
    .cfg_busy          (cfg_busy),
    .bad_type          (bad_type),
    .cal_req           (cal_req),
    .cal_end           (cal_end),
    .cal_grant_a       (cal_grant_a),
    .cal_grant_b       (cal_grant_b),
    .free_count        (10'd512),
    .hold_count        (6'd0),
    .answer_pending    (answer_pending),
    .output_blocked    (output_blocked),
    .rx_a_reset_req    (rx_a_reset_req),
    .rx_b_reset_req    (rx_b_reset_req),
    .frame_sync        (frame_sync),
    .cfg_flush         (cfg_flush),
    .flush_active      (flush_active)
  );

  calibrate u_cal_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_word  (fifo_a_word),
    .hit_take   (hit_a_take),
    .cal_grant  (cal_grant_a),
    .cal_write  (cal_write),
    .cal_addr   (cal_addr),
    .cal_wdata  (cal_wdata),
    .cal_rdata  (cal_a_rdata),
    .cal_rvalid (cal_a_rvalid),
    .hit_valid  (hit_a_valid),
    .hit_any    (hit_a_any),
    .hit_strip  (hit_a_strip),
    .hit_time   (hit_a_time),
    .hit_charge (hit_a_charge),
    .hit_scale  (hit_a_scale),
    .hit_ghost  (hit_a_ghost)
  );

  calibrate u_cal_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_word  (fifo_b_word),
    .hit_take   (hit_b_take),
    .cal_grant  (cal_grant_b),
    .cal_write  (cal_write),
    .cal_addr   (cal_addr),
    .cal_wdata  (cal_wdata),
    .cal_rdata  (cal_b_rdata),
    .cal_rvalid (cal_b_rvalid),
    .hit_valid  (hit_b_valid),
    .hit_any    (hit_b_any),
    .hit_strip  (hit_b_strip),
    .hit_time   (hit_b_time),
    .hit_charge (hit_b_charge),
    .hit_scale  (hit_b_scale),
    .hit_ghost  (hit_b_ghost)
  );

  config_unit u_config (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_word_valid         (cfg_word_valid),
    .cfg_word               (fifo_a_word),
    .cfg_busy               (cfg_busy),
    .answer_pending         (answer_pending),
    .cal_req                (cal_req),
    .cal_end                (cal_end),
    .cal_write              (cal_write),
    .cal_addr               (cal_addr),
    .cal_wdata              (cal_wdata),
    .cal_grant_a            (cal_grant_a),
    .cal_grant_b            (cal_grant_b),
    .cal_a_rdata            (cal_a_rdata),
    .cal_a_rvalid           (cal_a_rvalid),
    .cal_b_rdata            (cal_b_rdata),
    .cal_b_rvalid           (cal_b_rvalid),
    .cfg_window             (cfg_window),
    .cfg_margin             (cfg_margin),
    .flush_active           (flush_active),
    .link_in_reset          ({tx_reset_req, rx_b_reset_req, rx_a_reset_req}),
    .rx_a_reset_req         (rx_a_reset_req),
    .rx_b_reset_req         (rx_b_reset_req),
    .tx_reset_req           (tx_reset_req),
    .ans_valid              (ans_valid),
    .ans_data               (ans_data),
    .ans_first              (ans_first),
    .ans_ready              (ans_ready),
    .ev_pair                (ev_pair),
    .ev_overflow            (ev_overflow),
    .ev_search_limit        (ev_search_limit),
    .ev_ghost               (ev_ghost),
    .ev_cluster             (ev_cluster),
    .bad_type               (bad_type),
    .rx_a_drop_hit_toggle   (toggles[0]),
    .rx_a_drop_other_toggle (toggles[1]),
    .rx_a_framing_toggle    (toggles[2]),
    .rx_b_drop_hit_toggle   (toggles[3]),
    .rx_b_drop_other_toggle (toggles[4]),
    .rx_b_framing_toggle    (toggles[5]),
    .status                 (status)
  );

  // a receiver reset returns its toggles to 0
  always @(posedge clk) begin
    if (rx_a_reset_req) begin
      toggles[2:0] <= 3'd0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_a_pop) begin
      void'(queue_a.pop_front());
    end
    if (fifo_b_pop) begin
      void'(queue_b.pop_front());
    end
    if (ans_ready) begin
      answers.push_back(ans_data);
      answer_cycle.push_back(cycle);
      answer_first_flag.push_back(ans_first);
    end
    if (hit_a_any) begin
      bus_a.push_back({hit_a_valid, hit_a_strip, hit_a_time, hit_a_charge, hit_a_scale[7:0], hit_a_ghost, 4'd0});
    end
    if (hit_b_any) begin
      bus_b.push_back({hit_b_valid, hit_b_strip, hit_b_time, hit_b_charge, hit_b_scale[7:0], hit_b_ghost, 4'd0});
    end
    if (rx_a_reset_req) begin
      rx_a_length <= rx_a_length + 1;
      if (rx_a_start < 0) begin
        rx_a_start <= cycle;
      end
    end
    if (tx_reset_req) begin
      tx_length <= tx_length + 1;
      if (tx_start < 0) begin
        tx_start <= cycle;
      end
    end
  end

  function automatic logic [7:0] crc8(input logic [39:0] bits);
    logic [7:0] value;
    value = 8'd0;
    for (int i = 39; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  function automatic logic [47:0] packet(input int operation, input int address, input int data, input int tag);
    logic [39:0] body;
    body = {2'b01, 2'(operation), 12'(address), 16'(data), 8'(tag)};
    return {body, crc8(body)};
  endfunction

  function automatic logic [47:0] answer(input int operation, input int address, input int data, input int tag, input int code);
    return {2'b11, 2'(operation), 12'(address), 16'(data), 8'(tag), 8'(code)};
  endfunction

  function automatic logic [47:0] hit(input int strip, input int stamp, input int tot);
    return {2'b00, 6'(strip), 24'(stamp), 8'(tot), 8'h00};
  endfunction

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic step(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic flush_answers();
    answers.delete();
    answer_cycle.delete();
    answer_first_flag.delete();
  endtask

  // one packet, its answer or none within 40 cycles
  task automatic transact(input logic [47:0] word, output logic [47:0] reply, output bit replied);
    flush_answers();
    queue_a.push_back(word);
    for (int i = 0; i < 40 && answers.size() == 0; i++) begin
      step(1);
    end
    replied = answers.size() > 0;
    reply = replied ? answers[0] : 48'd0;
    step(2);
  endtask

  task automatic expect_reply(input logic [47:0] word, input logic [47:0] expected, input string name);
    logic [47:0] reply;
    bit          replied;
    transact(word, reply, replied);
    if (!(replied && reply === expected)) begin
      $display("  reply %012h expected %012h", reply, expected);
    end
    check(replied && reply === expected, name);
  endtask

  task automatic read_register(input int address, output logic [15:0] value);
    logic [47:0] reply;
    bit          replied;
    transact(packet(1, address, 0, 8'h5A), reply, replied);
    value = replied ? reply[31:16] : 16'hxxxx;
  endtask

  task automatic expect_register(input int address, input int expected, input string name);
    logic [15:0] value;
    read_register(address, value);
    if (value !== 16'(expected)) begin
      $display("  register %03h reads %04h, expected %04h", address, value, 16'(expected));
    end
    check(value === 16'(expected), name);
  endtask

  task automatic pulse_toggle(input int index);
    toggles[index] = !toggles[index];
    step(8);
  endtask

  initial begin
    logic [47:0] reply;
    bit          replied;
    logic [15:0] value;

    step(3);
    rst_n = 1'b1;
    step(3);
    check(status == 2'b01, "status running, no error after reset");
    check(crc8(40'h3132333435) == 8'hCB, "check field generator against a known value");

    // identification and check field
    expect_reply(packet(1, 0, 0, 8'h11), answer(1, 0, 16'h7C01, 8'h11, 0), "read ID");
    begin
      logic [47:0] bad;
      bad = packet(1, 0, 0, 8'h12);
      bad[0] = !bad[0];
      transact(bad, reply, replied);
      check(!replied, "bad check field not answered");
      bad = packet(0, 2, 16'h5555, 8'h13);
      bad[30] = !bad[30];
      transact(bad, reply, replied);
      check(!replied && cfg_window == 16'h03E8, "corrupted write not carried out");
    end
    expect_register(12'h013, 2, "BAD_CHECK counts both");
    check(status == 2'b11, "status error bit set by BAD_CHECK");

    // plain registers
    expect_register(12'h002, 16'h03E8, "WINDOW reset value");
    expect_register(12'h003, 16'h2710, "MARGIN reset value");
    expect_reply(packet(0, 2, 16'h1234, 8'h21), answer(0, 2, 16'h1234, 8'h21, 0), "write WINDOW answered with the value");
    check(cfg_window == 16'h1234, "cfg_window output");
    expect_register(12'h002, 16'h1234, "WINDOW reads back");
    expect_reply(packet(0, 3, 16'h0BCD, 8'h22), answer(0, 3, 16'h0BCD, 8'h22, 0), "write MARGIN");
    check(cfg_margin == 16'h0BCD, "cfg_margin output");
    expect_register(12'h003, 16'h0BCD, "MARGIN reads back");
    expect_reply(packet(0, 0, 16'hFFFF, 8'h23), answer(0, 0, 16'hFFFF, 8'h23, 2), "write ID is read-only");
    expect_reply(packet(0, 4, 16'h0001, 8'h24), answer(0, 4, 16'h0001, 8'h24, 2), "write STATUS is read-only");
    expect_register(12'h000, 16'h7C01, "ID unchanged");
    expect_register(12'h001, 0, "CONTROL reads as 0");
    expect_register(12'h004, 0, "STATUS idle");
    expect_reply(packet(1, 5, 0, 8'h25), answer(1, 5, 0, 8'h25, 1), "read of an unknown address");
    expect_reply(packet(0, 12'h01B, 16'h7, 8'h26), answer(0, 12'h01B, 16'h7, 8'h26, 1), "write of an unknown address");
    expect_reply(packet(3, 12'h400, 0, 8'h27), answer(3, 12'h400, 0, 8'h27, 1), "calibration address with bits 11:9 set");

    // counters from every source
    ev_pair = 4'b1111;
    ev_overflow = 4'b0011;
    ev_search_limit = 4'b1000;
    ev_ghost = 2'b11;
    ev_cluster = 1'b1;
    step(1);
    ev_pair = 4'b0101;
    ev_overflow = 4'd0;
    ev_search_limit = 4'd0;
    ev_ghost = 2'b01;
    step(1);
    ev_pair = 4'd0;
    ev_ghost = 2'd0;
    step(2);
    ev_cluster = 1'b0;
    queue_a.push_back({2'b10, 46'd0});
    queue_b.push_back({2'b01, 46'd0});
    step(1);
    queue_b.push_back({2'b11, 46'd0});
    pulse_toggle(0);
    pulse_toggle(0);
    pulse_toggle(3);
    toggles[1] = 1'b1;
    toggles[4] = 1'b1;
    step(8);
    toggles[2] = 1'b1;
    toggles[5] = 1'b1;
    step(8);
    expect_register(12'h010, 2, "DROP_HIT_A from toggles");
    expect_register(12'h011, 1, "DROP_HIT_B from toggles");
    expect_register(12'h012, 2, "DROP_OTHER, both links in one cycle");
    expect_register(12'h014, 3, "BAD_TYPE, both links in one cycle");
    expect_register(12'h015, 2, "FRAMING, both links in one cycle");
    expect_register(12'h016, 6, "PAIRS, four lanes in one cycle");
    expect_register(12'h017, 2, "OVERFLOW");
    expect_register(12'h018, 1, "SEARCH_LIMIT");
    expect_register(12'h019, 3, "GHOSTS, two in one cycle");
    expect_register(12'h01A, 4, "CLUSTERS");

    for (int a = 12'h010; a <= 12'h01A; a++) begin
      expect_reply(packet(0, a, 16'hBEEF, a), answer(0, a, 16'hBEEF, a, 0), $sformatf("clear %03h answered with the value", a));
    end
    begin
      bit zero;
      zero = 1;
      for (int a = 12'h010; a <= 12'h01A; a++) begin
        read_register(a, value);
        zero &= (value == 16'd0);
      end
      check(zero, "every counter cleared");
    end
    step(2);
    check(status == 2'b01, "status error bit clear after the clears");

    // saturation
    ev_pair = 4'b1111;
    step(16400);
    ev_pair = 4'd0;
    expect_register(12'h016, 16'hFFFF, "PAIRS saturates");

    // frame flush in STATUS and status[0], with a hit in flight
    queue_b.push_back(hit(1, 0, 0));
    step(2);
    frame_sync = 1'b1;
    step(2);
    check(status[0] == 1'b0, "status[0] low during a frame flush");
    expect_register(12'h004, 1, "STATUS bit 0 during a frame flush");
    step(40);
    check(status[0] == 1'b1, "status[0] high after the flush");
    frame_sync = 1'b0;

    // receiver reset: answer first, then 8 cycles
    toggles[0] = 1'b1;
    step(8);
    rx_a_start = -1;
    rx_a_length = 0;
    transact(packet(0, 1, 16'h0001, 8'h31), reply, replied);
    step(20);
    check(replied && reply == answer(0, 1, 1, 8'h31, 0), "CONTROL write answered with the value");
    check(rx_a_length == 8, $sformatf("receiver A reset request lasts 8 cycles (%0d)", rx_a_length));
    check(rx_a_start > answer_cycle[0], "receiver A answer written before its reset");
    expect_register(12'h010, 1, "a toggle returning to 0 in reset is no drop");

    // transmitter reset: 8 cycles, then the answer, marked first
    tx_start = -1;
    tx_length = 0;
    flush_answers();
    queue_a.push_back(packet(0, 1, 16'h0004, 8'h32));
    step(30);
    check(tx_length == 8, "transmitter reset request lasts 8 cycles");
    check(answers.size() == 1 && answer_cycle[0] >= tx_start + 8 && answer_first_flag[0], "transmitter answer written after its reset, ahead of clusters");

    // calibration records
    expect_reply(packet(2, 12'h014, 16'hFF38, 8'h41), answer(2, 12'h014, 16'hFF38, 8'h41, 0), "cal write A strip 5 offset");
    expect_reply(packet(2, 12'h015, 16'd1000, 8'h42), answer(2, 12'h015, 16'd1000, 8'h42, 0), "cal write A strip 5 walk");
    expect_reply(packet(2, 12'h016, 16'h1800, 8'h43), answer(2, 12'h016, 16'h1800, 8'h43, 0), "cal write A strip 5 scale");
    expect_reply(packet(2, 12'h017, 16'hAB34, 8'h44), answer(2, 12'h017, 16'hAB34, 8'h44, 0), "cal write A strip 5 ghost");
    expect_reply(packet(2, 12'h1FC, 16'h0010, 8'h45), answer(2, 12'h1FC, 16'h0010, 8'h45, 0), "cal write B strip 63 offset");
    expect_reply(packet(2, 12'h1FD, 16'hFFFF, 8'h46), answer(2, 12'h1FD, 16'hFFFF, 8'h46, 0), "cal write B strip 63 walk");
    expect_reply(packet(2, 12'h1FE, 16'h0800, 8'h47), answer(2, 12'h1FE, 16'h0800, 8'h47, 0), "cal write B strip 63 scale");
    expect_reply(packet(2, 12'h1FF, 16'h0040, 8'h48), answer(2, 12'h1FF, 16'h0040, 8'h48, 0), "cal write B strip 63 ghost");
    expect_reply(packet(3, 12'h014, 0, 8'h51), answer(3, 12'h014, 16'hFF38, 8'h51, 0), "cal read A offset");
    expect_reply(packet(3, 12'h015, 0, 8'h52), answer(3, 12'h015, 16'd1000, 8'h52, 0), "cal read A walk");
    expect_reply(packet(3, 12'h016, 0, 8'h53), answer(3, 12'h016, 16'h1800, 8'h53, 0), "cal read A scale");
    expect_reply(packet(3, 12'h017, 0, 8'h54), answer(3, 12'h017, 16'hAB34, 8'h54, 0), "cal read A ghost, all 16 bits");
    expect_reply(packet(3, 12'h1FC, 0, 8'h55), answer(3, 12'h1FC, 16'h0010, 8'h55, 0), "cal read B offset");
    expect_reply(packet(3, 12'h1FD, 0, 8'h56), answer(3, 12'h1FD, 16'hFFFF, 8'h56, 0), "cal read B walk");
    expect_reply(packet(3, 12'h1FF, 0, 8'h57), answer(3, 12'h1FF, 16'h0040, 8'h57, 0), "cal read B ghost");

    // corrected time
    bus_a.delete();
    bus_b.delete();
    queue_a.push_back(hit(5, 1000000, 8'h80));
    queue_b.push_back(hit(63, 100, 8'h00));
    step(10);
    check(bus_a.size() == 1 && bus_a[0] == {4'b0001, 4'd5, 24'd999716, 6'd32, 8'h00, 8'h34, 4'd0},
          "end A corrected time, lane, strip, charge, scale, ghost");
    check(bus_b.size() == 1 && bus_b[0] == {4'b1000, 4'd15, 24'(100 - 16 - ((65535 * 63) >> 6)), 6'd0, 8'h00, 8'h40, 4'd0},
          "end B corrected time with the largest walk, modulo 2^24");

    // a hit behind a calibration write sees it
    bus_a.delete();
    queue_a.push_back(packet(2, 12'h014, 16'h0064, 8'h61));
    queue_a.push_back(hit(5, 1000000, 8'h80));
    step(30);
    check(bus_a.size() == 1 && bus_a[0][49:26] == 24'd999416, "hit after a calibration write uses the new offset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
