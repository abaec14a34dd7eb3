# clock wires are estimated on M5, where the tree is routed. The platform's figure is nearly three times higher.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -balance_levels
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$block_name.sdc
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
