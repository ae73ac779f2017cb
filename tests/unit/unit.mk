REGISTERS_BUILD := build/rtl-infra/unit

.PHONY: unit-registers

# register block with both reset synchronizers
REGISTERS_RTL := rtl/bandolier_reset_sync.sv rtl/bandolier_registers.sv
REGISTERS_BENCH := tests/unit/registers_tb.sv

unit-registers:
	mkdir -p $(REGISTERS_BUILD)
	verilator --lint-only -Wall rtl/bandolier_reset_sync.sv
	verilator --lint-only -Wall rtl/bandolier_registers.sv
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert \
		--top-module registers_tb --Mdir $(REGISTERS_BUILD)/registers \
		$(REGISTERS_RTL) $(REGISTERS_BENCH) > $(REGISTERS_BUILD)/registers.build.log 2>&1 \
		|| { tail -20 $(REGISTERS_BUILD)/registers.build.log; exit 1; }
	$(REGISTERS_BUILD)/registers/Vregisters_tb | tee $(REGISTERS_BUILD)/registers.log
	grep -q -x "BENCH PASS" $(REGISTERS_BUILD)/registers.log
	! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(REGISTERS_BUILD)/registers.log
