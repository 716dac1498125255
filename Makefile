SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# configuration: echo_validator (PEAKS = 13, release 1.0's) or echo_validator_full
CONFIG ?= echo_validator
export CONFIG
ifeq ($(CONFIG),echo_validator)
CONFIG_MK := flow/config.mk
CONFIG_BUILD := build
RUNS_DIR := runs
else
CONFIG_MK := flow/$(CONFIG).mk
CONFIG_BUILD := build/$(CONFIG)
RUNS_DIR := runs/$(CONFIG)
endif
include $(CONFIG_MK)
include flow/routed_repair.mk
include flow/preroute_repair.mk
include flow/fix_repair.mk
include flow/detail_route.mk

THREADS ?= 8
export THREADS
export BUILD_DIR := $(CURDIR)/$(CONFIG_BUILD)/flow
LOG_DIR := $(BUILD_DIR)/logs

.PHONY: all
all: place

# stage stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes, not their dates. The
# file names are left out, so a build folder serves a checkout at any path.
.PHONY: FORCE
FORCE:

$(BUILD_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_FILES) | cut -c 1-64; echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

# openroad stage: script, log name
run_openroad = mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports; \
  start=$$(date +%s); \
  /usr/bin/time -f %M -o $(LOG_DIR)/$(2).memory \
    openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/$(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOG_DIR)/$(2).memory) / 1024 )) MB" | tee -a $(LOG_DIR)/times.txt

# synthesis
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG_MK) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
SYNTH_PERIOD := $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' constraints/func.sdc | head -1)

$(BUILD_DIR)/synth.hash: HASH_FILES = $(VERILOG_FILES) flow/synth_hook.tcl
$(BUILD_DIR)/synth.hash: HASH_SETTINGS = $(YOSYS_VERSION) $(SYNTH_PERIOD) $(ASAP7_USE_VT) $(CORNER) \
  $(SYNTH_ARGS) [$(ADDER_MAP_FILE)] $(SYNTH_DONT_USE) $(ADDITIONAL_LIBS) $(VERILOG_DEFINES)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.hash
	mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	start=$$(date +%s); \
	$(ORFS) clean_synth > $(LOG_DIR)/1_synth.log 2>&1; \
	/usr/bin/time -f %M -o $(LOG_DIR)/1_synth.memory \
	  $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v >> $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }; \
	echo "1_synth: $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(LOG_DIR)/1_synth.memory) / 1024 )) MB" | tee -a $(LOG_DIR)/times.txt
	cp $(ORFS_RESULTS)/reset_sync_instances.txt $(BUILD_DIR)/
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD_DIR)/reports/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

.PHONY: synth
synth: $(BUILD_DIR)/1_synth.v

# own stages after synthesis: name, script, stage before, its result
STAGE_FILES = $(sort flow/config.mk $(CONFIG_MK)) flow/load.tcl flow/layer_rc.tcl constraints/func.sdc constraints/interfaces.sdc

define stage
$(BUILD_DIR)/$(1).hash: $(BUILD_DIR)/$(3).hash
$(BUILD_DIR)/$(1).hash: HASH_FILES = $(2) $(STAGE_FILES) $(BUILD_DIR)/$(3).hash
$(BUILD_DIR)/$(1).hash: HASH_SETTINGS = $(OPENROAD_VERSION) $(THREADS)
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).hash | $(BUILD_DIR)/$(4)
	$$(call run_openroad,$(2),$(1))
.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,synth,1_synth.v))
$(eval $(call stage,2_2_scan,flow/scan_replace.tcl,2_1_floorplan,2_1_floorplan.odb))
$(eval $(call stage,2_3_macros,flow/macro_place.tcl,2_2_scan,2_2_scan.odb))
$(eval $(call stage,2_4_pins,flow/pin_place.tcl,2_3_macros,2_3_macros.odb))
$(eval $(call stage,2_5_tapcell,flow/tapcell.tcl,2_4_pins,2_4_pins.odb))
$(eval $(call stage,2_6_pdn,flow/pdn.tcl,2_5_tapcell,2_5_tapcell.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,2_6_pdn,2_6_pdn.odb))
$(eval $(call stage,3_2_clone,flow/clone_registers.tcl,3_1_global_place,3_1_global_place.odb))
$(eval $(call stage,3_3_repair_timing,flow/repair_timing.tcl,3_2_clone,3_2_clone.odb))
$(eval $(call stage,3_4_detail_place,flow/detail_place.tcl,3_3_repair_timing,3_3_repair_timing.odb))
$(eval $(call stage,3_5_scan_chains,flow/scan_chains.tcl,3_4_detail_place,3_4_detail_place.odb))
$(eval $(call stage,4_1_cts,flow/clock_tree.tcl,3_5_scan_chains,3_5_scan_chains.odb))
$(eval $(call stage,5_1_global_route,flow/global_route.tcl,4_1_cts,4_1_cts.odb))
$(BUILD_DIR)/5_1_global_route.hash: HASH_FILES += constraints/func_scan.sdc flow/port_buffers.tcl \
  flow/preroute_repair.mk
