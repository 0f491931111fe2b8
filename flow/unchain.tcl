# REBUFFER CHAINS
# repair_timing can string rebuffer cells in series at one spot, each driving
# only the next (build/rel27: fourteen buf_4 within 10 um, 1.8 ns on the older
# field's agreement). Every such cell but the last of a chain comes out.
# remove_buffers strips every buffer when given no name, hence the guard.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output [$term getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] != 0} {
      continue
    }
    set sinks {}
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [$term getInst]
      }
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set next [lindex $sinks 0]
    if {![string match rebuffer* [$next getName]]} {
      continue
    }
    set here [$inst getLocation]
    set there [$next getLocation]
    set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    if {$distance <= 50 * [$block getDbUnitsPerMicron]} {
      lappend names [$inst getName]
    }
  }
  puts "rebuffer chain cells removed: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
