Hand-off views, run 3
=====================

Run 3 made the views of top run 21 (``build/hubli_scc21``), whose head pack
keeps each FIFO bit's flops together (``runs/top_21_head_bits.rst``), with
the tile of tile run 20 (``build/scc_tile20``). Top run 21 is built on
tile run 20's views with the flow of commit 4bfac10 and the ECO of commit
4242b92. Its detailed route and its ECO reroute both ended with no router
marker, where run 20 ended with 438 and 345 (``8_route.log`` and
``8_2_eco.log``)::

   [INFO DRT-0199]   Number of violations = 0.

It is not signed off, and its sign-off and hierarchy run 7 had not
finished when these views were made.

The tile part was copied from views run 2, not made again. Tile run 20 is
unchanged, and the 13 tile files in ``build/views20`` were made from the
same database with the same scripts and SDCs, so a rebuild would have
repeated about 4.5 min of sessions for the same files. The tile folder and
the stamps were copied with their file times, and then ``make views`` ran::

   mkdir -p build/views21 && cp -a build/views20/scc_tile build/views20/stamps build/views21/
   make views TILE_BUILD=build/scc_tile20 TOP_BUILD=build/hubli_scc21 VIEWS_OUT=build/views21 > build/views21.log 2>&1

``mk/views.mk`` keeps the stamps in ``VIEWS_OUT/stamps/``, one sha256 sum
for each database and layout under its own path. Before the run, the two
tile stamps matched ``sha256sum`` of tile run 20's ``final.odb`` and
``final.gds``, and every script, SDC and flow file that the tile's rules
depend on was older than the tile's files (the newest,
``flow/scc_tile/config.tcl``, dates from 10:00 and the tile's files from
10:53). Make
therefore kept the stamps' times and rebuilt nothing of the tile. The copy
also brought top run 20's stamps, which no rule of this run reads.

The run used ``mk/views.mk``, the ``scripts/views_*.tcl`` sessions and the
SDCs as committed at 4242b92, which are unchanged since a1ebf2b, on two
threads. It ended without error in 6 min 15.5 s, which is the top's 13
sessions with the four stamp checks (run 2: 6 min 1 s). Place-and-route
and sign-off jobs of other builds ran on the machine at the same time.

Files
-----

=========================  ==============  ==============  ==========================
file                       tile (MB)       top (MB)        top's session
=========================  ==============  ==============  ==========================
``LEVEL.gds``              32.5            81.3            copy
``LEVEL.lef``              0.18            1.42            abstract, 4 s
``LEVEL.v``                2.69            2.95            extraction, 19 s
``LEVEL_SS.spef``,         40.1 each       52.8 each
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_SS.lib``           0.95            7.49            38 s
``LEVEL_TT.lib``           0.95            7.47            43 s
``LEVEL_FF.lib``           0.95            7.46            36 s
``LEVEL_func.sdc``         0.46            4.09            54 s
``LEVEL_shift.sdc``        0.48            4.12            50 s
``reports/LEVEL_MODE_``    6 files         6 files         18 to 26 s
``CORNER.tsv``
=========================  ==============  ==============  ==========================

The session times are the gaps between the logs' file times. With their
logs the two folders take 160 MB and 275 MB. The tile's files are
byte-identical to those of run 2, and its Liberty views to those of
``build/tile20_views``, which top run 21 was built on. The top's abstract
is byte-identical to run 2's. No top log holds a warning other than
ORD-2056, for the SLVT cells that have no LEF master.

Sessions
--------

.. code-block:: text

   views: scc_tile views of build/scc_tile20 in build/views21/scc_tile
   abstract: build/views21/hubli_scc/hubli_scc.lef, 528.120 x 140.940 um
   abstract: open strips on M3 south, M3 north, M4 west, M5 south, M5 north, M6 west, 75 supply pads open on M9
   views: hubli_scc func SDC in build/views21/hubli_scc/hubli_scc_func.sdc, port delays from ahb_hrdata[14]$_SDFFCE_PP0P_/CLK, u_resp_merge.fifo_word_inverted[1137]$_DFF_P_/CLK
   views: hubli_scc shift SDC in build/views21/hubli_scc/hubli_scc_shift.sdc, port delays from u_stim_split.spine_data_inverted[208]$_DFF_P_/CLK
   views: func SS mem_clk  mem_clk  registers  4612  670.7  702.8  721.0  scan_pipe_scan_out_14/CLK  u_resp_merge.fifo_word_inverted[2493]$_DFF_P_/CLK
   views: func SS mem_clk  mem_clk  u_tile0/clk  1  473.9  508.6  543.3
   views: func SS mem_clk  mem_clk  u_tile7/clk  1  467.6  501.8  536.0
   views: func SS fab_clk  fab_clk  registers  62  712.1  713.5  714.9  sig_index[1]$_DFFE_PP_/CLK  u_reset_sync.u_fab_sync.stage1$_DFF_P_/CLK

