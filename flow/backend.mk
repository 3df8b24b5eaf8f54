# Back-end stages of both levels: clock tree, routing, finishing and the
# partition's views from the routed database

.PHONY: link-final link-route link-cts top-final top-route top-cts \
  views-link-route views-link-final clean-link-backend

# Stage inputs
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl

define backend_inputs
$(1)/cts.inputs: $(1)/place.odb $(4) FORCE
	@flow/hash_inputs.sh $$@ $(1)/place.odb $(2) $(BACKEND_COMMON) \
	  flow/$(3).tcl flow/cts.tcl flow/scan.tcl $(4) "$$(TOOLS)"

$(1)/route.inputs: $(1)/cts.odb FORCE
	@flow/hash_inputs.sh $$@ $(1)/cts.odb $(2) $(BACKEND_COMMON) \
	  flow/$(3).tcl flow/route.tcl $(4) "$$(TOOLS)"

$(1)/eco.inputs: $(1)/route.odb FORCE
	@flow/hash_inputs.sh $$@ $(1)/route.odb $(2) $(BACKEND_COMMON) \
	  flow/$(3).tcl flow/eco.tcl flow/eco_common.tcl $(4) $(6) "$$(TOOLS)"

$(1)/finish.inputs: $(1)/eco.odb $(5) FORCE
	@flow/hash_inputs.sh $$@ $(1)/eco.odb $(BACKEND_COMMON) \
	  flow/$(3).tcl flow/finish.tcl $(4) $(5) "$$(TOOLS)"
endef

# Partition views, one session for each corner and view: from the
# global-route stage for the top's tree and routing, and from the routed
# database for sign-off and the top's GDS
LINK_VIEW_NAMES := slow typical fast test_slow test_typical test_fast
LINK_ROUTE_VIEWS := $(foreach view,$(LINK_VIEW_NAMES),$(LINK)/route_global/mlrx_link_$(view).lib) \
  $(LINK)/route_global/mlrx_link.lef
LINK_FINAL_VIEWS := $(foreach view,$(LINK_VIEW_NAMES),$(LINK)/final/mlrx_link_$(view).lib) \
  $(LINK)/final/mlrx_link.lef
TOP_BACKEND := flow/backend_top.tcl flow/cts_top.tcl
# The top's ECO also repairs hold by threshold-voltage swaps between the
# decision and apply steps, in the functional mode and then in the test
# modes. Its last step, the repair with new cells and an
# incremental route (flow/eco_hold_route.tcl), is left out of the flow:
# the detailed router reroutes the whole top whatever it changes, and on
# the routed probe top_probe_eco the step's slew repair placed buffers up
# to 57 um from their nets' pins, which took setup from -29.4 to -99.0 ps
# and left 192 pins over the slew limit (runs/top_closure.rst). With the
# slew repair off, on the seventh build's ECO database, the detailed
# reroute stalled at 1,194 violations after 14 passes. Set TOP_ECO_ROUTE to
# the script to run it.
TOP_ECO := flow/eco_hold.tcl
TOP_ECO_ROUTE ?=

$(eval $(call backend_inputs,$(LINK),$$(LINK_SDC),mlrx_link,,))
$(eval $(call backend_inputs,$(TOP),$$(TOP_SDC),mlrx_top,$(LINK_FINAL_VIEWS) $(TOP_BACKEND),\
  $(LINK)/final.gds,$(TOP_ECO) $(TOP_ECO_ROUTE)))

# Stages
# The tree session repairs the functional mode, and a second session
# repairs hold in the test modes on its tree. Global routing and its repair
# are saved apart from the detailed route, so that the detailed route can
# be run again alone.
define backend_stages
$(1)/cts.odb: $(1)/cts.inputs
	LEVEL=$(2) STEP=tree $$(OPENROAD) flow/cts.tcl 2>&1 | tee $(1)/cts_tree.log
	LEVEL=$(2) STEP=test $$(OPENROAD) flow/cts.tcl 2>&1 | tee $(1)/cts_test.log

$(1)/route_global.odb: $(1)/route.inputs
	LEVEL=$(2) STEP=global $$(OPENROAD) flow/route.tcl 2>&1 | tee $(1)/route.log

$(if $(5),,$(1)/route.odb: $(1)/route_global.odb
	LEVEL=$(2) STEP=detail $$(OPENROAD) flow/route.tcl 2>&1 | tee $(1)/route_detail.log)

