// ----------------------------------------------------------------------------
// ledger_stream_checker.sv: AXI4-Stream handshake rules on one port
// ----------------------------------------------------------------------------
module ledger_stream_checker #(
  parameter int    WIDTH = 64,
  parameter string NAME  = "stream"
) (
  input logic             clk,
  input logic             sender_reset,
  input logic             ready_forbidden,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata,
  input logic             tlast
);

  logic             waiting      = 1'b0;
  logic [WIDTH-1:0] held_data    = '0;
  logic             held_last    = 1'b0;
  logic             started      = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns: %s", NAME, $realtime, message);
    $finish;
  endfunction

  // A reset pulse shorter than a clock period still clears the offer, so
  // the sender's reset acts here without waiting for an edge.
  always @(posedge clk or posedge sender_reset) begin
    if (sender_reset) begin
      waiting <= 1'b0;
    end else begin
      if (waiting) begin
        if (!tvalid) begin
          fail("TVALID withdrawn before TREADY");
        end else if (tdata != held_data || tlast != held_last) begin
          fail($sformatf("TDATA or TLAST changed while waiting (%h -> %h)", held_data, tdata));
        end
      end
      waiting <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;
    end
  end

  // TVALID falls as soon as the sender's reset is asserted and stays low
  // while it is held. Each check waits a picosecond for the sender's own
  // response to the same event.
  always @(posedge sender_reset) begin
    #(0.001);
    if (sender_reset && tvalid) begin
      fail("TVALID high after the sender's reset was asserted");
    end
  end

  always @(posedge tvalid) begin
    #(0.001);
    if (sender_reset && tvalid) begin
      fail("TVALID raised while the sender is in reset");
    end
  end

  // Nothing is judged at the very first edge, where no reset has acted yet
  always @(posedge clk) begin
    if (started && ready_forbidden && tready) begin
      fail("TREADY high while the logic behind the port is in reset");
    end
    started <= 1'b1;
  end

endmodule
