// ==============================================================================
// scan_shift_tb.sv: pattern shift through the scan chains
// ==============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int CYCLES = 64;
  parameter int SEED   = 1;

  logic              clock   = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Both clocks of the top run together, because shift needs no crossing.
`ifdef TOP_LEVEL
  export_unit dut (
    .core_clk (clock),
    .fab_clk  (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  export_slice dut (
    .core_clk (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #5 clock = ~clock;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // The output is sampled on the falling edge, before the next input is set.
  initial begin
    void'($urandom(SEED));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in     = CHAINS'({$urandom, $urandom});
      sent[cycle] = scan_in;
    end

    // Patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("chain %0d sent ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $write("%b", sent[cycle][chain]);
      $write("\nchain %0d seen ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $write("%b", seen[cycle][chain]);
      $write("\n");
    end
    $finish;
  end

endmodule
