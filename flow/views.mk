.PHONY: top-views

# timing models of the top, one session a corner so that no corner's delays reach another's model
top-views: top-final
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner $(TOP_STAGE) $(TOP_BUILD)/views/txs_top_$$corner.lib $(TOP_BUILD)/logs/views_$$corner.log \
	    flow/views.mk flow/common/stage.sh flow/common/platform.tcl flow/common/checks.tcl flow/top/views.tcl \
	    $(TOP_SDC_FILES) $(SLICE_VIEWS)/txs_slice_$$corner.lib $(TOP_BUILD)/final.odb.sha256 \
	    -- $(TOP_OPENROAD) flow/top/views.tcl || exit 1; \
	done
