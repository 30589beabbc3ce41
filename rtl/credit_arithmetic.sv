// ---------------------------------------------------------------------------
// credit_arithmetic.sv : candidate credits of one engine
// ---------------------------------------------------------------------------
// The hierarchy is kept so that synthesis cannot move the late grant and
// overflow selects ahead of the adders by sharing them.
(* keep_hierarchy *)
module credit_arithmetic
  import export_pkg::*;
(
  input  logic [CREDIT_W-1:0] credit,
  input  logic [CREDIT_W-1:0] headroom,
  input  logic [COUNT_W-1:0]  count,
  input  logic [RELEASE_W-1:0] release_count,

  output logic                release_over,
  output logic [CREDIT_W-1:0] credit_release,
  output logic [CREDIT_W-1:0] credit_grant,
  output logic [CREDIT_W-1:0] credit_grant_release,
  output logic [CREDIT_W-1:0] credit_full_grant,
  output logic [CREDIT_W-1:0] headroom_release,
  output logic [CREDIT_W-1:0] headroom_grant,
  output logic [CREDIT_W-1:0] headroom_grant_release
);

  logic [15:0]         greater;
  logic [15:0]         equal;
  logic [CREDIT_W-1:0] count_wide;
  logic [CREDIT_W-1:0] count_minus;
  logic [CREDIT_W-1:0] release_minus;

  // ---------------------------------------------------------------------------
  // Overflow test
  // ---------------------------------------------------------------------------
  // A release overflows when it exceeds the headroom (512 less the credit).
  // The comparison is a tree of bit pairs, four levels deep for ten bits.
  always_comb begin
    greater = '0;
    equal   = '1;
    for (int i = 0; i < CREDIT_W; i++) begin
      greater[i] = release_count[i] && !headroom[i];
      equal[i]   = release_count[i] == headroom[i];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        greater[j] = greater[2*j+1] || (equal[2*j+1] && greater[2*j]);
        equal[j]   = equal[2*j+1] && equal[2*j];
      end
    end
  end

  assign release_over = greater[0];

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------
  // A difference is a sum with the operand inverted and a carry in.
  assign count_wide    = CREDIT_W'(count);
  assign count_minus   = ~count_wide;
  assign release_minus = ~release_count;

  split_adder u_credit_release (
    .a        (credit),
    .b        (release_count),
    .c        ('0),
    .carry_in (1'b0),
    .sum      (credit_release)
  );

  split_adder u_credit_grant (
    .a        (credit),
    .b        (count_minus),
    .c        ('0),
    .carry_in (1'b1),
    .sum      (credit_grant)
  );

  split_adder u_credit_grant_release (
    .a        (credit),
    .b        (release_count),
    .c        (count_minus),
    .carry_in (1'b1),
    .sum      (credit_grant_release)
  );

  split_adder u_credit_full_grant (
    .a        (CREDIT_W'(SLOTS)),
    .b        (count_minus),
    .c        ('0),
    .carry_in (1'b1),
    .sum      (credit_full_grant)
  );

  split_adder u_headroom_release (
    .a        (headroom),
    .b        (release_minus),
    .c        ('0),
    .carry_in (1'b1),
    .sum      (headroom_release)
  );

  split_adder u_headroom_grant (
    .a        (headroom),
    .b        (count_wide),
    .c        ('0),
    .carry_in (1'b0),
    .sum      (headroom_grant)
  );

  split_adder u_headroom_grant_release (
    .a        (headroom),
    .b        (count_wide),
    .c        (release_minus),
    .carry_in (1'b1),
    .sum      (headroom_grant_release)
  );

endmodule
