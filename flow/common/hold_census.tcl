# ------------------------------------------------------------------
# hold_census.tcl : Hold cells and clock cells of stage databases
# ------------------------------------------------------------------

# The resizer's closing message counts only the hold buffers added after
# its last rollback, so hold cells are counted here by name in each
# database: every instance whose last name component is hold<N>. Clock
# cells are the cells that drive a net of type CLOCK. CENSUS_ODBS lists the
# databases, CENSUS_OUT is the report.
set output [open $::env(CENSUS_OUT) w]
puts $output [format "%-16s %8s %10s %7s %10s %7s %7s %7s" database cells "area um2" hold "hold um2" clock "non-L" balance]
foreach odb $::env(CENSUS_ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold 0
  set hold_area 0.0
  set clock 0
  set other_vt 0
  set balance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    set leaf [lindex [split [string map {"\\/" "|"} [$inst getName]] /] end]
    if {[regexp {^hold\d+$} $leaf]} {
      incr hold
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match clkbalance_* $leaf]} {
      incr balance
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock
        if {![string match *_ASAP7_75t_L [$master getName]]} {
          incr other_vt
        }
        break
      }
    }
  }
  puts $output [format "%-16s %8d %10.1f %7d %10.1f %7d %7d %7d" [file rootname [file tail $odb]] \
    $cells $area $hold $hold_area $clock $other_vt $balance]
  odb::dbDatabase_destroy $db
}
close $output
