import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brr_model as bm


def one_tap(word, taps=4):
    return [word] + [bm.join_word(0, 0)] * (taps - 1)


def segments_of(gap_lo, gap_len, start):
    return bm.segments(bm.descriptor(bm.stagger_word(gap_lo, gap_len, 0), start))


def rejoin_after_smp_reset(taps, reset_after_event):
    """Members of each line from the first event after an smp reset, beams 0 and 1 enabled."""
    model = line_case(taps)
    first = 101 + taps
    for number in range(first, first + taps + 2):
        if number == first and not reset_after_event:
            model.reset_smp()
        model.event(number, False)
        if number == first and reset_after_event:
            model.reset_smp()
        for b in range(2):
            model.stream(number, b, bm.segments(model.window_layout(number)[b]), seed=number * 8 + b + 1)
    return [len(line["joined"]) for line in model.lines if line["line"] >= first]


def one_beam(taps=3, gap=(0, 0)):
    """Beam 0 alone, primed at event 10, the window of event 11 described."""
    model = bm.Receiver(taps)
    model.seq_last = 0
    model.stagger[0] = bm.stagger_word(gap[0], gap[1], 0)
    model.write_ctrl(True, 0x1)
    model.event(10, True)
    model.event(11, False)
    return model


def segment_past_count(seg_list):
    """Window 11 sent as seg_list: (pending, good, beam_ovf, cell 0 holds the first sample)."""
    model = one_beam()
    model.stream(11, 0, seg_list, seed=5)
    part = model.parts[0]
    return part.pending[3], part.good[3], model.ovf[0], part.buffer[3][0] == bm.sample_stream(5, 1)[0]


def sof_between_clears(in_gap):
    """Beam 0 restarted at event 12, window 12 sent: (beam_ovf, DROP_COUNT, slot pending)."""
    model = one_beam()
    model.write_ctrl(True, 0x0)
    model.write_ctrl(True, 0x1)
    model.event(12, False)
    if in_gap:
        model.gap_sof(0, 12)
    else:
        model.stream(12, 0, [(0, 512)], seed=5)
    # the rest of the window carries the decided tag and stays ignored
    model.stream(12, 0, [(0, 512)], seed=7)
    return model.ovf[0], model.drop_count, model.parts[0].pending[4]


def sof_between_clears_again(number):
    """Sofs of window 12 and then window number, each between two core resets: beam_ovf."""
    model = one_beam()
    for window in (12, number):
        model.reset_core()
        model.gap_sof(0, window)
    return model.ovf[0]


def decided_tag_again(events_between):
    """Window 11 stored, then sent again after more events: (beam_ovf, overrun)."""
    model = one_beam()
    model.stream(11, 0, [(0, 512)], seed=5)
    for number in range(12, 12 + events_between):
        model.event(number, False)
    model.stream(11, 0, [(0, 512)], seed=9)
    return model.ovf[0], model.parts[0].overrun


def smp_reset_in_window(reset):
    """Lines started with window 13 cut short in mid-window, with or without an smp reset."""
    model = one_beam()
    for number in range(11, 13):
        model.stream(number, 0, [(0, 512)], seed=number)
        model.event(number + 1, False)
    model.stream(13, 0, [(0, 512)], seed=13, cut=200)
    if reset:
        model.reset_smp()
    return [line["line"] for line in model.lines]


def cfg_reset_in_line(reset_at_start):
    """Cell 505 of a stalled line over beams 0 and 1 (overlap 500..511) after a cfg reset."""
    model = line_case()
    model.lines.clear()
    model.stall(True)
    model.event(105, False)
    if reset_at_start:
        model.reset_cfg()
    for b in range(2):
        model.stream(105, b, bm.segments(model.window_layout(105)[b]), seed=105 * 8 + b)
    model.reset_cfg()
    model.stall(False)
    if not model.lines:
        return None
    rows = [[model.parts[b].buffer[p % 8][505 - start] for p in (102, 103, 104, 105)]
            for b, start in ((0, 0), (1, 500))]
    values = [bm.interpolate([4096] * 4, row) for row in rows]
    return model.lines[0]["words"][505] == bm.merge([8192, 8192], values)


def stagger_rewrite(after_event):
    """Whether line 104 keeps its gaps when stagger entry 1 (pulse 102, read at event 101) is rewritten."""
    reference = line_case().lines[0]["words"]
    model = line_case(rewrite=(1, bm.stagger_word(900, 20, 9), after_event))
    return model.lines[0]["words"] == reference


