tests/cases/bench_assertion_tb.sv