$(1)/eco.odb: $(1)/eco.inputs
	LEVEL=$(2) STEP=swaps $$(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco.log
	$(if $(3),LEVEL=$(2) ECO_MODE=func $$(OPENROAD) $(3) 2>&1 | tee $(1)/eco_hold.log)
	$(if $(3),LEVEL=$(2) ECO_MODE=capture $$(OPENROAD) $(3) 2>&1 | tee $(1)/eco_hold_test.log)
	LEVEL=$(2) STEP=apply $$(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco_apply.log
	$(if $(4),LEVEL=$(2) $$(OPENROAD) $(4) 2>&1 | tee $(1)/eco_route.log)
	$(if $(4),mv $(1)/eco_route.odb $(1)/eco.odb)

$(1)/final.odb: $(1)/finish.inputs
	LEVEL=$(2) $$(OPENROAD) flow/finish.tcl 2>&1 | tee $(1)/finish.log

$(1)/final.gds $(1)/final.v: $(1)/final.odb
	@test -f $$@
endef

$(eval $(call backend_stages,$(LINK),mlrx_link))
$(eval $(call backend_stages,$(TOP),mlrx_top,$(TOP_ECO),$(TOP_ECO_ROUTE),twice))

# The top is routed twice (flow/route_hold.tcl): its first detailed route
# is extracted, and the hold misses' loss from the global routes to
# extraction becomes a margin on their registers' clock pins in a second
# hold repair on the same global routes, which the second detailed route
# then routes. The first route's files keep their own names.
$(TOP)/route_first.odb: $(TOP)/route_global.odb
	LEVEL=mlrx_top STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(TOP)/route_first_detail.log
	mv $(TOP)/route_drc.rpt $(TOP)/route_first_drc.rpt
	mv $(TOP)/route_drc.count $(TOP)/route_first_drc.count
	mv $(TOP)/route.odb $@

$(TOP)/route_hold.inputs: $(TOP)/route_first.odb FORCE
	@flow/hash_inputs.sh $@ $(TOP)/route_first.odb $(TOP)/route_global.odb $(TOP_SDC) \
	  $(BACKEND_COMMON) flow/mlrx_top.tcl flow/route_hold.tcl $(LINK_FINAL_VIEWS) $(TOP_BACKEND) "$(TOOLS)"

$(TOP)/route_global_hold.odb: $(TOP)/route_hold.inputs
	LEVEL=mlrx_top STEP=measure $(OPENROAD) flow/route_hold.tcl 2>&1 | tee $(TOP)/route_hold_measure.log
	LEVEL=mlrx_top STEP=repair $(OPENROAD) flow/route_hold.tcl 2>&1 | tee $(TOP)/route_hold.log

$(TOP)/route.odb: $(TOP)/route_global_hold.odb
	LEVEL=mlrx_top STEP=detail $(OPENROAD) flow/route_detail_top.tcl 2>&1 | tee $(TOP)/route_detail.log

link-cts: $(LINK)/cts.odb
link-route: $(LINK)/route.odb
link-final: $(LINK)/final.gds views-link-final
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.gds

define partition_views
$(LINK)/$(1)_views.inputs: $(LINK)/$(1).odb FORCE
	@flow/hash_inputs.sh $$@ $(LINK)/$(1).odb $$(LINK_SDC) $(BACKEND_COMMON) \
	  flow/mlrx_link.tcl flow/views.tcl "$$(TOOLS)"

$(LINK)/$(1)/mlrx_link_%.lib: $(LINK)/$(1)_views.inputs
	@mkdir -p $(LINK)/$(1)
	LEVEL=mlrx_link CORNER=$$(lastword $$(subst _, ,$$*)) VIEW=$$(if $$(findstring test_,$$*),test,func) \
	  VIEW_STAGE=$(1) $$(OPENROAD) flow/views.tcl 2>&1 | tee $(LINK)/$(1)/views_$$*.log

$(LINK)/$(1)/mlrx_link.lef: $(LINK)/$(1)/mlrx_link_slow.lib
endef

$(eval $(call partition_views,route_global))
$(eval $(call partition_views,final))

views-link-route: $(LINK_ROUTE_VIEWS)
views-link-final: $(LINK_FINAL_VIEWS)

clean-link-backend:
	rm -rf $(LINK)/cts* $(LINK)/route* $(LINK)/finish* $(LINK)/final*

# Layout picture of the routed partition, committed as
# doc/images/mlrx_link_route.png
.PHONY: picture-link
picture-link: $(LINK)/final.odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(LINK)/final.def doc/images/mlrx_link_route.png \
	  $(filter-out %fakeram_256x128.lef %fakeram7_256x32.lef $(LINK)/final/mlrx_link.lef,$(PICTURE_LEFS))

# Layout picture of the routed top, committed as
# doc/images/mlrx_top_route.png
.PHONY: picture-top
picture-top: $(TOP)/final.odb
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP)/final.def doc/images/mlrx_top_route.png $(PICTURE_LEFS)
