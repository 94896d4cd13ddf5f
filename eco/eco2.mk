# Release 2.1: STORE_ERR status bit and its interrupt enable as a metal-only ECO on release 2.0's
# routed database. The patch changes the RTL, the reference model and the bench in a copy under the
# build folder; the locked sources stay as they are. The edit uses spare cells only: no cell is
# added, moved or removed, and only the changed nets are routed.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/store_err.patch
ECO2_SOURCES := $(sort $(shell find rtl tb tests model -type f)) design.json

$(ECO2)/src.sha: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCH) flow/eco_copy.py,patch -p1)

$(ECO2_SRC)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests model design.json $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	python3 flow/eco_copy.py $@ $(ECO2_SRC)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/design.json

# the patched RTL synthesized as the locked one is, flat for the plan and the equivalence
# reference, and by unit for the count
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_NETLIST := $(ECO2)/synth/$(TOP).v

$(ECO2)/synth/inputs.sha: FORCE $(ECO2_SRC)/design.json
	$(call stamp,$(ECO2_RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH))

$(ECO2_NETLIST): $(ECO2)/synth/inputs.sha
	mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units constraints/fast.sdc $(ECO2_RTL) > $(@D)/units/synth.log 2>&1 & \
	$(SYNTH) flat $(@D) constraints/fast.sdc $(ECO2_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	wait $$! || { tail -20 $(@D)/units/synth.log; exit 1; }
	python3 tools/cell_counts.py $(@D)/units/cell_usage.rpt $@ > $(@D)/units.txt
	cat $(@D)/units.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

# The plan: the cells that the patched synthesis adds against the start layout, by signature.
# The edit itself follows the recipe in eco/, on spare cells only.
ECO2_PLAN := $(ECO2)/plan/plan.json
$(ECO2)/plan/inputs.sha: FORCE $(FINAL_DEF) $(ECO2_NETLIST)
	$(call stamp,$(FINAL_DEF) $(ECO2_NETLIST) $(BUILD)/place/scan_chains.map flow/eco_dump.py flow/eco_logic.py flow/eco_plan.py,$(ODB_PYTHON))

$(ECO2_PLAN): $(ECO2)/plan/inputs.sha
	$(ODB_PYTHON) flow/eco_dump.py def $(FINAL_DEF) $(@D)/start.json > $(@D)/dump_start.log 2>&1 & \
	$(ODB_PYTHON) flow/eco_dump.py verilog $(ECO2_NETLIST) $(@D)/patched.json > $(@D)/dump_patched.log 2>&1 || exit 1; \
	wait $$! || { tail -5 $(@D)/dump_start.log; exit 1; }
	cd flow && python3 eco_plan.py --prefix eco2 --spares 'spare_g\d+_' ../$(@D)/start.json ../$(@D)/patched.json ../$@.new \
	    ../$(BUILD)/place/scan_chains.map ../$(@D)/scan_chains.map > ../$(@D)/plan.log 2>&1 || { tail -20 ../$(@D)/plan.log; exit 1; }
	mv $@.new $@
	cat $(@D)/plan.log

# the edit on spares of the hclk groups, checked against the patched synthesis, then applied
ECO2_RECIPE := eco/store_err_edit.json
ECO2_EDIT := $(ECO2)/edit/edit.json
$(ECO2)/edit/inputs.sha: FORCE $(ECO2_PLAN)
	$(call stamp,$(ECO2_PLAN) $(ECO2_RECIPE) $(BUILD)/place/spares.txt flow/eco_logic.py flow/eco_edit.py,python3)

$(ECO2_EDIT): $(ECO2)/edit/inputs.sha
	cd flow && python3 eco_edit.py ../$(ECO2)/plan/start.json ../$(ECO2)/plan/patched.json ../$(ECO2_RECIPE) \
	    ../$(BUILD)/place/spares.txt ../$@.new --prefix eco2 --domain hclk > ../$(@D)/edit.log 2>&1 || { tail -20 ../$(@D)/edit.log; exit 1; }
	mv $@.new $@
	grep -v "signal " $(@D)/edit.log

ECO2_APPLIED := $(ECO2)/place/applied.def
$(ECO2)/place/inputs.sha: FORCE $(ECO2_EDIT)
	$(call stamp,$(FINAL_DEF) $(ECO2_EDIT) flow/design.py flow/eco_spares.py,$(ODB_PYTHON))

$(ECO2_APPLIED): $(ECO2)/place/inputs.sha
	$(ODB_PYTHON) flow/eco_spares.py $(FINAL_DEF) $(ECO2_EDIT) $@ $(@D)/nets.txt > $(@D)/apply.log 2>&1 \
	    || { tail -20 $(@D)/apply.log; exit 1; }
	grep "^eco spares" $(@D)/apply.log

# The changed nets are routed with every other net held as special wiring, and spliced back; nets
# with end-of-line violations against held wires are routed again as ordinary nets. No clock net
# may move.
# The nets of the start's setup paths within ECO2_CRITICAL_PS of failing at fast SS are held a track
# wider as well, so that no new wire couples to them.
ECO2_ROUTED := $(ECO2)/route/routed.def
ECO2_CRITICAL_PS := 10
$(ECO2)/route/inputs.sha: FORCE $(ECO2_APPLIED)
	$(call stamp,$(ECO2_APPLIED) $(BUILD)/final/6_final.odb $(BUILD)/final/$(TOP).spef constraints/fast.sdc flow/settings.tcl \
	    flow/read.tcl flow/eco_critical.tcl flow/eco_hold.py flow/eco_route.tcl flow/eco_splice.py flow/eco_check.tcl \
	    flow/eco_violations.py flow/eco_cleanup.tcl flow/eco_landings.tcl flow/eco_wires.py,$(PNR) $(ECO2_CRITICAL_PS))

$(ECO2_ROUTED): $(ECO2)/route/inputs.sha
	LAYOUT_DB=$(BUILD)/final/6_final.odb SPEF=$(BUILD)/final/$(TOP).spef SLACK_PS=$(ECO2_CRITICAL_PS) \
	    CRITICAL_NETS=$(@D)/critical_nets.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_critical.tcl \
	    > $(@D)/critical.log 2>&1 || { tail -20 $(@D)/critical.log; exit 1; }
	grep "^eco critical" $(@D)/critical.log
	$(ODB_PYTHON) flow/eco_hold.py $(ECO2_APPLIED) $(ECO2)/place/nets.txt $(@D)/scratch.def $(@D)/critical_nets.txt \
	    > $(@D)/hold.log 2>&1 || { tail -20 $(@D)/hold.log; exit 1; }
	grep "^eco hold" $(@D)/hold.log
	STAGE_DIR=$(@D) SCRATCH_DEF=$(@D)/scratch.def ROUTED_SCRATCH=$(@D)/scratch_routed.def $(PNR) flow/eco_route.tcl \
	    > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/eco_splice.py $(ECO2_APPLIED) $(@D)/scratch_routed.def $(ECO2)/place/nets.txt $(@D)/spliced.def
	cp $(@D)/spliced.def $(@D)/round.def
	cp $(ECO2)/place/nets.txt $(@D)/routed_nets.txt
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

# the final database, netlist, parasitics and timing; the fill of the start stays as it is, and the
# free spares keep their dont_touch
ECO2_FINAL_DEF := $(ECO2)/final/$(TOP).def
$(ECO2)/final/inputs.sha: FORCE $(ECO2_ROUTED)
	$(call stamp,$(ECO2_ROUTED) $(ECO2_EDIT) $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/eco_final.tcl,$(PNR))

$(ECO2_FINAL_DEF): $(ECO2)/final/inputs.sha
	python3 -c "import json; print('\n'.join(node['spare'] for node in json.load(open('$(ECO2_EDIT)'))['nodes'].values()))" \
	    > $(@D)/spares_used.txt
	STAGE_DIR=$(@D) ROUTED_DEF=$(ECO2_ROUTED) SPARES_USED=$(@D)/spares_used.txt $(PNR) flow/eco_final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(timing|final)" $(@D)/final.log

$(ECO2)/final/gds.sha: FORCE $(ECO2_FINAL_DEF)
	$(call stamp,$(ECO2_FINAL_DEF) $(GDS_INPUTS),$(PYTHON_EXE))

$(ECO2)/final/$(TOP).gds: $(ECO2)/final/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO2_FINAL_DEF) $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	FINAL_DEF=$(ECO2_FINAL_DEF) IMAGE=$(@D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture_spares.py $(ECO2_FINAL_DEF) $(@D)/layout.png >> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: eco2-plan eco2-edit eco2-place eco2-route eco2-final
eco2-plan: $(ECO2_PLAN)
eco2-edit: $(ECO2_EDIT)
eco2-place: $(ECO2_APPLIED)
eco2-route: $(ECO2_ROUTED)
eco2-final: $(ECO2)/final/$(TOP).gds

# static timing of the edited netlist before routing, at FF (hold first) and SS, every mode
.PHONY: eco2-timing
eco2-timing: $(ECO2_APPLIED)
	mkdir -p $(ECO2)/timing
	python3 -c "import json; print('\n'.join(node['spare'] for node in json.load(open('$(ECO2_EDIT)'))['nodes'].values()))" \
	    > $(ECO2)/timing/spares_used.txt
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO2)/timing APPLIED_DEF=$(ECO2_APPLIED) SPARES_USED=$(ECO2)/timing/spares_used.txt \
	        $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl > $(ECO2)/timing/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO2)/timing/timing_FF.log $(ECO2)/timing/timing_SS.log; exit $$status

