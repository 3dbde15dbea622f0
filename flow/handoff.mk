# Hand-off views of both levels

# Every view is written from the finished databases as they stand. No flow
# output is a prerequisite here, so that make never reruns a layout stage: a
# stamp over their contents starts a view again when they change, and stops
# it when one is missing.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoffwork
HANDOFF_COMMITTED := views
HANDOFF_LEVELS := lpm_trie lpm_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := $(OTHER_THREADS)
HANDOFF_RC_RULES := $(KIT)/rcx_patterns.rules
STA := sta

# Warnings of the plain timer that a constraint named nothing
HANDOFF_STA_NO_MATCH := ^Warning 3[0-9][0-9]: .* not found|^Warning 471:

# The constraints are written and checked with the slow and the fast corner
# loaded together, as the flow's final stages time them
HANDOFF_TIMING_CORNERS := slow fast

# Largest gaps allowed between the written constraints and their references.
# In the plain timer, on the same netlist and parasitics, every endpoint's
# slack must be that of the project's own constraints. Against the layout
# session and the flow's report, which are another timer, only the worst slack
# is compared and the gap is wider: the two price coupling capacitance
# differently, which moved the top's clock arrivals by 6 ps and one partition
# path by 15 ps, and the flow's final stage takes its reference registers from
# the placement estimate.
HANDOFF_SAME_TOLERANCE_PS := 1
HANDOFF_SLACK_TOLERANCE_PS := 10

# Time a copy of one written SDC with one port's -max delay changed, to see
# the constraints check fail: make handoff HANDOFF_SDC_FAULT="lpm_trie func wr_pending -20"
HANDOFF_SDC_FAULT ?=
handoff_sdc_fault = $(and $(filter $(1),$(word 1,$(HANDOFF_SDC_FAULT))),$(filter $(2),$(word 2,$(HANDOFF_SDC_FAULT))))
HANDOFF_SDC_INJECT = perl -pi -e 'if (/^set_(input|output)_delay (\S+) (.* -max .*\[get_ports \{\Q$$ENV{FAULT_PORT}\E\}\])$$/) \
  { $$_ = sprintf("set_%s_delay %.4f %s\n", $$1, $$2 + $$ENV{FAULT_PS}, $$3); $$count++ } \
  END { if ($$count != 1) { print STDERR "no single -max delay on $$ENV{FAULT_PORT}\n"; $$? = 1 } }'

# Time the top on other partition models, to see the boundary comparison
# fail: the model of one corner at every corner (HANDOFF_VIEW_FAULT=typical),
# or those in a folder of your own (HANDOFF_VIEW_FAULT=build/oldviews, which
# holds lpm_trie_slow.lib and lpm_trie_fast.lib)
HANDOFF_VIEW_FAULT ?=

# A fault setting that changes starts its checks again
$(HANDOFF_WORK)/faults.sha256: FORCE
	@$(STAMP) $@ "sdc_fault=$(HANDOFF_SDC_FAULT)" "view_fault=$(HANDOFF_VIEW_FAULT)"

# Levels: design, finished database, GDS, final report and title
HANDOFF_DESIGN_lpm_trie := lpm_trie
HANDOFF_DESIGN_lpm_top := lpm_top
HANDOFF_DATABASE_lpm_trie := $(TRIE)/final/lpm_trie.odb
HANDOFF_DATABASE_lpm_top := $(TOP)/final/lpm_top.odb
HANDOFF_DEF_lpm_trie := $(TRIE)/final/lpm_trie.def
HANDOFF_DEF_lpm_top := $(TOP)/final/lpm_top.def
HANDOFF_GDS_lpm_trie := $(TRIE)/final/lpm_trie.gds
HANDOFF_GDS_lpm_top := $(TOP)/final/lpm_top.gds
HANDOFF_REPORT_lpm_trie := $(TRIE)/final/final.log
HANDOFF_REPORT_lpm_top := $(TOP)/final/final.log
HANDOFF_TITLE_lpm_trie := Witherite-LPM trie partition
HANDOFF_TITLE_lpm_top := Witherite-LPM top level

