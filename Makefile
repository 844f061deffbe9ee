# REVISIONS
# The base revision is built from the RTL. The trimmed revision (REVISION=trim) starts from the
# base's scanned netlist, written at global placement, and runs the same stage scripts with its
# own outline. The eight-bank level (REVISION=8bank) is synthesized from its own design file.
REVISION ?= base
BASE_BUILD := build/dge
DESIGN_JSON := design.json
STAGE_REVISION = $(REVISION)
FLOORPLAN_SCRIPT := flow/floorplan.tcl
ifeq ($(REVISION),trim)
LEVEL := dge_trim
BUILD ?= build/dge_trim
START_NETLIST := $(BASE_BUILD)/global/dge_scan.v
START_INPUTS := $(START_NETLIST) $(BASE_BUILD)/global/scan_chains.txt
else ifeq ($(REVISION),base)
LEVEL := dge
BUILD ?= $(BASE_BUILD)
START_NETLIST := $(BUILD)/synth/dge.v
START_INPUTS :=
else ifeq ($(REVISION),8bank)
LEVEL := dge_8bank
BUILD ?= build/dge_8bank
START_NETLIST := $(BUILD)/synth/dge.v
START_INPUTS :=
DESIGN_JSON := design_8bank.json
else ifeq ($(REVISION),8bank_trim)
LEVEL := dge_8bank_trim
BASE_BUILD := build/dge_8bank
BUILD ?= build/dge_8bank_trim
START_NETLIST := $(BASE_BUILD)/global/dge_scan.v
START_INPUTS := $(START_NETLIST) $(BASE_BUILD)/global/scan_chains.txt $(BASE_BUILD)/floorplan/dge.odb
DESIGN_JSON := design_8bank.json
STAGE_REVISION = trim
FLOORPLAN_SCRIPT := flow/floorplan_8bank_trim.tcl
else
$(error REVISION must be base, trim, 8bank or 8bank_trim)
endif
CONFIG := signoff/$(LEVEL).toml
THREADS ?= 4

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIME := /usr/bin/time
STAGE_ENV := env BUILD=$(BUILD) BASE_BUILD=$(BASE_BUILD) REVISION=$(STAGE_REVISION) LEVEL=$(LEVEL) THREADS=$(THREADS) \
	NETLIST=$(START_NETLIST) SDC=constraints/dge_func.sdc

