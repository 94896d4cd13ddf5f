include tools/tools.mk
SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
TOP := agusan_slrx
ODB_PYTHON := openroad -python -no_init -exit

RTL_UNITS := $(filter-out rtl/agusan_pkg.sv rtl/$(TOP).sv,$(sort $(wildcard rtl/*.sv rtl/*.v)))
RTL := rtl/agusan_pkg.sv $(RTL_UNITS) $(EXTRA_RTL) rtl/$(TOP).sv
SDC := constraints/common.sdc constraints/functional.sdc constraints/fast.sdc constraints/slow.sdc \
       constraints/shift.sdc
MODES := fast slow shift

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/2_5_scan.odb
PLACED_DB := $(BUILD)/place/3_2_detail.odb
CTS_DB := $(BUILD)/cts/4_2_cts.odb
ROUTED_DB := $(BUILD)/route/5_2_route.odb
ECO_DB := $(BUILD)/eco/5_3_eco.odb
LEAKAGE_DB := $(BUILD)/leakage/5_4_leakage.odb
FINAL_DEF := $(BUILD)/final/$(TOP).def

.PHONY: all synth floorplan place cts clock route eco leakage final check check-layout views early signoff FORCE
all: views $(BUILD)/final/clock.txt eco2-all eco3-all eco4-all

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(BUILD)/place/timing.txt
cts: $(CTS_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)
leakage: $(LEAKAGE_DB)
final: $(BUILD)/final/$(TOP).gds

# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ, so make's dates follow the content. The new stamp is written
# to a file of its own shell, since CI's two lanes may check one stamp at the same time.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $@ changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH) $(RTL))

$(NETLIST): $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units constraints/fast.sdc $(RTL) > $(@D)/units/synth.log 2>&1 & \
	$(SYNTH) flat $(@D) constraints/fast.sdc $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	wait $$! || { tail -20 $(@D)/units/synth.log; exit 1; }
	grep -E "FLOW-040" $(@D)/synth.log
	python3 tools/cell_counts.py $(@D)/units/cell_usage.rpt $@ > $(@D)/units.txt
	cat $(@D)/units.txt

# floorplan, macros, pins, power grid and scan flops
FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/settings.tcl flow/design.py flow/floorplan.py flow/pins.py \
                    flow/read.tcl flow/floorplan.tcl flow/north_pins.tcl flow/pdn.tcl flow/scan_swap.tcl
$(BUILD)/floorplan/inputs.sha: FORCE $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(ODB_PYTHON) flow/floorplan.py $(NETLIST) $(@D) > $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	$(ODB_PYTHON) flow/pins.py $(NETLIST) $(@D) >> $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	grep -E "^(floorplan|pins):" $(@D)/plan.log
	STAGE_DIR=$(@D) NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -E "^(floorplan|scan swap):" $(@D)/floorplan.log

# global and detailed placement, then timing in each mode, two at a time
PLACE_INPUTS := $(BUILD)/floorplan/floorplan.def $(SDC) flow/settings.tcl flow/read.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                flow/report.tcl
$(BUILD)/place/inputs.sha: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(PLACE_INPUTS),$(PNR))

$(PLACED_DB): $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN_DB) $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/place/timing.txt: $(PLACED_DB)
	for group in "fast slow" shift; do \
	    for mode in $$group; do \
	        STAGE_DIR=$(@D) PLACED_DB=$(PLACED_DB) MODE=$$mode $(PNR) flow/report.tcl > $(@D)/report_$$mode.log 2>&1 & \
	    done; wait; \
	done
	cat $(foreach mode,$(MODES),$(@D)/timing_$(mode).txt) > $@
	cat $@

# clock tree, then setup and hold repair in every mode at SS and FF
CTS_INPUTS := $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/cts.tcl
$(BUILD)/cts/inputs.sha: FORCE $(PLACED_DB)
	$(call stamp,$(PLACED_DB) $(CTS_INPUTS),$(PNR))

$(CTS_DB): $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) PLACED_DB=$(PLACED_DB) $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	    || { tail -20 $(@D)/cts.log; exit 1; }
	grep -E "^timing cts" $(@D)/cts.log

# clk_core skew and insertion at SS in both functional modes; fails on a missed target
clock: $(CTS_DB)
	LAYOUT_DB=$(CTS_DB) PARASITICS=placement CLOCK_REPORT=$(BUILD)/cts/clock.txt $(PNR) flow/clock_report.tcl \
	    > $(BUILD)/cts/clock.log 2>&1; status=$$?; cat $(BUILD)/cts/clock.txt; exit $$status

# global route, repair on its parasitics, detailed route
ROUTE_INPUTS := $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/route.tcl
$(BUILD)/route/inputs.sha: FORCE $(CTS_DB)
	$(call stamp,$(CTS_DB) $(ROUTE_INPUTS),$(PNR))

$(ROUTED_DB): $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) CTS_DB=$(CTS_DB) $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 \
	    || { tail -20 $(@D)/route.log; exit 1; }
	grep -E "^(timing|route)" $(@D)/route.log

# setup and hold repair on extracted parasitics, routed again
ECO_INPUTS := $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/eco.tcl $(ROUTED_REPAIR)
$(BUILD)/eco/inputs.sha: FORCE $(ROUTED_DB)
	$(call stamp,$(ROUTED_DB) $(ECO_INPUTS),$(PNR))

$(ECO_DB): $(BUILD)/eco/inputs.sha
	STAGE_DIR=$(@D) ROUTED_DB=$(ROUTED_DB) ROUTED_REPAIR=$(ROUTED_REPAIR) $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; exit 1; }
	grep -E "^(timing|eco)" $(@D)/eco.log

# threshold voltages raised where every mode keeps its setup and hold margins, on the routed cells
LEAKAGE_INPUTS := $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/leakage.tcl
$(BUILD)/leakage/inputs.sha: FORCE $(ECO_DB)
	$(call stamp,$(ECO_DB) $(LEAKAGE_INPUTS),$(PNR))

$(LEAKAGE_DB): $(BUILD)/leakage/inputs.sha
	STAGE_DIR=$(@D) ROUTED_DB=$(ECO_DB) $(PNR) flow/leakage.tcl > $(@D)/leakage.log 2>&1 \
	    || { tail -20 $(@D)/leakage.log; exit 1; }
	grep -E "^(timing|leakage|vt)" $(@D)/leakage.log

# fill, supplies, extracted timing, DEF, netlist, GDS and picture
FINAL_INPUTS := $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/final.tcl
$(BUILD)/final/inputs.sha: FORCE $(LEAKAGE_DB)
	$(call stamp,$(LEAKAGE_DB) $(FINAL_INPUTS),$(PNR))

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) ROUTED_DB=$(LEAKAGE_DB) $(PNR) flow/final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(timing|final)" $(@D)/final.log

GDS_INPUTS := flow/gds.py flow/picture.tcl flow/picture_spares.py
$(BUILD)/final/gds.sha: FORCE $(FINAL_DEF)
	$(call stamp,$(FINAL_DEF) $(GDS_INPUTS),$(PYTHON_EXE))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds.sha
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	FINAL_DEF=$(FINAL_DEF) IMAGE=$(@D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture_spares.py $(FINAL_DEF) $(@D)/layout.png >> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# floorplan targets held against the placed layout
check: $(PLACED_DB)
	$(ODB_PYTHON) flow/check_floorplan.py $(BUILD)/place/placed.def $(BUILD)/floorplan/plan.json signoff/pending

# clk_core skew and insertion on the final layout's extracted parasitics
$(BUILD)/final/clock.txt: $(FINAL_DEF)
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(BUILD)/final/clock.log 2>&1 || true
	test -s $@.new || { tail -20 $(BUILD)/final/clock.log; exit 1; }
	mv $@.new $@
	cat $@

# the targets that sign-off does not measure, on the final layout: outline, utilization, pins,
# macros, SLVT share, skew, insertion and the router's violations, then the flow's own slack; a
# miss passes only under its pending row
check-layout: $(BUILD)/final/clock.txt
	$(ODB_PYTHON) flow/check_floorplan.py $(FINAL_DEF) $(BUILD)/floorplan/plan.json signoff/pending $(BUILD)/final/clock.txt \
	    $(BUILD)/final/drc.rpt
	python3 flow/check_slack.py final signoff/pending $(BUILD)/final/timing.txt
	python3 flow/pin_freeze.py $(FINAL_DEF) final | tail -n +2 | diff -q - <(tail -n +2 flow/north_pins.tcl) \
	    || { echo "check-layout: north pins differ from the released places"; exit 1; }
	@echo "check-layout: north pins at the released places"

# the spare groups on the final layout: count, cell mix, spacing, reach, ties, dont_touch, clock
# leaf, scan chain and pin access
.PHONY: check-spares check-spares-bad
check-spares: $(FINAL_DEF)
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPARES_DUMP=$(BUILD)/final/spares_dump.txt \
	    $(subst -threads $(THREADS),-threads 1,$(PNR)) flow/spares_dump.tcl > $(BUILD)/final/spares_dump.log 2>&1 \
	    || { tail -20 $(BUILD)/final/spares_dump.log; exit 1; }
	python3 flow/check_spares.py --dump $(BUILD)/final/spares_dump.txt --spares $(BUILD)/place/spares.txt \
	    --scan-map $(BUILD)/place/scan_chains.map --scan-order $(BUILD)/place/scan_chains.order --settings flow/settings.tcl

# the spare check on six broken copies of the final layout, each of which must fail
check-spares-bad: check-spares
	BUILD=$(BUILD) PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" tests/spares/bad_inputs.sh $(BUILD)/spares-bad

# clk_core, hclk and scan_clk arrivals at the port registers of the final layout, every mode and
# corner on its extracted parasitics; a release's table is copied to doc/port_arrivals.rst
.PHONY: port-arrivals
port-arrivals: $(BUILD)/final/port_arrivals.rst

$(BUILD)/final/port_arrivals.rst: $(FINAL_DEF) flow/port_arrivals.tcl
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef PORT_ARRIVALS=$@.new \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/port_arrivals.tcl > $(BUILD)/final/port_arrivals.log 2>&1 \
	    || { tail -20 $(BUILD)/final/port_arrivals.log; exit 1; }
	mv $@.new $@
	cat $@

# hand-off views: GDS, LEF, Liberty of each mode and corner, netlist, SPEF and SDC
VIEW_SCENES := fast/SS fast/FF slow/SS slow/FF shift/SS shift/FF
VIEWS_THREADS ?= $(THREADS)
views: $(BUILD)/final/$(TOP).gds
	mkdir -p $(BUILD)/views
	for scene in $(VIEW_SCENES); do \
	    MODE=$${scene%/*} CORNER=$${scene#*/} FINAL_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef \
	        VIEWS_DIR=$(BUILD)/views VIEWS_TIMER=tools/views_timer.tcl VIEWS_THREADS=$(VIEWS_THREADS) \
	        $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR)) flow/views.tcl > $(BUILD)/views/$${scene%/*}_$${scene#*/}.log 2>&1 \
	        || { tail -20 $(BUILD)/views/$${scene%/*}_$${scene#*/}.log; exit 1; }; \
	done
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef $(BUILD)/final/$(TOP).def $(BUILD)/views/
	$(ODB_PYTHON) flow/spare_map.py $(FINAL_DEF) $(BUILD)/place/spares.txt $(BUILD)/views/$(TOP)_spares.csv
	ls $(BUILD)/views

