Top run 25: built on the tile's corrected views
===============================================

Run 25 is the first top built from the tile views that carry the tile's
derates and the input transitions (commit ef47966, ``build/tile20_views2``
from tile run 20; document Tile port budgets, section Timing views). It
starts from the floorplan of commit ef47966's flow with the same netlist as
run 24 (``build/hubli_scc24/synth.v``), so that the views, the tile
insertion in ``config.tcl`` (193.6 ps at SS and 106.1 ps at FF at the clock
pin's transition, was 183.1 and 102.6 ps), the balance stage trim's 35 ps
limit on the tile pins' transition and the removal of the pads' 5% tile margin are
the changes against run 24. It was routed with the tile abstract before
commit 7dd5776.

.. code-block:: text

   make build/hubli_scc25/final.gds TOP_BUILD=build/hubli_scc25 \
       TOP_NETLIST=build/hubli_scc25/synth.v TOP_TILE_VIEWS=build/tile20_views2 \
       TOP_TILE_GDS=build/tile20_views2/scc_tile.gds

Stages
------

=========================  ==============  ==============  ===============================
stage                      setup (ps)      hold (ps)       notes
=========================  ==============  ==============  ===============================
placement                  +20.3                           84% utilization
tree                       -34.2           -3.7
global route, repaired     -30.7           -3.0            TNS -4.65 ns; 3,221 setup
                                                           endpoints, nearly all
                                                           ``chain_so``
global route pads                                          1,769 ``chain_so`` inputs left
                                                           short (run 24: 231)
detailed route                                             no marker, 436.3 mm
ECO, before repair         -34.5           -4.3
ECO, after repair          -6.4            -12.5           1,988 inputs left short by
                                                           the pads (run 24: 116)
ECO reroute                                                8,065 markers after its first
                                                           pass, none after its seventh
slew stage                 -8.5            -12.6           no marker
last ECO stage             -8.4            -13.0           1,766 endpoints short of hold,
                                                           54 port buffers padded
=========================  ==============  ==============  ===============================

All figures before sign-off are the flow's own view (two corners in one
session, wires read for each corner).

Diagnosis
---------

The ECO's trim sets each tile's clock for setup at SS first and pads for
hold at FF after. On the corrected views a tile's inputs need their clock
later for setup than their hold allows: the trim ended with hold scores of
-4.9 to -12.5 ps on every tile (run 24, against the old views with its 5%
margin: -3.7 to +2.1 ps). The pad ladder (BUFx2, HB1xp67, HB2xp67) then
has no step small enough: a step that mends a few ps of hold at FF costs
about 2.5 times as much setup at SS, so 1,988 inputs stayed short. Run 24
on the same views (its sign-off) had every input with setup at SS plus
twice the hold at FF of +3.6 ps or more, so the window is open but
narrower than one pad step on many inputs.

Sign-off
--------

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc25 \
       -D tile_views=build/tile20_views2 -D tile_gds=build/tile20_views2/scc_tile.gds \
       --record --out build/signoff25/hubli_scc

SIGNOFF FAIL, 26 passed; failed: drc (only through the stale pending row
of run 24: the deck found nothing); open: lvs, slack. Routing (no marker),
electrical, IR, clocks, crossings, bench, coverage, mutants and
equivalence pass.

==========  ==============================================  ==============================================
mode, cnr   worst setup (endpoints, TNS)                    worst hold (endpoints, TNS)
==========  ==============================================  ==============================================
func SS     -12.1 ps (446, -1.35 ns): ``scan_in[32]`` to    -4.5 ps (15, -0.03 ns): ``chain_so_4[6]``
            its scan pipeline flop; 444 ``chain_so``
func TT     +100.2 ps                                       -8.2 ps (104, -0.23 ns)
func FF     +153.8 ps                                       -13.4 ps (700, -2.24 ns): ``chain_so_4[2]``
shift SS    +917.0 ps                                       -3.9 ps (12)
shift TT    +947.2 ps                                       -6.9 ps (63)
shift FF    +960.0 ps                                       -13.4 ps (703, -2.25 ns)
==========  ==============================================  ==============================================

