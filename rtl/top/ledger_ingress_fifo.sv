// ----------------------------------------------------------------------------
// ledger_ingress_fifo.sv: s_axis slave and fabric-to-core beat FIFO
// ----------------------------------------------------------------------------

module ledger_ingress_fifo (
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,
  input  logic         fabric_run,
  input  logic         fabric_clear,
  output logic         fabric_core_stop,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_run,
  input  logic         core_clear,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         beat_sop,
  input  logic         beat_ready
);

  // A write reaches the core's empty flag within three core edges and is read
  // on the next, and the fabric sees the freed entry two fabric edges later,
  // so an entry returns at most four fabric cycles after it was written (as
  // in "A Modular Synchronizing FIFO for NoCs", slide "Clocked FIFO
  // throughput"). Four entries therefore carry one beat every fabric cycle.
  localparam int DEPTH      = 4;
  localparam int INDEX_BITS = 2;
  localparam int WORD_BITS  = 130;

  logic [WORD_BITS-1:0] storage_q [DEPTH];
  logic [INDEX_BITS:0]  write_bin_q;
  logic [INDEX_BITS:0]  write_gray_q;
  logic [INDEX_BITS:0]  write_bin_next;
  logic [INDEX_BITS:0]  read_gray_seen;
  logic                 full;
  logic                 put;
  logic                 sop_q;
  logic [INDEX_BITS:0]  read_bin_q;
  logic [INDEX_BITS:0]  read_gray_q;
  logic [INDEX_BITS:0]  read_bin_next;
  logic [INDEX_BITS:0]  write_gray_seen;
  logic                 empty;
  logic                 take;
  logic                 beat_valid_q;
  logic [129:0]         beat_q;
  logic                 stop_seen;
  logic                 stop_ack_q;
  logic                 pending_q;
  logic                 stop_request_q;
  logic                 stop_ack_seen;
  logic                 stop_ack_seen_q;
  logic                 seek_q;
  logic [INDEX_BITS:0]  skip_to_q;
  logic [INDEX_BITS:0]  write_bin_seen;
  logic                 seek_done;
  logic                 skip_step;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (clk_fabric),
    .async_in (read_gray_q),
    .sync_out (read_gray_seen)
  );

  // The port stops while the core asks for it after a core reset, and
  // answers one edge later, by which time its last write pointer is out.
  ledger_sync_bit u_stop_request_sync (
    .clk      (clk_fabric),
    .async_in (stop_request_q),
    .sync_out (stop_seen)
  );

  always_ff @(posedge clk_fabric) begin
    stop_ack_q <= stop_seen;
  end

  assign fabric_core_stop = stop_seen;

  assign full           = write_gray_q == {~read_gray_seen[INDEX_BITS:INDEX_BITS-1], read_gray_seen[INDEX_BITS-2:0]};
  assign s_axis_tready  = fabric_run && fabric_rst_n && !stop_seen && !full;
  assign put            = s_axis_tvalid && s_axis_tready;
  assign write_bin_next = write_bin_q + 1'b1;

  // Pointers clear only through the link, never on reset alone
  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (put) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (put) begin
      storage_q[write_bin_q[INDEX_BITS-1:0]] <= {sop_q, s_axis_tlast, s_axis_tdata};
    end
  end

  // Framing tracker
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      sop_q <= 1'b1;
    end else if (put) begin
      sop_q <= s_axis_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (INDEX_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .async_in (write_gray_q),
    .sync_out (write_gray_seen)
  );

  assign write_bin_seen[2] = write_gray_seen[2];
  assign write_bin_seen[1] = write_gray_seen[2] ^ write_gray_seen[1];
  assign write_bin_seen[0] = write_gray_seen[2] ^ write_gray_seen[1] ^ write_gray_seen[0];

  assign empty         = read_gray_q == write_gray_seen;
  assign seek_done     = seek_q && (read_bin_q == skip_to_q);
  assign skip_step     = core_run && seek_q && (read_bin_q != skip_to_q);
  assign take          = core_run && core_rst_n && !pending_q && !empty && (!beat_valid_q || beat_ready);
  assign read_bin_next = read_bin_q + 1'b1;

  // Core reset handshake
  // A core reset drops every beat that the port took before it stopped. The
  // core asks the port to stop, and once the answer is seen for two edges
  // every write before the stop is visible, so the core moves its read
  // pointer up to the write pointer then seen, one entry per cycle so that
  // the pointer never jumps. The port opens again when the request falls,
  // after the reset has ended, and a new request waits until the answer to
  // the last one has fallen.
  ledger_sync_bit u_stop_ack_sync (
    .clk      (clk_core),
    .async_in (stop_ack_q),
    .sync_out (stop_ack_seen)
  );

  always_ff @(posedge clk_core) begin
    stop_ack_seen_q <= stop_ack_seen;
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      pending_q      <= 1'b0;
      stop_request_q <= 1'b0;
      seek_q         <= 1'b0;
    end else if (!core_rst_n || pending_q) begin
      pending_q <= 1'b1;
      if (!stop_request_q && !stop_ack_seen) begin
        stop_request_q <= 1'b1;
      end
      if (stop_request_q && stop_ack_seen && stop_ack_seen_q && !seek_q) begin
        seek_q    <= 1'b1;
        skip_to_q <= write_bin_seen;
      end
      if (core_rst_n && seek_done) begin
        pending_q      <= 1'b0;
        stop_request_q <= 1'b0;
        seek_q         <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (take || skip_step) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (take) begin
      beat_valid_q <= 1'b1;
    end else if (beat_ready) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      beat_q <= storage_q[read_bin_q[INDEX_BITS-1:0]][129:0];
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_sop   = beat_q[129];
  assign beat_last  = beat_q[128];
  assign beat_data  = beat_q[127:0];

endmodule
