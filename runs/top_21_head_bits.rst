Top run 21: FIFO bits packed together in the head
=================================================

Cause
-----

Runs 19 and 20 ended their detailed route with 342 and 438 markers, 424
of run 20's in one 10 x 10 um window of the head. Run 17 had 5. The
router's reports per pass show that the whole head column at x = 10 to
20 um was the hard area in every run, run 17 included, and that runs 19
and 20 only crossed the line where the router stopped converging:

===========================  ==========  ==========  ==========
markers after pass           run 17      run 20      run 21
===========================  ==========  ==========  ==========
0                            14,911      21,831      14,513
1                            3,148       6,142       2,519
4                            37          740
6 (the last)                 5           438
===========================  ==========  ==========  ==========

``scripts/head_density.py`` reads the head in bins of 3 x 5 um. On run
20's routed top the column at x = 12 to 15 um stood at 70 to 113% of the
row area with up to 21.9 signal pins per um2, and 41 bins held over 15
pins per um2. The cause is the head pack (``head_pack.py``). It took the
free scan-flop slots row by row over the whole head width, so the 13
entry flops of each FIFO bit spread over a median of 24.3 x 10.0 um. The
bit's read multiplexer (about five AO222 and AO22 cells, which take all
13 entry flops and feed the R6 flop) then lands at the centre of its
flops, and for every bit that is the head's centre line. Run 17's pack
was the same (22.9 x 9.5 um), so the head was marginal in all three runs.

Fix
---

The pack now keeps each FIFO bit together: the 13 entry flops of bit b
and the R6 flop of bit b form one group, each S1 bit another, and the
groups go from north to south in the order of their mean height in the
first placement. The head rows are cut into bands of twelve rows
(``head_pack_band_rows``, 3.24 um), and within a band the free slots are
taken column by column (document Top floorplan, section Head).

Placement
---------

``scripts/head_density.py build/hubli_scc2N/5_place.odb`` (bins of 3 x
5 um, x from 0 to 33 um):

=======================================  ===============  ===============
figure                                   run 20           run 21
=======================================  ===============  ===============
FIFO bit spread, median                  24.3 x 10.0 um   4.0 x 3.0 um
worst bin, cell area                     90%              93%
bins over 80% of the row area            10               6
worst bin, signal pins per um2           20.1             16.7
bins over 15 signal pins per um2         29               3
=======================================  ===============  ===============

The worst bin by area in run 21 is in the west port buffers' rows
(x = 3 to 6 um, y = 130 to 135 um), not in the FIFO. One bit group in
256 still spans 26.1 um, where a group crosses the end of a band.

Run 21 is built from the floorplan on, on tile run 20's views, with the
flow of commit 4bfac10 and the ECO of commit 4242b92. Its floorplan to
global placement is therefore its own, where run 20 took run 18's.

Clock tree and global route
---------------------------

=============================  ==========  ==========  ==========  ==========
stage                          setup, 20   hold, 20    setup, 21   hold, 21
=============================  ==========  ==========  ==========  ==========
clock tree                     -2.3        -9.5        -14.7       -1.9
global route, before repair    -99.7       -14.5       -77.2       -36.2
global route, after repair     -20.9       -18.4       -68.1       -6.0
shift hold, before repair                  -55.3                   -34.8
shift hold, after repair                   -3.4                    -1.6
=============================  ==========  ==========  ==========  ==========

Figures in ps, from each stage's log (``make`` prints them). The misses
at the tree are the ``chain_so`` inputs of tiles 1 and 5 before the
balance on the routed estimate. The balance left the tiles at -8.7 to
-12.1 ps at SS and -5.8 to -9.2 ps at FF against the top's mean (run 20:
-10.2 to -12.5 and -0.7 to -5.6), and the clock groups within 699.9 to
757.7 ps at SS and 397.5 to 451.4 ps at FF.

The global route stage's hold repair inserted one buffer in all, an
HB4xp67 (``hold21636``) on the NAND2 output that feeds the 13
``write_select`` flops, ``fifo_empty`` and the ``head_select`` logic from
``resp_ready``. It adds 57 ps at FF and 157 ps at SS, and it left those
endpoints at -68.1 ps of setup at SS. A session on the shift stage's
database (routed estimate, func SDC) read +78.9 ps of hold slack at FF on
the worst path through that buffer, so the paths through it did not need
it at that point; what the repair saw when it inserted it was not traced.
Those endpoints are stream inputs timed against the reference register,
whose launch at SS is its late arrival (776.9 ps) while the
``write_select`` leaf is captured at its early one (651.0 ps): the same
derate window as the ``chain_so`` inputs (document Tile budgets, section
Clock window).

