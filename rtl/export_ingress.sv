// ---------------------------------------------------------------------------
// export_ingress.sv : export port registers, queues and export ready
// ---------------------------------------------------------------------------
module export_ingress
  import export_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic [1:0]                                    export_valid,
  output logic [1:0]                                    export_ready,
  input  logic [1:0][SLOT_W-1:0]                        export_slot,
  input  logic [1:0][KIND_W-1:0]                        export_kind,
  input  logic [1:0][DATA_W-1:0]                        export_data,
  output logic                                          bad_kind,

  output logic [1:0]                                    source_valid,
  output logic [1:0][ROW_W-1:0]                         source_row,
  output logic [1:0][BANKS-1:0]                         source_bank,
  output logic [1:0][DATA_W-1:0]                        source_data,
  input  logic [1:0]                                    take,
  output logic [1:0][BANKS-1:0]                         older_waits,

  output logic [1:0][EXPQ_DEPTH-1:0]                    entry_valid,
  output logic [1:0][EXPQ_DEPTH-1:0][SLOT_W-1:0]        entry_slot,
  output logic [1:0][EXPQ_DEPTH-1:0][KIND_W-1:0]        entry_kind,
  output logic [1:0][EXPQ_DEPTH-1:0][DATA_W-1:0]        entry_data,
  output logic [1:0][EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]    entry_newer,
  output logic [EXPQ_DEPTH-1:0][EXPQ_DEPTH-1:0]         cross_older
);

  // Export ready rises while the queue after the edge plus the export now on
  // the pins stays within this limit. The value 2 fits an engine that stops
  // in the cycle ready falls. Lower it to 1 when the engine adds a register
  // stage on the export bus and so sends one more export after ready falls.
  localparam int EXPORT_READY_LIMIT = 2;

  logic [1:0]                            export_bad;
  logic [1:0][BANKS-1:0]                 export_bank;
  logic [1:0]                            pin_clk;
  logic [1:0]                            pin_valid;
  logic [1:0][SLOT_W-1:0]                pin_slot;
  logic [1:0][KIND_W-1:0]                pin_kind;
  logic [1:0][BANKS-1:0]                 pin_bank;
  logic [1:0][DATA_W-1:0]                pin_data;
  logic [1:0]                            queue_push;
  logic [1:0]                            queue_pop;
  logic [1:0]                            queue_empty;
  logic [1:0][1:0]                       queue_count;
  logic [1:0][2:0]                       queue_count_next;
  logic [1:0][ROW_W-1:0]                 head_row;
  logic [1:0][BANKS-1:0]                 head_bank;
  logic [1:0][DATA_W-1:0]                head_data;
  logic [1:0][EXPQ_DEPTH-1:0]            head_select;
  logic [1:0][EXPQ_DEPTH-1:0]            entry_added;
  logic [1:0][EXPQ_DEPTH-1:0][BANKS-1:0] entry_bank;
  logic [EXPQ_DEPTH-1:0]                 ahead_of_source0;
  logic [EXPQ_DEPTH-1:0]                 ahead_of_source1;

  for (genvar p = 0; p < 2; p++) begin : g_port

    // ---------------------------------------------------------------------------
    // West-edge register
    // ---------------------------------------------------------------------------
    assign export_bad[p] = export_valid[p] && (export_kind[p] == KIND_BAD);

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        export_bank[p][b] = ({export_kind[p], export_slot[p][0]} == 3'(b));
      end
    end

    clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (export_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (pin_clk[p])
    );

    logic [SLOT_W-1:0] slot;
    logic [KIND_W-1:0] kind;
    logic [BANKS-1:0]  bank;
    logic [DATA_W-1:0] data;

    always_ff @(posedge pin_clk[p]) begin
      slot <= export_slot[p];
      kind <= export_kind[p];
      bank <= export_bank[p];
      data <= export_data[p];
    end

    assign pin_slot[p] = slot;
    assign pin_kind[p] = kind;
    assign pin_bank[p] = bank;
    assign pin_data[p] = data;

    // kind 3 is dropped here
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid[p] <= 1'b0;
      end
      else begin
        pin_valid[p] <= export_valid[p] && !export_bad[p];
      end
    end

    // ---------------------------------------------------------------------------
    // Queue and bypass
    // ---------------------------------------------------------------------------
    // An export that finds its queue empty goes to the crossbar straight from
    // the pin register, so the queue stays empty at full rate.
    assign source_valid[p] = pin_valid[p] || !queue_empty[p];
    assign source_row[p]   = queue_empty[p] ? pin_slot[p][SLOT_W-1:1] : head_row[p];
    assign source_bank[p]  = queue_empty[p] ? pin_bank[p]             : head_bank[p];
    assign source_data[p]  = queue_empty[p] ? pin_data[p]             : head_data[p];

    assign queue_pop[p]  = take[p] && !queue_empty[p];
    assign queue_push[p] = pin_valid[p] && !(take[p] && queue_empty[p]);

    export_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (pin_valid[p]),
      .push        (queue_push[p]),
      .push_slot   (pin_slot[p]),
      .push_kind   (pin_kind[p]),
      .push_bank   (pin_bank[p]),
      .push_data   (pin_data[p]),
      .pop         (queue_pop[p]),
      .count       (queue_count[p]),
      .empty       (queue_empty[p]),
      .head_row    (head_row[p]),
      .head_bank   (head_bank[p]),
      .head_data   (head_data[p]),
      .head_select (head_select[p]),
      .entry_added (entry_added[p]),
      .entry_valid (entry_valid[p]),
      .entry_slot  (entry_slot[p]),
      .entry_kind  (entry_kind[p]),
      .entry_bank  (entry_bank[p]),
      .entry_data  (entry_data[p]),
      .entry_newer (entry_newer[p])
    );

    // ---------------------------------------------------------------------------
    // Export ready
    // ---------------------------------------------------------------------------
    assign queue_count_next[p] = {1'b0, queue_count[p]} + {2'b0, queue_push[p]} - {2'b0, queue_pop[p]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        export_ready[p] <= 1'b0;
      end
      else begin
        export_ready[p] <= (queue_count_next[p] + {2'b0, export_valid[p]} <= 3'(EXPORT_READY_LIMIT));
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Age between the two queues
  // ---------------------------------------------------------------------------
  // Exports to one bank must reach it in the order in which they were taken,
  // whichever port took them, because a slot can be released and granted
  // again while an export of its previous grant still waits. Of two exports
  // taken in one cycle, port 0's counts as the older.
  for (genvar i = 0; i < EXPQ_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < EXPQ_DEPTH; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cross_older[i][j] <= 1'b0;
        end
        else if (entry_added[0][i]) begin
          cross_older[i][j] <= entry_added[1][j];
        end
        else if (entry_added[1][j]) begin
          cross_older[i][j] <= 1'b1;
        end
      end
    end
  end

  // queue entries taken before the other port's source
  always_comb begin
    for (int j = 0; j < EXPQ_DEPTH; j++) begin
      ahead_of_source0[j] = queue_empty[0];
      for (int i = 0; i < EXPQ_DEPTH; i++) begin
        if (head_select[0][i] && !cross_older[i][j]) begin
          ahead_of_source0[j] = 1'b1;
        end
      end
    end
    for (int i = 0; i < EXPQ_DEPTH; i++) begin
      ahead_of_source1[i] = queue_empty[1];
      for (int j = 0; j < EXPQ_DEPTH; j++) begin
        if (head_select[1][j] && cross_older[i][j]) begin
          ahead_of_source1[i] = 1'b1;
        end
      end
    end
  end

  // banks that an older export of the other port still has to reach
  always_comb begin
    older_waits = '0;
    for (int j = 0; j < EXPQ_DEPTH; j++) begin
      if (entry_valid[1][j] && ahead_of_source0[j]) begin
        older_waits[0] = older_waits[0] | entry_bank[1][j];
      end
    end
    for (int i = 0; i < EXPQ_DEPTH; i++) begin
      if (entry_valid[0][i] && ahead_of_source1[i]) begin
        older_waits[1] = older_waits[1] | entry_bank[0][i];
      end
    end
  end

  // bad kind event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_kind <= 1'b0;
    end
    else begin
      bad_kind <= |export_bad;
    end
  end

endmodule
