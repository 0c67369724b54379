include tools/tools.mk

# KIT
PDK_ROOT ?= /opt/pdk
KIT_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LIB_SLOW := $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_HD)/lef/sky130_fd_sc_hd.lef
SRAM_NAMES := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SIGNOFF_DIR := /opt/signoff

# DESIGN
TOP := tsg_top
LANES ?= $(or $(shell sed -n 's/.*parameter LANES *= *\([0-9]*\).*/\1/p' rtl/tsg_top.v),8)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
KIT_COPY := $(BUILD)/kit
SRAM_LIBS_SLOW := $(foreach name,$(SRAM_NAMES),$(KIT_COPY)/$(name).lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(KIT_COPY)/$(name).lef)

# FLOW TARGETS
.PHONY: synth floorplan place picture check-floorplan check-floorplan-bad check-place check-place-bad equiv FORCE

synth: $(SYNTH_DIR)/netlist.v
floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/placed.def $(FLOW_DIR)/reports/timing.txt $(FLOW_DIR)/placed.png
picture: $(FLOW_DIR)/placed.png

check-floorplan: $(FLOW_DIR)/placed.def
	$(CHECK_FLOORPLAN) --def $<

# The same check on a placed layout with one memory turned the wrong way and a host pin on met4,
# which must fail.
check-floorplan-bad: $(FLOW_DIR)/placed.def tests/cases/floorplan_bad.sed
	sed -f tests/cases/floorplan_bad.sed $< > $(FLOW_DIR)/placed_bad.def
	if $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/placed_bad.def > $(FLOW_DIR)/check_bad.log; then \
		echo "the floorplan check passed a bad layout"; exit 1; fi
	grep FAIL $(FLOW_DIR)/check_bad.log

# The placed netlist, scan stitched, against the RTL with scan held off and the scan outputs left out.
equiv: $(FLOW_DIR)/placed.def
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(FLOW_DIR)/placed.v $(SYNTH_DIR)/stages $(LANES) $(RTL_FILES)

# KIT COPIES
# The memories' typical Liberty carries a 0.04 ns slew limit on inputs that no cell meets, and their
# LEF has no antenna data. Run-time copies drop the limit and give each input pin a gate area.
$(KIT_COPY)/%.lib: $(KIT_SRAM)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_COPY)/%.lef: $(KIT_SRAM)/lef/%.lef flow/lef_antenna.py
	mkdir -p $(@D)
	python3 flow/lef_antenna.py $< $@

# SYNTHESIS
# The lane count is kept in a file that changes only with LANES, so a new count rebuilds the netlist.
$(SYNTH_DIR)/lanes.txt: FORCE
	mkdir -p $(@D)
	echo "LANES=$(LANES)" | cmp -s - $@ || echo "LANES=$(LANES)" > $@

$(SYNTH_DIR)/netlist.v: $(RTL_FILES) $(SYNTH_DIR)/lanes.txt $(SDC_FUNC) constraints/common.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIBS_SLOW) $(SRAM_LEFS)
	$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/cell_counts.py $(SYNTH_DIR)/cells_by_module.txt $(SYNTH_DIR)/counts.tsv

# LAYOUT
FLOW_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	LIBS="$(LIB_SLOW) $(SRAM_LIBS_SLOW)" SDC=$(SDC_FUNC) FLOW_DIR=$(FLOW_DIR) \
	TRACKS=$(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info

$(FLOW_DIR)/floorplan.def: $(SYNTH_DIR)/netlist.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/settings.tcl flow/libs.tcl
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) NETLIST=$(SYNTH_DIR)/netlist.v $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	grep -E "^(OUTLINE|MACRO)" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.def flow/scan_replace.tcl
	$(FLOW_ENV) $(LAYOUT_RUN) flow/scan_replace.tcl > $(FLOW_DIR)/scan_replace.log 2>&1 || (tail -20 $(FLOW_DIR)/scan_replace.log; exit 1)
	grep "^SCAN" $(FLOW_DIR)/scan_replace.log

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/scan.odb flow/place.tcl flow/regions.tcl flow/scan_stitch.tcl flow/settings.tcl
	$(FLOW_ENV) $(LAYOUT_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)
	grep -E "^(REGION|SCAN)" $(FLOW_DIR)/place.log

