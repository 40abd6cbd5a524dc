# hubli_scc flow settings

# Inputs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set netlist $::env(SYNTH_NETLIST)
set tile_views $::env(TILE_VIEWS)
set func_sdc constraints/hubli_scc_func.sdc
set shift_sdc constraints/hubli_scc_shift.sdc
# Threads: pinned by the make file for each stage, 4 unless it says more
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
} else {
    set thread_count 4
}

# Kit views
# SLVT is read for the chain_so port buffers alone (chain_pad.tcl) and is
# otherwise on the dont-use list below.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_dir $platform_dir/lib/NLDM
set corner_libs [dict create]
set tile_libs [dict create]
foreach {corner tag} {slow SS fast FF} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib} {
            lappend libs $lib_dir/asap7sc7p5t_[subst $group]
        }
    }
    dict set corner_libs $corner $libs
    dict set tile_libs $corner $tile_views/scc_tile_${tag}.lib
}
set tile_lef $tile_views/scc_tile.lef
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Floorplan
set site asap7sc7p5t
set head_width 30.0
set spine_width 12.0
set column_gap 4.0
set edge_band 4.0
set core_margin 0.54
set tile_halo 0.54
# Rows in each band of the head pack (head_pack.py): twelve rows are 3.24 um,
# so that the 14 flops of one FIFO bit fill about 3 x 3 um
set head_pack_band_rows 12

# Pins
set chain_pin_layers {M3 M5}
set west_pin_layers {M4 M6}
set clock_pin_layer M5

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R
set band_buffer_rows 4

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 to M9 at twice the density of the first plan: the maps before any fix
# gave the top 1.8% to 3.9% at the tiles against its 1.8% share, and M8 and
# M9 carry no signals. M8 allows 2.0 um at most, and wide straps need 1.0 um
# of spacing.
set m7_strap {width 0.544 spacing 0.448 pitch 5.4 offset 2.0}
set m8_strap {width 1.6 spacing 1.525 pitch 6.25 offset 2.0}
set m9_strap {width 1.6 spacing 1.525 pitch 6.25 offset 4.0}
set bump_pitch 50.0
set bump_size 16.0

# Placement
set place_density 0.55
set max_wire_length 100
set max_fanout 32
set min_route_layer M2
set max_route_layer M7

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set clock_balance_margin 20
# Mean register arrival of the tile after its clock pin (document Top
# floorplan, section Clock tree), tile run 20, at the clock pin transitions
# of flow/scc_tile/clock_pin.tcl (30 ps at SS, 15 ps at FF); at a zero
# transition they were 183.1 and 102.6 ps, and FF was 97.4 ps until the
# script read the wires for each corner
set tile_insertion_ss 193.6
set tile_insertion_ff 106.1

# Routing
# The placer reads the first set to leave room in crowded regions. Global
# routing takes the second, because with the first the head and the spine
# over column 0 started with about 6,100 overflowing crossings and 608 with
# the second.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15}
set route_layer_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# Fill
# Use every Vt flavour in the design, because repair leaves LVT cells, the
# chain_so pads take SLVT, and the filler placer wants fillers of the same
# implant beside them (DPL-0050)
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