Clock arrival
-------------

As in run 2, each report gives the arrival midway between the early and
the late arrival with the 5% derates, with the SDC's BUFx2 driver on each
clock port. Earliest, mean and latest arrival in ps, from the ``func``
reports:

=====================================  =======================  =======================  =======================
clock and registers                    SS                       TT                       FF
=====================================  =======================  =======================  =======================
tile ``clk``, 3,771 registers          179.4 / 224.5 / 248.2    126.3 / 156.7 / 172.4    96.5 / 118.6 / 130.0
top ``mem_clk``, 4,612 own registers   670.7 / 702.8 / 721.0    486.7 / 509.1 / 527.0    382.2 / 399.3 / 424.9
top ``mem_clk``, 8 tile ``clk`` pins   501.8 to 508.6           365.6 to 371.9           287.5 to 296.1
top ``fab_clk``, 62 registers          712.1 / 713.5 / 714.9    504.8 / 506.1 / 507.3    387.2 / 388.4 / 389.6
=====================================  =======================  =======================  =======================

The tile row is that of run 2, whose reports were copied. For the tile
``clk`` pins the table gives the lowest and the highest midway arrival of
the eight. The earliest ``mem_clk`` register of the top is the output
pipeline flop ``scan_pipe_scan_out_14`` at SS and
``u_resp_merge.column_data[134]`` at TT and FF, and the latest
``u_resp_merge.fifo_word_inverted[2493]`` at SS and ``sig_data[8]`` at TT
and FF. The ``shift`` reports give the tile pins the same figures and
count the ``fab_clk`` registers with the ``mem_clk`` ones, 4,674 registers
at 670.7 / 703.0 / 721.0 ps at SS, 486.7 / 509.1 / 527.0 ps at TT and
382.2 / 399.1 / 424.9 ps at FF.

What differs from run 2
-----------------------

================================================  ============================  ============================
item                                              run 2 (tile 20, top 20)       run 3 (tile 20, top 21)
================================================  ============================  ============================
tile views                                        made from tile run 20         copied from run 2
top ``mem_clk`` registers at SS, ps               653.7 / 704.4 / 723.0         670.7 / 702.8 / 721.0
top ``mem_clk`` registers at FF, ps               367.9 / 398.0 / 432.0         382.2 / 399.3 / 424.9
tile ``clk`` pins, midway at SS, ps               504.9 to 523.3                501.8 to 508.6
tile ``clk`` pins, midway at FF, ps               294.1 to 302.7                287.5 to 296.1
``fab_clk`` mean against ``mem_clk``, SS and FF   +12.8 and -7.1 ps             +10.7 and -10.9 ps
SS view, ``mem_clk`` clock tree path, ps          467.0 to 497.9                462.3 to 704.4
TT view, ``mem_clk`` clock tree path, ps          440.5 to 520.1                340.4 to 517.9
FF view, ``mem_clk`` clock tree path, ps          347.0 to 427.4                270.1 to 420.6
``func`` SDC reference register, ``mem_clk``      ``resp_data_inverted[133]``   ``fifo_word_inverted[1137]``
top GDS and SPEF                                  84.2 MB and 57.8 MB           81.3 MB and 52.8 MB
================================================  ============================  ============================

The register rows give the earliest, mean and latest arrival. The spread
of the top's own ``mem_clk`` registers at SS is 50.3 ps, down from
69.3 ps, and the eight tile pins lie within 6.8 ps of each other at SS,
down from 18.4 ps. The pins, the bump pads and the abstract are those of
run 20.

The top's Liberty views
-----------------------

