# Layout steps that only laypnr's own commands do, called from the flow's stage scripts

# Buffering against crosstalk, which no sign-off limit asks for, on (1) or off (0)
proc crosstalk_buffering {on} {
    set_signoff_parts -noise_cures $on
}

# Estimates of wires from the kit's extraction rules, in place of one resistance and capacitance a layer
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Routing layers of given nets, which global and detailed routing keep to as far as they can
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Longest wire that global and detailed routing may give a net, in microns; such nets are routed first
proc limit_net_length {net microns} {
    set_net_routing -max_length $microns $net
}
