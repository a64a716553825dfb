# FLOORPLAN AND PLACEMENT
# Each stage runs when the content of its inputs or scripts changes (flow/lib/stamp.sh).
PNR_LIB := flow/lib/pnr.tcl flow/lib/kit.tcl flow/lib/dont_use.txt
PYTHON_EXE ?= python3
PNR_TOOLS = --text "$$(openroad -version)"

# A timing view's input pins get the kit's slew limit at the view's corner
# (scripts/view_limits.py), since write_timing_model writes none; the view
# is removed when that fails.
VIEW_LIMITS := scripts/view_limits.py
view_limits = $(PYTHON_EXE) $(VIEW_LIMITS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(2) || { rm -f $(2); exit 1; }

# A stage's log goes to its build folder, and its tail to the console when it fails.
define openroad_stage
	mkdir -p $(dir $(2))
	openroad -no_init -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

.PHONY: floorplan-enc_port place-gpl-enc_port place-enc_port check-floorplan check-floorplan-belchen_enc picture-enc_port
.PHONY: floorplan-belchen_enc place-gpl-belchen_enc place-belchen_enc

# PARTITION
build/enc_port/2_floorplan.stamp: build/enc_port/1_synth.v FORCE
	@$(STAMP) $@ $< flow/enc_port/floorplan.tcl flow/enc_port/setup.tcl $(PNR_LIB) $(PNR_TOOLS)

build/enc_port/2_floorplan.odb: build/enc_port/2_floorplan.stamp
	$(call openroad_stage,flow/enc_port/floorplan.tcl,build/enc_port/2_floorplan.log)

build/enc_port/3_1_gpl.stamp: build/enc_port/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/global_place.tcl flow/enc_port/setup.tcl constraints/enc_port.func.sdc $(PNR_LIB) $(PNR_TOOLS)

build/enc_port/3_1_gpl.odb: build/enc_port/3_1_gpl.stamp
	$(call openroad_stage,flow/enc_port/global_place.tcl,build/enc_port/3_1_gpl.log)

build/enc_port/3_place.stamp: build/enc_port/3_1_gpl.odb FORCE
	@$(STAMP) $@ $< flow/enc_port/place.tcl flow/enc_port/setup.tcl constraints/enc_port.func.sdc $(PNR_LIB) $(PNR_TOOLS)

build/enc_port/3_place.odb: build/enc_port/3_place.stamp
	$(call openroad_stage,flow/enc_port/place.tcl,build/enc_port/3_place.log)

floorplan-enc_port: build/enc_port/2_floorplan.odb
place-gpl-enc_port: build/enc_port/3_1_gpl.odb
place-enc_port: build/enc_port/3_place.odb

# The checks always run, on the placed partition and on the top's global placement.
check-floorplan: build/enc_port/3_place.odb
	LEVEL=enc_port openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-belchen_enc: build/belchen_enc/3_1_gpl.odb
	LEVEL=belchen_enc openroad -no_init -exit scripts/check_floorplan.tcl

# The placement stage writes the DEF beside its database.
runs/enc_port_place.png: build/enc_port/3_place.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/enc_port/3_place.def $@

picture-enc_port: runs/enc_port_place.png

# TOP
build/belchen_enc/2_floorplan.stamp: build/belchen_enc/1_synth.v build/enc_port/views/enc_port.lef FORCE
	@$(STAMP) $@ build/belchen_enc/1_synth.v build/enc_port/views/enc_port.lef flow/belchen_enc/floorplan.tcl flow/belchen_enc/setup.tcl $(PNR_LIB) $(PNR_TOOLS)

build/belchen_enc/2_floorplan.odb: build/belchen_enc/2_floorplan.stamp
	$(call openroad_stage,flow/belchen_enc/floorplan.tcl,build/belchen_enc/2_floorplan.log)

PARTITION_VIEWS := $(foreach corner,SS TT FF,build/enc_port/views/enc_port_$(corner).lib)

build/belchen_enc/3_1_gpl.stamp: build/belchen_enc/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PARTITION_VIEWS) flow/belchen_enc/global_place.tcl flow/belchen_enc/setup.tcl constraints/belchen_enc.func.sdc $(PNR_LIB) $(PNR_TOOLS)

build/belchen_enc/3_1_gpl.odb: build/belchen_enc/3_1_gpl.stamp
	$(call openroad_stage,flow/belchen_enc/global_place.tcl,build/belchen_enc/3_1_gpl.log)

# Stages from detailed placement on load both corners and run on TOP_NUM_THREADS.
TOP_NUM_THREADS ?= 3
TOP_LIB := flow/belchen_enc/session.tcl flow/lib/back_end.tcl flow/belchen_enc/setup.tcl constraints/belchen_enc.func.sdc $(PNR_LIB)
top_stage = mkdir -p build/belchen_enc && NUM_THREADS=$(TOP_NUM_THREADS) $(1) openroad -no_init -exit $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

build/belchen_enc/3_place.stamp: build/belchen_enc/3_1_gpl.odb FORCE
	@$(STAMP) $@ $< $(PARTITION_VIEWS) flow/belchen_enc/place.tcl $(TOP_LIB) $(PNR_TOOLS)

build/belchen_enc/3_place.odb: build/belchen_enc/3_place.stamp
	$(call top_stage,,flow/belchen_enc/place.tcl,build/belchen_enc/3_place.log)

floorplan-belchen_enc: build/belchen_enc/2_floorplan.odb
place-gpl-belchen_enc: build/belchen_enc/3_1_gpl.odb
place-belchen_enc: build/belchen_enc/3_place.odb

SIGNOFF_BUILD += place-enc_port place-belchen_enc
