# Cells that serve only one region's members join that region
# Adds each cell of no group whose name matches the pattern and whose loads all lie in the
# group, until no more are found.
proc absorb_cone {group pattern} {
  set added 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp $pattern [$inst getName]]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} {
            continue
          }
          incr loads
          if {[[$load getInst] getGroup] ne $group} {
            incr outside
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        $group addInst $inst
        incr added
        set found 1
      }
    }
  }
  utl::report "Region [$group getName]: $added cells that serve only its members added"
}
