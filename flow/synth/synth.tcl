# Yosys synthesis of scc_tile and hubli_scc

yosys -import

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set tile_rtl $::env(SYNTH_TILE_RTL)

# Map to RVT at SS and leave LVT to the timing repair after placement
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*]]
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

# Read the kit cells as black boxes
foreach lib $liberty {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Read the RTL
if {$top eq "scc_tile"} {
  set mappings $::env(SYNTH_MAPPINGS)
  if {$mappings eq ""} {
    read_slang --threads 1 {*}$tile_rtl --top scc_tile
  } else {
    read_slang --threads 1 {*}$tile_rtl --top scc_tile -G MAPPINGS=$mappings
  }
} else {
  # Stand the hardened tile in as a black box
  read_slang --threads 1 {*}$tile_rtl --top scc_tile
  blackbox scc_tile
  # Read the clock gate wrapper again, because the spine uses it too
  set gate_rtl [lsearch -inline -glob $tile_rtl *scc_clock_gate.sv]
  read_slang --threads 1 $gate_rtl {*}$::env(SYNTH_TOP_RTL) --top $top
}
hierarchy -check -top $top

# Keep every clock gate
setattr -set keep 1 t:ICGx1_ASAP7_75t_R

# Keep the per-column channel copies apart, which opt_merge would fold into one
yosys proc
setattr -set keep 1 w:*.channels %ci1 {t:$dff} %i

# Keep the reset pipeline's two spine registers per column apart, which
# synthesis would fold into one register driving all eight tiles (top run
# 21: one flop at x = 74 um, -27.3 ps of setup at SS on the far tiles'
# rst_n). Each register is mapped to one cell per bit first, because
# wreduce folds the bits of one cell that share an input.
foreach stage {spine_stage1 spine_stage2} {
  simplemap w:*.$stage %ci1 {t:$dff} %i
  setattr -set keep 1 w:*.$stage %ci1 {t:$_DFF_P_} %i
}
# and its copy of the first stage at the head, which would otherwise fold
# into the first stage of one column
setattr -set keep 1 w:*.mem_run_lag %ci1 {t:$dff} %i

# Generic synthesis, naming each flop after its register
synth -flatten -nofsm -top $top
opt_clean -purge
yosys rename -wire

# Map flops and logic to the kit
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
abc -D 1000 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write the netlist
check -assert
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v
