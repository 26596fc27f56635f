# ECO 2 revision, the stall flag wired into the spare cells left by ECO 1

design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/blonde_cfm.synth.v"
odb = "build/eco2/flow/6_final.odb"
gds = "build/eco2/flow/6_final.gds"

# Modes
# The edit writes the patched constraints with the spares' names for the new
# registers.
[[mode]]
name = "func"
sdc = ["build/eco2/flow/constraints/blonde_cfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/flow/constraints/blonde_cfm_shift.sdc"]

# Stall flag crossing
# The registers stand on spare flops, which keep their own names, so they are
# named by their output nets.
[[crossing]]
scheme = "synchroniser"
from = ["u_stall.request", "u_stall.acknowledge"]
reason = "the stall flag's request and its acknowledge are levels of a four-phase handshake, each into a two-flop synchronizer"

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
