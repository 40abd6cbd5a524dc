Run 28: both levels from a clean checkout, shift hold repair on every register the shift clock reaches
======================================================================================================

Why
---

Up to run 27 the top's shift hold stage (``flow/hubli_scc/shift_hold.tcl``,
stage 7_3) and the optional shift ECO (``eco_shift.tcl``, stage 8_3) read
``constraints/hubli_scc_shift.sdc``, which holds ``scan_en`` at 1, and
repaired hold with ``scan_en`` still held. OpenSTA passes no clock through
the kit's ICG whose SE pin is held at 1, so every register behind one of
the top's 15 clock gates (the 13 FIFO entries, R6 and S1: 3,840 registers)
had no hold check there, and a shift hold miss on a scan hop into or out of
them was never repaired by the flow. Commit 4703018 frees ``scan_en`` after
the SDC is read in both stages (``flow/hubli_scc/shift_scan_en.tcl``); the
stage reports the register data pins timed with ``scan_en`` held and free
and the worst hold over those that only the free ``scan_en`` times, before
and after its repair, and fails where freeing it times no further register
(``make shift-gate-check``: a gated and an ungated two-flop netlist, the
second refused).

Run
---

A fresh ``git clone`` with ``build/`` linked to an empty folder
(``/var/cache/hubli_rel``), every stage at its make file's pinned thread
count, ``make -j3``:

===============================================  ==========================  ==========
step                                             commit                      finished
===============================================  ==========================  ==========
start (tile synthesis)                           4703018                     19:52
tile to GDS and its three views (tile run 21)    4703018                     20:29
top: first start, stopped before its first stage 4703018                     20:29
top floorplan to stage 7_3 (shift hold)          1086eec                     21:09
top detailed route, no marker after 8 passes     1086eec                     22:13
top ECO (8_2)                                    1086eec                     22:54
top slew stage (8_4)                             1086eec                     23:34
top last ECO stage (8_5)                         1086eec                     00:10
top chain balance (8_6)                          1086eec                     00:42
top chain track (8_7), continued after a stop    6fe2f5c                     02:07
top slew (8_8), chain balances 8_9 and 8_10      6fe2f5c                     03:17
top chain pairs (8_11), chain balance 8_12       6fe2f5c                     04:32
top balances to flat timing (8_13, 8_14)         6fe2f5c                     05:51
top final database and GDS                       6fe2f5c                     05:51
===============================================  ==========================  ==========

The session that started the run stopped during stage 8_7, and every run
stopped with it. The next session pulled commit 6fe2f5c into the clone,
which changes no input of a top stage (the stamps agreed), and ``make -j3
top-final`` went on from stage 8_7 at 01:27; stage 8_7's parasitics had
been written before the stop and were not made again.

The detailed route reached no marker on its eighth pass (442.0 mm of
wire, 65 minutes on eight threads). The ECO read -54.5 ps of setup and
-7.5 ps of hold on the routed wires; it trimmed the tiles' clock branches,
padded 2,711 ``chain_so`` port buffers (32 inputs still short), repaired
slew, hold and setup, and in its own view after repair read -3.4 ps of
setup and -30.2 ps of hold, both left to the stages after it. It rerouted
5,583 nets and left 3 router markers at its seven-pass bound. The slew stage changed no cell, routed
the 4 nets with markers again and left 1 marker (442.3 mm). The last ECO
stage read -31.6 ps of setup and -33.3 ps of hold on the slew stage's
wires, padded 163 port buffers for 190 endpoints short of hold, and in its
own view after repair read -3.3 ps of setup and +1.6 ps of hold; it routed
381 nets again without a pass bound to no marker (442.3 mm). The chain
balance stage (8_6) found 30 ``chain_so`` endpoints short, gave 24 of their
port buffers a master that meets both, left 6 short (its view: setup -3.6
to -1.2 ps, hold +1.9 ps) and routed to no marker (442.3 mm).

