# Haven-GVE build
#
# Flow library entry points for a block's rules (flow/gve_top/rules.mk uses them too):
#   $(call synth_rules,BLOCK)                          build/synth/BLOCK/netlist.v from $(BLOCK_RTL)
#   $(call stage_rules,BLOCK,STAGE,SCRIPT,INPUT,EXTRA) build/BLOCK/STAGE.odb: flow/SCRIPT.tcl run on INPUT
#   $(call view_rules,BLOCK,STAGE,CORNER)              build/BLOCK/abstract/BLOCK_CORNER.lib from STAGE.odb,
#                                                      and BLOCK.lef from the SS session
# A stage reruns only when the content of its inputs changes (scripts, settings, SDC, the previous
# database, EXTRA files, the tool version and the thread count), never on dates alone. BLOCK_SDC names the flow SDC and
# BLOCK_SDC_FILES every file it reads.

NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
export NUM_THREADS

# A block's flow threads: BLOCK_THREADS, or NUM_THREADS. The thread count is part of each stage's stamp,
# since a run repeats exactly only at the same count.
block_threads = $(or $($(1)_THREADS),$(NUM_THREADS))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
FLOW_LIB := $(addprefix flow/lib/,checks.tcl floorplan.tcl scan.tcl setup.tcl stage.tcl)
CORNERS := SS TT FF

# Stages from the clock tree on load the slow and the fast corner; those after it read the SDC with the tree built
TREE_STAGES := cts global_route detail_route route_repair timing_eco hold_eco hold_eco2 final
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SLICE_CELL_LEFS := $(CELL_LEFS) $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
comma := ,
space := $(subst ,, )

.PHONY: all synth slice-place slice-abstract ci-flow check-floorplan check-floorplan-bad check-flow-bad model signoff FORCE
all: slice-place

FORCE:

# Content stamp
# Rewrites the stamp only when the hash of the files and text differs, so make reruns on content alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis rules
define synth_rules
build/synth/$(1)/inputs.stamp: FORCE
	$$(call stamp,$$($(1)_RTL) flow/synth/synth.tcl flow/synth/cell_report.py flow/lib/setup.tcl flow/$(1)/setup.tcl,$(YOSYS_VERSION))

build/synth/$(1)/netlist.v: build/synth/$(1)/inputs.stamp
	@echo "synth: $(1)"
	BLOCK=$(1) SYNTH_DIR=build/synth/$(1) RTL_FILES="$$($(1)_RTL)" \
	    $(YOSYS) -q -l build/synth/$(1)/synth.log -c flow/synth/synth.tcl
	$(PYTHON) flow/synth/cell_report.py build/synth/$(1)/stat.json $(1) | tee build/synth/$(1)/cells.rpt

synth-$(1): build/synth/$(1)/netlist.v
.PHONY: synth-$(1)
endef

# Reports that a stage writes only when it has something to report
# The global router leaves an earlier run's congestion report in place when it ends without overflow,
# so each stage removes its own before it runs.
STAGE_REPORTS_global_route := congestion.rpt congestion_repaired.rpt
STAGE_REPORTS_detail_route := route_drc.rpt
STAGE_REPORTS_route_repair := congestion_route_repair.rpt route_repair_drc.rpt
STAGE_REPORTS_hold_eco := hold_eco_drc.rpt congestion_hold_eco.rpt
STAGE_REPORTS_hold_eco2 := hold_eco2_drc.rpt congestion_hold_eco2.rpt

# Stage rules
define stage_rules
build/$(1)/stamps/$(2).stamp: $(4) FORCE
	$$(call stamp,$(4) $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(3).tcl $$($(1)_SDC_FILES) $(5),$(OPENROAD_VERSION) $(call block_threads,$(1)) $$($(1)_$(2)_CORNERS) $$($(1)_$(2)_TREE) $$($(1)_$(2)_SDC_AFTER))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).stamp
	@echo "flow: $(1) $(2)"
	@mkdir -p build/$(1)/logs
	@rm -f $$(addprefix build/$(1)/reports/,$$(STAGE_REPORTS_$(2)))
	BLOCK=$(1) STAGE=$(2) SCRIPT=$(3) INPUT=$(4) OUTPUT=$$@ REPORT=build/$(1)/reports/$(2).rpt SDC=$$($(1)_SDC) \
	    CORNER="$$(or $$($(1)_$(2)_CORNERS),SS)" TREE_BUILT=$$(or $$($(1)_$(2)_TREE),0) SDC_AFTER_PARASITICS=$$(or $$($(1)_$(2)_SDC_AFTER),0) \
	    NUM_THREADS=$(call block_threads,$(1)) $(OPENROAD) -exit -no_init -threads $(call block_threads,$(1)) flow/lib/stage.tcl 2>&1 | tee build/$(1)/logs/$(2).log

