Scan shift simulation
=====================

``scripts/scan_shift.py`` proves that every scan chain of a netlist shifts.
It writes the netlist of a database with OpenROAD's ``write_verilog``,
traces each chain from ``scan_in[i]`` through the scan flops, buffers and
inverters to ``scan_out[i]``, and then shifts a random pattern through all
chains at once in Icarus Verilog, with the kit's cell models read in place.
Each chain's length and inversion count come from the trace, and the
simulation must give back every bit after exactly that many cycles with
that polarity. The kit's scan flop (SDFHx1) has only QN, so every flop
inverts, and a chain is true when its flops and inverters add up to an even
number.

The trace also follows the clock pin of every chain flop back to a clock
port, through buffers, inverters and clock gates, and the scan enable of
every scan flop and every clock gate back to ``scan_en``. The check fails
when the flops of one chain are clocked from more than one port (or from
both edges of one), and when an SE pin is driven by anything other than
``scan_en`` through buffers or pairs of inverters. It also fails on a broken
chain, a scan flop on no chain, a flop without scan, and a bit that comes
out late, early or with the wrong polarity. A held flop is reported by the
trace and still simulated, so that its effect on the shift shows as well.

You can repeat the check on the tile's final database, or on any other
stage, with::

   make scan-check
   make scan-check SCAN_TILE_DB=build/scc_tile/5_3_stitch.odb
   make scan-report
   make scan-check-negative

``scan-report`` traces and prints the chain table without simulating.

The top is checked with the tile's final netlist in all eight instances.
``SCAN_TOP_DB`` defaults to ``build/hubli_scc/final.odb`` and can name any
stage after the stitch::

   make scan-check-top
   make scan-check-top SCAN_TOP_DB=build/hubli_scc/5_place.odb
   make scan-check-top-negative

Each target ends with a line such as ``scan-check-top: PASS 73 chains ...``
or ``scan-check-top: FAIL ...``, which ``make signoff`` reads.

Bench
-----

The bench is written by the script next to the netlist, because its ports
follow the level. The clock ports of the design list all take one 10 ns
shift clock, the resets are held inactive as the tester holds them in
``shift``, ``scan_en`` is high, and every other input is 0. The bench
samples ``scan_out`` before each rising edge and then drives the next
``scan_in`` bits. The run is as long as the longest chain plus 128 cycles,
so at least 128 bits cross every chain. The sample one cycle before a
chain's length must still be the unknown that the chain held at power-up.

The kit's Verilog covers the R cells only. The script simulates L and SL
cells on the R models, because their function is the same.

For the top, the script reads the tile's netlist next to the top's and
flattens the tiles into the top before it traces. It also traces the tile
alone and requires each of its eight chains to pass whole, in order,
through exactly one chain of the top.

Results
-------

The databases were those in ``build/scc_tile`` at the time of each run, so
the stages come from more than one build of the tile flow. Every stage gave
the same chains, and each passed. The instance count includes tap cells.

=====  =====  ==========  ===================  ================  ================
chain  flops  inversions  parity               buffers, stitch   buffers, routed
=====  =====  ==========  ===================  ================  ================
0      464    464         true                 0                 25
1      464    464         true                 0                 22
2      464    464         true                 0                 24
3      464    464         true                 0                 22
4      464    464         true                 0                 15
5      464    464         true                 0                 18
6      464    464         true                 0                 18
7      458    458         true                 0                 19
=====  =====  ==========  ===================  ================  ================

==================  =========  ==========  ==================  ======
database            instances  scan flops  flops off a chain   result
==================  =========  ==========  ==================  ======
``5_3_stitch.odb``  19,488     3,706       0                   PASS
``6_cts.odb``       22,749     3,706       0                   PASS
``7_grt.odb``       20,458     3,706       0                   PASS
==================  =========  ==========  ==================  ======

The chains hold 3,706 flops, 464 in seven chains and 458 in the last. No
chain has an inverter, so all eight are true. The buffers are the ones that
the flow added to the scan nets after the stitch, for hold and for long
wires. The routed column is global routing (``7_grt.odb``).

