import random

import pytest

from lsa_model import (
    Block, Lane, Line, Recipe, calibration_word, corrected, join_word, make_tag, output_pixel, pack_header,
    product, split_beat, sum_line, swath_words, unpack_header, GAIN_ONE, LANES, LINE_VALUE_MAX,
    OUT_MAX, PIXELS, PRODUCT_MAX, WORDS,
)


def feed(lane, words):
    for word in words:
        if word is None:
            lane.step(False)
        else:
            lane.step(*word)


def identify(t, row, column, i):
    """A raw value that names its row and the line-time in which its line opened."""
    return (1 << row) | (((t - row) % 8) << 8) | ((column & 1) << 11)


def take_lines(lane, words):
    """Feed words and collect every line that the FIFO commits, releasing it at once."""
    lines = []
    for word in words:
        if word is None:
            lane.step(False)
        else:
            lane.step(*word)
        if lane.committed is not None:
            lines.append(lane.take())
    return lines


# ARITHMETIC

def test_corrected_clamps_the_offset():
    assert corrected(100, 200, GAIN_ONE) == 0
    assert corrected(200, 200, 65535) == 0


def test_corrected_rounds_half_up():
    assert corrected(1, 0, 8192) == 1
    assert corrected(1, 0, 8191) == 0
    assert corrected(3, 0, 8192) == 2


def test_corrected_saturates_to_12_bits():
    assert corrected(4095, 0, 65535) == 4095
    assert corrected(2048, 0, 2 * GAIN_ONE) == 4095
    assert corrected(2047, 0, 2 * GAIN_ONE) == 4094


def test_unity_gain_passes_the_pixel():
    for raw in (0, 1, 2047, 4095):
        assert corrected(raw, 0, GAIN_ONE) == raw


def test_product_and_sum_limits():
    assert LINE_VALUE_MAX == 32760
    assert PRODUCT_MAX == 524032
    assert product(32760, 4095) == 524032
    assert 8 * PRODUCT_MAX == 4192256
    assert 8 * PRODUCT_MAX < (1 << 22)
    assert output_pixel(8 * PRODUCT_MAX) == OUT_MAX


def test_output_rounds_by_three_bits():
    assert output_pixel(3) == 0
    assert output_pixel(4) == 1
    assert output_pixel(11) == 1
    assert output_pixel(12) == 2
    assert output_pixel(524276) == 65535
    assert output_pixel(524284) == 65535


def test_saturation_worked_case():
    # lanes 0 to 5 at 32,760 with weight 2735, lanes 6 and 7 dark
    values = {k: [[32760 if k < 6 else 0] * PIXELS for _ in range(WORDS)] for k in range(LANES)}
    weights = [[2735] * LANES for _ in range(WORDS)]
    beats = sum_line(values, weights)
    total = 6 * product(32760, 2735)
    assert total == 2099964
    assert (total + 4) >> 3 == 262496
    assert ((total + 4) >> 3) & 0xFFFF == 352
    assert all(split_beat(beat) == [65535] * PIXELS for beat in beats)


def test_unity_weight_one_lane_gives_the_line_value():
    rng = random.Random(3)
    values = [[rng.randrange(LINE_VALUE_MAX + 1) for _ in range(PIXELS)] for _ in range(WORDS)]
    beats = sum_line({5: values}, [[2048] * LANES for _ in range(WORDS)])
    assert [split_beat(beat) for beat in beats] == values


def test_masked_lane_adds_nothing():
    rng = random.Random(4)
    lines = {k: [[rng.randrange(LINE_VALUE_MAX + 1) for _ in range(PIXELS)] for _ in range(WORDS)] for k in range(LANES)}
    weights = [[rng.randrange(4096) for _ in range(LANES)] for _ in range(WORDS)]
    without = {k: v for k, v in lines.items() if k != 3}
    zeroed = dict(lines)
    zeroed[3] = [[0] * PIXELS for _ in range(WORDS)]
    assert sum_line(without, weights) == sum_line(zeroed, weights)


