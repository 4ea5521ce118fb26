# ============================================================================
# backend.mk
# Clock tree, routing, finishing and hand-off checkpoints
# ============================================================================

# Reuses SLSS, OPENROAD, SRAM_VIEWS and the stamp and run_stage macros of
# flow.mk, which must be included first.

# The detailed router's result depends on the thread count, so it is pinned.
# Detailed routing runs with the machine mostly to itself and takes most of a
# back-end run, so it has a count of its own.
FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 12

HANDOFF      := $(SLSS)/handoff
TOOL_ENV     := env FLOW_THREADS=$(FLOW_THREADS)
ANALYSIS     := flow/config.tcl flow/analysis.tcl flow/timing_reports.tcl

CTS_INPUTS    := $(SLSS)/place/slss_place.odb $(ANALYSIS) flow/cts.tcl flow/cts_mirror.tcl flow/cts_guard.tcl flow/cts_shift.tcl flow/cts_final.tcl \
                 constraints/slss_func.sdc constraints/slss_shift.sdc $(SRAM_VIEWS)
GRT_INPUTS    := $(SLSS)/cts/slss_cts.odb $(ANALYSIS) flow/global_route.tcl flow/global_route_size.tcl flow/clock_layers.tcl constraints/slss_func.sdc $(SRAM_VIEWS)
ROUTE_INPUTS  := $(SLSS)/grt/slss_global_route.odb flow/config.tcl flow/analysis.tcl flow/detail_route.tcl \
                 constraints/slss_func.sdc $(SRAM_VIEWS)
ECO_INPUTS    := $(SLSS)/route/slss_route.odb $(ANALYSIS) flow/eco.tcl flow/eco_round.tcl flow/spare_groups.tcl flow/extraction.tcl flow/clock_layers.tcl \
                 constraints/slss_func.sdc $(SRAM_VIEWS)
ECO_ROUTE_INPUTS := $(SLSS)/eco/slss_eco_edited.odb $(ANALYSIS) flow/eco_route.tcl flow/eco_round.tcl flow/clock_layers.tcl \
                 flow/extraction.tcl constraints/slss_func.sdc $(SRAM_VIEWS)
ECO2_INPUTS   := $(SLSS)/eco/slss_eco.odb $(ANALYSIS) flow/eco.tcl flow/eco_round.tcl flow/spare_groups.tcl flow/extraction.tcl flow/clock_layers.tcl \
                 constraints/slss_func.sdc $(SRAM_VIEWS)
ECO2_ROUTE_INPUTS := $(SLSS)/eco2/slss_eco_edited.odb $(ANALYSIS) flow/eco_route.tcl flow/eco_round.tcl flow/clock_layers.tcl \
                 flow/extraction.tcl constraints/slss_func.sdc $(SRAM_VIEWS)
ECO3_INPUTS   := $(SLSS)/eco2/slss_eco.odb $(ANALYSIS) flow/eco.tcl flow/eco_round.tcl flow/spare_groups.tcl flow/extraction.tcl flow/clock_layers.tcl \
                 constraints/slss_func.sdc $(SRAM_VIEWS)
ECO3_ROUTE_INPUTS := $(SLSS)/eco3/slss_eco_edited.odb $(ANALYSIS) flow/eco_route.tcl flow/eco_round.tcl flow/clock_layers.tcl \
                 flow/extraction.tcl constraints/slss_func.sdc $(SRAM_VIEWS)
# The finished database is made from the third ECO round's (flow/eco.tcl
# and flow/eco_route.tcl, first on the routed database, then on each
# round's result), or with FINISH_FROM = eco2, eco or route from an earlier
# one. Run 24 made the first round part of the flow, run 25 the second and
# run 33 the third: in run 32 the second round's routed edits left setup
# at -0.259 ns where its estimate had -0.118 ns, and a net at 1.289 ns of
# slew that no round saw extracted.
FINISH_FROM   ?= eco3
FINISH_DB     := $(SLSS)/$(FINISH_FROM)/$(if $(filter route,$(FINISH_FROM)),slss_route.odb,slss_eco.odb)
FINISH_INPUTS := $(FINISH_DB) flow/config.tcl flow/finish.tcl flow/gds_timestamps.py
# The manifest hashes the GDS, so the views stage takes it as an input.
VIEWS_INPUTS  := $(SLSS)/final/slss_final.odb $(SLSS)/final/slss_final.gds flow/config.tcl flow/views.tcl \
                 flow/manifest.py constraints/slss_func.sdc constraints/slss_shift.sdc

.PHONY: cts global_route route eco_edit eco eco2_edit eco2 eco3_edit eco3 finish views

cts:          $(SLSS)/cts/slss_cts.odb $(SLSS)/cts/slss_cts_clock_tree.png
global_route: $(SLSS)/grt/slss_global_route.odb
route:        $(SLSS)/route/slss_route.odb
eco:          $(SLSS)/eco/slss_eco.odb
eco_edit:     $(SLSS)/eco/slss_eco_edited.odb
eco2:         $(SLSS)/eco2/slss_eco.odb
eco2_edit:    $(SLSS)/eco2/slss_eco_edited.odb
eco3:         $(SLSS)/eco3/slss_eco.odb
eco3_edit:    $(SLSS)/eco3/slss_eco_edited.odb
finish: $(SLSS)/final/slss_final.odb $(SLSS)/final/slss_final.gds $(SLSS)/final/slss_final.png $(SLSS)/final/slss_final_clock_tree.png
views:  $(HANDOFF)/views.done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(SLSS)/cts/inputs.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/grt/inputs.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/route/inputs.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(ROUTE_THREADS))

