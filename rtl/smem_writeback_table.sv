// Per-slot load records and completion flags of the fragment buffer.
module smem_writeback_table
  import smem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              record,
  input  logic [3:0]        record_slot,
  input  logic [15:0]       record_tag,
  input  logic [LANES-1:0]  record_lanes,
  input  logic [2:0]        record_size,
  input  logic              complete,
  input  logic [3:0]        complete_slot,
  input  logic              retire,
  input  logic [3:0]        head_slot,
  output logic              head_done,
  output logic [1:0]        head_last_beat,
  input  logic [3:0]        beat_slot,
  output logic [15:0]       beat_tag,
  output logic [LANES-1:0]  beat_lanes
);

  logic [FRAGMENT_SLOTS-1:0] done;
  logic [FRAGMENT_SLOTS-1:0] record_clk;
  logic [1:0]                record_last_beat;
  logic [15:0]               tag [FRAGMENT_SLOTS];
  logic [LANES-1:0]          lanes [FRAGMENT_SLOTS];
  logic [1:0]                last_beat [FRAGMENT_SLOTS];

  // beats per load, less one
  assign record_last_beat = {record_size[2], record_size[2] | (record_size[1] & record_size[0])};

  // records
  for (genvar k = 0; k < FRAGMENT_SLOTS; k++) begin : g_record
    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (record & (record_slot == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (record_clk[k])
    );

    logic [15:0]      tag_q;
    logic [LANES-1:0] lanes_q;
    logic [1:0]       last_beat_q;

    always_ff @(posedge record_clk[k]) begin
      tag_q <= record_tag;
      lanes_q <= record_lanes;
      last_beat_q <= record_last_beat;
    end

    assign tag[k] = tag_q;
    assign lanes[k] = lanes_q;
    assign last_beat[k] = last_beat_q;
  end

  // completion flags
  // The flag of the slot that will be the head is looked up a cycle early,
  // so that the read enable of the fragment SRAMs starts at a register.
  logic [FRAGMENT_SLOTS-1:0] done_next;
  logic [3:0]                head_next;

  always_comb begin
    for (int k = 0; k < FRAGMENT_SLOTS; k++) begin
      if (complete & (complete_slot == 4'(k))) begin
        done_next[k] = 1'b1;
      end else if (retire & (head_slot == 4'(k))) begin
        done_next[k] = 1'b0;
      end else begin
        done_next[k] = done[k];
      end
    end
  end

  assign head_next = retire ? head_slot + 4'd1 : head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      head_done <= 1'b0;
    end else begin
      done <= done_next;
      head_done <= done_next[head_next];
    end
  end

  // lookups
  assign head_last_beat = last_beat[head_slot];
  assign beat_tag = tag[beat_slot];
  assign beat_lanes = lanes[beat_slot];

  // A slot is only reused after its last beat was read, so a completion
  // never meets a flag that is still set.
  assert property (@(posedge clk) disable iff (!rst_n) complete |-> !done[complete_slot]);

  // early lookup against the flags
  assert property (@(posedge clk) disable iff (!rst_n) head_done == done[head_slot]);

endmodule
