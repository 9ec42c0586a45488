// Reset synchronizer: asynchronous assertion, release after two clock edges.
// In test mode the raw reset is passed through so that scan controls it.
module smem_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // test bypass
  // Built from kit cells because synthesis turned a plain mux into a form
  // with a consensus term, through which the raw reset reached the core
  // with test_mode low.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (stage_2),
    .Y  (rst_out_n)
  );

endmodule
