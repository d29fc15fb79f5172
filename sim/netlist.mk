# gate-level runs of a netlist: scan shift through every chain, and reset from unknown state

ifndef NETLIST_SIM
include tools/tools.mk
endif

PYTHON ?= python3
NETLIST ?= $(or $(BUILD),build)/weevil/final/weevil.v
# a stage's weevil.v is named by its folder, any other netlist by its file
netlist_folder = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
NETLIST_NAME ?= $(if $(filter weevil.v,$(notdir $(NETLIST))),$(netlist_folder),$(basename $(notdir $(NETLIST))))
NETSIM_BUILD ?= $(or $(BUILD),build)/netsim/$(NETLIST_NAME)
NETSIM_SETUP ?= flow/weevil/setup.tcl
SCAN_STITCH_REPORT ?= $(or $(BUILD),build)/weevil/cts/scan_chains.txt
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_BENCH ?= tb/scan_shift_tb.sv
RESET_X_BENCH ?= tb/reset_x_tb.sv
# name prefix of spare flops, which stand on no chain
SCAN_SPARES ?=

.PHONY: scan-shift reset-x

netlist_present = @test -f $(NETLIST) || { echo "$@: no netlist at $(NETLIST)"; exit 1; }

scan-shift:
	$(netlist_present)
	@mkdir -p $(NETSIM_BUILD)/scan_shift
	rm -f $(NETSIM_BUILD)/scan_shift/chains.txt
	$(PYTHON) scripts/scan_chains.py $(NETLIST) --setup $(NETSIM_SETUP) --stitch-report $(SCAN_STITCH_REPORT) \
	  --out $(NETSIM_BUILD)/scan_shift/chains.txt $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))
	CELL_MODELS=$(CELL_MODELS) $(NETLIST_SIM) $(NETSIM_BUILD)/scan_shift scan_shift_tb $(SCAN_SHIFT_BENCH) $(NETLIST) \
	  +chains=$(NETSIM_BUILD)/scan_shift/chains.txt

reset-x:
	$(netlist_present)
	CELL_MODELS=$(CELL_MODELS) $(NETLIST_SIM) $(NETSIM_BUILD)/reset_x reset_x_tb $(RESET_X_BENCH) $(NETLIST)