# The top reads the partition through its hand-off abstract, timing models
# and chain table
HANDOFF_BLOCK_VIEWS_lpm_trie :=
HANDOFF_BLOCK_VIEWS_lpm_top := $(HANDOFF)/lpm_trie/lpm_trie.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/lpm_trie/lpm_trie_%.lib)
HANDOFF_BLOCK_CHAINS_lpm_trie :=
HANDOFF_BLOCK_CHAINS_lpm_top := $(HANDOFF)/lpm_trie/lpm_trie_chains.txt
HANDOFF_PARTITION_CHAINS_lpm_trie :=
HANDOFF_PARTITION_CHAINS_lpm_top := lpm_trie=$(HANDOFF)/lpm_trie/lpm_trie_chains.txt
HANDOFF_MACRO_LEFS_lpm_trie := $(TRIE_MACRO_LEFS)
HANDOFF_MACRO_LEFS_lpm_top := $(TOP_MACRO_LEFS_KIT) $(HANDOFF)/lpm_trie/lpm_trie.lef
HANDOFF_MACRO_LIBS_lpm_trie = $(TRIE_MACRO_LIBS)
HANDOFF_MACRO_LIBS_lpm_top = $(TOP_MACRO_LIBS_KIT) $(HANDOFF)/lpm_trie/lpm_trie_$(1).lib
HANDOFF_CELL_LIBS_slow := $(SLOW_LIBS)
HANDOFF_CELL_LIBS_typical := $(TYPICAL_LIBS)
HANDOFF_CELL_LIBS_fast := $(FAST_LIBS)

# Liberty of a level at a corner, cells first: handoff_libs LEVEL, CORNER
handoff_libs = $(HANDOFF_CELL_LIBS_$(2)) $(call HANDOFF_MACRO_LIBS_$(1),$(2))

# Environment names of the corners' Liberty
handoff_liberty = LIBERTY_$(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

# Environment of every session on a level
handoff_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(HANDOFF_MACRO_LEFS_$(1))" \
  DATABASE=$(HANDOFF_DATABASE_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner))="$(call handoff_libs,$(1),$(corner))")

# Inputs that every session on a level reads
handoff_inputs = $(HANDOFF_DATABASE_$(1)) $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_MACRO_LEFS_$(1)) flow/handoff/open.tcl \
  tools/tools.mk

