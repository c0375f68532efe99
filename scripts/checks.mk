# project checks beyond sign-off, on the final layout unless the inputs are given on make's command line
CHECK_PYTHON ?= python3
CHECK_JOBS ?= 2
CHECK_OUT ?= build/checks
CHECK_RUN = env CHECK_OUT=$(CHECK_OUT) $(CHECK_PYTHON)

OCTET_ODB ?= build/lane_octet/6_final.odb
TOP_ODB ?= build/deskew_station/6_final.odb
OCTET_FLOORPLAN_ODB ?= build/lane_octet/2_floorplan.odb
TOP_FLOORPLAN_ODB ?= build/deskew_station/2_floorplan.odb
OCTET_SIGNOFF ?= build/signoff/lane_octet
TOP_SIGNOFF ?= build/signoff/deskew_station
CHECK_LEVELS = --top deskew_station $(TOP_ODB) $(TOP_SIGNOFF) --partition lane_octet $(OCTET_ODB) $(OCTET_SIGNOFF)
TOP_POWER ?= $(TOP_SIGNOFF)/power/instances.tsv

# the newest of these sign-off reports that ran the bench on the current sources gives the latency
BENCH_REPORTS ?= build/signoff*/report.json build/signoff*/*/report.json

# two power runs of each level, on the full-load and the idle window of the workload
IDLE_POWER_OUT ?= $(CHECK_OUT)/idle_power
POWER_RUNS = lane_octet:full_load lane_octet:idle deskew_station:full_load deskew_station:idle

OWN_CHECKS := slvt-share clock-insertion flat-timing utilization latency idle-power scan-shift-sim reset-xcheck clock-slew \
	ram-drop

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, and the target fails if any one did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

slvt-share:
	$(CHECK_RUN) scripts/slvt_share.py lane_octet=$(OCTET_ODB) deskew_station=$(TOP_ODB)

clock-insertion:
	$(CHECK_RUN) scripts/clock_insertion.py $(CHECK_LEVELS) --jobs $(CHECK_JOBS)

flat-timing:
	$(CHECK_RUN) scripts/flat_timing.py $(CHECK_LEVELS) --jobs $(CHECK_JOBS)

utilization:
	$(CHECK_RUN) scripts/utilization.py --level lane_octet 58 $(OCTET_FLOORPLAN_ODB) $(OCTET_ODB) \
	  --level deskew_station 52 $(TOP_FLOORPLAN_ODB) $(TOP_ODB)

latency:
	$(CHECK_RUN) scripts/latency.py $(foreach report,$(BENCH_REPORTS),'$(report)')

# The window is a FIGURE of the workload, which goes under [power] of a configuration that includes the level's own.
# A failed or refused sign-off run leaves no passing power check in its report, which the comparison then fails on.
idle-power:
	rm -rf $(IDLE_POWER_OUT)
	mkdir -p $(IDLE_POWER_OUT)
	@for run in $(POWER_RUNS); do \
	  level=$${run%:*}; \
	  window=$${run#*:}; \
	  config=$(IDLE_POWER_OUT)/$${level}_$$window.toml; \
	  printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nfrom_ns = "%s_start_ns"\nto_ns = "%s_end_ns"\n' \
	    $$level $$level $$window $$window > $$config; \
	  layout=$$([ $$level = lane_octet ] && echo "-D layout=$(basename $(OCTET_ODB))"); \
	  echo "signoff run $$config --only power $$layout -j $(CHECK_JOBS) --out $(IDLE_POWER_OUT)/$${level}_$$window"; \
	  signoff run $$config --only power $$layout -j $(CHECK_JOBS) --out $(IDLE_POWER_OUT)/$${level}_$$window \
	    | tail -n 3; \
	done
	$(CHECK_RUN) scripts/idle_power.py \
	  --level lane_octet 4 $(IDLE_POWER_OUT)/lane_octet_full_load/report.json $(IDLE_POWER_OUT)/lane_octet_idle/report.json \
	  --level deskew_station 1 $(IDLE_POWER_OUT)/deskew_station_full_load/report.json \
	  $(IDLE_POWER_OUT)/deskew_station_idle/report.json

scan-shift-sim:
	$(CHECK_RUN) scripts/scan_shift_sim.py $(CHECK_LEVELS)

reset-xcheck:
	$(CHECK_RUN) scripts/reset_xcheck.py rtl/deskew_station.sv

clock-slew:
	$(CHECK_RUN) scripts/clock_slew.py $(CHECK_LEVELS) --jobs $(CHECK_JOBS)

# the top's drop with the RAMs at the requirements' figures, which sign-off cannot take (signoff/pending)
ram-drop:
	$(CHECK_RUN) scripts/ram_drop.py --odb $(TOP_ODB) --powers $(TOP_POWER) --partition-report $(OCTET_SIGNOFF)/report.json

# Each check is run on an input that must fail it, made from the partition's sign-off run and the cases in
# tests/cases/own_checks. A case passes when the check fails and its log shows the expected reason.
SELFTEST_OUT ?= $(CHECK_OUT)/selftest
BAD = $(SELFTEST_OUT)/inputs
SELFTEST_RUN = env CHECK_OUT=$(SELFTEST_OUT)/work $(CHECK_PYTHON)
SELFTEST_CASES = tests/cases/own_checks
SELFTESTS := $(addprefix selftest-,$(OWN_CHECKS))

EXPECT_FAILURE = expect() { \
	  label=$$1; check=$$2; reason=$$3; shift 3; \
	  mkdir -p $(SELFTEST_OUT); \
	  "$$@" > $(SELFTEST_OUT)/$$label.log 2>&1; status=$$?; \
	  grep -E "^CHECK " $(SELFTEST_OUT)/$$label.log; \
	  if [ $$status -ne 0 ] && grep -qE "^CHECK $$check FAIL " $(SELFTEST_OUT)/$$label.log \
	    && grep -qE "$$reason" $(SELFTEST_OUT)/$$label.log; then echo "SELFTEST $$label PASS"; \
	  else echo "SELFTEST $$label FAIL: no failing CHECK $$check line with '$$reason' in $(SELFTEST_OUT)/$$label.log"; \
	    return 1; fi; \
	}

.PHONY: own-checks-selftest selftest-inputs $(SELFTESTS)

own-checks-selftest:
	rm -rf $(SELFTEST_OUT)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-inputs
	@failed=""; \
	for case in $(SELFTESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "own check self-tests failed:$$failed"; exit 1; fi

selftest-inputs:
	mkdir -p $(SELFTEST_OUT)
	$(CHECK_RUN) scripts/bad_inputs.py $(BAD) --octet $(OCTET_ODB) $(OCTET_SIGNOFF) $(OCTET_FLOORPLAN_ODB)

selftest-slvt-share:
	@$(EXPECT_FAILURE); \
	expect slvt_share_all_slvt slvt_share "^CHECK slvt_share FAIL 100\.0% 25%$$" \
	  $(SELFTEST_RUN) scripts/slvt_share.py lane_octet=$(BAD)/all_slvt.v && \
	expect slvt_share_truncated slvt_share "^slvt_share: cannot run: openroad " \
	  $(SELFTEST_RUN) scripts/slvt_share.py lane_octet=$(BAD)/truncated.odb

selftest-clock-insertion:
	@$(EXPECT_FAILURE); \
	expect clock_insertion_slow_wires clock_insertion "^clock_insertion lane_octet f32: pclk insertion [0-9.]+ ps is over 350 ps$$" \
	  $(SELFTEST_RUN) scripts/clock_insertion.py --partition lane_octet $(OCTET_ODB) $(BAD)/slow_wires --jobs $(CHECK_JOBS)

selftest-flat-timing:
	@$(EXPECT_FAILURE); \
	expect flat_timing_slow_wires flat_timing "^flat_timing f32 SS \(max RC\): setup WNS -[0-9]" \
	  $(SELFTEST_RUN) scripts/flat_timing.py --top lane_octet $(OCTET_ODB) $(BAD)/slow_wires --jobs $(CHECK_JOBS)

selftest-utilization:
	@$(EXPECT_FAILURE); \
	expect utilization_thinned utilization "^CHECK utilization FAIL -[1-9][0-9]\.[0-9]pt " \
	  $(SELFTEST_RUN) scripts/utilization.py --level lane_octet 58 $(BAD)/thinned_floorplan.odb $(OCTET_ODB)

selftest-latency:
	@$(EXPECT_FAILURE); \
	expect latency_over latency "^CHECK latency FAIL 26\.5cycles 24cycles$$" \
	  $(SELFTEST_RUN) scripts/latency.py $(BAD)/latency/report.json

selftest-idle-power:
	@$(EXPECT_FAILURE); \
	expect idle_power_high idle_power "^CHECK idle_power FAIL 35\.0% 15%$$" \
	  $(SELFTEST_RUN) scripts/idle_power.py --level lane_octet 4 $(SELFTEST_CASES)/idle_power_full.json \
	  $(SELFTEST_CASES)/idle_power_idle.json

selftest-scan-shift-sim:
	@$(EXPECT_FAILURE); \
	expect scan_in_cut scan_shift_sim "^CHECK scan_shift_sim FAIL 0mismatches/23chains/[1-9][0-9]*untraced " \
	  $(SELFTEST_RUN) scripts/scan_shift_sim.py --top lane_octet $(OCTET_ODB) $(BAD)/scan_in_cut && \
	expect scan_enable_low scan_shift_sim "^CHECK scan_shift_sim FAIL [1-9][0-9]*mismatches/24chains/0untraced " \
	  $(SELFTEST_RUN) scripts/scan_shift_sim.py --top lane_octet $(OCTET_ODB) $(BAD)/scan_enable_low

selftest-reset-xcheck:
	@$(EXPECT_FAILURE); \
	expect reset_xcheck_segment_port reset_xcheck "UNKNOWN ll_seg_port in [0-9]+ samples" \
	  $(SELFTEST_RUN) scripts/reset_xcheck.py --rtl $(BAD)/rtl $(BAD)/rtl/deskew_station.sv

selftest-clock-slew:
	@$(EXPECT_FAILURE); \
	expect clock_slew_limit clock_slew "^CHECK clock_slew FAIL [0-9.]+ps 10ps$$" \
	  $(SELFTEST_RUN) scripts/clock_slew.py --top lane_octet $(OCTET_ODB) $(OCTET_SIGNOFF) \
	  --constraints $(BAD)/constraints --jobs $(CHECK_JOBS)

selftest-ram-drop:
	@$(EXPECT_FAILURE); \
	expect ram_drop_no_powers ram_drop "^ram_drop: cannot run: VDD: 0 cell powers" \
	  $(SELFTEST_RUN) scripts/ram_drop.py --odb $(TOP_ODB) --powers $(SELFTEST_CASES)/ram_drop_no_powers.tsv \
	  --partition-report $(OCTET_SIGNOFF)/report.json
