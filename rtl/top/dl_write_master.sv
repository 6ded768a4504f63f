// AXI4 write master

module dl_write_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // Burst creation
  input  logic         create_valid,
  input  logic         create_header,
  input  logic         create_buffer,
  input  logic [2:0]   create_lane,
  input  logic [1:0]   create_slot,
  input  logic [35:0]  create_addr,
  input  logic [3:0]   create_len,
  input  logic         create_odd,
  output logic         burst_retire,

  // Burst buffers
  input  logic [255:0] buffer_data,
  input  logic [9:0]   buffer_available,
  output logic [1:0]   buffer_advance,

  // Header fields of every tile queue entry
  input  logic [287:0] tile_indexes,
  input  logic [233:0] tile_words,
  input  logic [17:0]  tile_shorts,
  input  logic [17:0]  tile_cuts,
  input  logic [17:0]  tile_errors,
  input  logic [35:0]  tile_contexts,
  input  logic [63:0]  numbers,
  input  logic [4:0]   state_beats,

  // AXI4 write channels
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // Write responses
  output logic         response,
  output logic [2:0]   response_lane,
  output logic [1:0]   response_slot,
  output logic         response_header,
  output logic         response_error,

  output logic         empty
);

  logic [3:0]        tail;
  logic [3:0]        address_pointer;
  logic [3:0]        data_pointer;
  logic [7:0]        entry_select;
  logic [7:0][47:0]  entries;
  logic [7:0]        address_select;
  logic [7:0]        data_select;
  logic [7:0]        data_select_next;
  logic [11:0]       data_entry_next;
  // The address reader uses only its own fields of an entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]       address_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]       data_entry;
  logic              address_header;
  logic [4:0]        address_tile;
  logic [39:0]       address_fields;
  logic              data_odd;
  logic [3:0]        data_len;
  logic [3:0]        outstanding;

  logic              address_ready;
  logic              address_push;
  logic [39:0]       address_out;

  logic              data_ready;
  logic              data_push;
  logic [3:0]        data_beat;
  logic              data_header;
  logic              data_buffer;
  logic [4:0]        data_available;
  logic              beat_ready;
  logic [127:0]      beat_data;
  logic              beat_lower_strobe;
  logic              lower_strobe;
  logic              beat_last;

  logic [5:0]        response_fifo [8];
  logic [2:0]        response_tail;
  logic [2:0]        response_head;
  logic [5:0]        response_entry;
  logic              bvalid_q;
  logic              berror_q;

  logic [4:0]        tile_select;
  logic [33:0]       header_tile;
  logic [52:0]       header_fields;
  logic [127:0]      header_beat;
  logic [1:0]        head_moved;
  logic [1:0]        head_unissued;

  // Burst queue: created, address issued, data sent
  assign entry_select = {7'd0, create_valid} << tail[2:0];

  dl_gated_register #(
    .WIDTH (48)
  ) u_entry [7:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (entry_select),
    .d       ({create_header, create_buffer, create_lane, create_slot, create_addr, create_len, create_odd}),
    .q       (entries)
  );

  // Both readers keep a one-hot copy of their pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_select <= 8'd1;
      data_select <= 8'd1;
    end else begin
      if (address_push) begin
        address_select <= {address_select[6:0], address_select[7]};
      end
      data_select <= data_select_next;
    end
  end

  assign address_entry =
    (entries[0] & {48{address_select[0]}}) |
    (entries[1] & {48{address_select[1]}}) |
    (entries[2] & {48{address_select[2]}}) |
    (entries[3] & {48{address_select[3]}}) |
    (entries[4] & {48{address_select[4]}}) |
    (entries[5] & {48{address_select[5]}}) |
    (entries[6] & {48{address_select[6]}}) |
    (entries[7] & {48{address_select[7]}});

  // The fields of the data channel's head entry are held in a register,
  // loaded from the entry that the pointer moves to: header, buffer, lane
  // and slot, length and odd. The address is not needed there.
  assign data_select_next = (data_push && beat_last) ? {data_select[6:0], data_select[7]} : data_select;

  assign data_entry_next =
    ({entries[0][47:41], entries[0][4:0]} & {12{data_select_next[0]}}) |
    ({entries[1][47:41], entries[1][4:0]} & {12{data_select_next[1]}}) |
    ({entries[2][47:41], entries[2][4:0]} & {12{data_select_next[2]}}) |
    ({entries[3][47:41], entries[3][4:0]} & {12{data_select_next[3]}}) |
    ({entries[4][47:41], entries[4][4:0]} & {12{data_select_next[4]}}) |
    ({entries[5][47:41], entries[5][4:0]} & {12{data_select_next[5]}}) |
    ({entries[6][47:41], entries[6][4:0]} & {12{data_select_next[6]}}) |
    ({entries[7][47:41], entries[7][4:0]} & {12{data_select_next[7]}});

  always_ff @(posedge clk) begin
    data_entry <= data_entry_next;
  end

  // Entry fields: header, buffer, lane and slot, address, length, odd
  assign address_header = address_entry[47];
  assign address_tile = address_entry[45:41];
  assign address_fields = address_entry[40:1];
  assign data_header = data_entry[11];
  assign data_buffer = data_entry[10];
  assign tile_select = 5'(3 * data_entry[9:7]) + {3'd0, data_entry[6:5]};
  assign data_len = data_entry[4:1];
  assign data_odd = data_entry[0];

  assign burst_retire = data_push && beat_last;

  // Address channel, at most eight bursts outstanding. A register slice
  // holds the port, so awready goes into its registers only.
  assign address_push = address_pointer != tail && address_ready && outstanding != 4'd8;

  dl_skid_buffer #(
    .WIDTH (40)
  ) u_address_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (address_push),
    .in_ready  (address_ready),
    .in_data   (address_fields),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (address_out)
  );

  assign m_axi_awaddr = {address_out[39:4], 4'd0};
  assign m_axi_awlen = {4'd0, address_out[3:0]};

  // Data channel follows the address order and never runs ahead of it
  assign data_available = data_buffer ? buffer_available[9:5] : buffer_available[4:0];
  assign beat_ready = data_header ? (head_moved == 2'b00 && head_unissued == 2'b00) : data_available != 5'd0;
  assign data_push = data_pointer != address_pointer && data_ready && beat_ready;

  // Build the header beat in two register stages: the tile's fields, then
  // its frame number. The stages follow the head entry two cycles late, so a
  // header waits two cycles after the pointer moves and after its address is
  // issued (a new entry can become the head before that). Only the fields
  // that vary are registered: frame number, state count in beats, flags,
  // word count and tile index.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_moved <= 2'b00;
      head_unissued <= 2'b11;
    end else begin
      head_moved <= {head_moved[0], data_push && beat_last};
      head_unissued <= {head_unissued[0], data_pointer == address_pointer};
    end
    header_tile <= {
      tile_contexts[2 * tile_select +: 2],
      tile_errors[tile_select],
      tile_cuts[tile_select],
      tile_shorts[tile_select],
      tile_words[13 * tile_select +: 13],
      tile_indexes[16 * tile_select +: 16]
    };
    header_fields <= {
      numbers[16 * header_tile[33:32] +: 16],
      state_beats,
      header_tile[31:0]
    };
  end

  assign header_beat = {
    32'd0,
    header_fields[52:37],
    1'b0,
    header_fields[36:32],
    2'b00,
    5'd0,
    header_fields[31:29],
    18'd0,
    header_fields[28:16],
    1'b0,
    16'd0,
    header_fields[15:0]
  };

  assign beat_data = data_header ? header_beat : (data_buffer ? buffer_data[255:128] : buffer_data[127:0]);
  assign beat_lower_strobe = !(data_beat == 4'd0 && data_odd);
  assign beat_last = data_beat == data_len;
  assign buffer_advance[0] = data_push && !data_header && !data_buffer;
  assign buffer_advance[1] = data_push && !data_header && data_buffer;

  // Write data slice, so wready goes into its registers only. A strobe is
  // 0xFFFF, or 0xFF00 on the first beat of an odd group, so one bit carries
  // the lower eight strobes and the upper eight are tied high.
  dl_skid_buffer #(
    .WIDTH   (130),
    .CLEARED (1)
  ) u_data_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (data_push),
    .in_ready  (data_ready),
    .in_data   ({beat_data, beat_lower_strobe, beat_last}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  ({m_axi_wdata, lower_strobe, m_axi_wlast})
  );

  assign m_axi_wstrb = {8'hff, {8{lower_strobe}}};

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 4'd0;
      address_pointer <= 4'd0;
      data_pointer <= 4'd0;
      data_beat <= 4'd0;
    end else begin
      if (create_valid) begin
        tail <= tail + 4'd1;
      end
      if (address_push) begin
        address_pointer <= address_pointer + 4'd1;
      end
      if (data_push && beat_last) begin
        data_pointer <= data_pointer + 4'd1;
        data_beat <= 4'd0;
      end else if (data_push) begin
        data_beat <= data_beat + 4'd1;
      end
    end
  end

  // Responses return in address order on the single ID
  always_ff @(posedge clk) begin
    if (address_push) begin
      response_fifo[response_tail] <= {address_tile, address_header};
    end
  end

  assign response_entry = response_fifo[response_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      bvalid_q <= 1'b0;
      response_tail <= 3'd0;
      response_head <= 3'd0;
      outstanding <= 4'd0;
    end else begin
      m_axi_bready <= core_ready;
      bvalid_q <= m_axi_bvalid && m_axi_bready;
      if (address_push) begin
        response_tail <= response_tail + 3'd1;
      end
      if (bvalid_q) begin
        response_head <= response_head + 3'd1;
      end
      if (address_push && !bvalid_q) begin
        outstanding <= outstanding + 4'd1;
      end else if (bvalid_q && !address_push) begin
        outstanding <= outstanding - 4'd1;
      end
    end
    berror_q <= m_axi_bresp != 2'b00;
  end

  // Hand each response on from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= bvalid_q;
    end
    response_lane <= response_entry[5:3];
    response_slot <= response_entry[2:1];
    response_header <= response_entry[0];
    response_error <= berror_q;
  end

  assign empty = tail == data_pointer && outstanding == 4'd0 && !response && !m_axi_awvalid && !m_axi_wvalid;

endmodule
