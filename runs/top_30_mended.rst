Run 30: the top with the tile derate, spread clock cells and a shorter ECO chain
================================================================================

Why
---

On top run 29 (commit c34402e, ``runs/top_29_chain_track.rst``) the
sign-off command gives SIGNOFF PASS at both levels, but two of the
project's own checks across the hierarchy fail (hierarchy run 19): flat
hold at FF on three ``resp_data`` paths out of the tiles (-6.4 ps worst,
``u_tile4/resp_data[12]`` into ``u_resp_merge.column_data[140]``), flat
setup at SS on two ``chain_so`` inputs (-1.7 and -0.2 ps), and the IR maps
on the top's own cells (1.805% on VSS at ``clkbuf_0_mem_clk`` against the
top's 1.8% share).

The hold miss has a known cause. ``write_timing_model`` gives each tile
output one clock-to-output arc at or near the tile's latest plain arrival,
and the top derates that arc early by its global 0.95. Flat timing starts
the same path at the tile's earliest derated arrival, which at FF lies up
to 12.6 ps before the arc (``runs/view_spread_21.txt``). The top's hold
repair and its sign-off therefore read a path out of a tile about 11 ps
better than flat timing does, and neither repairs nor catches a miss there.
Setup on such a path is read too early by the same cause.

Run 30 is one new top layout with three changes of the flow:

* Commit aef1033: the tile's views carry each output's derated window. In
  the session that writes each corner's view, ``scripts/view_arcs.tcl``
  measures the earliest and latest derated arrival at every output, edge
  and table load with ``scan_en`` free; ``scripts/view_arcs.py`` sets the
  arc to their geometric mean and writes the corner's largest
  r = sqrt(latest / earliest). ``make tile-derate`` writes the top's
  instance derate from the largest r of the three corners
  (``constraints/hubli_scc_tile_derate.sdc``: 0.914 early, 1.094 late on
  the tile instances), which both top SDCs read after their global
  derates; the top's stages stop while the committed file is not the one
  that the tile's views give (``make tile-derate-check``). The top thus
  times every path out of a tile from the tile's own earliest derated
  arrival for hold and its latest for setup, at every corner and in both
  modes (``doc/tile_budgets.rst``, Clock-to-output arcs).
* Commit b24572e: every legalization of the top pads the clock cells east
  of the head (``clock_*`` and ``clk*`` instances) by nine sites on each
  side (``flow/hubli_scc/load.tcl``, ``pad_clock_cells``), so that the
  clock buffers and clock delay cells around the clock root no longer
  abut; detailed routing runs on twelve threads.
* Commit 693e529: the ECO chain after the detailed route is the first ECO
  (8_2), the last ECO (8_5), the chain track (8_7) and the two balances to
  flat timing (8_13 with pairs, 8_14). On run 29 the slew stages 8_4 and
  8_8 changed no cell and the balances 8_9, 8_11 and 8_12 found no short
  input; on run 28 the thirteen stages took about eight hours after the
  route, which no working day holds beside the tile and the route.
  ``flow/hubli_scc/eco_slew.tcl`` and ``flow/hubli_scc/chain_pair.tcl``
  stay in the tree; the make files of commit c34402e run them.

Tile run 22
-----------

``make tile-final tile-views`` in the working tree at commit b24572e
(``build/`` linked to an empty folder under ``/var/cache``), every stage at
its pinned thread count, from 03:22 to 04:11 UTC. ``make tile-derate-check``
then reports that ``constraints/hubli_scc_tile_derate.sdc`` is the one that
the views give. The view lines of the build:

.. code-block:: text

   view_arcs: FF: the model's own arrival lies inside every window without a port load, closest to an edge by 7.710 ps (scan_out[0] fall at 1.18608 fF)
   view_arcs: FF: the model stands below the earliest derated arrival at 10 index loads, by up to 5.493 ps (chain_si[497] rise at 46.08 fF)
   view_arcs: FF: largest ratio 1.08755 (chain_si[44] rise at 0.72 fF)
   view_arcs: TT: largest ratio 1.09097 (chain_si[23] rise at 0.72 fF)

