Trial synthesis at four lanes
=============================

The first synthesis of the full RTL, at four lanes, gave 230,658 cells and
3,788,408 um2 of standard cells, twice the planned 110,000 cells and 2.2 mm2.
A second synthesis with every module kept gave the counts by unit.

==============  ========  ============
unit            cells     area (um2)
==============  ========  ============
lane (each)     44,654    595,024
acs_bank        24,482    355,358
tail_builder    7,824     134,212
best_state      6,767     79,429
traceback       4,884     81,471
chip_input      479       16,754
==============  ========  ============

The lanes hold 77% of the cells. Each lane builds 64 candidates a cycle, and
each candidate needs the last transform stage (two 12-bit adders), the
magnitude compare and phase pick, the shift by ``2^(a+1)``, the clamp compares,
an 18-bit metric adder and 36 flops, about 500 cells. This is the function of
the lane, not an inefficiency, so the count scales with the lane count.

The placement of this netlist on a 3,622 x 2,253 um core at 56.7% reached a
worst setup slack of -0.010 ns (TNS -0.061 ns) before the clock tree, but
global routing found 67% of the die over its track capacity, with edges at up
to 24 times their capacity beside the macro column.

Decision
--------

The sizing rule sets LANES to the value from 2 to 5 whose cell count comes
nearest 110,000. Two lanes give 128,819 cells (flat synthesis of the same RTL
with LANES = 2), three about 185,000 and four 230,658, so LANES is 2. The
survivors then stream in 32 cycles and the recursion is 44 cycles, within the
required 64/LANES + 14 = 46. The locked sign-off goal of 30 cycles was written
for four lanes and stays listed as pending.
