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

Stages
------

(filled in from the logs when the run ends)

Sign-off
--------

(filled in when sign-off has run)
