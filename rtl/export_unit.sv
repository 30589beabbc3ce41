// ---------------------------------------------------------------------------
// export_unit.sv : export unit top with slices and grant sequencer
// ---------------------------------------------------------------------------
module export_unit
  import export_pkg::*;
(
  // clocks, resets and scan
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fab_clk,
  input  logic                          fab_rst_n,
  input  logic                          scan_en,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out,

  // shader engines
  input  logic [ENGINES-1:0]            se_req_valid,
  output logic [ENGINES-1:0]            se_req_ready,
  input  logic [ENGINES*SEQ_W-1:0]      se_req_seq,
  input  logic [ENGINES*COUNT_W-1:0]    se_req_vtx_count,
  input  logic [ENGINES*COUNT_W-1:0]    se_req_prim_count,
  output logic [ENGINES-1:0]            se_gnt_valid,
  output logic [ENGINES*SEQ_W-1:0]      se_gnt_seq,
  output logic [ENGINES*SLOT_W-1:0]     se_gnt_base,
  output logic [ENGINES*COUNT_W-1:0]    se_gnt_count,
  input  logic [ENGINES-1:0]            se_exp0_valid,
  output logic [ENGINES-1:0]            se_exp0_ready,
  input  logic [ENGINES*SLOT_W-1:0]     se_exp0_slot,
  input  logic [ENGINES*KIND_W-1:0]     se_exp0_kind,
  input  logic [ENGINES*DATA_W-1:0]     se_exp0_data,
  input  logic [ENGINES-1:0]            se_exp1_valid,
  output logic [ENGINES-1:0]            se_exp1_ready,
  input  logic [ENGINES*SLOT_W-1:0]     se_exp1_slot,
  input  logic [ENGINES*KIND_W-1:0]     se_exp1_kind,
  input  logic [ENGINES*DATA_W-1:0]     se_exp1_data,

  // primitive assembly
  input  logic [ENGINES-1:0]            pa_pos_valid,
  output logic [ENGINES-1:0]            pa_pos_ready,
  input  logic [ENGINES*SLOT_W-1:0]     pa_pos_slot,
  output logic [ENGINES-1:0]            pa_pos_rdata_valid,
  output logic [ENGINES*DATA_W-1:0]     pa_pos_rdata,
  input  logic [ENGINES-1:0]            pa_attr_valid,
  output logic [ENGINES-1:0]            pa_attr_ready,
  input  logic [ENGINES*SLOT_W-1:0]     pa_attr_slot,
  input  logic [ENGINES-1:0]            pa_attr_sel,
  output logic [ENGINES-1:0]            pa_attr_rdata_valid,
  output logic [ENGINES*DATA_W-1:0]     pa_attr_rdata,

  // primitive distributor
  output logic                          pd_gol_valid,
  input  logic                          pd_gol_ready,
  output logic [ENGINE_W-1:0]           pd_gol_engine,
  output logic [SEQ_W-1:0]              pd_gol_seq,
  output logic [SLOT_W-1:0]             pd_gol_base,
  output logic [COUNT_W-1:0]            pd_gol_vtx_count,
  output logic [COUNT_W-1:0]            pd_gol_prim_count,
  input  logic                          pd_rel_valid,
  output logic                          pd_rel_ready,
  input  logic [ENGINE_W-1:0]           pd_rel_engine,
  input  logic [RELEASE_W-1:0]          pd_rel_count,

  // AHB-Lite slave
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp
);

  logic                              core_rst_sync_n;
  logic [ENGINES-1:0]                slice_rst_n;

  logic [ENGINES-1:0]                seq_req_valid;
  logic [ENGINES-1:0][SEQ_W-1:0]     seq_req_seq;
  logic [ENGINES-1:0][COUNT_W-1:0]   seq_req_vtx_count;
  logic [ENGINES-1:0][COUNT_W-1:0]   seq_req_prim_count;
  logic [ENGINES-1:0]                seq_req_credit;
  logic [ENGINES-1:0]                seq_gnt_valid;
  logic [ENGINES-1:0][SEQ_W-1:0]     seq_gnt_seq;
  logic [ENGINES-1:0][SLOT_W-1:0]    seq_gnt_base;
  logic [ENGINES-1:0][COUNT_W-1:0]   seq_gnt_count;
  logic [ENGINES-1:0]                seq_err_kind;
  logic [ENGINES-1:0]                kind_error;
  logic                              bad_kind_event;

  logic [ENGINES-1:0]                head_valid;
  logic [ENGINES-1:0][SEQ_W-1:0]     head_seq;
  logic [ENGINES-1:0][COUNT_W-1:0]   head_count;
  logic [ENGINES-1:0][COUNT_W-1:0]   head_record_count;
  logic [ENGINES-1:0]                head_over;
  logic [ENGINES-1:0][COUNT_W-1:0]   head_prim_count;
  logic [ENGINES-1:0]                second_valid;
  logic [ENGINES-1:0][SEQ_W-1:0]     second_seq;
  logic [ENGINES-1:0]                pop;

  logic                              list_full;
  logic [5:0]                        list_count;
  logic                              record_push;
  logic [ENGINE_W-1:0]               record_engine;
  logic [SEQ_W-1:0]                  record_seq;
  logic [SLOT_W-1:0]                 record_base;
  logic [COUNT_W-1:0]                record_vtx_count;
  logic [COUNT_W-1:0]                record_prim_count;

  logic [SEQ_W-1:0]                  next_seq;
  logic [31:0]                       grant_total;
  logic                              count_over_event;
  logic                              release_over_event;

  logic                              core_grant_enable;
  logic [ENGINES-1:0]                core_engine_hold;
  logic                              core_active;

  logic                              fab_grant_enable;
  logic [ENGINES-1:0]                fab_engine_hold;
  logic                              fab_ctrl_write;
  logic                              fab_core_active;
  logic [SEQ_W-1:0]                  fab_next_seq;
  logic [5:0]                        fab_list_count;
  logic [31:0]                       fab_grant_total;
  logic [2:0]                        fab_error_set;

  logic                              unused_inputs;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // one reset register per slice, placed in the band
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {ENGINES{core_rst_sync_n}};
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  export_slice u_slice0 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .se_req_valid        (se_req_valid[0]),
    .se_req_ready        (se_req_ready[0]),
    .se_req_seq          (se_req_seq[7:0]),
    .se_req_vtx_count    (se_req_vtx_count[8:0]),
    .se_req_prim_count   (se_req_prim_count[8:0]),
    .se_gnt_valid        (se_gnt_valid[0]),
    .se_gnt_seq          (se_gnt_seq[7:0]),
    .se_gnt_base         (se_gnt_base[8:0]),
    .se_gnt_count        (se_gnt_count[8:0]),
    .se_exp0_valid       (se_exp0_valid[0]),
    .se_exp0_ready       (se_exp0_ready[0]),
    .se_exp0_slot        (se_exp0_slot[8:0]),
    .se_exp0_kind        (se_exp0_kind[1:0]),
    .se_exp0_data        (se_exp0_data[127:0]),
    .se_exp1_valid       (se_exp1_valid[0]),
    .se_exp1_ready       (se_exp1_ready[0]),
    .se_exp1_slot        (se_exp1_slot[8:0]),
    .se_exp1_kind        (se_exp1_kind[1:0]),
    .se_exp1_data        (se_exp1_data[127:0]),
    .pa_pos_valid        (pa_pos_valid[0]),
    .pa_pos_ready        (pa_pos_ready[0]),
    .pa_pos_slot         (pa_pos_slot[8:0]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[0]),
    .pa_pos_rdata        (pa_pos_rdata[127:0]),
    .pa_attr_valid       (pa_attr_valid[0]),
    .pa_attr_ready       (pa_attr_ready[0]),
    .pa_attr_slot        (pa_attr_slot[8:0]),
    .pa_attr_sel         (pa_attr_sel[0]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[0]),
    .pa_attr_rdata       (pa_attr_rdata[127:0]),
    .seq_req_valid       (seq_req_valid[0]),
    .seq_req_seq         (seq_req_seq[0]),
    .seq_req_vtx_count   (seq_req_vtx_count[0]),
    .seq_req_prim_count  (seq_req_prim_count[0]),
    .seq_req_credit      (seq_req_credit[0]),
    .seq_gnt_valid       (seq_gnt_valid[0]),
    .seq_gnt_seq         (seq_gnt_seq[0]),
    .seq_gnt_base        (seq_gnt_base[0]),
    .seq_gnt_count       (seq_gnt_count[0]),
    .seq_err_kind        (seq_err_kind[0])
  );

  export_slice u_slice1 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .se_req_valid        (se_req_valid[1]),
    .se_req_ready        (se_req_ready[1]),
    .se_req_seq          (se_req_seq[15:8]),
    .se_req_vtx_count    (se_req_vtx_count[17:9]),
    .se_req_prim_count   (se_req_prim_count[17:9]),
    .se_gnt_valid        (se_gnt_valid[1]),
    .se_gnt_seq          (se_gnt_seq[15:8]),
    .se_gnt_base         (se_gnt_base[17:9]),
    .se_gnt_count        (se_gnt_count[17:9]),
    .se_exp0_valid       (se_exp0_valid[1]),
    .se_exp0_ready       (se_exp0_ready[1]),
    .se_exp0_slot        (se_exp0_slot[17:9]),
    .se_exp0_kind        (se_exp0_kind[3:2]),
    .se_exp0_data        (se_exp0_data[255:128]),
    .se_exp1_valid       (se_exp1_valid[1]),
    .se_exp1_ready       (se_exp1_ready[1]),
    .se_exp1_slot        (se_exp1_slot[17:9]),
    .se_exp1_kind        (se_exp1_kind[3:2]),
    .se_exp1_data        (se_exp1_data[255:128]),
    .pa_pos_valid        (pa_pos_valid[1]),
    .pa_pos_ready        (pa_pos_ready[1]),
    .pa_pos_slot         (pa_pos_slot[17:9]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[1]),
    .pa_pos_rdata        (pa_pos_rdata[255:128]),
    .pa_attr_valid       (pa_attr_valid[1]),
    .pa_attr_ready       (pa_attr_ready[1]),
    .pa_attr_slot        (pa_attr_slot[17:9]),
    .pa_attr_sel         (pa_attr_sel[1]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[1]),
    .pa_attr_rdata       (pa_attr_rdata[255:128]),
    .seq_req_valid       (seq_req_valid[1]),
    .seq_req_seq         (seq_req_seq[1]),
    .seq_req_vtx_count   (seq_req_vtx_count[1]),
    .seq_req_prim_count  (seq_req_prim_count[1]),
    .seq_req_credit      (seq_req_credit[1]),
    .seq_gnt_valid       (seq_gnt_valid[1]),
    .seq_gnt_seq         (seq_gnt_seq[1]),
    .seq_gnt_base        (seq_gnt_base[1]),
    .seq_gnt_count       (seq_gnt_count[1]),
    .seq_err_kind        (seq_err_kind[1])
  );

  export_slice u_slice2 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .se_req_valid        (se_req_valid[2]),
    .se_req_ready        (se_req_ready[2]),
    .se_req_seq          (se_req_seq[23:16]),
    .se_req_vtx_count    (se_req_vtx_count[26:18]),
    .se_req_prim_count   (se_req_prim_count[26:18]),
    .se_gnt_valid        (se_gnt_valid[2]),
    .se_gnt_seq          (se_gnt_seq[23:16]),
    .se_gnt_base         (se_gnt_base[26:18]),
    .se_gnt_count        (se_gnt_count[26:18]),
    .se_exp0_valid       (se_exp0_valid[2]),
    .se_exp0_ready       (se_exp0_ready[2]),
    .se_exp0_slot        (se_exp0_slot[26:18]),
    .se_exp0_kind        (se_exp0_kind[5:4]),
    .se_exp0_data        (se_exp0_data[383:256]),
    .se_exp1_valid       (se_exp1_valid[2]),
    .se_exp1_ready       (se_exp1_ready[2]),
    .se_exp1_slot        (se_exp1_slot[26:18]),
    .se_exp1_kind        (se_exp1_kind[5:4]),
    .se_exp1_data        (se_exp1_data[383:256]),
    .pa_pos_valid        (pa_pos_valid[2]),
    .pa_pos_ready        (pa_pos_ready[2]),
    .pa_pos_slot         (pa_pos_slot[26:18]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[2]),
    .pa_pos_rdata        (pa_pos_rdata[383:256]),
    .pa_attr_valid       (pa_attr_valid[2]),
    .pa_attr_ready       (pa_attr_ready[2]),
    .pa_attr_slot        (pa_attr_slot[26:18]),
    .pa_attr_sel         (pa_attr_sel[2]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[2]),
    .pa_attr_rdata       (pa_attr_rdata[383:256]),
    .seq_req_valid       (seq_req_valid[2]),
    .seq_req_seq         (seq_req_seq[2]),
    .seq_req_vtx_count   (seq_req_vtx_count[2]),
    .seq_req_prim_count  (seq_req_prim_count[2]),
    .seq_req_credit      (seq_req_credit[2]),
    .seq_gnt_valid       (seq_gnt_valid[2]),
    .seq_gnt_seq         (seq_gnt_seq[2]),
    .seq_gnt_base        (seq_gnt_base[2]),
    .seq_gnt_count       (seq_gnt_count[2]),
    .seq_err_kind        (seq_err_kind[2])
  );

  export_slice u_slice3 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .se_req_valid        (se_req_valid[3]),
    .se_req_ready        (se_req_ready[3]),
    .se_req_seq          (se_req_seq[31:24]),
    .se_req_vtx_count    (se_req_vtx_count[35:27]),
    .se_req_prim_count   (se_req_prim_count[35:27]),
    .se_gnt_valid        (se_gnt_valid[3]),
    .se_gnt_seq          (se_gnt_seq[31:24]),
    .se_gnt_base         (se_gnt_base[35:27]),
    .se_gnt_count        (se_gnt_count[35:27]),
    .se_exp0_valid       (se_exp0_valid[3]),
    .se_exp0_ready       (se_exp0_ready[3]),
    .se_exp0_slot        (se_exp0_slot[35:27]),
    .se_exp0_kind        (se_exp0_kind[7:6]),
    .se_exp0_data        (se_exp0_data[511:384]),
    .se_exp1_valid       (se_exp1_valid[3]),
    .se_exp1_ready       (se_exp1_ready[3]),
    .se_exp1_slot        (se_exp1_slot[35:27]),
    .se_exp1_kind        (se_exp1_kind[7:6]),
    .se_exp1_data        (se_exp1_data[511:384]),
    .pa_pos_valid        (pa_pos_valid[3]),
    .pa_pos_ready        (pa_pos_ready[3]),
    .pa_pos_slot         (pa_pos_slot[35:27]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[3]),
    .pa_pos_rdata        (pa_pos_rdata[511:384]),
    .pa_attr_valid       (pa_attr_valid[3]),
    .pa_attr_ready       (pa_attr_ready[3]),
    .pa_attr_slot        (pa_attr_slot[35:27]),
    .pa_attr_sel         (pa_attr_sel[3]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[3]),
    .pa_attr_rdata       (pa_attr_rdata[511:384]),
    .seq_req_valid       (seq_req_valid[3]),
    .seq_req_seq         (seq_req_seq[3]),
    .seq_req_vtx_count   (seq_req_vtx_count[3]),
    .seq_req_prim_count  (seq_req_prim_count[3]),
    .seq_req_credit      (seq_req_credit[3]),
    .seq_gnt_valid       (seq_gnt_valid[3]),
    .seq_gnt_seq         (seq_gnt_seq[3]),
    .seq_gnt_base        (seq_gnt_base[3]),
    .seq_gnt_count       (seq_gnt_count[3]),
    .seq_err_kind        (seq_err_kind[3])
  );

  export_slice u_slice4 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .se_req_valid        (se_req_valid[4]),
    .se_req_ready        (se_req_ready[4]),
    .se_req_seq          (se_req_seq[39:32]),
    .se_req_vtx_count    (se_req_vtx_count[44:36]),
    .se_req_prim_count   (se_req_prim_count[44:36]),
    .se_gnt_valid        (se_gnt_valid[4]),
    .se_gnt_seq          (se_gnt_seq[39:32]),
    .se_gnt_base         (se_gnt_base[44:36]),
    .se_gnt_count        (se_gnt_count[44:36]),
    .se_exp0_valid       (se_exp0_valid[4]),
    .se_exp0_ready       (se_exp0_ready[4]),
    .se_exp0_slot        (se_exp0_slot[44:36]),
    .se_exp0_kind        (se_exp0_kind[9:8]),
    .se_exp0_data        (se_exp0_data[639:512]),
    .se_exp1_valid       (se_exp1_valid[4]),
    .se_exp1_ready       (se_exp1_ready[4]),
    .se_exp1_slot        (se_exp1_slot[44:36]),
    .se_exp1_kind        (se_exp1_kind[9:8]),
    .se_exp1_data        (se_exp1_data[639:512]),
    .pa_pos_valid        (pa_pos_valid[4]),
    .pa_pos_ready        (pa_pos_ready[4]),
    .pa_pos_slot         (pa_pos_slot[44:36]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[4]),
    .pa_pos_rdata        (pa_pos_rdata[639:512]),
    .pa_attr_valid       (pa_attr_valid[4]),
    .pa_attr_ready       (pa_attr_ready[4]),
    .pa_attr_slot        (pa_attr_slot[44:36]),
    .pa_attr_sel         (pa_attr_sel[4]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[4]),
    .pa_attr_rdata       (pa_attr_rdata[639:512]),
    .seq_req_valid       (seq_req_valid[4]),
    .seq_req_seq         (seq_req_seq[4]),
    .seq_req_vtx_count   (seq_req_vtx_count[4]),
    .seq_req_prim_count  (seq_req_prim_count[4]),
    .seq_req_credit      (seq_req_credit[4]),
    .seq_gnt_valid       (seq_gnt_valid[4]),
    .seq_gnt_seq         (seq_gnt_seq[4]),
    .seq_gnt_base        (seq_gnt_base[4]),
    .seq_gnt_count       (seq_gnt_count[4]),
    .seq_err_kind        (seq_err_kind[4])
  );

  export_slice u_slice5 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .se_req_valid        (se_req_valid[5]),
    .se_req_ready        (se_req_ready[5]),
    .se_req_seq          (se_req_seq[47:40]),
    .se_req_vtx_count    (se_req_vtx_count[53:45]),
    .se_req_prim_count   (se_req_prim_count[53:45]),
    .se_gnt_valid        (se_gnt_valid[5]),
    .se_gnt_seq          (se_gnt_seq[47:40]),
    .se_gnt_base         (se_gnt_base[53:45]),
    .se_gnt_count        (se_gnt_count[53:45]),
    .se_exp0_valid       (se_exp0_valid[5]),
    .se_exp0_ready       (se_exp0_ready[5]),
    .se_exp0_slot        (se_exp0_slot[53:45]),
    .se_exp0_kind        (se_exp0_kind[11:10]),
    .se_exp0_data        (se_exp0_data[767:640]),
    .se_exp1_valid       (se_exp1_valid[5]),
    .se_exp1_ready       (se_exp1_ready[5]),
    .se_exp1_slot        (se_exp1_slot[53:45]),
    .se_exp1_kind        (se_exp1_kind[11:10]),
    .se_exp1_data        (se_exp1_data[767:640]),
    .pa_pos_valid        (pa_pos_valid[5]),
    .pa_pos_ready        (pa_pos_ready[5]),
    .pa_pos_slot         (pa_pos_slot[53:45]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[5]),
    .pa_pos_rdata        (pa_pos_rdata[767:640]),
    .pa_attr_valid       (pa_attr_valid[5]),
    .pa_attr_ready       (pa_attr_ready[5]),
    .pa_attr_slot        (pa_attr_slot[53:45]),
    .pa_attr_sel         (pa_attr_sel[5]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[5]),
    .pa_attr_rdata       (pa_attr_rdata[767:640]),
    .seq_req_valid       (seq_req_valid[5]),
    .seq_req_seq         (seq_req_seq[5]),
    .seq_req_vtx_count   (seq_req_vtx_count[5]),
    .seq_req_prim_count  (seq_req_prim_count[5]),
    .seq_req_credit      (seq_req_credit[5]),
    .seq_gnt_valid       (seq_gnt_valid[5]),
    .seq_gnt_seq         (seq_gnt_seq[5]),
    .seq_gnt_base        (seq_gnt_base[5]),
    .seq_gnt_count       (seq_gnt_count[5]),
    .seq_err_kind        (seq_err_kind[5])
  );

  export_slice u_slice6 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .se_req_valid        (se_req_valid[6]),
    .se_req_ready        (se_req_ready[6]),
    .se_req_seq          (se_req_seq[55:48]),
    .se_req_vtx_count    (se_req_vtx_count[62:54]),
    .se_req_prim_count   (se_req_prim_count[62:54]),
    .se_gnt_valid        (se_gnt_valid[6]),
    .se_gnt_seq          (se_gnt_seq[55:48]),
    .se_gnt_base         (se_gnt_base[62:54]),
    .se_gnt_count        (se_gnt_count[62:54]),
    .se_exp0_valid       (se_exp0_valid[6]),
    .se_exp0_ready       (se_exp0_ready[6]),
    .se_exp0_slot        (se_exp0_slot[62:54]),
    .se_exp0_kind        (se_exp0_kind[13:12]),
    .se_exp0_data        (se_exp0_data[895:768]),
    .se_exp1_valid       (se_exp1_valid[6]),
    .se_exp1_ready       (se_exp1_ready[6]),
    .se_exp1_slot        (se_exp1_slot[62:54]),
    .se_exp1_kind        (se_exp1_kind[13:12]),
    .se_exp1_data        (se_exp1_data[895:768]),
    .pa_pos_valid        (pa_pos_valid[6]),
    .pa_pos_ready        (pa_pos_ready[6]),
    .pa_pos_slot         (pa_pos_slot[62:54]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[6]),
    .pa_pos_rdata        (pa_pos_rdata[895:768]),
    .pa_attr_valid       (pa_attr_valid[6]),
    .pa_attr_ready       (pa_attr_ready[6]),
    .pa_attr_slot        (pa_attr_slot[62:54]),
    .pa_attr_sel         (pa_attr_sel[6]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[6]),
    .pa_attr_rdata       (pa_attr_rdata[895:768]),
    .seq_req_valid       (seq_req_valid[6]),
    .seq_req_seq         (seq_req_seq[6]),
    .seq_req_vtx_count   (seq_req_vtx_count[6]),
    .seq_req_prim_count  (seq_req_prim_count[6]),
    .seq_req_credit      (seq_req_credit[6]),
    .seq_gnt_valid       (seq_gnt_valid[6]),
    .seq_gnt_seq         (seq_gnt_seq[6]),
    .seq_gnt_base        (seq_gnt_base[6]),
    .seq_gnt_count       (seq_gnt_count[6]),
    .seq_err_kind        (seq_err_kind[6])
  );

  export_slice u_slice7 (
    .core_clk            (core_clk),
    .core_rst_n          (slice_rst_n[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .se_req_valid        (se_req_valid[7]),
    .se_req_ready        (se_req_ready[7]),
    .se_req_seq          (se_req_seq[63:56]),
    .se_req_vtx_count    (se_req_vtx_count[71:63]),
    .se_req_prim_count   (se_req_prim_count[71:63]),
    .se_gnt_valid        (se_gnt_valid[7]),
    .se_gnt_seq          (se_gnt_seq[63:56]),
    .se_gnt_base         (se_gnt_base[71:63]),
    .se_gnt_count        (se_gnt_count[71:63]),
    .se_exp0_valid       (se_exp0_valid[7]),
    .se_exp0_ready       (se_exp0_ready[7]),
    .se_exp0_slot        (se_exp0_slot[71:63]),
    .se_exp0_kind        (se_exp0_kind[15:14]),
    .se_exp0_data        (se_exp0_data[1023:896]),
    .se_exp1_valid       (se_exp1_valid[7]),
    .se_exp1_ready       (se_exp1_ready[7]),
    .se_exp1_slot        (se_exp1_slot[71:63]),
    .se_exp1_kind        (se_exp1_kind[15:14]),
    .se_exp1_data        (se_exp1_data[1023:896]),
    .pa_pos_valid        (pa_pos_valid[7]),
    .pa_pos_ready        (pa_pos_ready[7]),
    .pa_pos_slot         (pa_pos_slot[71:63]),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid[7]),
    .pa_pos_rdata        (pa_pos_rdata[1023:896]),
    .pa_attr_valid       (pa_attr_valid[7]),
    .pa_attr_ready       (pa_attr_ready[7]),
    .pa_attr_slot        (pa_attr_slot[71:63]),
    .pa_attr_sel         (pa_attr_sel[7]),
    .pa_attr_rdata_valid (pa_attr_rdata_valid[7]),
    .pa_attr_rdata       (pa_attr_rdata[1023:896]),
    .seq_req_valid       (seq_req_valid[7]),
    .seq_req_seq         (seq_req_seq[7]),
    .seq_req_vtx_count   (seq_req_vtx_count[7]),
    .seq_req_prim_count  (seq_req_prim_count[7]),
    .seq_req_credit      (seq_req_credit[7]),
    .seq_gnt_valid       (seq_gnt_valid[7]),
    .seq_gnt_seq         (seq_gnt_seq[7]),
    .seq_gnt_base        (seq_gnt_base[7]),
    .seq_gnt_count       (seq_gnt_count[7]),
    .seq_err_kind        (seq_err_kind[7])
  );
  // The top's own chains are stitched in layout.
  assign scan_out[TOP_CHAINS-1:2*ENGINES] = '0;

  // ---------------------------------------------------------------------------
  // Head buffers
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < ENGINES; e++) begin : g_head
    head_buffer u_head (
      .clk               (core_clk),
      .rst_n             (core_rst_sync_n),
      .scan_en           (scan_en),
      .req_valid         (seq_req_valid[e]),
      .req_seq           (seq_req_seq[e]),
      .req_vtx_count     (seq_req_vtx_count[e]),
      .req_prim_count    (seq_req_prim_count[e]),
      .req_credit        (seq_req_credit[e]),
      .pop               (pop[e]),
      .head_valid        (head_valid[e]),
      .head_seq          (head_seq[e]),
      .head_count        (head_count[e]),
      .head_record_count (head_record_count[e]),
      .head_over         (head_over[e]),
      .head_prim_count   (head_prim_count[e]),
      .second_valid      (second_valid[e]),
      .second_seq        (second_seq[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Grant sequencer and grant-order list
  // ---------------------------------------------------------------------------
  grant_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .grant_enable       (core_grant_enable),
    .engine_hold        (core_engine_hold),
    .head_valid         (head_valid),
    .head_seq           (head_seq),
    .head_count         (head_count),
    .head_record_count  (head_record_count),
    .head_over          (head_over),
    .head_prim_count    (head_prim_count),
    .second_valid       (second_valid),
    .second_seq         (second_seq),
    .pop                (pop),
    .gnt_valid          (seq_gnt_valid),
    .gnt_seq            (seq_gnt_seq),
    .gnt_base           (seq_gnt_base),
    .gnt_count          (seq_gnt_count),
    .list_full          (list_full),
    .record_push        (record_push),
    .record_engine      (record_engine),
    .record_seq         (record_seq),
    .record_base        (record_base),
    .record_vtx_count   (record_vtx_count),
    .record_prim_count  (record_prim_count),
    .rel_valid          (pd_rel_valid),
    .rel_ready          (pd_rel_ready),
    .rel_engine         (pd_rel_engine),
    .rel_count          (pd_rel_count),
    .next_seq           (next_seq),
    .grant_total        (grant_total),
    .count_over_event   (count_over_event),
    .release_over_event (release_over_event)
  );

  grant_order_list u_order_list (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .push            (record_push),
    .push_engine     (record_engine),
    .push_seq        (record_seq),
    .push_base       (record_base),
    .push_vtx_count  (record_vtx_count),
    .push_prim_count (record_prim_count),
    .full            (list_full),
    .count           (list_count),
    .out_valid       (pd_gol_valid),
    .out_ready       (pd_gol_ready),
    .out_engine      (pd_gol_engine),
    .out_seq         (pd_gol_seq),
    .out_base        (pd_gol_base),
    .out_vtx_count   (pd_gol_vtx_count),
    .out_prim_count  (pd_gol_prim_count)
  );

  // ---------------------------------------------------------------------------
  // Export kind errors
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      kind_error     <= '0;
      bad_kind_event <= 1'b0;
    end
    else begin
      kind_error     <= seq_err_kind;
      bad_kind_event <= |kind_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock crossings
  // ---------------------------------------------------------------------------
  control_crossing u_control_crossing (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .fab_grant_enable  (fab_grant_enable),
    .fab_engine_hold   (fab_engine_hold),
    .fab_ctrl_write    (fab_ctrl_write),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_grant_enable (core_grant_enable),
    .core_engine_hold  (core_engine_hold),
    .core_active       (core_active)
  );

  status_crossing u_status_crossing (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_reset_pin_n (core_rst_n),
    .core_active      (core_active),
    .core_next_seq    (next_seq),
    .core_list_count  (list_count),
    .core_grant_total (grant_total),
    .core_error_event ({bad_kind_event, release_over_event, count_over_event}),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .fab_core_active  (fab_core_active),
    .fab_next_seq     (fab_next_seq),
    .fab_list_count   (fab_list_count),
    .fab_grant_total  (fab_grant_total),
    .fab_error_set    (fab_error_set)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  register_file u_registers (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .grant_enable       (fab_grant_enable),
    .engine_hold        (fab_engine_hold),
    .ctrl_write         (fab_ctrl_write),
    .core_active        (fab_core_active),
    .status_next_seq    (fab_next_seq),
    .status_list_count  (fab_list_count),
    .status_grant_total (fab_grant_total),
    .error_set          (fab_error_set)
  );

  // zero wait states, never an error
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Every access is a word, and the top's scan inputs reach flops only after
  // stitching.
  assign unused_inputs = ^{ahb_hsize, scan_in[TOP_CHAINS-1:2*ENGINES]};

endmodule
