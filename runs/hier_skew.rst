Clock skew across the hierarchy, runs 1 to 4
============================================

``make skew`` loads the same flat session as ``make flat-timing`` and reads
the clock arrival at every register clock pin, the tiles' registers
included with their own trees. The arrival is taken midway between the
early and the late arrival of the active edge, and the skew of a clock is
the latest minus the earliest over all its registers. In func,
``mem_clk`` and ``fab_clk`` are measured apart. In shift, the one shift
clock reaches both clock ports, so the memory and fabric registers are
measured together. The limit is 100 ps in every mode and corner.

Inputs of this run
------------------

The same placed databases as the first flat timing run
(``build/scc_tile/6_cts.odb`` and ``build/hubli_scc/6_cts.odb``, wires
estimated from placement, the top's tree built against a stand-in tile
view).

Results
-------

=====  ======  ========  =========  ==========  ==========  ========
mode   corner  clock     registers  earliest    latest      skew
=====  ======  ========  =========  ==========  ==========  ========
func   SS      mem_clk   34,099     429.0 ps    578.8 ps    149.8 ps
func   SS      fab_clk   62         511.4 ps    513.8 ps    2.3 ps
func   FF      mem_clk   34,099     229.8 ps    350.9 ps    121.1 ps
func   FF      fab_clk   62         278.6 ps    280.6 ps    1.9 ps
shift  SS      scan_clk  34,161     429.0 ps    578.8 ps    149.8 ps
shift  FF      scan_clk  34,161     229.8 ps    350.9 ps    121.1 ps
=====  ======  ========  =========  ==========  ==========  ========

Each level's share at SS:

.. code-block:: text

   skew: func SS mem_clk top        4451 registers,  429.0 to  578.8 ps
   skew: func SS mem_clk u_tile1    3706 registers,  452.2 to  487.5 ps
   skew: func SS mem_clk u_tile0    3706 registers,  502.5 to  538.1 ps
   skew: func SS FAIL mem_clk skew 149.8 ps over 34099 registers, at most 100

Diagnosis
---------

The tiles' registers lie within 452 to 538 ps, an 86 ps spread of which
about 50 ps is between the inner and the outer columns. The limit is broken
by the top's own registers: the head's S1 copies (``tile_stim_data``)
arrive at 429 ps and the response registers (``resp_data``) at 579 ps. The
``fab_clk`` tree is balanced to ``mem_clk`` within the spread of the
``mem_clk`` registers, so the shift clock adds nothing beyond the
``mem_clk`` skew.

What follows
------------

The top's tree needs its head registers balanced to the same insertion as
the tiles' registers, and the outer and inner column taps equalized. Both
are work for the top's clock tree. Until then the skew stands as a miss.

Every session also failed its parasitics item, for the ``scan_out`` nets
described in the flat timing record. Routed databases and extracted
parasitics were not available and are not checked here.

The failing case, ``make skew-negative``, multiplies by 200,000 the
resistance of the last wire into one ``fab_clk`` register in the top's
SPEF. It was caught, with that register at 1,224.7 ps and a ``fab_clk``
skew of 713.5 ps.

Run 2: routed tile under the top's new tree
-------------------------------------------

Run 2 used the routed tile with its extracted SPEF and the top's clock tree
rebuilt against the tile's own Liberty views (placement-estimated wires),
as in run 2 of the flat timing record.

=====  ======  ========  ==========  ==========
mode   corner  clock     run 1       run 2
=====  ======  ========  ==========  ==========
func   SS      mem_clk   149.8 ps    94.1 ps
func   FF      mem_clk   121.1 ps    84.1 ps
func   SS      fab_clk   2.3 ps      5.2 ps
func   FF      fab_clk   1.9 ps      6.9 ps
shift  SS      scan_clk  149.8 ps    94.1 ps
shift  FF      scan_clk  121.1 ps    84.1 ps
=====  ======  ========  ==========  ==========

.. code-block:: text

   skew: func FF mem_clk top        4476 registers,  316.0 to  384.5 ps
   skew: func FF mem_clk u_tile1    3771 registers,  322.7 to  357.4 ps
   skew: func FF mem_clk u_tile6    3771 registers,  365.4 to  400.1 ps
   skew: func FF ok mem_clk skew 84.1 ps over 34644 registers, at most 100

Every clock was within 100 ps in run 2. The sessions still failed, only for
the 73 partly annotated ``scan_out`` drivers of the top. The margin is
small at SS (5.9 ps), and the extracted top wires may use it up.

Run 3: top after global route
-----------------------------

Run 3 took the top after global route and its repair, with the tile's
latest routed database and extracted SPEF. The parasitics were complete,
and ``mem_clk`` broke the limit again at SS:

=====  ======  ========  ==========  ==========  ==========
mode   corner  clock     run 1       run 2       run 3
=====  ======  ========  ==========  ==========  ==========
func   SS      mem_clk   149.8 ps    94.1 ps     120.0 ps
func   FF      mem_clk   121.1 ps    84.1 ps     95.4 ps
func   SS      fab_clk   2.3 ps      5.2 ps      29.7 ps
func   FF      fab_clk   1.9 ps      6.9 ps      22.1 ps
shift  SS      scan_clk  149.8 ps    94.1 ps     120.0 ps
shift  FF      scan_clk  121.1 ps    84.1 ps     95.4 ps
=====  ======  ========  ==========  ==========  ==========

.. code-block:: text

   skew: func SS mem_clk u_tile1    3771 registers,  633.3 to  695.6 ps
   skew: func SS mem_clk top        4476 registers,  651.4 to  747.1 ps
   skew: func SS mem_clk u_tile0    3771 registers,  691.1 to  753.3 ps

Tile 1 now arrives 58 ps before tile 0 at SS, and each tile's own tree
spreads its registers over 62 ps, so the columns must agree within about
38 ps for the limit to hold.

Run 4: routed top of run top-16 after its ECO
---------------------------------------------

``make skew`` on the routed tile and the routed top of run top-16, with
the SPEFs of their sign-off runs (commit 81e7c73), fails on ``mem_clk`` in
func and on the shift clock:

.. code-block:: text

   skew: func SS FAIL mem_clk skew 327.0 ps over 34780 registers, at most 100 (earliest u_stim_split.spine_data_inverted[253]$_DFF_P_/CLK 434.1, latest scan_pipe_scan_out_14/CLK 761.1)
   skew: func FF FAIL mem_clk skew 199.6 ps over 34780 registers, at most 100 (earliest u_stim_split.spine_data_inverted[253]$_DFF_P_/CLK 252.3, latest scan_pipe_scan_out_14/CLK 451.9)
   skew: func SS ok fab_clk skew 7.5 ps over 62 registers
   skew: shift SS FAIL scan_clk skew 327.0 ps over 34842 registers, at most 100 (same two registers)
   skew: shift FF FAIL scan_clk skew 199.6 ps over 34842 registers, at most 100 (same two registers)

The latest register is the same scan-out pipeline flop that sets the port
skew in the top's sign-off (181.7 ps against the mean), so one late branch
at the south end of the west edge, and the early S2 flops of the spine,
set the spread. Its cause was not traced in this session.

Run 5: routed top of run top-17 and tile run 19
-----------------------------------------------

``make skew HIER_TOP_DB=build/hubli_scc17/final.odb`` with the sign-off
SPEFs of both levels:

.. code-block:: text

   skew: func SS FAIL mem_clk skew 115.3 ps over 34780 registers, at most 100 (earliest u_tile6/u_mode_regs.group[3].code[1]$_DFF_P_/CLK 646.1, latest u_tile1/mask[431]$_SDFF_PN0_/CLK 761.3)
   skew: func FF ok mem_clk skew 76.7 ps over 34780 registers, at most 100 (earliest u_stim_split.spine_data_inverted[118]$_DFF_P_/CLK 367.7, latest u_tile1/mask[431]$_SDFF_PN0_/CLK 444.5)
   skew: func FF ok fab_clk skew 3.7 ps over 62 registers, at most 100
   skew: shift SS FAIL scan_clk skew 115.3 ps over 34842 registers (same two registers)
   skew: shift FF ok scan_clk skew 76.7 ps over 34842 registers (same two registers)

==========  ========  ========
corner      run 4     run 5
==========  ========  ========
SS          327.0 ps  115.3 ps
FF          199.6 ps  76.7 ps
==========  ========  ========

The top's tree now balances every register group to one target (document
Top floorplan, section Clock trees), so the late scan-out leaf and the
early S2 flops of run 4 are gone. The spread left at SS runs from tile 6
(an eastern tile, early on the routed clock wires) to tile 1 (a western
tile, late), which is the same offset that the chain inputs see in flat
timing. The tile's own spread, about 62 ps, was not tightened.


Run 6: routed top of run top-20 and tile run 20
-----------------------------------------------

``make skew`` with the inputs of flat timing run 6:

.. code-block:: text

   skew: func SS ok mem_clk skew 85.5 ps over 34780 registers, at most 100 (earliest u_tile5/u_mode_regs.group[3].code[1]$_DFF_P_/CLK 647.8, latest u_tile0/u_xmask.group[27].shadow[0]$_SDFF_PN0_/CLK 733.3)
   skew: func FF ok mem_clk skew 64.2 ps over 34780 registers, at most 100 (earliest u_resp_merge.fifo_word_inverted[92]$_DFF_P_/CLK 367.9, latest u_resp_merge.column_data[243]$_DFF_P_/CLK 432.0)
   skew: func SS ok fab_clk skew 2.8 ps over 62 registers, at most 100
   skew: shift SS ok scan_clk skew 85.5 ps over 34842 registers, at most 100
   skew: PASS in every mode and corner

