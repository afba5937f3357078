# Floorplan: L outline, rows and tracks, macros, taps, pins, power grid and scan flops.

source flow/common.tcl
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints $::env(SDC_FUNC)

# Outline
# The die is the L polygon itself, which the placer, tap insertion and grid all honour, so
# the notch needs no blockages: no row, strap or pin is made there.
source $build/outline.tcl
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
source flow/macros.tcl
set faults [check_macros $core_polygon]
if {$faults} {
  stage_fail "$faults illegal macro placements"
}

# Taps, also in the short rows beside macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# Pins, as the pin order lists them
set pin_file [open $build/pin_order.txt r]
set pins 0
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge layer x y port
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  incr pins
}
close $pin_file
puts "pins placed: $pins"

# Power grid
source flow/pdn.tcl

# Scan flops
source flow/scan_swap.tcl
global_connect

set faults [check_supplies]
if {$faults} {
  stage_fail "$faults unconnected supplies"
}

write_stage 2_floorplan
