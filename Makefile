# Apurimac-EJS build

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF := signoff
CONFIG := signoff/apurimac.toml

include tools/tools.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: trace synth floorplan global-place place cts route finish eco signoff ci views bench bench-misses collide-probes close-probes backlog-probes equiv early check-floorplan scan-shift xcheck em drc-clips clean FORCE

# Stamp an input by its content
# A stamp is rewritten only when the hash of its file changes, so a stage that
# depends on stamps is redone when an input's content changes, not its date.
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Synthesis
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/apurimac.v
SYNTH_INPUTS := $(RTL) constraints/func.sdc tools/synth.tcl

synth: $(NETLIST)

$(NETLIST): $(call stamps,$(SYNTH_INPUTS))
	$(call synthesize,$(SYNTH_DIR))

# Each unit synthesized alone, for its cell count
UNITS := pix_rx run_extract run_labeler obj_accum obj_decide win_queue valve_scan reg_file ring_if clk_rst
UNIT_DIR := $(BUILD)/units
UNIT_COUNTS := $(foreach unit,$(UNITS),$(UNIT_DIR)/$(unit)/counts.rpt)

.PHONY: synth-units
synth-units: $(UNIT_COUNTS) $(NETLIST)
	python3 scripts/unit_counts.py $(SYNTH_DIR) $(UNIT_DIR) $(UNITS)

$(UNIT_DIR)/%/counts.rpt: $(call stamps,$(SYNTH_INPUTS) constraints/unit.sdc)
	$(call synthesize_unit,$*,$(@D))

# Layout stages
# flow/flow.mk holds the rules for these files and may rename them. The stages
# take the synthesized netlist through its stamp, NETLIST_STAMP.
PNR_DIR := $(BUILD)/pnr
NETLIST_STAMP := $(call stamps,$(NETLIST))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOORPLAN_DEF := $(PNR_DIR)/2_floorplan.def
GLOBAL_PLACE_DEF := $(PNR_DIR)/3_3_place_gp.def
GLOBAL_PLACE_NETLIST := $(PNR_DIR)/3_3_place_gp.v
PLACE_DEF := $(PNR_DIR)/3_place.def
CTS_DEF := $(PNR_DIR)/4_cts.def
ROUTE_DEF := $(PNR_DIR)/5_route.def
FINAL_DEF := $(PNR_DIR)/6_final.def
FINAL_GDS := $(PNR_DIR)/6_final.gds
ECO_DEF := $(PNR_DIR)/5_3_eco.def
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEWS := $(addprefix $(VIEWS_DIR)/apurimac,.gds .lef .v _physical.v) \
         $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/apurimac_$(corner).spef $(VIEWS_DIR)/apurimac_$(corner).lib) \
         $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
$(FLOORPLAN_DEF) $(GLOBAL_PLACE_DEF) $(GLOBAL_PLACE_NETLIST) $(PLACE_DEF) $(CTS_DEF) $(ROUTE_DEF) $(FINAL_DEF) $(FINAL_GDS) $(ECO_DEF):
	@echo "flow/flow.mk is missing, so the layout stages have no rules" >&2
	@exit 1
endif

floorplan: $(FLOORPLAN_DEF)
global-place: $(GLOBAL_PLACE_DEF) $(GLOBAL_PLACE_NETLIST)
place: $(PLACE_DEF)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
finish: $(FINAL_DEF) $(FINAL_GDS)
eco: $(ECO_DEF)

# Hand-off views
# The abstract, the netlists and the timing models come from flow/views.tcl,
# which reads the final database and writes into VIEWS_DIR. Each corner's model
# is written in a session of its own, since with several corners loaded a
# model mixes their delays. Every view is read back at once by the tool that
# consumes it, and a view that does not read back is deleted.
VIEW_SCRIPTS := flow/views.tcl flow/corners.tcl
READ_SCRIPTS := scripts/read_views.tcl flow/corners.tcl

