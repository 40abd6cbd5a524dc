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
made the stages from 8_7 on, from 13:11 UTC:

===================  =====================================================================
stage                figures
===================  =====================================================================
8_7_chain_track      on 8_7's extraction worst setup -25.8 ps and hold +1.8 ps before;
                     the trim changed 15 clock delay buffers of the tiles' branches
                     (``u_tile7`` from -25.8 to -16.7: setup -16.7 ps, hold +3.6 ps);
                     612 short endpoints, 526 port buffers changed; after its repairs
                     worst setup -16.7 ps, hold -0.7 ps; routed to no marker,
                     431,685 um (13:12 to 15:02)
8_13_chain_balance   flat gaps at 4,096 ``chain_so`` pins, setup -0.04 to +5.91 ps and
                     hold -2.37 to +1.11 ps (views against flat); 334 short endpoints,
                     230 port buffers changed, 56 pairs; 40 endpoints still short,
                     ``sig_data[0]`` and ``u_tile7/chain_so[479]`` among them; worst
                     setup -16.5 ps and hold +0.6 ps after; no marker, 431,704 um
                     (15:02 to 16:28)
8_14_chain_balance   flat gaps setup -3.61 to +2.34 ps and hold -2.46 to +1.03 ps;
                     32 short endpoints, one port buffer changed, 31 still short; worst
                     setup -17.4 ps and hold +0.5 ps before and after; no marker,
                     431,703 um (16:28 to 17:39)
8_15_tile_outputs    worst setup -22.3 ps (``u_tile7/chain_so[479]``, kept) and hold
                     +3.6 ps before; 752 endpoints short, 2 on paths from a tile
                     (``sig_data[0]`` from ``u_tile7/sig_misr[0]`` -16.6 ps); the setup
                     repair resized 88 cells and left none of the 702 short endpoints
                     on a path from a tile, and its worst hold at -3.3 ps
                     (``u_tile3/chain_so[13]``); one clock delay buffer
                     (``capture_delay_1``, BUFx2) before the one register of
                     ``clknet_leaf_49_mem_clk_regs``, setup 2.4 to 21.0 ps, hold 52.4
                     to 42.3 ps; the hold repair added one buffer and left -3.3 ps
                     (RSZ-0064); no marker, 431,709 um (17:39 to 18:54)
final                86,244 instances, GDS written (18:55)
===================  =====================================================================

Sign-off of run 31
------------------

In the clone, as ``make signoff`` runs them but side by side:
``signoff run signoff/scc_tile.toml --out build/signoff/scc_tile`` (from
13:12) and, once ``top-final`` had ended, ``signoff run
signoff/hubli_scc.toml --out build/signoff/hubli_scc`` (from 18:56). The
clone has no lock folder beside it, so the lock check is not applicable
there; it passes in the working tree.

* Tile: **SIGNOFF PASS scc_tile: 27 passed** (not applicable: lock,
  frozen, macros, antenna, rebuilt, levels, faults), the figures of tile
  run 23 to the last digit.
* Top: **SIGNOFF FAIL hubli_scc: 27 passed; failed: slack, record** (not
  applicable: lock, frozen, antenna, rebuilt, faults), read against the
  pending list of commit a9fca4b, which had no rows for the hold misses.
  Record: 18 of 19 items, wire length 431.71 mm against the recorded
  442.35 mm. Routing, DRC (159 of 795 windows), LVS, IR, electrical,
  clocks, crossings, SDC, exceptions, bench, coverage, mutants,
  equivalence and gate-level simulation pass (``runs/hubli_scc_signoff.txt``). The slack check's lines:

.. code-block:: text

   FAIL  slack        26 of 30 items passed, 168 s
           fail setup/func/SS: -0.015626 ns (at least 0), chain_so_7[479] to u_tile7/chain_so[479]; 19 of 13825 endpoints miss, by 0.1057 ns in all
           fail output_setup/func/SS: -0.002541 ns (at least 0), u_tile0/chain_si[476] to chain_si_0[476]; 6 of 4477 endpoints miss, by 0.01095 ns in all
           fail hold/func/FF: -0.011127 ns (at least 0), scan_in[33] to scan_pipe_scan_in_33/SI; 32 of 13818 endpoints miss, by 0.07354 ns in all
           fail hold/shift/FF: -0.011471 ns (at least 0), scan_in[33] to scan_pipe_scan_in_33/SI; 33 of 13823 endpoints miss, by 0.08461 ns in all

The snapshot path that failed ``make signoff`` of commit 9c05871
(``u_tile7/sig_misr[0]`` into ``sig_data[0]``, -16.6 ps) is no longer
among the failing endpoints: stage 8_15 put ``capture_delay_1`` before its
register. The worst setup is now on the ``chain_so`` inputs of
``u_tile7``, which the stage keeps as they are. Of the 19 failing setup
endpoints, 18 are ``chain_so`` inputs (15 into ``u_tile7``) and one is the
snapshot register ``sig_data[12]`` from ``u_tile3/sig_misr[12]`` (-3.6 ps),
which the stage's own analysis read as met (``sta.tsv`` of the sign-off's
func SS timing).

