# Tomura-QM reference model cases

import pytest

import tomura_qm as qm


def rule(length, reserve=16, alpha_code=3, cells=1, pool=16, mirrored=0):
    return dict(length=length, cells=cells, pool=pool, mirrored=mirrored, reserve=reserve,
                alpha_code=alpha_code)


# Admission rule

def test_cells_of_packet():
    assert qm.cells_of(1) == 1
    assert qm.cells_of(256) == 1
    assert qm.cells_of(257) == 2
    assert qm.cells_of(16383) == 64


def test_alpha_scales_free_shared_cells():
    shared = qm.free_shared(1200, 1024, 16, 0)
    assert shared == 160
    assert qm.alpha_times(0, shared) == 20
    assert qm.alpha_times(3, shared) == 160
    assert qm.alpha_times(6, shared) == 1280
    assert qm.alpha_times(7, shared) == 1280
    assert qm.alpha_times(0, 7) == 0
    assert qm.free_shared(1000, 1024, 16, 0) == 0
    assert qm.free_shared(1000, 960, 16, 6) == 30


@pytest.mark.parametrize("alpha_code, admitted_at, dropped_at", [(0, 35, 36), (3, 175, 176), (6, 1295, 1296)])
def test_threshold_against_given_free_cells(alpha_code, admitted_at, dropped_at):
    # F 1200, V 1024, P 16 give U 160 and a reserve of 16 above it
    assert qm.decide(free=1200, unfilled=1024, **rule(admitted_at, alpha_code=alpha_code)) == qm.ADMIT
    assert qm.decide(free=1200, unfilled=1024, **rule(dropped_at, alpha_code=alpha_code)) == qm.THRESHOLD


def test_reserve_admits_with_no_shared_cells():
    # U is 0: what is left of the reserve is admitted, a cell beyond it is not
    assert qm.decide(free=1000, unfilled=1000, **rule(15)) == qm.ADMIT
    assert qm.decide(free=1000, unfilled=1000, **rule(12, cells=4)) == qm.ADMIT
    assert qm.decide(free=1000, unfilled=1000, **rule(12, cells=5)) == qm.EXHAUSTION
    assert qm.decide(free=1000, unfilled=1000, **rule(16)) == qm.EXHAUSTION
    assert qm.decide(free=1000, unfilled=1000, **rule(0, reserve=0)) == qm.EXHAUSTION


def test_exhaustion_margin_counts_pipeline_and_mirror_pool():
    # x 3, margin 8, P - M 16 - 6
    assert qm.decide(free=20, unfilled=0, **rule(16, cells=3, mirrored=6)) == qm.EXHAUSTION
    assert qm.decide(free=21, unfilled=0, **rule(16, cells=3, mirrored=6)) == qm.ADMIT


@pytest.mark.parametrize("revision, outcome", [(qm.ECO3, qm.EXHAUSTION), (qm.ECO2, qm.EXHAUSTION), (qm.ECO1, qm.ADMIT)])
def test_kept_cells_beyond_pool_size_hold_back_nothing(revision, outcome):
    # P = 0 and M = 16: U is 48 - 40 = 8, where the earlier revisions take 48 - 40 + 16
    assert qm.free_shared(48, 40, 0, 16, qm.ECO2) == 8
    assert qm.free_shared(48, 40, 0, 16, qm.ECO1) == 24
    assert qm.decide(free=48, unfilled=40, revision=revision,
                     **rule(0, reserve=0, pool=0, mirrored=16)) == outcome
    assert qm.free_shared(48, 40, 16, 10, qm.ECO2) == qm.free_shared(48, 40, 16, 10, qm.ECO1) == 2


def test_large_packets_leave_other_reserves_alone():
    # 32 empty queues with reserves of 8 hold back 256 pointers and the pool 16,
    # so 302 free pointers leave 30 shared cells
    empty_queue = rule(0, reserve=8, alpha_code=6, cells=36)
    assert qm.decide(free=302, unfilled=256, **empty_queue) == qm.EXHAUSTION
    assert qm.decide(free=302, unfilled=256, **dict(empty_queue, cells=30)) == qm.ADMIT
    # an 8-cell packet into an empty queue fits its reserve whatever U is
    assert qm.decide(free=264, unfilled=256, **dict(empty_queue, cells=8)) == qm.ADMIT


