# ----------------------------------------------------------------------------
# stages.mk: stage rules of the flow library
# ----------------------------------------------------------------------------
# make BLOCK=<block> synth | floorplan | place | cts | grt | route | eco | finish
#                  | views
#                  | snapshot
#
# A block is a folder flow/<block>/ holding:
#   setup.tcl      settings, plain Tcl variables grouped by stage
#   floorplan.tcl  die, rows, tracks, pins, macros, blockages, taps, grid
#   clock.tcl      clock tree settings, sourced ahead of the tree build
#
# A setup variable whose name starts with a stage (synth_, floorplan_, place_,
# cts_, grt_, route_, finish_, views_) belongs to that stage. Any other variable belongs to
# every stage. A file named in a variable is hashed with it.
#
# Every stage writes build/<block>/:
#   <n>_<stage>.odb (1_synth.v for synthesis), logs/<stage>.log,
#   reports/<stage>.rpt, reports/<stage>.metrics (one "name value" a line)
#   <stage>.stamp, the hashes that decide whether the stage runs again.
#
# A stage runs again only when the content of its inputs changes: the block's
# settings for it, the scripts below, its block script, the previous stage's
# result and the tool version. Touching a file without changing it reruns
# nothing.

BLOCK        ?= ledger_tile
FLOW_THREADS ?= 6
BUILD        := build/$(BLOCK)
BLOCK_DIR    := flow/$(BLOCK)

export BLOCK FLOW_THREADS

# Tool output goes to the stage log, and its tail is shown when a stage fails.
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
# glibc gives each router thread a heap arena of its own, and what one pass
# frees stays in those arenas: in top_full_3 the ECO's router held 38 GB
# after its second pass against 29 GB after its first. The ECO's detailed
# route runs with this many arenas. The setting changes no result.
ECO_MALLOC_ARENAS ?= 4
YOSYS    := TMPDIR=/tmp yosys -q

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

inputs.synth     := flow/lib/synth.tcl flow/lib/clock_gate_map.v
inputs.floorplan := flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl \
                    $(BLOCK_DIR)/floorplan.tcl $(BUILD)/1_synth.v
inputs.place     := flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl \
                    $(BUILD)/2_floorplan.odb
inputs.cts       := flow/lib/common.tcl flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl \
                    $(BUILD)/3_place.odb
inputs.grt       := flow/lib/common.tcl flow/lib/grt.tcl $(BUILD)/4_cts.odb
inputs.route     := flow/lib/common.tcl flow/lib/route.tcl $(BUILD)/5_1_grt.odb
inputs.eco       := flow/lib/common.tcl flow/lib/eco_stage.sh flow/lib/eco.tcl flow/lib/eco_route.tcl \
                    flow/lib/eco_drt.tcl flow/lib/eco_fix.tcl flow/lib/eco_recheck.tcl flow/lib/eco_reroute.tcl \
                    $(BUILD)/5_route.odb
inputs.finish    := flow/lib/common.tcl flow/lib/finish.tcl $(BUILD)/5_2_eco.odb
inputs.views     := flow/lib/views.tcl flow/lib/stream.py flow/lib/timing_model.tcl flow/lib/model_tables.py \
                    $(wildcard $(BLOCK_DIR)/abstract.tcl) \
                    $(BUILD)/6_final.odb

.PHONY: synth floorplan place cts grt route eco finish views FORCE
FORCE:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/5_2_eco.odb
finish:    $(BUILD)/6_final.odb

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

$(BUILD)/%.stamp: FORCE | $(BUILD)/logs $(BUILD)/reports
	@tclsh flow/lib/stamp.tcl $(BLOCK) $* $@ $(inputs.$*)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -l $(BUILD)/logs/synth.log -c flow/lib/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/lib/floorplan.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/lib/place.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/place.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/lib/cts.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/cts.log; exit 1)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(OPENROAD) -log $(BUILD)/logs/grt.log flow/lib/grt.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/grt.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(OPENROAD) -log $(BUILD)/logs/route.log flow/lib/route.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/route.log; exit 1)

# The ECO's sessions and rounds are run by flow/lib/eco_stage.sh (see its
# header): the repair session is run again while it lists a net without a
# global-route tree (RSZ-0074), the router's second session and rule check
# follow when markers are left, and a block with eco_rounds above 1 starts
# another round from the result while its extraction misses a target.
$(BUILD)/5_2_eco.odb: $(BUILD)/eco.stamp
	flow/lib/eco_stage.sh $(BUILD) "$(OPENROAD)" $(ECO_MALLOC_ARENAS)

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(OPENROAD) -log $(BUILD)/logs/finish.log flow/lib/finish.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/finish.log; exit 1)

# The stamps of later stages name the earlier results, so make builds those
# first and then hashes what they hold.
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v
$(BUILD)/place.stamp:     $(BUILD)/2_floorplan.odb
$(BUILD)/cts.stamp:       $(BUILD)/3_place.odb
$(BUILD)/grt.stamp:       $(BUILD)/4_cts.odb
$(BUILD)/route.stamp:     $(BUILD)/5_1_grt.odb
$(BUILD)/eco.stamp:       $(BUILD)/5_route.odb
$(BUILD)/finish.stamp:    $(BUILD)/5_2_eco.odb
$(BUILD)/views.stamp:     $(BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, SDC, and a Liberty model and SPEF for each corner,
# all under build/<block>/views/. Each view is written in a session of its
# own.
VIEWS := $(BUILD)/views

views: $(VIEWS)/$(BLOCK).gds

$(VIEWS)/$(BLOCK).gds: $(BUILD)/views.stamp
	mkdir -p $(VIEWS)
	for view in lef ss tt ff; do \
	    VIEW=$$view $(OPENROAD) -log $(BUILD)/logs/views_$$view.log flow/lib/views.tcl > /dev/null \
	        || { tail -n 20 $(BUILD)/logs/views_$$view.log; exit 1; }; \
	done
	cp $(BUILD)/6_final.v $(VIEWS)/$(BLOCK).v
	cp $(BUILD)/6_final.sdc $(VIEWS)/$(BLOCK).sdc
	VIEW=gds $(OPENROAD) -log $(BUILD)/logs/views_gds.log flow/lib/views.tcl > /dev/null \
	    || (tail -n 20 $(BUILD)/logs/views_gds.log; exit 1)
	@ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The GUI renders without a display through Qt's offscreen platform. The
# picture is then reduced to a palette, which keeps it near 70 kB.
SNAPSHOT_STAGE ?= 3_place
SNAPSHOT_IMAGE := $(BUILD)/reports/$(SNAPSHOT_STAGE).png

.PHONY: snapshot
snapshot: $(BUILD)/$(SNAPSHOT_STAGE).odb
	SNAPSHOT_STAGE=$(SNAPSHOT_STAGE) SNAPSHOT_IMAGE=$(SNAPSHOT_IMAGE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit -gui -log $(BUILD)/logs/snapshot.log flow/lib/snapshot.tcl > /dev/null
	klayout -b -rd image=$(SNAPSHOT_IMAGE) -r flow/lib/png8.py
	@ls -l $(SNAPSHOT_IMAGE)
