# Release 1.3: Doppler class override as an ECO on release 1.2's routed database. The patch
# changes the RTL, the reference model and the bench in a copy under the build folder; the
# frozen sources stay as they are.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/doppler_class.patch
ECO1_SOURCES := $(sort $(shell find rtl tb tests model -type f)) design.json

$(ECO1)/src.sha: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCH) flow/eco_copy.py,patch -p1)

$(ECO1_SRC)/design.json: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	python3 flow/eco_copy.py $@ $(ECO1_SRC)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/design.json

# the patched RTL synthesized as the frozen one was, flat for the plan and the equivalence
# reference, and by unit for the count
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_NETLIST := $(ECO1)/synth/$(TOP).v

$(ECO1)/synth/inputs.sha: FORCE $(ECO1_SRC)/design.json
	$(call stamp,$(ECO1_RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH))

$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha
	mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units constraints/fast.sdc $(ECO1_RTL) > $(@D)/units/synth.log 2>&1 & \
	$(SYNTH) flat $(@D) constraints/fast.sdc $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	wait $$! || { tail -20 $(@D)/units/synth.log; exit 1; }
	python3 tools/cell_counts.py $(@D)/units/cell_usage.rpt $@ > $(@D)/units.txt
	cat $(@D)/units.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# The plan: the start layout and the patched netlist compared by function, the start's clock leaves
# timed, and the edit with its new cells, clock leaves and scan links chosen.
ECO1_PLAN := $(ECO1)/plan/plan.json
ECO1_PLAN_INPUTS := $(FINAL_DEF) $(ECO1_NETLIST) $(BUILD)/place/scan_chains.map $(SDC) flow/settings.tcl flow/read.tcl \
                    flow/design.py flow/eco_dump.py flow/eco_logic.py flow/eco_plan.py flow/eco_leaves.tcl
$(ECO1)/plan/inputs.sha: FORCE $(FINAL_DEF) $(ECO1_NETLIST)
	$(call stamp,$(ECO1_PLAN_INPUTS),$(PNR))

$(ECO1_PLAN): $(ECO1)/plan/inputs.sha
	$(ODB_PYTHON) flow/eco_dump.py def $(FINAL_DEF) $(@D)/start.json > $(@D)/dump_start.log 2>&1 & \
	$(ODB_PYTHON) flow/eco_dump.py verilog $(ECO1_NETLIST) $(@D)/patched.json > $(@D)/dump_patched.log 2>&1 || exit 1; \
	wait $$! || { tail -5 $(@D)/dump_start.log; exit 1; }
	python3 flow/eco_plan.py --leaves $(@D)/start.json $(@D)/leaves.txt
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef LEAF_LIST=$(@D)/leaves.txt \
	    LEAF_REPORT=$(@D)/leaves.tsv $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/eco_leaves.tcl > $(@D)/leaves.log 2>&1 \
	    || { tail -20 $(@D)/leaves.log; exit 1; }
	cd flow && python3 eco_plan.py ../$(@D)/start.json ../$(@D)/patched.json ../$@.new ../$(BUILD)/place/scan_chains.map \
	    ../$(@D)/scan_chains.map ../$(@D)/leaves.tsv > ../$(@D)/plan.log 2>&1 || { tail -20 ../$(@D)/plan.log; exit 1; }
	mv $@.new $@
	cat $(@D)/plan.log

# the edit applied to the start layout, new cells placed on free sites beside their pins
ECO1_APPLIED := $(ECO1)/place/applied.def
$(ECO1)/place/inputs.sha: FORCE $(ECO1_PLAN)
	$(call stamp,$(FINAL_DEF) $(ECO1_PLAN) flow/design.py flow/eco_apply.py,$(ODB_PYTHON))

$(ECO1_APPLIED): $(ECO1)/place/inputs.sha
	$(ODB_PYTHON) flow/eco_apply.py $(FINAL_DEF) $(ECO1_PLAN) $@ $(@D)/nets.txt > $(@D)/apply.log 2>&1 \
	    || { tail -20 $(@D)/apply.log; exit 1; }
	grep "^eco apply" $(@D)/apply.log

# The changed nets are routed with every other net held as special wiring, and their wires are
# spliced into the applied layout. The few end-of-line violations against held wires, which the
# router does not see there, are routed again as ordinary nets. Then the wires of the start and the
# ECO layout are compared: no clock net may move but the leaves that gained registers. A clock net
# that the router's repair moved takes its start wiring back, and the next round checks again.
ECO1_ROUTED := $(ECO1)/route/routed.def
$(ECO1)/route/inputs.sha: FORCE $(ECO1_APPLIED)
	$(call stamp,$(ECO1_APPLIED) flow/settings.tcl flow/read.tcl flow/eco_hold.py flow/eco_route.tcl flow/eco_splice.py \
	    flow/eco_check.tcl flow/eco_violations.py flow/eco_cleanup.tcl flow/eco_wires.py,$(PNR))

