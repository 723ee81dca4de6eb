// ---------------------------------------------------------------
// scan_flush_tb.sv    Scan shift through every chain of the netlist
// ---------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real HALF   = 20.0;

  logic         clock = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  // Test mode: both clocks are the tester clock, the resets are inactive and
  // scan_mode stays high through shift and capture. The implicit connection
  // leaves scan_mode and map_first out on a netlist without them.
  logic         clk_core;
  logic         clk_ts;
  logic         rst_core_n     = 1'b1;
  logic         rst_ts_n       = 1'b1;
  logic [31:0]  ts_value       = 32'd0;
  logic         req_valid      = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data       = 64'd0;
  logic         grant_valid;
  logic         grant_ready    = 1'b1;
  logic [63:0]  grant_data;
  logic         cfg_in_valid   = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data    = 32'd0;
  logic         cfg_in_last    = 1'b0;
  logic         cfg_out_valid;
  logic         cfg_out_ready  = 1'b1;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         map_valid;
  logic         map_ready      = 1'b1;
  logic [63:0]  map_data;
  logic         map_first;
  logic         map_last;
  logic         thru_in_valid  = 1'b0;
  logic [143:0] thru_in_data   = '0;
  logic         thru_out_valid;
  logic [143:0] thru_out_data;
  logic         scan_mode      = 1'b1;

  assign clk_core = clock;
  assign clk_ts   = clock;

  ussch dut (.*);

  // ---------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------

  // Alternating bits, their complement, zeros, one walking bit, then zeros
  // until it has left every chain. A capture window with no clock edge
  // follows each of the first two flushes, so that every reset synchronizer
  // flip-flop holds a zero while scan_en is low.
  int lengths[CHAINS];
  int margin = 16;
  int phase;
  int cycles;

  function automatic bit stream(int cycle);
    if (cycle < phase) return cycle[0];
    if (cycle < 2 * phase) return !cycle[0];
    if (cycle == 3 * phase) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------

  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int ones[CHAINS];
  int walking_at[CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      ones[chain] = 0;
      walking_at[chain] = -1;
    end
    void'($value$plusargs("margin=%d", margin));
    phase  = longest + margin;
    cycles = 4 * phase + 1;

    // Scan out is sampled and scan in changed half a period ahead of each
    // rising edge, so a bit applied in cycle c is seen in cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == phase || cycle == 2 * phase) begin
        scan_en = 1'b0;
        #(HALF);
        scan_en = 1'b1;
      end
      #(HALF);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== stream(cycle - lengths[chain])) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        if (cycle > 3 * phase && scan_out[chain] === 1'b1) begin
          ones[chain]++;
          if (walking_at[chain] < 0) walking_at[chain] = cycle - 3 * phase;
        end
      end
      scan_in = {CHAINS{stream(cycle)}};
      clock = 1'b1;
      #(HALF);
      clock = 1'b0;
    end

    // ---------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && ones[chain] == 1 && walking_at[chain] == lengths[chain]) begin
        $display("SCAN chain %0d: length %0d, walking one after %0d cycles, %0d bits compared, pass",
                 chain, lengths[chain], walking_at[chain], cycles - lengths[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: length %0d, walking one after %0d cycles (%0d ones), %0d of %0d bits wrong, first in cycle %0d",
                 chain, lengths[chain], walking_at[chain], ones[chain], mismatches[chain],
                 cycles - lengths[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN DONE %0d cycles, capture windows before cycles %0d and %0d", cycles, phase,
             2 * phase);
    $finish;
  end

endmodule
