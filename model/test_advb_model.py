# Aardwolf-ADVB reference model tests

import zlib
from dataclasses import replace

import pytest

import advb_model as model

FIRST_REFILL = model.LINE_TIME_RESET - 1


def run_lines(lines, cycles, config=None):
    link = model.run_link(lines, cycles, config)
    return link, model.parse_frames(link.stream)


def feed_container(unit, lines, width):
    posts = []
    for line in range(lines):
        pixels = model.pattern_pixels(unit.source, line, width)
        posts += unit.feed_line(pixels, sof=(line == 0))
    return posts


# packing

def test_packing_known_vectors():
    assert model.pack_pixels([0x112233, 0x445566, 0x778899, 0xAABBCC]) == [0x11223344, 0x55667788, 0x99AABBCC]
    assert model.pack_pixels([0xFFFFFF, 0, 0, 0]) == [0xFFFFFF00, 0, 0]
    assert model.pack_pixels([0, 0, 0, 0xABCDEF]) == [0, 0, 0x00ABCDEF]
    assert len(model.pack_pixels(model.pattern_pixels(0, 0, 1280))) == 960


# frame formation

def test_crc_against_zlib():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    frame = model.build_close_frame(2, 7, d_id=0x123456, s_id=0xABCDEF)
    data = [word for word, _ in frame[1:-2]]
    crc = zlib.crc32(b"".join(word.to_bytes(4, "big") for word in data))
    assert frame[-2][0].to_bytes(4, "big") == crc.to_bytes(4, "little")
    assert data[3] == 0x0700FFFF
    assert data[5] == 0x0FFF0001
    assert frame[0] == (model.WORD_SOFN3, model.K_ORDERED_SET)
    assert frame[-1] == (model.WORD_EOFT, model.K_ORDERED_SET)


def test_line_of_1280_pixels_gives_two_frames_of_480_words():
    posted = model.make_line(0, 0, 0, first=True)
    frame_a = model.build_line_frame(posted, 0, 0, 0)
    frame_b = model.build_line_frame(posted, 1, 0, 0)
    parsed_a = model.parse_frames(frame_a)[0]
    parsed_b = model.parse_frames(frame_b)[0]
    assert len(parsed_a.payload) == 480
    assert len(parsed_b.payload) == 480
    assert parsed_a.payload + parsed_b.payload == posted.words
    assert len(parsed_a.container_header) == 22
    assert parsed_a.container_header[2] == 1280 << 16
    assert parsed_b.container_header == []
    assert parsed_a.sof == model.WORD_SOFI3
    assert parsed_b.eof == model.WORD_EOFN


def test_bad_crc_is_detected():
    posted = model.make_line(1, 0, 3)
    frame = model.build_line_frame(posted, 0, 0, 0)
    word, flags = frame[20]
    frame[20] = (word ^ 0x00010000, flags)
    with pytest.raises(model.FrameError, match="CRC"):
        model.parse_frames(frame)


# port timing

@pytest.mark.parametrize("min_idle, expected", [(6, 1012), (12, 1024)])
def test_line_cycles(min_idle, expected):
    config = model.LinkConfig(min_idle=min_idle)
    lines = [model.make_line(0, 0, 0, first=True)]
    link, frames = run_lines(lines, FIRST_REFILL + 1100, config)
    assert model.line_cycles(link.stream, min_idle) == [expected]
    assert model.idle_gaps(frames) == [min_idle]


def test_grant_to_sof_and_back_to_back_lines():
    lines = [model.make_line(0, 0, 0, first=True), model.make_line(0, 0, 1)]
    lines += [model.make_line(source, 0, 0, first=True) for source in (1, 2)]
    link, frames = run_lines(lines, FIRST_REFILL + 3200)
    assert len(frames) == 6
    for grant, frame in zip(link.grants, frames):
        assert frame.start == grant.cycle + model.GRANT_TO_SOF
    assert model.idle_gaps(frames) == [6] * 5
    assert [(frame.source, frame.line, frame.half) for frame in frames] == [
        (0, 0, 0), (0, 0, 1), (1, 0, 0), (1, 0, 1), (2, 0, 0), (2, 0, 1)]
    assert [entry.source for entry in link.table.entries] == [0, 0]
    assert link.scheduler.credit[0] == 1088 - 1012


