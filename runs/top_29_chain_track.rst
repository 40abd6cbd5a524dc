Run 29: the top's stages 8_7 to final again, with the chain track stage's pads named
====================================================================================

Why
---

Run 28 (``runs/top_28_clean_build.rst``), the top built by ``make`` from a
clean clone with the shift hold stage and shift ECO that time the
registers behind the clock gates, gave SIGNOFF FAIL on setup alone: -4.99
ps at SS on ten ``chain_so`` inputs of ``u_tile2``, ``u_tile6`` and
``u_tile7``. The chain track stage (8_7) took the pad ladder's first and
last masters for its fastest and slowest pads, which since SLVT joined the
ladder they are not, and traded these inputs' setup for hold. Commit
f61664f names the two pads (``BUFx6f_ASAP7_75t_SL`` and
``HB4xp67_ASAP7_75t_R``). Run 29 makes stage 8_7 and every stage after it
again with that commit, on run 28's database up to stage 8_6.

Stages up to 8_6, and with them the shift hold stage 7_3 and its report
of the gated registers before and after its repair, are run 28's: see
that record, section Shift hold at global route. The shift ECO (8_3)
feeds the later stages only with ``TOP_SHIFT_ECO = 1``, which neither run
set, so it did not run.

Run
---

The clone of run 28 (``/var/cache/hubli_rel/repo``, ``build/`` linked to
``/var/cache/hubli_rel/build``), pulled to commit f633292, whose top stage
inputs are those of f61664f; ``make -j3 top-final`` with every stage at
its make file's pinned thread count. Run 28's own build was copied aside
first (``/var/cache/hubli_rel/hubli_scc28``). Between commit 6fe2f5c, at
which run 28 finished, and the commit of this record, ``git diff`` over
``flow``, ``constraints``, ``rtl`` and the make files changes
``flow/hubli_scc/chain_track.tcl`` (f61664f) and, in the make files, only
targets that build no stage (``tile-view-spread``, the checks and the
budgets); run 29 is therefore what ``make top-final`` builds at HEAD,
given that each stage repeats at its pinned thread count.

===============================================  ==========
step                                             time (UTC)
===============================================  ==========
start, first session (stage 8_7)                 06:29
stopped by the session's end in 8_7's route
started again (stage 8_7 from its start)         07:54
chain track (8_7), slew (8_8)                    08:35
chain balance (8_9)                              09:06
chain balance (8_10)                             09:38
chain pairs (8_11)                               10:15
chain balance (8_12)                             10:49
balance to flat timing (8_13)                    11:22
stopped by the session's end in 8_14's balance
started again (stage 8_14's balance)             14:40
balance to flat timing (8_14), final and GDS     15:13
===============================================  ==========

Each start was ``make -j3 top-final`` in the clone with no change to a
committed file; make went on from the first stage whose database was not
written. The second start wrote its log over the first's, so the first
start's figures are not kept (the run 28 record, section Continuing the
run, says where it stood). Stage 8_14's parasitics and flat sessions had
been written before the second stop and were not made again.

Stages 8_7 to 8_14
------------------

Each figure is the stage's own view (the flow's parasitics, the tile's
views), as its log prints it.

