# hand-off views of the final layout; included by the Makefile after flow/backend.mk

VIEW_ORIGIN := generated from the final database by make views-commit, do not edit
VIEW_INPUTS := $(BUILD)/view_constraints
VIEW_FAILS := $(BUILD)/views_fails
STA := sta -no_init -no_splash -threads $(THREADS) -exit

VIEW_GDS := $(VIEWS)/$(DESIGN).gds
VIEW_LEF := $(VIEWS)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS)/$(DESIGN).v
VIEW_LIBS := $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
VIEW_SPEFS := $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
VIEW_SDCS := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEW_PINS := $(VIEWS)/$(DESIGN)_pins.txt
VIEW_TRUNK := $(VIEWS)/$(DESIGN)_trunk.txt
COMMITTED_VIEWS := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_TRUNK)
VIEW_SCRIPTS := $(SESSION) $(BLOCK)/views.tcl

.PHONY: views views-commit views-sdc-check views-sdc-check-fails views-pin-check views-pin-check-fails
views: $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_SPEFS) $(COMMITTED_VIEWS) views-sdc-check views-pin-check

# the board's driving cell would count into every arc of the timing model, so the views are written without it
$(VIEW_INPUTS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_INPUTS)
	grep -v '^set_driving_cell' $< > $@

# one corner a session; the slow functional session also writes the abstract, the netlist and the pin order
define view_session
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(VIEW_INPUTS)/$(DESIGN)_$(2).sdc VIEW_ORIGIN="$(VIEW_ORIGIN)" $(PIN) \
	  $(OPENROAD) $(BLOCK)/views.tcl > $(LOGS)/views_$(2)_$(1).log 2>&1 || (tail -20 $(LOGS)/views_$(2)_$(1).log; rm -f $@; false)
endef

$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PINS) &: $(FINAL) \
  $(BUILD)/final_ss.spef $(VIEW_INPUTS)/$(DESIGN)_func.sdc $(VIEW_SCRIPTS)
	$(call view_session,ss,func)
$(VIEWS)/$(DESIGN)_ff.lib: $(FINAL) $(BUILD)/final_ff.spef $(VIEW_INPUTS)/$(DESIGN)_func.sdc $(VIEW_SCRIPTS)
	$(call view_session,ff,func)
$(VIEWS)/$(DESIGN)_shift.sdc: $(FINAL) $(BUILD)/final_ss.spef $(VIEW_INPUTS)/$(DESIGN)_shift.sdc $(VIEW_SCRIPTS)
	$(call view_session,ss,shift)

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final_%.spef
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# insertion delay, skew and gated share at both corners, kept only when each corner passes or is open on a row of
# signoff/pending alone
$(VIEW_TRUNK): $(FINAL) $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef $(SDC) scripts/trunk_report.tcl flow/lib/clock_tree.tcl \
  $(SESSION)
	@mkdir -p $(VIEWS) $(LOGS)
	echo "# $(VIEW_ORIGIN)" > $@.part
	for corner in ss ff; do \
	  [ $$corner = ss ] || echo >> $@.part; \
	  TRUNK_ODB=$(FINAL) TRUNK_CORNER=$$corner TRUNK_SPEF=$(BUILD)/final_$$corner.spef SDC=$(SDC) $(PIN) \
	    $(OPENROAD) scripts/trunk_report.tcl > $(LOGS)/views_trunk_$$corner.log 2>&1; \
	  awk '/^corner /,/^CHECK /' $(LOGS)/views_trunk_$$corner.log >> $@.part; \
	done
	grep -E '^(FAIL|CHECK)' $@.part
	grep -q -E '^CHECK (PASS|OPEN) trunk ss' $@.part && grep -q -E '^CHECK (PASS|OPEN) trunk ff' $@.part
	! grep -q '^FAIL' $@.part
	mv $@.part $@

