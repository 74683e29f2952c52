SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := crumhorn_tmu
BUILD_DIR ?= build
HEAD_DEPTHS := 1 2 3
export BUILD_DIR

RTL_FILES := $(sort $(wildcard rtl/*.sv))
# the frozen sources, which the ECOs and the grade patch in copies
FROZEN_RTL_FILES := $(sort $(wildcard rtl/*.sv))

# speed grade: empty for the 140 MHz block, or a grade whose constraints and settings replace
# the block's (flow/grade_GRADE.tcl, constraints/grade_GRADE/)
GRADE ?=
export GRADE
# a layout whose pins the block keeps, for a grade
PINS_FROM ?=
export PINS_FROM
# a layout whose pins' edges and order a block on a new outline keeps
PINS_ORDER_FROM ?=
export PINS_ORDER_FROM
# a later release of the 140 MHz block: empty for release 1.0's stages, or a release whose own
# settings (flow/release_RELEASE.tcl) add to them
LAYOUT_RELEASE ?=
export LAYOUT_RELEASE
# a release whose constraints differ from the block's names their folder (SDC_DIR)
SDC_DIR ?= $(if $(GRADE),constraints/grade_$(GRADE),constraints)
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) $(if $(filter-out constraints,$(SDC_DIR)),$(sort $(wildcard $(SDC_DIR)/*.sdc)))
# a release's settings file, with the files that it sources
RELEASE_SETTINGS ?= $(if $(LAYOUT_RELEASE),flow/release_$(LAYOUT_RELEASE).tcl)
FLOW_COMMON := flow/settings.tcl flow/procs.tcl flow/libraries.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl) \
    $(RELEASE_SETTINGS) $(SDC_FILES)
# what the spare and decap steps of a later release read
SPARE_INPUTS := $(if $(LAYOUT_RELEASE),flow/spares.tcl flow/revision_cells.tcl scripts/spare_clusters.py)
DECAP_REGIONS ?= flow/virus_regions.tsv
DECAP_INPUTS := $(if $(LAYOUT_RELEASE),flow/decap.tcl $(DECAP_REGIONS) runs/decap_capacitance.tsv)
# core clock of the bench runs, and the cases generated for it
BENCH_PERIOD_NS ?= 7.142
BENCH_CASES ?= $(wildcard tests/cases/*.hex)

.DEFAULT_GOAL := all
include tools/tools.mk

# what each target needs before it starts, checked by scripts/check_needs.py
# NEEDS.target lists program:NAME (found on PATH), module:NAME (imported by python3),
# pyexe-module:NAME (imported by $PYTHON_EXE where it is set), env:NAME (set) and file:PATH (exists);
# the goals on the command line are checked once, as the Makefile is read, so make stops before any
# stage, also with -j or -n; recursive makes are covered by their parent's goals, and NEEDS_CHECK=0 skips it
needs_tools = $(foreach step,$(1),$(patsubst $(step)=%,program:%,$(filter $(step)=%,$(TOOL_PROGRAMS))))
needs_of = $(foreach goal,$(1),$(NEEDS.$(goal)))
NEEDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
NEEDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NEEDS_LIBERTY := file:$(NEEDS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    file:$(NEEDS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
NEEDS_LEF := $(addprefix file:,$(NEEDS_PLATFORM)/lef/sg13g2_tech.lef $(NEEDS_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(NEEDS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
NEEDS_MODELS := $(addprefix file:$(NEEDS_KIT)/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
NEEDS_STREAM := program:klayout $(addprefix file:,$(FLOW_HOME)/util/def2stream.py $(NEEDS_PLATFORM)/sg13g2.lyt \
    $(NEEDS_PLATFORM)/gds/sg13g2_stdcell.gds $(NEEDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds)
# the sign-off command, the programs it runs in every run, and those of its bench and its layout checks
NEEDS_SIGNOFF := program:signoff program:git program:yosys
NEEDS_SIGNOFF_BENCH := $(NEEDS_SIGNOFF) program:verilator
NEEDS_SIGNOFF_LAYOUT := $(NEEDS_SIGNOFF) program:openroad program:klayout pyexe-module:klayout.db

NEEDS.synth = program:python3 env:PDK_ROOT env:FLOW_HOME $(call needs_tools,synthesis) $(NEEDS_LIBERTY)
NEEDS.synth-depths = $(NEEDS.synth)
NEEDS.place = $(NEEDS.synth) $(call needs_tools,layout) $(NEEDS_LEF)
$(foreach goal,all floorplan scan grid early-def stitch placed-netlist check-floorplan check-floorplan-bad cts route \
    handoff-bad,$(eval NEEDS.$(goal) = $$(NEEDS.place)))
NEEDS.sdc-check = $(NEEDS.place) program:openroad
NEEDS.sdc-read-bad = $(NEEDS.sdc-check)
NEEDS.equiv = $(NEEDS.place) $(call needs_tools,equivalence)
NEEDS.equiv-mutant = $(NEEDS.equiv)
NEEDS.early = $(NEEDS.place) $(NEEDS_SIGNOFF) program:openroad
NEEDS.picture = $(NEEDS.place) program:openroad
NEEDS.routed-picture = $(NEEDS.picture)
NEEDS.clock-tree = $(NEEDS.picture)
NEEDS.clock-tree-signoff = $(NEEDS.picture)
NEEDS.finish = $(NEEDS.place) $(NEEDS_STREAM)
NEEDS.handoff-views = $(NEEDS.finish) module:klayout.db
NEEDS.bench = program:python3 env:PDK_ROOT $(call needs_tools,simulation) $(NEEDS_MODELS)
NEEDS.scan-shift = $(NEEDS.place) $(NEEDS.bench)
NEEDS.scan-shift-bad = $(NEEDS.scan-shift)
NEEDS.xcheck = $(NEEDS.scan-shift)
NEEDS.xcheck-bad = $(NEEDS.scan-shift)
NEEDS.power = $(NEEDS.scan-shift) program:openroad
NEEDS.power-bad = $(NEEDS.power)
NEEDS.ir-maps = program:python3 module:matplotlib module:numpy module:tomllib
NEEDS.ir-maps-bad = $(NEEDS.ir-maps)
NEEDS.ir-first = $(NEEDS.place) $(NEEDS_SIGNOFF) program:openroad $(NEEDS.ir-maps)
NEEDS.ir-compare = program:python3 module:numpy env:FLOW_HOME env:PDK_ROOT
NEEDS.ir-compare-bad = $(NEEDS.ir-compare)
NEEDS.current-density = program:python3 env:PDK_ROOT env:FLOW_HOME $(NEEDS_LEF)
NEEDS.rail-current-bad = $(NEEDS.current-density)
NEEDS.r14-current-density = $(NEEDS.current-density)
NEEDS.r21-current-density = $(NEEDS.current-density)
NEEDS.current-density-bad = $(NEEDS.current-density) $(NEEDS_SIGNOFF_BENCH) program:openroad program:sed
NEEDS.drc-extra = $(NEEDS.eco2)
NEEDS.drc-extra-1.0 = $(NEEDS.finish) $(NEEDS_SIGNOFF_LAYOUT)
NEEDS.drc-extra-2.0 = $(NEEDS.grade-fill)
NEEDS.drc-extra-1.3 = $(NEEDS.r13-fill)
NEEDS.function-signoff = program:python3 $(NEEDS_SIGNOFF_BENCH)
NEEDS.signoff-1.0 = $(call needs_of,finish check-floorplan sdc-check clock-tree scan-shift xcheck power handoff-views ir-first ir-maps) \
    $(NEEDS_SIGNOFF_BENCH) $(NEEDS_SIGNOFF_LAYOUT)
NEEDS.release-1.0 = $(NEEDS.signoff-1.0)
NEEDS.release-1.0-hashes = $(NEEDS.finish)
NEEDS.eco = $(NEEDS.finish) $(NEEDS_SIGNOFF_LAYOUT) program:patch
$(foreach goal,eco-layout eco-start-bad eco-cones-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco)))
NEEDS.eco-source = program:python3 program:patch
NEEDS.eco-checks = $(NEEDS.eco) $(call needs_of,clock-tree scan-shift xcheck power handoff-views)
NEEDS.eco-signoff = $(NEEDS.eco-checks) $(NEEDS_SIGNOFF_BENCH) $(NEEDS.ir-maps)
NEEDS.eco-function-signoff = $(NEEDS.eco-source) $(NEEDS_SIGNOFF_BENCH)
NEEDS.eco2 = $(NEEDS.eco) pyexe-module:klayout.db
$(foreach goal,eco2-start-bad eco2-rules-bad eco2-front-fill-bad eco2-layout window-content window-content-bad fill-bound fill-bound-bad \
    release-1.1-hashes,$(eval NEEDS.$(goal) = $$(NEEDS.eco2)))
NEEDS.handoff-1.1 = $(NEEDS.eco) $(NEEDS.handoff-views)
NEEDS.handoff = $(NEEDS.eco2) $(NEEDS.handoff-views)
NEEDS.eco2-checks = $(NEEDS.eco2) $(call needs_of,clock-tree scan-shift xcheck power handoff-views)
NEEDS.eco2-signoff = $(NEEDS.eco2-checks) $(NEEDS_SIGNOFF_BENCH) $(NEEDS.ir-maps)
NEEDS.signoff = $(NEEDS.r16-signoff) $(NEEDS.r23-signoff)
NEEDS.release-1.1 = $(NEEDS.eco-signoff)
NEEDS.release-1.2 = $(NEEDS.eco2-signoff)
NEEDS.release = $(NEEDS.release-1.6) $(NEEDS.release-2.3)
NEEDS.all = $(NEEDS.release)
NEEDS.model-tests = program:python3 module:pytest
NEEDS.needs-bad = program:python3
NEEDS.ci-flow = $(call needs_of,place stitch check-floorplan check-floorplan-bad equiv sdc-check sdc-read-bad)
NEEDS.ci = $(call needs_of,needs-bad r16-function-signoff r16-bench-bad r16-reset-flags r16-reset-flags-bad r16-reset-tap r16-reset-tap-bad r16-ci-flow r16-early \
    r23-function-signoff r23-bench-bad r23-reset-flags r23-reset-flags-bad r23-reset-tap r23-reset-tap-bad r23-ci-flow r23-early model-tests)
NEEDS.eco2-config = $(NEEDS.eco-function-signoff) env:FLOW_HOME env:PDK_ROOT
NEEDS.chip-layers = pyexe-module:klayout.db
NEEDS.chip-layers-bad = $(NEEDS.chip-layers)
NEEDS.grade-source = $(NEEDS.eco-source)
NEEDS.grade-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,grade-synth grade-place grade-route grade-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
NEEDS.grade-fill = $(NEEDS.eco2)
NEEDS.grade-macro-places-bad = program:python3
NEEDS.grade-checks = $(NEEDS.eco2-checks)
NEEDS.grade-fill-bound = $(NEEDS.eco2)
NEEDS.grade-signoff = $(NEEDS.eco2-signoff)
NEEDS.release-1.2-hashes = $(NEEDS.eco2)
NEEDS.release-2.0-hashes = $(NEEDS.grade-fill)
NEEDS.release-2.0 = $(NEEDS.release-1.2) $(NEEDS.grade-signoff)
NEEDS.handoff-2.0 = $(NEEDS.handoff)
NEEDS.grade-picture = $(NEEDS.picture)
NEEDS.mutant-proof = program:python3 program:patch program:yosys program:sby program:yosys-abc
NEEDS.mutant-proof-bad = $(NEEDS.mutant-proof)
NEEDS.mutant-104-proof = program:python3 program:yosys program:sby program:yosys-abc
NEEDS.mutant-104-proof-bad = $(NEEDS.mutant-104-proof)
NEEDS.spare-check = program:python3 module:numpy env:FLOW_HOME env:PDK_ROOT
NEEDS.spare-check-bad = $(NEEDS.spare-check)
NEEDS.spare-leaves = $(call needs_tools,layout) env:FLOW_HOME env:PDK_ROOT $(NEEDS_LIBERTY)
NEEDS.spare-leaves-bad = $(NEEDS.spare-leaves)
NEEDS.decap-capacitance = program:python3 program:ngspice env:PDK_ROOT env:FLOW_HOME
NEEDS.decap-capacitance-bad = $(NEEDS.decap-capacitance)
NEEDS.decap-report = program:python3 env:FLOW_HOME
NEEDS.decap-report-bad = $(NEEDS.decap-report)
NEEDS.virus-regions = program:python3 env:FLOW_HOME
NEEDS.r13-source = $(NEEDS.eco-source)
NEEDS.r13-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r13-synth r13-place r13-route r13-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
NEEDS.r13-fill = $(NEEDS.eco2)
NEEDS.r13-macro-places-bad = program:python3
NEEDS.r13-checks = $(NEEDS.eco2-checks) $(NEEDS.spare-check)
NEEDS.r13-fill-bound = $(NEEDS.eco2)
NEEDS.r13-decap-report = $(NEEDS.eco2) $(NEEDS.decap-report)
NEEDS.r13-signoff = $(NEEDS.eco2-signoff) $(NEEDS.r13-checks) $(NEEDS.decap-report)
NEEDS.release-1.3-hashes = $(NEEDS.eco2)
NEEDS.release-1.3 = $(NEEDS.release-2.0) $(NEEDS.r13-signoff)
NEEDS.handoff-1.3 = $(NEEDS.handoff)
NEEDS.r13-picture = $(NEEDS.picture)
NEEDS.r14-source = $(NEEDS.eco-source)
NEEDS.r14-function-signoff = $(NEEDS.eco-function-signoff)
NEEDS.r14-synth = $(NEEDS.synth) program:patch
$(foreach goal,r14-patch r14-layout r14-start-bad r14-spares-bad r14-paths r14-paths-bad r14-fill-bound release-1.4-hashes,\
    $(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r14-checks = $(NEEDS.r13-checks) program:patch
NEEDS.r14-signoff = $(NEEDS.r13-signoff) program:patch
NEEDS.release-1.4 = $(NEEDS.release-1.3)
NEEDS.handoff-1.4 = $(NEEDS.handoff)
$(foreach goal,r14-bench r14-bench-bad r14-empty-events-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.drc-extra-1.4 = $(NEEDS.drc-extra) program:patch
NEEDS.mask-report = pyexe-module:klayout.db env:PDK_ROOT
NEEDS.mask-report-bad = $(NEEDS.mask-report)
NEEDS.changed-wires-picture = module:klayout.db module:matplotlib env:PDK_ROOT
NEEDS.r14-mask-report = $(NEEDS.r14-layout) $(NEEDS.mask-report)
NEEDS.r14-picture = $(NEEDS.r14-layout) $(NEEDS.changed-wires-picture)
NEEDS.r14-rerouted = program:python3
NEEDS.r14-rerouted-bad = $(NEEDS.r14-rerouted)
NEEDS.spare-clocked-bad = $(NEEDS.spare-check)
NEEDS.spare-clock-bad = $(NEEDS.spare-leaves)
NEEDS.r21-source = $(NEEDS.eco-source)
$(foreach goal,r21-bench r21-bench-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.r21-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r21-synth r21-place r21-route r21-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
$(foreach goal,r21-fill r21-fill-bound release-2.1-hashes r21-match-margin r21-match-margin-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r21-macro-places-bad = program:python3
NEEDS.r21-checks = $(NEEDS.r13-checks) $(NEEDS.grade-fill) program:patch
NEEDS.r21-decap-report = $(NEEDS.r13-decap-report) program:patch
NEEDS.r21-signoff = $(NEEDS.r13-signoff) $(NEEDS.spare-leaves) program:patch
NEEDS.virus-regions-160 = $(NEEDS.virus-regions)
NEEDS.release-2.1 = $(NEEDS.release-1.4) $(NEEDS.r21-signoff)
NEEDS.release-1.3-1.4-hashes = $(NEEDS.eco2) program:patch
NEEDS.handoff-2.1 = $(NEEDS.handoff)
NEEDS.r21-picture = $(NEEDS.picture) program:patch
NEEDS.r21-spare-clock-power = $(NEEDS.eco2) program:patch
NEEDS.r21-unit-cells = program:python3 env:FLOW_HOME env:PDK_ROOT $(NEEDS_LIBERTY)
NEEDS.r21-unit-cells-bad = $(NEEDS.r21-unit-cells) program:sed
NEEDS.drc-extra-2.1 = $(NEEDS.drc-extra) program:patch
NEEDS.drc-extra-2.2 = $(NEEDS.drc-extra) program:patch
NEEDS.drc-extra-1.5 = $(NEEDS.drc-extra) program:patch
NEEDS.r21-ir-straps = $(NEEDS.eco2) $(NEEDS.ir-maps) program:patch
NEEDS.r21-ir-straps-bad = program:python3
NEEDS.r22-source = $(NEEDS.eco-source)
$(foreach goal,r22-bench r22-bench-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.r22-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r22-synth r22-place r22-route r22-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
$(foreach goal,r22-fill r22-fill-bound release-2.2-hashes r22-match-margin r22-gate-check r22-gate-check-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r22-macro-places-bad = program:python3
NEEDS.r22-checks = $(NEEDS.r21-checks)
NEEDS.r22-decap-report = $(NEEDS.r21-decap-report)
NEEDS.r22-power = $(NEEDS.eco2) $(NEEDS.power) program:patch
NEEDS.r21-power = $(NEEDS.r22-power)
NEEDS.r22-power-target-bad = program:python3
$(foreach goal,r21-power-breakdown r22-power-breakdown power-breakdown-bad,$(eval NEEDS.$(goal) = $$(NEEDS.r22-power)))
NEEDS.r22-signoff = $(NEEDS.r21-signoff) $(NEEDS.r22-power)
NEEDS.r22-spare-clock-power = $(NEEDS.eco2) program:patch
NEEDS.r22-picture = $(NEEDS.picture) program:patch
NEEDS.r22-unit-cells = $(NEEDS.r21-unit-cells)
NEEDS.handoff-2.2 = $(NEEDS.handoff)
$(foreach goal,r14-ir-currents r21-ir-currents,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) $$(NEEDS_SIGNOFF_BENCH) program:patch))
NEEDS.r22-current-density = $(NEEDS.current-density)
NEEDS.r22-equivalence = $(NEEDS.synth) $(call needs_tools,equivalence) program:patch program:yosys
NEEDS.r22-equivalence-bad = $(NEEDS.r22-equivalence) program:sed
NEEDS.release-2.2 = $(NEEDS.release-2.1) $(NEEDS.r22-signoff) $(NEEDS.current-density-bad)
NEEDS.r15-source = $(NEEDS.eco-source)
$(foreach goal,r15-bench r15-bench-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.r15-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r15-synth r15-floorplan r15-place r15-cts r15-route r15-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
$(foreach goal,r15-fill r15-fill-bound release-1.5-hashes r15-gate-check r15-gate-check-bad r15-spare-clock-power,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r15-virus-regions = $(NEEDS.eco2) $(NEEDS_SIGNOFF_BENCH) program:patch
$(foreach goal,r15-floorplan-regions r15-floorplan-regions-bad r15-lef-bad r15-track-usage r15-track-usage-bad,$(eval NEEDS.$(goal) = program:python3 program:sed))
NEEDS.r15-track-usage += module:numpy module:matplotlib
NEEDS.r15-checks = $(NEEDS.r22-checks)
NEEDS.r15-decap-report = $(NEEDS.r22-decap-report)
NEEDS.r15-power = $(NEEDS.r22-power)
NEEDS.r15-signoff = $(NEEDS.r22-signoff)
NEEDS.r15-picture = $(NEEDS.r22-picture)
NEEDS.r15-unit-cells = $(NEEDS.r22-unit-cells)
NEEDS.handoff-1.5 = $(NEEDS.handoff)
NEEDS.r15-current-density = $(NEEDS.current-density)
NEEDS.r15-match-margin = $(NEEDS.eco2) program:patch
NEEDS.release-1.5 = $(NEEDS.release-2.2)
NEEDS.r16-source = $(NEEDS.eco-source)
$(foreach goal,r16-bench r16-bench-bad r16-reset-flags r16-reset-flags-bad r16-reset-tap r16-reset-tap-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.r16-reset-flags += program:verilator
NEEDS.r16-reset-flags-bad += program:verilator
NEEDS.r16-reset-tap += program:verilator
NEEDS.r16-reset-tap-bad += program:verilator program:sed
NEEDS.r16-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r16-pins r16-pin-table r16-pin-table-check,$(eval NEEDS.$(goal) = program:python3))
NEEDS.r16-pin-table += $(NEEDS.r15-place)
NEEDS.r16-pin-table-check += $(NEEDS.r15-place) program:diff
$(foreach goal,r16-synth r16-floorplan r16-place r16-cts r16-route r16-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
NEEDS.r16-ci-flow = $(NEEDS.ci-flow) program:patch
NEEDS.r16-early = $(NEEDS.r16-ci-flow) $(NEEDS.early)
$(foreach goal,r16-fill r16-fill-bound release-1.6-hashes r16-gate-check r16-gate-check-bad r16-spare-clock-power r16-pins-check r16-pins-check-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r16-pins-check-bad += program:awk
$(foreach goal,r16-track-usage r16-track-usage-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch program:sed module:numpy module:matplotlib))
NEEDS.r16-lef-bad = $(NEEDS.handoff) program:awk
NEEDS.r16-checks = $(NEEDS.r15-checks) $(NEEDS.r16-bench)
NEEDS.r16-decap-report = $(NEEDS.r15-decap-report)
NEEDS.r16-power = $(NEEDS.r15-power)
NEEDS.r16-signoff = $(NEEDS.r15-signoff) $(NEEDS.r16-bench)
NEEDS.r16-picture = $(NEEDS.r15-picture)
NEEDS.handoff-1.6 = $(NEEDS.handoff)
NEEDS.r16-current-density = $(NEEDS.current-density)
NEEDS.r16-match-margin = $(NEEDS.eco2) program:patch
NEEDS.drc-extra-1.6 = $(NEEDS.drc-extra) program:patch
NEEDS.release-1.6 = $(NEEDS.r16-signoff) $(NEEDS.handoff) $(NEEDS.r16-picture)
NEEDS.r23-source = $(NEEDS.eco-source)
$(foreach goal,r23-bench r23-bench-bad r23-reset-flags r23-reset-flags-bad r23-reset-tap r23-reset-tap-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco-source) $(call needs_tools,simulation) $(NEEDS_MODELS)))
NEEDS.r23-reset-flags += program:verilator
NEEDS.r23-reset-flags-bad += program:verilator
NEEDS.r23-reset-tap += program:verilator
NEEDS.r23-reset-tap-bad += program:verilator program:sed
NEEDS.r23-function-signoff = $(NEEDS.eco-function-signoff)
$(foreach goal,r23-pins r23-pin-table r23-pin-table-check,$(eval NEEDS.$(goal) = program:python3))
NEEDS.r23-pin-table += $(NEEDS.eco2)
NEEDS.r23-pin-table-check += $(NEEDS.eco2) program:diff
$(foreach goal,r23-synth r23-floorplan r23-place r23-cts r23-route r23-finish,$(eval NEEDS.$(goal) = $$(NEEDS.finish) program:patch))
NEEDS.r23-ci-flow = $(NEEDS.ci-flow) program:patch
NEEDS.r23-early = $(NEEDS.r23-ci-flow) $(NEEDS.early)
$(foreach goal,r23-fill r23-fill-bound release-2.3-hashes r23-gate-check r23-gate-check-bad r23-spare-clock-power r23-pins-check r23-pins-check-bad,$(eval NEEDS.$(goal) = $$(NEEDS.eco2) program:patch))
NEEDS.r23-pins-check-bad += program:awk
NEEDS.r23-lef-bad = $(NEEDS.handoff) program:awk
NEEDS.r23-checks = $(NEEDS.r22-checks) $(NEEDS.r23-bench)
NEEDS.r23-decap-report = $(NEEDS.r22-decap-report)
NEEDS.r23-power = $(NEEDS.r22-power)
NEEDS.r23-signoff = $(NEEDS.r22-signoff) $(NEEDS.r23-bench)
NEEDS.r23-picture = $(NEEDS.r22-picture)
NEEDS.handoff-2.3 = $(NEEDS.handoff)
NEEDS.r23-current-density = $(NEEDS.current-density)
NEEDS.r23-match-margin = $(NEEDS.eco2) program:patch
NEEDS.drc-extra-2.3 = $(NEEDS.drc-extra) program:patch
NEEDS.release-2.3 = $(NEEDS.r23-signoff) $(NEEDS.handoff) $(NEEDS.r23-picture)
NEEDS.tool-versions = $(call needs_tools,synthesis layout simulation equivalence)

NEEDS_CHECK ?= 1
NEEDS_GOALS := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))
NEEDS := $(sort $(call needs_of,$(NEEDS_GOALS)))
needs_args = --label "make $(NEEDS_GOALS)" \
    $(foreach kind,program module pyexe-module env file,$(if $(filter $(kind):%,$(1)),--$(kind) $(patsubst $(kind):%,%,$(filter $(kind):%,$(1)))))
ifeq ($(NEEDS_CHECK) $(MAKELEVEL),1 0)
ifneq ($(NEEDS),)
NEEDS_STATUS := $(shell python3 scripts/check_needs.py $(call needs_args,$(NEEDS)) >&2 && echo 0 || echo $$?)
ifeq ($(NEEDS_STATUS),127)
$(error python3 is not on PATH: install Python 3.11 or later, as README.md (Building) says)
else ifneq ($(NEEDS_STATUS),0)
$(error make $(NEEDS_GOALS) stopped before any stage: install what is missing above, as README.md (Building) says)
endif
endif
endif

# the check must fail on a program and a module that do not exist, naming both, and pass on ones that do
.PHONY: needs-bad
needs-bad: scripts/check_needs.py
	@mkdir -p $(BUILD_DIR)/needs_bad
	python3 scripts/check_needs.py --label needs-bad --program python3 --module json
	if python3 scripts/check_needs.py --label needs-bad --program python3 crumhorn-no-such-program --module json crumhorn_no_such_module \
	    > $(BUILD_DIR)/needs_bad/check.txt 2>&1; then echo "the check passed a missing program and module"; exit 1; else test $$? -eq 1; fi
	cat $(BUILD_DIR)/needs_bad/check.txt
	grep -q '^  program crumhorn-no-such-program: not found on PATH' $(BUILD_DIR)/needs_bad/check.txt
	grep -q '^  Python module crumhorn_no_such_module: python3 .* cannot import it' $(BUILD_DIR)/needs_bad/check.txt
	test $$(grep -c '^  ' $(BUILD_DIR)/needs_bad/check.txt) -eq 2

SYNTH := $(BUILD_DIR)/synth
NETLIST := $(SYNTH)/$(DESIGN).v
FLOORPLAN := $(BUILD_DIR)/floorplan/1_floorplan.odb
SCAN := $(BUILD_DIR)/scan/2_scan.odb
GRID := $(BUILD_DIR)/grid/3_grid.odb
PLACE := $(BUILD_DIR)/place/4_place.odb
PLACE_DEF := $(BUILD_DIR)/place/4_place.def

.PHONY: all synth synth-depths floorplan scan grid place early-def early ci-flow ci function-signoff model-tests check-floorplan picture cts route finish clean FORCE
.PHONY: placed-netlist equiv equiv-mutant bench clock-tree clock-tree-signoff signoff
all: release

# stage stamps
# a stage reruns when the content of its inputs or the tool's version changes, so each stamp
# holds their hashes and is rewritten only when these differ; paths count from the build
# folder, so that a copy of the folder keeps its stages
# each make writes its own temporary file, since make release checks one stamp from two makes
define stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2) | sed 's| $(BUILD_DIR)/| |'; echo "$(3)"; } > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# synthesis
# the netlist keeps the RTL's own HEAD_DEPTH
$(eval $(call stamp,$(SYNTH)/inputs.sha256,$(RTL_FILES) tools/synth.tcl $(FLOW_COMMON),$(SYNTHESIS_VERSION)$(if $(SYNTH_AS_RELEASED), as released)))
$(NETLIST): $(SYNTH)/inputs.sha256
	$(call synthesize,$(SYNTH),rtl)
synth: $(NETLIST)

# trial synthesis at every depth
define depth_rule
$(eval $(call stamp,$(SYNTH)/depth$(1)/inputs.sha256,$(RTL_FILES) tools/synth.tcl $(FLOW_COMMON),$(SYNTHESIS_VERSION) head_depth $(1)$(if $(SYNTH_AS_RELEASED), as released)))
$(SYNTH)/depth$(1)/counts.tsv: $(SYNTH)/depth$(1)/inputs.sha256
	$$(call synthesize,$(SYNTH)/depth$(1),$(1))
endef
$(foreach depth,$(HEAD_DEPTHS),$(eval $(call depth_rule,$(depth))))
$(SYNTH)/depths.tsv: $(foreach depth,$(HEAD_DEPTHS),$(SYNTH)/depth$(depth)/counts.tsv)
	{ head -1 $<; for file in $^; do tail -n +2 $$file; done; } > $@
	cat $@
synth-depths: $(SYNTH)/depths.tsv

# floorplan, macros and pins
$(eval $(call stamp,$(BUILD_DIR)/floorplan/inputs.sha256,$(NETLIST) flow/floorplan.tcl flow/macro_placement.tcl flow/pin_placement.tcl $(PINS_FROM) $(PINS_ORDER_FROM) $(FLOW_COMMON),$(LAYOUT_VERSION)))
$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.sha256
	$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)
floorplan: $(FLOORPLAN)

# scan flip-flops
$(eval $(call stamp,$(BUILD_DIR)/scan/inputs.sha256,$(FLOORPLAN) flow/scan_swap.tcl $(FLOW_COMMON),$(LAYOUT_VERSION)))
$(SCAN): $(BUILD_DIR)/scan/inputs.sha256
	$(call layout,flow/scan_swap.tcl,$(BUILD_DIR)/scan/scan_swap.log)
scan: $(SCAN)

# power grid, the final one unless GRID_VARIANT names the first
GRID_VARIANT ?= final
export GRID_VARIANT
$(eval $(call stamp,$(BUILD_DIR)/grid/inputs.sha256,$(SCAN) flow/power_grid.tcl $(FLOW_COMMON),$(LAYOUT_VERSION) grid $(GRID_VARIANT)))
$(GRID) $(BUILD_DIR)/grid/3_grid.def &: $(BUILD_DIR)/grid/inputs.sha256
	$(call layout,flow/power_grid.tcl,$(BUILD_DIR)/grid/power_grid.log)
grid: $(GRID)

# global placement, electrical repair and legal rows
$(eval $(call stamp,$(BUILD_DIR)/place/inputs.sha256,$(GRID) flow/place.tcl flow/timing_report.tcl flow/checks.tcl $(SPARE_INPUTS) $(FLOW_COMMON),$(LAYOUT_VERSION)))
$(PLACE) $(PLACE_DEF) &: $(BUILD_DIR)/place/inputs.sha256
	$(call layout,flow/place.tcl,$(BUILD_DIR)/place/place.log)
place: $(PLACE)
early-def: $(PLACE_DEF)

# scan chains, stitched by location
.PHONY: stitch scan-shift scan-shift-bad
STITCH := $(BUILD_DIR)/stitch/4_stitch.odb
STITCH_DEF := $(BUILD_DIR)/stitch/4_stitch.def
STITCH_NETLIST := $(BUILD_DIR)/stitch/4_stitch.v
CHAINS := $(BUILD_DIR)/stitch/chains.txt
$(eval $(call stamp,$(BUILD_DIR)/stitch/inputs.sha256,$(PLACE) flow/scan_stitch.tcl flow/timing_report.tcl flow/checks.tcl $(FLOW_COMMON),$(LAYOUT_VERSION)))
$(STITCH) $(STITCH_DEF) $(STITCH_NETLIST) $(CHAINS) &: $(BUILD_DIR)/stitch/inputs.sha256
	$(call layout,flow/scan_stitch.tcl,$(BUILD_DIR)/stitch/scan_stitch.log)
stitch: $(STITCH)

early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(BUILD_DIR)/signoff/early -j $(TOOL_THREADS)

# floorplan and scan targets
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
# MACROS_FROM names a layout whose macro places and orientations the block must keep
MACROS_FROM ?=
# FLOORPLAN_SETTINGS adds the settings of a release whose outline differs from release 1.0's
FLOORPLAN_SETTINGS ?=
check-floorplan: $(STITCH_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) $(addprefix --lef ,$(CELL_LEFS)) \
	    --start $(BUILD_DIR)/grid/3_grid.def --placed $(STITCH_DEF) --scan $(BUILD_DIR)/scan/scan_swap.txt \
	    $(if $(MACROS_FROM),--macros-from $(MACROS_FROM))

# the constraint reader in the router and in OpenROAD: the committed constraints pass, and a
# copy with one port misnamed must fail in both
.PHONY: sdc-check
SDC_CHECK := $(BUILD_DIR)/sdc_check
sdc-check: $(NETLIST) scripts/read_sdc.tcl flow/procs.tcl tests/cases/misname_sdc_port.py
	@mkdir -p $(SDC_CHECK)
	python3 tests/cases/misname_sdc_port.py constraints $(SDC_CHECK)/misnamed
	SDC_DIR=constraints $(call layout,scripts/read_sdc.tcl,$(SDC_CHECK)/router.log)
	SDC_DIR=constraints openroad -no_init -threads $(TOOL_THREADS) -exit scripts/read_sdc.tcl 2>&1 | tee $(SDC_CHECK)/openroad.log
	$(if $(filter-out constraints,$(SDC_DIR)),SDC_DIR=$(SDC_DIR) $(call layout,scripts/read_sdc.tcl,$(SDC_CHECK)/router_release.log))
	$(if $(filter-out constraints,$(SDC_DIR)),SDC_DIR=$(SDC_DIR) openroad -no_init -threads $(TOOL_THREADS) -exit scripts/read_sdc.tcl 2>&1 | tee $(SDC_CHECK)/openroad_release.log)
	if SDC_DIR=$(SDC_CHECK)/misnamed $(call layout,scripts/read_sdc.tcl,$(SDC_CHECK)/router_misnamed.log); then \
	    echo "the router read the misnamed port"; exit 1; fi
	if SDC_DIR=$(SDC_CHECK)/misnamed openroad -no_init -threads $(TOOL_THREADS) -exit scripts/read_sdc.tcl \
	    > $(SDC_CHECK)/openroad_misnamed.log 2>&1; then echo "OpenROAD read the misnamed port"; exit 1; fi
	grep -q "names objects that do not exist" $(SDC_CHECK)/router_misnamed.log
	grep -q "names objects that do not exist" $(SDC_CHECK)/openroad_misnamed.log
	@echo "sdc-check: both programs read the constraints and refused the misnamed port"

# every reader of the constraints must stop on a file that an SDC sources and cannot read. A copy
# of constraints/ without budgets.sdc goes to synthesis and to the floorplan stage, which run in a
# folder that links the flow's scripts beside the copy, and to scripts/read_sdc.tcl in the router
# and in OpenROAD.
.PHONY: sdc-read-bad
SDC_READ_BAD := $(BUILD_DIR)/sdc_read_bad
SDC_READ_WORK := $(SDC_READ_BAD)/work
sdc-read-bad: $(NETLIST) tools/synth.tcl flow/floorplan.tcl scripts/read_sdc.tcl $(FLOW_COMMON)
	rm -rf $(SDC_READ_BAD)
	mkdir -p $(SDC_READ_WORK) $(SDC_READ_BAD)/synth $(SDC_READ_BAD)/layout/synth
	cp -r constraints $(SDC_READ_WORK)/constraints
	rm $(SDC_READ_WORK)/constraints/budgets.sdc
	ln -s $(CURDIR)/flow $(CURDIR)/tools $(CURDIR)/scripts $(SDC_READ_WORK)/
	ln -s $(abspath $(NETLIST)) $(SDC_READ_BAD)/layout/synth/$(DESIGN).v

	if (cd $(SDC_READ_WORK) && $(call synthesize,$(abspath $(SDC_READ_BAD))/synth,rtl,$(abspath $(RTL_FILES)))) \
	    > $(SDC_READ_BAD)/synthesis.txt 2>&1; then echo "synthesis read the damaged constraints"; exit 1; fi
	grep -E '^synthesis: FAIL $(SDC_DIR)/(func|mbist)\.sdc:[0-9]+ could not read $(SDC_DIR)/(\.\./)?budgets\.sdc,' $(SDC_READ_BAD)/synthesis.txt
	test ! -e $(SDC_READ_BAD)/synth/$(DESIGN).v

	if (cd $(SDC_READ_WORK) && BUILD_DIR=$(abspath $(SDC_READ_BAD))/layout \
	    $(call layout,flow/floorplan.tcl,$(abspath $(SDC_READ_BAD))/floorplan.txt)) > /dev/null; then \
	    echo "the floorplan stage read the damaged constraints"; exit 1; fi
	grep -E 'read_checked_sdc: $(SDC_DIR)/func\.sdc was not read: .*budgets\.sdc' $(SDC_READ_BAD)/floorplan.txt
	test ! -e $(SDC_READ_BAD)/layout/floorplan/1_floorplan.odb

	if SDC_DIR=$(SDC_READ_WORK)/$(SDC_DIR) $(call layout,scripts/read_sdc.tcl,$(SDC_READ_BAD)/read_sdc_router.txt) > /dev/null; then \
	    echo "scripts/read_sdc.tcl read the damaged constraints in the router"; exit 1; fi
	if SDC_DIR=$(SDC_READ_WORK)/$(SDC_DIR) openroad -no_init -threads $(TOOL_THREADS) -exit scripts/read_sdc.tcl \
	    > $(SDC_READ_BAD)/read_sdc_openroad.txt 2>&1; then echo "scripts/read_sdc.tcl read the damaged constraints in OpenROAD"; exit 1; fi
	grep -E 'read_checked_sdc: \S+/$(SDC_DIR)/func\.sdc was not read: .*budgets\.sdc' $(SDC_READ_BAD)/read_sdc_router.txt
	grep -E 'read_checked_sdc: \S+/$(SDC_DIR)/func\.sdc was not read: .*budgets\.sdc' $(SDC_READ_BAD)/read_sdc_openroad.txt
	@echo "sdc-read-bad: synthesis, the floorplan stage and scripts/read_sdc.tcl stopped on the missing budgets"

# the port group must fail on a copy of the placed DEF with a match register in the middle of the die
.PHONY: check-floorplan-bad
MOVED_REGISTER := $(BUILD_DIR)/stitch/moved_match_register
check-floorplan-bad: $(STITCH_DEF) tests/cases/move_match_register.py
	python3 tests/cases/move_match_register.py $(STITCH_DEF) $(MOVED_REGISTER).def
	if python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) $(addprefix --lef ,$(CELL_LEFS)) --only ports \
	    --placed $(MOVED_REGISTER).def > $(MOVED_REGISTER).txt; then echo "the moved register passed"; exit 1; else test $$? -eq 1; fi
	cat $(MOVED_REGISTER).txt
	grep -q '^FAIL ports: match: .* largest distance .* u_realign\.match_named\[0\]' $(MOVED_REGISTER).txt

ci-flow: place stitch check-floorplan check-floorplan-bad equiv sdc-check sdc-read-bad

# sign-off of the sources: lock, design.json, the bench on the RTL, its coverage and its mutants
function-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function -j $(TOOL_THREADS)

# bench on the RTL in the simulator, every run of design.json
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.split("=")[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH := $(BUILD_DIR)/bench
$(BENCH)/files.f: $(RTL_FILES) tb/tmu_tb.sv design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(RTL_FILES) tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(BENCH)/%.log: $(BENCH)/files.f $(BENCH_CASES)
	$(call simulate,$<,$*,$@)
	tail -1 $@ | grep -qx 'BENCH PASS'
bench: $(foreach run,$(BENCH_RUNS),$(BENCH)/$(run).log)
	@echo "bench: $(words $(BENCH_RUNS)) runs passed"

# model and generated cases
model-tests:
	python3 -m pytest -q tests

# the test command of continuous integration
ci: needs-bad r16-function-signoff r16-bench-bad r16-reset-flags r16-reset-flags-bad r16-reset-tap r16-reset-tap-bad r16-ci-flow r16-early \
    r23-function-signoff r23-bench-bad r23-reset-flags r23-reset-flags-bad r23-reset-tap r23-reset-tap-bad r23-ci-flow r23-early
	$(MAKE) model-tests

# placed netlist, once as laid out and once without the scan outputs
EQUIV := $(BUILD_DIR)/equiv
PLACED_NETLIST := $(EQUIV)/4_place.v
PROOF_NETLIST := $(EQUIV)/4_place_without_scan_out.v
$(eval $(call stamp,$(EQUIV)/netlist_inputs.sha256,$(PLACE) flow/placed_netlist.tcl flow/settings.tcl,$(LAYOUT_VERSION)))
$(PLACED_NETLIST) $(PROOF_NETLIST) &: $(EQUIV)/netlist_inputs.sha256
	$(call layout,flow/placed_netlist.tcl,$(EQUIV)/placed_netlist.log)
placed-netlist: $(PLACED_NETLIST)

# reference from the RTL
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
REFERENCE := $(EQUIV)/$(DESIGN)_reference.v
$(eval $(call stamp,$(EQUIV)/reference_inputs.sha256,$(RTL_FILES),$(SYNTHESIS_VERSION)))
$(REFERENCE): $(EQUIV)/reference_inputs.sha256
	$(call equivalence_reference,$@)

# equivalence of the placed netlist and the RTL
# the synthesized netlist stands in the hashes for the inner stages of its run, which guide the proof
$(eval $(call stamp,$(EQUIV)/proof_inputs.sha256,$(REFERENCE) $(PROOF_NETLIST) $(NETLIST) tools/equivalence.yaml,$(EQUIVALENCE_VERSION)))
$(EQUIV)/proof.passed: $(EQUIV)/proof_inputs.sha256
	$(call equivalence_job,$(PROOF_NETLIST),$(EQUIV)/proof.yaml)
	$(call prove_equivalence,$(EQUIV)/proof.yaml)
	touch $@
equiv: $(EQUIV)/proof.passed

# the same job must refute a copy of the netlist with one gate of the merge tree changed
equiv-mutant: $(PROOF_NETLIST) $(REFERENCE) $(NETLIST)
	python3 tests/cases/swap_merge_gate.py $(PROOF_NETLIST) $(EQUIV)/4_place_mutant.v
	$(call equivalence_job,$(EQUIV)/4_place_mutant.v,$(EQUIV)/mutant.yaml)
	if $(call prove_equivalence,$(EQUIV)/mutant.yaml); then echo "the changed netlist passed"; exit 1; else test $$? -eq 1; fi

# scan shift through every chain in the simulator, with the TAP held in reset
SCAN_SHIFT := $(BUILD_DIR)/scan_shift
SCAN_MODELS := $(addprefix --model $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(addprefix --library $(KIT_VERILOG)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
define scan_shift_run
$(SCAN_SHIFT)/$(1)/shift.log: $(2) $(CHAINS) scripts/scan_shift.py
	python3 scripts/scan_shift.py bench --netlist $(2) --chains $(CHAINS) --test-mode $(3) $(SCAN_MODELS) --out $(SCAN_SHIFT)/$(1)
	$$(call simulate_scan,$(SCAN_SHIFT)/$(1)/files.f,$$@)
endef
# the stitched netlist, or the final one of an ECO as SCAN_NETLIST
SCAN_NETLIST ?= $(STITCH_NETLIST)
$(eval $(call scan_shift_run,shift,$(SCAN_NETLIST),1))
$(eval $(call scan_shift_run,held,$(SCAN_NETLIST),0))
$(eval $(call scan_shift_run,swapped,$(SCAN_SHIFT)/swapped/4_stitch_swapped.v,1))
$(SCAN_SHIFT)/swapped/4_stitch_swapped.v: $(SCAN_NETLIST) $(CHAINS) tests/cases/swap_scan_links.py
	@mkdir -p $(@D)
	python3 tests/cases/swap_scan_links.py --chains $(CHAINS) $< $@

scan-shift: $(SCAN_SHIFT)/shift/shift.log
	python3 scripts/scan_shift.py check --chains $(CHAINS) --out $(SCAN_SHIFT)/shift --log $< | tee $(SCAN_SHIFT)/shift/check.txt

# the check must fail on a chain with two links swapped, and on a shift with test_mode low
scan-shift-bad: $(SCAN_SHIFT)/swapped/shift.log $(SCAN_SHIFT)/held/shift.log
	for run in swapped held; do \
	    if python3 scripts/scan_shift.py check --chains $(CHAINS) --out $(SCAN_SHIFT)/$$run --log $(SCAN_SHIFT)/$$run/shift.log \
	        > $(SCAN_SHIFT)/$$run/check.txt; then echo "the $$run run passed"; exit 1; else test $$? -eq 1; fi; \
	    echo "$$run:"; cat $(SCAN_SHIFT)/$$run/check.txt; \
	done

# pictures of the placed and of the routed block
picture: $(BUILD_DIR)/place/layout.png
$(BUILD_DIR)/place/layout.png: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACE_DEF) PICTURE=$@ openroad -no_init -threads $(TOOL_THREADS) -exit scripts/layout_picture.tcl
.PHONY: routed-picture
routed-picture: $(BUILD_DIR)/finish/layout.png
$(BUILD_DIR)/finish/layout.png: $(BUILD_DIR)/finish/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) PICTURE=$@ openroad -no_init -threads $(TOOL_THREADS) -exit scripts/layout_picture.tcl

# later stages
# each one reads the database of the stage before and needs its own script in flow/
define later_stage
$(eval $(call stamp,$(BUILD_DIR)/$(1)/inputs.sha256,$(3) flow/$(1).tcl $(FLOW_COMMON),$(LAYOUT_VERSION)))
$(2): $(BUILD_DIR)/$(1)/inputs.sha256
	$$(call layout,flow/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log)
$(1): $(2)
endef
STAGE_REPORTS := flow/timing_report.tcl flow/clock_report.tcl flow/checks.tcl
$(eval $(call later_stage,cts,$(BUILD_DIR)/cts/5_cts.odb,$(STITCH) $(STAGE_REPORTS)))
$(eval $(call later_stage,route,$(BUILD_DIR)/route/6_route.odb,$(BUILD_DIR)/cts/5_cts.odb $(STAGE_REPORTS) $(DECAP_INPUTS)))
$(eval $(call later_stage,finish,$(BUILD_DIR)/finish/7_final.odb,$(BUILD_DIR)/route/6_route.odb $(STAGE_REPORTS)))

# layout stream, the kit's cell and SRAM layouts merged in by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL_DEF := $(BUILD_DIR)/finish/$(DESIGN).def
FINAL_GDS := $(BUILD_DIR)/finish/$(DESIGN).gds
STREAM_TECH := $(BUILD_DIR)/finish/$(DESIGN).lyt
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
# the stage writes these beside its database; without a recipe make would keep their old dates
# within the run and leave the stages after them as they were
$(FINAL_DEF): $(BUILD_DIR)/finish/7_final.odb
	@touch -c $@
$(STREAM_TECH): $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files></lef-files>|$(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<map-file>sg13g2.map|<map-file>$(PLATFORM_DIR)/sg13g2.map|' $< > $@
# the SRAM layout holds bit-cell kit cells that are empty by design: $(call stream_gds,def,gds,log)
stream_gds = GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
    klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) -rd in_files="$(KIT_GDS)" -rd seal_file= \
    -rd out_file=$(2) -rd tech_file=$(STREAM_TECH) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3)
$(FINAL_GDS): $(FINAL_DEF) $(STREAM_TECH) $(KIT_GDS)
	$(call stream_gds,$(FINAL_DEF),$@,$(BUILD_DIR)/finish/stream.log)
finish: $(FINAL_GDS)

# clock insertion and skew on the routed block, every register and macro clock pin, each corner
ROUTED_SPEF ?= $(BUILD_DIR)/route/6_route.spef
CLOCK_SKEW_LIMIT ?= 0.6
clock-tree: $(BUILD_DIR)/finish/7_final.odb
	python3 scripts/clock_tree.py --def $(FINAL_DEF) --spef $(ROUTED_SPEF) --skew-limit $(CLOCK_SKEW_LIMIT) --out $(BUILD_DIR)/finish/clock_tree.txt

# the same with the sign-off's parasitics of each corner, from the folder of a sign-off run
SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff/$(DESIGN)/parasitics
clock-tree-signoff: $(BUILD_DIR)/finish/7_final.odb
	python3 scripts/clock_tree.py --def $(FINAL_DEF) $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	    --corner-spef $(firstword $(subst _, ,$(corner)))=$(SIGNOFF_PARASITICS)/$(corner).spef) \
	    --skew-limit $(CLOCK_SKEW_LIMIT) --out $(BUILD_DIR)/finish/clock_tree_signoff.txt

# the whole sign-off of release 1.0's routed block, with the project's own checks beside it
# the IR maps read the sign-off run's voltage files, so they follow it even when it fails
# the record of the figures (runs/signoff.csv) is written again by this run
OWN_CHECKS := check-floorplan check-floorplan-bad sdc-check clock-tree scan-shift scan-shift-bad xcheck xcheck-bad \
    power power-bad handoff-views handoff-bad ir-first
.PHONY: signoff-1.0 release-1.0 release-1.0-hashes
signoff-1.0: finish $(OWN_CHECKS)
	status=0; signoff run signoff/$(DESIGN).toml --record --out $(BUILD_DIR)/signoff/$(DESIGN) -j $(TOOL_THREADS) \
	    || status=$$?; $(MAKE) ir-maps ir-maps-bad || status=1; exit $$status

# release 1.0: the same checks under the release bars, with nothing pending and the figures
# within the record
release-1.0: finish $(OWN_CHECKS)
	status=0; signoff run signoff/$(DESIGN).toml --release --out $(BUILD_DIR)/signoff/release -j $(TOOL_THREADS) \
	    || status=$$?; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(BUILD_DIR)/signoff/release/ir || status=1; exit $$status

# the layout that make builds from the frozen files must be release 1.0's, DEF and GDS
release-1.0-hashes: $(FINAL_DEF) $(FINAL_GDS) scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --record $(ECO_START_RECORD)

# the delivered releases from a clean checkout to their filled GDS, with their sign-off and own checks;
# the earlier releases and their ECOs are built at the commit that the README names
signoff:
	status=0; $(MAKE) r16-signoff || status=1; $(MAKE) r23-signoff || status=1; exit $$status

# release 1.1: ECO 1 from a clean checkout under the release bars, its own checks, and the
# frozen files rebuilding release 1.0 to its recorded hashes
.PHONY: release-1.1
release-1.1: eco-layout release-1.0-hashes
	status=0; $(MAKE) eco-checks || status=1; \
	    signoff run signoff/$(DESIGN)_eco1.toml --release --out $(BUILD_DIR)/signoff/release_eco1 -j $(TOOL_THREADS) \
	    || status=1; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(BUILD_DIR)/signoff/release_eco1/ir IRMAP=$(ECO)/irmap \
	    IR_CONFIG=signoff/$(DESIGN)_eco1.toml || status=1; exit $$status

clean:
	rm -rf $(BUILD_DIR)/*

# final netlist, written with the database, and the kit's models for simulating it
FINAL_NETLIST := $(BUILD_DIR)/finish/$(DESIGN).v
$(FINAL_NETLIST): $(BUILD_DIR)/finish/7_final.odb
	@touch -c $@
SRAM_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# four-state reset run of the RTL and of the final netlist from an unknown start
.PHONY: xcheck xcheck-bad
XCHECK := $(BUILD_DIR)/xcheck
define xcheck_run
$(XCHECK)/$(1)/files.f: $(2) tb/reset_x_tb.sv
	@mkdir -p $$(@D)
	{ printf '%s\n' $(2) tb/reset_x_tb.sv $(SRAM_MODELS); printf -- '-v %s\n' $(CELL_MODELS); } > $$@
$(XCHECK)/$(1)/reset_x.log: $(XCHECK)/$(1)/files.f
	$$(call simulate_reset_x,$$<,$$@)
endef
XCHECK_RTL ?= $(RTL_FILES)
$(eval $(call xcheck_run,rtl,$(XCHECK_RTL)))
$(eval $(call xcheck_run,netlist,$(FINAL_NETLIST)))
$(eval $(call xcheck_run,tied,$(XCHECK)/tied/$(DESIGN).v))
$(XCHECK)/tied/$(DESIGN).v: $(FINAL_NETLIST) tests/cases/tie_off_reset.py
	@mkdir -p $(@D)
	python3 tests/cases/tie_off_reset.py $< $@

xcheck: $(XCHECK)/rtl/reset_x.log $(XCHECK)/netlist/reset_x.log scripts/reset_x.py
	python3 scripts/reset_x.py --log $(XCHECK)/rtl/reset_x.log --design $(filter %/$(DESIGN).sv,$(XCHECK_RTL)) --out $(XCHECK)/rtl/summary.txt
	python3 scripts/reset_x.py --log $(XCHECK)/netlist/reset_x.log --design $(FINAL_NETLIST) --out $(XCHECK)/netlist/summary.txt

# the check must fail on a netlist whose status_late[0] register is never reset
xcheck-bad: $(XCHECK)/tied/reset_x.log scripts/reset_x.py
	if python3 scripts/reset_x.py --log $< --design $(XCHECK)/tied/$(DESIGN).v --out $(XCHECK)/tied/summary.txt; then \
	    echo "the tied netlist passed"; exit 1; else test $$? -eq 1; fi

# power of the virus and the sustained run on the final netlist, at the three corners in one run of the timer
.PHONY: power power-bad
POWER := $(BUILD_DIR)/power
# both runs carry full traffic from cycle 280 to cycle 2520, after the restart and before the streams drain
POWER_WINDOW_PS ?= 2000000 18000000
POWER_BENCH ?= tb/tmu_tb.sv
$(POWER)/files.f: $(FINAL_NETLIST) $(POWER_BENCH) tb/power_window_tb.sv
	@mkdir -p $(@D)
	{ printf '%s\n' $(FINAL_NETLIST) $(POWER_BENCH) tb/power_window_tb.sv $(SRAM_MODELS); printf -- '-v %s\n' $(CELL_MODELS); } > $@
$(POWER)/%.saif: $(POWER)/files.f $(BENCH_CASES)
	$(call simulate_activity,$<,$*,$@,$(word 1,$(POWER_WINDOW_PS)),$(word 2,$(POWER_WINDOW_PS)),$(POWER)/$*.log)
	grep -Eq '^WINDOW end .* mismatches 0 ' $(POWER)/$*.log
$(POWER)/power.tsv: $(POWER)/virus.saif $(POWER)/sustained.saif $(FINAL_DEF) scripts/power.py scripts/power.tcl
	python3 scripts/power.py --def $(FINAL_DEF) --activity virus=$(POWER)/virus.saif \
	    --activity sustained=$(POWER)/sustained.saif --threads $(TOOL_THREADS) --out $(POWER)
	cat $(POWER)/power.rst
power: $(POWER)/power.tsv

# the comparison must fail with the two activity files swapped, and the annotation with a
# third of the repair nets renamed after the simulation, as a later layout run would
power-bad: $(POWER)/virus.saif $(POWER)/sustained.saif $(FINAL_DEF) scripts/power.py scripts/power.tcl
	if python3 scripts/power.py --def $(FINAL_DEF) --activity virus=$(POWER)/sustained.saif \
	    --activity sustained=$(POWER)/virus.saif --threads $(TOOL_THREADS) --out $(POWER)/swapped; then \
	    echo "the swapped activity passed"; exit 1; else test $$? -eq 1; fi
	@mkdir -p $(POWER)/renamed
	sed -E 's/^\((net[0-9]*[147]) /(\1_renamed /' $(POWER)/virus.saif > $(POWER)/renamed/virus.saif
	if python3 scripts/power.py --def $(FINAL_DEF) --activity virus=$(POWER)/renamed/virus.saif \
	    --activity sustained=$(POWER)/sustained.saif --threads $(TOOL_THREADS) --out $(POWER)/renamed; then \
	    echo "the renamed activity passed"; exit 1; else test $$? -eq 1; fi

# maps of the static IR drop of each rail, from the sign-off run or from another folder given as IR_DIR
.PHONY: ir-maps ir-maps-bad
IRMAP := $(BUILD_DIR)/irmap
IR_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)/ir
# both grids' maps share one colour scale, whose top is the specification's limit at the virus's power
IR_SCALE_MV := 19.2
IR_CONFIG ?= signoff/$(DESIGN).toml
ir-maps: scripts/ir_map.py
	python3 scripts/ir_map.py --ir $(IR_DIR) --config $(IR_CONFIG) --out $(IRMAP) --scale-mv $(IR_SCALE_MV) \
	    --label "final grid"

# the first grid, laid out again on the same netlist, with the sign-off's power and IR checks
# on it: the map before the grid work, at the same power
.PHONY: ir-first
FIRST_GRID := $(BUILD_DIR)/first_grid
$(FIRST_GRID)/finish/$(DESIGN).def: $(NETLIST) FORCE
	@mkdir -p $(FIRST_GRID)
	rm -rf $(FIRST_GRID)/synth
	cp -a $(SYNTH) $(FIRST_GRID)/synth
	$(MAKE) BUILD_DIR=$(FIRST_GRID) GRID_VARIANT=first $(FIRST_GRID)/finish/7_final.odb
$(FIRST_GRID)/$(DESIGN).toml: $(FIRST_GRID)/finish/$(DESIGN).def signoff/$(DESIGN).toml scripts/signoff_variant.py
	python3 scripts/signoff_variant.py --config signoff/$(DESIGN).toml --build $(FIRST_GRID) \
	    --feed-points $(FIRST_GRID)/grid/feed_points.txt --out $@
ir-first: $(FIRST_GRID)/$(DESIGN).toml scripts/ir_map.py
	signoff run $(FIRST_GRID)/$(DESIGN).toml --only power,ir --out $(FIRST_GRID)/signoff -j $(TOOL_THREADS)
	python3 scripts/ir_map.py --ir $(FIRST_GRID)/signoff/ir --config $(FIRST_GRID)/$(DESIGN).toml --out $(IRMAP)/first \
	    --scale-mv $(IR_SCALE_MV) --label "first grid"

# the kit's extra DRC rules, which routine runs and a release of this size leave out, once on a
# release's layout: drc-extra on release 1.2's filled GDS, with the density rules,
# drc-extra-1.0 on release 1.0's and drc-extra-2.0 on release 2.0's
.PHONY: drc-extra drc-extra-1.0
$(BUILD_DIR)/drc_extra/%.toml: signoff/%.toml scripts/signoff_variant.py
	python3 scripts/signoff_variant.py --config $< --extra-rules --out $@
drc-extra-1.0: $(FINAL_GDS) $(BUILD_DIR)/drc_extra/$(DESIGN).toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN).toml --only drc --out $(BUILD_DIR)/signoff/drc_extra -j $(TOOL_THREADS)
drc-extra: eco2 $(BUILD_DIR)/drc_extra/$(DESIGN)_eco2.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_eco2.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_eco2 -j $(TOOL_THREADS)

# the same on release 2.0's filled GDS
.PHONY: drc-extra-2.0
drc-extra-2.0: grade-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_160.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_160.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_160 -j $(TOOL_THREADS)

# the same on release 1.3's filled GDS
.PHONY: drc-extra-1.3
drc-extra-1.3: r13-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r13.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r13.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r13 -j $(TOOL_THREADS)
.PHONY: drc-extra-1.4
drc-extra-1.4: r14-layout $(BUILD_DIR)/drc_extra/$(DESIGN)_r14.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r14.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r14 -j $(TOOL_THREADS)

# the same on release 2.1's filled GDS
.PHONY: drc-extra-2.1
drc-extra-2.1: r21-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r21.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r21.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r21 -j $(TOOL_THREADS)

# the same on release 2.2's filled GDS
.PHONY: drc-extra-2.2
drc-extra-2.2: r22-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r22.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r22.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r22 -j $(TOOL_THREADS)

# the same on release 1.5's filled GDS
.PHONY: drc-extra-1.5
drc-extra-1.5: r15-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r15.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r15.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r15 -j $(TOOL_THREADS)

# the maps must refuse a voltage file cut short
ir-maps-bad: scripts/ir_map.py
	@mkdir -p $(IRMAP)/truncated/ir
	head -c 1000000 $(IR_DIR)/VDD.voltage.csv > $(IRMAP)/truncated/ir/VDD.voltage.csv
	cp $(IR_DIR)/VSS.voltage.csv $(IRMAP)/truncated/ir/
	if python3 scripts/ir_map.py --ir $(IRMAP)/truncated/ir --config $(IR_CONFIG) --out $(IRMAP)/truncated; then \
	    echo "the truncated file passed"; exit 1; else test $$? -eq 2; fi

# release 1.3's drop and current around its worst VDD point against release 1.2's, from both
# sign-offs' power and IR maps and both routed layouts
.PHONY: ir-compare ir-compare-bad
IR_COMPARE := $(BUILD_DIR)/ir_compare
IR_COMPARE_OLD_SIGNOFF ?= $(BUILD_DIR)/signoff/$(DESIGN)_eco2
IR_COMPARE_OLD_DEF ?= $(BUILD_DIR)/eco2/finish/$(DESIGN).def
IR_COMPARE_NEW_SIGNOFF ?= $(BUILD_DIR)/signoff/release_r13
IR_COMPARE_NEW_DEF ?= $(BUILD_DIR)/release_1.3/eco2/finish/$(DESIGN).def
IR_COMPARE_ARGS = $(addprefix --lef ,$(CELL_LEFS)) --net VDD --nominal 1.2
ir-compare: scripts/ir_compare.py
	python3 scripts/ir_compare.py --old "release 1.2" $(IR_COMPARE_OLD_SIGNOFF) $(IR_COMPARE_OLD_DEF) \
	    --new "release 1.3" $(IR_COMPARE_NEW_SIGNOFF) $(IR_COMPARE_NEW_DEF) $(IR_COMPARE_ARGS) --out $(IR_COMPARE)/ir_compare.txt

# the comparison must refuse a power file that lost its rows after the first 100,000
ir-compare-bad: scripts/ir_compare.py
	@mkdir -p $(IR_COMPARE)/bad/signoff/power
	head -n 100000 $(IR_COMPARE_NEW_SIGNOFF)/power/instances.tsv > $(IR_COMPARE)/bad/signoff/power/instances.tsv
	ln -sfn $(abspath $(IR_COMPARE_NEW_SIGNOFF))/ir $(IR_COMPARE)/bad/signoff/ir
	if python3 scripts/ir_compare.py --old "release 1.2" $(IR_COMPARE_OLD_SIGNOFF) $(IR_COMPARE_OLD_DEF) \
	    --new "release 1.3" $(IR_COMPARE)/bad/signoff $(IR_COMPARE_NEW_DEF) $(IR_COMPARE_ARGS) --out $(IR_COMPARE)/bad/ir_compare.txt \
	    > $(IR_COMPARE)/bad/check.txt; then echo "the cut power file passed"; exit 1; else test $$? -eq 1; fi
	cat $(IR_COMPARE)/bad/check.txt
	grep -q '^ir_compare: FAIL release 1.3: [0-9]* instances of .* lack power rows' $(IR_COMPARE)/bad/check.txt

# static current of every wire and via array of the supply grid, from the currents of a sign-off's
# IR analysis, against the kit's DC limits; the analysis runs at the virus's own power, and the IR
# case is 1.25 times that, so every current is scaled by 1.25
# The analysis's current file leaves out connections on Metal1: its currents there cannot sum to
# zero at about 40,000 nodes of each supply net, and it runs rail current through pin fingers. The
# follow-pin rails are therefore judged by a model of each rail between its via stacks, with the
# cells' power and the stacks' voltages of the same sign-off.
.PHONY: current-density current-density-bad rail-current-bad r14-current-density r21-current-density
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_DENSITY_SCALE := 1.25
CURRENT_DENSITY_SUPPLY_V := 1.2
CURRENT_DENSITY_DEF ?= $(FINAL_DEF)
CURRENT_DENSITY_IR ?= $(IR_DIR)
CURRENT_DENSITY_OUT ?= $(BUILD_DIR)/current_density
current_density = python3 scripts/current_density.py --def $(1) --current $(2)/VDD.current.csv --current $(2)/VSS.current.csv \
    --tech-lef $(KIT_TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) --scale $(CURRENT_DENSITY_SCALE) --via-unit cut \
    --by-rail-model Metal1 --out $(3)
rail_current = python3 scripts/rail_current.py --def $(1) --tech-lef $(KIT_TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) \
    --power $(2)/../power/instances.tsv --voltage $(2)/VDD.voltage.csv --voltage $(2)/VSS.voltage.csv \
    --supply-v $(CURRENT_DENSITY_SUPPLY_V) --scale $(4) --out $(3)
current-density: scripts/current_density.py scripts/rail_current.py
	status=0; $(call current_density,$(CURRENT_DENSITY_DEF),$(CURRENT_DENSITY_IR),$(CURRENT_DENSITY_OUT)) || status=1; \
	    $(call rail_current,$(CURRENT_DENSITY_DEF),$(CURRENT_DENSITY_IR),$(CURRENT_DENSITY_OUT),$(CURRENT_DENSITY_SCALE)) || status=1; \
	    exit $$status

# the rail model must fail on the same layout and analysis at three times the virus's power
rail-current-bad: scripts/rail_current.py
	@mkdir -p $(CURRENT_DENSITY_OUT)/bad
	if $(call rail_current,$(CURRENT_DENSITY_DEF),$(CURRENT_DENSITY_IR),$(CURRENT_DENSITY_OUT)/bad,3.0) \
	    > $(CURRENT_DENSITY_OUT)/bad/check.txt; then echo "the rails at three times the power passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^rail_current: FAIL (VDD|VSS) rail at \(' $(CURRENT_DENSITY_OUT)/bad/check.txt

# release 1.4's final layout with the sign-off of make release-1.4, and release 2.1's filled
# layout with its own sign-off
R14_CURRENT_DEF ?= $(R14_DIR)/finish/$(DESIGN).def
R14_CURRENT_IR ?= $(BUILD_DIR)/signoff/release_r14/ir
r14-current-density: scripts/current_density.py
	$(MAKE) current-density CURRENT_DENSITY_DEF=$(R14_CURRENT_DEF) CURRENT_DENSITY_IR=$(R14_CURRENT_IR) \
	    CURRENT_DENSITY_OUT=$(R14_DIR)/current_density
R21_CURRENT_DEF ?= $(R21_DIR)/eco2/finish/$(DESIGN).def
r21-current-density: scripts/current_density.py
	$(MAKE) current-density CURRENT_DENSITY_DEF=$(R21_CURRENT_DEF) CURRENT_DENSITY_IR=$(R21_SIGNOFF_DIR)/ir \
	    CURRENT_DENSITY_OUT=$(R21_DIR)/current_density

# release 2.1's VDD strap at y = 1619.49 um over the east macros, narrowed from 4 um to 0.3 um and
# analysed again by the sign-off's power and IR groups, must fail on Metal5, and a current file
# with one row cut short must be refused
CURRENT_DENSITY_BAD = $(R21_DIR)/current_density_bad
CURRENT_DENSITY_STRAP := Metal5 4000 + SHAPE STRIPE ( 1709745 1619490 ) ( 2406180 1619490 )
CURRENT_DENSITY_THREADS := $(shell echo $$(( $(TOOL_THREADS) < 4 ? $(TOOL_THREADS) : 4 )))
current-density-bad: scripts/current_density.py
	@mkdir -p $(CURRENT_DENSITY_BAD)/cut
	sed 's/^\( *NEW\) $(CURRENT_DENSITY_STRAP)$$/\1 $(subst 4000,300,$(CURRENT_DENSITY_STRAP))/' $(R21_CURRENT_DEF) \
	    > $(CURRENT_DENSITY_BAD)/$(DESIGN).def
	test $$(grep -c '^ *NEW $(subst 4000,300,$(CURRENT_DENSITY_STRAP))$$' $(CURRENT_DENSITY_BAD)/$(DESIGN).def) -eq 1
	ln -sf $(abspath $(dir $(R21_CURRENT_DEF))$(DESIGN).gds) $(CURRENT_DENSITY_BAD)/$(DESIGN).gds
	signoff run $(R21_CONFIG) -D layout=current_density_bad --only power,ir --out $(CURRENT_DENSITY_BAD)/signoff \
	    -j $(CURRENT_DENSITY_THREADS)
	if $(call current_density,$(CURRENT_DENSITY_BAD)/$(DESIGN).def,$(CURRENT_DENSITY_BAD)/signoff/ir,$(CURRENT_DENSITY_BAD)/narrow) \
	    > $(CURRENT_DENSITY_BAD)/narrow.txt; then echo "the narrowed strap passed"; exit 1; else test $$? -eq 1; fi
	grep '^current_density: FAIL VDD Metal5: ' $(CURRENT_DENSITY_BAD)/narrow.txt
	sed '1000s/,[^,]*,[^,]*$$//' $(R21_SIGNOFF_DIR)/ir/VDD.current.csv > $(CURRENT_DENSITY_BAD)/cut/VDD.current.csv
	cp $(R21_SIGNOFF_DIR)/ir/VSS.current.csv $(CURRENT_DENSITY_BAD)/cut/
	if $(call current_density,$(R21_CURRENT_DEF),$(CURRENT_DENSITY_BAD)/cut,$(CURRENT_DENSITY_BAD)/cut) \
	    > $(CURRENT_DENSITY_BAD)/cut.txt; then echo "the cut current file passed"; exit 1; else test $$? -eq 1; fi
	grep -F 'current_density: FAIL $(CURRENT_DENSITY_BAD)/cut/VDD.current.csv:1000: unparsed line' $(CURRENT_DENSITY_BAD)/cut.txt

# density of each layer over the outline against the kit's density rules, on the final layout or on
# another GDS given as DENSITY_GDS, read as it is (the layout is not rebuilt for it), with at most 4 threads
.PHONY: density density-bad
PYTHON_EXE ?= python3
DENSITY := $(BUILD_DIR)/density
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_THREADS := $(shell echo $$(( $(TOOL_THREADS) < 4 ? $(TOOL_THREADS) : 4 )))
DENSITY_ARGS := --top $(DESIGN) --macro-cells RM_IHPSG13_2P_256x32_c2_bm_bist --macros 16 --threads $(DENSITY_THREADS)
density: scripts/metal_density.py
	@mkdir -p $(DENSITY)
	$(PYTHON_EXE) scripts/metal_density.py --gds $(DENSITY_GDS) $(DENSITY_ARGS) --label "$(notdir $(DENSITY_GDS))" \
	    --out $(DENSITY) 2>&1 | tee $(DENSITY)/density.log
	cat $(DENSITY)/density.rst

# the script must refuse a copy of the layout without Metal3, and one whose SRAMs are empty cells
density-bad: scripts/metal_density.py tests/cases/damage_gds.py
	@mkdir -p $(DENSITY)/bad
	$(PYTHON_EXE) tests/cases/damage_gds.py --drop-layer 30/0 $(DENSITY_GDS) $(DENSITY)/bad/no_metal3.gds
	if $(PYTHON_EXE) scripts/metal_density.py --gds $(DENSITY)/bad/no_metal3.gds $(DENSITY_ARGS) --out $(DENSITY)/bad/no_metal3 \
	    > $(DENSITY)/bad/no_metal3.log 2>&1; then echo "the layout without Metal3 passed"; exit 1; else test $$? -eq 1; fi
	grep -F 'metal_density: FAIL Metal3 (30/0): no shape in $(DESIGN); the layer is missing from the GDS' $(DENSITY)/bad/no_metal3.log
	$(PYTHON_EXE) tests/cases/damage_gds.py --empty-cells RM_IHPSG13_2P_256x32_c2_bm_bist $(DENSITY_GDS) $(DENSITY)/bad/no_sram.gds
	if $(PYTHON_EXE) scripts/metal_density.py --gds $(DENSITY)/bad/no_sram.gds $(DENSITY_ARGS) --out $(DENSITY)/bad/no_sram \
	    > $(DENSITY)/bad/no_sram.log 2>&1; then echo "the layout with empty SRAMs passed"; exit 1; else test $$? -eq 1; fi
	grep -F 'metal_density: FAIL macro RM_IHPSG13_2P_256x32_c2_bm_bist has no Metal1 in the GDS' $(DENSITY)/bad/no_sram.log
	rm -f $(DENSITY)/bad/*.gds

# TopMetal2 and its vias belong to the chip, so the block's GDS holds no shape on any of their
# layers; this stands in for the kit's density rule TM2.c, which the sign-off judges on the block
.PHONY: chip-layers chip-layers-bad
CHIP_LAYERS_GDS ?= $(FINAL_GDS)
CHIP_LAYERS_ARGS = --top $(DESIGN) --layer-properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --layers TopMetal2 TopVia2
chip-layers: scripts/chip_layers.py
	$(PYTHON_EXE) scripts/chip_layers.py --gds $(CHIP_LAYERS_GDS) $(CHIP_LAYERS_ARGS)

# the check must fail on a copy of the layout with one TopMetal2 box in its top cell
chip-layers-bad: scripts/chip_layers.py tests/cases/damage_gds.py
	@mkdir -p $(BUILD_DIR)/chip_layers_bad
	$(PYTHON_EXE) tests/cases/damage_gds.py --add-box $(DESIGN) 134/0 100 100 110 110 $(CHIP_LAYERS_GDS) $(BUILD_DIR)/chip_layers_bad/top_metal2.gds
	if $(PYTHON_EXE) scripts/chip_layers.py --gds $(BUILD_DIR)/chip_layers_bad/top_metal2.gds $(CHIP_LAYERS_ARGS) \
	    > $(BUILD_DIR)/chip_layers_bad/check.txt; then echo "the layout with a TopMetal2 box passed"; exit 1; else test $$? -eq 1; fi
	cat $(BUILD_DIR)/chip_layers_bad/check.txt
	grep -F 'chip_layers: FAIL $(DESIGN) holds 1 shapes on layers that belong to the chip' $(BUILD_DIR)/chip_layers_bad/check.txt
	rm -f $(BUILD_DIR)/chip_layers_bad/top_metal2.gds

# hand-off views of the routed block, each read back by the program that takes it
.PHONY: handoff-views handoff-bad
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LEF := $(HANDOFF)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v
HANDOFF_PHYSICAL := $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SCRIPT := flow/handoff.tcl flow/eco2_settings.tcl $(FLOW_COMMON)
FEED_POINTS := $(BUILD_DIR)/grid/feed_points.txt

$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_SPEFS) &: $(BUILD_DIR)/finish/7_final.odb $(FEED_POINTS) $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=block $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/block.log)
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) $(SDC_DIR)/%.sdc
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/constraints_$*.log)

# each timing view has a run of its own with one corner loaded, because with several
# corners every view gets the slow corner's clock-to-output
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc
	HANDOFF_STEP=timing HANDOFF_CORNER=$* $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/timing_$*.log)

# checks, each writing its rows of views.txt
$(HANDOFF_WORK)/netlist.rows: $(HANDOFF_NETLIST) $(FINAL_DEF)
	HANDOFF_STEP=check_netlist $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/check_netlist.log)
$(HANDOFF_WORK)/physical.rows: $(HANDOFF_PHYSICAL) $(FINAL_DEF)
	HANDOFF_STEP=check_physical $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/check_physical.log)
# the sign-off configuration whose power sources the abstract's feed points must equal
HANDOFF_CONFIG ?= signoff/$(DESIGN).toml
$(HANDOFF_WORK)/lef.rows: $(HANDOFF_LEF) $(FINAL_DEF) $(FEED_POINTS) $(HANDOFF_CONFIG)
	HANDOFF_STEP=check_lef HANDOFF_CONFIG=$(HANDOFF_CONFIG) $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/check_lef.log)
$(HANDOFF_WORK)/timing_files.rows: $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	HANDOFF_STEP=check_timing_files $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/check_timing_files.log)
$(HANDOFF_WORK)/gds.rows: $(HANDOFF)/$(DESIGN).gds $(FINAL_GDS) $(FINAL_DEF) scripts/handoff_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff_gds.py --gds $< --reference $(FINAL_GDS) --def $(FINAL_DEF) --top $(DESIGN) --out $@

# port timing through each view against the same ports of the routed block, same corner and parasitics
$(HANDOFF_WORK)/ports_flat_%.tsv: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_NETLIST)
	HANDOFF_STEP=flat_ports HANDOFF_CORNER=$* $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/flat_ports_$*.log)
$(HANDOFF_WORK)/ports_model_%.tsv $(HANDOFF_WORK)/lib_facts_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF_LEF) $(HANDOFF)/$(DESIGN)_func.sdc
	HANDOFF_STEP=model_ports HANDOFF_CORNER=$* $(call layout,flow/handoff.tcl,$(HANDOFF_WORK)/model_ports_$*.log)
$(HANDOFF_WORK)/lib.rows: $(foreach kind,ports_flat ports_model,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(kind)_$(corner).tsv)) scripts/handoff_timing.py
	python3 scripts/handoff_timing.py --design $(DESIGN) --corners $(HANDOFF_CORNERS) --flat $(HANDOFF_WORK) --model $(HANDOFF_WORK) --out $@

HANDOFF_ROWS := $(addprefix $(HANDOFF_WORK)/,gds.rows netlist.rows physical.rows lef.rows lib.rows timing_files.rows)
$(HANDOFF)/views.txt: $(HANDOFF_ROWS) $(HANDOFF_LIBS)
	{ printf 'file\tprogram\tcheck\tresult\n'; cat $(HANDOFF_ROWS); } > $@
	cat $@
handoff-views: $(HANDOFF)/views.txt

# the checks must refuse an abstract without one signal pin and a timing view without one setup arc
HANDOFF_BAD := $(HANDOFF)/bad
handoff-bad: $(HANDOFF_LEF) $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.lib $(HANDOFF_WORK)/ports_flat_slow_1p08V_125C.tsv tests/cases/damage_view.py
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/damage_view.py lef --pin 'vec_data[17]' $(HANDOFF_LEF) $(HANDOFF_BAD)/$(DESIGN).lef
	if HANDOFF_STEP=check_lef HANDOFF_LEF=$(HANDOFF_BAD)/$(DESIGN).lef HANDOFF_WORK=$(HANDOFF_BAD) \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_BAD)/check_lef.log); then echo "the damaged abstract passed"; exit 1; fi
	grep -F 'FAULT lef: pin vec_data[17] of the routed block is missing' $(HANDOFF_BAD)/check_lef.log
	python3 tests/cases/damage_view.py liberty --pin match_valid --arc setup_rising \
	    $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.lib $(HANDOFF_BAD)/$(DESIGN)_slow_1p08V_125C.lib
	HANDOFF_STEP=model_ports HANDOFF_CORNER=slow_1p08V_125C HANDOFF_LIB=$(HANDOFF_BAD)/$(DESIGN)_slow_1p08V_125C.lib \
	    HANDOFF_WORK=$(HANDOFF_BAD) $(call layout,flow/handoff.tcl,$(HANDOFF_BAD)/model_ports.log)
	if python3 scripts/handoff_timing.py --design $(DESIGN) --corners slow_1p08V_125C --flat $(HANDOFF_WORK) --model $(HANDOFF_BAD) \
	    --out $(HANDOFF_BAD)/lib.rows > $(HANDOFF_BAD)/lib_check.log; then echo "the damaged timing view passed"; exit 1; else test $$? -eq 1; fi
	grep -F 'FAULT match_valid: the view has no setup check' $(HANDOFF_BAD)/lib_check.log

# hold paths of clk at the fast corner taken apart into their components, on one database with
# one set of parasitics: a SPEF file, or none for the estimates from the global-route guides
# (scripts/hold_paths.tcl); the inputs are overridable, to run it on another database later
.PHONY: hold-paths hold-compare hold-paths-bad
HOLD_DIR ?= $(BUILD_DIR)/hold_paths
# the sign-off's parasitics of release 1.0, which the ECO also times against
HOLD_SIGNOFF_DIR ?= $(BUILD_DIR)/eco1/start_parasitics
HOLD_SIGNOFF_SPEF ?= $(HOLD_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
HOLD_DB ?= $(BUILD_DIR)/finish/7_final.odb
HOLD_SPEF ?= $(HOLD_SIGNOFF_SPEF)
HOLD_OUT ?= $(HOLD_DIR)/hold_paths.tsv
HOLD_CORNER ?= fast
HOLD_PATHS ?= 60
HOLD_MODES ?= func shift
HOLD_ENDPOINTS ?=
HOLD_BELOW ?= 0.08
hold_paths = HOLD_DB=$(1) HOLD_SPEF=$(2) HOLD_OUT=$(3) HOLD_ENDPOINTS=$(4) HOLD_CORNER=$(HOLD_CORNER) HOLD_PATHS=$(HOLD_PATHS) \
    HOLD_MODES="$(HOLD_MODES)" $(call layout,scripts/hold_paths.tcl,$(basename $(3)).log)

hold-paths: scripts/hold_paths.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $(HOLD_OUT))
	$(call hold_paths,$(HOLD_DB),$(HOLD_SPEF),$(HOLD_OUT),$(HOLD_ENDPOINTS))

# the same endpoints in three states: the sign-off's parasitics of the final layout pick the
# endpoints (the worst and every one under HOLD_BELOW ns, with their edge), and the global-route
# database with its estimates and the final layout with the flow's own extraction follow them;
# the flow's extraction once more with its capacitance scaled by 0.88, as the sign-off's fast
# corner scales it, splits the step from the flow's extraction to the sign-off's
hold-compare: scripts/hold_paths.tcl scripts/hold_compare.py $(FLOW_COMMON)
	@mkdir -p $(HOLD_DIR)
	$(call hold_paths,$(BUILD_DIR)/finish/7_final.odb,$(HOLD_SIGNOFF_SPEF),$(HOLD_DIR)/signoff.tsv,)
	awk -F'\t' '!/^#/ && $$1 == "func" && $$3 == "worst" && $$6 + 0 < $(HOLD_BELOW) {print $$4, $$13}' \
	    $(HOLD_DIR)/signoff.tsv > $(HOLD_DIR)/endpoints.txt
	$(call hold_paths,$(BUILD_DIR)/route/6_1_global_route.odb,none,$(HOLD_DIR)/global.tsv,$(HOLD_DIR)/endpoints.txt)
	$(call hold_paths,$(BUILD_DIR)/finish/7_final.odb,$(BUILD_DIR)/route/6_route.spef,$(HOLD_DIR)/route.tsv,$(HOLD_DIR)/endpoints.txt)
	python3 scripts/hold_compare.py --state global=$(HOLD_DIR)/global.tsv --state route=$(HOLD_DIR)/route.tsv \
	    --state signoff=$(HOLD_DIR)/signoff.tsv --worst 5 --below $(HOLD_BELOW) --out $(HOLD_DIR)/compare.txt
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(BUILD_DIR)/route/6_route.spef > $(HOLD_DIR)/route_c088.spef
	grep -q '^\*C_UNIT 0.88 PF' $(HOLD_DIR)/route_c088.spef
	$(call hold_paths,$(BUILD_DIR)/finish/7_final.odb,$(HOLD_DIR)/route_c088.spef,$(HOLD_DIR)/route_c088.tsv,$(HOLD_DIR)/endpoints.txt)
	python3 scripts/hold_compare.py --state route=$(HOLD_DIR)/route.tsv --state route_c088=$(HOLD_DIR)/route_c088.tsv \
	    --state signoff=$(HOLD_DIR)/signoff.tsv --worst 5 --below $(HOLD_BELOW) --out $(HOLD_DIR)/compare_c088.txt > /dev/null

# the script must refuse parasitics that do not cover the design: a file cut inside a net, one
# cut after the first 20,000 of its nets, and one whose nets all bear other names
HOLD_BAD := $(HOLD_DIR)/bad
hold-paths-bad: scripts/hold_paths.tcl $(FLOW_COMMON)
	@mkdir -p $(HOLD_BAD)
	rm -f $(HOLD_BAD)/*.tsv
	head -c 30000000 $(HOLD_SIGNOFF_SPEF) > $(HOLD_BAD)/cut_short.spef
	awk '/^\*END/ {ended++} {print} ended >= 20000 {exit}' $(HOLD_SIGNOFF_SPEF) > $(HOLD_BAD)/half_nets.spef
	awk '/^\*NAME_MAP/ {names = 1; print; next} names && /^\*[0-9]+ / {print $$1, "other_" $$2; next} \
	    /^\*(PORTS|D_NET)/ {names = 0} {print}' $(HOLD_SIGNOFF_SPEF) > $(HOLD_BAD)/other_names.spef
	for case in cut_short half_nets other_names; do \
	    if $(call hold_paths,$(HOLD_DB),$(HOLD_BAD)/$$case.spef,$(HOLD_BAD)/$$case.tsv,) > /dev/null; then \
	        echo "hold-paths-bad: $$case.spef was taken"; exit 1; fi; \
	    test ! -e $(HOLD_BAD)/$$case.tsv; \
	done
	grep -F 'hold_paths: read_spef refused $(HOLD_BAD)/cut_short.spef' $(HOLD_BAD)/cut_short.log
	grep -E 'hold_paths: .*half_nets.spef leaves [0-9]+ drivers with loads without parasitics' $(HOLD_BAD)/half_nets.log
	grep -E 'hold_paths: .*other_names.spef leaves [0-9]+ drivers with loads without parasitics' $(HOLD_BAD)/other_names.log
	@echo "hold-paths-bad: the three damaged SPEF files were refused"

# ECO 1 on release 1.0
# the frozen sources stay as they are: the patches of eco/ are applied to a copy, whose
# resynthesized netlist is patched into release 1.0's routed database stage by stage
.PHONY: eco eco-source eco-start-bad eco-cones-bad eco-layout eco-checks eco-signoff eco-function-signoff
ECO := $(BUILD_DIR)/eco1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(ECO)/source
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v
ECO_START_RECORD := eco/release_1.0.sha256
ECO_SETTINGS := flow/eco_settings.tcl flow/eco_procs.tcl $(FLOW_COMMON)
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# patched copy of the RTL and bench, with its design description
$(eval $(call stamp,$(ECO)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) scripts/eco_source.py,eco))
$(ECO_SOURCE)/design.json: $(ECO)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SOURCE)
$(ECO_RTL_FILES) $(ECO_SOURCE)/tb/tmu_tb.sv: $(ECO_SOURCE)/design.json ;
eco-source: $(ECO_SOURCE)/design.json

# synthesis of the copy with the release's script and settings
$(eval $(call stamp,$(ECO)/synth/inputs.sha256,$(ECO_RTL_FILES) tools/synth.tcl $(FLOW_COMMON),$(SYNTHESIS_VERSION)$(if $(SYNTH_AS_RELEASED), as released)))
$(ECO_NETLIST): $(ECO)/synth/inputs.sha256
	$(call synthesize,$(ECO)/synth,rtl,$(ECO_RTL_FILES))

# the start must be release 1.0's layout, or the ECO stops here; a grade's ECO of its last
# violations starts from its own routed layout, which has no record
ECO_START_CHECK ?= $(ECO_START_RECORD)
$(ECO)/start.txt: $(FINAL_DEF) $(FINAL_GDS) $(ECO_START_CHECK) scripts/layout_hash.py
	@mkdir -p $(@D)
	python3 scripts/layout_hash.py --def $(FINAL_DEF) $(if $(ECO_START_CHECK),--record $(ECO_START_CHECK)) > $@.new \
	    || { cat $@.new; echo "eco: the start is not the routed layout of release 1.0"; rm $@.new; exit 1; }
	mv $@.new $@

# the check must refuse a start with one register moved
eco-start-bad: $(FINAL_DEF) $(ECO_START_RECORD) scripts/layout_hash.py tests/cases/move_match_register.py
	@mkdir -p $(ECO)/start_bad
	python3 tests/cases/move_match_register.py $(FINAL_DEF) $(ECO)/start_bad/$(DESIGN).def
	if python3 scripts/layout_hash.py --def $(ECO)/start_bad/$(DESIGN).def --record $(ECO_START_RECORD) \
	    > $(ECO)/start_bad/check.txt; then echo "the moved start passed"; exit 1; else test $$? -eq 1; fi
	cat $(ECO)/start_bad/check.txt
	grep -q '^FAIL def_sha256: ' $(ECO)/start_bad/check.txt

# the sign-off's parasitics of the start, which the hold repair times against
ECO_START_SPEF := $(ECO)/start_parasitics/parasitics/fast_1p32V_m40C.spef
ECO_START_CONFIG ?= signoff/$(DESIGN).toml
ECO_START_CONFIG_ARGS ?=
$(ECO_START_SPEF): $(ECO)/start.txt
	signoff run $(ECO_START_CONFIG) $(ECO_START_CONFIG_ARGS) --only parasitics --out $(ECO)/start_parasitics -j $(TOOL_THREADS)

# registers whose next state differs between the release's netlist and the new one, with the
# new netlist's cones of them
$(ECO)/cones.tsv: $(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --before $(NETLIST) --after $(ECO_NETLIST) --liberty $(word 1,$(SLOW_LIBERTY)) \
	    --macro-lef $(SRAM_LEF) --out $@ | tee $(ECO)/cones.txt

# the script must refuse two netlists with no register changed
eco-cones-bad: $(NETLIST) scripts/eco_cones.py
	@mkdir -p $(ECO)/cones_bad
	if python3 scripts/eco_cones.py --before $(NETLIST) --after $(NETLIST) --liberty $(word 1,$(SLOW_LIBERTY)) \
	    --macro-lef $(SRAM_LEF) --out $(ECO)/cones_bad/cones.tsv 2> $(ECO)/cones_bad/check.txt; then \
	    echo "the same netlist twice passed"; exit 1; else test $$? -eq 1; fi
	grep -q "no register's next state differs" $(ECO)/cones_bad/check.txt

# layout stages on the routed database: cones in and old gates swept, hold repair, routing
# of the changed nets, fill
$(eval $(call stamp,$(ECO)/patch/inputs.sha256,$(ECO)/start.txt $(BUILD_DIR)/finish/7_final.odb $(ECO)/cones.tsv flow/eco_patch.tcl $(ECO_SETTINGS),$(LAYOUT_VERSION)))
$(ECO)/patch/1_patch.odb: $(ECO)/patch/inputs.sha256
	$(call layout,flow/eco_patch.tcl,$(ECO)/patch/eco_patch.log)
# the hold repair starts from the patched database, or for a grade from its routed one
ECO_HOLD_START ?= $(ECO)/patch/1_patch.odb
$(eval $(call stamp,$(ECO)/hold/inputs.sha256,$(ECO_HOLD_START) $(ECO_START_SPEF) flow/eco_hold.tcl $(ECO_SETTINGS),$(LAYOUT_VERSION)))
$(ECO)/hold/2_hold.odb: $(ECO)/hold/inputs.sha256
	$(call layout,flow/eco_hold.tcl,$(ECO)/hold/eco_hold.log)
$(eval $(call stamp,$(ECO)/route/inputs.sha256,$(ECO)/hold/2_hold.odb flow/eco_route.tcl flow/timing_report.tcl $(ECO_SETTINGS),$(LAYOUT_VERSION)))
$(ECO)/route/3_route.odb: $(ECO)/route/inputs.sha256
	$(call layout,flow/eco_route.tcl,$(ECO)/route/eco_route.log)
$(eval $(call stamp,$(ECO)/finish/inputs.sha256,$(ECO)/route/3_route.odb flow/eco_finish.tcl $(STAGE_REPORTS) $(ECO_SETTINGS),$(LAYOUT_VERSION)))
$(ECO)/finish/7_final.odb: $(ECO)/finish/inputs.sha256
	$(call layout,flow/eco_finish.tcl,$(ECO)/finish/eco_finish.log)
$(ECO)/finish/$(DESIGN).def $(ECO)/finish/$(DESIGN).v: $(ECO)/finish/7_final.odb
	@touch -c $@
$(ECO)/finish/$(DESIGN).gds: $(ECO)/finish/$(DESIGN).def $(STREAM_TECH) $(KIT_GDS)
	$(call stream_gds,$<,$@,$(ECO)/finish/stream.log)
eco: $(ECO)/finish/$(DESIGN).gds

# the ECO's layout in a folder laid out as a build folder, so that the own checks and the
# hand-off run on it unchanged; the release's stages are copied and the finish replaced
ECO_LAYOUT := $(ECO)/layout
ECO_STAGES := synth floorplan scan grid place stitch cts route finish
$(ECO_LAYOUT)/finish/$(DESIGN).gds: $(ECO)/finish/$(DESIGN).gds
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)
	cp -a $(addprefix $(BUILD_DIR)/,$(ECO_STAGES)) $(ECO_LAYOUT)/
	cp $(ECO)/finish/7_final.odb $(ECO)/finish/$(DESIGN).def $(ECO)/finish/$(DESIGN).v $(ECO)/finish/$(DESIGN).gds \
	    $(ECO)/finish/timing.txt $(ECO)/finish/finish.txt $(ECO_LAYOUT)/finish/
eco-layout: $(ECO_LAYOUT)/finish/$(DESIGN).gds

# the own checks on the ECO's layout, with its patched bench and RTL
ECO_CHECKS := clock-tree scan-shift scan-shift-bad xcheck xcheck-bad power power-bad handoff-views handoff-bad
eco-checks: eco-layout eco-start-bad eco-cones-bad
	$(MAKE) BUILD_DIR=$(ECO_LAYOUT) SCAN_NETLIST=$(ECO_LAYOUT)/finish/$(DESIGN).v ROUTED_SPEF=$(ECO)/route/3_route.spef \
	    XCHECK_RTL="$(ECO_RTL_FILES)" POWER_BENCH=$(ECO_SOURCE)/tb/tmu_tb.sv $(ECO_CHECKS)

# the views of release 1.1, in $(ECO_LAYOUT)/handoff
.PHONY: handoff-1.1
handoff-1.1: eco-layout
	$(MAKE) BUILD_DIR=$(ECO_LAYOUT) handoff-views

# the ECO's sign-off, with its own checks beside it
eco-signoff: eco-layout
	status=0; $(MAKE) eco-checks || status=1; \
	    signoff run signoff/$(DESIGN)_eco1.toml --record --out $(BUILD_DIR)/signoff/$(DESIGN)_eco1 -j $(TOOL_THREADS) \
	    || status=1; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(BUILD_DIR)/signoff/$(DESIGN)_eco1/ir IRMAP=$(ECO)/irmap \
	    IR_CONFIG=signoff/$(DESIGN)_eco1.toml || status=1; exit $$status

# ECO 2's configuration with its lock and design, and its fill rules refusing a platform file
# without a layer, as CI runs them; the bench is ECO 1's, which CI runs above
.PHONY: eco2-config
eco2-config: eco-source eco2-rules-bad
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design --out $(BUILD_DIR)/signoff/eco2_config -j $(TOOL_THREADS)

# lock, design and bench of the patched copy, as CI runs them
eco-function-signoff: eco-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/eco1_function -j $(TOOL_THREADS)

# ECO 2 on release 1.1: the block's own fill
# wider fillers and metal fill go into release 1.1's routed database, Activ and GatPoly fill into
# the streamed GDS, since the database has no Activ layer
.PHONY: eco2 eco2-start-bad eco2-rules-bad eco2-front-fill-bad eco2-layout eco2-checks eco2-signoff release-1.1-hashes release release-1.2 handoff
ECO2 := $(BUILD_DIR)/eco2
ECO2_SETTINGS := flow/eco2_settings.tcl flow/eco_procs.tcl $(FLOW_COMMON)
# the start, its record and the sign-off configuration that extracts it; a grade fills its own
# routed layout, which has no record
ECO2_START_DIR ?= $(ECO)/finish
ECO2_START_RECORD ?= eco/release_1.1.sha256
ECO2_START_CONFIG ?= signoff/$(DESIGN)_eco1.toml
ECO2_START_CONFIG_ARGS ?=
ECO2_START_DEF := $(ECO2_START_DIR)/$(DESIGN).def
ECO2_START_GDS := $(ECO2_START_DIR)/$(DESIGN).gds
KIT_RULE_VALUES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
KIT_RULE_OVERRIDE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
PLATFORM_FILL_RULES := $(PLATFORM_DIR)/fill.json
# LAYER=UM for a layer whose fill shapes stand closer than the platform's 1.2 um
FILL_SPACE_TO_FILL ?=
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# the layout that make builds for release 1.1 must be the released one, DEF and GDS
release-1.1-hashes: $(ECO2_START_DEF) $(ECO2_START_GDS) scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS) --record $(ECO2_START_RECORD)

# the start must be release 1.1's layout, or ECO 2 stops here
$(ECO2)/start.txt: $(ECO2_START_DEF) $(ECO2_START_GDS) $(ECO2_START_RECORD) scripts/layout_hash.py
	@mkdir -p $(@D)
	python3 scripts/layout_hash.py --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS) $(if $(ECO2_START_RECORD),--record $(ECO2_START_RECORD)) > $@.new \
	    || { cat $@.new; echo "eco2: the start is not the routed layout of release 1.1"; rm $@.new; exit 1; }
	mv $@.new $@

# the check must refuse a start with one register moved
eco2-start-bad: $(ECO2_START_DEF) $(ECO2_START_GDS) $(ECO2_START_RECORD) scripts/layout_hash.py tests/cases/move_match_register.py
	@mkdir -p $(ECO2)/start_bad
	python3 tests/cases/move_match_register.py $(ECO2_START_DEF) $(ECO2)/start_bad/$(DESIGN).def
	if python3 scripts/layout_hash.py --def $(ECO2)/start_bad/$(DESIGN).def --gds $(ECO2_START_GDS) --record $(ECO2_START_RECORD) \
	    > $(ECO2)/start_bad/check.txt; then echo "the moved start passed"; exit 1; else test $$? -eq 1; fi
	cat $(ECO2)/start_bad/check.txt
	grep -q '^FAIL def_sha256: ' $(ECO2)/start_bad/check.txt

# the sign-off's parasitics of the start, which the fill stage times against
ECO2_START_SPEF := $(ECO2)/start_parasitics/parasitics/fast_1p32V_m40C.spef
$(ECO2_START_SPEF): $(ECO2)/start.txt
	signoff run $(ECO2_START_CONFIG) $(ECO2_START_CONFIG_ARGS) --only parasitics --out $(ECO2)/start_parasitics -j $(TOOL_THREADS)

# metal fill rules, from the platform's fill rules and the kit's rule values as installed, made
# again when a layer's space between fill shapes changes
$(eval $(call stamp,$(ECO2)/fill/inputs.sha256,scripts/fill_rules.py $(PLATFORM_FILL_RULES) $(KIT_RULE_VALUES) $(KIT_RULE_OVERRIDE),$(FILL_LAYERS) space to fill $(FILL_SPACE_TO_FILL)))
$(ECO2)/fill/fill_rules.json: $(ECO2)/fill/inputs.sha256
	@mkdir -p $(@D)
	python3 scripts/fill_rules.py --platform-rules $(PLATFORM_FILL_RULES) --kit-rules $(KIT_RULE_VALUES) \
	    --kit-override $(KIT_RULE_OVERRIDE) --layers $(FILL_LAYERS) $(addprefix --space-to-fill ,$(FILL_SPACE_TO_FILL)) \
	    --out $@ --spaces $(@D)/fill_spaces.txt | tee $(@D)/fill_rules.txt
$(ECO2)/fill/fill_spaces.txt: $(ECO2)/fill/fill_rules.json ;

# the rules must refuse a platform file without one of the layers
eco2-rules-bad: scripts/fill_rules.py $(PLATFORM_FILL_RULES)
	@mkdir -p $(ECO2)/fill/bad
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["Metal3"]; json.dump(rules, open(sys.argv[2], "w"))' \
	    $(PLATFORM_FILL_RULES) $(ECO2)/fill/bad/no_metal3.json
	if python3 scripts/fill_rules.py --platform-rules $(ECO2)/fill/bad/no_metal3.json --kit-rules $(KIT_RULE_VALUES) \
	    --kit-override $(KIT_RULE_OVERRIDE) --layers $(FILL_LAYERS) --out $(ECO2)/fill/bad/rules.json --spaces $(ECO2)/fill/bad/spaces.txt \
	    2> $(ECO2)/fill/bad/check.txt; then echo "the rules without Metal3 passed"; exit 1; fi
	grep -F 'fill_rules: FAIL layer Metal3 has no entry' $(ECO2)/fill/bad/check.txt

# wider fillers and metal fill on the routed database, with its checks and timing
# CRITICAL_FILL_SLACK, in ns, keeps fill off the nets of the setup paths under it (flow/eco2_settings.tcl)
CRITICAL_FILL_SLACK ?=
export CRITICAL_FILL_SLACK
$(eval $(call stamp,$(ECO2)/finish/inputs.sha256,$(ECO2)/start.txt $(ECO2_START_DIR)/7_final.odb $(ECO2)/fill/fill_rules.json $(ECO2)/fill/fill_spaces.txt $(ECO2_START_SPEF) flow/eco2_fill.tcl $(STAGE_REPORTS) $(ECO2_SETTINGS),$(LAYOUT_VERSION)$(if $(CRITICAL_FILL_SLACK), critical nets $(CRITICAL_FILL_SLACK))))
$(ECO2)/finish/7_final.odb: $(ECO2)/finish/inputs.sha256
	$(call layout,flow/eco2_fill.tcl,$(ECO2)/finish/eco2_fill.log)
$(ECO2)/finish/$(DESIGN).def $(ECO2)/finish/$(DESIGN).v: $(ECO2)/finish/7_final.odb
	@touch -c $@

# the stream with the database's metal fill, then Activ and GatPoly fill in its top cell
$(ECO2)/finish/metal_fill.gds: $(ECO2)/finish/$(DESIGN).def $(STREAM_TECH) $(KIT_GDS)
	$(call stream_gds,$<,$@,$(ECO2)/finish/stream.log)
$(ECO2)/finish/$(DESIGN).gds: $(ECO2)/finish/metal_fill.gds scripts/front_fill.py $(KIT_RULE_VALUES) $(KIT_RULE_OVERRIDE)
	$(PYTHON_EXE) scripts/front_fill.py --gds $< --top $(DESIGN) --threads $(DENSITY_THREADS) --out $@ | tee $(ECO2)/finish/front_fill.txt
eco2: $(ECO2)/finish/$(DESIGN).gds

# the front-end fill must refuse a layout without its outline, and rule values without AFil_space
eco2-front-fill-bad: $(ECO2)/finish/metal_fill.gds scripts/front_fill.py tests/cases/damage_gds.py tests/cases/damage_rules.py
	@mkdir -p $(ECO2)/front_fill_bad
	$(PYTHON_EXE) tests/cases/damage_gds.py --drop-layer 189/4 $< $(ECO2)/front_fill_bad/no_outline.gds
	if $(PYTHON_EXE) scripts/front_fill.py --gds $(ECO2)/front_fill_bad/no_outline.gds --top $(DESIGN) --threads $(DENSITY_THREADS) \
	    --out $(ECO2)/front_fill_bad/filled.gds > $(ECO2)/front_fill_bad/no_outline.txt 2>&1; then \
	    echo "the layout without an outline was filled"; exit 1; fi
	grep -F 'front_fill: FAIL $(DESIGN) has no prBoundary' $(ECO2)/front_fill_bad/no_outline.txt
	$(PYTHON_EXE) tests/cases/damage_rules.py --drop AFil_space $(KIT_RULE_VALUES) $(ECO2)/front_fill_bad/rules_default.json
	$(PYTHON_EXE) tests/cases/damage_rules.py --drop AFil_space $(KIT_RULE_OVERRIDE) $(ECO2)/front_fill_bad/rules_mod.json
	if $(PYTHON_EXE) scripts/front_fill.py --gds $< --top $(DESIGN) --threads $(DENSITY_THREADS) --out $(ECO2)/front_fill_bad/filled.gds \
	    --rules $(ECO2)/front_fill_bad/rules_default.json --rules-override $(ECO2)/front_fill_bad/rules_mod.json \
	    > $(ECO2)/front_fill_bad/no_space.txt 2>&1; then echo "the rules without AFil_space were taken"; exit 1; fi
	grep -F 'front_fill: FAIL rule value AFil_space missing' $(ECO2)/front_fill_bad/no_space.txt
	test ! -e $(ECO2)/front_fill_bad/filled.gds
	rm -f $(ECO2)/front_fill_bad/*.gds

# the ECO's layout in a folder laid out as a build folder, for the own checks and the hand-off
ECO2_LAYOUT := $(ECO2)/layout
$(ECO2_LAYOUT)/finish/$(DESIGN).gds: $(ECO2)/finish/$(DESIGN).gds
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)
	cp -a $(addprefix $(BUILD_DIR)/,$(ECO_STAGES)) $(ECO2_LAYOUT)/
	cp $(ECO2)/finish/7_final.odb $(ECO2)/finish/$(DESIGN).def $(ECO2)/finish/$(DESIGN).v $(ECO2)/finish/$(DESIGN).gds \
	    $(ECO2)/finish/timing.txt $(ECO2)/finish/finish.txt $(ECO2_LAYOUT)/finish/
eco2-layout: $(ECO2_LAYOUT)/finish/$(DESIGN).gds

# the own checks on the filled layout, with release 1.1's patched bench and RTL; the wires are
# release 1.1's, so the clock tree is timed with its routed parasitics
ECO2_CHECKS := $(ECO_CHECKS) density density-bad chip-layers chip-layers-bad
eco2-checks: eco2-layout eco2-start-bad eco2-rules-bad eco2-front-fill-bad window-content-bad
	$(MAKE) BUILD_DIR=$(ECO2_LAYOUT) SCAN_NETLIST=$(ECO2_LAYOUT)/finish/$(DESIGN).v ROUTED_SPEF=$(ECO)/route/3_route.spef \
	    XCHECK_RTL="$(ECO_RTL_FILES)" POWER_BENCH=$(ECO_SOURCE)/tb/tmu_tb.sv $(ECO2_CHECKS)

# the views of the latest release, ECO 2, in $(ECO2_LAYOUT)/handoff
handoff: eco2-layout
	$(MAKE) BUILD_DIR=$(ECO2_LAYOUT) handoff-views

# the ECO's sign-off, with its own checks beside it
eco2-signoff: eco2-layout
	status=0; $(MAKE) eco2-checks || status=1; \
	    signoff run signoff/$(DESIGN)_eco2.toml --record --out $(BUILD_DIR)/signoff/$(DESIGN)_eco2 -j $(TOOL_THREADS) \
	    || status=1; $(MAKE) fill-bound fill-bound-bad || status=1; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(BUILD_DIR)/signoff/$(DESIGN)_eco2/ir IRMAP=$(ECO2)/irmap \
	    IR_CONFIG=signoff/$(DESIGN)_eco2.toml || status=1; exit $$status

# the release bars allow nothing open, and the kit's density deck judges TopMetal2, which is the
# chip's layer, on the block (signoff/pending), so release 1.2 runs without them
RELEASE_BARS ?=
# release 1.2: ECO 2 from a clean checkout, its own checks, and the frozen files and ECO 1
# rebuilding releases 1.0 and 1.1 to their recorded hashes
release-1.2: eco2-layout release-1.0-hashes release-1.1-hashes
	status=0; $(MAKE) eco2-checks || status=1; \
	    signoff run signoff/$(DESIGN)_eco2.toml $(RELEASE_BARS) --out $(BUILD_DIR)/signoff/release_eco2 -j $(TOOL_THREADS) \
	    || status=1; $(MAKE) fill-bound fill-bound-bad FILL_BOUND_SIGNOFF=$(BUILD_DIR)/signoff/release_eco2 || status=1; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(BUILD_DIR)/signoff/release_eco2/ir IRMAP=$(ECO2)/irmap \
	    IR_CONFIG=signoff/$(DESIGN)_eco2.toml || status=1; exit $$status

# timing with the fill held at ground, the pessimistic case of floating fill, which the
# sign-off's extraction does not see: every fill shape becomes a VSS box, and the block is
# extracted and timed in every mode as the sign-off does (scripts/fill_bound.tcl); release 1.1's
# layout is timed the same way, and each sign-off endpoint slack is moved by what the fill took
# from that endpoint here, against the ECO's targets
.PHONY: fill-bound fill-bound-bad
FILL_BOUND_DIR ?= $(ECO2)/fill_bound
FILL_BOUND_BASE ?= $(ECO2_START_DEF)
FILL_BOUND_DEF ?= $(ECO2)/finish/$(DESIGN).def
FILL_BOUND_SIGNOFF ?= $(BUILD_DIR)/signoff/$(DESIGN)_eco2
FILL_BOUND_SETUP_MIN ?= 0.47
FILL_BOUND_SETUP_MODES ?= func mbist
fill_bound = FILL_DEF=$(1) FILL_OUT=$(2) FILL_REFERENCE=$(3) FILL_SDC_DIR=$(SDC_DIR) $(call layout,scripts/fill_bound.tcl,$(2).log)

fill-bound: scripts/fill_bound.tcl scripts/fill_bound.py $(FLOW_COMMON)
	@mkdir -p $(FILL_BOUND_DIR)
	$(call fill_bound,$(FILL_BOUND_BASE),$(FILL_BOUND_DIR)/base,)
	$(call fill_bound,$(FILL_BOUND_DEF),$(FILL_BOUND_DIR)/filled,$(FILL_BOUND_DIR)/base/slacks.tsv)
	python3 scripts/fill_bound.py nets $(FILL_BOUND_DIR)/base/extracted.spef $(FILL_BOUND_DIR)/filled/extracted.spef \
	    --out $(FILL_BOUND_DIR)/nets.txt
	python3 scripts/fill_bound.py table --state signoff=$(FILL_BOUND_SIGNOFF) --state base=$(FILL_BOUND_DIR)/base/slacks.tsv \
	    --state filled=$(FILL_BOUND_DIR)/filled/slacks.tsv --out $(FILL_BOUND_DIR)/table.md
	python3 scripts/fill_bound.py endpoints $(FILL_BOUND_DIR)/filled/deltas.tsv $(FILL_BOUND_DIR)/base/extracted.spef \
	    $(FILL_BOUND_DIR)/filled/extracted.spef --out $(FILL_BOUND_DIR)/endpoints.md
	python3 scripts/fill_bound.py bound --signoff $(FILL_BOUND_SIGNOFF) --base $(FILL_BOUND_DIR)/base/slacks.tsv \
	    --filled $(FILL_BOUND_DIR)/filled/slacks.tsv --setup-min $(FILL_BOUND_SETUP_MIN) --setup-modes $(FILL_BOUND_SETUP_MODES) \
	    --hold-min 0.05 --out $(FILL_BOUND_DIR)/bound.md

# the script must stop on a layout that does not exist and on a mode without constraints, and
# the bound must fail where a target is not kept
FILL_BOUND_BAD := $(FILL_BOUND_DIR)/bad
fill-bound-bad: scripts/fill_bound.tcl scripts/fill_bound.py $(FLOW_COMMON)
	@mkdir -p $(FILL_BOUND_BAD)
	if $(call fill_bound,$(FILL_BOUND_BAD)/no_such.def,$(FILL_BOUND_BAD)/missing,) > /dev/null; then \
	    echo "fill-bound-bad: a missing layout was taken"; exit 1; fi
	grep -F 'fill_bound: FAIL layout $(FILL_BOUND_BAD)/no_such.def cannot be read' $(FILL_BOUND_BAD)/missing.log
	if FILL_MODES="func scan" $(call fill_bound,$(FILL_BOUND_BASE),$(FILL_BOUND_BAD)/mode,) > /dev/null; then \
	    echo "fill-bound-bad: a mode without constraints was taken"; exit 1; fi
	grep -F 'fill_bound: FAIL constraints file $(SDC_DIR)/scan.sdc cannot be read' $(FILL_BOUND_BAD)/mode.log
	test ! -e $(FILL_BOUND_BAD)/missing/slacks.tsv -a ! -e $(FILL_BOUND_BAD)/mode/slacks.tsv
	if python3 scripts/fill_bound.py bound --signoff $(FILL_BOUND_SIGNOFF) --base $(FILL_BOUND_DIR)/base/slacks.tsv \
	    --filled $(FILL_BOUND_DIR)/filled/slacks.tsv --setup-min 1.0 --setup-modes func mbist --hold-min 0.05 \
	    > $(FILL_BOUND_BAD)/bound.txt; then echo "fill-bound-bad: a setup target of 1.0 ns was kept"; exit 1; fi
	grep -q '^fill_bound: FAIL bounded setup func slow' $(FILL_BOUND_BAD)/bound.txt
	@echo "fill-bound-bad: the missing layout, the mode without constraints and the missed target were refused"

# what fills each density window of release 1.1's layout, term by term for Activ and metal, and a
# picture of its lowest window, which ECO 2 was made for
.PHONY: window-content window-content-bad
WINDOW_CONTENT := $(ECO2)/window_content
WINDOW_ARGS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(CELL_LEFS)) \
    --cell-gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --threads $(DENSITY_THREADS)
window-content: $(ECO2_START_DEF) $(ECO2_START_GDS) scripts/window_content.py scripts/window_picture.py
	@mkdir -p $(WINDOW_CONTENT)
	$(PYTHON_EXE) scripts/window_content.py --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS) $(WINDOW_ARGS) --out $(WINDOW_CONTENT) \
	    2>&1 | tee $(WINDOW_CONTENT)/run.log
	klayout -zz -r scripts/window_picture.py -rd gds=$(ECO2_START_GDS) -rd window=800,0,1600,800 -rd out=$(WINDOW_CONTENT)/window.png

# the script must refuse a cell library without one of the plain fillers
window-content-bad: $(ECO2_START_DEF) $(ECO2_START_GDS) scripts/window_content.py
	@mkdir -p $(WINDOW_CONTENT)/bad
	$(PYTHON_EXE) tests/cases/damage_gds.py --delete-cell sg13g2_fill_8 $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(WINDOW_CONTENT)/bad/no_fill_8.gds
	if $(PYTHON_EXE) scripts/window_content.py --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS) $(WINDOW_ARGS) \
	    --cell-gds $(WINDOW_CONTENT)/bad/no_fill_8.gds --out $(WINDOW_CONTENT)/bad > $(WINDOW_CONTENT)/bad/check.txt 2>&1; then \
	    echo "the library without sg13g2_fill_8 passed"; exit 1; fi
	grep -F 'window_content: FAIL master sg13g2_fill_8 has no layout' $(WINDOW_CONTENT)/bad/check.txt
	rm -f $(WINDOW_CONTENT)/bad/no_fill_8.gds

# the 160 MHz grade
# release 1.2's sources with the grade's own patches (eco/grade_160/), built from synthesis to
# the routed layout by the stages of release 1.0 in a build folder of its own, with the grade's
# constraints and settings
.PHONY: grade-source grade-synth grade-place grade-route grade-finish
GRADE_NAME := 160
GRADE_DIR := $(BUILD_DIR)/grade_$(GRADE_NAME)
GRADE_SDC_DIR := constraints/grade_$(GRADE_NAME)
GRADE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3}' $(GRADE_SDC_DIR)/period.sdc)
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/grade_$(GRADE_NAME)/*.patch))
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
# the bench's window of full traffic, cycles 280 to 2520, at the grade's period
GRADE_POWER_WINDOW_PS := $(shell awk -v period=$(GRADE_PERIOD_NS) 'BEGIN {print 280 * period * 1000, 2520 * period * 1000}')
# release 2.0 was synthesized without the port budgets, because they lie outside the grade's
# folder and its synthesis could not read them. These targets rebuild that release and keep its
# netlist. GRADE_AS_RELEASED= synthesizes the grade with the budgets, as its next release will be.
GRADE_AS_RELEASED ?= release 2.0's netlist is rebuilt as released, without the port budgets that its synthesis could not read
GRADE_VARS = GRADE=$(GRADE_NAME) RTL_FILES="$(GRADE_RTL_FILES)" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
    POWER_WINDOW_PS="$(GRADE_POWER_WINDOW_PS)" PINS_FROM=$(ECO2)/finish/$(DESIGN).def \
    BENCH_CASES="$(wildcard tests/cases/grade_$(GRADE_NAME)/*.hex)" SYNTH_AS_RELEASED="$(GRADE_AS_RELEASED)"
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) $(GRADE_VARS)

# patched copy of the RTL and bench, with its design description at the grade's period
$(eval $(call stamp,$(GRADE_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(GRADE_PATCHES) $(GRADE_SDC_DIR)/period.sdc scripts/eco_source.py,grade))
$(GRADE_SOURCE)/design.json: $(GRADE_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(GRADE_PATCHES)) --clock clk=$(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc --data 'tests/cases/grade_$(GRADE_NAME)/*.hex' --out $(GRADE_SOURCE)
grade-source: $(GRADE_SOURCE)/design.json

# the grade keeps release 1.2's pins, so that release's layout comes first
grade-synth grade-place grade-route grade-finish: grade-%: grade-source $(ECO2)/finish/$(DESIGN).def
	$(GRADE_MAKE) $*

# lock, design and bench of the grade's patched copy, as CI runs them
.PHONY: grade-function-signoff
grade-function-signoff: grade-source
	signoff run signoff/$(DESIGN)_$(GRADE_NAME).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/grade_function -j $(TOOL_THREADS)

# fill
# ECO 2's fill stage on the grade's routed database, whose sign-off parasitics come from the
# grade's configuration with the routed layout in place of the filled one
.PHONY: grade-fill grade-checks grade-macro-places-bad grade-signoff grade-fill-bound release-1.2-hashes release-2.0 handoff-2.0
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE_NAME).toml
GRADE_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(GRADE_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(GRADE_DIR)/finish/7_final.odb
GRADE_FILL_VARS = $(GRADE_ECO_VARS) ECO2_START_DIR=$(GRADE_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(GRADE_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish"
GRADE_LAYOUT := $(GRADE_DIR)/eco2/layout
grade-fill: grade-source
	$(GRADE_MAKE) $(GRADE_FILL_VARS) eco2-layout

# own checks on the filled layout of the grade: floorplan with release 1.2's macro places, the
# checks of release 1.2, and the fill's own failing cases
GRADE_CHECKS := check-floorplan $(ECO2_CHECKS)
grade-checks: grade-fill $(ECO2)/finish/$(DESIGN).def
	$(GRADE_MAKE) $(GRADE_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(GRADE_LAYOUT) $(GRADE_VARS) SCAN_NETLIST=$(GRADE_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(GRADE_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(GRADE_RTL_FILES)" POWER_BENCH=$(GRADE_SOURCE)/tb/tmu_tb.sv \
	    MACROS_FROM=$(ECO2)/finish/$(DESIGN).def $(GRADE_CHECKS)
	$(MAKE) grade-macro-places-bad

# the macro check must fail on a copy of the grade's layout with one SRAM flipped
grade-macro-places-bad: scripts/check_floorplan.py
	@mkdir -p $(GRADE_DIR)/macro_places_bad
	sed -E '0,/^( *- g_domain\\\[0\\\]\.u_domain\.u_sram_low\.u_macro RM_IHPSG13_\S+ .*\) )N ;/s//\1FN ;/' \
	    $(GRADE_LAYOUT)/stitch/4_stitch.def > $(GRADE_DIR)/macro_places_bad/flipped.def
	if python3 scripts/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS)) --placed $(GRADE_DIR)/macro_places_bad/flipped.def \
	    --macros-from $(ECO2)/finish/$(DESIGN).def --only macro_places > $(GRADE_DIR)/macro_places_bad/check.txt; then \
	    echo "the flipped macro passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^FAIL macro_places: g_domain\[0\]\.u_domain\.u_sram_low\.u_macro at .* FN, reference .* N$$' $(GRADE_DIR)/macro_places_bad/check.txt

# timing with the fill held at ground, against the grade's sign-off: setup at least 0 in every mode
GRADE_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_$(GRADE_NAME)
grade-fill-bound: grade-fill
	$(GRADE_MAKE) FILL_BOUND_BASE=$(GRADE_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(GRADE_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(GRADE_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0 FILL_BOUND_SETUP_MODES="func shift mbist" fill-bound fill-bound-bad

# the grade's sign-off, with its own checks beside it
grade-signoff: grade-fill
	status=0; $(MAKE) grade-checks || status=1; \
	    signoff run $(GRADE_CONFIG) --record --out $(GRADE_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) grade-fill-bound || status=1; $(MAKE) ir-maps ir-maps-bad IR_DIR=$(GRADE_SIGNOFF_DIR)/ir IRMAP=$(GRADE_DIR)/irmap \
	    IR_CONFIG=$(GRADE_CONFIG) || status=1; exit $$status

# the layout that make builds for release 1.2 must be the released one, DEF and GDS
release-1.2-hashes: $(ECO2)/finish/$(DESIGN).def $(ECO2)/finish/$(DESIGN).gds scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(ECO2)/finish/$(DESIGN).def --gds $(ECO2)/finish/$(DESIGN).gds --record eco/release_1.2.sha256

# the layout that make builds for release 2.0 must be the released one, DEF and GDS
.PHONY: release-2.0-hashes
release-2.0-hashes: grade-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(GRADE_DIR)/eco2/finish/$(DESIGN).def --gds $(GRADE_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_2.0.sha256

# release 2.0: the 160 MHz grade from a clean checkout, its own checks and sign-off, with the
# frozen files, ECO 1 and ECO 2 rebuilding releases 1.0 to 1.2 to their recorded hashes; the
# release bars stay off for the same reason as release 1.2's
release-2.0: release-1.0-hashes release-1.1-hashes release-1.2-hashes grade-fill
	status=0; $(MAKE) grade-signoff GRADE_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_$(GRADE_NAME) || status=1; \
	    $(MAKE) handoff-2.0 grade-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(GRADE_DIR)/eco2/finish/$(DESIGN).def --gds $(GRADE_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(GRADE_DIR)/release_2.0.sha256 || status=1; exit $$status

# the delivered releases, one after the other, each whatever the other's result
.PHONY: release-1.2
release:
	status=0; $(MAKE) release-1.6 || status=1; $(MAKE) release-2.3 || status=1; exit $$status

# picture of the grade's routed block
.PHONY: grade-picture
grade-picture: grade-fill
	$(MAKE) BUILD_DIR=$(GRADE_LAYOUT) $(GRADE_VARS) routed-picture

# the views of release 2.0, in $(GRADE_LAYOUT)/handoff, whose abstract must keep release 1.2's
# outline, pins, pin order, taps and obstructions, so that the chip's floorplan takes either grade
GRADE_LEF := $(GRADE_LAYOUT)/handoff/$(DESIGN).lef
RELEASE_1_2_LEF := $(ECO2_LAYOUT)/handoff/$(DESIGN).lef
handoff-2.0: grade-fill handoff
	$(MAKE) BUILD_DIR=$(GRADE_LAYOUT) $(GRADE_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(GRADE_LEF) --reference $(RELEASE_1_2_LEF) --macro $(DESIGN) | tee $(GRADE_LAYOUT)/handoff/lef_compare.txt
	@mkdir -p $(GRADE_LAYOUT)/handoff/bad
	python3 tests/cases/damage_view.py lef --pin 'vec_data[17]' $(GRADE_LEF) $(GRADE_LAYOUT)/handoff/bad/no_pin.lef
	if python3 scripts/lef_compare.py --lef $(GRADE_LAYOUT)/handoff/bad/no_pin.lef --reference $(RELEASE_1_2_LEF) --macro $(DESIGN) \
	    > $(GRADE_LAYOUT)/handoff/bad/lef_compare.txt; then echo "the abstract without vec_data[17] passed"; exit 1; fi
	grep -F "lef_compare: FAIL pin order differs; missing ['vec_data[17]']" $(GRADE_LAYOUT)/handoff/bad/lef_compare.txt

# capacitance and leakage of the kit's decap cells, simulated from the kit's CDL and models and
# held to the committed table
.PHONY: decap-capacitance decap-capacitance-bad decap-report decap-report-bad
DECAP := $(BUILD_DIR)/decap
decap-capacitance: scripts/decap_capacitance.py runs/decap_capacitance.tsv
	@mkdir -p $(DECAP)
	python3 scripts/decap_capacitance.py --out $(DECAP)/decap_capacitance.tsv --work $(DECAP)/spice
	diff <(tail -n +2 runs/decap_capacitance.tsv) <(tail -n +2 $(DECAP)/decap_capacitance.tsv)

decap-capacitance-bad: scripts/decap_capacitance.py
	@mkdir -p $(DECAP)/bad
	if python3 scripts/decap_capacitance.py --cells sg13g2_decap_4 sg13g2_decap_6 --out $(DECAP)/bad/decap_capacitance.tsv \
	    --work $(DECAP)/bad/spice > $(DECAP)/bad/decap_capacitance.txt; then echo "a cell missing from the CDL passed"; exit 1; \
	else test $$? -eq 1; fi
	cat $(DECAP)/bad/decap_capacitance.txt
	grep -q '^decap_capacitance: FAIL sg13g2_decap_6 is not in the CDL' $(DECAP)/bad/decap_capacitance.txt

# explicit decap against the virus's switched capacitance, region by region, on the routed block
# with the sign-off's per-instance power of the virus run
DECAP_DEF ?= $(FINAL_DEF)
DECAP_POWER ?= $(BUILD_DIR)/signoff/$(DESIGN)/power/instances.tsv

decap-report: $(DECAP_DEF) $(DECAP_POWER) runs/decap_capacitance.tsv scripts/decap_report.py
	@mkdir -p $(DECAP)
	python3 scripts/decap_report.py report --def $(DECAP_DEF) --power $(DECAP_POWER) --capacitance runs/decap_capacitance.tsv \
	    --period-ns $(BENCH_PERIOD_NS) --out $(DECAP)/decap_report.rst | tee $(DECAP)/decap_report.txt

# a power file with every second row left out, a table without sg13g2_decap_8, and a layout without decap
decap_report_bad = if python3 scripts/decap_report.py report $(2) --out $(DECAP)/bad/$(1).rst > $(DECAP)/bad/$(1).txt; then \
    echo "decap-report-bad: $(1) passed"; exit 1; else test $$? -eq 1; fi; tail -n 1 $(DECAP)/bad/$(1).txt
decap-report-bad: $(DECAP_DEF) $(DECAP_POWER) runs/decap_capacitance.tsv scripts/decap_report.py tests/cases/decap_cases.py
	@mkdir -p $(DECAP)/bad
	python3 tests/cases/decap_cases.py cut-power $(DECAP_POWER) $(DECAP)/bad/instances.tsv
	cp $(dir $(DECAP_POWER))power.tcl $(DECAP)/bad/power.tcl
	$(call decap_report_bad,half_power,--def $(DECAP_DEF) --power $(DECAP)/bad/instances.tsv)
	grep -q '^decap_report: FAIL .* does not cover' $(DECAP)/bad/half_power.txt
	python3 tests/cases/decap_cases.py drop-cell runs/decap_capacitance.tsv sg13g2_decap_8 $(DECAP)/bad/capacitance.tsv
	$(call decap_report_bad,unmeasured,--def $(DECAP_DEF) --power $(DECAP_POWER) --capacitance $(DECAP)/bad/capacitance.tsv)
	grep -q '^decap_report: FAIL sg13g2_decap_8 is placed in .* but has no measured capacitance' $(DECAP)/bad/unmeasured.txt
	python3 tests/cases/decap_cases.py strip-decap $(DECAP_DEF) $(DECAP_POWER) $(DECAP)/bad/no_decap.def $(DECAP)/bad/no_decap.tsv
	$(call decap_report_bad,no_decap,--def $(DECAP)/bad/no_decap.def --power $(DECAP)/bad/no_decap.tsv)
	grep -q '^decap_report: FAIL .* holds no decap cell' $(DECAP)/bad/no_decap.txt

# spare cells on the routed block, or on the layout that SPARE_DEF names
.PHONY: spare-check spare-check-bad
SPARE_DEF ?= $(FINAL_DEF)
SPARE_CHECK := $(BUILD_DIR)/spare_check
# the edit file of a metal revision, which names the spares that it put to use
SPARE_USED ?=
# --clocked-flops where the spare flops are sinks of the tree
SPARE_CHECK_ARGS ?=
spare-check: scripts/spare_cells.py
	@mkdir -p $(SPARE_CHECK)
	python3 scripts/spare_cells.py --def $(SPARE_DEF) $(addprefix --lef ,$(CELL_LEFS)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    $(SPARE_CHECK_ARGS) --out $(SPARE_CHECK)/spare_cells.rst

# the check must fail on a copy of the layout without the spare cluster nearest the die centre
spare-check-bad: scripts/spare_cells.py tests/cases/remove_spare_cluster.py
	@mkdir -p $(SPARE_CHECK)/bad
	python3 tests/cases/remove_spare_cluster.py $(SPARE_DEF) $(SPARE_CHECK)/bad/without_cluster.def \
	    $(if $(SPARE_BAD_CLUSTER),--cluster $(SPARE_BAD_CLUSTER))
	if python3 scripts/spare_cells.py --def $(SPARE_CHECK)/bad/without_cluster.def $(addprefix --lef ,$(CELL_LEFS)) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) $(SPARE_CHECK_ARGS) --out $(SPARE_CHECK)/bad/spare_cells.txt > $(SPARE_CHECK)/bad/check.txt; then echo "the layout without a spare cluster passed"; exit 1; else test $$? -eq 1; fi
	cat $(SPARE_CHECK)/bad/check.txt
	grep -E '^spare_cells: FAIL [0-9]+ registers? over 150\.0 um from a spare flop, the worst: [^ ]+ [0-9.]+ um at \(' $(SPARE_CHECK)/bad/check.txt
	rm -f $(SPARE_CHECK)/bad/without_cluster.def

# with the spare flops on the tree, a copy of the layout with one flop's clock moved onto its
# cluster's tie net must fail
.PHONY: spare-clocked-bad
spare-clocked-bad: scripts/spare_cells.py
	@mkdir -p $(SPARE_CHECK)/bad
	sed -e 's/ ( spare_c052_flop CLK )//' -e 's/^\(    - spare_c052_tie0_net ( spare_c052_tie0 L_LO )\)/\1 ( spare_c052_flop CLK )/' \
	    $(SPARE_DEF) > $(SPARE_CHECK)/bad/tied_clock.def
	if python3 scripts/spare_cells.py --def $(SPARE_CHECK)/bad/tied_clock.def $(addprefix --lef ,$(CELL_LEFS)) --clocked-flops \
	    --out $(SPARE_CHECK)/bad/tied_clock.txt > $(SPARE_CHECK)/bad/tied_clock_check.txt; then \
	    echo "the layout with spare_c052_flop's clock tied passed"; exit 1; else test $$? -eq 1; fi
	grep -F 'spare_cells: FAIL 1 spare flop not clocked from clk through the tree alone: spare_c052_flop/CLK reaches spare_c052_tie0 (sg13g2_tielo)' \
	    $(SPARE_CHECK)/bad/tied_clock_check.txt
	rm -f $(SPARE_CHECK)/bad/tied_clock.def

# the leaf net of the clk tree that each spare flop would take, with the arrivals at the slow
# corner before and after, from release 1.3's routed database and its sign-off parasitics
.PHONY: spare-leaves spare-leaves-bad
SPARE_LEAVES_DB ?= $(BUILD_DIR)/release_1.3/eco2/finish/7_final.odb
SPARE_LEAVES_PARASITICS ?= $(BUILD_DIR)/signoff/release_r13/parasitics
SPARE_LEAVES := $(BUILD_DIR)/spare_leaves
# SPARE_LEAVES_CLOCKED=1 requires every spare flop to be a sink of the tree already
SPARE_LEAVES_CLOCKED ?= 0
spare_leaves = SPARE_LEAVES_DB=$(1) SPARE_LEAVES_PARASITICS=$(2) SPARE_LEAVES_OUT=$(3) SPARE_LEAVES_CLOCKED=$(SPARE_LEAVES_CLOCKED) \
    $(call layout,flow/spare_leaves.tcl,$(3)/spare_leaves.log)
spare-leaves: flow/spare_leaves.tcl $(FLOW_COMMON)
	@mkdir -p $(SPARE_LEAVES)
	$(call spare_leaves,$(SPARE_LEAVES_DB),$(SPARE_LEAVES_PARASITICS),$(SPARE_LEAVES))
	grep -E '^spare_leaves: [0-9]+ clusters, ' $(SPARE_LEAVES)/spare_leaves.log

# the script must fail on a copy of the database without one spare flop, and on a folder
# without the slow corner's parasitics
SPARE_LEAVES_BAD := $(SPARE_LEAVES)/bad
spare-leaves-bad: flow/spare_leaves.tcl tests/cases/remove_spare_flop.tcl
	@mkdir -p $(SPARE_LEAVES_BAD)/no_parasitics
	DAMAGE_DB=$(SPARE_LEAVES_DB) DAMAGE_OUT=$(SPARE_LEAVES_BAD)/without_flop.odb DAMAGE_CLUSTER=spare_c052 \
	    $(call layout,tests/cases/remove_spare_flop.tcl,$(SPARE_LEAVES_BAD)/remove_spare_flop.log)
	if $(call spare_leaves,$(SPARE_LEAVES_BAD)/without_flop.odb,$(SPARE_LEAVES_PARASITICS),$(SPARE_LEAVES_BAD)); then \
	    echo "the database without a spare flop passed"; exit 1; fi
	grep -F 'spare_leaves: cluster spare_c052 has no flip-flop spare_c052_flop' $(SPARE_LEAVES_BAD)/spare_leaves.log
	rm -f $(SPARE_LEAVES_BAD)/without_flop.odb
	if $(call spare_leaves,$(SPARE_LEAVES_DB),$(SPARE_LEAVES_BAD)/no_parasitics,$(SPARE_LEAVES_BAD)/no_parasitics); then \
	    echo "the run without parasitics passed"; exit 1; fi
	grep -F 'spare_leaves: parasitics file $(SPARE_LEAVES_BAD)/no_parasitics/slow_1p08V_125C.spef cannot be read' \
	    $(SPARE_LEAVES_BAD)/no_parasitics/spare_leaves.log

# with every spare flop required on the tree, a copy of the database with one flop's clock tied
# back must fail
.PHONY: spare-clock-bad
spare-clock-bad: flow/spare_leaves.tcl tests/cases/unclock_spare_flop.tcl
	@mkdir -p $(SPARE_LEAVES_BAD)/unclocked
	DAMAGE_DB=$(SPARE_LEAVES_DB) DAMAGE_OUT=$(SPARE_LEAVES_BAD)/unclocked.odb DAMAGE_CLUSTER=spare_c052 \
	    $(call layout,tests/cases/unclock_spare_flop.tcl,$(SPARE_LEAVES_BAD)/unclock_spare_flop.log)
	if SPARE_LEAVES_CLOCKED=1 $(call spare_leaves,$(SPARE_LEAVES_BAD)/unclocked.odb,$(SPARE_LEAVES_PARASITICS),$(SPARE_LEAVES_BAD)/unclocked); then \
	    echo "the database with spare_c052_flop unclocked passed"; exit 1; fi
	grep -F 'spare_leaves: spare_c052_flop is not clocked by the tree' $(SPARE_LEAVES_BAD)/unclocked/spare_leaves.log
	rm -f $(SPARE_LEAVES_BAD)/unclocked.odb

# the virus's power map per region, which places release 1.3's decap, from release 1.2's sign-off
.PHONY: virus-regions
virus-regions: scripts/decap_report.py
	python3 scripts/decap_report.py regions --def $(ECO2)/finish/$(DESIGN).def \
	    --power $(BUILD_DIR)/signoff/$(DESIGN)_eco2/power/instances.tsv --out flow/virus_regions.tsv

# release 1.3
# release 1.2's sources with the revision patch (eco/release_1.3/), built from synthesis to the
# routed layout by the stages of release 1.0 with release 1.2's pins, spare cells after global
# placement and decap before detailed routing, in a build folder of its own
.PHONY: r13-source r13-synth r13-place r13-route r13-finish r13-fill r13-checks r13-function-signoff r13-signoff \
    r13-fill-bound r13-picture r13-macro-places-bad release-1.3 release-1.3-hashes handoff-1.3
R13_DIR := $(BUILD_DIR)/release_1.3
R13_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/release_1.3/*.patch))
R13_SOURCE := $(R13_DIR)/source
R13_RTL_FILES := $(R13_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R13_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R13_CONFIG := signoff/$(DESIGN)_r13.toml
R13_VARS = LAYOUT_RELEASE=1.3 RTL_FILES="$(R13_RTL_FILES)" PINS_FROM=$(ECO2)/finish/$(DESIGN).def
R13_MAKE = $(MAKE) BUILD_DIR=$(R13_DIR) $(R13_VARS)

# patched copy of the RTL and bench, with its design description
$(eval $(call stamp,$(R13_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R13_PATCHES) tests/cases/reset_restart.hex scripts/eco_source.py,release_1.3))
$(R13_SOURCE)/design.json: $(R13_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R13_PATCHES)) --run reset_restart --out $(R13_SOURCE)
r13-source: $(R13_SOURCE)/design.json

# release 1.3 keeps release 1.2's pins, so that release's layout comes first
r13-synth r13-place r13-route r13-finish: r13-%: r13-source $(ECO2)/finish/$(DESIGN).def
	$(R13_MAKE) $*

# lock, design and bench of the patched copy, as CI runs them
r13-function-signoff: r13-source
	signoff run $(R13_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r13_function -j $(TOOL_THREADS)

# ECO 1's hold stage on the routed database, timed with the sign-off's parasitics of the routed
# layout, then ECO 2's fill
R13_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R13_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R13_DIR)/finish/7_final.odb
R13_FILL_VARS = $(R13_ECO_VARS) ECO2_START_DIR=$(R13_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R13_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish"
R13_LAYOUT := $(R13_DIR)/eco2/layout
r13-fill: r13-source $(ECO2)/finish/$(DESIGN).def
	$(R13_MAKE) $(R13_FILL_VARS) eco2-layout

# own checks on the filled layout of release 1.3: floorplan with release 1.2's macro places, the
# spares' spread, the checks of release 1.2, and the fill's own failing cases
R13_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad
r13-checks: r13-fill $(ECO2)/finish/$(DESIGN).def
	$(R13_MAKE) $(R13_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R13_LAYOUT) $(R13_VARS) SCAN_NETLIST=$(R13_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R13_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R13_RTL_FILES)" POWER_BENCH=$(R13_SOURCE)/tb/tmu_tb.sv \
	    MACROS_FROM=$(ECO2)/finish/$(DESIGN).def $(R13_CHECKS)
	$(MAKE) r13-macro-places-bad

# the macro check must fail on a copy of the layout with one SRAM flipped
r13-macro-places-bad: scripts/check_floorplan.py
	@mkdir -p $(R13_DIR)/macro_places_bad
	sed -E '0,/^( *- g_domain\\\[0\\\]\.u_domain\.u_sram_low\.u_macro RM_IHPSG13_\S+ .*\) )N ;/s//\1FN ;/' \
	    $(R13_LAYOUT)/stitch/4_stitch.def > $(R13_DIR)/macro_places_bad/flipped.def
	if python3 scripts/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS)) --placed $(R13_DIR)/macro_places_bad/flipped.def \
	    --macros-from $(ECO2)/finish/$(DESIGN).def --only macro_places > $(R13_DIR)/macro_places_bad/check.txt; then \
	    echo "the flipped macro passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^FAIL macro_places: g_domain\[0\]\.u_domain\.u_sram_low\.u_macro at .* FN, reference .* N$$' $(R13_DIR)/macro_places_bad/check.txt

# timing with the fill held at ground, against release 1.3's sign-off: setup at least +0.40 ns
# in func and mbist
R13_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r13
r13-fill-bound: r13-fill
	$(R13_MAKE) FILL_BOUND_BASE=$(R13_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R13_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R13_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.40 fill-bound fill-bound-bad

# the decap of each region against the virus's switched capacitance, from the sign-off's power,
# and the leakage that the spares and the decap add at each corner, which must refuse release
# 1.2's layout, without either
LEAKAGE_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,--liberty $(corner)=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
r13-decap-report: r13-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R13_LAYOUT) $(R13_VARS) DECAP_POWER=$(R13_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R13_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R13_LAYOUT)/decap/added_leakage.tsv
	if python3 scripts/added_leakage.py --def $(ECO2)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R13_LAYOUT)/decap/bad/added_leakage.tsv \
	    2> $(R13_LAYOUT)/decap/bad/added_leakage.txt; then echo "release 1.2's layout passed"; exit 1; fi
	grep -F 'added_leakage: FAIL $(ECO2)/finish/$(DESIGN).def lacks spare cells or decap' $(R13_LAYOUT)/decap/bad/added_leakage.txt

# release 1.3's sign-off, with its own checks beside it
r13-signoff: r13-fill
	status=0; $(MAKE) r13-checks || status=1; \
	    signoff run $(R13_CONFIG) --record --out $(R13_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r13-fill-bound r13-decap-report || status=1; \
	    $(MAKE) BUILD_DIR=$(R13_LAYOUT) $(R13_VARS) SIGNOFF_PARASITICS=$(R13_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R13_SIGNOFF_DIR)/ir IRMAP=$(R13_DIR)/irmap IR_CONFIG=$(R13_CONFIG) || status=1; \
	    exit $$status

# the layout that make builds for release 1.3 must be the released one, DEF and GDS
release-1.3-hashes: r13-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R13_DIR)/eco2/finish/$(DESIGN).def --gds $(R13_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_1.3.sha256

# picture of release 1.3's routed block, beside a map of its spare clusters and decap
r13-picture: r13-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R13_LAYOUT) $(R13_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R13_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R13_LAYOUT)/finish/layout.png --title "release 1.3" --out $(R13_LAYOUT)/finish/spares_decap.png

# the views of release 1.3, in $(R13_LAYOUT)/handoff, whose abstract must keep release 1.2's
# outline, pins, pin order, taps and obstructions
R13_LEF := $(R13_LAYOUT)/handoff/$(DESIGN).lef
handoff-1.3: r13-fill handoff
	$(MAKE) BUILD_DIR=$(R13_LAYOUT) $(R13_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R13_LEF) --reference $(RELEASE_1_2_LEF) --macro $(DESIGN) | tee $(R13_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R13_LAYOUT)/handoff/$(DESIGN).v
	grep -q '^ *- spare_c000_flop sg13g2_dfrbp_1 ' $(R13_LAYOUT)/finish/$(DESIGN).def

# release 1.3: from a clean checkout, releases 1.0 to 2.0 held to their recorded hashes, release
# 1.3 from synthesis to the filled GDS, its own checks, its sign-off, the fill's timing bound, the
# decap report and its views; the release bars stay off for the same reason as release 1.2's
release-1.3: release-1.0-hashes release-1.1-hashes release-1.2-hashes release-2.0-hashes r13-fill
	status=0; $(MAKE) r13-signoff R13_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r13 || status=1; \
	    $(MAKE) handoff-1.3 r13-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R13_DIR)/eco2/finish/$(DESIGN).def --gds $(R13_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R13_DIR)/release_1.3.sha256 || status=1; exit $$status

# the mutant of tmu_mbist that the sign-off's mutation check left surviving in releases 1.0 to 1.2
# (withdrawn cleared in every IDLE cycle), proved equal to the RTL at every output, and a real
# fault of the same register that the same proof must refute
.PHONY: mutant-proof mutant-proof-bad
MUTANT_PROOF := $(BUILD_DIR)/mutant_proof
MUTANT_PROOF_SECONDS ?= 900
mutant_proof = python3 scripts/mutant_proof.py --patch tests/cases/$(1).patch --out $(MUTANT_PROOF)/$(1) \
    --timeout $(MUTANT_PROOF_SECONDS)

mutant-proof: scripts/mutant_proof.py tests/cases/mbist_withdrawn_idle.patch $(FROZEN_RTL_FILES) design.json
	@mkdir -p $(MUTANT_PROOF)
	$(call mutant_proof,mbist_withdrawn_idle) 2>&1 | tee $(MUTANT_PROOF)/mbist_withdrawn_idle.log
	grep -F 'DONE (PASS, rc=0)' $(MUTANT_PROOF)/mbist_withdrawn_idle/proof/logfile.txt

# the accept no longer clears withdrawn, so a test after a withdrawn one is never reported
mutant-proof-bad: scripts/mutant_proof.py tests/cases/mbist_withdrawn_kept.patch $(FROZEN_RTL_FILES) design.json
	@mkdir -p $(MUTANT_PROOF)
	if $(call mutant_proof,mbist_withdrawn_kept) > $(MUTANT_PROOF)/mbist_withdrawn_kept.log 2>&1; then \
	    echo "mutant-proof-bad: the fault was proved equal"; exit 1; \
	else status=$$?; tail -n 1 $(MUTANT_PROOF)/mbist_withdrawn_kept.log; test $$status -eq 1; fi
	grep -F 'DONE (FAIL, rc=2)' $(MUTANT_PROOF)/mbist_withdrawn_kept/proof/logfile.txt
	grep -E '^mutant_proof: REFUTED .* failed (done|pass)_equal at step [0-9]+' $(MUTANT_PROOF)/mbist_withdrawn_kept.log

# the sign-off's own mutated netlist with a mutant selected, proved equal to the same netlist with
# none selected; the netlist is not kept in the repository, so the run's mutants folder is given
# and its mutants.csv must still describe the mutant under that number
.PHONY: mutant-104-proof mutant-104-proof-bad
MUTANTS_DIR ?= $(BUILD_DIR)/signoff/release_r22/mutants
MUTANT_NUMBER ?= 104
MUTANT_CHANGE ?= the value after 'if (request_sync && !tap_in_reset) begin' stuck at 0 in 'if (request_sync && !tap_in_reset) begin', in the logic of u_mbist.withdrawn
MUTANT_NETLIST_SECONDS ?= 1800
MUTANT_NETLIST_PROOF := $(BUILD_DIR)/mutant_netlist_proof
mutant_netlist_proof = python3 scripts/mutant_netlist_proof.py --mutants $(MUTANTS_DIR) --mutant $(MUTANT_NUMBER) \
    --change "$(MUTANT_CHANGE)" --timeout $(MUTANT_NETLIST_SECONDS) --out $(MUTANT_NETLIST_PROOF)/$(1)

mutant-104-proof: scripts/mutant_netlist_proof.py
	@mkdir -p $(MUTANT_NETLIST_PROOF)
	$(call mutant_netlist_proof,mutant_$(MUTANT_NUMBER)) 2>&1 | tee $(MUTANT_NETLIST_PROOF)/mutant_$(MUTANT_NUMBER).log
	grep -F 'DONE (PASS, rc=0)' $(MUTANT_NETLIST_PROOF)/mutant_$(MUTANT_NUMBER)/proof/logfile.txt

# under the same select bit withdrawn also stops taking a withdrawal outside IDLE, so a test whose
# request falls during the drain is still reported
mutant-104-proof-bad: scripts/mutant_netlist_proof.py tests/cases/drop_withdrawal.py
	@mkdir -p $(MUTANT_NETLIST_PROOF)
	python3 tests/cases/drop_withdrawal.py $(MUTANTS_DIR)/mutated.v $(MUTANT_NETLIST_PROOF)/dropped_withdrawal.v \
	    --mutant $(MUTANT_NUMBER)
	if $(call mutant_netlist_proof,dropped_withdrawal) --netlist $(MUTANT_NETLIST_PROOF)/dropped_withdrawal.v \
	    > $(MUTANT_NETLIST_PROOF)/dropped_withdrawal.log 2>&1; then \
	    echo "mutant-104-proof-bad: the fault was proved equal"; exit 1; \
	else status=$$?; tail -n 1 $(MUTANT_NETLIST_PROOF)/dropped_withdrawal.log; test $$status -eq 1; fi
	grep -F 'DONE (FAIL, rc=2)' $(MUTANT_NETLIST_PROOF)/dropped_withdrawal/proof/logfile.txt
	grep -E '^mutant_netlist_proof: REFUTED .* pin:\S+\.D(, \S+)* differs at step [0-9]+' \
	    $(MUTANT_NETLIST_PROOF)/dropped_withdrawal.log

# release 1.4
# release 1.3's sources with the patches of eco/release_1.4/, resynthesized with release 1.3's
# settings, and put into release 1.3's routed, filled layout by metal alone with its spare cells:
# the netlist patch is checked against the new netlist and mapped onto the nearest spares, the
# pins are moved in the database, the touched nets are routed on Metal1 to Metal3 in a scratch
# session that holds every other wire, and their wiring is spliced into the patched layout
.PHONY: r14-source r14-synth r14-function-signoff r14-patch r14-layout r14-checks r14-signoff r14-fill-bound r14-paths r14-paths-bad \
    r14-start-bad r14-spares-bad release-1.4 release-1.4-hashes handoff-1.4
R14_DIR := $(BUILD_DIR)/release_1.4
R14_PATCHES := $(R13_PATCHES) $(sort $(wildcard eco/release_1.4/*.patch))
R14_SOURCE := $(R14_DIR)/source
R14_RTL_FILES := $(R14_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R14_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R14_CONFIG := signoff/$(DESIGN)_r14.toml
R14_VARS = LAYOUT_RELEASE=1.3 RTL_FILES="$(R14_RTL_FILES)"
R14_MAKE = $(MAKE) BUILD_DIR=$(R14_DIR) $(R14_VARS)
R14_START := $(R13_DIR)/eco2/finish
R14_SETTINGS := flow/r14_settings.tcl flow/eco_procs.tcl flow/eco2_settings.tcl $(FLOW_COMMON)

# patched copy of the RTL and bench, with its design description; the bench reads a case from
# tests/cases/release_1.4 where release 1.4 changes or adds one, and from tests/cases otherwise
R14_CASE_FOLDERS := tests/cases tests/cases/release_1.4
R14_CASES := $(foreach folder,$(R14_CASE_FOLDERS),$(wildcard $(folder)/*.hex))
R14_RUNS := reset_restart empty_events
$(eval $(call stamp,$(R14_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R14_PATCHES) $(R14_CASES) scripts/eco_source.py,release_1.4))
$(R14_SOURCE)/design.json: $(R14_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R14_PATCHES)) $(addprefix --run ,$(R14_RUNS)) \
	    $(foreach folder,$(R14_CASE_FOLDERS),--data '$(folder)/*.hex') --out $(R14_SOURCE)
r14-source: $(R14_SOURCE)/design.json

# bench runs of the copy in the simulator, for every case that release 1.4 changes or adds, on the
# copy's RTL or, with R14_BENCH_RTL, on another
R14_BENCH_RTL ?= $(R14_RTL_FILES)
R14_BENCH ?= $(R14_DIR)/bench
R14_BENCH_RUNS ?= $(basename $(notdir $(wildcard tests/cases/release_1.4/*.hex)))
$(R14_BENCH)/files.f: $(R14_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R14_BENCH_RTL) $(R14_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R14_BENCH)/%.log: $(R14_BENCH)/files.f $(R14_CASES)
	$(call simulate,$<,$*,$@)
	tail -1 $@ | grep -qx 'BENCH PASS'
.PHONY: r14-bench r14-bench-bad
r14-bench: $(foreach run,$(R14_BENCH_RUNS),$(R14_BENCH)/$(run).log)
	@echo "r14-bench: $(words $(R14_BENCH_RUNS)) runs passed"

# the empty-event check must fail on release 1.3's RTL, which restarts on an event without a domain
r14-bench-bad: r13-source r14-source
	$(MAKE) R14_BENCH=$(R14_DIR)/bench_r13_rtl R14_BENCH_RTL="$(R13_RTL_FILES)" $(R14_DIR)/bench_r13_rtl/files.f
	if $(call simulate,$(R14_DIR)/bench_r13_rtl/files.f,empty_events,$(R14_DIR)/bench_r13_rtl/empty_events.log); then \
	    echo "r14-bench-bad: release 1.3's RTL passed the empty-event check"; exit 1; fi
	tail -1 $(R14_DIR)/bench_r13_rtl/empty_events.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH .*: match_restart 1 in cycle 4 of the event of cycle [0-9]+, which names no domain$$' \
	    $(R14_DIR)/bench_r13_rtl/empty_events.log | head -3

# and a case made to hold empty events must fail when none reaches the check
R14_EMPTY_BAD := $(R14_DIR)/empty_events_bad
.PHONY: r14-empty-events-bad
r14-empty-events-bad: $(R14_BENCH)/files.f tests/cases/drop_empty_events.py
	@mkdir -p $(R14_EMPTY_BAD)
	python3 tests/cases/drop_empty_events.py tests/cases/release_1.4/empty_events.hex $(R14_EMPTY_BAD)/empty_events.hex
	if $(call simulate,$<,empty_events +release_cases=$(R14_EMPTY_BAD),$(R14_EMPTY_BAD)/empty_events.log); then \
	    echo "r14-empty-events-bad: the case without empty events passed"; exit 1; fi
	tail -1 $(R14_EMPTY_BAD)/empty_events.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH .*: segment [0-9]+ holds events without a domain, but none was checked$$' $(R14_EMPTY_BAD)/empty_events.log

# synthesis of the copy with release 1.3's script and settings; the ECO takes the difference
# from this netlist, and the equivalence check compares the patched layout with it
R14_NETLIST := $(R14_DIR)/synth/$(DESIGN).v
r14-synth: r14-source
	$(R14_MAKE) synth

# lock, design and bench of the patched copy, as CI runs them
r14-function-signoff: r14-source
	signoff run $(R14_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r14_function -j $(TOOL_THREADS)

# the start must be release 1.3's layout as released, or the revision stops here
$(R14_DIR)/start.txt: $(R14_START)/$(DESIGN).def $(R14_START)/$(DESIGN).gds eco/release_1.3.sha256 scripts/layout_hash.py
	@mkdir -p $(@D)
	python3 scripts/layout_hash.py --def $(R14_START)/$(DESIGN).def --gds $(R14_START)/$(DESIGN).gds \
	    --record eco/release_1.3.sha256 > $@.new || { cat $@.new; echo "r14: the start is not release 1.3's layout"; rm $@.new; exit 1; }
	mv $@.new $@

# the check must refuse a start with one register moved
r14-start-bad: $(R14_START)/$(DESIGN).def $(R14_START)/$(DESIGN).gds scripts/layout_hash.py tests/cases/move_match_register.py
	@mkdir -p $(R14_DIR)/start_bad
	python3 tests/cases/move_match_register.py $(R14_START)/$(DESIGN).def $(R14_DIR)/start_bad/$(DESIGN).def
	if python3 scripts/layout_hash.py --def $(R14_DIR)/start_bad/$(DESIGN).def --gds $(R14_START)/$(DESIGN).gds \
	    --record eco/release_1.3.sha256 > $(R14_DIR)/start_bad/check.txt; then echo "the moved start passed"; exit 1; else test $$? -eq 1; fi
	grep -q '^FAIL def_sha256: ' $(R14_DIR)/start_bad/check.txt

# cone comparison of release 1.3's netlist and the new one, the netlist patch checked against
# the new netlist at every endpoint, and its gates mapped onto spares of release 1.3's layout
R14_SPARES_ARGS = --before $(R13_DIR)/synth/$(DESIGN).v --after $(R14_NETLIST) --liberty $(word 1,$(SLOW_LIBERTY)) \
    --macro-lef $(SRAM_LEF) --def $(R14_START)/$(DESIGN).def --layers Metal1 Via1 Metal2 Via2 Metal3
$(R14_DIR)/patch/edits.tsv: $(R14_DIR)/start.txt $(R14_NETLIST) eco/release_1.4/netlist_patch.tsv scripts/eco_spares.py scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py $(R14_SPARES_ARGS) --patch eco/release_1.4/netlist_patch.tsv --edits $@.new \
	    --report $(R14_DIR)/patch/patch.rst | tee $(R14_DIR)/patch/eco_spares.txt
	mv $@.new $@
$(R14_NETLIST): r14-synth ;

# the patch check must refuse a patch that leaves out one gate's input, and a mapping must refuse
# a net whose wires reach the held layers
r14-spares-bad: $(R14_NETLIST) scripts/eco_spares.py
	@mkdir -p $(R14_DIR)/spares_bad
	sed 's/\tB=q:u_realign.stage2_named\[7\]\$$_DFF_PP0_//' eco/release_1.4/netlist_patch.tsv > $(R14_DIR)/spares_bad/open_input.tsv
	if python3 scripts/eco_spares.py $(R14_SPARES_ARGS) --patch $(R14_DIR)/spares_bad/open_input.tsv \
	    --edits $(R14_DIR)/spares_bad/edits.tsv --report $(R14_DIR)/spares_bad/patch.rst 2> $(R14_DIR)/spares_bad/open_input.txt; then \
	    echo "the patch without stage2_named[7] passed"; exit 1; fi
	grep -E '^eco_spares: FAIL the patched netlist differs from the new one at [0-9]+ endpoints' $(R14_DIR)/spares_bad/open_input.txt
	sed 's/^rewire\tu_realign.stage3_valid\$$_DFF_PP0_\/D/rewire\tu_realign.stage3_valid$$_DFF_PP0_\/D/; s/A=q:u_realign.stage2_named\[0\]\$$_DFF_PP0_/A=old:u_realign._0747_\/A/' \
	    eco/release_1.4/netlist_patch.tsv > $(R14_DIR)/spares_bad/held_net.tsv
	if python3 scripts/eco_spares.py $(R14_SPARES_ARGS) --patch $(R14_DIR)/spares_bad/held_net.tsv \
	    --edits $(R14_DIR)/spares_bad/edits.tsv --report $(R14_DIR)/spares_bad/patch.rst 2> $(R14_DIR)/spares_bad/held_net.txt; then \
	    echo "the patch on stage3_valid passed"; exit 1; fi
	grep -E '^eco_spares: FAIL ' $(R14_DIR)/spares_bad/held_net.txt

# layout stages: pins moved, touched nets routed in the scratch session and spliced, fill cleared
# from the new wires, checks and timing
$(eval $(call stamp,$(R14_DIR)/patch/inputs.sha256,$(R14_DIR)/start.txt $(R14_START)/7_final.odb $(R14_DIR)/patch/edits.tsv flow/r14_patch.tcl $(R14_SETTINGS),$(LAYOUT_VERSION)))
$(R14_DIR)/patch/1_patch.odb: $(R14_DIR)/patch/inputs.sha256
	R14_START_DIR=$(R14_START) R14_DIR=$(R14_DIR) $(call layout,flow/r14_patch.tcl,$(R14_DIR)/patch/r14_patch.log)
$(R14_DIR)/patch/$(DESIGN).def $(R14_DIR)/patch/touched_nets.txt: $(R14_DIR)/patch/1_patch.odb
	@touch -c $@
$(eval $(call stamp,$(R14_DIR)/route/inputs.sha256,$(R14_DIR)/patch/$(DESIGN).def $(R14_DIR)/patch/touched_nets.txt flow/r14_route.tcl scripts/def_splice.py $(R14_SETTINGS),$(LAYOUT_VERSION)))
$(R14_DIR)/route/$(DESIGN).def: $(R14_DIR)/route/inputs.sha256
	R14_DIR=$(R14_DIR) $(call layout,flow/r14_route.tcl,$(R14_DIR)/route/r14_route.log)
	python3 scripts/def_splice.py --base $(R14_DIR)/patch/$(DESIGN).def --routed $(R14_DIR)/route/scratch.def \
	    --nets $(R14_DIR)/route/routed_nets.txt --out $@
$(eval $(call stamp,$(R14_DIR)/finish/inputs.sha256,$(R14_DIR)/route/$(DESIGN).def $(R13_DIR)/eco2/fill/fill_spaces.txt flow/r14_finish.tcl $(STAGE_REPORTS) $(R14_SETTINGS),$(LAYOUT_VERSION)))
$(R14_DIR)/finish/7_final.odb: $(R14_DIR)/finish/inputs.sha256
	R14_DIR=$(R14_DIR) R14_FILL_SPACES=$(R13_DIR)/eco2/fill/fill_spaces.txt $(call layout,flow/r14_finish.tcl,$(R14_DIR)/finish/r14_finish.log)
$(R14_DIR)/finish/$(DESIGN).def $(R14_DIR)/finish/$(DESIGN).v $(R14_DIR)/finish/$(DESIGN).spef: $(R14_DIR)/finish/7_final.odb
	@touch -c $@
$(R14_DIR)/finish/metal_fill.gds: $(R14_DIR)/finish/$(DESIGN).def $(STREAM_TECH) $(KIT_GDS)
	$(call stream_gds,$<,$@,$(R14_DIR)/finish/stream.log)
$(R14_DIR)/finish/$(DESIGN).gds: $(R14_DIR)/finish/metal_fill.gds scripts/front_fill.py $(KIT_RULE_VALUES) $(KIT_RULE_OVERRIDE)
	$(PYTHON_EXE) scripts/front_fill.py --gds $< --top $(DESIGN) --threads $(DENSITY_THREADS) --out $@ | tee $(R14_DIR)/finish/front_fill.txt
r14-patch: $(R14_DIR)/finish/$(DESIGN).gds

# the revision's layout in a folder laid out as a build folder, for the own checks and the
# hand-off; release 1.3's stages are copied and the finish replaced
R14_LAYOUT := $(R14_DIR)/layout
$(R14_LAYOUT)/finish/$(DESIGN).gds: $(R14_DIR)/finish/$(DESIGN).gds
	rm -rf $(R14_LAYOUT)
	mkdir -p $(R14_LAYOUT)
	cp -a $(addprefix $(R13_LAYOUT)/,$(ECO_STAGES)) $(R14_LAYOUT)/
	cp $(R14_DIR)/finish/7_final.odb $(R14_DIR)/finish/$(DESIGN).def $(R14_DIR)/finish/$(DESIGN).v $(R14_DIR)/finish/$(DESIGN).gds \
	    $(R14_DIR)/finish/timing.txt $(R14_DIR)/finish/finish.txt $(R14_LAYOUT)/finish/
r14-layout: $(R14_LAYOUT)/finish/$(DESIGN).gds

# every path through the patch's cells at both corners, with the sign-off's parasitics, and the
# routed length of each net that the revision wired
R14_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r14
R14_PATHS := $(R14_DIR)/paths
patch_paths = PATCH_DB=$(R14_DIR)/finish/7_final.odb PATCH_SPEF=$(R14_SIGNOFF_DIR)/parasitics/$(2).spef PATCH_CORNER=$(1) \
    PATCH_EDITS=$(R14_DIR)/patch/edits.tsv PATCH_OUT=$(R14_PATHS)/patch_$(1).txt $(call layout,scripts/patch_paths.tcl,$(R14_PATHS)/patch_$(1).log)
r14-paths: r14-layout scripts/patch_paths.tcl
	@mkdir -p $(R14_PATHS)
	$(call patch_paths,slow,slow_1p08V_125C)
	$(call patch_paths,fast,fast_1p32V_m40C)

# the path report must stop on parasitics that do not exist
r14-paths-bad: r14-layout scripts/patch_paths.tcl
	@mkdir -p $(R14_PATHS)/bad
	if PATCH_DB=$(R14_DIR)/finish/7_final.odb PATCH_SPEF=$(R14_PATHS)/bad/missing.spef PATCH_CORNER=slow \
	    PATCH_EDITS=$(R14_DIR)/patch/edits.tsv PATCH_OUT=$(R14_PATHS)/bad/patch_slow.txt \
	    $(call layout,scripts/patch_paths.tcl,$(R14_PATHS)/bad/patch_slow.log) > /dev/null; then echo "the missing parasitics passed"; exit 1; fi
	grep -F 'patch_paths: FAIL $(R14_PATHS)/bad/missing.spef cannot be read' $(R14_PATHS)/bad/patch_slow.log
	test ! -e $(R14_PATHS)/bad/patch_slow.txt

# own checks on the revised layout: floorplan with release 1.2's macro places, the spares left,
# the checks of release 1.3 with release 1.4's netlist, bench and RTL, the start and patch checks
# with their failing cases; the layout folder keeps release 1.3's stages, so its sub-make takes
# release 1.3's variables and the revision's files by name
R14_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad
r14-checks: r14-layout r14-start-bad r14-spares-bad r14-bench r14-bench-bad r14-empty-events-bad r14-mask-report
	$(MAKE) BUILD_DIR=$(R14_LAYOUT) $(R13_VARS) SCAN_NETLIST=$(R14_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R14_DIR)/finish/$(DESIGN).spef XCHECK_RTL="$(R14_RTL_FILES)" POWER_BENCH=$(R14_SOURCE)/tb/tmu_tb.sv \
	    MACROS_FROM=$(ECO2)/finish/$(DESIGN).def SPARE_USED=$(R14_DIR)/patch/edits.tsv $(R14_CHECKS)
	$(MAKE) r13-macro-places-bad

# timing with the fill held at ground, against release 1.4's sign-off: the start is the revised
# layout with its fill left out
R14_UNFILLED := $(R14_DIR)/fill_bound_base/$(DESIGN).def
$(R14_UNFILLED): $(R14_DIR)/finish/$(DESIGN).def
	@mkdir -p $(@D)
	awk '/^FILLS /{skip = 1} !skip {print} /^END FILLS/{skip = 0}' $< > $@
	grep -q '^END DESIGN' $@
r14-fill-bound: r14-layout $(R14_UNFILLED)
	$(R14_MAKE) FILL_BOUND_DIR=$(R14_DIR)/fill_bound FILL_BOUND_BASE=$(R14_UNFILLED) FILL_BOUND_DEF=$(R14_DIR)/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R14_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.40 fill-bound fill-bound-bad

# release 1.4's sign-off, with its own checks beside it
r14-signoff: r14-layout
	status=0; $(MAKE) r14-checks || status=1; \
	    signoff run $(R14_CONFIG) --record --out $(R14_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r14-fill-bound r14-paths r14-paths-bad || status=1; \
	    $(MAKE) BUILD_DIR=$(R14_LAYOUT) $(R13_VARS) SIGNOFF_PARASITICS=$(R14_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R14_LAYOUT) $(R13_VARS) SPARE_LEAVES_DB=$(R14_DIR)/finish/7_final.odb \
	    SPARE_LEAVES_PARASITICS=$(R14_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R14_SIGNOFF_DIR)/ir IRMAP=$(R14_DIR)/irmap IR_CONFIG=$(R14_CONFIG) || status=1; \
	    $(MAKE) r14-current-density R14_CURRENT_IR=$(R14_SIGNOFF_DIR)/ir || status=1; \
	    exit $$status

# the layout that make builds for release 1.4 must be the released one, DEF and GDS
release-1.4-hashes: r14-layout scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R14_DIR)/finish/$(DESIGN).def --gds $(R14_DIR)/finish/$(DESIGN).gds \
	    --record eco/release_1.4.sha256

# the views of release 1.4, in $(R14_LAYOUT)/handoff, whose abstract must equal release 1.3's in
# pins, pin order, taps and obstructions
R14_LEF := $(R14_LAYOUT)/handoff/$(DESIGN).lef
handoff-1.4: r14-layout handoff-1.3
	$(MAKE) BUILD_DIR=$(R14_LAYOUT) $(R13_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R14_LEF) --reference $(R13_LEF) --macro $(DESIGN) | tee $(R14_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_mux2_1 spare_c045_mux2 ' $(R14_LAYOUT)/handoff/$(DESIGN).v

# release 1.4: from a clean checkout, releases 1.0 to 1.3 and 2.0 held to their recorded hashes,
# the revision on release 1.3's layout, its own checks, its sign-off, the fill's timing bound, the
# paths through the patch, the mask report and its views; the release bars stay off for the same
# reason as release 1.2's
release-1.4: release-1.0-hashes release-1.1-hashes release-1.2-hashes release-2.0-hashes release-1.3-hashes r14-layout
	status=0; $(MAKE) r14-signoff R14_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r14 || status=1; \
	    $(MAKE) handoff-1.4 r14-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R14_DIR)/finish/$(DESIGN).def --gds $(R14_DIR)/finish/$(DESIGN).gds \
	    --write $(R14_DIR)/release_1.4.sha256 || status=1; exit $$status

# masks of a revision against release 1.3
# the revised layout is compared with release 1.3's GDS mask by mask; only MASK_ALLOWED may change
.PHONY: mask-report mask-report-bad changed-wires-picture
MASK_REPORT := $(BUILD_DIR)/mask_report
MASK_OLD_GDS ?= $(R13_DIR)/eco2/finish/$(DESIGN).gds
MASK_NEW_GDS ?= $(R14_DIR)/finish/$(DESIGN).gds
MASK_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3
MASK_THREADS := $(shell echo $$(( $(TOOL_THREADS) < 4 ? $(TOOL_THREADS) : 4 )))
MASK_ARGS = --top $(DESIGN) --threads $(MASK_THREADS) --allowed $(MASK_ALLOWED)

mask-report: scripts/mask_report.py
	@mkdir -p $(MASK_REPORT)
	status=0; $(PYTHON_EXE) scripts/mask_report.py $(MASK_OLD_GDS) $(MASK_NEW_GDS) $(MASK_ARGS) \
	    --out $(MASK_REPORT)/masks.rst > $(MASK_REPORT)/masks.log 2>&1 || status=$$?; \
	    cat $(MASK_REPORT)/masks.log; exit $$status

# a copy of release 1.3 with one Metal4 box and one Via3 box, both placed where release 1.3 has
# nothing on that layer, so the report must fail on exactly those two masks with the boxes' areas;
# a copy with a box on a layer that the kit does not define must fail too
MASK_BAD := $(MASK_REPORT)/bad
mask-report-bad: scripts/mask_report.py tests/cases/damage_gds.py
	@mkdir -p $(MASK_BAD)
	$(PYTHON_EXE) tests/cases/damage_gds.py --add-box $(DESIGN) 50/0 1248.7 846 1250.7 848 \
	    --add-box $(DESIGN) 49/0 1252 852 1252.19 852.19 $(MASK_OLD_GDS) $(MASK_BAD)/metal4_via3.gds
	if $(PYTHON_EXE) scripts/mask_report.py $(MASK_OLD_GDS) $(MASK_BAD)/metal4_via3.gds $(MASK_ARGS) \
	    --out $(MASK_BAD)/masks.rst > $(MASK_BAD)/masks.log 2>&1; then \
	    echo "mask-report-bad: the copy with Metal4 and Via3 boxes passed"; exit 1; else test $$? -eq 1; fi
	grep -x -F 'mask_report: FAIL masks changed outside $(MASK_ALLOWED): Metal4 (4.000 um2 in 1 regions), Via3 (0.036 um2 in 1 regions)' \
	    $(MASK_BAD)/masks.log
	rm -f $(MASK_BAD)/metal4_via3.gds
	$(PYTHON_EXE) tests/cases/damage_gds.py --add-box $(DESIGN) 255/0 100 100 110 110 $(MASK_OLD_GDS) $(MASK_BAD)/unknown_layer.gds
	if $(PYTHON_EXE) scripts/mask_report.py $(MASK_OLD_GDS) $(MASK_BAD)/unknown_layer.gds $(MASK_ARGS) \
	    --out $(MASK_BAD)/unknown_layer.rst > $(MASK_BAD)/unknown_layer.log 2>&1; then \
	    echo "mask-report-bad: the copy with a box on 255/0 passed"; exit 1; else test $$? -eq 1; fi
	grep -x -F 'mask_report: FAIL GDS $(MASK_BAD)/unknown_layer.gds holds layer 255/0, which is in no layer of the kit' \
	    $(MASK_BAD)/unknown_layer.log
	rm -f $(MASK_BAD)/unknown_layer.gds

# changed shapes of Metal1 to Metal3 and their vias over release 1.3, whole block and zoom
changed-wires-picture: scripts/changed_wires_picture.py scripts/mask_report.py
	@mkdir -p $(MASK_REPORT)
	python3 scripts/changed_wires_picture.py $(MASK_OLD_GDS) $(MASK_NEW_GDS) --top $(DESIGN) \
	    --threads $(MASK_THREADS) --title "changed wires of $(notdir $(MASK_NEW_GDS)) over release 1.3" \
	    --out $(MASK_REPORT)/changed_wires.png

# release 1.4's masks against release 1.3's, with the failing case, and its changed wires
.PHONY: r14-mask-report r14-picture
r14-mask-report: r14-layout
	$(MAKE) MASK_REPORT=$(R14_DIR)/mask_report mask-report mask-report-bad
r14-picture: r14-layout
	$(MAKE) MASK_REPORT=$(R14_DIR)/mask_report changed-wires-picture

# nets whose wiring or pins differ between release 1.3's filled layout and release 1.4's, set
# against the nets that the route stage took; a net changed outside that list fails
.PHONY: r14-rerouted r14-rerouted-bad
R14_REROUTED := $(R14_DIR)/rerouted
R14_REROUTED_OLD ?= $(R14_START)/$(DESIGN).def
R14_REROUTED_NEW ?= $(R14_DIR)/finish/$(DESIGN).def
R14_REROUTED_NETS ?= $(R14_DIR)/route/routed_nets.txt
r14-rerouted: scripts/def_wire_diff.py
	@mkdir -p $(R14_REROUTED)
	python3 scripts/def_wire_diff.py $(R14_REROUTED_OLD) $(R14_REROUTED_NEW) --routed $(R14_REROUTED_NETS) \
	    --out $(R14_REROUTED)/rerouted.txt

# the comparison must refuse a missing layout, a wire end that lost its coordinate, and a route
# list without one of the new nets
r14-rerouted-bad: scripts/def_wire_diff.py
	@mkdir -p $(R14_REROUTED)/bad
	if python3 scripts/def_wire_diff.py $(R14_REROUTED_OLD) $(R14_REROUTED)/bad/missing.def --routed $(R14_REROUTED_NETS) \
	    --out $(R14_REROUTED)/bad/missing.txt 2> $(R14_REROUTED)/bad/missing_check.txt; then \
	    echo "r14-rerouted-bad: a missing layout passed"; exit 1; fi
	grep '^def_wire_diff: FAIL .*/missing.def does not exist$$' $(R14_REROUTED)/bad/missing_check.txt
	awk '/^    - eco14_valid_named /{net = 1} net && !cut && sub(/\( \* -?[0-9]+ \)/, "( * )") {cut = 1} {print}' \
	    $(R14_REROUTED_NEW) > $(R14_REROUTED)/bad/cut_wire.def
	if python3 scripts/def_wire_diff.py $(R14_REROUTED_OLD) $(R14_REROUTED)/bad/cut_wire.def --routed $(R14_REROUTED_NETS) \
	    --out $(R14_REROUTED)/bad/cut_wire.txt 2> $(R14_REROUTED)/bad/cut_wire_check.txt; then \
	    echo "r14-rerouted-bad: a wire end without its coordinate passed"; exit 1; fi
	grep "^def_wire_diff: FAIL .*/cut_wire.def:[0-9]*: cannot read the net statement, unexpected ')'$$" $(R14_REROUTED)/bad/cut_wire_check.txt
	grep -vx 'eco14_valid_named' $(R14_REROUTED_NETS) > $(R14_REROUTED)/bad/routed_nets.txt
	if python3 scripts/def_wire_diff.py $(R14_REROUTED_OLD) $(R14_REROUTED_NEW) --routed $(R14_REROUTED)/bad/routed_nets.txt \
	    --out $(R14_REROUTED)/bad/short_list.txt > /dev/null 2> $(R14_REROUTED)/bad/short_list_check.txt; then \
	    echo "r14-rerouted-bad: a net changed outside the route list passed"; exit 1; fi
	grep "^def_wire_diff: FAIL nets changed outside the route stage's list: 1, first eco14_valid_named$$" \
	    $(R14_REROUTED)/bad/short_list_check.txt

# release 2.1
# the 160 MHz grade on release 1.4's function: release 1.4's sources with the patches of
# eco/release_2.1/, synthesized with the port budgets and built from synthesis to the filled
# layout by the stages of release 1.0 with the grade's constraints, release 2.0's pins and macro
# places, and release 1.3's spares, revision cells, decap and fill keep-outs
.PHONY: r21-source r21-bench r21-bench-bad r21-synth r21-place r21-route r21-finish r21-fill r21-checks r21-function-signoff r21-signoff \
    r21-fill-bound r21-picture r21-macro-places-bad r21-decap-report r21-match-margin r21-match-margin-bad \
    release-2.1 release-2.1-hashes handoff-2.1 virus-regions-160
R21_DIR := $(BUILD_DIR)/release_2.1
R21_PATCHES := $(R14_PATCHES) $(sort $(wildcard eco/release_2.1/*.patch))
R21_SOURCE := $(R21_DIR)/source
R21_RTL_FILES := $(R21_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R21_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R21_CONFIG := signoff/$(DESIGN)_r21.toml
R21_CASE_FOLDER := tests/cases/release_2.1
R21_CASES := $(wildcard $(R21_CASE_FOLDER)/*.hex)
R21_RUNS := reset_restart empty_events
R21_VARS = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.1 RELEASE_SETTINGS="flow/release_1.3.tcl flow/release_2.1.tcl" \
    DECAP_REGIONS=flow/virus_regions_160.tsv RTL_FILES="$(R21_RTL_FILES)" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
    POWER_WINDOW_PS="$(GRADE_POWER_WINDOW_PS)" PINS_FROM=$(ECO2)/finish/$(DESIGN).def BENCH_CASES="$(R21_CASES)" \
    CLOCK_SKEW_LIMIT=0.55 SYNTH_AS_RELEASED=
R21_MAKE = $(MAKE) BUILD_DIR=$(R21_DIR) $(R21_VARS)
R21_GRADE_DEF := $(GRADE_DIR)/eco2/finish/$(DESIGN).def

# patched copy of the RTL and bench at the grade's period, with its design description; every
# case comes from tests/cases/release_2.1, generated at 6.25 ns under release 1.4's function
$(eval $(call stamp,$(R21_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R21_PATCHES) $(R21_CASES) $(GRADE_SDC_DIR)/period.sdc scripts/eco_source.py,release_2.1))
$(R21_SOURCE)/design.json: $(R21_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R21_PATCHES)) --clock clk=$(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc --data 'tests/cases/release_2.1/*.hex' $(addprefix --run ,$(R21_RUNS)) --out $(R21_SOURCE)
r21-source: $(R21_SOURCE)/design.json

# bench runs of the copy in the simulator at the grade's period, every case of the release, on the
# copy's RTL or, with R21_BENCH_RTL, on another; a failing run leaves its log as NAME.log.new
R21_BENCH_RTL ?= $(R21_RTL_FILES)
R21_BENCH ?= $(R21_DIR)/bench
R21_BENCH_RUNS ?= $(basename $(notdir $(R21_CASES)))
$(R21_BENCH)/files.f: $(R21_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R21_BENCH_RTL) $(R21_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R21_DIR)/%: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
$(R21_BENCH)/%.log: $(R21_BENCH)/files.f $(R21_CASE_FOLDER)/%.hex
	$(call simulate,$<,$*,$@.new) || { grep -m 5 -E '^(MISMATCH|BENCH)' $@.new; exit 1; }
	tail -1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@
r21-bench: $(foreach run,$(R21_BENCH_RUNS),$(R21_BENCH)/$(run).log)
	@echo "r21-bench: $(words $(R21_BENCH_RUNS)) runs passed at $(GRADE_PERIOD_NS) ns"

# the bench must fail on release 1.4's RTL by its IDCODE (0x5C7A5001) alone, on release 2.0's RTL,
# whose events without a domain restart, on a case folder without the case, and in the step that
# withdraws a memory test, at the end of mbist and of crossing_trst, on the fault of mutant-proof-bad
R21_BAD := $(R21_DIR)/bench_bad
R21_KEPT_RTL_FILES := $(patsubst $(R21_SOURCE)/%,$(R21_BAD)/kept/%,$(R21_RTL_FILES))
r21-bench-bad: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
r21-bench-bad: r14-source grade-source $(R21_DIR)/bench/files.f tests/cases/mbist_withdrawn_kept.patch
	$(MAKE) R21_BENCH=$(R21_BAD)/r14_rtl R21_BENCH_RTL="$(R14_RTL_FILES)" $(R21_BAD)/r14_rtl/files.f
	if $(call simulate,$(R21_BAD)/r14_rtl/files.f,empty_events,$(R21_BAD)/r14_rtl/empty_events.log); then \
	    echo "r21-bench-bad: release 1.4's RTL passed"; exit 1; fi
	tail -1 $(R21_BAD)/r14_rtl/empty_events.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH ' $(R21_BAD)/r14_rtl/empty_events.log > $(R21_BAD)/r14_rtl/mismatches.txt
	grep -E '^MISMATCH .*: test access port: IDCODE .* read 0x5c7a5001$$' $(R21_BAD)/r14_rtl/mismatches.txt
	if grep -v -E ': test access port: IDCODE .* read 0x5c7a5001$$' $(R21_BAD)/r14_rtl/mismatches.txt; then \
	    echo "r21-bench-bad: release 1.4's RTL differs in more than IDCODE"; exit 1; fi
	$(MAKE) R21_BENCH=$(R21_BAD)/r20_rtl R21_BENCH_RTL="$(GRADE_RTL_FILES)" $(R21_BAD)/r20_rtl/files.f
	if $(call simulate,$(R21_BAD)/r20_rtl/files.f,empty_events,$(R21_BAD)/r20_rtl/empty_events.log); then \
	    echo "r21-bench-bad: release 2.0's RTL passed the empty-event check"; exit 1; fi
	tail -1 $(R21_BAD)/r20_rtl/empty_events.log | grep -qx 'BENCH FAIL'
	grep -m 3 -E '^MISMATCH .*: match_restart 1 in cycle 4 of the event of cycle [0-9]+, which names no domain$$' \
	    $(R21_BAD)/r20_rtl/empty_events.log
	grep -E '^MISMATCH .*: test access port: IDCODE .* read 0x3c7a5001$$' $(R21_BAD)/r20_rtl/empty_events.log
	@mkdir -p $(R21_BAD)/no_cases
	if $(call simulate,$(R21_DIR)/bench/files.f,empty_events +cases=$(R21_BAD)/no_cases,$(R21_BAD)/no_cases/empty_events.log); then \
	    echo "r21-bench-bad: the run without its case passed"; exit 1; fi
	tail -1 $(R21_BAD)/no_cases/empty_events.log | grep -qx 'BENCH FAIL'
	grep -x -F 'MISMATCH no case file for test empty_events in $(R21_BAD)/no_cases' $(R21_BAD)/no_cases/empty_events.log
	rm -rf $(R21_BAD)/kept && mkdir -p $(R21_BAD)/kept
	cp -r $(R21_SOURCE)/rtl $(R21_BAD)/kept/rtl
	patch -p1 --forward --batch -d $(R21_BAD)/kept -i $(CURDIR)/tests/cases/mbist_withdrawn_kept.patch
	$(MAKE) R21_BENCH=$(R21_BAD)/kept R21_BENCH_RTL="$(R21_KEPT_RTL_FILES)" $(R21_BAD)/kept/files.f
	if $(call simulate,$(R21_BAD)/kept/files.f,mbist,$(R21_BAD)/kept/mbist.log); then \
	    echo "r21-bench-bad: the RTL that keeps the withdrawn flag passed"; exit 1; fi
	tail -1 $(R21_BAD)/kept/mbist.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH .*: test access port: memory test after the withdrawn one not done in [0-9]+ cycles, status 0x20000$$' \
	    $(R21_BAD)/kept/mbist.log
	if $(call simulate,$(R21_BAD)/kept/files.f,crossing_trst,$(R21_BAD)/kept/crossing_trst.log); then \
	    echo "r21-bench-bad: the RTL that keeps the withdrawn flag passed crossing_trst"; exit 1; fi
	grep -E '^MISMATCH .*: test access port: memory test after the withdrawn one not done in [0-9]+ cycles, status 0x20000$$' \
	    $(R21_BAD)/kept/crossing_trst.log

# release 2.1 keeps release 2.0's pins, which are release 1.2's
r21-synth r21-place r21-route r21-finish: r21-%: r21-source $(ECO2)/finish/$(DESIGN).def
	$(R21_MAKE) $*

# lock, design and bench of the patched copy, as CI runs them
r21-function-signoff: r21-source
	signoff run $(R21_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r21_function -j $(TOOL_THREADS)

# the virus's power map per region of release 2.0, which places release 2.1's decap, from a
# sign-off run of release 2.0
GRADE_POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/$(DESIGN)_$(GRADE_NAME)
virus-regions-160: scripts/decap_report.py
	python3 scripts/decap_report.py regions --def $(R21_GRADE_DEF) --period-ns $(GRADE_PERIOD_NS) \
	    --power $(GRADE_POWER_SIGNOFF)/power/instances.tsv --out flow/virus_regions_160.tsv

# ECO 1's hold stage on the routed database, timed with the sign-off's parasitics of the routed
# layout, then ECO 2's fill
R21_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R21_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R21_DIR)/finish/7_final.odb
R21_FILL_VARS = $(R21_ECO_VARS) ECO2_START_DIR=$(R21_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R21_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish"
R21_LAYOUT := $(R21_DIR)/eco2/layout
r21-fill: r21-source $(ECO2)/finish/$(DESIGN).def
	$(R21_MAKE) $(R21_FILL_VARS) eco2-layout

# own checks on the filled layout of release 2.1: floorplan with release 2.0's macro places, the
# spares' spread, the checks of release 2.0, and the fill's own failing cases
R21_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad spare-clocked-bad
r21-checks: r21-fill grade-fill r21-bench r21-bench-bad
	$(R21_MAKE) $(R21_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) SCAN_NETLIST=$(R21_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R21_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R21_RTL_FILES)" POWER_BENCH=$(R21_SOURCE)/tb/tmu_tb.sv \
	    MACROS_FROM=$(R21_GRADE_DEF) SPARE_CHECK_ARGS=--clocked-flops $(R21_CHECKS)
	$(MAKE) r21-macro-places-bad r21-unit-cells r21-unit-cells-bad

# the macro check must fail on a copy of the layout with one SRAM flipped
r21-macro-places-bad: scripts/check_floorplan.py
	@mkdir -p $(R21_DIR)/macro_places_bad
	sed -E '0,/^( *- g_domain\\\[0\\\]\.u_domain\.u_sram_low\.u_macro RM_IHPSG13_\S+ .*\) )N ;/s//\1FN ;/' \
	    $(R21_LAYOUT)/stitch/4_stitch.def > $(R21_DIR)/macro_places_bad/flipped.def
	if python3 scripts/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS)) --placed $(R21_DIR)/macro_places_bad/flipped.def \
	    --macros-from $(R21_GRADE_DEF) --only macro_places > $(R21_DIR)/macro_places_bad/check.txt; then \
	    echo "the flipped macro passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^FAIL macro_places: g_domain\[0\]\.u_domain\.u_sram_low\.u_macro at .* FN, reference .* N$$' $(R21_DIR)/macro_places_bad/check.txt

# timing with the fill held at ground, against release 2.1's sign-off: setup at least +0.05 ns
# in every mode, hold at least +0.050 ns
R21_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r21
r21-fill-bound: r21-fill
	$(R21_MAKE) FILL_BOUND_BASE=$(R21_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R21_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R21_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.05 FILL_BOUND_SETUP_MODES="func shift mbist" fill-bound fill-bound-bad

# the decap of each region against the virus's switched capacitance, and the leakage that the
# spares and the decap add, which must refuse release 2.0's layout, without either
r21-decap-report: r21-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) DECAP_POWER=$(R21_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R21_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R21_LAYOUT)/decap/added_leakage.tsv
	if python3 scripts/added_leakage.py --def $(R21_GRADE_DEF) $(LEAKAGE_LIBERTY) --out $(R21_LAYOUT)/decap/bad/added_leakage.tsv \
	    2> $(R21_LAYOUT)/decap/bad/added_leakage.txt; then echo "release 2.0's layout passed"; exit 1; fi
	grep -F 'added_leakage: FAIL $(R21_GRADE_DEF) lacks spare cells or decap' $(R21_LAYOUT)/decap/bad/added_leakage.txt

# the match interface's worst slack at the slow corner with the sign-off's parasitics, at the
# grade's budget of 65% of the period and at the fixed 4.6 ns of the 140 MHz block
R21_MATCH := $(R21_DIR)/match_margin
match_margin = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.1 MATCH_DB=$(R21_DIR)/eco2/finish/7_final.odb MATCH_SPEF=$(1) MATCH_FIXED_NS=4.6 \
    MATCH_OUT=$(2).tsv $(call layout,scripts/match_margin.tcl,$(2).log)
r21-match-margin: r21-fill scripts/match_margin.tcl
	@mkdir -p $(R21_MATCH)
	$(call match_margin,$(R21_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef,$(R21_MATCH)/match_margin)

# the script must stop on parasitics that do not exist
r21-match-margin-bad: r21-fill scripts/match_margin.tcl
	@mkdir -p $(R21_MATCH)/bad
	if $(call match_margin,$(R21_MATCH)/bad/missing.spef,$(R21_MATCH)/bad/match_margin) > /dev/null; then \
	    echo "the missing parasitics passed"; exit 1; fi
	grep -F 'match_margin: FAIL parasitics file $(R21_MATCH)/bad/missing.spef cannot be read' $(R21_MATCH)/bad/match_margin.log
	test ! -e $(R21_MATCH)/bad/match_margin.tsv

# the drop of each rail on release 2.1's filled layout with the Metal4 straps at the centre's edges
# taken out, the same cells, wires and power otherwise: the drop before and after the straps
R21_STRAPLESS := $(R21_DIR)/strapless
.PHONY: r21-ir-straps r21-ir-straps-bad
r21-ir-straps: r21-fill scripts/strip_straps.py scripts/ir_map.py
	@mkdir -p $(R21_STRAPLESS)
	python3 scripts/strip_straps.py --def $(R21_DIR)/eco2/finish/$(DESIGN).def --layer Metal4 --out $(R21_STRAPLESS)/$(DESIGN).def
	ln -sf $(abspath $(R21_DIR)/eco2/finish/$(DESIGN).gds) $(R21_STRAPLESS)/$(DESIGN).gds
	signoff run $(R21_CONFIG) -D layout=strapless --only power,ir --out $(R21_STRAPLESS)/signoff -j $(TOOL_THREADS)
	python3 scripts/ir_map.py --ir $(R21_STRAPLESS)/signoff/ir --config $(R21_CONFIG) --out $(R21_STRAPLESS)/irmap \
	    --scale-mv $(IR_SCALE_MV) --label "without the centre's edge straps"

# release 2.0's layout has no such strap, so the copy must fail
r21-ir-straps-bad: scripts/strip_straps.py
	@mkdir -p $(R21_STRAPLESS)/bad
	if python3 scripts/strip_straps.py --def $(R21_GRADE_DEF) --layer Metal4 --out $(R21_STRAPLESS)/bad/$(DESIGN).def \
	    > $(R21_STRAPLESS)/bad/check.txt; then echo "release 2.0's layout gave a strapless copy"; exit 1; fi
	grep -F 'strip_straps: FAIL $(R21_GRADE_DEF) has no upright Metal4 strap of 1000 um or more' $(R21_STRAPLESS)/bad/check.txt

# the clock power of the spare flip-flops on the tree in the sign-off's virus analysis: their own
# and their share of the leaf buffers; release 2.0's layout, with no spare, must fail
.PHONY: r21-spare-clock-power
r21-spare-clock-power: r21-fill scripts/spare_clock_power.py
	@mkdir -p $(R21_DIR)/spare_clock/bad
	python3 scripts/spare_clock_power.py --def $(R21_DIR)/eco2/finish/$(DESIGN).def --power $(R21_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R21_DIR)/spare_clock/spare_clock_power.txt
	if python3 scripts/spare_clock_power.py --def $(R21_GRADE_DEF) --power $(R21_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R21_DIR)/spare_clock/bad/spare_clock_power.txt > $(R21_DIR)/spare_clock/bad/check.txt; then \
	    echo "release 2.0's layout passed"; exit 1; fi
	grep -F 'spare_clock_power: FAIL $(R21_GRADE_DEF) has no spare flip-flop with a clock net' $(R21_DIR)/spare_clock/bad/check.txt

# release 2.1's sign-off, with its own checks beside it
r21-signoff: r21-fill
	status=0; $(MAKE) r21-checks || status=1; \
	    signoff run $(R21_CONFIG) --record --out $(R21_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r21-fill-bound r21-decap-report r21-match-margin r21-match-margin-bad r21-spare-clock-power || status=1; \
	    $(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) SIGNOFF_PARASITICS=$(R21_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) SPARE_LEAVES_DB=$(R21_DIR)/eco2/finish/7_final.odb SPARE_LEAVES_CLOCKED=1 \
	    SPARE_LEAVES_PARASITICS=$(R21_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad spare-clock-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R21_SIGNOFF_DIR)/ir IRMAP=$(R21_DIR)/irmap IR_CONFIG=$(R21_CONFIG) || status=1; \
	    $(MAKE) r21-ir-straps r21-ir-straps-bad || status=1; \
	    $(MAKE) r21-current-density current-density-bad || status=1; \
	    exit $$status

# the layout that make builds for release 2.1 must be the released one, DEF and GDS
release-2.1-hashes: r21-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R21_DIR)/eco2/finish/$(DESIGN).def --gds $(R21_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_2.1.sha256

# picture of release 2.1's routed block, beside a map of its spare clusters and decap
r21-picture: r21-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R21_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R21_LAYOUT)/finish/layout.png --title "release 2.1" --out $(R21_LAYOUT)/finish/spares_decap.png

# the views of release 2.1, in $(R21_LAYOUT)/handoff, whose abstract must equal release 2.0's in
# outline, pins, pin order, taps and obstructions
R21_LEF := $(R21_LAYOUT)/handoff/$(DESIGN).lef
handoff-2.1: r21-fill handoff-2.0
	$(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R21_LEF) --reference $(GRADE_LEF) --macro $(DESIGN) | tee $(R21_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R21_LAYOUT)/handoff/$(DESIGN).v

# release 2.1: from a clean checkout, releases 1.0 to 1.4 and 2.0 held to their recorded hashes,
# release 2.1 from synthesis to the filled GDS, its own checks, its sign-off, the fill's timing
# bound, the decap report, the spares' clock, its views and picture; the release bars stay off for
# the same reason as release 1.2's
# release 2.0, releases 1.3 and 1.4, and release 2.1 each need only release 1.2's layout, so they
# are built side by side, each in its own folder at the pinned thread count
.PHONY: release-1.3-1.4-hashes
release-1.3-1.4-hashes:
	$(MAKE) release-1.3-hashes
	$(MAKE) release-1.4-hashes
release-2.1: release-1.0-hashes release-1.1-hashes release-1.2-hashes
	$(MAKE) -j 3 release-2.0-hashes release-1.3-1.4-hashes r21-fill
	status=0; $(MAKE) r21-signoff R21_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r21 || status=1; \
	    $(MAKE) handoff-2.1 r21-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R21_DIR)/eco2/finish/$(DESIGN).def --gds $(R21_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R21_DIR)/release_2.1.sha256 || status=1; exit $$status

# cells per unit and port logic of release 2.0's and release 2.1's synthesized netlists, side by side
.PHONY: r21-unit-cells r21-unit-cells-bad
UNIT_CELLS := $(R21_DIR)/unit_cells
r21-unit-cells: scripts/unit_cells.py
	@mkdir -p $(UNIT_CELLS)
	python3 scripts/unit_cells.py --netlist 2.0=$(GRADE_DIR)/synth/$(DESIGN).v --netlist 2.1=$(R21_DIR)/synth/$(DESIGN).v \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --rst $(UNIT_CELLS)/unit_cells.rst --tsv $(UNIT_CELLS)/unit_cells.tsv

# a copy of release 2.1's netlist with the first nand2b instance line cut after its master must fail
r21-unit-cells-bad: scripts/unit_cells.py
	@mkdir -p $(UNIT_CELLS)/bad
	sed '0,/^  sg13g2_nand2b_1 /s/^\(  sg13g2_nand2b_1\) .*/\1/' $(R21_DIR)/synth/$(DESIGN).v > $(UNIT_CELLS)/bad/$(DESIGN).v
	if python3 scripts/unit_cells.py --netlist 2.1=$(UNIT_CELLS)/bad/$(DESIGN).v $(addprefix --liberty ,$(SLOW_LIBERTY)) \
	    --rst $(UNIT_CELLS)/bad/unit_cells.rst --tsv $(UNIT_CELLS)/bad/unit_cells.tsv > $(UNIT_CELLS)/bad/check.txt; then \
	    echo "the cut netlist passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^unit_cells: FAIL $(UNIT_CELLS)/bad/$(DESIGN)\.v:[0-9]+: cannot parse the instance sg13g2_nand2b_1 ' $(UNIT_CELLS)/bad/check.txt

# release 2.2
# the 160 MHz grade with its clock power recovered: release 2.1's sources with the patches of
# eco/release_2.2/, built from synthesis like release 2.1 on release 2.0's pins and macro places,
# with release 2.1's spares, revision cells, decap and fill keep-outs; the bench and cases are
# release 2.1's but for the IDCODE
.PHONY: r22-source r22-bench r22-bench-bad r22-synth r22-place r22-route r22-finish r22-fill r22-checks r22-function-signoff \
    r22-signoff r22-fill-bound r22-picture r22-macro-places-bad r22-decap-report r22-match-margin r22-match-margin-bad \
    r22-spare-clock-power r22-power r22-power-breakdown release-2.2 release-2.2-hashes handoff-2.2 r22-unit-cells
R22_DIR := $(BUILD_DIR)/release_2.2
R22_PATCHES := $(R21_PATCHES) $(sort $(wildcard eco/release_2.2/*.patch))
R22_SOURCE := $(R22_DIR)/source
R22_RTL_FILES := $(R22_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R22_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R22_CONFIG := signoff/$(DESIGN)_r22.toml
R22_VARS = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.2 RELEASE_SETTINGS="flow/release_1.3.tcl flow/release_2.1.tcl flow/release_2.2.tcl" \
    DECAP_REGIONS=flow/virus_regions_160.tsv RTL_FILES="$(R22_RTL_FILES)" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
    POWER_WINDOW_PS="$(GRADE_POWER_WINDOW_PS)" PINS_FROM=$(ECO2)/finish/$(DESIGN).def BENCH_CASES="$(R21_CASES)" \
    CLOCK_SKEW_LIMIT=0.55 SYNTH_AS_RELEASED=
R22_MAKE = $(MAKE) BUILD_DIR=$(R22_DIR) $(R22_VARS)
R22_R21_DEF := $(R21_DIR)/eco2/finish/$(DESIGN).def

$(eval $(call stamp,$(R22_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R22_PATCHES) $(R21_CASES) $(GRADE_SDC_DIR)/period.sdc scripts/eco_source.py,release_2.2))
$(R22_SOURCE)/design.json: $(R22_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R22_PATCHES)) --clock clk=$(GRADE_PERIOD_NS) \
	    --sdc $(GRADE_SDC_DIR)/func.sdc --data 'tests/cases/release_2.1/*.hex' $(addprefix --run ,$(R21_RUNS)) --out $(R22_SOURCE)
r22-source: $(R22_SOURCE)/design.json

# every case of release 2.1 on the copy's RTL at the grade's period
R22_BENCH_RTL ?= $(R22_RTL_FILES)
R22_BENCH ?= $(R22_DIR)/bench
$(R22_BENCH)/files.f: $(R22_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R22_BENCH_RTL) $(R22_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R22_DIR)/%: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
$(R22_BENCH)/%.log: $(R22_BENCH)/files.f $(R21_CASE_FOLDER)/%.hex
	$(call simulate,$<,$*,$@.new) || { grep -m 5 -E '^(MISMATCH|BENCH)' $@.new; exit 1; }
	tail -1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@
r22-bench: $(foreach run,$(R21_BENCH_RUNS),$(R22_BENCH)/$(run).log)
	@echo "r22-bench: $(words $(R21_BENCH_RUNS)) runs passed at $(GRADE_PERIOD_NS) ns"

# the bench must fail on release 2.1's RTL by its IDCODE (0x6C7A5001) alone
R22_BAD := $(R22_DIR)/bench_bad
r22-bench-bad: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
r22-bench-bad: r21-source $(R22_DIR)/bench/files.f
	$(MAKE) R22_BENCH=$(R22_BAD)/r21_rtl R22_BENCH_RTL="$(R21_RTL_FILES)" $(R22_BAD)/r21_rtl/files.f
	if $(call simulate,$(R22_BAD)/r21_rtl/files.f,empty_events,$(R22_BAD)/r21_rtl/empty_events.log); then \
	    echo "r22-bench-bad: release 2.1's RTL passed"; exit 1; fi
	tail -1 $(R22_BAD)/r21_rtl/empty_events.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH ' $(R22_BAD)/r21_rtl/empty_events.log > $(R22_BAD)/r21_rtl/mismatches.txt
	grep -E '^MISMATCH .*: test access port: IDCODE .* read 0x6c7a5001$$' $(R22_BAD)/r21_rtl/mismatches.txt
	if grep -v -E ': test access port: IDCODE .* read 0x6c7a5001$$' $(R22_BAD)/r21_rtl/mismatches.txt; then \
	    echo "r22-bench-bad: release 2.1's RTL differs in more than IDCODE"; exit 1; fi

r22-synth r22-place r22-route r22-finish: r22-%: r22-source $(ECO2)/finish/$(DESIGN).def
	$(R22_MAKE) $*

r22-function-signoff: r22-source
	signoff run $(R22_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r22_function -j $(TOOL_THREADS)

R22_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R22_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R22_DIR)/finish/7_final.odb
R22_FILL_VARS = $(R22_ECO_VARS) ECO2_START_DIR=$(R22_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R22_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish"
R22_LAYOUT := $(R22_DIR)/eco2/layout
r22-fill: r22-source $(ECO2)/finish/$(DESIGN).def
	$(R22_MAKE) $(R22_FILL_VARS) eco2-layout

# power of both workloads on release 2.2's filled layout, as make power gives it for release 2.1,
# with the sustained run at the typical corner held to 130.0 mW
R22_POWER_MAX_MW := 130.0
r22-power: r22-fill scripts/power_target.py
	$(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) SCAN_NETLIST=$(R22_LAYOUT)/finish/$(DESIGN).v POWER_BENCH=$(R22_SOURCE)/tb/tmu_tb.sv \
	    power power-bad
	python3 scripts/power_target.py --power $(R22_LAYOUT)/power/power.tsv --max-mw $(R22_POWER_MAX_MW) | tee $(R22_LAYOUT)/power/target.txt

# release 2.1's power, 136.9 mW, must fail the target
.PHONY: r22-power-target-bad
r22-power-target-bad: scripts/power_target.py
	@mkdir -p $(R22_DIR)/power_target_bad
	if python3 scripts/power_target.py --power $(R21_LAYOUT)/power/power.tsv --max-mw $(R22_POWER_MAX_MW) \
	    > $(R22_DIR)/power_target_bad/check.txt; then echo "release 2.1's power passed"; exit 1; fi
	grep -E '^power_target: FAIL sustained at typ_1p20V_25C draws 136\.[0-9]+ mW, over 130\.00 mW$$' $(R22_DIR)/power_target_bad/check.txt

# where the power of a filled layout goes, by group, unit, clock level and register bank, from the
# activity of make power; the breakdown must stop on a layout without the activity's nets
SRAM_TYP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
power_breakdown = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=$(2) BUILD_DIR=$(1) python3 scripts/power_breakdown.py \
    --def $(1)/eco2/finish/$(DESIGN).def --synth $(1)/synth/$(DESIGN).v --spef $(1)/eco2/layout/power/typ_1p20V_25C.spef \
    --activity sustained=$(1)/eco2/layout/power/sustained.saif:$(1)/eco2/layout/power/sustained.pins.saif \
    --activity virus=$(1)/eco2/layout/power/virus.saif:$(1)/eco2/layout/power/virus.pins.saif \
    --sram-liberty $(SRAM_TYP_LIBERTY) --threads $(TOOL_THREADS) --out $(3)
.PHONY: r21-power r21-power-breakdown r22-power-breakdown power-breakdown-bad
r21-power: r21-fill
	$(MAKE) BUILD_DIR=$(R21_LAYOUT) $(R21_VARS) SCAN_NETLIST=$(R21_LAYOUT)/finish/$(DESIGN).v POWER_BENCH=$(R21_SOURCE)/tb/tmu_tb.sv power
r21-power-breakdown: r21-power scripts/power_breakdown.py scripts/power_breakdown.tcl
	$(call power_breakdown,$(R21_DIR),2.1,$(R21_DIR)/power_breakdown)
r22-power-breakdown: r22-power scripts/power_breakdown.py scripts/power_breakdown.tcl
	$(call power_breakdown,$(R22_DIR),2.2,$(R22_DIR)/power_breakdown)
power-breakdown-bad: r22-power r21-power scripts/power_breakdown.py scripts/power_breakdown.tcl
	@mkdir -p $(R22_DIR)/power_breakdown_bad
	if GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.2 BUILD_DIR=$(R22_DIR) python3 scripts/power_breakdown.py \
	    --def $(R22_DIR)/eco2/finish/$(DESIGN).def --synth $(R22_DIR)/synth/$(DESIGN).v --spef $(R22_DIR)/eco2/layout/power/typ_1p20V_25C.spef \
	    --activity sustained=$(R21_DIR)/eco2/layout/power/sustained.saif:$(R22_DIR)/eco2/layout/power/sustained.pins.saif \
	    --sram-liberty $(SRAM_TYP_LIBERTY) --threads $(TOOL_THREADS) --out $(R22_DIR)/power_breakdown_bad \
	    2> $(R22_DIR)/power_breakdown_bad/check.txt; then echo "release 2.1's activity passed on release 2.2's layout"; exit 1; fi
	grep -E '^power_breakdown: FAIL (net \S+ of \S+ has no activity|.* has no net in the layout)' $(R22_DIR)/power_breakdown_bad/check.txt

# own checks on the filled layout of release 2.2: those of release 2.1, the new clock gates' test
# enables, and the fill's own failing cases
R22_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad spare-clocked-bad
# release 2.2's spares stand closer together, and removing the cluster nearest the die centre leaves
# every register within 150 um, so its failing case removes cluster 0, whose registers have no
# other spare flip-flop within 150 um
R22_SPARE_BAD_CLUSTER := 0
r22-checks: r22-fill r21-fill r22-bench r22-bench-bad
	$(R22_MAKE) $(R22_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) SCAN_NETLIST=$(R22_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R22_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R22_RTL_FILES)" POWER_BENCH=$(R22_SOURCE)/tb/tmu_tb.sv \
	    MACROS_FROM=$(R21_GRADE_DEF) SPARE_CHECK_ARGS=--clocked-flops SPARE_BAD_CLUSTER=$(R22_SPARE_BAD_CLUSTER) $(R22_CHECKS)
	$(MAKE) r22-macro-places-bad r22-unit-cells r22-gate-check r22-gate-check-bad r21-power power-breakdown-bad r22-power-target-bad

# the macro check must fail on a copy of the layout with one SRAM flipped
r22-macro-places-bad: scripts/check_floorplan.py
	@mkdir -p $(R22_DIR)/macro_places_bad
	sed -E '0,/^( *- g_domain\\\[0\\\]\.u_domain\.u_sram_low\.u_macro RM_IHPSG13_\S+ .*\) )N ;/s//\1FN ;/' \
	    $(R22_LAYOUT)/stitch/4_stitch.def > $(R22_DIR)/macro_places_bad/flipped.def
	if python3 scripts/check_floorplan.py $(addprefix --lef ,$(CELL_LEFS)) --placed $(R22_DIR)/macro_places_bad/flipped.def \
	    --macros-from $(R21_GRADE_DEF) --only macro_places > $(R22_DIR)/macro_places_bad/check.txt; then \
	    echo "the flipped macro passed"; exit 1; else test $$? -eq 1; fi
	grep -E '^FAIL macro_places: g_domain\[0\]\.u_domain\.u_sram_low\.u_macro at .* FN, reference .* N$$' $(R22_DIR)/macro_places_bad/check.txt

# every clock gate of the filled layout takes its test enable from scan_en, so that it is open in
# shift and follows its enable in capture, with scan registers behind it
.PHONY: r22-gate-check r22-gate-check-bad
r22-gate-check: r22-fill scripts/gate_check.py
	python3 scripts/gate_check.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --out $(R22_DIR)/gate_check/gates.tsv

# a copy with one new gate's test enable moved to test_mode must fail
r22-gate-check-bad: r22-fill scripts/gate_check.py
	@mkdir -p $(R22_DIR)/gate_check/bad
	python3 scripts/gate_check.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --out $(R22_DIR)/gate_check/bad/before.tsv > /dev/null
	awk -F'\t' '$$1 ~ /u_realign\.u_restart_gate/ {print $$1}' $(R22_DIR)/gate_check/bad/before.tsv | grep -q .
	python3 scripts/def_rewire.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --pin 'u_realign.u_restart_gate.u_cell/SCE' \
	    --net test_mode --out $(R22_DIR)/gate_check/bad/$(DESIGN).def
	if python3 scripts/gate_check.py --def $(R22_DIR)/gate_check/bad/$(DESIGN).def --out $(R22_DIR)/gate_check/bad/gates.tsv \
	    > $(R22_DIR)/gate_check/bad/check.txt; then echo "the gate on test_mode passed"; exit 1; fi
	grep -F 'gate_check: FAIL u_realign.u_restart_gate.u_cell: test enable from' $(R22_DIR)/gate_check/bad/check.txt

# timing with the fill held at ground, against release 2.2's sign-off
R22_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r22
r22-fill-bound: r22-fill
	$(R22_MAKE) FILL_BOUND_BASE=$(R22_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R22_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R22_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.05 FILL_BOUND_SETUP_MODES="func shift mbist" fill-bound fill-bound-bad

r22-decap-report: r22-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) DECAP_POWER=$(R22_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R22_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R22_LAYOUT)/decap/added_leakage.tsv

R22_MATCH := $(R22_DIR)/match_margin
match_margin_22 = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.2 MATCH_DB=$(R22_DIR)/eco2/finish/7_final.odb MATCH_SPEF=$(1) MATCH_FIXED_NS=4.6 \
    MATCH_OUT=$(2).tsv $(call layout,scripts/match_margin.tcl,$(2).log)
r22-match-margin: r22-fill scripts/match_margin.tcl
	@mkdir -p $(R22_MATCH)
	$(call match_margin_22,$(R22_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef,$(R22_MATCH)/match_margin)

r22-spare-clock-power: r22-fill scripts/spare_clock_power.py
	@mkdir -p $(R22_DIR)/spare_clock
	python3 scripts/spare_clock_power.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --power $(R22_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R22_DIR)/spare_clock/spare_clock_power.txt

# release 2.2's sign-off, with its own checks beside it
r22-signoff: r22-fill
	status=0; $(MAKE) r22-checks || status=1; \
	    signoff run $(R22_CONFIG) --record --out $(R22_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r22-fill-bound r22-decap-report r22-match-margin r21-match-margin-bad r22-spare-clock-power || status=1; \
	    $(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) SIGNOFF_PARASITICS=$(R22_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) SPARE_LEAVES_DB=$(R22_DIR)/eco2/finish/7_final.odb SPARE_LEAVES_CLOCKED=1 \
	    SPARE_LEAVES_PARASITICS=$(R22_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad spare-clock-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R22_SIGNOFF_DIR)/ir IRMAP=$(R22_DIR)/irmap IR_CONFIG=$(R22_CONFIG) || status=1; \
	    $(MAKE) r22-power-breakdown || status=1; \
	    exit $$status

# the layout that make builds for release 2.2 must be the released one, DEF and GDS
release-2.2-hashes: r22-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --gds $(R22_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_2.2.sha256

r22-picture: r22-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R22_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R22_LAYOUT)/finish/layout.png --title "release 2.2" --out $(R22_LAYOUT)/finish/spares_decap.png

# the views of release 2.2, whose abstract must equal release 2.1's in pins, pin order, taps and obstructions
R22_LEF := $(R22_LAYOUT)/handoff/$(DESIGN).lef
handoff-2.2: r22-fill handoff-2.1
	$(MAKE) BUILD_DIR=$(R22_LAYOUT) $(R22_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R22_LEF) --reference $(R21_LEF) --macro $(DESIGN) | tee $(R22_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R22_LAYOUT)/handoff/$(DESIGN).v

# cells per unit and port logic of release 2.1's and release 2.2's synthesized netlists
r22-unit-cells: scripts/unit_cells.py
	@mkdir -p $(R22_DIR)/unit_cells
	python3 scripts/unit_cells.py --netlist 2.1=$(R21_DIR)/synth/$(DESIGN).v --netlist 2.2=$(R22_DIR)/synth/$(DESIGN).v \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --rst $(R22_DIR)/unit_cells/unit_cells.rst --tsv $(R22_DIR)/unit_cells/unit_cells.tsv

# release 2.2's RTL proved sequentially equivalent at the ports to release 2.1's with release 2.2's
# IDCODE, from a reset of both clock domains, with scan_en and test_mode held low; the reference's
# sources are built here from the patches, like release 2.1's and 2.2's
.PHONY: r22-equivalence r22-equivalence-bad
R22_EQUIVALENCE := $(BUILD_DIR)/r22_equivalence
R22_REFERENCE_SOURCE := $(R22_EQUIVALENCE)/reference_source
R22_REFERENCE_PATCHES := $(R21_PATCHES) eco/release_2.2/revision_rtl.patch
rtl_files_in = $(1)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(1)/rtl/%,$(FROZEN_RTL_FILES))
SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist

$(eval $(call stamp,$(R22_EQUIVALENCE)/reference_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R22_REFERENCE_PATCHES) scripts/eco_source.py,r22_equivalence))
$(R22_REFERENCE_SOURCE)/design.json: $(R22_EQUIVALENCE)/reference_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R22_REFERENCE_PATCHES)) --out $(R22_REFERENCE_SOURCE)

# the checker reads the candidate only as a gate netlist, so its reference is lowered to Yosys's
# gate cells with every x bit (the default arms of parallel cases) read as 0; each SRAM's test-path
# write and read enables then reach the macro through its test enable, which is how the kit's model
# reads them: $(call r22_candidate,folder,files)
r22_candidate = $(call rtl_reference,$(1)/word.v,$(2)); \
    TMPDIR=/tmp yosys -q -l $(1)/gates.log -p "read_liberty -lib $(SLOW_LIBERTY); read_verilog -icells $(1)/word.v; \
    hierarchy -top $(DESIGN); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/gates.v"; \
    python3 scripts/sram_bist_pins.py $(1)/gates.v --cell $(SRAM_CELL) --count 16 \
    --pin A_BIST_WEN=A_BIST_EN:1 --pin B_BIST_REN=B_BIST_EN:1 --out $(1)/$(DESIGN).v

$(R22_EQUIVALENCE)/golden/$(DESIGN).v: $(R22_REFERENCE_SOURCE)/design.json
	@mkdir -p $(@D)
	$(call rtl_reference,$@,$(call rtl_files_in,$(R22_REFERENCE_SOURCE)))

$(R22_EQUIVALENCE)/candidate/$(DESIGN).v: $(R22_SOURCE)/design.json scripts/sram_bist_pins.py
	@mkdir -p $(@D)
	$(call r22_candidate,$(@D),$(call rtl_files_in,$(R22_SOURCE)))

# middle designs that guide the search and are not trusted: release 2.2's RTL with the units of
# each group after the first few from release 2.1, each given the ports that it lacks; the merge
# tree's gates come back one stage at a time from its last stage, and the collar's test gate comes
# back after the queue, with the gates not yet back taken out
R22_MIDDLE_0 := tmu_timeline tmu_head_window tmu_merge_tree tmu_queue tmu_mbist_collar tmu_realign tmu_vector_in
R22_MIDDLE_1 := tmu_merge_tree tmu_queue tmu_mbist_collar tmu_realign tmu_vector_in
R22_MIDDLE_2 := tmu_queue tmu_mbist_collar tmu_realign tmu_vector_in
R22_MIDDLE_3 := $(R22_MIDDLE_2)
R22_MIDDLE_4 := $(R22_MIDDLE_2)
R22_MIDDLE_5 := tmu_realign tmu_vector_in
R22_MIDDLE_6 := $(R22_MIDDLE_5)
R22_UNGATED_2 := tmu_merge_tree:u_input_gate tmu_merge_tree:u_key_gate
R22_UNGATED_3 := tmu_merge_tree:u_input_gate
R22_UNGATED_5 := tmu_mbist_collar:u_test_gate
R22_MIDDLE_STEPS := 0 1 2 3 4 5 6
R22_MIDDLE := $(R22_EQUIVALENCE)/middle
R22_CHAIN := $(R22_MIDDLE)/chain.lec
$(R22_MIDDLE)/m%.v: $(R21_SOURCE)/design.json $(R22_SOURCE)/design.json scripts/mixed_source.py scripts/sram_bist_pins.py
	@mkdir -p $(R22_MIDDLE)/m$*
	python3 scripts/mixed_source.py --base $(R22_SOURCE)/rtl --other $(R21_SOURCE)/rtl $(addprefix --module ,$(R22_MIDDLE_$*)) \
	    $(addprefix --ungate ,$(R22_UNGATED_$*)) --out $(R22_MIDDLE)/m$*/rtl
	$(call r22_candidate,$(R22_MIDDLE)/m$*,$(call rtl_files_in,$(R22_MIDDLE)/m$*))
	cp $(R22_MIDDLE)/m$*/$(DESIGN).v $@
$(R22_CHAIN): $(foreach step,$(R22_MIDDLE_STEPS),$(R22_MIDDLE)/m$(step).v) tools/equivalence_r22.lec
	$(call sequential_chain,$@)

r22-equivalence: $(R22_EQUIVALENCE)/golden/$(DESIGN).v $(R22_EQUIVALENCE)/candidate/$(DESIGN).v $(R22_CHAIN) tools/equivalence_r22.yaml
	$(call sequential_job,$(R22_EQUIVALENCE)/golden/$(DESIGN).v,$(R22_EQUIVALENCE)/candidate/$(DESIGN).v,$(R22_EQUIVALENCE)/proof.yaml,$(R22_CHAIN))
	start=$$(date +%s); result=0; { $(call prove_sequential,$(R22_EQUIVALENCE)/proof.yaml); } || result=$$?; \
	    echo "r22-equivalence: $$(test $$result -eq 0 && echo proved || echo FAIL, not proved) after $$(( $$(date +%s) - start )) s" \
	    | tee $(R22_EQUIVALENCE)/proof.time; exit $$result

# a copy of release 2.2's RTL whose upper timeline bits load on a carry alone and miss a write of
# now must fail the same proof, with the timeline's gate as a suspect
R22_EQUIVALENCE_BAD := $(R22_EQUIVALENCE)/bad
r22-equivalence-bad: $(R22_EQUIVALENCE)/golden/$(DESIGN).v $(R22_CHAIN) $(R22_SOURCE)/design.json scripts/sram_bist_pins.py tools/equivalence_r22.yaml
	rm -rf $(R22_EQUIVALENCE_BAD) && mkdir -p $(R22_EQUIVALENCE_BAD)/candidate
	cp -r $(R22_SOURCE)/rtl $(R22_EQUIVALENCE_BAD)/rtl
	sed -i 's/^  assign now_upper_load = now_write || &now\[7:0\];$$/  assign now_upper_load = \&now[7:0];/' \
	    $(R22_EQUIVALENCE_BAD)/rtl/tmu_timeline.sv
	grep -qx '  assign now_upper_load = &now\[7:0\];' $(R22_EQUIVALENCE_BAD)/rtl/tmu_timeline.sv
	$(call r22_candidate,$(R22_EQUIVALENCE_BAD)/candidate,$(call rtl_files_in,$(R22_EQUIVALENCE_BAD)))
	$(call sequential_job,$(R22_EQUIVALENCE)/golden/$(DESIGN).v,$(R22_EQUIVALENCE_BAD)/candidate/$(DESIGN).v,$(R22_EQUIVALENCE_BAD)/proof.yaml,$(R22_CHAIN))
	start=$$(date +%s); $(call refute_sequential,$(R22_EQUIVALENCE_BAD)/proof.yaml,u_timeline.u_upper_gate.u_cell); \
	    echo "r22-equivalence-bad: refuted in $$(( $$(date +%s) - start )) s" | tee $(R22_EQUIVALENCE_BAD)/proof.time

# the sign-off's power and IR analysis of releases 1.4 and 2.1 as released, for their current density
.PHONY: r14-ir-currents r21-ir-currents r22-current-density
R14_IR_CURRENTS := $(BUILD_DIR)/signoff/r14_ir
R21_IR_CURRENTS := $(BUILD_DIR)/signoff/r21_ir
r14-ir-currents: r14-layout
	signoff run $(R14_CONFIG) --only power,ir --out $(R14_IR_CURRENTS) -j $(TOOL_THREADS)
r21-ir-currents: r21-fill
	signoff run $(R21_CONFIG) --only power,ir --out $(R21_IR_CURRENTS) -j $(TOOL_THREADS)

# release 2.2's filled layout with its own sign-off
r22-current-density: scripts/current_density.py
	$(MAKE) current-density CURRENT_DENSITY_DEF=$(R22_DIR)/eco2/finish/$(DESIGN).def CURRENT_DENSITY_IR=$(R22_SIGNOFF_DIR)/ir \
	    CURRENT_DENSITY_OUT=$(R22_DIR)/current_density

# release 2.2: from a clean checkout, releases 1.0 to 1.4, 2.0 and 2.1 held to their recorded
# hashes, release 2.2 from synthesis to the filled GDS with its own checks and sign-off, the
# current density of releases 1.4, 2.1 and 2.2, the power breakdown of releases 2.1 and 2.2, its
# views and picture; the release bars stay off for the same reason as release 1.2's
release-2.2: release-1.0-hashes release-1.1-hashes release-1.2-hashes
	$(MAKE) -j 4 release-2.0-hashes release-1.3-1.4-hashes release-2.1-hashes r22-fill
	status=0; $(MAKE) r22-signoff R22_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r22 || status=1; \
	    $(MAKE) r22-current-density R22_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r22 || status=1; \
	    $(MAKE) r14-ir-currents r21-ir-currents || status=1; \
	    $(MAKE) r14-current-density R14_CURRENT_IR=$(R14_IR_CURRENTS)/ir || status=1; \
	    $(MAKE) r21-current-density current-density-bad R21_SIGNOFF_DIR=$(R21_IR_CURRENTS) || status=1; \
	    $(MAKE) r21-power-breakdown || status=1; \
	    $(MAKE) handoff-2.2 r22-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R22_DIR)/eco2/finish/$(DESIGN).def --gds $(R22_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R22_DIR)/release_2.2.sha256 || status=1; exit $$status

# release 1.5
# release 2.2's function at 140 MHz on a smaller outline: release 2.2's sources with the patches of
# eco/release_1.5/, synthesized with the port budgets and built from synthesis to the filled layout
# by the stages of release 1.0 on the outline, macro places and grid of flow/release_1.5.tcl, with
# release 1.4's pin order and release 2.2's clock gates, spares, revision cells and fill keep-outs;
# the bench and cases are release 2.2's but for the IDCODE
.PHONY: r15-source r15-bench r15-bench-bad r15-synth r15-floorplan r15-place r15-cts r15-route r15-finish r15-fill \
    r15-function-signoff
R15_DIR := $(BUILD_DIR)/release_1.5
R15_PATCHES := $(R22_PATCHES) $(sort $(wildcard eco/release_1.5/*.patch))
R15_SOURCE := $(R15_DIR)/source
R15_RTL_FILES := $(R15_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R15_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R15_CONFIG := signoff/$(DESIGN)_r15.toml
R15_RELEASE_SETTINGS ?= flow/release_1.3.tcl flow/release_2.1.tcl flow/release_2.2.tcl flow/release_1.5.tcl
R15_LAYOUT_RELEASE ?= 1.5
R15_DECAP_REGIONS ?= flow/virus_regions_r15.tsv
R15_VARS = LAYOUT_RELEASE=$(R15_LAYOUT_RELEASE) RELEASE_SETTINGS="$(R15_RELEASE_SETTINGS)" \
    DECAP_REGIONS=$(R15_DECAP_REGIONS) RTL_FILES="$(R15_RTL_FILES)" BENCH_CASES="$(R21_CASES)" \
    PINS_ORDER_FROM=$(R14_LAYOUT)/finish/$(DESIGN).def SYNTH_AS_RELEASED= HANDOFF_CONFIG=$(R15_CONFIG)
R15_MAKE = $(MAKE) BUILD_DIR=$(R15_DIR) $(R15_VARS)

$(eval $(call stamp,$(R15_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R15_PATCHES) $(R21_CASES) scripts/eco_source.py,release_1.5))
$(R15_SOURCE)/design.json: $(R15_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R15_PATCHES)) \
	    --data 'tests/cases/release_2.1/*.hex' $(addprefix --run ,$(R21_RUNS)) --out $(R15_SOURCE)
r15-source: $(R15_SOURCE)/design.json

# every case of release 2.2 on the copy's RTL at 7.142 ns
R15_BENCH_RTL ?= $(R15_RTL_FILES)
R15_BENCH ?= $(R15_DIR)/bench
$(R15_BENCH)/files.f: $(R15_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R15_BENCH_RTL) $(R15_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R15_BENCH)/%.log: $(R15_BENCH)/files.f $(R21_CASE_FOLDER)/%.hex
	$(call simulate,$<,$*,$@.new) || { grep -m 5 -E '^(MISMATCH|BENCH)' $@.new; exit 1; }
	tail -1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@
r15-bench: $(foreach run,$(R21_BENCH_RUNS),$(R15_BENCH)/$(run).log)
	@echo "r15-bench: $(words $(R21_BENCH_RUNS)) runs passed at $(BENCH_PERIOD_NS) ns"

# the bench must fail on release 2.2's RTL by its IDCODE (0x7C7A5001) alone
R15_BAD := $(R15_DIR)/bench_bad
r15-bench-bad: r22-source $(R15_DIR)/bench/files.f
	$(MAKE) R15_BENCH=$(R15_BAD)/r22_rtl R15_BENCH_RTL="$(R22_RTL_FILES)" $(R15_BAD)/r22_rtl/files.f
	if $(call simulate,$(R15_BAD)/r22_rtl/files.f,empty_events,$(R15_BAD)/r22_rtl/empty_events.log); then \
	    echo "r15-bench-bad: release 2.2's RTL passed"; exit 1; fi
	tail -1 $(R15_BAD)/r22_rtl/empty_events.log | grep -qx 'BENCH FAIL'
	grep -E '^MISMATCH ' $(R15_BAD)/r22_rtl/empty_events.log > $(R15_BAD)/r22_rtl/mismatches.txt
	grep -E '^MISMATCH .*: test access port: IDCODE .* read 0x7c7a5001$$' $(R15_BAD)/r22_rtl/mismatches.txt
	if grep -v -E ': test access port: IDCODE .* read 0x7c7a5001$$' $(R15_BAD)/r22_rtl/mismatches.txt; then \
	    echo "r15-bench-bad: release 2.2's RTL differs in more than IDCODE"; exit 1; fi

# the pins keep release 1.4's edges and order, so that release's layout comes first
r15-synth r15-floorplan r15-place r15-cts r15-route r15-finish: r15-%: r15-source r14-layout
	$(R15_MAKE) $*

r15-function-signoff: r15-source
	signoff run $(R15_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r15_function -j $(TOOL_THREADS)

R15_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R15_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R15_DIR)/finish/7_final.odb
# the macros take a larger share of the smaller outline and have no fill around them, so Metal2's
# fill stands at the kit's least space between fill shapes (MFil.b) to keep the global density, and
# the nets of the setup paths under 1.0 ns keep fill off, which took up to 0.33 ns from them
R15_FILL_VARS = $(R15_ECO_VARS) ECO2_START_DIR=$(R15_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R15_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish" FILL_SPACE_TO_FILL=Metal2=0.6 CRITICAL_FILL_SLACK=1.0
R15_LAYOUT := $(R15_DIR)/eco2/layout
r15-fill: r15-source r14-layout
	$(R15_MAKE) $(R15_FILL_VARS) eco2-layout

# the virus's power map per region of the new outline, which places release 1.5's decap: release
# 1.5 laid out without decap in a folder of its own, with the sign-off's power of its virus run
.PHONY: r15-virus-regions
R15_REGIONS_DIR := $(BUILD_DIR)/release_1.5_regions
r15-virus-regions: scripts/decap_report.py r15-source r14-layout
	$(MAKE) BUILD_DIR=$(R15_REGIONS_DIR) $(R15_VARS) LAYOUT_RELEASE=1.5_regions \
	    RELEASE_SETTINGS="$(R15_RELEASE_SETTINGS) flow/release_1.5_regions.tcl" DECAP_REGIONS= finish
	@mkdir -p $(R15_DIR)
	signoff run $(R15_CONFIG) -D layout=../release_1.5_regions/finish --only power --out $(BUILD_DIR)/signoff/r15_regions \
	    -j $(TOOL_THREADS)
	python3 scripts/decap_report.py regions --def $(R15_REGIONS_DIR)/finish/$(DESIGN).def \
	    --power $(BUILD_DIR)/signoff/r15_regions/power/instances.tsv --out flow/virus_regions_r15.tsv

# cells, decap and wires along each region of a routed layout: release 2.2's, from which release
# 1.5's floorplan is derived, and release 1.5's own
.PHONY: r15-floorplan-regions r15-floorplan-regions-bad
floorplan_regions = python3 scripts/floorplan_regions.py --def $(1) $(addprefix --lef ,$(CELL_LEFS)) --out $(2)
r15-floorplan-regions: scripts/floorplan_regions.py r22-fill r15-fill
	@mkdir -p $(R15_DIR)/regions
	$(call floorplan_regions,$(R22_DIR)/eco2/finish/$(DESIGN).def,$(R15_DIR)/regions/release_2.2.tsv)
	$(call floorplan_regions,$(R15_DIR)/eco2/finish/$(DESIGN).def,$(R15_DIR)/regions/release_1.5.tsv)

# a copy of the layout with one SRAM left out of its components, and one without its wires, must be refused
r15-floorplan-regions-bad: scripts/floorplan_regions.py
	@mkdir -p $(R15_DIR)/regions/bad
	sed -E '0,/^ *- g_domain\\\[0\\\]\.u_domain\.u_sram_low\.u_macro RM_IHPSG13_\S+ .*;$$/s///' \
	    $(R22_DIR)/eco2/finish/$(DESIGN).def > $(R15_DIR)/regions/bad/macro.def
	if $(call floorplan_regions,$(R15_DIR)/regions/bad/macro.def,$(R15_DIR)/regions/bad/macro.tsv) 2> $(R15_DIR)/regions/bad/macro.txt; then \
	    echo "the layout without an SRAM passed"; exit 1; fi
	grep -E 'floorplan_regions: [0-9]+ placed components read, the DEF declares [0-9]+' $(R15_DIR)/regions/bad/macro.txt
	sed -E '/^NETS [0-9]+ ;/,/^END NETS/{/^NETS|^END NETS/!d}' $(R22_DIR)/eco2/finish/$(DESIGN).def > $(R15_DIR)/regions/bad/unrouted.def
	if $(call floorplan_regions,$(R15_DIR)/regions/bad/unrouted.def,$(R15_DIR)/regions/bad/unrouted.tsv) 2> $(R15_DIR)/regions/bad/unrouted.txt; then \
	    echo "the layout without wires passed"; exit 1; fi
	grep -E 'floorplan_regions: .* has no routed wires' $(R15_DIR)/regions/bad/unrouted.txt

# power of both workloads on release 1.5's filled layout at every corner, as make power gives it
# for release 1.4
.PHONY: r15-power r15-checks r15-gate-check r15-gate-check-bad r15-unit-cells r15-fill-bound r15-decap-report \
    r15-spare-clock-power r15-match-margin r15-signoff release-1.5-hashes r15-picture handoff-1.5 r15-lef-bad r15-current-density \
    release-1.5
r15-power: r15-fill
	$(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) SCAN_NETLIST=$(R15_LAYOUT)/finish/$(DESIGN).v POWER_BENCH=$(R15_SOURCE)/tb/tmu_tb.sv \
	    power power-bad

# own checks on the filled layout of release 1.5: those of release 2.2 with release 1.5's outline
# and no reference for the macro places, the clock gates' test enables, and the fill's own failing cases
R15_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad spare-clocked-bad
R15_SPARE_BAD_CLUSTER ?= 0
r15-checks: r15-fill r15-bench r15-bench-bad
	$(R15_MAKE) $(R15_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) SCAN_NETLIST=$(R15_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R15_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R15_RTL_FILES)" POWER_BENCH=$(R15_SOURCE)/tb/tmu_tb.sv \
	    FLOORPLAN_SETTINGS=flow/release_1.5.tcl SPARE_CHECK_ARGS=--clocked-flops \
	    SPARE_BAD_CLUSTER=$(R15_SPARE_BAD_CLUSTER) $(R15_CHECKS)
	$(MAKE) r15-unit-cells r15-gate-check r15-gate-check-bad r15-floorplan-regions r15-floorplan-regions-bad r15-track-usage r15-track-usage-bad

# every clock gate of the filled layout takes its test enable from scan_en, and a copy with one
# gate's test enable moved to test_mode must fail
r15-gate-check: r15-fill scripts/gate_check.py
	python3 scripts/gate_check.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --out $(R15_DIR)/gate_check/gates.tsv
r15-gate-check-bad: r15-fill scripts/gate_check.py
	@mkdir -p $(R15_DIR)/gate_check/bad
	python3 scripts/def_rewire.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --pin 'u_realign.u_restart_gate.u_cell/SCE' \
	    --net test_mode --out $(R15_DIR)/gate_check/bad/$(DESIGN).def
	if python3 scripts/gate_check.py --def $(R15_DIR)/gate_check/bad/$(DESIGN).def --out $(R15_DIR)/gate_check/bad/gates.tsv \
	    > $(R15_DIR)/gate_check/bad/check.txt; then echo "the gate on test_mode passed"; exit 1; fi
	grep -F 'gate_check: FAIL u_realign.u_restart_gate.u_cell: test enable from' $(R15_DIR)/gate_check/bad/check.txt

# cells per unit and port logic of release 1.4's, release 2.2's and release 1.5's synthesized netlists
r15-unit-cells: scripts/unit_cells.py
	@mkdir -p $(R15_DIR)/unit_cells
	python3 scripts/unit_cells.py --netlist 1.4=$(R14_DIR)/synth/$(DESIGN).v --netlist 1.5=$(R15_DIR)/synth/$(DESIGN).v \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --rst $(R15_DIR)/unit_cells/against_1.4.rst --tsv $(R15_DIR)/unit_cells/against_1.4.tsv
	python3 scripts/unit_cells.py --netlist 2.2=$(R22_DIR)/synth/$(DESIGN).v --netlist 1.5=$(R15_DIR)/synth/$(DESIGN).v \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --rst $(R15_DIR)/unit_cells/against_2.2.rst --tsv $(R15_DIR)/unit_cells/against_2.2.tsv

# timing with the fill held at ground, against release 1.5's sign-off: setup at least +0.40 ns in
# func and mbist, hold at least +0.050 ns
R15_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r15
r15-fill-bound: r15-fill
	$(R15_MAKE) FILL_BOUND_BASE=$(R15_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R15_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R15_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.40 FILL_BOUND_SETUP_MODES="func mbist" fill-bound fill-bound-bad

r15-decap-report: r15-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) DECAP_POWER=$(R15_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R15_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R15_LAYOUT)/decap/added_leakage.tsv

r15-spare-clock-power: r15-fill scripts/spare_clock_power.py
	@mkdir -p $(R15_DIR)/spare_clock
	python3 scripts/spare_clock_power.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --power $(R15_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R15_DIR)/spare_clock/spare_clock_power.txt

# the match interface's worst slack at the slow corner with the sign-off's parasitics, at its
# budget of 65% of the period
R15_MATCH := $(R15_DIR)/match_margin
r15-match-margin: r15-fill scripts/match_margin.tcl
	@mkdir -p $(R15_MATCH)
	LAYOUT_RELEASE=1.5 MATCH_DB=$(R15_DIR)/eco2/finish/7_final.odb MATCH_SPEF=$(R15_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    MATCH_FIXED_NS=4.6 MATCH_OUT=$(R15_MATCH)/match_margin.tsv $(call layout,scripts/match_margin.tcl,$(R15_MATCH)/match_margin.log)

# release 1.5's filled layout with its own sign-off
r15-current-density: scripts/current_density.py
	$(MAKE) current-density CURRENT_DENSITY_DEF=$(R15_DIR)/eco2/finish/$(DESIGN).def CURRENT_DENSITY_IR=$(R15_SIGNOFF_DIR)/ir \
	    CURRENT_DENSITY_OUT=$(R15_DIR)/current_density

# release 1.5's sign-off, with its own checks beside it
r15-signoff: r15-fill
	status=0; $(MAKE) r15-checks r15-power || status=1; \
	    signoff run $(R15_CONFIG) --record --out $(R15_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r15-fill-bound r15-decap-report r15-spare-clock-power r15-current-density || status=1; \
	    $(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) SIGNOFF_PARASITICS=$(R15_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) SPARE_LEAVES_DB=$(R15_DIR)/eco2/finish/7_final.odb SPARE_LEAVES_CLOCKED=1 \
	    SPARE_LEAVES_PARASITICS=$(R15_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad spare-clock-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R15_SIGNOFF_DIR)/ir IRMAP=$(R15_DIR)/irmap IR_CONFIG=$(R15_CONFIG) || status=1; \
	    $(MAKE) r15-match-margin mutant-104-proof mutant-104-proof-bad MUTANTS_DIR=$(R15_SIGNOFF_DIR)/mutants \
	    MUTANT_NETLIST_PROOF=$(R15_DIR)/mutant_netlist_proof || status=1; \
	    exit $$status

# the layout that make builds for release 1.5 must be the released one, DEF and GDS
release-1.5-hashes: r15-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --gds $(R15_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_1.5.sha256

r15-picture: r15-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R15_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R15_LAYOUT)/finish/layout.png --title "release 1.5" --out $(R15_LAYOUT)/finish/spares_decap.png

# the views of release 1.5, whose abstract has the new outline, release 1.4's ports in their order,
# and a supply shape on each new feed point
R15_LEF := $(R15_LAYOUT)/handoff/$(DESIGN).lef
R15_OUTLINE = $(shell awk '$$1 == "set" && $$2 ~ /^die_(width|height)$$/ {print $$3}' flow/release_1.5.tcl)
handoff-1.5: r15-fill handoff-1.4
	$(MAKE) BUILD_DIR=$(R15_LAYOUT) $(R15_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R15_LEF) --reference $(R14_LEF) --macro $(DESIGN) --outline $(R15_OUTLINE) \
	    --taps $(R15_LAYOUT)/grid/feed_points.txt | tee $(R15_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R15_LAYOUT)/handoff/$(DESIGN).v

# the comparison must fail on release 1.4's abstract read as release 1.5's
r15-lef-bad: handoff-1.5
	@mkdir -p $(R15_DIR)/lef_bad
	if python3 scripts/lef_compare.py --lef $(R14_LEF) --reference $(R14_LEF) --macro $(DESIGN) --outline $(R15_OUTLINE) \
	    --taps $(R15_LAYOUT)/grid/feed_points.txt > $(R15_DIR)/lef_bad/check.txt; then echo "release 1.4's abstract passed"; exit 1; fi
	grep -E '^lef_compare: FAIL outline .* against' $(R15_DIR)/lef_bad/check.txt
	grep -E '^lef_compare: FAIL no TopMetal1 shape of VDD covers the feed point' $(R15_DIR)/lef_bad/check.txt

# release 1.5: from a clean checkout, releases 1.0 to 1.4 and 2.0 to 2.2 held to their recorded
# hashes, release 1.5 from synthesis to the filled GDS with its own checks and sign-off, the current
# density, its views and picture; the release bars stay off for the same reason as release 1.2's
release-1.5: release-1.0-hashes release-1.1-hashes release-1.2-hashes
	$(MAKE) -j 4 release-2.0-hashes release-1.3-1.4-hashes release-2.1-hashes
	$(MAKE) -j 2 release-2.2-hashes r15-fill
	status=0; $(MAKE) r15-signoff R15_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r15 || status=1; \
	    $(MAKE) handoff-1.5 r15-lef-bad r15-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --gds $(R15_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R15_DIR)/release_1.5.sha256 || status=1; exit $$status

# share of each layer's tracks that the routed signal wires take, in 20 um tiles, over the centre
# where the merge tree gathers the slices' buses; a layout without wires must be refused
.PHONY: r15-track-usage r15-track-usage-bad
R15_CENTRE_WINDOW = $(shell awk '$$1 == "set" && $$2 == "die_height" {print 700, 0, 1610, $$3}' flow/release_1.5.tcl)
r15-track-usage: r15-fill scripts/track_usage.py
	@mkdir -p $(R15_DIR)/track_usage
	python3 scripts/track_usage.py --def $(R15_DIR)/eco2/finish/$(DESIGN).def --window $(R15_CENTRE_WINDOW) \
	    --title "release 1.5, routed tracks over the centre" --out $(R15_DIR)/track_usage/centre.png \
	    --table $(R15_DIR)/track_usage/fullest.tsv
r15-track-usage-bad: scripts/track_usage.py r15-floorplan-regions-bad
	if python3 scripts/track_usage.py --def $(R15_DIR)/regions/bad/unrouted.def --out $(R15_DIR)/track_usage/bad.png \
	    --table $(R15_DIR)/track_usage/bad.tsv 2> $(R15_DIR)/track_usage/bad.txt; then echo "the layout without wires passed"; exit 1; fi
	grep -F 'has no routed signal wires' $(R15_DIR)/track_usage/bad.txt

# release 1.6: release 1.5 with a head buffer that keeps a domain supplied at one marker a cycle and
# the two reset flags sampled by the clock that reads them, laid out anew on release 1.5's outline
# and pins
.PHONY: r16-source r16-bench r16-bench-bad r16-reset-flags r16-reset-flags-bad r16-reset-tap r16-reset-tap-bad r16-pins r16-pin-table r16-pin-table-check \
    r16-pins-check r16-pins-check-bad r16-synth r16-floorplan r16-place r16-cts r16-route r16-finish r16-fill \
    r16-function-signoff r16-ci-flow r16-early
R16_DIR := $(BUILD_DIR)/release_1.6
R16_PATCHES := $(R15_PATCHES) $(sort $(wildcard eco/release_1.6/*.patch))
R16_SOURCE := $(R16_DIR)/source
R16_RTL_FILES := $(R16_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R16_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R16_CONFIG := signoff/$(DESIGN)_r16.toml
R16_CASE_FOLDER := tests/cases/release_1.6
R16_CASES := $(wildcard $(R16_CASE_FOLDER)/*.hex)
R16_BENCH_RUNS ?= $(basename $(notdir $(R16_CASES)))
R16_PIN_TABLE := flow/pins_r15.tsv
R16_PINS := $(R16_DIR)/pins/$(DESIGN).def
R16_RELEASE_SETTINGS := flow/release_1.3.tcl flow/release_2.1.tcl flow/release_2.2.tcl flow/release_1.5.tcl flow/release_1.6.tcl
R16_FLOORPLAN_SETTINGS := flow/release_1.5.tcl flow/release_1.6.tcl
R16_SDC_DIR := constraints/release_1.6
R16_VARS = LAYOUT_RELEASE=1.6 RELEASE_SETTINGS="$(R16_RELEASE_SETTINGS)" SDC_DIR=$(R16_SDC_DIR) DECAP_REGIONS=flow/virus_regions_r15.tsv \
    RTL_FILES="$(R16_RTL_FILES)" BENCH_CASES="$(R16_CASES)" PINS_FROM=$(R16_PINS) SYNTH_AS_RELEASED= \
    HANDOFF_CONFIG=$(R16_CONFIG) FLOORPLAN_SETTINGS="$(R16_FLOORPLAN_SETTINGS)"
R16_MAKE = $(MAKE) BUILD_DIR=$(R16_DIR) $(R16_VARS)

$(eval $(call stamp,$(R16_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R16_PATCHES) $(R16_CASES) $(R16_SDC_DIR)/func.sdc scripts/eco_source.py,release_1.6))
$(R16_SOURCE)/design.json: $(R16_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R16_PATCHES)) --sdc $(R16_SDC_DIR)/func.sdc \
	    --data '$(R16_CASE_FOLDER)/*.hex' $(addprefix --run ,$(R21_RUNS)) --out $(R16_SOURCE)
r16-source: $(R16_SOURCE)/design.json

# every case of release 1.6 on its RTL
R16_BENCH_RTL ?= $(R16_RTL_FILES)
R16_BENCH ?= $(R16_DIR)/bench
$(R16_BENCH)/files.f: $(R16_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R16_BENCH_RTL) $(R16_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R16_BENCH)/%.log: $(R16_BENCH)/files.f $(R16_CASE_FOLDER)/%.hex
	$(call simulate,$<,$*,$@.new) || { grep -m 5 -E '^(MISMATCH|BENCH)' $@.new; exit 1; }
	grep -qx 'NOTE case $(R16_CASE_FOLDER)/$*.hex' $@.new
	tail -1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@
r16-bench: $(foreach run,$(R16_BENCH_RUNS),$(R16_BENCH)/$(run).log)
	@echo "r16-bench: $(words $(R16_BENCH_RUNS)) runs passed at $(BENCH_PERIOD_NS) ns"

# release 1.5's RTL, in its own bench with its own IDCODE, must fail release 1.6's directed case
# first at the burst of four edges of one domain in four cycles (segment 1), and lose one edge there
# and nine of the burst of twelve (segment 2)
R16_BAD := $(R16_DIR)/bench_bad
r16-bench-bad: $(R15_DIR)/bench/files.f
	@mkdir -p $(R16_BAD)/r15_rtl
	if $(call simulate,$<,directed +cases=$(R16_CASE_FOLDER),$(R16_BAD)/r15_rtl/directed.log); then \
	    echo "r16-bench-bad: release 1.5's RTL passed"; exit 1; fi
	tail -1 $(R16_BAD)/r15_rtl/directed.log | grep -qx 'BENCH FAIL'
	grep -qx 'NOTE case $(R16_CASE_FOLDER)/directed.hex' $(R16_BAD)/r15_rtl/directed.log
	grep -E '^MISMATCH ' $(R16_BAD)/r15_rtl/directed.log > $(R16_BAD)/r15_rtl/mismatches.txt
	head -1 $(R16_BAD)/r15_rtl/mismatches.txt | grep -E '\(segment 1, cycle [0-9]+ of it\): status_late expected 0x0 seen 0x1$$'
	test $$(grep -cE '\(segment 1, .*: edge_valid expected 0x1 seen 0x0$$' $(R16_BAD)/r15_rtl/mismatches.txt) -eq 1
	test $$(grep -cE '\(segment 2, .*: edge_valid expected 0x1 seen 0x0$$' $(R16_BAD)/r15_rtl/mismatches.txt) -eq 9
	if grep -F 'IDCODE' $(R16_BAD)/r15_rtl/mismatches.txt; then echo "r16-bench-bad: IDCODE differs"; exit 1; fi

# the reset flags between the clocks change only at an edge of the clock that reads them, two
# edges after the other side's reset, in the simulator and in Verilator
R16_FLAGS := $(R16_DIR)/reset_flags
reset_flag_files = { printf '%s\n' $(addprefix $(1)/rtl/,tmu_revision_bit.sv tmu_sync.sv tmu_reset_sync.sv tmu_mbist.sv tmu_tap.sv) \
    tb/tmu_reset_flag_tb.sv; \
    printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $(2)
verilate_reset_flags = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module tmu_reset_flag_tb \
    -f $(1) -Mdir $(2) -o tmu_reset_flag_tb > $(2)_build.log 2>&1
r16-reset-flags: $(R16_SOURCE)/design.json tb/tmu_reset_flag_tb.sv
	@mkdir -p $(R16_FLAGS)
	$(call reset_flag_files,$(R16_SOURCE),$(R16_FLAGS)/files.f)
	$(call simulate_unit,$(R16_FLAGS)/files.f,tmu_reset_flag_tb,$(R16_FLAGS)/simulator.log)
	tail -1 $(R16_FLAGS)/simulator.log | grep -qx 'RESET FLAGS PASS'
	$(call verilate_reset_flags,$(R16_FLAGS)/files.f,$(R16_FLAGS)/verilator)
	$(R16_FLAGS)/verilator/tmu_reset_flag_tb > $(R16_FLAGS)/verilator.log 2>&1
	grep -qx 'RESET FLAGS PASS' $(R16_FLAGS)/verilator.log
	grep -h '^SUMMARY' $(R16_FLAGS)/simulator.log $(R16_FLAGS)/verilator.log

# release 1.5's flags, set at once by the other side's reset, must fail both edge assertions
R16_FLAGS_BAD := $(R16_FLAGS)/r15_rtl
r16-reset-flags-bad: $(R15_SOURCE)/design.json tb/tmu_reset_flag_tb.sv
	@mkdir -p $(R16_FLAGS_BAD)
	$(call reset_flag_files,$(R15_SOURCE),$(R16_FLAGS_BAD)/files.f)
	if $(call simulate_unit,$(R16_FLAGS_BAD)/files.f,tmu_reset_flag_tb,$(R16_FLAGS_BAD)/simulator.log); then \
	    echo "r16-reset-flags-bad: release 1.5's flags passed"; exit 1; fi
	tail -1 $(R16_FLAGS_BAD)/simulator.log | grep -qx 'RESET FLAGS FAIL'
	grep -m 1 -E 'u_mbist\.tap_in_reset changed to 1 at [0-9.]+ ns, between rising edges of clk' $(R16_FLAGS_BAD)/simulator.log
	grep -m 1 -E 'u_tap\.core_in_reset changed to 1 at [0-9.]+ ns, between rising edges of tck' $(R16_FLAGS_BAD)/simulator.log
	$(call verilate_reset_flags,$(R16_FLAGS_BAD)/files.f,$(R16_FLAGS_BAD)/verilator)
	if $(R16_FLAGS_BAD)/verilator/tmu_reset_flag_tb > $(R16_FLAGS_BAD)/verilator.log 2>&1; then \
	    echo "r16-reset-flags-bad: release 1.5's flags passed in Verilator"; exit 1; fi
	grep -m 1 -E 'mbist_flag_at_clk_edge: u_mbist\.tap_in_reset changed to 1 at [0-9.]+ ns, between rising edges of clk' \
	    $(R16_FLAGS_BAD)/verilator.log

r16-function-signoff: r16-source
	signoff run $(R16_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r16_function -j $(TOOL_THREADS)

# release 1.5's pins, taken from its layout after the floorplan and grid; the table is generated and committed, so that
# release 1.6 builds without the layouts of the earlier releases
r16-pin-table: r15-place scripts/pin_table.py
	python3 scripts/pin_table.py extract --def $(R15_DIR)/grid/3_grid.def --out $(R16_PIN_TABLE) \
	    --origin "release 1.5's layout after its floorplan and grid, by make r16-pin-table"
r16-pin-table-check: r15-place scripts/pin_table.py
	@mkdir -p $(R16_DIR)/pins
	python3 scripts/pin_table.py extract --def $(R15_DIR)/grid/3_grid.def --out $(R16_DIR)/pins/release_1.5.tsv \
	    --origin "release 1.5's layout after its floorplan and grid, by make r16-pin-table"
	diff $(R16_PIN_TABLE) $(R16_DIR)/pins/release_1.5.tsv
	@echo "r16-pin-table-check: $(R16_PIN_TABLE) holds the pins of release 1.5's layout"

$(R16_PINS): $(R16_PIN_TABLE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py def --table $< --design $(DESIGN) --out $@
r16-pins: $(R16_PINS)

# the TAP's result when a core reset meets the copy of the pass bits, and a request left pending
# over a core reset of the minimum length, with delays on the wires between the core and the TAP,
# in the simulator and in Verilator
R16_RESET_TAP := $(R16_DIR)/reset_tap
reset_tap_files = { printf '%s\n' $(addprefix $(1)/rtl/,tmu_revision_bit.sv tmu_sync.sv tmu_reset_sync.sv tmu_mbist.sv) $(2) \
    tb/tmu_reset_tap_tb.sv; \
    printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $(3)
verilate_reset_tap = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module tmu_reset_tap_tb \
    -f $(1) -Mdir $(2) -o tmu_reset_tap_tb > $(2)_build.log 2>&1
r16-reset-tap: $(R16_SOURCE)/design.json tb/tmu_reset_tap_tb.sv
	@mkdir -p $(R16_RESET_TAP)
	$(call reset_tap_files,$(R16_SOURCE),$(R16_SOURCE)/rtl/tmu_tap.sv,$(R16_RESET_TAP)/files.f)
	$(call simulate_unit,$(R16_RESET_TAP)/files.f,tmu_reset_tap_tb,$(R16_RESET_TAP)/simulator.log)
	tail -1 $(R16_RESET_TAP)/simulator.log | grep -qx 'RESET TAP PASS'
	$(call verilate_reset_tap,$(R16_RESET_TAP)/files.f,$(R16_RESET_TAP)/verilator)
	$(R16_RESET_TAP)/verilator/tmu_reset_tap_tb > $(R16_RESET_TAP)/verilator.log 2>&1
	grep -qx 'RESET TAP PASS' $(R16_RESET_TAP)/verilator.log
	grep -h '^SUMMARY' $(R16_RESET_TAP)/simulator.log $(R16_RESET_TAP)/verilator.log

# a TAP that takes the result once done reads 0 at one edge must show done with every pass bit at 0
# for a passing test, and wires of 8 ns each into the TAP and into the core, over the margin of two
# core periods, must let the core start a test from a withdrawn request; each fails only its own checks
R16_RESET_TAP_BAD := $(R16_RESET_TAP)/bad
R16_EARLY_RESULT := $(R16_RESET_TAP_BAD)/early_result
R16_LONG_WIRES := $(R16_RESET_TAP_BAD)/long_wires
r16-reset-tap-bad: $(R16_SOURCE)/design.json tb/tmu_reset_tap_tb.sv
	@mkdir -p $(R16_EARLY_RESULT) $(R16_LONG_WIRES)
	sed 's/end else if (returning && !done_tck && !done_previous) begin/end else if (returning \&\& !done_tck) begin/' \
	    $(R16_SOURCE)/rtl/tmu_tap.sv > $(R16_EARLY_RESULT)/tmu_tap.sv
	grep -qxF '      end else if (returning && !done_tck) begin' $(R16_EARLY_RESULT)/tmu_tap.sv
	$(call reset_tap_files,$(R16_SOURCE),$(R16_EARLY_RESULT)/tmu_tap.sv,$(R16_EARLY_RESULT)/files.f)
	if $(call simulate_unit,$(R16_EARLY_RESULT)/files.f,tmu_reset_tap_tb,$(R16_EARLY_RESULT)/simulator.log); then \
	    echo "r16-reset-tap-bad: the TAP without done_previous passed"; exit 1; fi
	tail -1 $(R16_EARLY_RESULT)/simulator.log | grep -qx 'RESET TAP FAIL'
	grep -m 1 -E 'TAP shows done with pass 0x0000 at [0-9.]+ ns, where the test passed with 0xffff' $(R16_EARLY_RESULT)/simulator.log
	grep -m 1 -E 'reset [0-9.]+ ns before the copy: MBIST_STATUS 0x10000 \(done 1, busy 0, pass 0x0000\), where the test must be withdrawn' \
	    $(R16_EARLY_RESULT)/simulator.log
	if grep -F 'u_mbist left IDLE' $(R16_EARLY_RESULT)/simulator.log; then exit 1; fi
	$(call verilate_reset_tap,$(R16_EARLY_RESULT)/files.f,$(R16_EARLY_RESULT)/verilator)
	if $(R16_EARLY_RESULT)/verilator/tmu_reset_tap_tb > $(R16_EARLY_RESULT)/verilator.log 2>&1; then \
	    echo "r16-reset-tap-bad: the TAP without done_previous passed in Verilator"; exit 1; fi
	grep -m 1 -E 'result_pass_when_done: TAP shows done with pass 0x0000 at [0-9.]+ ns' $(R16_EARLY_RESULT)/verilator.log
	$(call reset_tap_files,$(R16_SOURCE),$(R16_SOURCE)/rtl/tmu_tap.sv,$(R16_LONG_WIRES)/files.f)
	if $(call simulate_unit,$(R16_LONG_WIRES)/files.f,tmu_reset_tap_tb +reset_wire_ns=8 +request_wire_ns=8,$(R16_LONG_WIRES)/simulator.log); then \
	    echo "r16-reset-tap-bad: wires of 8 ns passed"; exit 1; fi
	tail -1 $(R16_LONG_WIRES)/simulator.log | grep -qx 'RESET TAP FAIL'
	grep -m 1 -E 'u_mbist left IDLE at [0-9.]+ ns after the core reset at [0-9.]+ ns, with no request accepted since' $(R16_LONG_WIRES)/simulator.log
	grep -m 1 -E '8\.000 ns, 0\.050 ns after tck, 0\.050 ns before clk: request falls in the core -[0-9.]+ ns before it is sampled' \
	    $(R16_LONG_WIRES)/simulator.log
	if grep -F 'TAP shows done' $(R16_LONG_WIRES)/simulator.log; then exit 1; fi
	$(call verilate_reset_tap,$(R16_LONG_WIRES)/files.f,$(R16_LONG_WIRES)/verilator)
	if $(R16_LONG_WIRES)/verilator/tmu_reset_tap_tb +reset_wire_ns=8 +request_wire_ns=8 > $(R16_LONG_WIRES)/verilator.log 2>&1; then \
	    echo "r16-reset-tap-bad: wires of 8 ns passed in Verilator"; exit 1; fi
	grep -m 1 -E 'no_start_after_reset: u_mbist left IDLE at [0-9.]+ ns after the core reset' $(R16_LONG_WIRES)/verilator.log

# the layout stages, from the pins of the table
r16-synth r16-floorplan r16-place r16-cts r16-route r16-finish: r16-%: r16-source $(R16_PINS)
	$(R16_MAKE) $*

# the checks of continuous integration on release 1.6: the flow through global placement with
# its checks and the equivalence proof, and the early sign-off on the placed layout
r16-ci-flow: r16-source $(R16_PINS)
	$(R16_MAKE) ci-flow
r16-early: r16-ci-flow
	signoff run $(R16_CONFIG) --early $(R16_DIR)/place/4_place.def --out $(BUILD_DIR)/signoff/r16_early -j $(TOOL_THREADS)

# the last violations are repaired on the routed layout, which is then filled as release 1.5 was;
# the larger head buffers leave Metal4 under the kit's global 35% with the platform's 1.2 um between
# fill shapes (34.14%), so Metal4's fill also stands at the kit's least space, 0.6 um (MFil.b)
R16_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R16_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R16_DIR)/finish/7_final.odb
R16_FILL_VARS = $(R16_ECO_VARS) ECO2_START_DIR=$(R16_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R16_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish" FILL_SPACE_TO_FILL="Metal2=0.6 Metal4=0.6" CRITICAL_FILL_SLACK=1.0
R16_LAYOUT := $(R16_DIR)/eco2/layout
r16-fill: r16-source $(R16_PINS)
	$(R16_MAKE) $(R16_FILL_VARS) eco2-layout

# the filled layout keeps every pin of the table, shape and place; a copy of the table with one
# pin moved must be refused
r16-pins-check: r16-fill scripts/pin_table.py
	python3 scripts/pin_table.py compare --def $(R16_DIR)/eco2/finish/$(DESIGN).def --table $(R16_PIN_TABLE)
r16-pins-check-bad: r16-fill scripts/pin_table.py
	@mkdir -p $(R16_DIR)/pins/bad
	awk -F '\t' 'BEGIN {OFS = "\t"} $$1 == "match_valid" {$$10 = $$10 + 420} {print}' $(R16_PIN_TABLE) > $(R16_DIR)/pins/bad/moved.tsv
	if python3 scripts/pin_table.py compare --def $(R16_DIR)/eco2/finish/$(DESIGN).def --table $(R16_DIR)/pins/bad/moved.tsv \
	    > $(R16_DIR)/pins/bad/check.txt 2>&1; then echo "the moved pin passed"; exit 1; fi
	grep -F 'pin_table: FAIL match_valid' $(R16_DIR)/pins/bad/check.txt

# power of both workloads on the filled layout at every corner
.PHONY: r16-power r16-checks r16-gate-check r16-gate-check-bad r16-fill-bound r16-decap-report r16-spare-clock-power \
    r16-match-margin r16-signoff release-1.6-hashes r16-picture handoff-1.6 r16-lef-bad r16-current-density \
    r16-track-usage r16-track-usage-bad release-1.6 drc-extra-1.6
r16-power: r16-fill
	$(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) SCAN_NETLIST=$(R16_LAYOUT)/finish/$(DESIGN).v POWER_BENCH=$(R16_SOURCE)/tb/tmu_tb.sv \
	    power power-bad

# own checks on the filled layout: those of release 1.5, with the pins held to the table
R16_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad spare-clocked-bad
R16_SPARE_BAD_CLUSTER ?= 0
r16-checks: r16-fill r16-bench r16-bench-bad r16-reset-flags r16-reset-flags-bad r16-reset-tap r16-reset-tap-bad
	$(R16_MAKE) $(R16_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) SCAN_NETLIST=$(R16_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R16_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R16_RTL_FILES)" POWER_BENCH=$(R16_SOURCE)/tb/tmu_tb.sv \
	    SPARE_CHECK_ARGS=--clocked-flops SPARE_BAD_CLUSTER=$(R16_SPARE_BAD_CLUSTER) $(R16_CHECKS)
	$(MAKE) r16-pins-check r16-pins-check-bad r16-gate-check r16-gate-check-bad r16-track-usage r16-track-usage-bad

r16-gate-check: r16-fill scripts/gate_check.py
	python3 scripts/gate_check.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --out $(R16_DIR)/gate_check/gates.tsv
r16-gate-check-bad: r16-fill scripts/gate_check.py
	@mkdir -p $(R16_DIR)/gate_check/bad
	python3 scripts/def_rewire.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --pin 'u_realign.u_restart_gate.u_cell/SCE' \
	    --net test_mode --out $(R16_DIR)/gate_check/bad/$(DESIGN).def
	if python3 scripts/gate_check.py --def $(R16_DIR)/gate_check/bad/$(DESIGN).def --out $(R16_DIR)/gate_check/bad/gates.tsv \
	    > $(R16_DIR)/gate_check/bad/check.txt; then echo "the gate on test_mode passed"; exit 1; fi
	grep -F 'gate_check: FAIL u_realign.u_restart_gate.u_cell: test enable from' $(R16_DIR)/gate_check/bad/check.txt

# timing with the fill held at ground: setup at least +0.40 ns in func and mbist, hold at least +0.050 ns
R16_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r16
r16-fill-bound: r16-fill
	$(R16_MAKE) FILL_BOUND_BASE=$(R16_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R16_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R16_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.40 FILL_BOUND_SETUP_MODES="func mbist" fill-bound fill-bound-bad

r16-decap-report: r16-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) DECAP_POWER=$(R16_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R16_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R16_LAYOUT)/decap/added_leakage.tsv

r16-spare-clock-power: r16-fill scripts/spare_clock_power.py
	@mkdir -p $(R16_DIR)/spare_clock
	python3 scripts/spare_clock_power.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --power $(R16_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R16_DIR)/spare_clock/spare_clock_power.txt

# the match interface's worst slack at the slow corner with the sign-off's parasitics
R16_MATCH := $(R16_DIR)/match_margin
r16-match-margin: r16-fill scripts/match_margin.tcl
	@mkdir -p $(R16_MATCH)
	LAYOUT_RELEASE=1.6 MATCH_DB=$(R16_DIR)/eco2/finish/7_final.odb MATCH_SPEF=$(R16_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    MATCH_FIXED_NS=4.6 MATCH_OUT=$(R16_MATCH)/match_margin.tsv $(call layout,scripts/match_margin.tcl,$(R16_MATCH)/match_margin.log)

# current density of the supply grid at the sign-off's currents
r16-current-density: scripts/current_density.py scripts/rail_current.py
	$(MAKE) current-density rail-current-bad CURRENT_DENSITY_DEF=$(R16_DIR)/eco2/finish/$(DESIGN).def \
	    CURRENT_DENSITY_IR=$(R16_SIGNOFF_DIR)/ir CURRENT_DENSITY_OUT=$(R16_DIR)/current_density

# release 1.6's sign-off, with its own checks beside it
r16-signoff: r16-fill
	status=0; $(MAKE) r16-checks r16-power || status=1; \
	    signoff run $(R16_CONFIG) --record --out $(R16_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r16-fill-bound r16-decap-report r16-spare-clock-power r16-current-density || status=1; \
	    $(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) SIGNOFF_PARASITICS=$(R16_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) SPARE_LEAVES_DB=$(R16_DIR)/eco2/finish/7_final.odb SPARE_LEAVES_CLOCKED=1 \
	    SPARE_LEAVES_PARASITICS=$(R16_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad spare-clock-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R16_SIGNOFF_DIR)/ir IRMAP=$(R16_DIR)/irmap IR_CONFIG=$(R16_CONFIG) || status=1; \
	    $(MAKE) r16-match-margin mutant-104-proof mutant-104-proof-bad MUTANTS_DIR=$(R16_SIGNOFF_DIR)/mutants \
	    MUTANT_NETLIST_PROOF=$(R16_DIR)/mutant_netlist_proof || status=1; \
	    exit $$status

# the layout that make builds for release 1.6 must be the released one, DEF and GDS
release-1.6-hashes: r16-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --gds $(R16_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_1.6.sha256

r16-picture: r16-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R16_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R16_LAYOUT)/finish/layout.png --title "release 1.6" --out $(R16_LAYOUT)/finish/spares_decap.png

# the views of release 1.6, whose abstract keeps release 1.5's outline and a supply shape on each
# feed point; its pins are held to the table by r16-pins-check
R16_LEF := $(R16_LAYOUT)/handoff/$(DESIGN).lef
handoff-1.6: r16-fill
	$(MAKE) BUILD_DIR=$(R16_LAYOUT) $(R16_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R16_LEF) --reference $(R16_LEF) --macro $(DESIGN) --outline $(R15_OUTLINE) \
	    --taps $(R16_LAYOUT)/grid/feed_points.txt | tee $(R16_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R16_LAYOUT)/handoff/$(DESIGN).v

# the comparison must fail on a copy of the abstract 2 um narrower
r16-lef-bad: handoff-1.6
	@mkdir -p $(R16_DIR)/lef_bad
	awk '$$1 == "SIZE" {$$2 = $$2 - 2} {print}' $(R16_LEF) > $(R16_DIR)/lef_bad/$(DESIGN).lef
	if python3 scripts/lef_compare.py --lef $(R16_DIR)/lef_bad/$(DESIGN).lef --reference $(R16_LEF) --macro $(DESIGN) \
	    --outline $(R15_OUTLINE) --taps $(R16_LAYOUT)/grid/feed_points.txt > $(R16_DIR)/lef_bad/check.txt; then \
	    echo "the narrower abstract passed"; exit 1; fi
	grep -E '^lef_compare: FAIL outline .* against' $(R16_DIR)/lef_bad/check.txt

# share of each layer's tracks that the routed signal wires take over the centre
R16_CENTRE_WINDOW = $(R15_CENTRE_WINDOW)
r16-track-usage: r16-fill scripts/track_usage.py
	@mkdir -p $(R16_DIR)/track_usage
	python3 scripts/track_usage.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --window $(R16_CENTRE_WINDOW) \
	    --title "release 1.6, routed tracks over the centre" --out $(R16_DIR)/track_usage/centre.png \
	    --table $(R16_DIR)/track_usage/fullest.tsv
r16-track-usage-bad: r16-fill scripts/track_usage.py
	@mkdir -p $(R16_DIR)/track_usage/bad
	sed -E '/^NETS [0-9]+ ;/,/^END NETS/{/^NETS|^END NETS/!d}' $(R16_DIR)/eco2/finish/$(DESIGN).def > $(R16_DIR)/track_usage/bad/unrouted.def
	if python3 scripts/track_usage.py --def $(R16_DIR)/track_usage/bad/unrouted.def --out $(R16_DIR)/track_usage/bad.png \
	    --table $(R16_DIR)/track_usage/bad.tsv 2> $(R16_DIR)/track_usage/bad.txt; then echo "the layout without wires passed"; exit 1; fi
	grep -F 'has no routed signal wires' $(R16_DIR)/track_usage/bad.txt

# the kit's extra rules on the filled GDS
drc-extra-1.6: r16-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r16.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r16.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r16 -j $(TOOL_THREADS)

# release 1.6 from a clean checkout: from synthesis to the filled GDS with its own checks and
# sign-off, the current density, its views and picture; the layouts of the earlier releases are
# not rebuilt
release-1.6: r16-fill
	status=0; $(MAKE) r16-signoff R16_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r16 || status=1; \
	    $(MAKE) handoff-1.6 r16-lef-bad r16-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R16_DIR)/eco2/finish/$(DESIGN).def --gds $(R16_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R16_DIR)/release_1.6.sha256 || status=1; exit $$status

# release 2.3: release 2.2's grade at 160 MHz with release 1.6's head buffer and sampled reset
# flags, laid out anew on release 2.2's outline and pins
.PHONY: r23-source r23-bench r23-bench-bad r23-reset-flags r23-reset-flags-bad r23-reset-tap r23-reset-tap-bad r23-pins \
    r23-pin-table r23-pin-table-check r23-pins-check r23-pins-check-bad r23-synth r23-floorplan r23-place r23-cts r23-route \
    r23-finish r23-fill r23-function-signoff r23-ci-flow r23-early
R23_DIR := $(BUILD_DIR)/release_2.3
R23_PATCHES := $(R16_PATCHES) $(sort $(wildcard eco/release_2.3/*.patch))
R23_SOURCE := $(R23_DIR)/source
R23_RTL_FILES := $(R23_SOURCE)/rtl/tmu_revision_bit.sv $(patsubst rtl/%,$(R23_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))
R23_CONFIG := signoff/$(DESIGN)_r23.toml
R23_CASE_FOLDER := tests/cases/release_2.3
R23_CASES := $(wildcard $(R23_CASE_FOLDER)/*.hex)
R23_BENCH_RUNS ?= $(basename $(notdir $(R23_CASES)))
R23_PIN_TABLE := flow/pins_r22.tsv
R23_PINS := $(R23_DIR)/pins/$(DESIGN).def
R23_RELEASE_SETTINGS := flow/release_1.3.tcl flow/release_2.1.tcl flow/release_2.2.tcl flow/release_2.3.tcl
R23_SDC_DIR := constraints/release_2.3
R23_VARS = GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.3 RELEASE_SETTINGS="$(R23_RELEASE_SETTINGS)" SDC_DIR=$(R23_SDC_DIR) \
    DECAP_REGIONS=flow/virus_regions_160.tsv RTL_FILES="$(R23_RTL_FILES)" BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
    POWER_WINDOW_PS="$(GRADE_POWER_WINDOW_PS)" PINS_FROM=$(R23_PINS) BENCH_CASES="$(R23_CASES)" CLOCK_SKEW_LIMIT=0.55 \
    SYNTH_AS_RELEASED= HANDOFF_CONFIG=$(R23_CONFIG) FLOORPLAN_SETTINGS=flow/release_2.3.tcl
R23_MAKE = $(MAKE) BUILD_DIR=$(R23_DIR) $(R23_VARS)

$(eval $(call stamp,$(R23_DIR)/source_inputs.sha256,$(FROZEN_RTL_FILES) $(wildcard tb/*.sv) design.json $(R23_PATCHES) $(R23_CASES) $(R23_SDC_DIR)/func.sdc $(R23_SDC_DIR)/period.sdc scripts/eco_source.py,release_2.3))
$(R23_SOURCE)/design.json: $(R23_DIR)/source_inputs.sha256
	python3 scripts/eco_source.py $(addprefix --patch ,$(R23_PATCHES)) --clock clk=$(GRADE_PERIOD_NS) --sdc $(R23_SDC_DIR)/func.sdc \
	    --data '$(R23_CASE_FOLDER)/*.hex' $(addprefix --run ,$(R21_RUNS)) --out $(R23_SOURCE)
r23-source: $(R23_SOURCE)/design.json

# every case of release 2.3 on its RTL at the grade's period
R23_BENCH_RTL ?= $(R23_RTL_FILES)
R23_BENCH ?= $(R23_DIR)/bench
$(R23_BENCH)/files.f: $(R23_SOURCE)/design.json
	@mkdir -p $(@D)
	{ printf '%s\n' $(R23_BENCH_RTL) $(R23_SOURCE)/tb/tmu_tb.sv; \
	  printf '%s\n' $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  printf -- '-v %s\n' $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v; } > $@
$(R23_DIR)/%: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
$(R23_BENCH)/%.log: $(R23_BENCH)/files.f $(R23_CASE_FOLDER)/%.hex
	$(call simulate,$<,$*,$@.new) || { grep -m 5 -E '^(MISMATCH|BENCH)' $@.new; exit 1; }
	grep -qx 'NOTE case $(R23_CASE_FOLDER)/$*.hex' $@.new
	tail -1 $@.new | grep -qx 'BENCH PASS'
	mv $@.new $@
r23-bench: $(foreach run,$(R23_BENCH_RUNS),$(R23_BENCH)/$(run).log)
	@echo "r23-bench: $(words $(R23_BENCH_RUNS)) runs passed at $(GRADE_PERIOD_NS) ns"

# release 2.2's RTL, in its own bench with its own IDCODE, must fail release 2.3's directed case
# at the grade's period first at the burst of four edges of one domain in four cycles (segment 1),
# and lose one edge there and nine of the burst of twelve (segment 2)
R23_BAD := $(R23_DIR)/bench_bad
r23-bench-bad: BENCH_PERIOD_NS = $(GRADE_PERIOD_NS)
r23-bench-bad: $(R22_DIR)/bench/files.f
	@mkdir -p $(R23_BAD)/r22_rtl
	if $(call simulate,$<,directed +cases=$(R23_CASE_FOLDER),$(R23_BAD)/r22_rtl/directed.log); then \
	    echo "r23-bench-bad: release 2.2's RTL passed"; exit 1; fi
	tail -1 $(R23_BAD)/r22_rtl/directed.log | grep -qx 'BENCH FAIL'
	grep -qx 'NOTE case $(R23_CASE_FOLDER)/directed.hex' $(R23_BAD)/r22_rtl/directed.log
	grep -E '^MISMATCH ' $(R23_BAD)/r22_rtl/directed.log > $(R23_BAD)/r22_rtl/mismatches.txt
	head -1 $(R23_BAD)/r22_rtl/mismatches.txt | grep -E '\(segment 1, cycle [0-9]+ of it\): status_late expected 0x0 seen 0x1$$'
	test $$(grep -cE '\(segment 1, .*: edge_valid expected 0x1 seen 0x0$$' $(R23_BAD)/r22_rtl/mismatches.txt) -eq 1
	test $$(grep -cE '\(segment 2, .*: edge_valid expected 0x1 seen 0x0$$' $(R23_BAD)/r22_rtl/mismatches.txt) -eq 9
	if grep -F 'IDCODE' $(R23_BAD)/r22_rtl/mismatches.txt; then echo "r23-bench-bad: IDCODE differs"; exit 1; fi

# the reset flags between the clocks at the grade's period, in the simulator and in Verilator
R23_FLAGS := $(R23_DIR)/reset_flags
R23_UNIT_PERIOD := +clk_period_ns=$(GRADE_PERIOD_NS)
r23-reset-flags: $(R23_SOURCE)/design.json tb/tmu_reset_flag_tb.sv
	@mkdir -p $(R23_FLAGS)
	$(call reset_flag_files,$(R23_SOURCE),$(R23_FLAGS)/files.f)
	$(call simulate_unit,$(R23_FLAGS)/files.f,tmu_reset_flag_tb $(R23_UNIT_PERIOD),$(R23_FLAGS)/simulator.log)
	tail -1 $(R23_FLAGS)/simulator.log | grep -qx 'RESET FLAGS PASS'
	$(call verilate_reset_flags,$(R23_FLAGS)/files.f,$(R23_FLAGS)/verilator)
	$(R23_FLAGS)/verilator/tmu_reset_flag_tb $(R23_UNIT_PERIOD) > $(R23_FLAGS)/verilator.log 2>&1
	grep -qx 'RESET FLAGS PASS' $(R23_FLAGS)/verilator.log
	grep -h '^SUMMARY' $(R23_FLAGS)/simulator.log $(R23_FLAGS)/verilator.log

# release 2.2's flags, set at once by the other side's reset, must fail both edge assertions
R23_FLAGS_BAD := $(R23_FLAGS)/r22_rtl
r23-reset-flags-bad: $(R22_SOURCE)/design.json tb/tmu_reset_flag_tb.sv
	@mkdir -p $(R23_FLAGS_BAD)
	$(call reset_flag_files,$(R22_SOURCE),$(R23_FLAGS_BAD)/files.f)
	if $(call simulate_unit,$(R23_FLAGS_BAD)/files.f,tmu_reset_flag_tb $(R23_UNIT_PERIOD),$(R23_FLAGS_BAD)/simulator.log); then \
	    echo "r23-reset-flags-bad: release 2.2's flags passed"; exit 1; fi
	tail -1 $(R23_FLAGS_BAD)/simulator.log | grep -qx 'RESET FLAGS FAIL'
	grep -m 1 -E 'u_mbist\.tap_in_reset changed to 1 at [0-9.]+ ns, between rising edges of clk' $(R23_FLAGS_BAD)/simulator.log
	grep -m 1 -E 'u_tap\.core_in_reset changed to 1 at [0-9.]+ ns, between rising edges of tck' $(R23_FLAGS_BAD)/simulator.log
	$(call verilate_reset_flags,$(R23_FLAGS_BAD)/files.f,$(R23_FLAGS_BAD)/verilator)
	if $(R23_FLAGS_BAD)/verilator/tmu_reset_flag_tb $(R23_UNIT_PERIOD) > $(R23_FLAGS_BAD)/verilator.log 2>&1; then \
	    echo "r23-reset-flags-bad: release 2.2's flags passed in Verilator"; exit 1; fi
	grep -m 1 -E 'mbist_flag_at_clk_edge: u_mbist\.tap_in_reset changed to 1 at [0-9.]+ ns, between rising edges of clk' \
	    $(R23_FLAGS_BAD)/verilator.log

# the TAP's result when a core reset meets the copy of the pass bits, and a request left pending
# over a core reset of the minimum length, at the grade's period
R23_RESET_TAP := $(R23_DIR)/reset_tap
r23-reset-tap: $(R23_SOURCE)/design.json tb/tmu_reset_tap_tb.sv
	@mkdir -p $(R23_RESET_TAP)
	$(call reset_tap_files,$(R23_SOURCE),$(R23_SOURCE)/rtl/tmu_tap.sv,$(R23_RESET_TAP)/files.f)
	$(call simulate_unit,$(R23_RESET_TAP)/files.f,tmu_reset_tap_tb $(R23_UNIT_PERIOD),$(R23_RESET_TAP)/simulator.log)
	tail -1 $(R23_RESET_TAP)/simulator.log | grep -qx 'RESET TAP PASS'
	$(call verilate_reset_tap,$(R23_RESET_TAP)/files.f,$(R23_RESET_TAP)/verilator)
	$(R23_RESET_TAP)/verilator/tmu_reset_tap_tb $(R23_UNIT_PERIOD) > $(R23_RESET_TAP)/verilator.log 2>&1
	grep -qx 'RESET TAP PASS' $(R23_RESET_TAP)/verilator.log
	grep -h '^SUMMARY' $(R23_RESET_TAP)/simulator.log $(R23_RESET_TAP)/verilator.log

# the failing cases of release 1.6 at the grade's period: a TAP without done_previous shows done
# with every pass bit at 0, and wires of 8 ns each, over the margin of two core periods of 12.5 ns,
# let the core start a withdrawn test; release 2.2's TAP, which takes the core reset at once, makes
# no copy at the third tck edge after done when the reset comes up to 52.5 ns ahead of that edge
R23_RESET_TAP_BAD := $(R23_RESET_TAP)/bad
R23_EARLY_RESULT := $(R23_RESET_TAP_BAD)/early_result
R23_LONG_WIRES := $(R23_RESET_TAP_BAD)/long_wires
R23_TAP_R22 := $(R23_RESET_TAP_BAD)/r22_rtl
r23-reset-tap-bad: $(R23_SOURCE)/design.json $(R22_SOURCE)/design.json tb/tmu_reset_tap_tb.sv
	@mkdir -p $(R23_EARLY_RESULT) $(R23_LONG_WIRES) $(R23_TAP_R22)
	sed 's/end else if (returning && !done_tck && !done_previous) begin/end else if (returning \&\& !done_tck) begin/' \
	    $(R23_SOURCE)/rtl/tmu_tap.sv > $(R23_EARLY_RESULT)/tmu_tap.sv
	grep -qxF '      end else if (returning && !done_tck) begin' $(R23_EARLY_RESULT)/tmu_tap.sv
	$(call reset_tap_files,$(R23_SOURCE),$(R23_EARLY_RESULT)/tmu_tap.sv,$(R23_EARLY_RESULT)/files.f)
	if $(call simulate_unit,$(R23_EARLY_RESULT)/files.f,tmu_reset_tap_tb $(R23_UNIT_PERIOD),$(R23_EARLY_RESULT)/simulator.log); then \
	    echo "r23-reset-tap-bad: the TAP without done_previous passed"; exit 1; fi
	tail -1 $(R23_EARLY_RESULT)/simulator.log | grep -qx 'RESET TAP FAIL'
	grep -m 1 -E 'TAP shows done with pass 0x0000 at [0-9.]+ ns, where the test passed with 0xffff' $(R23_EARLY_RESULT)/simulator.log
	if grep -F 'u_mbist left IDLE' $(R23_EARLY_RESULT)/simulator.log; then exit 1; fi
	$(call verilate_reset_tap,$(R23_EARLY_RESULT)/files.f,$(R23_EARLY_RESULT)/verilator)
	if $(R23_EARLY_RESULT)/verilator/tmu_reset_tap_tb $(R23_UNIT_PERIOD) > $(R23_EARLY_RESULT)/verilator.log 2>&1; then \
	    echo "r23-reset-tap-bad: the TAP without done_previous passed in Verilator"; exit 1; fi
	grep -m 1 -E 'result_pass_when_done: TAP shows done with pass 0x0000 at [0-9.]+ ns' $(R23_EARLY_RESULT)/verilator.log
	$(call reset_tap_files,$(R23_SOURCE),$(R23_SOURCE)/rtl/tmu_tap.sv,$(R23_LONG_WIRES)/files.f)
	if $(call simulate_unit,$(R23_LONG_WIRES)/files.f,tmu_reset_tap_tb $(R23_UNIT_PERIOD) +reset_wire_ns=8 +request_wire_ns=8,$(R23_LONG_WIRES)/simulator.log); then \
	    echo "r23-reset-tap-bad: wires of 8 ns passed"; exit 1; fi
	tail -1 $(R23_LONG_WIRES)/simulator.log | grep -qx 'RESET TAP FAIL'
	grep -m 1 -E 'u_mbist left IDLE at [0-9.]+ ns after the core reset at [0-9.]+ ns, with no request accepted since' $(R23_LONG_WIRES)/simulator.log
	grep -m 1 -E '8\.000 ns, 0\.050 ns after tck, 0\.050 ns before clk: request falls in the core -[0-9.]+ ns before it is sampled' \
	    $(R23_LONG_WIRES)/simulator.log
	if grep -F 'TAP shows done' $(R23_LONG_WIRES)/simulator.log; then exit 1; fi
	$(call verilate_reset_tap,$(R23_LONG_WIRES)/files.f,$(R23_LONG_WIRES)/verilator)
	if $(R23_LONG_WIRES)/verilator/tmu_reset_tap_tb $(R23_UNIT_PERIOD) +reset_wire_ns=8 +request_wire_ns=8 > $(R23_LONG_WIRES)/verilator.log 2>&1; then \
	    echo "r23-reset-tap-bad: wires of 8 ns passed in Verilator"; exit 1; fi
	grep -m 1 -E 'no_start_after_reset: u_mbist left IDLE at [0-9.]+ ns after the core reset' $(R23_LONG_WIRES)/verilator.log
	$(call reset_tap_files,$(R22_SOURCE),$(R22_SOURCE)/rtl/tmu_tap.sv,$(R23_TAP_R22)/files.f)
	if $(call simulate_unit,$(R23_TAP_R22)/files.f,tmu_reset_tap_tb $(R23_UNIT_PERIOD),$(R23_TAP_R22)/simulator.log); then \
	    echo "r23-reset-tap-bad: release 2.2's TAP passed"; exit 1; fi
	tail -1 $(R23_TAP_R22)/simulator.log | grep -qx 'RESET TAP FAIL'
	grep -m 1 -E 'reset 51\.000 ns before the copy: the copy took place at [0-9.]+ ns, not at the edge placed at [0-9.]+ ns' \
	    $(R23_TAP_R22)/simulator.log

r23-function-signoff: r23-source
	signoff run $(R23_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/r23_function -j $(TOOL_THREADS)

# release 2.2's pins, which it copies from release 1.2's final layout as releases 2.0 and 2.1 do; the
# table is generated and committed, so that release 2.3 builds without the layouts of the earlier releases
r23-pin-table: scripts/pin_table.py release-1.2-hashes
	python3 scripts/pin_table.py extract --def $(ECO2)/finish/$(DESIGN).def --out $(R23_PIN_TABLE) \
	    --origin "release 1.2's final layout, whose pins releases 2.0 to 2.2 copy, by make r23-pin-table"
r23-pin-table-check: scripts/pin_table.py release-1.2-hashes
	@mkdir -p $(R23_DIR)/pins
	python3 scripts/pin_table.py extract --def $(ECO2)/finish/$(DESIGN).def --out $(R23_DIR)/pins/release_1.2.tsv \
	    --origin "release 1.2's final layout, whose pins releases 2.0 to 2.2 copy, by make r23-pin-table"
	diff $(R23_PIN_TABLE) $(R23_DIR)/pins/release_1.2.tsv
	@echo "r23-pin-table-check: $(R23_PIN_TABLE) holds the pins of release 1.2's layout"

$(R23_PINS): $(R23_PIN_TABLE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py def --table $< --design $(DESIGN) --out $@
r23-pins: $(R23_PINS)

# the layout stages, from the pins of the table
r23-synth r23-floorplan r23-place r23-cts r23-route r23-finish: r23-%: r23-source $(R23_PINS)
	$(R23_MAKE) $*

# the checks of continuous integration on release 2.3: the flow through global placement with
# its checks and the equivalence proof, and the early sign-off on the placed layout
r23-ci-flow: r23-source $(R23_PINS)
	$(R23_MAKE) ci-flow
r23-early: r23-ci-flow
	signoff run $(R23_CONFIG) --early $(R23_DIR)/place/4_place.def --out $(BUILD_DIR)/signoff/r23_early -j $(TOOL_THREADS)

# the last violations are repaired on the routed layout, which is then filled as release 2.2 was;
# the first fill took up to 0.21 ns from the setup paths under 0.2 ns and left 0.046 ns with the
# fill grounded, so the nets of the setup paths under 0.3 ns keep fill off
R23_ECO_VARS = ECO_START_CHECK= ECO_START_CONFIG=$(R23_CONFIG) ECO_START_CONFIG_ARGS="-D layout=finish" \
    ECO_HOLD_START=$(R23_DIR)/finish/7_final.odb
R23_FILL_VARS = $(R23_ECO_VARS) ECO2_START_DIR=$(R23_DIR)/eco1/finish ECO2_START_RECORD= ECO2_START_CONFIG=$(R23_CONFIG) \
    ECO2_START_CONFIG_ARGS="-D layout=eco1/finish" CRITICAL_FILL_SLACK=0.3
R23_LAYOUT := $(R23_DIR)/eco2/layout
r23-fill: r23-source $(R23_PINS)
	$(R23_MAKE) $(R23_FILL_VARS) eco2-layout

# the filled layout keeps every pin of the table, shape and place; a copy of the table with one
# pin moved must be refused
r23-pins-check: r23-fill scripts/pin_table.py
	python3 scripts/pin_table.py compare --def $(R23_DIR)/eco2/finish/$(DESIGN).def --table $(R23_PIN_TABLE)
r23-pins-check-bad: r23-fill scripts/pin_table.py
	@mkdir -p $(R23_DIR)/pins/bad
	awk -F '\t' 'BEGIN {OFS = "\t"} $$1 == "match_valid" {$$10 = $$10 + 420} {print}' $(R23_PIN_TABLE) > $(R23_DIR)/pins/bad/moved.tsv
	if python3 scripts/pin_table.py compare --def $(R23_DIR)/eco2/finish/$(DESIGN).def --table $(R23_DIR)/pins/bad/moved.tsv \
	    > $(R23_DIR)/pins/bad/check.txt 2>&1; then echo "the moved pin passed"; exit 1; fi
	grep -F 'pin_table: FAIL match_valid' $(R23_DIR)/pins/bad/check.txt

# power of both workloads on the filled layout at every corner, with the sustained run at the
# typical corner held to release 2.2's 130.0 mW
.PHONY: r23-power r23-checks r23-gate-check r23-gate-check-bad r23-fill-bound r23-decap-report r23-spare-clock-power \
    r23-match-margin r23-signoff release-2.3-hashes r23-picture handoff-2.3 r23-lef-bad r23-current-density \
    release-2.3 drc-extra-2.3
r23-power: r23-fill scripts/power_target.py
	$(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) SCAN_NETLIST=$(R23_LAYOUT)/finish/$(DESIGN).v POWER_BENCH=$(R23_SOURCE)/tb/tmu_tb.sv \
	    power power-bad
	python3 scripts/power_target.py --power $(R23_LAYOUT)/power/power.tsv --max-mw $(R22_POWER_MAX_MW) | tee $(R23_LAYOUT)/power/target.txt

# own checks on the filled layout: those of release 2.2, with the pins held to the table
R23_CHECKS := check-floorplan $(ECO2_CHECKS) spare-check spare-check-bad spare-clocked-bad
R23_SPARE_BAD_CLUSTER ?= 0
r23-checks: r23-fill r23-bench r23-bench-bad r23-reset-flags r23-reset-flags-bad r23-reset-tap r23-reset-tap-bad
	$(R23_MAKE) $(R23_FILL_VARS) eco2-rules-bad eco2-front-fill-bad
	$(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) SCAN_NETLIST=$(R23_LAYOUT)/finish/$(DESIGN).v \
	    ROUTED_SPEF=$(R23_DIR)/eco1/route/3_route.spef XCHECK_RTL="$(R23_RTL_FILES)" POWER_BENCH=$(R23_SOURCE)/tb/tmu_tb.sv \
	    SPARE_CHECK_ARGS=--clocked-flops SPARE_BAD_CLUSTER=$(R23_SPARE_BAD_CLUSTER) $(R23_CHECKS)
	$(MAKE) r23-pins-check r23-pins-check-bad r23-gate-check r23-gate-check-bad

r23-gate-check: r23-fill scripts/gate_check.py
	python3 scripts/gate_check.py --def $(R23_DIR)/eco2/finish/$(DESIGN).def --out $(R23_DIR)/gate_check/gates.tsv
r23-gate-check-bad: r23-fill scripts/gate_check.py
	@mkdir -p $(R23_DIR)/gate_check/bad
	python3 scripts/def_rewire.py --def $(R23_DIR)/eco2/finish/$(DESIGN).def --pin 'u_realign.u_restart_gate.u_cell/SCE' \
	    --net test_mode --out $(R23_DIR)/gate_check/bad/$(DESIGN).def
	if python3 scripts/gate_check.py --def $(R23_DIR)/gate_check/bad/$(DESIGN).def --out $(R23_DIR)/gate_check/bad/gates.tsv \
	    > $(R23_DIR)/gate_check/bad/check.txt; then echo "the gate on test_mode passed"; exit 1; fi
	grep -F 'gate_check: FAIL u_realign.u_restart_gate.u_cell: test enable from' $(R23_DIR)/gate_check/bad/check.txt

# timing with the fill held at ground: setup at least +0.05 ns in every mode, hold at least +0.050 ns
R23_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)_r23
r23-fill-bound: r23-fill
	$(R23_MAKE) FILL_BOUND_BASE=$(R23_DIR)/eco1/finish/$(DESIGN).def FILL_BOUND_DEF=$(R23_DIR)/eco2/finish/$(DESIGN).def \
	    FILL_BOUND_SIGNOFF=$(R23_SIGNOFF_DIR) FILL_BOUND_SETUP_MIN=0.05 FILL_BOUND_SETUP_MODES="func shift mbist" fill-bound fill-bound-bad

r23-decap-report: r23-fill scripts/added_leakage.py
	$(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) DECAP_POWER=$(R23_SIGNOFF_DIR)/power/instances.tsv decap-report decap-report-bad
	python3 scripts/added_leakage.py --def $(R23_LAYOUT)/finish/$(DESIGN).def $(LEAKAGE_LIBERTY) --out $(R23_LAYOUT)/decap/added_leakage.tsv

r23-spare-clock-power: r23-fill scripts/spare_clock_power.py
	@mkdir -p $(R23_DIR)/spare_clock
	python3 scripts/spare_clock_power.py --def $(R23_DIR)/eco2/finish/$(DESIGN).def --power $(R23_SIGNOFF_DIR)/power/instances.tsv \
	    --out $(R23_DIR)/spare_clock/spare_clock_power.txt

# the match interface's worst slack at the slow corner with the sign-off's parasitics
R23_MATCH := $(R23_DIR)/match_margin
r23-match-margin: r23-fill scripts/match_margin.tcl
	@mkdir -p $(R23_MATCH)
	GRADE=$(GRADE_NAME) LAYOUT_RELEASE=2.3 MATCH_DB=$(R23_DIR)/eco2/finish/7_final.odb \
	    MATCH_SPEF=$(R23_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef MATCH_FIXED_NS=4.6 MATCH_OUT=$(R23_MATCH)/match_margin.tsv \
	    $(call layout,scripts/match_margin.tcl,$(R23_MATCH)/match_margin.log)

# current density of the supply grid at the sign-off's currents
r23-current-density: scripts/current_density.py scripts/rail_current.py
	$(MAKE) current-density rail-current-bad CURRENT_DENSITY_DEF=$(R23_DIR)/eco2/finish/$(DESIGN).def \
	    CURRENT_DENSITY_IR=$(R23_SIGNOFF_DIR)/ir CURRENT_DENSITY_OUT=$(R23_DIR)/current_density

# release 2.3's sign-off, with its own checks beside it
r23-signoff: r23-fill
	status=0; $(MAKE) r23-checks r23-power || status=1; \
	    signoff run $(R23_CONFIG) --record --out $(R23_SIGNOFF_DIR) -j $(TOOL_THREADS) || status=1; \
	    $(MAKE) r23-fill-bound r23-decap-report r23-spare-clock-power r23-current-density || status=1; \
	    $(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) SIGNOFF_PARASITICS=$(R23_SIGNOFF_DIR)/parasitics clock-tree-signoff || status=1; \
	    $(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) SPARE_LEAVES_DB=$(R23_DIR)/eco2/finish/7_final.odb SPARE_LEAVES_CLOCKED=1 \
	    SPARE_LEAVES_PARASITICS=$(R23_SIGNOFF_DIR)/parasitics spare-leaves spare-leaves-bad spare-clock-bad || status=1; \
	    $(MAKE) ir-maps ir-maps-bad IR_DIR=$(R23_SIGNOFF_DIR)/ir IRMAP=$(R23_DIR)/irmap IR_CONFIG=$(R23_CONFIG) || status=1; \
	    $(MAKE) r23-match-margin mutant-104-proof mutant-104-proof-bad MUTANTS_DIR=$(R23_SIGNOFF_DIR)/mutants \
	    MUTANT_NETLIST_PROOF=$(R23_DIR)/mutant_netlist_proof || status=1; \
	    exit $$status

# the layout that make builds for release 2.3 must be the released one, DEF and GDS
release-2.3-hashes: r23-fill scripts/layout_hash.py
	python3 scripts/layout_hash.py --def $(R23_DIR)/eco2/finish/$(DESIGN).def --gds $(R23_DIR)/eco2/finish/$(DESIGN).gds \
	    --record eco/release_2.3.sha256

r23-picture: r23-fill scripts/spare_decap_map.py
	$(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) routed-picture
	python3 scripts/spare_decap_map.py --def $(R23_LAYOUT)/finish/$(DESIGN).def $(addprefix --lef ,$(CELL_LEFS)) \
	    --picture $(R23_LAYOUT)/finish/layout.png --title "release 2.3" --out $(R23_LAYOUT)/finish/spares_decap.png

# the views of release 2.3, whose abstract keeps release 2.2's outline and a supply shape on each
# feed point; its pins are held to the table by r23-pins-check
R23_LEF := $(R23_LAYOUT)/handoff/$(DESIGN).lef
R23_OUTLINE = $(shell awk '$$1 == "set" && $$2 ~ /^die_(width|height)$$/ {print $$3}' flow/settings.tcl)
handoff-2.3: r23-fill
	$(MAKE) BUILD_DIR=$(R23_LAYOUT) $(R23_VARS) handoff-views
	python3 scripts/lef_compare.py --lef $(R23_LEF) --reference $(R23_LEF) --macro $(DESIGN) --outline $(R23_OUTLINE) \
	    --taps $(R23_LAYOUT)/grid/feed_points.txt | tee $(R23_LAYOUT)/handoff/lef_compare.txt
	grep -q '^ *sg13g2_dfrbp_1 spare_c000_flop ' $(R23_LAYOUT)/handoff/$(DESIGN).v

# the comparison must fail on a copy of the abstract 2 um narrower
r23-lef-bad: handoff-2.3
	@mkdir -p $(R23_DIR)/lef_bad
	awk '$$1 == "SIZE" {$$2 = $$2 - 2} {print}' $(R23_LEF) > $(R23_DIR)/lef_bad/$(DESIGN).lef
	if python3 scripts/lef_compare.py --lef $(R23_DIR)/lef_bad/$(DESIGN).lef --reference $(R23_LEF) --macro $(DESIGN) \
	    --outline $(R23_OUTLINE) --taps $(R23_LAYOUT)/grid/feed_points.txt > $(R23_DIR)/lef_bad/check.txt; then \
	    echo "the narrower abstract passed"; exit 1; fi
	grep -E '^lef_compare: FAIL outline .* against' $(R23_DIR)/lef_bad/check.txt

# the kit's extra rules on the filled GDS
drc-extra-2.3: r23-fill $(BUILD_DIR)/drc_extra/$(DESIGN)_r23.toml
	signoff run $(BUILD_DIR)/drc_extra/$(DESIGN)_r23.toml --only drc --out $(BUILD_DIR)/signoff/drc_extra_r23 -j $(TOOL_THREADS)

# release 2.3 from a clean checkout: from synthesis to the filled GDS with its own checks and
# sign-off, the current density, its views and picture
release-2.3: r23-fill
	status=0; $(MAKE) r23-signoff R23_SIGNOFF_DIR=$(BUILD_DIR)/signoff/release_r23 || status=1; \
	    $(MAKE) handoff-2.3 r23-lef-bad r23-picture || status=1; \
	    python3 scripts/layout_hash.py --def $(R23_DIR)/eco2/finish/$(DESIGN).def --gds $(R23_DIR)/eco2/finish/$(DESIGN).gds \
	    --write $(R23_DIR)/release_2.3.sha256 || status=1; exit $$status
