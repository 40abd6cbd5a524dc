Timing of both levels by mode and corner
========================================

``make timing-excerpts`` reads each level's sign-off netlist and SPEF with
its own SDC, one OpenSTA session per mode and corner, and writes the worst
setup and hold slack, the number of failing endpoints and the ten worst
endpoints each way to ``runs/timing/LEVEL_MODE_CORNER.txt``. The tile is
tile run 20 and the top run top-26d (``runs/top_26c_track.rst``) with the
tile's corrected views of run 20 and the abstract of commit d97609f
(``make timing-excerpts EXCERPT_TILE_SIGNOFF=build/signoff20/scc_tile
EXCERPT_TOP_SIGNOFF=build/signoff26d/hubli_scc
EXCERPT_TILE_VIEWS=build/tile20_views5``; the tile's files are unchanged
from the run on top-21).
These sessions are the project's own, not sign-off's: in shift the SDC
holds ``scan_en`` at 1, so OpenSTA passes no clock through the clock gates
and the gated registers are not timed, where sign-off times them. They
read the netlist and the kit's Liberty, where sign-off reads the database
and a copy of the kit's sequential Liberty whose clock gate arcs drop their
``when`` conditions (40 lines differ at SS); that is the likely cause of
the different counts, not confirmed by a run. On top-26d at SS the top's
func setup reads -4.2 ps here (48 endpoints) against sign-off's -4.4 ps
(52), at FF func hold -3.2 ps (27) against -3.0 ps (24), and shift hold
at FF +2.7 ps against sign-off's -3.4 ps (36). On top-26 they read -9.9
ps (72) against -9.3 ps (51) of setup, and on top-25b fewer misses than
sign-off (func setup -8.5 ps on 17 against -12.4 ps on 123).

=========  =====  ======  ===========  ==========  ===========  ==========
level      mode   corner  setup (ps)   failing     hold (ps)    failing
=========  =====  ======  ===========  ==========  ===========  ==========
scc_tile   func   SS      +0.5         0           +27.3        0
scc_tile   func   TT      +93.5        0           +10.2        0
scc_tile   func   FF      +141.4       0           +1.2         0
scc_tile   shift  SS      +6389.3      0           +31.8        0
scc_tile   shift  TT      +6554.3      0           +17.7        0
scc_tile   shift  FF      +6640.9      0           +6.4         0
hubli_scc  func   SS      -4.2         48          +3.9         0
hubli_scc  func   TT      +104.9       0           +3.1         0
hubli_scc  func   FF      +157.9       0           -3.2         27
hubli_scc  shift  SS      +918.4       0           +6.7         0
hubli_scc  shift  TT      +947.3       0           +9.0         0
hubli_scc  shift  FF      +960.0       0           +2.7         0
=========  =====  ======  ===========  ==========  ===========  ==========

The top's remaining misses on top-26d are all ``chain_so`` inputs, where
no master of the port buffer pads' ladder meets both setup at SS and hold
at FF after the chain track stage (``runs/top_26c_track.rst``).
