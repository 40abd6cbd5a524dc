Tile port budgets
=================

The tile ``scc_tile`` is timed alone with its own port budgets, and the top
``hubli_scc`` is timed with the tile's Liberty views. A budget at a tile pin
must therefore hold the top's budget plus everything that the top adds
between the tile pin and the top's port or register. Otherwise both levels
can pass while the flat path fails. The budgets below are in
``constraints/scc_tile_func.sdc`` and in the ``[[timing.port]]`` entries of
``signoff/scc_tile.toml``.

Every delay counts from the mean clock arrival at the tile's own registers,
as at the top. The figures come from the kit's RVT Liberty at SS (0.63 V,
100 C) and FF, with the 5% derates applied where they widen the budget.

Terms
-----

==========================  ======  ======  ===================================
term                        SS      FF      source
==========================  ======  ======  ===================================
top port buffer and wire    35 ps   14 ps   BUFx2 into 4 fF and a band wire
                                            of a few micrometres
spine flop clock-to-output  70 ps           DFFHQNx1, 65 ps, derated
spine flop setup            30 ps           DFFHQNx1, 28 ps, derated
spine wire to a far tile    200 ps          430 um of buffered M6
clock offset                50 ps   25 ps   see below
==========================  ======  ======  ===================================

The clock offset is how far the tile's port flops may arrive from the top's
mean arrival. The top balances each tile's insertion delay from its Liberty
view, and the specification allows 100 ps of skew across the hierarchy. Half
of it, 50 ps, is given to this offset at SS, so that the top keeps the other
half for its own spread. At FF the tree is about half as slow, so the offset
is taken as 25 ps.

Budgets
-------

The late budget adds every term that delays the signal outside the tile.
The early budget is the top's own, 0 ps, except at the chain ports, whose
budgets follow from the clock window (*Clock window at the chain ports*).

=========================================  =============  =============  =============  =============
tile ports                                 input max      input min      output max     output min
=========================================  =============  =============  =============  =============
``chain_so``                               705 ps         -12 ps
``chain_si``, ``chain_ce``, ``chain_se``                                 710 ps         -16 ps
``stim_valid``, ``stim_data``, ``cfg_*``,  320 ps         0 ps
``rst_n``
``resp_valid``, ``resp_data``                                            280 ps         0 ps
``sig_*`` (21 fF load)                                                   690 ps         0 ps
``scan_en``, ``scan_in``, ``scan_out``     500 ps         0 ps           500 ps         0 ps
every port in ``shift``                    3000 ps        0 ps           3000 ps        0 ps
``chain_so`` in ``shift``                                 -12 ps
``chain_si``, ``chain_ce``, ``chain_se``                                                -16 ps
in ``shift``
=========================================  =============  =============  =============  =============

The derivations are:

* Chain ports: the top's 650 ps, plus 35 ps of port buffer and wire, plus
  the clock window below, gives 705 ps on ``chain_so`` and 710 ps on the
  chain outputs. The min budgets are the other side of the same window.
* Stream and sideband inputs: the spine flop's 70 ps, plus 200 ps of wire,
  plus the 50 ps offset, is 320 ps.
* Stream and sideband outputs: 200 ps of wire, plus the spine flop's 30 ps
  setup, plus the 50 ps offset, is 280 ps.
* Signature outputs: flat timing on top run 16 (hierarchy run 4) missed
  setup by 18.7 ps from ``u_tile0`` ``sig_misr[6]`` to the spine's
  ``sig_data[6]``. The tile's INVx1 drove 20.8 fF of top wire there, and
  the top's part of the path, from the tile pin to the capture flop with
  its setup time, took 670 ps: two repeaters and the select logic of
  ``sig_data``. The budget is that part plus the window's 15 ps, 690 ps,
  with a 21 fF load, so that the tile drives the wire it meets.
* The scan ports have no budget of their own, so they are held to half the
  period in ``func`` and to 3.0 ns in ``shift``, as every port is there.
  ``scan_en`` is held low in ``func`` and high in ``shift`` by case
  analysis, because the test clock controller changes it only while the
  clocks are stopped. Its delay therefore binds no path.

Clock window at the chain ports
-------------------------------

The chain ports are timed against the tile's mean register arrival, and at
the top the band flops behind them arrive a little off the top's own mean.
Flat timing on top run 16 measured that offset for each tile's 1,026 band
flops (mean over the band, ``make flat-timing``, hierarchy run 4 and a TT
session on the same databases):

