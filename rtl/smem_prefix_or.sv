// Prefix OR as a Sklansky network: out_bits[k] is the OR of in_bits[k:0].
module smem_prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = in_bits;

  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_stage
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (((index >> stage) & 1) == 1) begin : g_merge
        assign level[stage + 1][index] = level[stage][index] | level[stage][((index >> stage) << stage) - 1];
      end else begin : g_keep
        assign level[stage + 1][index] = level[stage][index];
      end
    end
  end

  assign out_bits = level[LEVELS];

endmodule