``signoff run signoff/scc_tile.toml -D tile_build=build/scc_tile --out
build/signoff30/scc_tile`` from commit 9c05871: **SIGNOFF PASS scc_tile:
28 passed** (not applicable: frozen, macros, antenna, rebuilt, levels,
faults), record equal on 16 of 16 items, setup +0.491 ps, hold +1.208 ps,
20,324 synthesized cells, 138,540 um of wire, 12.643 mW
(``runs/scc_tile_signoff.txt``). These are tile run 21's figures to the
last digit; the tile's own stages did not change between the two runs,
only its views.

Top run 30
----------

A fresh clone of commit 693e529 (``/var/cache/hubli_run30``, ``build/``
linked to an empty folder, ``build/scc_tile`` linked to tile run 22),
``make -j3 top-final`` with every stage at its make file's pinned thread
count, from 04:11 UTC. The top's synthesis had been run in the same clone
before (7,359 cells in its statistics). Commit 9c05871 after it changes
the hand-off view rules and documents, no input of a top stage.

Run 30 did not finish. It reached the chain track stage (8_7) when the
working day ended, and every run on the machine stopped with it. Its
clone and build folder were not kept, and its stage logs were not copied
into this record, so no stage figure of run 30 is given here but those
below. After stage 8_7, setup at SS read -16.7 ps on the path from
``u_tile7/sig_misr[0]`` into the snapshot register ``sig_data[0]``, the
path on which ``make signoff`` of commit 9c05871 later failed (-16.6 ps,
``runs/top_31_outputs.rst``).

IR at the clock root
--------------------

The project's IR maps (``make ir-maps``) were run on copies of run 30's
databases before the top was finished, each with ``global_connect`` run
on the copy first. A database between the power grid stage and the final
stage leaves every cell that a later stage adds on no supply net: the
clock balance database (7_1) holds 23,026 supply pins on no net, 3,202 of
them on clock cells, and the final stage ties them
(``flow/hubli_scc/final.tcl``). The maps of such a database without the
tie leave those cells' current out; that is how the study behind commit
b24572e read 0.929% and 0.932% at the spine's middle at the tree stage,
which therefore does not say where the hot spot forms.

=============================================  ========  ========  ==========================================
database (run 30), wires                       top VDD   top VSS   worst top VSS cell
=============================================  ========  ========  ==========================================
7_1, placement estimate, no tie (for scale)    1.253%    1.333%    ``output7666`` (338.1, 2.2)
7_1, placement estimate, tied                  1.434%    1.625%    ``hold21824`` (208.8, 75.6)
8_route, flow's extraction (8_1), tied         1.502%    1.682%    ``hold22016`` (208.8, 75.6)
=============================================  ========  ========  ==========================================

Every instance and every sum meets its limit in each of the three. The
tied maps put the top's worst VSS cell beside ``clkbuf_0_mem_clk``
(208.764, 75.6 um), as run 29's did (1.805%).

A power report of the tied 7_1 copy, with the workload's activity and the
maps' wires, over the 713 cells in a box from x = 190 to 230 um and
y = 66 to 84 um (scratch script, not committed):

================================  =====  ========  =======
cells                             count  power     share
================================  =====  ========  =======
``clock_delay_*`` (BUFx12f)       109    533.3 uW  54.0%
``wire*`` repeaters               110    180.6 uW  18.3%
``clkbuf_leaf_*``                 15     84.1 uW   8.5%
``place*`` buffers                114    74.5 uW   7.5%
logic cells                       157    56.4 uW   5.7%
others (root, hold, clock loads)  208    58.5 uW   5.9%
all                               713    987.4 uW
================================  =====  ========  =======

Each clock delay cell draws about 5 uW, about 4 uW of it the BUFx12f's
internal power, so the chains that delay the tiles' clock branches are the
cluster's current. The root stands about halfway between a VDD bump
(x = 189.06 um) and a VSS bump (x = 239.06 um), so moving the cluster
along the spine trades one rail for the other. The padding of commit
b24572e spreads these cells but leaves their power. Means that would lower
the drop there are a delay master of less internal power for the balance
chains, the chains placed along each branch towards its tile rather than
at the root, or more straps and vias in the spine around the root; none
was tried on run 30, since each needs the top built again.

What was not run on run 30
--------------------------

No stage after 8_7, no sign-off, and none of the project's hierarchy
checks (flat timing, skew, IR maps of the final database, scan shift, Vt
mix). Run 31 (``runs/top_31_outputs.rst``) builds the same flow again with
the output ECO stage of commit a9fca4b.
