"""Bit-exact reference model of the read-until filter."""

import numpy as np

EVENTS = 256
SATURATED = 0xFFFF
SLOT_COUNT = 8
BANK_COUNT = 4
BANK_WORDS = 512
MAX_LENGTH = 8192
SAMPLE_MAX = 4095

# Earliest cycle, counted from a slot's fill, at which its slot can be released or its
# result presented. Even a one-tile chunk replays 256 events after normalization.
MIN_CHUNK_CYCLES = 256

# Margin around the timeout tick, in cycles, inside which the model will not guess.
TIMEOUT_MARGIN = 8

# register fields
VERSION = 0x03
CONTROL_RUN = 0x1
CONTROL_EJECT_ENABLE = 0x2
CONTROL_EJECT_ON_MATCH = 0x4
CONTROL_EJECT_FLAT = 0x8
STATUS_FLAT_SEEN = 0x8


def identity(pe_count):
    """Value of the ID register."""
    return 0x52550000 | VERSION << 8 | pe_count


def flat_seen(seen, flat_result, status_write):
    """STATUS.flat_seen after one cycle: a flat result entering the queue sets
    it, a write of STATUS with bit 3 set clears it, and a set wins."""
    if flat_result:
        return True
    if status_write is not None and status_write & STATUS_FLAT_SEEN:
        return False
    return seen


def sat16(value):
    return min(value, SATURATED)


# normalizer

def normalize(samples):
    """Return (levels, mean, mad) for one 256-event chunk of 12-bit samples."""
    if len(samples) != EVENTS:
        raise ValueError("a chunk holds exactly %d events" % EVENTS)
    for sample in samples:
        if not 0 <= sample <= SAMPLE_MAX:
            raise ValueError("sample %r is not a 12-bit level" % sample)

    mean = (sum(samples) + 128) // 256
    mad = (sum(abs(sample - mean) for sample in samples) + 128) // 256
    reciprocal = (2**20 - 1) // mad if mad else 0

    levels = []
    for sample in samples:
        # Python's >> on a negative integer is the arithmetic shift of the hardware
        scaled = ((sample - mean) * reciprocal + (1 << 14)) >> 15
        levels.append(min(max(128 + scaled, 0), 255))
    return levels, mean, mad


# reference layout

