# ECO 2 on the routed database of release 1.3: DROP_STATUS bits 21:16 and metal revision 1
# Only spare cells and the revision alternate are used. No cell is added, removed, moved or
# resized: pins are connected and disconnected, and the changed nets are routed again.
source [file join [file dirname [info script]] common.tcl]

set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

read_stage final
set start_results $results
set results $eco_results
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Nets that carry an exact function of the change, found by scripts/net_function.py
source $eco_results/eco2_nets.tcl

# Lookup by name
set inst_by_name [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
    dict lappend inst_by_name $name $inst
}

proc find_register {name} {
    global inst_by_name
    if {![dict exists $inst_by_name $name]} { error "ECO: no register $name" }
    set found [dict get $inst_by_name $name]
    if {[llength $found] != 1} { error "ECO: [llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "ECO: net [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# An existing net of the queried function, the one whose driver is nearest a point
proc function_net {name point} {
    global block net_function
    set best ""
    foreach net_name $net_function($name) {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "ECO: net $net_name of $name is not in the database" }
        set far [distance [centre [driver_of $net]] $point]
        if {$best eq "" || $far < $best_far} {
            set best $net
            set best_far $far
        }
    }
    if {$best eq ""} { error "ECO: no net carries $name" }
    return $best
}

# Spare cells
# A spare is free while its output drives nothing. Groups are found by name.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] match group kind]} continue
    if {$kind eq "tielo"} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set free 0 }
    }
    if {!$free} { error "ECO: spare [$inst getName] is in use already" }
    dict set spares [$inst getName] [list $inst $group $kind]
}
puts "ECO: [dict size $spares] free spare cells"

proc group_centre {group} {
    global spares
    set members {}
    dict for {name entry} $spares {
        if {[lindex $entry 1] eq $group} { lappend members [lindex $entry 0] }
    }
    return [mean_point $members]
}

# The nearest group that holds every kind asked for, free; each cell leaves the pool
set mapping {}
proc take_spares {label point kinds} {
    global spares mapping
    set groups [dict create]
    dict for {name entry} $spares {
        lassign $entry inst group kind
        dict lappend groups $group $name
    }
    set best ""
    dict for {group names} $groups {
        set left $names
        set picked {}
        foreach kind $kinds {
            set found ""
            foreach name $left {
                if {[lindex [dict get $spares $name] 2] eq $kind} {
                    set found $name
                    break
                }
            }
            if {$found eq ""} {
                set picked ""
                break
            }
            lappend picked $found
            set left [lsearch -all -inline -not -exact $left $found]
        }
        if {$picked eq ""} continue
        set far [distance [group_centre $group] $point]
        if {$best eq "" || $far < $best_far} {
            set best $picked
            set best_far $far
            set best_group $group
        }
    }
    if {$best eq ""} { error "ECO: no group holds $kinds for $label" }
    set cells {}
    foreach name $best {
        lappend cells [lindex [dict get $spares $name] 0]
        dict unset spares $name
    }
    lappend mapping [list $label $best $best_group [format %.1f $best_far]]
    return $cells
}

# Edits
# dont_touch is lifted on exactly the cells and nets that an edit changes and set again at the
# end, and every net that gains or loses a pin is routed again.
set touched [dict create]
set lifted_insts [dict create]
set lifted_nets [dict create]

proc touch {net} {
    global touched lifted_nets
    dict set touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        dict set lifted_nets [$net getName] $net
        $net setDoNotTouch 0
    }
}

proc lift {inst} {
    global lifted_insts
    if {[$inst isDoNotTouch]} {
        dict set lifted_insts [$inst getName] $inst
        $inst setDoNotTouch 0
    }
}

proc connect {inst pin net} {
    lift $inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# A spare gate: its inputs in pin order, then a new net on its output
proc use_gate {inst name args} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
    }
    if {[llength $pins] != [llength $args]} { error "ECO: [$inst getName] has pins $pins, [llength $args] nets given" }
    foreach pin $pins net $args { connect $inst $pin $net }
    set output [new_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { connect $inst [[$iterm getMTerm] getName] $output }
    }
    return $output
}

