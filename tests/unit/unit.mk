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

.PHONY: unit-engine

# block-vector engine with scoreboard, window, writer and output merge
ENGINE_BUILD := build/rtl-engine/unit
ENGINE_RTL := rtl/bandolier_engine.sv rtl/bandolier_engine_walker.sv rtl/bandolier_residual_fifo.sv \
	rtl/bandolier_issue.sv \
	rtl/bandolier_scoreboard.sv rtl/bandolier_window.sv rtl/bandolier_writer.sv rtl/bandolier_output.sv \
	rtl/bandolier_sram_256x128.sv models/fakeram_256x128.sv
ENGINE_BENCH := tests/unit/bandolier_engine_tb.sv
ENGINE_RUNS := +seed=1+prefetch=0 +seed=2+prefetch=1+split64=20+ctus_high=2 +seed=3+prefetch=1+out_busy=70 \
	+seed=4+prefetch=0+wb_idle=0+wb_stop=0 +seed=5+prefetch=1+res_idle=60+pal_idle=0 \
	+test=rate+out_busy=0+res_idle=0+pal_idle=0+wb_idle=0 +test=errors+seed=7 \
	+test=palette+out_busy=0+pal_idle=0 +seed=6+wb_stop=7+wb_idle=0+pal_idle=0+res_idle=0+ctus_high=2

unit-engine:
	mkdir -p $(ENGINE_BUILD)
	verilator --lint-only -Wall --top-module bandolier_engine $(ENGINE_RTL)
	verilator --lint-only -Wall --top-module bandolier_scoreboard $(ENGINE_RTL)
	verilator --lint-only -Wall --top-module bandolier_window $(ENGINE_RTL)
	verilator --lint-only -Wall --top-module bandolier_writer $(ENGINE_RTL)
	verilator --lint-only -Wall --top-module bandolier_output $(ENGINE_RTL)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert \
		--top-module bandolier_engine_tb --Mdir $(ENGINE_BUILD)/engine \
		$(ENGINE_RTL) $(ENGINE_BENCH) > $(ENGINE_BUILD)/engine.build.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/engine.build.log; exit 1; }
	rm -f $(ENGINE_BUILD)/engine.log
	for run in $(ENGINE_RUNS); do \
		$(ENGINE_BUILD)/engine/Vbandolier_engine_tb $$(echo $$run | sed 's/+/ +/g') \
			> $(ENGINE_BUILD)/engine.run.log 2>&1; \
		echo "$$run: $$(grep -E 'BENCH|FIGURE' $(ENGINE_BUILD)/engine.run.log | tr '\n' ' ')" \
			| tee -a $(ENGINE_BUILD)/engine.log; \
		grep -q -x "BENCH PASS" $(ENGINE_BUILD)/engine.run.log || exit 1; \
		! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(ENGINE_BUILD)/engine.run.log || exit 1; \
	done

.PHONY: unit-dispatch unit-builder

# cu dispatcher with its syntax fifo and unit check
DISPATCH_BUILD := build/rtl-front/unit
DISPATCH_RTL := rtl/bandolier_dispatch_fifo.sv rtl/bandolier_dispatch_unit_check.sv rtl/bandolier_dispatch.sv
DISPATCH_BENCH := tests/unit/bandolier_dispatch_tb.sv

unit-dispatch:
	mkdir -p $(DISPATCH_BUILD)
	verilator --lint-only -Wall --top-module bandolier_dispatch $(DISPATCH_RTL)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert \
		--top-module bandolier_dispatch_tb --Mdir $(DISPATCH_BUILD)/dispatch \
		$(DISPATCH_RTL) $(DISPATCH_BENCH) > $(DISPATCH_BUILD)/dispatch.build.log 2>&1 \
		|| { tail -20 $(DISPATCH_BUILD)/dispatch.build.log; exit 1; }
	$(DISPATCH_BUILD)/dispatch/Vbandolier_dispatch_tb | tee $(DISPATCH_BUILD)/dispatch.log
	grep -q -x "BENCH PASS" $(DISPATCH_BUILD)/dispatch.log
	! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(DISPATCH_BUILD)/dispatch.log

