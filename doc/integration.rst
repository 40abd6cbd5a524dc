Integration notes
=================

Hubli-SCC has two levels. The tile ``scc_tile`` is a hardened block that
the top ``hubli_scc`` places eight times, and the top is a hardened block
that you place in the test partition and connect to the memory controller,
the fabric and the eight compute clusters. These notes give each level's
hand-off views and what you need to place, clock, reset, test and power
it. Behaviour at the ports is in *Hubli-SCC interface*, and the reasons
behind the sizes are in *Hubli-SCC specification*.

The design is not signed off. The latest finished top is run 31
(``runs/top_31_outputs.rst``, commit a9fca4b), on tile run 23, whose
sign-off figures are tile run 21's to the last digit. The tile gives
SIGNOFF PASS; the top fails the sign-off command's slack check (setup at
SS on ``chain_so`` inputs, hold at FF on scan and ``chain_so`` inputs
after the output ECO), and the project's flat timing across the hierarchy
fails on the same paths (hierarchy run 20). The layout of the flow that
mends the output ECO's hold misses (top run 32, commit 1cb68e9,
``runs/top_32_read_order.rst``) did not finish, so no hand-off view or
figure below comes from it.
Its IR maps, skew, scan shift, Vt mix and channels pass. No views were
written from run 31. The figures below come from run 31 where they name it
(Clocks and modes, Scan and Power of the top); the others come from top
run 29 (``runs/top_29_chain_track.rst``, commit c34402e, tile run 21),
whose sign-off gave SIGNOFF PASS on both levels
(``runs/hubli_scc_signoff_29.txt``) but whose flat timing and IR maps
failed (hierarchy run 19), or from earlier runs as named. The views of run
29 were written by ``make views-top`` (``build/views_t29``).

Every figure below names the run that made it. Tile run 21 is the routed
tile in ``build/scc_tile21``, built from a clean checkout, whose sign-off
figures are those of tile run 20 (``build/scc_tile20``) to the last digit
(``runs/top_28_clean_build.rst``, Tile run 21). Hierarchy run 19 is the
scan shift, Vt mix, flat timing, skew and IR maps of top run 29 with tile
run 21 (``build/hier29``). Run 29 was placed and routed afresh, and many
figures below were read only on earlier runs: tile run 20, top run 26g
(``build/hubli_scc26g``, built and signed off on the tile views of
``build/tile20_views5``) with its hierarchy run 16 (``build/hier26g``),
and top run 27. They were read from those runs' ``final.odb`` with
read-only OpenDB scripts, from their sign-off outputs, and from their views
and clock reports. Figures of tile run 20 were not read again on tile run
21, and figures of top runs 26g and 27 were not read again on run 29. The
tile's views named here are those of views run 3 (``runs/views.rst``, whose
tile part is that of views run 2), written from tile run 20.

Views
-----

``make views`` writes the views of both levels from their final databases
and layouts. It runs no flow stage, and it stops if a level's
``final.odb`` or ``final.gds`` is missing, so build them first with
``make tile-final`` and ``make top-final``.

========================  ======================================  ==============================
variable                  default                                 what it names
========================  ======================================  ==============================
``TILE_BUILD``            ``build/scc_tile``                      tile database and layout
``TOP_BUILD``             ``build/hubli_scc``                     top database and layout
``VIEWS_OUT``             ``build/views``                         where the views are written
``VIEWS_SDC_DIR``         ``constraints``                         where the mode SDCs are read
========================  ======================================  ==============================

To write the views of the runs named above elsewhere, for example::

   make views TILE_BUILD=build/scc_tile21 TOP_BUILD=build/hubli_scc29 VIEWS_OUT=build/views29

The views of top run 29 in ``build/views_t29`` were written by ``make
views-top`` with ``TILE_BUILD=build/scc_tile21``. The tile's Liberty views
that it wrote there are byte for byte those of the tile flow
(``build/scc_tile21/views``; ``runs/top_29_chain_track.rst``, Hand-off
views).

``make views-tile`` and ``make views-top`` make one level each. The top's
Liberty and SDC sessions read the tile's Liberty views from the same
``VIEWS_OUT``, so the top always comes after the tile. Each level's
folder ``VIEWS_OUT/LEVEL/`` holds:

=======================  ============================  ==========================================
view                     file                          made by
=======================  ============================  ==========================================
layout                   ``LEVEL.gds``                 a copy of the level's ``final.gds``
abstract                 ``LEVEL.lef``                 ``write_abstract_lef``, obstructions
                                                       rewritten (see below)
timing                   ``LEVEL_SS.lib``,             ``write_timing_model`` on the ``func``
                         ``LEVEL_TT.lib``,             SDC, one corner in each session
                         ``LEVEL_FF.lib``
netlist                  ``LEVEL.v``                   ``write_verilog`` without fill, tap and
                                                       decap cells
parasitics               ``LEVEL_SS.spef``,            OpenRCX with the kit's rule file
                         ``LEVEL_TT.spef``,
                         ``LEVEL_FF.spef``
constraints              ``LEVEL_func.sdc``,           ``write_sdc`` after the mode's SDC is read
                         ``LEVEL_shift.sdc``           on the extracted layout
