Flat timing across the hierarchy, runs 1 to 4
=============================================

``make flat-timing`` reads the tile's and the top's netlists into one
OpenSTA session, links the top, reads the top's SPEF and the tile's SPEF
once for each of ``u_tile0`` to ``u_tile7`` (``read_spef -path``), and
then the top's SDC of one mode. Each of func and shift is run at SS and at
FF, one session each. For every instance it reports the worst setup and
hold of the paths that start or end in the tile, the worst slack at
``chain_si_K``, ``chain_ce_K`` and ``chain_se_K`` and at ``chain_so_K``,
and how far the 1,026 band flops' clock arrives from the mean arrival at
the top's own registers. It fails on any negative slack and on any loaded
driver without parasitics.

In shift, ``scan_en`` is left free after the SDC is read. OpenSTA passes no
clock through an ICG whose SE is held at 1, so with the SDC's case analysis
every gated register would be unclocked. The shift sessions therefore time
both the shift and the capture paths at the 10 ns shift clock.

Inputs of this run
------------------

No level was routed yet, so this run used ``HIER_SOURCE=placed``. The
netlists were written from ``build/scc_tile/6_cts.odb`` and
``build/hubli_scc/6_cts.odb`` (both after the clock tree), with wires
estimated from placement (``estimate_parasitics -placement``, clock wires
on M5 and the tile's signal wires on M3, as the flows estimate them). The
top's tree was built against a stand-in tile Liberty with a 230 ps
insertion delay, not the tile's own view. The figures are therefore an
early look at the flat design, not its timing.

.. code-block:: text

   make flat-timing HIER_SOURCE=placed HIER_TILE_DB=<tile 6_cts.odb> HIER_TOP_DB=<top 6_cts.odb>

Results
-------

Worst slack in ps at SS (func) and FF (func), and the band offset at SS.

==========  =========  =========  ============  ===========  ===========
instance    setup SS   hold SS    chain_so      hold FF      band offset
                                  hold SS                    SS (ps)
==========  =========  =========  ============  ===========  ===========
u_tile0     -194.1     -19.3      -19.3         -31.2        +40.0
u_tile1     -44.1      24.6       35.5          -4.3         -10.7
u_tile2     -283.0     24.4       35.8          1.1          -10.9
u_tile3     -399.4     -17.1      -17.1         -29.3        +37.9
u_tile4     -211.3     -19.2      -19.2         -31.1        +39.9
u_tile5     -52.2      24.6       35.6          2.7          -10.8
u_tile6     -277.6     24.4       35.7          2.0          -10.8
u_tile7     -393.9     -17.1      -17.1         -29.4        +38.0
==========  =========  =========  ============  ===========  ===========

The chain outputs met setup and hold everywhere (setup 45.6 to 102.0 ps at
SS, hold 37.6 ps or more at FF). In shift the setup slack is above 6 ns, and
the hold misses are the same ``chain_so`` paths (-27.4 ps at SS, -33.3 ps
at FF).

Diagnosis
---------

The outer columns (tiles 0, 3, 4 and 7) have their band flops 38 to 40 ps
later than the top's mean at SS, and the inner columns 11 ps earlier. The
tile's budgets allow 50 ps at SS and 25 ps at FF for this offset, and at FF
the outer columns are at +22 ps with flops up to +29 ps. A ``chain_so``
input with the top's 0 ps minimum delay then misses hold at the late flops:

.. code-block:: text

   flat-timing: func SS chain_so_0: setup 79.5 ps, hold -19.3 ps (chain_so_0[482] -> u_tile0/_32934_/D)
   flat-timing: func SS u_tile0 band: 1026 flops, clock offset from the top's mean +40.0 ps (+27.5 to +52.7)

The worst setup path of most tiles is the last stage of the tile reset
pipeline, from ``tile_rst_n[0]`` in the spine into the far tiles
(-399.4 ps into ``u_tile3``). The others end at the spine's signature
registers (``sig_data``) from the tile's ``sig_misr`` outputs.

Every session also failed its parasitics item: 73 top-level drivers of
``scan_out[0]`` to ``scan_out[72]`` are only partly annotated. The top's
database keeps the synthesized buffers that drove ``scan_out`` before the
chains were stitched, on nets named ``scan_out[K]``, and the written netlist
joins them to the ports, which are driven by the stitched chains as well.

What follows
------------

* The top's tree must be balanced to the tile's own insertion delay, from
  the tile's Liberty view at SS, and the four columns' taps to each other.
  The spread between columns (about 50 ps) alone uses the whole offset
  allowance.
* The last spine stage of the tile reset pipeline needs buffering, or a
  stage per column, to reach the far tiles within the cycle.
* The leftover ``scan_out`` buffers must be removed from the top's
  database after stitching.

Not checked here: extracted parasitics, the routed databases and the
tile's final Liberty. ``make signoff`` repeats this run with
``HIER_SOURCE=final`` on each level's sign-off netlist and SPEF.

The failing case, ``make flat-timing-negative``, drops the network of
``chain_si[0]`` from the tile's SPEF and expects each tile to report one
loaded driver without parasitics. It was caught.

Run 2: routed tile under the top's new tree
-------------------------------------------

The tile was then routed, and its sign-off timing run
(``signoff run signoff/scc_tile.toml --only timing``) gave setup +17.3 ps
and hold -0.04 ps alone. Run 2 took the tile's netlist and extracted SPEF
from that run and the top from ``build/hubli_scc/6_cts.odb`` rebuilt with
the tile's own Liberty views, still with placement-estimated wires:

.. code-block:: text

   make flat-timing HIER_TILE_SOURCE=final HIER_TOP_SOURCE=placed HIER_SIGNOFF_OUT=<tile run> HIER_TOP_DB=<top 6_cts.odb>

==========  ===========  ===========  ===========  ===========  ===========
instance    chain_so     chain_so     band offset  band offset  band offset
            hold SS      hold FF      SS run 1     SS run 2     FF run 2
==========  ===========  ===========  ===========  ===========  ===========
u_tile0     -9.2         -10.1        +40.0        +12.9        +12.0
u_tile1     4.8          2.4          -10.7        +0.4         +0.5
u_tile2     -14.5        -42.0        -10.9        +19.8        +43.2
u_tile3     -13.9        -41.5        +37.9        +19.3        +42.7
u_tile4     -11.6        -12.3        +39.9        +15.1        +13.9
u_tile5     -0.8         -4.0         -10.8        +3.6         +5.7
u_tile6     -14.5        -42.1        -10.8        +19.8        +43.2
u_tile7     -14.0        -41.5        +38.0        +19.3        +42.7
==========  ===========  ===========  ===========  ===========  ===========

The tree built against the tile's own view brought every column within
20 ps of the mean at SS, but at FF the two eastern columns arrive 43 ps
late, against the 25 ps that the tile's budgets allow there. The
``chain_so`` inputs of those tiles then miss hold by 42 ps at FF. The
chain outputs keep 62.9 ps of setup at SS and 38.9 ps of hold at FF or
more.

The worst setup of every tile in func is now a scan input, for example
``scan_in[20] -> u_tile2/resp_data[16]$_DFFE_PP_/SI`` at -333.0 ps. The
top's func constraints give the 72 memory clock scan inputs half the
period, and in the flat design those paths cross the die from the west
edge to the tiles' scan flops. The scan enable is held low in func, but
the flop's SI setup check does not depend on it. The top's own sign-off
sees these paths only through the tile's Liberty view.

The 73 ``scan_out`` drivers were still only partly annotated.

What follows after run 2:

* The top's tree must also balance the eastern columns at FF, where the
  clock offset of tiles 2, 3, 6 and 7 is 43 ps.
* The func budget of the scan inputs must allow the path across the die,
  or func must leave the SI pins untimed. Either is a change to the top's
  constraints, with its reason.

Run 3: top after global route
-----------------------------

Run 3 took the tile's latest routed database through its sign-off timing
run again (setup +8.4 ps and hold +1.4 ps alone), and the top after global
route and its repair (``build/hubli_scc/7_global_route.odb``), with
placement-estimated wires. Every loaded driver now had parasitics, since
the top no longer keeps the old ``scan_out`` buffers.

==========  ===========  ===========  ===========  ===========  ===========
instance    chain_so     chain_so     chain_so     band offset  band offset
            setup SS     hold SS      hold FF      SS           FF
==========  ===========  ===========  ===========  ===========  ===========
u_tile0     -60.3        -36.3        -6.8         +24.0        +3.2
u_tile1     -21.3        18.7         1.6          -33.7        -9.7
u_tile2     -86.7        -14.9        -44.6        +6.0         +40.1
u_tile3     -96.0        -13.1        -43.6        +5.4         +39.6
u_tile4     10.8         -25.6        -3.4         +12.2        -2.5
u_tile5     -12.5        7.6          0.0          -23.9        -8.4
u_tile6     -86.6        -15.0        -44.7        +6.0         +40.2
u_tile7     -95.9        -13.1        -43.7        +5.5         +39.7
==========  ===========  ===========  ===========  ===========  ===========

The ``chain_so`` inputs now also miss setup at SS, by up to 96 ps on the
eastern columns, and hold stays at -44.7 ps at FF there. The chain outputs
keep 28.2 ps of setup at SS or more. The scan input paths in func reach
-925.8 ps (``scan_in[30] -> u_tile3/group_channels[815]$_DFF_P_/SI``).
In shift every ``chain_so`` path but those of tile 1 misses hold, by up to
45.9 ps at FF.

Run 4: routed top of run top-16 after its ECO
---------------------------------------------

Run 4 reads the routed tile and the routed top of run top-16 with the
SPEFs that their sign-off runs extracted (``make flat-timing``, commit
81e7c73 with ``HIER_TOP_DB`` on that build). Every mode and corner still
fails, by far less than in run 3:

.. code-block:: text

   func SS   whole design: setup -25.6 ps (expect_word[10] to g_entry[4] ENA)
             u_tile0: setup -18.7 ps (u_tile0 sig_misr[6] to sig_data[6])
             chain_so_2: setup -11.9 ps, chain_so_6 -4.8 ps, chain_so_3 -0.8 ps
   func FF   whole design: hold -5.9 ps (chain_so_0[193] to u_tile0 capture[193])
   shift SS  whole design: hold -54.1 ps (ctrl_request to its synchronizer)
   shift FF  whole design: hold -73.6 ps (the same path);
             chain_so_0 hold -11.5 ps, and a hold miss at every tile's chain_so

==================================  ===========  ===========
figure                              run 3        run 4
==================================  ===========  ===========
worst chain_so setup, func SS (ps)  -96.0        -11.9
worst chain_so hold, FF (ps)        -44.7        -11.5
==================================  ===========  ===========

The chain inputs meet hold in func in the top's sign-off, which times
the tile by its Liberty view, and miss by up to 5.9 ps here, where the
tile's own wires and clock tree are timed. The tile's own hold margin is
1.35 ps, so the margin belongs in the tile's chain input budget.

Run 5: routed top of run top-17 and tile run 19
-----------------------------------------------

Run 5 reads the signed-off tile of run 19 and the routed top of run top-17
with the SPEFs of their sign-off runs (``make flat-timing
HIER_TOP_DB=build/hubli_scc17/final.odb``). The FIFO gate enables and the
``sig_misr`` path no longer set the worst setup, and every miss is now a
``chain_so`` input or a crossing's synchronizer in shift:

.. code-block:: text

   func SS   whole design: setup -41.3 ps (chain_so_7[463] to u_tile7 capture[463]), hold -14.9 ps (chain_so_1[376])
   func FF   whole design: setup 136.9 ps, hold -29.8 ps (chain_so_1[292] to u_tile1 capture[292])
   shift SS  whole design: hold -30.4 ps (chain_so_1[376])
   shift FF  whole design: hold -46.0 ps (sig_request to its synchronizer's first stage)

==========  ===========  ===========  ===========
instance    chain_so     chain_so     band offset
            setup SS     hold SS      SS
==========  ===========  ===========  ===========
u_tile0     -13.9        -9.7         +20.4
u_tile1     -8.4         -14.9        +24.5
u_tile2     -31.4        30.4         -19.7
u_tile3     -35.0        11.2         -1.5
u_tile4     -16.6        -5.6         +15.8
u_tile5     -21.7        -0.9         +11.0
u_tile6     -30.2        31.2         -20.3
u_tile7     -41.3        17.8         -8.2
==========  ===========  ===========  ===========

The tile's chain budgets hold for band offsets of -10 to +6 ps around the
top's mean (document Tile port budgets). The top's tree met that on
estimated clock wires at the tree stage, but on the routed wires the
western tiles came 11 to 25 ps late and the eastern ones up to 20 ps
early, so the western inputs miss hold and every tile's inputs miss setup
at SS, where the setup budget of 705 ps leaves 19 to 41 ps too little. The
balance must be taken again on routed clock wires (``runs/top_17_balance.rst``).

Run 6: routed top of run top-20 and tile run 20
-----------------------------------------------

``make flat-timing HIER_TILE_DB=build/scc_tile20/final.odb
HIER_TOP_DB=build/hubli_scc20/final.odb HIER_SIGNOFF_OUT=build/signoff20
HIER_BUILD=build/hier20``, on both levels' sign-off netlists and SPEFs:

.. code-block:: text

   flat-timing: func SS whole design: setup -42.9 ps (tile_rst_n[0]$_DFF_P_/QN -> u_tile6/chain_si[7]$_DFF_P_/D), hold -6.9 ps (chain_so_0[381] -> u_tile0/u_compactor.capture[381]$_DFF_P_/D)
   flat-timing: func FF whole design: setup 150.0 ps, hold -16.4 ps (chain_so_3[292] -> u_tile3/u_compactor.capture[292]$_DFF_P_/D)
   flat-timing: shift SS whole design: setup 933.9 ps, hold -16.2 ps (chain_so_0[381] -> u_tile0/u_compactor.capture[381]$_DFF_P_/D)
   flat-timing: shift FF whole design: setup 967.6 ps, hold -20.3 ps (chain_so_3[292] -> u_tile3/u_compactor.capture[292]$_DFF_P_/D)

==========  ==========  ==========  ===========  ===========  ===========
instance    chain_so    chain_so    chain_so     band offset  band offset
            setup SS    hold FF     hold FF      SS (ps)      FF (ps)
                                    (shift)
==========  ==========  ==========  ===========  ===========  ===========
u_tile0     -5.2        -13.8       -17.7        +12.0        +10.6
u_tile1     -12.4       -10.9       -14.8        +3.7         +7.6
u_tile2     -13.2       -15.1       -19.0        +4.9         +10.8
u_tile3     -10.4       -16.4       -20.3        +8.0         +12.1
u_tile4     -17.0       -6.5        -10.5        -1.3         +3.6
u_tile5     -20.8       -6.8        -10.8        -4.7         +3.5
u_tile6     -18.8       -11.0       -14.9        -1.4         +7.1
u_tile7     -21.2       -10.9       -14.8        -3.3         +6.8
==========  ==========  ==========  ===========  ===========  ===========

Against run 5 (top-17) the worst hold at FF fell from -29.8 to -16.4 ps in
func and from -46.0 to -20.3 ps in shift, and every tile's band now lies
within -5 to +12 ps of the top's mean at SS and +3 to +12 ps at FF (run 5:
up to 25 ps late at FF). The ``chain_so`` inputs still miss both setup at
SS and hold at FF by 5 to 21 ps, which is the derate window described in
``doc/tile_budgets.rst`` (Clock window): no tile offset meets both. The
worst setup is again the last stage of the tile reset pipeline into a far
tile (-42.9 ps into ``u_tile6``), which the tile's own sign-off sees only
through its port budget.

Run 7: routed top of run top-21 and tile run 20
-----------------------------------------------

``make flat-timing HIER_TILE_DB=build/scc_tile20/final.odb
HIER_TOP_DB=build/hubli_scc21/final.odb HIER_SIGNOFF_OUT=build/signoff21
HIER_BUILD=build/hier21`` (with ``build/signoff21/scc_tile`` pointing at
tile sign-off 20), on both levels' sign-off netlists and SPEFs, 11 min
30 s:

.. code-block:: text

   flat-timing: func SS whole design: setup -67.5 ps (tile_rst_n[0]$_DFF_P_/QN -> u_tile7/chain_si[7]$_DFF_P_/D), hold 0.1 ps
   flat-timing: func FF whole design: setup 149.6 ps, hold -12.9 ps (chain_so_6[292] -> u_tile6/u_compactor.capture[292]$_DFF_P_/D)
   flat-timing: shift SS whole design: setup 933.5 ps, hold -9.4 ps (chain_so_0[381] -> u_tile0/u_compactor.capture[381]$_DFF_P_/D)
   flat-timing: shift FF whole design: setup 966.9 ps, hold -18.1 ps (chain_so_6[292] -> u_tile6/u_compactor.capture[292]$_DFF_P_/D)
   flat-timing: FAIL in func/SS func/FF shift/SS shift/FF

==========  ==========  ==========  ===========  ===========  ===========
instance    chain_so    chain_so    chain_so     band offset  band offset
            setup SS    hold FF     hold FF      SS (ps)      FF (ps)
                                    (shift)
==========  ==========  ==========  ===========  ===========  ===========
u_tile0     -11.8       -9.6        -14.8        +0.1         +1.5
u_tile1     -14.7       -3.6        -8.8         -4.3         -4.4
u_tile2     -16.6       -12.7       -17.9        -5.8         +3.9
u_tile3     -17.0       -11.8       -17.0        -5.9         +2.9
u_tile4     -12.6       -7.8        -13.0        -1.4         -0.7
u_tile5     -14.9       -4.0        -9.2         -4.2         -4.4
u_tile6     -14.0       -12.9       -18.1        -2.9         +4.0
u_tile7     -17.1       -11.3       -16.5        -6.3         +2.5
==========  ==========  ==========  ===========  ===========  ===========

Against run 6 (top-20) the bands lie closer to the top's mean (-6.3 to
+0.1 ps at SS, -4.4 to +4.0 ps at FF), and the worst hold at FF fell from
-16.4 to -12.9 ps in func and from -20.3 to -18.1 ps in shift. Every
``chain_so`` input still misses setup at SS or hold at FF by 4 to 18 ps,
the derate window of ``doc/tile_budgets.rst`` (Clock window). The worst
setup is the tile reset into ``u_tile7`` (-67.5 ps): synthesis merged the
eight ``tile_rst_n`` registers into one, which sits at x = 74 um and
reaches the far tiles through about 380 ps of buffered wire
(``runs/top_21_head_bits.rst``). Flat timing reads it 40 ps worse than
the top's own sign-off (-27.3 ps), since it follows the reset into the
tile's own buffering, which the tile's port budget stands for at the top.

