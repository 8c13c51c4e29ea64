# Metal revision 1 (release 2.2)
#
# Sign-off of the metal-only fix on release 2.1's final layout. Run it from the
# project's root, so that the lock compares the frozen bench there, while the
# design file names the patched copy's RTL and bench that make eco-source
# writes under build/eco.
include = "signoff/faujasite-common.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth/faujasite.v"
def = "build/fix/final/faujasite.def"
gds = "build/fix/final/faujasite.gds"

[frozen]
start = "build/faujasite/final/faujasite.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal fix may change only Metal1 to Metal3 and Via1 to Via3, and every cell keeps its place, fill included"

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