# Timing of the paths that the change touches, on global-route parasitics at SS and FF
proc report_paths {title} {
    global eco_results
    set file $eco_results/eco2_paths.rpt
    set handle [open $file a]
    puts $handle "== $title"
    close $handle
    foreach {label pins} $::watched {
        set handle [open $file a]
        puts $handle "-- $label"
        close $handle
        report_checks -path_delay max -corner slow -through $pins -format end >> $file
        report_checks -path_delay min -corner fast -through $pins -format end >> $file
    }
}

# Registers, macros and nets of the change
for {set port 0} {$port < 6} {incr port} {
    set drop($port) [find_register "g_port\[$port\].u_buffer.drop"]
    set drop_overflow($port) [find_register "g_port\[$port\].u_buffer.drop_overflow"]
    set drop_full($port) [find_register "g_port\[$port\].u_buffer.drop_full"]
    set response($port) [find_register "u_regs.ack_rdata\[[expr {16 + $port}]\]"]
    set write_data($port) [find_register "u_apb_bridge.req_wdata\[[expr {16 + $port}]\]"]
}
set revision_low [$block findInst u_regs.u_revision.u_metal_0]
set revision_high [$block findInst u_regs.u_revision.u_alt_0]
if {$revision_low eq "NULL" || $revision_high eq "NULL"} { error "ECO: revision tie of bit 0 not found" }

# Every register here is a scan flop with QN alone
proc qn {inst} { return [pin_net $inst QN] }

set clear_select [function_net clear_select [mean_point [list $response(1) $response(5)]]]
set word_n [function_net word_drop_status_n [mean_point [list $response(1) $response(5)]]]
set plain_read_n [function_net plain_read_running_n [centre [driver_of $word_n]]]
set existing [list "clear select" [$clear_select getName] "DROP_STATUS word decode, inverted" [$word_n getName] \
    "plain read out of reset, inverted" [$plain_read_n getName]]

global_route -start_incremental

# Paths before the change
proc output_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}
set watched {}
for {set port 0} {$port < 6} {incr port} {
    lappend watched "response bit [expr {16 + $port}]" [list [$response($port) findITerm D]]
    lappend watched "drop flag of port $port" [list [$drop($port) findITerm QN]]
    lappend watched "overflow and full flags of port $port" [list [$drop_overflow($port) findITerm QN] [$drop_full($port) findITerm QN]]
    lappend watched "write data bit [expr {16 + $port}]" [list [$write_data($port) findITerm QN]]
}
lappend watched "clear select" [list [output_pin $clear_select]]
lappend watched "word decode" [list [output_pin $word_n]]
lappend watched "plain read" [list [output_pin $plain_read_n]]
file delete $eco_results/eco2_paths.rpt
estimate_parasitics -global_routing
report_paths "release 1.3, global route"
report_worst_slack -max
report_worst_slack -min

# Set terms
# Beside each port's drop flags: drop without overflow and without a full region, one wire to
# the register file from a buffer
for {set port 0} {$port < 6} {incr port} {
    lassign [take_spares "set term of port $port" \
        [mean_point [list $drop($port) $drop_overflow($port) $drop_full($port)]] {nand2 nor2 buf}] nand nor buffer
    set open_queue [use_gate $nand eco2_open_queue_$port [qn $drop_overflow($port)] [qn $drop_full($port)]]
    set event [use_gate $nor eco2_event_$port [qn $drop($port)] $open_queue]
    set set_term($port) [use_gate $buffer eco2_set_$port $event]
}

# Clear select, inverted once for the six bits
lassign [take_spares "clear select, inverted" [centre [driver_of $clear_select]] {inv}] inverter
set clear_select_n [use_gate $inverter eco2_clear_select_n $clear_select]

