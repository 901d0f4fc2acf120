  localparam bit [47:0] IDLE_SLOT = 48'hFFFF_FFFF_FFFF;

  typedef bit [47:0] word_list_t [$];

  // Every for loop with a begin-end body carries unroll_disable: the simulator's compiler unrolls loops of up to
  // 64 passes, and each pass then holds a copy of every task that the body calls (the calibration loop
  // of slow_core alone gave 27 MB of C++).

  // streams of words, one word every 60 ns

  task automatic send_stream(int e, word_list_t words, real start);
    wait_until(next_posedge(e, start));
    foreach (words[i]) begin
      if (words[i] == IDLE_SLOT)
        link_idle(e, 6);
      else
        void'(link_word(e, words[i]));
    end
  endtask

  task automatic send_streams(word_list_t words_a, word_list_t words_b, real start);
    fork
      send_stream(END_A, words_a, start);
      send_stream(END_B, words_b, start);
    join
  endtask

  function automatic int split_charge(int pair_charge);
    int low;
    int high;
    low = (pair_charge - 63 > 1) ? pair_charge - 63 : 1;
    high = (pair_charge - 1 < 63) ? pair_charge - 1 : 63;
    return random_range(low, high);
  endfunction

  // both hits of one strip: the pair's time is mean, its charge pair_charge
  function automatic void pair_words(int strip, bit [23:0] mean, int diff, int pair_charge,
                                     output bit [47:0] word_a, output bit [47:0] word_b);
    bit [23:0] time_a;
    int charge_a;
    time_a = mean - 24'(diff >>> 1);
    charge_a = split_charge(pair_charge);
    word_a = make_hit(END_A, strip, time_a, charge_a);
    word_b = make_hit(END_B, strip, time_a + 24'(diff), pair_charge - charge_a);
  endfunction

  function automatic int ghost_of(int strip);
    return model.cal[END_A][strip][3][7:0];
  endfunction

  function automatic bit ghost_rule(int charge_g, int strip_g, int charge_n);
    return charge_g * 256 < ghost_of(strip_g) * charge_n;
  endfunction

  function automatic int real_side_charge(int strip, int centre_charge);
    int low;
    low = (ghost_of(strip) * centre_charge + 255) / 256 + 1;
    if (low < 20)
      low = 20;
    if (low > centre_charge - 1)
      return centre_charge;
    return random_range(low, centre_charge - 1);
  endfunction

  function automatic int ghost_side_charge(int strip, int centre_charge);
    int high;
    high = (ghost_of(strip) * centre_charge - 1) / 256;
    if (high < 2)
      return -1;
    return random_range(2, high);
  endfunction

  // one event of one to three adjacent strips; the first strip listed is sent first
  function automatic void plan_event(int size, bit [23:0] event_time, int window, ref word_list_t words_a,
                                     ref word_list_t words_b);
    int strips [3];
    int charges [3];
    int centre;
    int mode;
    bit [47:0] word_a;
    bit [47:0] word_b;
    case (size)
      1: begin
        strips[0] = random_range(0, 63);
        charges[0] = random_range(24, 126);
      end
      2: begin
        centre = random_range(0, 62);
        if (random_value() % 2 == 0) begin
          strips[0] = centre;
          strips[1] = centre + 1;
        end else begin
          strips[0] = centre + 1;
          strips[1] = centre;
        end
        mode = random_range(0, 3);
        if (mode == 2) begin
          charges[0] = random_range(60, 126);
          charges[1] = ghost_side_charge(strips[1], charges[0]);
        end else if (mode == 3) begin
          charges[1] = random_range(60, 126);
          charges[0] = ghost_side_charge(strips[0], charges[1]);
        end else begin
          charges[0] = random_range(40, 126);
          charges[1] = -1;
        end
        for (int i = 0; i < 2; i++) begin
          /*verilator unroll_disable*/
          if (charges[i] < 0) begin
            charges[0] = random_range(50, 126);
            charges[1] = real_side_charge(strips[1], charges[0]);
            if (random_value() % 2 == 0 && !ghost_rule(charges[0], strips[0], charges[1] + 1) && charges[1] < 126)
              charges[1]++;
          end
        end
      end
      default: begin
        centre = random_range(1, 62);
        strips[0] = centre;
        strips[1] = (random_value() % 2 == 0) ? centre - 1 : centre + 1;
        strips[2] = 2 * centre - strips[1];
        charges[0] = random_range(80, 126);
        for (int i = 1; i < 3; i++) begin
          /*verilator unroll_disable*/
          charges[i] = -1;
          if (random_value() % 10 < 3)
            charges[i] = ghost_side_charge(strips[i], charges[0]);
          if (charges[i] < 0)
            charges[i] = real_side_charge(strips[i], charges[0]);
        end
      end
    endcase
    for (int i = 0; i < size; i++) begin
      /*verilator unroll_disable*/
      pair_words(strips[i], event_time + 24'(random_range(-window * 15 / 100, window * 15 / 100)),
                 random_range(-window * 8 / 10, window * 8 / 10), charges[i], word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
  endfunction

  task automatic set_window(bit [15:0] window, bit [15:0] margin);
    reg_write(12'h002, window);
    reg_write(12'h003, margin);
  endtask

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++)
      reg_read(12'h010 + 12'(i));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      reg_write(12'h010 + 12'(i), 16'(random_value()));
  endtask

  function automatic bit cluster_seen(int strip, bit [23:0] t, real after);
    foreach (cluster_archive[i])
      if (cluster_archive[i].at > after && cluster_archive[i].w[43:36] == 8'(4 * strip) && cluster_archive[i].w[23:0] == t)
        return 1;
    return 0;
  endfunction

  function automatic bit answer_seen(bit [7:0] tag, bit [11:0] address, real after);
    foreach (answer_log[i])
      if (answer_log[i].at > after && answer_log[i].w[15:8] == tag && answer_log[i].w[43:32] == address
          && answer_log[i].w[45:44] == 2'b11)
        return 1;
    return 0;
  endfunction

  // workload

  task automatic test_workload();
    word_list_t words_a;
    word_list_t words_b;
    int slots;
    int k;
    int size;
    int first [2];
    int last [2];
    real start;
    real span [2];
    bit [15:0] dropped [2];
    real rate [2];
    real lower;

    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    slots = 400;
    start = $realtime + 200.0;
    k = 0;
    while (k < slots) begin
      size = random_range(1, 4);
      if (size == 4)
        size = 1;
      if (k + size > slots)
        size = slots - k;
      plan_event(size, timestamp_at(start + 60.0 * k - 100.0), 1000, words_a, words_b);
      k += size;
    end
    send_streams(words_a, words_b, start);
    links_wait();
    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      first[e] = -1;
      last[e] = -1;
    end
    for (int i = word_value.size() - 2 * slots; i < word_value.size(); i++) begin
      /*verilator unroll_disable*/
      if (first[word_end[i]] < 0 || word_first[i] < word_first[first[word_end[i]]])
        first[word_end[i]] = i;
      if (last[word_end[i]] < 0 || word_done[i] > word_done[last[word_end[i]]])
        last[word_end[i]] = i;
    end
    settle(2000.0);

    read_register(12'h010, dropped[END_A]);
    read_register(12'h011, dropped[END_B]);
    reg_read(12'h016);
    reg_read(12'h017);
    reg_read(12'h018);
    reg_read(12'h019);
    reg_read(12'h01A);
    settle();

    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      span[e] = word_done[last[e]] - word_first[first[e]] + 10.0;
      rate[e] = 1000.0 * (slots - dropped[e]) / span[e];
      $display("link %s: %0d hits in %0.1f ns, %0d dropped, %0.3f M hits/s accepted", e == END_A ? "A" : "B", slots,
               span[e], dropped[e], rate[e]);
    end
    lower = rate[END_A] < rate[END_B] ? rate[END_A] : rate[END_B];
    $display("%0d pairs sent through the model", model.pairs_total);
    $display("FIGURE sustained_mhits %0.3f", lower);
    if (lower < 16.6)
      fail($sformatf("sustained rate %0.3f M hits/s is below 16.6", lower));
  endtask

  // mixed traffic with a random window and margin

  function automatic bit [47:0] old_noise(int e, int strip, bit [23:0] t, int window, int margin);
    return make_hit(e, strip, t - 24'(window + margin + random_range(1000, 5000)), random_range(2, 63));
  endfunction

  task automatic test_mixed();
    word_list_t words_a;
    word_list_t words_b;
    int window;
    int margin;
    int slot;
    int size;
    int strip;
    int field;
    int e;
    int last_noise [64];
    real start;
    bit [23:0] t;

    setup_strips(0, 63);
    window = random_range(500, 2500);
    margin = random_range(8000, 20000);
    set_window(16'(window), 16'(margin));
    reg_read(12'h002);
    reg_read(12'h003);
    settle();
    $display("window %0d, margin %0d", window, margin);

    foreach (last_noise[i])
      last_noise[i] = -100;
    start = $realtime + 200.0;
    slot = 0;
    while (slot < 300) begin
      t = timestamp_at(start + 60.0 * slot - 100.0);
      if (random_range(0, 9) < 6) begin
        size = random_range(1, 3);
        plan_event(size, t, window, words_a, words_b);
        slot += size;
        continue;
      end

      // one slot of other words on each link
      strip = random_range(0, 63);
      field = random_range(0, 3);
      e = random_range(0, 1);
      case (random_range(0, 5))
        0: words_a.push_back(config_word(2'b01, 12'(random_range(0, 4)), 16'h0000, next_tag));
        1: words_a.push_back(config_word(2'b11, {3'b000, 1'(e), 6'(strip), 2'(field)}, 16'h0000, next_tag));
        2: words_a.push_back(config_word(2'b10, {3'b000, 1'(e), 6'(strip), 2'(field)}, model.cal[e][strip][field], next_tag));
        3: words_a.push_back({2'b10 | 2'(random_value()), 46'(random_value())});
        4: begin
          if (slot - last_noise[strip] > 40) begin
            words_a.push_back(old_noise(END_A, strip, t, window, margin));
            last_noise[strip] = slot;
          end else
            words_a.push_back(IDLE_SLOT);
        end
        default: words_a.push_back(IDLE_SLOT);
      endcase
      next_tag++;
      strip = random_range(0, 63);
      case (random_range(0, 3))
        0: words_b.push_back(config_word(2'b01, 12'h000, 16'h0000, 8'h00));
        1: words_b.push_back({2'b11, 46'(random_value())});
        2: begin
          if (slot - last_noise[strip] > 40) begin
            words_b.push_back(old_noise(END_B, strip, t, window, margin));
            last_noise[strip] = slot;
          end else
            words_b.push_back(IDLE_SLOT);
        end
        default: words_b.push_back(IDLE_SLOT);
      endcase
      slot++;
    end
    send_streams(words_a, words_b, start);
    settle(2000.0);
    read_counters();
    settle();
  endtask

`include "register_accesses.svh"

  // registers, counters and configuration order

  task automatic test_registers();
    bit [47:0] w;
    bit [47:0] word_a;
    bit [47:0] word_b;
    bit [23:0] t;
    bit [15:0] old_offset;
    real start;
    word_list_t words_a;
    word_list_t words_b;

    setup_strips(8, 15);
    setup_strips(24, 31);
    setup_strips(40, 47);
    setup_strips(56, 63);
    settle();

    // register map
    foreach (REGISTER_ACCESSES[i])
      void'(config_packet(REGISTER_ACCESSES[i][29:28], REGISTER_ACCESSES[i][27:16], REGISTER_ACCESSES[i][15:0]));
    settle();

    // checks that fail
    w = config_word(2'b01, 12'h000, 16'h0000, next_tag);
    void'(link_word(END_A, {w[47:8], w[7:0] ^ 8'h01}));
    w = config_word(2'b00, 12'h002, 16'h0123, next_tag);
    void'(link_word(END_A, w ^ 48'h0000_0001_0000));
    w = config_word(2'b10, 12'h028, 16'h0123, next_tag);
    void'(link_word(END_A, w ^ 48'h0800_0000_0000));
    reg_read(12'h002);
    cal_read(END_A, 10, 0);
    reg_read(12'h013);
    settle();

    // reserved types on both links, configuration on link B
    void'(link_word(END_A, {2'b10, 46'h1234_5678_9ABC}));
    void'(link_word(END_A, {2'b11, 46'h0F0F_0F0F_0F0F}));
    void'(link_word(END_B, {2'b10, 46'h2222_3333_4444}));
    void'(link_word(END_B, {2'b11, 46'h3FFF_FFFF_FFFF}));
    void'(link_word(END_B, config_word(2'b00, 12'h002, 16'h0777, 8'h55)));
    links_wait();
    reg_read(12'h014);
    reg_read(12'h002);
    settle();

    // writes with a bad check field clear no counter
    w = config_word(2'b00, 12'h014, 16'h0000, next_tag);
    void'(link_word(END_A, {w[47:8], ~w[7:0]}));
    w = config_word(2'b00, 12'h013, 16'h0000, next_tag);
    void'(link_word(END_A, {w[47:8], ~w[7:0]}));
    reg_read(12'h014);
    reg_read(12'h013);
    settle();

    // partial words on both links
    link_raw(END_A, 1'b1, 8'h40);
    link_raw(END_A, 1'b0, 8'h00);
    link_raw(END_A, 1'b0, 8'h01);
    reg_read(12'h000);
    link_raw(END_B, 1'b1, 8'h05);
    for (int i = 0; i < 4; i++)
      link_raw(END_B, 1'b0, 8'(random_value()));
    void'(link_word(END_B, {2'b10, 46'h1}));
    links_wait();
    model.add_count(FRAMING, 2);
    reg_read(12'h015);
    reg_read(12'h014);
    settle();

    // partial words at nearly the same time on both links, so that events meet in one cycle
    for (int trial = 0; trial < 16; trial++) begin
      /*verilator unroll_disable*/
      start = $realtime + 40.0 + 0.6 * trial;
      fork
        begin
          wait_until(next_posedge(END_A, start));
          link_raw(END_A, 1'b1, 8'h40);
          link_raw(END_A, 1'b0, 8'h00);
          void'(link_word(END_A, {2'b11, 46'h0}));
        end
        begin
          wait_until(next_posedge(END_B, start));
          link_raw(END_B, 1'b1, 8'h40);
          link_raw(END_B, 1'b0, 8'h00);
          void'(link_word(END_B, {2'b10, 46'h0}));
        end
      join
      links_wait();
    end
    model.add_count(FRAMING, 32);
    reg_read(12'h015);
    reg_read(12'h014);
    settle();

    // pairs, ghosts and clusters
    t = timestamp_at($realtime);
    pair_words(41, t, 300, 110, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    pair_words(42, t + 24'd50, -200, 6, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    pair_words(9, t + 24'd20000, 100, 100, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    pair_words(10, t + 24'd20100, -100, 60, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    pair_words(8, t + 24'd19900, 0, 50, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    send_streams(words_a, words_b, $realtime + 20.0);
    words_a.delete();
    words_b.delete();

    // seventeen unpaired hits on one strip
    t = timestamp_at($realtime);
    for (int i = 0; i < 17; i++)
      void'(link_word(END_A, make_hit(END_A, 28, t + 24'(100 * i), 30)));
    links_wait();

    // two entries inside the horizon ahead of the partner
    t = timestamp_at($realtime + 500.0);
    void'(link_word(END_A, make_hit(END_A, 61, t - 24'd9000, 30)));
    void'(link_word(END_A, make_hit(END_A, 61, t - 24'd7000, 31)));
    void'(link_word(END_A, make_hit(END_A, 61, t, 32)));
    link_wait(END_A);
    #300.0;
    void'(link_word(END_B, make_hit(END_B, 61, t + 24'd200, 33)));
    settle();
    read_counters();
    settle();

    // clearing
    clear_counters();
    read_counters();
    settle();

    // a calibration write followed at once by a hit of that strip on link A
    t = timestamp_at($realtime);
    old_offset = model.cal[END_A][11][0];
    cal_write(END_A, 11, 0, old_offset + 16'd5000);
    void'(link_word(END_A, hit_word(11, t + {{8{old_offset[15]}}, old_offset} + 24'd5000
                                    + 24'((int'(model.cal[END_A][11][1]) * (63 - 40)) >> 6), {6'd40, 2'b01}, 8'h00)));
    link_wait(END_A);
    #300.0;
    void'(link_word(END_B, make_hit(END_B, 11, t + 24'd400, 35)));
    link_wait(END_B);
    #500.0;

    t = timestamp_at($realtime);
    cal_write(END_A, 12, 1, 16'hFFFF);
    void'(link_word(END_A, hit_word(12, t + {{8{model.cal[END_A][12][0][15]}}, model.cal[END_A][12][0]}
                                    + 24'((65535 * (63 - 3)) >> 6), {6'd3, 2'b10}, 8'h00)));
    link_wait(END_A);
    #300.0;
    void'(link_word(END_B, make_hit(END_B, 12, t - 24'd300, 50)));
    link_wait(END_B);
    #500.0;

    t = timestamp_at($realtime);
    void'(link_word(END_B, make_hit(END_B, 13, t + 24'd700, 44)));
    link_wait(END_B);
    #300.0;
    cal_write(END_A, 13, 2, 16'hC000);
    void'(link_word(END_A, hit_word(13, t + {{8{model.cal[END_A][13][0][15]}}, model.cal[END_A][13][0]}
                                    + 24'((int'(model.cal[END_A][13][1]) * (63 - 20)) >> 6), {6'd20, 2'b00}, 8'h00)));
    link_wait(END_A);
    #500.0;

    cal_write(END_B, 14, 0, 16'hF000);
    cal_write(END_B, 14, 1, 16'h0000);
    link_wait(END_A);
    #400.0;
    t = timestamp_at($realtime);
    void'(link_word(END_B, hit_word(14, t - 24'h1000, {6'd25, 2'b00}, 8'h00)));
    link_wait(END_B);
    #300.0;
    void'(link_word(END_A, make_hit(END_A, 14, t + 24'd500, 25)));
    settle();

    // configuration of end B beside full-rate hits of end B
    t = timestamp_at($realtime + 600.0);
    for (int k = 0; k < 40; k++)
      void'(link_word(END_A, make_hit(END_A, 24 + 2 * (k % 4), t + 24'(1100 * (k / 4)), random_range(20, 60))));
    link_wait(END_A);
    #200.0;
    for (int k = 0; k < 40; k++) begin
      /*verilator unroll_disable*/
      words_b.push_back(make_hit(END_B, 24 + 2 * (k % 4), t + 24'(1100 * (k / 4) + random_range(-400, 400)), random_range(20, 60)));
      if (k % 2 == 0)
        words_a.push_back(config_word(2'b11, {3'b000, 1'b1, 6'(24 + 2 * (k % 4)), 2'(k % 4)}, 16'h0, next_tag));
      else
        words_a.push_back(config_word(2'b10, {3'b000, 1'b1, 6'(k % 8), 2'(k % 4)}, 16'(random_value()), next_tag));
      next_tag++;
    end
    send_streams(words_a, words_b, $realtime + 50.0);
    settle();
    for (int s = 24; s < 32; s++)
      for (int f = 0; f < 4; f++)
        cal_read(END_B, s, f);
    for (int k = 1; k < 16; k += 2)
      cal_read(END_B, k % 8, k % 4);
    cal_read(END_A, 11, 0);
    cal_read(END_A, 12, 1);
    cal_read(END_A, 13, 2);
    cal_read(END_B, 14, 0);
    settle();

    // FRAMING saturation, with every byte on both links starting a word that the next byte cuts short
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 2; e++)
        for (int i = 0; i < (round == 0 ? 33000 : 20); i++)
          link_raw(e, 1'b1, 8'(random_value()));
      void'(link_word(END_B, {2'b10, 46'h3}));
      model.add_count(FRAMING, round == 0 ? 66000 : 40);
      model.count(BAD_TYPE, 1);
      reg_read(12'h015);
      settle();
    end
    reg_write(12'h015, 16'h0000);
    reg_read(12'h015);
    settle();
  endtask

  // hits of one strip at the closest spacing

  task automatic send_close(int first_end, bit [47:0] first_word, int second_end, bit [47:0] second_word, bit ordered);
    real first_done;
    real second_done;
    if (first_end == second_end) begin
      link_wait(first_end);
      void'(link_word(first_end, first_word));
      void'(link_word(first_end, second_word));
      return;
    end
    first_done = next_posedge(first_end, $realtime + 80.0);
    if (ordered)
      second_done = next_posedge(second_end, first_done + 10.0);
    else
      second_done = next_posedge(second_end, first_done - 5.0);
    fork
      send_at(first_end, first_word, first_done);
      send_at(second_end, second_word, second_done);
    join
  endtask

  task automatic drain_strip(int strip, bit [23:0] t);
    int entries;
    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      entries = model.pending_entries(e, strip);
      for (int i = 0; i < entries; i++)
        void'(link_word(1 - e, make_hit(1 - e, strip, t, random_range(10, 60))));
      links_wait();
      #200.0;
    end
    void'(link_word(END_B, make_hit(END_B, strip, t + 24'd10, 40)));
    link_wait(END_B);
    #200.0;
    void'(link_word(END_A, make_hit(END_A, strip, t + 24'd3000, 41)));
    links_wait();
  endtask

  task automatic closest_case(int first_end, int second_end, int state, int strip);
    bit [23:0] t;
    int preload_end;
    frame_flush();
    t = timestamp_at($realtime);
    if (state == 1) begin
      preload_end = (first_end == second_end) ? 1 - first_end : first_end;
      void'(link_word(preload_end, make_hit(preload_end, strip, t + 24'd800, random_range(10, 60))));
    end else if (state == 2) begin
      for (int i = 0; i < 16; i++)
        void'(link_word(first_end, make_hit(first_end, strip, t + 24'(50 * i), random_range(10, 60))));
    end
    links_wait();
    #300.0;
    send_close(first_end, make_hit(first_end, strip, t + 24'd850, random_range(10, 60)),
               second_end, make_hit(second_end, strip, t + 24'(first_end == second_end ? 900 : 870), random_range(10, 60)),
               state == 2);
    links_wait();
    #300.0;
    drain_strip(strip, t + 24'd450);
  endtask

  task automatic test_same_strip();
    word_list_t words_a;
    word_list_t words_b;
    bit [47:0] word_a;
    bit [47:0] word_b;
    real start;
    int first;
    int last;
    int strip;
    real sync_at;
    bit [23:0] t;

    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    for (int state = 0; state < 3; state++) begin
      /*verilator unroll_disable*/
      for (int order = 0; order < 4; order++) begin
        /*verilator unroll_disable*/
        strip = 3 + 16 * order + 4 * state;
        closest_case(order / 2, order % 2, state, strip);
      end
    end
    settle();
    read_counters();
    settle();

    // a hit in the pipeline across frame_sync, then hits that waited in the FIFOs
    for (int variant = 0; variant < 2; variant++) begin
      /*verilator unroll_disable*/
      frame_flush();
      #200.0;
      t = timestamp_at($realtime);
      sync_at = next_posedge(END_A, $realtime + 200.0) + 0.5;
      fork
        send_at(END_B, make_hit(END_B, 50, t, 30), sync_at - 70.0);
        begin
          wait_until(sync_at);
          frame_sync = 1'b1;
          model.flush();
          core_cycles(5);
          frame_sync = 1'b0;
        end
        begin
          send_at(END_A, make_hit(END_A, 21, t + 24'd100, 30), sync_at + 10.0);
          void'(link_word(END_A, make_hit(END_A, 21, t + 24'd3100, 31)));
          if (variant == 1)
            void'(link_word(END_A, make_hit(END_A, 21, t + 24'd3300, 32)));
        end
        begin
          wait_until(sync_at - 120.0);
          send_at(END_B, make_hit(END_B, 21, t + 24'd600, 33), sync_at + 12.0 + 3.0 * variant);
        end
      join
      links_wait();
      #300.0;
      drain_strip(21, t + 24'd3200);
    end
    settle();

    // pulser: both ends on one strip at the full rate
    start = $realtime + 200.0;
    for (int k = 0; k < 120; k++) begin
      /*verilator unroll_disable*/
      pair_words(33, timestamp_at(start + 60.0 * k - 100.0), random_range(-500, 500), random_range(40, 120), word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
    first = word_value.size();
    send_streams(words_a, words_b, start);
    links_wait();
    last = word_value.size() - 1;
    settle();
    check_full_rate("pulser", first, last, 120);

    // both ends on the strips of lane 1 at the full rate
    reg_write(12'h010, 16'h0000);
    reg_write(12'h011, 16'h0000);
    settle();
    words_a.delete();
    words_b.delete();
    start = $realtime + 200.0;
    for (int k = 0; k < 400; k++) begin
      /*verilator unroll_disable*/
      pair_words(random_range(16, 31), timestamp_at(start + 60.0 * k - 100.0), random_range(-500, 500),
                 random_range(40, 120), word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
    first = word_value.size();
    send_streams(words_a, words_b, start);
    links_wait();
    last = word_value.size() - 1;
    settle();
    check_full_rate("lane 1", first, last, 400);
  endtask

  // rate accepted on each link over the words first to last, which hold the given number of hits a link
  task automatic check_full_rate(string label, int first, int last, int hits);
    bit [15:0] dropped [2];
    real span;
    real rate;
    real t0;
    real t1;

    read_register(12'h010, dropped[END_A]);
    read_register(12'h011, dropped[END_B]);
    reg_read(12'h016);
    settle();
    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      t0 = 1.0e12;
      t1 = 0.0;
      for (int i = first; i <= last; i++) begin
        /*verilator unroll_disable*/
        if (word_end[i] != e)
          continue;
        if (word_first[i] < t0)
          t0 = word_first[i];
        if (word_done[i] > t1)
          t1 = word_done[i];
      end
      span = t1 - t0 + 10.0;
      rate = 1000.0 * (hits - dropped[e]) / span;
      $display("%s link %s: %0d dropped, %0.3f M hits/s", label, e == END_A ? "A" : "B", dropped[e], rate);
      if (rate < 16.6)
        fail($sformatf("%s rate on link %0d is %0.3f M hits/s", label, e, rate));
    end
  endtask

  // ghosts and clusters

  task automatic send_event(int strips [$], int charges [$], bit [23:0] t, int diffs [$]);
    word_list_t words_a;
    word_list_t words_b;
    bit [47:0] word_a;
    bit [47:0] word_b;
    foreach (strips[i]) begin
      pair_words(strips[i], t, diffs[i], charges[i], word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
    send_streams(words_a, words_b, $realtime + 20.0);
    links_wait();
    #800.0;
  endtask

  task automatic write_fixed_record(int strip, int e, bit [15:0] scale, bit [7:0] ghost);
    cal_write(e, strip, 0, 16'h0000);
    cal_write(e, strip, 1, 16'h0000);
    cal_write(e, strip, 2, scale);
    cal_write(e, strip, 3, {8'h3C, ghost});
  endtask

  task automatic half_centroid_charges(int n, ref int charges [$]);
    int sum_charge;
    int sum_moment;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      /*verilator unroll_disable*/
      charges.delete();
      sum_charge = 0;
      sum_moment = 0;
      for (int i = 0; i < n; i++) begin
        /*verilator unroll_disable*/
        charges.push_back(random_range(30, 120));
        sum_charge += charges[i];
        sum_moment += i * charges[i];
      end
      if ((8 * sum_moment) % (2 * sum_charge) == sum_charge)
        return;
    end
    fail("no charges found for a centroid on a half quarter strip");
  endtask

  task automatic test_ghosts();
    int strips [$];
    int charges [$];
    int diffs [$];
    bit [23:0] t;
    real done_at;
    bit [47:0] word_a;
    bit [47:0] word_b;
    int high_strips [3] = '{40, 52, 56};
    bit [7:0] high_ghosts [3] = '{8'hC8, 8'hF3, 8'h81};
    int ghost_charge;
    int near_charge;
    int limit;

    setup_strips(0, 63);
    for (int s = 30; s < 40; s++) begin
      /*verilator unroll_disable*/
      write_fixed_record(s, END_A, 16'h1000, 8'h40);
      write_fixed_record(s, END_B, 16'h1000, 8'h40);
    end
    write_fixed_record(50, END_A, 16'h1000, 8'h10);
    write_fixed_record(50, END_B, 16'h2000, 8'h80);
    write_fixed_record(51, END_A, 16'h1000, 8'h40);
    write_fixed_record(51, END_B, 16'h1000, 8'h40);
    write_fixed_record(60, END_A, 16'hFFFF, 8'h40);
    write_fixed_record(60, END_B, 16'hFFFF, 8'h40);
    foreach (high_ghosts[i]) begin
      for (int e = 0; e < 2; e++) begin
        /*verilator unroll_disable*/
        write_fixed_record(high_strips[i], e, 16'h1000, high_ghosts[i]);
        write_fixed_record(high_strips[i] + 1, e, 16'h1000, 8'h10);
      end
    end
    set_window(16'd1000, 16'd10000);
    settle();

    // ghost first, real first
    send_event('{22, 21}, '{8, 110}, timestamp_at($realtime), '{100, -300});
    send_event('{25, 26}, '{100, 9}, timestamp_at($realtime), '{-500, 200});
    send_event('{6, 5}, '{120, 3}, timestamp_at($realtime), '{0, 1});

    // a ghost and its neighbour completing together on both sides of the lane boundary
    for (int variant = 0; variant < 4; variant++) begin
      /*verilator unroll_disable*/
      t = timestamp_at($realtime);
      void'(link_word(END_B, make_hit(END_B, 15, t + 24'd100, variant < 2 ? 50 : 4)));
      void'(link_word(END_A, make_hit(END_A, 16, t - 24'd100, variant < 2 ? 4 : 50)));
      links_wait();
      #200.0;
      done_at = next_posedge(END_A, $realtime + 100.0);
      fork
        send_at(END_A, make_hit(END_A, 15, t - 24'd100, variant < 2 ? 60 : 3), done_at);
        send_at(END_B, make_hit(END_B, 16, t + 24'd100, variant < 2 ? 3 : 60),
                next_posedge(END_B, done_at - 4.0 + 2.0 * (variant % 2)));
      join
      links_wait();
      #800.0;
    end

    // clusters of two and three, with ghosts at the sides
    send_event('{33, 32, 34}, '{120, 60, 50}, timestamp_at($realtime), '{10, -20, 30});
    send_event('{36, 37, 35}, '{100, 10, 70}, timestamp_at($realtime), '{400, -400, 0});
    send_event('{44, 43}, '{70, 70}, timestamp_at($realtime), '{100, -100});
    send_event('{46, 47}, '{50, 90}, timestamp_at($realtime), '{-1, 3});
    send_event('{1, 0, 2}, '{90, 80, 85}, timestamp_at($realtime), '{7, 8, 9});
    send_event('{62, 63}, '{40, 100}, timestamp_at($realtime), '{-999, 999});

    // equal side charges above the seed's, so the older side gives position and time
    send_event('{34, 35, 33}, '{40, 60, 60}, timestamp_at($realtime), '{0, 300, -300});
    send_event('{37, 36, 38}, '{40, 60, 60}, timestamp_at($realtime), '{0, -300, 300});

    // centroids that fall on half a quarter strip round up
    for (int trial = 0; trial < 3; trial++) begin
      /*verilator unroll_disable*/
      half_centroid_charges(2, charges);
      send_event('{30 + trial, 31 + trial}, charges, timestamp_at($realtime), '{20, -20});
      half_centroid_charges(3, charges);
      send_event('{35, 34, 36}, '{charges[1], charges[0], charges[2]}, timestamp_at($realtime), '{0, 0, 0});
    end

    // neighbour time and ghost threshold limits
    t = timestamp_at($realtime);
    send_event('{30, 31}, '{80, 60}, t, '{0, 0});
    strips = '{32, 33};
    charges = '{80, 60};
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      pair_words(strips[i], t + 24'(i * 1000) + 24'd50000, 0, charges[i], word_a, word_b);
      void'(link_word(END_A, word_a));
      void'(link_word(END_B, word_b));
    end
    links_wait();
    #800.0;
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      pair_words(strips[i] + 4, t + 24'(i * 1001) + 24'd90000, 0, charges[i], word_a, word_b);
      void'(link_word(END_A, word_a));
      void'(link_word(END_B, word_b));
    end
    links_wait();
    #800.0;
    send_event('{31, 30}, '{80, 20}, timestamp_at($realtime), '{0, 0});
    send_event('{34, 33}, '{80, 19}, timestamp_at($realtime), '{0, 0});

    // ghost thresholds above one half, with the neighbour at the limit and just past it
    foreach (high_ghosts[i]) begin
      for (int trial = 0; trial < 4; trial++) begin
        /*verilator unroll_disable*/
        ghost_charge = random_range(4, 60);
        limit = (ghost_charge * 256) / int'(high_ghosts[i]);
        near_charge = limit + (trial % 2);
        if (near_charge > 126)
          near_charge = 126;
        send_event('{high_strips[i], high_strips[i] + 1}, '{ghost_charge, near_charge}, timestamp_at($realtime), '{0, 0});
      end
    end

    // positions that saturate, and odd time differences
    send_event('{60}, '{60}, timestamp_at($realtime), '{1000});
    send_event('{60}, '{60}, timestamp_at($realtime), '{-1000});
    send_event('{60}, '{61}, timestamp_at($realtime), '{-7});
    send_event('{60}, '{62}, timestamp_at($realtime), '{3});

    // unequal records at the two ends: the completing end's record counts
    for (int order = 0; order < 4; order++) begin
      /*verilator unroll_disable*/
      t = timestamp_at($realtime);
      if (order % 2 == 0)
        void'(link_word(END_A, make_hit(END_A, 50, t - 24'd200, 15)));
      else
        void'(link_word(END_B, make_hit(END_B, 50, t + 24'd300, 15)));
      links_wait();
      #200.0;
      if (order < 2) begin
        void'(link_word(END_A, make_hit(END_A, 51, t, 50)));
        void'(link_word(END_B, make_hit(END_B, 51, t + 24'd40, 50)));
      end
      if (order % 2 == 0)
        void'(link_word(END_B, make_hit(END_B, 50, t + 24'd300, 15)));
      else
        void'(link_word(END_A, make_hit(END_A, 50, t - 24'd200, 15)));
      links_wait();
      #800.0;
    end
    settle();

    // a wider window
    set_window(16'd2000, 16'd10000);
    settle();
    send_event('{12}, '{50}, timestamp_at($realtime), '{1500});
    send_event('{14}, '{50}, timestamp_at($realtime), '{-2000});
    t = timestamp_at($realtime);
    void'(link_word(END_A, make_hit(END_A, 17, t, 40)));
    link_wait(END_A);
    #200.0;
    void'(link_word(END_B, make_hit(END_B, 17, t + 24'd2001, 40)));
    link_wait(END_B);
    #200.0;
    void'(link_word(END_A, make_hit(END_A, 17, t + 24'd2500, 40)));
    set_window(16'd1000, 16'd10000);
    settle();
    read_counters();
    settle();
  endtask

  // neighbour times at the window's edges, in every place of the hold line
  // Two results on adjacent strips, the second inside the window by k (time WINDOW - k before or after
  // the first) or outside it by k + 1, for k from 0 to 610 in steps that grow, so that the two times
  // and the window's ends first differ at every bit position of the comparison; the first result
  // leaves the hold line first and looks for the second among its neighbours. A lone result on a far
  // strip comes first in about half of the trials, so that the second result lands in even and odd
  // places alike, and the trials go round the 32 places of the hold line many times for each window.
  // The base time takes random low bits.
  task automatic test_window_edges();
    int windows [2] = '{1000, 12345};
    int steps [15] = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 377, 610};
    int k;
    int dt;
    int first;
    bit [23:0] t;
    bit [47:0] word_a;
    bit [47:0] word_b;

    setup_strips(0, 63);
    for (int s = 20; s < 24; s++) begin
      /*verilator unroll_disable*/
      write_fixed_record(s, END_A, 16'h1000, 8'h40);
      write_fixed_record(s, END_B, 16'h1000, 8'h40);
    end
    write_fixed_record(5, END_A, 16'h1000, 8'h40);
    write_fixed_record(5, END_B, 16'h1000, 8'h40);
    foreach (windows[w]) begin
      set_window(16'(windows[w]), 16'd10000);
      settle();
      for (int trial = 0; trial < 480; trial++) begin
        /*verilator unroll_disable*/
        t = timestamp_at($realtime) + 24'(random_range(0, 100000));
        k = steps[trial % 15];
        case ((trial / 15) % 4)
          0: dt = -(windows[w] - k);
          1: dt = windows[w] - k;
          2: dt = -(windows[w] + 1 + k);
          default: dt = windows[w] + 1 + k;
        endcase
        first = 20 + 2 * (trial % 2);
        if (random_value() % 2 == 0) begin
          pair_words(5, t, 0, 60, word_a, word_b);
          void'(link_word(END_A, word_a));
          void'(link_word(END_B, word_b));
          links_wait();
          #200.0;
        end
        pair_words(first, t, 0, 60, word_a, word_b);
        void'(link_word(END_A, word_a));
        void'(link_word(END_B, word_b));
        links_wait();
        #200.0;
        pair_words(first + 1, t + 24'(dt), 0, 60, word_a, word_b);
        void'(link_word(END_A, word_a));
        void'(link_word(END_B, word_b));
        links_wait();
        #800.0;
      end
      settle();
    end
    read_counters();
    settle();
  endtask

  // retirement of heads

  // An earlier hit from end B follows the latest one, whose time has bit 14 set. Two heads that arrive
  // later but older than the horizon must then be retired, or the partner behind them is lost. The
  // latest hit stays in the lane's first strip, so the engine must turn to the other strips.
  task automatic horizon_case(int first, bit [23:0] t);
    bit [23:0] times [6];
    int ends [6];
    int strips [6];
    times = '{t + 24'd12000, t + 24'd5000, t, t + 24'd10, t + 24'd6000, t + 24'd6100};
    ends = '{END_A, END_B, END_A, END_A, END_A, END_B};
    strips = '{first, first + 6, first + 4, first + 4, first + 4, first + 4};
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      if (i == 5)
        #1000.0;
      void'(link_word(ends[i], make_hit(ends[i], strips[i], times[i], random_range(20, 60))));
      link_wait(ends[i]);
      #100.0;
    end
  endtask

  task automatic test_retire();
    bit [23:0] t;
    int noise;
    int partner_first;
    int noisy_end;
    int quiet_end;
    bit [23:0] noise_times [$];
    real start;

    setup_strips(32, 47);
    set_window(16'd1000, 16'd10000);
    settle();

    // three old heads ahead of the partner
    for (int variant = 0; variant < 2; variant++) begin
      /*verilator unroll_disable*/
      for (int i = 3; i >= 1; i--) begin
        /*verilator unroll_disable*/
        void'(link_word(END_A, make_hit(END_A, 37, timestamp_at($realtime), 20 + i)));
        link_wait(END_A);
        #1000.0;
      end
      t = timestamp_at($realtime);
      if (variant == 0) begin
        void'(link_word(END_A, make_hit(END_A, 37, t, 40)));
        link_wait(END_A);
        #500.0;
        void'(link_word(END_B, make_hit(END_B, 37, t + 24'd200, 41)));
      end else begin
        send_close(END_A, make_hit(END_A, 37, t, 40), END_B, make_hit(END_B, 37, t + 24'd200, 41), 0);
      end
      links_wait();
      #2000.0;
    end
    settle();

    // the horizon follows the later bus time, and every strip of the lane gets its turn
    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      setup_strips(16 * lane, 16 * lane + 6);
      settle();
      t = timestamp_at($realtime);
      if (((t + 24'd12000) & 24'h004000) == 24'h0)
        t = t + 24'h004000;
      horizon_case(16 * lane, t);
      settle();
    end

    // a noisy end: unpaired hits inside the horizon ahead of partners
    for (int trial = 0; trial < 30; trial++) begin
      /*verilator unroll_disable*/
      noisy_end = (trial % 5 == 4) ? END_B : END_A;
      quiet_end = 1 - noisy_end;
      noise = random_range(0, 3);
      partner_first = (random_value() % 6 == 0);
      start = $realtime;
      t = timestamp_at(start + 180.0 * (noise + 3));
      noise_times.delete();
      for (int i = 0; i < noise; i++)
        noise_times.push_back(t - 24'(random_range(1500, 10500)));
      if (partner_first) begin
        void'(link_word(noisy_end, make_hit(noisy_end, 37, t, random_range(20, 60))));
        link_idle(noisy_end, 12);
      end
      foreach (noise_times[i]) begin
        void'(link_word(noisy_end, make_hit(noisy_end, 37, noise_times[i], random_range(5, 60))));
        link_idle(noisy_end, 12);
      end
      if (!partner_first) begin
        void'(link_word(noisy_end, make_hit(noisy_end, 37, t, random_range(20, 60))));
        link_idle(noisy_end, 12);
      end
      link_wait(noisy_end);
      #120.0;
      void'(link_word(quiet_end, make_hit(quiet_end, 37, t + 24'(random_range(-600, 600)), random_range(20, 60))));
      link_wait(quiet_end);
      #700.0;
    end
    settle();
    read_counters();
    settle();
  endtask

  // epochs, idle lanes and the time wrap

  task automatic test_epoch();
    bit [23:0] idle_time;
    bit [23:0] epoch_time;
    bit [23:0] t;
    bit [23:0] mean;
    int diff;
    real mark;
    real start;
    word_list_t words_a;
    word_list_t words_b;
    bit [47:0] word_a;
    bit [47:0] word_b;

    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    // the 24-bit time wraps 215 us after the mark
    mark = $realtime + 100.0;
    timestamp_base = (64'd1 << 24) - (longint'((mark + 215000.0) * 100.0) % (64'd1 << 24));
    wait_until(mark);

    // one entry each in lanes 0 and 1, a last end-B hit in lane 2, then no hit anywhere, so that
    // the horizon reloads and only the epoch can retire these entries
    idle_time = timestamp_at($realtime);
    epoch_time = idle_time + 24'd5000;
    void'(link_word(END_A, make_hit(END_A, 5, idle_time, 30)));
    void'(link_word(END_A, make_hit(END_A, 20, epoch_time, 30)));
    void'(link_word(END_B, make_hit(END_B, 40, idle_time + 24'd9000, 30)));
    settle();

    // lane 1 after more than 8,192 cycles, with a nearly equal time
    wait_until(mark + 72000.0);
    void'(link_word(END_B, make_hit(END_B, 20, epoch_time + 24'd200, 30)));
    link_wait(END_B);
    #500.0;
    void'(link_word(END_A, make_hit(END_A, 20, epoch_time + 24'd300, 31)));
    settle();

    // lane 2 event after a quiet period of more than 4,096 cycles, end B first, then one end A first
    wait_until(mark + 108000.0);
    t = timestamp_at($realtime);
    void'(link_word(END_B, make_hit(END_B, 40, t, 30)));
    link_wait(END_B);
    #200.0;
    void'(link_word(END_A, make_hit(END_A, 40, t - 24'd300, 32)));
    links_wait();
    #2000.0;
    t = timestamp_at($realtime);
    void'(link_word(END_A, make_hit(END_A, 40, t, 30)));
    link_wait(END_A);
    #200.0;
    void'(link_word(END_B, make_hit(END_B, 40, t + 24'd250, 32)));
    settle();

    // lane 0 after 170 us, where the epoch of an entry never retired would look current again
    wait_until(mark + 170000.0);
    void'(link_word(END_B, make_hit(END_B, 5, idle_time + 24'd300, 30)));
    link_wait(END_B);
    #500.0;
    void'(link_word(END_A, make_hit(END_A, 5, idle_time + 24'd400, 33)));
    settle();

    // lane 3: three unpaired hits 10 us apart, then an event 10 us later
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      wait_until(mark + 172000.0 + 10000.0 * i);
      void'(link_word(END_A, make_hit(END_A, 55, timestamp_at($realtime), 25 + i)));
    end
    wait_until(mark + 202000.0);
    t = timestamp_at($realtime);
    send_close(END_A, make_hit(END_A, 55, t, 40), END_B, make_hit(END_B, 55, t + 24'd300, 45), 0);
    settle();

    // pairs across the time wrap, two of them with their hits on both sides of it
    start = mark + 215000.0 - 60.0 * 25 + 100.0;
    for (int k = 0; k < 50; k++) begin
      /*verilator unroll_disable*/
      mean = timestamp_at(start + 60.0 * k - 100.0);
      diff = random_range(-900, 900);
      if (k == 25) begin
        mean = 24'd50;
        diff = 400;
      end else if (k == 26) begin
        mean = 24'd256;
        diff = -700;
      end
      pair_words((48 + 2 * (k % 3) + 16 * (k % 4)) % 64, mean, diff, random_range(30, 120), word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
    send_streams(words_a, words_b, start);
    settle();
    read_counters();
    settle();
  endtask

  // output stall

  task automatic test_stall();
    bit [47:0] reset_word;
    bit [47:0] word_a;
    bit [47:0] word_b;
    bit [23:0] t_preload_a;
    bit [23:0] t_preload_b;
    bit [23:0] t;
    int b_strip [16];
    int overflow_a [$];
    int overflow_kind [$];
    int overflow_b [$];
    int hits_sent [2];
    int hits_taken [2];
    int reads_sent;
    int reads_answered;
    int reserved_sent;
    bit [15:0] drop_a;
    bit [15:0] drop_b;
    bit [15:0] drop_other;
    bit [15:0] bad_type;
    bit [15:0] kept [4];
    real released;
    bit zero_seen;
    int strips [5];
    int charges [5];
    int diffs [5];

    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    // stall held across a transmitter reset
    tx_stall = 1'b1;
    #100.0;
    for (int i = 0; i < 3; i++)
      reg_read(12'h002);
    link_wait(END_A);
    #400.0;
    model.all_pending_optional();
    reset_word = {2'b11, 2'b00, 12'h001, 16'h0004, next_tag, 8'h00};
    reg_write(12'h001, 16'h0004);
    model.status_mask = 16'hFFF7;
    reg_read(12'h004);
    link_wait(END_A);
    tx_lenient = 1;
    reset_answer = reset_word;
    reset_answer_pending = 1;
    #3000.0;
    model.status_mask = 16'hFFFF;
    tx_stall = 1'b0;
    settle();

    // the output queue fills with answers while partners wait in the pending queues; every time
    // lies within the margin of the event's, because the horizon is fed by all lanes
    tx_stall = 1'b1;
    #100.0;
    for (int i = 0; i < 480; i++)
      reg_read(12'(i % 4 == 3 ? 2 : i % 4));
    link_wait(END_A);
    t = timestamp_at($realtime + 1900.0);
    t_preload_a = t + 24'd2000;
    t_preload_b = t + 24'd5000;
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      b_strip[i] = (i < 8) ? 2 * i : 32 + 2 * (i - 8);
      void'(link_word(END_A, make_hit(END_A, b_strip[i], t_preload_a + 24'(100 * i), 40)));
    end
    for (int j = 0; j < 8; j++)
      void'(link_word(END_B, make_hit(END_B, 49 + 2 * j, t_preload_b + 24'(100 * j), 40)));
    for (int i = 0; i < 24; i++)
      reg_read(12'h000);
    links_wait();
    #200.0;

    // an event in flight when the queue is full: a ghost beside strip 20 and a three-strip cluster
    strips = '{20, 21, 25, 24, 26};
    charges = '{110, 8, 100, 70, 60};
    diffs = '{100, -200, 50, -50, 0};
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      pair_words(strips[i], t + 24'(10 * i), diffs[i], charges[i], word_a, word_b);
      void'(link_word(END_A, word_a));
      void'(link_word(END_B, word_b));
    end

    // overflow words, seen afterwards only through their answers, pairs and the counters
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      overflow_a.push_back(config_packet(2'b11, {3'b000, 1'b1, 6'(40 + i), 2'b10}, 16'h0000));
      overflow_kind.push_back(1);
      model.count(DROP_OTHER, 0);
      if (i == 0)
        uncertain_index[END_A] = overflow_a[0];
    end
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      overflow_b.push_back(link_word(END_B, make_hit(END_B, b_strip[i], t_preload_a + 24'(100 * i + 100), 40)));
      model.count(DROP_HIT_B, 0);
      if (i == 0)
        uncertain_index[END_B] = overflow_b[0];
      if (i % 2 == 0) begin
        overflow_a.push_back(link_word(END_A, make_hit(END_A, 49 + i, t_preload_b + 24'(100 * (i / 2) - 100), 40)));
        overflow_kind.push_back(0);
        model.count(DROP_HIT_A, 0);
      end else if (i % 4 == 1) begin
        overflow_a.push_back(config_packet(2'b11, {3'b000, 1'b1, 6'(56 + i / 4), 2'b11}, 16'h0000));
        overflow_kind.push_back(1);
        model.count(DROP_OTHER, 0);
      end else begin
        overflow_a.push_back(link_word(END_A, {2'b10, 46'h155}));
        overflow_kind.push_back(2);
        model.count(DROP_OTHER, 0);
      end
    end
    links_wait();
    #3000.0;
    released = $realtime;
    tx_stall = 1'b0;
    settle(3000.0);
    uncertain_index[END_A] = 32'h7FFF_FFFF;
    uncertain_index[END_B] = 32'h7FFF_FFFF;

    // each FIFO keeps a prefix of what was sent to it, and every lost word is counted by type
    hits_sent[END_B] = 16;
    hits_taken[END_B] = 0;
    zero_seen = 0;
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      if (cluster_seen(b_strip[i], t_preload_a + 24'(100 * i + 50), released - 40000.0)) begin
        hits_taken[END_B]++;
        if (zero_seen)
          fail("link B kept a word after dropping an earlier one");
      end else
        zero_seen = 1;
    end
    hits_sent[END_A] = 0;
    hits_taken[END_A] = 0;
    reads_sent = 0;
    reads_answered = 0;
    reserved_sent = 0;
    foreach (overflow_a[i]) begin
      if (overflow_kind[i] == 0) begin
        hits_sent[END_A]++;
        if (cluster_seen(49 + 2 * hits_sent[END_A] - 2, t_preload_b + 24'(100 * (hits_sent[END_A] - 1) - 50), released - 40000.0))
          hits_taken[END_A]++;
      end else if (overflow_kind[i] == 1) begin
        reads_sent++;
        if (answer_seen(word_value[overflow_a[i]][15:8], word_value[overflow_a[i]][43:32], released - 40000.0))
          reads_answered++;
      end else
        reserved_sent++;
    end
    $display("overflow: link A kept %0d of %0d hits and %0d of %0d reads, link B kept %0d of %0d hits",
             hits_taken[END_A], hits_sent[END_A], reads_answered, reads_sent, hits_taken[END_B], hits_sent[END_B]);

    read_register(12'h010, drop_a);
    read_register(12'h011, drop_b);
    read_register(12'h012, drop_other);
    read_register(12'h014, bad_type);
    if (drop_a != hits_sent[END_A] - hits_taken[END_A])
      fail($sformatf("DROP_HIT_A is %0d, %0d hits were lost", drop_a, hits_sent[END_A] - hits_taken[END_A]));
    if (drop_b != hits_sent[END_B] - hits_taken[END_B])
      fail($sformatf("DROP_HIT_B is %0d, %0d hits were lost", drop_b, hits_sent[END_B] - hits_taken[END_B]));
    if (int'(drop_other) + int'(bad_type) != reads_sent - reads_answered + reserved_sent)
      fail($sformatf("DROP_OTHER %0d and BAD_TYPE %0d do not account for %0d lost reads and %0d reserved words",
                     drop_other, bad_type, reads_sent - reads_answered, reserved_sent));
    if (drop_a == 0 || drop_b == 0 || drop_other == 0)
      fail("the stall did not fill both receive FIFOs");
    if (hits_taken[END_B] > 10)
      fail($sformatf("link B kept %0d words behind a blocked scheduler", hits_taken[END_B]));

    // writes with a bad check field clear no counter
    for (int i = 0; i < COUNTERS; i++) begin
      /*verilator unroll_disable*/
      reset_word = config_word(2'b00, 12'h010 + 12'(i), 16'h0000, next_tag);
      void'(link_word(END_A, {reset_word[47:8], ~reset_word[7:0]}));
    end
    links_wait();
    read_register(12'h010, kept[0]);
    read_register(12'h011, kept[1]);
    read_register(12'h012, kept[2]);
    read_register(12'h014, kept[3]);
    if (kept[0] != drop_a || kept[1] != drop_b || kept[2] != drop_other || kept[3] != bad_type)
      fail($sformatf("writes with a bad check field changed the drop counters to %p", kept));
    settle();
    read_counters();
    settle();
    clear_counters();
    read_counters();
    settle();
  endtask

  // pairs that wait in both receive FIFOs behind a stalled output link

  function automatic string counter_name(int index);
    case (index)
      DROP_HIT_A: return "DROP_HIT_A";
      DROP_HIT_B: return "DROP_HIT_B";
      DROP_OTHER: return "DROP_OTHER";
      BAD_CHECK: return "BAD_CHECK";
      BAD_TYPE: return "BAD_TYPE";
      FRAMING: return "FRAMING";
      PAIRS: return "PAIRS";
      OVERFLOW: return "OVERFLOW";
      SEARCH_LIMIT: return "SEARCH_LIMIT";
      GHOSTS: return "GHOSTS";
      default: return "CLUSTERS";
    endcase
  endfunction

  task automatic expect_counter(int index, int expected);
    bit [15:0] value;
    read_register(12'h010 + 12'(index), value);
    if (value != expected)
      fail($sformatf("%s is %0d, expected %0d", counter_name(index), value, expected));
  endtask

  task automatic stall_pairs_trial(int reads, int release_cycles);
    word_list_t words_a;
    word_list_t words_b;
    bit [23:0] t;
    int first;
    int clusters;
    real start;
    real last_done;
    real released;

    tx_stall = 1'b1;
    #100.0;
    for (int i = 0; i < reads; i++)
      reg_read(12'h000);
    link_wait(END_A);

    // one pair in each word slot, two strips in each lane
    start = $realtime + 20.0;
    t = timestamp_at(start);
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      words_a.push_back(make_hit(END_A, 8 * i, t + 24'(6000 * i), random_range(20, 60)));
      words_b.push_back(make_hit(END_B, 8 * i, t + 24'(6000 * i + 10), random_range(20, 60)));
    end
    first = word_value.size();
    send_streams(words_a, words_b, start);
    links_wait();
    last_done = 0.0;
    for (int i = first; i < word_value.size(); i++)
      if (word_done[i] > last_done)
        last_done = word_done[i];
    wait_until(last_done + release_cycles * clk_period);
    released = $realtime;
    tx_stall = 1'b0;

    // the answers leave first, then the clusters
    #1000.0;
    while ($realtime - last_tx_activity < 800.0)
      #100.0;
    clusters = 0;
    foreach (cluster_archive[i])
      if (cluster_archive[i].at > released)
        clusters++;
    $display("stall released %0d cycles after the last hit, behind %0d answers: %0d cluster words", release_cycles,
             reads, clusters);
    if (clusters != 8)
      fail($sformatf("%0d of 8 pairs came out after the stall (%0d answers queued, released after %0d cycles)",
                     clusters, reads, release_cycles));
    settle();

    // PAIRS and CLUSTERS go last, each behind a settle, because a wrong answer holds up the model's list
    // of expected answers until the next settle
    for (int i = 0; i < COUNTERS; i++)
      if (i != PAIRS && i != CLUSTERS)
        expect_counter(i, 0);
    expect_counter(PAIRS, 8);
    settle();
    expect_counter(CLUSTERS, 8);
    settle();
    clear_counters();
    settle();
  endtask

  task automatic test_stall_pairs();
    for (int s = 0; s < 64; s += 8) begin
      /*verilator unroll_disable*/
      write_fixed_record(s, END_A, 16'h1000, 8'h40);
      write_fixed_record(s, END_B, 16'h1000, 8'h40);
    end
    set_window(16'h03E8, 16'h2710);
    settle();

    // both ends of the ranges, then two draws from the seed
    stall_pairs_trial(505, 20);
    stall_pairs_trial(510, 220);
    for (int trial = 0; trial < 2; trial++)
      stall_pairs_trial(random_range(505, 510), random_range(20, 220));
  endtask

  // a later head taken beside an earlier one

  // End A brings five unpaired hits ahead of A1 and end B brings B1, the partner of A1, then B2 far
  // later. B1 or B2 taken ahead of A1 moves the horizon past the entry that A1 needs, and the retire
  // engine removes it with no counter. In variant 1 a reserved word and in variant 2 a read of WINDOW
  // takes the place of the second hit on link A.
  task automatic later_head_trial(int variant, int reads, int release_cycles);
    word_list_t words_a;
    word_list_t words_b;
    bit [23:0] t;
    int first;
    int clusters;
    bit paired;
    real start;
    real last_done;
    real released;

    frame_flush();
    tx_stall = 1'b1;
    #100.0;
    for (int i = 0; i < reads; i++)
      reg_read(12'h000);
    link_wait(END_A);

    start = $realtime + 20.0;
    t = timestamp_at(start);
    words_a.push_back(make_hit(END_A, 32, t, 20));
    if (variant == 1) begin
      words_a.push_back({2'b11, 46'(random_value())});
    end else if (variant == 2) begin
      words_a.push_back(config_word(2'b01, 12'h002, 16'h0000, next_tag));
      next_tag++;
    end
    for (int strip = 33; strip <= (variant == 0 ? 36 : 35); strip++)
      words_a.push_back(make_hit(END_A, strip, t + 24'(1000 * (strip - 32)), 20));
    words_a.push_back(make_hit(END_A, 0, t + 24'd6000, 20));
    for (int i = 0; i < 5; i++)
      words_b.push_back(IDLE_SLOT);
    words_b.push_back(make_hit(END_B, 0, t + 24'd6010, 20));
    words_b.push_back(make_hit(END_B, 48, t + 24'd40000, 20));

    first = word_value.size();
    send_streams(words_a, words_b, start);
    links_wait();
    last_done = 0.0;
    for (int i = first; i < word_value.size(); i++)
      if (word_done[i] > last_done)
        last_done = word_done[i];
    wait_until(last_done + release_cycles * clk_period);
    released = $realtime;
    tx_stall = 1'b0;

    #1000.0;
    while ($realtime - last_tx_activity < 800.0)
      #100.0;
    clusters = 0;
    foreach (cluster_archive[i])
      if (cluster_archive[i].at > released)
        clusters++;
    paired = cluster_seen(0, t + 24'd6005, released);
    $display("later head variant %0d: stall released %0d cycles after the last word, behind %0d answers: %0d cluster words",
             variant, release_cycles, reads, clusters);
    if (!paired)
      fail($sformatf("variant %0d lost the pair of strip 0 at %h (%0d answers queued, released after %0d cycles)",
                     variant, t + 24'd6005, reads, release_cycles));
    if (clusters != 1)
      fail($sformatf("variant %0d gave %0d cluster words after the stall, expected 1", variant, clusters));
    settle();

    for (int i = 0; i < COUNTERS; i++)
      if (i != PAIRS && i != CLUSTERS)
        expect_counter(i, (i == BAD_TYPE && variant == 1) ? 1 : 0);
    expect_counter(PAIRS, 1);
    settle();
    expect_counter(CLUSTERS, 1);
    settle();
    clear_counters();
    settle();
  endtask

  task automatic later_head_cases(int variant);
    int strips [7] = '{0, 32, 33, 34, 35, 36, 48};
    for (int i = 0; i < 7; i++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 2; e++) begin
        /*verilator unroll_disable*/
        for (int f = 0; f < 4; f++)
          cal_write(e, strips[i], f, f == 2 ? 16'h1000 : 16'h0000);
      end
    end
    set_window(16'h03E8, 16'h2710);
    clear_counters();
    settle();

    later_head_trial(variant, 505, 20);
    later_head_trial(variant, 510, 220);
    for (int trial = 0; trial < 3; trial++)
      later_head_trial(variant, random_range(505, 510), random_range(20, 220));
  endtask

  task automatic test_later_head();
    later_head_cases(0);
  endtask

  task automatic test_later_head_reserved();
    later_head_cases(1);
  endtask

  task automatic test_later_head_read();
    later_head_cases(2);
  endtask

  task automatic check_slow_core();
    real period;
    @(posedge clk);
    period = $realtime;
    @(posedge clk);
    period = $realtime - period;
    $display("core clock period %0.3f ns", period);
    if (period < 24.75 || period > 25.25)
      fail($sformatf("core clock period is %0.3f ns, this case needs +period_ns=25", period));
  endtask

  // core clock at 40 MHz, slower than the links, so that the receive FIFOs overflow

  task automatic test_slow_core();
    word_list_t words_a;
    word_list_t words_b;
    bit [47:0] word_a;
    bit [47:0] word_b;
    bit [15:0] dropped [2];
    bit [15:0] pairs;
    real start;
    int sent;
    int first;
    int clusters;
    int lost;
    int total_sent;
    int total_pairs;
    int total_dropped;

    check_slow_core();

    // A calibration write keeps the configuration unit busy for about five core cycles, longer than a
    // word slot at 40 MHz, so the writes are spaced to keep FIFO A from overflowing.
    for (int s = 0; s < 64; s++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 2; e++) begin
        /*verilator unroll_disable*/
        for (int f = 0; f < 4; f++) begin
          /*verilator unroll_disable*/
          cal_write(e, s, f, f == 2 ? 16'h1000 : (f == 3 ? 16'h3C40 : 16'h0000));
          link_idle(END_A, 12);
        end
      end
    end
    settle();

    sent = 400;
    total_sent = 0;
    total_pairs = 0;
    total_dropped = 0;
    for (int burst = 0; burst < 16; burst++) begin
      /*verilator unroll_disable*/
      words_a.delete();
      words_b.delete();
      start = $realtime + 200.0;
      for (int k = 0; k < sent; k++) begin
        /*verilator unroll_disable*/
        pair_words(random_range(0, 63), timestamp_at(start + 60.0 * k - 100.0), random_range(-800, 800),
                   random_range(30, 120), word_a, word_b);
        words_a.push_back(word_a);
        words_b.push_back(word_b);
        model.count(DROP_HIT_A, 0);
        model.count(DROP_HIT_B, 0);
      end

      // the model cannot tell which hits the FIFOs drop, so every pair of the burst is optional to it
      first = word_value.size();
      uncertain_index[END_A] = first;
      uncertain_index[END_B] = first;
      send_streams(words_a, words_b, start);
      links_wait();
      uncertain_index[END_A] = 32'h7FFF_FFFF;
      uncertain_index[END_B] = 32'h7FFF_FFFF;
      settle(2000.0);

      // pairs out and drops of this burst alone
      clusters = 0;
      foreach (cluster_archive[i])
        if (cluster_archive[i].at > start)
          clusters += cluster_archive[i].w[45:44];
      read_register(12'h010, dropped[END_A]);
      read_register(12'h011, dropped[END_B]);
      read_register(12'h016, pairs);
      reg_write(12'h010, 16'h0000);
      reg_write(12'h011, 16'h0000);
      reg_write(12'h016, 16'h0000);
      settle();

      lost = sent - pairs - dropped[END_A] - dropped[END_B];
      $display("burst %0d: %0d pairs sent, %0d out in %0d cluster words, %0d + %0d hits dropped, %0d lost", burst,
               sent, pairs, clusters, dropped[END_A], dropped[END_B], lost > 0 ? lost : 0);
      if (lost > 0)
        fail($sformatf("burst %0d lost %0d of %0d pairs beyond the counted drops (%0d pairs out, %0d hits dropped)",
                       burst, lost, sent, pairs, dropped[END_A] + dropped[END_B]));
      if (clusters != pairs)
        fail($sformatf("burst %0d: %0d pairs in cluster words, PAIRS %0d", burst, clusters, pairs));
      total_sent += sent;
      total_pairs += pairs;
      total_dropped += dropped[END_A] + dropped[END_B];
    end
    $display("slow core: %0d pairs sent, %0d out, %0d hits dropped", total_sent, total_pairs, total_dropped);
  endtask

  // time order of the two heads when an end-A hit waits behind a calibration read

  // Strip first is in one lane and the next two strips in the next lane. The end-B hit of strip first
  // waits behind the earlier end-A hit, which waits for the read, and loses the lane to it. The end-A
  // hit of strip first + 1 must then wait for the end-B hit, so that both results enter the hold line in
  // the same cycle, in lane order, and strip first starts the cluster. Taken a cycle early, strip
  // first + 1 would start one three-strip cluster instead.
  task automatic config_order_trial(int first, bit [23:0] t, real b_delay);
    bit [47:0] read_word;
    real read_done;
    real start;
    int charge;
    int sizes [$];
    int centroids [$];
    string seen;

    $display("config order: strips %0d to %0d, time %h, end-B hit %0.1f ns after the read", first, first + 2, t,
             b_delay);
    start = $realtime;
    charge = random_range(20, 60);
    void'(link_word(END_B, make_hit(END_B, first + 1, t + 24'd95, charge)));
    link_wait(END_B);
    #200.0;

    read_word = config_word(2'b11, {3'b000, 1'b0, 6'(first), 2'd0}, 16'h0000, next_tag);
    next_tag++;
    read_done = next_posedge(END_A, $realtime + 100.0);
    fork
      begin
        send_at(END_A, read_word, read_done);
        void'(link_word(END_A, make_hit(END_A, first, t, charge)));
        void'(link_word(END_A, make_hit(END_A, first + 1, t + 24'd100, charge)));
        void'(link_word(END_A, make_hit(END_A, first + 2, t + 24'd110, charge)));
      end
      begin
        send_at(END_B, make_hit(END_B, first, t + 24'd5, charge), read_done + b_delay);
        void'(link_word(END_B, make_hit(END_B, first + 2, t + 24'd105, charge)));
      end
    join

    // results stay 64 ticks (1.6 us at 40 MHz) in the hold line
    settle(3000.0);

    // cluster words of this trial
    seen = "";
    foreach (cluster_archive[i]) begin
      if (cluster_archive[i].at > start) begin
        sizes.push_back(cluster_archive[i].w[45:44]);
        centroids.push_back(cluster_archive[i].w[43:36]);
        seen = {seen, $sformatf(" (%s)", describe_cluster(cluster_archive[i].w))};
      end
    end
    if (sizes.size() != 2 || sizes[0] != 2 || centroids[0] != 4 * first + 2 || sizes[1] != 1
        || centroids[1] != 4 * first + 8)
      fail($sformatf("strips %0d to %0d gave%s, expected size 2 centroid %0d.50 then size 1 centroid %0d", first,
                     first + 2, sizes.size() == 0 ? " no cluster word" : seen, first, first + 2));

    for (int i = 0; i < COUNTERS; i++)
      if (i != PAIRS && i != CLUSTERS)
        expect_counter(i, 0);
    expect_counter(PAIRS, 3);
    settle();
    expect_counter(CLUSTERS, 2);
    settle();
    clear_counters();
    settle();
  endtask

  task automatic test_config_order();
    int first;

    check_slow_core();
    for (int lane = 0; lane < 3; lane++) begin
      /*verilator unroll_disable*/
      for (int s = 16 * lane + 15; s <= 16 * lane + 17; s++) begin
        /*verilator unroll_disable*/
        for (int e = 0; e < 2; e++) begin
          /*verilator unroll_disable*/
          write_fixed_record(s, e, 16'h1000, 8'h00);
          link_idle(END_A, 48);
        end
      end
    end
    set_window(16'h03E8, 16'h2710);
    settle();

    // The end-B hit of strip first is sent 70 to 100 ns after the read, between the first two end-A hits.
    // The model pairs hits in the order of their last bytes, and it agrees with the chip only in this span.
    for (int trial = 0; trial < 5; trial++) begin
      /*verilator unroll_disable*/
      first = 16 * (trial < 3 ? trial : random_range(0, 2)) + 15;
      config_order_trial(first, timestamp_at($realtime) + 24'(random_range(0, 100000)),
                         real'(random_range(70, 100)));
    end
  endtask

  // receive link resets at every byte phase

  function automatic bit [23:0] framed_time(int trial, int slot);
    return {1'b1, 7'(trial), 1'b1, 4'(slot), 3'b000, 1'b1, 7'(random_value())};
  endfunction

  task automatic link_reset_trial(int reset_end, int byte_phase, int trial);
    int other;
    int strips [12];
    bit [47:0] words [12];
    bit [23:0] raw;
    bit [23:0] corrected;
    int charge;
    real control_done;
    real start;
    int control;
    bit taken [12];
    int lost;
    int runs;
    bit [47:0] control_word;
    bit [23:0] pair_time [12];

    other = 1 - reset_end;
    frame_flush();
    for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/
      strips[k] = 2 * k + (trial % 2) + 24 * (k / 8);
      raw = framed_time(trial, k);
      charge = 32 + (random_value() % 32);
      words[k] = hit_word(strips[k], raw, {6'(charge), 2'(random_value())}, 8'h80 | 8'(random_value()));
      corrected = model.corrected_time(reset_end, strips[k], raw, 6'(charge));
      void'(link_word(other, make_hit(other, strips[k], corrected - 24'd200, random_range(20, 60))));
      pair_time[k] = (reset_end == END_B) ? corrected - 24'd100 : corrected - 24'd200 + 24'd100;
    end
    link_wait(other);
    #300.0;

    control_word = config_word(2'b00, 12'h001, reset_end == END_A ? 16'h0001 : 16'h0002, next_tag);
    next_tag++;
    start = next_posedge(reset_end, $realtime + 100.0);
    if (reset_end == END_B) begin
      fork
        begin
          wait_until(start + 10.0 * byte_phase);
          for (int k = 0; k < 12; k++)
            void'(link_word(END_B, words[k]));
        end
        begin
          wait_until(next_posedge(END_A, start + 130.0) - 60.0);
          control = link_word(END_A, control_word);
        end
      join
    end else begin
      wait_until(start);
      control = link_word(END_A, control_word);
      link_idle(END_A, byte_phase);
      for (int k = 0; k < 12; k++)
        void'(link_word(END_A, words[k]));
    end
    while (word_done[control] < 0.0)
      #10.0;
    control_done = word_done[control];
    uncertain_from[reset_end] = control_done - 20.0;
    uncertain_to[reset_end] = control_done + 250.0;
    links_wait();
    settle();
    uncertain_from[reset_end] = 0.0;
    uncertain_to[reset_end] = 0.0;

    lost = 0;
    runs = 0;
    for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/
      taken[k] = cluster_seen(strips[k], pair_time[k], control_done - 2000.0);
      if (!taken[k]) begin
        lost++;
        if (k == 0 || taken[k - 1])
          runs++;
      end
    end
    $display("link %s reset at byte phase %0d: %0d words lost", reset_end == END_A ? "A" : "B", byte_phase, lost);
    if (lost < 1 || lost > 4 || runs != 1)
      fail($sformatf("link %0d reset phase %0d lost %0d words in %0d runs", reset_end, byte_phase, lost, runs));
  endtask

  task automatic test_link_reset();
    setup_strips(0, 47);
    set_window(16'd1000, 16'd60000);
    settle();
    for (int trial = 0; trial < 12; trial++)
      link_reset_trial(trial < 6 ? END_B : END_A, trial % 6, trial);
    settle();
    read_counters();
    settle();
  endtask

  // resets in mid-traffic

  function automatic void traffic(int slots, real start, int first_slot, ref word_list_t words_a, ref word_list_t words_b);
    bit [47:0] word_a;
    bit [47:0] word_b;
    int strip;
    for (int k = 0; k < slots; k++) begin
      /*verilator unroll_disable*/
      strip = (7 * (first_slot + k)) % 64;
      pair_words(strip, timestamp_at(start + 60.0 * k - 100.0), random_range(-700, 700), random_range(30, 120), word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
  endfunction

  task automatic test_resets();
    word_list_t words_a;
    word_list_t words_b;
    real start;
    real release_at;
    real first_edge [2];
    int index;
    bit [23:0] t;
    bit saw_low;
    bit saw_high;
    real sync_at;
    bit [47:0] reset_word;

    setup_strips(0, 63);
    set_window(16'd1200, 16'd12000);
    settle();

    // chip reset in mid-traffic, and words whose first byte comes at the first edge after it
    start = $realtime + 100.0;
    traffic(20, start, 0, words_a, words_b);
    send_streams(words_a, words_b, start);
    words_a.delete();
    words_b.delete();
    wait_until(start + 600.0);
    rst_n = 1'b0;
    tx_lenient = 1;
    link_ignore[END_A] = 1;
    link_ignore[END_B] = 1;
    model.chip_reset();
    #40.0;
    if (status !== 2'b00)
      fail("status not low during reset");
    links_wait();
    release_at = next_posedge(END_A, $realtime + 100.0) + 3.3;
    for (int e = 0; e < 2; e++)
      first_edge[e] = next_posedge(e, release_at + 0.01) + 20.0;
    if (verbose)
      $display("reset released at %0.1f ns, first edges %0.1f ns and %0.1f ns", release_at, first_edge[END_A],
               first_edge[END_B]);
    fork
      begin
        wait_until(release_at);
        if (tx_frame !== 1'b0 || tx_data !== 8'h00)
          fail("tx_frame or tx_data not low during reset");
        rst_n = 1'b1;
        #1.0;
        link_ignore[END_A] = 0;
        link_ignore[END_B] = 0;
      end
      begin
        wait_until(first_edge[END_A] - 40.0);
        for (int i = 0; i < 3; i++)
          link_raw(END_A, 1'b0, 8'hC0 | 8'(random_value()));
        index = config_packet(2'b01, 12'h002, 16'h0000);
        reg_read(12'h003);
        read_counters();
      end
      begin
        wait_until(first_edge[END_B] - 40.0);
        for (int i = 0; i < 3; i++)
          link_raw(END_B, 1'b0, 8'hC0 | 8'(random_value()));
        t = timestamp_at($realtime);
        void'(link_word(END_B, make_hit(END_B, 30, t, 40)));
      end
    join
    #100.0;
    tx_lenient = 0;
    tx_bytes = 0;
    link_wait(END_B);
    #300.0;
    void'(link_word(END_A, make_hit(END_A, 30, t + 24'd300, 40)));
    links_wait();
    if (word_first[index] < first_edge[END_A] - 0.01 || word_first[index] > first_edge[END_A] + 0.01)
      fail($sformatf("the read after the reset starts at %0.2f ns, the first edge after the release is %0.2f ns",
                     word_first[index], first_edge[END_A]));
    settle();
    set_window(16'd1000, 16'd12000);
    settle();

    // each link reset alone in mid-traffic, with a read right behind the write
    for (int e = 0; e < 3; e++) begin
      /*verilator unroll_disable*/
      start = $realtime + 100.0;
      traffic(30, start, 20 + 30 * e, words_a, words_b);
      words_a[12] = config_word(2'b00, 12'h001, 16'(1 << e), next_tag);
      reset_word = {2'b11, 2'b00, 12'h001, 16'(1 << e), next_tag, 8'h00};
      next_tag++;
      words_a[13] = config_word(2'b01, 12'h004, 16'h0000, next_tag);
      next_tag++;
      fork
        send_streams(words_a, words_b, start);
        begin
          wait_until(start + 60.0 * 12 - 20.0);
          model.status_mask = 16'hFFF1;
          if (e < 2) begin
            uncertain_from[e] = start + 60.0 * 13 - 40.0;
            uncertain_to[e] = start + 60.0 * 13 + 250.0;
          end else begin
            model.results_uncertain_before($realtime - 200.0);
            model.all_pending_optional();
            tx_lenient = 1;
            reset_answer = reset_word;
            reset_answer_pending = 1;
          end
        end
      join
      words_a.delete();
      words_b.delete();
      settle();
      model.status_mask = 16'hFFFF;
      uncertain_from[e % 2] = 0.0;
      uncertain_to[e % 2] = 0.0;
      reg_read(12'h004);
      settle();
    end

    // frame_sync in mid-traffic: one hit in the pipeline across it, two pairs right after it
    start = $realtime + 100.0;
    traffic(8, start, 5, words_a, words_b);
    t = timestamp_at(start + 60.0 * 11);
    for (int s = 50; s < 53; s++)
      words_a.push_back(make_hit(END_A, s, t - 24'(300 - 100 * (s - 50)), 40));
    words_b.push_back(IDLE_SLOT);
    words_b.push_back(IDLE_SLOT);
    words_b.push_back(IDLE_SLOT);
    words_a.push_back(IDLE_SLOT);
    words_a.push_back(IDLE_SLOT);
    words_b.push_back(make_hit(END_B, 50, t, 40));
    words_b.push_back(IDLE_SLOT);
    words_a.push_back(make_hit(END_A, 51, t + 24'd600, 41));
    words_b.push_back(make_hit(END_B, 51, t + 24'd100, 42));
    words_a.push_back(make_hit(END_A, 52, t + 24'd700, 43));
    words_b.push_back(make_hit(END_B, 52, t + 24'd200, 44));
    traffic(10, start + 60.0 * 15, 25, words_a, words_b);
    sync_at = next_posedge(END_B, start) + 60.0 * 13 + 0.4;
    saw_low = 0;
    saw_high = 0;
    fork
      send_streams(words_a, words_b, start);
      begin
        wait_until(sync_at);
        frame_sync = 1'b1;
        model.flush();
        for (int c = 0; c < 80; c++) begin
          /*verilator unroll_disable*/
          @(posedge clk);
          if (c == 4)
            frame_sync = 1'b0;
          if (status[0] === 1'b0)
            saw_low = 1;
          if (saw_low && status[0] === 1'b1)
            saw_high = 1;
        end
      end
    join
    words_a.delete();
    words_b.delete();
    if (!saw_low || !saw_high)
      fail("status[0] did not drop and return around the frame flush");
    settle();

    // receiver B held in reset while its clock is stopped
    rx_run[END_B] = 0;
    #100.0;
    reg_write(12'h001, 16'h0002);
    link_wait(END_A);
    #200.0;
    model.status_value = 16'h0004;
    reg_read(12'h004);
    link_wait(END_A);
    #300.0;
    model.status_value = 16'h0000;
    rx_run[END_B] = 1;
    #300.0;
    reg_read(12'h004);
    settle();

    // transmitter held in reset while tx_clk is stopped
    tx_run = 0;
    #100.0;
    reset_word = {2'b11, 2'b00, 12'h001, 16'h0004, next_tag, 8'h00};
    reg_write(12'h001, 16'h0004);
    link_wait(END_A);
    tx_lenient = 1;
    reset_answer = reset_word;
    reset_answer_pending = 1;
    #200.0;
    model.status_value = 16'h0008;
    reg_read(12'h004);
    link_wait(END_A);
    #300.0;
    model.status_value = 16'h0000;
    tx_run = 1;
    #500.0;
    reg_read(12'h004);
    settle();
    read_counters();
    settle();
  endtask

  // test mode, with every link clock taken from clk

  task automatic test_test_mode();
    word_list_t words_a;
    word_list_t words_b;
    real start;
    int k;
    int size;

    // the receivers leave reset with rst_n, so a word that starts on the next edge is taken
    rst_n = 1'b0;
    model.chip_reset();
    #100.0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    reg_read(12'h000);
    void'(link_word(END_B, {2'b11, 46'h0123_4567_89AB}));
    settle();
    reg_read(12'h014);
    settle();

    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    start = $realtime + 100.0;
    k = 0;
    while (k < 150) begin
      size = random_range(1, 3);
      if (k + size > 150)
        size = 150 - k;
      plan_event(size, timestamp_at(start + 50.0 * k - 100.0), 1000, words_a, words_b);
      k += size;
    end
    send_streams(words_a, words_b, start);
    settle();

    // the reset pulses of CONTROL are blocked, so no word around them is lost
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      /*verilator unroll_disable*/
      words_a.delete();
      words_b.delete();
      start = $realtime + 100.0;
      traffic(30, start, 10 * bit_index, words_a, words_b);
      words_a[12] = config_word(2'b00, 12'h001, 16'(1 << bit_index), next_tag);
      next_tag++;
      words_a[13] = config_word(2'b01, 12'h004, 16'h0000, next_tag);
      next_tag++;
      send_streams(words_a, words_b, start);
      settle();
    end
    read_counters();
    settle();
  endtask

  // retirement in lane 0, whose strips are local strips 0 to 15

  task automatic send_hit(int e, int strip, bit [23:0] t, int charge, real gap = 100.0);
    void'(link_word(e, make_hit(e, strip, t, charge)));
    link_wait(e);
    #(gap);
  endtask

  // two old heads and a later hit of the same end, whose time retires both before the partner comes
  task automatic own_hit_case(int e, int strip);
    bit [23:0] t;
    frame_flush();
    t = timestamp_at($realtime);
    send_hit(e, strip, t - 24'd20000, random_range(10, 60));
    send_hit(e, strip, t - 24'd19900, random_range(10, 60));
    send_hit(e, strip, t, random_range(20, 60), 300.0);
    send_hit(1 - e, strip, t + 24'd100, random_range(20, 60), 300.0);
  endtask

  // an old entry pushed behind a live one of another strip; only the old one is retired
  task automatic other_strip_case(int e, int live_strip, int old_strip);
    bit [23:0] t;
    frame_flush();
    t = timestamp_at($realtime);
    send_hit(e, live_strip, t, random_range(20, 60));
    send_hit(e, old_strip, t - 24'd20000, random_range(20, 60), 300.0);
    send_hit(1 - e, live_strip, t + 24'd100, random_range(20, 60));
    send_hit(1 - e, old_strip, t - 24'd19950, random_range(20, 60), 300.0);
  endtask

  // ten entries, of which the oldest leaves the horizon when the tenth arrives
  task automatic deep_queue_case(int e, int strip);
    bit [23:0] t;
    bit [23:0] times [10];
    frame_flush();
    t = timestamp_at($realtime);
    times[0] = t;
    for (int i = 1; i < 9; i++)
      times[i] = t + 24'(2000 + 100 * (i - 1));
    times[9] = t + 24'd11500;
    foreach (times[i])
      void'(link_word(e, make_hit(e, strip, times[i], random_range(10, 60))));
    link_wait(e);
    #300.0;
    for (int i = 1; i < 10; i++)
      void'(link_word(1 - e, make_hit(1 - e, strip, times[i] + 24'd50, random_range(10, 60))));
    link_wait(1 - e);
    #300.0;
  endtask

  task automatic test_retire_order();
    setup_strips(0, 15);
    set_window(16'd1000, 16'd10000);
    settle();

    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      own_hit_case(e, 12);
      own_hit_case(e, 15);
      own_hit_case(e, 6);
    end
    settle();

    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      other_strip_case(e, 5, 1);
      other_strip_case(e, 14, 10);
      other_strip_case(e, 9, 13);
      other_strip_case(e, 0, 11);
    end
    settle();

    deep_queue_case(END_B, 9);
    deep_queue_case(END_A, 3);
    frame_flush();
    settle();
    read_counters();
    settle();
  endtask

  // a hit behind the latest time after a quiet period just short of 4,096 cycles is compared, not
  // reloaded, so it is retired before its partner; an entry of another strip keeps the lane busy
  task automatic quiet_case(int quiet_cycles);
    bit [23:0] t;
    real kept_at;
    frame_flush();
    t = timestamp_at($realtime);
    kept_at = next_posedge(END_A, $realtime + 100.0);
    send_at(END_A, make_hit(END_A, 2, t, 40), kept_at);
    send_at(END_A, make_hit(END_A, 3, t - 24'd30000, 30), next_posedge(END_A, kept_at + quiet_cycles * clk_period));
    link_wait(END_A);
    #100.0;
    void'(link_word(END_B, make_hit(END_B, 3, t - 24'd29900, 31)));
    void'(link_word(END_B, make_hit(END_B, 2, t + 24'd100, 41)));
    link_wait(END_B);
    #300.0;
    frame_flush();
  endtask

  task automatic test_quiet_horizon();
    setup_strips(0, 15);
    set_window(16'd1000, 16'd10000);
    settle();

    // 4,030 cycles stay short of the limit by more than the jitter of the link crossing
    quiet_case(1000);
    quiet_case(4030);
    settle();
    read_counters();
    settle();
  endtask

  // chip reset while an end-A hit of lane 0 is on its way in, at offsets across a few core cycles;
  // the hit is lost with the pending queues, so its partner after the reset finds nothing, and each
  // trial settles so that a wrong cluster word would leave before the next reset
  task automatic test_reset_in_flight();
    localparam real RESET_OFFSET_NS = 66.0;
    bit [23:0] t;
    real sent_at;
    real reset_at;

    setup_strips(0, 15);
    settle();

    // the hit is in lane 0's input register from about 62 to 75 ns after its last byte, so the
    // resets step through 52 to 79 ns
    for (int trial = 0; trial < 24; trial++) begin
      /*verilator unroll_disable*/
      t = timestamp_at($realtime);
      sent_at = next_posedge(END_A, $realtime + 100.0);
      reset_at = sent_at + RESET_OFFSET_NS + 1.2 * (trial - 12);
      send_at(END_A, make_hit(END_A, 7, t, 40), sent_at);
      wait_until(reset_at);
      rst_n = 1'b0;
      tx_lenient = 1;
      link_ignore[END_A] = 1;
      link_ignore[END_B] = 1;
      model.chip_reset();
      #60.0;
      rst_n = 1'b1;
      #100.0;
      link_ignore[END_A] = 0;
      link_ignore[END_B] = 0;
      tx_lenient = 0;
      tx_bytes = 0;
      send_hit(END_B, 7, t + 24'd100, 41, 300.0);
      frame_flush();
      settle();
    end
    read_counters();
    settle();
  endtask

  // old heads on a lane's first strip while its last strip holds the latest entry, which the retire
  // engine finds live in every round, so each round must still come back to the first strip
  task automatic first_strip_case(int e, int lane);
    bit [23:0] t;
    int first;
    first = 16 * lane;
    frame_flush();
    t = timestamp_at($realtime);
    send_hit(e, first + 15, t + 24'd12000, random_range(20, 60));
    send_hit(e, first, t, random_range(10, 60));
    send_hit(e, first, t + 24'd10, random_range(10, 60));
    send_hit(e, first, t + 24'd6000, random_range(20, 60), 1000.0);
    send_hit(1 - e, first, t + 24'd6100, random_range(20, 60), 300.0);
  endtask

  task automatic test_retire_wrap();
    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    for (int lane = 0; lane < 4; lane++) begin
      /*verilator unroll_disable*/
      for (int e = 0; e < 2; e++)
        first_strip_case(e, lane);
    end
    frame_flush();
    settle();
    read_counters();
    settle();
  endtask

  // Lane 0's strip 9 holds in end e's queue a head, two old entries and a partner. A hit of the
  // other end takes the head and holds the strip up to its cycle 7. A hit of end e on strip 4 enters
  // the lane five or six cycles after it and moves the horizon past both old entries. The engine reads
  // the first one in the cycle after the strip's block, which the hit of end e leaves free since it
  // reads only the other queue, and retires it. The partner comes eight or nine cycles after the
  // first hit, so its search retires the second old entry and still finds the pair.
  task automatic free_cycle_case(int e, int step);
    bit [23:0] t;
    real first_at;
    real horizon_at;
    frame_flush();
    t = timestamp_at($realtime);
    send_hit(e, 9, t, random_range(20, 60));
    send_hit(e, 9, t - 24'd5000, random_range(10, 60));
    send_hit(e, 9, t - 24'd4900, random_range(10, 60));
    send_hit(e, 9, t + 24'd100, random_range(20, 60), 300.0);

    // each step moves the words by a fifth of a core cycle against the clock edges
    @(posedge clk);
    first_at = next_posedge(1 - e, $realtime + 100.0 + 10.0 * step);
    horizon_at = next_posedge(e, first_at + 5.0 * clk_period + 0.3);
    if (horizon_at > first_at + 6.0 * clk_period - 0.3)
      fail($sformatf("link phases leave no edge 5 to 6 core cycles after %0.1f ns", first_at));
    fork
      begin
        send_at(1 - e, make_hit(1 - e, 9, t + 24'd50, random_range(20, 60)), first_at);
        send_at(1 - e, make_hit(1 - e, 9, t + 24'd200, random_range(20, 60)), first_at + 70.0);
      end
      send_at(e, make_hit(e, 4, t + 24'd6300, random_range(20, 60)), horizon_at);
    join
    links_wait();
    #300.0;
  endtask

  task automatic test_free_cycle();
    setup_strips(0, 15);
    set_window(16'd1000, 16'd10000);
    settle();

    for (int e = 0; e < 2; e++) begin
      /*verilator unroll_disable*/
      for (int step = 0; step < 5; step++)
        free_cycle_case(e, step);
    end
    frame_flush();
    settle();
    read_counters();
    settle();
  endtask

  // The hold line has 32 places. A result on strip 42 leaves when the place of a neighbour 30 results
  // older, which left the line long before, is the next but one to fill. The new result would be a
  // ghost of the old one, so it must still give its own cluster word. A trial has 31 results, which
  // moves the old result's place back by one, so 32 trials put it in every place of the line.
  task automatic line_reuse_case(int old_strip, int new_strip);
    word_list_t words_a;
    word_list_t words_b;
    bit [47:0] word_a;
    bit [47:0] word_b;
    bit [23:0] t;

    t = timestamp_at($realtime);
    pair_words(old_strip, t, 100, 120, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    for (int i = 0; i < 29; i++) begin
      /*verilator unroll_disable*/
      pair_words(2 * (i % 15), t + 24'(40 * i), random_range(-500, 500), random_range(40, 100), word_a, word_b);
      words_a.push_back(word_a);
      words_b.push_back(word_b);
    end
    pair_words(new_strip, t + 24'd100, -100, 10, word_a, word_b);
    words_a.push_back(word_a);
    words_b.push_back(word_b);
    send_streams(words_a, words_b, $realtime + 20.0);
    settle();
  endtask

  task automatic test_line_reuse();
    setup_strips(0, 63);
    for (int e = 0; e < 2; e++)
      write_fixed_record(42, e, 16'h1000, 8'h40);
    set_window(16'd1000, 16'd10000);
    settle();

    for (int trial = 0; trial < 32; trial++)
      line_reuse_case(trial % 2 == 0 ? 41 : 43, 42);
    read_counters();
    settle();
  endtask

  // transmitter resets in a stream of clusters

  // the flags of a transmitter reset, set when the first byte of its write is on the link
  task automatic expect_tx_reset(int index, bit [7:0] tag);
    while (word_first[index] < 0.0)
      #2.0;
    if (reset_answer_pending)
      fail("the answer to the previous transmitter reset has not come");
    model.results_uncertain_before($realtime - 200.0);
    model.all_pending_optional();
    tx_lenient = 1;
    reset_answer = {2'b11, 2'b00, 12'h001, 16'h0004, tag, 8'h00};
    reset_answer_pending = 1;
  endtask

  // Both ends complete pairs on strips that are no neighbours, end A in lanes 0 and 1 and end B in
  // lanes 2 and 3. The first reset holds hits back in both FIFOs, so that they are taken together
  // after it and their results leave the hold line on consecutive ticks. The second reset comes
  // delay_bytes link bytes later and stops the tick while those clusters move towards the output.
  task automatic pause_trial(int delay_bytes);
    int strips_a [6] = '{0, 16, 2, 18, 4, 20};
    int strips_b [6] = '{32, 48, 34, 50, 36, 52};
    bit [23:0] t;
    bit [7:0] tags [2];
    int resets [2];
    real start;

    // partners in the pending queues
    frame_flush();
    t = timestamp_at($realtime);
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      void'(link_word(END_B, make_hit(END_B, strips_a[i], t + 24'(200 * i), random_range(20, 60))));
      void'(link_word(END_A, make_hit(END_A, strips_b[i], t + 24'(200 * i), random_range(20, 60))));
    end
    links_wait();
    #300.0;

    // both links at the full rate, the resets on link A
    start = $realtime + 20.0;
    fork
      begin
        wait_until(next_posedge(END_A, start));
        for (int i = 0; i < 6; i++) begin
          /*verilator unroll_disable*/
          if (i == 2) begin
            tags[0] = next_tag;
            resets[0] = config_packet(2'b00, 12'h001, 16'h0004);
          end
          void'(link_word(END_A, make_hit(END_A, strips_a[i], t + 24'(200 * i + 40), random_range(20, 60))));
        end
        link_idle(END_A, delay_bytes);
        tags[1] = next_tag;
        resets[1] = config_packet(2'b00, 12'h001, 16'h0004);
        expect_tx_reset(resets[0], tags[0]);
        expect_tx_reset(resets[1], tags[1]);
      end
      begin
        wait_until(next_posedge(END_B, start));
        for (int i = 0; i < 6; i++)
          void'(link_word(END_B, make_hit(END_B, strips_b[i], t + 24'(200 * i + 40), random_range(20, 60))));
      end
    join
    settle();
  endtask

  task automatic test_cluster_pause();
    setup_strips(0, 63);
    set_window(16'd1000, 16'd10000);
    settle();

    // the second reset comes 560 to 800 ns after the first, around the time those results leave
    for (int delay = 26; delay <= 50; delay++)
      pause_trial(delay);
    read_counters();
    settle();
  endtask

  // Each task is inlined into the process that calls it (Verilator), so with every test called from one
  // process the bench compiled to one C++ function of 1.4 million lines, most of its build time. Each
  // test therefore runs in a process of its own, which run_one starts and waits for; a process that
  // ends a test loops back to its wait before the caller resumes.
  event test_go;
  int test_selected;
  bit test_finished;

`define TULLY_TEST_PROCESS(CODE, TASK) \
  initial forever begin \
    @(test_go); \
    if (test_selected == CODE) begin \
      TASK(); \
      test_finished = 1; \
    end \
  end

  `TULLY_TEST_PROCESS(1, test_workload)
  `TULLY_TEST_PROCESS(2, test_registers)
  `TULLY_TEST_PROCESS(3, test_same_strip)
  `TULLY_TEST_PROCESS(4, test_ghosts)
  `TULLY_TEST_PROCESS(5, test_window_edges)
  `TULLY_TEST_PROCESS(6, test_retire)
  `TULLY_TEST_PROCESS(7, test_retire_order)
  `TULLY_TEST_PROCESS(8, test_epoch)
  `TULLY_TEST_PROCESS(9, test_quiet_horizon)
  `TULLY_TEST_PROCESS(10, test_stall)
  `TULLY_TEST_PROCESS(11, test_link_reset)
  `TULLY_TEST_PROCESS(12, test_resets)
  `TULLY_TEST_PROCESS(13, test_reset_in_flight)
  `TULLY_TEST_PROCESS(14, test_mixed)
  `TULLY_TEST_PROCESS(15, test_test_mode)
  `TULLY_TEST_PROCESS(16, test_retire_wrap)
  `TULLY_TEST_PROCESS(17, test_line_reuse)
  `TULLY_TEST_PROCESS(18, test_cluster_pause)
  `TULLY_TEST_PROCESS(19, test_free_cycle)
  `TULLY_TEST_PROCESS(20, test_stall_pairs)
  `TULLY_TEST_PROCESS(21, test_slow_core)
  `TULLY_TEST_PROCESS(22, test_config_order)
  `TULLY_TEST_PROCESS(23, test_later_head)
  `TULLY_TEST_PROCESS(24, test_later_head_reserved)
  `TULLY_TEST_PROCESS(25, test_later_head_read)

  task automatic run_one(string name);
    int code;
    case (name)
      "workload": code = 1;
      "registers": code = 2;
      "same_strip": code = 3;
      "ghosts": code = 4;
      "window_edges": code = 5;
      "retire": code = 6;
      "retire_order": code = 7;
      "epoch": code = 8;
      "quiet_horizon": code = 9;
      "stall": code = 10;
      "link_reset": code = 11;
      "resets": code = 12;
      "reset_in_flight": code = 13;
      "mixed": code = 14;
      "test_mode": code = 15;
      "retire_wrap": code = 16;
      "line_reuse": code = 17;
      "cluster_pause": code = 18;
      "free_cycle": code = 19;
      "stall_pairs": code = 20;
      "slow_core": code = 21;
      "config_order": code = 22;
      "later_head": code = 23;
      "later_head_reserved": code = 24;
      "later_head_read": code = 25;
      default: code = 0;
    endcase
    if (code == 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_selected = code;
    test_finished = 0;
    -> test_go;
    wait (test_finished);
  endtask

  // a run may name several tests, separated by commas, which run in that order
  task automatic run_test();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      /*verilator unroll_disable*/
      if (i == test_name.len() || test_name[i] == ",") begin
        run_one(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask
