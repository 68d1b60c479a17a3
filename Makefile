# ----------------------------------------------------------------------------
# Makefile: LEDGER-BVH build entry points
# ----------------------------------------------------------------------------
# make tile-place is make BLOCK=ledger_tile place, and top-<stage> the same
# for ledger_bvh. The stage rules and the block interface are described at
# the top of flow/lib/stages.mk.

SHELL := /bin/bash

include flow/lib/stages.mk
include checks.mk
include flow/ledger_bvh/views.mk
include flow/lib/checks.mk

.PHONY: check-floorplan test-check-floorplan test-flow-checks

tile-%:
	$(MAKE) BLOCK=ledger_tile $*

top-%:
	$(MAKE) BLOCK=ledger_bvh $*

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN := openroad -no_init -exit -python scripts/check_floorplan.py
FLOORPLAN_STAGE ?= 3_place

# The databases are read as they are, so that no stage rule runs from here.
# Utilization is held on the placed database of the same run, every other
# target on FLOORPLAN_STAGE.
check-floorplan:
	$(call existing,$(BUILD)/3_place.odb)
	$(call existing,$(BUILD)/$(FLOORPLAN_STAGE).odb)
	$(CHECK_FLOORPLAN) $(BLOCK) --odb $(BUILD)/$(FLOORPLAN_STAGE).odb --placed-odb $(BUILD)/3_place.odb

# The checker must reject tile settings that route into M7.
test-check-floorplan: build/ledger_tile/3_place.odb
	@if $(CHECK_FLOORPLAN) ledger_tile --setup tests/cases/check_floorplan/tile_routes_m7.tcl \
	    > build/ledger_tile/reports/check_floorplan_m7.txt; then \
	    echo "check_floorplan accepted a tile routed to M7"; exit 1; fi
	grep "^FAIL layers" build/ledger_tile/reports/check_floorplan_m7.txt
	@echo "check_floorplan rejects a tile routed to M7"

# The placement-stage checks must pass on the placed tile and stop on each
# broken input: a name that matches nothing, ports without delays, an open
# supply pin and a cell off its row.
FLOW_CHECKS     := BLOCK=ledger_tile CHECK_ODB=build/ledger_tile/3_place.odb \
                   openroad -no_init -exit -threads 1 flow/lib/checks.tcl
FLOW_CHECK_CASE := tests/cases/flow_checks

test-flow-checks: build/ledger_tile/3_place.odb
	CHECK_SDC=constraints/ledger_tile_func.sdc $(FLOW_CHECKS) > build/ledger_tile/reports/checks_clean.txt 2>&1
	grep "^checks: clean" build/ledger_tile/reports/checks_clean.txt
	@set -f -o pipefail; \
	for case in "unmatched_port.sdc - constraints: .* match nothing" \
	             "clock_only.sdc - constraints: check_setup" \
	             "- open_supply.tcl supplies: .* not connected" \
	             "- off_grid_cell.tcl ERROR DPL-0033"; do \
	    set -- $$case; sdc=$$1; edit=$$2; shift 2; \
	    [ $$sdc = - ] && sdc=constraints/ledger_tile_func.sdc || sdc=$(FLOW_CHECK_CASE)/$$sdc; \
	    [ $$edit = - ] && unset CHECK_EDIT || export CHECK_EDIT=$(FLOW_CHECK_CASE)/$$edit; \
	    if CHECK_SDC=$$sdc $(FLOW_CHECKS) > build/ledger_tile/reports/checks_case.txt 2>&1; then \
	        echo "flow checks accepted $$sdc $${CHECK_EDIT:-}"; exit 1; fi; \
	    grep -E "$$*" build/ledger_tile/reports/checks_case.txt | head -n 1 || exit 1; \
	done
	@echo "flow checks reject every broken input"

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------

# make handoff builds both levels to their views: the tile first, then the
# top on the tile's final views. make signoff then judges both levels with
# the sign-off command and runs the project's own checks on the finished
# databases. Every step runs even when an earlier one fails, and the target
# fails at the end if any did.
SIGNOFF_THREADS ?= 8
HANDOFF         := build/handoff
FINAL_CHECKS    := CHECK_TILE_STAGE=6_final CHECK_TOP_STAGE=6_final FLOORPLAN_STAGE=6_final

.PHONY: handoff signoff

handoff:
	$(MAKE) tile-views FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) top-tile-views TILE_STAGE=6_final
	$(MAKE) top-views TILE_STAGE=6_final FLOW_THREADS=$(SIGNOFF_THREADS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp -r build/ledger_tile/views $(HANDOFF)/ledger_tile
	cp -r build/ledger_bvh/views $(HANDOFF)/ledger_bvh
	@ls -l $(HANDOFF)/ledger_tile $(HANDOFF)/ledger_bvh

signoff: handoff
	@failed=""; \
	step() { echo "== $$*"; "$$@" || failed="$$failed [$$*]"; }; \
	step signoff run signoff/ledger_tile.toml -j $(SIGNOFF_THREADS); \
	step signoff run signoff/ledger_bvh.toml -j $(SIGNOFF_THREADS); \
	step $(MAKE) check-floorplan BLOCK=ledger_tile $(FINAL_CHECKS); \
	step $(MAKE) check-floorplan BLOCK=ledger_bvh $(FINAL_CHECKS); \
	step $(MAKE) tile-scan-shift $(FINAL_CHECKS); \
	step $(MAKE) top-scan-shift $(FINAL_CHECKS); \
	step $(MAKE) flat-timing $(FINAL_CHECKS); \
	step $(MAKE) four-state; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ran and passed"