The check of run 2 was repeated at every corner. A read-only session, set
up as that corner's Liberty session (the kit and the tile's view at that
corner, the SPEF, the ``func`` SDC with ``::writing_views`` set) and then
cleared of its derates with ``unset_timing_derate``, read the early and
late arrival at the eight tile ``clk`` pins and at the top's own
registers, in ps:

======  ========================  ==========================  ========================  ========================
corner  view, ``mem_clk``         earliest tile ``clk`` pin,  top's own ``mem_clk``     view and own registers,
                                  early                       registers, early to late  ``fab_clk``
======  ========================  ==========================  ========================  ========================
SS      462.30 to 704.36          462.30 (``u_tile7``)        615.87 to 704.36          689.95 to 721.95
TT      340.41 to 517.90          340.41 (``u_tile1``)        453.26 to 517.90          490.63 to 512.07
FF      270.13 to 420.64          270.13 (``u_tile1``)        359.05 to 420.64          377.13 to 392.91
======  ========================  ==========================  ========================  ========================

The SS view no longer gives ``mem_clk`` the span of the tile clock pins,
which was the fault of run 2. Its upper end is now the top's latest
register (``fifo_word_inverted[2493]``) to 0.01 ps. Its lower end is still
the earliest tile ``clk`` pin, without the tile's own insertion, and the
TT and FF views now take their lower ends in the same way, where in run 2
they gave the top's own registers. Each view's lower end therefore lies 89
to 154 ps below the top's earliest register, and further still below the
tiles' registers. The three ``fab_clk`` ranges match the 62 ``fab_clk``
registers to 0.01 ps. The cause inside the timer was not traced. Until it
is, the top's insertion at every corner must be taken from the
``reports/`` files, and *Integration notes* says so.

In the same sessions ``report_clock_latency`` named ``u_tile0/clk`` as the
earliest ``mem_clk`` sink at every corner (468.95 ps at SS), although
``u_tile7/clk`` at SS and ``u_tile1/clk`` at TT and FF arrive earlier, so
it is no guide to these ranges. The same session at SS on top run 20 with
the views of run 2 reads ``u_tile7/clk`` at 467.01 ps, the lower end of
run 2's SS view, and ``u_tile5/clk`` at 467.10 ps.

Not checked
-----------

The top's abstract was read back in OpenROAD with the kit's technology LEF
(8,970 terms and 90 obstruction rectangles), and its three Liberty views
were read back without error. The views were not read into the top's flow
or into a sign-off run, and the top's Liberty views were not compared with
a flat timing session beyond the clock tree paths above. The tile's views
were not made again in this run.

Hand-off views, run 2
=====================

Run 2 made the views of the signed-off tile of tile run 20
(``build/scc_tile20``, ``runs/scc_tile_signoff.txt``) and of the routed top
of top run 20 (``build/hubli_scc20``), which is built on that tile and is
not signed off (``runs/hubli_scc_signoff.txt``, ``signoff/pending``). The
command was::

   make views TILE_BUILD=build/scc_tile20 TOP_BUILD=build/hubli_scc20 VIEWS_OUT=build/views20 > build/views20.log 2>&1

It ran with ``mk/views.mk``, the ``scripts/views_*.tcl`` sessions and the
SDCs as committed at a1ebf2b, on two threads, and ended without error in
6 min 1 s. The tile's 13 files were already in ``build/views20`` from an
earlier ``make views`` into the same folder (10:53:54 to 10:58:22 by their
file times, so about 4 min 28 s), made from the same database and
scripts. Their stamps kept their contents, so make rebuilt none of them,
and the 6 min 1 s are the top's 13 sessions with the four stamp checks.
Run 1 took 6 min 57 s for the top's sessions.

The earlier section headed "Views run 2: tile run 19 and top run top-17",
under run 1 below, records a rebuild into ``build/views`` on that pair. The
integration notes mean this run when they say views run 2.

Files
-----

