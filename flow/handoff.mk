HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift mbist
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_SESSION = flow/handoff.mk flow/common/stage.sh flow/common/platform.tcl flow/common/checks.tcl

.PHONY: handoff handoff-slice handoff-top slice-pin-table handoff-liberty-check

# views of both levels from their final databases
handoff: handoff-slice handoff-top

# copy of a built file, made again only when the file has changed
handoff_copy = $(STAGE) $(2) $(HANDOFF)/logs/$(notdir $(2)).log $(1) -- cp $(1) $(2)

# The timing models and the abstract are copied from slice-views, which writes them from the final
# database unless SLICE_VIEW_DB names another. The kit has one set of extraction rules, so the SPEF
# files of the three corners are copies of the one extraction of the final stage.
handoff-slice: slice-final slice-views
	@test "$(SLICE_VIEW_DB)" = "$(SLICE_BUILD)/final.odb" || \
	  { echo "handoff: the slice views come from $(SLICE_VIEW_DB), not the final database" >&2; exit 1; }
	$(call handoff_copy,$(SLICE_BUILD)/final.gds,$(HANDOFF)/txs_slice/txs_slice.gds)
	$(call handoff_copy,$(SLICE_BUILD)/views/txs_slice.lef,$(HANDOFF)/txs_slice/txs_slice.lef)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(SLICE_BUILD)/views/txs_slice_$$corner.lib,$(HANDOFF)/txs_slice/txs_slice_$$corner.lib) || exit 1; \
	  $(call handoff_copy,$(SLICE_BUILD)/final.spef,$(HANDOFF)/txs_slice/txs_slice_$$corner.spef) || exit 1; \
	done
	THREADS=$(THREADS) DESIGN_DB=$(SLICE_BUILD)/final.odb NETLIST=$(HANDOFF)/txs_slice/txs_slice.v \
	  $(STAGE) $(HANDOFF)/txs_slice/txs_slice.v $(HANDOFF)/logs/txs_slice.v.log \
	  $(HANDOFF_SESSION) flow/handoff/netlist.tcl $(SLICE_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	THREADS=$(THREADS) DESIGN_DB=$(SLICE_BUILD)/final.odb NETLIST=$(HANDOFF)/txs_slice/txs_slice_phys.v PHYSICAL=1 \
	  $(STAGE) $(HANDOFF)/txs_slice/txs_slice_phys.v $(HANDOFF)/logs/txs_slice_phys.v.log \
	  $(HANDOFF_SESSION) flow/handoff/netlist.tcl $(SLICE_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	for mode in $(HANDOFF_MODES); do \
	  FLOW_DIR=flow THREADS=$(THREADS) DESIGN_DB=$(SLICE_BUILD)/final.odb MACROS=fakeram_256x128 BLOCK_LIBERTY= \
	    SPEF=$(SLICE_BUILD)/final.spef SDC_FILE=constraints/txs_slice_$$mode.sdc SDC=$(HANDOFF)/txs_slice/txs_slice_$$mode.sdc \
	    $(STAGE) $(HANDOFF)/txs_slice/txs_slice_$$mode.sdc $(HANDOFF)/logs/txs_slice_$$mode.sdc.log \
	    $(HANDOFF_SESSION) flow/handoff/sdc.tcl constraints/txs_slice_$$mode.sdc constraints/txs_slice.sdc \
	    $(SLICE_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl || exit 1; \
	done

# The top's timing models are those of top-views, written with the slice's final models. Its SPEF
# files are copies of one extraction, as the slice's are. Its abstract leaves the keep-out and the
# PLL pad open, since the chip places the PLL there.
handoff-top: top-gds top-views
	@test "$(SLICE_VIEWS)" = "$(SLICE_BUILD)/views" -a "$(SLICE_VIEW_DB)" = "$(SLICE_BUILD)/final.odb" || \
	  { echo "handoff: the top is timed with $(SLICE_VIEWS) from $(SLICE_VIEW_DB), not the final slice views" >&2; exit 1; }
	$(call handoff_copy,$(TOP_BUILD)/final.gds,$(HANDOFF)/txs_top/txs_top.gds)
	$(STAGE) $(HANDOFF)/txs_top/txs_top.lef $(HANDOFF)/logs/txs_top.lef.log scripts/handoff/lef_openings.py \
	  $(TOP_BUILD)/views/txs_top.lef $(TOP_BUILD)/final.def -- python3 scripts/handoff/lef_openings.py \
	  --lef $(TOP_BUILD)/views/txs_top.lef --def $(TOP_BUILD)/final.def --out $(HANDOFF)/txs_top/txs_top.lef
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(TOP_BUILD)/views/txs_top_$$corner.lib,$(HANDOFF)/txs_top/txs_top_$$corner.lib) || exit 1; \
	  $(call handoff_copy,$(TOP_BUILD)/views/txs_top.spef,$(HANDOFF)/txs_top/txs_top_$$corner.spef) || exit 1; \
	done
	THREADS=$(THREADS) DESIGN_DB=$(TOP_BUILD)/final.odb NETLIST=$(HANDOFF)/txs_top/txs_top.v \
	  $(STAGE) $(HANDOFF)/txs_top/txs_top.v $(HANDOFF)/logs/txs_top.v.log \
	  $(HANDOFF_SESSION) flow/handoff/netlist.tcl $(TOP_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	THREADS=$(THREADS) DESIGN_DB=$(TOP_BUILD)/final.odb NETLIST=$(HANDOFF)/txs_top/txs_top_phys.v PHYSICAL=1 \
	  $(STAGE) $(HANDOFF)/txs_top/txs_top_phys.v $(HANDOFF)/logs/txs_top_phys.v.log \
	  $(HANDOFF_SESSION) flow/handoff/netlist.tcl $(TOP_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl
	for mode in $(HANDOFF_MODES); do \
	  FLOW_DIR=flow THREADS=$(THREADS) DESIGN_DB=$(TOP_BUILD)/final.odb MACROS="fakeram7_128x64 fakeram7_64x256" \
	    BLOCK_LIBERTY=$(SLICE_VIEWS)/txs_slice_SS.lib SPEF=$(TOP_BUILD)/views/txs_top.spef \
	    SDC_FILE=constraints/txs_top_$$mode.sdc SDC=$(HANDOFF)/txs_top/txs_top_$$mode.sdc \
	    $(STAGE) $(HANDOFF)/txs_top/txs_top_$$mode.sdc $(HANDOFF)/logs/txs_top_$$mode.sdc.log \
	    $(HANDOFF_SESSION) flow/handoff/sdc.tcl constraints/txs_top_$$mode.sdc constraints/txs_top.sdc \
	    $(SLICE_VIEWS)/txs_slice_SS.lib $(TOP_BUILD)/final.odb.sha256 -- $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl || exit 1; \
	done

# the committed pin table, from the final slice and the top's netlist
slice-pin-table: slice-final top-final
	openroad -python -exit scripts/handoff/slice_pins.py --slice-db $(SLICE_BUILD)/final.odb \
	  --top-netlist $(TOP_BUILD)/final.v --lef $(TOP_LEFS) --out doc/slice_pins.rst

# slack of one boundary path each way, timed flat and with the slice's Liberty model, in func mode
# The flat side is loaded by the physical checks' script, which reads a run folder of each level,
# so the hand-off netlists and SPEF files are linked into that layout.
HANDOFF_CHECK = $(HANDOFF)/liberty_check
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(THREADS)

handoff-liberty-check: handoff
	$(MAKE) --no-print-directory \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT RVT SLVT,$(PHYS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	rm -rf $(HANDOFF_CHECK) $(HANDOFF)/liberty_check.txt
	for level in txs_slice txs_top; do \
	  mkdir -p $(HANDOFF_CHECK)/$$level/layout $(HANDOFF_CHECK)/$$level/parasitics || exit 1; \
	  ln -s $(abspath $(HANDOFF))/$$level/$$level.v $(HANDOFF_CHECK)/$$level/layout/final.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -s $(abspath $(HANDOFF))/$$level/$${level}_$$corner.spef $(HANDOFF_CHECK)/$$level/parasitics/$$corner.spef || exit 1; \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do for side in flat liberty; do \
	  log=$(HANDOFF_CHECK)/$${side}_$$corner.log; \
	  CHECK_SIDE=$$side CHECK_PATHS=$(HANDOFF_CHECK)/paths.txt CHECK_FLAT_FIGURES=$(HANDOFF_CHECK)/flat_$$corner.txt \
	    CHECK_RESULT=$(HANDOFF_CHECK)/$$corner.txt CHECK_SLICE_LIBERTY=$(HANDOFF)/txs_slice/txs_slice_$$corner.lib \
	    PHYS_CORNER=$$corner PHYS_MODE=func PHYS_LIBERTY=$(PHYS_LIBERTY) \
	    PHYS_SLICE_RUN=$(HANDOFF_CHECK)/txs_slice PHYS_TOP_RUN=$(HANDOFF_CHECK)/txs_top \
	    $(HANDOFF_STA) scripts/handoff/liberty_check.tcl > $$log 2>&1 || \
	    { grep '^FAIL ' $$log; echo "handoff-liberty-check: the $$side session at $$corner failed, log $$log" >&2; exit 1; }; \
	done; done
	{ echo "Slack in ps, flat and with the slice's Liberty model. The difference is Liberty minus flat, so a positive one means the model is optimistic."; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner).txt); } > $(HANDOFF)/liberty_check.txt
	cat $(HANDOFF)/liberty_check.txt
