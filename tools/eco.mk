# Tool files of metal changes, apart from tools.mk, which every stage of the
# base layouts takes as an input

ECO_HOOKS := tools/eco_hooks.tcl
