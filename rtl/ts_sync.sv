// ===========================================================================
// ts_sync.sv    Timestamp capture and crossing to the core
// ===========================================================================

module ts_sync (
  input  logic        clk_ts,
  input  logic        rst_ts_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] ts_value,
  output logic        ts_take,
  output logic [31:0] ts_word
);

  logic [31:0] held_value;
  logic        held_valid;
  logic        held_toggle;
  logic        toggle_synced;
  logic        valid_synced;
  logic        toggle_seen;
  logic [1:0]  arm_count;
  logic        armed;
  logic        take_pending;

  // ---------------------------------------------------------------------------
  // Capture in clk_ts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_ts) begin
    held_value <= ts_value;
  end

  always_ff @(posedge clk_ts or negedge rst_ts_n) begin
    if (!rst_ts_n) begin
      held_valid  <= 1'b0;
      held_toggle <= 1'b0;
    end else begin
      held_valid  <= 1'b1;
      held_toggle <= ~held_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing and take in clk_core
  // ---------------------------------------------------------------------------

  bit_sync u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (held_toggle),
    .q     (toggle_synced)
  );

  bit_sync u_valid_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (held_valid),
    .q     (valid_synced)
  );

  // The synchronizer shows the true flag from the second edge after the
  // reset. Changes are ignored until the third, when toggle_seen holds a
  // real value, and a word held before the reset is never taken.
  assign armed = (arm_count == 2'd3);

  // The two synchronized bits can change one cycle apart, so the valid bit
  // is checked one cycle after the flag moves. A flag change caused by a
  // timestamp reset then always meets a cleared valid bit. held_value is
  // stable for eleven core cycles after the flag changes.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_count    <= 2'd0;
      toggle_seen  <= 1'b0;
      take_pending <= 1'b0;
      ts_take      <= 1'b0;
      ts_word      <= 32'd0;
    end else begin
      if (!armed) begin
        arm_count <= arm_count + 2'd1;
      end
      toggle_seen  <= toggle_synced;
      take_pending <= armed && (toggle_synced != toggle_seen);
      ts_take      <= take_pending && valid_synced;
      if (take_pending && valid_synced) begin
        ts_word <= held_value;
      end
    end
  end

endmodule
