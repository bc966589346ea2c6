.PHONY: top-views

# timing models of the top, one session a corner so that no corner's delays reach another's model
top-views: top-final
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner $(TOP_STAGE) $(TOP_BUILD)/views/txs_top_$$corner.lib $(TOP_BUILD)/logs/views_$$corner.log \
	    flow/views.mk flow/common/stage.sh flow/common/platform.tcl flow/common/checks.tcl flow/top/views.tcl \
	    $(TOP_SDC_FILES) $(SLICE_VIEWS)/txs_slice_$$corner.lib $(TOP_BUILD)/final.odb.sha256 \
	    -- $(TOP_OPENROAD) flow/top/views.tcl || exit 1; \
	done

# clock arrival at the slice's port registers, one session a corner, which the top's tree aims at
.PHONY: slice-port-clocks
slice-port-clocks: slice-views
	for corner in SS FF; do \
	  $(SLICE_ENV) CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) PORT_CLOCKS=$(SLICE_BUILD)/views/txs_slice_port_clocks_$$corner.txt \
	    STAGE_SETTINGS=$(SLICE_VIEW_DB) $(STAGE) $(SLICE_BUILD)/views/txs_slice_port_clocks_$$corner.txt \
	    $(SLICE_BUILD)/logs/port_clocks_$$corner.log flow/views.mk flow/slice/port_clocks.tcl $(SLICE_SDC_FILES) \
	    $(SLICE_BUILD)/views/txs_slice_$$corner.lib -- $(OPENROAD) -threads $(THREADS) flow/slice/port_clocks.tcl || exit 1; \
	done