The simulation has no delays. The clock reaches the flops through the
clock tree and the clock gates, whose test enable is ``scan_en``, in zero
time, and Icarus still gave every bit in the right cycle on the netlist
after clock tree synthesis.

Failing cases
-------------

``make scan-check-negative`` builds two bad databases from the checked one
and requires each to fail for its own reason:

* ``tests/cases/break_scan_chain.py`` moves the scan input of the hundredth
  flop of chain 3 to that flop's functional input. The trace stops there::

     scan_shift: FAIL chain 3 has 0 scan hops after _33226_ (99 flops so far), so it is broken there

* ``tests/cases/hold_scan_flop.py`` ties the scan enable of the first flop
  of chain 5 low through a tie cell. The chain still traces, so the
  simulation must find it::

     scan_shift: chain 5: 128 of 128 bits wrong, first at cycle 464 (got x, expected 1)

Routed tile
-----------

On ``build/scc_tile/final.odb`` (run tile-7, the signed-off tile) the check
passes: 8 chains of 467 to 472 flops, 3,771 scan flops in all, each chain
ending on its ``scan_out`` pin::

   scan_shift: total   3771  flops on 8 chains, 3771 scan flops in the netlist, longest chain 472
   scan_shift: PASS 8 chains, 3771 flops

The first negative case was caught as before. The second could not be
built at first, because hold repair had put two HB4xp67 delay cells between
``scan_in[5]`` and the first flop, and the builder looked for the flop on
the port's own net. The builder now follows buffers and hold delay cells,
and the held flop is caught::

   scan_shift: chain 5: 128 of 128 bits wrong, first at cycle 472 (got x, expected 1)

Top
---

The top's chains are built as the specification's Scan section describes.
Chains 0 to 63 each run from ``scan_in[N]`` through the pipeline flop
``scan_pipe_scan_in_N``, one whole tile chain and ``scan_pipe_scan_out_N``
to ``scan_out[N]``. Chains 64 to 71 hold the top's own ``mem_clk`` flops and
end in an output pipeline flop, and chain 72 holds the ``fab_clk`` flops
without one.

The top's placed database (``build/hubli_scc/5_place.odb``) was checked,
because ``final.odb`` did not exist yet. Both levels were built from commit
``eb31cbe`` with no change to the RTL, constraints or flow, and the tile's
netlist was ``build/scc_tile/final.v`` of the same build. The check fails
in the trace::

   scan_shift: FAIL chain 68 has 0 scan hops after \u_reset_sync.u_mem_sync.stage1$_DFF_P_ (46 flops so far), so it is broken there
   scan_shift: FAIL chain 69 has 2 scan hops after \mem_run$_DFF_P_ (128 flops so far): \u_resp_merge.fifo_word_inverted[1105]$_DFF_P_, \u_resp_merge.fifo_word_inverted[2750]$_DFF_P_
   scan_shift: FAIL 2 of 73 chains are broken: 68, 69
   scan-check-top: FAIL 2 of 73 chains are broken: 68, 69

The stitch in ``flow/hubli_scc/scan.py`` keeps each synchronizer's second
stage right behind its first. It splits the ``mem_clk`` flops into eight
chains by position first, and ``order`` then leaves out only the second
stages whose first stage is in the same chain. ``mem_run``, the second
stage of the memory reset synchronizer, fell into chain 69 while its first
stage fell into chain 68. It was stitched into both, and the later stitch
took its SI. Chain 68 therefore stops at the first stage, and the QN of
``mem_run`` feeds the next flop of both chains. The stitch log does not show
this, because it counts ``mem_run`` in both chains (4,539 places for 4,538
flops).

The fix is to leave every second stage out of the chain that its position
gives it::

   seconds = set(follower.values())

The line is now in the flow, from top run 12 on. The stitch stage, rerun
with it on a copy of ``5_head_pack.odb``, gives a database that passes (K is the tile, 0 to 7):

