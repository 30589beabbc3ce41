// ---------------------------------------------------------------------------
// read_port.sv : fixed-latency read with export forwarding
// ---------------------------------------------------------------------------
module read_port
  import export_pkg::*;
#(
  parameter int KIND_BASE  = 0,
  parameter int BANK_COUNT = 2
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,

  input  logic                                                  req_valid,
  output logic                                                  req_ready,
  input  logic [SLOT_W-1:0]                                     req_slot,
  input  logic [KIND_W-1:0]                                     req_kind,
  output logic                                                  rdata_valid,
  output logic [DATA_W-1:0]                                     rdata,

  output logic [BANK_COUNT-1:0]                                 bank_read,
  output logic [ROW_W-1:0]                                      bank_row,
  input  logic [BANK_COUNT-1:0][DATA_W-1:0]                     bank_rdata,

  input  logic [BANK_COUNT-1:0][WB_DEPTH-1:0]                   buffer_valid,
  input  logic [BANK_COUNT-1:0][WB_DEPTH-1:0][ROW_W-1:0]        buffer_row,
  input  logic [BANK_COUNT-1:0][WB_DEPTH-1:0][DATA_W-1:0]       buffer_data,
  input  logic [BANK_COUNT-1:0][WB_DEPTH-1:0][WB_DEPTH-1:0]     buffer_newer,

  input  logic [1:0][EXPQ_DEPTH-1:0]                            queue_valid,
  input  logic [1:0][EXPQ_DEPTH-1:0][SLOT_W-1:0]                queue_slot,
  input  logic [1:0][EXPQ_DEPTH-1:0][KIND_W-1:0]                queue_kind,
  input  logic [1:0][EXPQ_DEPTH-1:0][DATA_W-1:0]                queue_data,
  input  logic [1:0][EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]            queue_newer,
  input  logic [EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]                 queue_cross_older
);

  localparam int BANK_W = (BANK_COUNT > 2) ? 2 : 1;

  // request, east edge
  logic                                  request_valid;
  logic [SLOT_W-1:0]                     request_slot;
  logic [KIND_W-1:0]                     request_kind;
  logic [KIND_W-1:0]                     kind_offset;
  logic [BANK_W-1:0]                     bank_index;

  // address, beside the banks
  logic                                  address_valid;
  logic [SLOT_W-1:0]                     address_slot;
  logic [KIND_W-1:0]                     address_kind;

  // lookup
  logic [1:0][EXPQ_DEPTH-1:0]            queue_hit;
  logic [1:0][EXPQ_DEPTH-1:0]            queue_newest;
  logic [1:0]                            queue_any;
  logic [1:0][EXPQ_DEPTH-1:0]            queue_latest;
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0]   buffer_hit;
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0]   buffer_newest;
  logic                                  buffer_any;

  // select, beside the banks
  logic                                  select_valid;
  logic [1:0][EXPQ_DEPTH-1:0]            queue_select;
  logic [BANK_COUNT-1:0][WB_DEPTH-1:0]   buffer_select;
  logic [BANK_COUNT-1:0]                 bank_select;

  // data
  logic [DATA_W-1:0]                     read_data;
  logic                                  capture_clk;
  logic                                  capture_valid;
  logic [DATA_W-1:0]                     capture_data;
  logic                                  output_clk;

  // ---------------------------------------------------------------------------
  // Ready and request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready     <= 1'b0;
      request_valid <= 1'b0;
    end
    else begin
      req_ready     <= 1'b1;
      request_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= req_slot;
    request_kind <= req_kind;
  end

  // ---------------------------------------------------------------------------
  // Address register and bank read
  // ---------------------------------------------------------------------------
  assign kind_offset = request_kind - KIND_W'(KIND_BASE);
  assign bank_index  = BANK_W'({kind_offset, request_slot[0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      bank_read     <= '0;
    end
    else begin
      address_valid <= request_valid;
      for (int b = 0; b < BANK_COUNT; b++) begin
        bank_read[b] <= request_valid && (bank_index == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    address_slot <= request_slot;
    address_kind <= request_kind;
  end

  assign bank_row = address_slot[SLOT_W-1:1];

  // ---------------------------------------------------------------------------
  // Forwarding lookup
  // ---------------------------------------------------------------------------
  // Exports taken up to the read's own cycle wait in a queue, a write buffer
  // or the bank by now, and later ones are still in the pin registers.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < EXPQ_DEPTH; i++) begin
        queue_hit[p][i] = queue_valid[p][i]
                       && (queue_slot[p][i] == address_slot)
                       && (queue_kind[p][i] == address_kind);
      end
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        buffer_hit[b][i] = bank_read[b]
                        && buffer_valid[b][i]
                        && (buffer_row[b][i] == bank_row);
      end
    end
  end

  // newest hit within each queue and buffer
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < EXPQ_DEPTH; i++) begin
        queue_newest[p][i] = queue_hit[p][i];
        for (int j = 0; j < EXPQ_DEPTH; j++) begin
          if (queue_hit[p][j] && queue_newer[p][j][i]) begin
            queue_newest[p][i] = 1'b0;
          end
        end
      end
      queue_any[p] = |queue_hit[p];
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        buffer_newest[b][i] = buffer_hit[b][i];
        for (int j = 0; j < WB_DEPTH; j++) begin
          if (buffer_hit[b][j] && buffer_newer[b][j][i]) begin
            buffer_newest[b][i] = 1'b0;
          end
        end
      end
    end
    buffer_any = |buffer_hit;
  end

  // newer hit of the two queues
  always_comb begin
    for (int i = 0; i < EXPQ_DEPTH; i++) begin
      queue_latest[0][i] = queue_newest[0][i];
      for (int j = 0; j < EXPQ_DEPTH; j++) begin
        if (queue_newest[1][j] && queue_cross_older[i][j]) begin
          queue_latest[0][i] = 1'b0;
        end
      end
    end
    for (int j = 0; j < EXPQ_DEPTH; j++) begin
      queue_latest[1][j] = queue_newest[1][j];
      for (int i = 0; i < EXPQ_DEPTH; i++) begin
        if (queue_newest[0][i] && !queue_cross_older[i][j]) begin
          queue_latest[1][j] = 1'b0;
        end
      end
    end
  end

  // A queued export is newer than every buffered export of its slot and
  // kind, because the crossbar writes each bank in the order of the takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end
    else begin
      select_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_select    <= queue_latest;
    buffer_select   <= (queue_any[0] || queue_any[1]) ? '0 : buffer_newest;
    bank_select     <= (queue_any[0] || queue_any[1] || buffer_any) ? '0 : bank_read;
  end

  // ---------------------------------------------------------------------------
  // Data capture
  // ---------------------------------------------------------------------------
  // Selected queue and buffer entries keep their data through this cycle. A
  // queue entry is rewritten only after it is freed, and a buffer does not
  // drain while its bank is read.
  always_comb begin
    read_data = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < EXPQ_DEPTH; i++) begin
        if (queue_select[p][i]) begin
          read_data = read_data | queue_data[p][i];
        end
      end
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < WB_DEPTH; i++) begin
        if (buffer_select[b][i]) begin
          read_data = read_data | buffer_data[b][i];
        end
      end
      if (bank_select[b]) begin
        read_data = read_data | bank_rdata[b];
      end
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= select_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // East output register
  // ---------------------------------------------------------------------------
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_valid <= 1'b0;
    end
    else begin
      rdata_valid <= capture_valid;
    end
  end

endmodule
