// Collector partition: store data queue, load returns into the pending-fragment
// buffer, and writeback of completed loads to the register file.
// Store beats wait in a queue until the output register hands them to the
// bank groups. Load returns are written into the fragment buffer at edge 6,
// and completed loads leave in acceptance order from edge 7 (SRAM read) and
// edge 8 (writeback register).
module smem_collector
  import smem_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [11:0]       scan_in,
  output logic [11:0]       scan_out,
  input  logic              st_valid,
  output logic              st_ready,
  input  logic [BEAT_W-1:0] st_data,
  output logic [BEAT_W-1:0] st_west,
  output logic [BEAT_W-1:0] st_east,
  output logic              st_pushed,
  input  logic [RET_W-1:0]  ret_west,
  input  logic [RET_W-1:0]  ret_east,
  input  logic [META_W-1:0] meta,
  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [15:0]       wb_tag,
  output logic [1:0]        wb_beat,
  output logic              wb_last,
  output logic [LANES-1:0]  wb_mask,
  output logic [BEAT_W-1:0] wb_data,
  output logic              slot_free
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // store data
  logic              store_pass;
  logic              group_done;
  logic [BEAT_W-1:0] store_beat;

  assign store_pass = meta[META_VALID] & meta[META_STORE];
  assign group_done = store_pass & meta[META_GROUP_LAST];

  smem_store_queue u_store (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_pushed  (st_pushed),
    .store_pass (store_pass),
    .group_done (group_done),
    .store_beat (store_beat)
  );

  assign st_west = store_beat;
  assign st_east = store_beat;

  // fragment writes
  logic [15:0]       write_enable;
  logic [95:0]       write_address;
  logic [BEAT_W-1:0] write_mask;
  logic [BEAT_W-1:0] write_data;
  logic              complete;
  logic [3:0]        complete_slot;

  smem_fragment_write u_fragment_write (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .meta          (meta),
    .ret_west      (ret_west),
    .ret_east      (ret_east),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .complete      (complete),
    .complete_slot (complete_slot)
  );

  // fragment buffer
  logic              read_enable;
  logic [5:0]        read_address;
  logic [BEAT_W-1:0] read_data;

  smem_fragment_buffer u_fragment_buffer (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // load records, taken at the last pass
  logic              retire;
  logic [3:0]        head_slot;
  logic              head_done;
  logic [1:0]        head_last_beat;
  logic [3:0]        beat_slot;
  logic [15:0]       beat_tag;
  logic [LANES-1:0]  beat_lanes;

  smem_writeback_table u_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record         (meta[META_VALID] & meta[META_LOAD] & meta[META_LAST]),
    .record_slot    (meta[META_SLOT +: 4]),
    .record_tag     (meta[META_TAG +: 16]),
    .record_lanes   (meta[META_LANE_OK +: LANES]),
    .record_size    (meta[META_SIZE +: 3]),
    .complete       (complete),
    .complete_slot  (complete_slot),
    .retire         (retire),
    .head_slot      (head_slot),
    .head_done      (head_done),
    .head_last_beat (head_last_beat),
    .beat_slot      (beat_slot),
    .beat_tag       (beat_tag),
    .beat_lanes     (beat_lanes)
  );

  // writeback
  smem_writeback u_writeback (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .retire         (retire),
    .head_slot      (head_slot),
    .head_done      (head_done),
    .head_last_beat (head_last_beat),
    .beat_slot      (beat_slot),
    .beat_tag       (beat_tag),
    .beat_lanes     (beat_lanes),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_tag         (wb_tag),
    .wb_beat        (wb_beat),
    .wb_last        (wb_last),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .slot_free      (slot_free)
  );

endmodule