# Record the commit that built each of some views, marked -changed where a
# design input differs from it. views/ and runs/ are the run's own outputs.
handoff_built = commit=$$($(PYTHON) flow/provenance.py --token); \
  mkdir -p $(HANDOFF_WORK)/commits; \
  for view in $(1); do echo "$$commit" > $(HANDOFF_WORK)/commits/$$(echo $${view\#$(HANDOFF)/} | tr / _).commit; done

# Put the project's header on a view: handoff_label RAW, VIEW, COMMENT, TITLE, SOURCE
handoff_label = $(PYTHON) flow/handoff/label.py --raw $(1) --out $(2) --comment $(3) --line "$(strip $(4))" \
  --line "$(strip $(5))"

# Text views, committed under views/, and those that stay in build/
HANDOFF_SHIPPED := lpm_trie lpm_top
handoff_text_views = $(1)/$(1).lef $(HANDOFF_CORNERS:%=$(1)/$(1)_%.lib) $(HANDOFF_MODES:%=$(1)/$(1)_%.sdc) \
  $(1)/$(1)_chains.txt
handoff_built_views = $(1)/$(1).gds $(1)/$(1).v $(HANDOFF_CORNERS:%=$(1)/$(1)_%.spef)
handoff_views = $(call handoff_text_views,$(1)) $(call handoff_built_views,$(1))
HANDOFF_TEXT_VIEWS := $(foreach level,$(HANDOFF_SHIPPED),$(call handoff_text_views,$(level)))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
HANDOFF_SHIPPED_VIEWS := $(foreach level,$(HANDOFF_SHIPPED),$(call handoff_views,$(level)))
HANDOFF_CHECKS :=


# Views of one level: handoff_level LEVEL
define handoff_level
# GDS, copied from the flow's own
$(HANDOFF_WORK)/$(1)/gds.sha256: FORCE
	@$$(STAMP) $$@ $(HANDOFF_GDS_$(1))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/gds.sha256
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_GDS_$(1)) $$@
	@$$(call handoff_built,$$@)

# Parasitics of every corner, from one extraction of the routed DEF, as
# sign-off extracts it
$(HANDOFF_WORK)/$(1)/parasitics.sha256: $(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(call handoff_inputs,$(1)) $(HANDOFF_DEF_$(1)) $$(HANDOFF_RC_RULES) flow/handoff/parasitics.tcl

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) &: $(HANDOFF_WORK)/$(1)/parasitics.sha256
	@mkdir -p $(HANDOFF)/$(1)
	$$(call stage,$(1) parasitics,$(HANDOFF_WORK)/$(1)/parasitics.log,env $$(call handoff_env,$(1)) \
	  DEF=$(HANDOFF_DEF_$(1)) RC_RULES=$$(HANDOFF_RC_RULES) SPEF_FILES="$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef)" \
	  $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/parasitics.tcl)
	@$$(call handoff_built,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef))

# Abstract
$(HANDOFF_WORK)/$(1)/abstract.sha256: $(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(call handoff_inputs,$(1)) flow/handoff/abstract.tcl flow/handoff/label.py

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/abstract.sha256
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)/raw
	$$(call stage,$(1) abstract,$(HANDOFF_WORK)/$(1)/abstract.log,env $$(call handoff_env,$(1)) \
	  VIEW=$(HANDOFF_WORK)/$(1)/raw/$(1).lef $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/abstract.tcl)
	@$$(call handoff_label,$(HANDOFF_WORK)/$(1)/raw/$(1).lef,$$@,hash,$(HANDOFF_TITLE_$(1)) abstract,\
	  Written by flow/handoff/abstract.tcl (make handoff) from $(HANDOFF_DATABASE_$(1)))
	@$$(call handoff_built,$$@)

# Timing models drop set_driving_cell, which would count the clock port's
# driver into every arc, and the case analysis, so that the models keep the
# scan arcs that the shift mode times
$(HANDOFF_WORK)/$(1)/models.sdc: constraints/$(HANDOFF_DESIGN_$(1))_func.sdc
	@mkdir -p $$(dir $$@)
	grep -v -E '^[[:space:]]*set_(driving_cell|case_analysis)' $$< > $$@

# Netlist
$(HANDOFF_WORK)/$(1)/netlist.sha256: $(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(call handoff_inputs,$(1)) flow/handoff/netlist.tcl flow/handoff/label.py

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/netlist.sha256
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)/raw
	$$(call stage,$(1) netlist,$(HANDOFF_WORK)/$(1)/netlist.log,env $$(call handoff_env,$(1)) \
	  VIEW=$(HANDOFF_WORK)/$(1)/raw/$(1).v $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/netlist.tcl)
	@grep -E '^netlist: ' $(HANDOFF_WORK)/$(1)/netlist.log
	@$$(call handoff_label,$(HANDOFF_WORK)/$(1)/raw/$(1).v,$$@,slash,$(HANDOFF_TITLE_$(1)) final netlist,\
	  Written by flow/handoff/netlist.tcl (make handoff) from $(HANDOFF_DATABASE_$(1)))
	@$$(call handoff_built,$$@)

