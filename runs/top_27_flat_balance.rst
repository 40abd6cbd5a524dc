Top run 27: chain balance held to flat timing as well as the tile's views
=========================================================================

Run 27 carries top run 26g's routed ``8_12_chain_balance.odb`` through two
new stages, ``8_13`` and ``8_14`` (commit 1d99cb8), and the final database
and GDS. It does not place or route the top again; the records of runs 26
to 26g (``runs/top_26c_track.rst``, ``runs/top_26e_slvt_pairs.rst``) hold
everything before.

Sign-off against flat timing on run 26g
---------------------------------------

Run 26g passes sign-off, and flat timing across the hierarchy (hierarchy
run 16) missed setup at SS by 3.1 ps on ``chain_so`` inputs. Each of the
4,096 ``chain_so`` inputs was read in both: in sessions set up as
sign-off's ``timing/MODE/CORNER/sta.tcl`` (``report_checks -format end``
to the tile pins) and as ``make flat-timing``'s (to the capture flops),
by hand, not a committed script.

* Setup at SS, func: sign-off reads 0.64 to 3.38 ps more slack than flat
  timing (median 3.01 ps); 4,065 inputs lie between 2.4 and 3.4 ps, the
  eight ``chain_so[475]`` inputs between 0.6 and 1.3 ps. 282 inputs miss
  in flat timing, none in sign-off.
* Hold at FF, func: sign-off reads 1.43 ps less to 1.26 ps more (median
  0.50 ps less).

