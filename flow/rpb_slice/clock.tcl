# ============================================================================
# clock.tcl
# rpb_slice clock tree from the clk pin
# ============================================================================

# The SRAMs come off the root while the tree is built, so that the builder
# does not give them a macro tree of their own, and go onto the nearest
# leaf of the register tree afterwards.
set detached [detach_sram_clocks $design_macros $design_clock]

clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

attach_sram_clocks $detached $design_clock
