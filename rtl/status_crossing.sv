// ---------------------------------------------------------------------------
// status_crossing.sv : status snapshots from core to fabric clock
// ---------------------------------------------------------------------------
module status_crossing
  import export_pkg::*;
(
  // core side
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               core_reset_pin_n,
  input  logic               core_active,
  input  logic [SEQ_W-1:0]   core_next_seq,
  input  logic [5:0]         core_list_count,
  input  logic [31:0]        core_grant_total,
  input  logic [2:0]         core_error_event,

  // fabric side
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  output logic               fab_core_active,
  output logic [SEQ_W-1:0]   fab_next_seq,
  output logic [5:0]         fab_list_count,
  output logic [31:0]        fab_grant_total,
  output logic [2:0]         fab_error_set
);

  localparam int SETTLE_W = 3;

  typedef struct packed {
    logic [SEQ_W-1:0] next_seq;
    logic [5:0]       list_count;
    logic [31:0]      grant_total;
    logic [2:0]       error;
  } snapshot_t;

  snapshot_t           snapshot;
  logic [2:0]          error_pending;
  logic                request;
  logic [SETTLE_W-1:0] settle;
  logic                settled;
  logic                load;
  logic                ack_sync;
  logic                request_sync;
  logic                ack;
  logic                take;
  logic                core_reset_sync_n;
  logic [1:0]          core_released;
  logic                fab_ready;
  logic                fresh;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sync_cell u_ack_sync (
    .clk      (core_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // A core reset can cut a request short while the fabric still samples it.
  // The first snapshot after reset waits 8 cycles, so that the snapshot
  // register stays stable until any capture of the cut request is over.
  // Snapshots start once the core holds the control word, so STATUS keeps
  // the last one from before a core reset until CORE_ACTIVE can read 1.
  assign settled = &settle;
  assign load    = core_rst_n && settled && core_active && !request && !ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request       <= 1'b0;
      settle        <= '0;
      error_pending <= '0;
    end
    else begin
      if (!settled) begin
        settle <= settle + 1'b1;
      end
      if (load) begin
        request <= 1'b1;
      end
      else if (ack_sync) begin
        request <= 1'b0;
      end
      // events move into the snapshot, which holds them until acknowledged
      if (load) begin
        error_pending <= core_error_event;
      end
      else begin
        error_pending <= error_pending | core_error_event;
      end
    end
  end

  // snapshot register, no reset
  always_ff @(posedge core_clk) begin
    if (load) begin
      snapshot.next_seq    <= core_next_seq;
      snapshot.list_count  <= core_list_count;
      snapshot.grant_total <= core_grant_total;
      snapshot.error       <= error_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  sync_cell u_request_sync (
    .clk      (fab_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Until the core has been reset, its request and snapshot hold power-up
  // values. The fabric therefore takes snapshots only after it has seen the
  // core reset pin high twice since its own reset, by which time the core's
  // request has been low for longer than the synchronizer's depth. The
  // pin's synchronizer has no reset, so the first sample after a short
  // fabric reset can be a power-up value, and two samples are needed.
  sync_cell u_core_reset_sync (
    .clk      (fab_clk),
    .data_in  (core_reset_pin_n),
    .data_out (core_reset_sync_n)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      core_released <= '0;
    end
    else begin
      core_released <= {core_released[0], core_reset_sync_n};
    end
  end

  assign fab_ready = fab_rst_n && (&core_released);

  // The acknowledge has no reset and rises only with a capture, so a
  // snapshot that carries an error is acknowledged only once the fabric has
  // taken it, and a fabric reset alone keeps a snapshot that waits. It
  // clears itself from the core's reset request.
  assign take = fab_ready && request_sync && !ack;

  always_ff @(posedge fab_clk) begin
    ack <= request_sync && (ack || fab_ready);
  end

  // A snapshot that waits through a fabric reset can be as old as the reset
  // is long. Only its error events are taken, and fields are taken again
  // from the first request that rises after the fabric has seen it low.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fresh <= 1'b0;
    end
    else if (!request_sync) begin
      fresh <= 1'b1;
    end
  end

  // CORE_ACTIVE comes with the fields of a snapshot and falls while the core
  // reset pin is low.
  always_ff @(posedge fab_clk) begin
    if (!fab_ready) begin
      fab_core_active <= 1'b0;
    end
    else if (take && fresh) begin
      fab_core_active <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_next_seq    <= '0;
      fab_list_count  <= '0;
      fab_grant_total <= '0;
      fab_error_set   <= '0;
    end
    else begin
      if (take && fresh) begin
        fab_next_seq    <= snapshot.next_seq;
        fab_list_count  <= snapshot.list_count;
        fab_grant_total <= snapshot.grant_total;
      end
      fab_error_set <= take ? snapshot.error : 3'b000;
    end
  end

endmodule
