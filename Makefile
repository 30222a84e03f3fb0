SIGNOFF_CONFIG := signoff/crx.toml
SIGNOFF_OUT := build/signoff

include flow/Makefile.inc

.PHONY: all model bench mutants coverage placed early check-floorplan check-supply image reset-x reset-x-fault scan scan-fault ci

all: bench

# reference model self-checks and the case files
model:
	python3 model/crx_model.py
	python3 tests/gen_cases.py

# testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/coverage

# four-state reset check, and the same check failing with the clk_dsp reset left out
reset-x:
	bash scripts/check_reset_x.sh

reset-x-fault:
	! bash scripts/check_reset_x.sh +skip_dsp_reset

# scan shift through every chain of the placed netlist, and the same check failing on lengths one off
scan:
	SCAN_DB=$(FLOW_RESULTS)/3_place.odb OUT=build/scan bash scripts/check_scan.sh

scan-fault:
	! SCAN_DB=$(FLOW_RESULTS)/3_place.odb OUT=build/scan_fault bash scripts/check_scan.sh +length_offset=1

# placement, the stage that continuous integration reaches
placed:
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

# constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

check-floorplan:
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# supply pins, grid and legal placement
check-supply:
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_supply.tcl

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci
	$(MAKE) reset-x
	$(MAKE) reset-x-fault
	$(MAKE) placed
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-supply
	$(MAKE) scan

# layout picture of the placed block, one colour a unit
image:
	IMAGE_DB=$(FLOW_RESULTS)/3_place.odb CELLS_OUT=$(FLOW_WORK)/cells.txt openroad -no_init -exit scripts/layout_cells.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_WORK)/cells.txt runs/crx_placed.png
