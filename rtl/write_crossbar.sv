// ---------------------------------------------------------------------------
// write_crossbar.sv : export queue heads to the bank write buffers
// ---------------------------------------------------------------------------
module write_crossbar
  import export_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0]                        source_valid,
  input  logic [1:0][ROW_W-1:0]             source_row,
  input  logic [1:0][BANKS-1:0]             source_bank,
  input  logic [1:0][DATA_W-1:0]            source_data,
  input  logic [1:0][BANKS-1:0]             older_waits,
  output logic [1:0]                        take,

  input  logic [BANKS-1:0]                  space,
  output logic [BANKS-1:0]                  push,
  output logic [BANKS-1:0][ROW_W-1:0]       push_row,
  output logic [BANKS-1:0][DATA_W-1:0]      push_data
);

  logic [BANKS-1:0] request0;
  logic [BANKS-1:0] request1;
  logic [BANKS-1:0] grant0;
  logic [BANKS-1:0] grant1;
  logic [BANKS-1:0] turn;

  // ---------------------------------------------------------------------------
  // Arbitration per bank
  // ---------------------------------------------------------------------------
  // A source waits while the other port's queue holds an older export to
  // its bank, so each bank is written in the order the exports were taken.
  // Only two exports taken in one cycle can still meet here, and turn set
  // then gives port 1 the bank.
  assign request0 = source_valid[0] ? (source_bank[0] & ~older_waits[0]) : '0;
  assign request1 = source_valid[1] ? (source_bank[1] & ~older_waits[1]) : '0;
  assign grant0   = space & request0 & (~request1 | ~turn);
  assign grant1   = space & request1 & (~request0 | turn);
  assign push     = grant0 | grant1;
  assign take[0]  = |grant0;
  assign take[1]  = |grant1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end
    else begin
      turn <= turn ^ (space & request0 & request1);
    end
  end

  // ---------------------------------------------------------------------------
  // Data to the buffers
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign push_row[b]  = grant1[b] ? source_row[1]  : source_row[0];
    assign push_data[b] = grant1[b] ? source_data[1] : source_data[0];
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
      assert ((grant0 & grant1) == '0);
      assert (!source_valid[0] || (source_bank[0] & (source_bank[0] - 1'b1)) == '0);
      assert (!source_valid[1] || (source_bank[1] & (source_bank[1] - 1'b1)) == '0);
    end
  end

endmodule
