# Hinnoya-SCM back-end stages, from the placed database to the hand-off views.
# Included by the Makefile, whose variables, stamps and stage conventions it uses.

V := $(B)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
BACKEND_SETTINGS := flow/setup.tcl flow/config.tcl flow/backend_config.tcl
COMMA := ,

# As stage, with the peak memory beside the run time. A third argument runs
# after the tool whether it failed or not.
define backend_stage
	@mkdir -p $(L) $(R)
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(L)/$(2).memory $(1) > $(L)/$(2).log 2>&1; status=$$?; \
	$(3) \
	if [ $$status -ne 0 ]; then tail -40 $(L)/$(2).log; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s, peak $$(( $$(tail -1 $(L)/$(2).memory) / 1024 )) MB" | tee -a $(R)/runtimes.txt
endef

.PHONY: backend cts groute-tree route eco finish views backend-reports

backend: views backend-reports

# content stamps
$(S)/cts: flow/cts.tcl flow/clock_edits.tcl flow/hold.tcl $(BACKEND_SETTINGS) flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/route: flow/route.tcl flow/hold.tcl flow/routed.tcl flow/routing_resources.tcl $(BACKEND_SETTINGS) flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/droute_part: flow/droute_part.tcl flow/routed.tcl flow/routing_resources.tcl $(BACKEND_SETTINGS) flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/droute: flow/droute.tcl flow/routed.tcl flow/routing_resources.tcl $(BACKEND_SETTINGS) flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/eco: flow/eco.tcl flow/eco_route.tcl flow/eco_procs.tcl flow/clock_edits.tcl flow/clock_feed.tcl flow/hold.tcl flow/routed.tcl flow/routing_resources.tcl $(BACKEND_SETTINGS) flow/constraints/func.sdc FORCE
	$(content_stamp)
$(S)/finish: flow/finish.tcl $(BACKEND_SETTINGS) FORCE
	$(content_stamp)
$(S)/views: flow/views.tcl flow/config.tcl flow/backend_config.tcl flow/constraints/func.sdc FORCE
	$(content_stamp)

# stages
cts: $(B)/5_cts.odb
$(B)/5_cts.odb: $(B)/4_place.odb $(S)/cts
	$(call backend_stage,$(OPENROAD) flow/cts.tcl,cts)
	@cat $(R)/5_cts_func.summary.rpt

# Global route after the tree, and detailed route, each with its own database.
# The router's overflow table is kept even when the stage stops.
groute-tree: $(B)/6_groute.odb
$(B)/6_groute.odb: $(B)/5_cts.odb $(S)/route
	$(call backend_stage,$(OPENROAD) flow/route.tcl,route,\
	  sed -n '/Final congestion report/$(COMMA)/^Total/p' $(L)/route.log > $(R)/6_groute_overflow.rpt;)
	@cat $(R)/6_groute_overflow.rpt $(R)/6_groute_repair_func.summary.rpt

# The detailed route runs in parts, each saved and each a session of its own,
# so that a stopped route goes on from the last part that finished; parts 3
# and 4 end with a round of antenna diodes (backend_config.tcl).
$(B)/6_droute_1.odb: $(B)/6_groute.odb $(S)/droute_part
	$(call backend_stage,env ROUTE_PART=1 $(OPENROAD) flow/droute_part.tcl,droute_1)
$(B)/6_droute_2.odb: $(B)/6_droute_1.odb $(S)/droute_part
	$(call backend_stage,env ROUTE_PART=2 $(OPENROAD) flow/droute_part.tcl,droute_2)
$(B)/6_droute_3.odb: $(B)/6_droute_2.odb $(S)/droute_part
	$(call backend_stage,env ROUTE_PART=3 $(OPENROAD) flow/droute_part.tcl,droute_3)
$(B)/6_droute_4.odb: $(B)/6_droute_3.odb $(S)/droute_part
	$(call backend_stage,env ROUTE_PART=4 $(OPENROAD) flow/droute_part.tcl,droute_4)

route: $(B)/6_route.odb
$(B)/6_route.odb: $(B)/6_droute_4.odb $(S)/droute
	$(call backend_stage,$(OPENROAD) flow/droute.tcl,droute)
	@cat $(R)/6_route_func.summary.rpt

# Repair on the routed database's own parasitics, then only the changed nets
# are routed again.
eco: $(B)/7_eco.odb
$(B)/7_eco.odb: $(B)/6_route.odb $(S)/eco
	$(call backend_stage,$(OPENROAD) flow/eco.tcl,eco)
	@cat $(R)/7_eco_before_func.summary.rpt $(R)/7_eco_func.summary.rpt

finish: $(B)/scm_top.gds
$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/scm_top.gds &: $(B)/7_eco.odb $(S)/finish
	$(call backend_stage,$(OPENROAD) flow/finish.tcl,finish)

# hand-off views, one session for each corner's timing and each mode's constraints
# The mode constraints are written on the typical corner's parasitics.
VIEW_MODES := func shift
VIEW_FILES := $(V)/scm_top.v $(V)/scm_top.lef
views: $(VIEW_FILES) $(V)/scm_top.gds $(V)/approved_cells.txt $(V)/compliance.rpt \
  $(foreach corner,$(VIEW_CORNERS),$(V)/scm_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(V)/scm_top_$(mode).sdc)
$(VIEW_FILES) &: $(B)/final.odb $(S)/views scripts/lef_keepout.py
	$(call backend_stage,$(OPENROAD) flow/views.tcl,views)
	python3 scripts/lef_keepout.py $(B)/views_abstract.lef $(V)/scm_top.lef
$(V)/scm_top_%.lib $(V)/scm_top_%.spef &: $(B)/final.odb $(S)/views
	$(call backend_stage,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,views_$*)
$(V)/scm_top_%.sdc: $(B)/final.odb $(V)/scm_top_tt_025C_1v80.spef flow/constraints/%.sdc $(S)/views
	$(call backend_stage,env VIEW_MODE=$* $(OPENROAD) flow/views.tcl,views_$*)

$(V)/scm_top.gds: $(B)/scm_top.gds
	cp $< $@
$(V)/approved_cells.txt: $(B)/cells/approved.txt
	cp $< $@
$(V)/compliance.rpt: $(B)/final.v $(B)/cells/approved.txt scripts/compliance.py
	python3 scripts/compliance.py $< --approved $(B)/cells/approved.txt --macro $(SRAM_NAME) --report $@ | tail -2

# Each mode in a session of its own, shift from the shift constraints. The tree
# and route stages write the functional summaries themselves.
BACKEND_REPORTS := $(R)/5_cts_shift.summary.rpt $(R)/6_route_shift.summary.rpt $(R)/7_eco_shift.summary.rpt
backend-reports: $(BACKEND_REPORTS)
$(BACKEND_REPORTS): $(R)/%_shift.summary.rpt: $(B)/%.odb flow/backend_report.tcl flow/constraints/shift.sdc
	$(call backend_stage,env REPORT_STAGE=$* REPORT_MODE=shift $(OPENROAD) flow/backend_report.tcl,report_$*_shift)
	@cat $@

