# LATE KIT ECO
# The late kit is derived from the installed kit under build/late_kit. The
# ECO runs on each level's routed final database and writes 7_eco beside it.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LATE_KIT := build/late_kit/dont_use.txt build/late_kit/setRC.tcl build/late_kit/rcx_patterns.rules
KIT_INPUTS = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules

.PHONY: late-kit eco-enc_port views-eco-enc_port eco-belchen_enc signoff-eco-enc_port signoff-eco-belchen_enc

build/late_kit.stamp: FORCE
	@$(STAMP) $@ scripts/derive_late_kit.py flow/lib/dont_use.txt $(KIT_INPUTS)

$(LATE_KIT) &: build/late_kit.stamp
	python3 scripts/derive_late_kit.py --kit $(KIT_DIR) --out build/late_kit

late-kit: $(LATE_KIT)

# PARTITION
build/enc_port/7_eco.stamp: build/enc_port/6_final.odb $(LATE_KIT) FORCE
	@$(STAMP) $@ $< $(LATE_KIT) flow/enc_port/eco.tcl flow/lib/repair.tcl flow/lib/hold_eco.tcl flow/lib/eco_round.tcl $(BACK_END_LIB) $(PNR_TOOLS) --text "$$(klayout -v)"

# The frozen wiring is extracted with the late rules in a session of its own,
# since extraction drops the router's patches from the database it reads.
build/enc_port/7_eco.odb build/enc_port/7_eco.def build/enc_port/7_eco.v build/enc_port/7_eco.spef build/enc_port/7_eco.gds &: build/enc_port/7_eco.stamp
	$(call back_end_stage,ECO_STEP=extract,flow/enc_port/eco.tcl,build/enc_port/logs/7_eco_extract.log)
	$(call back_end_stage,ECO_STEP=eco,flow/enc_port/eco.tcl,build/enc_port/logs/7_eco.log)

# Timing views of the ECO database, one session a corner, for the top's ECO.
build/enc_port/views_eco.stamp: build/enc_port/7_eco.odb FORCE
	@$(STAMP) $@ $< $(LATE_KIT) flow/enc_port/eco.tcl $(BACK_END_LIB) $(PNR_TOOLS)

ECO_PARTITION_VIEWS := build/enc_port/views_eco/enc_port.lef $(foreach corner,SS TT FF,build/enc_port/views_eco/enc_port_$(corner).lib)

$(ECO_PARTITION_VIEWS) &: build/enc_port/views_eco.stamp
	for corner in SS TT FF; do \
	    $(call back_end_stage,ECO_STEP=views CORNER=$$corner,flow/enc_port/eco.tcl,build/enc_port/logs/views_eco_$$corner.log); \
	done

eco-enc_port: build/enc_port/7_eco.gds
views-eco-enc_port: $(ECO_PARTITION_VIEWS)

# TOP
build/belchen_enc/7_eco.stamp: build/belchen_enc/6_final.odb $(ECO_PARTITION_VIEWS) $(LATE_KIT) FORCE
	@$(STAMP) $@ $< $(ECO_PARTITION_VIEWS) $(LATE_KIT) flow/belchen_enc/eco.tcl flow/belchen_enc/repair_round.tcl flow/lib/hold_eco.tcl $(TOP_LIB) $(PNR_TOOLS)

build/belchen_enc/7_eco.odb build/belchen_enc/7_eco.def build/belchen_enc/7_eco.v build/belchen_enc/7_eco.spef &: build/belchen_enc/7_eco.stamp
	$(call top_stage,ECO_STEP=extract,flow/belchen_enc/eco.tcl,build/belchen_enc/7_eco_extract.log)
	$(call top_stage,ECO_STEP=eco,flow/belchen_enc/eco.tcl,build/belchen_enc/7_eco.log)

# The stream merges the partition's ECO GDS, so it waits for that.
build/belchen_enc/7_eco.gds: build/belchen_enc/7_eco.odb build/enc_port/7_eco.gds
	$(call top_stage,ECO_STEP=gds,flow/belchen_enc/eco.tcl,build/belchen_enc/7_eco_gds.log)

eco-belchen_enc: build/belchen_enc/7_eco.gds

# SIGN-OFF
signoff-eco-enc_port:
	signoff run signoff/enc_port.eco.toml $(SIGNOFF_ARGS) --out build/signoff/enc_port.eco

signoff-eco-belchen_enc:
	signoff run signoff/belchen_enc.eco.toml $(SIGNOFF_ARGS) --out build/signoff/belchen_enc.eco

SIGNOFF_BUILD += late-kit eco-enc_port views-eco-enc_port eco-belchen_enc
SIGNOFF_CHECKS += signoff-eco-enc_port signoff-eco-belchen_enc
