# ============================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================

set_routing_layers -signal Metal2-TopMetal1

# Layer capacity
# Metal2 and Metal3 carry the cells' pin access, so the router is kept off
# them more than the upper layers, which shortens detailed routing. The
# histogram's wiring needs more of them than a partition does (run T5).
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.40
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
