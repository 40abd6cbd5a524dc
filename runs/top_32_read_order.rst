Run 32: the ECO stages read wires and SDC as sign-off does
==========================================================

Why
---

Top run 31 (``runs/top_31_outputs.rst``, commit a9fca4b) gave SIGNOFF
FAIL on slack and record. Its hold misses at FF (-11.1 ps in func and
-11.5 ps in shift, from ``scan_in[33]`` into ``scan_pipe_scan_in_33``, and
``chain_so`` inputs of ``u_tile3`` and ``u_tile4``) came with the output
ECO (stage 8_15), whose setup repair sized 45 pair buffers and three scan
input hold cells up, and whose own analysis read no miss on
``scan_in[33]``. Output setup at SS (-2.5 ps on six ``chain_si``
outputs) and ``sig_data[12]`` (-3.6 ps) were likewise misses that the
stage read as met.

Cause
-----

``eco_outputs.tcl`` at a9fca4b read the SDC before the extracted wires.
The SDC picks the register that every port budget counts from
(``at_mean_arrival``) by the clock latencies at the moment it is read, so
without wires it picked a register that the wires then move away from
the mean, and every port path's slack in the stage moved by that
register's offset: an input read later than sign-off reads it (setup worse,
hold better) and an output's required time later (setup better). The
project's floorplan document already gave the rule (Chain inputs: every
stage after the tree reads its SDC once the wires are estimated or
extracted); every other routed stage kept it, and 8_15 did not. Sign-off's
timing reads the wires, sources the SDC and reads the wires once more.

What changed (commit 1cb68e9)
-----------------------------

* ``read_timing`` (``flow/hubli_scc/load.tcl``) reads a routed stage's
  wires for each corner, the SDC, and the wires again, as sign-off does.
  The stages 8_2, 8_3, 8_5, 8_7, 8_13, 8_14 and 8_15 read through it.
* ``report_port_reference`` prints the register that the two-corner
  session picked, its offset from each corner's mean, and the offset of
  the register nearest each corner's mean alone, which is sign-off's pick.
* ``keep_port_inputs`` keeps every buffer, inverter and delay cell between
  an input port (not a clock) and the cell that it serves: through the
  setup repair of stages 8_2 and 8_5, and in stage 8_15 from its setup
  repair to the end of its hold repair.
* Stage 8_15 repairs hold at FF with ``scan_en`` free, so that the data
  inputs that func times and the scan inputs that shift times are repaired
  together, and reports hold with ``scan_en`` free before and after.

Tile run 24
-----------

``make tile-final tile-views`` in the working tree at commit 17f9282 (no
tile input differs at 1cb68e9), ``build/`` linked to an empty folder under
``/var/cache``, from 06:25 to 07:42 UTC. ``make tile-derate-check``: the
committed derate is the one that the views give (largest ratios 1.09312
at SS, 1.09097 at TT, 1.08755 at FF; early 0.914, late 1.094).

``signoff run signoff/scc_tile.toml --out build/signoff/scc_tile``:
**SIGNOFF PASS scc_tile: 28 passed** (not applicable: frozen, macros,
antenna, rebuilt, levels, faults), record equal on 16 of 16 items, setup
+0.491 ps, hold +1.208 ps, 20,324 synthesized cells, 138,540 um of wire,
12.643 mW: tile run 23's figures to the last digit.

Top run 32
----------

A fresh clone of commit 17f9282 (``/var/cache/hubli_run32``, ``build/``
linked to an empty folder, ``build/scc_tile`` linked to tile run 24), in
which ``make synth-top`` ran at 06:29 (7,359 cells); pulled to commit
1cb68e9, whose changes reach no synthesis input, ``make -j3 top-final``
from 07:42 UTC, every stage at its make file's pinned thread count. At
12:13, during stage 8_5, the clone was pulled to commit ca64f45, which
changes no input of the stages up to 8_5 (the chain track, the output
ECO and the make rules of their stages); stage 8_7 then started from the
pulled scripts at 12:47 with the stamps that make had taken at 07:42, so
a later ``make`` runs it again.

