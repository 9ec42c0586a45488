// Store data queue and store output register of the collector.
// Beats from the north edge load straight into a three-entry queue. The
// output register takes the queue head whenever it is empty or released, and
// it is released after the last pass of a store lane group has been in the
// pass stage, so it holds each group's beat while that group's passes run.
module smem_store_queue
  import smem_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              st_valid,
  output logic              st_ready,
  input  logic [BEAT_W-1:0] st_data,
  output logic              st_pushed,
  input  logic              store_pass,
  input  logic              group_done,
  output logic [BEAT_W-1:0] store_beat
);

  localparam int DEPTH = 3;

  logic                push;
  logic                ready_out;
  logic                pop;
  logic                held;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic [DEPTH-1:0]    write_select;
  logic [DEPTH-1:0]    read_select;
  logic [DEPTH-1:0]    entry_clk;
  logic [BEAT_W-1:0]   entry [DEPTH];
  logic [BEAT_W-1:0]   head;
  logic                beat_clk;

  // queue control
  // The port closes as soon as the reset is asserted, ahead of the first
  // edge that clears the registers.
  assign st_ready = ready_out & rst_n;
  assign push = st_valid & st_ready;
  assign pop = (count != 2'd0) & (!held | group_done);

  always_comb begin
    count_next = count;
    if (push & !pop) begin
      count_next = count + 2'd1;
    end else if (pop & !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_select <= 3'b001;
      read_select <= 3'b001;
      held <= 1'b0;
      ready_out <= 1'b0;
      st_pushed <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      held <= pop | (held & !group_done);
      ready_out <= (count_next != 2'(DEPTH));
      st_pushed <= push;
    end
  end

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= st_data;
    end

    assign entry[i] = data;
  end

  // head select
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {BEAT_W{read_select[i]}});
    end
  end

  // store output register
  smem_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    store_beat <= head;
  end

  // The top grants a store lane group only when it has counted a pushed
  // beat, so every store pass must find the output register loaded.
  assert property (@(posedge clk) disable iff (!rst_n) store_pass |-> held);

endmodule
