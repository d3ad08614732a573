# gve_top rules, included by the project Makefile

# The slice's RTL and its macro models are read only to elaborate it; synthesis keeps it a black box.
gve_top_RTL := rtl/gve_top.v rtl/gve_clkrst.v rtl/gve_axil.v rtl/gve_ctrl.v rtl/gve_vecbuf.v rtl/gve_split.v \
    rtl/gve_tree.v rtl/gve_resbuf.v rtl/gve_sram_256x128.v rtl/gve_reset_sync.v $(gve_slice_RTL) \
    rtl/models/fakeregfile_64x64.v rtl/models/fakeram7_64x256.v
gve_top_SDC := constraints/gve_top.sdc
gve_top_SDC_FILES := constraints/gve_top.sdc /opt/signoff/sdc.tcl

# Slice views
# The top is placed against the slice's abstract. GVE_SLICE_VIEWS may point at another folder with the
# same file names, such as a stand-in made before the slice flow has run.
GVE_SLICE_VIEWS ?= build/gve_slice/abstract
export GVE_SLICE_VIEWS
gve_top_VIEWS := $(GVE_SLICE_VIEWS)/gve_slice.lef $(foreach corner,$(CORNERS),$(GVE_SLICE_VIEWS)/gve_slice_$(corner).lib) \
    $(foreach corner,SS FF,$(GVE_SLICE_VIEWS)/gve_slice_$(corner).latency)

# The top's flow is on the critical path of make signoff, beside only the slice's sign-off. Its layouts
# from top-route-17 on are made at 10 threads, which leaves room for the slice's runs beside it.
gve_top_THREADS ?= 10

$(eval $(call synth_rules,gve_top))

# Drop the slice's parameters from the netlist
# Yosys writes the black box with its default parameter values, which OpenROAD's Verilog reader refuses.
build/gve_top/netlist.v: build/synth/gve_top/netlist.v
	@mkdir -p $(@D)
	perl -0pe 's/\bgve_slice\s*#\((?:[^()]|\([^()]*\))*\)/gve_slice/g' $< > $@

$(eval $(call stage_rules,gve_top,floorplan,gve_top/floorplan,build/gve_top/netlist.v,$(gve_top_VIEWS)))
$(eval $(call stage_rules,gve_top,power,gve_top/power,build/gve_top/floorplan.odb,$(gve_top_VIEWS) flow/gve_top/bumps.tcl $(wildcard flow/gve_top/power_sources.toml)))
$(eval $(call stage_rules,gve_top,global_place,gve_top/place,build/gve_top/power.odb,$(gve_top_VIEWS) flow/gve_top/func_setup.tcl))
$(eval $(call stage_rules,gve_top,repair,gve_top/place,build/gve_top/global_place.odb,$(gve_top_VIEWS) flow/gve_top/func_setup.tcl))
$(eval $(call stage_rules,gve_top,detail_place,gve_top/place,build/gve_top/repair.odb,$(gve_top_VIEWS) flow/gve_top/func_setup.tcl))

