# MODE
set dcu_mode func
set core_period 740.7
set tel_period 5000.0

source constraints/dcu_common.sdc

# SCAN PORTS
# The scan inputs reach only the flops' scan inputs, which scan_en = 0 deselects in this mode,
# so their budget holds in shift mode alone.
set_false_path -from [get_ports scan_in*]

# The scan outputs carry a functional flop while scan_en is low, and only shift mode observes them.
set_false_path -to [get_ports scan_out*]
