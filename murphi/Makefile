MODELS := window_protocol window_loop
BUILD := ../build/murphi
THREADS := 2
TIME_LIMIT := 300
CC := cc
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: all faults findings clean

all: $(MODELS:%=check-%-0)

faults: $(MODELS:%=expect-%-1)

findings: $(MODELS:%=expect-%-2)

# variant N of a model is built with its FAULT constant set to N
define build_variant
	mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' $(1).m > $(BUILD)/$(1)_f$(2).m
	grep -q '^  FAULT: $(2);' $(BUILD)/$(1)_f$(2).m
	rumur --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$(1)_f$(2).c $(BUILD)/$(1)_f$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)_f$(2) $(BUILD)/$(1)_f$(2).c -lpthread
endef

check-%-0:
	$(call build_variant,$*,0)
	timeout $(TIME_LIMIT) $(BUILD)/$*_f0 > $(BUILD)/$*_f0.log 2>&1; status=$$?; \
	grep -E 'No error found|error\(s\) found|states, .* rules fired' $(BUILD)/$*_f0.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*_f0.log; then \
	  echo "FAIL $* (exit $$status), see $(BUILD)/$*_f0.log"; exit 1; fi; \
	echo "PASS $*"

# a broken variant passes only when the checker finds its counterexample
define expect_counterexample
	$(call build_variant,$(1),$(2))
	log=$(BUILD)/$(1)_f$(2).log; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1)_f$(2) > $$log 2>&1; status=$$?; \
	grep -m1 -E 'Assertion failed|violated|more than one cycle' $$log; \
	grep -E 'error\(s\) found|states, .* rules fired' $$log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error(s) found' $$log; then \
	  echo "FAIL $(1) variant $(2): no counterexample (exit $$status)"; exit 1; fi; \
	echo "COUNTEREXAMPLE $(1) variant $(2)"
endef

expect-%-1:
	$(call expect_counterexample,$*,1)

expect-%-2:
	$(call expect_counterexample,$*,2)

clean:
	rm -rf $(BUILD)
