module hit_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] fifo_a_word,
  input  logic        fifo_a_valid,
  input  logic [47:0] fifo_a_next_word,
  input  logic        fifo_a_next_valid,
  output logic        fifo_a_pop,
  input  logic [47:0] fifo_b_word,
  input  logic        fifo_b_valid,
  input  logic [47:0] fifo_b_next_word,
  input  logic        fifo_b_next_valid,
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
  logic        word_a;
  logic        word_b;
  logic        stop;
  logic        ready_a;
  logic        ready_b;
  logic [1:0]  order_heads;
  logic [1:0]  order_next_a;
  logic [1:0]  order_next_b;
  logic [1:0]  order_nexts;
  logic [1:0]  order_heads_last;
  logic [1:0]  order_next_a_last;
  logic [1:0]  order_next_b_last;
  logic [1:0]  order_nexts_last;
  logic        head_a_seen;
  logic        head_b_seen;
  logic        next_a_seen;
  logic        next_b_seen;
  logic        next_a_hit;
  logic        next_b_hit;
  logic        popped_a;
  logic        popped_b;
  logic        known_a;
  logic        known_b;
  logic [1:0]  order;
  logic        order_wait;
  logic        a_earlier;
  logic        b_earlier;
  logic        lead_a;
  logic        lead_b;
  logic        behind_a_later;
  logic        behind_b_later;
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
  assign word_a = fifo_a_valid && (fifo_a_word[47:46] != 2'b00);
  assign word_b = other_b;

  // calibration slots take priority over hits of their end
  assign cal_grant_a = cal_req && !cal_end;
  assign cal_grant_b = cal_req && cal_end;

  // hit takes
  assign stop = frame_edge || flush_wait || cfg_flush || !queue_room || !line_room;
  assign ready_a = hit_a && !stop && !rx_a_reset_req && !cfg_busy && !cal_grant_a
                   && !lane_last_1[lane_a] && !lane_last_2[lane_a];
  assign ready_b = hit_b && !stop && !rx_b_reset_req && !cal_grant_b
                   && !lane_last_1[lane_b] && !lane_last_2[lane_b];

  // time order of two hit words, {a earlier, b earlier}: a difference of two timestamps is a signed
  // 24-bit number; at equal timestamps, and at a difference of exactly half the range, neither is earlier
  function automatic logic [1:0] time_order(input logic [23:0] time_a, input logic [23:0] time_b);
    logic [23:0] difference;
    difference = time_b - time_a;
    return {!difference[23] && (difference != 24'd0), difference[23] && (difference != 24'h800000)};
  endfunction

  assign order_heads = time_order(fifo_a_word[39:16], fifo_b_word[39:16]);
  assign order_next_a = time_order(fifo_a_next_word[39:16], fifo_b_word[39:16]);
  assign order_next_b = time_order(fifo_a_word[39:16], fifo_b_next_word[39:16]);
  assign order_nexts = time_order(fifo_a_next_word[39:16], fifo_b_next_word[39:16]);

  // The orders of the two heads and the words behind them are registered to keep the subtractions out
  // of the take loop. A head of this cycle is last cycle's head, or after a pop last cycle's second
  // word, so its order is known if that word was in the FIFO then. Two hit heads of unknown order both
  // wait a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_heads_last <= 2'b00;
      order_next_a_last <= 2'b00;
      order_next_b_last <= 2'b00;
      order_nexts_last <= 2'b00;
      head_a_seen <= 1'b0;
      head_b_seen <= 1'b0;
      next_a_seen <= 1'b0;
      next_b_seen <= 1'b0;
      next_a_hit <= 1'b0;
      next_b_hit <= 1'b0;
      popped_a <= 1'b0;
      popped_b <= 1'b0;
    end else begin
      order_heads_last <= order_heads;
      order_next_a_last <= order_next_a;
      order_next_b_last <= order_next_b;
      order_nexts_last <= order_nexts;
      head_a_seen <= fifo_a_valid;
      head_b_seen <= fifo_b_valid;
      next_a_seen <= fifo_a_next_valid;
      next_b_seen <= fifo_b_next_valid;
      next_a_hit <= fifo_a_next_valid && (fifo_a_next_word[47:46] == 2'b00);
      next_b_hit <= fifo_b_next_valid && (fifo_b_next_word[47:46] == 2'b00);
      popped_a <= fifo_a_pop;
      popped_b <= fifo_b_pop;
    end
  end

  assign known_a = popped_a ? next_a_seen : head_a_seen;
  assign known_b = popped_b ? next_b_seen : head_b_seen;
  always_comb begin
    case ({popped_a, popped_b})
      2'b00: order = order_heads_last;
      2'b10: order = order_next_a_last;
      2'b01: order = order_next_b_last;
      default: order = order_nexts_last;
    endcase
  end
  assign order_wait = hit_a && hit_b && !(known_a && known_b);
  assign a_earlier = order[1];
  assign b_earlier = order[0];

  // The word behind an earlier head is known to be no earlier than the other head only if that end
  // did not pop last cycle and the word was a hit then; with no word behind it, the FIFO holds nothing
  // earlier.
  assign behind_a_later = !fifo_a_next_valid
                          || (!popped_a && next_a_hit && !(popped_b ? order_nexts_last[1] : order_next_a_last[1]));
  assign behind_b_later = !fifo_b_next_valid
                          || (!popped_b && next_b_hit && !(popped_a ? order_nexts_last[0] : order_next_b_last[0]));

  // Hits are taken in time order. A head waits while the other head is a word other than a hit (a
  // configuration, reserved or discarded word), since the hits behind it cannot be seen. It also waits
  // while the other head is an earlier hit, unless that hit is taken in the same cycle and the word
  // behind it is no earlier than this head.
  assign lead_a = ready_a && !order_wait && !word_b;
  assign lead_b = ready_b && !order_wait && !word_a;
  assign want_a = lead_a && (!(hit_b && b_earlier) || (lead_b && behind_b_later));
  assign want_b = lead_b && (!(hit_a && a_earlier) || (lead_a && behind_a_later));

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