$(eval $(call stage,5_2_detail_route,flow/detail_route.tcl,5_1_global_route,5_1_global_route.odb))
$(BUILD_DIR)/5_2_detail_route.hash: HASH_FILES += flow/detail_route.mk
# ROUTED_REPAIR = 0 leaves the two repair stages on the routed database out: each keeps its
# input (flow/keep_routed.tcl), so that a pass whose repair can't route still reaches a final
# database. Its stamps then name that script, so the default build runs the repair again.
ROUTED_REPAIR ?= 1
ifeq ($(ROUTED_REPAIR),0)
ECO_TIMING_SCRIPT = flow/keep_routed.tcl
ECO_FIX_SCRIPT = flow/keep_routed.tcl
else
ECO_TIMING_SCRIPT = flow/eco_timing.tcl
ECO_FIX_SCRIPT = flow/eco_fix.tcl
endif
$(BUILD_DIR)/5_3_eco_timing.odb: export KEEP_FROM = 5_2_detail_route
$(BUILD_DIR)/5_3_eco_timing.odb: export KEEP_TO = 5_3_eco_timing
$(BUILD_DIR)/5_4_eco_fix.odb: export KEEP_FROM = 5_3_eco_timing
$(BUILD_DIR)/5_4_eco_fix.odb: export KEEP_TO = 5_4_eco_fix
$(eval $(call stage,5_3_eco_timing,$(ECO_TIMING_SCRIPT),5_2_detail_route,5_2_detail_route.odb))
$(BUILD_DIR)/5_3_eco_timing.hash: HASH_FILES += flow/extract.tcl flow/eco_route.tcl flow/eco_detail_route.tcl \
  constraints/func_scan.sdc flow/routed_repair.mk
$(eval $(call stage,5_4_eco_fix,$(ECO_FIX_SCRIPT),5_3_eco_timing,5_3_eco_timing.odb))
$(BUILD_DIR)/5_4_eco_fix.hash: HASH_FILES += flow/extract.tcl flow/eco_route.tcl flow/eco_detail_route.tcl \
  constraints/func_scan.sdc flow/routed_repair.mk flow/port_buffers.tcl flow/fix_repair.mk
$(eval $(call stage,5_5_vt_swap,flow/eco_vt_swap.tcl,5_4_eco_fix,5_4_eco_fix.odb))
$(BUILD_DIR)/5_5_vt_swap.hash: HASH_FILES += flow/extract.tcl constraints/func_scan.sdc
$(eval $(call stage,6_1_fill,flow/fill.tcl,5_5_vt_swap,5_5_vt_swap.odb))
$(eval $(call stage,6_final,flow/final.tcl,6_1_fill,6_1_fill.odb))
$(BUILD_DIR)/6_final.hash: HASH_FILES += constraints/func_scan.sdc

# GDS
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream_gds.py flow/check_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $(BUILD_DIR)/6_final.def $@ > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }

.PHONY: gds route-bad-inputs
gds: $(BUILD_DIR)/6_final.gds

route-bad-inputs: $(BUILD_DIR)/6_final.gds
	tests/detail_route_bad_blockage.sh
	tests/fill_bad_blockage.sh
	GDS_DEF=$(BUILD_DIR)/6_final.def tests/gds_lost_vias.sh

# hand-off views, each timing model in a session of its own
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_INPUTS = $(BUILD_DIR)/6_final.odb flow/load.tcl constraints/func.sdc constraints/interfaces.sdc \
  constraints/func_scan.sdc

$(VIEW_NAME).spef: $(BUILD_DIR)/6_final.odb flow/extract.tcl
	$(call run_openroad,flow/extract.tcl,views_extract)

$(VIEW_NAME).lef: $(VIEW_INPUTS) $(VIEW_NAME).spef flow/write_abstract.tcl
	$(call run_openroad,flow/write_abstract.tcl,views_abstract)

