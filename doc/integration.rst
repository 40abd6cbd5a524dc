Integration notes
=================

Hubli-SCC has two levels. The tile ``scc_tile`` is a hardened block that
the top ``hubli_scc`` places eight times, and the top is a hardened block
that you place in the test partition and connect to the memory controller,
the fabric and the eight compute clusters. These notes give each level's
hand-off views and what you need to place, clock, reset, test and power
it. Behaviour at the ports is in *Hubli-SCC interface*, and the reasons
behind the sizes are in *Hubli-SCC specification*.

Every figure below names the run that made it. Tile run 20 is the routed
tile in ``build/scc_tile20``, which gives SIGNOFF PASS
(``runs/scc_tile_signoff.txt``). Top run 20 is the routed top in
``build/hubli_scc20``, after its ECO, built on tile run 20. It is not
signed off, and its open items are listed under Known limits of the top's
views. The views of both were made by ``make views`` as recorded in
``runs/views.rst`` (views run 2). Hierarchy run 6 is the flat timing, skew,
IR maps and layout checks of these two runs (``runs/hier_*.rst``). Where a
figure was read directly from a run's ``final.odb``, the text says so.
Later builds of either level are not described here.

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

   make views TILE_BUILD=build/scc_tile20 TOP_BUILD=build/hubli_scc20 VIEWS_OUT=build/views20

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
output arc. The top's SDCs keep their 4 fF output load. The views are
written without the SDC's 5% derates. The top's views are timed through the
tile's views of the same corner.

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
level  mode   reference registers (views run 2)
=====  =====  ==============================================================
tile   func   ``chain_si[86]$_DFF_P_/CLK``
tile   shift  ``group_channels[457]$_DFF_P_/CLK``
top    func   ``u_resp_merge.resp_data_inverted[133]$_DFF_P_/CLK``
              (``mem_clk``), ``ahb_hrdata[11]$_DFFE_PP_/CLK``
              (``fab_clk``)
top    shift  ``u_stim_split.spine_data_inverted[70]$_DFF_P_/CLK``
=====  =====  ==============================================================

In ``shift`` the SDC holds ``scan_en`` at 1, and OpenSTA passes no clock
through a clock gate whose test enable is held at 1. The mean in ``shift``
is therefore taken over the ungated registers only.

Parasitics
~~~~~~~~~~

Both levels are extracted as their flows extract them, with
``extract_parasitics`` and ``rcx_patterns.rules``. The kit has one rule set,
so the three SPEF files of a level are the same file under three names. The
tile's SPEF of views run 2 is the tile flow's ``final.spef`` of run 20 but
for its date line.

The tile
--------

Outline and pins
~~~~~~~~~~~~~~~~

The tile is 120.528 x 60.480 um (tile run 20). In its own frame the north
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
route over the tile on M6 between the straps and on M7.

Clock
~~~~~

The tile has one clock port, ``clk``. It carries ``mem_clk`` in ``func``
and the shift clock ``scan_clk`` in ``shift``, through the same tree, so
the insertion is the same in both modes, and the ``shift`` reports give the
same figures as the ``func`` ones. The figures are the arrival at the
tile's 3,771 registers, midway between the early and the late arrival with
the 5% derates, from ``clk`` driven by the SDC's BUFx2, as sign-off times
the tile alone (``reports/scc_tile_MODE_CORNER.tsv``, tile run 20, views
run 2):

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
below the reports. In place under top run 20, the tiles' registers arrive
at 647.8 to 733.3 ps at SS and 375.8 to 418.0 ps at FF (``make skew``,
hierarchy run 6). The tile ``clk`` pin arrivals given under The top, plus
this column, come within about 10 ps of these.

Port budgets
~~~~~~~~~~~~

The tile is timed alone against budgets that add the top's share to the
top's own figures. *Tile port budgets* derives them (the chain ports'
early budgets in its section Clock window at the chain ports), and the SDCs
are the reference. All delays count from the mean clock arrival at the tile's
registers. ``constraints/scc_tile_func.sdc`` and
``constraints/scc_tile_shift.sdc`` set the following. They are unchanged
since commit 5e99b4a, and tile run 20 signs off with them (setup +0.5 ps
at SS, hold +1.2 ps):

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
inverts once for each flop. These figures come from ``make
scan-check-top`` on top run 20 with tile run 20's netlist
(``runs/scan_shift.rst``), which traces each tile chain whole through the
top. ``make scan-check`` on the tile alone was not run on tile run 20.
``scan_en`` selects the scan input of every scan flop and opens the test
enable of every clock gate, 341 of them (the ICG cells in
``build/scc_tile20/final.odb``). Hold it high for the whole shift, and
change it only while the clock is stopped.