# Read back view $(2) of kind $(1) with tool $(3), corner $(4), log in VIEWS_DIR
define read_view
	@echo "read back: $(2)"
	@VIEWS_DIR=$(abspath $(VIEWS_DIR)) READ_VIEW=$(1) READ_FILE=$(abspath $(2)) READ_CORNER=$(4) \
	    $(3) -no_splash -exit scripts/read_views.tcl > $(2).read.log 2>&1; \
	    status=$$?; grep '^read:' $(2).read.log; \
	    [ $$status -eq 0 ] || echo "read back of $(2) failed with exit $$status, see $(2).read.log" >&2; \
	    exit $$status
endef

views: $(VIEWS)

# Stream with seal ring and fill, opened by KLayout
$(VIEWS_DIR)/apurimac.gds: $(FINAL_GDS) $(call stamps,scripts/read_gds.py)
	@mkdir -p $(@D)
	cp $< $@
	@echo "read back: $@"
	@klayout -b -r scripts/read_gds.py -rd gds=$(abspath $@) > $@.read.log 2>&1; \
	    status=$$?; grep '^read:' $@.read.log; exit $$status

$(VIEWS_DIR)/apurimac.lef: $(FINAL_DEF) $(VIEWS_DIR)/apurimac.v $(call stamps,$(VIEW_SCRIPTS) $(READ_SCRIPTS))
	@mkdir -p $(@D)
	$(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW=abstract $(call layout,flow/views.tcl,$(VIEWS_DIR)/abstract.log)
	$(call read_view,lef,$@,$(OPENROAD),slow)

# Netlists with and without the physical cells
$(VIEWS_DIR)/apurimac.v $(VIEWS_DIR)/apurimac_physical.v &: $(FINAL_DEF) $(call stamps,$(VIEW_SCRIPTS) $(READ_SCRIPTS))
	@mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW=netlist $(call layout,flow/views.tcl,$(VIEWS_DIR)/netlist.log)
	$(call read_view,netlist,$(VIEWS_DIR)/apurimac.v,$(OPENROAD),slow)
	$(call read_view,netlist,$(VIEWS_DIR)/apurimac_physical.v,$(OPENROAD),slow)

# Parasitics at the sign-off's extraction corners
# The open extractor gives the nominal corner (flow/views.tcl says why). The
# slow and fast corners scale every capacitance by 1.12 and 0.88 through the
# SPEF unit, as the sign-off's max and min RC corners do, and the resistances
# stay nominal.
NOMINAL_SPEF := $(VIEWS_DIR)/apurimac_nominal.spef
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

$(NOMINAL_SPEF): $(FINAL_DEF) $(call stamps,$(VIEW_SCRIPTS))
	@mkdir -p $(@D)
	$(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW=parasitics \
	    $(OPENROAD) -exit -no_splash -threads 4 -log $(VIEWS_DIR)/parasitics.log flow/views.tcl > /dev/null
	@grep -E '^\[INFO RCX-0045\]|^views:' $(VIEWS_DIR)/parasitics.log

$(VIEWS_DIR)/apurimac_%.spef: $(NOMINAL_SPEF) $(VIEWS_DIR)/apurimac.v $(call stamps,$(READ_SCRIPTS))
	head -40 $< | grep -qx '\*C_UNIT 1 PF' || { echo "$< has no C_UNIT of 1 PF to scale" >&2; exit 1; }
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	$(call read_view,spef,$@,sta,$*)

# Timing models, each from its own corner's parasitics
$(VIEWS_DIR)/apurimac_%.lib: $(VIEWS_DIR)/apurimac_%.spef $(VIEWS_DIR)/apurimac.v \
        $(call stamps,$(VIEW_SCRIPTS) $(READ_SCRIPTS) $(FUNC_SDC))
	$(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW=$* $(call layout,flow/views.tcl,$(VIEWS_DIR)/timing_$*.log)
	$(call read_view,liberty,$@,sta,$*)

$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(VIEWS_DIR)/apurimac.v $(call stamps,$(READ_SCRIPTS))
	@mkdir -p $(@D)
	cp $< $@
	$(call read_view,sdc,$@,sta,slow)

# Equivalence of the last placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equivalence

equiv: $(GLOBAL_PLACE_NETLIST) $(NETLIST)
	$(call prove,$(GLOBAL_PLACE_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR))

# Constraints and taps of the placed design
early: $(GLOBAL_PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL_PLACE_DEF)

# Floorplan and scan targets of the placed design
# The check reads the DEF named in CHECK_DEF and fails by its exit code.
FLOORPLAN_CHECK := $(firstword $(wildcard scripts/check_floorplan.*))
FLOORPLAN_CHECK_DEF ?= $(GLOBAL_PLACE_DEF)
ROUTE_CHECK ?= 0
ROUTED_DEF ?=

check-floorplan: $(FLOORPLAN_CHECK_DEF)
ifeq ($(FLOORPLAN_CHECK),)
	@echo "scripts/check_floorplan.* is missing" >&2
	@exit 1
else ifeq ($(suffix $(FLOORPLAN_CHECK)),.tcl)
	@mkdir -p $(PNR_DIR)
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) ROUTE_CHECK=$(ROUTE_CHECK) ROUTED_DEF=$(ROUTED_DEF) \
	    $(call layout,$(FLOORPLAN_CHECK),$(PNR_DIR)/check_floorplan.log)
else
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) python3 $(FLOORPLAN_CHECK)
endif

# Run and commit of the layout that a document or report is made from
# LAYOUT_RUN names the run on the command line (make pad-list LAYOUT_RUN=R8),
# which the committed pad list needs; a report left in build/ may go unnamed.
# LAYOUT_COMMIT is the checkout's unless given.
LAYOUT_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
LAYOUT_RUN ?= unnamed
LAYOUT_SOURCE = commit $(LAYOUT_COMMIT) (run $(LAYOUT_RUN))
need_run = @test "$(LAYOUT_RUN)" != unnamed || { echo "name the run of the layout, e.g. make $@ LAYOUT_RUN=R8" >&2; exit 1; }

# Pad list of the package from the routed layout and the sign-off timing
.PHONY: pad-list
pad-list: $(FINAL_DEF)
	$(need_run)
	python3 scripts/pad_list.py --def $(FINAL_DEF) --bondpad-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	    --io-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	    --pad-lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --signoff $(SIGNOFF_OUT) \
	    --source "$(LAYOUT_SOURCE)" --rst doc/pad_list.rst --csv doc/pad_list.csv

# Long buses of the routed layout against the bus plan
.PHONY: bus-report
# The timing reads the slow corner's SPEF view and the committed constraints,
# as the sign-off does.
bus-report: $(FINAL_DEF) $(VIEWS_DIR)/apurimac_slow.spef
	BUS_DEF=$(abspath $(FINAL_DEF)) BUS_SPEF=$(abspath $(VIEWS_DIR)/apurimac_slow.spef) BUS_SDC=$(abspath $(FUNC_SDC)) \
	    BUS_PLAN=doc/bus_plan.csv BUS_RUN="$(LAYOUT_RUN)" BUS_COMMIT="$(LAYOUT_COMMIT)" \
	    $(or $(OPENROAD),openroad) -exit -no_splash scripts/bus_report.tcl

# Testbench
# Each run of design.json's bench goes through the simulator in turn, with the
# kit's cell, pad and SRAM models.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach ram,256x64 256x32 256x16,-v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(ram)_c2_bm_bist.v)
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_SEED ?= 1

bench:
	@mkdir -p $(BUILD)/bench
	@python3 -c "import json; print(chr(10).join(json.load(open('design.json'))['bench']['plusargs']))" | { \
	    status=0; \
	    while read -r plusargs; do \
	        log=$(BUILD)/bench/$$(echo "$$plusargs" | sed 's/+//g; s/ /_/g').log; \
	        if $(call simulate,$(SIM_MODELS) $(BENCH_FILES),$(BENCH_TOP),$(BENCH_SEED),$$plusargs) > $$log 2>&1 \
	            && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	            echo "bench: $$plusargs: passed"; \
	        else \
	            echo "bench: $$plusargs: FAILED, see $$log"; status=1; \
	        fi; \
	    done; \
	    exit $$status; }

# Output traces of every bench run
# Each run writes every change of the chip's outputs with its time, so that two
# trees whose behaviour must not differ (a change of clocking or structure, say)
# can be compared run by run with diff -r on their trace folders.
TRACE_DIR := $(BUILD)/trace

trace:
	@mkdir -p $(TRACE_DIR)
	@python3 -c "import json; print(chr(10).join(json.load(open('design.json'))['bench']['plusargs']))" | { \
	    status=0; \
	    while read -r plusargs; do \
	        name=$$(echo "$$plusargs" | sed 's/+//g; s/ /_/g'); \
	        if $(call simulate,$(SIM_MODELS) $(BENCH_FILES) tests/trace/output_trace.sv,$(BENCH_TOP),$(BENCH_SEED),$$plusargs +trace=$(TRACE_DIR)/$$name.trace) \
	            > $(TRACE_DIR)/$$name.log 2>&1 && tail -1 $(TRACE_DIR)/$$name.log | grep -qx 'BENCH PASS'; then \
	            echo "trace: $$plusargs: $$(wc -l < $(TRACE_DIR)/$$name.trace) output changes"; \
	        else \
	            echo "trace: $$plusargs: FAILED, see $(TRACE_DIR)/$$name.log"; status=1; \
	        fi; \
	    done; \
	    exit $$status; }

# Scan shift through every chain of the routed netlist
FINAL_NETLIST := $(PNR_DIR)/6_final.v
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach ram,256x64 256x32 256x16,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(ram)_c2_bm_bist.v)

