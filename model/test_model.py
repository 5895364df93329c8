import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tse_model import (Config, Seed, Wheel, align_word, correct, extrap_half, field,
                       segment_word)


def identity_config(inner_steps=(0, 0, 0, 0), window=50):
    writes = []
    for station in range(4):
        for entry in range(192):
            writes.append((0x1000 + station * 0x800 + entry * 4, 0))
        for entry in range(256):
            address = 0x4000 + station * 0x1000 + entry * 8
            writes.append((address, extrap_half(0, window, 0)))
            writes.append((address + 4, extrap_half(inner_steps[station], window, 0)))
    return Config(writes)


def run(config, placed, lines, depth=1):
    wheel = Wheel(config, depth)
    tracks = []
    for line in range(lines):
        segments = [0] * 8
        for (station, lane), word in placed.get(line, {}).items():
            segments[2 * station + lane] = word
        valid, first, second, exchange = wheel.step(int(line % 28 == 0), segments)
        if valid:
            tracks.append((line, valid, first, second))
    return tracks


def track_word(sector, station, lane, mask, mb2, angle, count, quality_sum, tag):
    return (sector << 44 | station << 42 | lane << 41 | mask << 37 | (mb2 & 0x7FFF) << 22
            | (angle & 0x7FF) << 11 | (count << 5 | quality_sum) << 3 | tag)


def store_entry(wheel, station, sector, lane, entry, tag, position, angle=0, quality=4, inner=0):
    wheel.store[station][sector][lane][entry] = [True, tag, position, angle, quality, inner]


def seed(sector, tag):
    return Seed(0, 0, sector, tag, 0, 0, 5, None, None)


def test_correction_rounding():
    half = align_word(0, 0, 256)
    assert correct(0, 3, half) == (2, 3)
    assert correct(0, -3, half) == (-1, -3)
    assert correct(0, -2, half) == (-1, -2)
    assert correct(0, -1, align_word(0, 0, 255)) == (0, -1)
    assert correct(0, -1024, align_word(0, 0, -512)) == (1024, -1024)
    assert correct(0, 1023, align_word(0, 0, -512)) == (-1023, 1023)


def test_correction_saturation():
    assert correct(4000, 0, align_word(200, 0, 0)) == (4095, 0)
    assert correct(-4096, 0, align_word(-10, 0, 0)) == (-4096, 0)
    assert correct(0, 1020, align_word(0, 10, 0)) == (0, 1023)
    assert correct(0, -1024, align_word(0, -1, 0)) == (0, -1024)
    assert correct(4095, 1023, align_word(4095, 255, 511)) == (4095, 1023)


def test_sector_pitch_move():
    wheel = Wheel(identity_config())
    store_entry(wheel, 1, 5, 0, 0, 0, -3900)
    found = wheel.match(1, seed(4, 0), (4100, 50, 0))
    assert (found.sector, found.offset, found.position, found.distance) == (5, 2, 4100, 0)

    wheel = Wheel(identity_config())
    store_entry(wheel, 1, 4, 0, 0, 0, 4100)
    found = wheel.match(1, seed(5, 0), (-3900, 50, 0))
    assert (found.sector, found.offset, found.position, found.distance) == (4, 1, -3900, 0)


def test_tie_order():
    config = identity_config()
    config.write(0x0110, 4000)
    wheel = Wheel(config, 2)
    store_entry(wheel, 1, 6, 0, 0, 0, -3990)
    store_entry(wheel, 1, 4, 1, 1, 7, 3990)
    found = wheel.match(1, seed(5, 0), (0, 50, 0))
    assert (found.sector, found.offset, found.lane, found.tag) == (4, 1, 1, 7)

    store_entry(wheel, 1, 5, 1, 1, 7, 10)
    store_entry(wheel, 1, 5, 1, 0, 0, -10)
    found = wheel.match(1, seed(5, 0), (0, 50, 0))
    assert (found.sector, found.offset, found.lane, found.tag) == (5, 0, 1, 0)

    store_entry(wheel, 1, 5, 0, 0, 0, 10)
    found = wheel.match(1, seed(5, 0), (0, 50, 0))
    assert (found.sector, found.lane, found.tag) == (5, 0, 0)

    store_entry(wheel, 1, 6, 1, 0, 0, -3999)
    found = wheel.match(1, seed(5, 0), (0, 50, 0))
    assert (found.sector, found.offset, found.position, found.distance) == (6, 2, 1, 1)


def test_window_depth_and_threshold():
    wheel = Wheel(identity_config(), 2)
    store_entry(wheel, 1, 5, 0, 1, 6, 100)
    assert wheel.match(1, seed(5, 0), (100, 50, 0)) is None
    store_entry(wheel, 1, 5, 0, 1, 7, 100, angle=257)
    assert wheel.match(1, seed(5, 0), (100, 50, 0)) is None
    store_entry(wheel, 1, 5, 0, 1, 7, 151, angle=256)
    assert wheel.match(1, seed(5, 0), (100, 50, 0)) is None
    store_entry(wheel, 1, 5, 0, 1, 7, 150, angle=256)
    assert wheel.match(1, seed(5, 0), (100, 50, 0)).distance == 50