$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# Timing views, one OpenROAD session a corner
define view_rules
build/$(1)/abstract/$(1)_$(3).lib: build/$(1)/stamps/view_$(3).stamp
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) STAGE=view_$(3) SCRIPT=lib/abstract INPUT=build/$(1)/$(2).odb OUTPUT= CORNER=$(3) TIMING_VIEW=1 TREE_BUILT=1 \
	    REPORT=build/$(1)/reports/view_$(3).rpt SDC=$$($(1)_SDC) \
	    NUM_THREADS=$(call block_threads,$(1)) $(OPENROAD) -exit -no_init -threads $(call block_threads,$(1)) flow/lib/stage.tcl 2>&1 | tee build/$(1)/logs/view_$(3).log

build/$(1)/stamps/view_$(3).stamp: build/$(1)/$(2).odb FORCE
	$$(call stamp,build/$(1)/$(2).odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/lib/abstract.tcl $$($(1)_SDC_FILES),$(OPENROAD_VERSION))
endef

# Extraction of the repaired layout, in a session that writes no layout
define extract_rules
build/$(1)/stamps/extract.stamp: build/$(1)/route_repair.odb FORCE
	$$(call stamp,build/$(1)/route_repair.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/lib/extract.tcl flow/lib/net_names.tcl,$(OPENROAD_VERSION))

build/$(1)/route_repair.spef: build/$(1)/stamps/extract.stamp
	@mkdir -p build/$(1)/logs
	BLOCK=$(1) STAGE=extract SCRIPT=lib/extract INPUT=build/$(1)/route_repair.odb OUTPUT= \
	    REPORT=build/$(1)/reports/extract.rpt SDC=$$($(1)_SDC) CORNER=SS TREE_BUILT=1 SPEF=$$@.partial \
	    NUM_THREADS=$(call block_threads,$(1)) $(OPENROAD) -exit -no_init -threads $(call block_threads,$(1)) flow/lib/stage.tcl 2>&1 | tee build/$(1)/logs/extract.log
	mv $$@.partial $$@
endef

# GDS, streamed from the final DEF with the cell layouts
define gds_rules
build/$(1)/final.gds: build/$(1)/final.odb scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py build/$(1)/final.def build/$(1)/final.partial.gds $(1) \
	    $$(subst $$(space),$$(comma),$(strip $(2))) $$(subst $$(space),$$(comma),$(strip $(3))) 2>&1 | tee build/$(1)/logs/gds.log
	mv build/$(1)/final.partial.gds $$@
endef

# gve_slice
gve_slice_RTL := rtl/gve_slice.v $(sort $(wildcard rtl/slice_*.v)) rtl/gve_rf_64x64.v rtl/gve_sram_64x256.v rtl/gve_clock_gate.v \
    rtl/gve_check_arm.v
gve_slice_SDC := constraints/gve_slice.sdc
gve_slice_SDC_FILES := constraints/gve_slice.sdc /opt/signoff/sdc.tcl
$(foreach stage,$(TREE_STAGES),$(eval gve_slice_$(stage)_CORNERS := SS FF))
$(foreach stage,$(filter-out cts,$(TREE_STAGES)),$(eval gve_slice_$(stage)_TREE := 1))
$(eval $(call synth_rules,gve_slice))
$(eval $(call stage_rules,gve_slice,floorplan,gve_slice/floorplan,build/synth/gve_slice/netlist.v))
$(eval $(call stage_rules,gve_slice,power,gve_slice/power,build/gve_slice/floorplan.odb))
$(eval $(call stage_rules,gve_slice,global_place,gve_slice/place,build/gve_slice/power.odb))
$(eval $(call stage_rules,gve_slice,repair,gve_slice/place,build/gve_slice/global_place.odb))
$(eval $(call stage_rules,gve_slice,detail_place,gve_slice/place,build/gve_slice/repair.odb))
$(eval $(call stage_rules,gve_slice,stitch,gve_slice/scan,build/gve_slice/detail_place.odb))
$(eval $(call stage_rules,gve_slice,cts,gve_slice/clock,build/gve_slice/stitch.odb,flow/lib/clock.tcl flow/lib/trunks.tcl))
build/gve_slice/scan/chains.txt: build/gve_slice/cts.odb
	@test -f $@
