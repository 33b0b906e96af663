set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# slow corner, rvt first
# The first library sets the time unit (ps), so the macros' views, which are
# in ns, are read last.
foreach vt {RVT LVT SLVT} {
  read_liberty \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# cells kept out
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN, which the
# floorplan swaps for SDFH. Flops stay rvt so that the clock pins see one
# threshold. Logic takes rvt and lvt, and slvt is left to the layout's
# repair, for the paths that still miss there.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_L *_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top $top -include rtl {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
link_design $top

# instantiated clock gates
# A gate whose enable is tied on would be dropped without dont_touch.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $out
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
