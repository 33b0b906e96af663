run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,change
routing-1,tsc_lane,gds,18.90,0,13.59,0,0,,8 taps; chains stitched by location; trees on the five clock pins
routing-2,tsc_lane,gds,15.17,0,16.40,0,0,4614,10 taps; hold repaired under the shift constraints before the fill
routing-3,tsc_lane,gds,62.56,0,15.90,0,0,4655,setup repaired to 45 ps for the view's least period; chain 3 opens and closes on shadow_clk
routing-1,sagunto_tsc,gds,-39.48,-153.76,12.13,0,0,,8 taps; the tree builder's own trees from the root
routing-2,sagunto_tsc,gds,-388.09,-5060.95,-1.40,0,0,,root and hub by hand; lanes' core_clk pins on the ungated tree
routing-3,sagunto_tsc,gds,-145.40,-610.75,14.76,0,0,,lanes' core_clk branch from the hub; regions raised to the latest top region
routing-4,sagunto_tsc,gds,-532.84,-68140.37,15.60,0,0,,10 taps; hold repaired under the shift constraints (1772 buffers); dropped
routing-5,sagunto_tsc,gds,-248.16,-1867.52,10.17,0,0,,regions raised to the latest region each round; insertion reached 590 ps
routing-6,sagunto_tsc,gds,-156.05,-1528.17,10.05,0,0,40918,aim fixed at the first round's latest region; first whole sign-off
routing-7,sagunto_tsc,gds,-128.08,-1013.24,12.04,0,0,40881,root registers raised to the aim; divider on its own branch; srams on own leaf buffers; cfg scan input delayed; second whole sign-off
routing-8,sagunto_tsc,gds,-134.07,-925.94,14.98,0,0,40849,"two 2 um straps a rail on M8 and M9 for the static drop; third whole sign-off, --record"
routing-9,sagunto_tsc,gds,-131.15,-1271.65,12.70,0,79,40861,"M7 straps doubled to 1.088 um: static drop 1.15% but 79 markers of M7.W.2 (widest 0.64 um) in the sign-off deck; fourth whole sign-off, --record"
routing-10,sagunto_tsc,gds,-136.02,-1627.59,12.80,0,0,40904,"M7 straps of 0.544 um every 5.4 um in place of 10.8; fifth whole sign-off, --record"
top-1,sagunto_tsc,gds,30.64,0,13.97,0,0,40850,raw resets' input delay from the clock pin; lanes' scan ports on the south edge under each lane; 6 delay buffers on the resets' shift hold paths
top-2,sagunto_tsc,gds,30.64,0,13.97,0,0,40856,as top-1 with dac_in among the delayed inputs: 89 delay buffers
top-3,sagunto_tsc,gds,30.64,0,13.97,0,0,40868,as top-2 with a shift hold margin of 25 ps on the delayed inputs: 254 delay buffers
base,tsc_lane,gds,62.60,0,15.90,0,0,4622,commit 8fd6799 rebuilt on a new machine: the layout of routing-3 again
base,sagunto_tsc,gds,-136.02,-1627.59,12.80,0,0,40904,commit 8fd6799 rebuilt: the layout of routing-10 again
int1,tsc_lane,gds,31.34,0,16.09,0,0,4653,synthesis without slvt and the threshold swap after routing: 14.8% slvt; die grew to 8276 um2
int1,sagunto_tsc,gds,20.20,0,13.47,0,0,,raw resets from the clock pin; scan ports under the lanes; threshold swap: 0.3% slvt
int2,sagunto_tsc,gds,20.22,0,13.49,0,0,,adc scan branches from each lane's core branch; trunk report counts srams and root registers; windows missed by up to 18 ps
final,tsc_lane,gds,38.60,0,16.08,0,0,4626,frozen outline; synthesis at high effort: 57.5% at the floorplan; 9.5% slvt; whole sign-off PASS (commit b51da9e)
final,sagunto_tsc,gds,-146.54,-1888.47,13.76,0,0,,scan inputs delayed by buffers that the hook put at the lanes' origin; its sign-off stopped
final-2,sagunto_tsc,gds,20.04,0,13.76,0,0,,hook buffers at the pin; tdd_rx_en among the delayed inputs (commit c5679d4)
release,sagunto_tsc,gds,20.06,0,13.76,0,0,,make signoff of commit 7800798 from a clean clone: the layout of commit 83f9679 again; whole sign-off PASS; lane pin windows missed (16)
trim,sagunto_tsc,gds,20.06,0,13.76,0,0,,clock trim stage (commit f5ab12d): every lane pin window met; flat hold -5.0 ps inside lane 1 at the fast corner; stage taken out
release-1.1,sagunto_tsc,gds,20.06,0,13.76,0,0,,make signoff of commit 00b6f77 from a clean clone: the release layout with the clock trim (core_clk paired with shadow_clk); whole sign-off PASS; every lane pin window met; flat hold +2.5 ps
release-1.2,sagunto_tsc_eco1,gds,20.06,0,13.76,0,0,,make signoff of commit 41e0540 from a clean clone: eco1 on release 1.1's routed top (77 cells added; none moved; 122 nets routed again); whole sign-off PASS; every lane pin window met; flat hold +2.8 ps
g1100-1,tsc_lane_1100,gds,29.35,0,14.72,0,0,,1.1 GHz grade at 909 ps (commit 0125311): release netlist; lvt flops and lvt clock tree; margin 45 ps; view 913.9 ps at core_clk
g1100-1,sagunto_tsc_1100,gds,-28.37,-151.12,14.70,0,0,,grade top with lane g1100-1: only scan_in into the lanes misses setup; dac_out misses shift hold by 31 ps
g1100-2,tsc_lane_1100,gds,-17.89,-26.26,15.01,0,0,,margin 65 ps: view 889.3 ps; scan_in misses setup after the shift hold step's hold cells
g1100-3,tsc_lane_1100,gds,-35.68,-35.68,14.71,0,0,,scan_in setup untimed in func; s1_peer misses setup after the shift hold step's hold cells
g1100-4,tsc_lane_1100,gds,-33.00,-166.27,14.55,0,0,,pins from release 1.1's DEF; rvt clock tree; coef_data and s1_peer miss setup; view 909.0 ps
g1100-6,tsc_lane_1100,gds,42.71,0,14.55,0,0,,port buffers kept in the shift hold step; view 893.0 ps; 21.4% slvt (commit fdd9878)
g1100-2,sagunto_tsc_1100,gds,-42.67,-42.67,10.04,0,0,,grade top with lane g1100-6: tdd_rx_en misses setup by 27.8 ps behind six hold buffers; the clock trim stopped the run (a shadow_clk pin 1 ps out of its window)
g1100-3,sagunto_tsc_1100,gds,-18.14,-18.14,11.54,0,0,,"tdd_rx_en takes the scan inputs' shift hold margin; the trunk's aim from the core_clk window: every trunk target met, 26 lane pin windows missed by up to 13.1 ps"
g1100-3-eco,sagunto_tsc_1100,gds,0.84,0,11.54,0,0,,setup ECO takes one functional hold buffer off tdd_rx_en (commit d6e39f1); sign-off OPEN on the bench's tx_clk only: setup +8.7 ps; hold +13.2 ps; IR 1.19%
g1100-8,tsc_lane_1100,gds,56.78,0,14.70,0,0,,REMOVE_ABC_BUFFERS = 1: 57.47% at the floorplan; view 901.0 ps; 26.3% slvt; sign-off passes every check but record (power 13.49 mW against 13.20); adopted at commit 7e09cc0 and taken back at 264212b
g1100-4,sagunto_tsc_1100,gds,-4.51,-4.51,14.56,0,0,,grade top with lane g1100-8: a scan hop (core_clk lock-up latch into a tx_clk pass-through SI) misses setup in func; 33 lane pin windows missed; not adopted
g1100-5,sagunto_tsc_1100,gds,-14.62,-14.62,13.90,0,0,,run 3 with a half step of the lanes' branch (TRUNK_HALF_STEP_REGIONS; commit 82ffc72): branch 501 ps against an aim of 503; 12 lane pin windows missed by up to 9.2 ps
g1100-5-eco,sagunto_tsc_1100,gds,9.96,0,13.90,0,0,,setup ECO takes hold12414 off tdd_rx_en; release 1.3 (make signoff of commit 55af250): sign-off OPEN on the bench's tx_clk only; setup +14.3 ps; hold +12.9 ps; flat tdd_rx_en -8.7 ps
eco2-lane,tsc_lane_eco2,gds,38.60,0,16.08,0,0,,eco2 on release 1.1's routed lane: the early flag synchronizers' 4 reset gates removed and 2 inverters added; 4 flops renamed; 10 nets routed again; sign-off PASS
eco2-top,sagunto_tsc_eco2,gds,20.1,0,13.8,0,0,,eco2 on eco1's routed top: 5 AND2 gates on the AXI valid and ready outputs with cfg_rst_n through an inverter and a tap; 13 nets routed again; sign-off PASS
g1100-eco2-lane,tsc_lane_1100,gds,42.71,0,14.55,0,0,,eco2's lane script on the grade's routed lane in the variant g1100_eco2; the grade's top keeps the views from before it
g1100-5-eco2,sagunto_tsc_1100,gds,9.7,0,13.9,0,0,,eco2's top script on g1100-5-eco after its setup ECO; 7 cells added
