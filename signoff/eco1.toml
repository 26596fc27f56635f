# ECO 1 revision, the residual clamp wired into the routed base's spare cells

design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/blonde_cfm.synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# Modes
# The edit writes the patched constraints with the spares' names for the new
# registers.
[[mode]]
name = "func"
sdc = ["build/eco1/flow/constraints/blonde_cfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/flow/constraints/blonde_cfm_shift.sdc"]

# Layout kept from the routed base
# eco2 is held to the base too, not to eco1, so that the revision handed over
# differs from the base only in Metal1 to Metal5 and Via1 to Via4. The layers
# named here are the ones that must not change: the front end is held by
# base_layers, and the power grid's TopMetal1 and its vias by this list.
[frozen]
start = "$layout/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Metal-only change
[[goal]]
figure = "frozen_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "frozen_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "frozen_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "frozen_cells_moved"
value = "cells_moved"
max = 0
