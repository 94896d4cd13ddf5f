# Release 2.3: a slot claims a committed set only with the request that clk_core had seen when the
# port accepted its first RE, so a request that hresetn drops leaves no mark for a later one; a
# metal-only ECO on release 2.2's routed database (eco/eco3.mk). The third patch applies after
# release 2.1's and 2.2's to a copy of the sources under the build folder; the locked sources stay
# as they are. The edit uses spare cells only: no cell is added, moved or removed, and only the
# changed nets are routed.
ECO4 := $(BUILD)/eco4
ECO4_SRC := $(ECO4)/src
ECO4_PATCH := eco/hresetn_commit.patch
ECO4_SOURCES := $(sort $(shell find rtl tb tests model -type f)) design.json

$(ECO4)/src.sha: FORCE
	$(call stamp,$(ECO4_SOURCES) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) flow/eco_copy.py,patch -p1)

$(ECO4_SRC)/design.json: $(ECO4)/src.sha
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb tests model design.json $(ECO4_SRC)/
	patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO3_PATCH)
	patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO4_PATCH)
	python3 flow/eco_copy.py $@ $(ECO4_SRC)

.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/design.json

# the patched RTL synthesized as the locked one is, flat for the plan and the equivalence
# reference, and by unit for the count
ECO4_RTL := $(addprefix $(ECO4_SRC)/,$(RTL))
ECO4_NETLIST := $(ECO4)/synth/$(TOP).v

$(ECO4)/synth/inputs.sha: FORCE $(ECO4_SRC)/design.json
	$(call stamp,$(ECO4_RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH))

