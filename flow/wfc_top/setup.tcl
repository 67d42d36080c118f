# routing of the top up to M7, since M8 and M9 carry only the supply grid
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
