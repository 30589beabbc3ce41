// ==============================================================================
// room_check.sv: B0 room check of one engine
// ==============================================================================
// The B0 grant sequencer's room check alone, as the ECO 1 patch synthesizes it.

module room_check
  import export_pkg::*;
(
  input  logic [CREDIT_W-1:0] credit,
  input  logic [COUNT_W-1:0]  count,
  output logic                room
);

  assign room = credit >= CREDIT_W'(count);

endmodule
