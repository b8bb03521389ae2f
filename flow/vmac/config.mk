# vmac top flow settings

export DESIGN_NAME = vmac
export PLATFORM = asap7
export BLOCK_DIR = flow/vmac
export COMMON_DIR = flow/common

# Sources
# The slice is a hardened block, so Yosys keeps it as a black box, from its Liberty view once
# the slice flow has written one and from its RTL before that. The bank macros' Liberty views
# stand in for the macros inside the slice RTL.
VMAC_SLICE_VIEWS ?= build/flow/vmac_slice/views
VMAC_SLICE_LIB = $(wildcard $(VMAC_SLICE_VIEWS)/vmac_slice_slow.lib)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/vmac_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
  $(if $(VMAC_SLICE_LIB),,$(sort $(wildcard rtl/slice/*.sv))) rtl/vmac.sv
export SYNTH_BLACKBOXES = vmac_slice
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_canonicalize.tcl
export SDC_FILE = constraints/vmac_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Slice and bank views
VMAC_BANK_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export VMAC_SLICE_LEF = $(VMAC_SLICE_VIEWS)/vmac_slice.lef
export ADDITIONAL_LEFS = $(wildcard $(VMAC_SLICE_LEF))
export ADDITIONAL_LIBS = $(VMAC_BANK_LIBS) $(VMAC_SLICE_LIB)
# The slice's own GDS is merged into the top's: with the slice left empty in the stream, the
# top's GDS held no drawing of it, and LVS and DRC could not judge the top (run 011).
export ADDITIONAL_GDS = $(wildcard $(VMAC_SLICE_VIEWS)/vmac_slice.gds)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis and the first repairs run at SS. Later stages load FF as well for hold.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VMAC_BANK_LIBS) $(VMAC_SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VMAC_BANK_LIBS) $(wildcard $(VMAC_SLICE_VIEWS)/vmac_slice_fast.lib)
# The routed ECO loads the typical corner as well, where sign-off judges clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VMAC_BANK_LIBS) $(wildcard $(VMAC_SLICE_VIEWS)/vmac_slice_typical.lib)

# Synthesis
# LVT first gives LVT flops and clock buffers, and keeps SLVT to the cells that need the speed.
export ASAP7_USE_VT = LVT RVT SLVT
# Synthesis leaves SLVT out, as in the slice: with it, 26.2% of the placed top's cells were
# SLVT (run 003), over the limit of 25%. Timing repair may still swap critical cells to SLVT.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Two rows of four slices around the spine strip, with equal channels between the slices and
# to the die edge. The die follows from the slice outline in its LEF, on the 1.728 um grid
# shared by the sites and the M3, M5 and M7 tracks in x and on the rows in y. The core spans
# the slice rows in y and almost the whole die in x, so that the spine rows reach the west
# edge pins.
export VMAC_CHANNEL = 5.0

# Size the spine for the centre cut, the busiest, where about 3,900 horizontal wire segments
# cross. The slice rows give about 2,300 M6 tracks after the power stacks, and each micron of
# spine about 44 tracks on M2, M4 and M6 after the routing margins. A 72.36 um strip kept the
# cut near 70% full at placement, but once the clock tree and its 10,000 hold buffers were in,
# global routing still overflowed 3,858 times around the centre after five rounds (run 007).
# At 86.40 um it overflowed 275 times after five rounds and once after 30 (run 008), and the
# detailed router had 31,695 violations after its first pass, 73 minutes (run 009). At 97.20
# um global routing ends clean after 11 rounds (37 overflows after 5; run 010).
export VMAC_SPINE_HEIGHT = 97.20
VMAC_SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(VMAC_SLICE_LEF) 2>/dev/null)
VMAC_OUTLINE := $(shell awk -v w='$(word 1,$(VMAC_SLICE_SIZE))' -v h='$(word 2,$(VMAC_SLICE_SIZE))' \
  -v c=$(VMAC_CHANNEL) -v s=$(VMAC_SPINE_HEIGHT) 'BEGIN { \
    if (w == "" || h == "") exit 1; \
    edge = int(c / 0.27 + 0.999) * 0.27; \
    width = int((4 * w + 5 * c) / 1.728 + 0.999) * 1.728; \
    height = int((2 * h + s) / 0.27 + 0.999) * 0.27 + 2 * edge; \
    printf "%.3f %.3f %.3f %.3f", width, height, edge, height - edge }')
export DIE_AREA = 0 0 $(word 1,$(VMAC_OUTLINE)) $(word 2,$(VMAC_OUTLINE))
export CORE_AREA = 1.08 $(word 3,$(VMAC_OUTLINE)) $(shell awk 'BEGIN { printf "%.3f", $(word 1,$(VMAC_OUTLINE)) - 1.08 }') $(word 4,$(VMAC_OUTLINE))
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = $(VMAC_CHANNEL)
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl

# Global routing
# With the 86.40 um spine, the platform's 30 rounds against congestion left one overflow on M2
# at the centre (run 008), and more rounds did not remove it: rounds 31 to 34 took five
# minutes each. Any overflow that is left goes to the detailed router, whose own count and
# the sign-off DRC judge the result. The stage's repair after global routing was skipped in
# runs 009 and 010. In run 010 the routed top then missed setup at SS by 47.8 ps and hold at FF
# by 14.6 ps, and threshold-voltage swaps on the routed database (make vmac-eco) left -26.2 and
# -8.8 ps. Placement's wire estimates read setup at -26.8 ps where global-route wires read
# -76.5 ps, so the stage now repairs slew, setup and hold on the global route's wires, with
# the same margins as after the tree, and routes the changed nets incrementally.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_post.tcl

# Detailed routing
# The H-tree's nets get guides on M6 and M7 of their own.
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/clock_guides.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report_pre.tcl

# Scan
# The slice chains pass through the slices. The spine gets eight chains on clk and one on hclk.
export SCAN_MAX_FLOPS = 1800
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_post.tcl

# Placement
# The spine is mostly wire, about a quarter full. The placer's routability inflation stays off,
# since it only grows the cells that the buses pass over. A lower density target than this
# spread the store buffer away from the west pins and cost 34 ps without easing the centre.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(COMMON_DIR)/split_ties.tcl
export SPLIT_TIE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)
export SPLIT_TIE_SEPARATION = $(TIE_SEPARATION)
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl

# Timing repair margins
# Slew takes a wider margin than in the slice: the routed top of run 013 read up to a fifth more
# slew on the spine's long nets than their global-route wires had, and 15 pins stayed over the
# limit after the ECO.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
# Spine registers that capture slice outputs take 30 ps of hold uncertainty during the repairs
# after the tree and the global route, 20 ps over the clock's own (flow/vmac/boundary_hold.tcl).
export VMAC_BOUNDARY_HOLD_UNCERTAINTY = 30
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
# Setup repair may not remove buffers. At the global route it removed the port buffer of
# scan_in[32], which then met logic straight from its pin and missed hold by 1.4 ps at SS
# (run 014), and a dont_touch port buffer stops repair_design where it would buffer its load.
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# The H-tree from the west pin to the die centre and out to the eight slice taps and four
# spine taps is placed by script; the tree builder gets only the spine taps, hclk and the
# nets behind their clock gates. Timing repair waits for the tree's latencies.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock_repair.tcl
export VMAC_SDC = $(SDC_FILE)
export VMAC_SLICE_VIEWS
