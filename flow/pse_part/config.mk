# Partition layout settings

# Design
export DESIGN_NAME = pse_part
export PLATFORM = asap7
export PLATFORM_DIR = $(KIT_PLATFORM_DIR)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pse_part.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/pse_part.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export PART_MACROS = fakeram7_128x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(PART_MACROS),$(KIT_LEF_$(macro)))
export ADDITIONAL_LIBS = $(foreach macro,$(PART_MACROS),$(KIT_LIB_$(macro)))

# Corners
# Repair sees setup at SS and hold at SS and FF. The SRAMs have one typical view, which
# both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core holds 5,915 um2 of macros and 3,750 um2 of placed cells and taps at 51%, which
# leaves two points for the clock tree and hold repair under the 53% target. With the
# capture registers at their pins and the spare islands the routed core measured 53.1% at
# 137.052 um, so the die is 12 sites wider, the most that the top's channels and notch allow.
export PART_WIDTH = 137.700
export PART_HEIGHT = 141.48
export PART_MARGIN = 1.08
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = $(PART_MARGIN) $(PART_MARGIN) \
	$(shell echo "$(PART_WIDTH) - $(PART_MARGIN)" | bc) $(shell echo "$(PART_HEIGHT) - $(PART_MARGIN)" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pse_part/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pse_part/channels.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/pse_part/pdn.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CORNER = $(PART_WIDTH) $(shell echo "$(PART_HEIGHT) - 10" | bc)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pse_part/pins.tcl

# Placement
# The input capture registers are fixed within 15 um of their pins ahead of global
# placement. The spare islands are fixed in free sites after it, on a 25 um grid and in
# the pin corner, with more wherever a cell still lies over 25 um from an island, or a
# cell of the admission, FIFO and drain control over 15 um.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pse_part/input_registers.tcl
export CAPTURE_REACH = 15
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/spares.tcl
export SPARE_PITCH = 25
export SPARE_REACH = 25
export SPARE_CONTROL_REACH = 15
export SPARE_CONTROL = u_admission.* g_channel*.u_fifo.count* g_channel*.u_fifo.read_pointer* \
	g_channel*.u_fifo.write_pointer* drain_valid* drain_credits* drain_channel* select_* idle*
export SPARE_CORNER = 125 135
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and final views
include $(dir $(DESIGN_CONFIG))route.mk