$(foreach stage,$(TREE_STAGES),$(eval gve_top_$(stage)_CORNERS := SS FF))
# The stages on extracted wires read the SDC after the SPEF, so that the port budgets' reference register
# is the one sign-off chooses: chosen before, on top-route-13 it stood 13.3 ps early at SS, and route
# repair put three hold buffers on vu_res_ready's fan-out for hold misses that sign-off does not see.
# The global route reads it after the placement estimates.
$(foreach stage,global_route route_repair timing_eco hold_eco,$(eval gve_top_$(stage)_SDC_AFTER := 1))
$(foreach stage,$(filter-out cts,$(TREE_STAGES)),$(eval gve_top_$(stage)_TREE := 1))
$(eval $(call stage_rules,gve_top,stitch,gve_top/scan,build/gve_top/detail_place.odb,$(gve_top_VIEWS) build/gve_slice/scan/chains.txt))
$(eval $(call stage_rules,gve_top,cts,gve_top/clock,build/gve_top/stitch.odb,$(gve_top_VIEWS) flow/lib/clock.tcl flow/lib/trunks.tcl flow/gve_top/trunk_balance.tcl flow/gve_top/func_setup.tcl))
$(eval $(call stage_rules,gve_top,global_route,gve_top/route,build/gve_top/cts.odb,$(gve_top_VIEWS) flow/lib/route.tcl flow/lib/trunks.tcl flow/gve_top/trunk_balance.tcl flow/gve_top/func_setup.tcl flow/gve_top/route_layers.tcl))
$(eval $(call stage_rules,gve_top,detail_route,lib/detail_route,build/gve_top/global_route.odb,$(gve_top_VIEWS)))
$(eval $(call stage_rules,gve_top,route_repair,gve_top/route_repair,build/gve_top/detail_route.odb,$(gve_top_VIEWS) flow/lib/net_names.tcl flow/gve_top/route_session.tcl flow/gve_top/func_setup.tcl flow/gve_top/route_layers.tcl flow/lib/trunks.tcl flow/gve_top/trunk_balance.tcl))
# The slice's timing ECO on the repaired top: flavour changes only, judged on a SPEF of its own
$(eval $(call extract_rules,gve_top))
$(eval $(call stage_rules,gve_top,timing_eco,lib/timing_eco,build/gve_top/route_repair.odb,$(gve_top_VIEWS) build/gve_top/route_repair.spef flow/lib/net_names.tcl))
build/gve_top/stamps/timing_eco.stamp: build/gve_top/route_repair.spef
# Hold buffers for the misses that flavour swaps leave, as on the slice
$(eval $(call stage_rules,gve_top,hold_eco,gve_top/hold_eco,build/gve_top/timing_eco.odb,$(gve_top_VIEWS) flow/lib/hold_eco.tcl flow/lib/net_names.tcl flow/lib/extract.tcl flow/lib/hold_route.tcl))
# Flavour swaps and hold buffers for the paths across the slices' edges, judged on flat timing with the
# slices' final netlists and wires, which the views do not give in full (flow/gve_top/flat_eco.tcl)
gve_top_flat_eco_CORNERS := SS FF
gve_top_flat_eco_TREE := 1
gve_top_flat_eco_SDC_AFTER := 1
STAGE_REPORTS_flat_eco := flat_eco_drc.rpt congestion_flat_eco.rpt
gve_top_FLAT_INPUTS := build/gve_slice/final.v $(foreach corner,SS FF,$(GVE_SLICE_VIEWS)/gve_slice_$(corner).spef) \
    flow/lib/flat_timing.tcl flow/gve_top/flat_eco_sta.tcl
$(eval $(call stage_rules,gve_top,flat_eco,gve_top/flat_eco,build/gve_top/hold_eco.odb,$(gve_top_VIEWS) $(gve_top_FLAT_INPUTS) flow/gve_top/hold_eco.tcl flow/lib/hold_eco.tcl flow/lib/net_names.tcl flow/lib/extract.tcl flow/lib/hold_route.tcl))
$(eval $(call stage_rules,gve_top,final,lib/final,build/gve_top/flat_eco.odb,$(gve_top_VIEWS) flow/lib/net_names.tcl))
TOP_LEFS := $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(GVE_SLICE_VIEWS)/gve_slice.lef
$(eval $(call gds_rules,gve_top,$(TOP_LEFS),$(CELL_GDS) build/gve_slice/final.gds))
build/gve_top/final.gds: build/gve_slice/final.gds

# Build the slice views before any stage hashes them
$(foreach stage,floorplan power global_place repair detail_place stitch cts global_route detail_route route_repair timing_eco hold_eco flat_eco final,build/gve_top/stamps/$(stage).stamp): $(gve_top_VIEWS)
build/gve_top/stamps/stitch.stamp: build/gve_slice/scan/chains.txt
build/gve_top/scan/chains.txt: build/gve_top/stitch.odb
	@test -f $@

.PHONY: top-place top-sources top-final
top-final: build/gve_top/final.gds

.PHONY: top-place top-sources
top-place: build/gve_top/detail_place.odb
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECKS="gve_top=build/gve_top/detail_place.odb"

# Bump feed points for sign-off
# Writes the committed list from the power grid of the floorplan; the power stage then stops whenever
# the list and its own grid disagree.
top-sources: build/gve_top/floorplan.odb
	@mkdir -p build/gve_top/logs
	BLOCK=gve_top STAGE=sources SCRIPT=gve_top/power INPUT=build/gve_top/floorplan.odb OUTPUT= \
	    REPORT=build/gve_top/reports/sources.rpt SDC=$(gve_top_SDC) BUMP_SOURCES=flow/gve_top/power_sources.toml \
	    $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/lib/stage.tcl 2>&1 | tee build/gve_top/logs/sources.log
