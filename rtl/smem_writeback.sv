// Writeback of completed loads, in acceptance order, one beat per cycle.
// We walk the fragment slots in order, read row 4*slot + b of all SRAMs for
// beat b, and put the lanes back in order into the output register. wb_ready
// reaches only the output register's clock gate and one register, so a stall
// is seen a cycle late by the read side. The beat that is already out of the
// SRAMs then goes into the skid register, and a further beat stays on the
// SRAM outputs, which hold their data until the next read.
module smem_writeback
  import smem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              retire,
  output logic [3:0]        head_slot,
  input  logic              head_done,
  input  logic [1:0]        head_last_beat,
  output logic [3:0]        beat_slot,
  input  logic [15:0]       beat_tag,
  input  logic [LANES-1:0]  beat_lanes,
  output logic              read_enable,
  output logic [5:0]        read_address,
  input  logic [BEAT_W-1:0] read_data,
  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [15:0]       wb_tag,
  output logic [1:0]        wb_beat,
  output logic              wb_last,
  output logic [LANES-1:0]  wb_mask,
  output logic [BEAT_W-1:0] wb_data,
  output logic              slot_free
);

  logic [1:0]        head_beat;
  logic              head_last;
  logic              issue;
  logic              read_full;
  logic [3:0]        read_slot;
  logic [1:0]        read_beat;
  logic              read_last;
  logic              skid_full;
  logic              skid_load;
  logic              ready_q;
  logic              valid_q;
  logic              last_q;
  logic              available;
  logic              available_q;

  // Stall seen one cycle late. A beat that was available while the output
  // register showed a beat that was not taken is now in the skid register.
  assign skid_full = available_q & valid_q & !ready_q;
  assign available = skid_full | read_full;

  // read walk
  assign head_last = (head_beat == head_last_beat);
  assign issue = head_done & !(read_full & skid_full);
  assign retire = issue & head_last;
  assign read_enable = issue;
  assign read_address = {head_slot, head_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 4'd0;
      head_beat <= 2'd0;
      read_full <= 1'b0;
      available_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      if (retire) begin
        head_slot <= head_slot + 4'd1;
        head_beat <= 2'd0;
      end else if (issue) begin
        head_beat <= head_beat + 2'd1;
      end
      read_full <= issue | (read_full & skid_full);
      available_q <= available;
      valid_q <= wb_valid;
      last_q <= wb_valid & wb_last;
      slot_free <= last_q & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= wb_ready;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot <= head_slot;
      read_beat <= head_beat;
      read_last <= head_last;
    end
  end

  // beat on the SRAM outputs, in lane order
  // Word b of lane 8q + r sits in SRAM 4*(q XOR rev(b)) + r/2, half r mod 2.
  logic [LANES-1:0]  read_lanes;
  logic [BEAT_W-1:0] read_lane_data;

  assign beat_slot = read_slot;
  assign read_lanes = beat_lanes & {LANES{read_full}};

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    for (genvar r = 0; r < 8; r++) begin : g_lane
      localparam int L = 8 * q + r;
      logic [31:0] word;

      always_comb begin
        case ({read_beat[0], read_beat[1]})
          2'd0:    word = read_data[64*(4*(q^0) + r/2) + 32*(r%2) +: 32];
          2'd1:    word = read_data[64*(4*(q^1) + r/2) + 32*(r%2) +: 32];
          2'd2:    word = read_data[64*(4*(q^2) + r/2) + 32*(r%2) +: 32];
          default: word = read_data[64*(4*(q^3) + r/2) + 32*(r%2) +: 32];
        endcase
      end

      assign read_lane_data[32*L +: 32] = word & {32{read_lanes[L]}};
    end
  end

  // skid register
  logic              skid_clk;
  logic [BEAT_W-1:0] skid_data;
  logic [LANES-1:0]  skid_lanes;
  logic [15:0]       skid_tag;
  logic [1:0]        skid_beat;
  logic              skid_last;

  assign skid_load = read_full & !skid_full;

  smem_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_lane_data;
    skid_lanes <= read_lanes;
    skid_tag <= beat_tag;
    skid_beat <= read_beat;
    skid_last <= read_last;
  end

  // output register
  logic output_enable;
  logic output_clk;

  logic valid_out;

  // valid falls as soon as the reset is asserted
  assign wb_valid = valid_out & rst_n;
  assign output_enable = !rst_n | (wb_valid ? wb_ready : available);

  smem_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The payload is zero whenever no beat is waiting, which holds from the
  // second cycle of a reset on, so the port shows no stale or unknown value
  // while wb_valid is low.
  always_ff @(posedge output_clk) begin
    valid_out <= rst_n & available;
    if (skid_full) begin
      wb_tag <= skid_tag;
      wb_beat <= skid_beat;
      wb_last <= skid_last;
      wb_mask <= skid_lanes;
      wb_data <= skid_data;
    end else begin
      wb_tag <= beat_tag & {16{read_full}};
      wb_beat <= read_beat & {2{read_full}};
      wb_last <= read_last & read_full;
      wb_mask <= read_lanes;
      wb_data <= read_lane_data;
    end
  end

endmodule