# The hand-off views read back: abstract against layout, netlist counts, GDS, each mode's constraints,
# and each Liberty model against the block's own port timing, one corner a session and two at a time.
# The routed database is read by the tool that wrote it, since OpenROAD reads only an older schema.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_DB ?= $(BUILD)/final/6_final.odb
VIEWS_CHECK ?= $(BUILD)/views-check
.PHONY: views-check
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/result.txt $(VIEWS_CHECK)/netlist.txt $(VIEWS_CHECK)/layout.txt
	python3 flow/views_compare.py wrapper $(VIEWS_DIR)/$(TOP).v $(VIEWS_CHECK)/wrapper.v $(TOP)
	@for step in netlist layout database; do \
	    reader="openroad -threads 1 -no_init -no_splash -exit"; \
	    if [ $$step = database ]; then reader="$(subst -threads $(THREADS),-threads 1,$(PNR))"; fi; \
	    STEP=$$step VIEWS_DIR=$(VIEWS_DIR) NETLIST_COUNTS=$(VIEWS_CHECK)/netlist.txt LAYOUT_COUNTS=$(VIEWS_CHECK)/layout.txt \
	        FINAL_DB=$(VIEWS_DB) $$reader flow/views_check.tcl > $(VIEWS_CHECK)/$$step.log 2>&1; \
	    echo "$$step exit $$?" >> $(VIEWS_CHECK)/result.txt; grep -e "^views:" -e "^Error" $(VIEWS_CHECK)/$$step.log || true; \
	done
	@$(PYTHON_EXE) flow/views_gds.py $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).def > $(VIEWS_CHECK)/gds.log 2>&1; \
	    echo "gds exit $$?" >> $(VIEWS_CHECK)/result.txt; cat $(VIEWS_CHECK)/gds.log
	@for mode in $(MODES); do \
	    MODE=$$mode CORNER=SS SIDE=sdc VIEWS_DIR=$(VIEWS_DIR) PORT_TIMING=/dev/null SCRATCH=$(VIEWS_CHECK) \
	        sta -threads 1 -no_init -no_splash -exit flow/views_timing.tcl > $(VIEWS_CHECK)/sdc_$$mode.log 2>&1; \
	    echo "sdc $$mode exit $$?" >> $(VIEWS_CHECK)/result.txt; grep -e "^views:" -e "^Error" $(VIEWS_CHECK)/sdc_$$mode.log || true; \
	done
	@for group in "fast/SS fast/FF" "slow/SS slow/FF" "shift/SS shift/FF"; do \
	    for scene in $$group; do \
	        mode=$${scene%/*}; corner=$${scene#*/}; \
	        for side in flat model; do \
	            MODE=$$mode CORNER=$$corner SIDE=$$side VIEWS_DIR=$(VIEWS_DIR) WRAPPER=$(VIEWS_CHECK)/wrapper.v \
	                PORT_TIMING=$(VIEWS_CHECK)/$${side}_$${mode}_$$corner.txt SCRATCH=$(VIEWS_CHECK) \
	                sta -threads 1 -no_init -no_splash -exit flow/views_timing.tcl \
	                > $(VIEWS_CHECK)/$${side}_$${mode}_$$corner.log 2>&1 \
	                || { echo "$$side $$scene exit 1" >> $(VIEWS_CHECK)/result.txt; break; }; \
	        done & \
	    done; wait; \
	done
	@for scene in $(VIEW_SCENES); do \
	    mode=$${scene%/*}; corner=$${scene#*/}; \
	    python3 flow/views_compare.py compare $(VIEWS_CHECK)/flat_$${mode}_$$corner.txt $(VIEWS_CHECK)/model_$${mode}_$$corner.txt \
	        $${mode}_$$corner $(VIEWS_CHECK)/arcs_$${mode}_$$corner.txt; \
	    echo "arcs $$scene exit $$?" >> $(VIEWS_CHECK)/result.txt; \
	done
	@cat $(VIEWS_CHECK)/result.txt
	@test $$(grep -c "^arcs" $(VIEWS_CHECK)/result.txt) -eq 6 || { echo "views-check: FAIL, not every model was compared"; exit 1; }
	@! grep -qv "exit 0$$" $(VIEWS_CHECK)/result.txt || { echo "views-check: FAIL"; exit 1; }
	@echo "views-check: every view reads back and agrees"

