# release 1.1, the FAULT_TILE register as an ECO on the release 1.0 final database. It runs at commit 88b413e, where
# the Makefile includes this file and the sign-off configuration is signoff/hydrus_rpf_eco.toml (here
# eco/hydrus_rpf_eco.toml); rtl/ and tb/ now hold the change, so the patch no longer applies

ECO_BUILD := build/$(DESIGN)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCH := eco/fault_tile.patch
ECO_JSON := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_PLACED := $(ECO_BUILD)/eco_placed.odb
ECO_ROUTED := $(ECO_BUILD)/route.odb
ECO_CLOSED := $(ECO_BUILD)/closed.odb
ECO_FINAL := $(ECO_BUILD)/final.odb
ECO_TB_FILES := $(shell git ls-files tb 2>/dev/null || find tb -type f)

.PHONY: eco-src eco-synth eco-place eco-route eco-close eco-final eco-views eco-views-commit eco-signoff
eco-src: $(ECO_JSON)
eco-synth: $(ECO_NETLIST)
eco-place: $(ECO_PLACED)
eco-route: $(ECO_ROUTED)
eco-close: $(ECO_CLOSED)
eco-final: $(ECO_FINAL)

# the patched copy, and its design.json with every path into the copy and the testbench runs of release 1.1
$(ECO_STAMPS)/src: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH) eco/plusargs.json design.json $(RTL_FILES) $(wildcard rtl/models/*.v) $(ECO_TB_FILES)
$(ECO_JSON): $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); p = lambda f: "$(ECO_SRC)/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["bench"]["plusargs"] = json.load(open("eco/plusargs.json")); json.dump(d, open("$@", "w"), indent=2)'

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')

# the copy synthesized with the released synthesis script, for equiv and for the new registers' input logic
$(ECO_STAMPS)/synth: FORCE $(ECO_JSON)
	@scripts/stamp.sh $@ $(wildcard $(ECO_SRC)/rtl/*.sv) flow/lib/synth.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl \
	  $(BLOCK)/synth.tcl
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	TMPDIR=/tmp SYNTH_DIR=$(ECO_BUILD)/synth RTL_TOP=$(RTL_TOP) RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -q -l $(ECO_LOGS)/synth.log -c $(BLOCK)/synth.tcl
	@$(PYTHON) scripts/cell_count.py $(ECO_BUILD)/synth/stat.txt | tee $(ECO_BUILD)/synth/cell_count.txt

# the change on the 1.0 final database: new cells and reconnected pins, clocks, scan, legalization; the trunk is
# reported at both corners right away
ECO_SESSION := BUILD=$(ECO_BUILD) THREADS=$(THREADS) ECO_WIRES=incremental SDC=$(SDC)
$(ECO_STAMPS)/place: FORCE $(FINAL) $(ECO_NETLIST)
	@scripts/stamp.sh $@ $(FINAL) $(BUILD)/final_ss.spef $(REPORTS)/scan_chains.tsv $(ECO_NETLIST) $(NETLIST) \
	  eco/cones.py eco/fault_tile.tcl $(SESSION) $(BACKEND_LIBS) $(BLOCK)/close_state.tcl $(SDC)
$(ECO_PLACED): $(ECO_STAMPS)/place
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FINAL) $(ECO_BUILD)/start.odb
	last_round=$$(ls $(REPORTS)/close*_drc.rpt | sort -V | tail -1); cp $$last_round $(ECO_REPORTS)/start_drc.rpt
	$(PYTHON) eco/cones.py $(ECO_NETLIST) $(NETLIST) --leaf-net rst_cfg_n_s --leaf-net rst_core_n_s \
	  --leaf-net cfg_phase --hand 'u_scoreboard.capture_fetch$$*' --hand 'u_scoreboard.capture_read$$*' \
	  > $(ECO_BUILD)/cones.tcl
	$(ECO_SESSION) START_SPEF=$(BUILD)/final_ss.spef START_CHAINS=$(REPORTS)/scan_chains.tsv \
	  ECO_CONES=$(ECO_BUILD)/cones.tcl $(PIN) $(OPENROAD) eco/fault_tile.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/eco.log; false)
	@cat $(ECO_REPORTS)/eco_cells.txt
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) trunk-report TRUNK_STAGE=eco_placed

# the changed nets are routed along the guides of the ECO session, every other wire kept; a pin without an access
# point ends the session with code 3 and it starts again, as in the closure rounds
ECO_END_ITER ?= 8
$(ECO_ROUTED): $(ECO_PLACED) $(CLOSE_SCRIPTS)
	cp $(ECO_PLACED) $(ECO_BUILD)/route_fast.odb
	rm -f $(ECO_REPORTS)/route_access_pins.txt
	for attempt in 1 2 3; do \
	  $(ECO_SESSION) ECO_SOURCE=start ECO_NAME=route ECO_FAST_HOLD=1 ECO_END_ITER=$(ECO_END_ITER) ECO_ATTEMPT=$$attempt \
	    $(PIN) $(OPENROAD) $(BLOCK)/close_route.tcl > $(ECO_LOGS)/route.log 2>&1; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || (tail -20 $(ECO_LOGS)/route.log; false)
	@cat $(ECO_REPORTS)/route_violations.txt

# judged on its own extraction; the closure rounds of the flow run only where the ECO's routing misses a limit, so
# that no start cell moves without need
$(ECO_CLOSED): $(ECO_ROUTED) eco/close.sh $(CLOSE_SCRIPTS)
	BUILD=$(ECO_BUILD) THREADS=$(THREADS) PIN="$(PIN)" SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) CLOSE_ROUNDS=$(CLOSE_ROUNDS) \
	  CLOSE_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) CLOSE_END_ITER=$(CLOSE_END_ITER) eco/close.sh 2>&1 | tee $(ECO_LOGS)/close.log

$(ECO_FINAL): $(ECO_CLOSED) $(BLOCK)/final.tcl flow/lib/port_nets.tcl
	BUILD=$(ECO_BUILD) SDC=$(SDC) FINAL_FROM=closed $(PIN) $(OPENROAD) $(BLOCK)/final.tcl > $(ECO_LOGS)/final.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/final.log; false)
	@cat $(ECO_REPORTS)/final_slack.txt

# views, GDS and the own checks reuse the 1.0 recipes on the ECO's folder, with its final database taken as built
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_FINAL)
eco-views: $(ECO_FINAL)
	$(ECO_MAKE) views

# the ECO's sign-off, after the 1.0 one in the same build; every step runs, and the target fails at the end if any
# failed
eco-signoff: $(ECO_FINAL)
	@failed=""; \
	step() { local name=$$1; shift; if "$$@"; then echo "eco step $$name: PASS"; else echo "eco step $$name: FAIL"; failed="$$failed $$name"; fi; }; \
	step views $(ECO_MAKE) views; \
	step signoff signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS); \
	step trunk-report $(ECO_MAKE) trunk-report TRUNK_STAGE=final; \
	step check-layout env CHECK_PARTS=layout CHECK_PLACED=$(ECO_FINAL) $(OPENROAD) scripts/check_floorplan.tcl; \
	step fourstate $(ECO_MAKE) fourstate FOURSTATE_NETLIST=$(ECO_NETLIST) FOURSTATE_TB=$(ECO_SRC)/tb/fourstate_tb.sv; \
	step scan-sim $(ECO_MAKE) scan-sim SCAN_ODB=$(ECO_FINAL); \
	step clock-report env CHECK_ODB=$(ECO_FINAL) $(OPENROAD) scripts/clock_report.tcl; \
	if [ -n "$$failed" ]; then echo "eco steps failed:$$failed"; exit 1; fi; \
	echo "eco steps: all passed"

# the ECO's own Liberty, SDCs and trunk report, into the repository; its LEF and pin order are release 1.0's
eco-views-commit: eco-views
	mkdir -p views/eco
	cp $(addprefix $(ECO_BUILD)/views/$(DESIGN)_,ss.lib ff.lib func.sdc shift.sdc trunk.txt) views/eco/

# small picture of the ECO's final block, drawn headless
.PHONY: eco-image
eco-image: runs/$(DESIGN)_eco_final.png
runs/$(DESIGN)_eco_final.png: $(ECO_FINAL)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.27 $(OPENROAD) flow/lib/image.tcl \
	  > $(ECO_LOGS)/image_final.log 2>&1
	convert $@ -colors 8 PNG8:$@
