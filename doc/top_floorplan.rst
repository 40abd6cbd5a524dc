Top floorplan
=============

The top ``hubli_scc`` is two rows of four ``scc_tile`` instances on either
side of a horizontal spine, with a head region at the west end. Column K
holds tile K in the north row (R0) and tile K+4 in the south row (MX), so
every tile turns its chain edge to the die edge and its stream edge to the
spine. Data enters and leaves at the west edge, runs along the spine to the
columns, and reaches the clusters through the north and south edges.

.. code-block:: text

      north edge: chain ports of tiles 0-3            mem_clk
   +------+------------+--+------------+--+------------+--+------------+--+
   |      |   band     |  |   band     |  |   band     |  |   band     |  |
   |      |  tile 0    |  |  tile 1    |  |  tile 2    |  |  tile 3    |  |
   | head |   R0       |  |   R0       |  |   R0       |  |   R0       |  |
   |      +------------+--+------------+--+------------+--+------------+  |
   |                    spine (S2, R5, signature chain, trunk)            |
   |      +------------+--+------------+--+------------+--+------------+  |
   |      |  tile 4    |  |  tile 5    |  |  tile 6    |  |  tile 7    |  |
   |      |   MX       |  |   MX       |  |   MX       |  |   MX       |  |
   |      |   band     |  |   band     |  |   band     |  |   band     |  |
   +------+------------+--+------------+--+------------+--+------------+--+
      south edge: chain ports of tiles 4-7

The floorplan script reads the tile outline from the tile's abstract and
builds every size below from it, so the die follows the tile. All x sizes
are whole placement sites (0.054 um) and all y sizes whole rows (0.27 um).
``place_macro`` then puts each tile on the routing tracks, which can move a
tile by up to 0.07 um, so the column channels come out between 3.89 and
4.03 um.

Sizes
-----

The table gives each size, how it is set and its value for the planned
110 x 55 um tile and for the tile's current abstract. The settings are in
``flow/hubli_scc/config.tcl``.

=================  ==========================================  ==============  ==============
size               derivation                                  planned tile    current tile
=================  ==========================================  ==============  ==============
tile W x H         the tile's abstract (2:1 at 52%)            110.16 x 55.08  120.53 x 60.48
edge band          4 rows of port buffers, halo and margin     4.05            4.05
spine              whole rows within the 12 um limit           11.88           11.88
column channel     halos, taps and the power straps            4.00            4.00
head               head cell area at 60% over the core height  30.02           30.02
east margin        one edge band                               4.00            4.00
die width          head + 4 W + 3 channels + east margin       486.6           528.1
die height         2 bands + 2 H + spine                       130.14          140.94
core margin        two rows inside the die edge                0.54            0.54
tile halo          two rows around each tile                   0.54            0.54
=================  ==========================================  ==============  ==============

The current tile is about 9% larger on each side than the plan's, so the
die grows to about 528 x 141 um.

Edge band
  Each tile has 1,026 chain pins along its 110 um outer edge, and every
  chain port needs its own buffer between the pin and the die edge. A
  BUFx2 is 0.27 um wide, so four rows hold them at 63% of the row length,
  which leaves the legalizer room when the resizer widens one. Four rows,
  the halo and the core margin make 4.05 um.

Spine
  The spine carries the stimulus and response slices of every column
  further east, the 32 signature wires and the tile control. Across
  column 0 that is 192 + 192 + 32 wires plus resets and enables, about
  420 horizontal wires. With the router's reductions, M2, M4 and M6 give
  about 480 free horizontal tracks in 11.88 um, which is enough. The spine
  is also where S2, R5 and the signature chain are placed, about 250 um2
  of cells in 5,400 um2 of rows.

