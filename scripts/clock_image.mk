# clock trees of clk_dsp and clk_bus drawn over the macros
CLOCK_IMAGE_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_IMAGE_OUT ?= build/clock_image/clock_tree_$(FLOW_VARIANT).png
CLOCK_IMAGE_CELLS = build/clock_image/$(notdir $(basename $(CLOCK_IMAGE_OUT))).txt
CLOCK_IMAGE_FAULT_DB ?= $(FLOW_RESULTS)/3_place.odb
CLOCK_IMAGE_FAULT = build/clock_image/fault

.PHONY: clock-image clock-image-fault

clock-image:
	mkdir -p build/clock_image $(dir $(CLOCK_IMAGE_OUT))
	CLOCK_IMAGE_DB=$(CLOCK_IMAGE_DB) CLOCK_IMAGE_CELLS=$(CLOCK_IMAGE_CELLS) \
	  openroad -no_init -threads 1 -exit scripts/clock_tree_cells.tcl
	$(PYTHON_EXE) scripts/clock_tree_image.py $(CLOCK_IMAGE_CELLS) $(CLOCK_IMAGE_OUT)

# The placed block has no tree yet and the second database does not exist.
# Each step must fail with its own message, so a crash does not count.
clock-image-fault:
	mkdir -p $(CLOCK_IMAGE_FAULT)
	! CLOCK_IMAGE_DB=$(CLOCK_IMAGE_FAULT_DB) CLOCK_IMAGE_CELLS=$(CLOCK_IMAGE_FAULT)/placed.txt \
	  openroad -no_init -threads 1 -exit scripts/clock_tree_cells.tcl > $(CLOCK_IMAGE_FAULT)/placed.log 2>&1
	grep 'FLW-0961' $(CLOCK_IMAGE_FAULT)/placed.log
	! $(PYTHON_EXE) scripts/clock_tree_image.py $(CLOCK_IMAGE_FAULT)/placed.txt $(CLOCK_IMAGE_FAULT)/placed.png \
	  > $(CLOCK_IMAGE_FAULT)/render.log 2>&1
	grep 'no clock tree buffers' $(CLOCK_IMAGE_FAULT)/render.log
	! CLOCK_IMAGE_DB=$(CLOCK_IMAGE_FAULT)/missing.odb CLOCK_IMAGE_CELLS=$(CLOCK_IMAGE_FAULT)/missing.txt \
	  openroad -no_init -threads 1 -exit scripts/clock_tree_cells.tcl > $(CLOCK_IMAGE_FAULT)/missing.log 2>&1
	grep 'ORD-0007' $(CLOCK_IMAGE_FAULT)/missing.log