$(eval $(call stage_rules,gve_slice,global_route,lib/route,build/gve_slice/cts.odb))
$(eval $(call stage_rules,gve_slice,detail_route,lib/detail_route,build/gve_slice/global_route.odb))
$(eval $(call stage_rules,gve_slice,route_repair,lib/route_repair,build/gve_slice/detail_route.odb))
# The timing ECO reads the repaired layout's wires from a SPEF extracted in a session of its own
$(eval $(call extract_rules,gve_slice))
$(eval $(call stage_rules,gve_slice,timing_eco,lib/timing_eco,build/gve_slice/route_repair.odb,build/gve_slice/route_repair.spef flow/lib/net_names.tcl))
build/gve_slice/stamps/timing_eco.stamp: build/gve_slice/route_repair.spef
# Hold buffers for the misses that flavour swaps leave, placed and routed on the routed slice
$(eval $(call stage_rules,gve_slice,hold_eco,lib/hold_eco,build/gve_slice/timing_eco.odb,flow/lib/net_names.tcl flow/lib/extract.tcl flow/lib/hold_route.tcl))
# A second hold ECO mends, on extracted wires, the hold misses that the first one's lifted port
# registers left (slice-route-08: -7.0 ps at FF on u_ctrl's tile and cfg registers)
$(eval $(call stage_rules,gve_slice,hold_eco2,lib/hold_eco,build/gve_slice/hold_eco.odb,flow/lib/net_names.tcl flow/lib/extract.tcl flow/lib/hold_route.tcl))
$(eval $(call stage_rules,gve_slice,final,lib/final,build/gve_slice/hold_eco2.odb,flow/lib/net_names.tcl))
$(eval $(call gds_rules,gve_slice,$(SLICE_CELL_LEFS),$(CELL_GDS)))
# The top is built on views of the routed slice, extracted from its final layout
$(foreach corner,$(CORNERS),$(eval $(call view_rules,gve_slice,final,$(corner))))

SLICE_ABSTRACT_LEF := build/gve_slice/abstract/gve_slice.lef
SLICE_ABSTRACT_LIBS := $(foreach corner,$(CORNERS),build/gve_slice/abstract/gve_slice_$(corner).lib)
$(SLICE_ABSTRACT_LEF): build/gve_slice/abstract/gve_slice_SS.lib
$(foreach corner,$(CORNERS),build/gve_slice/abstract/gve_slice_$(corner).latency): build/gve_slice/abstract/gve_slice_%.latency: \
    build/gve_slice/abstract/gve_slice_%.lib
	@test -f $@
$(foreach corner,$(CORNERS),build/gve_slice/abstract/gve_slice_$(corner).spef): build/gve_slice/abstract/gve_slice_%.spef: \
    build/gve_slice/abstract/gve_slice_%.lib
	@test -f $@

slice-place: build/gve_slice/detail_place.odb
	CHECKS="gve_slice=$<" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

slice-abstract: $(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIBS) $(SLICE_ABSTRACT_LIBS:.lib=.latency)

.PHONY: slice-final
slice-final: build/gve_slice/final.gds $(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIBS) $(SLICE_ABSTRACT_LIBS:.lib=.latency)

# Top level
-include flow/gve_top/rules.mk
-include eco/rules.mk
-include flow/gve_slice/eco.mk
-include flow/gve_top/revb.mk
-include flow/views.mk

synth: synth-gve_slice $(if $(wildcard rtl/gve_top.v),synth-gve_top)

# Floorplan and scan targets
FLOORPLAN_CHECKS ?= gve_slice=build/gve_slice/global_place.odb $(if $(wildcard build/gve_top/global_place.odb),gve_top=build/gve_top/global_place.odb)

check-floorplan: $(if $(findstring gve_slice=build/gve_slice/global_place.odb,$(FLOORPLAN_CHECKS)),build/gve_slice/global_place.odb)
	CHECKS="$(FLOORPLAN_CHECKS)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The deliberately bad floorplan must fail the check, once for each fault planted in it
BAD_FAULTS := 'FAIL orientation' 'FAIL pin side' 'FAIL scan' 'FAIL layers'
check-floorplan-bad: build/gve_slice/global_place.odb
	@mkdir -p build/flow/bad
	BAD_INPUT=$< BAD_OUTPUT=build/flow/bad/bad_floorplan.odb $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl
	@if CHECKS="gve_slice=build/flow/bad/bad_floorplan.odb" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > build/flow/bad/check.log 2>&1; then cat build/flow/bad/check.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@grep -E '^(FAIL|check_floorplan)' build/flow/bad/check.log
	@for fault in $(BAD_FAULTS); do grep -q "^$$fault" build/flow/bad/check.log || { echo "check-floorplan-bad: missed $$fault"; exit 1; }; done
	@echo "check-floorplan-bad: every planted fault reported"

