Hubli-SCC top derivations
=========================

The top ``hubli_scc`` holds the eight tiles and the spine that joins them to
the ports. The spine's registers, its response FIFO, its two clock crossings
and its reset synchronizers set the figures derived here. Cycle numbers
follow *Hubli-SCC interface*, where a value "in cycle n" is the value between
edge n-1 and edge n.

Spine pipeline
--------------

A beat accepted in cycle c (``stim_valid`` and ``stim_ready`` high) is held
by these registers, all on ``mem_clk``:

=====  ===============================  ========================  ========
edge   register                         unit                      where
=====  ===============================  ========================  ========
c      S1, head input register          ``scc_stim_split``        head
c+1    S2, spine register of column K   ``scc_stim_split``        column
c+2    T1                               ``scc_tile``              tile
c+3    T2                               ``scc_tile``              tile
c+4    T3 (``chain_si_K``)              ``scc_tile``              tile
c+5    cluster input and output         cluster                   cluster
c+6    R1                               ``scc_tile``              tile
c+7    R2                               ``scc_tile``              tile
c+8    R3                               ``scc_tile``              tile
c+9    R4 (tile ``resp_data``)          ``scc_tile``              tile
c+10   R5, spine register of column K   ``scc_resp_merge``        column
c+11   R6, head output register         ``scc_resp_merge``        head
=====  ===============================  ========================  ========

The beat is on ``chain_si_K`` in cycle c+5 and its response word is on
``resp_data`` in cycle c+12, for every tile alike. Column K carries the
slices of tiles K and K+4, so both rows see the same number of spine stages.
``resp_valid`` is the AND of the eight tiles' valids, registered by column in
R5 and combined at the head, because the tiles run in lock step.

The signatures travel on one 32-bit AND-OR chain. Each column ANDs the
signatures of its two tiles with their one-hot select bits and ORs them into
the word coming from the column beyond it. The select is set one edge before
the snapshot and cleared after it, so the chain is quiet between reads.

Response FIFO and credits
-------------------------

Each beat holds a credit from its acceptance until the head knows that it
needs no more room. A beat gives its credit back in one of two ways:

* its word leaves R6, seen through the registered copy of
  ``resp_valid AND resp_ready``, or
* it reaches R5 in cycle c+11 without a word (a header, a load word, or a
  word that the MISR took), seen through a registered flag.

The head marks cycle c+11 for every accepted beat with an 11-stage shift
register. A word that arrives at R5 without a mark is left over from before a
reset and is dropped. The marks follow the tile's latency exactly, so if you
change the tile's pipeline, change ``RETURN_DELAY`` in ``scc_resp_merge``
with it. Every added stage in the loop also adds one FIFO entry.

With ``resp_ready`` high the beat's credit is counted in these cycles:

=========  ==============================================================
cycle      event
=========  ==============================================================
c          beat accepted, counted from edge c
c+12       word on ``resp_data`` and taken
c+13       registered take seen by the counter, credit returned at edge c+13
=========  ==============================================================

A beat therefore holds its credit for the 13 cycles c+1 to c+13.
``stim_ready`` is a flop, so the decision for cycle t+1 is made at edge t
from the count that will hold in cycle t+1. At one beat per cycle that count
is 13 (the beats of cycles t-12 to t). Accepting the beat of cycle t+1 makes
14. The head therefore needs 14 places, which are R6 and 13 FIFO entries.
The rule is:

``stim_ready`` is high in cycle t+1 when the count for cycle t+1 is at most
13, and every stage behind the port, the tiles included, is out of reset.

No word is lost, because a credit is returned only after its word has left
R6 or is known not to exist, so the words held in R6 and the FIFO never
exceed the 14 counted beats. With 12 entries the counter allows 13 beats,
and at full rate ``stim_ready`` falls once in every 14 cycles (92.9%). With
``resp_ready`` high in every cycle the FIFO stays empty, because each word
goes straight from R5 to R6. Its entries fill only while ``resp_ready`` is
low.

``resp_ready`` acts directly on R6. It closes the clock gate of R6 and holds
the FIFO read pointer, so a refused word stays on the port, and it decides
whether an arriving word goes to R6 or into the FIFO. Only the credit
counter sees it one cycle late.

