// ----------------------------------------------------------------------------
// ledger_reset_sync.sv: reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module ledger_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_port_n
);

  logic meta_q;
  logic sync_q;
  logic resolve_q;
  logic rst_q;

  // Pulse catcher
  // A pulse of any length clears both flops at once, and they release on the
  // second edge. These are the only asynchronous-reset flip-flops of the
  // design, and they stay out of scan.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Clocked reset
  // sync_q falls with the pin, at no fixed time in the cycle, so resolve_q can
  // go metastable on the fall and rst_q takes it one edge later. The logic is
  // reset by rst_q alone, which changes only at clock edges.
  always_ff @(posedge clk) begin
    resolve_q <= sync_q;
    rst_q     <= resolve_q;
  end

  // Port gate
  // Low from the fall of the pin until rst_q has released, for a port output
  // that must go low as soon as the reset is asserted.
  assign rst_out_n  = test_mode ? rst_in_n : rst_q;
  assign rst_port_n = test_mode ? rst_in_n : (sync_q & resolve_q & rst_q);

endmodule
