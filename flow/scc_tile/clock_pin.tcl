# Clock transition at the tile's clock pin, in ps, by corner
# The tile's views and its insertion delay for the top are measured at
# these transitions: the ones that the top's tree gives six of the eight
# tile pins on top run 23 (26 to 37 ps at SS, 13 to 18 ps at FF). The top's
# balance stage keeps each tile pin within 35 ps at SS when it trims; the
# ECO's slack trim does not, and left 66 to 67 ps at seven pins on top run
# 25b (see the document Tile port budgets, section Timing views).
set clock_pin_transition {SS 30 TT 20 FF 15}