scan-shift: $(FINAL_DEF)
	$(call scan_shift,$(FINAL_NETLIST),$(SCAN_MODELS),$(BUILD)/scan/shift.log)

# Four-state check that no output is unknown after reset, on the RTL and the routed netlist
XCHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(KIT)/sg13g2_io/verilog/sg13g2_io.v -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach ram,256x64 256x32 256x16,-v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(ram)_c2_bm_bist.v)
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

xcheck: $(FINAL_DEF)
	$(call xcheck,$(DESIGN_FILES),$(XCHECK_MODELS),$(BUILD)/xcheck/rtl.log)
	$(call xcheck,tests/scan/bondpad_70x70.v $(FINAL_NETLIST),$(XCHECK_MODELS),$(BUILD)/xcheck/netlist.log)

# Collisions of the collide run, confirmed inside the core
# The sign-off bench judges the collide run at the pins only. This run binds
# tests/probes/collide_probes.sv into the core, and passes when every collision
# fell in its intended core cycle with the outcome that cycle must give.
collide-probes:
	@mkdir -p $(BUILD)/bench
	@if $(call simulate,$(SIM_MODELS) $(BENCH_FILES) tests/probes/collide_probes.sv,$(BENCH_TOP),$(BENCH_SEED),+test=collide +period_ns=6.998) \
	    > $(BUILD)/bench/collide_probes.log 2>&1 && grep -qx 'BENCH PASS' $(BUILD)/bench/collide_probes.log \
	    && grep -qx 'COLLIDE PROBES PASS' $(BUILD)/bench/collide_probes.log; then \
	    grep '^collide probes:' $(BUILD)/bench/collide_probes.log; echo "collide probes: passed"; \
	else \
	    grep -E 'MISMATCH|^collide probes:|COLLIDE PROBES' $(BUILD)/bench/collide_probes.log; \
	    echo "collide probes: FAILED, see $(BUILD)/bench/collide_probes.log"; exit 1; \
	fi

