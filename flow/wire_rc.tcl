# WIRE ESTIMATES BY CORNER
# The platform's layer RC is typical, while the extraction scales capacitance
# by the rules' spread at the slow and fast corners (flow/extract.tcl). The
# estimates are scaled alike, so that repair before routing sees the slow
# corner's wires; unscaled, they read 0.2 to 0.4 ns optimistic (run build/s7).
# A session with one corner (placement) gets the slow scale.
source $::env(RC_SCRIPT)

set handle [open $::env(RC_SCRIPT)]
set rc_text [read $handle]
close $handle
set ::wire_layers [dict create]
set ::wire_defaults [dict create]
foreach line [split $rc_text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
    dict set ::wire_layers $layer [list $resistance $capacitance]
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind resistance capacitance]} {
    dict set ::wire_defaults $kind [list $resistance $capacitance]
  } elseif {[regexp {^\s*set_(layer|wire)_rc\s+-(layer|signal|clock)} $line]} {
    error "wire_rc.tcl: unparsed line in $::env(RC_SCRIPT): $line"
  }
}
if {[dict size $::wire_layers] == 0 || [dict size $::wire_defaults] != 2} {
  error "wire_rc.tcl: no layer or wire RC read from $::env(RC_SCRIPT)"
}

if {[catch {sta::find_scene slow} scene] || $scene eq "NULL" || $scene eq ""} {
  set ::wire_corners [list {} [dict get $::env(WIRE_CAP_SCALE) slow]]
} else {
  set ::wire_corners $::env(WIRE_CAP_SCALE)
}

proc corner_flag {corner} {
  return [expr {$corner eq "" ? {} : [list -corner $corner]}]
}

foreach {corner scale} $::wire_corners {
  dict for {layer rc} $::wire_layers {
    lassign $rc resistance capacitance
    set_layer_rc {*}[corner_flag $corner] -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  dict for {kind rc} $::wire_defaults {
    lassign $rc resistance capacitance
    set_wire_rc $kind {*}[corner_flag $corner] -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Clock wires estimated as one layer, scaled by corner
proc set_clock_wire_layer {layer} {
  lassign [dict get $::wire_layers $layer] resistance capacitance
  foreach {corner scale} $::wire_corners {
    set_wire_rc -clock {*}[corner_flag $corner] -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
