import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "model"))
sys.path.insert(0, str(REPO / "tests" / "cases"))

import make_workload  # noqa: E402
import voxel  # noqa: E402
import xbar  # noqa: E402

MM = 1 << 16


def make_config(**fields):
    words = [0] * voxel.CONFIG_WORDS
    words[voxel.CF_FRAME] = 512 | (384 << 16)
    words[voxel.CF_TRUNC] = 20 * MM
    words[voxel.CF_TRUNC_RCP] = (1 << 47) // (20 * MM)
    words[voxel.CF_WEIGHT] = 2 | (10 << 16)
    words[voxel.CF_FX] = 400 * MM
    words[voxel.CF_FY] = 400 * MM
    words[voxel.CF_CX] = 256 * MM
    words[voxel.CF_CY] = 192 * MM
    words[voxel.CF_R00] = 8 * MM
    words[voxel.CF_R00 + 4] = 8 * MM
    words[voxel.CF_R00 + 8] = 8 * MM
    words[voxel.CF_T0 + 2] = 1000 * MM
    for index, value in fields.items():
        words[int(index[1:])] = value
    return voxel.Config.from_words(words)


# SETUP AND STEPPING
def test_block_origin_and_steps():
    cfg = make_config()
    setup = voxel.block_setup(cfg, 1, 0, 0)
    # Cx = 8 voxels of 8 mm, so Oxh = (400 * 64 + 256 * 1000) mm
    assert setup.origin == (281600 * MM, 192000 * MM, 1000 * MM)
    assert setup.steps[0] == (3200 * MM, 0, 0)
    assert setup.steps[1] == (0, 3200 * MM, 0)
    assert setup.steps[2] == (2048 * MM, 1536 * MM, 8 * MM)


def test_origin_wraps_at_48_bits():
    # FX = 2^31 and Cx = 2^33 give FX * Cx >> 16 = 2^48, which wraps to 0
    cfg = make_config(w4=1 << 31, w6=0, w8=1 << 30)
    setup = voxel.block_setup(cfg, 1, 0, 0)
    assert setup.origin[0] == 0
    assert setup.steps[0][0] == 1 << 45
    assert setup.position(3, 0, 0)[0] == 3 << 45
    assert setup.position(4, 0, 0)[0] == -(1 << 47)


def test_signed_block_coordinates():
    cfg = make_config()
    setup = voxel.block_setup(cfg, -1, 0, 0)
    assert setup.origin[0] == (256000 - 25600) * MM
    header = voxel.Header(-1, -2048, -5, 5, 1023, 1)
    assert voxel.Header.decode(header.encode()) == header
    assert header.encode() == 0x01FF_C05F_FB80_0FFF


# RECIPROCAL
@pytest.mark.parametrize("zh, exponent, rcp", [
    (1 << 16, 16, 1 << 17),
    ((1 << 32) - 1, 31, 65537),
    (1 << 27, 27, 1 << 17),
    (0xFFFF << 9, 24, 65537),
    (1000 * MM, 25, 67108),
])
def test_reciprocal(zh, exponent, rcp):
    assert voxel.reciprocal(zh) == (exponent, rcp)


# PROJECTION
def test_projection_of_hand_worked_voxel():
    cfg = make_config()
    proj = voxel.project(cfg, (281600 * MM, 192000 * MM, 1000 * MM), 0, 383)
    # 281.6 px is 563 half pixels after the floor, rounded up to pixel 282
    assert (proj.request, proj.u, proj.v) == (True, 282, 192)


@pytest.mark.parametrize("zh, wanted", [
    ((1 << 16) - 1, False),
    (1 << 16, True),
    ((1 << 32) - 1, True),
    (1 << 32, False),
    (-MM, False),
])
def test_depth_range(zh, wanted):
    cfg = make_config()
    assert voxel.project(cfg, (0, 0, zh), 0, 383).request is wanted


@pytest.mark.parametrize("xh, u, wanted", [
    (0, 0, True),
    (-1, 0, True),
    (-(1 << 15) - 1, -1, False),
    (1022 << 15, 511, True),
    (1023 << 15, 512, False),
])
def test_column_edges(xh, u, wanted):
    # zh = 1 mm, so a = floor(xh / 2^15) half pixels
    cfg = make_config()
    proj = voxel.project(cfg, (xh, 0, MM), 0, 383)
    assert (proj.u, proj.request) == (u, wanted)


