flow_default_goal := $(.DEFAULT_GOAL)

FLOW_THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
KLAYOUT ?= klayout
export FLOW_HOME ?= /opt/orfs/flow

STAMP := flow/scripts/stamp.sh
FLOW_SCRIPTS := flow/scripts/load.tcl

design_json_hsm_layer := designs/hsm_layer.json
design_json_bonaire_hsm := design.json
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# environment of one level's stage
flow_env = FLOW_SETTINGS=flow/$(1).tcl FLOW_BUILD=build/$(1) FLOW_DIR=flow FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=constraints/$(1).func.sdc FLOW_FINAL_IN=$(final_in_$(1)) TMPDIR=/tmp

# run one openroad stage and keep its log
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@$(call flow_env,$(1)) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@grep -h "FLW-000[4]\|FLW-0011\|FLW-0020" build/$(1)/logs/$(2).log || true
endef

define flow_level
build/$(1)/stamps/synth.md5: FORCE
	@$(STAMP) $$@ synth flow/$(1).tcl $(call rtl_files,$(design_json_$(1))) $(design_json_$(1)) \
	  flow/scripts/synth.tcl flow/cells/clock_gate.v

build/$(1)/1_synth.v: build/$(1)/stamps/synth.md5
	@mkdir -p build/$(1)/logs
	@echo "$(1): synth"
	@$(call flow_env,$(1)) FLOW_OUT=build/$(1)/1_synth RTL_FILES="$(call rtl_files,$(design_json_$(1)))" \
	  $(YOSYS) -c flow/scripts/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@cat build/$(1)/1_synth.count

build/$(1)/stamps/floorplan.md5: FORCE build/$(1)/1_synth.v $(floorplan_inputs_$(1))
	@$(STAMP) $$@ synth,floorplan,scan flow/$(1).tcl build/$(1)/1_synth.v build/$(1)/1_synth.nonscan \
	  constraints/$(1).func.sdc $(FLOW_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/scan.tcl \
	  flow/scripts/pins.tcl flow/scripts/macros.tcl flow/scripts/ties.tcl $(floorplan_inputs_$(1))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.md5
	$(call openroad_stage,$(1),floorplan)

build/$(1)/stamps/pdn.md5: FORCE build/$(1)/2_floorplan.odb
	@$(STAMP) $$@ synth,floorplan,pdn flow/$(1).tcl build/$(1)/2_floorplan.odb constraints/$(1).func.sdc \
	  $(FLOW_SCRIPTS) flow/scripts/pdn.tcl

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn.md5
	$(call openroad_stage,$(1),pdn)

build/$(1)/stamps/gplace.md5: FORCE build/$(1)/3_pdn.odb
	@$(STAMP) $$@ synth,floorplan,scan,place flow/$(1).tcl build/$(1)/3_pdn.odb constraints/$(1).func.sdc \
	  $(FLOW_SCRIPTS) flow/scripts/gplace.tcl flow/scripts/scan.tcl

build/$(1)/4_gplace.odb: build/$(1)/stamps/gplace.md5
	$(call openroad_stage,$(1),gplace)

build/$(1)/stamps/place.md5: FORCE build/$(1)/4_gplace.odb
	@$(STAMP) $$@ synth,floorplan,place flow/$(1).tcl build/$(1)/4_gplace.odb constraints/$(1).func.sdc \
	  $(FLOW_SCRIPTS) flow/scripts/place.tcl

build/$(1)/5_place.odb: build/$(1)/stamps/place.md5
	$(call openroad_stage,$(1),place)

build/$(1)/pictures/$(1)_place.png: build/$(1)/5_place.odb flow/scripts/image.py
	@mkdir -p build/$(1)/pictures
	@$(KLAYOUT) -zz -r flow/scripts/image.py -rd layout=build/$(1)/5_place.def -rd lefs="$(image_lefs_$(1))" -rd out=$$@

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
gplace-$(1): build/$(1)/4_gplace.odb
place-$(1): build/$(1)/5_place.odb build/$(1)/pictures/$(1)_place.png
image-$(1): build/$(1)/pictures/$(1)_place.png
check-floorplan-$(1): build/$(1)/5_place.odb
	@$(call flow_env,$(1)) FLOW_CHECK_ODB=build/$(1)/5_place.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gplace-$(1) place-$(1) image-$(1) check-floorplan-$(1)
endef

# lefs for the pictures
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
image_lefs_hsm_layer := $(kit_lef)/asap7_tech_1x_201209.lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(kit_lef)/asap7sc7p5t_28_R_1x_220121a.lef $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef
image_lefs_bonaire_hsm := $(image_lefs_hsm_layer) $(kit_lef)/fakeram7_256x32.lef $(kit_lef)/fakeregfile_32x46.lef \
  build/hsm_layer/views/hsm_layer.lef

# The top is floorplanned and placed on the partition's abstract and its timing view at SS, which
# the views stage writes with it, and repaired against the views of every corner from the clock
# tree on.
partition_timing_views := build/hsm_layer/views/hsm_layer_SS.lib build/hsm_layer/views/hsm_layer_TT.lib \
  build/hsm_layer/views/hsm_layer_FF.lib
floorplan_inputs_bonaire_hsm := build/hsm_layer/views/hsm_layer.lef

$(foreach level,hsm_layer bonaire_hsm,$(eval $(call flow_level,$(level))))

# clock tree, routing, ECO and finishing, one checkpoint a stage
BACK_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/corners.tcl flow/scripts/clocks.tcl

# hold of the scan paths, in shift mode, on the routed database
define eco_shift_pass
	@for corner in SS FF; do \
	  echo "$(1): eco shift $$$$corner"; \
	  $(call flow_env,$(1)) FLOW_ECO_IN=7_3_eco $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	    > build/$(1)/logs/eco_extract_shift_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(1)/logs/eco_extract_shift_$$$$corner.log; exit 1; }; \
	  $(call flow_env,$(1)) FLOW_SDC=constraints/$(1).shift.sdc FLOW_ECO_IN=7_3_eco FLOW_ECO_PASS=shift \
	    FLOW_ECO_CORNERS=$$$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco.tcl \
	    > build/$(1)/logs/eco_shift_$$$$corner.log 2>&1 || { tail -20 build/$(1)/logs/eco_shift_$$$$corner.log; exit 1; }; \
	done
