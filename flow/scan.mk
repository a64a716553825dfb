# SCAN SHIFT CHECK
# The chains are traced in the final database, and its netlist shifts a pattern through each of them.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SCAN_ODB ?= build/enc_port/6_final.odb
SCAN_DIR := build/checks/scan
SCAN_TIMEOUT ?= 600

SCAN_TOP_ODB ?= build/belchen_enc/6_final.odb
SCAN_PORT_NETLIST ?= build/enc_port/views/enc_port.v
SCAN_TOP_DIR := build/checks/scan_top
SCAN_TOP_TIMEOUT ?= 3600
SCAN_PARTITIONS := u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7

# Fails with a verdict line when a tool or an input is missing.
define scan_inputs
for tool in openroad iverilog vvp timeout; do \
    command -v $$tool > /dev/null || { echo "SCAN FAIL $(1): $$tool not found"; exit 1; }; \
done; \
for file in $(2); do \
    [ -f $$file ] || { echo "SCAN FAIL $(1): $$file not found"; exit 1; }; \
done
endef

# Runs one compiled bench under a time limit, and passes only with its exit code and its own pass line.
define scan_run
status=0; timeout $(2) vvp -n $(1)/scan.vvp > $(1)/scan.log || status=$$?; \
cat $(1)/scan.log; \
if [ $$status -eq 124 ]; then echo "SCAN FAIL $(3): simulation timed out after $(2) s"; exit 1; fi; \
if [ $$status -ne 0 ]; then echo "SCAN FAIL $(3): simulation exit code $$status"; exit 1; fi
grep -q '^SCAN PASS' $(1)/scan.log
endef

.PHONY: scan-check scan-check-enc_port scan-check-belchen_enc

# Both levels are judged even when one fails.
scan-check:
	status=0; \
	for run in scan-check-enc_port scan-check-belchen_enc; do $(MAKE) --no-print-directory $$run || status=1; done; \
	exit $$status

scan-check-enc_port:
	$(call scan_inputs,enc_port,$(SCAN_ODB))
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/enc_port.v $(SCAN_DIR)/chains.vh $(SCAN_DIR)/scan.vvp $(SCAN_DIR)/scan.log
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/enc_port.v SCAN_CHAINS=$(SCAN_DIR)/chains.vh SCAN_REPORT=$(SCAN_DIR)/chains.txt \
	    timeout $(SCAN_TIMEOUT) openroad -no_init -threads 2 -exit tests/scan/trace_chains.tcl \
	    || { echo "SCAN FAIL enc_port: trace exit code $$?"; exit 1; }
	sed -E -f tests/models/kit_cells.sed $(SCAN_DIR)/enc_port.v > $(SCAN_DIR)/enc_port_sim.v
	iverilog -g2012 -I $(SCAN_DIR) -s scan_tb -o $(SCAN_DIR)/scan.vvp tests/scan/scan_tb.v \
	    $(SCAN_DIR)/enc_port_sim.v -f tests/models/gates.f || { echo "SCAN FAIL enc_port: the netlist does not compile"; exit 1; }
	$(call scan_run,$(SCAN_DIR),$(SCAN_TIMEOUT),enc_port)

# The top's netlist holds enc_port as a macro, so the partition's own netlist fills all eight places,
# and the partition database gives the length and polarity of each chain inside them.
scan-check-belchen_enc:
	$(call scan_inputs,belchen_enc,$(SCAN_TOP_ODB) $(SCAN_ODB) $(SCAN_PORT_NETLIST))
	mkdir -p $(SCAN_TOP_DIR)
	rm -f $(SCAN_TOP_DIR)/belchen_enc.v $(SCAN_TOP_DIR)/chains.vh $(SCAN_TOP_DIR)/scan.vvp $(SCAN_TOP_DIR)/scan.log
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_PARTITION_ODB=$(SCAN_ODB) SCAN_PARTITIONS="$(SCAN_PARTITIONS)" SCAN_CHAIN_COUNT=9 \
	    SCAN_NETLIST=$(SCAN_TOP_DIR)/belchen_enc.v SCAN_CHAINS=$(SCAN_TOP_DIR)/chains.vh SCAN_REPORT=$(SCAN_TOP_DIR)/chains.txt \
	    timeout $(SCAN_TIMEOUT) openroad -no_init -threads 2 -exit tests/scan/trace_chains.tcl \
	    || { echo "SCAN FAIL belchen_enc: trace exit code $$?"; exit 1; }
	sed -E -f tests/models/kit_cells.sed $(SCAN_TOP_DIR)/belchen_enc.v > $(SCAN_TOP_DIR)/belchen_enc_sim.v
	sed -E -f tests/models/kit_cells.sed $(SCAN_PORT_NETLIST) > $(SCAN_TOP_DIR)/enc_port_sim.v
	iverilog -g2012 -DSCAN_TOP -I $(SCAN_TOP_DIR) -s scan_tb -o $(SCAN_TOP_DIR)/scan.vvp tests/scan/scan_tb.v \
	    $(SCAN_TOP_DIR)/belchen_enc_sim.v $(SCAN_TOP_DIR)/enc_port_sim.v -f tests/models/gates.f \
	    || { echo "SCAN FAIL belchen_enc: the netlists do not compile"; exit 1; }
	$(call scan_run,$(SCAN_TOP_DIR),$(SCAN_TOP_TIMEOUT),belchen_enc)
