"""Bit-exact reference model of Camden-BA, from ingress beats to egress beats."""

from dataclasses import dataclass, field

FEATURES = 64
LANES = 4
LOCAL_FEATURES = 16
SAMPLES = 32
BUFFER_ENTRIES = 1024

LENGTHS = 0
IDS = 1
WEIGHTS = 2

COUNT_MAX = (1 << 13) - 1


# Configuration

@dataclass(frozen=True)
class FeatureConfig:
    base: int
    limit: int
    weighted: bool

    @classmethod
    def from_register(cls, value):
        # The two low base bits are tied to zero, so an unaligned base rounds down.
        return cls(value & 0x7FC, (value >> 16) & 0x7FF, bool((value >> 31) & 1))

    def register(self):
        return (self.base & 0x7FC) | ((self.limit & 0x7FF) << 16) | (int(self.weighted) << 31)

    def capacity(self):
        return max(0, min(self.limit, BUFFER_ENTRIES) - self.base)


def reset_register(feature):
    local = feature // LANES
    return (64 * local) | ((64 * local + 64) << 16)


def reset_registers():
    return [reset_register(f) for f in range(FEATURES)]


def register_value(base, limit, weighted=False):
    return (base & 0x7FF) | ((limit & 0x7FF) << 16) | (int(weighted) << 31)


# Records and ingress beats

@dataclass
class Record:
    """One sample. last_beat cuts the record short (0 is header 0, 2 + j is
    entry beat j); extra holds beats sent after the count, the last of them
    with ingress_last."""
    lengths: list
    entries: list
    last_beat: int = None
    extra: list = field(default_factory=list)
    filler: int = 0

    def entry_count(self):
        return sum(self.lengths)

    def beats(self):
        assert len(self.lengths) == FEATURES
        assert all(0 <= length <= 255 for length in self.lengths)
        assert len(self.entries) == self.entry_count()
        assert self.last_beat is None or not self.extra

        header0 = sum(self.lengths[i] << (8 * i) for i in range(32))
        header1 = sum(self.lengths[32 + i] << (8 * i) for i in range(32))
        data = [header0, header1]
        for first in range(0, len(self.entries), 4):
            word = 0
            for slot in range(4):
                index = first + slot
                if index < len(self.entries):
                    entry_id, weight = self.entries[index]
                    value = (entry_id & 0xFFFFFFFF) | ((weight & 0xFFFF) << 32)
                else:
                    # Unused slots of the last entry beat must be ignored.
                    value = self.filler & ((1 << 64) - 1)
                word |= value << (64 * slot)
            data.append(word)

        if self.last_beat is not None:
            assert self.last_beat < len(data) - 1
            data = data[:self.last_beat + 1]
        data.extend(self.extra)
        return [(index == len(data) - 1, word) for index, word in enumerate(data)]


def ingress_beats(records):
    beats = []
    for record in records:
        beats.extend(record.beats())
    return beats


# Parser

@dataclass
class TagBeat:
    kind: str
    ingress_index: int
    lengths: list = None
    slots: list = field(default_factory=list)
    end: bool = False
    error: bool = False
    first_entry: bool = False


def parse(beats):
    """Tag beats as the parser sends them: header, entry and end-only beats."""
    tags = []
    state = "header0"
    lengths = [0] * FEATURES
    sums = []
    remaining = 0
    entry_beat = 0

    for index, (last, data) in enumerate(beats):
        if state == "header0":
            lengths = [(data >> (8 * i)) & 0xFF for i in range(32)] + [0] * 32
            tags.append(TagBeat("header0", index, lengths=lengths[:32]))
            if last:
                tags.append(TagBeat("header1", index, lengths=[0] * 32, end=True, error=True))
            else:
                state = "header1"

        elif state == "header1":
            lengths[32:] = [(data >> (8 * i)) & 0xFF for i in range(32)]
            total = sum(lengths)
            tags.append(TagBeat("header1", index, lengths=lengths[32:], end=last,
                                error=last and total > 0))
            sums = []
            running = 0
            for length in lengths:
                running += length
                sums.append(running)
            remaining = (total + 3) // 4
            entry_beat = 0
            if last:
                state = "header0"
            elif total == 0:
                state = "discard"
            else:
                state = "entries"

        elif state == "entries":
            tag = TagBeat("entry", index, first_entry=entry_beat == 0)
            for slot in range(4):
                position = 4 * entry_beat + slot
                if position >= sums[-1]:
                    continue
                feature = sum(1 for value in sums if value <= position)
                start = sums[feature - 1] if feature else 0
                value = (data >> (64 * slot)) & ((1 << 48) - 1)
                tag.slots.append((slot, feature, position - start, value))
            entry_beat += 1
            remaining -= 1
            tags.append(tag)
            if last:
                tag.end = True
                tag.error = remaining > 0
                state = "header0"
            elif remaining == 0:
                state = "discard"

        else:
            if last:
                tags.append(TagBeat("end", index, end=True, error=True))
                state = "header0"

    return tags


# Lanes

@dataclass
class EgressBeat:
    feature: int
    kind: int
    data: int
    last: bool
    error: bool
    unknown: bool


@dataclass
class SubBatch:
    index: int
    beats: list
    lengths: list
    overflow: int
    framing: bool
    first_ingress: int
    last_ingress: int


