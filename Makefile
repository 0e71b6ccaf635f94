SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/handoff.mk
include model/murphi/murphi.mk

.PHONY: help check vectors four-state model-tests bench-bank bench-top place-bank place-top \
        check-placement-ci check-placement-bad check-placement-top signoff images

help:
	@echo "make check          landing checks (what CI runs)"
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make model          Murphi protocol models (outside CI)"
	@echo "make place-bank     tpa_bank to a placed database"
	@echo "make place-top      jadraque_tpa to a placed database"
	@echo "make signoff        both levels from a clean checkout to GDS, then sign-off"
	@echo "make handoff        views of both levels for chip integration, from the final databases"
	@echo "make correlation    global-route estimate against the extracted wires, with the fitted layer RC"
	@echo "make workload-draws sustained figure of the workload over 100 draws of its outer edges"

check:
	scripts/ci_checks.sh

vectors:
	$(PYTHON) model/vectors.py

four-state:
	scripts/four_state_reset.sh

model-tests:
	$(PYTHON) -m pytest -q tests

# sign-off on the sources
bench-bank:
	signoff run signoff/tpa_bank.toml --only lock,design,bench --out build/signoff/bench_bank
bench-top:
	signoff run signoff/jadraque_tpa.toml --only lock,design,bench --out build/signoff/bench_top

# placement
place-bank: build/tpa_bank/3_place.odb
place-top: build/jadraque_tpa/3_place.odb

check-placement-ci: build/tpa_bank/3_1_global_place.odb
	DESIGN=tpa_bank ODB=$< $(OPENROAD) scripts/check_placement.tcl
check-placement-bad: build/tpa_bank/3_1_global_place.odb
	DESIGN=tpa_bank ODB=$< EDIT=tests/cases/placement_sram_flipped.tcl $(OPENROAD) scripts/check_placement.tcl

check-placement-top: build/jadraque_tpa/3_place.odb
	DESIGN=jadraque_tpa ODB=$< $(OPENROAD) scripts/check_placement.tcl

images: build/tpa_bank/tpa_bank_placed.png build/jadraque_tpa/jadraque_tpa_placed.png

# full build and sign-off of both levels, partition first, then the project's own scripts
# every check runs even after a failure, and the target fails if any of them did.
.PHONY: signoff-bank signoff-top own-checks
signoff-bank: build/tpa_bank/6_final.gds
	signoff run --record signoff/tpa_bank.toml
signoff-top: build/jadraque_tpa/6_final.gds $(BANK_VIEWS) signoff-bank
	signoff run --record signoff/jadraque_tpa.toml
own-checks: four-state req-to-data layout-metrics scan-shift-bank scan-shift-top insertion-delay flat-timing budgets \
  handoff handoff-check
signoff:
	$(MAKE) -k signoff-bank signoff-top own-checks

.DELETE_ON_ERROR:

# pictures for the README, made from the placed databases
runs/jadraque_tpa_placed.png: build/jadraque_tpa/jadraque_tpa_placed.png
	convert $< -resize 520x520 $@
runs/tpa_bank_placed.png: build/tpa_bank/tpa_bank_placed.png
	convert $< -resize 520x520 $@
runs/jadraque_tpa_routed.png: build/jadraque_tpa/jadraque_tpa_routed.png
	convert $< -resize 520x520 $@
runs/tpa_bank_routed.png: build/tpa_bank/tpa_bank_routed.png
	convert $< -resize 520x520 $@

# request-to-data table per bank, from the bench's internal probes
.PHONY: req-to-data req-to-data-bad layout-metrics layout-metrics-bad
PROBE_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

build/req_to_data/obj/bench: $(RTL_FILES) rtl/models/fakeregfile_128x64.v tb/jadraque_tpa_tb.sv design.json
	@mkdir -p build/req_to_data
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DREQUEST_PROBES \
	  --top-module jadraque_tpa_tb --timescale 1ns/1ps -Mdir build/req_to_data/obj -o bench \
	  rtl/models/fakeregfile_128x64.v $(PROBE_CELLS) \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/jadraque_tpa_tb.sv > build/req_to_data/build.log 2>&1 || { tail -20 build/req_to_data/build.log; exit 1; }
