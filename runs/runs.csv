run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,source
first_synthesis,synth,16.9,0,,,,28469.7,RTL 5d69250 and uncommitted flow
first_placement,global_place,-325.9,-7777.4,-275.0,,,30820,RTL 5d69250 and uncommitted flow
first_placement,place,94.4,0,-275.0,58,,31111,RTL 5d69250 and uncommitted flow
first_route,cts,30.3,0,10.0,,,30974,RTL f299cc8 and uncommitted flow
first_route,global_route,23.4,0,10.0,5,,31092,RTL f299cc8 and uncommitted flow
first_route,detail_route,4.7,0,10.0,,0,31100,RTL f299cc8 and uncommitted flow
first_signoff,signoff func,23.0,0,6.4,,0,31100,RTL f299cc8 and uncommitted flow
first_signoff,signoff shift,-10177.4,,-260.8,,0,31100,RTL f299cc8 and uncommitted flow
first_signoff,cts,16.5,0,10.0,,,30903,RTL f299cc8 and uncommitted flow
first_signoff,global_route,61.1,0,10.0,11,,31059,RTL f299cc8 and uncommitted flow
first_signoff,detail_route,32.8,0,10.0,,0,31065,RTL f299cc8 and uncommitted flow
first_signoff,signoff slack func,45.8,0,8.2,,0,31065,RTL f299cc8 and uncommitted flow
first_signoff,signoff slack shift,-5498.7,,8.2,,0,31065,RTL f299cc8 and uncommitted flow
first_signoff,cts,14.7,0,10.0,,,30935,RTL f299cc8 and uncommitted flow and constraints
first_signoff,global_route,15.5,0,10.0,12,,31127,RTL f299cc8 and uncommitted flow and constraints
first_signoff,detail_route,11.1,0,10.0,,0,31134,RTL f299cc8 and uncommitted flow and constraints
second_route,synth,3.0,0,,,,27788.8,RTL c8af0b1 (synthesis estimate)
second_route,global_place,62.5,0,-275.0,,,30085,RTL c8af0b1
second_route,scan_stitch,69.3,0,-280.3,,,30098,RTL c8af0b1
second_route,place,48.5,0,-278.1,,,30330,RTL c8af0b1
second_route,cts,0.2,0,10.0,,,30965,RTL c8af0b1
second_route,global_route,10.4,0,10.0,19,,31063,RTL c8af0b1
second_route,detail_route,17.6,0,10.0,,0,31070,RTL c8af0b1
second_route,eco,32.8,0,8.7,,0,31074,RTL c8af0b1 flow 9eb8918 (own extraction read back)
second_signoff_run1,signoff func,40.4,0,2.1,,0,31070,RTL c8af0b1 flow 36dfb5e (before the ECO stage)
second_signoff_run1,signoff shift,3099.3,,2.1,,0,31070,RTL c8af0b1 flow 36dfb5e (before the ECO stage)
second_signoff_run2,signoff func,40.4,0,8.2,,0,31074,RTL c8af0b1 flow 9eb8918 bench f6a9b06 (SIGNOFF PASS)
second_signoff_run2,signoff shift,3099.3,,8.2,,0,31074,RTL c8af0b1 flow 9eb8918 bench f6a9b06 (SIGNOFF PASS)
gr_trial_banks_west,global_route,83.0,0,10.0,1,,,freeze netlist; banks at the west end of the middle band (record Global-route overflow)
gr_trial_m6_10p8,global_route,21.1,0,10.0,8,,,freeze netlist; M6 straps every 10.8 um
gr_flow_c55fc91,global_route,14.8,0,10.0,4,,31062,RTL d6ccb94 flow c55fc91 (banks west; sideband strips; M6 every 10.8 um)
route_c55fc91,eco,15.1,0,9.2,4,0,31064,RTL d6ccb94 flow c55fc91; router-side extraction
third_signoff_run3,signoff func,25.3,0,8.7,4,0,31064,RTL d6ccb94 flow c55fc91 (stopped after ir failed: VSS 3.17% at the slot-table banks)
grid_fill_0412136,eco,34.2,0,8.6,12,0,31081,flow 0412136 (M6 every 5.4 um in the banks' rows); sign-off ir alone: VSS 2.09%
third_signoff_run4,signoff func,41.8,0,8.3,12,0,31081,make signoff on a clean clone of 5b9e73b (SIGNOFF PASS; congestion-map fails)
third_signoff_run4,signoff shift,2976.8,,7.3,12,0,31081,make signoff on a clean clone of 5b9e73b (SIGNOFF PASS)
third_signoff_run5,signoff release,41.8,0,7.3,12,0,31081,make release on run 4's layout at 8af9121 (SIGNOFF PASS with the release bars)
gr_trial_6197f7c,global_route,66.1,0,10.0,0,,31105,flow 6197f7c built in the work tree (north macros R0 and MY; port 3 read loads in the pocket; keep-out to the gcell lines with a soft ring; M6 reserve 0.10)
gr_probe_6197f7c_m6_015,global_route,65.6,0,,10,,,flow 6197f7c with M6 reserve 0.15 (margin probe; 12 edges after the first route)
fourth_signoff_run6,signoff func,87.2,0,8.9,0,0,31117,make signoff on a clean clone of 795ec15 (SIGNOFF PASS; every script passed)
fourth_signoff_run6,signoff shift,3471.7,,8.9,0,0,31117,make signoff on a clean clone of 795ec15 (SIGNOFF PASS)
fourth_signoff_run7,signoff release,87.2,0,8.9,0,0,31117,make release on run 6's layout at b9f5fb5 (SIGNOFF PASS with the release bars)
eco1_first_layout,eco1,64.5,0,6.6,,0,31125,flow/eco1.tcl at 1718c9a on release 1.1's eco.odb (74 cells; long wires on the reset synchronizer output; superseded)
eco1_layout,eco1,64.2,0,6.6,,0,31126,flow/eco1.tcl at 1732b79 on release 1.1's eco.odb (79 cells; release 1.2)
eco1_run8,signoff func,87.3,0,8.9,,0,31126,signoff run signoff/xsw_eco1.toml --record in the work tree with the sources of a73ec23 (SIGNOFF PASS; every script passed)
eco1_run8,signoff shift,3471.6,,8.9,,0,31126,signoff run signoff/xsw_eco1.toml --record in the work tree with the sources of a73ec23 (SIGNOFF PASS)
eco1_run9,signoff func,87.2,0,8.9,0,0,31117,make signoff on a clean clone of 181be66: signoff/xsw.toml on release 1.1's layout (SIGNOFF PASS; every script passed; equal to run 6)
eco1_run9,signoff shift,3471.7,,8.9,0,0,31117,make signoff on a clean clone of 181be66: signoff/xsw.toml (SIGNOFF PASS)
eco1_run9,signoff func,87.3,0,8.9,,0,31126,make signoff on a clean clone of 181be66: signoff/xsw_eco1.toml on the ECO layout (SIGNOFF PASS; every script passed; equal to run 8)
eco1_run9,signoff shift,3471.6,,8.9,,0,31126,make signoff on a clean clone of 181be66: signoff/xsw_eco1.toml (SIGNOFF PASS)
eco1_run10,signoff release,87.3,0,8.9,,0,31126,make release SIGNOFF_CONFIG=signoff/xsw_eco1.toml on run 9's ECO layout at 181be66 (SIGNOFF PASS with the release bars)
release13_first,global_route,75.8,0,10.0,2,,31553,flow of 0463584 with the spare stage: two edges over at the keep-out's north-east corner
release13_corners,global_route,13.9,0,10.0,0,,,flow of 64469b5 (hard blockages at the keep-out's corners); pins still placed by the tool
release13_pins,global_route,76.7,0,10.0,1,,,flow of 249ae0f (pins at release 1.1's places): one edge over at port 3's read-data pins
release13_run11,global_route,32.6,0,10.0,0,,,flow of 128b03f (room beside the west payloads' read data); run 11 signed it off in the work tree until stopped
release13_b2,eco,57.9,0,9.1,0,,31705,flow of ef99322 (spare margins; room beside every payload's read data)
release13_run12,signoff func,65.0,0,8.8,0,0,31705,make signoff on a clean clone of 30a5aa7 (SIGNOFF PASS; every script passed)
release13_run12,signoff shift,3087.7,,8.8,0,0,31705,make signoff on a clean clone of 30a5aa7 (SIGNOFF PASS)
release13_run13,signoff release,65.0,0,8.8,0,0,31705,make release on run 12's layout at 30a5aa7 (SIGNOFF PASS with the release bars)
eco2_fc960f0,eco2 global route,51.0,0,10.0,,,31705,ECO 2 connection stage of fc960f0 on release 1.3's final database (global-route parasitics)
eco2_fc960f0,eco2 detailed route,57.8,0,9.1,,0,31705,ECO 2 routing stage of fc960f0 (the flow's extraction)
eco2_run14,signoff func,64.9,0,8.8,,0,31705,make signoff on a clean clone of 419a1c2 (SIGNOFF PASS for xsw and xsw_eco2; every script passed on both layouts)
eco2_run14,signoff shift,3087.7,,8.8,,0,31705,make signoff on a clean clone of 419a1c2 (SIGNOFF PASS xsw_eco2)
eco2_run15,signoff release,64.9,0,8.8,,0,31705,make release SIGNOFF_CONFIG=signoff/xsw_eco2.toml on run 14's layout at 419a1c2 (SIGNOFF PASS with the release bars)
release15_549d89e,signoff func,63.9,0,8.5,,0,31458,whole sign-off run in the work tree on the layout of 549d89e (clocks failed: 68.1 ps clock slew at the flight register; bench and views of that time)
release15_e7ada42,eco,23.0,0,9.1,,,31458,flow of e7ada42 with the flight register placed after the tree (the flow's own extraction)
release15_run16,signoff func,34.8,0,8.5,0,0,31458,make signoff on a clean clone of aa87bff (SIGNOFF PASS; every script passed)
release15_run16,signoff shift,2914.5,,8.5,0,0,31458,make signoff on a clean clone of aa87bff (SIGNOFF PASS)
release15_run17,signoff release,34.8,0,8.5,0,0,31458,make release on run 16's layout at aa87bff (SIGNOFF PASS with the release bars)
release15_run18,signoff func,34.8,0,8.5,0,0,31458,make signoff on a clean clone of cc3c08c on a machine without matplotlib (SIGNOFF PASS; every script passed; runs/signoff.csv unchanged)