clock insertion          ``reports/*.tsv``             register clock arrivals, one file and
                                                       session for each mode and corner
=======================  ============================  ==========================================

Sessions and logs are under ``logs/``. Each session reads one database and
runs on two threads, except the tile's abstract session, which takes the
tile flow's own setting of four threads from ``flow/scc_tile/config.tcl``.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in its own session with only that corner's
kit Liberty loaded, because with several corners loaded every view gets the
slow corner's clock-to-output. The session reads the extracted SPEF and the
level's ``func`` SDC with ``::writing_views`` set, which leaves out the
SDC's BUFx2 driver on every input. ``write_timing_model`` would otherwise
add that driver's delay into every arc, and the level above times its own
drivers into the view's input pins. The tile's SDCs also leave out their
output loads there, since ``write_timing_model`` builds the load into every
output arc. The top's SDCs keep their 4 fF output load. The top's views are
timed through the tile's views of the same corner.

``write_timing_model`` leaves the SDC's 5% derates out of its setup and
hold arcs, and takes every pin at a zero transition. Since commit ef47966
each Liberty session therefore also sets the tile's ``clk`` to the
transition that the top's tree gives it (``flow/scc_tile/clock_pin.tcl``:
30 ps at SS, 20 ps at TT, 15 ps at FF) before writing the model, and
``scripts/view_checks.tcl`` measures every input's setup and hold check
from the derated paths of the same session at data transitions of 0, 20,
40, 80 and 160 ps. ``scripts/view_patch.py`` puts these into the model as
tables over the constrained pin's transition (template
``view_check_slew``), and fails unless the same measurement without derate
at a zero transition equals the model's own value. On tile run 20 all 1,112
checks at each corner agree with the model to 0.000 ps, and the hand-off
tile views written by ``make views`` (into ``build/views_t20``) are line
for line the tile flow's own (``build/tile20_views2``). On top run 29
the 8,894 input checks at each corner agree with the model within
0.000 ps (``runs/top_29_chain_track.rst``, Hand-off views). The SDC bounds
``mem_rst_n`` and ``fab_rst_n`` with ``set_max_delay``, so
``view_patch.py`` shifts their derated rows by the model's offset from the
analysis (``build/views_t29/hubli_scc/logs/hubli_scc_CORNER_patch.log``).
The clock tree
paths are derated by the level above as cell delays. The tile's
clock-to-output arcs are not those of ``write_timing_model``, which gives
each output one arc at or near its latest plain arrival:
``scripts/view_arcs.tcl`` measures each output's earliest and latest
derated arrival from ``clk`` at every load of the arc's table, with
``scan_en`` free, and ``scripts/view_arcs.py`` sets the arc to their
geometric mean. A parent that derates the tile instance late by r and
early by 1/r, where r is the square root of the largest ratio of latest to
earliest, gets back both ends, so it reads no path out of the tile later
for hold or earlier for setup than the tile itself does. The top's SDCs
do so (``constraints/hubli_scc_tile_derate.sdc``, made by ``make
tile-derate`` from the tile's views, 0.914 early and 1.094 late on tile
run 22; ``doc/tile_budgets.rst``, Clock-to-output arcs), and the top's flow
stops when that file is not the one that the tile's views give (``make
tile-derate-check``). A parent that times the tile with its global derates
alone reads an output up to the window's half-width later for hold and
earlier for setup than the tile does. The top's clock ports stay at a zero transition in the
top's views.

Constraints
~~~~~~~~~~~

The committed SDCs (``constraints/scc_tile_func.sdc`` and the others) take
their port delays from the mean clock arrival at the level's registers,
through the ``at_mean_arrival`` procedure of the sign-off tool. The SDC
views are those files as read on the extracted layout with all three
corners loaded, written back by ``write_sdc``, so that they stand alone.
Each port delay there has a ``-reference_pin`` on one register's clock pin,
the one nearest the mean arrival at every corner:

=====  =====  ==============================================================
level  mode   reference registers
=====  =====  ==============================================================
tile   func   ``chain_si[86]$_DFF_P_/CLK``
tile   shift  ``group_channels[457]$_DFF_P_/CLK``
top    func   ``u_resp_merge.fifo_word_inverted[2287]$_DFF_P_/CLK``
              (``mem_clk``), ``ahb_hrdata[17]$_DFFE_PP_/CLK``
              (``fab_clk``)
top    shift  ``u_stim_split.spine_data_inverted[187]$_DFF_P_/CLK``
=====  =====  ==============================================================

The tile's registers are those of tile run 20 in views run 3 and in
``build/views_t26g/scc_tile``. The top's are those of top run 26g
(``build/views_t26g/hubli_scc/logs/sdc_MODE.log``). They were not read
from the views of run 29 (``build/views_t29/hubli_scc/logs/sdc_MODE.log``).

In ``shift`` the SDC holds ``scan_en`` at 1, and OpenSTA passes no clock
through a clock gate whose test enable is held at 1. The mean in ``shift``
is therefore taken over the ungated registers only.

Parasitics
~~~~~~~~~~

Both levels are extracted as their flows extract them, with
``extract_parasitics`` and ``rcx_patterns.rules``. The kit has one rule set,
so the three SPEF files of a level are the same file under three names. The
tile's SPEF of views run 3, copied from views run 2, is the tile flow's
``final.spef`` of run 20 but for its date line.

The tile
--------

Outline and pins
~~~~~~~~~~~~~~~~

The tile is 120.528 x 60.480 um (tile run 20), and tile run 21's sign-off
reads the same die area, 7,289.5 um2. In its own frame the north
edge faces the cluster and the south edge faces the spine. The pins are
0.2 um deep. The placement below was read from ``build/scc_tile20/final.odb``
with a read-only OpenDB script:

=================================  ======  ======  ==============================================
pins                               edge    layer   placement
=================================  ======  ======  ==============================================
``chain_si[511:0]``                north   M3      chain order from west to east, ``chain_si[i]``
                                                   beside ``chain_so[i]``, a pair every 0.231 um
                                                   on average
``chain_so[511:0]``                north   M5
``chain_ce``, ``chain_se``         north   M3, M5  middle of the edge (x = 60.2 and 60.3 um)
``stim_*``, ``resp_*``,            south   M3, M5  alternating layers, toward the spine
``cfg_*``, ``sig_misr[31:0]``,
``scan_*``, ``rst_n``
``clk``                            south   M5      middle of the edge (x = 60.156 um)
``VDD``, ``VSS``                   inside  M6      13 straps each, across the tile
=================================  ======  ======  ==============================================

The abstract blocks M1 to M5 over the whole tile, except a 0.3 um strip on
M3 and M5 along the north and south edges, where you reach the pins. M6 is
blocked only by the supply straps, which are the supply pins, so the top can
route over the tile on M6 between the straps and on M7. Inside the strips
the tile's own wires are in the abstract as drawn (``write_abstract_lef
-bloat_factor 0``, ``flow/common/abstract_strips.tcl``): the part of a
pin's own wire that lies in a strip is part of that pin, and every other
shape is blocked across the strip in its own columns, or as drawn where a
pin shares its columns. On tile run 20 that is 1,145 wire pieces added to
their pins and 223 shapes blocked (commit d97609f). Commits 7dd5776 and
0cb3fe4 read these shapes with the tool's default bloat, which merges
neighbouring shapes of different nets (one M5 rectangle of 118.2 by
0.65 um along the north edge over 519 nets), so their abstracts are not
to be used.

Clock
~~~~~

The tile has one clock port, ``clk``. It carries ``mem_clk`` in ``func``
and the shift clock ``scan_clk`` in ``shift``, through the same tree, so
the insertion is the same in both modes, and the ``shift`` reports give the
same figures as the ``func`` ones. The figures are the arrival at the
tile's 3,771 registers, midway between the early and the late arrival with
the 5% derates, from ``clk`` driven by the SDC's BUFx2, as sign-off times
the tile alone (``reports/scc_tile_MODE_CORNER.tsv``, tile run 20, views
run 3, copied from views run 2):

======  ============  ==========  ==========  ===============================
corner  earliest      mean        latest      Liberty view's clock tree path
======  ============  ==========  ==========  ===============================
SS      179.4 ps      224.5 ps    248.2 ps    132.6 to 215.4 ps
TT      126.3 ps      156.7 ps    172.4 ps    97.4 to 152.9 ps
FF      96.5 ps       118.6 ps    130.0 ps    77.7 to 118.3 ps
======  ============  ==========  ==========  ===============================

The earliest register is ``u_mode_regs.group[3].code[1]`` at every corner,
and the latest ``u_xmask.group[27].shadow[0]`` at SS, ``mask[431]`` at TT
and ``u_xmask.group[1].shadow[11]`` at FF. The last column is the
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in the
Liberty views, rising edge, which is what the top's tree sees of the tile.
It has neither the driver nor the derates, so at SS it lies 33 to 47 ps
below the reports. The arrivals in place under the top are given under
The top, Clocks and modes.

Port budgets
~~~~~~~~~~~~

The tile is timed alone against budgets that add the top's share to the
top's own figures. *Tile port budgets* derives them (the chain ports'
early budgets in its section Clock window at the chain ports), and the SDCs
are the reference. All delays count from the mean clock arrival at the tile's
registers. ``constraints/scc_tile_func.sdc`` and
``constraints/scc_tile_shift.sdc`` set the following. They are unchanged
since commit 5e99b4a, and tile run 21 signs off with them (setup
+0.491 ps at SS, hold +1.208 ps, ``runs/scc_tile_signoff.txt``):

==========================================  =========  =========  ==========  ==========
ports                                       input max  input min  output max  output min
==========================================  =========  =========  ==========  ==========
``chain_so``                                705 ps     -12 ps
``chain_si``, ``chain_ce``, ``chain_se``                          710 ps      -16 ps
``stim_valid``, ``stim_data``, ``cfg_*``,   320 ps     0 ps
``rst_n``
``resp_valid``, ``resp_data``                                     280 ps      0 ps
``sig_misr``                                                      690 ps      0 ps
``scan_en``, ``scan_in``, ``scan_out``      500 ps     0 ps       500 ps      0 ps
every port in ``shift``                     3,000 ps   0 ps       3,000 ps    0 ps
chain ports in ``shift``                               -12 ps                 -16 ps
==========================================  =========  =========  ==========  ==========

When the tile is timed alone, every input is driven by a
BUFx2_ASAP7_75t_R, and every output drives 4 fF, except ``sig_misr``, which
drives 21 fF, the top's wire to the spine. The Liberty views leave out both
drivers and loads (Timing views). ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``.

Reset
~~~~~

``rst_n`` is synchronous and active low. It acts at the first ``clk`` edge
at which it is low, so one cycle is enough, and a stream word presented
while it is low is not taken. After reset ``chain_ce``, ``chain_se``,
``chain_si``, ``resp_valid`` and ``sig_misr`` are 0. ``resp_data`` is not
reset. In the top, ``rst_n`` comes from the memory reset through two spine
registers in each column (``rtl/scc_reset_sync.sv``), so all eight tiles
leave reset at the same edge.

Scan
~~~~

The tile has eight chains, ``scan_in[i]`` to ``scan_out[i]``, all on
``clk``. In tile run 20, chains 0 to 6 hold 472 flops and chain 7 holds
467, 3,771 in all, with no inverter on any scan path, so each chain
inverts once for each flop. These figures come from a read-only trace of
each chain through the SI pins of ``build/scc_tile20/final.odb``.
``scan_en`` selects the scan input of every scan flop and opens the test
enable of every clock gate, 341 of them (the ICG cells in
``build/scc_tile20/final.odb``). Hold it high for the whole shift, and
change it only while the clock is stopped.

``make scan-check`` passes the eight chains of tile run 21, 467 to 472
flops and 3,771 in all (44 s, ``runs/top_28_clean_build.rst``, Tile run
21). ``make scan-check-top`` on top run 29 with tile run 21's netlist
passes every chain, 34,849 flops in all (hierarchy run 19).

Power
~~~~~

The tile's grid has M1 and M2 rails, M5 straps and M6 straps, with added
straps over the north band and, from tile run 20, M5 strap feet under the
south pins at half the strap pitch (``runs/scc_tile_5_south_ties.rst``).
Its supply pins are the 13 VDD and 13 VSS straps on M6. The top joins them
from M7. The tile's share of the static IR drop limit is 0.6% of the supply
at power-virus power. Tile run 20 drops 0.340% on VDD and 0.450% on VSS
at sign-off, both at the east end of the band, about (118.8, 51.4) um in
the tile. On tile run 21 sign-off's IR check passes.

In place under top run 29 the tile drops 0.424% on VDD and 0.538% on VSS
in every instance (``make ir-maps``, hierarchy run 19).

Vt mix
~~~~~~

Tile run 20 has 23,304 cells: 23,246 RVT, 58 LVT and no SLVT
(``scripts/vt_mix.py``, the script of ``make vt-mix``, run read-only on
tile run 20 and top run 21).

Known limits of the tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty views cover ``func`` only. Shift timing across the boundary
  needs the netlist and SPEF in a flat session.
* The output arcs carry only the load that their tables index. Top run 29
  was built and signed off on tile run 21's own views
  (``build/scc_tile21/views``).

* The views' setup and hold checks are tables over the data transition at
  the tile's clock pin transition of ``flow/scc_tile/clock_pin.tcl``; a
  clock pin driven more slowly than that delays the tile's insertion beyond
  the view's. The transition at the tile clock pins was not read on run 29
  (it reached 66 to 69 ps at SS on top runs 23 and 25b, whose ECO trim has
  no limit on it).
  Figures in this document that name views run 3 or earlier come from the
  views without derates.

* The tile's views are written from its ``func`` SDC alone, so a parent
  that times ``shift`` through them applies the ``func`` checks at the
  ``chain_so`` pins. In ``shift`` the tile's own sign-off times the
  ``chain_so`` paths into the compactor capture flops as well, with the
  same -12 ps min budget (+1.2 ps of hold at FF on tile run 21), because
  the kit's scan flop has a check on D without a condition on SE.
  ``make chain-budgets``, like the timing excerpts, holds ``scan_en`` at
  the registers' SE pins in ``shift`` and leaves it free at the clock
  gates' (``scripts/scan_en_registers.tcl``), so that the band's gates pass
  the shift clock and the ``chain_so`` slack is read there too. On tile run
  21 at FF it reads -3.4 ps, where the sign-off reads +1.2 ps: the shift
  SDC picks the port delays' reference register with ``scan_en`` held at
  its port, over the ungated registers only (README, section Open items).

* The chain port budgets do not carry the top's derates. Their clock window
  (-10 to +6 ps around the top's mean) leaves out the 5% derates that the
  top applies over the whole insertion of both the reference register and
  the tile, so it is too narrow for the top's insertion of about 700 ps at
  SS and 400 ps at FF (*Tile port budgets*, Clock window at the chain
  ports). On top run 29 the chain balance and pair stages centre each
  ``chain_so`` input in that window with its port buffer, and the top's
  sign-off meets setup and hold there. Flat timing still misses setup on
  two inputs (hierarchy run 19), and ``flat-timing`` stays open in
  ``signoff/pending``.

* A path inside the tile does not appear in its Liberty view, so the top's
  slack leaves it out. The view also takes its pins as lumped
  capacitances, where the tile's nets behind them are resistive (576 ohm
  between ``clk`` and the root buffer; *Tile port budgets*, Views against
  flat timing, traced on top run 26g). On top run 29, in the flat analyses
  of stage 8_14, the flow's view read the ``chain_so`` inputs' setup at SS
  3.21 to 7.60 ps better than flat timing and their hold at FF 1.75 ps
  worse to 1.17 ps better. That gap was not traced. The stages pad to both, and flat timing of hierarchy run 19 still
  reads two inputs 1.7 and 0.2 ps short of setup at SS, where sign-off
  reads +3.0 and +2.9 ps (``runs/top_29_chain_track.rst``). A parent that
  times the tile by these views should allow for that difference or time
  the tile flat.

* The abstract has no antenna data.
* The netlist has no fill, tap or decap cells. Use the GDS for LVS.
* The SPEF is extracted as the flows extract, without the per-cut via
  resistances that sign-off sets.
* The SDC views take their port delays from one register's clock pin,
  so they apply to the flat netlist, not to the Liberty view.

The top
-------

Outline and pins
~~~~~~~~~~~~~~~~

The top is 528.12 x 140.94 um (top run 26g), and run 29's sign-off reads
the same die area, 74,433 um2. Tiles 0 to 3 form the north row and tiles 4
to 7 the south row, mirrored, with the head at the west end. The pins are
0.2 um deep. The placement below was read from
``build/hubli_scc26g/final.odb`` with a read-only OpenDB script, and was
not read on run 29:

=================================  ======  ======  ===========================================
pins                               edge    layer   placement
=================================  ======  ======  ===========================================
``chain_si_K``, ``chain_ce_K``     north   M3      in front of tile K, K = 0 to 3, at the x of
                                                   the tile's own pin
``chain_so_K``, ``chain_se_K``     north   M5
``chain_*_K``, K = 4 to 7          south   M3, M5  in front of tile K, as above
``mem_clk``                        north   M5      channel between columns 1 and 2
                                                   (x = 277.068 um)
``stim_*``, ``resp_*``,            west    M4, M6  alternating layers, stimulus north of the
``ahb_*``, ``scan_*``,                             spine and response south of it
``fab_clk``, ``mem_rst_n``,
``fab_rst_n``
``VDD``, ``VSS``                   inside  M9      bump pads, see Power
=================================  ======  ======  ===========================================

Every data port that the logic uses has one buffer beside its pin inside
the top, 8,927 of the 8,968 signal ports on top run 26g (read from its
``final.odb``). The port buffer stage places a BUFx2 at each, and later
stages resized some of them. The ``chain_so`` buffers are the pads that
the chain balance stages chose:

==========================================  =====  ===========================================
ports                                       count  buffer on top run 27
==========================================  =====  ===========================================
``chain_si_K``, ``chain_ce_K``,             4,112  BUFx2, RVT
``chain_se_K``
``chain_so_K``                              4,096  HB1xp67 to HB4xp67 and BUFx2 to BUFx6f,
                                                   823 RVT, 2,889 LVT and 384 SLVT
``stim_data``, ``stim_valid``               257    HB4xp67, RVT
``stim_ready``, ``resp_data``,              258    BUFx2, RVT
``resp_valid``
``resp_ready``                              1      BUFx4f, LVT
``ahb_*``                                   53     BUFx2, RVT (43), HB4xp67, RVT (10)
``scan_in``                                 73     HB4xp67, RVT
``scan_out``                                73     BUFx2, RVT
``scan_en``, ``fab_clk``                    2      BUFx4, RVT
``mem_rst_n``, ``fab_rst_n``                2      BUFx2, RVT
==========================================  =====  ===========================================

The buffers were not read on run 29, whose pad stages chose the
``chain_so`` masters again (its Vt counts are under Vt mix). Where a pair
or balance stage put a second ladder buffer between the port and its pad
(49 inputs on top run 27), the table counts that buffer, and the pad
follows it. On top run 26g the buffers sit a median 2.2 um from their
pins, and 62 of the 73 ``scan_in`` buffers 5 to 13 um. The 40 AHB inputs
that no logic reads (``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hwdata[31:2]``) have no buffer. ``mem_clk`` has none either and drives two buffers of its
tree directly. The abstract blocks M1 to M9 over the whole top, except a
0.3 um strip along the north and south edges on M3 and M5, a 0.3 um strip
along the west edge on M4 and M6, and the 75 bump pad pins on M9. Inside
the strips the top's own wires are pin pieces or obstructions as in the
tile's abstract (``build/views_t29/hubli_scc/logs/abstract.log``). Nothing
of yours may route over the top.

Clocks and modes
~~~~~~~~~~~~~~~~

Connect ``mem_clk`` to the memory controller's 1.0 GHz clock and ``fab_clk``
to the fabric's 500 MHz clock. The two are asynchronous. In scan shift the
test clock controller must drive the same shift clock onto both ports and
hold ``scan_en`` high. There is no clock mux inside the block.

``mem_clk`` enters on the north edge between columns 1 and 2, where the
trunk of the tree starts. ``fab_clk`` enters on the west edge. The
``fab_clk`` tree is balanced to the insertion of the ``mem_clk`` tree, so
the shift clock reaches both domains together.

The insertion below is the arrival at the top's own registers, midway
between early and late with the 5% derates, with the SDC's BUFx2 driver on
each clock port, as sign-off times the top (``reports/hubli_scc_MODE_CORNER.tsv``,
top run 26g on the tile views of tile run 20, ``build/views_t26g``). It was
not read on run 29, whose views hold reports of their own
(``build/views_t29/hubli_scc/reports``). For the
eight tile ``clk`` pins the table gives the lowest and the highest midway
arrival of the eight. In ``shift`` the one shift clock reaches both ports,
and the ``fab_clk`` registers are counted with the ``mem_clk`` ones.

======  ======  ==========  ===========================  ===========  ========  ==========
mode    corner  clock       where                        earliest     mean      latest
======  ======  ==========  ===========================  ===========  ========  ==========
func    SS      mem_clk     4,619 top registers          635.1 ps     688.8 ps  707.7 ps
func    SS      mem_clk     8 tile ``clk`` pins          507.8 ps               514.8 ps
func    SS      fab_clk     62 registers                 714.6 ps     717.8 ps  721.5 ps
func    TT      mem_clk     4,619 top registers          465.0 ps     499.0 ps  529.1 ps
func    TT      mem_clk     8 tile ``clk`` pins          370.2 ps               373.1 ps
func    TT      fab_clk     62 registers                 506.8 ps     510.1 ps  513.4 ps
func    FF      mem_clk     4,619 top registers          368.0 ps     391.8 ps  429.6 ps
func    FF      mem_clk     8 tile ``clk`` pins          290.5 ps               295.4 ps
func    FF      fab_clk     62 registers                 388.7 ps     392.2 ps  395.5 ps
shift   SS      scan_clk    4,681 top registers          635.1 ps     689.2 ps  721.5 ps
shift   SS      scan_clk    8 tile ``clk`` pins          507.8 ps               514.8 ps
shift   TT      scan_clk    4,681 top registers          465.0 ps     499.1 ps  529.1 ps
shift   TT      scan_clk    8 tile ``clk`` pins          370.2 ps               373.1 ps
shift   FF      scan_clk    4,681 top registers          368.0 ps     391.8 ps  429.6 ps
shift   FF      scan_clk    8 tile ``clk`` pins          290.5 ps               295.4 ps
======  ======  ==========  ===========================  ===========  ========  ==========

The tiles' registers arrive later by the tile's own insertion. The
earliest ``mem_clk`` register of the top is the spine register
``u_stim_split.spine_data_inverted[107]`` at every corner, and the latest
the head register ``u_stim_split.head_data[3]`` at SS and the input
pipeline flop ``scan_pipe_scan_in_32`` at TT and FF. The ``fab_clk`` mean
lies 29.0 ps after the ``mem_clk`` mean at SS, 11.1 ps after it at TT and
0.4 ps after it at FF.

Across the hierarchy on top run 31, the tiles' registers included,
``mem_clk`` spreads over 89.9 ps at SS (614.7 to 704.6 ps) and 54.3 ps at
FF (359.5 to 413.9 ps) over 34,787 registers, and the shift clock the same
over 34,849, within the 100 ps skew limit. The ``fab_clk`` registers
spread over 5.0 ps at SS and 4.8 ps at FF (``make skew``, hierarchy run
20). On top run 29 the same spreads were 77.8 and 55.1 ps (hierarchy run
19). In place under top run 26g, with the tiles' own trees, the tiles'
registers lay at 654.1 to 730.1 ps at SS and 372.8 to 411.2 ps at FF, and
the top's own ``mem_clk`` registers at 635.1 to 707.7 ps and 368.0 to
429.6 ps (``make skew``, hierarchy run 16, ``build/hier26g/run.log``).

The Liberty views of top run 26g (``build/views_t26g``) give these clock
tree paths, rising edge, without the driver and the derates. They were not
read on the views of run 29:

======  ===============  ===============  ===============  ===============
corner  ``mem_clk`` min  ``mem_clk`` max  ``fab_clk`` min  ``fab_clk`` max
======  ===============  ===============  ===============  ===============
SS      586.5 ps         492.0 ps         691.9 ps         728.9 ps
TT      433.8 ps         519.5 ps         492.3 ps         518.6 ps
FF      346.3 ps         425.0 ps         378.5 ps         399.1 ps
======  ===============  ===============  ===============  ===============

At TT and FF both ``mem_clk`` entries are the top's own registers. The
min is the early arrival at the earliest one,
``u_stim_split.spine_data_inverted[107]``, and the max the late arrival at
the latest one, ``scan_pipe_scan_in_32``. At SS the min is that same
register, but the max is the late arrival at the latest tile ``clk`` pin
(``u_tile4``), without the tile's own insertion. It lies 94.5 ps below the
min and 196.8 ps below the top's latest register in the same session.
These were read in a
read-only OpenSTA session set up as each Liberty session (run 26g's
database, the views' SPEF and tile Liberty of the corner, and the ``func``
SDC without the port drivers), with the derates set to 1.0. The cause
inside the timer was not traced. On top run 21 (views run 3) the min was
the earliest tile ``clk`` pin at every corner (``runs/views.rst``). Take the
insertion of ``mem_clk`` at every corner from the table above, not from the
views. The ``fab_clk`` entries are the early and the late arrival at the
earliest and the latest of the top's 62 ``fab_clk`` registers in the same
sessions.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's. They count from the mean clock
arrival at the top's own registers and are set in
``constraints/hubli_scc_func.sdc`` and ``constraints/hubli_scc_shift.sdc``:

==================================================  ========  ==========  ==========
ports                                               clock     late        early
==================================================  ========  ==========  ==========
``chain_so_K`` in, ``chain_si_K``, ``chain_ce_K``,  mem_clk   650 ps      0 ps
``chain_se_K`` out
``stim_valid``, ``stim_data``, ``resp_ready`` in,   mem_clk   450 ps      0 ps
``stim_ready``, ``resp_valid``, ``resp_data`` out
``ahb_*``                                           fab_clk   900 ps      0 ps
``scan_in[71:0]``, ``scan_out[71:0]``               mem_clk   500 ps      0 ps
``scan_in[72]``, ``scan_out[72]``                   fab_clk   1,000 ps    0 ps
every data port in ``shift``                        scan_clk  3,000 ps    0 ps
==================================================  ========  ==========  ==========

The late and early delays are the same for inputs and outputs.
``mem_rst_n`` and ``fab_rst_n`` have no clock. They
are bounded to 1,000 ps by ``set_max_delay`` and have no hold check,
because each enters a synchronizer. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 4 fF. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift``.

Resets
~~~~~~

``mem_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each
enters a two-flop synchronizer of its own domain
(``rtl/scc_reset_sync.sv``). The two are independent, so you may assert
and release either at any time, alone or with the other. Hold ``mem_rst_n`` low for at least 4 ``mem_clk``
cycles (4 ns) and ``fab_rst_n`` for at least 2 ``fab_clk`` cycles, with
the clocks running. *Hubli-SCC top derivations*, Reset lengths, derives
both.

After ``mem_rst_n`` rises, the head leaves reset 2 ``mem_clk`` edges later.
The tiles follow 2 edges after that, because their ``rst_n`` passes two
spine registers in each column, and ``stim_ready`` can first be high in
that cycle. The memory reset stops both streams and clears every tile. The
fabric reset clears ``CTRL``, which stops a running MISR, and leaves the
streams running.

Streams
~~~~~~~

Drive ``stim_valid`` only with a complete beat. All eight 32-bit slices of a
beat must be of the same word type and carry the same shift count, because
the tiles decode their slices on their own and run in lock step. Keep
``resp_ready`` high if you want the full rate. The block lowers
``stim_ready`` itself when responses back up, so no response is lost.

Chain interface
~~~~~~~~~~~~~~~

Each cluster connects ``chain_si_K``, ``chain_so_K``, ``chain_ce_K`` and
``chain_se_K``. The pattern format assumes one register in each direction on
the cluster side, clocked by the memory clock and enabled by ``chain_ce_K``.
A cluster with a different number of registers needs a different pattern
format.

Scan
~~~~

The top has 73 chains, ``scan_in[N]`` to ``scan_out[N]``. On top run 31
with tile run 23 they hold 62 to 562 flops, 34,849 in all, and ``make
scan-check-top`` shifts through every one of them (633 s, hierarchy run
20). The lengths of single chains below are those of top run 26g with tile
run 20 (62 to 562 flops), from a read-only trace of each chain through the
SI pins and the tile pins of ``build/hubli_scc26g/final.odb``, with each
tile chain counted at its length in tile run 20. They were not read on runs
29 and 31.

=============  ========  ============  ==========================================
chains         clock     flops         contents
=============  ========  ============  ==========================================
8K to 8K+7     mem_clk   474, and      the eight chains of tile K, each between
                         469 for       an input and an output pipeline flop, so
                         8K+7          two flops longer than in the tile
64 to 71       mem_clk   562, and      the top's own ``mem_clk`` flops, each
                         561 for 69    chain ending in an output pipeline flop
                         and 558 for
                         71
72             fab_clk   62            the top's 62 ``fab_clk`` flops
=============  ========  ============  ==========================================

No chain has an inverter on its scan path, so each inverts once for each
flop. ``scan_en`` selects the scan input of every scan flop and opens the
test enable of every clock gate, 2,743 of them on top run 31 (hierarchy
run 20), of which 15 are the top's own ICGx1 cells and 2,728 the tiles'
(341 in each). Drive the
same shift clock onto ``mem_clk`` and ``fab_clk``, hold ``scan_en`` high
for the whole shift, and change it only while the clocks are stopped.

``make scan-check-top`` delays each flop output by one time unit in its
simulation. Without that delay the check's zero-delay simulation lost bits
in the eight head chains of top run 21 in the release run
(``runs/scan_shift.rst``), where neighbouring flops' clocks pass different
numbers of buffers. Hold in shift is judged by sign-off.

Power
~~~~~

VDD and VSS bumps alternate in both directions at a 50 um pitch: 10
columns and 3 rows, 15 bumps of each supply (top run 26g, read from its
``final.odb``). Each bump is a 16 um pad on M9. In the abstract it is one
supply pin on each M9 strap of its net under the pad, three for a VDD bump
and two for a VSS bump, 45 VDD and 30 VSS pins in all, the pin shapes on
M9 that run 29's sign-off also reads. The bump rows are centred at y =
20.47, 70.47 and 120.47 um, and the first VDD bump covers x = 31.9 to 46.0
um in the south row (top run 26g, not read on run 29). *Top floorplan*,
Power, gives the top's straps from M5 to M9.

The static IR drop limit, 3% of the supply at 1.25 times power-virus power,
is shared between the levels, because their drops add: 0.6% in the tile
and 1.8% in the top at power-virus power. On top run 31 with tile run 23
the top's share at the tiles is 0.730% to 1.522%, the tiles' own 0.424 to
0.425% on VDD and 0.537 to 0.538% on VSS, and every sum of both shares at
1.25 times is within 2.219%, so every instance meets its split. The top's
own cells reach 1.662% on VSS at ``hold22016`` (208.8, 75.6 um, beside the
clock root buffer ``clkbuf_0_mem_clk``) and 1.525% on VDD, within their
1.8%; they draw 16.273 mW. These are ``make ir-maps`` of hierarchy run 20
(``runs/top_31_outputs.rst``, maps in ``runs/ir_maps_31``). On top run 29
the same cells reached 1.805% on VSS at ``clkbuf_0_mem_clk``, over their
share (hierarchy run 19). Sign-off's own IR check passes on both runs.

The maps of each instance before and after the IR fixes are those of top
run 26g (``runs/ir_before_routed``, ``runs/ir_after_routed``; ``make
ir-maps`` and ``make ir-maps-before`` of hierarchy run 16,
``runs/top_26e_slvt_pairs.rst``). With its grid as before the fixes, that
top gives the top's share at the tiles as 2.152% to 3.935%, against 0.734%
to 1.524% after them. ``make ir-maps-before`` was not run on run 29.

Vt mix
~~~~~~

On top run 29 the top's own cells are 23,593: 19,423 RVT, 1,669 LVT and
2,501 SLVT (10.60%). The SLVT cells are ``chain_so`` pads of the pad
ladder and buffers that the pair and balance stages put before a pad.
Their delay grows least from FF to SS, and so widens those inputs' window
between setup at SS and hold at FF. SLVT
is on the top flow's dont-use list for every other cell. With the eight
tiles of run 21 the partition has 210,025 cells, 2,133 of them LVT (58 in
each tile) and 2,501 SLVT (1.19%), against the limit of 35% SLVT (``make
vt-mix`` of hierarchy run 19 on ``build/scc_tile21/final.odb`` and
``build/hubli_scc29/final.odb``, ``runs/top_29_chain_track.rst``).

Signatures
~~~~~~~~~~

To use the MISR, stop the stream, write ``CTRL`` with ``MISR_CLEAR`` and
``MISR_EN`` set, wait until ``STATUS.CTRL_PENDING`` reads 0, then stream the
patterns. Read ``SIG_K`` for each tile at the end. A read waits for the
memory domain and returns ERROR while the memory domain is in reset.

Known limits of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Top run 29 gives SIGNOFF PASS with 29 checks passed
  (``runs/hubli_scc_signoff_29.txt``, ``build/signoff29/hubli_scc/report.json``),
  but the design is not signed off, because the project's own flat timing
  (next item) and IR maps (Power) fail on it.
  The worst setup is +2.88 ps at SS (``chain_so_3[479]`` into
  ``u_tile3``), and the worst hold +1.50 ps at FF in ``func``
  (``chain_so_4[2]`` into ``u_tile4``) and +1.7 ps in ``shift``. No pin is
  over the 320 ps slew limit. Routing has no marker, and DRC and LVS pass.
  The margins on the ``chain_so`` inputs are thin, because the last two
  balances (stages 8_13 and 8_14) centred their pads with the 0.3 ps
  flat-timing margin that their logs print.

* Flat timing across the hierarchy (hierarchy run 19) misses setup at SS
  on two inputs on the ladder's fastest pad: ``chain_so_7[479]`` into
  ``u_tile7`` (-1.7 ps) and ``chain_so_3[479]`` (-0.2 ps). It misses hold
  at FF, in ``func`` and ``shift``, on paths from tile registers into the
  top's response merge: ``u_tile4/resp_data[12]`` into
  ``u_resp_merge.column_data[140]`` (-6.4 ps), ``u_tile0/resp_data[19]``
  and ``u_tile4/resp_data[17]`` (-4.8 ps each). Sign-off and the top's
  views time the tiles by the tile's Liberty views, whose clock-to-output
  arcs stand at the tile's latest plain arrival and are derated early by
  the top, so these paths read +5.0 to +6.4 ps there and the miss does not
  show in the top's views (*Tile port budgets*, Clock-to-output arcs). It
  is an open row of ``signoff/pending``.

* In the Liberty views of top run 26g the ``mem_clk`` clock tree path at
  SS is not the top's insertion. Its max (492.0 ps) is the latest tile
  ``clk`` pin and lies below its min (586.5 ps), as described under Clocks
  and modes. This path was not read in the views of run 29. Take the
  insertion from ``reports/hubli_scc_func_CORNER.tsv``.
* The Liberty views cover ``func`` only and time the tiles by their own
  Liberty views, so no path inside a tile appears. Their output arcs
  include the SDC's 4 fF load, which the tile's no longer do.
* The abstract has no antenna data, and its only supply pins are the bump
  pads on M9.
* The abstract leaves a strip open along each edge on the pin layers (M3
  and M5 north and south, M4 and M6 west). Since commit d97609f the top's
  own wires inside those strips are in it as the tile's are: the pieces of
  a pin's own wire join the pin and the other shapes are blocked (on top
  run 29 8,928 pieces and 1,836 shapes, ``build/views_t29``). Views written
  before that commit leave them out, and a router could run a wire over a
  jog there, as the top's router did over the tile's on runs 24 and 25.
* The netlist has no fill, tap or decap cells, and instantiates
  ``scc_tile`` eight times: read it with the tile's netlist, and with the
  tile's SPEF for each instance. Use the GDS, which holds the tile's
  layout, for LVS.
* The SPEF is extracted as the top's flow extracts, without the per-cut
  via resistances that sign-off sets, and it stops at the tiles' pins.
* The SDC views take their port delays from one register's clock pin, so
  they apply to the flat netlist, not to the Liberty view.
