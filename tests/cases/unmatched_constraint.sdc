# Deliberate test input: the functional constraints plus one that names a port the design lacks.
source constraints/sdd_func.sdc
set_input_delay 1.0 -clock core_clk [get_ports no_such_port]