Detailed route and ECO
----------------------

The route stage (seven passes at most, eight threads) ended with no
marker, and the ECO's reroute did too:

==========================  =============================================
stage                       markers after each pass
==========================  =============================================
route, run 20               21,831, 6,142, 5,356, 1,458, 740, 473, 438
route, run 21               14,513, 2,519, 1,792, 132, 1, 1, 0
ECO reroute, run 21         7,659, 645, 434, 19, 2, 2, 0
==========================  =============================================

The routed wire came to 430.1 mm against run 20's 452.6 mm. So the
route's bound of seven passes did not act on run 21: its last pass is
the one that reached zero.

The ECO read the tiles on the extracted wires, trimmed their two nearest
clock buffers and repaired on the extracted wires:

.. code-block:: text

   eco: before repair
   worst slack max -70.9
   worst slack min -15.2
   eco: u_tile2 chain_so setup at SS 1.0 ps, hold at FF -13.9 ps, trimmed to -3.3 and -12.0
   eco: u_tile3 chain_so setup at SS 6.0 ps, hold at FF -15.2 ps, trimmed to -4.5 and -11.4
   eco: wires of 0 nets with router markers cleared
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 21 nets.
   eco: after slew repair
   worst slack max -70.9
   worst slack min -12.0
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO RSZ-0051] Resized 40 instances: 10 up, 0 up match, 0 down, 30 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: after repair
   worst slack max -29.8
   worst slack min -12.0

The slew repair, back in the ECO since the marked nets' wires are cleared
before it (none were marked on run 21), ran without a stop. The setup
repair could not buffer the tile reset net (``RSZ-0075`` on
``tile_rst_n[0]``) and could not take the HB4xp67 out of the
``resp_ready`` path, since the ECO leaves buffer removal out.

``runs/hubli_scc_routed.png`` is run 21's final database.

Sign-off on run 21
------------------

``signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc21 -D
tile_views=build/tile20_views -D tile_gds=build/tile20_views/scc_tile.gds
--out build/signoff21/hubli_scc -j 6 --record`` (30 min, with
``synth.v`` copied into the run's folder first; ``runs/hubli_scc_signoff.txt``):
SIGNOFF FAIL, 24 passed. Routing, LVS and DRC failed only on their
pending rows, which had nothing left to hold, so the rows were removed.
With the rows removed, ``signoff run ... --only routing,lvs,drc --out
build/signoff21_rld -j 4`` gave PASS on all three (routing 6 of 6 items,
LVS 7 of 7, DRC 3 of 3 in the deck's sampled windows; 25 min). Slack and
electrical stay open, so 27 of the checks pass in all.

=============================  ====================  ====================
figure                         run 20                run 21
=============================  ====================  ====================
setup, func, SS                -7.8 ps (17)          -27.3 ps (51)
setup, func, TT and FF         met                   +99.6 and +154.9 ps
hold, func, FF                 -14.0 ps (1,175)      -4.6 ps (103)
hold, func, SS and TT          met                   +18.8 and +8.1 ps
hold, shift, FF                -14.2 ps (1,220)      -4.3 ps (71)
hold, shift, SS and TT         met                   +15.0 and +6.7 ps
slew pins over 320 ps, SS      5, worst 353.5 ps     6, worst 348.8 ps
routing violations (shorts)    324 (84)              none
LVS                            24 shorts             clean
DRC (sampled windows)          M4, M5, V4, V5        clean
=============================  ====================  ====================

The hold misses at FF are the ``chain_so`` inputs (worst ``chain_so_2[292]``
into ``u_tile2``), the derate window of document Tile budgets, section
Clock window. The stream inputs no longer miss hold (run 20's worst was
``stim_valid``).

The worst setup is the tile reset. Synthesis merged the eight
``tile_rst_n`` registers into one, ``tile_rst_n[0]``, which the placer put
at x = 74 um over column 0, and its net reaches ``u_tile3`` and ``u_tile7``
390 um east through a chain of buffers (-27.3 and -26.9 ps; ``u_tile6``
-5.3 ps): launched at 777 ps behind ten
delay buffers at SS, it arrives at the tiles about 380 ps later. The ECO's
setup repair could not buffer that net again (``RSZ-0075``). On run 20 the
same flop sat at x = 81 um and met the top's own timing, while flat timing
missed by 42.9 ps into ``u_tile6``. The cause is the one flop for eight
tiles; placing it at the middle of its loads, or keeping one per tile,
would cut the distance by half. The other setup misses are 46
``chain_so`` inputs of all eight tiles (-0.1 to -7.9 ps, the worst on
tiles 3 and 7, which the ECO trimmed early for their hold),
``sig_data[12]`` (-1.6 ps) and the R6 head gate's enable (-0.4 ps).

The six slew pins are the scan connections between S2 spine flops
(``spine_data_inverted[156]`` QN to ``[155]`` SI, 348.8 ps). The ECO's
slew repair found 21 violations on the routed wires of the route stage
and buffered them; why it left these six was not traced.

Clock tree trials for the derate window
---------------------------------------

The ``chain_so`` window shrinks with the top's insertion, so three
variants of the tree stage were run on copies, from run 21's placement
(``build/hubli_scc21/5_place.odb``), each in a folder of its own and
judged at the end of the tree stage on the placement estimate. None is in
the flow.

==========================================  ==========  ==========  ==================  ============
variant                                     first       final       groups at SS        mean at SS
                                            target      target      after balancing     (top's own)
==========================================  ==========  ==========  ==================  ============
run 21 as built                             600.8 ps    662.2 ps    645.3 to 665.6 ps   656.2 ps
A: BUFx12f clock repeaters, target kept     639.0 ps    639.0 ps    621.0 to 699.8 ps   629.1 ps
B: first target kept                        600.8 ps    600.8 ps    582.1 to 676.5 ps   594.7 ps
C: own trunk to the tiles                   602.9 ps    659.8 ps    637.9 to 662.7 ps   655.1 ps
==========================================  ==========  ==========  ==================  ============

* The balance sets its target at the latest tile or at the latest top
  group within 60 ps of it, adds whole delay buffers (25 ps) rounded to
  the nearest, and sets its target again in each of three rounds. The
  rounding overshoots, so each round's target comes out 20 to 40 ps above
  the last: 600.8, 621.7 and 662.2 ps in run 21. Keeping the first target
  (B, with the count rounded down past a quarter step) took the top's
  mean to 594.7 ps, but the leaves that then count as late were hung from
  leaves up to 131 um away, and the groups spread to 94 ps.
* Stronger repeaters on the clock wires (A) made the tiles later (latest
  586.2 ps before balancing, against 559.1 ps), since every BUFx12f loads
  the branch it hangs on more.
* An own trunk of seven BUFx16f from the port to a tap at each column
  centre on the spine (C) brought the tile pins no earlier: the tiles
  arrived at 506 to 556 ps before balancing. A listing of every group
  before balancing showed why. The latest groups are the top's own
  ungated leaves (665.5, 642.2, 602.9, 599.5 ps ...), the FIFO gate groups
  arrive at 533 to 538 ps and the tiles at 506 to 556 ps, so the top's
  register tree, not the tiles, sets the target.

Less insertion therefore needs a faster register tree at the top, which
the tiles would then follow, and a balance that does not raise its
target. That is left for the next build; the window stays open.

The tile reset
--------------

The tile's SDC gives ``rst_n`` 320 ps of the cycle outside the tile
(``constraints/scc_tile_func.sdc``, the spine inputs), which its SS view
turns into a setup of 362.7 ps at the pin. On run 21 the top spends about
83 ps of clock-to-output and 380 ps of buffered wire from ``tile_rst_n[0]``
at x = 74 um to ``u_tile3`` and ``u_tile7``, so it misses by the 27.3 ps
that sign-off reads. The eight tiles' ``rst_n`` pins sit on the spine at
x = 83.3, 207.7, 332.3 and 456.8 um, so a register at their middle
(x = 270 um) is at most 187 um from each.

A trial on a copy of run 21's placement moved the register there and
repaired setup on the placement estimate (worst slack +20.1 ps with ideal
clocks), but the net kept the buffers that the first repair had placed
along the old route, and after the tree the reset reached ``u_tile3`` at
-96.7 ps. The register has to be placed at the middle of its loads before
the placement stage builds its buffer tree, which is left for the next
build.
