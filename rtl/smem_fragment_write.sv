// Write side of the pending-fragment buffer.
// The pass metadata is delayed by two registers to meet the bank groups'
// returns, which arrive unregistered from both inner groups and are merged by
// OR. Each valid slot of a load pass is extracted, moved to the SRAM and half
// that hold its lane's word, and written under a bit mask at the next edge.
// Every pass size touches at most one row of each SRAM. An SRAM is enabled
// from the metadata for every pass that may write it, and the returned valid
// bits only set the mask.
module smem_fragment_write
  import smem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [META_W-1:0] meta,
  input  logic [RET_W-1:0]  ret_west,
  input  logic [RET_W-1:0]  ret_east,
  output logic [15:0]       write_enable,
  output logic [95:0]       write_address,
  output logic [BEAT_W-1:0] write_mask,
  output logic [BEAT_W-1:0] write_data,
  output logic              complete,
  output logic [3:0]        complete_slot
);

  logic        load_pass;
  logic        stage4_clk;
  logic        stage5_clk;
  logic        load4;
  logic        last4;
  logic [1:0]  group4;
  logic [2:0]  size4;
  logic        sign4;
  logic [3:0]  slot4;
  logic [63:0] offset4;
  logic        load5;
  logic        last5;
  logic        sign5;
  logic [3:0]  slot5;
  logic [63:0] offset5;
  logic [15:0] touch4;
  logic [15:0] touch5;

  // metadata, edge 4
  assign load_pass = meta[META_VALID] & meta[META_LOAD];

  // SRAMs that the pass may write
  // SRAM m = 4p + t holds lanes 2m and 2m + 1 in a pass of up to four bytes,
  // lanes 16j + 8(p mod 2) + 2t and one up in an 8-byte pass of lane group
  // j, and lanes 8j + 2t and one up in a 16-byte pass. A slot returns data
  // only when its lane is performed.
  logic [LANES-1:0] lane_ok;
  logic [1:0]       meta_group;
  logic [2:0]       meta_size;
  logic [15:0]      touch_next;

  assign lane_ok = meta[META_LANE_OK +: LANES];
  assign meta_group = meta[META_GROUP +: 2];
  assign meta_size = meta[META_SIZE +: 3];

  for (genvar m = 0; m < 16; m++) begin : g_touch
    localparam int P = m / 4;
    localparam int T = m % 4;
    logic [1:0] lanes;

    always_comb begin
      if (meta_size[2]) begin
        lanes = lane_ok[8 * meta_group + 2 * T +: 2];
      end else if (meta_size == 3'd3) begin
        lanes = lane_ok[16 * meta_group[0] + 8 * (P % 2) + 2 * T +: 2];
      end else begin
        lanes = lane_ok[2 * m +: 2];
      end
    end

    assign touch_next[m] = |lanes;
  end

  smem_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (load_pass),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load4 <= 1'b0;
    end else begin
      load4 <= load_pass;
    end
  end

  always_ff @(posedge stage4_clk) begin
    last4 <= meta[META_LAST];
    group4 <= meta[META_GROUP +: 2];
    size4 <= meta[META_SIZE +: 3];
    sign4 <= meta[META_SIGNED];
    slot4 <= meta[META_SLOT +: 4];
    offset4 <= meta[META_OFFSET +: 64];
    touch4 <= touch_next;
  end

  // pass shape, decoded ahead of the returns
  logic       words2;
  logic       words4;
  logic [1:0] row_word_next [4];
  logic [6:0] choice_next [4];

  assign words2 = (size4 == 3'd3);
  assign words4 = size4[2];

  // SRAM m = 4p + t takes word b of lanes 8q + 2t and 8q + 2t + 1, with
  // q = p XOR rev(b). For 8- and 16-byte passes both halves come from slots
  // base + b, so each SRAM group p needs one row word b and one choice.
  for (genvar p = 0; p < 4; p++) begin : g_decode
    logic [1:0] crossed;

    assign crossed = 2'(p) ^ group4;

    always_comb begin
      if (words4) begin
        row_word_next[p] = {crossed[0], crossed[1]};
      end else if (words2) begin
        row_word_next[p] = {1'b0, 1'(p / 2) ^ group4[0]};
      end else begin
        row_word_next[p] = 2'd0;
      end
    end

    assign choice_next[p][0] = !words2 & !words4;
    assign choice_next[p][1] = words2 & !row_word_next[p][0];
    assign choice_next[p][2] = words2 & row_word_next[p][0];
    for (genvar b = 0; b < 4; b++) begin : g_word
      assign choice_next[p][3 + b] = words4 & (row_word_next[p] == 2'(b));
    end
  end

  // metadata, edge 5
  logic       size_byte;
  logic       size_half;
  logic [1:0] row_word [4];
  logic [6:0] choice [4];

  smem_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (load4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load5 <= 1'b0;
    end else begin
      load5 <= load4;
    end
  end

  always_ff @(posedge stage5_clk) begin
    last5 <= last4;
    sign5 <= sign4;
    slot5 <= slot4;
    offset5 <= offset4;
    touch5 <= touch4;
    size_byte <= (size4 == 3'd0);
    size_half <= (size4 == 3'd1);
    row_word <= row_word_next;
    choice <= choice_next;
  end

  // merged returns
  logic [RET_W-1:0] returns;
  logic [31:0]      word [SLOTS];
  logic [31:0]      narrow [SLOTS];
  logic [SLOTS-1:0] word_valid;

  assign returns = ret_west | ret_east;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign word[s] = returns[32*s +: 32];
    assign word_valid[s] = returns[BEAT_W + s];

    smem_fragment_extract u_extract (
      .word      (word[s]),
      .offset    (offset5[2*s +: 2]),
      .size_byte (size_byte),
      .size_half (size_half),
      .sign      (sign5),
      .value     (narrow[s])
    );
  end

  // slot to SRAM mapping
  for (genvar p = 0; p < 4; p++) begin : g_group
    for (genvar t = 0; t < 4; t++) begin : g_sram
      localparam int M = 4 * p + t;

      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int D = 2 * M + h;
        localparam int BASE2 = 16 * (p % 2) + 4 * t + 2 * h;
        localparam int BASE4 = 8 * t + 4 * h;
        logic [31:0] data;
        logic        valid;

        always_comb begin
          data = narrow[D] & {32{choice[p][0]}};
          valid = word_valid[D] & choice[p][0];
          for (int k = 0; k < 2; k++) begin
            data = data | (word[BASE2 + k] & {32{choice[p][1 + k]}});
            valid = valid | (word_valid[BASE2 + k] & choice[p][1 + k]);
          end
          for (int k = 0; k < 4; k++) begin
            data = data | (word[BASE4 + k] & {32{choice[p][3 + k]}});
            valid = valid | (word_valid[BASE4 + k] & choice[p][3 + k]);
          end
        end

        assign write_data[64*M + 32*h +: 32] = data;
        assign write_mask[64*M + 32*h +: 32] = {32{valid}};

        enabled: assert property (@(posedge clk) disable iff (!rst_n) load5 & valid |-> touch5[M]);
      end

      assign write_enable[M] = load5 & touch5[M];
      assign write_address[6*M +: 6] = {slot5, row_word[p]};
    end
  end

  // load completion, edge 6
  assign complete = load5 & last5;
  assign complete_slot = slot5;

endmodule
