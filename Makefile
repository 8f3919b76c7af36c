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
