source $::env(LEVEL_DIR)/plan.tcl

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc bus_width {name} {
  set width 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*" [$port getName]]} {
      incr width
    }
  }
  return $width
}

proc edge_span {side from to} {
  return "$side:[format %.2f $from]-[format %.2f $to]"
}

# PARTITION
# Every pin on the bottom edge, right of the cluster buffer; the order matches
# the link stages on the top's side.
if {[dict get $::plan level] eq "clf_fitter"} {
  set pins [dict get $::plan pins]
  set order [list clk rst_n scan_en test_mode {*}[bus scan_in 8] \
    lnk_valid {*}[bus lnk_data 64] lnk_credit \
    res_credit res_valid {*}[bus res_data 64] {*}[bus scan_out 8]]
  set_io_pin_constraint -group -order -pin_names $order \
    -region [edge_span bottom [dict get $pins from] [dict get $pins to]]
}

# TOP
if {[dict get $::plan level] eq "clf_top"} {
  set pixel [dict get $::plan pins pixel]
  set event [dict get $::plan pins event]
  set host [dict get $::plan pins host]
  set_io_pin_constraint -group -order -pin_names [list clk rst_n pix_valid pix_sof {*}[bus pix_data 24]] \
    -region [edge_span bottom [dict get $pixel from] [dict get $pixel to]]
  set_io_pin_constraint -group -order -pin_names [list evt_valid evt_ready {*}[bus evt_data 64]] \
    -region [edge_span top [dict get $event from] [dict get $event to]]
  set_io_pin_constraint -group -order \
    -pin_names [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 16] {*}[bus apb_pwdata 32] \
      {*}[bus apb_prdata 32] apb_pready apb_pslverr scan_en test_mode {*}[bus scan_in [bus_width scan_in]] {*}[bus scan_out [bus_width scan_out]]] \
    -region [edge_span left [dict get $host from] [dict get $host to]]
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
