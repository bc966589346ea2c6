PHYS_BUILD ?= build/physcheck
PHYS_THREADS ?= 2
PHYS_TIMEOUT ?= 1800

# sign-off runs and routed databases of both levels
PHYS_SLICE_RUN ?= build/signoff/txs_slice
PHYS_TOP_RUN ?= build/signoff/txs_top
PHYS_SLICE_DB ?= build/txs_slice/final.odb
PHYS_TOP_DB ?= build/txs_top/final.odb

PHYS_ENV = PHYS_LIBERTY=$(PHYS_LIBERTY) PHYS_SLICE_RUN=$(PHYS_SLICE_RUN) PHYS_TOP_RUN=$(PHYS_TOP_RUN)
PHYS_STA = timeout $(PHYS_TIMEOUT) sta -no_init -no_splash -exit -threads $(PHYS_THREADS)
PHYS_OPENROAD = timeout $(PHYS_TIMEOUT) openroad -no_init -no_splash -exit -threads $(PHYS_THREADS)

# A session that ends with a status other than 1 has not judged everything (124 is the time-out).
PHYS_STATUS = if [ $$status -ne 0 ] && { [ $$status -ne 1 ] || ! grep -qE '^FAIL ' $$log; }; then \
	  echo "FAIL $$name: the session ended with status $$status, see $$log"; fi

.PHONY: phys phys-timing phys-floorplan phys-ir

phys:
	@failed=0; for check in phys-timing phys-floorplan phys-ir; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "phys: $$failed of 3 checks failed"; test $$failed -eq 0

# The clock gate's falling arc carries a condition under which OpenSTA passes no rising edge while
# SE holds the gate open, so shift mode would leave the gated registers untimed. The copy drops it.
PHYS_LIBERTY = $(PHYS_BUILD)/liberty
PHYS_CORNERS ?= SS FF
PHYS_SEQ_LIBS = $(foreach corner,$(PHYS_CORNERS),$(foreach vt,LVT RVT SLVT,$(PHYS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(PHYS_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)";/ ? 0 : 1)' $<
	! perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)";/ ? 0 : 1)' $@.part
	mv $@.part $@

# flat timing of the top with every slice instance, one session per mode and corner
PHYS_MODES ?= func shift mbist
PHYS_MIN_SLACK_PS ?= 0

phys-timing: $(PHYS_SEQ_LIBS)
	@mkdir -p $(PHYS_BUILD)/timing
	@failed=0; for mode in $(PHYS_MODES); do for corner in $(PHYS_CORNERS); do \
	  name="flat $$mode $$corner"; log=$(PHYS_BUILD)/timing/$${mode}_$$corner.log; start=$$(date +%s); \
	  $(PHYS_ENV) PHYS_MODE=$$mode PHYS_CORNER=$$corner PHYS_REPORTS=$(PHYS_BUILD)/timing/paths \
	    PHYS_MIN_SLACK_PS=$(PHYS_MIN_SLACK_PS) $(PHYS_STA) scripts/phys/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  $(PHYS_STATUS); \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  echo "$$name: $$(( $$(date +%s) - start )) s, log $$log"; \
	done; done; \
	test $$failed -eq 0

# slice utilization, channels and SLVT share from the routed databases, and clock arrival at the
# registers on both sides of every slice boundary from the flat design at SS in func mode
PHYS_UTILIZATION_PCT ?= 54
PHYS_UTILIZATION_TOLERANCE ?= 1
PHYS_CHANNEL_UM ?= 10
PHYS_SLVT_PCT ?= 35
# empty gives 5% of the core_clk period, at least 30 ps
PHYS_PORT_SKEW_PS ?=

phys-floorplan: $(PHYS_SEQ_LIBS)
	@mkdir -p $(PHYS_BUILD)/floorplan
	@failed=0; name="floorplan"; log=$(PHYS_BUILD)/floorplan/databases.log; start=$$(date +%s); \
	PHYS_SLICE_DB=$(PHYS_SLICE_DB) PHYS_TOP_DB=$(PHYS_TOP_DB) PHYS_UTILIZATION_PCT=$(PHYS_UTILIZATION_PCT) \
	  PHYS_UTILIZATION_TOLERANCE=$(PHYS_UTILIZATION_TOLERANCE) PHYS_CHANNEL_UM=$(PHYS_CHANNEL_UM) PHYS_SLVT_PCT=$(PHYS_SLVT_PCT) \
	  $(PHYS_OPENROAD) scripts/phys/floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|figure) ' $$log; \
	$(PHYS_STATUS); \
	[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	echo "$$name: $$(( $$(date +%s) - start )) s, log $$log"; \
	name="port clocks"; log=$(PHYS_BUILD)/floorplan/port_clocks.log; start=$$(date +%s); \
	$(PHYS_ENV) PHYS_MODE=func PHYS_CORNER=SS PHYS_PORT_SKEW_PS=$(PHYS_PORT_SKEW_PS) \
	  $(PHYS_STA) scripts/phys/port_clocks.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|figure) ' $$log; \
	$(PHYS_STATUS); \
	[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	echo "$$name: $$(( $$(date +%s) - start )) s, log $$log"; \
	test $$failed -eq 0

# IR drop per slice instance and rail from both levels' sign-off runs, with the grid tables and maps
PHYS_IR_PCT ?= 3.0
PHYS_IR_SCALE ?= 1.25
PHYS_IR_CORNER ?= TT

phys-ir:
	@mkdir -p $(PHYS_BUILD)/ir
	@name="ir"; log=$(PHYS_BUILD)/ir/ir.log; start=$$(date +%s); \
	timeout $(PHYS_TIMEOUT) openroad -python -exit scripts/phys/ir.py \
	  --slice-run $(PHYS_SLICE_RUN) --top-run $(PHYS_TOP_RUN) --slice-db $(PHYS_SLICE_DB) --top-db $(PHYS_TOP_DB) \
	  --limit-pct $(PHYS_IR_PCT) --scale $(PHYS_IR_SCALE) --corner $(PHYS_IR_CORNER) --slice-limits signoff/txs_slice.limits.toml \
	  --out $(PHYS_BUILD)/ir > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|figure|assume) ' $$log; \
	$(PHYS_STATUS); \
	echo "$$name: $$(( $$(date +%s) - start )) s, log $$log"; \
	test $$status -eq 0