# constraints and taps before routing
early: $(PLACED_DB)
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/placed.def --out $(BUILD)/signoff/early

# negative slack of the placed design must stand in signoff/pending
check-slack: $(BUILD)/place/timing.txt
	python3 flow/check_slack.py placed signoff/pending $(BUILD)/place/timing_*.txt

# scan chains shifted on the placed netlist
check-scan: $(PLACED_DB)
	SIM="$(SIM)" tests/scan/run.sh $(BUILD)/place/placed.v $(BUILD)/place/scan_chains.map $(BUILD)/scan

# the final netlist against the RTL; only a proof passes
equiv: $(FINAL_DEF)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(BUILD)/final/$(TOP).v $(BUILD)/synth/stages $(BUILD)/equiv/final $(RTL)

# the synthesized and placed netlists against the RTL
equiv-early: $(NETLIST) $(PLACED_DB)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv/synth $(RTL)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(PLACED_DB) $(BUILD)/synth/stages $(BUILD)/equiv/place $(RTL)

# the netlist simulations (four-state after reset; rate switches)

netsim: $(NETLIST) $(PLACED_DB)
	tools/netsim.sh $(NETLIST) $(BUILD)/netsim/synth stall_grid rate_open
	tools/netsim.sh $(PLACED_DB) $(BUILD)/netsim/place stall_grid rate_open

