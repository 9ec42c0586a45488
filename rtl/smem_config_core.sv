// Core side of the configuration crossing. The transfer copy is captured on
// the synchronized request and acknowledged at once; a copy that differs
// from the applied one, or any copy after a core reset, is applied once the
// queues, the lane-group register and the pass register are empty.
module smem_config_core #(
  parameter int BANKS = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       transfer_request,
  input  logic [7:0] transfer_copy,
  input  logic       drained,
  output logic       acknowledge,
  output logic       reload,
  output logic       busy,
  output logic       hold_next,
  output logic [5:0] boundary,
  output logic [3:1] swizzle_mode
);

  logic       request_sync;
  logic       capture;
  logic       waiting;
  logic       waiting_next;
  logic       reload_next;
  logic       apply;
  logic [7:0] captured;
  logic [7:0] applied;
  logic [3:1] captured_mode;

  smem_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (transfer_request),
    .sync_out (request_sync)
  );

  // The copy is stable while the request is high, so it is sampled here
  // without a synchronizer of its own.
  assign capture = request_sync && !acknowledge;
  assign apply = waiting && drained && !capture;
  assign waiting_next = capture ? ((transfer_copy != applied) || reload) : (waiting && !apply);
  assign reload_next = reload && !apply;
  assign hold_next = waiting_next || reload_next;

  // The swizzle mode is also kept one-hot, which saves a level in the bank
  // mapping of every lane.
  assign captured_mode[1] = captured[7:6] == 2'd1;
  assign captured_mode[2] = captured[7:6] == 2'd2;
  assign captured_mode[3] = captured[7:6] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      reload <= 1'b1;
      busy <= 1'b1;
      captured <= {2'd0, 6'(BANKS / 2)};
      applied <= {2'd0, 6'(BANKS / 2)};
      swizzle_mode <= 3'b000;
    end else begin
      acknowledge <= request_sync;
      waiting <= waiting_next;
      reload <= reload_next;
      busy <= hold_next;
      if (capture) begin
        captured <= transfer_copy;
      end
      if (apply) begin
        applied <= captured;
        swizzle_mode <= captured_mode;
      end
    end
  end

  assign boundary = applied[5:0];

endmodule
