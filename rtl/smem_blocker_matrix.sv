// Static blocker matrix of one lane group. Slot j blocks slot i (j < i) when
// both are active, share a bank, and no active slot up to j is on i's word,
// which makes j lower than every active slot on that word. Two slots are on
// one word exactly when they share both bank and row, because the swizzle
// term is a function of the row, so no separate word compare is needed.
// Row i of the matrix holds i bits, at offset i*(i-1)/2.
module smem_blocker_matrix
  import smem_pkg::*;
(
  input  logic [SLOTS-1:0]                 active,
  input  logic [SLOTS-1:0][4:0]            bank,
  input  logic [SLOTS-1:0][7:0]            row,
  output logic [SLOTS*(SLOTS-1)/2-1:0]     blocker
);

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_row
    localparam int BASE = slot * (slot - 1) / 2;

    logic [slot-1:0] same_bank;
    logic [slot-1:0] same_word;
    logic [slot-1:0] word_seen;

    for (genvar other = 0; other < slot; other++) begin : g_pair
      assign same_bank[other] = bank[slot] == bank[other];
      assign same_word[other] = active[other] && same_bank[other] && (row[slot] == row[other]);
    end

    smem_prefix_or #(
      .WIDTH (slot)
    ) u_seen (
      .in_bits  (same_word),
      .out_bits (word_seen)
    );

    assign blocker[BASE +: slot] = {slot{active[slot]}} & active[slot-1:0] & same_bank & ~word_seen;
  end

endmodule
