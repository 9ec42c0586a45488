// Event counter in the core domain, read in the fabric domain through a
// Gray-coded register and a synchronizer.
module smem_counter_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             count_event,
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  output logic [WIDTH-1:0] value
);

  logic             event_delayed;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_sync;

  // The event is registered before the increment, which keeps the adder off
  // the resolver's issue path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_delayed <= 1'b0;
      count <= '0;
      gray <= '0;
    end else begin
      event_delayed <= count_event;
      count <= count + WIDTH'(event_delayed);
      gray <= count ^ (count >> 1);
    end
  end

  // fabric side
  smem_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (gray),
    .sync_out (gray_sync)
  );

  for (genvar index = 0; index < WIDTH; index++) begin : g_decode
    assign value[index] = ^gray_sync[WIDTH-1:index];
  end

endmodule