# The stage checks must stop on spoiled inputs
check-flow-bad: build/gve_slice/power.odb
	@mkdir -p build/flow/bad
	BAD_INPUT=$< $(OPENROAD) -exit -no_init tests/cases/bad_stage_checks.tcl 2>&1 | tee build/flow/bad/stage_checks.log

# Continuous integration: the slice from synthesis through global placement, and the floorplan checks
ci-flow: build/gve_slice/global_place.odb check-floorplan check-floorplan-bad check-flow-bad

# Continuous-integration tests: bench and mutants at both levels, the flow through the slice's
# global placement with its checks, and early sign-off at both levels
.PHONY: test
test:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci_test.sh

# Layout pictures for the README and the run records, drawn from the placed databases
.PHONY: pictures
pictures: build/gve_slice/detail_place.odb build/gve_top/detail_place.odb
	@mkdir -p build/pictures runs/pictures
	PICTURE_DB=build/gve_slice/detail_place.odb PICTURE_BOXES=build/pictures/gve_slice.boxes \
	    $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py build/pictures/gve_slice.boxes runs/pictures/gve_slice_placed.png 420
	PICTURE_DB=build/gve_top/detail_place.odb PICTURE_BOXES=build/pictures/gve_top.boxes \
	    $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py build/pictures/gve_top.boxes runs/pictures/gve_top_placed.png 900

# Protocol models
model:
	$(MAKE) -C model/murphi

# Sign-off
# Builds both levels to GDS, runs signoff on the slice (beside the top's flow, which needs only the
# slice's views) and then on the top (whose levels check reads the slice's run), then the project's own
# scripts; revision B's slice ECO and its sign-off go beside the top's flow, and revision B's top
# sign-off comes last (flow/gve_top/revb.mk). Each step runs even when an earlier one failed, and the target fails if any did;
# build/signoff/summary.txt lists them. The slice's run takes SLICE_SIGNOFF_JOBS threads beside the
# top's flow; the top's run has the machine to itself.
SIGNOFF_JOBS ?= 8
SLICE_SIGNOFF_JOBS ?= 3
OWN_CHECKS := scan-sim xcheck flat-sta targets route-report clock-report scan-sim-revb xcheck-revb

.PHONY: signoff signoff-steps signoff-gve_slice signoff-gve_top own-checks
signoff:
	@rm -f build/signoff/summary.txt
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory -k -j 2 signoff-steps; status=$$?; cat build/signoff/summary.txt; \
	    if grep -q 'exit [^0]' build/signoff/summary.txt; then exit 1; fi; exit $$status

signoff-steps: own-checks signoff-gve_top_eco

# Each run's exit status goes to the summary and the recipe goes on, so the next step still runs
signoff-gve_slice: slice-final
	@signoff run signoff/gve_slice.toml -j $(SLICE_SIGNOFF_JOBS) --record > build/signoff/gve_slice.log 2>&1; \
	    echo "signoff gve_slice: exit $$? ($$(tail -n 1 build/signoff/gve_slice.log))" >> build/signoff/summary.txt

signoff-gve_top: top-final signoff-gve_slice
	@signoff run signoff/gve_top.toml -j $(SIGNOFF_JOBS) --record > build/signoff/gve_top.log 2>&1; \
	    echo "signoff gve_top: exit $$? ($$(tail -n 1 build/signoff/gve_top.log))" >> build/signoff/summary.txt

own-checks: signoff-gve_top signoff-gve_slice_eco
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -j 1 $$check > build/signoff/$$check.log 2>&1; \
	    echo "$$check: exit $$?" >> build/signoff/summary.txt; \
	done

# Targets beyond sign-off, and flat timing across the hierarchy
TARGETS_SLICE_DB ?= build/gve_slice/final.odb
TARGETS_TOP_DB ?= build/gve_top/final.odb
TARGETS_SLICE_REPORT ?= build/signoff/gve_slice/report.json
TARGETS_TOP_REPORT ?= build/signoff/gve_top/report.json
STA ?= sta
TARGET_CASES := tests/cases/targets
TARGET_REPORTS := --slice-report $(TARGET_CASES)/gve_slice.json --top-report $(TARGET_CASES)/gve_top.json
FLAT_BAD := build/checks/flat-bad

.PHONY: targets targets-bad flat-sta flat-sta-bad
targets:
	$(PYTHON) scripts/check_targets.py --slice-db $(TARGETS_SLICE_DB) --top-db $(TARGETS_TOP_DB) \
	    --slice-report $(TARGETS_SLICE_REPORT) --top-report $(TARGETS_TOP_REPORT)