# Close to window latency of the latency case, measured inside the core
# The run binds tests/probes/close_probes.sv into the core and sends the 16
# objects of 16 columns that close on a run-free line. It passes when
# CLOSE_LATENCY_MAX reads the worst time from a close leaving the labeler to the
# write-back of its last window, and prints that figure.
close-probes:
	@mkdir -p $(BUILD)/bench
	@if $(call simulate,$(SIM_MODELS) $(BENCH_FILES) tests/probes/close_probes.sv,$(BENCH_TOP),$(BENCH_SEED),+test=close_latency +period_ns=6.998) \
	    > $(BUILD)/bench/close_probes.log 2>&1 && grep -qx 'BENCH PASS' $(BUILD)/bench/close_probes.log \
	    && grep -qx 'CLOSE PROBES PASS' $(BUILD)/bench/close_probes.log; then \
	    grep '^close probes: [0-9C]' $(BUILD)/bench/close_probes.log; echo "close probes: passed"; \
	else \
	    grep -E 'MISMATCH|^close probes: [0-9C]|CLOSE PROBES' $(BUILD)/bench/close_probes.log; \
	    echo "close probes: FAILED, see $(BUILD)/bench/close_probes.log"; exit 1; \
	fi

# Pixel FIFO backlog of the late tail cases
# The run binds tests/probes/backlog_probes.sv into the core and prints the
# peak fill of each stretch in which the FIFO holds 20 beats or more, with the
# cycles in which the labeler sheds labels. It passes when the bench run passes
# and at least one such stretch was seen.
backlog-probes:
	@mkdir -p $(BUILD)/bench
	@if $(call simulate,$(SIM_MODELS) $(BENCH_FILES) tests/probes/backlog_probes.sv,$(BENCH_TOP),$(BENCH_SEED),+test=late_tail,late_zigzag +seed=4) \
	    > $(BUILD)/bench/backlog_probes.log 2>&1 && grep -qx 'BENCH PASS' $(BUILD)/bench/backlog_probes.log \
	    && grep -qx 'BACKLOG PROBES PASS' $(BUILD)/bench/backlog_probes.log; then \
	    grep -E '^backlog probes:|late tail:' $(BUILD)/bench/backlog_probes.log; echo "backlog probes: passed"; \
	else \
	    grep -E 'MISMATCH|^backlog probes:|BACKLOG PROBES' $(BUILD)/bench/backlog_probes.log; \
	    echo "backlog probes: FAILED, see $(BUILD)/bench/backlog_probes.log"; exit 1; \
	fi

