# ============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ============================================================================

SYN ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ  ?= eqcheck

PNR_BATCH ?= $(PNR) -no_splash -exit

# Options of laypnr's own that a grade or revision of the layout takes, in
# a folder of the same name as its flow settings (grade_1300, ...), read by
# the flow after those
PNR_SETTINGS_DIR := tools/layout
export PNR_SETTINGS := $(abspath $(PNR_SETTINGS_DIR))

BUILD   ?= build
SYN_DIR ?= $(BUILD)/syn
LIB_DIR ?= $(SYN_DIR)/lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

ASAP7_LIB  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS = AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120

# Plain copies of the kit's Liberty, one folder per corner. LVT gives every
# flip-flop and clock gate, and SLVT adds only combinational cells.
lib_names = $(foreach group,$(1),asap7sc7p5t_$(subst %,$(2),$(group)).lib)
SLVT_GROUPS = $(filter-out SEQ_%,$(LIB_GROUPS))
LIB_SS    = $(addprefix $(LIB_DIR)/ss/,$(call lib_names,$(LIB_GROUPS),LVT_SS) $(call lib_names,$(SLVT_GROUPS),SLVT_SS) fakeram_256x128.lib)
LIB_FF    = $(addprefix $(LIB_DIR)/ff/,$(call lib_names,$(LIB_GROUPS),LVT_FF) $(call lib_names,$(SLVT_GROUPS),SLVT_FF) fakeram_256x128.lib)

define copy_lib
mkdir -p $(@D)
if [ -f $(ASAP7_LIB)/$*.lib.gz ]; then zcat $(ASAP7_LIB)/$*.lib.gz > $@; else cp $(ASAP7_LIB)/$*.lib $@; fi
endef

$(LIB_DIR)/ss/%.lib:
	$(copy_lib)

$(LIB_DIR)/ff/%.lib:
	$(copy_lib)

# Layout repair may also size flip-flops to SLVT, so checks of a layout
# netlist read every group in both flavours.
LIB_SS_ALL = $(LIB_SS) $(LIB_DIR)/ss/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
LIB_FF_ALL = $(LIB_FF) $(LIB_DIR)/ff/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib

libs: $(LIB_SS_ALL) $(LIB_FF_ALL)

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEFS      = $(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES   ?= $(wildcard rtl/*.sv)
SYN_SDC     ?= constraints/flow.sdc
SYN_SDC_FILES ?= $(filter-out %_b0.sdc $(foreach other,$(GRADES) $(REVISIONS),%_$(other).sdc),$(wildcard constraints/*.sdc))
SYN_THREADS ?= 4

# The constraints source sign-off's helper, which synthesis reads only from a
# folder that it is given.
SIGNOFF_DIR ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)

syn: $(SYN_DIR)/dcmp.v

$(SYN_DIR)/dcmp.v: tools/syn.tcl $(RTL_FILES) $(SYN_SDC_FILES) $(LIB_SS)
	rm -rf $(SYN_DIR)/stages
	mkdir -p $(SYN_DIR)
	SYN_DIR=$(SYN_DIR) SYN_RTL="$(RTL_FILES)" SYN_SDC=$(SYN_SDC) SYN_SDC_DIR=$(SIGNOFF_DIR) \
	SYN_LIBS="$(filter-out %/fakeram_256x128.lib,$(LIB_SS))" SYN_MACRO_LIB=$(filter %/fakeram_256x128.lib,$(LIB_SS)) \
	SYN_LEFS="$(LEFS)" SYN_THREADS=$(SYN_THREADS) $(SYN) tools/syn.tcl > $(SYN_DIR)/syn.log 2>&1 \
	  || { tail -n 40 $(SYN_DIR)/syn.log; exit 1; }
	if grep '\[SDC-002\] [^ ]*\.sdc:' $(SYN_DIR)/syn.log; then rm -f $@; exit 1; fi
	grep -h "FLOW-040" $(SYN_DIR)/syn.log
	cat $(SYN_DIR)/counts.rpt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_NETLIST ?= $(SYN_DIR)/dcmp.v
EQ_STAGES  ?= $(SYN_DIR)/stages
EQ_DIR     ?= $(SYN_DIR)/eq
EQ_WALL_S  ?= 3600

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs in in/.
eqcheck: $(EQ_NETLIST) $(LIB_SS_ALL)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYN) ref --top dcmp $(addprefix --lib ,$(LIB_SS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module dcmp\s*\([^;]*?),\s*scan_out(\s*\))/$$1$$2/s; s/(module dcmp\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/^(\s*)output(\s.*)\bscan_out;/$$1wire$$2scan_out;/m' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	if grep -q 'output.*\<scan_out\>' $(EQ_DIR)/in/net.v; then \
	  echo "eqcheck: scan_out is still an output of $(EQ_DIR)/in/net.v" >&2; exit 1; fi
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dcmp'"; \
	  echo "verilog_design2_top: 'dcmp'"; \
	  echo "liberty_files: [$(foreach lib,$(realpath $(LIB_SS_ALL)),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	} > $(EQ_DIR)/job.yaml
	cd -P $(EQ_DIR) && $(EQ) --config job.yaml > eq.log 2>&1; status=$$?; \
	  tail -n 3 eq.log; exit $$status

# The Makefile names the check by its step
equiv: eqcheck

.PHONY: libs syn eqcheck equiv

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_DIR   ?= $(BUILD)/sim
SIM_CELLS  = $(SIM_DIR)/cells_seq_lvt.v

# The kit ships its sequential models in RVT only. A run-time copy renamed to
# LVT gives the clock gate cell that the RTL instantiates.
$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Every run of the design file's bench, four-state, at the period of its
# first clock
DESIGN_JSON ?= design.json

sim: $(SIM_CELLS)
	@files=$$(python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))'); \
	period=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])'); \
	python3 -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  $(SIM) sim --timescale 1ns/1ps -nospecify -v $(SIM_CELLS) $$files --top dcmp_tb $$args +period_ns=$$period \
	    > $(SIM_DIR)/$$name.log 2>&1; \
	  last=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  echo "sim $$name: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

.PHONY: sim

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------

CHECK_DIR    ?= $(BUILD)/checks
CELL_MODELS  ?= $(CHECK_DIR)/cells/asap7_cells.v
DESIGN_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_RUN      ?= $(SIM) sim --threads 3 --timescale 1ns/1ps

# Each bench prints one PASS line at its end, and a run without it fails
# even when the simulator exits with 0.
check_scan: $(CHECK_DIR)/scan/netlist.f $(CELL_MODELS) tests/scan_shift_tb.sv tb/fakeram_256x128_model.sv
	$(SIM_RUN) -nospecify --top scan_shift_tb tests/scan_shift_tb.sv tb/fakeram_256x128_model.sv \
	  -v $(CELL_MODELS) -F $(CHECK_DIR)/scan/netlist.f > $(CHECK_DIR)/scan/sim.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/scan/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^scan_shift PASS' $(CHECK_DIR)/scan/sim.log

check_reset: $(DESIGN_FILES) $(CELL_MODELS) tests/reset_x_tb.sv tb/fakeram_256x128_model.sv
	mkdir -p $(CHECK_DIR)/reset_x
	$(SIM_RUN) --top reset_x_tb $(DESIGN_FILES) tests/reset_x_tb.sv tb/fakeram_256x128_model.sv \
	  -v $(CELL_MODELS) > $(CHECK_DIR)/reset_x/sim.log 2>&1; status=$$?; \
	  tail -n 40 $(CHECK_DIR)/reset_x/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^reset_x PASS' $(CHECK_DIR)/reset_x/sim.log

.PHONY: check_scan check_reset

# ----------------------------------------------------------------------------
# Bench harnesses
# ----------------------------------------------------------------------------

# Own harnesses of the bench (the lockstep check, the enable duty probe)
# append their sources, the bench and its plusargs
SIM_BENCH = $(SIM_RUN) -nospecify -v $(SIM_CELLS) --top dcmp_tb