# the SDCs in a plain OpenSTA session on the view netlist, one session a mode
views-sdc-check: $(VIEW_SDCS) $(VIEW_NETLIST)
	@mkdir -p $(REPORTS) $(LOGS)
	for sdc in $(VIEW_SDCS); do \
	  CHECK_SDC=$$sdc CHECK_NETLIST=$(VIEW_NETLIST) $(STA) scripts/check_view_sdc.tcl \
	    > $(LOGS)/views_sdc_$$(basename $$sdc .sdc).log 2>&1; \
	  grep -E '^(PASS|FAIL|CHECK)' $(LOGS)/views_sdc_$$(basename $$sdc .sdc).log; \
	done | tee $(REPORTS)/views_sdc.txt
	@[ $$(grep -c '^CHECK PASS$$' $(REPORTS)/views_sdc.txt) -eq $(words $(VIEW_SDCS)) ]

# bad inputs: the functional SDC with a sourced helper, and with a port that the netlist lacks
views-sdc-check-fails: $(VIEW_SDCS) $(VIEW_NETLIST)
	rm -rf $(VIEW_FAILS)/sdc
	mkdir -p $(VIEW_FAILS)/sdc
	{ cat $(VIEWS)/$(DESIGN)_func.sdc; echo 'source /x.tcl'; } > $(VIEW_FAILS)/sdc/sourced.sdc
	{ cat $(VIEWS)/$(DESIGN)_func.sdc; echo 'set_load 10 [get_ports pix_frame]'; } > $(VIEW_FAILS)/sdc/unknown_port.sdc
	! CHECK_SDC=$(VIEW_FAILS)/sdc/sourced.sdc CHECK_NETLIST=$(VIEW_NETLIST) $(STA) scripts/check_view_sdc.tcl \
	  > $(VIEW_FAILS)/sdc/sourced.log 2>&1
	grep -E '^(PASS|FAIL|CHECK)' $(VIEW_FAILS)/sdc/sourced.log
	grep -q '^FAIL self_contained .* sources a file' $(VIEW_FAILS)/sdc/sourced.log
	grep -q '^FAIL reads ' $(VIEW_FAILS)/sdc/sourced.log
	! CHECK_SDC=$(VIEW_FAILS)/sdc/unknown_port.sdc CHECK_NETLIST=$(VIEW_NETLIST) $(STA) scripts/check_view_sdc.tcl \
	  > $(VIEW_FAILS)/sdc/unknown_port.log 2>&1
	grep -E '^(PASS|FAIL|CHECK)' $(VIEW_FAILS)/sdc/unknown_port.log
	grep -q '^FAIL reads .*pix_frame' $(VIEW_FAILS)/sdc/unknown_port.log
	@echo "views-sdc-check-fails: caught"

# pin order against the port tables of the interface document
views-pin-check: $(VIEW_PINS) doc/interface.rst
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/check_pin_order.py $(VIEW_PINS) doc/interface.rst | tee $(REPORTS)/views_pins.txt

# bad input: two neighbouring address bits of the read master swapped in a copy of the pin order
views-pin-check-fails: $(VIEW_PINS)
	rm -rf $(VIEW_FAILS)/pins
	mkdir -p $(VIEW_FAILS)/pins
	awk '$$1 == "m_axi_araddr[3]" {$$1 = "m_axi_araddr[4]"; print; next} $$1 == "m_axi_araddr[4]" {$$1 = "m_axi_araddr[3]"} {print}' \
	  $(VIEW_PINS) > $(VIEW_FAILS)/pins/swapped.txt
	! cmp -s $(VIEW_PINS) $(VIEW_FAILS)/pins/swapped.txt
	! $(PYTHON) scripts/check_pin_order.py $(VIEW_FAILS)/pins/swapped.txt doc/interface.rst > $(VIEW_FAILS)/pins/check.txt
	cat $(VIEW_FAILS)/pins/check.txt
	grep -q '^FAIL axi_order .*first out of order: m_axi_araddr\[4\] where m_axi_araddr\[3\] belongs' $(VIEW_FAILS)/pins/check.txt
	@echo "views-pin-check-fails: caught"

# the text views that integration reads, into the repository
views-commit: views
	mkdir -p views
	cp $(COMMITTED_VIEWS) views/