The hold misses are new. A read-only comparison of the masters in
8_14's and the final database (a scratch OpenDB script, not committed)
finds 51 cells resized by stage 8_15: 45 of the pair buffers that stage
8_13 put before the ``chain_so`` port buffers, most from BUFx4 or BUFx5
SLVT to BUFx6f SLVT and five from HB2xp67 or HB3xp67 SLVT to BUFx2, three
hold buffers on scan input paths (``hold21158``, ``hold21253`` and
``hold21264``, HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_L), a wire repeater
and two logic cells. The stage keeps the ``chain_so`` nets and their port
buffers, but not the cells in front of the port buffers, and its setup
repair sped those up for the ``chain_so`` setup that it could not mend.
Its own hold analysis in func then read -3.3 ps (``u_tile3/chain_so[13]``,
which its hold repair cannot mend behind a port buffer) and nothing on
``scan_in[33]``, where sign-off and flat timing read -11.1 ps; that second
difference was not traced. Sign-off's hold report at FF in func lists
``scan_pipe_scan_in_33`` at -11.1 and -7.1 ps, ``u_tile3`` at -8.7 ps and
``u_tile4`` at -8.1 and -7.9 ps.

With the pending rows of the commit that records this run, ``signoff run
signoff/hubli_scc.toml --only slack,record`` in the working tree on run
31's database (``-D top_build``, ``tile_views`` and ``tile_gds`` set to
the run's folders, ``--out build/signoff31_pending/hubli_scc``) reads the
slack check as OPEN, each failing item under its row. With ``--only`` the
record compares only the slack figures, so it reports the wire length row
as having nothing under it; the full run above fails that item, so the
row stays.

Hierarchy checks on run 31
--------------------------

``make CHECK HIER_SOURCE=final`` in the clone for each check of ``make
signoff``, on ``build/hubli_scc/final.odb`` and the sign-off outputs of
both levels, logs in ``build/hier/signoff``:

* ``utilization``: PASS (the tile, unchanged since tile run 21).
* ``scan-check``: PASS, 8 chains of 467 to 472 flops, 3,771 flops (79 s).
* ``xcheck``: PASS, 28 control outputs of the top known after reset.
* ``latency``: PASS, stimulus to scan-in 5 and scan-out to response 6
  cycles on all 8 tiles.
* ``vt-mix``: PASS; the top's own 23,463 cells hold 2,615 SLVT (11.15%)
  and 1,662 LVT; 1.25% SLVT of 209,895 cells with the eight tiles.
* ``channels``: PASS; column channels 3.888 to 4.032 um, spine 11.880 um,
  bands 4.050 um, east margin 3.960 um.
* ``scan-check-top``: PASS, 73 chains of 62 to 562 flops (1 on
  ``fab_clk``), 34,849 flops, 34,849 scan enables and 2,743 clock gate
  enables on ``scan_en`` (633 s).
* ``flat-timing``: FAIL in func at SS and FF and in shift at FF.

  .. code-block:: text

     flat-timing: func SS whole design: setup -21.5 ps (chain_so_7[479] -> u_tile7/u_compactor.capture[479]$_DFF_P_/D), hold 17.4 ps
     flat-timing: func FF whole design: setup 154.6 ps, hold -11.1 ps (scan_in[33] -> scan_pipe_scan_in_33/SI)
     flat-timing: func FF chain_so_3: setup 163.8 ps, hold -7.4 ps (chain_so_3[13] -> u_tile3/u_compactor.capture[13]$_DFF_P_/D)
     flat-timing: func FF chain_so_4: setup 163.7 ps, hold -7.1 ps (chain_so_4[13] -> u_tile4/u_compactor.capture[13]$_DFF_P_/D)
     flat-timing: func FF chain_so_0: setup 162.1 ps, hold -0.3 ps (chain_so_0[1] -> u_tile0/u_compactor.capture[1]$_DFF_P_/D)
     flat-timing: shift SS whole design: setup 915.5 ps, hold 14.1 ps
     flat-timing: shift FF whole design: setup 959.4 ps, hold -6.3 ps (scan_in[33] -> scan_pipe_scan_in_33/SI)
     flat-timing: shift FF chain_so_3: setup 6808.0 ps, hold -2.6 ps (chain_so_3[13] -> u_tile3/u_compactor.capture[13]$_DFF_P_/D)
     flat-timing: shift FF chain_so_4: setup 6807.9 ps, hold -2.3 ps (chain_so_4[13] -> u_tile4/u_compactor.capture[13]$_DFF_P_/D)

  At SS in func every tile's ``chain_so`` misses setup: ``u_tile7``
  -21.5 ps, the others -1.6 (``u_tile1``, ``u_tile5``) to -4.9 ps
  (``u_tile3``). No ``resp_data`` or other path out of a tile is short of
  hold.