$(ECO4_NETLIST): $(ECO4)/synth/inputs.sha
	mkdir -p $(@D)/units
	$(SYNTH) units $(@D)/units constraints/fast.sdc $(ECO4_RTL) > $(@D)/units/synth.log 2>&1 & \
	$(SYNTH) flat $(@D) constraints/fast.sdc $(ECO4_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	wait $$! || { tail -20 $(@D)/units/synth.log; exit 1; }
	python3 tools/cell_counts.py $(@D)/units/cell_usage.rpt $@ > $(@D)/units.txt
	cat $(@D)/units.txt

.PHONY: eco4-synth
eco4-synth: $(ECO4_NETLIST)

# The plan: the cells that the patched synthesis adds against the start layout, by signature.
# The edit itself follows the recipe in eco/, on spare cells only.
ECO4_PLAN := $(ECO4)/plan/plan.json
$(ECO4)/plan/inputs.sha: FORCE $(ECO3_FINAL_DEF) $(ECO4_NETLIST)
	$(call stamp,$(ECO3_FINAL_DEF) $(ECO4_NETLIST) $(BUILD)/place/scan_chains.map flow/eco_dump.py flow/eco_logic.py flow/eco_plan.py,$(ODB_PYTHON))

$(ECO4_PLAN): $(ECO4)/plan/inputs.sha
	$(ODB_PYTHON) flow/eco_dump.py def $(ECO3_FINAL_DEF) $(@D)/start.json > $(@D)/dump_start.log 2>&1 & \
	$(ODB_PYTHON) flow/eco_dump.py verilog $(ECO4_NETLIST) $(@D)/patched.json > $(@D)/dump_patched.log 2>&1 || exit 1; \
	wait $$! || { tail -5 $(@D)/dump_start.log; exit 1; }
	cd flow && python3 eco_plan.py --prefix eco4 --spares 'spare_g\d+_' ../$(@D)/start.json ../$(@D)/patched.json ../$@.new \
	    ../$(BUILD)/place/scan_chains.map ../$(@D)/scan_chains.map > ../$(@D)/plan.log 2>&1 || { tail -20 ../$(@D)/plan.log; exit 1; }
	mv $@.new $@
	cat $(@D)/plan.log

# the edit on spares of the clk_core groups, checked against the patched synthesis, then applied
ECO4_RECIPE := eco/hresetn_commit_edit.json
ECO4_DOMAIN := clk_core
ECO4_EDIT := $(ECO4)/edit/edit.json
$(ECO4)/edit/inputs.sha: FORCE $(ECO4_PLAN)
	$(call stamp,$(ECO4_PLAN) $(ECO4_RECIPE) $(ECO2_EDIT) $(ECO3_EDIT) $(BUILD)/place/spares.txt flow/eco_logic.py flow/eco_edit.py,python3)

$(ECO4_EDIT): $(ECO4)/edit/inputs.sha
	cd flow && python3 eco_edit.py ../$(ECO4)/plan/start.json ../$(ECO4)/plan/patched.json ../$(ECO4_RECIPE) \
	    ../$(BUILD)/place/spares.txt ../$@.new --prefix eco4 --domain $(ECO4_DOMAIN) --earlier ../$(ECO2_EDIT) --earlier ../$(ECO3_EDIT) > ../$(@D)/edit.log 2>&1 || { tail -20 ../$(@D)/edit.log; exit 1; }
	mv $@.new $@
	grep -v "signal " $(@D)/edit.log

ECO4_APPLIED := $(ECO4)/place/applied.def
$(ECO4)/place/inputs.sha: FORCE $(ECO4_EDIT)
	$(call stamp,$(ECO3_FINAL_DEF) $(ECO4_EDIT) flow/design.py flow/eco_spares.py,$(ODB_PYTHON))

$(ECO4_APPLIED): $(ECO4)/place/inputs.sha
	$(ODB_PYTHON) flow/eco_spares.py $(ECO3_FINAL_DEF) $(ECO4_EDIT) $@ $(@D)/nets.txt > $(@D)/apply.log 2>&1 \
	    || { tail -20 $(@D)/apply.log; exit 1; }
	grep "^eco spares" $(@D)/apply.log

# The changed nets are routed with every other net held as special wiring, and spliced back; nets
# with end-of-line violations against held wires are routed again as ordinary nets. No clock net
# may move.
# The nets of the start's setup paths within ECO4_CRITICAL_PS of failing at fast SS are held a track
# wider as well, so that no new wire couples to them.
ECO4_ROUTED := $(ECO4)/route/routed.def
ECO4_CRITICAL_PS := 10
$(ECO4)/route/inputs.sha: FORCE $(ECO4_APPLIED)
	$(call stamp,$(ECO4_APPLIED) $(ECO3_LAYOUT)/6_final.odb $(ECO3_LAYOUT)/$(TOP).spef constraints/fast.sdc flow/settings.tcl \
	    flow/read.tcl flow/eco_critical.tcl flow/eco_hold.py flow/eco_route.tcl flow/eco_splice.py flow/eco_check.tcl \
	    flow/eco_violations.py flow/eco_cleanup.tcl flow/eco_landings.tcl flow/eco_wires.py,$(PNR) $(ECO4_CRITICAL_PS))

$(ECO4_ROUTED): $(ECO4)/route/inputs.sha
	LAYOUT_DB=$(ECO3_LAYOUT)/6_final.odb SPEF=$(ECO3_LAYOUT)/$(TOP).spef SLACK_PS=$(ECO4_CRITICAL_PS) \
	    CRITICAL_NETS=$(@D)/critical_nets.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_critical.tcl \
	    > $(@D)/critical.log 2>&1 || { tail -20 $(@D)/critical.log; exit 1; }
	grep "^eco critical" $(@D)/critical.log
	$(ODB_PYTHON) flow/eco_hold.py $(ECO4_APPLIED) $(ECO4)/place/nets.txt $(@D)/scratch.def $(@D)/critical_nets.txt \
	    > $(@D)/hold.log 2>&1 || { tail -20 $(@D)/hold.log; exit 1; }
	grep "^eco hold" $(@D)/hold.log
	STAGE_DIR=$(@D) SCRATCH_DEF=$(@D)/scratch.def ROUTED_SCRATCH=$(@D)/scratch_routed.def $(PNR) flow/eco_route.tcl \
	    > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	python3 flow/eco_splice.py $(ECO4_APPLIED) $(@D)/scratch_routed.def $(ECO4)/place/nets.txt $(@D)/spliced.def
	cp $(@D)/spliced.def $(@D)/round.def
	cp $(ECO4)/place/nets.txt $(@D)/routed_nets.txt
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
	    python3 flow/eco_wires.py $(ECO3_FINAL_DEF) $(@D)/cleaned.def $(@D)/routed_nets.txt $(@D)/wires_$$round.txt \
	        $(@D)/clocks_$$round.txt || exit 1; \
	    python3 flow/eco_splice.py $(@D)/cleaned.def $(ECO3_FINAL_DEF) $(@D)/clocks_$$round.txt $(@D)/round.def || exit 1; \
	done
	python3 flow/eco_wires.py $(ECO3_FINAL_DEF) $(@D)/round.def $(@D)/routed_nets.txt $(@D)/wires.txt
	cp $(@D)/round.def $@.new
	mv $@.new $@

# the final database, netlist, parasitics and timing; the fill of the start stays as it is, and the
# free spares keep their dont_touch
ECO4_FINAL_DEF := $(ECO4)/final/$(TOP).def
$(ECO4)/final/inputs.sha: FORCE $(ECO4_ROUTED)
	$(call stamp,$(ECO4_ROUTED) $(ECO2_EDIT) $(ECO3_EDIT) $(ECO4_EDIT) $(SDC) flow/settings.tcl flow/read.tcl flow/timing.tcl flow/scenes.tcl flow/eco_final.tcl,$(PNR))

$(ECO4_FINAL_DEF): $(ECO4)/final/inputs.sha
	python3 -c "import json, sys; print('\n'.join(node['spare'] for path in sys.argv[1:] for node in json.load(open(path))['nodes'].values()))" \
	    $(ECO2_EDIT) $(ECO3_EDIT) $(ECO4_EDIT) > $(@D)/spares_used.txt
	STAGE_DIR=$(@D) ROUTED_DEF=$(ECO4_ROUTED) SPARES_USED=$(@D)/spares_used.txt $(PNR) flow/eco_final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	grep -E "^(timing|final)" $(@D)/final.log

$(ECO4)/final/gds.sha: FORCE $(ECO4_FINAL_DEF)
	$(call stamp,$(ECO4_FINAL_DEF) $(GDS_INPUTS),$(PYTHON_EXE))

$(ECO4)/final/$(TOP).gds: $(ECO4)/final/gds.sha
	$(PYTHON_EXE) flow/gds.py $(ECO4_FINAL_DEF) $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	FINAL_DEF=$(ECO4_FINAL_DEF) IMAGE=$(@D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture_spares.py $(ECO4_FINAL_DEF) $(@D)/layout.png >> $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

.PHONY: eco4-plan eco4-edit eco4-place eco4-route eco4-final
eco4-plan: $(ECO4_PLAN)
eco4-edit: $(ECO4_EDIT)
eco4-place: $(ECO4_APPLIED)
eco4-route: $(ECO4_ROUTED)
eco4-final: $(ECO4)/final/$(TOP).gds

# static timing of the edited netlist before routing, at FF (hold first) and SS, every mode
.PHONY: eco4-timing
eco4-timing: $(ECO4_APPLIED)
	mkdir -p $(ECO4)/timing
	python3 -c "import json; print('\n'.join(node['spare'] for node in json.load(open('$(ECO4_EDIT)'))['nodes'].values()))" \
	    > $(ECO4)/timing/spares_used.txt
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO4)/timing APPLIED_DEF=$(ECO4_APPLIED) SPARES_USED=$(ECO4)/timing/spares_used.txt \
	        $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl > $(ECO4)/timing/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO4)/timing/timing_FF.log $(ECO4)/timing/timing_SS.log; exit $$status

