Top run 24: every fab_clk register kept in the head
===================================================

Cause
-----

On run 22's placement four of the 62 ``fab_clk`` registers,
``u_cdc.sig_send_index[0..2]`` and ``u_cdc.u_sig_ack_sync.stage1``, lay in
the spine at x = 151 to 215 um, 200 um from the others in the head (run 21:
all within x = 40 um). The ``fab_clk`` tree reached them with an average
sink wire of 302.6 um (run 21: 34.2 um), its registers spread 112.7 ps at
the tree stage and 118.7 ps at SS across the hierarchy, the balance target
rose to 698.5 ps at SS, and the top's own IR peak sat at the delay buffers
beside them (``runs/top_22_chain_pads.rst``, hierarchy run 8).

Fix
---

``flow/hubli_scc/head_pack.py`` adds every register on ``fab_clk`` to the
head pack, each as a group of its own (commit 57021e8). Run 24 is run 22's
database from its global placement on, built again with that pack
(``build/hubli_scc24``): the same netlist, floorplan and tile views.

Placement to global route
-------------------------

==============================  ===============  ===============  ===============
figure                          run 21           run 22           run 24
==============================  ===============  ===============  ===============
``fab_clk`` registers beyond    0                4                0
x = 40 um
``fab_clk`` skew at the tree    39.5 ps          112.7 ps         43.7 ps
stage (CTS report)
balance target, last round      662.2 ps         698.5 ps         641.3 ps
at SS
top mean on the routed          721.6 / 407.4    779.8 / 443.2    702.8 / 399.3
estimate, SS / FF (ps)
clock tree stage, setup / hold  -14.7 / -1.9     -26.2 / +3.5     -5.4 / -3.1
(ps)
global route after repair,      -68.1 / -6.0     -31.7 / -6.4     -8.8 / +5.2
setup / hold (ps)
shift hold at global route      -1.6             -7.7             +10.1
(ps)
chain pads at global route:     (none)           3,740 / 3,428    1,450 / 231
inputs short / still short
==============================  ===============  ===============  ===============

Run 24 went on to the detailed route; the stages after
it are recorded below as far as they ran.

Route and after
---------------

The detailed route, without a pass bound, went from 15,348 markers after
its first pass to 2,926, 2,284, 154, 9 and 4, and then held at one or two
for 45 passes; it stopped after its 50th pass with one marker, an M2
spacing between ``net18478`` and ``u_tile0``'s obstruction at its west
edge (x = 30.08 um), 435.6 mm of wire, 61 minutes on eight threads. Run 22
had markers of the same kind at the same edge (``u_tile0`` and
``u_tile1``, x = 30.08 and 154.50 um) after its slew stage, so the tiles'
west edges on M2 are a cause of their own, not traced yet.

The ECO read -42.5 ps of setup and -8.5 ps of hold on the routed wires
(run 22: -150.8 and -4.2 ps). Its trim, with the tile margins on, left
every tile's ``chain_so`` score at zero or above (setup +0.1 to +1.8 ps
and hold -3.7 to +2.1 ps with 9.2 and 5.1 ps of margin inside; run 22: four
tiles below zero), and its pads changed 2,254 port buffers and left 116
inputs short (run 22: 3,265 and 2,910). The slew repair inserted 5
buffers, the hold repair 22 hold cells on 32 endpoints, and after the
setup repair the ECO's own view read +6.9 ps of setup and -1.8 ps of hold
(run 22: +1.0 and -27.2 ps). It then legalized 2,301 cells and began to
route 17,353 + 4,605 nets again, still bounded to seven passes: 6,464
markers after the first pass, then 495, 383, 20, 7, 3 and 3 (run 22: 615
left), 435.9 mm of wire. The three left are of kinds that runs 22 and 24
both keep meeting at the same places: an M2 spacing at ``u_tile0``'s west
edge (x = 30.08 um) and two M3 spacings against VSS in the head at x =
6.29 and 11.69 um. The slew stage read the ECO's rerouted wires, read for
each corner, at -33.5 ps of setup and +4.0 ps of hold in func (run 22:
-48.6 and -14.7 ps), with no pin over the slew or capacitance limits
(its repair found one within its 5% margin and changed no cell), and was
routed the three marked nets again to no marker (129 after its first
pass, then 4, then 0). The last ECO stage read -33.4 ps of setup and
+4.0 ps of hold, padded no port buffer (3 endpoints short of hold), and
after its repairs read +6.3 ps of setup and +5.4 ps of hold in its own
view; its unbounded reroute of 1,232 + 77 nets went from 6,151 markers to
none in seven passes.

Sign-off, with the tile's corrected views
-----------------------------------------

