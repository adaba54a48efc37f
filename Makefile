# Hinnoya-SCM block build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_THREADS ?= 8
export FLOW_BUILD ?= build/flow
export TMPDIR := /tmp

B := $(FLOW_BUILD)
R := $(B)/reports
L := $(B)/logs
S := $(B)/stamps

PDK_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Each stamp changes only when the content behind it does, so a touched but
# unchanged file reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage logs to its own file, shows the tail on failure and notes its run time.
define stage
	@mkdir -p $(L) $(R)
	@start=$$(date +%s); \
	if ! $(1) > $(L)/$(2).log 2>&1; then tail -40 $(L)/$(2).log; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(R)/runtimes.txt
endef

OPENROAD := openroad -no_splash -exit

.PHONY: all cells macros synth floorplan scan place groute reports image image-placed compliance \
	check-floorplan floorplan-case compliance-case signoff-early ci-flow model clean FORCE

all: place groute check-floorplan compliance

# content stamps
$(S)/rtl: design.json $(RTL) FORCE
	$(content_stamp)
$(S)/synth: flow/synth.tcl flow/config.tcl scripts/tie_constants.py FORCE
	$(content_stamp)
$(S)/floorplan: flow/floorplan.tcl flow/setup.tcl flow/config.tcl flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/scan: flow/scan.tcl flow/setup.tcl flow/config.tcl FORCE
	$(content_stamp)
$(S)/place: flow/place.tcl flow/scan_stitch.tcl flow/setup.tcl flow/config.tcl flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/cells: scripts/cell_list.py FORCE
	$(content_stamp)
$(S)/macros: scripts/macro_views.py FORCE
	$(content_stamp)
$(S)/groute: flow/groute.tcl flow/routing_resources.tcl flow/setup.tcl flow/config.tcl flow/constraints/func.sdc FORCE
	$(content_stamp)

# approved cells and SRAM views
cells: $(B)/cells/approved.txt
$(B)/cells/approved.txt: $(S)/cells
	python3 scripts/cell_list.py --liberty $(PDK_LIB) \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --out $(B)/cells

macros: $(B)/macros/$(SRAM_NAME).lef
$(B)/macros/$(SRAM_NAME).lef: $(S)/macros
	python3 scripts/macro_views.py --lef $(SRAM)/lef/$(SRAM_NAME).lef \
	  --liberty $(SRAM)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib --out $(B)/macros

# stages
synth: $(B)/synth/scm_top.v
$(B)/synth/scm_top.v: $(S)/rtl $(S)/synth $(B)/cells/approved.txt $(B)/macros/$(SRAM_NAME).lef
	$(call stage,yosys -c flow/synth.tcl,synth)
	python3 scripts/synth_cells.py $(B)/synth/synth_stat.json > $(R)/synth_cells.rst

floorplan: $(B)/2_floorplan.odb
$(B)/2_floorplan.odb: $(B)/synth/scm_top.v $(S)/floorplan
	$(call stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

scan: $(B)/3_scan.odb
$(B)/3_scan.odb: $(B)/2_floorplan.odb $(S)/scan
	$(call stage,$(OPENROAD) flow/scan.tcl,scan)

place: $(B)/4_place.odb
$(B)/4_place.odb: $(B)/3_scan.odb $(S)/place
	$(call stage,$(OPENROAD) flow/place.tcl,place)

groute: $(B)/5_groute.odb
$(B)/5_groute.odb: $(B)/4_place.odb $(S)/groute
	$(call stage,$(OPENROAD) flow/groute.tcl,groute)
	@sed -n '/Final congestion report/,/^Total/p' $(L)/groute.log > $(R)/groute_overflow.rpt
	@cat $(R)/groute_overflow.rpt

# placed timing in both modes, at ss for setup and ff for hold
reports: $(R)/4_place_func.summary.rpt $(R)/4_place_shift.summary.rpt
$(R)/4_place_%.summary.rpt: $(B)/4_place.odb flow/report.tcl flow/constraints/%.sdc
	$(call stage,REPORT_STAGE=4_place REPORT_MODE=$* $(OPENROAD) flow/report.tcl,report_$*)
	@cat $@

# layout pictures, of the final database and of the placed design
IMAGE_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
  $(abspath $(B)/macros/$(SRAM_NAME).lef)
image: $(R)/final_units.png
$(R)/final_units.png: $(B)/final.def scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$(B)/final.def -rd "lefs=$(IMAGE_LEFS)" -rd out=$@

image-placed: $(R)/4_place.png
$(R)/4_place.png: $(B)/4_place.odb scripts/layout_image.py
	echo 'read_db $(B)/4_place.odb; write_def $(B)/4_place.def' | $(OPENROAD) > $(L)/def.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(B)/4_place.def -rd "lefs=$(IMAGE_LEFS)" -rd out=$@

# checks
check-floorplan: $(B)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl | tee $(R)/check_floorplan.rpt

# The die reaches one site further east, so the check must fail on the die.
floorplan-case:
	@mkdir -p $(CHECKS)/floorplan-case
	CASE_DATABASE=$(B)/4_place.odb CASE_OUTPUT=$(CHECKS)/floorplan-case/case.odb \
	  $(OPENROAD) tests/cases/die_edge_moved.tcl
	! CHECK_DB=$(CHECKS)/floorplan-case/case.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(CHECKS)/floorplan-case/run.log
	grep -q '^FAIL  die ' $(CHECKS)/floorplan-case/run.log

compliance: $(B)/synth/scm_top.v $(B)/4_place.odb
	python3 scripts/compliance.py $(B)/synth/scm_top.v --approved $(B)/cells/approved.txt \
	  --macro $(SRAM_NAME) --report $(R)/compliance_synth.rpt > /dev/null
	python3 scripts/compliance.py $(B)/4_place.v --approved $(B)/cells/approved.txt \
	  --macro $(SRAM_NAME) --report $(R)/compliance_place.rpt | tail -2

# The case netlist holds two banned masters, so the report must fail on it.
compliance-case: $(B)/cells/approved.txt
	! python3 scripts/compliance.py tests/cases/banned_cell.v --approved $(B)/cells/approved.txt

signoff-early: $(B)/4_place.odb
	signoff run signoff/scm_top.toml --early $(B)/4_place.odb --out build/signoff-early

# The landing check: synthesis through placement, the floorplan and cell checks,
# and sign-off's early checks of constraints and taps.
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan compliance compliance-case
	$(MAKE) signoff-early

model:
	$(MAKE) -C model

clean:
	rm -rf $(B) build/signoff-early build/signoff-full

# back end and own checks
include flow/backend.mk
include flow/checks.mk

# The landing test: sign-off's function checks on the RTL and bench with
# mutants, then the flow through global placement with its own checks and
# sign-off's early run.
.PHONY: ci bench-signoff
bench-signoff:
	signoff run signoff/scm_top.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench

ci: bench-signoff
	$(MAKE) ci-flow
