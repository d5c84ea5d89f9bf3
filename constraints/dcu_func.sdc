# MODE
set dcu_mode func
# The grade's clk_core period, from make or from the sign-off mode's vars
set core_period $::env(CORE_PERIOD_PS)
set tel_period 5000.0

source constraints/dcu_common.sdc

# SCAN PORTS
# The scan inputs reach only the flops' scan inputs, which scan_en = 0 deselects in this mode, so
# their setup budget holds in shift mode alone. Hold stays, since shift mode checks the same paths
# for it, and the layout repairs them from this file.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs carry a functional flop while scan_en is low, and only shift mode observes
# them. Their hold check stays for the same reason.
set_false_path -setup -to [get_ports scan_out*]
