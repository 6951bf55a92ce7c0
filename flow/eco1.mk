# Release 1.3: the counter clear by write, as an ECO on release 1.2's routed top. Release 1.2's own
# stages are untouched; these start from its final database and netlist.
ECO1 := build/bonaire_hsm_eco1
ECO1_THREADS ?= $(FLOW_THREADS)
eco1_env = FLOW_SETTINGS=flow/bonaire_hsm_eco1.tcl FLOW_BUILD=$(ECO1) FLOW_DIR=flow FLOW_THREADS=$(ECO1_THREADS) \
  FLOW_SDC=constraints/bonaire_hsm.func.sdc TMPDIR=/tmp
ECO1_START := build/bonaire_hsm/8_final.odb
ECO1_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/eco1_common.tcl flow/scripts/scan.tcl flow/bonaire_hsm.tcl
eco1_passes := $(call settings_list,bonaire_hsm_eco1,eco1(passes))

# one step in a session of its own: script, log, extra environment
define eco1_step
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "bonaire_hsm_eco1: $(2)"
	@$(eco1_env) $(3) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(1).tcl > $(ECO1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ECO1)/logs/$(2).log; exit 1; }
	@grep -h "FLW-01[2-4][0-9]\|FLW-0030" $(ECO1)/logs/$(2).log || true
endef

