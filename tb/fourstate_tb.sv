// ---------------------------------------------------------------
// fourstate_tb.sv    Four-state reset check of the control outputs
// ---------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF   = 4.3475;
  localparam real TS_HALF     = 48.828;
  localparam int  HOLD_CYCLES = 16;
  localparam int  INIT_LIMIT  = 700;
  localparam int  IDLE_CYCLES = 256;

  logic         clk_core = 1'b0;
  logic         clk_ts   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ts_n   = 1'b1;
  logic [31:0]  ts_value = 32'd0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data = 64'd0;
  logic         grant_valid;
  logic         grant_ready = 1'b1;
  logic [63:0]  grant_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = 32'd0;
  logic         cfg_in_last = 1'b0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         map_valid;
  logic         map_ready = 1'b1;
  logic [63:0]  map_data;
  logic         map_first;
  logic         map_last;
  logic         thru_in_valid = 1'b0;
  logic [143:0] thru_in_data = '0;
  logic         thru_out_valid;
  logic [143:0] thru_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  ussch dut (.*);

  always #(CORE_HALF) clk_core = !clk_core;
  always #(TS_HALF)   clk_ts   = !clk_ts;

  always @(posedge clk_ts) ts_value <= ts_value + 32'd1;

  // ---------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------

  localparam int CONTROLS = 17;
  logic [CONTROLS-1:0] controls;
  assign controls = {req_ready, grant_valid, cfg_in_ready, cfg_out_valid, cfg_out_last,
                     map_valid, map_first, map_last, thru_out_valid, scan_out};

  function automatic string unknown_names(logic [CONTROLS-1:0] value);
    string names[CONTROLS] = '{"req_ready", "grant_valid", "cfg_in_ready", "cfg_out_valid",
                               "cfg_out_last", "map_valid", "map_first", "map_last",
                               "thru_out_valid",
                               "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                               "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    string text = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (value[CONTROLS-1-i] !== 1'b0 && value[CONTROLS-1-i] !== 1'b1) text = {text, " ", names[i]};
    end
    return text;
  endfunction

  int  errors  = 0;
  int  samples = 0;
  bit  armed   = 1'b0;
  int  cycle   = 0;

  task automatic sample(string when);
    samples++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 20) begin
        $display("FOURSTATE FAIL cycle %0d (%s), t=%0t: X or Z on%s", cycle, when, $time,
                 unknown_names(controls));
      end
    end
  endtask

  // Every core cycle, half a period after the edge
  always @(negedge clk_core) begin
    cycle++;
    if (armed) sample("mid-cycle");
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  int ready_cycle;

  initial begin
    // Power-up: every register unknown, then both resets asserted
    // between core edges. They act asynchronously, so the outputs
    // are judged from the next instant on.
    #0.5;
    $display("FOURSTATE %0d control outputs unknown before the reset",
             $countbits(controls, 1'bx, 1'bz));
    #0.5;
    rst_core_n = 1'b0;
    rst_ts_n   = 1'b0;
    #0.5;
    armed = 1'b1;
    sample("at reset assertion");

    repeat (HOLD_CYCLES) @(posedge clk_core);
    repeat (2) @(posedge clk_ts);
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_ts_n   = 1'b1;

    // Initialization sweep
    ready_cycle = -1;
    for (int i = 0; i < INIT_LIMIT; i++) begin
      @(posedge clk_core);
      #1.0;
      if (req_ready === 1'b1 && cfg_in_ready === 1'b1) begin
        ready_cycle = i;
        break;
      end
    end
    if (ready_cycle < 0) begin
      errors++;
      $display("FOURSTATE FAIL req_ready and cfg_in_ready not both high within %0d cycles of the release",
               INIT_LIMIT);
    end else begin
      $display("FOURSTATE ports ready %0d cycles after the core reset release", ready_cycle + 1);
    end

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    $display("FOURSTATE %0d samples of %0d control outputs, %0d with X or Z", samples, CONTROLS, errors);
    if (errors == 0 && samples > INIT_LIMIT / 2) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
