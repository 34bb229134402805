# Partition clock tree and routing settings

# Clock tree
# The SRAM clock pins leave the clock net before the tree is built and join the register
# tree afterwards, ahead of their own registers. Timing is repaired only once the
# constraints have been read again with the tree built.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pse_part/clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/pse_part/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC = $(PROJECT_ROOT)/constraints/pse_part.sdc
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export CAPTURE_CLOCK_STAGES = 1

# Repair margins (ps)
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Global route
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pse_part/timing_report.tcl

# Detailed route
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) -verbose 1

# Final views
# The platform's fakeram macros have no layout, so the merge leaves their cells empty.
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pse_part/final_report.tcl
