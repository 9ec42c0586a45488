// BANBURY-SMEM: shared memory and load return of one streaming
// multiprocessor. The top core queues requests and fills, expands lane
// groups, resolves bank conflicts and drives the pass to the four bank
// groups and the collector; the west end holds the AHB-Lite registers and
// the pass status.
module smem_top
  import smem_pkg::*;
#(
  parameter int BANKS = 32
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   HCLK,
  input  logic                   HRESETn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_op,
  input  logic [2:0]             req_size,
  input  logic                   req_signed,
  input  logic                   req_space,
  input  logic [LANES-1:0]       req_mask,
  input  logic [LANES*15-1:0]    req_addr,
  input  logic [15:0]            req_tag,
  input  logic                   st_valid,
  output logic                   st_ready,
  input  logic [BEAT_W-1:0]      st_data,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [9:0]             fill_addr,
  input  logic [255:0]           fill_data,
  output logic                   wb_valid,
  input  logic                   wb_ready,
  output logic [15:0]            wb_tag,
  output logic [1:0]             wb_beat,
  output logic                   wb_last,
  output logic [LANES-1:0]       wb_mask,
  output logic [BEAT_W-1:0]      wb_data,
  output logic                   stat_valid,
  output logic [15:0]            stat_tag,
  output logic                   stat_store,
  output logic [5:0]             stat_passes,
  output logic [LANES-1:0]       stat_error,
  input  logic                   HSEL,
  input  logic [11:0]            HADDR,
  input  logic [1:0]             HTRANS,
  input  logic                   HWRITE,
  input  logic [2:0]             HSIZE,
  input  logic [31:0]            HWDATA,
  input  logic                   HREADY,
  output logic                   HREADYOUT,
  output logic                   HRESP,
  output logic [31:0]            HRDATA
);

  localparam int LANE_W = 15;
  localparam int REQUEST_W = 1 + 3 + 3 + 1 + LANES + LANES + LANES * LANE_W + 16;
  localparam int FILL_W = 10 + 256;
  localparam int GROUP_SCAN0 = TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;
  localparam int COLLECTOR_SCAN0 = GROUP_SCAN0 + 4 * GROUP_CHAINS;

  logic                          core_reset_n;
  logic                          fabric_reset_n;

  logic                          request_push;
  logic                          request_pop;
  logic                          request_valid;
  logic                          request_room;
  logic [REQUEST_W-1:0]          request_head;
  logic [REQUEST_W-1:0]          request_head_next;
  logic                          head_op;
  logic [2:0]                    head_size;
  logic [2:0]                    head_words;
  logic [2:0]                    req_words;
  logic [3:0]                    req_align_mask;
  logic [LANES-1:0]              req_lane_ok;
  logic [LANES*LANE_W-1:0]       req_lanes;
  logic                          head_signed;
  logic [LANES-1:0]              head_mask;
  logic [LANES-1:0]              head_lane_ok;
  logic [LANES*LANE_W-1:0]       head_lanes;
  logic [15:0]                   head_tag;
  logic                          fill_push;
  logic                          fill_pop;
  logic                          fill_valid_head;
  logic                          fill_room;
  logic [FILL_W-1:0]             fill_head;
  logic                          order_empty;
  logic                          head_is_fill;

  logic                          advance;
  logic                          group_load;
  logic [SLOTS-1:0]              next_active;
  logic                          group_valid;
  logic [1:0]                    group_op;
  logic [2:0]                    group_size;
  logic                          group_signed;
  logic [15:0]                   group_tag;
  logic [3:0]                    group_slot;
  logic [1:0]                    group_index;
  logic                          group_last;
  logic [LANES-1:0]              group_lane_ok;
  logic [LANES-1:0]              group_error;
  logic                          group_drop;
  logic [SLOTS-1:0][4:0]         group_bank;
  logic [SLOTS-1:0][7:0]         group_row;
  logic [SLOTS-1:0][1:0]         group_offset;
  logic [SLOTS*(SLOTS-1)/2-1:0]  group_blocker;

  logic [PASS_W-1:0]             pass;
  logic [META_W-1:0]             meta;
  logic [5:0]                    pass_count;
  logic [LANES-1:0]              pass_error;
  logic                          fill_drop;
  logic                          lane_error;

  logic                          drained;
  logic                          core_idle;
  logic                          config_hold;
  logic [5:0]                    applied_boundary;
  logic [3:1]                    applied_swizzle_mode;
  logic                          transfer_request;
  logic [7:0]                    transfer_copy;
  logic                          acknowledge;
  logic                          reload;
  logic                          core_busy;
  logic                          config_busy;
  logic                          config_write;
  logic [5:0]                    register_boundary;
  logic [1:0]                    register_swizzle;
  logic [15:0]                   fill_drops;
  logic [15:0]                   lane_errors;

  logic                          st_pushed;
  logic                          slot_free;
  logic [BEAT_W-1:0]             st_west;
  logic [BEAT_W-1:0]             st_east;
  logic [RET_W-1:0]              ret_west;
  logic [RET_W-1:0]              ret_east;
  logic [RET_W-1:0]              ret_outer_west;
  logic [RET_W-1:0]              ret_outer_east;
  logic [PASS_W-1:0]             pass_outer_west;
  logic [PASS_W-1:0]             pass_outer_east;
  logic [BEAT_W-1:0]             st_outer_west;
  logic [BEAT_W-1:0]             st_outer_east;

  // resets
  smem_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  smem_reset_sync u_fabric_reset (
    .clk       (HCLK),
    .rst_in_n  (HRESETn),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[GROUP_SCAN0-1:0] = '0;

  // input queues
  smem_admission u_admission (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .fill_valid   (fill_valid),
    .request_room (request_room),
    .fill_room    (fill_room),
    .config_hold  (config_hold),
    .slot_free    (slot_free),
    .order_empty  (order_empty),
    .group_valid  (group_valid),
    .pass_valid   (pass[PASS_VALID]),
    .req_ready    (req_ready),
    .fill_ready   (fill_ready),
    .request_push (request_push),
    .fill_push    (fill_push),
    .drained      (drained),
    .core_idle    (core_idle)
  );

  // Words per lane are decoded on the way in, so that the lane picks of the
  // expansion start from registers.
  assign req_words[0] = !req_size[2] && !(req_size[1] && req_size[0]);
  assign req_words[1] = !req_size[2] && req_size[1] && req_size[0];
  assign req_words[2] = req_size[2];

  // Each lane's checks, bank and row are also worked out on the way in, so
  // that the blocker matrix starts from registers, and the queue holds them
  // in place of the address. The applied boundary and swizzle change only
  // while no request is queued, so a queued lane never holds a stale bank.
  assign req_align_mask[0] = |req_size;
  assign req_align_mask[1] = req_words[2] || req_size[1];
  assign req_align_mask[2] = req_words[1] || req_words[2];
  assign req_align_mask[3] = req_words[2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [14:0] byte_address;
    logic [12:0] word;
    logic        aligned;
    logic        scratchpad;
    logic        in_range;
    logic [4:0]  bank;
    logic [7:0]  row;

    assign byte_address = req_addr[15*lane +: 15];
    assign word = byte_address[14:2];
    assign aligned = !(|(byte_address[3:0] & req_align_mask));
    assign scratchpad = applied_boundary[5] || (word[12:8] < applied_boundary[4:0]);
    assign in_range = (BANKS > 16) || !word[12];
    assign req_lane_ok[lane] = req_mask[lane] && aligned && in_range && (req_space ? !scratchpad : scratchpad);

    smem_bank_map #(
      .BANKS (BANKS)
    ) u_map (
      .word (word),
      .mode (applied_swizzle_mode),
      .bank (bank),
      .row  (row)
    );

    assign req_lanes[LANE_W*lane +: LANE_W] = {row, bank, byte_address[1:0]};
  end

  smem_input_queue #(
    .WIDTH (REQUEST_W)
  ) u_request_queue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .push           (request_push),
    .push_data      ({req_op, req_size, req_words, req_signed, req_mask, req_lane_ok, req_lanes, req_tag}),
    .pop            (request_pop),
    .head_valid     (request_valid),
    .head_data      (request_head),
    .head_data_next (request_head_next),
    .room_next      (request_room)
  );

  assign {head_op, head_size, head_words, head_signed, head_mask, head_lane_ok, head_lanes, head_tag} = request_head;

  smem_input_queue #(
    .WIDTH (FILL_W)
  ) u_fill_queue (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .push           (fill_push),
    .push_data      ({fill_addr, fill_data}),
    .pop            (fill_pop),
    .head_valid     (fill_valid_head),
    .head_data      (fill_head),
    .head_data_next (),
    .room_next      (fill_room)
  );

  smem_order_queue u_order (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .push_fill    (fill_push),
    .push_request (request_push),
    .pop          (request_pop || fill_pop),
    .head_is_fill (head_is_fill),
    .empty        (order_empty)
  );

  // lane groups and passes
  smem_lane_group #(
    .BANKS (BANKS)
  ) u_lane_group (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .boundary            (applied_boundary),
    .swizzle_mode        (applied_swizzle_mode),
    .order_empty         (order_empty),
    .head_is_fill        (head_is_fill),
    .request_op          (head_op),
    .request_size        (head_size),
    .request_words       (head_words),
    .request_words_next  (request_head_next[REQUEST_W-5 -: 3]),
    .request_signed      (head_signed),
    .request_mask        (head_mask),
    .request_lane_ok     (head_lane_ok),
    .request_lanes       (head_lanes),
    .request_tag         (head_tag),
    .fill_address        (fill_head[FILL_W-1 -: 10]),
    .fill_data           (fill_head[255:0]),
    .advance             (advance),
    .load                (group_load),
    .request_pop         (request_pop),
    .fill_pop            (fill_pop),
    .next_active         (next_active),
    .group_valid         (group_valid),
    .group_op            (group_op),
    .group_size          (group_size),
    .group_signed        (group_signed),
    .group_tag           (group_tag),
    .group_slot          (group_slot),
    .group_index         (group_index),
    .group_last          (group_last),
    .group_lane_ok       (group_lane_ok),
    .group_error         (group_error),
    .group_drop          (group_drop),
    .group_bank          (group_bank),
    .group_row           (group_row),
    .group_offset        (group_offset),
    .group_blocker       (group_blocker)
  );

  smem_resolver u_resolver (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_op            (group_op),
    .group_size          (group_size),
    .group_signed        (group_signed),
    .group_tag           (group_tag),
    .group_slot          (group_slot),
    .group_index         (group_index),
    .group_last          (group_last),
    .group_lane_ok       (group_lane_ok),
    .group_error         (group_error),
    .group_drop          (group_drop),
    .group_bank          (group_bank),
    .group_row           (group_row),
    .group_offset        (group_offset),
    .group_blocker       (group_blocker),
    .group_load          (group_load),
    .next_active         (next_active),
    .st_pushed           (st_pushed),
    .advance             (advance),
    .pass                (pass),
    .meta                (meta),
    .pass_count          (pass_count),
    .pass_error          (pass_error),
    .fill_drop           (fill_drop)
  );

  // pass status and counters
  smem_pass_status u_status (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .meta        (meta),
    .pass_count  (pass_count),
    .pass_error  (pass_error),
    .stat_valid  (stat_valid),
    .stat_tag    (stat_tag),
    .stat_store  (stat_store),
    .stat_passes (stat_passes),
    .stat_error  (stat_error),
    .lane_error  (lane_error)
  );

  smem_counter_crossing u_fill_drops (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .count_event  (fill_drop),
    .fabric_clk   (HCLK),
    .fabric_rst_n (fabric_reset_n),
    .value        (fill_drops)
  );

  smem_counter_crossing u_lane_errors (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .count_event  (lane_error),
    .fabric_clk   (HCLK),
    .fabric_rst_n (fabric_reset_n),
    .value        (lane_errors)
  );

  // configuration
  smem_config_core #(
    .BANKS (BANKS)
  ) u_config_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .transfer_request (transfer_request),
    .transfer_copy    (transfer_copy),
    .drained          (drained),
    .acknowledge      (acknowledge),
    .reload           (reload),
    .busy             (core_busy),
    .hold_next        (config_hold),
    .boundary         (applied_boundary),
    .swizzle_mode     (applied_swizzle_mode)
  );

  smem_config_fabric u_config_fabric (
    .clk              (HCLK),
    .rst_n            (fabric_reset_n),
    .boundary         (register_boundary),
    .swizzle          (register_swizzle),
    .config_write     (config_write),
    .acknowledge      (acknowledge),
    .reload           (reload),
    .core_busy        (core_busy),
    .transfer_request (transfer_request),
    .transfer_copy    (transfer_copy),
    .config_busy      (config_busy)
  );

  smem_ahb_slave #(
    .BANKS (BANKS)
  ) u_ahb (
    .clk          (HCLK),
    .rst_n        (fabric_reset_n),
    .HSEL         (HSEL),
    .HADDR        (HADDR),
    .HTRANS       (HTRANS),
    .HWRITE       (HWRITE),
    .HSIZE        (HSIZE),
    .HWDATA       (HWDATA),
    .HREADY       (HREADY),
    .HREADYOUT    (HREADYOUT),
    .HRESP        (HRESP),
    .HRDATA       (HRDATA),
    .config_busy  (config_busy),
    .core_idle    (core_idle),
    .fill_drops   (fill_drops),
    .lane_errors  (lane_errors),
    .boundary     (register_boundary),
    .swizzle      (register_swizzle),
    .config_write (config_write)
  );

  // bank groups, inner ones next to the collector
  // A hardened partition takes no parameter override, so the groups keep
  // their default BANKS; a trial at BANKS = 16 synthesizes each level apart.
  smem_bank_group u_bank_group_0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[GROUP_SCAN0 + 0 * GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out   (scan_out[GROUP_SCAN0 + 0 * GROUP_CHAINS +: GROUP_CHAINS]),
    .group_id   (2'd0),
    .pass_in    (pass_outer_west),
    .pass_out   (),
    .st_in      (st_outer_west),
    .st_out     (),
    .chain_in   ({RET_W{1'b0}}),
    .ret_out    (ret_outer_west)
  );

  smem_bank_group u_bank_group_1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[GROUP_SCAN0 + 1 * GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out   (scan_out[GROUP_SCAN0 + 1 * GROUP_CHAINS +: GROUP_CHAINS]),
    .group_id   (2'd1),
    .pass_in    (pass),
    .pass_out   (pass_outer_west),
    .st_in      (st_west),
    .st_out     (st_outer_west),
    .chain_in   (ret_outer_west),
    .ret_out    (ret_west)
  );

  smem_bank_group u_bank_group_2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[GROUP_SCAN0 + 2 * GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out   (scan_out[GROUP_SCAN0 + 2 * GROUP_CHAINS +: GROUP_CHAINS]),
    .group_id   (2'd2),
    .pass_in    (pass),
    .pass_out   (pass_outer_east),
    .st_in      (st_east),
    .st_out     (st_outer_east),
    .chain_in   (ret_outer_east),
    .ret_out    (ret_east)
  );

  smem_bank_group u_bank_group_3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[GROUP_SCAN0 + 3 * GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out   (scan_out[GROUP_SCAN0 + 3 * GROUP_CHAINS +: GROUP_CHAINS]),
    .group_id   (2'd3),
    .pass_in    (pass_outer_east),
    .pass_out   (),
    .st_in      (st_outer_east),
    .st_out     (),
    .chain_in   ({RET_W{1'b0}}),
    .ret_out    (ret_outer_east)
  );

  // collector
  smem_collector u_collector (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[COLLECTOR_SCAN0 +: COLLECTOR_CHAINS]),
    .scan_out   (scan_out[COLLECTOR_SCAN0 +: COLLECTOR_CHAINS]),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_west    (st_west),
    .st_east    (st_east),
    .st_pushed  (st_pushed),
    .ret_west   (ret_west),
    .ret_east   (ret_east),
    .meta       (meta),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_tag     (wb_tag),
    .wb_beat    (wb_beat),
    .wb_last    (wb_last),
    .wb_mask    (wb_mask),
    .wb_data    (wb_data),
    .slot_free  (slot_free)
  );

endmodule
