# ------------------------------------------------------------------------------
# global_route.tcl : padding and layer capacity before global route
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/padding.tcl

# The adjustments are set here and not in the floorplan, because the placer
# reads them too and would inflate cells to suit them.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
