source flow/common/read_design.tcl

set reports $::env(REPORT_DIR)
read_db $::env(FLOORPLAN)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 at 5.4 um (20 rows). The M6 straps
# are the supply pins that the top joins from M7. The first M5 pair sits 1 um
# into the core, so no pair straddles an SRAM's east edge (8.36, 16.72 um in).
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply bars on M4, joined from the M5 straps above
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64} -voltage_domains Core \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin on its net, and each net in one piece
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

write_stage $::env(DATABASE)
