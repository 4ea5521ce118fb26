# ============================================================================
# flow.mk
# Synthesis, floorplan and placement checkpoints
# ============================================================================

YOSYS      ?= yosys
OPENROAD   ?= openroad
PYTHON     ?= python3
PYTHON_EXE ?= $(PYTHON)
BUILD      ?= build

SLSS       := $(BUILD)/slss
VIEW_DIR   := $(SLSS)/views
SRAM_KIT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach name,$(SRAM_NAMES),$(VIEW_DIR)/$(name).lef $(VIEW_DIR)/$(name)_TT_1p8V_25C.lib)
RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_INPUTS     := design.json $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/abc_delay.script $(SRAM_VIEWS)
FLOORPLAN_INPUTS := $(SLSS)/synth/slss_synth.v flow/config.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SRAM_VIEWS)
GLOBAL_INPUTS    := $(SLSS)/floorplan/slss_floorplan.odb flow/config.tcl flow/global_place.tcl flow/place_setup.tcl \
                    flow/stitch.tcl flow/fanout_tree.tcl flow/place_guides.tcl constraints/slss_func.sdc
PLACE_INPUTS     := $(SLSS)/global/slss_global.odb flow/config.tcl flow/place.tcl flow/place_final.tcl flow/place_setup.tcl \
                    flow/spares.tcl flow/spare_groups.tcl \
                    constraints/slss_func.sdc

.PHONY: synth floorplan global_place place FORCE
.DELETE_ON_ERROR:

synth:        $(SLSS)/synth/slss_synth.v
floorplan:    $(SLSS)/floorplan/slss_floorplan.odb
global_place: $(SLSS)/global/slss_global.odb
place:        $(SLSS)/place/slss_place.odb $(SLSS)/place/slss_place.png

FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the hash of its inputs changes. The stamp is
# rewritten only then, so a touched but unchanged file rebuilds nothing.
# The version that a tool prints names its release only, so the stamp also
# holds the hash of each tool's executable and libraries (flow/tool_id.tcl,
# flow/tool_id.py) and of the kit files that the stages read. A stage then
# reruns when the installation changes, and its stamp names the one it ran on.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_FILES    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                $(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/fill.json $(PLATFORM_DIR)/sky130hd.lyt \
                $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/util/def2stream.py \
                $(foreach corner,ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80,$(CELL_KIT)/lib/sky130_fd_sc_hd__$(corner).lib) \
                $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds) \
                $(foreach rc,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
OPENROAD_ID  := $(OPENROAD) -no_init -no_splash -exit flow/tool_id.tcl
YOSYS_ID     := $(YOSYS) -q -c flow/tool_id.tcl; sha256sum $$(command -v yosys-abc)
KLAYOUT_ID   := klayout -zz -r flow/tool_id.py

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(KIT_FILES); $(1); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Runs a stage with its log, and shows the end of the log if it fails.
define run_stage
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/$(1).runtime
endef

$(SLSS)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(YOSYS_ID))

$(SLSS)/floorplan/inputs.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID))

$(SLSS)/global/inputs.sha: $(GLOBAL_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID))

$(SLSS)/place/inputs.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID))

# ----------------------------------------------------------------------------
# SRAM run-time views
# ----------------------------------------------------------------------------
# The kit's LEFs carry no antenna data, so each input pin gets a gate area
# and the router can protect it. The 0.04 ns address slew limit, which no
# cell meets, is dropped from the flow's Liberty copy only.
$(VIEW_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEW_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(SLSS)/synth/slss_synth.v: $(SLSS)/synth/inputs.sha
	$(call run_stage,synth,env SLSS_RTL="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

$(SLSS)/floorplan/slss_floorplan.odb: $(SLSS)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(SLSS)/global/slss_global.odb: $(SLSS)/global/inputs.sha
	$(call run_stage,global_place,$(OPENROAD) -no_init -exit flow/global_place.tcl)

$(SLSS)/place/slss_place.odb: $(SLSS)/place/inputs.sha
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)
	$(call run_stage,place_final,$(OPENROAD) -no_init -exit flow/place_final.tcl)

$(SLSS)/place/slss_place.png: $(SLSS)/place/slss_place.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(SLSS)/place/slss_place.odb $@ --openroad $(OPENROAD)
