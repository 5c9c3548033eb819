#!/usr/bin/env python3
"""Self-check of the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import ruf_model as model  # noqa: E402


# brute-force DTW

def brute_force_rows(query, reference):
    """Every row of D, one cell at a time, with the PE's own, diagonal and upstream operands."""
    rows = []
    previous = None
    for index, event in enumerate(query):
        row = []
        for column, level in enumerate(reference):
            up = row[column - 1] if column else model.SATURATED
            if index == 0:
                own = 0
                diagonal = 0
            else:
                own = previous[column]
                diagonal = previous[column - 1] if column else model.SATURATED
            row.append(model.sat16(abs(event - level) + min(own, diagonal, up)))
        rows.append(row)
        previous = row
    return rows


def lowest(row):
    cost = min(row)
    return cost, row.index(cost)


def check_dtw(bad):
    failures = []
    generator = random.Random(1)
    trials = []
    for _ in range(300):
        rows = generator.randint(1, 12)
        columns = generator.randint(1, 40)
        alphabet = generator.choice((4, 16, 256))
        query = [generator.randrange(alphabet) for _ in range(rows)]
        reference = [generator.randrange(alphabet) for _ in range(columns)]
        trials.append((query, reference))
    for _ in range(6):
        query = [generator.randrange(256) for _ in range(model.EVENTS)]
        reference = [generator.randrange(256) for _ in range(generator.randint(20, 60))]
        trials.append((query, reference))
    trials.append(([0] * 3, [255] * 5))
    trials.append(([255] * model.EVENTS, [0] * 8))

    for number, (query, reference) in enumerate(trials):
        fast = [int(value) for value in model.dtw_last_row(query, reference)]
        if bad and number == 0:
            query = list(query)
            query[-1] ^= 1
        expected = brute_force_rows(query, reference)[-1]
        if fast != expected:
            failures.append("dtw trial %d: last row differs from brute force" % number)
            continue
        if model.subsequence_dtw(query, reference) != lowest(expected):
            failures.append("dtw trial %d: cost or position differs" % number)

    # largest reachable cost
    cost, _ = model.subsequence_dtw([255] * model.EVENTS, [0] * 8)
    if cost != 256 * 255:
        failures.append("dtw: all-255 query against zeros gives %d, expected 65280" % cost)
    return failures


# chain against plain DTW

def planted_query(generator, reference, end):
    """A 256-event copy of the reference that ends at position end, with dwells."""
    positions = []
    position = end
    while len(positions) < model.EVENTS:
        dwell = generator.choice((1, 1, 2, 2, 3))
        positions.extend([max(position, 0)] * dwell)
        position -= 1
    positions = positions[:model.EVENTS][::-1]
    return [min(255, max(0, reference[spot] + generator.randint(-2, 2))) for spot in positions]


