POPPY ?= poppy

# RTL in four states, every register from X, with the kit's cell models as a library
rtl_sim = $(POPPY) sim -nospecify +define+FUNCTIONAL $(SIM_DEFINES) --threads $(THREADS) --top $(1) --seed $(2) $(addprefix -v ,$(3)) \
  $(addprefix -I,$(4))

# a gate-level netlist in the same way
gate_sim = $(call rtl_sim,$(1),$(2),$(3),$(4))

# the same with every register and latch of the cells from a random value, drawn from the seed
gate_sim_random = $(call rtl_sim,$(1),$(2),$(3),$(4)) -initreg random:$(2)

# power from activity, in the layout tool
power_analysis = $(LAYPNR) -threads $(THREADS) -no_splash -exit
