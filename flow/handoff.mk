HANDOFF := build/handoff
STA ?= sta
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_scripts := flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/handoff_figures.tcl
handoff_record = $(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF) --record

# run one hand-off session and keep its log: name, command
define handoff_run
	@mkdir -p $(HANDOFF)/logs
	@start=$$$$(date +%s); $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }; \
	  echo "handoff: $(1), $$$$(( $$$$(date +%s) - start )) s"
endef

# copies, netlists and the SDC of each mode and corner, each SDC checked in a fresh OpenSTA session
define handoff_level
$(HANDOFF)/$(1)/$(1).odb: build/$(1)/8_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(handoff_record) $$@

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(handoff_record) $$@

# final writes the parasitics beside its database
$(HANDOFF)/$(1)/$(1).spef: build/$(1)/8_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/8_final.spef $$@
	@$(handoff_record) $$@

$(handoff_layout_$(1)) &: build/$(1)/8_final.odb flow/scripts/handoff_layout.tcl flow/scripts/load.tcl
	$(call handoff_run,$(1).layout,$(call flow_env,$(1)) HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_ABSTRACT=$(if $(filter %.lef,$(handoff_layout_$(1))),1,0) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_layout.tcl)
	@$(handoff_record) $(handoff_layout_$(1))

handoff_files_$(1) := $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).spef \
  $(handoff_layout_$(1)) $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
endef

define handoff_constraints
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF)/logs/$(1).$(2).$(3).project.txt &: build/$(1)/8_final.odb \
  constraints/$(1).$(2).sdc flow/scripts/handoff_sdc.tcl $(handoff_scripts) $(handoff_timing_$(1))
	$(call handoff_run,$(1).$(2).$(3).sdc,$(call flow_env,$(1)) FLOW_SDC=constraints/$(1).$(2).sdc FLOW_CORNER=$(3) \
	  HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl)
	@$(handoff_record) $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc

$(HANDOFF)/logs/$(1).$(2).$(3).check.txt: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF)/logs/$(1).$(2).$(3).project.txt \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(handoff_check_inputs_$(1)) flow/scripts/handoff_check.tcl \
  flow/scripts/corners.tcl flow/scripts/handoff_figures.tcl
	$(call handoff_run,$(1).$(2).$(3).check,$(call flow_env,$(1)) FLOW_CORNER=$(3) HANDOFF_MODE=$(2) \
	  HANDOFF_DIR=$(HANDOFF) $(STA) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_check.tcl)

handoff_files_$(1) += $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
handoff_checks += $(HANDOFF)/logs/$(1).$(2).$(3).check.txt
endef

handoff_layout_hsm_layer := $(HANDOFF)/hsm_layer/hsm_layer.v $(HANDOFF)/hsm_layer/hsm_layer.physical.v
handoff_layout_bonaire_hsm := $(HANDOFF)/bonaire_hsm/bonaire_hsm.v $(HANDOFF)/bonaire_hsm/bonaire_hsm.physical.v \
  $(HANDOFF)/bonaire_hsm/bonaire_hsm.lef
handoff_timing_bonaire_hsm := $(partition_timing_views)
handoff_check_inputs_bonaire_hsm := $(foreach corner,$(handoff_corners),$(HANDOFF)/hsm_layer/hsm_layer_$(corner).lib)

$(foreach level,hsm_layer bonaire_hsm,$(eval $(call handoff_level,$(level))))
$(foreach level,hsm_layer bonaire_hsm,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# the partition's abstract and timing views are the ones the top was built on
$(HANDOFF)/hsm_layer/hsm_layer.lef: build/hsm_layer/views/hsm_layer.lef
	@mkdir -p $(@D)
	cp $< $@
	@$(handoff_record) $@

$(HANDOFF)/hsm_layer/hsm_layer_%.lib: build/hsm_layer/views/hsm_layer_%.lib
	@mkdir -p $(@D)
	cp $< $@
	@$(handoff_record) $@

# the top's timing views, mode func, one corner a session
define handoff_top_view
$(HANDOFF)/bonaire_hsm/bonaire_hsm_$(1).lib: build/bonaire_hsm/8_final.odb constraints/bonaire_hsm.func.sdc \
  $(partition_timing_views) flow/scripts/handoff_views.tcl $(handoff_scripts)
	$(call handoff_run,bonaire_hsm.lib.$(1),$(call flow_env,bonaire_hsm) FLOW_CORNER=$(1) HANDOFF_DIR=$(HANDOFF) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_views.tcl)
	@$(handoff_record) $$@
endef

$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_view,$(corner))))

# the skew schedule: the clock pins' and the scheduled registers' data, and the document made from them
handoff_skew := $(addprefix $(HANDOFF)/bonaire_hsm/bonaire_hsm.,skew_schedule.tsv skew_registers.tsv skew_schedule.rst)
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_schedule.tsv: constraints/skew_schedule.tsv
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_registers.tsv: flow/skew_registers.tsv
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_schedule.rst: doc/skew_schedule.rst
$(handoff_skew):
	@mkdir -p $(@D)
	cp $< $@
	@$(handoff_record) $@

handoff_files_bonaire_hsm += $(handoff_skew)

# The layouts come first, so a stage that is out of date is rebuilt before any view is taken from it.
handoff: final-hsm_layer views-hsm_layer final-bonaire_hsm $(handoff_files_hsm_layer) $(handoff_files_bonaire_hsm) \
  $(handoff_checks)
	@$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF)

.PHONY: handoff
