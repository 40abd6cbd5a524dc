Static drop per tile instance before and after the grid fixes
=============================================================

Hubli-SCC places eight ``scc_tile`` instances under ``hubli_scc``, and the
specification asks for per-instance IR maps at power-virus load before and
after the IR fixes. The top's grid had two fixes:

* the M7, M8 and M9 straps at twice the density of the first plan (M7 at
  5.4 um pitch instead of 10.8 um, M8 and M9 at 6.25 um instead of 12.5 um),
* M2 to M5 via stacks on the VDD rails that lie on the tiles' halo edges,
  from cutting the core grid 0.27 um from each tile instead of at the
  0.54 um placement halo (``runs/top_ir_rows.rst``).

No routed top was ever built on the first plan's grid, so the maps before
the fixes are made on a copy of a routed top with the fixes taken out.
Both sets come from the same placement, routing, activity and tile solutions
and are drawn on one colour scale, so they compare point for point.

The pictures in ``runs/ir_before_routed`` and ``runs/ir_after_routed`` are
those of the signed-off top, run 26g (hierarchy run 16), with their table
in ``runs/top_26e_slvt_pairs.rst``, section IR maps before and after the
fixes. The sections below describe the method and the earlier sets (runs
top-16, top-17, top-20 and top-21), whose pictures are in those folders'
history.

The grid before the fixes
-------------------------

``scripts/ir_before.py`` reads a routed top and writes the copy:

* It takes out every second M7, M8 and M9 strap of each net, counted from
  the lowest, together with every via that lands on one. It first checks
  that each net's straps stand on one lattice at half the first plan's pitch,
  so a database that already has the first plan's pitch is refused.
* It keeps on each bump as many M9 pins as the first plan had under the
  16 um pad. The first plan spaced each M8 and M9 pair 3.4 um apart and the
  doubled grid 1.525 um, so a VDD pad now covers two kept straps where the
  first plan had one. The pin nearest the first plan's strap is kept.
* It takes out the M2 to M5 vias on every rail that lies exactly on a tile's
  halo edge, between the ends of the tile's halo.
* It checks that every strap layer is left at the first plan's pitch and
  that ``check_power_grid`` finds both nets connected.

On the routed top of run top-16 the script reports:

.. code-block:: text

   ir-before: VDD M7: 98 straps at 5.400 um pitch, 49 added ones to take out
   ir-before: VDD M8: 22 straps at 6.250 um pitch, 11 added ones to take out
   ir-before: VDD M9: 84 straps at 6.250 um pitch, 42 added ones to take out
   ir-before: VDD: took out 3523 M6-M7, 1617 M7-M8, 1386 M8-M9 vias
   ir-before: ok   VDD bumps: 15 strap pins left, 0 bumps with none
   ir-before: VSS: took out 3301 M6-M7, 1666 M7-M8, 1428 M8-M9 vias
   ir-before: ok   VSS bumps: 15 strap pins left, 0 bumps with none
   ir-before: VDD: took out 0 M2 to M5 vias on the rails of the tile halo edges
   ir-before: ok   VSS M8 pitch: 12 straps, first plan 12.500 um

Run top-16 was built before the halo fix, so its halo rails carry no stacks
and none were taken out. To see that the script finds them, the floorplan,
pin, port buffer and power grid stages were run on the current flow in a
work folder. There the script took out 1,056 VDD vias (352 stacks of three),
and ``scripts/check_top_floorplan.py`` on the copy fails with the 16 untied
stretches that ``runs/top_ir_rows.rst`` lists for the grid before the fix:

.. code-block:: text

   ir-before: VDD: took out 1056 M2 to M5 vias on the rails of the tile halo edges
   FAIL VDD row ROW_278 rail at y 75.870 x 153.972 to 275.580 (121.608 um) has no via to the grid
   FAIL every rail of 4748 row segments tied to the grid through M1 to M5 (16 not)