class ConfigSchedule:
    """Register values in force for each sub-batch. Buffer 0 takes its copy of
    the table during reset, so values written before the first beat reach
    sub-batch setup_from = 1 and sub-batch 0 runs on the reset values. A
    change listed for sub-batch b applies from b on."""

    def __init__(self, values, changes=None, setup_from=1):
        self.initial = list(values)
        self.changes = dict(changes or {})
        self.setup_from = setup_from

    def registers(self, subbatch):
        if subbatch < self.setup_from:
            return reset_registers()
        values = list(self.initial)
        for start in sorted(self.changes):
            if start <= subbatch:
                for feature, value in self.changes[start].items():
                    values[feature] = value
        return values

    def configs(self, subbatch):
        return [FeatureConfig.from_register(v) for v in self.registers(subbatch)]


# Address a of local feature g is word a div 4 of bank (a + g) mod 4. Two
# features with overlapping ranges therefore meet rotated within a word, not
# at equal addresses, and the later write of a (word, bank) wins.
def physical(address, local):
    return address >> 2, (address + local) & 3


class Assembler:
    def __init__(self, schedule):
        self.schedule = schedule
        # Memory word per lane and buffer: (word, bank) -> (value, sub-batch written).
        self.memory = [[{}, {}] for _ in range(LANES)]
        self.subbatches = []
        self.bank_trace = []
        self._start_subbatch(0)

    def _start_subbatch(self, index):
        self.subbatch = index
        self.configs = self.schedule.configs(index)
        self.counts = [0] * FEATURES
        self.overflow = 0
        self.framing = False
        self.sample = 0
        self.sample_lengths = []
        self.record_lengths = [0] * FEATURES
        self.first_ingress = None

    def take(self, tag):
        banks = [[] for _ in range(LANES)]
        if self.first_ingress is None:
            self.first_ingress = tag.ingress_index

        if tag.kind == "header0":
            self.record_lengths = list(tag.lengths) + [0] * 32
        elif tag.kind == "header1":
            self.record_lengths[32:] = tag.lengths

        buffer = self.subbatch % 2
        for slot, feature, k, value in tag.slots:
            lane = feature % LANES
            local = feature // LANES
            config = self.configs[feature]
            address = config.base + self.counts[feature] + k
            if address >= min(config.limit, BUFFER_ENTRIES):
                self.overflow |= 1 << feature
                continue
            location = physical(address, local)
            self.memory[lane][buffer][location] = (value, self.subbatch)
            banks[lane].append(location[1])
        self.bank_trace.append(banks)

        if tag.end:
            if tag.error:
                self.framing = True
            for feature in range(FEATURES):
                self.counts[feature] = min(COUNT_MAX, self.counts[feature] + self.record_lengths[feature])
            self.sample_lengths.append(list(self.record_lengths))
            self.sample += 1
            if self.sample == SAMPLES:
                self.subbatches.append(self._drain(tag.ingress_index))
                self._start_subbatch(self.subbatch + 1)

    def _drain(self, last_ingress):
        buffer = self.subbatch % 2
        beats = []
        for feature in range(FEATURES):
            lane = feature % LANES
            local = feature // LANES
            config = self.configs[feature]
            error = bool((self.overflow >> feature) & 1) or self.framing
            stored = min(self.counts[feature], config.capacity())

            lengths = sum(self.sample_lengths[s][feature] << (8 * s) for s in range(SAMPLES))
            feature_beats = [[LENGTHS, lengths, False]]

            values = []
            stale = []
            for position in range(stored):
                word = self.memory[lane][buffer].get(physical(config.base + position, local), (0, None))
                values.append(word[0])
                stale.append(word[1] != self.subbatch)

            for first in range(0, stored, 8):
                data = 0
                unknown = False
                for j, value in enumerate(values[first:first + 8]):
                    data |= (value & 0xFFFFFFFF) << (32 * j)
                    unknown |= stale[first + j]
                feature_beats.append([IDS, data, unknown])
            if config.weighted:
                for first in range(0, stored, 16):
                    data = 0
                    unknown = False
                    for j, value in enumerate(values[first:first + 16]):
                        data |= ((value >> 32) & 0xFFFF) << (16 * j)
                        unknown |= stale[first + j]
                    feature_beats.append([WEIGHTS, data, unknown])

            for number, (kind, data, unknown) in enumerate(feature_beats):
                beats.append(EgressBeat(feature, kind, data, number == len(feature_beats) - 1,
                                        error, unknown))

        return SubBatch(self.subbatch, beats, self.sample_lengths, self.overflow,
                        self.framing, self.first_ingress, last_ingress)


@dataclass
class Result:
    subbatches: list
    tags: list
    bank_trace: list
    ingress_count: int

    def overflow_status(self):
        status = 0
        for subbatch in self.subbatches:
            status |= subbatch.overflow
        return status

    def framing_status(self):
        return any(subbatch.framing for subbatch in self.subbatches)


def run(records_or_beats, registers=None, changes=None, setup_from=1):
    """Assemble records (or raw ingress beats) into sub-batches. registers holds
    the 64 FEATURE values written after reset and before the first beat, and
    changes maps a sub-batch index to {feature: value} taking effect from that
    sub-batch."""
    if records_or_beats and isinstance(records_or_beats[0], Record):
        beats = ingress_beats(records_or_beats)
    else:
        beats = list(records_or_beats)
    schedule = ConfigSchedule(registers or reset_registers(), changes, setup_from)
    assembler = Assembler(schedule)
    tags = parse(beats)
    for tag in tags:
        assembler.take(tag)
    return Result(assembler.subbatches, tags, assembler.bank_trace, len(beats))


def effective_subbatch(filling):
    """Sub-batch from which a FEATURE write lands, given the one being filled."""
    return filling + 1