The first start of the top stopped at once: make had no rule for the
router's marker reports (``8_route_drc.rpt``, ``8_2_eco_drc.rpt``) or for
the tile's ``final.v`` and ``final.spef``, which the ECO stages and the
flat sessions of stages 8_13 and 8_14 take as prerequisites and which each
stage writes beside its database. Every earlier top was built in a tree
where they already existed. Commit 1086eec gives each a rule on its
stage's database that stops the build if the stage did not write it; the
top then started from its floorplan. Commits 1a9d52b and 1086eec change
documents and make files only, and the tile's stages did not run again.

Tile run 21
-----------

``signoff run signoff/scc_tile.toml -D tile_build=build/scc_tile21
--record --out build/signoff28/scc_tile`` (``build/scc_tile21`` the clean
build's tile): **SIGNOFF PASS, 27 passed**. Its 14 figures are tile run
20's to the last digit (``runs/signoff.csv`` unchanged by ``--record``):
setup +0.491 ps, hold +1.208 ps, 20,324 synthesized cells, 138,539 um of
wire. The timing excerpts in ``func`` are identical to tile run 20's. Mutant
92 (``u_mode_regs.mode_copy`` stuck at 1) stayed a survivor in this run,
where the same draw set it aside as a change seen only with a clock gate's
test pin high in the CI run of the same commit; the sign-off command's help
says that this analysis may not finish on a large design, and this run
shared the machine with the top's placement. The bars were met (2 of 2
items). The same command on commit 8439987, whose tile shift SDC differs
in a comment (``--out build/signoff28b/scc_tile``), gave SIGNOFF PASS with
27 passed and the same figures, and set mutant 92 aside as the CI run did;
``runs/scc_tile_signoff.txt`` is that run's output. ``make scan-check`` on
tile run 21: PASS, 8 chains of 467 to 472 flops, 3,771 flops (44 s).

Shift hold at global route
--------------------------

``flow/hubli_scc/shift_hold_report.tcl`` (commit 1c4e3d2) reads a database
on its global routes as stage 7_3 does, finds the registers behind the
clock gates by structure, and reports the worst shift hold with ``scan_en``
held and free. It ran on run 28's stage 7_2 database, on the stage 7_3
database of commit 4703018, and on the stage 7_3 database that the stage as
it was at commit 1ade545 (``scan_en`` held) wrote from the same 7_2
database into a folder of its own:

========================================  ===============  ===============  ===============
                                          7_2 (before      7_3 at 1ade545   7_3 at 4703018
                                          any repair)      (held)           (free)
========================================  ===============  ===============  ===============
clock gates / registers behind them       15 / 3,840       15 / 3,840       15 / 3,840
their D and SI pins timed, scan_en held   0 and 0          0 and 0          0 and 0
their D and SI pins timed, scan_en free   3,840 and 3,840  3,840 and 3,840  3,840 and 3,840
worst hold, their SI pins (scan hops in)  +11.0 ps         +11.0 ps         +11.0 ps
worst hold, their D pins                  +10.1 ps         +10.1 ps         +10.1 ps
worst hold over the pins that only the    +9.9 ps          +9.9 ps          +10.1 ps
free scan_en times (hops out included)
worst shift hold, all endpoints           -42.4 ps         -6.5 ps          -6.5 ps
hold buffers inserted by the stage                         8                10
========================================  ===============  ===============  ===============

The stage's own log (commit 4703018):

.. code-block:: text

   shift hold: before repair: 5856 of 18491 register data pins have a hold check with scan_en held, 13808 with scan_en free
   shift hold: before repair: worst hold over the 7952 data pins that only the free scan_en times: 9.9 ps at u_resp_merge.expect_word[10]$_SDFF_PN0_/SI
   shift hold: after repair: worst hold over the 7952 data pins that only the free scan_en times: 10.1 ps at u_resp_merge.resp_data_inverted[37]$_DFF_P_/D

