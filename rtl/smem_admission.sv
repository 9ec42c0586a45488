// Ready registers of the request and fill ports, the count of fragment
// slots held by loads, and the core's idle flag.
module smem_admission (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic req_op,
  input  logic fill_valid,
  input  logic request_room,
  input  logic fill_room,
  input  logic config_hold,
  input  logic slot_free,
  input  logic order_empty,
  input  logic group_valid,
  input  logic pass_valid,
  output logic req_ready,
  output logic fill_ready,
  output logic request_push,
  output logic fill_push,
  output logic drained,
  output logic core_idle
);

  logic [4:0] slots_held;
  logic [4:0] slots_held_next;
  logic       request_open;
  logic       fill_open;

  // The ports close as soon as the reset is asserted, ahead of the first
  // edge that clears the registers, so no transfer is taken in reset.
  assign req_ready = request_open & rst_n;
  assign fill_ready = fill_open & rst_n;

  assign request_push = req_valid && req_ready;
  assign fill_push = fill_valid && fill_ready;

  // fragment slots
  assign slots_held_next = slots_held + {4'd0, request_push && !req_op} - {4'd0, slot_free};

  assign drained = order_empty && !group_valid && !pass_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      fill_open <= 1'b0;
      slots_held <= 5'd0;
      core_idle <= 1'b1;
    end else begin
      request_open <= !config_hold && request_room && !slots_held_next[4];
      fill_open <= !config_hold && fill_room;
      slots_held <= slots_held_next;
      core_idle <= drained && (slots_held == 5'd0);
    end
  end

  slots_in_range: assert property (@(posedge clk) disable iff (!rst_n) slots_held <= 5'd16);
  free_when_held: assert property (@(posedge clk) disable iff (!rst_n) slot_free |-> (slots_held != 5'd0));

endmodule