==========  ========  ========  ========
corner      run 4     run 5     run 6
==========  ========  ========  ========
SS          327.0 ps  115.3 ps  85.5 ps
FF          199.6 ps  76.7 ps   64.2 ps
==========  ========  ========  ========

The balance on the routed estimate (``runs/top_19_routed_balance.rst``)
brought the tiles within a few ps of each other, so what is left at SS is
mostly the tile's own spread of about 62 ps.

Run 7: routed top of run top-21 and tile run 20
-----------------------------------------------

``make skew HIER_TILE_DB=build/scc_tile20/final.odb
HIER_TILE_FLOORPLAN=build/scc_tile20/3_floorplan.odb
HIER_TOP_DB=build/hubli_scc21/final.odb HIER_SIGNOFF_OUT=build/signoff21
HIER_BUILD=build/hier21``, on the sign-off netlists and SPEFs of top
sign-off 21 and tile sign-off 20 (7 min 53 s):

.. code-block:: text

   skew: func SS ok mem_clk skew 76.4 ps over 34780 registers, at most 100 (earliest u_tile7/u_mode_regs.group[3].code[1]$_DFF_P_/CLK 644.6, latest u_resp_merge.fifo_word_inverted[2493]$_DFF_P_/CLK 721.0)
   skew: func FF ok mem_clk skew 55.6 ps over 34780 registers, at most 100 (earliest u_tile1/u_mode_regs.group[3].code[1]$_DFF_P_/CLK 369.3, latest sig_data[8]$_DFFE_PP_/CLK 424.9)
   skew: func SS ok fab_clk skew 2.8 ps over 62 registers, at most 100
   skew: shift SS ok scan_clk skew 76.4 ps over 34842 registers, at most 100
   skew: PASS in every mode and corner

==========  ========  ========  ========  ========
corner      run 4     run 5     run 6     run 7
==========  ========  ========  ========  ========
SS          327.0 ps  115.3 ps  85.5 ps   76.4 ps
FF          199.6 ps  76.7 ps   64.2 ps   55.6 ps
==========  ========  ========  ========  ========

At SS the eight tiles' registers span 644.6 to 719.8 ps and the top's own
670.7 to 721.0 ps, so the tiles lie within 6.4 ps of each other and the
skew is the tile's own spread of about 69 ps with the top's latest
register just after it.

Run 8: top run 22 with tile run 20
----------------------------------

``make skew`` with the arguments of flat timing run 8:

.. code-block:: text

   skew: func SS FAIL mem_clk skew 120.7 ps over 34787 registers, at most 100 (earliest u_stim_split.spine_data_inverted[238]$_DFF_P_/CLK 667.6, latest u_tile0/u_xmask.group[27].shadow[0]$_SDFF_PN0_/CLK 788.3)
   skew: func SS FAIL fab_clk skew 118.7 ps over 62 registers, at most 100 (earliest u_cdc.sig_request$_SDFFE_PP0P_/CLK 745.3, latest u_cdc.sig_send_index[0]$_DFFE_PP_/CLK 864.0)
   skew: func FF ok mem_clk skew 82.0 ps over 34787 registers, at most 100
   skew: func FF ok fab_clk skew 65.1 ps over 62 registers, at most 100
   skew: shift SS FAIL scan_clk skew 196.4 ps over 34849 registers, at most 100
   skew: shift FF FAIL scan_clk skew 111.7 ps over 34849 registers, at most 100
   skew: FAIL in func/SS shift/SS shift/FF

Run 22's balance target rose round by round to 698.5 ps at SS at the tree
stage and its top mean to 779.8 ps on the routed estimate (run 21: 662.2
and 721.6 ps). The tiles' registers now come 14 to 34 ps after the top's
mean at SS, the S2 spine flops earliest, and ``fab_clk``'s 62 registers
spread 118.7 ps among themselves, which the shift clock, on both ports,
adds to the spread of ``mem_clk``. The ``fab_clk`` spread comes from the
placement: the placer put four ``fab_clk`` registers, ``u_cdc.sig_send_index[0..2]`` and ``u_cdc.u_sig_ack_sync.stage1``, in the spine at x = 151 to 215 um (run 21: all 62 ``fab_clk`` registers within x = 40 um, in the head). The tree reaches them over about 200 um, with
an average sink wire of 302.6 um against 34.2 um in run 21, and the
balance put delay buffers in the spine beside them.

Run 9 on top run 23 reads the same placement: 122.5 ps at SS for
``mem_clk``, 120.4 ps within ``fab_clk``, 197.1 ps for the shift clock at
SS, 83.2 ps and 66.0 ps at FF in func (FAIL). Run 24 keeps the ``fab_clk``
registers in the head (``runs/top_24_fab_head.rst``).