# Scan chains, traced through the final database
$(HANDOFF_WORK)/$(1)/chains.sha256: $(HANDOFF_BLOCK_VIEWS_$(1)) $(HANDOFF_BLOCK_CHAINS_$(1)) FORCE
	@$$(STAMP) $$@ $$(call handoff_inputs,$(1)) $$(call handoff_libs,$(1),slow) constraints/$(HANDOFF_DESIGN_$(1))_func.sdc \
	  $$(SDC_HELPER) $(HANDOFF_BLOCK_CHAINS_$(1)) flow/handoff/scan_chains.tcl

$(HANDOFF)/$(1)/$(1)_chains.txt: $(HANDOFF_WORK)/$(1)/chains.sha256
	@mkdir -p $$(dir $$@)
	$$(call stage,$(1) scan chains,$(HANDOFF_WORK)/$(1)/chains.log,env $$(call handoff_env,$(1)) \
	  CORNERS=slow SDC=constraints/$(HANDOFF_DESIGN_$(1))_func.sdc PARTITION_CHAINS="$(HANDOFF_PARTITION_CHAINS_$(1))" \
	  TITLE="$(HANDOFF_TITLE_$(1)) scan chains" VIEW=$$@ $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/scan_chains.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(HANDOFF_WORK)/$(1)/chains.log)
	@grep -E '^chains: ' $(HANDOFF_WORK)/$(1)/chains.log
	@$$(call handoff_built,$$@)

# The flow's final report, which the functional timing check repeats
$(HANDOFF_WORK)/$(1)/report.sha256: FORCE
	@$$(STAMP) $$@ $(HANDOFF_REPORT_$(1))
endef

# Timing model of one level at one corner, in a session with that corner
# alone, on the parasitics of that corner as in the partition's own views,
# which the top is built on: handoff_model LEVEL, CORNER
define handoff_model
$(HANDOFF_WORK)/$(1)/model_$(2).sha256: $(HANDOFF_WORK)/$(1)/models.sdc $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $$(call handoff_inputs,$(1)) $$(call handoff_libs,$(1),$(2)) $(HANDOFF_WORK)/$(1)/models.sdc \
	  $(HANDOFF)/$(1)/$(1)_$(2).spef $$(SDC_HELPER) flow/handoff/timing_model.tcl flow/handoff/label.py

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/model_$(2).sha256
	@mkdir -p $(HANDOFF_WORK)/$(1)/raw
	$$(call stage,$(1) $(2) timing model,$(HANDOFF_WORK)/$(1)/model_$(2).log,env $$(call handoff_env,$(1)) \
	  CORNERS=$(2) SDC=$(HANDOFF_WORK)/$(1)/models.sdc SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  VIEW=$(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).lib $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/timing_model.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(HANDOFF_WORK)/$(1)/model_$(2).log)
	@$$(call handoff_label,$(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).lib,$$@,block,\
	  $(HANDOFF_TITLE_$(1)) timing model at the $(2) corner,\
	  Written by flow/handoff/timing_model.tcl (make handoff) from $(HANDOFF_DATABASE_$(1)))
	@$$(call handoff_built,$$@)

# Read the abstract and the model in OpenROAD, and report a clock-to-output arc
$(HANDOFF_WORK)/$(1)/views_$(2).ok: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib flow/handoff/check_views.tcl
	@rm -f $$@
	$$(call stage,$(1) $(2) view check,$(HANDOFF_WORK)/$(1)/views_$(2).log,env TECH_LEF=$$(TECH_LEF) \
	  VIEW_LEF=$(HANDOFF)/$(1)/$(1).lef DESIGN=$(HANDOFF_DESIGN_$(1)) CORNER=$(2) LIBERTY=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	  WRAPPER=$(HANDOFF_WORK)/$(1)/view_check_$(2).v $$(OPENROAD) -exit -no_splash -threads $$(HANDOFF_THREADS) \
	  flow/handoff/check_views.tcl)
	@grep -E '^views: ' $(HANDOFF_WORK)/$(1)/views_$(2).log
	@touch $$@

