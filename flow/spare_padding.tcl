# Free sites beside every spare gate and flop, kept by each legalisation, so that each pin of a
# spare has room for its own way out in a metal change (SPARE_PADDING sites a side, none if unset)
if {[info exists ::env(SPARE_PADDING)] && $::env(SPARE_PADDING) > 0} {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
  puts "spare padding: $::env(SPARE_PADDING) sites a side on [llength $padded] spares"
}
