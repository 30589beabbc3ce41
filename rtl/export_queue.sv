// ---------------------------------------------------------------------------
// export_queue.sv : three-entry queue behind one export port
// ---------------------------------------------------------------------------
module export_queue
  import export_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic                                       write,
  input  logic                                       push,
  input  logic [SLOT_W-1:0]                          push_slot,
  input  logic [KIND_W-1:0]                          push_kind,
  input  logic [BANKS-1:0]                           push_bank,
  input  logic [DATA_W-1:0]                          push_data,
  input  logic                                       pop,

  output logic [1:0]                                 count,
  output logic                                       empty,
  output logic [ROW_W-1:0]                           head_row,
  output logic [BANKS-1:0]                           head_bank,
  output logic [DATA_W-1:0]                          head_data,

  output logic [EXPQ_DEPTH-1:0]                      head_select,
  output logic [EXPQ_DEPTH-1:0]                      entry_added,
  output logic [EXPQ_DEPTH-1:0]                      entry_valid,
  output logic [EXPQ_DEPTH-1:0][SLOT_W-1:0]          entry_slot,
  output logic [EXPQ_DEPTH-1:0][KIND_W-1:0]          entry_kind,
  output logic [EXPQ_DEPTH-1:0][BANKS-1:0]           entry_bank,
  output logic [EXPQ_DEPTH-1:0][DATA_W-1:0]          entry_data,
  output logic [EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]      entry_newer
);

  localparam int DEPTH = EXPQ_DEPTH;

  logic [DEPTH-1:0]              write_select;
  logic [DEPTH-1:0]              read_select;
  logic [DEPTH-1:0]              load;
  logic [DEPTH-1:0]              added;
  logic [DEPTH-1:0]              entry_clk;

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  // Pointers are one-hot rings so that the head mux is one AND-OR level.
  // Every export from the pin register is written into the tail entry, which
  // is always free then, and push only commits it. Taking the crossbar's
  // bypass out of the gate enable shortens the worst path of the slice.
  assign load  = write ? write_select : '0;
  assign added = push ? write_select : '0;
  assign empty = (count == 2'd0);

  assign head_select = read_select;
  assign entry_added = added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 2'd0;
      entry_valid  <= '0;
    end
    else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count       <= count + {1'b0, push} - {1'b0, pop};
      entry_valid <= (entry_valid & ~(pop ? read_select : '0)) | added;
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
          else if (added[i]) begin
            entry_newer[i][j] <= 1'b1;
          end
          else if (added[j]) begin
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

    logic [SLOT_W-1:0] slot;
    logic [KIND_W-1:0] kind;
    logic [BANKS-1:0]  bank;
    logic [DATA_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      slot <= push_slot;
      kind <= push_kind;
      bank <= push_bank;
      data <= push_data;
    end

    assign entry_slot[i] = slot;
    assign entry_kind[i] = kind;
    assign entry_bank[i] = bank;
    assign entry_data[i] = data;
  end

  // head
  always_comb begin
    head_row  = '0;
    head_bank = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head_row  = head_row  | entry_slot[i][SLOT_W-1:1];
        head_bank = head_bank | entry_bank[i];
        head_data = head_data | entry_data[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A write into a full queue would overwrite the head that a read may still
  // be forwarding from, so export ready must prevent it.
  // The checks start once a reset has been seen, because the registers may
  // power up in any state. Synthesis drops the flag with the checks.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(write && count == 2'(DEPTH)));
      assert (!(push && !write));
      assert (!(pop && empty));
    end
  end

endmodule
