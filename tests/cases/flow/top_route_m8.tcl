# routing settings that reach above the top's layers
set_routing_layers -signal M2-M8 -clock M2-M7
