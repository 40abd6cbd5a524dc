Timing of both levels by mode and corner
========================================

``make timing-excerpts`` reads each level's sign-off netlist and SPEF with
its own SDC, one OpenSTA session per mode and corner, and writes the worst
setup and hold slack, the number of failing endpoints and the ten worst
endpoints each way to ``runs/timing/LEVEL_MODE_CORNER.txt``. The tile is
tile run 20 and the top run top-25b (run 25 through the chain balance
stage, ``runs/top_25_views.rst``) with the tile's corrected views of run
20 (``make timing-excerpts EXCERPT_OUT=<folder> EXCERPT_TILE_SIGNOFF=
build/signoff20/scc_tile EXCERPT_TOP_SIGNOFF=build/signoff25b/hubli_scc
EXCERPT_TILE_VIEWS=build/tile20_views2``, its files copied into
``runs/timing``; the tile's files are unchanged from the run on top-21).
These sessions are the project's own, not sign-off's: in shift the SDC
holds ``scan_en`` at 1, so OpenSTA passes no clock through the clock gates
and the gated registers are not timed, where sign-off times them. They
also read fewer misses than sign-off on top-25b, which was not traced: at
SS the top's func setup reads -8.5 ps here (17 endpoints) against
sign-off's -12.4 ps (123), at FF func hold -4.3 ps (128) against -4.4 ps
(136), and shift hold -3.9 ps (96) against -4.3 ps (129).

=========  =====  ======  ===========  ==========  ===========  ==========
level      mode   corner  setup (ps)   failing     hold (ps)    failing
=========  =====  ======  ===========  ==========  ===========  ==========
scc_tile   func   SS      +0.5         0           +27.3        0
scc_tile   func   TT      +93.5        0           +10.2        0
scc_tile   func   FF      +141.4       0           +1.2         0
scc_tile   shift  SS      +6389.3      0           +31.8        0
scc_tile   shift  TT      +6554.3      0           +17.7        0
scc_tile   shift  FF      +6640.9      0           +6.4         0
hubli_scc  func   SS      -8.5         17          +15.0        0
hubli_scc  func   TT      +98.5        0           +4.5         0
hubli_scc  func   FF      +153.8       0           -4.3         128
hubli_scc  shift  SS      +917.0       0           +1.8         0
hubli_scc  shift  TT      +947.2       0           +1.9         0
hubli_scc  shift  FF      +960.0       0           -3.9         96
=========  =====  ======  ===========  ==========  ===========  ==========

The top's remaining misses on top-25b are ``chain_so`` inputs and the scan
pipeline's first flops, where no buffer of the chain balance stage's ladder
meets both setup at SS and hold at FF.
