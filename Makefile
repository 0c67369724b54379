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

# REVISIONS
# The base is built from the committed sources into build. The final drop (REV=drop) is built into
# build/drop from a copy of the sources with the patches of eco/drop applied, inside the base's frozen
# floorplan. The 80 MHz speed grade (REV=fast) is built the same way into build/fast, from revision 2's
# sources with the patches of eco/fast on top, its own clock constraints and its own flow settings.
REV ?= base
BUILD := build
ifeq ($(REV),drop)
DESIGN_JSON := eco/drop/design.json
REV_BUILD := $(BUILD)/drop
else ifeq ($(REV),metal)
DESIGN_JSON := eco/metal/design.json
REV_BUILD := $(BUILD)/metal
else ifeq ($(REV),fast)
DESIGN_JSON := eco/fast/design.json
REV_BUILD := $(BUILD)/fast
else ifeq ($(REV),base)
DESIGN_JSON := design.json
REV_BUILD := $(BUILD)
else
$(error REV is base, drop, metal or fast)
endif

# DESIGN
TOP := tsg_top
LANES ?= $(or $(shell sed -n 's/.*parameter LANES *= *\([0-9]*\).*/\1/p' rtl/tsg_top.v),8)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := $(if $(filter fast,$(REV)),constraints/func_fast.sdc,constraints/func.sdc)
SDC_SHIFT := constraints/shift.sdc
SYNTH_DIR := $(REV_BUILD)/synth
FLOW_DIR := $(REV_BUILD)/flow
CHECKS_DIR := $(REV_BUILD)/checks
BASE_FLOW_DIR := $(BUILD)/flow
DROP_FLOW_DIR := $(BUILD)/drop/flow
# Revision 2 keeps the drop's floorplan, scan chains and spare clusters.
LAYOUT_DIR := $(if $(filter metal,$(REV)),$(DROP_FLOW_DIR),$(FLOW_DIR))
LAYOUT_SYNTH_DIR := $(if $(filter metal,$(REV)),$(BUILD)/drop/synth,$(SYNTH_DIR))
# The speed grade's settings are read after the common ones and override some of them.
FLOW_SETTINGS := $(if $(filter fast,$(REV)),flow/settings_fast.tcl)
SETTINGS := flow/settings.tcl $(FLOW_SETTINGS)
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

# The same check on a placed layout with one memory turned the wrong way, a host pin on met4 and
# the lanes' clock gate cut off from scan_en, which must fail on each.
check-floorplan-bad: $(FLOW_DIR)/placed.def tests/cases/floorplan_bad.sed
	sed -f tests/cases/floorplan_bad.sed $< > $(FLOW_DIR)/placed_bad.def
	if $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/placed_bad.def > $(FLOW_DIR)/check_bad.log; then \
		echo "the floorplan check passed a bad layout"; exit 1; fi
	grep FAIL $(FLOW_DIR)/check_bad.log
	grep -q "^FAIL macro u_ext_lo.u_sram: orientation" $(FLOW_DIR)/check_bad.log
	grep -q "^FAIL pin cmd_data\[5\]: on met4" $(FLOW_DIR)/check_bad.log
	grep -q "^FAIL scan: clock gate u_order.u_lane_gate.u_gate test enable not from scan_en" $(FLOW_DIR)/check_bad.log

# The placed netlist, scan stitched, against the RTL with scan held off and the scan outputs left out.
equiv: $(FLOW_DIR)/placed.def
	$(EQUIV_RUN) $(FLOW_DIR)/equiv $(FLOW_DIR)/placed.v $(SYNTH_HINTS) $(LANES) $(RTL_FILES)

# The speed grade's synthesized and finished netlists, whose gates synthesis inferred, against the
# RTL in the same way.
.PHONY: equiv-synth equiv-final
equiv-synth: $(SYNTH_DIR)/netlist.v
	$(EQUIV_RUN) $(FLOW_DIR)/equiv_synth $< $(SYNTH_HINTS) $(LANES) $(RTL_FILES)

equiv-final: $(FLOW_DIR)/final.def
	$(EQUIV_RUN) $(FLOW_DIR)/equiv_final $(FLOW_DIR)/final.v $(SYNTH_HINTS) $(LANES) $(RTL_FILES)

# CONTENT DIGESTS
# Each stage depends on a digest of its inputs, which is rewritten only when their content changes,
# so a file that is only touched redoes nothing.
define digest
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

# KIT COPIES
# The memories' typical Liberty carries a 0.04 ns slew limit on inputs that no cell meets, and their
# LEF has no antenna data. Run-time copies drop the limit and give each input pin a gate area.
$(KIT_COPY)/%.lib: $(KIT_SRAM)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_COPY)/%.lef: $(KIT_SRAM)/lef/%.lef flow/lef_antenna.py
	mkdir -p $(@D)
	python3 flow/lef_antenna.py $< $@

