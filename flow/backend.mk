# clock tree, routing, final layout and views; included by the Makefile, after its stage variables

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# cores for the back-end sessions, e.g. PIN="taskset -c 7-14"
PIN ?=
BACKEND_LIBS := flow/lib/report.tcl flow/lib/clock_tree.tcl flow/lib/ports.tcl

RESIZED := $(BUILD)/resize.odb
TREE_DB := $(BUILD)/tree.odb
SCAN_CLOCK_DB := $(BUILD)/scan_clock.odb
CTS_DB := $(BUILD)/cts.odb
GROUTED := $(BUILD)/groute.odb
ROUTED := $(BUILD)/route.odb
ECO_DB := $(BUILD)/eco.odb
ECO2_DB := $(BUILD)/eco2.odb
ECO3_DB := $(BUILD)/eco3.odb
ECO4_DB := $(BUILD)/eco4.odb
ECO5_DB := $(BUILD)/eco5.odb
FINAL := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
VIEWS := $(BUILD)/views
VIEW_SDC := $(VIEWS)/$(DESIGN)_func_board.sdc
TRUNK_STAGE ?= cts
SIGNOFF_STAGE ?= final
SIGNOFF_OUT ?= build/signoff_full

.PHONY: resize tree scan-clock cts groute route eco eco2 eco3 eco4 eco5 final gds views trunk-report signoff-full
resize: $(RESIZED)
tree: $(TREE_DB)
scan-clock: $(SCAN_CLOCK_DB)
cts: $(CTS_DB)
groute: $(GROUTED)
route: $(ROUTED)
eco: $(ECO_DB)
eco2: $(ECO2_DB)
eco3: $(ECO3_DB)
eco4: $(ECO4_DB)
eco5: $(ECO5_DB)
final: $(FINAL) $(FINAL_GDS)
gds: $(FINAL_GDS)

$(STAMPS)/resize: FORCE $(PLACED)
	@scripts/stamp.sh $@ $(PLACED) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/resize.tcl
$(STAMPS)/tree: FORCE $(RESIZED)
	@scripts/stamp.sh $@ $(RESIZED) $(SESSION) $(BACKEND_LIBS) flow/lib/clock_build.tcl $(SDC) $(BLOCK)/clock.tcl
$(STAMPS)/scan_clock: FORCE $(TREE_DB)
	@scripts/stamp.sh $@ $(TREE_DB) $(SESSION) $(BACKEND_LIBS) flow/lib/clock_build.tcl $(SHIFT_SDC) $(BLOCK)/scan_clock.tcl
$(STAMPS)/cts: FORCE $(SCAN_CLOCK_DB)
	@scripts/stamp.sh $@ $(SCAN_CLOCK_DB) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/cts_repair.tcl
$(STAMPS)/groute: FORCE $(CTS_DB)
	@scripts/stamp.sh $@ $(CTS_DB) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/groute.tcl
$(STAMPS)/route: FORCE $(GROUTED)
	@scripts/stamp.sh $@ $(GROUTED) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/route.tcl -vlimit=$(ROUTE_WNS_LIMIT) -vpasses=$(ROUTE_END_ITER)
ECO_SCRIPTS := $(SESSION) $(BACKEND_LIBS) $(SDC) $(SHIFT_SDC) $(BLOCK)/extract.tcl flow/lib/clock_build.tcl \
  flow/lib/timed_gates.tcl $(BLOCK)/eco_state.tcl $(BLOCK)/eco.tcl $(BLOCK)/eco_shift.tcl $(BLOCK)/eco_fast.tcl \
  $(BLOCK)/eco_route.tcl
$(STAMPS)/eco: FORCE $(ROUTED)
	@scripts/stamp.sh $@ $(ROUTED) $(ECO_SCRIPTS) -vpasses=$(ECO_END_ITER) -vwires=$(ECO_WIRES) -vfast=0 -vtrunk=0
$(STAMPS)/eco2: FORCE $(ECO_DB)
	@scripts/stamp.sh $@ $(ECO_DB) $(ECO_SCRIPTS) -vpasses=$(ECO2_END_ITER) -vwires=$(ECO2_WIRES) -vfast=1 -vtrunk=1
