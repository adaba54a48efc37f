# Own checks: scan shift, four-state reset, and the failing case of each
# They judge what the flow built last and build nothing themselves, so a
# missing netlist or database fails them.

B ?= build/flow
CHECKS := build/checks

# The placed database, until the flow reaches routing
SCAN_DB ?= $(B)/4_place.odb

.PHONY: scan-check scan-check-case scan-retime-case xcheck xcheck-case

scan-check:
	scripts/scan_shift.sh $(SCAN_DB) $(CHECKS)/scan

# One flop's shift enable is tied low, so the run with aligned clocks must fail.
scan-check-case:
	@mkdir -p $(CHECKS)/scan-case
	CASE_DATABASE=$(SCAN_DB) CASE_OUTPUT=$(CHECKS)/scan-case/case.odb \
	  openroad -no_splash -exit -threads 4 tests/cases/scan_enable_cut.tcl
	! scripts/scan_shift.sh $(CHECKS)/scan-case/case.odb $(CHECKS)/scan-case
	grep -q '^SCAN FAIL' $(CHECKS)/scan-case/aligned.log

# Without its retiming flop, chain 7 must lose a bit once reg_clk is late,
# while the run with aligned clocks still passes.
scan-retime-case:
	@mkdir -p $(CHECKS)/retime-case
	CASE_DATABASE=$(SCAN_DB) CASE_OUTPUT=$(CHECKS)/retime-case/case.odb \
	  openroad -no_splash -exit -threads 4 tests/cases/scan_retime_removed.tcl
	! scripts/scan_shift.sh $(CHECKS)/retime-case/case.odb $(CHECKS)/retime-case
	grep -q -x 'SCAN PASS' $(CHECKS)/retime-case/aligned.log
	grep -q '^chain 7 .*FAIL$$' $(CHECKS)/retime-case/skewed.log

xcheck:
	scripts/reset_xcheck.sh $(B)/synth/scm_top.v $(CHECKS)/xcheck

# The csr_error flop loses its reset, so that output must stay unknown.
xcheck-case:
	@mkdir -p $(CHECKS)/xcheck-case
	tests/cases/reset_tied_off.sh $(B)/synth/scm_top.v $(CHECKS)/xcheck-case/scm_top.v
	! scripts/reset_xcheck.sh $(CHECKS)/xcheck-case/scm_top.v $(CHECKS)/xcheck-case
	grep -q '^csr_error .*FAIL$$' $(CHECKS)/xcheck-case/run.log

# hand-off views
# The keep-out in the abstract, and the timing model against the routed block
# at each view corner, one session a corner.
.PHONY: lef-keepout-check lef-keepout-case timing-model-check timing-model-case clock-report

lef-keepout-check:
	python3 scripts/check_lef_keepout.py $(B)/views/scm_top.lef

# met2 gets its whole-outline obstruction back, so the check must fail on met2.
lef-keepout-case:
	@mkdir -p $(CHECKS)/lef-keepout-case
	python3 tests/cases/lef_keepout_blocked.py $(B)/views/scm_top.lef $(CHECKS)/lef-keepout-case/scm_top.lef
	! python3 scripts/check_lef_keepout.py $(CHECKS)/lef-keepout-case/scm_top.lef | tee $(CHECKS)/lef-keepout-case/run.log
	grep -q '^FAIL obstruction RECT on met2 ' $(CHECKS)/lef-keepout-case/run.log

timing-model-check:
	@mkdir -p $(CHECKS)/timing-model; failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  if ! CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECKS)/timing-model/$$corner.arcs \
	    openroad -no_splash -exit -threads 4 scripts/check_timing_model.tcl > $(CHECKS)/timing-model/$$corner.log 2>&1; then \
	    tail -5 $(CHECKS)/timing-model/$$corner.log; echo "FAIL $$corner: the block was not timed"; failed="$$failed $$corner"; \
	  elif ! python3 scripts/check_timing_model.py $(B)/views/scm_top_$$corner.lib \
	    $(CHECKS)/timing-model/$$corner.arcs | tee $(CHECKS)/timing-model/$$corner.rpt; then \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "TIMING MODEL FAIL at$$failed"; exit 1; }

# One setup arc of the typical model is 0.2 ns late, so the comparison with the
# block's arcs from the last timing-model-check must fail on that arc.
timing-model-case:
	@mkdir -p $(CHECKS)/timing-model-case
	python3 tests/cases/shift_model_arc.py $(B)/views/scm_top_tt_025C_1v80.lib \
	  $(CHECKS)/timing-model-case/scm_top_tt_025C_1v80.lib
	! python3 scripts/check_timing_model.py $(CHECKS)/timing-model-case/scm_top_tt_025C_1v80.lib \
	  $(CHECKS)/timing-model/tt_025C_1v80.arcs | tee $(CHECKS)/timing-model-case/run.log
	grep -q '^FAIL csr_req  *setup  *rise ' $(CHECKS)/timing-model-case/run.log

