# ==============================================================================
# export_unit_1ghz_synth.sdc: top level of the 1 GHz grade, for synthesis only
# ==============================================================================
# Times in ps, capacitances in fF.
#
# Synthesis times ideal clocks, but in the layout a port path loses about
# 100 ps between the band's mean clock arrival at SS, which the port budgets
# count from, and the early arrival at the register that captures it
# (run K3). The distributor's ready meets the 502 ps budget and then the pop
# select of the grant-order list's 38 output bits, so synthesis is given it
# 100 ps later, to put the ready last in that logic. The layout and sign-off
# read the functional constraints alone.
source constraints/export_unit_1ghz_func.sdc

set_input_delay {*}$core -max 602 [get_ports pd_gol_ready]
