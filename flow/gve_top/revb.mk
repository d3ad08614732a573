# gve_top revision B
#
# Revision B changes only the slice's inside (the specification's section on revision B), so the top's
# layout stays revision A's: its database, DEF and netlist are copied, and its GDS is streamed again
# with revision B's slice GDS. The copy holds the slice abstract of revision A, so revision B's abstract
# must be the same file, or the top would need a layout of its own.

TOP_REVB := build/gve_top_revb
TOP_REVB_LEFS := $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(ECO_SLICE_LEF)

.PHONY: top-revb-final

$(TOP_REVB)/abstract.match: $(SLICE_ABSTRACT_LEF) $(ECO_SLICE_LEF)
	@mkdir -p $(@D)
	@if cmp -s $(SLICE_ABSTRACT_LEF) $(ECO_SLICE_LEF); then \
	    echo "top-revb: revision B's slice abstract equals revision A's"; \
	else \
	    diff $(SLICE_ABSTRACT_LEF) $(ECO_SLICE_LEF) | head -n 20; \
	    echo "top-revb: FAIL revision B's slice abstract differs from revision A's, which the top's layout holds"; \
	    false; \
	fi
	@touch $@

$(TOP_REVB)/final.odb: build/gve_top/final.odb $(TOP_REVB)/abstract.match
	@mkdir -p $(@D)
	cp build/gve_top/final.def $(TOP_REVB)/final.def
	cp build/gve_top/final.v $(TOP_REVB)/final.v
	cp $< $@.partial
	mv $@.partial $@

$(TOP_REVB)/final.def $(TOP_REVB)/final.v: $(TOP_REVB)/final.odb
	@test -f $@

$(TOP_REVB)/final.gds: $(TOP_REVB)/final.odb $(ECO_SLICE)/final.gds scripts/stream_gds.py
	@mkdir -p $(TOP_REVB)/logs
	$(PYTHON) scripts/stream_gds.py $(TOP_REVB)/final.def $(TOP_REVB)/final.partial.gds gve_top \
	    $(subst $(space),$(comma),$(strip $(TOP_REVB_LEFS))) $(subst $(space),$(comma),$(strip $(CELL_GDS) $(ECO_SLICE)/final.gds)) \
	    2>&1 | tee $(TOP_REVB)/logs/gds.log
	mv $(TOP_REVB)/final.partial.gds $@

top-revb-final: $(TOP_REVB)/final.gds

# Sign-off of revision B
# The slice's run goes beside the top's flow. The top's reads the slice's revision B run (levels) and
# comes last, after the own checks, since the top's sign-off runs alone.
.PHONY: signoff-gve_slice_eco signoff-gve_top_eco
signoff-gve_slice_eco: slice-revb
	@mkdir -p build/signoff
	@signoff run signoff/gve_slice_eco.toml -j $(SLICE_SIGNOFF_JOBS) --record > build/signoff/gve_slice_eco.log 2>&1; \
	    echo "signoff gve_slice_eco: exit $$? ($$(tail -n 1 build/signoff/gve_slice_eco.log))" >> build/signoff/summary.txt

signoff-gve_top_eco: top-revb-final signoff-gve_slice_eco signoff-gve_top own-checks
	@mkdir -p build/signoff
	@signoff run signoff/gve_top_eco.toml -j $(SIGNOFF_JOBS) --record > build/signoff/gve_top_eco.log 2>&1; \
	    echo "signoff gve_top_eco: exit $$? ($$(tail -n 1 build/signoff/gve_top_eco.log))" >> build/signoff/summary.txt

# Own checks on revision B
# Scan shift through every chain of revision B's slice (chain 0 holds the three new flops) and of the top
# around it, and the four-state check on the patched RTL and on revision B's final netlists.
.PHONY: scan-sim-revb xcheck-revb
# The top's order names each slice chain with its length, which revision B's ECO grows, so revision B's
# top takes revision A's order with the slice chains' new lengths.
$(TOP_REVB)/scan/chains.txt: build/gve_top/scan/chains.txt $(ECO_SLICE_CHAINS_REVB) scripts/revb_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/revb_chains.py build/gve_top/scan/chains.txt $(ECO_SLICE_CHAINS_REVB) $@.partial
	mv $@.partial $@

scan-sim-revb: $(ECO_SLICE)/final.v $(ECO_SLICE_CHAINS_REVB) $(TOP_REVB)/final.v $(TOP_REVB)/scan/chains.txt
	bash scripts/scan_sim.sh gve_slice build/sims/scan/gve_slice_revb $(ECO_SLICE)/final.v $(ECO_SLICE_CHAINS_REVB)
	bash scripts/scan_sim.sh gve_top build/sims/scan/gve_top_revb $(TOP_REVB)/final.v $(TOP_REVB)/scan/chains.txt \
	    $(ECO_SLICE)/final.v $(ECO_SLICE_CHAINS_REVB)

xcheck-revb: $(ECO_SLICE)/patched $(ECO_SLICE)/final.v $(TOP_REVB)/final.v
	bash scripts/xcheck.sh rtl build/sims/xcheck/rtl_revb $(ECO_SLICE_SRC)/rtl
	bash scripts/xcheck.sh netlist build/sims/xcheck/final_revb $(TOP_REVB)/final.v $(ECO_SLICE)/final.v
