// ===========================================================================
// packer.sv    Grant packing into minislots and MAP close
// ===========================================================================

module packer #(
  parameter int PACKER_WINDOW = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] cfg_map_minislots,
  input  logic [7:0]  cfg_cont_len,
  input  logic [7:0]  cfg_rang_len,
  input  logic [8:0]  cfg_frame_len,

  input  logic        map_start,
  input  logic [7:0]  map_seq,

  input  logic        pg_valid,
  output logic        pg_ready,
  input  logic [8:0]  pg_flow,
  input  logic [13:0] pg_sid,
  input  logic [1:0]  pg_profile,
  input  logic        pg_pass,
  input  logic [2:0]  pg_prio,
  input  logic [15:0] pg_bytes,
  input  logic        walk_end,

  output logic        pk_closed,
  output logic        pk_done,
  output logic        pk_idle,

  output logic        ie_valid,
  input  logic        ie_ready,
  output logic [31:0] ie_data,
  output logic        ie_last,

  output logic        gd_valid,
  input  logic        gd_ready,
  output logic [63:0] gd_data,

  output logic        rt_valid,
  input  logic        rt_ready,
  output logic [8:0]  rt_flow,
  output logic [15:0] rt_bytes,
  output logic        rt_pass,

  output logic        returned_valid,
  output logic [8:0]  returned_flow,
  output logic [2:0]  returned_prio,

  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic        cap_write,
  input  logic [7:0]  cap_addr,
  input  logic [63:0] cap_wdata,
  output logic        cap_done,
  output logic [63:0] cap_rdata
);

  // The ring holds the window and, in one more slot, the minislot before it.
  localparam int RING        = PACKER_WINDOW + 1;
  localparam int SLOT_BITS   = $clog2(RING);
  localparam int GRANT_LIMIT = 253;

  // Slots sharing one copy of the grant target
  localparam int TARGET_GROUP  = 5;
  localparam int TARGET_GROUPS = (RING + TARGET_GROUP - 1) / TARGET_GROUP;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(RING - 1);

  localparam logic [1:0] REFILL_IDLE   = 2'd0;
  localparam logic [1:0] REFILL_TOTAL  = 2'd1;
  localparam logic [1:0] REFILL_WAIT   = 2'd2;
  localparam logic [1:0] REFILL_STREAM = 2'd3;

  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_TOTAL    = 2'd1;
  localparam logic [1:0] KIND_PREVIOUS = 2'd2;
  localparam logic [1:0] KIND_ENTRY    = 2'd3;

  localparam logic [1:0] ACTION_PLACE  = 2'd0;
  localparam logic [1:0] ACTION_CUT    = 2'd1;
  localparam logic [1:0] ACTION_RETURN = 2'd2;

  // Greater and equal flags of the four 4-bit groups below the sign bit
  function automatic logic [7:0] group_flags(input logic [16:0] capacity, input logic [16:0] target);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int g = 0; g < 4; g++) begin
      greater[g] = (capacity[4*g +: 4] > target[4*g +: 4]);
      equal[g]   = (capacity[4*g +: 4] == target[4*g +: 4]);
    end
    return {greater, equal};
  endfunction

  // The same flags for the two 8-bit halves
  function automatic logic [3:0] half_flags(input logic [7:0] flags);
    logic [3:0] greater;
    logic [3:0] equal;
    {greater, equal} = flags;
    return {greater[3] || (equal[3] && greater[2]), greater[1] || (equal[1] && greater[0]),
            equal[3] && equal[2], equal[1] && equal[0]};
  endfunction

  // Capacity at or above the target, as the sign of the 17-bit difference
  function automatic logic reaches(input logic [3:0] flags, input logic capacity_sign,
                                   input logic target_sign);
    logic [1:0] greater;
    logic [1:0] equal;
    {greater, equal} = flags;
    return capacity_sign ^ target_sign ^ (greater[1] || (equal[1] && (greater[0] || equal[0])));
  endfunction

  // Word of one profile, the low byte picked by one copy of the decoded
  // profile and the upper bits by the other
  function automatic logic [16:0] profile_word(input logic [3:0][16:0] words,
                                               input logic [3:0] low_select,
                                               input logic [3:0] high_select);
    logic [16:0] result;
    logic [16:0] word;
    result = '0;
    for (int p = 0; p < 4; p++) begin
      word = words[p];
      if (low_select[p]) begin
        result[7:0] = result[7:0] | word[7:0];
      end
      if (high_select[p]) begin
        result[16:8] = result[16:8] | word[16:8];
      end
    end
    return result;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [RING-1:0] onehot);
    logic [SLOT_BITS-1:0] result;
    result = '0;
    for (int k = 0; k < RING; k++) begin
      if (onehot[k]) begin
        result = result | SLOT_BITS'(k);
      end
    end
    return result;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // MAP setup
  // ---------------------------------------------------------------------------

  logic        building;
  logic [11:0] minislots;
  logic [7:0]  frame_last;
  logic [7:0]  contention_length;
  logic [7:0]  sequence_number;
  logic [8:0]  first_free;
  logic [11:0] next_minislot;
  logic        walk_ended;
  logic        closed;

  logic [8:0]  start_length;
  logic        start_closed;
  logic [7:0]  start_frame_last;
  logic        ring_start;
  logic        ring_primed;
  logic        ring_match;
  logic        access_busy;

  assign start_length     = {1'b0, cfg_cont_len} + {1'b0, cfg_rang_len};
  assign start_closed     = ({3'd0, start_length} >= cfg_map_minislots);
  assign start_frame_last = ((cfg_frame_len == 9'd0) || (cfg_frame_len > 9'd256)) ? 8'd255 :
                                                                                  8'(cfg_frame_len - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contention_length <= 8'd0;
      sequence_number   <= 8'd0;
    end else if (map_start) begin
      contention_length <= cfg_cont_len;
      sequence_number   <= map_seq;
    end
  end

  // While idle the ring is filled ahead for the configuration in force. A
  // MAP with the same minislots, reservations and frame keeps it. Any other
  // start, a table write or a change of those registers restarts it.
  assign ring_match = ring_primed && (minislots == cfg_map_minislots) &&
                      (frame_last == start_frame_last) && (first_free == start_length);
  assign ring_start = map_start ? !ring_match : (!building && !access_busy && !ring_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_primed <= 1'b0;
      minislots   <= 12'd0;
      frame_last  <= 8'd0;
      first_free  <= 9'd0;
    end else begin
      if (map_start || (cap_valid && cap_ready && cap_write)) begin
        ring_primed <= 1'b0;
      end else if (ring_start) begin
        ring_primed <= 1'b1;
      end
      if (ring_start) begin
        minislots  <= cfg_map_minislots;
        frame_last <= start_frame_last;
        first_free <= start_length;
      end
    end
  end

  // Table index of the minislot before the first free one
  logic [8:0] divide_dividend;
  logic [8:0] divide_remainder;
  logic [3:0] divide_steps;
  logic       divide_busy;
  logic [9:0] divide_trial;
  logic [9:0] divide_length;

  assign divide_trial  = {divide_remainder, divide_dividend[8]};
  assign divide_length = {2'd0, frame_last} + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_dividend  <= 9'd0;
      divide_remainder <= 9'd0;
      divide_steps     <= 4'd0;
      divide_busy      <= 1'b0;
    end else if (ring_start) begin
      divide_dividend  <= start_length - 9'd1;
      divide_remainder <= 9'd0;
      divide_steps     <= 4'd9;
      divide_busy      <= 1'b1;
    end else if (divide_busy) begin
      if (divide_trial >= divide_length) begin
        divide_remainder <= 9'(divide_trial - divide_length);
      end else begin
        divide_remainder <= divide_trial[8:0];
      end
      divide_dividend <= {divide_dividend[7:0], 1'b0};
      divide_steps    <= divide_steps - 4'd1;
      if (divide_steps == 4'd1) begin
        divide_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capacity table port
  // ---------------------------------------------------------------------------

  logic [1:0]           refill_state;
  logic [11:0]          refill_minislot;
  logic [7:0]           refill_index;
  logic                 refill_previous;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_slot_free;
  logic                 refill_issue;
  logic [1:0]           refill_kind;
  logic                 refill_frame_end;
  logic                 refill_map_end;

  logic                 access_pending;
  logic                 access_write;
  logic [7:0]           access_address;
  logic [63:0]          access_wdata;
  logic                 access_stage_one;
  logic                 access_stage_two;

  logic                 table_enable;
  logic                 table_write;
  logic [7:0]           table_address;
  logic [63:0]          table_rdata;

  logic [RING-1:0]      slot_valid;
  logic [RING-1:0]      previous_onehot;

  assign issue_slot_free = !slot_valid[issue_slot] && !previous_onehot[issue_slot];

  always_comb begin
    refill_issue = 1'b0;
    refill_kind  = KIND_NONE;
    if ((ring_primed || (building && !closed)) && !access_pending) begin
      if (refill_state == REFILL_TOTAL) begin
        refill_issue = 1'b1;
        refill_kind  = KIND_TOTAL;
      end else if (refill_state == REFILL_STREAM) begin
        refill_issue = refill_previous || issue_slot_free;
        refill_kind  = refill_previous ? KIND_PREVIOUS : KIND_ENTRY;
      end
    end
  end

  assign refill_frame_end = (refill_index == frame_last);
  assign refill_map_end   = (refill_minislot == minislots - 12'd1);

  // With no reservations the word before minislot 0 is taken as the last
  // word of the frame, read with a zero offset. The frame total is then
  // added before minislot 0 and the first difference stays exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_state    <= REFILL_IDLE;
      refill_minislot <= 12'd0;
      refill_index    <= 8'd0;
      refill_previous <= 1'b0;
      issue_slot      <= '0;
    end else if (ring_start) begin
      refill_state <= start_closed ? REFILL_IDLE : REFILL_TOTAL;
      issue_slot   <= '0;
    end else begin
      case (refill_state)
        REFILL_TOTAL: begin
          if (refill_issue) begin
            refill_state <= REFILL_WAIT;
          end
        end
        REFILL_WAIT: begin
          if (!divide_busy) begin
            refill_state    <= REFILL_STREAM;
            refill_previous <= 1'b1;
            refill_minislot <= {3'd0, first_free} - 12'd1;
            refill_index    <= (first_free == 9'd0) ? frame_last : divide_remainder[7:0];
          end
        end
        REFILL_STREAM: begin
          if (refill_issue) begin
            refill_previous <= 1'b0;
            refill_minislot <= refill_minislot + 12'd1;
            refill_index    <= refill_frame_end ? 8'd0 : refill_index + 8'd1;
            issue_slot      <= slot_after(issue_slot);
            if ((refill_kind == KIND_ENTRY) && refill_map_end) begin
              refill_state <= REFILL_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Table access from the configuration port, taken only while idle
  assign access_busy = access_pending || access_stage_one || access_stage_two;
  assign cap_ready   = !building && !map_start && !access_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending   <= 1'b0;
      access_write     <= 1'b0;
      access_address   <= 8'd0;
      access_stage_one <= 1'b0;
      access_stage_two <= 1'b0;
    end else begin
      if (cap_valid && cap_ready) begin
        access_pending <= 1'b1;
        access_write   <= cap_write;
        access_address <= cap_addr;
      end else if (access_pending) begin
        access_pending <= 1'b0;
      end
      access_stage_one <= access_pending;
      access_stage_two <= access_stage_one;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid && cap_ready) begin
      access_wdata <= cap_wdata;
    end
  end

  assign cap_done  = access_stage_two;
  assign cap_rdata = table_rdata;

  assign table_enable  = refill_issue || access_pending;
  assign table_write   = access_pending && access_write;
  assign table_address = access_pending ? access_address :
                         (refill_kind == KIND_TOTAL) ? frame_last : refill_index;

  sram_1p_256x64 u_capacity (
    .clk   (clk),
    .en    (table_enable),
    .we    (table_write),
    .addr  (table_address),
    .wdata (access_wdata),
    .rdata (table_rdata)
  );

  // ---------------------------------------------------------------------------
  // Ring refill
  // ---------------------------------------------------------------------------

  logic [1:0]           read_kind_one;
  logic [1:0]           read_kind_two;
  logic                 read_frame_end_one;
  logic                 read_frame_end_two;
  logic                 read_map_end_one;
  logic                 read_map_end_two;

  logic [3:0][15:0]     frame_total;
  logic [3:0][16:0]     frame_offset;
  logic [3:0][16:0]     arrival_value;
  logic [RING-1:0]      slot_clock;
  logic [3:0][16:0]     last_entry;
  logic [SLOT_BITS-1:0] write_slot;
  logic [RING-1:0]      write_onehot;
  logic [RING-1:0]      entry_onehot;
  logic [RING-1:0]      last_onehot;
  logic                 end_loaded;
  logic                 word_arrival;
  logic                 entry_arrival;

  // Read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind_one      <= KIND_NONE;
      read_kind_two      <= KIND_NONE;
      read_frame_end_one <= 1'b0;
      read_frame_end_two <= 1'b0;
      read_map_end_one   <= 1'b0;
      read_map_end_two   <= 1'b0;
    end else if (ring_start) begin
      read_kind_one      <= KIND_NONE;
      read_kind_two      <= KIND_NONE;
    end else begin
      read_kind_one      <= refill_issue ? refill_kind : KIND_NONE;
      read_kind_two      <= read_kind_one;
      read_frame_end_one <= refill_frame_end;
      read_frame_end_two <= read_frame_end_one;
      read_map_end_one   <= refill_map_end;
      read_map_end_two   <= read_map_end_one;
    end
  end

  // Arriving capacities
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrival_value[p] = frame_offset[p] + {1'b0, table_rdata[16*p +: 16]};
    end
  end

  assign word_arrival  = (read_kind_two == KIND_PREVIOUS) || (read_kind_two == KIND_ENTRY);
  assign entry_arrival = (read_kind_two == KIND_ENTRY);

  always_comb begin
    write_onehot = '0;
    write_onehot[write_slot] = word_arrival;
    entry_onehot = entry_arrival ? write_onehot : '0;
  end

  always_ff @(posedge clk) begin
    if (read_kind_two == KIND_TOTAL) begin
      for (int p = 0; p < 4; p++) begin
        frame_total[p] <= table_rdata[16*p +: 16];
      end
    end
    if (entry_arrival) begin
      last_entry <= arrival_value;
    end
  end

  // Slot registers on their own gated clocks
  for (genvar k = 0; k < RING; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_onehot[k]),
      .test_enable (scan_en),
      .gclk        (slot_clock[k])
    );

    logic [3:0][16:0] entry;

    always_ff @(posedge slot_clock[k]) begin
      entry <= arrival_value;
    end
  end

  // Frame offsets and write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_offset <= '0;
      write_slot   <= '0;
      last_onehot  <= '0;
      end_loaded   <= 1'b0;
    end else if (ring_start) begin
      frame_offset <= '0;
      write_slot   <= '0;
      last_onehot  <= '0;
      end_loaded   <= 1'b0;
    end else begin
      if (word_arrival && read_frame_end_two) begin
        for (int p = 0; p < 4; p++) begin
          frame_offset[p] <= frame_offset[p] + {1'b0, frame_total[p]};
        end
      end
      if (word_arrival) begin
        write_slot <= slot_after(write_slot);
      end
      if (entry_arrival) begin
        last_onehot <= write_onehot;
        if (read_map_end_two) begin
          end_loaded <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation IEs
  // ---------------------------------------------------------------------------

  logic        contention_pending;
  logic        ranging_pending;
  logic        reservation_push;
  logic [31:0] reservation_ie;
  logic        ie_free;

  assign reservation_push = building && (contention_pending || ranging_pending) && ie_free;
  assign reservation_ie   = contention_pending ? {14'h3FFF, 4'd1, 14'd0} :
                                                 {14'h3FFF, 4'd3, 6'd0, contention_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contention_pending <= 1'b0;
      ranging_pending    <= 1'b0;
    end else if (map_start) begin
      contention_pending <= (cfg_cont_len != 8'd0);
      ranging_pending    <= (cfg_rang_len != 8'd0);
    end else if (reservation_push) begin
      if (contention_pending) begin
        contention_pending <= 1'b0;
      end else begin
        ranging_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant input buffer
  // ---------------------------------------------------------------------------

  logic [44:0] input_word [2];
  logic [1:0]  input_count;
  logic        input_push;
  logic        input_pop;
  logic        head_from_port;

  assign pg_ready       = (input_count != 2'd2);
  assign input_push     = pg_valid && pg_ready;
  assign head_from_port = input_push && ((input_count == 2'd0) || ((input_count == 2'd1) && input_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= 2'd0;
    end else begin
      input_count <= input_count + {1'b0, input_push} - {1'b0, input_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_port) begin
      input_word[0] <= {pg_prio, pg_flow, pg_sid, pg_profile, pg_pass, pg_bytes};
    end else if (input_pop) begin
      input_word[0] <= input_word[1];
    end
    if (input_push && !head_from_port) begin
      input_word[1] <= {pg_prio, pg_flow, pg_sid, pg_profile, pg_pass, pg_bytes};
    end
  end

  // ---------------------------------------------------------------------------
  // Window compare
  // ---------------------------------------------------------------------------
  // One grant is placed and the ring advanced per cycle. The next grant's
  // target (capacity before it plus its bytes) is formed ahead for every
  // slot and picked by the selected one, which keeps the adder out of the
  // loop. Past the previous slot a window carries less than 2^15 bytes and
  // a grant less than 2^16, which makes bit 16 of the margin its sign. A
  // grant that spans windows keeps its target.
  //
  // Capacities rise along the ring, and the covered slots therefore form
  // one run whose first slot is found by an edge, not a priority encoder.

  logic                 window_ready;
  logic                 packing_ready;
  logic                 grant_valid;
  logic [8:0]           grant_flow;
  logic [13:0]          grant_sid;
  logic [1:0]           grant_profile;
  logic                 grant_pass;
  logic [2:0]           grant_prio;
  logic [15:0]          grant_bytes;
  logic [16:0]          grant_target;
  logic [11:0]          grant_consumed;
  logic [7:0]           grant_count;

  logic [SLOT_BITS-1:0] previous_slot;

  logic [1:0]           next_profile;
  logic [15:0]          next_bytes;
  logic [16:0]          slot_target [RING];
  logic [RING-1:0]      target_select;
  logic [16:0]          next_target;
  logic [16:0]          last_capacity;
  logic [15:0]          cut_returned;
  logic [RING-1:0]      covered;
  logic [RING-1:0]      covered_before;
  logic [RING-1:0]      first_covered;
  logic [RING-1:0]      select_onehot;
  logic [RING-1:0]      consumed;
  logic [SLOT_BITS-1:0] select_slot;
  logic                 any_covered;
  logic                 window_full;
  logic                 reaches_end;

  logic                 result_free;
  logic                 compare_active;
  logic                 do_place;
  logic                 do_cut;
  logic                 do_continue;
  logic                 do_return;
  logic                 consume;
  logic                 grant_finish;
  logic                 close_now;

  assign packing_ready = building && window_ready && !contention_pending && !ranging_pending;
  assign next_profile  = input_word[0][18:17];
  assign next_bytes    = input_word[0][15:0];

  // Each slot selects its capacity words by its own copies of the profiles
  // of the grant under compare (decoded, twice) and of the head grant, and
  // each group of slots compares against its own copy of the target. Single
  // registers would drive some 850 select pins, or 80 pins a target bit,
  // through deep buffer trees inside the loop. The copies carry a keep so
  // that synthesis does not merge them again.
  //
  // The selected capacities, the compare flags and the group results of the
  // next target are kept as nets too. Synthesis sees these paths far from
  // its own critical path and would otherwise trade them for ripple chains.
  for (genvar g = 0; g < TARGET_GROUPS; g++) begin : g_target
    logic [16:0] target;

    (* keep *) always_ff @(posedge clk) begin
      if (input_pop) begin
        target <= next_target;
      end
    end
  end

  for (genvar k = 0; k < RING; k++) begin : g_compare
    logic [1:0]      head_profile;
    logic [1:0][3:0] compare_select;

    (* keep *) always_ff @(posedge clk) begin
      if (head_from_port) begin
        head_profile <= pg_profile;
      end else if (input_pop) begin
        head_profile <= input_word[1][18:17];
      end
      if (input_pop) begin
        compare_select <= {2{4'b0001 << head_profile}};
      end
    end

    (* keep *) logic [16:0] capacity;
    (* keep *) logic [7:0]  flags;
    (* keep *) logic [3:0]  halves;

    assign capacity       = profile_word(g_slot[k].entry, compare_select[0], compare_select[1]);
    assign slot_target[k] = g_slot[k].entry[head_profile] + {1'b0, next_bytes};
    assign flags          = group_flags(capacity, g_target[k / TARGET_GROUP].target);
    assign halves         = half_flags(flags);
    assign covered[k]     = slot_valid[k] &&
                            reaches(halves, capacity[16], g_target[k / TARGET_GROUP].target[16]);
  end

  // The newest entry is covered whenever any slot is. Its own compare keeps
  // the wide OR of the covered bits out of the finish decision. Its capacity
  // is held already selected for the grant under compare, so the finish
  // decision starts from registers.
  always_ff @(posedge clk) begin
    if (entry_arrival && input_pop) begin
      last_capacity <= arrival_value[next_profile];
    end else if (entry_arrival) begin
      last_capacity <= arrival_value[grant_profile];
    end else if (input_pop) begin
      last_capacity <= last_entry[next_profile];
    end
  end

  (* keep *) logic [7:0] last_flags;
  (* keep *) logic [3:0] last_halves;

  assign last_flags     = group_flags(last_capacity, grant_target);
  assign last_halves    = half_flags(last_flags);
  assign any_covered    = (|slot_valid) && reaches(last_halves, last_capacity[16], grant_target[16]);
  assign covered_before = {covered[RING-2:0], covered[RING-1]};
  assign first_covered  = covered & ~covered_before;
  assign window_full    = &(slot_valid | previous_onehot);
  assign select_onehot  = any_covered ? first_covered : last_onehot;

  assign compare_active = grant_valid && packing_ready && result_free;
  assign do_return      = compare_active && closed;
  assign do_place       = compare_active && !closed && any_covered;
  assign do_cut         = compare_active && !closed && !any_covered && end_loaded;
  assign do_continue    = compare_active && !closed && !any_covered && !end_loaded && window_full;
  assign consume        = do_place || do_cut || do_continue;
  assign grant_finish   = do_place || do_cut || do_return;

  // Valid slots ahead of the covered run, and the first covered slot
  assign consumed    = (slot_valid & ~covered) | first_covered;
  assign select_slot = slot_number(select_onehot);
  assign reaches_end = end_loaded && (|(first_covered & last_onehot));
  assign close_now   = do_cut || (do_place && (reaches_end || (grant_count == 8'(GRANT_LIMIT - 1))));

  // Target of the next grant, needed only after a placement
  assign target_select = grant_valid ? first_covered : previous_onehot;

  // Gathered per slot group first
  (* keep *) logic [TARGET_GROUPS-1:0][16:0] group_next_target;

  always_comb begin
    group_next_target = '0;
    for (int k = 0; k < RING; k++) begin
      if (target_select[k]) begin
        group_next_target[k / TARGET_GROUP] |= slot_target[k];
      end
    end
    next_target = '0;
    for (int g = 0; g < TARGET_GROUPS; g++) begin
      next_target = next_target | group_next_target[g];
    end
  end

  // Bytes left over when the MAP ends inside the grant
  assign cut_returned = grant_target[15:0] - last_capacity[15:0];

  // Grant under compare. The advance is split into the terms known early and
  // the covered compare, kept as nets, to hold the compare one gate away
  // from the wide fanout of the advance.
  (* keep *) logic pop_early;
  (* keep *) logic pop_if_covered;

  assign pop_early      = packing_ready && (input_count != 2'd0) &&
                          (!grant_valid || (result_free && (closed || end_loaded)));
  assign pop_if_covered = packing_ready && (input_count != 2'd0) && grant_valid && result_free;
  assign input_pop      = pop_early || (pop_if_covered && any_covered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else if (input_pop) begin
      grant_valid <= 1'b1;
    end else if (grant_finish) begin
      grant_valid <= 1'b0;
    end
  end

  // Kept apart from the group copies, which would otherwise absorb it
  (* keep *) always_ff @(posedge clk) begin
    if (input_pop) begin
      grant_target <= next_target;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      {grant_prio, grant_flow, grant_sid, grant_profile, grant_pass, grant_bytes} <= input_word[0];
      grant_consumed <= 12'd0;
    end else if (do_continue) begin
      grant_consumed <= grant_consumed + 12'(PACKER_WINDOW);
    end
  end

  // Ring state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid      <= '0;
      previous_onehot <= '0;
      previous_slot   <= '0;
      window_ready    <= 1'b0;
    end else if (ring_start) begin
      slot_valid      <= '0;
      previous_onehot <= RING'(1);
      previous_slot   <= '0;
      window_ready    <= start_closed;
    end else begin
      slot_valid <= (slot_valid & ~(consume ? consumed : '0)) | entry_onehot;
      if (consume) begin
        previous_onehot <= select_onehot;
        previous_slot   <= select_slot;
      end
      if (read_kind_two == KIND_PREVIOUS) begin
        window_ready <= 1'b1;
      end
    end
  end

  // MAP close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed      <= 1'b0;
      grant_count <= 8'd0;
    end else if (map_start) begin
      closed      <= start_closed;
      grant_count <= 8'd0;
    end else begin
      if (close_now) begin
        closed <= 1'b1;
      end
      if (do_place || do_cut) begin
        grant_count <= grant_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result stage
  // ---------------------------------------------------------------------------

  logic                 result_valid;
  logic [1:0]           result_action;
  logic [8:0]           result_flow;
  logic [13:0]          result_sid;
  logic [1:0]           result_profile;
  logic                 result_pass;
  logic [2:0]           result_prio;
  logic [15:0]          result_bytes;
  logic [15:0]          result_returned;
  logic [11:0]          result_consumed;
  logic [SLOT_BITS-1:0] result_select_slot;
  logic [SLOT_BITS-1:0] result_previous_slot;

  logic                 result_has_ie;
  logic                 result_has_return;
  logic                 result_fire;
  logic [SLOT_BITS:0]   result_span;
  logic [11:0]          result_minislots;
  logic [15:0]          placed_bytes;
  logic [3:0]           result_iuc;
  logic                 gd_free;
  logic                 rt_room;

  assign result_has_ie     = result_valid && (result_action != ACTION_RETURN);
  assign result_has_return = result_valid && (result_action != ACTION_PLACE);
  assign result_fire       = result_valid && (!result_has_ie || (ie_free && gd_free)) &&
                             (!result_has_return || rt_room);
  assign result_free       = !result_valid || result_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= grant_finish || (result_valid && !result_fire);
    end
  end

  // The data registers load whenever the stage is free. The late finish
  // decision then drives only the valid bit.
  always_ff @(posedge clk) begin
    if (result_free) begin
      result_action        <= closed ? ACTION_RETURN : any_covered ? ACTION_PLACE : ACTION_CUT;
      result_flow          <= grant_flow;
      result_sid           <= grant_sid;
      result_profile       <= grant_profile;
      result_pass          <= grant_pass;
      result_prio          <= grant_prio;
      result_bytes         <= grant_bytes;
      result_returned      <= closed ? grant_bytes : cut_returned;
      result_consumed      <= grant_consumed;
      result_select_slot   <= select_slot;
      result_previous_slot <= previous_slot;
    end
  end

  // Minislots and bytes
  always_comb begin
    if (result_select_slot >= result_previous_slot) begin
      result_span = {1'b0, result_select_slot} - {1'b0, result_previous_slot};
    end else begin
      result_span = {1'b0, result_select_slot} + (SLOT_BITS + 1)'(RING) - {1'b0, result_previous_slot};
    end
  end

  assign result_minislots = result_consumed + 12'(result_span);
  assign placed_bytes     = (result_action == ACTION_CUT) ? result_bytes - result_returned : result_bytes;

  always_comb begin
    case (result_profile)
      2'd0:    result_iuc = 4'd5;
      2'd1:    result_iuc = 4'd6;
      2'd2:    result_iuc = 4'd9;
      default: result_iuc = 4'd10;
    endcase
  end

  // Next free minislot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_minislot <= 12'd0;
    end else if (map_start) begin
      next_minislot <= {3'd0, start_length};
    end else if (result_fire && result_has_ie) begin
      next_minislot <= next_minislot + result_minislots;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  logic        null_push;
  logic        ie_push;
  logic [32:0] ie_push_word;
  logic        gd_push;
  logic        rt_push;
  logic [25:0] rt_push_word;
  logic [25:0] rt_word [2];
  logic [1:0]  rt_count;
  logic        rt_pop;

  // IE and descriptor registers
  assign ie_free = !ie_valid || ie_ready;
  assign gd_free = !gd_valid || gd_ready;

  assign ie_push      = reservation_push || null_push || (result_fire && result_has_ie);
  assign ie_push_word = reservation_push ? {1'b0, reservation_ie} :
                        null_push        ? {1'b1, 14'd0, 4'd7, 2'd0, next_minislot} :
                                           {1'b0, result_sid, result_iuc, 2'd0, next_minislot};
  assign gd_push      = result_fire && result_has_ie;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ie_valid <= 1'b0;
      ie_last  <= 1'b0;
      gd_valid <= 1'b0;
    end else begin
      if (ie_free) begin
        ie_valid <= ie_push;
      end
      if (ie_push) begin
        ie_last <= ie_push_word[32];
      end
      if (gd_free) begin
        gd_valid <= gd_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ie_push) begin
      ie_data <= ie_push_word[31:0];
    end
    if (gd_push) begin
      gd_data <= {sequence_number, result_pass, result_profile, result_flow,
                  2'd0, result_minislots, 2'd0, next_minislot, placed_bytes};
    end
  end

  // Return buffer, two deep to keep rt_ready out of the compare path
  assign rt_room      = (rt_count != 2'd2);
  assign rt_push      = result_fire && result_has_return;
  assign rt_push_word = {result_flow, result_pass, result_returned};
  assign rt_valid     = (rt_count != 2'd0);
  assign rt_pop       = rt_valid && rt_ready;
  assign {rt_flow, rt_pass, rt_bytes} = rt_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_count <= 2'd0;
    end else begin
      rt_count <= rt_count + {1'b0, rt_push} - {1'b0, rt_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rt_pop) begin
      rt_word[0] <= rt_word[1];
    end
    if (rt_push) begin
      if ((rt_count == 2'd0) || ((rt_count == 2'd1) && rt_pop)) begin
        rt_word[0] <= rt_push_word;
      end else begin
        rt_word[1] <= rt_push_word;
      end
    end
  end

  // Grants returned whole, for the record of returned flows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= rt_push && (result_action == ACTION_RETURN);
    end
  end

  always_ff @(posedge clk) begin
    if (rt_push) begin
      returned_flow <= result_flow;
      returned_prio <= result_prio;
    end
  end

  // ---------------------------------------------------------------------------
  // MAP end
  // ---------------------------------------------------------------------------
  // The null IE goes out once the MAP has closed, or once the walk has
  // ended and every grant is placed. Returns may still follow it.

  logic null_pushed;
  logic null_handed;
  logic drained;

  assign null_push = packing_ready && !null_pushed && ie_free && !result_has_ie &&
                     (closed || (walk_ended && (input_count == 2'd0) && !grant_valid));

  assign drained = null_handed && walk_ended && (input_count == 2'd0) && !grant_valid &&
                   !result_valid && !ie_valid && !gd_valid && (rt_count == 2'd0);

  // Build state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building    <= 1'b0;
      walk_ended  <= 1'b0;
      null_pushed <= 1'b0;
      null_handed <= 1'b0;
      pk_done     <= 1'b0;
    end else begin
      pk_done <= ie_valid && ie_ready && ie_last;
      if (map_start) begin
        building    <= 1'b1;
        walk_ended  <= 1'b0;
        null_pushed <= 1'b0;
        null_handed <= 1'b0;
      end else begin
        if (walk_end) begin
          walk_ended <= 1'b1;
        end
        if (null_push) begin
          null_pushed <= 1'b1;
        end
        if (ie_valid && ie_ready && ie_last) begin
          null_handed <= 1'b1;
        end
        if (drained) begin
          building <= 1'b0;
        end
      end
    end
  end

  assign pk_closed = closed;
  assign pk_idle   = !building && !access_busy;

endmodule
