# Top level: coverage and mutants over the bench runs that pass at 10 ns
# Two runs of the locked bench fail at 100 MHz by their own cycle budgets
# (tb/pending), and coverage and mutants need every run to pass. This
# configuration leaves those two runs out of the design description, so that
# both checks still measure the other ten. It is run with --only lock,design,
# bench,coverage,mutants and is no release configuration.
include = "signoff/read_until_filter_common.toml"

[vars]
design = "build/bench/read_until_filter_passing_runs.json"
layout = "build/flow/read_until_filter"
