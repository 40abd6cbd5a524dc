Top runs 26e to 26g: SLVT pads and pairs on the chain_so inputs
===============================================================

Runs 26e, 26f and 26g carry top run 26d's routed database through three
new stages, each a commit of its own, and the final database and GDS.
None places or routes the top again; run 26d's record
(``runs/top_26c_track.rst``) holds everything before.

==========  ========================================  ===========================================
run         stage added (commit)                      input
==========  ========================================  ===========================================
26e         third balance, SLVT on the pad ladder     run 26d's ``8_9_chain_balance.odb``
            (``8_10``, 6c01e50)
26f         pair stage (``8_11``, 0b5cdc6)            run 26e's ``8_10_chain_balance.odb``
26g         fourth balance (``8_12``, see below)      run 26f's ``8_11_chain_pair.odb`` with the
                                                      supply rules stated (``supply_restate.tcl``)
==========  ========================================  ===========================================

The window of each input on run 26d
-----------------------------------

Sign-off of run 26d left 52 ``chain_so`` inputs short of setup at SS and
24 (func) and 36 (shift) short of hold at FF. To see which of them a pad
could still centre, each of the 4,096 ``chain_so`` tile pins was timed with
OpenSTA on sign-off run 26d2's own session inputs (the libraries, database,
parasitics and SDC that its ``timing/MODE/CORNER/sta.tcl`` names), by
``report_checks -format end`` in func at SS (setup) and in func and shift at
FF (hold). The readings equal sign-off's (worst setup -4.40 ps, TNS
-62.72 ps). This reading is not a committed script.

* 86 inputs miss, in u_tile7 (36), u_tile3 (25), u_tile6 (13), u_tile2
  (11) and u_tile0 (1).
* Their window, setup at SS plus 2.2 times the smaller hold at FF, is below
  zero on 7 of them only: ``u_tile7/chain_so[15]`` (-3.2 ps) and ``[7]``,
  ``u_tile3/chain_so[1]``, ``[15]``, ``[9]``, ``[6]`` and ``[11]``, each
  behind an HB2xp67 pad in RVT. The other 79 have windows of +2.3 ps or
  more: one pad master between those of the ladder would centre them.
* Hold in shift reads 0.33 to 0.34 ps below hold in func on every input.

What a pad adds to the window
-----------------------------

With the derates a pad's delay d counts into the window as
2.09 d(FF) - 1.05 d(SS). ``scripts/vt_ratio.py`` reads the kit's tables at
10 ps of input slew and each table's second load point:

===========  =================  ===================  =====================
master       RVT SS / FF (ps)   LVT SS / FF (ps)     SLVT SS / FF (ps)
===========  =================  ===================  =====================
BUFx2        32.8 / 17.0        25.5 / 14.3          21.2 / 12.7
BUFx4        44.1 / 22.6        34.1 / 19.2          28.5 / 17.2
HB1xp67      29.4 / 15.1        22.7 / 12.7          18.8 / 11.1
HB2xp67      46.5 / 22.9        35.1 / 19.1          28.6 / 16.8
HB3xp67      65.9 / 31.7        49.2 / 26.2          39.9 / 23.0
===========  =================  ===================  =====================

A ps of FF delay adds -0.11 to +0.13 ps to the window in RVT, +0.10 to
+0.29 ps in LVT and +0.26 to +0.40 ps in SLVT. HB3xp67 in SLVT gives the
hold of HB2xp67 in RVT for about 7 ps less delay at SS. The ladder of
``chain_pad.tcl`` gained SLVT in every size; the rest of the top keeps SLVT
on its dont-use list, and the final stage fills with SLVT fillers beside
SLVT cells.

Trials on run 26d's final database with sign-off's parasitics (flow's view,
func, no reroute) chose the pads for each hold margin:

======  ==========  =======  =========  ===============  ==============
margin  short       changed  met both   setup after      hold after
(ps)    endpoints                       (ps)             (ps)
======  ==========  =======  =========  ===============  ==============
2       209         196      175        -2.3             -0.1
1       127         118      109        -0.8             -0.5
0.8     115         107      100        -0.5             -0.5
0.6     99          93       87         -0.5             -0.5
======  ==========  =======  =========  ===============  ==============

