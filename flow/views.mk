# hand-off views of the final layout of FLOW_VARIANT, built into build/views.
# VIEWS_FLOW_WORK can point at the flow work folder of another checkout
VIEWS_FLOW_WORK ?= $(FLOW_WORK)
VIEWS_RESULTS = $(VIEWS_FLOW_WORK)/results/sky130hd/crx/$(FLOW_VARIANT)
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS ?= build/views
VIEWS_TIMING = $(VIEWS)/timing
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES = func shift
# shift with scan_en released, whose model gives the arcs of scan_en alone
VIEWS_RELEASE = shift_scan_en
VIEWS_MODEL_MODES = $(VIEWS_MODES) $(VIEWS_RELEASE)
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_VARIANT=$(FLOW_VARIANT) VIEWS_TIMING=$(VIEWS_TIMING) CRX_VIEWS=$(VIEWS_FLOW_WORK)/views
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# extraction rules of each corner, paired as sign-off pairs them
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_ss_100C_1v60 = max
RCX_tt_025C_1v80 = nom
RCX_ff_n40C_1v95 = min

VIEWS_BUILT = crx.gds.gz crx.lef crx.v crx.pg.v crx_pins.csv $(VIEWS_CORNERS:%=crx_%.spef) \
  $(VIEWS_MODES:%=crx_%.sdc) $(VIEWS_CORNERS:%=crx_%.lib) crx_arcs.rst SHA256SUMS
VIEWS_COMMITTED = crx.lef crx_pins.csv $(VIEWS_MODES:%=crx_%.sdc) $(VIEWS_CORNERS:%=crx_%.lib) crx_arcs.rst SHA256SUMS

# a failed session leaves its log in build/views/timing
VIEWS_LOG = || (tail -20 $(VIEWS_TIMING)/$(1).log; exit 1)

.PHONY: views views-check views-check-fault views-commit

# three single-thread sessions at a time
VIEWS_JOBS ?= 3
views:
	$(MAKE) -j$(VIEWS_JOBS) $(VIEWS_BUILT:%=$(VIEWS)/%)
	$(MAKE) views-check

# gds with the srams, as the flow merged it
$(VIEWS)/crx.gds.gz: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	gzip -n -c $< > $@.tmp
	mv $@.tmp $@

