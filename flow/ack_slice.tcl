# FLOORPLAN
set die_size {82.566 152.28}  ;# um, frozen with the release 1.0 RTL
set utilization 0.54         ;# cells, taps and macros over the core, after placement
set placed_growth 0.25       ;# placed over synthesized cell area: scan flops, taps, tie and repair buffers
set core_margin 1.08         ;# die edge to core edge
set column_orientations {MY R0 MY R0}   ;# one column a codeword quarter, banks stacked from the south
set south_strip 15.12        ;# rows below the macro stack for the port logic
set macro_pin_halo 1.08      ;# rows kept off the pin edge of a register file
set macro_halo_y 0.54
set macro_track_pin rclk      ;# its centre sets the register files' offset to the M4 tracks
set pin_band_width 6.0       ;# strip beside the pin edge held below full density
set pin_band_density 0.5
set tap_distance 25

# SPARE CELLS
set spare_prefix spare_
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_distance 25           ;# um, straight line from a cell centre to a group centre
set spare_clearance 0           ;# the channels leave no room, and the pin bands keep groups off the pin edges

# PINS
set pin_script flow/slice_pins.tcl
set pin_map flow/ack_slice_pin_map.tcl   ;# release 1.1's pins
set pin_sides {{bottom *}}  ;# edge and port patterns
set pin_layers_vertical M5
set pin_layers_horizontal M4

# POWER GRID
set pdn_pin_layer M6
set strap_pitch 5.4
set macro_strap_pitch 2.7       ;# M5 over the register files
set macro_strap_offset 1.2

# SCAN
set scan_enable_port scan_en
set scan_ports {}               ;# scan_in and scan_out bit of each chain
for {set chain 0} {$chain < 6} {incr chain} {
  lappend scan_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_domain_order {clk}
set scan_excluded_clocks {}
set synchronizer_first_stage *u_meta   ;# first flop of sync2, which must not end a chain
set scan_band 10.0              ;# serpentine band height, um
set scan_hold_corner FF
set scan_skew_allowance 10.0    ;# ps of clock term a shift link may lose before it is charged
set scan_short_link_cost 3.0    ;# um, charged to a link beyond the allowance
set lockup_latch DLLx1_ASAP7_75t_R
# The chain's last latch opens at the falling edge and drives scan_out, which keeps 40% of the period
# outside in every mode. Only the SLVT latch leaves room for that in the functional clock.
set end_latch DLLx1_ASAP7_75t_SL
set scan_out_gate ""            ;# the top gates the outputs

# VIEWS
set view_asynchronous_inputs {rst_n}

# PLACEMENT
set place_density 0.60
set port_buffers 1             ;# a buffer at every port that switches
set max_fanout 24
set routing_layers M2-M6

# CLOCK TREE
set clock_port clk
set clock_buffer BUFx12_ASAP7_75t_R
set clock_wire_layer M5
set clock_routing_layers M4-M6
set early_clock_cells scan_lockup_*_end
set early_clock_buffer BUFx4_ASAP7_75t_R
set max_skew 30                 ;# ps, the port registers' share of the sign-off window

# ROUTING
set routing_adjustment 0.25     ;# share of every layer's tracks kept free of global routes
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold, to match the implant of each neighbour

# TIMING REPAIR
set hold_margin 10              ;# ps, for the top's flat timing of the block
set eco_hold_margin 10          ;# ps, on extracted wires
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set max_hold_buffer_share 0.10  ;# of cell area
set max_slvt_share 0.25         ;# of cells
