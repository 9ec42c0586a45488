// One bank of a bank group: its SRAM, row decode, write crossbar and
// read-modify-write merge. The bank is enabled when any granted slot of the
// pass is on it, and takes its row from those slots, which all share one
// word. Sub-word stores read the bank at the pass edge, hold the merged bytes
// and write the whole word at the next edge, which the resolver keeps free.
module smem_bank_slice
  import smem_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                pass_valid,
  input  logic [SLOTS-1:0]    hit,
  input  logic                write_pass,
  input  logic                merge_pass,
  input  logic [SLOTS*8-1:0]  slot_rows,
  input  logic [SLOTS*4-1:0]  slot_covers,
  input  logic [SLOTS*32-1:0] slot_words,
  output logic [31:0]         read_data
);

  // row decode
  logic       access;
  logic [7:0] row;

  assign access = pass_valid & (|hit);

  always_comb begin
    row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row = row | (slot_rows[8*s +: 8] & {8{hit[s]}});
    end
  end

  // write crossbar
  logic [3:0]  byte_enable;
  logic [31:0] write_word;

  for (genvar b = 0; b < 4; b++) begin : g_byte
    logic [SLOTS-1:0]   candidate;
    logic [SLOTS*8-1:0] lane_bytes;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign candidate[s] = hit[s] & slot_covers[4*s+b];
      assign lane_bytes[8*s +: 8] = slot_words[32*s+8*b +: 8];
    end

    smem_bank_byte_select u_select (
      .candidate  (candidate),
      .slot_bytes (lane_bytes),
      .valid      (byte_enable[b]),
      .selected   (write_word[8*b +: 8])
    );
  end

  // read-modify-write hold
  logic        merge_load;
  logic        merge_clk;
  logic        merge_pending;
  logic [3:0]  merge_enable;
  logic [31:0] merge_bytes;
  logic [7:0]  merge_row;
  logic [31:0] merged_word;

  assign merge_load = merge_pass & access;

  smem_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_enable <= byte_enable;
    merge_bytes <= write_word;
    merge_row <= row;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= merge_load;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged_word[8*b +: 8] = merge_enable[b] ? merge_bytes[8*b +: 8] : read_data[8*b +: 8];
  end

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;

  assign sram_enable = access | merge_pending;
  assign sram_write = (access & write_pass) | merge_pending;
  assign sram_address = merge_pending ? merge_row : row;
  assign sram_write_data = merge_pending ? merged_word : write_word;

  smem_sram_256x32 u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // pass rules
  empty_cycle: assert property (@(posedge core_clk) disable iff (!core_rst_n) merge_pending |-> !access);

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    one_row: assert property (@(posedge core_clk) disable iff (!core_rst_n) pass_valid & hit[s] |-> slot_rows[8*s +: 8] == row);
  end

endmodule
