UNIT_BUILD ?= build/unit
UNIT_AHB_SLAVE ?= rtl/top/txs_ahb_slave.sv

.PHONY: unit

# module tests, kept apart from the top bench, which compiles every file of tb/
unit:
	@mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -s txs_ahb_slave_unit -o $(UNIT_BUILD)/txs_ahb_slave_unit.vvp tb/unit/txs_ahb_slave_unit.sv \
	  rtl/common/txs_sync.sv rtl/common/txs_clock_gate.sv $(UNIT_AHB_SLAVE) scripts/sim/asap7_seq_cells.v
	@vvp -n $(UNIT_BUILD)/txs_ahb_slave_unit.vvp > $(UNIT_BUILD)/txs_ahb_slave_unit.log 2>&1; status=$$?; \
	cat $(UNIT_BUILD)/txs_ahb_slave_unit.log; \
	test $$status -eq 0 && grep -q '^UNIT PASS$$' $(UNIT_BUILD)/txs_ahb_slave_unit.log
