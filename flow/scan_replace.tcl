# Scan, first step (after the floorplan): every register but the synchronizer stages becomes its mux-D
# scan twin. SCD and SCE stay open until flow/scan_stitch.tcl orders the chains by placement and builds
# the scan_en tree along them (one net of 8,500 loads held timing-driven placement up for over 40 min).
# The swap is done here rather than by scan_replace, which also takes the synchronizer stages.

namespace eval rsmp_scan {
  # plain register -> scan twin of the same drive; the twins keep every pin of the plain cell
  variable twin {}
  foreach drive {1 2 4} {
    foreach {plain scan} {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp} {
      lappend twin sky130_fd_sc_hd__${plain}_$drive sky130_fd_sc_hd__${scan}_$drive
    }
  }

  # synchronizer stages (rsmp_sync, rsmp_rst_sync) stay plain: a chain never ends on a first stage
  proc is_synchronizer {name} {
    return [regexp {(^|/)u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*/} $name]
  }

  proc replace {} {
    variable twin
    set block [ord::get_db_block]
    set db [ord::get_db]
    array set count {}
    set kept 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $twin $master]} {
        # a register with no twin here would leave a gap in the chains
        if {[regexp {__e?df} $master]} {
          utl::error FLW 960 "register [$inst getName]: no scan twin for $master"
        }
        continue
      }
      set name [$inst getName]
      if {[is_synchronizer $name]} {
        incr kept
        continue
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
          lappend pins [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block [$db findMaster [dict get $twin $master]] $name]
      foreach {pin net} $pins {
        [$new findITerm $pin] connect $net
      }
      incr count($master)
    }
    foreach master [lsort [array names count]] {
      puts "rsmp_scan: $count($master) $master -> [dict get $twin $master]"
    }
    puts "rsmp_scan: $kept synchronizer registers kept plain"
  }
}

rsmp_scan::replace
