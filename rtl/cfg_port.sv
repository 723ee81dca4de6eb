// ===========================================================================
// cfg_port.sv    Configuration packets, registers and counters
// ===========================================================================

module cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,

  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,

  output logic        cfg_map_en,
  output logic        cfg_refill_en,
  output logic        cfg_table_update,
  output logic [31:0] cfg_map_next,
  output logic [11:0] cfg_map_minislots,
  output logic [7:0]  cfg_cont_len,
  output logic [7:0]  cfg_rang_len,
  output logic [8:0]  cfg_frame_len,
  output logic [15:0] cfg_deficit_max,
  input  logic        map_next_advance,

  output logic        acc_valid,
  input  logic        acc_ready,
  output logic [1:0]  acc_op,
  output logic [8:0]  acc_flow,
  output logic [63:0] acc_wdata,
  input  logic        acc_done,
  input  logic [63:0] acc_rdata,

  output logic        cap_valid,
  input  logic        cap_ready,
  output logic        cap_write,
  output logic [7:0]  cap_addr,
  output logic [63:0] cap_wdata,
  input  logic        cap_done,
  input  logic [63:0] cap_rdata,

  input  logic        init_done,
  input  logic        ts_valid,
  input  logic [31:0] ts_last,
  input  logic        map_busy,
  input  logic        sweep_busy,
  input  logic        pk_done,
  input  logic        req_drop
);

  localparam logic [7:0]  START_CODE    = 8'hC5;
  localparam logic [7:0]  RESPONSE_CODE = 8'h5C;
  localparam logic [31:0] BLOCK_ID      = 32'h55C4_0001;

  localparam logic [3:0] OP_REG_WRITE  = 4'd1;
  localparam logic [3:0] OP_REG_READ   = 4'd2;
  localparam logic [3:0] OP_QOS_WRITE  = 4'd3;
  localparam logic [3:0] OP_QOS_READ   = 4'd4;
  localparam logic [3:0] OP_STATE_READ = 4'd5;
  localparam logic [3:0] OP_CAP_WRITE  = 4'd6;
  localparam logic [3:0] OP_CAP_READ   = 4'd7;

  localparam logic [2:0] STATE_HEADER  = 3'd0;
  localparam logic [2:0] STATE_PAYLOAD = 3'd1;
  localparam logic [2:0] STATE_DROP    = 3'd2;
  localparam logic [2:0] STATE_EXECUTE = 3'd3;
  localparam logic [2:0] STATE_ACCESS  = 3'd4;
  localparam logic [2:0] STATE_RESPOND = 3'd5;

  localparam logic [1:0] STATUS_FORMAT  = 2'd1;
  localparam logic [1:0] STATUS_OPCODE  = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS = 2'd3;

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------

  logic [3:0]  in_opcode;
  logic [3:0]  in_length;
  logic [15:0] in_address;
  logic        opcode_known;
  logic [3:0]  opcode_length;
  logic        address_bad;
  logic        header_format_bad;
  logic [1:0]  header_status;

  assign in_opcode  = cfg_in_data[23:20];
  assign in_length  = cfg_in_data[19:16];
  assign in_address = cfg_in_data[15:0];

  always_comb begin
    opcode_known  = 1'b1;
    opcode_length = 4'd0;
    address_bad   = 1'b0;
    case (in_opcode)
      OP_REG_WRITE: begin
        opcode_length = 4'd1;
        address_bad   = (in_address == 16'd0) || (in_address > 16'd7);
      end
      OP_REG_READ: begin
        address_bad = (in_address > 16'd12);
      end
      OP_QOS_WRITE: begin
        opcode_length = 4'd2;
        address_bad   = (in_address > 16'd511);
      end
      OP_QOS_READ, OP_STATE_READ: begin
        address_bad = (in_address > 16'd511);
      end
      OP_CAP_WRITE: begin
        opcode_length = 4'd2;
        address_bad   = (in_address > 16'd255);
      end
      OP_CAP_READ: begin
        address_bad = (in_address > 16'd255);
      end
      default: begin
        opcode_known = 1'b0;
      end
    endcase
  end

  assign header_format_bad = (cfg_in_data[31:24] != START_CODE) ||
                             (opcode_known && (in_length != opcode_length));
  assign header_status     = !opcode_known ? STATUS_OPCODE :
                             address_bad   ? STATUS_ADDRESS : 2'd0;

  // ---------------------------------------------------------------------------
  // Packet parser
  // ---------------------------------------------------------------------------

  logic [2:0]  state;
  logic [3:0]  packet_opcode;
  logic [3:0]  packet_length;
  logic [11:0] packet_address;
  logic [1:0]  packet_status;
  logic [3:0]  words_received;
  logic [3:0]  words_next;
  logic [31:0] payload_low;
  logic [31:0] payload_high;
  logic [1:0]  status;
  logic [63:0] response_data;
  logic [1:0]  response_length;
  logic [1:0]  response_word;
  logic        in_take;
  logic        access_done;
  logic        respond_start;
  logic        out_free;
  logic        out_final;
  logic        register_write;
  logic [31:0] register_value;

  assign cfg_in_ready = init_done &&
                        ((state == STATE_HEADER) || (state == STATE_PAYLOAD) || (state == STATE_DROP));
  assign in_take      = cfg_in_valid && cfg_in_ready;
  assign words_next   = words_received + 4'd1;
  assign access_done  = (packet_opcode >= OP_CAP_WRITE) ? cap_done : acc_done;
  assign out_free     = !cfg_out_valid || cfg_out_ready;
  assign out_final    = cfg_out_valid && cfg_out_ready && cfg_out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_HEADER;
      packet_opcode  <= 4'd0;
      packet_length  <= 4'd0;
      packet_address <= 12'd0;
      packet_status  <= 2'd0;
      words_received <= 4'd0;
      status         <= 2'd0;
      acc_valid      <= 1'b0;
      cap_valid      <= 1'b0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (in_take) begin
            packet_opcode  <= in_opcode;
            packet_length  <= in_length;
            packet_address <= in_address[11:0];
            packet_status  <= header_status;
            words_received <= 4'd0;
            if (header_format_bad) begin
              status <= STATUS_FORMAT;
              state  <= cfg_in_last ? STATE_RESPOND : STATE_DROP;
            end else if (cfg_in_last) begin
              status <= (in_length == 4'd0) ? header_status : STATUS_FORMAT;
              state  <= ((in_length == 4'd0) && (header_status == 2'd0)) ? STATE_EXECUTE : STATE_RESPOND;
            end else begin
              status <= STATUS_FORMAT;
              state  <= (in_length == 4'd0) ? STATE_DROP : STATE_PAYLOAD;
            end
          end
        end
        STATE_PAYLOAD: begin
          if (in_take) begin
            words_received <= words_next;
            if (cfg_in_last) begin
              status <= (words_next == packet_length) ? packet_status : STATUS_FORMAT;
              state  <= ((words_next == packet_length) && (packet_status == 2'd0)) ? STATE_EXECUTE : STATE_RESPOND;
            end else if (words_next == packet_length) begin
              status <= STATUS_FORMAT;
              state  <= STATE_DROP;
            end
          end
        end
        STATE_DROP: begin
          if (in_take && cfg_in_last) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_EXECUTE: begin
          if ((packet_opcode == OP_REG_WRITE) || (packet_opcode == OP_REG_READ)) begin
            state <= STATE_RESPOND;
          end else if (packet_opcode >= OP_CAP_WRITE) begin
            cap_valid <= 1'b1;
            state     <= STATE_ACCESS;
          end else begin
            acc_valid <= 1'b1;
            state     <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (acc_ready) begin
            acc_valid <= 1'b0;
          end
          if (cap_ready) begin
            cap_valid <= 1'b0;
          end
          if (access_done) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (out_final) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && (state == STATE_PAYLOAD)) begin
      if (words_received == 4'd0) begin
        payload_low <= cfg_in_data;
      end
      if (words_received == 4'd1) begin
        payload_high <= cfg_in_data;
      end
    end
  end

  // Access requests
  assign acc_op    = (packet_opcode == OP_QOS_WRITE) ? 2'd0 :
                     (packet_opcode == OP_QOS_READ)  ? 2'd1 : 2'd2;
  assign acc_flow  = packet_address[8:0];
  assign acc_wdata = {payload_high, payload_low};
  assign cap_write = (packet_opcode == OP_CAP_WRITE);
  assign cap_addr  = packet_address[7:0];
  assign cap_wdata = {payload_high, payload_low};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [2:0]  control;
  logic [15:0] cfg_map_period;
  logic [15:0] regions;
  logic [15:0] map_count;
  logic [15:0] request_drops;
  logic [15:0] packet_errors;

  assign register_write = (state == STATE_EXECUTE) && (packet_opcode == OP_REG_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control           <= 3'd0;
      cfg_map_period    <= 16'd0;
      cfg_map_next      <= 32'd0;
      cfg_map_minislots <= 12'd0;
      regions           <= 16'd0;
      cfg_frame_len     <= 9'h100;
      cfg_deficit_max   <= 16'hFFFF;
    end else begin
      // A write to MAP_NEXT wins over an advance in the same cycle
      if (map_next_advance) begin
        cfg_map_next <= cfg_map_next + {16'd0, cfg_map_period};
      end
      if (register_write) begin
        case (packet_address[3:0])
          4'd1:    control           <= payload_low[2:0];
          4'd2:    cfg_map_period    <= payload_low[15:0];
          4'd3:    cfg_map_next      <= payload_low;
          4'd4:    cfg_map_minislots <= payload_low[11:0];
          4'd5:    regions           <= payload_low[15:0];
          4'd6:    cfg_frame_len     <= payload_low[8:0];
          4'd7:    cfg_deficit_max   <= payload_low[15:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign cfg_map_en       = control[0];
  assign cfg_refill_en    = control[1];
  assign cfg_table_update = control[2];
  assign cfg_cont_len     = regions[7:0];
  assign cfg_rang_len     = regions[15:8];

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count     <= 16'd0;
      request_drops <= 16'd0;
      packet_errors <= 16'd0;
    end else begin
      if (pk_done) begin
        map_count <= map_count + 16'd1;
      end
      if (req_drop && (request_drops != 16'hFFFF)) begin
        request_drops <= request_drops + 16'd1;
      end
      if (respond_start && (status != 2'd0) && (packet_errors != 16'hFFFF)) begin
        packet_errors <= packet_errors + 16'd1;
      end
    end
  end

  always_comb begin
    case (packet_address[3:0])
      4'd0:    register_value = BLOCK_ID;
      4'd1:    register_value = {29'd0, control};
      4'd2:    register_value = {16'd0, cfg_map_period};
      4'd3:    register_value = cfg_map_next;
      4'd4:    register_value = {20'd0, cfg_map_minislots};
      4'd5:    register_value = {16'd0, regions};
      4'd6:    register_value = {23'd0, cfg_frame_len};
      4'd7:    register_value = {16'd0, cfg_deficit_max};
      4'd8:    register_value = {28'd0, sweep_busy, map_busy, ts_valid, init_done};
      4'd9:    register_value = ts_last;
      4'd10:   register_value = {16'd0, map_count};
      4'd11:   register_value = {16'd0, request_drops};
      4'd12:   register_value = {16'd0, packet_errors};
      default: register_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic response_pending;

  // First cycle of the response state
  assign respond_start = (state == STATE_RESPOND) && !response_pending;

  always_ff @(posedge clk) begin
    if ((state == STATE_EXECUTE) && (packet_opcode == OP_REG_READ)) begin
      response_data <= {32'd0, register_value};
    end else if ((state == STATE_ACCESS) && access_done) begin
      response_data <= (packet_opcode >= OP_CAP_WRITE) ? cap_rdata : acc_rdata;
    end
  end

  always_comb begin
    response_length = 2'd0;
    if (status == 2'd0) begin
      case (packet_opcode)
        OP_REG_READ:                             response_length = 2'd1;
        OP_QOS_READ, OP_STATE_READ, OP_CAP_READ: response_length = 2'd2;
        default:                                 response_length = 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_word    <= 2'd0;
      cfg_out_valid    <= 1'b0;
      cfg_out_last     <= 1'b0;
      cfg_out_data     <= 32'd0;
    end else begin
      if (out_free) begin
        cfg_out_valid <= 1'b0;
      end
      if ((state == STATE_RESPOND) && out_free && !(cfg_out_valid && cfg_out_last)) begin
        cfg_out_valid    <= 1'b1;
        response_pending <= 1'b1;
        response_word    <= response_word + 2'd1;
        cfg_out_last     <= (response_word == response_length);
        case (response_word)
          2'd0:    cfg_out_data <= {RESPONSE_CODE, packet_opcode, 2'd0, response_length,
                                    2'd0, status, packet_address[11:0]};
          2'd1:    cfg_out_data <= response_data[31:0];
          default: cfg_out_data <= response_data[63:32];
        endcase
      end
      if (out_final) begin
        response_pending <= 1'b0;
        response_word    <= 2'd0;
      end
    end
  end

endmodule
