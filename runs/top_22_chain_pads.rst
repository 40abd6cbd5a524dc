Top runs 22 and 23: tile reset per column, chain_so pads, wires per corner
=========================================================================

Run 22 is the top of commit 972609c, built from synthesis on with tile run
20's views (``build/tile20_views``), in ``build/hubli_scc22``. It takes on
four causes read on run 21.

Causes
------

Tile reset. The reset pipeline has two spine registers per column of two
tiles (``rtl/scc_reset_sync.sv``). Synthesis folded the four copies of
each stage into one, and the head's copy of the first stage into the
first stage: ``wreduce`` drops the bits of one register that share an
input, and ``opt_merge`` then folds the registers left. Run 21 placed the
one last stage at x = 74 um, and the far tiles' ``rst_n`` missed setup at
SS by 27.3 ps.

FF delays in the ECO. The ECO read its extracted wires once, for both of
its corners. On run 21's final database that session gave -10.7 ps of
hold at FF on ``u_tile2/chain_so[292]``, a session holding the FF corner
alone -4.6 ps, and sign-off -4.1 ps: the tile clock pin came 9 ps earlier
and every cell about 3% faster. Read for each corner by name, the same
session gives -4.1 ps. ``scripts/tile_insertion.tcl`` read the tile's
wires the same way, and the tile's mean insertion at FF, which the top's
tree balances to, was 97.3 ps instead of 102.6 ps.

The chain_so window. On run 21's sign-off (``sta`` at one corner on its
netlist and SPEF) the inputs short of hold at FF and those short of setup
at SS were different inputs: hold was short on ``chain_so[292]``,
``[381]`` and ``[302]`` of every tile (-4.1 ps at worst) with 21.6 ps or
more of setup, and setup was short on ``[479]`` and ``[505]`` (-7.4 ps at
worst) with 18.1 ps or more of hold. Over the 4,096 inputs the sum of the
two slacks was 18.1 ps at least, 23.2 ps at the first percentile and 41.0
ps in the median. Run 21's trim weighed each tile's worst setup against
its worst hold, and the resizer's hold repair inserted nothing on these
inputs. A trial ECO on run 21's routed database with the hold cells
limited to HB1xp67 inserted 1,051 hold cells elsewhere and none on
``chain_so``, which kept -10.4 ps of hold at FF with 42 to 50 ps of setup:
the resizer keeps a hold cell only where its driver's slew does not rise.

Slew after the ECO. The ECO's reroute lengthened three S2 spine stimulus
nets by 11 to 26% (``tile_stim_data[156]`` from 16.5 to 20.8 fF), which
left the six pins over the slew limit that run 21's sign-off read.

Fixes
-----

* ``flow/synth/synth.tcl`` maps the two stages to one cell per bit and
  keeps them, and keeps the head's copy apart (4,545 flops against 4,538).
  Placement put the four last stages at x = 83.0, 207.4, 330.9 and 449.7
  um, beside their tiles' ``rst_n`` pins at 83.3, 207.7, 332.3 and 456.8
  um.
* The ECO stages read their wires for each corner, and
  ``tile_insertion.tcl`` too; ``tile_insertion_ff`` is 102.6 ps.
* ``flow/hubli_scc/chain_pad.tcl`` gives each ``chain_so`` input that is
  short a slower port buffer in the buffer's own place (BUFx2, HB1xp67 or
  HB2xp67), at global route and again in the ECO, with 5% of the tile's
  insertion added at the tile clock pins while it pads (9.2 ps for setup,
  5.1 ps for hold), since the tile's views carry no derate on it. The
  ECO's trim first lets every input meet setup once its hold is padded,
  then takes the best hold.
* ``flow/hubli_scc/eco_slew.tcl`` extracts the ECO's rerouted wires,
  repairs slew on them and routes its changes and any marker left.
* ``flow/hubli_scc/route.tcl`` routes without a pass bound.

Trial ECOs on run 21's routed database (no reroute, ``build/try_eco21``,
``try_eco21b``, ``try_eco21c``): a trim that maximized each tile's score
alone moved setup to +21 to +32 ps and hold to -16 to -26 ps, and the
hold repair ran out of buffers (RSZ-0060 at 1,462); the lexicographic trim
with the pads gave, without the margins, +5.0 to +8.0 ps of setup and
-1.2 to +9.0 ps of hold on the chain inputs in the ECO's own view.

