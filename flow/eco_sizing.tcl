# Slew repair by sizing alone, for an ECO on a routed database: the driver of every net with a
# load over the slew target gets the next drive strength of its own cell family. No net is added,
# so no new route can be sent round the SRAM rows (flow/route_detours.tcl).
namespace eval rsmp_eco_sizing {
  # pins over the limit, from the timer's own violator report
  proc slew_violators {report_file} {
    report_check_types -max_slew -violators > $report_file
    set pins {}
    set fh [open $report_file]
    while {[gets $fh line] >= 0} {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $fh
    return $pins
  }

  # the next stronger cell of the same family (buf_4 -> buf_6), or "" at the top or when barred
  proc stronger {master_name dont_use} {
    if {![regexp {^(.*_)([0-9]+)$} $master_name -> family drive]} { return "" }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells ${family}*] {
      set name [get_name $cell]
      if {![regexp {^(.*_)([0-9]+)$} $name -> fam d] || $fam ne $family || $d <= $drive} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {$barred} continue
      if {$best eq "" || $d < $best_drive} {
        set best $name
        set best_drive $d
      }
    }
    return $best
  }

  # Up to `rounds` rounds at a target of `limit_ns` less `margin_pct`; returns the cells resized.
  # Drivers held from repair (the clock trunk, the reset branches) and macros are left alone.
  proc slew_drivers {limit_ns margin_pct rounds dont_use report_file} {
    set target [expr {$limit_ns * (100.0 - $margin_pct) / 100.0}]
    set_max_transition $target [current_design]
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set drivers [dict create]
      foreach pin_name [slew_violators $report_file] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
      set round_resized 0
      foreach inst_name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set next [stronger [[$inst getMaster] getName] $dont_use]
        if {$next eq ""} continue
        replace_cell $inst_name $next
        incr round_resized
      }
      utl::info FLW 906 "ECO sizing round $round: [dict size $drivers] drivers of nets over $target ns, $round_resized resized"
      incr resized $round_resized
      if {$round_resized == 0} break
    }
    set_max_transition $limit_ns [current_design]
    return $resized
  }
}
