set setting [lindex $argv 0]
set out [dict get $setting out]

# LIBRARIES

# The standard cells come first, since the first library sets the units.
read_liberty [dict get $setting slow_lib]
foreach lib [dict get $setting sram_libs] {
    read_liberty $lib
}
read_lef -tech [dict get $setting tech_lef]
read_lef [dict get $setting cell_lef] {*}[dict get $setting sram_lefs]

# The two-lane derivative also bars the cells that the kit update bans.
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
if {[dict exists $setting dont_use]} {
    lappend dont_use {*}[dict get $setting dont_use]
}
set_dont_use $dont_use
set_thread_count [dict get $setting threads]

# REGISTERS

# Every register of the RTL keeps its own flip-flop and polarity, because the
# RTL equivalence check and scan insertion pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN

# The units stay apart, so that every cell name starts with its unit's path.
set_keep_hierarchy {*}[dict get $setting units]
read_rtl -top longyan_ec -parameter LANES=[dict get $setting lanes] {*}[dict get $setting rtl]
read_sdc -read_dir /opt/signoff [dict get $setting sdc]

# Keep every instantiated clock gate, also one whose enable turns out constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# SYNTHESIS

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt
report_estimate > $out/estimate.rpt
write_netlist -flat -paths $out/longyan_ec.v

# CELLS BY UNIT

# Names carry their unit's path, as in gen_lane[2].u_lane._1998_. Cells
# without a path are the top's own.
set netlist [open $out/longyan_ec.v r]
set units {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
        continue
    }
    set parts [split $name .]
    set unit [expr {[llength $parts] == 1 ? "(top)" : [lindex $parts 0]}]
    if {[string match gen_* $unit]} {
        set unit [join [lrange $parts 0 1] .]
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach column {cells registers macros} {
            set count($unit,$column) 0
            set count(total,$column) 0
        }
    }
    incr count($unit,cells)
    if {[regexp {__(df|edf|sdf|sedf)} $cell]} {
        incr count($unit,registers)
    } elseif {[string match sky130_sram_* $cell]} {
        incr count($unit,macros)
    }
}
close $netlist

set report [open $out/units.rpt w]
puts $report [format "%-20s %8s %10s %8s" unit cells registers macros]
foreach unit [lsort $units] {
    puts $report [format "%-20s %8d %10d %8d" $unit $count($unit,cells) $count($unit,registers) $count($unit,macros)]
    foreach column {cells registers macros} {
        incr count(total,$column) $count($unit,$column)
    }
}
puts $report [format "%-20s %8d %10d %8d" total $count(total,cells) $count(total,registers) $count(total,macros)]
close $report
