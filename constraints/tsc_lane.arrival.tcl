# Arrival of the rising edge at each clock pin of a lane in the routed top, in
# ps, as the nominal arrival and the tolerance either side, by mode, corner
# and pin. The arrival is taken midway between the early and late figure, and
# the window holds it at all four lanes. The trunk report holds the top to it.
set lane_clock_windows {
  func {
    slow {
      core_clk   {350 10}
      rx_clk     {350 10}
      shadow_clk {350 30}
      adc0_clk   {62 10}
      adc1_clk   {59 10}
    }
    typical {
      core_clk   {252 10}
      rx_clk     {246 10}
      shadow_clk {242 20}
      adc0_clk   {42 10}
      adc1_clk   {40 10}
    }
    fast {
      core_clk   {196 10}
      rx_clk     {188 10}
      shadow_clk {181 15}
      adc0_clk   {32 10}
      adc1_clk   {30 10}
    }
  }
  shift {
    slow {
      core_clk   {362 10}
      rx_clk     {362 10}
      shadow_clk {362 30}
      adc0_clk   {414 20}
      adc1_clk   {410 20}
    }
    typical {
      core_clk   {259 10}
      rx_clk     {253 10}
      shadow_clk {249 20}
      adc0_clk   {291 10}
      adc1_clk   {289 10}
    }
    fast {
      core_clk   {201 10}
      rx_clk     {193 10}
      shadow_clk {185 15}
      adc0_clk   {223 10}
      adc1_clk   {221 10}
    }
  }
}

proc lane_clock_window {mode corner pin} {
  lassign [dict get $::lane_clock_windows $mode $corner $pin] nominal tolerance
  list [expr {$nominal - $tolerance}] [expr {$nominal + $tolerance}]
}
