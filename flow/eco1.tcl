# ECO 1 on the routed database of release 1.1: sideband parity injection
# The patch in eco/eco1 adds one register a port, sideband_inject, written from PERR_INJECT
# bits 13:8, read back in the same word and XORed into bit 33 of the sideband memory's
# write data. The logic below is that of the patched RTL, built from objects found by name
# in the routed database. Only the new cells are placed, every start cell stays where it is,
# and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] common.tcl]

set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

read_stage eco
set start_results $results
set results $eco_results
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers
read_spef -corner slow $start_results/eco.spef
read_spef -corner fast $start_results/eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The placement region of global placement has served, as in the final stage
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Lookup by name
# Registers and macros are found by their RTL name, the part of the instance name before '$'.
# Names in the database keep the netlist's escapes, which are dropped here.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
    dict lappend inst_by_name $name $inst
}

proc find_register {name} {
    global inst_by_name
    if {![dict exists $inst_by_name $name]} { error "ECO: no instance $name" }
    set found [dict get $inst_by_name $name]
    if {[llength $found] != 1} { error "ECO: [llength $found] instances are named $name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Edits
# Every net that gains or loses a pin is routed again.
set new_cells {}
set touched [dict create]
set cell_count 0

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A new cell: master, name, then pin and net pairs, the output last
proc add_cell {master name args} {
    global block db new_cells cell_count
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $args { connect $inst $pin $net }
    lappend new_cells $inst
    incr cell_count
    return $inst
}

proc gate {master name args} {
    set output [new_net ${name}_y]
    add_cell $master $name {*}$args Y $output
    return $output
}

# A buffer or inverter that takes a start net into the new logic. It stands beside the net's
# driver, so that the start net gains one pin and no wire: the first ECO netlist hung its
# long wires on the reset synchronizer's x1 output and cost every core reset path 60 ps.
set taps [dict create]
proc tap {master name net} {
    global taps
    set driver [driver_of $net]
    if {$driver eq ""} { error "ECO: net [$net getName] has no driver to tap" }
    set output [gate $master $name A $net]
    dict set taps $name [$driver getInst]
    return $output
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "ECO: [$inst getName] has no output"
}

# Inverters and buffers between a net and the register or cell that drives it: the source
# instance and the number of inversions
proc trace_source {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF|HB)} $master match kind]} {
            if {$kind eq "INV"} { incr inversions }
            set net [pin_net $inst A]
            continue
        }
        return [list $inst $inversions]
    }
}

# The router follows every edit from here
global_route -start_incremental

# Registers and macros of the change
set reset_value 0
set busy [find_register u_mbist.busy]
set request_write [find_register u_apb_bridge.req_write]
set reject [find_register u_regs.reject_q]
set armed [find_register u_regs.armed]
set settle [find_register {u_regs.settle_q[1]}]
set request_sync [find_register u_regs.u_req_sync.second_stage]
set core_reset [find_register u_core_reset.second_stage]
for {set bit 0} {$bit < 3} {incr bit} {
    set state($bit) [find_register "u_regs.state\[$bit\]"]
}
for {set bit 2} {$bit < 12} {incr bit} {
    set address($bit) [find_register "u_apb_bridge.req_addr\[$bit\]"]
}

# Every register here is a scan flop with QN alone, so its QN net carries the inverted value.
proc qn {inst} { return [pin_net $inst QN] }

# An input port's net after its port buffer
proc port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "ECO: port $name does not drive one buffer"
    }
    return [output_net $buffer]
}

# Read select of PERR_INJECT
# A read returns read_value only outside TABLE_WAIT (3), for a request that is not stale,
# not a write and not rejected, and the response register loads zero in reset. is_inject is
# word 0x005 of req_addr[11:2].
set lib L
set word_low [gate NOR2x1_ASAP7_75t_$lib eco1_word_low A [qn $address(2)] B [qn $address(4)]]
set word_high_a [gate AND5x1_ASAP7_75t_$lib eco1_word_high_a A [qn $address(3)] B [qn $address(5)] \
    C [qn $address(6)] D [qn $address(7)] E [qn $address(8)]]
set word_high [gate AND4x1_ASAP7_75t_$lib eco1_word_high A [qn $address(9)] B [qn $address(10)] \
    C [qn $address(11)] D $word_high_a]
set is_inject [gate AND2x2_ASAP7_75t_$lib eco1_is_inject A $word_low B $word_high]

