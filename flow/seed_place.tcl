# ------------------------------------------------------------------------------
# seed_place.tcl -- first global placement, to order the scan chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -density $place_density -skip_routability

save_stage 5_1_seed_place