# the repair passes of one round, chained from its input; with a routed input, each pass reads the
# extraction of its own input
define eco1_round
	@source=$(2); index=0; for pass in $(eco1_passes); do \
	  index=$$((index + 1)); mode=$${pass%%:*}; corner=$${pass##*:}; target=$(3)_$$index; \
	  echo "bonaire_hsm_eco1: repair $(1) $$mode $$corner"; \
	  spef=""; \
	  if [ "$(1)" != 1 ]; then \
	    $(eco1_env) FLOW_ECO_IN=$$source $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco_extract.tcl \
	      > $(ECO1)/logs/extract_$$target.log 2>&1 || { tail -20 $(ECO1)/logs/extract_$$target.log; exit 1; }; \
	    spef="FLOW_ECO1_SPEF=$(ECO1)/$$source.spef"; \
	  fi; \
	  env $(eco1_env) $$spef FLOW_SDC=constraints/bonaire_hsm.$$mode.sdc FLOW_ECO1_IN=$$source FLOW_ECO1_OUT=$$target \
	    FLOW_ECO1_PASS=$$mode FLOW_ECO1_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco1_repair.tcl \
	    > $(ECO1)/logs/repair_$$target.log 2>&1 || { tail -20 $(ECO1)/logs/repair_$$target.log; exit 1; }; \
	  grep -h "FLW-0136\|FLW-0030" $(ECO1)/logs/repair_$$target.log; \
	  source=$$target; \
	done; cp $(ECO1)/$$source.odb $(ECO1)/$(3).odb
endef

# 1 synthesis of the changed RTL with release 1.2's settings
$(ECO1)/stamps/synth.md5: FORCE eco-sources
	@$(STAMP) $@ synth flow/bonaire_hsm.tcl $(call rtl_files,eco/design.json) eco/design.json \
	  flow/scripts/synth.tcl flow/cells/clock_gate.v

$(ECO1)/1_synth.v: $(ECO1)/stamps/synth.md5
	@mkdir -p $(ECO1)/logs
	@echo "bonaire_hsm_eco1: synth"
	@FLOW_SETTINGS=flow/bonaire_hsm.tcl FLOW_BUILD=$(ECO1) FLOW_DIR=flow FLOW_THREADS=$(ECO1_THREADS) TMPDIR=/tmp \
	  FLOW_OUT=$(ECO1)/1_synth RTL_FILES="$(call rtl_files,eco/design.json)" \
	  $(YOSYS) -c flow/scripts/synth.tcl > $(ECO1)/logs/synth.log 2>&1 || { tail -20 $(ECO1)/logs/synth.log; exit 1; }
	@cat $(ECO1)/1_synth.count

# 2 register-by-register comparison and the patch
$(ECO1)/stamps/compare.md5: FORCE $(ECO1)/1_synth.v build/bonaire_hsm/8_final.odb
	@$(STAMP) $@ synth flow/bonaire_hsm_eco1.tcl $(ECO1)/1_synth.v build/bonaire_hsm/8_final.v build/bonaire_hsm/1_synth.v \
	  flow/scripts/eco1_compare.py

$(ECO1)/2_patch.txt: $(ECO1)/stamps/compare.md5
	@mkdir -p $(ECO1)/logs
	@echo "bonaire_hsm_eco1: compare"
	@$(PYTHON) flow/scripts/eco1_compare.py --frozen build/bonaire_hsm/8_final.v --frozen-synth build/bonaire_hsm/1_synth.v \
	  --new $(ECO1)/1_synth.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --report $(ECO1)/2_compare.rpt --patch $@ \
	  > $(ECO1)/logs/compare.log 2>&1 || { tail -20 $(ECO1)/logs/compare.log; exit 1; }
	@grep -v "^added\|^changed\|^point" $(ECO1)/2_compare.rpt

# 2 the patch in the frozen database; 3 placement; 4 clock taps and scan; 5 repair before routing;
# 6 routing. The lists of each step's cells and nets go to the reports folder.
$(ECO1)/stamps/netlist.md5: FORCE $(ECO1)/2_patch.txt build/bonaire_hsm/8_final.odb
	@$(STAMP) $@ synth,final flow/bonaire_hsm_eco1.tcl $(ECO1)/2_patch.txt $(ECO1_START) $(ECO1_SCRIPTS) \
	  flow/scripts/eco1_netlist.tcl

$(ECO1)/3_netlist.odb: $(ECO1)/stamps/netlist.md5
	@mkdir -p $(ECO1)/reports; rm -f $(ECO1)/reports/eco1_netlist.* $(ECO1)/reports/eco1_frozen.nets
	$(call eco1_step,eco1_netlist,netlist,FLOW_ECO1_START=$(ECO1_START))

$(ECO1)/stamps/place.md5: FORCE $(ECO1)/3_netlist.odb
	@$(STAMP) $@ synth,final flow/bonaire_hsm_eco1.tcl $(ECO1)/3_netlist.odb $(ECO1_SCRIPTS) flow/scripts/eco1_place.tcl

$(ECO1)/4_place.odb: $(ECO1)/stamps/place.md5
	$(call eco1_step,eco1_place,place)

$(ECO1)/stamps/scan.md5: FORCE $(ECO1)/4_place.odb
	@$(STAMP) $@ synth,final flow/bonaire_hsm_eco1.tcl $(ECO1)/4_place.odb $(ECO1_SCRIPTS) flow/scripts/eco1_scan.tcl

$(ECO1)/5_scan.odb: $(ECO1)/stamps/scan.md5
	@rm -f $(ECO1)/reports/eco1_scan.* $(ECO1)/reports/eco1_repair_*
	$(call eco1_step,eco1_scan,scan)

$(ECO1)/stamps/repair.md5: FORCE $(ECO1)/5_scan.odb
	@$(STAMP) $@ synth,cts,eco,eco1,final flow/bonaire_hsm_eco1.tcl $(ECO1)/5_scan.odb $(ECO1)/2_patch.txt $(ECO1_SCRIPTS) \
	  flow/scripts/eco1_repair.tcl flow/scripts/corners.tcl flow/scripts/clocks.tcl \
	  constraints/bonaire_hsm.func.sdc constraints/bonaire_hsm.shift.sdc $(partition_timing_views)

$(ECO1)/6_repair.odb: $(ECO1)/stamps/repair.md5
	@rm -f $(ECO1)/reports/eco1_repair_*
	$(call eco1_round,1,5_scan,6_repair)

$(ECO1)/stamps/route.md5: FORCE $(ECO1)/6_repair.odb
	@$(STAMP) $@ synth,place,route,final flow/bonaire_hsm_eco1.tcl $(ECO1)/6_repair.odb $(ECO1_SCRIPTS) \
	  flow/scripts/eco1_route.tcl flow/scripts/reroute.tcl

$(ECO1)/7_route.odb: $(ECO1)/stamps/route.md5
	$(call eco1_step,eco1_route,route,FLOW_ECO1_IN=6_repair FLOW_ECO1_OUT=7_route)

# the second round on the extracted timing, and its route; nothing changes after it
$(ECO1)/stamps/close.md5: FORCE $(ECO1)/7_route.odb $(ECO1)/2_patch.txt
	@$(STAMP) $@ synth,place,cts,eco,eco1,route,final flow/bonaire_hsm_eco1.tcl $(ECO1)/7_route.odb $(ECO1)/2_patch.txt $(ECO1_SCRIPTS) \
	  flow/scripts/eco1_repair.tcl flow/scripts/eco1_route.tcl flow/scripts/eco_extract.tcl flow/scripts/corners.tcl \
	  flow/scripts/clocks.tcl flow/scripts/reroute.tcl constraints/bonaire_hsm.func.sdc constraints/bonaire_hsm.shift.sdc \
	  $(partition_timing_views)

$(ECO1)/7_close.odb: $(ECO1)/stamps/close.md5
	@rm -f $(ECO1)/reports/eco1_repair_7_repair*
	$(call eco1_round,2,7_route,7_repair)
	$(call eco1_step,eco1_route,close,FLOW_ECO1_IN=7_repair FLOW_ECO1_OUT=7_close)

# fill, the final database and its extraction, as release 1.2's final stage writes them
$(ECO1)/stamps/final.md5: FORCE $(ECO1)/7_close.odb
	@$(STAMP) $@ synth,place,cts,route,final flow/bonaire_hsm_eco1.tcl $(ECO1)/7_close.odb $(ECO1_SCRIPTS) \
	  flow/scripts/final.tcl flow/scripts/corners.tcl flow/scripts/clocks.tcl flow/scripts/rename_clock_nets.tcl \
	  constraints/bonaire_hsm.func.sdc $(partition_timing_views)

$(ECO1)/8_final.odb: $(ECO1)/stamps/final.md5
	$(call eco1_step,final,final,FLOW_FINAL_IN=7_close)

$(ECO1)/stamps/gds.md5: FORCE $(ECO1)/8_final.odb $(gds_inputs_bonaire_hsm)
	@$(STAMP) $@ final flow/bonaire_hsm_eco1.tcl $(ECO1)/8_final.def $(gds_inputs_bonaire_hsm) flow/scripts/gds.py

$(ECO1)/8_final.gds: $(ECO1)/stamps/gds.md5
	@echo "bonaire_hsm_eco1: gds"
	@$(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=bonaire_hsm -rd layout_def=$(ECO1)/8_final.def \
	  -rd lefs="$(image_lefs_bonaire_hsm)" -rd gds="$(gds_bonaire_hsm)" -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd out=$@ > $(ECO1)/logs/gds.log 2>&1 || { tail -20 $(ECO1)/logs/gds.log; exit 1; }

$(ECO1)/pictures/bonaire_hsm_eco1_final.png: $(ECO1)/8_final.odb flow/scripts/image.py
	@mkdir -p $(ECO1)/pictures
	@$(KLAYOUT) -zz -r flow/scripts/image.py -rd layout=$(ECO1)/8_final.def -rd lefs="$(image_lefs_bonaire_hsm)" -rd out=$@

# the final database timed as sign-off times it, one mode and one corner a session
$(ECO1)/stamps/final_report.md5: FORCE $(ECO1)/8_final.odb
	@$(STAMP) $@ synth,floorplan flow/bonaire_hsm_eco1.tcl $(ECO1)/8_final.odb $(ECO1)/8_final.spef \
	  constraints/bonaire_hsm.func.sdc constraints/bonaire_hsm.shift.sdc $(BACK_SCRIPTS) flow/scripts/final_report.tcl \
	  $(partition_timing_views)

$(ECO1)/reports/final_summary.txt: $(ECO1)/stamps/final_report.md5
	@echo "bonaire_hsm_eco1: final report"
	@rm -f $@; threads=$$(( $(ECO1_THREADS) / 6 )); [ $$threads -ge 1 ] || threads=1; sessions=""; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(eco1_env) FLOW_THREADS=$$threads FLOW_SDC=constraints/bonaire_hsm.$$mode.sdc FLOW_CORNER=$$corner \
	      $(OPENROAD) -no_init -no_splash -exit flow/scripts/final_report.tcl > $(ECO1)/logs/final_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!:final_$${mode}_$$corner"; \
	  done; \
	done; \
	status=0; \
	for session in $$sessions; do \
	  wait $${session%%:*} || { tail -20 $(ECO1)/logs/$${session#*:}.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	for session in $$sessions; do grep -h "FLW-0100" $(ECO1)/logs/$${session#*:}.log; done > $@.lines; \
	cat $@.lines; \
	count=$$(wc -l < $@.lines); \
	[ $$count -eq 6 ] || { echo "bonaire_hsm_eco1: $$count of 6 final report sessions gave figures"; exit 1; }; \
	sed 's/.*FLW-0100\] final //' $@.lines > $@; \
	rm $@.lines

# the ECO's cells as marks over the blocks
$(ECO1)/pictures/bonaire_hsm_eco1_cells.png: $(ECO1)/8_final.odb flow/scripts/eco1_image.py
	@mkdir -p $(ECO1)/pictures
	@cat $(ECO1)/reports/eco1_*.added > $(ECO1)/reports/eco1_cells.txt
	@$(KLAYOUT) -zz -r flow/scripts/eco1_image.py -rd layout=$(ECO1)/8_final.def -rd lefs="$(image_lefs_bonaire_hsm)" \
	  -rd cells=$(ECO1)/reports/eco1_cells.txt -rd out=$@ > $(ECO1)/logs/eco1_image.log 2>&1 \
	  || { tail -5 $(ECO1)/logs/eco1_image.log; exit 1; }

final-bonaire_hsm_eco1: $(ECO1)/8_final.gds $(ECO1)/reports/final_summary.txt $(ECO1)/pictures/bonaire_hsm_eco1_final.png \
  $(ECO1)/pictures/bonaire_hsm_eco1_cells.png

.PHONY: final-bonaire_hsm_eco1
