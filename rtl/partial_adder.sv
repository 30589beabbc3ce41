// ---------------------------------------------------------------------------
// partial_adder.sv : one half of a carry-select adder
// ---------------------------------------------------------------------------
(* keep_hierarchy *)
module partial_adder #(
  parameter int WIDTH = 5
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  assign {carry_out, sum} = {1'b0, a} + {1'b0, b} + {{WIDTH{1'b0}}, carry_in};

endmodule
