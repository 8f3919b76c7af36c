CHECKS_BUILD := build/checks_gate
CHECKS_PYTHON := PYTHONPYCACHEPREFIX=$(CHECKS_BUILD)/pycache python3
CHECKS_LANES ?= 2
RESET_X_NETLIST ?=
RESET_X_CYCLES ?= 2000

# the laid-out design: a database of the flow, its netlist without fill, tap
# and decap cells, and its parasitics (estimated from placement when empty)
GATE_ODB ?= build/flow/final.odb
GATE_SPEF ?=
GATE_NETLIST := $(CHECKS_BUILD)/netlist/pme_engine.v
GATE_SIM := $(CHECKS_BUILD)/sim
GATE_ACTIVITY := $(CHECKS_BUILD)/activity
CHECK_NETLIST ?= $(GATE_NETLIST)

# activity of the sustained, idle and half-rate runs, each with the log that holds its window
WORKLOAD_VCD ?= $(GATE_ACTIVITY)/workload.vcd
WORKLOAD_LOG ?= $(GATE_ACTIVITY)/workload.log
IDLE_VCD ?= $(GATE_ACTIVITY)/idle.vcd
IDLE_LOG ?= $(GATE_ACTIVITY)/idle.log
HALF_RATE_VCD ?= $(GATE_ACTIVITY)/half_rate.vcd
HALF_RATE_LOG ?= $(GATE_ACTIVITY)/half_rate.log
BANKS ?= 8

# design for the power ratios: a database, or a netlist, with its parasitics
POWER_ODB ?= $(GATE_ODB)
POWER_NETLIST ?=
POWER_SPEF ?= $(GATE_SPEF)
POWER_SCOPE ?= gate_top/bench/dut
POWER_BREAKDOWN ?= $(if $(filter $(GATE_ODB),$(POWER_ODB)),$(GATE_NETLIST))

# insertion delay, skew and port registers after the clock tree, at each corner
PORT_SKEW_ODB ?= build/flow/cts_repair.odb
PORT_SKEW_SPEF ?=
PORT_SKEW_CORNERS ?= ss ff
PORT_SKEW_PORTS ?= in_* out_* reg_*

# the gate-level runs come first when the checks read their dumps
gate_activity_needed = $(if $(filter $(GATE_ACTIVITY)/%,$(1)),$(GATE_ACTIVITY)/done)

.PHONY: check-reset-x check-gating check-slvt check-bank-duty check-power-ratio check-port-skew check-selftest \
	checks-netlist checks-activity checks-gate-activity gate-netlist

check-reset-x: $(RESET_X_NETLIST)
	$(CHECKS_PYTHON) scripts/reset_xcheck/run.py --build $(CHECKS_BUILD)/reset_x --cycles $(RESET_X_CYCLES) \
	  $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST))

check-gating: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) scripts/clock_gating.py $(CHECK_NETLIST)

check-slvt: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECK_NETLIST)

check-bank-duty: $(call gate_activity_needed,$(WORKLOAD_VCD) $(IDLE_VCD))
	$(CHECKS_PYTHON) scripts/bank_duty.py --banks $(BANKS) \
	  --workload "$(WORKLOAD_VCD)" --workload-log "$(WORKLOAD_LOG)" \
	  --idle "$(IDLE_VCD)" --idle-log "$(IDLE_LOG)"

check-power-ratio: $(call gate_activity_needed,$(WORKLOAD_VCD) $(IDLE_VCD) $(HALF_RATE_VCD)) $(POWER_BREAKDOWN)
	$(CHECKS_PYTHON) scripts/power_ratio.py --build $(CHECKS_BUILD)/power \
	  $(if $(POWER_ODB),--odb $(POWER_ODB),--netlist "$(POWER_NETLIST)") --spef "$(POWER_SPEF)" \
	  --scope "$(POWER_SCOPE)" $(if $(POWER_BREAKDOWN),--breakdown $(POWER_BREAKDOWN)) \
	  --workload "$(WORKLOAD_VCD)" --workload-log "$(WORKLOAD_LOG)" \
	  --idle "$(IDLE_VCD)" --idle-log "$(IDLE_LOG)" \
	  --half-rate "$(HALF_RATE_VCD)" --half-rate-log "$(HALF_RATE_LOG)"

