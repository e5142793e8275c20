# ------------------------------------------------------------------------------
# ECO 1 on the released layout
# ------------------------------------------------------------------------------

# The patch adds cells on the base layers, since the released layout has no
# spare cells. Every released cell keeps its place. The 45 cells below are
# the released next-state gates of the changed registers (44 gates and one
# repair buffer), which the patch leaves without a load.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_33300_", "_33302_", "_33304_", "_33305_", "_33306_", "_33307_", "_33332_",
          "_33339_", "_33341_", "_33342_", "_33344_", "_33345_", "_33346_", "_33347_",
          "_33348_", "_33349_", "_33350_", "_33351_", "_33352_", "_33353_", "_33354_",
          "_33355_", "_33356_", "_33357_", "_33358_", "_33359_", "_33360_", "_33362_",
          "_33363_", "_33364_", "_33365_", "_33366_", "_33368_", "_33369_", "_33370_",
          "_33371_", "_33372_", "_35649_", "_35650_", "_35651_", "_35652_", "_37059_",
          "_37060_", "_37061_", "rebuffer5045"]
reason = "ECO 1 removes the released next-state gates of hot_budget, patrol_due and scrub_req_valid, which drive nothing once the patched cones feed those registers"

# ------------------------------------------------------------------------------
# ECO 1 bounds
# ------------------------------------------------------------------------------

# No released cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# The patched next-state cones of the ten changed register inputs, copied
# from the patched netlist with 24 released nets reused (first round: 94)
[[goal]]
figure = "cells_added"
max    = 94

# The released next-state gates that the patch leaves dead (first round: 45)
[[goal]]
figure = "cells_removed"
max    = 45

# No cell changes size
[[goal]]
figure = "cells_resized"
max    = 0

# Nets of the new and removed pins and the router's neighbours (first round:
# 258; 262 once the new cells were placed at their drivers, run r13)
[[goal]]
figure = "nets_rerouted"
max    = 262
