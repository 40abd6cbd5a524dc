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

**Status: both levels give SIGNOFF PASS on the flow at HEAD. The tile:
tile run 21. The top: run 29 (`runs/top_29_chain_track.rst`), 29 passed,
setup +2.882 ps at SS and hold +1.496 ps at FF, met in both modes at
every corner. Flat timing across the hierarchy (-1.7 ps of setup, -6.4 ps
of hold) and the IR maps' share for the top's own cells (1.805% against
1.8%) are open.** The tile gives SIGNOFF PASS at its own level with
chain-side hold budgets of its own (tile run 20, and tile run 21 rebuilt
from a clean checkout with the same figures, `runs/scc_tile_signoff.txt`).

Runs 28 and 29 are the top as `make` builds it at HEAD. Run 28
(`runs/top_28_clean_build.rst`) built both levels from a clean clone, the
shift hold stage (7_3) and shift ECO (8_3) freeing `scan_en` after the
shift SDC (commit 4703018), so that they time the 3,840 registers behind
the top's 15 clock gates, which OpenSTA leaves unclocked with the gates'
SE pins held at 1; the run record shows the stage's report before and
after its repair over those registers (worst +9.9 ps before, +10.1 ps
after, at global route). Run 28 gave SIGNOFF FAIL on setup alone (-4.99
ps at SS on ten `chain_so` inputs), which its chain track stage (8_7) had
traded for hold: it took the pad ladder's first and last masters for its
fastest and slowest pads, which since SLVT joined the ladder they are
not. Commit f61664f names the two pads, and run 29 made stage 8_7 and
every stage after it again on run 28's stage 8_6 database; no input of
the stages up to 8_6 changed after run 28. Its sign-off
(`runs/hubli_scc_signoff_29.txt`, also `runs/hubli_scc_signoff.txt`,
`build/signoff29/hubli_scc`): SIGNOFF PASS, 29 passed; setup +2.88 ps
(`u_tile3/chain_so[479]`), hold +1.50 ps at FF in func and +1.7 ps at FF
in shift over every register that the shift clock reaches; routing (no
marker, 442.35 mm), DRC, LVS, electrical, grid, IR, clocks, crossings,
SDC, bench, coverage, mutants, equivalence and gate-level simulation
pass. Hierarchy run 19 on run 29: scan shift (73 chains), Vt mix (1.19%
SLVT) and skew (77.8 ps at SS) pass; flat timing fails (setup -1.7 ps at
SS on `chain_so_7[479]` and -0.2 ps on `chain_so_3[479]`, both on the
fastest pad; hold -6.4 ps at FF on `resp_data` paths from `u_tile4` and
`u_tile0` into `u_resp_merge.column_data`, in func and in shift); the IR
maps fail on the top's own cells (1.805% on VSS at `clkbuf_0_mem_clk`).
The hold gap between sign-off (+5.0 ps) and flat timing (-6.4 ps) on
those paths is the tile views' clock-to-output arc, which
`write_timing_model` sets at the tile's latest plain arrival and the top
derates early (`doc/tile_budgets.rst`, Clock-to-output arcs). Both are
rows of `signoff/pending`; a pending row does not sign a miss off. Run 27
(`runs/top_27_flat_balance.rst`) also gave SIGNOFF PASS, but was made
through the abstract swap and `make -o` with the shift hold stage that
held `scan_en`; it is not what the flow builds. The picture below is run
29.

The tile's Liberty views as `write_timing_model` writes them leave the
tile's derates out of every setup and hold arc and take every pin at a
zero transition. Up to run 23 the top was built and signed off on those
views, which read `chain_so` setup 27 ps better than the flat tile. From
commit ef47966 the views carry the derated checks as tables over the input
transition, checked against the model to 0.000 ps without derate
(`doc/tile_budgets.rst`, Timing views); on run 24 sign-off and flat timing
then agree within 0.6 to 6.6 ps on every tile. Run 23's "setup met" was
read on the old views; flat timing on run 23 with the corrected port
reference reads -28.2 ps at SS (`build/hier23b`). Run 25 is
the first top built from the corrected views. The misses are listed in
`signoff/pending`.

## Targets and results