Build
-----

==============================  ==========================================
stage                           run 22
==============================  ==========================================
clock tree, balance rounds      target 616.6, 640.2, 698.5 ps at SS
                                (run 21: 600.8, 621.7, 662.2 ps)
balance on routed wires         top mean 779.8 ps at SS, 443.2 ps at FF
                                (run 21: 721.6 and 407.4 ps)
chain pads at global route      3,740 inputs short, 2,417 port buffers
                                changed, 3,428 still short of one margin
                                or both
global route, after repair      setup -31.7 ps (scan pipeline inputs,
                                chain_so [479] and [505] at -18 to -21
                                ps), hold -6.4 ps (scan pipeline); run 21:
                                -68.1 and -6.0 ps
detailed route                  18,584 markers after the first pass, 0
                                after the fourteenth (1 from the eighth
                                to the thirteenth); 438.8 mm of wire
==============================  ==========================================

The balance target rose more than in run 21 (document Top floorplan,
section Clock trees: the target is the latest group in each round), and
the top's mean insertion came 58 ps later at SS, which takes about 6 ps
more out of each ``chain_so`` window under the 5% derates.

ECO
---

On the extracted routed wires, read for each corner, the route stage left
setup at -150.8 ps at SS on the scan pipeline's inputs
(``scan_pipe_scan_in_24/SI``; -31.7 ps at global route) and hold at -4.2
ps at FF (``u_tile3/chain_so[13]``). The trim, with the tile margins on,
moved each tile as follows (worst ``chain_so`` slack in ps, setup at SS
and hold at FF):

========  ===============  ===============
tile      before trim      after trim
========  ===============  ===============
u_tile0   -16.8 / -2.8     +4.0 / -12.1
u_tile1   -7.5 / -7.1      -0.2 / -9.3
u_tile2   -16.8 / -6.6     -4.9 / -10.5
u_tile3   -11.8 / -9.3     -6.1 / -11.4
u_tile4   -14.0 / -1.7     +0.1 / -8.3
u_tile5   -7.0 / -7.6      +0.6 / -9.8
u_tile6   -18.7 / -5.6     -2.0 / -11.8
u_tile7   -13.1 / -8.1     -7.4 / -10.2
========  ===============  ===============

