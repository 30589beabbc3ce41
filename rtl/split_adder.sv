// ---------------------------------------------------------------------------
// split_adder.sv : ten-bit carry-select sum of three operands
// ---------------------------------------------------------------------------
// The operands pass one carry-save stage, and the upper half is summed for
// both carries from the lower half. Synthesis would otherwise build one
// ripple chain through all ten bits, which the grant loop cannot afford.
(* keep_hierarchy *)
module split_adder
  import export_pkg::*;
(
  input  logic [CREDIT_W-1:0] a,
  input  logic [CREDIT_W-1:0] b,
  input  logic [CREDIT_W-1:0] c,
  input  logic                carry_in,
  output logic [CREDIT_W-1:0] sum
);

  localparam int LOW = CREDIT_W / 2;
  localparam int HIGH = CREDIT_W - LOW;

  logic [CREDIT_W-1:0] partial;
  logic [CREDIT_W-1:0] carries;
  logic [LOW:0]        low_sum;
  logic [HIGH-1:0]     high_sum [2];

  // carry-save stage
  assign partial = a ^ b ^ c;
  assign carries = {(a[CREDIT_W-2:0] & b[CREDIT_W-2:0]) | (a[CREDIT_W-2:0] & c[CREDIT_W-2:0]) | (b[CREDIT_W-2:0] & c[CREDIT_W-2:0]), 1'b0};

  // lower half
  partial_adder #(.WIDTH(LOW)) u_low (
    .a         (partial[LOW-1:0]),
    .b         (carries[LOW-1:0]),
    .carry_in  (carry_in),
    .sum       (low_sum[LOW-1:0]),
    .carry_out (low_sum[LOW])
  );

  // upper half for each carry
  for (genvar k = 0; k < 2; k++) begin : g_high
    logic unused_carry;

    partial_adder #(.WIDTH(HIGH)) u_high (
      .a         (partial[CREDIT_W-1:LOW]),
      .b         (carries[CREDIT_W-1:LOW]),
      .carry_in  (k == 1),
      .sum       (high_sum[k]),
      .carry_out (unused_carry)
    );
  end

  assign sum = {low_sum[LOW] ? high_sum[1] : high_sum[0], low_sum[LOW-1:0]};

endmodule
