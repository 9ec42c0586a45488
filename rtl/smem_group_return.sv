// Read crossbar and return register of a bank group. Each granted load slot
// of the pass keeps its bank at the SRAM edge, picks that bank's read data
// and lands in the return register one edge later. Slots not served here
// return zero, so the groups' returns can be merged by OR.
module smem_group_return
  import smem_pkg::*;
#(
  parameter int BANKS = 32
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic [SLOTS-1:0]                 slot_load,
  input  logic [SLOTS*$clog2(BANKS/4)-1:0] slot_banks,
  input  logic [(BANKS/4)*32-1:0]          bank_read_data,
  output logic [RET_W-1:0]                 return_data
);

  localparam int GROUP_BANKS = BANKS / 4;
  localparam int BANK_W = $clog2(GROUP_BANKS);

  // crossbar select
  logic [SLOTS-1:0]             select_valid;
  logic [SLOTS-1:0][BANK_W-1:0] select_bank;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= slot_load;
    end
  end

  always_ff @(posedge core_clk) begin
    select_bank <= slot_banks;
  end

  // read crossbar
  logic [GROUP_BANKS-1:0][31:0] bank_words;
  logic [SLOTS-1:0][31:0]       slot_words;

  assign bank_words = bank_read_data;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_words[s] = select_valid[s] ? bank_words[select_bank[s]] : '0;
    end
  end

  // return register
  // The register is clocked while it has a return to take or to clear, and
  // throughout reset. A reset of at least two cycles clears it, because the
  // select valids reach zero at the first edge.
  logic any_load;
  logic return_busy;
  logic return_load;
  logic return_clk;

  assign any_load = |select_valid;
  assign return_load = any_load | return_busy | ~core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_busy <= 1'b0;
    end else begin
      return_busy <= any_load;
    end
  end

  smem_clock_gate u_return_gate (
    .clk         (core_clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= {select_valid, slot_words};
  end

endmodule