# abstract, netlists and pin order, with the antenna areas of the cells behind each pin
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(VIEWS_FLOW_WORK)/views/*.lef)
$(VIEWS)/crx.lef $(VIEWS)/crx.v $(VIEWS)/crx.pg.v $(VIEWS)/crx_pins.csv &: $(VIEWS_DB) scripts/views_layout.tcl
	mkdir -p $(VIEWS_TIMING)
	$(VIEWS_ENV) VIEWS_OUT=$(VIEWS) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" $(VIEWS_OPENROAD) scripts/views_layout.tcl > $(VIEWS_TIMING)/layout.log 2>&1 $(call VIEWS_LOG,layout)

# parasitics
$(VIEWS)/crx_%.spef: $(VIEWS_DB) scripts/views_spef.tcl
	mkdir -p $(VIEWS_TIMING)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_RULES=$(RCX_RULES).$(RCX_$*).calibre VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) scripts/views_spef.tcl > $(VIEWS_TIMING)/spef_$*.log 2>&1 $(call VIEWS_LOG,spef_$*)

# clock insertion, one session for each mode and corner
define views_insertion
$(VIEWS_TIMING)/insertion_$(1)_$(2).txt: $(VIEWS)/crx_$(2).spef constraints/crx_$(1).sdc scripts/views_clocks.tcl
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS)/crx_$(2).spef \
	  $(VIEWS_OPENROAD) scripts/views_clocks.tcl > $(VIEWS_TIMING)/clocks_$(1)_$(2).log 2>&1 $(call VIEWS_LOG,clocks_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_insertion,$(mode),$(corner)))))

# constraints for the integrator, with the measured insertion
define views_sdc
$(VIEWS)/crx_$(1).sdc: constraints/crx_$(1).sdc scripts/views_sdc.py $(VIEWS_CORNERS:%=$(VIEWS_TIMING)/insertion_$(1)_%.txt)
	python3 scripts/views_sdc.py $$< $$@ --mode $(1) --variant $(FLOW_VARIANT) --insertion $(VIEWS_CORNERS:%=$(VIEWS_TIMING)/insertion_$(1)_%.txt)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

# each mode's model is written without set_driving_cell, which write_timing_model would count
# into every arc, and checked on a top that holds only the block, without the block's derates
define views_model_sdc
$(VIEWS_TIMING)/model_$(1).sdc: constraints/crx_$(1).sdc scripts/views_sdc.py
	mkdir -p $(VIEWS_TIMING)
	python3 scripts/views_sdc.py $$< $$@ --mode $(1) --variant $(FLOW_VARIANT) --keep-derates --no-driving-cell

$(VIEWS_TIMING)/check_$(1).sdc: constraints/crx_$(1).sdc scripts/views_sdc.py
	mkdir -p $(VIEWS_TIMING)
	python3 scripts/views_sdc.py $$< $$@ --mode $(1) --variant $(FLOW_VARIANT) --no-driving-cell
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model_sdc,$(mode))))

$(VIEWS_TIMING)/model_$(VIEWS_RELEASE).sdc: constraints/crx_shift.sdc scripts/views_sdc.py
	mkdir -p $(VIEWS_TIMING)
	python3 scripts/views_sdc.py $< $@ --mode $(VIEWS_RELEASE) --variant $(FLOW_VARIANT) --keep-derates --no-driving-cell --release scan_en

$(VIEWS_TIMING)/check_$(VIEWS_RELEASE).sdc: constraints/crx_shift.sdc scripts/views_sdc.py
	mkdir -p $(VIEWS_TIMING)
	python3 scripts/views_sdc.py $< $@ --mode $(VIEWS_RELEASE) --variant $(FLOW_VARIANT) --no-driving-cell --release scan_en

# output load in pF at which the model's clock-to-output tables are fitted to the block
VIEWS_FIT_LOAD = 0.05

# model, output arrivals, delays under the bounds without clock latency and port slack of the
# block, one session for each mode and corner
define views_model
$(VIEWS_TIMING)/model_$(1)_$(2).lib $(VIEWS_TIMING)/arrivals_$(1)_$(2).tsv $(VIEWS_TIMING)/bounds_$(1)_$(2).tsv \
  $(VIEWS_TIMING)/block_slack_$(1)_$(2).tsv $(VIEWS_TIMING)/block_nominal_slack_$(1)_$(2).tsv &: $(VIEWS)/crx_$(2).spef $(VIEWS_TIMING)/model_$(1).sdc \
  scripts/views_model.tcl scripts/views_port_slack.tcl
	$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS)/crx_$(2).spef VIEWS_MODEL_SDC=$(VIEWS_TIMING)/model_$(1).sdc \
	  VIEWS_FIT_LOAD=$(VIEWS_FIT_LOAD) $(VIEWS_OPENROAD) scripts/views_model.tcl > $(VIEWS_TIMING)/model_$(1)_$(2).log 2>&1 \
	  $(call VIEWS_LOG,model_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# liberty of each corner, both modes in one cell
define views_liberty
$(VIEWS)/crx_$(1).lib $(VIEWS_TIMING)/liberty_$(1).tsv &: scripts/views_liberty.py $(VIEWS_TIMING)/model_$(VIEWS_RELEASE)_$(1).lib \
  $(foreach mode,$(VIEWS_MODES),$(foreach file,model_$(mode)_$(1).lib arrivals_$(mode)_$(1).tsv bounds_$(mode)_$(1).tsv,$(VIEWS_TIMING)/$(file)))
	python3 scripts/views_liberty.py $(VIEWS)/crx_$(1).lib --corner $(1) --variant $(FLOW_VARIANT) --summary $(VIEWS_TIMING)/liberty_$(1).tsv \
	  $(foreach mode,$(VIEWS_MODES),--mode $(mode) $(foreach file,model_$(mode)_$(1).lib arrivals_$(mode)_$(1).tsv bounds_$(mode)_$(1).tsv,$(VIEWS_TIMING)/$(file))) \
	  --released $(VIEWS_RELEASE) $(VIEWS_TIMING)/model_$(VIEWS_RELEASE)_$(1).lib scan_en
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# the model timed through each port on a top that holds only the block
VIEWS_MODEL_CHECK = VIEWS_TOP=$(VIEWS_TIMING)/crx_top_$(1)_$(2).v VIEWS_PINS=$(VIEWS)/crx_pins.csv VIEWS_LIB=$(3) \
  VIEWS_CHECK_SDC=$(VIEWS_TIMING)/check_$(1).sdc VIEWS_SLACK=$(4) sta -no_init -no_splash -exit scripts/views_model_check.tcl
define views_model_slack
$(VIEWS_TIMING)/model_slack_$(1)_$(2).tsv: $(VIEWS)/crx_$(2).lib $(VIEWS)/crx_pins.csv $(VIEWS_TIMING)/check_$(1).sdc \
  scripts/views_model_check.tcl scripts/views_port_slack.tcl
	$$(call VIEWS_MODEL_CHECK,$(1),$(2),$$<,$$@) > $(VIEWS_TIMING)/model_check_$(1)_$(2).log 2>&1 \
	  $(call VIEWS_LOG,model_check_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_slack,$(mode),$(corner)))))

VIEWS_COMPARE = python3 scripts/views_compare.py $(VIEWS_TIMING) --pins $(VIEWS)/crx_pins.csv --variant $(FLOW_VARIANT)
$(VIEWS)/crx_arcs.rst: $(foreach mode,$(VIEWS_MODEL_MODES),$(VIEWS_CORNERS:%=$(VIEWS_TIMING)/model_slack_$(mode)_%.tsv)) \
  $(VIEWS_CORNERS:%=$(VIEWS_TIMING)/liberty_%.tsv) scripts/views_compare.py
	$(VIEWS_COMPARE) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODEL_MODES) --table $@

# checksums of the views that are handed over but not committed
$(VIEWS)/SHA256SUMS: $(VIEWS)/crx.gds.gz $(VIEWS)/crx.v $(VIEWS)/crx.pg.v $(VIEWS_CORNERS:%=$(VIEWS)/crx_%.spef)
	cd $(VIEWS) && sha256sum $(notdir $^) > SHA256SUMS

# abstract and pin order read back against the database, each mode's constraints read on a top
# that holds only the model, without a warning, every clock uncertainty of the constraints kept in
# the views' SDC, and the model against the block
VIEWS_CHECK_SDC = VIEWS_LIB=$(VIEWS)/crx_ss_100C_1v60.lib VIEWS_TOP=$(VIEWS_TIMING)/crx_top_func_ss_100C_1v60.v VIEWS_SDC=$(1) \
  sta -no_init -no_splash -exit scripts/views_check_sdc.tcl > $(2) 2>&1 && cat $(2) && ! grep -E "Warning|Error" $(2)
VIEWS_CHECK_UNCERTAINTY = test -z "$$(grep '^set_clock_uncertainty' constraints/crx_$(1).sdc | grep -vxFf $(2))"
views-check:
	$(VIEWS_ENV) VIEWS_LEF=$(VIEWS)/crx.lef VIEWS_PINS=$(VIEWS)/crx_pins.csv $(VIEWS_OPENROAD) scripts/views_check_lef.tcl
	$(call VIEWS_CHECK_SDC,$(VIEWS)/crx_func.sdc,$(VIEWS_TIMING)/check_sdc_func.log)
	$(call VIEWS_CHECK_SDC,$(VIEWS)/crx_shift.sdc,$(VIEWS_TIMING)/check_sdc_shift.log)
	$(call VIEWS_CHECK_UNCERTAINTY,func,$(VIEWS)/crx_func.sdc)
	$(call VIEWS_CHECK_UNCERTAINTY,shift,$(VIEWS)/crx_shift.sdc)
	$(VIEWS_COMPARE) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODEL_MODES) --check

# the same checks must fail on an abstract with one pin moved by 1 um, on one whose obstructions
# cover the notch, on constraints that name a port the block lacks or lose the hold uncertainty
# from clk_bus to clk_dsp, on five ss models: one whose dec_ready checks are set to zero, one
# whose earliest dec_valid arcs are its latest, one whose shift hold check on scan_in[3] is set far
# below the block's, one that keeps the clock insertion in the handshake and reset arcs and one
# whose scan_en checks are set far below the block's, and on block figures where pm_stop_req has
# no timing and no reason or dec_ready has a worse path to a cut pin
VIEWS_FAULT = $(VIEWS)/fault
VIEWS_FAULT_CHECK = $(call VIEWS_MODEL_CHECK,$(1),ss_100C_1v60,$(VIEWS_FAULT)/$(2).lib,$(VIEWS_TIMING)/fault_slack_$(1)_ss_100C_1v60.tsv) \
  > $(VIEWS_FAULT)/$(2)_$(1).log 2>&1 && ! $(VIEWS_COMPARE) --corners ss_100C_1v60 --modes $(1) --model-slack fault_slack_{mode}_{corner}.tsv --check
views-check-fault:
	mkdir -p $(VIEWS_FAULT)
	awk '/PIN dec_ready/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1 } /END dec_ready/ { pin = 0 } { print }' \
	  $(VIEWS)/crx.lef > $(VIEWS_FAULT)/pin.lef
	! $(VIEWS_ENV) VIEWS_LEF=$(VIEWS_FAULT)/pin.lef VIEWS_PINS=$(VIEWS)/crx_pins.csv $(VIEWS_OPENROAD) scripts/views_check_lef.tcl
	sed 's/POLYGON .*/RECT 0 0 2534 2534 ;/' $(VIEWS)/crx.lef > $(VIEWS_FAULT)/notch.lef
	! $(VIEWS_ENV) VIEWS_LEF=$(VIEWS_FAULT)/notch.lef VIEWS_PINS=$(VIEWS)/crx_pins.csv $(VIEWS_OPENROAD) scripts/views_check_lef.tcl
	sed 's/dec_ready/dec_waiting/' $(VIEWS)/crx_func.sdc > $(VIEWS_FAULT)/crx_func.sdc
	! ($(call VIEWS_CHECK_SDC,$(VIEWS_FAULT)/crx_func.sdc,$(VIEWS_FAULT)/check_sdc.log))
	grep -v 'uncertainty -hold .* -from \[get_clocks clk_bus\] -to \[get_clocks clk_dsp\]' $(VIEWS)/crx_func.sdc > $(VIEWS_FAULT)/uncertainty.sdc
	! $(call VIEWS_CHECK_UNCERTAINTY,func,$(VIEWS_FAULT)/uncertainty.sdc)
	sed '/pin("dec_ready")/,/pin("dec_valid")/ s/values("[0-9.]*")/values("0.0")/' $(VIEWS)/crx_ss_100C_1v60.lib \
	  > $(VIEWS_FAULT)/setup.lib
	$(call VIEWS_FAULT_CHECK,func,setup)
	awk -F '\t' -v OFS='\t' '$$1 == "dec_valid" { $$5 = $$6; $$7 = $$8 } { print }' $(VIEWS_TIMING)/arrivals_func_ss_100C_1v60.tsv \
	  > $(VIEWS_FAULT)/arrivals_func.tsv
	python3 scripts/views_liberty.py $(VIEWS_FAULT)/earliest.lib --corner ss_100C_1v60 --variant $(FLOW_VARIANT) \
	  --summary $(VIEWS_FAULT)/earliest.tsv \
	  --mode func $(VIEWS_TIMING)/model_func_ss_100C_1v60.lib $(VIEWS_FAULT)/arrivals_func.tsv $(VIEWS_TIMING)/bounds_func_ss_100C_1v60.tsv \
	  --mode shift $(foreach file,model_shift_ss_100C_1v60.lib arrivals_shift_ss_100C_1v60.tsv bounds_shift_ss_100C_1v60.tsv,$(VIEWS_TIMING)/$(file)) \
	  --released $(VIEWS_RELEASE) $(VIEWS_TIMING)/model_$(VIEWS_RELEASE)_ss_100C_1v60.lib scan_en
	$(call VIEWS_FAULT_CHECK,func,earliest)
	awk '/^ *timing\(/ { hold = shift = 0 } /timing_type : hold_rising/ { hold = 1 } /when : "test_mode&scan_en"/ { shift = 1 } \
	  /pin\(/ { pin = /pin\("scan_in\[3\]"\)/ } \
	  pin && hold && shift && /values\(/ { sub(/values\("[-0-9.]*"\)/, "values(\"-5.0\")") } { print }' \
	  $(VIEWS)/crx_ss_100C_1v60.lib > $(VIEWS_FAULT)/shift.lib
	$(call VIEWS_FAULT_CHECK,shift,shift)
	: > $(VIEWS_FAULT)/no_bounds.tsv
	python3 scripts/views_liberty.py $(VIEWS_FAULT)/insertion.lib --corner ss_100C_1v60 --variant $(FLOW_VARIANT) \
	  --summary $(VIEWS_FAULT)/insertion.tsv \
	  $(foreach mode,$(VIEWS_MODES),--mode $(mode) $(VIEWS_TIMING)/model_$(mode)_ss_100C_1v60.lib \
	    $(VIEWS_TIMING)/arrivals_$(mode)_ss_100C_1v60.tsv $(VIEWS_FAULT)/no_bounds.tsv) \
	  --released $(VIEWS_RELEASE) $(VIEWS_TIMING)/model_$(VIEWS_RELEASE)_ss_100C_1v60.lib scan_en
	$(call VIEWS_FAULT_CHECK,func,insertion)
	sed '/pin("scan_en")/,/pin(/ s/values("[-0-9.]*")/values("-5.0")/' $(VIEWS)/crx_ss_100C_1v60.lib > $(VIEWS_FAULT)/scan_en.lib
	$(call VIEWS_FAULT_CHECK,$(VIEWS_RELEASE),scan_en)
	mkdir -p $(VIEWS_FAULT)/untimed $(VIEWS_FAULT)/cut
	for fault in untimed cut; do \
	  cp $(VIEWS_TIMING)/liberty_ss_100C_1v60.tsv $(VIEWS_TIMING)/block_slack_func_ss_100C_1v60.tsv $(VIEWS_FAULT)/$$fault/ || exit 1; \
	done
	for file in block_nominal_slack model_slack; do \
	  awk -F '\t' -v OFS='\t' '$$1 == "pm_stop_req" { $$3 = $$4 = "none" } { print }' \
	    $(VIEWS_TIMING)/$${file}_func_ss_100C_1v60.tsv > $(VIEWS_FAULT)/untimed/$${file}_func_ss_100C_1v60.tsv || exit 1; \
	done
	awk -F '\t' -v OFS='\t' '$$1 == "dec_ready" && $$2 == "setup" { $$3 = $$4 - 1 } { print }' \
	  $(VIEWS_TIMING)/block_nominal_slack_func_ss_100C_1v60.tsv > $(VIEWS_FAULT)/cut/block_nominal_slack_func_ss_100C_1v60.tsv
	cp $(VIEWS_TIMING)/model_slack_func_ss_100C_1v60.tsv $(VIEWS_FAULT)/cut/
	! python3 scripts/views_compare.py $(VIEWS_FAULT)/untimed --pins $(VIEWS)/crx_pins.csv --variant $(FLOW_VARIANT) \
	  --corners ss_100C_1v60 --modes func --check > $(VIEWS_FAULT)/untimed.log
	grep -q "pm_stop_req: no timing" $(VIEWS_FAULT)/untimed.log
	! python3 scripts/views_compare.py $(VIEWS_FAULT)/cut --pins $(VIEWS)/crx_pins.csv --variant $(FLOW_VARIANT) \
	  --corners ss_100C_1v60 --modes func --check > $(VIEWS_FAULT)/cut.log
	grep -q "dec_ready setup: a path ends on a cut pin" $(VIEWS_FAULT)/cut.log

# views/ keeps the small views and the checksums of the rest
views-commit: views
	mkdir -p views
	cp $(VIEWS_COMMITTED:%=$(VIEWS)/%) views/
