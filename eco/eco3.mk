# Release 2.2: a committed set is taken only by a slot whose first RE the port accepted after
# clk_core had seen the request, as a metal-only ECO on release 2.1's routed database (eco/eco2.mk).
# The second patch applies after release 2.1's to a copy of the sources under the build folder; the
# locked sources stay as they are. The edit uses spare cells only: no cell is added, moved or
# removed, and only the changed nets are routed.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCH := eco/slot_start.patch
ECO3_SOURCES := $(sort $(shell find rtl tb tests model -type f)) design.json

$(ECO3)/src.sha: FORCE
	$(call stamp,$(ECO3_SOURCES) $(ECO2_PATCH) $(ECO3_PATCH) flow/eco_copy.py,patch -p1)

$(ECO3_SRC)/design.json: $(ECO3)/src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb tests model design.json $(ECO3_SRC)/
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO3_PATCH)
	python3 flow/eco_copy.py $@ $(ECO3_SRC)

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/design.json

# the patched RTL synthesized as the locked one is, flat for the plan and the equivalence
# reference, and by unit for the count
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_NETLIST := $(ECO3)/synth/$(TOP).v

$(ECO3)/synth/inputs.sha: FORCE $(ECO3_SRC)/design.json
	$(call stamp,$(ECO3_RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH))

$(ECO3_NETLIST): $(ECO3)/synth/inputs.sha
	mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units constraints/fast.sdc $(ECO3_RTL) > $(@D)/units/synth.log 2>&1 & \
	$(SYNTH) flat $(@D) constraints/fast.sdc $(ECO3_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	wait $$! || { tail -20 $(@D)/units/synth.log; exit 1; }
	python3 tools/cell_counts.py $(@D)/units/cell_usage.rpt $@ > $(@D)/units.txt
	cat $(@D)/units.txt

.PHONY: eco3-synth
eco3-synth: $(ECO3_NETLIST)

# The plan: the cells that the patched synthesis adds against the start layout, by signature.
# The edit itself follows the recipe in eco/, on spare cells only.
ECO3_PLAN := $(ECO3)/plan/plan.json
$(ECO3)/plan/inputs.sha: FORCE $(ECO2_FINAL_DEF) $(ECO3_NETLIST)
	$(call stamp,$(ECO2_FINAL_DEF) $(ECO3_NETLIST) $(BUILD)/place/scan_chains.map flow/eco_dump.py flow/eco_logic.py flow/eco_plan.py,$(ODB_PYTHON))

$(ECO3_PLAN): $(ECO3)/plan/inputs.sha
	$(ODB_PYTHON) flow/eco_dump.py def $(ECO2_FINAL_DEF) $(@D)/start.json > $(@D)/dump_start.log 2>&1 & \
	$(ODB_PYTHON) flow/eco_dump.py verilog $(ECO3_NETLIST) $(@D)/patched.json > $(@D)/dump_patched.log 2>&1 || exit 1; \
	wait $$! || { tail -5 $(@D)/dump_start.log; exit 1; }
	cd flow && python3 eco_plan.py --prefix eco3 --spares 'spare_g\d+_' ../$(@D)/start.json ../$(@D)/patched.json ../$@.new \
	    ../$(BUILD)/place/scan_chains.map ../$(@D)/scan_chains.map > ../$(@D)/plan.log 2>&1 || { tail -20 ../$(@D)/plan.log; exit 1; }
	mv $@.new $@
	cat $(@D)/plan.log

# the edit on spares of the clk_core groups, checked against the patched synthesis, then applied
ECO3_RECIPE := eco/slot_start_edit.json
ECO3_DOMAIN := clk_core
ECO3_EDIT := $(ECO3)/edit/edit.json
$(ECO3)/edit/inputs.sha: FORCE $(ECO3_PLAN)
	$(call stamp,$(ECO3_PLAN) $(ECO3_RECIPE) $(ECO2_EDIT) $(BUILD)/place/spares.txt flow/eco_logic.py flow/eco_edit.py,python3)

$(ECO3_EDIT): $(ECO3)/edit/inputs.sha
	cd flow && python3 eco_edit.py ../$(ECO3)/plan/start.json ../$(ECO3)/plan/patched.json ../$(ECO3_RECIPE) \
	    ../$(BUILD)/place/spares.txt ../$@.new --prefix eco3 --domain $(ECO3_DOMAIN) --earlier ../$(ECO2_EDIT) > ../$(@D)/edit.log 2>&1 || { tail -20 ../$(@D)/edit.log; exit 1; }
	mv $@.new $@
	grep -v "signal " $(@D)/edit.log

ECO3_APPLIED := $(ECO3)/place/applied.def
$(ECO3)/place/inputs.sha: FORCE $(ECO3_EDIT)
	$(call stamp,$(ECO2_FINAL_DEF) $(ECO3_EDIT) flow/design.py flow/eco_spares.py,$(ODB_PYTHON))

$(ECO3_APPLIED): $(ECO3)/place/inputs.sha
	$(ODB_PYTHON) flow/eco_spares.py $(ECO2_FINAL_DEF) $(ECO3_EDIT) $@ $(@D)/nets.txt > $(@D)/apply.log 2>&1 \
	    || { tail -20 $(@D)/apply.log; exit 1; }
	grep "^eco spares" $(@D)/apply.log

# The changed nets are routed with every other net held as special wiring, and spliced back; nets
# with end-of-line violations against held wires are routed again as ordinary nets. No clock net
# may move.
# The nets of the start's setup paths within ECO3_CRITICAL_PS of failing at fast SS are held a track
# wider as well, so that no new wire couples to them.
ECO3_ROUTED := $(ECO3)/route/routed.def
ECO3_CRITICAL_PS := 10
$(ECO3)/route/inputs.sha: FORCE $(ECO3_APPLIED)
	$(call stamp,$(ECO3_APPLIED) $(ECO2_LAYOUT)/6_final.odb $(ECO2_LAYOUT)/$(TOP).spef constraints/fast.sdc flow/settings.tcl \
	    flow/read.tcl flow/eco_critical.tcl flow/eco_hold.py flow/eco_route.tcl flow/eco_splice.py flow/eco_check.tcl \
	    flow/eco_violations.py flow/eco_cleanup.tcl flow/eco_landings.tcl flow/eco_wires.py,$(PNR) $(ECO3_CRITICAL_PS))

$(ECO3_ROUTED): $(ECO3)/route/inputs.sha
	LAYOUT_DB=$(ECO2_LAYOUT)/6_final.odb SPEF=$(ECO2_LAYOUT)/$(TOP).spef SLACK_PS=$(ECO3_CRITICAL_PS) \
	    CRITICAL_NETS=$(@D)/critical_nets.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_critical.tcl \
	    > $(@D)/critical.log 2>&1 || { tail -20 $(@D)/critical.log; exit 1; }
	grep "^eco critical" $(@D)/critical.log
	$(ODB_PYTHON) flow/eco_hold.py $(ECO3_APPLIED) $(ECO3)/place/nets.txt $(@D)/scratch.def $(@D)/critical_nets.txt \
	    > $(@D)/hold.log 2>&1 || { tail -20 $(@D)/hold.log; exit 1; }
	grep "^eco hold" $(@D)/hold.log
	STAGE_DIR=$(@D) SCRATCH_DEF=$(@D)/scratch.def ROUTED_SCRATCH=$(@D)/scratch_routed.def $(PNR) flow/eco_route.tcl \
	    > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/eco_splice.py $(ECO3_APPLIED) $(@D)/scratch_routed.def $(ECO3)/place/nets.txt $(@D)/spliced.def
	cp $(@D)/spliced.def $(@D)/round.def
	cp $(ECO3)/place/nets.txt $(@D)/routed_nets.txt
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
	    python3 flow/eco_wires.py $(ECO2_FINAL_DEF) $(@D)/cleaned.def $(@D)/routed_nets.txt $(@D)/wires_$$round.txt \
	        $(@D)/clocks_$$round.txt || exit 1; \
	    python3 flow/eco_splice.py $(@D)/cleaned.def $(ECO2_FINAL_DEF) $(@D)/clocks_$$round.txt $(@D)/round.def || exit 1; \
	done
	python3 flow/eco_wires.py $(ECO2_FINAL_DEF) $(@D)/round.def $(@D)/routed_nets.txt $(@D)/wires.txt
	cp $(@D)/round.def $@.new
	mv $@.new $@

# the final database, netlist, parasitics and timing; the fill of the start stays as it is, and the
# free spares keep their dont_touch
ECO3_FINAL_DEF := $(ECO3)/final/$(TOP).def
$(ECO3)/final/inputs.sha: FORCE $(ECO3_ROUTED)
	$(call stamp,$(ECO3_ROUTED) $(ECO2_EDIT) $(ECO3_EDIT) $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/eco_final.tcl,$(PNR))

$(ECO3_FINAL_DEF): $(ECO3)/final/inputs.sha
	python3 -c "import json, sys; print('\n'.join(node['spare'] for path in sys.argv[1:] for node in json.load(open(path))['nodes'].values()))" \
	    $(ECO2_EDIT) $(ECO3_EDIT) > $(@D)/spares_used.txt
	STAGE_DIR=$(@D) ROUTED_DEF=$(ECO3_ROUTED) SPARES_USED=$(@D)/spares_used.txt $(PNR) flow/eco_final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(timing|final)" $(@D)/final.log

$(ECO3)/final/gds.sha: FORCE $(ECO3_FINAL_DEF)
	$(call stamp,$(ECO3_FINAL_DEF) $(GDS_INPUTS),$(PYTHON_EXE))

$(ECO3)/final/$(TOP).gds: $(ECO3)/final/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO3_FINAL_DEF) $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	FINAL_DEF=$(ECO3_FINAL_DEF) IMAGE=$(@D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture_spares.py $(ECO3_FINAL_DEF) $(@D)/layout.png >> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: eco3-plan eco3-edit eco3-place eco3-route eco3-final
eco3-plan: $(ECO3_PLAN)
eco3-edit: $(ECO3_EDIT)
eco3-place: $(ECO3_APPLIED)
eco3-route: $(ECO3_ROUTED)
eco3-final: $(ECO3)/final/$(TOP).gds

# static timing of the edited netlist before routing, at FF (hold first) and SS, every mode
.PHONY: eco3-timing
eco3-timing: $(ECO3_APPLIED)
	mkdir -p $(ECO3)/timing
	python3 -c "import json; print('\n'.join(node['spare'] for node in json.load(open('$(ECO3_EDIT)'))['nodes'].values()))" \
	    > $(ECO3)/timing/spares_used.txt
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO3)/timing APPLIED_DEF=$(ECO3_APPLIED) SPARES_USED=$(ECO3)/timing/spares_used.txt \
	        $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl > $(ECO3)/timing/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO3)/timing/timing_FF.log $(ECO3)/timing/timing_SS.log; exit $$status

