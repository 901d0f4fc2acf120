module cluster_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   res_valid,
  input  logic [191:0] res_data,
  input  logic [31:0]  res_ghost,
  input  logic [15:0]  cfg_window,
  input  logic         output_blocked,
  output logic         wr_valid,
  output logic [47:0]  wr_data,
  input  logic         wr_ready,
  input  logic         ans_valid,
  input  logic [47:0]  ans_data,
  input  logic         ans_first,
  output logic         ans_ready,
  output logic [5:0]   hold_count,
  output logic [1:0]   ev_ghost,
  output logic         ev_cluster
);

  localparam int Size = 32;
  localparam int Bits = $clog2(Size);
  localparam int Life = 64;

  logic        gated_clk;
  logic        clock_enable;
  logic        tick;
  logic [6:0]  tick_count;

  // input register, cycle 10
  logic [3:0]  in_valid;
  logic [47:0] in_data [4];
  logic [7:0]  in_ghost [4];

  // arrivals in lane order
  logic [1:0]  first_lane;
  logic [1:0]  second_lane;
  logic [1:0]  arrive_valid;
  logic [1:0]  arrive_lane [2];

  // ghost limit floor(charge x 256 / ghost) over three stages
  logic [1:0]  limit_valid [3];
  logic [7:0]  limit_rest [2][2];
  logic [6:0]  limit_quot [2][2];
  logic [7:0]  limit_ghost [2][2];
  logic [1:0]  limit_clamp [2];
  logic [6:0]  limit_value [2];
  logic [7:0]  rest_next [2][2];
  logic [6:0]  quot_next [3][2];

  // hold line, a ring written in place
  logic [5:0]  entry_strip [Size];
  logic [6:0]  entry_charge [Size];
  logic [11:0] entry_position [Size];
  logic [23:0] entry_time [Size];
  logic [6:0]  entry_stamp [Size];
  logic [6:0]  entry_limit [Size];
  logic [Size-1:0] entry_valid;
  logic [Size-1:0] entry_used;
  logic [Bits:0] count;
  logic [Bits-1:0] fill_point;
  logic [Bits-1:0] open_point;
  logic [Bits-1:0] fill_target [2];
  logic [Bits-1:0] open_target [2];
  logic [48:0] fill_data [2];
  logic [6:0]  open_limit [2];
  logic [Size-1:0] fill_here;
  logic [Size-1:0] open_here;
  logic [Size-1:0] oldest;
  logic [Size-1:0] oldest_mark;
  logic [Size-1:0] before_oldest;
  logic [Size-1:1] before_later;
  logic [Size-1:0] before_next;
  logic [Size-1:0] leaving;
  logic [Size-1:0] valid_next;

  // oldest entry, read ahead into the head register
  logic [Size-1:0] read_select;
  logic [Size-1:0] after_select;
  logic [Size-1:0] head_select;
  logic        head_odd;
  logic [5:0]  head_strip;
  logic [6:0]  head_charge;
  logic [11:0] head_position;
  logic [23:0] head_time;
  logic [6:0]  head_limit;
  logic        head_clk;
  logic        expire;
  logic        stall;
  logic        leave;
  logic        read_valid;
  logic [6:0]  read_stamp;
  logic [6:0]  age;

  // next oldest entry and the leaving entry's neighbours
  logic [5:0]  next_strip;
  logic [6:0]  next_charge;
  logic [11:0] next_position;
  logic [23:0] next_time;
  logic [6:0]  next_stamp;
  logic [6:0]  next_limit;
  logic [23:0] next_after_time;
  logic [23:0] after_time;
  logic [23:0] window_low_after;
  logic [23:0] window_high_after;
  logic [23:0] window_low_held;
  logic [23:0] window_high_held;
  logic [23:0] window_low;
  logic [23:0] window_high;
  logic        window_same;
  logic [5:0]  strip_below;
  logic [5:0]  strip_above;
  logic        has_below;
  logic        has_above;
  logic [Size-1:0] below;
  logic [Size-1:0] above;
  logic [Size-1:0] over_seed;

  logic        q_clk;
  logic        q_valid;
  logic        q_skip;
  logic        q_seed_ghost;
  logic [5:0]  q_strip;
  logic [6:0]  q_charge;
  logic [23:0] q_time;
  logic [11:0] q_position;
  logic [Size-1:0] q_below;
  logic [Size-1:0] q_above;

  // member selection
  logic        cluster;
  logic [Size-1:0] free_below;
  logic [Size-1:0] free_above;
  logic [Size-1:0] free_either;
  logic [Size-1:0] pick_below;
  logic [Size-1:0] pick_above;
  logic [Size-1:0] pick_either;
  logic        ghost_below;
  logic        ghost_above;
  logic [6:0]  charge_below;
  logic [6:0]  charge_above;
  logic [6:0]  limit_below;
  logic [6:0]  limit_above;
  logic [Size-1:0] marks;

  logic        r_clk;
  logic        r_valid;
  logic [5:0]  r_strip;
  logic [6:0]  r_charge;
  logic [23:0] r_time;
  logic [11:0] r_position;
  logic        r_join_below;
  logic        r_join_above;
  logic [6:0]  r_charge_below;
  logic [6:0]  r_charge_above;
  logic [Size-1:0] r_pick_below;
  logic [Size-1:0] r_pick_above;
  logic        r_below_left;
  logic        r_above_left;
  logic        r_below_older;

  // best member and sums
  logic [6:0]  older_charge;
  logic [6:0]  younger_charge;
  logic        older_join;
  logic        younger_join;
  logic [6:0]  best_charge;
  logic [1:0]  best_member;
  logic        best_below;
  logic        best_above;
  logic [35:0] below_fields;
  logic [35:0] above_fields;
  logic [35:0] best_fields;
  logic [6:0]  sum_below;
  logic [6:0]  sum_above;
  logic [8:0]  total;

  logic        s_clk;
  logic        s_valid;
  logic [5:0]  s_strip;
  logic [1:0]  s_size;
  logic [8:0]  s_total;
  logic [11:0] s_weight;
  logic [35:0] s_fields;

  // centroid
  logic [3:0]  quarters;
  logic [7:0]  centroid;

  logic        out_clk;
  logic        out_valid;
  logic [47:0] out_data;
  logic        cluster_write;
  logic        answer_write;

  // oldest flagged entry, counted from the oldest entry of the ring and wrapping round
  function automatic logic [Size-1:0] oldest_of(input logic [Size-1:0] flags, input logic [Size-1:0] later);
    logic [Size-1:0] pool;
    logic [Size-1:0] first;
    logic [Size-1:0] seen;

    pool = (|(flags & later)) ? (flags & later) : flags;
    seen = pool;
    for (int span = 1; span < Size; span = span * 2) begin
      for (int i = Size - 1; i >= span; i--) begin
        seen[i] = seen[i] || seen[i - span];
      end
    end
    first = pool & ~(seen << 1);
    return first;
  endfunction

  // a >= b as the carry out of a - b, combined over a binary tree of bit pairs: each bit gives a
  // generate (a greater there) and a propagate (a not less there), and each level joins pairs of
  // groups, high over low, so that the comparison takes a bit level, five levels of pairs and a
  // final OR instead of a 17-stage borrow chain. The borrow chain began the worst path to
  // q_seed_ghost at sign-off (window_high[1] and g_entry[27].fields[0] to q_seed_ghost, runs
  // ptr_full_3 and ptr_trim_1), and synthesis kept it as a ripple of about 20 gates (placement run
  // chip_place_s). Bits above 16 are neutral groups: no generate, full propagate.
  function automatic logic at_least(input logic [16:0] a, input logic [16:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;

    generate_bits = '0;
    propagate_bits = '1;
    generate_bits[16:0] = a & ~b;
    propagate_bits[16:0] = a | ~b;
    for (int width = 32; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        generate_bits[j] = generate_bits[2 * j + 1] || (propagate_bits[2 * j + 1] && generate_bits[2 * j]);
        propagate_bits[j] = propagate_bits[2 * j + 1] && propagate_bits[2 * j];
      end
    end
    // carry in 1: a >= b when the whole word generates or propagates
    return generate_bits[0] || propagate_bits[0];
  endfunction

  // clock gate at the root
  assign clock_enable = (|res_valid) || (|in_valid) || (|limit_valid[0]) || (|limit_valid[1])
                        || (|limit_valid[2]) || (count != '0) || q_valid || r_valid
                        || s_valid || out_valid || (|ev_ghost) || ev_cluster;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // output write and tick
  assign cluster_write = out_valid && !(ans_first && ans_valid);
  assign answer_write = ans_valid && !cluster_write;
  assign wr_valid = cluster_write || answer_write;
  assign wr_data = cluster_write ? out_data : ans_data;
  assign ans_ready = answer_write && wr_ready;
  assign tick = !output_blocked && wr_ready && (!out_valid || cluster_write);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 7'd0;
      ev_cluster <= 1'b0;
    end else begin
      ev_cluster <= cluster_write && wr_ready;
      if (tick) begin
        tick_count <= tick_count + 7'd1;
      end
    end
  end

  // input register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= res_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_input
    always_ff @(posedge gated_clk) begin
      in_data[l] <= res_data[48 * l +: 48];
      in_ghost[l] <= res_ghost[8 * l +: 8];
    end
  end

  // two arrivals at most, in lane order
  always_comb begin
    first_lane = 2'd0;
    second_lane = 2'd0;
    arrive_valid = 2'b00;
    for (int l = 3; l >= 0; l--) begin
      if (in_valid[l]) begin
        second_lane = first_lane;
        first_lane = 2'(l);
        arrive_valid = {arrive_valid[0], 1'b1};
      end
    end
  end

  assign arrive_lane[0] = first_lane;
  assign arrive_lane[1] = second_lane;

  // ghost limit by long division, two quotient bits, then three, then two
  for (genvar k = 0; k < 2; k++) begin : g_limit
    logic [6:0] charge;
    logic [7:0] ghost;

    assign charge = in_data[arrive_lane[k]][43:37];
    assign ghost = in_ghost[arrive_lane[k]];

    always_comb begin
      logic [7:0] rest;
      logic [8:0] trial;
      logic [9:0] difference;
      logic [6:0] quot;

      rest = {charge, 1'b0};
      quot = 7'd0;
      for (int b = 6; b >= 5; b--) begin
        trial = {rest, 1'b0};
        difference = {1'b0, trial} - {2'b00, ghost};
        quot[b] = !difference[9];
        rest = quot[b] ? difference[7:0] : trial[7:0];
      end
      rest_next[0][k] = rest;
      quot_next[0][k] = quot;

      rest = limit_rest[0][k];
      quot = limit_quot[0][k];
      for (int b = 4; b >= 2; b--) begin
        trial = {rest, 1'b0};
        difference = {1'b0, trial} - {2'b00, limit_ghost[0][k]};
        quot[b] = !difference[9];
        rest = quot[b] ? difference[7:0] : trial[7:0];
      end
      rest_next[1][k] = rest;
      quot_next[1][k] = quot;

      rest = limit_rest[1][k];
      quot = limit_quot[1][k];
      for (int b = 1; b >= 0; b--) begin
        trial = {rest, 1'b0};
        difference = {1'b0, trial} - {2'b00, limit_ghost[1][k]};
        quot[b] = !difference[9];
        rest = quot[b] ? difference[7:0] : trial[7:0];
      end

      // a quotient of 128 or more can never be exceeded by a 7-bit charge
      quot_next[2][k] = limit_clamp[1][k] ? 7'd127 : quot;
    end

    always_ff @(posedge gated_clk) begin
      limit_rest[0][k] <= rest_next[0][k];
      limit_quot[0][k] <= quot_next[0][k];
      limit_ghost[0][k] <= ghost;
      limit_clamp[0][k] <= {charge, 1'b0} >= ghost;
      limit_rest[1][k] <= rest_next[1][k];
      limit_quot[1][k] <= quot_next[1][k];
      limit_ghost[1][k] <= limit_ghost[0][k];
      limit_clamp[1][k] <= limit_clamp[0][k];
      limit_value[k] <= quot_next[2][k];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        limit_valid[s] <= 2'b00;
      end
    end else begin
      limit_valid[0] <= arrive_valid;
      limit_valid[1] <= limit_valid[0];
      limit_valid[2] <= limit_valid[1];
    end
  end

  // an arrival is written into the ring at once and opened three cycles later, when its limit is
  // ready, and the two arrivals of one cycle always go to an even and an odd entry
  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic fill_slot;
    logic open_slot;

    assign fill_slot = fill_point[0] ^ 1'(p);
    assign open_slot = open_point[0] ^ 1'(p);
    assign fill_target[p] = fill_point + Bits'(fill_slot);
    assign open_target[p] = open_point + Bits'(open_slot);
    assign open_limit[p] = limit_value[open_slot];

    always_comb begin
      fill_data[p] = '0;
      for (int l = 0; l < 4; l++) begin
        if (arrive_lane[fill_slot] == 2'(l)) begin
          fill_data[p] = fill_data[p] | {2'(l), in_data[l][47:25], in_data[l][23:0]};
        end
      end
    end

    for (genvar i = p; i < Size; i += 2) begin : g_place
      assign fill_here[i] = arrive_valid[fill_slot] && (fill_target[p][Bits-1:1] == (Bits-1)'(i / 2));
      assign open_here[i] = limit_valid[2][open_slot] && (open_target[p][Bits-1:1] == (Bits-1)'(i / 2));
    end
  end

  for (genvar i = 0; i < Size; i++) begin : g_entry
    logic        fill_clk;
    logic        open_clk;
    logic [48:0] fields;
    logic [13:0] opened;

    clock_gate u_fill_gate (
      .clk         (gated_clk),
      .enable      (fill_here[i]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    clock_gate u_open_gate (
      .clk         (gated_clk),
      .enable      (open_here[i]),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge fill_clk) begin
      fields <= fill_data[i % 2];
    end

    always_ff @(posedge open_clk) begin
      opened <= {tick_count, open_limit[i % 2]};
    end

    assign {entry_strip[i], entry_charge[i], entry_position[i], entry_time[i]} = fields;
    assign {entry_stamp[i], entry_limit[i]} = opened;
  end

  // the oldest entry is marked one-hot, with the mark of entry 0 stored inverted so that it resets
  // to zero like every other register of the unit
  assign oldest = oldest_mark ^ Size'(1);
  assign leaving = leave ? oldest : '0;
  assign valid_next = (entry_valid & ~leaving) | open_here;
  assign head_select = leave ? {oldest[Size-2:0], oldest[Size-1]} : oldest;
  assign read_select = expire ? {oldest[Size-2:0], oldest[Size-1]} : oldest;
  assign after_select = {read_select[Size-2:0], read_select[Size-1]};
  assign head_odd = |(read_select & {(Size / 2){2'b10}});

  // the entries before the oldest, kept step by step with the head: synthesis mapped the five-level
  // prefix OR of the head back to a 26-stage ripple, which missed the clock after global routing.
  // entry 0 lies before the oldest exactly when it is not the oldest, so bit 0 of the mask is the
  // stored mark of entry 0 itself; a register of its own would have the mark's next state, and
  // synthesis merged the two (sign-off rtl report, run ptr_full_2)
  always_comb begin
    before_next = before_oldest;
    if (leave) begin
      before_next = oldest[Size-1] ? '0 : {before_oldest[Size-2:0], 1'b1};
    end
  end

  assign before_oldest = {before_later, oldest_mark[0]};

  always @(posedge gated_clk) begin
    if (rst_n) begin
      logic seen;

      seen = 1'b0;
      for (int i = 0; i < Size; i++) begin
        seen = seen || oldest[i];
        assert (before_oldest[i] == !seen)
          else $error("before_oldest does not mark the entries before the oldest");
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      fill_point <= '0;
      open_point <= '0;
      oldest_mark <= '0;
      before_later <= '0;
      entry_valid <= '0;
      entry_used <= '0;
    end else begin
      count <= count - (Bits+1)'(leave) + (Bits+1)'(limit_valid[2][0]) + (Bits+1)'(limit_valid[2][1]);
      fill_point <= fill_point + Bits'(arrive_valid[0]) + Bits'(arrive_valid[1]);
      open_point <= open_point + Bits'(limit_valid[2][0]) + Bits'(limit_valid[2][1]);
      oldest_mark <= head_select ^ Size'(1);
      before_later <= before_next[Size-1:1];
      entry_valid <= valid_next;
      entry_used <= (entry_used | marks) & ~open_here;
    end
  end

  assign hold_count = count;

  // the read assumes that an expired oldest entry leaves, and a cycle without a tick holds the head
  // register instead, so that the late tick only selects at the registers
  always_comb begin
    next_strip = '0;
    next_charge = '0;
    next_position = '0;
    next_time = '0;
    next_stamp = '0;
    next_limit = '0;
    for (int i = 0; i < Size; i++) begin
      next_strip = next_strip | ({6{read_select[i]}} & entry_strip[i]);
      next_charge = next_charge | ({7{read_select[i]}} & entry_charge[i]);
      next_position = next_position | ({12{read_select[i]}} & entry_position[i]);
      next_time = next_time | ({24{read_select[i]}} & entry_time[i]);
      next_stamp = next_stamp | ({7{read_select[i]}} & entry_stamp[i]);
      next_limit = next_limit | ({7{read_select[i]}} & entry_limit[i]);
    end
  end

  // time of the entry after the head
  always_comb begin
    next_after_time = '0;
    for (int i = 0; i < Size; i++) begin
      next_after_time = next_after_time | ({24{after_select[i]}} & entry_time[i]);
    end
  end

  assign window_low_after = after_time - {8'd0, cfg_window};
  assign window_high_after = after_time + {8'd0, cfg_window};
  assign window_low_held = head_time - {8'd0, cfg_window};
  assign window_high_held = head_time + {8'd0, cfg_window};

  // expiry of the entry read, registered with it
  assign read_valid = |((entry_valid | open_here) & read_select);
  assign read_stamp = (|(open_here & read_select)) ? tick_count : next_stamp;
  assign age = tick_count - read_stamp;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      expire <= 1'b0;
    end else if (tick) begin
      expire <= read_valid && (age >= 7'(Life - 1));
    end else if (!expire) begin
      expire <= read_valid && (age >= 7'(Life));
    end
  end

  clock_gate u_head_gate (
    .clk         (gated_clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_strip <= next_strip;
    head_charge <= next_charge;
    head_position <= next_position;
    head_time <= next_time;
    after_time <= next_after_time;
    strip_below <= next_strip - 6'd1;
    strip_above <= next_strip + 6'd1;
    has_below <= next_strip != 6'd0;
    has_above <= next_strip != 6'd63;

    // an entry opened in this cycle bypasses its own limit
    if (|(open_here & read_select)) begin
      head_limit <= open_limit[head_odd];
    end else begin
      head_limit <= next_limit;
    end
  end

  // the window is built from registered times, from the entry after the head on a leave and from
  // the head otherwise. it may lag the head by a cycle, which is safe because it is used only when
  // the head expires, and an entry that old was written long before it was read. a new WINDOW value
  // takes effect one cycle later
  always_ff @(posedge gated_clk) begin
    if (leave) begin
      window_low <= window_low_after;
      window_high <= window_high_after;
      window_same <= window_low_after[23:17] == window_high_after[23:17];
    end else begin
      window_low <= window_low_held;
      window_high <= window_high_held;
      window_same <= window_low_held[23:17] == window_high_held[23:17];
    end
  end

  // expiry of the oldest entry
  assign stall = expire && !tick;
  assign leave = expire && tick;

  // neighbours of the leaving entry, compared in parallel
  for (genvar i = 0; i < Size; i++) begin : g_compare
    logic from_low;
    logic to_high;
    logic at_low;
    logic at_high;
    logic near;

    // low <= time <= high modulo 2^24, and the two ends lie at most one step of bit 17 apart
    assign from_low = at_least(entry_time[i][16:0], window_low[16:0]);
    assign to_high = at_least(window_high[16:0], entry_time[i][16:0]);
    assign at_low = entry_time[i][23:17] == window_low[23:17];
    assign at_high = entry_time[i][23:17] == window_high[23:17];
    assign near = window_same ? (at_low && from_low && to_high) : ((at_low && from_low) || (at_high && to_high));

    assign below[i] = entry_valid[i] && near && has_below && (entry_strip[i] == strip_below);
    assign above[i] = entry_valid[i] && near && has_above && (entry_strip[i] == strip_above);
    assign over_seed[i] = entry_charge[i] > head_limit;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else if (tick) begin
      q_valid <= leave;
    end
  end

  clock_gate u_q_gate (
    .clk         (gated_clk),
    .enable      (leave),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_skip <= |((entry_used | marks) & oldest);
    q_seed_ghost <= |((below | above) & over_seed);
    q_strip <= head_strip;
    q_charge <= head_charge;
    q_time <= head_time;
    q_position <= head_position;
    q_below <= below;
    q_above <= above;
  end

  // ghost veto and the oldest unused neighbour on each side
  assign cluster = q_valid && !q_skip && !q_seed_ghost;
  assign free_below = q_below & ~entry_used;
  assign free_above = q_above & ~entry_used;
  assign free_either = free_below | free_above;
  assign pick_below = oldest_of(free_below, ~before_oldest);
  assign pick_above = oldest_of(free_above, ~before_oldest);
  assign pick_either = oldest_of(free_either, ~before_oldest);

  always_comb begin
    charge_below = 7'd0;
    charge_above = 7'd0;
    limit_below = 7'd0;
    limit_above = 7'd0;
    for (int i = 0; i < Size; i++) begin
      charge_below = charge_below | ({7{pick_below[i]}} & entry_charge[i]);
      charge_above = charge_above | ({7{pick_above[i]}} & entry_charge[i]);
      limit_below = limit_below | ({7{pick_below[i]}} & entry_limit[i]);
      limit_above = limit_above | ({7{pick_above[i]}} & entry_limit[i]);
    end
  end

  assign ghost_below = q_charge > limit_below;
  assign ghost_above = q_charge > limit_above;
  assign marks = (cluster && tick) ? (pick_below | pick_above) : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ghost <= 2'b00;
      r_valid <= 1'b0;
    end else begin
      ev_ghost <= 2'b00;
      if (tick) begin
        ev_ghost[0] <= q_valid && !q_skip && (q_seed_ghost || ((|pick_below) && ghost_below));
        ev_ghost[1] <= cluster && (|pick_above) && ghost_above;
        r_valid <= cluster;
      end
    end
  end

  clock_gate u_r_gate (
    .clk         (gated_clk),
    .enable      (tick && cluster),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_strip <= q_strip;
    r_charge <= q_charge;
    r_time <= q_time;
    r_position <= q_position;
    r_join_below <= (|pick_below) && !ghost_below;
    r_join_above <= (|pick_above) && !ghost_above;
    r_charge_below <= charge_below;
    r_charge_above <= charge_above;
    r_below_older <= |(pick_either & free_below);

    // a member leaving in this cycle is read from the leaving register instead
    r_pick_below <= pick_below & ~leaving;
    r_pick_above <= pick_above & ~leaving;
    r_below_left <= |(pick_below & leaving);
    r_above_left <= |(pick_above & leaving);
  end

  // largest charge, the oldest member on a tie
  assign older_charge = r_below_older ? r_charge_below : r_charge_above;
  assign younger_charge = r_below_older ? r_charge_above : r_charge_below;
  assign older_join = r_below_older ? r_join_below : r_join_above;
  assign younger_join = r_below_older ? r_join_above : r_join_below;

  always_comb begin
    best_charge = r_charge;
    best_member = 2'd0;
    if (older_join && (older_charge > best_charge)) begin
      best_charge = older_charge;
      best_member = 2'd1;
    end
    if (younger_join && (younger_charge > best_charge)) begin
      best_charge = younger_charge;
      best_member = 2'd2;
    end
  end

  assign best_below = (best_member != 2'd0) && ((best_member == 2'd1) == r_below_older);
  assign best_above = (best_member != 2'd0) && ((best_member == 2'd1) != r_below_older);

  // each side's member fields, gathered from the registered picks while the
  // charge comparison decides the best member, so that the decision only
  // selects between three words
  always_comb begin
    below_fields = r_below_left ? {q_position, q_time} : '0;
    above_fields = r_above_left ? {q_position, q_time} : '0;
    for (int i = 0; i < Size; i++) begin
      if (r_pick_below[i]) begin
        below_fields = below_fields | {entry_position[i], entry_time[i]};
      end
      if (r_pick_above[i]) begin
        above_fields = above_fields | {entry_position[i], entry_time[i]};
      end
    end
  end

  always_comb begin
    if (best_below) begin
      best_fields = below_fields;
    end else if (best_above) begin
      best_fields = above_fields;
    end else begin
      best_fields = {r_position, r_time};
    end
  end

  assign sum_below = r_join_below ? r_charge_below : 7'd0;
  assign sum_above = r_join_above ? r_charge_above : 7'd0;
  assign total = {2'd0, r_charge} + {2'd0, sum_below} + {2'd0, sum_above};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else if (tick) begin
      s_valid <= r_valid;
    end
  end

  clock_gate u_s_gate (
    .clk         (gated_clk),
    .enable      (tick && r_valid),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_strip <= r_strip;
    s_size <= 2'd1 + {1'b0, r_join_below} + {1'b0, r_join_above};
    s_total <= total;
    s_weight <= {({2'd0, r_charge} + {1'b0, sum_above, 1'b0}), 3'd0} + {3'd0, total};
    s_fields <= best_fields;
  end

  // centroid 4 x strip - 4 + floor(weight / (2 x total)), where the weight 8 x balance + 9 x total
  // is 8 x (seed + 2 x above) + total and the quotient lies in 0..8
  always_comb begin
    logic [11:0] rest;
    logic [13:0] difference;

    rest = s_weight;
    for (int k = 3; k >= 0; k--) begin
      difference = {2'b00, rest} - ({5'd0, s_total} << (k + 1));
      quarters[k] = !difference[13];
      rest = quarters[k] ? difference[11:0] : rest;
    end
  end

  // a cluster of zero charge is placed on its seed strip
  assign centroid = (s_total == 9'd0) ? {s_strip, 2'b00} : ({s_strip, 2'b00} + {4'd0, quarters} - 8'd4);

  // output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (tick) begin
      out_valid <= s_valid;
    end else if (cluster_write && wr_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (gated_clk),
    .enable      (tick && s_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= {2'b10, s_size, centroid, s_fields};
  end

endmodule
