// ---------------------------------------------------------------------------
// control_crossing.sv : control word from fabric to core clock
// ---------------------------------------------------------------------------
module control_crossing
  import export_pkg::*;
(
  // fabric side
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  input  logic               fab_grant_enable,
  input  logic [ENGINES-1:0] fab_engine_hold,
  input  logic               fab_ctrl_write,

  // core side
  input  logic               core_clk,
  input  logic               core_rst_n,
  output logic               core_grant_enable,
  output logic [ENGINES-1:0] core_engine_hold,
  output logic               core_active
);

  localparam int SETTLE_W = 3;

  logic               request;
  logic               pending;
  logic [SETTLE_W-1:0] settle;
  logic               settled;
  logic               load;
  logic               ack_sync;
  logic               xfer_grant_enable;
  logic [ENGINES-1:0] xfer_engine_hold;
  logic               request_sync;
  logic               ack;
  logic               capture;
  logic               fab_core_active;
  logic               fab_reset_sync_n;
  logic [1:0]         fab_released;
  logic               fab_ready;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  sync_cell u_ack_sync (
    .clk      (fab_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  sync_cell u_active_sync (
    .clk      (fab_clk),
    .data_in  (core_active),
    .data_out (fab_core_active)
  );

  // A fabric reset can cut a request short while the core still samples it.
  // The first load after reset waits 8 cycles, so that a capture and its
  // acknowledge from the cut request are over before the transfer register
  // changes.
  assign settled = &settle;
  assign load    = fab_rst_n && pending && settled && !request && !ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
      settle  <= '0;
    end
    else begin
      if (!settled) begin
        settle <= settle + 1'b1;
      end
      if (fab_ctrl_write || !fab_core_active) begin
        pending <= 1'b1;
      end
      else if (load) begin
        pending <= 1'b0;
      end
      if (load) begin
        request <= 1'b1;
      end
      else if (ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  // transfer register, no reset
  always_ff @(posedge fab_clk) begin
    if (load) begin
      xfer_grant_enable <= fab_grant_enable;
      xfer_engine_hold  <= fab_engine_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sync_cell u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Until the fabric has been reset, its request and transfer register hold
  // power-up values, and its clock may not run yet. The core therefore
  // captures only after it has seen the fabric reset pin high twice since its
  // own reset. The pin's synchronizer has no reset, so its first sample after
  // a short core reset can be a power-up value.
  sync_cell u_fab_reset_sync (
    .clk      (core_clk),
    .data_in  (fab_rst_n),
    .data_out (fab_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fab_released <= '0;
    end
    else begin
      fab_released <= {fab_released[0], fab_reset_sync_n};
    end
  end

  assign fab_ready = &fab_released;

  // The transfer register is stable while the request is up, so the whole
  // word is captured under the synchronized request in one edge. The
  // acknowledge rises only with a capture.
  assign capture = fab_ready && request_sync && !ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack               <= 1'b0;
      core_active       <= 1'b0;
      core_grant_enable <= 1'b1;
      core_engine_hold  <= '0;
    end
    else begin
      ack <= request_sync && (ack || fab_ready);
      if (capture) begin
        core_active       <= 1'b1;
        core_grant_enable <= xfer_grant_enable;
        core_engine_hold  <= xfer_engine_hold;
      end
    end
  end

endmodule
