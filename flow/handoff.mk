HANDOFF := build/handoff
STA ?= sta
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_scripts := flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/handoff_figures.tcl
handoff_record = $(PYTHON) flow/scripts/handoff_manifest.py $(1) --record

# release 1.3's top, from the ECO's final database; the partition is release 1.2's
HANDOFF_ECO1 := build/handoff_eco1
HANDOFF_ECO1_BUILD := build/bonaire_hsm_eco1

# session environment and progress label of each set of views
handoff_env_hsm_layer = $(call flow_env,hsm_layer)
handoff_env_bonaire_hsm = $(call flow_env,bonaire_hsm)
handoff_env_bonaire_hsm_eco1 = FLOW_SETTINGS=flow/bonaire_hsm_eco1.tcl FLOW_BUILD=$(HANDOFF_ECO1_BUILD) FLOW_DIR=flow \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/bonaire_hsm.func.sdc TMPDIR=/tmp
handoff_label_hsm_layer := handoff
handoff_label_bonaire_hsm := handoff
handoff_label_bonaire_hsm_eco1 := handoff-eco1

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

# The layouts come first, so a stage that is out of date is rebuilt before any view is taken from it.
handoff: final-hsm_layer views-hsm_layer final-bonaire_hsm $(handoff_files_hsm_layer) $(handoff_files_bonaire_hsm) \
  $(handoff_checks_hsm_layer) $(handoff_checks_bonaire_hsm)
	@$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF)

# release 1.3: the top's views from the ECO's database by the same rules
handoff_eco1_top := $(HANDOFF_ECO1)/bonaire_hsm/bonaire_hsm
handoff_layout_bonaire_hsm_eco1 := $(handoff_eco1_top).v $(handoff_eco1_top).physical.v $(handoff_eco1_top).lef
handoff_timing_bonaire_hsm_eco1 := $(partition_timing_views)
handoff_check_inputs_bonaire_hsm_eco1 := $(foreach corner,$(handoff_corners),$(HANDOFF_ECO1)/hsm_layer/hsm_layer_$(corner).lib)

$(eval $(call handoff_level,bonaire_hsm,$(HANDOFF_ECO1),$(HANDOFF_ECO1_BUILD),bonaire_hsm_eco1))
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_constraints,bonaire_hsm,$(HANDOFF_ECO1),$(HANDOFF_ECO1_BUILD),bonaire_hsm_eco1,$(mode),$(corner)))))
$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_top_view,bonaire_hsm,$(HANDOFF_ECO1),$(HANDOFF_ECO1_BUILD),bonaire_hsm_eco1,$(corner))))

# the partition's files are copies of release 1.2's hand-off, and its SDC checks are that hand-off's
handoff_files_hsm_layer_eco1 := $(patsubst $(HANDOFF)/%,$(HANDOFF_ECO1)/%,$(handoff_files_hsm_layer))
$(handoff_files_hsm_layer_eco1): $(HANDOFF_ECO1)/hsm_layer/%: $(HANDOFF)/hsm_layer/%
	@mkdir -p $(@D)
	cp $< $@

# The skew schedule is the same plan, and its document is written from the clock skew check on the
# ECO's database at SS and FF. A check that misses a pin still gives the document, which lists the
# miss, but a session that ends without its summary fails.
handoff_eco1_skew := $(HANDOFF_ECO1)/logs/skew

define handoff_eco1_skew_corner
$(handoff_eco1_skew)/clock_skew/func/$(1)/summary.tsv: $(HANDOFF_ECO1_BUILD)/8_final.odb build/hsm_layer/8_final.odb \
  constraints/skew_schedule.tsv flow/skew_registers.tsv constraints/bonaire_hsm.func.sdc constraints/hsm_layer.func.sdc \
  scripts/clock_skew.tcl scripts/flat_load.tcl
	@rm -rf $$(@D)
	$(call handoff_run,bonaire_hsm.skew.$(1),{ TOP=bonaire_hsm BLOCK=hsm_layer TOP_NETLIST=$(HANDOFF_ECO1_BUILD)/8_final.v \
	  TOP_SPEF=$(HANDOFF_ECO1_BUILD)/8_final.spef BLOCK_NETLIST=build/hsm_layer/8_final.v \
	  BLOCK_SPEF=build/hsm_layer/8_final.spef OUT=$(handoff_eco1_skew) CLOCKS=propagated MODE=func CORNER=$(1) \
	  SCHEDULE=constraints/skew_schedule.tsv REGISTERS=flow/skew_registers.tsv \
	  $(STA) -no_init -no_splash -exit scripts/clock_skew.tcl || test -s $$@; },$(HANDOFF_ECO1),handoff-eco1)
	@grep -h -E "^clock_skew: (core_clk skew|scheduled|.* planned|FAIL)" $(HANDOFF_ECO1)/logs/bonaire_hsm.skew.$(1).log
endef

$(foreach corner,SS FF,$(eval $(call handoff_eco1_skew_corner,$(corner))))

$(handoff_eco1_top).skew_schedule.tsv: constraints/skew_schedule.tsv
$(handoff_eco1_top).skew_registers.tsv: flow/skew_registers.tsv
$(handoff_eco1_top).skew_schedule.tsv $(handoff_eco1_top).skew_registers.tsv:
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$(HANDOFF_ECO1)) $@

$(handoff_eco1_top).skew_schedule.rst: $(foreach corner,SS FF,$(handoff_eco1_skew)/clock_skew/func/$(corner)/summary.tsv) \
  $(HANDOFF_ECO1_BUILD)/8_final.odb constraints/skew_schedule.tsv flow/skew_registers.tsv scripts/skew_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/skew_table.py --schedule constraints/skew_schedule.tsv --registers flow/skew_registers.tsv \
	  --run $(handoff_eco1_skew) --run-name handoff-eco1 --def $(HANDOFF_ECO1_BUILD)/8_final.def --out $@
	@$(call handoff_record,$(HANDOFF_ECO1)) $@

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

$(eval $(call handoff_hold,hsm_layer,$(HANDOFF_ECO1),build/hsm_layer/8_final.odb,bonaire_hsm_eco1))
$(eval $(call handoff_hold,bonaire_hsm,$(HANDOFF_ECO1),$(HANDOFF_ECO1_BUILD)/8_final.odb,bonaire_hsm_eco1))

handoff_files_bonaire_hsm_eco1 += $(addprefix $(handoff_eco1_top).,skew_schedule.tsv skew_registers.tsv \
  skew_schedule.rst hold_buffers.tsv) $(HANDOFF_ECO1)/hsm_layer/hsm_layer.hold_buffers.tsv

# The layouts come first, as for release 1.2. HANDOFF_ECO1_STAGES= takes the views from a build
# folder as it stands.
HANDOFF_ECO1_STAGES := final-hsm_layer views-hsm_layer final-bonaire_hsm_eco1
handoff-eco1: $(HANDOFF_ECO1_STAGES) $(handoff_files_hsm_layer_eco1) $(handoff_files_bonaire_hsm_eco1) \
  $(handoff_checks_hsm_layer) $(handoff_checks_bonaire_hsm_eco1)
	@$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF_ECO1) --title "Bonaire-HSM hand-off, release 1.3" \
	  --build bonaire_hsm=$(HANDOFF_ECO1_BUILD) --copied hsm_layer=$(HANDOFF) --skew-run $(handoff_eco1_skew)

.PHONY: handoff handoff-eco1