# the same paths on the routed ECO layout and its extracted parasitics
.PHONY: eco3-timing-final
eco3-timing-final: $(ECO3_FINAL_DEF)
	mkdir -p $(ECO3)/timing-final
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO3)/timing-final LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef \
	        SPARES_USED=$(ECO3_LAYOUT)/spares_used.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl \
	        > $(ECO3)/timing-final/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO3)/timing-final/timing_FF.log $(ECO3)/timing-final/timing_SS.log; exit $$status

# the ECO's netlist against the patched RTL; only a proof passes
.PHONY: eco3-equiv eco3-function
eco3-equiv: $(ECO3_FINAL_DEF)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(ECO3)/final/$(TOP).v $(ECO3)/synth/stages $(BUILD)/equiv/eco3 $(ECO3_RTL)

# the released RTL and bench: lock, design, bench, coverage and mutants
eco3-function: $(ECO3_SRC)/design.json
	signoff run signoff/$(TOP)_eco3.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
	    --out $(BUILD)/signoff/eco3-function

# The project's own checks on the ECO layout, as the frozen design's targets run them on its final
# layout, with the patched copy's bench and cases. The spare registers stay on their chains, so the
# start's scan chain table stands.
ECO3_LAYOUT := $(ECO3)/final
.PHONY: eco3-all eco3-check-layout eco3-check-spares eco3-check-spares-bad eco3-check-scan eco3-netsim eco3-modeswitch \
        eco3-resets eco3-clock-duty eco3-sdf eco3-modeswitch-timed eco3-views eco3-views-check eco3-check-constraints \
        eco3-port-arrivals eco3-signoff
eco3-all: eco3-views $(ECO3_LAYOUT)/clock.txt

$(ECO3_LAYOUT)/clock.txt: $(ECO3_FINAL_DEF)
	LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(ECO3_LAYOUT)/clock.log 2>&1 || true
	test -s $@.new || { tail -20 $(ECO3_LAYOUT)/clock.log; exit 1; }
	mv $@.new $@
	cat $@