endef

# the scheduled clock pins measured at FF, then measured and trimmed at SS for both corners, on
# the global route or the routed database; a session a corner
define clock_trim_pass
	@echo "$(1): clock trim $(2)"
	@$(call flow_env,$(1)) FLOW_TRIM_IN=$(2) FLOW_TRIM_OUT=$(3) FLOW_TRIM_CORNER=FF $(OPENROAD) -no_init -no_splash \
	  -exit flow/scripts/clock_trim.tcl > build/$(1)/logs/clock_trim_$(2)_FF.log 2>&1 \
	  || { tail -20 build/$(1)/logs/clock_trim_$(2)_FF.log; exit 1; }
	@$(call flow_env,$(1)) FLOW_TRIM_IN=$(2) FLOW_TRIM_OUT=$(3) $(OPENROAD) -no_init -no_splash -exit \
	  flow/scripts/clock_trim.tcl > build/$(1)/logs/clock_trim_$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/clock_trim_$(2).log; exit 1; }
	@grep -h "FLW-006[2-8]\|FLW-008[5-7]" build/$(1)/logs/clock_trim_$(2).log || true
endef

# the mission-mode repair of the routed database, from the trimmed one where the level trims its
# clocks; a level that lists eco(corners) repairs one corner a session, each on a new extraction
define eco_func_pass
	@echo "$(1): eco func from $(2)"
	@$(call flow_env,$(1)) FLOW_ECO_IN=$(2) $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	  > build/$(1)/logs/eco_extract.log 2>&1 || { tail -20 build/$(1)/logs/eco_extract.log; exit 1; }
	$(if $(eco_corners_$(1)),$(call eco_func_corners,$(1),$(2)),$(call eco_func_session,$(1),$(2)))
endef

define eco_func_session
	@$(call flow_env,$(1)) FLOW_ECO_IN=$(2) $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco.tcl \
	  > build/$(1)/logs/eco.log 2>&1 || { tail -20 build/$(1)/logs/eco.log; exit 1; }
	@grep -h "FLW-000[4]\|FLW-0011\|FLW-0020" build/$(1)/logs/eco.log || true
endef

define eco_func_corners
	@source=$(2); for corner in $(eco_corners_$(1)); do \
	  echo "$(1): eco func $$$$corner"; \
	  if [ $$$$source = 7_3_eco ]; then \
	    $(call flow_env,$(1)) FLOW_ECO_IN=7_3_eco $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	      > build/$(1)/logs/eco_extract_func_$$$$corner.log 2>&1 \
	      || { tail -20 build/$(1)/logs/eco_extract_func_$$$$corner.log; exit 1; }; \
	  fi; \
	  $(call flow_env,$(1)) FLOW_ECO_IN=$$$$source FLOW_ECO_CORNERS=$$$$corner $(OPENROAD) -no_init -no_splash -exit \
	    flow/scripts/eco.tcl > build/$(1)/logs/eco_func_$$$$corner.log 2>&1 \
	    || { tail -20 build/$(1)/logs/eco_func_$$$$corner.log; exit 1; }; \
	  grep -h "FLW-0030\|FLW-0073" build/$(1)/logs/eco_func_$$$$corner.log; \
	  source=7_3_eco; \
	done
endef

# hold of the generated clocks' paths in mission mode, at FF alone
define eco_hold_pass
	@echo "$(1): eco hold FF"
	@$(call flow_env,$(1)) FLOW_ECO_IN=7_3_eco $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	  > build/$(1)/logs/eco_extract_hold_FF.log 2>&1 || { tail -20 build/$(1)/logs/eco_extract_hold_FF.log; exit 1; }
	@$(call flow_env,$(1)) FLOW_ECO_IN=7_3_eco FLOW_ECO_PASS=hold FLOW_ECO_CORNERS=FF $(OPENROAD) -no_init -no_splash \
	  -exit flow/scripts/eco.tcl > build/$(1)/logs/eco_hold_FF.log 2>&1 || { tail -20 build/$(1)/logs/eco_hold_FF.log; exit 1; }
