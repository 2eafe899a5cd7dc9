# ==============================================================
# views.mk   Hand-off views of release 1.1
# ==============================================================

.PHONY: eco-views eco-check-views

# --------------------------------------------------------------
# Layout of the views
# --------------------------------------------------------------
# ECO_VIEWS_LAYOUT=eco takes the ECO's final layout. ECO_VIEWS_LAYOUT=release
# takes a release build's flow folder (ECO_VIEWS_RELEASE), which stands in
# for the ECO layout until that exists.
ECO_VIEWS_LAYOUT  ?= eco
ECO_VIEWS_RELEASE ?= $(FLOW_WORK)
ECO_LAYOUT_DIR    ?= $(BUILD_DIR)/eco/final

ifeq ($(ECO_VIEWS_LAYOUT),eco)
ECO_VIEWS_DEF      = $(ECO_LAYOUT_DIR)/medano_xcd.def
ECO_VIEWS_GDS      = $(ECO_LAYOUT_DIR)/medano_xcd.gds
ECO_VIEWS_NETLIST  = $(ECO_LAYOUT_DIR)/medano_xcd.v
ECO_VIEWS_SPEF_DIR = $(ECO_LAYOUT_DIR)
ECO_VIEWS_RUN      = the ECO 1 layout
else ifeq ($(ECO_VIEWS_LAYOUT),release)
ECO_VIEWS_DEF      = $(ECO_VIEWS_RELEASE)/final/medano_xcd.def
ECO_VIEWS_GDS      = $(ECO_VIEWS_RELEASE)/final/medano_xcd.gds
ECO_VIEWS_NETLIST  = $(ECO_VIEWS_RELEASE)/results/ihp-sg13g2/medano_xcd/base/6_final.v
ECO_VIEWS_SPEF_DIR = $(ECO_VIEWS_RELEASE)
ECO_VIEWS_RUN      = the release 1.0 layout
else
$(error ECO_VIEWS_LAYOUT is eco or release, not $(ECO_VIEWS_LAYOUT))
endif

ECO_VIEWS_DIR     = $(BUILD_DIR)/eco/views_$(ECO_VIEWS_LAYOUT)
ECO_VIEWS_STAMP   = $(FLOW_STAMPS)/eco_views_$(ECO_VIEWS_LAYOUT)
ECO_VIEWS_THREADS = 4

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
# The release's steps on the chosen layout: one timing session a corner
# and a mode (flow/write_views.tcl), the Liberty supplies and the notch
# of the abstract, the GDS as routed. The UPF is written from the layout
# itself, since the release's UPF leaves the cells added on VDD_SW
# outside u_core in PD_AON.
ECO_VIEWS_INPUTS = $(ECO_VIEWS_DEF) $(ECO_VIEWS_GDS) $(SDC_FILES) \
                   $(addprefix $(FLOW_PROJECT)/, flow/write_views.tcl scripts/lef_clip_notch.py \
                     scripts/liberty_supplies.py constraints/medano_xcd.upf eco/view_upf.py \
                     scripts/check_clamps.py scripts/check_view_upf.py)

eco-views: $(ECO_VIEWS_DIR)/stamp

$(ECO_VIEWS_STAMP): flow-inputs
	@for file in $(ECO_VIEWS_DEF) $(ECO_VIEWS_GDS); do \
	  test -s $$file || { echo "eco-views: $$file of the $(ECO_VIEWS_LAYOUT) layout is missing"; exit 1; }; done
	$(call content_stamp,$@,$(ECO_VIEWS_INPUTS),$(STA_TOOL) -version; echo $(ECO_VIEWS_THREADS))

$(ECO_VIEWS_DIR)/stamp: $(ECO_VIEWS_STAMP)
	rm -rf $(ECO_VIEWS_DIR)
	mkdir -p $(ECO_VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  cd $(FLOW_PROJECT) && LAYOUT_DEF=$(ECO_VIEWS_DEF) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=$$corner \
	    $(STA_TOOL) -exit -no_init -threads $(ECO_VIEWS_THREADS) flow/write_views.tcl > $(ECO_VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
	  cd $(FLOW_PROJECT) && LAYOUT_DEF=$(ECO_VIEWS_DEF) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_CORNER=slow VIEW_MODE=$$mode \
	    $(STA_TOOL) -exit -no_init -threads $(ECO_VIEWS_THREADS) flow/write_views.tcl > $(ECO_VIEWS_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON_EXE) $(FLOW_PROJECT)/scripts/liberty_supplies.py $(ECO_VIEWS_DIR)/medano_xcd.$$corner.lib \
	    $(ECO_VIEWS_DIR)/medano_xcd.$$corner.ports $(ECO_VIEWS_DIR)/medano_xcd.$$corner.lib.tmp || exit 1; \
	  mv $(ECO_VIEWS_DIR)/medano_xcd.$$corner.lib.tmp $(ECO_VIEWS_DIR)/medano_xcd.$$corner.lib; \
	  rm $(ECO_VIEWS_DIR)/medano_xcd.$$corner.ports; \
	done
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/lef_clip_notch.py $(ECO_VIEWS_DIR)/medano_xcd.lef $(ECO_VIEWS_DEF) \
	  $(ECO_VIEWS_DIR)/medano_xcd.lef.tmp --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  && mv $(ECO_VIEWS_DIR)/medano_xcd.lef.tmp $(ECO_VIEWS_DIR)/medano_xcd.lef
	cp $(ECO_VIEWS_GDS) $(ECO_VIEWS_DIR)/medano_xcd.gds
	$(PYTHON_EXE) $(FLOW_PROJECT)/eco/view_upf.py $(FLOW_PROJECT)/constraints/medano_xcd.upf $(ECO_VIEWS_DEF) \
	  $(ECO_VIEWS_DIR)/medano_xcd.v $(ECO_VIEWS_DIR)/medano_xcd.upf
	ls -l $(ECO_VIEWS_DIR)
	touch $@

# --------------------------------------------------------------
# Read-back
# --------------------------------------------------------------
# Every check-view-* of the release on these views, against the same
# layout's DEF, final netlist and routed SPEF; -k runs them all when one
# fails.
eco-check-views: eco-views
	$(MAKE) --no-print-directory -k -C $(FLOW_PROJECT) check-views CHECK_VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  VIEW_DEF=$(ECO_VIEWS_DEF) VIEW_FLOW_NETLIST=$(ECO_VIEWS_NETLIST) VIEW_SPEF_DIR=$(ECO_VIEWS_SPEF_DIR) \
	  VIEW_CHECKS=$(ECO_VIEWS_DIR)/checks VIEW_TIMING_RUN="$(ECO_VIEWS_RUN)"