$(VIEW_NAME)_ss.lib: export VIEW_CORNER = slow
$(VIEW_NAME)_ff.lib: export VIEW_CORNER = fast
$(VIEW_NAME)_ss.lib $(VIEW_NAME)_ff.lib: $(VIEW_INPUTS) $(VIEW_NAME).spef flow/write_liberty.tcl
	$(call run_openroad,flow/write_liberty.tcl,views_liberty_$(VIEW_CORNER))

$(VIEW_NAME)_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc $(VIEW_NAME).spef flow/write_shift_sdc.tcl
	$(call run_openroad,flow/write_shift_sdc.tcl,views_shift_sdc)

.PHONY: views check-views-bad
views: $(BUILD_DIR)/6_final.gds $(VIEW_NAME).lef $(VIEW_NAME)_ss.lib $(VIEW_NAME)_ff.lib $(VIEW_NAME)_shift.sdc
	scripts/check_views.sh $(VIEWS_DIR)

check-views-bad: views
	ODB=$(BUILD_DIR)/6_final.odb THREADS=$(THREADS) tests/check_views_bad.sh $(VIEWS_DIR)

# one flow script on a stage database of any build folder, while a stage is written
.PHONY: script
script:
	mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	openroad -no_init -no_splash -exit -threads $(THREADS) $(CURDIR)/$(SCRIPT)

# layout pictures
export PYTHON_EXE ?= python3
$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/%.odb
	IMAGE_ODB=$< IMAGE_PNG=$@ openroad -no_init -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/$*_image.log 2>&1

.PHONY: images
images: $(BUILD_DIR)/reports/3_1_global_place.png $(BUILD_DIR)/reports/3_4_detail_place.png

# run records: the clone map and the routed picture
.PHONY: records
records: $(BUILD_DIR)/3_2_clone.odb $(BUILD_DIR)/6_final.odb
	mkdir -p $(RUNS_DIR)
	{ echo "# written by flow/clone_registers.tcl (stage 3_2_clone) and copied here by make records"; \
	  cat $(BUILD_DIR)/reports/clone_map.tsv; } > $(RUNS_DIR)/clone_map.tsv
	IMAGE_ODB=$(BUILD_DIR)/6_final.odb IMAGE_PNG=$(RUNS_DIR)/routed.png \
	  openroad -no_init -no_splash -exit flow/routed_image.tcl > $(LOG_DIR)/routed_image.log 2>&1
	IMAGE_ODB=$(BUILD_DIR)/6_final.odb IMAGE_PNG=$(RUNS_DIR)/routed_small.png IMAGE_RESOLUTION=0.4 \
	  openroad -no_init -no_splash -exit flow/routed_image.tcl > $(LOG_DIR)/routed_image_small.log 2>&1

.PHONY: floorplan place cts route final
floorplan: 2_6_pdn
place: 3_5_scan_chains
cts: 4_1_cts
route: 5_5_vt_swap
final: 6_final

# checks
.PHONY: check-floorplan check-place check-place-bad-reset ci-place check-floorplan-bad-pin check-floorplan-bad-decision
check-floorplan: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

check-place: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/check_place.log

check-place-bad-reset: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_ODB=$< tests/check_place_bad_reset.sh

ci-place: check-place check-place-bad-reset check-floorplan check-scan check-scan-bad check-chain-ends check-chain-ends-bad \
  scan-shift-bad-chain check-fanout-placed check-fanout-bad

check-floorplan-bad-pin: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_ODB=$< tests/check_floorplan_bad_pin.sh

check-floorplan-bad-decision: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_ODB=$< tests/check_floorplan_bad_decision.sh

# scan
.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad-chain
check-scan: $(BUILD_DIR)/3_5_scan_chains.odb
	python3 scripts/check_scan_chains.py $(BUILD_DIR)/reports/scan_chains.rpt $(BUILD_DIR)/reports/scan_chain_order.txt

check-scan-bad: $(BUILD_DIR)/3_5_scan_chains.odb
	CHAIN_REPORTS=$(BUILD_DIR)/reports tests/check_scan_chains_bad.sh

# both ends of every chain on ungated flops, on the stitched database
.PHONY: check-chain-ends check-chain-ends-bad
check-chain-ends: $(BUILD_DIR)/3_5_scan_chains.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit scripts/check_chain_ends.tcl 2>&1 | grep -v '^\[INFO' \
	  | tee $(LOG_DIR)/check_chain_ends.log

check-chain-ends-bad: $(BUILD_DIR)/3_5_scan_chains.odb
	CHECK_ODB=$< tests/check_chain_ends_bad.sh