* 8_7, chain track: before, setup -1.3 ps and hold +2.0 ps. The stage
  names ``BUFx6f_ASAP7_75t_SL`` and ``HB4xp67_ASAP7_75t_R`` as its fastest
  and slowest pads. ``u_tile2``'s value goes from -1.3 (setup -1.3, hold
  3.1) to 6.1 (setup 6.4, hold 2.1) and ``u_tile6``'s from 0.3 (setup 0.3)
  to 6.0 (setup 11.6, hold -1.4); 30 delay buffers changed. After the trim
  setup +2.1 ps and hold +0.6 ps; 66 short inputs, 66 pads changed, 66 met;
  after the pads, slew and hold repair: setup +2.1 ps, hold +2.0 ps, TNS 0
  (run 28's stage: -2.7 and +3.6 ps). 1,567 + 179 nets routed again to no
  marker (442.3 mm). These are the figures of the stage's trial on run 28's
  8_6 database, to the last digit.
* 8_8, slew: no cell changed; setup +1.5 ps, hold +2.8 ps.
* 8_9, chain balance: no short input; setup +1.5 ps, hold +2.8 ps.
* 8_10, chain balance: before, setup -0.3 ps and hold +1.7 ps; 2 short,
  2 met; after, setup +0.1 ps and hold +1.7 ps; 40 + 4 nets routed again
  to no marker.
* 8_11, chain pairs: no short input; setup +1.6 ps, hold +2.6 ps.
* 8_12, chain balance: no short input; setup +2.0 ps, hold +2.7 ps.
* 8_13, balance to flat timing: the flat sessions on 8_12's wires read
  setup -5.72 ps at SS, hold +1.53 ps at FF in func and +9.37 ps in shift;
  the gaps (view less flat) are 2.99 to 7.37 ps of setup and -1.12 to
  1.78 ps of hold. 309 short, 305 met, 4 left for pairs
  (``u_tile3/chain_so[479]``, ``u_tile7/chain_so[479]``,
  ``u_tile0/chain_so[479]``, ``u_tile7/chain_so[505]``, each already on
  ``BUFx6f_ASAP7_75t_SL``), none paired; 2 still short, none of them in the
  stage's own view; setup +4.5 ps, hold +1.9 ps. 4,123 + 610 nets routed
  again to no marker (442.3 mm).
* 8_14, balance to flat timing: flat setup -2.92 ps at SS, hold +1.80 ps
  at FF in func and +8.26 ps in shift; gaps 3.21 to 7.60 ps of setup and
  -1.75 to 1.17 ps of hold. Before, setup +4.3 ps and hold +1.8 ps; 8
  short, 4 pads changed, 4 met, 4 still short (the same four inputs on
  the fastest pad), none in its own view; after, setup +4.3 ps and hold
  +1.8 ps. 128 + 8 nets routed again to no marker (442.3 mm).
* Final: 85,503 instances (56,276 fillers); GDS with 171 cells. Picture:
  ``runs/top_29_routed.png``.

Sign-off of run 29
------------------

.. code-block:: text

   ln -s /var/cache/hubli_rel/build/hubli_scc build/hubli_scc29
   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc29 \
       -D tile_views=build/scc_tile21/views -D tile_gds=build/scc_tile21/final.gds \
       --record --out build/signoff29/hubli_scc

from the working tree at commit 211fbda with the ``hubli_scc:slack`` row
of ``signoff/pending`` (run 28's setup miss) taken out, ``build/scc_tile21``
being tile run 21. **SIGNOFF PASS hubli_scc: 29 passed** (not applicable:
frozen, antenna, rebuilt, faults, record; ``runs/hubli_scc_signoff_29.txt``,
also ``runs/hubli_scc_signoff.txt``; ``runs/signoff.csv`` rewritten by
``--record``). Setup +2.882 ps, hold +1.496 ps, cell area 3,843.96 um2,
wire 442,350 um, power 118.4 mW, 36,604 timed endpoints. The sign-off
took 1,132 s, beside the scan check. Mutant 102 is the
top's known survivor (``runs/xmask_reset_proof.rst``); the bars were met.

Worst slack of sign-off's timing (``timing/MODE/CORNER/sta.tsv``, the
least slack over its rows; no row below zero):

=====  ======  ======================================  ======================================
mode   corner  setup                                   hold
=====  ======  ======================================  ======================================
func   SS      +2.9 ps, ``u_tile3/chain_so[479]``      +9.9 ps, ``u_tile5/chain_so[14]``
func   TT      +105.4 ps                               +4.9 ps, ``u_tile6/chain_so[381]``
func   FF      +159.3 ps                               +1.5 ps, ``u_tile4/chain_so[2]``
shift  SS      +913.8 ps                               +3.5 ps, ``ahb_hrdata[5]``
shift  TT      +944.8 ps                               +5.3 ps, ``u_tile6/chain_so[381]``
shift  FF      +958.3 ps                               +1.7 ps, ``u_tile4/chain_so[2]``
=====  ======  ======================================  ======================================

Against run 28: setup at SS from -4.99 ps on ten inputs to +2.88 ps, the
worst input now ``u_tile3/chain_so[479]`` (+2.88 ps) and
``u_tile7/chain_so[479]`` (+3.01 ps), both on the fastest pad; hold at FF
from +0.77 to +1.50 ps in func and from +0.9 to +1.7 ps in shift. Shift
hold is timed there over every register that the shift clock reaches,
since sign-off's Liberty passes the clock through the gates.

``signoff run ... --release`` on the same inputs, first with no tile run
beside the top's output folder (``build/signoff29_rel_a/hubli_scc``):
SIGNOFF FAIL, 28 passed, failed ``levels`` (no run of the tile judged its
GDS) and ``record`` (power 17.2 mW without the tiles' own power against
the recorded 118.39 mW), as run 27's first release run did. Run again
from the working tree at commit c34402e with tile run 21's sign-off
(``build/signoff28b/scc_tile``) linked beside it (``--out
build/signoff29_rel/hubli_scc``): **SIGNOFF PASS hubli_scc: 30 passed**
(not applicable: frozen, antenna, rebuilt, faults), its record compared
with ``runs/signoff.csv`` on 19 items (``runs/hubli_scc_release_signoff.txt``).

Hand-off views
--------------

``make -j3 views-top VIEWS_OUT=build/views_t29 TOP_BUILD=build/hubli_scc29
TILE_BUILD=build/scc_tile21``: every view of the top (GDS, LEF, netlist,
SPEF, Liberty and SDC at SS, TT and FF, and the clock reports); the 8,894
input checks at each corner agree with the model within 0.000 ps; the
abstract adds 8,928 pins' own shapes to their pins and blocks 1,836 other
shapes in the pin strips (run 27: 1,807). The tile's Liberty views that
the same command wrote are byte for byte those of the tile flow
(``build/scc_tile21/views``).

Timing excerpts
---------------

``make timing-excerpts EXCERPT_TOP_SIGNOFF=build/signoff29/hubli_scc
EXCERPT_TILE_SIGNOFF=build/signoff28b/scc_tile
EXCERPT_TILE_VIEWS=build/scc_tile21/views`` wrote the top's files in
``runs/timing`` from run 29; the tile's files it wrote again differed in
their first line alone and were left as they were. The project's own
sessions read no failing endpoint at the top: func setup at SS +4.1 ps,
func hold at FF +2.0 ps, shift hold at FF +5.0 ps and at SS +3.5 ps
(``runs/timing_summary.rst``).

Hierarchy run 19
----------------

.. code-block:: text

   make scan-check-top SCAN_TOP_DB=build/hubli_scc29/final.odb SCAN_TILE_NETLIST=build/scc_tile21/final.v
   make vt-mix HIER_TILE_DB=build/scc_tile21/final.odb HIER_TOP_DB=build/hubli_scc29/final.odb
   make -k -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile21/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile21/3_floorplan.odb HIER_TOP_DB=build/hubli_scc29/final.odb \
       HIER_SIGNOFF_OUT=build/signoff29 HIER_BUILD=build/hier29 HIER_IR_PNG=/tmp/ir29

with ``build/signoff29/scc_tile`` a link to the sign-off of tile run 21.

* Scan shift: PASS, 73 chains of 62 to 563 flops (1 on ``fab_clk``, 72 on
  ``mem_clk``), 34,849 flops, 34,849 scan enables and 2,743 clock gate
  enables on ``scan_en`` (441 s).
* Vt mix: PASS; the top's own 23,593 cells hold 2,501 SLVT (10.60%, the
  ``chain_so`` port buffers of the pad ladder; run 28: 2,669) and 1,669
  LVT; 1.19% SLVT of 210,025 cells with the eight tiles.
