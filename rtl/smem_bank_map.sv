// Bank and row of a word address under the applied swizzle mode, given one-hot
// for modes 1 to 3 (none set for mode 0).
module smem_bank_map #(
  parameter int BANKS = 32
) (
  input  logic [12:0] word,
  input  logic [3:1]  mode,
  output logic [4:0]  bank,
  output logic [7:0]  row
);

  localparam int BANK_BITS = (BANKS > 16) ? 5 : 4;

  logic [4:0] term;
  logic [4:0] swizzled;

  assign row = word[BANK_BITS +: 8];

  assign term = ({5{mode[1]}} & row[4:0])
              | ({5{mode[2]}} & {row[1:0], 3'b000})
              | ({5{mode[3]}} & row[7:3]);

  assign swizzled = word[4:0] ^ term;

  if (BANK_BITS == 5) begin : g_wide
    assign bank = swizzled;
  end else begin : g_narrow
    assign bank = {1'b0, swizzled[3:0]};
  end

endmodule
