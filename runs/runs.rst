Runs
====

Figures are at the slow corner in the flow's own timing unless the stage is
sign-off. Placement and clock-tree figures use the layout constraints, which
leave ``scan_en`` and ``test_mode`` free, so the clock-tree figure is led by
paths from ``test_mode`` to reset pins that no sign-off mode has. Routed
figures are the func mode on extracted wires. Hold before the tree is with ideal clocks and no repair. Overflow at
placement is the global-route estimate made there, and at route the gcell
edges over the adjusted capacity. DRC is the router's count at
route and the kit's deck at sign-off.

==================  =========  ========  ========  =========  =================================  ===  =========  ==============================
run                 stage      WNS (ns)  TNS (ns)  hold (ns)  overflow                           DRC  cell area  record
==================  =========  ========  ========  =========  =================================  ===  =========  ==============================
four lanes          placement  -0.010    -0.061    -0.701     67% of the die over capacity       -    4.035 mm2  trial_synthesis_four_lanes.rst
two lanes, 15351a9  placement  +0.154    0.000     -0.654     826 crowded edges, 12 tracks over  -    2.351 mm2  two_lane_placement.rst
1fbc2ce             cts        -0.70     -35.67    +0.08      -                                  -    2.49 mm2   first_signoff_run.rst
1fbc2ce             route      +0.02     0.000     +0.04      756 edges, all with free tracks    0    2.52 mm2   first_signoff_run.rst
1fbc2ce             sign-off   -0.021    -0.039    +0.061     -                                  0    2.52 mm2   first_signoff_run.rst
62ff137 (ECO)       route      +0.098    0.000     +0.006     -                                  0    2.52 mm2   routed_eco.rst
62ff137 (ECO)       slack      +0.166    0.000     +0.058     -                                  -    2.52 mm2   routed_eco.rst
1ffe060             sign-off   +0.166    0.000     +0.058     -                                  0    2.52 mm2   second_signoff_run.rst
a0e4028             route      +0.10     0.000     +0.05      -                                  0    2.49 mm2   closure_run.rst
a0e4028             sign-off   +0.195    0.000     +0.097     -                                  0    2.49 mm2   closure_run.rst
1.1 trial 1         sign-off   +0.168    0.000     +0.084     -                                  0    2.45 mm2   release_11_clock_tree.rst
1.1 trial 2         placement  -4.010    -2144     -0.41      -                                  -    2.35 mm2   release_11_clock_tree.rst
1.1 trial 3         placement  +0.10     0.000     -0.52      -                                  -    2.37 mm2   release_11_clock_tree.rst
1.1 trial 6         sign-off   +0.231    0.000     +0.083     -                                  0    2.44 mm2   release_11_clock_tree.rst
e9f8c62             route      +0.098    0.000     +0.114     -                                  0    2.46 mm2   release_11_runs.rst
e9f8c62             sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_11_runs.rst
5556e32 (repeat)    sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_11_runs.rst
1.2 trial 1         placement  -         -         -          -                                  -    -          release_12_eco.rst
1.2 trial 2         route      -0.54     -8.885    +0.03      -                                  0    2.46 mm2   release_12_eco.rst
1.2 trial 3         sign-off   -         -         -          -                                  -    2.46 mm2   release_12_eco.rst
9549332 (ECO)       route      +0.098    0.000     +0.114     -                                  0    2.46 mm2   release_12_eco.rst
9549332 (record)    sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_12_eco.rst
647a24f (closure)   sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_12_eco.rst
45e1707 (release)   sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_12_eco.rst
45e1707 (1.1 rec.)  sign-off   +0.246    0.000     +0.117     -                                  0    2.46 mm2   release_12_eco.rst
1.3 trial 1         placement  +0.128    0.000     -0.47      876 edges, all with free tracks    -    2.34 mm2   release_13_compact.rst
1.3 trial 1         route      +0.02     0.000     +0.12      887 edges, all with free tracks    0    2.49 mm2   release_13_compact.rst
1.3 trial 2         placement  +0.018    0.000     -0.48      1,381 edges, all with free tracks  -    2.36 mm2   release_13_compact.rst
1.3 trial 2         route      +0.10     0.000     +0.13      1,686 edges, all with free tracks  0    2.51 mm2   release_13_compact.rst
1.3 trial 3         placement  -0.049    -0.049    -0.46      -                                  -    2.39 mm2   release_13_compact.rst
1.3 trial 6         placement  -0.638    -20.863   -0.47      1,083 edges, all with free tracks  -    2.34 mm2   release_13_compact.rst
4523532 (closure)   placement  +0.124    0.000     -0.49      1,720 edges, all with free tracks  -    2.36 mm2   release_13_compact.rst
4523532 (closure)   route      +0.10     0.000     +0.12      1,684 edges, all with free tracks  0    2.48 mm2   release_13_compact.rst
4523532 (closure)   sign-off   +0.177    0.000     +0.109     -                                  0    2.48 mm2   release_13_compact.rst
4523532 (record)    sign-off   +0.177    0.000     +0.109     -                                  0    2.48 mm2   release_13_compact.rst
d87a48b (release)   sign-off   +0.177    0.000     +0.109     -                                  0    2.48 mm2   release_13_compact.rst
1.4 clear trial 1   eco route  -0.93     -0.93     +0.09      -                                  0    2.48 mm2   release_14_late_clear.rst
1.4 clear trial 2   eco route  -0.36     -0.57     +0.09      -                                  0    2.48 mm2   release_14_late_clear.rst
1.4 clear trial 3   eco route  -0.86     -1.04     +0.09      -                                  0    2.48 mm2   release_14_late_clear.rst
1.4 clear trial 4   eco route  -0.50     -0.50     +0.09      -                                  0    2.48 mm2   release_14_late_clear.rst
2b0a06f (stage)     eco route  +0.10     0.000     +0.09      -                                  0    2.48 mm2   release_14_late_clear.rst
3ae8bf9 (record)    sign-off   +0.177    0.000     +0.103     -                                  0    2.48 mm2   release_14_late_clear.rst
e7ecf78 (clean)     sign-off   +0.177    0.000     +0.103     -                                  0    2.48 mm2   release_14_late_clear.rst
e91e641 (release)   sign-off   +0.177    0.000     +0.103     -                                  0    2.48 mm2   release_14_late_clear.rst
==================  =========  ========  ========  =========  =================================  ===  =========  ==============================