def test_link_disable_finishes_the_line_in_flight():
    lines = [model.make_line(source, 0, 0, first=True) for source in (0, 1)]
    link = model.LinkModel()
    for posted in lines:
        link.post(posted)
    while not link.grants:
        link.step()
    link.config.link_enable = False
    for _ in range(3000):
        link.step()
    frames = model.parse_frames(link.stream)
    assert [(frame.source, frame.half) for frame in frames] == [(0, 0), (0, 1)]
    assert link.table.occupancy() == 2


# deadline table

def test_r2_insert_and_pick_in_one_cycle_keeps_a_before_b():
    table = model.DeadlineTable()
    early = model.make_pair(model.make_line(0, 0, 0), 100, 1012)
    late = model.make_pair(model.make_line(1, 0, 0), 300, 1012)
    table.insert_pair(early)
    table.insert_pair(late)
    middle = model.make_pair(model.make_line(2, 0, 0), 200, 1012)
    picked = table.cycle(0, [True] * 5, True, middle)
    assert picked[0] is early[0]
    assert [(entry.source, entry.half) for entry in table.entries] == [(2, 0), (2, 1), (1, 0), (1, 1)]
    assert table.is_sorted()


def test_equal_deadlines_keep_arrival_order():
    table = model.DeadlineTable()
    for source in (3, 1, 4):
        table.insert_pair(model.make_pair(model.make_line(source, 0, 0), 500, 1012))
    assert [entry.source for entry in table.entries] == [3, 3, 1, 1, 4, 4]
    assert table.pick_index([True, True, False, False, True]) == 2


def advance_poster(poster, first_cycle, last_cycle):
    for cycle in range(first_cycle, last_cycle + 1):
        poster.clamp_last_deadlines(cycle % model.TIME_MODULUS)


def test_modulo_wrap_order():
    now = model.TIME_MODULUS - 1000
    poster = model.Poster()
    advance_poster(poster, 0, now)
    table = model.DeadlineTable()
    wrapped = poster.stamp(0, now, 5440)
    assert wrapped == 4440
    table.insert_pair(model.make_pair(model.make_line(0, 0, 0), wrapped, 1012))
    before_wrap = poster.stamp(1, now, 500)
    table.insert_pair(model.make_pair(model.make_line(1, 0, 0), before_wrap, 1012))
    assert [entry.deadline for entry in table.entries] == [before_wrap] * 2 + [wrapped] * 2
    assert table.is_sorted()


def test_late_entry_is_clamped_in_place():
    table = model.DeadlineTable()
    table.insert_pair(model.make_pair(model.make_line(0, 0, 0), 10, 1012))
    table.insert_pair(model.make_pair(model.make_line(1, 0, 0), 70000, 1012))
    now = 10 + model.LATE_LIMIT + 1
    table.clamp_late(now)
    assert [entry.deadline for entry in table.entries] == [now - model.LATE_LIMIT] * 2 + [70000] * 2
    assert table.late_count == 2
    table.clamp_late(now + 1)
    assert table.entries[0].deadline == now + 1 - model.LATE_LIMIT
    assert table.late_count == 2


def test_second_review_deadline_after_long_gap():
    poster = model.Poster()
    first_time = 1000
    gap = 168640
    advance_poster(poster, 0, first_time)
    assert poster.stamp(0, first_time, 5440) == first_time + 5440
    advance_poster(poster, first_time + 1, first_time + gap)
    now = (first_time + gap) % model.TIME_MODULUS
    assert poster.stamp(0, now, 5440) == (now + 5440) % model.TIME_MODULUS


# credit scheduler

def test_r3_credit_below_line_cost_does_not_let_b_leave_first():
    config = model.LinkConfig(share=[505, 1088, 1088, 1088, 1088])
    lines = [model.make_line(0, 0, 0, first=True)]
    link, frames = run_lines(lines, 3 * model.LINE_TIME_RESET + 1100, config)
    refill_three = 3 * model.LINE_TIME_RESET - 1
    assert [grant.half for grant in link.grants] == [0, 1]
    assert link.grants[0].cycle == refill_three + 1
    assert [frame.half for frame in frames] == [0, 1]
    assert frames[0].first and frames[0].sof == model.WORD_SOFI3


def test_r6_ceiling_is_share_plus_largest():
    config = model.LinkConfig(line_time=30, share=[5, 6, 5, 5, 5])
    scheduler = model.CreditScheduler(config)
    for _ in range(7000):
        scheduler.step(None, 0, config)
    assert scheduler.credit[0] == 5 + 1012
    assert scheduler.credit[1] == 6 + 1012
    assert scheduler.eligible(config) == [True] * 5


