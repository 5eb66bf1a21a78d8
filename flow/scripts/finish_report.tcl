# Figures of the final layout on its extracted parasitics, read at each corner
# The stock report reads the SPEF for one corner only, which leaves the fast corner's hold off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::lane_stage 6_final
source [file join [file dirname [info script]] lane_summary.tcl]