$(STAMPS)/eco3: FORCE $(ECO2_DB)
	@scripts/stamp.sh $@ $(ECO2_DB) $(ECO_SCRIPTS) -vpasses=$(ECO3_END_ITER) -vwires=$(ECO3_WIRES) -vfast=1 -vtrunk=0
$(STAMPS)/eco4: FORCE $(ECO3_DB)
	@scripts/stamp.sh $@ $(ECO3_DB) $(ECO_SCRIPTS) $(BLOCK)/eco_slew.tcl -vpasses=$(ECO4_END_ITER) \
	  -vwires=$(ECO4_WIRES) -vmargin=$(ECO4_SLEW_MARGIN)
$(STAMPS)/eco5: FORCE $(ECO4_DB)
	@scripts/stamp.sh $@ $(ECO4_DB) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/extract.tcl $(BLOCK)/eco_state.tcl \
	  $(BLOCK)/eco_hold.tcl $(BLOCK)/eco_route.tcl -vpasses=$(ECO5_END_ITER)
# the final database comes from the hold patch on the timing ECO's fourth round (eco5, run 35); FINAL_FROM=eco4,
# eco3, eco2 or eco takes an earlier round's, and FINAL_FROM=route the routed database as it is
FINAL_FROM ?= eco5
$(STAMPS)/final: FORCE $(BUILD)/$(FINAL_FROM).odb
	@scripts/stamp.sh $@ $(BUILD)/$(FINAL_FROM).odb $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/final.tcl flow/lib/port_nets.tcl

$(RESIZED): $(STAMPS)/resize
	@mkdir -p $(LOGS)
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/resize.tcl > $(LOGS)/resize.log 2>&1 || (tail -20 $(LOGS)/resize.log; false)
	@cat $(REPORTS)/resize_slack.txt

$(TREE_DB): $(STAMPS)/tree
	@mkdir -p $(LOGS)
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/clock.tcl > $(LOGS)/clock.log 2>&1 || (tail -20 $(LOGS)/clock.log; false)
	@grep -E '^(clock|balance|tree) ' $(LOGS)/clock.log | tail -20

$(SCAN_CLOCK_DB): $(STAMPS)/scan_clock
	SHIFT_SDC=$(SHIFT_SDC) $(PIN) $(OPENROAD) $(BLOCK)/scan_clock.tcl > $(LOGS)/scan_clock.log 2>&1 || (tail -20 $(LOGS)/scan_clock.log; false)
	@grep -E '^scan (balance|clock)' $(LOGS)/scan_clock.log | tail -4

$(CTS_DB): $(STAMPS)/cts
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/cts_repair.tcl > $(LOGS)/cts_repair.log 2>&1 || (tail -20 $(LOGS)/cts_repair.log; false)
	@cat $(REPORTS)/cts_slack.txt

$(GROUTED): $(STAMPS)/groute
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/groute.tcl > $(LOGS)/groute.log 2>&1 || (tail -20 $(LOGS)/groute.log; false)
	@cat $(REPORTS)/route_overflow.txt $(REPORTS)/groute_slack.txt

# detailed routing starts only when setup at global route is within ROUTE_WNS_LIMIT ps, which the timing ECO
# after it is to take up, and stops after ROUTE_END_ITER + 1 passes: the first full pass to a layout, however
# unclean, for the whole sign-off run (runs/routing.rst). Run 20 reached -106.2 ps at global route on the
# readout-to-scoreboard fault paths, where its repair had read +17.3 ps before the changed nets were routed again;
# the ECO on run 19's routed database took the same paths from -153.6 to +5.0 ps, and run 25's first round took
# its routed database from -206.9 to +6.2 ps. Placed at a density of 0.42 (run 29), global route read -194.9 ps,
# every miss in the readout's control, where the placement estimate had read -116.9 ps
ROUTE_WNS_LIMIT ?= 250
ROUTE_END_ITER ?= 4
$(ROUTED): $(STAMPS)/route
	SDC=$(SDC) ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT) ROUTE_END_ITER=$(ROUTE_END_ITER) $(PIN) $(OPENROAD) $(BLOCK)/route.tcl > $(LOGS)/route.log 2>&1 \
	  || (tail -20 $(LOGS)/route.log; false)
	@cat $(REPORTS)/route_violations.txt $(REPORTS)/route_slack.txt

