DESIGN := hydrus_rpf
DESIGN_JSON ?= design.json
THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/$(DESIGN)
BLOCK := flow/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PYTHON ?= python3

json = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
RTL_TOP := $(call json,d["top"])
RTL_FILES := $(call json," ".join(d["files"]))
SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

export BUILD THREADS
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SESSION := flow/lib/session.tcl flow/lib/libs.tcl flow/lib/wire_rc.tcl flow/lib/hierarchy.tcl $(BLOCK)/setup.tcl

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan.odb
PLACED := $(BUILD)/place.odb

.PHONY: all synth floorplan place image image-final check-floorplan check-floorplan-fails early ci ci-flow signoff model FORCE
all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# content stamps: a stage reruns when the content of its inputs changes
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) flow/lib/synth.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl $(BLOCK)/synth.tcl -vtop=$(RTL_TOP)
$(STAMPS)/floorplan: FORCE $(NETLIST)
	@scripts/stamp.sh $@ $(NETLIST) $(BUILD)/synth/hierarchy.tsv $(SESSION) flow/lib/pins.tcl doc/interface.rst $(SDC) \
	  $(BLOCK)/floorplan.tcl $(BLOCK)/macros.tcl $(BLOCK)/pins.tcl $(BLOCK)/grid.tcl
$(STAMPS)/place: FORCE $(FLOORPLAN)
	@scripts/stamp.sh $@ $(FLOORPLAN) $(SESSION) flow/lib/scan.tcl flow/lib/report.tcl $(SDC) $(SHIFT_SDC) \
	  $(BLOCK)/place.tcl

# stages
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	TMPDIR=/tmp SYNTH_DIR=$(BUILD)/synth RTL_TOP=$(RTL_TOP) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(LOGS)/synth.log -c $(BLOCK)/synth.tcl
	@$(PYTHON) scripts/cell_count.py $(BUILD)/synth/stat.txt | tee $(BUILD)/synth/cell_count.txt

$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	SDC=$(SDC) $(OPENROAD) $(BLOCK)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; false)

$(PLACED): $(STAMPS)/place
	@mkdir -p $(LOGS)
	SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) $(BLOCK)/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; false)
	@cat $(REPORTS)/place_slack.txt $(REPORTS)/place_utilization.txt $(REPORTS)/runtime.txt

# own checks of the floorplan and scan targets
check-floorplan: $(PLACED)
	for part in floorplan placed; do \
	  CHECK_PARTS=$$part $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|CHECK|chain)'; \
	done | tee $(REPORTS)/check_floorplan.txt
	@! grep -q '^CHECK FAIL' $(REPORTS)/check_floorplan.txt

check-floorplan-fails: $(PLACED)
	scripts/check_floorplan_fails.sh "$(OPENROAD)"

# sign-off's early checks on the placed database
early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED) | tee $(REPORTS)/early.txt | grep -E '^(PASS|FAIL|SIGNOFF|  )'

# small pictures of the placed and the final block, drawn headless
image: runs/$(DESIGN)_placed.png
image-final: runs/$(DESIGN)_final.png
runs/$(DESIGN)_placed.png: $(PLACED)
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(PLACED) IMAGE_PNG=$@ IMAGE_RESOLUTION=0.27 $(OPENROAD) flow/lib/image.tcl \
	  > $(LOGS)/image.log 2>&1
	convert $@ -colors 8 PNG8:$@
runs/$(DESIGN)_final.png: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.27 $(OPENROAD) flow/lib/image.tcl \
	  > $(LOGS)/image_final.log 2>&1
	convert $@ -colors 8 PNG8:$@

ci-flow: early check-floorplan

ci:
	scripts/ci.sh

# the whole sign-off of the final layout: every step runs, each prints its verdict, and the target fails at the end
# if any failed
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) final
	@failed=""; \
	step() { local name=$$1; shift; if "$$@"; then echo "signoff step $$name: PASS"; else echo "signoff step $$name: FAIL"; failed="$$failed $$name"; fi; }; \
	step views $(MAKE) views; \
	step signoff signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS); \
	step trunk-report $(MAKE) trunk-report TRUNK_STAGE=final; \
	grep -h '^OPEN' $(REPORTS)/trunk_final_ss.txt $(REPORTS)/trunk_final_ff.txt || true; \
	step check-floorplan $(MAKE) check-floorplan; \
	step fourstate $(MAKE) fourstate; \
	step scan-sim $(MAKE) scan-sim SCAN_ODB=$(BUILD)/final.odb; \
	step clock-report env CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/clock_report.tcl; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps: all passed"

# reference model and Murphi models
model:
	$(MAKE) -C model BUILD=../build/model THREADS=$(THREADS)

FORCE:
include flow/backend.mk
include scripts/checks.mk
include flow/views.mk
