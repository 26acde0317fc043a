Runs
====

Figures are at the slow corner, before the clock tree unless a stage after it
is named. Hold before the tree is with ideal clocks and no repair. Overflow is
the global-route estimate made at placement.

=====================  ===========  ========  =======  ========  ===========================  =====  =============  ===============================
run                    stage        WNS (ns)  TNS (ns) hold (ns)  overflow                     DRC    cell area      record
=====================  ===========  ========  =======  ========  ===========================  =====  =============  ===============================
four lanes             placement    -0.010    -0.061   -0.701    67% of the die over          -      4.035 mm2      trial_synthesis_four_lanes.rst
                                                                 capacity
two lanes, 15351a9     placement    +0.154    0.000    -0.654    826 crowded gcell edges,     -      2.351 mm2      two_lane_placement.rst
                                                                 at most 12 tracks over
=====================  ===========  ========  =======  ========  ===========================  =====  =============  ===============================

Other records: ``branch_term_clamp.rst`` (model), ``first_mutant_run.rst``
(testbench).
