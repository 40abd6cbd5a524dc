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
pass, then 4, then 0). The last ECO stage, which repaired run 22's setup
to +0.9 ps in run 23, had started and the sign-off had not run at this
record's commit.