# Listed misses of the bench
# Each run here holds a check that the RTL does not yet meet, so the target
# fails until the RTL changes. Each entry is quoted, since a run may take
# several plusargs. The latency run with +latency_target=43 and the close_worst
# run with +close_target=43 judge the close to window time of 16-column objects
# whose closes the walk finds together, which the sign-off runs only print or
# judge against the derived 105 cycles.
MISS_RUNS := '+test=latency +latency_target=43' '+test=close_worst +close_target=43'

bench-misses:
	@mkdir -p $(BUILD)/bench
	@if [ -z "$(strip $(MISS_RUNS))" ]; then echo "bench misses: no listed miss remains"; fi
	@status=0; \
	for plusargs in $(MISS_RUNS); do \
	    log=$(BUILD)/bench/$$(echo "$$plusargs" | sed 's/+//g; s/ /_/g').log; \
	    if $(call simulate,$(SIM_MODELS) $(BENCH_FILES),$(BENCH_TOP),$(BENCH_SEED),$$plusargs) > $$log 2>&1 \
	        && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "bench miss: $$plusargs: passed"; \
	    else \
	        grep MISMATCH $$log; echo "bench miss: $$plusargs: FAILED, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# Functional ECO of release 1.5
# The ECO of the routed database stands as patches on rtl/ in eco/. ECO_SRC
# is a copy of rtl/, tb/ and tests/ with the patches applied, beside the tool
# and design files that the bench targets read, so that those targets run on
# it as they are. Its design.json adds the new runs to the bench, and two runs
# of the figures with VALVE_TIMING at 0x305.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/build
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RUNS := +test=valve_timing +test=valve_merge +test=valve_resets +test=valve_collide
ECO_WIDENED_RUNS := '+test=workload +seed=1 +valve_timing=305' '+test=latency +valve_timing=305'
ECO_PROBES := tests/probes/valve_timing_probes.sv
ECO_MUTANTS := eco/mutants.tsv
ECO_MAKE = $(MAKE) --no-print-directory -f $(abspath Makefile)