Head
  The head holds S1, R6, the response FIFO (13 entries of 256 bits), the
  AHB registers and the crossings. The synthesized top has 7,313 cells and
  1,676 um2, of which 4,538 are flops. About 530 of those flops (S2, R5, the
  signature selects and the tile reset pipeline) and their logic, about
  210 um2 after the scan swap, sit in the spine. The head's share is
  therefore about 4,010 flops, which the scan swap brings to 1,460 um2, and
  340 um2 of logic. To this come the 645 west port buffers (47 um2) and the
  hold buffers.

  A head of 24 um, sized for 65% with an allowance of 175 um2 for hold
  buffers, did not route. In run 13b the head held 2,554 um2 of cells
  in its 24 um and the first 2 um of the channel east of it, 3,375 of them
  HB4xp67 hold buffers (345 um2), and most 5 x 5 um bins of the head were
  80 to 100% full. Detailed routing then stalled in the head. The head is
  therefore 30 um wide, the specification's estimate, which puts the same
  cells at 61%. The scan chains now stay on one clock branch as long as
  they can (see Scan), which removes most of the hold buffers.

  Global placement alone does not keep the FIFO in the head. Every FIFO
  word is written from the R5 registers of all four columns, so the placer
  pulls the entries east along the spine. In the first placement with this
  head, 1,850 um2 of cells sat in the spine, most of them over column 0,
  and global routing overflowed there by about 66,000 track crossings on
  M2, M4 and M6. The flow therefore packs S1, R6, the FIFO entries, their
  select flops and their clock gates into the head after the first
  placement and then places the rest of the logic again around them. The
  head then holds about 1,630 um2 of cells (50%) and the spine about
  200 um2.

  The pack keeps each FIFO bit together: the 13 entry flops of bit b and
  the R6 flop of bit b form one group, each S1 bit another, and the groups
  go from north to south in the order of their mean height in the first
  placement. The head rows are cut into bands of twelve rows (3.24 um),
  and within a band the free scan-flop slots are taken column by column,
  so that a FIFO bit fills about 4 x 3 um with a free slot or two between
  its flops. Each bit's read multiplexer then lands among its own flops.
  Up to top run 20 the pack took the slots row by row over the whole head
  width, which spread each bit's flops over a median of 24.3 x 10.0 um;
  the placer put every bit's multiplexer near the head's centre line, so
  that the cells at x = 12 to 18 um stood at 70 to 113% of the row area
  with up to 22 signal pins per um2 on the routed top, and the router's
  markers stayed there (runs/top_21_head_bits.rst).

Pins
----

================================  ========  =====================================
ports                             edge      placement
================================  ========  =====================================
``chain_*_K``, K = 0 to 3          north     in front of tile K's own pin, same layer
``chain_*_K``, K = 4 to 7          south     in front of tile K's own pin, same layer
``stim_*``, AHB, scan, ``fab_*``   west      north of the spine centre line
``mem_rst_n``, ``resp_*``          west      south of the spine centre line
``scan_out``                       west      south end
``mem_clk``                        north     channel between columns 1 and 2
================================  ========  =====================================

Chain ports sit at the same x and on the same layer (M3 or M5) as the tile
pin that they serve, so each route is a straight vertical run through the
band. West ports alternate between M4 and M6. The stimulus ports sit north
of the spine centre line and the response ports south of it, so both buses
turn into the spine without crossing.

Every data port has a BUFx2 beside its pin. Chain port buffers are
staggered over four rows in the middle of the band, and west port buffers
fill the rows nearest the west edge. The buffers are fixed before global
placement and legalized once more after timing repair.

Power
-----

============  ===========  ==========  ===========================================
layer         width (um)   pitch (um)  role
============  ===========  ==========  ===========================================
M1, M2        0.018        0.54        cell rails in the channels, bands and head
M5            0.12         5.4         straps over the rails outside the tiles
M6            0.288        5.4         straps outside the tiles
M7            0.544        10.8        reaches the tiles' M6 straps
M8            1.6          12.5        joins M7 to M9
M9            1.6          12.5        carries the bumps
============  ===========  ==========  ===========================================

VDD and VSS bumps alternate in both directions at a 50 um pitch, centred on
the die (9 columns and 3 rows). Each bump is a 16 um pad on M9 and is
modelled as a supply pin on every M9 strap of its net under the pad, which
is what sign-off's drop analysis reads as the feed. The cuts between M6 and
M7 are spaced at 0.34 by 0.08 um and those between M8 and M9 at 0.114 um,
because the default via arrays break the deck's cut spacing there.

Every rail of every row segment must reach the M5 straps through its own
via stack, where a segment is the part of a row between the x edges of the
tiles and blockages that overlap or touch it. The VDD rails on the halo
edges (y = 3.51, 65.07, 75.87 and 137.43 um) sit on the boundary of the
tiles' grid halo, so the grid around the tiles is cut 0.27 um from their
north and south edges rather than at the 0.54 um placement halo, and the
M5 straps reach those rails.

Scan
----

The scan step runs on the globally placed database. It swaps every flop for
its SDFH twin under the same name, ties each SE pin to the buffered
``scan_en``, and stitches the chains below. The kit's scan flop has only an
inverted output, so every chain inverts.

==========  ======================  =========================================
chains      clock                   contents
==========  ======================  =========================================
0 to 63     ``mem_clk`` (in tiles)  tile K's chains 0 to 7 as chains 8K to 8K+7
64 to 71    ``mem_clk``             the top's own flops, split by position
72          ``fab_clk``             the AHB registers and the fabric side
==========  ======================  =========================================

The top's chains are ordered by position. A chain takes the flops of one
clock net together, in the order of each net's westmost flop, and walks
each net east through its lower half and back west through its upper half,
in 10 um columns. The chain then ends near where it started, by the next
net and by the west-edge scan-out port. Run 16 ordered by nearest
neighbour, which left stragglers, and the chain jumped back across the
spine at its end (446 ps of slew at one S2 flop's scan input).
A scan path from one gated branch to another sees the skew between them,
and in run 13b, whose chains took no account of the branches, hold repair
put an HB4xp67 in front of 2,479 scan inputs of the FIFO. Each
synchronizer's first stage is stitched directly ahead of its own second
stage, so no chain ends on a first stage and no first stage feeds a third
flop. Every scan port gets a buffer beside its pin like the other ports.

Clock trees
-----------

``mem_clk`` enters on the north edge between columns 1 and 2. The tree
builder gives the two tiles of each column a leaf of their own, because
one leaf across four tiles ran 240 um of wire whose delay does not scale
with the corner like the buffers of the top's register tree. For the same
reason the tree builder repeats its long wires, and every clock wire still
longer than 60 um is then repeated again. Unrepeated, a 127 um wire into
one leaf took 137 ps at FF and 152 ps at SS.

The built tree is then balanced group by group to one target at SS. A
group is one of:

==============  ===========================================  ==================
group           arrival                                      moved at
==============  ===========================================  ==================
tile            clock pin plus the tile's mean insertion     the tile's ``clk``
clock gate      mean over every register below the gate      the gate's ``CLK``
ungated leaf    mean over the leaf's registers               the leaf buffer's
                                                             input
==============  ===========================================  ==================

The tile's mean insertion is measured on the routed tile with
``scripts/tile_insertion.tcl`` and set in ``config.tcl``
(``tile_insertion_ss`` and ``tile_insertion_ff``): 183.1 ps at SS and
102.6 ps at FF on tile run 20. Until run 22 the FF figure was 97.4 ps,
because the script read the tile's wires once for all corners, which
leaves the later corners short (128.9 and 97.3 ps at TT and FF against
131.6 and 102.6 ps read for each corner). The target is the latest
group, leaving out top leaves more than 60 ps after the latest tile, taken
afresh in each round. Every earlier group gets root buffers in front of the
pin that feeds it, one for each 25 ps. In run 17 the target rose with each
round's overshoot, from 606 ps to 685 ps at SS, and the groups ended within
20 ps of each other at SS and 27 ps at FF. A target kept from the first
round held the insertion to 650 ps but left the groups 61 ps apart at SS,
so the rising target stays. The extra insertion costs hold on paths whose
launch and capture clocks part near the root, since the early and late
derates apply to the whole of both. A leaf left out gets a buffer of its own, fed one level above
the nearest leaf that is not late and placed halfway between the two; the
next round delays it as a group of its own. Until run 26 only a leaf on
time could feed, and on run 26's first tree the one leaf on time in the
second round fed 16 late leaves from 177 to 407 um away, which came later
still (the stage read -248.1 ps of setup); fed from the nearest leaf that
is not late, 2.5 to 34 um away, the stage read -30.0 ps. In run
16 the tree builder hung the scan-out pipeline flops in the south west
corner from a branch in the middle of the spine through seven wire
repeaters, and they came 170 ps late (761 ps against a mean of 579 ps at
SS). Hanging that leaf on the input of the on-time leaf itself loaded their
shared branch, and every sibling then came late. The step repeats until no
group moves, three times at most.

A clock gate is moved at its ``CLK`` pin, not below it, so that the gate
sees its clock as late as its registers allow. Its enable then has the
most time. Finally the ``fab_clk`` root gets buffers until ``fab_clk``
meets ``mem_clk`` within 20 ps, because the shift clock drives both ports.

The tree stage prints each tile and gate group's arrival at SS and FF and
the spread of all groups, so you can see the balance before timing repair.
In run 18 the tree builder left one FIFO entry gate's ``CLK`` pin on no net.
The tree stage notes every clock net's sinks before the tree is built, and
joins any pin left unconnected to the net of the nearest cell of the same
kind that shared its net before, with a line in the log.

Balance on the routed estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances on an M5 estimate of every clock wire, and the
router puts the clock nets on M4 to M7 with detours of its own. In run 17
the western tiles then came up to 33 ps after the top's mean at SS and the
eastern ones up to 30 ps before it, and in run 18 the western tiles came 34
to 62 ps late. A stage of its own (``clock_balance.tcl``) therefore routes
the design, reads every group's arrival on the routed estimate at SS and
at FF against the mean of the top's registers, and then:

#. adds or takes out whole delay buffers in front of each group, the
   number that brings the group nearest the mean at both corners (one
   BUFx12f is about 22 ps at SS and 12 ps at FF),
#. trims the two buffers next to each clock gate and then each tile, by
   drive (BUFx2 to BUFx12f) and Vt, to the master that brings the group
   nearest the mean at both corners, and
#. moves the ``fab_clk`` root the same way.

A tile aims 7.5 ps before the mean (``tile_offset`` in
``clock_trim.tcl``). Its ``chain_so`` inputs are timed from the register
nearest the mean, early for hold and late for setup, so the 5% derates act
on the whole insertion of both sides and no common path is credited. On
run 18's global route a tile at the mean had about +3 ps of setup at SS and
-12 ps of hold at FF on those inputs, against the -10 to +6 ps window that
the tile budgets assumed (document Tile budgets, section Clock window).
Each ps that a tile comes earlier gives hold what it takes from setup, so
7.5 ps early leaves both about 4.5 ps short.
The next stage takes its routes from the guides that this stage keeps in
the database, because a fresh global route moves the clock wires again.
The ECO stage trims the tiles once more on the extracted wires.

The SDC's port budgets refer to the register nearest the mean clock
arrival, which the SDC picks when it is read. Every stage after the tree
therefore reads its SDC only once the wires are estimated or extracted.
Read before, in run 18, it picked a register 28 ps before the mean at FF,
and every ``chain_so`` input seemed to miss hold by that much. The stages
on routed wires read them through ``read_timing`` (``load.tcl``), as
sign-off does: the wires for each corner, the SDC, and the wires once
more, since a timer that has been asked for an arrival keeps each net's
reduced model, which a later load does not reach. With both corners
loaded the SDC picks the register whose latency lies nearest the mean at
its worse corner, where sign-off, one corner a session, picks the one
nearest that corner's mean; ``report_port_reference`` prints both offsets
in the output ECO's log, and their difference is what that session's port
slacks differ from sign-off's by.

Routing and the timing ECO
--------------------------

Global routing comes in two stages after the balance. The first repairs
slew, capacitance and fanout with a 15% slew margin and ``scan_en`` free,
then setup with a 20 ps margin and hold in func. The second
(``shift_hold.tcl``) repairs hold in shift, where the shift clock reaches
both clock ports, in a session of its own, because reading the shift SDC
over the func SDC in one session stopped the timer (ORD-2018 in run 17).
It frees ``scan_en`` after reading the shift SDC (``shift_scan_en.tcl``),
since OpenSTA passes no clock through the kit's ICG whose SE is held at 1,
so that the registers behind the clock gates (the FIFO entries, R6 and S1)
are repaired with the rest; the capture paths are then timed at the shift
clock as well.
Both work on the guides in the database and end with an incremental
route, so the detailed router sees their buffers.

The global route stage then pads the tiles' ``chain_so`` inputs
(``chain_pad.tcl``, section Chain inputs below).

Detailed routing runs on twelve threads until no router marker is left. In
runs 13 and 16 the router came down to about ten markers within seven
passes, all beside the head's M5 supply pairs, where the stacked vias to
the rails take the M3 tracks, and then made no progress, so the route was
bounded to seven passes until the head pack kept each FIFO bit together
(run 21, which reached no marker on its seventh pass). The next stage
extracts the routed wires with the kit's extraction rules, as sign-off
does, and the ECO stage reads them for each corner by name, trims the
tiles' clock buffers, pads the ``chain_so`` inputs again, and then repairs
slew, hold and setup in func; its setup repair, like the last ECO's,
keeps every buffer, inverter and delay cell between an input port and the
cell that it serves (``keep_port_inputs``, ``load.tcl``), so that it does
not size up the hold cells and pads set before it. Read once for all corners, the wires gave
the FF corner delays about 3% short of a session that holds the FF corner
alone, as sign-off does (-10.7 against -4.1 ps of hold on
``u_tile2/chain_so[292]`` on run 21's final database). The ECO routes
afresh every net whose pins, places or cells the repair changed, the nets
of their neighbours, and every net that kept a router marker. A second ECO
stage (``eco_shift.tcl``, off by default, ``TOP_SHIFT_ECO``) repairs what
hold in shift is left after routing and routes its changes the same way
(``eco_route.tcl``).

Routing a long net again can make it longer: on run 21 the ECO's reroute
lengthened three S2 spine stimulus nets by 11 to 26%
(``tile_stim_data[156]`` from 16.5 to 20.8 fF), and sign-off read six
pins over the 320 ps slew limit at SS that the ECO had left under it. The
last ECO stage (``eco_final.tcl``, stage 8_5) therefore extracts the first
ECO's wires once more, pads the port buffers of every input short of hold
that a port buffer drives (the scan inputs' first pipeline flops among
them), repairs slew with a 15% margin, then hold and setup, and routes its
changes until no marker is left. The chain track and the two balances to
flat timing follow it (section Chain inputs below), and the output ECO
(section Paths out of the tiles below) ends the chain.

Chain inputs
~~~~~~~~~~~~

Each ``chain_so`` input runs from its port through one port buffer to the
tile pin, and is timed from the register nearest the top's mean. Its
window between setup at SS and hold at FF differs by input, because the
tile's capture flops differ in clock arrival and path: on run 21's
sign-off the hold at FF was short on ``chain_so[292]``, ``[381]`` and
``[302]`` of every tile (-4.1 ps at worst), whose setup at SS was 21.6 ps
or more, and the setup at SS was short on ``[479]`` and ``[505]`` (-7.4
ps at worst), whose hold was 18.1 ps or more. Over all 4,096 inputs the
sum of the two slacks was 18.1 ps at least and 41.0 ps in the median. A
common shift of the tile clock cannot serve both groups, and the resizer
inserts no hold cell on these inputs, because it keeps a hold cell only
where the driver's slew does not rise.

So ``chain_pad.tcl`` gives each input that is short a port buffer of
another master in the buffer's own place. Its ladder holds BUFx6f, BUFx4f,
BUFx3, BUFx2, HB1xp67, HB2xp67, HB3xp67 and HB4xp67, each in LVT and RVT,
and the master taken is the one with the highest of the smaller of the
setup at SS and the hold at FF beyond the margin, so that the input sits
in the middle of its window (``pad_buffer``). The global route stage pads
before any signal wire is drawn, with its setup and hold repair kept off
these buffers, the ECO pads again after its trim, the last ECO stage pads
the inputs short of hold (the scan inputs too, whose port buffer may sit
between two hold cells), and the chain track stage and the two balances
after it pad every input short of either on the routed wires. The ECO's trim of the two clock
buffers next to each tile first lets every input meet setup at SS once its
hold is padded, at about 2.5 ps of SS delay for each ps of FF delay of a
hold cell, then takes the best hold, and passes over any master that puts
the tile's clock pin over 35 ps of transition at SS.

Since commit c2b5c73 the ladder also holds BUFx5 and BUFx4, and since
commit 4f29bbf a pad is scored on every register and tile pin of its
endpoint's net, and an input that its pad leaves short goes on to the
ladder buffer before it, up to three deep: a scan input's port buffer sits
between two hold cells, and its last buffer drives both SI and D of the
first pipeline flop. On run 26 ``scan_in[23]``, ``[52]`` and ``[57]``
stayed 4.0 to 5.9 ps short of hold behind an HB4xp67 or a BUFx4; on run
26c, with pads scored on SI alone, ``scan_pipe_scan_in_52/D`` read -24.7
ps of setup at SS.

What a pad can do for an input is set by setup at SS plus about 2.2
times its hold at FF, since a pad trades them at about that rate, and that
sum by how the tile's clock pin moves against the SDC's reference register
from FF to SS. On run 26 the reference register, under a clock gate and a
loaded leaf, is reached 2.04 times later at SS than at FF, and the tile's
clock pin 1.50 times, through long wires and BUFx12f delay buffers in RVT.
With the derates a ps of FF delay on the clock branch gives about 1.8 ps
of setup at SS, a little less than the 2.2 that a pad takes, so adding
delay to the branch does not help. The chain track stage (``chain_track.tcl``,
after the chain balance stage, ``runs/top_26c_track.rst``) gives each cell
of a tile's delay chain the master, no wider than its own, that raises the
tile's worst input and output, counting each padded input at the value
its pad can centre it at; the masters it takes are weaker buffers, whose
delay grows more from FF to SS at the chain's loads. Since the value also
counts the paths that the tile's outputs start, one long path out of a
tile holds its clock early: on top run 31 the trim ended ``u_tile7`` with
-16.7 ps of ``chain_so`` setup at SS and +3.6 ps of hold to spare, level
with its ``sig_misr[0]`` path into the snapshot register ``sig_data[0]``
(-16.6 ps in sign-off), which the output ECO mended later with a clock
delay buffer. The stage therefore first gives the registers short on a
path from a tile that clock delay buffer, where their own paths leave room
(``capture_delay.tcl``, the output ECO's step below), and then trims. It runs on the last
ECO stage's route, then centres the pads again, repairs the hold that no
pad reaches and slew, and routes its changes without a pass bound.

The pad itself moves the window too: with the derates its delay d counts
as 2.09 d(FF) - 1.05 d(SS), about nothing for RVT masters and +0.26 to
+0.40 ps a ps of FF delay for SLVT ones (``scripts/vt_ratio.py``). On run
26d the inputs below zero sat behind HB2xp67 pads in RVT. The ladder
therefore holds every size in RVT, LVT and SLVT (SLVT stays on the
dont-use list everywhere else). Since the masters' FF delays lie a few ps
apart, no single master centres some inputs; the first balance to flat
timing (below) puts a second ladder buffer before the pad of such an
input, and scores a paired input's pad first and the buffer before it
next (``runs/top_26e_slvt_pairs.rst``).

Flat timing reads the ``chain_so`` inputs' setup at SS about 3 ps worse
than sign-off does through the tile's views (document Tile port budgets,
section Views against flat timing), so the two stages after the chain
track (``chain_balance.tcl``, stages 8_13 and 8_14, to a hold margin of
0.6 ps) pad to both
(``runs/top_27_flat_balance.rst``). Each runs three flat sessions of both
levels on its own netlist and wires (``scripts/flat_gaps.tcl``), takes each
input's gap between its own view and flat timing, and needs the view's
hold margin and setup first and flat timing's setup and hold with 0.3 ps
beside them. Stage 8_13 pairs the inputs that one master leaves short on
the same route, and stage 8_14 balances once more on 8_13's route. Both
analyses count the port delays from the register nearest the mean arrival;
a reroute can move that choice among registers whose late arrivals lie up
to 0.9 ps apart, which moves every input's setup by as much (run 27:
0.94 ps, three inputs short in flat timing).

Until run 25b the ladder was BUFx2, HB1xp67 and HB2xp67 in RVT, and the
first master that met both was taken. On the tile views with derates the
step between two of those masters moved hold at FF by a few ps and setup
at SS by about twice that, and run 25's global route setup repair had
sized 684 of the buffers up outside the ladder. On run 25b's last ECO
database (before its chain balance stage, no reroute, the flow's own
view) the present ladder and choice met both on 1,602 of the 1,677 short
inputs and left setup at -9.2 ps (32 endpoints) and hold at -4.1 ps (13),
where the old ladder's balance stage met both on 1,026 and left -12.8 and
-4.8 ps. Until run 24 the tile clock pins
carried 5% of the tile's mean insertion while padding, which stood in for
the derates that the tile views then left out.

Paths out of the tiles
~~~~~~~~~~~~~~~~~~~~~~

The top's SDCs derate each tile instance late by 1.094 at every corner
(``constraints/hubli_scc_tile_derate.sdc``; document Tile port budgets,
section Clock-to-output arcs), so that the top times a path out of a tile
from the tile's latest derated arrival, as flat timing does. The longest
of these paths cross the die: a far tile's ``sig_misr`` word runs the
length of the spine and the signature chain to the snapshot registers
``sig_data`` in ``u_cdc``, and the ``chain_si`` outputs end at the die
edge with their port's output delay of 650 ps. The chain track changes the
tiles' clock branches and the two balances change only the ``chain_so``
port buffers, so none of them repairs these paths, but for the clock
delay buffers that the chain track puts in front of the registers short
on a path from a tile before its trim. The output ECO
(``eco_outputs.tcl``, stage 8_15) ends the chain. It reads 8_14's
extracted wires and the SDC through ``read_timing``, and keeps the
``chain_so`` nets and every buffer, inverter or delay cell between an
input port (other than a clock) and the cell that it serves: the
``chain_so`` port buffers and the pair buffers before them, which the
balances set between setup at SS and hold at FF, and the hold cells on the
other inputs, such as the scan inputs' pipeline flops. On top run 31,
where the stage kept only the ``chain_so`` nets and port buffers and read
the SDC before the wires, its setup repair sized 45 pair buffers and three
scan input hold cells up and sign-off missed hold at FF by 11.1 ps
(``runs/top_31_outputs.rst``). With those kept, it repairs setup at SS to
a 3 ps margin; it then gives the capture registers that are still short on
a path from a tile a clock delay buffer in front of their clock pins, one
for the short registers of each clock net, as long as their setup gains,
the paths that they launch keep the margin, and their hold at FF on D and
SI, with ``scan_en`` free as in shift, keeps 2 ps; it repairs hold at FF
to 2 ps with ``scan_en`` free, so that the data inputs that func times and
the scan inputs that shift times are repaired together, and routes its
changes until no marker is left. Hold in shift between the two clock
domains, which only the shift clock times, is not repaired there. The
snapshot registers launch only into ``fab_clk``, which the SDC bounds with
``set_max_delay -ignore_clock_latency``, so a later clock at them costs
no setup. In trials with nothing written (``OUTPUT_TRIAL=1``,
``runs/top_31_outputs.rst``), on run 31's clock tree database one BUFx2
gave a group of four such registers 21.6 ps of setup at SS for 13.3 ps of
hold at FF, and on its detailed route (before the ECOs) the setup repair
left no path from a tile short of zero.

Checks
------

``scripts/check_top_floorplan.py`` holds a placed database to this plan:
tile orientation, rows and columns, tile pins on their tracks, channel
widths of at most 12 um with the spine between 11.5 and 12 um, no cell on
a tile or its halo, the port sides, a buffer within 10 um of every port,
a via from each row segment's rails to the grid, and signal routing from M2
to M7. Run it with ``make top-check``. Continuous
integration runs the floorplan stages on the placed tile's abstract and
checks the power grid stage, because placing the top takes longer than its
budget. ``make top-check-negative`` turns tile 5 upright and expects the
check to fail on its orientation, then removes the via stack of one channel
rail and expects the check to name that rail.
