Static drop per tile instance, runs 1 to 4
==========================================

``make ir-maps`` solves each level's grid at power-virus power at SS
(0.63 V) with ``analyze_power_grid``, once for VDD and once for VSS, and
sums the two levels for every instance. The specification shares the 3%
limit at 1.25 times power-virus power between the levels. The check holds
each instance and rail to these limits:

==================================  ===========================
item                                limit
==================================  ===========================
tile's own drop at workload power   0.6%
top's drop at the tile              1.8%
top's drop at its own cells         1.8%
sum at 1.25 times workload power    3.0%
==================================  ===========================

How the figures are made
------------------------

The activity comes from the top bench's workload run (the power virus,
``+test=workload``, 12,615 cycles at full rate with ``BENCH PASS``), run in
Verilator on the RTL with SAIF tracing under ``build/hier/power``. The SAIF
annotates each level's ports and named nets (18,128 pins in the top and
1,145 in each tile), and the timer carries the activity through the logic
and registers to the rest. Each tile instance is solved with the activity
of its own place in the top, and the top's solution takes each instance's
own power. The tile's grid is fed over its M6 pins, as it stands in the
top, and the top's grid at its bump pins on M9. Verilator 5.046 stops with
an internal error when it optimizes the traced top bench, so that build is
made with ``-O0``.

The top's solver gives each tile one terminal voltage, so the top's share
is a single figure per instance. The worst spot of an instance is where
its own tile map peaks, shifted by the top's figure for that instance. The
spread of the top's drop over a tile is not resolved.

Inputs of this run were ``build/scc_tile/6_cts.odb`` and
``build/hubli_scc/6_cts.odb``, with wires estimated from placement. Each
tile instance drew 17.90 to 17.95 mW in the timer's report, of which the
solver counted 15.6 mW. The top drew 166.7 mW with its eight tiles
(23.4 mW of its own cells), of which the solver counted 151 mW.

Results
-------

Drop in percent of the supply, at workload power, and the sum at 1.25
times. The worst spot is in the top's frame.

==========  ====  ======  ======  ======  =======  ===============
instance    rail  tile    top     sum     x 1.25   worst spot (um)
==========  ====  ======  ======  ======  =======  ===============
u_tile0     VDD   0.603   3.867   4.471   5.588    132.5, 108.7
u_tile0     VSS   0.628   3.413   4.041   5.052    132.5, 109.7
u_tile1     VDD   0.603   3.890   4.493   5.616    251.0, 108.7
u_tile1     VSS   0.628   3.800   4.428   5.536    251.0, 109.7
u_tile2     VDD   0.603   3.266   3.869   4.837    369.5, 108.7
u_tile2     VSS   0.628   3.571   4.199   5.249    369.5, 109.7
u_tile3     VDD   0.603   3.528   4.131   5.164    488.0, 108.7
u_tile3     VSS   0.628   3.715   4.343   5.429    488.0, 109.7
u_tile4     VDD   0.603   4.020   4.624   5.780    132.5, 26.6
u_tile4     VSS   0.628   3.431   4.059   5.074    132.5, 25.6
u_tile5     VDD   0.603   3.862   4.465   5.581    251.0, 26.6
u_tile5     VSS   0.628   3.879   4.507   5.634    251.0, 25.6
u_tile6     VDD   0.603   3.141   3.744   4.680    369.5, 26.6
u_tile6     VSS   0.629   3.770   4.398   5.498    369.5, 25.6
u_tile7     VDD   0.603   3.462   4.065   5.082    488.0, 26.6
u_tile7     VSS   0.629   3.794   4.423   5.529    488.0, 25.6
==========  ====  ======  ======  ======  =======  ===============

.. code-block:: text

   ir-maps: u_tile4 VDD: own drop up to 0.603% at (96.2, 35.9) um in the tile, _19773_
   ir-maps: u_tile4 VSS: own drop up to 0.628% at (96.2, 36.2) um in the tile, _32115_
   ir-maps: FAIL top VDD own cells: 2.818% at (90.5, 1.9) um (output6634), at most 1.8%
   ir-maps: FAIL top VSS own cells: 2.317% at (327.8, 2.2) um (output7659), at most 1.8%

The maps are in ``runs/ir_before/u_tileK.png``, written by
``scripts/ir_maps.py``. Each shows the summed drop of VDD above that of VSS
with north up, two pixels a micrometre, from blue at 0% to red at 4.62%.

Diagnosis
---------