def test_lag_window_gives_every_outcome_between_its_ends():
    outcomes = qm.decisions_in_window(16, 1200, 1024, 1024, **rule(36, alpha_code=0, cells=3, mirrored=6))
    assert outcomes == {qm.EXHAUSTION, qm.THRESHOLD}
    assert qm.decisions_in_window(1200, 1200, 1000, 1024, **rule(35, alpha_code=0)) == {qm.ADMIT}
    assert qm.decisions_in_window(1200, 1200, 1024, 1100, **rule(35, alpha_code=0)) == {qm.THRESHOLD, qm.ADMIT}


def test_ce_above_step_threshold_and_not_at_it():
    assert not qm.marked(5, 1, 5)
    assert qm.marked(6, 1, 5)
    assert not qm.marked(6, 0, 5)


# Registers and counters

def test_settings_word_and_alpha_code_seven():
    assert qm.RESET_SETTINGS == (3 << 28) | (256 << 14) | 16
    assert qm.unpack_settings(qm.pack_settings(100, 300, 7)) == (100, 300, 6)
    assert qm.unpack_settings((7 << 28) | 5) == (5, 0, 6)


def test_register_map():
    assert qm.register(0x003F) == ("queue_settings", 63, "RW")
    assert qm.register(0x0085) == ("queue_length", 5, "RO")
    assert qm.register(0x0140) == ("counter_word1", 0, "RO")
    assert qm.register(0x0217) == ("free_count", None, "RO")
    assert qm.register(0x00C0) is None
    assert qm.register(0x0204) is None
    assert qm.register(0x021A) is None
    model = qm.Slice()
    assert model.write(0x0217, 1) == qm.KIND_ADDRESS_ERROR
    assert model.write(0x0300, 1) == qm.KIND_ADDRESS_ERROR
    assert model.write(0x0200, 0x1FF) == qm.KIND_WRITE_DONE
    assert model.read(0x0200) == (qm.KIND_READ_DATA, 0xFF)
    assert model.read(0x0217) == (qm.KIND_READ_DATA, 8192)


def test_counter_words():
    word = qm.counter_word0(3, (1 << 40) + 70)
    assert qm.split_word0(word) == (3, 70)
    assert qm.counter_word0(1 << 24, 0) == 0
    assert qm.split_word1(qm.counter_word1(2, 36)) == (2, 36)


# Ring frames

def test_header_fields():
    word = qm.ring_header(qm.KIND_READ, 2, 5, 0x0217)
    assert word == 0x21500217
    assert qm.parse_header(word) == {"kind": 2, "hops": 2, "tag": 5, "address": 0x0217}


def test_forward_takes_own_requests_and_lowers_hops():
    write_here = qm.ring_header(qm.KIND_WRITE, 0, 1, 0x0200)
    read_beyond = qm.ring_header(qm.KIND_READ, 3, 2, 0x0100)
    other_response = qm.ring_header(qm.KIND_READ_DATA, 0, 4, 0x0101)
    slots = [(1, write_here), (0, 0x12345678), None, (1, read_beyond), (1, other_response), (0, 1), (0, 2), None]
    out, taken = qm.forward(slots)
    assert taken == [[write_here, 0x12345678]]
    assert out == [None, None, None, (1, read_beyond - (1 << 23)), (1, other_response), (0, 1), (0, 2), None]


def test_header_bit_frames_after_a_cut():
    write_here = qm.ring_header(qm.KIND_WRITE, 0, 1, 0x0200)
    write_beyond = qm.ring_header(qm.KIND_WRITE, 2, 2, 0x0000)
    read_here = qm.ring_header(qm.KIND_READ, 0, 3, 0x0217)
    # a data word seen first, as after a ring reset, is forwarded and not decoded
    out, taken = qm.forward([(0, read_here), (1, read_here)])
    assert out == [(0, read_here), None]
    assert taken == [[read_here]]
    # a write header that loses its data word to the next header is abandoned
    out, taken = qm.forward([(1, write_here), (1, read_here), (0, 5)])
    assert taken == [[read_here]]
    assert out == [None, None, (0, 5)]
    # a passing write keeps its header bit and its data word
    out, taken = qm.forward([(1, write_beyond), (0, 0x0BADCAFE)])
    assert out == [(1, write_beyond - (1 << 23)), (0, 0x0BADCAFE)]
    assert taken == []


