// ===========================================================================
// map_builder.sv    Double-buffered MAP memory and MAP stream
// ===========================================================================

module map_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        map_start,
  input  logic [7:0]  map_seq,
  input  logic [31:0] map_ts,
  input  logic [11:0] cfg_map_minislots,

  input  logic        ie_valid,
  output logic        ie_ready,
  input  logic [31:0] ie_data,
  input  logic        ie_last,

  output logic        mb_free,

  output logic        map_valid,
  input  logic        map_ready,
  output logic [63:0] map_data,
  output logic        map_first,
  output logic        map_last
);

  localparam int BEATS = 3;

  // ---------------------------------------------------------------------------
  // Builder
  // ---------------------------------------------------------------------------

  logic        building;
  logic        build_half;
  logic [7:0]  build_index;
  logic [1:0]  half_busy;
  logic [1:0]  half_done;
  logic [8:0]  half_count [2];
  logic [51:0] half_header [2];

  logic        write_valid;
  logic        write_last;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        ie_take;

  assign ie_ready = building;
  assign ie_take  = ie_valid && ie_ready;
  assign mb_free  = !building && !half_busy[build_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building    <= 1'b0;
      build_half  <= 1'b0;
      build_index <= 8'd0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= ie_take;
      write_last  <= ie_take && ie_last;
      if (map_start) begin
        building    <= 1'b1;
        build_index <= 8'd0;
      end else if (ie_take) begin
        build_index <= build_index + 8'd1;
        if (ie_last) begin
          building   <= 1'b0;
          build_half <= !build_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ie_take) begin
      write_address <= {build_half, build_index};
      write_data    <= ie_data;
    end
  end

  always_ff @(posedge clk) begin
    if (map_start) begin
      half_header[build_half] <= {map_seq, cfg_map_minislots, map_ts};
    end
  end

  // ---------------------------------------------------------------------------
  // MAP memory
  // ---------------------------------------------------------------------------

  logic       read_enable;
  logic [8:0] read_address;
  logic [31:0] read_data;

  sram_2p_512x32 u_map_memory (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data (write_data)
  );

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------
  // An IE is read only after the edge that wrote it, because the macro does
  // not resolve a read of the word being written. A beat slot is reserved
  // when the first IE of the beat is read, which keeps room for every read
  // in flight.

  logic              stream_half;
  logic              header_sent;
  logic [8:0]        stream_index;
  logic              header_push;
  logic              read_last;
  logic              read_one_valid;
  logic              read_one_odd;
  logic              read_one_last;
  logic              read_two_valid;
  logic              read_two_odd;
  logic              read_two_last;
  logic [31:0]       low_word;
  logic              beat_push;
  logic [63:0]       beat_push_data;
  logic              beat_push_first;
  logic              beat_push_last;
  logic              beat_pop;
  logic [1:0]        beat_count;
  logic [1:0]        beat_reserved;
  logic              beat_room;
  logic [63:0]       beat_data [BEATS];
  logic [BEATS-1:0]  beat_first;
  logic [BEATS-1:0]  beat_last;
  logic [1:0]        beat_slot;
  logic [51:0]       stream_header;
  logic [8:0]        stream_count;

  assign stream_header = half_header[stream_half];
  assign stream_count  = half_count[stream_half];
  assign beat_room     = ({1'b0, beat_count} + {1'b0, beat_reserved}) < 3'(BEATS);

  assign header_push = half_busy[stream_half] && !header_sent && beat_room;
  assign read_enable = half_busy[stream_half] && header_sent && (stream_index < stream_count) &&
                       (stream_index[0] || beat_room);
  assign read_address = {stream_half, stream_index[7:0]};
  assign read_last    = half_done[stream_half] && (stream_index == stream_count - 9'd1);

  // Beat assembly
  always_comb begin
    beat_push       = header_push;
    beat_push_data  = {stream_header[51:44], 8'h00, 4'h0, stream_header[43:32], stream_header[31:0]};
    beat_push_first = 1'b1;
    beat_push_last  = 1'b0;
    if (read_two_valid && (read_two_odd || read_two_last)) begin
      beat_push       = 1'b1;
      beat_push_data  = read_two_odd ? {read_data, low_word} : {32'd0, read_data};
      beat_push_first = 1'b0;
      beat_push_last  = read_two_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_two_valid && !read_two_odd) begin
      low_word <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy      <= 2'b00;
      half_done      <= 2'b00;
      half_count[0]  <= 9'd0;
      half_count[1]  <= 9'd0;
      stream_half    <= 1'b0;
      header_sent    <= 1'b0;
      stream_index   <= 9'd0;
      read_one_valid <= 1'b0;
      read_one_odd   <= 1'b0;
      read_one_last  <= 1'b0;
      read_two_valid <= 1'b0;
      read_two_odd   <= 1'b0;
      read_two_last  <= 1'b0;
      beat_reserved  <= 2'd0;
    end else begin
      read_one_valid <= read_enable;
      read_one_odd   <= stream_index[0];
      read_one_last  <= read_last;
      read_two_valid <= read_one_valid;
      read_two_odd   <= read_one_odd;
      read_two_last  <= read_one_last;

      if (header_push) begin
        header_sent <= 1'b1;
      end
      if (read_enable) begin
        stream_index <= stream_index + 9'd1;
      end
      beat_reserved <= beat_reserved + {1'b0, read_enable && !stream_index[0]} -
                       {1'b0, read_two_valid && (read_two_odd || read_two_last)};

      // The half is free once its last beat is in the beat buffer
      if (read_two_valid && read_two_last) begin
        half_busy[stream_half] <= 1'b0;
        stream_half            <= !stream_half;
        header_sent            <= 1'b0;
        stream_index           <= 9'd0;
      end

      if (write_valid) begin
        half_count[write_address[8]] <= {1'b0, write_address[7:0]} + 9'd1;
        if (write_last) begin
          half_done[write_address[8]] <= 1'b1;
        end
      end

      if (map_start) begin
        half_busy[build_half]  <= 1'b1;
        half_done[build_half]  <= 1'b0;
        half_count[build_half] <= 9'd0;
      end
    end
  end

  // Beat buffer, head in slot 0 driving the ports
  assign beat_pop  = map_valid && map_ready;
  assign map_valid = (beat_count != 2'd0);
  assign map_data  = beat_data[0];
  assign map_first = beat_first[0];
  assign map_last  = beat_last[0];
  assign beat_slot = beat_count - {1'b0, beat_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      beat_first <= '0;
      beat_last  <= '0;
    end else begin
      beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
      if (beat_pop) begin
        beat_first <= {1'b0, beat_first[BEATS-1:1]};
        beat_last  <= {1'b0, beat_last[BEATS-1:1]};
      end
      if (beat_push) begin
        beat_first[beat_slot] <= beat_push_first;
        beat_last[beat_slot]  <= beat_push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      for (int k = 0; k < BEATS - 1; k++) begin
        beat_data[k] <= beat_data[k + 1];
      end
    end
    if (beat_push) begin
      beat_data[beat_slot] <= beat_push_data;
    end
  end

endmodule
