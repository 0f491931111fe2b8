# Fill within ECO_FILL_WINDOW um of the given cells goes, so the detailed
# placer finds room for them, and the rest of the fill keeps its names and
# places.
proc remove_fill_near {insts} {
  set block [ord::get_db_block]
  set window [expr {round($::env(ECO_FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
  set buckets [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict set buckets "[expr {$x / $window}] [expr {$y / $window}]" 1
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $buckets "[expr {$column + $dx}] [expr {$row + $dy}]"]} {
          set near 1
        }
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