.PHONY: eco-src eco-bench eco-probes eco-trace eco-mutants

# Patched copy, which fails on any patch that does not apply exactly
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests tools design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply" >&2; exit 1; }; \
	    echo "eco: $$patch applied to $$(grep -c '^patching file' $(ECO_DIR)/patch.log) files"; \
	done
	@python3 -c "import json, sys; d = json.load(open('design.json')); d['bench']['plusargs'] += sys.argv[2:]; \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(ECO_SRC)/design.json $(ECO_RUNS) $(ECO_WIDENED_RUNS)

# Every bench run and the collide probes on the patched copy, the probes of the
# valve_collide run, and the unit benches
eco-bench: eco-src
	$(ECO_MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) bench collide-probes eco-probes
	sh $(ECO_SRC)/tests/units/run.sh $(ECO_BUILD)/units

# Probes of the valve_collide run, made inside the patched copy
eco-probes:
	@mkdir -p $(BUILD)/bench
	@if $(call simulate,$(SIM_MODELS) $(BENCH_FILES) $(ECO_PROBES),$(BENCH_TOP),$(BENCH_SEED),+test=valve_collide) \
	    > $(BUILD)/bench/valve_probes.log 2>&1 && grep -qx 'BENCH PASS' $(BUILD)/bench/valve_probes.log \
	    && grep -qx 'VALVE PROBES PASS' $(BUILD)/bench/valve_probes.log; then \
	    grep '^valve probes:' $(BUILD)/bench/valve_probes.log; echo "valve probes: passed"; \
	else \
	    grep -E 'MISMATCH|^valve probes:|VALVE PROBES' $(BUILD)/bench/valve_probes.log; \
	    echo "valve probes: FAILED, see $(BUILD)/bench/valve_probes.log"; exit 1; \
	fi

# Output traces of rtl/ and of the patched copy, run by run
eco-trace: eco-src
	$(MAKE) --no-print-directory trace
	$(ECO_MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) trace
	diff -r -x '*.log' -x '*valve_*' $(TRACE_DIR) $(ECO_BUILD)/trace
	@echo "eco trace: every output trace of rtl/ is identical on the patched copy"

# Mutants of the changed RTL lines, each against the new runs, the probes and
# the unit bench of the register file
eco-mutants: eco-src
	@test -s $(ECO_MUTANTS) || { echo "eco mutants: no mutants in $(ECO_MUTANTS)" >&2; exit 1; }
	@caught=0; total=0; \
	for id in $$(python3 scripts/eco_mutant.py $(ECO_MUTANTS)); do \
	    dir=$(abspath $(ECO_DIR))/mutants/$$id; \
	    python3 scripts/eco_mutant.py $(ECO_MUTANTS) $$id $(ECO_SRC) $$dir $(ECO_RUNS) || exit 1; \
	    total=$$((total + 1)); \
	    if $(ECO_MAKE) -C $$dir BUILD=$$dir/build bench eco-probes > $$dir/runs.log 2>&1 \
	        && sh $$dir/tests/units/run.sh $$dir/build/units ring_if >> $$dir/runs.log 2>&1; then \
	        echo "eco mutant $$id: SURVIVED"; \
	    else \
	        caught=$$((caught + 1)); echo "eco mutant $$id: caught, $$(grep -m1 -E '^(bench|valve probes|units): .*FAIL' $$dir/runs.log)"; \
	    fi; \
	done; \
	echo "eco mutants: $$caught of $$total caught"; \
	test $$caught -eq $$total

