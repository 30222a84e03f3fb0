# netlists that the pulse-width check reads from FLOW_RESULTS
SYNTH_NETLIST ?= 1_2_yosys.v
FINAL_NETLIST ?= 6_final.v
PULSE_OUT = build/pulse

.PHONY: pulse pulse-rtl pulse-fault

# pulse widths at the root and unit clock gates on the RTL, the synthesized and the final netlist
pulse: pulse-rtl
	PULSE_LEVEL=synth PULSE_NETLIST=$(FLOW_RESULTS)/$(SYNTH_NETLIST) OUT=$(PULSE_OUT)/synth bash scripts/check_pulse.sh
	PULSE_LEVEL=final PULSE_NETLIST=$(FLOW_RESULTS)/$(FINAL_NETLIST) OUT=$(PULSE_OUT)/final bash scripts/check_pulse.sh

pulse-rtl:
	PULSE_LEVEL=rtl FFT_WIDTH=$(FFT_WIDTH) OUT=$(PULSE_OUT)/rtl bash scripts/check_pulse.sh

# the same check must fail on the RTL with a clock gate that has no latch
pulse-fault:
	! PULSE_LEVEL=rtl FFT_WIDTH=$(FFT_WIDTH) PULSE_GATE_MODEL=tb/crx_pulse_fault_gate.v OUT=$(PULSE_OUT)/fault \
	  bash scripts/check_pulse.sh