Power
~~~~~

The tile's grid has M1 and M2 rails, M5 straps and M6 straps, with added
straps over the north band and, from tile run 20, M5 strap feet under the
south pins at half the strap pitch (``runs/scc_tile_5_south_ties.rst``).
Its supply pins are the 13 VDD and 13 VSS straps on M6. The top joins them
from M7. The tile's share of the static IR drop limit is 0.6% of the supply
at power-virus power. Tile run 20 drops 0.340% on VDD and 0.450% on VSS
at sign-off, both at the east end of the band, about (118.8, 51.4) um in
the tile. In place under top run 20 it drops 0.424 to 0.425% on VDD and 0.537 to
0.538% on VSS in every instance (``make ir-maps``, hierarchy run 6,
``runs/hier_ir_maps.rst``).

Vt mix
~~~~~~

Tile run 20 has 23,304 cells: 23,246 RVT, 58 LVT and no SLVT
(``make vt-mix`` on tile run 20 and top run 20, hierarchy run 6,
``runs/hier_layout_checks.rst``).

Known limits of the tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty views cover ``func`` only. Shift timing across the boundary
  needs the netlist and SPEF in a flat session.
* The output arcs carry only the load that their tables index. The views
  of views run 2 are identical, line for line, to the tile flow's own views
  of run 20, which top run 20 and its sign-off read.
* The chain port budgets do not carry the top's derates. Their clock window
  (-10 to +6 ps around the top's mean) leaves out the 5% derates that the
  top applies over the whole insertion of both the reference register and
  the tile, so it is about 15 ps too narrow (*Tile port budgets*, Clock
  window at the chain ports). This is open in ``signoff/pending``
  (``flat-timing``).
* A path inside the tile does not appear in its Liberty view, so the top's
  slack leaves it out. Flat timing of hierarchy run 6 reads the
  ``chain_so`` inputs at -5.2 to -21.2 ps of setup at SS and down to
  -16.4 ps of hold at FF in ``func`` and -20.3 ps in ``shift``, and the
  last stage of the tile reset pipeline into ``u_tile6`` at -42.9 ps of
  setup at SS (``runs/hier_flat_timing.rst``). The top's sign-off, which
  times the tile by this view, reads -7.8 ps of setup at worst, on a head
  path, and -14.0 ps of hold in ``func`` and -14.2 ps in ``shift`` at FF.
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

The top is 528.12 x 140.94 um (top run 20). Tiles 0 to 3 form the north
row and tiles 4 to 7 the south row, mirrored, with the head at the west
end. The pins are 0.2 um deep. The placement below was read from
``build/hubli_scc20/final.odb`` with a read-only OpenDB script:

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

Every data port has a BUFx2 beside its pin inside the top. The abstract
blocks M1 to M9 over the whole top, except a 0.3 um strip along the north
and south edges on M3 and M5, a 0.3 um strip along the west edge on M4 and
M6, and the 75 bump pad pins on M9. Nothing of yours may route over the
top.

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
top run 20 on the tile views of tile run 20, views run 2). For the eight
tile ``clk`` pins the table gives the lowest and the highest midway
arrival of the eight. In ``shift`` the one shift clock reaches both ports,
and the ``fab_clk`` registers are counted with the ``mem_clk`` ones.

======  ======  ==========  ===========================  ===========  ========  ==========
mode    corner  clock       where                        earliest     mean      latest
======  ======  ==========  ===========================  ===========  ========  ==========
func    SS      mem_clk     4,612 top registers          653.7 ps     704.4 ps  723.0 ps
func    SS      mem_clk     8 tile ``clk`` pins          504.9 ps               523.3 ps
func    SS      fab_clk     62 registers                 716.2 ps     717.2 ps  718.9 ps
func    TT      mem_clk     4,612 top registers          470.7 ps     508.7 ps  530.0 ps
func    TT      mem_clk     8 tile ``clk`` pins          370.4 ps               381.4 ps
func    TT      fab_clk     62 registers                 508.0 ps     509.0 ps  510.4 ps
func    FF      mem_clk     4,612 top registers          367.9 ps     398.0 ps  432.0 ps
func    FF      mem_clk     8 tile ``clk`` pins          294.1 ps               302.7 ps
func    FF      fab_clk     62 registers                 389.9 ps     390.9 ps  392.2 ps
shift   SS      scan_clk    4,674 top registers          653.7 ps     704.6 ps  723.0 ps
shift   SS      scan_clk    8 tile ``clk`` pins          504.9 ps               523.3 ps
shift   TT      scan_clk    4,674 top registers          470.7 ps     508.7 ps  530.0 ps
shift   TT      scan_clk    8 tile ``clk`` pins          370.4 ps               381.4 ps
shift   FF      scan_clk    4,674 top registers          367.9 ps     397.9 ps  432.0 ps
shift   FF      scan_clk    8 tile ``clk`` pins          294.1 ps               302.7 ps
======  ======  ==========  ===========================  ===========  ========  ==========

