# the partitions' clock pins carry their own insertion delay in the Liberty views, and the tree
# builder balances the top's flops against it. Long branches down the band are buffered every
# 40 um, since unbuffered they reached 100 ps of slew at SS.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 40 -repair_clock_nets

# port buffer
# clk enters on the north edge, about 120 um from the root of the tree. A strong buffer at the
# pin drives that wire in place of the port's own driver.
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clock_port_buffer \
  -location [list $pin_x [expr {$pin_y - 3.0}]]
