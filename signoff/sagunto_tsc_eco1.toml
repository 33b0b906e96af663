include = ["signoff/sagunto_tsc_eco1.limits.toml", "signoff/sagunto_tsc.common.toml"]
design = "build/eco1/design.json"

[vars]
run = "eco1"
lane_views = "build/flow/tsc_lane/abstract"
lane_run = "base"

[files]
synth = "build/eco1/synth/sagunto_tsc.v"
def = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.def"
gds = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagunto_tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagunto_tsc.shift.sdc"]

[frozen]
start = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axi.swap_in_gap$_SDFFE_PP0P_", "u_coef_table.swap_gap_bound$_DFFE_PP_"]
reason = "the two registers of the change are new sinks of existing leaf nets of cfg_clk and the core clock"

# the change's own targets
# The ECO script adds 51 cells of logic, two of them the new scan flops, and
# 26 tap buffers, one beside each register pin that it reads, and routes
# again the 122 nets whose pins it changed, 77 of them new. It inserts no
# repeater, tie cell or hold buffer and resizes, moves and removes nothing,
# so those allowances are zero. The router may move the wires of neighbours
# to make way; one neighbour for every two nets routed again is allowed.
[[goal]]
figure = "cells_added"
max = 77

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 183