Every item failed. The tile is at its 0.6% share on both rails, with the
worst spot at about (96, 36) um in the tile's own frame, between the middle
of the tile and the band rather than in the band. The top is about twice
over its share at every tile (3.1 to 4.0%), and at 2.8% at the port buffers
of the south band. The worst instances are tile 4 on VDD and tile 5 on
VSS. The instances' own activity differs only at their ports, so their
own maps agree within 0.001 points.

What follows
------------

The top's grid needs more metal between the bumps and the tiles' M6
straps, first on M7 over the tiles and on M8. The tile needs added straps
over its worst region as well as over the band. These are the fixes
that the specification asks for, and this run is the map before them.

Not checked here: routed databases and extracted parasitics.

The failing case, ``make ir-maps-negative``, adds a terminal at 10% drop at
(10, 50) um to a copy of tile 5's VDD solution. It was caught as that
instance's worst spot.

Run 2: routed tile
------------------

Run 2 took the routed tile (``build/scc_tile/final.odb``) with the SPEF of
its sign-off timing run, and the top's clock tree database rebuilt against
the tile's own views, with placement-estimated wires. With the extracted
wires each tile instance draws 21.6 mW, and the solver counts the same.

The top's share is now read over the whole tile instead of at one
terminal. The solver writes only cell terminals, so ``ir_maps.py`` rebuilds
the drop at every node of the top's grid from the solver's segment
currents (``-enable_em``) and the grid's resistors (``write_pg_spice``):
current runs downhill from the bumps, so the drop at a node is the least
sum of current times resistance over any path from a bump. At the top's
16,637 cells the rebuilt drop is within 0.02% of the solver's. The top's
share at a point of a tile is that of the nearest M7 node above it, over
the vias into the tile's M6 pins.

Note that the solver feeds a tile's whole current into the middle of each
of its M6 pins. The M7 straps near a tile's middle therefore carry more of
it than they would with the current spread over the tile, so the top's
share is pessimistic in a tile's middle column and optimistic at its ends.
The maps show that column.

==========  ====  ======  ======  ======  =======  ===============
instance    rail  tile    top     sum     x 1.25   worst spot (um)
==========  ====  ======  ======  ======  =======  ===============
u_tile0     VDD   0.480   3.599   3.895   4.868    81.5, 127.7
u_tile0     VSS   0.552   2.187   2.391   2.988    82.5, 79.7
u_tile1     VDD   0.480   3.472   3.768   4.710    199.9, 127.7
u_tile1     VSS   0.552   1.879   2.132   2.665    200.9, 79.7
u_tile2     VDD   0.480   3.712   4.008   5.010    318.4, 127.7
u_tile2     VSS   0.552   2.235   2.453   3.066    319.4, 79.7
u_tile3     VDD   0.480   3.134   3.382   4.227    437.9, 86.7
u_tile3     VSS   0.552   2.788   3.025   3.781    438.9, 123.7
u_tile4     VDD   0.480   3.557   3.848   4.810    83.5, 9.6
u_tile4     VSS   0.552   2.319   2.616   3.271    77.5, 7.5
u_tile5     VDD   0.480   3.667   3.958   4.948    201.9, 9.6
u_tile5     VSS   0.552   1.774   1.989   2.486    200.9, 47.5
u_tile6     VDD   0.480   3.646   3.937   4.921    320.4, 9.6
u_tile6     VSS   0.552   2.181   2.478   3.097    314.4, 7.5
u_tile7     VDD   0.480   2.919   3.167   3.959    437.9, 48.5
u_tile7     VSS   0.552   3.206   3.502   4.378    432.9, 7.5
==========  ====  ======  ======  ======  =======  ===============

The routed tile meets its 0.6% share on both rails (0.480% and 0.552%),
with its own worst spot at the north-east corner of the band (about 119,
50 um in its own frame). The top's share is 1.77 to 3.71% and meets 1.8% only on VSS of tile 5,
and the top's own cells reach 3.37% on VDD. Only VSS of tiles 0, 1 and
5 meets the 3% total at 1.25 times the power, and the worst instance is
tile 2 on VDD at 5.0%. The worst spots now differ between instances, where
the bump array meets each tile's middle column differently. The top's grid
is the fix that remains. The maps of run 1 stay in ``runs/ir_before``.

Run 3: top after global route
-----------------------------

Run 3 took the tile's latest routed database with its extracted SPEF and
the top after global route. The rebuilt top drop stayed within 0.02% of
the solver at the top's 16,563 cells.

