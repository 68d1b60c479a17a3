// ----------------------------------------------------------------------------
// ledger_egress_fifo.sv: core-to-fabric record FIFO and m_axis stage
// ----------------------------------------------------------------------------

module ledger_egress_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_run,
  input  logic        core_clear,
  input  logic        put_valid,
  input  logic [63:0] put_data,
  input  logic        put_last,
  output logic        put_ready,

  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        fabric_port_n,
  input  logic        fabric_run,
  input  logic        fabric_clear,
  input  logic        core_stop,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // A record is published only with its last beat, so the FIFO must hold a
  // whole barrier record of four beats.
  localparam int DEPTH      = 4;
  localparam int INDEX_BITS = 2;
  localparam int WORD_BITS  = 65;

  logic [WORD_BITS-1:0] storage_q [DEPTH];
  logic [INDEX_BITS:0]  work_bin_q;
  logic [INDEX_BITS:0]  work_bin_next;
  logic [INDEX_BITS:0]  publish_gray_q;
  logic [INDEX_BITS:0]  publish_gray_seen;
  logic [INDEX_BITS:0]  publish_bin_q;
  logic [INDEX_BITS:0]  read_gray_seen;
  logic [INDEX_BITS:0]  read_bin_seen;
  logic                 full;
  logic                 put;
  logic [INDEX_BITS:0]  read_bin_q;
  logic [INDEX_BITS:0]  read_bin_next;
  logic [INDEX_BITS:0]  read_gray_q;
  logic                 empty;
  logic                 load;
  logic                 out_valid_q;
  logic                 out_last_q;
  logic [63:0]          out_data_q;
  logic                 in_record_q;
  logic                 stop_q;
  logic                 flush_q;
  logic                 flush_wait_q;
  logic [INDEX_BITS:0]  flush_to_q;
  logic [INDEX_BITS:0]  publish_bin_seen;
  logic                 flush_step;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .async_in (read_gray_q),
    .sync_out (read_gray_seen)
  );

  assign read_bin_seen[2] = read_gray_seen[2];
  assign read_bin_seen[1] = read_gray_seen[2] ^ read_gray_seen[1];
  assign read_bin_seen[0] = read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0];

  assign full          = (work_bin_q[INDEX_BITS] != read_bin_seen[INDEX_BITS]) && (work_bin_q[INDEX_BITS-1:0] == read_bin_seen[INDEX_BITS-1:0]);
  assign put_ready     = core_run && !full;
  assign put           = put_valid && put_ready;
  assign work_bin_next = work_bin_q + 1'b1;

  // Beats of an unfinished record are dropped by a core reset or when the
  // link leaves run.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      work_bin_q     <= '0;
      publish_bin_q  <= '0;
      publish_gray_q <= '0;
    end else if (!core_run || !core_rst_n) begin
      work_bin_q     <= publish_bin_q;
    end else if (put) begin
      work_bin_q     <= work_bin_next;
      if (put_last) begin
        publish_bin_q  <= work_bin_next;
        publish_gray_q <= work_bin_next ^ (work_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (put) begin
      storage_q[work_bin_q[INDEX_BITS-1:0]] <= {put_last, put_data};
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (INDEX_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (clk_fabric),
    .async_in (publish_gray_q),
    .sync_out (publish_gray_seen)
  );

  assign publish_bin_seen[2] = publish_gray_seen[2];
  assign publish_bin_seen[1] = publish_gray_seen[2] ^ publish_gray_seen[1];
  assign publish_bin_seen[0] = publish_gray_seen[2] ^ publish_gray_seen[1] ^ publish_gray_seen[0];

  assign empty         = read_gray_q == publish_gray_seen;
  assign read_bin_next = read_bin_q + 1'b1;
  assign load          = fabric_rst_n && fabric_run && !empty && (!out_valid_q || m_axis_tready) && (!flush_q || in_record_q);
  assign flush_step    = fabric_run && flush_q && !flush_wait_q && !in_record_q && (read_bin_q != flush_to_q);

  // After a core reset the record on m_axis is finished and the records
  // published before the reset are dropped, one entry per cycle so that the
  // read pointer never jumps. The fabric learns of the reset from the
  // ingress port's stop request, and the target is taken one edge after the
  // request is seen, because a record published just before the reset can
  // be seen that much later. Records published after the reset stay.
  always_ff @(posedge clk_fabric) begin
    stop_q <= core_stop;
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      flush_q      <= 1'b0;
    end else if (core_stop && !stop_q) begin
      flush_q      <= 1'b1;
      flush_wait_q <= 1'b1;
    end else if (flush_q) begin
      if (flush_wait_q) begin
        flush_wait_q <= 1'b0;
        flush_to_q   <= publish_bin_seen;
      end else if (read_bin_q == flush_to_q) begin
        flush_q      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (load || flush_step) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Output stage, reset by the fabric reset alone
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      in_record_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
      out_last_q  <= storage_q[read_bin_q[INDEX_BITS-1:0]][64];
      in_record_q <= !storage_q[read_bin_q[INDEX_BITS-1:0]][64];
    end else if (m_axis_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (load) begin
      out_data_q <= storage_q[read_bin_q[INDEX_BITS-1:0]][63:0];
    end
  end

  // TVALID goes low as soon as rst_fabric_n is asserted
  assign m_axis_tvalid = out_valid_q && fabric_port_n;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tdata  = out_data_q;

endmodule
