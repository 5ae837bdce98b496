# --------------------------------------------------------------------
# check_placed.tcl
# Gate on constraints, macros and supplies after placement
# --------------------------------------------------------------------

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# --------------------------------------------------------------------
# Design and libraries
# --------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(DB)
set block [ord::get_db_block]

# --------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------

# Each query of the SDC must find something. The queries are wrapped while
# the file is read, because the timer only warns about an empty match.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {[llength $found] == 0} { fail "QUERY $args matches nothing" }
        return $found
    }]
}
foreach sdc $::env(SDC) {
    if {[catch {read_sdc $sdc} message]} { fail "$sdc: $message" }
}
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}

# --------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set report [string trim $text]
if {$report ne ""} {
    foreach line [lrange [split $report "\n"] 0 20] { puts "  $line" }
    fail "unconstrained endpoints"
}

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    set one [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set other [$second getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open} { fail "$open supply pins are unconnected" }

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] problems in $::env(DB)"
    exit 1
}
puts "CHECK PASS: $::env(DB)"
