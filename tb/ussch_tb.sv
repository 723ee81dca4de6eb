// ---------------------------------------------------------------
// ussch_tb.sv    Self-checking top-level testbench of ussch
// ---------------------------------------------------------------

`timescale 1ns/1ps

module ussch_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int SCRIPT_WORDS  = 131072;
  localparam int FLOWS         = 512;
  localparam int IE_LIMIT      = 253;
  localparam int CANDIDATES    = 32;
  localparam int INIT_CYCLES   = 512;
  localparam int THRU_START    = 5;
  localparam int INIT_LIMIT    = 700;
  localparam int WAIT_LIMIT    = 40000;
  localparam int MAP_BEATS     = 129;
  localparam longint BACKLOG_MAX = 64'd1048575;

  // Script commands
  localparam logic [7:0] CMD_END           = 8'h00;
  localparam logic [7:0] CMD_CFG_SEND      = 8'h01;
  localparam logic [7:0] CMD_CFG_EXPECT    = 8'h02;
  localparam logic [7:0] CMD_REQ_SEND      = 8'h03;
  localparam logic [7:0] CMD_WAIT_CFG      = 8'h04;
  localparam logic [7:0] CMD_WAIT_CYCLES   = 8'h05;
  localparam logic [7:0] CMD_TS_SET        = 8'h06;
  localparam logic [7:0] CMD_MAP_EXPECT    = 8'h07;
  localparam logic [7:0] CMD_GRANT_EXPECT  = 8'h08;
  localparam logic [7:0] CMD_MAP_ALT       = 8'h09;
  localparam logic [7:0] CMD_GRANT_ALT     = 8'h0A;
  localparam logic [7:0] CMD_WAIT_MAP      = 8'h0B;
  localparam logic [7:0] CMD_WAIT_REQ      = 8'h0C;
  localparam logic [7:0] CMD_RESET_ASSERT  = 8'h0D;
  localparam logic [7:0] CMD_RESET_RELEASE = 8'h0E;
  localparam logic [7:0] CMD_TS_RESET      = 8'h0F;
  localparam logic [7:0] CMD_MODE          = 8'h10;
  localparam logic [7:0] CMD_POLL          = 8'h11;
  localparam logic [7:0] CMD_SHADOW_QOS    = 8'h12;
  localparam logic [7:0] CMD_SHADOW_CAP    = 8'h13;
  localparam logic [7:0] CMD_SHADOW_REG    = 8'h14;
  localparam logic [7:0] CMD_CONSERVE      = 8'h15;
  localparam logic [7:0] CMD_WORKLOAD      = 8'h16;
  localparam logic [7:0] CMD_FLOOD         = 8'h17;
  localparam logic [7:0] CMD_BURST         = 8'h18;
  localparam logic [7:0] CMD_NOTE          = 8'h19;
  localparam logic [7:0] CMD_TS_CLOCK      = 8'h1A;
  localparam logic [7:0] CMD_QUIET         = 8'h1B;
  localparam logic [7:0] CMD_SATURATE      = 8'h1C;
  localparam logic [7:0] CMD_MAP_TIME      = 8'h1D;
  localparam logic [7:0] CMD_WAIT_GRANTS   = 8'h1E;
  localparam logic [7:0] CMD_DROPS         = 8'h1F;
  localparam logic [7:0] CMD_TABLE_PAIR    = 8'h20;
  localparam logic [7:0] CMD_PAIR_MISSES   = 8'h21;
  localparam logic [7:0] CMD_FAIRNESS      = 8'h22;
  localparam logic [7:0] CMD_RESET_AT_BEAT = 8'h23;
  localparam logic [7:0] CMD_MAP_DROPS     = 8'h24;
  localparam logic [7:0] CMD_TS_TAKE       = 8'h25;
  localparam logic [7:0] CMD_TS_RESET_AT   = 8'h26;
  localparam logic [7:0] CMD_TS_STOP       = 8'h27;
  localparam logic [7:0] CMD_CAND_BEAT     = 8'h28;
  localparam logic [7:0] CMD_CAND_GRANT    = 8'h29;
  localparam logic [7:0] CMD_CAND_CHECK    = 8'h2A;

  // Mode selectors and ready patterns
  localparam int MODE_EXACT       = 0;
  localparam int MODE_MAP_READY   = 1;
  localparam int MODE_GRANT_READY = 2;
  localparam int MODE_CFG_READY   = 3;
  localparam int MODE_REQ_GAPS    = 4;
  localparam int MODE_ORDER       = 7;
  localparam int MODE_TABLE_PAIR  = 8;

  localparam int PAIR_OFF   = 0;
  localparam int PAIR_HOLDS = 1;
  localparam int PAIR_COUNT = 2;

  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM_HALF = 1;
  localparam int READY_SPARSE      = 2;
  localparam int READY_HOLD_LOW    = 3;
  localparam int READY_LONG_STALLS = 4;

  // Registers
  localparam logic [15:0] REG_CTRL          = 16'h001;
  localparam logic [15:0] REG_MAP_PERIOD    = 16'h002;
  localparam logic [15:0] REG_MAP_NEXT      = 16'h003;
  localparam logic [15:0] REG_MAP_MINISLOTS = 16'h004;
  localparam logic [15:0] REG_REGIONS       = 16'h005;
  localparam logic [15:0] REG_FRAME_LEN     = 16'h006;
  localparam logic [15:0] REG_DEFICIT_MAX   = 16'h007;
  localparam logic [15:0] REG_STATUS        = 16'h008;
  localparam logic [15:0] REG_REQ_DROPS     = 16'h00B;
  localparam logic [15:0] REG_CFG_ERRORS    = 16'h00C;

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------

  logic         clk_core;
  logic         clk_ts;
  logic         rst_core_n;
  logic         rst_ts_n;
  logic [31:0]  ts_value;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         grant_valid;
  logic         grant_ready;
  logic [63:0]  grant_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         map_valid;
  logic         map_ready;
  logic [63:0]  map_data;
  logic         map_first;
  logic         map_last;
  logic         thru_in_valid;
  logic [143:0] thru_in_data;
  logic         thru_out_valid;
  logic [143:0] thru_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ussch dut (
    .clk_core       (clk_core),
    .clk_ts         (clk_ts),
    .rst_core_n     (rst_core_n),
    .rst_ts_n       (rst_ts_n),
    .ts_value       (ts_value),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_first      (map_first),
    .map_last       (map_last),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [63:0] primary;
    logic [63:0] other;
    logic        first;
    logic        last;
    logic [11:0] group;
  } expect_t;

  typedef struct packed {
    logic [31:0] word;
    logic        last;
    logic [31:0] bound;
  } cfg_word_t;

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] mask;
    logic        last;
  } cfg_expect_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] word;
    logic [11:0] minislots;
    logic [7:0]  contention;
    logic [7:0]  ranging;
    logic [8:0]  frame;
    logic [15:0] deficit_max;
  } ie_event_t;

  typedef struct packed {
    logic [63:0] word;
    longint      cycle;
  } descriptor_t;

  localparam logic [1:0] EVENT_HEADER = 2'd0;
  localparam logic [1:0] EVENT_GRANT  = 2'd1;
  localparam logic [1:0] EVENT_NULL   = 2'd2;

  logic [127:0] script [0:SCRIPT_WORDS-1];
  string        test_name;
  real          period_ns;
  real          ts_period_ns;
  longint       cycle;
  bit           ts_clock_run;
  int           ts_edges;
  bit           ts_counting;
  bit           trace;
  bit           failed;

  // Drivers
  logic [63:0]  request_queue [$];
  cfg_word_t    cfg_queue [$];
  int           map_ready_mode;
  int           grant_ready_mode;
  int           cfg_ready_mode;
  int           request_gaps;
  int           map_stall;
  int           grant_stall;
  int           cfg_stall;
  bit           flood_on;
  bit           flood_drops;
  bit           flood_only_drops;
  logic [8:0]   flood_mask;
  logic [8:0]   flood_base;
  logic [31:0]  cfg_bound_now;
  logic [31:0]  cfg_bound_pending;
  longint       cfg_last_cycle;

  // Expectations
  expect_t      map_expected [$];
  expect_t      grant_expected [$];
  cfg_expect_t  cfg_expected [$];
  logic [31:0]  internal_words [$];
  bit           internal_owner;
  bit           exact_mode;
  bit           order_check;
  bit           group_ok_primary [0:4095];
  bit           group_ok_other [0:4095];

  // Shadows of configuration
  logic [63:0]  qos_shadow [0:FLOWS-1];
  logic [63:0]  cap_shadow [0:255];
  bit           cap_known [0:255];
  logic [11:0]  minislots_shadow;
  logic [7:0]   contention_shadow;
  logic [7:0]   ranging_shadow;
  logic [8:0]   frame_shadow;
  logic [15:0]  deficit_max_shadow;
  logic [31:0]  map_next_shadow;
  logic [15:0]  map_period_shadow;

  // Downstream MAC, which a core reset does not clear
  logic [63:0]  mac_beats [$];
  bit           mac_open;
  int           mac_starts;
  int           mac_drops;
  bit           header_due;

  // Grants checked against an old and a new capacity table
  logic [63:0]  pair_table [0:1][0:255];
  int           pair_mode;
  int           pair_misses;

  // Possible MAPs where the state before the MAP depends on timing
  logic [63:0]  candidate_beats [0:CANDIDATES-1][$];
  logic [63:0]  candidate_grants [0:CANDIDATES-1][$];
  logic [63:0]  received_beats [$];
  logic [63:0]  received_grants [$];

  // Grants of a set of flows over consecutive MAPs
  bit           fair_on;
  int           fair_first;
  int           fair_last;
  int           fair_window;
  int           fair_maps;
  int           fair_worst;
  int           fair_granted_at [0:FLOWS-1];
  bit           fair_hit [0:FLOWS-1];

  // Generic MAP checker
  ie_event_t    events [$];
  descriptor_t  descriptors [$];
  bit           saw_null;
  int           ie_index;
  logic [7:0]   map_sequence;
  int           maps_checked;
  int           check_start;
  int           check_grants;
  int           check_pass;
  int           check_priority;
  logic [7:0]   check_sequence;
  int           check_minislots;
  int           check_contention;
  int           check_ranging;
  int           check_frame;
  int           check_deficit_max;
  longint       first_grant_cycle;
  longint       last_grant_cycle;
  longint       requested [0:FLOWS-1];
  int           drops_sent;
  longint       granted [0:FLOWS-1];

  // Reset tracking
  bit           reset_seen;
  longint       since_release;
  bit           cfg_since_release;
  bit           awaiting_response;
  bit           thru_valid_history [0:1];
  logic [143:0] thru_data_history [0:1];
  logic [143:0] thru_last_word;
  bit           thru_known;

  // Protocol tracking
  bit           map_pending;
  logic [65:0]  map_hold;
  bit           grant_pending;
  logic [63:0]  grant_hold;
  bit           cfg_out_pending;
  logic [32:0]  cfg_out_hold;

  // Trigger timing
  longint       ts_edge_cycle;
  longint       map_end_cycle;

  // Workload measurements
  bit           workload_on;
  longint       trigger_cycles [$];
  logic [31:0]  trigger_next;
  int           triggers_seen;
  int           maps_finished;
  longint       worst_map_cycles;
  longint       worst_grant_rate;
  int           full_maps;
  int           lowest_second_priority;
  logic [7:0]   workload_first;
  logic [7:0]   workload_sequence;
  int           active_flows;
  int           fresh_pointer;
  longint       planned [0:FLOWS-1];

  // ---------------------------------------------------------------
  // Failure and helpers
  // ---------------------------------------------------------------

  task automatic fail(input string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name,
             cycle, $time);
    $finish;
    forever @(negedge clk_core);
  endtask

  function automatic int iuc_of(input logic [1:0] profile);
    case (profile)
      2'd0:    return 5;
      2'd1:    return 6;
      2'd2:    return 9;
      default: return 10;
    endcase
  endfunction

  function automatic bit dropped(input logic [63:0] word);
    return word[15:0] == 16'd0 || word[63:25] != '0;
  endfunction

  function automatic longint cumulative(input int minislot, input int profile,
                                        input int frame);
    longint total;
    if (minislot < 0)
      return 0;
    total = longint'(cap_shadow[frame - 1][16*profile +: 16]);
    return longint'(minislot / frame) * total
           + longint'(cap_shadow[minislot % frame][16*profile +: 16]);
  endfunction

  function automatic bit table_known(input int frame);
    for (int index = 0; index < frame; index++)
      if (!cap_known[index])
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------
  // Clocks and timestamp
  // ---------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    ts_period_ns = 97.656;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ts = 1'b0;
    forever begin
      #(ts_period_ns / 2.0);
      if (ts_clock_run)
        clk_ts = ~clk_ts;
      else
        clk_ts = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // clk_ts edges since the timestamp reset ended
  always @(posedge clk_ts or negedge rst_ts_n)
    if (!rst_ts_n)
      ts_edges <= 0;
    else
      ts_edges <= ts_edges + 1;

  // Free-running count and trigger record
  always @(negedge clk_ts)
    if (ts_counting)
      ts_value <= ts_value + 32'd1;

  always @(posedge clk_ts)
    if (workload_on && rst_ts_n && $signed(ts_value - trigger_next) >= 0) begin
      trigger_cycles.push_back(cycle);
      if (trace)
        $display("TRACE %0d trigger at timestamp %h", cycle, ts_value);
      trigger_next = trigger_next + {16'd0, map_period_shadow};
      workload_sequence = workload_first + 8'(triggers_seen);
      triggers_seen++;
      lowest_second_priority = 8;
    end

  // ---------------------------------------------------------------
  // Per-cycle drivers and monitors
  // ---------------------------------------------------------------

  function automatic bit ready_pattern(input int mode, inout int stall);
    case (mode)
      READY_ALWAYS:      return 1'b1;
      READY_RANDOM_HALF: return $urandom_range(1, 0) == 1;
      READY_SPARSE:      return $urandom_range(7, 0) == 0;
      READY_HOLD_LOW:    return 1'b0;
      default: begin
        if (stall > 0) begin
          stall--;
          if (stall == 0)
            stall = -$urandom_range(200, 20);
          return 1'b0;
        end
        if (stall < 0) begin
          stall++;
          if (stall == 0)
            stall = $urandom_range(400, 50);
          return 1'b1;
        end
        stall = $urandom_range(400, 50);
        return 1'b0;
      end
    endcase
  endfunction

  function automatic logic [63:0] flood_request();
    logic [63:0] word;
    word = '0;
    word[24:16] = (9'($urandom) & flood_mask) | flood_base;
    word[15:0] = 16'($urandom_range(1500, 1));
    if (flood_only_drops) begin
      if ($urandom_range(1, 0) == 1)
        word[15:0] = 16'd0;
      else
        word[25 + $urandom_range(38, 0)] = 1'b1;
    end else if (flood_drops)
      case ($urandom_range(15, 0))
        0: word[15:0] = 16'd0;
        1: word[25 + $urandom_range(38, 0)] = 1'b1;
        default: ;
      endcase
    return word;
  endfunction

  task automatic drive_inputs(input bit req_done, input bit cfg_done);
    if (req_done || !req_valid) begin
      req_valid = 1'b0;
      req_data = {$urandom, $urandom};
      if (request_queue.size() == 0 && flood_on)
        request_queue.push_back(flood_request());
      if (request_queue.size() > 0 && (request_gaps == 0 || $urandom_range(1, 0) == 1)) begin
        req_valid = 1'b1;
        req_data = request_queue.pop_front();
      end
    end

    if (cfg_done || !cfg_in_valid) begin
      cfg_in_valid = 1'b0;
      cfg_in_data = $urandom;
      cfg_in_last = 1'($urandom);
      if (cfg_queue.size() > 0) begin
        cfg_word_t item;
        item = cfg_queue.pop_front();
        cfg_in_valid = 1'b1;
        cfg_in_data = item.word;
        cfg_in_last = item.last;
        cfg_bound_now = item.bound;
      end
    end

    map_ready = ready_pattern(map_ready_mode, map_stall);
    grant_ready = ready_pattern(grant_ready_mode, grant_stall);
    cfg_out_ready = ready_pattern(cfg_ready_mode, cfg_stall);

    thru_in_valid = $urandom_range(3, 0) != 0;
    thru_in_data = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endtask

  // Reset and initialization
  task automatic check_reset_state();
    if (!reset_seen)
      return;
    if (!rst_core_n) begin
      if (req_ready || cfg_in_ready)
        fail("a port is ready during core reset");
      if (map_valid || grant_valid || cfg_out_valid || thru_out_valid)
        fail("an output is valid during core reset");
    end else begin
      if (since_release < INIT_CYCLES && (req_ready || cfg_in_ready))
        fail($sformatf("a port is ready %0d cycles after the reset release", since_release));
      if (!cfg_since_release && (map_valid || grant_valid || cfg_out_valid))
        fail("an output is valid after reset before any new input");
    end
  endtask

  // Through bus, two cycles exactly
  task automatic check_thru();
    bit          expected_valid;
    logic [143:0] expected_data;
    expected_valid = thru_valid_history[1];
    expected_data = thru_data_history[1];
    if (rst_core_n && reset_seen) begin
      if (since_release < THRU_START) begin
        if (thru_out_valid)
          fail($sformatf("thru_out_valid high %0d cycles after the reset release", since_release));
      end else if (thru_out_valid !== expected_valid) begin
        fail($sformatf("thru_out_valid %b, expected %b", thru_out_valid, expected_valid));
      end
      if (since_release >= THRU_START) begin
        if (thru_out_valid) begin
          if (thru_out_data !== expected_data)
            fail($sformatf("thru_out_data %h, expected %h", thru_out_data, expected_data));
          thru_last_word = thru_out_data;
          thru_known = 1;
        end else if (thru_known && thru_out_data !== thru_last_word) begin
          fail("thru_out_data changed while thru_out_valid was low");
        end
      end
    end
    thru_valid_history[1] = thru_valid_history[0];
    thru_data_history[1] = thru_data_history[0];
    thru_valid_history[0] = thru_in_valid && rst_core_n;
    thru_data_history[0] = thru_in_data;
  endtask

  // Valid held with stable data until the transfer
  task automatic check_holds();
    if (rst_core_n && reset_seen) begin
      if (map_pending && (!map_valid || {map_first, map_last, map_data} !== map_hold))
        fail("map output changed or dropped before its transfer");
      if (grant_pending && (!grant_valid || grant_data !== grant_hold))
        fail("grant output changed or dropped before its transfer");
      if (cfg_out_pending && (!cfg_out_valid || {cfg_out_last, cfg_out_data} !== cfg_out_hold))
        fail("configuration response changed or dropped before its transfer");
      if (awaiting_response && cfg_in_ready)
        fail("cfg_in_ready high before the response of the last packet ended");
    end
  endtask

  // ---------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------

  task automatic take_request();
    logic [8:0] flow;
    flow = req_data[24:16];
    if (trace)
      $display("TRACE %0d request %h", cycle + 1, req_data);
    if (!dropped(req_data))
      requested[flow] += longint'(req_data[15:0]);
    else if (drops_sent < 65535)
      drops_sent++;
  endtask

  task automatic take_cfg_in();
    if (trace)
      $display("TRACE %0d cfg in %h last %b", cycle + 1, cfg_in_data, cfg_in_last);
    cfg_since_release = 1;
    if (cfg_in_last) begin
      awaiting_response = 1;
      cfg_bound_pending = cfg_bound_now;
      cfg_last_cycle = cycle + 1;
    end
  endtask

  task automatic take_cfg_out();
    if (trace)
      $display("TRACE %0d cfg out %h last %b", cycle + 1, cfg_out_data, cfg_out_last);
    if (cfg_out_last) begin
      longint latency;
      latency = cycle + 1 - cfg_last_cycle;
      if (cfg_bound_pending != 0 && latency > longint'(cfg_bound_pending))
        fail($sformatf("response took %0d cycles, bound %0d", latency, cfg_bound_pending));
      awaiting_response = 0;
    end
    if (internal_owner) begin
      internal_words.push_back(cfg_out_data);
    end else begin
      cfg_expect_t item;
      if (cfg_expected.size() == 0)
        fail($sformatf("unexpected configuration response %h", cfg_out_data));
      item = cfg_expected.pop_front();
      if ((cfg_out_data & item.mask) !== (item.word & item.mask) || cfg_out_last !== item.last)
        fail($sformatf("configuration response %h last %b, expected %h last %b mask %h",
                       cfg_out_data, cfg_out_last, item.word, item.last, item.mask));
    end
  endtask

  task automatic compare_expected(inout expect_t queue [$], input logic [63:0] word,
                                  input bit first, input bit last, input string what);
    expect_t item;
    bit      primary_match;
    bit      other_match;
    if (queue.size() == 0)
      fail($sformatf("unexpected %s %h", what, word));
    item = queue.pop_front();
    primary_match = word === item.primary && first === item.first && last === item.last;
    other_match = word === item.other && first === item.first && last === item.last;
    if (!primary_match)
      group_ok_primary[item.group] = 0;
    if (!other_match)
      group_ok_other[item.group] = 0;
    if (!group_ok_primary[item.group] && !group_ok_other[item.group])
      fail($sformatf("%s %h first %b last %b, expected %h first %b last %b (MAP %0d)", what, word,
                     first, last, item.primary, item.first, item.last, item.group));
  endtask

  // MAP stream parse into events
  task automatic take_ie(input logic [31:0] ie);
    ie_event_t item;
    bit        generic;
    generic = !exact_mode;
    item = '{kind: EVENT_GRANT, word: ie, minislots: minislots_shadow,
             contention: contention_shadow, ranging: ranging_shadow,
             frame: frame_shadow, deficit_max: deficit_max_shadow};
    if (saw_null) begin
      if (ie != 32'd0)
        fail($sformatf("IE %h after the null IE", ie));
      return;
    end
    if (ie[31:18] == 14'h3FFF && (ie[17:14] == 4'd1 || ie[17:14] == 4'd3)) begin
      if (generic) begin
        if (ie_index == 0 && contention_shadow != 0) begin
          if (ie != {14'h3FFF, 4'd1, 14'd0})
            fail($sformatf("contention IE %h", ie));
        end else if (ie_index == (contention_shadow != 0 ? 1 : 0) && ranging_shadow != 0) begin
          if (ie != {14'h3FFF, 4'd3, 6'd0, contention_shadow})
            fail($sformatf("ranging IE %h", ie));
        end else begin
          fail($sformatf("region IE %h at position %0d", ie, ie_index));
        end
      end
    end else if (ie[17:14] == 4'd7) begin
      if (ie[31:18] != 14'd0)
        fail($sformatf("null IE with SID %h", ie[31:18]));
      item.kind = EVENT_NULL;
      saw_null = 1;
      events.push_back(item);
    end else begin
      if (!(ie[17:14] inside {4'd5, 4'd6, 4'd9, 4'd10}))
        fail($sformatf("grant IE %h with IUC %0d", ie, ie[17:14]));
      if (generic && ie_index < (contention_shadow != 0 ? 1 : 0) + (ranging_shadow != 0 ? 1 : 0))
        fail($sformatf("grant IE %h in place of a region IE", ie));
      events.push_back(item);
    end
    ie_index++;
    if (ie_index > 256)
      fail("more than 256 IEs in one MAP");
  endtask

  // Header and IE beats of a whole MAP
  task automatic parse_header(input logic [63:0] beat, input bit last);
    ie_event_t item;
    if (!exact_mode) begin
      if (beat[63:56] != map_sequence)
        fail($sformatf("MAP sequence %0d, expected %0d", beat[63:56], map_sequence));
      if (beat[55:48] != 8'd0)
        fail("MAP header bits 55:48 not zero");
      if (beat[47:32] != {4'd0, minislots_shadow})
        fail($sformatf("MAP header minislots %0d, expected %0d", beat[47:32], minislots_shadow));
      if (beat[31:0] != map_next_shadow)
        fail($sformatf("MAP header timestamp %h, expected %h", beat[31:0], map_next_shadow));
    end
    if (last)
      fail("map_last on a MAP header");
    map_next_shadow = map_next_shadow + {16'd0, map_period_shadow};
    item = '{kind: EVENT_HEADER, word: {24'd0, beat[63:56]}, minislots: minislots_shadow,
             contention: contention_shadow, ranging: ranging_shadow,
             frame: frame_shadow, deficit_max: deficit_max_shadow};
    events.push_back(item);
    map_sequence = beat[63:56] + 8'd1;
    saw_null = 0;
    ie_index = 0;
  endtask

  task automatic parse_beat(input logic [63:0] beat, input bit last);
    bit null_before;
    null_before = saw_null;
    take_ie(beat[31:0]);
    take_ie(beat[63:32]);
    if (null_before)
      fail("MAP beat after the null IE");
    if (saw_null != last)
      fail($sformatf("map_last %b on a beat whose null IE flag is %b", last, saw_null));
  endtask

  task automatic deliver_map();
    int count;
    count = mac_beats.size();
    if (trace)
      $display("TRACE %0d MAP of %0d beats received", cycle + 1, count);
    for (int index = 0; index < count; index++) begin
      if (exact_mode)
        compare_expected(map_expected, mac_beats[index], index == 0, index == count - 1,
                         "MAP beat");
      if (index == 0)
        parse_header(mac_beats[index], count == 1);
      else
        parse_beat(mac_beats[index], index == count - 1);
    end
    map_end_cycle = cycle + 1;
    received_beats = mac_beats;
    if (workload_on)
      finish_workload_map();
  endtask

  // map_first must mark exactly the first beat after map_last or after a
  // core reset. The MAC keeps an unfinished MAP until the next map_first.
  task automatic take_map_beat();
    if (trace)
      $display("TRACE %0d map %h first %b last %b", cycle + 1, map_data, map_first, map_last);
    if (map_first !== header_due)
      fail(header_due ? "MAP header beat without map_first" : "map_first on a beat inside a MAP");
    header_due = map_last;
    if (map_first) begin
      if (mac_open) begin
        mac_drops++;
        $display("NOTE unfinished MAP of %0d beats dropped at map_first", mac_beats.size());
      end
      mac_beats.delete();
      mac_open = 1;
      mac_starts++;
    end else if (!mac_open) begin
      fail("MAP beat outside a MAP");
    end
    mac_beats.push_back(map_data);
    if (mac_beats.size() > MAP_BEATS)
      fail($sformatf("MAP of more than %0d beats", MAP_BEATS));
    if (map_last) begin
      mac_open = 0;
      deliver_map();
    end
  endtask

  task automatic take_grant();
    descriptor_t item;
    if (trace)
      $display("TRACE %0d grant %h", cycle + 1, grant_data);
    if (exact_mode)
      compare_expected(grant_expected, grant_data, 1'b0, 1'b0, "grant descriptor");
    item.word = grant_data;
    item.cycle = cycle + 1;
    descriptors.push_back(item);
    if (received_grants.size() > 0 && received_grants[$][63:56] != grant_data[63:56])
      received_grants.delete();
    received_grants.push_back(grant_data);
    if (workload_on && grant_data[55] && grant_data[63:56] == workload_sequence)
      if (int'(qos_shadow[grant_data[52:44]][49:47]) < lowest_second_priority)
        lowest_second_priority = int'(qos_shadow[grant_data[52:44]][49:47]);
  endtask

  // ---------------------------------------------------------------
  // Generic MAP checks, descriptors in IE order
  // ---------------------------------------------------------------

  function automatic longint pair_carried(input int which, input int minislot,
                                          input int profile, input int frame);
    longint total;
    if (minislot < 0)
      return 0;
    total = longint'(pair_table[which][frame - 1][16*profile +: 16]);
    return longint'(minislot / frame) * total
           + longint'(pair_table[which][minislot % frame][16*profile +: 16]);
  endfunction

  // The fewest minislots that carry the bytes, or a cut at the MAP's end
  function automatic bit pair_fits(input int which, input int offset, input int count,
                                   input int size, input int profile);
    longint base;
    longint whole;
    longint short;
    base = pair_carried(which, offset - 1, profile, check_frame);
    whole = pair_carried(which, offset + count - 1, profile, check_frame) - base;
    short = count > 1 ? pair_carried(which, offset + count - 2, profile, check_frame) - base : 0;
    if (offset + count == check_minislots && whole == longint'(size))
      return 1;
    return whole >= longint'(size) && short < longint'(size);
  endfunction

  task automatic check_pair(input int offset, input int count, input int size, input int profile);
    if (pair_fits(0, offset, count, size, profile) || pair_fits(1, offset, count, size, profile))
      return;
    pair_misses++;
    if (pair_mode == PAIR_HOLDS)
      fail($sformatf("grant of %0d bytes at %0d over %0d minislots fits neither table", size,
                     offset, count));
    $display("NOTE grant of %0d bytes at %0d over %0d minislots fits neither table", size,
             offset, count);
  endtask

  // The last MAP and its descriptors against the candidates
  task automatic check_candidates(input int count);
    logic [63:0] grants [$];
    int          matched;
    bit          same;
    if (received_beats.size() == 0)
      fail("no MAP received for the candidate check");
    foreach (received_grants[index])
      if (received_grants[index][63:56] == received_beats[0][63:56])
        grants.push_back(received_grants[index]);
    matched = -1;
    for (int candidate = 0; candidate < count && matched < 0; candidate++) begin
      same = candidate_beats[candidate].size() == received_beats.size()
          && candidate_grants[candidate].size() == grants.size();
      for (int index = 0; same && index < received_beats.size(); index++)
        same = candidate_beats[candidate][index] === received_beats[index];
      for (int index = 0; same && index < grants.size(); index++)
        same = candidate_grants[candidate][index] === grants[index];
      if (same)
        matched = candidate;
    end
    if (matched < 0)
      fail($sformatf("MAP %0d of %0d beats and %0d descriptors matches none of %0d outcomes",
                     received_beats[0][63:56], received_beats.size(), grants.size(), count));
    $display("NOTE MAP %0d matches outcome %0d of %0d", received_beats[0][63:56], matched, count);
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_beats[candidate].delete();
      candidate_grants[candidate].delete();
    end
    received_grants.delete();
  endtask

  task automatic fair_end_map();
    int gap;
    fair_maps++;
    for (int flow = fair_first; flow <= fair_last; flow++) begin
      if (fair_hit[flow])
        fair_granted_at[flow] = fair_maps;
      fair_hit[flow] = 0;
      gap = fair_maps - fair_granted_at[flow];
      if (gap > fair_worst)
        fair_worst = gap;
      if (gap >= fair_window)
        fail($sformatf("flow %0d without a grant in MAPs %0d to %0d", flow,
                       fair_granted_at[flow] + 1, fair_maps));
    end
  endtask

  task automatic check_descriptor(input ie_event_t item, input descriptor_t entry);
    logic [63:0] word;
    logic [63:0] flow_qos;
    int          size;
    int          offset;
    int          count;
    int          flow;
    int          profile;
    int          fewest;
    longint      base;
    word = entry.word;
    size = int'(word[15:0]);
    offset = int'(word[29:16]);
    count = int'(word[43:30]);
    flow = int'(word[52:44]);
    profile = int'(word[54:53]);
    flow_qos = qos_shadow[flow];
    if (item.word[13:0] != word[29:16] || item.word[17:14] != 4'(iuc_of(word[54:53])))
      fail($sformatf("grant IE %h does not match descriptor %h", item.word, word));
    if (word[63:56] != check_sequence)
      fail($sformatf("descriptor sequence %0d in MAP %0d", word[63:56], check_sequence));
    if (size == 0 || count == 0)
      fail($sformatf("empty grant of %0d bytes over %0d minislots", size, count));
    granted[flow] += longint'(size);
    if (fair_on)
      fair_hit[flow] = 1;
    if (pair_mode != PAIR_OFF)
      check_pair(offset, count, size, profile);
    if (check_grants == 0)
      first_grant_cycle = entry.cycle;
    last_grant_cycle = entry.cycle;
    check_grants++;
    if (check_grants > IE_LIMIT)
      fail("more than 253 grant IEs in one MAP");
    if (exact_mode) begin
      check_start = offset + count;
      return;
    end
    if (word[63:56] != check_sequence)
      fail($sformatf("descriptor sequence %0d in MAP %0d", word[63:56], check_sequence));
    if (offset != check_start || int'(item.word[13:0]) != check_start)
      fail($sformatf("grant offset %0d (IE %0d), expected %0d", offset, item.word[13:0], check_start));
    if (item.word[31:18] != flow_qos[63:50])
      fail($sformatf("grant IE SID %h, flow %0d has %h", item.word[31:18], flow, flow_qos[63:50]));
    if (int'(item.word[17:14]) != iuc_of(word[54:53]) || word[54:53] != flow_qos[46:45])
      fail($sformatf("grant IUC %0d profile %0d for flow %0d", item.word[17:14], profile, flow));
    if (size == 0 || count == 0)
      fail($sformatf("empty grant of %0d bytes over %0d minislots", size, count));
    if (check_start + count > check_minislots)
      fail($sformatf("grant ends at %0d past %0d minislots", check_start + count, check_minislots));
    if (int'(word[55]) < check_pass)
      fail("pass-1 grant after a pass-2 grant");
    if (int'(word[55]) != check_pass)
      check_priority = 7;
    check_pass = int'(word[55]);
    if (order_check) begin
      if (int'(flow_qos[49:47]) > check_priority)
        fail($sformatf("flow %0d of priority %0d after priority %0d", flow, flow_qos[49:47],
                       check_priority));
      check_priority = int'(flow_qos[49:47]);
      if (!flow_qos[44])
        fail($sformatf("disabled flow %0d granted", flow));
      if (!word[55] && size > int'(flow_qos[11:0]) + check_deficit_max)
        fail($sformatf("pass-1 grant %0d above quantum and deficit ceiling", size));
    end
    if (pair_mode == PAIR_OFF && table_known(check_frame)) begin
      base = cumulative(check_start - 1, profile, check_frame);
      fewest = 1;
      while (cumulative(check_start + fewest - 1, profile, check_frame) - base < longint'(size))
        fewest++;
      if (fewest != count)
        fail($sformatf("grant of %0d bytes at %0d over %0d minislots, expected %0d", size,
                       check_start, count, fewest));
    end
    check_start += count;
  endtask

  task automatic process_events();
    while (events.size() > 0) begin
      ie_event_t item;
      item = events[0];
      if (item.kind == EVENT_HEADER) begin
        check_sequence = item.word[7:0];
        check_minislots = int'(item.minislots);
        check_contention = int'(item.contention);
        check_ranging = int'(item.ranging);
        check_frame = int'(item.frame);
        check_deficit_max = int'(item.deficit_max);
        check_start = check_contention + check_ranging;
        check_grants = 0;
        check_pass = 0;
        check_priority = 7;
        void'(events.pop_front());
      end else if (item.kind == EVENT_GRANT) begin
        descriptor_t entry;
        if (descriptors.size() == 0)
          break;
        entry = descriptors.pop_front();
        check_descriptor(item, entry);
        void'(events.pop_front());
      end else begin
        if (!exact_mode && int'(item.word[13:0]) != check_start)
          fail($sformatf("null IE offset %0d, expected %0d", item.word[13:0], check_start));
        if (workload_on)
          record_full_map();
        if (fair_on)
          fair_end_map();
        maps_checked++;
        void'(events.pop_front());
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Per-cycle loop
  // ---------------------------------------------------------------

  bit req_done;
  bit cfg_done;

  initial begin
    cycle = 0;
    req_valid = 0;
    req_data = '0;
    cfg_in_valid = 0;
    cfg_in_data = '0;
    cfg_in_last = 0;
    map_ready = 1;
    grant_ready = 1;
    cfg_out_ready = 1;
    thru_in_valid = 0;
    thru_in_data = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_ts_n = 0;
    ts_value = 32'h100;
    req_done = 0;
    cfg_done = 0;
    forever begin
      @(negedge clk_core);
      drive_inputs(req_done, cfg_done);
      #1;
      if (rst_core_n)
        since_release++;
      else
        since_release = 0;
      check_reset_state();
      check_thru();
      check_holds();
      req_done = req_valid && req_ready && rst_core_n;
      cfg_done = cfg_in_valid && cfg_in_ready && rst_core_n;
      if (req_done)
        take_request();
      if (cfg_done)
        take_cfg_in();
      map_pending = map_valid && !map_ready && rst_core_n;
      map_hold = {map_first, map_last, map_data};
      grant_pending = grant_valid && !grant_ready && rst_core_n;
      grant_hold = grant_data;
      cfg_out_pending = cfg_out_valid && !cfg_out_ready && rst_core_n;
      cfg_out_hold = {cfg_out_last, cfg_out_data};
      if (rst_core_n && reset_seen) begin
        if (cfg_out_valid && cfg_out_ready)
          take_cfg_out();
        if (map_valid && map_ready)
          take_map_beat();
        if (grant_valid && grant_ready)
          take_grant();
        process_events();
      end
    end
  end

  // ---------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_cfg_idle();
    int waited;
    waited = 0;
    while (cfg_queue.size() > 0 || cfg_in_valid || cfg_expected.size() > 0 || awaiting_response) begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("configuration port stuck, %0d responses outstanding", cfg_expected.size()));
    end
  endtask

  task automatic wait_requests(input int settle);
    int waited;
    int limit;
    waited = 0;
    limit = WAIT_LIMIT + 2 * request_queue.size();
    while (request_queue.size() > 0 || req_valid) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        fail("request port stuck");
    end
    wait_cycles(settle);
  endtask

  task automatic wait_maps(input int settle, input int count);
    int waited;
    waited = 0;
    while (map_expected.size() > 0 || grant_expected.size() > 0 || maps_checked < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("MAP output stuck: %0d of %0d MAPs checked, %0d beats and %0d descriptors expected",
                       maps_checked, count, map_expected.size(), grant_expected.size()));
    end
    wait_cycles(settle);
  endtask

  // Internal configuration access
  task automatic internal_packet(input logic [31:0] words [$], output logic [31:0] reply [$]);
    int waited;
    wait_cfg_idle();
    internal_owner = 1;
    internal_words.delete();
    for (int index = 0; index < words.size(); index++)
      cfg_queue.push_back('{word: words[index], last: index == words.size() - 1, bound: 0});
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("internal configuration access stuck");
    end while (cfg_queue.size() > 0 || cfg_in_valid || awaiting_response);
    reply = internal_words;
    internal_owner = 0;
    if (reply.size() == 0 || reply[0][31:24] != 8'h5C || reply[0][15:12] != 4'd0)
      fail($sformatf("internal access %h answered %h", words[0], reply.size() > 0 ? reply[0] : 0));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    logic [31:0] reply [$];
    words.push_back({8'hC5, 4'd2, 4'd0, address});
    internal_packet(words, reply);
    if (reply.size() != 2)
      fail("register read without its data word");
    value = reply[1];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    logic [31:0] reply [$];
    words.push_back({8'hC5, 4'd1, 4'd1, address});
    words.push_back(value);
    internal_packet(words, reply);
  endtask

  task automatic read_state(input int flow, output logic [31:0] word_a,
                            output logic [31:0] word_b);
    logic [31:0] words [$];
    logic [31:0] reply [$];
    words.push_back({8'hC5, 4'd5, 4'd0, 16'(flow)});
    internal_packet(words, reply);
    if (reply.size() != 3)
      fail("state read without its two data words");
    word_a = reply[1];
    word_b = reply[2];
  endtask

  task automatic conserve(input int first, input int last);
    logic [31:0] word_a;
    logic [31:0] word_b;
    longint      expected;
    for (int flow = first; flow <= last; flow++) begin
      read_state(flow, word_a, word_b);
      expected = requested[flow] - granted[flow];
      if (requested[flow] <= BACKLOG_MAX && longint'(word_a[31:12]) != expected)
        fail($sformatf("flow %0d backlog %0d, requested %0d and granted %0d", flow,
                       word_a[31:12], requested[flow], granted[flow]));
      if (expected < 0)
        fail($sformatf("flow %0d granted %0d above its %0d requested", flow, granted[flow],
                       requested[flow]));
    end
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic clear_after_reset();
    map_expected.delete();
    grant_expected.delete();
    events.delete();
    descriptors.delete();
    received_beats.delete();
    received_grants.delete();
    header_due = 1;
    saw_null = 0;
    map_sequence = 0;
    maps_checked = 0;
    awaiting_response = 0;
    map_pending = 0;
    grant_pending = 0;
    cfg_out_pending = 0;
    cfg_since_release = 0;
    thru_known = 1;
    thru_last_word = '0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      qos_shadow[flow] = '0;
      requested[flow] = 0;
      granted[flow] = 0;
    end
    drops_sent = 0;
    minislots_shadow = 0;
    contention_shadow = 0;
    ranging_shadow = 0;
    frame_shadow = 9'h100;
    deficit_max_shadow = 16'hFFFF;
    map_next_shadow = 0;
    map_period_shadow = 0;
  endtask

  task automatic assert_core_reset(input bit stop_ts);
    @(negedge clk_core);
    if (stop_ts)
      ts_clock_run = 0;
    rst_core_n = 0;
    reset_seen = 1;
    clear_after_reset();
  endtask

  task automatic release_core_reset(input int hold, input bit wait_init);
    int waited;
    wait_cycles(hold);
    rst_core_n = 1;
    if (wait_init) begin
      waited = 0;
      while (!cfg_in_ready) begin
        @(negedge clk_core);
        waited++;
        if (waited > INIT_LIMIT)
          fail("cfg_in_ready still low after initialization");
      end
    end
  endtask

  task automatic set_shadow_register(input logic [15:0] address, input logic [31:0] value);
    case (address)
      REG_MAP_PERIOD:    map_period_shadow = value[15:0];
      REG_MAP_NEXT:      map_next_shadow = value;
      REG_MAP_MINISLOTS: minislots_shadow = value[11:0];
      REG_REGIONS: begin
        contention_shadow = value[7:0];
        ranging_shadow = value[15:8];
      end
      REG_FRAME_LEN:     frame_shadow = value[8:0];
      REG_DEFICIT_MAX:   deficit_max_shadow = value[15:0];
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------

  task automatic finish_workload_map();
    longint started;
    maps_finished++;
    if (trigger_cycles.size() == 0)
      fail("MAP sent without a trigger");
    started = trigger_cycles.pop_front();
    if (maps_finished > 2 && cycle + 1 - started > worst_map_cycles)
      worst_map_cycles = cycle + 1 - started;
  endtask

  task automatic record_full_map();
    longint span;
    longint rate;
    if (trace)
      $display("TRACE workload MAP %0d: %0d grants, end %0d, descriptors over %0d cycles",
               check_sequence, check_grants, check_start, last_grant_cycle - first_grant_cycle);
    if (check_grants >= 240 && check_start == check_minislots && maps_checked >= 2) begin
      span = last_grant_cycle - first_grant_cycle;
      rate = span > 0 ? (1000 * longint'(check_grants)) / span : 0;
      if (full_maps == 0 || rate < worst_grant_rate)
        worst_grant_rate = rate;
      full_maps++;
    end
  endtask

  task automatic workload_traffic(input int target);
    bit building;
    bit near_trigger;
    int flow;
    int tries;
    building = triggers_seen > maps_finished;
    near_trigger = $signed(ts_value - trigger_next) >= -8;
    active_flows = 0;
    for (int index = 0; index < FLOWS; index++)
      if (planned[index] > granted[index])
        active_flows++;
    if (active_flows >= target || request_queue.size() > 2)
      return;
    if (!building && near_trigger)
      return;
    tries = 0;
    while (tries < FLOWS) begin
      flow = fresh_pointer;
      fresh_pointer = (fresh_pointer + 1) % FLOWS;
      tries++;
      if (planned[flow] != granted[flow])
        continue;
      if (building && int'(qos_shadow[flow][49:47]) < lowest_second_priority)
        continue;
      request_queue.push_back({39'd0, 9'(flow), 16'd350});
      planned[flow] += 350;
      return;
    end
  endtask

  task automatic run_workload(input int count, input int target);
    logic [31:0] value;
    int waited;
    workload_on = 1;
    trigger_next = map_next_shadow;
    triggers_seen = 0;
    maps_finished = 0;
    worst_map_cycles = 0;
    worst_grant_rate = 0;
    full_maps = 0;
    lowest_second_priority = 8;
    workload_first = map_sequence;
    workload_sequence = map_sequence;
    fresh_pointer = 0;
    for (int flow = 0; flow < FLOWS; flow++)
      planned[flow] = requested[flow];
    ts_counting = 1;
    waited = 0;
    while (maps_finished < count) begin
      @(negedge clk_core);
      workload_traffic(target);
      waited++;
      if (waited > 40 * WAIT_LIMIT)
        fail($sformatf("workload stuck after %0d MAPs", maps_finished));
    end

    // Stop triggers, then drain
    write_register(REG_CTRL, 32'd0);
    read_register(REG_MAP_NEXT, value);
    while (trigger_next != value && $signed(trigger_next - value) > 0)
      begin
        trigger_next = trigger_next - {16'd0, map_period_shadow};
        triggers_seen--;
        void'(trigger_cycles.pop_back());
      end
    waited = 0;
    while (maps_finished < triggers_seen || events.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("workload MAPs did not drain");
    end
    wait_cycles(64);
    ts_counting = 0;
    workload_on = 0;
    $display("NOTE workload: %0d MAPs, %0d full, %0d triggers", maps_finished, full_maps,
             triggers_seen);
    if (full_maps < count - 4)
      fail($sformatf("only %0d of %0d workload MAPs held 240 grants over all minislots",
                     full_maps, count));
    $display("FIGURE map_cycles %0d", worst_map_cycles);
    $display("FIGURE grants_per_kcycle %0d", worst_grant_rate);
    if (worst_map_cycles > 1000)
      fail($sformatf("map_cycles %0d above 1000", worst_map_cycles));
    if (worst_grant_rate < 500)
      fail($sformatf("grants_per_kcycle %0d below 500", worst_grant_rate));
  endtask

  // ---------------------------------------------------------------
  // Same-flow request burst
  // ---------------------------------------------------------------

  task automatic run_burst(input int flow, input int count, input logic [63:0] data);
    longint started;
    longint ended;
    int     second;
    int     limit;
    int     waited;
    second = int'(data[24:16]);
    wait_requests(0);
    for (int index = 0; index < count; index++) begin
      int which;
      which = (data[31] && index % 2 == 1) ? second : flow;
      request_queue.push_back({39'd0, 9'(which), data[15:0]});
    end
    @(negedge clk_core);
    started = cycle;
    waited = 0;
    while (request_queue.size() > 0 || req_valid) begin
      @(negedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("request burst stuck");
    end
    ended = cycle;
    limit = count + count / 8 + 24;
    $display("NOTE burst of %0d requests taken in %0d cycles", count, ended - started);
    if (ended - started > longint'(limit))
      fail($sformatf("burst of %0d requests took %0d cycles, limit %0d", count,
                     ended - started, limit));
  endtask

  // ---------------------------------------------------------------
  // Drop counter saturation
  // ---------------------------------------------------------------

  task automatic run_saturate();
    logic [31:0] value;
    for (int index = 0; index < 65540; index++)
      request_queue.push_back({24'd0, 1'b1, 23'd0, 16'(index)});
    wait_requests(64);
    read_register(REG_REQ_DROPS, value);
    if (value != 32'h0000FFFF)
      fail($sformatf("REQ_DROPS reads %h after 65540 dropped requests", value));
  endtask

  // ---------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------

  task automatic run_script();
    int          position;
    logic [127:0] line;
    logic [7:0]  command;
    logic [23:0] arg_a;
    logic [31:0] arg_b;
    logic [63:0] data;
    int          group_last;
    group_last = -1;
    position = 0;
    forever begin
      line = script[position];
      position++;
      command = line[127:120];
      arg_a = line[119:96];
      arg_b = line[95:64];
      data = line[63:0];
      case (command)
        CMD_END: return;

        CMD_CFG_SEND:
          cfg_queue.push_back('{word: data[31:0], last: arg_a[0], bound: arg_b});

        CMD_CFG_EXPECT:
          cfg_expected.push_back('{word: data[31:0], mask: arg_b, last: arg_a[0]});

        CMD_REQ_SEND:
          request_queue.push_back(data);

        CMD_WAIT_CFG:
          wait_cfg_idle();

        CMD_WAIT_CYCLES:
          wait_cycles(int'(arg_a));

        CMD_TS_SET: begin
          if (!arg_b[0]) begin
            wait_cfg_idle();
            wait_requests(0);
          end
          @(negedge clk_ts);
          ts_value = data[31:0];
          @(posedge clk_ts);
          ts_edge_cycle = cycle;
          wait_cycles(int'(arg_a));
        end

        CMD_MAP_EXPECT, CMD_GRANT_EXPECT: begin
          expect_t item;
          item = '{primary: data, other: data, first: arg_a[1], last: arg_a[0],
                   group: arg_a[19:8]};
          if (int'(arg_a[19:8]) != group_last) begin
            group_ok_primary[arg_a[19:8]] = 1;
            group_ok_other[arg_a[19:8]] = 1;
            group_last = int'(arg_a[19:8]);
          end
          if (command == CMD_MAP_EXPECT)
            map_expected.push_back(item);
          else
            grant_expected.push_back(item);
        end

        CMD_MAP_ALT:
          map_expected[map_expected.size() - 1].other = data;

        CMD_GRANT_ALT:
          grant_expected[grant_expected.size() - 1].other = data;

        CMD_WAIT_MAP:
          wait_maps(int'(arg_a), int'(arg_b));

        CMD_WAIT_REQ:
          wait_requests(int'(arg_a));

        CMD_RESET_ASSERT:
          assert_core_reset(arg_b[0]);

        CMD_RESET_RELEASE:
          release_core_reset(int'(arg_a), arg_b[0]);

        CMD_TS_RESET: begin
          if (ts_clock_run)
            @(negedge clk_ts);
          rst_ts_n = arg_a[0];
          ts_value = data[31:0];
        end

        CMD_MODE:
          case (int'(arg_a))
            MODE_EXACT:       exact_mode = arg_b[0];
            MODE_MAP_READY:   map_ready_mode = int'(arg_b);
            MODE_GRANT_READY: grant_ready_mode = int'(arg_b);
            MODE_CFG_READY:   cfg_ready_mode = int'(arg_b);
            MODE_REQ_GAPS:    request_gaps = int'(arg_b);
            MODE_ORDER:       order_check = arg_b[0];
            MODE_TABLE_PAIR:  pair_mode = int'(arg_b);
            default:          fail("unknown mode selector");
          endcase

        CMD_POLL: begin
          logic [31:0] value;
          int          tries;
          tries = 0;
          do begin
            read_register(data[15:0], value);
            tries++;
            if (tries > 2000)
              fail($sformatf("register %h stays %h", data[15:0], value));
          end while ((value & arg_b) != data[63:32]);
        end

        CMD_SHADOW_QOS:
          qos_shadow[arg_a[8:0]] = data;

        CMD_SHADOW_CAP: begin
          cap_shadow[arg_a[7:0]] = data;
          cap_known[arg_a[7:0]] = 1;
        end

        CMD_SHADOW_REG:
          set_shadow_register(arg_a[15:0], arg_b);

        CMD_CONSERVE:
          conserve(int'(arg_a), int'(arg_b));

        CMD_WORKLOAD:
          run_workload(int'(arg_a), int'(arg_b));

        CMD_FLOOD: begin
          flood_on = arg_a[0];
          flood_drops = !arg_a[1];
          flood_only_drops = arg_a[2];
          flood_mask = arg_b[8:0];
          flood_base = arg_b[17:9];
        end

        CMD_MAP_TIME: begin
          $display("NOTE MAP %0d sent %0d cycles after its trigger", map_sequence - 8'd1,
                   map_end_cycle - ts_edge_cycle);
          if (map_end_cycle - ts_edge_cycle > longint'(arg_a))
            fail($sformatf("MAP took %0d cycles from its trigger, limit %0d",
                           map_end_cycle - ts_edge_cycle, arg_a));
        end

        CMD_WAIT_GRANTS: begin
          int waited;
          waited = 0;
          while (grant_expected.size() > 0) begin
            @(negedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT)
              fail("grant descriptors stuck");
          end
          wait_cycles(int'(arg_a));
        end

        CMD_BURST:
          run_burst(int'(arg_a), int'(arg_b), data);

        CMD_NOTE:
          if (trace)
            $display("TRACE %0d case %0d", cycle, arg_a);

        CMD_TS_CLOCK: begin
          if (arg_a[1])
            ts_value = data[31:0];
          ts_clock_run = arg_a[0];
        end

        CMD_QUIET: begin
          repeat (int'(arg_a)) begin
            @(negedge clk_core);
            #2;
            if (map_valid || grant_valid || cfg_out_valid)
              fail("output valid during a quiet interval");
          end
        end

        CMD_SATURATE:
          run_saturate();

        CMD_DROPS: begin
          logic [31:0] value;
          wait_requests(32);
          read_register(REG_REQ_DROPS, value);
          if (value != 32'(drops_sent))
            fail($sformatf("REQ_DROPS %0d after %0d dropped requests", value, drops_sent));
        end

        CMD_TABLE_PAIR:
          pair_table[arg_a[8]][arg_a[7:0]] = data;

        CMD_PAIR_MISSES: begin
          $display("NOTE %0d grants fit neither table", pair_misses);
          if (pair_misses < int'(arg_a))
            fail($sformatf("%0d grants fit neither table, at least %0d expected", pair_misses,
                           arg_a));
          pair_misses = 0;
        end

        CMD_FAIRNESS: begin
          if (arg_b == 0) begin
            $display("NOTE %0d MAPs, longest run without a grant %0d MAPs", fair_maps, fair_worst);
            if (fair_maps < 2 * fair_window)
              fail($sformatf("grant windows checked over %0d MAPs only", fair_maps));
            fair_on = 0;
          end else begin
            fair_first = int'(arg_a);
            fair_last = int'(arg_b[15:0]);
            fair_window = int'(arg_b[31:16]);
            fair_maps = 0;
            fair_worst = 0;
            for (int flow = 0; flow < FLOWS; flow++) begin
              fair_granted_at[flow] = 0;
              fair_hit[flow] = 0;
            end
            fair_on = 1;
          end
        end

        // The reset follows the edge that transfers the chosen beat, so the
        // MAC holds exactly that many beats of the cut MAP.
        CMD_RESET_AT_BEAT: begin
          int starts;
          int waited;
          starts = mac_starts;
          waited = 0;
          do begin
            @(negedge clk_core);
            #2;
            waited++;
            if (waited > WAIT_LIMIT)
              fail($sformatf("MAP never reached beat %0d", arg_a));
          end while (!(mac_starts > starts && mac_open && mac_beats.size() >= int'(arg_a)));
          @(posedge clk_core);
          #1;
          if (arg_b[0])
            ts_clock_run = 0;
          rst_core_n = 0;
          reset_seen = 1;
          clear_after_reset();
          mac_drops = 0;
          $display("NOTE core reset after beat %0d of a MAP", mac_beats.size());
        end

        CMD_MAP_DROPS: begin
          if (mac_drops != int'(arg_a))
            fail($sformatf("%0d unfinished MAPs dropped, expected %0d", mac_drops, arg_a));
          mac_drops = 0;
        end

        CMD_TS_TAKE: begin
          realtime ts_edge;
          wait_cfg_idle();
          wait_requests(0);
          @(negedge clk_ts);
          ts_value = data[31:0];
          @(posedge clk_ts);
          ts_edge = $realtime;
          while ($realtime < ts_edge + real'(arg_a) * period_ns)
            @(negedge clk_core);
        end

        // clk_ts stops after an edge whose count since the timestamp reset
        // has the chosen parity
        CMD_TS_STOP: begin
          do begin
            @(posedge clk_ts);
            #1;
          end while (ts_edges % 2 != int'(arg_a[0]));
          ts_clock_run = 0;
        end

        CMD_CAND_BEAT:
          candidate_beats[arg_a[4:0]].push_back(data);

        CMD_CAND_GRANT:
          candidate_grants[arg_a[4:0]].push_back(data);

        CMD_CAND_CHECK:
          check_candidates(int'(arg_a));

        // Timestamp reset at a chosen delay after a clk_ts edge, with a
        // sample presented only while the reset is asserted
        CMD_TS_RESET_AT: begin
          wait_cfg_idle();
          @(negedge clk_ts);
          ts_value = arg_b;
          @(posedge clk_ts);
          #(real'(arg_a) * 0.1);
          rst_ts_n = 0;
          ts_value = data[31:0];
          repeat (3) @(posedge clk_ts);
          @(negedge clk_ts);
          ts_value = arg_b;
          @(negedge clk_ts);
          rst_ts_n = 1;
          repeat (4) @(posedge clk_ts);
        end

        default:
          fail($sformatf("unknown script command %h at line %0d", command, position));
      endcase
    end
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  initial begin
    string path;
    for (int index = 0; index < SCRIPT_WORDS; index++)
      script[index] = '0;
    for (int index = 0; index < 256; index++) begin
      cap_shadow[index] = '0;
      cap_known[index] = 0;
    end
    for (int index = 0; index < 4096; index++) begin
      group_ok_primary[index] = 1;
      group_ok_other[index] = 1;
    end
    failed = 0;
    ts_clock_run = 1;
    ts_counting = 0;
    request_gaps = 0;
    map_ready_mode = READY_ALWAYS;
    grant_ready_mode = READY_ALWAYS;
    cfg_ready_mode = READY_ALWAYS;
    map_stall = 0;
    grant_stall = 0;
    cfg_stall = 0;
    flood_on = 0;
    flood_drops = 0;
    flood_only_drops = 0;
    flood_mask = 0;
    flood_base = 0;
    ts_edge_cycle = 0;
    map_end_cycle = 0;
    exact_mode = 1;
    order_check = 0;
    internal_owner = 0;
    workload_on = 0;
    reset_seen = 0;
    since_release = 0;
    thru_known = 0;
    thru_valid_history[0] = 0;
    thru_valid_history[1] = 0;
    thru_data_history[0] = '0;
    thru_data_history[1] = '0;
    cfg_bound_now = 0;
    cfg_bound_pending = 0;
    cfg_last_cycle = 0;
    mac_open = 0;
    mac_starts = 0;
    mac_drops = 0;
    pair_mode = PAIR_OFF;
    pair_misses = 0;
    fair_on = 0;
    clear_after_reset();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, script);
    if (script[0][127:120] != CMD_NOTE)
      fail($sformatf("no script in %s", path));
    $display("NOTE test %s, clk_core %0.3f ns, clk_ts %0.3f ns", test_name, period_ns, ts_period_ns);

    // Both resets at start, clk_ts running
    #(period_ns * 3.3);
    rst_ts_n = 0;
    assert_core_reset(0);
    repeat (4) @(negedge clk_ts);
    rst_ts_n = 1;
    release_core_reset(4, 1);

    run_script();

    wait_cfg_idle();
    wait_requests(16);
    if (map_expected.size() > 0 || grant_expected.size() > 0)
      fail("expected MAP output never came");
    if (pair_misses > 0)
      fail($sformatf("%0d grants fit neither table and were never checked", pair_misses));
    $display("NOTE %0d MAPs checked in the last reset interval", maps_checked);
    $display("NOTE simulated time %0.1f us", $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(50_000_000);
    fail("watchdog");
  end

endmodule
