source [file join [file dirname [info script]] metal_common.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(METAL_RESULTS)

read_db $out/1_edit.odb
set start_cells [read_table $out/start_cells.tsv]
set start_wires [read_table $out/start_wires.tsv]

set hooks [file dirname [info script]]
source $hooks/fastroute.tcl
source $hooks/global_route.tcl

# EDITED NETS
# Only the nets whose pins the edit changed are routed. Should the router
# still move a neighbour's wires, the comparison with the start counts it.
set file [open $out/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file
set endpoints [dict create]
set file [open $out/endpoints.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set endpoints [file dirname $line] 1
}
close $file

reroute $touched $endpoints $out edit
check_routing $out edit
check_cells $start_cells route
report_wire_changes [wire_changes $start_wires] $touched route $out/rerouted_nets.tsv

write_db $out/2_route.odb