# the same paths on the routed ECO layout and its extracted parasitics
.PHONY: eco4-timing-final
eco4-timing-final: $(ECO4_FINAL_DEF)
	mkdir -p $(ECO4)/timing-final
	for corner in FF SS; do \
	    CORNER=$$corner STAGE_DIR=$(ECO4)/timing-final LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef \
	        SPARES_USED=$(ECO4_LAYOUT)/spares_used.txt $(subst -threads $(THREADS),-threads 4,$(PNR)) flow/eco_timing.tcl \
	        > $(ECO4)/timing-final/timing_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^eco timing" $(ECO4)/timing-final/timing_FF.log $(ECO4)/timing-final/timing_SS.log; exit $$status

# the ECO's netlist against the patched RTL; only a proof passes
.PHONY: eco4-equiv eco4-function
eco4-equiv: $(ECO4_FINAL_DEF)
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(ECO4)/final/$(TOP).v $(ECO4)/synth/stages $(BUILD)/equiv/eco4 $(ECO4_RTL)

# the released RTL and bench: lock, design, bench, coverage and mutants
eco4-function: $(ECO4_SRC)/design.json
	signoff run signoff/$(TOP)_eco4.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
	    --out $(BUILD)/signoff/eco4-function

# The project's own checks on the ECO layout, as the frozen design's targets run them on its final
# layout, with the patched copy's bench and cases. The spare registers stay on their chains, so the
# start's scan chain table stands.
ECO4_LAYOUT := $(ECO4)/final
.PHONY: eco4-all eco4-check-layout eco4-check-spares eco4-check-spares-bad eco4-check-scan eco4-netsim eco4-modeswitch \
        eco4-resets eco4-clock-duty eco4-sdf eco4-modeswitch-timed eco4-views eco4-views-check eco4-check-constraints \
        eco4-port-arrivals eco4-signoff
