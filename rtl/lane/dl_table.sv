// Scale table banks and entry register

module dl_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         table_valid,
  input  logic [9:0]   table_address,
  input  logic [63:0]  table_data,
  input  logic         word_valid,
  input  logic [127:0] word,
  input  logic [2:0]   word_lane,
  input  logic [5:0]   word_index,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_end,
  output logic         symbol_valid,
  output logic [5:0]   symbol_index,
  output logic         symbol_first,
  output logic         entry_valid,
  output logic [63:0]  entry,
  output logic         entry_escape,
  output logic [7:0]   entry_value,
  output logic [5:0]   entry_index,
  output logic         entry_last,
  output logic         entry_end
);

  /* verilator lint_off UNUSEDSIGNAL */
  // Symbol bits 15:13 are reserved
  logic [15:0] lane_symbol;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  value;
  logic [4:0]  scale;
  logic        in_alphabet;
  logic [4:0]  table_index;
  logic [6:0]  read_address;
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [6:0]  bank_address;
  logic [63:0] bank_data [8];
  logic [63:0] bank_select;

  logic [7:0]  symbol_bank;
  logic        symbol_escape;
  logic [7:0]  symbol_value;
  logic        symbol_last;
  logic        symbol_end;
  logic        entry_clock;

  // Pick the symbol and its table entry
  assign lane_symbol = word[{word_lane, 4'b0000} +: 16];
  assign value = lane_symbol[7:0];
  assign scale = lane_symbol[12:8];
  assign in_alphabet = value[7:4] == 4'h0 || (value[7:4] == 4'hf && value[3:0] != 4'h0);
  assign table_index = in_alphabet ? value[4:0] + 5'd15 : 5'd31;
  assign read_address = {scale[1:0], table_index};

  // Address the banks on the edge that loads the symbol register
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = word_valid && scale[4:2] == 3'(b);
      bank_write[b] = table_valid && table_address[9:7] == 3'(b);
    end
  end

  assign bank_address = table_valid ? table_address[6:0] : read_address;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dl_sram_128x64 u_bank (
      .clk        (clk),
      .enable     (bank_read[b] || bank_write[b]),
      .write      (bank_write[b]),
      .address    (bank_address),
      .write_data (table_data),
      .read_data  (bank_data[b])
    );
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(table_valid && word_valid))
        else $error("table write during a table read");
    end
  end

  // Symbol stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    symbol_bank <= bank_read;
    symbol_escape <= !in_alphabet;
    symbol_value <= value;
    symbol_index <= word_index;
    symbol_first <= word_first;
    symbol_last <= word_last;
    symbol_end <= word_end;
  end

  // Entry stage
  always_comb begin
    bank_select = 64'd0;
    for (int b = 0; b < 8; b++) begin
      bank_select = bank_select | (bank_data[b] & {64{symbol_bank[b]}});
    end
  end

  dl_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= bank_select;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_escape <= symbol_escape;
    entry_value <= symbol_value;
    entry_index <= symbol_index;
    entry_last <= symbol_last;
    entry_end <= symbol_end;
  end

endmodule
