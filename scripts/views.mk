VIEWS_BUILD := build/views
VIEWS_ODB ?= build/flow/final.odb
VIEWS_GDS ?= build/flow/final.gds
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS ?= 4

# spef for the extracted parasitics of the routed database, placement for
# estimates on a database that is not routed yet
VIEWS_PARASITICS ?= spef

VIEWS := $(addprefix $(VIEWS_BUILD)/pme_engine,.gds .lef .v _physical.v .spef \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%_early.lib) _func.sdc _shift.sdc)

# $(call views_session,script,log,environment)
views_session = set -o pipefail; mkdir -p $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/work; \
	VIEWS_ODB=$(VIEWS_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(3) \
	/usr/bin/time -f "$(2): %e s, %M kB" openroad -no_init -exit -threads $(VIEWS_THREADS) $(1) 2>&1 \
	| tee $(VIEWS_BUILD)/logs/$(2).log

.PHONY: views views-pins-selftest

views: $(VIEWS)

# layout
$(VIEWS_BUILD)/pme_engine.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract, with its pins in the order of the interface document
$(VIEWS_BUILD)/pme_engine.lef: $(VIEWS_ODB) flow/views.tcl flow/views_pins.tcl flow/settings.tcl doc/interface.rst
	$(call views_session,flow/views.tcl,abstract,VIEWS_VIEW=abstract VIEWS_OUTPUT=$(VIEWS_BUILD)/work/written.lef)
	tclsh flow/views_pins.tcl order $(VIEWS_BUILD)/work/written.lef $(VIEWS_BUILD)/work/ordered.lef
	tclsh flow/views_pins.tcl check $(VIEWS_BUILD)/work/ordered.lef
	mv $(VIEWS_BUILD)/work/ordered.lef $@

# an abstract with its first pin moved last must fail the order check, and
# one with a pin on another layer or edge the side check
views-pins-selftest: $(VIEWS_BUILD)/pme_engine.lef
	mkdir -p $(VIEWS_BUILD)/selftest
	awk 'moved == 0 && /^  PIN / { moved = 1 } \
		moved == 1 { pin = pin $$0 ORS; if (/^  END /) moved = 2; next } \
		moved == 2 && /^  OBS|^END pme_engine/ { printf "%s", pin; moved = 3 } \
		{ print }' $< > $(VIEWS_BUILD)/selftest/shuffled.lef
	! cmp -s $< $(VIEWS_BUILD)/selftest/shuffled.lef
	if tclsh flow/views_pins.tcl check $(VIEWS_BUILD)/selftest/shuffled.lef > $(VIEWS_BUILD)/selftest/check.log 2>&1; then \
		echo "views: the order check passed a shuffled abstract"; exit 1; fi
	cat $(VIEWS_BUILD)/selftest/check.log
	grep -q "where the interface document puts" $(VIEWS_BUILD)/selftest/check.log
	awk '/^  PIN in_valid$$/ { pin = 1 } pin && /^ +LAYER M4 ;/ { sub(/M4/, "M5"); pin = 0 } { print }' \
		$< > $(VIEWS_BUILD)/selftest/layer.lef
	awk '/^  PIN out_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = 0; $$4 = 0.24; $$0 = "        " $$0; pin = 0 } { print }' \
		$< > $(VIEWS_BUILD)/selftest/side.lef
	for case in layer side; do \
		! cmp -s $< $(VIEWS_BUILD)/selftest/$$case.lef || { echo "views: the $$case case changed nothing"; exit 1; }; \
		if tclsh flow/views_pins.tcl check $(VIEWS_BUILD)/selftest/$$case.lef > $(VIEWS_BUILD)/selftest/$$case.log 2>&1; then \
			echo "views: the pin check passed an abstract with a pin on the wrong $$case"; exit 1; fi; \
		cat $(VIEWS_BUILD)/selftest/$$case.log; \
	done
	grep -q "pin in_valid is on M5, where the flow settings put the west pins on M4" $(VIEWS_BUILD)/selftest/layer.log
	grep -q "pin out_valid lies on the west edge, where the flow settings put it on the east edge" \
		$(VIEWS_BUILD)/selftest/side.log

# netlist
$(VIEWS_BUILD)/pme_engine.v: $(VIEWS_ODB) flow/views.tcl
	$(call views_session,flow/views.tcl,netlist,VIEWS_VIEW=netlist VIEWS_OUTPUT=$@)

$(VIEWS_BUILD)/pme_engine_physical.v: $(VIEWS_ODB) flow/views.tcl
	$(call views_session,flow/views.tcl,physical_netlist,VIEWS_VIEW=physical_netlist VIEWS_OUTPUT=$@)

# parasitics
$(VIEWS_BUILD)/pme_engine.spef: $(VIEWS_ODB) flow/views.tcl
	$(call views_session,flow/views.tcl,parasitics,VIEWS_VIEW=parasitics VIEWS_OUTPUT=$@)

# timing models
# write_timing_model counts an input's driving cell into every arc from it,
# so the models are made with constraints that leave it out
$(VIEWS_BUILD)/work/model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

ifeq ($(VIEWS_PARASITICS),spef)
VIEWS_MODEL_PARASITICS := $(VIEWS_BUILD)/pme_engine.spef
endif

# a late view for setup and for the late clock-to-output delay, and an early
# view, which differs only in its clock-to-output delays, for hold
$(VIEWS_CORNERS:%=$(VIEWS_BUILD)/pme_engine_%.lib): $(VIEWS_BUILD)/pme_engine_%.lib: $(VIEWS_ODB) \
		$(VIEWS_BUILD)/work/model.sdc $(VIEWS_MODEL_PARASITICS) flow/views_liberty.tcl flow/corners.tcl
	$(call views_session,flow/views_liberty.tcl,liberty_$*,CORNERS=$* \
		SDC_FILE=$(VIEWS_BUILD)/work/model.sdc VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
		VIEWS_SPEF=$(VIEWS_BUILD)/pme_engine.spef VIEWS_SDF=$(VIEWS_BUILD)/work/derated_$*.sdf \
		VIEWS_OUTPUT=$@ VIEWS_EARLY_OUTPUT=$(VIEWS_BUILD)/pme_engine_$*_early.lib)

$(VIEWS_CORNERS:%=$(VIEWS_BUILD)/pme_engine_%_early.lib): $(VIEWS_BUILD)/pme_engine_%_early.lib: \
		$(VIEWS_BUILD)/pme_engine_%.lib
	@test -f $@ || { echo "views: $@ is missing, remove $< to write both views again"; exit 1; }

# constraints; the functional mode's view also holds the scan ports'
# budgets, which sign-off reads from a file of their own
$(VIEWS_BUILD)/pme_engine_func.sdc: constraints/func.sdc constraints/func_scan.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_BUILD)/pme_engine_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# the timing models' port arcs against the block's own port timing, each
# corner in a session like the model's
LIBERTY_PORTS_VIEWS ?= $(VIEWS_BUILD)
LIBERTY_PORTS_ODB ?= $(VIEWS_ODB)
LIBERTY_PORTS_FLOW ?= flow
LIBERTY_PORTS_CORNERS ?= ss ff
LIBERTY_PORTS_BUILD ?= $(VIEWS_BUILD)/ports