endef

# a list from a level's settings, read by tclsh
settings_list = $(shell echo 'source flow/$(1).tcl; if {[info exists $(2)]} {puts $$$(2)}' | tclsh)

# one closing pass after the routed repair, on a new extraction of its input: trim (in rounds, each
# on a new extraction: flow/scripts/trim_rounds.sh), or MODE:CORNER
# with MODE electrical, func or shift; each pass is a stage of its own, with its stamp and database
define close_pass
build/$(1)/stamps/close$(2).md5: FORCE build/$(1)/$(4).odb
	@$(STAMP) $$@ synth,floorplan,place,cts,route,trim,eco,close flow/$(1).tcl build/$(1)/$(4).odb \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(BACK_SCRIPTS) flow/scripts/eco_extract.tcl \
	  flow/scripts/reroute.tcl $(if $(filter trim,$(3)),,flow/scripts/close.tcl flow/scripts/useful_skew.tcl) $(clock_trim_$(1))

build/$(1)/7_4_close$(2).odb: build/$(1)/stamps/close$(2).md5
	@echo "$(1): close $(2) $(3)"
	@$(call flow_env,$(1)) FLOW_ECO_IN=$(4) $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	  > build/$(1)/logs/close$(2).extract.log 2>&1 || { tail -20 build/$(1)/logs/close$(2).extract.log; exit 1; }
ifeq ($(3),trim)
	@$(call flow_env,$(1)) OPENROAD=$(OPENROAD) flow/scripts/trim_rounds.sh $(4) 7_4_close$(2) close$(2) \
	  > build/$(1)/logs/close$(2).log 2>&1 || { tail -20 build/$(1)/logs/close$(2).log; exit 1; }
	@grep -h "FLW-0144\|trim rounds" build/$(1)/logs/close$(2).log || true
else
	@$(call flow_env,$(1)) FLOW_SDC=constraints/$(1).$(if $(filter shift:%,$(3)),shift,func).sdc FLOW_CLOSE_IN=$(4) \
	  FLOW_CLOSE_OUT=7_4_close$(2) FLOW_CLOSE_PASS=$(word 1,$(subst :, ,$(3))) FLOW_CLOSE_CORNER=$(word 2,$(subst :, ,$(3))) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/close.tcl > build/$(1)/logs/close$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/close$(2).log; exit 1; }
	@grep -h "FLW-0030\|FLW-007[0-3]\|FLW-0083" build/$(1)/logs/close$(2).log || true
endif
endef

# the closing passes of a level that lists them in close(passes), chained from the routed repair
define close_stage
close_passes_$(1) := $(call settings_list,$(1),close(passes))
close_count_$(1) := $$(words $$(close_passes_$(1)))
$$(foreach index,$$(shell seq 1 $$(close_count_$(1))),$$(eval $$(call close_pass,$(1),$$(index),$$(word $$(index),$$(close_passes_$(1))),$$(if $$(filter 1,$$(index)),7_3_eco,7_4_close$$(shell expr $$(index) - 1)))))
final_in_$(1) := 7_4_close$$(close_count_$(1))

close-$(1): build/$(1)/$$(final_in_$(1)).odb
.PHONY: close-$(1)
endef

define back_end
build/$(1)/stamps/cts.md5: FORCE build/$(1)/5_place.odb $(cts_inputs_$(1))
	@$(STAMP) $$@ synth,floorplan,place,cts flow/$(1).tcl build/$(1)/5_place.odb constraints/$(1).func.sdc \
	  $(BACK_SCRIPTS) flow/scripts/cts.tcl $(cts_inputs_$(1))

build/$(1)/6_cts.odb: build/$(1)/stamps/cts.md5
	$(call openroad_stage,$(1),cts)

build/$(1)/stamps/grt.md5: FORCE build/$(1)/6_cts.odb $(grt_inputs_$(1))
	@$(STAMP) $$@ synth,floorplan,place,cts,route,trim flow/$(1).tcl build/$(1)/6_cts.odb constraints/$(1).func.sdc \
	  $(BACK_SCRIPTS) flow/scripts/groute.tcl $(clock_trim_$(1))

build/$(1)/7_1_grt.odb: build/$(1)/stamps/grt.md5
	$(call openroad_stage,$(1),groute)
	$(if $(clock_trim_$(1)),$(call clock_trim_pass,$(1),7_1_grt,7_1_grt))

build/$(1)/stamps/route.md5: FORCE build/$(1)/7_1_grt.odb
	@$(STAMP) $$@ synth,floorplan,place,route flow/$(1).tcl build/$(1)/7_1_grt.odb $(BACK_SCRIPTS) \
	  flow/scripts/droute.tcl

