`timescale 1ns / 1ps

module scheduler_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        cfg_busy = 1'b0;
  logic [1:0]  bad_type;
  logic        cal_req = 1'b0;
  logic        cal_end = 1'b0;
  logic        cal_grant_a;
  logic        cal_grant_b;
  logic [9:0]  free_count = 10'd512;
  logic [5:0]  hold_count = 6'd0;
  logic        answer_pending = 1'b0;
  logic        output_blocked;
  logic        rx_a_reset_req = 1'b0;
  logic        rx_b_reset_req = 1'b0;
  logic        frame_sync = 1'b0;
  logic        cfg_flush;
  logic        flush_active;

  logic [47:0] queue_a [$];
  logic [47:0] queue_b [$];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;

  // take log
  int          take_cycle [$];
  int          take_end [$];
  int          take_lane [$];
  int          bad_type_count = 0;
  int          config_count = 0;
  int          flush_pulses = 0;
  int          flush_cycle = 0;
  int          last_take = -100;
  bit          take_while_stopped = 0;
  bit          take_while_granted = 0;

  hit_scheduler dut (.*);

  always #4.1665 clk = !clk;

  assign fifo_a_valid = queue_a.size() > 0;
  assign fifo_b_valid = queue_b.size() > 0;
  assign fifo_a_word = fifo_a_valid ? queue_a[0] : 48'd0;
  assign fifo_b_word = fifo_b_valid ? queue_b[0] : 48'd0;
  assign fifo_a_next_valid = queue_a.size() > 1;
  assign fifo_b_next_valid = queue_b.size() > 1;
  assign fifo_a_next_word = fifo_a_next_valid ? queue_a[1] : 48'd0;
  assign fifo_b_next_word = fifo_b_next_valid ? queue_b[1] : 48'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_a_pop) begin
      void'(queue_a.pop_front());
    end
    if (fifo_b_pop) begin
      void'(queue_b.pop_front());
    end
    if (hit_a_take) begin
      take_cycle.push_back(cycle);
      take_end.push_back(0);
      take_lane.push_back(int'(fifo_a_word[45:44]));
      last_take <= cycle;
    end
    if (hit_b_take) begin
      take_cycle.push_back(cycle);
      take_end.push_back(1);
      take_lane.push_back(int'(fifo_b_word[45:44]));
      last_take <= cycle;
    end
    if ((hit_a_take || hit_b_take) && (flush_active || cfg_flush)) begin
      take_while_stopped <= 1'b1;
    end
    if ((hit_a_take && cal_grant_a) || (hit_b_take && cal_grant_b)) begin
      take_while_granted <= 1'b1;
    end
    bad_type_count <= bad_type_count + int'(bad_type[0]) + int'(bad_type[1]);
    if (cfg_word_valid) begin
      config_count <= config_count + 1;
    end
    if (cfg_flush) begin
      flush_pulses <= flush_pulses + 1;
      flush_cycle <= cycle;
    end
  end

  function automatic logic [47:0] hit(input int strip, input int stamp);
    return {2'b00, 6'(strip), 24'(stamp), 8'h40, 8'h00};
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

  task automatic clear_log();
    take_cycle.delete();
    take_end.delete();
    take_lane.delete();
  endtask

  task automatic drain();
    while (queue_a.size() > 0 || queue_b.size() > 0) begin
      step(1);
    end
    step(20);
  endtask

  initial begin
    bit ok;

    step(3);
    rst_n = 1'b1;
    step(2);

    // one lane, one end: three cycles apart
    clear_log();
    for (int i = 0; i < 4; i++) begin
      queue_a.push_back(hit(3, i));
    end
    drain();
    ok = (take_cycle.size() == 4);
    for (int i = 1; i < take_cycle.size(); i++) begin
      ok &= (take_cycle[i] - take_cycle[i - 1] == 3);
    end
    check(ok, "lane spacing of three cycles");

    // one strip from both ends: contest alternates, three cycles apart
    clear_log();
    for (int i = 0; i < 3; i++) begin
      queue_a.push_back(hit(17, i));
      queue_b.push_back(hit(17, i));
    end
    drain();
    ok = (take_cycle.size() == 6);
    for (int i = 0; i < take_cycle.size(); i++) begin
      ok &= (take_end[i] == (i % 2));
      if (i > 0) begin
        ok &= (take_cycle[i] - take_cycle[i - 1] == 3);
      end
    end
    check(ok, "same-lane contest alternates, A first");

    clear_log();
    queue_a.push_back(hit(18, 0));
    queue_b.push_back(hit(19, 0));
    drain();
    check(take_cycle.size() == 2 && take_end[0] == 1, "contest winner follows the last loser");

    // different lanes in one cycle
    clear_log();
    queue_a.push_back(hit(0, 0));
    queue_b.push_back(hit(40, 0));
    drain();
    check(take_cycle.size() == 2 && take_cycle[0] == take_cycle[1], "two lanes taken in one cycle");

    // time order: a later head waits while the other end's earlier head is held by lane spacing
    clear_log();
    queue_a.push_back(hit(0, 100));
    queue_a.push_back(hit(1, 200));
    step(1);
    queue_b.push_back(hit(16, 300));
    drain();
    ok = (take_cycle.size() == 3) && (take_end[0] == 0) && (take_end[1] == 0) && (take_end[2] == 1);
    ok &= (take_cycle.size() == 3) && (take_cycle[1] - take_cycle[0] == 3) && (take_cycle[2] == take_cycle[1]);
    check(ok, "a later head of the other end waits for an earlier head held by lane spacing");

    // the same across the timestamp wrap: 0xFFFFF8 is earlier than 0x000010
    clear_log();
    queue_b.push_back(hit(2, 24'hFFFFF0));
    queue_b.push_back(hit(3, 24'hFFFFF8));
    step(1);
    queue_a.push_back(hit(20, 24'h000010));
    drain();
    ok = (take_cycle.size() == 3) && (take_end[0] == 1) && (take_end[1] == 0) && (take_end[2] == 1);
    ok &= (take_cycle.size() == 3) && (take_cycle[1] - take_cycle[0] == 3) && (take_cycle[2] == take_cycle[1]);
    check(ok, "time order across the timestamp wrap");

    // a later head goes with the earlier one only when the word behind that one is no earlier
    clear_log();
    queue_a.push_back(hit(0, 100));
    queue_a.push_back(hit(16, 400));
    queue_b.push_back(hit(32, 300));
    step(2);
    drain();
    ok = (take_cycle.size() == 3) && (take_cycle[0] == take_cycle[1]) && (take_end[2] == 0);
    ok &= (take_cycle.size() == 3) && (take_cycle[2] == take_cycle[1] + 1);
    check(ok, "a later head goes with the earlier one when the word behind it is later");
    clear_log();
    queue_a.push_back(hit(0, 100));
    queue_a.push_back(hit(16, 200));
    queue_b.push_back(hit(32, 300));
    step(2);
    drain();
    ok = (take_cycle.size() == 3) && (take_end[0] == 0) && (take_cycle[1] == take_cycle[0] + 1);
    ok &= (take_cycle.size() == 3) && (take_cycle[2] == take_cycle[1]);
    check(ok, "a later head waits while the word behind the earlier head is earlier");

    // a later head waits behind a reserved word of the other end and the hit behind it
    clear_log();
    queue_a.push_back({2'b11, 46'd0});
    queue_a.push_back(hit(0, 100));
    queue_a.push_back(hit(1, 200));
    queue_b.push_back(hit(16, 150));
    step(2);
    drain();
    ok = (take_cycle.size() == 3) && (take_end[0] == 0) && (take_end[1] == 1) && (take_end[2] == 0);
    check(ok, "a later head waits behind a reserved word of the other end");

    // same-lane contest goes to the earlier hit, whichever end lost the last contest
    clear_log();
    queue_a.push_back(hit(33, 50));
    queue_b.push_back(hit(34, 40));
    drain();
    check(take_cycle.size() == 2 && take_end[0] == 1, "contest goes to the earlier end B");
    clear_log();
    queue_a.push_back(hit(35, 40));
    queue_b.push_back(hit(36, 50));
    drain();
    check(take_cycle.size() == 2 && take_end[0] == 0, "contest goes to the earlier end A");

    // four lanes at full rate
    clear_log();
    for (int i = 0; i < 12; i++) begin
      queue_a.push_back(hit((i % 4) * 16, i));
    end
    drain();
    check(take_cycle.size() == 12 && (take_cycle[11] - take_cycle[0] == 11), "one end takes a hit every cycle across lanes");

    // output queue credit
    clear_log();
    free_count = 10'd8;
    step(2);
    queue_a.push_back(hit(5, 0));
    step(10);
    check(take_cycle.size() == 0 && output_blocked, "no take and output_blocked while the queue is short");
    free_count = 10'd9;
    step(3);
    check(take_cycle.size() == 1, "take when free_count exceeds need");
    free_count = 10'd512;
    step(2);
    check(!output_blocked, "output_blocked low with room");
    step(16);
    free_count = 10'd49;
    answer_pending = 1'b1;
    hold_count = 6'd40;
    step(2);
    check(output_blocked, "hold_count and answer_pending count against the queue");
    answer_pending = 1'b0;
    step(2);
    check(!output_blocked, "room when the answer is written");
    hold_count = 6'd0;
    free_count = 10'd512;
    step(20);

    // hold line credit: results in flight never exceed the line
    clear_log();
    hold_count = 6'd20;
    for (int i = 0; i < 24; i++) begin
      queue_a.push_back(hit((i % 4) * 16, i));
      queue_b.push_back(hit((i % 4) * 16 + 1, i));
    end
    step(40);
    begin
      int most;
      int in_window;
      most = 0;
      for (int i = 0; i < take_cycle.size(); i++) begin
        in_window = 0;
        for (int j = 0; j < take_cycle.size(); j++) begin
          if (take_cycle[j] <= take_cycle[i] && take_cycle[j] > take_cycle[i] - 15) begin
            in_window++;
          end
        end
        most = (in_window > most) ? in_window : most;
      end
      check(take_cycle.size() > 0 && most + 20 <= 32, $sformatf("hold line room (at most %0d in flight)", most));
      check(!output_blocked, "hold line room does not block the output");
    end
    hold_count = 6'd0;
    drain();

    // frame flush in mid traffic
    clear_log();
    for (int i = 0; i < 40; i++) begin
      queue_a.push_back(hit((i % 4) * 16 + 2, i));
    end
    step(5);
    frame_sync = 1'b1;
    step(1);
    begin
      int last_before;
      last_before = last_take;
      flush_pulses = 0;
      step(30);
      check(flush_pulses == 1, "one cfg_flush pulse per frame_sync edge");
      check(flush_cycle - last_before >= 15, $sformatf("flush %0d cycles after the last take", flush_cycle - last_before));
      check(!take_while_stopped, "no take while the flush is active");
      check(take_cycle[take_cycle.size() - 1] > flush_cycle, "takes resume after the flush");
    end
    frame_sync = 1'b0;
    drain();

    // link reset requests
    clear_log();
    rx_a_reset_req = 1'b1;
    queue_a.push_back(hit(7, 0));
    queue_a.push_back({2'b10, 46'd0});
    queue_b.push_back(hit(9, 0));
    step(8);
    check(queue_a.size() == 2 && queue_b.size() == 0, "nothing taken from a fifo during its reset");
    rx_a_reset_req = 1'b0;
    drain();

    // reserved types and configuration words
    bad_type_count = 0;
    config_count = 0;
    queue_a.push_back({2'b10, 46'd0});
    queue_a.push_back({2'b11, 46'd0});
    queue_b.push_back({2'b01, 46'd0});
    queue_b.push_back({2'b11, 46'd0});
    drain();
    check(bad_type_count == 4 && config_count == 0, "reserved types and link B configuration discarded and counted");

    clear_log();
    cfg_busy = 1'b1;
    queue_a.push_back({2'b01, 46'd0});
    queue_a.push_back(hit(4, 0));
    queue_b.push_back(hit(50, 0));
    step(10);
    check(queue_a.size() == 2 && queue_b.size() == 1 && take_cycle.size() == 0,
          "both ends wait while an end-A configuration word waits");
    cfg_busy = 1'b0;
    @(posedge clk);
    #1;
    cfg_busy = 1'b1;
    step(10);
    check(config_count == 1 && queue_a.size() == 1, "configuration word taken, hits behind it wait");
    check(take_cycle.size() == 1 && take_end[0] == 1, "end B goes on when the end-A head is a hit no earlier");
    cfg_busy = 1'b0;
    drain();

    // calibration slots
    take_while_granted = 0;
    for (int i = 0; i < 20; i++) begin
      queue_b.push_back(hit((i % 4) * 16, i));
    end
    step(2);
    cal_req = 1'b1;
    cal_end = 1'b1;
    #0.1;
    check(cal_grant_b && !cal_grant_a, "end B calibration slot granted");
    step(1);
    cal_req = 1'b0;
    drain();
    check(!take_while_granted, "no hit of an end in its calibration slot");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
