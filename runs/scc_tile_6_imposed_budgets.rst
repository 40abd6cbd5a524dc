Tile run 21: a trial at the chain budgets that the top imposes
==============================================================

``make chain-budgets`` on top run 25b with tile run 20
(``BUDGET_OUT=build/budgets25b``, every ``chain_so`` port buffer at BUFx2)
read the budgets that the top imposes on the tile's ports: ``chain_so``
max 717.6 to 734.0 ps at SS (the tile's budget is 705 ps), min -20.1 to
-31.4 ps at FF and -32.7 to -53.1 ps at SS (budget -12 ps), chain outputs
max 714.0 ps (710 ps), ``sig_*`` max 770.2 ps (690 ps). The table and its
reading are in the document Tile port budgets, section Budgets that the
top imposes.

Tile run 21 was built from commit 128ad42 in a separate work tree with
the tile SDCs edited, not committed: ``chain_so`` at 735 ps max and -54 ps
min in both modes, chain outputs at 715 ps max, ``sig_*`` at 775 ps max;
``make build/scc_tile21/final.gds TILE_BUILD=build/scc_tile21`` with tile
run 20's netlist. It was stopped in detailed routing.

=============  ==============  ==============  ==========================
stage          setup (ps)      hold (ps)       tile run 20
=============  ==============  ==============  ==========================
placement      +20.5           -60.2           +24.3, -18.2
tree           +20.0           -51.2           +36.3, -11.7
global route   +8.1            -43.8           -24.5, +5.0
=============  ==============  ==============  ==========================

At global route the chain input padding inserted 101 hold cells and left
all 512 ``chain_so`` inputs short of hold at FF (worst ``chain_so[10]``
through one HB4xp67 into ``u_compactor.capture[10]``, whose clock comes
28 ps after the tile's mean at FF). One min budget serves both corners of
the tile's sessions: -54 ps, which the top imposes at SS, asks FF for about
42 ps more hold than tile run 20 carries, where the top imposes -31 ps,
and that much delay at FF costs about three times as much setup at SS.
The trial decided that the budgets cannot be taken into the tile as one
figure per port; a min budget that follows the corner was not built.
