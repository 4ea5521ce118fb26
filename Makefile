# ============================================================================
# Makefile
# Build, check and sign-off targets for Tektite-SLSS
# ============================================================================

PYTHON   ?= python3
SIGNOFF  ?= signoff
# Extra arguments of the whole sign-off run, such as --record after a change
# that moves the recorded figures.
SIGNOFF_ARGS ?=
CONFIG   := signoff/slss.toml
BUILD    := build

.PHONY: all tables check-tables bench mutants early check-floorplan signoff ci clean

all: place

# ----------------------------------------------------------------------------
# Reference model and generated tables
# ----------------------------------------------------------------------------
tables:
	$(PYTHON) model/slss_model.py tables
	$(PYTHON) model/slss_model.py vectors

# Generated files must match their generator.
check-tables: tables
	git diff --exit-code -- rtl/slss_spss_table_pkg.sv rtl/slss_filter_pkg.sv tests/cases

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------------------
# Physical flow (synthesis to placement, later stages)
# ----------------------------------------------------------------------------
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/slss/place/slss_place.odb --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/slss/place

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Builds to GDS and the hand-off views, runs every sign-off check in both
# modes at every corner, then the own checks on the final database. Both
# run to the end, and the target fails if either fails.
signoff: finish views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks UTIL_DB=$(BUILD)/slss/final/slss_final.odb || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/slss $(BUILD)/signoff