# the same paths on the routed ECO layout and its extracted parasitics
.PHONY: eco2-timing-final
eco2-timing-final: $(ECO2_FINAL_DEF)
	mkdir -p $(ECO2)/timing-final
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO2)/timing-final LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef \
	        SPARES_USED=$(ECO2_LAYOUT)/spares_used.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl \
	        > $(ECO2)/timing-final/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO2)/timing-final/timing_FF.log $(ECO2)/timing-final/timing_SS.log; exit $$status

# the ECO's netlist against the patched RTL; only a proof passes
.PHONY: eco2-equiv eco2-function
eco2-equiv: $(ECO2_FINAL_DEF)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(ECO2)/final/$(TOP).v $(ECO2)/synth/stages $(BUILD)/equiv/eco2 $(ECO2_RTL)

# the released RTL and bench: lock, design, bench, coverage and mutants
eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
	    --out $(BUILD)/signoff/eco2-function

# The project's own checks on the ECO layout, as the frozen design's targets run them on its final
# layout, with the patched copy's bench and cases. The spare registers stay on their chains, so the
# start's scan chain table stands.
ECO2_LAYOUT := $(ECO2)/final
.PHONY: eco2-all eco2-check-layout eco2-check-spares eco2-check-spares-bad eco2-check-scan eco2-netsim eco2-modeswitch \
        eco2-resets eco2-clock-duty eco2-sdf eco2-modeswitch-timed eco2-views eco2-views-check eco2-check-constraints \
        eco2-port-arrivals eco2-signoff
