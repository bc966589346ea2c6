THREADS ?= 4

SLICE_BUILD = build/txs_slice
SLICE_RTL = rtl/txs_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC ?= constraints/txs_slice_func.sdc
SLICE_SDC_FILES = $(SLICE_SDC) $(wildcard constraints/txs_slice.sdc)
SLICE_PINS = flow/slice/txs_slice.pins
SLICE_PERIOD = 1111
SLICE_COMMON = flow/slice.mk flow/common/stage.sh flow/common/platform.tcl flow/common/checks.tcl
SLICE_ENV = FLOW_DIR=flow BUILD_DIR=$(SLICE_BUILD) THREADS=$(THREADS) PIN_ORDER=$(SLICE_PINS) SDC_FILE=$(SLICE_SDC)
STAGE = flow/common/stage.sh
OPENROAD = openroad -no_init -no_splash -exit

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-views slice-pin-order

slice-synth:
	$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" CLOCK_PERIOD=$(SLICE_PERIOD) STAGE_SETTINGS="$(SLICE_PERIOD)" \
	  $(STAGE) $(SLICE_BUILD)/synth.v $(SLICE_BUILD)/logs/synth.log \
	  $(SLICE_COMMON) flow/slice/synth.tcl $(SLICE_RTL) -- yosys -c flow/slice/synth.tcl

slice-floorplan: slice-synth
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/logs/floorplan.log \
	  $(SLICE_COMMON) flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/grid.tcl $(SLICE_PINS) \
	  $(SLICE_BUILD)/synth.v.sha256 -- $(OPENROAD) flow/slice/floorplan.tcl

slice-pdn: slice-floorplan
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/pdn.odb $(SLICE_BUILD)/logs/pdn.log \
	  $(SLICE_COMMON) flow/slice/pdn.tcl flow/slice/grid.tcl \
	  $(SLICE_BUILD)/floorplan.odb.sha256 -- $(OPENROAD) flow/slice/pdn.tcl

slice-scan: slice-pdn
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/scan.odb $(SLICE_BUILD)/logs/scan.log \
	  $(SLICE_COMMON) flow/slice/scan.tcl flow/common/scan_swap.tcl \
	  $(SLICE_BUILD)/pdn.odb.sha256 -- $(OPENROAD) flow/slice/scan.tcl

slice-place: slice-scan
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/logs/place.log \
	  $(SLICE_COMMON) flow/slice/place.tcl flow/common/scan_stitch.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_BUILD)/scan.odb.sha256 -- $(OPENROAD) flow/slice/place.tcl
	PICTURE_DB=$(SLICE_BUILD)/place.odb PICTURE=$(SLICE_BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(STAGE) $(SLICE_BUILD)/reports/place.png $(SLICE_BUILD)/logs/place_picture.log \
	  flow/common/picture.tcl $(SLICE_BUILD)/place.odb.sha256 -- openroad -no_init -no_splash -gui flow/common/picture.tcl

# clock tree, timing repair at SS and FF, and detailed placement
slice-cts: slice-place
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/logs/cts.log \
	  $(SLICE_COMMON) flow/common/reports.tcl flow/slice/cts.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_BUILD)/place.odb.sha256 -- $(OPENROAD) flow/slice/cts.tcl

slice-grt: slice-cts
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/grt.odb $(SLICE_BUILD)/logs/grt.log \
	  $(SLICE_COMMON) flow/common/reports.tcl flow/slice/grt.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_BUILD)/cts.odb.sha256 -- $(OPENROAD) flow/slice/grt.tcl

slice-route: slice-grt
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/logs/route.log \
	  $(SLICE_COMMON) flow/common/reports.tcl flow/slice/route.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_BUILD)/grt.odb.sha256 -- $(OPENROAD) flow/slice/route.tcl

# timing repair on the routed slice, with its extracted parasitics, and incremental routing;
# the final stage takes it with SLICE_ROUTED=build/txs_slice/eco.odb
slice-eco: slice-route
	$(SLICE_ENV) $(STAGE) $(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/logs/eco.log \
	  $(SLICE_COMMON) flow/common/reports.tcl flow/common/eco.tcl flow/slice/eco.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_BUILD)/route.odb.sha256 -- $(OPENROAD) flow/slice/eco.tcl

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-timing