def events_after_core_reset(first_at):
    """Events 110 to 113 after a core reset, window 110 sent after its event: which events
    are taken, the next stagger index, the lines, and whether slot 110 stays pending."""
    model = line_case(3)
    model.reset_core()
    taken = []
    for number in range(110, 114):
        taken.append(model.event(number, number == first_at))
        if number == 110:
            model.stream(110, 0, [(0, 512)], seed=5)
    return taken, model.next_index, len(model.lines), model.parts[0].pending[110 % 8]


def window_of_earlier_event(reset):
    """Window 20 sent after event 21, a priming event after a core reset or an ordinary
    one: (slot pending afterwards, DROP_COUNT)."""
    model = one_beam()
    for number in range(12, 21):
        model.event(number, False)
    if reset:
        model.reset_core()
    model.event(21, reset)
    model.stream(20, 0, [(0, 512)], seed=3)
    return model.parts[0].pending[20 % 8], model.drop_count


def smp_reset_at_restart(reset_first):
    """Members of lines 107 to 109 when both beams restart at event 104 and an smp reset
    clears their crossings before the restart or after it."""
    model = line_case(3)
    model.write_ctrl(True, 0x0)
    model.write_ctrl(True, 0x3)
    if reset_first:
        model.reset_smp()
    model.event(104, False)
    if not reset_first:
        model.reset_smp()
    for number in range(105, 110):
        model.event(number, False)
        for b in range(2):
            model.stream(number, b, bm.segments(model.window_layout(number)[b]), seed=number * 8 + b)
    return [len(line["joined"]) for line in model.lines if line["line"] >= 107]


# hand-worked cases: name, function, arguments, expected, and arguments that must miss it
CASES = [
    # 0.5 * 3 + 0.5 * 4 = 3.5 rounds up, -3.5 rounds up to -3
    ("round half up", bm.interpolate,
     ([8192, 8192, 0, 0], [bm.join_word(3, -3), bm.join_word(4, -4), 0, 0]), (4, -3),
     ([8192, 8192, 0, 0], [bm.join_word(3, -3), bm.join_word(3, -4), 0, 0])),
    ("unity tap", bm.interpolate,
     ([0, 16384, 0, 0], [0, bm.join_word(-1234, 777), 0, 0]), (-1234, 777),
     ([16384, 0, 0, 0], [0, bm.join_word(-1234, 777), 0, 0])),
    # 1.99994 * 32767 saturates high, 1.99994 * -32768 low
    ("saturation", bm.interpolate,
     ([32767, 0, 0, 0], one_tap(bm.join_word(32767, -32768))), (32767, -32768),
     ([16383, 0, 0, 0], one_tap(bm.join_word(32767, -32768)))),
    # (8192 * 100 + 8192 * 201 + 8192) >> 14 = 151
    ("merge weights", bm.merge, ([8192, 8192], [(100, -100), (201, -201)]), bm.join_word(151, -150),
     ([8192, 8191], [(100, -100), (201, -201)])),
    ("merge single", bm.merge, ([16384], [(-5, 32767)]), bm.join_word(-5, 32767),
     ([16383], [(-5, 32767)])),
    # gap 700..759 seen from beam start 480: cells 220..279
    ("two segments", segments_of, (700, 60, 480), [(0, 220), (280, 232)], (700, 60, 481)),
    ("gap over the start", segments_of, (460, 60, 480), [(40, 472)], (461, 60, 480)),
    ("gap over the end", segments_of, (950, 100, 480), [(0, 470)], (950, 100, 479)),
    ("gap outside", segments_of, (1000, 100, 480), [(0, 512)], (990, 100, 480)),
    ("no gap", segments_of, (700, 0, 480), [(0, 512)], (700, 1, 480)),
    ("stagger fields", lambda word: bm.stagger_fields(word), (bm.stagger_word(1234, 99, 21, 0x1FF),), (1234, 99, 21),
     (bm.stagger_word(1234, 99, 20, 0x1FF),)),
    # the first descriptor sent after the clear is for window first + 1, so line first + TAPS
    # is the first one joined, and the lines before it are zero lines
    ("rejoin after an smp reset", rejoin_after_smp_reset, (4, False), [0, 0, 0, 0, 2, 2], (4, True)),
    ("rejoin after an smp reset, three taps", rejoin_after_smp_reset, (3, False), [0, 0, 0, 2, 2], (3, True)),
    # a second sof on a one-segment window after it completed is ignored; in mid-window it
    # leaves the window open
    ("segment past the count", segment_past_count, ([(0, 512), (0, 40)],), (True, True, 0, True),
     ([(0, 300), (300, 212)],)),
    # a sof between two clears is dropped with beam_ovf, and its completion never counts
    ("sof between two clears", sof_between_clears, (True,), (1, 0, False), (False,)),
    # the last decided tag outlives the clears, so a later sof with it raises no beam_ovf
    ("sof between clears with the decided tag", sof_between_clears_again, (20,), 1, (13,)),
    # the tag is forgotten once its next descriptor arrives (event 18 for window 19)
    ("decided tag ignored", decided_tag_again, (6,), (0, False), (7,)),
    # the first line is 13 (window 11 oldest), and it starts once the reset frees it of window 13
    ("smp reset in mid-window", smp_reset_in_window, (True,), [13], (False,)),
    ("cfg reset keeps the line's weights", cfg_reset_in_line, (False,), True, (True,)),
    ("stagger entry taken at the event", stagger_rewrite, (True,), True, (False,)),
    ("coefficient word", bm.coef_taps, (bm.coef_word([1, -1, 16384, -32768]), 4), [1, -1, 16384, -32768],
     (bm.coef_word([1, -1, 16384, -32768]) ^ (1 << 47), 4)),
    # after a core reset only the event with tx_first is taken, and the next one has entry 0;
    # a window that completes before it is released at once
    ("events before the priming event", events_after_core_reset, (113,),
     ([False, False, False, True], 0, 1, False), (110,)),
    # the core reset cleared window 20's descriptor, so it is dropped, counted and released,
    # since only skipped lines would use it
    ("window of an event before the priming", window_of_earlier_event, (True,), (False, 1), (False,)),
    # the smp reset after the restart loses window 105's descriptor, so line 107 is a zero
    # line; before the restart the descriptor waits for the clear and line 107 has data
    ("smp reset after a restart", smp_reset_at_restart, (False,), [0, 2, 2], (True,)),
    ("smp reset before a restart", smp_reset_at_restart, (True,), [2, 2, 2], (False,)),
]


