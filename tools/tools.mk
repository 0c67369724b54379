# THREADS
THREADS := 8
PIN_CPUS := 0-7

# SYNTHESIS
SYNTH := gatesyn
SYNTH_DONT_USE := sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__*edfx* \
	sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dly* \
	sky130_fd_sc_hd__clkdlybuf*
SYNTH_RUN = taskset -c $(PIN_CPUS) env SYNTH_THREADS=$(THREADS) TOP=$(TOP) LANES=$(LANES) $(if $(CLOCK_GATE),CLOCK_GATE=$(CLOCK_GATE)) \
	SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS_SLOW)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SDC_FUNC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	$(SYNTH) tools/synth.tcl

# LAYOUT
LAYOUT := laypnr
LAYOUT_RUN = taskset -c $(PIN_CPUS) $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
OPENROAD_RUN = openroad -no_init -no_splash -exit
GROUTE_SUMMARY = grep -E "GRT-901[01]"

# EQUIVALENCE
EQUIV_WALL := 3600
EQUIV_RUN = env THREADS=$(THREADS) PIN_CPUS=$(PIN_CPUS) EQUIV_WALL=$(EQUIV_WALL) \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS_SLOW)" sh tools/eqcheck.sh

# GDS MERGE
PYTHON_EXE ?= /opt/eda/bin/python3
GDS_RUN = $(PYTHON_EXE) flow/gds_merge.py

# SIMULATION
# Gate-level runs use the kit's functional models, in which only flops and latches take the unit
# delay, so a clock tree without delay never races its flops.
SIM := poppy
SIM_RUN = taskset -c $(PIN_CPUS) $(SIM) sim --threads 2
SIM_GATES = -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(KIT_HD)/verilog/primitives.v -v $(KIT_HD)/verilog/sky130_fd_sc_hd.v
SIM_TOP = --timescale 1ns/1ps --top