A beat is accepted only in a cycle whose count is at most 13, so the count
never exceeds 14. The counter is therefore four bits wide, and the rule
compares its next value with 14.

FIFO structure
~~~~~~~~~~~~~~

The FIFO, R6 and S1 hold their words with clock gates (``scc_clock_gate``)
instead of hold multiplexers. The gate of entry i opens at every edge at
which a word arrives from R5 and the write pointer is at entry i. A word
that takes the bypass is written there as well, but the pointers do not
move, so the entry still counts as empty and is written again before it
can be read. The enable therefore does not depend on ``resp_ready``, whose
450 ps budget left too little of the cycle to reach the gates (run top-14
missed setup by 44 ps there at global route). While words stream, one
entry is clocked in every cycle. The gate of R6 opens
when R6 is free and a word is waiting in the FIFO or arriving at R5. The
gate of S1 opens on every accepted beat, so ``stim_valid`` drives one gate
enable instead of 256 multiplexers. In ``shift`` every gate is held open by
``scan_en``.

Both FIFO pointers are one-hot, so an entry is written and read without a
decoder. The read select of R6 comes from its own 14 flops, loaded with the
next read pointer and the next empty flag, so the FIFO control never waits
for a select that drives 256 loads. The next credit count and
``credit_room`` are formed for both values of ``stim_valid`` in advance, so
``stim_valid`` passes only the last select on its way to ``stim_ready``.

The data bits of the entries, R6 and S1 are not reset, so their gates need
not open during a reset. An entry is read only after it has been written,
and ``resp_data`` is unknown until the first word.

S2, the FIFO entries and R6 store their words inverted, and ``tile_data``
and ``resp_data`` are taken from them through an inverter in the RTL. The
kit's flop has only an inverted output, so a flop that copies another flop
needs an inverter per bit unless one of the two stores the complement. With
these polarities synthesis drives the tiles' ``stim_data`` and the
``resp_data`` ports straight from the flops' outputs.

Crossings
---------

Every crossing goes through ``scc_sync``, a plain two-flop synchronizer
without reset, or is a bus held stable under a toggle handshake:

=================================================  ====  ====  ==============================================
source                                             from  to    scheme
=================================================  ====  ====  ==============================================
``mem_rst_n``                                      pin   mem   reset synchronizer ``u_reset_sync.u_mem_sync``
``fab_rst_n``                                      pin   fab   reset synchronizer ``u_reset_sync.u_fab_sync``
``u_cdc.mem_reset_flag``                           mem   fab   synchronizer ``u_cdc.u_mem_reset_sync``
``u_cdc.ctrl_request``                             fab   mem   synchronizer ``u_cdc.u_ctrl_request_sync``
``u_cdc.ctrl_ack``                                 mem   fab   synchronizer ``u_cdc.u_ctrl_ack_sync``
``u_cdc.sig_request``                              fab   mem   synchronizer ``u_cdc.u_sig_request_sync``
``u_cdc.sig_ack``                                  mem   fab   synchronizer ``u_cdc.u_sig_ack_sync``
``u_cdc.ctrl_send_en``, ``u_cdc.ctrl_send_clear``  fab   mem   held, taken after ``u_ctrl_request_sync``
``u_cdc.sig_send_index``                           fab   mem   held, used after ``u_sig_request_sync``
``u_cdc.sig_snapshot``, ``u_cdc.sig_ok_flag``      mem   fab   held, read after ``u_sig_ack_sync``
=================================================  ====  ====  ==============================================

CTRL handover
~~~~~~~~~~~~~

The fabric side runs a continuous loop. Whenever ``ctrl_request`` equals the
synchronized ``ctrl_ack``, it loads ``ctrl_send_en`` with ``CTRL.MISR_EN`` and
``ctrl_send_clear`` with the pending clear, and toggles ``ctrl_request``. The
memory side copies the synchronized request into ``ctrl_ack`` at every edge,
and in the cycle where the two differ it takes the held value into
``cfg_misr_en`` and pulses ``cfg_misr_clear``. Both drive all eight tiles
from one flop each. The held bits change only at a toggle, after the previous
value was taken, so they are stable for at least one memory cycle when they
are read.

