// ----------------------------------------------------------------------------
// ledger_tile_scan_tb.sv: scan shift through the tile netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ledger_tile_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 4096;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  int                cycles;
  int                trace;
  string             pattern_file;
  string             trace_file;

  ledger_tile dut (
    .clk_core   (clk_core),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rsp_valid  ('0),
    .rsp_thread ('0),
    .rsp_data   ('0),
    .req_valid  (),
    .req_thread (),
    .req_addr   (),
    .dsp_valid  (1'b0),
    .dsp_last   (1'b0),
    .dsp_thread ('0),
    .dsp_data   ('0),
    .dsp_free   (),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_tag    (),
    .res_hit    (),
    .res_tri    (),
    .res_words  ()
  );

  // Line k of the trace holds scan_out after k rising edges, and pattern
  // word k is shifted in at edge k+1.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: +patterns, +trace and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(trace, "%h\n", scan_out);
      clk_core = 1'b1;
      #5;
      clk_core = 1'b0;
      #1;
    end

    $fclose(trace);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
