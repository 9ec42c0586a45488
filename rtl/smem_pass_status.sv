// Pass status register at the west end, loaded one cycle after the last
// pass of each request.
module smem_pass_status
  import smem_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [META_W-1:0]  meta,
  input  logic [5:0]         pass_count,
  input  logic [LANES-1:0]   pass_error,
  output logic               stat_valid,
  output logic [15:0]        stat_tag,
  output logic               stat_store,
  output logic [5:0]         stat_passes,
  output logic [LANES-1:0]   stat_error,
  output logic               lane_error
);

  logic status_event;
  logic status_clk;
  logic status_out;

  // valid falls as soon as the reset is asserted
  assign stat_valid = status_out & rst_n;

  assign status_event = meta[META_LAST] && (meta[META_LOAD] || meta[META_STORE]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_out <= 1'b0;
    end else begin
      status_out <= status_event;
    end
  end

  smem_clock_gate u_gate (
    .clk         (clk),
    .enable      (status_event),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    stat_tag <= meta[META_TAG +: 16];
    stat_store <= meta[META_STORE];
    stat_passes <= pass_count;
    stat_error <= pass_error;
  end

  assign lane_error = stat_valid && (|stat_error);

endmodule
