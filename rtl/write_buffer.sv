// ---------------------------------------------------------------------------
// write_buffer.sv : per-bank write buffer ahead of one SRAM bank
// ---------------------------------------------------------------------------
module write_buffer
  import export_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   push,
  input  logic [ROW_W-1:0]                       push_row,
  input  logic [DATA_W-1:0]                      push_data,
  output logic                                   space,

  input  logic                                   read_now,
  output logic                                   write_en,
  output logic [ROW_W-1:0]                       write_row,
  output logic [DATA_W-1:0]                      write_data,

  output logic [WB_DEPTH-1:0]                    entry_valid,
  output logic [WB_DEPTH-1:0][ROW_W-1:0]         entry_row,
  output logic [WB_DEPTH-1:0][DATA_W-1:0]        entry_data,
  output logic [WB_DEPTH-1:0][WB_DEPTH-1:0]      entry_newer
);

  localparam int DEPTH       = WB_DEPTH;
  localparam int OCCUPANCY_W = 3;

  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   entry_clk;
  logic [OCCUPANCY_W-1:0] count;
  logic [OCCUPANCY_W-1:0] count_next;

  // ---------------------------------------------------------------------------
  // Pointers, occupancy and space
  // ---------------------------------------------------------------------------
  // The drain takes every cycle in which the bank is not read.
  assign write_en   = (count != '0) && !read_now;
  assign load       = push ? write_select : '0;
  assign count_next = count + OCCUPANCY_W'(push) - OCCUPANCY_W'(write_en);

  // Space is registered from the occupancy after the edge, so the crossbar
  // decides from local flops only. A slot freed by this cycle's drain is
  // offered from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      space        <= 1'b0;
      entry_valid  <= '0;
    end
    else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (write_en) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count       <= count_next;
      space       <= (count_next < OCCUPANCY_W'(DEPTH));
      entry_valid <= (entry_valid & ~(write_en ? read_select : '0)) | load;
    end
  end

  // entry i newer than entry j
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i == j) begin : g_self
        assign entry_newer[i][j] = 1'b0;
      end
      else begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            entry_newer[i][j] <= 1'b0;
          end
          else if (load[i]) begin
            entry_newer[i][j] <= 1'b1;
          end
          else if (load[j]) begin
            entry_newer[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ROW_W-1:0]  row;
    logic [DATA_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      row  <= push_row;
      data <= push_data;
    end

    assign entry_row[i]  = row;
    assign entry_data[i] = data;
  end

  // head to the bank
  always_comb begin
    write_row  = '0;
    write_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        write_row  = write_row  | entry_row[i];
        write_data = write_data | entry_data[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks start once a reset has been seen, because the registers may
  // power up in any state. Synthesis drops the flag with the checks.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(push && !space));
      assert (count <= OCCUPANCY_W'(DEPTH));
    end
  end

endmodule
