# 1.1 GHz grade
# read ahead of each level's own constraints, which take these in place of
# the 1.0 GHz grade's figures (ps)

# core_clk, the adc clocks and tx_clk; cfg_clk follows at half the rate, and
# every crossing and raw input is bounded to one period
set ::clock_period 909

# lane port budgets
# derived with the lane's port budgets in its sign-off configuration
set ::lane_port_delay 605
set ::lane_swap_delay 385

# scan inputs
# at 909 ps the lanes' scan inputs miss setup in functional operation by up
# to 18 ps once shift mode's hold delay is on them, and the top's by more
set ::scan_in_setup_free 1
