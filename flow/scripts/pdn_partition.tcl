# ----------------------------------------------------------------
# pdn_partition.tcl
# Partition power grid up to M6
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# The M6 straps are the partition's supply pins. The top reaches
# them from its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------

# The SRAMs block M1 to M4 only, so the core's M5 straps run over
# them and drop onto their horizontal M4 supply pins.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_connect -grid sram -layers {M4 M5}
}