eco2-all: eco2-views $(ECO2_LAYOUT)/clock.txt

$(ECO2_LAYOUT)/clock.txt: $(ECO2_FINAL_DEF)
	LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(ECO2_LAYOUT)/clock.log 2>&1 || true
	test -s $@.new || { tail -20 $(ECO2_LAYOUT)/clock.log; exit 1; }
	mv $@.new $@
	cat $@

eco2-check-layout: $(ECO2_LAYOUT)/clock.txt
	$(ODB_PYTHON) flow/check_floorplan.py $(ECO2_FINAL_DEF) $(BUILD)/floorplan/plan.json signoff/pending $(ECO2_LAYOUT)/clock.txt \
	    $(ECO2_LAYOUT)/drc.rpt
	python3 flow/check_slack.py final signoff/pending $(ECO2_LAYOUT)/timing.txt
	python3 flow/eco_wires.py $(FINAL_DEF) $(ECO2_FINAL_DEF) $(ECO2)/route/routed_nets.txt $(ECO2)/route/wires_final.txt

eco2-check-spares: $(ECO2_FINAL_DEF)
	LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPARES_DUMP=$(ECO2_LAYOUT)/spares_dump.txt \
	    $(subst -threads $(THREADS),-threads 1,$(PNR)) flow/spares_dump.tcl > $(ECO2_LAYOUT)/spares_dump.log 2>&1 \
	    || { tail -20 $(ECO2_LAYOUT)/spares_dump.log; exit 1; }
	python3 flow/check_spares.py --dump $(ECO2_LAYOUT)/spares_dump.txt --used $(ECO2_EDIT) --spares $(BUILD)/place/spares.txt \
	    --scan-map $(BUILD)/place/scan_chains.map --scan-order $(BUILD)/place/scan_chains.order --settings flow/settings.tcl

