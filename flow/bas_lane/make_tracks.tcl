# ------------------------------------------------------------------
# make_tracks.tcl : Platform tracks, M4 in phase with the regfile pins
# ------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The regfiles sit flush with the core's top edge, which is a row boundary,
# and there the platform's M4 tracks pass 4 nm from their pin centres. The
# router then reaches each pin through a via and a short M5 jog, and at the
# regfile's pin pitch of two tracks those jogs break the M4 and M5 spacing
# rules by the thousand. The M4 tracks keep their pitch and are laid again
# through the pin centres.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layer  [[ord::get_db_tech] findLayer M4]
set grid   [$block findTrackGrid $layer]
set master [[ord::get_db] findMaster fakeregfile_64x64]

set xs [$grid getGridX]
set ys [$grid getGridY]
set x_pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
set y_pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
set x_offset [expr {[lindex $xs 0] % $x_pitch}]

set pin_y ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[[$box getTechLayer] getName] eq "M4"} {
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
if {$pin_y eq ""} {
  error "make_tracks.tcl: fakeregfile_64x64 has no M4 signal pin"
}
set macro_y  [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
set y_offset [expr {($macro_y + $pin_y) % $y_pitch}]

odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [expr {$x_offset / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
  -y_offset [expr {$y_offset / double($dbu)}] -y_pitch [expr {$y_pitch / double($dbu)}]
utl::info FLW 705 [format "M4 tracks at %.3f um pitch from %.3f um, through the regfile pins" \
  [expr {$y_pitch / double($dbu)}] [expr {$y_offset / double($dbu)}]]