# each run's output is kept with the commit it was built from, for the integration tables
req-to-data: build/req_to_data/obj/bench
	@status=0; \
	for test in latency workload; do \
	  echo "commit $$(git describe --always --dirty --abbrev=7)" > build/req_to_data/$$test.log; \
	  $< +test=$$test +period_ns=1 >> build/req_to_data/$$test.log || status=1; \
	  grep -E '^(REQ_TO_DATA|FIGURE|BENCH)' build/req_to_data/$$test.log; \
	done; \
	exit $$status
req-to-data-bad: build/req_to_data/obj/bench
	output=$$($< +test=latency +period_ns=1 +req_to_data_limit=3); status=$$?; \
	  echo "$$output" | grep -E '^(REQ_TO_DATA|BENCH)'; \
	  test $$status -ne 0 && echo "$$output" | grep -q 'cycles exceeds 3$$'

# sustained figure over draws of the workload's outer edges, the committed draw first
.PHONY: workload-draws
workload-draws: build/req_to_data/obj/bench
	$(PYTHON) scripts/workload_draws.py --bench $< --out build/workload_draws --draws 100 --jobs 4

# utilization, channels and SLVT share of the final databases
layout-metrics: build/tpa_bank/2_floorplan.odb build/tpa_bank/6_final.odb build/jadraque_tpa/6_final.odb
	$(OPENROAD) scripts/layout_metrics.tcl
layout-metrics-bad: build/tpa_bank/2_floorplan.odb build/tpa_bank/6_final.odb build/jadraque_tpa/6_final.odb
	output=$$(EDIT=tests/cases/metrics_channel_wide.tcl $(OPENROAD) scripts/layout_metrics.tcl); status=$$?; \
	  echo "$$output" | grep -E '^(PASS|FAIL)'; \
	  test $$status -ne 0 && echo "$$output" | grep -q '^FAIL channel_width: widest'

# scan shift simulation through every chain
SCAN_BANK_NETLIST ?= build/tpa_bank/6_final.v
SCAN_TOP_NETLIST ?= build/jadraque_tpa/6_final.v
.PHONY: scan-shift-bank scan-shift-top scan-shift-ci scan-shift-bad
scan-shift-bank: $(SCAN_BANK_NETLIST)
	scripts/scan_shift.sh tpa_bank $(SCAN_BANK_NETLIST)
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	scripts/scan_shift.sh jadraque_tpa $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
scan-shift-ci: build/tpa_bank/3_1_global_place.v
	scripts/scan_shift.sh tpa_bank $<
# two scan inputs exchanged between chains must fail the check (status 1, not 2)
scan-shift-bad: build/tpa_bank/3_1_global_place.v
	SCAN_EDIT=tests/cases/scan_swapped_si.edit scripts/scan_shift.sh tpa_bank $<; test $$? -eq 1

# flat timing and insertion delay across both levels, one sta session per mode and corner
STA ?= sta -exit -no_init -no_splash -threads 2
FLAT_DIR := build/flat
FLAT_LEVELS := build/jadraque_tpa/6_final.odb build/tpa_bank/6_final.odb

.PHONY: flat-timing insertion-delay budgets flat-timing-bad insertion-delay-bad budgets-bad

insertion-delay: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in ss ff; do \
	  FLAT_CORNER=$$corner $(STA) scripts/insertion_delay.tcl > $(FLAT_DIR)/insertion_delay_$$corner.log 2>&1 || status=1; \
	  grep -E '^(note|clock|level|u_bank|top|block|PASS|FAIL|ERROR)' $(FLAT_DIR)/insertion_delay_$$corner.log; \
	done; \
	exit $$status

