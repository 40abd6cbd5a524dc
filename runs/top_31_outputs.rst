Run 31: both levels from a clean clone, with the output ECO
===========================================================

Why
---

Commit aef1033 gives the tile's views each output's derated
clock-to-output window and makes the top's SDCs derate the tile instances
by 0.914 early and 1.094 late (``constraints/hubli_scc_tile_derate.sdc``,
``doc/tile_budgets.rst``, Clock-to-output arcs). Every path out of a tile
is then timed at SS from the tile's latest derated arrival, which is later
than the views of run 29 gave it. The flow of commit 9c05871 (stages up to
the two balances to flat timing, 8_13 and 8_14) does not bring the longest
of those paths back to zero: a far tile's ``sig_misr`` word into the
snapshot registers ``sig_data`` of ``u_cdc`` in the head, and a few
``chain_si`` outputs to their ports. The balances change only the
``chain_so`` port buffers, and nothing after the chain track stage (8_7)
repairs setup. The route of that flow is also shorter than run 29's
(431.7 mm against 442.35 mm), which puts the record's wire length outside
its 2%.

Commit a9fca4b adds stage 8_15, the output ECO (``eco_outputs.tcl``,
``doc/top_floorplan.rst``, Paths out of the tiles): on the extracted wires
of 8_14 it keeps the ``chain_so`` nets and port buffers, repairs setup to a
3 ps margin, puts a clock delay buffer in front of the capture registers
still short on a path from a tile where their own paths leave room,
repairs hold to 2 ps and routes its changes until no marker is left.

Run 31 builds both levels with ``make`` from a clean clone of commit
9c05871 up to stage 8_14 and then, pulled to commit a9fca4b, stage 8_15 and
the final stage; no input of a stage up to 8_14 differs between the two
commits (a9fca4b adds ``eco_outputs.tcl`` and make rules).

Tile run 23
-----------

``make tile-final tile-views`` in the working tree at commit 9c05871,
``build/`` linked to an empty folder under ``/var/cache``, every stage at
its pinned thread count, from 03:51 to 05:17 UTC. ``make
tile-derate-check`` (run by the top's first stage) reports that the
committed derate is the one that the views give: largest ratios 1.09312 at
SS (``chain_si[8]``), 1.09097 at TT and 1.08755 at FF, early 0.914 and
late 1.094.

``signoff run signoff/scc_tile.toml --out build/signoff31/scc_tile``:
**SIGNOFF PASS scc_tile: 28 passed** (not applicable: frozen, macros,
antenna, rebuilt, levels, faults), record equal on 16 of 16 items, setup
+0.491 ps, hold +1.208 ps, 20,324 synthesized cells, 138,540 um of wire,
12.643 mW (``runs/scc_tile_signoff.txt``). These are tile run 21's figures
to the last digit.

Top run 31
----------

A fresh clone of commit 9c05871 (``/var/cache/hubli_run31``, ``build/``
linked to an empty folder, ``build/scc_tile`` linked to tile run 23), with
every stage at its make file's pinned thread count. Synthesis: 7,359 cells
in its statistics.

``make -j3 build/hubli_scc/8_5_final_eco.odb`` at commit 9c05871, from
05:17 to 10:26 UTC. The stage lines of the build:

===================  =====================================================================
stage                figures
===================  =====================================================================
5_place              84% utilization, worst setup -116.2 ps (placement estimates)
6_1_tree             ``mem_clk`` insertion 531.4 ps before balancing, 635.2 ps after
                     (``fab_clk`` 627.0 ps), 27 clock delay buffers
6_cts                worst setup -26.3 ps, worst hold -10.8 ps
7_2_global_route     before the chain pads worst setup -108.6 ps and hold -6.1 ps; the
                     pads changed 2,134 ``chain_so`` port buffers (202 inputs still
                     short); after repair worst setup -23.1 ps, hold +3.0 ps
7_3_shift_hold       shift hold -43.4 ps before repair, +5.0 ps after
8_route              no marker after seven passes, 431,463 um of wire (72 minutes)
8_2_eco              on 8_1's extraction worst setup -32.0 ps and hold -8.0 ps before,
                     -7.7 ps and -5.2 ps after; 3,776 new or resized cells, 17,838 nets
                     routed again to no marker, 431,629 um (79 minutes)
8_5_final_eco        worst setup -19.1 ps and hold -8.1 ps before, -7.9 ps and +1.7 ps
                     after; 12 port buffers padded, 46 new or resized cells, no marker,
                     431,695 um (78 minutes)
===================  =====================================================================

The slacks are the flow's own, at SS for setup and FF for hold in func,
on the wires that the stage reads; the balances to flat timing after the
chain track (8_13 and 8_14) are what brings the ``chain_so`` inputs to
sign-off's figures.

The clone was then pulled to commit a9fca4b and ``make -j3 top-final``
started at 13:11 UTC, from stage 8_7 on. Those stages, the top's
sign-off and the hierarchy checks on it are not recorded at this commit.

Trials of the output ECO
------------------------

Before the stage was committed, ``eco_outputs.tcl`` ran as a trial on
run 31's databases with ``OUTPUT_TRIAL=1``, which stops before the route
and writes nothing:

* On the clock tree database (6_cts) with placement estimates and a
  capture margin of 60 ps (a copy of the script, to make the capture step
  act): one BUFx2 at the clock pins of a group of four ``sig_data``
  registers moved their worst setup at SS from 8.9 to 30.5 ps and their
  worst hold at FF from 18.1 to 4.8 ps; the stage added 7 buffers in all
  and ran to its end.
* On the detailed route (8_route) with 8_1's extraction, with the
  committed script: before the stage the worst setup at SS was -32.0 ps
  (``u_tile3/resp_data[0]`` into ``u_resp_merge.column_data[96]``), with
  499 endpoints short, 8 of them on a path from a tile. After the setup
  repair the worst was -24.9 ps on a ``chain_so`` input (kept), and no
  endpoint on a path from a tile was short. One capture group
  (``clknet_leaf_55_mem_clk_regs``, one register) got a clock delay
  buffer, its setup from 2.6 to 21.4 ps and its hold from 13.7 to 3.7 ps.
  After the hold repair 476 endpoints were short of setup, none of them on
  a path from a tile, and the worst hold was -1.3 ps.

The trials read databases from before the ECO chain. They say that the
stage runs and acts on these paths, not what it leaves on 8_14.
