Timing of both levels by mode and corner
========================================

``make timing-excerpts`` reads each level's sign-off netlist and SPEF with
its own SDC, one OpenSTA session per mode and corner, and writes the worst
setup and hold slack, the number of failing endpoints and the ten worst
endpoints each way to ``runs/timing/LEVEL_MODE_CORNER.txt``. The tile is
tile run 20 and the top run top-23 with the tile's views of run 20
(``make timing-excerpts EXCERPT_OUT=<folder> EXCERPT_TILE_SIGNOFF=
build/signoff20/scc_tile EXCERPT_TOP_SIGNOFF=build/signoff23/hubli_scc
EXCERPT_TILE_VIEWS=build/tile20_views``, its files copied into
``runs/timing``; the tile's files are unchanged from the run on top-21).
These sessions are the project's own, not sign-off's: in shift the SDC
holds ``scan_en`` at 1, so OpenSTA passes no clock through the clock gates
and the gated registers are not timed, where sign-off times them. At FF
the top's func hold reads -16.9 ps here (61 endpoints) against sign-off's
-16.8 ps (59), and shift -15.3 ps (35) against -16.6 ps (55).

=========  =====  ======  ===========  ==========  ===========  ==========
level      mode   corner  setup (ps)   failing     hold (ps)    failing
=========  =====  ======  ===========  ==========  ===========  ==========
scc_tile   func   SS      +0.5         0           +27.3        0
scc_tile   func   TT      +93.5        0           +10.2        0
scc_tile   func   FF      +141.4       0           +1.2         0
scc_tile   shift  SS      +6389.3      0           +31.8        0
scc_tile   shift  TT      +6554.3      0           +17.7        0
scc_tile   shift  FF      +6640.9      0           +6.4         0
hubli_scc  func   SS      +3.0         0           +14.8        0
hubli_scc  func   TT      +108.2       0           +1.9         0
hubli_scc  func   FF      +162.1       0           -16.9        61
hubli_scc  shift  SS      +934.9       0           +9.6         0
hubli_scc  shift  TT      +957.6       0           +2.1         0
hubli_scc  shift  FF      +967.4       0           -15.3        35
=========  =====  ======  ===========  ==========  ===========  ==========

The top's setup is met at every corner on run top-23, and its hold
misses at FF are the scan pipeline's first flops, ``chain_so`` inputs and
two FIFO select registers (``runs/top_22_chain_pads.rst``, run 23). Run
top-23 has no shift ECO after routing.