# state == TABLE_WAIT, and stale = state == IDLE && settle_q[1] && req_sync && !armed
set state_low [gate NOR2x1_ASAP7_75t_$lib eco1_state_low A [qn $state(0)] B [qn $state(1)]]
set table_wait [gate AND2x2_ASAP7_75t_$lib eco1_table_wait A $state_low B [qn $state(2)]]
set idle [gate AND3x1_ASAP7_75t_$lib eco1_idle A [qn $state(0)] B [qn $state(1)] C [qn $state(2)]]
set stale_n [gate NAND3x1_ASAP7_75t_$lib eco1_stale_a A $idle B [gate NOR2x1_ASAP7_75t_$lib eco1_stale_b \
    A [qn $settle] B [qn $request_sync]] C [qn $armed]]

# The core reset of u_regs: the synchronizer's second stage, or the pin in test mode
set test_mode [tap BUFx2_ASAP7_75t_$lib eco1_test_mode [port_net test_mode]]
set running [gate AO22x1_ASAP7_75t_$lib eco1_core_running A1 $test_mode \
    A2 [tap BUFx2_ASAP7_75t_$lib eco1_reset_pin [port_net rst_n]] \
    B1 [gate INVx1_ASAP7_75t_$lib eco1_test_mode_n A $test_mode] \
    B2 [tap INVx1_ASAP7_75t_$lib eco1_core_reset_q [qn $core_reset]]]

set plain_read [gate AND5x1_ASAP7_75t_$lib eco1_plain_read A $stale_n B [qn $request_write] \
    C [qn $reject] D [gate INVx1_ASAP7_75t_$lib eco1_table_wait_n A $table_wait] E $running]
set select_n [gate NAND2x1_ASAP7_75t_$lib eco1_select_n A $is_inject B $plain_read]

# The BIST busy flag, which selects the memories' BIST inputs, gains one pin for the six ports
set not_busy [tap BUFx4_ASAP7_75t_$lib eco1_not_busy [qn $busy]]

