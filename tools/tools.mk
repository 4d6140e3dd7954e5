# tool invocations; the Makefile sets each level's files and calls these

THREADS := 8

# synthesis of one level: $(call synthesize,LEVEL,OUT_DIR)
synthesize = gatesyn tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1

# one layout step: $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > $(2).out 2>&1

# the tree builder turns the negative latency that the clock tree stage sets on the macros' clock pins into skew
CTS_ARGS := -latency_as_skew

# equivalence of the placed netlist with the RTL: $(call equivalence,LEVEL,LEVEL_DIR)
equivalence = tools/equiv/run.sh $(1) $(2)

# the layout's netlist against a synthesized one, register by register: $(call equivalence_pair,LEVEL,LEVEL_DIR,NETLIST)
equivalence_pair = tools/equiv/pair.sh $(1) $(2) $(3)

# the layout tool writes its own database, so pictures start from DEF in OpenROAD
picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1

tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version
	@openroad -version

include tools/fourstate.mk