=========================  ==============  ==============  ==========================
file                       tile (MB)       top (MB)        session, tile and top
=========================  ==============  ==============  ==========================
``LEVEL.gds``              32.5            84.2            copy
``LEVEL.lef``              0.18            1.42            abstract, 3 s and 4 s
``LEVEL.v``                2.69            2.93            extraction, 17 s each
``LEVEL_SS.spef``,         40.1 each       57.8 each
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_SS.lib``           0.95            7.49            23 to 25 s and 36 to 38 s
``LEVEL_TT.lib``           0.95            7.47
``LEVEL_FF.lib``           0.95            7.46
``LEVEL_func.sdc``         0.46            4.07            50 s each
``LEVEL_shift.sdc``        0.48            4.10            44 s and 43 s
``reports/LEVEL_MODE_``    6 files         6 files         12 to 16 s and 21 to 25 s
``CORNER.tsv``
=========================  ==============  ==============  ==========================

The session times are the gaps between the logs' file times. With their
logs the two folders take 159 MB and 292 MB. No log holds a warning other
than ORD-2056, for the SLVT cells that have no LEF master. Every session
ran on two threads but the tile's abstract, which sources the tile flow's
settings and so ran on four (``Using 4 thread(s)`` in its log).

Sessions
--------

.. code-block:: text

   abstract: build/views20/scc_tile/scc_tile.lef, 120.528 x 60.480 um, M6 open between the straps
   views: scc_tile func SDC in build/views20/scc_tile/scc_tile_func.sdc, port delays from chain_si[86]$_DFF_P_/CLK
   views: scc_tile shift SDC in build/views20/scc_tile/scc_tile_shift.sdc, port delays from group_channels[457]$_DFF_P_/CLK
   views: func SS mem_clk  clk  registers  3771  179.4  224.5  248.2  u_mode_regs.group[3].code[1]$_DFF_P_/CLK  u_xmask.group[27].shadow[0]$_SDFF_PN0_/CLK
   abstract: build/views20/hubli_scc/hubli_scc.lef, 528.120 x 140.940 um
   abstract: open strips on M3 south, M3 north, M4 west, M5 south, M5 north, M6 west, 75 supply pads open on M9
   views: hubli_scc func SDC in build/views20/hubli_scc/hubli_scc_func.sdc, port delays from ahb_hrdata[11]$_DFFE_PP_/CLK, u_resp_merge.resp_data_inverted[133]$_DFF_P_/CLK
   views: hubli_scc shift SDC in build/views20/hubli_scc/hubli_scc_shift.sdc, port delays from u_stim_split.spine_data_inverted[70]$_DFF_P_/CLK
   views: func SS mem_clk  mem_clk  registers  4612  653.7  704.4  723.0  u_resp_merge.fifo_word_inverted[92]$_DFF_P_/CLK  u_resp_merge.fifo_word_inverted[3319]$_DFF_P_/CLK
   views: func SS mem_clk  mem_clk  u_tile0/clk  1  489.2  523.3  557.4
   views: func SS mem_clk  mem_clk  u_tile5/clk  1  471.8  504.9  537.9
   views: func SS fab_clk  fab_clk  registers  62  716.2  717.2  718.9  u_cdc.ctrl_send_en$_DFFE_PP_/CLK  u_reset_sync.u_fab_sync.stage1$_DFF_P_/CLK

What the reports give
---------------------

Each ``reports/`` file holds the clock arrival of one mode at one corner,
taken midway between the early and the late arrival with the 5% derates,
and with the SDC's BUFx2 driver on each clock port, as sign-off times the
level. It gives the earliest, mean and latest arrival at the level's own
registers and, at the top, the early, midway and late arrival at each
tile's ``clk`` pin. The files give no slack, and this run did not time the
views themselves. The worst setup and hold of both databases in each mode
and corner are in ``runs/timing_summary.rst`` (``make timing-excerpts`` on
the sign-off netlists and SPEFs of the same two runs).

Earliest, mean and latest arrival in ps, from the ``func`` reports:

=====================================  =======================  =======================  =======================
clock and registers                    SS                       TT                       FF
=====================================  =======================  =======================  =======================
tile ``clk``, 3,771 registers          179.4 / 224.5 / 248.2    126.3 / 156.7 / 172.4    96.5 / 118.6 / 130.0
top ``mem_clk``, 4,612 own registers   653.7 / 704.4 / 723.0    470.7 / 508.7 / 530.0    367.9 / 398.0 / 432.0
top ``mem_clk``, 8 tile ``clk`` pins   504.9 to 523.3           370.4 to 381.4           294.1 to 302.7
top ``fab_clk``, 62 registers          716.2 / 717.2 / 718.9    508.0 / 509.0 / 510.4    389.9 / 390.9 / 392.2
=====================================  =======================  =======================  =======================