check-port-skew:
	mkdir -p $(CHECKS_BUILD)/port_skew
	failed=0; for corner in $(PORT_SKEW_CORNERS); do \
	  FLOW_DIR=flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=constraints/func.sdc CORNERS=$$corner \
	  PORT_SKEW_ODB=$(PORT_SKEW_ODB) PORT_SKEW_SPEF="$(PORT_SKEW_SPEF)" PORT_SKEW_PORTS="$(PORT_SKEW_PORTS)" \
	  openroad -no_init -exit -threads 4 scripts/port_skew.tcl > $(CHECKS_BUILD)/port_skew/$$corner.log 2>&1 \
	  && grep -q "^port_skew: done" $(CHECKS_BUILD)/port_skew/$$corner.log || failed=1; \
	  grep -E "^(FIGURE|port_skew|  sram|  port register|Error|\[ERROR)|registers|clock pins" \
	    $(CHECKS_BUILD)/port_skew/$$corner.log; \
	done; exit $$failed

check-selftest:
	bash scripts/checks_selftest.sh $(CHECKS_BUILD)/selftest $(PORT_SKEW_ODB)

# test netlist for the checks while the flow has none. it is a plain LVT
# mapping without scan, timing repair or buffering.
CHECKS_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

checks-netlist: $(CHECKS_BUILD)/synth/pme_engine.v

