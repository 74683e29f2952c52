GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
# the programs that each step runs, as step=program; the Makefile checks them before a target starts
TOOL_PROGRAMS = synthesis=$(GATESYN) layout=$(LAYPNR) simulation=$(POPPY) equivalence=$(GATESYN) equivalence=$(EQCHECK)
TOOL_THREADS := 8
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# synthesis at a HEAD_DEPTH, or at the RTL's own for rtl, of the project's RTL or of the files
# given: $(call synthesize,folder,depth[,files])
synthesize = TOOL_THREADS=$(TOOL_THREADS) SYNTH_AS_RELEASED="$(SYNTH_AS_RELEASED)" \
    $(GATESYN) tools/synth.tcl $(1) $(2) $(if $(3),$(3),$(RTL_FILES)) 2>&1 | tee $(1)/synth.log; \
    $(if $(SYNTH_AS_RELEASED),,$(call refuse_unread_sdc,$(1)))

# a reason in SYNTH_AS_RELEASED rebuilds a release as released, with the reason in its log and
# the files that its synthesis could not read left unread
SYNTH_AS_RELEASED ?=

# gatesyn only warns (SDC-002) when an SDC file sources or opens a file that it cannot read, and
# goes on without those constraints. Such a run fails here and leaves no netlist.
refuse_unread_sdc = if grep -E '^Warning: \[SDC-002\] \S+: couldn.t read "' $(1)/synth.log > $(1)/unread_sdc.txt; then \
    rm -f $(1)/$(DESIGN).v $(1)/counts.tsv; \
    sed -E 's/^Warning: \[SDC-002\] (\S+): couldn.t read "([^"]*)".*/synthesis: FAIL \1 could not read \2, so $(subst /,\/,$(1)) keeps no netlist/' \
    $(1)/unread_sdc.txt; exit 1; fi

# one layout stage: $(call layout,script,log)
layout = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -exit $(1) 2>&1 | tee $(2)

# equivalence check
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_SECONDS := 600

# reference without the scan outputs: $(call equivalence_reference,file)
equivalence_reference = $(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
    --threads $(EQUIVALENCE_THREADS) --findings $(basename $(1)).findings -o $(1) $(RTL_FILES) 2>&1 | tee $(basename $(1)).log

# job on a netlist, with paths taken from the build folder: $(call equivalence_job,netlist,job)
comma := ,
in_build = $(patsubst $(BUILD_DIR)/%,%,$(1))
quoted_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))]
equivalence_job = sed -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@REFERENCE@|$(call in_build,$(REFERENCE))|g" \
    -e "s|@CANDIDATE@|$(call in_build,$(1))|" -e "s|@STAGES@|$(call in_build,$(SYNTH)/stages)|" \
    -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBERTY))|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
    -e "s|@WALL_SECONDS@|$(EQUIVALENCE_WALL_SECONDS)|" -e "s|@REPORT@|$(call in_build,$(basename $(2)).json)|" \
    -e "s|@LOG@|$(call in_build,$(basename $(2)).log)|" tools/equivalence.yaml > $(2)

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# build folder with every input in a folder below: $(call prove_equivalence,job)
prove_equivalence = cd "$$(realpath $(BUILD_DIR))" && $(EQCHECK) --config $(call in_build,$(1))

# sequential proof of one release's RTL against another's
# reference of a list of RTL files, without optimisation: $(call rtl_reference,file,files)
rtl_reference = $(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBERTY)) --threads $(EQUIVALENCE_THREADS) \
    --findings $(basename $(1)).findings -o $(1) $(2) 2>&1 | tee $(basename $(1)).log

# job from reset with the golden in word cells and the candidate in gate cells, guided by a chain of
# middle designs: $(call sequential_job,golden,candidate,job,chain)
SEQUENTIAL_THREADS := 4
SEQUENTIAL_WALL_SECONDS ?= 2400
SEQUENTIAL_RESET_CYCLES := 4
sequential_job = sed -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@GOLDEN@|$(call in_build,$(1))|g" -e "s|@CANDIDATE@|$(call in_build,$(2))|" \
    -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBERTY))|" -e "s|@THREADS@|$(SEQUENTIAL_THREADS)|" \
    -e "s|@WALL_SECONDS@|$(SEQUENTIAL_WALL_SECONDS)|" -e "s|@RESET_CYCLES@|$(SEQUENTIAL_RESET_CYCLES)|" \
    -e "s|@REPORT@|$(call in_build,$(basename $(3)).json)|" -e "s|@LOG@|$(call in_build,$(basename $(3)).log)|" \
    -e "s|@HINTS@|$(call in_build,$(4))|" tools/equivalence_r22.yaml > $(3)

# the chain of middle designs m0 to m4 that guides the search, in the folder of the middles:
# $(call sequential_chain,file)
sequential_chain = sed -e "s|@DESIGN@|$(DESIGN)|" tools/equivalence_r22.lec > $(1)

# the proof's own output goes to a file beside the job, and only a line with exit 0 passes:
# $(call prove_sequential,job)
prove_sequential = status=0; ($(call prove_equivalence,$(1))) > $(basename $(1)).out 2>&1 || status=$$?; \
    grep -E '\] Verdict: ' $(basename $(1)).out; \
    grep -qE '\] Verdict: EQUIVALENT \(exit 0\)' $(basename $(1)).out || status=1; test $$status -eq 0

# a proof that must end in a difference, with the first point that differs and a suspect at the
# cell given: $(call refute_sequential,job,cell)
refute_sequential = if ($(call prove_equivalence,$(1))) > $(basename $(1)).out 2>&1; then \
    echo "the changed RTL passed"; exit 1; else test $$? -eq 1; fi; \
    grep -E '\] (Verdict|Found difference for PO): ' $(basename $(1)).out; \
    grep -qE '\] Verdict: NOT-EQUIVALENT \(exit 1\)' $(basename $(1)).out; \
    grep -qF '] diagnosis: suspect: $(2) ' $(basename $(1)).out

.PHONY: tool-versions
tool-versions:
	$(GATESYN) --version
	$(LAYPNR) -version
	$(POPPY) --version
	$(EQCHECK) --version

# one bench run in the simulator: $(call simulate,file list,run name,log)
SIMULATION_THREADS := 4
simulate = $(POPPY) sim -f $(1) --top tmu_tb -nospecify --threads $(SIMULATION_THREADS) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1

# scan shift run in the simulator: $(call simulate_scan,file list,log)
simulate_scan = $(POPPY) sim -f $(1) --top scan_shift_tb -nospecify --threads $(SIMULATION_THREADS) > $(2) 2>&1

# four-state reset run in the simulator: $(call simulate_reset_x,file list,log)
simulate_reset_x = $(POPPY) sim -f $(1) --top reset_x_tb -nospecify --threads $(SIMULATION_THREADS) > $(2) 2>&1

# a unit testbench of its own top: $(call simulate_unit,file list,top,log)
simulate_unit = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIMULATION_THREADS) > $(3) 2>&1

# bench run with the net activity of the design from a start time to the end of the run, both in ps:
# $(call simulate_activity,file list,run name,activity file,start,end,log)
simulate_activity = $(POPPY) sim -f $(1) --top power_window_tb -nospecify --threads $(SIMULATION_THREADS) \
    +test=$(2) +period_ns=$(BENCH_PERIOD_NS) +window_to_ps=$(5) --activity $(3) --activity-scope power_window_tb.bench.dut \
    --activity-from $(4) > $(6) 2>&1