# timing repair on a routed database, timed on its extracted parasitics, in a round of sessions: functional repair,
# shift-mode hold repair, functional hold at the fast corner alone (second round), then routing, which stops after
# ECO_END_ITER + 1 passes, with the trunk's legal rule in the second round (eco_route.tcl). A routing session that
# meets a pin without an access point ends with code 3 and starts again, at most three times; from the second
# attempt on, a round that keeps the other wires routes every net along its stored guide (eco_route.tcl).
# $(call eco_round,SOURCE,NAME,PASSES,WIRES,FAST,TRUNK[,SLEW_MARGIN]), the slew session (eco_slew.tcl) only where a
# margin is given
define eco_round
	EXTRACT_STAGE=$(1) $(PIN) $(OPENROAD) $(BLOCK)/extract.tcl > $(LOGS)/extract_$(1).log 2>&1 \
	  || (tail -20 $(LOGS)/extract_$(1).log; false)
	ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_WIRES=$(4) SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco.tcl > $(LOGS)/$(2).log 2>&1 \
	  || (tail -20 $(LOGS)/$(2).log; false)
	ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_WIRES=$(4) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco_shift.tcl \
	  > $(LOGS)/$(2)_shift.log 2>&1 || (tail -20 $(LOGS)/$(2)_shift.log; false)
	$(if $(filter 1,$(5)),ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_WIRES=$(4) SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco_fast.tcl \
	  > $(LOGS)/$(2)_fast.log 2>&1 || (tail -20 $(LOGS)/$(2)_fast.log; false))
	$(if $(7),ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_WIRES=$(4) ECO_SLEW_MARGIN=$(7) SDC=$(SDC) $(PIN) $(OPENROAD) \
	  $(BLOCK)/eco_slew.tcl > $(LOGS)/$(2)_slew.log 2>&1 || (tail -20 $(LOGS)/$(2)_slew.log; false))
	rm -f $(REPORTS)/$(2)_access_pins.txt
	for attempt in 1 2 3; do \
	  ECO_SOURCE=$(1) ECO_NAME=$(2) ECO_WIRES=$(4) ECO_FAST_HOLD=$(5) ECO_TRUNK_NDR=$(6) ECO_END_ITER=$(3) ECO_ATTEMPT=$$attempt \
	    SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco_route.tcl > $(LOGS)/$(2)_route.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; cp $(LOGS)/$(2)_route.log $(LOGS)/$(2)_route_attempt$$attempt.log; \
	done; [ $$status -eq 0 ] || (tail -20 $(LOGS)/$(2)_route.log; false)
	@cat $(REPORTS)/$(2)_slack_before.txt $(REPORTS)/$(2)_repair_slack.txt $(REPORTS)/$(2)_shift_slack.txt \
	  $(REPORTS)/$(2)_violations.txt $(REPORTS)/$(2)_slack.txt
endef
# first round, from the routed database: every net is routed again (all), since its repairs are many and routing
# only the changed nets around the kept wires gave detours (run 22; see eco_route.tcl); seven passes (run 23)
ECO_END_ITER ?= 6
ECO_WIRES ?= all
$(ECO_DB): $(STAMPS)/eco
	$(call eco_round,route,eco,$(ECO_END_ITER),$(ECO_WIRES),0,0)
# second round, on the first round's own extracted parasitics: the changed nets get new guides from the
# incremental global router and are routed again along them, every other wire stays; the trunk takes a legal rule
ECO2_END_ITER ?= 8
ECO2_WIRES ?= incremental
$(ECO2_DB): $(STAMPS)/eco2
	$(call eco_round,eco,eco2,$(ECO2_END_ITER),$(ECO2_WIRES),1,1)
# third round, as the second, on the second round's parasitics: the setup misses that the second round's routing
# leaves (run 31: -7.4 ps on 8 endpoints) are repaired on extracted wires; the trunk keeps the odd rule that the
# second round gave it, since creating the rule again stops the routing session (ODB-1005)
ECO3_END_ITER ?= 8
ECO3_WIRES ?= incremental
$(ECO3_DB): $(STAMPS)/eco3
	$(call eco_round,eco2,eco3,$(ECO3_END_ITER),$(ECO3_WIRES),1,0)
