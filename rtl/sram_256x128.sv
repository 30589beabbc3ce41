// ---------------------------------------------------------------------------
// sram_256x128.sv : single-port bank, read before write
// ---------------------------------------------------------------------------
module sram_256x128
  import export_pkg::*;
(
  input  logic              clk,

  input  logic              read_en,
  input  logic [ROW_W-1:0]  read_row,
  output logic [DATA_W-1:0] read_data,

  input  logic              write_en,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [DATA_W-1:0] write_data
);

  // The write buffer drops write_en in every cycle with read_en, so reads win.
  logic [ROW_W-1:0] address;

  assign address = read_en ? read_row : write_row;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