Run 8: top run 22 with tile run 20
----------------------------------

``make flat-timing HIER_TILE_DB=build/scc_tile20/final.odb HIER_TOP_DB=
build/hubli_scc22/final.odb HIER_SIGNOFF_OUT=build/signoff22
HIER_BUILD=build/hier22``, on both levels' sign-off SPEFs.

.. code-block:: text

   flat-timing: func SS whole design: setup -57.8 ps (u_tile7/sig_misr[4]$_SDFFE_PP0P_/QN -> sig_data[4]$_DFFE_PP_/D), hold -3.1 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: func SS mem_clk mean arrival 737.4 ps at 4619 top registers, 750.5 ps at all 34787 registers
   flat-timing: func FF whole design: setup 144.1 ps, hold -11.8 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: shift SS whole design: setup 934.7 ps, hold -10.6 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: shift FF whole design: setup 967.3 ps, hold -14.4 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: FAIL in func/SS func/FF shift/SS shift/FF

==========  ==========  ==========  ===========  ===========  ===========
instance    chain_so    chain_so    chain_so     band offset  band offset
            setup SS    hold FF     hold FF      SS (ps)      FF (ps)
                                    (shift)
==========  ==========  ==========  ===========  ===========  ===========
u_tile0     -31.2       -11.8       -14.4        +34.1        +10.6
u_tile1     -35.6       -4.2        -6.8         +20.5        +6.2
u_tile2     -36.6       -8.0        -10.6        +16.5        +7.5
u_tile3     -38.5       -9.2        -11.8        +15.2        +7.8
u_tile4     -28.8       -7.5        -10.1        +29.8        +7.4
u_tile5     -35.6       -5.1        -7.8         +22.1        +7.1
u_tile6     -34.4       -9.4        -12.0        +22.8        +9.8
u_tile7     -36.3       -8.4        -11.0        +14.4        +7.1
==========  ==========  ==========  ===========  ===========  ===========

