# Global route reserve and partition antennas

# Reserve a tenth of every layer above Metal3 for the detailed router. With
# none, run T7 routed globally without overflow but left the router 7,374
# shorts on Metal5 and Metal2 in the band's centre after six iterations.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1

source $::env(PROJECT_DIR)/flow/swc_core/partition_antennas.tcl

# Buffer the nets that the partition inputs' diodes take past the fanout
# limit, on placement parasitics, before routing
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