$(FLOW_DIR)/reports/timing.txt: $(FLOW_DIR)/placed.def flow/report_place.tcl
	$(FLOW_ENV) $(LAYOUT_RUN) flow/report_place.tcl > $(FLOW_DIR)/report.log 2>&1 || (tail -20 $(FLOW_DIR)/report.log; exit 1)
	cat $(FLOW_DIR)/reports/timing.txt $(FLOW_DIR)/reports/channels.txt

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	$(FLOW_ENV) DEF=$< IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# CHECKS
# The placed design must have no unconstrained endpoint, no constraint that matches nothing, no
# misplaced macro and no open supply pin.
CHECK_PLACE = $(FLOW_ENV) $(LAYOUT_RUN) flow/check_place.tcl
UNMATCHED = STA-0366|STA-0471|not found

check-place: $(FLOW_DIR)/placed.def flow/check_place.tcl
	$(CHECK_PLACE) > $(FLOW_DIR)/check_place.log 2>&1 || (cat $(FLOW_DIR)/check_place.log; exit 1)
	! grep -E "$(UNMATCHED)" $(FLOW_DIR)/check_place.log
	grep "^CHECK" $(FLOW_DIR)/check_place.log

# The same check with the servo budget dropped and a constraint on a port that does not exist.
check-place-bad: $(FLOW_DIR)/placed.def flow/check_place.tcl tests/cases/func_bad.sed
	sed -f tests/cases/func_bad.sed $(SDC_FUNC) > constraints/.func_bad.sdc
	if $(FLOW_ENV) SDC=constraints/.func_bad.sdc $(LAYOUT_RUN) flow/check_place.tcl > $(FLOW_DIR)/check_place_bad.log 2>&1 \
		&& ! grep -qE "$(UNMATCHED)" $(FLOW_DIR)/check_place_bad.log; then \
		rm -f constraints/.func_bad.sdc; echo "the placement check passed a bad constraint file"; exit 1; fi
	rm -f constraints/.func_bad.sdc
	grep -E "CHECK|$(UNMATCHED)" $(FLOW_DIR)/check_place_bad.log

CHECK_FLOORPLAN = python3 flow/check_floorplan.py --settings flow/settings.tcl --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/tsg.toml
CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: bench early ci

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/bench

early: $(FLOW_DIR)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# The bench and its mutants, the flow through placement with its own checks, equivalence of the
# placed netlist with the RTL, and the early sign-off of the placed layout.
ci: bench place check-place check-place-bad check-floorplan check-floorplan-bad equiv early

# ROUTING
# Clock tree, repair at both corners, global and detailed routing, fill and the GDS. The memories'
# typical views serve the fast corner too, under the derates of the SDC.
LIB_FAST := $(KIT_HD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS := $(KIT_HD)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach name,$(SRAM_NAMES),$(KIT_SRAM)/gds/$(name).gds)
ROUTE_ENV = $(FLOW_ENV) LIBS_FAST="$(LIB_FAST) $(SRAM_LIBS_SLOW)" RCX_RULES=$(RCX_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
ROUTE_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/stage_report.tcl flow/clock_report.tcl flow/read_buffers.tcl $(LAYOUT_HOOKS)
.PHONY: cts groute route finish gds power-sources signoff-timing signoff-full

cts: $(FLOW_DIR)/cts.def
groute: $(FLOW_DIR)/groute.def
route: $(FLOW_DIR)/routed.def
finish: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png $(FLOW_DIR)/final_antenna.txt
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/placed.def flow/cts.tcl $(ROUTE_SCRIPTS)
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	cat $(FLOW_DIR)/reports/clocks_cts.txt $(FLOW_DIR)/reports/stage_cts.txt

$(FLOW_DIR)/groute.def: $(FLOW_DIR)/cts.def flow/groute.tcl $(ROUTE_SCRIPTS)
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/groute.tcl > $(FLOW_DIR)/groute.log 2>&1 || (tail -20 $(FLOW_DIR)/groute.log; exit 1)
	$(GROUTE_SUMMARY) $(FLOW_DIR)/groute.log | tail -2
	cat $(FLOW_DIR)/reports/stage_groute.txt

$(FLOW_DIR)/routed.def: $(FLOW_DIR)/groute.def flow/route.tcl flow/settings.tcl flow/corners.tcl $(LAYOUT_HOOKS)
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)
	grep "Number of violations" $(FLOW_DIR)/route.log | tail -1