The tile reset no longer appears: each column's last reset stage sits
beside its tiles (``runs/top_22_chain_pads.rst``). The ``chain_so``
inputs miss setup at SS by 29 to 39 ps, against none short in the top's
own sign-off on the tile's views, and their hold at FF is within 0.4 ps of
run 7. The bands came 14 to 34 ps after the top's mean at SS, where the
ECO's trim, working on the views, had put each tile's ``chain_so`` setup
at -7.4 to +4.0 ps with 9.2 ps of margin inside. That the views and the
flat tiles part by this much, after the port buffers were padded, is not
traced; the worst setup is a tile output, ``sig_misr[4]`` of ``u_tile7``
into the head's ``sig_data[4]``, which the top's sign-off reads at -49.0
ps.

Run 9: top run 23 with tile run 20
----------------------------------

The arguments of run 8 with ``HIER_TOP_DB=build/hubli_scc23/final.odb``,
``HIER_SIGNOFF_OUT=build/signoff23`` and ``HIER_BUILD=build/hier23``.

.. code-block:: text

   flat-timing: func SS whole design: setup -39.3 ps (chain_so_3[365] -> u_tile3/u_compactor.capture[365]$_DFF_P_/D), hold -2.6 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: func FF whole design: setup 144.6 ps, hold -12.2 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: shift SS whole design: setup 934.9 ps, hold -12.7 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: shift FF whole design: setup 967.4 ps, hold -16.0 ps (chain_so_0[3] -> u_tile0/u_compactor.capture[3]$_DFF_P_/D)
   flat-timing: FAIL in func/SS func/FF shift/SS shift/FF

