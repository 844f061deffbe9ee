BUILD ?= build/dge
THREADS ?= 4

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIME := /usr/bin/time
STAGE_ENV := env BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(BUILD)/synth/dge.v SDC=constraints/dge_func.sdc

# STAGE STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a fresh checkout with new
# file dates reruns nothing that the cached build already holds.
STAMPS := $(BUILD)/stamps
SYNTH_STAMP := $(shell scripts/stamp.sh $(STAMPS)/synth design.json flow/synth.tcl $(wildcard rtl/*.sv))
FLOORPLAN_STAMP := $(shell scripts/stamp.sh $(STAMPS)/floorplan flow/setup.tcl flow/floorplan.tcl \
	flow/pdn.tcl flow/scan_insert.tcl)
GLOBAL_STAMP := $(shell scripts/stamp.sh $(STAMPS)/global flow/setup.tcl flow/global.tcl \
	flow/scan_insert.tcl constraints/dge_func.sdc)
PLACE_STAMP := $(shell scripts/stamp.sh $(STAMPS)/place flow/setup.tcl flow/place.tcl \
	constraints/dge_func.sdc)
TREE_STAMP := $(shell scripts/stamp.sh $(STAMPS)/tree flow/setup.tcl flow/tree.tcl \
	constraints/dge_func.sdc)
CTS_STAMP := $(shell scripts/stamp.sh $(STAMPS)/cts flow/setup.tcl flow/cts.tcl \
	flow/clock_balance.tcl constraints/dge_func.sdc)
GRT_STAMP := $(shell scripts/stamp.sh $(STAMPS)/grt flow/setup.tcl flow/grt.tcl \
	constraints/dge_func.sdc)
ROUTE_STAMP := $(shell scripts/stamp.sh $(STAMPS)/route flow/setup.tcl flow/route.tcl)
ECO_STAMP := $(shell scripts/stamp.sh $(STAMPS)/eco flow/setup.tcl flow/eco.tcl \
	constraints/dge_func.sdc)
FINISH_STAMP := $(shell scripts/stamp.sh $(STAMPS)/finish flow/setup.tcl flow/finish.tcl \
	flow/gds.sh constraints/dge_func.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan global place tree cts grt route eco finish signoff xcheck xcheck-fault scan-shift scan-shift-fault check-floorplan clock-report check-floorplan-fault clock-report-fault early layout-image ci-flow ci model

# SYNTHESIS
synth: $(BUILD)/synth/dge.v

$(BUILD)/synth/dge.v: $(SYNTH_STAMP)
	mkdir -p $(BUILD)/synth
	$(TIME) -o $(BUILD)/synth/time.txt -f "synth: %e s" \
		env BUILD=$(BUILD) THREADS=$(THREADS) TMPDIR=/tmp \
		yosys -c flow/synth.tcl -l $(BUILD)/synth/synth.log > /dev/null \
		|| { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/time.txt
	grep "Chip area" $(BUILD)/synth/stat.txt | tail -n 1

# FLOORPLAN
floorplan: $(BUILD)/floorplan/dge.odb

$(BUILD)/floorplan/dge.odb: $(FLOORPLAN_STAMP) $(BUILD)/synth/dge.v
	mkdir -p $(BUILD)/floorplan
	$(TIME) -o $(BUILD)/floorplan/time.txt -f "floorplan: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
		|| { tail -n 30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	cat $(BUILD)/floorplan/time.txt
	grep -E "^Outline|^Design area|^Scan swap" $(BUILD)/floorplan/floorplan.log

# GLOBAL PLACEMENT
global: $(BUILD)/global/dge.odb

$(BUILD)/global/dge.odb: $(GLOBAL_STAMP) $(BUILD)/floorplan/dge.odb
	mkdir -p $(BUILD)/global
	$(TIME) -o $(BUILD)/global/time.txt -f "global: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/global.tcl > $(BUILD)/global/global.log 2>&1 \
		|| { tail -n 30 $(BUILD)/global/global.log; exit 1; }
	cat $(BUILD)/global/time.txt
	grep -E "^worst slack|^Scan chain" $(BUILD)/global/global.log

# PLACEMENT
place: $(BUILD)/place/dge.odb

$(BUILD)/place/dge.odb: $(PLACE_STAMP) $(BUILD)/global/dge.odb
	mkdir -p $(BUILD)/place
	$(TIME) -o $(BUILD)/place/time.txt -f "place: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
		|| { tail -n 30 $(BUILD)/place/place.log; exit 1; }
	cat $(BUILD)/place/time.txt
	grep -E "^(ss max|ff min) |^Design area" $(BUILD)/place/place.log

# CLOCK TREE
tree: $(BUILD)/tree/dge.odb

$(BUILD)/tree/dge.odb: $(TREE_STAMP) $(BUILD)/place/dge.odb
	mkdir -p $(BUILD)/tree
	$(TIME) -o $(BUILD)/tree/time.txt -f "tree: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/tree.tcl > $(BUILD)/tree/tree.log 2>&1 \
		|| { tail -n 30 $(BUILD)/tree/tree.log; exit 1; }
	cat $(BUILD)/tree/time.txt
	grep -E "^legal " $(BUILD)/tree/tree.log

# CLOCK BALANCING AND TIMING REPAIR
cts: $(BUILD)/cts/dge.odb

$(BUILD)/cts/dge.odb: $(CTS_STAMP) $(BUILD)/tree/dge.odb
	mkdir -p $(BUILD)/cts
	$(TIME) -o $(BUILD)/cts/time.txt -f "cts: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
		|| { tail -n 30 $(BUILD)/cts/cts.log; exit 1; }
	cat $(BUILD)/cts/time.txt
	grep -E "^(balanced|repaired) |^(ss max|ff min) " $(BUILD)/cts/cts.log

# GLOBAL ROUTE
grt: $(BUILD)/grt/dge.odb

$(BUILD)/grt/dge.odb: $(GRT_STAMP) $(BUILD)/cts/dge.odb
	mkdir -p $(BUILD)/grt
	$(TIME) -o $(BUILD)/grt/time.txt -f "grt: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/grt.tcl > $(BUILD)/grt/grt.log 2>&1 \
		|| { tail -n 30 $(BUILD)/grt/grt.log; exit 1; }
	cat $(BUILD)/grt/time.txt
	grep -E "^(ss max|ff min) |overflow" $(BUILD)/grt/grt.log | tail -n 8

# DETAILED ROUTE
route: $(BUILD)/route/dge.odb

$(BUILD)/route/dge.odb: $(ROUTE_STAMP) $(BUILD)/grt/dge.odb
	mkdir -p $(BUILD)/route
	$(TIME) -o $(BUILD)/route/time.txt -f "route: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
		|| { tail -n 30 $(BUILD)/route/route.log; exit 1; }
	cat $(BUILD)/route/time.txt
	grep -E "Total wire length|Total number of violations" $(BUILD)/route/route.log | tail -n 2

# TIMING ECO ON THE ROUTED DATABASE
# Not in the sign-off chain yet: its detailed route reported 861,117 violations after the
# incremental global route (run record first-pass).
eco: $(BUILD)/eco/dge.odb

$(BUILD)/eco/dge.odb: $(ECO_STAMP) $(BUILD)/route/dge.odb
	mkdir -p $(BUILD)/eco
	$(TIME) -o $(BUILD)/eco/time.txt -f "eco: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
		|| { tail -n 30 $(BUILD)/eco/eco.log; exit 1; }
	cat $(BUILD)/eco/time.txt
	grep -E "^(ss max|ff min) |^ECO:|Total number of violations" $(BUILD)/eco/eco.log | tail -n 8

# FINAL DATABASE AND GDS
finish: $(BUILD)/final.gds

$(BUILD)/final.gds: $(FINISH_STAMP) $(BUILD)/route/dge.odb
	$(TIME) -o $(BUILD)/finish_time.txt -f "finish: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 \
		|| { tail -n 30 $(BUILD)/finish.log; exit 1; }
	env BUILD=$(BUILD) sh flow/gds.sh > $(BUILD)/gds.log 2>&1 || { tail -n 30 $(BUILD)/gds.log; exit 1; }
	grep -E "^(ss max|ff min) " $(BUILD)/finish.log

# CHECKS
# CI stops at global placement, so the floorplan check and the early sign-off run take
# that database. STAGE=place checks the legal placement, and STAGE=final the routed
# database with its one extracted SPEF.
STAGE ?= global
DATABASE ?= $(if $(filter final,$(STAGE)),$(BUILD)/final.odb,$(BUILD)/$(STAGE)/dge.odb)
CHECK_SPEF := $(if $(filter final,$(STAGE)),SPEF_SS=$(BUILD)/final.spef SPEF_FF=$(BUILD)/final.spef)
FAULT ?= $(BUILD)/fault

check-floorplan: $(DATABASE)
	env DATABASE=$(DATABASE) CHAINS=$(BUILD)/global/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

# A clock tree is needed: STAGE=tree, cts or final.
clock-report: $(DATABASE)
	env DATABASE=$(DATABASE) $(CHECK_SPEF) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/clock_report.tcl

early: $(DATABASE)
	signoff run -j $(THREADS) signoff/dge.toml --early $(DATABASE)

layout-image: $(DATABASE)
	env DATABASE=$(DATABASE) IMAGE=$(basename $(DATABASE)).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_png.tcl

# FAULT RUNS
# Each own check must fail on a copy that its script in tests/cases/ has damaged, on the
# items that the damage aims at.
check-floorplan-fault: $(DATABASE)
	mkdir -p $(FAULT)
	env GOOD=$(DATABASE) BAD=$(FAULT)/floorplan.odb $(OPENROAD) tests/cases/damaged_floorplan.tcl
	env DATABASE=$(FAULT)/floorplan.odb CHAINS=$(BUILD)/global/scan_chains.txt \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FAULT)/floorplan.log; test $$? -eq 1
	for item in slvt_share macro_orientation pin_sides signal_layers; do \
		grep "^FAIL  $$item:" $(FAULT)/floorplan.log || exit 1; done
	tail -n 1 $(FAULT)/floorplan.log

clock-report-fault: $(DATABASE)
	mkdir -p $(FAULT)
	env GOOD=$(DATABASE) BAD=$(FAULT)/clock.odb $(OPENROAD) tests/cases/damaged_clock.tcl \
		> $(FAULT)/damage.log
	env DATABASE=$(FAULT)/clock.odb THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/clock_report.tcl > $(FAULT)/clock.log; test $$? -eq 1
	register=$$(sed -n 's/^delayed the clock of \(.*\) by eight buffers$$/\1/p' $(FAULT)/damage.log); \
		grep "^FAIL  port_registers/dma_clk/ss:" $(FAULT)/clock.log | grep -F "worst $$register/CLK"
	grep "^FAIL  propagated:.*/wclk (no arrival)" $(FAULT)/clock.log
	tail -n 1 $(FAULT)/clock.log

# FOUR-STATE AND SCAN SIMULATIONS
# The scan check takes the final netlist and the chain order written at global placement.
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/global/scan_chains.txt

xcheck:
	scripts/xcheck.sh

xcheck-fault:
	tests/xcheck/reset_fault.sh

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(CHAINS)

scan-shift-fault:
	tests/scan/chain_fault.sh $(NETLIST) $(CHAINS)

# SIGN-OFF
# The sign-off command judges the final database and GDS, and the project's own checks
# follow on the same build. Every check runs, and the target fails if any of them failed.
OWN_CHECKS := check-floorplan clock-report xcheck scan-shift

signoff: $(BUILD)/final.gds
	status=0; \
	signoff run -j $(THREADS) signoff/dge.toml || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check STAGE=final || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci-flow: check-floorplan check-floorplan-fault early

ci:
	signoff run -j $(THREADS) signoff/dge.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) xcheck xcheck-fault
	$(MAKE) ci-flow

# MODELS
model:
	bash model/run_models.sh
