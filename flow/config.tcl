# KIT
# Sign-off reads the layout with the flow platform's views of the IHP SG13G2 kit, so the layout
# is built from the same LEF and Liberty files.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set ram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ram_lef $kit/lef/$ram_master.lef
set corner_libs {
  slow {lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {lib/sg13g2_stdcell_fast_1p32V_m40C.lib lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
set site CoreSite
set row_height 3.78

# Clock gates come only from the wrapper; fill, decap and antenna cells have steps of their own
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
                    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# WIRES
# Capacitance per um is a least-squares fit of the sign-off's slow-corner extraction of release 1.3's
# routed database against each net's routed length by layer (make rc-correlation). Metal5 had half
# the extracted value before. Metal1 carries no routed signal, so its capacitance stays at the least
# positive value. Resistance is unchanged.
set layer_rc {
  Metal1 8.54576e-03 1.0e-10
  Metal2 2.53519e-03 1.64539e-04
  Metal3 1.54329e-03 2.16973e-04
  Metal4 6.31424e-04 1.97298e-04
  Metal5 6.84051e-04 1.69099e-04
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3}
set signal_wire_layers {Metal2 Metal3}
set clock_wire_layers {Metal4 Metal5}
set rc_rules $kit/rcx_patterns.rules

# LAYERS
# Signals may use Metal1 to Metal5; the router starts above the cell pins on Metal2
set signal_layers {Metal1 Metal5}
set route_layers {Metal2 Metal5}
set supply_top_layer TopMetal1
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# FLOORPLAN
# Outline fixed at RTL freeze: the core height at which the synthesized scan netlist fills 62% of the
# core outside the RAMs (the floorplan report prints that height)
set core_height 1661.5
if {[info exists ::env(FLOW_CORE)] && $::env(FLOW_CORE) ne ""} {
  set core_height [lindex $::env(FLOW_CORE) end]
}
set die_aspect 1.7
set target_utilization 0.62
# Core margins keep the core corner on the Metal2 track grid and the row grid
set core_margin_x 19.68
set core_margin_y 18.9
set pair_gap_rows 1
set ram_halo 2.0
set min_pair_gap 2.0

# RAM places: stack, pair (0 south to 2 north), RAM (upper R0 pins down, lower MX pins up)
set ram_places {
  bank0  {west 0 lower}
  bank1  {west 0 upper}
  bank2  {west 1 lower}
  bank3  {west 1 upper}
  bank4  {west 2 lower}
  bank5  {west 2 upper}
  bank6  {east 2 upper}
  bank7  {east 2 lower}
  bank8  {east 1 upper}
  bank9  {east 1 lower}
  bank10 {east 0 upper}
  coef   {east 0 lower}
}
set bank_name_pattern {gram}
set coef_name_pattern {coef}

# PINS
set south_pin_layer Metal2
set side_pin_layer Metal3
# Ten Metal2 tracks, so that the 261 south pins fit the centre column of the frozen outline
set south_pin_pitch 4.8
set side_pin_pitch 1.68
set west_pin_band 1
set east_pin_band 1

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap {width 2.2 spacing 4.0 pitch 75.6 offset 13.6}
set ram_strap {width 1.8 spacing 2.0 pitch 20.0 offset 5.0}

# SCAN
set scan_chain_count 16
set scan_clock_chains {clk {0 14} pclk {15 15}}
set scan_flops {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# Only the synchronizer wrappers name a register stage1
set sync_first_stage_pattern {*.stage1*}
set scan_stripe_height 60.0
# scan_en is constant in both sign-off modes, so its tree is held only to the slew and capacitance limits: the leaves,
# eight SE pins along a stripe, take the smallest buffer, and the levels above keep the larger one for their wires
set scan_enable_buffer sg13g2_buf_4
set scan_enable_leaf_buffer sg13g2_buf_1
set scan_enable_fanout 8
set scan_out_buffer sg13g2_and2_2
set scan_data_pin SCD

# PLACEMENT
# Limits on cell area over free area, region by region, at each stage that places cells: release 1.7's figures
# (make stage-cells on its layout) rounded up to the next whole percent, so that no region of a later layout is
# denser than release 1.7's was at the same stage. A stage's limits apply only to its own database.
set utilization_limits {
  3_place          {band_west_0 0.69 band_west_1 0.67 band_west_2 0.69 band_east_0 0.68 band_east_1 0.69
                    band_east_2 0.70 centre 0.72 core 0.71}
  4_cts            {band_west_0 0.73 band_west_1 0.65 band_west_2 0.74 band_east_0 0.72 band_east_1 0.70
                    band_east_2 0.75 centre 0.77 core 0.75}
  5_1_global_route {band_west_0 0.74 band_west_1 0.66 band_west_2 0.74 band_east_0 0.73 band_east_1 0.72
                    band_east_2 0.76 centre 0.78 core 0.76}
  5_route          {band_west_0 0.74 band_west_1 0.66 band_west_2 0.74 band_east_0 0.73 band_east_1 0.72
                    band_east_2 0.76 centre 0.78 core 0.76}
}
set place_density 0.68
set place_seed 1
set band_mouth_blockage 0
set band_mouth_depth 40.0
set band_mouth_density 50
# Nets of a RAM pin with more pins than this (ties, clock) keep their cells free
set ram_side_net_pins 4
set ram_side_density 0.7

# TIES
# Tie cells whose nets placement splits, and the most loads that a tie cell keeps (the kit's fanout limit)
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_net_fanout 8

# SPARE CELLS
# Every row point lies within spare_reach of each kind of spare. The lattice pitch keeps a few
# micrometres from that reach, less the error of the sampled row points.
set spare_reach 150.0
set spare_grid_step 12.0
set spare_lattice_margin 4.0
set spare_masters {
  inv      sg13g2_inv_1
  nand2    sg13g2_nand2_1
  nor2     sg13g2_nor2_1
  and2     sg13g2_and2_1
  or2      sg13g2_or2_1
  aoi21    sg13g2_a21oi_1
  oai21    sg13g2_o21ai_1
  mux2     sg13g2_mux2_1
  xor2     sg13g2_xor2_1
  buf      sg13g2_buf_2
  delay    sg13g2_dlygate4sd3_1
  flop     sg13g2_sdfrbpq_1
  tie_high sg13g2_tiehi
  tie_low  sg13g2_tielo
}
# Three rows a module, south to north
set spare_rows {
  {flop 1 mux2 1 delay 1}
  {flop 1 xor2 1 buf 1 tie_high 1}
  {inv 2 nand2 1 nor2 1 and2 1 or2 1 aoi21 1 oai21 1 tie_low 3}
}
set spare_module_width 25.92
# The kit's fanout limit of 8 sets four tie cells a module
set spare_ties {
  tie_high_1 {nand2_1.A nand2_1.B and2_1.A and2_1.B}
  tie_low_1  {inv_1.A inv_2.A nor2_1.A nor2_1.B or2_1.A or2_1.B xor2_1.A xor2_1.B}
  tie_low_2  {aoi21_1.A1 aoi21_1.A2 aoi21_1.B1 oai21_1.A1 oai21_1.A2 oai21_1.B1 buf_1.A delay_1.A}
  tie_low_3  {mux2_1.A0 mux2_1.A1 mux2_1.S flop_1.D flop_2.D}
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Release 1.7's 60 um left 56% of the leaves with three registers or fewer; at 120 um they fill (run 53b).
set clock_cluster_size 8
set clock_cluster_diameter 120.0
# Slew aim at the register clock pins at the slow corner. The sign-off bound is 150 ps at the typical corner, about
# two thirds of the slow corner's slew; 0.16 ns took deeper trees of larger buffers (run 53q).
set clock_max_slew 0.20
set clock_gate_pattern sg13g2_*lgcp_*
# Skew at the registers is held to 250 ps at the slow corner. The tree builder spends skew on data paths
# unless it is bounded, and routing adds about 90 ps to its estimate, so it gets 150 ps.
set clock_skew_bound 0.25
set clock_max_skew 0.15
# The RAM clock pins run this far ahead of the mean register arrival at the slow corner, since the read
# data appears up to 6.6 ns after A_CLK there. They hang on a tree of their own from the clock port, and trim
# buffers bring each to the aim. Placement estimates read the offset about 0.1 ns longer than the routed
# extraction, which gave 1.26 to 1.30 ns for an aim of 1.4 (run 35c), and 1.41 to 1.44 ns for an aim of 1.5 in
# release 1.6's trial (run 42a).
set ram_clock_offset 1.55
# Leaves more than this ahead of the latest register on the routed extraction get a buffer in front of their
# driver, about 0.09 ns at the slow corner and 0.04 ns at the fast one, or failing that a smaller driver. A change
# must leave the leaf's registers this much setup slack on their outputs and hold slack on their inputs at either
# corner: the repair margins and 0.05 ns for the nets that are routed again.
set skew_trim_aim 0.23
set skew_trim_buffer sg13g2_buf_1
set skew_trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set skew_trim_setup_guard 0.10
set skew_trim_hold_guard 0.07
# Hold fixes for a trimmed leaf's inputs that miss the hold guard, smallest delay first
set skew_trim_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
# Window of the RAM offset on the routed extraction at the slow corner
set ram_offset_low 1.45
set ram_offset_high 1.55
set ram_clock_buffer sg13g2_buf_16
set ram_clock_trim_buffer sg13g2_buf_4

# Registers on port paths stay within 2% of the period or 300 ps, whichever is more, of the mean arrival
set port_skew_share 0.02
set port_skew_floor 0.3

# Every clock pin of the RAM's Liberty, the BIST port's A_BIST_CLK beside A_CLK. Both pins of a RAM share one net,
# so they get the same tree, trim, hold margin and reports.
proc ram_clock_pin_names {} {
  set names {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$::ram_master] -filter "is_clock == 1"] {
    dict set names [get_property $pin name] 1
  }
  if {[dict size $names] == 0} {
    error "no clock pin of $::ram_master in the libraries read"
  }
  return [dict keys $names]
}

proc ram_clock_pins {} {
  set rams [get_cells * -filter "ref_name == $::ram_master"]
  set pins {}
  foreach name [ram_clock_pin_names] {
    lappend pins {*}[get_pins -of_objects $rams -filter "lib_pin_name == $name"]
  }
  return $pins
}

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.02
# Repair on global routes holds each load to 68% of its limit. With the fitted layer values, the
# global-routing estimate of a net whose extracted load is above 70% of its limit fell short of the
# extraction by up to 31.6% (a repair buffer whose detailed route detours over Metal5).
set cap_margin 32
# The RAM inputs need up to 1 ns of hold at the slow corner. Their clock pins get the SDC's hold
# uncertainty of 0.05 ns plus 0.1 ns, so that repair keeps that margin there alone.
set ram_hold_uncertainty 0.15

# ROUTING
# Shares of each layer's tracks that global routing leaves free for the detailed router
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REPORTS
# The stall register's output, which reaches every sample-path enable and RAM enable
set stall_net u_subtract.stall
set ram_enable_pin A_MEN
