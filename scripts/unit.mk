UNIT_BUILD ?= build/unit
UNIT_AHB_SLAVE ?= rtl/top/txs_ahb_slave.sv
UNIT_MBIST_SEQUENCER ?= rtl/top/txs_mbist_sequencer.sv
UNIT_TESTS = txs_ahb_slave_unit txs_register_crossing_unit txs_mbist_status_unit

.PHONY: unit

# module tests, kept apart from the top bench, which compiles every file of tb/
unit:
	@mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -s txs_ahb_slave_unit -o $(UNIT_BUILD)/txs_ahb_slave_unit.vvp tb/unit/txs_ahb_slave_unit.sv \
	  rtl/common/txs_sync.sv rtl/common/txs_clock_gate.sv $(UNIT_AHB_SLAVE) scripts/sim/asap7_seq_cells.v
	iverilog -g2012 -s txs_register_crossing_unit -o $(UNIT_BUILD)/txs_register_crossing_unit.vvp \
	  tb/unit/txs_register_crossing_unit.sv rtl/common/txs_sync.sv rtl/common/txs_reset_sync.sv \
	  rtl/common/txs_clock_gate.sv $(UNIT_AHB_SLAVE) rtl/top/txs_register_core.sv scripts/sim/asap7_seq_cells.v
	iverilog -g2012 -s txs_mbist_status_unit -o $(UNIT_BUILD)/txs_mbist_status_unit.vvp \
	  tb/unit/txs_mbist_status_unit.sv rtl/common/txs_sync.sv $(UNIT_MBIST_SEQUENCER) rtl/top/txs_tap.sv
	@status=0; \
	for test in $(UNIT_TESTS); do \
	  vvp -n $(UNIT_BUILD)/$$test.vvp > $(UNIT_BUILD)/$$test.log 2>&1 || status=1; \
	  cat $(UNIT_BUILD)/$$test.log; \
	  grep -q '^UNIT PASS$$' $(UNIT_BUILD)/$$test.log || status=1; \
	done; \
	exit $$status