$(CHECKS_BUILD)/synth/pme_engine.v: $(wildcard rtl/*.sv)
	mkdir -p $(CHECKS_BUILD)/synth
	for group in AO INVBUF OA SIMPLE; do \
	  zcat $(CHECKS_LIBRARY)/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz > $(CHECKS_BUILD)/synth/$$group.lib; \
	done
	yosys -q -l $(CHECKS_BUILD)/synth/synth.log -p " \
	  read_liberty -lib -overwrite $(CHECKS_LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib -overwrite $(CHECKS_LIBRARY)/fakeram_256x64.lib; \
	  read_liberty -lib -overwrite $(CHECKS_LIBRARY)/fakeram7_64x256.lib; \
	  read_slang --top pme_engine -G LANES=$(CHECKS_LANES) $(sort $(wildcard rtl/*.sv)); \
	  hierarchy -check -top pme_engine; \
	  synth -top pme_engine -flatten; \
	  dfflibmap -liberty $(CHECKS_LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *ICG* -dont_use SDF* -dont_use DFFHQx4*; \
	  opt_clean; \
	  abc -D 909 $(foreach group,AO INVBUF OA SIMPLE,-liberty $(CHECKS_BUILD)/synth/$(group).lib) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; \
	  setundef -zero; \
	  opt_clean -purge; \
	  stat; \
	  write_verilog -noattr -noexpr -nohex -nodec $@"

# the testbench's sustained, idle and half-rate runs on the RTL, traced by
# verilator. the macro ports in the dump give the bank duty, but a flat
# netlist matches almost none of its names, so power from it is no figure.
CHECKS_ACTIVITY := $(CHECKS_BUILD)/rtl_activity

checks-activity:
	mkdir -p $(CHECKS_ACTIVITY)
	printf '%s\n' '`timescale 1ns/1ps' 'module trace_top;' '  pme_engine_tb bench ();' '  string dump_file;' \
	  '  initial if ($$value$$plusargs("dump=%s", dump_file)) begin' '    $$dumpfile(dump_file);' \
	  '    $$dumpvars(0, bench);' '  end' 'endmodule' > $(CHECKS_ACTIVITY)/trace_top.sv
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module trace_top \
	  --Mdir $(CHECKS_ACTIVITY)/obj -o trace_bench $(CHECKS_ACTIVITY)/trace_top.sv tb/pme_engine_tb.sv \
	  $(sort $(wildcard rtl/*.sv)) scripts/reset_xcheck/icg_cell.v tb/models/fakeram7_64x256.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(CHECKS_ACTIVITY)/build.log
	for run in workload idle half_rate; do \
	  $(CHECKS_ACTIVITY)/obj/trace_bench +test=$$run +period_ns=0.909 +dump=$(CHECKS_ACTIVITY)/$$run.vcd \
	    > $(CHECKS_ACTIVITY)/$$run.log || exit 1; \
	done

# the flow's database as a netlist for simulation and the netlist checks. it is
# written on every call and replaced only when it changed, so that the
# simulation is rebuilt only for a new netlist.
gate-netlist: $(GATE_NETLIST)

$(GATE_NETLIST): FORCE
	mkdir -p $(dir $@)
	GATE_ODB=$(GATE_ODB) GATE_NETLIST=$@.new openroad -no_init -exit scripts/gate_activity/write_netlist.tcl \
	  > $(dir $@)write.log 2>&1 || { tail -5 $(dir $@)write.log; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# the testbench on the netlist, with cell models from the kit's Liberty that
# are first compared with the kit's own models in Icarus
$(GATE_SIM)/cells.v: $(GATE_NETLIST) scripts/gate_activity/cell_models.py scripts/gate_activity/liberty.py
	mkdir -p $(GATE_SIM)
	$(CHECKS_PYTHON) scripts/gate_activity/cell_models.py $(GATE_NETLIST) --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GATE_SOURCES := scripts/gate_activity/gate_top.sv tb/pme_engine_tb.sv $(GATE_NETLIST) $(GATE_SIM)/cells.v \
	tb/models/fakeram7_64x256.sv scripts/gate_activity/fakeram_256x64.sv

$(GATE_SIM)/obj/gate_bench: $(GATE_SOURCES) scripts/gate_activity/check_models.py
	$(CHECKS_PYTHON) scripts/gate_activity/check_models.py $(GATE_SIM)/cells.v --build $(GATE_SIM)/check_models
	rm -rf $(GATE_SIM)/obj
	/usr/bin/time -f "verilator: %e s, %M kB" verilator --binary --timing --trace --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module gate_top --Mdir $(GATE_SIM)/obj -o gate_bench \
	  $(GATE_SOURCES) > $(GATE_SIM)/build.log 2>&1 || { tail -20 $(GATE_SIM)/build.log; exit 1; }
	tail -1 $(GATE_SIM)/build.log

# each run once to check it and find its window, then again to dump the window
checks-gate-activity: $(GATE_ACTIVITY)/done

$(GATE_ACTIVITY)/done: $(GATE_SIM)/obj/gate_bench $(wildcard tests/cases/workload.*) scripts/gate_activity/run.py
	rm -f $@
	$(CHECKS_PYTHON) scripts/gate_activity/run.py --bench $(GATE_SIM)/obj/gate_bench --build $(GATE_ACTIVITY)
	touch $@

# power report of one run: its checkout (for the sign-off configuration it
# used), its name and the commit it was made from
POWER_REPORT_ROOT ?= .
POWER_REPORT_RUN ?=
POWER_REPORT_COMMIT ?=
POWER_REPORT_OUTPUT ?= doc/power.rst
POWER_REPORT_BUILD := $(POWER_REPORT_ROOT)/build
POWER_REPORT_FILES := signoff/check-power-ratio.log signoff/check-bank-duty.log signoff/check-gating.log \
	signoff/check-slvt.log signoff/pme_engine/report.json signoff/pme_engine/power/instances.tsv \
	signoff/pme_engine/ir/VDD.log signoff/pme_engine/ir/VSS.log \
	$(foreach run,workload idle half_rate,checks_gate/activity/$(run).log checks_gate/power/$(run).log) \
	flow/logs/floorplan.log flow/logs/pdn.log
POWER_REPORT_SELFTEST := $(CHECKS_BUILD)/power_report_selftest

# $(call power_report,build folder,output)
power_report = $(CHECKS_PYTHON) scripts/power_report.py --build $(1) \
	--config $(POWER_REPORT_ROOT)/signoff/pme_engine.toml --bumps $(POWER_REPORT_ROOT)/signoff/pme_engine.power.toml \
	--run "$(POWER_REPORT_RUN)" --commit "$(POWER_REPORT_COMMIT)" --output $(2)

.PHONY: power-report power-report-selftest

power-report:
	$(call power_report,$(POWER_REPORT_BUILD),$(POWER_REPORT_OUTPUT))

# copies of the run's inputs, linked, with a power log cut inside its table,
# a FIGURE line that is no number and a missing drop log
power-report-selftest:
	rm -rf $(POWER_REPORT_SELFTEST)
	for case in clean truncated unparsed missing; do \
	  for file in $(POWER_REPORT_FILES); do \
	    mkdir -p $(POWER_REPORT_SELFTEST)/$$case/$$(dirname $$file); \
	    ln -s $(abspath $(POWER_REPORT_BUILD))/$$file $(POWER_REPORT_SELFTEST)/$$case/$$file; \
	  done; \
	done
	rm $(POWER_REPORT_SELFTEST)/truncated/checks_gate/power/workload.log
	sed '/^Combinational/q' $(POWER_REPORT_BUILD)/checks_gate/power/workload.log \
	  > $(POWER_REPORT_SELFTEST)/truncated/checks_gate/power/workload.log
	rm $(POWER_REPORT_SELFTEST)/unparsed/checks_gate/activity/workload.log
	sed 's/^FIGURE share_cycles .*/FIGURE share_cycles 1O60/' $(POWER_REPORT_BUILD)/checks_gate/activity/workload.log \
	  > $(POWER_REPORT_SELFTEST)/unparsed/checks_gate/activity/workload.log
	rm $(POWER_REPORT_SELFTEST)/missing/signoff/pme_engine/ir/VSS.log
	failures=0; \
	expect() { \
	  log=$(POWER_REPORT_SELFTEST)/$$1.log; \
	  $(call power_report,$(POWER_REPORT_SELFTEST)/$$1,$(POWER_REPORT_SELFTEST)/$$1.rst) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $$2 ] && grep -q -- "$$3" $$log; then \
	    echo "selftest power_report_$$1: exit $$status, as expected"; \
	  else \
	    echo "selftest power_report_$$1: exit $$status, expected $$2 with '$$3', see $$log"; \
	    failures=$$((failures + 1)); \
	  fi; \
	}; \
	expect clean 0 "written from run"; \
	expect truncated 2 "the power table has no Clock, Macro, Pad, Total row"; \
	expect unparsed 2 "unparsed line in .*workload.log: 'FIGURE share_cycles 1O60'"; \
	expect missing 2 "cannot read .*VSS.log"; \
	[ $$failures -eq 0 ]

