# srams off the macro tree
# the tree builder would give the SRAM clock pins a macro tree of their own and clock them well
# ahead of the registers. They are taken off for the build and hung back on their gates, whose
# clock pins are leaves of the register tree.
set sram_clock_pins {}
foreach sram [macro_instances] {
  foreach pin {rclk wclk} {
    set iterm [$sram findITerm $pin]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# register tree with the SRAM clock gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# srams back on their gates
foreach {iterm net} $sram_clock_pins {
  $iterm connect $net
}
