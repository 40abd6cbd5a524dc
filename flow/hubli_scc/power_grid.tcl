# hubli_scc power grid

# Connect every supply pin
source flow/hubli_scc/supply_connect.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and channel straps, then the top meshes over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 cuts at 0.34 um by 0.08 um and the M8 to M9 cuts at
# 0.114 um, because the default via arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the tiles' M6 straps from M7
# Cut the core grid one row from the tiles' north and south edges, not at the
# 0.54 um placement halo. The VDD rail on each halo edge then keeps its M2 to
# M5 via stacks. At the full halo it had none along each tile and was fed
# only from the channels, 121.6 um apart.
set grid_halo_y 0.27
define_pdn_grid -name tiles -macro -cells scc_tile -voltage_domains CORE \
    -halo "$tile_halo $grid_halo_y $tile_halo $grid_halo_y"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
