# fast grade, 143.75 MHz
set core_period 6.956

source constraints/functional.sdc
