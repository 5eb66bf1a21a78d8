# Top power grid on M7 to M9, with the PLL's supply kept apart

add_global_connection -net VDD -inst_pattern {^(?!u_pll$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^(?!u_pll$).*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSS_PLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with its pins on M9 for the bumps. The rails and the partitions reach M9 through
# M7 straps under the M9 straps and M8 straps across them. A via stack from a rail or an M6
# strap straight to M9 leaves an M7 landing as wide as the M9 strap, over the 640 nm that M7
# may have across its direction (M7.W.2), and its V6 cuts 34 nm apart (V6.S.1-2-3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 8.0 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# Each rail meets an M7 strap in a via stack of two cuts a layer. With as many cuts as the strap
# is wide (seven), the stacks' M3 to M6 landings took every M3 and most M5 tracks of the gcell
# columns under the straps, and those columns held the top's last tracks of global-route
# overflow (runs top-11 and top-12). The stack's single V5 cut sets most of its resistance.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 straps meet the M7 straps that cross them
define_pdn_grid -macro -cells {pimc_lane pimc_ref} -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.08}

# The PLL has a grid of its own with no straps, so the core grid stays out of its keep-out
define_pdn_grid -macro -cells {pimc_pll} -name pll -voltage_domains CORE \
  -halo [list $::env(PIMC_PLL_KEEP_OUT) $::env(PIMC_PLL_KEEP_OUT) $::env(PIMC_PLL_KEEP_OUT) $::env(PIMC_PLL_KEEP_OUT)]

# PLL supply pins on the PLL's own M9 straps, where its bumps land
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pimc_pll"} {
    continue
  }
  foreach {net_name type} {VDD_PLL POWER VSS_PLL GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set box [[$inst findITerm $net_name] getBBox]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}