For the tile ``clk`` pins the table gives the lowest and the highest
midway arrival of the eight. The ``shift`` reports give the tile and the
tile pins the same figures. At the top they count the ``fab_clk``
registers with the ``mem_clk`` ones, 4,674 registers at 653.7 / 704.6 /
723.0 ps at SS, 470.7 / 508.7 / 530.0 ps at TT and 367.9 / 397.9 /
432.0 ps at FF. Hierarchy run 6 (``runs/hier_skew.rst``) reads the top's
own registers at the same earliest and latest arrival in its flat
sessions at SS and FF.

What differs from run 1
-----------------------

===========================================  ========================  ========================
item                                         run 1 (tile-7, top 16)    run 2 (tile 20, top 20)
===========================================  ========================  ========================
tile ``clk`` at SS, earliest / mean /        181.2 / 222.5 / 243.4 ps  179.4 / 224.5 / 248.2 ps
latest
top ``mem_clk`` registers at SS, earliest    434.1 to 761.1 ps         653.7 to 723.0 ps
to latest
tile ``clk`` pins at SS, midway              364.7 to 406.6 ps         504.9 to 523.3 ps
top ``fab_clk`` mean against ``mem_clk``     -13.9 ps                  +12.8 ps
mean at SS
tile SS view pins that differ from the       32 of 1,147               none
tile flow's own view
top SS view, ``mem_clk`` clock tree path     389.8 to 736.4 ps         467.0 to 497.9 ps
                                                                       (see below)
===========================================  ========================  ========================

The tile's Liberty views are now written without the SDC's output loads as
well as without its drivers (commit 4bd18b1). All three are identical, line
for line, to the views that the tile flow wrote for run 20
(``build/tile20_views``), which top run 20 and its sign-off read. The
abstract and the GDS are byte-identical to that folder's, and the SPEF is
the tile flow's ``final.spef`` but for its date line. The top's tree now
balances every register group and both clocks to one target, which took
the spread of the top's own ``mem_clk`` registers at SS from 327.0 to
69.3 ps.

The top's SS view
-----------------

The top's SS Liberty view gives ``mem_clk`` a clock tree path of 467.0 to
497.9 ps, below its own TT view (440.5 to 520.1 ps) at the upper end and
far below the 653.7 to 723.0 ps at which the SS report finds the top's
registers. A read-only session set up as the SS Liberty session (the kit
and the tile's views at SS, the SPEF, the ``func`` SDC with
``::writing_views`` set) and then cleared of its derates read the eight
tile ``clk`` pins from 467.1 ps (``u_tile5``, early arrival) to 497.9 ps
(``u_tile0``, late arrival). The view's range is therefore the span of the
tile clock pins, without the tiles' own insertion and without the top's
registers.

In the same kind of session, ``report_clock_latency`` gave the ``fab_clk``
range of the SS view to 0.01 ps (693.7 to 726.2 ps), and at TT and FF it
gave each view's ``mem_clk`` range to 0.01 ps over the top's own
registers, so the views are written without derates and are right there.
At SS its ``mem_clk`` range was irregular as well (earliest 472.1 ps at
``u_tile4/clk``, although ``u_tile5/clk`` arrives earlier). The cause
inside the timer was not traced. Until it is, the top's insertion at SS
must be taken from ``reports/hubli_scc_func_SS.tsv``, and
*Integration notes* says so.

Not checked
-----------

The abstracts were read back in OpenROAD with the kit's technology LEF
(1,147 terms and 5 obstruction rectangles for the tile, 8,970 terms and 90
obstruction rectangles for the top), and the three Liberty views of each
level were read back without error. The views were not read into the top's
flow or into a sign-off run, and the top's Liberty views were not compared
with a flat timing session beyond the clock tree paths above.

Hand-off views, run 1
=====================

``make views`` writes the hand-off views of both levels from their final
databases and layouts (``mk/views.mk``, described in *Integration notes*).
Run 1 made them from the routed tile of run tile-7 and the routed top of
run 16, the pair that run 16 was built and signed off on, into a folder of
its own::

   make views TILE_BUILD=build/scc_tile_prev TOP_BUILD=build/hubli_scc16b VIEWS_OUT=build/try_views