eco4-all: eco4-views $(ECO4_LAYOUT)/clock.txt

$(ECO4_LAYOUT)/clock.txt: $(ECO4_FINAL_DEF)
	LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef CLOCK_REPORT=$@.new $(PNR) flow/clock_report.tcl \
	    > $(ECO4_LAYOUT)/clock.log 2>&1 || true
	test -s $@.new || { tail -20 $(ECO4_LAYOUT)/clock.log; exit 1; }
	mv $@.new $@
	cat $@

eco4-check-layout: $(ECO4_LAYOUT)/clock.txt
	$(ODB_PYTHON) flow/check_floorplan.py $(ECO4_FINAL_DEF) $(BUILD)/floorplan/plan.json signoff/pending $(ECO4_LAYOUT)/clock.txt \
	    $(ECO4_LAYOUT)/drc.rpt
	python3 flow/check_slack.py final signoff/pending $(ECO4_LAYOUT)/timing.txt
	python3 flow/eco_wires.py $(ECO3_FINAL_DEF) $(ECO4_FINAL_DEF) $(ECO4)/route/routed_nets.txt $(ECO4)/route/wires_final.txt

eco4-check-spares: $(ECO4_FINAL_DEF)
	LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPARES_DUMP=$(ECO4_LAYOUT)/spares_dump.txt \
	    $(subst -threads $(THREADS),-threads 1,$(PNR)) flow/spares_dump.tcl > $(ECO4_LAYOUT)/spares_dump.log 2>&1 \
	    || { tail -20 $(ECO4_LAYOUT)/spares_dump.log; exit 1; }
	python3 flow/check_spares.py --dump $(ECO4_LAYOUT)/spares_dump.txt --used $(ECO2_EDIT) --used $(ECO3_EDIT) --used $(ECO4_EDIT) --spares $(BUILD)/place/spares.txt \
	    --scan-map $(BUILD)/place/scan_chains.map --scan-order $(BUILD)/place/scan_chains.order --settings flow/settings.tcl

# the spare check on the ECO layout and on broken copies, the seventh with a used input left on its tie
eco4-check-spares-bad: eco4-check-spares
	BUILD=$(BUILD) PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" USED="$(ECO2_EDIT) $(ECO3_EDIT) $(ECO4_EDIT)" \
	    ECO_DB=$(ECO4_LAYOUT)/6_final.odb tests/spares/bad_inputs.sh $(ECO4)/spares-bad