# HEADER

def test_header_fields():
    beat = pack_header(0xDEADBEEF, 0x1234, make_tag(1, 5), drop=True, alignment=False, damaged=True)
    fields = unpack_header(beat)
    assert fields == {"pos": 0xDEADBEEF, "line": 0x1234, "tag": 0xD, "drop": 1, "alignment": 0, "damaged": 1, "zero": 0}
    assert beat >> 55 == 0
    assert pack_header(0, 65536 + 7, 0) == pack_header(0, 7, 0)


# RECIPE

def test_map_row_and_code():
    recipe = Recipe(regions=16)
    recipe.write_map(5 * 8 + 2, 0x0807060504030201)
    recipe.swap()
    pos = (5 << 3) | 0x7 | (1 << 20)
    assert recipe.map_row(pos, 3) == 5
    assert recipe.code(pos, 3, 16) == 0x01
    assert recipe.code(pos, 3, 23) == 0x08


def test_code_at_or_above_regions_weighs_zero():
    recipe = Recipe(regions=8)
    recipe.write_weight(7, 2, 1234)
    recipe.swap()
    assert recipe.weight(7, 2) == 1234
    assert recipe.weight(8, 2) == 0
    assert recipe.weight(255, 2) == 0


def test_swap_exchanges_banks():
    recipe = Recipe(regions=8)
    recipe.write_weight(0, 0, 100)
    assert recipe.table[1][0][0] == 100
    recipe.swap()
    assert recipe.weight(0, 0) == 100
    recipe.write_weight(0, 0, 200)
    assert recipe.weight(0, 0) == 100
    recipe.swap()
    assert recipe.weight(0, 0) == 200


# TDI ACCUMULATION

def test_first_seven_linetimes_give_no_line_and_rows_come_from_t_minus_7_plus_r():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(10, identify)) + [None]
    lines = take_lines(lane, words)
    assert [line.source[2] for line in lines] == [7, 8, 9]
    for line in lines:
        t = line.source[2]
        assert line.tag == make_tag(1, t)
        for column in range(WORDS):
            expect = sum(identify(t - 7 + r, r, column, 0) for r in range(8))
            assert line.values[column] == [expect] * PIXELS
            assert expect == 0xFF | (((t - 7) % 8) << 11) | ((column & 1) << 14)


def test_accumulator_index_is_t_minus_r():
    # With (t + r) the line would hold rows of other line-times.
    lane = Lane(0)
    lane.set_enable(True)
    lines = take_lines(lane, [None] + list(swath_words(9, identify)) + [None])
    wrong = sum(identify(7 - r, r, 0, 0) for r in range(8))
    assert lines[0].values[0][0] == 0xFF
    assert wrong != 0xFF


def test_line_commits_only_on_the_next_sol_or_idle():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(8, identify))
    feed(lane, words)
    assert lane.committed is None and lane.pending_commit
    lane.step(False)
    assert lane.committed is not None and lane.committed.tag == make_tag(1, 7)


def test_row_seven_hands_over_to_row_zero():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(9, identify))
    feed(lane, words[:1 + 8 * 512 + 1])
    assert lane.committed is not None
    line = lane.take()
    # Row 0 of line-time 8 reopened the accumulator that row 7 of line-time 7 had read.
    assert lane.opened[8 % 8]
    assert line.values[0][0] == sum(identify(r, r, 0, 0) for r in range(8))


# FRAMING

def framed(linetimes, mutate):
    words = list(swath_words(linetimes, identify))
    mutate(words)
    return [None] + words + [None]


@pytest.mark.parametrize("row", [7, 3])
def test_lost_word_drops_the_line_and_sets_the_flag(row):
    lane = Lane(0)
    lane.set_enable(True)
    at = 8 * 512 + row * 64 + 10
    lines = take_lines(lane, framed(10, lambda words: words.pop(at)))
    assert [line.source[2] for line in lines] == [7]
    assert lane.framing


