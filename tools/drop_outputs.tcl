lassign $argv source target
set names [lrange $argv 2 end]

set input [open $source r]
set text [read $input]
close $input

# Header of the top module, which the netlist writes first
if {![regexp -indices {module\s+\w+\s*\(([^;]*)\);} $text -> list]} {
    puts stderr "drop_outputs: no module header in $source"
    exit 1
}
lassign $list first last
set ports {}
foreach port [split [string range $text $first $last] ","] {
    set port [string trim $port]
    if {$port ni $names} {
        lappend ports $port
    }
}
set text [string replace $text $first $last [join $ports ", "]]

# The output stays as an unread wire, so its drivers need no edit.
foreach name $names {
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$name;" $text "\\1wire\\2 $name;" text]
    if {$count != 1} {
        puts stderr "drop_outputs: no output $name in $source"
        exit 1
    }
}

set output [open $target w]
puts -nonewline $output $text
close $output