scan-shift: $(BUILD_DIR)/3_5_scan_chains.odb
	SCAN_ODB=$< scripts/scan_shift_check.sh

scan-shift-bad-chain: $(BUILD_DIR)/3_5_scan_chains.odb
	SCAN_ODB=$< tests/scan_shift_check_bad_chain.sh

# fanout of the pair array and selector flops
.PHONY: check-fanout check-fanout-placed check-fanout-bad
check-fanout: $(BUILD_DIR)/6_final.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit scripts/check_fanout.tcl 2>&1 | tee $(LOG_DIR)/check_fanout.log

check-fanout-placed: $(BUILD_DIR)/3_4_detail_place.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit scripts/check_fanout.tcl 2>&1 | tee $(LOG_DIR)/check_fanout_placed.log

check-fanout-bad: $(BUILD_DIR)/3_2_clone.odb
	CHECK_ODB=$< tests/check_fanout_bad.sh

# port register clock arrivals, at every corner of the final database
.PHONY: check-port-skew check-port-skew-bad
check-port-skew: $(BUILD_DIR)/6_final.odb
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/6_final.spef openroad -no_init -no_splash -exit scripts/check_port_skew.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_port_skew.log

check-port-skew-bad: $(BUILD_DIR)/6_final.odb
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/6_final.spef tests/check_port_skew_bad.sh

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD_DIR)

# verification
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_JOBS ?= 8

.PHONY: cases model-test bench fourstate ci-function early ci
cases:
	python3 tests/generate_cases.py > /dev/null
	git diff --exit-code --stat tests/cases

model-test:
	python3 tests/test_model.py

bench:
	mkdir -p $(CONFIG_BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CONFIG_BUILD)/signoff_bench -j $(SIGNOFF_JOBS)

# reset_repeat on its own at PEAKS = 13 and 20, then rst_n high at two clk edges between two
# resets, which the bench must refuse by the rule of at least 5 clk cycles
.PHONY: reset-repeat
reset-repeat:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) tests/reset_repeat_bad.sh

fourstate:
	scripts/fourstate_check.sh
	tests/fourstate_check_bad_reset.sh

ci-function:
	mkdir -p $(CONFIG_BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CONFIG_BUILD)/signoff_function -j $(SIGNOFF_JOBS) \
	  | tee $(CONFIG_BUILD)/signoff_function.log
	! grep -q "^SIGNOFF FAIL" $(CONFIG_BUILD)/signoff_function.log

early: $(BUILD_DIR)/3_1_global_place.odb
	mkdir -p $(CONFIG_BUILD)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CONFIG_BUILD)/signoff_early -j $(SIGNOFF_JOBS) | tee $(CONFIG_BUILD)/signoff_early.log
	! grep -q "^SIGNOFF FAIL" $(CONFIG_BUILD)/signoff_early.log

# issue select against the RTL before its change, then a mutant that the proof must refute
.PHONY: issue-select-equiv
issue-select-equiv:
	tests/issue_select_equiv.sh
	! tests/issue_select_equiv.sh --bad-reset | tee build/issue_select_equiv/bad_reset.out
	grep -q "counterexample trace" build/issue_select_equiv/bad_reset.out

# bank select copies against the single select, at PEAKS = 13 and 20, then a mutant
.PHONY: bank-select-equiv
bank-select-equiv:
	tests/bank_select_equiv.sh
	! tests/bank_select_equiv.sh --bad-reset | tee build/bank_select_equiv/bad_reset.out
	grep -q "counterexample trace" build/bank_select_equiv/bad_reset.out

# register port resets on every path of the netlist. No register without a reset, and no
# register loaded by the performing decision, reads reset_n, and no such load reads a cfg_clk
# register that cfg_reset_n clears. The port before the mend must then fail, naming them.
.PHONY: register-port-resets
register-port-resets:
	tests/register_port_resets.py
	tests/register_port_resets_bad.sh

# resets through one registered decision per pin, over the whole design at PEAKS = 13 and 20.
# No register, clock gate enable, SRAM input or output reads an asynchronously asserted reset
# in any other way. Release 1.0's synchronizer, cleared asynchronously, must then fail, naming the
# words of all three cases.
.PHONY: reset-decisions
reset-decisions:
	tests/reset_decisions.py --design design.json
	tests/reset_decisions.py --design designs/echo_validator_full.json
	tests/reset_decisions_bad.sh