==========  ==========  ==========  ==========
instance    SS          TT          FF
==========  ==========  ==========  ==========
u_tile0     +18.1 ps    +19.0 ps    +18.6 ps
u_tile1     -6.5 ps     -1.8 ps     +1.3 ps
u_tile2     +27.6 ps    +23.0 ps    +19.8 ps
u_tile3     -1.1 ps     +4.4 ps     +6.9 ps
u_tile4     -8.1 ps     -2.3 ps     +0.6 ps
u_tile5     -6.1 ps     -1.4 ps     +1.7 ps
u_tile6     +12.7 ps    +12.6 ps    +11.8 ps
u_tile7     -5.5 ps     +0.2 ps     +2.7 ps
==========  ==========  ==========  ==========

Run 16's tree had no common target for the tiles, so the offsets spread
from -8.1 ps to +27.6 ps. Covering that whole spread at the tile would
need about 35 ps of hold delay on each ``chain_so`` input at FF, which is
about 90 ps at SS and more than the setup slack of those inputs (50 to
110 ps at a 705 ps budget). The top's tree is therefore built to a target
instead (document Top floorplan, section Clock tree), and the chain
budgets take a window of -10 ps to +6 ps around the top's mean at every
corner. Flat timing also reads the tile's hold up to 6 ps worse than the
tile alone, which is added to the late side:

* ``chain_so`` min: -(6 + 6) = -12 ps.
* ``chain_so`` max: 650 + 35 + 10 + 6 = 701 ps, rounded up to 705 ps.
* chain outputs min: -(10 + 6) = -16 ps.
* chain outputs max: 650 + 35 + 6 + 6 = 697 ps, rounded up to 710 ps.

The window leaves out the top's derates. At the top a ``chain_so`` input
is launched from the register nearest the top's mean at its early arrival
and captured at the tile's late arrival, each derated by 5% over its whole
insertion, with no common path credited, because the launch is an input
delay. On top run 18's global route (about 430 ps of insertion at FF and
770 ps at SS) a tile at the top's mean had about +3 ps of setup at SS and
-12 ps of hold at FF on these inputs, so the window is about 15 ps too
narrow for that insertion. The next tile build must take the derates into
its ``chain_so`` budgets, or the top must come down in insertion.

On top run 21 the tiles' bands lie within -6.3 to +0.1 ps of the top's
mean at SS and -4.4 to +4.0 ps at FF (flat timing, hierarchy run 7), and
the ``chain_so`` inputs still miss by 4 to 18 ps: -11.8 to -17.1 ps of
setup at SS and up to -12.9 ps of hold at FF in flat timing, and -7.9 ps
and -4.6 ps in the top's own sign-off on the tile views. The top's
insertion there is about 700 ps at SS and 400 ps at FF, so its 5% derates
take about 70 ps and 40 ps out of the window on each of these inputs.

From run 22 the top closes this window input by input rather than with
new tile budgets. On run 21's sign-off the inputs short of hold at FF and
those short of setup at SS were different inputs, each with 18.1 ps or
more of window between the two (document Top floorplan, section Chain
inputs), so the top pads each short input's port buffer and trims each
tile's clock for setup, with the derates of the tile's own insertion added
at the tile clock pins while it does. The top's earlier figures in this
section were also read with the wires read once for all corners in the
ECO, which left its FF delays about 3% short; sign-off was not affected.

The same min budgets apply in ``shift``, since both modes use the same
trees. The tile's flow meets the ``chain_so`` min budget with hold cells
in front of each capture flop, placed at global route where the wires are
known (``pad_chain_inputs`` in ``flow/scc_tile/common.tcl``), because
``repair_timing -hold`` stops on these inputs without inserting a cell.

Budgets that the top imposes
----------------------------

``make chain-budgets`` measures the budget that a routed top actually
imposes on each chain and signature port (``scripts/chain_budgets.tcl``
and ``scripts/chain_budgets.py``). One OpenSTA session per level, mode and
corner reads the level's sign-off netlist and SPEF and writes the worst
setup and hold slack through every budgeted port: at the tile on its ports,
at the top on each instance's pins through the tile's views. The part of a
path inside the tile is the same in both, so the top imposes, for a port
with the tile's budget B:

* max: B max + tile setup slack - top setup slack;
* min: B min + top hold slack - tile hold slack.

