# Hubli-SCC

Hubli-SCC is the broadcast-mode scan compression codec of a server
processor's test partition, in ASAP7 at 1.0 GHz. A 256-bit stimulus stream
from DRAM is split into eight 32-bit slices. Each slice drives one hardened
tile (`scc_tile`), which expands it into 512 scan-in bits for its compute
cluster through a phase shifter and broadcast network, folds the cluster's
512 scan-out bits back into 32 through a two-tier X-tolerant compactor, and
can fold them into a 32-bit MISR instead. The top (`hubli_scc`) holds the
eight tiles, the spine that splits and merges the streams, and an AHB-Lite
port on the fabric clock for the MISR enables and the signatures.

![Routed scc_tile, cells by class (north edge: chain-side band)](runs/scc_tile_routed.png)

**Status: the design is not signed off.** The flow at HEAD mends the
causes of run 31's misses (Open items), but its layout, top run 32
(`runs/top_32_read_order.rst`, a clean clone of commit 1cb68e9, pulled to
ca64f45 during stage 8_5), did not finish: it ran from the floorplan into
the ECO stages on tile run 24 (SIGNOFF PASS, 28 passed), and no final
database, sign-off or hierarchy check of it exists. The last finished top
is run 31, of commit a9fca4b; the last signed-off top is run 29, of commit
c34402e. Run 31 was built by `make` from a clean clone
(`runs/top_31_outputs.rst`). The tile gives SIGNOFF PASS (27 passed).
The top gives SIGNOFF FAIL (27 passed; failed: slack, record): its slack check fails at SS on setup
(-15.6 ps, worst `chain_so_7[479]` into `u_tile7`; 18 `chain_so` inputs
and `sig_data[12]` from `u_tile3/sig_misr[12]`, -3.6 ps) and output setup (-2.5 ps, `u_tile0/chain_si[476]` to its
port, 6 endpoints), and at FF on hold in func and in shift (-11.1 and
-11.5 ps, `scan_in[33]` into `scan_pipe_scan_in_33`, and the `chain_so`
inputs of `u_tile3` and `u_tile4`, 32 and 33 endpoints). The snapshot path that
failed `make signoff` of commit 9c05871 (-16.6 ps from
`u_tile7/sig_misr[0]` into `sig_data[0]`) meets on run 31. The project's
own checks on run 31 (hierarchy run 20): flat timing fails (setup -21.5
ps at SS on `chain_so_7[479]`, hold -11.1 ps at FF on `scan_in[33]`);
skew, IR maps, scan shift at both levels, Vt mix, channels, utilization,
the four-state reset run and latency pass. Every miss is a row of `signoff/pending`
with its figure and cause; a pending row does not sign a miss off.

