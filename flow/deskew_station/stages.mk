TOP_BUILD := build/deskew_station
TOP_STAGE := tclsh flow/common/stage.tcl
TOP_OPENROAD := openroad -exit -no_init -threads 6
TOP_ROUTER := openroad -exit -no_init -threads 10
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/deskew_station/base
TOP_SDC := $(wildcard constraints/deskew_station/*.sdc)
TOP_COMMON := flow/common/kit.tcl

# the partition's abstract and timing views
LANE_OCTET_LEF ?= build/lane_octet/lane_octet.lef
LANE_OCTET_LIB ?= build/lane_octet/lane_octet_slow.lib
export LANE_OCTET_LEF LANE_OCTET_LIB
TOP_VIEWS = flow/deskew_station/views.tcl $(TOP_COMMON) $(TOP_SDC) $(wildcard build/lane_octet/lane_octet_*.lib)

# synthesis by ORFS, with the platform's don't-use list extended on the command line
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/deskew_station/config.mk PROJECT_ROOT=$(CURDIR) \
	LANE_OCTET_LEF=$(abspath $(LANE_OCTET_LEF))
TOP_RTL_FILES = $(shell $(TOP_ORFS) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')
TOP_SYNTH = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=4 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: top-synth top-floorplan top-place

# timing of a saved database in every mode at each corner named, the sessions side by side at two threads each
TOP_REPORTER := openroad -exit -no_init -threads 2
top_reports = pids=""; \
	for corner in $(2); do for mode in f32 f16 scan_shift; do \
	  $(TOP_STAGE) $(1)_report_$${mode}_$$corner $(TOP_BUILD)/logs/$(1)_report_$${mode}_$$corner.log \
	    "$(TOP_BUILD)/reports/$(1)_$${mode}_$$corner.txt" \
	    "$(TOP_BUILD)/$(1).odb flow/deskew_station/report.tcl flow/common/timed_gates.tcl $(TOP_VIEWS)" \
	    env TOP_MODE=$$mode TOP_DB=$(1) TOP_CORNER=$$corner $(TOP_REPORTER) flow/deskew_station/report.tcl & \
	  pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed

top-synth:
	@$(TOP_STAGE) 1_synth $(TOP_BUILD)/logs/1_synth.log \
	  "$(TOP_BUILD)/1_synth.v" \
	  "flow/deskew_station/config.mk flow/deskew_station/synth_canonicalize.tcl constraints/deskew_station/f32.sdc constraints/deskew_station/common.sdc \
	   $(TOP_RTL_FILES)" \
	  sh -c '$(TOP_SYNTH) clean_synth synth && cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v'

top-floorplan: top-synth octet-views
	@$(TOP_STAGE) 2_floorplan $(TOP_BUILD)/logs/2_floorplan.log \
	  "$(TOP_BUILD)/2_floorplan.odb" \
	  "$(TOP_BUILD)/1_synth.v flow/deskew_station/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) $(LANE_OCTET_LEF) $(LANE_OCTET_LIB)" \
	  $(TOP_OPENROAD) flow/deskew_station/floorplan.tcl
	@$(TOP_STAGE) 3_pdn $(TOP_BUILD)/logs/3_pdn.log \
	  "$(TOP_BUILD)/3_pdn.odb" \
	  "$(TOP_BUILD)/2_floorplan.odb flow/deskew_station/pdn.tcl flow/deskew_station/octet_edges.tcl $(TOP_COMMON)" \
	  $(TOP_OPENROAD) flow/deskew_station/pdn.tcl

top-place: top-floorplan
	@$(TOP_STAGE) 4_place $(TOP_BUILD)/logs/4_place.log \
	  "$(TOP_BUILD)/4_place.odb" \
	  "$(TOP_BUILD)/3_pdn.odb flow/deskew_station/place.tcl flow/deskew_station/ties.tcl flow/common/scan.tcl $(TOP_COMMON) $(TOP_SDC) $(LANE_OCTET_LIB)" \
	  $(TOP_OPENROAD) flow/deskew_station/place.tcl
	@$(call top_reports,4_place,SS)
	@$(TOP_STAGE) 4_congestion $(TOP_BUILD)/logs/4_congestion.log \
	  "$(TOP_BUILD)/reports/center_cut.txt" \
	  "$(TOP_BUILD)/4_place.odb flow/deskew_station/congestion.tcl $(TOP_COMMON)" \
	  $(TOP_OPENROAD) flow/deskew_station/congestion.tcl

.PHONY: top-cts top-route top-final top-eco top-spot top-fix top-views

top-cts: top-place
	@$(TOP_STAGE) 5_cts $(TOP_BUILD)/logs/5_cts.log \
	  "$(TOP_BUILD)/5_cts.odb" \
	  "$(TOP_BUILD)/4_place.odb flow/deskew_station/cts.tcl flow/common/scan.tcl $(TOP_VIEWS)" \
	  $(TOP_OPENROAD) flow/deskew_station/cts.tcl
	@input=$(TOP_BUILD)/5_cts.odb; \
	for session in f32_FF f16_FF scan_shift_FF f32_SS f16_SS; do \
	  output=$(TOP_BUILD)/5_hold_$$session.odb; \
	  $(TOP_STAGE) 5_hold_$$session $(TOP_BUILD)/logs/5_hold_$$session.log \
	    "$$output" "$$input flow/deskew_station/hold.tcl flow/common/timed_gates.tcl $(TOP_VIEWS)" \
	    env TOP_MODE=$${session%_*} TOP_CORNER=$${session##*_} TOP_INPUT=$$input TOP_OUTPUT=$$output \
	    $(TOP_OPENROAD) flow/deskew_station/hold.tcl || exit 1; \
	  grep '^hold ' $(TOP_BUILD)/logs/5_hold_$$session.log; \
	  input=$$output; \
	done; \
	cp $$input $(TOP_BUILD)/5_hold.odb
	@$(call top_reports,5_hold,SS FF)

top-route: top-cts
	@$(TOP_STAGE) 5_1_grt $(TOP_BUILD)/logs/5_1_grt.log \
	  "$(TOP_BUILD)/5_1_grt.odb" \
	  "$(TOP_BUILD)/5_hold.odb flow/deskew_station/grt.tcl $(TOP_VIEWS)" \
	  $(TOP_OPENROAD) flow/deskew_station/grt.tcl
	@$(TOP_STAGE) 5_2_route $(TOP_BUILD)/logs/5_2_route.log \
	  "$(TOP_BUILD)/5_2_route.odb" \
	  "$(TOP_BUILD)/5_1_grt.odb flow/deskew_station/drt.tcl $(TOP_COMMON)" \
	  $(TOP_ROUTER) flow/deskew_station/drt.tcl

# GDS: the kit's cells, the partition's own GDS, and the register files as empty cells, since the kit has
# no layout for them
TOP_GDS_INPUTS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds build/lane_octet/lane_octet.gds
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
	$(abspath $(LANE_OCTET_LEF))

# timing repair on the routed database, one mode and corner a session, a no-op where nothing fails; each session
# reads parasitics extracted from its input in a session apart, since extraction rewrites the wires that the
# route keeps; then, if any session repaired, every net is routed again but the clock nets that no session touched
# (eco_route.tcl, through route_retry.sh); an empty session list passes the routed database on as it is. With
# TOP_ROUTE_KEEP=all, the default since top-U, the route keeps every untouched wire (three DRT-1231 stops on top-P,
# runs/deskew_station_top_p.rst; a DRT-0206 stop on top-Q's second round, whose cause was pin swaps that the sessions
# did not count as touched; finished on top-R in 54 minutes and on top-V in 68, runs/deskew_station_top_v.rst);
# TOP_ROUTE_KEEP=clock routes every signal net again. It reaches the route through the environment, so a change of
# that variable alone reruns no stage; the fix stage below sets it with TOP_FIX_KEEP
export TOP_ROUTE_KEEP ?= all
TOP_ECO_SESSIONS ?= f32_TT f32_SS f16_SS scan_shift_SS f32_FF f16_FF scan_shift_FF
top-eco: top-route
	@input=$(TOP_BUILD)/5_2_route.odb; \
	for session in $(TOP_ECO_SESSIONS); do \
	  output=$(TOP_BUILD)/5_eco_$$session.odb; \
	  spef=$(TOP_BUILD)/reports/5_eco_$${session}_before.spef; \
	  $(TOP_STAGE) 5_extract_$$session $(TOP_BUILD)/logs/5_extract_$$session.log "$$spef" \
	    "$$input flow/deskew_station/extract.tcl $(TOP_COMMON)" \
	    env TOP_INPUT=$$input TOP_SPEF=$$spef $(TOP_OPENROAD) flow/deskew_station/extract.tcl || exit 1; \
	  $(TOP_STAGE) 5_eco_$$session $(TOP_BUILD)/logs/5_eco_$$session.log "$$output" \
	    "$$input $$spef flow/deskew_station/eco.tcl flow/deskew_station/ties.tcl flow/deskew_station/clock_eco.tcl flow/deskew_station/octet_edges.tcl flow/common/timed_gates.tcl $(TOP_VIEWS)" \
	    env TOP_MODE=$${session%_*} TOP_CORNER=$${session##*_} TOP_INPUT=$$input TOP_OUTPUT=$$output TOP_SPEF=$$spef \
	    $(TOP_OPENROAD) flow/deskew_station/eco.tcl || exit 1; \
	  grep '^routed\|^eco' $(TOP_BUILD)/logs/5_eco_$$session.log; \
	  input=$$output; \
	done; \
	if cmp -s $$input $(TOP_BUILD)/5_2_route.odb; then \
	  cmp -s $$input $(TOP_BUILD)/5_eco.odb || cp $$input $(TOP_BUILD)/5_eco.odb; \
	else \
	  $(TOP_STAGE) 5_eco_route $(TOP_BUILD)/logs/5_eco_route.log "$(TOP_BUILD)/5_eco.odb" \
	    "$$input flow/deskew_station/eco_route.tcl flow/deskew_station/route_retry.sh $(TOP_COMMON)" \
	    env TOP_INPUT=$$input TOP_OUTPUT=$(TOP_BUILD)/5_eco.odb \
	    flow/deskew_station/route_retry.sh $(TOP_BUILD)/reports/5_eco_route_pins.txt \
	    $(TOP_ROUTER) flow/deskew_station/eco_route.tcl || exit 1; \
	fi

# router markers that a net leaves against a macro: the cell at the net's far end moves beside the partition pin and
# its nets are routed again incrementally (spot.tcl); a route without such markers passes on unchanged
top-spot: top-eco
	@$(TOP_STAGE) 5_spot $(TOP_BUILD)/logs/5_spot.log "$(TOP_BUILD)/5_spot.odb" \
	  "$(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/reports/5_eco_route_drc.rpt flow/deskew_station/spot.tcl $(TOP_COMMON)" \
	  env TOP_INPUT=$(TOP_BUILD)/5_eco.odb TOP_DRC=$(TOP_BUILD)/reports/5_eco_route_drc.rpt \
	    TOP_OUTPUT=$(TOP_BUILD)/5_spot.odb $(TOP_ROUTER) flow/deskew_station/spot.tcl
	@grep '^spot' $(TOP_BUILD)/logs/5_spot.log

# a second round of repair on the routed top (after the route and the spot stage), each step on an extraction of its
# input: repair sessions named MODE_CORNER (eco.tcl), the slew split on the routed wires (split, split.tcl), the
# rebuild of ll_phase's clock branch (clockport, clock_port.tcl), the tie of the rails above the partitions to the
# grid (railpatch, rail_patch.tcl) and hold patches named holdpatch_MODE_CORNER (hold_patch.tcl; holdpatch alone is
# f32 FF); then, if any step changed the database, the route stage again. The route keeps every wire that no step
# touched (TOP_FIX_KEEP=all; with clock, every signal net is routed again). The list is empty by default, as top-U and
# top-V, the handed-over layout, were built. Rounds named on make's command line: top-Q's TOP_FIX_SESSIONS="f32_TT
# f32_SS f32_FF" with TOP_FIX_KEEP=clock, top-S's "f32_SS f32_FF f32_SS split holdpatch f32_SS", and top-W's "f32_SS
# f32_FF split clockport railpatch holdpatch_f32_FF holdpatch_f16_FF holdpatch_scan_shift_FF holdpatch_f32_SS
# holdpatch_scan_shift_SS" on top-V's routed database (runs/deskew_station_top_w.rst), the last two with
# TOP_FIX_KEEP=all.
TOP_FIX_SESSIONS ?=
TOP_FIX_KEEP ?= all
# the SS sessions' estimate of a touched net's wire, in times its Steiner length (eco.tcl)
TOP_FIX_DETOUR ?= 1.0
# the steps alone, without the route after them (top-fix-steps), so that a step can be judged on its estimates
TOP_FIX_LAST = $(if $(strip $(TOP_FIX_SESSIONS)),$(TOP_BUILD)/5_fix_$(words $(TOP_FIX_SESSIONS))_$(lastword $(TOP_FIX_SESSIONS)).odb,$(TOP_BUILD)/5_spot.odb)
.PHONY: top-fix-steps
top-fix-steps: top-spot
	@input=$(TOP_BUILD)/5_spot.odb; \
	step=0; \
	for session in $(TOP_FIX_SESSIONS); do \
	  step=$$((step + 1)); \
	  output=$(TOP_BUILD)/5_fix_$${step}_$$session.odb; \
	  spef=$(TOP_BUILD)/reports/5_fix_$${step}_$${session}_before.spef; \
	  target=$$session; \
	  case $$session in \
	    split) script=flow/deskew_station/split.tcl ;; \
	    clockport) script=flow/deskew_station/clock_port.tcl; target=f32_TT ;; \
	    railpatch) script=flow/deskew_station/rail_patch.tcl ;; \
	    holdpatch) script=flow/deskew_station/hold_patch.tcl; target=f32_FF ;; \
	    holdpatch_*) script=flow/deskew_station/hold_patch.tcl; target=$${session#holdpatch_} ;; \
	    *) script=flow/deskew_station/eco.tcl ;; \
	  esac; \
	  $(TOP_STAGE) 5_fix_extract_$${step}_$$session $(TOP_BUILD)/logs/5_fix_extract_$${step}_$$session.log "$$spef" \
	    "$$input flow/deskew_station/extract.tcl $(TOP_COMMON)" \
	    env TOP_INPUT=$$input TOP_SPEF=$$spef $(TOP_OPENROAD) flow/deskew_station/extract.tcl || exit 1; \
	  $(TOP_STAGE) 5_fix_$${step}_$$session $(TOP_BUILD)/logs/5_fix_$${step}_$$session.log "$$output" \
	    "$$input $$spef $$script flow/deskew_station/ties.tcl flow/deskew_station/clock_eco.tcl flow/deskew_station/octet_edges.tcl flow/common/timed_gates.tcl $(TOP_VIEWS)" \
	    env TOP_MODE=$${target%_*} TOP_CORNER=$${target##*_} TOP_INPUT=$$input TOP_OUTPUT=$$output TOP_SPEF=$$spef \
	    TOP_DETOUR=$(TOP_FIX_DETOUR) $(TOP_OPENROAD) $$script || exit 1; \
	  grep '^routed\|^eco\|^split\|^hold patch\|^clock port\|^rail patch' $(TOP_BUILD)/logs/5_fix_$${step}_$$session.log; \
	  input=$$output; \
	done

top-fix: top-fix-steps
	@input=$(TOP_FIX_LAST); \
	if cmp -s $$input $(TOP_BUILD)/5_spot.odb; then \
	  cmp -s $$input $(TOP_BUILD)/5_fix.odb || cp $$input $(TOP_BUILD)/5_fix.odb; \
	else \
	  $(TOP_STAGE) 5_fix_route $(TOP_BUILD)/logs/5_fix_route.log "$(TOP_BUILD)/5_fix.odb" \
	    "$$input flow/deskew_station/eco_route.tcl flow/deskew_station/route_retry.sh $(TOP_COMMON)" \
	    env TOP_INPUT=$$input TOP_OUTPUT=$(TOP_BUILD)/5_fix.odb TOP_ROUTE_KEEP=$(TOP_FIX_KEEP) \
	    flow/deskew_station/route_retry.sh $(TOP_BUILD)/reports/5_fix_route_pins.txt \
	    $(TOP_ROUTER) flow/deskew_station/eco_route.tcl || exit 1; \
	fi

top-final: top-fix
	@$(TOP_STAGE) 6_final $(TOP_BUILD)/logs/6_final.log \
	  "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def" \
	  "$(TOP_BUILD)/5_fix.odb flow/deskew_station/final.tcl flow/deskew_station/mesh.tcl $(TOP_COMMON)" \
	  $(TOP_OPENROAD) flow/deskew_station/final.tcl
	@$(TOP_STAGE) 6_gds $(TOP_BUILD)/logs/6_gds.log \
	  "$(TOP_BUILD)/6_final.gds" \
	  "$(TOP_BUILD)/6_final.def $(TOP_GDS_INPUTS) $(LANE_OCTET_LEF)" \
	  sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_BUILD)) && \
	    GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=deskew_station -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'
	@$(call top_reports,6_final,SS FF)
	@$(TOP_STAGE) 6_picture $(TOP_BUILD)/logs/6_picture.log \
	  "doc/figures/deskew_station_routed.png" \
	  "$(TOP_BUILD)/6_final.gds flow/deskew_station/picture_routed.py" \
	  klayout -zz -r flow/deskew_station/picture_routed.py

# hand-off views from the final database: abstract, netlist, parasitics, a timing model a corner and the
# constraints of each mode as the timer resolved them
TOP_HANDOFF_INPUTS = $(TOP_BUILD)/6_final.odb flow/deskew_station/handoff.tcl $(TOP_VIEWS)

TOP_VIEWER := openroad -exit -no_init -threads 1

# the nine views side by side, a thread each
top-views: top-final
	@pids=""; \
	for view in abstract:deskew_station.lef netlist:deskew_station.v parasitics:deskew_station.spef; do \
	  $(TOP_STAGE) 7_$${view%:*} $(TOP_BUILD)/logs/7_$${view%:*}.log "$(TOP_BUILD)/handoff/$${view#*:}" \
	    "$(TOP_HANDOFF_INPUTS)" env TOP_HANDOFF=$${view%:*} $(TOP_VIEWER) flow/deskew_station/handoff.tcl & \
	  pids="$$pids $$!"; \
	done; \
	for view in SS:slow TT:typical FF:fast; do \
	  $(TOP_STAGE) 7_model_$${view%:*} $(TOP_BUILD)/logs/7_model_$${view%:*}.log \
	    "$(TOP_BUILD)/handoff/deskew_station_$${view#*:}.lib" "$(TOP_HANDOFF_INPUTS)" \
	    env TOP_HANDOFF=model TOP_CORNER=$${view%:*} $(TOP_VIEWER) flow/deskew_station/handoff.tcl & \
	  pids="$$pids $$!"; \
	done; \
	for mode in f32 f16 scan_shift; do \
	  $(TOP_STAGE) 7_constraints_$$mode $(TOP_BUILD)/logs/7_constraints_$$mode.log \
	    "$(TOP_BUILD)/handoff/deskew_station_$$mode.sdc" "$(TOP_HANDOFF_INPUTS)" \
	    env TOP_HANDOFF=constraints TOP_MODE=$$mode TOP_CORNER=SS $(TOP_VIEWER) flow/deskew_station/handoff.tcl & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed
	@cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/handoff/deskew_station.gds