def test_response_goes_into_first_run_long_enough():
    out = [None, 7, None, None, 8, None, None, None, None]
    words = qm.response_frame(qm.ring_header(qm.KIND_READ, 0, 3, 0x0140), qm.KIND_READ_DATA, (5 << 32) | 6)
    assert words == [(1, qm.ring_header(qm.KIND_READ_DATA, 0, 3, 0x0140)), (0, 5), (0, 6)]
    assert qm.place_response(out, words) == 5
    assert qm.place_response([None, 1], [1, 2]) is None


# Drop reports

def test_flow_cache_window_and_wrap():
    cache = qm.FlowCache()
    cache.record(0xABCDEF01, 10)
    assert cache.suppresses(0xABCDEF01, 109, 100)
    assert not cache.suppresses(0xABCDEF01, 110, 100)
    assert not cache.suppresses(0xABCDEE01, 20, 100)
    assert cache.suppresses(0xABCDEF01, 10 + (1 << 32), 100)


def hold_shared(model, shared):
    # set queue 2's reserve so that U comes out at the given value
    others = model.unfilled() - max(0, qm.unpack_settings(model.settings[2])[0] - model.length[2])
    reserve = model.free_count() - shared - (model.pool - model.mirrored) - others
    model.write(0x0002, qm.pack_settings(reserve, 256, 3))


def dropping_slice():
    # queue 1 holds one cell above a reserve of 0, and alpha 1/8 of U = 12 is 1
    model = qm.Slice()
    model.write(0x0001, qm.pack_settings(0, 256, 0))
    model.enqueue(100, 1, 1, 1, 64, 64, flow=0x100)
    hold_shared(model, 12)
    return model


def test_dropped_first_cells_in_consecutive_cycles():
    model = dropping_slice()
    first = model.enqueue(200, 1, 1, 1, 64, 64, flow=0x201)
    second = model.enqueue(201, 1, 1, 1, 64, 64, flow=0x302)
    third = model.enqueue(203, 1, 1, 1, 64, 64, flow=0x403)
    assert first[0] is False and first[2]["ptr"] == first[1] and first[2]["reason"] == 0
    assert second == (True, 0, None)
    assert third[2] is not None
    assert model.unreported == 1
    assert model.mirrored == 2


def test_suppression_and_mirror_pool():
    model = dropping_slice()
    model.write(0x0200, 1)
    hold_shared(model, 12)
    kept = model.enqueue(200, 1, 1, 1, 64, 64, flow=0x201)
    assert model.enqueue(210, 1, 1, 1, 64, 64, flow=0x301)[0] is True
    model.release(220, kept[1], mirror=True)
    assert model.enqueue(230, 1, 1, 1, 64, 64, flow=0x201)[0] is True
    assert model.enqueue(240, 1, 1, 1, 64, 64, flow=0x301)[2]["queue"] == 1
    assert model.unreported == 2
    assert qm.split_word0(model.read(0x0101)[1]) == (4, 256)


def test_cells_of_dropped_packet_are_discarded():
    model = dropping_slice()
    assert model.enqueue(300, 1, 1, 0, 256, 300, flow=0x501)[2]["bytes"] == 300
    assert model.enqueue(301, 1, 0, 1, 44) == (True, 0, None)
    assert model.enqueue(302, 1, 0, 1, 44) == (True, 0, None)


def test_rest_of_packet_cut_by_core_reset_is_discarded():
    model = qm.Slice()
    for cell in range(3):
        assert not model.enqueue(10 + cell, 4, cell == 0, 0, 256, 1536)[0]
    model.core_reset()
    for cell in range(3, 6):
        assert model.enqueue(400 + cell, 4, 0, cell == 5, 256) == (True, 0, None)
    assert model.read(0x0084)[1] == 0
    discard, _, _ = model.enqueue(410, 4, 1, 1, 64, 64)
    assert not discard


# Queues

def test_visibility_four_edges_after_descriptor():
    model = qm.Slice()
    discard, ptr, _ = model.enqueue(10, 7, 1, 1, 100, 100)
    assert not discard
    assert model.dequeue(13, 7) is None
    cell = model.dequeue(14, 7)
    assert (cell.ptr, cell.bytes, cell.first, cell.last, cell.ce) == (ptr, 100, 1, 1, False)


