# LAYER ADJUSTMENTS
# Metal2 is held back most, since a crowded Metal2 slows detailed routing most. Placement keeps
# the flat adjustment of the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ELECTRICAL REPAIR
# The platform allows footprint-matched sizing only, under which the buffers that split the
# memories' data-in nets stay at the smallest size and miss the memory pins' slew limit. One
# repair with free sizing precedes routing.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_connect


# MEMORY ANTENNAS
# The memory's LEF gives each input pin its gate area and each read-data pin its diffusion area,
# so the router's antenna check and repair see the memory nets as they are; no diodes are added
# here, and the read-data buffers keep each pin's own net a few microns long.
