set corner $::env(SRAM_CORNER)

# DESIGN AT ONE CORNER
foreach lib [concat $::env(SC_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])] {
  read_liberty $lib
}
read_db $::env(SRAM_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $::env(SRAM_SPEF)
if {![file exists $spef]} {
  error "no parasitics for the $corner corner: $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# PIN LIMITS FROM THE MACROS' LIBERTY
# Each input group of the SRAM views carries its own max_transition.
set groups {A_DIN A_ADDR A_WEN A_REN A_MEN A_BM}
set limits [dict create]
foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> master]} {
    error "no cell in $lib"
  }
  foreach group $groups {
    if {![regexp -indices "(bus|pin)\\s*\\(\\s*$group\\s*\\)" $text found]
        || ![regexp -start [lindex $found 1] {max_transition\s*:\s*"?([0-9.]+)} $text -> limit]} {
      error "no max_transition for $group in $lib"
    }
    dict set limits $master $group $limit
  }
}

# WORST SLEW AND SLACK BY PIN GROUP
# Every functional input of every SRAM: data, address, enables and bit mask.
# The BIST inputs are tied and left out.
set report [open $::env(SRAM_REPORT) w]
puts $report [format "%-40s %-7s %5s %7s %7s %7s %8s %8s" macro pins count slew limit margin setup hold]
set over 0
set unread 0
set macros 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set inst [get_cells [$macro getName]]
  incr macros
  foreach group $groups {
    set worst_slew -1
    set worst_limit 0
    set worst_margin 1e9
    set setup 1e9
    set hold 1e9
    set count 0
    foreach pin [get_pins -quiet [get_full_name $inst]/${group}*] {
      if {[string match "*BIST*" [get_full_name $pin]]} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      set limit [dict get $limits [[$macro getMaster] getName] $group]
      if {$slew eq "" || $limit eq "" || $limit <= 0} {
        incr unread
        continue
      }
      set margin [expr {$limit - $slew}]
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst_slew $slew
        set worst_limit $limit
      }
      foreach {side var} {slack_max setup slack_min hold} {
        set slack [get_property $pin $side]
        if {$slack ne "INF" && $slack ne "" && $slack < [set $var]} {
          set $var $slack
        }
      }
    }
    if {$count == 0} {
      continue
    }
    if {$worst_margin < 0} {
      incr over
    }
    puts $report [format "%-40s %-7s %5d %7.3f %7.3f %7.3f %8s %8s" [get_full_name $inst] $group $count \
      $worst_slew $worst_limit $worst_margin \
      [expr {$setup == 1e9 ? "-" : [format %.3f $setup]}] [expr {$hold == 1e9 ? "-" : [format %.3f $hold]}]]
  }
}
puts $report "corner $corner macros $macros groups_over_limit $over pins_without_limit $unread"
close $report
puts [exec cat $::env(SRAM_REPORT)]
if {$macros != 10 || $unread > 0} {
  error "SRAM input report incomplete: $macros macros, $unread pins without a slew or limit"
}
if {$over > 0} {
  error "SRAM inputs over their slew limit at the $corner corner: $over pin groups"
}