build/$(1)/7_2_route.odb: build/$(1)/stamps/route.md5
	$(call openroad_stage,$(1),droute)

build/$(1)/stamps/eco.md5: FORCE build/$(1)/7_2_route.odb
	@$(STAMP) $$@ synth,floorplan,place,cts,route,trim,eco flow/$(1).tcl build/$(1)/7_2_route.odb \
	  constraints/$(1).func.sdc $(BACK_SCRIPTS) flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/reroute.tcl $(eco_inputs_$(1)) \
	  $(clock_trim_$(1))

build/$(1)/7_3_eco.odb: build/$(1)/stamps/eco.md5
	$(if $(clock_trim_$(1)),$(call openroad_stage,$(1),eco_extract),)
	$(if $(clock_trim_$(1)),$(call clock_trim_pass,$(1),7_2_route,7_2_trim),)
	$(call eco_func_pass,$(1),$(if $(clock_trim_$(1)),7_2_trim,7_2_route))
	$(if $(filter hold,$(eco_passes_$(1))),$(call eco_hold_pass,$(1)))
	$(if $(filter shift,$(eco_passes_$(1))),$(call eco_shift_pass,$(1)))

build/$(1)/stamps/final.md5: FORCE build/$(1)/$(final_in_$(1)).odb
	@$(STAMP) $$@ synth,floorplan,place,cts,route,final flow/$(1).tcl build/$(1)/$(final_in_$(1)).odb \
	  constraints/$(1).func.sdc $(BACK_SCRIPTS) flow/scripts/final.tcl

build/$(1)/8_final.odb: build/$(1)/stamps/final.md5
	$(call openroad_stage,$(1),final)

# The layout follows the content of what the stream reads, as the stages do. The stamp runs under
# make -n too (+), since -n would otherwise count it as rewritten and show the layout written again.
build/$(1)/stamps/gds.md5: FORCE build/$(1)/8_final.odb $(gds_inputs_$(1))
	+@$(STAMP) $$@ final flow/$(1).tcl build/$(1)/8_final.def flow/scripts/gds.py $(gds_inputs_$(1)) \
	  $(image_lefs_$(1)) $(gds_$(1)) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

build/$(1)/8_final.gds: build/$(1)/stamps/gds.md5
	@echo "$(1): gds"
	@$(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(1) -rd layout_def=build/$(1)/8_final.def \
	  -rd lefs="$(image_lefs_$(1))" -rd gds="$(gds_$(1))" -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd out=build/$(1)/8_final.gds > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }

# The final database timed as sign-off times it, one mode and one corner a session with the
# extraction read before the constraints. The six sessions run at once and share the threads.
build/$(1)/stamps/final_report.md5: FORCE build/$(1)/8_final.odb $(final_report_inputs_$(1))
	@$(STAMP) $$@ synth,floorplan flow/$(1).tcl build/$(1)/8_final.odb build/$(1)/8_final.spef \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(BACK_SCRIPTS) flow/scripts/final_report.tcl \
	  $(final_report_inputs_$(1))