At the top every ``chain_so`` port buffer is first set to BUFx2 in RVT,
the port buffer that the top places, so that the figures are read without
the pads of the top's chain balance stage.

Top run 25b with tile run 20 (``BUDGET_OUT=build/budgets25b``, tile views
``build/tile20_views2``), ``func``:

=============  ==============  ==========================  ==========================
port group     tile budget     imposed at SS               imposed at FF
=============  ==============  ==========================  ==========================
``chain_so``   max 705 ps      717.6 to 734.0 ps           (not binding)
``chain_so``   min -12 ps      -32.7 to -53.1 ps           -20.1 to -31.4 ps
chain outputs  max 710 ps      714.0 ps at worst           673.7 ps
chain outputs  min -16 ps      +43.5 ps at worst           +19.0 ps
``sig_*``      max 690 ps      770.2 ps at worst           458.8 ps
=============  ==============  ==========================  ==========================

Inside one tile the ``chain_so`` figures lie within about 6 ps of each
other; from tile to tile they move by up to 16 ps with the ECO's clock trim
of each tile. The ``chain_so`` window that the top imposes is therefore
about 29 ps later on the max side at SS and 20 to 41 ps earlier on the min
side than the tile's, which is the top's 5% derates over both insertions
(above). The tile's own ``chain_so`` paths are the ones that bind it at
SS (``u_compactor.capture[463]``, ``[479]``, ``[486]``: +0.5 to +5.3 ps
at 705 ps). Against the worst imposed figures (734.0 ps, -31.4 ps at FF,
-53.1 ps at SS), 27 of the tile's 512 ``chain_so`` inputs would need up
to 29.5 ps more setup at SS, 459 more hold at FF (up to 19.4 ps) and 94
more hold at SS (up to 41.1 ps), and no input needs both; the inputs that
need hold have 39.5 ps or more of setup at SS in the tile. The
``sig_*`` outputs meet at the top although it takes 80 ps more than their
budget, since the tile's own part of those paths is short.

