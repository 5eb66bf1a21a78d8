# Hold repair that pads only the ends that miss the margin
# The router's hold repair also pads ends that already meet the margin, to keep more in hand.
# On the top it put five buffers (63 ps) on a lane's output into the slice's exit register
# whose hold stood 1 ps short of the 15 ps margin, and the routed top kept over 50 ps of hold
# at FF on each of the 435 paths from the partitions' outputs into the top's registers that
# were listed, over 100 ps on 422. Repaired on the same global routes, the default added 1,638
# buffers and -hold_missed_only 147, both with the margin met at every end (run top-10). The
# stock flow's helper passes the option on each call of this session, the stage's own repair
# included.
if {[info commands ::pimc_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::pimc_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::pimc_stock_repair_timing_helper {*}$args -hold_missed_only
  }
  utl::report "Hold repair pads only the ends that miss the margin"
}