modeswitch: $(NETLIST) $(PLACED_DB)
	tools/modeswitch.sh $(NETLIST) $(BUILD)/modeswitch/synth
	tools/modeswitch.sh $(PLACED_DB) $(BUILD)/modeswitch/place

# the same netlist runs on the final netlist
.PHONY: final-sims check-scan-final netsim-final modeswitch-final
final-sims: check-scan-final netsim-final modeswitch-final

check-scan-final: $(FINAL_DEF)
	SIM="$(SIM)" tests/scan/run.sh $(BUILD)/final/$(TOP).v $(BUILD)/place/scan_chains.map $(BUILD)/scan-final

netsim-final: $(FINAL_DEF)
	tools/netsim.sh $(BUILD)/final/$(TOP).v $(BUILD)/netsim/final stall_grid rate_open ahb patterns

modeswitch-final: $(FINAL_DEF)
	tools/modeswitch.sh $(BUILD)/final/$(TOP).v $(BUILD)/modeswitch/final

# the rate switches again with delays from the final layout, at SS (late values) and FF (early values)
.PHONY: sdf-final modeswitch-timed
SDF_CORNERS := SS FF
SDF_THREADS := 2
TIMED_THREADS := 3
sdf-final:
	test -s $(BUILD)/final/6_final.odb -a -s $(BUILD)/final/$(TOP).spef
	mkdir -p $(BUILD)/sdf
	for corner in $(SDF_CORNERS); do \
	    CORNER=$$corner SDF_THREADS=$(SDF_THREADS) FINAL_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef \
	        SDF=$(BUILD)/sdf/$(TOP)_$$corner.sdf $(subst -threads $(THREADS),-threads $(SDF_THREADS),$(PNR)) flow/sdf.tcl > $(BUILD)/sdf/sdf_$$corner.log 2>&1 & \
	done; wait
	for corner in $(SDF_CORNERS); do \
	    test -s $(BUILD)/sdf/$(TOP)_$$corner.sdf || { tail -20 $(BUILD)/sdf/sdf_$$corner.log; exit 1; }; \
	    grep -qF 'INSTANCE u_clk_rst\/u_clk_mux\/u_mux_or)' $(BUILD)/sdf/$(TOP)_$$corner.sdf \
	        || { echo "sdf-final: no clock mux in the $$corner delay file"; exit 1; }; \
	done

