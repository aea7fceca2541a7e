# routing stage hook: nets with a length limit route first and give way last
dict for {name length} $first_nets {
    set_net_routing -max_length $length $name
}
