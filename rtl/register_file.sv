// ---------------------------------------------------------------------------
// register_file.sv : AHB-Lite control and status registers
// ---------------------------------------------------------------------------
module register_file
  import export_pkg::*;
(
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,

  // control word
  output logic                 grant_enable,
  output logic [ENGINES-1:0]   engine_hold,
  output logic                 ctrl_write,

  // status from the core
  input  logic                 core_active,
  input  logic [SEQ_W-1:0]     status_next_seq,
  input  logic [5:0]           status_list_count,
  input  logic [31:0]          status_grant_total,
  input  logic [2:0]           error_set
);

  localparam logic [9:0] ADDR_CTRL   = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERROR  = 10'h002;
  localparam logic [9:0] ADDR_GRANTS = 10'h003;

  logic                 access;
  logic                 data_write;
  logic [9:0]           data_addr;
  logic                 error_clear_write;
  logic                 grant_enable_next;
  logic [ENGINES-1:0]   engine_hold_next;
  logic [2:0]           error_flags;
  logic [2:0]           error_next;
  logic [31:0]          read_value;
  logic                 unused_bits;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      data_write <= 1'b0;
    end
    else begin
      data_write <= access && ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (access) begin
      data_addr <= ahb_haddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase writes
  // ---------------------------------------------------------------------------
  assign ctrl_write        = data_write && (data_addr == ADDR_CTRL);
  assign error_clear_write = data_write && (data_addr == ADDR_ERROR);

  assign grant_enable_next = ctrl_write ? ahb_hwdata[0] : grant_enable;
  assign engine_hold_next  = ctrl_write ? ahb_hwdata[15:8] : engine_hold;

  // an event wins over a clear of the same bit
  assign error_next = (error_flags & ~(error_clear_write ? ahb_hwdata[2:0] : 3'b000)) | error_set;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      grant_enable <= 1'b1;
      engine_hold  <= '0;
      error_flags  <= '0;
    end
    else begin
      grant_enable <= grant_enable_next;
      engine_hold  <= engine_hold_next;
      error_flags  <= error_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // A read takes the registers' next values, so it sees a write in the data
  // phase that overlaps its address phase.
  always_comb begin
    case (ahb_haddr[11:2])
      ADDR_CTRL:   read_value = {16'b0, engine_hold_next, 7'b0, grant_enable_next};
      ADDR_STATUS: read_value = {10'b0, status_list_count, status_next_seq, 7'b0, core_active};
      ADDR_ERROR:  read_value = {29'b0, error_next};
      ADDR_GRANTS: read_value = status_grant_total;
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= '0;
    end
    else if (access && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // byte lanes, SEQ against NONSEQ and reserved bits are not decoded
  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16], ahb_hwdata[7:3]};

endmodule