The copy differs from a top built on the first plan in two ways. The M7
straps of both nets and the M8 and M9 straps of VSS are where the first
plan put them, but the VDD straps of M8 and M9, and so the kept VDD pin of
each bump, sit 1.875 um nearer their VSS partner. The cells and signal
routes are those of a top placed and routed under the doubled grid, which
left fewer M7 tracks to signals.

How the maps were made
----------------------

``make ir-maps-before`` runs ``scripts/ir_before.py`` on ``HIER_TOP_DB`` and
then ``make ir-maps`` on the copy. Its output goes to ``HIER_IR_BEFORE``
(``build/hier/power/before`` unless you set it) and its maps to
``HIER_IR_BEFORE_PNG`` (``runs/ir_before_routed``). It uses the SAIF of the
normal run in ``build/hier/power``. ``make ir-maps`` now takes its output
folder from ``HIER_IR_OUT`` and draws every map from blue at 0% to red at
``HIER_IR_CEILING`` (4.5% of the supply), so both sets share one scale. The
grid before the fixes is meant to miss the limits, so ``ir-maps-before``
fails only when the maps cannot be made.

For this record the inputs were copied into ``build/try_irmaps``: the routed
top of run top-16, the routed tile that hierarchy run 4 used, both levels'
SS SPEF from their sign-off runs and run 4's workload SAIF. Both sets were
run from there:

.. code-block:: text

   make ir-maps-before HIER_BUILD=build/try_irmaps HIER_TOP_DB=build/try_irmaps/inputs/hubli_scc16b.odb \
       HIER_TILE_DB=build/try_irmaps/inputs/scc_tile.odb HIER_SIGNOFF_OUT=build/try_irmaps/signoff
   make ir-maps HIER_BUILD=build/try_irmaps HIER_IR_OUT=build/try_irmaps/power/after \
       HIER_TOP_DB=build/try_irmaps/inputs/hubli_scc16b.odb HIER_TILE_DB=build/try_irmaps/inputs/scc_tile.odb \
       HIER_SIGNOFF_OUT=build/try_irmaps/signoff HIER_IR_PNG=runs/ir_after_routed

The maps after the fixes were drawn again at 4.5% from the same solutions
with the recipe's last command, ``scripts/ir_maps.py --ceiling 4.5``, since
the first pass ran with a lower ceiling.

Each tile instance drew 21.73 to 21.78 mW here, against 21.63 to 21.68 mW
in hierarchy run 4, because the tile's constraints now load the signature
outputs with 21 fF. The after set therefore reads up to 0.01 points above
run 4 at every instance. Run 4's grid, redrawn by the same command, gives
1.110 to 2.053% on VDD and 1.323 to 2.306% on VSS at 1.25 times, against
1.114 to 2.061% and 1.328 to 2.315% here.

Results
-------

Drop in percent of the supply at workload power for each level, the summed
worst spot at 1.25 times the power, and where that spot lies in the top's
frame. The tile's own drop is the same in both sets (VDD 0.507%, VSS 0.530%).

==========  ====  ======  ======  ======  ======  ==============  ==============
instance    rail  top     top     x 1.25  x 1.25  worst spot      worst spot
                  before  after   before  after   before (um)     after (um)