The last top that met the sign-off command's timing is run 29, built by
the make files of commit c34402e on tile run 21
(`runs/top_29_chain_track.rst`): SIGNOFF PASS on both levels, but flat
timing across the hierarchy (hold -6.4 ps at FF on `resp_data` paths out
of the tiles, setup -1.7 ps at SS on `chain_so_7[479]`) and the IR maps
(1.805% on VSS at `clkbuf_0_mem_clk`, over the top's 1.8% share) failed on
it (hierarchy run 19). The flow at HEAD differs from run 29's: the tile's
views carry each output's derated clock-to-output window and the top's
SDCs derate the tile instances by its spread (commit aef1033), every
legalization of the top pads its clock cells (b24572e), and the ECO chain
after the route is the first ECO (8_2), the last ECO (8_5), the chain
track (8_7), the two balances to flat timing (8_13, 8_14) and the output
ECO (8_15; 693e529 and a9fca4b); since commit 1cb68e9 every routed
stage reads its wires, SDC and wires again, and the setup repairs keep the
input paths. On run 31 no path out of a tile misses hold in flat timing,
which run 29's `resp_data` misses did.

## Top runs since run 29

Top run 32 (`runs/top_32_read_order.rst`) is the layout of commit 1cb68e9
(pulled to ca64f45 during stage 8_5, whose inputs that does not change),
built by `make -j3 top-final` from a clean clone on tile run 24, which
`make tile-final tile-views` built afresh in the working tree (tile run
23's figures to the last digit). It did not finish; its record says how
far it ran and what each stage read. On its detailed route, sign-off's
slack check alone (`--only slack`) and the output ECO's reading in both
orders were compared on the same database.

Top run 30 (`runs/top_30_mended.rst`), from a clean clone of commit
693e529, reached the chain track stage and stopped there unfinished; its
record keeps a study of the IR drop at the clock root on its databases.
Top run 31 (`runs/top_31_outputs.rst`) built both levels from a clean
clone of commit 9c05871 up to stage 8_5 and, pulled to commit a9fca4b,
whose top stages differ from 9c05871's only by stage 8_15, the stages from
8_7 to the GDS. Tile run 23 is its tile, with tile run 21's sign-off
figures to the last digit. Run 31's sign-off and hierarchy checks ran in
its clone as `make signoff` runs them, side by side rather than in turn.

## Targets and results

Figures name the run that made them. "Tile sign-off" is
`signoff run signoff/scc_tile.toml -D tile_build=build/scc_tile21 --record`
(`--out build/signoff28b/scc_tile`) on tile run 21, the tile built from a
clean checkout at commit 4703018 and signed off from commit 8439987
(`runs/top_28_clean_build.rst`; `runs/scc_tile_signoff.txt` holds the
output of tile run 23's sign-off, with the same figures). Its figures
are those of tile run 20 (`runs/scc_tile_5_south_ties.rst`) to the last
digit. "Top-29 sign-off" is `signoff run signoff/hubli_scc.toml -D
top_build=build/hubli_scc29 -D tile_views=build/scc_tile21/views -D
tile_gds=build/scc_tile21/final.gds --record` (`--out
build/signoff29/hubli_scc`) on top run 29 (`runs/hubli_scc_signoff_29.txt`),
and hierarchy run 19 is the project's own checks on run 29 with tile run
21 (`build/hier29`, `runs/top_29_chain_track.rst`). "Top-31 sign-off" is
`signoff run signoff/hubli_scc.toml --out build/signoff/hubli_scc` in the
clone of top run 31, and hierarchy run 20 is the project's own checks on
run 31 with tile run 23, each as `make signoff` runs it
(`runs/hubli_scc_signoff.txt`, `runs/top_31_outputs.rst`). The rows of
the top's layout, timing, power and hierarchy checks give run 31's
figures; a figure that was not measured on run 31 keeps the older run that
measured it. Tile runs 22,
23 and 24 (`runs/top_30_mended.rst`, `runs/top_31_outputs.rst`,
`runs/top_32_read_order.rst`), the tile of the flow at HEAD, give the tile
rows the same figures as tile run 21. `.ci/run` passed on commit 829d8ff in a clean clone with an empty `build/`
and an empty `HOME` (about 34 min, beside top run 32's stage 8_2), on
cc7482f likewise (27 min 21 s), on commit a9fca4b in the repository's CI (1,775 s), and
on 9c05871 likewise (1,150 s).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 100% of cycles take a beat | 100% (`bench_stim_accept_pct`), both levels | tile sign-off; top-31 sign-off |
| latency | 5 stim to scan-in, 6 scan-out to response, equal on all tiles | 5 and 6 on all eight tiles, on the RTL and on the tile's netlists after clock tree and global route | `make latency` in `make ci` (CI on c34402e) and in the release run on 4242b92; `make latency-netlist`, runs/latency.rst |
| scan chains | a shift through every chain | 8 chains of 467 to 472 flops on tile run 21 (44 s); 73 chains of 62 to 562 flops, 34,849 in all, on top-31 (633 s); flop outputs delayed by one time unit in the simulation | `make scan-check` (runs/top_28_clean_build.rst, Tile run 21); `make scan-check-top`, hierarchy run 20; runs/scan_shift.rst |
| reset | no unknown control output after reset | 5 tile and 28 top outputs known | `make xcheck` in `make ci` (CI on c34402e) and in the release run on 4242b92, runs/xcheck.rst |
| tile size | about 20,000 cells | 20,315 cells at `MAPPINGS` = 10, buffers and ties aside (20,324 in all) | runs/mappings.rst; tile sign-off |
| tile setup, SS, 5% OCV | 0 ps or better | +0.491 ps | tile sign-off |
| tile hold, SS and FF | 0 ps or better | +1.208 ps, with the chain inputs held to a -12 ps min budget | tile sign-off |
| tile clock-pin slew | 60 ps | within the limit (clocks check) | tile sign-off |
| tile outline | 2:1 at 52%, die 7,150 to 7,350 um2 | 120.53 x 60.48 um (7,289.5 um2), 51.83% after the scan swap | tile sign-off; `make utilization` on tile run 20 in the release run, runs/release_1_0.rst |
| tile IR drop | 0.6% at power-virus power | sign-off's IR check passes; in place under top-31, 0.424 to 0.425% VDD and 0.537 to 0.538% VSS in every instance | tile sign-off; `make ir-maps`, hierarchy run 20 |
| tile DRC, LVS | no error class beyond a stock block's | pass | tile sign-off |
| coverage | 90% of lines and branches | pass, both levels (100% of lines and branches on both benches in runs/coverage.rst) | tile sign-off; top-31 sign-off |
| mutants | the sign-off tool's bars | pass, both levels; survivors tile 95 and top 102, each with a proof (Open items) | tile sign-off; top-31 sign-off |
| top cells of its own | about 7,300 (planned 10,000; corrected to the synthesized count) | 7,351 synthesized, with one tile reset register per column | top-31 sign-off; runs/top_cells.rst |
| top outline | die at most 76,000 um2 | 528.12 x 140.94 um (74,433 um2) | top-31 sign-off (area); views run 3 on top-21 (size), runs/views.rst |
| top layout | routed, signals to M7 | no router marker after every stage to the output ECO (8_15), 431.71 mm of wire, GDS written; routing check passes | top-31 sign-off; runs/top_31_outputs.rst |
| top setup, SS | 0 ps or better | fail: -15.6 ps (`chain_so_7[479]` into `u_tile7`), 19 endpoints: 18 `chain_so` inputs and `sig_data[12]` (-3.6 ps); output setup -2.5 ps (`u_tile0/chain_si[476]`), 6 endpoints (top-29: +2.882 ps) | top-31 sign-off |
| top hold, SS and FF | 0 ps or better | fail at FF: -11.1 ps in func and -11.5 ps in shift (`scan_in[33]` into `scan_pipe_scan_in_33`), -8.7 ps on `chain_so` inputs of `u_tile3`, from stage 8_15's resizes (top-29: +1.496 ps) | top-31 sign-off |
| top slew, SS | 320 ps | no pin over (electrical check) | top-31 sign-off |
| flat timing across the hierarchy | 0 ps or better, both modes, SS and FF | fail: setup at SS -21.5 ps (`chain_so_7[479]`), every tile's `chain_so` -1.6 to -4.9 ps besides; hold at FF in func -11.1 ps (`scan_in[33]`), -7.4 and -7.1 ps on `chain_so_3[13]` and `chain_so_4[13]`; hold at FF in shift -6.3 ps (`scan_in[33]`), -2.6 and -2.3 ps on `chain_so_3[13]` and `chain_so_4[13]`; hold at SS in shift +14.1 ps; no path out of a tile short of hold (top-29: -6.4 ps on `resp_data`) | `make flat-timing`, hierarchy run 20 |
| clock skew across the hierarchy | 100 ps | 89.9 ps at SS and 54.3 ps at FF in both modes, 5.0 ps within `fab_clk` at SS (top-29: 77.8 ps at SS) | `make skew`, hierarchy run 20 |
| top port clock skew | 50 ps | within the limit (clocks check) | top-31 sign-off |
| static IR drop, top share | 1.8% at power-virus power | pass: the top's own cells 1.662% VSS at `hold22016` beside `clkbuf_0_mem_clk` and 1.525% VDD; the top's share at the tiles 0.730 to 1.522%, every sum at 1.25 times within 2.219% (top-29: 1.805% VSS, fail). Before the IR fixes, on a copy of top-26g, the top's share at the tiles was 2.152 to 3.935%; this was not made on top-31 | `make ir-maps`, hierarchy run 20; `make ir-maps-before`, hierarchy run 16, runs/top_26e_slvt_pairs.rst, runs/ir_before_routed, runs/ir_after_routed |
| top DRC, LVS | no error class beyond a stock block's | pass (DRC in the deck's 159 sampled windows of 795) | top-31 sign-off |
| Vt mix | SLVT at most 35% | 1.25% of 209,895 cells (2,615 SLVT in the top's own 23,463, 11.15% of them; 1,662 LVT) | `make vt-mix`, hierarchy run 20 |
| top channels | at most 12 um | column channels 3.888 to 4.032 um, spine 11.88 um, bands 4.05 um, east margin 3.96 um | `make channels`, hierarchy run 20 |

![Routed top, run top-31: head at the west, eight tiles, spine between the rows](runs/top_31_routed.png)

## Release 1.0

Release 1.0 is commit 4242b92. `make signoff` ran on it from a clean
checkout with an empty `build/` in 235 min 30 s (`runs/release_1_0.rst`).
It rebuilt tile run 20 and top run 21 byte for byte (the GDS but for its
time stamps). The top's sign-off read run 21's figures to the last digit,
and the hierarchy checks those of hierarchy run 7 where both ran.

* Closed: the tile (SIGNOFF PASS, also with `--release`); the top's
  routing, LVS, DRC, IR, clocks, crossings, bench, coverage, mutants,
  equivalence and gate-level simulation; skew and IR maps across the
  hierarchy; Vt mix, utilization, channels, the tile's scan shift, the
  four-state reset run and latency.
* Scan shift at the top: in the release run `make scan-check-top` failed
  on the 8 head chains, which its zero-delay simulation let lose bits where
  neighbouring flops' clocks pass different numbers of buffers. The check
  now delays each flop output by one time unit. On the same top it passes
  all 73 chains and still catches its three faults. It was not run again
  in a clean build.
* Open: the top's slack (setup -27.3 ps at SS on the tile reset from one
  merged register, hold -4.6 ps at FF on `chain_so`), six slew pins on
  the spine's scan connections, and flat timing across the hierarchy on
  the same two causes. Each was a row of `signoff/pending`, which the
  release bars do not accept, so the top gave SIGNOFF FAIL with
  `--release`. That run also failed levels and record, because the tile's
  own run lay outside `build/signoff` in that working tree.

No release has been made since. `signoff run signoff/hubli_scc.toml
--release` on top run 29, with tile run 21's sign-off beside it
(`build/signoff29_rel`), gives SIGNOFF PASS with 30 passed, its record
compared with `runs/signoff.csv` on 19 items
(`runs/hubli_scc_release_signoff.txt`). A first run without the tile's
sign-off beside it failed levels and record (`runs/top_29_chain_track.rst`).
This does not make run 29 a release, since its hierarchy checks failed
(hierarchy run 19) and no single `make signoff` has passed at HEAD.

## RTL freeze

The RTL is frozen at commit cc03d25 (see `doc/spec.rst`, RTL freeze). After
it an RTL change needs a reason from a report, a review or a failing test.

## Open items

The figures are those of top run 31 with hierarchy run 20 and tile run
23 (`runs/top_31_outputs.rst`), and of the stages that top run 32 made
(`runs/top_32_read_order.rst`). Earlier runs are described in their own
records.

* Setup on the `chain_so` inputs at SS: sign-off misses by 15.6 ps on
  run 31 on `chain_so_7[479]` into `u_tile7` (18 `chain_so` inputs, and
  the snapshot register `sig_data[12]` from `u_tile3/sig_misr[12]` by 3.6
  ps, which stage 8_15 read as met; not traced), and flat timing by 21.5
  ps there and by 1.6 to 4.9 ps on every other tile. Cause, traced: the
  chain track's trim (8_7) raises the worse of a tile's inputs and of the
  paths that its outputs start. The tile derate of commit aef1033 made
  `u_tile7`'s `sig_misr[0]` path into `sig_data[0]` 16.6 ps short, and the
  trim stopped `u_tile7` level with it, at -16.7 ps of `chain_so` setup
  with +3.6 ps of hold unused; the output ECO mended `sig_data[0]` with a
  clock delay buffer only after the trim. Mend: the chain track now puts
  those clock delay buffers first (`capture_delay.tcl`) and then trims.
  In trials on run 32's detailed route (nothing written), `u_tile7`'s
  trim ends at -2.0 ps of `chain_so` setup instead of -13.0 ps and
  `u_tile3`'s at -11.3 instead of -19.7 ps; in run 32's own stage 8_7 it
  ended every tile between -2.9 and +0.3 ps (`u_tile7` -2.2 ps; run 31:
  -16.7 ps), before the pads (`runs/top_32_read_order.rst`). Not shown on
  a finished top; the `setup/func/SS` and `flat-timing` rows
  of `signoff/pending` stay.
* Hold at FF after the output ECO: on run 31 sign-off misses hold by 11.1
  ps in func and 11.5 ps in shift (`scan_in[33]` into
  `scan_pipe_scan_in_33`; `chain_so` inputs of `u_tile3` and `u_tile4` by
  up to 8.7 ps), and flat timing by 11.1 and 6.3 ps. Cause: stage 8_15
  (`eco_outputs.tcl`) of commit a9fca4b read the SDC before the extracted
  wires, so the SDC picked the port budgets' reference register without
  wires (on run 32's detailed route, `fifo_word_inverted[517]`, which the
  wires put about 7 ps after the mean). The stage read every input's hold
  about 7 ps better and its setup about 7 ps worse than sign-off, sized 45
  pair buffers before the `chain_so` port buffers and three scan input
  hold cells up for that setup, and did not see `scan_in[33]` short.
  Mend, commit 1cb68e9: every routed stage reads wires, SDC and wires
  again (`read_timing`); the setup repairs of 8_2, 8_5 and 8_15 keep every
  buffer, inverter and delay cell between an input port and the cell that
  it serves (`keep_port_inputs`); stage 8_15 repairs hold with `scan_en`
  free. On run 32's detailed route the new order reads hold at FF from
  `chain_so` at -7.96 ps and from `scan_in` at +9.33 ps, sign-off -7.62
  and +9.67 ps, the old order -1.29 and +16.00 ps
  (`runs/top_32_read_order.rst`). Not yet shown on a finished top: the
  `hold/func/FF`, `hold/shift/FF` and `flat-timing` rows of
  `signoff/pending` stay. Hold in shift between the two clock domains is
  not repaired by stage 8_15.
* Output setup at SS: -2.5 ps on run 31 (`u_tile0/chain_si[476]` to its
  port, 6 endpoints), which stage 8_15 read as met. Same cause as the hold
  misses: on run 32's detailed route the old order reads the worst
  `chain_si` output at +8.31 ps, the new order at +1.46 ps and sign-off at
  +1.18 ps. The `output_setup/func/SS` row stays until a finished top
  shows the mend.
* Top run 32 did not finish: it has no final database, so no sign-off,
  flat timing, IR maps, skew, scan shift or Vt mix of the mending commit
  exists. Its record gives each stage's figures as far as it ran.
* Record: run 31 routes 431.71 mm against run 29's recorded 442.35 mm;
  `runs/signoff.csv` is renewed with `--record` on the first signed-off
  top of the flow at HEAD. The `record:wire_length_um` row.
* Mended on run 31: flat hold on the paths out of the tiles (run 29:
  -6.4 ps on `u_tile4/resp_data[12]`; none short on run 31), by the tile
  derate of commit aef1033; and the IR maps of the top's own cells (run
  29: 1.805% on VSS at `clkbuf_0_mem_clk`; run 31: 1.662% VSS and 1.525%
  VDD, every tile instance and sum within its limit), the first finished
  top whose clock cells around the root are padded (commit b24572e).
* One `make signoff` at HEAD: run 31 made every step of `make signoff`
  in its clean clone, the sign-off and hierarchy checks side by side
  rather than in turn, and its top stages began at commit 9c05871 and
  ended at a9fca4b (no input of the stages up to 8_5 differs). No single
  `make signoff` invocation from a clean checkout has passed since release
  1.0 (4242b92), which failed on the top as well.
* Reference register of the shift port delays. The shift SDCs pick the
  register that the port delays count from as they are read, with
  `scan_en` held, so over the ungated registers only, where sign-off picks
  it over every register. On run 28's stage 7_3 database, which run 29
  shares, the top's input ports read 2.0 ps less shift hold at FF than with
  sign-off's choice, so the shift hold stage's repair of the port paths is
  conservative there (`runs/top_28_clean_build.rst`, Port delays' reference
  register in shift). On the tile the same choice moves the `chain_so`
  capture paths by 4.6 ps the other way. The tile's shift timing excerpt
  at FF reads -3.4 ps on 11 of them where sign-off reads +1.2 ps (tile run
  21, `runs/timing/scc_tile_shift_FF.txt`, `runs/timing_summary.rst`), and
  the shift tables of `make chain-budgets`, which read the tile with the
  same SDC and `scan_en` procedure, read the same -3.4 ps. Moving the case
  analysis after the port delays would match sign-off, but an analysis
  that keeps `scan_en` held would then lose its port delays, so the SDCs
  were not changed.
* The tile's own ECO (`flow/scc_tile/eco.tcl`) reads its wires once for
  both corners, where the top's ECO reads them for each corner. It is left
  as it is, since the tile is signed off at its own level and a change
  would rebuild it.
* Top mutant 102 (`rst_n` stuck at 1 in an X-mask gate enable's reset
  term) and tile mutant 95 (the compactor's run-start marker) survive the
  sign-off tool's draw. `make xmask-reset-proof` and `make marker-proof`
  prove that neither changes a tile port while `scan_en` is low, and the
  proofs fail with a counterexample on a marker stuck at 0
  (runs/xmask_reset_proof.rst, runs/marker_proof.rst). The bars are met.
  In the first sign-off of tile run 21 (`build/signoff28/scc_tile`) tile
  mutant 92 (`u_mode_regs.mode_copy` stuck at 1) stayed a survivor as
  well, where the CI run of the same commit and the second sign-off
  (`build/signoff28b/scc_tile`) set it aside by the command's rule for a
  change seen only with a clock gate's test pin high. The command's help
  says that this analysis may not finish on a large design, and the first
  run shared the machine with the top's placement. `make mode-copy-proof`
  proves that mutant 92 changes no tile port while `scan_en` is low, and
  fails with a counterexample on a copy stuck at 0
  (`make mode-copy-proof-negative`, runs/mode_copy_proof.rst).
* Hand-off views: `make views` builds every view of both levels
  (`doc/integration.rst`). On run 29 `make views-top` wrote every view of
  the top into `build/views_t29`, its 8,894 input checks at each corner
  within 0.000 ps of the model, and the tile's Liberty views that it wrote
  are byte for byte the tile flow's own (`runs/top_29_chain_track.rst`,
  Hand-off views). The `mem_clk` clock tree path in the top's Liberty
  views is not the top's insertion: on the views of top runs 21 and 26g
  one end of it is a tile clock pin without the tile's own insertion
  (`runs/views.rst`, `doc/integration.rst`). It was not read on run 29's
  views, and the cause was not traced. The integration notes say to take
  the insertion from the views' clock reports instead.
* The `cells` entry of each limits file is a ceiling at twice the level's
  planned size (40,000 for the tile, 20,000 for the top), not the planned
  size, because synthesis settings alone move the count by half. The
  planned sizes are in the targets table. The top's is corrected to its
  synthesized count (runs/top_cells.rst), 7,351 cells on run 29.
* Scripts of earlier runs, kept in the tree and outside make and CI, which
  a build from the floorplan does not need: `flow/hubli_scc/tile_abstract_swap.tcl`
  (moves a routed top onto a new tile abstract; ran at commit d97609f on
  run 26's chain balance database for run 26d),
  `flow/hubli_scc/supply_restate.tcl` (states the supply connection rules
  on a database from a chain that began with that swap; ran at commit
  df52c19 on run 26f's pair database for run 26g), and
  `flow/hubli_scc/eco_slew.tcl` and `flow/hubli_scc/chain_pair.tcl` (the
  slew stages 8_4 and 8_8 and the pair stage 8_11, which the make files of
  commit c34402e run, as run 29 was built).

The other classes are met on run 31 and tile run 23, with their figures
in the targets table. The flow keeps the measures that met them:

* Tile reset: `flow/synth/synth.tcl` keeps the reset pipeline's two spine
  registers of each column and the head's copy apart, which synthesis had
  folded into one register that missed setup into the far tiles
  (`runs/top_22_chain_pads.rst`).
* Hold repair: `repair_timing -hold` inserts no hold cell where a port
  buffer drives the endpoint, because it keeps a cell only where the
  driver's slew does not rise. The `chain_so` inputs and, in the last ECO
  stage, the scan inputs are padded in the port buffer's place instead.
* Hold in shift: the shift hold stage (`shift_hold.tcl`) frees `scan_en`
  after the SDC is read, so that it times the 3,840 registers behind the
  top's 15 clock gates (`runs/top_28_clean_build.rst`). It leaves the
  `chain_so` nets to the chain track and balance stages.
* Clock skew: the head pack keeps every `fab_clk` register in the head.
* Slew: the last ECO stage (`eco_final.tcl`) repairs slew with a 15%
  margin.
* Routing: the route stage and every ECO stage after the first route
  without a pass bound, and the first ECO keeps a bound of seven passes. The
  head pack keeps each FIFO bit's entry flops together.
* Tile pin jogs: both abstracts read the wires in their pin strips as
  drawn (commit d97609f, `doc/integration.rst`).
* FIFO gate enables: the gates sit high in the tree above 256 flops each,
  and their enables met setup in sign-off on run 29 as every path did there. On
  run 21 the `resp_ready` input reached the FIFO control through a buffer
  that the global route stage's hold repair inserted, and the ECO's
  resizing recovered the setup that it cost (`runs/top_21_head_bits.rst`).
  This was not traced on later runs.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. The ASAP7 cells are read in place from the
OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/asap7`. Nothing of
the kit is copied here.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model self-checks, four-state reset run, latency, both benches with mutants and coverage, the tile flow through placement with its floorplan check, and the early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs `signoff` on each, and runs every own check |
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make tile-final`, `make tile-views` | the routed tile, its GDS and its views for the top |
| `make views` | hand-off views of both levels from their final databases: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode, in `build/views/` (`doc/integration.rst`) |
| `make xcheck`, `make scan-check`, `make scan-check-top`, `make latency` | own checks of reset, scan chains at both levels and latency |
| `make flat-timing`, `make skew`, `make vt-mix`, `make utilization`, `make channels`, `make ir-maps` | own checks across the hierarchy |
| `make ir-maps-before` | the same IR maps on a copy of the routed top with the grid as before the IR fixes (`runs/ir_before_after.rst`) |
| `make marker-proof`, `make xmask-reset-proof`, `make mode-copy-proof` | equivalence proofs that the surviving mutants change no tile port; `make marker-proof-negative` and `make mode-copy-proof-negative` must find a counterexample |
| `make shift-gate-check` | the shift hold stage's `scan_en` procedure on a gated and an ungated two-flop netlist: the gated register must be timed once `scan_en` is free, the ungated netlist refused (in `make ci`) |
| `openroad -no_init -no_splash -threads 4 -exit flow/hubli_scc/shift_hold_report.tcl` | with `STAGE_INPUT`, `BUILD_DIR`, `SYNTH_NETLIST` and `TILE_VIEWS` set: the shift hold of a global route database with `scan_en` held and free, over every gated register's D and SI pins: a report, not a check (`runs/top_28_clean_build.rst`) |
| `openroad -python -no_splash -exit scripts/head_density.py DB` | cell area and signal pins per 3 x 5 um bin of the top's head and the spread of each FIFO bit's flops: a report, not a check (`runs/top_21_head_bits.rst`) |
| `make timing-excerpts` | worst setup and hold, failing endpoints and the ten worst endpoints per level, mode and corner, from the sign-off netlists and SPEFs, into `runs/timing/` |
| `make top-final TOP_SHIFT_ECO=1` | the top with its shift-hold ECO stage after routing; the default leaves it out, as runs top-17, top-20 and top-21 were finished (`mk/hubli_scc.mk`) |

`build/` holds every generated file and is not part of the repository.

## Documents

* `doc/spec.rst`: the specification, with its floorplan, clocking and
  derived budgets.
* `doc/interface.rst`: every port and register, cycle by cycle.
* `doc/tile_budgets.rst`, `doc/top_derivations.rst`,
  `doc/top_floorplan.rst`: the derivations behind the budgets, the FIFO
  depth, the reset lengths and the top's sizes.
* `doc/integration.rst`: notes for chip integration.
* `doc/design_review.rst`: the review table.
* `runs/`: the table of runs and a record of each run that decided
  something.
