// ----------------------------------------------------------------------------
// ledger_domain_link.sv: reset exchange between core and fabric domains
// ----------------------------------------------------------------------------

module ledger_domain_link (
  input  logic clk_core,
  input  logic core_rst_n,
  output logic core_run,
  output logic core_clear,

  input  logic clk_fabric,
  input  logic fabric_rst_n,
  output logic fabric_run,
  output logic fabric_clear
);

  // Only a fabric reset takes the link down, and a core reset is handled
  // inside the two FIFOs. The states are in Gray order, so a state seen
  // through the synchronizer is always the old or the new one.
  localparam logic [1:0] LINK_DOWN  = 2'b00;
  localparam logic [1:0] LINK_READY = 2'b01;
  localparam logic [1:0] LINK_RUN   = 2'b11;
  localparam logic [1:0] LINK_DROP  = 2'b10;

  logic [1:0] core_state_q;
  logic       core_cleared_q;
  logic [1:0] fabric_state_q;
  logic       fabric_cleared_q;
  logic [1:0] fabric_state_seen;
  logic [1:0] core_state_seen;
  logic       fabric_quiet;
  logic       core_quiet;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (2)
  ) u_fabric_state_sync (
    .clk      (clk_core),
    .async_in (fabric_state_q),
    .sync_out (fabric_state_seen)
  );

  assign fabric_quiet = (fabric_state_seen == LINK_DOWN) || (fabric_state_seen == LINK_READY);
  assign core_clear   = (core_state_q == LINK_DOWN) && fabric_quiet;
  assign core_run     = core_state_q == LINK_RUN;

  always_ff @(posedge clk_core) begin
    core_cleared_q <= core_clear;
  end

  always_ff @(posedge clk_core) begin
    case (core_state_q)
      LINK_RUN: begin
        if (fabric_state_seen != LINK_RUN) begin
          core_state_q <= LINK_DROP;
        end
      end
      LINK_DROP: begin
        core_state_q <= LINK_DOWN;
      end
      LINK_READY: begin
        if (!core_rst_n || !fabric_state_seen[0]) begin
          core_state_q <= LINK_DOWN;
        end else if (fabric_state_seen == LINK_RUN) begin
          core_state_q <= LINK_RUN;
        end
      end
      default: begin
        if (!core_rst_n) begin
          core_state_q <= LINK_DOWN;
        end else if (core_cleared_q && (fabric_state_seen == LINK_READY)) begin
          core_state_q <= LINK_READY;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  ledger_sync_bit #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (clk_fabric),
    .async_in (core_state_q),
    .sync_out (core_state_seen)
  );

  assign core_quiet   = core_state_seen != LINK_RUN;
  assign fabric_clear = (fabric_state_q == LINK_DOWN) && core_quiet;
  assign fabric_run   = fabric_state_q == LINK_RUN;

  always_ff @(posedge clk_fabric) begin
    fabric_cleared_q <= fabric_clear;
  end

  always_ff @(posedge clk_fabric) begin
    case (fabric_state_q)
      LINK_RUN: begin
        if (!fabric_rst_n || !core_state_seen[0]) begin
          fabric_state_q <= LINK_DROP;
        end
      end
      LINK_DROP: begin
        fabric_state_q <= LINK_DOWN;
      end
      LINK_READY: begin
        if (!fabric_rst_n) begin
          fabric_state_q <= LINK_DOWN;
        end else if (core_state_seen == LINK_READY) begin
          fabric_state_q <= LINK_RUN;
        end
      end
      default: begin
        if (!fabric_rst_n) begin
          fabric_state_q <= LINK_DOWN;
        end else if (fabric_cleared_q && (core_state_seen == LINK_DOWN)) begin
          fabric_state_q <= LINK_READY;
        end
      end
    endcase
  end

endmodule
