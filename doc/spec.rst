Hubli-SCC specification
=======================

Hubli-SCC is the broadcast-mode scan compression codec of a server
processor's test partition. It takes a 256-bit stimulus stream at one beat
per 1.0 GHz memory clock cycle, expands each 32-bit slice into 512 scan-in
bits for one of eight compute clusters, compacts each cluster's 512 scan-out
bits back into 32, and returns a 256-bit response stream. A 32-bit AHB-Lite
port on the fabric clock enables the signature registers and reads them.

The design has two levels. The tile ``scc_tile`` is a hardened partition,
placed eight times as ``u_tile0`` to ``u_tile7``. The top ``hubli_scc``
holds the tiles and the spine, whose logic is flat at the top level. The
kit is ASAP7. There are no memories, so every store is built from flops.

What is seen at the ports and registers, cycle by cycle, is in
*Hubli-SCC interface* (``doc/interface.rst``). This document gives the
structure behind it and derives the sizes, budgets and margins.

Targets
-------

==============================  =============================================
item                            target
==============================  =============================================
memory clock                    1.0 GHz (``mem_clk``), SS 0.63 V 100 C, 5% OCV
fabric clock                    500 MHz (``fab_clk``), asynchronous, top only
scan shift clock                100 MHz on both clock ports
uncertainty                     30 ps setup, 8 ps hold
hold corners                    SS and FF
chain ports (top)               650 ps in and out
stream ports (top)              450 ps in and out
AHB ports                       900 ps in and out
other ports                     half the period (``func``), 3.0 ns (``shift``)
latency                         5 cycles stimulus to scan-in, 6 scan-out to
                                response, equal on all tiles
throughput                      one beat per cycle (``stim_accept_pct`` 100)
tile outline                    2:1 at 52% utilization, signals M1 to M5,
                                grid to M6
top                             two mirrored rows, channels at most 12 um,
                                signals to M7, power on M8 and M9
Vt mix                          SLVT at most 35% of cells
clock skew                      100 ps across the hierarchy
static IR drop                  3% at 1.25 times power-virus power, shared
                                0.6% tile and 1.8% top at power-virus power
==============================  =============================================

The specification's limits are in ``signoff/scc_tile.limits.toml`` and
``signoff/hubli_scc.limits.toml``. The ``cells`` entry of each limits file
is a ceiling at twice the level's planned size (40,000 for the tile, 20,000
for the top), not the planned size, because synthesis settings alone move
the count by half. The tile's planned size is 20,000 cells. The top's own
logic was planned at 10,000 cells; synthesis with clock-gated FIFO entries
and one-hot pointers gives 7,323 (top sign-off on run top-16,
``runs/top_cells.rst``), and 7,300 is the planned size from here on.
Each limits file also sets an outline goal on ``die_area_um2``: 7,150 to
7,350 um2 for the tile and at most 76,000 um2 for the top.

Tile
----

Units
~~~~~

==================  ==========================================================
unit                contents
==================  ==========================================================
``scc_stream_rx``   input register T1, packet decoder, strobes, fan-out T2
``scc_mode_regs``   mode shadow and active registers, ``MODE_BITS`` per group
``scc_broadcast``   phase shifter and broadcast network, T3, ``chain_ce``,
                    ``chain_se``
``scc_xmask``       mask shadow and active registers, 2 x 512 flops
``scc_compactor``   R1, masking, tier-1 XOR (R2), tier-2 XOR (R3)
``scc_misr``        32-bit MISR
``scc_resp_tx``     response register R4 and ``resp_valid``
``scc_clock_gate``  wrapper of the kit's ICG cell, test enable on ``scan_en``
==================  ==========================================================

Pipeline
~~~~~~~~

Edge numbers count from the edge c at which T1 takes a word.

========  ==========================================================
edge      register
========  ==========================================================
c         T1 stream input register
c+1       T2 fan-out (one 32-channel copy per group), strobes, mode
          shadow write, mode copy for the first shift of a run
c+2       T3 (``chain_si``), ``chain_ce``, ``chain_se``, mask shadow write
c+3       cluster input and output registers
c+4       R1 (``chain_so``), mask copy at the first shift of a run
c+5       R2, 256 tier-1 sums
c+6       R3, 32 tier-2 sums
c+7       R4 (``resp_data``) or the MISR
========  ==========================================================

T3 and R1 are behind clock gates, one of each per group. T3's gates open on
the shift strobe. R1's gates open one cycle later, on a flop that holds
``chain_ce`` AND ``chain_se``, because the cluster's output register changes
one edge after T3 (DR-13). T3's gates are also open during reset, so
``chain_si`` resets to zero. R1 has no reset. The mask and mode registers
are gated per group as well, and their gates open during reset.

Mask swap distance
~~~~~~~~~~~~~~~~~~

The first scan-out bit of a run reaches R1 four edges after T1 takes the
run's first shift word, which is three shifts later at full rate. The mask
used for a run's unload bits therefore changes at the R1 edge of the run's
first shift, carried there by a marker that moves with the shift pipeline.
A mask load of the next packet can begin in the cycle after a run's last
shift word. Its first shadow write is at edge c+2 of that word, which is no
earlier than the copy edge of a one-shift run just before it. The copy then
takes the old shadow, so no run ever sees part of a later load.

The mapping code changes at edge c+1 of the run's first shift word, when
that word enters T2. The mode shadow is written one edge after T1, so a mode
word directly before the run is already in the shadow when it is copied.

Broadcast and compactor
~~~~~~~~~~~~~~~~~~~~~~~

The functions are in the interface document. Each mapping gives the 16
chains of a group 16 different channel triplets, because the three gaps
(m+1, m+2 and 29-2m modulo 32) are never all equal. The compactor table
Q(j) takes 16 of the 21 shapes of a three-element subset of 0 to 7, one per
chain position, so that no two chains of the tile feed the same three
outputs, and uses each q six times, so every tier-1 sum has six inputs and
every tier-2 sum eight.

Sizing
~~~~~~

``MAPPINGS`` sets the broadcast network, which is most of the tile. It is set
to the value whose synthesized cell count, buffers and tie cells aside, comes
nearest 20,000. The counts are in ``runs/mappings.rst``.

Top
---

Units
~~~~~

====================  ========================================================
unit                  contents
====================  ========================================================
``scc_stim_split``    head input register S1, ``stim_ready``, spine registers
                      S2 (one set per column)
``scc_resp_merge``    spine registers R5 (one set per column), head output
                      register R6, response FIFO and credit counter
``scc_ahb_regs``      AHB-Lite subordinate, ``CTRL``, ``STATUS`` and the
                      signature read, and the ERROR responder
``scc_cdc``           ``CTRL`` handover into ``mem_clk``, signature handover
                      into ``fab_clk``
``scc_reset_sync``    reset synchronizers and the tile reset pipeline
``scc_sync``          wrapper of the two-flop synchronizer
====================  ========================================================

Column K holds tiles K and K+4, one in each row. The spine registers of a
column serve both of its tiles, so every tile sees the same number of
stages, whatever its distance from the head. A spine stage must cross up to
about 430 um in one cycle, which a buffered wire does in about 200 ps at SS.

Latency
~~~~~~~

=========================  =======================================  =====
path                       registers                                count
=========================  =======================================  =====
``stim_data`` to           S1, S2, T1, T2, T3                       5
``chain_si_K``
``chain_so_K`` to          R1, R2, R3, R4, R5, R6                   6
``resp_data``
=========================  =======================================  =====

Clocks, modes and resets
------------------------

==================  ============  ==========  ========  ========
clock (SDC name)    top port      tile port   mode      period
==================  ============  ==========  ========  ========
``mem_clk``         ``mem_clk``   ``clk``     func      1.0 ns
``fab_clk``         ``fab_clk``   none        func      2.0 ns
``scan_clk``        both          ``clk``     shift     10.0 ns
==================  ============  ==========  ========  ========

``func`` is functional streaming, which is also at-speed capture with
``scan_en`` low. In ``shift`` the test clock controller drives the shift
clock onto both clock ports with ``scan_en`` high. Every register has a
synchronous reset or none, because the kit's scan flop has no asynchronous
reset, and only control registers are reset.

Each reset enters a two-flop synchronizer in its own domain. The memory
reset reaches every tile through two spine registers, one pair for each
column of two tiles, so all tiles leave reset in the same cycle. Synthesis
keeps the four pairs and the head's copy of the first stage apart
(``flow/synth/synth.tcl``): folded into one register, as they were up to
top run 21, the last stage sat at x = 74 um and missed setup at SS by 27.3
ps on the far tiles' ``rst_n``. ``stim_ready`` rises only when every stage
behind it, the tiles included, is out of reset (DR-17).

Clock tree
~~~~~~~~~~

``mem_clk`` enters on the north edge in the channel between columns 1 and 2.
The root is at the middle of the spine, so the far column is about 240 um
away, and a balanced trunk runs west and east along the spine with one tap
per column and one for the head. Each tap drives the clock pins of its two
tiles and the column's spine registers. The top tree allows for the tile's
own insertion delay from its Liberty view, so that tile and spine registers
arrive within the 100 ps skew limit. ``fab_clk`` serves only the head, but
its tree is balanced to the ``mem_clk`` insertion, because in ``shift`` one
clock drives both ports (DR-10). Inside the tile the band's clock gates sit
in the band on short branches, and the tree spreads their buffers along it.

Power
-----

VDD and VSS bumps alternate at a 50 um pitch over the whole die on M9. The
top grid uses M9 and M8 for power and M7 to reach the tiles' M6 straps. The
tile grid has M1 and M2 followpins, M5 and M6 straps, and added straps over
the north band, where the 1,024 chain-side flops and their clock buffers
switch.

The static IR drop limit is 3% at 1.25 times power-virus power. The drops
of the two levels add, so the limit is shared: 0.6% in the tile and 1.8% in
the top at power-virus power, which is 3.0% at 1.25 times. The bump array
does not repeat at the tile pitch, so each instance has its own worst spot,
and the IR maps are made for every instance in place.

Scan
----

The design is full scan. The scan flops are swapped in and stitched by a
script on the database, because the tool's own scan insertion does not serve
this kit. Each tile has eight chains of about 400 flops, ordered by location
and kept inside the tile. The top passes the 64 tile chains to its ports and
adds eight chains of its memory clock flops and one of its fabric clock
flops, so each chain stays in one clock domain. ``scan_en`` drives the test
enable of every clock gate, so every gated flop shifts.

The scan ports sit on the west edge, and the far columns' scan pins lie
about 450 um from it. In ``func`` such a port has half the period from the
mean clock arrival, as every port without a named budget has, and in the
top's runs 5 to 10 the wire alone missed that by about 300 ps. Each of the
64 tile chains therefore gets a ``mem_clk`` scan flop beside its ``scan_in``
port and another beside its ``scan_out`` port, and each of the top's eight
``mem_clk`` chains one beside its ``scan_out`` port. Each such pipeline flop
has its functional and scan inputs on the same net, so it takes the chain in
both modes, and the long wire between it and the tile gets a whole period.
A tile chain is two flops longer at the top than in the tile, and a top
chain one; each pipeline flop inverts, as every scan flop of the kit does.
The ``fab_clk`` chain stays in the head and has none.

Port budgets
------------

The top's budgets are the specification's: 650 ps in and out on the chain
ports, 450 ps on the streams and 900 ps on AHB, counted from the mean clock
arrival at the level's registers. A chain port therefore leaves
1,000 - 650 - 30 = 320 ps inside the partition for the port flop's
clock-to-output, the tile's pin route, the top's port buffer and wire, and
the offset of the tile's band flops from the top's mean arrival.

The tile is timed on its own, so its budgets add the top's share to the
top's figures (DR-4). *Tile port budgets* (``doc/tile_budgets.rst``) derives
them. In short, the chain pins get 735 ps, which leaves 235 ps inside the
tile, and the stream pins get the far spine register's clock-to-output and
about 200 ps of buffered wire.

Response FIFO and credits
-------------------------

A beat accepted in cycle c reaches ``resp_data`` in cycle c+12 and holds its
credit until edge c+13, because the credit counter sees the take through a
register. At full rate 13 beats are counted when the next beat is decided,
so the head needs 14 places: R6 and a FIFO of 13 entries. With 12 entries
the full rate drops to 13 beats in 14 cycles. *Hubli-SCC top derivations*
(``doc/top_derivations.rst``) gives the cycle-by-cycle derivation, the
crossings and both reset lengths. The depth is one entry more than the plan
first assumed, because R1 samples one cycle after the cluster register
(DR-13).

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle at 52% utilization, sized from the cell area
after the scan swap (DR-9), not from the synthesized area. In its own frame
the outer long edge is north. The 1,026 chain pins sit there on M3 and M5 in
chain order, with ``chain_si[i]`` and ``chain_so[i]`` side by side.
Stream, sideband, scan, clock and reset pins sit on the south edge, which
faces the spine, and the clock pin is at the middle of that edge. Data flows
from south to north. Group g takes the g-th of 32 columns under its own
chain pins, so its fan-out copy, broadcast logic, mask bits and tier-1
compactor stay in one column. T3 and R1 with their clock gates and clock
buffers form a band along the north edge. The tier-2 compactor and R3 sit
near the middle of the south half, because their trees span the width.
Signals use M1 to M5 and the grid M6.

Top
~~~

The top is two rows of four tiles around a horizontal spine, with the head
at the west end. Tiles 0 to 3 are in the north row in R0 and tiles 4 to 7 in
the south row in MX, so every tile's chain edge faces the die edge and its
stream edge faces the spine. Bands between each row and the die edge hold
the chain port buffers. Signals use M1 to M7. *Top floorplan*
(``doc/top_floorplan.rst``) derives every size from the tile's abstract.

Verification
------------

The reference model (``model/scc_model.py``) is bit-exact at the ports of
both levels and writes the golden vectors that both benches replay. Each
level has its own self-checking testbench, written from the interface
document against the model. The tile's bench drives one tile with a cluster
model on its chain side. The top's bench drives all eight tiles through the
spine, the AHB port and both resets. Each bench's workload run is the power
virus: random stimulus on all channels at full rate, masks open, a new mode
every pattern and the MISR running, and it prints ``stim_accept_pct``.
Latency is asserted on every tile in every run.

The sign-off command checks the benches on the RTL and on the netlists,
coverage and mutants, and everything after. The project's own scripts cover
what it does not measure:

==========================  ======================================  ===============
check                       what it holds                           target
==========================  ======================================  ===============
``make xcheck``             no unknown control output after reset   DR-2
                            (four-state Icarus run)
``make scan-check``         a shift through every chain             every chain
``make latency``            port-to-port cycles on every tile       5 and 6
``make flat-timing``        both levels flat, per instance          DR-3, DR-4
``make skew``               clock skew across the hierarchy         100 ps
``make vt-mix``             share of SLVT cells                     35%
``make utilization``        tile utilization                        52%
``make channels``           channel widths of the top               12 um
``make ir-maps``            static IR drop per instance in place    0.6% + 1.8%
==========================  ======================================  ===============

RTL freeze
----------

The RTL is frozen at commit cc03d25, after the runs of the first full pass
called for the clock-gated head (the stimulus and response enables had
fanned out to 257 flops each inside their 450 ps budgets). Both benches
reach 100% of lines and branches, and CI runs coverage and mutants at every
landing. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and that reason goes into its commit message.

One change followed the freeze. The FIFO entries' gate enables lost
``resp_ready`` (commit message of that change, report of run top-14 at
global route), so that an entry is clocked whenever a word arrives at its
write pointer, as described in the top derivations (FIFO structure).

One known weakness is left in the frozen tile. The reset gates the
broadcast select decode, so ``rst_n`` lies on the path into the
``chain_si`` flops. The routed tile meets timing with it, and the worst
path at sign-off is elsewhere (a ``chain_si`` output), so no change was
made.
