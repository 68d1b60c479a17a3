# ----------------------------------------------------------------------------
# checks.mk: scan shift, flat timing and floorplan rejection tests
# ----------------------------------------------------------------------------

# Until the routed views exist, the checks read the tile after its clock
# tree and the placed top. Set CHECK_TILE_STAGE and CHECK_TOP_STAGE to
# 6_final to read the finish stage's netlists and SPEF instead.
CHECKS           := build/checks
CHECK_THREADS    ?= 3
CHECK_TILE_STAGE ?= 4_cts
CHECK_TOP_STAGE  ?= 3_place

netlist_of = $(if $(filter 6_final,$(2)),build/$(1)/6_final.v,$(CHECKS)/$(1)_$(2).v)
CHECK_TILE_NETLIST ?= $(call netlist_of,ledger_tile,$(CHECK_TILE_STAGE))
CHECK_TOP_NETLIST  ?= $(call netlist_of,ledger_bvh,$(CHECK_TOP_STAGE))

WRITE_NETLIST := openroad -no_init -exit -threads 1 tests/scan/write_netlist.tcl

# The checks read the flow's databases as they are. Named as prerequisites,
# they would let the stage rules rebuild a block's stages.
existing = $(if $(wildcard $(1)),,$(error $(1) does not exist: run the flow first))

.PHONY: scan-shift flat-timing test-scan-shift test-flat-timing \
        test-check-floorplan-slvt test-check-floorplan-channel test-check-floorplan-placed

$(CHECKS):
	mkdir -p $@

# Netlists of earlier stages are written from their databases, without
# the physical cells. A netlist is replaced only when it changes, so that
# the simulator is not rebuilt for nothing.
$(CHECKS)/ledger_tile_%.v: FORCE | $(CHECKS)
	$(call existing,build/ledger_tile/$*.odb)
	NETLIST_ODB=build/ledger_tile/$*.odb NETLIST_OUT=$@.new $(WRITE_NETLIST) > $(basename $@).log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CHECKS)/ledger_bvh_%.v: FORCE | $(CHECKS)
	$(call existing,build/ledger_bvh/$*.odb)
	NETLIST_ODB=build/ledger_bvh/$*.odb NETLIST_OUT=$@.new $(WRITE_NETLIST) > $(basename $@).log
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# make scan-shift BLOCK=ledger_tile or BLOCK=ledger_bvh (tile-scan-shift,
# top-scan-shift). The top's run also shifts the 96 tile chains.
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_LEVEL := $(if $(filter ledger_bvh,$(BLOCK)),top,tile)
SCAN_INPUTS := $(CHECK_TILE_NETLIST) $(if $(filter top,$(SCAN_LEVEL)),$(CHECK_TOP_NETLIST))

scan-shift: $(SCAN_INPUTS) | $(CHECKS)
	$(SCAN_SHIFT) $(SCAN_LEVEL) --tile $(CHECK_TILE_NETLIST) \
	    $(if $(filter top,$(SCAN_LEVEL)),--top $(CHECK_TOP_NETLIST)) \
	    --work $(CHECKS)/scan_$(SCAN_LEVEL) --threads $(CHECK_THREADS) \
	    2>&1 | tee $(CHECKS)/scan_shift_$(SCAN_LEVEL).txt; exit $${PIPESTATUS[0]}

# The placed tile with one scan input moved to another chain must fail both
# the netlist trace and the shift.
SCAN_CASE     := tests/cases/scan_shift/tile_scan_input_moved.tcl
SCAN_CASE_ODB ?= build/ledger_tile/3_place.odb

test-scan-shift: | $(CHECKS)
	$(call existing,$(SCAN_CASE_ODB))
	NETLIST_ODB=$(SCAN_CASE_ODB) NETLIST_EDIT=$(SCAN_CASE) NETLIST_OUT=$(CHECKS)/scan_shift_bad.v \
	    $(WRITE_NETLIST) > $(CHECKS)/scan_shift_bad.log
	@if $(SCAN_SHIFT) tile --tile $(CHECKS)/scan_shift_bad.v --work $(CHECKS)/scan_bad --threads $(CHECK_THREADS) \
	    > $(CHECKS)/scan_shift_bad.txt 2>&1; then \
	    echo "scan_shift accepted a tile with a scan input moved to another chain"; exit 1; fi
	grep -E "^FAIL tile_trace" $(CHECKS)/scan_shift_bad.txt
	grep -E "^FAIL tile_shift" $(CHECKS)/scan_shift_bad.txt
	@echo "scan_shift rejects a tile with a scan input moved to another chain"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each mode and corner is a session of its own, at most CHECK_THREADS at a