# final database, DEF, netlist, SDC, SPEF, GDS and picture
SLICE_ROUTED ?= $(SLICE_BUILD)/route.odb
SLICE_ROUTED_TARGET = slice-$(basename $(notdir $(SLICE_ROUTED)))
SLICE_KIT = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_KIT)/lef/fakeram_256x128.lef
SLICE_GDS = $(foreach vt,L R SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the kit has no layout of the fakeram macros, so they stay empty cells in the GDS
slice-final: $(SLICE_ROUTED_TARGET)
	$(SLICE_ENV) ROUTED_DB=$(SLICE_ROUTED) STAGE_SETTINGS=$(SLICE_ROUTED) \
	  $(STAGE) $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/logs/final.log \
	  $(SLICE_COMMON) flow/common/reports.tcl flow/slice/finish.tcl $(SLICE_SDC_FILES) \
	  $(SLICE_ROUTED).sha256 -- $(OPENROAD) flow/slice/finish.tcl
	$(STAGE) $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/logs/gds.log flow/common/gds.py $(SLICE_BUILD)/final.odb.sha256 \
	  -- $(PYTHON_EXE) flow/common/gds.py --def $(SLICE_BUILD)/final.def --top txs_slice \
	  --tech $(SLICE_KIT)/KLayout/asap7.lyt --lef $(SLICE_LEFS) --gds $(SLICE_GDS) \
	  --allow-empty 'fakeram.*' --out $(SLICE_BUILD)/final.gds
	PICTURE_DB=$(SLICE_BUILD)/final.odb PICTURE=$(SLICE_BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(STAGE) $(SLICE_BUILD)/reports/final.png $(SLICE_BUILD)/logs/final_picture.log \
	  flow/common/picture.tcl $(SLICE_BUILD)/final.odb.sha256 -- openroad -no_init -no_splash -gui flow/common/picture.tcl

# timing of the final slice with its extracted parasitics, one session a corner and mode
slice-timing: slice-final
	for mode in func shift; do for corner in SS FF; do \
	  $(SLICE_ENV) SDC_FILE=constraints/txs_slice_$$mode.sdc CORNER=$$corner MODE=$$mode \
	    $(STAGE) $(SLICE_BUILD)/reports/final_timing_$${mode}_$$corner.rpt $(SLICE_BUILD)/logs/timing_$${mode}_$$corner.log \
	    $(SLICE_COMMON) flow/common/reports.tcl flow/slice/timing.tcl constraints/txs_slice_$$mode.sdc constraints/txs_slice.sdc \
	    $(SLICE_BUILD)/final.odb.sha256 -- $(OPENROAD) flow/slice/timing.tcl || exit 1; \
	done; done

# abstract, timing models, netlist, SDC and SPEF for the top, one session a corner so that no
# corner's clock-to-output leaks into another's model
# CI and the early checks stop at placement and take the views from there. Another database
# can be named for the top to start from, such as SLICE_VIEW_DB=build/txs_slice/cts.odb.
ifneq ($(filter ci early,$(MAKECMDGOALS)),)
export SLICE_VIEW_DB = $(SLICE_BUILD)/place.odb
endif
SLICE_VIEW_DB ?= $(SLICE_BUILD)/final.odb
SLICE_VIEW_TARGET = $(filter slice-place slice-cts slice-grt slice-route slice-eco slice-final,slice-$(basename $(notdir $(SLICE_VIEW_DB))))

slice-views: $(SLICE_VIEW_TARGET)
	for corner in SS TT FF; do \
	  $(SLICE_ENV) CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) STAGE_SETTINGS=$(SLICE_VIEW_DB) \
	    $(STAGE) $(SLICE_BUILD)/views/txs_slice_$$corner.lib $(SLICE_BUILD)/logs/views_$$corner.log \
	    $(SLICE_COMMON) flow/slice/views.tcl $(SLICE_SDC_FILES) $(SLICE_VIEW_DB).sha256 \
	    -- $(OPENROAD) flow/slice/views.tcl || exit 1; \
	done

# the pin order is committed; run this after a port change and review the difference
slice-pin-order: slice-synth
	$(SLICE_ENV) PIN_ORDER=$(SLICE_PINS) $(OPENROAD) flow/slice/pin_order.tcl
