// A bank group holds BANKS/4 banks with their row decode, write crossbar,
// read-modify-write merge, read crossbar and return register. The pass comes
// unregistered from the top's pass register and is decoded in the cycle
// before the SRAM edge, first per slot and then per bank. Whole words are
// written at that edge. The slots of a 1- or 2-byte store are registered
// instead, and merged by byte in the read-modify-write cycle that follows,
// through the same write crossbar. The pass, the store beat and the return
// chain also cross the partition for the outer group, so all four placements
// run one netlist.
module smem_bank_group
  import smem_pkg::*;
#(
  parameter int BANKS = 32
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,
  input  logic [1:0]        group_id,
  input  logic [PASS_W-1:0] pass_in,
  output logic [PASS_W-1:0] pass_out,
  input  logic [BEAT_W-1:0] st_in,
  output logic [BEAT_W-1:0] st_out,
  input  logic [RET_W-1:0]  chain_in,
  output logic [RET_W-1:0]  ret_out
);

  localparam int GROUP_BANKS = BANKS / 4;
  localparam int BANK_W = $clog2(GROUP_BANKS);
  localparam int FILL_SLOTS = 8;
  localparam int FILL_BASE = PASS_SLOT0 + FILL_SLOTS * SLOT_W;

  // pass kind
  logic       pass_valid;
  logic [1:0] pass_op;
  logic [2:0] pass_size;
  logic       pass_fill;
  logic       pass_store;
  logic       size_byte;
  logic       size_half;
  logic       write_pass;
  logic       merge_pass;

  assign pass_valid = pass_in[PASS_VALID];
  assign pass_op = pass_in[PASS_OP +: 2];
  assign pass_size = pass_in[PASS_SIZE +: 3];
  assign pass_fill = pass_op == OP_FILL;
  assign pass_store = pass_op == OP_STORE;
  assign size_byte = pass_size == 3'd0;
  assign size_half = pass_size == 3'd1;
  assign write_pass = pass_fill | (pass_store & ~size_byte & ~size_half);
  assign merge_pass = pass_store & (size_byte | size_half);

  // slot decode
  // In a fill pass only slots 0 to 7 address words. The fields of the other
  // slots carry the fill data, so their grant bits are masked off. The pass
  // valid is left to the bank enables, to keep it off the row and data paths.
  logic [SLOTS-1:0]                  slot_member;
  logic [SLOTS-1:0]                  slot_load;
  logic [SLOTS*BANK_W-1:0]           slot_banks;
  logic [SLOTS*8-1:0]                slot_rows;
  logic [SLOTS*32-1:0]               pass_words;
  logic [SLOTS*2-1:0]                slot_offsets;
  logic [GROUP_BANKS-1:0][SLOTS-1:0] bank_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_W-1:0] field;
    logic              grant;
    logic [4:0]        bank;
    logic              in_group;

    assign field = pass_in[PASS_SLOT0 + SLOT_W*s +: SLOT_W];
    assign grant = field[SLOT_GRANT];
    assign bank = field[SLOT_BANK +: 5];
    assign in_group = bank[BANK_W +: 2] == group_id;
    assign slot_banks[BANK_W*s +: BANK_W] = bank[BANK_W-1:0];
    assign slot_rows[8*s +: 8] = field[SLOT_ROW +: 8];
    assign slot_offsets[2*s +: 2] = field[SLOT_OFFSET +: 2];

    if (s < FILL_SLOTS) begin : g_fill
      assign slot_member[s] = grant & in_group;
      assign pass_words[32*s +: 32] = pass_fill ? pass_in[FILL_BASE + 32*s +: 32] : st_in[32*s +: 32];
    end else begin : g_data
      assign slot_member[s] = ~pass_fill & grant & in_group;
      assign pass_words[32*s +: 32] = st_in[32*s +: 32];
    end

    assign slot_load[s] = pass_valid & slot_member[s] & (pass_op == OP_LOAD);

    for (genvar k = 0; k < GROUP_BANKS; k++) begin : g_bank
      assign bank_hit[k][s] = slot_member[s] & (bank[BANK_W-1:0] == BANK_W'(k));
    end
  end

  // sub-word store slots
  // A 1- or 2-byte store keeps its slots' banks, offsets and low data bytes
  // for the read-modify-write cycle. The resolver leaves that cycle empty, so
  // the crossbar then takes the registered words instead of the pass.
  logic                    merge_capture;
  logic                    merge_capture_clk;
  logic                    merge_cycle;
  logic                    merge_size_byte;
  logic [SLOTS-1:0]        merge_member;
  logic [SLOTS*BANK_W-1:0] merge_banks;
  logic [SLOTS*2-1:0]      merge_offsets;
  logic [SLOTS*16-1:0]     merge_data;

  assign merge_capture = pass_valid & merge_pass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_cycle <= 1'b0;
    end else begin
      merge_cycle <= merge_capture;
    end
  end

  smem_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_capture),
    .test_enable (scan_en),
    .gated_clk   (merge_capture_clk)
  );

  always_ff @(posedge merge_capture_clk) begin
    merge_size_byte <= size_byte;
    merge_member <= slot_member;
    merge_banks <= slot_banks;
    merge_offsets <= slot_offsets;
    for (int s = 0; s < SLOTS; s++) begin
      merge_data[16*s +: 16] <= st_in[32*s +: 16];
    end
  end

  // Sub-word data is copied to every byte lane that it can land in, so only
  // the cover depends on the slot's offset.
  logic [SLOTS*4-1:0]                merge_covers;
  logic [SLOTS*32-1:0]               slot_words;
  logic [GROUP_BANKS-1:0][SLOTS-1:0] merge_hit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_merge_slot
    logic [15:0] data;
    logic [1:0]  offset;
    logic [31:0] merge_word;

    assign data = merge_data[16*s +: 16];
    assign offset = merge_offsets[2*s +: 2];
    assign merge_word = merge_size_byte ? {4{data[7:0]}} : {2{data}};
    assign slot_words[32*s +: 32] = merge_cycle ? merge_word : pass_words[32*s +: 32];

    for (genvar b = 0; b < 4; b++) begin : g_cover
      assign merge_covers[4*s+b] = merge_size_byte ? offset == 2'(b) : offset[1] == 1'(b / 2);
    end

    for (genvar k = 0; k < GROUP_BANKS; k++) begin : g_bank
      assign merge_hit[k][s] = merge_member[s] & (merge_banks[BANK_W*s +: BANK_W] == BANK_W'(k));
    end
  end

  empty_cycle: assert property (@(posedge core_clk) disable iff (!core_rst_n) merge_cycle |-> !(pass_valid & (|slot_member)));

  // banks
  logic [GROUP_BANKS*32-1:0] bank_read_data;

  for (genvar k = 0; k < GROUP_BANKS; k++) begin : g_bank
    smem_bank_slice u_slice (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .pass_valid   (pass_valid),
      .hit          (bank_hit[k]),
      .write_pass   (write_pass),
      .merge_pass   (merge_pass),
      .slot_rows    (slot_rows),
      .slot_words   (slot_words),
      .merge_hit    (merge_hit[k]),
      .merge_covers (merge_covers),
      .read_data    (bank_read_data[32*k +: 32])
    );
  end

  // read crossbar and return
  logic [RET_W-1:0] return_data;

  smem_group_return #(
    .BANKS (BANKS)
  ) u_return (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .slot_load      (slot_load),
    .slot_banks     (slot_banks),
    .bank_read_data (bank_read_data),
    .return_data    (return_data)
  );

  assign ret_out = return_data | chain_in;

  // feedthroughs for the outer group
  assign pass_out = pass_in;
  assign st_out = st_in;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
