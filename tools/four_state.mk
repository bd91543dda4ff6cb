SIM_EXE ?= /usr/local/bin/poppy

# sources listed in $(1); every variable starts unknown, which is the simulator's default
FOUR_STATE_SIM = $(SIM_EXE) sim -f $(1) --top four_state_tb -I tests/common -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) -nospecify --threads 4
