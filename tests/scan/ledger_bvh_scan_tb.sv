// ----------------------------------------------------------------------------
// ledger_bvh_scan_tb.sv: scan shift through the top and tile netlists
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ledger_bvh_scan_tb;

  localparam int TILES       = 12;
  localparam int CHAINS      = 12;
  localparam int TILE_CHAINS = 8 * TILES;
  localparam int WIDTH       = CHAINS + TILE_CHAINS;
  localparam int MAX_CYCLES  = 4096;

  // Both clocks shift together at the shift period. Every chain stays in
  // one clock domain, so their phase does not matter.
  logic                   clock         = 1'b0;
  logic [CHAINS-1:0]      scan_in       = '0;
  logic [TILE_CHAINS-1:0] scan_tile_in  = '0;
  logic [CHAINS-1:0]      scan_out;
  logic [TILE_CHAINS-1:0] scan_tile_out;

  logic [WIDTH-1:0]       pattern [0:MAX_CYCLES-1];
  int                     cycles;
  int                     trace;
  string                  pattern_file;
  string                  trace_file;

  ledger_bvh dut (
    .clk_core      (clock),
    .clk_fabric    (clock),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_tile_in  (scan_tile_in),
    .scan_tile_out (scan_tile_out)
  );

  // Bits 11:0 of a pattern and trace word are the top's chains, and bits
  // 107:12 the tile chains. Line k of the trace holds the outputs after k
  // rising edges, and pattern word k is shifted in at edge k+1.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: +patterns, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {scan_tile_in, scan_in} = pattern[cycle];
      #4;
      $fwrite(trace, "%h\n", {scan_tile_out, scan_out});
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #1;
    end

    $fclose(trace);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
