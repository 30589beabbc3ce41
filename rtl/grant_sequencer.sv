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
  logic [ENGINES-1:0]              match;
  logic [ENGINES-1:0]              match_next;
  logic [ENGINES-1:0]              hold_match;
  logic [ENGINES-1:0]              shift_match;
  logic [ENGINES-1:0]              pop_match;
  logic [ENGINES-1:0][CREDIT_W-1:0] credit;
  logic [ENGINES-1:0][CREDIT_W-1:0] credit_next;
  logic [ENGINES-1:0][SLOT_W-1:0]  base;
  logic [ENGINES-1:0]              room;
  logic [ENGINES-1:0]              eligible;
  logic [ENGINES-1:0]              grant;
  logic                            grant_any;
  logic                            release_fire;
  logic [ENGINES-1:0]              release_hit;
  logic [RELEASE_W-1:0]            release_count;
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
  // match is registered, so the loop is an AND of registered terms, a
  // lowest-engine priority and the one-hot selects below.
  assign eligible  = match & room & ~engine_hold & {ENGINES{grant_enable && !list_full}};
  assign grant_any = |eligible;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      grant[e] = eligible[e] && !(|(eligible & ENGINES'((1 << e) - 1)));
    end
  end

  assign pop = grant;

  // ---------------------------------------------------------------------------
  // Head match for the next cycle
  // ---------------------------------------------------------------------------
  // Three cases are compared on registers and the grant picks one: nothing
  // granted, another engine granted (next_seq moves on), or this engine
  // granted (its second entry becomes the head).
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      hold_match[e]  = head_valid[e] && (head_seq[e] == next_seq);
      shift_match[e] = head_valid[e] && (head_seq[e] == next_seq_plus);
      pop_match[e]   = second_valid[e] && (second_seq[e] == next_seq_plus);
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

  always_ff @(posedge clk) begin
    if (release_fire) begin
      release_count <= rel_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit update
  // ---------------------------------------------------------------------------
  // Both outcomes of the grant are formed before the grant is known. A release
  // that overflows saturates first, then the grant is taken from 512.
  always_comb begin
    logic [CREDIT_W:0]   release_sum;
    logic [CREDIT_W-1:0] credit_less;
    logic [CREDIT_W-1:0] keep_value;
    logic [CREDIT_W-1:0] grant_value;
    for (int e = 0; e < ENGINES; e++) begin
      release_sum     = {1'b0, credit[e]} + {1'b0, release_count};
      release_over[e] = release_hit[e] && (release_sum > {1'b0, CREDIT_FULL});
      credit_less     = credit[e] - CREDIT_W'(head_count[e]);
      if (!release_hit[e]) begin
        keep_value  = credit[e];
        grant_value = credit_less;
      end
      else if (release_over[e]) begin
        keep_value  = CREDIT_FULL;
        grant_value = CREDIT_FULL - CREDIT_W'(head_count[e]);
      end
      else begin
        keep_value  = release_sum[CREDIT_W-1:0];
        grant_value = credit_less + release_count;
      end
      credit_next[e] = grant[e] ? grant_value : keep_value;
    end
  end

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
      record_engine     = record_engine | (grant[e] ? ENGINE_W'(e) : '0);
      record_base       = record_base | (grant[e] ? base[e] : '0);
      record_vtx_count  = record_vtx_count | (grant[e] ? head_count[e] : '0);
      record_prim_count = record_prim_count | (grant[e] ? head_prim_count[e] : '0);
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
      base               <= '0;
      gnt_valid          <= '0;
      grant_total        <= '0;
      count_over_event   <= 1'b0;
      release_over_event <= 1'b0;
    end
    else begin
      if (grant_any) begin
        next_seq      <= next_seq_plus;
        next_seq_plus <= next_seq_plus + 1'b1;
        grant_total   <= grant_total + 1'b1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e]) begin
          base[e] <= base[e] + SLOT_W'(head_count[e]);
        end
      end
      match              <= match_next;
      credit             <= credit_next;
      gnt_valid          <= grant;
      count_over_event   <= |(grant & head_over);
      release_over_event <= |release_over;
    end
  end

  // grant fields to the slices
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        gnt_seq[e]   <= next_seq;
        gnt_base[e]  <= base[e];
        gnt_count[e] <= head_count[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~head_valid) == '0);
      for (int e = 0; e < ENGINES; e++) begin
        assert (credit[e] <= CREDIT_FULL);
        assert (!grant[e] || (credit[e] >= CREDIT_W'(head_count[e])));
      end
    end
  end

endmodule
