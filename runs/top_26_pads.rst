Top run 26: the tile abstract's pin strips, centred pads and the tree feed
===========================================================================

Run 26 is the first top routed with the tile abstract that blocks the
tile's own wires in its pin strips (commit 7dd5776), on the tile views of
tile run 20 with derates (``build/tile20_views3``: ``make views-tile`` of
commit 7dd5776, ``build/views_t20/scc_tile``, copied; Liberty and GDS
byte-equal to ``build/tile20_views2``, LEF with the 141 blocked shapes).
It starts from the floorplan with run 25's netlist
(``build/hubli_scc25b/synth.v``, copied). Against run 25 it changes:

* ``chain_pad.tcl`` (commit fc57746): the pads' ladder is BUFx6f, BUFx4f,
  BUFx3, BUFx2, HB1xp67, HB2xp67, HB3xp67 and HB4xp67, each in LVT and RVT,
  and each pad takes the master with the highest of the smaller of setup at
  SS and hold at FF beyond the margin (was: the first of BUFx2, HB1xp67,
  HB2xp67 in RVT that met both). A port buffer may sit behind other buffers
  of its port (``port_fed``), as a scan input's between two hold cells. The
  chain balance stage takes this ladder too (it had its own, BUFx6f LVT to
  HB2xp67).
* ``global_route.tcl`` (fc57746): the setup and hold repair leave the
  ``chain_so`` port buffers to the pads.
* ``clock_slack.tcl`` (fc57746): the ECO's trim passes over a master that
  puts a tile clock pin over 35 ps of transition at SS.
* ``cts.tcl`` (commit f3c6224, after the first start of this run): a late
  leaf is fed from above the nearest leaf that is not late (below).

.. code-block:: text

   make build/hubli_scc26/final.gds TOP_BUILD=build/hubli_scc26 \
       TOP_NETLIST=build/hubli_scc26/synth.v TOP_TILE_VIEWS=build/tile20_views3 \
       TOP_TILE_GDS=build/tile20_views3/scc_tile.gds

Trial before the run
--------------------

On run 25b's last ECO database (``8_5_final_eco.odb`` with its
``8_6_parasitics.spef``, no reroute, the flow's own two-corner view) the
new ladder and choice, applied as the chain balance stage applies them
(margin 2 ps), met both on 1,602 of the 1,677 short port-buffered inputs
and left setup at -9.2 ps on 32 endpoints (``u_tile7/chain_so[479]``, at
BUFx6f LVT already) and hold at -4.1 ps on 13 (scan pipeline ``SI`` pins).
Run 25b's own balance stage with the old ladder met both on 1,026 and left
-12.8 and -4.8 ps in the same view (sign-off then read -12.4 ps on 123 and
-4.4 ps on 136).

The first tree
--------------

The first start of run 26 (commit fc57746) placed differently from run 25:
the global placement is routability-driven, and the abstract's new
blockages in the tile pin strips change its congestion estimate (setup at
placement -27.7 ps on ``sig_data[22]``, run 25 +20.3 ps). In the tree
stage's second round 16 register leaves of the spine came 69 to 135 ps
late, and the only leaf within 25 ps of the target was
``clkbuf_leaf_79_mem_clk_regs``: each late leaf was fed beside it, 177 to
407 um away, through one buffer, and came later still (745 ps through
``clock_feed_30`` alone). The stage read -248.1 ps of setup and -307.2 ps
of hold, and the run was stopped in the balance stage. With the feed from
the nearest leaf that is not late (commit f3c6224), the same 16 leaves are
fed 2.5 to 34 um away, and the run went on from the tree stage.

Stages
------

=========================  ==============  ==============  ===============================
stage                      setup (ps)      hold (ps)       notes
=========================  ==============  ==============  ===============================
placement                  -27.7                           84% utilization; ``sig_data``
                                                           select paths (run 25: +20.3)
