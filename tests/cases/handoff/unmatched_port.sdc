set_false_path -to [get_ports no_such_port]
