Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each row below is a fault that was shown with a
concrete case, the fix now in the design, and the test or run that covers it.
The third group came up while the specification and the interface were
written.

Severity is critical (the block cannot work), major (a function, a limit or
a protocol rule is broken in a reachable case) or minor (waste or an
undefined corner).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-1
     - critical
     - ``chain_se`` came from behind the shift-strobe clock gate and nothing
       else reached the cluster, so during a 17-beat load or any gap in
       ``stim_valid`` the cluster kept shifting a frozen scan-in bit and lost
       17 scan-out bits per chain. A capture could not be signalled.
     - ``chain_ce`` and ``chain_se`` come from ungated flops loaded in every
       cycle. The cluster advances only when ``chain_ce`` is high and
       captures when ``chain_se`` is low.
     - Tile bench runs ``test=loads`` and ``test=gaps``, whose cluster model
       obeys both enables, checked bit for bit.
   * - DR-2
     - major
     - ``chain_se``, reset synchronously behind a closed clock gate, stayed
       unknown through reset.
     - Ungated control flops, and every reset-able flop behind a clock gate
       has its gate opened during reset.
     - Four-state Icarus reset run (``make xcheck``).
   * - DR-3
     - major
     - A clock root at the west edge put the far column about 190 ps down
       the trunk, so launch OCV and the spread between columns used up the
       320 ps chain output share.
     - ``mem_clk`` enters at the middle of the north edge, the trunk is
       balanced, and the band clock gates sit in the band.
     - Flat timing of all eight instances at SS and FF, with chain port
       slack and band flop arrival per instance (``make flat-timing``).
   * - DR-4
     - major
     - The tile's chain pins had the same 650 ps as the top's ports, so both
       levels could pass while the flat path failed by the top's buffer,
       wire and clock offset.
     - The tile's late budgets are derived from the top's (see *Tile port
       budgets*). Its early budgets at the chain ports are -12 ps on
       ``chain_so`` and -16 ps on the chain outputs, from the -10 to +6 ps
       clock window (*Tile port budgets*, Clock window at the chain ports);
       its other early budgets are the top's 0 ps.
     - Tile SDC with the derived budgets, and the flat timing run.
   * - DR-5
     - major
     - ``resp_ready`` went only into a flop, so a one-cycle dip lost one beat
       and sent the next twice.
     - ``resp_ready`` drives the head output register's hold and the FIFO
       read directly. Only the credit return is registered.
     - Top bench run ``test=backpressure``.
   * - DR-6
     - major
     - Mask and mapping changed at one instant, but the scan-out bits of a
       pattern reach R1 several shifts after its first scan-in bit, so the
       last bits of the previous pattern were compacted under the new mask.
     - A first-shift marker travels down the shift pipeline and the mask
       copies when it reaches R1. Shadow writes come no earlier than that
       copy.
     - Tile bench run ``test=masks``, with an unknown value in the last
       unload bits masked in its own pattern only, and a mask load right
       after a one-shift run.
   * - DR-7
     - major
     - A mask load with its own header took 17 cycles, and a separate
       boundary header cost an idle cycle between patterns.
     - One header per pattern announces the loads and the run and is itself
       the capture cycle.
     - Tile bench assertion that a mask load takes 16 beats, and the
       workload's ``stim_accept_pct``.
   * - DR-8
     - major
     - Holding ``ahb_hreadyout`` low through a fabric reset broke AHB and let
       a transfer issued in reset finish with OKAY after it.
     - ``ahb_hreadyout`` stays high in reset apart from the first cycle of an
       ERROR, and every transfer presented in reset ends with ERROR.
     - Top bench run ``test=fab_reset``, with a transfer in every cycle of
       the reset and in the first cycle after it, alone and with the memory
       reset.
   * - DR-9
     - major
     - The outline was sized from the synthesized area, but the scan swap
       adds 0.073 um2 per flop and lifted utilization from 52% to about 56%.
     - The outline is sized from the area after the scan swap.
     - Floorplan check in CI (``scripts/check_floorplan.py``) on the placed
       database with the scan flops in.
   * - DR-10
     - major
     - In ``shift`` one clock drives both ports, but the ``fab_clk`` tree
       was about 250 ps shorter than the ``mem_clk`` tree.
     - The ``fab_clk`` tree is balanced to the ``mem_clk`` insertion.
     - Skew script across the hierarchy in both modes (``make skew``).
   * - DR-11
     - minor
     - A FIFO depth of 16 left about 1,300 flops unused.
     - The depth is derived from the credit loop (see *Response FIFO and
       credits*).
     - Top bench run ``test=backpressure``, which drops ``resp_ready`` at
       every pipeline phase and checks full rate with ``resp_ready`` high.
   * - DR-12
     - minor
     - The sizing rule could pick ``MAPPINGS`` = 9, which a log2 field
       cannot encode, and unused codes were undefined.
     - A field of ceil(log2(``MAPPINGS``)) bits, and every unused code
       selects mapping 0.
     - Tile bench run ``test=modes`` with an unused code, and the model's
       self-check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-13
     - major
     - R1 was clocked by the same shift strobe as T3. The cluster output
       register changes one edge after T3, so with strobes at edges 10, 11
       and 20 (a stream gap before the last) R1 took v0, v0 and v2 and never
       v1. Responses then depended on gaps and back-pressure.
     - R1, its valid and its first-unload marker are enabled by the strobe
       delayed one cycle while ``chain_ce`` and ``chain_se`` are both high.
       The extra cycle is counted in the credit loop.
     - Tile bench run ``test=gaps``, with a gap between the last two shifts
       of a run.
   * - DR-14
     - major
     - With ``fab_rst_n`` low, a NONSEQ write in cycle 1 has its data phase
       in cycle 2. With ``ahb_hreadyout`` held high, the block could answer
       only OKAY (the write is lost) or a one-cycle ERROR. A signature read
       waiting on the memory domain when the reset began completed without
       data.
     - A small responder without reset gives the two-cycle ERROR for new and
       waiting transfers. ``ahb_hreadyout`` is low only in the first cycle of
       that ERROR.
     - Top bench run ``test=fab_reset``.

Specification work
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - DR-15
     - major
     - A fabric reset returns ``CTRL`` to zero, but a handover that sends
       only on a write toggle sends nothing, so the memory domain kept
       ``MISR_EN`` high and the response stream stayed silent.
     - The fabric domain re-sends ``CTRL`` in a continuous loop, so the
       memory domain follows it after either reset.
     - Top bench run ``test=fab_reset`` with the MISR running.
   * - DR-16
     - minor
     - A signature read issued right after a ``CTRL`` write could snapshot
       the signature before the write took effect.
     - The snapshot waits until every earlier ``CTRL`` write has reached the
       tiles' MISRs.
     - Top bench run ``test=misr``.
   * - DR-17
     - major
     - The tiles leave reset two spine registers after the head. A beat
       accepted in the first cycle after the head left reset reached a tile
       still in reset and was lost.
     - ``stim_ready`` rises only once every stage behind it is out of
       reset.
     - Top bench run ``test=mem_reset``, with a beat in the first cycle
       after the reset ends.