def test_r6_share_of_240_words_still_sends():
    config = model.LinkConfig(share=[240, 1088, 1088, 1088, 1088])
    lines = [model.make_line(0, 0, 0, first=True)]
    link, frames = run_lines(lines, 5 * model.LINE_TIME_RESET + 1100, config)
    assert link.grants[0].cycle == 5 * model.LINE_TIME_RESET
    assert [frame.half for frame in frames] == [0, 1]


def test_refill_ceiling_debit_order():
    config = model.LinkConfig(line_time=200, share=[100, 25, 25, 25, 25])
    scheduler = model.CreditScheduler(config)
    scheduler.credit[0] = 1100
    scheduler.countdown = 0
    scheduler.step(0, 1012, config)
    assert scheduler.credit[0] == 100 + 1012 - 1012


def test_refused_commit_keeps_old_set():
    config = model.LinkConfig()
    scheduler = model.CreditScheduler(config)
    scheduler.share_next = [1200] * 5
    scheduler.line_time_next = 5440
    assert not scheduler.commit()
    assert scheduler.commit_refused
    assert scheduler.share == [1088] * 5
    assert scheduler.line_time == 5440
    scheduler.share_next = [2000, 240, 240, 240, 240]
    scheduler.line_time_next = 2960
    assert scheduler.commit()
    assert scheduler.share == [2000, 240, 240, 240, 240]
    assert scheduler.line_time == 2960


# ingest rules

def test_ingest_packs_and_posts_in_round_robin():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 10)
    posts = feed_container(unit, 3, 8)
    assert [posted.slot for posted in posts] == [0, 1, 2]
    assert posts[0].words == model.pack_pixels(model.pattern_pixels(0, 0, 8))
    assert posts[0].meta == model.LineMeta(8, 0, True, False, False)
    unit.release(1)
    unit.release(0)
    assert unit.feed_line(model.pattern_pixels(0, 3, 8))[0].slot == 0
    assert unit.feed_line(model.pattern_pixels(0, 4, 8))[0].slot == 1
    unit.release(0)
    assert unit.feed_line(model.pattern_pixels(0, 5, 8))[0].slot == 0
    assert unit.feed_line(model.pattern_pixels(0, 6, 8)) == []
    assert unit.status()["LINES_DROPPED"] == 1


def test_ingest_ignores_video_before_sof():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 4)
    assert unit.feed_line(model.pattern_pixels(0, 0, 8)) == []
    assert unit.feed_line(model.pattern_pixels(0, 0, 8), sof=True)[0].meta.first


def test_short_and_long_lines():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 10)
    assert unit.feed_line(model.pattern_pixels(0, 0, 4), sof=True) == []
    posts = unit.feed_line(model.pattern_pixels(0, 1, 12))
    assert len(posts) == 1
    assert posts[0].slot == 0
    assert posts[0].meta.line == 1
    assert posts[0].meta.first
    assert unit.status()["LINES_MALFORMED"] == 2
    assert unit.status()["LINES_POSTED"] == 1


def test_framing_errors_and_short_container_close():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 2)
    posts = feed_container(unit, 3, 8)
    assert len(posts) == 2
    assert posts[1].meta.last
    assert unit.status()["FRAMING_ERRORS"] == 1
    for slot in range(3):
        unit.release(slot)
    unit.configure(True, 8, 4)
    feed_container(unit, 2, 8)
    posts = feed_container(unit, 1, 8)
    assert unit.status()["FRAMING_ERRORS"] == 2
    assert posts[0].meta.close_prev


def test_dropped_first_line_moves_container_header():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 3)
    feed_container(unit, 3, 8)
    assert feed_container(unit, 1, 8) == []
    assert unit.status()["LINES_DROPPED"] == 1
    unit.release(0)
    posted = unit.feed_line(model.pattern_pixels(0, 1, 8))[0]
    assert posted.meta == model.LineMeta(8, 1, True, False, False)
    frame = model.parse_frames(model.build_line_frame(posted, 0, 1, 1))[0]
    assert frame.sof == model.WORD_SOFI3
    assert frame.line == 1
    assert frame.container_header[0] == 1