@pytest.mark.parametrize("v, wanted", [(9, False), (10, True), (25, True), (26, False)])
def test_row_span_edges(v, wanted):
    cfg = make_config()
    proj = voxel.project(cfg, (0, (2 * v) << 15, MM), 10, 25)
    assert proj.v == v
    assert proj.request is wanted


def test_error_flag_skips_voxel():
    cfg = make_config()
    assert voxel.project(cfg, (0, 20 << 15, MM), 10, 25, err=True).request is False


# UPDATE
def test_update_hand_worked():
    cfg = make_config()
    old = voxel.voxel_word(0, 2)
    # sdf = 10 mm of 20 gives obs = 16383, then (0 * 2 + 16383 * 2) / 4 = 8191.5
    assert voxel.update(cfg, old, 990 * MM, 1000) == voxel.voxel_word(8191, 4)


def test_update_depth_zero():
    # at zh = 10 mm a depth of 0 would give sdf = -10 mm, inside the band
    cfg = make_config()
    old = voxel.voxel_word(-5, 3)
    assert voxel.update(cfg, old, 10 * MM, 0) == old


def test_truncation_edge():
    # TRUNC = 1 mm, TRUNC_RCP = 2^31: sdf = -TRUNC gives -32768, clamped to -32767
    cfg = make_config(w1=MM, w2=1 << 31, w3=1 | (100 << 16))
    old = voxel.voxel_word(0, 0)
    assert voxel.update(cfg, old, 1001 * MM, 1000) == voxel.voxel_word(-32767, 1)
    assert voxel.update(cfg, old, 1001 * MM + 1, 1000) == old


def test_free_space_clamp():
    cfg = make_config(w3=1 | (100 << 16))
    old = voxel.voxel_word(0, 0)
    assert voxel.update(cfg, old, 900 * MM, 1000) == voxel.voxel_word(32767, 1)


def test_zero_weights():
    cfg = make_config(w3=0 | (100 << 16))
    old = voxel.voxel_word(1234, 0)
    assert voxel.update(cfg, old, 990 * MM, 1000) == old


def test_zero_observation_weight_clamps_old_weight():
    cfg = make_config(w3=0 | (5 << 16))
    assert voxel.update(cfg, voxel.voxel_word(-77, 9), 990 * MM, 1000) == voxel.voxel_word(-77, 5)


def test_weight_sum_above_maximum():
    cfg = make_config(w3=4 | (48 << 16))
    old = voxel.voxel_word(100, 60)
    # (100 * 60 + 16383 * 4) / 64 = 1117.6875
    assert voxel.update(cfg, old, 990 * MM, 1000) == voxel.voxel_word(1117, 48)


def test_floor_of_negative_numerator():
    # (-3 * 1 + 0 * 1) / 2 = -1.5 rounds to -2, not -1
    cfg = make_config(w3=1 | (100 << 16))
    assert voxel.update(cfg, voxel.voxel_word(-3, 1), 1000 * MM, 1000) == voxel.voxel_word(-2, 2)


def test_checksum_weights_by_index():
    voxels = [0] * voxel.BLOCK_VOXELS
    voxels[0] = 5
    voxels[511] = 0xFFFFFFFF
    assert voxel.checksum(voxels) == (5 + 0xFFFFFFFF * 512) & 0xFFFFFFFF
    assert voxel.unpack_beats(voxel.pack_beats(voxels)) == voxels


# CROSSBAR
@pytest.fixture
def depth():
    return xbar.DepthPartition(make_config(), xbar.HASHES[xbar.DEFAULT_HASH])


def words_in_bank(depth, bank, count):
    found = []
    for v in range(64):
        for u in range(0, 512, 8):
            if depth.tile(u, v, 64)[0] == bank:
                found.append((u, v))
            if len(found) == count:
                return found
    raise AssertionError("bank has too few words")


