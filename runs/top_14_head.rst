Top runs 14 and 15: a wider head, chains along clock branches and cloned gates
==============================================================================

Both runs start from the routed tile of run tile-7 and the same
synthesized top as runs 11 to 13b.

Run 14: head of 30 um and chains along clock branches
------------------------------------------------------

Run 13b's head held 2,554 um2 of cells in its 24 um and the first 2 um of
the channel east of it, and most 5 x 5 um bins were 80 to 100% full. Of
those cells, 3,375 were HB4xp67 hold buffers, and 2,479 of them drove the
scan input of an SDFHx1. The top's chains were ordered by position alone,
so a chain hopped between the FIFO entries, whose gated branches differ by
about 50 ps, and hold repair padded most of those hops.

Run 14 changes four things:

* The head is 30 um wide, the specification's estimate, and the die grows
  to 528.12 x 140.94 um.
* A chain finishes the flops of one clock net before it moves to the next.
* The scan step names its nets and buffers without brackets
  (``scan_in_48_scan``, ``scan_port_scan_in_18``), because sign-off's
  extraction lost the 292 nets of the old names.
* Global-route repair lifts the case analysis on ``scan_en`` for the slew
  repair, and repairs setup with 20 ps of margin, which is about what
  detailed routing took in run 13.

==================================  ===========  ===========
figure                              run 13       run 14
==================================  ===========  ===========
placed WNS at SS (ps)               -33.2 (11)   -26.9
setup WNS after the tree (ps)       -36.5        -19.5
hold WNS after the tree (ps)        -88.7        -11.6
setup WNS at global route (ps)      -41.9        -44.4
setup TNS at global route (ps)      -474.4       -876.2
hold WNS at global route (ps)       -87.0        -32.7
hold buffers in the head            3,375        980
head cell area (um2)                2,554        2,334
global-route overflow               0            0
==================================  ===========  ===========

The head now has 2,334 um2 of cells in 4,510 um2 (52%), and no 5 x 5 um bin
is over 90%. The tree's mean arrival at SS rose from 561 to 644 ps, with
the tiles' clock pins at 424 to 446 ps.

At global route 85 endpoints missed setup. Fourteen of them, and the
worst, were clock gate enables of the FIFO entries and of R6:

.. code-block:: text

   u_resp_merge.g_entry[6].u_gate.u_icg/ENA   required 1369.19  actual 1413.57  -44.38

Each gate sat on the upper tree, with its CLK pin at 447 ps at SS against
a mean of 664 ps, so the enable from ``resp_ready`` (450 ps of port budget,
230 ps of logic) had about 200 ps less than a period. The rest were the
FIFO control flops on the same input and a few tile inputs. The 934 hold
misses were tile chain inputs, 422 on ``u_tile0`` and 512 on ``u_tile1``,
by up to 32.7 ps at FF. Hold repair left them, because the delay that
they need at FF costs about twice as much at SS, where the same inputs
have 81 ps of setup slack.

Run 14's detailed route, at eight threads, converged where run 13's had
stalled. After its second pass, 2,771 of its 2,847 markers were in the
head, most of them in the columns of the M5 supply pairs at x = 11.6 and
17.0 um (M2 and M3 end-of-line and spacing):

.. code-block:: text

   markers after each pass
   run 13:   16246 4591 3796 934 437 99 55 42 19 15 11 11    (stopped)
   run 14:   14687 3096 2847 365 89 16                       (stopped)

It was stopped after six passes (about 55 minutes), because run 16 carried
the RTL change below and needed the cores.

Run 15: clock gate clones, tried twice and dropped
--------------------------------------------------

Run 15 took run 14's flow and cloned each clock gate after the scan step,
so that every compact group of its flops had an ICGx3 beside it, as the
tile does. Both tries were stopped after the tree:

* With groups of up to 32 flops within 50 um (123 gates), the tree
  builder put every gate on the tiles' tree, which reaches 400 um, and
  the mean arrival at SS rose from 644 to 768 ps.
* With groups of up to 16 flops within 30 um (271 gates), taken off the
  clock while the tree was built and hung on the nearest register leaf
  afterwards, the gated groups came 96 to 156 ps late at SS, because few
  register leaves are left in the head once the FIFO is gated. Setup TNS
  after the tree went from -104.3 to -93,256.8 ps.

Both tries also showed the other cost. Each entry's enable then reached
8 to 18 gates spread over the head's height, and placement with ideal
clocks read -37.1 and -195.1 ps against run 14's -26.9 ps. In the second
try the path from ``resp_ready`` took three repeaters more. The clones were dropped, and the entries' enables lost
``resp_ready`` in the RTL instead (next run).

Run 16: FIFO entry enables without resp_ready
---------------------------------------------

Run 16 takes run 14's flow with one RTL change, made after the freeze on
run 14's global-route report: each FIFO entry's gate opens whenever a word
arrives at the write pointer, so its enable comes from registers alone
(see the top derivations, FIFO structure). The synthesized top has 7,331
cells. The top bench passes, and coverage and mutants pass
(``signoff --only bench`` and ``--only coverage,mutants`` on that commit).

==================================  ===========  ===========
figure                              run 14       run 16
==================================  ===========  ===========
placed WNS at SS, ideal (ps)        -26.9        -97.3
``mem_clk`` mean arrival, SS (ps)   644          556
setup WNS after the tree (ps)       -19.5        -0.3
hold WNS after the tree (ps)        -11.6        -14.5
setup WNS at global route (ps)      -44.4        -11.3
setup TNS at global route (ps)      -876.2       -11.3
hold WNS at global route (ps)       -32.7        -10.2
hold endpoints at global route      934          59
global-route overflow               0            0
==================================  ===========  ===========

