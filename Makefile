# Stitchwort-ENC build

TOP := order_encoder
BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
PNR_DIR := $(BUILD)/pnr
HANDOFF_DIR := $(BUILD)/handoff
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_128x64

include tools/tools.mk

# Take the sources from design.json, or the RTL folder until it exists
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

NETLIST := $(SYNTH_DIR)/$(TOP).v
CELL_REPORT = $(PYTHON) scripts/cell_report.py --kit $(KIT_DIR) --top $(TOP) --max-share SLVT=25

.PHONY: all kit check-kit test synth cells equiv floorplan place ir-estimate signoff-early clean

all: synth

# Technology set-up
kit: $(KIT_DIR)/manifest.json check-kit

$(KIT_DIR)/manifest.json: scripts/setup_kit.py
	$(PYTHON) scripts/setup_kit.py --out $(KIT_DIR)

check-kit: $(KIT_DIR)/manifest.json
	$(PYTHON) scripts/check_staging.py --kit $(KIT_DIR)

test:
	$(PYTHON) tests/test_check_staging.py
	$(PYTHON) tests/test_cell_report.py
	$(PYTHON) tests/test_survivors.py
	$(PYTHON) tests/test_layout_picture.py
	$(PYTHON) tests/test_ci_steps.py
	$(PYTHON) tests/test_clock_gating.py
	$(PYTHON) tests/test_hold_census.py
	$(PYTHON) tests/test_reset_fanin.py

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(KIT_DIR)/manifest.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_RUN)
	$(SYNTH_SUMMARY)
	$(CELL_REPORT) --json $(SYNTH_DIR)/cells.json $(NETLIST) > $(SYNTH_DIR)/cells.txt; status=$$?; cat $(SYNTH_DIR)/cells.txt; exit $$status

cells: $(NETLIST)
	$(CELL_REPORT) $(NETLIST)

# Equivalence of the netlist with the RTL
equiv: $(NETLIST)
	$(EQUIV_PREPARE)
	$(EQUIV_REF)
	$(EQUIV_RUN)

# Equivalence of the template directory with its release 1.1 copy, both ways, in functional mode
EQUIV_UNIT ?= template_directory
EQUIV_UNIT_BASE ?= 7594ef2
EQUIV_UNIT_RTL ?= rtl
EQUIV_UNIT_AREA ?= equiv_unit

.PHONY: directory-equiv

directory-equiv: $(KIT_DIR)/manifest.json
	$(EQUIV_UNIT_RUN)

# ---------------------------------------------------------------------------
# Layout stages, scripts in flow/. Each stage reads the database that the one before it saved in
# build/pnr and saves its own; the floorplan, power grid and placement also write a DEF.
# ---------------------------------------------------------------------------

LAYOUT_COMMON := flow/settings.tcl flow/helpers.tcl flow/shift_delay.tcl

floorplan: $(PNR_DIR)/2_power_grid.odb

place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(LAYOUT_COMMON) flow/1_floorplan.tcl flow/pin_sides.tcl doc/pin_order.rst
	mkdir -p $(PNR_DIR)
	$(LAYOUT_RUN) -log $(PNR_DIR)/1_floorplan.log flow/1_floorplan.tcl

$(PNR_DIR)/2_power_grid.odb: $(PNR_DIR)/1_floorplan.odb flow/2_power_grid.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/2_power_grid.log flow/2_power_grid.tcl

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_power_grid.odb flow/3_scan_swap.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/3_scan_swap.log flow/3_scan_swap.tcl

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb flow/4_global_place.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/4_global_place.log flow/4_global_place.tcl

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_global_place.odb flow/5_scan_stitch.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/5_scan_stitch.log flow/5_scan_stitch.tcl

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_scan_stitch.odb flow/6_place.tcl $(FUNC_SDC)
	$(LAYOUT_RUN) -log $(PNR_DIR)/6_place.log flow/6_place.tcl

# Enable slack of every clock gate against the insertion delay below it, at the slow corner after the tree
# (GATE_STAGE=7_cts) or on a later stage, on the layout tool's estimates; on the final layout
# (GATE_STAGE=10_eco) GATE_SPEF may name sign-off's slow-corner parasitics of that layout instead
GATE_SPEF ?=
GATE_STAGE ?= 7_cts

# Power of a stage at TT with one activity on every input, to compare layouts of one netlist
POWER_STAGE ?= 7_cts

.PHONY: gate-enables power-estimate