With the margins, 9.2 ps of setup and 5.1 ps of hold are inside these
figures. Four tiles could not reach a score of zero. The pads then found
3,934 inputs short, changed 3,265 port buffers and left 2,910 short of one
margin or both. The slew repair inserted 21 buffers on 19 nets, the hold
repair 7 hold cells, and the setup repair brought the ECO's own view to
+1.0 ps of setup and -27.2 ps of hold. The reroute took 3,386 legalized
cells, 18,938 nets of theirs and their neighbours and 6,760 more: its
first attempt stopped on a pin without access point (DRT-1231), and the
second, bounded to seven passes as before, went from 19,260 markers to
615, 498 of them in the head (x under 30 um), where the stage had been
marginal (run 21's record).

The slew stage read 3 slew violations on the ECO's rerouted wires, -48.6
ps of setup and -14.7 ps of hold, inserted 3 buffers and routed them
again with the 413 nets of the ECO's markers.

The slew stage's own reroute went from 5,961 markers to 5 in seven passes
(two M2 spacings at the west edges of ``u_tile0`` and ``u_tile1``, two M3
spacings against VSS in the head, and one M2 short between ``_4514_`` and
``tile_sig[74]``), with 439.0 mm of wire.

Sign-off
--------

``signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc22 -D
tile_views=build/tile20_views -D tile_gds=build/tile20_views/scc_tile.gds
--record --out build/signoff22/hubli_scc`` (``runs/hubli_scc_signoff.txt``):
SIGNOFF FAIL, 25 passed; failed routing and LVS, open slack and
electrical.

=============================  ======================  ======================
item                           run 21                  run 22
=============================  ======================  ======================
setup, func SS                 -27.3 ps, 51 endpoints  -49.0 ps, 4 endpoints
                               (tile reset,            (``u_tile7/sig_misr``
                               ``chain_so``)           to ``sig_data``, two
                                                       FIFO gate enables)
hold, func FF                  -4.6 ps, 103            -12.9 ps, 28 (12
                               ``chain_so``            ``chain_so``, scan
                                                       pipeline inputs,
                                                       ``read_after``)
hold, shift FF                 -4.3 ps, 71             -14.4 ps, 45 (the same
                                                       kinds)
tile ``rst_n``                 -27.3 ps                met
slew over 320 ps at SS         6 pins, 348.8 ps        2 pins, 328.4 ps
router markers, LVS            0, clean                5, one short
                                                       (``_4514_`` to
                                                       ``tile_sig[74]``)
DRC (sampled windows)          pass                    pass
top cells (synthesized)        7,323                   7,351
wire                           430.4 mm                439.0 mm
=============================  ======================  ======================

The ``chain_so`` inputs no longer set the worst hold: 12 of 4,096 miss at
FF in func, up to -12.9 ps on ``u_tile3`` and ``u_tile7``, where the trim
could not reach a score of zero. The setup misses at SS come after the
ECO's reroute; the ECO's own view before it read +1.0 ps.

Hierarchy run 8 (``make flat-timing``, ``skew``, ``ir-maps``, ``vt-mix``,
``utilization``, ``channels`` with ``HIER_BUILD=build/hier22`` and
``HIER_SIGNOFF_OUT=build/signoff22`` on this top and tile run 20; the
workload SAIF is a copy of hierarchy run 7's, from the same RTL and
bench):

* flat timing FAIL: setup -57.8 ps at SS (``u_tile7/sig_misr[4]`` to
  ``sig_data[4]``), ``chain_so`` setup down to -31.2 ps at SS; hold -3.1
  ps at SS and -11.8 ps at FF in func, -10.6 and -14.4 ps in shift, all on
  ``chain_so`` (run 21: -67.5 ps setup, hold -12.9 and -18.1 ps). The
  tiles' band flops came 14.4 to 34.1 ps after the top's mean at SS and
  6.2 to 10.6 ps after it at FF (run 21: -6.3 to +0.1 and -4.4 to +4.0
  ps).
* skew FAIL: ``mem_clk`` 120.7 ps at SS and 82.0 ps at FF, ``fab_clk``
  118.7 ps at SS within its 62 registers, the shift clock 196.4 ps at SS
  and 111.7 ps at FF (run 21: 76.4 and 55.6 ps). The earliest register is
  the S2 flop ``spine_data_inverted[238]`` (667.6 ps at SS), the latest
  ``u_cdc.sig_send_index[0]`` on ``fab_clk`` (864.0 ps).
* IR maps FAIL on the top's own cells: 1.805% VDD at ``_6755_`` (219.7,
  75.3 um) and 2.027% VSS at the clock delay buffer ``clock_delay_579``
  (214.7, 75.6 um), against 1.8% (run 21: 1.54% and 1.771%); every tile
  instance and sum is within its limit (top share 0.73% to 1.52%, sums at
  1.25 times 1.15 to 2.22%). The maps of this run are not committed;
  ``runs/ir_maps`` stays run 21's, paired with ``runs/ir_before_routed``.
* Vt mix, utilization and channels PASS; ``make scan-check-top`` PASS, 73
  chains of 62 to 563 flops (518 s).

Open
----

Run 22 closes the tile reset at its cause, takes the ``chain_so`` inputs
out of the top's worst hold and the slew misses down to two pins, and
routes without a pass bound. It is worse than run 21 on four counts, whose
causes are read only in part:

* The ECO changed 3,386 cells, most of them padded port buffers, and its
  reroute of 25,698 nets left 615 markers in seven passes, 498 of them in
  the head; the slew stage brought them to 5. Padding at global route was
  meant to leave the ECO little to do, but the trim moved each tile's
  clock and the ECO padded 3,265 buffers again.
* The balance target rose to 779.8 ps at SS (run 21: 721.6 ps), which adds
  clock delay buffers in the spine, and the spread of registers across the
  hierarchy went over 100 ps. ``fab_clk``'s own 62 registers spread 118.7
  ps at SS because the placer put four of them,
  ``u_cdc.sig_send_index[0..2]`` and ``u_cdc.u_sig_ack_sync.stage1``, in
  the spine at x = 151 to 215 um (run 21: all 62 within x = 40 um, in the
  head). The top's own IR peak (2.027% VSS at ``clock_delay_579``, 214.7
  um) sits beside them. Keeping the ``fab_clk`` registers in the head is
  the fix at the cause for the next placement.