A tile rebuild with its ``chain_so`` budgets at about 735 ps max and
-53 ps min would take the hold padding into the tile and leave the top's
port buffers at BUFx2. A trial build (tile run 21: commit 128ad42 with the
tile SDCs' ``chain_so`` budgets at 735 ps max and -54 ps min in both modes,
the chain outputs at 715 ps max and ``sig_*`` at 775 ps max;
``build/scc_tile21``, stopped in detailed routing, not committed;
``runs/scc_tile_6_imposed_budgets.rst``) met setup
at global route (+8.1 ps; tile run 20: -24.5 ps) but left hold at -43.8
ps at FF, with all 512 ``chain_so`` inputs short after its 101 hold cells.
Each input runs into its capture flop through its hold cell alone
(``chain_so[10]`` through one HB4xp67 to ``u_compactor.capture[10]``,
whose clock comes 28 ps after the tile's mean at FF), and one min budget
serves both corners of the tile's sessions: -54 ps, which the top imposes
at SS, asks FF for about 42 ps more hold than tile run 20 carries, where
the top imposes -31 ps, and that much delay at FF costs about three times
as much setup at SS. A min budget that follows the corner needs the tile's
hold repair per corner, or a reference that scales with the insertion; it
was not built. The top pads instead (document Top floorplan, section
Chain inputs).

In ``shift`` the tile still times its ``chain_so`` paths into the capture
flops, with the same -12 ps min budget, because the kit's scan flop has a
check on D without a condition on SE. The tile's views are written from its
``func`` SDC alone, so in ``shift`` the top applies the ``func`` checks at
the ``chain_so`` pins. ``make chain-budgets`` holds ``scan_en`` at the
registers' SE pins in ``shift`` and frees it at the clock gates', so that
the gated capture flops are clocked (``scripts/scan_en_registers.tcl``).

Drivers and loads
-----------------

Every input, the clock included, is driven by BUFx2_ASAP7_75t_R, and every
output drives 4 fF. When you write the tile's Liberty views for the top, set
``::writing_views`` to 1 before you read the SDC. The driving cell is then
left out, because ``write_timing_model`` would add its delay to every arc of
the view, and the top already has its own port buffer.

Timing views
------------

``write_timing_model`` leaves two things out of the tile's setup and hold
arcs, and the top's sign-off times every ``chain_so`` path through them:

* The derates. The tile's SDC sets 5% early and late derates, but the
  model's checks are the plain difference between the capture clock and
  the data path. On tile run 20 at FF, ``chain_so[3]`` had a hold check of
  52.9 ps in the view and 62.2 ps in the tile's own derated analysis. At
  the top the checks are not derated, since they are checks and not
  delays, so the derates of the tile's insertion and data path were lost.
* The transitions. With no driver set (see above), every input and the
  clock pin are taken at a zero transition. The top's port buffers deliver
  5 to 86 ps to the ``chain_so`` pins at SS on top run 23, and its tree 26
  to 69 ps to the clock pins. The tile's mean insertion is 183.1 ps at a
  zero transition and 193.6 ps at 30 ps.

Together these were the gap between flat timing and the top's sign-off on
the ``chain_so`` inputs: on top run 23, ``chain_so_3[365]`` had +1.3 ps of
setup at SS in sign-off and -39.3 ps in flat timing, of which 27 ps lay
inside the tile (the view's setup check -31.2 ps; the flat tile, driven by
the top's HB2xp67 pad, -4.4 ps), and the rest in the flat session's choice
of reference register (see the README, flat timing).

From tile run 20's views of this build (``flow/scc_tile/views.tcl``):

* The clock pin is set to the transition that the top's tree gives it
  (``flow/scc_tile/clock_pin.tcl``: 30 ps at SS, 20 ps at TT, 15 ps at FF)
  before the model is written, and ``scripts/tile_insertion.tcl`` measures
  the tile's insertion for the top's tree at the same transitions. The
  top's balance stage keeps each tile pin within 35 ps at SS when it trims
  (``flow/hubli_scc/clock_trim.tcl``), but the ECO's slack trim
  (``clock_slack.tcl``) has no such limit: on top run 25b seven tile pins
  have 66 to 67 ps at SS and 31 to 32 ps at FF, and ``u_tile4`` 46.9 and
  22.6 ps. The tiles' insertion there is later than the views give; flat
  timing, which sees the real transitions, reads the ``chain_so`` inputs
  within a few ps of sign-off all the same.
* ``scripts/view_checks.tcl`` then measures, in the same session and with
  the same SDC, each input's setup and hold check from the derated paths at
  data transitions of 0, 20, 40, 80 and 160 ps. With clock reconvergence
  pessimism removal off and no uncertainty, the check follows from the
  arrival at the input and the path's slack, whatever the input delay.
* ``scripts/view_patch.py`` writes these into the view as tables over the
  constrained pin's transition. It measures every check a second time with
  no derate at a zero data transition and fails unless that equals the
  model's own value: on tile run 20 all 1,112 checks at each corner agreed
  with it to the model's five decimals (largest difference 0.000 ps). A
  table without the plain pass, or with a check missing on either side,
  fails it (seen on a table cut short while it was written).

The derates raise the checks by up to 35.7 ps of setup and 19.6 ps of hold
at SS (``rst_n``, ``scan_in[4]``), and by up to 20.4 and 9.8 ps at FF. A
slow input transition lowers the hold check and raises the setup check:
``chain_so[3]`` at FF needs 66.7 ps of hold after the clock at a zero
transition and 53.8 ps at 40 ps.

Until top run 24 the top's padding stage added 5% of the tile's insertion to
the clock uncertainty at the tile pins in place of the missing derates;
with the derates in the views that margin is gone.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

On top run 26g, sign-off through these views read every ``chain_so``
input's setup at SS 0.6 to 3.4 ps better than flat timing did (4,065 of
4,096 inputs 2.4 to 3.4 ps; the eight ``chain_so[475]`` inputs 0.6 to
1.3 ps), and its hold at FF 1.4 ps worse to 1.3 ps better (median 0.5 ps
worse). Both analyses were read input by input, by hand, in sessions set
up as sign-off's and as ``make flat-timing``'s.

On ``u_tile3/chain_so[325]`` (sign-off +0.15 ps, flat timing -3.12 ps) the
data reach the tile pin at the same time in both (1453.41 ps), and the
whole difference lies in the capture clock, which reaches ``u_tile3``'s
root buffer output 3.3 ps later through the view:

* 2.7 ps at the top's ``BUFx5_ASAP7_75t_R`` in front of the tile's clock
  pin. Sign-off loads it with the view's pin as one capacitance (8.2 fF
  with the top's wire: 35.4 ps at SS, early), flat timing with the tile's
  clock net, whose 576 ohm between the pin and the root buffer shield
  most of it (32.8 ps).
* 0.6 ps in the view's own insertion, which starts from an ideal edge at
  the pin (30 ps at SS) and adds the net's wire delay and a slower edge
  at the root buffer (38 ps).

The data side has errors of the same kind, input by input: the pad drives
the view's input pin as one capacitance, and the view's checks take an
ideal edge at the pin with the tile's wire to its first cell behind it. On
``u_tile0/chain_so[475]`` at FF flat timing reads 7.5 ps from the pad's
output to the tile's first cell, where sign-off reads 1.0 ps to the pin.

A correction of the clock pin alone was tried and not kept: the top's
driver on the tile's extracted clock net against the view's lumped pin,
measured on the tile alone, moved setup by +3.76 ps and hold by -1.70 ps
at SS and by +2.12 and -1.68 ps at FF. Sign-off through views corrected so
read setup 0.37 to 3.12 ps worse than flat timing and hold 0.24 to 2.94 ps
better, so that hold would read better in sign-off than in flat timing at
every input. The views stay as described above, and the top's last two
balance stages (8_13 and 8_14) meet flat timing and the views both, with
each input's gap measured on the stage's own wires
(``flow/hubli_scc/chain_balance.tcl``, ``runs/top_27_flat_balance.rst``).

Clock-to-output arcs
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives each output one arc from ``clk`` over the
output load, at or near the tile's latest arrival with no derate and with
``scan_en`` held low. The top derates its cells by 0.95 early and 1.05
late, which on such an arc reads a tile output too late for hold and too
early for setup. The tile's views therefore carry arcs that the top derates
back to the tile's own window:

* ``scripts/view_arcs.tcl`` runs in the session that writes the view, after
  the input checks. It reads the SDC again, frees ``scan_en`` so that the
  shift paths count too, and measures the earliest and the latest derated
  arrival at every output from the tile's registers, for each edge and at
  each load of the arc's table. The wires are read again at each load,
  because a net's reduced parasitics keep the port load of their first
  delay calculation.
* ``scripts/view_arcs.py`` sets each table value to the geometric mean of
  the two, sqrt(latest x earliest), and writes the corner's largest
  r = sqrt(latest / earliest). It fails when an output, edge or load has no
  measurement, when an arc is not a rising-edge arc from ``clk``, when the
  arrivals do not grow with the load, and when the model's own arrival (its
  table at the net's own capacitance) lies outside the window measured
  without a port load. ``make view-arcs-negative`` shows it failing on a
  table with a row removed and on a window without the model's value.
* ``make tile-derate`` writes ``hubli_scc_tile_derate.sdc`` into the views
  folder from the three corners' largest r. You copy it over
  ``constraints/hubli_scc_tile_derate.sdc`` with ``make tile-derate-update``.
  Both top SDCs read it after their global derates, and it derates the cell
  delays of the tile instances by r late and 1/r early, rounded outwards,
  so each arc gives back the tile's latest arrival for setup and its
  earliest for hold. An instance derate replaces the global one, so neither
  figure is ever easier than 1.05 and 0.95. A tile read as a netlist, as in
  flat timing, is a hierarchical instance and keeps the derates of its own
  cells.
* The top's stages stop while the committed fragment differs from the one
  that the tile's views give (``tile-derate-check``, which
  ``make tile-derate-negative`` shows failing on a changed copy).

``make tile-views tile-derate`` on tile run 22 gives:

======  =========  ==================================  =====  =====
corner  largest r  output, edge and load               early  late
======  =========  ==================================  =====  =====
SS      1.0931     ``chain_si[8]``, rise, 0.72 fF
TT      1.0910     ``chain_si[23]``, rise, 0.72 fF
FF      1.0875     ``chain_si[44]``, rise, 0.72 fF
all                                                    0.914  1.094
======  =========  ==================================  =====  =====

On ``resp_data[12]`` at FF and 1.44 fF the model gives 173.9 ps on the
rising edge, the tile 155.8 ps earliest and 182.9 ps latest, and the view
now 168.8 ps, which the top reads as 154.3 ps for hold and 184.7 ps for
setup.

The model counts each load of its index as the whole net's and leaves out
the tile's own wire to the port. On an output with a long port wire its
table stands below the tile's earliest derated arrival, by up to 7.1 ps at
SS on ``chain_si[497]``, which has 6.4 fF of wire inside the tile. The
measured window includes that wire at every load, so the patched arc does
too.
