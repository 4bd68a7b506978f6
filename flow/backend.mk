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
CLOSED := $(BUILD)/closed.odb
FINAL := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
VIEWS := $(BUILD)/views
TRUNK_STAGE ?= cts
SIGNOFF_STAGE ?= final
SIGNOFF_OUT ?= build/signoff_full

.PHONY: resize tree scan-clock cts groute route close final gds views trunk-report signoff-full
resize: $(RESIZED)
tree: $(TREE_DB)
scan-clock: $(SCAN_CLOCK_DB)
cts: $(CTS_DB)
groute: $(GROUTED)
route: $(ROUTED)
close: $(CLOSED)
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
	@scripts/stamp.sh $@ $(CTS_DB) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/guides.tcl $(BLOCK)/groute.tcl \
	  $(BLOCK)/groute_slack.tcl
$(STAMPS)/route: FORCE $(GROUTED)
	@scripts/stamp.sh $@ $(GROUTED) $(SESSION) $(BACKEND_LIBS) $(SDC) $(BLOCK)/route.tcl -vlimit=$(ROUTE_WNS_LIMIT) -vpasses=$(ROUTE_END_ITER)
CLOSE_SCRIPTS := $(SESSION) $(BACKEND_LIBS) $(SDC) $(SHIFT_SDC) $(BLOCK)/extract.tcl flow/lib/clock_build.tcl \
  flow/lib/timed_gates.tcl $(BLOCK)/close.sh $(BLOCK)/close_state.tcl $(BLOCK)/close_repair.tcl $(BLOCK)/close_shift.tcl \
  $(BLOCK)/close_fast.tcl $(BLOCK)/close_slew.tcl $(BLOCK)/close_route.tcl $(BLOCK)/close_judge.tcl flow/lib/keepout.tcl
$(STAMPS)/close: FORCE $(ROUTED)
	@scripts/stamp.sh $@ $(ROUTED) $(CLOSE_SCRIPTS) -vrounds=$(CLOSE_ROUNDS) -vmargin=$(CLOSE_SLEW_MARGIN) \
	  -vpasses=$(CLOSE_END_ITER) -vattempts=$(CLOSE_ROUTE_ATTEMPTS)
# the final database comes from the closure rounds; FINAL_FROM=route takes the routed database as it is
FINAL_FROM ?= closed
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
	GUIDES_FROM=cts GUIDES_TO=guides SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/guides.tcl > $(LOGS)/guides.log 2>&1 \
	  || (tail -20 $(LOGS)/guides.log; false)
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/groute.tcl > $(LOGS)/groute.log 2>&1 || (tail -20 $(LOGS)/groute.log; false)
	GUIDES_FROM=repaired GUIDES_TO=groute SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/guides.tcl > $(LOGS)/guides_repaired.log \
	  2>&1 || (tail -20 $(LOGS)/guides_repaired.log; false)
	SDC=$(SDC) $(PIN) $(OPENROAD) $(BLOCK)/groute_slack.tcl > $(LOGS)/groute_slack.log 2>&1 \
	  || (tail -20 $(LOGS)/groute_slack.log; false)
	@cat $(REPORTS)/route_overflow.txt $(REPORTS)/groute_slack.txt

# detailed routing starts only when setup at global route is within ROUTE_WNS_LIMIT ps, which the timing ECO
# after it is to take up, and stops after ROUTE_END_ITER + 1 passes, or earlier once no marker is left
# (runs/routing.rst). Five passes sufficed up to release 1.1 (run 35: 149 markers); release 1.2's scoreboard array
# still had 5,061 after five and went on down to 367 after seventeen, where it stalled (run 48b), so up to 30 are
# allowed. Run 20 reached -106.2 ps at global route on the
# readout-to-scoreboard fault paths, where its repair had read +17.3 ps before the changed nets were routed again;
# the ECO on run 19's routed database took the same paths from -153.6 to +5.0 ps, and run 25's first round took
# its routed database from -206.9 to +6.2 ps. Placed at a density of 0.42 (run 29), global route read -194.9 ps,
# every miss in the readout's control, where the placement estimate had read -116.9 ps
ROUTE_WNS_LIMIT ?= 250
ROUTE_END_ITER ?= 29
$(ROUTED): $(STAMPS)/route
	SDC=$(SDC) ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT) ROUTE_END_ITER=$(ROUTE_END_ITER) $(PIN) $(OPENROAD) $(BLOCK)/route.tcl > $(LOGS)/route.log 2>&1 \
	  || (tail -20 $(LOGS)/route.log; false)
	@cat $(REPORTS)/route_violations.txt $(REPORTS)/route_slack.txt