# DROP SOURCES
# The base's RTL, bench and model are copied and patched whenever any of them or a patch changes.
DROP_DIR := $(BUILD)/drop
DROP_PATCHES := $(sort $(wildcard eco/drop/*.patch))
DROP_SOURCES := $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.svh tb/models/*.v)) $(DROP_PATCHES)
.PHONY: drop-sources

drop-sources: $(DROP_DIR)/sources.done

$(eval $(call digest,$(DROP_DIR)/sources.inputs,$(DROP_SOURCES)))
$(DROP_DIR)/sources.done: $(DROP_DIR)/sources.inputs
	rm -rf $(DROP_DIR)/rtl $(DROP_DIR)/model $(DROP_DIR)/tb
	cp -r rtl model tb $(DROP_DIR)/
	for patch in $(DROP_PATCHES); do patch -d $(DROP_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ifeq ($(REV),drop)
$(RTL_FILES): $(DROP_DIR)/sources.done ;
endif

# REVISION 2 SOURCES
# Revision 2 is a metal-only change of the drop. Its sources are the drop's with the patches of
# eco/metal applied on top, in a copy under build/metal.
METAL_DIR := $(BUILD)/metal
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
.PHONY: metal-sources

metal-sources: $(METAL_DIR)/sources.done

$(eval $(call digest,$(METAL_DIR)/sources.inputs,$(DROP_SOURCES) $(METAL_PATCHES)))
$(METAL_DIR)/sources.done: $(METAL_DIR)/sources.inputs
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/model $(METAL_DIR)/tb
	cp -r rtl model tb $(METAL_DIR)/
	for patch in $(DROP_PATCHES) $(METAL_PATCHES); do patch -d $(METAL_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ifeq ($(REV),metal)
$(RTL_FILES): $(METAL_DIR)/sources.done ;
endif

# SPEED GRADE SOURCES
# The speed grade has revision 2's function. Its sources are revision 2's with the patches of eco/fast
# applied on top, in a copy under build/fast.
FAST_DIR := $(BUILD)/fast
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
.PHONY: fast-sources

fast-sources: $(FAST_DIR)/sources.done

$(eval $(call digest,$(FAST_DIR)/sources.inputs,$(DROP_SOURCES) $(METAL_PATCHES) $(FAST_PATCHES)))
$(FAST_DIR)/sources.done: $(FAST_DIR)/sources.inputs
	rm -rf $(FAST_DIR)/rtl $(FAST_DIR)/model $(FAST_DIR)/tb
	cp -r rtl model tb $(FAST_DIR)/
	for patch in $(DROP_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES); do patch -d $(FAST_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ifeq ($(REV),fast)
$(RTL_FILES): $(FAST_DIR)/sources.done ;
endif

# SYNTHESIS
# The speed grade's registers with an enable that no instantiated gate covers get clock gates of
# the same kind as the instantiated ones (Speed grade, Power).
CLOCK_GATE := $(if $(filter fast,$(REV)),sky130_fd_sc_hd__sdlclkp_1)
unexport CLOCK_GATE
SYNTH_HINTS := $(SYNTH_DIR)/$(if $(CLOCK_GATE),hints,stages)

# The lane count and the gate cell are kept in a file that changes only with them, so a new count
# or gate rebuilds the netlist.
SYNTH_OPTIONS := LANES=$(LANES)$(if $(CLOCK_GATE), CLOCK_GATE=$(CLOCK_GATE))
$(SYNTH_DIR)/lanes.txt: FORCE
	mkdir -p $(@D)
	echo "$(SYNTH_OPTIONS)" | cmp -s - $@ || echo "$(SYNTH_OPTIONS)" > $@

$(eval $(call digest,$(SYNTH_DIR)/netlist.inputs,$(RTL_FILES) $(SYNTH_DIR)/lanes.txt $(SDC_FUNC) constraints/common.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIBS_SLOW) $(SRAM_LEFS)))
$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/netlist.inputs
	$(SYNTH_RUN) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/cell_counts.py $(SYNTH_DIR)/cells_by_module.txt $(SYNTH_DIR)/counts.tsv

# LAYOUT
FLOW_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	LIBS="$(LIB_SLOW) $(SRAM_LIBS_SLOW)" SDC=$(SDC_FUNC) FLOW_DIR=$(FLOW_DIR) \
	TRACKS=$(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS))

ifeq ($(REV),base)
$(eval $(call digest,$(FLOW_DIR)/floorplan.inputs,$(SYNTH_DIR)/netlist.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/settings.tcl flow/libs.tcl))
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.inputs
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) NETLIST=$(SYNTH_DIR)/netlist.v $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	grep -E "^(OUTLINE|MACRO)" $(FLOW_DIR)/floorplan.log
else
# The drop takes die, rows, pins and memories from the base's floorplan, which is brought up to date first.
$(BASE_FLOW_DIR)/floorplan.def: FORCE
	$(MAKE) --no-print-directory REV=base $@

$(eval $(call digest,$(FLOW_DIR)/floorplan.inputs,$(SYNTH_DIR)/netlist.v $(BASE_FLOW_DIR)/floorplan.def flow/floorplan_frozen.tcl flow/pdn.tcl $(SETTINGS) flow/libs.tcl))
# The base's DEF also lists its own cells and nets, whose names the drop's netlist does not share, so
# the drop reads a copy that keeps only the memories among the components and no signal nets.
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.inputs
	mkdir -p $(FLOW_DIR)
	sed -e '/^NETS /,/^END NETS/d' -e 's/^COMPONENTS [0-9]* ;/COMPONENTS 7 ;/' \
		-e '/^COMPONENTS /,/^END COMPONENTS/{/^    - /{/ sky130_sram_/!d}}' $(BASE_FLOW_DIR)/floorplan.def > $(FLOW_DIR)/frozen.def
	$(FLOW_ENV) NETLIST=$(SYNTH_DIR)/netlist.v FROZEN_DEF=$(FLOW_DIR)/frozen.def $(LAYOUT_RUN) flow/floorplan_frozen.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)
	grep -E "^(OUTLINE|MACRO|PINS|POWER)" $(FLOW_DIR)/floorplan.log
endif

$(eval $(call digest,$(FLOW_DIR)/scan.inputs,$(FLOW_DIR)/floorplan.def flow/scan_replace.tcl))
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(FLOW_ENV) $(LAYOUT_RUN) flow/scan_replace.tcl > $(FLOW_DIR)/scan_replace.log 2>&1 || (tail -20 $(FLOW_DIR)/scan_replace.log; exit 1)
	grep "^SCAN" $(FLOW_DIR)/scan_replace.log

$(eval $(call digest,$(FLOW_DIR)/placed.inputs,$(FLOW_DIR)/scan.odb flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl $(SETTINGS)))
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.inputs
	$(FLOW_ENV) $(LAYOUT_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)
	grep -E "^(REGION|SPARES|SCAN)" $(FLOW_DIR)/place.log

$(eval $(call digest,$(FLOW_DIR)/report.inputs,$(FLOW_DIR)/placed.def flow/report_place.tcl))
$(FLOW_DIR)/reports/timing.txt: $(FLOW_DIR)/report.inputs
	$(FLOW_ENV) $(LAYOUT_RUN) flow/report_place.tcl > $(FLOW_DIR)/report.log 2>&1 || (tail -20 $(FLOW_DIR)/report.log; exit 1)
	cat $(FLOW_DIR)/reports/timing.txt $(FLOW_DIR)/reports/channels.txt

$(eval $(call digest,$(FLOW_DIR)/picture.inputs,$(FLOW_DIR)/placed.def flow/picture.tcl))
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/picture.inputs
	$(FLOW_ENV) DEF=$(FLOW_DIR)/placed.def IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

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

# UTILIZATION
# The synthesized netlist and the macros against the core (44%), the layout's cells, taps and macros
# against the same core (48% at most), and the cell count against the planned 36,000.
UTILIZATION = python3 checks/utilization.py --netlist $(SYNTH_DIR)/netlist.v --counts $(SYNTH_DIR)/counts.tsv \
	--lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) $(if $(filter drop metal fast,$(REV)),--frozen-outline)
UTILIZATION_LAYOUT ?= $(FLOW_DIR)/placed.def
.PHONY: utilization utilization-bad

utilization: $(LAYOUT_DIR)/floorplan.def $(UTILIZATION_LAYOUT)
	mkdir -p $(CHECKS_DIR)
	$(UTILIZATION) --floorplan $(LAYOUT_DIR)/floorplan.def --layout $(UTILIZATION_LAYOUT) > $(CHECKS_DIR)/utilization.log || (cat $(CHECKS_DIR)/utilization.log; exit 1)
	cat $(CHECKS_DIR)/utilization.log

# The same check with the top rows of the core taken away, which must fail.
utilization-bad: $(LAYOUT_DIR)/floorplan.def $(UTILIZATION_LAYOUT) tests/cases/utilization_bad.sed
	mkdir -p $(CHECKS_DIR)
	sed -E -f tests/cases/utilization_bad.sed $(LAYOUT_DIR)/floorplan.def > $(CHECKS_DIR)/floorplan_bad.def
	if $(UTILIZATION) --floorplan $(CHECKS_DIR)/floorplan_bad.def --layout $(UTILIZATION_LAYOUT) > $(CHECKS_DIR)/utilization_bad.log; then \
		echo "the utilization check passed a bad floorplan"; exit 1; fi
	grep FAIL $(CHECKS_DIR)/utilization_bad.log

# SCAN SHIFT
# Every chain of the routed netlist shifts a known pattern from scan_in to scan_out, and every flop is
# found at its listed place.
SIM_MODELS := $(KIT_HD)/verilog/primitives.v $(KIT_HD)/verilog/sky130_fd_sc_hd.v $(foreach name,$(SRAM_NAMES),tb/models/$(name).v)
SCAN_SHIFT = SIM_RUN="$(SIM_RUN)" python3 checks/scan_shift.py $(foreach model,$(SIM_MODELS),--source $(model)) \
	--chains $(LAYOUT_DIR)/reports/scan_chains.txt
.PHONY: scan-shift scan-shift-bad

scan-shift: $(FLOW_DIR)/final.def
	$(SCAN_SHIFT) --netlist $(FLOW_DIR)/final.v --build $(CHECKS_DIR)/scan_shift --log $(CHECKS_DIR)/scan_shift.log

# The same check on two bad copies of the netlist, one with two neighbours in chain 1 exchanged and one
# with a scan input in chain 1 tied low. Each must fail on chain 1.
SCAN_BAD = python3 checks/scan_bad.py --netlist $(FLOW_DIR)/final.v --chains $(LAYOUT_DIR)/reports/scan_chains.txt --chain 1

scan-shift-bad: $(FLOW_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	for bad in swap tie; do \
		$(SCAN_BAD) --mode $$bad --out $(CHECKS_DIR)/scan_$$bad.v || exit 1; \
		if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/scan_$$bad.v --build $(CHECKS_DIR)/scan_$$bad \
			--log $(CHECKS_DIR)/scan_shift_$$bad.log > /dev/null; then \
			echo "the scan shift check passed the $$bad netlist"; exit 1; fi; \
		grep -E "^CHAIN 1 .* FAIL$$" $(CHECKS_DIR)/scan_shift_$$bad.log || exit 1; \
	done

# FOUR-STATE RESET CHECK
# From an unknown state, both resets at their minimum length must leave no output of the RTL or of
# the routed netlist unknown. The same bench with the reset left out must fail on unknown outputs.
RESET_X_FILES := $(foreach name,$(SRAM_NAMES),tb/models/$(name).v) checks/reset_x_tb.sv
RESET_X = $(SIM_RUN) $(SIM_TOP) reset_x_tb $(SIM_GATES) $(if $(filter metal fast,$(REV)),+revision=2)
RESET_X_UNKNOWN = grep -E "^UNKNOWN (cmd_ready|seg_valid|reg_ack) "
.PHONY: reset-x reset-x-bad

reset-x: $(RTL_FILES) $(FLOW_DIR)/final.def $(RESET_X_FILES)
	mkdir -p $(CHECKS_DIR)
	$(RESET_X) $(RTL_FILES) $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x_rtl.log 2>&1 || (tail -30 $(CHECKS_DIR)/reset_x_rtl.log; exit 1)
	grep "^RESET-X PASS" $(CHECKS_DIR)/reset_x_rtl.log
	$(RESET_X) $(FLOW_DIR)/final.v $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x_netlist.log 2>&1 || (tail -30 $(CHECKS_DIR)/reset_x_netlist.log; exit 1)
	grep "^RESET-X PASS" $(CHECKS_DIR)/reset_x_netlist.log

reset-x-bad: $(RTL_FILES) $(FLOW_DIR)/final.def $(RESET_X_FILES)
	mkdir -p $(CHECKS_DIR)
	if $(RESET_X) $(RTL_FILES) $(RESET_X_FILES) +skip_reset > $(CHECKS_DIR)/reset_x_rtl_bad.log 2>&1; then \
		echo "the reset check passed the RTL without a reset"; exit 1; fi
	$(RESET_X_UNKNOWN) $(CHECKS_DIR)/reset_x_rtl_bad.log
	if $(RESET_X) $(FLOW_DIR)/final.v $(RESET_X_FILES) +skip_reset > $(CHECKS_DIR)/reset_x_netlist_bad.log 2>&1; then \
		echo "the reset check passed the netlist without a reset"; exit 1; fi
	$(RESET_X_UNKNOWN) $(CHECKS_DIR)/reset_x_netlist_bad.log

# CLOCK REPORT
# Insertion delay and skew of each clock over all its sinks, memories included, from the finished layout.
.PHONY: clock-report

clock-report: $(FLOW_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	grep -E "^(core_clk|reg_clk) +(slow|fast) " $(FLOW_DIR)/reports/clocks_final.txt | wc -l | grep -qx 4
	cp $(FLOW_DIR)/reports/clocks_final.txt $(CHECKS_DIR)/clocks.txt
	cut -c1-60 $(CHECKS_DIR)/clocks.txt

# SPARE CELLS
# Every spare cluster of the finished layout must be complete, tied off, held at its planned place
# and in its scan chain, and every cell of the synthesized netlist must lie within reach of one. The
# speed grade's spare flop on reg_clk must also lie within reach of the register port's flops.
SPARE_PORT_FLOP := $(if $(filter fast,$(REV)),$(shell sed -n 's/^set spare_port_flop \([^ ]*\).*/\1/p' flow/settings_fast.tcl))
SPARE_CHECK = python3 checks/spares.py --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --settings flow/settings.tcl \
	--plan $(LAYOUT_DIR)/reports/spare_plan.txt --chains $(LAYOUT_DIR)/reports/scan_chains.txt --netlist $(LAYOUT_SYNTH_DIR)/netlist.v \
	$(if $(filter metal,$(REV)),--used $(FLOW_DIR)/plan.txt) $(if $(SPARE_PORT_FLOP),--port-flop $(SPARE_PORT_FLOP))
SPARE_BAD := $(CHECKS_DIR)/spares_bad
SPARE_CASES := removed wired moved $(if $(filter metal,$(REV)),used_elsewhere) $(if $(filter fast,$(REV)),port_removed)
.PHONY: spare-check spare-check-bad

spare-check: $(FLOW_DIR)/final.def $(SRAM_LEFS)
	mkdir -p $(CHECKS_DIR)
	$(SPARE_CHECK) --def $(FLOW_DIR)/final.def > $(CHECKS_DIR)/spares.log || (cat $(CHECKS_DIR)/spares.log; exit 1)
	cat $(CHECKS_DIR)/spares.log

# Copies of the finished layout with cluster spare_3 taken out, with an output of it wired to the
# port net srv_valid and with its cells moved away must each fail on that fault. In revision 2 a
# copy with a used spare input moved to the cluster's next gate must fail on that input as well, and
# in the speed grade a copy without the port flop must fail on it alone.
spare-check-bad: $(FLOW_DIR)/final.def $(SRAM_LEFS) $(foreach case,$(SPARE_CASES),tests/cases/spares_$(case).sed)
	mkdir -p $(SPARE_BAD)
	for case in $(SPARE_CASES); do \
		sed -f tests/cases/spares_$$case.sed $(FLOW_DIR)/final.def > $(SPARE_BAD)/$$case.def || exit 1; \
		if $(SPARE_CHECK) --def $(SPARE_BAD)/$$case.def > $(SPARE_BAD)/$$case.log; then \
			echo "the spare check passed $(SPARE_BAD)/$$case.def"; exit 1; fi; \
	done
	grep -x "FAIL cluster: spare_3: spare_3_[a-z0-9]* missing" $(SPARE_BAD)/removed.log | wc -l | grep -qx 12
	grep -x "FAIL output: spare_3: spare output spare_3_nand0 Y drives net srv_valid: port srv_valid, .*" $(SPARE_BAD)/wired.log
	grep -x "FAIL place: spare_3: spare_3_[a-z0-9]* at .* from its planned (.*), over 20" $(SPARE_BAD)/moved.log | wc -l | grep -qx 12
	grep "^spare check: failed" $(SPARE_BAD)/removed.log $(SPARE_BAD)/wired.log $(SPARE_BAD)/moved.log
	if [ $(REV) = metal ]; then \
		grep -x "FAIL used: spare_9: spare_9_nand0 B is on no net, planned metal_offer_aged" $(SPARE_BAD)/used_elsewhere.log && \
		grep -x "FAIL used: net metal_offer_aged reaches spare_9_nand1 B, which the plan does not put on it" $(SPARE_BAD)/used_elsewhere.log; fi
	if [ $(REV) = fast ]; then \
		grep -xE "FAIL port: spare_[0-9]+: spare_[0-9]+_portflop missing" $(SPARE_BAD)/port_removed.log && \
		grep -x "spare check: failed, 1 problems (1 port)" $(SPARE_BAD)/port_removed.log; fi

# MUTANT SURVIVORS
# Survivors of the sign-off mutant check, decided by enumeration or by proofs on the unit and a copy
# with the mutant, on the RTL of the revision: 0, 7, 26 and 27 in every revision, and control mutant
# 94 in the drop (REV=drop), revision 2 (REV=metal) and the speed grade (REV=fast). The same checks
# on mutants that the revision's bench catches must all fail. The directed tests below run first.
SURVIVOR_CHECKS_base := 4
SURVIVOR_CHECKS_drop := 5
SURVIVOR_CHECKS_metal := 5
SURVIVOR_CHECKS_fast := 5
SURVIVORS = taskset -c $(PIN_CPUS) python3 checks/survivors/survivors.py --rev $(REV) --build $(CHECKS_DIR)/survivors
.PHONY: survivors survivors-bad

survivors: $(RTL_FILES) survivor-tests
	mkdir -p $(CHECKS_DIR)
	$(SURVIVORS) > $(CHECKS_DIR)/survivors.log 2>&1 || (cat $(CHECKS_DIR)/survivors.log; exit 1)
	grep -E "^$(SURVIVOR_CHECKS_$(REV)) passed, 0 failed$$" $(CHECKS_DIR)/survivors.log

survivors-bad: $(RTL_FILES) survivor-tests-bad
	mkdir -p $(CHECKS_DIR)
	if $(SURVIVORS) --bad > $(CHECKS_DIR)/survivors_bad.log 2>&1; then \
		echo "the survivor checks passed mutants that the bench catches"; exit 1; fi
	grep -E "^0 passed, $(SURVIVOR_CHECKS_$(REV)) failed$$" $(CHECKS_DIR)/survivors_bad.log

# Control mutant 94 (the request flop of the register port without its reset) and the base's
# control mutant 108 (band_cylinder loaded outside S_DATA) are decided by a bench at the ports,
# on the RTL of every revision (REV=base, drop, metal and fast). The port test raises and withdraws
# a request while reg_rst_n is low, in scan capture and in functional mode, and no access may
# follow. The band test sweeps a zone-table read of the merge engine over a band search, and the
# ranking must not change. A copy of the RTL with each mutant applied at its source line must fail
# on the expected line.
DIRECTED_DIR := $(CHECKS_DIR)/directed
DIRECTED_FILES := $(foreach name,$(SRAM_NAMES),tb/models/$(name).v) checks/directed_tb.sv
DIRECTED = $(SIM_RUN) $(SIM_TOP) directed_tb $(SIM_GATES) $(if $(filter fast,$(REV)),+core_ns=12.5)
MUTANT_COPY = python3 checks/survivors/mutant_copy.py --rev $(REV)
PORT_MUTANT_FILES = $(addprefix $(DIRECTED_DIR)/mutant_94/,$(notdir $(RTL_FILES)))
BAND_MUTANT_FILES = $(addprefix $(DIRECTED_DIR)/mutant_108/,$(notdir $(RTL_FILES)))
.PHONY: survivor-tests survivor-tests-bad

survivor-tests: $(RTL_FILES) $(DIRECTED_FILES)
	mkdir -p $(DIRECTED_DIR)
	$(DIRECTED) $(RTL_FILES) $(DIRECTED_FILES) +test=port_request > $(DIRECTED_DIR)/port_request.log 2>&1 || (tail -30 $(DIRECTED_DIR)/port_request.log; exit 1)
	grep "^PORT-REQUEST PASS" $(DIRECTED_DIR)/port_request.log
	$(DIRECTED) $(RTL_FILES) $(DIRECTED_FILES) +test=port_request +functional > $(DIRECTED_DIR)/port_request_functional.log 2>&1 || (tail -30 $(DIRECTED_DIR)/port_request_functional.log; exit 1)
	grep "^PORT-REQUEST PASS" $(DIRECTED_DIR)/port_request_functional.log
	$(DIRECTED) $(RTL_FILES) $(DIRECTED_FILES) +test=band_cylinder > $(DIRECTED_DIR)/band_cylinder.log 2>&1 || (tail -30 $(DIRECTED_DIR)/band_cylinder.log; exit 1)
	grep -E "^BAND-CYLINDER (PASS|[0-9]+ pulses)" $(DIRECTED_DIR)/band_cylinder.log

survivor-tests-bad: $(RTL_FILES) $(DIRECTED_FILES) checks/survivors/mutant_copy.py
	mkdir -p $(DIRECTED_DIR)
	$(MUTANT_COPY) --mutant port-request --out $(DIRECTED_DIR)/mutant_94 $(RTL_FILES)
	if $(DIRECTED) $(PORT_MUTANT_FILES) $(DIRECTED_FILES) +test=port_request > $(DIRECTED_DIR)/port_request_bad.log 2>&1; then \
		echo "the port test passed mutant 94"; exit 1; fi
	grep -E "^FAIL .* ns: reg_ack is 1 with no request \(request withdrawn in the last reset cycle, bus held\)$$" $(DIRECTED_DIR)/port_request_bad.log
	$(MUTANT_COPY) --mutant band-cylinder --out $(DIRECTED_DIR)/mutant_108 $(RTL_FILES)
	if $(DIRECTED) $(BAND_MUTANT_FILES) $(DIRECTED_FILES) +test=band_cylinder > $(DIRECTED_DIR)/band_cylinder_bad.log 2>&1; then \
		echo "the band test passed mutant 108"; exit 1; fi
	grep -E "^FAIL .* ns: segment 8 is tag 3 .*, expected tag 2 " $(DIRECTED_DIR)/band_cylinder_bad.log | head -3
	grep -E "^BAND-CYLINDER [0-9]+ pulses" $(DIRECTED_DIR)/band_cylinder_bad.log

# RESET SWEEP COPIES
# The bench's reset test, run by the simulator on the RTL and on two broken copies of it, at 13.333 ns
# and at 12.5 ns. In the first copy the port starts a request that it holds while it sees the core in
# reset, so that the request ends with ABORT, and the sweep's wait steps must fail. In the second,
# ABORT returns ones. It must fail the window check at 12.5 ns, where a request raised 1 ns after the
# fall of core_rst_n ends with ABORT, and the aborted-access check at 13.333 ns. The RTL must pass at
# both clocks and print none of these lines. The simulator's exit status does not carry the bench's
# verdict, so its lines are read.
SWEEP_DIR := $(CHECKS_DIR)/reset_sweep
BENCH_SRC := $(if $(filter base,$(REV)),.,$(REV_BUILD))
SWEEP_SIM = $(SIM_RUN) $(SIM_TOP) tsg_tb $(SIM_GATES) +incdir+$(BENCH_SRC)/tb +incdir+$(BENCH_SRC)/model \
	$(foreach name,$(SRAM_NAMES),$(BENCH_SRC)/tb/models/$(name).v) $(BENCH_SRC)/model/tsg_model.sv $(BENCH_SRC)/tb/tsg_tb.sv +test=resets
WAIT_COPY_FILES = $(addprefix $(SWEEP_DIR)/wait_abort/,$(notdir $(RTL_FILES)))
DATA_COPY_FILES = $(addprefix $(SWEEP_DIR)/abort_data/,$(notdir $(RTL_FILES)))
SWEEP_WAIT_LINE := ^MISMATCH at .*: (read|write) raised [0-9.]+ ns after core_rst_n fell: acknowledged 0 reg_clk edges after the release edge with 00000000, expected [0-9]+ edges
SWEEP_WINDOW_LINE := ^MISMATCH at .*: core reset [0-9]+ cycles into a (read|write), [0-9.]+ ns before the request: ABORT 1, data ffffffff, performed 0$$
SWEEP_ABORT_LINE := ^MISMATCH at .*: core reset [0-9]+ cycles into a (read|write): ABORT 1, data ffffffff
.PHONY: reset-sweep-bad

reset-sweep-bad: $(RTL_FILES) checks/survivors/mutant_copy.py
	mkdir -p $(SWEEP_DIR)
	$(MUTANT_COPY) --mutant wait-abort --out $(SWEEP_DIR)/wait_abort $(RTL_FILES)
	$(MUTANT_COPY) --mutant abort-data --out $(SWEEP_DIR)/abort_data $(RTL_FILES)
	$(SWEEP_SIM) $(RTL_FILES) +period_ns=13.333 > $(SWEEP_DIR)/rtl_13.333.log 2>&1 || (tail -30 $(SWEEP_DIR)/rtl_13.333.log; exit 1)
	grep -x "BENCH PASS" $(SWEEP_DIR)/rtl_13.333.log
	$(SWEEP_SIM) $(RTL_FILES) +period_ns=12.5 > $(SWEEP_DIR)/rtl_12.5.log 2>&1 || (tail -30 $(SWEEP_DIR)/rtl_12.5.log; exit 1)
	grep -x "BENCH PASS" $(SWEEP_DIR)/rtl_12.5.log
	for period in 13.333 12.5; do \
		if grep -E "$(SWEEP_WAIT_LINE)|$(SWEEP_WINDOW_LINE)|$(SWEEP_ABORT_LINE)" $(SWEEP_DIR)/rtl_$$period.log; then \
			echo "the RTL failed a line that only the broken copies may fail"; exit 1; fi; \
		$(SWEEP_SIM) $(WAIT_COPY_FILES) +period_ns=$$period > $(SWEEP_DIR)/wait_abort_$$period.log 2>&1; \
		grep -E "^BENCH FAIL: [0-9]+ mismatches" $(SWEEP_DIR)/wait_abort_$$period.log || exit 1; \
		grep -E "$(SWEEP_WAIT_LINE)" $(SWEEP_DIR)/wait_abort_$$period.log | grep -m 1 " read raised" || exit 1; \
		grep -E "$(SWEEP_WAIT_LINE)" $(SWEEP_DIR)/wait_abort_$$period.log | grep -m 1 " write raised" || exit 1; \
		$(SWEEP_SIM) $(DATA_COPY_FILES) +period_ns=$$period > $(SWEEP_DIR)/abort_data_$$period.log 2>&1; \
		grep -E "^BENCH FAIL: [0-9]+ mismatches" $(SWEEP_DIR)/abort_data_$$period.log || exit 1; \
	done
	grep -E "$(SWEEP_WINDOW_LINE)" $(SWEEP_DIR)/abort_data_12.5.log
	grep -E "$(SWEEP_ABORT_LINE)" $(SWEEP_DIR)/abort_data_13.333.log | head -2

# AREA GROWTH
# The layout's growth over the synthesized netlist, item by item, from the database of every stage.
# The same query with the global-route and routed databases exchanged must fail on its remainder.
AREA_RUN = $(ROUTE_ENV) NETLIST=$(SYNTH_DIR)/netlist.v $(LAYOUT_RUN) flow/area_breakdown.tcl
AREA_STAGES_BAD := floorplan netlist scan scan global placement placed design cts setup \
	routed design eco setup groute setup repaired antenna repaired2 antenna final fill
.PHONY: area-breakdown area-breakdown-bad

area-breakdown: $(FLOW_DIR)/final.def flow/area_breakdown.tcl
	REPORT=$(FLOW_DIR)/reports/area_breakdown.txt $(AREA_RUN) > $(FLOW_DIR)/area_breakdown.log 2>&1 || (tail -20 $(FLOW_DIR)/area_breakdown.log; exit 1)
	grep "^AREA PASS" $(FLOW_DIR)/reports/area_breakdown.txt

area-breakdown-bad: $(FLOW_DIR)/final.def flow/area_breakdown.tcl
	if REPORT=$(FLOW_DIR)/reports/area_breakdown_bad.txt STAGES="$(AREA_STAGES_BAD)" $(AREA_RUN) > $(FLOW_DIR)/area_breakdown_bad.log 2>&1; then \
		echo "the area query passed two stages exchanged"; exit 1; fi
	grep "^FAIL remainder" $(FLOW_DIR)/reports/area_breakdown_bad.txt

# IMPLANT SPACING
# Pairs of the layout's masters whose n-implant breaks npc.2 when they abut, from which the spaced
# cells of the flow's settings are chosen, and the layout's abutting pairs of them.
.PHONY: npc-pairs

npc-pairs: $(FLOW_DIR)/final.def flow/npc_pairs.py
	$(PYTHON_EXE) flow/npc_pairs.py --gds $(CELL_GDS) --def $(FLOW_DIR)/final.def

# FROZEN OUTLINE
# The drop's routed layout against the base's: die, rows, pins, memories and the supply grid must
# match exactly. Run it with REV=drop.
FROZEN_DEF ?= $(BASE_FLOW_DIR)/final.def
FROZEN_BAD := $(CHECKS_DIR)/frozen_bad
FROZEN_CASES := moved_pin turned_macro missing_strap
CHECK_FROZEN = python3 checks/frozen_layout.py --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --frozen $(FROZEN_DEF)
.PHONY: check-frozen check-frozen-bad

check-frozen: $(FLOW_DIR)/final.def $(SRAM_LEFS)
	$(if $(filter drop metal fast,$(REV)),,$(error check-frozen holds a later revision to the base: run it with REV=drop, metal or fast))
	test -f $(FROZEN_DEF) || (echo "FAIL no frozen layout $(FROZEN_DEF)"; exit 1)
	mkdir -p $(CHECKS_DIR)
	$(CHECK_FROZEN) --layout $(FLOW_DIR)/final.def > $(CHECKS_DIR)/frozen.log || (cat $(CHECKS_DIR)/frozen.log; exit 1)
	cat $(CHECKS_DIR)/frozen.log

# Copies of the base's layout with a pin moved by one track, a memory turned and a supply strap
# taken out must each fail on that one difference. A copy cut short and one without its supply
# nets must fail as unreadable.
check-frozen-bad: $(SRAM_LEFS) $(foreach case,$(FROZEN_CASES),tests/cases/frozen_$(case).sed)
	test -f $(FROZEN_DEF) || (echo "FAIL no frozen layout $(FROZEN_DEF)"; exit 1)
	mkdir -p $(FROZEN_BAD)
	for case in $(FROZEN_CASES); do sed -f tests/cases/frozen_$$case.sed $(FROZEN_DEF) > $(FROZEN_BAD)/$$case.def || exit 1; done
	head -n 400000 $(FROZEN_DEF) > $(FROZEN_BAD)/truncated.def
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FROZEN_DEF) > $(FROZEN_BAD)/no_grid.def
	for case in $(FROZEN_CASES) truncated no_grid; do \
		if $(CHECK_FROZEN) --layout $(FROZEN_BAD)/$$case.def > $(FROZEN_BAD)/$$case.log; then \
			echo "the frozen layout check passed $(FROZEN_BAD)/$$case.def"; exit 1; fi; \
	done
	grep -x "FAIL pin srv_valid: port 0 FIXED (0.4 783.02) N, frozen FIXED (0.4 782.34) N" $(FROZEN_BAD)/moved_pin.log
	grep -x "FAIL macro u_zone_hi.u_sram: orientation E, frozen W" $(FROZEN_BAD)/turned_macro.log
	grep -x "FAIL grid VPWR: missing ROUTED met5 1.6 SHAPE STRIPE (0 592.35) (3969.98 592.35)" $(FROZEN_BAD)/missing_strap.log
	grep -x "frozen layout check: failed, 1 difference .*" $(FROZEN_BAD)/moved_pin.log $(FROZEN_BAD)/turned_macro.log $(FROZEN_BAD)/missing_strap.log | wc -l | grep -qx 3
	grep "^FAIL cannot read" $(FROZEN_BAD)/truncated.log $(FROZEN_BAD)/no_grid.log

# SIGN-OFF
SIGNOFF := signoff
SIGNOFF_CONFIG := $(if $(filter fast,$(REV)),signoff/tsg-fast.toml,signoff/tsg.toml)
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -D rev=$(REV)
CI_CHECKS := lock,design,bench,coverage,mutants
.PHONY: bench early ci

bench: $(RTL_FILES)
	$(SIGNOFF_RUN) --only $(CI_CHECKS) --out $(REV_BUILD)/signoff/bench

early: $(FLOW_DIR)/placed.def
	$(SIGNOFF_RUN) --early $< --out $(REV_BUILD)/signoff/early

# CONTINUOUS INTEGRATION
# For the base, the drop and the speed grade, the bench and its mutants, the flow through placement
# with its own checks, equivalence of the placed netlist with the RTL, and the early sign-off of the
# placed layout.
# Revision 2 is made on a routed database, so it has the bench and its mutants alone.
.PHONY: ci-rev

ci:
	$(MAKE) --no-print-directory REV=base ci-rev
	$(MAKE) --no-print-directory REV=drop ci-rev
	$(MAKE) --no-print-directory REV=fast ci-rev
	$(MAKE) --no-print-directory REV=metal bench reset-sweep-bad
	@echo "revision 2: bench, coverage, mutants and the reset sweep on two broken copies only. It is a change"
	@echo "revision 2: of the drop's routed database, so the flow through global placement, its checks and the"
	@echo "revision 2: early sign-off do not apply to it."

ci-rev: bench reset-sweep-bad place check-place check-place-bad check-floorplan check-floorplan-bad utilization utilization-bad equiv early

# ROUTING
# Clock tree, repair at both corners, global and detailed routing, fill and the GDS. The memories'
# typical views serve the fast corner too, under the derates of the SDC.
LIB_FAST := $(KIT_HD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS := $(KIT_HD)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach name,$(SRAM_NAMES),$(KIT_SRAM)/gds/$(name).gds)
ROUTE_ENV = $(FLOW_ENV) LIBS_FAST="$(LIB_FAST) $(SRAM_LIBS_SLOW)" RCX_RULES=$(RCX_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
ROUTE_SCRIPTS := $(SETTINGS) flow/corners.tcl flow/stage_report.tcl flow/clock_report.tcl flow/read_buffers.tcl flow/size_back.tcl $(LAYOUT_HOOKS)
.PHONY: cts groute route finish gds power-sources signoff-timing signoff-full

cts: $(FLOW_DIR)/cts.def
groute: $(FLOW_DIR)/groute.def
route: $(FLOW_DIR)/routed.def
finish: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png $(FLOW_DIR)/spares.png $(FLOW_DIR)/final_antenna.txt
gds: $(FLOW_DIR)/final.gds

$(eval $(call digest,$(FLOW_DIR)/cts.inputs,$(FLOW_DIR)/placed.def flow/cts.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.inputs
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)
	cat $(FLOW_DIR)/reports/clocks_cts.txt $(FLOW_DIR)/reports/stage_cts.txt

$(eval $(call digest,$(FLOW_DIR)/groute.inputs,$(FLOW_DIR)/cts.def flow/groute.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/groute.def: $(FLOW_DIR)/groute.inputs
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/groute.tcl > $(FLOW_DIR)/groute.log 2>&1 || (tail -20 $(FLOW_DIR)/groute.log; exit 1)
	$(GROUTE_SUMMARY) $(FLOW_DIR)/groute.log | tail -2
	cat $(FLOW_DIR)/reports/stage_groute.txt

$(eval $(call digest,$(FLOW_DIR)/route.inputs,$(FLOW_DIR)/groute.def flow/route.tcl $(SETTINGS) flow/corners.tcl $(LAYOUT_HOOKS)))
$(FLOW_DIR)/routed.def: $(FLOW_DIR)/route.inputs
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

# SETUP ECO
# A scripted round on the routed database: setup on wires extracted with sign-off's slow-corner rules.
$(eval $(call digest,$(FLOW_DIR)/eco.inputs,$(FLOW_DIR)/routed.def flow/eco.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.inputs
	$(ROUTE_ENV) RCX_RULES_SLOW=$(RCX_RULES_slow) $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/eco.log; exit 1)
	cat $(FLOW_DIR)/reports/stage_eco.txt

$(eval $(call digest,$(FLOW_DIR)/routed_antenna.inputs,$(FLOW_DIR)/eco.def flow/antenna_check.tcl $(ANTENNA_CELL_LEF)))
$(FLOW_DIR)/routed_antenna.txt: $(FLOW_DIR)/routed_antenna.inputs
	$(FLOW_ENV) CELL_LEF=$(ANTENNA_CELL_LEF) DEF=$(FLOW_DIR)/eco.def REPORT=$(FLOW_DIR)/reports/routed_antenna.rpt PINS=$@ $(OPENROAD_RUN) flow/antenna_check.tcl > $(FLOW_DIR)/routed_antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/routed_antenna.log; exit 1)
	wc -l $@

$(eval $(call digest,$(FLOW_DIR)/repaired.inputs,$(FLOW_DIR)/routed_antenna.txt flow/antenna_repair.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/repaired.def: $(FLOW_DIR)/repaired.inputs
	$(ROUTE_ENV) PINS=$(FLOW_DIR)/routed_antenna.txt FROM=eco TO=repaired $(LAYOUT_RUN) flow/antenna_repair.tcl > $(FLOW_DIR)/antenna_repair.log 2>&1 || (tail -20 $(FLOW_DIR)/antenna_repair.log; exit 1)
	grep "Number of violations" $(FLOW_DIR)/antenna_repair.log | tail -1 || true

# A second round for the pins that the first round's routing broke again. It changes nothing
# where none is left.
$(eval $(call digest,$(FLOW_DIR)/repaired_antenna.inputs,$(FLOW_DIR)/repaired.def flow/antenna_check.tcl $(ANTENNA_CELL_LEF)))
$(FLOW_DIR)/repaired_antenna.txt: $(FLOW_DIR)/repaired_antenna.inputs
	$(FLOW_ENV) CELL_LEF=$(ANTENNA_CELL_LEF) DEF=$(FLOW_DIR)/repaired.def REPORT=$(FLOW_DIR)/reports/repaired_antenna.rpt PINS=$@ $(OPENROAD_RUN) flow/antenna_check.tcl > $(FLOW_DIR)/repaired_antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/repaired_antenna.log; exit 1)
	wc -l $@

$(eval $(call digest,$(FLOW_DIR)/repaired2.inputs,$(FLOW_DIR)/repaired_antenna.txt flow/antenna_repair.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/repaired2.def: $(FLOW_DIR)/repaired2.inputs
	$(ROUTE_ENV) PINS=$(FLOW_DIR)/repaired_antenna.txt FROM=repaired TO=repaired2 $(LAYOUT_RUN) flow/antenna_repair.tcl > $(FLOW_DIR)/antenna_repair2.log 2>&1 || (tail -20 $(FLOW_DIR)/antenna_repair2.log; exit 1)
	grep "Number of violations" $(FLOW_DIR)/antenna_repair2.log | tail -1 || true

$(eval $(call digest,$(FLOW_DIR)/final_antenna.inputs,$(FLOW_DIR)/final.def flow/antenna_check.tcl $(ANTENNA_CELL_LEF)))
$(FLOW_DIR)/final_antenna.txt: $(FLOW_DIR)/final_antenna.inputs
	$(FLOW_ENV) CELL_LEF=$(ANTENNA_CELL_LEF) DEF=$(FLOW_DIR)/final.def REPORT=$(FLOW_DIR)/reports/final_antenna_open.rpt PINS=$@ $(OPENROAD_RUN) flow/antenna_check.tcl > $(FLOW_DIR)/final_antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/final_antenna.log; exit 1)
	wc -l $@

ifneq ($(REV),metal)
$(eval $(call digest,$(FLOW_DIR)/final.inputs,$(FLOW_DIR)/repaired2.def flow/finish.tcl $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.inputs
	$(ROUTE_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; exit 1)
	cat $(FLOW_DIR)/reports/clocks_final.txt $(FLOW_DIR)/reports/stage_final.txt
else
# REVISION 2 LAYOUT
# The drop's finished layout is brought up to date first. Slack of every input pin, taken on the
# drop's layout with sign-off's slow-corner rules, guides the plan, which finds the tapped nets, the
# read terms and the clusters by query and checks the rewired netlist against revision 2's by
# simulation. The change is then made on the drop's database and routed again incrementally.
$(DROP_FLOW_DIR)/final.def: FORCE
	$(MAKE) --no-print-directory REV=drop $@ $(DROP_FLOW_DIR)/final.gds

METAL_HOOKS := tools/metal_hooks.tcl
METAL_ENV = $(ROUTE_ENV) METAL_HOOKS=$(METAL_HOOKS)


$(eval $(call digest,$(FLOW_DIR)/slack_drop.inputs,$(DROP_FLOW_DIR)/final.def flow/metal_slack.tcl $(METAL_HOOKS)))
$(FLOW_DIR)/slack_drop.txt: $(FLOW_DIR)/slack_drop.inputs
	$(METAL_ENV) ODB=$(DROP_FLOW_DIR)/final.odb CORNER=slow RCX_RULES=$(RCX_RULES_slow) PATTERN='*' OUT=$@ \
		$(LAYOUT_RUN) flow/metal_slack.tcl > $(FLOW_DIR)/slack_drop.log 2>&1 || (tail -20 $(FLOW_DIR)/slack_drop.log; exit 1)
	grep "^SLACK" $(FLOW_DIR)/slack_drop.log

$(eval $(call digest,$(FLOW_DIR)/plan.inputs,$(FLOW_DIR)/slack_drop.txt $(SYNTH_DIR)/netlist.v flow/metal_plan.py flow/settings.tcl))
$(FLOW_DIR)/plan.txt: $(FLOW_DIR)/plan.inputs
	mkdir -p $(FLOW_DIR)/reports
	python3 flow/metal_plan.py --netlist $(DROP_FLOW_DIR)/final.v --def $(DROP_FLOW_DIR)/final.def \
		--spares $(DROP_FLOW_DIR)/reports/spare_plan.txt --target $(SYNTH_DIR)/netlist.v \
		--liberty $(LIB_SLOW) $(foreach lib,$(SRAM_LIBS_SLOW),--liberty $(lib)) --lanes $(LANES) \
		--reach $$(sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/settings.tcl) --slack $(FLOW_DIR)/slack_drop.txt \
		--out $@ --report $(FLOW_DIR)/reports/plan.txt > $(FLOW_DIR)/plan.log 2>&1 || (cat $(FLOW_DIR)/plan.log; exit 1)
	grep -E "^(CLUSTER|TAP|BIT|SPARES|CHECK|PLAN)" $(FLOW_DIR)/plan.log

$(eval $(call digest,$(FLOW_DIR)/final.inputs,$(FLOW_DIR)/plan.txt flow/metal_eco.tcl $(METAL_HOOKS) $(ROUTE_SCRIPTS)))
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.inputs
	$(METAL_ENV) START_ODB=$(DROP_FLOW_DIR)/final.odb PLAN=$(FLOW_DIR)/plan.txt $(LAYOUT_RUN) flow/metal_eco.tcl \
		> $(FLOW_DIR)/metal_eco.log 2>&1 || (tail -20 $(FLOW_DIR)/metal_eco.log; exit 1)
	grep -E "^METAL [0-9c]" $(FLOW_DIR)/metal_eco.log
	cat $(FLOW_DIR)/reports/clocks_final.txt $(FLOW_DIR)/reports/stage_metal.txt

# The change's picture: its new nets and used spares over the drop's cells.
$(eval $(call digest,$(FLOW_DIR)/change_picture.inputs,$(FLOW_DIR)/final.def flow/picture_change.tcl))
$(FLOW_DIR)/change.png: $(FLOW_DIR)/change_picture.inputs
	$(FLOW_ENV) DEF=$(FLOW_DIR)/final.def IMAGE=$@ RESOLUTION=2.0 \
		USED="$$(sed -n 's/^connect \(spare_[^ ]*\) .*/\1/p' $(FLOW_DIR)/plan.txt | sort -u | tr '\n' ' ')" \
		$(PICTURE_RUN) flow/picture_change.tcl > $(FLOW_DIR)/picture_change.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_change.log; exit 1)

# Setup at the slow corner and hold at the fast one, each with its own rules, before and after the
# change: on every pin that the change joined, and over the other loads of every net that it taps.
$(eval $(call digest,$(FLOW_DIR)/slack_change.inputs,$(FLOW_DIR)/final.def flow/metal_slack.tcl $(METAL_HOOKS) flow/metal_legs.py))
$(FLOW_DIR)/reports/change_slack.txt: $(FLOW_DIR)/slack_change.inputs
	for corner in slow fast; do \
		for layout in drop metal; do \
			odb=$$( [ $$layout = drop ] && echo $(DROP_FLOW_DIR)/final.odb || echo $(FLOW_DIR)/final.odb ); \
			$(METAL_ENV) ODB=$$odb CORNER=$$corner RCX_RULES=$$( [ $$corner = slow ] && echo $(RCX_RULES_slow) || echo $(RCX_RULES_fast) ) \
				PATTERN='*' OUT=$(FLOW_DIR)/slack_$${layout}_$$corner.txt \
				$(LAYOUT_RUN) flow/metal_slack.tcl > $(FLOW_DIR)/slack_$${layout}_$$corner.log 2>&1 || (tail -20 $(FLOW_DIR)/slack_$${layout}_$$corner.log; exit 1); \
		done; \
	done
	python3 flow/metal_legs.py --plan $(FLOW_DIR)/plan.txt --before $(DROP_FLOW_DIR)/final.def --after $(FLOW_DIR)/final.def \
		--slack $(FLOW_DIR)/slack_drop_slow.txt $(FLOW_DIR)/slack_metal_slow.txt $(FLOW_DIR)/slack_drop_fast.txt $(FLOW_DIR)/slack_metal_fast.txt \
		--out $@
	cat $@
endif

# The routed picture shows the signal layers, unlike the placed one.
$(eval $(call digest,$(FLOW_DIR)/final_picture.inputs,$(FLOW_DIR)/final.def flow/picture_route.tcl))
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final_picture.inputs
	$(FLOW_ENV) DEF=$(FLOW_DIR)/final.def IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture_route.tcl > $(FLOW_DIR)/picture_route.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_route.log; exit 1)

# The core clock's routed tree, with the nets ahead of the gates and the gated subtrees apart.
$(eval $(call digest,$(FLOW_DIR)/clock_picture.inputs,$(FLOW_DIR)/final.def flow/picture_clock.tcl))
$(FLOW_DIR)/clock.png: $(FLOW_DIR)/clock_picture.inputs
	$(FLOW_ENV) DEF=$(FLOW_DIR)/final.def IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture_clock.tcl > $(FLOW_DIR)/picture_clock.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_clock.log; exit 1)
	grep "^CLOCK" $(FLOW_DIR)/picture_clock.log

# The finished cells with the spare clusters highlighted, drawn as the placed picture is.
$(eval $(call digest,$(FLOW_DIR)/spares_picture.inputs,$(FLOW_DIR)/final.def flow/picture.tcl))
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/spares_picture.inputs
	$(FLOW_ENV) DEF=$(FLOW_DIR)/final.def IMAGE=$@ RESOLUTION=2.0 $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_spares.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_spares.log; exit 1)

$(eval $(call digest,$(FLOW_DIR)/gds.inputs,$(FLOW_DIR)/final.def flow/gds_merge.py))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.inputs
	$(GDS_RUN) --def $(FLOW_DIR)/final.def --map $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
		--gds $(CELL_GDS) $(foreach gds,$(SRAM_GDS),--gds $(gds))

# MASK LAYERS
# Revision 2's GDS against the drop's, layer by layer: only the metal and via layers may differ. The
# same comparison of the drop's GDS with the base's, which differ in every layer, must fail.
LAYER_NAMES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
METAL_LAYERS := mcon met1 via met2 via2 met3 via3 met4 via4 met5
GDS_LAYERS = $(PYTHON_EXE) flow/gds_layers.py --top $(TOP) --names $(LAYER_NAMES) --metal $(METAL_LAYERS)
.PHONY: gds-layers gds-layers-bad

gds-layers: $(FLOW_DIR)/final.gds flow/gds_layers.py
	$(if $(filter metal,$(REV)),,$(error gds-layers compares revision 2 with the drop: run it with REV=metal))
	mkdir -p $(CHECKS_DIR)
	$(GDS_LAYERS) --before $(DROP_FLOW_DIR)/final.gds --after $(FLOW_DIR)/final.gds --out $(CHECKS_DIR)/gds_layers.txt

gds-layers-bad: $(FLOW_DIR)/final.gds flow/gds_layers.py
	mkdir -p $(CHECKS_DIR)
	if $(GDS_LAYERS) --before $(BASE_FLOW_DIR)/final.gds --after $(DROP_FLOW_DIR)/final.gds --out $(CHECKS_DIR)/gds_layers_bad.txt; then \
		echo "the mask layer comparison passed the drop against the base"; exit 1; fi
	grep "^FAIL front-end layers differ: .*poly.drawing" $(CHECKS_DIR)/gds_layers_bad.txt

# Sign-off's feed points at the met5 strap ends, for the [power] table.
power-sources: $(FLOW_DIR)/final.def
	python3 flow/power_sources.py --def $<

# Timing, limits and clocks of the routed layout between runs, then the whole sign-off.
signoff-timing: $(FLOW_DIR)/final.def
	$(SIGNOFF_RUN) --only slack,electrical,clocks --out $(REV_BUILD)/signoff/route_timing

signoff-full: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(SIGNOFF_RUN) --out $(REV_BUILD)/signoff/route_full

# HAND-OFF
# The views that chip integration takes, from the finished layout. Each corner has a session of its
# own, which writes its parasitics and its timing model. The models are made from a copy of the
# constraints without the driving cell, which the model writer can count into every arc. Each corner
# is extracted with sign-off's rules: the maximum ones slow, the minimum ones fast.
HANDOFF_DIR := $(REV_BUILD)/handoff
HANDOFF_WORK := $(REV_BUILD)/handoff_work
HANDOFF_CORNERS := slow fast
RCX_RULES_slow := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_fast := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
HANDOFF_VIEWS := $(foreach kind,lef v pg.v gds,$(HANDOFF_DIR)/$(TOP).$(kind)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/$(mode).sdc)
CHECK_HANDOFF = python3 flow/check_handoff.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	--gds $(FLOW_DIR)/final.gds --settings flow/settings.tcl --constraints constraints --handoff $(HANDOFF_DIR) \
	--corners $(HANDOFF_CORNERS) --func $(SDC_FUNC)
.PHONY: handoff handoff-rev handoff-check-bad

handoff:
	$(MAKE) --no-print-directory REV=base handoff-rev
	$(MAKE) --no-print-directory REV=drop handoff-rev
	$(MAKE) --no-print-directory REV=metal handoff-rev
	$(MAKE) --no-print-directory REV=fast handoff-rev

handoff-rev: $(HANDOFF_VIEWS)
	$(CHECK_HANDOFF) > $(HANDOFF_WORK)/check.log || (cat $(HANDOFF_WORK)/check.log; exit 1)
	$(foreach mode,func shift,$(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) SDC=$(HANDOFF_DIR)/$(mode).sdc \
		$(OPENROAD_RUN) flow/handoff_sdc_read.tcl > $(HANDOFF_WORK)/read_$(mode).log 2>&1 || (cat $(HANDOFF_WORK)/read_$(mode).log; exit 1);)
	! grep -E "$(UNMATCHED)|Error|error" $(HANDOFF_WORK)/read_func.log $(HANDOFF_WORK)/read_shift.log
	cat $(HANDOFF_WORK)/check.log $(HANDOFF_WORK)/read_func.log $(HANDOFF_WORK)/read_shift.log | grep -E "^(HANDOFF|sdc|handoff)"

# The timing models leave the clock ports undriven, since the model writer would count a driving cell
# there into every arc and the chip's own clock drivers are timed at its level.
$(HANDOFF_WORK)/func.sdc: $(SDC_FUNC) constraints/common.sdc
	mkdir -p $(@D)
	cp $(SDC_FUNC) $@
	sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' constraints/common.sdc > $(@D)/common.sdc
	grep -q -- "-no_clocks" $(@D)/common.sdc

$(eval $(call digest,$(HANDOFF_WORK)/views.inputs,$(FLOW_DIR)/final.def $(HANDOFF_WORK)/func.sdc flow/handoff.tcl $(SETTINGS)))
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/views.inputs
	mkdir -p $(HANDOFF_DIR)
	$(ROUTE_ENV) SDC=$(HANDOFF_WORK)/func.sdc RCX_RULES=$(RCX_RULES_$*) CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
		$(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*.log; exit 1)
	grep "^HANDOFF" $(HANDOFF_WORK)/$*.log

# The abstract and the netlists come with the slow corner's session.
$(foreach kind,lef v pg.v,$(HANDOFF_DIR)/$(TOP).$(kind)): $(HANDOFF_DIR)/$(TOP)_slow.lib ;

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Each mode's constraints for the chip stand alone, with the port budgets against the clock ports.
# The speed grade's functional constraints are its own file.
HANDOFF_SDC_func := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)
define handoff_sdc
$(HANDOFF_DIR)/$(1).sdc: $(HANDOFF_SDC_$(1)) constraints/common.sdc flow/handoff_sdc.py $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
	python3 flow/handoff_sdc.py --mode $$< --common constraints/common.sdc \
		--latency $(HANDOFF_WORK)/latency_slow.txt $(HANDOFF_WORK)/latency_fast.txt --out $$@
endef
$(foreach mode,func shift,$(eval $(call handoff_sdc,$(mode))))

# The same check with one pin taken out of the abstract, which must fail on that pin, and with the
# functional constraints of the other core clock (75 or 80 MHz), which must fail on the period.
HANDOFF_OTHER_FUNC := $(if $(filter fast,$(REV)),constraints/func.sdc,constraints/func_fast.sdc)
handoff-check-bad: $(HANDOFF_VIEWS) tests/cases/handoff_bad.sed
	sed -f tests/cases/handoff_bad.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/$(TOP)_bad.lef
	if $(CHECK_HANDOFF) --lef $(HANDOFF_WORK)/$(TOP)_bad.lef > $(HANDOFF_WORK)/check_bad.log; then \
		echo "the hand-off check passed a bad abstract"; exit 1; fi
	grep -E "^FAIL lef: port seg_valid " $(HANDOFF_WORK)/check_bad.log
	if $(CHECK_HANDOFF) --func $(HANDOFF_OTHER_FUNC) > $(HANDOFF_WORK)/check_bad_period.log; then \
		echo "the hand-off check passed constraints of the other clock"; exit 1; fi
	grep -E "^FAIL sdc: func.sdc does not keep set core_period" $(HANDOFF_WORK)/check_bad_period.log

# LOGIC POWER
# The speed grade's logic power on the workload (Speed grade, Power) is read from sign-off's power
# table of the finished layout: every instance but the memories, at the typical corner. The static
# drop that sign-off's ir check reads is held to the speed grade's own 2.85% on each rail. A miss
# listed in signoff/pending stays open while its figure is no worse than the listed one. Four bad
# inputs must fail: the table without the first memory's row, no table, a report whose power check
# failed, and open items whose listed figures are better than the measured ones.
LOGIC_POWER_LIMIT_MW := 15.7
IR_DROP_LIMIT_PCT := 2.85
SIGNOFF_OUT := $(REV_BUILD)/signoff/tsg-$(REV)
LOGIC_POWER = python3 checks/logic_power.py --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
	--activity $(SIGNOFF_OUT)/activity/activity.tcl --period-ns 12.5 \
	--limit-mw $(LOGIC_POWER_LIMIT_MW) --ir-limit-pct $(IR_DROP_LIMIT_PCT)
LOGIC_POWER_INPUTS = --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json --pending signoff/pending
.PHONY: logic-power logic-power-bad

logic-power:
	mkdir -p $(CHECKS_DIR)
	$(LOGIC_POWER) $(LOGIC_POWER_INPUTS) > $(CHECKS_DIR)/logic_power.txt || (cat $(CHECKS_DIR)/logic_power.txt; exit 1)
	cat $(CHECKS_DIR)/logic_power.txt

LOGIC_POWER_BAD := $(CHECKS_DIR)/logic_power_bad
logic-power-bad:
	mkdir -p $(LOGIC_POWER_BAD)
	awk -F'\t' '!dropped && $$2 ~ /^sky130_sram/ { dropped = 1; next } { print }' $(SIGNOFF_OUT)/power/instances.tsv > $(LOGIC_POWER_BAD)/instances.tsv
	sed 's/"status": "pass"/"status": "fail"/' $(SIGNOFF_OUT)/report.json > $(LOGIC_POWER_BAD)/report.json
	sed -E 's/^(logic-power[^ ]*) +[0-9.]+/\1 0.1/' signoff/pending > $(LOGIC_POWER_BAD)/pending
	echo "logic-power 0.1" >> $(LOGIC_POWER_BAD)/pending
	! $(LOGIC_POWER) $(LOGIC_POWER_INPUTS) --instances $(LOGIC_POWER_BAD)/instances.tsv > $(LOGIC_POWER_BAD)/memory.txt
	grep "^ERROR 1 instances without power, such as u_ext_hi.u_sram" $(LOGIC_POWER_BAD)/memory.txt
	! $(LOGIC_POWER) $(LOGIC_POWER_INPUTS) --instances $(LOGIC_POWER_BAD)/none.tsv > $(LOGIC_POWER_BAD)/table.txt
	grep "^ERROR .*none.tsv" $(LOGIC_POWER_BAD)/table.txt
	! $(LOGIC_POWER) $(LOGIC_POWER_INPUTS) --report $(LOGIC_POWER_BAD)/report.json > $(LOGIC_POWER_BAD)/report.txt
	grep "^ERROR .*power check did not pass" $(LOGIC_POWER_BAD)/report.txt
	! $(LOGIC_POWER) $(LOGIC_POWER_INPUTS) --pending $(LOGIC_POWER_BAD)/pending > $(LOGIC_POWER_BAD)/pending.txt
	grep "^FAIL logic power" $(LOGIC_POWER_BAD)/pending.txt

# The same logic power at the slow, typical and fast corners for integration, one corner a session,
# each with its own extraction rules. The memories' views are typical only, so they are left out.
POWER_CORNERS := slow:ss_100C_1v60:max typical:tt_025C_1v80:nom fast:ff_n40C_1v95:min
.PHONY: power-corners

power-corners: $(FLOW_DIR)/final.def
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/power_corners.txt
	for entry in $(POWER_CORNERS); do \
		corner=$${entry%%:*}; rest=$${entry#*:}; lib=$${rest%%:*}; rules=$${rest#*:}; \
		$(FLOW_ENV) CORNER=$$corner SPEF=$(CHECKS_DIR)/power_$$corner.spef ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
			CORNER_LIBS="$(KIT_HD)/lib/sky130_fd_sc_hd__$$lib.lib $(SRAM_LIBS_SLOW)" \
			CORNER_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$rules.calibre \
			$(OPENROAD_RUN) -threads $(THREADS) flow/power_corners.tcl > $(CHECKS_DIR)/power_$$corner.log 2>&1 || { tail -20 $(CHECKS_DIR)/power_$$corner.log; exit 1; }; \
		grep "^POWER $$corner logic" $(CHECKS_DIR)/power_$$corner.log >> $(CHECKS_DIR)/power_corners.txt || exit 1; \
	done
	cat $(CHECKS_DIR)/power_corners.txt

# The block from a clean checkout to GDS, the whole sign-off in every mode and corner, and the
# project's own checks. Every step runs even when one before it fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift scan-shift-bad reset-x reset-x-bad reset-sweep-bad utilization utilization-bad spare-check spare-check-bad clock-report handoff-rev handoff-check-bad \
	$(if $(filter metal,$(REV)),gds-layers gds-layers-bad) $(if $(filter fast,$(REV)),equiv-synth equiv-final)
POWER_CHECKS := $(if $(filter fast,$(REV)),logic-power logic-power-bad power-corners)
.PHONY: signoff signoff-rev

# Every revision. The base's layout is finished first, since the drop and the speed grade start from
# its floorplan and are compared with its finished layout. The base's and the drop's sign-off runs
# then go side by side, while the speed grade is laid out. Revision 2 is made on the drop's finished
# layout, and its run starts once that layout and the base's run are done. The speed grade's run
# starts once the drop's is done, so that no more than two sign-off runs share the memory. Each run
# has its log and leaves its exit status in a file.
signoff:
	failed=""; \
	$(MAKE) --no-print-directory REV=base $(BASE_FLOW_DIR)/final.def $(BASE_FLOW_DIR)/final.gds || failed="$$failed base-layout"; \
	rm -f $(foreach rev,base drop metal fast,$(BUILD)/signoff_$(rev).rc); \
	( $(MAKE) --no-print-directory REV=base signoff-rev > $(BUILD)/signoff_base.log 2>&1; echo $$? > $(BUILD)/signoff_base.rc ) & \
	( $(MAKE) --no-print-directory REV=drop $(DROP_FLOW_DIR)/final.def $(DROP_FLOW_DIR)/final.gds > $(BUILD)/signoff_drop.log 2>&1; \
		( while [ ! -f $(BUILD)/signoff_base.rc ]; do sleep 20; done; \
		  $(MAKE) --no-print-directory REV=metal signoff-rev > $(BUILD)/signoff_metal.log 2>&1; echo $$? > $(BUILD)/signoff_metal.rc ) & \
		$(MAKE) --no-print-directory REV=drop signoff-rev >> $(BUILD)/signoff_drop.log 2>&1; echo $$? > $(BUILD)/signoff_drop.rc; \
		wait ) & \
	( $(MAKE) --no-print-directory REV=fast $(BUILD)/fast/flow/final.def $(BUILD)/fast/flow/final.gds > $(BUILD)/signoff_fast.log 2>&1; \
		while [ ! -f $(BUILD)/signoff_drop.rc ]; do sleep 20; done; \
		$(MAKE) --no-print-directory REV=fast signoff-rev >> $(BUILD)/signoff_fast.log 2>&1; echo $$? > $(BUILD)/signoff_fast.rc ) & \
	wait; \
	for rev in base drop metal fast; do [ "$$(cat $(BUILD)/signoff_$$rev.rc 2>/dev/null)" = 0 ] || failed="$$failed $$rev"; done; \
	tail -n 3 $(foreach rev,base drop metal fast,$(BUILD)/signoff_$(rev).log); \
	$(MAKE) --no-print-directory REV=drop check-frozen check-frozen-bad || failed="$$failed frozen"; \
	$(MAKE) --no-print-directory REV=metal check-frozen || failed="$$failed frozen-metal"; \
	$(MAKE) --no-print-directory REV=fast check-frozen || failed="$$failed frozen-fast"; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

signoff-rev: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_antenna.txt $(FLOW_DIR)/final.png \
	$(if $(filter metal,$(REV)),$(FLOW_DIR)/reports/change_slack.txt $(FLOW_DIR)/change.png) \
	$(if $(filter fast,$(REV)),$(FLOW_DIR)/clock.png)
	failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check UTILIZATION_LAYOUT=$(FLOW_DIR)/final.def || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_RUN) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	for check in $(POWER_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks: $(OWN_CHECKS) $(POWER_CHECKS)"; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi
