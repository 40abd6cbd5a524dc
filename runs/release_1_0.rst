Release 1.0: make signoff from a clean checkout
===============================================

Run
---

``make signoff`` ran on commit 4242b92 in a fresh ``git clone`` of the
repository, with ``build/`` a link to an empty folder, so that every
database, view and report was made from committed files: the tile from its
RTL through synthesis, scan, place, tree, route, ECO and views; the top from
its RTL through the same stages to GDS; the sign-off command on each level;
and then every hierarchy check in the order that ``mk/hier.mk`` lists
(flat timing, skew, Vt mix, utilization, channels, IR maps, the tile's scan
shift, the top's scan shift, the four-state reset run and latency). The
top ran with the makefile's default of no shift ECO after routing.

=====================================  ==========================
step                                   finished (UTC)
=====================================  ==========================
start                                  15:48
tile to GDS and its three views        16:29
top synthesis                          16:30
top to GDS                             18:36
tile sign-off                          18:41
top sign-off                           19:02
hierarchy checks                       19:44
=====================================  ==========================

Total: 235 min 30 s of wall time (``time make signoff``), 1,085 min of
user time, with other runs sharing the machine's 15 cores.

Same databases as the runs in the records
-----------------------------------------

The clean build made byte for byte the databases of tile run 20 and top
run 21, which were built in the working tree on the same flow:

* the tile's ``final.odb`` and its SS Liberty view are identical to tile
  run 20's (``build/scc_tile20``, ``build/tile20_views``);
* every top database from ``1_floorplan.odb`` to ``final.odb``, and
  ``final.v`` and ``final.def``, are identical to top run 21's
  (``build/hubli_scc21``); ``final.gds`` differs only in the 924 bytes of
  the structures' time stamps, the file sizes being equal
  (81,260,216 bytes);
* the top's sign-off read the same figures to the last digit: setup
  -27.325 ps, hold -4.601 ps (func) and -4.279 ps (shift), 6 slew pins at
  348.8 ps, 430,417 um of wire.

Result
------

Tile: SIGNOFF PASS, 27 passed (the lock check does not apply in a clone
that has no locked limits beside it; in the working tree it passes).

Top: SIGNOFF FAIL, 23 passed; open: slack, electrical; failed: routing,
LVS, DRC and record. Routing, LVS and DRC failed only because commit
4242b92 still held their pending rows from run 20, with nothing left
under them; the rows were removed in commit ce657b1, and the same top with
the rows removed passes all three (``runs/top_21_head_bits.rst``). Record
failed because commit 4242b92's ``runs/signoff.csv`` held run 20's figures;
``--record`` on run 21 wrote the ones that this run reproduced.

Hierarchy checks:

=================  ======  ==================================================================
check              result  figure (identical to hierarchy run 7 on top run 21 where both ran)
=================  ======  ==================================================================
flat-timing        FAIL    setup -67.5 ps at SS (tile reset), hold -12.9 ps func FF and -18.1 ps shift FF (``chain_so``)
skew               PASS    76.4 ps at SS, 55.6 ps at FF
vt-mix             PASS    no SLVT
utilization        PASS    51.83% for 52%
channels           PASS    3.888 to 4.032 um
ir-maps            PASS    top's own cells 1.543% VDD and 1.771% VSS
scan-check         PASS    8 tile chains of 467 to 472 flops
scan-check-top     FAIL    8 of 73 chains shifted wrongly: the head chains 64 to 71 (see below)
xcheck             PASS    28 control outputs of the top known after reset
latency            PASS    5 and 6 cycles on all eight tiles
=================  ======  ==================================================================

``make signoff`` then ended with ``signoff: FAIL in hubli_scc flat-timing
scan-check-top`` and exit status 2, as its makefile lists every failed
step.

The scan check's failure was its own simulation's: the kit's flops change
their outputs with no delay while each flop's clock passes its own number
of zero-delay buffers, so in the head, where the clock balance left leaves
with different numbers of delay buffers, a bit could skip a stage. The
check now delays every flop output by one time unit in its copy of the
kit's sequential models (a later commit than 4242b92), and on the same top
it passes all 73 chains and still catches its three faults
(``runs/scan_shift.rst``, Top run 21 and the release run). It was not run
again in a clean build.

What stays open in release 1.0
------------------------------

* ``hubli_scc:slack``: setup -27.3 ps at SS on the tile reset from one
  merged register, and the ``chain_so`` window (hold -4.6 ps at FF).
* ``hubli_scc:electrical``: six slew pins on S2 spine scan connections,
  worst 348.8 ps against 320 ps.
* ``flat-timing``: the same two causes seen through the tiles (setup
  -67.5 ps, hold -18.1 ps at FF in shift).

Each is a row of ``signoff/pending`` with its reason and run. The tile's
``signoff run signoff/scc_tile.toml --release`` gave SIGNOFF PASS (28
passed, on tile run 20 in the working tree). The top's
``signoff run signoff/hubli_scc.toml -D top_build=build/hubli_scc21 -D
tile_views=build/tile20_views -D tile_gds=build/tile20_views/scc_tile.gds
--release --out build/signoff21_release/hubli_scc -j 6`` (the pending rows
of commit ce657b1) gave SIGNOFF FAIL, 26 passed; failed: slack and
electrical, whose rows the release bars do not accept, and levels and
record. Levels failed because the tile's own sign-off of run 20 lay in
``build/signoff20/scc_tile`` rather than ``build/signoff/scc_tile``, where
the check looks for a run on the same GDS; without it the tiles counted
with no power of their own (18.35 mW in all against 119.5 mW), which is
what record then missed. In the clean build, where the tile's run is under
``build/signoff``, the top's levels check passed.
