# routing of the partition on M2 to M6, with M6 shared with the supply pins
set_routing_layers -signal M2-M6
set_routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
