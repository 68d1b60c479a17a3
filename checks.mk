# ----------------------------------------------------------------------------
# checks.mk: project checks outside the sign-off command
# ----------------------------------------------------------------------------

.PHONY: ci model-test four-state test-four-state-rejects test-model-tables

ci:
	scripts/ci.sh

model-test:
	python3 -m model.selftest

four-state:
	scripts/four_state.sh

# Without a reset the check must see unknown control outputs and fail.
test-four-state-rejects:
	@if scripts/four_state.sh +no_reset > build/four_state_rejects.log 2>&1; then \
	    echo "four_state accepted a design that was never reset"; exit 1; fi
	grep "^FOUR-STATE FAIL" build/four_state_rejects.log
	@echo "four_state rejects a design that was never reset"

# The model-joining script must join a check and a combinational arc into
# tables that the timer reads, take an arc from the clock at its largest
# values, and stop on a change in the clock's tree path or in an input's
# capacitance.
MODEL_CASE := tests/cases/model_tables
# The timer reads a joined model with no message but the test models' own
# missing output transitions (STA-1210).
MODEL_READ  := read_model() { echo "read_liberty build/model_tables/$$1.lib" > build/model_tables/$$1.tcl; \
               openroad -no_init -exit build/model_tables/$$1.tcl > build/model_tables/$$1.log 2>&1 || return 1; \
               ! grep -E "ERROR|WARNING" build/model_tables/$$1.log | grep -v STA-1210; }; read_model
test-model-tables:
	mkdir -p build/model_tables
	python3 flow/lib/model_tables.py build/model_tables/block.lib \
	    5 $(MODEL_CASE)/block_5.lib 80 $(MODEL_CASE)/block_80.lib
	grep -q 'values("14.6,18.4,25.8", "26.6,31.2,38.8");' build/model_tables/block.lib
	$(MODEL_READ) block
	sed 's/index_2("0.72000,  1.44000,  2.88000")/index_2("0.72000,  1.44000")/' \
	    build/model_tables/block.lib > build/model_tables/short_axis.lib
	@if $(MODEL_READ) short_axis; then echo "the read check accepted a short axis"; exit 1; fi
	python3 flow/lib/model_tables.py build/model_tables/clock_arc.lib \
	    5 $(MODEL_CASE)/block_5.lib 80 $(MODEL_CASE)/clock_arc_80.lib
	grep -q 'values("61.00000,65.00000,73.00000");' build/model_tables/clock_arc.lib
	@for bad in clock_tree_80 capacitance_80; do \
	    if python3 flow/lib/model_tables.py build/model_tables/$$bad.lib \
	        5 $(MODEL_CASE)/block_5.lib 80 $(MODEL_CASE)/$$bad.lib 2> build/model_tables/$$bad.txt; then \
	        echo "model_tables accepted $$bad"; exit 1; fi; \
	    grep "differs" build/model_tables/$$bad.txt || exit 1; \
	done
	@echo "model_tables joins a check and an arc and rejects every broken model"