modeswitch-timed: sdf-final
	mkdir -p $(BUILD)/modeswitch
	TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(BUILD)/final/$(TOP).v $(BUILD)/sdf/$(TOP)_SS.sdf max \
	    $(BUILD)/modeswitch/timed_SS rate > $(BUILD)/modeswitch/timed_SS.txt 2>&1 & ss=$$!; \
	TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(BUILD)/final/$(TOP).v $(BUILD)/sdf/$(TOP)_FF.sdf min \
	    $(BUILD)/modeswitch/timed_FF rate > $(BUILD)/modeswitch/timed_FF.txt 2>&1 & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; \
	cat $(BUILD)/modeswitch/timed_SS.txt $(BUILD)/modeswitch/timed_FF.txt; exit $$status

# clk_core's high and low phases at the registers, the mux output and the test mux at SS and FF
# from static timing of the final layout; a phase under 476 ps fails
.PHONY: clock-duty
clock-duty: $(FINAL_DEF)
	mkdir -p $(BUILD)/duty
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef DUTY_REPORT=$(BUILD)/duty/duty.txt \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/clock_duty.tcl > $(BUILD)/duty/duty.log 2>&1; \
	    status=$$?; cat $(BUILD)/duty/duty.txt 2>/dev/null || tail -20 $(BUILD)/duty/duty.log; exit $$status