The tiles' registers arrive later by the tile's own insertion. In place,
with the tiles' own trees, they lie at 647.8 to 733.3 ps at SS and 375.8 to
418.0 ps at FF (``make skew``, hierarchy run 6, ``runs/hier_skew.rst``).
The earliest ``mem_clk`` register of the top is the FIFO flop
``u_resp_merge.fifo_word_inverted[92]`` at every corner, and the latest
``fifo_word_inverted[3319]`` at SS and ``u_resp_merge.column_data[243]``
at TT and FF. Across the hierarchy, the tiles' registers included,
``mem_clk`` and the shift clock both spread over 85.5 ps at SS and 64.2 ps
at FF, within the 100 ps skew limit (hierarchy run 6). The ``fab_clk`` mean lies 12.8 ps after the
``mem_clk`` mean at SS and 7.1 ps before it at FF.

The Liberty views give these clock tree paths, rising edge, without the
driver and the derates:

======  ========================  ========================
corner  ``mem_clk``               ``fab_clk``
======  ========================  ========================
SS      467.0 to 497.9 ps         693.7 to 726.2 ps
TT      440.5 to 520.1 ps         493.5 to 515.3 ps
FF      347.0 to 427.4 ps         379.7 to 395.6 ps
======  ========================  ========================

The SS ``mem_clk`` entry is wrong. It is the span of the eight tile
``clk`` pins alone (467.1 to 497.9 ps in a session set up as the SS
Liberty session), without the tiles' insertion or the top's registers,
and the cause inside the timer was not traced (``runs/views.rst``, run 2).
Take the SS insertion of ``mem_clk`` from the table above, not from the SS
view. The other five entries agree with ``report_clock_latency`` over the
top's own registers in the same kind of session.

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

The top has 73 chains, ``scan_in[N]`` to ``scan_out[N]``. On top run 20
with tile run 20 they hold 62 to 562 flops, 34,842 in all (``make
scan-check-top``, 430 s, ``runs/scan_shift.rst``):

=============  ========  ==========  ==========================================
chains         clock     flops       contents
=============  ========  ==========  ==========================================
8K to 8K+7     mem_clk   474, and    the eight chains of tile K, each between
                         469 for     an input and an output pipeline flop, so
                         8K+7        two flops longer than in the tile
64 to 71       mem_clk   557 to 562  the top's own ``mem_clk`` flops, each
                                     chain ending in an output pipeline flop
72             fab_clk   62          the top's 62 ``fab_clk`` flops
=============  ========  ==========  ==========================================

No chain has an inverter on its scan path, so each inverts once for each
flop. ``scan_en`` selects the scan input of every scan flop and opens the
test enable of every clock gate, 2,743 of them on top run 20, of which 15
are the top's own and the rest the tiles'. Drive the same shift clock onto
``mem_clk`` and ``fab_clk``, hold ``scan_en`` high for the whole shift, and
change it only while the clocks are stopped.

Power
~~~~~

VDD and VSS bumps alternate in both directions at a 50 um pitch: 10
columns and 3 rows, 15 bumps of each supply (top run 20, read from its
``final.odb``). Each bump is a
16 um pad on M9. In the abstract it is one supply pin on each M9 strap of
its net under the pad, three for a VDD bump and two for a VSS bump, 45 VDD
and 30 VSS pins in all. The bump rows are centred at y = 20.47, 70.47 and
120.47 um, and the first VDD bump covers x = 31.9 to 46.0 um in the south
row. *Top floorplan*, Power, gives the top's straps from M5 to M9.

