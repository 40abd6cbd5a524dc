Hubli-SCC interface
===================

Hubli-SCC is seen from outside through three interfaces on the memory clock
(the stimulus stream, the response stream and the eight chain interfaces), an
AHB-Lite subordinate on the fabric clock, and the scan ports. This document
gives everything that is visible at those ports and registers. Cycle numbers
count rising edges of the named clock. A value "in cycle n" is the value
between edge n-1 and edge n, so a register loaded at edge n shows its new
value in cycle n+1.

The tile ``scc_tile`` has its own ports, listed further below, because it is
hardened and tested on its own.

Parameters
----------

=============  =======  ==================================================
name           value    meaning
=============  =======  ==================================================
``MAPPINGS``   10       channel mappings per group of 16 chains (4 to 16)
``MODE_BITS``  4        ceil(log2(``MAPPINGS``)), bits of one group's code
=============  =======  ==================================================

``MAPPINGS`` was set from the trial synthesis (see the specification), so
codes 10 to 15 are unused. Every figure below that depends on it is written
in terms of ``MODE_BITS``.

Top ports (``hubli_scc``)
-------------------------

K runs from 0 to 7. Every port is registered at the top level, except
``resp_ready``, which also drives the hold of the head output register.

======================  =====  ======  ======================================
port                    dir    clock   function
======================  =====  ======  ======================================
``mem_clk``             in             memory clock, 1.0 GHz
``fab_clk``             in             fabric clock, 500 MHz, asynchronous
``mem_rst_n``           in     async   memory domain reset, active low
``fab_rst_n``           in     async   fabric domain reset, active low
``stim_valid``          in     mem     stimulus beat present
``stim_ready``          out    mem     stimulus beat taken
``stim_data[255:0]``    in     mem     stimulus beat, tile K takes [32K+31:32K]
``resp_valid``          out    mem     response beat present
``resp_ready``          in     mem     response beat taken
``resp_data[255:0]``    out    mem     response beat, tile K drives [32K+31:32K]
``chain_si_K[511:0]``   out    mem     scan-in bits of cluster K
``chain_so_K[511:0]``   in     mem     scan-out bits of cluster K
``chain_ce_K``          out    mem     chain clock enable of cluster K
``chain_se_K``          out    mem     chain scan enable of cluster K
``ahb_hsel``            in     fab     AHB select
``ahb_haddr[11:0]``     in     fab     AHB address
``ahb_htrans[1:0]``     in     fab     AHB transfer type
``ahb_hwrite``          in     fab     AHB write
``ahb_hsize[2:0]``      in     fab     AHB size
``ahb_hburst[2:0]``     in     fab     AHB burst (not used)
``ahb_hprot[3:0]``      in     fab     AHB protection (not used)
``ahb_hwdata[31:0]``    in     fab     AHB write data
``ahb_hready``          in     fab     AHB ready in
``ahb_hrdata[31:0]``    out    fab     AHB read data
``ahb_hreadyout``       out    fab     AHB ready out
``ahb_hresp``           out    fab     AHB response, 1 is ERROR
``scan_en``             in     scan    scan shift enable, 0 in functional use
``scan_in[72:0]``       in     scan    scan chain inputs
``scan_out[72:0]``      out    scan    scan chain outputs
======================  =====  ======  ======================================

Scan chain numbers: chains 8K to 8K+7 are the chains of tile K, chains 64 to
71 are the top's own memory clock chains, and chain 72 is the top's fabric
clock chain. The scan ports are connected by the scan stitching step of the
flow. In the RTL, ``scan_out`` is driven to zero and ``scan_in`` is unread.

Tile ports (``scc_tile``)
-------------------------

====================  =====  ===========================================
port                  dir    function
====================  =====  ===========================================
``clk``               in     memory clock (``mem_clk`` at the top)
``rst_n``             in     synchronous reset, active low
``stim_valid``        in     stream word present
``stim_data[31:0]``   in     stream word
``resp_valid``        out    response word present
``resp_data[31:0]``   out    response word
``chain_si[511:0]``   out    scan-in bits, one per chain
``chain_so[511:0]``   in     scan-out bits, one per chain
``chain_ce``          out    chain clock enable
``chain_se``          out    chain scan enable
``cfg_misr_en``       in     MISR takes the responses in place of ``resp_*``
``cfg_misr_clear``    in     MISR clear, one-cycle pulse
``sig_misr[31:0]``    out    MISR signature
``scan_en``           in     scan shift enable
``scan_in[7:0]``      in     scan chain inputs
``scan_out[7:0]``     out    scan chain outputs
====================  =====  ===========================================

