THREADS ?= 4

TOP_BUILD = build/txs_top
TOP_RTL = rtl/txs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/txs_top_func.sdc
TOP_SDC_FILES = $(TOP_SDC) $(wildcard constraints/txs_top.sdc)
TOP_PERIOD = 1111
SLICE_VIEWS ?= build/txs_slice/views
TOP_VIEWS = $(SLICE_VIEWS)/txs_slice.lef $(SLICE_VIEWS)/txs_slice_SS.lib
# another SLICE_VIEWS folder (a stand-in abstract) is taken as it is
TOP_VIEW_TARGET = $(if $(filter build/txs_slice/views,$(SLICE_VIEWS)),slice-views)
TOP_BUMPS = signoff/txs_top.bumps.toml
TOP_COMMON = flow/top.mk flow/common/stage.sh flow/common/platform.tcl flow/common/checks.tcl
TOP_ENV = FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS)
TOP_STAGE = flow/common/stage.sh
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-place

top-synth:
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD=$(TOP_PERIOD) STAGE_SETTINGS="$(TOP_PERIOD)" \
	  $(TOP_STAGE) $(TOP_BUILD)/synth.v $(TOP_BUILD)/logs/synth.log \
	  $(TOP_COMMON) flow/top/synth.tcl $(TOP_RTL) -- yosys -c flow/top/synth.tcl

top-floorplan: top-synth $(TOP_VIEW_TARGET)
	$(TOP_ENV) $(TOP_STAGE) $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/logs/floorplan.log \
	  $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_VIEWS) \
	  $(TOP_BUILD)/synth.v.sha256 -- $(TOP_OPENROAD) flow/top/floorplan.tcl

# the bump sources are written beside the grid, because they sit on its M9 straps
top-pdn: top-floorplan
	$(TOP_ENV) $(TOP_STAGE) $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/logs/pdn.log \
	  $(TOP_COMMON) flow/top/pdn.tcl $(TOP_BUILD)/floorplan.odb.sha256 -- $(TOP_OPENROAD) flow/top/pdn.tcl
	$(TOP_STAGE) $(TOP_BUILD)/reports/bumps.txt $(TOP_BUILD)/logs/bumps.log flow/top/bumps.py $(TOP_BUILD)/pdn.odb.sha256 \
	  -- openroad -python -exit flow/top/bumps.py $(TOP_BUILD)/pdn.odb $(TOP_BUMPS) $(TOP_BUILD)/reports/bumps.txt

top-scan: top-pdn
	$(TOP_ENV) $(TOP_STAGE) $(TOP_BUILD)/scan.odb $(TOP_BUILD)/logs/scan.log \
	  $(TOP_COMMON) flow/top/scan.tcl flow/common/scan_swap.tcl \
	  $(TOP_BUILD)/pdn.odb.sha256 -- $(TOP_OPENROAD) flow/top/scan.tcl

# each core_clk chain holds at most this many flops, or the stage fails
TOP_CHAIN_LIMIT ?= 1200

top-place: top-scan
	$(TOP_ENV) CHAIN_LIMIT=$(TOP_CHAIN_LIMIT) STAGE_SETTINGS="$(TOP_CHAIN_LIMIT)" \
	  $(TOP_STAGE) $(TOP_BUILD)/place.odb $(TOP_BUILD)/logs/place.log \
	  $(TOP_COMMON) flow/top/place.tcl flow/common/scan_stitch.tcl $(TOP_SDC_FILES) $(TOP_VIEWS) \
	  $(TOP_BUILD)/scan.odb.sha256 -- $(TOP_OPENROAD) flow/top/place.tcl
	PICTURE_DB=$(TOP_BUILD)/place.odb PICTURE=$(TOP_BUILD)/reports/place.png PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	  $(TOP_STAGE) $(TOP_BUILD)/reports/place.png $(TOP_BUILD)/logs/place_picture.log \
	  flow/common/picture.tcl $(TOP_BUILD)/place.odb.sha256 -- openroad -no_init -no_splash -gui flow/common/picture.tcl


.PHONY: top-cts top-grt top-route top-eco top-final top-gds