$(ECO1_ROUTED): $(ECO1)/route/inputs.sha
	$(ODB_PYTHON) flow/eco_hold.py $(ECO1_APPLIED) $(ECO1)/place/nets.txt $(@D)/scratch.def > $(@D)/hold.log 2>&1 \
	    || { tail -20 $(@D)/hold.log; exit 1; }
	STAGE_DIR=$(@D) SCRATCH_DEF=$(@D)/scratch.def ROUTED_SCRATCH=$(@D)/scratch_routed.def $(PNR) flow/eco_route.tcl \
	    > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/eco_splice.py $(ECO1_APPLIED) $(@D)/scratch_routed.def $(ECO1)/place/nets.txt $(@D)/spliced.def
	cp $(@D)/spliced.def $(@D)/round.def
	cp $(ECO1)/place/nets.txt $(@D)/routed_nets.txt
	for round in 1 2 3 4; do \
	    STAGE_DIR=$(@D) SPLICED_DEF=$(@D)/round.def VIOLATION_NETS=$(@D)/violation_nets.txt $(PNR) flow/eco_check.tcl \
	        > $(@D)/check_$$round.log 2>&1 || { tail -20 $(@D)/check_$$round.log; exit 1; }; \
	    grep "^eco check" $(@D)/check_$$round.log; \
	    grep -q "^eco check: 0 routing violations" $(@D)/check_$$round.log && break; \
	    [ $$round -lt 4 ] || { echo "eco route: violations left after $$round rounds"; exit 1; }; \
	    python3 flow/eco_violations.py $(@D)/drc_round.rpt $(@D)/routed_nets.txt $(@D)/again_$$round.txt || exit 1; \
	    STAGE_DIR=$(@D) SPLICED_DEF=$(@D)/round.def VIOLATION_NETS=$(@D)/again_$$round.txt CLEAN_DEF=$(@D)/cleaned.def \
	        $(PNR) flow/eco_cleanup.tcl > $(@D)/cleanup_$$round.log 2>&1 || { tail -20 $(@D)/cleanup_$$round.log; exit 1; }; \
	    grep "^eco cleanup" $(@D)/cleanup_$$round.log; \
	    sort -u -o $(@D)/routed_nets.txt $(@D)/routed_nets.txt $(@D)/again_$$round.txt; \
	    python3 flow/eco_wires.py $(FINAL_DEF) $(@D)/cleaned.def $(@D)/routed_nets.txt $(@D)/wires_$$round.txt \
	        $(@D)/clocks_$$round.txt || exit 1; \
	    python3 flow/eco_splice.py $(@D)/cleaned.def $(FINAL_DEF) $(@D)/clocks_$$round.txt $(@D)/round.def || exit 1; \
	done
	python3 flow/eco_wires.py $(FINAL_DEF) $(@D)/round.def $(@D)/routed_nets.txt $(@D)/wires.txt
	cp $(@D)/round.def $@.new
	mv $@.new $@

# fill, then the final database, netlist, parasitics and timing
ECO1_FILL := $(ECO1)/fill/6_1_fill.odb
$(ECO1)/fill/inputs.sha: FORCE $(ECO1_ROUTED)
	$(call stamp,$(ECO1_ROUTED) flow/settings.tcl flow/read.tcl flow/eco_fill.tcl,$(PNR))

$(ECO1_FILL): $(ECO1)/fill/inputs.sha
	STAGE_DIR=$(@D) ROUTED_DEF=$(ECO1_ROUTED) $(PNR) flow/eco_fill.tcl > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	grep "^eco fill" $(@D)/fill.log

ECO1_FINAL_DEF := $(ECO1)/final/$(TOP).def
$(ECO1)/final/inputs.sha: FORCE $(ECO1_FILL)
	$(call stamp,$(ECO1_FILL) $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/eco_final.tcl,$(PNR))

$(ECO1_FINAL_DEF): $(ECO1)/final/inputs.sha
	STAGE_DIR=$(@D) FILL_DB=$(ECO1_FILL) $(PNR) flow/eco_final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(timing|final)" $(@D)/final.log

$(ECO1)/final/gds.sha: FORCE $(ECO1_FINAL_DEF)
	$(call stamp,$(ECO1_FINAL_DEF) $(GDS_INPUTS),$(PYTHON_EXE))

