foreach entry $::bus_layer_plan {
    lassign $entry nets layers
    set_net_routing -layers $layers $nets
}
