# Layout settings

# Take a value from the environment, else the default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Locations
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set top_module [setting DESIGN_TOP order_encoder]
set kit_dir [setting KIT_DIR $project_dir/build/kit]
set netlist [setting SYNTH_NETLIST $project_dir/build/synth/order_encoder.v]
set func_sdc [setting FUNC_SDC $project_dir/constraints/order_encoder_func.sdc]
set shift_sdc [setting SHIFT_SDC $project_dir/constraints/order_encoder_shift.sdc]
set pnr_dir [setting PNR_DIR $project_dir/build/pnr]
set report_dir $pnr_dir/reports
set layout_hook [setting LAYOUT_HOOK ""]
file mkdir $report_dir

# Views
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64}
set tech_lef [lindex [glob $kit_dir/lef/asap7_tech_*.lef] 0]
set cell_lefs [lsort [glob $kit_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/lef/$master.lef
  lappend macro_libs $kit_dir/lib/NLDM/$master.lib
}
set lib_dir $kit_dir/lib/NLDM
set slow_libs [concat \
  [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] \
  $macro_libs]
set typical_libs [concat \
  [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]] \
  $macro_libs]
set fast_libs [concat \
  [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_FF_nldm_*.lib*]] \
  $macro_libs]
set corner_libs [list slow $slow_libs typical $typical_libs fast $fast_libs]
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl

# Cells the layout steps may not add
# The fractional drives (*x1p*, *xp*) are barred as in the kit's flow set-up, which gives no reason. Of
# them, hold repair alone may use the delay cells (below). Clock gates come from the RTL, negative-edge
# scan flops and the x4 flops have no use here (no falling-edge register, no scan twin), and SLVT is left
# to synthesis, which holds its share. Repair may size the scan flops up, because x1 launch flops drove
# nine loads on the worst paths.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* *_SL}

# Floorplan
set start_utilization 0.48
set aspect_ratio 1.4
# The die that 48% starting utilization at 1.4:1 gave from the synthesized netlist's measured areas at RTL
# freeze (21,556 um2 of cells at their scan twins' sizes, 9,871.5 um2 of macros); FROZEN_DIE=none sizes it afresh
set frozen_die [setting FROZEN_DIE {305.424 218.160}]
set site_name asap7sc7p5t
set core_margin 1.08
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4}
set macro_halo 1.0
set min_channel 8.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The pins stand where release 1.0 put them, as the committed pin order lists them; FROZEN_PINS=none
# places them afresh by side
set frozen_pins [setting FROZEN_PINS $project_dir/doc/pin_order.rst]
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set supply_volts 0.7
set rail_width 0.018
set row_pitch 0.54
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set macro_m5_width [setting MACRO_M5_WIDTH 0.312]
set macro_m5_pitch [setting MACRO_M5_PITCH 2.16]
set mesh_width 1.6
set mesh_pitch [setting MESH_PITCH 8.0]
set stack_rows [setting STACK_ROWS 6]
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_size 16.0
set macro_power_mw {fakeram7_128x64 2.0 fakeram_256x64 3.0 fakeregfile_128x64 2.0}
set logic_activity 0.2
set ir_limit_pct 2.0

# Scan
set scan_clocks {core_clk mac_clk}
set scan_chains_by_clock {core_clk 40 mac_clk 2}
set scan_max_length 850
set scan_mux_cell AO22x1_ASAP7_75t_L
set scan_inverter_cell INVx2_ASAP7_75t_L
set scan_buffer_cell BUFx4_ASAP7_75t_L
set scan_output_gate_cell AND2x2_ASAP7_75t_L
set scan_enable_fanout 24
# Both modes hold scan_en constant, so repair never sizes its tree; the layout steps size it to this slew
set scan_enable_slew 200

# Placement
set place_density [setting PLACE_DENSITY 0.62]
set ocv_derate 0.05
set slow_setup_target {core_clk -0.050 mac_clk -0.064}
set bump_origin {VDD {25.0 25.0} VSS {50.0 50.0}}

# Clock tree
set port_buffer BUFx4_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew [setting CLOCK_MAX_SKEW 30]
# The constraints limit clock-path slew to 60 ps. Routing and extraction added up to 10 ps to the
# placement estimate at the slow corner, so the tree is built to 50 ps.
set clock_tree_slew 50
set clock_gate_cell ICGx3_ASAP7_75t_L
# A macro is clocked one tree level (about 30 ps) early where its inputs keep this much setup at SS after
# the tree, before repair: the setup margin, the level and 15 ps for the repair's own moves
set macro_early_setup 100
# The project aims at +50 ps of setup at the slow corner in sign-off (5% of the period), so every setup
# repair keeps 55 ps in hand, and hold repair may not take it. At a margin of 5 ps, hold buffers on a
# descriptor store's address left 10.7 ps after the tree.
set setup_margin [setting SETUP_MARGIN 55]
set hold_margin [setting HOLD_MARGIN 10]

# Hold repair may use the kit's RVT delay cells, which give about 34 ps on 0.102 um2 where a BUFx2 gives
# 13 ps on 0.073 um2 (FF, light load). As repeaters they are slow (an HB4xp67 on 10 fF at SS gives 185 ps
# and 225 ps of slew), so every other repair bars them, and one left on a net of more than 5 fF or in front
# of a macro pin (5 fF an input) gets a BUFx2 behind it. Swapped for a BUFx2 instead, 427 of them lost
# their delay at the tree and took 499 more hold buffers to mend.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set hold_buffer_cell BUFx2_ASAP7_75t_R
set delay_cell_max_load 5.0

# Data slew: the limit is 320 ps at SS and the project aims at 250 ps, so the layout steps repair to
# 240 ps, because routing adds a little on long nets
set data_slew_target [setting DATA_SLEW_TARGET 240]

# Routing
set route_adjustment [setting ROUTE_ADJUSTMENT 0.25]
set route_setup_floor [setting ROUTE_SETUP_FLOOR -100]
set route_drc_iterations 64

# ECO, on sign-off's own parasitics
# The ECO keeps 2 ps of hold and pads nothing more: its repair otherwise pads ends that meet the margin
# narrowly, which took 1,887 buffers on release 1.1's layout where hold already met it by 4.9 ps.
set eco_hold_margin [setting ECO_HOLD_MARGIN 2]

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
