SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PYTHON ?= /usr/bin/python3
TIMEOUT ?= 4h
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
KIT := $(BUILD)/kit/asap7

export FLOW_HOME THREADS
export KIT

YOSYS := timeout $(TIMEOUT) yosys -q
OPENROAD := timeout $(TIMEOUT) openroad -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT := timeout $(TIMEOUT) klayout -b

.PHONY: all ci ci-model ci-function ci-flow signoff handoff own-checks check-layout check-scan check-four-state check-flat check-directed check-directed-netlist kit check-kit synth-lane place-lane route-lane lane views-lane signoff-lane synth-top place-top route-top top validate early-lane early-top clean FORCE
all: lane place-top

# kit
kit: $(KIT)/withdrawn.txt $(BUILD)/kit/withdrawn.pass

$(KIT)/withdrawn.txt: $(BUILD)/kit/setup.hash
	flow/kit/setup.sh $(KIT)

$(BUILD)/kit/setup.hash: FORCE
	@flow/hash.sh $@ flow/kit/setup.sh

check-kit $(BUILD)/kit/withdrawn.pass: $(KIT)/withdrawn.txt flow/kit/check_withdrawn.sh flow/kit/withdrawn.v flow/synth.tcl flow/common.tcl
	flow/kit/check_withdrawn.sh $(KIT) $(BUILD)/kit/withdrawn | tee $(BUILD)/kit/withdrawn.log
	grep -q '^PASS' $(BUILD)/kit/withdrawn.log && touch $(BUILD)/kit/withdrawn.pass

# one chain of stages per level; a stage restarts when the contents of its
# scripts, settings, constraints or its input database change
define level
$(1)_OUT := $(BUILD)/$(1)
$(1)_SETTINGS ?= flow/settings/$(1).tcl
$(1)_JSON ?= designs/$(1).json
$(1)_RTL = $$(shell jq -r '.files[]' $$($(1)_JSON))
$(1)_ENV = DESIGN=$(1) OUT=$$($(1)_OUT) SETTINGS=$$($(1)_SETTINGS)
$(1)_COMMON := flow/common.tcl $$($(1)_SETTINGS)
$(1)_SDC := constraints/$(1)_func.sdc

$(1)_BLOCKS := $(2)
$(1)_VIEWS := $$(foreach block,$(2),$$(addprefix $(BUILD)/$$(block)/views/$$(block),.lef _SS.lib _TT.lib _FF.lib _SS_clock.txt _TT_clock.txt _FF_clock.txt))
$(1)_BLOCK_GDS := $$(foreach block,$(2),$(BUILD)/$$(block)/final.gds)

$$($(1)_OUT)/synth.hash: FORCE $(KIT)/withdrawn.txt $(BUILD)/kit/withdrawn.pass
	@flow/hash.sh $$@ flow/synth.tcl flow/common.tcl $$($(1)_SETTINGS)@kit,synthesis $$($(1)_JSON) $$($(1)_RTL) $(KIT)/withdrawn.txt
$$($(1)_OUT)/synth.v: $$($(1)_OUT)/synth.hash
	mkdir -p $$($(1)_OUT)/logs
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -l $$($(1)_OUT)/logs/synth.log -c flow/synth.tcl
	cat $$($(1)_OUT)/synth_cells.txt

$$(eval $$(call stage,$(1),scan,flow/scan.tcl,synth.v))
$$(eval $$(call stage,$(1),floorplan,flow/floorplan.tcl,scan.odb))
$$(eval $$(call stage,$(1),macros,flow/$(1)/macros.tcl flow/checks.tcl,floorplan.odb))
$$(eval $$(call stage,$(1),pins,flow/$(1)/pins.tcl,macros.odb))
$$(eval $$(call stage,$(1),pdn,flow/$(1)/pdn.tcl flow/checks.tcl,pins.odb))
$$(eval $$(call stage,$(1),global,flow/global.tcl flow/checks.tcl $$($(1)_SDC),pdn.odb))
$$(eval $$(call stage,$(1),stitch,flow/stitch.tcl,global.odb synchronizers.txt))
$$(eval $$(call stage,$(1),repair,flow/repair.tcl flow/checks.tcl $$($(1)_SDC),stitch.odb))
$$(eval $$(call stage,$(1),placed,flow/detail.tcl $$($(1)_SDC),repair.odb))
$$(eval $$(call stage,$(1),cts,flow/cts.tcl $$($(1)_SDC) $$(wildcard flow/$(1)/cts.tcl flow/$(1)/ports.tcl),placed.odb))
$$(eval $$(call stage,$(1),grouted,flow/groute.tcl $$($(1)_SDC),cts.odb))
$$(eval $$(call stage,$(1),routed,flow/route.tcl flow/routing.tcl,grouted.odb))
$$(eval $$(call stage,$(1),eco,flow/eco.tcl flow/routing.tcl $$($(1)_SDC) $$(wildcard flow/$(1)/eco.tcl flow/$(1)/ports.tcl),routed.odb))
$$(eval $$(call stage,$(1),final,flow/finish.tcl flow/checks.tcl flow/swaps.tcl,eco.odb))

