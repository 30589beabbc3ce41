// ---------------------------------------------------------------------------
// grant_sequencer.sv : ordered grant loop with per-engine credits
// ---------------------------------------------------------------------------
module grant_sequencer
  import export_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // control word
  input  logic                              grant_enable,
  input  logic [ENGINES-1:0]                engine_hold,

  // head buffers
  input  logic [ENGINES-1:0]                head_valid,
  input  logic [ENGINES-1:0][SEQ_W-1:0]     head_seq,
  input  logic [ENGINES-1:0][COUNT_W-1:0]   head_count,
  input  logic [ENGINES-1:0][COUNT_W-1:0]   head_record_count,
  input  logic [ENGINES-1:0]                head_over,
  input  logic [ENGINES-1:0][COUNT_W-1:0]   head_prim_count,
  input  logic [ENGINES-1:0]                second_valid,
  input  logic [ENGINES-1:0][SEQ_W-1:0]     second_seq,
  output logic [ENGINES-1:0]                pop,

  // grants to the slices
  output logic [ENGINES-1:0]                gnt_valid,
  output logic [ENGINES-1:0][SEQ_W-1:0]     gnt_seq,
  output logic [ENGINES-1:0][SLOT_W-1:0]    gnt_base,
  output logic [ENGINES-1:0][COUNT_W-1:0]   gnt_count,

  // grant-order list
  input  logic                              list_full,
  output logic                              record_push,
  output logic [ENGINE_W-1:0]               record_engine,
  output logic [SEQ_W-1:0]                  record_seq,
  output logic [SLOT_W-1:0]                 record_base,
  output logic [COUNT_W-1:0]                record_vtx_count,
  output logic [COUNT_W-1:0]                record_prim_count,

  // releases
  input  logic                              rel_valid,
  output logic                              rel_ready,
  input  logic [ENGINE_W-1:0]               rel_engine,
  input  logic [RELEASE_W-1:0]              rel_count,

  // status
  output logic [SEQ_W-1:0]                  next_seq,
  output logic [31:0]                       grant_total,
  output logic                              count_over_event,
  output logic                              release_over_event
);

  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(SLOTS);
  localparam logic [CREDIT_W-1:0] ROOM_MIN    = CREDIT_W'(MAX_COUNT);

  logic [SEQ_W-1:0]                next_seq_plus;
  logic [SEQ_W-1:0]                next_seq_step;
  logic [ENGINES-1:0]              match;
  logic [ENGINES-1:0]              match_next;
  logic [ENGINES-1:0]              hold_match;
  logic [ENGINES-1:0]              shift_match;
  logic [ENGINES-1:0]              pop_match;
  logic [ENGINES-1:0][CREDIT_W-1:0] credit;
  logic [ENGINES-1:0][CREDIT_W-1:0] credit_next;
  logic [ENGINES-1:0][CREDIT_W-1:0] headroom;
  logic [ENGINES-1:0][CREDIT_W-1:0] headroom_next;
  logic [ENGINES-1:0][SLOT_W-1:0]  base;
  logic [ENGINES-1:0]              room;
  logic [ENGINES-1:0]              lowest_match;
  logic [ENGINES-1:0]              eligible;
  logic [ENGINES-1:0]              grant;
  logic                            grant_any;
  logic                            release_fire;
  logic [ENGINES-1:0]              release_hit;
  logic [ENGINES-1:0][RELEASE_W-1:0] release_count;
  logic [ENGINES-1:0]              release_over;

  // ---------------------------------------------------------------------------
  // Room check
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      room[e] = credit[e] >= ROOM_MIN;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant select
  // ---------------------------------------------------------------------------
  // match is registered, and only the lowest engine that holds next_seq may
  // be granted, so the selects of the record and of the state come from
  // registers and the grant itself is an AND of registered terms.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      lowest_match[e] = match[e] && !(|(match & ENGINES'((1 << e) - 1)));
    end
  end

  assign eligible  = lowest_match & room & ~engine_hold & {ENGINES{grant_enable && !list_full}};
  assign grant     = eligible;
  assign grant_any = |eligible;

  assign pop = grant;

  // ---------------------------------------------------------------------------
  // Head match for the next cycle
  // ---------------------------------------------------------------------------
  // Three cases are compared on registers and the grant picks one: nothing
  // granted, another engine granted (next_seq moves on), or this engine
  // granted (its second entry becomes the head).
  for (genvar e = 0; e < ENGINES; e++) begin : g_match
    sequence_match u_match (
      .head_valid    (head_valid[e]),
      .head_seq      (head_seq[e]),
      .second_valid  (second_valid[e]),
      .second_seq    (second_seq[e]),
      .next_seq      (next_seq),
      .next_seq_plus (next_seq_plus),
      .hold_match    (hold_match[e]),
      .shift_match   (shift_match[e]),
      .pop_match     (pop_match[e])
    );
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!grant_any) begin
        match_next[e] = hold_match[e];
      end
      else if (grant[e]) begin
        match_next[e] = pop_match[e];
      end
      else begin
        match_next[e] = shift_match[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release port
  // ---------------------------------------------------------------------------
  // A release is registered at the port and reaches the credit one cycle
  // later, because the port's input budget leaves no time for the adder.
  assign release_fire = rel_valid && rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ready   <= 1'b0;
      release_hit <= '0;
    end
    else begin
      rel_ready <= 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        release_hit[e] <= release_fire && (rel_engine == ENGINE_W'(e));
      end
    end
  end

  // One copy of the count for each engine keeps the fan-out off the adders.
  always_ff @(posedge clk) begin
    if (release_fire) begin
      for (int e = 0; e < ENGINES; e++) begin
        release_count[e] <= rel_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit update
  // ---------------------------------------------------------------------------
  // Every outcome is formed straight from registers, each with one adder, and
  // the late grant only selects among them. A release that overflows
  // saturates first, then the grant is taken from 512. The headroom register
  // holds 512 less the credit, so the overflow test compares two registers.
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    logic                over;
    logic [CREDIT_W-1:0] credit_release;
    logic [CREDIT_W-1:0] credit_grant;
    logic [CREDIT_W-1:0] credit_grant_release;
    logic [CREDIT_W-1:0] credit_full_grant;
    logic [CREDIT_W-1:0] headroom_release;
    logic [CREDIT_W-1:0] headroom_grant;
    logic [CREDIT_W-1:0] headroom_grant_release;
    logic [CREDIT_W-1:0] credit_keep;
    logic [CREDIT_W-1:0] credit_take;
    logic [CREDIT_W-1:0] headroom_keep;
    logic [CREDIT_W-1:0] headroom_take;

    credit_arithmetic u_arithmetic (
      .credit                 (credit[e]),
      .headroom               (headroom[e]),
      .count                  (head_count[e]),
      .release_count          (release_count[e]),
      .release_over           (over),
      .credit_release         (credit_release),
      .credit_grant           (credit_grant),
      .credit_grant_release   (credit_grant_release),
      .credit_full_grant      (credit_full_grant),
      .headroom_release       (headroom_release),
      .headroom_grant         (headroom_grant),
      .headroom_grant_release (headroom_grant_release)
    );

    assign release_over[e] = release_hit[e] && over;

    always_comb begin
      if (!release_hit[e]) begin
        credit_keep   = credit[e];
        credit_take   = credit_grant;
        headroom_keep = headroom[e];
        headroom_take = headroom_grant;
      end
      else if (over) begin
        credit_keep   = CREDIT_FULL;
        credit_take   = credit_full_grant;
        headroom_keep = '0;
        headroom_take = CREDIT_W'(head_count[e]);
      end
      else begin
        credit_keep   = credit_release;
        credit_take   = credit_grant_release;
        headroom_keep = headroom_release;
        headroom_take = headroom_grant_release;
      end
    end

    assign credit_next[e]   = grant[e] ? credit_take : credit_keep;
    assign headroom_next[e] = grant[e] ? headroom_take : headroom_keep;
  end

  // The increment sits in a kept module, so that synthesis cannot fold the
  // late grant into its carry chain.
  partial_adder #(
    .WIDTH (SEQ_W)
  ) u_next_seq_step (
    .a         (next_seq_plus),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (next_seq_step),
    .carry_out ()
  );

  // ---------------------------------------------------------------------------
  // Grant record
  // ---------------------------------------------------------------------------
  // The granted head holds next_seq, so the record takes it from the register.
  always_comb begin
    record_engine     = '0;
    record_base       = '0;
    record_vtx_count  = '0;
    record_prim_count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      record_engine     = record_engine | (lowest_match[e] ? ENGINE_W'(e) : '0);
      record_base       = record_base | (lowest_match[e] ? base[e] : '0);
      record_vtx_count  = record_vtx_count | (lowest_match[e] ? head_record_count[e] : '0);
      record_prim_count = record_prim_count | (lowest_match[e] ? head_prim_count[e] : '0);
    end
  end

  assign record_push = grant_any;
  assign record_seq  = next_seq;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq           <= '0;
      next_seq_plus      <= SEQ_W'(1);
      match              <= '0;
      credit             <= {ENGINES{CREDIT_FULL}};
      headroom           <= '0;
      base               <= '0;
      gnt_valid          <= '0;
      grant_total        <= '0;
      count_over_event   <= 1'b0;
      release_over_event <= 1'b0;
    end
    else begin
      if (grant_any) begin
        next_seq      <= next_seq_plus;
        next_seq_plus <= next_seq_step;
      end
      if (|gnt_valid) begin
        grant_total <= grant_total + 1'b1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          base[e] <= base[e] + SLOT_W'(head_record_count[e]);
        end
      end
      match              <= match_next;
      credit             <= credit_next;
      headroom           <= headroom_next;
      gnt_valid          <= grant;
      count_over_event   <= |(grant & head_over);
      release_over_event <= |release_over;
    end
  end

  // Grant fields to the slices are loaded whenever the engine holds next_seq,
  // which keeps the late grant off their enables. The slices read them only
  // with gnt_valid.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (lowest_match[e]) begin
        gnt_seq[e]   <= next_seq;
        gnt_base[e]  <= base[e];
        gnt_count[e] <= head_record_count[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks start once a reset has been seen, because the registers may
  // power up in any state. Synthesis drops the flag with the checks.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~head_valid) == '0);
      for (int e = 0; e < ENGINES; e++) begin
        assert (credit[e] <= CREDIT_FULL);
        assert (credit[e] + headroom[e] == CREDIT_FULL);
        assert (!grant[e] || (credit[e] >= CREDIT_W'(head_count[e])));
      end
    end
  end

endmodule