Other records: *Branch-term clamp at high amplitude* (model), *Mutant runs*,
*Second mutant run* and *Third mutant run* (testbench), *Gate-level power*,
*Release 1.0 runs*, *Release 1.1 clock tree*, *Release 1.1 runs*,
*Release 1.2 change*, *Release 1.3 derivative* and *Release 1.4 change*. The release 1.1 closure run
drew ``place_units.png`` and ``clock_tree.png``, the change's stage
``release_12_units.png`` and the derivative's closure run
``release_13_units.png``, and the metal-only stage of release 1.4
``release_14_units.png``. Rows of release 1.3 are the derivative's trials and
its closure, record and release runs. Rows of release 1.4 are the trials of
the clear's path on release 1.3's routed layout, the stage as committed, and
its record, clean and release runs; its stage adds no cell, so every row has release 1.3's cell
area. Rows of
release 1.2 are the change's ECO stage on the routed layout of release 1.1,
trial 1 with hold repair over the whole design (2,594 cells touched, undone),
trial 2 with the search register away from its clock leaf, and trial 3 the
first sign-off run, stopped after its electrical and equivalence failures.

``signoff.csv`` holds the main figures of each configuration's record run:
``cck_rsse`` from the release 1.1 record runs (run records *Release 1.1 runs*
and *Release 1.2 change*, equal values), ``cck_rsse_eco`` from the release 1.2 record run (run record *Release 1.2
change*), ``cck_rsse_compact`` from the release 1.3 record run (run record
*Release 1.3 derivative*) and ``cck_rsse_compact_eco`` from the release 1.4
record run (run record *Release 1.4 change*). The sign-off command writes it
when run with ``--record``, and it is not edited by hand.
