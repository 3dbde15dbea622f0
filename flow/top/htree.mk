# H-tree rebuilt from the floorplan

# The placement stages run ahead of the H-tree although they build no clock.
# On the bare floorplan every standard cell is still unplaced, and the H-tree
# script's legalization moves them all along with its own cells, which pulls
# the tap gates off their pins.
HTREE_WORK := $(BUILD)/htreework
HTREE_RUNS := $(HTREE_WORK)/first $(HTREE_WORK)/second
HTREE_ROUTED := $(HTREE_WORK)/routed
HTREE_THREADS := 4
HTREE_FLOORPLAN := $(TOP)/floorplan/lpm_top.odb
HTREE_ROUTED_ODB := $(TOP)/final/lpm_top.odb
HTREE_ROUTED_SPEF := $(BUILD)/checks/parasitics/lpm_top.spef
HTREE_REPORT := runs/htree_report.txt
HTREE_FIGURES = flow/top/htree_report.tcl $(TOP_LATE_SETUP)

# Clock targets, as the project's checks set them
HTREE_LIMITS = --max-insertion-ps $(CLOCK_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_MAX_SKEW_PS) \
  --max-tap-spread-ps $(CLOCK_MAX_TAP_SPREAD_PS)

# Copy the floorplan. The flow's database is stamped, not made a
# prerequisite, so that no flow stage is run again from here.
define htree_floorplan
$(1)/floorplan/inputs.sha256: FORCE
	@$$(STAMP) $$@ $$(HTREE_FLOORPLAN)

$(1)/floorplan/lpm_top.odb: $(1)/floorplan/inputs.sha256
	@echo "-- copy of $$(HTREE_FLOORPLAN) into $(1)"
	@cp $$(HTREE_FLOORPLAN) $$@
endef

# Tap figures of a clock stage: folder, database, parasitics or nothing
define htree_figures
$(1)/report/inputs.sha256: $(3) FORCE
	@$$(STAMP) $$@ $(2) $(3) $$(HTREE_FIGURES)

$(1)/report/figures.tsv: $(1)/report/inputs.sha256
	@rm -f $$@
	$$(call stage,tap figures of $(1),$(1)/report/report.log,env $$(TOP_LATE_ENV) STAGE_IN=$(2) \
	  $(if $(3),SPEF=$(3)) RESULTS=$(1)/report $$(call PNR_RUN,$$(HTREE_THREADS)) flow/top/htree_report.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(1)/report/report.log)
	@test -s $$@ || { echo "-- $(1) wrote no tap figures"; exit 1; }
endef

# Write each run's stages with the flow's own stage rules, which name their
# folders by TOP, so TOP points at the run while its rules are written and at
# the flow's folder again after them
HTREE_FLOW_TOP := $(TOP)
$(foreach run,$(HTREE_RUNS),\
  $(eval $(call htree_floorplan,$(run)))\
  $(eval TOP := $(run))\
  $(eval $(call top_stage,scan,floorplan,flow/top/scan_swap.tcl,$(HTREE_THREADS),))\
  $(eval $(call top_stage,gplace,scan,flow/top/global_place.tcl,$(HTREE_THREADS),flow/top/scan_stitch.tcl))\
  $(eval $(call top_stage,dplace,gplace,flow/top/detail_place.tcl,$(HTREE_THREADS),flow/top/report_timing.tcl))\
  $(eval $(call top_late_stage,htree,dplace,flow/top/htree.tcl,$(HTREE_THREADS),))\
  $(eval $(call top_late_stage,cts,htree,flow/top/clock_tree.tcl,$(HTREE_THREADS),flow/top/report_timing.tcl))\
  $(eval TOP := $(HTREE_FLOW_TOP))\
  $(eval $(run)/report/inputs.sha256: $(run)/cts/lpm_top.odb)\
  $(eval $(call htree_figures,$(run),$(run)/cts/lpm_top.odb,)))
TOP := $(HTREE_FLOW_TOP)

# Routed and extracted top, read as it stands
$(eval $(call htree_figures,$(HTREE_ROUTED),$(HTREE_ROUTED_ODB),$(HTREE_ROUTED_SPEF)))

# Stage commands of the flow and of the first run, as make would run them
$(HTREE_WORK)/commands.txt: FORCE
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory -n -o $(TOP)/dplace/lpm_top.odb $(TOP)/cts/lpm_top.odb > $@.run
	@$(MAKE) --no-print-directory -n -o $(word 1,$(HTREE_RUNS))/dplace/lpm_top.odb \
	  $(word 1,$(HTREE_RUNS))/cts/lpm_top.odb >> $@.run
	@mv $@.run $@

.PHONY: htree-runs htree-compare htree-report
htree-runs: $(HTREE_RUNS:%=%/report/figures.tsv)

# Fail unless both runs gave the same tree and the same figures
htree-compare: htree-runs
	$(PYTHON) flow/top/htree_report.py compare --runs $(HTREE_RUNS)

htree-report: htree-runs $(HTREE_ROUTED)/report/figures.tsv $(HTREE_WORK)/commands.txt
	$(PYTHON) flow/top/htree_report.py write --runs $(HTREE_RUNS) --routed $(HTREE_ROUTED) \
	  --floorplan $(HTREE_FLOORPLAN) --routed-database $(HTREE_ROUTED_ODB) --routed-parasitics $(HTREE_ROUTED_SPEF) \
	  --flow $(TOP) --commands $(HTREE_WORK)/commands.txt $(HTREE_LIMITS) --out $(HTREE_REPORT)