def test_window_edges_every_order():
    config = identity_config()
    config.write(0x0110, 3000)
    for offset, move in ((0, 0), (1, -3000), (2, 3000)):
        sector = (5, 4, 6)[offset]
        for difference in (40, -40, 41, -41):
            wheel = Wheel(config)
            store_entry(wheel, 1, sector, 1, 0, 0, 100 + difference - move)
            found = wheel.match(1, seed(5, 0), (100, 40, 0))
            assert (found is None) == (abs(difference) == 41)
            if found:
                assert (found.offset, found.position, found.distance) == (offset, 100 + difference, 40)


def test_short_pitch_offset_order():
    config = identity_config()
    config.write(0x0110, 3000)
    wheel = Wheel(config)
    store_entry(wheel, 1, 4, 0, 0, 0, 3007, quality=2)
    store_entry(wheel, 1, 6, 1, 0, 0, -3007, quality=6)
    found = wheel.match(1, seed(5, 0), (0, 40, 0))
    assert (found.sector, found.offset, found.position, found.quality) == (4, 1, 7, 2)
    store_entry(wheel, 1, 6, 1, 0, 0, -3006, quality=6)
    found = wheel.match(1, seed(5, 0), (0, 40, 0))
    assert (found.sector, found.offset, found.position, found.quality) == (6, 2, -6, 6)


def test_cancellation_tie_to_west():
    wheel = Wheel(identity_config())
    own_half = 1 << 31 | 3 << 27 | 100 << 12 | 0x46 << 4 | 0x3
    own = (own_half, [0x123])
    equal = 1 << 31 | 3 << 27 | 164 << 12 | 0x46 << 4 | 0xC
    assert wheel.cancel(own, equal, 0) == (0, 0, 0)
    assert wheel.cancel(own, 0, equal) == (1, 0x123, 0)
    assert wheel.cancel(own, 0, equal << 32) == (1, 0x123, 0)
    assert wheel.cancel(own, 0, equal + (1 << 4)) == (0, 0, 0)
    assert wheel.cancel(own, equal - (1 << 4), 0) == (1, 0x123, 0)
    assert wheel.cancel(own, equal + (1 << 12), 0) == (1, 0x123, 0)
    assert wheel.cancel(own, equal + (1 << 27), 0) == (1, 0x123, 0)


def test_cross_cycle_merge():
    placed = {3: {(0, 0): segment_word(3, 5, 3990, 0), (1, 0): segment_word(3, 6, 3990, 0)},
              4: {(2, 0): segment_word(4, 7, -3990, 0), (3, 0): segment_word(4, 4, -3990, 0)}}
    tracks = run(identity_config(), placed, 80)
    assert tracks == [(26, 1, track_word(3, 0, 0, 0xF, 3990, 0, 4, 22, 0), 0)]


def test_boundary_pair_once():
    placed = {5: {(0, 1): segment_word(5, 3, 3995, 0)},
              6: {(1, 0): segment_word(6, 4, -3990, 0)}}
    tracks = run(identity_config(), placed, 80)
    assert tracks == [(28, 1, track_word(5, 0, 1, 0x3, 4010, 0, 2, 7, 0), 0)]


def test_mb3_mb4_without_mb2():
    placed = {2: {(2, 1): segment_word(2, 3, 1000, 0)},
              30: {(3, 0): segment_word(2, 6, 1000, 0)}}
    tracks = run(identity_config(inner_steps=(0, 0, -200, 0)), placed, 100, depth=2)
    assert tracks == [(53, 1, track_word(2, 3, 0, 0xC, 800, 0, 2, 9, 1), 0)]


def test_mb4_seed_with_next_sector_mb3():
    placed = {2: {(3, 0): segment_word(2, 6, 4010, 0)},
              3: {(2, 1): segment_word(3, 3, -3990, 0)}}
    tracks = run(identity_config(inner_steps=(0, 0, -200, 0)), placed, 80)
    assert len(tracks) == 1
    line, valid, first, second = tracks[0]
    assert (valid, second) == (1, 0)
    assert (first >> 37) & 0xF == 0xC
    assert (first >> 42) & 0x3 == 3
    assert (first >> 22) & 0x7FFF == 3810


def test_wrap_edge_keeps_sector_0():
    placed = {0: {(2, 0): segment_word(0, 7, -3990, 0), (3, 0): segment_word(0, 4, -3990, 0)},
              11: {(0, 0): segment_word(11, 5, 3990, 0), (1, 0): segment_word(11, 6, 3990, 0)}}
    tracks = run(identity_config(), placed, 80)
    assert tracks == [(23, 1, track_word(0, 2, 0, 0xC, -3990, 0, 2, 11, 0), 0)]


def test_segment_and_frame_errors():
    wheel = Wheel(identity_config())
    wheel.step(1, [segment_word(0, 1, 0, 0), segment_word(3, 1, 0, 0)] + [0] * 6)
    for line in range(1, 14):
        wheel.step(int(line == 5), [0] * 6 + [segment_word(line, 1, 0, 0)] * 2)
    assert wheel.segment_errors == [1, 0, 0, 18]
    assert wheel.frame_errors == [1] * 4
    assert field(segment_word(11, 7, -1, -1), 0, 32) == 0xDFFFFFFF


if __name__ == '__main__':
    passed = failed = 0
    for name, check in list(globals().items()):
        if not name.startswith('test_'):
            continue
        try:
            check()
            passed += 1
        except Exception:
            failed += 1
            print(f'FAIL {name}')
            traceback.print_exc()
    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)
