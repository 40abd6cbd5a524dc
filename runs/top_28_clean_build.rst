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
===============================================  ==========================  ==========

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
to -1.2 ps, hold +1.9 ps) and routed to no marker (442.3 mm). Stage 8_7
(chain track) was running when the session that made this record ended,
and its run stopped with it; stages 8_7 to 8_14, final, GDS, the top's
sign-off and the hierarchy checks on run 28 have not run.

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

Continuing the run
------------------

The clone at ``/var/cache/hubli_rel/repo`` (commit 1086eec) holds every
stage's database in its ``build/``; each stage reruns only when its inputs'
content changes. The commits after 1086eec change no input of a top
stage. Where that
folder is still on the machine, ``git pull`` in the clone and ``make -j3
top-final`` there go on from the last finished stage; where it is not,
``make signoff`` from a clean checkout builds everything again (the tile in
about 36 minutes, the top to stage 8_6 in about four hours here). The
top's sign-off then runs from the working tree with ``-D top_build`` on the
clone's ``build/hubli_scc`` and ``-D tile_views``, ``-D tile_gds`` on its
``build/scc_tile``.

Open
----

* The top's stages from 8_7 on (chain track, slew, three chain balances,
  the pairs, the two balances to flat timing, final, GDS), the top's
  sign-off and the hierarchy checks on run 28 have not run. Figures of the
  stages up to 8_6 are each stage's own view, not sign-off's.
* Run 27, the signed-off top, was built with the stage that held
  ``scan_en``; it is not what HEAD's flow builds.