==========  ====  ======  ======  =======  ===============
instance    rail  tile    top     x 1.25   worst spot (um)
==========  ====  ======  ======  =======  ===============
u_tile0     VDD   0.507   3.612   4.974    83.5, 125.7
u_tile0     VSS   0.530   2.195   3.026    81.5, 94.7
u_tile1     VDD   0.507   3.483   4.813    201.9, 125.7
u_tile1     VSS   0.530   1.886   2.532    199.9, 85.7
u_tile2     VDD   0.507   3.724   5.114    320.4, 125.7
u_tile2     VSS   0.530   2.243   3.032    318.4, 94.7
u_tile3     VDD   0.507   3.144   4.324    438.9, 125.7
u_tile3     VSS   0.530   2.797   3.692    431.9, 121.7
u_tile4     VDD   0.507   3.567   4.917    83.5, 9.6
u_tile4     VSS   0.530   2.327   3.304    82.5, 9.6
u_tile5     VDD   0.507   3.678   5.056    201.9, 9.6
u_tile5     VSS   0.530   1.780   2.512    200.9, 47.5
u_tile6     VDD   0.507   3.658   5.031    320.4, 9.6
u_tile6     VSS   0.530   2.188   3.165    320.4, 9.6
u_tile7     VDD   0.507   2.929   4.023    438.9, 9.6
u_tile7     VSS   0.530   3.216   4.450    438.9, 9.6
==========  ====  ======  ======  =======  ===============

The tile keeps its share (0.507% and 0.530%). The top's share is 1.78 to
3.72%, and only VSS of tiles 1 and 5 meets the 3% total. These maps are
in ``runs/ir_maps``.

Run 4: routed top of run top-16, grid up to M9 doubled
------------------------------------------------------

``make ir-maps`` on the routed tile and the routed top of run top-16 with
the SPEFs of their sign-off runs (commit 0df3f80 with ``HIER_TOP_DB`` on
that build). With M7 to M9 at twice the density of run 3, every instance
now meets its split:

==========  ==========  ===========  ===================
rail        tile %      top %        sum x1.25 %
==========  ==========  ===========  ===================
VDD         0.507       0.711-1.353  1.110-2.053
VSS         0.530       0.848-1.500  1.368-2.306
limit       0.6         1.8          3.0
==========  ==========  ===========  ===================

The check still fails on the top's own cells and on its self-check:

.. code-block:: text

   ir-maps: FAIL top VDD own cells: 24.871% at (213.4, 75.9) um (wire20405), at most 1.8%
   ir-maps: FAIL top VDD rebuilt: 348574 grid nodes, within 0.1694% of the solver at 87265 top cells
   ir-maps: ok   top VSS own cells: 1.442% at (209.1, 75.6) um (clkbuf_0_mem_clk), at most 1.8%

The hot spot is the same spine repeater that sign-off reports (24.35%).
On VSS the top's own cells stay under 1.8%, so the fault is on that
cell's VDD connection, not in the grid. The rebuilt VDD grid differs from
the solver by 0.17% against the 0.05% that the check allows, which the
same isolated spot is the likely cause of; this was not confirmed.

The map of each instance, the tile's own drop plus the top's share over
it with VDD above VSS and one colour scale for all eight, is in
``runs/ir_maps/u_tile0.png`` to ``u_tile7.png``, from this run.

Run 5: routed top of run top-17 and tile run 19
-----------------------------------------------

``make ir-maps HIER_TOP_DB=build/hubli_scc17/final.odb`` with the
sign-off SPEFs of both levels, on the grid with every halo-edge rail tied
to the straps (``runs/top_ir_rows.rst``). The maps are drawn at a fixed
scale of 4.5% (``runs/ir_maps``).

==========  ====  ======  ======  ======  =======  ===============
instance    rail  tile    top     sum     x 1.25   worst spot (um)
==========  ====  ======  ======  ======  =======  ===============
u_tile0     VDD   0.471   1.394   1.679   2.098    90.6, 127.9
u_tile0     VSS   0.719   0.874   1.431   1.789    99.6, 77.9
u_tile1     VDD   0.471   1.340   1.624   2.030    215.0, 127.9
u_tile1     VSS   0.719   1.417   1.651   2.064    213.0, 105.9
u_tile2     VDD   0.471   0.760   0.993   1.241    348.6, 77.9
u_tile2     VSS   0.719   1.394   1.660   2.075    338.6, 127.9
u_tile3     VDD   0.471   1.353   1.634   2.042    464.1, 127.9
u_tile3     VSS   0.719   1.421   1.771   2.214    473.1, 77.9
u_tile4     VDD   0.471   1.332   1.634   2.043    92.6, 15.6
u_tile4     VSS   0.719   0.930   1.438   1.797    99.6, 63.5
u_tile5     VDD   0.471   1.361   1.623   2.028    215.0, 13.6
u_tile5     VSS   0.719   1.508   1.732   2.165    214.0, 13.6
u_tile6     VDD   0.471   0.731   0.985   1.232    348.6, 63.5
u_tile6     VSS   0.719   1.523   1.778   2.223    338.6, 13.6
u_tile7     VDD   0.471   1.371   1.635   2.043    467.1, 15.6
u_tile7     VSS   0.719   1.519   1.801   2.251    473.1, 63.5
==========  ====  ======  ======  ======  =======  ===============

