HANDOFF := build/handoff
STA ?= sta
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_scripts := flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/handoff_figures.tcl
handoff_record = $(PYTHON) flow/scripts/handoff_manifest.py $(1) --record

# session environment and progress label of each set of views
handoff_env_hsm_layer = $(call flow_env,hsm_layer)
handoff_env_bonaire_hsm = $(call flow_env,bonaire_hsm)
handoff_label_hsm_layer := handoff
handoff_label_bonaire_hsm := handoff

# run one hand-off session and keep its log: name, command, hand-off folder, label
define handoff_run
	@mkdir -p $(3)/logs
	@start=$$$$(date +%s); $(2) > $(3)/logs/$(1).log 2>&1 || { tail -20 $(3)/logs/$(1).log; exit 1; }; \
	  echo "$(4): $(1), $$$$(( $$$$(date +%s) - start )) s"
endef

# The macros below take a level, its hand-off folder, the build folder of its final database and
# the name of the set, then any mode and corner.

# copies, netlists and the SDC of each mode and corner, each SDC checked in a fresh OpenSTA session
define handoff_level
$(2)/$(1)/$(1).odb: $(3)/8_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(call handoff_record,$(2)) $$@

$(2)/$(1)/$(1).gds: $(3)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
	@$(call handoff_record,$(2)) $$@

# final writes the parasitics beside its database
$(2)/$(1)/$(1).spef: $(3)/8_final.odb
	@mkdir -p $$(@D)
	cp $(3)/8_final.spef $$@
	@$(call handoff_record,$(2)) $$@

$(handoff_layout_$(4)) &: $(3)/8_final.odb flow/scripts/handoff_layout.tcl flow/scripts/load.tcl
	$(call handoff_run,$(1).layout,$(handoff_env_$(4)) HANDOFF_DIR=$(2) \
	  HANDOFF_ABSTRACT=$(if $(filter %.lef,$(handoff_layout_$(4))),1,0) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_layout.tcl,$(2),$(handoff_label_$(4)))
	@$(call handoff_record,$(2)) $(handoff_layout_$(4))

handoff_files_$(4) := $(2)/$(1)/$(1).odb $(2)/$(1)/$(1).gds $(2)/$(1)/$(1).spef \
  $(handoff_layout_$(4)) $(2)/$(1)/$(1).lef $(foreach corner,$(handoff_corners),$(2)/$(1)/$(1)_$(corner).lib)
endef

define handoff_constraints
$(2)/$(1)/$(1).$(5).$(6).sdc $(2)/logs/$(1).$(5).$(6).project.txt &: $(3)/8_final.odb \
  constraints/$(1).$(5).sdc flow/scripts/handoff_sdc.tcl $(handoff_scripts) $(handoff_timing_$(4))
	$(call handoff_run,$(1).$(5).$(6).sdc,$(handoff_env_$(4)) FLOW_SDC=constraints/$(1).$(5).sdc FLOW_CORNER=$(6) \
	  HANDOFF_MODE=$(5) HANDOFF_DIR=$(2) $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl,$(2),$(handoff_label_$(4)))
	@$(call handoff_record,$(2)) $(2)/$(1)/$(1).$(5).$(6).sdc

$(2)/logs/$(1).$(5).$(6).check.txt: $(2)/$(1)/$(1).$(5).$(6).sdc $(2)/logs/$(1).$(5).$(6).project.txt \
  $(2)/$(1)/$(1).v $(2)/$(1)/$(1).spef $(handoff_check_inputs_$(4)) flow/scripts/handoff_check.tcl \
  flow/scripts/corners.tcl flow/scripts/handoff_figures.tcl
	$(call handoff_run,$(1).$(5).$(6).check,$(handoff_env_$(4)) FLOW_CORNER=$(6) HANDOFF_MODE=$(5) \
	  HANDOFF_DIR=$(2) $(STA) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_check.tcl,$(2),$(handoff_label_$(4)))

handoff_files_$(4) += $(2)/$(1)/$(1).$(5).$(6).sdc
handoff_checks_$(4) += $(2)/logs/$(1).$(5).$(6).check.txt
endef

