# ============================================================================
# layout_options.tcl  Options of the layout tool beyond OpenROAD's
# ============================================================================
# Sourced by flow/settings.tcl. The layout tool's tree builder takes these
# two options, which OpenROAD's does not: it spends skew on timing unless
# -max_skew bounds it, and -no_inverters keeps the tree to buffers.

set cts_tool_options [list -no_inverters -max_skew $clock_skew_bound -max_slew $clock_leaf_slew]
