// ===========================================================================
// flow_engine.sv    Flow-state pipeline, grant decision and pushes
// ===========================================================================

module flow_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_deficit_max,
  output logic        init_done,
  output logic        clear_valid,
  output logic [8:0]  clear_addr,

  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [8:0]  rq_flow,
  input  logic [19:0] rq_bytes,

  input  logic        rf_valid,
  output logic        rf_ready,
  input  logic [8:0]  rf_flow,
  input  logic        rf_late,

  input  logic        vi_valid,
  output logic        vi_ready,
  input  logic [8:0]  vi_flow,
  input  logic        vi_pass,
  input  logic [1:0]  vi_kind,
  input  logic [2:0]  vi_prio,
  input  logic [3:0]  popped_valid,
  input  logic [35:0] popped_flow,

  output logic        vr_valid,
  output logic        vr_grant,
  output logic [8:0]  vr_flow,
  output logic [13:0] vr_sid,
  output logic [1:0]  vr_profile,
  output logic        vr_pass,
  output logic [2:0]  vr_prio,
  output logic [15:0] vr_bytes,

  input  logic        rt_valid,
  output logic        rt_ready,
  input  logic [8:0]  rt_flow,
  input  logic [15:0] rt_bytes,
  input  logic        rt_pass,

  input  logic        acc_valid,
  output logic        acc_ready,
  input  logic [1:0]  acc_op,
  input  logic [8:0]  acc_flow,
  input  logic [63:0] acc_wdata,
  output logic        acc_done,
  output logic [63:0] acc_rdata,

  output logic        push_valid,
  output logic [8:0]  push_flow,
  output logic [2:0]  push_prio
);

  localparam logic [2:0] OP_REQUEST    = 3'd0;
  localparam logic [2:0] OP_REFILL     = 3'd1;
  localparam logic [2:0] OP_VISIT      = 3'd2;
  localparam logic [2:0] OP_RETURN     = 3'd3;
  localparam logic [2:0] OP_QOS_WRITE  = 3'd4;
  localparam logic [2:0] OP_QOS_READ   = 3'd5;
  localparam logic [2:0] OP_STATE_READ = 3'd6;

  localparam logic [1:0] VISIT_NORMAL = 2'd0;
  localparam logic [1:0] VISIT_RECORD = 2'd1;
  localparam logic [1:0] VISIT_SKIP   = 2'd2;

  localparam int HISTORY    = 3;
  localparam int STATE_BITS = 57;

  typedef struct packed {
    logic [19:0] backlog;
    logic [19:0] credit;
    logic [15:0] deficit;
    logic        listed;
  } flow_state_t;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  logic [8:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 9'd1;
      if (init_address == 9'd511) begin
        init_done <= 1'b1;
      end
    end
  end

  assign clear_valid = !init_done;
  assign clear_addr  = init_address;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic [2:0]  read_op;
  logic [8:0]  read_flow;
  logic        read_pass;
  logic [1:0]  read_kind;
  logic [2:0]  read_visit_prio;
  logic [19:0] read_bytes;
  logic        read_new_enable;
  logic [2:0]  read_new_prio;

  // Same-flow operations in consecutive cycles
  logic return_conflict;
  logic visit_conflict;
  logic access_conflict;
  logic refill_conflict;
  logic request_conflict;

  assign return_conflict  = read_valid && (read_flow == rt_flow);
  assign visit_conflict   = read_valid && (read_flow == vi_flow);
  assign access_conflict  = read_valid && (read_flow == acc_flow);
  assign refill_conflict  = read_valid && (read_flow == rf_flow);
  assign request_conflict = read_valid && (read_flow == rq_flow);

  // Requests and refills wait behind a popped flow's visit
  logic refill_held;
  logic request_held;

  always_comb begin
    refill_held  = 1'b0;
    request_held = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (popped_valid[i] && (popped_flow[9*i +: 9] == rf_flow)) begin
        refill_held = 1'b1;
      end
      if (popped_valid[i] && (popped_flow[9*i +: 9] == rq_flow)) begin
        request_held = 1'b1;
      end
    end
  end

  // Sources able to enter, then the priority order in one flat level
  logic return_want;
  logic visit_want;
  logic access_want;
  logic refill_want;
  logic request_want;
  logic late_refill_want;
  logic return_go;
  logic visit_go;
  logic access_go;
  logic refill_go;
  logic request_go;

  assign return_want      = init_done && rt_valid && !return_conflict;
  assign visit_want       = init_done && vi_valid && !visit_conflict;
  assign access_want      = init_done && acc_valid && !access_conflict;
  assign refill_want      = init_done && rf_valid && !refill_conflict && !refill_held;
  assign request_want     = init_done && rq_valid && !request_conflict && !request_held;
  assign late_refill_want = refill_want && rf_late;

  assign rt_ready  = init_done && !return_conflict;
  assign vi_ready  = init_done && !visit_conflict && !return_want;
  assign acc_ready = init_done && !access_conflict && !return_want && !visit_want;
  assign rq_ready  = init_done && !request_conflict && !request_held
                  && !return_want && !visit_want && !access_want && !late_refill_want;
  assign rf_ready  = init_done && !refill_conflict && !refill_held
                  && !return_want && !visit_want && !access_want && (rf_late || !request_want);

  assign return_go  = return_want;
  assign visit_go   = visit_want && !return_want;
  assign access_go  = access_want && !return_want && !visit_want;
  assign request_go = request_want && !return_want && !visit_want && !access_want
                   && !late_refill_want;
  assign refill_go  = refill_want && !return_want && !visit_want && !access_want
                   && (rf_late || !request_want);

  // Entering operation
  logic        entry_valid;
  logic [2:0]  entry_op;
  logic [8:0]  entry_flow;
  logic        entry_pass;
  logic [19:0] entry_bytes;
  logic        entry_qos_write;
  logic [2:0]  access_op;

  always_comb begin
    if (acc_op == 2'd0) begin
      access_op = OP_QOS_WRITE;
    end else if (acc_op == 2'd1) begin
      access_op = OP_QOS_READ;
    end else begin
      access_op = OP_STATE_READ;
    end
  end

  assign entry_valid = return_go || visit_go || access_go || refill_go || request_go;

  assign entry_op = ({3{return_go}} & OP_RETURN)
                  | ({3{visit_go}} & OP_VISIT)
                  | ({3{access_go}} & access_op)
                  | ({3{refill_go}} & OP_REFILL)
                  | ({3{request_go}} & OP_REQUEST);

  assign entry_flow = ({9{return_go}} & rt_flow)
                    | ({9{visit_go}} & vi_flow)
                    | ({9{access_go}} & acc_flow)
                    | ({9{refill_go}} & rf_flow)
                    | ({9{request_go}} & rq_flow);

  assign entry_pass = (return_go && rt_pass) || (visit_go && vi_pass);

  assign entry_bytes = ({20{return_go}} & {4'd0, rt_bytes})
                     | ({20{request_go}} & rq_bytes);

  assign entry_qos_write = access_go && (acc_op == 2'd0);

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic [63:0] qos_rdata;
  logic [31:0] state_a_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] state_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_valid;
  logic [8:0]  write_flow;
  flow_state_t write_state;
  logic [8:0]  memory_write_address;
  logic [31:0] state_a_wdata;
  logic [31:0] state_b_wdata;

  // The sweep clears every word, and a QoS write is written at entry
  sram_1p_512x64 qos_memory (
    .clk   (clk),
    .en    (!init_done || entry_valid),
    .we    (!init_done || entry_qos_write),
    .addr  (init_done ? entry_flow : init_address),
    .wdata (init_done ? acc_wdata : 64'd0),
    .rdata (qos_rdata)
  );

  assign memory_write_address = init_done ? write_flow : init_address;
  assign state_a_wdata = init_done ? {write_state.backlog, write_state.deficit[11:0]} : 32'd0;
  assign state_b_wdata = init_done
                       ? {write_state.credit, write_state.deficit[15:12], write_state.listed, 7'd0}
                       : 32'd0;

  sram_2p_512x32 state_a_memory (
    .clk     (clk),
    .rd_en   (entry_valid),
    .rd_addr (entry_flow),
    .rd_data (state_a_rdata),
    .wr_en   (!init_done || write_valid),
    .wr_addr (memory_write_address),
    .wr_data (state_a_wdata)
  );

  sram_2p_512x32 state_b_memory (
    .clk     (clk),
    .rd_en   (entry_valid),
    .rd_addr (entry_flow),
    .rd_data (state_b_rdata),
    .wr_en   (!init_done || write_valid),
    .wr_addr (memory_write_address),
    .wr_data (state_b_wdata)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic        align_valid;
  logic [2:0]  align_op;
  logic [8:0]  align_flow;
  logic        align_pass;
  logic [1:0]  align_kind;
  logic [2:0]  align_visit_prio;
  logic [19:0] align_bytes;
  logic        align_new_enable;
  logic [2:0]  align_new_prio;
  logic        align_from_write;
  logic [HISTORY-1:0] align_from_history;
  logic        align_from_memory;

  logic        decide_valid;
  logic [8:0]  decide_flow;
  logic [HISTORY-1:0] history_valid;
  logic [8:0]  history_flow  [HISTORY];
  flow_state_t history_state [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      read_op         <= OP_REQUEST;
      read_flow       <= '0;
      read_pass       <= 1'b0;
      read_kind       <= VISIT_NORMAL;
      read_visit_prio <= '0;
      read_bytes      <= '0;
      read_new_enable <= 1'b0;
      read_new_prio   <= '0;
    end else begin
      read_valid      <= entry_valid;
      read_op         <= entry_op;
      read_flow       <= entry_flow;
      read_pass       <= entry_pass;
      read_kind       <= vi_kind;
      read_visit_prio <= vi_prio;
      read_bytes      <= entry_bytes;
      read_new_enable <= acc_wdata[44];
      read_new_prio   <= acc_wdata[49:47];
    end
  end

  // Forwarding sources are chosen a stage early, newest first. The operation
  // now in the decision stage is in the write stage when this one aligns.
  logic [3:0] read_match;

  assign read_match[0] = decide_valid && (decide_flow == read_flow);
  assign read_match[1] = write_valid && (write_flow == read_flow);
  assign read_match[2] = history_valid[0] && (history_flow[0] == read_flow);
  assign read_match[3] = history_valid[1] && (history_flow[1] == read_flow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid        <= 1'b0;
      align_op           <= OP_REQUEST;
      align_flow         <= '0;
      align_pass         <= 1'b0;
      align_kind         <= VISIT_NORMAL;
      align_visit_prio   <= '0;
      align_bytes        <= '0;
      align_new_enable   <= 1'b0;
      align_new_prio     <= '0;
      align_from_write   <= 1'b0;
      align_from_history <= '0;
      align_from_memory  <= 1'b1;
    end else begin
      align_valid           <= read_valid;
      align_op              <= read_op;
      align_flow            <= read_flow;
      align_pass            <= read_pass;
      align_kind            <= read_kind;
      align_visit_prio      <= read_visit_prio;
      align_bytes           <= read_bytes;
      align_new_enable      <= read_new_enable;
      align_new_prio        <= read_new_prio;
      align_from_write      <= read_match[0];
      align_from_history[0] <= read_match[1] && !read_match[0];
      align_from_history[1] <= read_match[2] && read_match[1:0] == 2'd0;
      align_from_history[2] <= read_match[3] && read_match[2:0] == 3'd0;
      align_from_memory     <= read_match == 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Align stage
  // ---------------------------------------------------------------------------

  flow_state_t memory_state;
  flow_state_t operand;

  assign memory_state.backlog = state_a_rdata[31:12];
  assign memory_state.credit  = state_b_rdata[31:12];
  assign memory_state.deficit = {state_b_rdata[11:8], state_a_rdata[11:0]};
  assign memory_state.listed  = state_b_rdata[7];

  // Newest value of the flow state
  assign operand = ({STATE_BITS{align_from_memory}} & memory_state)
                 | ({STATE_BITS{align_from_write}} & write_state)
                 | ({STATE_BITS{align_from_history[0]}} & history_state[0])
                 | ({STATE_BITS{align_from_history[1]}} & history_state[1])
                 | ({STATE_BITS{align_from_history[2]}} & history_state[2]);

  // QoS fields
  logic [13:0] qos_sid;
  logic [2:0]  qos_prio;
  logic [1:0]  qos_profile;
  logic        qos_enable;
  logic [15:0] qos_rate;
  logic [15:0] qos_burst;
  logic [11:0] qos_quantum;

  assign qos_sid     = qos_rdata[63:50];
  assign qos_prio    = (align_op == OP_QOS_WRITE) ? align_new_prio : qos_rdata[49:47];
  assign qos_profile = qos_rdata[46:45];
  assign qos_enable  = (align_op == OP_QOS_WRITE) ? align_new_enable : qos_rdata[44];
  assign qos_rate    = qos_rdata[43:28];
  assign qos_burst   = qos_rdata[27:12];
  assign qos_quantum = qos_rdata[11:0];

  // Backlog addition for REQUEST and RETURN
  logic [20:0] backlog_sum;

  assign backlog_sum = {1'b0, operand.backlog} + {1'b0, align_bytes};

  // Credit addition for REFILL and RETURN. Each ceiling test is one
  // three-operand sum beside the addition, so this stage holds a single
  // carry chain, and the saturation is chosen in the decision stage.
  logic [19:0] credit_increment;
  logic [19:0] credit_ceiling;
  logic [19:0] credit_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] credit_room;
  /* verilator lint_on UNUSEDSIGNAL */

  assign credit_increment = (align_op == OP_REFILL) ? {4'd0, qos_rate} : {align_bytes[15:0], 4'd0};
  assign credit_ceiling   = {qos_burst, 4'd0};
  assign credit_sum       = operand.credit + credit_increment;
  assign credit_room      = {2'd0, credit_ceiling} - {2'd0, operand.credit} - {2'd0, credit_increment};

  // Deficit addition for RETURN of a first-pass grant
  logic [15:0] deficit_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] deficit_room;
  /* verilator lint_on UNUSEDSIGNAL */

  assign deficit_sum   = operand.deficit + align_bytes[15:0];
  assign deficit_room  = {2'd0, cfg_deficit_max} - {2'd0, operand.deficit} - {2'd0, align_bytes[15:0]};

  // Visit comparisons, each the sign of one difference. The second pass
  // has no deficit limit.
  logic [15:0] credit_whole;
  logic [15:0] deficit_quantum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] credit_over_backlog;
  logic [20:0] backlog_over_credit;
  logic [21:0] quantum_over_backlog;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] quantum_over_credit;
  logic        backlog_within_credit;
  logic        backlog_within_quantum;
  logic        credit_within_backlog;
  logic        credit_within_quantum;
  logic        visit_eligible;
  logic        backlog_empties;
  logic        credit_empties;

  assign credit_whole           = operand.credit[19:4];
  assign deficit_quantum        = operand.deficit + {4'd0, qos_quantum};
  assign credit_over_backlog    = {5'd0, credit_whole} - {1'b0, operand.backlog};
  assign backlog_over_credit    = {1'b0, operand.backlog} - {5'd0, credit_whole};
  assign quantum_over_backlog   = {6'd0, operand.deficit} + {10'd0, qos_quantum} - {2'd0, operand.backlog};
  assign quantum_over_credit    = {2'd0, operand.deficit} + {6'd0, qos_quantum} - {2'd0, credit_whole};
  assign backlog_within_credit  = !credit_over_backlog[20];
  assign backlog_within_quantum = align_pass || !quantum_over_backlog[21];
  assign credit_within_backlog  = !backlog_over_credit[20];
  assign credit_within_quantum  = align_pass || !quantum_over_credit[17];
  assign visit_eligible         = qos_enable && (operand.backlog != 20'd0) && (credit_whole != 16'd0);
  assign backlog_empties        = backlog_within_credit && backlog_within_quantum;
  assign credit_empties         = credit_within_backlog && credit_within_quantum;

  // Listing after a visit, set here so that the decision stage only picks
  // it. A record visit pops nothing, so a listed flow keeps its place, and a
  // skip visit grants nothing.
  logic record_listed;
  logic visit_push;
  logic visit_listed;

  assign record_listed = (align_kind == VISIT_RECORD) && operand.listed;
  assign visit_push    = visit_eligible
                      && ((align_kind == VISIT_SKIP) || (!backlog_empties && !credit_empties && !record_listed));
  assign visit_listed  = visit_push || record_listed;

  // Sums of the operations other than VISIT, before saturation
  flow_state_t added_state;
  logic        adds_backlog;
  logic        adds_credit;
  logic        adds_deficit;

  assign adds_backlog = align_op == OP_REQUEST || align_op == OP_RETURN;
  assign adds_credit  = align_op == OP_REFILL || align_op == OP_RETURN;
  assign adds_deficit = align_op == OP_RETURN && !align_pass;

  always_comb begin
    added_state = operand;
    if (adds_backlog) begin
      added_state.backlog = backlog_sum[19:0];
    end
    if (adds_credit) begin
      added_state.credit = credit_sum;
    end
    if (adds_deficit) begin
      added_state.deficit = deficit_sum;
    end
  end

  // Access answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done  <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= align_valid && align_op[2];
      if (align_valid && align_op == OP_QOS_READ) begin
        acc_rdata <= qos_rdata;
      end else if (align_valid && align_op[2]) begin
        acc_rdata <= {operand.credit, operand.deficit[15:12], operand.listed, 7'd0,
                      operand.backlog, operand.deficit[11:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage
  // ---------------------------------------------------------------------------

  logic [2:0]  decide_op;
  logic        decide_pass;
  logic [2:0]  decide_visit_prio;
  flow_state_t decide_state;
  logic [15:0] decide_quantum;
  logic [16:0] decide_quantum_left;
  logic        decide_enable;
  logic [2:0]  decide_prio;
  logic [13:0] decide_sid;
  logic [1:0]  decide_profile;
  logic        decide_grants;
  logic        decide_take_backlog;
  logic        decide_take_credit;
  logic        decide_visit_push;
  logic        decide_visit_listed;
  logic        decide_backlog_full;
  logic        decide_credit_full;
  logic        decide_deficit_full;
  logic [15:0] decide_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid          <= 1'b0;
      decide_op             <= OP_REQUEST;
      decide_flow           <= '0;
      decide_pass           <= 1'b0;
      decide_visit_prio     <= '0;
      decide_state          <= '0;
      decide_quantum        <= '0;
      decide_quantum_left   <= '0;
      decide_enable         <= 1'b0;
      decide_prio           <= '0;
      decide_sid            <= '0;
      decide_profile        <= '0;
      decide_grants         <= 1'b0;
      decide_take_backlog   <= 1'b0;
      decide_take_credit    <= 1'b0;
      decide_visit_push     <= 1'b0;
      decide_visit_listed   <= 1'b0;
      decide_backlog_full   <= 1'b0;
      decide_credit_full    <= 1'b0;
      decide_deficit_full   <= 1'b0;
      decide_burst          <= '0;
    end else begin
      decide_valid          <= align_valid;
      decide_op             <= align_op;
      decide_flow           <= align_flow;
      decide_pass           <= align_pass;
      decide_visit_prio     <= align_visit_prio;
      decide_state          <= added_state;
      decide_quantum        <= deficit_quantum;
      decide_quantum_left   <= quantum_over_credit[16:0];
      decide_enable         <= qos_enable;
      decide_prio           <= qos_prio;
      decide_sid            <= qos_sid;
      decide_profile        <= qos_profile;
      decide_grants         <= align_op == OP_VISIT && visit_eligible && (align_kind != VISIT_SKIP);
      decide_take_backlog   <= backlog_empties;
      decide_take_credit    <= !backlog_empties && credit_within_quantum;
      decide_visit_push     <= visit_push;
      decide_visit_listed   <= visit_listed;
      decide_backlog_full   <= adds_backlog && backlog_sum[20];
      decide_credit_full    <= adds_credit && credit_room[21];
      decide_deficit_full   <= adds_deficit && deficit_room[17];
      decide_burst          <= qos_burst;
    end
  end

  // Grant
  logic [15:0] grant;

  always_comb begin
    if (!decide_grants) begin
      grant = 16'd0;
    end else if (decide_take_backlog) begin
      grant = decide_state.backlog[15:0];
    end else if (decide_take_credit) begin
      grant = decide_state.credit[19:4];
    end else begin
      grant = decide_quantum;
    end
  end

  // Deficit left after a first-pass grant limited by credit
  logic [15:0] quantum_left_capped;

  assign quantum_left_capped = (decide_quantum_left > {1'b0, cfg_deficit_max})
                             ? cfg_deficit_max
                             : decide_quantum_left[15:0];

  // Saturation of the other operations
  flow_state_t added_final;
  logic        added_backlog_any;
  logic        added_credit_any;

  always_comb begin
    added_final = decide_state;
    if (decide_backlog_full) begin
      added_final.backlog = 20'hFFFFF;
    end
    if (decide_credit_full) begin
      added_final.credit = {decide_burst, 4'd0};
    end
    if (decide_deficit_full) begin
      added_final.deficit = cfg_deficit_max;
    end
  end

  assign added_backlog_any = decide_backlog_full || (decide_state.backlog != 20'd0);
  assign added_credit_any  = decide_credit_full
                           ? (decide_burst != 16'd0)
                           : (decide_state.credit[19:4] != 16'd0);

  // Debit and listing
  flow_state_t next_state;
  logic        push_now;

  always_comb begin
    if (decide_op == OP_VISIT) begin
      push_now           = decide_visit_push;
      next_state         = decide_state;
      next_state.backlog = decide_state.backlog - {4'd0, grant};
      next_state.credit  = {decide_state.credit[19:4] - grant, decide_state.credit[3:0]};
      next_state.listed  = decide_visit_listed;
      if (!decide_grants) begin
        next_state.deficit = decide_state.deficit;
      end else if (decide_take_backlog) begin
        next_state.deficit = 16'd0;
      end else if (decide_pass) begin
        next_state.deficit = decide_state.deficit;
      end else if (decide_take_credit) begin
        next_state.deficit = quantum_left_capped;
      end else begin
        next_state.deficit = 16'd0;
      end
    end else begin
      push_now          = decide_enable && added_backlog_any && added_credit_any && !decide_state.listed;
      next_state        = added_final;
      next_state.listed = decide_state.listed || push_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage and history
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_flow  <= '0;
      write_state <= '0;
      push_valid  <= 1'b0;
      push_flow   <= '0;
      push_prio   <= '0;
      vr_valid    <= 1'b0;
      vr_grant    <= 1'b0;
      vr_flow     <= '0;
      vr_sid      <= '0;
      vr_profile  <= '0;
      vr_pass     <= 1'b0;
      vr_prio     <= '0;
      vr_bytes    <= '0;
    end else begin
      write_valid <= decide_valid;
      write_flow  <= decide_flow;
      write_state <= next_state;
      push_valid  <= decide_valid && push_now;
      push_flow   <= decide_flow;
      push_prio   <= decide_prio;
      vr_valid    <= decide_valid && decide_op == OP_VISIT;
      vr_grant    <= grant != 16'd0;
      vr_flow     <= decide_flow;
      vr_sid      <= decide_sid;
      vr_profile  <= decide_profile;
      vr_pass     <= decide_pass;
      vr_prio     <= decide_visit_prio;
      vr_bytes    <= grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      for (int i = 0; i < HISTORY; i++) begin
        history_flow[i]  <= '0;
        history_state[i] <= '0;
      end
    end else begin
      history_valid[0] <= write_valid;
      history_flow[0]  <= write_flow;
      history_state[0] <= write_state;
      for (int i = 1; i < HISTORY; i++) begin
        history_valid[i] <= history_valid[i - 1];
        history_flow[i]  <= history_flow[i - 1];
        history_state[i] <= history_state[i - 1];
      end
    end
  end

endmodule
