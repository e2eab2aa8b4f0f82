# Layout settings of xsw, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64}
set site asap7sc7p5t
set site_width 0.054

# Corners: LVT and SLVT cells, RVT for the port driver and the instantiated clock gate,
# SRAM views last
proc corner_libs {corner} {
    global lib_dir macro_masters
    set files {}
    foreach vt {LVT SLVT} {
        lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]]
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach macro $macro_masters { lappend files $lib_dir/$macro.lib }
    return $files
}
set corners {slow SS fast FF}
set dont_use_cells {*_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# Routing: signals on M2 to M7, M8 and M9 carry the grid only
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# Floorplan
# The outline of the RTL freeze, which holds the cells at 50% utilization
set die_width 172.8
set die_height 345.6
set utilization 0.50
set die_margin 1.08
set west_share 0.5
set stack_channel 30.0
set group_height 0.38
set keepout_size 24.0
set keepout_from_east [expr {1.0 / 3}]
set macro_halo 1.08
# Gap between a sideband macro and its payload macro, two M4 tracks. Abutted, the first
# read-data pin of the sideband stood closer to the payload's M4 obstruction than the
# end-of-line rule allows. One track apart, the two obstructions broke the 0.072 um
# spacing of wide M4.
set stack_gap 0.096
set sideband_channel 3.0
# Payloads whose read-data pins get routing room beside them
set read_channel_ports {0 1 2 3 4 5}
set ingress_layers {M4 M6}
set egress_layers {M4 M6}
set egress_span 150.0
set north_layer M5
# Macro orientation by group (south, north) and facing (west, east). Every macro stands with
# its read-data pins at the bottom of its pin edge. In the north group they then face the
# sidebands and the switching core; turned as mirror images (MX, R180), they stood at the top,
# and port 3's read data crossed two stacks on M6 to the channel, where global route ran short.
set macro_orients {{R0 MY} {R0 MY}}
# The router's gcell (um, from the origin), as its congestion reports give it. The keep-out
# is widened to whole gcells.
set route_gcell 0.57
# A soft placement ring round the keep-out (um)
set keepout_ring 1.14
# No cells within this distance of a keep-out corner, four gcells (um)
set keepout_corner 2.28
# The loads of port 3's payload read data are held in the top of the pocket between the
# sidebands of ports 3 and 4, beside port 3's read-data pins (x0 y0 x1 y1, um). Left free,
# the placer put most of them in the channel east of port 4's stack, and their wires crossed
# both north stacks on M6.
set read_pocket_port 3
set read_pocket {34 238 76 259.3}

# Scan flops that replace the plain ones, by drive
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

# Power grid (um)
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
# M6 is the only horizontal layer over the macros, and a 0.288 um strap with its wide-metal
# spacing takes seven of the nine M6 tracks of the gcell row it crosses. Straps every
# 10.8 um, in line with M7, left global route short of M6 at fewer macro edges.
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 6.0
set m9_width 1.6
set m9_pitch 6.0
set bump_pitch 48.0
set bump_size 16.0
set supply_volts 0.70

# Global placement
set place_density 0.55

# Metal revision ties of ID, kept through the tie repair, each with a high tie beside it
set revision_prefix u_regs.u_revision.
set revision_alternate_master TIEHIx1_ASAP7_75t_L

# Spare cells, after placement and before the clock tree
# Groups stand on a square grid over the rows, at a pitch whose half diagonal is the reach,
# and where the grid leaves a cell out of reach a group is added beside it. The dense areas
# are the trimmed boxes of the named instances (registers only where so marked), with half
# the pitch and x2 gates. The planning margin, a share of the reach, leaves room for the moves
# of the later stages: with 1.0 um a crossbar register ended 25.4 um from its nearest group
# after the clock tree and repair, and with 10% the root gate of read control ended 12.8 um
# from its dense group.
set spare_reach 25.0
set spare_dense_reach 12.5
set spare_margin 0.1
set spare_dense_margin 0.2
set spare_pitch [expr {$spare_reach * (1 - $spare_margin) * sqrt(2)}]
set spare_dense_pitch [expr {$spare_dense_reach * (1 - $spare_dense_margin) * sqrt(2)}]
# Groups that the floorplan check expects: about 55 on the plain grid, less those inside
# the dense areas, about 40 at the dense pitch there, and a few filled in
set spare_groups {70 110}
set spare_trim 0.05
set spare_dense_areas {
    register_file u_regs.       registers
    slot_table    u_slot_table. registers
    read_control  u_read_ctrl.  all
}
# Kind, master and count of each group's cells; AOI22 and OAI22 have no x2 in the kit
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    inv   INVx1_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    dff   SDFHx1_ASAP7_75t_L  1
    tielo TIELOx1_ASAP7_75t_L 1
}
set spare_dense_cells {
    nand2 NAND2x2_ASAP7_75t_L 2
    nor2  NOR2x2_ASAP7_75t_L  2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2  XOR2x2_ASAP7_75t_L  1
    xnor2 XNOR2x2_ASAP7_75t_L 1
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    dff   SDFHx1_ASAP7_75t_L  1
    tielo TIELOx1_ASAP7_75t_L 1
}
set spare_clock_port clk

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, and not with the platform's
# average clock wire, which has more than twice the resistance.
set clock_rc_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 40
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set root_gate_name u_read_ctrl.u_root_gate.u_icg
set root_enable_pattern {u_read_ctrl.flight_q*}

# Hold repair after the tree, at both corners, with the kit's delay cells
set hold_margin 10
set hold_delay_cells {*/HB*_ASAP7_75t_L}

# Global route
# M6 is the only horizontal layer over the macros, where buses cross the payload macros with
# no pins or vias below them, so it keeps less in reserve than the other layers: 0.10 leaves
# eight of its nine tracks in each gcell, where 0.15 left seven.
set route_adjustment 0.25
set m6_route_adjustment 0.10

# Detailed route, with M1 left to pin access
set bottom_signal_layer M2

# Slew and capacitance repair on the routed database
# Our extraction, read back as SPEF, gave 354 ps where sign-off's gave 349 on the worst net,
# so a small margin is enough, and a wider one resizes cells whose hold then needs many buffers.
set eco_slew_margin 5
set eco_cap_margin 5
# The routed stage left hold at about 9 ps on these wires, so the ECO repairs only what its
# own resizing breaks, and not the routed stage's margin of 10 ps again.
set eco_hold_margin 2
set eco_hold_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# Fillers and decaps of every Vt, since a gap next to an SLVT or RVT cell takes a filler
# of the same implant
set filler_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Repair
set setup_margin 0
set max_utilization 80

# Scan chains, stitched by location after global placement
# The chains fill four bands of four regions, each chain a serpentine through strips of
# ten rows. The scan_en tree has buffers for 24 loads each on a 10 um grid at the leaves.
set scan_chain_count 16
set scan_chain_columns 4
set scan_stitch_stage scan_stitch
set scan_strip_height 2.7
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_out_gate_cell AND2x2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_grid 10.0
set scan_enable_fanout 24

# Static IR at full load: cells share the estimate by their power at a uniform input
# activity, macros take the specification's figures at full access
set full_load_cell_mw 60.0
set ir_input_activity 0.25
set macro_mw {fakeram7_256x256 5.0 fakeram7_256x34 1.5 fakeregfile_128x64 1.0}
set upper_layer_resistance 0.01
set ir_limit_pct 2.4
