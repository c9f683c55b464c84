import filecmp
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import camden_model as cm  # noqa: E402
import cycles  # noqa: E402
import gen_cases  # noqa: E402


def record(lengths_by_feature, first_id=0, **options):
    lengths = [0] * cm.FEATURES
    for feature, length in lengths_by_feature.items():
        lengths[feature] = length
    entries = [(first_id + i, 0x3F80 + i) for i in range(sum(lengths))]
    return cm.Record(lengths, entries, **options)


def configured(records, registers):
    """Runs records behind an empty sub-batch, which takes the reset table."""
    empty = [record({}) for _ in range(32)]
    result = cm.run(empty + records, registers)
    assert not any(beat.error for beat in result.subbatches[0].beats)
    return result.subbatches[1:]


def beats_of(subbatch, feature):
    return [beat for beat in subbatch.beats if beat.feature == feature]


def ids_of(subbatch, feature):
    values = []
    for beat in beats_of(subbatch, feature):
        if beat.kind == cm.IDS:
            values.extend((beat.data >> (32 * j)) & 0xFFFFFFFF for j in range(8))
    return values


def lengths_of(subbatch, feature):
    beat = beats_of(subbatch, feature)[0]
    assert beat.kind == cm.LENGTHS
    return [(beat.data >> (8 * s)) & 0xFF for s in range(cm.SAMPLES)]


# Formats

def test_register_fields():
    config = cm.FeatureConfig.from_register(cm.register_value(0x0A3, 0x7FF, True))
    assert (config.base, config.limit, config.weighted) == (0x0A0, 0x7FF, True)
    assert config.capacity() == 1024 - 0x0A0
    assert cm.reset_register(61) == (960 | (1024 << 16))


def test_record_beats():
    beats = record({0: 1, 33: 2}, first_id=0x11).beats()
    assert [last for last, _ in beats] == [False, False, True]
    assert beats[0][1] == 1
    assert beats[1][1] == 2 << 8
    assert beats[2][1] & ((1 << 192) - 1) == (
        (0x11 | 0x3F80 << 32) | (0x12 | 0x3F81 << 32) << 64 | (0x13 | 0x3F82 << 32) << 128)


# R2: bank of each entry

def test_r2_same_lane_entries_use_four_banks():
    records = [record({0: 1, 4: 1, 8: 1, 12: 1}, first_id=4 * s) for s in range(32)]
    result = cm.run(records)
    entry_beats = [banks for tag, banks in zip(result.tags, result.bank_trace) if tag.kind == "entry"]
    assert len(entry_beats) == 32
    for sample, banks in enumerate(entry_beats):
        assert banks[1:] == [[], [], []]
        assert banks[0] == [(sample + local) % 4 for local in range(4)]

    subbatch = result.subbatches[0]
    for local in range(4):
        assert ids_of(subbatch, 4 * local) == [4 * s + local for s in range(32)]
    assert [beat.kind for beat in beats_of(subbatch, 16)] == [cm.LENGTHS]

    for depth in (2, 8):
        timing = cycles.simulate(result, depth)
        assert len(timing.egress_times) == len(subbatch.beats)


# R3: settings are copied when a buffer starts filling