$(ECO1)/final/$(TOP).gds: $(ECO1)/final/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO1_FINAL_DEF) $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	FINAL_DEF=$(ECO1_FINAL_DEF) IMAGE=$(@D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: eco1-plan eco1-place eco1-route eco1-fill eco1-final
eco1-plan: $(ECO1_PLAN)
eco1-place: $(ECO1_APPLIED)
eco1-route: $(ECO1_ROUTED)
eco1-fill: $(ECO1_FILL)
eco1-final: $(ECO1)/final/$(TOP).gds

# the ECO's netlist against the patched RTL; only a proof passes
.PHONY: eco1-equiv eco1-function
eco1-equiv: $(ECO1_FINAL_DEF)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(ECO1)/final/$(TOP).v $(ECO1)/synth/stages $(BUILD)/equiv/eco1 $(ECO1_RTL)

# the released RTL and bench: lock, design, bench, coverage and mutants
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
	    --out $(BUILD)/signoff/eco1-function

# The project's own checks on the ECO layout, as the frozen design's targets run them on its final
# layout, with the patched copy's bench and cases and the ECO's scan chain table.
ECO1_LAYOUT := $(ECO1)/final
ECO1_SCAN_MAP := $(ECO1)/plan/scan_chains.map
.PHONY: eco1-all
eco1-all: eco1-views $(ECO1_LAYOUT)/clock.txt

.PHONY: eco1-check-layout eco1-check-scan eco1-netsim eco1-modeswitch eco1-resets eco1-clock-duty eco1-sdf \
        eco1-modeswitch-timed eco1-views eco1-views-check eco1-check-constraints eco1-signoff

$(ECO1_LAYOUT)/clock.txt: $(ECO1_FINAL_DEF)
	LAYOUT_DB=$(ECO1_LAYOUT)/6_final.odb SPEF=$(ECO1_LAYOUT)/$(TOP).spef CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(ECO1_LAYOUT)/clock.log 2>&1 || true
	test -s $@.new || { tail -20 $(ECO1_LAYOUT)/clock.log; exit 1; }
	mv $@.new $@
	cat $@

eco1-check-layout: $(ECO1_LAYOUT)/clock.txt
	$(ODB_PYTHON) flow/check_floorplan.py $(ECO1_FINAL_DEF) $(BUILD)/floorplan/plan.json signoff/pending $(ECO1_LAYOUT)/clock.txt \
	    $(ECO1_LAYOUT)/drc.rpt
	python3 flow/check_slack.py final signoff/pending $(ECO1_LAYOUT)/timing.txt
	python3 flow/eco_wires.py $(FINAL_DEF) $(ECO1_FINAL_DEF) $(ECO1)/route/routed_nets.txt $(ECO1)/route/wires_final.txt

eco1-check-scan: $(ECO1_FINAL_DEF)
	SIM="$(SIM)" tests/scan/run.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1_SCAN_MAP) $(ECO1)/scan

eco1-netsim: $(ECO1_FINAL_DEF) $(ECO1_SRC)/design.json
	BENCH_ROOT=$(ECO1_SRC) tools/netsim.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/netsim stall_grid rate_open ahb patterns

eco1-modeswitch: $(ECO1_FINAL_DEF) $(ECO1_SRC)/design.json
	BENCH_ROOT=$(ECO1_SRC) tools/modeswitch.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/modeswitch

eco1-resets: $(ECO1_FINAL_DEF) $(ECO1_SRC)/design.json
	BENCH_ROOT=$(ECO1_SRC) tools/netsim.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/resets/cases reset_core reset_bus reset_both
	BENCH_ROOT=$(ECO1_SRC) tools/resetsim.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/resets/sweep

eco1-clock-duty: $(ECO1_FINAL_DEF)
	mkdir -p $(ECO1)/duty
	LAYOUT_DB=$(ECO1_LAYOUT)/6_final.odb SPEF=$(ECO1_LAYOUT)/$(TOP).spef DUTY_REPORT=$(ECO1)/duty/duty.txt \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/clock_duty.tcl > $(ECO1)/duty/duty.log 2>&1; \
	    status=$$?; cat $(ECO1)/duty/duty.txt 2>/dev/null || tail -20 $(ECO1)/duty/duty.log; exit $$status

eco1-sdf: $(ECO1_FINAL_DEF)
	mkdir -p $(ECO1)/sdf
	for corner in $(SDF_CORNERS); do \
	    CORNER=$$corner SDF_THREADS=$(SDF_THREADS) FINAL_DB=$(ECO1_LAYOUT)/6_final.odb SPEF=$(ECO1_LAYOUT)/$(TOP).spef \
	        SDF=$(ECO1)/sdf/$(TOP)_$$corner.sdf $(subst -threads $(THREADS),-threads $(SDF_THREADS),$(PNR)) flow/sdf.tcl \
	        > $(ECO1)/sdf/sdf_$$corner.log 2>&1 & \
	done; wait
	for corner in $(SDF_CORNERS); do \
	    test -s $(ECO1)/sdf/$(TOP)_$$corner.sdf || { tail -20 $(ECO1)/sdf/sdf_$$corner.log; exit 1; }; \
	    grep -qF 'INSTANCE u_clk_rst\/u_clk_mux\/u_mux_or)' $(ECO1)/sdf/$(TOP)_$$corner.sdf \
	        || { echo "eco1-sdf: no clock mux in the $$corner delay file"; exit 1; }; \
	done

eco1-modeswitch-timed: eco1-sdf
	mkdir -p $(ECO1)/modeswitch
	BENCH_ROOT=$(ECO1_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/sdf/$(TOP)_SS.sdf max \
	    $(ECO1)/modeswitch/timed_SS rate > $(ECO1)/modeswitch/timed_SS.txt 2>&1 & ss=$$!; \
	BENCH_ROOT=$(ECO1_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/sdf/$(TOP)_FF.sdf min \
	    $(ECO1)/modeswitch/timed_FF rate > $(ECO1)/modeswitch/timed_FF.txt 2>&1 & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; \
	cat $(ECO1)/modeswitch/timed_SS.txt $(ECO1)/modeswitch/timed_FF.txt; exit $$status

eco1-views: $(ECO1)/final/$(TOP).gds
	mkdir -p $(ECO1)/views
	for scene in $(VIEW_SCENES); do \
	    MODE=$${scene%/*} CORNER=$${scene#*/} FINAL_DB=$(ECO1_LAYOUT)/6_final.odb SPEF=$(ECO1_LAYOUT)/$(TOP).spef \
	        VIEWS_DIR=$(ECO1)/views VIEWS_TIMER=tools/views_timer.tcl VIEWS_THREADS=$(VIEWS_THREADS) \
	        $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR)) flow/views.tcl > $(ECO1)/views/$${scene%/*}_$${scene#*/}.log 2>&1 \
	        || { tail -20 $(ECO1)/views/$${scene%/*}_$${scene#*/}.log; exit 1; }; \
	done
	cp $(ECO1_LAYOUT)/$(TOP).gds $(ECO1_LAYOUT)/$(TOP).v $(ECO1_LAYOUT)/$(TOP).spef $(ECO1_LAYOUT)/$(TOP).def $(ECO1)/views/
	ls $(ECO1)/views

eco1-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO1)/views VIEWS_DB=$(ECO1_LAYOUT)/6_final.odb \
	    VIEWS_CHECK=$(ECO1)/views-check

eco1-check-constraints: $(ECO1_FINAL_DEF)
	$(call check_constraints,eco1,LAYOUT_DB=$(ECO1_LAYOUT)/6_final.odb SPEF=$(ECO1_LAYOUT)/$(TOP).spef)

# The whole sign-off of the ECO layout, recorded in runs/signoff.csv, then the project's own checks
# on it; the target fails unless sign-off ends in SIGNOFF PASS and every own check passes.
ECO1_OWN := eco1-check-layout eco1-check-scan eco1-netsim eco1-modeswitch eco1-resets eco1-clock-duty \
            eco1-modeswitch-timed eco1-views-check eco1-equiv
eco1-signoff: eco1-views $(ECO1_LAYOUT)/clock.txt
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/eco1-own.txt
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff/eco1-run.log; \
	    echo "sign-off exit $${PIPESTATUS[0]}" >> $(BUILD)/signoff/eco1-own.txt
	@for step in $(ECO1_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then echo "$$step pass"; \
	    elif grep -q "^$${step#eco1-} " signoff/pending; then echo "$$step FAIL, open in signoff/pending (see $(BUILD)/signoff/$$step.log)"; \
	    else echo "$$step FAIL (see $(BUILD)/signoff/$$step.log)"; fi >> $(BUILD)/signoff/eco1-own.txt; \
	done
	@cat $(BUILD)/signoff/eco1-own.txt
	@tail -1 $(BUILD)/signoff/eco1-run.log | grep -q "^SIGNOFF PASS " || { echo "eco1-signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	@! grep -q -e FAIL -e "exit [^0]" $(BUILD)/signoff/eco1-own.txt || { echo "eco1-signoff: a step failed"; exit 1; }
	@echo "eco1-signoff: SIGNOFF PASS and every own check passed"
