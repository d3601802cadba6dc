# Tools of the flow

# Synthesis
GATESYN ?= gatesyn

# Placement and routing, also the flow's OpenROAD
LAYPNR ?= /usr/local/bin/laypnr

# Equivalence
EQCHECK ?= eqcheck

# Pictures and open-tool reports
OPENROAD ?= openroad

# Synthesis command; the script reads its settings from the environment
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# Equivalence check
include tools/equiv.mk

# Line of the synthesis log that gives its cell count and timing estimate
SYNTH_SUMMARY = FLOW-040