# One port
proc port_eco {port} {
    global not_busy select_n

    set inject [find_register "g_port\[$port\].u_buffer.inject"]
    set flop_master [[$inject getMaster] getName]
    # named as synthesis names the register, with the database's escapes
    set flop_name "g_port\\\[$port\\\].u_buffer.sideband_inject\$_SDFFE_PP0P_"
    set flop_qn [new_net eco1_sideband_inject_qn_$port]
    set flop [add_cell $flop_master $flop_name \
        CLK [pin_net $inject CLK] SE [pin_net $inject SE] QN $flop_qn]

    # Next state
    # The RTL updates both injection bits in one statement, so the new register's next state
    # is the old one's with write data bit 8+N in place of bit N and its own output in place
    # of the old register's. We copy the old register's own fan-in, the gates that feed
    # nothing else, and change those two leaves.
    set data_bit [find_register "u_apb_bridge.req_wdata\[$port\]"]
    set new_data_bit [find_register "u_apb_bridge.req_wdata\[[expr {$port + 8}]\]"]
    # A gate joins when every load of its output is in the cone, until none joins
    set cone [list]
    set cone_nets [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        set nets [list [pin_net $inject D]]
        foreach inst $cone {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[lsearch -exact $cone $inst] >= 0} continue
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set private 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {$load ne $inject && [lsearch -exact $cone $load] < 0} { set private 0 }
            }
            if {!$private} continue
            lappend cone $inst
            dict set cone_nets [$net getName] 1
            set grown 1
        }
    }
    if {[llength $cone] == 0} { error "ECO: no private fan-in at [$inject getName]/D" }

    # Leaves: the old register's value becomes the new one's, and data bit N becomes bit 8+N,
    # at the same polarity
    set flop_q ""
    set new_data_n ""
    set leaf_map [dict create]
    set copied [dict create]
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {[dict exists $cone_nets [$net getName]] || [dict exists $leaf_map [$net getName]]} continue
            lassign [trace_source $net] source inversions
            set even [expr {$inversions % 2 == 0}]
            if {$source eq $inject} {
                # QN is the inverted value, so an even count gives QN again
                if {$even} {
                    dict set leaf_map [$net getName] $flop_qn
                } else {
                    if {$flop_q eq ""} {
                        set flop_q [gate INVx1_ASAP7_75t_L eco1_sideband_inject_q_$port A $flop_qn]
                    }
                    dict set leaf_map [$net getName] $flop_q
                }
                puts "ECO: port $port leaf [$net getName] is the register's value, $inversions inversions"
            } elseif {$source eq $data_bit} {
                if {$new_data_n eq ""} {
                    set new_data_n [tap [expr {$even ? "BUFx2_ASAP7_75t_L" : "INVx2_ASAP7_75t_L"}] \
                        eco1_wdata_$port [qn $new_data_bit]]
                }
                dict set leaf_map [$net getName] $new_data_n
                puts "ECO: port $port leaf [$net getName] is write data bit $port, $inversions inversions"
            }
        }
    }
    if {$flop_q eq "" && ![dict size $leaf_map]} { error "ECO: port $port: no leaf found" }

    # Copies of the cone, each with a new output net
    set net_map [dict create]
    set index 0
    foreach inst $cone {
        dict set net_map [[output_net $inst] getName] [new_net eco1_next_${port}_${index}_y]
        incr index
    }
    set index 0
    foreach inst $cone {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set name [$net getName]
            if {[dict exists $net_map $name]} {
                set net [dict get $net_map $name]
            } elseif {[dict exists $leaf_map $name]} {
                set net [dict get $leaf_map $name]
            }
            lappend pins [[$iterm getMTerm] getName] $net
        }
        add_cell [[$inst getMaster] getName] eco1_next_${port}_$index {*}$pins
        incr index
    }
    # The copy of the gate at D drives the new register
    connect $flop D [dict get $net_map [[pin_net $inject D] getName]]
    puts "ECO: port $port next state from [llength $cone] gates of [$inject getName]/D"

    # Scan: the new register follows the old one in its chain, on the same clock net
    set old_qn [pin_net $inject QN]
    set followers {}
    foreach iterm [$old_qn getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend followers [$iterm getInst] }
    }
    connect $flop SI $old_qn
    foreach follower $followers { connect $follower SI $flop_qn }
    if {[llength $followers] != 1} { error "ECO: [$inject getName] feeds [llength $followers] scan inputs" }

    # Value for the read-back and the write data
    if {$flop_q eq ""} {
        set flop_q [gate INVx1_ASAP7_75t_L eco1_sideband_inject_q_$port A $flop_qn]
    }

    # Write data bit 33 of the sideband memory: inverted while the bit is set, outside BIST
    # The old write data reach the memory through the delay cells of release 1.1's hold repair,
    # the new branch through one delay cell of its own. Without it the first route of this
    # change missed the memory's 50 ps hold at FF by 16 ps at port 0 and kept 6 ps at port 1.
    set memory [find_register "g_port\[$port\].u_buffer.u_sideband.u_ram"]
    set invert [gate AND2x2_ASAP7_75t_L eco1_sideband_invert_$port A $flop_q B $not_busy]
    set invert_late [gate HB4xp67_ASAP7_75t_L eco1_sideband_hold_$port A $invert]
    set old_data [pin_net $memory {wd_in[33]}]
    set new_data [gate XOR2x2_ASAP7_75t_L eco1_sideband_data_$port A $old_data B $invert_late]
    connect $memory {wd_in[33]} $new_data

    # Read-back in bit 8+N of the response
    set bit [expr {$port + 8}]
    set response [find_register "u_regs.ack_rdata\[$bit\]"]
    set read_bit [gate NOR2x1_ASAP7_75t_L eco1_read_$port A $select_n B $flop_qn]
    set old_d [pin_net $response D]
    set new_d [gate OR2x2_ASAP7_75t_L eco1_response_$port A $old_d B $read_bit]
    connect $response D $new_d

    return [list $inject $flop]
}

set scan_pairs {}
for {set port 0} {$port < 6} {incr port} {
    lappend scan_pairs [port_eco $port]
}
puts "ECO: $cell_count cells added, [dict size $touched] nets touched"

# Placement of the new cells
# Each new cell starts at the mean of its pins' nets and is legalized into free sites with
# every start cell locked.
# An input counts its driver and an output its loads. Clock and scan-enable pins are left
# out, since their nets span the die. Cells whose neighbours are all new wait for them.
set unplaced $new_cells
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE}} continue
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
                set other_inst [$other getInst]
                if {[lsearch -exact $unplaced $other_inst] >= 0} continue
                lassign [$other getAvgXY] ok px py
                if {!$ok} {
                    lassign [$other_inst getLocation] px py
                }
                incr x $px
                incr y $py
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} { error "ECO: [llength $waiting] new cells have no placed neighbour" }
    set unplaced $waiting
}

