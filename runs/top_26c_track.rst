Top run 26c: run 26 on the corrected tile abstract, with tracking tile clock branches
=====================================================================================

Run 26c is top run 26 carried from its chain balance database onto the
tile abstract of commit d97609f, and finished by three new stages: the
chain track stage, a last slew stage, and the final database and GDS. It
does not place or route the top again; run 26's record
(``runs/top_26_pads.rst``) holds everything up to the chain balance stage.

Tile abstract
-------------

Run 26 left eight end-of-line markers at ``scan_in[5]`` of ``u_tile0`` to
``u_tile3``, where the abstract of commit 7dd5776 blocked the pin's own M5
jog. Commit 0cb3fe4 added such shapes to their pins instead. Checking that
abstract for this run showed that both commits had read the tile's shapes
from ``write_abstract_lef`` with its default bloat factor, which merges
neighbouring shapes of different nets: 0cb3fe4 added one M5 rectangle of
118.2 by 0.65 um along the tile's north edge to ``chain_se``'s pin, and the
tile's DEF has M5 wires of 519 nets inside it (the ``chain_so`` pins and
their jogs among them). A top routed on it could have connected
``chain_se`` to any of them. A first start of run 26c on that abstract
(``build/tile20_views4``) was stopped in the chain track stage, before any
routing.

Commit d97609f reads the shapes with a bloat factor of 0, clips each
piece of a pin's own wire to the strips, and moves the code to
``flow/common/abstract_strips.tcl`` for both levels. On tile run 20 the
abstract adds 1,145 wire pieces to their pins and blocks 223 other shapes,
with no obstruction over a pin (``scan_in[5]``'s jog at 0.144 to
0.227 um is now part of its pin). ``make views-tile`` of commit d97609f
(``build/views_t26c/scc_tile``) gives the same LEF, Liberty and SDC byte
for byte as ``build/tile20_views5``, the copy of run 26's tile views with
that LEF that this run uses.

The routed chain balance database of run 26 was moved onto the new
abstract by ``flow/hubli_scc/tile_abstract_swap.tcl``, which writes it as
DEF and reads the DEF into a fresh database with the kit and the new tile
LEF, and carries the global route guides over in a guide file; the
instance, net, routed-net, port and guide counts agree (29,199, 32,213,
32,158, 8,970 and 308,969). A second start without the guides stopped in
the chain track stage's slew repair (RSZ-0074 on ``_4215_``: the
incremental global route had no route for any net), before any routing.

.. code-block:: text

   SWAP_STEP=write STAGE_INPUT=build/hubli_scc26/8_6_chain_balance.odb SWAP_DEF=... \
       openroad -exit flow/hubli_scc/tile_abstract_swap.tcl
   SWAP_STEP=read TILE_VIEWS=build/tile20_views5 SWAP_DEF=... \
       SWAP_OUT=build/hubli_scc26c/8_6_chain_balance.odb openroad -exit flow/hubli_scc/tile_abstract_swap.tcl
   make -o build/hubli_scc26c/8_6_chain_balance.odb build/hubli_scc26c/final.gds \
       TOP_BUILD=build/hubli_scc26c TOP_NETLIST=build/hubli_scc26c/synth.v \
       TOP_TILE_VIEWS=build/tile20_views5 TOP_TILE_GDS=build/tile20_views5/scc_tile.gds

The window of a chain input
---------------------------

A ``chain_so`` input is timed from the SDC's reference register, the
register nearest the top's mean arrival, to the tile's clock pin, through
the tile's derated checks. On run 26's final database for
``u_tile6/chain_so[479]`` (flow view, both SPEFs of sign-off) the
reference register ``u_resp_merge.fifo_word_inverted[1264]`` is reached
at 742.8 ps at SS and 363.9 ps at FF, 2.04 times, under a clock gate and
a loaded leaf, and the tile's clock pin at 465.8 and 310.0 ps, 1.50
times: the branch to the pin is mostly wire and RVT BUFx12f delay buffers,
and the tile's own insertion behind the pin, which grows more from FF to
SS, sits in the tile's checks (26.2 ps of setup at SS, 45.8 ps of hold at
FF on that pin). On that input the fastest pad leaves setup at -10.3 ps
with hold at +12.7 ps, a sum of 2.4 ps; the pads and the ECO's trim can
only share such a sum out.

The capture clock is derated early at SS and late at FF, the data late at
SS and early at FF. A clock-branch change that adds 1 ps at FF adds about
2.0 x 0.905 = 1.8 ps at SS to setup (BUFx12f in RVT), and a pad that adds
1 ps of hold at FF takes about 2.0 x 1.105 = 2.2 ps of setup at SS, so
what a pad can reach, setup plus 2.2 times hold, does not grow with delay
on the branch; it grows with masters whose delay grows more from FF to SS
at the branch's loads.