@pytest.mark.parametrize("row", [7, 3])
def test_added_word_drops_the_line_and_sets_the_flag(row):
    lane = Lane(0)
    lane.set_enable(True)
    at = 8 * 512 + row * 64 + 10
    lines = take_lines(lane, framed(10, lambda words: words.insert(at, (True, False, 0))))
    assert [line.source[2] for line in lines] == [7]
    assert lane.framing


def test_next_swath_is_intact_after_a_framing_error():
    lane = Lane(0)
    lane.set_enable(True)
    first = framed(10, lambda words: words.pop(8 * 512 + 7 * 64 + 5))
    second = list(swath_words(9, identify)) + [None]
    lines = take_lines(lane, first + second)
    assert [(line.tag, line.source[1]) for line in lines] == [(make_tag(1, 7), 1), (make_tag(0, 7), 2), (make_tag(0, 8), 2)]
    assert lines[2].values[0][0] == sum(identify(1 + r, r, 0, 0) for r in range(8))


def test_idle_inside_a_row_is_a_framing_error():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(8, identify))[:7 * 512 + 100] + [None]
    assert take_lines(lane, words) == []
    assert lane.framing


def test_swaths_separated_by_one_idle_cycle_do_not_mix():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(5, identify)) + [None] + list(swath_words(9, identify)) + [None]
    lines = take_lines(lane, words)
    assert [line.tag for line in lines] == [make_tag(0, 7), make_tag(0, 8)]
    assert not lane.framing


def test_word_without_sol_after_a_swath_end_is_a_framing_error():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(9, identify)) + [None]
    follow = list(swath_words(9, identify))
    follow[0] = (True, False, follow[0][2])
    lines = take_lines(lane, words + follow + [None])
    assert [line.tag for line in lines] == [make_tag(1, 7), make_tag(1, 8)]
    assert lane.framing


def test_word_without_sol_after_idle_is_ignored_before_any_swath_start():
    lane = Lane(0)
    lane.set_enable(True)
    words = list(swath_words(2, identify))[5:] + [None] + list(swath_words(8, identify)) + [None]
    lines = take_lines(lane, words)
    assert [line.tag for line in lines] == [make_tag(1, 7)]
    assert not lane.framing


# FIFO

def test_overflow_drops_the_whole_line():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(10, identify)) + [None]
    feed(lane, words)
    assert lane.overflow
    assert lane.committed.tag == make_tag(1, 7)


# PARITY AND ENABLE

def test_parity_toggles_in_disabled_lanes_too():
    on, off = Lane(0), Lane(1)
    on.set_enable(True)
    for _ in range(3):
        feed(on, [None] + list(swath_words(1, identify)) + [None])
        feed(off, [None] + list(swath_words(1, identify)) + [None])
    assert on.parity == off.parity == 1
    on.reset_sensor()
    assert on.parity == 0


def test_setting_enable_waits_for_the_next_swath_start():
    lane = Lane(0)
    words = [None] + list(swath_words(10, identify))
    feed(lane, words[:3000])
    lane.set_enable(True)
    assert take_lines(lane, words[3000:] + [None]) == []
    lines = take_lines(lane, list(swath_words(8, identify)) + [None])
    assert [line.tag for line in lines] == [make_tag(0, 7)]


def test_clearing_enable_drops_waiting_and_uncommitted_lines():
    lane = Lane(0)
    lane.set_enable(True)
    words = [None] + list(swath_words(10, identify))
    feed(lane, words[:1 + 8 * 512 + 10])
    assert lane.committed is not None
    lane.set_enable(False)
    assert lane.committed is None
    feed(lane, words[1 + 8 * 512 + 10:] + [None])
    assert lane.committed is None
    assert not lane.framing


# LINE CONTROLLER

def block_with_unity(regions=16):
    block = Block(regions)
    for row in range(32):
        for entry in range(8):
            block.recipe.write_map(row * 8 + entry, 0)
    for sector in range(LANES):
        block.recipe.write_weight(0, sector, 2048)
    block.recipe.swap()
    return block


