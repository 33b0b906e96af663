source constraints/sagunto_tsc.sdc

# converter clocks into the core clock inside the lanes
# timed flat, the lanes' Gray pointers, writer flags and FIFO words cross from
# each channel clock into core_clk through two-flop synchronizers and a read
# that the synchronized pointer qualifies. the lane's own constraints bound
# them so, and the top alone never sees these paths.
foreach channel {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks adc${channel}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks adc${channel}_clk] -to [get_clocks core_clk]
}

# scan hops from the core clock into the converter clocks inside the lanes
# the lanes' chains pass from core_clk registers through lock-up latches into
# adc registers. in functional mode the scan inputs carry no data and the
# clocks are asynchronous, so the hops are bounded here as crossings. the
# lane's own constraints time them on one edge, so only this flat session
# bounds them.
foreach channel {0 1 2 3 4 5 6 7} {
  set_max_delay -ignore_clock_latency $::clock_period -from [get_clocks core_clk] -to [get_clocks adc${channel}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc${channel}_clk]
}