# Sign-off from a clean build
# The sign-off command judges the layout; the project's own checks then cover
# what it does not: scan shift, unknowns after reset, the long buses, current
# density of the grid and the floorplan targets of the placed design.
# The own checks run whatever the sign-off's verdict, and the target fails if
# either does. SIGNOFF_ARGS passes more options, such as --record, which
# writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/apurimac
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS ?=
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

signoff: finish
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k em scan-shift xcheck bus-report clock-trees check-floorplan drc-clips ROUTE_CHECK=1 ROUTED_DEF=$(FINAL_DEF) || status=1; \
	exit $$status

# Clock trees of the routed layout against their plan
# Each mode and corner is timed in a session of its own, on the routed netlist
# and the sign-off run's parasitics of that corner. doc/clock_plan.csv holds
# the bounds. The target has no layout prerequisite, because a layout rebuilt
# here would no longer match the parasitics of the last sign-off run.
CLOCK_DIR := $(BUILD)/clock_trees
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast
CLOCK_PLAN := doc/clock_plan.csv
CLOCK_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
CLOCK_SPEF_slow := $(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef
CLOCK_SPEF_fast := $(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef

.PHONY: clock-trees
clock-trees:
	@command -v sta > /dev/null || { echo "clock trees: the static timer sta is not installed" >&2; exit 1; }
	@test -s $(FINAL_NETLIST) || { echo "clock trees: no routed netlist at $(FINAL_NETLIST)" >&2; exit 1; }
	@$(foreach corner,$(CLOCK_CORNERS),test -s "$(CLOCK_SPEF_$(corner))" || \
	    { echo "clock trees: no parasitics of corner $(corner) at '$(CLOCK_SPEF_$(corner))', which make signoff writes" >&2; exit 1; };)
	@$(foreach corner,$(CLOCK_CORNERS),test "$(CLOCK_SPEF_$(corner))" -nt $(FINAL_NETLIST) || \
	    { echo "clock trees: $(CLOCK_SPEF_$(corner)) is older than $(FINAL_NETLIST), so it is of another layout" >&2; exit 1; };)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    for entry in $(foreach corner,$(CLOCK_CORNERS),$(corner):$(abspath $(CLOCK_SPEF_$(corner)))); do \
	        corner=$${entry%%:*}; \
	        CLOCK_NETLIST=$(abspath $(FINAL_NETLIST)) CLOCK_SPEF=$${entry#*:} \
	        CLOCK_SDC=$(abspath constraints)/$$mode.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        CLOCK_PLAN=$(abspath $(CLOCK_PLAN)) CLOCK_REPORT=$(abspath $(CLOCK_DIR))/$${mode}_$$corner.csv \
	            sta -threads 2 -no_splash -exit scripts/check_clock_trees.tcl > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	        grep '^clock trees:' $(CLOCK_DIR)/$${mode}_$$corner.log || status=1; \
	        tail -1 $(CLOCK_DIR)/$${mode}_$$corner.log | grep -qx "clock trees: PASS $$mode $$corner" || status=1; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "clock trees: PASS"; else echo "clock trees: FAILED, see $(CLOCK_DIR)" >&2; fi; \
	exit $$status

# Current density of the power grid, from the sign-off run's drop analysis
em:
	python3 scripts/check_em.py $(TECH_LEF) $(FINAL_DEF) $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# The kit's main and full DRC decks on clips of the final GDS
# tests/cases/drc_clips.csv lists the clips: the die corners, a bond pad, the
# core ring, an SRAM corner, the notch and core areas. The sign-off's drc
# judges the whole die.
DRC_CLIPS_DIR := $(BUILD)/drc_clips
drc-clips: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/drc_clips.py $(FINAL_GDS) tests/cases/drc_clips.csv $(DRC_CLIPS_DIR) --jobs 8

FORCE:

ci:
	bash .ci/run

clean:
	rm -rf $(SYNTH_DIR) $(UNIT_DIR) $(PNR_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(BUILD)/bench $(STAMPS)
