// Sub-word load extraction of one slot, with zero or sign extension.
module smem_fragment_extract (
  input  logic [31:0] word,
  input  logic [1:0]  offset,
  input  logic        size_byte,
  input  logic        size_half,
  input  logic        sign,
  output logic [31:0] value
);

  logic [7:0] low_byte;
  logic [7:0] high_byte;
  logic       whole;
  logic       fill;

  // byte lanes at the offset
  always_comb begin
    case (offset)
      2'd0:    low_byte = word[7:0];
      2'd1:    low_byte = word[15:8];
      2'd2:    low_byte = word[23:16];
      default: low_byte = word[31:24];
    endcase
  end

  assign high_byte = offset[1] ? word[31:24] : word[15:8];

  // extension
  assign whole = !(size_byte | size_half);
  assign fill = sign & (size_byte ? low_byte[7] : high_byte[7]);

  assign value[7:0] = whole ? word[7:0] : low_byte;
  assign value[15:8] = whole ? word[15:8] : (size_half ? high_byte : {8{fill}});
  assign value[31:16] = whole ? word[31:16] : {16{fill}};

endmodule
