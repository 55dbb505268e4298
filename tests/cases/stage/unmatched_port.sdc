# Functional mode with a misspelt port, a deliberately bad case

source constraints/ctu_func.sdc
set_false_path -to [get_ports out_word*]
