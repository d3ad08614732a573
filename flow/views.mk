# Hand-off views

VIEWS_THREADS ?= $(NUM_THREADS)
PIN_ORDER_FILE ?= doc/gve_slice_pins.txt
VIEWS_BAD := build/views/checks

.PHONY: views pin-order pin-order-update pin-order-bad

# One corner's timing session: $(1) level, $(2) database folder, $(3) output folder, $(4) slice views
# for a top, $(5) corner
# The session runs through the flow's stage driver, which sources flow/SCRIPT.tcl, so the script's
# path climbs out of flow/. The SS session also writes the LEF and the cell count for the GDS check.
define views_corner_rules
$(3)/stamps/view_$(5).stamp: FORCE $(if $(4),$(4)/gve_slice_$(5).lib)
	$$(call stamp,$(2)/final.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/lib/net_names.tcl scripts/view_corner.tcl \
	    scripts/view_constraints.tcl $$($(1)_SDC_FILES) $(if $(4),$(4)/gve_slice_$(5).lib),$(OPENROAD_VERSION))

$(3)/$(1)_$(5).lib: $(3)/stamps/view_$(5).stamp
	@mkdir -p $(3)/logs
	BLOCK=$(1) STAGE=view_$(5) SCRIPT=../scripts/view_corner INPUT=$(2)/final.odb OUTPUT= CORNER=$(5) \
	    TIMING_VIEW=1 TREE_BUILT=1 REPORT=$(3)/logs/view_$(5).rpt SDC=scripts/view_constraints.tcl \
	    VIEW_SDC=$$($(1)_SDC) VIEW_DIR=$(3) $(if $(4),GVE_SLICE_VIEWS=$(4)) NUM_THREADS=$(VIEWS_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) flow/lib/stage.tcl 2>&1 | tee $(3)/logs/view_$(5).log

$(3)/$(1)_$(5).spef $(3)/$(1)_$(5).latency: $(3)/$(1)_$(5).lib
	@test -f $$@

views: $(3)/$(1)_$(5).lib $(3)/$(1)_$(5).spef $(3)/$(1)_$(5).latency
endef

# Views of one layout: $(1) level, $(2) database folder, $(3) output folder, $(4) for a top, the slice
# views that its timing sessions read and whose database its GDS must hold
# The stamps hash the layout's final files, which are no prerequisites, so make views never rebuilds
# a layout and a missing file stops it. Build the layout first (make slice-final, make top-final).
define views_rules
$(3)/$(1).lef $(3)/check/masters.txt: $(3)/$(1)_SS.lib
	@test -f $$@

# Copy the netlist
$(3)/stamps/netlist.stamp: FORCE
	$$(call stamp,$(2)/final.v,)

$(3)/$(1).v: $(3)/stamps/netlist.stamp
	cp $(2)/final.v $$@.partial
	mv $$@.partial $$@

# Copy the GDS once it matches the database
$(3)/stamps/gds.stamp: FORCE $(3)/check/masters.txt $(if $(4),$(4)/check/masters.txt)
	$$(call stamp,$(2)/final.gds scripts/check_gds.py $(3)/check/masters.txt $(if $(4),$(4)/check/masters.txt),)

$(3)/$(1).gds: $(3)/stamps/gds.stamp
	@mkdir -p $(3)/logs
	cp $(2)/final.gds $$@.partial
	$(PYTHON) scripts/check_gds.py $$@.partial $(1) $(3)/check/masters.txt $(if $(4),gve_slice $(4)/check/masters.txt) \
	    2>&1 | tee $(3)/logs/check_gds.log || { rm -f $$@.partial; exit 1; }
	mv $$@.partial $$@

