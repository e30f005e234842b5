# PIN ORDER
# Each edge lists its ports in order, as name and width: west to east on the
# north and south edges, south to north on the west and east edges. The north
# edge follows the compute tile's pin order. On the X edges the credits sit
# mid-edge, nearest the switch allocator, because an X credit is counted in
# the cycle it arrives.
set north_order {
  yp_out_credit 3  yp_in_valid 1  yp_in_flit 136
  lcl_in_valid 1  lcl_in_ready 1  lcl_in_head 1  lcl_in_tail 1  lcl_in_user 3  lcl_in_data 128
  lcl_out_valid 1  lcl_out_ready 1  lcl_out_head 1  lcl_out_tail 1  lcl_out_mark 1  lcl_out_user 3  lcl_out_data 128
  yp_out_valid 1  yp_out_flit 136  yp_in_credit 3
}
set south_order {
  ym_out_credit 3  ym_in_valid 1  ym_in_flit 136
  noc_clk 1
  ym_out_valid 1  ym_out_flit 136  ym_in_credit 3
}
set west_order {
  west_in_valid 1  west_in_flit 136  west_in_credit 3
  west_out_credit 3  west_out_valid 1  west_out_flit 136
  noc_rst_n 1  cfg_configured 1  cfg_x 3  cfg_y 3  cfg_mark_threshold 3  cfg_mark_window 8
  cfg_window_limit 6  cfg_decrease_shift 2  cfg_increase_step 3  cfg_timer_period 16
  scan_en 1  scan_in 10  scan_out 10
}
set east_order {
  east_in_valid 1  east_in_flit 136  east_in_credit 3
  east_out_credit 3  east_out_valid 1  east_out_flit 136
}

proc port_bits {order} {
  set bits {}
  foreach {name width} $order {
    if {$width == 1} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}
