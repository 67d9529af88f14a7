# clock nets on the upper layers, whose resistance the tree was sized for
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# reserve more of the crowded lower layers, which shortens detailed routing. Metal3 and Metal5 keep more room
# for the horizontal runs out of the channels between the position histories.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