# reset pulses of 100 ns swept across the commit, store and rate handshakes, from a random start;
# the final target takes the netlist as it stands and never rebuilds the layout
.PHONY: resets resets-final
resets:
	tools/resetsim.sh rtl $(BUILD)/resets/rtl

resets-final:
	test -s $(BUILD)/final/$(TOP).v
	tools/netsim.sh $(BUILD)/final/$(TOP).v $(BUILD)/resets/final-cases reset_core reset_bus reset_both
	tools/resetsim.sh $(BUILD)/final/$(TOP).v $(BUILD)/resets/final

# what CI runs on every landing
.PHONY: ci check-slack test check-scan equiv equiv-early netsim modeswitch signoff-layout
FUNCTION_JOBS ?= $(shell nproc)
TEST_CHECKS ?= lock,design,bench
test:
	signoff run signoff/$(TOP).toml --only $(TEST_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff/ci
	$(MAKE) eco4-function
	python3 -m pytest -q tests/test_model.py
	tests/check_cases.sh
	tests/units/run.sh $(BUILD)/units
	$(MAKE) pin-tables-check

# Each mode's constraints in the flow's own timer, a session of one thread for each mode: every
# message of the reader, check_setup, checks that no path times, inputs without a delay that reach
# one, and the paths of each exception. An exception fails when it matches no path in any mode
# that reads it.
.PHONY: check-constraints check-constraints-final
CONSTRAINTS_PNR = $(subst -threads $(THREADS),-threads 1,$(PNR))
define check_constraints
	rm -rf $(BUILD)/constraints/$(1)
	mkdir -p $(BUILD)/constraints/$(1)
	for mode in $(MODES); do \
	    MODE=$$mode $(2) CHECK_REPORT=$(BUILD)/constraints/$(1)/$$mode.txt $(CONSTRAINTS_PNR) flow/check_constraints.tcl \
	        > $(BUILD)/constraints/$(1)/$$mode.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in $(MODES); do \
	    grep "^constraints $$mode: " $(BUILD)/constraints/$(1)/$$mode.log || tail -20 $(BUILD)/constraints/$(1)/$$mode.log; \
	done; \
	awk -F '\t' '$$1 == "exception" { key = $$2 " " $$3; if (!(key in seen)) { seen[key] = 1; count++ } if ($$4 > 0) matched[key] = 1 } \
	    END { for (key in seen) if (!(key in matched)) { print "constraints: " key " matches no path in any mode"; failed = 1 } \
	          if (!failed) print "constraints: " count " exceptions, each matches a path in some mode"; exit failed }' \
	    $(foreach mode,$(MODES),$(BUILD)/constraints/$(1)/$(mode).txt) || status=1; \
	exit $$status
endef

check-constraints: $(PLACED_DB)
	$(call check_constraints,placed,LAYOUT_DB=$(PLACED_DB))

check-constraints-final: $(FINAL_DEF)
	$(call check_constraints,final,LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef)

# CI runs in two lanes. The flow has THREADS cores, and after the final layout its lane goes on with
# the proof of the final netlist, then the release's ECO and the proof of its netlist. The check lane
# has the rest (CHECK_CORES) for the function checks (the frozen design's lock, design and bench, and
# the patched copy's with coverage and mutants, which judge the released RTL and bench), then the
# placed layout's checks and early sign-off, then the final layout's checks beside sign-off's layout
# run. Sign-off's layout run in CI leaves constrained, exceptions and sdc to make signoff: those
# three mode audits took 23 minutes each, and the constraint gates of the placed and final layouts
# find unconstrained ends and constraints that match nothing in seconds. The netsim and modeswitch
# runs on the synthesized and placed netlists are left out, since final-sims repeats them on the
# final netlist, which equiv proves equal to the RTL.
#
# Sign-off's layout run times nine scenes, one core each, and checks routing in tiles of two
# threads; with the check lane's cores alone its jobs queued for 30 minutes while the flow's lane
# stood idle after the proof, so it takes CI_LAYOUT_JOBS.
CHECK_CORES = $(shell cores=$$(( $$(nproc) - $(THREADS) )); echo $$(( cores < 2 ? 2 : cores )))
CI_LAYOUT_JOBS = $(shell cores=$$(( $$(nproc) - 3 )); echo $$(( cores < 2 ? 2 : cores )))
CI_STEPS = $(BUILD)/ci/steps.txt
CI_STAGES := $(NETLIST) $(FLOORPLAN_DB) $(PLACED_DB) $(CTS_DB) $(ROUTED_DB) $(ECO_DB) $(LEAKAGE_DB) $(FINAL_DEF)

# a step's start and end for the runs table; the step's status is kept
define ci_step
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); $(2); status=$$?; echo "$(1) $$start $$(date +%s) $$status" >> $(CI_STEPS); exit $$status
endef

