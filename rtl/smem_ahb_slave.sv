// AHB-Lite slave with the CARVE, SWIZZLE, STATUS and counter registers. Every
// legal transfer completes with no wait state; a transfer of another size or
// an unaligned address gets the two-cycle ERROR response and changes nothing.
// Reads see a write that completes on the same edge.
module smem_ahb_slave #(
  parameter int BANKS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic [31:0] HRDATA,
  input  logic        config_busy,
  input  logic        core_idle,
  input  logic [15:0] fill_drops,
  input  logic [15:0] lane_errors,
  output logic [5:0]  boundary,
  output logic [1:0]  swizzle,
  output logic        config_write
);

  localparam logic [9:0] CARVE = 10'h000;
  localparam logic [9:0] SWIZZLE = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] FILL_DROPS = 10'h003;
  localparam logic [9:0] LANE_ERRORS = 10'h004;

  logic        core_idle_sync;
  logic        transfer;
  logic        legal;
  logic        read;
  logic        fault;
  logic        write_carve;
  logic        write_swizzle;
  logic        ready_out;
  logic        error_out;
  logic [5:0]  boundary_next;
  logic [1:0]  swizzle_next;
  logic [15:0] read_data;
  logic [15:0] read_register;

  smem_sync u_idle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_idle),
    .sync_out (core_idle_sync)
  );

  // address phase
  assign transfer = HSEL && HREADY && HTRANS[1];
  assign legal = (HSIZE == 3'b010) && (HADDR[1:0] == 2'b00);
  assign read = transfer && legal && !HWRITE;
  assign fault = transfer && !legal;

  // data phase of a write
  assign boundary_next = write_carve ? HWDATA[5:0] : boundary;
  assign swizzle_next = write_swizzle ? HWDATA[1:0] : swizzle;
  assign config_write = write_carve || write_swizzle;

  // No register has bits above 15.
  always_comb begin
    read_data = 16'd0;
    case (HADDR[11:2])
      CARVE: read_data[5:0] = boundary_next;
      SWIZZLE: read_data[1:0] = swizzle_next;
      STATUS: read_data[1:0] = {core_idle_sync, config_busy || config_write};
      FILL_DROPS: read_data = fill_drops;
      LANE_ERRORS: read_data = lane_errors;
      default: read_data = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_carve <= 1'b0;
      write_swizzle <= 1'b0;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      boundary <= 6'(BANKS / 2);
      swizzle <= 2'd0;
      read_register <= 16'd0;
    end else begin
      write_carve <= transfer && legal && HWRITE && (HADDR[11:2] == CARVE);
      write_swizzle <= transfer && legal && HWRITE && (HADDR[11:2] == SWIZZLE);
      ready_out <= !fault;
      error_out <= fault || !ready_out;
      boundary <= boundary_next;
      swizzle <= swizzle_next;
      if (read) begin
        read_register <= read_data;
      end
    end
  end

  // In reset the slave shows a completed OKAY at once, ahead of the first
  // edge that clears its registers.
  assign HREADYOUT = ready_out | !rst_n;
  assign HRESP = error_out & rst_n;
  assign HRDATA = {16'd0, read_register};

endmodule
