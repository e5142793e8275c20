# ------------------------------------------------------------------------------
# ECO 2 on release 2.0's layout
# ------------------------------------------------------------------------------

# Release 2.1 is made in the metal and via layers alone, from release 2.0's
# spare cells, so every cell of the 2.0 layout keeps its master and place and
# the block still drops into release 1.1's place. The clock trees keep their
# cells and places; their sinks change only where a spare flop of the ECO
# joins a leaf, which the metal-only change has to do.
[frozen]
start  = "build/g160/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*_flop0"]
reason = "the ECO's registers are spare flops, which join clk_core and rck leaves as new sinks"

# ------------------------------------------------------------------------------
# ECO 2 crossings
# ------------------------------------------------------------------------------

# Each lane's rck toggle flop into its two-flop synchroniser in clk_core. The
# ECO's registers are spare flops, named here by the spare that holds each;
# the ECO stage stops if this list differs from its map.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_south_02_flop0", "spare_south_04_flop0", "spare_south_14_flop0"]
reason = "rck activity monitors of release 2.1: a toggle that changes on every rising rck edge, read by clk_core through a two-flop synchroniser, whose value only has to change, never to be sampled in step"

# ------------------------------------------------------------------------------
# ECO 2 bounds
# ------------------------------------------------------------------------------

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO's nets, the released nets whose pins move, the spares' tie nets (47
# of them with an unused input from another tie), the clock, reset and input
# nets that the spares join, and the nets beside them that the router moves
# to clear its own shorts. The ECO stage routes 422 nets again and sign-off
# counts 440 on the final layout (run r20); the bound leaves 10 for the router.
[[goal]]
figure = "nets_rerouted"
max    = 450
