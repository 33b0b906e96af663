include = ["signoff/sagunto_tsc_eco2.limits.toml", "signoff/sagunto_tsc.common.toml"]
design = "build/eco2/design.json"

[vars]
run = "eco2"
lane_views = "build/flow/tsc_lane/abstract_eco2"
lane_run = "eco2"

[files]
synth = "build/eco2/synth/sagunto_tsc.v"
def = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.def"
gds = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagunto_tsc.sdc", "constraints/sagunto_tsc_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagunto_tsc.shift.sdc"]

[frozen]
start = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the change's own targets
# The ECO script adds seven cells: an AND gate ahead of each of the five
# port buffers, one inverter beside them for the configuration reset, and a
# tap buffer beside that reset's register. It routes again the 13 nets whose
# pins it changed: the seven new nets, the register's QN net and the five
# nets that fed the port buffers. It inserts no repeater, tie cell or hold
# buffer and resizes, moves and removes nothing, so those allowances are
# zero. The router may move the wires of neighbours to make way; one
# neighbour for every two nets routed again is allowed.
[[goal]]
figure = "cells_added"
max = 7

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
max = 19