In that view hold at FF read -3.3 ps before any change, against sign-off's
-3.0 ps in func and -3.4 ps in shift. The stage takes 0.6 ps
(``BALANCE_MARGIN``); the earlier balances keep 2 ps, since a later stage
reroutes after them.

Run 26e: the third balance
--------------------------

.. code-block:: text

   make -o build/hubli_scc26e/8_9_chain_balance.odb build/hubli_scc26e/final.gds \
       TOP_BUILD=build/hubli_scc26e TOP_NETLIST=build/hubli_scc26e/synth.v \
       TOP_TILE_VIEWS=build/tile20_views5 TOP_TILE_GDS=build/tile20_views5/scc_tile.gds

on a copy of run 26d's ``synth.v``, ``8_9_chain_balance.odb`` and its
router report, at commit 6c01e50. The stage's own extraction gave the same
figures as the trial at 0.6 ps: 99 short endpoints, 93 pads changed (83 to
HB3xp67, 6 to HB2xp67, 2 to HB4xp67 and 2 to BUFx6f, all SLVT), 87
meeting both, setup -0.5 ps and hold -0.5 ps after. 93 cells were
legalized, and 1,386 neighbouring and 186 changed nets rerouted to no
marker in 49 min on eight threads (146, 45, 45, 0 violations over its
passes). Its final database was not signed off: the final stage of that
commit left every filler's supply pins on no net (below), and the pair
stage followed at once.

Run 26f: the pair stage
-----------------------

Six inputs stayed short after the third balance because the masters' FF
delays lie a few ps apart (HB2xp67 at about 17 ps and HB3xp67 at about
23 ps in SLVT). ``chain_pair.tcl`` gives an input that no single master
centres a second ladder buffer between its port and its pad, and takes the
pair of masters (the first in LVT or SLVT, the second from the whole
ladder) that centres it, or takes the buffer out again where no pair
scores 0.2 ps better than the one master. The stage ran on run 26e's
routed database with its own extraction:

.. code-block:: text

   chain pair: 14 short endpoints, 1 met by one master, 13 pairs, 0 left short
   worst slack max 0.1 / min 0.6 (flow's view, after)

Each pair was centred at 2.0 to 5.0 ps of setup and 2.3 to 5.3 ps of hold
in the stage's view, where the best single master scored -1.07 to -0.03 ps
(mostly BUFx4 or BUFx5 then HB2xp67 or HB1xp67, in SLVT). 27 cells were
legalized and 257 neighbouring and 41 changed nets rerouted to no marker
(56, 40, 39, 0 violations; 38 min on eight threads, part of it beside a
second copy of the stage that a make in run 26e's folder had started and
that was stopped).

The final stage then stopped with its new check (commit df52c19):
136,132 supply pins on no net. Runs 26c to 26f descend from run 26c's
abstract swap of commit 37f11af, which read the design from DEF and stated
no supply connection rule; the final stage stated the rules itself until
commit dd3ecb8 and since then applies the database's, so ``global_connect``
only warned (ODB-0378). Run 26e's final database has the same fault.
``supply_restate.tcl`` states the rules of ``supply_connect.tcl`` on the
pair database and changes nothing else (29,212 instances with the same
places and masters, 0 then 2 global connection rules); the final stage
then wrote 85,212 instances and the GDS.

Sign-off of run 26f
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc26f \
       -D tile_views=build/tile20_views5 -D tile_gds=build/tile20_views5/scc_tile.gds \
       --record --out build/signoff26f/hubli_scc

Run with the slack row taken out of ``signoff/pending``. Slack fails:
setup at SS -0.33 ps on ``u_tile7/chain_so[15]`` and -0.16 ps on
``u_tile7/chain_so[3]`` (2 of 13,825 endpoints, TNS -0.49 ps), both
paired; hold meets at every corner in both modes. Each of the two had
been paired at about 2.5 ps of setup in the pair stage's view: the timer
keeps no wire on a port's net once a pin on it changes, and the tile's
setup check grew with the transition at its pin (7.6 ps at 22 ps). Every
window is now 2.1 ps or more (the same reading as above on sign-off
run 26f), and the two inputs have 4.5 ps of hold. The worst hold is +0.5 ps at FF
in func and +0.6 ps in shift. Placement, size, structure, grid, design,
macros, crossings, equivalence, parasitics, electrical, corners, bench,
coverage, gate-level simulation, RTL, power, routing (no marker), LVS and
IR pass. The run was then stopped during DRC, to give the machine to run
26g's reroute; DRC, the SDC audit, mutants and the rest were not run on
run 26f, and no ``report.json`` or record was written.

Hierarchy run 15
~~~~~~~~~~~~~~~~

.. code-block:: text

   make -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile20/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb HIER_TOP_DB=build/hubli_scc26f/final.odb \
       HIER_SIGNOFF_OUT=build/signoff26f HIER_BUILD=build/hier26f HIER_IR_PNG=/tmp/ir26f

with the workload SAIF of hierarchy run 13 (the RTL bench's, which no run
since has changed) copied into ``build/hier26f``.

* Flat timing fails in func at SS alone: setup -3.5 ps
  (``chain_so_7[15]`` into ``u_tile7``'s ``capture[15]``; -1.5 to -3.5 ps
  by tile; run 26d: -7.6 ps). Hold meets: +0.3 ps at FF in func
  (``chain_so_3``; run 26d: -2.7 ps), +4.7 ps at SS and +2.9 ps at FF in
  shift. Flat timing reads setup about 3 ps below sign-off's tile views on
  the same input (-3.5 against -0.33 ps).
* Skew passes: 94.7 ps at SS and 61.5 ps at FF (``mem_clk`` over 34,787
  registers), 6.8 ps within ``fab_clk``, and the same for the shift clock.
* IR maps pass: the top's own cells 1.653% VDD at ``clock_feed_2`` and
  1.671% VSS at ``clkbuf_0_mem_clk``, every tile 0.425% VDD and 0.538% VSS
  of its own, every sum at 1.25 times the power within 2.221%.
* ``make vt-mix`` (top run 26f with tile run 20): the top's own cells are
  23,578, of them 3,386 LVT and 112 SLVT (0.48%); 0.05% SLVT over all
  210,010 cells: pass.

Run 26g: a fourth balance on the pairs' route
---------------------------------------------

The pair stage chooses on the wires before it, and sign-off of run 26f
read two of its pairs short of setup. The chain balance stage runs a fourth
time (``BALANCE_STAGE=8_12``, margin 0.6 ps) on the pair stage's own route;
for a paired input it scores the pad first and the buffer before it next
(``pad_port_inputs``).

.. code-block:: text

   make -o build/hubli_scc26g/8_11_chain_pair.odb build/hubli_scc26g/final.gds \
       TOP_BUILD=build/hubli_scc26g TOP_NETLIST=build/hubli_scc26g/synth.v \
       TOP_TILE_VIEWS=build/tile20_views5 TOP_TILE_GDS=build/tile20_views5/scc_tile.gds

on a copy of run 26f's ``synth.v``, ``8_11_chain_pair.odb`` (with the
supply rules stated) and its router report, at commit 22aa727:

.. code-block:: text

   chain balance: before: worst slack max -0.6, min 0.5
   chain balance: 19 short endpoints, 19 driven by a port buffer, 19 buffers changed, 19 met both
   chain balance: after: worst slack max 0.0, min 0.6
   eco: 19 new or resized cells legalized
   eco: 549 nets of new, resized and neighbouring cells to route again
   eco: 38 nets to route again

The reroute reached no marker (65, 32, 32, 0 violations); the final stage
wrote 85,208 instances with every supply pin on its net, and the GDS
holds 170 cells. Picture: ``runs/top_26g_routed.png``.

Sign-off of run 26g
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc26g \
       -D tile_views=build/tile20_views5 -D tile_gds=build/tile20_views5/scc_tile.gds \
       --record --out build/signoff26g/hubli_scc

Run with the committed ``signoff/pending`` (the flat timing row alone):
**SIGNOFF PASS hubli_scc: 29 passed**; not applicable: frozen, antenna,
rebuilt, faults, record. ``runs/hubli_scc_signoff.txt`` is its output.