def test_queue_status_rise_and_fall():
    model = qm.Slice()
    model.enqueue(10, 3, 1, 1, 64, 64)
    assert not model.qstat(14, 3)
    assert model.qstat(15, 3)
    assert model.dequeue(20, 3) is not None
    assert model.qstat(21, 3)
    assert not model.qstat(22, 3)


def test_length_counts_cells_not_yet_visible():
    model = qm.Slice()
    model.write(0x0004, qm.pack_settings(0, 1, 3))
    model.enqueue(10, 4, 1, 1, 64, 64, ecn=1)
    model.enqueue(11, 4, 1, 1, 64, 64, ecn=1)
    model.enqueue(12, 4, 1, 1, 64, 64, ecn=1)
    marks = [model.dequeue(edge, 4).ce for edge in (20, 21, 22)]
    assert marks == [False, False, True]


def test_watermark_of_multi_cell_packet():
    model = qm.Slice()
    for index in range(36):
        model.enqueue(10 + index, 5, index == 0, index == 35, 256, 36 * 256)
    assert qm.split_word1(model.read(0x0145)[1]) == (0, 36)


def test_watermark_counts_same_cycle_dequeue_first():
    for dequeued, watermark in ((True, 2), (False, 3)):
        model = qm.Slice()
        model.enqueue(10, 6, 1, 1, 64, 64)
        model.enqueue(11, 6, 1, 1, 64, 64)
        model.enqueue(20, 6, 1, 1, 64, 64)
        if dequeued:
            model.dequeue(23, 6)
        assert qm.split_word1(model.read(0x0146)[1]) == (0, watermark)


# Cells that find no pointer

def starving_slice(free_pointers=(), revision=qm.ECO1):
    # leave only the given pointers in the free lists
    model = qm.Slice(revision)
    for bank in model.free:
        bank.clear()
    for ptr in free_pointers:
        model.release(0, ptr)
    return model


def test_starved_first_cell_is_not_a_drop():
    model = starving_slice()
    assert model.enqueue(10, 3, 1, 0, 256, 700, flow=0x77) == (True, 0, None)
    model.release(11, 0x0805)
    assert model.enqueue(11, 3, 0, 0, 256) == (False, 0x0805, None)
    assert model.enqueue(12, 3, 0, 1, 188) == (True, 0, None)
    assert model.read(0x021A) == (qm.KIND_READ_DATA, 2)
    assert model.read(0x0216) == (qm.KIND_READ_DATA, 0)
    assert model.read(0x0103) == (qm.KIND_READ_DATA, 0)
    assert model.read(0x0143) == (qm.KIND_READ_DATA, 0)
    assert model.mirrored == 0
    cell = model.dequeue(20, 3)
    assert (cell.ptr, cell.first, cell.last) == (0x0805, 0, 0)


def test_starved_middle_cell_leaves_packet_admitted():
    model = starving_slice([0x0001])
    assert model.enqueue(10, 3, 1, 0, 256, 700) == (False, 0x0001, None)
    assert model.enqueue(11, 3, 0, 0, 256) == (True, 0, None)
    model.release(12, 0x1002)
    assert model.enqueue(12, 3, 0, 1, 188) == (False, 0x1002, None)
    assert model.read(0x021A)[1] == 1
    assert model.read(0x0083)[1] == 2
    assert qm.split_word1(model.read(0x0143)[1]) == (0, 2)


def test_starved_last_cell_gives_no_word1_update():
    model = starving_slice([0x0001, 0x0002, 0x0803])
    model.write(0x0003, qm.pack_settings(16, 0, 3))
    model.enqueue(10, 3, 1, 1, 64, 64)
    assert model.enqueue(20, 3, 1, 0, 256, 700, ecn=1)[0] is False
    assert model.enqueue(21, 3, 0, 0, 256)[0] is False
    assert model.enqueue(22, 3, 0, 1, 188) == (True, 0, None)
    assert model.read(0x021A)[1] == 1
    assert model.read(0x0083)[1] == 3
    # only the one-cell packet ahead reached word 1
    assert qm.split_word1(model.read(0x0143)[1]) == (0, 1)
    assert model.dequeue(30, 3).ce is False
    assert model.dequeue(31, 3).ce is True


def test_dropped_first_cell_with_no_pointer_is_unreported():
    model = dropping_slice()
    for bank in model.free:
        bank.clear()
    assert model.enqueue(200, 1, 1, 1, 64, 64, flow=0x201) == (True, 0, None)
    assert model.unreported == 1
    assert model.mirrored == 0
    assert model.starved_cells == 0


