# -----------------------------------------------------------------------------
# fce_model.py
# Reference model of the fce compare engine
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Geometry and formats
# -----------------------------------------------------------------------------

CHANNELS              = 4
BEATS_PER_SEGMENT     = 8
SEGMENTS_PER_CODEWORD = 36
CODEWORDS_PER_PAGE    = 8
SEGMENTS_PER_PAGE     = SEGMENTS_PER_CODEWORD * CODEWORDS_PER_PAGE
BEATS_PER_CODEWORD    = SEGMENTS_PER_CODEWORD * BEATS_PER_SEGMENT
BEATS_PER_PAGE        = SEGMENTS_PER_PAGE * BEATS_PER_SEGMENT
TABLE_WORDS           = 256
RECORDS_PER_BUFFER    = 128
MAX_THRESHOLD         = 32767
MASK64                = (1 << 64) - 1
MASK32                = (1 << 32) - 1

ERROR_SLIP         = 0
ERROR_NO_CONTEXT   = 4
ERROR_RECORD_DROP  = 8
ERROR_BURST_LENGTH = 12
ERROR_FE_RESET     = 16
ERROR_CMD_REJECT   = 17
ERROR_CORE_RESET   = 18


def xorshift(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def seed_state(seed):
    return ((seed & MASK32) << 32) | (~seed & MASK32)


def expected_word(state, scramble_word):
    return state ^ ((scramble_word << 32) | scramble_word)


def expected_page(seed, scrambles):
    state = seed_state(seed)
    words = []
    for beat in range(BEATS_PER_PAGE):
        segment = beat // BEATS_PER_SEGMENT
        words.append(expected_word(state, scrambles[segment % TABLE_WORDS]))
        state = xorshift(state)
    return words


def command_word(channel, die, page_start, page, block, segments, upper=0):
    word  = channel & 0x3
    word |= (die & 0x7) << 2
    word |= (1 if page_start else 0) << 5
    word |= (page & 0xFF) << 6
    word |= (block & 0xFFF) << 14
    word |= (segments & 0x1FF) << 26
    word |= (upper & ((1 << 29) - 1)) << 35
    return word


@dataclass
class Command:
    channel:    int
    die:        int
    page_start: bool
    page:       int
    block:      int
    segments:   int

    @classmethod
    def decode(cls, word):
        return cls(channel    = word & 0x3,
                   die        = (word >> 2) & 0x7,
                   page_start = bool((word >> 5) & 1),
                   page       = (word >> 6) & 0xFF,
                   block      = (word >> 14) & 0xFFF,
                   segments   = (word >> 26) & 0x1FF)


@dataclass
class Record:
    channel:       int
    die:           int
    block:         int
    page:          int
    codeword:      int
    over:          bool
    abort:         bool
    fail_count:    int
    sequence:      int
    segment_fail:  int
    segments_seen: int

    def words(self):
        w0  = self.block & 0xFFF
        w0 |= (self.page & 0xFF) << 12
        w0 |= (self.codeword & 0x7) << 20
        w0 |= (self.die & 0x7) << 23
        w0 |= (self.channel & 0x3) << 26
        w0 |= (1 if self.over else 0) << 30
        w0 |= (1 if self.abort else 0) << 31
        w1  = (self.fail_count & 0x7FFF) | ((self.sequence & 0xFFFF) << 16)
        w2  = self.segment_fail & MASK32
        w3  = ((self.segment_fail >> 32) & 0xF) | ((self.segments_seen & 0x3F) << 4)
        return [w0, w1, w2, w3]


@dataclass
class DieCommandState:
    open:     bool = False
    segments: int  = 0


@dataclass
class DieCompareState:
    active:       bool = False
    state:        int  = 0
    beat:         int  = 0
    block:        int  = 0
    page:         int  = 0
    fail_count:   int  = 0
    segment_fail: int  = 0
    serial:       int  = -1


@dataclass
class Context:
    die:        int
    page_start: bool
    page:       int
    block:      int
    segments:   int
    serial:     int


@dataclass
class Lane:
    dies:         int
    queue:        list = field(default_factory=list)
    command_side: list = field(default_factory=list)
    compare_side: list = field(default_factory=list)
    open_serial:  list = field(default_factory=list)
    open_block:   list = field(default_factory=list)
    open_page:    list = field(default_factory=list)
    threshold:    int  = 0
    mask:         int  = MASK64
    sequence:     int  = 0
    buffer:       list = field(default_factory=list)
    produced:     list = field(default_factory=list)

    def __post_init__(self):
        self.command_side = [DieCommandState() for _ in range(self.dies)]
        self.compare_side = [DieCompareState() for _ in range(self.dies)]
        self.open_serial  = [-1] * self.dies
        self.open_block   = [0] * self.dies
        self.open_page    = [0] * self.dies


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class FceModel:
    """Transaction-level model: commands, bursts of beats, flushes and resets."""

    def __init__(self, dies, seeds, scrambles):
        assert 1 <= dies <= 8
        assert len(seeds) == TABLE_WORDS and len(scrambles) == TABLE_WORDS
        self.dies      = dies
        self.seeds     = list(seeds)
        self.scrambles = list(scrambles)
        self.serial    = 0
        self.lanes     = []
        self._clear_core()
        self.error     = 0

    # Configuration
    def set_threshold(self, channel, value):
        self.lanes[channel].threshold = value & 0x7FFF

    def set_mask(self, channel, value):
        self.lanes[channel].mask = value & MASK64

    # Resets
    def _clear_core(self):
        thresholds = [lane.threshold for lane in self.lanes]
        masks      = [lane.mask for lane in self.lanes]
        self.lanes = [Lane(self.dies) for _ in range(CHANNELS)]
        for channel, lane in enumerate(self.lanes):
            if thresholds:
                lane.threshold = thresholds[channel]
                lane.mask      = masks[channel]
        self.clear_counters()

    def reset_core(self):
        """Threshold and mask are clk_cfg registers and survive."""
        self._clear_core()
        self.error |= 1 << ERROR_CORE_RESET

    def reset_cfg(self):
        for lane in self.lanes:
            lane.threshold = 0
            lane.mask      = MASK64
        self.error = 0
        self.stop()

    def stop(self):
        for channel in range(CHANNELS):
            self.flush(channel)

    def reset_fe(self):
        for channel in range(CHANNELS):
            self.flush(channel)
        self.error |= 1 << ERROR_FE_RESET

    def clear_counters(self):
        self.summary         = [[[0, 0, 0, 0] for _ in range(self.dies)] for _ in range(CHANNELS)]
        self.dropped_beats   = [0] * CHANNELS
        self.dropped_records = [0] * CHANNELS
        self.rejected        = 0

    # Command acceptance
    def rejects(self, command):
        if command.die >= self.dies:
            return True
        if command.segments == 0 or command.segments > SEGMENTS_PER_PAGE:
            return True
        state = self.lanes[command.channel].command_side[command.die]
        if command.page_start and state.open:
            return True
        if not command.page_start and not state.open:
            return True
        position = 0 if command.page_start else state.segments
        return position + command.segments > SEGMENTS_PER_PAGE

    def command(self, word):
        command = Command.decode(word)
        if self.rejects(command):
            self.rejected += 1
            self.error |= 1 << ERROR_CMD_REJECT
            return False
        lane  = self.lanes[command.channel]
        state = lane.command_side[command.die]
        if command.page_start:
            self.serial += 1
            state.open     = True
            state.segments = 0
            lane.open_serial[command.die] = self.serial
            lane.open_block[command.die]  = command.block
            lane.open_page[command.die]   = command.page
        state.segments += command.segments
        if state.segments == SEGMENTS_PER_PAGE:
            state.open = False
        lane.queue.append(Context(command.die, command.page_start, command.page, command.block,
                                  command.segments, lane.open_serial[command.die]))
        return True

    # Records
    def _emit(self, channel, record):
        lane = self.lanes[channel]
        record.sequence = lane.sequence
        lane.sequence   = (lane.sequence + 1) & 0xFFFF
        lane.produced.append(record)
        if len(lane.buffer) >= RECORDS_PER_BUFFER:
            self.dropped_records[channel] += 1
            self.error |= 1 << (ERROR_RECORD_DROP + channel)
        else:
            lane.buffer.append(record)

    def drain(self, channel, count=None):
        lane = self.lanes[channel]
        count = len(lane.buffer) if count is None else min(count, len(lane.buffer))
        taken, lane.buffer = lane.buffer[:count], lane.buffer[count:]
        return taken

    # Beats
    def _compare(self, channel, die, data):
        lane  = self.lanes[channel]
        state = lane.compare_side[die]
        segment  = state.beat // BEATS_PER_SEGMENT
        expected = expected_word(state.state, self.scrambles[segment % TABLE_WORDS])
        failing  = (data ^ expected) & lane.mask
        count    = bin(failing).count("1")
        state.fail_count += count
        if failing:
            state.segment_fail |= 1 << (segment % SEGMENTS_PER_CODEWORD)
        state.state = xorshift(state.state)
        state.beat += 1
        if state.beat % BEATS_PER_CODEWORD == 0:
            codeword = state.beat // BEATS_PER_CODEWORD - 1
            over = state.fail_count > lane.threshold
            self._emit(channel, Record(channel, die, state.block, state.page, codeword, over, False,
                                       state.fail_count, 0, state.segment_fail,
                                       SEGMENTS_PER_CODEWORD))
            totals = self.summary[channel][die]
            totals[1] = (totals[1] + 1) & MASK32
            totals[2] = (totals[2] + (1 if over else 0)) & MASK32
            totals[3] = (totals[3] + state.fail_count) & MASK32
            if codeword == CODEWORDS_PER_PAGE - 1:
                totals[0] = (totals[0] + 1) & MASK32
                state.active = False
            state.fail_count   = 0
            state.segment_fail = 0

    def burst(self, channel, beats):
        """Process one burst given as (data, last) pairs, as the capture logic frames it.

        Returns 'compared', 'no_context' or 'length'."""
        lane = self.lanes[channel]
        if not lane.queue:
            self.dropped_beats[channel] += len(beats)
            self.error |= 1 << (ERROR_NO_CONTEXT + channel)
            self.flush(channel)
            return "no_context"
        context = lane.queue.pop(0)
        state   = lane.compare_side[context.die]
        if context.page_start:
            state.active       = True
            state.state        = seed_state(self.seeds[context.page])
            state.beat         = 0
            state.block        = context.block
            state.page         = context.page
            state.fail_count   = 0
            state.segment_fail = 0
            state.serial       = context.serial
        length = context.segments * BEATS_PER_SEGMENT
        for index, (data, last) in enumerate(beats):
            self._compare(channel, context.die, data)
            final = index == length - 1
            if last != final:
                self.error |= 1 << (ERROR_BURST_LENGTH + channel)
                self.flush(channel)
                # The lane drops the beats up to the late last
                self.dropped_beats[channel] += len(beats) - index - 1
                return "length"
            if final:
                break
        return "compared"

    # Flush
    def flush(self, channel):
        lane = self.lanes[channel]
        lane.queue.clear()
        for die in range(self.dies):
            command_state = lane.command_side[die]
            compare_state = lane.compare_side[die]
            if command_state.open:
                started = compare_state.active and compare_state.serial == lane.open_serial[die]
                if started:
                    record = Record(channel, die, compare_state.block, compare_state.page,
                                    compare_state.beat // BEATS_PER_CODEWORD, False, True,
                                    compare_state.fail_count, 0, compare_state.segment_fail,
                                    (compare_state.beat % BEATS_PER_CODEWORD) // BEATS_PER_SEGMENT)
                else:
                    record = Record(channel, die, lane.open_block[die], lane.open_page[die],
                                    0, False, True, 0, 0, 0, 0)
                self._emit(channel, record)
            command_state.open     = False
            command_state.segments = 0
            compare_state.active   = False
