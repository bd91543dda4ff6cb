# standard grade, 115 MHz
set core_period 8.695

source constraints/functional.sdc
