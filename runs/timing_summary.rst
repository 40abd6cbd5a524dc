Timing of both levels by mode and corner
========================================

``make timing-excerpts`` reads each level's sign-off netlist and SPEF with
its own SDC, one OpenSTA session per mode and corner, and writes the worst
setup and hold slack, the number of failing endpoints and the ten worst
endpoints each way to ``runs/timing/LEVEL_MODE_CORNER.txt``. The tile's
files are tile run 21 (the tile rebuilt from a clean checkout at commit
4703018, signed off in ``build/signoff28/scc_tile``) with the script of
commit 8439987; its ``func`` files are identical to tile run 20's. The
top's files are run top-29 (``runs/top_29_chain_track.rst``) with tile run
21's views (``make timing-excerpts
EXCERPT_TOP_SIGNOFF=build/signoff29/hubli_scc
EXCERPT_TILE_SIGNOFF=build/signoff28b/scc_tile
EXCERPT_TILE_VIEWS=build/scc_tile21/views``, commit 211fbda); the tile's
files that this command wrote again differed from the committed ones in
their first line alone (the sign-off folder's name) and were left as they
were.

These sessions are the project's own, not sign-off's. In ``shift`` the
script of commit 8439987 holds ``scan_en`` at 1 at the registers' SE pins
and leaves it free at the clock gates' SE pins, since OpenSTA passes no
clock through the kit's ICG whose SE is held at 1; the top's ``shift``
files of run 27 and earlier were written by the script before commit
4703018, which held ``scan_en`` at its port, so the registers behind the
clock gates were not timed there. The SDC picks the port delays' reference register as it is read,
with ``scan_en`` held at its port, so over the ungated registers only,
where sign-off picks it over every register. On the tile this moves the
``chain_so`` paths into the compactor capture flops by 4.6 ps: their worst,
``u_compactor.capture[292]``, reads -3.4 ps of hold at FF in ``shift``
here and +1.2 ps in sign-off, and +1.2 ps in the same session with the
SDC's case analysis moved after the port delays (a trial copy of the SDC,
not committed). The sessions read the netlist and the kit's Liberty, where
sign-off reads the database and a copy of the kit's sequential Liberty
whose clock gate arcs drop their ``when`` conditions (40 lines differ at
SS). On top-29 the top's func setup at SS reads +4.1 ps here against
sign-off's +2.88 ps, func hold at FF +2.0 ps against +1.50 ps, and shift
hold at FF +5.0 ps against +1.7 ps. On top-28 it read -4.7 ps on 7 endpoints
here against sign-off's -4.99 ps on 10, func hold at FF +1.5 ps against
+0.77 ps, and shift hold at FF +4.9 ps against +0.9 ps. On top-27 the top's func setup at SS reads +0.6 ps here against
sign-off's +0.563 ps, func hold at FF +0.2 ps against +0.246 ps, and
shift hold at FF +2.9 ps against sign-off's +0.3 ps. On top-26g the top's
func setup at SS reads +0.1 ps here against sign-off's +0.135 ps, func
hold at FF +0.4 ps against +0.543 ps, and shift hold at FF +2.9 ps against
sign-off's +0.6 ps. On top-26d they read -4.2 ps (48 endpoints) against
-4.4 ps (52) of setup, and shift hold at FF +2.7 ps against -3.4 ps; on
top-26 -9.9 ps (72) against -9.3 ps (51) of setup, and on top-25b fewer
misses than sign-off (func setup -8.5 ps on 17 against -12.4 ps on 123).

=========  =====  ======  ===========  ==========  ===========  ==========
level      mode   corner  setup (ps)   failing     hold (ps)    failing
=========  =====  ======  ===========  ==========  ===========  ==========
scc_tile   func   SS      +0.5         0           +27.3        0
scc_tile   func   TT      +93.5        0           +10.2        0
scc_tile   func   FF      +141.4       0           +1.2         0
scc_tile   shift  SS      +5058.5      0           +18.0        0
scc_tile   shift  TT      +5654.4      0           +4.0         0
scc_tile   shift  FF      +5976.6      0           -3.4         11
hubli_scc  func   SS      +4.1         0           +10.5        0
hubli_scc  func   TT      +105.6       0           +4.6         0
hubli_scc  func   FF      +160.2       0           +2.0         0
hubli_scc  shift  SS      +913.8       0           +3.5         0
hubli_scc  shift  TT      +944.8       0           +10.9        0
hubli_scc  shift  FF      +958.3       0           +5.0         0
=========  =====  ======  ===========  ==========  ===========  ==========

On top-29 no endpoint of the top misses in these sessions; on top-28 the
top missed setup at SS on 7 ``chain_so`` inputs of ``u_tile2`` and
``u_tile6`` (sign-off: 10). On tile run 21 only the 11 compactor capture D pins above
miss, in ``shift`` at FF. On top-27 no endpoint of the top missed; its
thinnest were a tile output into ``sig_data[7]`` (setup at SS) and
``chain_so`` inputs (hold at FF).