def line_case(taps=4, drop=None, rewrite=None):
    """Two beams overlapping by 12 cells, every tap one gap, tap 1 and 2 gaps overlapping."""
    model = bm.Receiver(taps)
    model.starts = [0, 500, 1100, 1600]
    model.weights = [8192, 8192, 0, 0]
    model.seq_last = 7
    gaps = [(10, 5), (40, 20), (50, 20), (300, 10)]
    for i in range(8):
        gap_lo, gap_len = gaps[i % 4]
        model.stagger[i] = bm.stagger_word(gap_lo, gap_len, 9)
    for s in range(taps + 1):
        values = [4096] * 4
        if s:
            values[s - 1] = 0
        model.coef[(9 << 3) | s] = bm.coef_word(values)
    model.write_ctrl(True, 0x3)
    model.event(100, True)
    for number in range(101, 101 + taps):
        if rewrite and not rewrite[2] and number == 101:
            model.stagger[rewrite[0]] = rewrite[1]
        model.event(number, False)
        if rewrite and rewrite[2] and number == 101:
            model.stagger[rewrite[0]] = rewrite[1]
        for b in range(2):
            segs = bm.segments(model.window_layout(number)[b])
            cut = 10 if (drop is not None and number == drop and b == 1) else None
            model.stream(number, b, segs, seed=number * 8 + b + 1, cut=cut)
    return model


@pytest.mark.parametrize("name, function, arguments, expected, wrong", CASES, ids=[case[0] for case in CASES])
def test_hand_case(name, function, arguments, expected, wrong):
    assert function(*arguments) == expected


@pytest.mark.parametrize("name, function, arguments, expected, wrong", CASES, ids=[case[0] for case in CASES])
def test_hand_case_fails_on_wrong_input(name, function, arguments, expected, wrong):
    assert function(*wrong) != expected


def test_unwritten_cell_is_refused():
    with pytest.raises(ValueError):
        bm.interpolate([100, 0, 0, 0], [None, 0, 0, 0])


def test_first_line_after_priming():
    model = line_case()
    assert [line["line"] for line in model.lines] == [104]