def test_starved_count_saturates():
    model = starving_slice()
    model.starved_cells = qm.MASK32 - 1
    for edge in (10, 11, 12):
        model.enqueue(edge, 0, 1, 1, 64, 64)
    assert model.read(0x021A) == (qm.KIND_READ_DATA, qm.MASK32)


def test_core_reset_clears_starved_count():
    model = starving_slice()
    model.enqueue(10, 0, 1, 1, 64, 64)
    assert model.read(0x021A)[1] == 1
    model.core_reset()
    assert model.read(0x021A) == (qm.KIND_READ_DATA, 0)
    assert model.free_count() == 8192


@pytest.mark.parametrize("revision", qm.RELEASED)
def test_released_revisions_have_no_starved_count(revision):
    model = qm.Slice(revision)
    assert qm.register(0x021A, revision) is None
    assert model.read(0x021A) == (qm.KIND_ADDRESS_ERROR, 0)
    assert model.write(0x021A, 1) == qm.KIND_ADDRESS_ERROR
    assert model.read(0x0219) == (qm.KIND_READ_DATA, 1024)


def test_eco1_revision_reads_starved_count():
    model = qm.Slice(qm.ECO1)
    assert qm.register(0x021A, qm.ECO1) == ("starved_cells", None, "RO")
    assert model.read(0x021A) == (qm.KIND_READ_DATA, 0)
    assert model.write(0x021A, 1) == qm.KIND_ADDRESS_ERROR
    assert model.read(0x021B) == (qm.KIND_ADDRESS_ERROR, 0)
    with pytest.raises(ValueError):
        qm.Slice("tomura_qm_800")


def test_release_into_full_bank_is_an_error():
    model = qm.Slice()
    model.release(5, 100)
    assert model.release_errors == 1
    assert model.free_count() == 8192


def test_two_release_errors_at_one_edge_count_two():
    model = qm.Slice(qm.ECO2)
    model.release(5, 0x0003)
    model.release(5, 0x1803, mirror=True)
    model.release(7, 0x0811)
    model.release(7, 0x0812, mirror=True)
    assert model.read(0x0215) == (qm.KIND_READ_DATA, 4)
    assert model.free_count() == 8192


@pytest.mark.parametrize("revision, shared_admitted, starved", [(qm.ECO3, 0, 0), (qm.ECO2, 0, 0), (qm.ECO1, 16, 8)])
def test_lowered_pool_leaves_reserve_pointers_to_reserve(revision, shared_admitted, starved):
    # 48 free pointers, a reserve of 40 unfilled, 16 kept cells and the pool size lowered to 0
    model = qm.Slice(revision)
    for queue in range(qm.QUEUES):
        model.write(queue, qm.pack_settings(40 if queue == 5 else 0, 256, 6))
    model.mirrored = 16
    model.write(0x0200, 0)
    for bank in model.free:
        while len(bank) > 12:
            bank.popleft()
    edge = 10
    admitted = 0
    while not model.enqueue(edge, 7 + admitted % 4, 1, 1, 64, 64)[0]:
        admitted += 1
        edge += 15
    assert admitted == shared_admitted
    for index in range(40):
        model.enqueue(edge + 4 * index, 5, 1, 1, 64, 64)
    assert model.read(0x021A) == (qm.KIND_READ_DATA, starved)


def test_peak_starts_at_first_stored_cell_of_starved_packet():
    model = starving_slice(revision=qm.ECO2)
    model.release(5, 0x0100)
    model.release(5, 0x0101)
    assert model.enqueue(10, 9, 1, 0, 256, 700)[0] is False
    assert model.enqueue(11, 9, 0, 1, 188)[0] is False
    model.dequeue(20, 9)
    model.dequeue(21, 9)
    model.release(30, 0x0100)
    model.release(30, 0x0101)
    for bank in model.free[1:]:
        bank.clear()
    model.free[0].clear()
    assert model.enqueue(40, 11, 1, 0, 256, 600) == (True, 0, None)
    model.release(41, 0x0200)
    model.release(41, 0x0201)
    assert model.enqueue(49, 11, 0, 0, 256)[0] is False
    assert model.enqueue(57, 11, 0, 1, 88)[0] is False
    assert qm.split_word1(model.read(0x014B)[1]) == (0, 2)