* ``skew``: PASS; ``mem_clk`` 89.9 ps at SS and 54.3 ps at FF over 34,787 registers, the shift clock the same over 34,849, ``fab_clk`` 5.0 ps at SS and 4.8 ps at FF over 62.
* ``ir-maps``: PASS. The top's own cells reach 1.662% on VSS at
  ``hold22016`` (208.8, 75.6 um, beside ``clkbuf_0_mem_clk``) and 1.525%
  on VDD (``FILLER_509_1562`` at 84.9, 138.0 um), against 1.8%; they draw
  16.273 mW. The top's share at the tiles is 0.730 to 1.522%, the tiles'
  own 0.424 to 0.425% on VDD and 0.537 to 0.538% on VSS, and every sum at
  1.25 times the power within 2.219%. The maps of this run are in ``runs/ir_maps_31`` (``runs/ir_maps`` stays
  run 21's, paired with ``runs/ir_before_routed``).

The layout picture ``runs/top_31_routed.png`` was drawn by
``openroad -python -no_splash -threads 4 -exit flow/hubli_scc/picture.py
build/hubli_scc/final.odb PNG`` in the clone.

Run 29 against run 31
---------------------

=====================================  ==========================================  ==========================================
item                                   run 29 (c34402e, hierarchy run 19)          run 31 (a9fca4b)
=====================================  ==========================================  ==========================================
sign-off, top                          SIGNOFF PASS, 29 passed                     SIGNOFF FAIL (27 passed; failed: slack, record)
sign-off setup at SS                   +2.882 ps                                   -15.6 ps (``chain_so_7[479]``), 19 endpoints
sign-off output setup at SS            met                                         -2.5 ps (``chain_si_0[476]``), 6 endpoints
sign-off hold at FF, func / shift      +1.496 / +1.7 ps                            -11.1 / -11.5 ps (``scan_in[33]``)
flat setup at SS, func                 -1.7 ps (``chain_so_7[479]``)               -21.5 ps (``chain_so_7[479]``); every tile short, -1.6 to -4.9 ps on the others
flat hold at FF, func                  -6.4 ps (``u_tile4/resp_data[12]``)         -11.1 ps (``scan_in[33]``), -7.4 ps (``chain_so_3[13]``); no ``resp_data`` path short
flat hold at FF, shift                 -6.4 ps (``resp_data``)                     -6.3 ps (``scan_in[33]``), -2.6 ps (``chain_so_3[13]``)
flat hold at SS, shift                 +3.5 ps                                     +14.1 ps
skew across the hierarchy              77.8 ps SS, 55.1 ps FF                      89.9 ps SS, 54.3 ps FF: pass
IR maps, top's own cells               1.805% VSS at ``clkbuf_0_mem_clk``          1.662% VSS (``hold22016``), 1.525% VDD: pass
scan shift, top                        73 chains, 34,849 flops, 441 s              73 chains of 62 to 562 flops, 34,849, 633 s
Vt mix                                 1.19% SLVT of 210,025                       1.25% SLVT of 209,895 (2,615 in the top's 23,463)
wire length                            442.35 mm                                   431.71 mm
=====================================  ==========================================  ==========================================

Run 29's flat hold misses on ``resp_data`` are the test that fails before
the derate of commit aef1033: on run 31 no path out of a tile is short of
hold in flat timing, in func or in shift. The hold misses that remain are
the stage 8_15 resizes above.

Open
----

* Sign-off setup at SS on the ``chain_so`` inputs (-15.6 ps, 19
  endpoints, worst into ``u_tile7``) and flat setup at SS on every tile's
  ``chain_so`` (-21.5 ps on ``u_tile7``, -1.6 to -4.9 ps elsewhere): the
  chain track ended ``u_tile7`` at -16.7 ps and the balances left 31
  endpoints short; whether the tile derate narrows the window that the
  port buffers centre was not traced; not mended.
* Hold at FF in func and in shift after stage 8_15 (-11.1 and -11.5 ps in
  sign-off, -11.1 and -6.3 ps flat): the stage must keep every cell
  between an input port and the cell it serves, not only the port buffers
  and the ``chain_so`` nets, and read hold as sign-off does; the stage
  then has to run again. Not made.
* Output setup at SS on six ``chain_si`` outputs (-2.5 ps), which the
  stage's analysis did not read as short; not traced.
* The record's wire length (431.71 mm against 442.35 mm), to be renewed
  with ``--record`` on the first signed-off top of this flow.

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
