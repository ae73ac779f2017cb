FOURSTATE_BUILD := build/verif/fourstate

.PHONY: fourstate fourstate-selftest

# no control output unknown after both resets together and after each alone
fourstate:
	tests/fourstate/run.sh $(FOURSTATE_BUILD)/rtl

# a scratch copy without the reset of one control output must fail on that output
fourstate-selftest:
	! tests/fourstate/run.sh $(FOURSTATE_BUILD)/out_valid out_valid > /dev/null
	grep -q "^FOURSTATE FAIL: out_valid is x" $(FOURSTATE_BUILD)/out_valid/fourstate.log
	! tests/fourstate/run.sh $(FOURSTATE_BUILD)/axil_bvalid axil_bvalid > /dev/null
	grep -q "^FOURSTATE FAIL: axil_bvalid is x" $(FOURSTATE_BUILD)/axil_bvalid/fourstate.log
	@echo "fourstate self-test: both faults caught"
