# Top-level layout settings

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

include $(TOP_ROOT)/build/kit/macros.mk

export DESIGN_NAME = pse_top
export DESIGN_NICKNAME = pse_top
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT_PLATFORM_DIR)

# Netlist and corners
export SDC_FILE = $(TOP_ROOT)/constraints/pse_top.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_VIEWS)/pse_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_VIEWS)/pse_part_fast.lib

# Partitions and memories
# Until the partition's abstract exists, a placeholder of its planned size stands in.
PART_VIEWS ?= $(TOP_ROOT)/build/pse_top/part
export ADDITIONAL_LEFS = $(KIT_LEF_fakeram7_128x64) $(KIT_LEF_fakeram7_2048x39) \
                         $(PART_VIEWS)/pse_part.lef
SRAM_LIBS = $(KIT_LIB_fakeram7_128x64) $(KIT_LIB_fakeram7_2048x39)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PART_VIEWS)/pse_part_slow.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# A fixed, buffered trunk runs along the centre channel, and the tree builder keeps it.
# Timing repair waits until the constraints are read again with the tree built.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.01

# Routing and final views
# The routed partition's GDS, where the top is built on its views, is merged into the
# top's. The platform's SRAMs and the placeholder partition have none.
PART_GDS ?=
ifneq ($(PART_GDS),)
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|pse_part
endif
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# Scan
# Four chains on clk and one on out_clk, each with its own ports, so no chain crosses
# between the clocks. TOP_SCAN=0 leaves scan out for a trial layout.
ifneq ($(TOP_SCAN),0)
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_DOMAINS = clk:32:4 out_clk:36:1
# Synchronizer stages alone stay out of the chains, so that a first stage feeds only its
# second: the four reset synchronizers with their retiming flops (which also have an
# asynchronous clear and no scan twin), the FIFO reset handshake's two acknowledge
# synchronizers and the output FIFO's pointer synchronizers. The handshake's own state
# flops are ordinary flops and join the chains of their clocks.
export SCAN_EXCLUDE = u_core_reset_sync.* u_core_out_reset_sync.* u_out_reset_sync.* \
	u_out_core_reset_sync.* u_fifo_reset_sync.u_core_ack_sync.* u_fifo_reset_sync.u_out_ack_sync.* \
	u_output_fifo.g_cross*
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
# The pins are placed with the floorplan, so the flow skips its first global placement
# and the chains are stitched after the timing-driven one. The spare islands follow, and
# their flops join the chains of their clock.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export SPARE_PITCH = 25
export SPARE_REACH = 25
export SPARE_CONTROL_REACH = 15
export SPARE_CONTROL = u_parser.* u_hub.* u_merge.*
# Timing repair after the islands puts repeaters along the channels, up to 115 um from the
# nearest island, so the islands also reach every row, sampled 5 um apart.
export SPARE_ROW_STEP = 5
endif
