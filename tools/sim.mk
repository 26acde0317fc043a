VERILATOR ?= verilator
POPPY ?= poppy
YOSYS ?= yosys

# functional cell models from a Liberty file, without the clock gate, whose latch is a state table there
cell_models = $(YOSYS) -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"

# gate-level netlist in two states, every register from a random value
gate_sim = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) --Mdir $(1) -o $(2) --top-module $(2) -I$(3)
gate_run = $(1) +verilator+rand+reset+2 +verilator+seed+$(2)

# RTL in four states, every register from X, with the kit's cell models as a library
rtl_sim = $(POPPY) sim -nospecify +define+FUNCTIONAL --threads $(THREADS) --top $(1) --seed $(2) $(addprefix -v ,$(3))
