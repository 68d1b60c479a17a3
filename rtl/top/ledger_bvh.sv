// ----------------------------------------------------------------------------
// ledger_bvh.sv: collision engine top level
// ----------------------------------------------------------------------------

module ledger_bvh
  import ledger_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_fabric,
  input  logic                rst_core_n,
  input  logic                rst_fabric_n,

  input  logic [127:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  output logic [63:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready,

  input  logic                test_mode,
  input  logic                scan_en,
  // The flow stitches the top chains, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]         scan_out,
  input  logic [8*TILES-1:0]  scan_tile_in,
  output logic [8*TILES-1:0]  scan_tile_out
);

  localparam int LANE_TILES = TILES / 2;
  localparam int ROW_BITS   = ADDR_BITS - 2;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_port_n;
  logic [TILES-1:0] tile_rst_n_q;

  ledger_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .rst_port_n ()
  );

  ledger_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode  (test_mode),
    .rst_out_n  (fabric_rst_n),
    .rst_port_n (fabric_port_n)
  );

  // One register for each tile, placed at its reset pin, because a single
  // register could not reach all twelve tiles across the die in one cycle.
  // The keep attribute stops synthesis from merging the equal copies.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      tile_rst_n_q[tile] <= core_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Domain link
  // --------------------------------------------------------------------------

  logic core_run;
  logic core_clear;
  logic fabric_run;
  logic fabric_clear;
  logic core_stop;

  ledger_domain_link u_link (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .core_run     (core_run),
    .core_clear   (core_clear),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .fabric_run   (fabric_run),
    .fabric_clear (fabric_clear)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_sop;
  logic         beat_ready;

  ledger_ingress_fifo u_ingress_fifo (
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_rst_n),
    .fabric_run       (fabric_run),
    .fabric_clear     (fabric_clear),
    .fabric_core_stop (core_stop),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .core_run         (core_run),
    .core_clear       (core_clear),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_sop         (beat_sop),
    .beat_ready       (beat_ready)
  );

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  logic                   queue_space;
  logic                   enqueue;
  logic [218:0]           enqueue_word;
  logic                   write_valid;
  logic                   write_high;
  logic [ADDR_BITS-1:0]   write_addr;
  logic [127:0]           write_data;
  logic [MARGIN_BITS-1:0] margin;
  logic                   barrier_request;
  logic [TAG_BITS-1:0]    barrier_tag;
  logic                   barrier_done;
  logic                   result_written;
  logic [1:0]             drop_count;

  ledger_parser u_parser (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_sop        (beat_sop),
    .beat_ready      (beat_ready),
    .queue_space     (queue_space),
    .enqueue         (enqueue),
    .enqueue_word    (enqueue_word),
    .write_valid     (write_valid),
    .write_high      (write_high),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .margin          (margin),
    .barrier_request (barrier_request),
    .barrier_tag     (barrier_tag),
    .barrier_done    (barrier_done),
    .result_written  (result_written),
    .drop_count      (drop_count)
  );

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  logic [TILES*THREADS-1:0] dsp_free;
  logic [TILES-1:0]         dsp_valid;
  logic [1:0]               dsp_last;
  logic [2*THREAD_BITS-1:0] dsp_thread;
  logic [2*DSP_BITS-1:0]    dsp_data;

  ledger_dispatcher u_dispatcher (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .margin       (margin),
    .enqueue      (enqueue),
    .enqueue_word (enqueue_word),
    .queue_space  (queue_space),
    .dsp_free     (dsp_free),
    .dsp_valid    (dsp_valid),
    .dsp_last     (dsp_last),
    .dsp_thread   (dsp_thread),
    .dsp_data     (dsp_data)
  );

  // --------------------------------------------------------------------------
  // Fetch arbitration and banks
  // --------------------------------------------------------------------------

  logic [TILES-1:0]               req_valid;
  logic [TILES*THREAD_BITS-1:0]   req_thread;
  logic [TILES*ADDR_BITS-1:0]     req_addr;
  logic [BANKS-1:0]               grant_valid;
  logic [BANKS*TILES-1:0]         grant_tile;
  logic [BANKS*THREAD_BITS-1:0]   grant_thread;
  logic [BANKS*ROW_BITS-1:0]      grant_row;
  logic [2:0]                     grant_count;
  logic [BANKS*TILES-1:0]         bank_rsp_valid;
  logic [BANKS*THREAD_BITS-1:0]   rsp_thread;
  logic [BANKS*RESPONSE_BITS-1:0] rsp_data;

  ledger_bank_arbiter u_arbiter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid),
    .req_thread   (req_thread),
    .req_addr     (req_addr),
    .grant_valid  (grant_valid),
    .grant_tile   (grant_tile),
    .grant_thread (grant_thread),
    .grant_row    (grant_row),
    .grant_count  (grant_count)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ledger_bank #(
      .BANK (bank)
    ) u_bank (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .grant_valid  (grant_valid[bank]),
      .grant_tile   (grant_tile[bank*TILES +: TILES]),
      .grant_thread (grant_thread[bank*THREAD_BITS +: THREAD_BITS]),
      .grant_row    (grant_row[bank*ROW_BITS +: ROW_BITS]),
      .write_valid  (write_valid),
      .write_high   (write_high),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .rsp_valid    (bank_rsp_valid[bank*TILES +: TILES]),
      .rsp_thread   (rsp_thread[bank*THREAD_BITS +: THREAD_BITS]),
      .rsp_data     (rsp_data[bank*RESPONSE_BITS +: RESPONSE_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Collector and egress
  // --------------------------------------------------------------------------

  logic [TILES-1:0]            res_valid;
  logic [TILES*TAG_BITS-1:0]   res_tag;
  logic [TILES-1:0]            res_hit;
  logic [TILES*ADDR_BITS-1:0]  res_tri;
  logic [TILES*WORDS_BITS-1:0] res_words;
  logic [TILES-1:0]            res_ready;
  logic                        put_valid;
  logic [63:0]                 put_data;
  logic                        put_last;
  logic                        put_ready;

  ledger_collector u_collector (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_hit         (res_hit),
    .res_tri         (res_tri),
    .res_words       (res_words),
    .res_ready       (res_ready),
    .barrier_request (barrier_request),
    .barrier_tag     (barrier_tag),
    .barrier_done    (barrier_done),
    .drop_count      (drop_count),
    .words_read      (grant_count),
    .result_written  (result_written),
    .link_run        (core_run),
    .put_ready       (put_ready),
    .put_valid       (put_valid),
    .put_data        (put_data),
    .put_last        (put_last)
  );

  ledger_egress_fifo u_egress_fifo (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_run      (core_run),
    .core_clear    (core_clear),
    .put_valid     (put_valid),
    .put_data      (put_data),
    .put_last      (put_last),
    .put_ready     (put_ready),
    .clk_fabric    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .fabric_port_n (fabric_port_n),
    .fabric_run    (fabric_run),
    .fabric_clear  (fabric_clear),
    .core_stop     (core_stop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // Tiles 0 to 5 share dispatch lane 0 and tiles 6 to 11 lane 1, one lane per
  // tile row.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int LANE = tile / LANE_TILES;

    logic [BANKS-1:0] tile_rsp_valid;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_rsp
      assign tile_rsp_valid[bank] = bank_rsp_valid[bank*TILES + tile];
    end

    ledger_tile u_tile (
      .clk_core   (clk_core),
      .rst_n      (tile_rst_n_q[tile]),
      .scan_en    (scan_en),
      .scan_in    (scan_tile_in[8*tile +: 8]),
      .scan_out   (scan_tile_out[8*tile +: 8]),
      .rsp_valid  (tile_rsp_valid),
      .rsp_thread (rsp_thread),
      .rsp_data   (rsp_data),
      .req_valid  (req_valid[tile]),
      .req_thread (req_thread[tile*THREAD_BITS +: THREAD_BITS]),
      .req_addr   (req_addr[tile*ADDR_BITS +: ADDR_BITS]),
      .dsp_valid  (dsp_valid[tile]),
      .dsp_last   (dsp_last[LANE]),
      .dsp_thread (dsp_thread[LANE*THREAD_BITS +: THREAD_BITS]),
      .dsp_data   (dsp_data[LANE*DSP_BITS +: DSP_BITS]),
      .dsp_free   (dsp_free[tile*THREADS +: THREADS]),
      .res_valid  (res_valid[tile]),
      .res_ready  (res_ready[tile]),
      .res_tag    (res_tag[tile*TAG_BITS +: TAG_BITS]),
      .res_hit    (res_hit[tile]),
      .res_tri    (res_tri[tile*ADDR_BITS +: ADDR_BITS]),
      .res_words  (res_words[tile*WORDS_BITS +: WORDS_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
