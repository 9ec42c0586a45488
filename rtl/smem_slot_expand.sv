// Expansion of one lane group of the request at the queue head into its 32
// slots. Slot s of lane group j is lane j*32/W + s/W, word s mod W. Each
// lane's bank, row and checks arrive with the request, so the select is an
// AND-OR over the seven lanes that a slot can come from, under one-hot picks
// that arrive from registers, one copy for each four slots.
module smem_slot_expand
  import smem_pkg::*;
(
  input  logic                    single_word,
  input  logic [7:0][6:0]         pick,
  input  logic [LANES-1:0]        lane_ok,
  input  logic [LANES-1:0][4:0]   lane_bank,
  input  logic [LANES-1:0][7:0]   lane_row,
  input  logic [LANES-1:0][1:0]   lane_offset,
  output logic [SLOTS-1:0]        active,
  output logic [SLOTS-1:0][4:0]   bank,
  output logic [SLOTS-1:0][7:0]   row,
  output logic [SLOTS-1:0][1:0]   offset
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int HALF = slot / 2;
    localparam int QUARTER = slot / 4;
    localparam logic [4:0] PAIR_WORD = 5'(slot % 2);
    localparam logic [4:0] QUAD_WORD = 5'(slot % 4);

    logic [6:0] take;

    assign take = pick[slot / 4];

    // Word k of an active lane sits at the lane's aligned address plus k,
    // which only flips the low bank bits, since the swizzle term is the
    // same for the whole row. Inactive slots never take part, so they need
    // no correction.
    assign bank[slot] = ({5{take[0]}} & lane_bank[slot])
                      | ({5{take[1]}} & (lane_bank[HALF] ^ PAIR_WORD))
                      | ({5{take[2]}} & (lane_bank[16 + HALF] ^ PAIR_WORD))
                      | ({5{take[3]}} & (lane_bank[QUARTER] ^ QUAD_WORD))
                      | ({5{take[4]}} & (lane_bank[8 + QUARTER] ^ QUAD_WORD))
                      | ({5{take[5]}} & (lane_bank[16 + QUARTER] ^ QUAD_WORD))
                      | ({5{take[6]}} & (lane_bank[24 + QUARTER] ^ QUAD_WORD));

    assign row[slot] = ({8{take[0]}} & lane_row[slot])
                     | ({8{take[1]}} & lane_row[HALF])
                     | ({8{take[2]}} & lane_row[16 + HALF])
                     | ({8{take[3]}} & lane_row[QUARTER])
                     | ({8{take[4]}} & lane_row[8 + QUARTER])
                     | ({8{take[5]}} & lane_row[16 + QUARTER])
                     | ({8{take[6]}} & lane_row[24 + QUARTER]);

    assign active[slot] = (take[0] && lane_ok[slot])
                        || (take[1] && lane_ok[HALF])
                        || (take[2] && lane_ok[16 + HALF])
                        || (take[3] && lane_ok[QUARTER])
                        || (take[4] && lane_ok[8 + QUARTER])
                        || (take[5] && lane_ok[16 + QUARTER])
                        || (take[6] && lane_ok[24 + QUARTER]);

    assign offset[slot] = single_word ? lane_offset[slot] : 2'b00;
  end

endmodule
