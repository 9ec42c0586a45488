// Conflict resolver and pass register (edge 3). Each cycle a slot is granted
// when it is pending and no pending slot blocks it, and the pending mask
// keeps the blocked slots; that loop is one AND-OR level deep and reads only
// the pending mask. The hand-over to the next lane group stays outside it: a
// conflict-free group hands over with its single pass, and a group with
// conflicts one cycle after its last pass, seen from the registered mask.
module smem_resolver
  import smem_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             group_valid,
  input  logic [1:0]                       group_op,
  input  logic [2:0]                       group_size,
  input  logic                             group_signed,
  input  logic [15:0]                      group_tag,
  input  logic [3:0]                       group_slot,
  input  logic [1:0]                       group_index,
  input  logic                             group_last,
  input  logic [LANES-1:0]                 group_lane_ok,
  input  logic [LANES-1:0]                 group_error,
  input  logic                             group_drop,
  input  logic [SLOTS-1:0][4:0]            group_bank,
  input  logic [SLOTS-1:0][7:0]            group_row,
  input  logic [SLOTS-1:0][1:0]            group_offset,
  input  logic [SLOTS*(SLOTS-1)/2-1:0]     group_blocker,
  input  logic                             group_load,
  input  logic [SLOTS-1:0]                 next_active,
  input  logic                             st_pushed,
  output logic                             advance,
  output logic [PASS_W-1:0]                pass,
  output logic [META_W-1:0]                meta,
  output logic [5:0]                       pass_count,
  output logic [LANES-1:0]                 pass_error,
  output logic                             fill_drop
);

  logic [SLOTS-1:0]        pending;
  logic [SLOTS-1:0]        pending_next;
  logic [SLOTS-1:0]        blocked;
  logic [SLOTS-1:0]        grant;
  logic [SLOTS-1:0]        remaining;
  logic                    conflict_free;
  logic                    started;
  logic                    bubble;
  logic [2:0]              store_beats;
  logic                    first_pass;
  logic                    store_wait;
  logic                    can_issue;
  logic                    pending_any;
  logic                    issue;
  logic                    group_done;
  logic                    claim;
  logic                    fields_load;
  logic                    pass_clk;
  logic                    meta_clk;
  logic                    pass_valid;
  logic [1:0]              pass_op;
  logic [2:0]              pass_size;
  logic [SLOTS-1:0]        pass_grant;
  logic [SLOTS-1:0][4:0]   pass_bank;
  logic [SLOTS-1:0][7:0]   pass_row;
  logic [SLOTS-1:0][1:0]   pass_offset;
  logic                    meta_valid;
  logic                    meta_load;
  logic                    meta_store;
  logic                    meta_group_last;
  logic                    meta_last;
  logic [1:0]              meta_group;
  logic                    meta_signed;
  logic [3:0]              meta_slot;
  logic [15:0]             meta_tag;
  logic [LANES-1:0]        meta_lane_ok;

  // issue control
  // A lane group is conflict-free when its matrix is empty. The OR is taken
  // over the registered matrix, which keeps it off the expansion path.
  assign conflict_free = !(|group_blocker);
  assign first_pass = !started;
  assign store_wait = (group_op == OP_STORE) && first_pass && (store_beats == 3'd0);
  assign can_issue = group_valid && !bubble && !store_wait;
  assign pending_any = |pending;
  assign issue = can_issue && (conflict_free || pending_any);
  assign advance = !group_valid || (conflict_free ? issue : !pending_any);
  assign claim = issue && (group_op == OP_STORE) && first_pass;
  assign fill_drop = issue && (group_op == OP_FILL) && group_drop;

  // grant loop
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int BASE = slot * (slot - 1) / 2;

    if (slot == 0) begin : g_first
      assign blocked[slot] = 1'b0;
    end else begin : g_other
      assign blocked[slot] = |(pending[slot-1:0] & group_blocker[BASE +: slot]);
    end

    assign grant[slot] = issue && pending[slot] && !blocked[slot];
    assign remaining[slot] = pending[slot] && blocked[slot];
    assign pending_next[slot] = group_load ? next_active[slot] : (pending[slot] && (blocked[slot] || !can_issue));
  end

  assign group_done = !(|remaining);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      started <= 1'b0;
      bubble <= 1'b0;
      store_beats <= 3'd0;
      pass_count <= 6'd0;
    end else begin
      pending <= pending_next;
      started <= !group_load && (started || issue);
      bubble <= issue && (group_op == OP_STORE) && !group_size[2] && !group_size[1];
      store_beats <= store_beats + {2'b00, st_pushed} - {2'b00, claim};
      if (issue) begin
        pass_count <= (first_pass && (group_index == 2'd0)) ? 6'd1 : pass_count + 6'd1;
      end
    end
  end

  // per-pass fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_op <= OP_LOAD;
      pass_grant <= '0;
      meta_valid <= 1'b0;
      meta_load <= 1'b0;
      meta_store <= 1'b0;
      meta_group_last <= 1'b0;
      meta_last <= 1'b0;
    end else begin
      pass_valid <= issue;
      pass_op <= issue ? group_op : OP_LOAD;
      pass_grant <= grant;
      meta_valid <= issue;
      meta_load <= issue && (group_op == OP_LOAD);
      meta_store <= issue && (group_op == OP_STORE);
      meta_group_last <= issue && group_done;
      meta_last <= issue && group_done && group_last;
    end
  end

  // The remaining fields are the same for every pass of a lane group, so
  // they are loaded only until its first pass.
  assign fields_load = group_valid && first_pass;

  smem_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_size <= group_size;
    pass_bank <= group_bank;
    pass_row <= group_row;
    pass_offset <= group_offset;
  end

  smem_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    meta_group <= group_index;
    meta_signed <= group_signed;
    meta_slot <= group_slot;
    meta_tag <= group_tag;
    meta_lane_ok <= group_lane_ok;
    pass_error <= group_error;
  end

  // pass bus
  assign pass[PASS_VALID] = pass_valid;
  assign pass[PASS_OP +: 2] = pass_op;
  assign pass[PASS_SIZE +: 3] = pass_size;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pass_slot
    localparam int FIELD = PASS_SLOT0 + SLOT_W * slot;
    assign pass[FIELD + SLOT_GRANT] = pass_grant[slot];
    assign pass[FIELD + SLOT_BANK +: 5] = pass_bank[slot];
    assign pass[FIELD + SLOT_ROW +: 8] = pass_row[slot];
    assign pass[FIELD + SLOT_OFFSET +: 2] = pass_offset[slot];
  end

  // collector metadata
  assign meta[META_VALID] = meta_valid;
  assign meta[META_LOAD] = meta_load;
  assign meta[META_STORE] = meta_store;
  assign meta[META_GROUP_LAST] = meta_group_last;
  assign meta[META_LAST] = meta_last;
  assign meta[META_GROUP +: 2] = meta_group;
  assign meta[META_SIZE +: 3] = pass_size;
  assign meta[META_SIGNED] = meta_signed;
  assign meta[META_SLOT +: 4] = meta_slot;
  assign meta[META_TAG +: 16] = meta_tag;
  assign meta[META_LANE_OK +: LANES] = meta_lane_ok;
  assign meta[META_OFFSET +: 2*SLOTS] = pass_offset;

  conflicted_group_has_work: assert property (@(posedge clk) disable iff (!rst_n)
    (group_valid && !conflict_free && first_pass) |-> pending_any);
  beats_in_range: assert property (@(posedge clk) disable iff (!rst_n) store_beats <= 3'd4);

endmodule
