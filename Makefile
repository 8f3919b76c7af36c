SHELL := /bin/bash
BUILD := build
CONFIG := signoff/pme_engine.toml
THREADS ?= 8

.PHONY: test unit bench bench-mutants lint clean-signoff

test: model-check unit lint bench

unit:
	@failed=0; for suite in tests/unit/*/run.sh; do bash $$suite || failed=1; done; exit $$failed

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module pme_engine \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/models/fakeram7_64x256.sv $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v tests/unit/ctrl/ICGx1_ASAP7_75t_L.sv

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/scan.mk

# the small layout picture of runs/, from the placed database
picture: build/flow/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=runs/place.png openroad -no_init -exit flow/picture.tcl

# full sign-off, outside CI: the flow to GDS with its eco, the hand-off
# views, the signoff run in both modes and the project's own checks on the
# laid-out netlist, with the extracted parasitics of the views. The own
# checks run one after another beside the signoff run. Every step runs
# whatever the one before gave, and the summary lists each result.
SIGNOFF_OUT := $(BUILD)/signoff/pme_engine
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan scan-sim scan-sim-selftest check-port-skew check-gating check-slvt \
	check-reset-x check-power-ratio check-bank-duty check-selftest

.PHONY: signoff
signoff: gds views
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/summary.txt $(BUILD)/signoff/own.txt
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff/pme_engine.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CHECK_ODB=$(FLOW_BUILD)/final.odb PORT_SKEW_ODB=$(FLOW_BUILD)/final.odb \
	      GATE_SPEF=$(VIEWS_BUILD)/pme_engine.spef PORT_SKEW_SPEF=$(VIEWS_BUILD)/pme_engine.spef \
	      RESET_X_NETLIST=$(GATE_NETLIST) > $(BUILD)/signoff/$$check.log 2>&1; then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$check: $$result" >> $(BUILD)/signoff/own.txt; \
	done; \
	wait $$signoff_pid || status=1; \
	echo "signoff: $$(tail -1 $(BUILD)/signoff/pme_engine.log)" > $(BUILD)/signoff/summary.txt; \
	cat $(BUILD)/signoff/own.txt >> $(BUILD)/signoff/summary.txt; \
	cat $(BUILD)/signoff/summary.txt; \
	exit $$status