# integration notes of one run: its checkout and build folder, its name and
# commit, and make liberty-ports' output for its views
INTEGRATION_NOTES_ROOT ?= .
INTEGRATION_NOTES_RUN ?=
INTEGRATION_NOTES_COMMIT ?=
INTEGRATION_NOTES_OUTPUT ?= doc/integration.rst
INTEGRATION_NOTES_BUILD ?= $(INTEGRATION_NOTES_ROOT)/build
INTEGRATION_NOTES_PORTS ?= $(INTEGRATION_NOTES_BUILD)/views/ports
INTEGRATION_NOTES_FILES := signoff/pme_engine/report.json signoff/pme_engine/ir/VDD.log signoff/pme_engine/ir/VSS.log \
	views/pme_engine.lef views/pme_engine_func.sdc views/pme_engine_shift.sdc \
	$(foreach corner,ss tt ff,views/pme_engine_$(corner).lib views/pme_engine_$(corner)_early.lib \
	  views/logs/liberty_$(corner).log) \
	flow/reports/scan_chains.txt flow/logs/floorplan.log flow/logs/pdn.log scan_sim/report.txt \
	checks_gate/port_skew/ss.log checks_gate/port_skew/ff.log
INTEGRATION_NOTES_PORT_FILES := ports_ss.txt ports_ff.txt
INTEGRATION_NOTES_SELFTEST := $(CHECKS_BUILD)/integration_notes_selftest

