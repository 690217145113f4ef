# Over the tiles M7 carries the buses straight across, with no pins and few vias, so it keeps more
# of its tracks than the lower layers, which serve the cells' pins.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.10
