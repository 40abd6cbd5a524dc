run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,tile_views,record
top-1,hubli_scc,placed,-126.7,-192805,,,,3677,provisional LEF and Liberty,runs/top_1_head_width.rst
top-2,hubli_scc,placed,-244.4,-225846,,,,3714,tile LEF from the placed tile; provisional Liberty,runs/top_1_head_width.rst
top-3,hubli_scc,clock tree (stopped at its last report),-661.3,-497349,9.7,,,,tile LEF from the placed tile; provisional Liberty,runs/top_3_clock_tree.rst
top-4,hubli_scc,clock tree,-349.3,-426576,9.8,,,,tile LEF from the placed tile; provisional Liberty,runs/top_3_clock_tree.rst
tile-1,scc_tile,global placement (scan_en free),-979.9,-1612126,,,,3373,,runs/scc_tile_1_scan_enable.rst
tile-2,scc_tile,placed (scan_en held),33.9,0,,,,3307,,runs/scc_tile_1_scan_enable.rst
tile-3,scc_tile,clock tree (stock tree over the gates),-73.6,-6330,-0.8,,,3724,,runs/scc_tile_2_clock_tree.rst
tile-4,scc_tile,global route (gates drive their flops),20.5,0,3.3,0,,3437,,runs/scc_tile_2_clock_tree.rst
tile-5,scc_tile,routed (MAPPINGS 8),69.2,0,-2.9,0,0,3470,,runs/scc_tile_3_route.rst
tile-6,scc_tile,routed (MAPPINGS 10; gatesim failed on open input ports),68.3,0,-4.7,0,0,3945,,runs/scc_tile_3_route.rst
tile-7,scc_tile,routed and signed off in timing layout and decks (MAPPINGS 10),8.4,0,1.4,0,0,3925,,runs/scc_tile_3_route.rst
top-5,hubli_scc,clock tree,-278.5,-6266.3,-53.2,,,3197,routed tile of 08:48 (114.48 x 57.24),runs/top_5_head_pack.rst
top-6,hubli_scc,global route (stopped: overflow not converging),-279.2,-6498.4,-53.8,65738 before extra iterations,,3179,routed tile of 08:48 (114.48 x 57.24),runs/top_5_head_pack.rst
top-8,hubli_scc,global route,-385.4,-17235.2,-112.0,0,,4012,routed tile of 08:48 (114.48 x 57.24),runs/top_5_head_pack.rst
top-9,hubli_scc,clock tree,-284.0,-14954.7,-19.1,,,3249,routed tile of 10:01 (120.53 x 60.48),runs/top_5_head_pack.rst
top-8,hubli_scc,detailed route (stopped after the first pass; tile superseded),,,,0,23643,4012,routed tile of 08:48 (114.48 x 57.24),runs/top_5_head_pack.rst
top-9,hubli_scc,global route (setup repair stopped after 20 minutes),-278.4,-72315.2,-253.8,0,,,routed tile of 10:01 (120.53 x 60.48),runs/top_5_head_pack.rst
top-10,hubli_scc,clock tree,-317.7,-15000.4,-33.7,,,3249,routed tile of 10:01 (120.53 x 60.48),runs/top_5_head_pack.rst
top-10,hubli_scc,global route,-296.3,-4515.0,-154.1,0,,,routed tile of 10:01 (120.53 x 60.48),runs/top_5_head_pack.rst
top-11,hubli_scc,placed (scan pipeline flops),-33.2,-44.0,,,,3308,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-11,hubli_scc,clock tree,-121.5,-3975.9,-31.2,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-11,hubli_scc,global route (incremental pass ended with -allow_congestion),-176.9,-6598.9,-66.1,31,,4035,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-11,hubli_scc,detailed route (stopped in the first optimization pass; stitch fault),,,,31,22318,4035,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-12,hubli_scc,clock tree (long clock wires repeated),-42.7,-546.3,-15.9,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-12,hubli_scc,global route,-92.5,-1452.4,-45.5,0,,3931,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-13,hubli_scc,clock tree (clock wires over 60 um repeated),-36.5,-510.7,-88.7,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-13,hubli_scc,global route,-41.9,-474.4,-87.0,0,,3887,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-12,hubli_scc,detailed route (stopped after eight passes; 303 markers in the head),,,,0,303,3931,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-13,hubli_scc,detailed route (stopped after twelve passes; 11 markers in the head),,,,0,11,3887,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-13b,hubli_scc,routed with ROUTE_END_ITER=4 and signed off (open),-82.6,,-79.4,0,437,3731,routed tile of run tile-7 (120.53 x 60.48),runs/top_11_route.rst
top-14,hubli_scc,placed (head 30 um; chains along clock branches),-26.9,-53.6,,,,3321,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-14,hubli_scc,clock tree,-19.5,-104.3,-11.6,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-14,hubli_scc,global route,-44.4,-876.2,-32.7,0,,3701,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-14,hubli_scc,detailed route (stopped after six passes; 16 markers),,,,0,16,3701,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-15,hubli_scc,placed (123 clock gate clones of up to 32 flops),-37.1,,,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-15,hubli_scc,clock tree (clones on the tiles' tree; mean arrival 768 ps; stopped),,,,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-15,hubli_scc,placed (271 clones of up to 16 flops),-195.1,-21243.7,,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-15,hubli_scc,clock tree (clones hung on register leaves; stopped),-65.5,-93256.8,6.5,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-16,hubli_scc,placed (FIFO entry enables without resp_ready),-97.3,-1390.5,,,,3321,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-16,hubli_scc,clock tree,-0.3,-0.5,-14.5,,,,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-16,hubli_scc,global route,-11.3,-11.3,-10.2,0,,3718,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-16,hubli_scc,detailed route (unbounded; stopped after eight passes at 8 markers),,,,0,8,3718,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
top-16,hubli_scc,ECO on the routed wires (seven passes; 10 markers) and signed off (open),-25.6,,-73.6,0,10,3560,routed tile of run tile-7 (120.53 x 60.48),runs/top_14_head.rst
tile-17,scc_tile,global route (chain_so min -21 ps; pads at the tree and at global route),-19.1,-152.6,-19.7,0,,3971,,runs/scc_tile_4_chain_budgets.rst
tile-18,scc_tile,routed (chain_so min -12 ps; 267 pads at global route); sign-off setup -7.2 ps,56.6,0,1.3,0,0,3971,,runs/scc_tile_4_chain_budgets.rst
tile-19,scc_tile,routed with the Vt ECO and signed off (SIGNOFF PASS),2.3,0,2.5,0,0,3946,,runs/scc_tile_4_chain_budgets.rst
top-17,hubli_scc,placed (ideal clocks),-48.8,-97.4,,,,3339,routed tile of run tile-17 (views with output loads),runs/top_17_balance.rst
top-17,hubli_scc,clock tree (every group to one target),-6.9,-8.2,-5.8,,,,routed tile of run tile-17 (views with output loads),runs/top_17_balance.rst
top-17,hubli_scc,global route,-31.2,-661.0,-29.8,0,,3948,routed tile of run tile-17 (views with output loads),runs/top_17_balance.rst
top-17,hubli_scc,detailed route (seven passes),,,,0,5,3948,routed tile of run tile-17 (views with output loads),runs/top_17_balance.rst
top-17,hubli_scc,ECO on the routed wires (tile clock Vt swaps; seven passes),2.0,,-27.9,0,17,,routed tile of run tile-17 (views with output loads),runs/top_17_balance.rst
top-17,hubli_scc,signed off on commit 8e8959d (open; func ECO only),-23.6,,-46.0,0,17,3784,routed tile of run tile-17 (views with output loads); sign-off with tile run 19,runs/top_17_balance.rst
tile-20,scc_tile,routed with south-row strap feet and signed off (SIGNOFF PASS),0.5,0,1.2,0,0,3946,,runs/scc_tile_5_south_ties.rst
top-18,hubli_scc,global route (clock balance on the routed estimate; stopped),-95.4,,-13.4,0,,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-19,hubli_scc,placed (ideal clocks; head flops off the strap pairs),6.4,0.0,,,,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-19,hubli_scc,clock tree,-0.7,-0.7,-13.1,,,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-19,hubli_scc,global route after the balance and repair,-17.3,-450.9,-11.1,0,,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-19,hubli_scc,shift hold at global route,,,-4.4,0,,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-19,hubli_scc,detailed route (seven passes),,,,0,342,,routed tile of run tile-19,runs/top_19_routed_balance.rst
top-20,hubli_scc,clock tree,-2.3,-3.8,-9.5,,,,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-20,hubli_scc,global route after the balance and repair,-20.9,-343.2,-18.4,0,,,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-20,hubli_scc,shift hold at global route,,,-3.4,0,,,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-20,hubli_scc,detailed route (seven passes),,,,0,438,,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-20,hubli_scc,ECO on the routed wires (tile trim on chain slack; seven passes),-6.5,,-16.6,0,345,,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-20,hubli_scc,signed off (open; routing in one head window),-7.8,,-14.2,0,324,3803,routed tile of run tile-20,runs/top_19_routed_balance.rst
top-21,hubli_scc,placed (FIFO bits packed together),-38.0,-75.9,,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,clock tree,-14.7,-236.7,-1.9,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,global route after the balance and repair,-68.1,-1070.9,-6.0,0,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,shift hold at global route,,,-1.6,0,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,detailed route (seven passes),,,,0,0,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,ECO on the routed wires (slew repair back; seven passes),-29.8,,-12.0,0,0,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21,hubli_scc,signed off (open: slack and slew),-27.3,,-4.6,0,0,3857,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21 trial A,hubli_scc,clock tree on a copy (BUFx12f clock repeaters and first target kept: top mean 629.1 ps at SS against 656.2; not taken),,,,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21 trial B,hubli_scc,clock tree on a copy (first balance target kept: top mean 594.7 ps at SS against 656.2 and groups over 94 ps; not taken),,,,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21 trial C,hubli_scc,clock tree on a copy (own trunk to the tile pins: top mean 655.1 ps at SS; not taken),,,,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
top-21 trial R,hubli_scc,tile reset register moved on a copy of the placement; clock tree (not taken),-96.7,-473.3,-5.6,,,,routed tile of run tile-20,runs/top_21_head_bits.rst
release-1.0,hubli_scc,make signoff from a clean checkout of 4242b92 (byte for byte top-21; scan-check-top failed on its zero-delay race),-27.3,,-4.6,0,0,3857,routed tile of run tile-20,runs/release_1_0.rst
top-21 trial ECO 1,hubli_scc,"ECO on a copy of the routed database without reroute (trim for each tile's score alone; hold cells HB1xp67 only: 1,462 inserted and RSZ-0060; not taken)",,,,,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-21 trial ECO 3,hubli_scc,ECO on a copy of the routed database without reroute (wires read per corner; lexicographic trim; port buffers padded: chain_so setup +5.0 to +8.0 ps and hold -1.2 to +9.0 ps in the ECO's view),,,,,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,placed (reset registers kept per column),41.3,0.0,,,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,clock tree,-26.2,-1872.2,3.5,,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,global route after the balance and repair (chain_so pads),-31.7,-1633.4,-6.4,0,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,shift hold at global route,,,-7.7,0,,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,detailed route (no pass bound; 14 passes),-150.8,-6691.3,-4.2,0,0,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,ECO on the routed wires (wires per corner; trim and pads; seven passes),1.0,,-27.2,0,615,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,slew stage: the ECO's rerouted wires as it read them (615 markers before its reroute; 5 after),-48.6,,-14.7,0,5,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-22,hubli_scc,sign-off (failed: routing and LVS; open: slack and slew),-49.0,-65.5,-14.4,0,5,3898,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-24,hubli_scc,placed (run 22 from its global placement; fab_clk registers packed into the head),-35.7,-81.9,,,,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,clock tree,-5.4,-25.0,-3.1,,,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,global route after the balance and repair (chain_so pads),-8.8,-113.8,5.2,0,,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,shift hold at global route,,,10.1,0,,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-23,hubli_scc,last ECO stage on run 22's slew-stage database (pads of short scan inputs; slew at 15%; route without a bound: 9 passes to no marker),0.0,,-14.6,0,0,,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-23,hubli_scc,"sign-off (failed: stale pending rows of routing, LVS and slew; open: slack, hold only)",0.9,,-16.8,0,0,3903,routed tile of run tile-20,runs/top_22_chain_pads.rst
top-24,hubli_scc,detailed route (no pass bound; stopped after 50 passes),,,,0,1,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,"ECO on the routed wires before its reroute (the ECO's own view; 2,254 port buffers padded)",6.9,,-1.8,,,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,ECO reroute (seven passes),,,,0,3,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,slew stage: the ECO's rerouted wires as it read them (3 markers before its reroute; 0 after),-33.5,,4.0,0,0,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,last ECO stage (its own view on the old tile views; 0 markers after its reroute),6.3,,5.4,,0,,routed tile of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,sign-off on the corrected tile views (func SS setup; func FF hold; LVS 1 short; DRC 2 M5.S.2),-20.8,-2771,-1.4,,2,,corrected views of run tile-20,runs/top_24_fab_head.rst
top-24,hubli_scc,flat timing (hierarchy run 10; func SS setup; FF hold),-25.0,,-0.9,,,,netlist and SPEF of run tile-20,runs/top_24_fab_head.rst
top-25,hubli_scc,global route after repair (corrected tile views),-30.7,-4649,-3.0,,,,corrected views of run tile-20,runs/top_25_views.rst
top-25,hubli_scc,detailed route,,,,,0,,corrected views of run tile-20,runs/top_25_views.rst
top-25,hubli_scc,last ECO stage (its own view),-8.4,,-13.0,,0,,corrected views of run tile-20,runs/top_25_views.rst
top-25,hubli_scc,sign-off (func SS setup; func FF hold; LVS 1 short at a tile pin jog),-12.1,-1352,-13.4,,1,,corrected views of run tile-20,runs/top_25_views.rst
top-25,hubli_scc,flat timing (hierarchy run 11; func SS setup; func FF hold),-12.1,,-12.9,,,,netlist and SPEF of run tile-20,runs/top_25_views.rst
top-25b,hubli_scc,chain balance stage (its own view; 1430 port buffers changed),-12.8,,-4.8,,0,,corrected views of run tile-20,runs/top_25_views.rst
top-25b,hubli_scc,sign-off (func SS setup; func FF hold; LVS 1 short at a tile pin jog),-12.4,-237,-4.4,,1,,corrected views of run tile-20,runs/top_25_views.rst
top-25b,hubli_scc,flat timing (hierarchy run 12; func SS setup; func FF hold),-12.4,,-6.1,,,,netlist and SPEF of run tile-20,runs/top_25_views.rst
top-26,hubli_scc,tree stage (first start; leaves fed from one on-time leaf up to 407 um away),-248.1,,-307.2,,,,corrected views of run tile-20 with the 7dd5776 abstract,runs/top_26_pads.rst
top-26,hubli_scc,global route (repaired; pads on a ladder of 16 masters),-34.6,-7775,-1.4,,,62313,corrected views of run tile-20 with the 7dd5776 abstract,runs/top_26_pads.rst
top-26,hubli_scc,chain balance stage (its own view; 1211 port buffers changed),-10.8,,-6.6,,8,,corrected views of run tile-20 with the 7dd5776 abstract,runs/top_26_pads.rst
top-26,hubli_scc,sign-off (func SS setup; func FF hold; 8 router markers; 2 slew pins),-9.3,-136,-5.8,,8,,corrected views of run tile-20 with the 7dd5776 abstract,runs/top_26_pads.rst
top-26,hubli_scc,flat timing (hierarchy run 13; func SS setup; func FF hold),-14.2,,-5.8,,,,netlist and SPEF of run tile-20,runs/top_26_pads.rst
tile-21,scc_tile,global route of a trial at the chain budgets the top imposes (chain_so 735/-54 ps; uncommitted SDC edits on 128ad42; stopped in detailed route),8.1,0,-43.8,0,,3963,,runs/scc_tile_6_imposed_budgets.rst
top-26c,hubli_scc,chain track stage before its route (flow view; run 26 on the d97609f abstract),-4.0,-66.5,-3.8,,,,views of run tile-20 with the d97609f abstract,runs/top_26c_track.rst
top-26c,hubli_scc,sign-off (func SS setup; func FF hold; grid and IR failed on unconnected supply pins),-24.8,-277,-3.0,,0,,views of run tile-20 with the d97609f abstract,runs/top_26c_track.rst
top-26d,hubli_scc,sign-off (func SS setup; func FF hold; SIGNOFF OPEN on slack alone),-4.4,-63,-3.0,,0,3836,views of run tile-20 with the d97609f abstract,runs/top_26c_track.rst
top-26d,hubli_scc,flat timing (hierarchy run 14; func SS setup; func FF hold),-7.6,,-2.7,,,,netlist and SPEF of run tile-20,runs/top_26c_track.rst
top-26c-starts,hubli_scc,four stopped starts of the chain track stage (0cb3fe4 abstract; no guides; hold before slew repair: RSZ-0074; snapshot overwritten: all nets cleared),,,,,,,views of run tile-20 with the 0cb3fe4 then d97609f abstract,runs/top_26c_track.rst
top-26e,hubli_scc,third balance with SLVT pads before its route (flow view; stage 8_10 on run 26d),-0.5,,-0.5,,,,views of run tile-20 with the d97609f abstract,runs/top_26e_slvt_pairs.rst
top-26f,hubli_scc,pair stage before its route (flow view; stage 8_11 on run 26e),0.1,,0.6,,,,views of run tile-20 with the d97609f abstract,runs/top_26e_slvt_pairs.rst
top-26f,hubli_scc,sign-off stopped after slack and IR (func SS setup; worst hold of both modes; routing LVS grid IR pass),-0.33,-0.49,0.5,,0,,views of run tile-20 with the d97609f abstract,runs/top_26e_slvt_pairs.rst
top-26f,hubli_scc,flat timing (hierarchy run 15; func SS setup; func FF hold),-3.5,,0.3,,,,netlist and SPEF of run tile-20,runs/top_26e_slvt_pairs.rst
top-26g,hubli_scc,sign-off (SIGNOFF PASS; func SS setup; worst hold of both modes),0.135,0,0.543,,0,3839,views of run tile-20 with the d97609f abstract,runs/top_26e_slvt_pairs.rst
top-26g,hubli_scc,flat timing (hierarchy run 16; func SS setup; func FF hold),-3.1,,0.3,,,,netlist and SPEF of run tile-20,runs/top_26e_slvt_pairs.rst
top-27,hubli_scc,sign-off (SIGNOFF PASS; func SS setup; worst hold of both modes),0.563,0,0.246,,0,3844,views of run tile-20 with the d97609f abstract,runs/top_27_flat_balance.rst
top-27,hubli_scc,flat timing (hierarchy run 17; func SS setup; func FF hold),-1.0,,0.5,,,,netlist and SPEF of run tile-20,runs/top_27_flat_balance.rst
tile-21,scc_tile,sign-off (SIGNOFF PASS; tile run 20 rebuilt from a clean checkout at 4703018),0.491,0,1.208,,0,3946,,runs/top_28_clean_build.rst
top-28,hubli_scc,global route (stage 7_2; func setup and hold),-23.0,-4256.9,-4.2,,,62312,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,shift hold at global route (stage 7_3 with scan_en free; shift setup and hold),917.3,,-6.5,,,62313,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,first start (stopped before floorplan: no make rule for the router reports and the tile's final.v and final.spef),,,,,,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,detailed route (no marker after 8 passes; 442.0 mm),,,,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,ECO 8_2 (own view after repair; 3 markers left at its bound),-3.4,,-30.2,,3,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,last ECO 8_5 (own view after repair; no marker),-3.3,,1.6,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,chain balance 8_6 (own view; 6 chain_so inputs left short; no marker); run stopped in 8_7,-1.2,,1.9,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,"chain track 8_7 (own view after trim and pads; continued at 6fe2f5c after a stop)",-2.7,,3.6,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,"chain pairs 8_11 (own view; 3 chain_so inputs on the fastest pad left short)",-1.8,,3.9,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,"balance to flat timing 8_14 (own view; flat setup -9.70 ps before it)",-3.6,,1.8,,0,,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,"sign-off (SIGNOFF FAIL on slack: 10 chain_so setup endpoints; func SS setup; worst hold of both modes)",-4.993,-14.8,0.769,,0,3845,views of run tile-21,runs/top_28_clean_build.rst
top-28,hubli_scc,"flat timing (hierarchy run 18; func SS setup; func FF hold)",-9.7,,-6.5,,,,netlist and SPEF of run tile-21,runs/top_28_clean_build.rst
top-29,hubli_scc,"chain track 8_7 (own view after trim and pads, fastest and slowest pads named; from run 28's 8_6)",2.1,0,2.0,,0,,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"chain balance 8_10 (own view; 2 short inputs met)",0.1,,1.7,,0,,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"balance to flat timing 8_13 (own view; flat setup -5.72 ps before it; 305 of 309 short met)",4.5,,1.9,,0,,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"balance to flat timing 8_14 (own view; flat setup -2.92 ps before it; no marker, 442.3 mm)",4.3,,1.8,,0,,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"sign-off (SIGNOFF PASS, 29 passed; func SS setup; worst hold of both modes)",2.882,0,1.496,,0,3844,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"flat timing (hierarchy run 19; func SS setup; func FF hold)",-1.7,,-6.4,,,,netlist and SPEF of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"release sign-off without the tile's run beside it (SIGNOFF FAIL on levels and record: power 17.2 mW without the tiles)",2.882,0,1.496,,0,3844,views of run tile-21,runs/top_29_chain_track.rst
top-29,hubli_scc,"release sign-off with tile run 21's sign-off beside it (SIGNOFF PASS, 30 passed; record equal on 19 items)",2.882,0,1.496,,0,3844,views of run tile-21,runs/top_29_chain_track.rst
tile-22,scc_tile,sign-off (SIGNOFF PASS; the tile stages of tile run 21 with views carrying the derated clock-to-output window),0.491,0,1.208,,0,3946,,runs/top_30_mended.rst
top-30,hubli_scc,chain track (stage 8_7; the flow's own func SS setup; stopped there unfinished),-16.7,,,,,,views of run tile-22,runs/top_30_mended.rst
tile-23,scc_tile,sign-off (SIGNOFF PASS; tile run 22 rebuilt at 9c05871),0.491,0,1.208,,0,3946,,runs/top_31_outputs.rst
top-31,hubli_scc,global route (stage 7_2; func setup and hold after repair),-23.1,-1683.5,3.0,,,62280,views of run tile-23,runs/top_31_outputs.rst
top-31,hubli_scc,detailed route (no marker after seven passes; 431.46 mm),,,,,0,,views of run tile-23,runs/top_31_outputs.rst
top-31,hubli_scc,output ECO 8_15 (own view after repair; chain_so kept),-22.3,-1187.9,-3.3,,0,,views of run tile-23,runs/top_31_outputs.rst
top-31,hubli_scc,"sign-off (SIGNOFF FAIL, 27 passed, failed slack and record; func SS setup; worst hold of both modes)",-15.6,-105.7,-11.5,,0,3820,views of run tile-23,runs/top_31_outputs.rst
top-31,hubli_scc,"flat timing (hierarchy run 20; func SS setup; func FF hold)",-21.5,,-11.1,,,,netlist and SPEF of run tile-23,runs/top_31_outputs.rst
tile-24,scc_tile,sign-off (SIGNOFF PASS; built at 17f9282),0.491,0,1.208,,0,3946,,runs/top_32_read_order.rst
top-32,hubli_scc,global route (stage 7_2; func setup and hold after repair),-23.1,-1683.5,3.0,,,62280,views of run tile-24,runs/top_32_read_order.rst
top-32,hubli_scc,detailed route (no marker; 431.46 mm),,,,,0,,views of run tile-24,runs/top_32_read_order.rst
top-32,hubli_scc,"detailed route, sign-off slack check alone (func SS setup; worst hold of both modes)",-32.0,,-7.8,,,,views of run tile-24,runs/top_32_read_order.rst
top-32,hubli_scc,first ECO 8_2 (own view after repair; input paths kept),-14.4,,1.6,,0,,views of run tile-24,runs/top_32_read_order.rst
top-32,hubli_scc,last ECO 8_5 (own view after repair; no marker; 431.67 mm),-14.4,,1.7,,0,,views of run tile-24,runs/top_32_read_order.rst
