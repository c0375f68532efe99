OCTET_BUILD := build/lane_octet
OCTET_STAGE := tclsh flow/common/stage.tcl
OCTET_OPENROAD := openroad -exit -no_init -threads 6
OCTET_ORFS_RESULTS := $(OCTET_BUILD)/orfs/results/asap7/lane_octet/base
OCTET_SDC := $(wildcard constraints/lane_octet/*.sdc)
OCTET_COMMON := flow/common/kit.tcl

# synthesis by ORFS, with the platform's don't-use list extended on the command line
OCTET_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lane_octet/config.mk PROJECT_ROOT=$(CURDIR)
OCTET_RTL_FILES = $(shell $(OCTET_ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
OCTET_SYNTH = $(OCTET_ORFS) WORK_HOME=$(CURDIR)/$(OCTET_BUILD)/orfs NUM_CORES=4 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# slack of a saved database in every mode
octet_reports = for mode in f32 f16 scan_shift; do \
	  $(OCTET_STAGE) $(1)_report_$$mode $(OCTET_BUILD)/logs/$(1)_report_$$mode.log \
	    "$(OCTET_BUILD)/reports/$(1)_$$mode.rpt" \
	    "$(OCTET_BUILD)/$(1).odb flow/lane_octet/report.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	    env OCTET_STAGE=$(1) OCTET_MODE=$$mode $(OCTET_OPENROAD) flow/lane_octet/report.tcl || exit 1; \
	  tail -n 1 $(OCTET_BUILD)/logs/$(1)_report_$$mode.log; \
	done

.PHONY: octet-synth octet-floorplan octet-pdn octet-scan octet-gpl octet-place octet-cts octet-route octet-eco \
	octet-final octet-views check-floorplan

octet-synth:
	@$(OCTET_STAGE) 1_synth $(OCTET_BUILD)/logs/1_synth.log \
	  "$(OCTET_BUILD)/1_synth.v" \
	  "flow/lane_octet/config.mk constraints/lane_octet/f32.sdc $(OCTET_RTL_FILES)" \
	  sh -c '$(OCTET_SYNTH) clean_synth synth && cp $(OCTET_ORFS_RESULTS)/1_2_yosys.v $(OCTET_BUILD)/1_synth.v'

octet-floorplan: octet-synth
	@$(OCTET_STAGE) 2_floorplan $(OCTET_BUILD)/logs/2_floorplan.log \
	  "$(OCTET_BUILD)/2_floorplan.odb" \
	  "$(OCTET_BUILD)/1_synth.v flow/lane_octet/floorplan.tcl $(OCTET_COMMON)" \
	  $(OCTET_OPENROAD) flow/lane_octet/floorplan.tcl

octet-pdn: octet-floorplan
	@$(OCTET_STAGE) 3_pdn $(OCTET_BUILD)/logs/3_pdn.log \
	  "$(OCTET_BUILD)/3_pdn.odb" \
	  "$(OCTET_BUILD)/2_floorplan.odb flow/lane_octet/pdn.tcl $(OCTET_COMMON)" \
	  $(OCTET_OPENROAD) flow/lane_octet/pdn.tcl

octet-scan: octet-pdn
	@$(OCTET_STAGE) 3_scan $(OCTET_BUILD)/logs/3_scan.log \
	  "$(OCTET_BUILD)/3_scan.odb" \
	  "$(OCTET_BUILD)/3_pdn.odb flow/lane_octet/scan.tcl flow/common/scan.tcl $(OCTET_COMMON)" \
	  $(OCTET_OPENROAD) flow/lane_octet/scan.tcl

octet-gpl: octet-scan
	@$(OCTET_STAGE) 4_gpl $(OCTET_BUILD)/logs/4_gpl.log \
	  "$(OCTET_BUILD)/4_gpl.odb" \
	  "$(OCTET_BUILD)/3_scan.odb flow/lane_octet/gpl.tcl flow/common/scan.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	  $(OCTET_OPENROAD) flow/lane_octet/gpl.tcl

octet-place: octet-gpl
	@$(OCTET_STAGE) 4_place $(OCTET_BUILD)/logs/4_place.log \
	  "$(OCTET_BUILD)/4_place.odb $(OCTET_BUILD)/lane_octet.lef" \
	  "$(OCTET_BUILD)/4_gpl.odb flow/lane_octet/place.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	  $(OCTET_OPENROAD) flow/lane_octet/place.tcl
	@$(call octet_reports,4_place)

# the partition's timing views for the top, one corner a session
	@for view in SS:slow TT:typical FF:fast; do \
	  corner=$${view%:*}; \
	  $(OCTET_STAGE) 4_model_$$corner $(OCTET_BUILD)/logs/4_model_$$corner.log \
	    "$(OCTET_BUILD)/lane_octet_$${view#*:}.lib" \
	    "$(OCTET_BUILD)/4_place.odb flow/lane_octet/model.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	    env OCTET_STAGE=4_place OCTET_CORNER=$$corner $(OCTET_OPENROAD) flow/lane_octet/model.tcl || exit 1; \
	done

# layout picture for the documents
	@$(OCTET_STAGE) 4_picture $(OCTET_BUILD)/logs/4_picture.log \
	  "doc/figures/lane_octet_placed.png" \
	  "$(OCTET_BUILD)/4_place.def flow/lane_octet/picture.py" \
	  klayout -zz -r flow/lane_octet/picture.py

# floorplan and scan targets of the placed partition
check-floorplan: octet-gpl
	$(OCTET_OPENROAD) scripts/check_floorplan.tcl

octet-cts: octet-place
	@$(OCTET_STAGE) 5_cts $(OCTET_BUILD)/logs/5_cts.log \
	  "$(OCTET_BUILD)/5_cts.odb" \
	  "$(OCTET_BUILD)/4_place.odb flow/lane_octet/cts.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	  $(OCTET_OPENROAD) flow/lane_octet/cts.tcl
	@grep '^tree ' $(OCTET_BUILD)/logs/5_cts.log
	@$(OCTET_STAGE) 5_hold $(OCTET_BUILD)/logs/5_hold.log \
	  "$(OCTET_BUILD)/5_hold.odb" \
	  "$(OCTET_BUILD)/5_cts.odb flow/lane_octet/shift_hold.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	  $(OCTET_OPENROAD) flow/lane_octet/shift_hold.tcl
	@$(call octet_reports,5_hold)

octet-route: octet-cts
	@$(OCTET_STAGE) 5_grt $(OCTET_BUILD)/logs/5_grt.log \
	  "$(OCTET_BUILD)/5_grt.odb" \
	  "$(OCTET_BUILD)/5_hold.odb flow/lane_octet/grt.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	  $(OCTET_OPENROAD) flow/lane_octet/grt.tcl
	@grep '^global route' $(OCTET_BUILD)/logs/5_grt.log
	@$(OCTET_STAGE) 5_route $(OCTET_BUILD)/logs/5_route.log \
	  "$(OCTET_BUILD)/5_route.odb" \
	  "$(OCTET_BUILD)/5_grt.odb flow/lane_octet/route.tcl" \
	  $(OCTET_OPENROAD) flow/lane_octet/route.tcl
	@$(call octet_reports,5_route)

# timing repair on the routed database, a no-op when nothing fails
# Parasitics are extracted in a session apart, since extraction rewrites the
# wires that the repair session must keep for its incremental route.
octet-eco: octet-route
	@input=$(OCTET_BUILD)/5_route.odb; \
	for session in f32_SS f32_FF f16_SS f16_FF scan_shift_SS scan_shift_FF; do \
	  output=$(OCTET_BUILD)/5_eco_$$session.odb; \
	  spef=$(OCTET_BUILD)/reports/5_eco_$${session}_before.spef; \
	  $(OCTET_STAGE) 5_extract_$$session $(OCTET_BUILD)/logs/5_extract_$$session.log "$$spef" \
	    "$$input flow/lane_octet/extract.tcl $(OCTET_COMMON)" \
	    env OCTET_ECO_INPUT=$$input OCTET_ECO_SPEF=$$spef $(OCTET_OPENROAD) flow/lane_octet/extract.tcl || exit 1; \
	  $(OCTET_STAGE) 5_eco_$$session $(OCTET_BUILD)/logs/5_eco_$$session.log "$$output" \
	    "$$input $$spef flow/lane_octet/eco.tcl flow/common/timed_gates.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	    env OCTET_MODE=$${session%_*} OCTET_CORNER=$${session##*_} OCTET_ECO_INPUT=$$input OCTET_ECO_OUTPUT=$$output \
	    OCTET_ECO_SPEF=$$spef $(OCTET_OPENROAD) flow/lane_octet/eco.tcl || exit 1; \
	  grep '^routed\|^eco' $(OCTET_BUILD)/logs/5_eco_$$session.log; \
	  input=$$output; \
	done; \
	cmp -s $$input $(OCTET_BUILD)/5_eco.odb || cp $$input $(OCTET_BUILD)/5_eco.odb

# fill, then the stream with the platform's layer map and the cells as instances
OCTET_KIT = $(FLOW_HOME)/platforms/asap7
OCTET_KIT_LEF = $(OCTET_KIT)/lef/asap7_tech_1x_201209.lef \
	$(OCTET_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(OCTET_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
OCTET_KIT_GDS = $(OCTET_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(OCTET_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

octet-final: octet-eco
	@$(OCTET_STAGE) 6_final $(OCTET_BUILD)/logs/6_final.log \
	  "$(OCTET_BUILD)/6_final.odb $(OCTET_BUILD)/6_final.def" \
	  "$(OCTET_BUILD)/5_eco.odb flow/lane_octet/final.tcl $(OCTET_COMMON)" \
	  $(OCTET_OPENROAD) flow/lane_octet/final.tcl
	@$(OCTET_STAGE) 6_gds $(OCTET_BUILD)/logs/6_gds.log \
	  "$(OCTET_BUILD)/6_final.gds" \
	  "$(OCTET_BUILD)/6_final.def flow/common/stream.sh $(OCTET_KIT)/KLayout/asap7.lyt $(OCTET_KIT_GDS)" \
	  sh flow/common/stream.sh lane_octet $(OCTET_BUILD) "$(OCTET_KIT_LEF)" "$(OCTET_KIT_GDS)"
	@$(call octet_reports,6_final)
	@$(OCTET_STAGE) 6_picture $(OCTET_BUILD)/logs/6_picture.log \
	  "doc/figures/lane_octet_routed.png" \
	  "$(OCTET_BUILD)/6_final.gds flow/lane_octet/picture_routed.py" \
	  klayout -zz -r flow/lane_octet/picture_routed.py

# views for the top: abstract, timing model a corner a session, and the stream
octet-views: octet-final
	@$(OCTET_STAGE) 6_abstract $(OCTET_BUILD)/logs/6_abstract.log \
	  "$(OCTET_BUILD)/lane_octet.lef" \
	  "$(OCTET_BUILD)/6_final.odb flow/lane_octet/abstract.tcl" \
	  $(OCTET_OPENROAD) flow/lane_octet/abstract.tcl
	@for view in SS:slow TT:typical FF:fast; do \
	  corner=$${view%:*}; \
	  $(OCTET_STAGE) 6_model_$$corner $(OCTET_BUILD)/logs/6_model_$$corner.log \
	    "$(OCTET_BUILD)/lane_octet_$${view#*:}.lib" \
	    "$(OCTET_BUILD)/6_final.odb flow/lane_octet/model.tcl $(OCTET_COMMON) $(OCTET_SDC)" \
	    env OCTET_STAGE=6_final OCTET_CORNER=$$corner $(OCTET_OPENROAD) flow/lane_octet/model.tcl || exit 1; \
	done
	@$(OCTET_STAGE) 6_stream $(OCTET_BUILD)/logs/6_stream.log \
	  "$(OCTET_BUILD)/lane_octet.gds" \
	  "$(OCTET_BUILD)/6_final.gds" \
	  cp $(OCTET_BUILD)/6_final.gds $(OCTET_BUILD)/lane_octet.gds
