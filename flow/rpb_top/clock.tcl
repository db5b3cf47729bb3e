# ============================================================================
# clock.tcl
# rpb_top clock trees for clk and pclk
# ============================================================================

# The four slice clock pins are sinks of the clk tree, and the builder
# reads each slice's insertion delay from the clock arcs of its timing view,
# so the slices' registers come out balanced with the top's own. The log
# SRAMs come off the root and go onto the register tree afterwards, as in
# the slice.
set detached [detach_sram_clocks $design_macros $design_clock]

clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

attach_sram_clocks $detached $design_clock