The repair now reaches the gated registers and the hops out of them: the
hop into ``u_resp_merge.expect_word[10]`` from the FIFO entry
``u_resp_merge.fifo_word_inverted[1530]``, at +9.9 ps
within the stage's 10 ps margin, got a hold buffer, which the stage held to
``scan_en`` did not see. On this placement no gated register misses shift
hold at global route with either stage. The worst after repair, -6.5 ps,
is on ``chain_so`` inputs, which the stage leaves to the chain balance
stages. The 18,491 data pins include the tiles' timed input pins; of the
4,683 that neither session times, 4,681 are the scan flops' SE pins, which
the shift SDC does not constrain, and 2 are D pins with no timed path into
them (a count on the 7_2 database with ``scan_en`` free, by hand).

Port delays' reference register in shift
----------------------------------------

The shift SDC picks the register that the port delays count from
(``at_mean_arrival``) as it is read, with ``scan_en`` held, so over the
ungated registers only; sign-off's Liberty passes the clock through the
gates and picks it over every register. On run 28's stage 7_3 database the
held choice is ``scan_pipe_scan_out_3``; with the case analysis moved after
the port delays (a trial copy of the SDC, not committed) it is
``u_resp_merge.resp_data_inverted[94]``, and input ports read 2.0 ps more
shift hold at FF and 10.9 ps more at SS (``scan_in[0]``, ``stim_valid``,
``stim_data[0]``), the worst ``chain_so`` input -4.5 ps against -6.5 ps. The
stage's repair of the port paths is therefore conservative by about 2 ps at
FF. On the tile the same choice moves the ``chain_so`` capture paths by
4.6 ps the other way (``runs/timing_summary.rst``). The SDCs were left as
they are: with the case analysis after the port delays, a session that
keeps ``scan_en`` held loses every port's delay when the reference is a
gated register (OpenSTA reports "No paths found" from the tile's
``stim_valid`` and ``scan_in[0]`` in such a session).

Stages 8_7 to 8_14
------------------

Each figure is the stage's own view (the flow's parasitics, the tile's
views), as its log prints it.

* 8_7, chain track: before, setup -1.3 ps and hold +2.0 ps. The trim of
  the tiles' clock delay chains (32 buffers changed) moved ``u_tile2``'s
  worst ``chain_so`` setup from -1.3 to -3.9 ps (hold +3.1 to +7.6 ps)
  and ``u_tile6``'s from +0.3 to -1.5 ps, and raised every tile's value;
  after the trim and the pads (6 of 9 short inputs met): setup -2.7 ps,
  hold +3.6 ps. 571 + 60 nets routed again to no marker.
* 8_8, slew: no cell changed; setup -3.6 ps, hold +4.1 ps.
* 8_9, chain balance: 16 short, 13 met, 3 left (``u_tile2/chain_so[479]``,
  ``u_tile6/chain_so[479]``, ``u_tile2/chain_so[505]``); no marker.
* 8_10, chain balance: 77 short, 67 met, 10 left; setup -5.3 ps, hold
  +3.0 ps; no marker.
* 8_11, chain pairs: the 3 short inputs each already on the fastest pad
  (``BUFx6f_ASAP7_75t_SL``), no pair meets them (-3.48, -2.38, -0.91 ps);
  setup -1.8 ps, hold +3.9 ps after its reroute; no marker.
* 8_12, chain balance: the same 3 left; setup -3.5 ps, hold +3.9 ps.
* 8_13, balance to flat timing: the flat sessions on 8_12's wires read
  setup -9.95 ps at SS (658 inputs below zero, worst
  ``chain_so_2[479]``), hold +4.11 ps at FF in func and +10.66 ps in
  shift; the gaps (view less flat) are 2.13 to 6.51 ps of setup (run 27:
  0.79 to 3.54 ps). 720 short, 697 met, 23 left for pairs, none paired;
  17 still short, 2 of them in the stage's own view alone; setup -2.1 ps,
  hold +2.1 ps. 7,487 + 1,394 nets routed again to no marker.
