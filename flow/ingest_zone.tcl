# The ingest FIFO held to the plan's west zone (x < 700 um, west of the first SRAM column).
# Left free, the placer pulls each FIFO column towards the bank that its sample is written to, and
# in r15 the 1,536 FIFO registers lay between x = 713 and 4,443 um (median 1,671 um). The ing_clk
# write enables then crossed the strip through 10 buffers and missed setup by 0.247 ns. In the zone
# the write side is local; the read data (core_clk, 12.5 ns) cross the strip instead, once per bit.
# Only the FIFO (u_ingest/u_fifo) is grouped: earlier regions for whole units squeezed them over
# the SRAMs and detailed placement failed (placement trial of commit 3c74e4e's flow, DPL-0017).
# The global placer lets other cells into the region, but the legalizer moves them out. A region
# over the whole west zone (placement trial b2, first attempt) left 528 cells, the output port
# registers beside the west pins among them, without a legal site within its reach (500 sites,
# 230 um). The region therefore covers only the zone's east part, next to the first SRAM column:
# the FIFO's 0.147 mm2 of cells fill about a third of it, and the pins' registers, the register
# file and the trajectory unit keep the part beside the pins.
namespace eval rsmp_ingest_zone {
  # instance name prefix of the ingest FIFO
  variable fifo_prefix "u_ingest/u_fifo/"
  # gap kept between the zone's east edge and the first SRAM, in um
  variable sram_gap_um 10
  # width of the region, in um: its east part of the west zone
  variable zone_width_um 340

  proc create {} {
    variable fifo_prefix
    variable sram_gap_um
    variable zone_width_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # the zone ends west of the westmost SRAM
    set sram_x ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        if {$sram_x eq "" || $x < $sram_x} {
          set sram_x $x
        }
      }
    }
    if {$sram_x eq ""} {
      utl::error FLW 973 "ingest zone: no SRAM found to bound the west zone"
    }
    set x_max [expr {$sram_x - $sram_gap_um * $dbu}]
    set x_min [expr {$x_max - $zone_width_um * $dbu}]
    if {$x_min <= [$core xMin]} {
      utl::error FLW 970 "ingest zone: the region would reach the core's west edge"
    }

    set region [odb::dbRegion_create $block "ingest_zone"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min [$core yMin] $x_max [$core yMax]
    set group [odb::dbGroup_create $region "ingest_fifo"]

    set count 0
    foreach inst [$block getInsts] {
      if {[string first $fifo_prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 974 "ingest zone: no instance under $fifo_prefix"
    }
    utl::info FLW 975 [format "ingest zone: %d FIFO cells held between x = %.1f and %.1f um" \
      $count [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
  }
}
