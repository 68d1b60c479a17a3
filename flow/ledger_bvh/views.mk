# ----------------------------------------------------------------------------
# views.mk: tile views and checks of the ledger_bvh top
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top reads the tile as an abstract and one timing model per corner,
# written from the tile's latest stage. The target is not named tile-views,
# which the tile-% rule already gives to the tile's own hand-off views.
TILE_STAGE ?= 4_cts
TILE_ODB   ?= build/ledger_tile/$(TILE_STAGE).odb
TILE_VIEWS := build/ledger_bvh/tile

.PHONY: top-tile-views
top-tile-views: $(TILE_VIEWS)/ledger_tile.lef

# From the finished tile, the top takes the tile's own hand-off views with
# their GDS. From an earlier stage they are written here, without a GDS.
ifeq ($(TILE_STAGE),6_final)
$(TILE_VIEWS)/ledger_tile.lef: build/ledger_tile/views/ledger_tile.gds
	mkdir -p $(TILE_VIEWS)
	cp build/ledger_tile/views/ledger_tile_ss.lib build/ledger_tile/views/ledger_tile_tt.lib \
	    build/ledger_tile/views/ledger_tile_ff.lib build/ledger_tile/views/ledger_tile.gds $(TILE_VIEWS)/
	cp build/ledger_tile/views/ledger_tile.lef $(TILE_VIEWS)/
else
# The abstract is written last, so that it exists only with both models.
$(TILE_VIEWS)/ledger_tile.lef: $(TILE_ODB) flow/ledger_bvh/tile_views.tcl flow/ledger_tile/setup.tcl flow/ledger_tile/abstract.tcl \
                               flow/lib/timing_model.tcl flow/lib/model_tables.py \
                               constraints/ledger_tile_func.sdc
	mkdir -p build/ledger_bvh/logs
	for view in ss tt ff lef; do \
	    VIEW=$$view TILE_ODB=$(TILE_ODB) openroad -no_init -exit -threads $(FLOW_THREADS) \
	        -log build/ledger_bvh/logs/tile_views_$$view.log flow/ledger_bvh/tile_views.tcl > /dev/null \
	        || { tail -n 20 build/ledger_bvh/logs/tile_views_$$view.log; exit 1; }; \
	done
endif

# Every stage of the top reads the views, and its stamp hashes them once
# they exist.
ifeq ($(BLOCK),ledger_bvh)
$(BUILD)/floorplan.stamp: $(TILE_VIEWS)/ledger_tile.lef
endif

# ----------------------------------------------------------------------------
# Floorplan check at the top
# ----------------------------------------------------------------------------

# The checker must reject a placed top whose fabric ports leave the west edge.
.PHONY: test-check-floorplan-top
test-check-floorplan-top: build/ledger_bvh/3_place.odb
	openroad -no_init -exit -threads 1 -log build/ledger_bvh/logs/check_floorplan_bad.log \
	    tests/cases/check_floorplan/top_fabric_east.tcl > /dev/null
	@if $(CHECK_FLOORPLAN) ledger_bvh --odb build/ledger_bvh/reports/check_floorplan_bad.odb \
	    > build/ledger_bvh/reports/check_floorplan_bad.txt; then \
	    echo "check_floorplan accepted a top with a fabric port on the east edge"; exit 1; fi
	grep "^FAIL pin_side" build/ledger_bvh/reports/check_floorplan_bad.txt
	@echo "check_floorplan rejects a top with a fabric port on the east edge"

# The abstract script must stop on an M6 strap of the top in a corridor.
.PHONY: test-abstract-top
test-abstract-top: build/ledger_bvh/3_place.odb
	@if openroad -no_init -exit -threads 1 tests/cases/abstract/top_m6_in_corridor.tcl \
	    > build/ledger_bvh/reports/abstract_bad.txt 2>&1; then \
	    echo "the abstract script accepted M6 of the top in a corridor"; exit 1; fi
	grep "M6 in a corridor" build/ledger_bvh/reports/abstract_bad.txt
	@echo "the abstract script rejects M6 of the top in a corridor"

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------

# Latency and skew by sink group, with the tile registers placed at the tile
# pin plus the tile model's clock tree path.
.PHONY: top-clock-report
top-clock-report: build/ledger_bvh/4_cts.odb
	BLOCK=ledger_bvh openroad -no_init -exit -threads $(FLOW_THREADS) \
	    -log build/ledger_bvh/logs/clock_report.log flow/ledger_bvh/clock_report.tcl > /dev/null \
	    || (tail -n 20 build/ledger_bvh/logs/clock_report.log; exit 1)
	@tail -n 16 build/ledger_bvh/reports/clock_tree.rpt