* Flat timing reads the tiles' band flops 14 to 34 ps after the top's mean
  at SS, where the ECO's view on the tile's Liberty put them within its
  trim, and ``chain_so`` setup misses by up to 31.2 ps there. The tile's
  view and the flat tile disagree by more than the 5% derate that the pads
  assume; not traced.
* Setup at SS from ``u_tile7/sig_misr[4]`` to the head's ``sig_data[4]``
  (-49.0 ps) and hold on the scan pipeline's first flops appeared after
  the ECO's reroute.

A last ECO stage (``eco_final.tcl``: the slew stage's wires extracted,
port buffers of short scan inputs padded, slew repaired with a 15% margin,
hold and setup repaired, the changes routed until no marker is left) was
added after this sign-off and runs as run 23 on a copy of this database.

Run 23: the last ECO stage on run 22
------------------------------------

Run 23 is run 22's slew-stage database in a copy (``build/hubli_scc23``)
carried through the new last stage, ``eco_final.tcl`` (commit 5ae0420),
and streamed again. On the slew stage's extracted wires the stage read
-49.0 ps of setup and -14.6 ps of hold, found 562 endpoints short of hold
and padded 70 port buffers, repaired 33 slew violations with a 15% margin
(41 buffers on 29 nets, 5 resized), inserted 5 hold cells and repaired
setup to 0.0 ps in its view; its hold view stayed at -14.6 ps. It legalized
140 cells and routed 3,364 + 277 nets and the slew stage's 6 marked nets
again, without a pass bound: 9,221 markers after the first pass, then 946,
662, 50, 16, 10, 10 and 0 after the eighth (439.2 mm of wire).

Sign-off (``--record --out build/signoff23/hubli_scc``,
``runs/hubli_scc_signoff.txt``): SIGNOFF FAIL, 25 passed. Routing, LVS and
the slew and capacitance items passed and failed only because their
pending rows were still there; with the rows removed, ``--only
routing,lvs,electrical`` on the same top gave SIGNOFF PARTIAL with routing, LVS and electrical passing (3 min 18 s, ``build/signoff23_rle``). Open: slack, hold
only.

===========================  ===================  ===================
item                         run 22               run 23
===========================  ===================  ===================
setup, worst at any corner   -49.0 ps (func SS)   +0.9 ps
hold, func FF                -12.9 ps, 28         -16.8 ps, 59
hold, shift FF               -14.4 ps, 45         -16.6 ps, 55
slew over 320 ps at SS       2 pins               none
router markers, LVS shorts   5, 1                 0, 0
===========================  ===================  ===================

The hold misses at FF are the scan pipeline's first flops (worst
``scan_in[49]`` to ``scan_pipe_scan_in_49/SI``, whose capture clock comes
about 100 ps after the reference register at FF and whose input already
carries an HB4xp67 and three buffers), 35 ``chain_so`` inputs of
``u_tile0``, ``u_tile3``, ``u_tile7``, ``u_tile6``, ``u_tile4`` and
``u_tile2``, and the FIFO's ``write_select`` and ``head_select``
registers.

Hierarchy run 9 on run 23 (``HIER_BUILD=build/hier23``,
``HIER_SIGNOFF_OUT=build/signoff23``, the same SAIF copy): flat timing
FAIL, setup -39.3 ps at SS, all on ``chain_so`` (-25.8 to -39.3 ps by
tile; the ``sig_misr`` path is met), hold -12.2 ps at FF in func, -16.0
ps at FF and -12.7 ps at SS in shift, all on ``chain_so``, with the bands
14.4 to 36.1 ps after the top's mean at SS; skew FAIL, 122.5 ps at SS for
``mem_clk``, 120.4 ps within ``fab_clk``, 197.1 ps for the shift clock;
IR maps FAIL on the top's own cells as in run 8 (1.805% VDD, 2.027% VSS);
Vt mix, utilization and channels PASS; ``make scan-check-top`` PASS, 73
chains (504 s). ``runs/top_23_routed.png`` is run 23's final database
(``runs/top_22_routed.png`` run 22's). Skew and IR are run 22's placement,
which run 24 changes (``runs/top_24_fab_head.rst``).