==========  ==========  ==========  ===========  ===========  ===========
instance    chain_so    chain_so    chain_so     band offset  band offset
            setup SS    hold FF     hold FF      SS (ps)      FF (ps)
                                    (shift)
==========  ==========  ==========  ===========  ===========  ===========
u_tile0     -27.0       -12.2       -16.0        +36.1        +12.3
u_tile1     -33.9       -2.4        -6.2         +19.9        +6.0
u_tile2     -37.7       -6.7        -10.5        +16.5        +7.6
u_tile3     -39.3       -8.0        -11.7        +15.1        +8.0
u_tile4     -25.8       -7.4        -11.2        +30.5        +8.6
u_tile5     -33.9       -3.5        -7.3         +21.5        +6.9
u_tile6     -36.5       -8.1        -11.9        +22.8        +9.9
u_tile7     -38.0       -7.2        -10.9        +14.4        +7.3
==========  ==========  ==========  ===========  ===========  ===========

The last ECO stage met the tile output ``sig_misr[4]`` into ``sig_data``,
and every remaining miss is a ``chain_so`` input, as in run 8.

Port reference over the top's own registers (commit ef47966)
------------------------------------------------------------

Up to run 9 the top's SDC, read flat, chose its port reference register
with ``at_mean_arrival`` over every register of the session, the tiles'
30,168 included: on run 23 the mean came 13.3 ps later at SS (751.1
against 737.8 ps) and at FF a tile register (``u_tile4``) became the
reference. Sign-off, which sees each tile as a Liberty view, takes the
mean over the top's own 4,619 registers. The top's SDCs now call
``level_mean_arrival``, which uses ``own_mean_arrival`` from
``scripts/flat_load.tcl`` where it exists: the same choice and signoff's
own latency measurement, over the registers outside the tiles. Each
session prints its reference. On run 23's databases (``build/hier23b``,
func only) it chose sign-off's register at SS
(``u_resp_merge.fifo_word_inverted[2924]``), and read setup -28.2 ps at
SS (was -39.3 ps) and hold -17.1 ps at FF (was -12.2 ps).