It ran from an empty output folder with the scripts as committed with this
record and the SDCs of commit 5e99b4a, one session at a time on two
threads. It took 11 min 22 s: 4 min 25 s for the tile's 13 sessions and
6 min 57 s for the top's 13. The tile's SDCs carry the chain and
``sig_misr`` budgets that *Integration notes* gives (705 ps in and 710 ps
out on the chain ports, -12 ps and -16 ps early, 690 ps and 21 fF on
``sig_misr``).

A second ``make views`` with the same variables rebuilt nothing and took
0.3 s, because the stamps of the four input files kept their contents.

Files
-----

=========================  ==============  ==============  ==========================
file                       tile (MB)       top (MB)        session
=========================  ==============  ==============  ==========================
``LEVEL.gds``              32.0            82.1            copy
``LEVEL.lef``              0.18            1.42            abstract, 3 s and 4 s
``LEVEL.v``                2.64            2.86            extraction, 13 s and 19 s
``LEVEL_SS.spef``,         39.1 each       55.4 each
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_SS.lib``           0.95            7.48            about 18 s and 50 s each
``LEVEL_TT.lib``           0.95            7.47
``LEVEL_FF.lib``           0.95            7.46
``LEVEL_func.sdc``         0.46            4.09            about 45 s and 50 s each
``LEVEL_shift.sdc``        0.47            4.10
``reports/LEVEL_MODE_``    6 files         6 files         about 17 s and 24 s each
``CORNER.tsv``
=========================  ==============  ==============  ==========================

Each level's folder also holds ``logs/`` with one log for each session.
The two folders take 149 MB and 271 MB.

Sessions
--------

.. code-block:: text

   abstract: scc_tile/scc_tile.lef, 120.528 x 60.480 um, M6 open between the straps
   views: scc_tile func SDC in scc_tile/scc_tile_func.sdc, port delays from chain_si[76]$_DFF_P_/CLK
   views: scc_tile shift SDC in scc_tile/scc_tile_shift.sdc, port delays from resp_data[24]$_DFFE_PP_/CLK
   views: func SS mem_clk  clk  registers  3771  181.2  222.5  243.4  mode_code[14]$_SDFF_PN0_/CLK  mask[207]$_SDFF_PN0_/CLK
   views: shift SS scan_clk  clk  registers  3771  181.2  222.5  243.4  mode_code[14]$_SDFF_PN0_/CLK  mask[207]$_SDFF_PN0_/CLK
   abstract: hubli_scc/hubli_scc.lef, 528.120 x 140.940 um
   abstract: open strips on M3 south, M3 north, M4 west, M5 south, M5 north, M6 west, 75 supply pads open on M9
   views: hubli_scc func SDC in hubli_scc/hubli_scc_func.sdc, port delays from ahb_hrdata[23]$_SDFFCE_PP0P_/CLK, u_resp_merge.fifo_word_inverted[1174]$_DFF_P_/CLK
   views: hubli_scc shift SDC in hubli_scc/hubli_scc_shift.sdc, port delays from u_stim_split.spine_data_inverted[37]$_DFF_P_/CLK
   views: func SS mem_clk  mem_clk  registers  4612  434.1  579.3  761.1  u_stim_split.spine_data_inverted[253]$_DFF_P_/CLK  scan_pipe_scan_out_14/CLK
   views: func SS mem_clk  mem_clk  u_tile2/clk  1  379.3  406.6  433.8
   views: func SS mem_clk  mem_clk  u_tile4/clk  1  339.5  364.7  389.9
   views: func SS fab_clk  fab_clk  registers  62  562.0  565.4  569.5  u_cdc.round_dirty$_SDFFE_PP0P_/CLK  u_reset_sync.u_fab_sync.stage1$_DFF_P_/CLK
   views: shift SS scan_clk  fab_clk,mem_clk  registers  4674  434.1  579.2  761.1  u_stim_split.spine_data_inverted[253]$_DFF_P_/CLK  scan_pipe_scan_out_14/CLK
   views: shift SS scan_clk  fab_clk,mem_clk  u_tile2/clk  1  379.3  406.6  433.8
   views: shift SS scan_clk  fab_clk,mem_clk  u_tile4/clk  1  339.5  364.7  389.9