The chain track stage
---------------------

``flow/hubli_scc/chain_track.tcl`` gives each cell of a tile's delay chain
the master, no wider than its own, that raises the tile's worst value:
each input by the value its pad can centre it at, ``(setup + 2.1 * hold)
/ 3.1`` with the hold less a 2 ps margin, or the smaller slack where its
pad is at the ladder's end; each path through a tile output and every
other input by its smaller slack. The tile pin stays under 35 ps of
transition at SS and every chain net under 60 ps. The pads are then
centred again, on a ladder that gained BUFx5 and BUFx4 in both Vts, and a
pad at the ladder's slowest master hands the rest of a hold repair to the
buffer before it (``scan_in[23]``, ``[52]`` and ``[57]`` of run 26, whose
port buffer sits between two hold cells). Then hold is repaired where no
pad reaches, slew with a 15% margin, and the changes are routed without a
pass bound. A last stage (``eco_slew.tcl`` with ``SLEW_STAGE=8_8``)
extracts that route and repairs slew once more.

Trial on the swapped database (flow view, no reroute, ``TRACK_TRIAL=1``)
and the stage itself agree up to the pads:

==========  ============  ===========  ==================================================
tile        value before  value after  delay chain from the tile pin up, after (before)
            (ps)          (ps)
==========  ============  ===========  ==================================================
u_tile0     -4.9          1.9          BUFx5, HB1xp67, BUFx6f L, BUFx4f, BUFx6f, BUFx12f,
                                       BUFx6f (BUFx5, BUFx2, five BUFx12f)
u_tile1     -4.4          3.4          BUFx5, four BUFx6f, BUFx4f (two BUFx6f, four
                                       BUFx12f)
u_tile2     -3.9          -1.4         BUFx5, four BUFx6f (two BUFx6f, three BUFx12f)
u_tile3     -7.8          -0.6         BUFx5, four BUFx6f, BUFx4f (two BUFx6f, four
                                       BUFx12f)
u_tile4     -7.5          2.5          BUFx5, HB1xp67, BUFx4f, BUFx4f, BUFx6f, BUFx6f,
                                       BUFx4f (BUFx5, BUFx4f, five BUFx12f)
u_tile5     -5.5          3.6          BUFx5, BUFx6f, BUFx6f, BUFx4f, BUFx6f, BUFx6f (two
                                       BUFx6f, four BUFx12f)
u_tile6     -10.3         0.4          BUFx5, BUFx4f, BUFx4f, BUFx6f, BUFx4f (two BUFx6f,
                                       three BUFx12f)
u_tile7     -10.0         -1.3         BUFx5, BUFx6f, BUFx4f, BUFx6f, BUFx12f, BUFx12f
                                       (two BUFx6f, four BUFx12f)
==========  ============  ===========  ==================================================

All masters are RVT unless marked L. 38 delay buffers changed, mostly to
weaker masters (BUFx12f to BUFx6f and BUFx4f), whose delay grows more from
FF to SS at these loads; HB1xp67 came in on two tiles only. In
the flow's view worst setup went from -10.3 ps to -0.9 ps after the trim,
and after the pads (1,125 short endpoints, 1,124 behind a port buffer, 947
buffers changed, 859 meeting both) setup is -4.0 ps and hold -3.8 ps
(run 26 in the same view: -10.3 and -5.9 ps). The pads cannot centre the
inputs as the value assumed: their steps move setup by several ps, and
an HB step costs about 2.5 ps of setup a ps of hold.

Starts
------

Run 26c was started five times from the swapped database; the fifth ran
through.

1. On the abstract of commit 0cb3fe4 (``build/tile20_views4``): stopped by
   hand in the chain track stage's trim once that abstract's merged shapes
   were found (above).
