// ---------------------------------------------------------------------------
// head_buffer.sv : oldest requests of one engine
// ---------------------------------------------------------------------------
module head_buffer
  import export_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // request link
  input  logic               req_valid,
  input  logic [SEQ_W-1:0]   req_seq,
  input  logic [COUNT_W-1:0] req_vtx_count,
  input  logic [COUNT_W-1:0] req_prim_count,
  output logic               req_credit,

  // oldest two entries
  input  logic               pop,
  output logic               head_valid,
  output logic [SEQ_W-1:0]   head_seq,
  output logic [COUNT_W-1:0]  head_count,
  output logic [COUNT_W-1:0]  head_record_count,
  output logic                head_over,
  output logic [COUNT_W-1:0] head_prim_count,
  output logic               second_valid,
  output logic [SEQ_W-1:0]   second_seq
);

  localparam int DEPTH = HEAD_DEPTH;

  typedef struct packed {
    logic [SEQ_W-1:0]   seq;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] prim_count;
  } entry_t;

  entry_t             incoming;
  entry_t             entry [DEPTH];
  entry_t             head;
  entry_t             second;
  logic [DEPTH-1:0]   write_ptr;
  logic [DEPTH-1:0]   read_ptr;
  logic [DEPTH-1:0]   second_ptr;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   entry_clk;
  logic               head_over_now;
  logic               second_over_now;
  logic [COUNT_W-1:0] head_clamped;
  logic [COUNT_W-1:0] second_clamped;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  // Requests from the far slices arrive late in the cycle, so they are stored
  // as received and clamped on the way out.
  assign incoming.seq        = req_seq;
  assign incoming.count      = req_vtx_count;
  assign incoming.prim_count = req_prim_count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  assign write_select = req_valid ? write_ptr : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  // Both pointers are one-hot, so the head is an AND-OR of the entries.
  assign second_ptr = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= DEPTH'(1);
      read_ptr   <= DEPTH'(1);
      occupied   <= '0;
      req_credit <= 1'b0;
    end
    else begin
      if (req_valid) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= second_ptr;
      end
      occupied   <= (occupied | write_select) & ~(pop ? read_ptr : '0);
      req_credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Head and second entry
  // ---------------------------------------------------------------------------
  always_comb begin
    head   = '0;
    second = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head   = head | (read_ptr[i] ? entry[i] : '0);
      second = second | (second_ptr[i] ? entry[i] : '0);
    end
  end

  assign head_valid      = |(occupied & read_ptr);
  assign head_seq        = head.seq;
  assign head_prim_count = head.prim_count;
  assign second_valid    = |(occupied & second_ptr);
  assign second_seq      = second.seq;

  // ---------------------------------------------------------------------------
  // Clamped head count
  // ---------------------------------------------------------------------------
  // The count of the entry that heads the buffer after this edge is clamped
  // and registered, so the grant loop's credit arithmetic starts from flops. It is reloaded in every cycle and agrees with the
  // registered match flag, which is formed from the same entry. Both
  // candidates are clamped before the late pop selects one. A second copy
  // feeds the record and the base, so the adders see a light load.
  count_clamp u_head_clamp (
    .count   (head.count),
    .over    (head_over_now),
    .clamped (head_clamped)
  );

  count_clamp u_second_clamp (
    .count   (second.count),
    .over    (second_over_now),
    .clamped (second_clamped)
  );

  always_ff @(posedge clk) begin
    head_count        <= pop ? second_clamped : head_clamped;
    head_record_count <= pop ? second_clamped : head_clamped;
    head_over         <= pop ? second_over_now : head_over_now;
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
      assert (!(req_valid && |(occupied & write_ptr)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