* Skew: PASS; 77.8 ps at SS and 55.1 ps at FF over 34,787 ``mem_clk``
  registers (the same over 34,849 in shift), ``fab_clk`` 2.2 ps at SS and
  2.9 ps at FF.
* Flat timing: FAIL in func at SS and FF and in shift at FF. Setup at SS
  -1.7 ps on ``chain_so_7[479]`` into ``u_tile7``'s
  ``u_compactor.capture[479]`` and -0.2 ps on ``chain_so_3[479]`` into
  ``u_tile3``'s (every other tile +0.9 ps or more; run 28: -9.7 ps);
  sign-off reads the same two inputs at +3.0 and +2.9 ps, both on the
  fastest pad, which stages 8_13 and 8_14 left short for no pair meeting
  them. Hold at FF -6.4 ps in func and in shift, on paths from tile
  registers into the top's response merge: ``u_tile4/resp_data[12]`` into
  ``u_resp_merge.column_data[140]`` -6.4 ps, ``u_tile0/resp_data[19]`` into
  ``column_data[19]`` -4.8 ps and ``u_tile4/resp_data[17]`` into
  ``column_data[145]`` -4.8 ps (the report lists three paths a group; the
  per-tile items fail on ``u_tile4`` and ``u_tile0`` only). Sign-off reads
  these three at +5.0, +5.9 and +6.4 ps, 10.7 to 11.4 ps better. The cause
  is the tile views' clock-to-output arcs: ``write_timing_model`` gives
  each tile output one arc at the tile's latest plain arrival, which the
  top then derates early for hold, where flat timing takes the tile's
  earliest derated arrival (``doc/tile_budgets.rst``, Clock-to-output
  arcs; ``make tile-view-spread``, ``runs/view_spread_21.txt``: at FF the
  arc stands up to 12.6 ps after that arrival). Shift at SS meets (hold
  +3.5 ps).
