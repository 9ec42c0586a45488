// Lane checks and expansion of one lane group of the request at the queue
// head into its 32 slots. Slot s of lane group j is lane j*32/W + s/W, word
// s mod W. Bank and row are mapped per lane, ahead of the slot select, so the
// swizzle runs beside the fan-out of the lane picks. The select is an AND-OR
// over the seven lanes that a slot can come from, under one-hot picks that
// arrive from registers, one copy for each quarter of the slots.
module smem_slot_expand
  import smem_pkg::*;
#(
  parameter int BANKS = 32
) (
  input  logic [2:0]              size,
  input  logic [2:0]              words,
  input  logic [3:0][6:0]         pick,
  input  logic                    space,
  input  logic [LANES-1:0]        mask,
  input  logic [LANES*15-1:0]     address,
  input  logic [5:0]              boundary,
  input  logic [3:1]              swizzle_mode,
  output logic [LANES-1:0]        lane_ok,
  output logic [SLOTS-1:0]        active,
  output logic [SLOTS-1:0][4:0]   bank,
  output logic [SLOTS-1:0][7:0]   row,
  output logic [SLOTS-1:0][1:0]   offset
);

  logic [3:0]             align_mask;
  logic [LANES-1:0][4:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_row;

  // words is one-hot: bit 0 for one word per lane, bit 1 for two, bit 2 for four
  assign align_mask[0] = |size;
  assign align_mask[1] = words[2] || size[1];
  assign align_mask[2] = words[1] || words[2];
  assign align_mask[3] = words[2];

  // lane checks and lane banks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [14:0] byte_address;
    logic [12:0] word;
    logic        aligned;
    logic        scratchpad;
    logic        in_range;

    assign byte_address = address[15*lane +: 15];
    assign word = byte_address[14:2];
    assign aligned = !(|(byte_address[3:0] & align_mask));
    assign scratchpad = boundary[5] || (word[12:8] < boundary[4:0]);
    assign in_range = (BANKS > 16) || !word[12];
    assign lane_ok[lane] = mask[lane] && aligned && in_range && (space ? !scratchpad : scratchpad);

    smem_bank_map #(
      .BANKS (BANKS)
    ) u_map (
      .word    (word),
      .mode    (swizzle_mode),
      .bank    (lane_bank[lane]),
      .row     (lane_row[lane])
    );
  end

  // slot expansion
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int HALF = slot / 2;
    localparam int QUARTER = slot / 4;
    localparam logic [4:0] PAIR_WORD = 5'(slot % 2);
    localparam logic [4:0] QUAD_WORD = 5'(slot % 4);

    logic [6:0] take;

    assign take = pick[slot / 8];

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

    assign offset[slot] = words[0] ? address[15*slot +: 2] : 2'b00;
  end

endmodule