The top's own cells now meet their share: VDD 1.572% and VSS 1.698% at
``clkbuf_leaf_27_mem_clk_regs`` (214.3, 74.8 um), against 24.87% on VDD in
run 4, and the rebuilt grids agree with the solver within 0.034%. Every
sum meets 3% at 1.25 times the power, and every top share meets 1.8%.

The check fails on the tile's own VSS drop, 0.719% against 0.6% at
(69.2, 1.6) um in the tile, at ``place509`` on its south edge, where the
stream and sideband pins are. Run 4's tile read 0.53%. The tile of run 19
drives its ``sig_*`` outputs into a 21 fF budget load, which is a likely
cause, but it was not traced. The tile's own sign-off reads 0.45% with the
tile bench's activity.


Run 6: routed top of run top-20 and tile run 20
-----------------------------------------------

``make ir-maps HIER_TILE_DB=build/scc_tile20/final.odb
HIER_TOP_DB=build/hubli_scc20/final.odb HIER_SIGNOFF_OUT=build/signoff20
HIER_BUILD=build/hier20`` made the maps after the fixes (pictures in
``runs/ir_maps``), and ``make ir-maps-before`` with the same inputs and
``HIER_BUILD=build/hier20b`` the maps of the same top with its grid as it
stood before the fixes (``runs/ir_before_routed``), on the same 4.5% colour
scale. The after set passes every item:

.. code-block:: text

   ir-maps: ok   top VDD own cells: 1.525% at (85.0, 138.0) um (wire20471), at most 1.8%
   ir-maps: ok   top VSS own cells: 1.634% at (214.3, 75.1) um (clock_delay_567), at most 1.8%
   ir-maps: PASS

==========  ======  ==========  ==========  ==========  ==========  ==========
instance    rail    before top  before      after tile  after top   after
                    (%)         x1.25 (%)   (%)         (%)         x1.25 (%)
==========  ======  ==========  ==========  ==========  ==========  ==========
u_tile0     VDD     3.332       4.496       0.424       1.395       2.097     
u_tile0     VSS     2.152       2.932       0.537       0.877       1.345     
u_tile1     VDD     2.871       3.857       0.424       1.348       2.036     
u_tile1     VSS     2.829       3.793       0.538       1.423       2.071     
u_tile2     VDD     2.501       3.356       0.424       0.756       1.180     
u_tile2     VSS     2.845       3.861       0.538       1.394       2.072     
u_tile3     VDD     3.804       5.058       0.425       1.347       2.032     
u_tile3     VSS     2.808       3.778       0.538       1.414       2.081     
u_tile4     VDD     3.435       4.633       0.424       1.333       2.042     
u_tile4     VSS     2.168       2.946       0.538       0.933       1.355     
u_tile5     VDD     2.891       3.923       0.424       1.364       2.029     
u_tile5     VSS     3.051       4.071       0.537       1.512       2.167     
u_tile6     VDD     2.484       3.385       0.424       0.728       1.140     
u_tile6     VSS     3.132       4.221       0.538       1.522       2.219     
u_tile7     VDD     3.939       5.244       0.425       1.367       2.036     
u_tile7     VSS     3.068       4.103       0.538       1.514       2.190     
==========  ======  ==========  ==========  ==========  ==========  ==========

The tile's own share is now 0.424% VDD and 0.538% VSS in every instance
(run 5: 0.471% and 0.719%), from the strap feet of tile run 20
(``runs/scc_tile_5_south_ties.rst``). The worst VSS spot moved to the
band's north-east corner at (118.8, 51.3) um in the tile. Before the fixes
the top's own VDD reached 28.6% at the repeater ``wire20422`` at (86.7,
137.4) um and every instance missed its 1.8% top share. Both sets
come from one workload run, and the top's solve feeds each tile pin at its
middle, as in run 5.

