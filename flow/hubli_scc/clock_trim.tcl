# hubli_scc clock delay chains

source flow/hubli_scc/clock_groups.tcl

# Aim each tile 7.5 ps before the top's mean
# The chain_so inputs are timed from the register nearest the mean, early
# for hold and late for setup, so the 5% derates act on the whole insertion
# of both sides. On run 18's global route a tile at the mean had about
# +3 ps of setup at SS and -12 ps of hold at FF there, and each ps that the
# tile comes earlier gives hold what it takes from setup.
set tile_offset -7.5

# The delay buffers in front of a clock pin, nearest the pin first
# A buffer belongs to the chain only while it drives nothing else.
proc delay_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [leaf_driver [lindex [$net getITerms] 0]]
        if {$driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Take one delay buffer out, joining its loads to its input net
proc remove_delay {delay} {
    set source [[$delay findITerm A] getNet]
    set driven [[$delay findITerm Y] getNet]
    foreach iterm [$driven getITerms] {
        if {[$iterm getInst] eq $delay} continue
        $iterm disconnect
        $iterm connect $source
    }
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $driven
}

# The rising clock arrival at an instance pin, in ps, at one corner
proc pin_arrival {iterm corner} {
    set name [string map [list "\\" ""] [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    error "no clock arrival at $name"
}

# Measure one delay buffer of the chains at SS and at FF, the median over
# the buffers that drive another delay buffer
proc delay_step {} {
    global block
    set steps {slow {} fast {}}
    foreach inst [$block getInsts] {
        if {![string match clock_delay_* [$inst getName]]} continue
        set y [$inst findITerm Y]
        set loads [[$y getNet] getITerms]
        if {[llength $loads] != 2} continue
        set load [lindex [lsearch -inline -all -not -exact $loads $y] 0]
        if {![string match clock_delay_* [[$load getInst] getName]]} continue
        foreach corner {slow fast} {
            dict lappend steps $corner [expr {[pin_arrival $load $corner] - [pin_arrival [$inst findITerm A] $corner]}]
        }
        if {[llength [dict get $steps slow]] >= 40} break
    }
    set result {}
    foreach corner {slow fast} {
        set values [lsort -real [dict get $steps $corner]]
        if {![llength $values]} { error "no chained delay buffers to measure" }
        dict set result $corner [lindex $values [expr {[llength $values] / 2}]]
    }
    return $result
}

# Choose how many delay buffers to add (or, below zero, to take out) so
# that a group lands nearest the target at both corners
proc best_count {late_ss late_ff removable step} {
    set best 0
    set best_error 1e9
    for {set count [expr {-$removable}]} {$count <= 8} {incr count} {
        set error [expr {max(abs($late_ss + $count * [dict get $step slow]), abs($late_ff + $count * [dict get $step fast]))}]
        if {$error < $best_error - 0.01} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# Change a group's delay chain by count buffers
proc change_chain {pin chain count} {
    if {$count > 0} {
        set box [$pin getBBox]
        insert_delay [list $pin] $count [$box xMin] [$box yMin]
    }
    for {set index 0} {$index < -$count} {incr index} {
        remove_delay [lindex $chain $index]
    }
}

# Read each group's lateness against the top's mean arrival, in ps
proc group_lateness {entry target_ss target_ff offset} {
    return [list [expr {[group_arrival $entry slow] - $target_ss - $offset}] \
                 [expr {[group_arrival $entry fast] - $target_ff - $offset}]]
}

# Trim the delay buffers next to each tile, clock gate and the fab_clk root
# A buffer of less drive or the other Vt fits in the same place, so no wire
# moves. Each of the two buffers nearest the pin takes the master that
# brings its group nearest the target at both corners. The top's leaves
# keep whole buffers, to bound the run time.
# At a tile's clock pin the transition stays within 35 ps at SS: the tile's
# views are written at 30 ps (flow/scc_tile/views.tcl), and on run 23 the
# trim's BUFx2 gave two tile pins 67 and 69 ps, which delays the tile's
# insertion beyond what its view gives.
set tile_clock_slew_limit 35.0
proc pin_slew {iterm} {
    set name [string map [list "\\" ""] [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] slew_max]
}
set trim_masters {}
foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    foreach vt {R L} {
        lappend trim_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    }
}
proc trim_chain {probe chain late_ss late_ff} {
    global trim_masters tile_clock_slew_limit
    set at_tile [[[$probe getInst] getMaster] isBlock]
    set base_ss [pin_arrival $probe slow]
    set base_ff [pin_arrival $probe fast]
    foreach delay [lrange $chain 0 1] {
        set best [$delay getMaster]
        set best_error [expr {max(abs($late_ss), abs($late_ff))}]
        set best_late [list $late_ss $late_ff]
        set width [$best getWidth]
        foreach master $trim_masters {
            if {[$master getWidth] > $width || $master eq [$delay getMaster]} continue
            $delay swapMaster $master
            set trial_ss [expr {$late_ss + [pin_arrival $probe slow] - $base_ss}]
            set trial_ff [expr {$late_ff + [pin_arrival $probe fast] - $base_ff}]
            set error [expr {max(abs($trial_ss), abs($trial_ff))}]
            if {$at_tile && [pin_slew $probe] > $tile_clock_slew_limit} continue
            if {$error < $best_error - 0.2} {
                set best $master
                set best_error $error
                set best_late [list $trial_ss $trial_ff]
            }
        }
        $delay swapMaster $best
        lassign $best_late late_ss late_ff
        set base_ss [pin_arrival $probe slow]
        set base_ff [pin_arrival $probe fast]
    }
    return [list $late_ss $late_ff]
}
