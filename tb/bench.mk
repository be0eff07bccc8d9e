# TESTBENCH
.PHONY: bench

bench:
	tests/run_bench.sh

test: bench