def run_swath(block, linetimes, pixel, slot_free=True, pos=0):
    results = []
    stream = [None] + list(swath_words(linetimes, pixel)) + [None]
    for word in stream:
        block.step([word] * LANES)
        result = block.start(pos, slot_free)
        if result is not None:
            results.append(result)
    return results


def test_line_numbers_count_discarded_lines_and_flags_go_to_the_next_header():
    block = block_with_unity()
    block.set_lane_enable(0xFF)
    results = run_swath(block, 9, identify)
    assert len(results) == 2
    assert unpack_header(results[0].header)["line"] == 0
    results = run_swath(block, 8, identify, slot_free=False)
    assert results == ["drop"]
    results = run_swath(block, 8, identify)
    fields = unpack_header(results[0].header)
    assert fields["line"] == 3 and fields["drop"] == 1 and fields["alignment"] == 0
    assert fields["tag"] == make_tag(1, 7)


def test_unequal_tags_are_discarded_and_the_next_agreeing_line_realigns():
    block = block_with_unity()
    block.set_lane_enable(0x03)
    block.lanes[1].parity = 1
    results = run_swath(block, 8, identify)
    assert results == ["alignment"]
    assert block.status_alignment
    results = run_swath(block, 8, identify)
    fields = unpack_header(results[0].header)
    assert fields["alignment"] == 1 and fields["tag"] == make_tag(0, 7)
    results = run_swath(block, 9, identify)
    assert [unpack_header(line.header)["alignment"] for line in results] == [0, 0]


def test_unequal_line_time_indices_are_never_realigned():
    block = block_with_unity()
    block.set_lane_enable(0x03)
    zeros = [[0] * PIXELS for _ in range(WORDS)]

    def offer(first, second):
        block.lanes[0].committed = Line(first, zeros)
        block.lanes[1].committed = Line(second, zeros)
        return block.start(0)

    assert offer(make_tag(0, 3), make_tag(1, 3)) == "alignment"
    assert offer(make_tag(0, 4), make_tag(1, 5)) == "alignment"
    assert block.parity_flip[:2] == [0, 0]
    line = offer(make_tag(1, 5), make_tag(0, 5))
    assert unpack_header(line.header)["tag"] == make_tag(1, 5)
    assert block.parity_flip[:2] == [0, 1]
    line = offer(make_tag(1, 6), make_tag(0, 6))
    assert unpack_header(line.header)["alignment"] == 0
    assert offer(make_tag(0, 7), make_tag(0, 7)) == "alignment"


def two_lane_stream(swaths, fault=None):
    """Groups 0 and 1 carry the same swaths, and fault(swath, words) edits group 1's copy. A line's
    value names its swath (mod 4) and the line-time in which it opened."""
    streams = [[], []]
    for number, linetimes in enumerate(swaths):
        def pixel(t, row, column, i, number=number):
            return (number % 4) * 1000 + ((t - row) % 8) * 100 + row
        words = [None] * 7 + list(swath_words(linetimes, pixel))
        streams[0] += words
        streams[1] += fault(number, list(words)) if fault else words
    streams[0].append(None)
    streams[1].append(None)
    return streams


def run_two_lanes(block, streams):
    results = []
    for first, second in zip(*streams):
        block.step([first, second] + [None] * 6)
        result = block.start(0)
        if result is not None:
            results.append(result)
    return results


def test_idle_in_place_of_word_511_before_sol_realigns_at_the_next_swath():
    def fault(number, words):
        if number == 0:
            words[7 + 9 * 512 + 511] = None
        return words

    block = block_with_unity()
    block.set_lane_enable(0x03)
    results = run_two_lanes(block, two_lane_stream([14, 12, 12, 12], fault))
    assert block.lanes[1].framing
    sent = [result for result in results if not isinstance(result, str)]
    # swath 1 gives lines 7 and 8, swath 2 loses its first line, swaths 3 and 4 give five each
    assert results.count("alignment") == 1
    assert len(sent) == 2 + 4 + 10
    assert all(line.lanes[0].values == line.lanes[1].values for line in sent)


