# gve_slice revision B

# Revision B files
# Revision B runs under the block name gve_slice_revb, so that its files stay apart from revision A's.
ECO_SLICE := build/gve_slice_revb
ECO_SLICE_SRC := $(ECO_SLICE)/src
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_SLICE_SRC)/rtl/%,$(gve_slice_RTL))
ECO_SLICE_NETLIST := $(ECO_SLICE)/synth/netlist.v
ECO_SLICE_CHAINS := build/gve_slice/scan/chains.txt
ECO_SLICE_CHAINS_REVB := $(ECO_SLICE)/scan/chains.txt
ECO_SLICE_LEF := $(ECO_SLICE)/abstract/gve_slice.lef
ECO_SLICE_LIBS := $(foreach corner,$(CORNERS),$(ECO_SLICE)/abstract/gve_slice_$(corner).lib)

.PHONY: slice-revb slice-revb-final eco-equiv

# Patched sources
$(ECO_SLICE)/stamps/src.stamp: FORCE
	$(call stamp,eco/revb.patch eco/rules.mk $(sort $(wildcard rtl/*.v rtl/models/*.v tb/* model/*.sv)),)

$(ECO_SLICE)/patched: $(ECO_SLICE)/stamps/src.stamp
	$(MAKE) --no-print-directory -f eco/rules.mk ECO_DIR=$(ECO_SLICE) eco-rtl
	@touch $@

# Design descriptions for sign-off
# Both levels' sign-off of revision B read the patched sources and run the bench in revision B mode.
$(ECO_SLICE)/design.json: designs/gve_slice.json scripts/eco_design.py $(ECO_SLICE)/patched
	$(PYTHON) scripts/eco_design.py $< $@ $(ECO_SLICE_SRC) $(ECO_BENCH_RUNS)

$(ECO_SLICE)/top_design.json: designs/gve_top.json scripts/eco_design.py $(ECO_SLICE)/patched
	$(PYTHON) scripts/eco_design.py $< $@ $(ECO_SLICE_SRC) $(ECO_BENCH_RUNS)

# Synthesis of the patched RTL, with revision A's settings
$(ECO_SLICE)/stamps/synth.stamp: $(ECO_SLICE)/patched FORCE
	$(call stamp,$(ECO_SLICE_RTL) flow/synth/synth.tcl flow/synth/cell_report.py flow/lib/setup.tcl flow/gve_slice/setup.tcl,$(YOSYS_VERSION))

$(ECO_SLICE_NETLIST): $(ECO_SLICE)/stamps/synth.stamp
	@echo "synth: gve_slice revision B"
	@mkdir -p $(@D)
	BLOCK=gve_slice SYNTH_DIR=$(@D) RTL_FILES="$(ECO_SLICE_RTL)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth/synth.tcl
	$(PYTHON) flow/synth/cell_report.py $(@D)/stat.json gve_slice | tee $(@D)/cells.rpt

# ECO stage on revision A's final database
# At 3 threads, beside the top's flow in make signoff; the count is part of each stage's stamp.
gve_slice_revb_THREADS ?= 3
gve_slice_revb_SDC := $(gve_slice_SDC)
gve_slice_revb_SDC_FILES := $(gve_slice_SDC_FILES)
gve_slice_revb_eco_CORNERS := SS FF
gve_slice_revb_eco_TREE := 1
gve_slice_revb_final_CORNERS := SS FF
gve_slice_revb_final_TREE := 1
ECO_STAGE_FILES := $(ECO_SLICE_NETLIST) $(ECO_SLICE_CHAINS) flow/gve_slice/setup.tcl flow/gve_slice/eco_finish.tcl flow/lib/eco_patch.tcl \
    flow/lib/clock.tcl flow/lib/extract.tcl flow/lib/net_names.tcl flow/lib/hold_route.tcl
$(eval $(call stage_rules,gve_slice_revb,eco,gve_slice/eco,build/gve_slice/final.odb,$(ECO_STAGE_FILES)))
$(ECO_SLICE)/stamps/eco.stamp: $(ECO_SLICE_NETLIST) $(ECO_SLICE_CHAINS)
$(ECO_SLICE)/eco.odb: export ECO_NETLIST := $(ECO_SLICE_NETLIST)
$(ECO_SLICE)/eco.odb: export ECO_CHAINS := $(ECO_SLICE_CHAINS)
$(ECO_SLICE)/eco.odb: export ECO_CHAINS_OUT := $(ECO_SLICE_CHAINS_REVB)
$(ECO_SLICE_CHAINS_REVB) $(ECO_SLICE)/eco/renamed.txt: $(ECO_SLICE)/eco.odb
	@test -f $@

# Final stage, GDS and views
# The database keeps the block name gve_slice, which is the GDS's top cell.
$(eval $(call stage_rules,gve_slice_revb,final,lib/final,$(ECO_SLICE)/eco.odb,flow/lib/net_names.tcl))
$(ECO_SLICE)/final.v $(ECO_SLICE)/final.def: $(ECO_SLICE)/final.odb
	@test -f $@

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py $(ECO_SLICE)/final.def $(ECO_SLICE)/final.partial.gds gve_slice \
	    $(subst $(space),$(comma),$(strip $(SLICE_CELL_LEFS))) $(subst $(space),$(comma),$(strip $(CELL_GDS))) \
	    2>&1 | tee $(ECO_SLICE)/logs/gds.log
	mv $(ECO_SLICE)/final.partial.gds $@

# Name the views after the slice module
# The view stage names its cell after the block it runs as, and the top instantiates gve_slice.
$(foreach corner,$(CORNERS),$(eval $(call view_rules,gve_slice_revb,final,$(corner))))
$(ECO_SLICE)/abstract/gve_slice_revb.lef: $(ECO_SLICE)/abstract/gve_slice_revb_SS.lib
	@test -f $@

define eco_view_rules
$(ECO_SLICE)/abstract/gve_slice_$(1).lib: $(ECO_SLICE)/abstract/gve_slice_revb_$(1).lib
	sed 's/gve_slice_revb/gve_slice/g' $$< > $$@

$(ECO_SLICE)/abstract/gve_slice_$(1).latency: $(ECO_SLICE)/abstract/gve_slice_revb_$(1).lib
	cp $(ECO_SLICE)/abstract/gve_slice_revb_$(1).latency $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rules,$(corner))))

$(ECO_SLICE_LEF): $(ECO_SLICE)/abstract/gve_slice_revb.lef
	sed 's/gve_slice_revb/gve_slice/g' $< > $@

slice-revb-final: $(ECO_SLICE)/design.json $(ECO_SLICE)/top_design.json $(ECO_SLICE)/final.gds $(ECO_SLICE_LEF) $(ECO_SLICE_LIBS) $(ECO_SLICE_LIBS:.lib=.latency)

# Equivalence of the ECO's netlist with the synthesized patched RTL
eco-equiv: $(ECO_SLICE)/final.v $(ECO_SLICE_NETLIST) $(ECO_SLICE)/eco/renamed.txt
	@mkdir -p $(ECO_SLICE)/equiv
	EQUIV_GOLD=$(ECO_SLICE_NETLIST) EQUIV_GATE=$(ECO_SLICE)/final.v EQUIV_RENAMED=$(ECO_SLICE)/eco/renamed.txt \
	    EQUIV_OUT=$(ECO_SLICE)/equiv $(YOSYS) -q -l $(ECO_SLICE)/equiv/yosys.log -c scripts/eco_equiv.tcl

slice-revb: slice-revb-final eco-equiv
