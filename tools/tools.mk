THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
FLOW_HOOKS = tools/hooks
TOOL_SCRIPTS = tools/synth.tcl $(wildcard tools/hooks/*.tcl)
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_RELEASE = tools/equivalence_release.sh