* 8_14, balance to flat timing: flat setup -9.70 ps at SS (22 inputs below
  zero), hold +1.11 ps at FF in func, +8.31 ps in shift; 25 short, 2 met,
  23 left, 3 of them short in its own view; setup -3.6 ps, hold +1.8 ps;
  no marker (442.3 mm).
* Final: 85,457 instances; GDS with 171 cells. Picture:
  ``runs/top_28_routed.png``.

Sign-off of run 28
------------------

.. code-block:: text

   ln -s /var/cache/hubli_rel/build/hubli_scc build/hubli_scc28
   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc28 \
       -D tile_views=build/scc_tile21/views -D tile_gds=build/scc_tile21/final.gds \
       --record --out build/signoff28/hubli_scc

from the working tree at commit 12a4b3e, ``build/scc_tile21`` being the
clean clone's tile (tile run 21). **SIGNOFF FAIL hubli_scc: 28
passed; failed: slack** (``runs/hubli_scc_signoff_28.txt``;
``runs/signoff.csv`` rewritten by ``--record``). Routing, DRC, LVS, IR,
grid, electrical, clocks, crossings, SDC, exceptions, bench, coverage,
gate-level simulation, equivalence and mutants pass. Cell area 3,844.7
um2, wire 442,327 um, power 118.4 mW, 36,604 timed endpoints.

The run had the committed ``signoff/pending`` of that commit (the flat
timing row alone); the setup miss, flat timing and IR maps of run 28 are
rows of it since.

Worst slack of sign-off's timing (``timing/MODE/CORNER/sta.tsv``):

=====  ======  ====================================  ====================================
mode   corner  setup                                 hold
=====  ======  ====================================  ====================================
func   SS      -5.0 ps, ``u_tile2/chain_so[479]``    +18.8 ps
func   TT      +100.8 ps                             +10.6 ps
func   FF      +154.0 ps                             +0.8 ps, ``u_tile4/chain_so[1]``
shift  SS      +913.8 ps                             +3.5 ps, ``ahb_hrdata[5]``
shift  TT      +944.8 ps                             +10.8 ps
shift  FF      +958.3 ps                             +0.9 ps, ``u_tile4/chain_so[1]``
=====  ======  ====================================  ====================================

Ten ``chain_so`` inputs miss setup at SS in func, 14.8 ps in all:
``u_tile2/chain_so[479]`` -4.99, ``u_tile6/chain_so[479]`` -3.89,
``u_tile2/chain_so[505]`` -2.43, ``u_tile6/chain_so[505]`` -1.27,
``u_tile2/chain_so[492]`` -0.79, ``u_tile2/chain_so[463]`` -0.73,
``u_tile2/chain_so[486]`` -0.49, ``u_tile7/chain_so[479]`` -0.16,
``u_tile6/chain_so[486]`` -0.04 and ``u_tile6/chain_so[492]`` -0.03 ps.
Hold meets in both modes at every corner, shift included, over every
register that the shift clock reaches (sign-off's Liberty passes the clock
through the gates); run 27 read +0.3 ps of shift hold at FF.

Cause of the setup miss
-----------------------

