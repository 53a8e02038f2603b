# Pipe metal-only ECO settings, besides its layers (eco.tcl)

# Metal-only ECO: an input of a fix that reaches the fix's loads less than this (ps) before they
# must see it in the start layout has the nets on its worst path relieved: each gives the loads
# that it drives off that path, with at least the isolation slack (ps), to a spare buffer of this
# kind, where it has at least this many of them.
set eco_metal_isolation_window 100
set eco_metal_isolation_slack 100
set eco_metal_isolation_loads 3
set eco_metal_isolation_cell BUFx2