HANDOFF_CHECKS += $(HANDOFF_WORK)/$(1)/views_$(2).ok
endef

# Constraints of one level in one mode: the plain timer's reading of the
# project's constraints on the hand-off netlist and parasitics, which writes
# the hand-off file with every budget a number, and that file read back and
# held to the reading and to the flow's own final report: handoff_mode LEVEL,
# MODE
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/reference_$(2).txt
	@$$(call handoff_label,$(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).sdc,$(HANDOFF)/$(1)/$(1)_$(2).sdc,hash,\
	  $(HANDOFF_TITLE_$(1)) constraints in $(2) mode,\
	  Written by write_sdc in flow/handoff/check_timing.tcl (make handoff) from constraints/$(HANDOFF_DESIGN_$(1))_$(2).sdc \
	  on the hand-off netlist and parasitics)
	@$$(call handoff_built,$(HANDOFF)/$(1)/$(1)_$(2).sdc)

$(HANDOFF_WORK)/$(1)/reference_$(2).txt: $(HANDOFF)/$(1)/$(1).v constraints/$(HANDOFF_DESIGN_$(1))_$(2).sdc $$(SDC_HELPER) \
  $(HANDOFF_TIMING_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) $(HANDOFF_BLOCK_VIEWS_$(1)) flow/handoff/check_timing.tcl
	@rm -f $$@ $(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).sdc
	@mkdir -p $(HANDOFF_WORK)/$(1)/raw
	$$(call stage,$(1) $(2) reference timing,$(HANDOFF_WORK)/$(1)/reference_$(2).log,env DESIGN=$(HANDOFF_DESIGN_$(1)) MODE=$(2) \
	  CORNERS="$$(HANDOFF_TIMING_CORNERS)" $$(foreach corner,$$(HANDOFF_TIMING_CORNERS),\
	  $$(call handoff_liberty,$$(corner))="$$(call handoff_libs,$(1),$$(corner))") \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=constraints/$(HANDOFF_DESIGN_$(1))_$(2).sdc \
	  SPEF_FILES="$$(HANDOFF_TIMING_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef)" REFERENCE_OUT=$$@ TOLERANCE_PS=0 \
	  REFERENCE_SDC=$(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).sdc \
	  RESULTS=$(HANDOFF_WORK)/$(1) $$(STA) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit \
	  flow/handoff/check_timing.tcl)
	$$(call no_match,$$(HANDOFF_STA_NO_MATCH),$(HANDOFF_WORK)/$(1)/reference_$(2).log)
	@test -s $$@ || { echo "-- $(1) $(2) reference timing wrote nothing"; exit 1; }
	@test -s $(HANDOFF_WORK)/$(1)/raw/$(1)_$(2).sdc || { echo "-- $(1) $(2) reference timing wrote no constraints"; exit 1; }

