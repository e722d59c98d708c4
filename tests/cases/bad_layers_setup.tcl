# Partition settings with the signal layers raised to M7, which the floorplan check must refuse
set_routing_layers -signal M2-M7 -clock M4-M7