def test_one_port_two_paths(depth):
    depth.enqueue(0, 3, 0, 0, arrival=0)
    depth.enqueue(0, 4, 7, 0, arrival=0)
    depth.arbitrate(1)
    assert depth.reads == 1
    responses = depth.responses.pop(1 + xbar.GRANT_TO_RESPONSE)
    assert sorted((port, path, seq) for port, path, seq, _ in responses) == [(0, 0, 3), (0, 1, 4)]


def test_two_ports_share_one_read(depth):
    depth.memory[0][0] = 0x7777_0000_0000_0000_0000_0000_0000_1111
    depth.enqueue(2, 1, 0, 0, arrival=0)
    depth.enqueue(5, 9, 7, 0, arrival=0)
    depth.arbitrate(1)
    assert depth.reads == 1
    responses = sorted(depth.responses.pop(1 + xbar.GRANT_TO_RESPONSE))
    assert responses == [(2, 0, 1, 0x1111), (5, 0, 9, 0x7777)]


def test_entry_not_presented_before_queue_register(depth):
    depth.enqueue(0, 0, 0, 0, arrival=4)
    depth.arbitrate(4)
    assert depth.reads == 0
    depth.arbitrate(5)
    assert depth.reads == 1


def test_conflict_goes_to_oldest(depth):
    (u0, v0), (u1, v1) = words_in_bank(depth, 3, 2)
    depth.enqueue(6, 0, u0, v0, arrival=1)
    depth.enqueue(1, 0, u1, v1, arrival=0)
    depth.arbitrate(2)
    assert [item[0] for item in depth.responses.pop(10)] == [1]
    depth.arbitrate(3)
    assert [item[0] for item in depth.responses.pop(10)] == [6]


def loader_against_reads(rule):
    depth = xbar.DepthPartition(make_config(), xbar.HASHES[xbar.DEFAULT_HASH], loader=rule)
    data = int("0123456789abcdef" * 2, 16)
    depth.fifo.append((True, data))
    bank, addr = depth.tile(0, 0, 64)
    for seq, (u, v) in enumerate(words_in_bank(depth, bank, 17)[1:]):
        depth.enqueue(0, seq, u, v, arrival=0)

    written = None
    for cycle in range(1, 16):
        depth.arbitrate(cycle)
        if depth.loader_writes and written is None:
            written = cycle
    assert depth.memory[bank][addr] == data
    assert depth.port_stats[0].lost_loader == 2
    assert depth.rows_loaded == 0
    return written


def test_loader_writes_ahead_of_reads():
    # taken at 1, sequenced at 2 and ready at 3
    assert loader_against_reads(xbar.LOADER_RULES["ahead"]) == 3


def test_loader_on_idle_banks_starves_then_wins():
    assert loader_against_reads(xbar.LOADER_RULES["idle"]) == 3 + xbar.LOADER_STARVE


# WINDOW INTERLOCK
def interlock_engine():
    cfg_words = make_workload.config_words()
    return xbar.Engine(cfg_words, [], [], make_workload.initial_block)


def block(number, v_lo, v_hi):
    return xbar.Block(number, number % 4, voxel.Header(0, 0, 0, v_lo, v_hi), [0] * voxel.BLOCK_VOXELS)


def test_error_flag_rules():
    engine = interlock_engine()
    captures = [(40, 60, False),    # sets release_row
                (39, 50, True),     # v_lo below release_row
                (50, 40, True),     # v_hi below v_lo
                (41, 105, True),    # span of R rows
                (380, 384, True),   # v_hi past the frame
                (45, 105, False),
                (41, 50, True),     # 41 + R reaches v_hi of the block above
                (42, 50, False)]
    blocks = []
    for number, (v_lo, v_hi, err) in enumerate(captures):
        blocks.append(block(number, v_lo, v_hi))
        engine.capture(blocks[-1], number)
        engine.update_release()
        assert blocks[-1].err is err, (v_lo, v_hi)
    assert engine.release_row == 40

    engine.reserved.remove(blocks[0])
    engine.update_release()
    assert engine.release_row == 42


