// Fabric side of the configuration crossing. A transfer copy of CARVE and
// SWIZZLE is sent with a four-phase request and acknowledge, and changes only
// while no transfer is outstanding. After a fabric reset the core may still
// hold an acknowledge from before it, and our own synchronizer reads low for
// its first cycles, so no transfer starts before the acknowledge has read low
// for three cycles in a row.
module smem_config_fabric (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] boundary,
  input  logic [1:0] swizzle,
  input  logic       config_write,
  input  logic       acknowledge,
  input  logic       reload,
  input  logic       core_busy,
  output logic       transfer_request,
  output logic [7:0] transfer_copy,
  output logic       config_busy
);

  logic       acknowledge_sync;
  logic       reload_sync;
  logic       core_busy_sync;
  logic [1:0] quiet;
  logic       dirty;
  logic       boot;
  logic       start;

  smem_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({acknowledge, reload, core_busy}),
    .sync_out ({acknowledge_sync, reload_sync, core_busy_sync})
  );

  assign start = !transfer_request && !acknowledge_sync && (quiet == 2'd3) && (dirty || boot || reload_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
      quiet <= 2'd0;
      dirty <= 1'b0;
      boot <= 1'b1;
    end else begin
      transfer_request <= start || (transfer_request && !acknowledge_sync);
      if (transfer_request || acknowledge_sync) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      dirty <= config_write || (dirty && !start);
      boot <= boot && !start;
    end
  end

  // The copy has no reset: a fabric reset must not change it under a
  // transfer that the core may still be sampling.
  always_ff @(posedge clk) begin
    if (start) begin
      transfer_copy <= {swizzle, boundary};
    end
  end

  assign config_busy = dirty || boot || transfer_request || acknowledge_sync || core_busy_sync;

endmodule
