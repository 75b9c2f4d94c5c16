# -----------------------------------------------------------------------------
# supplies.tcl : join new cells to the supply nets
# -----------------------------------------------------------------------------

# Repair adds buffers after the grid is built, and ORFS joins them to the
# supplies only in its final report.
global_connect
