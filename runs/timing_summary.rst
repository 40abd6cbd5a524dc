Timing of both levels by mode and corner
========================================

``make timing-excerpts`` reads each level's sign-off netlist and SPEF with
its own SDC, one OpenSTA session per mode and corner, and writes the worst
setup and hold slack, the number of failing endpoints and the ten worst
endpoints each way to ``runs/timing/LEVEL_MODE_CORNER.txt``. The tile is
tile run 20 and the top run top-21 with the tile's views of run 20
(``make timing-excerpts EXCERPT_TILE_SIGNOFF=build/signoff20/scc_tile
EXCERPT_TOP_SIGNOFF=build/signoff21/hubli_scc
EXCERPT_TILE_VIEWS=build/tile20_views``, 3 min 31 s; the tile's files are
unchanged from the run on top-20). These sessions are the
project's own, not sign-off's: in shift the SDC holds ``scan_en`` at 1, so
OpenSTA passes no clock through the clock gates and the gated registers
are not timed, where sign-off times them. The top's func SS setup agrees
with sign-off's (-27.3 ps, 45 failing endpoints here against 51); at FF
the func hold reads -4.1 ps here (52 endpoints) against sign-off's -4.6 ps
(103).

=========  =====  ======  ===========  ==========  ===========  ==========
level      mode   corner  setup (ps)   failing     hold (ps)    failing
=========  =====  ======  ===========  ==========  ===========  ==========
scc_tile   func   SS      +0.5         0           +27.3        0
scc_tile   func   TT      +93.5        0           +10.2        0
scc_tile   func   FF      +141.4       0           +1.2         0
scc_tile   shift  SS      +6389.3      0           +31.8        0
scc_tile   shift  TT      +6554.3      0           +17.7        0
scc_tile   shift  FF      +6640.9      0           +6.4         0
hubli_scc  func   SS      -27.3        45          +18.8        0
hubli_scc  func   TT      +98.6        0           +6.6         0
hubli_scc  func   FF      +155.8       0           -4.1         52
hubli_scc  shift  SS      +933.5       0           +14.0        0
hubli_scc  shift  TT      +955.6       0           +6.8         0
hubli_scc  shift  FF      +966.9       0           -4.0         51
=========  =====  ======  ===========  ==========  ===========  ==========

The top's setup misses at SS are the tile reset from the one merged
``tile_rst_n`` register into the far tiles and the ``chain_so`` inputs,
and its hold misses at FF are the ``chain_so`` inputs, which sit in the
derate window described in ``doc/tile_budgets.rst`` (Clock window). Run
top-21 has no shift ECO after routing (``runs/top_21_head_bits.rst``).