2. On the corrected abstract, without the route guides: the slew repair
   stopped on RSZ-0074 (``_4215_``, ``u_cdc.sig_ack_sync``'s QN). The
   swap now carries the guides.
3. With the guides: the same stop. A trial on the swapped database with 54
   pads showed the cause, the hold repair run before the slew repair (slew
   first passes, hold first stops on the same net); the stage now repairs
   slew first, as the last ECO stage does (commit 019a0ab).
4. The trim's loop variable ``before`` overwrote the netlist snapshot that
   the reroute compares against, so the reroute cleared the wires of all
   32,211 nets; stopped by hand before routing, fixed in commit 37f11af
   (its message counts this start as the third, leaving out the first).
5. Commit 37f11af: the run below.

Stages
------

==========================  ============  ===========  =========================================
stage (flow's view)         setup (ps)    hold (ps)    notes
==========================  ============  ===========  =========================================
swapped database            -10.3         -5.9         run 26's chain balance database
chain track, trim           -0.9          -5.9         38 delay buffers changed
chain track, pads           -4.0          -3.8         947 port buffers changed, 859 meet both
chain track, slew and hold  -4.0          -3.8         the hold repair inserted nothing
chain track, route                                     986 cells legalized; 9,664 neighbouring
                                                       and 1,950 changed nets rerouted, no
                                                       marker left (31 min 54 s on 8 threads)
last slew stage             -24.7         -3.1         on the extracted route: no slew or
                                                       capacitance violation, nothing changed
==========================  ============  ===========  =========================================

The reroute moved two kinds of paths. The ``chain_so`` inputs of
``u_tile2`` and ``u_tile6`` lost 1 to 3 ps (-7.0 ps at ``u_tile2/chain_so
[12]``), and ``scan_pipe_scan_in_52`` read -24.7 ps of setup at SS on its
D and -21.5 ps on its SI: the chained pads had given its port buffer
HB3xp67 in LVT for the SI's hold, scored on SI alone, and the scan input's
last buffer drives both SI and D.

Sign-off of run 26c
-------------------

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc26c \
       -D tile_views=build/tile20_views5 -D tile_gds=build/tile20_views5/scc_tile.gds \
       --record --out build/signoff26c/hubli_scc

Run with ``signoff/pending`` as run 26 left it. Routing passes: no router
marker, the eight end-of-line markers of run 26 are gone. LVS passes.
Electrical passes (no slew over 320 ps). Both fail only on their pending
rows, which nothing fails under any more. Slack: setup at SS -24.8 ps on
131 endpoints (TNS -0.277 ns), the worst ``scan_pipe_scan_in_52/D``; hold
at FF -3.0 ps on 23 endpoints in func and in shift (TNS -0.037 ns),
``u_tile7/chain_so[2]``. The grid check fails and the IR check cannot run:
136,128 supply pins are on no net, because the database read from DEF
held no global connection rule and the final stage's ``global_connect``
had none to apply. Run 26d mends both.

Run 26d: a second balance on the last route
-------------------------------------------

Run 26d takes run 26c's last slew database (``8_8_slew.odb``) through a
second chain balance stage (``chain_balance.tcl`` with
``BALANCE_STAGE=8_9``, commit 4f29bbf) and the final stage, which at
that commit gave the supply connection rules again before
``global_connect``. Since commit dd3ecb8 the rules are stated once
(``supply_connect.tcl``), by the power grid stage and by the abstract
swap, where the DEF round trip loses them, and the final stage applies the
database's rules. In
that commit the pads score every register and tile pin on their
endpoint's net (the SI and D of a scan pipeline flop), and a short input
goes on to the buffer before its pad whatever the cause.

.. code-block:: text

   make -o build/hubli_scc26d/8_8_slew.odb build/hubli_scc26d/final.gds \
       TOP_BUILD=build/hubli_scc26d TOP_NETLIST=build/hubli_scc26d/synth.v \
       TOP_TILE_VIEWS=build/tile20_views5 TOP_TILE_GDS=build/tile20_views5/scc_tile.gds

The balance found 282 short endpoints, all behind a port buffer, changed
115 buffers (88 meeting both) and took the flow's view from -24.7 to
-4.5 ps of setup at SS, hold staying at -3.1 ps. It rerouted 2,415
neighbouring and 230 changed nets to no marker in 44 min 7 s on eight
threads (324, 55, 51, 3, 3, 0 violations over its passes).

Picture: ``runs/top_26d_routed.png``.

Reproducing
~~~~~~~~~~~

Run 26d is not what ``make`` builds from an empty ``build/`` at its
commit: a build from the floorplan would place and route on the d97609f
abstract from the start and pad with the wider ladder at every stage. It
is rebuilt from committed files as run 26 was (``runs/top_26_pads.rst``,
commits fc57746 and f3c6224 with the tile views of tile run 20 and the
7dd5776 abstract, up to ``8_6_chain_balance.odb``), then
``tile_abstract_swap.tcl`` onto ``make views-tile`` of commit d97609f
(byte-equal to ``build/tile20_views5``), then ``make -o`` from that
database at commit 37f11af to ``8_8_slew.odb`` (run 26c) and at commit
4f29bbf from there (run 26d), each stage pinned at its thread count.

Sign-off of run 26d
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc26d \
       -D tile_views=build/tile20_views5 -D tile_gds=build/tile20_views5/scc_tile.gds \
       --record --out build/signoff26d/hubli_scc

Run with the routing and electrical rows taken out of ``signoff/pending``
(run 26c's sign-off had passed both) and the slack and flat timing rows
of run 26. **SIGNOFF OPEN, 28 passed; open: slack**. Routing passes with no marker, LVS and
DRC pass, electrical passes (no pin over 320 ps of slew), grid and IR
pass, and so do clocks, crossings, bench, coverage, mutants, equivalence
and gate-level simulation. The slack and flat timing rows were then
rewritten with these figures, and sign-off was run again with the
committed ``signoff/pending`` (``--out build/signoff26d2/hubli_scc``): the
same verdict and the same recorded figures (``runs/hubli_scc_signoff.txt``
is that second run).

==========  ==============================================  ==============================================
mode, cnr   worst setup (endpoints, TNS)                    worst hold (endpoints, TNS)
==========  ==============================================  ==============================================
func SS     -4.4 ps (52, -0.063 ns), ``u_tile3/chain_so``   met
            ``[1]``
func FF     met                                             -3.0 ps (24, -0.030 ns), ``u_tile7/chain_so[2]``
shift FF    met                                             -3.4 ps (36, -0.040 ns), ``u_tile7/chain_so[2]``
==========  ==============================================  ==============================================

Against run 26 (-9.3 ps on 51, TNS -0.136 ns; -5.8 ps on 55, TNS
-0.068 ns) the worst setup and its TNS fall by more than half and the
worst hold by half; every miss is now a ``chain_so`` input (the scan
pipeline's first flops meet both).

Hierarchy run 14
~~~~~~~~~~~~~~~~

.. code-block:: text

   make -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile20/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb HIER_TOP_DB=build/hubli_scc26d/final.odb \
       HIER_SIGNOFF_OUT=build/signoff26d HIER_BUILD=build/hier26d HIER_IR_PNG=/tmp/ir26d

with the workload SAIF of hierarchy run 13 copied into ``build/hier26d``.

* Flat timing fails: func SS setup -7.6 ps (``chain_so_3[1]`` into
  ``u_tile3``'s ``capture[1]``; ``chain_so`` -1.5 to -7.6 ps by tile, run
  26: -14.2 ps), func FF hold -2.7 ps (``chain_so_7[2]``; the
  ``chain_so`` of ``u_tile2``, 3, 6 and 7; run 26: -5.8 ps); shift meets
  (hold +4.7 ps at SS, +2.9 ps at FF).
* Skew passes: 94.8 ps at SS and 61.6 ps at FF in func, the same for the
  shift clock, 6.8 ps within ``fab_clk`` (run 26: 87.5 and 63.3 ps). At
  SS the earliest register is ``u_stim_split.spine_data_inverted[107]``
  (635.1 ps) and the latest a tile's (``u_tile4``, 729.9 ps), 5.2 ps
  under the limit.
* IR maps pass: the top's own cells 1.653% VDD at ``clock_feed_2`` and
  1.671% VSS at ``clkbuf_0_mem_clk`` (limit 1.8%), every tile 0.424% VDD
  and 0.538% VSS of its own (0.6%), every sum at 1.25 times the power
  within 2.221% (3%).

What is left
~~~~~~~~~~~~

The misses are inputs whose own window is below zero: setup at SS plus
about 2.2 times hold at FF, what a pad trades, after the tile's clock
branch was sized for the tile's worst input. The inputs differ inside a
tile by the tile's own checks at their pins (the tile's capture paths),
so a shared branch cannot serve them all; the rest needs the tile's
chain-side min budget per corner (``doc/tile_budgets.rst``, Budgets that
the top imposes), which one SDC of the tile cannot state, or a tile
rebuilt against the budgets of this top.

Hand-off views of run 26d
-------------------------

.. code-block:: text

   mkdir -p build/views_t26d && cp -a build/views_t26c/scc_tile build/views_t26c/stamps build/views_t26d/
   make -j3 views-top VIEWS_OUT=build/views_t26d TOP_BUILD=build/hubli_scc26d TILE_BUILD=build/scc_tile20

``build/views_t26c/scc_tile`` is ``make views-tile`` of commit d97609f on
tile run 20 (byte-equal to ``build/tile20_views5``). The top's views were
all written, the derated Liberty views for the first time since the views
carry derated checks: at each corner ``view_patch.py`` put 8,894 checks at
transitions 0 to 160 ps into the model, the plain analysis equal to the
model within 0.000 ps outside the two reset inputs, which it shifted by
the model's offset (``fab_rst_n`` -1,696.8 ps at SS, ``mem_rst_n``
-639.0 ps; commit d64c52e). The largest derate increases at SS are
+64.7 ps of setup (``ahb_haddr[9]`` rise) and +54.8 ps of hold
(``ahb_haddr[5]`` fall). The abstract carries 8,928 pin pieces and blocks
1,805 own shapes in the strips. The clock reports give ``mem_clk`` at the
top's 4,619 registers 635.1 to 707.4 ps at SS (mean 688.8 ps) and at the
tile pins 473.8 to 550.6 ps, early to late with the derates. The views
took about an hour with the three corners side by side on two threads
each, while sign-off and hierarchy run 14 shared the machine.
