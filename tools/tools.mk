# Tool commands

THREADS ?= 4
PYTHON ?= python3
empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis
SYNTH ?= gatesyn
SYNTH_FLAVOURS ?= LVT SLVT
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*
SYNTH_WORDS = KIT=$(KIT_DIR) OUT=$(SYNTH_DIR) TOP=$(TOP) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) \
	SDC=$(FUNC_SDC) FILES=$(SYNTH_DIR)/rtl.f "FLAVOURS=$(SYNTH_FLAVOURS)" "MACROS=$(MACROS)" \
	"DONT_USE=$(SYNTH_DONT_USE)"
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_WORDS) 2> $(SYNTH_DIR)/synth.log \
	|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
SYNTH_SUMMARY = grep -h 'FLOW-04[012]' $(SYNTH_DIR)/synth.log || true

# Equivalence of the netlist with the RTL. eqcheck refuses paths through the build link and inputs in its
# own folder, so it runs in the real folder with its inputs one folder below.
EQUIV ?= eqcheck
EQUIV_WALL_S ?= 3600
EQUIV_REAL_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach flavour,$(SYNTH_FLAVOURS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))
EQUIV_PREPARE = rm -rf $(EQUIV_REAL_DIR) && mkdir -p $(EQUIV_REAL_DIR)/in && \
	cp $(NETLIST) $(EQUIV_REAL_DIR)/in/ && cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL_DIR)/in/stages && \
	sed -e "s|LIBERTY_FILES|$(EQUIV_LIST)|" -e "s|BUDGET_WALL_S|$(EQUIV_WALL_S)|" -e "s|THREADS|$(THREADS)|" \
	tools/eqcheck.yaml > $(EQUIV_REAL_DIR)/job.yaml
EQUIV_REF = $(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(realpath $(EQUIV_LIBS))) \
	--findings $(EQUIV_REAL_DIR)/in/ref.findings -o $(EQUIV_REAL_DIR)/in/ref.v $(abspath $(RTL_FILES)) \
	2> $(EQUIV_REAL_DIR)/ref.log
EQUIV_RUN = cd $(EQUIV_REAL_DIR) && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; tail -3 run.txt; exit $$status

# Layout. The stages that load all corners source the hook after the database, for the tool's own settings.
LAYOUT ?= laypnr
LAYOUT_HOOK ?= $(abspath tools/layout_hook.tcl)
LAYOUT_RUN = LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT) -exit -no_splash -threads $(THREADS)

# Simulation of the testbench, one run a call: $(call SIM_RUN,TEST), or from a random start state of the design
SIM ?= poppy
SIM_BUILD ?= $(BUILD)/tb
SIM_LIST = $(SIM_BUILD)/poppy.f
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1
SIM_RUN = $(SIM) sim -f $(SIM_LIST) --timescale 1ns/1ps --top $(TOP)_tb --threads $(THREADS) --seed $(SIM_SEED) \
	+test=$(1) +period_ns=$(SIM_PERIOD_NS)
SIM_RANDOM_START = $(call SIM_RUN,$(1)) --two-state=random:$(SIM_SEED) --two-state-module $(TOP)

# Equivalence of the placed netlist with the RTL in functional mode. The job holds scan_en and test_mode at 0,
# and the scan outputs are taken off the reference and off a copy of the netlist, since the RTL ties them to 0
# while the stitched chains drive them. The layout's repair adds RVT cells, so every flavour is read.
EQUIV_PLACED_NETLIST ?= $(PNR_DIR)/6_place.v
EQUIV_PLACED_AREA ?= equiv_placed
EQUIV_PLACED_REAL_DIR = $(realpath $(BUILD))/$(EQUIV_PLACED_AREA)
EQUIV_PLACED_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
EQUIV_PLACED_LIST = $(subst $(space),$(comma) ,$(foreach lib,$(realpath $(EQUIV_PLACED_LIBS)),'$(lib)'))
EQUIV_PLACED_PREPARE = rm -rf $(EQUIV_PLACED_REAL_DIR) && mkdir -p $(EQUIV_PLACED_REAL_DIR)/in && \
	$(PYTHON) scripts/remove_port.py --port scan_out $(EQUIV_PLACED_NETLIST) $(EQUIV_PLACED_REAL_DIR)/in/$(TOP).v && \
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_REAL_DIR)/in/stages && \
	sed -e "s|LIBERTY_FILES|$(EQUIV_PLACED_LIST)|" -e "s|BUDGET_WALL_S|$(EQUIV_WALL_S)|" -e "s|THREADS|$(THREADS)|" \
	tools/eqcheck_placed.yaml > $(EQUIV_PLACED_REAL_DIR)/job.yaml
EQUIV_PLACED_REF = $(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(realpath $(EQUIV_PLACED_LIBS))) \
	--remove-port scan_out --findings $(EQUIV_PLACED_REAL_DIR)/in/ref.findings -o $(EQUIV_PLACED_REAL_DIR)/in/ref.v \
	$(abspath $(RTL_FILES)) 2> $(EQUIV_PLACED_REAL_DIR)/ref.log
EQUIV_PLACED_RUN = cd $(EQUIV_PLACED_REAL_DIR) && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; tail -1 run.txt; \
	exit $$status

# Scan shift and unknown-output checks, in four states from the all-unknown start: {list} is the file list,
# {top} the bench and {chains} its chain count. Netlists run with the kit's cell models, without timing.
DFT_SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED)
SCAN_SIM = $(SIM) sim -f {list} --top {top} -GCHAINS={chains} -nospecify $(DFT_SIM_OPTIONS)
XCHECK_SIM = $(SIM) sim -f {list} --top {top} $(DFT_SIM_OPTIONS)
XCHECK_GATE_SIM = $(XCHECK_SIM) -nospecify

# Timing by clock on the final layout, one mode and corner a session, with the timer settings of the hook
TIMING_HOOK ?= $(abspath tools/timing_hook.tcl)
TIMING_RUN = TIMING_HOOK=$(TIMING_HOOK) $(LAYOUT) -exit -no_splash -threads $(THREADS)

# Equivalence of one RTL unit with its copy at another commit, both ways, with scan_en held at 0
EQUIV_UNIT_RUN = sh tools/equiv_unit.sh $(EQUIV_UNIT) $(EQUIV_UNIT_BASE) $(EQUIV_UNIT_RTL) \
	$(realpath $(BUILD))/$(EQUIV_UNIT_AREA) $(THREADS) $(EQUIV_WALL_S) $(realpath $(EQUIV_LIBS))
