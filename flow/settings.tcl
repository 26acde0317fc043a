set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tail_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set decision_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

# the sign-off configuration that the flow builds
set configuration $::env(CONFIG)

# floorplan
set core_margin 10.0
switch $configuration {
  cck_rsse - cck_rsse_eco {
    set core_utilization 0.56
    set die_aspect 1.6
    # The outline is frozen with the RTL. These are the core's width and height that the netlist's area gave
    # at 56%, which make the die 2846.72 x 1777.70 um once the rows are snapped to the sites.
    set core_size {2826.72 1757.70}
    set macro_plan {lane0 {lane band} decision {middle band} lane1 {lane band}}
  }
  cck_rsse_compact - cck_rsse_compact_eco {
    set core_utilization 0.62
    set die_aspect 1.0
    # The largest core of whole sites and rows that the square slot of 2,134.1 um takes with the margin:
    # a die of 2133.92 x 2133.02 um.
    set core_size {2113.92 2113.02}
    set macro_plan {lane0 {below middle} decision {core bottom} lane1 {above middle}}
  }
  default {
    error "settings: no configuration $configuration"
  }
}
# cell area at placement over the netlist's with scan flops, from the first placement: repair and ties
set placement_growth 1.12
set site CoreSite
set west_column 160.0
set middle_band 600.0
set pair_channel 64.0
set macro_halo 40.0
set pin_keepout 4.0
set macro_blocked_layers {Metal2 Metal3 Metal4}
set tail_pattern {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_tail_ram\.u_(low|high)$}
set decision_pattern {^u_traceback\.u_decision_ram\.u_(low|high)$}
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set port_buffer sg13g2_buf_2
set clock_port_buffer sg13g2_buf_4

# pins by edge
set west_pins {chip_* tent_*}
set east_pins {dec_*}
set north_pins {ring_*}
set south_pins {clk clk_ring rst_n rst_ring_n test_mode scan_en scan_in* scan_out*}

# scan
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set core_chains 16
set ring_chain 16
set chain_end_excluded {*first_stage*}

# power grid
set rail_width 0.44
# Metal5 straps lie midway between rails: wider ones leave no room for the rails' stacked vias to TopMetal1
set metal5_width 1.2
set metal5_pitch 37.8
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set macro_strap_width 1.8
set macro_strap_pitch 10.0

# spare cell groups for metal-only fixes, none in release 1.x
set spare_cells {}
if {$configuration in {cck_rsse_compact cck_rsse_compact_eco}} {
  set spare_cells {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_1
    mux sg13g2_mux2_1 xor sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  }
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# inputs tied high, every other input low: the flops' resets held inactive, and enough others that one
# tie-high cell takes its fanout
set spare_high_pins {flop0 RESET_B flop1 RESET_B nand0 A nand0 B nand1 A nand1 B xor A xor B}
set spare_tie_fanout 8
set spare_distance 150.0
# groups on a hexagonal grid of this radius, which leaves room for the groups that move off macros
set spare_grid_radius 153.0

# placement
set place_density [expr {$configuration in {cck_rsse_compact cck_rsse_compact_eco} ? 0.70 : 0.62}]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set global_route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.25
# Leaves aim at 120 ps at the registers at the slow corner (the libraries' pace gives 92.5), about 85 ps
# at typical, so a leaf takes its eight registers over a wider area and fewer leaves and levels are needed.
set cts_max_slew 0.12
# The SRAMs' clock pins are clocked this much ahead of their read-capture registers, from ungated nets
# this near. Their own buffer and its wire add about the branch delay behind the net.
set sram_clock_advance 0.3
set sram_branch_delay 0.3
set sram_clock_reach 1000.0
set sram_clock_tries 8
set sram_clock_buffer sg13g2_buf_8
# setup margin at the tree for the wires to come
set cts_setup_margin 0.1
set hold_margin 0.08
set sram_hold_margin 0.1

# routing
set route_setup_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc}

# routed ECO
# Sign-off extracts once with the kit's rules and scales wire capacitance by corner, so the ECO does the same.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set wire_cap_scale {slow 1.12 fast 0.88}
set eco_constraints constraints/func.sdc
set eco_setup_margin 0.1
set eco_hold_margin 0.11