Run 24 was built and repaired against the tile views of tile run 20 as
``write_timing_model`` wrote them. Before its sign-off those views were
found to leave the tile's derates out of every setup and hold arc and to
take every tile pin at a zero transition (document Tile port budgets,
section Timing views). Run 24 was therefore signed off with the corrected
views of the same tile (``build/tile20_views2``, commit ef47966), which
is the analysis that flat timing agrees with:

.. code-block:: text

   signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc24 \
       -D tile_views=build/tile20_views2 -D tile_gds=build/tile20_views2/scc_tile.gds \
       --record --out build/signoff24/hubli_scc

SIGNOFF FAIL, 26 passed; failed: drc, lvs; open: slack. Routing (no
marker) and electrical (no slew or capacitance pin over) pass, so their
pending rows stay removed.

==========  =================================================  ================================================
mode, cnr   worst setup (endpoints failing)                    worst hold (endpoints failing)
==========  =================================================  ================================================
func SS     -20.8 ps (547): ``tile_stim_valid[0]`` to          +8.2 ps
            ``u_tile3/stim_valid``; 535 ``chain_so`` inputs
            (-16.1 ps worst, ``u_tile3``), ``stim``/``cfg``
            pins of ``u_tile3`` and ``u_tile7``
func TT     +97.5 ps                                           +8.4 ps
func FF     +152.0 ps                                          -1.4 ps (8): ``chain_so_4[12]``
shift SS    +918.3 ps                                          +3.4 ps
shift TT    +947.9 ps                                          +6.9 ps
shift FF    +960.4 ps                                          -0.2 ps (1): ``chain_so_4[12]``
==========  =================================================  ================================================

* LVS: one short, ``_0225_`` (a spine scan connection) to
  ``tile_resp_data[184]`` (``u_tile5`` ``resp_data[24]``, an M5 pin on the
  tile's north edge at x = 220.09 um). DRC: two M5.S.2 spacings at
  (210.78, 64.49) um, on the same edge of ``u_tile5``. The router reported
  no marker, so the two shapes were not in the router's view of that edge;
  not traced further.
* Per ``chain_so`` input, setup at SS plus twice the hold at FF is
  +3.6 ps or more on every tile: the window is open on every input but
  narrow, and the pads and trim of this run were chosen against the old
  views.

Flat timing and skew (hierarchy run 10)
---------------------------------------

``make flat-timing``, ``make skew`` and ``make ir-maps`` on the sign-off's
netlists and SPEF (``HIER_SIGNOFF_OUT=build/signoff24``,
``HIER_BUILD=build/hier24``). Flat timing now takes its port reference over
the top's own registers, as sign-off does (``scripts/flat_load.tcl``); it
chose the same reference register as sign-off on run 23 at SS
(``u_resp_merge.fifo_word_inverted[2924]``). Against sign-off on the
corrected views, worst ``chain_so`` setup at SS:

==========  ==================  ==================
instance    sign-off (views)    flat
==========  ==================  ==================
u_tile0     -9.4 ps             -10.4 ps
u_tile1     -3.0 ps             -7.6 ps
u_tile2     -12.6 ps            -17.4 ps
u_tile3     -16.1 ps            -20.0 ps
u_tile4     -15.9 ps            -22.5 ps
u_tile5     -4.5 ps             -8.6 ps
u_tile6     -12.9 ps            -15.6 ps
u_tile7     -16.0 ps            -16.6 ps
==========  ==================  ==================

The two now differ by 0.6 to 6.6 ps, where run 23 showed 27 ps inside the
tile alone on ``chain_so_3[365]`` (+1.3 ps in sign-off on the old views,
-39.3 ps flat). The rest is within the 4 to 6 ps by which the flat tile
reads worse than the tile alone (document Tile port budgets). Flat timing
fails: setup -25.0 ps at SS in func (``tile_stim_valid[0]`` into
``u_tile3``), hold -0.9 ps at FF in func and shift
(``u_tile5/resp_data[22]`` into the spine), PASS in shift at SS.

Skew passes in every mode and corner: ``mem_clk`` 84.2 ps at SS and
59.5 ps at FF over 34,787 registers, the shift clock 85.3 and 59.5 ps, and
``fab_clk`` 7.7 ps within its 62 registers (run 23: 122.5 ps, 120.4 ps
within ``fab_clk``). The head pack is the fix: every ``fab_clk`` register
is in the head.

IR maps pass every item: the top's own cells reach 1.630% VDD and 1.726%
VSS at ``max_length20712`` (218.9, 75.3 um) against 1.8% (run 23: 1.805%
and 2.027%); the tile instances' top shares are 0.730 to 1.522% and every
sum at 1.25 times the power is within 1.143 to 2.218% against 3.0%; the
tile's own share is 0.424% VDD and 0.538% VSS in every instance. Vt mix,
utilization and channels pass. The maps were written to a scratch folder,
not over ``runs/ir_maps``.
