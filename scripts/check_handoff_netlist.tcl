# Instances by master and ports of the routed database, for the netlist read-back
source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(HANDOFF_DIR)
read_db $results/final.odb

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
set file [open $out/check/database_masters.tsv w]
puts $file "master\tinstances"
foreach master [lsort [dict keys $counts]] { puts $file "$master\t[dict get $counts $master]" }
close $file
puts "Database: [llength [[ord::get_db_block] getInsts]] instances of [dict size $counts] masters"

set file [open $out/check/database_ports.tsv w]
puts $file "port\tdirection\tsupply"
foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    puts $file "[$bterm getName]\t[string tolower [$bterm getIoType]]\t$supply"
}
close $file
puts "Database: [llength [[ord::get_db_block] getBTerms]] ports"
