// Two-entry input queue. The head register feeds the next stage directly,
// and a spare entry catches the transfer that a registered ready lets in
// while the head is held, so one transfer per cycle is still accepted.
module smem_input_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] head_data_next,
  output logic             room_next
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic [WIDTH-1:0] head_entry;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign head_free = !head_valid || pop;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !head_free);
  assign head_valid_next = head_free ? (spare_valid || push) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid && push) : (spare_valid || push);
  assign room_next = !spare_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // entries
  smem_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign head_entry = spare_valid ? spare_data : push_data;
  assign head_data_next = head_load ? head_entry : head_data;

  always_ff @(posedge head_clk) begin
    head_data <= head_entry;
  end

  smem_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && spare_valid && !head_free));
  underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