==========  ===========================================  ==========================================
mode, cnr   worst setup                                  worst hold
==========  ===========================================  ==========================================
func SS     +0.135 ps, ``u_tile7/chain_so[266]``         +4.1 ps, ``u_tile4/chain_so[475]``
func TT     +105.2 ps                                    +3.7 ps
func FF     +157.5 ps                                    +0.543 ps, ``u_tile6/chain_so[0]``
shift SS    +918.4 ps (``fab_rst_n``)                    +4.4 ps
shift FF    +960.0 ps                                    +0.6 ps, ``u_tile6/chain_so[0]``
==========  ===========================================  ==========================================

Port skew of ``mem_clk`` is 18.9 ps at SS, 30.2 ps at TT and 37.7 ps at
FF (at most 50 ps), the clock pin slew 55.1 ps at TT (at most 60 ps).
Routing has no marker; DRC (809 s), LVS, electrical, grid, IR, SDC,
crossings, equivalence, bench, coverage, mutants and gate-level
simulation pass. The margins are thin: the pads were centred on a 0.6 ps
hold margin and a 0 ps setup margin in the flow's view, which agreed with
sign-off within 0.3 ps on these inputs.

The same with ``--release`` in place of ``--record`` (``--out
build/signoff26g_rel/hubli_scc``, the tile's sign-off of run 20 linked
beside it) gives **SIGNOFF PASS hubli_scc: 30 passed**, the record check
comparing 19 figures with ``runs/signoff.csv``
(``runs/hubli_scc_release_signoff.txt``). It is not release 1.0, which
needs ``make signoff`` from a clean checkout (README, Release 1.0).

Hierarchy run 16
~~~~~~~~~~~~~~~~

.. code-block:: text

   make -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile20/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb HIER_TOP_DB=build/hubli_scc26g/final.odb \
       HIER_SIGNOFF_OUT=build/signoff26g HIER_BUILD=build/hier26g HIER_IR_PNG=/tmp/ir26g
   make vt-mix HIER_TILE_DB=build/scc_tile20/final.odb HIER_TOP_DB=build/hubli_scc26g/final.odb

with the same workload SAIF.

* Flat timing fails in func at SS alone: setup -3.1 ps
  (``chain_so_3[325]`` into ``u_tile3``'s ``capture[325]``; -1.6 to
  -3.1 ps by tile). Hold meets: +0.3 ps at FF in func, +4.5 ps at SS and
  +2.9 ps at FF in shift. Flat timing reads these inputs about 3 ps of
  setup below sign-off on the tile's timing views, with hold about the
  same; the pads were centred on sign-off's view. A reading of every
  ``chain_so`` input in both views (OpenSTA by hand: ``report_checks
  -format end`` from the ``chain_so`` ports in flat sessions of
  ``scripts/flat_load.tcl``, and to the tile pins on sign-off run 26g's
  session inputs; not a committed script) gives per input: sign-off's
  setup at SS 0.64 to 3.38 ps above flat timing's (median 3.01 ps), hold
  at FF -1.43 to +1.26 ps off it (median -0.50 ps); 282 inputs short of
  setup in flat timing, none of hold; every input's flat window (setup
  plus 2.2 times hold) 2.7 ps or more. A pad balance held to both views,
  with 0.6 ps of hold margin in sign-off's, would by these readings leave
  two inputs short: ``u_tile7/chain_so[19]`` by 0.97 ps and
  ``u_tile3/chain_so[16]`` by 0.49 ps. It was not run. Where the 3 ps
  between the views comes from was not traced; on ``chain_so_3[325]`` the
  flat path runs through the tile's own hold cells (HB1xp67 and HB4xp67,
  150.5 ps at SS) to a flop behind a clock gate.
* Skew passes: 95.0 ps at SS and 61.5 ps at FF (``mem_clk`` over 34,787
  registers; earliest ``u_stim_split.spine_data_inverted[107]``, latest a
  register of ``u_tile4``), 6.8 ps within ``fab_clk``, and the same for the
  shift clock.
* IR maps pass (table below).
* Vt mix passes: the top's own 23,578 cells hold 3,374 LVT and 128 SLVT
  (0.54%), 117 of them ``chain_so`` pads and 11 pair buffers; 0.06% SLVT
  over all 210,010 cells.

IR maps before and after the fixes, on run 26g
----------------------------------------------