Against run 24 on the same views (-20.8 ps of setup on 547 endpoints,
-1.4 ps of hold on 8), setup is better and hold worse. Per ``chain_so``
input, no input misses both: the 444 setup-short ones have 5.1 ps or more
of hold at FF (median 11.4 ps), the 693 hold-short ones 10.6 ps or more of
setup at SS (median 33.9 ps), and setup plus twice the hold is +4.5 ps or
more on every input (run 24: +3.6 ps).

The hold-short inputs' port buffers, read from the final database: 397
BUFx6f, 119 BUFx3 and 168 BUFx2, all LVT, 2 BUFx2 RVT and 7 pads. The
global route stage's setup repair (1,618 cells sized up and 484 swapped to
a faster Vt there) had sized these port buffers up against the setup
misses that the corrected views show at global route, and the pads of the
global route stage, the ECO and the last ECO stage skip a buffer whose
master is not on their ladder (BUFx2 RVT, HB1xp67, HB2xp67). The
setup-short inputs' buffers are 412 HB2xp67 pads, 9 HB1xp67 and 23
BUFx6f. The stage ``chain_balance.tcl`` (below) is the fix on the routed
database; the ladder of ``chain_pad.tcl`` itself is unchanged.

* LVS: one short, ``net19455`` (a spine repeater net, M5 at x = 210.78 um
  from y = 64.34 to 65.87 um) to ``scan_out_43_tail`` (``u_tile5``
  ``scan_out[3]``): the M5 jog of the tile's ``scan_out_3`` at tile
  x = 56.27 um, y 0.06 to 0.20 um from its north edge, which is where run
  24's M5 spacing errors were. The tile's abstract left it open; commit
  7dd5776 blocks it, after run 25 was routed.
* ``make scan-check-top``: PASS, 73 chains of 62 to 562 flops (561 s).

Hierarchy run 11
----------------

``make flat-timing``, ``make skew`` and ``make ir-maps`` with
``HIER_SIGNOFF_OUT=build/signoff25`` and ``HIER_BUILD=build/hier25``.

* Flat timing fails: setup -12.1 ps at SS (``scan_in[32]``), ``chain_so``
  setup -0.7 to -8.1 ps by tile; hold -12.9 ps at FF in func and -11.9 ps
  in shift, -7.5 ps at SS, all on ``chain_so``. Sign-off on the views reads
  the same inputs within about 2 ps (setup -2.3 to -9.5 ps, hold -5.6 to
  -13.4 ps by tile).
* Skew passes: ``mem_clk`` and the shift clock 79.2 ps at SS and 50.8 ps
  at FF, ``fab_clk`` 3.7 ps.
* IR maps pass: the top's own cells 1.564% VDD at ``clock_delay_110``
  and 1.793% VSS at ``clkbuf_0_mem_clk`` (208.5, 75.6 um) against 1.8%;
  every instance's top share and sum within its limits (sums at 1.25 times
  the power up to 2.222%), the tile's own share 0.424% VDD and 0.538% VSS.
  Vt mix, utilization and channels pass.

Run 25b: the chain balance stage
--------------------------------

Run 25b is run 25's database through the stage ``chain_balance.tcl``
(commit after run 25; ``build/hubli_scc25b``, a copy of run 25 with its
stamps renamed, then ``make build/hubli_scc25b/final.gds`` with run 25's
arguments and ``TOP_BUILD=build/hubli_scc25b``): extraction of the last
ECO stage's database, then each endpoint short of setup at SS or of hold
at FF within 2 ps whose driver is a port buffer takes the fastest master of
the ladder BUFx6f LVT, BUFx4f LVT, BUFx3 LVT, BUFx2 LVT, BUFx2, HB1xp67,
HB2xp67 that meets both, or else the best of the two.

