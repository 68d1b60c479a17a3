// ----------------------------------------------------------------------------
// ledger_result_port.sv: result register and thread release
// ----------------------------------------------------------------------------

module ledger_result_port
  import ledger_pkg::TAG_BITS,
         ledger_pkg::ADDR_BITS,
         ledger_pkg::WORDS_BITS;
#(
  parameter int THREADS = ledger_pkg::THREADS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [THREADS-1:0]            done,
  input  logic [THREADS*TAG_BITS-1:0]   tag,
  input  logic [THREADS-1:0]            hit,
  input  logic [THREADS*ADDR_BITS-1:0]  fetch_addr,
  input  logic [THREADS*WORDS_BITS-1:0] words,
  output logic [THREADS-1:0]            result_load,
  input  logic                          res_ready,
  output logic                          res_valid_q,
  output logic [TAG_BITS-1:0]           res_tag_q,
  output logic                          res_hit_q,
  output logic [ADDR_BITS-1:0]          res_tri_q,
  output logic [WORDS_BITS-1:0]         res_words_q
);

  logic                  load;
  logic [THREADS-1:0]    masked;
  logic [THREADS-1:0]    pick;
  logic [THREADS-1:0]    select_mask_q;
  logic [TAG_BITS-1:0]   tag_select;
  logic                  hit_select;
  logic [ADDR_BITS-1:0]  tri_select;
  logic [WORDS_BITS-1:0] words_select;

  // --------------------------------------------------------------------------
  // Finished threads in turn
  // --------------------------------------------------------------------------

  // A result is loaded only into an empty register, so res_ready reaches no
  // flip-flop but res_valid_q. A thread is released once the register no
  // longer holds its result. The finished threads are loaded in turn,
  // starting after the thread loaded last, so a finished result waits for at
  // most THREADS - 1 others of its tile.
  assign load        = !res_valid_q & (|done);
  assign masked      = done & select_mask_q;
  assign pick        = (masked != '0) ? (masked & (~masked + 1'b1)) : (done & (~done + 1'b1));
  assign result_load = {THREADS{load}} & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_mask_q <= '0;
    end else if (load) begin
      select_mask_q <= ~((pick - 1'b1) | pick);
    end
  end

  always_comb begin
    tag_select   = '0;
    hit_select   = 1'b0;
    tri_select   = '0;
    words_select = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (result_load[thread]) begin
        tag_select   |= tag[thread*TAG_BITS +: TAG_BITS];
        hit_select   |= hit[thread];
        tri_select   |= {ADDR_BITS{hit[thread]}} & fetch_addr[thread*ADDR_BITS +: ADDR_BITS];
        words_select |= words[thread*WORDS_BITS +: WORDS_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (load) begin
      res_valid_q <= 1'b1;
    end else if (res_ready) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tag_q   <= '0;
      res_hit_q   <= 1'b0;
      res_tri_q   <= '0;
      res_words_q <= '0;
    end else if (load) begin
      res_tag_q   <= tag_select;
      res_hit_q   <= hit_select;
      res_tri_q   <= tri_select;
      res_words_q <= words_select;
    end
  end

endmodule