# Each spoiled input must fail the target check with its own message
define target_case
	@echo "targets-bad: $(1)"
	@if $(PYTHON) scripts/check_targets.py --out build/checks/targets-bad $(2) > build/checks/targets-bad/$(1).log 2>&1; then \
	    cat build/checks/targets-bad/$(1).log; echo "targets-bad: $(1) passed the check"; exit 1; fi
	@grep -E '$(3)' build/checks/targets-bad/$(1).log || \
	    { cat build/checks/targets-bad/$(1).log; echo "targets-bad: $(1) failed without '$(3)'"; exit 1; }

endef

targets-bad:
	@mkdir -p build/checks/targets-bad
	@$(PYTHON) scripts/check_targets.py --out build/checks/targets-bad --figures $(TARGET_CASES)/good.figures $(TARGET_REPORTS) \
	    > build/checks/targets-bad/clean.log 2>&1 || { cat build/checks/targets-bad/clean.log; echo "targets-bad: the clean case fails"; exit 1; }
	$(call target_case,ir_over,--figures $(TARGET_CASES)/good.figures $(TARGET_REPORTS) --top-report $(TARGET_CASES)/gve_top_ir_over.json,^FAIL ir_drop VDD: 0.480% slice \+ 2.620% top = 3.100%)
	$(call target_case,no_vss,--figures $(TARGET_CASES)/good.figures $(TARGET_REPORTS) --top-report $(TARGET_CASES)/gve_top_no_vss.json,^FAIL ir_drop VSS: .*has no item drop/VSS)
	$(call target_case,unparsed,--figures $(TARGET_CASES)/unparsed.figures $(TARGET_REPORTS),^FAIL figures: .*line 17 not understood)
	$(call target_case,no_database,--slice-db build/checks/targets-bad/absent.odb --top-db $(TARGETS_TOP_DB) $(TARGET_REPORTS),^FAIL figures gve_slice: .*absent.odb is missing)
	@echo "targets-bad: every spoiled input failed with its message"

flat-sta:
	STA=$(STA) $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# A missing SPEF or sign-off SDC must stop the run before the first session, and a slice SPEF that
# holds only the clock net must fail on unannotated nets (this case needs the final netlists, the
# top's SPEF and its sign-off SDC)
flat-sta-bad:
	@mkdir -p $(FLAT_BAD)
	@echo "flat-sta-bad: missing slice SPEF"
	@if FLAT_OUT=$(FLAT_BAD) FLAT_GVE_SLICE_SPEF_DIR=$(FLAT_BAD)/absent STA=$(STA) $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl \
	    > $(FLAT_BAD)/missing_spef.log 2>&1; then cat $(FLAT_BAD)/missing_spef.log; echo "flat-sta-bad: ran without the slice's SPEF"; exit 1; fi
	@grep '^flat_sta: FAIL $(FLAT_BAD)/absent/SS.spef is missing' $(FLAT_BAD)/missing_spef.log || \
	    { cat $(FLAT_BAD)/missing_spef.log; echo "flat-sta-bad: no missing-file message"; exit 1; }
	@echo "flat-sta-bad: missing sign-off SDC of the top"
	@if FLAT_OUT=$(FLAT_BAD) FLAT_SESSIONS='{func SS}' FLAT_SDC_DIR=$(FLAT_BAD)/absent STA=$(STA) $(STA) -no_init -no_splash -exit \
	    scripts/flat_sta.tcl > $(FLAT_BAD)/missing_sdc.log 2>&1; then cat $(FLAT_BAD)/missing_sdc.log; echo "flat-sta-bad: ran without the top's SDC"; exit 1; fi
	@grep '^flat_sta: FAIL $(FLAT_BAD)/absent/func/SS/effective.sdc is missing' $(FLAT_BAD)/missing_sdc.log || \
	    { cat $(FLAT_BAD)/missing_sdc.log; echo "flat-sta-bad: no missing-file message"; exit 1; }
	@echo "flat-sta-bad: slice SPEF with the clock net alone"
	@if FLAT_OUT=$(FLAT_BAD) FLAT_SESSIONS='{func SS}' FLAT_GVE_SLICE_SPEF_DIR=tests/cases/flat_sta STA=$(STA) \
	    $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl > $(FLAT_BAD)/unannotated.log 2>&1; then \
	    cat $(FLAT_BAD)/unannotated.log; echo "flat-sta-bad: passed with the slice's nets unannotated"; exit 1; fi
	@grep -E '^flat_sta: FAIL func SS: [0-9]+ loaded nets have no parasitics' $(FLAT_BAD)/unannotated.log || \
	    { cat $(FLAT_BAD)/unannotated.log; echo "flat-sta-bad: no unannotated-net message"; exit 1; }
	@echo "flat-sta-bad: every spoiled input failed with its message"