$$($(1)_OUT)/final.v $$($(1)_OUT)/final.def: $$($(1)_OUT)/final.odb

# stream from the final DEF with the kit's cells and any hardened block's GDS
$$($(1)_OUT)/gds.hash: FORCE $$($(1)_OUT)/final.def $$($(1)_BLOCK_GDS)
	@flow/hash.sh $$@ flow/gds.py $$($(1)_OUT)/final.def $$($(1)_BLOCK_GDS) $(KIT)/withdrawn.txt
$$($(1)_OUT)/final.gds: $$($(1)_OUT)/gds.hash
	$(KLAYOUT) -rd design=$(1) -rd def_file=$$($(1)_OUT)/final.def -rd kit=$(KIT) \
	    -rd lefs="$$(addsuffix .lef,$$(foreach block,$(2),$(BUILD)/$$(block)/views/$$(block)))" \
	    -rd blocks="$$($(1)_BLOCK_GDS)" -rd out=$$@ -r flow/gds.py 2>&1 | tee $$($(1)_OUT)/logs/gds.log

$$($(1)_OUT)/reports/%_summary.txt: $$($(1)_OUT)/%.odb flow/report.tcl $$($(1)_SDC)
	STAGE=$$* $$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/logs/report_$$*.log flow/report.tcl
endef

# stage LEVEL NAME SCRIPTS INPUTS: the first script runs, every file is
# hashed, and the views of hardened blocks count as inputs of every stage
define stage
$$($(1)_OUT)/$(2).hash: FORCE $$(addprefix $$($(1)_OUT)/,$(4)) $$($(1)_VIEWS)
	@flow/hash.sh $$@ $(3) $$($(1)_COMMON) $$(addprefix $$($(1)_OUT)/,$(4)) $$($(1)_VIEWS)
$$($(1)_OUT)/$(2).odb: $$($(1)_OUT)/$(2).hash
	mkdir -p $$($(1)_OUT)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$($(1)_OUT)/logs/$(2).log $(firstword $(3))
endef

$(eval $(call level,frx_lane,))
$(eval $(call level,frx_top,frx_lane))

$(BUILD)/frx_lane/synchronizers.txt $(BUILD)/frx_top/synchronizers.txt: %/synchronizers.txt: %/synth.v

synth-lane: $(BUILD)/frx_lane/synth.v
place-lane: $(BUILD)/frx_lane/reports/placed_summary.txt
route-lane: $(BUILD)/frx_lane/reports/final_summary.txt
lane: route-lane $(BUILD)/frx_lane/final.gds views-lane
synth-top: $(BUILD)/frx_top/synth.v
place-top: $(BUILD)/frx_top/reports/placed_summary.txt
route-top: $(BUILD)/frx_top/reports/final_summary.txt
top: route-top $(BUILD)/frx_top/final.gds

# lane abstract and timing views for the top, one corner a session
LANE_VIEW_STAGE ?= final
LANE_VIEWS := $(addprefix $(BUILD)/frx_lane/views/frx_lane,.lef _SS.lib _TT.lib _FF.lib _SS_clock.txt _TT_clock.txt _FF_clock.txt)
views-lane: $(LANE_VIEWS)
$(BUILD)/frx_lane/views.hash: FORCE $(BUILD)/frx_lane/$(LANE_VIEW_STAGE).odb
	@flow/hash.sh $@ flow/views.tcl flow/common.tcl $(frx_lane_SETTINGS) constraints/frx_lane_view.sdc constraints/frx_lane_func.sdc $(BUILD)/frx_lane/$(LANE_VIEW_STAGE).odb
$(filter-out %.lef,$(LANE_VIEWS)): $(BUILD)/frx_lane/views/frx_lane.lef
$(BUILD)/frx_lane/views/frx_lane.lef: $(BUILD)/frx_lane/views.hash
	mkdir -p $(BUILD)/frx_lane/views
	for corner in FF TT SS; do \
	    CORNER=$$corner STAGE=$(LANE_VIEW_STAGE) $(frx_lane_ENV) $(OPENROAD) -log $(BUILD)/frx_lane/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done

# full sign-off of the lane, which takes a while
signoff-lane: lane
	signoff run signoff/frx_lane.toml -j $(THREADS) --out $(BUILD)/signoff/frx_lane

# sign-off configuration and early checks
validate:
	signoff validate signoff/frx_lane.toml
	signoff validate signoff/frx_top.toml

early-lane: $(BUILD)/frx_lane/placed.odb
	signoff run signoff/frx_lane.toml --early $(BUILD)/frx_lane/placed.odb

early-top: $(BUILD)/frx_top/synth.v
	signoff run signoff/frx_top.toml --early $(BUILD)/frx_top/synth.v

# every landing: sign-off's source checks, the lane through global
# placement and the early constraint checks of both levels
ci: kit ci-model ci-function ci-flow check-directed

