SIM_BUILD = build/simcheck
SIM_SLICE_NETLIST ?= build/txs_slice/final.v
SIM_TOP_NETLIST ?= build/txs_top/final.v
SIM_SLICE_CHAINS ?= build/txs_slice/reports/scan_chains.txt
SIM_TOP_CHAINS ?= build/txs_top/reports/scan_chains.txt
SIM_RTL ?= $(TOP_RTL)
SIM_BUILD_SECONDS ?= 1200
SIM_RUN_SECONDS ?= 900
SIM_RUN = scripts/sim/run.sh

# bad inputs: a sed script for a netlist, extra plusargs for a run
SIM_SLICE_EDIT ?=
SIM_TOP_EDIT ?=
SIM_MBIST_PLUSARGS ?=
SIM_XCHECK_PLUSARGS ?=

# The kit's fakeram_256x128 model ORs each write into the old word, so March C- fails
# on it. The project's models of all three macros are used instead.
SIM_MACROS = model/macros/fakeram_256x128.v model/macros/fakeram7_128x64.v model/macros/fakeram7_64x256.v

SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_LOGIC_CELLS = $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_SEQUENTIAL_CELLS = scripts/sim/asap7_seq_cells.v

# Unoptimized C++ builds a gate netlist several times faster, and the runs take seconds.
SIM_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SIM_ICARUS = iverilog -g2012

# netlists of a check in its own folder
sim_slice_netlist = $(SIM_RUN) netlist $(1) $(SIM_SLICE_NETLIST) $(SIM_BUILD)/$(1)/txs_slice.v $(SIM_SLICE_EDIT)
sim_top_netlist = $(SIM_RUN) netlist $(1) $(SIM_TOP_NETLIST) $(SIM_BUILD)/$(1)/txs_top.v $(SIM_TOP_EDIT)

# One check at a time, because a Verilator build takes two threads. A failed check
# stops none of the others.
sim_each = failed=0; for check in $(1); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

.PHONY: sim sim-scan sim-scan-slice sim-scan-top sim-mbist sim-xcheck sim-xcheck-rtl sim-xcheck-netlist

sim:
	@$(call sim_each,sim-scan-slice sim-scan-top sim-mbist sim-xcheck-rtl sim-xcheck-netlist)

# scan shift through every chain
sim-scan:
	@$(call sim_each,sim-scan-slice sim-scan-top)

sim-scan-slice:
	@$(call sim_slice_netlist,$@)
	@$(SIM_RUN) build $@ $(SIM_BUILD_SECONDS) $(SIM_BUILD)/$@/build.log \
	  $(SIM_VERILATOR) --top-module txs_scan_tb --Mdir $(SIM_BUILD)/$@/obj -o scan \
	  scripts/sim/txs_scan_tb.sv $(SIM_BUILD)/$@/txs_slice.v $(SIM_MACROS) $(SIM_LOGIC_CELLS) $(SIM_SEQUENTIAL_CELLS)
	@chains=$$($(SIM_RUN) chains $@ slice $(SIM_SLICE_CHAINS)) || { echo "$$chains"; exit 1; }; \
	$(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/run.log $(SIM_BUILD)/$@/obj/scan $$chains

sim-scan-top:
	@$(call sim_slice_netlist,$@)
	@$(call sim_top_netlist,$@)
	@$(SIM_RUN) build $@ $(SIM_BUILD_SECONDS) $(SIM_BUILD)/$@/build.log \
	  $(SIM_VERILATOR) -DSCAN_TOP --top-module txs_scan_tb --Mdir $(SIM_BUILD)/$@/obj -o scan \
	  scripts/sim/txs_scan_tb.sv $(SIM_BUILD)/$@/txs_top.v $(SIM_BUILD)/$@/txs_slice.v \
	  $(SIM_MACROS) $(SIM_LOGIC_CELLS) $(SIM_SEQUENTIAL_CELLS)
	@chains=$$($(SIM_RUN) chains $@ top $(SIM_SLICE_CHAINS) $(SIM_TOP_CHAINS)) || { echo "$$chains"; exit 1; }; \
	$(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/run.log $(SIM_BUILD)/$@/obj/scan $$chains

# memory BIST through the TAP, clean and then with each macro faulty in turn
sim-mbist:
	@$(call sim_slice_netlist,$@)
	@$(call sim_top_netlist,$@)
	@$(SIM_RUN) build $@ $(SIM_BUILD_SECONDS) $(SIM_BUILD)/$@/build.log \
	  $(SIM_VERILATOR) --top-module txs_mbist_tb --Mdir $(SIM_BUILD)/$@/obj -o mbist \
	  scripts/sim/txs_mbist_tb.sv tb/txs_jtag_driver.sv $(SIM_BUILD)/$@/txs_top.v $(SIM_BUILD)/$@/txs_slice.v \
	  $(SIM_MACROS) $(SIM_LOGIC_CELLS) $(SIM_SEQUENTIAL_CELLS)
	@$(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/run.log $(SIM_BUILD)/$@/obj/mbist $(SIM_MBIST_PLUSARGS)
	@for macro in $$(seq 0 17); do \
	  $(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/fault$$macro.log \
	    $(SIM_BUILD)/$@/obj/mbist +fault=$$macro +expect_fail=$$macro || exit 1; \
	done
	@echo "$@ PASS: DONE with no FAIL bit, every macro's accesses complete, each macro's fault on its own FAIL bit"

# no control output unknown after reset, four-state
sim-xcheck:
	@$(call sim_each,sim-xcheck-rtl sim-xcheck-netlist)

sim-xcheck-rtl:
	@$(SIM_RUN) build $@ $(SIM_BUILD_SECONDS) $(SIM_BUILD)/$@/build.log \
	  $(SIM_ICARUS) -s txs_xcheck_tb -o $(SIM_BUILD)/$@/sim.vvp scripts/sim/txs_xcheck_tb.sv tb/txs_jtag_driver.sv \
	  $(SIM_RTL) $(SIM_MACROS) $(SIM_SEQUENTIAL_CELLS)
	@$(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/run.log vvp -n $(SIM_BUILD)/$@/sim.vvp $(SIM_XCHECK_PLUSARGS)

sim-xcheck-netlist:
	@$(call sim_slice_netlist,$@)
	@$(call sim_top_netlist,$@)
	@$(SIM_RUN) build $@ $(SIM_BUILD_SECONDS) $(SIM_BUILD)/$@/build.log \
	  $(SIM_ICARUS) -s txs_xcheck_tb -o $(SIM_BUILD)/$@/sim.vvp scripts/sim/txs_xcheck_tb.sv tb/txs_jtag_driver.sv \
	  $(SIM_BUILD)/$@/txs_top.v $(SIM_BUILD)/$@/txs_slice.v $(SIM_MACROS) $(SIM_LOGIC_CELLS) $(SIM_SEQUENTIAL_CELLS)
	@$(SIM_RUN) sim $@ $(SIM_RUN_SECONDS) $(SIM_BUILD)/$@/run.log vvp -n $(SIM_BUILD)/$@/sim.vvp $(SIM_XCHECK_PLUSARGS)