Figures name the run that made them. "tile sign-off" is
`signoff run signoff/scc_tile.toml -D tile_build=build/scc_tile20 --record`
on commit d2dc64d (tile run 20, `runs/scc_tile_5_south_ties.rst`), which
gave SIGNOFF PASS; tile run 21, the same tile rebuilt from a clean checkout
at commit 4703018 (`-D tile_build=build/scc_tile21`, `--out
build/signoff28/scc_tile`), gave SIGNOFF PASS with the same figures, and
again on commit 8439987, whose tile shift SDC differs in a comment (`--out
build/signoff28b/scc_tile`, `runs/scc_tile_signoff.txt`,
`runs/top_28_clean_build.rst`). "top sign-off" is `signoff run signoff/hubli_scc.toml
-D top_build=build/hubli_scc21 -D tile_views=build/tile20_views -D
tile_gds=build/tile20_views/scc_tile.gds --record` on run top-21, built
from commit 4242b92 with tile run 20 (`runs/top_21_head_bits.rst`), with its routing, LVS and DRC run again
with `--only` once their pending rows were removed. Runs top-17 and
top-20 are named where their figures stand (`runs/top_17_balance.rst`,
`runs/top_19_routed_balance.rst`); runs top-11 to top-16 are recorded in
`runs/top_11_route.rst` and `runs/top_14_head.rst`. Hierarchy run 7 is
flat timing, skew and IR maps on the routed top of run top-21 with tile
run 20 and both sign-off SPEFs (`build/signoff21`); hierarchy run 6 is the
same on top-20. "top-22 sign-off" is the same command on run top-22
(`-D top_build=build/hubli_scc22`, `--out build/signoff22/hubli_scc`),
built from commit 972609c with tile run 20 (`runs/top_22_chain_pads.rst`),
and hierarchy run 8 the hierarchy checks on it. "top-23 sign-off" is the
same on run top-23, run 22's database through the last ECO stage of commit
5ae0420 (`--out build/signoff23/hubli_scc`),
and hierarchy run 9 the checks on it. "top-24 sign-off" is the same on
run top-24 (commit 57021e8, `--out build/signoff24/hubli_scc`) but with
the tile's corrected views (`-D tile_views=build/tile20_views2`, commit
ef47966), and hierarchy run 10 the checks on it; "top-25 sign-off" is the
same on run top-25, built from commit ef47966 on those views
(`build/signoff25`), and hierarchy run 11 the checks on it; "top-25b sign-off" is
the same on run 25's database through the chain balance stage of commit
8e41a20 (`build/signoff25b`), and hierarchy run 12 the checks on it.
"top-26 sign-off" is the same on run top-26, built from commits fc57746
and f3c6224 with the tile abstract of commit 7dd5776 (`-D
tile_views=build/tile20_views3`, `build/signoff26`), and hierarchy run 13
the checks on it. "top-26d sign-off" is the same on run top-26d (run 26
moved onto the abstract of commit d97609f and finished by the stages of
commit 4f29bbf, `-D tile_views=build/tile20_views5`, `build/signoff26d`),
and hierarchy run 14 the checks on it. "top-26g sign-off" is the same on
run top-26g (run 26d through the stages of commits 6c01e50, 0b5cdc6 and
22aa727, `-D top_build=build/hubli_scc26g`, `build/signoff26g`, with the
committed pending rows), and hierarchy run 16 the checks on it.
"top-27 sign-off" is the same on run top-27 (run 26g through the stages of
commit 1d99cb8, `-D top_build=build/hubli_scc27`, `build/signoff27`), and
hierarchy run 17 the checks on it; `runs/hubli_scc_signoff.txt` holds its
output (SIGNOFF PASS), and the earlier sign-offs' outputs are in that
file's history. "top-28 sign-off" is the same on run top-28, built by
`make` from a clean clone at commits 4703018 to 6fe2f5c with tile run 21
(`-D top_build=build/hubli_scc28 -D tile_views=build/scc_tile21/views -D
tile_gds=build/scc_tile21/final.gds`, `build/signoff28`,
`runs/hubli_scc_signoff_28.txt`, SIGNOFF FAIL on slack), and hierarchy
run 18 the checks on it (`build/hier28`, `runs/top_28_clean_build.rst`).
"top-29 sign-off" is the same on run top-29, run 28's database from stage
8_6 through the stages of commit f61664f (`-D
top_build=build/hubli_scc29`, `build/signoff29`,
`runs/hubli_scc_signoff_29.txt`, SIGNOFF PASS), and hierarchy run 19 the
checks on it (`build/hier29`, `runs/top_29_chain_track.rst`).
`.ci/run` passed on commit c34402e in a clean clone with an empty
`build/` and an empty `HOME` (23 min 25 s, beside run 29's release
sign-off and views; the commits after it change records and documents
only), and on 211fbda likewise (15 min 17 s). It passed on commit 12a4b3e in a clean clone with an empty `build/`
and an empty `HOME` (14 min 54 s, beside the top's route), and on 5825e23
likewise (17 min 59 s, beside run 29's chain track stage; the commit after
it changes records only). `.ci/run` (`make ci`) passed on commit b174b4b in a
clean clone with an empty `build/` and an empty `HOME` (22 min 31 s,
beside the top's detailed route; the commits after it change records and
documents only), on 4703018 likewise (16 min 40 s, beside the tile's
build), and on commit
b7aa2ae in a clean clone with an empty `build/` and an empty `HOME` (18
min 23 s; the commits after it change records, the README and the
integration notes only). It passed on 8972356 in a clean clone with an empty `build/` and an empty `HOME` (30
min 16 s); its first run on that commit failed after 9 min when the
sign-off command's mutant stage could not start the tile bench
(`prlimit: failed to execute ... test=modes.sh: Text file busy`), and the
second run passed unchanged. It passed on c04bf99 (29 min 14 s), on 08b2290 (22 min 6 s, beside a top run), on
b2a7461 in a clean clone with an empty `build/` and an empty `HOME` (17
min 23 s), on f12b8a9 (17 min 47 s), on commit
0ce9092 in a clean clone with an empty `build/` and an empty `HOME` (20 min
30 s, beside a route run), on 972609c (37 min 27 s), on 6ea97a5 (17 min 42 s), and on a1ebf2b in the repository's
CI.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 100% of cycles take a beat | 100.00% (`bench_stim_accept_pct`), both levels | tile sign-off; top sign-off |
| latency | 5 stim to scan-in, 6 scan-out to response, equal on all tiles | 5 and 6 on all eight tiles, RTL and tile netlist | `make latency` (in `make ci`, and in the release run on 4242b92), runs/latency.rst |
| scan chains | a shift through every chain | 8 chains of 467 to 472 flops on the routed tile; 73 chains of 62 to 563 flops on the routed top (top-29), with flop outputs delayed by one time unit in the simulation (the release run, without that delay, lost bits in the 8 head chains: a race of the zero-delay models, `runs/scan_shift.rst`) | `make scan-check`, `make scan-check-top` (top-21, 469 s; top-22 and top-23: PASS, 73 chains of 62 to 563 flops, 518 and 504 s; top-25: PASS, 62 to 562 flops, 561 s; top-26g: PASS, 73 chains of 62 to 562 flops, 413 s; top-27: PASS, the same chains, 534 s; top-28: PASS, 73 chains of 62 to 563 flops, 535 s; top-29: PASS, the same chains, 441 s), runs/scan_shift.rst, runs/top_26e_slvt_pairs.rst, runs/top_27_flat_balance.rst |
| reset | no unknown control output after reset | 5 tile and 28 top outputs known | `make xcheck` (in `make ci`, and in the release run on 4242b92), runs/xcheck.rst |
| tile size | about 20,000 cells | 20,315 cells at `MAPPINGS` = 10 | runs/mappings.rst |
| tile setup, SS, 5% OCV | 0 ps or better | +0.5 ps (+2.3 ps on tile run 19) | tile sign-off |
| tile hold, SS and FF | 0 ps or better | +1.2 ps, with the chain inputs held to a -12 ps min budget | tile sign-off |
| tile clock-pin slew | 60 ps | 42.6 ps | tile sign-off |
| tile outline | 2:1 at 52%, die 7,150 to 7,350 um2 | 120.53 x 60.48 um (7,289.5 um2), 51.9% after the scan swap, 57.2% routed | runs/scc_tile_3_route.rst; tile sign-off |
| tile IR drop | 0.6% at power-virus power | 0.45% (VSS at the band corner; 0.34% VDD) | tile sign-off |
| tile DRC, LVS | no error class beyond a stock block's | pass | tile sign-off |
| coverage | 90% of lines and branches | 100% and 100%, both benches | tile sign-off; top sign-off |
| mutants | the sign-off tool's bars | pass, both levels | tile sign-off; top sign-off |
| top cells of its own | about 7,300 (planned 10,000; corrected to the synthesized count) | 7,323 synthesized (sign-off's count) after clock-gating the FIFO; 7,351 on top-22 with one tile reset register per column | top sign-off; top-22 sign-off; runs/top_cells.rst |
| top outline | die at most 76,000 um2 | 528.12 x 140.94 um (74,433 um2) | top sign-off, top-21 |
| top layout | routed, signals to M7 | top-21: routed with no router marker after the route stage and after the ECO's reroute (430.1 mm of wire). top-22: the route stage reached no marker on its 14th pass without a bound; the ECO's bounded reroute left 615 and the slew stage 5. top-23: the last ECO stage routed without a bound to no marker (439.2 mm), GDS written. top-26: 8 end-of-line markers left by the last ECO stage and the chain balance stage at the tile pin `scan_in[5]` (440.2 mm). top-26d: no router marker after the chain track stage (31 min 54 s) and the second balance (44 min 7 s), both without a pass bound (440.4 mm). top-26g: no router marker after the third balance (49 min), the pair stage and the fourth balance, each without a pass bound (440.4 mm). top-27: no router marker after the two balances to flat timing, each without a pass bound (stages of 46 and 34 min, 440.4 mm). top-28, from a clean clone: no router marker after every stage from the detailed route on (442.3 mm), GDS written. top-29: no router marker after every stage from 8_7 on (442.35 mm), GDS written | top sign-off, top-21; top-23 sign-off; runs/top_21_head_bits.rst, runs/top_22_chain_pads.rst; top-26 sign-off, runs/top_26_pads.rst; top-26d sign-off, runs/top_26c_track.rst; top-26g sign-off, runs/top_26e_slvt_pairs.rst; top-27 sign-off, runs/top_27_flat_balance.rst; top-29 sign-off, runs/top_29_chain_track.rst |
| top setup, SS | 0 ps or better | top-21: -27.3 ps (51 endpoints: the merged tile reset register into `u_tile3`, `u_tile7` and `u_tile6`, 46 `chain_so` inputs at -0.1 to -7.9 ps). top-22: -49.0 ps on 4 endpoints after the ECO's reroute. top-23: met at every corner (+0.9 ps) on the tile views without derates. top-24, on the corrected views: -20.8 ps on 547 endpoints (535 `chain_so` inputs, worst -16.1 ps; the far tiles' `stim` and `cfg` pins, -20.8 ps). top-25, built on the corrected views: -12.1 ps on 446 (444 `chain_so` inputs and `scan_in[32]`). top-25b (run 25 through the chain balance stage): -12.4 ps on 123, TNS -0.24 ns. top-26 (the wider, centred pads): -9.3 ps on 51, TNS -0.136 ns. top-26d (chain track stage and a second balance): -4.4 ps on 52, TNS -0.063 ns, all `chain_so`. top-26g (SLVT pads, pairs and two more balances): +0.135 ps, met at every corner (run 26f, before the last balance: -0.33 ps on 2). top-27 (two balances to flat timing as well): +0.563 ps (`u_tile3` into `sig_data[7]`), met at every corner. top-28 (a clean build): -4.99 ps on 10 `chain_so` inputs of `u_tile2`, `u_tile6` and `u_tile7`, TNS -0.015 ns, from the chain track stage's pad ends (mended in f61664f); met at TT and FF. top-29 (run 28 from stage 8_7 with f61664f): +2.882 ps (`u_tile3/chain_so[479]`), met at every corner | top sign-off, top-21; top-22 to top-25b sign-offs; top-26 sign-off, hierarchy run 13, runs/top_26_pads.rst; top-26d sign-off, hierarchy run 14, runs/top_26c_track.rst; top-26g sign-off, runs/top_26e_slvt_pairs.rst; top-27 sign-off, runs/top_27_flat_balance.rst; top-29 sign-off, runs/top_29_chain_track.rst |
| top hold, SS and FF | 0 ps or better | top-21: -4.6 ps in func at FF (103 `chain_so` inputs), -4.3 ps in shift (71). top-22: -12.9 and -14.4 ps. top-23: -16.8 ps in func at FF (59: the scan pipeline's first flops, 35 `chain_so` inputs, `write_select` and `head_select`), -16.6 ps in shift (55). top-24, on the corrected views: -1.4 ps in func at FF (8 `chain_so` inputs), -0.2 ps in shift (1), met at SS and TT. top-25: -13.4 ps in func and shift at FF (700 and 703 `chain_so` inputs), -8.2 ps at TT, -4.5 ps at SS. top-25b: -4.4 ps in func at FF (136), -4.3 ps in shift (129), met at SS and TT. top-26: -5.8 ps at FF on 55 in func and shift, met at SS and TT. top-26d: -3.0 ps in func at FF (24), -3.4 ps in shift (36), all `chain_so`, met at SS and TT. top-26g: +0.543 ps in func at FF, +0.6 ps in shift at FF, met at SS and TT. top-27: +0.246 ps in func at FF (`chain_so_2[12]`), +0.3 ps in shift at FF, met at SS and TT. top-28, with the shift hold stage timing the gated registers: +0.8 ps in func at FF (`u_tile4/chain_so[1]`), +0.9 ps in shift at FF, met at SS and TT. top-29: +1.496 ps in func at FF (`u_tile4/chain_so[2]`), +1.7 ps in shift at FF, met at SS and TT | top sign-off, top-21; top-22 to top-25b sign-offs; top-26 sign-off, hierarchy run 13, runs/top_26_pads.rst; top-26d sign-off, hierarchy run 14, runs/top_26c_track.rst; top-26g sign-off, runs/top_26e_slvt_pairs.rst; top-27 sign-off, runs/top_27_flat_balance.rst; top-29 sign-off, runs/top_29_chain_track.rst |
| top slew, SS | 320 ps | top-21: 6 pins over, worst 348.8 ps; top-22: 2 pins, 328.4 ps; top-23: none over; top-26: 2 pins over, 354.3 ps (one net, not traced); top-26d: none over (a last slew stage after the chain track stage); top-26g: none over; top-27: none over; top-29: none over (worst 299.4 ps) | top sign-off, top-21; top-22 and top-23 sign-offs; top-26 sign-off; top-26d sign-off; top-26g sign-off; top-27 sign-off; top-29 sign-off, runs/top_29_chain_track.rst |
| flat timing across the hierarchy | 0 ps or better, both modes, SS and FF | top-21: setup -67.5 ps at SS (the merged tile reset register into u_tile7; chain_so -11.8 to -17.1 ps), hold -12.9 ps at FF in func and -18.1 ps in shift. top-23: setup -39.3 ps at SS, hold -12.2 ps at FF in func, -16.0 ps in shift, all on `chain_so`, the tiles' bands 14 to 36 ps after the top's mean at SS. top-24, with the port reference over the top's own registers as sign-off takes it: setup -25.0 ps at SS (`chain_so` -7.6 to -22.5 ps by tile, within 0.6 to 6.6 ps of sign-off on the corrected views), hold -0.9 ps at FF, shift at SS met. top-25: setup -12.1 ps at SS, hold -12.9 ps at FF, all but one path on `chain_so`, within about 2 ps of sign-off. top-25b: setup -12.4 ps at SS, hold -6.1 ps at FF in func, -4.8 ps in shift. top-26: setup -14.2 ps at SS, hold -5.8 ps at FF in func, shift met. top-26d: setup -7.6 ps at SS, hold -2.7 ps at FF in func, shift met. top-26g: setup -3.1 ps at SS (`chain_so` -1.6 to -3.1 ps by tile, about 3 ps below sign-off on the tile views), hold +0.3 ps at FF in func, shift met (hold +4.5 ps at SS, +2.9 ps at FF). top-27: setup -1.0 ps at SS on three `chain_so` inputs (`chain_so_7[6]` -0.98, `chain_so_7[479]` -0.66, `chain_so_2[479]` -0.47 ps), every other input +0.17 ps or more; hold +0.5 ps at FF in func, shift met (hold +4.5 ps at SS, +2.9 ps at FF). top-28: setup -9.7 ps at SS (22 `chain_so` inputs, worst `chain_so_2[479]`), hold -6.5 ps at FF in func and in shift on three `resp_data` paths (`u_tile4` -6.5, `u_tile0` -3.0, `u_tile1` -0.6 ps into `u_resp_merge.column_data`), hold at SS in shift +3.5 ps. top-29: setup -1.7 ps at SS (`chain_so_7[479]`; `chain_so_3[479]` -0.2 ps; both on the fastest pad), hold -6.4 ps at FF in func and in shift on `resp_data` paths from `u_tile4` and `u_tile0` into `u_resp_merge.column_data` (sign-off on the views +5.0 to +6.4 ps: the views' clock-to-output arcs, `doc/tile_budgets.rst`), hold at SS in shift +3.5 ps | `make flat-timing`, hierarchy runs 7 (top-21) to 12 (top-25b), runs/hier_flat_timing.rst, runs/top_24_fab_head.rst, runs/top_25_views.rst; top-26 sign-off, hierarchy run 13, runs/top_26_pads.rst; top-26d sign-off, hierarchy run 14, runs/top_26c_track.rst; top-26g sign-off, hierarchy run 16, runs/top_26e_slvt_pairs.rst; top-27 sign-off, hierarchy run 17, runs/top_27_flat_balance.rst; hierarchy run 19, runs/top_29_chain_track.rst |
| clock skew across the hierarchy | 100 ps | top-21: 76.4 ps at SS and 55.6 ps at FF in both modes. top-22 and top-23: 120.7 and 122.5 ps at SS (`mem_clk`), about 120 ps within `fab_clk`, about 197 ps for the shift clock at SS: fail, from four `fab_clk` registers placed in the spine. top-24 (every `fab_clk` register in the head): 84.2 ps at SS and 59.5 ps at FF (`mem_clk`), 85.3 ps for the shift clock, 7.7 ps within `fab_clk`: pass. top-25: 79.2 ps at SS and 50.8 ps at FF, 3.7 ps within `fab_clk`: pass; top-25b: 79.5 and 50.9 ps: pass. top-26: 87.5 ps at SS and 63.3 ps at FF: pass. top-26d: 94.8 ps at SS and 61.6 ps at FF: pass. top-26g: 95.0 ps at SS and 61.5 ps at FF, 6.8 ps within `fab_clk`: pass. top-27: the same figures: pass. top-28: 84.8 ps at SS and 61.0 ps at FF in both modes, 2.2 ps within `fab_clk` at SS: pass. top-29: 77.8 ps at SS and 55.1 ps at FF in both modes, 2.2 ps within `fab_clk` at SS: pass | `make skew`, hierarchy runs 7 to 12, runs/hier_skew.rst, runs/top_24_fab_head.rst, runs/top_25_views.rst; top-26 sign-off, hierarchy run 13, runs/top_26_pads.rst; hierarchy run 14, runs/top_26c_track.rst; hierarchy run 16, runs/top_26e_slvt_pairs.rst; hierarchy run 17, runs/top_27_flat_balance.rst; hierarchy run 19, runs/top_29_chain_track.rst |
| top port clock skew | 50 ps | within the limit at every corner (top-21); top-26d: `mem_clk` 18.7 ps at SS, 30.3 ps at TT, 37.9 ps at FF in func; top-26g and top-27: `mem_clk` 18.9 ps at SS, 30.2 ps at TT, 37.7 ps at FF in func; top-29: `mem_clk` 36.8 ps at SS, 29.8 ps at TT, 28.6 ps at FF in func | top sign-off, top-21; top-26d sign-off; top-26g sign-off; top-27 sign-off; top-29 sign-off, runs/top_29_chain_track.rst |
| static IR drop, top share | 1.8% at power-virus power | top-21: 0.73% to 1.52% at every tile instance, 1.54% VDD and 1.77% VSS at the top's own cells; every sum at 1.25 times within 1.14 to 2.22%; the tile's own share 0.42% VDD and 0.54% VSS in every instance; before the fixes, on the same top, 2.16 to 3.94% at the tiles and 27.6% at the top's own cells. top-22 and top-23: the top's own cells 1.805% VDD and 2.027% VSS at spine clock delay buffers beside the misplaced `fab_clk` registers (fails), every instance within its limits. top-24: the top's own cells 1.630% VDD and 1.726% VSS, every instance and sum within its limits: pass. top-25b and top-26: pass, the top's own cells 1.564% VDD and 1.792% VSS (top-25b), 1.663% VDD and 1.720% VSS (top-26), every sum at 1.25 times within 2.221%. top-26d: pass, the top's own cells 1.653% VDD and 1.671% VSS, every sum at 1.25 times within 2.221%. top-26g: pass, the top's own cells 1.653% VDD and 1.671% VSS, the top's share 0.734 to 1.524% at the tiles, every sum at 1.25 times within 2.221%; before the fixes, on a copy of the same top, 2.152 to 3.935% at the tiles and 24.98% VDD at the top's own cells (`runs/ir_before_routed`, `runs/ir_after_routed`). top-27: pass, the same figures at the top's own cells and tiles, every sum at 1.25 times within 2.222%. top-28: fail on one item, the top's own cells 1.805% VSS at `clkbuf_0_mem_clk` (1.552% VDD), every tile instance within its limits (the top's share 0.727 to 1.522%, every sum at 1.25 times within 2.219%). top-29: the same item fails, 1.805% VSS at `clkbuf_0_mem_clk` (1.554% VDD), every tile instance within its limits (every sum at 1.25 times within 2.218%); the buffer sits in a row of clock cells about 27 um from the nearest VSS feed and reads 2.26% at 1.25 times the power, within the 3% total | `make ir-maps` and `make ir-maps-before`, hierarchy runs 7 to 10, runs/hier_ir_maps.rst, runs/top_24_fab_head.rst; top sign-off; hierarchy runs 12 and 13, runs/top_25_views.rst, runs/top_26_pads.rst; hierarchy run 14, runs/top_26c_track.rst; hierarchy run 16, runs/top_26e_slvt_pairs.rst; hierarchy run 17, runs/top_27_flat_balance.rst; hierarchy run 19, runs/top_29_chain_track.rst |
| top DRC, LVS | no error class beyond a stock block's | top-21 and top-23: pass (DRC in the deck's sampled windows; LVS traced to the cells' pins, the kit having no LVS deck); top-22: LVS failed on one short; top-24: one LVS short and two M5.S.2 spacings at `u_tile5`'s north edge, from tile pin jogs that the abstract left open (abstract fixed in 7dd5776); top-25 and top-25b: DRC clean, one LVS short at the same `scan_out_3` jog of `u_tile5`. top-26: DRC and LVS pass; routing fails on 8 end-of-line markers at the tile pin `scan_in[5]`. top-26d, on the abstract of commit d97609f: routing, DRC and LVS pass. top-26g, top-27 and top-29: routing, DRC and LVS pass | top sign-off, top-21; top-22 to top-25b sign-offs; top-26 sign-off, hierarchy run 13, runs/top_26_pads.rst; top-26d sign-off, runs/top_26c_track.rst; top-26g sign-off; top-27 sign-off; top-29 sign-off, runs/top_29_chain_track.rst |
| Vt mix | SLVT at most 35% | 0% of 210,028 cells (625 LVT in the top's own 23,596); 0% of 210,333 on top-22; top-26g: 0.06% of 210,010 (128 SLVT, all `chain_so` pads and pair buffers, in the top's own 23,578; 3,374 LVT); top-27: 0.20% of 210,046 (430 SLVT, all `chain_so` port buffers and pair buffers, in the top's own 23,614; 3,230 LVT); top-28: 1.27% of 210,025 (2,669 SLVT in the top's own 23,593, 11.31% of them; 1,501 LVT); top-29: 1.19% of 210,025 (2,501 SLVT in the top's own 23,593, 10.60%; 1,669 LVT) | `make vt-mix`, hierarchy runs 7 (top-21) and 8 (top-22); `make vt-mix` on top-26g (runs/top_26e_slvt_pairs.rst) and top-27 (runs/top_27_flat_balance.rst); hierarchy run 19, runs/top_29_chain_track.rst |
| top channels | at most 12 um | column channels 3.89 and 4.03 um, spine 11.88 um, head 30.10 um | `make channels`, hierarchy runs 7 (top-21) and 8 (top-22, the same widths) |

![Routed top, run top-29: head at the west, eight tiles, spine between the rows](runs/top_29_routed.png)

## Release 1.0

Release 1.0 is commit 4242b92 with the records of the commits after it.
After 4242b92 only two build or sign-off inputs changed: `signoff/pending`,
by the removal of the rows that run 21 closed, and the scan check's
simulation (below). `make signoff` ran on 4242b92 from a clean checkout
with an empty `build/` in 235 min 30 s (`runs/release_1_0.rst`) and
rebuilt tile run 20 and top run 21 byte for byte, and its sign-off and
hierarchy checks read every figure above that names tile run 20, top run
21 or hierarchy run 7, except the top's scan shift, whose corrected check
ran on run 21 in the working tree only.

* Closed: the tile (SIGNOFF PASS, also with `--release`); the top's
  routing, LVS, DRC, IR, clocks, crossings, bench, coverage, mutants,
  equivalence and gate-level simulation; skew and IR maps across the
  hierarchy; Vt mix, utilization, channels, the tile's scan shift, the
  four-state reset run and latency.
* Scan shift at the top: in the release run `make scan-check-top` failed
  on the 8 head chains, which its zero-delay simulation let lose bits where
  neighbouring flops' clocks pass different numbers of buffers. The check
  now delays each flop output by one time unit; on the same top it passes
  all 73 chains and still catches its three faults. It was not run again
  in a clean build.
* Open: the top's slack (the tile reset from one merged register, setup
  -27.3 ps at SS; the `chain_so` window, hold -4.6 ps at FF), six slew pins
  on the spine's scan connections, and flat timing across the hierarchy on
  the same two causes. Each is a row of `signoff/pending` with its reason,
  so the top gives SIGNOFF FAIL; with `--release` it also failed levels
  and record, because the tile's own run lay outside `build/signoff` in
  that working tree (`runs/release_1_0.rst`).

Since release 1.0 the top has reached SIGNOFF PASS on runs 26g, 27 and
29, none of them a release. Runs 26g and 27 are built from run 26's chain
balance database through the abstract swap and `make -o` of later commits
(`runs/top_26c_track.rst`, `runs/top_26e_slvt_pairs.rst` and
`runs/top_27_flat_balance.rst`, Reproducing). Run 29 is what `make` builds
at HEAD: run 28 (`runs/top_28_clean_build.rst`) built both levels from a
clean clone at commits 4703018 and 1086eec, and run 29
(`runs/top_29_chain_track.rst`) made its stages from 8_7 on again with the
chain track stage of f61664f; no input of the earlier stages changed
after run 28. The two together took about eight hours of top flow over
several sessions; a single `make signoff` from a clean checkout at HEAD
has not been run. `signoff run signoff/hubli_scc.toml --release` on run
29 (`build/signoff29_rel`, with tile run 21's sign-off beside it) gives
SIGNOFF PASS with 30 passed, its record compared with `runs/signoff.csv`
on 19 items (`runs/hubli_scc_release_signoff.txt`; runs 26g and 27 gave
the same).

## RTL freeze

The RTL is frozen at commit cc03d25 (see `doc/spec.rst`, RTL freeze). After
it an RTL change needs a reason from a report, a review or a failing test.

## Open items

The closure work is tracked by class. Each item names the top run its
figures come from: the latest signed off is run 29
(`runs/top_29_chain_track.rst`), built by `make` (run 28's clean build to
stage 8_6, the stages after it with the chain track stage of f61664f),
which gives SIGNOFF PASS and where flat timing and the IR maps' share for
the top's own cells stay open (hierarchy run 19); run 28
(`runs/top_28_clean_build.rst`) before it gave SIGNOFF FAIL on ten
`chain_so` setup endpoints; run 27 (`runs/top_27_flat_balance.rst`) and
run 26g (`runs/top_26e_slvt_pairs.rst`) before them; the older classes
keep the figures of runs 17 to 25b that closed or last measured them
(`runs/top_17_balance.rst` to `runs/top_25_views.rst`). Tile figures come
from tile run 20 (`runs/scc_tile_5_south_ties.rst`), which tile run 21
repeats to the last digit.

* Tile chain-side budgets and the `chain_so` window (closed in sign-off on
  runs 26g, 27 and 29, flat timing open on two inputs of run 29, see
  below): the tile
  carries its own hold margin at the chain ports (`chain_so` min -12 ps,
  max 705 ps; chain outputs min -16 ps, max 710 ps) and signs off with them
  (tile runs 19 and 20). At the top the window that these budgets leave
  does not allow for the top's 5% derates (`doc/tile_budgets.rst`, Clock
  window). On run 21 the inputs short of hold and those short of setup
  were different inputs, each with 18.1 ps or more between its two slacks,
  so from run 22 the top pads each short input's port buffer (HB1xp67 or
  HB2xp67 in the BUFx2's place) at global route and in the ECO, and the
  ECO's trim first lets every input meet setup once its hold is padded
  (`doc/top_floorplan.rst`, Chain inputs). Top sign-off on run 22 reads 12
  `chain_so` inputs short of hold at FF in func (run 21: 103) and none
  short of setup; flat timing still reads them at -31.2 ps of setup at SS
  and -11.8 ps (func) and -14.4 ps (shift) of hold at FF, with the tiles'
  band flops 14 to 34 ps after the top's mean at SS where the views put
  them within the trim. The disagreement is traced: the tile's views left
  out the tile's derates and took every pin at a zero transition (27 ps of
  setup inside the tile on run 23's `chain_so_3[365]`), and flat timing took
  its port reference over all 34,787 registers instead of the top's own
  (13.3 ps later at SS). Both are fixed (commit ef47966); on run 24 the two
  analyses agree within 0.6 to 6.6 ps, and the window is narrow but open on
  every input (setup at SS plus twice the hold at FF is +3.6 ps or more). The ECO also
  read its wires once for all corners up to run 21, which gave FF delays
  about 3% short; it reads them for each corner since run 22. The tile's
  own ECO (`flow/scc_tile/eco.tcl`) still reads its wires once for both
  corners; it is left as it is, since the tile is signed off and a change
  would rebuild tile run 20.
* Tile reset (closed at the cause in run 22): synthesis had folded the
  reset pipeline's four last-stage registers into one, which the placer
  put at x = 74 um (run 21: -27.3 ps of setup at SS into `u_tile3` and
  `u_tile7`, -67.5 ps in flat timing). `flow/synth/synth.tcl` now keeps
  the two spine registers of each column and the head's copy apart, and
  run 22 placed each last stage within 7 um of its tiles' `rst_n` pins; no
  `rst_n` path misses in sign-off or flat timing.
* Clock skew across the hierarchy (met on runs 21, 24, 25 and 25b; failed
  on runs 22 and 23): 76.4
  ps at SS and 55.6 ps at FF in both modes on run 21 (hierarchy run 7;
  327.0 ps at SS on run 16). On run 22 the balance target rose to 779.8 ps
  at SS (run 21: 721.6 ps) and the spread is 120.7 ps at SS for `mem_clk`,
  118.7 ps within the 62 `fab_clk` registers and 196.4 ps for the shift
  clock (hierarchy run 8). The `fab_clk` spread is placement: the placer
  put `u_cdc.sig_send_index[0..2]` and `u_cdc.u_sig_ack_sync.stage1` in
  the spine at x = 151 to 215 um, where run 21 kept every `fab_clk`
  register in the head; the head pack keeps them there since 57021e8, and
  run 24 meets skew (84.2 ps at SS, 7.7 ps within `fab_clk`).
  The tree stage balances every group to one target on an M5 estimate,
  and the balance stage does it again on the routed estimate. Every stage
  after the tree reads its SDC once the wires are estimated, because the
  SDC's reference register is picked when it is read. The tile's FF
  insertion in `config.tcl` is 102.6 ps since run 22 (97.4 ps before,
  read with the tile's wires once for all corners).
* FIFO gate enables (met, not at the cause): the gates sit high in the
  tree above 256 flops each, and their enables met setup at SS on run 21.
  The stream input `resp_ready` reaches the FIFO control through one
  HB4xp67 that the global route stage's hold repair inserted (157 ps at
  SS); it cost -68.1 ps there, and the ECO's resizing recovered it.
* Hold in shift: repaired at global route in a stage of its own
  (`shift_hold.tcl`, run 21: -34.8 to -1.6 ps), leaving the `chain_so`
  nets alone. What is left after routing is the `chain_so` window above.
  Up to run 27 the stage held `scan_en` at 1 and so repaired none of the
  3,840 registers behind the top's clock gates; since commit 4703018 it
  frees `scan_en` and times them (run 28 at global route: no gated register
  short of shift hold, one hop out of a FIFO entry repaired from +9.9 ps to
  the 10 ps margin, `runs/top_28_clean_build.rst`); run 28's sign-off
meets shift hold at every corner (+0.9 ps at FF, +3.5 ps at SS). The shift SDCs still
  pick the port delays' reference register with `scan_en` held, so over
  the ungated registers, where sign-off picks it over every register: on
  run 28 at global route the top's input ports read 2.0 ps less shift hold
  at FF than with sign-off's choice (the repair is conservative there), and
  the tile's `chain_so` capture paths 4.6 ps less (the tile's shift
  excerpt at FF reads -3.4 ps on 11 of them where sign-off reads +1.2 ps).
  Moving the case analysis after the port delays would match sign-off but
  leaves any session that keeps `scan_en` held without port delays, so the
  SDCs were not changed.
* Scripts of earlier runs, kept in the tree and outside make and CI, which
  a build from the floorplan does not need: `flow/hubli_scc/tile_abstract_swap.tcl`
  (moves a routed top onto a new tile abstract; ran at commit d97609f on
  run 26's chain balance database for run 26d) and
  `flow/hubli_scc/supply_restate.tcl` (states the supply connection rules
  on a database from a chain that began with that swap; ran at commit
  df52c19 on run 26f's pair database for run 26g).
* Slew (met on run 23): the ECO repairs slew before hold and setup, and
  its reroute then lengthens long spine stimulus nets (run 21: six pins
  over 320 ps at SS after `tile_stim_data[156]` grew from 16.5 to 20.8 fF;
  run 22, after the slew stage: two at 328.4 ps). The last ECO stage
  (`eco_final.tcl`) repairs with a 15% margin, and run 23 has no pin over.
* IR (met on runs 21, 24, 25 and 25b; the top's own cells failed on runs
  22, 23, 28 and 29; 1.792% VSS against 1.8% on run 25b): the spine hot
  spot of run 16 is fixed in the top's power grid, and tile run 20 ties
  the rows of its south drivers at half the strap pitch. On run 21 the
  maps pass every item (hierarchy run 7), the top's own cells reaching
  1.771% of the 1.8% on VSS at a clock delay buffer in the spine, and the
  maps of the same top with the grid before the fixes miss as expected
  (`runs/hier_ir_maps.rst`). On run 22, with the higher clock insertion,
  the top's own cells reach 1.805% VDD and 2.027% VSS at spine clock delay
  buffers near x = 215 um (hierarchy run 8), beside the `fab_clk`
  registers that the placer moved into the spine (above); run 24, with
  them in the head, reaches 1.630% VDD and 1.726% VSS and passes. The maps take the south drivers' activity from the timer's
  propagation, which overstates them about 3.7 times against the
  workload's port activity; this was left as it is. Run 28 fails one
  item: the top's own cells reach 1.805% on VSS at the clock root buffer
  `clkbuf_0_mem_clk` (run 27: 1.671% at the same buffer; hierarchy run
  18), and run 29 the same (hierarchy run 19). The buffer, at (209.0, 75.1)
  um, stands in a row of clock buffers and clock delay cells at y = 75.06
  um, about 27 um from the nearest VSS feed of the bump array (x = 236 to
  241 um, y = 62 to 78 um); at 1.25 times the power it reads 2.26%, within
  the 3% total, so the miss is against the project's split of the total
  into 1.8% for the top and 0.6% for the tile. It is not mended (a
  placement change of the clock row or a strap near it would need a new
  top run); it is a row of `signoff/pending`.
* Routing, LVS and DRC (met on runs 21 and 23; routing and DRC met on runs
  25 and 25b, LVS open there on a tile pin jog, see below): the head's router markers
  of runs 19 and 20 came from the head pack spreading each FIFO bit's 13
  entry flops over the whole head width; the pack now keeps each bit's
  flops together (`doc/top_floorplan.rst`, Head). The route stage has no
  pass bound since run 22, which reached no marker on its 14th pass. Run
  22's ECO changed 3,386 cells, mostly padded port buffers, and its
  reroute of 25,698 nets, bounded to seven passes, left 615 markers (498
  in the head); the slew stage brought them to 5, one a short. The last
  ECO stage routes without a bound, and run 23 ended with no marker and
  LVS clean. The ECO and slew stages keep their seven-pass bound.
* Setup and hold on the `chain_so` inputs (closed in sign-off on run 27:
  +0.563 ps of setup at SS and +0.246 ps of hold at FF; run 26g: +0.135 and
  +0.543 ps; run 26d: -4.4 ps
  on 52 endpoints and -3.0 ps on 24, `runs/top_26e_slvt_pairs.rst`). On
  run 26d 79 of the 86 short inputs still had a window of +2.3 ps or more
  and 7 were below zero, each behind an HB2xp67 pad in RVT. A pad's own
  delay moves the window by 2.09 d(FF) - 1.05 d(SS): about nothing in RVT,
  +0.26 to +0.40 ps a ps of FF delay in SLVT. The pad ladder therefore
  holds SLVT too (SLVT stays on the dont-use list elsewhere; 128 cells of
  the top's own), a pair stage puts a second ladder buffer before the pad
  where the masters' FF delays lie too far apart to centre an input, and
  two more balances centre the pads on each new route. Flat timing across
  the hierarchy still reads these inputs about 3 ps worse at SS than
  sign-off does on the tile's views (-3.1 ps on run 26g), with hold about
  the same in both (per input: setup 0.64 to 3.38 ps, hold -1.43 to
  +1.26 ps between the views). The cause is the views' pin model: the
  top's timer loads each tile pin as one capacitance and the view starts
  from an ideal edge at the pin, where the tile's nets behind the pins are
  resistive (576 ohm from `clk` to the root buffer: 3.3 ps of the 3.1 ps
  gap on `chain_so_3[325]`; `doc/tile_budgets.rst`, Views against flat
  timing). A correction of the views' clock pin was tried and not kept,
  since hold would then read better in sign-off than in flat timing at
  every input. Run 27 pads to both views instead (stages 8_13 with pairs
  and 8_14, commit 1d99cb8): flat timing misses setup at SS on three
  inputs, -0.98, -0.66 and -0.47 ps, two of them on the ladder's fastest
  pad behind the tile's own hold cells; part of it is the register that
  both analyses count the port delays from, which the final database
  moved 0.94 ps later than stage 8_14 saw (`runs/top_27_flat_balance.rst`).
  The row stays in `signoff/pending`. Run 28, built by `make` from a
  clean clone, misses setup in sign-off by up to 4.99 ps on ten inputs of
  `u_tile2`, `u_tile6` and `u_tile7` and flat timing by up to 9.7 ps on
  22; the views read its inputs 2.1 to 6.6 ps better than flat timing
  (run 27: 0.8 to 3.5 ps), and its chain track stage traded the worst
  inputs' setup on the wrong fastest pad (above, status; mended in
  f61664f). Run 29, run 28 from stage 8_7 with that commit, meets setup
  in sign-off (+2.88 ps) and misses it in flat timing by 1.7 ps on
  `chain_so_7[479]` and 0.2 ps on `chain_so_3[479]`, both on the ladder's
  fastest pad, where no pair met them in stages 8_13 and 8_14. Flat timing
  on runs 28 and 29 also misses hold at FF on `resp_data` paths out of
  `u_tile4` and `u_tile0` (run 29: -6.4 ps at worst; run 28 also
  `u_tile1`), which sign-off on the views reads 10.7 to 11.4 ps better
  (+5.0 ps at worst). The cause is the views' clock-to-output arc:
  `write_timing_model` gives each tile output one arc at the tile's latest
  plain arrival, which the top derates early for hold, where flat timing
  takes the tile's earliest derated arrival; `make tile-view-spread` on
  tile run 21 puts the arc up to 12.6 ps after that arrival at FF (median
  9.6 ps; `doc/tile_budgets.rst`, Clock-to-output arcs). A trial session
  on run 28's sign-off inputs with an early derate of 0.886 on the tile's
  cells at FF took sign-off's worst hold in func from +4.94 to -6.23 ps,
  15 `resp_data` paths short (flat timing on run 28: -6.5 ps), so such a
  derate in the top's SDC and a hold repair would close the gap; it needs
  a new top run and was not made. History: what a pad can do for an input is setup at SS
  plus about 2.2 times hold at FF, and that sum is set by how the tile's
  clock pin moves against the SDC's reference register from FF to SS
  (2.04 times for the reference register, 1.50 times for the tile pin on
  run 26). The chain track stage (commit 37f11af) gives each tile's delay
  chain the masters whose delay grows most from FF to SS, which raised the
  tiles' worst values by 2.5 to 10.7 ps, and the pads are centred twice
  after it; the inputs left short differ from the others by the tile's own
  checks at their pins, which one shared branch cannot serve. The tile
  budgets that the top imposes are in `doc/tile_budgets.rst`, Budgets that
  the top imposes, with a trial tile build at them: one min budget serves
  both corners of the tile's sessions. On run 25b: built on the
  corrected views, run 25's global route stage sized up the port buffers of
  inputs short of setup (BUFx6f, BUFx3, BUFx2 in LVT), which the pads then
  skipped, and sign-off read -12.1 ps of setup and -13.4 ps of hold at FF
  with no input short of both. The chain balance stage (`chain_balance.tcl`,
  after the last ECO stage) gives each short input's port buffer the fastest
  master of a wider ladder that meets both; on run 25b it left -12.4 ps of
  setup on 123 endpoints and -4.4 ps of hold on 136, where no master of the
  ladder meets both. Since commit fc57746 (run 26) the global route stage,
  the ECO and the last stages pad with that wider ladder in both Vts, and
  the setup repair at global route leaves these port buffers alone.
* Tile pin jogs (closed on run 26d: routing, LVS and DRC pass): the tile's
  abstract left M3 and M5 open 0.3 um deep along the north and south
  edges, and the tile's router reaches some pins with a jog there; the
  top's router ran wires over two of them (LVS shorts on runs 24 and 25, M5
  spacing on run 24). Commits 7dd5776 and 0cb3fe4 blocked such shapes or
  added them to their pins, but read them with `write_abstract_lef`'s
  default bloat, which merges neighbouring shapes of different nets (run
  26: eight end-of-line markers at `scan_in[5]`; 0cb3fe4 would have added
  one M5 rectangle over 519 nets to `chain_se`'s pin). Commit d97609f reads
  them as drawn and clips a pin's own pieces to the strips (1,145 added to
  pins, 223 blocked on tile run 20), for the top's abstract too; run 26d
  is routed on it with no marker.
* Hold repair: `repair_timing -hold` inserts no hold cell where a port
  buffer drives the endpoint, because it keeps a cell only where the
  driver's slew does not rise (run 21 trial: 1,051 hold cells elsewhere,
  none on `chain_so`). The `chain_so` inputs and, in the last ECO stage,
  the scan inputs are padded in the port buffer's place instead.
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
  change seen only with a clock gate's test pin high; the command's help
  says that this analysis may not finish on a large design, and the first
  run shared the machine with the top's placement. `make mode-copy-proof`
  proves that mutant 92 changes no tile port while `scan_en` is low, and
  fails with a counterexample on a copy stuck at 0
  (`make mode-copy-proof-negative`, runs/mode_copy_proof.rst).
* Hand-off views: `make views` builds every view of both levels
  (`runs/views.rst`, views run 3 on top run 21) and `doc/integration.rst`
  describes them. Since ef47966 its Liberty views carry the derated checks;
  the tile's were rebuilt so (`make views-tile`, `build/views_t20`, line
  for line the tile flow's own), the top's were not: its 8,894 input checks
  take about an hour a corner on two threads, and the run on 25b was
  stopped (`runs/top_25_views.rst`). On run 26 the checks took about 35
  minutes a corner with the vertex method, and `view_patch.py` then
  stopped on `fab_rst_n`, whose max-delay paths to both clocks the
  period-based check does not model (`runs/top_26_pads.rst`). Since commit
  d64c52e `view_patch.py` keeps the model's check of the two reset inputs,
  which the SDC bounds with `set_max_delay`, shifted by the derated rows
  less the plain row (on run 26's tables every one of the 8,894 checks
  was patched at each corner), and `make views-top` on run 26d wrote all
  the top's views, its derated Liberty at SS, TT and FF included
  (`build/views_t26d`, `runs/top_26c_track.rst`, Hand-off views), and
again on the signed-off runs 26g (`build/views_t26g`,
`runs/top_26e_slvt_pairs.rst`, Hand-off views of run 26g), 27
(`build/views_t27g`, `runs/top_27_flat_balance.rst`) and 29
(`build/views_t29`, `runs/top_29_chain_track.rst`, Hand-off views). The
  top's abstract carries its own wires in its pin strips since d97609f. The top's Liberty views give `mem_clk` a clock tree path
  whose low end is the earliest tile clock pin, without the tile's own
  insertion, at every corner; the cause was not traced, and the notes say
  to take the insertion from the views' reports instead.
* The `cells` entry of each limits file is a ceiling at twice the level's
  planned size (40,000 for the tile, 20,000 for the top), not the planned
  size: synthesis settings alone move the count by half. The planned sizes
  are in the targets table; the top's is corrected to its synthesized
  7,323 cells (top sign-off on run top-16, runs/top_cells.rst); run 22's
  netlist has 7,351, with the reset registers kept per column.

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
