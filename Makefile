# ============================================================================
# Makefile
# Build, check and sign-off targets for Tektite-SLSS
# ============================================================================

PYTHON   ?= python3
SIGNOFF  ?= signoff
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
signoff:
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/slss $(BUILD)/signoff
