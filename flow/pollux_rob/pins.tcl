proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# ingress on the west edge at the centre channel, over the height that its lanes take (config.tcl)
set centre_channel_y [expr {([lindex $slot_y 1] + $partition_height + [lindex $slot_y 2]) / 2}]
set_io_pin_constraint -pin_names [port_names {in_valid in_ready in_data[*]}] \
  -region left:[expr {$centre_channel_y - $ingress_span / 2}]-[expr {$centre_channel_y + $ingress_span / 2}]

# egress and handle return on the east edge, at the same height
set egress_span 18.0
set_io_pin_constraint -pin_names [port_names {out_valid out_ready out_data[*] cr_valid cr_ready cr_handle[*]}] \
  -region right:[expr {$centre_channel_y - $egress_span / 2}]-[expr {$centre_channel_y + $egress_span / 2}]

# apb on the north edge, above the top block area east of the keep-out
set block_area_x0 [lindex $keepout 2]
set block_area_x1 [lindex $slot_x 2]
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_*}] -region top:$block_area_x0-$block_area_x1

# clock and core reset at the middle of the north edge
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region top:[expr {$die_width / 2 - 2.0}]-[expr {$die_width / 2 + 2.0}]

# test on the south edge, clear of the keep-out
# The chains of the west column (partitions 0 to 2) leave west of the keep-out, all others east of it.
set west_chains [port_names [concat {*}[lmap k {0 1 2 3 4 5} { list scan_in\[$k\] scan_out\[$k\] }]]]
set east_test [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set east_test [lmap name $east_test { expr {$name in $west_chains ? [continue] : $name} }]
set_io_pin_constraint -pin_names $west_chains -region bottom:2.0-[expr {[lindex $keepout 0] - 2.0}]
set_io_pin_constraint -pin_names $east_test -region bottom:[expr {[lindex $keepout 2] + 2.0}]-[expr {$die_width - 2.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