$(HANDOFF_WORK)/$(1)/timing_$(2).ok: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2).sdc \
  $(HANDOFF_TIMING_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) $(HANDOFF_BLOCK_VIEWS_$(1)) \
  $(HANDOFF_WORK)/$(1)/report.sha256 flow/handoff/check_timing.tcl $(HANDOFF_WORK)/$(1)/reference_$(2).txt \
  $(HANDOFF_WORK)/faults.sha256
	@rm -f $$@
	$(if $(call handoff_sdc_fault,$(1),$(2)),@cp $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)/fault_$(2).sdc && \
	  FAULT_PORT='$(word 3,$(HANDOFF_SDC_FAULT))' FAULT_PS='$(word 4,$(HANDOFF_SDC_FAULT))' \
	  $$(HANDOFF_SDC_INJECT) $(HANDOFF_WORK)/$(1)/fault_$(2).sdc && \
	  echo "-- $(1) $(2) fault: -max delay on $(word 3,$(HANDOFF_SDC_FAULT)) changed by $(word 4,$(HANDOFF_SDC_FAULT)) ps")
	$$(call stage,$(1) $(2) timing check,$(HANDOFF_WORK)/$(1)/timing_$(2).log,env DESIGN=$(HANDOFF_DESIGN_$(1)) MODE=$(2) \
	  CORNERS="$$(HANDOFF_TIMING_CORNERS)" $$(foreach corner,$$(HANDOFF_TIMING_CORNERS),\
	  $$(call handoff_liberty,$$(corner))="$$(call handoff_libs,$(1),$$(corner))") \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  SDC=$(if $(call handoff_sdc_fault,$(1),$(2)),$(HANDOFF_WORK)/$(1)/fault_$(2).sdc,$(HANDOFF)/$(1)/$(1)_$(2).sdc) \
	  SPEF_FILES="$$(HANDOFF_TIMING_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef)" \
	  FLOW_LOG=$(if $(filter func,$(2)),$(HANDOFF_REPORT_$(1))) TOLERANCE_PS=$$(HANDOFF_SLACK_TOLERANCE_PS) \
	  REFERENCE=$(HANDOFF_WORK)/$(1)/reference_$(2).txt SAME_TOLERANCE_PS=$$(HANDOFF_SAME_TOLERANCE_PS) \
	  RESULTS=$(HANDOFF_WORK)/$(1) $$(STA) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit \
	  flow/handoff/check_timing.tcl)
	$$(call no_match,$$(HANDOFF_STA_NO_MATCH),$(HANDOFF_WORK)/$(1)/timing_$(2).log)
	@grep -E '^timing: ' $(HANDOFF_WORK)/$(1)/timing_$(2).log
	@touch $$@

HANDOFF_CHECKS += $(HANDOFF_WORK)/$(1)/timing_$(2).ok
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# Partition views against flat timing. The routed top is timed in each mode
# at SS and FF twice, flat with the hand-off netlists and parasitics of both
# levels, and with the partition taken by its hand-off views. Each partition
# pin's clock-to-output, setup and hold must agree within the tolerance, or
# differ on the safe side.
HANDOFF_TOPS := lpm_top
HANDOFF_BOUNDARY_CORNERS := slow fast
HANDOFF_BOUNDARY_TOLERANCE_PS := 3
handoff_boundary_tables = $(foreach kind,flat view,$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_BOUNDARY_CORNERS:%=$(HANDOFF_WORK)/$(1)/boundary/$(kind)_$(mode)_%.tsv)))
handoff_boundary_model = $(if $(and $(HANDOFF_VIEW_FAULT),$(wildcard $(HANDOFF_VIEW_FAULT)/.)),\
  $(HANDOFF_VIEW_FAULT)/lpm_trie_$(1).lib,$(HANDOFF)/lpm_trie/lpm_trie_$(or $(HANDOFF_VIEW_FAULT),$(1)).lib)

# Environment of a boundary session: handoff_boundary_env TOP, MODE, CORNER
handoff_boundary_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CELL_LIBS="$(HANDOFF_CELL_LIBS_$(3))" \
  TOP=lpm_top TOP_NETLIST=$(HANDOFF)/$(1)/$(1).v TOP_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
  PARTITION=lpm_trie PARTITION_COUNT=$(PARTITION_COPIES) CLOCK_PIN=clk SDC=$(HANDOFF_WORK)/$(1)/boundary/lpm_top_$(2).sdc \
  PARTITION_SDC=constraints/lpm_trie_$(2).sdc MODE=$(2) CORNER=$(3)

