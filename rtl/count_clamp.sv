// ---------------------------------------------------------------------------
// count_clamp.sv : vertex count clamp and the space it leaves
// ---------------------------------------------------------------------------
// The hierarchy is kept so that synthesis cannot share one copy behind the
// late pop select of the head buffer.
(* keep_hierarchy *)
module count_clamp
  import export_pkg::*;
(
  input  logic [COUNT_W-1:0]  count,
  output logic                over,
  output logic [COUNT_W-1:0]  clamped,
  output logic [CREDIT_W-1:0] spare
);

  assign over    = count > COUNT_W'(MAX_COUNT);
  assign clamped = over ? COUNT_W'(MAX_COUNT) : count;
  assign spare   = CREDIT_W'(SLOTS) - CREDIT_W'(clamped);

endmodule
