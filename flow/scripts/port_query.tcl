# ----------------------------------------------------------------
# port_query.tcl
# Port names by prefix for pin constraints
# ----------------------------------------------------------------

proc ::flb_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 910 "no port matches $args"
  }
  return $names
}
