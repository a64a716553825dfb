# SCAN SHIFT CHECK
# The chains are traced in the placed database, and its netlist shifts a pattern through each of them.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SCAN_ODB ?= build/enc_port/3_place.odb
SCAN_DIR := build/checks/scan

.PHONY: scan-check

scan-check:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/enc_port.v $(SCAN_DIR)/chains.vh $(SCAN_DIR)/scan.log
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/enc_port.v SCAN_CHAINS=$(SCAN_DIR)/chains.vh SCAN_REPORT=$(SCAN_DIR)/chains.txt \
	    openroad -no_init -threads 2 -exit tests/scan/trace_chains.tcl
	sed -E -f tests/models/kit_cells.sed $(SCAN_DIR)/enc_port.v > $(SCAN_DIR)/enc_port_sim.v
	iverilog -g2012 -I $(SCAN_DIR) -s scan_tb -o $(SCAN_DIR)/scan.vvp tests/scan/scan_tb.v \
	    $(SCAN_DIR)/enc_port_sim.v -f tests/models/gates.f
	vvp -n $(SCAN_DIR)/scan.vvp > $(SCAN_DIR)/scan.log || { cat $(SCAN_DIR)/scan.log; echo "SCAN FAIL simulation"; exit 1; }
	cat $(SCAN_DIR)/scan.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log
