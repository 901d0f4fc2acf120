module hit_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] fifo_a_word,
  input  logic        fifo_a_valid,
  output logic        fifo_a_pop,
  input  logic [47:0] fifo_b_word,
  input  logic        fifo_b_valid,
  output logic        fifo_b_pop,
  output logic        hit_a_take,
  output logic        hit_b_take,
  output logic        cfg_word_valid,
  input  logic        cfg_busy,
  output logic [1:0]  bad_type,
  input  logic        cal_req,
  input  logic        cal_end,
  output logic        cal_grant_a,
  output logic        cal_grant_b,
  input  logic [9:0]  free_count,
  input  logic [5:0]  hold_count,
  input  logic        answer_pending,
  output logic        output_blocked,
  input  logic        rx_a_reset_req,
  input  logic        rx_b_reset_req,
  input  logic        frame_sync,
  output logic        cfg_flush,
  output logic        flush_active
);

  // a hit taken now is counted in hold_count 15 cycles later, and the credit
  // register adds one more cycle, so the window covers the 14 cycles before
  localparam int Window = 14;

  // two cycles of unregistered takes (4 hits) and the 4 stages of the cluster
  // unit behind its hold line
  localparam int QueueMargin = 8;
  localparam int LineMargin = 4;
  localparam int LineSize = 32;

  logic [1:0]  lane_a;
  logic [1:0]  lane_b;
  logic        hit_a;
  logic        hit_b;
  logic        other_a;
  logic        other_b;
  logic        stop;
  logic        ready_a;
  logic        ready_b;
  logic [23:0] time_b_minus_a;
  logic        a_earlier_now;
  logic        b_earlier_now;
  logic        a_earlier_last;
  logic        b_earlier_last;
  logic        kept_a;
  logic        kept_b;
  logic        order_wait;
  logic        a_earlier;
  logic        b_earlier;
  logic        cfg_wait_a;
  logic        want_a;
  logic        want_b;
  logic        contest;
  logic        a_wins;
  logic        b_first;
  logic [3:0]  lane_taken;
  logic [3:0]  lane_last_1;
  logic [3:0]  lane_last_2;
  logic        queue_room;
  logic        line_room;
  logic [1:0]  take_count;
  logic [1:0]  take_history [Window];
  logic [4:0]  in_flight;
  logic [10:0] queue_need;
  logic [6:0]  line_need;
  logic        frame_sync_last;
  logic        frame_edge;
  logic        flush_wait;

  // head word decode
  assign lane_a = fifo_a_word[45:44];
  assign lane_b = fifo_b_word[45:44];
  assign hit_a = fifo_a_valid && (fifo_a_word[47:46] == 2'b00);
  assign hit_b = fifo_b_valid && (fifo_b_word[47:46] == 2'b00);
  assign other_a = fifo_a_valid && fifo_a_word[47];
  assign other_b = fifo_b_valid && (fifo_b_word[47:46] != 2'b00);

  // calibration slots take priority over hits of their end
  assign cal_grant_a = cal_req && !cal_end;
  assign cal_grant_b = cal_req && cal_end;

  // hit takes
  assign stop = frame_edge || flush_wait || cfg_flush || !queue_room || !line_room;
  assign ready_a = hit_a && !stop && !rx_a_reset_req && !cfg_busy && !cal_grant_a
                   && !lane_last_1[lane_a] && !lane_last_2[lane_a];
  assign ready_b = hit_b && !stop && !rx_b_reset_req && !cal_grant_b
                   && !lane_last_1[lane_b] && !lane_last_2[lane_b];

  // time order of the two heads: a difference of two timestamps is a signed 24-bit number; at equal
  // timestamps, and at a difference of exactly half the range, neither head is earlier
  assign time_b_minus_a = fifo_b_word[39:16] - fifo_a_word[39:16];
  assign a_earlier_now = !time_b_minus_a[23] && (time_b_minus_a != 24'd0);
  assign b_earlier_now = time_b_minus_a[23] && (time_b_minus_a != 24'h800000);

  // the order is registered to keep the subtraction out of the take loop, so it holds only while both
  // heads are the ones of the previous cycle; two hit heads of unknown order both wait a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_earlier_last <= 1'b0;
      b_earlier_last <= 1'b0;
      kept_a <= 1'b0;
      kept_b <= 1'b0;
    end else begin
      a_earlier_last <= a_earlier_now;
      b_earlier_last <= b_earlier_now;
      kept_a <= fifo_a_valid && !fifo_a_pop;
      kept_b <= fifo_b_valid && !fifo_b_pop;
    end
  end

  assign order_wait = hit_a && hit_b && !(kept_a && kept_b);
  assign a_earlier = kept_a && kept_b && a_earlier_last;
  assign b_earlier = kept_a && kept_b && b_earlier_last;

  // an end's hit waits while the other head is an earlier hit that is not ready in this cycle, so
  // that the times taken from one end never run ahead of a hit still waiting in the other FIFO; an
  // end-B hit also waits while the end-A head is a configuration word that is not taken, since the
  // hits behind it cannot be seen. Only later hits wait, so the earlier head never waits for them.
  assign cfg_wait_a = fifo_a_valid && (fifo_a_word[47:46] == 2'b01) && (rx_a_reset_req || cfg_busy);
  assign want_a = ready_a && !order_wait && !(hit_b && b_earlier && !ready_b);
  assign want_b = ready_b && !order_wait && !(hit_a && a_earlier && !ready_a) && !cfg_wait_a;

  // same-lane contest: the earlier hit goes first, and at equal times the end that lost the last
  // contest
  assign contest = want_a && want_b && (lane_a == lane_b);
  assign a_wins = a_earlier || (!b_earlier && !b_first);
  assign hit_a_take = want_a && !(contest && !a_wins);
  assign hit_b_take = want_b && !(contest && a_wins);

  // configuration words and reserved types
  assign cfg_word_valid = fifo_a_valid && (fifo_a_word[47:46] == 2'b01)
                          && !rx_a_reset_req && !cfg_busy;

  assign fifo_a_pop = hit_a_take || cfg_word_valid || (other_a && !rx_a_reset_req);
  assign fifo_b_pop = hit_b_take || (other_b && !rx_b_reset_req);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_type <= 2'b00;
    end else begin
      bad_type[0] <= other_a && !rx_a_reset_req;
      bad_type[1] <= other_b && !rx_b_reset_req;
    end
  end

  // lane spacing and same-lane contest
  always_comb begin
    lane_taken = 4'd0;
    if (hit_a_take) begin
      lane_taken[lane_a] = 1'b1;
    end
    if (hit_b_take) begin
      lane_taken[lane_b] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_last_1 <= 4'd0;
      lane_last_2 <= 4'd0;
      b_first <= 1'b0;
    end else begin
      lane_last_1 <= lane_taken;
      lane_last_2 <= lane_last_1;
      if (contest) begin
        b_first <= a_wins;
      end
    end
  end

  // hits in flight
  assign take_count = {1'b0, hit_a_take} + {1'b0, hit_b_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Window; i++) begin
        take_history[i] <= 2'd0;
      end
      in_flight <= 5'd0;
    end else begin
      take_history[0] <= take_count;
      for (int i = 1; i < Window; i++) begin
        take_history[i] <= take_history[i - 1];
      end
      in_flight <= in_flight + {3'd0, take_count} - {3'd0, take_history[Window - 1]};
    end
  end

  // credits
  assign queue_need = {6'd0, in_flight} + {5'd0, hold_count} + {10'd0, answer_pending} + 11'(QueueMargin);
  assign line_need = {2'd0, in_flight} + {1'b0, hold_count} + 7'(LineMargin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
      line_room <= 1'b0;
    end else begin
      queue_room <= {1'b0, free_count} > queue_need;
      line_room <= line_need <= 7'(LineSize);
    end
  end

  assign output_blocked = !queue_room;

  // frame flush
  assign frame_edge = frame_sync && !frame_sync_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_last <= 1'b0;
      flush_wait <= 1'b0;
      cfg_flush <= 1'b0;
    end else begin
      frame_sync_last <= frame_sync;
      cfg_flush <= flush_wait && (in_flight == 5'd0) && !frame_edge;
      if (frame_edge) begin
        flush_wait <= 1'b1;
      end else if (in_flight == 5'd0) begin
        flush_wait <= 1'b0;
      end
    end
  end

  assign flush_active = flush_wait || cfg_flush;

endmodule