tree                       -30.0           -6.3            run 25: -34.2 and -3.7
global route, repaired     -34.6           -1.4            TNS -7.78 ns (run 25: -4.65 ns)
global route pads                                          2,087 ``chain_so`` inputs left
                                                           short (run 25: 1,769)
detailed route                                             8 markers after 49 passes,
                                                           440.2 mm
ECO, before repair         -45.1           -11.2
ECO trim                                                   worst ``chain_so`` setup at SS
                                                           -1.5 to -9.8 ps by tile, hold
                                                           at FF -6.4 to -14.0 ps (run 25:
                                                           -5.6 to +3.5, -4.9 to -12.5)
ECO, after repair          -8.9            -5.5            1,577 inputs left short by the
                                                           pads (run 25: 1,988)
ECO reroute                                                318 markers after its seventh
                                                           pass (run 25: none), after one
                                                           pin without access point
slew stage                 -11.7           -0.5            1,815 markers after seven passes
                                                           (its retry after a pin without
                                                           access point rerouted widely)
last ECO stage             -9.3            -2.9            629 endpoints short of hold, 44
                                                           port buffers padded; unbounded
                                                           route to 8 markers, unchanged
                                                           over its last passes
chain balance              -10.8           -6.6            1,350 short endpoints, 1,348
                                                           port-buffered, 1,211 buffers
                                                           changed, 1,051 meeting both
=========================  ==============  ==============  ===============================

The eight markers left by the last ECO stage are end-of-line keep-outs on
M5, two at each of ``u_tile0`` to ``u_tile3`` (the unmirrored row), at
tile x = 78.77 um, 0.2 to 0.227 um inside the tile's south edge: the top's
wire to the tile pin ``scan_in[5]`` ends at the pin (0 to 0.2 um), and the
abstract of commit 7dd5776 had blocked the pin's own M5 jog beside it
(0.144 to 0.227 um) as an obstruction, which the router treats as another
net. In the merged layout the jog and the wire are one net. Commit 0cb3fe4
adds such shapes to their pins instead (52 on tile run 20, 89 still
blocked); no top has been routed with it.

The chain balance stage's unbounded reroute ended with the same eight
end-of-line markers (after four M6 shorts on its way), and the final
database and GDS were written from it.

Sign-off
--------

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc26 \
       -D tile_views=build/tile20_views3 -D tile_gds=build/tile20_views3/scc_tile.gds \
       --record --out build/signoff26/hubli_scc

Run with the LVS row of run 25b taken out of ``signoff/pending`` and the
other rows as run 25b left them. SIGNOFF FAIL, 26 passed; failed: routing
and electrical; open: slack (``runs/hubli_scc_signoff.txt``).