* In its own view: 1,688 short endpoints, 1,675 driven by a port buffer,
  1,430 buffers changed, 1,026 meeting both; setup -12.8 ps before and
  after, hold from -13.9 to -4.8 ps.
* Its unbounded reroute of the changed nets went from 1,835 markers after
  the first pass to 87, 59, 4, 4 and none; 436.4 mm of wire.

Sign-off (``--out build/signoff25b/hubli_scc``, the same views):

==========  ==============================================  ==============================================
mode, cnr   worst setup (endpoints, TNS)                    worst hold (endpoints, TNS)
==========  ==============================================  ==============================================
func SS     -12.4 ps (123, -0.24 ns): ``scan_in[32]`` to    +11.8 ps
            its scan pipeline flop; 120 ``chain_so``
            inputs, one ``sig_data`` register
func TT     +98.3 ps                                        +4.7 ps
func FF     +153.3 ps                                       -4.4 ps (136, -0.18 ns): 128 ``chain_so``
                                                            inputs (44 of ``u_tile4``), 8 scan pipeline
                                                            first flops
shift SS    +917.0 ps                                       +2.0 ps
shift TT    +947.2 ps                                       +5.1 ps
shift FF    +960.0 ps                                       -4.3 ps (129, -0.16 ns)
==========  ==============================================  ==============================================

Against run 25 the stage took the setup TNS from -1.35 to -0.24 ns and the
hold TNS at FF from -2.24 to -0.18 ns, and met hold at SS and TT. The
inputs still short are those where no master of the ladder meets both: a
step between two masters moves hold at FF by a few ps and setup at SS by
about twice that.

SIGNOFF OPEN, 27 passed; open: lvs and slack, each under its row in
``signoff/pending``. Routing, DRC, slew, IR, clocks, crossings, bench,
coverage, mutants and equivalence pass. LVS keeps run 25's one short at
``u_tile5``'s ``scan_out_3`` jog, which the stage did not touch.

Hierarchy run 12 (``HIER_SIGNOFF_OUT=build/signoff25b``,
``HIER_BUILD=build/hier25b``):

* Flat timing fails: setup -12.4 ps at SS (``scan_in[32]``; ``chain_so``
  -0.7 to -7.0 ps by tile), hold -6.1 ps at FF in func and -4.8 ps in
  shift (``chain_so`` -2.4 to -6.1 ps by tile), -1.4 ps in shift at SS;
  func at SS meets hold.
* Skew passes: 79.5 ps at SS and 50.9 ps at FF for ``mem_clk`` and the
  shift clock, 3.8 ps within ``fab_clk``.
* IR maps pass: the top's own cells 1.564% VDD and 1.792% VSS at
  ``clkbuf_0_mem_clk`` against 1.8%, every instance within its limits.

``make views-top`` on run 25b (``VIEWS_OUT=build/views_t20``) wrote the
top's abstract, netlist and SPEF and the SS model, and was stopped in the
derated checks: the top has 8,894 input checks, and one pass of
``view_checks.tcl`` took about 10 minutes on two threads, so the six passes
of three corners would take about three hours. The top's hand-off Liberty
views with derated checks were therefore not written; those of views run 3
(top run 21, without derates) are the last.

Tile clock pin transitions
--------------------------

Read on run 25b's final database with sign-off's SPEF: 66.1 to 67.0 ps at
SS and 31.2 to 31.6 ps at FF at seven tile clock pins, 46.9 and 22.6 ps at
``u_tile4``, against the views' 30 and 15 ps. The 35 ps limit of commit
ef47966 acts in the balance stage's trim only; the ECO's slack trim
(``clock_slack.tcl``) swaps the two buffers nearest each tile pin without
it and chose weak drives. The limit did not hold at the end of the flow;
flat timing, which sees the real transitions, still reads the ``chain_so``
inputs within a few ps of sign-off.