The static IR drop limit, 3% of the supply at 1.25 times power-virus power,
is shared between the levels, because their drops add: 0.6% in the tile
and 1.8% in the top at power-virus power. On top run 20 with tile run 20
the top's share at the tiles is 0.728% to 1.395% on VDD and 0.877% to
1.522% on VSS, and the sum of both shares at 1.25 times is 1.140% to
2.097% on VDD and 1.345% to 2.219% on VSS, so every instance meets its
split. The top's own cells reach 1.525% on VDD (``wire20471`` at 85.0,
138.0 um) and 1.634% on VSS (``clock_delay_567`` at 214.3, 75.1 um).
These are ``make ir-maps`` of hierarchy run 6 (``runs/hier_ir_maps.rst``),
whose maps of each instance are in ``runs/ir_maps``. The same top with
its grid as before the IR fixes gives the top 2.15% to 3.94% at the tiles
(``runs/ir_before_routed``, ``runs/ir_before_after.rst``). The top's
sign-off on run 20 reads 1.258% on VDD and 1.477% on VSS.

Vt mix
~~~~~~

The top's own cells on run 20 are 23,466: 22,732 RVT, 734 LVT and no SLVT.
With the eight tiles of run 20 the partition has 209,898 cells, 1,198 of
them LVT and none SLVT, against the limit of 35% SLVT (``make vt-mix``,
hierarchy run 6, ``runs/hier_layout_checks.rst``).

Signatures
~~~~~~~~~~

To use the MISR, stop the stream, write ``CTRL`` with ``MISR_CLEAR`` and
``MISR_EN`` set, wait until ``STATUS.CTRL_PENDING`` reads 0, then stream the
patterns. Read ``SIG_K`` for each tile at the end. A read waits for the
memory domain and returns ERROR while the memory domain is in reset.

Known limits of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top is not signed off. Its sign-off on run 20 gives SIGNOFF FAIL
  with 21 checks passed (``runs/hubli_scc_signoff.txt``), and the open
  items in ``signoff/pending`` are:

  - Routing leaves 324 violations in sign-off's read, 84 of them shorts,
    after the ECO's reroute left 345 router markers. 323 are in the head
    and 299 in one window at x = 11 to 18 um and y = 88 to 103 um beside
    its M5 supply pairs. The cause in that window was not traced.
  - LVS finds 24 shorts from those markers.
  - DRC finds M4, M5, V4 and V5 spacing errors at the head's markers, in
    the 159 windows that the deck ran on.
  - Setup misses by 7.8 ps at SS on 17 endpoints (``resp_ready`` to the R6
    head clock gate enable). Hold misses by 14.0 ps at FF in ``func`` on
    1,175 endpoints and by 14.2 ps in ``shift`` on 1,220, the stream and
    ``chain_so`` inputs, whose window is about 15 ps narrower than the tile
    budgets assume.
  - Five pins are over the 320 ps slew limit at SS, the worst at 353.5 ps
    on the S2 spine flop ``spine_data_inverted[128]`` and the hold buffer
    that it drives.
  - Flat timing (hierarchy run 6) misses setup by 42.9 ps at SS on the
    tile reset pipeline's last stage into ``u_tile6`` and by 5.2 to
    21.2 ps on the ``chain_so`` inputs, and hold by 16.4 ps at FF in
    ``func`` and by 20.3 ps in ``shift`` on the ``chain_so`` inputs.

  The views carry all of these. The gatesim, size and equiv checks failed
  in that run only because its folder held no ``synth.v``, and passed when
  run again with it (``runs/top_19_routed_balance.rst``).
* The SS Liberty view's ``mem_clk`` clock tree path (467.0 to 497.9 ps)
  is wrong, as described under Clocks and modes. Take the SS insertion
  from ``reports/hubli_scc_func_SS.tsv``.
* The Liberty views cover ``func`` only and time the tiles by their own
  Liberty views, so no path inside a tile appears. Their output arcs
  include the SDC's 4 fF load, which the tile's no longer do.
* The abstract has no antenna data, and its only supply pins are the bump
  pads on M9.
* The netlist has no fill, tap or decap cells, and instantiates
  ``scc_tile`` eight times: read it with the tile's netlist, and with the
  tile's SPEF for each instance. Use the GDS, which holds the tile's
  layout, for LVS.
* The SPEF is extracted as the top's flow extracts, without the per-cut
  via resistances that sign-off sets, and it stops at the tiles' pins.
* The SDC views take their port delays from one register's clock pin, so
  they apply to the flat netlist, not to the Liberty view.
