# ============================================================================
# Makefile : build targets of the dcmp block
# ============================================================================

# A grade of the block, such as the 1.3 GHz grade (make GRADE=1300 ...), is
# built beside A0 in build folders of its own, from its own constraint files
# (constraints/*_<grade>.sdc), layout settings (flow/settings/grade_<grade>)
# and design file (design_<grade>.json). Without GRADE, make builds A0, and
# A0's file lists and stamps leave every grade's files out.
GRADES := 1300
GRADE  ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of the grades: $(GRADES))
endif
SYN_DIR   := build/syn_$(GRADE)
SYN_SDC   := constraints/flow_$(GRADE).sdc
SYN_SDC_FILES := constraints/clock.sdc constraints/ports.sdc $(wildcard constraints/*_$(GRADE).sdc)
DESIGN_JSON   := design_$(GRADE).json
SIM_DIR       := build/sim_$(GRADE)
CHECK_DIR     := build/checks_$(GRADE)
endif

# A revision laid out from synthesis on, such as the D0 stepping (make
# REVISION=d0 ...), is built the same way in folders of its own under
# build/<revision>, from its patched copy of the sources, its design file
# (design_<revision>.json), its layout settings (flow/settings/
# revision_<revision>) and the B0 constraints, whose targets it is built to.
REVISIONS := d0
REVISION  ?=
ifneq ($(REVISION),)
ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION=$(REVISION) is not one of the revisions: $(REVISIONS))
endif
ifneq ($(GRADE),)
$(error give GRADE or REVISION, not both)
endif
SYN_DIR       := build/$(REVISION)/syn
SYN_SDC       := constraints/flow_$(REVISION).sdc
SYN_SDC_FILES := constraints/clock.sdc constraints/ports.sdc constraints/flow.sdc constraints/flow_$(REVISION).sdc
RTL_FILES     := $(addprefix build/$(REVISION)/src/,$(wildcard rtl/*.sv))
DESIGN_JSON   := design_$(REVISION).json
SIM_DIR       := build/$(REVISION)/sim
CHECK_DIR     := build/$(REVISION)/checks
endif

include tools/tools.mk

SHELL       := /bin/bash
BUILD       := build
ifneq ($(REVISION),)
PNR_DIR     := $(BUILD)/$(REVISION)/flow
SDC_FUNC    := constraints/func_b0.sdc
SDC_SHIFT   := constraints/shift_b0.sdc
SDC_FLOW    := constraints/flow_$(REVISION).sdc
SDC_FILES   := $(filter-out $(foreach grade,$(GRADES),%_$(grade).sdc) $(foreach revision,$(filter-out $(REVISION),$(REVISIONS)),%_$(revision).sdc),$(wildcard constraints/*.sdc))
GRADE_SETTINGS = $(wildcard flow/settings/revision_$(REVISION)/common.tcl flow/settings/revision_$(REVISION)/$(1).tcl \
  $(PNR_SETTINGS_DIR)/revision_$(REVISION)/common.tcl $(PNR_SETTINGS_DIR)/revision_$(REVISION)/$(1).tcl)
REVISION_CTS_INPUTS := flow/place_spares.tcl flow/settings/spares.tcl
export FLOW_REVISION := $(REVISION)
else ifeq ($(GRADE),)
PNR_DIR     := $(BUILD)/flow
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc
SDC_FLOW    := constraints/flow.sdc
SDC_FILES   := $(filter-out %_b0.sdc $(foreach other,$(GRADES) $(REVISIONS),%_$(other).sdc),$(wildcard constraints/*.sdc))
GRADE_SETTINGS =
else
PNR_DIR     := $(BUILD)/flow_$(GRADE)
SDC_FUNC    := constraints/func_$(GRADE).sdc
SDC_SHIFT   := constraints/shift_$(GRADE).sdc
SDC_FLOW    := constraints/flow_$(GRADE).sdc
SDC_FILES   := $(SYN_SDC_FILES)
GRADE_SETTINGS = $(wildcard flow/settings/grade_$(GRADE)/common.tcl flow/settings/grade_$(GRADE)/$(1).tcl \
  $(PNR_SETTINGS_DIR)/grade_$(GRADE)/common.tcl $(PNR_SETTINGS_DIR)/grade_$(GRADE)/$(1).tcl)
export FLOW_GRADE := $(GRADE)
endif
NETLIST     := $(SYN_DIR)/dcmp.v
STAGES      := floorplan pdn scan_swap global_place scan_stitch detail_place cts route finish

export PNR_DIR   := $(abspath $(PNR_DIR))
export NETLIST   := $(abspath $(NETLIST))
export SDC_FUNC  := $(abspath $(SDC_FUNC))
export SDC_SHIFT := $(abspath $(SDC_SHIFT))
export SDC_FLOW  := $(abspath $(SDC_FLOW))

.DEFAULT_GOAL := all
.PHONY: all model sim signoff place gds report picture check_floorplan clean_pnr $(STAGES) FORCE

all: report check_floorplan

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each stage has
# a stamp holding the hashes of its inputs, and the stamp is rewritten only
# when one of them differs, so a rebuilt but identical database stops the
# chain there. A stage reads the common settings and its own file alone, so
# a change of settings restarts the flow at the stage that they belong to.
floorplan_inputs    := $(NETLIST) $(SDC_FILES) flow/pin_plan.txt
pdn_inputs          := $(PNR_DIR)/floorplan.odb
scan_swap_inputs    := $(PNR_DIR)/pdn.odb
global_place_inputs := $(PNR_DIR)/scan_swap.odb $(SDC_FILES)
scan_stitch_inputs  := $(PNR_DIR)/global_place.odb $(SDC_FILES)
detail_place_inputs := $(PNR_DIR)/scan_stitch.odb $(SDC_FILES)
cts_inputs          := $(PNR_DIR)/detail_place.odb $(SDC_FILES) $(REVISION_CTS_INPUTS)
route_inputs        := $(PNR_DIR)/cts.odb $(SDC_FILES) flow/mend.tcl
finish_inputs       := $(PNR_DIR)/route.odb $(SDC_FILES)

define stage_rules
$(PNR_DIR)/$(1).stamp: $($(1)_inputs) flow/settings/common.tcl $(wildcard flow/settings/$(1).tcl) $(call GRADE_SETTINGS,$(1)) \
  flow/$(1).tcl FORCE | $(PNR_DIR)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@echo "layout: $(1)"
	@test -n "$(PNR_BATCH)" || { echo "layout: tools/tools.mk sets no PNR_BATCH" >&2; exit 1; }
	@start=$$$$(date +%s); \
	if ! $(PNR_BATCH) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1; then \
	  tail -n 20 $(PNR_DIR)/$(1).log; exit 1; \
	fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/$(1).time

$(1): $(PNR_DIR)/$(1).odb
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

$(PNR_DIR)/placed.def: $(PNR_DIR)/detail_place.odb

$(PNR_DIR):
	mkdir -p $@

# The stages name the netlist by its absolute path
ifneq ($(NETLIST),$(SYN_DIR)/dcmp.v)
$(NETLIST): $(SYN_DIR)/dcmp.v ;
endif

place: $(PNR_DIR)/placed.def

# A revision's clock tree stage writes the list of the spares that it placed
ifneq ($(REVISION),)
$(PNR_DIR)/spares.txt: $(PNR_DIR)/cts.odb
	@test -f $@
endif

# The finishing stage writes these beside its database. The recipe makes
# make look at them again, so that the GDS follows a new final DEF.
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/finish.odb
	@test -f $@

# The layout is streamed from the final DEF with the cells' own GDS. Only
# the SRAM may stay an empty cell, since the platform ships no layout of it.
GDS_ALLOW_EMPTY := fakeram.*

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	@echo "layout: gds"
	@test -n "$(PYTHON_EXE)" || { echo "layout: PYTHON_EXE is not set" >&2; exit 1; }
	@$(PYTHON_EXE) flow/gds.py --allow-empty '$(GDS_ALLOW_EMPTY)' $(PNR_DIR)/final.def $@.tmp \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@

gds: $(PNR_DIR)/final.gds

ifeq ($(GRADE),)

# ---------------------------------------------------------------------------
# Grades
# ---------------------------------------------------------------------------

# A grade's layout is built by a make of its own (GRADE=<grade>), whose
# stages follow the content of their inputs, so asking for its files here
# only builds what changed.
define grade_rules
$(addprefix $(BUILD)/flow_$(1)/,finish.odb final.gds final.def final.v): grade_$(1) ;

grade_$(1):
	@$$(MAKE) --no-print-directory GRADE=$(1) gds $(BUILD)/flow_$(1)/final.v

.PHONY: grade_$(1)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

ifeq ($(REVISION),)

# ---------------------------------------------------------------------------
# Revisions laid out from synthesis on
# ---------------------------------------------------------------------------

# As a grade's, a revision's layout is built by a make of its own
# (REVISION=<revision>), which builds only what changed.
define revision_rules
$(addprefix $(BUILD)/$(1)/flow/,finish.odb final.gds final.def final.v spares.txt): $(1) ;

$(1):
	@$$(MAKE) --no-print-directory REVISION=$(1) gds $(BUILD)/$(1)/flow/final.v $(BUILD)/$(1)/flow/spares.txt

.PHONY: $(1)
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

endif

# ---------------------------------------------------------------------------
# B0 stepping
# ---------------------------------------------------------------------------

# The ECO starts from the finished A0 database, whose stages stay as they
# are, and writes the B0 views and its change list into build/eco. The B0
# constraints read A0's and tighten them, and only the ECO depends on them.
ECO_DIR     := $(BUILD)/eco
SDC_B0      := $(wildcard constraints/*_b0.sdc)
SDC_FLOW_B0 := constraints/flow_b0.sdc
export ECO_DIR     := $(abspath $(ECO_DIR))
export SDC_FLOW_B0 := $(abspath $(SDC_FLOW_B0))
eco_inputs  := $(PNR_DIR)/finish.odb $(SDC_FILES) $(SDC_B0) flow/settings/route.tcl flow/settings/finish.tcl \
               scripts/extract.tcl

$(eval $(call stage_rules,eco))

$(ECO_DIR)/b0.def $(ECO_DIR)/b0.v $(ECO_DIR)/b0_changes.txt: $(PNR_DIR)/eco.odb
	@test -f $@

$(ECO_DIR)/b0.gds: $(ECO_DIR)/b0.def flow/gds.py
	@echo "layout: b0 gds"
	@$(PYTHON_EXE) flow/gds.py --allow-empty '$(GDS_ALLOW_EMPTY)' $< $@.tmp \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@

b0: $(ECO_DIR)/b0.gds $(ECO_DIR)/b0.v $(ECO_DIR)/b0_changes.txt

# The B0 layout against the routed A0 layout: changes within the limits
# of the stepping, and the supply wiring as in A0. The layouts are taken
# as they stand, never rebuilt, so that a damaged copy can be judged too.
check_b0:
	tclsh scripts/check_b0.tcl $(PNR_DIR)/final.def $(ECO_DIR)/b0.def

.PHONY: b0 check_b0

# ---------------------------------------------------------------------------
# C0 revision: B0 with spare cells
# ---------------------------------------------------------------------------

# The spares take filler sites of B0's routed layout, and only their tie
# nets are routed, in a session where every other wire is held. A cell
# whose pins the held wires shut in, or whose own M2 they touch, is placed
# again without that site, until the tie nets route clean.
C0_DIR          := $(BUILD)/c0
C0_ATTEMPTS     := 16
export C0_DIR_ABS := $(abspath $(C0_DIR))
c0_inputs       := $(PNR_DIR)/eco.odb flow/spares.tcl flow/settings/spares.tcl flow/held_route.tcl \
                   flow/splice_def.py flow/revision_views.tcl flow/settings/common.tcl flow/settings/route.tcl \
                   flow/settings/finish.tcl

$(C0_DIR):
	mkdir -p $@

$(C0_DIR)/c0.stamp: $(c0_inputs) FORCE | $(C0_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(C0_DIR)/c0.def: $(C0_DIR)/c0.stamp
	@echo "layout: c0 spares"
	@test -n "$(PNR_BATCH)" || { echo "layout: tools/tools.mk sets no PNR_BATCH" >&2; exit 1; }
	@rm -f $(C0_DIR)/blocked_sites.txt $(C0_DIR)/held_route.log
	@touch $(C0_DIR)/blocked_sites.txt
	@for attempt in $$(seq $(C0_ATTEMPTS)); do \
	  blocked=$$(wc -l < $(C0_DIR)/blocked_sites.txt); \
	  C0_DIR=$(C0_DIR_ABS) C0_BLOCKED=$(C0_DIR_ABS)/blocked_sites.txt $(PNR_BATCH) flow/spares.tcl \
	    > $(C0_DIR)/spares.log 2>&1 || { tail -n 20 $(C0_DIR)/spares.log; exit 1; }; \
	  if HELD_DEF=$(C0_DIR_ABS)/c0_placed.def HELD_NETS=$(C0_DIR_ABS)/c0_tie_nets.txt \
	    HELD_OUTPUT=$(C0_DIR_ABS)/c0_ties.def HELD_DIR=$(C0_DIR_ABS)/held HELD_BLOCKED=$(C0_DIR_ABS)/blocked_sites.txt \
	    $(PNR_BATCH) flow/held_route.tcl > $(C0_DIR)/held_route.log 2>&1; then \
	    echo "layout: c0 tie nets routed at attempt $$attempt"; break; \
	  fi; \
	  [ $$(wc -l < $(C0_DIR)/blocked_sites.txt) -gt $$blocked ] || { tail -n 20 $(C0_DIR)/held_route.log; exit 1; }; \
	  grep -h '^held_route: ' $(C0_DIR)/held_route.log | tail -n 1; \
	  [ $$attempt -lt $(C0_ATTEMPTS) ] || { echo "layout: c0 tie nets unrouted after $(C0_ATTEMPTS) attempts" >&2; exit 1; }; \
	done
	@grep '^spares: [0-9]' $(C0_DIR)/spares.log
	@python3 flow/splice_def.py $(C0_DIR)/c0_placed.def $(C0_DIR)/c0_ties.def $(C0_DIR)/c0_tie_nets.txt $@.tmp
	@mv -f $@.tmp $@

$(C0_DIR)/c0_spares.txt $(C0_DIR)/c0_tie_nets.txt: $(C0_DIR)/c0.def
	@test -f $@

$(C0_DIR)/c0.v $(C0_DIR)/c0.odb: $(C0_DIR)/c0.def
	@REVISION_DEF=$(abspath $<) $(PNR_BATCH) flow/revision_views.tcl > $(C0_DIR)/views.log 2>&1 \
	  || { tail -n 20 $(C0_DIR)/views.log; exit 1; }
	@test -f $@

$(C0_DIR)/c0.gds: $(C0_DIR)/c0.def flow/gds.py
	@echo "layout: c0 gds"
	@$(PYTHON_EXE) flow/gds.py --allow-empty '$(GDS_ALLOW_EMPTY)' $< $@.tmp \
	  > $(C0_DIR)/gds.log 2>&1 || { tail -n 20 $(C0_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@

c0: $(C0_DIR)/c0.gds $(C0_DIR)/c0.v $(C0_DIR)/c0_spares.txt

.PHONY: c0

# ---------------------------------------------------------------------------
# C1 revision sources
# ---------------------------------------------------------------------------

# C1's RTL and bench are the released ones with the patches of eco/ applied,
# in a copy under build/c1/src. A file of the copy is rewritten only when
# its content changes, so that synthesis and the bench follow content.
C1_DIR      := $(BUILD)/c1
C1_SRC      := $(C1_DIR)/src
C1_PATCHES  := eco/c1_rtl.patch $(wildcard eco/c1_tb.patch)
C1_RTL      := $(addprefix $(C1_SRC)/,$(wildcard rtl/*.sv))

$(C1_SRC)/copy.stamp: $(wildcard rtl/*.sv tb/*.sv) $(C1_PATCHES) FORCE
	@rm -rf $(C1_SRC).new
	@mkdir -p $(C1_SRC).new
	@cp -r rtl tb $(C1_SRC).new/
	@for patch in $(C1_PATCHES); do \
	  patch -s -p1 -d $(C1_SRC).new < $$patch || { echo "c1: $$patch does not apply" >&2; exit 1; }; \
	done
	@mkdir -p $(C1_SRC)
	@cd $(C1_SRC).new && find . -type f | sort | while read -r file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp -f $$file ../src/$$file; echo "c1: $$file"; }; \
	done
	@rm -rf $(C1_SRC).new
	@sha256sum $(C1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(C1_RTL): $(C1_SRC)/copy.stamp ;

c1_src: $(C1_SRC)/copy.stamp

# C1's netlist is synthesized from the patched copy by the same script and
# constraints as A0's
C1_SYN_DIR := $(C1_DIR)/syn

ifeq ($(SYN_DIR),$(BUILD)/syn)
$(C1_SYN_DIR)/dcmp.v: $(C1_RTL)
	@$(MAKE) --no-print-directory $@ SYN_DIR=$(C1_SYN_DIR) RTL_FILES="$(C1_RTL)"
endif

c1_syn: $(C1_SYN_DIR)/dcmp.v

.PHONY: c1_src c1_syn

# ---------------------------------------------------------------------------
# C1 mutants
# ---------------------------------------------------------------------------

# Each deliberate bug of tests/faults/c1_*.patch is applied to its own copy
# of C1's sources, and every run of C1's bench goes against it. A run that
# fails kills the mutant; a patch that does not apply, or a run that gives
# no verdict, fails the target.
C1_MUTANTS := $(sort $(wildcard tests/faults/c1_*.patch))

c1_mutants: $(C1_SRC)/copy.stamp
	@MAKE="$(MAKE)" bash tests/c1_mutants.sh $(C1_SRC) $(C1_DIR)/mutants design_c1.json $(C1_MUTANTS)

.PHONY: c1_mutants

# ---------------------------------------------------------------------------
# C1 revision: metal-only change on C0
# ---------------------------------------------------------------------------

# The change takes C0's spares, and each attempt is proved equivalent to
# C1's synthesized netlist before its changed nets are routed with every
# other wire held. Spares near the markers of an attempt that does not
# route clean are left out of the next.
C1_ATTEMPTS := 6
C1_EQ_DIR   := $(C1_DIR)/eq_patched
c1_inputs   := $(C0_DIR)/c0.odb $(C0_DIR)/c0_spares.txt $(C1_SYN_DIR)/dcmp.v flow/c1_patch.tcl \
               flow/settings/c1_patch.tcl flow/held_route.tcl flow/splice_def.py flow/revision_views.tcl \
               flow/settings/common.tcl flow/settings/route.tcl flow/settings/finish.tcl

$(C1_DIR)/c1.stamp: $(c1_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(C1_DIR)/c1.def: $(C1_DIR)/c1.stamp
	@echo "layout: c1 change"
	@test -n "$(PNR_BATCH)" || { echo "layout: tools/tools.mk sets no PNR_BATCH" >&2; exit 1; }
	@rm -f $(C1_DIR)/excluded_spares.txt $(C1_DIR)/held_route.log
	@touch $(C1_DIR)/excluded_spares.txt
	@c1=$(abspath $(C1_DIR)); \
	for attempt in $$(seq $(C1_ATTEMPTS)); do \
	  excluded=$$(wc -l < $(C1_DIR)/excluded_spares.txt); \
	  C0_DIR=$(C0_DIR_ABS) C1_DIR=$$c1 C1_EXCLUDED=$$c1/excluded_spares.txt $(PNR_BATCH) flow/c1_patch.tcl \
	    > $(C1_DIR)/patch.log 2>&1 || { tail -n 20 $(C1_DIR)/patch.log; exit 1; }; \
	  grep '^c1_patch: ' $(C1_DIR)/patch.log; \
	  $(MAKE) --no-print-directory eqcheck RTL_FILES=$(C1_SYN_DIR)/dcmp.v EQ_NETLIST=$(C1_DIR)/c1_patched.v \
	    EQ_STAGES=$(C1_SYN_DIR)/stages EQ_DIR=$(C1_EQ_DIR) > $(C1_DIR)/eq_patched.log 2>&1 \
	    || { tail -n 20 $(C1_DIR)/eq_patched.log; echo "layout: the c1 patch is not proved equivalent" >&2; exit 1; }; \
	  echo "layout: c1 patch of attempt $$attempt proved equivalent to C1's synthesized netlist"; \
	  if HELD_DEF=$$c1/c1_patched.def HELD_NETS=$$c1/c1_changed_nets.txt HELD_OUTPUT=$$c1/c1_routed_nets.def \
	    HELD_DIR=$$c1/held HELD_BLOCKED=$$c1/excluded_spares.txt \
	    $(PNR_BATCH) flow/held_route.tcl > $(C1_DIR)/held_route.log 2>&1; then \
	    echo "layout: c1 changed nets routed at attempt $$attempt"; break; \
	  fi; \
	  grep -h '^held_route: ' $(C1_DIR)/held_route.log | tail -n 1; \
	  [ $$(wc -l < $(C1_DIR)/excluded_spares.txt) -gt $$excluded ] || { tail -n 20 $(C1_DIR)/held_route.log; exit 1; }; \
	  [ $$attempt -lt $(C1_ATTEMPTS) ] || { echo "layout: c1 nets unrouted after $(C1_ATTEMPTS) attempts" >&2; exit 1; }; \
	done
	@python3 flow/splice_def.py $(C1_DIR)/c1_patched.def $(C1_DIR)/c1_routed_nets.def $(C1_DIR)/c1_changed_nets.txt $@.tmp
	@mv -f $@.tmp $@

$(C1_DIR)/c1_changes.txt: $(C1_DIR)/c1.def
	@test -f $@

$(C1_DIR)/c1.v $(C1_DIR)/c1.odb: $(C1_DIR)/c1.def
	@REVISION_DEF=$(abspath $<) $(PNR_BATCH) flow/revision_views.tcl > $(C1_DIR)/views.log 2>&1 \
	  || { tail -n 20 $(C1_DIR)/views.log; exit 1; }
	@test -f $@

$(C1_DIR)/c1.gds: $(C1_DIR)/c1.def flow/gds.py
	@echo "layout: c1 gds"
	@$(PYTHON_EXE) flow/gds.py --allow-empty '$(GDS_ALLOW_EMPTY)' $< $@.tmp \
	  > $(C1_DIR)/gds.log 2>&1 || { tail -n 20 $(C1_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	@mv -f $@.tmp $@

c1: $(C1_DIR)/c1.gds $(C1_DIR)/c1.v $(C1_DIR)/c1_changes.txt

.PHONY: c1

# ---------------------------------------------------------------------------
# D0 revision sources
# ---------------------------------------------------------------------------

# D0's RTL is C1's with the clock gates of eco/d0_rtl.patch on top, and its
# bench is C1's, in a copy under build/d0/src that is rewritten file by file
# only where the content changes.
D0_DIR      := $(BUILD)/d0
D0_SRC      := $(D0_DIR)/src
D0_PATCHES  := eco/c1_rtl.patch eco/c1_tb.patch eco/d0_rtl.patch
D0_RTL      := $(addprefix $(D0_SRC)/,$(wildcard rtl/*.sv))

$(D0_SRC)/copy.stamp: $(wildcard rtl/*.sv tb/*.sv) $(D0_PATCHES) FORCE
	@rm -rf $(D0_SRC).new
	@mkdir -p $(D0_SRC).new
	@cp -r rtl tb $(D0_SRC).new/
	@for patch in $(D0_PATCHES); do \
	  patch -s -p1 -d $(D0_SRC).new < $$patch || { echo "d0: $$patch does not apply" >&2; exit 1; }; \
	done
	@mkdir -p $(D0_SRC)
	@cd $(D0_SRC).new && find . -type f | sort | while read -r file; do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp -f $$file ../src/$$file; echo "d0: $$file"; }; \
	done
	@rm -rf $(D0_SRC).new
	@sha256sum $(D0_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(D0_RTL): $(D0_SRC)/copy.stamp ;

d0_src: $(D0_SRC)/copy.stamp

# D0's netlist comes from the patched copy with A0's synthesis script and
# D0's flow constraints, which hold B0's targets from synthesis on
D0_SYN_DIR := $(D0_DIR)/syn

ifeq ($(REVISION),)
$(D0_SYN_DIR)/dcmp.v: $(D0_RTL)
	@$(MAKE) --no-print-directory REVISION=d0 $@
endif

d0_syn: $(D0_SYN_DIR)/dcmp.v

# Each deliberate bug of the clock gate enables in tests/faults/d0_*.patch
# goes against every run of D0's bench, each in its own copy of D0's sources
D0_MUTANTS := $(sort $(filter-out %/d0_tready_late.patch,$(wildcard tests/faults/d0_*.patch)))

d0_mutants: $(D0_SRC)/copy.stamp
	@MAKE="$(MAKE)" bash tests/c1_mutants.sh $(D0_SRC) $(D0_DIR)/mutants design_d0.json $(D0_MUTANTS)

.PHONY: d0_src d0_syn d0_mutants

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each revision's views follow the content of its database and constraints,
# as the layout stages do. Each timing model and each mode's constraints
# are written in a session of their own, B0's from its own constraints.
# The SPEF comes from OpenROAD's extraction, the one that the transition
# checks and sign-off run, and serves every corner, since the kit has one
# set of RC rules.
VIEW_DIR := $(BUILD)/views
VIEWS    := dcmp.gds dcmp.lef dcmp.def dcmp.v dcmp_ss.lib dcmp_ff.lib \
            dcmp.spef dcmp_func.sdc dcmp_shift.sdc

view_a0_db     := $(PNR_DIR)/finish.odb
view_a0_layout := $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(PNR_DIR)/final.v
view_a0_suffix :=

view_b0_db     := $(PNR_DIR)/eco.odb
view_b0_layout := $(ECO_DIR)/b0.gds $(ECO_DIR)/b0.def $(ECO_DIR)/b0.v
view_b0_suffix := _b0

define view_rules
view_$(1)_sdc := $(abspath constraints/func$(view_$(1)_suffix).sdc constraints/shift$(view_$(1)_suffix).sdc)

$(VIEW_DIR)/$(1):
	mkdir -p $$@

$(VIEW_DIR)/$(1)/views.stamp: $(view_$(1)_db) $(view_$(1)_layout) $$(view_$(1)_sdc) $(SDC_FILES) \
  flow/settings/common.tcl flow/views_model.tcl flow/views_sdc.tcl scripts/extract.tcl FORCE | $(VIEW_DIR)/$(1)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(VIEW_DIR)/$(1)/views.done: $(VIEW_DIR)/$(1)/views.stamp
	@echo "views: $(1) timing models, LEF, SPEF, constraints"
	@test -n "$(PNR_BATCH)" || { echo "views: tools/tools.mk sets no PNR_BATCH" >&2; exit 1; }
	@CLOCK_LAYOUT=$(abspath $(word 2,$(view_$(1)_layout))) CLOCK_SPEF=$(abspath $(VIEW_DIR)/$(1))/dcmp.spef \
	  openroad -no_splash -exit scripts/extract.tcl > $(VIEW_DIR)/$(1)/extract.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/$(1)/extract.log; exit 1; }
	@for corner in ss ff; do \
	  VIEW_DB=$(view_$(1)_db) VIEW_SDC=$$(firstword $$(view_$(1)_sdc)) VIEW_CORNER=$$$$corner \
	  VIEW_DIR=$(abspath $(VIEW_DIR)/$(1)) $(PNR_BATCH) flow/views_model.tcl > $(VIEW_DIR)/$(1)/model_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/$(1)/model_$$$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  VIEW_DB=$(view_$(1)_db) VIEW_SDC=$(abspath constraints)/$$$${mode}$(view_$(1)_suffix).sdc VIEW_MODE=$$$$mode \
	  VIEW_DIR=$(abspath $(VIEW_DIR)/$(1)) $(PNR_BATCH) flow/views_sdc.tcl > $(VIEW_DIR)/$(1)/sdc_$$$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/$(1)/sdc_$$$$mode.log; exit 1; }; \
	done
	@for file in $(view_$(1)_layout); do cp -f $$$$file $(VIEW_DIR)/$(1)/dcmp.$$$${file##*.}; done
	@for view in $(VIEWS); do \
	  test -s $(VIEW_DIR)/$(1)/$$$$view || { echo "views: $(1)/$$$$view is missing or empty" >&2; exit 1; }; \
	done
	@touch $$@
endef

# Each grade's views come from its finished layout, built by a make of its
# own, and its own constraints.
$(foreach grade,$(GRADES),$(eval view_$(grade)_db     := $(BUILD)/flow_$(grade)/finish.odb))
$(foreach grade,$(GRADES),$(eval view_$(grade)_layout := $(addprefix $(BUILD)/flow_$(grade)/,final.gds final.def final.v)))
$(foreach grade,$(GRADES),$(eval view_$(grade)_suffix := _$(grade)))

# C0 and C1 take B0's constraints, whose limits they share
view_c0_db     := $(C0_DIR)/c0.odb
view_c0_layout := $(C0_DIR)/c0.gds $(C0_DIR)/c0.def $(C0_DIR)/c0.v
view_c0_suffix := _b0
view_c1_db     := $(C1_DIR)/c1.odb
view_c1_layout := $(C1_DIR)/c1.gds $(C1_DIR)/c1.def $(C1_DIR)/c1.v
view_c1_suffix := _b0

# D0 is laid out from synthesis on, to B0's targets, whose constraints it
# takes
view_d0_db     := $(BUILD)/d0/flow/finish.odb
view_d0_layout := $(addprefix $(BUILD)/d0/flow/,final.gds final.def final.v)
view_d0_suffix := _b0

VIEW_REVISIONS := a0 b0 $(GRADES) c0 c1 d0

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

# Pins and outline are frozen for B0, C0 and C1 and held to A0's for every
# grade and for D0, so their abstracts and DEF pins must equal A0's.
views: $(foreach revision,$(VIEW_REVISIONS),$(VIEW_DIR)/$(revision)/views.done)
	@for revision in $(filter-out a0,$(VIEW_REVISIONS)); do \
	  cmp -s $(VIEW_DIR)/a0/dcmp.lef $(VIEW_DIR)/$$revision/dcmp.lef || { \
	    echo "views: $$revision/dcmp.lef differs from a0/dcmp.lef" >&2; \
	    diff $(VIEW_DIR)/a0/dcmp.lef $(VIEW_DIR)/$$revision/dcmp.lef | head -n 20; exit 1; }; \
	  echo "views: $$revision/dcmp.lef equals a0/dcmp.lef"; \
	done
	@for revision in $(VIEW_REVISIONS); do \
	  sed -n -e '/^DIEAREA/p' -e '/^PINS/,/^END PINS/p' $(VIEW_DIR)/$$revision/dcmp.def > $(VIEW_DIR)/$$revision/pins.def; \
	done
	@for revision in $(filter-out a0,$(VIEW_REVISIONS)); do \
	  cmp -s $(VIEW_DIR)/a0/pins.def $(VIEW_DIR)/$$revision/pins.def || { \
	    echo "views: the die area or pins of $$revision/dcmp.def differ from a0's" >&2; \
	    diff $(VIEW_DIR)/a0/pins.def $(VIEW_DIR)/$$revision/pins.def | head -n 20; exit 1; }; \
	  echo "views: die area and $$(grep -c '^ *- ' $(VIEW_DIR)/$$revision/pins.def) pins of $$revision/dcmp.def equal a0's"; \
	done
	@ls -l $(foreach revision,$(VIEW_REVISIONS),$(VIEW_DIR)/$(revision)) | grep -E ' dcmp|:$$'

.PHONY: views

endif


# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------

$(PNR_DIR)/reports/placed_summary.txt: $(PNR_DIR)/detail_place.odb flow/report.tcl flow/settings/common.tcl $(SDC_FILES)
	@echo "layout: report"
	@test -n "$(PNR_BATCH)" || { echo "layout: tools/tools.mk sets no PNR_BATCH" >&2; exit 1; }
	@$(PNR_BATCH) flow/report.tcl > $(PNR_DIR)/report.log 2>&1 || { tail -n 20 $(PNR_DIR)/report.log; exit 1; }
	@cat $@

report: $(PNR_DIR)/reports/placed_summary.txt

picture: $(PNR_DIR)/placed.def
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $(PNR_DIR)/placed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# Pictures of C0 with its spares marked and of C1 with its changed nets
# marked, for the documents
spare_pictures: $(C0_DIR)/c0.def $(C0_DIR)/c0_spares.txt $(C1_DIR)/c1.def flow/mark_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "spare_pictures: PYTHON_EXE is not set" >&2; exit 1; }
	$(PYTHON_EXE) flow/mark_picture.py $(C0_DIR)/c0.def doc/images/dcmp_c0_spares.png --spares $(C0_DIR)/c0_spares.txt
	$(PYTHON_EXE) flow/mark_picture.py $(C1_DIR)/c1.def doc/images/dcmp_c1_changes.png --nets $(C1_DIR)/c1_changed_nets.txt

.PHONY: spare_pictures

# Picture of D0's routed layout with its spares marked
d0_picture: $(BUILD)/d0/flow/final.def $(BUILD)/d0/flow/spares.txt flow/mark_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "d0_picture: PYTHON_EXE is not set" >&2; exit 1; }
	$(PYTHON_EXE) flow/mark_picture.py $(BUILD)/d0/flow/final.def doc/images/dcmp_d0_routed.png \
	  --spares $(BUILD)/d0/flow/spares.txt

.PHONY: d0_picture

clean_pnr:
	rm -rf $(PNR_DIR)

# ---------------------------------------------------------------------------
# Other levels
# ---------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The layout under check, by default the placed design. A routed DEF, or
# an .odb of the router, can be given on the command line. The scan netlist
# is written anew on every run, so that it always follows that layout.
CHECK_LAYOUT ?= $(PNR_DIR)/placed.def

# The spare list of a layout with spare cells. The checks skip the unused
# spares that it names and judge the used ones as logic.
SPARE_LIST ?=

$(CELL_MODELS): scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $@

$(CHECK_DIR)/scan/netlist.f: $(CHECK_LAYOUT) scripts/scan_netlist.tcl scripts/spare_list.tcl flow/settings.tcl FORCE
	mkdir -p $(@D)
	SCAN_LAYOUT=$(CHECK_LAYOUT) SCAN_DIR=$(@D) SPARE_LIST=$(SPARE_LIST) $(PNR_BATCH) scripts/scan_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }
	grep -E '^(INFO  |scan_netlist:)' $(@D)/netlist.log

check_metrics: $(CHECK_LAYOUT)
	METRICS_LAYOUT=$(CHECK_LAYOUT) SPARE_LIST=$(SPARE_LIST) $(PNR_BATCH) scripts/layout_metrics.tcl

check_clock: $(CHECK_LAYOUT)
	METRICS_LAYOUT=$(CHECK_LAYOUT) SPARE_LIST=$(SPARE_LIST) $(PNR_BATCH) scripts/clock_tree.tcl

# The floorplan check reads a DEF only.
check_floorplan: $(CHECK_LAYOUT)
	CHECK_DEF=$(abspath $<) openroad -no_splash -exit scripts/check_floorplan.tcl

# Clock network transition at SS and FF, each corner in a session of its
# own, on a routed layout. Its parasitics come from OpenROAD's extraction,
# the one that sign-off runs, because the layout tool's own extraction read
# the transition at the far end of the long SRAM clock feeds up to 18 ps
# lower. CLOCK_SPEF can name a SPEF instead, with % standing for SS or FF.
CLOCK_CORNERS ?= ss ff
CLOCK_SPEF    ?=

check_clock_slew: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/clock_slew
	@spef='$(CLOCK_SPEF)'; \
	if [ -z "$$spef" ]; then \
	  spef=$(CHECK_DIR)/clock_slew/extracted.spef; \
	  CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_SPEF=$$spef openroad -no_splash -exit scripts/extract.tcl \
	    > $(CHECK_DIR)/clock_slew/extract.log 2>&1 || { tail -n 20 $(CHECK_DIR)/clock_slew/extract.log; exit 1; }; \
	fi; \
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECK_DIR)/clock_slew/$$corner.log; \
	  CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_DIR=$(CHECK_DIR)/clock_slew \
	    $(PNR_BATCH) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $$log; \
	  grep -Eq '^(PASS|FAIL)  clock_slew_' $$log || tail -n 20 $$log; \
	  grep -q '^PASS  clock_slew_' $$log || status=1; \
	done; \
	exit $$status

# Read, write and hold timing of each SRAM bank on a routed layout, one
# corner a session, under the B0 constraints, to which D0 is also built.
# The parasitics come from the extraction above. Its SPEF is kept with the
# layout's hash and reused while the layout stays the same, and RAM_SPEF
# can name another SPEF of the same layout, with % standing for SS or FF.
RAM_CORNERS ?= ss ff
RAM_SDC     ?= constraints/func_b0.sdc
RAM_SPEF    ?=

ram_timing: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/ram_timing
	@spef='$(RAM_SPEF)'; \
	if [ -z "$$spef" ]; then \
	  spef=$(CHECK_DIR)/ram_timing/extracted.spef; \
	  hash=$$(sha256sum < $(CHECK_LAYOUT)); \
	  if [ ! -f $$spef ] || [ "$$hash" != "$$(cat $$spef.sha256 2>/dev/null)" ]; then \
	    rm -f $$spef.sha256; \
	    CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_SPEF=$$spef openroad -no_splash -exit scripts/extract.tcl \
	      > $(CHECK_DIR)/ram_timing/extract.log 2>&1 || { tail -n 20 $(CHECK_DIR)/ram_timing/extract.log; exit 1; }; \
	    echo "$$hash" > $$spef.sha256; \
	  fi; \
	fi; \
	status=0; \
	for corner in $(RAM_CORNERS); do \
	  log=$(CHECK_DIR)/ram_timing/$$corner.log; \
	  RAM_LAYOUT=$(CHECK_LAYOUT) RAM_CORNER=$$corner RAM_SPEF=$$spef RAM_SDC=$(abspath $(RAM_SDC)) \
	    $(PNR_BATCH) scripts/ram_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $$log; \
	  grep -Eq '^(PASS|FAIL)  ram_timing_' $$log || tail -n 20 $$log; \
	  grep -q '^PASS  ram_timing_' $$log || status=1; \
	done; \
	exit $$status

.PHONY: ram_timing

# Share of the signal wiring and standard-cell area of a routed layout that
# the DRC windows of the sign-off runs in DRC_RUNS hold. The layout is taken
# as it stands, never rebuilt. Runs with the same seed check nearly the same
# windows, so each run listed needs a seed of its own.
DRC_LAYOUT       ?= $(PNR_DIR)/final.def
DRC_RUNS         ?= $(SIGNOFF_OUT)/full
DRC_COVERAGE_MIN ?= 95

drc_coverage:
	@test -n "$(PYTHON_EXE)" || { echo "drc_coverage: PYTHON_EXE is not set" >&2; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(DRC_LAYOUT) --minimum $(DRC_COVERAGE_MIN) \
	  --summary $(CHECK_DIR)/drc_coverage.csv $(DRC_RUNS)

# A damaged copy of a layout, for the faults of the sign-off configuration.
# Each fault writes it over the layout that its check reads, in the copy of
# the project that the fault runs in.
# The faults of the spared revisions come from a script of their own, which
# reads the spare list.
FAULT_SCRIPT ?= tests/faults/layout_faults.tcl

fault_layout:
	@test -n "$(FAULT)" -a -n "$(FAULT_INPUT)" -a -n "$(FAULT_OUTPUT)" \
	  || { echo "fault_layout: give FAULT, FAULT_INPUT and FAULT_OUTPUT" >&2; exit 1; }
	@FAULT=$(FAULT) FAULT_INPUT=$(FAULT_INPUT) FAULT_OUTPUT=$(FAULT_OUTPUT) SPARE_LIST=$(SPARE_LIST) \
	  $(PNR_BATCH) $(FAULT_SCRIPT) > $(FAULT_OUTPUT).log 2>&1 || { tail -n 20 $(FAULT_OUTPUT).log; exit 1; }
	@grep -E '^(layout_faults|c0_layout_faults):' $(FAULT_OUTPUT).log

.PHONY: check_metrics check_clock check_floorplan check_clock_slew drc_coverage fault_layout

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dcmp.toml
SIGNOFF_OUT    := $(BUILD)/signoff

ci: ci_function ci_c1 ci_d0 place equiv_placed ci_early check_floorplan check_metrics check_scan check_reset

ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

# The bench under C1's patched copy of the RTL and bench, and the mutants of
# its two selections
ci_c1: c1_src
	signoff run signoff/dcmp_c1.toml --only design,bench --out $(SIGNOFF_OUT)/ci_c1
	$(MAKE) --no-print-directory c1_mutants

# The bench under D0's patched copy, the mutants of its gate enables, and
# the lockstep check of D0 against C1 with its fault
ci_d0: d0_src c1_src
	signoff run signoff/dcmp_d0.toml --only design,bench --out $(SIGNOFF_OUT)/ci_d0
	$(MAKE) --no-print-directory d0_mutants
	$(MAKE) --no-print-directory lockstep
	$(MAKE) --no-print-directory lockstep_fault

equiv_placed: $(PNR_DIR)/placed.def
	$(MAKE) equiv EQ_NETLIST=$(PNR_DIR)/placed.v EQ_DIR=$(PNR_DIR)/eq

ci_early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(SIGNOFF_OUT)/ci_early

.PHONY: ci ci_function ci_c1 ci_d0 equiv_placed ci_early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF_B0_CONFIG := signoff/dcmp_b0.toml

# The whole sign-off runs of A0, B0, each grade, C0, C1 and D0, one after
# another, and the project's own checks of every routed layout. Every part
# runs even when an earlier one fails, and the target fails if any did.
signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.v $(ECO_DIR)/b0.gds $(ECO_DIR)/b0.v $(ECO_DIR)/b0_changes.txt \
  $(foreach grade,$(GRADES),grade_$(grade)) c0 c1 c1_src d0 d0_src
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	signoff run $(SIGNOFF_B0_CONFIG) --out $(SIGNOFF_OUT)/b0 || status=1; \
	for grade in $(GRADES); do \
	  signoff run signoff/dcmp_$$grade.toml --out $(SIGNOFF_OUT)/g$$grade || status=1; \
	done; \
	for revision in c0 c1 d0; do \
	  signoff run signoff/dcmp_$$revision.toml --out $(SIGNOFF_OUT)/$$revision || status=1; \
	done; \
	for revision in a0 b0; do \
	  layout=$(PNR_DIR)/final.def; [ $$revision = b0 ] && layout=$(ECO_DIR)/b0.def; \
	  for check in check_metrics check_clock check_clock_slew check_scan; do \
	    $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$$layout CHECK_DIR=$(CHECK_DIR)/$$revision || status=1; \
	  done; \
	done; \
	for check in check_floorplan check_reset check_b0; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory grade_checks GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory spare_checks || status=1; \
	$(MAKE) --no-print-directory d0_checks || status=1; \
	exit $$status

# The project's own checks of C0's and C1's routed layouts, which read the
# spare list, and the reset check of C1's patched RTL
C1_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design_c1.json'))['files']))")

spare_checks: c0 c1 c1_src
	@status=0; \
	for revision in c0 c1; do \
	  for check in check_metrics check_clock check_clock_slew check_scan; do \
	    $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$(BUILD)/$$revision/$$revision.def \
	      CHECK_DIR=$(CHECK_DIR)/$$revision SPARE_LIST=$(C0_DIR)/c0_spares.txt || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory check_reset DESIGN_FILES="$(C1_DESIGN_FILES)" CHECK_DIR=$(CHECK_DIR)/c1 || status=1; \
	exit $$status

.PHONY: spare_checks

# The project's own checks of a grade's placed and routed layouts. The
# floorplan check reads the placed layout alone, as for A0, since the routed
# one holds fillers and the tree's and hold repair's cells; sign-off's
# [frozen] table holds the routed pins, their order and the outline to A0's.
grade_checks:
	@test -n "$(GRADE)" || { echo "grade_checks: give GRADE" >&2; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check_floorplan CHECK_LAYOUT=$(PNR_DIR)/placed.def || status=1; \
	for layout in $(PNR_DIR)/placed.def $(PNR_DIR)/final.def; do \
	  stage=$$(basename $$layout .def); \
	  for check in check_metrics check_scan; do \
	    $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$$layout CHECK_DIR=$(CHECK_DIR)/$$stage || status=1; \
	  done; \
	done; \
	for check in check_clock check_clock_slew; do \
	  $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$(PNR_DIR)/final.def CHECK_DIR=$(CHECK_DIR)/final || status=1; \
	done; \
	exit $$status

.PHONY: grade_checks

# ---------------------------------------------------------------------------
# D0 lockstep
# ---------------------------------------------------------------------------

# C1's RTL and D0's RTL run side by side under the bench, on every run of
# D0's design file, and every output port is compared on every cycle. The
# fault target passes only when a D0 copy whose s_axis_tready is a cycle
# late stops the comparison at that port.
LOCKSTEP_DIR       := $(BUILD)/lockstep
LOCKSTEP_REFERENCE ?= design_c1.json
LOCKSTEP_DESIGN    ?= design_d0.json
LOCKSTEP_SOURCES   ?= c1_src d0_src
LOCKSTEP_FAULT     := tests/faults/d0_tready_late.patch
LOCKSTEP_FILES     := tests/lockstep/lockstep.sh tests/lockstep/dcmp_lockstep.sv

lockstep: $(LOCKSTEP_SOURCES) $(SIM_CELLS) $(LOCKSTEP_FILES)
	@test -n "$(SIM_BENCH)" || { echo "lockstep: tools/tools.mk sets no SIM_BENCH" >&2; exit 1; }
	@LOCKSTEP_SIM="$(SIM_BENCH)" bash tests/lockstep/lockstep.sh $(LOCKSTEP_REFERENCE) $(LOCKSTEP_DESIGN) \
	  $(LOCKSTEP_DIR)/runs

lockstep_fault: $(LOCKSTEP_SOURCES) $(SIM_CELLS) $(LOCKSTEP_FILES) $(LOCKSTEP_FAULT)
	@test -n "$(SIM_BENCH)" || { echo "lockstep: tools/tools.mk sets no SIM_BENCH" >&2; exit 1; }
	@LOCKSTEP_SIM="$(SIM_BENCH)" bash tests/lockstep/lockstep.sh $(LOCKSTEP_REFERENCE) $(LOCKSTEP_DESIGN) \
	  $(LOCKSTEP_DIR)/fault $(LOCKSTEP_FAULT) s_axis_tready

.PHONY: lockstep lockstep_fault

# ---------------------------------------------------------------------------
# D0 checks
# ---------------------------------------------------------------------------

# The project's own checks of a revision's placed and routed layouts, as a
# grade's. The routed layout holds the spares that the clock tree stage
# placed, so its checks read the spare list; the placed one has none yet.
REVISION_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

revision_checks:
	@test -n "$(REVISION)" || { echo "revision_checks: give REVISION" >&2; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check_floorplan CHECK_LAYOUT=$(PNR_DIR)/placed.def || status=1; \
	for check in check_metrics check_scan; do \
	  $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$(PNR_DIR)/placed.def CHECK_DIR=$(CHECK_DIR)/placed || status=1; \
	done; \
	for check in check_metrics check_scan check_clock check_clock_slew ram_timing; do \
	  $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$(PNR_DIR)/final.def CHECK_DIR=$(CHECK_DIR)/final \
	    SPARE_LIST=$(PNR_DIR)/spares.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory check_reset DESIGN_FILES="$(REVISION_DESIGN_FILES)" CHECK_DIR=$(CHECK_DIR)/reset || status=1; \
	exit $$status

d0_checks: d0 d0_src
	@$(MAKE) --no-print-directory REVISION=d0 revision_checks

.PHONY: revision_checks d0_checks

# ---------------------------------------------------------------------------
# Enable duties
# ---------------------------------------------------------------------------

# The load enables of the gated register groups and each bank's enable_q,
# counted by a probe in an RTL simulation of the workload run of a design
# file (DESIGN_JSON), over the window of the power check
gate_duty: $(SIM_CELLS)
	@test -n "$(SIM_BENCH)" || { echo "gate_duty: tools/tools.mk sets no SIM_BENCH" >&2; exit 1; }
	POWER_SIM="$(SIM_BENCH)" python3 tests/power/gate_duty.py $(DESIGN_JSON) $(BUILD)/gate_duty/$(basename $(DESIGN_JSON))

.PHONY: gate_duty
