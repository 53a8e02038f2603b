# Pipe ECO settings

# new cells and nets
set eco_prefix eco_

# A new cell starts at the mean place of the cells it connects to, and legalization may take
# it this far (um) to a free site. The cones come with the dead logic that they replace, whose
# sites are then free in the same part of the die.
set eco_placement_rounds 30
set eco_max_displacement 40

# density that the placer aims at as it spreads the new cells among the frozen ones
set eco_density 0.5

# Sites kept free on each side of every new cone cell, for its wires. Without them the router
# left 250 violations where the hash trees meet their registers after 15 passes, even with
# every net near a new cell routed again.
set eco_padding 1

# New flops join the chains two at a time, so that every chain keeps its parity.
set eco_chain_group 2

# Setup slack (ps) that repair aims for on the extracted ECO layout. Routed again among the
# frozen wires, the repaired nets lost 15 ps into the hash register from a margin of 15 ps.
set eco_route_setup_margin 40

# Load isolation between the two repairs: its target (ps), its most buffers, and their cell
set eco_isolation_target 15
set eco_isolation_limit 250
set eco_isolation_buffer BUFx4_ASAP7_75t_R

# Metal-only ECO: the layers on which its changed nets are routed again; M5, M6 and the vias
# V4 and V5 keep every shape of the start layout (doc/floorplan.rst, The metal-only ECO)
set metal_eco_layers M2-M4
