// ----------------------------------------------------------------------------
// ledger_collector.sv: result round robin, barrier record and counters
// ----------------------------------------------------------------------------

module ledger_collector
  import ledger_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [TILES-1:0]              res_valid,
  input  logic [TILES*TAG_BITS-1:0]     res_tag,
  input  logic [TILES-1:0]              res_hit,
  input  logic [TILES*ADDR_BITS-1:0]    res_tri,
  input  logic [TILES*WORDS_BITS-1:0]   res_words,
  output logic [TILES-1:0]              res_ready,

  input  logic                          barrier_request,
  input  logic [TAG_BITS-1:0]           barrier_tag,
  output logic                          barrier_done,
  input  logic [1:0]                    drop_count,
  input  logic [2:0]                    words_read,
  output logic                          result_written,

  input  logic                          link_run,
  input  logic                          put_ready,
  output logic                          put_valid,
  output logic [63:0]                   put_data,
  output logic                          put_last
);

  logic [TILES-1:0]      ready_q;
  logic [TILES-1:0]      select_mask_q;
  logic [TILES-1:0]      masked;
  logic [TILES-1:0]      pick;
  logic                  pick_now;
  logic                  capture_valid_q;
  logic [TAG_BITS-1:0]   capture_tag_q;
  logic                  capture_hit_q;
  logic [ADDR_BITS-1:0]  capture_tri_q;
  logic [WORDS_BITS-1:0] capture_words_q;
  logic                  taken;
  logic [TAG_BITS-1:0]   taken_tag;
  logic                  taken_hit;
  logic [ADDR_BITS-1:0]  taken_tri;
  logic [WORDS_BITS-1:0] taken_words;
  logic [1:0]            barrier_beat_q;
  logic                  put;
  logic [31:0]           cycles_low_q;
  logic [31:0]           cycles_high_q;
  logic                  cycles_carry_q;
  logic [31:0]           cycles_late_q;
  logic [32:0]           cycles_sum;
  logic [31:0]           words_low_q;
  logic [31:0]           words_high_q;
  logic                  words_carry_q;
  logic [31:0]           words_late_q;
  logic [32:0]           words_sum;
  logic [63:0]           cycles;
  logic [63:0]           words;
  logic [31:0]           completed_q;
  logic [31:0]           dropped_q;

  // --------------------------------------------------------------------------
  // Result round robin
  // --------------------------------------------------------------------------

  // res_ready is a flip-flop held for one cycle, and the result is captured
  // at the end of that cycle. A new pick waits until the capture register
  // will be free.
  assign pick_now = !barrier_request && (ready_q == '0) && (!capture_valid_q || (put && !barrier_request));
  assign masked   = res_valid & select_mask_q;
  assign pick     = (masked != '0) ? (masked & (~masked + 1'b1)) : (res_valid & (~res_valid + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      select_mask_q <= '0;
    end else if (pick_now && (res_valid != '0)) begin
      ready_q       <= pick;
      select_mask_q <= ~((pick - 1'b1) | pick);
    end else begin
      ready_q       <= '0;
    end
  end

  // ready_q is one-hot and goes only to a tile whose offer was seen, and an
  // offer is held until it is taken. The capture therefore selects on ready_q
  // alone, as an AND-OR, so that res_valid of a far tile reaches no capture
  // enable.
  always_comb begin
    taken_tag   = '0;
    taken_hit   = 1'b0;
    taken_tri   = '0;
    taken_words = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      taken_tag   |= {TAG_BITS{ready_q[tile]}} & res_tag[tile*TAG_BITS +: TAG_BITS];
      taken_hit   |= ready_q[tile] & res_hit[tile];
      taken_tri   |= {ADDR_BITS{ready_q[tile]}} & res_tri[tile*ADDR_BITS +: ADDR_BITS];
      taken_words |= {WORDS_BITS{ready_q[tile]}} & res_words[tile*WORDS_BITS +: WORDS_BITS];
    end
  end

  assign taken = ready_q != '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((ready_q & ~res_valid) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else if (taken) begin
      capture_valid_q <= 1'b1;
    end else if (put && !barrier_request) begin
      capture_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      capture_tag_q   <= taken_tag;
      capture_hit_q   <= taken_hit;
      capture_tri_q   <= taken_tri;
      capture_words_q <= taken_words;
    end
  end

  // --------------------------------------------------------------------------
  // Egress records
  // --------------------------------------------------------------------------

  // The parser raises a barrier only when no result is pending anywhere, so
  // the barrier owns the FIFO until its last beat is written.
  always_comb begin
    put_valid = 1'b0;
    put_last  = 1'b1;
    put_data  = {8'h01, capture_hit_q, capture_tri_q, 12'd0, capture_words_q, capture_tag_q};
    if (barrier_request) begin
      put_valid = 1'b1;
      put_last  = barrier_beat_q == 2'd3;
      case (barrier_beat_q)
        2'd0:    put_data = {8'h02, 40'd0, barrier_tag};
        2'd1:    put_data = cycles;
        2'd2:    put_data = words;
        default: put_data = {completed_q, dropped_q};
      endcase
    end else if (capture_valid_q) begin
      put_valid = 1'b1;
    end
  end

  assign put            = put_valid && put_ready;
  assign result_written = put && !barrier_request;
  assign barrier_done   = put && barrier_request && (barrier_beat_q == 2'd3);

  // A record cut by the link going down starts again from its first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_beat_q <= 2'd0;
    end else if (!link_run || barrier_done) begin
      barrier_beat_q <= 2'd0;
    end else if (put && barrier_request) begin
      barrier_beat_q <= barrier_beat_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The upper halves take their carry one cycle late, so a count is read as
  // its upper half with the lower half of the cycle before. Words read no
  // longer move while a barrier is written, because the engine is idle.
  assign cycles_sum = {1'b0, cycles_low_q} + 33'd1;
  assign words_sum  = {1'b0, words_low_q} + 33'(words_read);
  assign cycles     = {cycles_high_q, cycles_late_q};
  assign words      = {words_high_q, words_late_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_low_q   <= '0;
      cycles_high_q  <= '0;
      cycles_carry_q <= 1'b0;
      cycles_late_q  <= '0;
      words_low_q    <= '0;
      words_high_q   <= '0;
      words_carry_q  <= 1'b0;
      words_late_q   <= '0;
      completed_q    <= '0;
      dropped_q      <= '0;
    end else begin
      cycles_low_q   <= cycles_sum[31:0];
      cycles_late_q  <= cycles_low_q;
      cycles_carry_q <= cycles_sum[32];
      cycles_high_q  <= cycles_high_q + 32'(cycles_carry_q);
      words_low_q    <= words_sum[31:0];
      words_late_q   <= words_low_q;
      words_carry_q  <= words_sum[32];
      words_high_q   <= words_high_q + 32'(words_carry_q);
      completed_q    <= completed_q + 32'(result_written);
      dropped_q      <= dropped_q + 32'(drop_count);
    end
  end

  assign res_ready = ready_q;

endmodule