The path of ``chain_so_3[325]`` into ``u_tile3`` was read stage by stage in
both. The data reach the tile pin at 1453.41 ps in both; the capture clock
reaches the tile's root buffer output 3.3 ps later through the view than
in flat timing: 2.7 ps at the top's ``BUFx5_ASAP7_75t_R`` in front of the
tile's clock pin, which sign-off loads with the view's pin as one
capacitance (8.2 fF with the top's wire, 35.4 ps early at SS) and flat
timing with the tile's clock net, whose 576 ohm between the pin and the
root buffer shield most of it (32.8 ps); and 0.6 ps in the view's own
insertion, which starts from an ideal 30 ps edge at the pin. On the data
side the pad drives the view's input pin as one capacitance too, and the
view's checks take an ideal edge at the pin: on ``u_tile0/chain_so[475]``
at FF flat timing reads 7.5 ps from the pad's output to the tile's first
cell, where sign-off reads 1.0 ps to the pin. The document Tile port
budgets, section Views against flat timing, has the same account.

A correction of the tile view's clock pin was tried on the tile alone, and
not kept: the top's driver on the tile's extracted clock net against the
view's lumped pin moved the views' setup checks by +3.76 ps and hold checks
by -1.70 ps at SS (+2.12 and -1.68 ps at FF). Sign-off through views so
corrected read setup 0.37 to 3.12 ps worse than flat timing and hold 0.24
to 2.94 ps better, at every input. Hold would then read better in sign-off
than in flat timing; the data side's errors, input by input, are not in
such a correction. The views stay those of run 26g (``build/tile20_views5``).

Stages 8_13 and 8_14
--------------------

The balance of the last two stages meets both: the tile's views with their
hold margin (0.6 ps) and setup first, and flat timing with a margin of its
own (0.3 ps). Three flat sessions of both levels on the stage's own netlist
and wires (``scripts/flat_gaps.tcl``: func SS setup, func FF hold, shift FF
hold) give each input's flat slack; the stage subtracts it from its own
view's slack at the tile pin (the gap) and needs, at each pin, setup of the
gap plus 0.3 ps and hold of the larger of 0.6 ps and the hold gap plus
0.3 ps (``flow/hubli_scc/chain_pad.tcl``, ``flat_pad_offsets``,
``pin_needs``, ``pad_score``). Stage 8_13 gives the inputs that one master
leaves short a second buffer of the ladder, as the pair stage does
(``pair_inputs``, moved from ``chain_pair.tcl`` with the same behaviour for
stage 8_11), and stage 8_14 balances once more on 8_13's route, since the
pairs are chosen without their new nets' wires.

A trial of stage 8_13's choices on run 26g's final database with
sign-off's parasitics and flat slacks (nothing written): 327 short
endpoints, 289 met by one master, 36 paired, and none short afterwards in
the view; ``u_tile2/chain_so[479]`` and ``u_tile7/chain_so[479]`` kept their
fastest pad (``BUFx6f_ASAP7_75t_SL``), 0.8 ps short of flat timing's setup
need.

Run 27
------

.. code-block:: text

   cp build/hubli_scc26g/{8_12_chain_balance.odb,8_12_chain_balance_drc.rpt,synth.v} build/hubli_scc27/
   make -o build/hubli_scc27/8_12_chain_balance.odb build/hubli_scc27/final.gds \
       TOP_BUILD=build/hubli_scc27 TOP_NETLIST=build/hubli_scc27/synth.v \
       TOP_TILE_VIEWS=build/tile20_views5 TOP_TILE_GDS=build/tile20_views5/scc_tile.gds \
       TOP_TILE_BUILD=build/scc_tile20

at commit 1d99cb8, each stage at its make thread count (extraction and flat
sessions 4, balance and routing 8). 06:44 to 08:21.

* 8_13 flat sessions (on 8_12's wires): setup at SS -3.12 ps, hold at FF
  +0.25 ps in func and +7.14 ps in shift, the same worst figures as
  hierarchy run 16 on sign-off's parasitics. Gaps: setup 0.79 to 3.54 ps,
  hold -1.25 to 1.44 ps.
* 8_13: 327 short endpoints, 289 buffers changed, 289 met both; 38 for
  pairs: 36 paired (first buffers BUFx3, BUFx4, BUFx5, HB2xp67 and
  HB3xp67 in SLVT), the two ``chain_so[479]`` inputs left with one master;
  none short afterwards in the stage's view. 361 cells legalized, 5,688 +
  686 nets routed again to no marker.
* 8_14 flat sessions (on 8_13's route): setup at SS -1.74 ps
  (``chain_so_7[8]``, paired), -0.05 ps (``chain_so_7[6]``, paired), every
  other input met; hold at FF +0.57 ps in func, +7.58 ps in shift. Gaps:
  setup 2.08 to 4.82 ps, hold -0.39 to 2.31 ps; the setup gaps rose by
  about 1.3 ps at every input from 8_13's (not traced).
* 8_14: 3 short endpoints, 2 buffers changed, 1 met both;
  ``u_tile7/chain_so[6]`` and ``u_tile7/chain_so[479]`` left short of flat
  timing's need and none short in the stage's view alone. 42 + 3 nets
  routed again to no marker.
* Final: 85,256 instances; GDS with 173 cells. Picture:
  ``runs/top_27_routed.png``.

Sign-off of run 27
------------------

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc27 \
       -D tile_views=build/tile20_views5 -D tile_gds=build/tile20_views5/scc_tile.gds \
       --record --out build/signoff27/hubli_scc

with the committed ``signoff/pending`` (the flat timing row alone):
**SIGNOFF PASS hubli_scc: 29 passed** (``runs/hubli_scc_signoff.txt``;
``runs/signoff.csv`` rewritten). Setup +0.563 ps at SS (``u_tile3`` into
``sig_data[7]``), hold +0.246 ps at FF in func (``chain_so_2[12]`` into
``u_tile2``); 36,604 timed endpoints; cell area 3,844.1 um2 (run 26g
3,839.0), wire 440,395 um, power 118.8 mW. Routing, DRC, LVS, grid, IR,
clocks, crossings, SDC, bench, coverage, mutants, equivalence and
gate-level simulation pass.

The port delays of both sign-off and flat timing count from the top
register nearest the mean arrival (``at_mean_arrival``). On run 26g that
was ``u_resp_merge.fifo_word_inverted[1166]``, on run 27 it is
``fifo_word_inverted[258]`` in both; stage 8_14's flat sessions, on 8_13's
route, took ``[1901]``. The choice ranks the registers by the midpoint of
their early and late arrival. In sign-off's session of run 27 at SS the
three midpoints are 688.82, 688.83 and 688.99 ps, and their late arrivals,
from which setup counts, 742.07 ps (``[258]``), 741.91 ps (``[1166]``) and
741.16 ps (``[1901]``): a change of wires far from these inputs can move
the choice, and with it every input's setup by up to 0.9 ps and its hold
the other way. Every
``chain_so`` input's flat setup on run 27's final database reads 0.94 ps
below the same input in stage 8_14's flat session (median and least
change; the inputs that 8_14 changed moved more), which is that choice.

Hierarchy run 17
----------------

.. code-block:: text

   mkdir -p build/signoff27 && ln -s ../signoff26g/scc_tile build/signoff27/scc_tile
   make -j2 flat-timing skew ir-maps HIER_TILE_DB=build/scc_tile20/final.odb \
       HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb HIER_TOP_DB=build/hubli_scc27/final.odb \
       HIER_SIGNOFF_OUT=build/signoff27 HIER_BUILD=build/hier27 HIER_IR_PNG=/tmp/ir27
   make ir-maps ...        (the same variables; make had stopped it when flat timing failed)
   make vt-mix HIER_TILE_DB=build/scc_tile20/final.odb HIER_TOP_DB=build/hubli_scc27/final.odb
   make scan-check-top SCAN_TOP_DB=build/hubli_scc27/final.odb SCAN_TILE_NETLIST=build/scc_tile20/final.v

The tile's sign-off outputs are tile run 20's (``build/signoff26g/scc_tile``).

* Flat timing fails in func at SS alone: setup -1.0 ps on three inputs,
  ``chain_so_7[6]`` (-0.98 ps, paired in 8_13 and changed again in 8_14),
  ``chain_so_7[479]`` (-0.66 ps) and ``chain_so_2[479]`` (-0.47 ps), both
  on the fastest pad of the ladder; every other input +0.17 ps or more (run
  26g: -3.1 ps, 282 inputs short). Hold meets: +0.5 ps at FF in func, +4.5
  ps at SS and +2.9 ps at FF in shift. A flat session of the same inputs
  on sign-off's parasitics (``scripts/flat_gaps.tcl``, by hand) reads the
  same worst -0.98 ps.
* Skew across the hierarchy: 95.0 ps at SS and 61.5 ps at FF in both
  modes, 6.8 ps within ``fab_clk``: pass.
* IR maps: pass; the top's own cells 1.653% VDD (``clock_feed_2``) and
  1.671% VSS (``clkbuf_0_mem_clk``), the top's share 0.734 to 1.524% at the
  tiles, every sum at 1.25 times within 2.222%, the tiles' own 0.424% VDD
  and 0.538% VSS.
* Vt mix: pass; the top's own 23,614 cells hold 430 SLVT (1.82%: 384
  ``chain_so`` port buffers and 46 of the 49 pair buffers, read from
  ``final.odb``) and 3,230 LVT; with the eight tiles 0.20% of 210,046
  cells.
* ``make scan-check-top``: PASS, 73 chains of 62 to 562 flops (1 on
  ``fab_clk``, 72 on ``mem_clk``), 34,849 flops, 534 s.

The three short inputs, read in a flat session on sign-off's parasitics
(by hand): ``chain_so_7[6]`` runs through its pad (HB2xp67 in SLVT) and the
tile's own hold cells on that input (HB2xp67 and HB4xp67 in RVT, 58 and
107 ps at SS); ``chain_so_2[479]`` through its BUFx6f pad in SLVT, the
fastest master of the ladder, and the tile's HB1xp67 and HB4xp67 (55 and
118 ps at SS). The pads cannot give these inputs more setup without a
hold miss in the views, or at all for the ``[479]`` inputs; the tile's own
hold cells, which its chain-side hold budget puts there, take the most of
their setup at SS.