The tile has no ready signal in either direction. It takes a word in every
cycle in which ``stim_valid`` is high and never stalls. The top's credit
control ensures that its responses always have room.

The stream
----------

Each tile's 32-bit slice of the stimulus stream is a sequence of packets. A
word counts only in a cycle in which it is accepted (``stim_valid`` high, and
at the top also ``stim_ready`` high). Cycles without a word change nothing in
the packet decoder, and the chain side sees ``chain_ce`` low for them. All
eight slices of a beat must carry the same word type (header, mask, mode or
shift) and the same shift count, so the tiles run in lock step. Data bits may
differ between tiles.

A packet is one header word followed by its load words and its shift run:

===========  =========================================================
bits         header field
===========  =========================================================
[15:0]       shift count N, 0 to 65,535
[16]         mask load: 16 mask words follow the header
[17]         mode load: ``MODE_BITS`` mode words follow the mask words
[31:18]      reserved, ignored
===========  =========================================================

The words after the header are, in order: the 16 mask words when bit 16 is
set, the ``MODE_BITS`` mode words when bit 17 is set, and then N shift words.
The word after the last shift word is the next packet's header. A packet with
N = 0 and no loads is a header alone. The first accepted word after reset is
a header.

Mask word i (0 to 15) holds the mask bits of chains 32i to 32i+31, bit b for
chain 32i+b. A mask bit of 1 blocks the chain, which then contributes zero to
the compactor. Mode word k (0 to ``MODE_BITS`` - 1) holds bit k of every
group's mapping code, bit g for group g. Group g holds chains 16g to 16g+15.

Each shift word carries one bit for each of the 32 channels, bit c for
channel c.

Loads and when they apply
~~~~~~~~~~~~~~~~~~~~~~~~~

The shift run of packet p uses:

* for its scan-in bits, the mapping codes of the latest mode load in packets
  0 to p;
* for the scan-out bits that it unloads, the mask of the latest mask load in
  packets 0 to p.

Both are all zeros (mapping 0, every chain open) after reset. The loads are
double buffered inside the tile, so a load never affects a run that belongs
to an earlier packet, however short that run is and whatever gaps the stream
has. A packet whose run is empty passes its loads on to the next packet that
has a run.

Broadcast network
~~~~~~~~~~~~~~~~~

Chain i = 16g + j (group g, 0 to 31, position j, 0 to 15) under mapping
code m of its group takes the XOR of three channels:

.. code-block:: text

   a = (j + 3g + 5m) mod 32
   b = (a + m + 1) mod 32
   c = (a + 2m + 3) mod 32
   chain_si[i] = ch[a] ^ ch[b] ^ ch[c]

A code of ``MAPPINGS`` or more selects mapping 0. For every m from 0 to 15
the three channels are distinct, and the 16 chains of a group get 16
different triplets.

Chain-side timing
~~~~~~~~~~~~~~~~~

For a word accepted by the tile in cycle c:

================  ================  =============  ==============
word              ``chain_ce``      ``chain_se``   ``chain_si``
================  ================  =============  ==============
header            1 in cycle c+3    0              holds
mask or mode      0 in cycle c+3    holds          holds
shift             1 in cycle c+3    1              new in c+3
================  ================  =============  ==============

``chain_ce`` is 0 in cycle c+3 when no word was accepted in cycle c.
``chain_si`` and ``chain_se`` hold their last value whenever they are not
updated, and ``chain_se`` is updated only by header and shift words. After
reset, ``chain_ce``, ``chain_se`` and ``chain_si`` are 0.

The cluster side is fixed by the pattern format. Each chain has one input
register, its L scan cells and one output register. At every rising edge at
which ``chain_ce`` is high, the input and output registers load (the input
register from ``chain_si``, the output register from the last scan cell), and
the scan cells shift when ``chain_se`` is high and capture when it is low.
``chain_so`` is the output register. A run must therefore be at least L+1
shifts long to load every cell. The cluster's capture function is not part of
this design.

The tile samples ``chain_so`` exactly once for each shift, in cycle c+4 for
the shift word accepted in cycle c, because the cluster's output register
changes at the end of cycle c+3. The first sample of a run (scan-out bit 0) is
therefore the last scan cell's captured value, and bit j is cell L-1-j.

Responses
~~~~~~~~~

For each ``chain_so`` sample the compactor forms one 32-bit response word.
Chain i = 16g + j feeds the three outputs ``(g + q) mod 32`` for q in Q(j):

