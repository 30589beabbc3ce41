// ---------------------------------------------------------------------------
// export_slice.sv : export slice partition for one shader engine
// ---------------------------------------------------------------------------
module export_slice
  import export_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out,

  // shader engine requests and grants
  input  logic                         se_req_valid,
  output logic                         se_req_ready,
  input  logic [SEQ_W-1:0]             se_req_seq,
  input  logic [COUNT_W-1:0]           se_req_vtx_count,
  input  logic [COUNT_W-1:0]           se_req_prim_count,
  output logic                         se_gnt_valid,
  output logic [SEQ_W-1:0]             se_gnt_seq,
  output logic [SLOT_W-1:0]            se_gnt_base,
  output logic [COUNT_W-1:0]           se_gnt_count,

  // shader engine exports
  input  logic                         se_exp0_valid,
  output logic                         se_exp0_ready,
  input  logic [SLOT_W-1:0]            se_exp0_slot,
  input  logic [KIND_W-1:0]            se_exp0_kind,
  input  logic [DATA_W-1:0]            se_exp0_data,
  input  logic                         se_exp1_valid,
  output logic                         se_exp1_ready,
  input  logic [SLOT_W-1:0]            se_exp1_slot,
  input  logic [KIND_W-1:0]            se_exp1_kind,
  input  logic [DATA_W-1:0]            se_exp1_data,

  // primitive assembly reads
  input  logic                         pa_pos_valid,
  output logic                         pa_pos_ready,
  input  logic [SLOT_W-1:0]            pa_pos_slot,
  output logic                         pa_pos_rdata_valid,
  output logic [DATA_W-1:0]            pa_pos_rdata,
  input  logic                         pa_attr_valid,
  output logic                         pa_attr_ready,
  input  logic [SLOT_W-1:0]            pa_attr_slot,
  input  logic                         pa_attr_sel,
  output logic                         pa_attr_rdata_valid,
  output logic [DATA_W-1:0]            pa_attr_rdata,

  // sequencer link
  output logic                         seq_req_valid,
  output logic [SEQ_W-1:0]             seq_req_seq,
  output logic [COUNT_W-1:0]           seq_req_vtx_count,
  output logic [COUNT_W-1:0]           seq_req_prim_count,
  input  logic                         seq_req_credit,
  input  logic                         seq_gnt_valid,
  input  logic [SEQ_W-1:0]             seq_gnt_seq,
  input  logic [SLOT_W-1:0]            seq_gnt_base,
  input  logic [COUNT_W-1:0]           seq_gnt_count,
  output logic                         seq_err_kind
);

  localparam int POS_BANKS  = 2;
  localparam int ATTR_BANKS = 4;

  // export queues
  logic [1:0]                                        source_valid;
  logic [1:0][ROW_W-1:0]                             source_row;
  logic [1:0][BANKS-1:0]                             source_bank;
  logic [1:0][DATA_W-1:0]                            source_data;
  logic [1:0]                                        take;
  logic [1:0][EXPQ_DEPTH-1:0]                        queue_valid;
  logic [1:0][EXPQ_DEPTH-1:0][SLOT_W-1:0]            queue_slot;
  logic [1:0][EXPQ_DEPTH-1:0][KIND_W-1:0]            queue_kind;
  logic [1:0][EXPQ_DEPTH-1:0][DATA_W-1:0]            queue_data;
  logic [1:0][EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]        queue_newer;
  logic [EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]             queue_cross_older;
  logic [1:0][BANKS-1:0]                             older_waits;

  // write buffers and banks, P0 P1 A0 A1 A2 A3
  logic [BANKS-1:0]                                  buffer_push;
  logic [BANKS-1:0][ROW_W-1:0]                       buffer_push_row;
  logic [BANKS-1:0][DATA_W-1:0]                      buffer_push_data;
  logic [BANKS-1:0]                                  buffer_space;
  logic [BANKS-1:0][WB_DEPTH-1:0]                    buffer_valid;
  logic [BANKS-1:0][WB_DEPTH-1:0][ROW_W-1:0]         buffer_row;
  logic [BANKS-1:0][WB_DEPTH-1:0][DATA_W-1:0]        buffer_data;
  logic [BANKS-1:0][WB_DEPTH-1:0][WB_DEPTH-1:0]      buffer_newer;
  logic [BANKS-1:0]                                  bank_write;
  logic [BANKS-1:0][ROW_W-1:0]                       bank_write_row;
  logic [BANKS-1:0][DATA_W-1:0]                      bank_write_data;
  logic [BANKS-1:0]                                  bank_read;
  logic [BANKS-1:0][ROW_W-1:0]                       bank_read_row;
  logic [BANKS-1:0][DATA_W-1:0]                      bank_rdata;
  logic [ROW_W-1:0]                                  pos_row;
  logic [ROW_W-1:0]                                  attr_row;

  // Chains are stitched in layout, so the scan pins have no RTL function.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICE_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Requests and grants
  // ---------------------------------------------------------------------------
  request_queue u_request_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (se_req_valid),
    .req_ready       (se_req_ready),
    .req_seq         (se_req_seq),
    .req_vtx_count   (se_req_vtx_count),
    .req_prim_count  (se_req_prim_count),
    .link_valid      (seq_req_valid),
    .link_seq        (seq_req_seq),
    .link_vtx_count  (seq_req_vtx_count),
    .link_prim_count (seq_req_prim_count),
    .link_credit     (seq_req_credit),
    .grant_in_valid  (seq_gnt_valid),
    .grant_in_seq    (seq_gnt_seq),
    .grant_in_base   (seq_gnt_base),
    .grant_in_count  (seq_gnt_count),
    .grant_valid     (se_gnt_valid),
    .grant_seq       (se_gnt_seq),
    .grant_base      (se_gnt_base),
    .grant_count     (se_gnt_count)
  );

  // ---------------------------------------------------------------------------
  // Export ports and queues
  // ---------------------------------------------------------------------------
  export_ingress u_export_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .export_valid ({se_exp1_valid, se_exp0_valid}),
    .export_ready ({se_exp1_ready, se_exp0_ready}),
    .export_slot  ({se_exp1_slot, se_exp0_slot}),
    .export_kind  ({se_exp1_kind, se_exp0_kind}),
    .export_data  ({se_exp1_data, se_exp0_data}),
    .bad_kind     (seq_err_kind),
    .source_valid (source_valid),
    .source_row   (source_row),
    .source_bank  (source_bank),
    .source_data  (source_data),
    .take         (take),
    .older_waits  (older_waits),
    .entry_valid  (queue_valid),
    .entry_slot   (queue_slot),
    .entry_kind   (queue_kind),
    .entry_data   (queue_data),
    .entry_newer  (queue_newer),
    .cross_older  (queue_cross_older)
  );

  // ---------------------------------------------------------------------------
  // Crossbar, write buffers and banks
  // ---------------------------------------------------------------------------
  write_crossbar u_write_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .source_valid (source_valid),
    .source_row   (source_row),
    .source_bank  (source_bank),
    .source_data  (source_data),
    .older_waits  (older_waits),
    .take         (take),
    .space        (buffer_space),
    .push         (buffer_push),
    .push_row     (buffer_push_row),
    .push_data    (buffer_push_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    write_buffer u_write_buffer (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .push        (buffer_push[b]),
      .push_row    (buffer_push_row[b]),
      .push_data   (buffer_push_data[b]),
      .space       (buffer_space[b]),
      .read_now    (bank_read[b]),
      .write_en    (bank_write[b]),
      .write_row   (bank_write_row[b]),
      .write_data  (bank_write_data[b]),
      .entry_valid (buffer_valid[b]),
      .entry_row   (buffer_row[b]),
      .entry_data  (buffer_data[b]),
      .entry_newer (buffer_newer[b])
    );

    sram_256x128 u_sram (
      .clk        (core_clk),
      .read_en    (bank_read[b]),
      .read_row   (bank_read_row[b]),
      .read_data  (bank_rdata[b]),
      .write_en   (bank_write[b]),
      .write_row  (bank_write_row[b]),
      .write_data (bank_write_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  assign bank_read_row = {{ATTR_BANKS{attr_row}}, {POS_BANKS{pos_row}}};

  read_port #(
    .KIND_BASE  (0),
    .BANK_COUNT (POS_BANKS)
  ) u_pos_read (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (pa_pos_valid),
    .req_ready         (pa_pos_ready),
    .req_slot          (pa_pos_slot),
    .req_kind          (KIND_POS),
    .rdata_valid       (pa_pos_rdata_valid),
    .rdata             (pa_pos_rdata),
    .bank_read         (bank_read[POS_BANKS-1:0]),
    .bank_row          (pos_row),
    .bank_rdata        (bank_rdata[POS_BANKS-1:0]),
    .buffer_valid      (buffer_valid[POS_BANKS-1:0]),
    .buffer_row        (buffer_row[POS_BANKS-1:0]),
    .buffer_data       (buffer_data[POS_BANKS-1:0]),
    .buffer_newer      (buffer_newer[POS_BANKS-1:0]),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_kind        (queue_kind),
    .queue_data        (queue_data),
    .queue_newer       (queue_newer),
    .queue_cross_older (queue_cross_older)
  );

  read_port #(
    .KIND_BASE  (1),
    .BANK_COUNT (ATTR_BANKS)
  ) u_attr_read (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_valid         (pa_attr_valid),
    .req_ready         (pa_attr_ready),
    .req_slot          (pa_attr_slot),
    .req_kind          (pa_attr_sel ? KIND_ATTR1 : KIND_ATTR0),
    .rdata_valid       (pa_attr_rdata_valid),
    .rdata             (pa_attr_rdata),
    .bank_read         (bank_read[BANKS-1:POS_BANKS]),
    .bank_row          (attr_row),
    .bank_rdata        (bank_rdata[BANKS-1:POS_BANKS]),
    .buffer_valid      (buffer_valid[BANKS-1:POS_BANKS]),
    .buffer_row        (buffer_row[BANKS-1:POS_BANKS]),
    .buffer_data       (buffer_data[BANKS-1:POS_BANKS]),
    .buffer_newer      (buffer_newer[BANKS-1:POS_BANKS]),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_kind        (queue_kind),
    .queue_data        (queue_data),
    .queue_newer       (queue_newer),
    .queue_cross_older (queue_cross_older)
  );

endmodule
