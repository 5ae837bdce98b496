# ----------------------------------------------------------------
# pdn_top.tcl
# Top power grid with M7 straps
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Strip grid, M1 to M7
# ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
# Narrow M7 straps at the pitch of the M6 straps. The sign-off drop
# analysis draws a partition's current at the middle of each M6 pin, and
# at 8.64 um pitch that point lay up to 3.7 um from the nearest strap.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.192 -pitch 4.32 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule, which shows
# only at sign-off. The cut pitch here keeps them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------
# Partitions and the event SRAM
# ----------------------------------------------------------------

# The strip grid's M7 straps run on over every partition and drop onto
# its M6 supply pins. Straps of the partitions' own grid stopped short of
# the strips' and left every partition cut off from the supply.
set partition_masters {}
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend partition_masters [$master getName]
  }
}

define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [lsort -unique $partition_masters] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The event SRAM stands upright, so its M4 supply pins run east-west
# and are reached from the M5 straps, as in the banks.
define_pdn_grid -name event_sram -voltage_domains CORE -macro \
  -cells [lsort -unique $sram_masters] -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid event_sram -layers {M4 M5}
