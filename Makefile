# Celadon-MBO build: synthesis and layout of the shard and the top

include tools/tools.mk

SHARD = mbo_shard
TOP = celadon_mbo
BUILD = build

# The shard reads the shared modules and its own; the top reads all.
RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SHARD_RTL ?= $(filter rtl/mbo_% rtl/shard_% $(RTL_PACKAGES),$(RTL_FILES))
TOP_RTL ?= $(RTL_FILES)

COMMON_FLOW = flow/common/libraries.tcl flow/common/stage.tcl flow/common/scan.tcl $(FLOW_HOOKS)

# Both floorplans size the band from both synthesized netlists.
BAND = flow/common/band.tcl $(BUILD)/$(SHARD)/synth/synth.v $(BUILD)/$(TOP)/synth/synth.v
SHARD_SDC = $(sort $(wildcard constraints/$(SHARD)/*.sdc constraints/$(SHARD)/modes/*.sdc))
TOP_SDC = $(sort $(wildcard constraints/$(TOP)/*.sdc constraints/$(TOP)/modes/*.sdc))

.PHONY: all synth-shard synth-top floorplan-shard floorplan-top pdn-shard pdn-top \
	place-shard place-top abstract-shard bumps check-shard check-top slvt \
	cts-shard cts-top route-shard route-top eco-shard eco-top hold-shard hold-top route-parasitics-top eco-parasitics-top final-shard final-top \
	gds-shard gds-top unit-synth clean

all: check-shard check-top slvt gds-shard gds-top

# A stage runs only when the content of its inputs differs from the hash in its
# stamp; dates do not count. $(1) stamp, $(2) inputs, $(3) command, $(4) log.
define stage
	@mkdir -p $(dir $(1)) $(dir $(strip $(4)))
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-32); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1); echo "$(notdir $(1)): running, log in $(strip $(4))"; \
		if $(3) > $(4) 2>&1; then echo $$hash > $(1); \
		else tail -20 $(4); echo "$(notdir $(1)): failed"; exit 1; fi; \
	fi
endef

# synthesis
$(BUILD)/$(SHARD)/synth/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SHARD_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/$(TOP)/synth/rtl.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth-shard: $(BUILD)/$(SHARD)/synth/rtl.f
	$(call stage,$(BUILD)/$(SHARD)/stamps/synth,$(SHARD_RTL) $< $(SYNTH_SCRIPT) flow/common/libraries.tcl $(SHARD_SDC),\
		$(SYNTH) $(SYNTH_SCRIPT) $(SHARD) $< $(BUILD)/$(SHARD)/synth,$(BUILD)/$(SHARD)/logs/synth.log)

synth-top: $(BUILD)/$(TOP)/synth/rtl.f
	$(call stage,$(BUILD)/$(TOP)/stamps/synth,$(TOP_RTL) $< $(SYNTH_SCRIPT) flow/common/libraries.tcl $(TOP_SDC),\
		$(SYNTH) $(SYNTH_SCRIPT) $(TOP) $< $(BUILD)/$(TOP)/synth,$(BUILD)/$(TOP)/logs/synth.log)

# shard layout
floorplan-shard: synth-shard synth-top
	$(call stage,$(BUILD)/$(SHARD)/stamps/floorplan,$(BAND) $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/floorplan.tcl flow/$(SHARD)/pins.tcl,\
		$(PNR) flow/$(SHARD)/floorplan.tcl,$(BUILD)/$(SHARD)/logs/floorplan.log)

pdn-shard: floorplan-shard
	$(call stage,$(BUILD)/$(SHARD)/stamps/pdn,$(BUILD)/$(SHARD)/floorplan.odb $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/pdn.tcl,\
		$(PNR) flow/$(SHARD)/pdn.tcl,$(BUILD)/$(SHARD)/logs/pdn.log)

place-shard: pdn-shard
	$(call stage,$(BUILD)/$(SHARD)/stamps/place,$(BUILD)/$(SHARD)/pdn.odb $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/place.tcl,\
		$(PNR) flow/$(SHARD)/place.tcl,$(BUILD)/$(SHARD)/logs/place.log)

# The views come from the routed shard, with its parasitics; ABSTRACT_STAGE=place
# gives the placed shard's for a quick look at the top. Each corner is written
# in a run of its own.
ABSTRACT_STAGE ?= final
abstract-shard: $(ABSTRACT_STAGE)-shard
	$(call stage,$(BUILD)/$(SHARD)/stamps/abstract_ss,$(BUILD)/$(SHARD)/$(ABSTRACT_STAGE).odb $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/abstract.tcl,\
		VIEW_CORNER=SS VIEW_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/$(SHARD)/abstract.tcl,$(BUILD)/$(SHARD)/logs/abstract_ss.log)
	$(call stage,$(BUILD)/$(SHARD)/stamps/abstract_ff,$(BUILD)/$(SHARD)/$(ABSTRACT_STAGE).odb $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/abstract.tcl,\
		VIEW_CORNER=FF VIEW_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/$(SHARD)/abstract.tcl,$(BUILD)/$(SHARD)/logs/abstract_ff.log)
	$(call stage,$(BUILD)/$(SHARD)/stamps/abstract_tt,$(BUILD)/$(SHARD)/$(ABSTRACT_STAGE).odb $(COMMON_FLOW) $(SHARD_SDC) \
		flow/$(SHARD)/setup.tcl flow/$(SHARD)/abstract.tcl,\
		VIEW_CORNER=TT VIEW_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/$(SHARD)/abstract.tcl,$(BUILD)/$(SHARD)/logs/abstract_tt.log)

# top layout
SHARD_VIEWS = $(BUILD)/$(SHARD)/abstract/$(SHARD).lef $(BUILD)/$(SHARD)/abstract/$(SHARD)_ss.lib \
	$(BUILD)/$(SHARD)/abstract/$(SHARD)_ff.lib

floorplan-top: synth-top abstract-shard
	$(call stage,$(BUILD)/$(TOP)/stamps/floorplan,$(BAND) $(SHARD_VIEWS) $(COMMON_FLOW) $(TOP_SDC) \
		flow/$(TOP)/setup.tcl flow/$(TOP)/fences.tcl flow/$(TOP)/floorplan.tcl,\
		$(PNR) flow/$(TOP)/floorplan.tcl,$(BUILD)/$(TOP)/logs/floorplan.log)

bumps: floorplan-top
	$(call stage,$(BUILD)/$(TOP)/stamps/bumps,$(BUILD)/$(TOP)/floorplan.def scripts/bump_map.py,\
		$(PYTHON) scripts/bump_map.py map --def $(BUILD)/$(TOP)/floorplan.def --csv $(BUILD)/$(TOP)/bumps.csv,\
		$(BUILD)/$(TOP)/logs/bumps.log)

pdn-top: floorplan-top bumps
	$(call stage,$(BUILD)/$(TOP)/stamps/pdn,$(BUILD)/$(TOP)/floorplan.odb $(SHARD_VIEWS) $(COMMON_FLOW) $(TOP_SDC) \
		flow/$(TOP)/setup.tcl flow/$(TOP)/pdn.tcl,\
		$(PNR) flow/$(TOP)/pdn.tcl,$(BUILD)/$(TOP)/logs/pdn.log)
	$(call stage,$(BUILD)/$(TOP)/stamps/sources,$(BUILD)/$(TOP)/pdn.def $(BUILD)/$(TOP)/bumps.csv scripts/bump_map.py,\
		$(PYTHON) scripts/bump_map.py sources --def $(BUILD)/$(TOP)/pdn.def --csv $(BUILD)/$(TOP)/bumps.csv \
		--out $(BUILD)/$(TOP)/bump_sources.toml,$(BUILD)/$(TOP)/logs/sources.log)

place-top: pdn-top
	$(call stage,$(BUILD)/$(TOP)/stamps/place,$(BUILD)/$(TOP)/pdn.odb $(SHARD_VIEWS) $(COMMON_FLOW) $(TOP_SDC) \
		flow/$(TOP)/setup.tcl flow/$(TOP)/fences.tcl flow/$(TOP)/place.tcl,\
		$(PNR) flow/$(TOP)/place.tcl,$(BUILD)/$(TOP)/logs/place.log)

# clock tree, routing, ECO and hand-off, after placement
define later_stage
$(1)-$(2): $(3)
	$$(call stage,$$(BUILD)/$(4)/stamps/$(1),$$(BUILD)/$(4)/$(5).odb $$(COMMON_FLOW) flow/common/clock.tcl flow/common/eco.tcl $$($(6)_SDC) \
		flow/$(4)/setup.tcl $$(wildcard flow/$(4)/fences.tcl) flow/$(4)/$(1).tcl,\
		$$(PNR) flow/$(4)/$(1).tcl,$$(BUILD)/$(4)/logs/$(1).log)
endef
$(eval $(call later_stage,cts,shard,place-shard,$(SHARD),place,SHARD))
$(eval $(call later_stage,route,shard,cts-shard,$(SHARD),cts,SHARD))
$(eval $(call later_stage,eco,shard,route-shard,$(SHARD),route,SHARD))
$(eval $(call later_stage,hold,shard,eco-shard,$(SHARD),eco,SHARD))
$(eval $(call later_stage,final,shard,hold-shard,$(SHARD),hold,SHARD))
$(eval $(call later_stage,cts,top,place-top,$(TOP),place,TOP))
$(eval $(call later_stage,route,top,cts-top,$(TOP),cts,TOP))
$(eval $(call later_stage,eco,top,route-parasitics-top,$(TOP),route,TOP))
$(eval $(call later_stage,hold,top,eco-parasitics-top,$(TOP),eco,TOP))

# The top's ECO and hold stages repair on an extraction of the stage before
# in OpenROAD, which reads the clock runs over the shards as sign-off does.
EXTRACT = openroad -no_splash -threads $(THREADS) -exit flow/common/extract.tcl
route-parasitics-top: route-top
	$(call stage,$(BUILD)/$(TOP)/stamps/route_parasitics,$(BUILD)/$(TOP)/route_export/final.def flow/common/extract.tcl \
		flow/common/libraries.tcl $(BUILD)/$(SHARD)/abstract/$(SHARD).lef,\
		LAYOUT_LEVEL=$(TOP) LAYOUT_DEF=$(BUILD)/$(TOP)/route_export/final.def LAYOUT_SPEF=$(BUILD)/$(TOP)/route_rcx.spef $(EXTRACT),\
		$(BUILD)/$(TOP)/logs/route_parasitics.log)

eco-parasitics-top: eco-top
	$(call stage,$(BUILD)/$(TOP)/stamps/eco_parasitics,$(BUILD)/$(TOP)/eco_export/final.def flow/common/extract.tcl \
		flow/common/libraries.tcl $(BUILD)/$(SHARD)/abstract/$(SHARD).lef,\
		LAYOUT_LEVEL=$(TOP) LAYOUT_DEF=$(BUILD)/$(TOP)/eco_export/final.def LAYOUT_SPEF=$(BUILD)/$(TOP)/eco_rcx.spef $(EXTRACT),\
		$(BUILD)/$(TOP)/logs/eco_parasitics.log)
# The top's hand-off takes the ECO's layout. The hold stage (SS and FF on the
# ECO's extraction, make hold-top) found the event inputs 139 ps short at FF
# and no room in the north end's rows for their delay cells; its route then
# stood above 66,000 violations (run top-dd), so it is left out of the build.
$(eval $(call later_stage,final,top,eco-top,$(TOP),eco,TOP))

# GDS: the routed DEF streamed with the cells' layouts, and at the top the
# shard's. The fakeram macros have no layout of their own.
PLATFORM = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x256,$(PLATFORM)/lef/$(macro).lef)
GDS_MERGE = $(PYTHON) scripts/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fakeram.*' \
	$(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds))

gds-shard: final-shard
	$(call stage,$(BUILD)/$(SHARD)/stamps/gds,$(BUILD)/$(SHARD)/final/final.def scripts/gds_merge.py,\
		$(GDS_MERGE) --def $(BUILD)/$(SHARD)/final/final.def --top $(SHARD) --out $(BUILD)/$(SHARD)/final/final.gds,\
		$(BUILD)/$(SHARD)/logs/gds.log)

gds-top: final-top gds-shard
	$(call stage,$(BUILD)/$(TOP)/stamps/gds,$(BUILD)/$(TOP)/final/final.def $(BUILD)/$(SHARD)/final/final.gds \
		$(BUILD)/$(SHARD)/abstract/$(SHARD).lef scripts/gds_merge.py,\
		$(GDS_MERGE) --lef $(BUILD)/$(SHARD)/abstract/$(SHARD).lef --gds $(BUILD)/$(SHARD)/final/final.gds \
		--def $(BUILD)/$(TOP)/final/final.def --top $(TOP) --out $(BUILD)/$(TOP)/final/final.gds,\
		$(BUILD)/$(TOP)/logs/gds.log)

# one shard unit synthesized alone, for example
# make unit-synth UNIT=shard_dispatcher PARAMETERS=ENGINES=2
unit-synth:
	$(UNIT_SYNTH) $(UNIT) $(BUILD)/units/$(UNIT) $(PARAMETERS)

# checks of the placed levels against the floorplan and scan targets
check-shard: place-shard
	$(PYTHON) scripts/check_layout.py --level $(SHARD) --def $(BUILD)/$(SHARD)/place.def

check-top: place-top
	$(PYTHON) scripts/check_layout.py --level $(TOP) --def $(BUILD)/$(TOP)/place.def

slvt: synth-shard synth-top place-shard place-top
	$(PYTHON) scripts/slvt_share.py --max 28 $(BUILD)/$(SHARD)/synth/synth.v $(BUILD)/$(SHARD)/place.def \
		$(BUILD)/$(TOP)/synth/synth.v $(BUILD)/$(TOP)/place.def

clean:
	rm -rf $(BUILD)/$(SHARD) $(BUILD)/$(TOP)

FORCE:

include ci.mk
include equiv.mk
include sims.mk
include checks.mk
include coverage.mk

# The whole sign-off, outside CI: both levels rebuilt from the committed files
# to GDS, the sign-off command on the shard and then on the top, and the
# project's own checks beside it. Every step runs; the last line counts them.
SIGNOFF_STEPS = signoff-shard-whole signoff-top-whole flat-timing level-report ir-sum \
	scan-sim-shard scan-sim-top reset-sim bist-sim shard-bench coverage

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-step-%)
signoff: all abstract-shard macro-views
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/*.step
	@for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory signoff-step-$$step > $(BUILD)/signoff/$$step.log 2>&1; \
		then echo pass > $(BUILD)/signoff/$$step.step; else echo fail > $(BUILD)/signoff/$$step.step; fi; \
		printf '%s %s\n' "$$(tr a-z A-Z < $(BUILD)/signoff/$$step.step)" "$$step"; tail -3 $(BUILD)/signoff/$$step.log; \
	done
	@failed=$$(grep -l fail $(BUILD)/signoff/*.step | wc -l); echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
		test $$failed -eq 0

# one whole run a level, two checks at a time to stay within memory
signoff-step-signoff-shard-whole:
	signoff run signoff/$(SHARD).toml -j 2 --out $(BUILD)/signoff/$(SHARD)

signoff-step-signoff-top-whole:
	signoff run signoff/$(TOP).toml -j 2 --out $(BUILD)/signoff/$(TOP)

$(patsubst %,signoff-step-%,$(filter-out signoff-shard-whole signoff-top-whole,$(SIGNOFF_STEPS))): signoff-step-%:
	$(MAKE) --no-print-directory $*

# README pictures of the routed levels, the top with north to the right
pictures: gds-shard gds-top
	QT_QPA_PLATFORM=offscreen WIDTH=500 LEVEL=$(SHARD) STAGE=final/final IMAGE=$(BUILD)/$(SHARD)/final.png \
		openroad -exit scripts/layout_picture.tcl
	convert $(BUILD)/$(SHARD)/final.png -colors 64 doc/images/$(SHARD)_final.png
	QT_QPA_PLATFORM=offscreen WIDTH=1200 LEVEL=$(TOP) STAGE=final/final IMAGE=$(BUILD)/$(TOP)/final.png \
		openroad -exit scripts/layout_picture.tcl
	convert $(BUILD)/$(TOP)/final.png -rotate 90 -colors 64 doc/images/$(TOP)_final.png