# Four-state check of the top after reset, on the RTL and on a netlist pair
# xcheck-bad runs the RTL with one control flop left without reset and must fail on that port.
XCHECK_TOP_NETLIST ?= build/synth/gve_top/netlist.v
XCHECK_SLICE_NETLIST ?= build/synth/gve_slice/netlist.v
XCHECK_BAD := build/sims/xcheck/bad

.PHONY: xcheck xcheck-final xcheck-bad
xcheck: $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST)
	bash scripts/xcheck.sh rtl build/sims/xcheck/rtl
	bash scripts/xcheck.sh netlist build/sims/xcheck/netlist $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST)

xcheck-final: build/gve_top/final.v build/gve_slice/final.v
	bash scripts/xcheck.sh netlist build/sims/xcheck/final $^

xcheck-bad:
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)/rtl
	cp rtl/*.v $(XCHECK_BAD)/rtl/
	patch -s -d $(XCHECK_BAD) -p1 < tests/cases/xcheck_no_reset.patch
	@if bash scripts/xcheck.sh rtl $(XCHECK_BAD) $(XCHECK_BAD)/rtl > $(XCHECK_BAD)/run.log 2>&1; then \
	    cat $(XCHECK_BAD)/run.log; echo "xcheck-bad: the flop without reset passed"; exit 1; fi
	@grep '^xcheck: FAIL axi_bvalid = x' $(XCHECK_BAD)/run.log || \
	    { cat $(XCHECK_BAD)/run.log; echo "xcheck-bad: axi_bvalid not reported"; exit 1; }
	@echo "xcheck-bad: the flop without reset failed the check"

# Scan shift through every chain of the final netlists, with the order files the stitching wrote
# scan-sim-bad swaps two flops of one chain and skips a flop of another in a copy of the slice, and
# must fail on both chains.
SCAN_SLICE_NETLIST ?= build/gve_slice/final.v
SCAN_SLICE_CHAINS ?= build/gve_slice/scan/chains.txt
SCAN_TOP_NETLIST ?= build/gve_top/final.v
SCAN_TOP_CHAINS ?= build/gve_top/scan/chains.txt
SCAN_BAD := build/sims/scan/bad

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-bad
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	bash scripts/scan_sim.sh gve_slice build/sims/scan/gve_slice $^

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	bash scripts/scan_sim.sh gve_top build/sims/scan/gve_top $^

scan-sim-bad: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	@rm -rf $(SCAN_BAD)
	@mkdir -p $(SCAN_BAD)
	$(PYTHON) scripts/scan_spoil.py $^ $(SCAN_BAD)/netlist.v
	@if bash scripts/scan_sim.sh gve_slice $(SCAN_BAD) $(SCAN_BAD)/netlist.v $(SCAN_SLICE_CHAINS) > $(SCAN_BAD)/run.log 2>&1; then \
	    cat $(SCAN_BAD)/run.log; echo "scan-sim-bad: the spoiled slice passed"; exit 1; fi
	@grep -E '^scan_sim: chain 0: .* 0 mismatches, [1-9][0-9]* flop states wrong' $(SCAN_BAD)/run.log || \
	    { cat $(SCAN_BAD)/run.log; echo "scan-sim-bad: the swapped flops were not found"; exit 1; }
	@grep -E '^scan_sim: chain 1: .* [1-9][0-9]* mismatches' $(SCAN_BAD)/run.log || \
	    { cat $(SCAN_BAD)/run.log; echo "scan-sim-bad: the skipped flop was not found"; exit 1; }
	@echo "scan-sim-bad: both faults failed the shift"

# Routing report and clock tree report
# Both read whatever the flow has written and build nothing themselves.
REPORT_THREADS ?= 4
ROUTE_CASES := tests/cases/route_report
ROUTE_BAD := build/reports/route-bad
ROUTE_BAD_DB ?= build/gve_slice/detail_place.odb

.PHONY: route-report route-report-bad
# Placed cells by kind, for the README's size rows
.PHONY: sizes
sizes:
	@mkdir -p build/reports
	@for level in gve_slice gve_top; do \
	    LEVEL=$$level ODB=build/$$level/final.odb $(OPENROAD) -exit -no_init scripts/cell_kinds.tcl || exit 1; \
	done 2>&1 | tee build/reports/sizes.log

route-report:
	@mkdir -p build/reports
	$(OPENROAD) -exit -no_init scripts/route_report.tcl 2>&1 | tee build/reports/route_report.log

# Spoiled slice folders around the placed database: $(1) case, $(2) global-route log, $(3) congestion
# report or none, $(4) DRC report, none or empty
define route_tree
	@rm -rf $(ROUTE_BAD)/$(1)
	@mkdir -p $(ROUTE_BAD)/$(1)/gve_slice/reports $(ROUTE_BAD)/$(1)/gve_slice/logs
	@ln -s $(abspath $(ROUTE_BAD_DB)) $(ROUTE_BAD)/$(1)/gve_slice/global_route.odb
	@ln -s $(abspath $(ROUTE_BAD_DB)) $(ROUTE_BAD)/$(1)/gve_slice/detail_route.odb
	@cp $(ROUTE_CASES)/$(2) $(ROUTE_BAD)/$(1)/gve_slice/logs/global_route.log
	@$(if $(filter-out none,$(3)),cp $(ROUTE_CASES)/$(3) $(ROUTE_BAD)/$(1)/gve_slice/reports/congestion.rpt,true)
	@$(if $(filter empty,$(4)),: > $(ROUTE_BAD)/$(1)/gve_slice/reports/route_drc.rpt,$(if $(filter-out none,$(4)),cp $(ROUTE_CASES)/$(4) $(ROUTE_BAD)/$(1)/gve_slice/reports/route_drc.rpt,true))
endef

define route_run
ROUTE_ROOT=$(ROUTE_BAD)/$(1) ROUTE_LEVELS=gve_slice $(OPENROAD) -exit -no_init scripts/route_report.tcl > $(ROUTE_BAD)/$(1).log 2>&1
endef

# Each spoiled folder must fail the report with its own message
define route_case
	$(call route_tree,$(1),$(2),$(3),$(4))
	@echo "route-report-bad: $(1)"
	@if $(call route_run,$(1)); then cat $(ROUTE_BAD)/$(1).log; echo "route-report-bad: $(1) passed the report"; exit 1; fi
	@grep -E '$(5)' $(ROUTE_BAD)/$(1).log || { cat $(ROUTE_BAD)/$(1).log; echo "route-report-bad: $(1) failed without '$(5)'"; exit 1; }

endef

# An incremental route repair on a spoiled slice folder: $(1) case, $(2) global-route log, $(3)
# congestion report or none, $(4) route repair log
define route_repair_tree
	$(call route_tree,$(1),$(2),$(3),empty)
	@ln -s $(abspath $(ROUTE_BAD_DB)) $(ROUTE_BAD)/$(1)/gve_slice/route_repair.odb
	@cp $(ROUTE_CASES)/$(4) $(ROUTE_BAD)/$(1)/gve_slice/logs/route_repair.log
	@: > $(ROUTE_BAD)/$(1)/gve_slice/reports/route_repair_drc.rpt
endef

# Each spoiled route repair must fail the report with its own message
define route_repair_case
	$(call route_repair_tree,$(1),$(2),$(3),$(4))
	@echo "route-report-bad: $(1)"
	@if $(call route_run,$(1)); then cat $(ROUTE_BAD)/$(1).log; echo "route-report-bad: $(1) passed the report"; exit 1; fi
	@grep -E '$(5)' $(ROUTE_BAD)/$(1).log || { cat $(ROUTE_BAD)/$(1).log; echo "route-report-bad: $(1) failed without '$(5)'"; exit 1; }

endef

route-report-bad:
	@test -f $(ROUTE_BAD_DB) || { echo "route-report-bad: $(ROUTE_BAD_DB) is missing"; exit 1; }
	$(call route_tree,clean,global_route_clean.log,none,empty)
	@echo "route-report-bad: clean"
	@$(call route_run,clean) || { cat $(ROUTE_BAD)/clean.log; echo "route-report-bad: the clean case fails"; exit 1; }
	$(call route_case,channel,global_route_overflow.log,congestion_channel.rpt,empty,^route_report: FAIL gve_slice overflow in macro channels: 1 of 8 overflowing gcells)
	$(call route_case,macro_pin,global_route_clean.log,none,drc_macro_pin.rpt,^route_report: FAIL gve_slice DRC violations at macro pins: 1 of 2 violations)
	$(call route_case,unparsed,global_route_clean.log,none,drc_unparsed.rpt,^route_report: FAIL gve_slice DRC violations at macro pins: not measured$(comma) .*route_drc.rpt line 3 not understood)
	$(call route_case,missing,global_route_clean.log,none,none,^route_report: FAIL gve_slice DRC violations at macro pins: not measured$(comma) .*route_drc.rpt is missing)
	$(call route_case,stale,global_route_clean.log,congestion_channel.rpt,empty,^route_report: FAIL gve_slice overflow in macro channels: not measured$(comma) the report disagrees with the log)
	$(call route_repair_tree,incremental,global_route_clean.log,none,route_repair_incremental.log)
	@echo "route-report-bad: incremental"
	@$(call route_run,incremental) || { cat $(ROUTE_BAD)/incremental.log; echo "route-report-bad: the clean incremental case fails"; exit 1; }
	@grep -E '^route_report: PASS gve_slice overflow in macro channels: 0 of 0 overflowing gcells; incremental route of 1771 nets: no overflow' $(ROUTE_BAD)/incremental.log
	$(call route_repair_case,unfinished,global_route_clean.log,none,route_repair_unfinished.log,^route_report: FAIL gve_slice overflow in macro channels: not measured$(comma) .*route_repair.log has no line "route repair: incremental global route of N nets ended without overflow")
	$(call route_repair_case,congested,global_route_clean.log,none,route_repair_congested.log,^route_report: FAIL gve_slice overflow in macro channels: not measured$(comma) .*route_repair.log holds GRT-0232 at line 5)
	$(call route_repair_case,incremental_channel,global_route_overflow.log,congestion_channel.rpt,route_repair_incremental.log,^route_report: FAIL gve_slice overflow in macro channels: 1 of 8 overflowing gcells; incremental route of 1771 nets)
	@echo "route-report-bad: every spoiled input failed with its message"

# Clock tree report, from the routed databases or else the clock tree stage's
CLOCK_OUT ?= build/reports/clock
CLOCK_SLICE_DB ?= $(firstword $(wildcard build/gve_slice/final.odb build/gve_slice/detail_route.odb build/gve_slice/cts.odb))
CLOCK_TOP_DB ?= $(firstword $(wildcard build/gve_top/final.odb build/gve_top/detail_route.odb build/gve_top/cts.odb))
CLOCK_CASES := tests/cases/clock_report
CLOCK_BAD := build/reports/clock-bad

define clock_session
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_DB=$(3) CLOCK_OUT=$(CLOCK_OUT) NUM_THREADS=$(REPORT_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_OUT)/$(1)_$(2).log

endef

.PHONY: clock-report clock-report-bad
clock-report:
	@mkdir -p $(CLOCK_OUT)
	$(foreach corner,SS FF,$(call clock_session,gve_slice,$(corner),$(CLOCK_SLICE_DB)))
	$(foreach corner,SS FF,$(call clock_session,gve_top,$(corner),$(CLOCK_TOP_DB)))
	CLOCK_LEVEL=summary CLOCK_OUT=$(CLOCK_OUT) $(OPENROAD) -exit -no_init scripts/clock_report.tcl 2>&1 | tee $(CLOCK_OUT)/summary.log

# Each missing or spoiled input must stop the report with its own message
define clock_case
	@echo "clock-report-bad: $(1)"
	@if $(2) CLOCK_OUT=$(CLOCK_BAD)/$(1) $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(CLOCK_BAD)/$(1).log 2>&1; then \
	    cat $(CLOCK_BAD)/$(1).log; echo "clock-report-bad: $(1) passed the report"; exit 1; fi
	@grep -E '$(3)' $(CLOCK_BAD)/$(1).log || { cat $(CLOCK_BAD)/$(1).log; echo "clock-report-bad: $(1) failed without '$(3)'"; exit 1; }

endef

clock-report-bad:
	@mkdir -p $(CLOCK_BAD)
	@test -f build/gve_top/detail_place.odb || { echo "clock-report-bad: build/gve_top/detail_place.odb is missing"; exit 1; }
	$(call clock_case,no_database,CLOCK_LEVEL=gve_slice CLOCK_CORNER=SS CLOCK_DB=$(CLOCK_BAD)/absent.odb,^clock_report: FAIL gve_slice SS: $(CLOCK_BAD)/absent.odb is missing)
	$(call clock_case,no_sdc,CLOCK_LEVEL=gve_top CLOCK_CORNER=FF CLOCK_DB=build/gve_top/detail_place.odb CLOCK_SDC=$(CLOCK_BAD)/absent.sdc,^clock_report: FAIL gve_top FF: $(CLOCK_BAD)/absent.sdc is missing)
	$(call clock_case,unparsed,CLOCK_LEVEL=gve_top CLOCK_CORNER=SS CLOCK_DB=build/gve_top/detail_place.odb CLOCK_SLICE_REPORT=$(CLOCK_CASES)/gve_slice_SS_unparsed.rpt,^clock_report: FAIL gve_top SS: $(CLOCK_CASES)/gve_slice_SS_unparsed.rpt line 10 not understood)
	$(call clock_case,no_report,CLOCK_LEVEL=summary,^clock_report: FAIL $(CLOCK_BAD)/no_report/gve_slice_SS.rpt is missing)
	@echo "clock-report-bad: every missing or spoiled input failed with its message"
