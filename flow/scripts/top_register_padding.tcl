# Top: room beside the register file's configuration bits in the east column
# Each bit is a scan flop, the AO32 that loads it and the inverter on its QN, 13 signal pins
# in 36 sites. Placement packed them into a strip 5 to 10 um wide along the column's west
# edge at up to 90% in 1 um bins, and global routing left its last M2 track over there (run
# top-11). Every step that places or legalizes cells gets the padding anew, since it is not
# kept in the database. The meter's snapshot and shadow words are left out, as they lie above
# its fence at the column's common density.
set block [ord::get_db_block]
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_regs.*} $name] || ![[$inst getMaster] isSequential]
      || [regexp {shadow_|snapshot_|window_count|apb_prdata} $name]} {
    continue
  }
  lappend padded $inst

  # Load-enable gate, where it drives this flop alone
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL" && [llength [[$data getNet] getITerms]] == 2} {
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        lappend padded [$iterm getInst]
      }
    }
  }

  # Inverters on QN
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend padded [$iterm getInst]
      }
    }
  }
}

set padded [lsort -unique $padded]
set sites $::env(PIMC_REGISTER_PADDING)
set_placement_padding -instances [get_cells [lmap inst $padded {$inst getName}]] -left $sites -right $sites
utl::report "Register file: [llength $padded] cells padded by $sites sites on each side"