# the spare check on the ECO layout and on broken copies, the seventh with a used input left on its tie
eco2-check-spares-bad: eco2-check-spares
	BUILD=$(BUILD) PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" USED=$(ECO2_EDIT) \
	    ECO_DB=$(ECO2_LAYOUT)/6_final.odb tests/spares/bad_inputs.sh $(ECO2)/spares-bad

eco2-check-scan: $(ECO2_FINAL_DEF)
	SIM="$(SIM)" tests/scan/run.sh $(ECO2_LAYOUT)/$(TOP).v $(BUILD)/place/scan_chains.map $(ECO2)/scan

eco2-netsim: $(ECO2_FINAL_DEF) $(ECO2_SRC)/design.json
	BENCH_ROOT=$(ECO2_SRC) tools/netsim.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/netsim stall_grid rate_open ahb patterns reset_core

eco2-modeswitch: $(ECO2_FINAL_DEF) $(ECO2_SRC)/design.json
	BENCH_ROOT=$(ECO2_SRC) tools/modeswitch.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/modeswitch

eco2-resets: $(ECO2_FINAL_DEF) $(ECO2_SRC)/design.json
	BENCH_ROOT=$(ECO2_SRC) tools/netsim.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/resets/cases reset_core reset_bus reset_both
	BENCH_ROOT=$(ECO2_SRC) tools/resetsim.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/resets/sweep

eco2-clock-duty: $(ECO2_FINAL_DEF)
	mkdir -p $(ECO2)/duty
	LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef DUTY_REPORT=$(ECO2)/duty/duty.txt \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/clock_duty.tcl > $(ECO2)/duty/duty.log 2>&1; \
	    status=$$?; cat $(ECO2)/duty/duty.txt 2>/dev/null || tail -20 $(ECO2)/duty/duty.log; exit $$status

eco2-sdf: $(ECO2_FINAL_DEF)
	mkdir -p $(ECO2)/sdf
	for corner in $(SDF_CORNERS); do \
	    CORNER=$$corner SDF_THREADS=$(SDF_THREADS) FINAL_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef \
	        SDF=$(ECO2)/sdf/$(TOP)_$$corner.sdf $(subst -threads $(THREADS),-threads $(SDF_THREADS),$(PNR)) flow/sdf.tcl \
	        > $(ECO2)/sdf/sdf_$$corner.log 2>&1 & \
	done; wait
	for corner in $(SDF_CORNERS); do \
	    test -s $(ECO2)/sdf/$(TOP)_$$corner.sdf || { tail -20 $(ECO2)/sdf/sdf_$$corner.log; exit 1; }; \
	    grep -qF 'INSTANCE u_clk_rst\/u_clk_mux\/u_mux_or)' $(ECO2)/sdf/$(TOP)_$$corner.sdf \
	        || { echo "eco2-sdf: no clock mux in the $$corner delay file"; exit 1; }; \
	done

eco2-modeswitch-timed: eco2-sdf
	mkdir -p $(ECO2)/modeswitch
	BENCH_ROOT=$(ECO2_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/sdf/$(TOP)_SS.sdf max \
	    $(ECO2)/modeswitch/timed_SS rate > $(ECO2)/modeswitch/timed_SS.txt 2>&1 & ss=$$!; \
	BENCH_ROOT=$(ECO2_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/sdf/$(TOP)_FF.sdf min \
	    $(ECO2)/modeswitch/timed_FF rate > $(ECO2)/modeswitch/timed_FF.txt 2>&1 & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; \
	cat $(ECO2)/modeswitch/timed_SS.txt $(ECO2)/modeswitch/timed_FF.txt; exit $$status

# clock arrivals at the port registers of the ECO layout, for the integration notes
eco2-port-arrivals: $(ECO2_FINAL_DEF) flow/port_arrivals.tcl
	LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef PORT_ARRIVALS=$(ECO2_LAYOUT)/port_arrivals.rst.new \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/port_arrivals.tcl > $(ECO2_LAYOUT)/port_arrivals.log 2>&1 \
	    || { tail -20 $(ECO2_LAYOUT)/port_arrivals.log; exit 1; }
	mv $(ECO2_LAYOUT)/port_arrivals.rst.new $(ECO2_LAYOUT)/port_arrivals.rst
	cat $(ECO2_LAYOUT)/port_arrivals.rst

# hand-off views of the ECO layout; the spare map marks each used cell with the change that took it
eco2-views: $(ECO2)/final/$(TOP).gds
	mkdir -p $(ECO2)/views
	for scene in $(VIEW_SCENES); do \
	    MODE=$${scene%/*} CORNER=$${scene#*/} FINAL_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef \
	        VIEWS_DIR=$(ECO2)/views VIEWS_TIMER=tools/views_timer.tcl VIEWS_THREADS=$(VIEWS_THREADS) \
	        $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR)) flow/views.tcl > $(ECO2)/views/$${scene%/*}_$${scene#*/}.log 2>&1 \
	        || { tail -20 $(ECO2)/views/$${scene%/*}_$${scene#*/}.log; exit 1; }; \
	done
	cp $(ECO2_LAYOUT)/$(TOP).gds $(ECO2_LAYOUT)/$(TOP).v $(ECO2_LAYOUT)/$(TOP).spef $(ECO2_LAYOUT)/$(TOP).def $(ECO2)/views/
	$(ODB_PYTHON) flow/spare_map.py $(ECO2_FINAL_DEF) $(BUILD)/place/spares.txt $(ECO2)/views/$(TOP)_spares.csv --used $(ECO2_EDIT) \
	    --change "STORE_ERR (release 2.1)"
	ls $(ECO2)/views

eco2-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO2)/views VIEWS_DB=$(ECO2_LAYOUT)/6_final.odb \
	    VIEWS_CHECK=$(ECO2)/views-check

eco2-check-constraints: $(ECO2_FINAL_DEF)
	$(call check_constraints,eco2,LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef)

# The whole sign-off of the ECO layout, recorded in runs/signoff.csv, then the project's own checks
# on it; the target fails unless sign-off ends in SIGNOFF PASS and every own check passes.
ECO2_OWN := eco2-check-layout eco2-check-spares-bad eco2-check-scan eco2-netsim eco2-modeswitch eco2-resets eco2-clock-duty \
            eco2-modeswitch-timed eco2-views-check eco2-equiv
eco2-signoff: eco2-views $(ECO2_LAYOUT)/clock.txt
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/eco2-own.txt
	signoff run signoff/$(TOP)_eco2.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff/eco2-run.log; \
	    echo "sign-off exit $${PIPESTATUS[0]}" >> $(BUILD)/signoff/eco2-own.txt
	@for step in $(ECO2_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then echo "$$step pass"; \
	    elif grep -q "^$${step#eco2-} " signoff/pending; then echo "$$step FAIL, open in signoff/pending (see $(BUILD)/signoff/$$step.log)"; \
	    else echo "$$step FAIL (see $(BUILD)/signoff/$$step.log)"; fi >> $(BUILD)/signoff/eco2-own.txt; \
	done
	@cat $(BUILD)/signoff/eco2-own.txt
	@tail -1 $(BUILD)/signoff/eco2-run.log | grep -q "^SIGNOFF PASS " || { echo "eco2-signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	@! grep -q -e FAIL -e "exit [^0]" $(BUILD)/signoff/eco2-own.txt || { echo "eco2-signoff: a step failed"; exit 1; }
	@echo "eco2-signoff: SIGNOFF PASS and every own check passed"