.PHONY: liberty-ports liberty-ports-selftest

liberty-ports:
	mkdir -p $(LIBERTY_PORTS_BUILD)
	failed=0; for corner in $(LIBERTY_PORTS_CORNERS); do \
	  report=$(LIBERTY_PORTS_BUILD)/ports_$$corner; \
	  LIBERTY_PORTS_ODB=$(LIBERTY_PORTS_ODB) LIBERTY_PORTS_SPEF=$(LIBERTY_PORTS_VIEWS)/pme_engine.spef \
	    FLOW_DIR=$(LIBERTY_PORTS_FLOW) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CORNERS=$$corner \
	    SDC_FILE=$(LIBERTY_PORTS_VIEWS)/work/model.sdc \
	    openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/liberty_ports.tcl > $$report.rpt 2>&1 \
	    || { tail -3 $$report.rpt; failed=1; continue; }; \
	  python3 scripts/liberty_ports.py --liberty $(LIBERTY_PORTS_VIEWS)/pme_engine_$$corner.lib \
	    --early-liberty $(LIBERTY_PORTS_VIEWS)/pme_engine_$${corner}_early.lib \
	    --report $$report.rpt > $$report.txt || failed=1; \
	  cat $$report.txt; \
	done; exit $$failed

# the SS report cut short and with one path's slack line removed, and an SS
# early view with a pin renamed
liberty-ports-selftest:
	mkdir -p $(LIBERTY_PORTS_BUILD)/selftest
	head -n 2000 $(LIBERTY_PORTS_BUILD)/ports_ss.rpt > $(LIBERTY_PORTS_BUILD)/selftest/truncated.rpt
	awk '/^liberty_ports: input in_valid max$$/ { cut = 1 } cut && /slack \(/ { cut = 0; next } { print }' \
		$(LIBERTY_PORTS_BUILD)/ports_ss.rpt > $(LIBERTY_PORTS_BUILD)/selftest/slackless.rpt
	for case in truncated slackless; do \
		! cmp -s $(LIBERTY_PORTS_BUILD)/ports_ss.rpt $(LIBERTY_PORTS_BUILD)/selftest/$$case.rpt || exit 1; \
		if python3 scripts/liberty_ports.py --liberty $(LIBERTY_PORTS_VIEWS)/pme_engine_ss.lib \
			--report $(LIBERTY_PORTS_BUILD)/selftest/$$case.rpt > $(LIBERTY_PORTS_BUILD)/selftest/$$case.log 2>&1; then \
			echo "views: the port comparison read a $$case report"; exit 1; fi; \
		cat $(LIBERTY_PORTS_BUILD)/selftest/$$case.log; \
	done
	grep -q "does not end with 'liberty_ports: done'" $(LIBERTY_PORTS_BUILD)/selftest/truncated.log
	grep -q "the max path of in_valid has no slack line" $(LIBERTY_PORTS_BUILD)/selftest/slackless.log
	sed 's/pin("in_ready")/pin("in_ready_renamed")/' $(LIBERTY_PORTS_VIEWS)/pme_engine_ss_early.lib \
		> $(LIBERTY_PORTS_BUILD)/selftest/renamed_early.lib
	! cmp -s $(LIBERTY_PORTS_VIEWS)/pme_engine_ss_early.lib $(LIBERTY_PORTS_BUILD)/selftest/renamed_early.lib
	if python3 scripts/liberty_ports.py --liberty $(LIBERTY_PORTS_VIEWS)/pme_engine_ss.lib \
		--early-liberty $(LIBERTY_PORTS_BUILD)/selftest/renamed_early.lib --report $(LIBERTY_PORTS_BUILD)/ports_ss.rpt \
		> $(LIBERTY_PORTS_BUILD)/selftest/renamed.log 2>&1; then \
		echo "views: the port comparison read an early view with other pins"; exit 1; fi
	cat $(LIBERTY_PORTS_BUILD)/selftest/renamed.log
	grep -q "have different pins" $(LIBERTY_PORTS_BUILD)/selftest/renamed.log