# STAGE STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a fresh checkout with new
# file dates reruns nothing that the cached build already holds.
STAMPS := $(BUILD)/stamps
SYNTH_STAMP := $(shell scripts/stamp.sh $(STAMPS)/synth $(DESIGN_JSON) flow/synth.tcl $(wildcard rtl/*.sv))
FLOORPLAN_STAMP := $(shell scripts/stamp.sh $(STAMPS)/floorplan flow/setup.tcl $(FLOORPLAN_SCRIPT) \
	flow/pdn.tcl flow/scan_insert.tcl $(START_INPUTS))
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
ECO_STAMP := $(shell scripts/stamp.sh $(STAMPS)/eco flow/setup.tcl flow/eco.tcl flow/route.tcl \
	constraints/dge_func.sdc)
RECOVER_STAMP := $(shell scripts/stamp.sh $(STAMPS)/recover flow/setup.tcl flow/recover.tcl \
	constraints/dge_func.sdc)
FINISH_STAMP := $(shell scripts/stamp.sh $(STAMPS)/finish flow/setup.tcl flow/finish.tcl \
	flow/gds.sh constraints/dge_func.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan global place tree cts grt route eco recover finish signoff level-signoff signoff-4bank signoff-base signoff-trim signoff-8bank-base signoff-8bank-trim pin-compare pin-compare-fault release-stamps views views-fault xcheck xcheck-fault scan-shift scan-shift-fault check-floorplan clock-report clock-branches check-floorplan-fault check-floorplan-fault-row clock-report-fault early layout-image unit-image loop-report hash-report ci-flow ci ci-rtl ci-base ci-8bank model hash-bench

# SYNTHESIS
synth: $(BUILD)/synth/dge.v

$(BUILD)/synth/dge.v: $(SYNTH_STAMP)
	mkdir -p $(BUILD)/synth
	$(TIME) -o $(BUILD)/synth/time.txt -f "synth: %e s" \
		env BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) THREADS=$(THREADS) TMPDIR=/tmp \
		yosys -c flow/synth.tcl -l $(BUILD)/synth/synth.log > /dev/null \
		|| { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	cat $(BUILD)/synth/time.txt
	grep "Chip area" $(BUILD)/synth/stat.txt | tail -n 1

# FLOORPLAN
floorplan: $(BUILD)/floorplan/dge.odb

# The trimmed revision's start netlist counts by content, through its stamp.
$(BUILD)/floorplan/dge.odb: $(FLOORPLAN_STAMP) $(if $(START_INPUTS),,$(START_NETLIST))
	mkdir -p $(BUILD)/floorplan
	$(TIME) -o $(BUILD)/floorplan/time.txt -f "floorplan: %e s" \
		$(STAGE_ENV) $(OPENROAD) $(FLOORPLAN_SCRIPT) > $(BUILD)/floorplan/floorplan.log 2>&1 \
		|| { tail -n 30 $(BUILD)/floorplan/floorplan.log; exit 1; }
	cat $(BUILD)/floorplan/time.txt
	grep -E "^Outline|^Base free|^Strip|^Trimmed|^Design area|^Scan swap" $(BUILD)/floorplan/floorplan.log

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
eco: $(BUILD)/eco/dge.odb

$(BUILD)/eco/dge.odb: $(ECO_STAMP) $(BUILD)/route/dge.odb
	mkdir -p $(BUILD)/eco
	$(TIME) -o $(BUILD)/eco/time.txt -f "eco: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
		|| { tail -n 30 $(BUILD)/eco/eco.log; exit 1; }
	cat $(BUILD)/eco/time.txt
	grep -E "^(ss max|ff min) |^ECO:|Total number of violations" $(BUILD)/eco/eco.log | tail -n 12

# POWER RECOVERY ON THE ROUTED DATABASE
recover: $(BUILD)/recover/vt_swaps.txt

$(BUILD)/recover/vt_swaps.txt: $(RECOVER_STAMP) $(BUILD)/eco/dge.odb
	mkdir -p $(BUILD)/recover
	$(TIME) -o $(BUILD)/recover/time.txt -f "recover: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/recover.tcl > $(BUILD)/recover/recover.log 2>&1 \
		|| { tail -n 30 $(BUILD)/recover/recover.log; exit 1; }
	cat $(BUILD)/recover/time.txt
	grep -E "^Power recovery: " $(BUILD)/recover/recover.log

# FINAL DATABASE AND GDS
finish: $(BUILD)/final.gds

$(BUILD)/final.gds: $(FINISH_STAMP) $(BUILD)/recover/vt_swaps.txt
	$(TIME) -o $(BUILD)/finish_time.txt -f "finish: %e s" \
		$(STAGE_ENV) $(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 \
		|| { tail -n 30 $(BUILD)/finish.log; exit 1; }
	env BUILD=$(BUILD) sh flow/gds.sh > $(BUILD)/gds.log 2>&1 || { tail -n 30 $(BUILD)/gds.log; exit 1; }
	grep -E "^(ss|tt|ff) (max|min) " $(BUILD)/finish.log

# HAND-OFF VIEWS
# The views of one revision (REVISION=base or trim) go to $(BUILD)/views, and are checked
# against each other before the target ends.
views: $(BUILD)/final.gds
	env BUILD=$(BUILD) THREADS=$(THREADS) sh flow/views.sh

# The view check must fail on a copy with a slow model in the fast one's place, a layer
# missing from the abstract's obstructions and a pin missing from the pin order.
views-fault:
	tests/views/damage_views.sh $(BUILD)/views $(FAULT)/views-build/views
	env BUILD=$(FAULT)/views-build PART=check $(OPENROAD) flow/views.tcl > $(FAULT)/views.log; test $$? -eq 1
	for item in lef/obstructions pins/abstract liberty/corners; do \
		grep "^FAIL  $$item:" $(FAULT)/views.log || exit 1; done
	tail -n 1 $(FAULT)/views.log

# CHECKS
# CI stops at global placement, so the floorplan check and the early sign-off run take
# that database. STAGE=place checks the legal placement, and STAGE=final the routed
# database with its one extracted SPEF.
STAGE ?= global
DATABASE ?= $(if $(filter final,$(STAGE)),$(BUILD)/final.odb,$(BUILD)/$(STAGE)/dge.odb)
CHECK_SPEF := $(if $(filter final,$(STAGE)),SPEF_SS=$(BUILD)/final.spef SPEF_FF=$(BUILD)/final.spef)
FAULT ?= $(BUILD)/fault

check-floorplan: $(DATABASE)
	env DATABASE=$(DATABASE) CHAINS=$(BUILD)/global/scan_chains.txt REVISION=$(REVISION) \
		$(OPENROAD) scripts/check_floorplan.tcl

# A clock tree is needed: STAGE=tree, cts or final.
clock-report: $(DATABASE)
	env DATABASE=$(DATABASE) BUILD=$(BUILD) $(CHECK_SPEF) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/clock_report.tcl

# The clk_core registers' arrivals by clock gate branch, on a database with a tree.
clock-branches: $(DATABASE)
	env DATABASE=$(DATABASE) BUILD=$(BUILD) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/clock_branches.tcl > $(basename $(DATABASE))_branches.txt 2>&1 \
		|| { tail -n 30 $(basename $(DATABASE))_branches.txt; exit 1; }
	grep -A 1000 "^CLOCK BRANCHES" $(basename $(DATABASE))_branches.txt

early: $(DATABASE)
	signoff run -j $(THREADS) $(CONFIG) --early $(DATABASE)

layout-image: $(DATABASE)
	env DATABASE=$(DATABASE) IMAGE=$(basename $(DATABASE)).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_png.tcl

unit-image: $(DATABASE)
	env DATABASE=$(DATABASE) UNITS=$(basename $(DATABASE))_units.txt $(OPENROAD) scripts/unit_map.tcl
	python3 scripts/unit_png.py $(basename $(DATABASE))_units.txt $(basename $(DATABASE))_units.png

# The filter loop's paths on the final database, for the eight-bank level's run records.
loop-report: $(BUILD)/final.gds
	env BUILD=$(BUILD) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/loop_report.tcl > $(BUILD)/loop_report.txt 2>&1 \
		|| { tail -n 30 $(BUILD)/loop_report.txt; exit 1; }
	grep -E "^LOOP REPORT|^max_delay/setup group|\((MET|VIOLATED)\)$$" $(BUILD)/loop_report.txt \
		| grep -v "slack ("

# The hash's F0 fields into the bank slices: slack, routed wire and switching power.
hash-report: $(BUILD)/final.gds
	env BUILD=$(BUILD) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/hash_report.tcl > $(BUILD)/hash_report.txt 2>&1 \
		|| { tail -n 30 $(BUILD)/hash_report.txt; exit 1; }
	grep -E "^HASH|^bank [0-7] |nets .* um|mW of" $(BUILD)/hash_report.txt

# FAULT RUNS
# Each own check must fail on a copy that its script in tests/cases/ has damaged, on the
# items that the damage aims at.
check-floorplan-fault: $(DATABASE)
	mkdir -p $(FAULT)
	env GOOD=$(DATABASE) BAD=$(FAULT)/floorplan.odb $(OPENROAD) tests/cases/damaged_floorplan.tcl
	env DATABASE=$(FAULT)/floorplan.odb CHAINS=$(BUILD)/global/scan_chains.txt REVISION=$(REVISION) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FAULT)/floorplan.log; test $$? -eq 1
	for item in slvt_share macro_orientation pin_sides signal_layers; do \
		grep "^FAIL  $$item:" $(FAULT)/floorplan.log || exit 1; done
	tail -n 1 $(FAULT)/floorplan.log

# The trimmed eight-bank floorplan keeps the eight-bank macro row, whose end its own items hold.
check-floorplan-fault-row: $(DATABASE)
	mkdir -p $(FAULT)
	env GOOD=$(DATABASE) BAD=$(FAULT)/floorplan_row.odb $(OPENROAD) tests/cases/damaged_trim_row.tcl
	env DATABASE=$(FAULT)/floorplan_row.odb CHAINS=$(BUILD)/global/scan_chains.txt REVISION=$(REVISION) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FAULT)/floorplan_row.log; test $$? -eq 1
	for item in macro_east buffer_row; do \
		grep "^FAIL  $$item:" $(FAULT)/floorplan_row.log || exit 1; done
	tail -n 1 $(FAULT)/floorplan_row.log

clock-report-fault: $(DATABASE)
	mkdir -p $(FAULT)
	env GOOD=$(DATABASE) BAD=$(FAULT)/clock.odb $(OPENROAD) tests/cases/damaged_clock.tcl \
		> $(FAULT)/damage.log
	env DATABASE=$(FAULT)/clock.odb BUILD=$(BUILD) THREADS=$(THREADS) SDC=constraints/dge_func.sdc \
		$(OPENROAD) scripts/clock_report.tcl > $(FAULT)/clock.log; test $$? -eq 1
	register=$$(sed -n 's/^delayed the clock of \(.*\) by eight buffers$$/\1/p' $(FAULT)/damage.log); \
		grep "^FAIL  port_registers/dma_clk/ss:" $(FAULT)/clock.log | grep -F "worst $$register/CLK"
	grep "^FAIL  propagated:.*/wclk (no arrival)" $(FAULT)/clock.log
	tail -n 1 $(FAULT)/clock.log

# PIN COMPARISON
# North and west pins keep the base's coordinates, and the DMA pins their order and pitch on
# the trimmed east edge.
BASE_DEF ?= $(BASE_BUILD)/final.def
TRIM_DEF ?= build/dge_trim/final.def

pin-compare:
	python3 scripts/pin_compare.py $(BASE_DEF) $(TRIM_DEF)

pin-compare-fault:
	mkdir -p $(FAULT)
	python3 tests/pins/damage_def.py $(BASE_DEF) $(FAULT)/pins.def
	python3 scripts/pin_compare.py $(BASE_DEF) $(FAULT)/pins.def > $(FAULT)/pins.log; test $$? -eq 1
	grep "^DIFF moved reg_ack:" $(FAULT)/pins.log
	grep "^DIFF order: .* holds dma_tx_valid, the base has dma_tx_data\[3\]$$" $(FAULT)/pins.log
	grep "^DIFF order: .* holds dma_tx_data\[3\], the base has dma_tx_valid$$" $(FAULT)/pins.log
	tail -n 1 $(FAULT)/pins.log

# RELEASE 1.2 STAGE STAMPS
# The four-bank revisions' stage inputs must stay byte-equal to release 1.2's. The trimmed
# revision's floorplan stamp also hashes the base's scanned netlist, so the base's global
# placement must be the release's (run release-1.2 placed it with 7 threads).
release-stamps:
	scripts/release_stamps.sh compare runs/release-1.2/stamps.txt

# FOUR-STATE AND SCAN SIMULATIONS
# The scan check takes the final netlist and the chain order written at global placement.
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/global/scan_chains.txt

xcheck:
	env DESIGN_JSON=$(DESIGN_JSON) OUT=build/gate/xcheck-$(LEVEL) scripts/xcheck.sh

xcheck-fault:
	tests/xcheck/reset_fault.sh

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(CHAINS)

scan-shift-fault:
	tests/scan/chain_fault.sh $(NETLIST) $(CHAINS)

# SIGN-OFF
# The sign-off command judges a level's final database and GDS, and the project's own checks
# and the hand-off views follow on the same build. Every check runs, and the target fails if
# any of them failed.
OWN_CHECKS := check-floorplan clock-report xcheck scan-shift

# RECORD=--record writes the run's figures to runs/signoff.csv, which the record check holds
# later runs to.
RECORD ?=

level-signoff: $(BUILD)/final.gds
	status=0; \
	signoff run -j $(THREADS) $(CONFIG) $(RECORD) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check STAGE=final || { echo "$$check failed"; status=1; }; \
	done; \
	$(MAKE) views || { echo "views failed"; status=1; }; \
	exit $$status

# The eight-bank pair, the planned design: dge_8bank is built to global placement, and from
# there dge_8bank and dge_8bank_trim are built and signed off side by side, each with THREADS
# threads. The pins of the two are compared and the trimmed floorplan's row fault must fail.
signoff:
	$(MAKE) REVISION=8bank global
	status=0; \
	$(MAKE) -k -j 2 signoff-8bank-base signoff-8bank-trim || status=1; \
	$(MAKE) pin-compare BASE_DEF=build/dge_8bank/final.def TRIM_DEF=build/dge_8bank_trim/final.def \
		|| status=1; \
	$(MAKE) REVISION=8bank_trim check-floorplan-fault-row STAGE=final || status=1; \
	exit $$status

signoff-8bank-base:
	$(MAKE) REVISION=8bank level-signoff

signoff-8bank-trim:
	$(MAKE) REVISION=8bank_trim level-signoff

# The four-bank pair, dge and dge_trim, built and signed off the same way in a run of its own.
signoff-4bank:
	$(MAKE) REVISION=base global
	status=0; \
	$(MAKE) -k -j 2 signoff-base signoff-trim || status=1; \
	$(MAKE) pin-compare || status=1; \
	exit $$status

signoff-base:
	$(MAKE) REVISION=base level-signoff

signoff-trim:
	$(MAKE) REVISION=trim level-signoff

# CONTINUOUS INTEGRATION
# The trimmed revision's constraints are held to the limits on its start netlist.
ci-flow: check-floorplan check-floorplan-fault early
	signoff run -j $(THREADS) signoff/dge_trim.toml --early $(BASE_BUILD)/global/dge_scan.v

# The RTL checks, the base's flow and the eight-bank level's flow run side by side, each with
# THREADS threads. The flush counter bench needs 16.8 million core cycles to reach the
# counter's bit 22, so CI runs it with 64 drops and make signoff at full length.
ci:
	$(MAKE) -k -j 3 ci-rtl ci-base ci-8bank

ci-rtl:
	signoff run -j $(THREADS) signoff/dge.toml -D counter_flush_drops=64 \
		--only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) xcheck xcheck-fault hash-bench

ci-base:
	$(MAKE) REVISION=base ci-flow

# The eight-bank level's bench runs at its own bank count, and its flow stops at global
# placement too. Its trimmed revision's constraints are held to the limits on the same start
# netlist.
ci-8bank:
	signoff run -j $(THREADS) signoff/dge_8bank.toml --only lock,design,bench --out build/signoff/ci-8bank
	$(MAKE) REVISION=8bank check-floorplan early
	signoff run -j $(THREADS) signoff/dge_8bank_trim.toml --early build/dge_8bank/global/dge_scan.v

# HASH BENCH
# The hash's own bench, outside the sign-off command, whose mutants never reach a bench of a
# unit. Its fault entry in the sign-off configurations plants the CRC-40 constant-slot fault.
# The kit's clock gate model needs the primitives in the INVBUF file. The recipe is not echoed,
# so that only the bench prints its verdict.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
hash-bench:
	@rm -rf $(BUILD)/hash-bench
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dge_hash_tb \
		-Mdir $(BUILD)/hash-bench tests/hash/dge_hash_tb.sv rtl/dge_clock_gate.sv rtl/dge_hash.sv \
		$(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) \
		$(wildcard $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_*.v) > $(BUILD)/hash-bench.log 2>&1 \
		|| { tail -n 20 $(BUILD)/hash-bench.log; exit 1; }
	@$(BUILD)/hash-bench/Vdge_hash_tb > $(BUILD)/hash-bench/run.log 2>&1; \
		status=$$?; grep "^BENCH" $(BUILD)/hash-bench/run.log | tail -n 3; \
		test $$status -eq 0 && grep -q "^BENCH PASS$$" $(BUILD)/hash-bench/run.log \
		&& ! grep -q "BENCH FAIL" $(BUILD)/hash-bench/run.log

# MODELS
model:
	bash model/run_models.sh
