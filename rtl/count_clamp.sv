// ---------------------------------------------------------------------------
// count_clamp.sv : vertex count clamp at the largest workgroup
// ---------------------------------------------------------------------------
// The hierarchy is kept so that synthesis cannot share one copy behind the
// late pop select of the head buffer.
(* keep_hierarchy *)
module count_clamp
  import export_pkg::*;
(
  input  logic [COUNT_W-1:0]  count,
  output logic                over,
  output logic [COUNT_W-1:0]  clamped
);

  assign over    = count > COUNT_W'(MAX_COUNT);
  assign clamped = over ? COUNT_W'(MAX_COUNT) : count;

endmodule
