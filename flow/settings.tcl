set design crumhorn_tmu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set sdc_dir constraints
set flow_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# cells
# clock gates come only from tmu_clock_gate, and the block has no latches or three-state buses
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
# a bus holder and an antenna diode are no logic, and the platform keeps dfrbp_2 out to ease congestion
lappend dont_use_cells sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
# scan flip-flops are swapped in after the floorplan, and delay cells are left to hold repair
set synthesis_dont_use {sg13g2_sdf* sg13g2_dlygate*}

# floorplan
# outline of RTL freeze, 3:2, sized for 53% utilization at the start of placement
set die_width 2536.32
set die_height 1693.44
set planned_utilization 0.53
set core_margin 10.08
set site CoreSite
set strip_width 120.0
set pin_channel 110.0
set pair_gap 20.0
set macro_halo 5.0
set upper_macro u_sram_low
set lower_macro u_sram_high

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# pins from the pin placer, or copied from the layout that PINS_FROM names
set pins_from [expr {[info exists ::env(PINS_FROM)] ? $::env(PINS_FROM) : ""}]
# or the pins' edges and order from the layout that PINS_ORDER_FROM names, on a new outline
set pins_order_from [expr {[info exists ::env(PINS_ORDER_FROM)] ? $::env(PINS_ORDER_FROM) : ""}]

# scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_excluded u_tap.*

# power grid
set rail_width 0.44
set stock_stripe_width 2.2
set stock_stripe_pitch 75.6
set stock_stripe_offset 13.6
set feed_stripe_spacing 5.0
set sram_strap_offset 10.0
set sram_strap_pitch 40.0
# a TopMetal1 stripe of each net at the middle of each strip (1), or the regular stripes alone (0)
set strip_stripes 0
# upright straps of each net just inside the centre's edges, or none
set centre_edge_straps {}
# the first grid is the reference of the IR map before the grid work, the final grid is
# derived in the specification from that map and the congestion map
# trunk widths are given for the feed columns at one, three and five sixths of the width
set grid_variants {
    first {
        centre_stripe_step 1
        feed_in_gap 1
        feed_trunk_width {1 10.0 3 10.0 5 10.0}
        sram_strap_width 2.0
        rail_stack_columns 0
    }
    final {
        centre_stripe_step 2
        feed_in_gap 0
        feed_trunk_width {1 30.0 3 30.0 5 30.0}
        sram_strap_width 4.0
        rail_stack_columns 5
    }
}

# placement
set place_density 0.65
# ratio of routing demand to capacity that the placer's swelling of cells aims at; empty leaves
# the placer's own
set place_routability_target ""
# read capture registers where the placer puts them (free), or in front of their macro pins
# (at_pins) this far beyond the halo
set capture_placement free
set capture_row_offset 2.0
# read data nets kept from the timing-driven placement's buffers (1), which would stand between
# the pin and its register, or left to it (0)
set read_nets_kept 0
# spare cells on the legal placement (1), or none (0)
set spare_cells 0
# tie cells of the IDCODE version bits, kept and placed in pairs (1), or none in the netlist (0)
set revision_cells 0

# port regions
set port_region_density 0.5
set port_region_margin 8.0

# largest pin-to-register distance of each interface
set match_register_distance 190
set edge_register_distance 300
set vector_register_distance 250
set status_register_distance 460

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_layers Metal5-TopMetal1
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the Liberty fanout limit of 8 holds on clock nets too
set clock_fanout 8
set clock_tree_skew 0.3
# macro clock pins in the leaf trees (0), or on a branch of their own that arrives this many ns
# before their channel's registers
set macro_clock_lead 0.0
set macro_clock_buffer sg13g2_buf_8
# read capture registers on the tap of the region where they stand (region), or of their
# macros' channel (channel)
set capture_tap region
# the lead counts from the middle of the channel's registers (channel), or from the earliest read
# capture register of the pair (capture)
set macro_clock_reference channel
# the branch delay, as the shortfall above which each cell goes in
set macro_branch_steps {0.75 sg13g2_dlygate4sd3_1 0.33 sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_2}
# spare flip-flops with their clock pin tied (tied), or sinks of the tree (tree)
set spare_flop_clock tied

# timing repair
# the SRAM inputs need hold margin for the router's detours
set hold_margin 0.1
set setup_margin 0.0
# slack kept in hand on the test-mode reset tree, for the routing and extraction to come
set reset_tree_margin 1.0

# routing
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# decap cells before detailed routing (1), or none (0)
set decap_insertion 0

# finish
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# speed grade
# a grade's own file names its constraints and the settings that its period moves
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE).tcl
}

# later release
# a release's own file adds what its layout carries beyond release 1.0's, or beyond its grade's
if {[info exists ::env(LAYOUT_RELEASE)] && $::env(LAYOUT_RELEASE) ne ""} {
    source flow/release_$::env(LAYOUT_RELEASE).tcl
}