The tile's SS Liberty view matches the view that the tile flow wrote for
run tile-7 (``build/scc_tile_prev/views/scc_tile_SS.lib``) in every arc
except the 32 ``sig_misr`` outputs. Their clock-to-output is 83 to 112 ps
longer at SS at every load index, because the SDC now loads them with
21 fF in place of 4 fF, and the model counts the SDC's output load into
its arcs (*Integration notes*, known limits).
The tile's SPEF is the tile flow's ``final.spef`` of run tile-7 but for its
date line, so the extraction repeats.

===========================================  ====================  ====================
item                                         before                views run 1
===========================================  ====================  ====================
views of the top                             none                  GDS, LEF, 3 Liberty,
                                                                   netlist, 3 SPEF,
                                                                   2 SDC
driver in the top's Liberty arcs             counted (no guard     left out
                                             in the top's SDCs)
tile SS view, ``sig_misr[0]`` rise at        339.7 ps (tile flow,  450.1 ps
0.72 fF                                      4 fF SDC load)        (21 fF SDC load)
tile SS view pins that differ                                      32 of 1,147
===========================================  ====================  ====================

The top's clock insertion agrees with hierarchy run 4 on the same top
(``runs/hier_skew.rst``): the earliest ``mem_clk`` register is the S2 flop
``u_stim_split.spine_data_inverted[253]`` at 434.1 ps and the latest
``scan_pipe_scan_out_14`` at 761.1 ps, both at SS.

Faults met on the way
---------------------

* The first clock session in ``shift`` stopped with STA-2201, because the
  shift clock has two source ports and ``get_property`` was given both at
  once. The script now names each source in turn.
* A first version took the SDC view of each mode from the SS session
  alone. Its port delays then referred to a register nearest the mean at
  SS, and the TT and FF sessions picked other registers. The SDC view is
  now written in a session with all three corners loaded.

Failing cases
-------------

Each failure that ``make views`` reports was seen once on a bad input:

* A copy of the tile's ``func`` SDC with ``set_load 21 [get_ports signature_*]``
  in place of ``sig_*``, given through ``VIEWS_SDC_DIR``, stopped the SS
  Liberty session:

  .. code-block:: text

     [WARNING STA-0366] port 'signature_*' not found.
     views: scc_tile SS Liberty has a constraint that matches nothing

* ``make views-tile TILE_BUILD=build/try_views/no_such_build`` stopped
  before any session:

  .. code-block:: text

     views: no build/try_views/no_such_build/final.gds, so build its level first (make tile-final, make top-final)

Not checked
-----------

The views were not read back into the top's flow or into a sign-off run of
the top. The abstracts were read in OpenROAD with the kit's technology LEF
(8,970 terms and 90 obstruction rectangles for the top, 1,147 terms for the
tile), and the top's three Liberty views were read back without error. The
GDS files are copies and were not compared further. ``make views`` was not
run on ``build/scc_tile`` and ``build/hubli_scc``, which other runs were
using.

Views run 2: tile run 19 and top run top-17
-------------------------------------------

``make views-tile`` and ``make views-top TOP_BUILD=build/hubli_scc17``
rebuilt every view from the signed-off tile of run 19 and the routed top
of run top-17 into ``build/views/``. The tile's Liberty views are now
written without the SDC's output loads as well as without its drivers,
since ``write_timing_model`` builds the load into every output arc.

Clock arrival at the registers in func, earliest, mean and latest, in ps:

=====================================  =======================  =======================  =======================
clock and registers                    SS                       TT                       FF
=====================================  =======================  =======================  =======================
tile ``clk``, 3,771 registers          179.4 / 224.8 / 249.9    126.3 / 156.9 / 173.6    96.6 / 118.8 / 131.1
top ``mem_clk``, 4,612 own registers   649.4 / 718.7 / 752.7    469.7 / 523.0 / 548.8    367.7 / 412.2 / 439.4
top ``fab_clk``, 62 registers          684.5 / 686.4 / 688.1    485.6 / 487.5 / 489.2    372.8 / 374.7 / 376.5
=====================================  =======================  =======================  =======================

The clock figures in ``doc/integration.rst`` are those of views run 1 and
were not updated to this run.