Both sets come from hierarchy run 16's solutions: ``make ir-maps`` on run
26g's final database (the after set) and ``make ir-maps-before`` on a copy
of it with the fixes taken out (the before set), with the same tile
databases, parasitics and workload SAIF, drawn on one scale (blue at 0% to
red at 4.5% of the supply). The pictures are ``runs/ir_before_routed`` and
``runs/ir_after_routed`` (``u_tileK.png``), which held run top-21's sets
before.

.. code-block:: text

   make ir-maps-before HIER_TILE_DB=build/scc_tile20/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb HIER_TOP_DB=build/hubli_scc26g/final.odb \
       HIER_SIGNOFF_OUT=build/signoff26g HIER_BUILD=build/hier26g HIER_IR_BEFORE_PNG=/tmp/ir26g_before

``scripts/ir_before.py`` took out every second M7, M8 and M9 strap of each
net (49, 11 and 42 of each net) with the 3,523, 1,617 and 1,386 VDD vias
and 3,301, 1,666 and 1,428 VSS vias that land on them, and the 1,056 M2 to
M5 VDD vias and 352 patches on the rails of the tile halo edges, and
shortened 352 M5 strap ends; both nets stayed connected. The fixes are
named in ``doc/spec.rst`` (power) and ``runs/ir_before_after.rst``.

Drop in percent of the supply at workload power (the top's share), the
sum of the tile's and the top's worst spots at 1.25 times the power, and
where that sum lies in the top's frame. The tile's own share is the same in
both sets (0.424 to 0.425% VDD, 0.537 to 0.538% VSS, limit 0.6%).

==========  ====  ======  ======  ======  ======  ==============  ==============
instance    rail  top     top     x 1.25  x 1.25  worst spot      worst spot
                  before  after   before  after   before (um)     after (um)
==========  ====  ======  ======  ======  ======  ==============  ==============
u_tile0     VDD   3.328   1.393   4.490   2.094   90.6, 127.9     90.6, 127.9
u_tile0     VSS   2.152   0.878   2.931   1.346   83.6, 95.9      91.6, 92.9
u_tile1     VDD   2.838   1.340   3.835   2.027   214.0, 127.9    215.0, 127.9
u_tile1     VSS   2.814   1.417   3.775   2.067   217.0, 132.9    213.0, 105.9
u_tile2     VDD   2.514   0.764   3.373   1.189   336.6, 89.9     338.6, 83.9
u_tile2     VSS   2.849   1.394   3.867   2.073   332.6, 131.9    338.6, 127.9
u_tile3     VDD   3.799   1.346   5.053   2.031   464.1, 127.9    464.1, 127.9
u_tile3     VSS   2.806   1.413   3.775   2.079   462.1, 131.9    463.1, 127.9
u_tile4     VDD   3.432   1.331   4.630   2.040   93.6, 15.6      92.6, 15.6
u_tile4     VSS   2.172   0.937   2.951   1.362   92.6, 57.5      96.6, 63.5
u_tile5     VDD   2.887   1.363   3.919   2.028   212.0, 10.6     215.0, 13.6
u_tile5     VSS   3.050   1.511   4.069   2.166   217.0, 8.6      214.0, 13.6
u_tile6     VDD   2.500   0.734   3.396   1.148   343.6, 11.6     336.6, 51.5
u_tile6     VSS   3.139   1.524   4.229   2.221   332.6, 9.6      338.6, 13.6
u_tile7     VDD   3.935   1.365   5.239   2.034   467.1, 15.6     467.1, 15.6
u_tile7     VSS   3.065   1.512   4.100   2.188   462.1, 9.6      463.1, 13.6
limit             1.8     1.8     3.0     3.0
==========  ====  ======  ======  ======  ======  ==============  ==============

Before the fixes the top's share is 2.152 to 3.935% and every instance and
rail misses its 1.8%; the sum at 1.25 times is 2.931 to 5.239%, and only
VSS of ``u_tile0`` and ``u_tile4`` stays under 3%. After them the top's share
is 0.734 to 1.524% and the sum 1.148 to 2.221%: every instance and rail meets
its split. The top's own cells read 24.980% VDD at ``wire18820`` (96.4,
75.9 um; the halo-edge rail without its via stacks) and 2.830% VSS at
``clkbuf_0_mem_clk`` before, and 1.653% VDD at ``clock_feed_2`` and
1.671% VSS at ``clkbuf_0_mem_clk`` after (limit 1.8%). The before set
also fails the check that the rebuilt VDD drop matches the solver at the
top's cells (0.175% off, 0.05% allowed), as run top-16's before set did
(0.17%); the after set passes it (0.032% VDD, 0.034% VSS). What the maps leave out is listed in ``runs/ir_before_after.rst``:
the top's solver feeds each tile pin at its middle, the activity comes
from one workload run, and both levels are solved at SS only.