.PHONY: ci-function ci-placed ci-final ci-equiv ci-eco ci-eco-synth ci-signoff-layout ci-steps
ci:
	@mkdir -p $(BUILD)/ci
	@echo "start $$(date +%s) $$(date +%s) 0" > $(CI_STEPS)
	$(MAKE) -j 5 --output-sync=target ci-signoff-layout ci-final ci-equiv ci-eco ci-eco-synth \
	    FUNCTION_JOBS=$(CHECK_CORES) SIGNOFF_LAYOUT_JOBS=$(CI_LAYOUT_JOBS) \
	    SIGNOFF_LAYOUT_CHECKS=placement,macros,grid,routing,slack
	$(call ci_step,pin-tables,$(MAKE) pin-tables-check PINS_DEF=$(FINAL_DEF))
	@$(MAKE) --no-print-directory ci-steps

# each step's minutes from the start of CI, the flow's stages by their databases' dates
ci-steps:
	@start=$$(awk '$$1 == "start" { print $$2 }' $(CI_STEPS)); \
	for stage in $(CI_STAGES); do \
	    test -e $$stage && echo "$$stage $$(stat -c %Y $$stage)" ; \
	done | awk -v start=$$start '{ printf "flow %-34s done at %6.1f min\n", $$1, ($$2 - start) / 60 }'; \
	awk 'NR == 1 { start = $$2 } $$1 != "start" \
	    { printf "step %-20s %6.1f to %6.1f min, %5.1f min, exit %d\n", $$1, ($$2 - start) / 60, ($$3 - start) / 60, \
	      ($$3 - $$2) / 60, $$4 }' $(CI_STEPS)

# synthesis runs two jobs of eight threads, so the checks wait for it
ci-function: $(NETLIST)
	$(call ci_step,function,$(MAKE) test)

# early takes sign-off's default of a job for each core it may use, so it gets the lane's cores only
ci-placed: ci-function $(BUILD)/place/timing.txt
	$(call ci_step,placed-checks,$(MAKE) check check-slack check-scan check-constraints)
	$(call ci_step,early,taskset -c 0-$$(( $(CHECK_CORES) - 1 )) $(MAKE) early)

ci-final: ci-placed final
	$(call ci_step,final-checks,$(MAKE) check-layout check-spares-bad check-constraints-final)
	$(call ci_step,final-sims,$(MAKE) final-sims)

# the flow's lane once the final DEF stands, beside the GDS and picture
ci-equiv: $(FINAL_DEF)
	$(call ci_step,equiv,$(MAKE) equiv)

# the patched RTLs' synthesis waits for the frozen one, then runs beside the flow
ci-eco-synth: $(NETLIST)
	$(call ci_step,eco-synth,$(MAKE) eco2-synth eco3-synth eco4-synth)

# The ECOs run beside the proof of the frozen netlist, without their GDS, and only the last ECO's
# netlist is proven here, since the proofs in series had made the longest chain after the final DEF.
ci-eco: $(FINAL_DEF) ci-eco-synth
	$(call ci_step,eco,$(MAKE) $(ECO4_FINAL_DEF))
	$(call ci_step,eco-equiv,$(MAKE) eco4-equiv)

ci-signoff-layout: $(FINAL_DEF)
	$(call ci_step,signoff-layout,$(MAKE) signoff-layout)