============  =======  ================================================  =====  =========
chains        clock    contents                                          flops  parity
============  =======  ================================================  =====  =========
8K to 8K+6    mem_clk  chains 0 to 6 of tile K between 2 pipeline flops  474    true
8K+7          mem_clk  chain 7 of tile K between 2 pipeline flops        469    inverting
64 to 67, 70  mem_clk  top flops and an output pipeline flop             561    inverting
68            mem_clk  top flops and an output pipeline flop             562    true
69            mem_clk  top flops and an output pipeline flop             560    true
71            mem_clk  top flops and an output pipeline flop             557    inverting
72            fab_clk  top flops                                         62     true
============  =======  ================================================  =====  =========

::

   scan_shift: 1 chain clocked by fab_clk
   scan_shift: 72 chains clocked by mem_clk
   scan_shift: scan enable of 34842 scan flops and 2679 clock gates traced, 0 held out of shift (8 s)
   scan_shift: all 64 chains of 8 block instances pass whole through the level
   scan-check-top: PASS 73 chains of 62 to 562 flops (1 on fab_clk, 72 on mem_clk), 34842 flops, 34842 scan enables and 2679 clock gate enables on scan_en, 477 s

No chain has an inverter on its scan path, so the parity is that of the
flop count. The run took 8 minutes: 8 s to write, read and trace the
netlist of 422,011 cells (fill and decap cells included), 25 s to compile
the bench and 444 s for 690 shift cycles. The tile alone takes 45 s.

Failing cases of the top
~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-check-top-negative`` builds three bad copies of the top's
database with ``tests/cases/cut_top_chain.py`` and
``tests/cases/hold_scan_flop.py`` and requires each to fail
for its own reason:

* ``--fault cut`` moves ``scan_out[5]`` of ``u_tile2`` to a net of its own.
  The trace stops at the last flop of the tile chain.
* ``--fault clock`` moves the clock pin of the first flop of chain 66 to
  ``fab_clk``. The bench drives both clock ports from one shift clock, so
  this case is judged by the trace alone (``--trace-only``).
* ``hold_scan_flop.py`` with chain 64, the tile's case on another chain,
  ties the scan enable of the first flop of chain 64 low.
  The trace reports the flop and the shift loses the chain.

On the database with the corrected stitch, each case failed for its own
reason, and the target passed in 8 minutes::

   scan_shift: FAIL chain 21 has 0 scan hops after u_tile2/\group_channels[679]$_DFF_P_ (473 flops so far), so it is broken there
   scan_shift: FAIL 1 of 73 chains are broken: 21
   scan_shift: FAIL chain 66 crosses clock domains: 560 on mem_clk (first \u_resp_merge.fifo_word_inverted[966]$_DFF_P_), 1 on fab_clk (first \u_resp_merge.fifo_word_inverted[2007]$_DFF_P_)
   scan_shift: FAIL flop \u_resp_merge.resp_data_inverted[21]$_DFF_P_ (chain 64) is held out of shift: its SE comes from scan_hold_tie (TIELOx1_ASAP7_75t_R)
   scan_shift: chain 64: 129 of 129 bits wrong, first at cycle 561 (got x, expected 0)
   scan-check-top-negative: the cut chain, the crossing clock and the held flop were caught

On the routed top of run 13b all three cases failed for their own reasons
again, with the held flop's case made by ``hold_scan_flop.py``, and the
tile's failing cases passed as before.

On the routed top of run 16, whose chains finish one clock net before
they move to the next, the target passes as well::

   scan-check-top: PASS 73 chains of 62 to 562 flops (1 on fab_clk, 72 on mem_clk), 34842 flops, 34842 scan enables and 2679 clock gate enables on scan_en, 511 s

On the placed top of run 11 the first two cases are caught as well, but the broken
chains 68 and 69 stop every run before the shift, so the target fails at
the held flop::

   scan_shift: FAIL 3 of 73 chains are broken: 21, 68, 69
   scan-check-top-negative: the shift did not show the held flop

The tile's own check and its failing cases were run again on
``build/scc_tile/final.odb`` of the same build. Both pass, and the held
flop is now reported by the trace as well as by the shift::

   scan-check: PASS 8 chains of 467 to 472 flops (8 on clk), 3771 flops, 3771 scan enables and 333 clock gate enables on scan_en, 45 s
   scan_shift: FAIL flop \compacted[26]$_DFF_P_ (chain 5) is held out of shift: its SE comes from scan_hold_tie (TIELOx1_ASAP7_75t_R)
   scan_shift: chain 5: 128 of 128 bits wrong, first at cycle 472 (got x, expected 1)