# register port handshake. Write, address and write data equal their values at the last rise
# of the request level at every clk edge that performs and while the clk side can still
# perform. Unbounded proof by k-induction in steps of 0.5 ns (clk 2 steps, cfg_clk 10 steps at
# a free phase) with the base case to 100 steps. The port before the mend must then fail.
.PHONY: register-port-handshake
register-port-handshake:
	tests/register_port_handshake.sh
	! tests/register_port_handshake.sh --before-mend | tee build/register_port_checks/handshake_before_mend.out
	grep -q "failed assertion .*perform_stable" build/register_port_checks/handshake_before_mend.out

# whole sign-off: the flow to GDS, the views, the own checks on the final database, then the
# command itself
.PHONY: own-checks signoff
own-checks: $(BUILD_DIR)/6_final.gds check-port-skew check-port-skew-bad
	CHECK_ODB=$(BUILD_DIR)/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_floorplan_final.log
	! grep -q "^FAIL" $(LOG_DIR)/check_floorplan_final.log
	CHECK_ODB=$(BUILD_DIR)/6_final.odb openroad -no_init -no_splash -exit scripts/check_fanout.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_fanout.log
	python3 scripts/check_scan_chains.py $(BUILD_DIR)/reports/scan_chains.rpt $(BUILD_DIR)/reports/scan_chain_order.txt
	CHECK_ODB=$(BUILD_DIR)/6_final.odb openroad -no_init -no_splash -exit scripts/check_chain_ends.tcl 2>&1 | grep -v '^\[INFO' \
	  | tee $(LOG_DIR)/check_chain_ends_final.log
	SCAN_ODB=$(BUILD_DIR)/6_final.odb SCAN_WORK=$(CONFIG_BUILD)/scan_shift_final scripts/scan_shift_check.sh
	scripts/fourstate_check.sh

# The release run compares its figures with runs/signoff.csv, so it can't record them too:
# SIGNOFF_MODE=--release applies the release bars, once signoff/pending is empty and the
# record holds this database's figures.
SIGNOFF_MODE ?= --record

signoff: own-checks route-bad-inputs views check-views-bad integration-figures
	mkdir -p $(CONFIG_BUILD)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_MODE) --out $(CONFIG_BUILD)/signoff -j $(SIGNOFF_JOBS) | tee $(CONFIG_BUILD)/signoff.log
	! grep -q "^SIGNOFF FAIL" $(CONFIG_BUILD)/signoff.log

# CI: the checks of both configurations, each flow through scan stitching
.PHONY: ci-config
ci-config: ci-function ci-place check-floorplan-bad-pin check-floorplan-bad-decision early

# each configuration takes its own pinned thread count, not the one exported by this make
ci: model-test cases fourstate issue-select-equiv bank-select-equiv register-port-resets register-port-handshake \
  reset-decisions reset-repeat
	env -u THREADS $(MAKE) --no-print-directory ci-config CONFIG=echo_validator
	env -u THREADS $(MAKE) --no-print-directory ci-config CONFIG=echo_validator_full

# hold at FF: sign-off's worst endpoints against the flow's own extraction of the same database
SIGNOFF_TSV ?= $(CONFIG_BUILD)/signoff/timing/func/FF/sta.tsv
.PHONY: hold-spread hold-spread-bad
hold-spread: $(BUILD_DIR)/6_final.odb
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/6_final.spef SIGNOFF_TSV=$(SIGNOFF_TSV) \
	  openroad -no_init -no_splash -exit scripts/hold_spread.tcl 2>&1 | grep -v '^\[' | tee $(BUILD_DIR)/reports/hold_spread.txt
	! grep -q "^FAIL\|^Error" $(BUILD_DIR)/reports/hold_spread.txt

hold-spread-bad: $(BUILD_DIR)/6_final.odb
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/6_final.spef SIGNOFF_TSV=$(SIGNOFF_TSV) tests/hold_spread_bad.sh

# figures of the integration notes, from the final database
.PHONY: integration-figures
integration-figures: $(BUILD_DIR)/6_final.odb
	mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	CHECK_ODB=$< CHECK_SPEF=$(BUILD_DIR)/6_final.spef openroad -no_init -no_splash -exit scripts/integration_figures.tcl \
	  > $(LOG_DIR)/integration_figures.log 2>&1 || { grep -E "^(FAIL|Error)" $(LOG_DIR)/integration_figures.log; exit 1; }
	grep -v '^\[' $(LOG_DIR)/integration_figures.log > $(BUILD_DIR)/reports/integration_figures.txt
	cat $(BUILD_DIR)/reports/integration_figures.txt
