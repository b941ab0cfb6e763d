# Breaks the hand-off timing and budget checks: the fast constraints count
# each budget from the register that was nearest the mean at the slow corner
set folder [lindex $argv 0]/corr_top

proc references {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set found {}
    foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set found $clock $pin
    }
    return [list $text $found]
}

lassign [references $folder/corr_top.func_slow.sdc] -> slow
lassign [references $folder/corr_top.func_fast.sdc] text fast
set swaps {}
dict for {clock pin} $fast {
    lappend swaps "\{$pin\}" "\{[dict get $slow $clock]\}"
}
set channel [open $folder/corr_top.func_fast.sdc w]
puts -nonewline $channel [string map $swaps $text]
close $channel
