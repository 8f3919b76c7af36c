SHELL := /bin/bash

FLOW_BUILD := build/flow
FLOW_CORES ?= 8
LANES ?= 2
SIGNOFF_CONFIG ?= signoff/pme_engine.toml

# synthesis
# the platform overwrites DONT_USE_CELLS unless it is given on the command
# line, DFFHQx4 has no scan twin, and abc can hang under a long TMPDIR when
# TERM is unset, as in CI
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
	NUM_CORES=$(FLOW_CORES) \
	LANES=$(LANES) \
	DONT_USE_CELLS="$(ORFS_DONT_USE)"

SYNTH_ODB := $(FLOW_BUILD)/orfs/results/asap7/pme_engine/lanes$(LANES)/1_synth.odb

# stages depend on the content of their inputs, through stamps that are
# rewritten only when a hash changes, so that a fresh checkout over an old
# build folder rebuilds nothing that is unchanged
HASH := $(FLOW_BUILD)/hash
hash_inputs = $(sort $(wildcard rtl/*.sv)) constraints/func.sdc flow/config.mk
hash_stamp = @mkdir -p $(HASH); sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

.PHONY: FORCE
FORCE:

$(HASH)/synth.sha: FORCE
	$(call hash_stamp,$(hash_inputs))

$(HASH)/%.sha: FORCE
	$(call hash_stamp,flow/$*.tcl flow/settings.tcl flow/corners.tcl flow/detour.tcl flow/port_clock.tcl flow/clock_slew.tcl constraints/func.sdc)

# the last iteration of each detailed route (the router's -droute_end_iter;
# it runs iterations 0 to this) is given on make's command line when a run
# must fit a time budget, and is part of the stage's stamp
ROUTE_END_ITER ?= 20
ECO_ROUTE_END_ITER ?= 8
$(HASH)/detail_route.sha $(HASH)/eco_route.sha: FORCE
	@mkdir -p $(HASH); { sha256sum flow/$(basename $(@F)).tcl flow/settings.tcl flow/corners.tcl flow/detour.tcl \
	  flow/port_clock.tcl flow/clock_slew.tcl constraints/func.sdc; \
	  echo "last iteration $(if $(filter eco_route.sha,$(@F)),$(ECO_ROUTE_END_ITER),$(ROUTE_END_ITER))"; } > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# own stages
# $(call stage,script,log[,environment])
stage = set -o pipefail; mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/selftest; \
	FLOW_BUILD=$(FLOW_BUILD) SYNTH_ODB=$(SYNTH_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SDC_FILE=constraints/func.sdc CORNERS=ss MODE=func $(3) \
	/usr/bin/time -f "$(2): %e s, %M kB" openroad -no_init -exit -threads $(FLOW_CORES) $(1) 2>&1 \
	| tee $(FLOW_BUILD)/logs/$(2).log

.PHONY: synth floorplan pdn scan place stitch cts route finish gds bump-sources flow-ci check-floorplan check-floorplan-selftest

synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(HASH)/synth.sha
	$(ORFS) synth

floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.odb: $(SYNTH_ODB) $(HASH)/floorplan.sha
	$(call stage,flow/floorplan.tcl,floorplan)

pdn: $(FLOW_BUILD)/pdn.odb

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(HASH)/pdn.sha
	$(call stage,flow/pdn.tcl,pdn)

scan: $(FLOW_BUILD)/scan.odb

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb $(HASH)/scan_swap.sha
	$(call stage,flow/scan_swap.tcl,scan_swap)

place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/place_congestion.rpt

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/scan.odb $(HASH)/place.sha $(HASH)/timing.sha
	$(call stage,flow/place.tcl,place)
	$(call stage,flow/timing.tcl,timing_ss)
	$(call stage,flow/timing.tcl,timing_ff,CORNERS=ff)

$(FLOW_BUILD)/reports/place_congestion.rpt: $(FLOW_BUILD)/place.odb $(HASH)/congestion.sha
	$(call stage,flow/congestion.tcl,congestion)

# checks
check-floorplan: $(FLOW_BUILD)/place.odb
	$(call stage,scripts/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(FLOW_BUILD)/place.odb)

# a copy with one macro turned must fail
check-floorplan-selftest: $(FLOW_BUILD)/place.odb
	$(call stage,flow/rotate_macro.tcl,rotate_macro)
	if $(call stage,scripts/check_floorplan.tcl,check_floorplan_selftest,CHECK_ODB=$(FLOW_BUILD)/selftest/rotated.odb); then \
		echo "check_floorplan passed a rotated macro"; exit 1; fi
	grep -q "orientation" $(FLOW_BUILD)/logs/check_floorplan_selftest.log

# the checks on the placed database read it and write only their own logs
# and folders, so they run side by side
FLOW_CI_STEPS := flow-ci-checks-func flow-ci-checks-shift flow-ci-early check-floorplan check-floorplan-selftest
.PHONY: $(FLOW_CI_STEPS)

flow-ci: $(FLOW_BUILD)/place.odb
	$(MAKE) --no-print-directory -f flow/flow.mk -j $(words $(FLOW_CI_STEPS)) $(FLOW_CI_STEPS)

flow-ci-checks-func: $(FLOW_BUILD)/place.odb
	$(call stage,flow/checks.tcl,checks_func)

flow-ci-checks-shift: $(FLOW_BUILD)/place.odb
	$(call stage,flow/checks.tcl,checks_shift,SDC_FILE=constraints/shift.sdc MODE=shift)

flow-ci-early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) --early $(FLOW_BUILD)/place.odb --out $(FLOW_BUILD)/signoff_early

# scan chains, clock tree, routing and finishing
# these stages repair both corners
TWO_CORNERS := CORNERS="ss ff"

stitch: $(FLOW_BUILD)/stitch.odb

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/place.odb $(HASH)/scan_stitch.sha
	$(call stage,flow/scan_stitch.tcl,scan_stitch)

cts: $(FLOW_BUILD)/cts_repair.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stitch.odb $(HASH)/cts.sha
	$(call stage,flow/cts.tcl,cts,$(TWO_CORNERS))

$(FLOW_BUILD)/cts_repair.odb: $(FLOW_BUILD)/cts.odb $(HASH)/cts_repair.sha
	$(call stage,flow/cts_repair.tcl,cts_repair,$(TWO_CORNERS))

route: $(FLOW_BUILD)/detail_route.odb

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts_repair.odb $(HASH)/global_route.sha
	$(call stage,flow/global_route.tcl,global_route,$(TWO_CORNERS))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/global_route.odb $(HASH)/detail_route.sha
	$(call stage,flow/detail_route.tcl,detail_route,ROUTE_END_ITER=$(ROUTE_END_ITER))

$(FLOW_BUILD)/eco_repair.odb: $(FLOW_BUILD)/detail_route.odb $(FLOW_BUILD)/detail_route.spef $(HASH)/eco.sha
	$(call stage,flow/eco.tcl,eco,$(TWO_CORNERS))

# eco_route.tcl exits with code 3 when the router stopped on a pin without
# an access point, after it freed the wires round that pin and wrote
# eco_route_retry.odb; the stage then runs again from that database, with
# each attempt's log kept, up to four attempts
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_repair.odb $(HASH)/eco_route.sha
	rm -f $(FLOW_BUILD)/eco_route_retry.odb $(FLOW_BUILD)/logs/eco_route.*.log
	retry=; for attempt in 1 2 3 4; do \
	  rc=0; ( $(call stage,flow/eco_route.tcl,eco_route,$(TWO_CORNERS) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_ROUTE_RETRY=$$retry) ) || rc=$$?; \
	  cp $(FLOW_BUILD)/logs/eco_route.log $(FLOW_BUILD)/logs/eco_route.$$attempt.log; \
	  [ $$rc = 3 ] || exit $$rc; \
	  mv $(FLOW_BUILD)/eco_route_retry.odb $(FLOW_BUILD)/eco_route_retry_in.odb; retry=$(FLOW_BUILD)/eco_route_retry_in.odb; \
	done; echo "eco_route: four attempts stopped on DRT-1231"; exit 1

finish: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb $(HASH)/finish.sha
	$(call stage,flow/finish.tcl,finish)

# gds
# the fakeram macros have no layout in the kit and stay empty cells, as
# black boxes for the decks
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	$(PLATFORM)/lef/fakeram7_64x256.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pme_engine \
	  -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log

$(FLOW_BUILD)/detail_route.spef: $(FLOW_BUILD)/detail_route.odb $(HASH)/extract.sha
	$(call stage,flow/extract.tcl,extract,EXTRACT_DB=detail_route)

# feed points of signoff's drop analysis, at the bump sites that the grid
# stage prints, kept where its database holds a strap
bump-sources: $(FLOW_BUILD)/pdn.odb
	STRAPS_ODB=$(FLOW_BUILD)/pdn.odb STRAPS_LAYER=M9 openroad -no_init -exit -threads 1 scripts/m9_straps.tcl \
	  > $(FLOW_BUILD)/reports/m9_straps.txt
	python3 scripts/bump_sources.py $(FLOW_BUILD)/logs/pdn.log $(FLOW_BUILD)/reports/m9_straps.txt \
	  signoff/pme_engine.power.toml

# static drop of variants of the upper grid on one database: an estimate
# for choosing a grid, with power spread over the cells by area, not a
# sign-off figure (flow/grid_estimate.tcl, runs record route-r4)
GRID_ESTIMATE_ODB ?= $(FLOW_BUILD)/detail_route.odb
GRID_ESTIMATE_MW ?= 112.15
.PHONY: grid-estimate
grid-estimate: $(GRID_ESTIMATE_ODB)
	set -o pipefail; mkdir -p $(FLOW_BUILD)/grid; \
	for variant in "base|" "m8|10 1.6 0" "m8m9|10 1.6 6.0"; do \
	  name=$${variant%%|*}; \
	  GRID_ODB=$(GRID_ESTIMATE_ODB) GRID_VARIANT="$${variant#*|}" GRID_POWER_MW=$(GRID_ESTIMATE_MW) \
	    GRID_MACRO_MW="fakeram_256x64 1.6 fakeram7_64x256 0.8" GRID_OUT=$(FLOW_BUILD)/grid/$$name \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=constraints/func.sdc CORNERS=tt \
	    openroad -no_init -exit -threads $(FLOW_CORES) flow/grid_estimate.tcl 2>&1 | tee $(FLOW_BUILD)/logs/grid_$$name.log \
	    | grep -E "Net  |Percentage drop|upper_grid" || exit 1; \
	done
