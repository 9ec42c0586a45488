// Lane-group stage (edge 2). Expands the next lane group of the request at
// the queue head, or the fill at its head, into 32 slots with their bank,
// row and byte offset, builds the blocker matrix, and holds the result in
// the lane-group register until the resolver hands over. A request leaves
// its queue when its last lane group is loaded, so no fill comes between
// the lane groups of one request.
module smem_lane_group
  import smem_pkg::*;
#(
  parameter int BANKS = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [5:0]                       boundary,
  input  logic [3:1]                       swizzle_mode,
  input  logic                             order_empty,
  input  logic                             head_is_fill,
  input  logic                             request_op,
  input  logic [2:0]                       request_size,
  input  logic [2:0]                       request_words,
  input  logic [2:0]                       request_words_next,
  input  logic                             request_signed,
  input  logic [LANES-1:0]                 request_mask,
  input  logic [LANES-1:0]                 request_lane_ok,
  input  logic [LANES-1:0][14:0]           request_lanes,
  input  logic [15:0]                      request_tag,
  input  logic [9:0]                       fill_address,
  input  logic [255:0]                     fill_data,
  input  logic                             advance,
  output logic                             load,
  output logic                             request_pop,
  output logic                             fill_pop,
  output logic [SLOTS-1:0]                 next_active,
  output logic                             group_valid,
  output logic [1:0]                       group_op,
  output logic [2:0]                       group_size,
  output logic                             group_signed,
  output logic [15:0]                      group_tag,
  output logic [3:0]                       group_slot,
  output logic [1:0]                       group_index,
  output logic                             group_last,
  output logic [LANES-1:0]                 group_lane_ok,
  output logic [LANES-1:0]                 group_error,
  output logic                             group_drop,
  output logic [SLOTS-1:0][4:0]            group_bank,
  output logic [SLOTS-1:0][7:0]            group_row,
  output logic [SLOTS-1:0][1:0]            group_offset,
  output logic [SLOTS*(SLOTS-1)/2-1:0]     group_blocker
);

  localparam int BLOCKER_W = SLOTS * (SLOTS - 1) / 2;

  logic [2:0]                size;
  logic                      last_of_request;
  logic [1:0]                index;
  logic [1:0]                index_next;
  logic [3:0]                index_onehot;
  logic [6:0]                pick_next;
  logic [7:0][6:0]           pick;
  logic [3:0]                load_slot;
  logic [LANES-1:0][4:0]     lane_bank;
  logic [LANES-1:0][7:0]     lane_row;
  logic [LANES-1:0][1:0]     lane_offset;
  logic [SLOTS-1:0]          request_active;
  logic [SLOTS-1:0][4:0]     request_bank;
  logic [SLOTS-1:0][7:0]     request_row;
  logic [SLOTS-1:0][1:0]     request_offset;
  logic [BLOCKER_W-1:0]      request_blocker;
  logic [7:0][4:0]           sector_bank;
  logic [7:0][7:0]           sector_row;
  logic                      fill_drop;
  logic [SLOTS-1:0]          fill_active;
  logic [SLOTS-1:0][4:0]     fill_bank;
  logic [SLOTS-1:0][7:0]     fill_row;
  logic [SLOTS-1:0][1:0]     fill_offset;
  logic [SLOTS-1:0][4:0]     next_bank;
  logic [SLOTS-1:0][7:0]     next_row;
  logic [SLOTS-1:0][1:0]     next_offset;
  logic [BLOCKER_W-1:0]      next_blocker;
  logic                      common_clk;
  logic [3:0]                quarter_clk;

  // Sizes 5 to 7 are taken as 16 bytes.
  assign size = request_size[2] ? 3'd4 : request_size;
  assign last_of_request = request_words[0] || (request_words[1] && index[0]) || (index == 2'd3);

  // hand-over
  assign load = advance && !order_empty;
  assign fill_pop = load && head_is_fill;
  assign request_pop = load && !head_is_fill && last_of_request;

  assign index_next = (load && !head_is_fill) ? (last_of_request ? 2'd0 : index + 2'd1) : index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      index <= 2'd0;
      load_slot <= 4'd0;
    end else begin
      if (advance) begin
        group_valid <= !order_empty;
      end
      index <= index_next;
      if (request_pop && !request_op) begin
        load_slot <= load_slot + 4'd1;
      end
    end
  end

  // Lane picks of the expansion, decoded a cycle ahead from the next head
  // and group index. Each of the eight copies drives four slots, which keeps
  // the fan-out off the expansion path.
  assign index_onehot = 4'b0001 << index_next;
  assign pick_next[0] = request_words_next[0];
  assign pick_next[1] = request_words_next[1] && index_onehot[0];
  assign pick_next[2] = request_words_next[1] && index_onehot[1];
  assign pick_next[3] = request_words_next[2] && index_onehot[0];
  assign pick_next[4] = request_words_next[2] && index_onehot[1];
  assign pick_next[5] = request_words_next[2] && index_onehot[2];
  assign pick_next[6] = request_words_next[2] && index_onehot[3];

  always_ff @(posedge clk) begin
    pick <= {8{pick_next}};
  end

  // request lane group
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign {lane_row[lane], lane_bank[lane], lane_offset[lane]} = request_lanes[lane];
  end

  smem_slot_expand u_expand (
    .single_word (request_words[0]),
    .pick        (pick),
    .lane_ok     (request_lane_ok),
    .lane_bank   (lane_bank),
    .lane_row    (lane_row),
    .lane_offset (lane_offset),
    .active      (request_active),
    .bank        (request_bank),
    .row         (request_row),
    .offset      (request_offset)
  );

  smem_blocker_matrix u_matrix (
    .active  (request_active),
    .bank    (request_bank),
    .row     (request_row),
    .blocker (request_blocker)
  );

  // fill sector
  for (genvar word = 0; word < 8; word++) begin : g_sector
    smem_bank_map #(
      .BANKS (BANKS)
    ) u_map (
      .word    ({fill_address, 3'(word)}),
      .mode    (swizzle_mode),
      .bank    (sector_bank[word]),
      .row     (sector_row[word])
    );
  end

  assign fill_drop = boundary[5] || (fill_address[9:5] < boundary[4:0]) || ((BANKS <= 16) && fill_address[9]);

  // Fill data rides in the 16-bit slot fields of slots 8 to 23, the grant
  // bit included, so it is loaded into the pending mask as well.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fill_slot
    if (slot < 8) begin : g_word
      assign fill_active[slot] = !fill_drop;
      assign fill_bank[slot] = sector_bank[slot];
      assign fill_row[slot] = sector_row[slot];
      assign fill_offset[slot] = 2'b00;
    end else if (slot < 24) begin : g_data
      localparam int CHUNK = 16 * (slot - 8);
      assign fill_active[slot] = fill_data[CHUNK + SLOT_GRANT];
      assign fill_bank[slot] = fill_data[CHUNK + SLOT_BANK +: 5];
      assign fill_row[slot] = fill_data[CHUNK + SLOT_ROW +: 8];
      assign fill_offset[slot] = fill_data[CHUNK + SLOT_OFFSET +: 2];
    end else begin : g_idle
      assign fill_active[slot] = 1'b0;
      assign fill_bank[slot] = 5'd0;
      assign fill_row[slot] = 8'd0;
      assign fill_offset[slot] = 2'b00;
    end
  end

  // next lane group
  assign next_active = head_is_fill ? fill_active : request_active;
  assign next_bank = head_is_fill ? fill_bank : request_bank;
  assign next_row = head_is_fill ? fill_row : request_row;
  assign next_offset = head_is_fill ? fill_offset : request_offset;
  assign next_blocker = head_is_fill ? '0 : request_blocker;

  // lane-group register
  smem_clock_gate u_common_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk) begin
    group_op <= head_is_fill ? OP_FILL : (request_op ? OP_STORE : OP_LOAD);
    group_size <= head_is_fill ? 3'd2 : size;
    group_signed <= request_signed;
    group_tag <= request_tag;
    group_slot <= load_slot;
    group_index <= head_is_fill ? 2'd0 : index;
    group_last <= head_is_fill || last_of_request;
    group_lane_ok <= request_lane_ok;
    group_error <= request_mask & ~request_lane_ok;
    group_drop <= fill_drop;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk[quarter])
    );
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int BASE = slot * (slot - 1) / 2;

    logic [4:0] bank;
    logic [7:0] row;
    logic [1:0] offset;

    always_ff @(posedge quarter_clk[slot / 8]) begin
      bank <= next_bank[slot];
      row <= next_row[slot];
      offset <= next_offset[slot];
    end

    assign group_bank[slot] = bank;
    assign group_row[slot] = row;
    assign group_offset[slot] = offset;

    if (slot > 0) begin : g_blocker
      logic [slot-1:0] blocker;

      always_ff @(posedge quarter_clk[slot / 8]) begin
        blocker <= next_blocker[BASE +: slot];
      end

      assign group_blocker[BASE +: slot] = blocker;
    end
  end

endmodule
