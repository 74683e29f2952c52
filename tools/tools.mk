GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS := 8
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# synthesis at a HEAD_DEPTH, or at the RTL's own for rtl: $(call synthesize,folder,depth)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(RTL_FILES) 2>&1 | tee $(1)/synth.log

# one layout stage: $(call layout,script,log)
layout = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -exit $(1) 2>&1 | tee $(2)

.PHONY: tool-versions
tool-versions:
	$(GATESYN) --version
	$(LAYPNR) -version
	$(POPPY) --version
	$(EQCHECK) --version
