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

# abstract and timing models for the top, one session a corner so that no corner's
# clock-to-output leaks into another's model
SLICE_VIEW_DB ?= $(SLICE_BUILD)/place.odb

slice-views: slice-place
	for corner in SS TT FF; do \
	  $(SLICE_ENV) CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) STAGE_SETTINGS=$(SLICE_VIEW_DB) \
	    $(STAGE) $(SLICE_BUILD)/views/txs_slice_$$corner.lib $(SLICE_BUILD)/logs/views_$$corner.log \
	    $(SLICE_COMMON) flow/slice/views.tcl $(SLICE_SDC_FILES) $(SLICE_VIEW_DB).sha256 \
	    -- $(OPENROAD) flow/slice/views.tcl || exit 1; \
	done

# the pin order is committed; run this after a port change and review the difference
slice-pin-order: slice-synth
	$(SLICE_ENV) PIN_ORDER=$(SLICE_PINS) $(OPENROAD) flow/slice/pin_order.tcl