* LVS passes: the short of runs 24 to 25b at ``u_tile5``'s ``scan_out_3``
  jog is gone with the abstract of commit 7dd5776. DRC passes (the deck
  on 159 of the die's 795 windows). IR, clocks, crossings, bench,
  coverage, mutants, equivalence and gate-level simulation pass.
* Routing fails on the eight end-of-line keep-out markers above
  (``rules/Lef58EolKeepOut/M5``).
* Electrical fails on slew at SS: two pins of one net at 354.3 ps against
  320 ps, ``u_stim_split.spine_data_inverted[14]`` QN to
  ``load_slew21470/A``, in both modes. Not traced; the slew stage is the
  one that repairs slew, and its wide reroute after a pin without access
  point was rerouted again by the last two stages, whose slew repair
  margin did not cover it.
* Slack:

==========  ==============================================  ==============================================
mode, cnr   worst setup (endpoints, TNS)                    worst hold (endpoints, TNS)
==========  ==============================================  ==============================================
func SS     -9.3 ps (51, -0.136 ns): ``u_tile6/chain_so``   met
            ``[479]``, its port buffer at BUFx6f LVT
func FF     met                                             -5.8 ps (55, -0.068 ns): ``scan_in[57]`` into
                                                            its scan pipeline flop's ``SI``; ``chain_so``
shift FF    met                                             -5.8 ps (55, -0.068 ns)
==========  ==============================================  ==============================================

Against run 25b (-12.4 ps on 123, TNS -0.24 ns; -4.4 ps on 136, TNS
-0.18 ns) the setup misses fall to 51 and their TNS by 43%, the hold
misses to 55 and their TNS by 62%, and the worst hold is 1.4 ps worse.
The worst setup inputs are already at the fastest master of the ladder:
the ECO's trim left every tile's chain score negative (worst ``chain_so``
setup -1.5 to -9.8 ps by tile after the trim), with the 35 ps limit on
the tile clock pins' transition in force.

Hierarchy run 13
----------------

``make flat-timing skew ir-maps`` with ``HIER_TOP_DB=build/hubli_scc26/final.odb``,
``HIER_SIGNOFF_OUT=build/signoff26`` and ``HIER_BUILD=build/hier26``
(the workload SAIF of hierarchy run 7 copied in).

* Flat timing fails in ``func``: setup -14.2 ps at SS
  (``chain_so_6[479]`` into ``u_tile6``'s ``capture[479]``; ``chain_so``
  -6.8 to -14.2 ps by tile), hold -5.8 ps at FF (``scan_in[57]``;
  ``chain_so`` of ``u_tile2``, ``u_tile3``, ``u_tile6`` and ``u_tile7``
  down to -2.5 ps). ``shift`` meets: hold +10.7 ps at SS and +0.1 ps at
  FF, ``chain_so`` +3.4 ps or more at FF.
* Skew passes: ``mem_clk`` 87.5 ps at SS and 63.3 ps at FF over 34,787
  registers, the shift clock 87.6 and 63.3 ps, ``fab_clk`` 7.1 ps.
* IR maps pass: the top's own cells 1.663% VDD (``clock_delay_522``) and
  1.720% VSS against 1.8%, every instance's sum at 1.25 times within
  2.221%, the tile's own share 0.425% VDD and 0.538% VSS.

Picture: ``runs/top_26_routed.png``.

Hand-off views of run 26
------------------------

``make -j3 views-tile VIEWS_OUT=build/views_t26 TILE_BUILD=build/scc_tile20``
wrote the tile's views with the present ``view_checks.tcl`` (search on
every pass): Liberty at SS, TT and FF, LEF and the ``func`` SDC are
byte-equal to ``build/views_t20``.

``make -j3 views-top VIEWS_OUT=build/views_t26 TOP_BUILD=build/hubli_scc26
TILE_BUILD=build/scc_tile20`` wrote the top's abstract, netlist, SPEF and
models, and ran the derated checks by the vertex method in about 35
minutes a corner on two threads (8,894 checks a pass; in each of the four
vertex passes 708 inputs were searched again and agreed within 0.01 ps).
It then failed in ``view_patch.py`` at every corner: the plain pass gives
``fab_rst_n``'s setup check as 1,070.8 ps at SS where the model has
-626.3 ps. ``fab_rst_n`` reaches both clocks' registers, the model has a
setup arc to each of ``fab_clk`` and ``mem_clk``, and its paths are held
by ``set_max_delay -ignore_clock_latency`` in the top's SDC, where
``view_checks.tcl`` takes the capture clock's period as the required
edge. The patch stops, as designed, and the top's hand-off Liberty with
derated checks is still not written; those of views run 3 (without
derates) remain the last. ``view_checks.tcl`` now takes the first path
that the search returns where an input reaches several path groups (a
change made during this run took the least slack among them) and searches
such inputs on every pass; it was not run again on the top.

Timing excerpts of run 26 are in ``runs/timing`` (``runs/timing_summary.rst``).

Run 26's tile views predate commit 0cb3fe4: a rebuild at a later commit
writes the tile's LEF with the pins' own shapes and routes a different
top, so run 26's figures come from commit 0cb3fe4's parent for the tile
abstract and from the commits named above for the top's stages.
