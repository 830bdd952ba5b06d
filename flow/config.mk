# Chemainus-RPE layout flow configuration

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = rpe
export DESIGN_NICKNAME = rpe
export PLATFORM        = asap7

# Netlist and constraints
# The netlist comes from the project's own synthesis, so the flow reads it as
# it is. Both may be given on make's command line. One layout serves both speed
# grades, so it is built against the 900 ps grade's constraints, the tighter of
# the two in setup (the grades' hold checks are the same).
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/rpe.v
FLOW_SDC      ?= $(PROJECT_DIR)/constraints/rpe_func_900ps.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries and corners
# LVT comes first, so taps, ties, fill and hold buffers are LVT; RVT and SLVT
# cells of the netlist are read too.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets this list after reading the design, so it is overridden.
# DFFHQx4 has no scan twin. Scan flops stay free, so repair can size them.
# The kit's hold buffers (HB1xp67 to HB4xp67) are free as well: hold repair
# with BUFx2 alone took 7,733 buffers and 609 um2 in r029, and with the hold
# buffers a trial on r029's trees needed 3,628 and 272 um2 where the same
# repair with buffers had put 6,774 and 522 um2. The other weak cells (xp)
# stay barred.
WEAK_CELLS := $(sort $(filter-out HB%,$(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*_ASAP7_75t_[RLS]*\).*/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef)))
override DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS) ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
SCAN_SWAP_TCL   ?= $(FLOW_DIR)/scan_swap.tcl
export SCAN_SWAP_TCL
# The swap replaces the divider flops, so it reads the constraints again.
export SWAP_SDC_FILE = $(FLOW_SDC)
SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
export SCAN_STITCH_TCL

# Placement
# At full size cells take about 45% of the rows' free area, so a target
# density of 0.58 keeps logic together and leaves room for repair and hold
# buffers.
export PLACE_DENSITY                 = 0.58
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export BUFFER_PORTS_ARGS             = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place_post.tcl

# Clock trees
# The port budgets follow the trees, so timing is repaired only after the SDC
# is read again with the trees built. The flow unsets SDC_FILE by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair margins, in ps
# At the first run on this outline (r009) the flow's estimates read hold at
# the fast corner 10 ps better, and clk_lnk setup 8 ps worse, than the
# sign-off's extraction, so repair works to 20 ps of hold and the sign-off
# keeps about 15 ps. The setup margin was 40 ps, and at 900 ps the routed
# design then read 71 ps in the flow and 86 ps in the sign-off (r027). Every
# ps of it costs setup repair area, so repair works to 25 ps, which leaves
# the 900 ps grade about 55 ps at the sign-off.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 25
export TREE_SDC_FILE          = $(FLOW_SDC)
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/rpe_shift.sdc
# Leaf clusters
# The tree builder drove most leaf clusters with BUFx16f (383 of them, 123 um2
# of the tree's 290 in r034). With BUFx12f, which takes a fifth less area, the
# trees took 974 cells and 220 um2, and no skew grew (r038).
export CTS_ARGS               = -clk_nets {clk_lnk_root clk_mem_root clk_fab_root clk_ring_root} -max_skew 30 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL
# The trees are balanced on a trial routing, and the flow withholds the
# routing layers from this stage.
export TRIAL_SIGNAL_LAYERS    = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TRIAL_CLOCK_LAYERS     = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# Finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/via_resistance.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
export GDS_ALLOW_EMPTY       = fake.*
