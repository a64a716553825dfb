# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database of the stage before it and runs again
# when the content of that database or of its scripts changes.
BACK_END_NUM_THREADS ?= 6
BACK_END_LIB := flow/lib/back_end.tcl $(PNR_LIB) flow/enc_port/setup.tcl constraints/enc_port.func.sdc

back_end_stage = mkdir -p build/enc_port/logs && NUM_THREADS=$(BACK_END_NUM_THREADS) $(1) openroad -no_init -exit $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }


.PHONY: fix-enc_port
.PHONY: cts-enc_port grt-enc_port route-enc_port repair-enc_port hold-enc_port final-enc_port views-enc_port back_end-enc_port

build/enc_port/4_cts.stamp: build/enc_port/3_place.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/clock.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/4_cts.odb: build/enc_port/4_cts.stamp
	$(call back_end_stage,,flow/enc_port/clock.tcl,build/enc_port/logs/4_cts.log)

build/enc_port/5_1_grt.stamp: build/enc_port/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/route.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/5_1_grt.odb: build/enc_port/5_1_grt.stamp
	$(call back_end_stage,ROUTE_STEP=global,flow/enc_port/route.tcl,build/enc_port/logs/5_1_grt.log)

build/enc_port/5_route.stamp: build/enc_port/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/route.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/5_route.odb: build/enc_port/5_route.stamp
	$(call back_end_stage,ROUTE_STEP=detail,flow/enc_port/route.tcl,build/enc_port/logs/5_route.log)

# Repair on the extracted routed database, then incremental routing.
build/enc_port/5_2_repair.stamp: build/enc_port/5_route.odb FORCE
	@$(STAMP) $@ $< build/enc_port/5_route.spef flow/enc_port/repair.tcl flow/lib/repair.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/5_2_repair.odb: build/enc_port/5_2_repair.stamp
	$(call back_end_stage,,flow/enc_port/repair.tcl,build/enc_port/logs/5_2_repair.log)

# Hold ECO on the repaired routed database: hold buffers and their nets alone.
build/enc_port/5_3_hold.stamp: build/enc_port/5_2_repair.odb FORCE
	@$(STAMP) $@ $< build/enc_port/5_2_repair.spef flow/enc_port/hold_eco.tcl flow/lib/hold_eco.tcl flow/lib/repair.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/5_3_hold.odb: build/enc_port/5_3_hold.stamp
	$(call back_end_stage,,flow/enc_port/hold_eco.tcl,build/enc_port/logs/5_3_hold.log)

# Last repair on the routed database: what the hold stage's reroute took
# back is repaired by the round that keeps the clock wires.
build/enc_port/5_4_fix.stamp: build/enc_port/5_3_hold.odb FORCE
	@$(STAMP) $@ $< build/enc_port/5_3_hold.spef flow/enc_port/fix.tcl flow/lib/eco_round.tcl flow/lib/hold_eco.tcl flow/lib/repair.tcl $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/5_4_fix.odb: build/enc_port/5_4_fix.stamp
	$(call back_end_stage,,flow/enc_port/fix.tcl,build/enc_port/logs/5_4_fix.log)

build/enc_port/6_final.stamp: build/enc_port/5_4_fix.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/finish.tcl $(BACK_END_LIB) $(PNR_TOOLS) --text "$$(klayout -v)"

build/enc_port/6_final.odb build/enc_port/6_final.def build/enc_port/6_final.gds &: build/enc_port/6_final.stamp
	$(call back_end_stage,,flow/enc_port/finish.tcl,build/enc_port/logs/6_final.log)

# Timing views, one session a corner, so that no view takes another
# corner's delays. The SS session also writes the abstract and the netlist.
build/enc_port/views.stamp: build/enc_port/6_final.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/views.tcl $(VIEW_LIMITS) $(BACK_END_LIB) $(PNR_TOOLS)

build/enc_port/views/enc_port.lef build/enc_port/views/enc_port_SS.lib build/enc_port/views/enc_port_TT.lib build/enc_port/views/enc_port_FF.lib &: build/enc_port/views.stamp
	for corner in SS TT FF; do \
	    $(call back_end_stage,CORNER=$$corner,flow/enc_port/views.tcl,build/enc_port/logs/views_$$corner.log); \
	    $(call view_limits,$${corner},build/enc_port/views/enc_port_$$corner.lib); \
	done

cts-enc_port: build/enc_port/4_cts.odb
grt-enc_port: build/enc_port/5_1_grt.odb
route-enc_port: build/enc_port/5_route.odb
repair-enc_port: build/enc_port/5_2_repair.odb
hold-enc_port: build/enc_port/5_3_hold.odb
fix-enc_port: build/enc_port/5_4_fix.odb
final-enc_port: build/enc_port/6_final.gds
views-enc_port: build/enc_port/views/enc_port_SS.lib
back_end-enc_port: final-enc_port views-enc_port

SIGNOFF_BUILD += back_end-enc_port

# The routed picture of the README, drawn from the final DEF by
# scripts/layout_picture.py.
runs/enc_port_routed.png: build/enc_port/6_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/enc_port/6_final.def $@

.PHONY: picture-routed-enc_port
picture-routed-enc_port: runs/enc_port_routed.png