A write sets a dirty flag, and ``STATUS.CTRL_PENDING`` reads 1 while the flag
is set or while the round that took it is in flight. A fabric reset sets the
flag, because ``CTRL`` returns to zero and must be handed over. A memory
reset sets it too, so the memory domain takes ``MISR_EN`` again. A clear is
sent in the first round that starts after its write and is never repeated.
Writes that come faster than a round are merged, so the memory domain sees
the values in order but may skip one that was overwritten before its round
started. A clear is never dropped, and two clears in one round act as one.
A fabric reset drops a clear that has not been sent yet, and a memory reset
drops one whose round it swallows, in the reset or in the ``LINK_WAIT``
window after it; no signature changes by that, because the reset clears
every MISR and ``MISR_EN``, and no word enters a MISR until ``MISR_EN`` is
taken again.

A round takes at most 5 ``fab_clk`` cycles. From the crossing times in
*Waiting after a memory reset*, a toggle launched at a fabric edge L is
taken by the memory side's first register after its synchronizer within 3
memory edges, more than 2 and at most 3 ns after L at the rated clocks, and
the acknowledge is on the fabric synchronizer's output within 3 fabric
edges after that. The first fabric edge after the take is L + 2 cycles, so
the acknowledge is there by L + 4, and the fabric side launches the next
round, or clears the round's flag, at L + 5.

A ``CTRL`` write loads ``CTRL`` and sets the dirty flag at the edge E that
ends its data phase. At worst a round was launched at E itself with the
value before the write. It ends by E + 5, where the round that takes the
write is launched, and that round ends by E + 10, where its flag clears.
``CTRL_PENDING`` is therefore 0 in the 11th ``fab_clk`` cycle after the
data phase, and a ``STATUS`` read whose address phase is in that cycle or
later reads 0: M = 11 cycles, 22 ns at the rated clocks. ``MISR_EN``
changes when the memory side takes the round: no earlier than a round
launched at E + 1 allows, more than 4 ns after E, and no later than 3 ns
after a launch at E + 5, 13 ns after E.

Signature handover
~~~~~~~~~~~~~~~~~~

A ``SIG_K`` read waits until ``CTRL_PENDING`` is 0, then loads
``sig_send_index`` and toggles ``sig_request``. On the memory side the
synchronized toggle loads the one-hot select at the next edge, and one edge
later ``sig_snapshot`` takes the chain, ``sig_ok_flag`` records whether the
memory domain was out of reset, and ``sig_ack`` toggles. The fabric side reads
both only when the synchronized acknowledge matches its request. Both hold
until the next request, which the fabric side sends only after reading them.
No bus crosses through a synchronizer.

A read whose address phase ends at the fabric edge S and that finds
``CTRL_PENDING`` at 0 launches its request at S + 1. The memory side's
first register after the synchronizer takes it within 3 memory edges, and
``sig_ack`` toggles one memory edge later, more than 3 and at most 4 ns
after the launch. The acknowledge is on the fabric synchronizer's output
within 3 fabric edges after that, by S + 6 if the toggle meets a fabric
edge, and the read ends its wait at the next edge, S + 7: N = 7 wait
states. When each synchronizer takes the toggle at the first edge after
it, the read has 5 or 6, as the phase of the two clocks falls. A read that
finds ``CTRL_PENDING`` at 1 launches in the cycle after it reads 0, so one
whose address phase is the data phase of a ``CTRL`` write waits at most
10 + 7 = 17 cycles (*CTRL handover*). The snapshot is taken after the
round that made ``CTRL_PENDING`` read 0 has ended, so the tiles' registered
``cfg_misr_*`` inputs have acted on every earlier ``CTRL`` write.

Waiting after a memory reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request flops of both handovers are reset only by the memory reset, as
seen in the fabric domain, and never by ``fab_rst_n``. A fabric reset
therefore never breaks a round in flight. When the fabric side sees a memory
reset, it forces both requests to 0 and then sends nothing for
``SETTLE_CYCLES`` = 5 fabric cycles. A toggle made by that force reaches the
memory side's acknowledge within 3 memory edges, and the acknowledge is on
the fabric synchronizer's output within 3 fabric edges after that, 9 ns in
all. The first launch after the force comes no earlier than 2 x 5 + 2 = 12 ns,
so no request starts while an old acknowledge is still on its way.

