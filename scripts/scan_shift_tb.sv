// Scan shift through every chain of one level's netlist

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERTED, traced from the netlist
  `include "chains.svh"

  localparam int PATTERN = 128;
  localparam real PERIOD = 10.0;

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > length) length = LENGTH[chain];
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + PATTERN;

  // A scrambled count, different for every chain, so that a chain one flop
  // longer or shorter than traced, or crossed with another, fails.
  function automatic logic pattern(int chain, int index);
    int unsigned value;
    value = (chain + 1) * 32'h9e3779b9 + index * 32'h85ebca6b;
    value ^= value >> 15;
    value *= 32'h2c1b3c6d;
    value ^= value >> 12;
    return value[9];
  endfunction

  // design
  // Test mode and shift enable are held high and the resets released.
  // The other inputs are left open, since no scan flop takes its D input.
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  `SCAN_LEVEL dut (
    .core_clk   (clock),
    .HCLK       (clock),
    .core_rst_n (1'b1),
    .HRESETn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD / 2) clock = ~clock;

  // shift
  // A bit goes in half a period ahead of the rising edge that takes it, and
  // the outputs are read at the falling edge, after the flops have settled.
  int checked [CHAINS];
  int failed [CHAINS];
  string first [CHAINS];

  task automatic compare(int chain, int shifts);
    logic expected;
    expected = pattern(chain, shifts - LENGTH[chain]) ^ INVERTED[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (failed[chain] == 0) begin
        first[chain] = $sformatf("after %0d shifts scan_out is %b, bit %0d of the pattern gives %b",
                                 shifts, scan_out[chain], shifts - LENGTH[chain], expected);
      end
      failed[chain]++;
    end
  endtask

  initial begin
    int broken;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= LENGTH[chain]) compare(chain, shifts);
        scan_in[chain] = pattern(chain, shifts);
      end
    end

    // verdict
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, LENGTH[chain], checked[chain]);
      end else begin
        broken++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first %s", chain, LENGTH[chain],
                 failed[chain], checked[chain], first[chain]);
      end
    end
    if (broken == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", broken, CHAINS);
    end
    $finish;
  end

endmodule
