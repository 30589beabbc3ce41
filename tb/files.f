rtl/export_pkg.sv
rtl/clock_gate.sv
tb/fakeram_256x128.v
rtl/sram_256x128.sv
rtl/request_queue.sv
rtl/export_queue.sv
rtl/export_ingress.sv
rtl/write_crossbar.sv
rtl/write_buffer.sv
rtl/read_port.sv
rtl/export_slice.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/count_clamp.sv
rtl/head_buffer.sv
rtl/sequence_match.sv
rtl/partial_adder.sv
rtl/split_adder.sv
rtl/credit_arithmetic.sv
rtl/grant_sequencer.sv
rtl/grant_order_list.sv
rtl/control_crossing.sv
rtl/status_crossing.sv
rtl/register_file.sv
rtl/export_unit.sv
tb/export_ref_pkg.sv
tb/export_agent_pkg.sv
tb/export_unit_tb.sv