# Write the sign-off modes' SDC
$(3)/stamps/modes.stamp: FORCE
	$$(call stamp,scripts/mode_sdc.py $(wildcard signoff/*.toml) $(wildcard constraints/*.sdc),)

$(3)/logs/mode_sdc.log: $(3)/stamps/modes.stamp
	@mkdir -p $(3)/logs
	$(PYTHON) scripts/mode_sdc.py $(2) $(3) $(1) 2>&1 | tee $$@.partial
	mv $$@.partial $$@

views: $(3)/$(1).v $(3)/$(1).gds $(3)/$(1).lef $(3)/logs/mode_sdc.log
$(if $(filter gve_slice,$(1)),$(call views_pin_rules,$(2),$(3)))
endef

# Pin order of a slice layout, checked against the committed file: $(1) database folder, $(2) output folder
define views_pin_rules
$(2)/stamps/pins.stamp: FORCE
	$$(call stamp,$(1)/final.odb scripts/pin_order.tcl,$(OPENROAD_VERSION))

$(2)/gve_slice_pins.txt: $(2)/stamps/pins.stamp
	@mkdir -p $(2)/logs
	PIN_DB=$(1)/final.odb PIN_OUT=$$@.partial $(OPENROAD) -exit -no_init scripts/pin_order.tcl 2>&1 | tee $(2)/logs/pin_order.log
	mv $$@.partial $$@

$(2)/stamps/committed_pins.stamp: FORCE
	$$(call stamp,$$(PIN_ORDER_FILE),)

$(2)/check/pins.match: $(2)/gve_slice_pins.txt $(2)/stamps/committed_pins.stamp
	@mkdir -p $(2)/check
	@$$(call pin_compare,$(2)/gve_slice_pins.txt,$$(PIN_ORDER_FILE))
	@touch $$@

views: $(2)/check/pins.match
endef

# Compare a written pin order with the committed one
pin_compare = if cmp -s $(1) $(2); then echo "pin-order: PASS $(2) matches $(1)"; else \
    diff $(2) $(1) | head -n 20; \
    echo "pin-order: FAIL $(2) differs from $(1), which make pin-order-update copies over it"; false; fi

define level_views
$(eval $(call views_rules,$(1),$(2),$(3),$(4)))
$(foreach corner,$(CORNERS),$(eval $(call views_corner_rules,$(1),$(2),$(3),$(4),$(corner))))
endef

# Revision A
$(eval $(call level_views,gve_slice,build/gve_slice,build/views/gve_slice))
$(eval $(call level_views,gve_top,build/gve_top,build/views/gve_top,build/views/gve_slice))

# Revision B: the slice's ECO layout and the top's layout with it (flow/gve_top/revb.mk)
$(eval $(call level_views,gve_slice,build/gve_slice_revb,build/views/gve_slice_revb))
$(eval $(call level_views,gve_top,build/gve_top_revb,build/views/gve_top_revb,build/views/gve_slice_revb))

# The team's pin order
pin-order: build/views/gve_slice/check/pins.match

pin-order-update: build/views/gve_slice/gve_slice_pins.txt
	cp $< $(PIN_ORDER_FILE)

# Two neighbouring channel pins swapped in a copy of the committed file must fail the comparison
pin-order-bad: build/views/gve_slice/gve_slice_pins.txt
	@mkdir -p $(VIEWS_BAD)
	sed -e 's/ pc0_rdata\[0\] / swapped_pin /' -e 's/ pc0_rdata\[1\] / pc0_rdata[0] /' -e 's/ swapped_pin / pc0_rdata[1] /' \
	    $(PIN_ORDER_FILE) > $(VIEWS_BAD)/pins_swapped.txt
	@if cmp -s $(PIN_ORDER_FILE) $(VIEWS_BAD)/pins_swapped.txt; then echo "pin-order-bad: the copy was not altered"; exit 1; fi
	@if ($(call pin_compare,$<,$(VIEWS_BAD)/pins_swapped.txt)) > $(VIEWS_BAD)/pins_swapped.log 2>&1; then \
	    cat $(VIEWS_BAD)/pins_swapped.log; echo "pin-order-bad: the swapped pins passed"; exit 1; fi
	@cat $(VIEWS_BAD)/pins_swapped.log
	@grep -q '^pin-order: FAIL' $(VIEWS_BAD)/pins_swapped.log || { echo "pin-order-bad: no FAIL line"; exit 1; }
	@echo "pin-order-bad: the swapped pins failed the comparison"
