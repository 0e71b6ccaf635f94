OPENROAD ?= openroad -exit -no_init -no_splash
YOSYS ?= yosys -q

FLOW_BLOCKS := tpa_bank jadraque_tpa
FLOW_CORNERS := ss tt ff
FLOW_COMMON := $(wildcard flow/common/*.tcl)
RTL_FILES := $(wildcard rtl/*.v)

tpa_bank_SDC ?= constraints/tpa_bank.func.sdc
jadraque_tpa_SDC ?= constraints/jadraque_tpa.func.sdc
tpa_bank_ABSTRACT_STAGE ?= 3_place

BANK_VIEWS := build/tpa_bank/views/tpa_bank.lef $(foreach corner,$(FLOW_CORNERS),build/tpa_bank/views/tpa_bank_$(corner).lib)
tpa_bank_VIEWS :=
jadraque_tpa_VIEWS := $(BANK_VIEWS)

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
$(1)_INPUTS := $$(FLOW_COMMON) flow/$(1)/setup.tcl $$($(1)_SDC) $$($(1)_VIEWS)
$(1)_RUN := BLOCK=$(1) FLOW_SDC=$$($(1)_SDC)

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

build/$(1)/stamps/route: build/$(1)/4_cts.odb $$($(1)_INPUTS) flow/stages/route.tcl FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/stamps/route
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/5_route.log flow/stages/route.tcl

build/$(1)/stamps/finish: build/$(1)/5_route.odb $$($(1)_INPUTS) flow/stages/finish.tcl FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/stamps/finish
	$$($(1)_RUN) $$(OPENROAD) -log build/$(1)/logs/6_final.log flow/stages/finish.tcl

build/$(1)/stamps/image: build/$(1)/3_place.odb flow/stages/views.tcl FORCE
	$$(stamp)
build/$(1)/$(1)_placed.png: build/$(1)/stamps/image
	$$($(1)_RUN) FLOW_VIEW=image QT_QPA_PLATFORM=offscreen $$(OPENROAD) -log build/$(1)/logs/image.log \
	  flow/stages/views.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) image-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
final-$(1): build/$(1)/6_final.odb
image-$(1): build/$(1)/$(1)_placed.png
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

# bank views for the top
# one session per corner, since with several corners loaded every view gets the slow
# clock-to-output.
build/tpa_bank/stamps/views: build/tpa_bank/$(tpa_bank_ABSTRACT_STAGE).odb $(tpa_bank_INPUTS) flow/stages/views.tcl FORCE
	$(stamp)
build/tpa_bank/views/tpa_bank.lef: build/tpa_bank/stamps/views
	@mkdir -p build/tpa_bank/views
	$(tpa_bank_RUN) FLOW_VIEW=lef FLOW_SOURCE=$(tpa_bank_ABSTRACT_STAGE) $(OPENROAD) \
	  -log build/tpa_bank/logs/views_lef.log flow/stages/views.tcl
build/tpa_bank/views/tpa_bank_%.lib: build/tpa_bank/stamps/views
	@mkdir -p build/tpa_bank/views
	$(tpa_bank_RUN) FLOW_VIEW=lib FLOW_CORNER=$* FLOW_SOURCE=$(tpa_bank_ABSTRACT_STAGE) $(OPENROAD) \
	  -log build/tpa_bank/logs/views_$*.log flow/stages/views.tcl

.PHONY: views-tpa_bank place-ci synth-top
views-tpa_bank: $(BANK_VIEWS)
place-ci: build/tpa_bank/3_1_global_place.odb
synth-top: build/jadraque_tpa/1_synth.v
