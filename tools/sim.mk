VERILATOR ?= verilator
POPPY ?= poppy
YOSYS ?= yosys
STA ?= sta

# functional cell models from a Liberty file, without the clock gate, whose latch is a state table there
cell_models = $(YOSYS) -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"

# gate-level netlist in two states, every register from a random value
gate_sim = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) --Mdir $(1) -o $(2) --top-module $(2) -I$(3)
gate_run = $(1) +verilator+rand+reset+2 +verilator+seed+$(2)

# the same netlist writing the activity of every net and cell pin (SAIF), names with a leading underscore kept
gate_activity_sim = $(call gate_sim,$(1),$(2),$(3)) --trace-saif --trace-underscore

# RTL in four states, every register from X, with the kit's cell models as a library
rtl_sim = $(POPPY) sim -nospecify +define+FUNCTIONAL --threads $(THREADS) --top $(1) --seed $(2) $(addprefix -v ,$(3))

# static timing and power in OpenSTA
power_analysis = $(STA) -no_init -no_splash -threads $(THREADS) -exit
