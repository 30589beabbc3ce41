// ---------------------------------------------------------------------------
// request_queue.sv : request FIFO, credit link and grant register
// ---------------------------------------------------------------------------
module request_queue
  import export_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [SEQ_W-1:0]     req_seq,
  input  logic [COUNT_W-1:0]   req_vtx_count,
  input  logic [COUNT_W-1:0]   req_prim_count,

  output logic                 link_valid,
  output logic [SEQ_W-1:0]     link_seq,
  output logic [COUNT_W-1:0]   link_vtx_count,
  output logic [COUNT_W-1:0]   link_prim_count,
  input  logic                 link_credit,

  input  logic                 grant_in_valid,
  input  logic [SEQ_W-1:0]     grant_in_seq,
  input  logic [SLOT_W-1:0]    grant_in_base,
  input  logic [COUNT_W-1:0]   grant_in_count,
  output logic                 grant_valid,
  output logic [SEQ_W-1:0]     grant_seq,
  output logic [SLOT_W-1:0]    grant_base,
  output logic [COUNT_W-1:0]   grant_count
);

  localparam int DEPTH         = REQ_DEPTH;
  localparam int PTR_W         = 3;
  localparam int COUNT_QW      = 4;
  localparam int CREDIT_LINK_W = 3;
  localparam int ENTRY_W       = SEQ_W + 2 * COUNT_W;

  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic [COUNT_QW-1:0]           count;
  logic [COUNT_QW-1:0]           count_next;
  logic                          push;
  logic                          send;
  logic [DEPTH-1:0]              entry_clk;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0]            head;
  logic                          credit_return;
  logic [CREDIT_LINK_W-1:0]      credits;
  logic [CREDIT_LINK_W-1:0]      credits_next;
  logic                          link_clk;

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  assign push       = req_valid && req_ready;
  assign count_next = count + COUNT_QW'(push) - COUNT_QW'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      req_ready <= 1'b0;
    end
    else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count     <= count_next;
      req_ready <= (count_next < COUNT_QW'(DEPTH));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_W-1:0] fields;

    always_ff @(posedge entry_clk[i]) begin
      fields <= {req_seq, req_vtx_count, req_prim_count};
    end

    assign entry[i] = fields;
  end

  assign head = entry[read_ptr];

  // ---------------------------------------------------------------------------
  // Credit link to the head buffer
  // ---------------------------------------------------------------------------
  // A credit returned in the capture register can be spent in the same cycle.
  assign send         = (count != '0) && ((credits != '0) || credit_return);
  assign credits_next = credits + CREDIT_LINK_W'(credit_return) - CREDIT_LINK_W'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDIT_LINK_W'(HEAD_DEPTH);
      link_valid    <= 1'b0;
    end
    else begin
      credit_return <= link_credit;
      credits       <= credits_next;
      link_valid    <= send;
    end
  end

  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    {link_seq, link_vtx_count, link_prim_count} <= head;
  end

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= grant_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_seq   <= grant_in_seq;
    grant_base  <= grant_in_base;
    grant_count <= grant_in_count;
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
      assert (credits_next <= CREDIT_LINK_W'(HEAD_DEPTH));
      assert (count <= COUNT_QW'(DEPTH));
    end
  end

endmodule
