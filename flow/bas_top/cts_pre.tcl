# ------------------------------------------------------------------
# cts_pre.tcl : Top clock wire model and pins held off the tree
# ------------------------------------------------------------------

# Clock nets are routed on M5, whose resistance is well below the
# platform's default clock estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs and partitions on a macro tree of
# their own. Their clock pins are taken off, so that it builds the
# register trees alone. After the tree, the SRAMs hang on the register
# tree and the partitions get the core clock trunk and lane clock buffers
# (cts_post.tcl). An SRAM behind a clock gate keeps it, and the gate's
# clock input is taken off instead.
set ::macro_clock_pins     {}
set ::partition_clock_pins {}
set ::macro_gates          {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isClocked] && $pin_name ni {clk wclk rclk core_clk lane_clk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # An SRAM clock pin behind a clock gate stays on the gate's output,
    # and the gate's clock input comes off the tree in its place
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne "" && [$master getName] ne "bas_lane"} {
      set clock_input [$gate findITerm CLK]
      set clock_net   [$clock_input getNet]
      if {$clock_net ne "NULL"} {
        lappend ::macro_gates [list [$gate getName] CLK [$clock_net getName] [$inst getName] $pin_name]
        $clock_input disconnect
      }
      continue
    }
    set entry [list [$inst getName] $pin_name [$net getName]]
    if {[$master getName] eq "bas_lane"} {
      lappend ::partition_clock_pins $entry
    } else {
      lappend ::macro_clock_pins $entry
    }
    $iterm disconnect
  }
}
utl::info FLW 751 "[llength $::macro_clock_pins] SRAM clock pins, [llength $::macro_gates] SRAM clock gates and [llength $::partition_clock_pins] partition clock pins held off the tree"
if {[llength $::partition_clock_pins] != 16} {
  error "cts_pre.tcl: expected 16 partition clock pins, found [llength $::partition_clock_pins]"
}