ci-model:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) tests/cases/generate.py --check

# both levels side by side, four cores each
ci-function: kit
	mkdir -p $(BUILD)/signoff
	signoff run signoff/frx_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_lane > $(BUILD)/signoff/ci_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/frx_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top > $(BUILD)/signoff/ci_top.log 2>&1 & top=$$!; \
	wait $$lane; lane_status=$$?; wait $$top; top_status=$$?; \
	cat $(BUILD)/signoff/ci_lane.log $(BUILD)/signoff/ci_top.log; \
	test $$lane_status -eq 0 && test $$top_status -eq 0

ci-flow: kit
	$(MAKE) $(BUILD)/frx_lane/placed.odb
	LEVEL=frx_lane ODB=$(BUILD)/frx_lane/placed.odb $(OPENROAD) -log $(BUILD)/frx_lane/logs/check_floorplan.log checks/check_floorplan.tcl
	signoff run signoff/frx_lane.toml --early $(BUILD)/frx_lane/placed.odb -j $(THREADS)
	$(MAKE) synth-top
	signoff run signoff/frx_top.toml --early $(BUILD)/frx_top/synth.v -j $(THREADS)
	checks/check_four_state.sh

# the project's own checks, on the final layouts of a sign-off run
check-layout:
	LEVEL=frx_lane ODB=$(BUILD)/signoff/frx_lane/layout/final.odb $(OPENROAD) -log $(BUILD)/frx_lane/logs/check_layout.log checks/check_floorplan.tcl
	LEVEL=frx_top ODB=$(BUILD)/signoff/frx_top/layout/final.odb $(OPENROAD) -log $(BUILD)/frx_top/logs/check_layout.log checks/check_floorplan.tcl

check-scan:
	LANE_ODB=$(BUILD)/frx_lane/final.odb TOP_ODB=$(BUILD)/frx_top/final.odb checks/check_scan_shift.sh

check-four-state:
	checks/check_four_state.sh

check-directed:
	checks/check_directed.sh

check-directed-netlist:
	NETLIST=1 LANE_NETLIST=$(BUILD)/frx_lane/final.v TOP_NETLIST=$(BUILD)/frx_top/final.v checks/check_directed.sh

# every corner and mode runs, so that one failure hides no other
check-flat:
	status=0; \
	for corner in SS FF; do \
	    for mode in func shift; do \
	        CORNER=$$corner MODE=$$mode timeout $(TIMEOUT) sta -threads $(THREADS) -exit -no_init -no_splash checks/check_flat_timing.tcl || status=1; \
	    done; \
	done; \
	exit $$status

own-checks: check-layout check-scan check-four-state check-flat check-directed-netlist

# every level from a clean checkout to GDS, sign-off, then the own checks;
# each step runs even when one before it failed, and the target fails if any
# did. The lane's sign-off runs beside the top's build, which needs only the
# lane's views, and the top's sign-off reads the lane's report.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 6
signoff:
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) lane || status=1; \
	signoff run signoff/frx_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/frx_lane > $(BUILD)/signoff/frx_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top || status=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff/frx_lane.log; \
	signoff run signoff/frx_top.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/frx_top || status=1; \
	for check in check-layout check-scan check-four-state check-flat check-directed-netlist; do $(MAKE) $$check || status=1; done; \
	exit $$status

# hand-off views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_INPUTS := $(foreach level,frx_lane frx_top,$(addprefix $(BUILD)/$(level)/final,.odb .v .gds) \
    $(addprefix $(BUILD)/signoff/$(level)/parasitics/,SS.spef TT.spef FF.spef)) $(LANE_VIEWS)
handoff: $(HANDOFF_INPUTS)
	OPENROAD="$(OPENROAD)" KLAYOUT="$(KLAYOUT)" STA="timeout $(TIMEOUT) sta -threads $(THREADS) -exit -no_init -no_splash" \
	    flow/handoff.sh $(BUILD) $(HANDOFF)

# repeat check
# One stage runs again from its saved input into a scratch folder and must
# write exactly the build's files (make repeat LEVEL=frx_top STAGE=cts), or
# every stage of both levels in turn (make repeat-all).
.PHONY: repeat repeat-all
REPEAT_OUT ?= $(BUILD)/repeat
REPEAT_ENV = OPENROAD="$(OPENROAD)" YOSYS="$(YOSYS)" KLAYOUT="$(KLAYOUT)" LANE_VIEW_STAGE=$(LANE_VIEW_STAGE)
repeat:
	@test -n "$(LEVEL)" -a -n "$(STAGE)" || { echo "repeat: give LEVEL and STAGE"; exit 1; }
	$(REPEAT_ENV) flow/repeat.sh $(BUILD) $(REPEAT_OUT) $(LEVEL) $(STAGE)
repeat-all:
	$(REPEAT_ENV) flow/repeat.sh $(BUILD) $(REPEAT_OUT)

clean:
	rm -rf $(BUILD)/frx_lane $(BUILD)/frx_top $(BUILD)/kit

FORCE:
