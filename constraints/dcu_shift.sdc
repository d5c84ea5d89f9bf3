# MODE
set dcu_mode shift
set core_period 4000.0
set tel_period 4000.0

source constraints/dcu_common.sdc