# $(call integration_notes,build folder,liberty-ports folder,output)
integration_notes = $(CHECKS_PYTHON) scripts/integration_notes.py --root $(INTEGRATION_NOTES_ROOT) --build $(1) \
	--ports $(2) --run "$(INTEGRATION_NOTES_RUN)" --commit "$(INTEGRATION_NOTES_COMMIT)" --output $(3)

.PHONY: integration-notes integration-notes-selftest

integration-notes:
	$(call integration_notes,$(INTEGRATION_NOTES_BUILD),$(INTEGRATION_NOTES_PORTS),$(INTEGRATION_NOTES_OUTPUT))

# copies of the run's inputs, linked, with the SS port comparison cut after
# its first rows, a scan chain count that is no number and a missing view log
integration-notes-selftest:
	rm -rf $(INTEGRATION_NOTES_SELFTEST)
	for case in clean truncated unparsed missing; do \
	  for file in $(INTEGRATION_NOTES_FILES); do \
	    mkdir -p $(INTEGRATION_NOTES_SELFTEST)/$$case/$$(dirname $$file); \
	    ln -s $(abspath $(INTEGRATION_NOTES_BUILD))/$$file $(INTEGRATION_NOTES_SELFTEST)/$$case/$$file; \
	  done; \
	  mkdir -p $(INTEGRATION_NOTES_SELFTEST)/$$case/ports; \
	  for file in $(INTEGRATION_NOTES_PORT_FILES); do \
	    ln -s $(abspath $(INTEGRATION_NOTES_PORTS))/$$file $(INTEGRATION_NOTES_SELFTEST)/$$case/ports/$$file; \
	  done; \
	done
	rm $(INTEGRATION_NOTES_SELFTEST)/truncated/ports/ports_ss.txt
	head -n 7 $(INTEGRATION_NOTES_PORTS)/ports_ss.txt > $(INTEGRATION_NOTES_SELFTEST)/truncated/ports/ports_ss.txt
	rm $(INTEGRATION_NOTES_SELFTEST)/unparsed/flow/reports/scan_chains.txt
	sed 's/^chain 8 \([0-9]*\)$$/chain 8 \1 flops/' $(INTEGRATION_NOTES_BUILD)/flow/reports/scan_chains.txt \
	  > $(INTEGRATION_NOTES_SELFTEST)/unparsed/flow/reports/scan_chains.txt
	rm $(INTEGRATION_NOTES_SELFTEST)/missing/views/logs/liberty_tt.log
	failures=0; \
	expect() { \
	  log=$(INTEGRATION_NOTES_SELFTEST)/$$1.log; \
	  $(call integration_notes,$(INTEGRATION_NOTES_SELFTEST)/$$1,$(INTEGRATION_NOTES_SELFTEST)/$$1/ports,$(INTEGRATION_NOTES_SELFTEST)/$$1.rst) \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $$2 ] && grep -q -- "$$3" $$log; then \
	    echo "selftest integration_notes_$$1: exit $$status, as expected"; \
	  else \
	    echo "selftest integration_notes_$$1: exit $$status, expected $$2 with '$$3', see $$log"; \
	    failures=$$((failures + 1)); \
	  fi; \
	}; \
	expect clean 0 "written from run"; \
	expect truncated 2 "ports_ss.txt has no row of in_\* inputs setup"; \
	expect unparsed 2 "unparsed line in .*scan_chains.txt: 'chain 8 [0-9]* flops'"; \
	expect missing 2 "cannot read .*liberty_tt.log"; \
	[ $$failures -eq 0 ]