==========  ====  ======  ======  ======  ======  ==============  ==============
u_tile0     VDD   3.237   1.359   4.310   2.060   92.6, 125.9     89.6, 128.9
u_tile0     VSS   2.077   0.852   2.871   1.328   87.6, 95.9      89.6, 93.9
u_tile1     VDD   2.780   1.317   3.692   1.977   213.0, 134.9    214.0, 128.9
u_tile1     VSS   2.763   1.393   3.762   2.192   217.0, 128.9    217.0, 128.9
u_tile2     VDD   2.467   0.742   3.295   1.154   333.6, 89.9     337.6, 84.9
u_tile2     VSS   2.812   1.379   3.857   2.154   341.6, 128.9    338.6, 128.9
u_tile3     VDD   3.761   1.333   4.946   2.031   466.1, 125.9    468.1, 130.9
u_tile3     VSS   2.777   1.399   3.771   2.179   468.1, 130.9    463.1, 128.9
u_tile4     VDD   3.352   1.312   4.686   2.002   94.6, 10.6      92.6, 15.6
u_tile4     VSS   2.099   0.904   2.882   1.375   87.6, 45.5      87.6, 62.5
u_tile5     VDD   2.826   1.338   3.930   1.938   214.0, 12.6     214.0, 12.6
u_tile5     VSS   2.987   1.483   4.116   2.284   217.0, 12.6     214.0, 12.6
u_tile6     VDD   2.450   0.714   3.527   1.114   343.6, 10.6     336.6, 45.5
u_tile6     VSS   3.098   1.508   4.276   2.315   341.6, 12.6     338.6, 12.6
u_tile7     VDD   3.896   1.353   5.366   2.061   468.1, 10.6     468.1, 10.6
u_tile7     VSS   3.035   1.498   4.164   2.302   466.1, 12.6     463.1, 12.6
limit             1.8     1.8     3.0     3.0
==========  ====  ======  ======  ======  ======  ==============  ==============

Before the fixes the top's share is 2.08 to 3.90%, over its 1.8% at every
instance and rail, and the sum at 1.25 times is 2.87 to 5.37%. Only VSS of
tiles 0 and 4 stays under 3%. The worst instance is tile 7 on VDD. After
the fixes the top's share is 0.71 to 1.51% and the sum 1.11 to 2.32%, so
every instance meets its split. The tile's own share is unchanged by the
top's grid, and the spread between instances comes from where the bump
array falls on each tile.

The top's own cells read:

====  =======  ============  ====================  =======  ============  ====================
rail  before   at (um)       cell                  after    at (um)       cell
====  =======  ============  ====================  =======  ============  ====================
VDD   25.738%  212.7, 75.9   ``wire20227``         24.872%  213.4, 75.9   ``wire20405``
VSS   2.478%   209.1, 75.6   ``clkbuf_0_mem_clk``  1.446%   209.1, 75.6   ``clkbuf_0_mem_clk``
====  =======  ============  ====================  =======  ============  ====================

The VDD figure in both sets is the untied rail at y = 75.87 um along tile 1,
which run top-16 has because it predates the halo fix.

The maps are ``runs/ir_before_routed/u_tileK.png`` and
``runs/ir_after_routed/u_tileK.png``. Each shows the summed drop of VDD
above that of VSS in the top's frame, north up, two pixels a micrometre,
from blue at 0% to red at 4.5% of the supply. The total limit at workload
power is 2.4%.

Hot spots that need no fix
--------------------------

* After the fixes every instance's worst spot lies in the tile's middle
  column, and the highest, 2.315% at 1.25 times (tile 6 on VSS at 338.6,
  12.6 um in the south band), is under 3%. The top's solver feeds each
  tile's current into the middle of each of its M6 pins, so the M7 straps
  over that column carry more than they would with the current spread over
  the tile, and these spots read high.
* The tile's own worst spots, 0.507% on VDD at (27.1, 54.3) um and 0.530% on
  VSS at (118.8, 51.3) um in the tile's frame, are under the tile's 0.6% in
  every instance. No tile change follows from these maps.
* Before the fixes VSS of tiles 0 and 4 already met 3% at 1.25 times (2.871%
  and 2.882%), but the top's share there was 2.08% and 2.10%, over its 1.8%,
  so the split still needed the denser straps.
* The top's VDD spot at about 25% is the halo rail, which the via stacks
  fix. It is not in the tile maps and is not a matter of strap density.

What the maps leave out
-----------------------

