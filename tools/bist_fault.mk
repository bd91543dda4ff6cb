SIM_EXE ?= /usr/local/bin/poppy

# sources listed in $(1), the fault defines among them
BIST_FAULT_SIM = $(SIM_EXE) sim -f $(1) --top bist_fault_tb -I tests/common -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) -nospecify --threads 4