eco3-check-layout: $(ECO3_LAYOUT)/clock.txt
	$(ODB_PYTHON) flow/check_floorplan.py $(ECO3_FINAL_DEF) $(BUILD)/floorplan/plan.json signoff/pending $(ECO3_LAYOUT)/clock.txt \
	    $(ECO3_LAYOUT)/drc.rpt
	python3 flow/check_slack.py final signoff/pending $(ECO3_LAYOUT)/timing.txt
	python3 flow/eco_wires.py $(ECO2_FINAL_DEF) $(ECO3_FINAL_DEF) $(ECO3)/route/routed_nets.txt $(ECO3)/route/wires_final.txt

eco3-check-spares: $(ECO3_FINAL_DEF)
	LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPARES_DUMP=$(ECO3_LAYOUT)/spares_dump.txt \
	    $(subst -threads $(THREADS),-threads 1,$(PNR)) flow/spares_dump.tcl > $(ECO3_LAYOUT)/spares_dump.log 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/spares_dump.log; exit 1; }
	python3 flow/check_spares.py --dump $(ECO3_LAYOUT)/spares_dump.txt --used $(ECO2_EDIT) --used $(ECO3_EDIT) --spares $(BUILD)/place/spares.txt \
	    --scan-map $(BUILD)/place/scan_chains.map --scan-order $(BUILD)/place/scan_chains.order --settings flow/settings.tcl

# the spare check on the ECO layout and on broken copies, the seventh with a used input left on its tie
eco3-check-spares-bad: eco3-check-spares
	BUILD=$(BUILD) PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" USED="$(ECO2_EDIT) $(ECO3_EDIT)" \
	    ECO_DB=$(ECO3_LAYOUT)/6_final.odb tests/spares/bad_inputs.sh $(ECO3)/spares-bad

eco3-check-scan: $(ECO3_FINAL_DEF)
	SIM="$(SIM)" tests/scan/run.sh $(ECO3_LAYOUT)/$(TOP).v $(BUILD)/place/scan_chains.map $(ECO3)/scan

eco3-netsim: $(ECO3_FINAL_DEF) $(ECO3_SRC)/design.json
	BENCH_ROOT=$(ECO3_SRC) tools/netsim.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/netsim stall_grid rate_open ahb patterns reset_core

eco3-modeswitch: $(ECO3_FINAL_DEF) $(ECO3_SRC)/design.json
	BENCH_ROOT=$(ECO3_SRC) tools/modeswitch.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/modeswitch

eco3-resets: $(ECO3_FINAL_DEF) $(ECO3_SRC)/design.json
	BENCH_ROOT=$(ECO3_SRC) tools/netsim.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/resets/cases reset_core reset_bus reset_both
	BENCH_ROOT=$(ECO3_SRC) tools/resetsim.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/resets/sweep

eco3-clock-duty: $(ECO3_FINAL_DEF)
	mkdir -p $(ECO3)/duty
	LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef DUTY_REPORT=$(ECO3)/duty/duty.txt \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/clock_duty.tcl > $(ECO3)/duty/duty.log 2>&1; \
	    status=$$?; cat $(ECO3)/duty/duty.txt 2>/dev/null || tail -20 $(ECO3)/duty/duty.log; exit $$status

eco3-sdf: $(ECO3_FINAL_DEF)
	mkdir -p $(ECO3)/sdf
	for corner in $(SDF_CORNERS); do \
	    CORNER=$$corner SDF_THREADS=$(SDF_THREADS) FINAL_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef \
	        SDF=$(ECO3)/sdf/$(TOP)_$$corner.sdf $(subst -threads $(THREADS),-threads $(SDF_THREADS),$(PNR)) flow/sdf.tcl \
	        > $(ECO3)/sdf/sdf_$$corner.log 2>&1 & \
	done; wait
	for corner in $(SDF_CORNERS); do \
	    test -s $(ECO3)/sdf/$(TOP)_$$corner.sdf || { tail -20 $(ECO3)/sdf/sdf_$$corner.log; exit 1; }; \
	    grep -qF 'INSTANCE u_clk_rst\/u_clk_mux\/u_mux_or)' $(ECO3)/sdf/$(TOP)_$$corner.sdf \
	        || { echo "eco3-sdf: no clock mux in the $$corner delay file"; exit 1; }; \
	done

