SCAN_ODB ?= build/flow/final.odb
SCAN_CHAINS ?= build/flow/reports/scan_chains.txt
SCAN_BUILD := build/scan_sim

.PHONY: scan-sim scan-sim-selftest

# shift through every chain of the netlist written from SCAN_ODB
scan-sim: $(SCAN_ODB)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_BUILD) bash tests/scan/run.sh check

# a copy of that netlist with two chains crossed must fail on exactly those chains
scan-sim-selftest: $(SCAN_ODB)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_BUILD) bash tests/scan/run.sh selftest