# the top's timing views, mode func, one corner a session
define handoff_top_view
$(2)/$(1)/$(1)_$(5).lib: $(3)/8_final.odb constraints/$(1).func.sdc \
  $(partition_timing_views) flow/scripts/handoff_views.tcl $(handoff_scripts)
	$(call handoff_run,$(1).lib.$(5),$(handoff_env_$(4)) FLOW_CORNER=$(5) HANDOFF_DIR=$(2) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/handoff_views.tcl,$(2),$(handoff_label_$(4)))
	@$(call handoff_record,$(2)) $$@
endef

handoff_layout_hsm_layer := $(HANDOFF)/hsm_layer/hsm_layer.v $(HANDOFF)/hsm_layer/hsm_layer.physical.v
handoff_layout_bonaire_hsm := $(HANDOFF)/bonaire_hsm/bonaire_hsm.v $(HANDOFF)/bonaire_hsm/bonaire_hsm.physical.v \
  $(HANDOFF)/bonaire_hsm/bonaire_hsm.lef
handoff_timing_bonaire_hsm := $(partition_timing_views)
handoff_check_inputs_bonaire_hsm := $(foreach corner,$(handoff_corners),$(HANDOFF)/hsm_layer/hsm_layer_$(corner).lib)

$(foreach level,hsm_layer bonaire_hsm,$(eval $(call handoff_level,$(level),$(HANDOFF),build/$(level),$(level))))
$(foreach level,hsm_layer bonaire_hsm,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_constraints,$(level),$(HANDOFF),build/$(level),$(level),$(mode),$(corner))))))

# the partition's abstract and timing views are the ones the top was built on
$(HANDOFF)/hsm_layer/hsm_layer.lef: build/hsm_layer/views/hsm_layer.lef
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$(HANDOFF)) $@

$(HANDOFF)/hsm_layer/hsm_layer_%.lib: build/hsm_layer/views/hsm_layer_%.lib
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$(HANDOFF)) $@

$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_view,bonaire_hsm,$(HANDOFF),build/bonaire_hsm,bonaire_hsm,$(corner))))

# the skew schedule: the clock pins' and the scheduled registers' data, and the document made from them
handoff_skew := $(addprefix $(HANDOFF)/bonaire_hsm/bonaire_hsm.,skew_schedule.tsv skew_registers.tsv skew_schedule.rst)
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_schedule.tsv: constraints/skew_schedule.tsv
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_registers.tsv: flow/skew_registers.tsv
$(HANDOFF)/bonaire_hsm/bonaire_hsm.skew_schedule.rst: doc/skew_schedule.rst
$(handoff_skew):
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$(HANDOFF)) $@

handoff_files_bonaire_hsm += $(handoff_skew)

# hold-buffer area of a level on its final database, with the own checks' limit: level, hand-off
# folder, database, set
define handoff_hold
$(2)/$(1)/$(1).hold_buffers.tsv: $(3) scripts/cell_mix.tcl
	@mkdir -p $$(@D)
	$(call handoff_run,$(1).hold_buffers,ODB=$(3) HOLD_LIMIT_PCT=$$(HOLD_LIMIT_$(1)) REPORT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/cell_mix.tcl,$(2),$(handoff_label_$(4)))
	@grep -h -E "^cell_mix: hold buffers [0-9]" $(2)/logs/$(1).hold_buffers.log
	@$(call handoff_record,$(2)) $$@
endef

$(eval $(call handoff_hold,hsm_layer,$(HANDOFF),build/hsm_layer/8_final.odb,hsm_layer))
$(eval $(call handoff_hold,bonaire_hsm,$(HANDOFF),build/bonaire_hsm/8_final.odb,bonaire_hsm))
handoff_files_hsm_layer += $(HANDOFF)/hsm_layer/hsm_layer.hold_buffers.tsv
handoff_files_bonaire_hsm += $(HANDOFF)/bonaire_hsm/bonaire_hsm.hold_buffers.tsv

# The layouts come first, so a stage that is out of date is rebuilt before any view is taken from it.
handoff: final-hsm_layer views-hsm_layer final-bonaire_hsm $(handoff_files_hsm_layer) $(handoff_files_bonaire_hsm) \
  $(handoff_checks_hsm_layer) $(handoff_checks_bonaire_hsm)
	@$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF)

.PHONY: handoff
