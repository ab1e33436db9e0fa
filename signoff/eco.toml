# a metal-only ECO on a released layout: every cell keeps its place, the filler and the tree stay.
# The check holds the wires of the layers that 'layers' names, and an ECO may change any metal and
# via layer from M1 to M7, since a net that it reconnects loses its old wire wherever that ran.
# So no layer is named, and the nets that it rerouted are recorded. Its own targets: no cell
# added, removed, resized or moved, since its gates are spares.
[frozen]
start = "$release/final/isu.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only ECO reconnects spare cells and routes the changed nets again on M1 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"
