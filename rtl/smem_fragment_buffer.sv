// Pending-fragment buffer: sixteen 64x64 two-port SRAMs, one read row for all.
module smem_fragment_buffer
  import smem_pkg::*;
(
  input  logic              clk,
  input  logic [15:0]       write_enable,
  input  logic [95:0]       write_address,
  input  logic [BEAT_W-1:0] write_mask,
  input  logic [BEAT_W-1:0] write_data,
  input  logic              read_enable,
  input  logic [5:0]        read_address,
  output logic [BEAT_W-1:0] read_data
);

  for (genvar m = 0; m < 16; m++) begin : g_sram
    smem_sram_64x64_2p u_sram (
      .clk           (clk),
      .write         (write_enable[m]),
      .write_address (write_address[6*m +: 6]),
      .write_mask    (write_mask[64*m +: 64]),
      .write_data    (write_data[64*m +: 64]),
      .read          (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64])
    );
  end

endmodule
