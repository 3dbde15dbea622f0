# Equivalence of the layout netlists with the RTL

# This file is included ahead of the flow's own variables, so every rule here
# names the flow's files in its recipe alone, where they are known.
EQUIV_DIR := build/equiv
EQUIV_GOAL_BEFORE := $(.DEFAULT_GOAL)
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_NETLIST_SCRIPT := tools/equiv_netlist.tcl
EQUIV_THREADS := 4

# Wall-time budgets of the checker in seconds. Its call is stopped a minute later.
EQUIV_CI_WALL := 150
EQUIV_WALL := 1800

# Turn the scan outputs of a netlist copy into plain wires. The RTL ties them
# off and the reference is written without them, while the copy keeps the nets
# that the chain's last buffers drive.
EQUIV_STRIP_SCAN = perl -0pe 's/,(\s*)scan_out\)/$$1)/; s/\(\s*scan_out,\s*/(/; s/^[ \t]*scan_out,\n//m; \
  s/^([ \t]*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m'

# Give one gate of the copy another cell, to see a check fail:
# make equivalence-trie-final EQUIV_FAULT="_07750_ OR2x2_ASAP7_75t_R"
EQUIV_FAULT ?=
EQUIV_INJECT = perl -pi -e '$$count += s/^(\s*)\S+(\s+\Q$$ENV{FAULT_INSTANCE}\E\s)/$$1$$ENV{FAULT_CELL}$$2/; \
  END { if ($$count != 1) { print STDERR "no single instance $$ENV{FAULT_INSTANCE}\n"; $$? = 1 } }'

# Prove a netlist equal to the RTL, in the check's own folder, or with
# NOT-EQUIVALENT as the last argument prove that the two differ:
# equiv_check NAME, TOP, NETLIST, RTL, LIBRARIES, REFERENCE OPTIONS, CLOCKS, CONTROL RULE, HINTS, WALL[, VERDICT]
define equiv_check
@rm -rf $(EQUIV_DIR)/$(1)/in $(addprefix $(EQUIV_DIR)/$(1)/,job.yaml report.json eqcheck.log check.log)
@mkdir -p $(EQUIV_DIR)/$(1)/in

$(call stage,$(1) reference,$(EQUIV_DIR)/$(1)/reference.log,$(SYNTH) ref --top $(2) \
  $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out $(6) -o $(EQUIV_DIR)/$(1)/in/ref.v \
  --findings $(EQUIV_DIR)/$(1)/reference.findings $(4))

@echo "-- $(1) netlist copy from $(3)"
@$(EQUIV_STRIP_SCAN) $(3) > $(EQUIV_DIR)/$(1)/in/net.v
@grep -Eq '^ *wire( \[[0-9]+:0\])? scan_out;' $(EQUIV_DIR)/$(1)/in/net.v || \
  { echo "-- $(1) netlist copy still has scan_out as a port"; exit 1; }
$(if $(EQUIV_FAULT),@FAULT_INSTANCE='$(word 1,$(EQUIV_FAULT))' FAULT_CELL='$(word 2,$(EQUIV_FAULT))' \
  $(EQUIV_INJECT) $(EQUIV_DIR)/$(1)/in/net.v && echo "-- $(1) fault: $(word 1,$(EQUIV_FAULT)) is now $(word 2,$(EQUIV_FAULT))")
$(if $(9),@cp -r $(9) $(EQUIV_DIR)/$(1)/in/stages)

@libraries=$$(printf '%s, ' $(5)); clocks=$$(printf '%s, ' $(7)); \
sed -e 's|@TOP@|$(2)|' -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
  -e 's|@CONTROL_RULE@|$(8)|' -e 's|@HINTS@|$(if $(9),in/stages)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@WALL@|$(10)|' $(EQUIV_JOB) > $(EQUIV_DIR)/$(1)/job.yaml

$(call stage,$(1) equivalence,$(EQUIV_DIR)/$(1)/check.log,(cd $$(realpath $(EQUIV_DIR)/$(1)) && \
  $(if $(filter NOT-EQUIVALENT,$(11)),{ timeout $$(( $(10) + 60 )) $(EQUIV) --config job.yaml; test $$? -eq 1; }, \
  timeout $$(( $(10) + 60 )) $(EQUIV) --config job.yaml)))
@grep -q 'Verdict: $(if $(filter NOT-EQUIVALENT,$(11)),NOT-EQUIVALENT (exit 1),EQUIVALENT (exit 0))' $(EQUIV_DIR)/$(1)/check.log || \
  { echo "-- $(1) ended without the verdict $(or $(11),EQUIVALENT)"; exit 1; }
