# ==============================================================
# config.mk   Layout flow settings for medano_xcd
# ==============================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = medano_xcd
export DESIGN_NICKNAME = medano_xcd
export PLATFORM        = ihp-sg13g2

# --------------------------------------------------------------
# Design inputs
# --------------------------------------------------------------
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/xcd_pkg.sv \
                       $(filter-out %/xcd_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/medano_xcd.func.sdc

SRAM_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)

# The kit's own cell Liberty, as in synthesis and the timing report.
# The platform's copy is an older release whose cells are about 5%
# faster, so repair stopped short of the reported slack.
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Setup is judged at the slow corner, hold at both
export CORNERS = slow fast

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
# The outline is a 3:2 box less its notch, the upper-right 40% of the
# width and half the height. Box width and height are set here, and all
# coordinates of the floorplan follow from them (outline.tcl). The box
# is provisional until RTL freeze, when it is set for 62% utilization.
export DIE_WIDTH  = 3600
export DIE_HEIGHT = 2400

# The always-on region has its own size, from its cells and table SRAMs,
# and its upper edge on the notch's lower edge, reaching AON_REACH past
# the notch's inner corner into the lower arm. It reaches far enough
# that the clock, reset and AHB pins lie above it, so that their port
# buffers sit beside them; at 200 um the last AHB pins were 130 um away
# and five of their nets broke the antenna rule.
export AON_WIDTH  = 900
export AON_HEIGHT = 560
export AON_REACH  = 350

NOTCH_X := $(shell awk 'BEGIN { print $(DIE_WIDTH) * 0.6 }')
NOTCH_Y := $(shell awk 'BEGIN { print $(DIE_HEIGHT) * 0.5 }')
L_POINTS = $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) -v x=$(NOTCH_X) -v y=$(NOTCH_Y) -v m=$(1) \
             'BEGIN { print m, m, w - m, m, w - m, y - m, x - m, y - m, x - m, h - m, m, h - m }')

export DIE_AREA  = $(call L_POINTS,0)
export CORE_AREA = $(call L_POINTS,10)

export MAKE_TRACKS        = $(FLOW_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_stage.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pins.tcl
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/supply_taps.tcl

# Synthesis buffers go, so that placement buffers the placed netlist
export REMOVE_ABC_BUFFERS = 1

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/fastroute.tcl

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
# A denser target than the usual 0.66 shortens the late paths, while
# 0.78 lengthened them again
export PLACE_DENSITY          = 0.72
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/place_prepare.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/estimates.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_global.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/domains_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

# --------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------
# Hold into the IHP SRAMs needs a margin beyond the SDC's
export HOLD_SLACK_MARGIN = 0.1

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too. The tree builder
# spends skew on timing unless it is bounded. The SRAM clock pins leave
# the tree while it is built and take early taps after it
# (cts_finish.tcl), which also repairs timing once the port budgets
# follow the tree, so the stage's own repair is skipped.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.25 -no_gate_clones -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
# Repairs at global route would put buffers outside their domain, so
# timing is repaired on the tree only. Antennas are repaired after
# global route by route_antennas.tcl, which also puts the diodes in
# their domain and connects their supplies.
export SKIP_INCREMENTAL_REPAIR      = 1
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/route_antennas.tcl

# Timing and limits are repaired once more on extracted wires after
# detailed routing (route_finish.tcl), since the estimates missed a long
# table read path by 0.5 ns.
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/route_finish.tcl

# --------------------------------------------------------------
# Finishing
# --------------------------------------------------------------
# Decap cells break Metal1 spacing at sign-off, so only fill cells go
# in. Fill cells in the always-on rows join its region before the
# supplies are connected by domain (final_supplies.tcl).
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_supplies.tcl