build/$(1)/reports/final_summary.txt: build/$(1)/stamps/final_report.md5
	@echo "$(1): final report"
	@rm -f $$@; threads=$$$$(( $(FLOW_THREADS) / 6 )); [ $$$$threads -ge 1 ] || threads=1; sessions=""; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(call flow_env,$(1)) FLOW_THREADS=$$$$threads FLOW_SDC=constraints/$(1).$$$$mode.sdc FLOW_CORNER=$$$$corner \
	      $(OPENROAD) -no_init -no_splash -exit flow/scripts/final_report.tcl \
	      > build/$(1)/logs/final_$$$${mode}_$$$$corner.log 2>&1 & \
	    sessions="$$$$sessions $$$$!:final_$$$${mode}_$$$$corner"; \
	  done; \
	done; \
	status=0; \
	for session in $$$$sessions; do \
	  wait $$$${session%%:*} || { tail -20 build/$(1)/logs/$$$${session#*:}.log; status=1; }; \
	done; \
	[ $$$$status -eq 0 ] || exit 1; \
	for session in $$$$sessions; do grep -h "FLW-0100" build/$(1)/logs/$$$${session#*:}.log; done > $$@.lines; \
	cat $$@.lines; \
	count=$$$$(wc -l < $$@.lines); \
	[ $$$$count -eq 6 ] || { echo "$(1): $$$$count of 6 final report sessions gave figures"; exit 1; }; \
	sed 's/.*FLW-0100\] final //' $$@.lines > $$@; \
	rm $$@.lines

build/$(1)/pictures/$(1)_final.png: build/$(1)/8_final.odb flow/scripts/image.py
	@mkdir -p build/$(1)/pictures
	@$(KLAYOUT) -zz -r flow/scripts/image.py -rd layout=build/$(1)/8_final.def -rd lefs="$(image_lefs_$(1))" -rd out=$$@

build/$(1)/pictures/$(1)_route.png: build/$(1)/8_final.gds flow/scripts/route_image.py
	@mkdir -p build/$(1)/pictures
	@$(KLAYOUT) -zz -r flow/scripts/route_image.py -rd gds=build/$(1)/8_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$$@

cts-$(1): build/$(1)/6_cts.odb
groute-$(1): build/$(1)/7_1_grt.odb
route-$(1): build/$(1)/7_2_route.odb
eco-$(1): build/$(1)/7_3_eco.odb
final-$(1): build/$(1)/8_final.gds build/$(1)/reports/final_summary.txt build/$(1)/pictures/$(1)_route.png \
  build/$(1)/pictures/$(1)_final.png

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1)
endef

# the kit's cell layouts and the macros' for the stream
kit_gds := $(FLOW_HOME)/platforms/asap7/gds
gds_hsm_layer := $(kit_gds)/asap7sc7p5t_28_L_220121a.gds $(kit_gds)/asap7sc7p5t_28_R_220121a.gds \
  $(kit_gds)/asap7sc7p5t_28_SL_220121a.gds
gds_bonaire_hsm := $(gds_hsm_layer) \
  build/hsm_layer/8_final.gds

gds_inputs_bonaire_hsm := build/hsm_layer/8_final.gds
eco_passes_hsm_layer := $(call settings_list,hsm_layer,eco(passes))
eco_inputs_hsm_layer := constraints/hsm_layer.shift.sdc
eco_passes_bonaire_hsm := $(call settings_list,bonaire_hsm,eco(passes))
eco_corners_bonaire_hsm := $(call settings_list,bonaire_hsm,eco(corners))
eco_inputs_bonaire_hsm := constraints/bonaire_hsm.shift.sdc
clock_trim_bonaire_hsm := flow/scripts/clock_trim.tcl flow/scripts/trim_rounds.sh flow/scripts/schedule.tcl flow/scripts/reroute.tcl \
  constraints/skew_schedule.tsv build/hsm_layer/views/hsm_layer_SS.clock build/hsm_layer/views/hsm_layer_FF.clock
grt_inputs_bonaire_hsm := build/hsm_layer/views/hsm_layer_SS.clock build/hsm_layer/views/hsm_layer_FF.clock
cts_inputs_bonaire_hsm := flow/scripts/schedule.tcl flow/scripts/rename_clock_nets.tcl constraints/skew_schedule.tsv $(partition_timing_views)

final_report_inputs_bonaire_hsm := $(partition_timing_views)

final_in_hsm_layer := 7_3_eco
$(eval $(call close_stage,bonaire_hsm))

# The top's heads pass: one more shift pass at FF on the last closing pass's database, with the
# hold margin at the heads of the core_clk chains that flat timing needs at FF
# (flow/bonaire_hsm_heads.tcl), since the flat reference moves between layouts by more than the
# closing passes' margin allows for. It changes only the scan inputs' hold buffers and adds none
# to a mission path.
heads_in_bonaire_hsm := $(final_in_bonaire_hsm)
build/bonaire_hsm/stamps/heads.md5: FORCE build/bonaire_hsm/$(heads_in_bonaire_hsm).odb
	@$(STAMP) $@ synth,floorplan,place,cts,route,trim,eco,close flow/bonaire_hsm_heads.tcl \
	  build/bonaire_hsm/$(heads_in_bonaire_hsm).odb constraints/bonaire_hsm.shift.sdc $(BACK_SCRIPTS) \
	  flow/scripts/eco_extract.tcl flow/scripts/reroute.tcl flow/scripts/close.tcl flow/scripts/useful_skew.tcl

build/bonaire_hsm/7_5_heads.odb: build/bonaire_hsm/stamps/heads.md5
	@echo "bonaire_hsm: heads shift:FF"
	@$(call flow_env,bonaire_hsm) FLOW_ECO_IN=$(heads_in_bonaire_hsm) $(OPENROAD) -no_init -no_splash -exit \
	  flow/scripts/eco_extract.tcl > build/bonaire_hsm/logs/heads.extract.log 2>&1 \
	  || { tail -20 build/bonaire_hsm/logs/heads.extract.log; exit 1; }
	@$(call flow_env,bonaire_hsm) FLOW_SETTINGS=flow/bonaire_hsm_heads.tcl FLOW_SDC=constraints/bonaire_hsm.shift.sdc \
	  FLOW_CLOSE_IN=$(heads_in_bonaire_hsm) FLOW_CLOSE_OUT=7_5_heads FLOW_CLOSE_PASS=shift FLOW_CLOSE_CORNER=FF \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/close.tcl > build/bonaire_hsm/logs/heads.log 2>&1 \
	  || { tail -20 build/bonaire_hsm/logs/heads.log; exit 1; }
	@grep -h "FLW-0030\|FLW-007[0-3]\|FLW-008[13]" build/bonaire_hsm/logs/heads.log || true

# The top's last setup repair, after the heads pass: mission passes at SS in rounds, each measured
# on the extraction of its input, and the best-measured database goes on
# (flow/scripts/setup_rounds.sh), since a pass times the nets whose pins it changes without their
# wires.
setup_in_bonaire_hsm := 7_5_heads
build/bonaire_hsm/stamps/setup.md5: FORCE build/bonaire_hsm/$(setup_in_bonaire_hsm).odb
	@$(STAMP) $@ synth,floorplan,place,cts,route,trim,eco,close flow/bonaire_hsm.tcl \
	  build/bonaire_hsm/$(setup_in_bonaire_hsm).odb constraints/bonaire_hsm.func.sdc $(BACK_SCRIPTS) \
	  flow/scripts/eco_extract.tcl flow/scripts/reroute.tcl flow/scripts/close.tcl flow/scripts/useful_skew.tcl \
	  flow/scripts/setup_rounds.sh

build/bonaire_hsm/7_6_setup.odb: build/bonaire_hsm/stamps/setup.md5
	@echo "bonaire_hsm: setup rounds func:SS"
	@$(call flow_env,bonaire_hsm) OPENROAD=$(OPENROAD) flow/scripts/setup_rounds.sh $(setup_in_bonaire_hsm) 7_6_setup \
	  setup > build/bonaire_hsm/logs/setup.log 2>&1 || { tail -20 build/bonaire_hsm/logs/setup.log; exit 1; }
	@grep -h "FLW-0030\|setup rounds" build/bonaire_hsm/logs/setup.log build/bonaire_hsm/logs/setup_r*.log || true
final_in_bonaire_hsm := 7_6_setup

$(foreach level,hsm_layer bonaire_hsm,$(eval $(call back_end,$(level))))

# the pictures of the last build, copied into the checkout only on request
pictures: $(foreach level,hsm_layer bonaire_hsm,$(foreach stage,place final route, \
  build/$(level)/pictures/$(level)_$(stage).png)) build/bonaire_hsm/pictures/bonaire_hsm_density_place.png \
  build/bonaire_hsm/pictures/bonaire_hsm_congestion_grt.png
	cp $^ runs/
	cp build/bonaire_hsm/reports/congestion_grt.txt runs/bonaire_hsm_congestion_grt.txt

# the top's floorplan judged before detailed routing: standard-cell density of the placement, and
# the global router's usage against capacity per bin, as pictures, with a summary of the FIFO
# blocks, their rows and the hit-store band
build/bonaire_hsm/pictures/bonaire_hsm_density_place.png: build/bonaire_hsm/5_place.odb flow/scripts/density_image.py
	@mkdir -p build/bonaire_hsm/pictures
	@$(KLAYOUT) -zz -r flow/scripts/density_image.py -rd layout=build/bonaire_hsm/5_place.def \
	  -rd lefs="$(image_lefs_bonaire_hsm)" -rd out=$@

build/bonaire_hsm/reports/congestion_grt.tsv: build/bonaire_hsm/7_1_grt.odb flow/scripts/congestion_map.tcl
	@$(call flow_env,bonaire_hsm) FLOW_MAP_ODB=build/bonaire_hsm/7_1_grt.odb FLOW_MAP_OUT=$@ $(OPENROAD) -no_init \
	  -no_splash -exit flow/scripts/congestion_map.tcl > build/bonaire_hsm/logs/congestion_map.log 2>&1 \
	  || { tail -20 build/bonaire_hsm/logs/congestion_map.log; exit 1; }

build/bonaire_hsm/reports/congestion_grt.txt: build/bonaire_hsm/reports/congestion_grt.tsv flow/scripts/congestion_summary.py
	@$(PYTHON) flow/scripts/congestion_summary.py $< > $@

build/bonaire_hsm/pictures/bonaire_hsm_congestion_grt.png: build/bonaire_hsm/reports/congestion_grt.txt \
  flow/scripts/congestion_image.py
	@mkdir -p build/bonaire_hsm/pictures
	@$(KLAYOUT) -zz -r flow/scripts/congestion_image.py -rd map=build/bonaire_hsm/reports/congestion_grt.tsv -rd out=$@

congestion-bonaire_hsm: build/bonaire_hsm/pictures/bonaire_hsm_congestion_grt.png \
  build/bonaire_hsm/pictures/bonaire_hsm_density_place.png
	@cat build/bonaire_hsm/reports/congestion_grt.txt

# partition views from the routed database, one corner a session
build/hsm_layer/stamps/views.md5: FORCE build/hsm_layer/8_final.odb build/hsm_layer/8_final.gds
	@$(STAMP) $@ synth,final flow/hsm_layer.tcl build/hsm_layer/8_final.odb constraints/hsm_layer.func.sdc \
	  $(BACK_SCRIPTS) flow/scripts/views.tcl

$(floorplan_inputs_bonaire_hsm) $(partition_timing_views) &: build/hsm_layer/stamps/views.md5
	@mkdir -p build/hsm_layer/views build/hsm_layer/logs
	@for corner in SS TT FF; do \
	  echo "hsm_layer: views $$corner"; \
	  $(call flow_env,hsm_layer) FLOW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/views.tcl \
	    > build/hsm_layer/logs/views_$$corner.log 2>&1 || { tail -20 build/hsm_layer/logs/views_$$corner.log; exit 1; }; \
	done

views-hsm_layer: $(floorplan_inputs_bonaire_hsm) $(partition_timing_views)

# the partition's register count and mean clock insertion at SS and FF, for the top's clock trims
partition_clock := build/hsm_layer/views/hsm_layer_SS.clock build/hsm_layer/views/hsm_layer_FF.clock

build/hsm_layer/stamps/partition_clock.md5: FORCE build/hsm_layer/8_final.odb
	@$(STAMP) $@ synth,final flow/hsm_layer.tcl build/hsm_layer/8_final.odb build/hsm_layer/8_final.spef \
	  constraints/hsm_layer.func.sdc $(BACK_SCRIPTS) flow/scripts/partition_clock.tcl

$(partition_clock) &: build/hsm_layer/stamps/partition_clock.md5
	@mkdir -p build/hsm_layer/views build/hsm_layer/logs
	@for corner in SS FF; do \
	  echo "hsm_layer: partition clock $$corner"; \
	  $(call flow_env,hsm_layer) FLOW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/partition_clock.tcl \
	    > build/hsm_layer/logs/partition_clock_$$corner.log 2>&1 \
	    || { tail -20 build/hsm_layer/logs/partition_clock_$$corner.log; exit 1; }; \
	  grep -h "FLW-0093" build/hsm_layer/logs/partition_clock_$$corner.log; \
	done

partition-clock: $(partition_clock)

# cell counts of the partition at each accepted ingress depth
cells-hsm_layer:
	@mkdir -p build/hsm_layer/depth
	@for depth in 4 8 16; do \
	  $(call flow_env,hsm_layer) FLOW_OUT=build/hsm_layer/depth/depth$$depth SYNTH_PARAMETERS="INGRESS_DEPTH $$depth" \
	    RTL_FILES="$(call rtl_files,$(design_json_hsm_layer))" $(YOSYS) -c flow/scripts/synth.tcl \
	    > build/hsm_layer/depth/depth$$depth.log 2>&1 || { tail -20 build/hsm_layer/depth/depth$$depth.log; exit 1; }; \
	  echo "INGRESS_DEPTH $$depth: $$(cat build/hsm_layer/depth/depth$$depth.count)"; \
	done

# continuous integration: the partition through global placement, then the floorplan rules
ci-flow: gplace-hsm_layer
	@$(call flow_env,hsm_layer) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the floorplan check must refuse a copy with lnk_clk on the wrong edge
check-floorplan-demo: build/hsm_layer/4_gplace.odb
	@$(call flow_env,hsm_layer) $(OPENROAD) -no_init -no_splash -exit flow/scripts/misplace_pin.tcl \
	  > build/hsm_layer/logs/misplace_pin.log 2>&1
	@$(call flow_env,hsm_layer) FLOW_CHECK_ODB=build/hsm_layer/misplaced_pin.odb $(OPENROAD) -no_init -no_splash \
	  -exit scripts/check_floorplan.tcl > build/hsm_layer/logs/check_demo.log 2>&1; status=$$?; \
	  grep "FAIL" build/hsm_layer/logs/check_demo.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL pin lnk_clk" build/hsm_layer/logs/check_demo.log; then \
	    echo "check_floorplan refuses the misplaced pin"; else echo "check_floorplan missed the misplaced pin"; exit 1; fi

# worst setup and hold at each memory macro's inputs and outputs on the final top, at SS and FF, one
# corner a session: the figures from which the skew schedule's macro offsets are derived
macro-paths: build/bonaire_hsm/8_final.odb
	@for corner in SS FF; do \
	  $(call flow_env,bonaire_hsm) FLOW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit scripts/macro_paths.tcl \
	    > build/bonaire_hsm/logs/macro_paths_$$corner.log 2>&1 || { tail -20 build/bonaire_hsm/logs/macro_paths_$$corner.log; exit 1; }; \
	  echo "macro paths at $$corner: build/bonaire_hsm/reports/macro_paths_$$corner.tsv"; \
	done

# the top's floorplan rules on its plan (block arrangement, orientations, the gap of finding A1,
# port rows), which CI can check without the routed partition; and the plan with layer 0's hit
# stores where release 1.1 placed them, which the check must refuse
check-top-plan:
	@$(TCLSH) scripts/check_top_plan.tcl flow/bonaire_hsm.tcl

check-top-plan-demo:
	@mkdir -p build/bonaire_hsm/logs
	@$(TCLSH) scripts/check_top_plan.tcl flow/bonaire_hsm.tcl tests/cases/top_plan_a1_gap.tcl \
	  > build/bonaire_hsm/logs/check_top_plan_demo.log 2>&1; status=$$?; \
	  grep "FAIL" build/bonaire_hsm/logs/check_top_plan_demo.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL request block: the inner pin face" build/bonaire_hsm/logs/check_top_plan_demo.log; \
	  then echo "check_top_plan refuses the hit stores of layer 0 at release 1.1's place"; \
	  else echo "check_top_plan missed the hit stores of layer 0 at release 1.1's place"; exit 1; fi

.PHONY: views-hsm_layer partition-clock cells-hsm_layer ci-flow check-floorplan-demo check-top-plan check-top-plan-demo \
  macro-paths congestion-bonaire_hsm pictures FORCE
FORCE:

.DEFAULT_GOAL := $(flow_default_goal)

# Every level to GDS, then the whole sign-off of each and the project's own checks, with the 15
# cores shared out: the partition's flow (with the top's synthesis beside it), then the top's flow
# to its clock tree beside the partition's sign-off, the rest of the top's flow on every core once
# that sign-off has ended, then the top's sign-off beside the own checks, which read the flow's
# final netlists and extraction. Where sign-off's export of a level differs from the flow's
# files, the own checks run again on sign-off's. A stage's result does not depend on its
# thread count (the top's global placement at 6 and 8 threads, a closing pass with its detailed
# routing at 6 and 8, and the first closing trim at 8 and 11, route-r5 and route-r6, gave
# byte-identical databases). SIGNOFF_FLAGS = --release applies
# the release bars.
SIGNOFF_RUNS := build/signoff_runs
SIGNOFF_THREADS_PARTITION ?= 14
SIGNOFF_THREADS_TOP ?= 11
SIGNOFF_THREADS_ALL ?= 15
SIGNOFF_JOBS_PARTITION ?= 4
SIGNOFF_JOBS_TOP ?= 6
SIGNOFF_FLAGS ?=
# The recipe calls make through a variable of its own, not $(MAKE), so that 'make -n signoff' only
# prints it: make runs any recipe line that names $(MAKE) even under -n, and this one starts the
# sign-off runs.
signoff_make := $(MAKE) --no-print-directory
signoff_minutes = $$(( ($$(date +%s) - start) / 60 ))
signoff:
	@start=$$(date +%s); status=0; \
	$(signoff_make) -j 2 FLOW_THREADS=$(SIGNOFF_THREADS_PARTITION) final-hsm_layer views-hsm_layer \
	  build/bonaire_hsm/1_synth.v || exit 1; \
	echo "partition built in $(signoff_minutes) min"; \
	( $(SIGNOFF) run signoff/hsm_layer.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/full_hsm_layer \
	  -j $(SIGNOFF_JOBS_PARTITION) > build/hsm_layer/logs/signoff.log 2>&1; echo $$? > build/hsm_layer/logs/signoff.status; \
	  echo "hsm_layer sign-off ended after $(signoff_minutes) min" ) & \
	partition=$$!; \
	$(signoff_make) FLOW_THREADS=$(SIGNOFF_THREADS_TOP) cts-bonaire_hsm || { wait; exit 1; }; \
	echo "top's clock tree built in $(signoff_minutes) min"; \
	wait $$partition; \
	$(signoff_make) FLOW_THREADS=$(SIGNOFF_THREADS_ALL) final-bonaire_hsm || exit 1; \
	echo "layouts built in $(signoff_minutes) min"; \
	( $(SIGNOFF) run signoff/bonaire_hsm.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/full_bonaire_hsm \
	  -j $(SIGNOFF_JOBS_TOP) > build/bonaire_hsm/logs/signoff.log 2>&1; echo $$? > build/bonaire_hsm/logs/signoff.status; \
	  echo "bonaire_hsm sign-off ended after $(signoff_minutes) min" ) & \
	own=0; \
	if [ -f scripts/checks.mk ]; then \
	  $(signoff_make) -f scripts/checks.mk own-checks OWN_SOURCE=flow || own=1; \
	  echo "own checks on the flow's files ended after $(signoff_minutes) min"; \
	fi; \
	wait; \
	for level in hsm_layer bonaire_hsm; do \
	  tail -1 build/$$level/logs/signoff.log; \
	  test "$$(cat build/$$level/logs/signoff.status)" = 0 || status=1; \
	done; \
	if [ -f scripts/checks.mk ]; then \
	  if scripts/same_inputs.sh hsm_layer $(SIGNOFF_RUNS)/full_hsm_layer \
	    && scripts/same_inputs.sh bonaire_hsm $(SIGNOFF_RUNS)/full_bonaire_hsm; then \
	    test $$own -eq 0 || status=1; \
	  else \
	    echo "own checks again, on sign-off's files"; \
	    $(signoff_make) -f scripts/checks.mk own-checks OWN_SOURCE=signoff \
	      SIGNOFF_OUT_hsm_layer=$(SIGNOFF_RUNS)/full_hsm_layer SIGNOFF_OUT_bonaire_hsm=$(SIGNOFF_RUNS)/full_bonaire_hsm \
	      || status=1; \
	  fi; \
	fi; \
	echo "make signoff took $(signoff_minutes) min"; \
	exit $$status