===================  =====================================================================
stage                figures (the flow's own, at SS for setup and FF for hold in func)
===================  =====================================================================
5_place              84% utilization, worst setup -116.2 ps (07:57)
6_1_tree, 6_cts      ``mem_clk`` insertion 531.4 ps before balancing, 635.2 ps after
                     (``fab_clk`` 627.0 ps), 27 clock delay buffers; worst setup
                     -26.3 ps, hold -10.8 ps (08:09)
7_2_global_route     worst setup -108.6 ps and hold -6.1 ps before, -23.1 and +3.0 ps
                     after (08:41)
7_3_shift_hold       shift hold -43.4 ps before repair, +5.0 ps after (08:43)
8_route              no marker, 431,463 um of wire (08:43 to 09:51, 67 minutes)
8_2_eco             before repair (8_1's extraction, through ``read_timing``) worst setup
                     -32.0 ps and hold -8.0 ps, run 31's figures; the tiles'
                     ``chain_so`` setup at SS -3.2 (``u_tile7``) to -18.0 ps
                     (``u_tile4``) and hold at FF -8.0 (``u_tile7``) to +2.4 ps
                     (``u_tile1``), trimmed to -7.7 to +3.1 ps of setup and -7.2 to
                     -4.3 ps of hold; 5,349 cells between input ports and the cells
                     that they serve kept through the setup repair (1,253 of them
                     not kept before); after repair worst setup -14.4 ps and hold
                     +1.6 ps (run 31: -7.7 and -5.2 ps); 3,774 new or resized cells,
                     no marker, 431,620 um (09:52 to 11:40)
8_5_final_eco        on 8_2's extraction worst setup -19.0 ps and hold +1.7 ps before
                     (run 31: -19.1 and -8.1 ps); 73 endpoints short of hold, 4 port
                     buffers padded; after repair -14.4 ps and +1.7 ps (run 31: -7.9
                     and +1.7 ps); 34 new or resized cells, no marker, 431,673 um
                     (11:41 to 12:47)
8_7_chain_track      from 12:47, with commit ca64f45's script (see above): on 8_7's
                     extraction worst setup -29.3 ps and hold +1.7 ps before (run 31:
                     -25.8 and +1.8 ps); one capture group short on a path from a
                     tile (``clknet_leaf_62_mem_clk_regs``, one register, -29.3 ps),
                     two BUFx2 in front of it: setup +10.1 ps, hold 38.3 to 15.6 ps;
                     the trim then ended every tile's ``chain_so`` setup at SS
                     between -2.9 and +0.3 ps (``u_tile7`` -7.9 to -2.2 ps, hold
                     +0.5 to -4.4 ps; run 31: -25.8 to -16.7 ps), 17 delay buffers
                     changed; worst setup -13.7 ps and hold -3.5 ps after the trim,
                     before the pads and repairs; running when this record was
                     written
===================  =====================================================================

The picture ``runs/top_32_8_5.png`` is stage 8_5's database, drawn by
``openroad -python -no_splash -threads 4 -exit flow/hubli_scc/picture.py
build/hubli_scc/8_5_final_eco.odb PNG``; the run has no final layout.

Every figure up to the detailed route is run 31's to the last digit, the
wire length too: no input of those stages differs between the two
commits but ``load.tcl``, whose new procedures they do not call.

The read order on one database
------------------------------

The detailed route of run 32 (``8_route.odb``) with the extraction that
stage 8_2 reads (``8_1_parasitics.spef``, the kit's extraction rules as
sign-off uses them) was read three ways, while stage 8_2 ran:

* in the output ECO's old order, SDC first and wires after, and
* through ``read_timing``, each in a scratch openroad session on four
  threads that sources ``flow/hubli_scc/load.tcl`` and reports the worst
  slack of four groups of port paths with ``find_timing_paths`` (the
  script is not committed: it reads and reports only);
* by ``signoff run signoff/hubli_scc.toml --only slack -D
  top_build=DIR -D tile_views=build/scc_tile/views -D
  tile_gds=build/scc_tile/final.gds --out build/signoff32_route/hubli_scc``,
  where ``DIR`` holds ``final.odb`` and ``synth.v`` as links to run 32's
  ``8_route.odb`` and synthesized netlist; sign-off extracts afresh and
  times each corner in a session of its own. Its worst figures per group
  were read from its ``sta.tsv`` files.

========================================  ==============  ===============  ===============
worst slack on the same database          old order       ``read_timing``  sign-off
                                          (SDC, wires)    (wires, SDC,     (one corner a
                                                          wires)           session)
========================================  ==============  ===============  ===============
hold at FF, from ``scan_in`` (func)       +16.00 ps       +9.33 ps         +9.67 ps
hold at FF, from ``chain_so`` (func)      -1.29 ps        -7.96 ps         -7.62 ps
setup at SS, from ``chain_so``            -24.90 ps       -18.05 ps        -17.77 ps
output setup at SS, to ``chain_si``       +8.31 ps        +1.46 ps         +1.18 ps
worst setup at SS, all endpoints          -31.98 ps       -31.98 ps        -31.98 ps
========================================  ==============  ===============  ===============

The worst path of each group is the same in the three columns
(``scan_in[4]`` into ``scan_pipe_scan_in_4/SI``, ``chain_so_7[88]`` into
``u_tile7/chain_so[88]``, ``chain_so_4[479]`` into
``u_tile4/chain_so[479]``, ``u_tile7/chain_si[497]`` to
``chain_si_7[497]``); the worst setup overall is a path between registers
(``u_tile3/resp_data[0]`` into ``u_resp_merge.column_data[96]``), which
the port reference does not move.

In the old order the SDC picked ``u_resp_merge.fifo_word_inverted[517]``
as the reference register of ``mem_clk``. The shifts in the table put
its latency with the wires about 6.85 ps after the mean at SS and 6.7 ps
at FF, so every input arrives that much later (hold better at FF, setup
worse at SS) and every output's required time is that much later (setup
better). Through ``read_timing`` the session picks
``u_resp_merge.fifo_word_inverted[2075]``, +0.16 ps from the mean at SS
and -0.02 ps at FF; sign-off picks ``fifo_word_inverted[118]`` at SS and
``fifo_word_inverted[2823]`` at FF, the registers nearest each corner's
mean (``report_port_reference``: -0.00 and +0.00 ps). The session's port
slacks then lie within 0.35 ps of sign-off's, the rest being the two
extractions and the two-corner pick.

This is the difference between stage 8_15's own analysis and sign-off on
run 31 (``runs/top_31_outputs.rst``): the stage read hold on the port
paths about 7 ps better than sign-off, and setup into the tiles about 7 ps
worse, so its setup repair sized the pair buffers before the ``chain_so``
port buffers and three scan input hold cells up, its hold repair saw no
miss on ``scan_in[33]``, and it read the ``chain_si`` outputs as met where
sign-off read -2.5 ps. Run 31's figures are the test that fails before the
mend; no finished top shows it after.

The sign-off run above also reads the ``output_setup/func/SS`` row of
``signoff/pending`` as having nothing under it on this database, and it
misses setup (-32.0 ps, 110 endpoints) and hold (-7.6 ps in func, -7.8 ps
in shift) on the detailed route, before the ECO stages, as the ECO stage
itself reads (``eco: before repair``).

The chain track against the tiles' outputs
------------------------------------------

The chain track (stage 8_7, ``chain_track.tcl``) trims each tile's clock
delay chain to raise the tile's value: the worse of its inputs (each
``chain_so`` input at the value that its pad can centre it at) and of the
paths that its outputs start. On run 31 it ended ``u_tile7`` with -16.7 ps
of ``chain_so`` setup at SS and +3.6 ps of hold unused, level with the
path from ``u_tile7/sig_misr[0]`` into ``sig_data[0]`` (-16.6 ps in
sign-off of commit 9c05871, whose flow is run 31's to stage 8_14): that
path, which the tile derate of commit aef1033 made longer, held the
tile's clock early. The output ECO mended it after the trim with a clock
delay buffer in front of ``sig_data[0]``, but the tile's clock had been
set by then.

The flow now moves that step ahead of the trim (commit ca64f45): the chain
track first gives the registers short on a path from a tile a clock delay
buffer where their own paths leave room (``capture_delay.tcl``, shared
with the output ECO), and then trims. Both versions ran as trials
(``TRACK_TRIAL=1``, nothing written) on run 32's detailed route with 8_1's
extraction standing in for 8_7's, in scratch build folders, on four
threads each, while stage 8_2 ran:

==================  ==========================================  ==========================================
tile                stage at 1cb68e9: value before to after     clock delays first: value before to after
                    (setup at SS, hold at FF after)             (setup at SS, hold at FF after)
==================  ==========================================  ==========================================
``u_tile3``         -32.0 to -19.7 (-19.7, -5.0)                -13.2 to -11.3 (-11.3, -8.1)
``u_tile7``         -23.4 to -13.0 (-13.0, -5.2)                -3.2 to -2.1 (-2.0, -12.4)
other six tiles     the same figures in both                    the same figures in both
worst after trim    setup -19.7 ps, hold -10.4 ps               setup -14.4 ps, hold -10.4 ps
==================  ==========================================  ==========================================

The clock delays went in front of five capture groups: the one register
of ``clknet_leaf_55_mem_clk_regs`` (from ``u_tile3/resp_data[0]``) from
-32.0 to -13.2 ps of setup with one BUFx2, its hold from 13.7 to 3.7 ps;
groups on ``clknet_leaf_58``, ``_64``, ``_48`` and ``_49`` from -23.4,
-21.1, -19.5 and -8.8 ps to +17.0, +21.5, -1.3 and +11.7 ps; seven
buffers in all. With the outputs no longer binding, ``u_tile7``'s trim
ends on its ``chain_so`` inputs (setup -2.0 ps, 11.0 ps better) and
leaves hold to the pads, which centre each input between the two; the
other six tiles were not bound by an output. The stage at 1cb68e9 ended
its trial at -19.7 ps of setup and -1.6 ps of hold after its pads and
repairs; the trial of the new stage was stopped after the trim. What the
pads, the balances and sign-off then read on a finished top is not known.

Commit 2b18199 then has ``capture_delay.tcl`` take a tried buffer out with
``clock_trim.tcl``'s ``remove_delay``, which its own procedure repeated
line for line. The step ran again on the same database, once as the
output ECO sources it and once after ``clock_slack.tcl`` as the chain
track does, and tried and kept the same buffers on the first three groups
(``capture_delay_1``, ``_5`` and ``_6``, the tried ones between taken out)
before both sessions were stopped. Stage 8_7 of this run uses commit
ca64f45's script.

Open
----

* Run 32 did not finish in the session that started it. No final
  database, sign-off, flat timing, IR maps, skew, scan shift or Vt mix of
  commit 1cb68e9 exists; the hold misses of run 31 and the output setup
  misses are mended in the stage's reading (the table above), not shown
  on a finished top. A later session goes on from the last stage whose
  database was written, if the clone's build folder is still there.
* Setup at SS on the ``chain_so`` inputs: the detailed route, before any
  ECO stage, misses by 17.8 ps in sign-off (``u_tile4/chain_so[479]``).
  The cause of run 31's ``u_tile7`` miss is traced to the chain track's
  trim (section above); with the mend, stage 8_7 of this run ended every
  tile's trim between -2.9 and +0.3 ps of ``chain_so`` setup, before its
  pads. No finished top shows what the pads, balances and sign-off read.
* Stages 8_2 and 8_5 end with setup 6.5 to 6.7 ps worse than on run 31
  (-14.4 ps, their own view), since their setup repair now keeps the
  input paths, and hold met where run 31's 8_2 left -5.2 ps. Which paths
  hold the -14.4 ps was not read.
* Stage 8_15 reads ``sig_data[12]``, a path between registers, as met
  where sign-off read -3.6 ps on run 31; not traced.
* Hold in shift between the two clock domains is not repaired by stage
  8_15, which times func's clocks with ``scan_en`` free.