Not covered
-----------

The simulation has no delays, so it shows the order and polarity of the
chains, not their hold margins, which the sign-off timing covers in
``shift``. The clock domain of a chain is judged from the netlist alone.
The negative cases were not run again on run 16.

Run top-17
----------

``make scan-check-top SCAN_TOP_DB=build/hubli_scc17/final.odb`` on the
routed top of run top-17, whose top chains now go out and back along the
spine, with the tile netlist of run 19::

   scan-check-top: PASS 73 chains of 62 to 562 flops (1 on fab_clk, 72 on mem_clk), 34842 flops, 34842 scan enables and 2743 clock gate enables on scan_en, 548 s

The negative cases were not run again on run top-17.

Top run 20
----------

``make scan-check-top SCAN_TOP_DB=build/hubli_scc20/final.odb
SCAN_TILE_NETLIST=build/scc_tile20/final.v`` (430 s):

.. code-block:: text

   scan-check-top: PASS 73 chains of 62 to 562 flops (1 on fab_clk, 72 on mem_clk), 34842 flops, 34842 scan enables and 2743 clock gate enables on scan_en, 430 s

Top run 21 and the release run
------------------------------

In ``make signoff`` on commit 4242b92 (``runs/release_1_0.rst``), whose
top is byte for byte top run 21, ``make scan-check-top`` failed: the
eight chains of the head (64 to 71, 557 to 561 flops each) gave 59 to 76
of their 128 to 132 checked bits wrong, and chain 67 gave a known bit one
cycle before the first pattern bit could arrive. Every other chain, the
64 tile chains and the AHB chain, passed.

A bit that arrives a cycle early has skipped a stage. The kit's flops are
sequential primitives with no delay, whose outputs change at once, while
each flop's clock comes through its own number of zero-delay buffers, and
the head's leaves carry different numbers of delay buffers after the clock
balance. Where a flop's clock passes fewer buffers than that of the next
flop on its chain, the first flop changes before the next one samples it.
Run 20's head chains passed the same simulation; run 21's head pack
changed where the head's flops sit and so how its chains are stitched,
and which flop pairs met this was not listed. Top sign-off on run 21 reads no
hold miss in shift on these chains (its only shift misses are the tiles'
``chain_so`` inputs), so the failure is the simulation's, not the
layout's.

The check now gives every flop output a delay of one time unit, in a copy
of the kit's sequential models written into its output folder, and keeps
every other part of the simulation as it was. Hold in shift stays with
sign-off. On top run 21 with tile run 20's netlist:

.. code-block:: text

   scan-check-top: PASS 73 chains of 62 to 561 flops (1 on fab_clk, 72 on mem_clk), 34842 flops, 34842 scan enables and 2743 clock gate enables on scan_en, 469 s

and the negative cases, run again with the change on the same databases:

.. code-block:: text

   scan_shift: FAIL 1 of 73 chains are broken: 21
   scan_shift: FAIL chain 66 crosses clock domains: 560 on mem_clk (first \u_resp_merge.fifo_word_inverted[2135]$_DFF_P_), 1 on fab_clk (first \u_resp_merge.fifo_word_inverted[2260]$_DFF_P_)
   scan_shift: chain 64: 128 of 128 bits wrong, first at cycle 561 (got x, expected 0)
   scan-check-top-negative: the cut chain, the crossing clock and the held flop were caught
   scan-check: PASS 8 chains of 467 to 472 flops (8 on clk), 3771 flops, 3771 scan enables and 341 clock gate enables on scan_en, 35 s
   scan-check-negative: the broken chain and the held flop were caught

(``make scan-check-top``, ``make scan-check-top-negative``, ``make
scan-check`` and ``make scan-check-negative`` with
``SCAN_TOP_DB=build/hubli_scc21/final.odb
SCAN_TILE_NETLIST=build/scc_tile20/final.v
SCAN_TILE_DB=build/scc_tile20/final.odb`` and output folders of their own;
7 min 50 s and 8 min 35 s for the top's two.) The release run's failure
stays in its record as it was read.