$(SLSS)/eco/inputs.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/eco/route_inputs.sha: $(ECO_ROUTE_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/eco2/inputs.sha: $(ECO2_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/eco2/route_inputs.sha: $(ECO2_ROUTE_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/eco3/inputs.sha: $(ECO3_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/eco3/route_inputs.sha: $(ECO3_ROUTE_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); echo threads $(FLOW_THREADS))

$(SLSS)/final/inputs.sha: $(FINISH_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID); $(KLAYOUT_ID))

$(HANDOFF)/inputs.sha: $(VIEWS_INPUTS) FORCE
	$(call stamp,$(OPENROAD_ID))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Global and detailed routing are stages of their own, so that timing and
# congestion are judged on the guides (make global_route) before the
# detailed router starts.
# Mirroring after the functional repair runs in a session of its own
# (flow/cts_mirror.tcl), since its result depends on the state that the
# repair leaves in the session. Shift mode gets its hold repair in a
# session of its own, because the port delays of one mode can't be
# replaced by the other's in one session, and the functional repair runs
# once more after it.
$(SLSS)/cts/slss_cts.odb: $(SLSS)/cts/inputs.sha
	$(call run_stage,cts,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call run_stage,cts_mirror,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/cts_mirror.tcl)
	$(call run_stage,cts_guard,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/cts_guard.tcl)
	$(call run_stage,cts_shift,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/cts_shift.tcl)
	$(call run_stage,cts_final,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/cts_final.tcl)

$(SLSS)/cts/slss_cts_clock_tree.png: $(SLSS)/cts/slss_cts.odb flow/clock_tree_image.py flow/layout_image.py
	$(PYTHON_EXE) flow/clock_tree_image.py $< $@ --small $(SLSS)/cts/slss_cts_clock_tree_small.png --openroad $(OPENROAD)

$(SLSS)/grt/slss_global_route.odb: $(SLSS)/grt/inputs.sha
	$(call run_stage,global_route,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/global_route.tcl)
	$(call run_stage,global_route_size,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/global_route_size.tcl)

$(SLSS)/route/slss_route.odb: $(SLSS)/route/inputs.sha
	$(call run_stage,route,env FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/detail_route.tcl)

# Timing, slew and capacitance are repaired once more on the extracted
# parasitics of the routed block, and the edits are routed in place. The
# extraction has a session of its own, because it rewrites the wires that
# the router reads back, and the routing of the edits is a stage of its
# own, so that it restarts from the edited database.
$(SLSS)/eco/slss_eco_edited.odb: $(SLSS)/eco/inputs.sha
	$(call run_stage,eco_extract,$(TOOL_ENV) ECO_STEP=extract $(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/eco.tcl)

$(SLSS)/eco/slss_eco.odb: $(SLSS)/eco/route_inputs.sha
	$(call run_stage,eco_route,$(TOOL_ENV) $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(SLSS)/eco2/slss_eco_edited.odb: $(SLSS)/eco2/inputs.sha
	$(call run_stage,eco_extract,$(TOOL_ENV) ECO_ROUND=2 ECO_STEP=extract $(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco,$(TOOL_ENV) ECO_ROUND=2 $(OPENROAD) -no_init -exit flow/eco.tcl)

$(SLSS)/eco2/slss_eco.odb: $(SLSS)/eco2/route_inputs.sha
	$(call run_stage,eco_route,$(TOOL_ENV) ECO_ROUND=2 $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(SLSS)/eco3/slss_eco_edited.odb: $(SLSS)/eco3/inputs.sha
	$(call run_stage,eco_extract,$(TOOL_ENV) ECO_ROUND=3 ECO_STEP=extract $(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco,$(TOOL_ENV) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco.tcl)

$(SLSS)/eco3/slss_eco.odb: $(SLSS)/eco3/route_inputs.sha
	$(call run_stage,eco_route,$(TOOL_ENV) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(SLSS)/final/slss_final.odb: $(SLSS)/final/inputs.sha
	$(call run_stage,finish,$(TOOL_ENV) FINISH_DB=$(FINISH_DB) $(OPENROAD) -no_init -exit flow/finish.tcl)

# finish.tcl writes the GDS after the database.
$(SLSS)/final/slss_final.gds: $(SLSS)/final/slss_final.odb
	@test -f $@

$(SLSS)/final/slss_final.png: $(SLSS)/final/slss_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@ --small $(SLSS)/final/slss_final_small.png --openroad $(OPENROAD)

# Nets of the tree over 500 um are drawn along their routed wires.
$(SLSS)/final/slss_final_clock_tree.png: $(SLSS)/final/slss_final.odb flow/clock_tree_image.py flow/layout_image.py
	$(PYTHON_EXE) flow/clock_tree_image.py $< $@ --small $(SLSS)/final/slss_final_clock_tree_small.png --openroad $(OPENROAD)

# One session for the abstract, netlist and pin order, one for each
# corner's parasitics and timing model, and one for each mode's constraints,
# which read the slow corner's parasitics. The manifest comes last.
$(HANDOFF)/views.done: $(HANDOFF)/inputs.sha
	$(call run_stage,abstract,$(TOOL_ENV) VIEW=abstract $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,slow,$(TOOL_ENV) VIEW=slow $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,typical,$(TOOL_ENV) VIEW=typical $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,fast,$(TOOL_ENV) VIEW=fast $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,func,$(TOOL_ENV) VIEW=func $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,shift,$(TOOL_ENV) VIEW=shift $(OPENROAD) -no_init -exit flow/views.tcl)
	$(PYTHON) flow/manifest.py $(SLSS) $(HANDOFF)/slss_top_manifest.txt
	@touch $@
