OPENROAD ?= openroad -exit -no_init -no_splash
YOSYS ?= yosys -q

FLOW_BLOCKS := tpa_bank jadraque_tpa
FLOW_CORNERS := ss tt ff
FLOW_COMMON := $(wildcard flow/common/*.tcl)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RTL_FILES := $(wildcard rtl/*.v)

tpa_bank_SDC ?= constraints/tpa_bank.func.sdc
jadraque_tpa_SDC ?= constraints/jadraque_tpa.func.sdc

BANK_VIEWS := build/tpa_bank/views/tpa_bank.lef $(foreach corner,$(FLOW_CORNERS),build/tpa_bank/views/tpa_bank_$(corner).lib)
BANK_EARLY_VIEWS := $(subst /views/,/early_views/,$(BANK_VIEWS))
tpa_bank_VIEWS :=
# the top's stages also read the partition's budgets from its SDC, and the mean register clock
# inside it, which its timing views write beside each Liberty file
BANK_CLOCKS := $(foreach corner,$(FLOW_CORNERS),build/tpa_bank/views/tpa_bank_$(corner)_clock.tcl)
jadraque_tpa_VIEWS := $(BANK_VIEWS) $(BANK_CLOCKS) $(tpa_bank_SDC)
tpa_bank_GDS :=
jadraque_tpa_GDS := build/tpa_bank/6_final.gds build/tpa_bank/views/tpa_bank.lef

# routed databases, after the ECO stage
tpa_bank_ROUTED := 5_2_eco
jadraque_tpa_ROUTED := 5_2_eco

# content stamps
# a stage depends on a stamp that lists the checksums of its inputs. The stamp is rewritten
# only when one of them changes, so a new date alone (a checkout, a touch, a rebuilt file with
# the same content) runs nothing again.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

define block_rules
$(1)_INPUTS := $$(FLOW_COMMON) flow/$(1)/setup.tcl $$($(1)_SDC) $$($(1)_VIEWS) $$(wildcard flow/$(1)/wire_rc.tcl)
$(1)_RUN := BLOCK=$(1) FLOW_SDC=$$($(1)_SDC) FLOW_ROUTED=$$($(1)_ROUTED)

build/$(1)/stamps/synth: $$(RTL_FILES) flow/common/platform.tcl flow/$(1)/setup.tcl flow/stages/synth.tcl FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	$$($(1)_RUN) $$(YOSYS) -l build/$(1)/logs/1_synth.log -c flow/stages/synth.tcl

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $$($(1)_INPUTS) flow/$(1)/floorplan.tcl flow/stages/floorplan.tcl FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/stages/floorplan.tcl

build/$(1)/stamps/global_place: build/$(1)/2_floorplan.odb $$($(1)_INPUTS) flow/stages/place.tcl FORCE
	$$(stamp)
build/$(1)/3_1_global_place.odb: build/$(1)/stamps/global_place
	$$($(1)_RUN) FLOW_STEP=global $$(OPENROAD) -log build/$(1)/logs/3_1_global_place.log flow/stages/place.tcl

build/$(1)/stamps/place: build/$(1)/3_1_global_place.odb $$($(1)_INPUTS) flow/stages/place.tcl FORCE
	$$(stamp)
build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$($(1)_RUN) FLOW_STEP=detail $$(OPENROAD) -log build/$(1)/logs/3_place.log flow/stages/place.tcl

build/$(1)/stamps/cts: build/$(1)/3_place.odb $$($(1)_INPUTS) flow/$(1)/clock.tcl flow/stages/cts.tcl FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/4_cts.log flow/stages/cts.tcl

build/$(1)/stamps/global_route: build/$(1)/4_cts.odb $$($(1)_INPUTS) flow/stages/route.tcl FORCE
	$$(stamp)
build/$(1)/5_1_global_route.odb: build/$(1)/stamps/global_route
	$$($(1)_RUN) FLOW_STEP=global $$(OPENROAD) -log build/$(1)/logs/5_1_global_route.log flow/stages/route.tcl

build/$(1)/stamps/route: build/$(1)/5_1_global_route.odb $$($(1)_INPUTS) flow/stages/route.tcl FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/stamps/route
	$$($(1)_RUN) FLOW_STEP=detail $$(OPENROAD) -log build/$(1)/logs/5_route.log flow/stages/route.tcl

build/$(1)/stamps/finish: build/$(1)/$$($(1)_ROUTED).odb $$($(1)_INPUTS) flow/stages/finish.tcl FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/stamps/finish
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/6_final.log flow/stages/finish.tcl
build/$(1)/6_final.v build/$(1)/6_final.def build/$(1)/6_final.spef: build/$(1)/6_final.odb ;

# stream
# the SRAM has no layout in the kit, so its cell stays empty in the GDS.
build/$(1)/stamps/gds: build/$(1)/6_final.odb $$($(1)_GDS) FORCE
	$$(stamp)
build/$(1)/6_final.gds: build/$(1)/stamps/gds
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $$(KIT_LEFS) $$(filter %.lef,$$($(1)_GDS))
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$$(KIT_GDS) $$(filter %.gds,$$($(1)_GDS))" -rd seal_file= -rd out_file=$$@ -rd layer_map= \
	  -rd tech_file=build/$(1)/klayout.lyt -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/6_stream.log 2>&1 \
	  || { tail -20 build/$(1)/logs/6_stream.log; exit 1; }

build/$(1)/stamps/image: build/$(1)/3_place.odb flow/stages/views.tcl FORCE
	$$(stamp)
build/$(1)/$(1)_placed.png: build/$(1)/stamps/image
	$$($(1)_RUN) FLOW_VIEW=image FLOW_SOURCE=3_place FLOW_IMAGE=placed QT_QPA_PLATFORM=offscreen $$(OPENROAD) \
	  -log build/$(1)/logs/image.log flow/stages/views.tcl
build/$(1)/stamps/routed_image: build/$(1)/6_final.odb flow/stages/views.tcl FORCE
	$$(stamp)
build/$(1)/$(1)_routed.png: build/$(1)/stamps/routed_image
	$$($(1)_RUN) FLOW_VIEW=image FLOW_SOURCE=6_final FLOW_IMAGE=routed QT_QPA_PLATFORM=offscreen $$(OPENROAD) \
	  -log build/$(1)/logs/routed_image.log flow/stages/views.tcl

.PHONY: global-route-$(1) gds-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) image-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
global-route-$(1): build/$(1)/5_1_global_route.odb
route-$(1): build/$(1)/5_route.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
image-$(1): build/$(1)/$(1)_placed.png
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

# ECO
# both levels repair setup and slew on their extracted wires before the finish.
define eco_rules
build/$(1)/stamps/eco: build/$(1)/5_route.odb $$($(1)_INPUTS) flow/stages/eco_extract.tcl \
  flow/stages/eco_buffers.tcl flow/stages/eco.tcl FORCE
	$$(stamp)
build/$(1)/5_2_eco.odb: build/$(1)/stamps/eco
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/5_2_eco_extract.log flow/stages/eco_extract.tcl
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/5_2_eco.log flow/stages/eco.tcl

.PHONY: eco-$(1)
eco-$(1): build/$(1)/5_2_eco.odb
endef
$(foreach block,$(FLOW_BLOCKS),$(eval $(call eco_rules,$(block))))

# partition views
# the top is built and signed off against the views of the routed partition. Those of the
# clock-tree stage (early_views) are kept for an early start of the top only: their abstract
# blocks less of the partition's north and south edges than the routed one. Each timing view is
# written in a session of its own, since with several corners loaded every view gets the slow
# clock-to-output.
define bank_views
build/tpa_bank/stamps/$(1): build/tpa_bank/$(2).odb $$(tpa_bank_INPUTS) flow/stages/views.tcl FORCE
	$$(stamp)
build/tpa_bank/$(1)/tpa_bank.lef: build/tpa_bank/stamps/$(1)
	@mkdir -p build/tpa_bank/$(1)
	$$(tpa_bank_RUN) FLOW_VIEW=lef FLOW_SOURCE=$(2) FLOW_VIEW_DIR=build/tpa_bank/$(1) $$(OPENROAD) \
	  -log build/tpa_bank/logs/$(1)_lef.log flow/stages/views.tcl
build/tpa_bank/$(1)/tpa_bank_%.lib: build/tpa_bank/stamps/$(1)
	@mkdir -p build/tpa_bank/$(1)
	$$(tpa_bank_RUN) FLOW_VIEW=lib FLOW_CORNER=$$* FLOW_SOURCE=$(2) FLOW_VIEW_DIR=build/tpa_bank/$(1) $$(OPENROAD) \
	  -log build/tpa_bank/logs/$(1)_$$*.log flow/stages/views.tcl
endef
build/tpa_bank/views/tpa_bank_%_clock.tcl: build/tpa_bank/views/tpa_bank_%.lib
	@test -f $@ || { echo "$@ was not written with its view"; exit 1; }
$(eval $(call bank_views,early_views,4_cts))
$(eval $(call bank_views,views,6_final))

# netlist of the partition's globally placed database, whose chains CI shifts
build/tpa_bank/3_1_global_place.v: build/tpa_bank/3_1_global_place.odb
	$(tpa_bank_RUN) FLOW_VIEW=netlist FLOW_SOURCE=3_1_global_place $(OPENROAD) \
	  -log build/tpa_bank/logs/netlist.log flow/stages/views.tcl

.PHONY: views-tpa_bank place-ci synth-top
views-tpa_bank: $(BANK_VIEWS)
place-ci: build/tpa_bank/3_1_global_place.odb
synth-top: build/jadraque_tpa/1_synth.v