def test_dropped_last_line_yields_close_frame_before_next_container():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 4)
    posts = feed_container(unit, 4, 8)
    assert unit.status()["LINES_DROPPED"] == 1
    assert unit.close_flag
    for slot in range(3):
        unit.release(slot)
    posts += feed_container(unit, 2, 8)
    assert [posted.meta.close_prev for posted in posts] == [False, False, False, True, False]
    assert not unit.close_flag

    for index, posted in enumerate(posts):
        posted.time = 10 * index
    config = model.LinkConfig(active_width=[8] * 5)
    link, frames = run_lines(posts, FIRST_REFILL + 800, config)
    assert [(frame.line, frame.half) for frame in frames] == [
        (0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (0xFFF, 1), (0, 0), (0, 1), (1, 0), (1, 1)]
    close = frames[6]
    assert close.eof == model.WORD_EOFT
    assert close.sequence_id == 0
    assert frames[7].sequence_id == 1
    assert frames[7].container_header[0] == 1
    assert model.idle_gaps(frames)[6] == 6
    assert frames[7].start - link.grants[6].cycle == model.GRANT_TO_SOF + 9 + 6


def test_bist_abort_discards_the_partial_line():
    unit = model.IngestUnit(0)
    unit.configure(True, 8, 4)
    feed_container(unit, 1, 8)
    unit.feed_line(model.pattern_pixels(0, 1, 4))
    unit.set_bist_request(True)
    assert unit.feed_line(model.pattern_pixels(0, 0, 8), sof=True) == []
    unit.set_bist_request(False)
    assert unit.feed_line(model.pattern_pixels(0, 1, 8)) == []
    posted = unit.feed_line(model.pattern_pixels(0, 0, 8), sof=True)[0]
    assert posted.meta == model.LineMeta(8, 0, True, False, True)
    assert posted.slot == 2
    assert unit.status()["LINES_POSTED"] == 2


# close frames after a BIST

def cycles_at_port(posted, min_idle, close_sent):
    cycles = len(model.build_line_frame(posted, 0, 0, 0)) + len(model.build_line_frame(posted, 1, 0, 0)) + 2 * min_idle
    if close_sent:
        cycles += len(model.build_close_frame(posted.source, 0)) + min_idle
    return cycles


def bist_after_last_line(rule):
    # Line 0 has left the port, lines 1 and 2 are queued when the BIST discards them and frees their slots.
    unit = model.IngestUnit(3, credit_rule=rule)
    unit.configure(True, 64, 3)
    posts = feed_container(unit, 3, 64)
    unit.set_bist_request(True)
    for slot in range(model.SLOTS_PER_SOURCE):
        unit.release(slot)
    unit.set_bist_request(False)
    return unit, posts + feed_container(unit, 2, 64)


def test_credit_rule_of_release_1_2_is_the_default():
    assert model.IngestUnit(0).credit_rule == model.CREDIT_RULE_RELEASED


@pytest.mark.parametrize("rule, close_prev", [(model.CREDIT_RULE_RELEASED, False), (model.CREDIT_RULE_ECO2, True)])
def test_bist_case_b_close_frame_debit(rule, close_prev):
    unit, posts = bist_after_last_line(rule)
    assert [posted.meta.last for posted in posts] == [False, False, True, False, False]
    assert [posted.meta.first for posted in posts] == [True, False, False, True, False]
    assert [posted.meta.close_prev for posted in posts] == [False, False, False, close_prev, False]
    assert not unit.close_flag

    # The port's container stays open, so a close frame goes ahead of the next container's first line.
    after = posts[3]
    shortfall = cycles_at_port(after, 6, close_sent=True) - model.line_cost(after.meta, 6)
    assert shortfall == (0 if close_prev else model.FRAME_OVERHEAD + 6)


def test_bist_case_b_under_min_idle_raise():
    _, posts = bist_after_last_line(model.CREDIT_RULE_ECO2)
    after = posts[3]
    assert cycles_at_port(after, 12, close_sent=True) - model.line_cost(after.meta, 6) == 3 * (12 - 6)

    _, posts = bist_after_last_line(model.CREDIT_RULE_RELEASED)
    after = posts[3]
    assert cycles_at_port(after, 12, close_sent=True) - model.line_cost(after.meta, 6) == 3 * (12 - 6) + model.FRAME_OVERHEAD + 6


def test_bist_case_b_debit_at_the_link_under_release_1_3():
    _, posts = bist_after_last_line(model.CREDIT_RULE_ECO2)
    after = replace(posts[3], time=0)
    config = model.LinkConfig(active_width=[64] * 5)
    link, frames = run_lines([after], FIRST_REFILL + 300, config)
    assert [(frame.line, frame.half) for frame in frames] == [(0xFFF, 1), (0, 0), (0, 1)]
    assert link.scheduler.credit[3] == model.SHARE_RESET - cycles_at_port(after, 6, close_sent=True)


def test_bist_case_a_debits_once_per_source_and_bist():
    # Each container is posted whole, and a BIST discards it before any of its frames leaves.
    unit = model.IngestUnit(1, credit_rule=model.CREDIT_RULE_ECO2)
    unit.configure(True, 64, 2)
    posts = []
    for container in range(3):
        posts += feed_container(unit, 2, 64)
        if container < 2:
            unit.set_bist_request(True)
            for slot in range(model.SLOTS_PER_SOURCE):
                unit.release(slot)
            unit.set_bist_request(False)
    assert [posted.meta.close_prev for posted in posts] == [False, False, True, False, True, False]


# register fields

def test_register_fields():
    assert [model.min_idle_field(value) for value in (0, 5, 6, 9, 12, 13, 15)] == [6, 6, 6, 9, 12, 12, 12]
    assert [model.active_width_field(value) for value in (0, 7, 15, 1280, 1287, 2047)] == [8, 8, 8, 1280, 1280, 1280]
    assert [model.active_height_field(value) for value in (0, 1, 720, 4095, 4096)] == [1, 1, 720, 4095, 1]
    assert model.source_register_address(4, "CREDIT") == 0x230


# derivative aardwolf_advb_d640: 640-pixel lines in 512-word slots

def test_derivative_clamps_widths_to_640():
    product = model.DERIVATIVE_D640
    widths = (0, 601, 640, 643, 648, 680, 1024, 1280, 2047)
    assert [model.active_width_field(value, product) for value in widths] == [8, 600, 640, 640, 640, 640, 640, 640, 640]
    assert [model.active_width_field(value) for value in widths] == [8, 600, 640, 640, 648, 680, 1024, 1280, 1280]
    assert model.LinkConfig(product=product).active_width == [640] * model.NUM_SOURCES


def test_derivative_line_fills_480_of_512_words():
    product = model.DERIVATIVE_D640
    unit = model.IngestUnit(0, product=product)
    assert unit.config_next.width == 640
    unit.configure(True, 1280, 2)
    posts = unit.feed_line(model.pattern_pixels(0, 0, 1280), sof=True)
    assert len(posts) == 1
    assert posts[0].meta.width == 640
    assert len(posts[0].words) == 480
    assert unit.status()["LINES_MALFORMED"] == 1

    # the released unit, whose slots hold 1,024 words, takes the whole line
    unit = model.IngestUnit(0)
    unit.configure(True, 1280, 2)
    assert len(unit.feed_line(model.pattern_pixels(0, 0, 1280), sof=True)[0].words) == 960


def test_slot_overflow_is_an_error():
    unit = model.IngestUnit(0, product=replace(model.DERIVATIVE_D640, max_width=1280))
    unit.configure(True, 1280, 2)
    with pytest.raises(AssertionError, match="overflows a slot of 512 words"):
        unit.feed_line(model.pattern_pixels(0, 0, 1280), sof=True)


@pytest.mark.parametrize("min_idle, expected", [(6, 532), (12, 544)])
def test_derivative_line_cycles(min_idle, expected):
    config = model.LinkConfig(min_idle=min_idle, product=model.DERIVATIVE_D640)
    lines = [model.make_line(0, 0, 0, width=640, first=True)]
    link, frames = run_lines(lines, FIRST_REFILL + 600, config)
    assert [len(frame.payload) for frame in frames] == [240, 240]
    assert model.line_cycles(link.stream, min_idle) == [expected]
    assert link.scheduler.credit[0] == model.SHARE_RESET - expected


def test_derivative_bist_length():
    assert model.bist_march_cycles(1024) == 10 * 1024 + 4
    assert model.bist_march_cycles(512) == 10 * 512 + 4
    assert model.bist_length_range(model.RELEASED) == (10311, 10315)
    assert model.bist_length_range(model.DERIVATIVE_D640) == (5191, 5195)


@pytest.mark.parametrize("product", [model.RELEASED, model.DERIVATIVE_D640])
def test_march_on_its_own_depth_passes_and_finds_a_stuck_cell(product):
    words = product.slot_words
    failures, cycles = model.run_march(words, words)
    assert failures == []
    assert cycles == model.bist_march_cycles(words)
    failures, _ = model.run_march(words, words, stuck=(words - 3, 7, 1))
    assert failures[0] == (1, words - 3)


def test_march_of_1024_steps_fails_a_fault_free_512_word_slot():
    failures, cycles = model.run_march(1024, 512)
    assert cycles == 10244
    assert failures[0] == (1, 512)