On run 27 the ``chain_so`` port buffers are 2,889 LVT, 823 RVT and 384
SLVT (run 26g: 3,036, 945 and 115), and 49 inputs carry a pair buffer
(13 from stage 8_11, 36 from 8_13), read from ``final.odb``.

Release checks, views and excerpts of run 27
--------------------------------------------

* ``signoff run signoff/hubli_scc.toml ... --release --out
  build/signoff27_rel/hubli_scc`` with tile run 20's sign-off beside it
  (``build/signoff27_rel/scc_tile``): **SIGNOFF PASS, 30 passed**, the
  record compared with ``runs/signoff.csv`` on 19 items
  (``runs/hubli_scc_release_signoff.txt``). A first start without the
  tile's run beside it failed ``levels`` (no run of the tile judged its
  GDS) and ``record`` (power 17.7 mW without the tiles' own power) and was
  run again.
* ``make -j3 views-top VIEWS_OUT=build/views_t27g TOP_BUILD=build/hubli_scc27
  TILE_BUILD=build/scc_tile20`` (the tile's views copied from
  ``build/views_t26g``): every view; the 8,894 input checks at each corner
  agree with the model within 0.001 ps; the abstract adds 8,928 pins' own
  shapes to their pins and blocks 1,807 other shapes in the pin strips
  (run 26g: 1,815).
* ``make timing-excerpts EXCERPT_TILE_SIGNOFF=build/signoff20/scc_tile
  EXCERPT_TOP_SIGNOFF=build/signoff27/hubli_scc
  EXCERPT_TILE_VIEWS=build/tile20_views5`` (``runs/timing``,
  ``runs/timing_summary.rst``): no endpoint of either level misses in the
  project's own sessions; the top's func setup at SS +0.6 ps, hold at FF
  +0.2 ps.

Reproducing
-----------

Run 27 is rebuilt from committed files as run 26g was
(``runs/top_26e_slvt_pairs.rst``, Reproducing), then by the ``make -o``
above at commit 1d99cb8. A top built by ``make`` from an empty ``build/``
would run every stage on its own route, these two included, and was not
built.