Run 7: routed top of run top-21 and tile run 20
-----------------------------------------------

``make ir-maps HIER_TILE_DB=build/scc_tile20/final.odb
HIER_TOP_DB=build/hubli_scc21/final.odb HIER_SIGNOFF_OUT=build/signoff21
HIER_BUILD=build/hier21`` made the maps after the fixes (11 min 47 s,
pictures in ``runs/ir_maps``), and ``make ir-maps-before`` with the same
inputs the maps of the same top with its grid as it stood before the
fixes (14 min 18 s, ``runs/ir_before_routed``), on the same 4.5% colour
scale, so the two sets compare point for point on top run 21. The after
set passes every item:

.. code-block:: text

   ir-maps: ok   top VDD own cells: 1.543% at (215.1, 74.8) um (clock_delay_48), at most 1.8%
   ir-maps: ok   top VSS own cells: 1.771% at (214.2, 74.5) um (clock_delay_653), at most 1.8%
   ir-maps: PASS

==========  ======  ==========  ==========  ==========  ==========  ==========
instance    rail    before top  before      after tile  after top   after
                    (%)         x1.25 (%)   (%)         (%)         x1.25 (%)
==========  ======  ==========  ==========  ==========  ==========  ==========
u_tile0     VDD     3.347       4.512       0.424       1.398       2.100
u_tile0     VSS     2.164       2.947       0.537       0.882       1.351
u_tile1     VDD     2.884       3.869       0.424       1.351       2.039
u_tile1     VSS     2.833       3.798       0.538       1.425       2.074
u_tile2     VDD     2.502       3.358       0.424       0.756       1.180
u_tile2     VSS     2.848       3.865       0.538       1.395       2.074
u_tile3     VDD     3.803       5.056       0.425       1.347       2.032
u_tile3     VSS     2.808       3.778       0.538       1.414       2.081
u_tile4     VDD     3.442       4.643       0.424       1.333       2.042
u_tile4     VSS     2.178       2.958       0.538       0.939       1.364
u_tile5     VDD     2.895       3.928       0.424       1.364       2.030
u_tile5     VSS     3.054       4.075       0.537       1.514       2.169
u_tile6     VDD     2.485       3.385       0.424       0.727       1.140
u_tile6     VSS     3.132       4.221       0.538       1.522       2.219
u_tile7     VDD     3.938       5.243       0.425       1.367       2.035
u_tile7     VSS     3.067       4.102       0.538       1.514       2.190
==========  ======  ==========  ==========  ==========  ==========  ==========

The shares at the tiles are within 0.01 point of run 6, since the grid and
the tiles did not change. The top's own cells came closer to their limit
on VSS: 1.771% against 1.8% at ``clock_delay_653``, a delay buffer of the
clock balance in the spine beside column 1 (run 6: 1.634% at
``clock_delay_567``, 0.8 um away); the margin left there is 0.029 point.
Before the fixes the top's own VDD reached 27.6% at the
repeater ``wire18744`` at (85.6, 137.4) um, its VSS 2.96% at the same
delay buffer, and every instance missed its 1.8% top share. Both sets come
from one workload run, and the top's solve feeds each tile pin at its
middle, as in runs 5 and 6.

Run 8: top run 22 with tile run 20
----------------------------------

``make ir-maps`` with the arguments of flat timing run 8; the workload
SAIF is a copy of run 7's (same RTL and bench). FAIL on the top's own
cells:

.. code-block:: text

   ir-maps: FAIL top VDD own cells: 1.805% at (219.7, 75.3) um (_6755_), at most 1.8%
   ir-maps: FAIL top VSS own cells: 2.027% at (214.7, 75.6) um (clock_delay_579), at most 1.8%

Every tile instance passes: tile share 0.424% VDD and 0.537 to 0.538%
VSS, top share 0.734 to 1.394% VDD and 0.887 to 1.524% VSS, sums at 1.25
times the power 1.148 to 2.222%. The top's own cells reach their limit at
the clock delay buffers that the balance put in the spine beside column
1, where run 7 read 1.771% on VSS. In run 22 the placer put four
``fab_clk`` registers there (``u_cdc.sig_send_index[0..2]`` at x = 213 to
215 um; ``runs/hier_skew.rst``, run 8), and their tree and its delay
buffers sit at the hot spot. These maps are not committed: ``runs/ir_maps`` stays run
7's, paired with the maps before the fixes.

Run 9 on top run 23 reads the same as run 8 (1.805% VDD, 2.027% VSS at the
top's own cells, every instance within its limits); its maps are not
committed either.