TOP_TIMING = flow/common/reports.tcl flow/top/timing.tcl $(TOP_SDC_FILES) $(TOP_VIEWS) $(SLICE_VIEWS)/txs_slice_FF.lib
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_KIT)/lef/fakeram7_128x64.lef $(TOP_KIT)/lef/fakeram7_64x256.lef $(SLICE_VIEWS)/txs_slice.lef
# the slice's own layout, under a name apart from slice.mk's list of cell layouts
TOP_SLICE_LAYOUT ?= build/txs_slice/final.gds
TOP_GDS = $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_LAYOUT)

# clock tree, with the slices and SRAMs balanced against the top's registers, and repair at SS and FF
top-cts: top-place $(if $(TOP_VIEW_TARGET),slice-port-clocks)
	$(TOP_ENV) $(TOP_STAGE) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/logs/cts.log \
	  $(TOP_COMMON) $(TOP_TIMING) flow/top/cts.tcl $(SLICE_VIEWS)/txs_slice_port_clocks_SS.txt $(SLICE_VIEWS)/txs_slice_port_clocks_FF.txt \
	  $(TOP_BUILD)/place.odb.sha256 -- $(TOP_OPENROAD) flow/top/cts.tcl

top-grt: top-cts
	$(TOP_ENV) $(TOP_STAGE) $(TOP_BUILD)/grt.odb $(TOP_BUILD)/logs/grt.log \
	  $(TOP_COMMON) $(TOP_TIMING) flow/top/grt.tcl \
	  $(TOP_BUILD)/cts.odb.sha256 -- $(TOP_OPENROAD) flow/top/grt.tcl

# The router's result depends on its thread count, so the routing stages pin their own.
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_ENV = $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) STAGE_SETTINGS="threads $(TOP_ROUTE_THREADS)"

top-route: top-grt
	$(TOP_ROUTE_ENV) $(TOP_STAGE) $(TOP_BUILD)/route.odb $(TOP_BUILD)/logs/route.log \
	  $(TOP_COMMON) flow/top/route.tcl \
	  $(TOP_BUILD)/grt.odb.sha256 -- $(TOP_OPENROAD) flow/top/route.tcl

# timing and routing fixes on the routed database, extracted
top-eco: top-route
	$(TOP_ROUTE_ENV) $(TOP_STAGE) $(TOP_BUILD)/eco.odb $(TOP_BUILD)/logs/eco.log \
	  $(TOP_COMMON) $(TOP_TIMING) flow/top/eco.tcl \
	  $(TOP_BUILD)/route.odb.sha256 -- $(TOP_OPENROAD) flow/top/eco.tcl

top-final: top-eco
	$(TOP_ENV) FINAL_SOURCE=eco $(TOP_STAGE) $(TOP_BUILD)/final.odb $(TOP_BUILD)/logs/final.log \
	  $(TOP_COMMON) $(TOP_TIMING) flow/top/final.tcl \
	  $(TOP_BUILD)/eco.odb.sha256 -- $(TOP_OPENROAD) flow/top/final.tcl
	PICTURE_DB=$(TOP_BUILD)/final.odb PICTURE=$(TOP_BUILD)/reports/final.png PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	  $(TOP_STAGE) $(TOP_BUILD)/reports/final.png $(TOP_BUILD)/logs/final_picture.log \
	  flow/common/picture.tcl $(TOP_BUILD)/final.odb.sha256 -- openroad -no_init -no_splash -gui flow/common/picture.tcl

# the kit has no layout for the fakeram macros, so they stay empty cells as in the slice
top-gds: top-final
	$(TOP_STAGE) $(TOP_BUILD)/final.gds $(TOP_BUILD)/logs/gds.log flow/common/gds.py $(TOP_GDS) \
	  $(TOP_BUILD)/final.odb.sha256 \
	  -- $(PYTHON_EXE) flow/common/gds.py --def $(TOP_BUILD)/final.def --top txs_top \
	  --tech $(TOP_KIT)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(TOP_GDS) \
	  --allow-empty 'fakeram.*' --out $(TOP_BUILD)/final.gds