# Flat and view sessions of one top, mode and corner: handoff_boundary TOP, MODE, CORNER
define handoff_boundary
$(HANDOFF_WORK)/$(1)/boundary/flat_$(2)_$(3).tsv: $(HANDOFF)/lpm_trie/lpm_trie.v $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/lpm_trie/lpm_trie_$(3).spef $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_WORK)/$(1)/boundary/lpm_top_$(2).sdc \
  constraints/lpm_trie_$(2).sdc flow/handoff/boundary_timing.tcl checks/flat_design.tcl
	@rm -f $$@
	$$(call stage,$(1) boundary flat $(2) $(3),$(HANDOFF_WORK)/$(1)/boundary/flat_$(2)_$(3).log,\
	  env $$(call handoff_boundary_env,$(1),$(2),$(3)) \
	  KIND=flat MACRO_LEFS="$$(TRIE_MACRO_LEFS) $$(TOP_MACRO_LEFS_KIT)" MACRO_LIBS="$$(TRIE_MACRO_LIBS) $$(TOP_MACRO_LIBS_KIT)" \
	  TRIE_NETLIST=$(HANDOFF)/lpm_trie/lpm_trie.v TRIE_SPEF=$(HANDOFF)/lpm_trie/lpm_trie_$(3).spef OUT=$$@ \
	  $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/boundary_timing.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(HANDOFF_WORK)/$(1)/boundary/flat_$(2)_$(3).log)
	@test -s $$@ || { echo "-- $(1) boundary flat $(2) $(3) wrote no table"; exit 1; }

$(HANDOFF_WORK)/$(1)/boundary/view_$(2)_$(3).tsv: $(HANDOFF)/lpm_trie/lpm_trie.lef $$(call handoff_boundary_model,$(3)) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_WORK)/$(1)/boundary/lpm_top_$(2).sdc \
  flow/handoff/boundary_timing.tcl $(HANDOFF_WORK)/faults.sha256
	@rm -f $$@
	$$(call stage,$(1) boundary view $(2) $(3),$(HANDOFF_WORK)/$(1)/boundary/view_$(2)_$(3).log,\
	  env $$(call handoff_boundary_env,$(1),$(2),$(3)) \
	  KIND=view MACRO_LEFS="$$(TOP_MACRO_LEFS_KIT) $(HANDOFF)/lpm_trie/lpm_trie.lef" \
	  MACRO_LIBS="$$(TOP_MACRO_LIBS_KIT) $$(call handoff_boundary_model,$(3))" OUT=$$@ \
	  $$(call PNR_RUN,$$(HANDOFF_THREADS)) flow/handoff/boundary_timing.tcl)
	$$(call no_match,$$(PNR_NO_MATCH),$(HANDOFF_WORK)/$(1)/boundary/view_$(2)_$(3).log)
	@test -s $$@ || { echo "-- $(1) boundary view $(2) $(3) wrote no table"; exit 1; }
endef

# Comparison of one top's tables: handoff_boundary_top TOP. The top's written
# constraints name the slow corner's library in set_driving_cell, so the name
# is left out and each session takes the cell from its own corner.
define handoff_boundary_top
$(HANDOFF_WORK)/$(1)/boundary/lpm_top_%.sdc: $(HANDOFF)/$(1)/$(1)_%.sdc
	@mkdir -p $$(dir $$@)
	sed -E 's/ -library [^ ]+//' $$< > $$@

$(HANDOFF_WORK)/$(1)/boundary/boundary.ok: $(call handoff_boundary_tables,$(1)) flow/handoff/compare_boundary.py
	@rm -f $$@
	$$(PYTHON) flow/handoff/compare_boundary.py --results $(HANDOFF_WORK)/$(1)/boundary --modes $$(HANDOFF_MODES) \
	  --corners $$(HANDOFF_BOUNDARY_CORNERS) --tolerance-ps $$(HANDOFF_BOUNDARY_TOLERANCE_PS) \
	  --out $(HANDOFF_WORK)/$(1)/boundary/boundary.txt
	@touch $$@

HANDOFF_CHECKS += $(HANDOFF_WORK)/$(1)/boundary/boundary.ok
endef

$(foreach top,$(HANDOFF_TOPS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BOUNDARY_CORNERS),\
  $(eval $(call handoff_boundary,$(top),$(mode),$(corner))))))
