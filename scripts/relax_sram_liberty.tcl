lassign $argv source target limit

set input [open $source r]
set text [read $input]
close $input

# The kit's 0.04 ns slew limit on addr0, addr1 and wmask0 is met by no cell
# and stops repair_design. Replace it with a limit that repair can meet.
set kept {}
set group ""
set replaced 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
        set group $name
    } elseif {[regexp {^\s*pin\s*\(\s*\w+\s*\)} $line]} {
        set group ""
    }
    if {$group in {addr0 addr1 wmask0} && [regexp {^(\s*max_transition\s*:\s*)[0-9.]+\s*;} $line -> head]} {
        set line "$head$limit;"
        incr replaced
    }
    lappend kept $line
}

if {$replaced != 3} {
    puts stderr "relax_sram_liberty: expected 3 slew limits in $source, found $replaced"
    exit 1
}

file mkdir [file dirname $target]
set output [open $target.tmp w]
puts -nonewline $output [join $kept "\n"]
close $output
file rename -force $target.tmp $target