# fourth round, as the third on the third's parasitics, with a last slew repair at a margin (eco_slew.tcl): the
# slew misses that the third round's routing leaves on the nets that it changed
ECO4_END_ITER ?= 8
ECO4_WIRES ?= incremental
ECO4_SLEW_MARGIN ?= 20
$(ECO4_DB): $(STAMPS)/eco4
	$(call eco_round,eco3,eco4,$(ECO4_END_ITER),$(ECO4_WIRES),1,0,$(ECO4_SLEW_MARGIN))
# hold patch on the fourth round (eco_hold.tcl): functional hold at the fast corner alone, nothing else, and the
# changed nets routed along new incremental guides
ECO5_END_ITER ?= 8
$(ECO5_DB): $(STAMPS)/eco5
	EXTRACT_STAGE=eco4 $(PIN) $(OPENROAD) $(BLOCK)/extract.tcl > $(LOGS)/extract_eco4.log 2>&1 \
	  || (tail -20 $(LOGS)/extract_eco4.log; false)
	ECO_SOURCE=eco4 ECO_NAME=eco5 ECO_WIRES=incremental SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco_hold.tcl \
	  > $(LOGS)/eco5_hold.log 2>&1 || (tail -20 $(LOGS)/eco5_hold.log; false)
	for attempt in 1 2 3; do \
	  ECO_SOURCE=eco4 ECO_NAME=eco5 ECO_WIRES=incremental ECO_FAST_HOLD=1 ECO_TRUNK_NDR=0 ECO_END_ITER=$(ECO5_END_ITER) \
	    ECO_ATTEMPT=$$attempt SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/eco_route.tcl > $(LOGS)/eco5_route.log 2>&1; \
	  status=$$?; [ $$status -eq 3 ] || break; cp $(LOGS)/eco5_route.log $(LOGS)/eco5_route_attempt$$attempt.log; \
	done; [ $$status -eq 0 ] || (tail -20 $(LOGS)/eco5_route.log; false)
	@cat $(REPORTS)/eco5_slack_before.txt $(REPORTS)/eco5_repair_slack.txt $(REPORTS)/eco5_violations.txt

$(FINAL): $(STAMPS)/final
	SDC=$(SDC) FINAL_FROM=$(FINAL_FROM) $(PIN) $(OPENROAD) $(BLOCK)/final.tcl > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; false)
	@cat $(REPORTS)/final_slack.txt

# stream with the platform's layer map; LEF paths in the .lyt count from the DEF's folder
$(BUILD)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEFS) \
	  --reference-dir $(BUILD)

# the fake macros ship no layout and stay empty cells
$(FINAL_GDS): $(FINAL) $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; false)

# insertion delay and skew by region, one corner a session, on the extracted parasitics for the final database;
# limits can be given on the command line
trunk-report:
	@mkdir -p $(REPORTS)
	for corner in ss ff; do \
	  TRUNK_ODB=$(BUILD)/$(TRUNK_STAGE).odb TRUNK_CORNER=$$corner \
	  $(if $(filter final,$(TRUNK_STAGE)),TRUNK_SPEF=$(BUILD)/final_$$corner.spef) \
	  SDC=$(SDC) $(PIN) $(OPENROAD) scripts/trunk_report.tcl \
	    2>&1 | grep -v -E '^\[(INFO|WARNING)' | tee $(REPORTS)/trunk_$(TRUNK_STAGE)_$$corner.txt; \
	done
	@! grep -q '^CHECK FAIL' $(REPORTS)/trunk_$(TRUNK_STAGE)_ss.txt $(REPORTS)/trunk_$(TRUNK_STAGE)_ff.txt

# sign-off reads [files] from build/hydrus_rpf/$stage; another build folder is reached by a relative stage
signoff-full: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -D stage=$(SIGNOFF_STAGE) -j $(THREADS) \
	  | tee $(REPORTS)/signoff.txt | grep -E '^(PASS|FAIL|SIGNOFF|  )'
