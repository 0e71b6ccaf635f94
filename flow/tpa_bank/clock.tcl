# sram clock buffers
# the wrapper's ICGx1 cannot drive the two SRAM clock pins (25 fF each) and its output slew
# reached 0.8 ns at SS. The tree builder skips these nets, as it counts no sink on them.
foreach gate {read write} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net u_sram/${gate}_clk -buffer_name ${gate}_clock_buffer
}

# register tree with the clock gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
