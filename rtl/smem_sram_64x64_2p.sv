// Fragment SRAM: 64 words of 64 bits, one write port with a bit mask and one
// read port, both on the core clock.
module smem_sram_64x64_2p (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
