LANES_BUILD := build/verif/lanes2

.PHONY: bench-lanes

# The sign-off bench runs the top at its default LANES = 4 and can't override parameters, so the
# same bench and runs are built here against a scratch copy of the top with LANES = 2.
bench-lanes:
	@rm -rf $(LANES_BUILD) && mkdir -p $(LANES_BUILD)/rtl
	@for file in $$(jq -r '.files[]' design.json); do cp $$file $(LANES_BUILD)/rtl/; done
	sed -i 's/parameter int LANES = 4/parameter int LANES = 2/' $(LANES_BUILD)/rtl/bandolier_scc.sv
	@! cmp -s rtl/bandolier_scc.sv $(LANES_BUILD)/rtl/bandolier_scc.sv \
		|| { echo "bench-lanes: LANES was not set in the copy of bandolier_scc.sv"; exit 1; }
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert -Itb \
		--top-module $$(jq -r '.bench.top' design.json) --Mdir $(LANES_BUILD)/obj \
		$$(jq -r '.files[]' design.json | sed 's|^rtl/|$(LANES_BUILD)/rtl/|') \
		$$(jq -r '.bench.files[]' design.json) > $(LANES_BUILD)/build.log 2>&1 \
		|| { tail -20 $(LANES_BUILD)/build.log; exit 1; }
	@period=$$(jq -r '.clocks[0].period_ns' design.json); failed=0; \
	while read -r run; do \
		log=$(LANES_BUILD)/$$(echo $$run | tr -d '+' | tr ' =' ',-').log; \
		$(LANES_BUILD)/obj/V$$(jq -r '.bench.top' design.json) $$run +period_ns=$$period > $$log 2>&1; \
		if grep -q -x "BENCH PASS" $$log && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $$log; then \
			echo "LANES=2 $$run: pass"; \
		else \
			echo "LANES=2 $$run: FAIL (log $$log)"; failed=1; \
		fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	exit $$failed