def test_first_word_without_sol_realigns_after_the_lost_swath():
    def fault(number, words):
        if number == 1:
            words[7] = (True, False, words[7][2])
        return words

    block = block_with_unity()
    block.set_lane_enable(0x03)
    results = run_two_lanes(block, two_lane_stream([10, 10, 10, 10, 10], fault))
    assert block.lanes[1].framing
    sent = [result for result in results if not isinstance(result, str)]
    assert results.count("alignment") == 1
    # swath 1 gives three lines, swath 2 none, swath 3 loses its first line, then three each
    assert len(sent) == 3 + 2 + 3 + 3
    assert all(line.lanes[0].values == line.lanes[1].values for line in sent)


def test_no_line_starts_with_no_lane_enabled():
    block = block_with_unity()
    assert run_swath(block, 9, identify) == []


def test_one_lane_masked_matches_the_sum_without_it():
    block = block_with_unity()
    block.set_lane_enable(0xF7)
    results = run_swath(block, 8, identify)
    line = results[0]
    assert sorted(line.lanes) == [0, 1, 2, 4, 5, 6, 7]
    expect = sum(identify(r, r, 0, 0) for r in range(8))
    assert split_beat(line.beats[0])[0] == output_pixel(7 * product(expect, 2048))


def test_damaged_flag_goes_to_the_next_header():
    block = block_with_unity()
    block.set_lane_enable(0x01)
    first = run_swath(block, 8, identify)[0]
    block.mark_damaged()
    second = run_swath(block, 8, identify)[0]
    assert unpack_header(first.header)["damaged"] == 0
    assert unpack_header(second.header)["damaged"] == 1


def test_calibration_is_applied_per_column_and_pixel():
    calibration = [[calibration_word(0, GAIN_ONE)] * 256 for _ in range(LANES)]
    calibration[0][(2 << 6) | 9] = calibration_word(100, 2 * GAIN_ONE)
    lane = Lane(0, calibration[0])
    lane.set_enable(True)
    lines = take_lines(lane, [None] + list(swath_words(8, lambda t, r, c, i: 300)) + [None])
    assert lines[0].values[9] == [8 * 300, 8 * 300, 8 * 400, 8 * 300]
    assert join_word([1, 2, 3, 4]) == 0x004003002001


# VECTOR FILE

def test_vector_file_matches_the_model():
    import importlib.util
    from pathlib import Path
    root = Path(__file__).resolve().parents[1]
    spec = importlib.util.spec_from_file_location("gen_lsa_directed", root / "tests" / "cases" / "gen_lsa_directed.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    assert generator.OUTPUT.read_text() == generator.render()


def test_idle_in_place_of_word_511_of_the_first_line_mixes_no_swaths():
    def fault(number, words):
        if number == 0:
            words[7 + 7 * 512 + 511] = None
        return words

    block = block_with_unity()
    block.set_lane_enable(0x03)
    results = run_two_lanes(block, two_lane_stream([12, 12, 12], fault))
    sent = [result for result in results if not isinstance(result, str)]
    assert all(line.lanes[0].values == line.lanes[1].values for line in sent)


def test_line_held_across_a_swath_without_lines_is_not_summed_with_a_later_one():
    def fault(number, words):
        if number == 0:
            index = 7 + 4 * 512 + 5
            words[index] = (True, True, words[index][2])
        return words

    block = block_with_unity()
    block.set_lane_enable(0x03)
    results = run_two_lanes(block, two_lane_stream([12, 2, 12, 12], fault))
    assert block.lanes[1].framing
    assert block.lanes[0].overflow
    sent = [result for result in results if not isinstance(result, str)]
    # swath 1 gives none, swath 2 is too short, swath 3 loses its first line, swath 4 gives five
    assert results.count("alignment") == 1
    assert len(sent) == 4 + 5
    assert all(line.lanes[0].values == line.lanes[1].values for line in sent)