def test_release_row_without_reservations():
    engine = interlock_engine()
    engine.update_release()
    assert engine.release_row == 0
    later = block(0, 12, 20)
    engine.capture(later, 0)
    engine.reserved.remove(later)
    engine.update_release()
    assert engine.release_row == 12


def test_admission_waits_for_last_row():
    engine = interlock_engine()
    waiting = block(0, 10, 20)
    engine.capture(waiting, 0)
    engine.rows_seen = 20
    engine.admit(1)
    assert waiting.granted < 0
    engine.rows_seen = 21
    engine.admit(2)
    assert waiting.granted == 2


def test_window_holds_row_r_until_release():
    depth = xbar.DepthPartition(make_config(), xbar.HASHES[xbar.DEFAULT_HASH])
    beats = [(index == 0, index) for index in range(66 * 64)]
    for cycle in range(1, 5000):
        while beats and len(depth.fifo) + len(depth.slots) < xbar.DL_CREDITS:
            depth.fifo.append(beats.pop(0))
        depth.arbitrate(cycle)
        assert depth.rows_loaded == depth.loader_writes // 64
        if cycle == 4500:
            assert depth.rows_loaded == 64
            depth.release = 1
    assert depth.rows_loaded == 65
    bank, addr = depth.tile(0, 64, 64)
    assert depth.memory[bank][addr] == 64 * 64


# WORKLOAD
@pytest.fixture(scope="module")
def workload():
    return make_workload.load()


@pytest.mark.parametrize("scene", make_workload.COMMITTED)
def test_workload_files(scene):
    directory = make_workload.SCENES[scene]["directory"]
    files = make_workload.load(directory)
    assert len(files["config"]) == 20
    assert len(files["headers"]) == make_workload.BLOCKS
    assert len(files["expected"]) == make_workload.BLOCKS
    assert len(files["depth"]) == 512 * 384 // 8
    for name in ("config", "headers", "depth", "expected"):
        with open(directory / f"{name}.hex") as source:
            assert source.readline().strip() == make_workload.COMMENT
    headers = [voxel.Header.decode(word) for word in files["headers"]]
    assert headers[0].flag == 1 and not any(h.flag for h in headers[1:])
    assert all(a.v_lo <= b.v_lo for a, b in zip(headers, headers[1:]))
    assert files["config"] == make_workload.config_words(scene)


def test_wall_covers_the_frame(workload):
    headers = [voxel.Header.decode(word) for word in workload["headers"]]
    assert (headers[0].v_lo, headers[0].v_hi) == (0, 17)
    assert (headers[-1].v_lo, headers[-1].v_hi) == (366, 383)


def test_engine_matches_arithmetic_on_first_blocks(workload):
    count = 12
    engine = xbar.Engine(workload["config"], workload["headers"][:count], workload["depth"],
                         make_workload.initial_block)
    engine.run(limit=20000)
    got = [voxel.checksum(b.result) for b in engine.blocks]
    assert got == workload["expected"][:count]
    assert not any(b.err for b in engine.blocks)


def test_frame_start_restarts_window(workload):
    words = list(workload["config"])
    words[voxel.CF_FRAME] = 512 | (24 << 16)
    cfg = voxel.Config.from_words(words)
    first = workload["depth"][:64 * 24]
    second = [beat + int("0003" * 8, 16) for beat in first]
    headers = [voxel.Header.decode(word) for word in workload["headers"][:8]]
    assert all(h.v_hi < 24 for h in headers)
    restart = voxel.Header.decode(workload["headers"][0])
    restart.flag = 1
    words_in = [h.encode() for h in headers] + [restart.encode()] + [h.encode() for h in headers[1:]]

    engine = xbar.Engine(words, words_in, first + second, make_workload.initial_block)
    engine.run(limit=20000)
    assert engine.restarts == 1

    want = []
    for frame in (first, second):
        pixels = make_workload.frame_from_beats(frame, 512)
        for header in headers:
            result = voxel.integrate_block(cfg, header, make_workload.initial_block(header),
                                           lambda u, v: pixels[v][u])
            want.append(voxel.checksum(result.voxels))
    assert [voxel.checksum(b.result) for b in engine.blocks] == want
    held = engine.blocks[8]
    assert held.captured > max(b.written for b in engine.blocks[:8])