power-estimate: $(PNR_DIR)/$(POWER_STAGE).odb scripts/power_estimate.tcl
	POWER_STAGE=$(POWER_STAGE) $(LAYOUT_RUN) -log $(PNR_DIR)/power_estimate_$(POWER_STAGE).log scripts/power_estimate.tcl \
	  > /dev/null || { tail -n 5 $(PNR_DIR)/power_estimate_$(POWER_STAGE).log; exit 1; }
	grep '^power_estimate' $(PNR_DIR)/power_estimate_$(POWER_STAGE).log

gate-enables: $(PNR_DIR)/$(GATE_STAGE).odb flow/gate_enables.tcl
	GATE_STAGE=$(GATE_STAGE) GATE_SPEF=$(GATE_SPEF) $(LAYOUT_RUN) -log $(PNR_DIR)/gate_enables_$(GATE_STAGE).log flow/gate_enables.tcl > /dev/null
	grep '^gate_enables:' $(PNR_DIR)/gate_enables_$(GATE_STAGE).log

# Setup and hold at the template directory gates' enables, at every corner on the same stage
.PHONY: directory-gates

directory-gates: $(PNR_DIR)/$(GATE_STAGE).odb tests/gating/directory_gates.tcl
	GATE_STAGE=$(GATE_STAGE) $(LAYOUT_RUN) -log $(PNR_DIR)/directory_gates_$(GATE_STAGE).log tests/gating/directory_gates.tcl > /dev/null
	grep '^directory_gates:' $(PNR_DIR)/directory_gates_$(GATE_STAGE).log

ir-estimate: $(PNR_DIR)/2_power_grid.odb flow/ir_estimate.tcl $(FUNC_SDC)
	$(LAYOUT_RUN) -log $(PNR_DIR)/ir_estimate.log flow/ir_estimate.tcl

# Clock tree, routing and finish, then the GDS from the kit copy's cell layouts and layer map
.PHONY: cts route finish gds eco

cts: $(PNR_DIR)/7_cts.odb

route: $(PNR_DIR)/8_route.odb

finish: $(PNR_DIR)/final.def

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb flow/7_cts.tcl flow/scan_order.tcl $(FUNC_SDC)
	$(LAYOUT_RUN) -log $(PNR_DIR)/7_cts.log flow/7_cts.tcl

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb flow/8_route.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/8_route.log flow/8_route.tcl

$(PNR_DIR)/9_finish.odb: $(PNR_DIR)/8_route.odb flow/9_finish.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/9_finish.log flow/9_finish.tcl

# The timing ECO on the finished layout writes the final DEF and netlist
$(PNR_DIR)/final.def: $(PNR_DIR)/9_finish.odb flow/10_eco.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/10_eco.log flow/10_eco.tcl

KLAYOUT ?= klayout
GDS_LEFS = $(abspath $(wildcard $(KIT_DIR)/lef/asap7_tech_*.lef) $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef))
GDS_CELLS = $(abspath $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*.gds))

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(PNR_DIR)/final.def -rd out_file=$@ -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd "allow_empty=fake(ram|regfile).*" \
	  -r flow/merge_gds.py > $(PNR_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/merge_gds.log; exit 1; }
	tail -n 3 $(PNR_DIR)/merge_gds.log

# The timing ECO again, on sign-off's parasitics where a quick sign-off left them, then the GDS again
eco: $(PNR_DIR)/9_finish.odb flow/10_eco.tcl
	ECO_SPEF_DIR=$(abspath $(BUILD)/signoff_quick/parasitics) $(LAYOUT_RUN) -log $(PNR_DIR)/10_eco.log flow/10_eco.tcl
	$(MAKE) -W $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist (scan flops, stitched chains, scan_en tree and repair buffers) with
# the RTL in functional mode. The netlist is written from the placed database, which stays as it is.
# ---------------------------------------------------------------------------

PLACED_NETLIST := $(PNR_DIR)/6_place.v

.PHONY: equiv-placed

$(PLACED_NETLIST): $(PNR_DIR)/6_place.odb flow/write_placed_netlist.tcl
	$(LAYOUT_RUN) -log $(PNR_DIR)/write_placed_netlist.log flow/write_placed_netlist.tcl

equiv-placed: $(PLACED_NETLIST) $(NETLIST)
	$(EQUIV_PLACED_PREPARE)
	$(EQUIV_PLACED_REF)
	$(EQUIV_PLACED_RUN)