class Layout:
    """Tiles, pass PEs and bank addresses for one reference length and PE_COUNT."""

    def __init__(self, length, pe_count):
        if pe_count % 4 or not 24 <= pe_count <= 36:
            raise ValueError("PE_COUNT must be a multiple of 4 in 24..36")
        if length % 4 or not 4 <= length <= MAX_LENGTH:
            raise ValueError("reference length must be a multiple of 4 in 4..8192")
        self.length = length
        self.pe_count = pe_count
        self.chain = 4 * pe_count
        self.tiles = -(-length // self.chain)
        self.last_tile_levels = length - (self.tiles - 1) * self.chain
        self.last_cluster_levels = self.last_tile_levels // 4
        self.words_per_tile = pe_count // 4

    def real_levels(self, tile):
        """Real levels of every cluster in this tile (chain_in_load_levels)."""
        if tile < self.tiles - 1:
            return self.pe_count
        return self.last_cluster_levels

    def position(self, tile, cluster, pe):
        """Reference position held by a PE, or None for a pass PE."""
        real = self.real_levels(tile)
        if pe >= real:
            return None
        return tile * self.chain + cluster * real + pe

    def last_position(self, tile):
        if tile < self.tiles - 1:
            return tile * self.chain + self.chain - 1
        return (self.tiles - 1) * self.chain + self.last_tile_levels - 1

    def bank_address(self, tile, pe):
        """(word, byte) of a PE's level in its cluster's bank, before any wrap."""
        return tile * self.words_per_tile + pe // 4, pe % 4

    def cluster_range(self, tile, cluster):
        """First and last reference position of a cluster's real PEs in a tile."""
        real = self.real_levels(tile)
        first = self.position(tile, cluster, 0)
        return first, first + real - 1


def pass_filler(tile, cluster, pe):
    # Pass PEs still get a level. A non-zero pattern shows a PE that ignores its pass flag.
    return (0x5A + 37 * pe + 11 * cluster + 3 * tile) & 0xFF


def bank_image(reference, pe_count, filler=pass_filler):
    """Four banks of 512 words each for a reference of len(reference) levels."""
    layout = Layout(len(reference), pe_count)
    banks = [[0] * BANK_WORDS for _ in range(BANK_COUNT)]
    for tile in range(layout.tiles):
        for cluster in range(BANK_COUNT):
            for pe in range(pe_count):
                word, byte = layout.bank_address(tile, pe)
                position = layout.position(tile, cluster, pe)
                if word >= BANK_WORDS:
                    if position is not None:
                        raise ValueError("real level beyond the bank end")
                    continue
                if position is None:
                    level = filler(tile, cluster, pe) if filler else 0
                else:
                    level = reference[position]
                if not 0 <= level <= 255:
                    raise ValueError("reference level %r is not 8-bit" % level)
                banks[cluster][word] |= level << (8 * byte)
    return banks


def bank_lines(banks):
    """The 2048 words of reference.hex, line = bank * 512 + word."""
    return [word for bank in banks for word in bank]


def load_tile(bank, pe_count, word_pointer, load_levels):
    """Levels and pass flags that a cluster's loader shifts in for one token."""
    levels = []
    passes = []
    for index in range(pe_count // 4):
        word = bank[(word_pointer + index) % BANK_WORDS]
        for byte in range(4):
            pe = 4 * index + byte
            levels.append((word >> (8 * byte)) & 0xFF)
            passes.append(pe >= load_levels)
    return levels, passes


# subsequence DTW, row by row

def dtw_last_row(query, reference):
    """D[n-1][j] for every j, with D[-1][j] = 0 and D[i][-1] = 0xFFFF."""
    levels = np.asarray(reference, dtype=np.int64)
    row = None
    for index, event in enumerate(query):
        difference = np.abs(levels - int(event))
        if index == 0:
            row = difference
            continue

        # min(own, diag), then the up chain as a min-plus prefix scan
        diagonal = np.concatenate(([SATURATED], row[:-1]))
        start = np.minimum(row, diagonal)
        running = np.cumsum(difference)
        before = running - difference
        row = running + np.minimum.accumulate(start - before)
        row = np.minimum(row, SATURATED)
    return row


def subsequence_dtw(query, reference):
    """(lowest cost, lowest position among equals) of D[last row]."""
    row = dtw_last_row(query, reference)
    position = int(np.argmin(row))
    return int(row[position]), position


# chain of PEs, column by column

def pe_column(query, level, passing, upstream):
    """Cost column of one PE for a tile, given the upstream PE's column."""
    if passing:
        return upstream.copy()

    difference = np.abs(query - level)
    start = np.empty_like(upstream)
    start[0] = 0
    start[1:] = np.minimum(upstream[1:], upstream[:-1])
    running = np.cumsum(difference)
    before = running - difference
    column = running + np.minimum.accumulate(start - before)
    return np.minimum(column, SATURATED)


def cluster_tile(query, levels, passes, upstream, best_in):
    """Output cost column and (best cost, best distance) after a run of PEs."""
    query = np.asarray(query, dtype=np.int64)
    column = np.asarray(upstream, dtype=np.int64)
    best_cost, best_distance = best_in
    for level, passing in zip(levels, passes):
        column = pe_column(query, level, passing, column)
        if passing:
            continue
        last = int(column[-1])
        if last < best_cost:
            best_cost, best_distance = last, 0
        else:
            best_distance = (best_distance + 1) & 0xFF
    return column, (best_cost, best_distance)


def chain_dtw(query, reference, pe_count, banks=None, detail=None):
    """Tiled chunk through four clusters with spill, pass PEs and distances."""
    layout = Layout(len(reference), pe_count)
    if banks is None:
        banks = bank_image(reference, pe_count)
    count = len(query)

    best = (SATURATED, 0)
    spill = np.full(count, SATURATED, dtype=np.int64)
    for tile in range(layout.tiles):
        column = spill
        tile_best = (SATURATED, 0)
        for cluster in range(BANK_COUNT):
            levels, passes = load_tile(banks[cluster], pe_count, tile * layout.words_per_tile,
                                       layout.real_levels(tile))
            column, tile_best = cluster_tile(query, levels, passes, column, tile_best)
        spill = column

        position = layout.last_position(tile) - tile_best[1]
        if detail is not None:
            detail.append((tile, tile_best[0], tile_best[1], position))
        if tile_best[0] < best[0]:
            best = (tile_best[0], position)
    return best


# decision and result word

def decide(cost, mad, stale, threshold, min_mad, control):
    """(match, flat, eject) for one chunk."""
    eject_enable = bool(control & CONTROL_EJECT_ENABLE)
    eject_on_match = bool(control & CONTROL_EJECT_ON_MATCH)
    eject_flat = bool(control & CONTROL_EJECT_FLAT)
    match = cost <= threshold
    flat = mad < min_mad

    # A flat chunk follows eject_flat, whatever its cost.
    wanted = eject_flat if flat else match == eject_on_match
    eject = eject_enable and not stale and wanted
    return match, flat, eject


RESULT_FIELDS = (
    ("cost", 0, 16),
    ("position", 16, 13),
    ("channel", 29, 9),
    ("slot", 38, 3),
    ("match", 41, 1),
    ("eject", 42, 1),
    ("stale", 43, 1),
    ("flat", 44, 1),
    ("sequence", 45, 3),
)


def pack_result(**fields):
    word = 0
    for name, low, width in RESULT_FIELDS:
        value = int(fields[name])
        if name == "sequence":
            value &= 0x7
        if not 0 <= value < (1 << width):
            raise ValueError("result field %s = %r does not fit" % (name, value))
        word |= value << low
    return word


def unpack_result(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in RESULT_FIELDS}


# event words

def event_word(idle, read_start, channel, level):
    if not 0 <= idle <= 1023 or not 0 <= channel < 512 or not 0 <= level <= SAMPLE_MAX:
        raise ValueError("event word field out of range")
    return (idle << 22) | (int(bool(read_start)) << 21) | (channel << 12) | level


def parse_event_word(word):
    return (word >> 22) & 0x3FF, (word >> 21) & 0x1, (word >> 12) & 0x1FF, word & 0xFFF


class Read:
    def __init__(self, channel, slot, cycle):
        self.channel = channel
        self.slot = slot
        self.start_cycle = cycle
        self.last_cycle = cycle
        self.samples = []
        self.fill_cycle = None
        self.stale = False
        self.number = None


class TimingDependent(Exception):
    """The outcome of an event stream depends on engine timing the model does not track."""


def capture_reads(words, timeout=0, strict=True):
    """Completed reads in the order they fill their slots, and the dropped read starts.

    Filled slots are never released here, and every later read start on a filled read's
    channel marks it stale. That holds when each such event comes less than
    MIN_CHUNK_CYCLES after the fill concerned; with strict set, any other stream raises
    TimingDependent.
    """
    slots = [None] * SLOT_COUNT
    completed = []
    dropped = 0
    cycle = -1

    for word in words:
        idle, read_start, channel, level = parse_event_word(word)
        cycle += idle + 1

        # silent timeout
        if timeout:
            for slot, read in enumerate(slots):
                if read is None or read.fill_cycle is not None:
                    continue
                silence = cycle - read.last_cycle
                if silence >= timeout * 1024 + TIMEOUT_MARGIN:
                    slots[slot] = None
                elif silence > (timeout - 1) * 1024 - TIMEOUT_MARGIN:
                    if strict and (read_start or read.channel == channel):
                        raise TimingDependent("cycle %d: slot %d is near its timeout" % (cycle, slot))

        capture = None
        for read in slots:
            if read is not None and read.fill_cycle is None and read.channel == channel:
                capture = read

        if read_start:
            # stale marking
            for read in completed:
                if read.channel == channel:
                    if strict and cycle - read.fill_cycle >= MIN_CHUNK_CYCLES:
                        raise TimingDependent("cycle %d: read start on channel %d long after "
                                              "its chunk filled" % (cycle, channel))
                    read.stale = True

            if capture is not None:
                capture.samples = []
                capture.start_cycle = cycle
            else:
                free = [slot for slot, read in enumerate(slots) if read is None]
                if strict:
                    for slot, read in enumerate(slots):
                        releasable = (read is not None and read.fill_cycle is not None
                                      and cycle - read.fill_cycle >= MIN_CHUNK_CYCLES)
                        if releasable and (not free or slot < free[0]):
                            raise TimingDependent("cycle %d: slot %d may have been released"
                                                  % (cycle, slot))
                if not free:
                    dropped = min(dropped + 1, 0xFFFF)
                    continue
                capture = Read(channel, free[0], cycle)
                slots[free[0]] = capture

        if capture is None:
            continue
        capture.samples.append(level)
        capture.last_cycle = cycle
        if len(capture.samples) == EVENTS:
            capture.fill_cycle = cycle
            completed.append(capture)

    return completed, dropped


# whole case

class CaseConfig:
    def __init__(self, length, threshold, min_mad, control, timeout=0x0200):
        self.length = length
        self.threshold = threshold
        self.min_mad = min_mad
        self.control = control
        self.timeout = timeout


def chunk_result(read, sequence, reference, config, pe_count=None):
    """Result word and a summary of one completed read."""
    levels, mean, mad = normalize(read.samples)
    cost, position = subsequence_dtw(levels, reference[:config.length])
    if pe_count is not None:
        chained = chain_dtw(levels, reference[:config.length], pe_count)
        if chained != (cost, position):
            raise AssertionError("chain model %r differs from plain DTW %r" % (chained, (cost, position)))
    match, flat, eject = decide(cost, mad, read.stale, config.threshold, config.min_mad,
                                config.control)
    word = pack_result(cost=cost, position=position, channel=read.channel, slot=read.slot,
                       match=match, eject=eject, stale=read.stale, flat=flat, sequence=sequence)
    summary = {"channel": read.channel, "slot": read.slot, "mean": mean, "mad": mad,
               "cost": cost, "position": position, "match": match, "flat": flat,
               "eject": eject, "stale": read.stale, "levels": levels}
    return word, summary


def run_case(reference, words, config, pe_count=None):
    """Expected result words in delivery order, with summaries, from a core reset."""
    reads, dropped = capture_reads(words, config.timeout)
    results = []
    summaries = []
    for sequence, read in enumerate(reads):
        word, summary = chunk_result(read, sequence, reference, config, pe_count)
        results.append(word)
        summaries.append(summary)
    return results, summaries, dropped


# engine schedule

# Cycles are counted in edges at which the block samples its inputs, from the edge that
# samples the macro's first word minus that word's idle cycles. A word sampled at edge w
# reaches the slot table at w + 1, and its event store write takes port 0 at w + 2.
CAPTURE_WRITE_DELAY = 2

# A filled slot joins the normalizer queue at w + 2 and the idle normalizer starts at
# w + 3. Its done flag reaches chunk_ready two edges later, which a waiting engine takes
# at the next edge, with event 0 on chain_in five cycles after that.
FILL_TO_NORMALIZE = 3
NORMALIZED_TO_READY = 3
TAKE_TO_FIRST_EVENT = 5

# Distance, in cycles, between a slot release or a result and a read start that the model
# will not guess across.
SCHEDULE_MARGIN = 512


class ChunkTiming:
    """Cycles of one chunk: fill, READY, event 0 on chain_in, slot release, result write."""

    def __init__(self, read, fill):
        self.read = read
        self.fill = fill
        self.normalize = None
        self.ready = None
        self.start = None
        self.release = None
        self.result = None


def normalizer_finish(start, read_blocked, write_blocked):
    """Edge of the normalizer's done flag for a chunk taken at edge start.

    A read request waits at every edge in read_blocked (a replay read on its store) and a
    write request at every edge in write_blocked (a capture write), as the port arbitration
    gives the other side first.
    """
    state = "sum"
    read_request = True
    write_request = False
    pending = [False, False]
    received = 0
    word = 0
    step = 0
    half = False
    edge = start
    while True:
        edge += 1
        issue = read_request and edge not in read_blocked
        grant = write_request and edge not in write_blocked
        arrival = pending[1]
        last_word = word == 127
        pending = [issue, pending[0]]
        if arrival:
            received += 1
        if state in ("sum", "deviation"):
            if issue and last_word:
                read_request = False
            if issue:
                word = (word + 1) & 0x7F
            if arrival and received == 128:
                state = "mean" if state == "sum" else "mad"
        elif state == "mean":
            state, read_request, received, word = "deviation", True, 0, 0
        elif state == "mad":
            state, step, word = "divide", 0, 0
        elif state == "divide":
            step += 1
            if step == 20:
                state, read_request, half = "scale_read", True, False
        elif state == "scale_read":
            if issue:
                state, read_request = "scale_wait", False
        elif state == "scale_wait":
            if arrival:
                state = "scale_load"
        elif state == "scale_load":
            state, step = "multiply", 0
        elif state == "multiply":
            step += 1
            if step == 13:
                state = "round"
        elif state == "round":
            if not half:
                state = "scale_load"
            elif word & 1:
                state, write_request = "write", True
            else:
                state, read_request = "scale_read", True
                word += 1
            half = not half
        elif state == "write":
            if grant:
                write_request = False
                if last_word:
                    return edge
                state, read_request = "scale_read", True
                word += 1


def engine_timing(reads, writes, length, pe_count, engine_start):
    """Timing of each chunk, in order of filling, from its fill and the capture writes.

    writes holds, for each event store, the edges at which a capture write takes port 0.
    The replay reads of a running chunk take port 1 of its store at the edge of its take
    and at every fourth event, which the chunks behind it in the normalizer meet.
    """
    layout = Layout(length, pe_count)
    span = 256 * layout.tiles
    waiting_from = engine_start + 6 * pe_count + 32
    replays = [set(), set()]
    timings = []
    normalized = None
    previous = None
    for read in reads:
        timing = ChunkTiming(read, read.fill_cycle)
        store = read.slot >> 2
        timing.normalize = timing.fill + FILL_TO_NORMALIZE
        if normalized is not None:
            timing.normalize = max(timing.normalize, normalized + 1)
        normalized = normalizer_finish(timing.normalize, replays[store], writes[store])
        timing.ready = normalized + NORMALIZED_TO_READY

        if previous is None:
            timing.start = max(timing.ready, waiting_from) + TAKE_TO_FIRST_EVENT
        elif timing.ready <= previous.start + span - TAKE_TO_FIRST_EVENT:
            timing.start = previous.start + span
        else:
            timing.start = max(timing.ready, previous.start + span - 1) + TAKE_TO_FIRST_EVENT
        timing.release = timing.start + span - 4
        timing.result = timing.start + span + 4 * pe_count + 8

        replays[store].add(timing.start - 4)
        for tile in range(layout.tiles):
            last = 252 if tile < layout.tiles - 1 else 248
            for index in range(0, last + 1, 4):
                replays[store].add(timing.start + 256 * tile + index)
        timings.append(timing)
        previous = timing
    return timings


def capture_scheduled(words, config, pe_count, engine_start, timings):
    """One capture pass that releases slots as timings gives them (by order of filling), or
    with the timing of the reads filled so far when timings is None.
    """
    slots = [None] * SLOT_COUNT
    reads = []
    writes = [set(), set()]
    known = timings if timings is not None else []
    dropped = 0
    cycle = -1

    def timing_of(number):
        if number == len(known):
            known.append(engine_timing(reads[:number + 1], writes, config.length, pe_count,
                                       engine_start)[number])
        return known[number]

    for word in words:
        idle, read_start, channel, level = parse_event_word(word)
        cycle += idle + 1

        # silent timeout
        if config.timeout:
            for slot, read in enumerate(slots):
                if read is None or read.fill_cycle is not None:
                    continue
                silence = cycle - read.last_cycle
                if silence >= config.timeout * 1024 + TIMEOUT_MARGIN:
                    slots[slot] = None
                elif silence > (config.timeout - 1) * 1024 - TIMEOUT_MARGIN:
                    if read_start or read.channel == channel:
                        raise TimingDependent("cycle %d: slot %d is near its timeout" % (cycle, slot))

        # releases
        for slot, read in enumerate(slots):
            if read is None or read.fill_cycle is None:
                continue
            release = timing_of(read.number).release
            if release + SCHEDULE_MARGIN <= cycle:
                slots[slot] = None
            elif release - SCHEDULE_MARGIN < cycle and read_start:
                raise TimingDependent("cycle %d: read start near the release of slot %d at %d"
                                      % (cycle, slot, release))

        capture = None
        for read in slots:
            if read is not None and read.fill_cycle is None and read.channel == channel:
                capture = read

        if read_start:
            # stale until the result is presented
            for earlier in reads:
                if earlier.channel != channel:
                    continue
                result = timing_of(earlier.number).result
                if cycle <= result - SCHEDULE_MARGIN:
                    earlier.stale = True
                elif cycle < result + SCHEDULE_MARGIN:
                    raise TimingDependent("cycle %d: read start on channel %d near its result "
                                          "at %d" % (cycle, channel, result))

            if capture is not None:
                capture.samples = []
                capture.start_cycle = cycle
            else:
                free = [slot for slot, read in enumerate(slots) if read is None]
                if not free:
                    dropped = min(dropped + 1, 0xFFFF)
                    continue
                capture = Read(channel, free[0], cycle)
                slots[free[0]] = capture

        if capture is None:
            continue
        capture.samples.append(level)
        capture.last_cycle = cycle
        writes[capture.slot >> 2].add(cycle + CAPTURE_WRITE_DELAY)
        if len(capture.samples) == EVENTS:
            capture.fill_cycle = cycle
            capture.number = len(reads)
            reads.append(capture)

    return reads, writes, dropped


def schedule_reads(words, config, pe_count, engine_start=-64):
    """Completed reads in order of filling, with their timings and the dropped read starts.

    Unlike capture_reads, filled slots are released at the end of their chunk's last tile,
    as the engine schedule gives it, so reads may arrive over any span. engine_start is the
    cycle in which CONTROL.run rises. A read start within SCHEDULE_MARGIN of a release or of
    a result that it depends on raises TimingDependent. The capture is repeated with the
    timing of the whole stream, which the first pass knows only up to each word.
    """
    reads, writes, dropped = capture_scheduled(words, config, pe_count, engine_start, None)
    timings = engine_timing(reads, writes, config.length, pe_count, engine_start)
    again, writes, dropped = capture_scheduled(words, config, pe_count, engine_start, timings)
    if [(read.slot, read.fill_cycle) for read in again] != [(read.slot, read.fill_cycle) for read in reads]:
        raise TimingDependent("the capture differs between the two passes")
    timings = engine_timing(again, writes, config.length, pe_count, engine_start)
    return again, timings, dropped


def run_scheduled_case(reference, words, config, pe_count, engine_start=-64):
    """As run_case, for a stream whose reads outlast their slots, with the chunk timings."""
    reads, timings, dropped = schedule_reads(words, config, pe_count, engine_start)
    results = []
    summaries = []
    for sequence, read in enumerate(reads):
        word, summary = chunk_result(read, sequence, reference, config, pe_count)
        results.append(word)
        summaries.append(summary)
    return results, summaries, dropped, timings


def spill_columns(query, reference, pe_count, banks=None):
    """Cost column that enters the first cluster in each tile: saturated, then the spill."""
    layout = Layout(len(reference), pe_count)
    if banks is None:
        banks = bank_image(reference, pe_count)
    column = np.full(len(query), SATURATED, dtype=np.int64)
    columns = []
    for tile in range(layout.tiles):
        columns.append([int(value) for value in column])
        best = (SATURATED, 0)
        for cluster in range(BANK_COUNT):
            levels, passes = load_tile(banks[cluster], pe_count, tile * layout.words_per_tile,
                                       layout.real_levels(tile))
            column, best = cluster_tile(query, levels, passes, column, best)
    return columns
