.PHONY: eco-checks-selftest

# the ECO's change count and grid comparison, on an unchanged copy and on bad ones
eco-checks-selftest:
	tests/eco/eco_checks.sh