eco3-modeswitch-timed: eco3-sdf
	mkdir -p $(ECO3)/modeswitch
	BENCH_ROOT=$(ECO3_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/sdf/$(TOP)_SS.sdf max \
	    $(ECO3)/modeswitch/timed_SS rate > $(ECO3)/modeswitch/timed_SS.txt 2>&1 & ss=$$!; \
	BENCH_ROOT=$(ECO3_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/sdf/$(TOP)_FF.sdf min \
	    $(ECO3)/modeswitch/timed_FF rate > $(ECO3)/modeswitch/timed_FF.txt 2>&1 & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; \
	cat $(ECO3)/modeswitch/timed_SS.txt $(ECO3)/modeswitch/timed_FF.txt; exit $$status

# clock arrivals at the port registers of the ECO layout, for the integration notes
eco3-port-arrivals: $(ECO3_FINAL_DEF) flow/port_arrivals.tcl
	LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef PORT_ARRIVALS=$(ECO3_LAYOUT)/port_arrivals.rst.new \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/port_arrivals.tcl > $(ECO3_LAYOUT)/port_arrivals.log 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/port_arrivals.log; exit 1; }
	mv $(ECO3_LAYOUT)/port_arrivals.rst.new $(ECO3_LAYOUT)/port_arrivals.rst
	cat $(ECO3_LAYOUT)/port_arrivals.rst

# hand-off views of the ECO layout; the spare map marks each used cell with the change that took it
eco3-views: $(ECO3)/final/$(TOP).gds
	mkdir -p $(ECO3)/views
	for scene in $(VIEW_SCENES); do \
	    MODE=$${scene%/*} CORNER=$${scene#*/} FINAL_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef \
	        VIEWS_DIR=$(ECO3)/views VIEWS_TIMER=tools/views_timer.tcl VIEWS_THREADS=$(VIEWS_THREADS) \
	        $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR)) flow/views.tcl > $(ECO3)/views/$${scene%/*}_$${scene#*/}.log 2>&1 \
	        || { tail -20 $(ECO3)/views/$${scene%/*}_$${scene#*/}.log; exit 1; }; \
	done
	cp $(ECO3_LAYOUT)/$(TOP).gds $(ECO3_LAYOUT)/$(TOP).v $(ECO3_LAYOUT)/$(TOP).spef $(ECO3_LAYOUT)/$(TOP).def $(ECO3)/views/
	$(ODB_PYTHON) flow/spare_map.py $(ECO3_FINAL_DEF) $(BUILD)/place/spares.txt $(ECO3)/views/$(TOP)_spares.csv --used $(ECO2_EDIT) \
	    --change "STORE_ERR (release 2.1)" --used $(ECO3_EDIT) --change "slot start (release 2.2)"
	ls $(ECO3)/views

eco3-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO3)/views VIEWS_DB=$(ECO3_LAYOUT)/6_final.odb \
	    VIEWS_CHECK=$(ECO3)/views-check

eco3-check-constraints: $(ECO3_FINAL_DEF)
	$(call check_constraints,eco3,LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef)

# The whole sign-off of the ECO layout, recorded in runs/signoff.csv, then the project's own checks
# on it; the target fails unless sign-off ends in SIGNOFF PASS and every own check passes.
ECO3_OWN := eco3-check-layout eco3-check-spares-bad eco3-check-scan eco3-netsim eco3-modeswitch eco3-resets eco3-clock-duty \
            eco3-modeswitch-timed eco3-views-check eco3-equiv
eco3-signoff: eco3-views $(ECO3_LAYOUT)/clock.txt
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/eco3-own.txt
	signoff run signoff/$(TOP)_eco3.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff/eco3-run.log; \
	    echo "sign-off exit $${PIPESTATUS[0]}" >> $(BUILD)/signoff/eco3-own.txt
	@for step in $(ECO3_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then echo "$$step pass"; \
	    elif grep -q "^$${step#eco3-} " signoff/pending; then echo "$$step FAIL, open in signoff/pending (see $(BUILD)/signoff/$$step.log)"; \
	    else echo "$$step FAIL (see $(BUILD)/signoff/$$step.log)"; fi >> $(BUILD)/signoff/eco3-own.txt; \
	done
	@cat $(BUILD)/signoff/eco3-own.txt
	@tail -1 $(BUILD)/signoff/eco3-run.log | grep -q "^SIGNOFF PASS " || { echo "eco3-signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	@! grep -q -e FAIL -e "exit [^0]" $(BUILD)/signoff/eco3-own.txt || { echo "eco3-signoff: a step failed"; exit 1; }
	@echo "eco3-signoff: SIGNOFF PASS and every own check passed"
