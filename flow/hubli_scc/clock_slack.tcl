# hubli_scc tile clock trim on chain slack

source flow/hubli_scc/clock_trim.tcl

# Chain_so slacks of a tile: worst setup at SS, worst hold at FF, and the
# worst of each input's setup once its hold is repaired
# The inputs whose hold is short are not those whose setup is short: on top
# run 21's sign-off the hold at FF was short on chain_so[292], [381] and
# [302] (-4.1 ps at worst), whose setup at SS was 21.6 ps or more, and the
# setup was short on [479] and [505] (-7.4 ps at worst), whose hold was
# 18.1 ps or more. The hold repair adds delay to one input alone, so an
# input's hold matters only by the setup that its repair takes: a hold cell
# adds about hold_cell_ss_ff times as much delay at SS as at FF. Each input
# then scores its setup less that cost, and the tile the worst of its inputs.
set hold_cell_ss_ff 2.5
proc chain_slack {tile} {
    global hold_cell_ss_ff hold_margin
    set pins [get_pins $tile/chain_so*]
    set setups {}
    set worst_setup 1e30
    foreach path [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        dict set setups [get_full_name [get_property $path endpoint]] $slack
        set worst_setup [expr {min($worst_setup, $slack)}]
    }
    set worst_hold 1e30
    set score $worst_setup
    foreach path [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set hold [get_property $path slack]
        set worst_hold [expr {min($worst_hold, $hold)}]
        set pin [get_full_name [get_property $path endpoint]]
        if {[dict exists $setups $pin]} {
            set cost [expr {$hold_cell_ss_ff * max(0.0, $hold_margin - $hold)}]
            set score [expr {min($score, [dict get $setups $pin] - $cost)}]
        }
    }
    return [list $worst_setup $worst_hold $score]
}

# Trim the two buffers next to a tile for its chain_so inputs
# The trim first brings the tile's score up to zero, so that every input
# can meet setup at SS once its hold is repaired, and then takes the best
# hold at FF among the masters that keep that score, so that the hold
# repair has the least to do. Run 21 weighed the worst setup and the worst
# hold alike, which left both short on different inputs.
# A master that puts the tile's clock pin over tile_clock_slew_limit at SS
# is passed over, as in the balance stage's trim (clock_trim.tcl): on run
# 25b this trim left seven tile pins at 66 to 67 ps, where the tile's views
# take 30 ps.
proc trim_chain_slack {tile chain} {
    global trim_masters tile_clock_slew_limit
    set clock_pin [[[ord::get_db_block] findInst $tile] findITerm clk]
    lassign [chain_slack $tile] setup hold score
    set first [list $setup $hold]
    foreach delay [lrange $chain 0 1] {
        set best [$delay getMaster]
        set best_score [expr {min($score, 0.0)}]
        set best_hold $hold
        set best_slack [list $setup $hold]
        set width [$best getWidth]
        foreach master $trim_masters {
            if {[$master getWidth] > $width || $master eq [$delay getMaster]} continue
            $delay swapMaster $master
            if {[pin_slew $clock_pin] > $tile_clock_slew_limit} continue
            lassign [chain_slack $tile] trial_setup trial_hold trial_score
            set trial_score [expr {min($trial_score, 0.0)}]
            if {$trial_score > $best_score + 0.2 || \
                    ($trial_score > $best_score - 0.2 && $trial_hold > $best_hold + 0.2)} {
                set best $master
                set best_score $trial_score
                set best_hold $trial_hold
                set best_slack [list $trial_setup $trial_hold]
            }
        }
        $delay swapMaster $best
        lassign $best_slack setup hold
        set score $best_score
    }
    return [concat $first $setup $hold]
}
