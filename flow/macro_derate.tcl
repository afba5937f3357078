# Margin for the SRAM macros' typical-only views, applied by the layout stages after their
# constraints, in place of the constraints' 10% on the macros. Sign-off and the hand-off views keep
# the constraints' 10%, so the layout closes with the margin below on top of what sign-off judges.
# The kit gives each macro one typical view, which both corners read. The kit's LVT and RVT flops
# scale their clock-to-output delay by 1.42 to 1.53 from typical to the slow corner and by 0.70 to
# 0.76 to the fast one (runs/macro_derate.rst), so the flow scales the macros' arcs by
# MACRO_LATE_DERATE and MACRO_EARLY_DERATE, from within those ranges: late delays and setup checks
# slower, early delays faster. Hold checks keep the typical figure. The derate is not per corner,
# so the slow corner's hold and the fast corner's setup see it too, where it only adds pessimism.
proc macro_view_derate {} {
  set cells {}
  foreach macro $::env(MACROS) {
    set cells [concat $cells [get_lib_cells -quiet */$macro]]
  }
  if {![llength $cells]} {
    stage_fail "macro derate: no library cell of $::env(MACROS)"
  }
  set_timing_derate -late -cell_delay $::env(MACRO_LATE_DERATE) $cells
  set_timing_derate -late -cell_check $::env(MACRO_LATE_DERATE) $cells
  set_timing_derate -early -cell_delay $::env(MACRO_EARLY_DERATE) $cells
  puts "macro derate: [llength $cells] library cells, late $::env(MACRO_LATE_DERATE), early $::env(MACRO_EARLY_DERATE)"
}
