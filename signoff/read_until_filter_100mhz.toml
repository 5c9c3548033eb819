# Top level at its peak workload, the testbench's sustained run
# Each cluster is given the power of its own peak run by name, since the
# command gives a hardened block none when no run of its own has judged its
# GDS.
include = "signoff/read_until_filter_common.toml"

[vars]
design = "design.json"
layout = "build/flow/read_until_filter"

# The reference load over the 50 ns configuration clock takes 13,187 more
# cycles at 100 MHz than at 82.5 MHz (256,190 cycles in the run against
# 243,003), so power is taken from that many cycles into the run to its end:
# release 2.1's whole run, in cycles.
[power]
workload = "+test=workload"
from_ns = 131870
macro_mw.pe_cluster = 33.233

# Energy per cycle at most 5% above release 2.1's: 150.04 mW x 100 / 82.5 x 1.05
[[goal]]
figure = "power_mw"
max = 190.96

# Faults of the new flag
# The sign-off command's mutant draw need not reach the flag's logic, so each
# of these changes it, and the bench's flat_seen run must fail.
[[fault]]
patch = "tests/cases/faults/flat_seen_clear_wins.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_set.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_any_result.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_stale_bit.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_reset.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_reset_one.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_clear.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_clear_any_write.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_clear_bit2.patch"
fails = "bench:run/test=raw,flat_seen"

[[fault]]
patch = "tests/cases/faults/flat_seen_read_bit4.patch"
fails = "bench:run/test=raw,flat_seen"

# A design that stalls must end the test by its watchdog, which the bench
# sets as a time budget. Its queue test then waits for a result
# that never comes, with no other check failing first.
[[fault]]
patch = "tests/cases/faults/result_never_valid.patch"
fails = "bench:run/test=queue"
