# FOUR-STATE RESET CHECK
# Netlists are read only where another target has built them, so that this check never starts a synthesis.
# A netlist run without its netlist fails.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

XCHECK_DIR := build/checks/xcheck
XCHECK_RTL := $(sort $(wildcard rtl/*.v rtl/models/*.v)) tests/models/ICGx2_ASAP7_75t_L.v
XCHECK_PORT_NETLIST := build/enc_port/1_synth.v
XCHECK_TOP_NETLIST := build/belchen_enc/1_synth.v

# Runs one compiled bench, which passes only with its exit code and its own pass line.
define xcheck_run
vvp -n $(1).vvp > $(1).log || { cat $(1).log; echo "XCHECK FAIL $(1)"; exit 1; }
cat $(1).log
grep -q '^XCHECK PASS' $(1).log
endef

XCHECK_RUNS := xcheck-top-rtl xcheck-port-rtl xcheck-port-synth xcheck-top-synth

define xcheck_netlist
[ -f $(1) ] || { echo "XCHECK FAIL $(1) not found, make synth builds it"; exit 1; }
endef

.PHONY: xcheck xcheck-top-rtl xcheck-port-rtl xcheck-port-synth xcheck-top-synth

# Every run is judged even when an earlier one fails, so that all verdicts are seen.
xcheck:
	status=0; \
	for run in $(XCHECK_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; \
	exit $$status

xcheck-top-rtl:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -I rtl -s xcheck_tb -o $(XCHECK_DIR)/top_rtl.vvp tests/xcheck/xcheck_tb.v $(XCHECK_RTL)
	$(call xcheck_run,$(XCHECK_DIR)/top_rtl)

xcheck-port-rtl:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -I rtl -s xcheck_port_tb -o $(XCHECK_DIR)/port_rtl.vvp tests/xcheck/xcheck_port_tb.v $(XCHECK_RTL)
	$(call xcheck_run,$(XCHECK_DIR)/port_rtl)

xcheck-port-synth:
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_netlist,$(XCHECK_PORT_NETLIST))
	sed -E -f tests/models/kit_cells.sed $(XCHECK_PORT_NETLIST) > $(XCHECK_DIR)/enc_port_synth.v
	iverilog -g2012 -s xcheck_port_tb -o $(XCHECK_DIR)/port_synth.vvp tests/xcheck/xcheck_port_tb.v \
	    $(XCHECK_DIR)/enc_port_synth.v -f tests/models/gates.f
	$(call xcheck_run,$(XCHECK_DIR)/port_synth)

# The top's netlist holds enc_port as a macro, so the partition's netlist fills all eight places.
xcheck-top-synth:
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_netlist,$(XCHECK_PORT_NETLIST))
	$(call xcheck_netlist,$(XCHECK_TOP_NETLIST))
	sed -E -f tests/models/kit_cells.sed $(XCHECK_PORT_NETLIST) > $(XCHECK_DIR)/top_enc_port_synth.v
	sed -E -f tests/models/kit_cells.sed $(XCHECK_TOP_NETLIST) > $(XCHECK_DIR)/belchen_enc_synth.v
	iverilog -g2012 -s xcheck_tb -o $(XCHECK_DIR)/top_synth.vvp tests/xcheck/xcheck_tb.v \
	    $(XCHECK_DIR)/belchen_enc_synth.v $(XCHECK_DIR)/top_enc_port_synth.v -f tests/models/gates.f
	$(call xcheck_run,$(XCHECK_DIR)/top_synth)
