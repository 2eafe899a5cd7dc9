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
# L outline: the 3030 x 2020 um box less the notch from x 1818, y 1010
export DIE_AREA  = 0 0  3030 0  3030 1010  1818 1010  1818 2020  0 2020
export CORE_AREA = 10 10  3020 10  3020 1000  1808 1000  1808 2010  10 2010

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
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_global.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/domains_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

# --------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------
# Hold into the IHP SRAMs needs a margin beyond the SDC's
export HOLD_SLACK_MARGIN = 0.1