# time. Final netlists need their SPEF. Earlier ones are timed without
# parasitics and with ideal clocks, unless FLAT_CLOCKS=propagated, and
# every result line says so.
FLAT_MODES      ?= func:ss func:ff shift:ss shift:ff
FLAT_PARASITICS ?= $(if $(filter 6_final,$(CHECK_TOP_STAGE) $(CHECK_TILE_STAGE)),spef,none)
FLAT_CLOCKS     ?=
FLAT_TIMING      = FLAT_TOP=$(CHECK_TOP_NETLIST) FLAT_TILE=$(CHECK_TILE_NETLIST) \
                   FLAT_TOP_SPEF=build/ledger_bvh/6_final.spef FLAT_TILE_SPEF=build/ledger_tile/6_final.spef \
                   FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
                   sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) | $(CHECKS)
	@rm -f $(CHECKS)/flat_timing_*.txt
	@printf '%s\n' $(FLAT_MODES) | xargs -P $(CHECK_THREADS) -I{} sh -c \
	    'mode=$${1%:*}; corner=$${1#*:}; FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_TIMING) \
	        > $(CHECKS)/flat_timing_$${mode}_$$corner.txt 2>&1' - {} || true
	@cat $(CHECKS)/flat_timing_*.txt | grep -E "^FLAT-TIMING" | tee $(CHECKS)/flat_timing.txt
	@test $$(grep -c "^FLAT-TIMING PASS" $(CHECKS)/flat_timing.txt) -eq $(words $(FLAT_MODES)) \
	    || { echo "flat timing: not every mode and corner passed (logs in $(CHECKS)/flat_timing_*.txt)"; exit 1; }

# 400 ps of extra setup uncertainty on clk_core must give negative slack.
FLAT_CASE := tests/cases/flat_timing/func_core_tightened.sdc

test-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) | $(CHECKS)
	@if FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=$(FLAT_CASE) $(FLAT_TIMING) \
	    > $(CHECKS)/flat_timing_bad.txt 2>&1; then \
	    echo "flat_timing accepted a clk_core tightened by 400 ps"; exit 1; fi
	grep -E "^FLAT-TIMING FAIL func +ss +setup WNS +-" $(CHECKS)/flat_timing_bad.txt
	@echo "flat_timing rejects a clk_core tightened by 400 ps"

# ----------------------------------------------------------------------------
# Floorplan check rejections
# ----------------------------------------------------------------------------

test-check-floorplan-slvt: | $(CHECKS)
	$(call existing,build/ledger_tile/3_place.odb)
	openroad -no_init -exit -threads 1 tests/cases/check_floorplan/tile_slvt_share.tcl \
	    > $(CHECKS)/check_floorplan_slvt.log
	@if $(CHECK_FLOORPLAN) ledger_tile --odb $(CHECKS)/check_floorplan_slvt.odb \
	    > $(CHECKS)/check_floorplan_slvt.txt; then \
	    echo "check_floorplan accepted a tile with 40% SLVT cells"; exit 1; fi
	grep "^FAIL slvt" $(CHECKS)/check_floorplan_slvt.txt
	@echo "check_floorplan rejects a tile with 40% SLVT cells"

# Utilization is judged on the placed database given, not on the one under check.
test-check-floorplan-placed: | $(CHECKS)
	$(call existing,build/ledger_tile/3_place.odb)
	openroad -no_init -exit -threads 1 tests/cases/check_floorplan/tile_placed_overfull.tcl \
	    > $(CHECKS)/check_floorplan_overfull.log
	@if $(CHECK_FLOORPLAN) ledger_tile --odb build/ledger_tile/3_place.odb \
	    --placed-odb $(CHECKS)/check_floorplan_overfull.odb > $(CHECKS)/check_floorplan_overfull.txt; then \
	    echo "check_floorplan accepted a placed tile 3% over its utilization"; exit 1; fi
	grep "^FAIL utilization" $(CHECKS)/check_floorplan_overfull.txt
	$(CHECK_FLOORPLAN) ledger_tile --odb $(CHECKS)/check_floorplan_overfull.odb \
	    --placed-odb build/ledger_tile/3_place.odb > $(CHECKS)/check_floorplan_later.txt
	grep "^INFO utilization" $(CHECKS)/check_floorplan_later.txt
	grep "^PASS utilization" $(CHECKS)/check_floorplan_later.txt
	@echo "check_floorplan judges utilization on the placed database alone"

test-check-floorplan-channel: | $(CHECKS)
	$(call existing,build/ledger_bvh/3_place.odb)
	openroad -no_init -exit -threads 1 tests/cases/check_floorplan/top_wide_channel.tcl \
	    > $(CHECKS)/check_floorplan_channel.log
	@if $(CHECK_FLOORPLAN) ledger_bvh --odb $(CHECKS)/check_floorplan_channel.odb \
	    > $(CHECKS)/check_floorplan_channel.txt; then \
	    echo "check_floorplan accepted a top with a 12 um tile channel"; exit 1; fi
	grep "^FAIL channels" $(CHECKS)/check_floorplan_channel.txt
	@echo "check_floorplan rejects a top with a 12 um tile channel"
