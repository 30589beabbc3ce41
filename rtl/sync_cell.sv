// ---------------------------------------------------------------------------
// sync_cell.sv : two-flop synchronizer for one signal
// ---------------------------------------------------------------------------
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage    <= data_in;
    data_out <= stage;
  end

endmodule