* IR maps: FAIL on one item, as on run 28. The top's own cells reach
  1.805% on VSS at ``clkbuf_0_mem_clk`` (209.0, 75.1 um) against 1.8%, and
  1.554% on VDD (``wire19913``); the top's own cells draw 16.5 mW. Every
  tile instance passes: the top's share 0.727 to 1.522%, the tiles' own
  0.424% VDD and 0.538% VSS, every sum at 1.25 times within 2.218%. The
  buffer is one of a row of clock buffers and clock delay cells at y = 75.06
  um, about 27 um from the nearest VSS feed of the bump array; at 1.25
  times the power it reads 2.26%, within the 3% total, so the miss is
  against the project's split of the total into 1.8% for the top and 0.6%
  for the tile. The row, the distance and the 1.25-times figure were
read on run 28's database by hand, not by a committed script; the buffer
and its neighbours stand at the same places in run 29, whose later stages
did not move them. Sign-off's own IR check passes.

Open
----

* Flat timing across the hierarchy fails: -1.7 ps of setup at SS on two
  ``chain_so`` inputs on the fastest pad, and -6.4 ps of hold at FF on
  ``resp_data`` paths out of ``u_tile4`` and ``u_tile0``, which the tile
  views' clock-to-output arcs read about 11 ps better than flat timing.
  A covering early derate on the tile's cells in the top's SDC (0.886 at
  FF, 0.863 at SS, measured on run 28's sign-off inputs by a trial
  session, not a committed script) and a hold repair of those paths would mend the second; that is
  a change of the top's constraints and a new top run, not made here.
* The IR maps fail on the top's own cells at ``clkbuf_0_mem_clk``
  (1.805% on VSS against the project's 1.8%), as on run 28; not mended.
* The shift SDCs pick the port delays' reference register with
  ``scan_en`` held (README, Open items, Hold in shift); unchanged.