The misses sit on ``u_tile2`` and ``u_tile6``, and stage 8_7 made them:
its trim took ``u_tile2``'s worst ``chain_so`` setup from -1.3 to -3.9 ps
and ``u_tile6``'s from +0.3 to -1.5 ps in its own view, while it reported
each tile's value as risen (``u_tile2`` 4.3 to 6.5). The stage values a
tile by its worst input and counts an input whose port buffer is not yet
the fastest (or, for hold, the slowest) pad at the centre of its window,
``(setup + 2.1 hold) / 3.1``, since the pads can still share the window
out (``flow/hubli_scc/chain_track.tcl``, ``tile_value``). It takes the
fastest and slowest pads as the first and last masters of the ladder
(``pad_ladder`` in ``chain_pad.tcl``). Since commit 6c01e50 the ladder
lists each drive in LVT, RVT and SLVT, so its first master is
``BUFx6f_ASAP7_75t_L`` and its last ``HB4xp67_ASAP7_75t_SL``, where the
fastest pad is ``BUFx6f_ASAP7_75t_SL`` and the slowest
``HB4xp67_ASAP7_75t_R``. The three worst inputs already had
``BUFx6f_ASAP7_75t_SL`` at stage 8_6 (read from the 8_6, 8_7 and final
databases), so the stage counted them at the centre of a window that no
pad could reach, and traded their setup for hold. Run 27 did not meet
this: its chain track stage ran before SLVT joined the ladder (run 26c).

Two trials, each writing nothing:

* On 8_13's database with 8_14's parasitics, ``u_tile2`` and ``u_tile6``'s
  delay chains set back to their 8_6 masters (six cells), the flow's view
  reads ``u_tile2`` setup -3.55 to -0.97 ps (hold +5.60 to +1.12 ps) and
  ``u_tile6`` -2.45 to -0.65 ps (hold +6.41 to +3.95 ps).
* Stage 8_7 with ``TRACK_TRIAL=1`` on run 28's 8_6 database, with the
  fastest and slowest pads named (``BUFx6f_ASAP7_75t_SL``,
  ``HB4xp67_ASAP7_75t_R``), four threads: ``u_tile2``'s worst setup goes
  from -1.3 to +6.4 ps (hold +2.1 ps after the stage's 2 ps margin),
  ``u_tile6``'s from +0.3 to +11.6 ps; 30 delay buffers changed, 66 pads
  changed, all 66 met; after the trim and pads setup +2.1 ps and hold
  +2.0 ps, TNS 0 (run 28's stage: -2.7 ps and +3.6 ps).

Commit f61664f names the two pads in the stage. Run 29 takes run 28's
database up to stage 8_6 and makes stage 8_7 and every stage after it
again with that commit (the clone's ``build/``, ``make -j3 top-final``,
from 06:29); run 28's own build was copied aside first
(``/var/cache/hubli_rel/hubli_scc28``, which ``build/hubli_scc28`` links
to).

Hierarchy run 18
----------------

.. code-block:: text

   make scan-check-top SCAN_TOP_DB=build/hubli_scc28/final.odb SCAN_TILE_NETLIST=build/scc_tile21/final.v
   make vt-mix HIER_TILE_DB=build/scc_tile21/final.odb HIER_TOP_DB=build/hubli_scc28/final.odb
   make -k -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile21/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile21/3_floorplan.odb HIER_TOP_DB=build/hubli_scc28/final.odb \
       HIER_SIGNOFF_OUT=build/signoff28 HIER_BUILD=build/hier28 HIER_IR_PNG=/tmp/ir28

with ``build/signoff28/scc_tile`` the sign-off of tile run 21.

* Scan shift: PASS, 73 chains of 62 to 563 flops (1 on ``fab_clk``, 72 on
  ``mem_clk``), 34,849 flops (535 s).
* Vt mix: PASS; the top's own 23,593 cells hold 2,669 SLVT (11.31%, the
  ``chain_so`` port buffers of the pad ladder; run 27: 430) and 1,501 LVT;
  1.27% SLVT of 210,025 cells with the eight tiles.
* Skew: PASS; 84.8 ps at SS and 61.0 ps at FF over 34,787 ``mem_clk``
  registers (the same in shift over 34,849), ``fab_clk`` 2.2 ps at SS.
* Flat timing: FAIL in func at SS and FF and in shift at FF. Setup at SS
  -9.7 ps (``chain_so_2[479]`` into ``u_tile2``'s
  ``u_compactor.capture[479]``; 22 inputs below zero at stage 8_14's flat
  session). Hold at FF -6.5 ps in func and in shift on three paths from
  tile registers into the top's response merge:
  ``u_tile4/resp_data[12]`` into ``u_resp_merge.column_data[140]`` -6.5
  ps, ``u_tile0/resp_data[19]`` into ``column_data[19]`` -3.0 ps,
  ``u_tile1/resp_data[2]`` into ``column_data[34]`` -0.6 ps, where
  sign-off on the views meets hold (+0.8 ps at worst). The ``chain_so``
  inputs meet hold (+1.1 ps at worst, ``chain_so_4``). Shift at SS meets
  (hold +3.5 ps). Sign-off reads the same three paths at +4.9, +7.7 and
  +10.7 ps at FF in func (``timing/func/FF/sta.tsv``), so flat timing reads
  them 10.7 to 11.4 ps worse than the tile's views do. The ``resp_data``
  misses were not traced further; each runs from
  the tile's ``resp_data`` flop through the tile's port buffer to the top
  flop, with the tile's clock through its delay chain (``u_tile4``'s
  trimmed in 8_7) and the top flop's through nine ``clock_delay`` cells.