# Chains of new cells are then drawn straight between their ends: each new cell moves to the
# mean of all its neighbours, new ones included, for a few rounds.
proc neighbour_mean {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
            lassign [[$other getInst] getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach inst $new_cells {
    if {[dict exists $taps [$inst getName]]} {
        $inst setLocation {*}[[dict get $taps [$inst getName]] getLocation]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $taps [$inst getName]]} continue
        $inst setLocation {*}[neighbour_mean $inst]
    }
}

proc place_new_cells {new_cells} {
    global block
    set start_status [dict create]
    set new [dict create]
    foreach inst $new_cells { dict set new [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        dict set start_status [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
        if {[$inst getPlacementStatus] ne "LOCKED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set moved 0
    dict for {name entry} $start_status {
        lassign $entry inst status location
        if {[$inst getLocation] ne $location} { incr moved }
        $inst setPlacementStatus $status
    }
    if {$moved > 0} { error "ECO: $moved start cells moved" }
    check_placement
}

place_new_cells $new_cells
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO: %-52s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routing of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/eco1_drc.rpt -verbose 1

# Hold on extracted wires
# Only ends that miss the margin are repaired, so the paths of the start database keep their
# cells.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco1_routed.spef
read_spef -corner slow $results/eco1_routed.spef
read_spef -corner fast $results/eco1_routed.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# Sign-off read hold 3 to 4 ps above this extraction on the start database, and the nearest
# start ends stand at 6 ps here, so a margin of 5 ps pads the new ends alone.
set eco1_hold_margin 5
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
set_dont_use [get_lib_cells $hold_delay_cells]
unset_dont_use [get_lib_cells $eco_hold_cells]
repair_timing -hold -hold_margin $eco1_hold_margin -hold_missed_only -skip_cell_moves \
    -max_utilization $max_utilization
set_dont_use $dont_use_cells
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend hold_cells $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        error "ECO: hold repair resized the start cell $name"
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
}
puts "ECO: hold repair added [llength $hold_cells] cells"
if {[llength $hold_cells] > 0} {
    set new_cells [concat $new_cells $hold_cells]
    incr cell_count [llength $hold_cells]
    place_new_cells $new_cells
    foreach inst $hold_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
        -output_drc $results/eco1_drc.rpt -verbose 1
} else {
    global_route -end_incremental
}

# Scan chains with the new registers
set chain_file [open $start_results/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set lengths {}
foreach line $chain_lines {
    if {![regexp {^chain (\d+) (\d+)$} $line match chain length]} { error "ECO: cannot read '$line'" }
    lappend lengths $length
}
foreach pair $scan_pairs {
    lassign $pair inject flop
    # Walk back along SI to the chain's scan input
    set net [pin_net $inject SI]
    set chain ""
    for {set steps 0} {$steps < 20000 && $chain eq ""} {incr steps} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            if {![regexp {scan_in\[(\d+)\]} [[lindex $bterms 0] getName] match chain]} {
                error "ECO: the chain of [$inject getName] starts at [[lindex $bterms 0] getName]"
            }
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} { error "ECO: lost the chain of [$inject getName] at [$net getName]" }
        set inst [$driver getInst]
        # Buffers, hold cells, lockup latches (D) and flops (SI) lead back to the scan input
        if {[$inst findITerm SI] ne "NULL"} {
            set net [pin_net $inst SI]
        } elseif {[$inst findITerm D] ne "NULL"} {
            set net [pin_net $inst D]
        } else {
            set net [pin_net $inst A]
        }
    }
    if {$chain eq ""} { error "ECO: no scan input found behind [$inject getName]" }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    puts "ECO: [$flop getName] joins chain $chain"
}
set chain_file [open $results/scan_chains.txt w]
set chain 0
foreach length $lengths {
    puts $chain_file "chain $chain $length"
    incr chain
}
close $chain_file

# Filler cells, and the final database as the last stage of the flow writes it
filler_placement $filler_cells
global_connect
check_placement

save_stage final

# Timing of the changed paths on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final
report_checks -path_delay min -group_path_count 5 -format end
for {set port 0} {$port < 6} {incr port} {
    report_checks -through [get_nets eco1_sideband_inject_qn_$port] -path_delay min_max
    report_checks -through [get_nets eco1_sideband_data_${port}_y] -path_delay min_max -format end
    report_checks -through [get_nets eco1_response_${port}_y] -path_delay min_max -format end
}
puts "ECO: $cell_count cells added"