# Read-back select: a plain read of DROP_STATUS out of reset
lassign [take_spares "read select" [mean_point [list $response(1) $response(5) [driver_of $word_n]]] {nor2}] nor
set read_select [use_gate $nor eco2_read_select $plain_read_n $word_n]

# Sticky bits in spare flops on the clk trunk
# D = running & (set | status & !(clear & wdata)); the flop has QN alone. The read-back term
# leaves the same group inverted: !(select & status).
for {set port 0} {$port < 6} {incr port} {
    set point [mean_point [list $response($port) $write_data($port) [driver_of $clear_select]]]
    lassign [take_spares "status bit [expr {16 + $port}]" $point {dff nor2 nor2 aoi22 inv inv nand2}] \
        flop clear keep hold inverter status_inverter read
    set running [function_net core_running [centre $flop]]
    lappend existing "core reset for status bit [expr {16 + $port}]" [$running getName]
    set status_n [new_net eco2_status_n_$port]
    connect $flop QN $status_n
    set clearing [use_gate $clear eco2_clearing_$port $clear_select_n [qn $write_data($port)]]
    set kept [use_gate $keep eco2_kept_$port $status_n $clearing]
    set next_n [use_gate $hold eco2_next_n_$port $set_term($port) $running $kept $running]
    set next [use_gate $inverter eco2_next_$port $next_n]
    connect $flop D $next
    set status [use_gate $status_inverter eco2_status_$port $status_n]
    set read_term_n($port) [use_gate $read eco2_read_n_$port $read_select $status]
    set status_flop($port) $flop
}

# Read-back of bit 16+N. The response register loads zero in these bits on a DROP_STATUS read
# today, so the term joins its D through one XNOR beside the register, the only gate on the
# existing path.
for {set port 0} {$port < 6} {incr port} {
    lassign [take_spares "read-back of bit [expr {16 + $port}]" [centre $response($port)] {xnor2}] xnor
    set old_d [pin_net $response($port) D]
    set new_d [use_gate $xnor eco2_response_$port $old_d $read_term_n($port)]
    connect $response($port) D $new_d
}

# Metal revision 1: bit 0 moves from its low tie to the high tie beside it, and the low tie
# takes the high one's stub net, so that both cells keep a net
set revision_net [pin_net $revision_low L]
set stub_net [pin_net $revision_high H]
connect $revision_high H $revision_net
connect $revision_low L $stub_net

# dont_touch again on what was lifted
dict for {name inst} $lifted_insts { $inst setDoNotTouch 1 }
dict for {name net} $lifted_nets { $net setDoNotTouch 1 }

puts "ECO: [llength $mapping] functions on spare cells, [dict size $touched] nets touched, dont_touch lifted and set again on [dict size $lifted_insts] cells and [dict size $lifted_nets] nets"
set handle [open $eco_results/eco2_mapping.txt w]
puts $handle "# function, spare cells, group, distance from the function's anchor to the group's centre (um, x + y)"
foreach entry $mapping {
    lassign $entry label cells group far
    puts $handle "$label | $cells | $group | $far"
    puts "ECO: $label: $cells in $group, $far um"
}
puts $handle "# existing nets of exactly the function named"
foreach {label net} $existing {
    puts $handle "$label | $net"
    puts "ECO: $label: net $net"
}
close $handle

# Routing of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Paths after the change, on global-route parasitics
set new_watched {}
for {set port 0} {$port < 6} {incr port} {
    lappend new_watched "sticky bit [expr {16 + $port}]" [list [$status_flop($port) findITerm D]]
    lappend new_watched "read-back term [expr {16 + $port}]" [list [$status_flop($port) findITerm QN]]
}
set watched [concat $watched $new_watched]
estimate_parasitics -global_routing
report_paths "ECO 2, global route"
report_worst_slack -max
report_worst_slack -min

save_stage eco2_global