def check_chain(bad):
    failures = []
    generator = random.Random(2)
    for pe_count in (24, 28, 32, 36):
        chain = 4 * pe_count
        lengths = [4, 8, 12, chain - 4, chain, chain + 4, 2 * chain + 8, 3 * chain - 4, 1000]
        lengths += [4 * generator.randint(1, 400) for _ in range(6)]
        lengths.append(model.MAX_LENGTH)

        for length in lengths:
            layout = model.Layout(length, pe_count)
            reference = [generator.randrange(256) for _ in range(length)]
            queries = [[generator.randrange(256) for _ in range(model.EVENTS)]]

            # match ending in each cluster's part of the last tile
            for cluster in range(4):
                first, last = layout.cluster_range(layout.tiles - 1, cluster)
                queries.append(planted_query(generator, reference, (first + last) // 2))
                queries.append(planted_query(generator, reference, last))
            if length == model.MAX_LENGTH:
                queries = queries[:3] + queries[-2:]

            for number, query in enumerate(queries):
                plain = model.subsequence_dtw(query, reference)
                used = reference
                if bad and pe_count == 32 and length == chain and number == 1:
                    used = list(reference)
                    used[plain[1]] ^= 0x40
                chained = model.chain_dtw(query, used, pe_count)
                if chained != plain:
                    failures.append("chain P=%d L=%d query %d: chain %r, plain %r"
                                    % (pe_count, length, number, chained, plain))

        # equal costs in several tiles and clusters
        period = 4 * generator.randint(3, 20)
        motif = [generator.randrange(256) for _ in range(period)]
        for length in (3 * chain + 40, 1000):
            length -= length % 4
            reference = [motif[spot % period] for spot in range(length)]
            query = [motif[spot % period] for spot in range(model.EVENTS)]
            plain = model.subsequence_dtw(query, reference)
            chained = model.chain_dtw(query, reference, pe_count)
            if chained != plain:
                failures.append("chain P=%d ties L=%d: chain %r, plain %r"
                                % (pe_count, length, chained, plain))
            if plain[0] != 0:
                failures.append("chain P=%d ties: periodic match has cost %d" % (pe_count, plain[0]))
    return failures


def check_layout(bad):
    failures = []
    for pe_count in (24, 28, 32, 36):
        for length in (4, 100, 1000, 4 * pe_count * 3, model.MAX_LENGTH):
            layout = model.Layout(length, pe_count)
            seen = []
            for tile in range(layout.tiles):
                tile_positions = []
                for cluster in range(4):
                    for pe in range(pe_count):
                        position = layout.position(tile, cluster, pe)
                        if position is not None:
                            tile_positions.append(position)
                if tile_positions != sorted(tile_positions):
                    failures.append("layout P=%d L=%d tile %d: positions out of chain order"
                                    % (pe_count, length, tile))
                if tile_positions[-1] != layout.last_position(tile):
                    failures.append("layout P=%d L=%d tile %d: last position" % (pe_count, length, tile))
                seen += tile_positions
            if seen != list(range(length)):
                failures.append("layout P=%d L=%d: positions not covered once" % (pe_count, length))

            # bank round trip through the loader
            reference = [(7 * position + 3) & 0xFF for position in range(length)]
            banks = model.bank_image(reference, pe_count)
            if bad and pe_count == 28 and length == 1000:
                banks[2][3] ^= 0x100
            rebuilt = [None] * length
            for tile in range(layout.tiles):
                for cluster in range(4):
                    levels, passes = model.load_tile(banks[cluster], pe_count,
                                                     tile * layout.words_per_tile,
                                                     layout.real_levels(tile))
                    for pe, (level, passing) in enumerate(zip(levels, passes)):
                        position = layout.position(tile, cluster, pe)
                        if passing != (position is None):
                            failures.append("layout P=%d L=%d: pass flag of tile %d cluster %d PE %d"
                                            % (pe_count, length, tile, cluster, pe))
                        if position is not None:
                            rebuilt[position] = level
            if rebuilt != reference:
                failures.append("layout P=%d L=%d: bank round trip" % (pe_count, length))

        # a full reference fills exactly 512 words a bank
        layout = model.Layout(model.MAX_LENGTH, pe_count)
        words = {layout.bank_address(tile, pe)[0]
                 for tile in range(layout.tiles) for pe in range(layout.real_levels(tile))}
        if words != set(range(model.BANK_WORDS)):
            failures.append("layout P=%d: full reference does not fill words 0..511" % pe_count)
    return failures


# normalizer, worked by hand

def normalizer_examples():
    examples = []

    # all equal: MAD 0
    examples.append(("all equal", [1000] * 256, 1000, 0, {1000: 128}))

    # two levels, half each: mean rounds up from 1005.5
    examples.append(("two levels", [1000] * 128 + [1010] * 128, 1005, 5, {1000: 96, 1010: 160}))

    # one high outlier: clamps at 255
    examples.append(("clamp high", [2000] * 255 + [4095], 2008, 16, {2000: 112, 4095: 255}))

    # one low outlier: clamps at 0
    examples.append(("clamp low", [2000] * 255 + [0], 1992, 16, {2000: 144, 0: 0}))

    # mean rounds to 1 and MAD to 1
    examples.append(("mean rounding", [0] * 255 + [128], 1, 1, {0: 96, 128: 255}))

    # not all equal, yet MAD rounds to 0
    examples.append(("MAD rounds to 0", [0] * 255 + [127], 0, 0, {0: 128, 127: 128}))

    # full 12-bit swing
    examples.append(("full swing", [0, 4095] * 128, 2048, 2048, {0: 96, 4095: 160}))
    return examples


def check_normalizer(bad):
    failures = []
    for number, (name, samples, mean, mad, mapping) in enumerate(normalizer_examples()):
        if bad and number == 1:
            mapping = dict(mapping)
            mapping[1010] += 1
        levels, got_mean, got_mad = model.normalize(samples)
        if (got_mean, got_mad) != (mean, mad):
            failures.append("normalizer %s: mean, MAD %d, %d, expected %d, %d"
                            % (name, got_mean, got_mad, mean, mad))
        for sample, level in zip(samples, levels):
            if mapping[sample] != level:
                failures.append("normalizer %s: %d gives %d, expected %d"
                                % (name, sample, level, mapping[sample]))
                break
    return failures


# decision, result word and capture

def check_decision(bad):
    failures = []
    word = model.pack_result(cost=0x1234, position=0x1ABC, channel=0x155, slot=5, match=1,
                             eject=0, stale=1, flat=0, sequence=6)
    expected = 0xCB6ABABC1234
    if bad:
        expected ^= 1 << 42
    if word != expected:
        failures.append("result word %012x, expected %012x" % (word, expected))
    if model.unpack_result(word)["position"] != 0x1ABC:
        failures.append("result word does not unpack")
    if model.pack_result(cost=0, position=0, channel=0, slot=0, match=0, eject=0, stale=0,
                         flat=0, sequence=9) != 1 << 45:
        failures.append("sequence number does not wrap at 8")

    # eject rule: (cost, mad, stale, threshold, min_mad, control) -> (match, flat, eject)
    table = [
        ((10, 5, False, 10, 1, 0x3), (True, False, False)),
        ((11, 5, False, 10, 1, 0x3), (False, False, True)),
        ((11, 5, False, 10, 1, 0x1), (False, False, False)),
        ((10, 5, False, 10, 1, 0x7), (True, False, True)),
        ((11, 5, True, 10, 1, 0x3), (False, False, False)),
        ((11, 0, False, 10, 1, 0x3), (False, True, False)),
        ((10, 3, False, 10, 4, 0x7), (True, True, False)),
        ((10, 4, False, 10, 4, 0x7), (True, False, True)),

        # eject_flat: a flat chunk is ejected whatever its cost, never without eject_enable
        ((10, 0, False, 10, 1, 0xB), (True, True, True)),
        ((11, 0, False, 10, 1, 0xF), (False, True, True)),
        ((11, 0, False, 10, 1, 0x9), (False, True, False)),
        ((10, 3, False, 10, 4, 0xD), (True, True, False)),
        ((11, 0, True, 10, 1, 0xB), (False, True, False)),

        # and a chunk that is not flat ignores it
        ((10, 4, False, 10, 4, 0xF), (True, False, True)),
        ((11, 4, False, 10, 4, 0xF), (False, False, False)),
        ((11, 5, False, 10, 1, 0xB), (False, False, True)),
        ((10, 5, False, 10, 1, 0xB), (True, False, False)),
    ]
    for arguments, outcome in table:
        if model.decide(*arguments) != outcome:
            failures.append("decision %r gives %r, expected %r"
                            % (arguments, model.decide(*arguments), outcome))

    # With eject_flat at 0 the rule is revision 0x01's.
    for cost in range(3):
        for mad in range(3):
            for stale in (False, True):
                for min_mad in range(3):
                    for control in range(8):
                        match = cost <= 1
                        flat = mad < min_mad
                        old = (bool(control & 0x2) and not stale and not flat
                               and match == bool(control & 0x4))
                        if model.decide(cost, mad, stale, 1, min_mad, control) != (match, flat, old):
                            failures.append("decision with eject_flat 0 differs from revision 0x01 at %r"
                                            % ((cost, mad, stale, min_mad, control),))

    identity = model.identity(36)
    if bad:
        identity ^= 1 << 9
    if identity != 0x52550324:
        failures.append("ID for PE_COUNT 36 is %08x, expected 52550324" % identity)

    # flat_seen: set, kept, cleared only by bit 3, and a set wins over a clear
    steps = [(False, None, False), (True, None, True), (False, 0x6, True), (False, None, True),
             (True, 0x8, True), (False, 0x8, False), (False, None, False)]
    seen = False
    for flat_result, status_write, expected in steps:
        seen = model.flat_seen(seen, flat_result, status_write)
        if bad and status_write == 0x8 and flat_result:
            seen = False
        if seen != expected:
            failures.append("flat_seen after %r is %r, expected %r" % ((flat_result, status_write), seen, expected))
    return failures


def check_capture(bad):
    failures = []
    word = model.event_word

    # restart in capture, stray events, fill order, lowest free slot
    words = [word(0, 1, 5, 100), word(0, 1, 9, 200), word(1, 0, 5, 101), word(0, 0, 77, 7)]
    words += [word(0, 1, 5, 300)]
    for index in range(255):
        words.append(word(0, 0, 9, 201 + index))
        words.append(word(0, 0, 5, 301 + index))
    words.append(word(2, 0, 9, 999))
    reads, dropped = model.capture_reads(words)
    shape = [(read.channel, read.slot, read.samples[0], read.samples[-1], read.stale) for read in reads]
    if bad:
        shape[0] = (9, 1, 200, 455, True)
    if shape != [(9, 1, 200, 455, False), (5, 0, 300, 555, False)] or dropped:
        failures.append("capture: restart or fill order wrong: %r" % shape)

    # stale mark, new slot, drop when all slots are taken
    words = [word(0, 1, 3, 10)] + [word(0, 0, 3, 10)] * 255 + [word(5, 1, 3, 20)]
    words += [word(0, 1, channel, 0) for channel in range(100, 106)]
    words += [word(0, 1, 400, 0)]
    reads, dropped = model.capture_reads(words)
    if len(reads) != 1 or not reads[0].stale or reads[0].slot != 0 or dropped != 1:
        failures.append("capture: stale mark or drop wrong")

    # a read start long after a fill depends on engine timing
    words = [word(0, 1, 3, 10)] + [word(0, 0, 3, 10)] * 255 + [word(300, 1, 3, 20)]
    try:
        model.capture_reads(words)
        failures.append("capture: late read start not refused")
    except model.TimingDependent:
        pass

    # silent timeout frees a capturing slot
    words = [word(0, 1, 3, 10), word(1023, 0, 8, 1), word(1023, 0, 8, 1)]
    words += [word(1023, 0, 8, 1)] * 3 + [word(0, 1, 4, 10)]
    reads, _ = model.capture_reads(words + [word(0, 0, 4, 11)] * 255, timeout=2)
    if [read.slot for read in reads] != [0]:
        failures.append("capture: timed-out slot not reused")
    return failures


# cluster stimulus, cycle by cycle

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def simulate_cluster(bank, pe_count, lines):
    """Registers of one cluster, cycle by cycle, from the chain input lines.

    The loader is taken as the slowest the cluster may be: shadow levels are unusable from
    the cycle after the token leaves the input register until PE_COUNT/4 + PE_COUNT + 4
    cycles later.
    """
    problems = []
    inputs = None
    pes = [dict(valid=0, first=0, last=0, event=0, cost=0, diagonal=0, difference=0,
                level=0, passing=False, best=(0, 0), best_due=0, best_passing=False) for _ in range(pe_count)]
    shadow = None
    load = None
    pointer = 0
    outputs = []
    cost_due = None
    best_due = None

    for cycle, line in enumerate(lines + [lines[-1]] * 4):
        pins = dict(cost=field(line, 0, 16), best=(field(line, 16, 16), field(line, 32, 8)),
                    event=field(line, 40, 8), levels=field(line, 48, 6), valid=field(line, 56, 1),
                    first=field(line, 57, 1), last=field(line, 58, 1), load=field(line, 59, 1),
                    restart=field(line, 60, 1))

        # chain end: event now, cost one cycle later, best two cycles later
        tail = pes[-1]
        if best_due is not None:
            best_due["best"] = tail["best"]
            best_due = None
        if cost_due is not None:
            cost_due["cost"] = tail["cost"]
            best_due = cost_due if cost_due["last"] else None
            cost_due = None
        if tail["valid"]:
            cost_due = dict(event=tail["event"], first=tail["first"], last=tail["last"])
            outputs.append(cost_due)

        # shadow chain busy while loading
        if load is not None:
            if cycle == load[0]:
                shadow = None
            if cycle == load[1]:
                shadow = load[2]
                load = None

        # PEs, last first so every register sees its upstream's old value
        for index in range(pe_count - 1, -1, -1):
            pe = pes[index]
            upstream = pes[index - 1] if index else inputs
            if upstream is None:
                continue

            # The pass flag may already belong to the next tile here, so take the one saved with D.
            if pe["best_due"]:
                up_cost, up_distance = upstream["best"]
                if pe["cost"] < up_cost and not pe["best_passing"]:
                    pe["best"] = (pe["cost"], 0)
                else:
                    pe["best"] = (up_cost, (up_distance + (0 if pe["best_passing"] else 1)) & 0xFF)
            pe["best_due"] = 0

            if pe["valid"]:
                if pe["passing"]:
                    own = diagonal = model.SATURATED
                elif pe["first"]:
                    own = diagonal = 0
                else:
                    own, diagonal = pe["cost"], pe["diagonal"]
                pe["cost"] = model.sat16(pe["difference"] + min(own, diagonal, upstream["cost"]))
                pe["diagonal"] = upstream["cost"]
                pe["best_due"] = pe["last"]
                pe["best_passing"] = pe["passing"]

            if upstream["valid"] and upstream["first"]:
                if shadow is None:
                    problems.append("cycle %d: PE %d switches while its shadow level is not loaded"
                                    % (cycle, index))
                else:
                    pe["level"], pe["passing"] = shadow[0][index], shadow[1][index]
            pe["difference"] = 0 if pe["passing"] else abs(upstream["event"] - pe["level"])
            for name in ("valid", "first", "last", "event"):
                pe[name] = upstream[name]

        # loader
        if inputs is not None and inputs["load"]:
            if load is not None:
                problems.append("cycle %d: token during a load" % cycle)
            pointer = 0 if inputs["restart"] else pointer + pe_count // 4
            levels, passes = model.load_tile(bank, pe_count, pointer, inputs["levels"])
            load = (cycle + 1, cycle + 1 + pe_count // 4 + pe_count + 4, (levels, passes))

        # input registers
        inputs = dict(valid=pins["valid"], first=pins["first"], last=pins["last"],
                      event=pins["event"], load=pins["load"], restart=pins["restart"],
                      levels=pins["levels"], cost=pins["cost"], best=pins["best"])
    return outputs, problems


def check_cluster_stimulus(bad):
    failures = []
    for pe_count in (24, 32, 36):
        for name, generator, bank, tiles, start_wait in gen_cases.cluster_cases(pe_count):
            outcomes = gen_cases.cluster_expectation(bank, pe_count, tiles)
            lines, expected = gen_cases.cluster_stimulus(generator, pe_count, tiles, outcomes,
                                                         start_wait)
            if bad and pe_count == 32 and name == "cluster_tile_levels":
                index = next(number for number, line in enumerate(lines)
                             if field(line, 56, 1) and field(line, 57, 1) and number > 300)
                lines[index + 1] ^= 1 << 41
            outputs, problems = simulate_cluster(bank, pe_count, lines)
            failures += ["%s P=%d: %s" % (name, pe_count, problem) for problem in problems[:3]]

            if len(outputs) != len(expected):
                failures.append("%s P=%d: %d output events, expected %d"
                                % (name, pe_count, len(outputs), len(expected)))
                continue
            for number, (output, line) in enumerate(zip(outputs, expected)):
                want = dict(cost=field(line, 0, 16), event=field(line, 40, 8),
                            first=field(line, 48, 1), last=field(line, 49, 1))
                got = {key: output[key] for key in want}
                if want["last"]:
                    want["best"] = (field(line, 16, 16), field(line, 32, 8))
                    got["best"] = output.get("best")
                if got != want:
                    failures.append("%s P=%d output %d: %r, expected %r"
                                    % (name, pe_count, number, got, want))
                    break
    return failures


GROUPS = (
    ("dtw", check_dtw),
    ("chain", check_chain),
    ("layout", check_layout),
    ("normalizer", check_normalizer),
    ("decision", check_decision),
    ("capture", check_capture),
    ("cluster", check_cluster_stimulus),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test-bad", action="store_true",
                        help="perturb one value in every group and expect each group to fail")
    arguments = parser.parse_args()

    # With --self-test-bad, a group that still passes is the error.
    errors = 0
    for name, check in GROUPS:
        failures = check(arguments.self_test_bad)
        for failure in failures:
            print("  " + failure)
        if arguments.self_test_bad:
            caught = bool(failures)
            print("%-10s %s" % (name, "perturbation caught" if caught else "PERTURBATION MISSED"))
            errors += not caught
        else:
            print("%-10s %s" % (name, "FAIL" if failures else "pass"))
            errors += bool(failures)

    if errors:
        print("check_model: %d group(s) failed" % errors)
        return 1
    print("check_model: all groups %s" % ("caught the perturbation" if arguments.self_test_bad else "pass"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