eco4-check-scan: $(ECO4_FINAL_DEF)
	SIM="$(SIM)" tests/scan/run.sh $(ECO4_LAYOUT)/$(TOP).v $(BUILD)/place/scan_chains.map $(ECO4)/scan

eco4-netsim: $(ECO4_FINAL_DEF) $(ECO4_SRC)/design.json
	BENCH_ROOT=$(ECO4_SRC) tools/netsim.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/netsim stall_grid rate_open ahb patterns reset_core

eco4-modeswitch: $(ECO4_FINAL_DEF) $(ECO4_SRC)/design.json
	BENCH_ROOT=$(ECO4_SRC) tools/modeswitch.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/modeswitch

eco4-resets: $(ECO4_FINAL_DEF) $(ECO4_SRC)/design.json
	BENCH_ROOT=$(ECO4_SRC) tools/netsim.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/resets/cases reset_core reset_bus reset_both
	BENCH_ROOT=$(ECO4_SRC) tools/resetsim.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/resets/sweep

eco4-clock-duty: $(ECO4_FINAL_DEF)
	mkdir -p $(ECO4)/duty
	LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef DUTY_REPORT=$(ECO4)/duty/duty.txt \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/clock_duty.tcl > $(ECO4)/duty/duty.log 2>&1; \
	    status=$$?; cat $(ECO4)/duty/duty.txt 2>/dev/null || tail -20 $(ECO4)/duty/duty.log; exit $$status

eco4-sdf: $(ECO4_FINAL_DEF)
	mkdir -p $(ECO4)/sdf
	for corner in $(SDF_CORNERS); do \
	    CORNER=$$corner SDF_THREADS=$(SDF_THREADS) FINAL_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef \
	        SDF=$(ECO4)/sdf/$(TOP)_$$corner.sdf $(subst -threads $(THREADS),-threads $(SDF_THREADS),$(PNR)) flow/sdf.tcl \
	        > $(ECO4)/sdf/sdf_$$corner.log 2>&1 & \
	done; wait
	for corner in $(SDF_CORNERS); do \
	    test -s $(ECO4)/sdf/$(TOP)_$$corner.sdf || { tail -20 $(ECO4)/sdf/sdf_$$corner.log; exit 1; }; \
	    grep -qF 'INSTANCE u_clk_rst\/u_clk_mux\/u_mux_or)' $(ECO4)/sdf/$(TOP)_$$corner.sdf \
	        || { echo "eco4-sdf: no clock mux in the $$corner delay file"; exit 1; }; \
	done

