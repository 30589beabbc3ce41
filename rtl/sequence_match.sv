// ---------------------------------------------------------------------------
// sequence_match.sv : head sequence compares of one engine
// ---------------------------------------------------------------------------
// The hierarchy is kept so that synthesis cannot share one comparator behind
// the late grant select.
(* keep_hierarchy *)
module sequence_match
  import export_pkg::*;
(
  input  logic             head_valid,
  input  logic [SEQ_W-1:0] head_seq,
  input  logic             second_valid,
  input  logic [SEQ_W-1:0] second_seq,
  input  logic [SEQ_W-1:0] next_seq,
  input  logic [SEQ_W-1:0] next_seq_plus,
  output logic             hold_match,
  output logic             shift_match,
  output logic             pop_match
);

  assign hold_match  = head_valid && (head_seq == next_seq);
  assign shift_match = head_valid && (head_seq == next_seq_plus);
  assign pop_match   = second_valid && (second_seq == next_seq_plus);

endmodule