* The top's solver takes each tile as one current per M6 pin, fed at the
  pin's middle, so the top's share over a tile is pessimistic in its middle
  column and optimistic at its ends.
* The activity comes from one run of the top bench's workload test (the
  power virus, 12,615 cycles), carried through the logic by the timer. Other
  seeds or patterns were not run, and the 1.25 factor stands in for them.
* Both levels are solved at SS only, with the rebuilt top drop matched to the
  solver at its own cells. On VDD the rebuilt drop differs from the solver by
  0.17% in both sets, against the 0.05% that the check allows. Hierarchy run
  4 took the untied halo rail to be the cause, which was not confirmed here
  either.
* The before copy has the doubled grid's placement and routing and the VDD
  straps of M8 and M9 1.875 um off the first plan, as described above.

Final maps
----------

Both sets on one routed top, before and after the fixes, were made on top
run 20 with tile run 20 and are compared instance by instance in
``runs/hier_ir_maps.rst`` (run 6).

Failing case
------------

``make ir-before-negative`` runs the script on its own output, whose straps
already have the first plan's pitch. It was refused:

.. code-block:: text

   ir-before: FAIL VDD M7 straps at 10.800 um pitch (0 off it), expected half the first plan's 10.800 um
   ir-before-negative: a grid already at the first plan's pitch was caught

On run top-17
-------------

``make ir-maps HIER_TOP_DB=build/hubli_scc17/final.odb`` made the after
maps on the final top of run top-17 (hierarchy run 5 in
``runs/hier_ir_maps.rst``, pictures in ``runs/ir_maps`` at the same fixed
4.5% scale). ``make ir-maps-before`` on the same database first did not make its
maps: ``scripts/ir_before.py`` took out 49 M7, 11 M8 and 42 M9 straps of
each net and the halo-edge stacks, but the solver then stopped with
PSM-0069 (connectivity failed on VDD), after 352 PSM-0038 warnings for M3
shapes at the M5 strap pitch on the four halo-edge rail heights.

Each of the 352 VDD stacks on the halo-edge rails also holds an M3 fill
patch (0.09 by 0.034 um) that the power grid generator adds. The script
took out the vias and left the patches floating. Its own connectivity
check passed because ``check_power_grid`` returned ``PSM-0069`` as a
string instead of raising. The script now takes the patches out too, cuts
the M5 straps that reached the halo-edge rail back to the previous rail of
their net, as the first plan had them, and fails unless the check returns
1. The rerun on run top-17 (11.5 min) made its maps:

.. code-block:: text

   ir-before: VDD: took out 1056 M2 to M5 vias and 352 M3 and M4 patches on the rails of the tile halo edges
   ir-before: VDD: shortened 352 M5 strap ends to the rail before the tile halo edge
   ir-before: ok   VDD connectivity: check_power_grid found every shape connected
   ir-before: ok   VSS connectivity: check_power_grid found every shape connected
   ir-maps: FAIL top VDD own cells: 28.084% at (214.4, 75.9) um (wire20133), at most 1.8%
   ir-maps: FAIL top VSS own cells: 2.860% at (3.8, 139.9) um (clock_delay_572), at most 1.8%

The highest of the sixteen rows, at power-virus load (top share) and at
1.25 times (sum of both shares):

==========  ======  ==========  ==========
instance    rail    top (%)     sum x1.25
==========  ======  ==========  ==========
u_tile7     VDD     3.955       5.266
u_tile3     VDD     3.825       5.084
u_tile4     VDD     3.428       4.627
u_tile6     VSS     3.136       4.232
==========  ======  ==========  ==========

The before grid gives the top 2.15 to 3.96% of drop at the tiles against
its 1.8% share, and 2.99 to 5.27% at 1.25 times, and the untied halo-edge
rail along tile 1 comes back at 28.1% (run top-16 read 25.7%). After the
fixes, hierarchy run 5 read 0.73 to 1.52% and 1.23 to 2.25% on the same
top.