# The kit's cell LEF gives the antenna diode a gate area as well as its diffusion, so a diode seems to
# dilute the ratio of every gate on its net. The check reads a copy in which it is diffusion alone, as
# sign-off reads it, and pins that it still finds get a buffer in a short repair round on the routed
# design.
ANTENNA_CELL_LEF := $(KIT_COPY)/sky130_fd_sc_hd.lef

$(ANTENNA_CELL_LEF): $(CELL_LEF)
	mkdir -p $(@D)
	sed -e '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@

$(FLOW_DIR)/routed_antenna.txt: $(FLOW_DIR)/routed.def flow/antenna_check.tcl $(ANTENNA_CELL_LEF)
	$(FLOW_ENV) CELL_LEF=$(ANTENNA_CELL_LEF) DEF=$< REPORT=$(FLOW_DIR)/reports/routed_antenna.rpt PINS=$@ $(OPENROAD_RUN) flow/antenna_check.tcl > $(FLOW_DIR)/routed_antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/routed_antenna.log; exit 1)
	wc -l $@

$(FLOW_DIR)/repaired.def: $(FLOW_DIR)/routed_antenna.txt flow/antenna_repair.tcl $(ROUTE_SCRIPTS)
	$(ROUTE_ENV) PINS=$< $(LAYOUT_RUN) flow/antenna_repair.tcl > $(FLOW_DIR)/antenna_repair.log 2>&1 || (tail -20 $(FLOW_DIR)/antenna_repair.log; exit 1)
	grep "Number of violations" $(FLOW_DIR)/antenna_repair.log | tail -1 || true

$(FLOW_DIR)/final_antenna.txt: $(FLOW_DIR)/final.def flow/antenna_check.tcl $(ANTENNA_CELL_LEF)
	$(FLOW_ENV) CELL_LEF=$(ANTENNA_CELL_LEF) DEF=$< REPORT=$(FLOW_DIR)/reports/final_antenna_open.rpt PINS=$@ $(OPENROAD_RUN) flow/antenna_check.tcl > $(FLOW_DIR)/final_antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/final_antenna.log; exit 1)
	wc -l $@

$(FLOW_DIR)/final.def: $(FLOW_DIR)/repaired.def flow/finish.tcl $(ROUTE_SCRIPTS)
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	cat $(FLOW_DIR)/reports/clocks_final.txt $(FLOW_DIR)/reports/stage_final.txt

# The routed picture shows the signal layers, unlike the placed one.
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture_route.tcl
	$(FLOW_ENV) DEF=$< IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture_route.tcl > $(FLOW_DIR)/picture_route.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_route.log; exit 1)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py
	$(GDS_RUN) --def $< --map $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
		--gds $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--gds $(gds))

# Sign-off's feed points at the met5 strap ends, for the [power] table.
power-sources: $(FLOW_DIR)/final.def
	python3 flow/power_sources.py --def $<

# Timing, limits and clocks of the routed layout between runs, then the whole sign-off.
signoff-timing: $(FLOW_DIR)/final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/route_timing

signoff-full: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/route_full
