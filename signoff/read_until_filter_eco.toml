# Release 2.1 at its peak workload: release 2.0's routed top after the
# metal-only ECO of eco/release-2.1.patch on its spare cells
include = "signoff/read_until_filter_common.toml"
name = "read_until_filter_eco"

[vars]
design = "build/eco/source/read_until_filter.json"
layout = "build/flow/read_until_filter_eco"

[power]
macro_mw.pe_cluster = 28.179

# Within release 2.0's peak goal
[[goal]]
figure = "power_mw"
max = 184.96

# What the ECO keeps of release 2.0's routed top
# Every cell stays as and where it is, fill and decap included, and via3 and
# the layers above keep their shapes. The one spare flop that the ECO uses
# joins the leaf net clknet_leaf_35_clock_west_tap6039 of the clock tree as a
# new sink, so the tree's sinks differ by that flop alone.
[frozen]
start = "build/flow/read_until_filter/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
except = ["spare_04_00"]
reason = "the flop flat_seen is the spare flop spare_04_00, clocked from an existing leaf net of the tree"

# Bounds of the ECO, derived in runs/2026-12-22-eco-release-2.1.rst: no
# cell is added, removed, moved or resized, and only the 23 nets whose
# connections the patch changes (14 of release 2.0 and 9 new) are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# Faults of the new flag
# The sign-off command's mutant draw holds none in the flag's logic, so each
# of these changes it in the patched copy, and the bench's flat_seen run must fail.
[[fault]]
patch = "tests/cases/faults/flat_seen_clear_wins.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_set.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_any_result.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_stale_bit.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_reset.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_reset_one.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_no_clear.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_clear_any_write.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_clear_bit2.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"

[[fault]]
patch = "tests/cases/faults/flat_seen_read_bit4.patch"
fails = "bench:run/test=raw,flat_seen,cases=cases"
