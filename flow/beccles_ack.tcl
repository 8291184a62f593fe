# FLOORPLAN
set core_margin 1.08          ;# die edge to core edge
set slice_master ack_slice
set slice_orientations {{u_slice0 MX} {u_slice1 R0} {u_slice2 R0} {u_slice3 R0}}
set slice_halo 2.16           ;# rows kept off every slice edge
set channel 10.0              ;# between neighbouring slices, and between the tile and slice 1
set channel_max 12.0
set strip_height 45.0         ;# under slices 1 to 3, for their ports and the readout bus
set pin_edge_band 2.16        ;# rows kept empty under the pin edges of slices 1 to 3
set staging_pin_band 4.32     ;# placed at a lower density west of the staging memory's pins
set staging_pin_band_density 50   ;# percent
set control_height 20.0       ;# under slice 0, for AHB-Lite, TAP and MBIST control
set timer_macro u_timer.u_mem_timer.u_ram_timer
set staging_macro u_staging.u_mem.u_ram_stage
set macro_orientations {{u_timer.u_mem_timer.u_ram_timer MY} {u_staging.u_mem.u_ram_stage R0}}
set macro_halo 2.16
set notch_fraction_range {0.30 0.40}
set tap_distance 25

# SPARE CELLS
set spare_prefix spare_
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_distance 25           ;# um, straight line from a cell centre to a group centre
# Groups keep up to 20 um from the macros where the distance allows. Nearer the slices' pin edges,
# the strip's groups left one to three gcell edges over capacity under slice 1 after global route.
set spare_clearance 20          ;# um

# PINS
set pin_script flow/top_pins.tcl
set pin_map flow/beccles_ack_pin_map.tcl   ;# release 1.1's pins
set pin_sides {
  {left {clk rst_n arr_* now_us*}}
  {top {frm_* req_* due_*}}
  {bottom {h* tck tms tdi tdo trst_n scan_*}}
}
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# POWER GRID
set pdn_pin_layer M9
set bump_pitch 50.0
set bump_offset 12.5
set mesh_width 2.0            ;# M8 and M9, the largest width of both
set mesh_pitch 10.0
set m7_pitch 10.8

# SCAN
# scan_in and scan_out [5:0] run through slice 0, [11:6] through slices 1, 2 and 3 in series.
set scan_enable_port scan_en
set scan_ports {}
for {set chain 12} {$chain < 16} {incr chain} {
  lappend scan_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_domain_order {clk hclk}
set scan_excluded_clocks {tck}   ;# the TAP holds test_mode through shift
set synchronizer_first_stage *u_meta
set scan_band 10.0
set scan_hold_corner FF
set scan_skew_allowance 5.0     ;# ps of clock term a shift link may lose before it is charged
set scan_short_link_cost 4.0    ;# um, charged to a link beyond the allowance
set lockup_latch DLLx1_ASAP7_75t_R
set end_latch ""
set scan_out_gate AND2x2_ASAP7_75t_R   ;# every scan_out, slice chains included

# PLACEMENT
# The strip under slices 1 to 3 is full of buses. Its cells gather under the pin edges of slices 1
# and 2 while the east end stays empty, and at 0.47 and above one gcell edge there stayed over its
# capacity after repair.
set place_density 0.44
set max_fanout 24
set routing_layers M2-M7

# CLOCK TREE
set clock_port clk
set clock_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M7
set max_skew 30                 ;# ps, the port registers' share of the sign-off window
set memory_clock_pin clk
set memory_clock_reach 30.0      ;# um from its leaf buffer, beyond which a memory gets a buffer of its own
set slice_clock_pin clk
set fabric_clock_port hclk
set fabric_clock_buffer BUFx4_ASAP7_75t_R   ;# delays the hclk root to the clk insertion

# ROUTING
# M4 and M6 carry the buses along the strip and lose a track in ten to the grid's stacks at every
# M7 strap, so they keep no reserve. The vertical layers keep a fifth for the detailed router, and
# M2, whose rails already take a track in seven, a little less.
set routing_adjustments {M2 0.15 M3 0.2 M4 0.0 M5 0.2 M6 0.0 M7 0.2}
set route_calls 3
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# TIMING REPAIR
set hold_margin 15              ;# ps, for the change from estimated to extracted wires
set slice_reset_bound 1176      ;# ps, rst_n to the slice pins, the functional period
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set max_hold_buffer_share 0.10  ;# of cell area
set max_slvt_share 0.25         ;# of cells
set eco_hold_margin 10          ;# ps, on extracted wires
set eco_setup_margin 5          ;# ps, functional setup after the test pass
set test_sdc sdc/beccles_ack/capture.sdc   ;# hold in shift and capture, with scan_en free
set test_mode_pins {u_ctrl.u_tap.test_mode*/QN}   ;# held by case analysis in every mode

# VIEWS
set view_asynchronous_inputs {rst_n hresetn trst_n}
