# worst setup and hold slack of each port group, for the views session and the read-back

# HANDOFF_GROUPS holds "name:pattern,pattern name:pattern ..."
proc handoff_port_groups {} {
    set groups {}
    foreach entry [flow_env HANDOFF_GROUPS] {
        lassign [split $entry :] name patterns
        dict set groups $name [split $patterns ,]
    }
    return $groups
}

# "slack endpoint" of the worst path, "- -" where there is none
proc handoff_worst {side args} {
    set worst {- -}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
            set worst [list [format %.1f $slack] [get_full_name [$end pin]]]
        }
    }
    return $worst
}

# one line a group: name, then setup and hold in ps from its inputs (with the endpoint) and to its outputs
proc handoff_port_report {file} {
    set stream [open $file w]
    dict for {name patterns} [handoff_port_groups] {
        set ports [get_ports -quiet $patterns]
        set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
        set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
        set line [list $name]
        foreach side {max min} {
            lappend line {*}[expr {[llength $inputs] ? [handoff_worst $side -from $inputs] : {- -}}]
            lappend line [lindex [expr {[llength $outputs] ? [handoff_worst $side -to $outputs] : {- -}}] 0]
        }
        puts $stream [join $line]
    }
    close $stream
}