# closure rounds on the routed database (close.sh): each repairs on the extracted parasitics of the database before
# it (functional setup, hold and slew, shift-mode hold and functional hold at the fast corner alone, slew with a
# margin), routes the changed nets again along the guides that the repair sessions gave them with every other wire
# kept, and is then extracted and judged one corner at a time. Run 36's first round routed every net again instead,
# and the new wires undid its repairs: setup went from +10.3 to -6.5 ps and slew from 81 to 78 pins. The rounds stop
# once setup at SS, hold at FF in both modes, slew and capacitance are met; they fail when a round gains nothing or
# after CLOSE_ROUNDS rounds (release 1.2's run 51 had not met them after four). A make close with more rounds keeps the
# rounds already routed and judged on the same inputs (close.sh)
CLOSE_ROUNDS ?= 4
CLOSE_SLEW_MARGIN ?= 10
# each round's routing stops after CLOSE_END_ITER + 1 passes, or earlier once no marker is left; run 46's rounds
# ended at about 5,100 markers after nine passes each, on a routing that had started from 6,481 (runs/routing.rst)
CLOSE_END_ITER ?= 29
# a routing attempt that meets a pin without an access point (DRT-1231) starts again with that pin's cell's nets
# unrouted; the last attempt routes every signal net along its stored guide (close_route.tcl)
CLOSE_ROUTE_ATTEMPTS ?= 8
$(CLOSED): $(STAMPS)/close
	@mkdir -p $(LOGS)
	BUILD=$(BUILD) THREADS=$(THREADS) PIN="$(PIN)" SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) CLOSE_ROUNDS=$(CLOSE_ROUNDS) \
	  CLOSE_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) CLOSE_END_ITER=$(CLOSE_END_ITER) \
	  CLOSE_ROUTE_ATTEMPTS=$(CLOSE_ROUTE_ATTEMPTS) $(BLOCK)/close.sh 2>&1 | tee $(LOGS)/close.log
	@cat $(REPORTS)/close_rounds.txt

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

# insertion delay and skew by region, one corner a session, on the extracted parasitics for the final database and
# on the guides for the global route; limits can be given on the command line
trunk-report:
	@mkdir -p $(REPORTS)
	for corner in ss ff; do \
	  TRUNK_ODB=$(BUILD)/$(TRUNK_STAGE).odb TRUNK_CORNER=$$corner \
	  $(if $(filter final,$(TRUNK_STAGE)),TRUNK_SPEF=$(BUILD)/final_$$corner.spef) \
	  $(if $(filter groute,$(TRUNK_STAGE)),TRUNK_ESTIMATE=global_routing) \
	  SDC=$(SDC) $(PIN) $(OPENROAD) scripts/trunk_report.tcl \
	    2>&1 | grep -v -E '^\[(INFO|WARNING)' | tee $(REPORTS)/trunk_$(TRUNK_STAGE)_$$corner.txt; \
	done
	@for corner in ss ff; do \
	  grep -q -E '^CHECK (PASS|OPEN) ' $(REPORTS)/trunk_$(TRUNK_STAGE)_$$corner.txt || { echo "trunk-report: no pass at $$corner"; exit 1; }; \
	done

# sign-off reads [files] from build/hydrus_rpf/$stage; another build folder is reached by a relative stage
signoff-full: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -D stage=$(SIGNOFF_STAGE) -j $(THREADS) \
	  | tee $(REPORTS)/signoff.txt | grep -E '^(PASS|FAIL|SIGNOFF|  )'
