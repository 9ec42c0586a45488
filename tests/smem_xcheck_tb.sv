// Four-state reset check of smem_top from an unknown start

`timescale 1ns/1ps

module smem_xcheck_tb;
  import smem_pkg::*;

  localparam int CORE_CYCLES = 600;
  localparam int CORE_RESET_AT = 320;
  localparam int FABRIC_RESET_AT = 190;
  localparam int MAX_REPORTS = 10;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   HCLK = 1'b0;
  logic                   HRESETn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic                   req_op;
  logic [2:0]             req_size;
  logic                   req_signed;
  logic                   req_space;
  logic [LANES-1:0]       req_mask;
  logic [LANES*15-1:0]    req_addr;
  logic [15:0]            req_tag;
  logic                   st_valid = 1'b0;
  logic                   st_ready;
  logic [BEAT_W-1:0]      st_data;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [9:0]             fill_addr;
  logic [255:0]           fill_data;
  logic                   wb_valid;
  logic                   wb_ready = 1'b0;
  logic [15:0]            wb_tag;
  logic [1:0]             wb_beat;
  logic                   wb_last;
  logic [LANES-1:0]       wb_mask;
  logic [BEAT_W-1:0]      wb_data;
  logic                   stat_valid;
  logic [15:0]            stat_tag;
  logic                   stat_store;
  logic [5:0]             stat_passes;
  logic [LANES-1:0]       stat_error;
  logic                   HSEL = 1'b0;
  logic [11:0]            HADDR;
  logic [1:0]             HTRANS = 2'b00;
  logic                   HWRITE;
  logic [2:0]             HSIZE;
  logic [31:0]            HWDATA;
  logic                   HREADY;
  logic                   HREADYOUT;
  logic                   HRESP;
  logic [31:0]            HRDATA;

  smem_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .HCLK        (HCLK),
    .HRESETn     (HRESETn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_size    (req_size),
    .req_signed  (req_signed),
    .req_space   (req_space),
    .req_mask    (req_mask),
    .req_addr    (req_addr),
    .req_tag     (req_tag),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_tag      (wb_tag),
    .wb_beat     (wb_beat),
    .wb_last     (wb_last),
    .wb_mask     (wb_mask),
    .wb_data     (wb_data),
    .stat_valid  (stat_valid),
    .stat_tag    (stat_tag),
    .stat_store  (stat_store),
    .stat_passes (stat_passes),
    .stat_error  (stat_error),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (HWRITE),
    .HSIZE       (HSIZE),
    .HWDATA      (HWDATA),
    .HREADY      (HREADY),
    .HREADYOUT   (HREADYOUT),
    .HRESP       (HRESP),
    .HRDATA      (HRDATA)
  );

  // The block is the only slave on the bus.
  assign HREADY = HREADYOUT;

  // clocks
  // The fabric clock is offset from the core clock, as in the top-level
  // testbench, so that the two never share an edge.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.0 HCLK = ~HCLK;
  end

  // checks
  // A check starts at the first edge after both resets have been seen low at
  // three edges of their own clocks, and goes on to the end of the run,
  // through the later resets too.
  int core_reset_edges;
  int fabric_reset_edges;
  bit armed;
  int checked_edges;
  int unknown_before;
  int failures;

  function automatic logic [6:0] controls();
    return {req_ready, st_ready, fill_ready, wb_valid, stat_valid, HREADYOUT, HRESP};
  endfunction

  function automatic void check(string clock);
    if (!armed) begin
      if ($isunknown(controls())) unknown_before++;
      return;
    end
    checked_edges++;
    if ($isunknown(controls())) begin
      failures++;
      if (failures <= MAX_REPORTS) begin
        $display("%8.2f ns, %s edge: req_ready %b st_ready %b fill_ready %b wb_valid %b stat_valid %b HREADYOUT %b HRESP %b",
                 $realtime, clock, req_ready, st_ready, fill_ready, wb_valid, stat_valid, HREADYOUT, HRESP);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    check("core_clk");
    if (core_rst_n === 1'b0) core_reset_edges++;
    if (core_reset_edges >= 3 && fabric_reset_edges >= 3) armed = 1'b1;
  end

  always @(posedge HCLK) begin
    check("HCLK");
    if (HRESETn === 1'b0) fabric_reset_edges++;
  end

  // core traffic
  // Payloads are unknown while their valid is low, so that a control output
  // that depends on an idle payload is caught too.
  int core_cycle;
  bit traffic;
  int requests;
  int beats;
  int fills;
  int writebacks;
  int statuses;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b1) begin
      requests += req_valid && req_ready === 1'b1;
      beats += st_valid && st_ready === 1'b1;
      fills += fill_valid && fill_ready === 1'b1;
      writebacks += wb_valid === 1'b1 && wb_ready;
      statuses += stat_valid === 1'b1;
    end
    if (!req_valid || req_ready === 1'b1) begin
      if (traffic && $urandom_range(99) < 40) begin
        req_valid <= 1'b1;
        req_op <= $urandom_range(1);
        req_size <= $urandom_range(9) == 0 ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4));
        req_signed <= $urandom_range(1);
        req_space <= $urandom_range(1);
        req_mask <= $urandom_range(3) == 0 ? 32'($urandom) : '1;
        for (int lane = 0; lane < LANES; lane++) req_addr[15*lane +: 15] <= 15'($urandom);
        req_tag <= 16'($urandom);
      end else begin
        req_valid <= 1'b0;
        {req_op, req_size, req_signed, req_space, req_mask, req_addr, req_tag} <= 'x;
      end
    end
    if (!st_valid || st_ready === 1'b1) begin
      if (traffic && $urandom_range(99) < 50) begin
        st_valid <= 1'b1;
        for (int word = 0; word < BEAT_W / 32; word++) st_data[32*word +: 32] <= $urandom;
      end else begin
        st_valid <= 1'b0;
        st_data <= 'x;
      end
    end
    if (!fill_valid || fill_ready === 1'b1) begin
      if (traffic && $urandom_range(99) < 15) begin
        fill_valid <= 1'b1;
        fill_addr <= 10'($urandom);
        for (int word = 0; word < 8; word++) fill_data[32*word +: 32] <= $urandom;
      end else begin
        fill_valid <= 1'b0;
        {fill_addr, fill_data} <= 'x;
      end
    end
    wb_ready <= traffic && $urandom_range(99) < 70;
  end

  // AHB-Lite master
  // The data phase follows each accepted address phase. Idle address phases
  // and data phases of reads carry unknown values.
  int fabric_cycle;
  int transfers;
  int errors;

  always @(posedge HCLK) begin
    fabric_cycle++;
    transfers += HSEL && HTRANS[1] && HREADY === 1'b1;
    errors += HREADYOUT === 1'b0;
    if (HREADY === 1'b1) begin
      HWDATA <= (HSEL && HTRANS[1] && HWRITE) ? 32'($urandom_range(63)) : 'x;
      if (traffic && HRESETn && $urandom_range(99) < 40) begin
        HSEL <= 1'b1;
        HTRANS <= 2'b10;
        HWRITE <= $urandom_range(1);
        case ($urandom_range(7))
          0, 1: HADDR <= 12'h000;
          2: HADDR <= 12'h004;
          3: HADDR <= 12'h008;
          4: HADDR <= 12'h00c;
          5: HADDR <= 12'h010;
          6: HADDR <= 12'($urandom) & 12'hffc;
          default: HADDR <= 12'($urandom);
        endcase
        HSIZE <= $urandom_range(7) == 0 ? 3'd1 : 3'd2;
      end else begin
        HSEL <= $urandom_range(1);
        HTRANS <= 2'b00;
        {HADDR, HWRITE, HSIZE} <= 'x;
      end
    end
  end

  // resets and run
  // Both resets are asserted from time zero, while every register is still
  // unknown. Later, one reset of each domain lands in the middle of traffic.
  initial begin
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (5) @(negedge HCLK);
    HRESETn = 1'b1;
    repeat (10) @(negedge HCLK);
    traffic = 1'b1;
    wait (fabric_cycle == FABRIC_RESET_AT);
    @(negedge HCLK);
    HRESETn = 1'b0;
    repeat (4) @(negedge HCLK);
    HRESETn = 1'b1;
  end

  initial begin
    wait (core_cycle == CORE_RESET_AT);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (core_cycle == CORE_CYCLES);
    if (!armed) begin
      $error("XCHECK FAIL: the resets never took hold");
    end else if (failures > 0) begin
      $error("XCHECK FAIL: a control output was unknown at %0d of %0d clock edges", failures, checked_edges);
    end else begin
      $display("control outputs unknown at %0d edges before the resets took hold", unknown_before);
      $display("traffic: %0d requests, %0d store beats, %0d fills, %0d pass status and %0d writeback beats, %0d AHB transfers, %0d ERROR responses",
               requests, beats, fills, statuses, writebacks, transfers, errors);
      $display("XCHECK PASS: 7 control outputs known at %0d clock edges, %0d core and %0d fabric cycles",
               checked_edges, core_cycle, fabric_cycle);
    end
    $finish;
  end

endmodule
