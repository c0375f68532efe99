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

# the newest of these sign-off reports that ran the bench on the current sources gives the latency
BENCH_REPORTS ?= build/signoff*/report.json build/signoff*/*/report.json

# two power runs of each level, on the full-load and the idle window of the workload
IDLE_POWER_OUT ?= $(CHECK_OUT)/idle_power
POWER_RUNS = lane_octet:full_load lane_octet:idle deskew_station:full_load deskew_station:idle

OWN_CHECKS := slvt-share clock-insertion flat-timing utilization latency idle-power scan-shift-sim reset-xcheck clock-slew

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