======  ===========  ======  ===========  ======  ===========  ======  ===========
j       Q(j)         j       Q(j)         j       Q(j)         j       Q(j)
======  ===========  ======  ===========  ======  ===========  ======  ===========
0       0, 1, 2      4       1, 2, 7      8       1, 3, 7      12      0, 4, 5
1       1, 2, 4      5       3, 5, 6      9       1, 4, 5      13      0, 4, 6
2       2, 3, 6      6       3, 5, 7      10      1, 4, 6      14      0, 5, 6
3       2, 3, 7      7       2, 4, 7      11      0, 3, 6      15      0, 5, 7
======  ===========  ======  ===========  ======  ===========  ======  ===========

Output o is the XOR of ``chain_so[i] & ~mask[i]`` over every chain i that
feeds it. Each output has 48 inputs, every q is used by six positions, and
no two chains share all three outputs.

The response word of the shift accepted in cycle c leaves the tile in cycle
c+8 on ``resp_data`` with ``resp_valid`` high, unless the MISR takes it.
``resp_valid`` is low in every other cycle, and ``resp_data`` then holds its
last value. At the top, the same word leaves on ``resp_data`` six cycles
after the top's ``chain_so`` sample (see Latency).

MISR
~~~~

``cfg_misr_en`` and ``cfg_misr_clear`` are registered on entry to the tile.
A response word that would leave the tile in cycle r goes into the MISR
instead when ``cfg_misr_en`` was high in cycle r-2, and ``resp_valid`` stays
low in cycle r. Taking word w at edge r-1, the MISR does:

.. code-block:: text

   sig = {sig[30:0], 1'b0} ^ (sig[31] ? 32'h0040_0007 : 32'h0) ^ w

which is the polynomial x^32 + x^22 + x^2 + x + 1. ``cfg_misr_clear`` high in
cycle r-2 sets the signature to zero at edge r-1 and takes precedence over a
word. ``sig_misr`` is the signature register and holds while no word arrives.
Reset clears it.

Latency
~~~~~~~

At the top, the path from ``stim_data`` to ``chain_si_K`` is five cycles: a
shift beat accepted in cycle c appears on ``chain_si_K`` in cycle c+5 (one
head register, one spine register and the tile's three). The path from
``chain_so_K`` to ``resp_data`` is six cycles: the value sampled in cycle d
appears in cycle d+6 when ``resp_ready`` has been high. Both are the same for
all eight tiles. In the tile alone the two figures are three and four.

Flow control at the top
-----------------------

``stim_ready`` and ``resp_valid`` come from flops. A beat is accepted in a
cycle with ``stim_valid`` and ``stim_ready`` both high. ``resp_data`` is
taken in a cycle with ``resp_valid`` and ``resp_ready`` both high, and a
beat that is not taken stays on the port. Responses leave in the order of
their shifts and none is lost or repeated.

The head counts a credit for every beat that could still produce a response
and lowers ``stim_ready`` when the response FIFO could not hold all of them.
With ``resp_ready`` high in every cycle, ``stim_ready`` stays high after
reset, so the codec takes a beat in every cycle. The FIFO depth is derived in
the specification.

Resets
------

``mem_rst_n`` and ``fab_rst_n`` are asynchronous inputs and act through a
two-flop synchronizer each. Every register that they reset is reset
synchronously.

Tile reset
~~~~~~~~~~

The tile's ``rst_n`` is synchronous and acts at the first edge at which it is
low, so one cycle is enough. A word presented while ``rst_n`` is low is not
taken. After reset the tile expects a header, ``chain_ce``, ``chain_se``,
``chain_si``, ``resp_valid`` and ``sig_misr`` are 0, and every mask bit and
mapping code is 0. ``resp_data`` is not reset and is unknown until the first
response word. Words taken before the reset are dropped: no ``chain_ce``
pulse or response word follows from them.

Memory reset alone
~~~~~~~~~~~~~~~~~~

* ``stim_ready`` and ``resp_valid`` are low from the third ``mem_clk`` edge
  after ``mem_rst_n`` falls until the codec is ready again, and beats in
  flight are discarded. No beat is accepted while any stage behind
  ``stim_ready`` is still in reset.
* Every tile returns to "header expected", with masks and mapping codes at
  zero, its MISR cleared, and ``chain_ce``, ``chain_se`` and ``chain_si`` at
  zero.
* The fabric domain keeps its registers. ``STATUS.MEM_RESET`` reads 1, and a
  signature read ends with ERROR. The reset clears the memory domain's
  ``MISR_EN``, so responses leave on ``resp_data`` until it has taken
  ``CTRL.MISR_EN`` from the fabric domain again. ``CTRL_PENDING`` reads 1
  from the cycle after ``MEM_RESET`` first reads 1 until then.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* ``CTRL`` returns to zero, and that value reaches the memory domain as a
  normal handover, so a running MISR stops. Signatures are kept.
* The streams go on.
* AHB transfers are answered as given below.

Minimum lengths
~~~~~~~~~~~~~~~

``mem_rst_n`` must stay low for at least 4 ``mem_clk`` cycles (4 ns, which
is 2 ``fab_clk`` cycles). ``fab_rst_n`` must stay low for at least 2
``fab_clk`` cycles, with no condition on ``mem_clk``. *Hubli-SCC top
derivations* derives both.

AHB-Lite registers
------------------

The subordinate answers every transfer that has ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` high. IDLE and BUSY transfers get a zero-wait OKAY.
``ahb_hburst`` and ``ahb_hprot`` are not used.

==========  ========  ======  ============================================
address     name      access  content
==========  ========  ======  ============================================
0x000       ID        RO      {16'h5343, 8'd MAPPINGS, 8'h01}
0x004       CTRL      RW      [0] MISR_EN, [1] MISR_CLEAR (write 1, reads 0)
0x008       STATUS    RO      [0] MEM_RESET, [1] CTRL_PENDING
0x040+4K    SIG_K     RO      signature of tile K, K = 0 to 7
==========  ========  ======  ============================================

Other bits read 0. A write to a read-only register or to an unmapped
address is ignored and ends with OKAY, and a read of an unmapped address
returns 0 with OKAY. A word transfer must be word aligned, as AHB requires,
and ``ahb_haddr[1:0]`` is not decoded. A transfer with ``ahb_hsize`` other than 3'b010 (word)
ends with ERROR and changes nothing.

Write to ``CTRL``
  ``CTRL`` changes at the end of the data phase. The value, including a
  ``MISR_CLEAR`` pulse, then passes to the memory domain, and
  ``STATUS.CTRL_PENDING`` reads 1 until it is in effect there. The fabric
  domain sends ``CTRL`` again after either reset, so the memory domain
  follows it, and ``CTRL_PENDING`` reads 1 until that handover is done.
  Writes that follow each other faster than one handover round are merged.
  The memory domain takes the values in order but may skip a value that was
  overwritten before its round started. A ``MISR_CLEAR`` is never lost, and
  two clears in one round act as one. A fabric reset drops a clear that has
  not been sent yet. A memory reset may drop a clear that meets it, since
  the reset clears the MISR itself. Without a reset, ``CTRL_PENDING`` reads
  0 at most 11 ``fab_clk`` cycles after the data phase of a ``CTRL`` write.

Read of ``SIG_K``
  The data phase is extended by wait states while the signature is fetched
  from the memory domain. A read that finds ``CTRL_PENDING`` at 0 has at
  most 7 wait states, and otherwise waits until it reads 0. The value is a
  snapshot taken after every earlier ``CTRL`` write has reached the tiles'
  MISRs, so a ``MISR_CLEAR`` written before the read has acted. When the fabric domain sees the memory domain
  in reset at the address phase or during the wait states, or the snapshot
  was taken in reset, the read ends with ERROR. The fabric domain sees a
  memory reset two or three ``fab_clk`` cycles late, so a snapshot taken
  just before the reset ends with OKAY and the value from before it.

ERROR is the usual two-cycle response: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high.

Transfers during a fabric reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric domain is in reset in cycle t of ``fab_clk`` when ``fab_rst_n``
was low in cycle t-2. A transfer whose address phase is in such a cycle
changes nothing and ends with a two-cycle ERROR. A transfer in wait states
when the fabric domain enters reset ends with a two-cycle ERROR in the same
way. Outside these two-cycle responses ``ahb_hreadyout`` is high throughout
the reset. The first address phase in a cycle that is not in reset is served
normally. A ``CTRL`` write whose address phase comes just before the reset
and whose data phase falls in its first cycle ends with OKAY, and the reset
leaves ``CTRL`` at zero. The responder's flops have no reset, so from a
random power-up state one ERROR may appear in the first two cycles of the
first reset, before the reset has acted. The responder that gives these answers is not itself reset, so it
can finish a response that spans the edge of the reset.