The memory side takes no ``CTRL`` value for ``LINK_WAIT`` = 12 memory cycles
after its own reset. Measured from the memory edge where the reset starts:

* the fabric side forces the requests within 1 + 6 ns (the flag flop and
  three fabric edges), and that toggle is taken within 3 more memory edges,
  so every stale toggle is over by 11 ns,
* the window ends 12 cycles after the reset ends, which is at least 15 ns,
* the first new round is sent at least 15 ns after the reset ends (one flag
  edge, two fabric synchronizer edges, the settling time and the launch
  edge) and is taken no earlier than 17 ns after it.

Any window from 8 to 15 cycles works. Without it, a short memory reset at
power-up could take a request made from the flops' power-up contents and set
``MISR_EN`` or clear the MISR.

AHB responder
-------------

The flops that give the AHB response (``error_first``, ``error_second``,
``sig_wait``, ``write_pending`` and ``read_data``) have no reset. Their inputs
are the bus, the synchronized reset states, the handover flags and the
register values, so a transfer that meets the fabric reset still gets a
legal answer.

================================================  ==============================================
case                                              response
================================================  ==============================================
address phase in cycle t with the fabric in       ERROR: ``hresp`` 1 and ``hreadyout`` 0 in
reset (``fab_rst_n`` low in cycle t-2)            t+1, both 1 in t+2; nothing changes
``ahb_hsize`` other than word                     ERROR in t+1 and t+2, nothing changes
``SIG_K`` read with the memory reset seen at the  ERROR in t+1 and t+2
address phase
``SIG_K`` read waiting when the fabric reset      the wait cycle of the first reset cycle becomes
begins                                            ERROR's first cycle, the next its second
``SIG_K`` read waiting when the memory reset is   ERROR, first cycle one cycle after the reset
seen, or whose snapshot was taken in reset        is seen or the snapshot arrives
``SIG_K`` read otherwise                          wait states, then OKAY with the snapshot
write of ``CTRL``                                 zero-wait OKAY, ``CTRL`` loads at the end of the
                                                  data phase
read of ``ID``, ``CTRL``, ``STATUS``              zero-wait OKAY
================================================  ==============================================

Outside the two ERROR cycles ``ahb_hreadyout`` is high in reset. A read of
``CTRL`` or ``STATUS`` whose address phase is the data phase of a ``CTRL``
write returns the new value and ``CTRL_PENDING`` = 1. A write whose address
phase comes just before the reset and whose data phase falls in the reset's
first cycle ends with OKAY, and the reset leaves ``CTRL`` at zero.

Reset lengths
-------------

Each reset enters its domain through ``scc_sync``. A pin held low for P
cycles gives at least P-1 cycles of synchronized reset, because the edge
nearest the fall can resolve either way.

``mem_rst_n`` must clear these:

* the head, the FIFO, the credit counter and the marks, in one edge,
* the tiles, whose ``rst_n`` follows through two spine registers per column
  and is low for as many cycles as the head's reset, in one edge each,
* the fabric side's view of the memory reset. The flag is high for as many
  memory cycles as the reset, and a two-flop synchronizer on ``fab_clk``
  catches it for certain only if it is high for 3 ns, which leaves a fabric
  edge at least 0.5 ns from either end.

So the synchronized memory reset must last 3 cycles, and you must hold
``mem_rst_n`` low for at least 4 ``mem_clk`` cycles (4 ns, 2 ``fab_clk``
cycles). The handovers need nothing more, because of the waiting times
above.

``fab_rst_n`` clears ``CTRL`` and the pending clear and sets the dirty flag
in one edge. The responder and the handovers are not reset by it, and the memory
domain learns of it only through the normal ``CTRL`` handover. So
``fab_rst_n`` must stay low for at least 2 ``fab_clk`` cycles, with no
condition on ``mem_clk``.

After ``mem_rst_n`` rises, the head leaves reset 2 edges later (cycle h) and
the tiles 2 edges after that. ``stim_ready`` waits for both the head's reset
and its copy one cycle behind, so it can first be high in cycle h+2, which
is the first cycle in which every tile is out of reset. A beat offered in
that cycle is taken and reaches its tile two cycles later.