Hierarchy run 10, top run 24
----------------------------

The arguments of run 8 with ``HIER_TOP_DB=build/hubli_scc24/final.odb``,
``HIER_SIGNOFF_OUT=build/signoff24`` and ``HIER_BUILD=build/hier24``; run
24's sign-off read the tile through the corrected views
(``runs/top_24_fab_head.rst``).

.. code-block:: text

   flat: mem_clk reference u_resp_merge.write_select[6]$_SDFFE_PN0P_/CLK, 0.0 ps from the mean of 4619 top registers (670.8 ps at default; 675.3 ps over all 34787)
   flat-timing: func SS whole design: setup -25.0 ps (tile_stim_valid[0]$_DFF_P_/QN -> u_tile3/u_stream_rx.word_valid$_SDFF_PN0_/D), hold 5.4 ps
   flat-timing: func FF whole design: setup 151.8 ps, hold -0.9 ps (u_tile5/resp_data[22]$_DFFE_PP_/QN -> u_resp_merge.column_data[182]$_DFF_P_/D)
   flat-timing: shift SS whole design: setup 918.3 ps, hold 3.4 ps
   flat-timing: shift FF whole design: setup 960.4 ps, hold -0.9 ps (u_tile5/resp_data[22]$_DFFE_PP_/QN -> u_resp_merge.column_data[182]$_DFF_P_/D)
   flat-timing: FAIL in func/SS func/FF shift/FF

==========  ==========  ==========  ===========  ===========
instance    chain_so    chain_so    band offset  band offset
            setup SS    hold FF     SS (ps)      FF (ps)
==========  ==========  ==========  ===========  ===========
u_tile0     -10.4       +0.9        +15.2        +2.9
u_tile1     -7.6        +1.9        +9.8         -0.0
u_tile2     -17.4       +0.5        +10.4        +5.1
u_tile3     -20.0       -0.4        +11.6        +7.8
u_tile4     -22.5       -0.1        +7.7         +5.9
u_tile5     -8.6        +1.2        +11.1        +1.6
u_tile6     -15.6       +1.3        +14.2        +6.1
u_tile7     -16.6       -0.0        +15.7        +7.1
==========  ==========  ==========  ===========  ===========

Sign-off on the corrected tile views reads the same inputs 0.6 to 6.6 ps
better in setup (``runs/top_24_fab_head.rst``); before the correction the
gap was 27 ps inside the tile alone.
