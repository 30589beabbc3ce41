// ==============================================================================
// reset_x_unit_tb.sv: control outputs of the top after reset
// ==============================================================================
`timescale 1ns/1ps

module reset_x_unit_tb;
  import export_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 40;

  logic                          core_clk   = 1'b0;
  logic                          core_rst_n = 1'b0;
  logic                          fab_clk    = 1'b0;
  logic                          fab_rst_n  = 1'b0;
  logic                          scan_en    = 1'b0;
  logic [TOP_CHAINS-1:0]         scan_in    = 'x;
  logic [TOP_CHAINS-1:0]         scan_out;

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------
  // Every valid is low and every data input unknown, so that no data reaches
  // a control output.
  logic [ENGINES-1:0]            se_req_valid      = '0;
  logic [ENGINES-1:0]            se_req_ready;
  logic [ENGINES*SEQ_W-1:0]      se_req_seq        = 'x;
  logic [ENGINES*COUNT_W-1:0]    se_req_vtx_count  = 'x;
  logic [ENGINES*COUNT_W-1:0]    se_req_prim_count = 'x;
  logic [ENGINES-1:0]            se_gnt_valid;
  logic [ENGINES*SEQ_W-1:0]      se_gnt_seq;
  logic [ENGINES*SLOT_W-1:0]     se_gnt_base;
  logic [ENGINES*COUNT_W-1:0]    se_gnt_count;
  logic [ENGINES-1:0]            se_exp0_valid     = '0;
  logic [ENGINES-1:0]            se_exp0_ready;
  logic [ENGINES*SLOT_W-1:0]     se_exp0_slot      = 'x;
  logic [ENGINES*KIND_W-1:0]     se_exp0_kind      = 'x;
  logic [ENGINES*DATA_W-1:0]     se_exp0_data      = 'x;
  logic [ENGINES-1:0]            se_exp1_valid     = '0;
  logic [ENGINES-1:0]            se_exp1_ready;
  logic [ENGINES*SLOT_W-1:0]     se_exp1_slot      = 'x;
  logic [ENGINES*KIND_W-1:0]     se_exp1_kind      = 'x;
  logic [ENGINES*DATA_W-1:0]     se_exp1_data      = 'x;
  logic [ENGINES-1:0]            pa_pos_valid      = '0;
  logic [ENGINES-1:0]            pa_pos_ready;
  logic [ENGINES*SLOT_W-1:0]     pa_pos_slot       = 'x;
  logic [ENGINES-1:0]            pa_pos_rdata_valid;
  logic [ENGINES*DATA_W-1:0]     pa_pos_rdata;
  logic [ENGINES-1:0]            pa_attr_valid     = '0;
  logic [ENGINES-1:0]            pa_attr_ready;
  logic [ENGINES*SLOT_W-1:0]     pa_attr_slot      = 'x;
  logic [ENGINES-1:0]            pa_attr_sel       = 'x;
  logic [ENGINES-1:0]            pa_attr_rdata_valid;
  logic [ENGINES*DATA_W-1:0]     pa_attr_rdata;
  logic                          pd_gol_valid;
  logic                          pd_gol_ready      = 1'b0;
  logic [ENGINE_W-1:0]           pd_gol_engine;
  logic [SEQ_W-1:0]              pd_gol_seq;
  logic [SLOT_W-1:0]             pd_gol_base;
  logic [COUNT_W-1:0]            pd_gol_vtx_count;
  logic [COUNT_W-1:0]            pd_gol_prim_count;
  logic                          pd_rel_valid      = 1'b0;
  logic                          pd_rel_ready;
  logic [ENGINE_W-1:0]           pd_rel_engine     = 'x;
  logic [RELEASE_W-1:0]          pd_rel_count      = 'x;
  logic                          ahb_hsel          = 1'b0;
  logic [11:0]                   ahb_haddr         = 'x;
  logic [1:0]                    ahb_htrans        = 2'd0;
  logic                          ahb_hwrite        = 'x;
  logic [2:0]                    ahb_hsize         = 'x;
  logic [31:0]                   ahb_hwdata        = 'x;
  logic                          ahb_hready        = 1'b1;
  logic                          ahb_hreadyout;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hresp;

  export_unit dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  always #0.588 core_clk = ~core_clk;
  always #1.000 fab_clk  = ~fab_clk;

  // The pin is sampled low at edge A = 1. The slices take their reset state at
  // edge A+3, so the core outputs are watched from edge 4 on.
  int unsigned core_edges = 0;
  int unsigned fab_edges  = 0;
  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge fab_clk)  fab_edges  <= fab_edges + 1;

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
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
    if (core_edges >= 4) begin
      watch("se_req_ready",        !$isunknown(se_req_ready));
      watch("se_gnt_valid",        !$isunknown(se_gnt_valid));
      watch("se_exp0_ready",       !$isunknown(se_exp0_ready));
      watch("se_exp1_ready",       !$isunknown(se_exp1_ready));
      watch("pa_pos_ready",        !$isunknown(pa_pos_ready));
      watch("pa_pos_rdata_valid",  !$isunknown(pa_pos_rdata_valid));
      watch("pa_attr_ready",       !$isunknown(pa_attr_ready));
      watch("pa_attr_rdata_valid", !$isunknown(pa_attr_rdata_valid));
      watch("pd_gol_valid",        !$isunknown(pd_gol_valid));
      watch("pd_rel_ready",        !$isunknown(pd_rel_ready));
      watch("scan_out",            !$isunknown(scan_out));
    end

  always @(negedge fab_clk)
    if (fab_edges >= 1) begin
      watch("ahb_hreadyout", !$isunknown(ahb_hreadyout));
      watch("ahb_hresp",     !$isunknown(ahb_hresp));
    end

endmodule