* IR maps: FAIL on one item. The top's own cells reach 1.805% on VSS at
  ``clkbuf_0_mem_clk`` (209.0, 75.1 um), over the 1.8% limit (run 27:
  1.671% at the same buffer), and 1.552% on VDD (``wire19913``); the top's
  own cells draw 16.5 mW. Every tile instance passes: the top's share 0.727
  to 1.522%, the tiles' own 0.424% VDD and 0.538% VSS, every sum at 1.25
  times within 2.219%. Why the root buffer's drop rose by 0.13 points was
  not traced; the top's own cells hold 2,669 SLVT port buffers against
  run 27's 430. Sign-off's own IR check passes.

Continuing the run
------------------

Run 29 finished and gives SIGNOFF PASS: ``runs/top_29_chain_track.rst``.
The rest of this section is as it was written before it ran.

When the session that made this record stopped, run 29's stage 8_7 had
repeated the trial's trim and pads to the figure (setup +2.1 ps, hold
+2.0 ps after its hold repair, eight threads) and was in its detailed
route; the stop ends the run. Run 29 goes on in the clone (``/var/cache/hubli_rel/run_top3.sh``,
``make -j3 top-final`` at commit f61664f): stage 8_7 and every stage after
it are made again, since ``chain_track.tcl`` is an input of 8_7. Where the
folder is still on the machine, ``git pull`` in the clone and the same
command go on from the last finished stage; where it is not, ``make
signoff`` from a clean checkout builds everything again (the tile in about
36 minutes, the top in about eight and a half hours here). Run 28's own
build is kept at ``/var/cache/hubli_rel/hubli_scc28``. The top's sign-off
then runs from the working tree with ``-D top_build`` on the clone's
``build/hubli_scc`` and ``-D tile_views``, ``-D tile_gds`` on its
``build/scc_tile``, and the hierarchy checks as above.

Open
----

* Run 28 gives SIGNOFF FAIL on setup (ten ``chain_so`` inputs, -4.99 ps
  at worst) and fails flat timing (setup -9.7 ps, hold -6.5 ps on three
  ``resp_data`` paths). The chain track stage's pad ends are mended in
  f61664f and shown in a trial of that stage alone; run 29, which makes
  stages 8_7 to final again with it, has not finished, and whether it
  signs off is not known.
* The IR maps fail on the top's own cells, 1.805% on VSS at
  ``clkbuf_0_mem_clk`` against 1.8% (hierarchy run 18); not traced.
* The flat hold misses on ``resp_data`` were not traced.
* Run 27, the signed-off top, was built with the stage that held
  ``scan_en`` and with a chain track stage from before SLVT joined the
  ladder; it is not what HEAD's flow builds.