eco4-modeswitch-timed: eco4-sdf
	mkdir -p $(ECO4)/modeswitch
	BENCH_ROOT=$(ECO4_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/sdf/$(TOP)_SS.sdf max \
	    $(ECO4)/modeswitch/timed_SS rate > $(ECO4)/modeswitch/timed_SS.txt 2>&1 & ss=$$!; \
	BENCH_ROOT=$(ECO4_SRC) TIMEDSIM_THREADS=$(TIMED_THREADS) tools/timedsim.sh $(ECO4_LAYOUT)/$(TOP).v $(ECO4)/sdf/$(TOP)_FF.sdf min \
	    $(ECO4)/modeswitch/timed_FF rate > $(ECO4)/modeswitch/timed_FF.txt 2>&1 & ff=$$!; \
	status=0; wait $$ss || status=1; wait $$ff || status=1; \
	cat $(ECO4)/modeswitch/timed_SS.txt $(ECO4)/modeswitch/timed_FF.txt; exit $$status

# clock arrivals at the port registers of the ECO layout, for the integration notes
eco4-port-arrivals: $(ECO4_FINAL_DEF) flow/port_arrivals.tcl
	LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef PORT_ARRIVALS=$(ECO4_LAYOUT)/port_arrivals.rst.new \
	    $(subst -threads $(THREADS),-threads 2,$(PNR)) flow/port_arrivals.tcl > $(ECO4_LAYOUT)/port_arrivals.log 2>&1 \
	    || { tail -20 $(ECO4_LAYOUT)/port_arrivals.log; exit 1; }
	mv $(ECO4_LAYOUT)/port_arrivals.rst.new $(ECO4_LAYOUT)/port_arrivals.rst
	cat $(ECO4_LAYOUT)/port_arrivals.rst

# hand-off views of the ECO layout; the spare map marks each used cell with the change that took it
eco4-views: $(ECO4)/final/$(TOP).gds
	mkdir -p $(ECO4)/views
	for scene in $(VIEW_SCENES); do \
	    MODE=$${scene%/*} CORNER=$${scene#*/} FINAL_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef \
	        VIEWS_DIR=$(ECO4)/views VIEWS_TIMER=tools/views_timer.tcl VIEWS_THREADS=$(VIEWS_THREADS) \
	        $(subst -threads $(THREADS),-threads $(VIEWS_THREADS),$(PNR)) flow/views.tcl > $(ECO4)/views/$${scene%/*}_$${scene#*/}.log 2>&1 \
	        || { tail -20 $(ECO4)/views/$${scene%/*}_$${scene#*/}.log; exit 1; }; \
	done
	cp $(ECO4_LAYOUT)/$(TOP).gds $(ECO4_LAYOUT)/$(TOP).v $(ECO4_LAYOUT)/$(TOP).spef $(ECO4_LAYOUT)/$(TOP).def $(ECO4)/views/
	$(ODB_PYTHON) flow/spare_map.py $(ECO4_FINAL_DEF) $(BUILD)/place/spares.txt $(ECO4)/views/$(TOP)_spares.csv --used $(ECO2_EDIT) \
	    --change "STORE_ERR (release 2.1)" --used $(ECO3_EDIT) \
	    --change "slot start (release 2.2)" --used $(ECO4_EDIT) --change "commit after hresetn (release 2.3)"
	ls $(ECO4)/views

eco4-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO4)/views VIEWS_DB=$(ECO4_LAYOUT)/6_final.odb \
	    VIEWS_CHECK=$(ECO4)/views-check

eco4-check-constraints: $(ECO4_FINAL_DEF)
	$(call check_constraints,eco4,LAYOUT_DB=$(ECO4_LAYOUT)/6_final.odb SPEF=$(ECO4_LAYOUT)/$(TOP).spef)

# The whole sign-off of the ECO layout, recorded in runs/signoff.csv, then the project's own checks
# on it; the target fails unless sign-off ends in SIGNOFF PASS and every own check passes.
ECO4_OWN := eco4-check-layout eco4-check-spares-bad eco4-check-scan eco4-netsim eco4-modeswitch eco4-resets eco4-clock-duty \
            eco4-modeswitch-timed eco4-views-check eco4-equiv
eco4-signoff: eco4-views $(ECO4_LAYOUT)/clock.txt
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/eco4-own.txt
	signoff run signoff/$(TOP)_eco4.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(BUILD)/signoff/eco4-run.log; \
	    echo "sign-off exit $${PIPESTATUS[0]}" >> $(BUILD)/signoff/eco4-own.txt
	@for step in $(ECO4_OWN); do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then echo "$$step pass"; \
	    elif grep -q "^$${step#eco4-} " signoff/pending; then echo "$$step FAIL, open in signoff/pending (see $(BUILD)/signoff/$$step.log)"; \
	    else echo "$$step FAIL (see $(BUILD)/signoff/$$step.log)"; fi >> $(BUILD)/signoff/eco4-own.txt; \
	done
	@cat $(BUILD)/signoff/eco4-own.txt
	@tail -1 $(BUILD)/signoff/eco4-run.log | grep -q "^SIGNOFF PASS " || { echo "eco4-signoff: the verdict is not SIGNOFF PASS"; exit 1; }
	@! grep -q -e FAIL -e "exit [^0]" $(BUILD)/signoff/eco4-own.txt || { echo "eco4-signoff: a step failed"; exit 1; }
	@echo "eco4-signoff: SIGNOFF PASS and every own check passed"