def test_line_sets_and_zero_cells():
    model = line_case()
    words = model.lines[0]["words"]
    beam0 = model.parts[0]
    pulses = [101, 102, 103, 104]

    def sample(cell, j):
        return bm.split_word(beam0.buffer[pulses[j] % 8][cell])

    # cell 0: no tap blind, all four taps at 0.25
    expected = bm.round14(sum(4096 * sample(0, j)[0] for j in range(4)))
    assert bm.split_word(words[0])[0] == expected
    # cell 12: tap 0 blind (gap 10..14), set 1 has tap 0 at zero
    expected = bm.round14(sum(4096 * sample(12, j)[0] for j in (1, 2, 3)))
    assert bm.split_word(words[12])[0] == expected
    # cells 50..59: taps 1 and 2 blind, forced to zero and counted
    assert words[50:60] == [0] * 10
    assert model.zero_count == 10


def test_overlap_uses_weights():
    model = line_case()
    words = model.lines[0]["words"]
    cell = 505
    beams = []
    for b, start in ((0, 0), (1, 500)):
        part = model.parts[b]
        row = [part.buffer[p % 8][cell - start] for p in (101, 102, 103, 104)]
        beams.append(bm.interpolate([4096] * 4, row))
    assert words[cell] == bm.merge([8192, 8192], beams)
    # beyond both beams nothing covers the cell
    assert words[1050] == 0


def test_dropped_window_blinds_its_tap():
    # window 102 of beam 1 stops early and is closed by the next sof
    model = line_case(drop=102)
    words = model.lines[0]["words"]
    assert model.drop_count == 1
    assert model.ovf == [0, 1, 0, 0]
    # tap 1 blind everywhere, so any gap of another tap makes zero
    assert words[10:15] == [0] * 5
    assert words[300:310] == [0] * 10
    assert words[0] != 0


def test_overrun_restarts_at_the_next_event():
    model = line_case()
    model.lines.clear()
    model.stall(True)
    for number in range(105, 111):
        model.event(number, False)
        for b in range(2):
            model.stream(number, b, bm.segments(model.window_layout(number)[b]), seed=number)
    assert [line["line"] for line in model.lines] == [105]
    assert model.parts[0].overrun
    model.stall(False)
    model.event(111, False)
    assert model.overrun_count == 1
    assert model.next_line == 112 + 3


def test_taps_three_first_line():
    model = line_case(taps=3)
    assert [line["line"] for line in model.lines] == [103]


def beam_zero_lines(enables):
    """Beam 0 alone with lines 13 to 15 run, then the enables written with no line active."""
    model = bm.Receiver(3)
    model.seq_last = 0
    model.write_ctrl(True, 0x1)
    model.event(10, True)
    for number in range(11, 16):
        model.event(number, False)
        model.stream(number, 0, [(0, 512)], seed=number)
    model.write_ctrl(True, enables)
    return model


def test_release_leaves_the_slot_refilled_after_a_restart():
    model = beam_zero_lines(0x1)
    model.stall(True)
    model.event(16, False)
    model.stream(16, 0, [(0, 512)], seed=16)
    # line 16 holds pulses 14 to 16 while partition 1 replaces partition 0 and restarts
    model.write_ctrl(True, 0x2)
    for number in range(17, 23):
        model.event(number, False)
        if number > 17:
            model.stream(number, 1, [(0, 512)], seed=number)
    model.stall(False)
    assert model.parts[1].pending[22 % 8]
    assert [(line["line"], line["joined"]) for line in model.lines[-3:]] == [(20, [1]), (21, [1]), (22, [1])]


def test_enable_finds_no_slot_of_before_the_disable_in_use():
    model = beam_zero_lines(0x0)
    for number in range(16, 22):
        model.event(number, False)
    model.write_ctrl(True, 0x1)
    # window 22 has the tag of pulse 14, which partition 0 held when it was disabled
    model.ovf = [0] * 4
    model.stream(22, 0, [(0, 512)], seed=22)
    assert not model.parts[0].overrun
    assert model.ovf[0] == 1
    assert model.drop_count == 1


def test_enabled_partition_is_not_required_before_its_restart():
    model = beam_zero_lines(0x0)
    model.write_ctrl(False, 0x0)
    model.event(16, False)
    model.event(17, False)
    model.write_ctrl(True, 0x2)
    started = [line for line in model.lines if line["line"] in (16, 17)]
    assert [(line["line"], line["joined"]) for line in started] == [(16, []), (17, [])]
    assert not any(started[0]["words"])
