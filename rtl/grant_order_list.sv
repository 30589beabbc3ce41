// ---------------------------------------------------------------------------
// grant_order_list.sv : FIFO of grant records for the distributor
// ---------------------------------------------------------------------------
module grant_order_list
  import export_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // records from the sequencer
  input  logic                 push,
  input  logic [ENGINE_W-1:0]  push_engine,
  input  logic [SEQ_W-1:0]     push_seq,
  input  logic [SLOT_W-1:0]    push_base,
  input  logic [COUNT_W-1:0]   push_vtx_count,
  input  logic [COUNT_W-1:0]   push_prim_count,
  output logic                 full,
  output logic [5:0]           count,

  // primitive distributor
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [ENGINE_W-1:0]  out_engine,
  output logic [SEQ_W-1:0]     out_seq,
  output logic [SLOT_W-1:0]    out_base,
  output logic [COUNT_W-1:0]   out_vtx_count,
  output logic [COUNT_W-1:0]   out_prim_count
);

  localparam int DEPTH = GOL_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  typedef struct packed {
    logic [ENGINE_W-1:0] engine;
    logic [SEQ_W-1:0]    seq;
    logic [SLOT_W-1:0]   base;
    logic [COUNT_W-1:0]  vtx_count;
    logic [COUNT_W-1:0]  prim_count;
  } record_t;

  record_t          incoming;
  record_t          written;
  record_t          entry [DEPTH];
  record_t          following;
  record_t          head;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_ptr_plus;
  logic [DEPTH-1:0] entry_clk;
  logic             input_clk;
  logic             write;
  logic [5:0]       stored_count;
  logic             pop;
  logic             almost_full;
  logic             single;

  assign incoming.engine     = push_engine;
  assign incoming.seq        = push_seq;
  assign incoming.base       = push_base;
  assign incoming.vtx_count  = push_vtx_count;
  assign incoming.prim_count = push_prim_count;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The record is registered before it is written, so the grant loop drives
  // one register per bit. It counts as held by the list from the grant on.
  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    written <= incoming;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Every record is written to an entry, including one that also goes
  // straight to the output register.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    record_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_ptr == PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= written;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  // count holds the records granted and not popped, and gives full. It is
  // updated from precomputed terms, so the late push and pop only drive
  // selects. stored_count holds the records already written to entries.
  assign pop           = out_valid && out_ready;
  assign almost_full   = count == 6'(DEPTH - 1);
  assign single        = stored_count == 6'd1;
  assign read_ptr_plus = read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write        <= 1'b0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      count        <= '0;
      stored_count <= '0;
      full         <= 1'b0;
      out_valid    <= 1'b0;
    end
    else begin
      write <= push;
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr_plus;
      end
      case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
      case ({write, pop})
        2'b10:   stored_count <= stored_count + 1'b1;
        2'b01:   stored_count <= stored_count - 1'b1;
        default: stored_count <= stored_count;
      endcase
      full      <= !pop && (full || (almost_full && push));
      out_valid <= write || (out_valid && !(pop && single));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The oldest record is held in a register, so the distributor ports leave
  // from flops. After a pop it takes the next entry, or the record written in
  // the same cycle when the list held one.
  assign following = entry[read_ptr_plus];

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= single ? written : following;
    end
    else if (write && !out_valid) begin
      head <= written;
    end
  end

  assign out_engine     = head.engine;
  assign out_seq        = head.seq;
  assign out_base       = head.base;
  assign out_vtx_count  = head.vtx_count;
  assign out_prim_count = head.prim_count;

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
      assert (!(push && full));
      assert (count <= 6'(DEPTH));
      assert (full == (count == 6'(DEPTH)));
      assert (count == stored_count + 6'(write));
      assert (out_valid == (stored_count != '0));
    end
  end

endmodule