$(foreach top,$(HANDOFF_TOPS),$(eval $(call handoff_boundary_top,$(top))))

# The comparison for the own checks
.PHONY: view-timing
view-timing: $(HANDOFF_WORK)/lpm_top/boundary/boundary.ok
	@table=$(HANDOFF_WORK)/lpm_top/boundary/boundary.txt; \
	echo "view-timing: lpm_top: $$(grep -c ' PASS$$' $$table) group checks within $(HANDOFF_BOUNDARY_TOLERANCE_PS) ps, table $$table: PASS"

# The top must be built on the partition views that are handed off. Compare
# them, below the writer's stamp, with those that the top's flow reads.
$(HANDOFF_WORK)/lpm_top/partition.sha256: FORCE
	@$(STAMP) $@ $(TOP_TRIE_LEF) $(TOP_TRIE_LIB) $(TOP_TRIE_FAST_LIB)

$(HANDOFF_WORK)/lpm_top/partition.ok: $(HANDOFF_BLOCK_VIEWS_lpm_top) $(HANDOFF_WORK)/lpm_top/partition.sha256
	@rm -f $@
	@status=0; \
	for pair in lpm_trie.lef=$(TOP_TRIE_LEF) lpm_trie_slow.lib=$(TOP_TRIE_LIB) lpm_trie_fast.lib=$(TOP_TRIE_FAST_LIB); do \
	  view=$${pair%%=*}; used=$${pair#*=}; \
	  if cmp -s <(sed 1d $(HANDOFF_WORK)/lpm_trie/raw/$$view) <(sed 1d $$used); then \
	    echo "partition: $(HANDOFF)/lpm_trie/$$view is the view that the top reads, $$used"; \
	  else echo "partition: $(HANDOFF)/lpm_trie/$$view differs from $$used, which the top reads"; status=1; fi; \
	done; exit $$status
	@touch $@

HANDOFF_CHECKS += $(HANDOFF_WORK)/lpm_top/partition.ok

# Manifest of every handed-off view, with its size, digest and the commit
# that built it
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_CHECKS) flow/handoff/manifest.py
	@$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF) --records $(HANDOFF_WORK)/commits \
	  --views $(HANDOFF_SHIPPED_VIEWS) --out $@

# Build and check every view, then say which committed views differ
.PHONY: handoff handoff-views
handoff: $(HANDOFF)/MANIFEST
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "-- handoff: $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@stale=0; for view in $(HANDOFF_TEXT_VIEWS); do \
	  if [ ! -f $(HANDOFF_COMMITTED)/$$view ]; then echo "-- handoff: $(HANDOFF_COMMITTED)/$$view is not in the checkout"; stale=1; \
	  elif ! cmp -s $(HANDOFF)/$$view $(HANDOFF_COMMITTED)/$$view; then \
	    echo "-- handoff: $(HANDOFF_COMMITTED)/$$view differs from the build"; stale=1; fi; \
	done; \
	if [ $$stale = 1 ]; then echo "-- handoff: make handoff-views copies the built views into $(HANDOFF_COMMITTED)/"; fi
	@echo "-- handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), those of $(HANDOFF_SHIPPED) in $(HANDOFF)/MANIFEST"

# Copy the handed-off text views and the manifest into the checkout, for a commit
handoff-views: handoff
	@for view in $(HANDOFF_TEXT_VIEWS); do \
	  mkdir -p $(HANDOFF_COMMITTED)/$$(dirname $$view); cp $(HANDOFF)/$$view $(HANDOFF_COMMITTED)/$$view; \
	done
	cp $(HANDOFF)/MANIFEST $(HANDOFF_COMMITTED)/MANIFEST
	@echo "-- handoff: $(words $(HANDOFF_TEXT_VIEWS)) views and the manifest copied into $(HANDOFF_COMMITTED)/"
