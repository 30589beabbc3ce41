// ==============================================================================
// reset_x_slice_tb.sv: control outputs of the slice after reset
// ==============================================================================
`timescale 1ns/1ps

module reset_x_slice_tb;
  import export_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 40;

  logic                    core_clk   = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    scan_en    = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in    = 'x;
  logic [SLICE_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------
  logic                    se_req_valid       = 1'b0;
  logic                    se_req_ready;
  logic [SEQ_W-1:0]        se_req_seq         = 'x;
  logic [COUNT_W-1:0]      se_req_vtx_count   = 'x;
  logic [COUNT_W-1:0]      se_req_prim_count  = 'x;
  logic                    se_gnt_valid;
  logic [SEQ_W-1:0]        se_gnt_seq;
  logic [SLOT_W-1:0]       se_gnt_base;
  logic [COUNT_W-1:0]      se_gnt_count;
  logic                    se_exp0_valid      = 1'b0;
  logic                    se_exp0_ready;
  logic [SLOT_W-1:0]       se_exp0_slot       = 'x;
  logic [KIND_W-1:0]       se_exp0_kind       = 'x;
  logic [DATA_W-1:0]       se_exp0_data       = 'x;
  logic                    se_exp1_valid      = 1'b0;
  logic                    se_exp1_ready;
  logic [SLOT_W-1:0]       se_exp1_slot       = 'x;
  logic [KIND_W-1:0]       se_exp1_kind       = 'x;
  logic [DATA_W-1:0]       se_exp1_data       = 'x;
  logic                    pa_pos_valid       = 1'b0;
  logic                    pa_pos_ready;
  logic [SLOT_W-1:0]       pa_pos_slot        = 'x;
  logic                    pa_pos_rdata_valid;
  logic [DATA_W-1:0]       pa_pos_rdata;
  logic                    pa_attr_valid      = 1'b0;
  logic                    pa_attr_ready;
  logic [SLOT_W-1:0]       pa_attr_slot       = 'x;
  logic                    pa_attr_sel        = 'x;
  logic                    pa_attr_rdata_valid;
  logic [DATA_W-1:0]       pa_attr_rdata;
  logic                    seq_req_valid;
  logic [SEQ_W-1:0]        seq_req_seq;
  logic [COUNT_W-1:0]      seq_req_vtx_count;
  logic [COUNT_W-1:0]      seq_req_prim_count;
  logic                    seq_req_credit     = 1'b0;
  logic                    seq_gnt_valid      = 1'b0;
  logic [SEQ_W-1:0]        seq_gnt_seq        = 'x;
  logic [SLOT_W-1:0]       seq_gnt_base       = 'x;
  logic [COUNT_W-1:0]      seq_gnt_count      = 'x;
  logic                    seq_err_kind;

  export_slice dut (.*);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  // The slice's reset port is synchronous, so its outputs are watched from the
  // first edge that samples it low.
  always #0.588 core_clk = ~core_clk;

  int unsigned core_edges = 0;
  always @(posedge core_clk) core_edges <= core_edges + 1;

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);
    foreach (samples[name])
      $display("item %s %0d %0d", name, unknown[name], samples[name]);
    $display("end %0d", samples.num());
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------
  int unsigned samples [string];
  int unsigned unknown [string];

  function automatic void watch(string name, logic known);
    samples[name] = samples.exists(name) ? samples[name] + 1 : 1;
    unknown[name] = (unknown.exists(name) ? unknown[name] : 0) + (known ? 0 : 1);
  endfunction

  always @(negedge core_clk)
    if (core_edges >= 1) begin
      watch("se_req_ready",        !$isunknown(se_req_ready));
      watch("se_gnt_valid",        !$isunknown(se_gnt_valid));
      watch("se_exp0_ready",       !$isunknown(se_exp0_ready));
      watch("se_exp1_ready",       !$isunknown(se_exp1_ready));
      watch("pa_pos_ready",        !$isunknown(pa_pos_ready));
      watch("pa_pos_rdata_valid",  !$isunknown(pa_pos_rdata_valid));
      watch("pa_attr_ready",       !$isunknown(pa_attr_ready));
      watch("pa_attr_rdata_valid", !$isunknown(pa_attr_rdata_valid));
      watch("seq_req_valid",       !$isunknown(seq_req_valid));
      watch("seq_err_kind",        !$isunknown(seq_err_kind));
      watch("scan_out",            !$isunknown(scan_out));
    end

endmodule
