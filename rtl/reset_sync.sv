// ---------------------------------------------------------------------------
// reset_sync.sv : two-flop synchronizer for an active-low reset
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The reset pin is sampled as data in both directions, because no flop of
  // the kit has an asynchronous reset.
  logic sample_n;

  always_ff @(posedge clk) begin
    sample_n  <= rst_in_n;
    rst_out_n <= sample_n;
  end

endmodule
