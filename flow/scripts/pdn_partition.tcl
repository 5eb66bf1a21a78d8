# Partition power grid, with its pins on M6 for the top's grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their M4 supply pins meet the M5 straps that cross them. The memory grid ends at
# the memory's outline, so the core straps still reach the rails of the rows beside it.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
if {[llength $memory_masters] > 0} {
  define_pdn_grid -macro -cells $memory_masters -name memory -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid memory -layers {M4 M5}
  add_pdn_connect -grid memory -layers {M5 M6}
}