# The three mode audits behind constrained, exceptions and sdc take one core each for about 23
# minutes and start once all nine scenes are timed. With fewer than three jobs they queue.
SIGNOFF_LAYOUT_JOBS ?= $(shell nproc)
SIGNOFF_LAYOUT_CHECKS ?= placement,macros,grid,routing,constrained,exceptions,sdc,slack

# sign-off's layout and timing checks on the final layout: illegal macros, open supplies, unrouted
# nets, unconstrained ends, exceptions that match nothing and negative slack fail unless pending
signoff-layout: $(FINAL_DEF)
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT_CHECKS) -j $(SIGNOFF_LAYOUT_JOBS) --out $(BUILD)/signoff/layout

# The release is the third ECO's layout: make signoff builds release 2.0's layout, release 2.1's
# ECO on it, release 2.2's on that and release 2.3's on release 2.2's, and runs the last ECO's whole
# sign-off and own checks (eco/eco4.mk).
.PHONY: signoff-frozen
signoff: eco4-signoff

# The whole sign-off of release 2.0's final layout, recorded in runs/signoff.csv, then the project's
# own checks on the same layout. Every step runs; the target fails unless sign-off ends in SIGNOFF
# PASS and every own check passes.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OWN := check-layout check-spares check-scan-final netsim-final modeswitch-final resets-final clock-duty modeswitch-timed views-check equiv
signoff-frozen: views $(BUILD)/final/clock.txt
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/own.txt
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff/run.log; \
	    echo "sign-off exit $${PIPESTATUS[0]}" >> $(BUILD)/signoff/own.txt
	@for step in $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then echo "$$step pass"; \
	    elif grep -q "^$$step " signoff/pending; then echo "$$step FAIL, open in signoff/pending (see $(BUILD)/signoff/$$step.log)"; \
	    else echo "$$step FAIL (see $(BUILD)/signoff/$$step.log)"; fi >> $(BUILD)/signoff/own.txt; \
	done
	@cat $(BUILD)/signoff/own.txt
	@tail -1 $(BUILD)/signoff/run.log | grep -q "^SIGNOFF PASS " || { echo "signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	@! grep -q -e FAIL -e "exit [^0]" $(BUILD)/signoff/own.txt || { echo "signoff: a step failed"; exit 1; }
	@echo "signoff: SIGNOFF PASS and every own check passed"

# Power of the signed-off layout in each mode at SS and TT, on the workload's activity from the
# last whole sign-off run (slow mode at the same activity per cycle), split by unit, clock network
# and register group; then sign-off's power on the idle window at the workload's end.
POWER_SCENES := SS/fast TT/fast SS/slow TT/slow
.PHONY: power-modes power-idle
power-modes:
	test -s $(BUILD)/signoff/$(TOP)/activity/activity.tcl -a -s $(BUILD)/signoff/$(TOP)/layout/final.odb
	mkdir -p $(BUILD)/power
	for scene in $(POWER_SCENES); do \
	    POWER_CORNER=$${scene%/*} POWER_MODE=$${scene#*/} POWER_OUT=$(BUILD)/power/$${scene%/*}_$${scene#*/} \
	        openroad -threads 2 -no_init -no_splash -exit flow/power.tcl > $(BUILD)/power/$${scene%/*}_$${scene#*/}.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	for scene in $(POWER_SCENES); do \
	    scale=1; if [ $${scene#*/} = slow ]; then scale=$$(awk "BEGIN { print 491.52 / 1050 }"); fi; \
	    python3 flow/power_split.py $(BUILD)/power/$${scene%/*}_$${scene#*/} --scale $$scale \
	        > $(BUILD)/power/$${scene%/*}_$${scene#*/}/split.txt || exit 1; \
	    head -12 $(BUILD)/power/$${scene%/*}_$${scene#*/}/split.txt; \
	done

power-idle: $(FINAL_DEF)
	signoff run signoff/$(TOP)_idle.toml --only power --out $(BUILD)/signoff/idle

# the pin order tables of the interface specification against flow/pins.py, and against the pin
# positions of a DEF when PINS_DEF names one
INTERFACE_DOC ?= doc/interface.rst
.PHONY: pin-tables-check
pin-tables-check:
	python3 doc/pin_tables.py --doc $(INTERFACE_DOC) $(if $(PINS_DEF),--def $(PINS_DEF))

include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
