# configuration reset at the AXI port
# cfg_rst_n holds the port's valid and ready outputs low through a gate. it is
# a core clock register, so the timer launches the gate at every core edge,
# and one that falls between two cfg_clk_out edges would have half a cfg_clk
# period against the AXI output budget. cfg_rst_n rises only at a core edge
# on which cfg_clk rises, with the registers behind the gate already cleared
# by the reset, so its rise moves no output. it falls at any core edge, but
# only two or more core cycles after s_axi_aresetn falls, while the master is
# in reset and takes nothing from the port. the gate is therefore timed over a
# whole cfg_clk period, as a path from a cfg_clk register is, and its hold is
# not timed. the testbench asserts at the pins that the five outputs change
# between cfg_clk_out edges only by falling, and only while s_axi_aresetn is
# low.
set axi_handshake [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
# synthesis names the register through the kept hierarchy, the layout by its
# flat name.
set cfg_reset [get_cells -quiet {u_clock_reset.cfg_rst_n$_DFFE_PP_}]
if {[llength $cfg_reset] == 0} {
  set cfg_reset [get_cells {u_clock_reset/cfg_rst_n$_DFFE_PP_}]
}
set_multicycle_path -setup -start 2 -from $cfg_reset -to $axi_handshake
set_false_path -hold -from $cfg_reset -to $axi_handshake
