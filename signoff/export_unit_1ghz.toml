# Supply feed points of the chip's bumps (Integration notes, section 6)
# The 1 GHz grade: B0's function, implemented afresh at a 1.0 ns core clock.
include = ["signoff/export_unit_1ghz.limits.toml", "signoff/export_unit_bumps.toml"]
design = "build/1ghz/export_unit.json"

# The clock and timing checks of the top read eight slices and their ports.
patience = 3

[files]
synth = "build/1ghz/export_unit/1_synth.v"
def = "build/1ghz/export_unit/6_final.def"
gds = "build/1ghz/export_unit/6_final.gds"

# The grade drops into the chip's floorplan in place of A0 or B0, so its
# outline, ports, pin shapes and pin order are A0's; everything inside is its
# own.
[frozen]
start = "build/export_unit/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps A0's outline, ports and pins, and is placed and routed afresh inside them"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "export_slice"
lef = "build/1ghz/export_slice/views/export_slice.lef"
gds = "build/1ghz/export_slice/6_final.gds"
report = "build/signoff/export_slice_1ghz/report.json"
lib = { slow = "build/handoff/1ghz/export_slice/export_slice_SS.lib", typical = "build/handoff/1ghz/export_slice/export_slice_TT.lib", fast = "build/handoff/1ghz/export_slice/export_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/export_unit_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_unit_1ghz_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Ports the locked budgets leave out: scan ports take half the period in both
# modes, the fabric reset is timed as an AHB input, and in shift mode every
# other port keeps the west-edge budget.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY (Ports and registers, section 2.5)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access, both NONSEQ and SEQ start a transfer, and no register has these write bits (Ports and registers, sections 2.5 and 4)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_control_crossing.ack", "u_control_crossing.core_active", "u_control_crossing.request", "u_status_crossing.ack", "u_status_crossing.request"]
reason = "four-phase handshakes and the core-active flag between core_clk and fab_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.sample_n", "u_status_crossing.u_core_reset_sync.stage"]
reason = "the asynchronous core reset pin meets only the first stage of its two synchronizers, on core_clk for the core's reset and on fab_clk for the status crossing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_control_crossing.u_fab_reset_sync.stage"]
reason = "the fabric reset pin meets the core clock only at the first stage of the control crossing's synchronizer, which holds back captures until the fabric has been reset"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_control_crossing.xfer_grant_enable", "u_control_crossing.xfer_engine_hold"]
to = ["u_control_crossing.core_grant_enable", "u_control_crossing.core_engine_hold"]
reason = "the control word is held in its transfer register through the handshake and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_status_crossing.snapshot"]
to = ["u_status_crossing.fab_error_set", "u_status_crossing.fab_grant_total", "u_status_crossing.fab_list_count", "u_status_crossing.fab_next_seq"]
reason = "the status snapshot is held through the handshake and taken under the synchronized request"