flat-timing: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(note|flat|wns|PASS|FAIL|ERROR)' $(FLAT_DIR)/flat_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# correlation of the global-route estimate with the extracted wires, on each level's global-route
# and detailed-routed databases: one openroad session per mode and corner, then the fit and its
# report (scripts/correlation.py), and the estimate once more with the fitted RC for the residual.
# The fitted RC of a level is committed as flow/LEVEL/wire_rc.tcl where its settings use it.
CORR_DIR := build/correlation
CORRELATION_RUN ?= this build
.PHONY: correlation
correlation: build/tpa_bank/5_route.odb build/jadraque_tpa/5_route.odb
	@set -e; for block in tpa_bank jadraque_tpa; do \
	  out=$(CORR_DIR)/$$block; mkdir -p $$out $(CORR_DIR)/logs; \
	  for corner in ss ff; do \
	    for mode in estimate placement extracted; do \
	      layers=$$([ $$mode-$$corner = estimate-ss ] && echo 1 || true); \
	      BLOCK=$$block FLOW_CORNER=$$corner CORR_MODE=$$mode CORR_LAYERS=$$layers CORR_RC= CORR_OUT=$$out \
	        $(OPENROAD) -log $(CORR_DIR)/logs/$${block}_$${mode}_$$corner.log scripts/correlation.tcl; \
	    done; \
	  done; \
	  $(PYTHON) scripts/correlation.py --block $$block --dir $$out --fit-dir $$out --spef build/$$block/5_2_eco_routed.spef \
	    --run "$(CORRELATION_RUN)" --report $(CORR_DIR)/$$block.first.rst --rc $(CORR_DIR)/$${block}_wire_rc.tcl; \
	  for corner in ss ff; do \
	    BLOCK=$$block FLOW_CORNER=$$corner CORR_MODE=estimate CORR_RC=$(CORR_DIR)/$${block}_wire_rc.tcl CORR_OUT=$$out/fitted \
	      $(OPENROAD) -log $(CORR_DIR)/logs/$${block}_fitted_$$corner.log scripts/correlation.tcl; \
	  done; \
	  $(PYTHON) scripts/correlation.py --block $$block --dir $$out --fit-dir $$out/fitted --spef build/$$block/5_2_eco_routed.spef \
	    --run "$(CORRELATION_RUN)" --report $(CORR_DIR)/$$block.rst --rc $(CORR_DIR)/$${block}_wire_rc.tcl; \
	done

# partition port budgets against flat timing, setup at ss and hold at ff
budgets: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in ss ff; do \
	  FLAT_CORNER=$$corner $(STA) scripts/budgets.tcl > $(FLAT_DIR)/budgets_$$corner.log 2>&1 || status=1; \
	  grep -E '^(note|budgets|group|PASS|FAIL|ERROR)' $(FLAT_DIR)/budgets_$$corner.log; \
	done; \
	exit $$status

# the assertion of rst_n through the synchronizer's clear to the ports, a figure with no bar
.PHONY: reset-assert reset-assert-bad
reset-assert: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)
	@FLAT_CORNER=ss $(STA) scripts/reset_assert.tcl > $(FLAT_DIR)/reset_assert_ss.log 2>&1; status=$$?; \
	grep -E '^(reset_assert|FIGURE|FAIL|ERROR)' $(FLAT_DIR)/reset_assert_ss.log; exit $$status

# each case must fail for the reason it gives
reset-assert-bad: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)/bad
	! EDIT=tests/cases/reset_assert_no_clear_arcs.tcl FLAT_OUT=$(FLAT_DIR)/bad $(STA) scripts/reset_assert.tcl \
	  > $(FLAT_DIR)/bad/reset_assert.log 2>&1
	grep '^FAIL tess_ready: no path from rst_n falling' $(FLAT_DIR)/bad/reset_assert.log

insertion-delay-bad: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)/bad
	! EDIT=tests/cases/insertion_short_limit.tcl FLAT_OUT=$(FLAT_DIR)/bad $(STA) scripts/insertion_delay.tcl \
	  > $(FLAT_DIR)/bad/insertion_delay.log 2>&1
	grep '^FAIL u_bank0 partition' $(FLAT_DIR)/bad/insertion_delay.log

