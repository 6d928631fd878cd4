# Repair on the legalized placement, then a buffer beside every read pin of the sample buffers
source $::env(CHIP_FLOW)/place_repair.tcl

# Read-data buffers
# The derivative takes each bank's read data unregistered to the multiplexer at the crossing,
# and the SRAM's A_DOUT may drive only 64 fF. The repair estimates each net from its pins, so on
# the first pass it left the near bits' nets without a repeater, and the routed wire of bank 0's
# A_DOUT[61] (251 um to the multiplexer) loaded its pin with 80 fF. Each read pin now drives one
# buffer in the row under it, and that buffer drives the rest of the net.
set read_buffers 0
foreach bank {0 1} {
  foreach pin [get_pins u_core.u_buffer_$bank.u_macro/A_DOUT*] {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set name read_buffer_${bank}_[incr read_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 14.0}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
utl::report "Read-data buffers: $read_buffers beside the sample buffers' read pins"
detailed_placement
check_placement -verbose
global_connect
