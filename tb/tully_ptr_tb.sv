`timescale 1ns/1ps

module tully_ptr_tb;

`include "tully_model.svh"

  real clk_period;
  real phase [2];
  real tx_phase;

  logic       clk;
  logic       rst_n = 1'b1;
  logic       frame_sync;
  logic       test_mode;
  logic       scan_en;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;
  logic       rx_a_clk;
  logic       rx_a_frame;
  logic [7:0] rx_a_data;
  logic       rx_b_clk;
  logic       rx_b_frame;
  logic [7:0] rx_b_data;
  logic       tx_clk;
  wire        tx_clk_out;
  wire        tx_frame;
  wire  [7:0] tx_data;
  logic       tx_stall;
  wire  [1:0] status;

  tully_ptr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .frame_sync (frame_sync),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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
    .tx_stall   (tx_stall),
    .status     (status)
  );

  tully_model model;
  string test_name;
  int seed;
  longint timestamp_base;
  real watchdog_ns;
  bit [31:0] rng_state;

  int errors;
  bit verbose;
  string first_error;
  bit tb_ready;

  // random numbers

  function automatic int unsigned random_value();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_value() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == 200) begin
      $display("too many errors, first: %s", first_error);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [23:0] timestamp_at(real t);
    longint value;
    value = longint'(t * 100.0) + timestamp_base;
    return value[23:0];
  endfunction

  // clocks

  bit rx_run [2];
  bit tx_run;
  bit clocks_follow_core;

  // the clocks start after the settings block has read the plusargs
  initial begin
    clk = 1'b0;
    #0.1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rx_a_clk = 1'b0;
    #0.1;
    while (clocks_follow_core) begin
      @(clk);
      rx_a_clk = clk;
    end
    #(phase[0] - 0.1);
    forever begin
      if (rx_run[0])
        rx_a_clk = 1'b1;
      #5.0;
      rx_a_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    rx_b_clk = 1'b0;
    #0.1;
    while (clocks_follow_core) begin
      @(clk);
      rx_b_clk = clk;
    end
    #(phase[1] - 0.1);
    forever begin
      if (rx_run[1])
        rx_b_clk = 1'b1;
      #5.0;
      rx_b_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    tx_clk = 1'b0;
    #0.1;
    while (clocks_follow_core) begin
      @(clk);
      tx_clk = clk;
    end
    #(tx_phase - 0.1);
    forever begin
      if (tx_run)
        tx_clk = 1'b1;
      #5.0;
      tx_clk = 1'b0;
      #5.0;
    end
  end

  function automatic real next_posedge(int e, real t);
    real k;
    k = $ceil((t - phase[e]) / 10.0 - 1.0e-6);
    return phase[e] + 10.0 * k;
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // receive link drivers

  bit [8:0] link_bytes [2][$];
  int link_marks [2][$];
  int pending_mark [2];
  bit link_ignore [2];

  // words that a reset or a full FIFO may have lost
  real uncertain_from [2];
  real uncertain_to [2];
  int uncertain_index [2];

  bit [47:0] word_value [$];
  int word_end [$];
  bit word_model [$];
  real word_first [$];
  real word_done [$];

  function automatic int link_word(int e, bit [47:0] w);
    int index;
    index = word_value.size();
    word_value.push_back(w);
    word_end.push_back(e);
    word_model.push_back(1'b1);
    word_first.push_back(-1.0);
    word_done.push_back(-1.0);
    for (int i = 5; i >= 0; i--) begin
      link_bytes[e].push_back({i == 5, w[8 * i +: 8]});
      link_marks[e].push_back(i == 5 ? 2 * index : (i == 0 ? 2 * index + 1 : -1));
    end
    return index;
  endfunction

  function automatic void link_raw(int e, bit frame, bit [7:0] data);
    link_bytes[e].push_back({frame, data});
    link_marks[e].push_back(-1);
  endfunction

  function automatic void link_idle(int e, int n);
    for (int i = 0; i < n; i++)
      link_raw(e, 1'b0, 8'(random_value()));
  endfunction

  task automatic drive_link(int e);
    bit [8:0] b;
    int mark;
    if (link_bytes[e].size() > 0) begin
      b = link_bytes[e].pop_front();
      mark = link_marks[e].pop_front();
    end else begin
      b = {1'b0, 8'(random_value())};
      mark = -1;
    end
    if (e == END_A) begin
      rx_a_frame = b[8];
      rx_a_data = b[7:0];
    end else begin
      rx_b_frame = b[8];
      rx_b_data = b[7:0];
    end
    pending_mark[e] = mark;
  endtask

  task automatic sample_link(int e);
    int mark;
    int index;
    mark = pending_mark[e];
    if (mark < 0)
      return;
    pending_mark[e] = -1;
    index = mark / 2;
    if (mark % 2 == 0) begin
      word_first[index] = $realtime;
    end else begin
      word_done[index] = $realtime;
      if (verbose)
        $display("%0.1f ns: link %s delivered %h", $realtime, e == END_A ? "A" : "B", word_value[index]);
      model.uncertain[e] = index >= uncertain_index[e]
                           || (word_done[index] > uncertain_from[e] && word_first[index] < uncertain_to[e]);
      if (word_model[index] && !link_ignore[e])
        model.on_word(e, word_value[index], $realtime);
      model.uncertain[e] = 0;
    end
  endtask

  always @(negedge rx_a_clk) drive_link(END_A);
  always @(negedge rx_b_clk) drive_link(END_B);
  always @(posedge rx_a_clk) sample_link(END_A);
  always @(posedge rx_b_clk) sample_link(END_B);

  task automatic link_wait(int e);
    while (link_bytes[e].size() != 0)
      #10.0;
    #12.0;
  endtask

  task automatic links_wait();
    fork
      link_wait(END_A);
      link_wait(END_B);
    join
  endtask

  // the word's last byte is sampled at the first rising edge at or after done_at
  task automatic send_at(int e, bit [47:0] w, real done_at);
    real last_edge;
    last_edge = next_posedge(e, done_at);
    if ($realtime > last_edge - 60.0)
      fail($sformatf("send_at on link %0d is late for %0.1f ns", e, done_at));
    wait_until(last_edge - 60.0);
    if (link_bytes[e].size() != 0)
      fail($sformatf("send_at on link %0d finds the link busy", e));
    void'(link_word(e, w));
  endtask

  // configuration packets

  bit [7:0] next_tag;

  function automatic int config_packet(bit [1:0] op, bit [11:0] address, bit [15:0] data);
    int index;
    index = link_word(END_A, config_word(op, address, data, next_tag));
    next_tag++;
    return index;
  endfunction

  function automatic void reg_write(bit [11:0] address, bit [15:0] data);
    void'(config_packet(2'b00, address, data));
  endfunction

  function automatic void reg_read(bit [11:0] address);
    void'(config_packet(2'b01, address, 16'h0000));
  endfunction

  function automatic void cal_write(int e, int strip, int field, bit [15:0] data);
    void'(config_packet(2'b10, {3'b000, 1'(e), 6'(strip), 2'(field)}, data));
  endfunction

  function automatic void cal_read(int e, int strip, int field);
    void'(config_packet(2'b11, {3'b000, 1'(e), 6'(strip), 2'(field)}, 16'h0000));
  endfunction

  // transmit monitor

  typedef struct {
    bit [47:0] w;
    real at;
    bit lenient;
    bit early;
  } got_word_t;

  got_word_t got_clusters [$];
  got_word_t cluster_archive [$];
  got_word_t answer_log [$];

  bit tx_lenient;
  int tx_bytes;
  bit [47:0] tx_word;
  real tx_last_rise;
  real stall_rise;
  int stall_starts;
  real last_tx_activity;
  bit reset_answer_pending;
  bit [47:0] reset_answer;
  int words_received;
  int answers_checked;
  int clusters_checked;

  always @(posedge tx_clk)
    tx_last_rise = $realtime;

  always @(posedge tx_stall) begin
    stall_rise = $realtime;
    stall_starts = 0;
  end

  always @(tx_frame or tx_data) begin
    if (tb_ready && !tx_lenient && $realtime != tx_last_rise)
      fail("tx_frame or tx_data changed away from a rising edge of tx_clk");
  end

  always @(tx_clk) begin
    #0.2;
    if (tb_ready && tx_clk_out !== ~tx_clk)
      fail("tx_clk_out is not tx_clk inverted");
  end

  always @(posedge tx_clk_out) begin
    if (tb_ready)
      tx_sample();
  end

  task automatic tx_sample();
    if (tx_frame === 1'b1) begin
      if (tx_bytes > 0 && !tx_lenient)
        fail($sformatf("transmit word cut short after %0d bytes", tx_bytes));
      if (tx_stall === 1'b1) begin
        stall_starts++;
        if (tx_last_rise > stall_rise + 30.5 || stall_starts > 1)
          fail("a word started while tx_stall was held");
      end
      tx_word = {40'h0, tx_data};
      tx_bytes = 1;
      last_tx_activity = $realtime;
    end else if (tx_frame === 1'b0) begin
      if (tx_bytes > 0) begin
        if ($isunknown(tx_data))
          fail("tx_data unknown inside a word");
        tx_word = {tx_word[39:0], tx_data};
        tx_bytes++;
        last_tx_activity = $realtime;
        if (tx_bytes == 6) begin
          tx_bytes = 0;
          dispatch(tx_word);
        end
      end else if (tx_data !== 8'h00 && !tx_lenient) begin
        fail($sformatf("tx_data %h between words", tx_data));
      end
    end else if (!tx_lenient) begin
      fail("tx_frame unknown");
    end
  endtask

  function automatic void dispatch(bit [47:0] w);
    got_word_t got;
    words_received++;
    if (verbose)
      $display("%0.1f ns: received %h", $realtime, w);
    got.w = w;
    got.at = $realtime;
    got.lenient = tx_lenient;
    got.early = reset_answer_pending;
    case (w[47:46])
      2'b10: begin
        got_clusters.push_back(got);
        cluster_archive.push_back(got);
      end
      2'b11: check_answer(w);
      default: if (!tx_lenient) fail($sformatf("word %h of type %b on the transmit link", w, w[47:46]));
    endcase
  endfunction

  function automatic void check_answer(bit [47:0] w);
    got_word_t got;
    expect_t expected;
    got.w = w;
    got.at = $realtime;
    got.lenient = tx_lenient;
    got.early = 0;
    answer_log.push_back(got);
    while (model.answers.size() > 0) begin
      expected = model.answers[0];
      if ((w & expected.mask) == (expected.w & expected.mask)) begin
        if (expected.learn >= 0 && !model.learn_counter(expected.learn, w[31:16]))
          fail($sformatf("counter 0x%0h reads %0d, outside %0d to %0d", 12'h010 + expected.learn, w[31:16],
                         model.count_low[expected.learn], model.count_high[expected.learn]));
        void'(model.answers.pop_front());
        answers_checked++;
        if (reset_answer_pending && w == reset_answer) begin
          reset_answer_pending = 0;
          tx_lenient = 0;
        end
        return;
      end
      if (!expected.optional)
        break;
      void'(model.answers.pop_front());
    end
    if (!tx_lenient) begin
      if (model.answers.size() > 0)
        fail($sformatf("answer %h, expected %h", w, model.answers[0].w));
      else
        fail($sformatf("answer %h with no packet waiting for one", w));
    end
  endfunction

  function automatic void match_clusters();
    bit taken [$];
    bit found;
    foreach (model.clusters[i])
      taken.push_back(1'b0);
    foreach (got_clusters[i]) begin
      found = 0;
      for (int pass = 0; pass < 2 && !found; pass++) begin
        foreach (model.clusters[j]) begin
          if (taken[j] || model.clusters[j].w != got_clusters[i].w)
            continue;
          if (pass == 0 && (model.clusters[j].optional || got_clusters[i].early))
            continue;
          if (got_clusters[i].early && !model.clusters[j].optional)
            continue;
          taken[j] = 1;
          found = 1;
          clusters_checked++;
          break;
        end
      end
      if (!found && !got_clusters[i].lenient)
        fail($sformatf("unexpected cluster word %h (%s) at %0.1f ns", got_clusters[i].w,
                       describe_cluster(got_clusters[i].w), got_clusters[i].at));
    end
    foreach (model.clusters[j])
      if (!taken[j] && !model.clusters[j].optional)
        fail($sformatf("missing cluster word %h (%s)", model.clusters[j].w, describe_cluster(model.clusters[j].w)));
    got_clusters.delete();
    model.clusters.delete();
  endfunction

  function automatic string describe_cluster(bit [47:0] w);
    return $sformatf("size %0d centroid %0d.%0d position %0d time %h", w[45:44], w[43:36] / 4, 25 * (w[43:36] % 4),
                     $signed({w[35:24], 1'b0}), w[23:0]);
  endfunction

  // status and settling

  bit status_check;

  task automatic check_status_pins();
    if (!status_check)
      return;
    if (status[0] !== 1'b1)
      fail($sformatf("status[0] is %b in operation", status[0]));
    if (model.error_counters_known() && status[1] !== model.error_counters_nonzero())
      fail($sformatf("status[1] is %b, error counters say %b", status[1], model.error_counters_nonzero()));
  endtask

  task automatic settle(real quiet = 1200.0);
    real started;
    real idle_since;
    started = $realtime;
    links_wait();
    idle_since = $realtime;
    while (($realtime - last_tx_activity) < 800.0 || ($realtime - idle_since) < quiet) begin
      #100.0;
      if ($realtime - started > 400000.0) begin
        fail("the transmit link never went quiet");
        break;
      end
    end
    model.finalize();
    match_clusters();
    foreach (model.answers[i])
      if (!model.answers[i].optional)
        fail($sformatf("missing answer %h", model.answers[i].w));
    model.answers.delete();
    if (reset_answer_pending) begin
      fail("the answer to a transmitter reset never came");
      reset_answer_pending = 0;
      tx_lenient = 0;
    end
    check_status_pins();
  endtask

  task automatic read_register(bit [11:0] address, output bit [15:0] value);
    int start;
    bit [7:0] tag;
    real started;
    bit found;
    start = answer_log.size();
    tag = next_tag;
    reg_read(address);
    started = $realtime;
    found = 0;
    value = 16'h0000;
    while (!found) begin
      #50.0;
      for (int i = start; i < answer_log.size(); i++) begin
        if (answer_log[i].w[45:44] == 2'b01 && answer_log[i].w[43:32] == address && answer_log[i].w[15:8] == tag) begin
          value = answer_log[i].w[31:16];
          found = 1;
        end
      end
      if ($realtime - started > 200000.0) begin
        fail($sformatf("no answer to the read of 0x%03h", address));
        break;
      end
    end
  endtask

  // calibration records and hits

  function automatic void random_record(output bit [15:0] record [2][4]);
    bit [15:0] scale;
    bit [15:0] ghost;
    scale = 16'(random_range(16'h0800, 16'h1800));
    ghost = {8'(random_value()), 8'(random_range(8'h20, 8'h60))};
    for (int e = 0; e < 2; e++) begin
      record[e][0] = 16'(random_range(-2000, 2000));
      record[e][1] = 16'(random_range(0, 1500));
      record[e][2] = scale;
      record[e][3] = ghost;
    end
  endfunction

  function automatic void write_record(int strip, bit [15:0] record [2][4]);
    for (int e = 0; e < 2; e++)
      for (int f = 0; f < 4; f++)
        cal_write(e, strip, f, record[e][f]);
  endfunction

  function automatic void setup_strips(int first, int last);
    bit [15:0] record [2][4];
    for (int s = first; s <= last; s++) begin
      random_record(record);
      write_record(s, record);
    end
  endfunction

  function automatic bit [47:0] make_hit(int e, int strip, bit [23:0] corrected, int charge);
    bit [15:0] offset;
    bit [15:0] walk;
    int unsigned product;
    bit [23:0] raw;
    offset = model.cal[e][strip][0];
    walk = model.cal[e][strip][1];
    product = (int'(walk) * (63 - charge)) >> 6;
    raw = corrected + {{8{offset[15]}}, offset} + 24'(product);
    return hit_word(strip, raw, {6'(charge), 2'(random_value())}, 8'(random_value()));
  endfunction

  // frame synchronization

  task automatic frame_flush();
    frame_sync = 1'b1;
    model.flush();
    core_cycles(6);
    frame_sync = 1'b0;
    core_cycles(30);
  endtask

  // reset

  // rst_n falls at time zero with the clocks running, as on a board. It is declared high, so that the
  // fall is an edge in a two-state simulator. From a random start such a simulator can leave the core
  // reset synchronizer released at 0, so no reset edge reaches a register behind a closed clock gate
  // (13 of 24 gate-level items failed, run gatesim_ptr_1). Only in a run started from random values
  // does rst_n fall with test_mode high for 2 ns, so that every asynchronous reset sees the pin's edge.
  task automatic power_on_reset();
    tx_lenient = 1;
    if ($test$plusargs("verilator+rand+reset+2")) begin
      test_mode = 1'b1;
      #1.0;
      rst_n = 1'b0;
      #1.0;
      test_mode = clocks_follow_core;
      #148.0;
    end else begin
      rst_n = 1'b0;
      #150.0;
    end
    if (tx_frame !== 1'b0 || tx_data !== 8'h00)
      fail("tx_frame or tx_data not low during reset");
    if (status !== 2'b00)
      fail("status not low during reset");
    #3.1;
    rst_n = 1'b1;
    #100.0;
    tx_lenient = 0;
    tx_bytes = 0;
    tb_ready = 1;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0)
      rng_state = 32'h1;
    phase[END_A] = 1.3 + 0.7 * (seed % 5);
    phase[END_B] = 6.1 + 0.3 * (seed % 7);
    tx_phase = 3.7;
    rx_run[0] = 1;
    rx_run[1] = 1;
    tx_run = 1;
    clocks_follow_core = test_name == "test_mode";
    timestamp_base = 64'd1000000;
    watchdog_ns = 2000000.0;
    errors = 0;
    tb_ready = 0;
    tx_lenient = 1;
    tx_bytes = 0;
    tx_last_rise = 0.0;
    stall_rise = 0.0;
    stall_starts = 0;
    last_tx_activity = 0.0;
    reset_answer_pending = 0;
    words_received = 0;
    answers_checked = 0;
    clusters_checked = 0;
    status_check = 1;
    next_tag = 8'h00;
    pending_mark[0] = -1;
    pending_mark[1] = -1;
    link_ignore[0] = 0;
    link_ignore[1] = 0;
    for (int e = 0; e < 2; e++) begin
      uncertain_from[e] = 0.0;
      uncertain_to[e] = 0.0;
      uncertain_index[e] = 32'h7FFF_FFFF;
    end
    frame_sync = 1'b0;
    test_mode = clocks_follow_core;
    scan_en = 1'b0;
    scan_in = 2'b00;
    tx_stall = 1'b0;
    rx_a_frame = 1'b0;
    rx_a_data = 8'h00;
    rx_b_frame = 1'b0;
    rx_b_data = 8'h00;
    model = new(clk_period);
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, clk_period);

    power_on_reset();
    run_test();
    settle();
    if (model.notes != 0)
      fail($sformatf("%0d model notes: the stimulus left an outcome open", model.notes));
    $display("%0d words received, %0d answers and %0d cluster words matched, %0d errors", words_received,
             answers_checked, clusters_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("first error: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    $display("watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

`include "tully_tests.svh"

endmodule
