module config_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_word_valid,
  input  logic [47:0] cfg_word,
  output logic        cfg_busy,
  output logic        answer_pending,
  output logic        cal_req,
  output logic        cal_end,
  output logic        cal_write,
  output logic [7:0]  cal_addr,
  output logic [15:0] cal_wdata,
  input  logic        cal_grant_a,
  input  logic        cal_grant_b,
  input  logic [15:0] cal_a_rdata,
  input  logic        cal_a_rvalid,
  input  logic [15:0] cal_b_rdata,
  input  logic        cal_b_rvalid,
  output logic [15:0] cfg_window,
  output logic [15:0] cfg_margin,
  input  logic        flush_active,
  input  logic [2:0]  link_in_reset,
  output logic        rx_a_reset_req,
  output logic        rx_b_reset_req,
  output logic        tx_reset_req,
  output logic        ans_valid,
  output logic [47:0] ans_data,
  output logic        ans_first,
  input  logic        ans_ready,
  input  logic [3:0]  ev_pair,
  input  logic [3:0]  ev_overflow,
  input  logic [3:0]  ev_search_limit,
  input  logic [1:0]  ev_ghost,
  input  logic        ev_cluster,
  input  logic [1:0]  bad_type,
  input  logic        rx_a_drop_hit_toggle,
  input  logic        rx_a_drop_other_toggle,
  input  logic        rx_a_framing_toggle,
  input  logic        rx_b_drop_hit_toggle,
  input  logic        rx_b_drop_other_toggle,
  input  logic        rx_b_framing_toggle,
  output logic [1:0]  status
);

  typedef enum logic [2:0] {
    Idle,
    Receive,
    Check,
    CalAccess,
    CalRead,
    TxReset,
    Answer
  } state_t;

  // counter indices, address 0x010 + index
  localparam int DropHitA = 0;
  localparam int DropHitB = 1;
  localparam int DropOther = 2;
  localparam int BadCheck = 3;
  localparam int BadType = 4;
  localparam int Framing = 5;
  localparam int Pairs = 6;
  localparam int Overflow = 7;
  localparam int SearchLimit = 8;
  localparam int Ghosts = 9;
  localparam int Clusters = 10;
  localparam int Counters = 11;

  state_t      state;
  logic [47:0] word;
  logic [7:0]  crc;
  logic        crc_good;
  logic        crc_match;
  logic [1:0]  operation;
  logic [11:0] address;
  logic [15:0] data;
  logic        register_access;
  logic        cal_known;
  logic        counter_address;
  logic [3:0]  counter_index;
  logic        address_known;
  logic        read_only;
  logic [15:0] read_value;
  logic [7:0]  answer_status;
  logic [15:0] answer_data;
  logic        control_write;
  logic [1:0]  reset_pending;
  logic        cal_granted;
  logic        cal_read_done;
  logic [15:0] cal_read_value;
  logic [2:0]  rx_a_count;
  logic [2:0]  rx_b_count;
  logic [2:0]  tx_count;
  logic        start_rx_a;
  logic        start_rx_b;
  logic        start_tx;

  logic [15:0] counter [Counters];
  logic [3:0]  increment [Counters];
  logic [Counters-1:0] counter_clear;

  logic [3:0]  lane_pair;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_search_limit;

  logic [5:0]  toggle_sync;
  logic [5:0]  toggle_last;
  logic [5:0]  toggle_event;
  logic [5:0]  toggle_mask;

  function automatic logic [7:0] crc8(input logic [39:0] bits);
    logic [7:0] value;
    value = 8'd0;
    for (int i = 39; i >= 0; i--) begin
      if (value[7] ^ bits[i]) begin
        value = {value[6:0], 1'b0} ^ 8'h07;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [3:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // packet register
  always_ff @(posedge clk) begin
    if (cfg_word_valid) begin
      word <= cfg_word;
    end
  end

  // check and decode
  assign crc = crc8(word[47:8]);
  assign crc_match = (crc == word[7:0]);

  // the check field tree takes a cycle of its own
  always_ff @(posedge clk) begin
    crc_good <= crc_match;
  end
  assign operation = word[45:44];
  assign address = word[43:32];
  assign data = word[31:16];

  assign register_access = !operation[1];
  assign cal_known = (address[11:9] == 3'd0);
  assign counter_address = (address[11:4] == 8'h01) && (address[3:0] < 4'(Counters));
  assign counter_index = address[3:0];
  assign read_only = (address == 12'h000) || (address == 12'h004);
  assign control_write = (operation == 2'b00) && (address == 12'h001);

  always_comb begin
    address_known = 1'b1;
    read_value = 16'd0;
    case (address)
      12'h000: read_value = 16'h7C01;
      12'h001: read_value = 16'd0;
      12'h002: read_value = cfg_window;
      12'h003: read_value = cfg_margin;
      12'h004: read_value = {12'd0, link_in_reset, flush_active};
      default: begin
        if (counter_address) begin
          read_value = counter[counter_index];
        end else begin
          address_known = 1'b0;
        end
      end
    endcase
  end

  always_comb begin
    answer_status = 8'h00;
    answer_data = data;
    if (register_access) begin
      if (!address_known) begin
        answer_status = 8'h01;
      end else if (!operation[0] && read_only) begin
        answer_status = 8'h02;
      end
      if (operation[0]) begin
        answer_data = address_known ? read_value : 16'd0;
      end
    end else if (!cal_known) begin
      answer_status = 8'h01;
      if (operation[0]) begin
        answer_data = 16'd0;
      end
    end
  end

  // packet sequence
  assign cal_granted = (cal_grant_a && !cal_end) || (cal_grant_b && cal_end);
  assign cal_read_done = cal_end ? cal_b_rvalid : cal_a_rvalid;
  assign cal_read_value = cal_end ? cal_b_rdata : cal_a_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      cal_req <= 1'b0;
      ans_valid <= 1'b0;
      ans_first <= 1'b0;
      reset_pending <= 2'd0;
    end else begin
      case (state)
        Idle: begin
          if (cfg_word_valid) begin
            state <= Receive;
          end
        end
        Receive: begin
          state <= Check;
        end
        Check: begin
          if (!crc_good) begin
            state <= Idle;
          end else if (operation[1] && cal_known) begin
            cal_req <= 1'b1;
            state <= CalAccess;
          end else if (control_write && data[2]) begin
            reset_pending <= data[1:0];
            state <= TxReset;
          end else begin
            reset_pending <= control_write ? data[1:0] : 2'd0;
            ans_valid <= 1'b1;
            state <= Answer;
          end
        end
        CalAccess: begin
          if (cal_granted) begin
            cal_req <= 1'b0;
            if (cal_write) begin
              ans_valid <= 1'b1;
              state <= Answer;
            end else begin
              state <= CalRead;
            end
          end
        end
        CalRead: begin
          if (cal_read_done) begin
            ans_valid <= 1'b1;
            state <= Answer;
          end
        end
        TxReset: begin
          if (tx_count == 3'd1) begin
            ans_valid <= 1'b1;
            ans_first <= 1'b1;
            state <= Answer;
          end
        end
        Answer: begin
          if (ans_ready) begin
            ans_valid <= 1'b0;
            ans_first <= 1'b0;
            reset_pending <= 2'd0;
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign cfg_busy = (state != Idle);
  assign answer_pending = cfg_busy;

  // answer word and calibration request
  always_ff @(posedge clk) begin
    if (state == Check) begin
      ans_data <= {2'b11, operation, address, answer_data, word[15:8], answer_status};
      cal_addr <= address[7:0];
      cal_wdata <= data;
    end else if ((state == CalRead) && cal_read_done) begin
      ans_data[31:16] <= cal_read_value;
    end
  end

  // calibration end and direction, reset since they steer the SRAM grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_end <= 1'b0;
      cal_write <= 1'b0;
    end else if (state == Check) begin
      cal_end <= address[8];
      cal_write <= !operation[0];
    end
  end

  // link reset requests, the receivers start after their answer is written
  assign start_tx = (state == Check) && crc_good && control_write && data[2];
  assign start_rx_a = (state == Answer) && ans_ready && reset_pending[0];
  assign start_rx_b = (state == Answer) && ans_ready && reset_pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_a_count <= 3'd0;
      rx_b_count <= 3'd0;
      tx_count <= 3'd0;
      rx_a_reset_req <= 1'b0;
      rx_b_reset_req <= 1'b0;
      tx_reset_req <= 1'b0;
    end else begin
      if (start_rx_a) begin
        rx_a_reset_req <= 1'b1;
        rx_a_count <= 3'd7;
      end else if (rx_a_count != 3'd0) begin
        rx_a_count <= rx_a_count - 3'd1;
      end else begin
        rx_a_reset_req <= 1'b0;
      end
      if (start_rx_b) begin
        rx_b_reset_req <= 1'b1;
        rx_b_count <= 3'd7;
      end else if (rx_b_count != 3'd0) begin
        rx_b_count <= rx_b_count - 3'd1;
      end else begin
        rx_b_reset_req <= 1'b0;
      end
      if (start_tx) begin
        tx_reset_req <= 1'b1;
        tx_count <= 3'd7;
      end else if (tx_count != 3'd0) begin
        tx_count <= tx_count - 3'd1;
      end else begin
        tx_reset_req <= 1'b0;
      end
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window <= 16'h03E8;
      cfg_margin <= 16'h2710;
    end else if ((state == Check) && crc_good && (operation == 2'b00)) begin
      if (address == 12'h002) begin
        cfg_window <= data;
      end
      if (address == 12'h003) begin
        cfg_margin <= data;
      end
    end
  end

  // lane events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pair <= 4'd0;
      lane_overflow <= 4'd0;
      lane_search_limit <= 4'd0;
    end else begin
      lane_pair <= ev_pair;
      lane_overflow <= ev_overflow;
      lane_search_limit <= ev_search_limit;
    end
  end

  // receiver event toggles
  for (genvar i = 0; i < 6; i++) begin : g_toggle
    logic toggle_in;

    if (i == 0) begin : g_a_hit
      assign toggle_in = rx_a_drop_hit_toggle;
    end else if (i == 1) begin : g_b_hit
      assign toggle_in = rx_b_drop_hit_toggle;
    end else if (i == 2) begin : g_a_other
      assign toggle_in = rx_a_drop_other_toggle;
    end else if (i == 3) begin : g_b_other
      assign toggle_in = rx_b_drop_other_toggle;
    end else if (i == 4) begin : g_a_framing
      assign toggle_in = rx_a_framing_toggle;
    end else begin : g_b_framing
      assign toggle_in = rx_b_framing_toggle;
    end

    sync_cell u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (toggle_in),
      .q     (toggle_sync[i])
    );
  end

  // a receiver reset returns its toggles to zero, which is no event
  assign toggle_mask = {rx_b_reset_req, rx_a_reset_req, rx_b_reset_req, rx_a_reset_req, rx_b_reset_req, rx_a_reset_req};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 6'd0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  assign toggle_event = (toggle_sync ^ toggle_last) & ~toggle_mask;

  // counters
  always_comb begin
    increment[DropHitA] = {3'd0, toggle_event[0]};
    increment[DropHitB] = {3'd0, toggle_event[1]};
    increment[DropOther] = {3'd0, toggle_event[2]} + {3'd0, toggle_event[3]};
    increment[BadCheck] = {3'd0, (state == Check) && !crc_good};
    increment[BadType] = {3'd0, bad_type[0]} + {3'd0, bad_type[1]};
    increment[Framing] = {3'd0, toggle_event[4]} + {3'd0, toggle_event[5]};
    increment[Pairs] = 4'(lane_pair[0]) + 4'(lane_pair[1]) + 4'(lane_pair[2]) + 4'(lane_pair[3]);
    increment[Overflow] = 4'(lane_overflow[0]) + 4'(lane_overflow[1]) + 4'(lane_overflow[2]) + 4'(lane_overflow[3]);
    increment[SearchLimit] = 4'(lane_search_limit[0]) + 4'(lane_search_limit[1]) + 4'(lane_search_limit[2]) + 4'(lane_search_limit[3]);
    increment[Ghosts] = {3'd0, ev_ghost[0]} + {3'd0, ev_ghost[1]};
    increment[Clusters] = {3'd0, ev_cluster};
  end

  for (genvar i = 0; i < Counters; i++) begin : g_counter
    assign counter_clear[i] = (state == Check) && crc_good && (operation == 2'b00)
                              && counter_address && (counter_index == 4'(i));

    // a clear keeps the events of its own cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 16'd0;
      end else if (counter_clear[i]) begin
        counter[i] <= {12'd0, increment[i]};
      end else begin
        counter[i] <= saturate_add(counter[i], increment[i]);
      end
    end
  end

  // status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      status[0] <= !flush_active;
      status[1] <= (counter[DropHitA] != 16'd0) || (counter[DropHitB] != 16'd0)
                   || (counter[DropOther] != 16'd0) || (counter[BadCheck] != 16'd0)
                   || (counter[BadType] != 16'd0) || (counter[Framing] != 16'd0)
                   || (counter[Overflow] != 16'd0);
    end
  end

endmodule