# ---------------------------------------------------------------------------
# Testbench in the four-state simulator, each run once from reset and once from a random start state of the
# design. A run passes when it ends in BENCH PASS with no failed assertion, unknown bytes included.
# BENCH_TESTS picks the runs, BENCH_PLUSARGS adds plusargs to each (+ungrouped_bound=9, say) and SIM_SEED sets
# the start. The sign-off bench runs in Verilator (scripts/run_bench.sh), and both read the same cases in tests/cases.
# ---------------------------------------------------------------------------

BENCH_TESTS ?= workload latency templates groups sessions backpressure resets reset_sweep random short_records \
	lane_throughput
BENCH_PLUSARGS ?=
BENCH_PASSED = tail -n 1 $(SIM_BUILD)/$$test.$$start.log | grep -qx 'BENCH PASS'

.PHONY: bench-sim

bench-sim:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(RTL_FILES) $(wildcard models/*.sv) tb/$(TOP)_tb.sv > $(SIM_LIST)
	@failed=""; for test in $(BENCH_TESTS); do \
	  start=reset; $(call SIM_RUN,$$test) $(BENCH_PLUSARGS) > $(SIM_BUILD)/$$test.$$start.log 2>&1 && $(BENCH_PASSED) \
	    && echo "$$test from reset: BENCH PASS" || { echo "$$test from reset: failed"; failed="$$failed $$test"; }; \
	  start=random; $(call SIM_RANDOM_START,$$test) $(BENCH_PLUSARGS) > $(SIM_BUILD)/$$test.$$start.log 2>&1 && $(BENCH_PASSED) \
	    && echo "$$test from a random start: BENCH PASS" \
	    || { echo "$$test from a random start: failed"; failed="$$failed $$test/random"; }; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed (logs in $(SIM_BUILD))"; exit 1; }

# The bench with a probe bound into the design that watches each lane's egress buffer macro write pins and the
# offset allocator's count strobes. It holds every group header's last write to 8 cycles after the message's last
# item counted, and every ungrouped message's last beat written to 9 cycles after its last command beat. The probe
# reaches inside the design, so it stays out of the sign-off bench and runs in the simulator alone.
PROBE_TESTS ?= group_headers
PROBE_BUILD := $(BUILD)/probe

.PHONY: probe-sim

probe-sim: SIM_BUILD = $(PROBE_BUILD)
probe-sim:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(RTL_FILES) $(wildcard models/*.sv) tb/$(TOP)_tb.sv tb/egress_probe.sv > $(SIM_LIST)
	@failed=""; for test in $(PROBE_TESTS); do \
	  start=reset; $(call SIM_RUN,$$test) $(BENCH_PLUSARGS) > $(SIM_BUILD)/$$test.$$start.log 2>&1 && $(BENCH_PASSED) \
	    && echo "$$test with the write probe: BENCH PASS" \
	    || { echo "$$test with the write probe: failed"; failed="$$failed $$test"; }; \
	  grep -h '^FIGURE' $(SIM_BUILD)/$$test.$$start.log || true; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed (logs in $(SIM_BUILD))"; exit 1; }

# ---------------------------------------------------------------------------

# Early sign-off on the placed layout, else on the netlist
EARLY_INPUT = $(firstword $(wildcard $(PNR_DIR)/6_place.def) $(NETLIST))

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Sign-off of the finished layout, every check in both modes at every corner; signoff-record also writes
# the run's figures to runs/signoff.csv (SIGNOFF_FLAGS=--record), and signoff-release holds the release bars,
# under which nothing may be pending. SIGNOFF_JOBS trades time for memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_INPUTS = $(NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
# Sign-off holds the committed pin order equal to the one built from this layout ([[rebuilt]])
SIGNOFF_REBUILT = $(HANDOFF_DIR)/pin_order.rst

.PHONY: signoff signoff-record signoff-release signoff-quick picture handoff

# The own checks run in a second make, which names the layout netlist once the layout exists, and
# sign-off runs whatever they find. The clock tree check, the hold census and the timing report then read
# sign-off's parasitics of the same layout.
signoff: $(SIGNOFF_INPUTS) $(SIGNOFF_REBUILT)
	@status=0; $(MAKE) signoff-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-check CLOCK_PARASITICS=spef || status=1; \
	$(MAKE) hold-census CENSUS_PARASITICS=spef CENSUS_BOUNDS=1 || status=1; \
	$(MAKE) timing-report || status=1; \
	$(MAKE) clock-gating || status=1; \
	exit $$status

signoff-record: SIGNOFF_FLAGS = --record
signoff-record: signoff

signoff-release: SIGNOFF_FLAGS = --release
signoff-release: signoff

signoff-quick: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff_quick

# Setup and hold by clock, mode and corner on the final layout with sign-off's parasitics, one session each,
# and the worst setup paths of each clock. It reads the layout as it stands and never rebuilds it, because
# the parasitics must come from a sign-off run on that same layout; a missing SPEF or one of another layout
# fails the target.
TIMING_DIR := $(BUILD)/timing

.PHONY: timing-report timing-report-test

timing-report:
	$(PYTHON) scripts/timing_by_clock.py --tool '$(TIMING_RUN)' --out $(TIMING_DIR)

timing-report-test:
	$(PYTHON) tests/test_timing_by_clock.py --tool '$(TIMING_RUN)' --out $(TIMING_DIR)_test

# Power by group and the share of flops behind a clock gate on the final layout, from sign-off's power of
# every instance. Like the timing report it reads the layout as it stands, because the power table must come
# from a sign-off run on that same layout. A share under CLOCK_GATING_MIN_SHARE percent or an ungated flop
# that no row of the specification's table of registers without a clock gate explains fails the target.
CLOCK_GATING_DIR := $(BUILD)/clock_gating
CLOCK_GATING_MIN_SHARE ?= 80
CLOCK_GATING = $(PYTHON) scripts/clock_gating.py --netlist $(PNR_DIR)/final.v \
	--power $(BUILD)/signoff/$(TOP)/power/instances.tsv --report $(BUILD)/signoff/$(TOP)/report.json \
	--limits signoff/$(TOP).limits.toml --spec doc/specification.rst

.PHONY: clock-gating clock-gating-test

clock-gating: scripts/clock_gating.py scripts/open_items_gate.py
	$(PYTHON) scripts/open_items_gate.py clock-gating -- $(CLOCK_GATING) --min-share $(CLOCK_GATING_MIN_SHARE) \
	  --out $(CLOCK_GATING_DIR)/report.rst

clock-gating-test:
	$(PYTHON) tests/test_clock_gating.py

# Hand-off views of the final layout: the GDS, the abstract, the netlists, the pin order and the scan chain
# order, then for each corner in a session of its own sign-off's parasitics of that layout and a timing view
# on them, and for each corner and mode the constraints with their port delays resolved. Each constraints
# file is read back with the netlist and parasitics in the timer, and any warning, open endpoint or slack
# better than the committed constraints' stops the build.
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
RC_RULES := rcx_patterns
HANDOFF_LAYOUT := $(PNR_DIR)/final.def
HANDOFF_ABSTRACT := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .physical.v) $(HANDOFF_DIR)/pin_order.csv
HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).lib \
	$(HANDOFF_DIR)/$(TOP).$(corner).$(RC_RULES).spef)
HANDOFF_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(corner).$(mode).sdc))
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check.$(corner).$(mode).log))

.PHONY: handoff handoff-test

handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/pin_order.rst $(HANDOFF_DIR)/scan_chains.txt \
	$(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_CHECKS)
	$(PYTHON) scripts/handoff_gate.py $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_ABSTRACT) &: $(HANDOFF_LAYOUT) flow/11_handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	$(LAYOUT_RUN) -log $(HANDOFF_WORK)/abstract.log flow/11_handoff.tcl > /dev/null || { tail -n 5 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIR)/pin_order.rst: $(HANDOFF_DIR)/pin_order.csv scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< $@

# The clock tree stage writes the chain order that the final layout keeps. A listing newer than the final DEF
# comes from a layout that was not finished, so it stops the hand-off.
$(HANDOFF_DIR)/scan_chains.txt: $(PNR_DIR)/scan_chains.txt $(HANDOFF_LAYOUT)
	@[ ! $< -nt $(HANDOFF_LAYOUT) ] || { echo "$< is newer than $(HANDOFF_LAYOUT): finish the layout again"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).%.lib $(HANDOFF_DIR)/$(TOP).%.$(RC_RULES).spef: $(HANDOFF_LAYOUT) $(FUNC_SDC) flow/handoff_views.tcl flow/timer_settings.tcl $(TIMING_HOOK) \
	$(BUILD)/signoff/$(TOP)/parasitics/%.spef
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$* TIMING_HOOK=$(TIMING_HOOK) $(LAYOUT_RUN) -log $(HANDOFF_WORK)/views.$*.log flow/handoff_views.tcl > /dev/null \
	  || { tail -n 5 $(HANDOFF_WORK)/views.$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/views.$*.log

$(HANDOFF_DIR)/$(TOP).%.func.sdc: $(HANDOFF_DIR)/$(TOP).%.$(RC_RULES).spef $(FUNC_SDC) flow/handoff_sdc.tcl flow/handoff_slack.tcl
	HANDOFF_CORNER=$* HANDOFF_MODE=func TIMING_HOOK=$(TIMING_HOOK) $(LAYOUT_RUN) -log $(HANDOFF_WORK)/sdc.$*.func.log flow/handoff_sdc.tcl > /dev/null \
	  || { tail -n 5 $(HANDOFF_WORK)/sdc.$*.func.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/sdc.$*.func.log

$(HANDOFF_DIR)/$(TOP).%.shift.sdc: $(HANDOFF_DIR)/$(TOP).%.$(RC_RULES).spef $(SHIFT_SDC) flow/handoff_sdc.tcl flow/handoff_slack.tcl
	HANDOFF_CORNER=$* HANDOFF_MODE=shift TIMING_HOOK=$(TIMING_HOOK) $(LAYOUT_RUN) -log $(HANDOFF_WORK)/sdc.$*.shift.log flow/handoff_sdc.tcl > /dev/null \
	  || { tail -n 5 $(HANDOFF_WORK)/sdc.$*.shift.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/sdc.$*.shift.log

# A read-back that fails keeps its log under another name, so that the next make runs it again
$(HANDOFF_WORK)/check.%.log: $(HANDOFF_DIR)/$(TOP).%.sdc $(HANDOFF_DIR)/$(TOP).v flow/handoff_check.tcl \
	flow/handoff_slack.tcl scripts/handoff_gate.py
	HANDOFF_CORNER=$(basename $*) HANDOFF_MODE=$(subst .,,$(suffix $*)) TIMING_HOOK=$(TIMING_HOOK) $(LAYOUT_RUN) -log $@.failed \
	  flow/handoff_check.tcl > /dev/null; $(PYTHON) scripts/handoff_gate.py $@.failed > /dev/null \
	  || { $(PYTHON) scripts/handoff_gate.py $@.failed; exit 1; }
	mv $@.failed $@

# The read-back on bad constraints (an unknown command, a port that matches nothing, a missing output delay),
# the abstract of a layout without the keep-out's routing blockages or with a wire in the keep-out, and the
# hand-off abstract: keep-out open on M1 to M4 and out of the footprint, read with and without the OVERLAP
# layer, and cells placed and wired in its keep-out in a small die
handoff-test: $(HANDOFF_WORK)/check.SS.func.log $(HANDOFF_ABSTRACT)
	LAYOUT=$(LAYOUT) TIMING_HOOK=$(TIMING_HOOK) THREADS=$(THREADS) $(PYTHON) tests/test_handoff_check.py

# The clock-gated units and top against release 1.0 in Verilator, the template directory and top against
# release 1.1, resets asserted in directory writes and clears against release 1.1, every gate under scan_en,
# and the same benches on broken gate enables, a lost valid reset and a closed test enable (tests/gating,
# design review)
.PHONY: gating-review

gating-review:
	sh tests/gating/run_miters.sh
	sh tests/gating/run_top_miter.sh
	MITER_BASE=7594ef2 sh tests/gating/run_miters.sh template_directory
	MITER_BASE=7594ef2 sh tests/gating/run_top_miter.sh
	MITER_BASE=7594ef2 sh tests/gating/run_directory_resets.sh
	sh tests/gating/run_scan_gates.sh
	sh tests/gating/test_miter_mutant.sh
	sh tests/gating/run_wrap_coverage.sh

# Unknown directory valid bits in four-state testbench runs of the RTL and the synthesized netlist, and the same
# run on a netlist whose valid flops lost their reset
.PHONY: valid-unknowns

valid-unknowns: $(NETLIST)
	SIM=$(SIM) VALID_NETLIST=$(NETLIST) KIT_VERILOG=$(KIT_VERILOG) sh tests/gating/run_valid_unknowns.sh
	SIM=$(SIM) VALID_NETLIST=$(NETLIST) KIT_VERILOG=$(KIT_VERILOG) sh tests/gating/test_valid_unknowns.sh

# Floorplan picture of the final layout in doc/
# The final DEF is taken as it stands, so that drawing it never starts the layout flow.
PICTURE_DUMP := $(PNR_DIR)/picture.txt

picture: scripts/layout_picture.tcl scripts/layout_picture.py
	@test -f $(PNR_DIR)/final.def || { echo "picture: no $(PNR_DIR)/final.def, run make finish first"; exit 1; }
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_DUMP=$(PICTURE_DUMP) openroad -exit -no_splash -threads $(THREADS) \
	  scripts/layout_picture.tcl > $(PNR_DIR)/picture.log || { tail -n 5 $(PNR_DIR)/picture.log; exit 1; }
	grep '^picture:' $(PNR_DIR)/picture.log
	$(PYTHON) scripts/layout_picture.py --dump $(PICTURE_DUMP) --out doc/layout.png

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(PNR_DIR) $(BUILD)/equiv_placed $(BUILD)/equiv_placed_mutant

# Registers with an asynchronous clear or preset in the combinational fan-in of the write pins of every memory
# that keeps its contents through a core reset (egress buffers, message length entries, session tables and
# descriptor stores), on the synthesized netlist. Such a register can change a write between clock edges.
RESET_FANIN_DIR := $(BUILD)/reset_fanin
RESET_FANIN_LIBERTY = $(foreach flavour,$(SYNTH_FLAVOURS),$(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*) \
	$(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

.PHONY: reset-fanin

reset-fanin: $(NETLIST) scripts/reset_fanin.py
	$(PYTHON) scripts/reset_fanin.py --netlist $(NETLIST) $(foreach pattern,$(RESET_FANIN_LIBERTY),--liberty '$(pattern)') \
	  --out $(RESET_FANIN_DIR)/report.txt

# ---------------------------------------------------------------------------
# Continuous integration: function checks of sign-off, the flow through placement with its own checks,
# equivalence of the synthesized and placed netlists, early sign-off on the placed layout, and the tests of
# the project's scripts.
# ---------------------------------------------------------------------------

CI_DIR := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early placed-netlist place-checks layout-check model-test survivor-proofs \
	script-tests test-place-checks test-layout-check test-equiv-placed

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_DIR)/function

ci-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def -j $(THREADS) --out $(CI_DIR)/early

model-test:
	$(PYTHON) model/test_order_encoder.py

# Proofs that no port shows the mutants that survive the bench
survivor-proofs:
	$(PYTHON) scripts/survivors.py prove --out $(BUILD)/formal

placed-netlist: $(PLACED_NETLIST)

place-checks: $(PNR_DIR)/6_place.odb flow/place_checks.tcl scripts/place_gate.py
	mkdir -p $(CI_DIR)
	for mode in func shift; do \
	  CHECK_SDC=$(abspath constraints/$(TOP)_$$mode.sdc) $(LAYOUT_RUN) -log $(CI_DIR)/place_checks_$$mode.log \
	    flow/place_checks.tcl > /dev/null 2>&1; \
	  $(PYTHON) scripts/place_gate.py $(CI_DIR)/place_checks_$$mode.log || exit 1; \
	done

layout-check: $(PNR_DIR)/6_place.odb scripts/check_layout.tcl scripts/open_items_gate.py
	$(PYTHON) scripts/open_items_gate.py layout-check -- openroad -exit scripts/check_layout.tcl

script-tests: test-place-checks test-layout-check test-equiv-placed

test-place-checks: $(PNR_DIR)/6_place.odb
	LAYOUT=$(LAYOUT) $(PYTHON) tests/test_place_checks.py

test-layout-check: $(PNR_DIR)/6_place.odb
	$(PYTHON) tests/test_layout_check.py

test-equiv-placed: $(PLACED_NETLIST)
	$(PYTHON) tests/test_equiv_placed.py

# Steps of CI, each a make call with its own thread count and its output in build/ci/steps/STEP.log.
# CI_JOBS steps run side by side, taken in the order of CI_STEPS as their inputs become ready, so the
# early sign-off and the sign-off function checks, the two longest, come first.
CI_STEPS := ci-function kit synth place ci-early test-equiv-placed test-layout-check equiv equiv-placed \
	place-checks layout-check test-place-checks test model-test survivor-proofs reset-fanin probe-sim bench-sim
CI_JOBS ?= 4
CI_STEP_DIR := $(CI_DIR)/steps

# Thread counts, pinned so that runs repeat and sized for a runner of 16 cores. The early sign-off runs its
# six timing sessions (two modes at three corners) at once with 6. The flow and the equivalence jobs keep
# the 4 that they always had.
CI_THREADS_ci-function := 6
CI_THREADS_ci-early := 6
CI_THREADS_synth := 4
CI_THREADS_place := 4
CI_THREADS_equiv := 4
CI_THREADS_equiv-placed := 4
CI_THREADS_test-equiv-placed := 4
CI_THREADS_place-checks := 4
CI_THREADS_test-place-checks := 4

# The placement step also writes the placed netlist, so that the steps after it only read the layout
CI_TARGETS_place := place placed-netlist

# Order of the steps that share build outputs: the kit copy, the netlist, then the placed layout
ci-step-synth: ci-step-kit
ci-step-equiv ci-step-place ci-step-reset-fanin: ci-step-synth
ci-step-ci-early ci-step-place-checks ci-step-layout-check ci-step-equiv-placed ci-step-test-place-checks \
	ci-step-test-layout-check ci-step-test-equiv-placed: ci-step-place

.PHONY: $(CI_STEPS:%=ci-step-%)

$(CI_STEPS:%=ci-step-%): ci-step-%:
	@$(PYTHON) scripts/ci_steps.py run --dir $(CI_STEP_DIR) --threads $(or $(CI_THREADS_$*),1) $* -- \
	  $(MAKE) --no-print-directory $(or $(CI_TARGETS_$*),$*) THREADS=$(or $(CI_THREADS_$*),1)

# A failed step stops only the steps that need its outputs, and the summary fails the run
ci:
	@rm -rf $(CI_STEP_DIR) && mkdir -p $(CI_STEP_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS:%=ci-step-%) || status=$$?; \
	$(PYTHON) scripts/ci_steps.py summary --dir $(CI_STEP_DIR) --since $$start --make-status $$status $(CI_STEPS)

# ---------------------------------------------------------------------------
# Design-for-test checks in the simulator, run by signoff-checks ahead of sign-off. scan-sim shifts through
# every chain of the final netlist, or of a netlist written from the newest layout database where the chains
# were stitched again after the final netlist was written. xcheck looks
# for unknown control outputs after reset in the RTL, the synthesized netlist and that layout netlist.
# dft-tests shows both failing on a cut chain and on a lost reset.
# ---------------------------------------------------------------------------

DFT_DIR := $(BUILD)/dft
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LISTING := $(PNR_DIR)/scan_chains.txt
LATEST_DATABASE = $(shell ls -t $(PNR_DIR)/[0-9]*_*.odb 2>/dev/null | head -n 1)
FINAL_NETLIST = $(shell [ $(PNR_DIR)/final.v -nt $(SCAN_LISTING) ] && echo $(PNR_DIR)/final.v)
LAYOUT_NETLIST = $(or $(FINAL_NETLIST),$(if $(LATEST_DATABASE),$(DFT_DIR)/$(notdir \
	$(LATEST_DATABASE:.odb=.v)),no-layout-netlist))
SCAN_SIM_ARGS = --chains $(SCAN_LISTING) --kit-verilog $(KIT_VERILOG) --simulator '$(SCAN_SIM)'
XCHECK_ARGS = --out $(DFT_DIR)/xcheck --kit-verilog $(KIT_VERILOG)

.PHONY: scan-sim xcheck final-checks signoff-checks dft-tests no-layout-netlist

$(DFT_DIR)/%.v: $(PNR_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(DFT_DIR)
	DATABASE=$< NETLIST=$@ $(LAYOUT_RUN) -log $(DFT_DIR)/$*.log scripts/write_netlist.tcl

no-layout-netlist:
	@echo "no layout database in $(PNR_DIR) to take a netlist from"; exit 1

scan-sim: $(LAYOUT_NETLIST)
	$(PYTHON) scripts/scan_sim.py --netlist $(LAYOUT_NETLIST) $(SCAN_SIM_ARGS) --out $(DFT_DIR)/scan

xcheck: $(NETLIST) $(LAYOUT_NETLIST)
	@failed=""; \
	$(PYTHON) scripts/xcheck.py --name rtl --simulator '$(XCHECK_SIM)' $(XCHECK_ARGS) || failed="$$failed rtl"; \
	$(PYTHON) scripts/xcheck.py --name synthesized --netlist $(NETLIST) --simulator '$(XCHECK_GATE_SIM)' \
	  $(XCHECK_ARGS) || failed="$$failed synthesized"; \
	$(PYTHON) scripts/xcheck.py --name layout --netlist $(LAYOUT_NETLIST) --simulator '$(XCHECK_GATE_SIM)' \
	  $(XCHECK_ARGS) || failed="$$failed layout"; \
	[ -z "$$failed" ] || { echo "xcheck failed:$$failed"; exit 1; }

# The floorplan, keep-out, routing-layer and scan check on the final layout, routed wires included, and the
# threshold-voltage shares of the final netlist
final-checks: $(PNR_DIR)/final.def scripts/check_layout.tcl scripts/open_items_gate.py
	CHECK_DEF=$(PNR_DIR)/final.def $(PYTHON) scripts/open_items_gate.py layout-check -- openroad -exit scripts/check_layout.tcl
	$(CELL_REPORT) --physical '^(FILLER|TAPCELL|DECAP)' $(PNR_DIR)/final.v

# Slew at every clock tree pin of the final layout against each mode's clock-path limit, at every corner,
# with each clock's insertion delay and skew. Sign-off's SPEF is read where it belongs to the final DEF, else
# the layout is extracted; CLOCK_PARASITICS=spef insists on sign-off's, extract on the layout's own.
CLOCK_DIR := $(BUILD)/clock_tree
CLOCK_PARASITICS ?= auto
CLOCK_CHECK = $(PYTHON) scripts/clock_tree_check.py --layout '$(LAYOUT_RUN)' --def $(PNR_DIR)/final.def \
	--spef-dir $(BUILD)/signoff/$(TOP)/parasitics --parasitics $(CLOCK_PARASITICS)

.PHONY: clock-check clock-tests

clock-check: $(PNR_DIR)/final.def scripts/clock_tree_report.tcl scripts/clock_tree_check.py scripts/open_items_gate.py
	$(PYTHON) scripts/open_items_gate.py clock-check -- $(CLOCK_CHECK) --out $(CLOCK_DIR)

# The clock check on a tight limit, without a limit and on parasitics of another layout
clock-tests: $(PNR_DIR)/final.def
	$(PYTHON) tests/test_clock_tree_check.py --layout '$(LAYOUT_RUN)' --def $(PNR_DIR)/final.def \
	  --spef-dir $(BUILD)/signoff/$(TOP)/parasitics --out $(BUILD)/clock_tree_test

# Hold buffers by the path that they serve, cells and area by kind, and the slew of every pin at SS in both
# modes, the scan enable tree with the functional constraints' case analysis lifted, each mode in a session of
# its own. It reads the final layout or a stage database (CENSUS_LAYOUT) as it stands, with sign-off's SS
# parasitics where they belong to it, else the layout tool's extraction of a routed layout or its placement
# estimate; CENSUS_PARASITICS=spef insists on sign-off's. CENSUS_BOUNDS=1 holds the final layout to the bounds
# of release 1.2 (hold buffers, cells, worst slew), as make signoff does.
CENSUS_LAYOUT ?= $(PNR_DIR)/final.def
CENSUS_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
CENSUS_PARASITICS ?= auto
CENSUS_BOUNDS ?= 0
CENSUS_DIR = $(BUILD)/hold_census/$(basename $(notdir $(CENSUS_LAYOUT)))
CENSUS_MODES := func shift lifted

.PHONY: hold-census

hold-census: scripts/hold_census.tcl scripts/hold_census.py scripts/open_items_gate.py
	@test -f $(CENSUS_LAYOUT) || { echo "hold-census: no layout $(CENSUS_LAYOUT)"; exit 1; }
	rm -rf $(CENSUS_DIR) && mkdir -p $(CENSUS_DIR)
	@for mode in $(CENSUS_MODES); do \
	  CENSUS_MODE=$$mode CENSUS_LAYOUT=$(abspath $(CENSUS_LAYOUT)) CENSUS_SPEF=$(abspath $(CENSUS_SPEF)) \
	    CENSUS_PARASITICS=$(CENSUS_PARASITICS) CENSUS_DIR=$(abspath $(CENSUS_DIR)) \
	    $(LAYOUT_RUN) -log $(CENSUS_DIR)/$$mode.log scripts/hold_census.tcl > /dev/null \
	    || { tail -n 5 $(CENSUS_DIR)/$$mode.log; exit 1; }; \
	  grep '^hold_census' $(CENSUS_DIR)/$$mode.log; \
	done
	$(PYTHON) scripts/open_items_gate.py hold-census -- $(PYTHON) scripts/hold_census.py --dir $(CENSUS_DIR) \
	  --scan-listing $(SCAN_LISTING) --out $(CENSUS_DIR)/report.rst $(if $(filter 1,$(CENSUS_BOUNDS)),--bounds)

signoff-checks: scan-sim xcheck final-checks


dft-tests: $(LAYOUT_NETLIST)
	$(PYTHON) tests/test_scan_sim.py --netlist $(LAYOUT_NETLIST) $(SCAN_SIM_ARGS) --out $(DFT_DIR)/scan_test
	$(PYTHON) tests/test_xcheck.py --simulator '$(XCHECK_SIM)' --out $(DFT_DIR)/xcheck_test