@grep -h 'Verdict:' $(EQUIV_DIR)/$(1)/check.log | sed 's/.*Verdict: /-- $(1): /'
endef

# Write a placed stage's netlist, which the flow keeps as a database alone:
# equiv_netlist NAME, DATABASE, NETLIST
define equiv_netlist
$(call stage,$(1) netlist,$(EQUIV_DIR)/$(1)/netlist.log,env EQUIV_ODB=$(2) EQUIV_NETLIST=$(3) \
  $(call PNR_RUN,$(EQUIV_THREADS)) $(EQUIV_NETLIST_SCRIPT))
endef

# Inputs of each level
EQUIV_TRIE_LIBS = $(SLOW_LIBS) $(TRIE_MACRO_LIBS)
EQUIV_TRIE_HINTS = $(wildcard $(TRIE)/synth/stages)
EQUIV_TOP_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS_KIT)
EQUIV_TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')

.PHONY: ci-equivalence-trie equivalence-trie-place equivalence-trie-final equivalence-top-place equivalence-top-final

# Partition after detailed placement, the last netlist of continuous integration
ci-equivalence-trie:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory equivalence-trie-place || status=$$?; \
	echo "-- ci-equivalence-trie took $$(( $$(date +%s) - start )) s"; exit $$status

equivalence-trie-place:
	@$(MAKE) --no-print-directory $(TRIE)/dplace/lpm_trie.odb
	$(call equiv_netlist,trie_dplace,$(TRIE)/dplace/lpm_trie.odb,$(EQUIV_DIR)/trie_dplace/lpm_trie.v)
	$(call equiv_check,trie_dplace,lpm_trie,$(EQUIV_DIR)/trie_dplace/lpm_trie.v,$(TRIE_RTL),$(EQUIV_TRIE_LIBS),,clk,on,$(EQUIV_TRIE_HINTS),$(EQUIV_CI_WALL))

# Routed partition
equivalence-trie-final:
	@$(MAKE) --no-print-directory $(TRIE)/final/lpm_trie.v
	$(call equiv_check,trie_final,lpm_trie,$(TRIE)/final/lpm_trie.v,$(TRIE_RTL),$(EQUIV_TRIE_LIBS),,clk,on,$(EQUIV_TRIE_HINTS),$(EQUIV_WALL))

# The top, with every partition a black box compared at its pins. The top's
# synthesis stages name the partition without defining it, and the checker
# leaves such hints out, so none are given.
equivalence-top-place:
	@$(MAKE) --no-print-directory $(TOP)/dplace/lpm_top.odb
	$(call equiv_netlist,top_dplace,$(TOP)/dplace/lpm_top.odb,$(EQUIV_DIR)/top_dplace/lpm_top.v)
	$(call equiv_check,top_dplace,lpm_top,$(EQUIV_DIR)/top_dplace/lpm_top.v,$(EQUIV_TOP_RTL),$(EQUIV_TOP_LIBS),--blackbox lpm_trie,clk hclk,off,,$(EQUIV_WALL))

equivalence-top-final:
	@$(MAKE) --no-print-directory $(TOP)/final/lpm_top.v
	$(call equiv_check,top_final,lpm_top,$(TOP)/final/lpm_top.v,$(EQUIV_TOP_RTL),$(EQUIV_TOP_LIBS),--blackbox lpm_trie,clk hclk,off,,$(EQUIV_WALL))

# Trial flip of the top's field bit 16, against the trial's RTL copy at
# 0x2201, and against the base RTL, which it must not equal
EQUIV_TRIAL_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lpm_top_trial.json"))["files"]))')

.PHONY: equivalence-field-trial
equivalence-field-trial:
	@$(MAKE) --no-print-directory field-trial-sources $(TRIAL_FINAL)/lpm_top.v
	$(call equiv_check,field_trial,lpm_top,$(TRIAL_FINAL)/lpm_top.v,$(EQUIV_TRIAL_RTL),$(EQUIV_TOP_LIBS),--blackbox lpm_trie,clk hclk,off,,$(EQUIV_WALL))
	$(call equiv_check,field_trial_base,lpm_top,$(TRIAL_FINAL)/lpm_top.v,$(EQUIV_TOP_RTL),$(EQUIV_TOP_LIBS),--blackbox lpm_trie,clk hclk,off,,$(EQUIV_WALL),NOT-EQUIVALENT)

# Leave the default goal to the Makefile's first target
.DEFAULT_GOAL := $(EQUIV_GOAL_BEFORE)