flat-timing-bad: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)/bad
	! EDIT=tests/cases/flat_timing_unclocked_sram.tcl FLAT_OUT=$(FLAT_DIR)/bad $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/flat_timing.log 2>&1
	grep -A3 '^ERROR check_setup' $(FLAT_DIR)/bad/flat_timing.log

budgets-bad: $(FLAT_LEVELS)
	@mkdir -p $(FLAT_DIR)/bad
	! EDIT=tests/cases/budgets_request_cycle.tcl FLAT_CORNER=ss FLAT_OUT=$(FLAT_DIR)/bad $(STA) scripts/budgets.tcl \
	  > $(FLAT_DIR)/bad/budgets.log 2>&1
	grep '^FAIL u_bank[0-7] rq_\* setup: partition over its 0 ps' $(FLAT_DIR)/bad/budgets.log

# excerpts and tables from the final reports, for runs/ and the integration notes
# RUN names the flow run of the final databases, as the run table does.
.PHONY: report-excerpts integration-tables
report-excerpts:
	@test -n "$(RUN)" || { echo "name the flow run: make report-excerpts RUN='flow run N'"; exit 1; }
	$(PYTHON) scripts/report_excerpts.py --run "$(RUN)"
integration-tables:
	@test -n "$(RUN)" || { echo "name the flow run: make integration-tables RUN='flow run N'"; exit 1; }
	$(PYTHON) scripts/integration_tables.py --run "$(RUN)"

# utilization by what put the cells in, floorplan against the final database of each level
.PHONY: area-shares
area-shares: build/tpa_bank/2_floorplan.odb build/tpa_bank/6_final.odb build/jadraque_tpa/2_floorplan.odb build/jadraque_tpa/6_final.odb
	@for level in tpa_bank jadraque_tpa; do \
	  for stage in 2_floorplan 6_final; do \
	    ODB=build/$$level/$$stage.odb $(OPENROAD) -threads 1 scripts/area_shares.tcl > build/$$level/reports/area_shares_$$stage.txt 2>&1 \
	      || { tail -5 build/$$level/reports/area_shares_$$stage.txt; exit 1; }; \
	  done; \
	  echo "$$level: share, floorplan, final (points of utilization)"; \
	  paste -d' ' <(grep '^share' build/$$level/reports/area_shares_2_floorplan.txt | cut -d' ' -f2-) \
	       <(grep '^share' build/$$level/reports/area_shares_6_final.txt | cut -d' ' -f3) | column -t; \
	done

# the top's hand-off Liberty against the flat timing
.PHONY: handoff-check handoff-check-bad
HANDOFF_CHECK_LIBERTY := $(HANDOFF_DIR)/jadraque_tpa/jadraque_tpa_ss.lib
handoff-check: $(HANDOFF_CHECK_LIBERTY) $(FLAT_LEVELS)
	@mkdir -p $(HANDOFF_DIR)/check
	FLAT_OUT=$(HANDOFF_DIR)/check $(STA) scripts/handoff_check.tcl > $(HANDOFF_DIR)/check/handoff_check.log 2>&1; \
	  status=$$?; grep -E '^(note|setup|PASS|FAIL|ERROR)' $(HANDOFF_DIR)/check/handoff_check.log; exit $$status
handoff-check-bad: $(HANDOFF_CHECK_LIBERTY) $(FLAT_LEVELS)
	@mkdir -p $(HANDOFF_DIR)/check/bad
	! EDIT=tests/cases/handoff_setup_edited.tcl FLAT_OUT=$(HANDOFF_DIR)/check/bad $(STA) scripts/handoff_check.tcl \
	  > $(HANDOFF_DIR)/check/bad/handoff_check.log 2>&1
	grep '^FAIL tess_valid setup' $(HANDOFF_DIR)/check/bad/handoff_check.log
