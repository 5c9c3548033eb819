# Top level: bench, coverage and mutants of a design description that sets
# another clk period or adds plusargs to every run (flow/bench_design.py),
# named with -D design=... It is run with --only design,bench,coverage,mutants
# and is no release configuration.
include = "signoff/read_until_filter_common.toml"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"
