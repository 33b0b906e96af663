# Sagunto-TSC lane partition after a functional change made as an ECO
# (eco2): the specification's limits of the lane, unchanged. The change's
# own targets stand in its configuration.
# Targets hold at SS, 0.63 V, 100 C. The lane's port budgets follow the
# top's and stand in the lane's own configuration. Utilization, skew and
# insertion delay are measured by the project's own scripts. The outline,
# fixed at RTL freeze, is the goal on die_area_um2.
kind = "block"
kit = "asap7"
cells = 60000                     # twice the lane's estimate of 30,000

[limits]
ir_drop_pct = 0.3                 # the lane's share of 2% per rail; the top holds 1.7%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.0                # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "*"                        # core_clk (pins core_clk, rx_clk, shadow_clk), adc0_clk, adc1_clk
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                        # scan_clk, scan shift only
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"              # the outline at RTL freeze: 103.24 x 77.97 um, 56% utilization
max = 8050