Scan shift on run 26g
---------------------

``make scan-check-top SCAN_TOP_DB=build/hubli_scc26g/final.odb
SCAN_TILE_NETLIST=build/scc_tile20/final.v``: PASS, 73 chains of 62 to
562 flops (1 on ``fab_clk``, 72 on ``mem_clk``), 34,849 flops, 34,849 scan
enables and 2,743 clock gate enables on ``scan_en``, 413 s.

Hand-off views of run 26g
-------------------------

.. code-block:: text

   mkdir -p build/views_t26g && cp -a build/views_t26c/scc_tile build/views_t26c/stamps build/views_t26g/
   make -j3 views-top VIEWS_OUT=build/views_t26g TOP_BUILD=build/hubli_scc26g TILE_BUILD=build/scc_tile20

``build/views_t26c/scc_tile`` is ``make views-tile`` of commit d97609f on
tile run 20. Every view of the top was written in about 45 minutes beside
sign-off and CI: GDS, the abstract (528.120 by 140.940 um, 8,928 pin
pieces and 1,815 own shapes blocked in the strips, 75 supply pads open on
M9), the netlist, SPEF at SS, TT and FF, the SDC of both modes, and the
derated Liberty at SS, TT and FF. At each corner ``view_patch.py`` put
8,894 checks at transitions 0 to 160 ps into the model, the plain analysis
equal to the model within 0.000 ps outside the two reset inputs, which it
shifted by the model's offset as on run 26d. The clock reports give
``mem_clk`` at the top's 4,619 registers 635.1 to 707.7 ps at SS (mean
688.8 ps) and 368.0 to 429.6 ps at FF, and at the tile pins 474.0 to
550.8 ps at SS and 271.7 to 314.5 ps at FF, early to late with the
derates.

Notes
-----

* Own timing sessions in shift: ``runs/timing_summary.rst`` reads shift
  hold at FF +2.9 ps on run 26g where sign-off reads +0.6 ps. Sign-off
  reads a copy of the kit's sequential Liberty whose clock gate arcs have
  no ``when`` condition; the kit's own file, which the project's sessions
  read, keeps them, and with ``scan_en`` held at 1 in shift OpenSTA then
  passes no clock through the clock gates, so the gated registers, the
  SDC's reference register among them, are not timed there. Flat timing
  in shift leaves ``scan_en`` free so that the clock gates pass the shift
  clock (``scripts/flat_load.tcl``) and takes its reference register over
  the 841 top registers that the shift clock reaches there; it also reads
  shift hold at FF +2.9 ps. Why sign-off reads 2.3 ps less on
  ``chain_so_6[0]`` in shift was not traced.
* The window reading of run 26d and 26f above was made by hand from
  sign-off's session inputs and is not a committed script.

Reproducing
-----------

Run 26g is not what ``make`` builds from an empty ``build/``: a build from
the floorplan would place and route on today's flow, pad with SLVT from the
global route stage on and pair and balance on its own routes. It is rebuilt
from committed files as run 26d was (``runs/top_26c_track.rst``,
Reproducing), then ``make -o`` from run 26d's ``8_9_chain_balance.odb`` at
commit 6c01e50 to ``8_10_chain_balance.odb`` (run 26e), at commit 0b5cdc6
from there to ``8_11_chain_pair.odb`` (run 26f), ``supply_restate.tcl`` on
that database (commit df52c19), and ``make -o`` from it at commit 22aa727
(run 26g), each stage pinned at its thread count. Commit 9474d91 later
moved the four copies of the stages' handling of a missing router report
into one procedure (``previous_drc_report``) with the same behaviour; it
did not run on any of these databases.