# palette builder with both predictor-list register files and the snapshot
BUILDER_BUILD := build/rtl-front/unit
BUILDER_RTL := rtl/bandolier_builder_palette.sv rtl/bandolier_builder_snapshot.sv rtl/bandolier_builder.sv \
	rtl/bandolier_regfile_64x64.sv models/fakeregfile_64x64.sv
BUILDER_BENCH := tests/unit/bandolier_builder_tb.sv

unit-builder:
	mkdir -p $(BUILDER_BUILD)
	verilator --lint-only -Wall --top-module bandolier_builder $(BUILDER_RTL)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert \
		--top-module bandolier_builder_tb --Mdir $(BUILDER_BUILD)/builder \
		$(BUILDER_RTL) $(BUILDER_BENCH) > $(BUILDER_BUILD)/builder.build.log 2>&1 \
		|| { tail -20 $(BUILDER_BUILD)/builder.build.log; exit 1; }
	$(BUILDER_BUILD)/builder/Vbandolier_builder_tb | tee $(BUILDER_BUILD)/builder.log
	grep -q -x "BENCH PASS" $(BUILDER_BUILD)/builder.log
	! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(BUILDER_BUILD)/builder.log

.PHONY: unit-palette

# index-map decoder and palette lanes at each lane count
PALETTE_BUILD := build/rtl-palette/unit
PALETTE_RTL := rtl/bandolier_dequantizer.sv rtl/bandolier_decoder.sv rtl/bandolier_transposer.sv \
	rtl/bandolier_lanes.sv rtl/bandolier_sram_256x32.sv rtl/bandolier_sram_256x128.sv \
	models/fakeram7_256x32.sv models/fakeram_256x128.sv
PALETTE_BENCH := tests/unit/bandolier_palette_tb.sv
PALETTE_LANES := 4 3 2
PALETTE_RUNS := +test=throughput +test=rate +test=clean +test=faults +test=faults,+verilator+seed+2 \
	+test=random,+verilator+seed+1 +test=random,+verilator+seed+2 +test=random,+verilator+seed+3 \
	+test=tail +test=late

unit-palette:
	mkdir -p $(PALETTE_BUILD)
	verilator --lint-only -Wall --top-module bandolier_decoder $(PALETTE_RTL)
	rm -f $(PALETTE_BUILD)/palette.log
	for lanes in $(PALETTE_LANES); do \
		verilator --lint-only -Wall -GLANES=$$lanes --top-module bandolier_lanes $(PALETTE_RTL) || exit 1; \
		verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert -GLANES=$$lanes \
			--top-module bandolier_palette_tb --Mdir $(PALETTE_BUILD)/lanes$$lanes \
			$(PALETTE_RTL) $(PALETTE_BENCH) > $(PALETTE_BUILD)/palette.build.log 2>&1 \
			|| { tail -20 $(PALETTE_BUILD)/palette.build.log; exit 1; }; \
		for run in $(PALETTE_RUNS); do \
			$(PALETTE_BUILD)/lanes$$lanes/Vbandolier_palette_tb $$(echo $$run | sed 's/,/ /g') \
				> $(PALETTE_BUILD)/palette.run.log 2>&1; \
			echo "LANES=$$lanes $$run: $$(grep -E 'BENCH|FIGURE' $(PALETTE_BUILD)/palette.run.log | tr '\n' ' ')" \
				| tee -a $(PALETTE_BUILD)/palette.log; \
			grep -q -x "BENCH PASS" $(PALETTE_BUILD)/palette.run.log || exit 1; \
			! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(PALETTE_BUILD)/palette.run.log || exit 1; \
		done; \
	done