def test_r3_base_change_waits_for_next_fill():
    records = [record({32: 1, 60: 1}, first_id=0x1000 * b + 2 * s)
               for b in range(3) for s in range(32)]
    change = cm.effective_subbatch(1)
    assert change == 2
    result = cm.run(records, changes={change: {60: cm.register_value(512, 576)}})
    first, second, third = result.subbatches

    for batch, subbatch in ((0, first), (1, second)):
        assert ids_of(subbatch, 32) == [0x1000 * batch + 2 * s for s in range(32)]
        assert ids_of(subbatch, 60) == [0x1000 * batch + 2 * s + 1 for s in range(32)]

    # Feature 32 (local 8) and feature 60 (local 15) now share words 128 to 135
    # of lane 0. Address a of local feature g sits in bank (a + g) mod 4, so
    # position p of feature 32 holds whichever of its own entry p and feature
    # 60's entry 4 (p div 4) + (p + 1) mod 4 came later.
    expected = []
    for p in range(32):
        other = 4 * (p // 4) + (p + 1) % 4
        if other >= p:
            expected.append(0x2000 + 2 * other + 1)
        else:
            expected.append(0x2000 + 2 * p)
    assert ids_of(third, 32) == expected
    assert not any(beat.error for beat in third.beats)


# Base bits 1:0 read as zero

def test_unaligned_base_rounds_down():
    registers = cm.reset_registers()
    registers[5] = cm.register_value(130, 133)
    records = [record({5: 2}, first_id=10 * s) for s in range(32)]
    result = cm.run(records + records, registers)

    entry_banks = [banks for tag, banks in zip(result.tags, result.bank_trace) if tag.kind == "entry"]
    assert entry_banks[32][1] == [(128 + 1) % 4, (129 + 1) % 4]

    # Sub-batch 0 still runs on the reset table, which has room for 64.
    reset_table, subbatch = result.subbatches
    assert reset_table.overflow == 0
    assert ids_of(subbatch, 5)[:5] == [0, 1, 10, 11, 20]
    assert all(beat.error for beat in beats_of(subbatch, 5))
    assert subbatch.overflow == 1 << 5


def test_limit_clamps_at_buffer_end():
    registers = cm.reset_registers()
    registers[63] = cm.register_value(1000, 2047)
    records = [record({63: 1}, first_id=s) for s in range(32)]
    subbatch, = configured(records, registers)
    assert ids_of(subbatch, 63) == list(range(24))
    assert subbatch.overflow == 1 << 63


# R5: every sample's lengths

def test_r5_lengths_of_every_sample():
    case = gen_cases.r5_short_tail()
    result = cm.run(case.beats, case.registers)
    filled, padding = result.subbatches
    for feature in range(cm.FEATURES):
        assert lengths_of(filled, feature) == [case.records[s].lengths[feature] for s in range(32)]
        assert beats_of(padding, feature) == [
            cm.EgressBeat(feature, cm.LENGTHS, 0, True, False, False)]
    assert lengths_of(filled, 62)[30] == 2
    assert lengths_of(filled, 41)[31] == 4

    for depth in cycles.DEPTHS:
        timing = cycles.simulate(result, depth)
        assert len(timing.egress_times) == len(filled.beats) + len(padding.beats)


# Framing errors

def test_cut_short_record_marks_every_beat():
    shape = {1: 1, 2: 1, 5: 1, 6: 1, 9: 1}
    records = [record(shape, first_id=100 * s) for s in range(32)]
    records[4] = record(shape, first_id=400, last_beat=2)
    subbatch = cm.run(records).subbatches[0]

    assert subbatch.framing
    assert all(beat.error for beat in subbatch.beats)

    # Entry beat 0 of sample 4 arrived without feature 9's entry, and every
    # count still moved on by one.
    assert ids_of(subbatch, 1)[3:6] == [300, 400, 500]
    assert ids_of(subbatch, 9)[3:6] == [304, 0, 504]
    unknown = [beat.unknown for beat in beats_of(subbatch, 9) if beat.kind == cm.IDS]
    assert unknown == [True, False, False, False]
    assert not any(beat.unknown for beat in beats_of(subbatch, 1))


def test_header0_last_and_extra_beats():
    records = [record({3: 1, 40: 2}, first_id=10 * s) for s in range(32)]
    records[2] = record({3: 1, 40: 2}, first_id=20, last_beat=0)
    records[5] = record({3: 1, 40: 2}, first_id=50, extra=[0x5A5A, 0xA5A5])
    result = cm.run(records)
    subbatch = result.subbatches[0]

    assert lengths_of(subbatch, 3) == [1] * 32
    assert lengths_of(subbatch, 40) == [2] * 2 + [0] + [2] * 29
    assert ids_of(subbatch, 40)[4:8] == [31, 32, 41, 42]
    assert ids_of(subbatch, 3)[5:7] == [50, 60]
    assert [tag.kind for tag in result.tags if tag.ingress_index == 6] == ["header0", "header1"]
    assert all(beat.error for beat in subbatch.beats)


def test_error_clears_in_next_subbatch():
    case = gen_cases.framing()
    first, second = cm.run(case.beats, case.registers).subbatches
    assert first.framing and all(beat.error for beat in first.beats)
    assert not second.framing and not any(beat.error or beat.unknown for beat in second.beats)


# Egress layout

def test_weighted_feature_beats():
    registers = cm.reset_registers()
    registers[7] = registers[7] | 1 << 31
    records = [record({7: 1}, first_id=s) for s in range(32)]
    records[0] = record({7: 2}, first_id=0)
    subbatch, = configured(records, registers)
    beats = beats_of(subbatch, 7)
    assert [beat.kind for beat in beats] == [cm.LENGTHS] + [cm.IDS] * 5 + [cm.WEIGHTS] * 3
    assert [beat.last for beat in beats] == [False] * 8 + [True]
    assert beats[-1].data == 0x3F80
    assert beats[5].data == 31


# Cycle estimate

def test_latency_without_contention():
    records = [cycles.latency_record()] * 32
    timing = cycles.simulate(cm.run(records), 4)
    assert timing.latency(2) == 10


def test_workload_fits_and_sustains():
    case = gen_cases.workload()
    result = cm.run(case.beats, case.registers)
    assert len(result.subbatches) >= 5
    assert result.overflow_status() == 0
    entries = [sum(map(sum, subbatch.lengths)) for subbatch in result.subbatches[1:]]
    assert all(3600 <= count <= 4096 for count in entries)
    assert max(max(record.lengths) for record in case.records) >= 55
    assert cycles.simulate(result, 4).throughput >= 90.0


# Committed cases

def test_cases_hold_for_either_table_copy():
    for name, make in gen_cases.CASES.items():
        case = make()
        early = cm.run(case.beats, case.registers, setup_from=0)
        late = cm.run(case.beats, case.registers, setup_from=1)
        assert gen_cases.egress_lines(early) == gen_cases.egress_lines(late), name


def test_committed_cases_match_generator(tmp_path):
    committed = os.path.join(ROOT, "tests", "cases")
    gen_cases.write_cases(str(tmp_path))
    for name in gen_cases.CASES:
        for file_name in ("config.hex", "ingress.hex", "egress.hex", "counts.txt"):
            path = os.path.join(committed, name, file_name)
            assert os.path.isfile(path), f"missing {name}/{file_name}"
            assert filecmp.cmp(path, tmp_path / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from what model/gen_cases.py writes"