clock-report:
	@mkdir -p $(CHECKS)/clock-report
	for corner in $(VIEW_CORNERS); do \
	  REPORT_CORNER=$$corner openroad -no_splash -exit -threads 4 scripts/clock_report.tcl \
	    > $(CHECKS)/clock-report/$$corner.log 2>&1 || { tail -5 $(CHECKS)/clock-report/$$corner.log; exit 1; }; \
	  cat $(R)/clock_report_$$corner.rpt; \
	done

# sign-off
# Unlike the checks above, this target first builds the block to GDS and its
# views. It then runs every check of sign-off in both modes and our own checks
# on the routed result. Each check runs even when an earlier one failed, and
# the target fails at the end if any did. The sign-off line carries the
# tool's own verdict (PASS, OPEN or FAIL), and only SIGNOFF PASS counts as
# passed: the tool exits with 0 on OPEN, which the target once reported as a
# pass (signoff_5, whose verdict was OPEN). Sign-off judges the files that
# signoff/scm_top.toml names, which are those of build/flow, and writes the
# run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff-full
FINAL_CHECKS := $(B)/checks
FINAL_RUNS := signoff scan xcheck compliance floorplan lef-keepout timing-model clock-report
FINAL_FIGURES := utilisation_pct core_area_um2 bench_open_latency_cycles \
  bench_buffer_latency_cycles bench_throughput_mbyte_s

.PHONY: signoff $(addprefix final-,$(FINAL_RUNS))

signoff: views
	@mkdir -p $(FINAL_CHECKS); rm -f $(FINAL_CHECKS)/summary.txt; failed=""; \
	for run in $(FINAL_RUNS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory final-$$run > $(FINAL_CHECKS)/$$run.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed="$$failed $$run"; \
	  fi; \
	  if [ $$run = signoff ]; then \
	    verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(FINAL_CHECKS)/$$run.log | tail -1); \
	    [ -n "$$verdict" ] || verdict=FAIL; \
	    [ $$verdict = PASS ] || case "$$failed" in *signoff*) ;; *) failed="$$failed signoff";; esac; \
	  fi; \
	  printf '%-12s %s  %d s  %s\n' $$run $$verdict $$(( $$(date +%s) - start )) $(FINAL_CHECKS)/$$run.log \
	    | tee -a $(FINAL_CHECKS)/summary.txt; \
	done; \
	if [ -f $(SIGNOFF_OUT)/report.json ]; then \
	  python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("\n".join("%-30s %s" % (name, figures.get(name, "missing")) for name in sys.argv[2:]))' \
	    $(SIGNOFF_OUT)/report.json $(FINAL_FIGURES) | tee -a $(FINAL_CHECKS)/summary.txt; \
	else \
	  echo "no figures: sign-off wrote no report" | tee -a $(FINAL_CHECKS)/summary.txt; \
	fi; \
	for run in $$failed; do echo "--- $$run"; tail -15 $(FINAL_CHECKS)/$$run.log; done; \
	[ -z "$$failed" ] || { echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; }; \
	echo "SIGNOFF TARGET PASS"

final-signoff:
	@grep -q '^odb = "$(B)/final.odb"' signoff/scm_top.toml \
	  || { echo "signoff/scm_top.toml does not name $(B)/final.odb"; exit 1; }
	signoff run signoff/scm_top.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) --record

# The routed database, with its clock tree and hold buffers, in both clock arrangements
final-scan:
	scripts/scan_shift.sh $(B)/final.odb $(FINAL_CHECKS)/scan

final-xcheck:
	scripts/reset_xcheck.sh $(B)/final.v $(FINAL_CHECKS)/xcheck

final-compliance:
	python3 scripts/compliance.py $(B)/final.v --approved $(B)/cells/approved.txt \
	  --macro $(SRAM_NAME) --report $(R)/compliance_final.rpt

final-floorplan:
	CHECK_DB=$(B)/final.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(R)/check_floorplan_final.rpt

final-lef-keepout:
	$(MAKE) --no-print-directory lef-keepout-check

final-timing-model:
	$(MAKE) --no-print-directory timing-model-check

final-clock-report:
	$(MAKE) --no-print-directory clock-report
