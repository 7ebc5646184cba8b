SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

LIB_BUILD ?= build/lib
SYNTH_BUILD ?= build/synth
PNR_BUILD ?= build/pnr
SIGNOFF_OUT ?= build/signoff
OPENROAD ?= openroad -exit -no_init -threads 4

include flow/lib/Makefile.inc
include flow/synth/Makefile.inc

SYNTH_NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v
export PNR_BUILD_DIR := $(abspath $(PNR_BUILD))
export LIB_DIR := $(abspath $(LIB_BUILD))
export SYNTH_NETLIST := $(abspath $(SYNTH_NETLIST))

# a stage reruns when the content of its inputs changes, not their dates
HASH_DIR = $(PNR_BUILD)/hash
define content_stamp
	@mkdir -p $(HASH_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILES = flow/sdc/gftt_func.sdc flow/sdc/gftt_shift.sdc
# the stages read the functional constraints only
FLOW_SDC = flow/sdc/gftt_func.sdc
COMMON = flow/common.tcl $(wildcard flow/corners.tcl)


.PHONY: bench-src check-reset-overlap netlist scan-enable-timing
.PHONY: all help lib synth floorplan pdn global place cts groute route eco finish views \
        bench picture signoff ci-flow check-floorplan check-skew check-cells check-scan check-xprop check-vt check-reset-proof clean FORCE

all: finish

help:
	@echo "make lib synth floorplan pdn place cts route eco finish signoff"

# synthesis reads only the top and the file list of design.json, so a change of its bench rebuilds nothing
$(HASH_DIR)/synth.sha: $(LIB_BUILD)/approved.txt FORCE
	@mkdir -p $(HASH_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print(json.dumps([d["top"], d["files"], d["inc"]]))' \
	  > $(HASH_DIR)/design_synth.json
	$(call content_stamp,$(RTL_FILES) $(HASH_DIR)/design_synth.json flow/synth/* $(LIB_BUILD)/approved.txt flow/sdc/gftt_func.sdc)

$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha
	$(MAKE) synth
netlist: $(SYNTH_NETLIST)

$(HASH_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(COMMON))
$(PNR_BUILD)/1_floorplan.odb: $(HASH_DIR)/floorplan.sha
	@mkdir -p $(PNR_BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR_BUILD)/logs/1_floorplan.log

$(HASH_DIR)/pdn.sha: $(PNR_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/1_floorplan.odb flow/pdn.tcl $(COMMON))
$(PNR_BUILD)/2_pdn.odb: $(HASH_DIR)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR_BUILD)/logs/2_pdn.log

$(HASH_DIR)/global.sha: $(PNR_BUILD)/2_pdn.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/2_pdn.odb flow/place_global.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/3_1_global.odb: $(HASH_DIR)/global.sha
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(PNR_BUILD)/logs/3_1_global.log

$(HASH_DIR)/place.sha: $(PNR_BUILD)/3_1_global.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/3_1_global.odb flow/place_detail.tcl flow/scan_stitch.tcl flow/scan_pairs.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/3_place.odb: $(HASH_DIR)/place.sha
	$(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(PNR_BUILD)/logs/3_place.log

$(HASH_DIR)/cts.sha: $(PNR_BUILD)/3_place.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/3_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_pairs.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/4_cts.odb: $(HASH_DIR)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR_BUILD)/logs/4_cts.log

$(HASH_DIR)/groute.sha: $(PNR_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/4_cts.odb flow/route_global.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/5_1_global.odb: $(HASH_DIR)/groute.sha
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(PNR_BUILD)/logs/5_1_global.log

$(HASH_DIR)/route.sha: $(PNR_BUILD)/5_1_global.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/5_1_global.odb flow/route_detail.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/5_route.odb: $(HASH_DIR)/route.sha
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(PNR_BUILD)/logs/5_route.log

$(HASH_DIR)/eco.sha: $(PNR_BUILD)/5_route.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/5_route.odb flow/eco.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/6_eco.odb: $(HASH_DIR)/eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR_BUILD)/logs/6_eco.log

$(HASH_DIR)/finish.sha: $(PNR_BUILD)/6_eco.odb FORCE
	$(call content_stamp,$(PNR_BUILD)/6_eco.odb flow/finish.tcl $(FLOW_SDC) $(COMMON))
$(PNR_BUILD)/6_final.odb: $(HASH_DIR)/finish.sha
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR_BUILD)/logs/6_final.log

floorplan: $(PNR_BUILD)/1_floorplan.odb
global: $(PNR_BUILD)/3_1_global.odb
pdn: $(PNR_BUILD)/2_pdn.odb
place: $(PNR_BUILD)/3_place.odb
cts: $(PNR_BUILD)/4_cts.odb
groute: $(PNR_BUILD)/5_1_global.odb
route: $(PNR_BUILD)/5_route.odb
eco: $(PNR_BUILD)/6_eco.odb
finish: $(PNR_BUILD)/6_final.odb

# hand-off views of the final database, with the verdict of the sign-off run that judged them
# nothing is rebuilt; the SDC of each mode and corner is written out of a session of its own, so that it stands alone
# without the sign-off helper that sets the port budgets; each is read back and compared with the sign-off's reports
HANDOFF ?= build/handoff
VIEWS_BUILD ?= build/views
VIEW_CORNERS = SS TT FF
VIEWS_PNR ?= $(PNR_BUILD)
VIEWS_SIGNOFF ?= gftt
SIGNOFF_REPORT = $(SIGNOFF_OUT)/$(VIEWS_SIGNOFF)/report.json
views: $(VIEWS_PNR)/6_final.odb
	python3 flow/manifest.py $(SIGNOFF_REPORT)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(VIEWS_BUILD)
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  VIEW_MODE=$$mode TIMING_CORNER=$$corner VIEWS_BUILD_DIR=$(abspath $(VIEWS_BUILD)) PNR_BUILD_DIR=$(abspath $(VIEWS_PNR)) \
	    $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee $(VIEWS_BUILD)/views_$${mode}_$$corner.log || exit 1; \
	  cp $(VIEWS_BUILD)/gftt_$${mode}_$$corner.sdc $(HANDOFF) || exit 1; \
	done; done
	cp $(addprefix $(VIEWS_PNR)/,6_final.odb 6_final.def 6_final.gds 6_final.v gftt.lef scan_chains.txt) $(HANDOFF)
	cp $(foreach corner,SS TT FF,$(VIEWS_PNR)/gftt_$(corner).lib $(VIEWS_PNR)/6_final_$(corner).spef) $(HANDOFF)
	cp $(LIB_BUILD)/approved.txt $(LIB_BUILD)/dropped.tsv $(HANDOFF)
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  check=$(VIEWS_BUILD)/check_$${mode}_$$corner; rm -f $$check.tsv; \
	  VIEW_SDC=$(HANDOFF)/gftt_$${mode}_$$corner.sdc VIEW_NETLIST=$(HANDOFF)/6_final.v VIEW_SPEF=$(HANDOFF)/6_final_$$corner.spef \
	    VIEW_CORNER=$$corner VIEW_SLACKS=$$check.tsv sta -no_init -threads 4 -exit flow/views_check.tcl 2>&1 | tee $$check.log || exit 1; \
	  if grep -E 'not found|no valid objects' $$check.log; then \
	    echo "views: gftt_$${mode}_$$corner.sdc names objects that the final netlist does not have"; exit 1; fi; \
	done; done
	python3 flow/views_compare.py --signoff $(SIGNOFF_OUT)/$(VIEWS_SIGNOFF)/timing --readback $(VIEWS_BUILD) --corners $(VIEW_CORNERS) \
	  | tee $(VIEWS_BUILD)/compare.txt
	python3 flow/manifest.py $(SIGNOFF_REPORT) --handoff $(HANDOFF) $(addprefix --source ,$(SDC_FILES))

# the bench: the locked testbench with the margin runs patched in, and the margin cases from the model
BENCH_SRC = build/src
BENCH_INPUTS = tb/gftt_tb.sv $(wildcard tests/cases/*.hex) tests/bench/gftt_tb.patch tests/gen_cases.py model/gftt_model.py
$(BENCH_SRC)/bench.sha: FORCE
	@mkdir -p $(BENCH_SRC)
	@sha256sum $(BENCH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BENCH_SRC)/done: $(BENCH_SRC)/bench.sha
	rm -rf $(BENCH_SRC)/tb $(BENCH_SRC)/tests
	mkdir -p $(BENCH_SRC)/tests
	cp -r tb $(BENCH_SRC)
	cp -r tests/cases $(BENCH_SRC)/tests
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BENCH_SRC) < tests/bench/gftt_tb.patch
	python3 tests/gen_cases.py --margin-cases $(BENCH_SRC)/tests/cases
	touch $@
bench-src: $(BENCH_SRC)/done

check-cells:
	python3 flow/check_cells.py --macros 'fakeram*' $(LIB_BUILD)/approved.txt \
	  $(wildcard $(SYNTH_NETLIST) $(PNR_BUILD)/[1-7]_*.odb)

# the chain list that belongs to a database: placement writes 3_scan_chains.txt with its stitched chains, and the
# clock-tree stage writes scan_chains.txt when it orders them again, which every later database keeps
chain_list = $(dir $(1))$(if $(filter 3_%,$(notdir $(1))),3_scan_chains.txt,scan_chains.txt)

# floorplan and chain rules of one database, its chains against its chain list
FLOORPLAN_ODB ?= $(PNR_BUILD)/3_place.odb
check-floorplan: $(FLOORPLAN_ODB)
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_CHAINS=$(call chain_list,$(FLOORPLAN_ODB)) $(OPENROAD) flow/check_floorplan.tcl

# scan shift through every chain, on a stitched database
SCAN_ODB ?= $(PNR_BUILD)/3_place.odb
# CHECK_BUILD names the folder that a check writes into
CHECK_BUILD ?= $(PNR_BUILD)
check-scan: $(SCAN_ODB)
	SCAN_BUILD_DIR=$(abspath $(CHECK_BUILD))/scan_shift tests/scan_shift/run.sh $(SCAN_ODB) $(call chain_list,$(SCAN_ODB))

# four-state start-up of the synthesized netlist
check-xprop: $(SYNTH_NETLIST)
	XPROP_BUILD_DIR=$(abspath $(SYNTH_BUILD))/xprop tests/xprop/run.sh $(SYNTH_NETLIST)

# both resets at their minimum, with a transfer open and from random power-up states, each followed by a frame
check-reset-overlap:
	RESET_OVERLAP_BUILD_DIR=$(abspath build/reset_overlap) tests/reset_overlap/run.sh

# proof that the line buffer's read strobe needs no reset of its own under the specification's reset length
check-reset-proof:
	FORMAL_BUILD_DIR=$(abspath build/formal) python3 tests/formal/reset_proof.py

# scan_en as a tester input in shift mode, to every load, at one corner of the final database
SCAN_ENABLE_CORNER ?= SS
scan-enable-timing:
	TIMING_CORNER=$(SCAN_ENABLE_CORNER) $(OPENROAD) flow/scan_enable_timing.tcl

VT_ODB ?= $(PNR_BUILD)/3_place.odb
check-vt: $(VT_ODB)
	PNR_BUILD_DIR=$(abspath $(CHECK_BUILD)) VT_DATABASE=$(VT_ODB) $(OPENROAD) flow/check_vt.tcl

SKEW_ODB ?= $(PNR_BUILD)/4_cts.odb
check-skew: $(SKEW_ODB)
	PNR_BUILD_DIR=$(abspath $(CHECK_BUILD)) SKEW_DATABASE=$(SKEW_ODB) $(OPENROAD) flow/check_skew.tcl

# clock and hold-buffer census of one database at one corner, with CENSUS_PARASITICS a SPEF, placement or global_routing
# the database is not a prerequisite, so that a census never rebuilds the stage it looks at
CENSUS_DATABASE ?= $(PNR_BUILD)/6_final.odb
CENSUS_CORNER ?= SS
CENSUS_PARASITICS ?= $(PNR_BUILD)/6_final_$(CENSUS_CORNER).spef
CENSUS_OUT ?= build/census/census_$(CENSUS_CORNER).txt
.PHONY: census
census:
	CENSUS_DATABASE=$(CENSUS_DATABASE) CENSUS_CORNER=$(CENSUS_CORNER) CENSUS_PARASITICS=$(CENSUS_PARASITICS) \
	  CENSUS_OUT=$(CENSUS_OUT) $(OPENROAD) flow/clock_census.tcl

# layout picture of a stage's database, drawn by KLayout from a DEF
PICTURE_ODB ?= $(PNR_BUILD)/3_place.odb
PICTURE_PNG ?= build/picture/layout.png
picture:
	@mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DEF=build/picture/picture.def $(OPENROAD) flow/picture.tcl
	PICTURE_DEF=build/picture/picture.def PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r flow/picture.py

bench: bench-src
	signoff run signoff/gftt.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# the whole sign-off: every stage, the project's own checks on the final database, then the command, and the locked
# bench with its ten runs on the same RTL as a run of its own; every check runs even when an earlier one fails;
# SIGNOFF_FLAGS=--record records the run's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
FINAL_ODB = $(PNR_BUILD)/6_final.odb
signoff: finish bench-src
	@failed=0; \
	for check in check-cells check-floorplan "check-floorplan FLOORPLAN_ODB=$(FINAL_ODB)" \
	             "check-skew SKEW_ODB=$(FINAL_ODB)" "check-vt VT_ODB=$(FINAL_ODB)" \
	             "check-scan SCAN_ODB=$(FINAL_ODB)" check-xprop check-reset-proof check-reset-overlap \
	             "scan-enable-timing SCAN_ENABLE_CORNER=SS" "scan-enable-timing SCAN_ENABLE_CORNER=FF"; do \
	  $(MAKE) $$check || { echo "FAILED: $$check"; failed=1; }; \
	done; \
	signoff run signoff/gftt.toml -D design=tests/bench/design_locked.json --only design,bench \
	  --out $(SIGNOFF_OUT)/gftt_locked || failed=1; \
	signoff run signoff/gftt.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gftt || failed=1; \
	exit $$failed

clean:
	rm -rf $(PNR_BUILD) $(SYNTH_BUILD) $(SIGNOFF_OUT)

FORCE:
