# ------------------------------------------------------------------
# cts_pre.tcl : Clock wire model and macro clock pins off the tree
# ------------------------------------------------------------------

# Clock nets are routed on M5, whose resistance is well below the
# platform's default clock estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards (cts_post.tcl). A macro
# whose clock pins are gated has its gates taken off instead.
set ::macro_clock_pins {}
set ::macro_gates      {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      # A macro clock pin behind a clock gate stays on the gate's output,
      # and the gate's clock input comes off the tree in its place, once
      # for each gate (cts_post.tcl).
      set gate ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate ne ""} {
        set clock_input [$gate findITerm CLK]
        set clock_net   [$clock_input getNet]
        if {$clock_net eq "NULL"} {
          continue
        }
        lappend ::macro_gates [list [$gate getName] CLK [$clock_net getName]]
        $clock_input disconnect
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 721 "[llength $::macro_clock_pins] macro clock pins and [llength $::macro_gates] macro clock gates held off the tree"
