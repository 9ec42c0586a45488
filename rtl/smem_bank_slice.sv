// One bank of a bank group: its SRAM, row decode, write crossbar and
// read-modify-write merge. The bank is enabled when any granted slot of the
// pass is on it, and takes its row from those slots, which all share one
// word. A whole-word write takes the highest slot on the bank. Sub-word
// stores read the bank at the pass edge, and in the next cycle, which the
// resolver keeps free, the group's registered slots are merged into the read
// word byte by byte through the same crossbar, and the whole word is written
// back.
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
  input  logic [SLOTS*32-1:0] slot_words,
  input  logic [SLOTS-1:0]    merge_hit,
  input  logic [SLOTS*4-1:0]  merge_covers,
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

  // read-modify-write
  logic       merge_load;
  logic       merge_clk;
  logic       merge_pending;
  logic [7:0] merge_row;

  assign merge_load = merge_pass & access;

  smem_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_row <= row;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= merge_load;
    end
  end

  // write crossbar
  // Each byte lane takes the highest candidate slot. In a pass every slot on
  // the bank is a candidate for every byte, so a whole-word write takes the
  // highest slot's word. In the read-modify-write cycle the candidates are
  // the registered slots that cover the byte, and a byte that none covers
  // keeps the value read at the pass edge.
  logic [31:0] write_word;

  for (genvar b = 0; b < 4; b++) begin : g_byte
    logic [SLOTS-1:0]   candidate;
    logic [SLOTS*8-1:0] lane_bytes;
    logic               covered;
    logic [7:0]         selected;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign candidate[s] = merge_pending ? merge_hit[s] & merge_covers[4*s+b] : hit[s];
      assign lane_bytes[8*s +: 8] = slot_words[32*s+8*b +: 8];
    end

    smem_bank_byte_select u_select (
      .candidate  (candidate),
      .slot_bytes (lane_bytes),
      .valid      (covered),
      .selected   (selected)
    );

    assign write_word[8*b +: 8] = covered ? selected : read_data[8*b +: 8];
  end

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;

  assign sram_enable = access | merge_pending;
  assign sram_write = (access & write_pass) | merge_pending;
  assign sram_address = merge_pending ? merge_row : row;
  assign sram_write_data = write_word;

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
