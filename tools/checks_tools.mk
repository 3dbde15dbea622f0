# Simulator options of the project's own checks

# Threads of one run
SIM_THREADS = --threads $(1)

# Netlist runs, with the timing of the cell models off
SIM_NETLIST := -nospecify

# Activity of a scope over a window, written as SAIF: file, scope, start and
# end in ticks of the bench's precision, and a status file. The run stops at
# the window's end and then exits with 1, so its status tells how it ended.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) --status $(5) --status-ended

# Succeed when a status file shows a run stopped at a time, with no error:
# status file, time in ticks
SIM_STOPPED_AT = printf '%s\n' 'stopped 0' "timeout $(2)" | cmp -s - $(1)
