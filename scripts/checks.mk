# ============================================================================
# checks.mk
# Scan, reset, clock, lane, SRAM, Liberty, spare and utilization checks
# ============================================================================

OPENROAD    ?= openroad
STA         ?= sta
PYTHON      ?= python3
BUILD       ?= build
CHECKS      := $(BUILD)/checks
STA_TIMEOUT ?= 1800

# The latest stage on disk serves by default; the reports name it.
LATEST_DB   := $(firstword $(wildcard $(BUILD)/slss/final/slss_final.odb $(BUILD)/slss/eco/slss_eco.odb \
                 $(BUILD)/slss/route/slss_route.odb \
                 $(BUILD)/slss/cts/slss_cts.odb $(BUILD)/slss/place/slss_place.odb) $(BUILD)/slss/final/slss_final.odb)

SCAN_DESIGN   ?= $(LATEST_DB)
XPROP_NETLIST ?= $(BUILD)/slss/synth/slss_synth.v
CLOCK_DB      ?= $(LATEST_DB)
CLOCK_SDC     ?= constraints/slss_func.sdc
SPEF_slow     ?=
SPEF_fast     ?=
UTIL_DB       ?= $(BUILD)/slss/place/slss_place.odb
UTIL_MAX      ?=
VIEWS_DIR     ?= $(BUILD)/slss/handoff
CLOCK_NETS_DB   ?= $(LATEST_DB)
CLOCK_NETS_SPEF ?= $(or $(SPEF_slow),$(VIEWS_DIR)/slss_top_ss_100C_1v60.spef)
SPARE_DB      ?= $(BUILD)/slss/final/slss_final.odb
SPARE_NETLIST ?= $(VIEWS_DIR)/slss_top.v

.PHONY: check-scan check-xprop check-lanes check-clocks check-sram check-clock-nets check-liberty check-spares check-utilization checks

checks: check-scan check-xprop check-lanes check-clocks check-sram check-liberty check-spares check-utilization

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_DESIGN) --out $(CHECKS)/scan

check-xprop:
	bash scripts/xprop_reset_sim.sh $(XPROP_NETLIST) $(CHECKS)/xprop

# ----------------------------------------------------------------------------
# Timing reports, one session for each corner
# ----------------------------------------------------------------------------
# Both corners always run, and the target fails if either misses.
sta_corner = DATABASE=$(CLOCK_DB) CORNER=$(2) SDC=$(CLOCK_SDC) SPEF=$(SPEF_$(2)) OUT_DIR=$(CHECKS)/$(1) \
             timeout $(STA_TIMEOUT) $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/$(1).tcl

# The table of both corners is written even when a corner misses, and
# fails on a corner that could not run.
check-lanes:
	@rm -f $(CHECKS)/lane_report/lanes*
	@status=0; \
	$(call sta_corner,lane_report,slow) || status=1; \
	$(call sta_corner,lane_report,fast) || status=1; \
	tclsh scripts/lane_table.tcl $(CHECKS)/lane_report || status=1; \
	exit $$status

check-clocks:
	@status=0; \
	$(call sta_corner,clock_report,slow) || status=1; \
	$(call sta_corner,clock_report,fast) || status=1; \
	exit $$status

# Setup of the SRAM paths at the slow corner, hold at the fast corner.
check-sram:
	@status=0; \
	$(call sta_corner,sram_margin,slow) || status=1; \
	$(call sta_corner,sram_margin,fast) || status=1; \
	exit $$status

# A report without a limit, so it is not part of checks. The SPEF must be
# the extraction of the same database; the hand-off SPEF matches the final one.
check-clock-nets:
	DATABASE=$(CLOCK_NETS_DB) SPEF=$(CLOCK_NETS_SPEF) OUT_DIR=$(CHECKS)/clock_nets \
	    timeout $(STA_TIMEOUT) $(OPENROAD) -threads 3 -no_init -no_splash -exit scripts/clock_nets.tcl

# ----------------------------------------------------------------------------
# Liberty views against the block, one session for each side and corner
# ----------------------------------------------------------------------------
liberty_side = VIEWS=$(VIEWS_DIR) CORNER=$(1) SIDE=$(2) OUT_DIR=$(CHECKS)/liberty_compare \
               timeout $(STA_TIMEOUT) $(STA) -threads 4 -no_init -no_splash -exit scripts/liberty_compare.tcl

check-liberty:
	@rm -f $(CHECKS)/liberty_compare/*.csv $(CHECKS)/liberty_compare/*.txt
	@status=0; \
	for corner in slow typical fast; do \
	    { $(call liberty_side,$$corner,block) && $(call liberty_side,$$corner,model); } || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells of the final database against the hand-off netlist
# ----------------------------------------------------------------------------
check-spares:
	DATABASE=$(SPARE_DB) NETLIST=$(SPARE_NETLIST) OUT_DIR=$(CHECKS)/spares \
	    timeout $(STA_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit scripts/spare_check.tcl

check-utilization:
	$(OPENROAD) -python -exit scripts/utilization_l.py $(UTIL_DB) $(if $(UTIL_MAX),--max $(UTIL_MAX))