The placed figure is worse because the entries' enables now come from the
write pointer, whose ideal-clock paths repair takes care of after the tree.
The one setup miss left at global route is a single endpoint, and the hold
misses are three scan pipeline flops and the chain inputs of ``u_tile0``
and ``u_tile4`` (at most 10.2 ps).

A second checkout of the same commit, built from an empty ``build/`` with
``make signoff``, gave the same tile views byte for byte, the same
synthesized top and the same figures at every top stage through global
route. It was stopped in detailed routing when the route stage changed
(below), and was not run again.

Run 16's detailed route, unbounded, went

.. code-block:: text

   14952 3146 2728 332 70 12 8 8

and was stopped in its ninth pass. Six of the eight markers lay beside
the M5 supply pairs at x = 11.6 to 11.9 and 22.4 um (four M3 spacings to
VDD and VSS, one M2 short and one V3 cut spacing), and two were at one via
of the root net of S1's gated clock (M5 spacing and V4 cut spacing). The
route stage now stops after seven
passes, and a new ECO stage routes the nets with markers afresh together
with the nets that its timing repair touches.

Run 16: timing ECO on the routed wires
--------------------------------------

Run 16 was routed again with the bound of seven passes, which gave the
same eight markers as the unbounded run. The new extraction stage then
read the routed wires with the kit's rules, and the ECO stage read its
SPEF:

.. code-block:: text

   eco: before repair
   worst slack max -99.0      sig_data[18] from u_tile0/sig_misr[18]
   worst slack min -20.7      u_tile0/chain_so[15], FF

Global route had shown -11.3 and -10.2 ps. The setup misses (82
endpoints) are the signature paths into ``sig_data``, S2 inputs on the
spine and R6 inputs in the head. The tile's ``sig_misr`` pins take 474 ps
at SS to drive their wire, and the signature mux adds about 700 ps.

Three tries were needed:

* Setup repair with buffer removal crashed the resizer (signal 11 in
  ``stitchTrees``). The stage now leaves buffer removal out.
* Hold repair left the tile chain inputs, because the hold cell it would
  need, with its 5 ps margin, costs more than the setup slack at SS. The
  stage now swaps the buffer in front of each such input for HB2xp67,
  HB3xp67 or HB4xp67 while hold misses, and takes back any swap that
  breaks setup (2,085 swaps, none taken back). With every cell free, the
  legalizer then moved cells far from the changes, and the router stopped
  three minutes into its first pass on DRT-1231 (a FIFO scan input without
  an access point).
* The stage now locks every unchanged cell while the new and resized ones
  are placed, and routes afresh the nets of every cell within 0.6 um of
  them (15,709 nets) as well as the 4,169 nets whose pins changed and the
  8 with markers. Before routing, its own timing read -6.9 ps setup and
  -2.9 ps hold.

Its route went

.. code-block:: text

   13429 1964 1402 197 66 21 10

in seven passes, a first count like the main route's because almost half
of the nets were routed again. The unbounded try was stopped in its eighth
pass, and the stage, now bounded to seven passes, was run again on the same
inputs and ended with the same ten markers: nine on M2 in one spot of the
head at (16.4 to 17.6, 99.3) um and one M3 spacing to VSS beside the
supply pair at x = 11.7 um. The final database has 87,273 instances and
the GDS 152 cells.

Sign-off of run 16
------------------

``signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc16b
--record`` (commit c72e485, 21 minutes, ``runs/hubli_scc_signoff.txt``):

.. code-block:: text

   PASS  lock placement size structure design grid crossings equiv macros
         corners bench coverage gatesim rtl mutants exceptions constrained
         sdc levels goals
   OPEN  routing     10 markers, one of them an M2 short
   OPEN  lvs         1 short: _4457_ to _4546_
   OPEN  slack       setup/func/SS -25.6 ps, expect_word[10] to g_entry[4] ENA (19 endpoints)
                     hold/shift/FF -73.6 ps, ctrl_request to its synchronizer's first stage
                     hold/func/FF -0.7 ps, scan_in[21] to scan_pipe_scan_in_21/SI
   OPEN  clocks      port_skew/func/SS/mem_clk 181.7 ps, scan_pipe_scan_out_14 late
   OPEN  electrical  39 pins over slew at SS, worst 446 ps on S2 scan connections
   OPEN  ir          VDD 24.35% at one spine repeater, wire20405 (213.4, 75.9) um
   FAIL  parasitics, power, drc: their pending rows, which this run no longer needed

Against run 13b, the parasitics (no net lost), power, DRC (in the deck's
sampled windows), equivalence and RTL checks now pass, setup went from
-82.6 to -25.6 ps and routing from 437 markers to 10. The three failures
were rows of ``signoff/pending`` that nothing failed under any more. They
were removed after the run, which was not repeated.

Causes still open:

* Setup: the entry gates' enables now come from ``expect_word`` and
  ``write_select``, but each gate still sits high in the tree, so its
  clock pin arrives early, as before.
* Hold in shift: ``ctrl_request`` (``fab_clk``) to its synchronizer in the
  ``mem_clk`` domain, timed in shift where one clock drives both trees.
* Port skew: the scan-out pipeline flops at the west edge arrive 182 ps
  after the mean at SS. The tree stage delays early port registers only.
* The 24% drop is at a single repeater in the spine, which points at a
  supply connection of that cell or its row rather than at the grid. It
  was not traced in this session.
* Slew: the ECO stage does not run a slew repair, and the S2 flops' scan
  connections along the spine went over the limit.
