// ---------------------------------------------------------------------------
// export_unit_tb.sv : self-checking testbench of the export unit
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module export_unit_tb;

  import export_pkg::*;
  import export_ref_pkg::*;
  import export_agent_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR  = 12'h008;
  localparam logic [11:0] ADDR_GRANTS = 12'h00C;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK   = 32'h0000_FF01;
  localparam logic [31:0] STATUS_MASK = 32'h003F_FF01;

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit                           core_clk = 1'b0;
  bit                           fab_clk  = 1'b0;
  logic                         core_rst_n;
  logic                         fab_rst_n;
  logic                         scan_en;
  logic [TOP_CHAINS-1:0]        scan_in;
  logic [TOP_CHAINS-1:0]        scan_out;

  logic [ENGINES-1:0]           se_req_valid;
  logic [ENGINES-1:0]           se_req_ready;
  logic [ENGINES*SEQ_W-1:0]     se_req_seq;
  logic [ENGINES*COUNT_W-1:0]   se_req_vtx_count;
  logic [ENGINES*COUNT_W-1:0]   se_req_prim_count;
  logic [ENGINES-1:0]           se_gnt_valid;
  logic [ENGINES*SEQ_W-1:0]     se_gnt_seq;
  logic [ENGINES*SLOT_W-1:0]    se_gnt_base;
  logic [ENGINES*COUNT_W-1:0]   se_gnt_count;
  logic [ENGINES-1:0]           se_exp0_valid;
  logic [ENGINES-1:0]           se_exp0_ready;
  logic [ENGINES*SLOT_W-1:0]    se_exp0_slot;
  logic [ENGINES*KIND_W-1:0]    se_exp0_kind;
  logic [ENGINES*DATA_W-1:0]    se_exp0_data;
  logic [ENGINES-1:0]           se_exp1_valid;
  logic [ENGINES-1:0]           se_exp1_ready;
  logic [ENGINES*SLOT_W-1:0]    se_exp1_slot;
  logic [ENGINES*KIND_W-1:0]    se_exp1_kind;
  logic [ENGINES*DATA_W-1:0]    se_exp1_data;

  logic [ENGINES-1:0]           pa_pos_valid;
  logic [ENGINES-1:0]           pa_pos_ready;
  logic [ENGINES*SLOT_W-1:0]    pa_pos_slot;
  logic [ENGINES-1:0]           pa_pos_rdata_valid;
  logic [ENGINES*DATA_W-1:0]    pa_pos_rdata;
  logic [ENGINES-1:0]           pa_attr_valid;
  logic [ENGINES-1:0]           pa_attr_ready;
  logic [ENGINES*SLOT_W-1:0]    pa_attr_slot;
  logic [ENGINES-1:0]           pa_attr_sel;
  logic [ENGINES-1:0]           pa_attr_rdata_valid;
  logic [ENGINES*DATA_W-1:0]    pa_attr_rdata;

  logic                         pd_gol_valid;
  logic                         pd_gol_ready;
  logic [ENGINE_W-1:0]          pd_gol_engine;
  logic [SEQ_W-1:0]             pd_gol_seq;
  logic [SLOT_W-1:0]            pd_gol_base;
  logic [COUNT_W-1:0]           pd_gol_vtx_count;
  logic [COUNT_W-1:0]           pd_gol_prim_count;
  logic                         pd_rel_valid;
  logic                         pd_rel_ready;
  logic [ENGINE_W-1:0]          pd_rel_engine;
  logic [RELEASE_W-1:0]         pd_rel_count;

  logic                         ahb_hsel;
  logic [11:0]                  ahb_haddr;
  logic [1:0]                   ahb_htrans;
  logic                         ahb_hwrite;
  logic [2:0]                   ahb_hsize;
  logic [31:0]                  ahb_hwdata;
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic [31:0]                  ahb_hrdata;
  logic                         ahb_hresp;

  export_unit dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .se_req_valid        (se_req_valid),
    .se_req_ready        (se_req_ready),
    .se_req_seq          (se_req_seq),
    .se_req_vtx_count    (se_req_vtx_count),
    .se_req_prim_count   (se_req_prim_count),
    .se_gnt_valid        (se_gnt_valid),
    .se_gnt_seq          (se_gnt_seq),
    .se_gnt_base         (se_gnt_base),
    .se_gnt_count        (se_gnt_count),
    .se_exp0_valid       (se_exp0_valid),
    .se_exp0_ready       (se_exp0_ready),
    .se_exp0_slot        (se_exp0_slot),
    .se_exp0_kind        (se_exp0_kind),
    .se_exp0_data        (se_exp0_data),
    .se_exp1_valid       (se_exp1_valid),
    .se_exp1_ready       (se_exp1_ready),
    .se_exp1_slot        (se_exp1_slot),
    .se_exp1_kind        (se_exp1_kind),
    .se_exp1_data        (se_exp1_data),
    .pa_pos_valid        (pa_pos_valid),
    .pa_pos_ready        (pa_pos_ready),
    .pa_pos_slot         (pa_pos_slot),
    .pa_pos_rdata_valid  (pa_pos_rdata_valid),
    .pa_pos_rdata        (pa_pos_rdata),
    .pa_attr_valid       (pa_attr_valid),
    .pa_attr_ready       (pa_attr_ready),
    .pa_attr_slot        (pa_attr_slot),
    .pa_attr_sel         (pa_attr_sel),
    .pa_attr_rdata_valid (pa_attr_rdata_valid),
    .pa_attr_rdata       (pa_attr_rdata),
    .pd_gol_valid        (pd_gol_valid),
    .pd_gol_ready        (pd_gol_ready),
    .pd_gol_engine       (pd_gol_engine),
    .pd_gol_seq          (pd_gol_seq),
    .pd_gol_base         (pd_gol_base),
    .pd_gol_vtx_count    (pd_gol_vtx_count),
    .pd_gol_prim_count   (pd_gol_prim_count),
    .pd_rel_valid        (pd_rel_valid),
    .pd_rel_ready        (pd_rel_ready),
    .pd_rel_engine       (pd_rel_engine),
    .pd_rel_count        (pd_rel_count),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp)
  );

  // ==========================================================================
  // Options and clocks
  // ==========================================================================

  string  test_name;
  int     seed;
  int     next_request_seq = 0;
  bit     rev_b0 = 1'b0;
  real    core_period_ns;

  // the fabric clock starts at an odd offset so its edges drift across the core's
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real FAB_PHASE_NS  = 0.737;

  initial begin
    string revision;
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rev_b0 = $value$plusargs("rev=%s", revision) && revision == "b0";
  end

  initial begin
    real core_start_ns;
    if (!$value$plusargs("core_start_ns=%f", core_start_ns))
      core_start_ns = 0.1;
    #(core_start_ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // +fab_start_ns holds the fabric clock, as while a fabric PLL locks
  initial begin
    real fab_start_ns;
    if (!$value$plusargs("fab_start_ns=%f", fab_start_ns))
      fab_start_ns = FAB_PHASE_NS;
    #(fab_start_ns);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Model and agents
  // ==========================================================================

  export_ref_model            model;
  random_source               random;
  shader_engine_agent         engines    [ENGINES];
  primitive_assembly_agent    assemblers [ENGINES];
  primitive_distributor_agent distributor;
  bit                         agents_built = 1'b0;

  initial begin
    #(0.01);
    random = new(longint'(seed));
    model  = new(rev_b0);
    for (int e = 0; e < ENGINES; e++) begin
      engines[e]    = new(e, random, rev_b0);
      assemblers[e] = new(e, random);
      assemblers[e].model = model;
    end
    distributor = new(random);
    for (int e = 0; e < ENGINES; e++)
      distributor.engines[e] = engines[e];
    agents_built = 1'b1;
  end

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  // Edge A is the first core edge that samples the pin low, and edge B the
  // first that samples it high again.
  int  edge_count = 0;
  int  fall_edge = 0;
  int  rise_edge = 0;
  int  first_fall_edge = -1;
  bit  pin_low = 1'b0;
  real fall_time = 0.0;
  real rise_time = 0.0;

  function automatic bit top_in_reset(int n);
    return first_fall_edge >= 0 && n >= fall_edge + 3 && (pin_low || n <= rise_edge + 2);
  endfunction

  function automatic bit slice_in_reset(int n);
    return first_fall_edge >= 0 && n >= fall_edge + 4 && (pin_low || n <= rise_edge + 3);
  endfunction

  function automatic bit judge_top(int n);
    return first_fall_edge >= 0 && n >= first_fall_edge + 3;
  endfunction

  function automatic bit judge_slice(int n);
    return first_fall_edge >= 0 && n >= first_fall_edge + 4;
  endfunction

  // ==========================================================================
  // Drive, on the falling core edge
  // ==========================================================================

  always @(negedge core_clk) begin
    if (agents_built) begin
      bit ready_now     [2];
      int current_slot  [2];
      int current_kind  [2];
      bit current_valid [2];

      for (int e = 0; e < ENGINES; e++) begin
        ready_now[0] = se_exp0_ready[e] === 1'b1;
        ready_now[1] = se_exp1_ready[e] === 1'b1;
        engines[e].drive(ready_now);

        se_req_valid[e]                          = engines[e].req_valid;
        se_req_seq[e*SEQ_W +: SEQ_W]             = engines[e].req_current.seq;
        se_req_vtx_count[e*COUNT_W +: COUNT_W]   = engines[e].req_current.vtx_count;
        se_req_prim_count[e*COUNT_W +: COUNT_W]  = engines[e].req_current.prim_count;

        se_exp0_valid[e]                         = engines[e].exp_valid[0];
        se_exp0_slot[e*SLOT_W +: SLOT_W]         = SLOT_W'(engines[e].exp_slot[0]);
        se_exp0_kind[e*KIND_W +: KIND_W]         = KIND_W'(engines[e].exp_kind[0]);
        se_exp0_data[e*DATA_W +: DATA_W]         = engines[e].exp_data[0];
        se_exp1_valid[e]                         = engines[e].exp_valid[1];
        se_exp1_slot[e*SLOT_W +: SLOT_W]         = SLOT_W'(engines[e].exp_slot[1]);
        se_exp1_kind[e*KIND_W +: KIND_W]         = KIND_W'(engines[e].exp_kind[1]);
        se_exp1_data[e*DATA_W +: DATA_W]         = engines[e].exp_data[1];

        for (int p = 0; p < 2; p++) begin
          current_slot[p]  = engines[e].exp_slot[p];
          current_kind[p]  = engines[e].exp_kind[p];
          current_valid[p] = engines[e].exp_valid[p];
        end

        // a grant on the pins now is taken at the coming edge
        if (se_gnt_valid[e] === 1'b1)
          assemblers[e].note_grant(int'(se_gnt_base[e*SLOT_W +: SLOT_W]), int'(se_gnt_count[e*COUNT_W +: COUNT_W]),
                                   edge_count + 1);
        assemblers[e].drive(edge_count + 1, current_slot, current_kind, current_valid);

        pa_pos_valid[e]                          = assemblers[e].pos_valid;
        pa_pos_slot[e*SLOT_W +: SLOT_W]          = SLOT_W'(assemblers[e].pos_slot);
        pa_attr_valid[e]                         = assemblers[e].attr_valid;
        pa_attr_slot[e*SLOT_W +: SLOT_W]         = SLOT_W'(assemblers[e].attr_slot);
        pa_attr_sel[e]                           = assemblers[e].attr_sel[0];
      end

      distributor.drive();
      pd_gol_ready  = distributor.gol_ready;
      pd_rel_valid  = distributor.rel_valid;
      pd_rel_engine = ENGINE_W'(distributor.rel_engine);
      pd_rel_count  = RELEASE_W'(distributor.rel_count);
    end
  end

  // ==========================================================================
  // Request order per engine
  // ==========================================================================

  // A taken request must be 1 to 127 numbers past the engine's previous one
  // while that one waits for its grant. An engine with nothing waiting may go
  // on from any number, because it can sit idle for any count of grants. A
  // run that breaks the rule on purpose names the request it expects flagged.
  int  order_last    [ENGINES] = '{default: -1};
  int  order_waiting [ENGINES] = '{default: 0};
  int  order_expected_engine = -1;
  int  order_expected_seq = -1;
  int  order_flagged = 0;

  function automatic void check_request_order(int engine, int seq, int n);
    int  step  = (seq - order_last[engine] + 256) % 256;
    bit  later = order_waiting[engine] == 0 || (step >= 1 && step < 128);

    request_order : assert (later)
      else begin
        order_flagged++;
        if (engine == order_expected_engine && seq == order_expected_seq)
          $display("request order: engine %0d sequence %0d after %0d flagged at edge %0d", engine, seq,
                   order_last[engine], n);
        else
          model.fail($sformatf("engine %0d request of sequence %0d taken after sequence %0d, edge %0d", engine, seq,
                               order_last[engine], n));
      end
    order_last[engine] = seq;
    order_waiting[engine]++;
  endfunction

  // ==========================================================================
  // Check, on the rising core edge
  // ==========================================================================

  // export rate window and grant bursts
  int  first_export_edge = -1;
  int  window_exports [ENGINES] = '{default: 0};
  int  burst_engine = -1;
  int  burst_grants = 0;
  int  burst_first_edge = 0;
  int  burst_last_edge = 0;

  // requests not taken, and releases that meet a grant at the credit
  bit       request_open [ENGINES] = '{default: 1'b0};
  request_t request_held [ENGINES];
  int       release_edge [ENGINES] = '{default: -10};
  int       release_due  [$];
  int       release_from [$];
  int       release_size [$];
  int       release_meets = 0;
  int       release_armed = -1;

  // last edges at which each sequence number was taken and granted at the pins
  int       request_edge [256] = '{default: -1};
  int       grant_edge   [256] = '{default: -1};

  always @(posedge core_clk) begin
    if (agents_built) begin
      edge_count++;
      check_reset_pins();
      check_readies();
      check_slices();
      check_top();

      // everything taken up to here is lost to the reset
      if (first_fall_edge >= 0 && edge_count == fall_edge + 3) begin
        model.reset_core();
        model.drop_reads_from(edge_count + 1);
        release_due.delete();
        release_from.delete();
        release_size.delete();
        for (int e = 0; e < ENGINES; e++) begin
          engines[e].reset();
          assemblers[e].reset();
        end
        distributor.reset();
        next_request_seq = 0;
      end
    end
  end

  function automatic void check_reset_pins();
    if (core_rst_n !== 1'b1 && !pin_low) begin
      pin_low   = 1'b1;
      fall_edge = edge_count;
      fall_time = $realtime;
      if (first_fall_edge < 0)
        first_fall_edge = edge_count;
    end else if (core_rst_n === 1'b1 && pin_low) begin
      pin_low   = 1'b0;
      rise_edge = edge_count;
      rise_time = $realtime;
    end
  endfunction

  function automatic void check_readies();
    int n = edge_count;

    if (judge_top(n)) begin
      if (top_in_reset(n)) begin
        if (pd_rel_ready !== 1'b0)
          model.fail($sformatf("pd_rel_ready is %b at edge %0d, in reset (fall at %0d)", pd_rel_ready, n, fall_edge));
        if (pd_gol_valid !== 1'b0)
          model.fail($sformatf("pd_gol_valid is %b at edge %0d, in reset", pd_gol_valid, n));
      end else if (pd_rel_ready !== 1'b1) begin
        model.fail($sformatf("pd_rel_ready is %b at edge %0d, out of reset", pd_rel_ready, n));
      end
      if (pd_gol_valid === 1'bx)
        model.fail($sformatf("pd_gol_valid unknown at edge %0d", n));
    end

    if (judge_slice(n)) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (slice_in_reset(n)) begin
          if ({se_req_ready[e], se_exp0_ready[e], se_exp1_ready[e], pa_pos_ready[e], pa_attr_ready[e]} !== 5'b0)
            model.fail($sformatf("engine %0d ready high in reset at edge %0d: req %b exp %b%b pos %b attr %b",
                                 e, n, se_req_ready[e], se_exp0_ready[e], se_exp1_ready[e],
                                 pa_pos_ready[e], pa_attr_ready[e]));
        end else begin
          if (pa_pos_ready[e] !== 1'b1 || pa_attr_ready[e] !== 1'b1)
            model.fail($sformatf("engine %0d read ready low out of reset at edge %0d", e, n));
          // every queue is empty in the first cycle out of reset
          if (rise_edge > fall_edge && n == rise_edge + 4 &&
              {se_req_ready[e], se_exp0_ready[e], se_exp1_ready[e]} !== 3'b111)
            model.fail($sformatf("engine %0d request or export ready low at edge %0d, first cycle after reset", e, n));
        end
        if ($isunknown({se_req_ready[e], se_exp0_ready[e], se_exp1_ready[e], se_gnt_valid[e],
                        pa_pos_rdata_valid[e], pa_attr_rdata_valid[e]}))
          model.fail($sformatf("engine %0d control output unknown at edge %0d", e, n));
      end
    end
  endfunction

  function automatic void check_slices();
    int n = edge_count;
    int grants_now = 0;

    if (!judge_slice(n))
      return;

    while (release_due.size() > 0 && release_due[0] <= n) begin
      void'(release_due.pop_front());
      model.meeting[release_from.pop_front()] = release_size.pop_front();
    end

    for (int e = 0; e < ENGINES; e++) begin
      bit         ready [2];
      bit         valid [2];
      int         slot  [2];
      int         kind  [2];
      bit [127:0] data  [2];
      bit         in_reset = slice_in_reset(n);

      ready[0] = se_exp0_ready[e] === 1'b1;
      ready[1] = se_exp1_ready[e] === 1'b1;
      valid[0] = se_exp0_valid[e] === 1'b1;
      valid[1] = se_exp1_valid[e] === 1'b1;
      slot[0]  = int'(se_exp0_slot[e*SLOT_W +: SLOT_W]);
      slot[1]  = int'(se_exp1_slot[e*SLOT_W +: SLOT_W]);
      kind[0]  = int'(se_exp0_kind[e*KIND_W +: KIND_W]);
      kind[1]  = int'(se_exp1_kind[e*KIND_W +: KIND_W]);
      data[0]  = se_exp0_data[e*DATA_W +: DATA_W];
      data[1]  = se_exp1_data[e*DATA_W +: DATA_W];

      // export permission of the engine's revision
      for (int p = 0; p < 2; p++) begin
        if (!rev_b0)
          a0_permission : assert (!valid[p] || ready[p])
            else model.fail($sformatf("engine %0d port %0d valid while ready is low at edge %0d", e, p, n));
        else if (valid[p] && !engines[e].ready_prev[p])
          model.fail($sformatf("engine %0d port %0d valid without ready in the cycle before, edge %0d", e, p, n));
      end

      // exports, then reads of the same edge
      if (!in_reset) begin
        for (int p = 0; p < 2; p++)
          if (valid[p])
            model.take_export(e, slot[p], kind[p], p, data[p]);
        for (int p = 0; p < 2; p++)
          if (valid[p]) begin
            assemblers[e].note_export(slot[p], kind[p], n);
            if (first_export_edge < 0)
              first_export_edge = n;
            if (first_export_edge >= 0 && n >= first_export_edge + 500 && n < first_export_edge + 2500)
              window_exports[e]++;
          end
      end

      model.check_read_data(e, 0, n, pa_pos_rdata_valid[e], pa_pos_rdata[e*DATA_W +: DATA_W]);
      model.check_read_data(e, 1, n, pa_attr_rdata_valid[e], pa_attr_rdata[e*DATA_W +: DATA_W]);
      if (!in_reset && pa_pos_valid[e] && pa_pos_ready[e] === 1'b1)
        model.take_read(e, 0, int'(pa_pos_slot[e*SLOT_W +: SLOT_W]), 0, n);
      if (!in_reset && pa_attr_valid[e] && pa_attr_ready[e] === 1'b1)
        model.take_read(e, 1, int'(pa_attr_slot[e*SLOT_W +: SLOT_W]), 1 + int'(pa_attr_sel[e]), n);
      assemblers[e].sample(pa_pos_valid[e] && pa_pos_ready[e] === 1'b1,
                           pa_attr_valid[e] && pa_attr_ready[e] === 1'b1);

      // requests, held unchanged until taken
      begin
        request_t request = {se_req_seq[e*SEQ_W +: SEQ_W], se_req_vtx_count[e*COUNT_W +: COUNT_W],
                             se_req_prim_count[e*COUNT_W +: COUNT_W]};
        if (request_open[e] && !in_reset && (se_req_valid[e] !== 1'b1 || request !== request_held[e]))
          model.fail($sformatf("engine %0d request of sequence %0d dropped or changed before it was taken, edge %0d",
                               e, request_held[e].seq, n));
        request_open[e] = !in_reset && se_req_valid[e] === 1'b1 && se_req_ready[e] !== 1'b1;
        request_held[e] = request;
      end
      if (se_req_valid[e] && se_req_ready[e] === 1'b1 && !in_reset) begin
        check_request_order(e, int'(se_req_seq[e*SEQ_W +: SEQ_W]), n);
        model.take_request(e, engines[e].req_current);
        request_edge[int'(se_req_seq[e*SEQ_W +: SEQ_W])] = n;
      end
      if (in_reset)
        order_waiting[e] = 0;
      engines[e].sample(ready, se_req_valid[e] && se_req_ready[e] === 1'b1);

      // grants
      if (se_gnt_valid[e] === 1'b1) begin
        grant_record_t record;
        grants_now++;
        grant_edge[int'(se_gnt_seq[e*SEQ_W +: SEQ_W])] = n;
        if (order_waiting[e] > 0)
          order_waiting[e]--;
        record = model.observe_grant(e, int'(se_gnt_seq[e*SEQ_W +: SEQ_W]),
                                     int'(se_gnt_base[e*SLOT_W +: SLOT_W]),
                                     int'(se_gnt_count[e*COUNT_W +: COUNT_W]));
        engines[e].take_grant(int'(record.seq), int'(record.base), int'(record.count));

        // the sequencer took this grant two cycles ago, when a release taken
        // one cycle before that reached the credit
        if (release_edge[e] == n - 3)
          release_meets++;
        if (release_armed == e) begin
          distributor.add_release(e, SLOTS);
          release_armed = -1;
        end
        if (e == burst_engine) begin
          if (burst_grants == 0)
            burst_first_edge = n;
          burst_last_edge = n;
          burst_grants++;
        end
      end

      assemblers[e].judge_reads(n);
    end

    if (grants_now > 1)
      model.fail($sformatf("%0d grants in one cycle at edge %0d", grants_now, n));
    model.settle_releases();
  endfunction

  function automatic void check_top();
    int n = edge_count;
    grant_record_t record;

    if (!judge_top(n) || top_in_reset(n)) begin
      distributor.sample(1'b0, record, 1'b0);
      return;
    end

    record.engine     = pd_gol_engine;
    record.seq        = pd_gol_seq;
    record.base       = pd_gol_base;
    record.count      = pd_gol_vtx_count;
    record.prim_count = pd_gol_prim_count;
    if (pd_gol_valid === 1'b1 && pd_gol_ready)
      record = model.observe_gol(record);
    // A release taken at edge n reaches the credit with the grant that
    // the engine's grant port shows at edge n+3.
    if (pd_rel_valid && pd_rel_ready === 1'b1) begin
      release_due.push_back(n + 3);
      release_from.push_back(int'(pd_rel_engine));
      release_size.push_back(int'(pd_rel_count));
      release_edge[pd_rel_engine] = n;
    end
    distributor.sample(pd_gol_valid === 1'b1 && pd_gol_ready, record, pd_rel_valid && pd_rel_ready === 1'b1);
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit  fab_judged = 1'b0;
  int  fab_edge_count = 0;
  real fab_edge_time = 0.0;
  bit  fab_reset_sampled = 1'b1;

  always @(posedge fab_clk) begin
    fab_edge_count++;
    fab_edge_time     = $realtime;
    fab_reset_sampled = fab_rst_n !== 1'b1;
    if (fab_judged && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      model.fail($sformatf("hreadyout %b hresp %b at fabric edge %0d", ahb_hreadyout, ahb_hresp, fab_edge_count));
    if (fab_rst_n === 1'b0)
      fab_judged = 1'b1;
  end

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
  endtask

  task automatic ahb_address(logic [11:0] address, bit write, bit bus_ready, logic [1:0] trans = 2'b10,
                             logic [2:0] size = 3'b010);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hready = bus_ready;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, bit bus_ready = 1'b1);
    @(negedge fab_clk);
    ahb_address(address, 1'b1, bus_ready);
    @(negedge fab_clk);
    ahb_idle();
    ahb_hwdata = value;
    @(posedge fab_clk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(negedge fab_clk);
    ahb_address(address, 1'b0, 1'b1);
    @(negedge fab_clk);
    ahb_idle();
    value = ahb_hrdata;
    @(posedge fab_clk);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      model.fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  logic [31:0] ctrl_expected;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void send(int engine, int vtx_count, int prim_count = -1);
    if (prim_count < 0)
      prim_count = random.below(512);
    engines[engine].add_request(next_request_seq % 256, vtx_count, prim_count);
    next_request_seq++;
  endfunction

  function automatic void configure(export_order_t order, int valid_percent, int assembly_mode, int read_percent,
                                    bit verify_all);
    for (int e = 0; e < ENGINES; e++) begin
      engines[e].order            = order;
      engines[e].valid_percent    = valid_percent;
      assemblers[e].mode          = assembly_mode;
      assemblers[e].read_percent  = read_percent;
      assemblers[e].verify_all    = verify_all;
    end
  endfunction

  function automatic bit traffic_idle();
    for (int e = 0; e < ENGINES; e++)
      if (!engines[e].idle())
        return 1'b0;
    return distributor.idle() && model.pending_requests() == 0 && model.gol_count() == 0 &&
           model.grant_seen == model.decided.size();
  endfunction

  function automatic bit reads_idle();
    for (int e = 0; e < ENGINES; e++)
      if (!assemblers[e].idle())
        return 1'b0;
    return model.reads_in_flight() == 0;
  endfunction

  // the assemblers stop reading at random once the traffic is done
  task automatic wait_idle(int limit, string what);
    int waited = 0;
    int mode [ENGINES];
    int percent [ENGINES];

    while (!traffic_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      mode[e]    = assemblers[e].mode;
      percent[e] = assemblers[e].read_percent;
      assemblers[e].mode         = 0;
      assemblers[e].read_percent = 0;
      assemblers[e].draining     = 1'b1;
    end
    while (!(traffic_idle() && reads_idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(traffic_idle() && reads_idle())) begin
      string busy = "";
      for (int e = 0; e < ENGINES; e++)
        if (!engines[e].idle())
          busy = {busy, $sformatf(" engine %0d (%0d requests, %0d exports)", e,
                                  engines[e].to_send.size() + engines[e].req_valid, engines[e].items_waiting())};
      if (!distributor.idle())
        busy = {busy, $sformatf(" distributor (%0d records)", distributor.popped.size())};
      model.fail($sformatf("%s: traffic pending after %0d cycles: %0d requests wait, %0d records listed, %0d reads;%s",
                           what, limit, model.pending_requests(), model.gol_count(), model.reads_in_flight(), busy));
    end
    if (pd_gol_valid !== 1'b0 && traffic_idle())
      model.fail($sformatf("%s: pd_gol_valid is %b with the grant-order list empty", what, pd_gol_valid));
    for (int e = 0; e < ENGINES; e++) begin
      assemblers[e].mode         = mode[e];
      assemblers[e].read_percent = percent[e];
      assemblers[e].draining     = 1'b0;
    end
    core_cycles(8);
  endtask

  // a control word reaches the core within 60 ns, and its grants the pins a few cycles later
  task automatic ctrl_settle();
    #(60.0);
    core_cycles(6);
  endtask

  task automatic write_ctrl(logic [31:0] value);
    ahb_write(ADDR_CTRL, value);
    ctrl_expected = value & CTRL_MASK;
  endtask

  task automatic check_quiet_status(string what);
    #(70.0);
    expect_register(ADDR_CTRL, ctrl_expected);
    expect_register(ADDR_STATUS, {10'b0, 6'(model.gol_count()), 8'(model.next_seq), 7'b0, 1'b1});
    expect_register(ADDR_GRANTS, model.grants_since_reset);
    expect_register(ADDR_ERROR, {29'b0, model.error_expected});
    if (model.errors > 0)
      $display("note: %s ended with %0d errors", what, model.errors);
  endtask

  task automatic clear_errors(logic [2:0] bits);
    ahb_write(ADDR_ERROR, {29'b0, bits});
    model.error_expected &= ~bits;
  endtask

  // ERROR is read in every fabric cycle until the flag shows, then cleared
  // at once while the reads go on. A snapshot that carried the event and is
  // taken again would set the flag a second time.
  task automatic clear_on_sight(int flag, string what);
    logic [31:0] mask = 32'h1 << flag;
    int          polls = 0;
    int          set_after_clear = 0;

    @(negedge fab_clk);
    ahb_address(ADDR_ERROR, 1'b0, 1'b1);
    do begin
      @(negedge fab_clk);
      polls++;
    end while ((ahb_hrdata & mask) == 0 && polls < 400);
    if ((ahb_hrdata & mask) == 0) begin
      model.fail($sformatf("%s: ERROR bit %0d not set after %0d reads", what, flag, polls));
      ahb_idle();
      return;
    end

    ahb_address(ADDR_ERROR, 1'b1, 1'b1);
    @(negedge fab_clk);
    ahb_hwdata = mask;
    ahb_address(ADDR_ERROR, 1'b0, 1'b1);
    repeat (50) begin
      @(negedge fab_clk);
      if ((ahb_hrdata & mask) != 0)
        set_after_clear++;
    end
    ahb_idle();
    @(posedge fab_clk);
    model.error_expected &= ~mask[2:0];
    $display("%s: ERROR bit %0d read 1 after %0d reads and was cleared", what, flag, polls);
    if (set_after_clear > 0)
      model.fail($sformatf("%s: ERROR bit %0d set again in %0d of 50 reads after its clear, with one event",
                           what, flag, set_after_clear));
  endtask

  // GRANTS and STATUS are read in turn, one per fabric cycle. Both come from
  // one snapshot, so a STATUS read never shows an older one than the GRANTS
  // read just before it. In one snapshot NEXT_SEQ leads the low byte of
  // GRANTS by 0 or 1, because GRANTS counts a grant one cycle later.
  task automatic status_after_grants(int pairs);
    logic [31:0] grants;
    logic [31:0] status;
    logic [31:0] first_grants;
    logic [7:0]  lead;
    int          behind = 0;

    @(negedge fab_clk);
    ahb_address(ADDR_GRANTS, 1'b0, 1'b1);
    for (int i = 0; i < pairs; i++) begin
      @(negedge fab_clk);
      grants = ahb_hrdata;
      ahb_address(ADDR_STATUS, 1'b0, 1'b1);
      @(negedge fab_clk);
      status = ahb_hrdata;
      ahb_address(ADDR_GRANTS, 1'b0, 1'b1);
      if (i == 0)
        first_grants = grants;
      lead = status[15:8] - grants[7:0];
      if (lead >= 8'd128) begin
        behind++;
        model.fail($sformatf("STATUS.NEXT_SEQ %0d read after GRANTS %0d comes from an older snapshot",
                             status[15:8], grants));
      end
    end
    ahb_idle();
    @(posedge fab_clk);
    $display("snapshot order: %0d pairs, GRANTS from %0d to %0d, %0d STATUS reads behind", pairs, first_grants,
             grants, behind);
    if (grants - first_grants < 32'(pairs / 2))
      model.fail($sformatf("snapshot order: only %0d grants during %0d pairs of reads", grants - first_grants, pairs));
  endtask

  // --------------------------------------------------------------------------
  // Status snapshots read in every fabric cycle
  // --------------------------------------------------------------------------

  typedef struct {
    real         time_ns;
    logic [11:0] address;
    bit          in_reset;
    logic [31:0] value;
  } status_read_t;

  status_read_t status_reads [$];
  bit           status_polling = 1'b0;

  // One address phase at every fabric edge while status_polling is set,
  // taking STATUS, GRANTS and ERROR in turn up to the count given. Each read
  // is logged with the time of its address phase.
  task automatic poll_status(int registers);
    logic [11:0]  order [3] = '{ADDR_STATUS, ADDR_GRANTS, ADDR_ERROR};
    status_read_t item;
    int           turn = 0;

    status_reads.delete();
    @(negedge fab_clk);
    ahb_address(ADDR_STATUS, 1'b0, 1'b1);
    while (status_polling) begin
      @(negedge fab_clk);
      item.time_ns  = fab_edge_time;
      item.address  = order[turn];
      item.in_reset = fab_reset_sampled;
      item.value    = ahb_hrdata;
      status_reads.push_back(item);
      turn = (turn + 1) % registers;
      ahb_address(order[turn], 1'b0, 1'b1);
    end
    ahb_idle();
    @(posedge fab_clk);
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_STATUS: return "STATUS";
      ADDR_GRANTS: return "GRANTS";
      ADDR_ERROR:  return "ERROR";
      default:     return "CTRL";
    endcase
  endfunction

  // Snapshot ages through a core reset: 0 before it, 1 taken in it (the
  // fields held), 2 out of it before the control word is held, 3 active
  // again. A read returns a snapshot no older than 60 ns and never an
  // older one than an earlier read. CORE_ACTIVE may fall as soon as the pin
  // does, which is in the cycle before edge A, three cycles ahead of the
  // core's own reset.
  function automatic void judge_core_reset_reads(string what, logic [31:0] status_before, logic [31:0] grants_before,
                                                 real reset_taken, real reset_left);
    real margin = 2.0 * FAB_PERIOD_NS;
    int  newest = 0;
    int  count [4] = '{default: 0};
    int  bad = 0;

    foreach (status_reads[i]) begin
      status_read_t item = status_reads[i];
      real          t    = item.time_ns;
      int           low;
      int           high;
      string        rule = "";

      if (item.address == ADDR_STATUS) begin
        if (item.value === status_before)
          low = 0;
        else if (item.value === (status_before & ~32'h1))
          low = 1;
        else if (item.value === 32'h0)
          low = 2;
        else if (item.value === 32'h1)
          low = 3;
        else
          low = -1;
        high = low;
      end else if (item.value === grants_before) begin
        low  = 0;
        high = 1;
      end else if (item.value === 32'h0) begin
        low  = 2;
        high = 3;
      end else begin
        low  = -1;
        high = -1;
      end

      if (low < 0)
        rule = "is no snapshot of the core";
      else if (high == 0 && t > reset_taken + 60.0)
        rule = $sformatf("predates the core reset taken %0.3f ns earlier", t - reset_taken);
      else if (high < newest)
        rule = "comes from an older snapshot than an earlier read";
      else if (low >= 1 && t <= reset_taken - 3.0 * core_period_ns)
        rule = "shows the core reset before the pin fell";
      else if (low >= 2 && t <= reset_left)
        rule = "shows the core out of reset before it left";
      else if (high < 3 && t > reset_left + 120.0 + margin)
        rule = "shows no active core 120 ns after the reset ended";
      if (rule != "") begin
        bad++;
        if (bad <= 3)
          model.fail($sformatf("%s: %s read at %0.3f ns returns 0x%08h, which %s (reset taken at %0.3f ns, left at %0.3f ns)",
                               what, register_name(item.address), t, item.value, rule, reset_taken, reset_left));
        else
          model.errors++;
      end
      if (low >= 0) begin
        if (low > newest)
          newest = low;
        if (low == high)
          count[low]++;
      end
    end
    $display("%s: %0d reads, STATUS before the reset %0d, held in it %0d, after it %0d inactive and %0d active, %0d wrong",
             what, status_reads.size(), count[0], count[1], count[2], count[3], bad);
    if (count[1] == 0 || count[3] == 0)
      model.fail($sformatf("%s coverage: %0d STATUS reads in the reset and %0d after it", what, count[1], count[3]));
  endfunction

  // After a fabric reset alone STATUS and GRANTS read 0 until the first
  // snapshot, which comes within 60 ns. Reads in the reset are not judged.
  function automatic void judge_fabric_reset_reads(string what, logic [31:0] status_now, logic [31:0] grants_now);
    real released = -1.0;
    bit  seen     = 1'b0;
    int  zeros    = 0;
    int  shown    = 0;
    int  bad      = 0;

    foreach (status_reads[i]) begin
      status_read_t item     = status_reads[i];
      logic [31:0]  snapshot = (item.address == ADDR_GRANTS) ? grants_now : status_now;
      string        rule     = "";

      if (item.in_reset) begin
        released = -1.0;
        continue;
      end
      if (released < 0.0) begin
        released = item.time_ns;
        seen     = 1'b0;
      end

      if (item.value === snapshot) begin
        seen = 1'b1;
        shown++;
      end else if (item.value === 32'h0) begin
        zeros++;
        if (seen)
          rule = "is the reset value after a snapshot was read";
        else if (item.time_ns > released + 60.0 + 2.0 * FAB_PERIOD_NS)
          rule = "is still the reset value 60 ns after the reset";
      end else begin
        rule = $sformatf("is neither the reset value nor the snapshot 0x%08h", snapshot);
      end
      if (rule != "") begin
        bad++;
        if (bad <= 3)
          model.fail($sformatf("%s: %s read at %0.3f ns returns 0x%08h, which %s (first edge out of reset at %0.3f ns)",
                               what, register_name(item.address), item.time_ns, item.value, rule, released));
        else
          model.errors++;
      end
    end
    $display("%s: %0d reads, %0d reset values and %0d snapshots after the reset, %0d wrong", what, status_reads.size(),
             zeros, shown, bad);
    if (released < 0.0 || shown == 0)
      model.fail($sformatf("%s coverage: no snapshot read after the fabric reset", what));
  endfunction

  // the model's grant count at every core edge of a polling
  real grant_log_time  [$];
  int  grant_log_count [$];

  function automatic int grants_at(real time_ns);
    int count = (grant_log_count.size() > 0) ? grant_log_count[0] : 0;
    foreach (grant_log_time[i])
      if (grant_log_time[i] <= time_ns)
        count = grant_log_count[i];
    return count;
  endfunction

  // Each read out of a fabric reset returns the reset values until the
  // first snapshot, which comes within 60 ns, and from then on a snapshot of
  // the last 60 ns: CORE_ACTIVE 1, with NEXT_SEQ and GRANTS among the counts
  // of that time. The model sees a grant two cycles after the core makes it,
  // so the newest count is taken 6 cycles after the read, and NEXT_SEQ may
  // lead GRANTS by one. The distributor pops every record at once, so the
  // list never holds more than 3.
  function automatic void judge_snapshot_ages(string what);
    real margin   = 2.0 * FAB_PERIOD_NS;
    real released = -1.0;
    bit  in_reset = 1'b0;
    bit  seen     = 1'b0;
    int  newest   = 0;
    int  zeros    = 0;
    int  shown    = 0;
    int  bad      = 0;

    foreach (status_reads[i]) begin
      status_read_t item    = status_reads[i];
      real          t       = item.time_ns;
      int           lowest  = grants_at(t - 60.0 - margin);
      int           highest = grants_at(t + 6.0 * core_period_ns);
      string        rule    = "";

      if (item.in_reset) begin
        in_reset = 1'b1;
        seen     = 1'b0;
        continue;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        released = t;
      end

      if (item.value === 32'h0) begin
        zeros++;
        if (released < 0.0)
          rule = "is the reset value before any fabric reset";
        else if (seen)
          rule = "is the reset value after a snapshot was read";
        else if (t > released + 60.0 + margin)
          rule = "is still the reset value 60 ns after the reset";
      end else if (item.address == ADDR_GRANTS) begin
        seen = 1'b1;
        shown++;
        if (int'(item.value) < lowest || int'(item.value) > highest)
          rule = $sformatf("is outside the core's %0d to %0d grants of the last 60 ns", lowest, highest);
        else if (int'(item.value) < newest)
          rule = "is older than an earlier read";
        newest = int'(item.value);
      end else begin
        bit matched = 1'b0;
        seen = 1'b1;
        shown++;
        for (int count = lowest; count <= highest + 1; count++)
          if (8'(count) == item.value[15:8])
            matched = 1'b1;
        if (item.value[0] !== 1'b1 || !matched)
          rule = $sformatf("shows CORE_ACTIVE %b and NEXT_SEQ %0d, where the core's NEXT_SEQ was %0d to %0d in the last 60 ns",
                           item.value[0], item.value[15:8], lowest % 256, (highest + 1) % 256);
        else if (item.value[21:16] > 6'd3 || (item.value & ~STATUS_MASK) != 0)
          rule = "holds more records or bits than the core can have";
      end

      if (rule != "") begin
        bad++;
        if (bad <= 3)
          model.fail($sformatf("%s: %s read at %0.3f ns returns 0x%08h, which %s (first edge out of reset at %0.3f ns)",
                               what, register_name(item.address), t, item.value, rule, released));
        else
          model.errors++;
      end
    end
    $display("%s: %0d reads, %0d reset values and %0d snapshots, %0d wrong", what, status_reads.size(), zeros, shown,
             bad);
    if (released < 0.0 || shown == 0)
      model.fail($sformatf("%s coverage: no snapshot read after the fabric reset", what));
  endfunction

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Every register is read in turn from power-up until both domains have
  // been out of reset for 250 ns. No error event has happened, so ERROR reads
  // 0. GRANTS reads 0 or the grants made, and STATUS reads 0 until the core
  // is active, then the quiet core's snapshot.
  function automatic void judge_power_up_reads(string what, real core_left, real both_left,
                                               logic [31:0] status_active, logic [31:0] grants_made);
    real margin = 2.0 * FAB_PERIOD_NS;
    bit  active = 1'b0;
    int  judged = 0;
    int  bad    = 0;

    foreach (status_reads[i]) begin
      status_read_t item = status_reads[i];
      real          t    = item.time_ns;
      string        rule = "";

      if (item.in_reset)
        continue;
      judged++;
      case (item.address)
        ADDR_ERROR:  if (item.value !== 32'h0) rule = "sets flags with no event";
        ADDR_GRANTS: begin
          if (item.value !== 32'h0 && item.value !== grants_made && grants_made == 0)
            rule = "counts grants that were never made";
          else if (item.value !== 32'h0 && item.value !== grants_made)
            rule = $sformatf("is neither 0 nor the %0d grants made", grants_made);
          else if (item.value === 32'h0 && grants_made != 0 && active)
            rule = "is older than an earlier read";
        end
        default: begin
          if (item.value === status_active) begin
            active = 1'b1;
            if (t <= core_left)
              rule = "shows the core active before it left reset";
          end else if (item.value === 32'h0) begin
            if (active)
              rule = "is older than an earlier read";
            else if (t > both_left + 120.0 + margin)
              rule = "shows no active core 120 ns after the reset ended";
          end else begin
            rule = "is neither the reset value nor a snapshot of the core";
          end
        end
      endcase
      if (rule != "") begin
        bad++;
        if (bad <= 3)
          model.fail($sformatf("%s: %s read at %0.3f ns returns 0x%08h, which %s (core out of reset at %0.3f ns)",
                               what, register_name(item.address), t, item.value, rule, core_left));
        else
          model.errors++;
      end
    end
    $display("%s: %0d reads out of the fabric reset, %0d wrong", what, judged, bad);
    if (!active)
      model.fail($sformatf("%s coverage: STATUS.CORE_ACTIVE never read 1", what));
  endfunction

  // Fabric reset for the first fabric_edges edges, the core clock from
  // core_start_ns, and the core reset for its first core_cycles_low cycles.
  // ERROR must then hold the flag of the one event made, and nothing else.
  task automatic power_up(int fabric_edges, real core_start_ns, int core_cycles_low);
    string what = $sformatf("power-up: fabric reset for %0d edges, core clock from %0.1f ns, core reset for %0d cycles",
                            fabric_edges, core_start_ns, core_cycles_low);
    real   core_left;
    real   fabric_left = 0.0;

    status_polling = 1'b1;
    fork
      poll_status(3);
      begin
        repeat (fabric_edges)
          @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fabric_left = $realtime;
      end
      begin
        repeat (core_cycles_low)
          @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        if (fab_edge_count == 0)
          grants_before_fabric_clock(what);
        while (!(!pin_low && edge_count >= rise_edge + 3 && fab_rst_n === 1'b1))
          @(posedge core_clk);
        #(250.0);
        status_polling = 1'b0;
      end
    join
    core_left = rise_time + 2.0 * core_period_ns;
    judge_power_up_reads(what, core_left, (fabric_left > core_left) ? fabric_left : core_left,
                         {10'b0, 6'(model.gol_count()), 8'(model.next_seq), 7'b0, 1'b1}, model.grants_since_reset);

    engines[2].export_grants = 1'b0;
    send(2, 300);
    core_cycles(200);
    expect_register(ADDR_ERROR, {29'b0, model.error_expected});
    if (model.error_expected != 3'b001)
      model.fail($sformatf("%s: the request of 300 vertices was not granted", what));
    clear_errors(3'b001);
    #(70.0);
    expect_register(ADDR_ERROR, 32'h0);

    // the run starts from a core reset
    restore_agents();
    restart_core();
    #(100.0);
  endtask

  // With the fabric clock stopped no control word has been sent, so the core
  // must grant with CTRL's reset values (GRANT_EN 1, no engine held). Every
  // engine sends one request once its slice is out of reset, and each grant
  // must come in the cycle that the sequencer's rules give.
  task automatic grants_before_fabric_clock(string what);
    int first   = next_request_seq;
    int granted = model.grants_since_reset;
    int waited  = 0;
    int cycle   = -1;
    int wrong   = 0;
    int seq;
    int expected;
    string first_wrong;

    while (!(!pin_low && edge_count >= rise_edge + 3))
      @(posedge core_clk);
    for (int e = 0; e < ENGINES; e++) begin
      seq = (first + e) % 256;
      request_edge[seq] = -1;
      grant_edge[seq]   = -1;
      send(e, 9 * e);
    end
    while (model.grants_since_reset < granted + ENGINES && waited < 100 && fab_edge_count == 0) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(1);

    // the sequencer grants in cycle g, and the grant port shows it in cycle g+2
    for (int e = 0; e < ENGINES; e++) begin
      seq = (first + e) % 256;
      if (request_edge[seq] < 0) begin
        model.fail($sformatf("%s: engine %0d request of sequence %0d not taken", what, e, seq));
        return;
      end
      cycle    = (request_edge[seq] + 4 > cycle + 1) ? request_edge[seq] + 4 : cycle + 1;
      expected = cycle + 2;
      if (grant_edge[seq] != expected) begin
        wrong++;
        if (wrong == 1 && grant_edge[seq] < 0)
          first_wrong = $sformatf("engine %0d sequence %0d, taken at edge %0d, is not granted while the fabric clock is stopped, where CTRL's reset values grant it at edge %0d",
                                  e, seq, request_edge[seq], expected);
        else if (wrong == 1)
          first_wrong = $sformatf("engine %0d sequence %0d, taken at edge %0d, is granted at edge %0d, where CTRL's reset values grant it at edge %0d",
                                  e, seq, request_edge[seq], grant_edge[seq], expected);
      end
    end
    $display("%s: %0d requests taken from edge %0d, %0d granted before the fabric clock started, %0d not as expected",
             what, ENGINES, request_edge[first % 256], model.grants_since_reset - granted, wrong);
    if (wrong > 0)
      model.fail($sformatf("%s: %s (%0d of %0d grants wrong)", what, first_wrong, wrong, ENGINES));
    if (fab_edge_count > 0)
      model.fail($sformatf("%s coverage: the fabric clock started %0d cycles after the requests", what, waited));
  endtask

  // a request that has room, list space and leave to go must have been granted
  function automatic void check_no_stall(string what);
    for (int e = 0; e < ENGINES; e++) begin
      int threshold;
      if (model.waiting[e].size() == 0 || int'(model.waiting[e][0].seq) != model.next_seq)
        continue;
      threshold = rev_b0 ? model.clamp(int'(model.waiting[e][0].vtx_count)) : MAX_COUNT;
      if (model.credit[e] >= threshold && model.gol_count() < GOL_DEPTH && !model.forbidden[e] &&
          !model.grant_disabled)
        model.fail($sformatf("%s: engine %0d holds sequence %0d with credit %0d and no grant", what, e,
                             model.next_seq, model.credit[e]));
    end
  endfunction

  function automatic int requests_left();
    int total = model.pending_requests();
    for (int e = 0; e < ENGINES; e++)
      total += engines[e].to_send.size() + engines[e].req_valid;
    return total;
  endfunction

  task automatic wait_granted(int limit, string what);
    int waited = 0;
    while (requests_left() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(4);
    if (requests_left() > 0)
      model.fail($sformatf("%s: %0d requests wait after %0d cycles", what, requests_left(), limit));
  endtask

  task automatic fill_credit(int engine);
    if (model.credit[engine] < SLOTS)
      distributor.add_release(engine, SLOTS - model.credit[engine]);
    core_cycles(6);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // a short core reset, then the first cycles out of it
  task automatic restart_core();
    pulse_core_reset(8);
    while (!(!pin_low && edge_count >= rise_edge + 5))
      @(posedge core_clk);
  endtask

  // agent settings that the parts of a run change
  function automatic void restore_agents();
    distributor.auto_release  = 1'b1;
    distributor.release_delay = 8;
    for (int e = 0; e < ENGINES; e++)
      engines[e].export_grants = 1'b1;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // every export port offers an export in every cycle
  task automatic run_workload(export_order_t order, string figure, real limit);
    real lowest = 1.0e9;

    configure(order, 100, 1, 100, 1'b0);
    distributor.release_delay = 16;
    for (int i = 0; i < 17 * ENGINES; i++)
      send(i % ENGINES, 128);

    while (!(first_export_edge >= 0))
      @(posedge core_clk);
    while (!(edge_count >= first_export_edge + 2500))
      @(posedge core_clk);
    for (int e = 0; e < ENGINES; e++) begin
      real rate = window_exports[e] / 2000.0;
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE %s %0.3f", figure, lowest);
    if (lowest < limit)
      model.fail($sformatf("%s %0.3f is below %0.2f", figure, lowest, limit));

    wait_idle(20000, figure);
    check_quiet_status(figure);
  endtask

  // back-to-back grants to every engine, held back by one missing sequence number
  task automatic run_grant_burst();
    real lowest = 1.0e9;

    configure(ORDER_INTERLEAVED, 100, 0, 20, 1'b0);
    for (int e = 0; e < ENGINES; e++)
      engines[e].export_grants = 1'b0;

    for (int b = 0; b < ENGINES; b++) begin
      int  target    = ENGINES - 1 - b;
      int  blocker   = (target + 4) % ENGINES;
      int  first_seq = next_request_seq;
      int  granted   = model.grants_to[target];
      real rate;

      next_request_seq++;
      for (int i = 0; i < 24; i++)
        send(target, 8);
      core_cycles(60);
      if (model.grants_to[target] != granted)
        model.fail($sformatf("engine %0d was granted past a missing sequence number", target));

      burst_engine = target;
      burst_grants = 0;
      engines[blocker].add_request(first_seq % 256, 8, 3);
      wait_idle(2000, "grant burst");
      rate = (burst_grants - 1) / real'(burst_last_edge - burst_first_edge);
      $display("burst to engine %0d: %0d grants from edge %0d to %0d", target, burst_grants,
               burst_first_edge, burst_last_edge);
      if (burst_grants != 24)
        model.fail($sformatf("burst to engine %0d saw %0d grants", target, burst_grants));
      if (rate < lowest)
        lowest = rate;
      burst_engine = -1;
    end

    $display("FIGURE grant_rate %0.3f", lowest);
    if (lowest < 1.0)
      model.fail($sformatf("grant_rate %0.3f is below 1.0", lowest));
    check_quiet_status("grant burst");
  endtask

  // A read returns a snapshot no older than 60 ns. The model sees a grant a
  // few cycles after the sequencer makes it, so the upper bound waits 6 cycles.
  int grant_history [$];

  always @(posedge core_clk)
    if (agents_built)
      grant_history.push_back(model.grants_since_reset);

  task automatic poll_grants(int polls);
    logic [31:0] value;
    int          oldest;
    int          lower;
    int          upper;
    repeat (polls) begin
      #(random.range(20, 200) * 1.0);
      oldest = grant_history.size() - 1 - int'(60.0 / core_period_ns) - 2;
      lower  = (oldest < 0) ? 0 : grant_history[oldest];
      ahb_read(ADDR_GRANTS, value);
      core_cycles(6);
      upper = model.grants_since_reset;
      if (int'(value) < lower || int'(value) > upper)
        model.fail($sformatf("GRANTS reads %0d during traffic, expected %0d to %0d", value, lower, upper));
    end
  endtask

  task automatic run_random();
    configure(ORDER_SHUFFLED, 100, 0, 50, 1'b1);
    for (int e = 0; e < ENGINES; e++) begin
      engines[e].valid_percent  = random.range(30, 100);
      engines[e].req_percent    = random.range(20, 100);
      engines[e].repeat_percent = 5;
    end
    distributor.gol_ready_percent = 60;
    distributor.release_percent   = 50;
    distributor.release_delay     = random.range(0, 30);

    for (int i = 0; i < 300; i++) begin
      int engine = random.chance(30) ? random.below(2) : random.below(ENGINES);
      int count;
      case (random.below(10))
        0:       count = 0;
        1, 2:    count = random.range(65, 256);
        default: count = random.range(1, 64);
      endcase
      send(engine, count);
    end

    poll_grants(20);
    wait_idle(40000, "random traffic");
    check_quiet_status("random traffic");
  endtask

  // both ports on one bank while that bank is read in every cycle
  task automatic run_bank_conflict();
    configure(ORDER_INTERLEAVED, 70, 2, 0, 1'b0);
    for (int bank = 0; bank < 6; bank++) begin
      int kind   = (bank < 2) ? 0 : 1 + (bank - 2) / 2;
      int parity = bank % 2;

      for (int e = 0; e < ENGINES; e++) begin
        int earlier [2][$];

        assemblers[e].mode      = 2;
        assemblers[e].lock_bank = bank;

        // some slots come twice on one port, and a few on both ports
        for (int i = 0; i < 40; i++) begin
          int slot0 = (2 * (random.below(200)) + parity) % SLOTS;
          int slot1 = (i % 8 == 3) ? slot0 : (2 * (200 + random.below(56)) + parity) % SLOTS;
          if (i % 5 == 2 || i % 5 == 4) begin
            slot0 = earlier[0][i - i % 5 / 2];
            slot1 = earlier[1][i - i % 5 / 2];
          end
          earlier[0].push_back(slot0);
          earlier[1].push_back(slot1);
          engines[e].add_export(0, slot0, kind);
          engines[e].add_export(1, slot1, kind);
        end
      end

      // the bank stays busy with reads, so the writes must wait
      core_cycles(120);
      for (int e = 0; e < ENGINES; e++) begin
        assemblers[e].mode       = 0;
        assemblers[e].verify_all = 1'b1;
        for (int b = 0; b < 6; b++)
          for (int i = 0; i < assemblers[e].recent[b].size(); i++)
            assemblers[e].add_read(assemblers[e].recent[b][i].slot, assemblers[e].recent[b][i].kind);
      end
      wait_idle(4000, "bank conflict");
      for (int e = 0; e < ENGINES; e++)
        assemblers[e].verify_all = 1'b0;
    end
    check_quiet_status("bank conflict");
  endtask

  // room at its exact limit on every engine, then both wraps
  task automatic run_space_wrap();
    configure(ORDER_INTERLEAVED, 100, 0, 60, 1'b1);
    distributor.auto_release = 1'b0;

    // counts from 171 up leave less than room after two grants in A0 and B0
    for (int engine = 0; engine < ENGINES; engine++) begin
      int count     = 171 + 11 * engine;
      int threshold = rev_b0 ? count : MAX_COUNT;
      int granted   = model.grants_to[engine];

      engines[engine].export_grants = engine % 2;
      for (int i = 0; i < 3; i++)
        send(engine, count);
      core_cycles(50);
      if (model.grants_to[engine] != granted + 2)
        model.fail($sformatf("room: engine %0d has %0d grants before any release, expected 2", engine,
                             model.grants_to[engine] - granted));

      // one slot short of room, then exactly room
      distributor.add_release(engine, threshold - 1 - model.credit[engine]);
      core_cycles(40);
      if (model.grants_to[engine] != granted + 2)
        model.fail($sformatf("room: engine %0d granted with credit %0d", engine, model.credit[engine]));
      distributor.add_release(engine, 1);
      core_cycles(40);
      if (model.grants_to[engine] != granted + 3)
        model.fail($sformatf("room: engine %0d not granted with credit %0d", engine, model.credit[engine]));

      while (!(engines[engine].items_waiting() == 0))
        @(posedge core_clk);
      distributor.add_release(engine, model.owned_count[engine]);
      core_cycles(4);
      engines[engine].export_grants = 1'b1;
    end
    distributor.popped.delete();
    core_cycles(20);

    // sequence numbers pass 255 and every ring passes slot 511
    distributor.auto_release = 1'b1;
    distributor.release_delay = 4;
    for (int i = 0; i < 280; i++)
      send(random.below(ENGINES), random.range(0, 64));
    wait_idle(20000, "space wrap");
    for (int e = 0; e < ENGINES; e++)
      if (model.grants_to[e] > 0 && model.base[e] == 0)
        $display("note: engine %0d base back at 0", e);
    if (next_request_seq < 256)
      model.fail("sequence numbers did not wrap");
    check_quiet_status("space wrap");
  endtask

  task automatic run_illegal();
    configure(ORDER_INTERLEAVED, 100, 0, 60, 1'b1);
    distributor.auto_release = 1'b0;

    // counts above 256 are granted as 256
    send(1, 300);
    send(1, 511);
    send(1, 10);
    send(5, 257);
    core_cycles(200);
    if (model.grants_since_reset != 2)
      model.fail($sformatf("illegal counts: %0d grants, expected 2", model.grants_since_reset));

    // a release above 512 saturates, then the order goes on
    while (!(engines[1].items_waiting() == 0))
      @(posedge core_clk);
    distributor.add_release(1, 600);
    core_cycles(100);
    if (model.grants_since_reset != 4)
      model.fail($sformatf("after the saturated release: %0d grants, expected 4", model.grants_since_reset));
    distributor.add_release(6, 1023);

    // kind 3 is discarded and leaves the slot alone
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 3; kind++)
        engines[4].add_export(p, 40 + p, kind);
    core_cycles(20);
    for (int p = 0; p < 2; p++) begin
      engines[4].add_export(p, 40 + p, 3);
      engines[4].add_export(p, 41 - p, 3);
    end
    core_cycles(20);
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 3; kind++)
        assemblers[4].add_read(40 + p, kind);

    while (!(engines[1].items_waiting() == 0 && engines[5].items_waiting() == 0))
      @(posedge core_clk);
    distributor.popped.delete();

    // every engine runs out of room, then saturates its own credit twice
    for (int e = 0; e < ENGINES; e++) begin
      engines[e].export_grants = 1'b0;
      if (model.credit[e] < SLOTS)
        distributor.add_release(e, SLOTS - model.credit[e]);
    end
    core_cycles(20);
    for (int e = 0; e < ENGINES; e++) begin
      int granted = model.grants_to[e];
      for (int i = 0; i < 3; i++)
        send(e, (i == 0) ? MAX_COUNT : MAX_COUNT + 1 + random.below(255));
      core_cycles(40);
      if (model.grants_to[e] != granted + 2)
        model.fail($sformatf("engine %0d: %0d grants on a full credit, expected 2", e, model.grants_to[e] - granted));
      distributor.add_release(e, 700);
      core_cycles(40);
      if (model.grants_to[e] != granted + 3)
        model.fail($sformatf("engine %0d: no grant after the saturated release", e));
      distributor.add_release(e, 300);
      core_cycles(10);
    end
    distributor.popped.delete();
    wait_idle(4000, "illegal inputs");
    check_quiet_status("illegal inputs");

    // the flags are sticky and cleared one by one
    expect_register(ADDR_ERROR, 32'h7);
    clear_errors(3'b010);
    expect_register(ADDR_ERROR, 32'h5);
    ahb_write(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, 32'h5);
    clear_errors(3'b101);
    #(70.0);
    expect_register(ADDR_ERROR, 32'h0);

    // two heads with the next sequence number go to the lower engine, and
    // the other one waits for the number to come round again
    begin
      int first_seq = next_request_seq;
      int granted [ENGINES] = model.grants_to;
      next_request_seq++;
      engines[2].add_request((first_seq + 1) % 256, 4, 1);
      engines[6].add_request((first_seq + 1) % 256, 4, 2);
      engines[3].add_request((first_seq + 2) % 256, 4, 3);
      core_cycles(60);
      engines[0].add_request(first_seq % 256, 4, 0);
      core_cycles(60);
      if (model.grants_to[2] != granted[2] + 1 || model.grants_to[3] != granted[3] + 1 ||
          model.grants_to[6] != granted[6] || model.pending_requests() != 1)
        model.fail($sformatf("duplicate heads: new grants to engines 2, 3 and 6 are %0d, %0d and %0d",
                             model.grants_to[2] - granted[2], model.grants_to[3] - granted[3],
                             model.grants_to[6] - granted[6]));
    end

    // engine 6's duplicate head waits for good, so a core reset clears it
    restore_agents();
    restart_core();
    out_of_order_request();
  endtask

  task automatic light_traffic(int requests);
    configure(ORDER_SHUFFLED, 70, 0, 50, 1'b1);
    for (int i = 0; i < requests; i++)
      send(random.below(ENGINES), random.range(1, 48));
  endtask

  // core reset alone, in traffic and with a control write in flight
  task automatic run_core_reset();
    logic [31:0] status;
    int          held = 5;
    int          polls;

    light_traffic(200);
    core_cycles(300);

    write_ctrl(CTRL_RESET | (32'h1 << (8 + held)));
    #(1.3);
    fork
      pulse_core_reset(150);
    join_none

    // first accesses queue up during the reset and must wait for the readies
    while (!(pin_low && edge_count >= fall_edge + 5))
      @(posedge core_clk);
    for (int e = 0; e < ENGINES; e++) begin
      engines[e].add_request(e, 16, e);
      engines[e].add_export(0, 20, 1);
      engines[e].add_export(1, 21, 0);
      assemblers[e].add_read(20, 1);
      assemblers[e].add_read(21, 0);
    end
    next_request_seq = ENGINES;
    distributor.add_release(3, 100);
    core_cycles(70);
    expect_register(ADDR_STATUS, 32'h0, 32'h1);
    expect_register(ADDR_CTRL, ctrl_expected);

    while (!(!pin_low && edge_count >= rise_edge + 5))
      @(posedge core_clk);
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    if (status[0] !== 1'b1)
      model.fail("STATUS.CORE_ACTIVE stays 0 after the core reset");
    core_cycles(6);

    // the held engine blocks the order once the core holds the word
    model.forbidden[held] = 1'b1;
    send(1, 8);
    send(held, 8);
    send(6, 8);
    core_cycles(200);
    if (model.next_seq != held && model.next_seq != ENGINES + 1)
      model.fail($sformatf("after the core reset next_seq is %0d", model.next_seq));

    model.forbidden[held] = 1'b0;
    write_ctrl(CTRL_RESET);
    configure(ORDER_SHUFFLED, 70, 0, 50, 1'b1);
    wait_idle(10000, "core reset");
    check_quiet_status("core reset");

    // no write in flight, so the register's value must be sent again
    held = 2;
    write_ctrl(CTRL_RESET | (32'h1 << (8 + held)));
    ctrl_settle();
    fork
      pulse_core_reset(20);
    join_none
    while (!(pin_low && edge_count >= fall_edge + 5))
      @(posedge core_clk);
    while (!(!pin_low && edge_count >= rise_edge + 5))
      @(posedge core_clk);
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    core_cycles(6);
    model.forbidden[held] = 1'b1;
    send(1, 8);
    send(held, 8);
    send(3, 8);
    core_cycles(200);
    if (model.next_seq != 1 || model.pending_requests() != 2)
      model.fail($sformatf("hold after the second core reset: next_seq %0d, %0d requests wait",
                           model.next_seq, model.pending_requests()));
    model.forbidden[held] = 1'b0;
    write_ctrl(CTRL_RESET);
    wait_idle(2000, "second core reset");
    check_quiet_status("second core reset");

    status_through_core_reset();
  endtask

  // a quiet core that holds records in the grant-order list
  task automatic quiet_core_with_records(int popped, int listed, string what);
    distributor.gol_ready_percent = 100;
    for (int i = 0; i < popped; i++)
      send(i % ENGINES, 0);
    wait_idle(4000, what);
    distributor.gol_ready_percent = 0;
    for (int i = 0; i < listed; i++)
      send((3 * i) % ENGINES, 0);
    wait_granted(400, what);
    #(70.0);
  endtask

  // STATUS in every fabric cycle, then STATUS and GRANTS in turn, through
  // core resets longer than 60 ns
  task automatic status_through_core_reset();
    for (int pass = 0; pass < 2; pass++) begin
      string       what = $sformatf("status through core reset %0d", pass + 1);
      logic [31:0] status_before;
      logic [31:0] grants_before;

      quiet_core_with_records(40, 12 + 5 * pass, what);
      status_before = {10'b0, 6'(model.gol_count()), 8'(model.next_seq), 7'b0, 1'b1};
      grants_before = model.grants_since_reset;
      expect_register(ADDR_STATUS, status_before);
      expect_register(ADDR_GRANTS, grants_before);

      status_polling = 1'b1;
      fork
        poll_status(pass + 1);
        begin
          #(20.0 + 0.3 * pass);
          pulse_core_reset(150);
          while (!(!pin_low && edge_count >= rise_edge + 3))
            @(posedge core_clk);
          #(200.0);
          status_polling = 1'b0;
        end
      join
      judge_core_reset_reads(what, status_before, grants_before, fall_time + 2.0 * core_period_ns,
                             rise_time + 2.0 * core_period_ns);
      distributor.gol_ready_percent = 100;
      check_quiet_status(what);
    end
  endtask

  // the same through fabric resets alone, the core running on
  task automatic status_through_fabric_reset();
    int lengths [2] = '{3, 11};

    for (int pass = 0; pass < 2; pass++) begin
      string       what = $sformatf("status through fabric reset %0d", pass + 1);
      logic [31:0] status_now;
      logic [31:0] grants_now;

      quiet_core_with_records(30, 7 + 9 * pass, what);
      status_now = {10'b0, 6'(model.gol_count()), 8'(model.next_seq), 7'b0, 1'b1};
      grants_now = model.grants_since_reset;
      expect_register(ADDR_STATUS, status_now);
      expect_register(ADDR_GRANTS, grants_now);

      status_polling = 1'b1;
      fork
        poll_status(pass + 1);
        begin
          #(20.0);
          @(negedge fab_clk);
          fab_rst_n = 1'b0;
          model.error_expected = '0;
          ctrl_expected = CTRL_RESET;
          repeat (lengths[pass])
            @(negedge fab_clk);
          fab_rst_n = 1'b1;
          #(150.0);
          status_polling = 1'b0;
        end
      join
      judge_fabric_reset_reads(what, status_now, grants_now);
      distributor.gol_ready_percent = 100;
      wait_idle(2000, what);
      check_quiet_status(what);
    end
  endtask

  // Grants of empty requests go on, about one every four core cycles, while
  // fab_rst_n is held low for far longer than a snapshot may be old. STATUS
  // and GRANTS are read in every fabric cycle, and the error events made in
  // the reset must reach ERROR afterwards.
  task automatic status_through_long_fabric_reset();
    string what    = "status through a long fabric reset";
    int    edges   = 96;
    int    granted = model.grants_since_reset;
    int    at_fall;
    int    at_rise;
    real   fall;

    distributor.gol_ready_percent = 100;
    grant_log_time.delete();
    grant_log_count.delete();
    status_polling = 1'b1;
    fork
      poll_status(2);
      while (status_polling) begin
        @(posedge core_clk);
        grant_log_time.push_back($realtime);
        grant_log_count.push_back(model.grants_since_reset);
      end
      for (int i = 0; i < 140; i++) begin
        send(i % ENGINES, 0);
        core_cycles(4);
      end
      begin
        while (!(model.grants_since_reset >= granted + 48))
          @(posedge core_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        fall = $realtime;
        at_fall = model.grants_since_reset;
        model.error_expected = '0;
        ctrl_expected = CTRL_RESET;

        // error events while the fabric side is in reset
        engines[4].add_export(0, 100, 3);
        repeat (edges / 2)
          @(negedge fab_clk);
        distributor.add_release(5, SLOTS + 1 - model.credit[5]);
        repeat (edges - edges / 2)
          @(negedge fab_clk);
        fab_rst_n = 1'b1;
        at_rise = model.grants_since_reset;
        #(150.0);
        status_polling = 1'b0;
      end
    join
    $display("%s: %0d edges from %0.3f ns, grants %0d at the fall and %0d at the rise", what, edges, fall, at_fall,
             at_rise);
    if (at_rise - at_fall < edges / 4)
      model.fail($sformatf("%s coverage: only %0d grants during the reset", what, at_rise - at_fall));
    judge_snapshot_ages(what);

    // both events were made while the fabric side could take nothing
    if (model.error_expected != 3'b110)
      model.fail($sformatf("%s coverage: error events %03b in the reset, expected 110", what, model.error_expected));
    expect_register(ADDR_ERROR, {29'b0, model.error_expected});
    wait_idle(4000, what);
    check_quiet_status(what);
  endtask

  // fabric reset alone, in traffic and with a control write in flight
  task automatic run_fab_reset();
    int grants_before;
    int held_late = 6;

    // a write during the reset is not taken
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    ahb_write(ADDR_CTRL, 32'h0000_8001);
    repeat (4) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    expect_register(ADDR_CTRL, CTRL_RESET);

    // engine 3 sends nothing while its hold may be in force
    for (int i = 0; i < 240; i++)
      send(i % 3 == 0 ? 0 : (i % 3 == 1 ? 2 : 5), random.range(1, 40));
    configure(ORDER_SHUFFLED, 70, 0, 50, 1'b1);
    core_cycles(200);

    write_ctrl(CTRL_RESET | (32'h1 << (8 + 3)));
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    model.error_expected = '0;
    grants_before = model.grants_since_reset;
    engines[4].add_export(0, 100, 3);
    repeat (60) @(negedge fab_clk);
    if (model.grants_since_reset == grants_before)
      model.fail("no grants while the fabric was in reset");

    // an access in the first cycle after the reset
    fab_rst_n = 1'b1;
    ahb_address(ADDR_CTRL, 1'b1, 1'b1);
    @(negedge fab_clk);
    ahb_idle();
    ahb_hwdata = CTRL_RESET | (32'h1 << (8 + held_late));
    ctrl_expected = ahb_hwdata & CTRL_MASK;
    @(posedge fab_clk);
    expect_register(ADDR_CTRL, ctrl_expected);

    // the discarded export waited in the core for the fabric side
    ctrl_settle();
    expect_register(ADDR_ERROR, 32'h4);
    model.forbidden[held_late] = 1'b1;
    send(3, 8);
    send(held_late, 8);
    core_cycles(300);
    if (model.grants_to[held_late] != 0)
      model.fail("a held engine was granted after the fabric reset");

    model.forbidden[held_late] = 1'b0;
    write_ctrl(CTRL_RESET);
    wait_idle(20000, "fabric reset");
    check_quiet_status("fabric reset");

    status_through_fabric_reset();
    status_through_long_fabric_reset();
  endtask

  task automatic run_registers();
    logic [31:0] status;

    // reset values, masks and unmapped addresses
    #(100.0);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_STATUS, 32'h0000_0001);
    expect_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_GRANTS, 32'h0);
    expect_register(12'h010, 32'h0);
    expect_register(12'hFFC, 32'h0);
    expect_register(12'h002, CTRL_RESET);
    ahb_write(12'h010, 32'hFFFF_FFFF);
    expect_register(12'h010, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_GRANTS, 32'hFFFF_FFFF);
    write_ctrl(32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0000_FF01);
    ahb_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
    expect_register(ADDR_CTRL, 32'h0000_FF01);
    write_ctrl(CTRL_RESET);
    ctrl_settle();
    expect_register(ADDR_STATUS, 32'h0000_0001);
    expect_register(ADDR_GRANTS, 32'h0);

    // SEQ transfers count, and the size is ignored
    @(negedge fab_clk);
    ahb_address(ADDR_CTRL, 1'b1, 1'b1, 2'b11, 3'b000);
    @(negedge fab_clk);
    ahb_idle();
    ahb_hwdata = 32'h0000_0301;
    @(posedge fab_clk);
    expect_register(ADDR_CTRL, 32'h0000_0301);
    write_ctrl(CTRL_RESET);

    // GRANT_EN
    configure(ORDER_INTERLEAVED, 100, 0, 50, 1'b1);
    write_ctrl(32'h0);
    ctrl_settle();
    model.grant_disabled = 1'b1;
    for (int i = 0; i < 4; i++)
      send(2, 4);
    core_cycles(200);
    expect_register(ADDR_STATUS, 32'h0000_0001);
    model.grant_disabled = 1'b0;
    write_ctrl(CTRL_RESET);
    ctrl_settle();
    core_cycles(20);
    if (model.grants_since_reset != 4)
      model.fail($sformatf("GRANT_EN set: %0d grants, expected 4", model.grants_since_reset));
    wait_idle(2000, "GRANT_EN");
    check_quiet_status("GRANT_EN");

    // ENGINE_HOLD
    write_ctrl(CTRL_RESET | 32'h0000_1000);
    ctrl_settle();
    model.forbidden[4] = 1'b1;
    send(1, 4);
    send(4, 4);
    send(0, 4);
    core_cycles(200);
    if (model.next_seq != 5)
      model.fail($sformatf("ENGINE_HOLD: next_seq %0d, expected 5", model.next_seq));
    expect_register(ADDR_STATUS, 32'h0000_0501);
    model.forbidden[4] = 1'b0;
    write_ctrl(CTRL_RESET);
    wait_idle(2000, "ENGINE_HOLD");
    check_quiet_status("ENGINE_HOLD");

    // the grant-order list stops at 32 records, even while it is popped
    distributor.gol_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      send(i % ENGINES, 0);
    core_cycles(150);
    if (model.gol_count() != GOL_DEPTH)
      model.fail($sformatf("grant-order list holds %0d records, expected %0d", model.gol_count(), GOL_DEPTH));
    check_quiet_status("full grant-order list");
    distributor.gol_ready_percent = 100;
    wait_idle(2000, "grant-order list");

    // each flag alone
    send(3, 400);
    wait_idle(2000, "COUNT_OVER");
    check_quiet_status("COUNT_OVER");
    clear_errors(3'b001);
    distributor.add_release(3, 512);
    wait_idle(2000, "RELEASE_OVER");
    check_quiet_status("RELEASE_OVER");
    clear_errors(3'b010);
    engines[6].add_export(1, 7, 3);
    wait_idle(2000, "BAD_KIND");
    check_quiet_status("BAD_KIND");
    clear_errors(3'b100);
    check_quiet_status("ERROR cleared");

    // each flag cleared as soon as it reads 1
    engines[6].add_export(0, 6, 3);
    clear_on_sight(ERR_BAD_KIND, "BAD_KIND on sight");
    distributor.add_release(3, SLOTS + 1 - model.credit[3]);
    clear_on_sight(ERR_RELEASE_OVER, "RELEASE_OVER on sight");
    send(3, 300);
    clear_on_sight(ERR_COUNT_OVER, "COUNT_OVER on sight");
    wait_idle(2000, "flags cleared on sight");
    check_quiet_status("flags cleared on sight");

    // STATUS straight after GRANTS while empty requests are granted
    for (int i = 0; i < 160; i++)
      send(i % ENGINES, 0);
    core_cycles(20);
    status_after_grants(48);
    wait_idle(2000, "snapshot order");
    check_quiet_status("snapshot order");

    ahb_read(ADDR_STATUS, status);
    if (status & ~STATUS_MASK)
      model.fail($sformatf("STATUS reserved bits set: 0x%08h", status));
  endtask

  // releases and grants at the credit's edges, the guards' timing, and the
  // age order of every write buffer
  function automatic int order_slot(int engine, int bank);
    return 2 * (40 + 8 * engine + bank) + bank % 2;
  endfunction

  task automatic run_corners();
    configure(ORDER_INTERLEAVED, 100, 0, 0, 1'b0);
    distributor.auto_release = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      engines[e].export_grants = 1'b0;

    // port 1 writes the slots that port 0 rewrites after the grants below
    for (int e = 0; e < ENGINES; e++)
      engines[e].add_export(1, order_slot(e, 2), 1);

    count_over_on_grant();
    exact_headroom();
    release_with_grant();
    distributor.popped.delete();
    write_buffer_order();
    wait_idle(4000, "corners");
    check_quiet_status("corners");

    // The grants above left slots unexported, which would bar the reads
    // below, so each later part starts from a core reset.
    restore_agents();
    restart_core();
    cross_port_export();
    restart_core();
    read_before_export();
    restart_core();
    regrant_while_waiting();
  endtask

  // COUNT_OVER waits for the grant of the clamped request
  task automatic count_over_on_grant();
    int first_seq = next_request_seq;

    next_request_seq++;
    send(2, 300);
    core_cycles(100);
    check_quiet_status("clamped request waiting");
    engines[6].add_request(first_seq % 256, 0, 0);
    wait_granted(200, "clamped request");
    check_quiet_status("clamped request granted");
    clear_errors(3'b001);
  endtask

  // releases of exactly the headroom and of one more, for headroom values
  // whose bits cover every position
  task automatic exact_headroom();
    int headroom [4] = '{511, 512, 341, 170};

    for (int e = 0; e < ENGINES; e++)
      fill_credit(e);
    foreach (headroom[h]) begin
      int first = (headroom[h] > MAX_COUNT) ? MAX_COUNT : headroom[h];

      for (int e = 0; e < ENGINES; e++) begin
        send(e, first);
        send(e, headroom[h] - first);
      end
      wait_granted(400, "headroom");
      for (int e = 0; e < ENGINES; e++)
        distributor.add_release(e, headroom[h]);
      core_cycles(20);
      check_quiet_status($sformatf("release of headroom %0d", headroom[h]));
      if (headroom[h] == SLOTS)
        continue;

      for (int e = 0; e < ENGINES; e++) begin
        send(e, first);
        send(e, headroom[h] - first);
        wait_granted(100, "headroom");
        distributor.add_release(e, headroom[h] + 1);
        core_cycles(12);
        check_quiet_status($sformatf("engine %0d release over headroom %0d", e, headroom[h]));
        clear_errors(3'b010);
      end
    end
  endtask

  // An overflowing release meets a grant to its engine, so the credit is
  // 512 less the count. The credit is then probed at the room threshold.
  task automatic release_with_grant();
    int counts [4] = '{32, 64, 160, 192};

    release_meets = 0;
    for (int e = 0; e < ENGINES; e++) begin
      foreach (counts[c]) begin
        int blocker   = (e + 4) % ENGINES;
        int first_seq;
        int threshold;
        int granted;
        int loops = 0;

        fill_credit(e);
        fill_credit(blocker);
        first_seq = next_request_seq;
        next_request_seq++;
        for (int i = 0; i < 4; i++)
          send(e, 0);
        for (int i = 0; i < SLOTS / counts[c] + 2; i++)
          send(e, counts[c]);
        core_cycles(60);
        release_armed = e;
        engines[blocker].add_request(first_seq % 256, 0, 0);
        core_cycles(60);
        check_no_stall($sformatf("engine %0d count %0d after the release", e, counts[c]));

        // one slot short of room, then exactly room
        threshold = rev_b0 ? counts[c] : MAX_COUNT;
        granted   = model.grants_to[e];
        if (model.credit[e] < threshold - 1)
          distributor.add_release(e, threshold - 1 - model.credit[e]);
        core_cycles(30);
        if (model.grants_to[e] != granted)
          model.fail($sformatf("engine %0d count %0d: granted one slot short of room", e, counts[c]));
        distributor.add_release(e, 1);
        core_cycles(30);
        if (model.grants_to[e] == granted)
          model.fail($sformatf("engine %0d count %0d: no grant with credit %0d", e, counts[c], model.credit[e]));

        while (requests_left() > 0 && loops < 20) begin
          distributor.add_release(e, SLOTS - model.credit[e]);
          core_cycles(30);
          loops++;
        end
        wait_granted(100, "release with grant");
      end
    end
    if (release_meets != ENGINES * $size(counts))
      model.fail($sformatf("a release met a grant at the credit %0d times, expected %0d", release_meets,
                           ENGINES * $size(counts)));
    for (int e = 0; e < ENGINES; e++)
      fill_credit(e);
    core_cycles(20);
    check_quiet_status("release with grant");
    clear_errors(3'b010);
  endtask

  // Port exports to one slot pile up while primitive assembly reads their
  // bank in every cycle. Single drains then move the newest entry round the
  // write buffer, and every read must return the newest export.
  task automatic write_buffer_order();
    for (int bank = 0; bank < 6; bank++) begin
      int kind = (bank < 2) ? 0 : 1 + (bank - 2) / 2;
      int port = bank % 2;
      int sent [ENGINES];

      for (int e = 0; e < ENGINES; e++) begin
        assemblers[e].mode       = 3;
        assemblers[e].fixed.slot = order_slot(e, bank);
        assemblers[e].fixed.kind = kind;
        assemblers[e].paused     = 1'b0;
      end

      // The reads start before the exports on purpose, to hold the bank.
      for (int e = 0; e < ENGINES; e++)
        assemblers[e].fixed.early = 1'b1;
      core_cycles(4);

      // a blocked bank takes its write buffer and the queue's three entries
      for (int e = 0; e < ENGINES; e++) begin
        sent[e] = engines[e].exports_sent;
        repeat (10)
          engines[e].add_export(port, order_slot(e, bank), kind);
      end
      core_cycles(40);
      for (int e = 0; e < ENGINES; e++)
        if (engines[e].exports_sent - sent[e] != WB_DEPTH + 3)
          model.fail($sformatf("engine %0d bank %0d: %0d exports taken while the bank is read in every cycle, expected %0d",
                               e, bank, engines[e].exports_sent - sent[e], WB_DEPTH + 3));
      for (int e = 0; e < ENGINES; e++)
        assemblers[e].paused = 1'b1;
      core_cycles(30);

      // newest entry in every position of the write buffer
      for (int e = 0; e < ENGINES; e++) begin
        assemblers[e].paused = 1'b0;
        repeat (WB_DEPTH)
          engines[e].add_export(port, order_slot(e, bank), kind);
      end
      core_cycles(12);
      repeat (3 * WB_DEPTH) begin
        for (int e = 0; e < ENGINES; e++)
          assemblers[e].paused = 1'b1;
        core_cycles(1);
        for (int e = 0; e < ENGINES; e++) begin
          assemblers[e].paused = 1'b0;
          engines[e].add_export(port, order_slot(e, bank), kind);
        end
        core_cycles(10);
      end

      for (int e = 0; e < ENGINES; e++)
        assemblers[e].mode = 0;
      wait_idle(2000, "write-buffer order");
    end
  endtask

  // ==========================================================================
  // Later parts of the illegal and corners runs
  // ==========================================================================

  // read data of one engine, in the order it returns
  int          watch_engine = -1;
  bit [127:0]  pos_returned  [$];
  bit [127:0]  attr_returned [$];

  // per parameter read taken, whether export port 0 was held off then
  bit          attr_port0_held [$];

  always @(posedge core_clk)
    if (agents_built && watch_engine >= 0) begin
      if (pa_pos_rdata_valid[watch_engine] === 1'b1)
        pos_returned.push_back(pa_pos_rdata[watch_engine*DATA_W +: DATA_W]);
      if (pa_attr_rdata_valid[watch_engine] === 1'b1)
        attr_returned.push_back(pa_attr_rdata[watch_engine*DATA_W +: DATA_W]);
      if (pa_attr_valid[watch_engine] === 1'b1 && pa_attr_ready[watch_engine] === 1'b1)
        attr_port0_held.push_back(se_exp0_ready[watch_engine] !== 1'b1);
    end

  function automatic void watch(int engine);
    pos_returned.delete();
    attr_returned.delete();
    attr_port0_held.delete();
    watch_engine = engine;
  endfunction

  task automatic wait_reads(int engine);
    while (!(assemblers[engine].idle() && model.reads_in_flight() == 0))
      @(posedge core_clk);
    core_cycles(2);
  endtask

  // Engine 0 sends sequence 5 ahead of 3, so no head ever carries 3 and the
  // order stops there. A core reset clears the requests.
  task automatic out_of_order_request();
    int grants_settled;

    configure(ORDER_INTERLEAVED, 100, 0, 30, 1'b1);
    order_expected_engine = 0;
    order_expected_seq    = 3;
    engines[1].add_request(0, 16, 1);
    engines[2].add_request(1, 16, 2);
    engines[3].add_request(2, 16, 3);
    engines[4].add_request(4, 16, 4);
    engines[0].add_request(5, 16, 5);
    engines[0].add_request(3, 16, 6);
    next_request_seq = 6;

    core_cycles(100);
    grants_settled = model.grants_since_reset;
    core_cycles(4000);
    $display("request order: %0d grants, next_seq %0d, %0d requests wait, %0d flagged", model.grants_since_reset,
             model.next_seq, model.pending_requests(), order_flagged);
    if (order_flagged != 1)
      model.fail($sformatf("request order: %0d requests flagged, expected 1", order_flagged));
    if (grants_settled != 3 || model.grants_since_reset != 3 || model.next_seq != 3 || model.pending_requests() != 3)
      model.fail($sformatf("request order: %0d grants and next_seq %0d, expected the order to stop at 3",
                           model.grants_since_reset, model.next_seq));
    check_quiet_status("order stopped at 3");

    // the reset drops the waiting requests and the order starts again at 0
    restart_core();
    order_expected_engine = -1;
    for (int i = 0; i < 3 * ENGINES; i++)
      send(i % ENGINES, 16);
    wait_idle(4000, "grants after the core reset");
    if (model.grants_since_reset != 3 * ENGINES)
      model.fail($sformatf("after the core reset: %0d grants, expected %0d", model.grants_since_reset, 3 * ENGINES));
    check_quiet_status("grants after the core reset");
  endtask

  // Both ports export attribute 0 of one slot. Reads of bank P0 in every
  // cycle keep port 0's queue full with X at its tail, and Y on port 1
  // overtakes X in the next cycle.
  task automatic cross_port_export();
    int          slot = 8;
    int          fill = WB_DEPTH + (rev_b0 ? 1 : 2);
    int          reads_sent = 0;
    int          held_reads = 0;
    int          y_while_held = 0;
    int          blocked_reads;
    int          settled_from;
    int          seen_x = 0;
    int          seen_y = 0;
    bit [127:0]  value_x;
    bit [127:0]  value_y;
    bit [127:0]  kept;

    configure(ORDER_INTERLEAVED, 100, 0, 0, 1'b0);
    watch(0);
    assemblers[0].mode      = 2;
    assemblers[0].lock_bank = 0;
    core_cycles(4);

    // P0's write buffer fills and port 0's queue reaches the ready limit, so X drops ready
    for (int i = 0; i < fill; i++)
      engines[0].add_export(0, 2 * (20 + i), 0);
    core_cycles(20);

    engines[0].add_export(0, slot, 1);
    while (!(se_exp0_valid[0] === 1'b1 && se_exp0_slot[SLOT_W-1:0] == SLOT_W'(slot) &&
             se_exp0_kind[KIND_W-1:0] == KIND_W'(1)))
      @(posedge core_clk);
    value_x = se_exp0_data[DATA_W-1:0];

    // Y and the first read in the next cycle
    engines[0].add_export(1, slot, 1);
    assemblers[0].add_read(slot, 1);
    reads_sent++;
    @(posedge core_clk);
    if (!(se_exp1_valid[0] === 1'b1 && se_exp1_slot[SLOT_W-1:0] == SLOT_W'(slot) &&
          pa_attr_valid[0] === 1'b1 && pa_attr_slot[SLOT_W-1:0] == SLOT_W'(slot)))
      model.fail("cross port: Y and the read are not on the pins in the cycle after X");
    value_y = se_exp1_data[DATA_W-1:0];
    $display("cross port: X %h on port 0, Y %h on port 1 one cycle later", value_x, value_y);

    // a read in every cycle, with bank P0 still read
    repeat (60) begin
      assemblers[0].add_read(slot, 1);
      reads_sent++;
      @(posedge core_clk);
    end
    blocked_reads = reads_sent;

    // port 0's queue drains, and bank A0's buffer cannot while it is read
    assemblers[0].mode = 0;
    repeat (60) begin
      assemblers[0].add_read(slot, 1);
      reads_sent++;
      @(posedge core_clk);
    end

    // a pause in the reads lets the buffers drain
    core_cycles(16);
    if (se_exp0_ready[0] !== 1'b1 || se_exp1_ready[0] !== 1'b1)
      model.fail($sformatf("cross port: export ready %b%b after the pause", se_exp1_ready[0], se_exp0_ready[0]));
    settled_from = attr_returned.size();
    repeat (40) begin
      assemblers[0].add_read(slot, 1);
      reads_sent++;
      @(posedge core_clk);
    end
    wait_reads(0);

    // every read returns X or Y, and one value once all has drained
    if (attr_returned.size() != reads_sent || attr_port0_held.size() != reads_sent)
      model.fail($sformatf("cross port: %0d reads taken and %0d returned, %0d sent", attr_port0_held.size(),
                           attr_returned.size(), reads_sent));
    foreach (attr_returned[i]) begin
      if (attr_returned[i] == value_x)
        seen_x++;
      else if (attr_returned[i] == value_y)
        seen_y++;
      else
        model.fail($sformatf("cross port: read %0d returned %h, neither X nor Y", i, attr_returned[i]));
      if (i < blocked_reads && i < attr_port0_held.size() && attr_port0_held[i]) begin
        held_reads++;
        if (attr_returned[i] == value_y)
          y_while_held++;
      end
    end
    kept = (settled_from < attr_returned.size()) ? attr_returned[settled_from] : '0;
    for (int i = settled_from; i < attr_returned.size(); i++)
      if (attr_returned[i] != kept)
        model.fail($sformatf("cross port: read %0d after the drain returned %h, earlier ones %h", i,
                             attr_returned[i], kept));
    $display("cross port: %0d reads, %0d returned X and %0d returned Y", attr_returned.size(), seen_x, seen_y);
    $display("cross port: port 0 ready low at %0d of the %0d reads while bank P0 was read, %0d of them returned Y",
             held_reads, blocked_reads, y_while_held);
    if (kept == value_x)
      $display("cross port: X from port 0 kept after the drain");
    else if (kept == value_y)
      $display("cross port: Y from port 1 kept after the drain");

    // Port 0's ready stays low while X waits, and Y, taken later, is seen
    // while X waits or is overwritten by X. Either shows that Y reached
    // the bank first.
    if (held_reads != blocked_reads)
      model.fail($sformatf("cross port coverage: port 0 ready high at %0d reads while bank P0 was read",
                           blocked_reads - held_reads));
    if (y_while_held == 0 && kept != value_x)
      model.fail("cross port coverage: no read shows Y ahead of X");
    if (held_reads == blocked_reads && (y_while_held > 0 || kept == value_x))
      $display("cross port coverage: X waited behind bank P0 while Y from port 1 went ahead of it");
    watch_engine = -1;
    wait_idle(2000, "cross port");
    check_quiet_status("cross port");
  endtask

  // A grant over slots that hold an older workgroup's data. The reads before
  // the export return the older data, and a read in the cycle of the export
  // returns the new data.
  task automatic read_before_export();
    int          engine = 2;
    int          count  = 8;
    int          seq;
    int          same_cycle = 0;
    int          early_before;
    bit [127:0]  older [SLOTS][3];
    bit [127:0]  newer [SLOTS][3];
    bit [127:0]  seen;

    configure(ORDER_INTERLEAVED, 100, 0, 0, 1'b0);
    distributor.release_delay = 4;

    // the older workgroup fills slots 0 to 7, and two unexported ones bring
    // the base round to 0
    send(engine, count);
    wait_idle(2000, "older workgroup");
    engines[engine].export_grants = 1'b0;
    send(engine, MAX_COUNT - count);
    send(engine, MAX_COUNT);
    wait_idle(2000, "ring wrap");
    if (model.base[engine] != 0)
      model.fail($sformatf("early read: base %0d after the wrap, expected 0", model.base[engine]));

    // the new grant's record is taken before any read
    distributor.auto_release = 1'b0;
    seq = next_request_seq % 256;
    send(engine, count);
    while (!(distributor.popped.size() > 0 && int'(distributor.popped[$].seq) == seq))
      @(posedge core_clk);
    core_cycles(2);

    // reads before the export, made on purpose
    watch(engine);
    early_before = assemblers[engine].early_reads;
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 3; k++) begin
        if (!model.defined[engine][k][i])
          model.fail($sformatf("early read: slot %0d kind %0d holds no older data", i, k));
        older[i][k] = model.store[engine][k][i];
        assemblers[engine].add_read(i, k, 1'b1);
      end
    wait_reads(engine);
    if (pos_returned.size() != count || attr_returned.size() != 2 * count)
      model.fail($sformatf("early read: %0d position and %0d parameter reads returned, expected %0d and %0d",
                           pos_returned.size(), attr_returned.size(), count, 2 * count));
    if (assemblers[engine].early_reads - early_before != 3 * count)
      model.fail($sformatf("early read: %0d reads came before the export, expected %0d",
                           assemblers[engine].early_reads - early_before, 3 * count));
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 3; k++) begin
        seen = (k == 0) ? pos_returned[i] : attr_returned[2 * i + k - 1];
        if (seen != older[i][k])
          model.fail($sformatf("early read: slot %0d kind %0d returned %h, older data %h", i, k, seen, older[i][k]));
      end

    // each export read in the cycle it is taken
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 3; k++) begin
        bit exported;
        bit read;

        engines[engine].add_export(i % 2, i, k);
        assemblers[engine].add_read(i, k);
        @(posedge core_clk);
        if (i % 2 == 0) begin
          exported = se_exp0_valid[engine] === 1'b1 && int'(se_exp0_slot[engine*SLOT_W +: SLOT_W]) == i &&
                     int'(se_exp0_kind[engine*KIND_W +: KIND_W]) == k;
          newer[i][k] = se_exp0_data[engine*DATA_W +: DATA_W];
        end else begin
          exported = se_exp1_valid[engine] === 1'b1 && int'(se_exp1_slot[engine*SLOT_W +: SLOT_W]) == i &&
                     int'(se_exp1_kind[engine*KIND_W +: KIND_W]) == k;
          newer[i][k] = se_exp1_data[engine*DATA_W +: DATA_W];
        end
        if (k == 0)
          read = pa_pos_valid[engine] === 1'b1 && int'(pa_pos_slot[engine*SLOT_W +: SLOT_W]) == i;
        else
          read = pa_attr_valid[engine] === 1'b1 && int'(pa_attr_slot[engine*SLOT_W +: SLOT_W]) == i &&
                 int'(pa_attr_sel[engine]) == k - 1;
        if (exported && read)
          same_cycle++;
      end
    wait_reads(engine);
    if (pos_returned.size() != 2 * count || attr_returned.size() != 4 * count)
      model.fail($sformatf("early read: %0d position and %0d parameter reads returned in all, expected %0d and %0d",
                           pos_returned.size(), attr_returned.size(), 2 * count, 4 * count));
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 3; k++) begin
        seen = (k == 0) ? pos_returned[count + i] : attr_returned[2 * (count + i) + k - 1];
        if (seen != newer[i][k])
          model.fail($sformatf("early read: slot %0d kind %0d read with its export returned %h, export %h", i, k,
                               seen, newer[i][k]));
      end
    $display("early read: %0d reads before the export, %0d exports read in their own cycle",
             assemblers[engine].early_reads - early_before, same_cycle);
    if (same_cycle != 3 * count)
      model.fail($sformatf("early read: %0d exports read in their own cycle, expected %0d", same_cycle, 3 * count));

    watch_engine = -1;
    distributor.add_release(engine, count);
    distributor.popped.delete();
    distributor.auto_release = 1'b1;
    engines[engine].export_grants = 1'b1;
    wait_idle(2000, "early read");
    check_quiet_status("early read");
  endtask

  // ==========================================================================
  // Slots granted again while their older export waits
  // ==========================================================================

  typedef struct {
    int edge_number;
    int port;
    int slot;
    int kind;
    bit [127:0] data;
  } pin_event_t;

  // exports and reads of one engine, by the edge at which each was taken
  int          log_engine = -1;
  int          log_edge   = 0;
  pin_event_t  exports_logged [$];
  pin_event_t  reads_logged   [$];
  pin_event_t  reads_open     [2][$];

  always @(posedge core_clk)
    if (agents_built) begin
      pin_event_t item;
      int         e;

      log_edge++;
      e = log_engine;
      if (e >= 0 && !slice_in_reset(log_edge)) begin
        if (se_exp0_valid[e] === 1'b1)
          exports_logged.push_back('{log_edge, 0, int'(se_exp0_slot[e*SLOT_W +: SLOT_W]),
                                     int'(se_exp0_kind[e*KIND_W +: KIND_W]), se_exp0_data[e*DATA_W +: DATA_W]});
        if (se_exp1_valid[e] === 1'b1)
          exports_logged.push_back('{log_edge, 1, int'(se_exp1_slot[e*SLOT_W +: SLOT_W]),
                                     int'(se_exp1_kind[e*KIND_W +: KIND_W]), se_exp1_data[e*DATA_W +: DATA_W]});

        // data returned now, then reads taken now
        if (pa_pos_rdata_valid[e] === 1'b1 && reads_open[0].size() > 0) begin
          item      = reads_open[0].pop_front();
          item.data = pa_pos_rdata[e*DATA_W +: DATA_W];
          reads_logged.push_back(item);
        end
        if (pa_attr_rdata_valid[e] === 1'b1 && reads_open[1].size() > 0) begin
          item      = reads_open[1].pop_front();
          item.data = pa_attr_rdata[e*DATA_W +: DATA_W];
          reads_logged.push_back(item);
        end
        if (pa_pos_valid[e] === 1'b1 && pa_pos_ready[e] === 1'b1)
          reads_open[0].push_back('{log_edge, 0, int'(pa_pos_slot[e*SLOT_W +: SLOT_W]), 0, '0});
        if (pa_attr_valid[e] === 1'b1 && pa_attr_ready[e] === 1'b1)
          reads_open[1].push_back('{log_edge, 1, int'(pa_attr_slot[e*SLOT_W +: SLOT_W]),
                                    1 + int'(pa_attr_sel[e]), '0});
      end
    end

  function automatic void start_log(int engine);
    exports_logged.delete();
    reads_logged.delete();
    reads_open[0].delete();
    reads_open[1].delete();
    log_engine = engine;
  endfunction

  function automatic string bank_name(int slot, int kind);
    return (kind == 0) ? $sformatf("P%0d", slot % 2) : $sformatf("A%0d", 2 * (kind - 1) + slot % 2);
  endfunction

  task automatic wait_grants(int engine, int count, string what);
    int waited = 0;
    while (model.grants_to[engine] < count && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.grants_to[engine] < count)
      model.fail($sformatf("%s: engine %0d has %0d grants after %0d cycles, expected %0d", what, engine,
                           model.grants_to[engine], waited, count));
  endtask

  task automatic wait_exports_sent(int engine, int count);
    int waited = 0;
    while (engines[engine].exports_sent < count && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Grant X and Y fill the ring, so Z, granted after X's release, starts at
  // X's base. X exports one slot behind fillers that its bank cannot take
  // while it is read, then Z exports the same slot and kind on the other
  // port, behind new_fillers of its own. From Z's export on, every read must
  // return Z's data.
  task automatic regrant_case(int engine, int kind, int parity, int old_port, int fillers, int new_fillers,
                              int interval, int advance_old = 0, int advance_new = 0);
    int          new_port = 1 - old_port;
    int          slot;
    int          granted  = model.grants_to[engine];
    int          sent;
    string       what;
    int          edge_first = -1;
    int          edge_x     = -1;
    int          edge_z     = -1;
    int          ahead      = 0;
    int          missed     = 0;
    int          before_z   = 0;
    int          x_before_z = 0;
    int          after_z    = 0;
    int          x_after_z  = 0;
    int          drained    = 0;
    int          x_drained  = 0;
    int          last_busy  = -1;
    bit [127:0]  value_x;
    bit [127:0]  value_z;
    bit          busy [int];

    slot = model.base[engine] + parity;
    what = $sformatf("regrant engine %0d bank %s slot %0d", engine, bank_name(slot, kind), slot);

    // X and Y take the whole ring
    send(engine, MAX_COUNT);
    send(engine, MAX_COUNT);
    wait_grants(engine, granted + 2, what);
    send(engine, MAX_COUNT);

    // Exports that wait behind the held bank and then drain move the queue
    // rings on, one entry each. The write buffer is filled from the old port
    // first, so that every export after it enters a queue.
    if (advance_old + advance_new > 0) begin
      assemblers[engine].mode           = 3;
      assemblers[engine].fixed.slot     = slot;
      assemblers[engine].fixed.kind     = kind;
      assemblers[engine].fixed.early    = 1'b1;
      assemblers[engine].fixed_interval = 1;
      assemblers[engine].paused         = 1'b0;
      core_cycles(4);

      sent = engines[engine].exports_sent;
      for (int i = 1; i <= WB_DEPTH; i++)
        engines[engine].add_export(old_port, slot + 2 * i, kind);
      wait_exports_sent(engine, sent + WB_DEPTH);
      core_cycles(2);
      for (int i = 1; i <= advance_old; i++)
        engines[engine].add_export(old_port, slot + 2 * (WB_DEPTH + i), kind);
      for (int i = 1; i <= advance_new; i++)
        engines[engine].add_export(new_port, slot + 2 * (WB_DEPTH + advance_old + i), kind);
      wait_exports_sent(engine, sent + WB_DEPTH + advance_old + advance_new);
      core_cycles(4);

      assemblers[engine].paused = 1'b1;
      core_cycles(30);
    end

    // The reads come before the exports on purpose, to hold the bank.
    start_log(engine);
    assemblers[engine].mode           = 3;
    assemblers[engine].fixed.slot     = slot;
    assemblers[engine].fixed.kind     = kind;
    assemblers[engine].fixed.early    = 1'b1;
    assemblers[engine].fixed_interval = interval;
    assemblers[engine].paused         = 1'b0;
    core_cycles(4);

    sent = engines[engine].exports_sent;
    for (int i = 1; i <= fillers; i++)
      engines[engine].add_export(old_port, slot + 2 * i, kind);
    engines[engine].add_export(old_port, slot, kind);
    wait_exports_sent(engine, sent + fillers + 1);
    core_cycles(2);

    // X's slots go back, Z is granted over them and exports on the other port
    distributor.add_release(engine, MAX_COUNT);
    wait_grants(engine, granted + 3, what);
    for (int i = 1; i <= new_fillers; i++)
      engines[engine].add_export(new_port, slot + 2 * i, kind);
    engines[engine].add_export(new_port, slot, kind);
    wait_exports_sent(engine, sent + fillers + new_fillers + 2);
    core_cycles(12);

    // the reads stop, the buffers drain, and the slot is read again
    assemblers[engine].paused = 1'b1;
    core_cycles(30);
    assemblers[engine].mode           = 0;
    assemblers[engine].paused         = 1'b0;
    assemblers[engine].fixed_interval = 1;
    repeat (6)
      assemblers[engine].add_read(slot, kind);
    wait_reads(engine);
    log_engine = -1;

    // exports as taken at the pins
    foreach (exports_logged[i]) begin
      pin_event_t item = exports_logged[i];
      if (item.kind != kind || item.slot % 2 != parity)
        continue;
      if (edge_first < 0)
        edge_first = item.edge_number;
      if (item.port == old_port && item.slot == slot && edge_z < 0) begin
        edge_x  = item.edge_number;
        value_x = item.data;
      end else if (item.port == new_port && item.slot == slot) begin
        edge_z  = item.edge_number;
        value_z = item.data;
      end
      if (item.port == old_port && edge_z < 0)
        ahead++;
    end
    if (edge_x < 0 || edge_z < 0) begin
      model.fail($sformatf("%s: exports not seen (X at edge %0d, Z at edge %0d)", what, edge_x, edge_z));
      return;
    end

    // reads of the slot, and the edges at which the bank was read
    foreach (reads_logged[i]) begin
      pin_event_t item = reads_logged[i];
      if (item.kind != kind || item.slot % 2 != parity)
        continue;
      busy[item.edge_number] = 1'b1;
      if (item.slot != slot)
        continue;
      if (item.edge_number > edge_x && item.edge_number < edge_z) begin
        before_z++;
        if (item.data == value_x)
          x_before_z++;
      end else if (item.edge_number >= edge_z && item.edge_number <= edge_z + 12) begin
        after_z++;
        if (item.data != value_z)
          x_after_z++;
      end else if (item.edge_number > edge_z + 12) begin
        drained++;
        if (item.data != value_z)
          x_drained++;
      end
    end
    for (int n = edge_first; n <= edge_z; n++)
      if (!busy.exists(n))
        missed++;

    $display("%s: X on port %0d at edge %0d behind %0d exports to the bank, Z on port %0d at edge %0d behind %0d",
             what, old_port, edge_x, ahead - 1, new_port, edge_z, new_fillers);
    $display("%s: %0d of %0d reads between X and Z returned X, %0d of %0d reads from Z on and %0d of %0d after the drain returned other data than Z",
             what, x_before_z, before_z, x_after_z, after_z, x_drained, drained);

    // the state reached: no write to the bank from the first export to Z
    if (interval == 1) begin
      if (missed > 0)
        model.fail($sformatf("%s coverage: bank not read at %0d edges between edge %0d and Z", what, missed,
                             edge_first));
      else if (ahead > WB_DEPTH)
        $display("%s coverage: X and Z waited at once in the export queues of ports %0d and %0d", what,
                 old_port, new_port);
      else if (ahead == WB_DEPTH)
        $display("%s coverage: X waited in the write buffer and Z in the export queue of port %0d", what,
                 new_port);
      else
        model.fail($sformatf("%s coverage: only %0d exports to the bank ahead of Z", what, ahead));
      if (before_z == 0 || x_before_z != before_z)
        model.fail($sformatf("%s coverage: %0d of %0d reads between X and Z returned X", what, x_before_z,
                             before_z));
    end

    // an export of an earlier grant never wins over the present grant's
    if (after_z == 0 || drained == 0)
      model.fail($sformatf("%s: %0d reads from Z's export and %0d after the drain", what, after_z, drained));
    if (x_after_z > 0 || x_drained > 0)
      model.fail($sformatf("%s: %0d reads while Z waited and %0d after the drain returned other data than Z, whose grant came after X's",
                           what, x_after_z, x_drained));

    // Y and Z go back, so the engine's next case starts with a full credit
    distributor.add_release(engine, 2 * MAX_COUNT);
    core_cycles(8);
  endtask

  task automatic regrant_while_waiting();
    configure(ORDER_INTERLEAVED, 100, 0, 0, 1'b0);
    distributor.auto_release = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      engines[e].export_grants = 1'b0;

    // Every engine, bank and port order, with both exports in the queues,
    // since each slice has its own ports and each bank its own order. X and
    // Z take the heads of their queues or the entries behind, in two pairs.
    for (int e = 0; e < ENGINES; e++)
      for (int bank = 0; bank < 6; bank++)
        for (int old_port = 0; old_port < 2; old_port++)
          for (int depth = 0; depth < 2; depth++)
            regrant_case(e, (bank < 2) ? 0 : 1 + (bank - 2) / 2, bank % 2, old_port,
                         WB_DEPTH + (e + bank + depth) % 2, depth, 1);

    // X and Z in every pair of entries of their queues, for both port orders
    // and both read ports of every slice. In each case X and Z are the first
    // exports to enter their queues after the advance, so every ring moves on
    // by the advance plus one. Entries are counted from the ring positions at
    // the first case of the slice, which are not known.
    for (int e = 0; e < ENGINES; e++) begin
      int position [2] = '{0, 0};

      for (int read_port = 0; read_port < 2; read_port++)
        for (int old_port = 0; old_port < 2; old_port++)
          for (int entry_x = 0; entry_x < EXPQ_DEPTH; entry_x++)
            for (int entry_z = 0; entry_z < EXPQ_DEPTH; entry_z++) begin
              int new_port    = 1 - old_port;
              int advance_old = (entry_x - position[old_port] + EXPQ_DEPTH) % EXPQ_DEPTH;
              int advance_new = (entry_z - position[new_port] + EXPQ_DEPTH) % EXPQ_DEPTH;
              int kind        = (read_port == 0) ? 0 : 1 + (e + entry_x) % 2;

              regrant_case(e, kind, (e + entry_z) % 2, old_port, WB_DEPTH, 0, 1, advance_old, advance_new);
              position[old_port] = (entry_x + 1) % EXPQ_DEPTH;
              position[new_port] = (entry_z + 1) % EXPQ_DEPTH;
            end
    end

    // X in the write buffer, and reads in every other cycle
    regrant_case(3, 0, 1, 1, WB_DEPTH - 1, 0, 1);
    regrant_case(4, 2, 1, 0, WB_DEPTH - 1, 0, 1);
    regrant_case(6, 1, 1, 0, 10, 0, 2);

    distributor.popped.delete();
    restore_agents();
    wait_idle(2000, "regrant");
    check_quiet_status("regrant");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int  fabric_edges;
    real core_start_ns;
    int  core_cycles_low;

    core_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    ahb_haddr     = '0;
    ahb_hsize     = 3'b010;
    ahb_hwdata    = '0;
    ahb_idle();
    se_req_valid  = '0;
    se_exp0_valid = '0;
    se_exp1_valid = '0;
    pa_pos_valid  = '0;
    pa_attr_valid = '0;
    pd_gol_ready  = 1'b0;
    pd_rel_valid  = 1'b0;
    ctrl_expected = CTRL_RESET;

    wait (agents_built);
    if ($value$plusargs("fab_reset_edges=%d", fabric_edges)) begin
      if (!$value$plusargs("core_start_ns=%f", core_start_ns))
        core_start_ns = 0.1;
      if (!$value$plusargs("core_reset_cycles=%d", core_cycles_low))
        core_cycles_low = 4;
      power_up(fabric_edges, core_start_ns, core_cycles_low);
    end else begin
      core_cycles(8);
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_cycles(8);
    end
    $display("test %s seed %0d revision %s period %0.3f ns", test_name, seed, rev_b0 ? "B0" : "A0", core_period_ns);

    case (test_name)
      "workload":      run_workload(ORDER_INTERLEAVED, "export_rate", 2.0);
      "kind_by_kind":  run_workload(ORDER_KIND_BY_KIND, "kind_by_kind_rate", 1.25);
      "grant_burst":   run_grant_burst();
      "random":        run_random();
      "bank_conflict": run_bank_conflict();
      "space_wrap":    run_space_wrap();
      "illegal":       run_illegal();
      "core_reset":    run_core_reset();
      "fab_reset":     run_fab_reset();
      "registers":     run_registers();
      "corners":       run_corners();
      "power_up":      check_quiet_status("power-up");
      default:         model.fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  initial begin
    #(120000.0);
    model.fail("watchdog: the run did not end within 120 us");
    finish_run();
  end

  function automatic void finish_run();
    $display("reads %0d, data compared %0d, grants %0d, exports %0d", model.reads_checked, model.data_checked,
             model.grants_since_reset, total_exports());
    if (model.reads_checked > 0) begin
      $display("FIGURE read_latency %0d", model.max_latency);
      if (model.min_latency != READ_LATENCY || model.max_latency != READ_LATENCY)
        model.fail($sformatf("read_latency %0d to %0d, expected %0d", model.min_latency, model.max_latency,
                             READ_LATENCY));
    end
    $display("FIGURE cycles %0d", edge_count);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
      $error("%0d errors", model.errors);
    end
    $finish;
  endfunction

  function automatic int total_exports();
    int total = 0;
    for (int e = 0; e < ENGINES; e++)
      total += engines[e].exports_sent;
    return total;
  endfunction

endmodule
