import sys
from collections import Counter, namedtuple
from pathlib import Path

DEPTH = 1
FRAME_LENGTH = 28
SECTORS = 12

# edges after the one that samples a segment
EDGE_STORE = 6
EDGE_INNER = 8
EDGE_WINDOW = 10
EDGE_EXCHANGE = 20
EDGE_TRACK = 23

Seed = namedtuple('Seed', 'station lane sector tag position angle quality inner outer')
Match = namedtuple('Match', 'sector tag lane offset position quality distance inner')
Entry = namedtuple('Entry', 'ref quality distance position')
Group = namedtuple('Group', 'leader seed entries')
Sample = namedtuple('Sample', 'count tag seeds')


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def segment_word(sector, quality, position, angle, valid=1):
    return valid << 31 | sector << 27 | quality << 24 | (position & 0x1FFF) << 11 | (angle & 0x7FF)


def align_word(pos_offset, ang_offset, tilt):
    return (pos_offset & 0x1FFF) << 19 | (ang_offset & 0x1FF) << 10 | (tilt & 0x3FF)


def extrap_half(step, window, ang_step):
    return (step & 0x3FFF) << 18 | window << 10 | (ang_step & 0x3FF)


def correct(position, angle, word):
    pos_offset = signed(field(word, 19, 13), 13)
    ang_offset = signed(field(word, 10, 9), 9)
    tilt = signed(field(word, 0, 10), 10)
    correction = (angle * tilt + 256) >> 9
    return sat(position + pos_offset + correction, 13), sat(angle + ang_offset, 11)


def predict(position, angle, half):
    step = signed(field(half, 18, 14), 14)
    window = field(half, 10, 8)
    ang_step = signed(field(half, 0, 10), 10)
    return position + step, window, angle + ang_step


def align_address(word):
    return field(word, 27, 4) << 4 | field(word, 20, 4)


def extrap_address(angle):
    return (angle >> 3) & 0xFF


def shares(first, second):
    return any(a and b and a.ref == b.ref for a, b in zip(first, second))


class Config:

    def __init__(self, writes=()):
        self.align = [{} for station in range(4)]
        self.extrap = [{} for station in range(4)]
        self.staging = 0
        self.pitch = [8000] * 4
        self.threshold = [256] * 4
        self.cancel = 64
        self.spine_pitch = 8000
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        if address & 3:
            return
        if 0x1000 <= address < 0x3000:
            self.align[(address - 0x1000) >> 11][field(address, 2, 8)] = data
        elif 0x4000 <= address < 0x8000 and address & 4:
            word = data << 32 | self.staging
            self.extrap[(address - 0x4000) >> 12][field(address, 3, 8)] = word
        elif 0x4000 <= address < 0x8000:
            self.staging = data
        elif address == 0x0010:
            self.cancel = field(data, 0, 15)
        elif 0x0100 <= address < 0x0140 and address & 0xF == 0:
            station = field(address, 4, 2)
            self.pitch[station] = field(data, 0, 13)
            if station == 1:
                self.spine_pitch = self.pitch[1]
        elif 0x0100 <= address < 0x0140 and address & 0xF == 4:
            self.threshold[field(address, 4, 2)] = field(data, 0, 11)


class Wheel:

    def __init__(self, config, depth=DEPTH):
        self.config = config
        self.depth = depth
        self.time = 0
        self.count = FRAME_LENGTH - 1
        self.tag = 7
        self.last_frame = 0
        self.segment_errors = [0] * 4
        self.frame_errors = [0] * 4
        empty = [False, 0, 0, 0, 0, 0]
        self.store = [[[[list(empty) for entry in range(depth)] for lane in range(2)]
                       for sector in range(SECTORS)] for station in range(4)]
        self.samples = {}
        self.held = (None, None, [])
        self.record = (None, set())
        self.exchange = {}
        self.tracks = {}
        self.events = Counter()

    def step(self, frame, segments, west=0, east=0):
        now = self.time
        self.samples[now] = self.sample(frame, segments)

        # window select reads the store before this edge writes it
        if now - EDGE_WINDOW in self.samples:
            self.build(now - EDGE_WINDOW)
        self.write_store(now - EDGE_STORE, False)
        self.write_store(now - EDGE_INNER, True)

        # own candidates and exchange inputs registered at this edge
        own = self.exchange.pop(now - 1, None)
        if own:
            self.tracks[now - 1 - EDGE_EXCHANGE + EDGE_TRACK] = self.cancel(own, west, east)

        self.samples.pop(now - EDGE_WINDOW, None)
        self.time += 1
        valid, first, second = self.tracks.pop(now, (0, 0, 0))
        return valid, first, second, self.exchange.get(now, (0, []))[0]

    def sample(self, frame, segments):
        rising = frame and not self.last_frame
        if rising and self.count != FRAME_LENGTH - 1:
            self.frame_errors = [min(count + 1, 0xFFFF) for count in self.frame_errors]
        self.count = 0 if rising else (self.count + 1) % FRAME_LENGTH
        if self.count == 0:
            self.tag = (self.tag + 1) % 8
        self.last_frame = frame

        seeds = []
        for index, word in enumerate(segments):
            station, lane = divmod(index, 2)
            accepted = word >> 31 and self.count < SECTORS and field(word, 27, 4) == self.count
            if word >> 31 and not accepted:
                self.segment_errors[station] = min(self.segment_errors[station] + 1, 0xFFFF)
            seeds.append(self.correct_seed(station, lane, word) if accepted else None)
        return Sample(self.count, self.tag, seeds)

    def correct_seed(self, station, lane, word):
        align = self.config.align[station].get(align_address(word))
        if align is None:
            raise KeyError(f'alignment entry {align_address(word)} of station {station} not loaded')
        position, angle = correct(signed(field(word, 11, 13), 13), signed(field(word, 0, 11), 11), align)
        extrap = self.config.extrap[station].get(extrap_address(angle))
        if extrap is None:
            raise KeyError(f'extrapolation entry {extrap_address(angle)} of station {station} not loaded')
        inner = predict(position, angle, extrap >> 32)
        outer = predict(position, angle, extrap & 0xFFFFFFFF)
        return Seed(station, lane, self.count, self.tag, position, angle, field(word, 24, 3), inner, outer)

    def write_store(self, when, inner):
        sample = self.samples.get(when)
        if sample is None or sample.count >= SECTORS:
            return
        for index, seed in enumerate(sample.seeds):
            station, lane = divmod(index, 2)
            slot = self.store[station][sample.count][lane]

            # the inner prediction goes to entry 0 two edges after its entry, so a slot
            # rewritten in between gives it to the newer entry
            if inner:
                slot[0][5] = seed.inner[0] if seed else 0
                continue

            entry = [seed is not None, sample.tag, 0, 0, 0, slot[0][5]]
            if seed:
                entry[2:5] = seed.position, seed.angle, seed.quality
            slot.insert(0, entry)
            slot.pop()

    def match(self, station, seed, prediction):
        position, window, angle = prediction
        pitch = self.config.pitch[station]
        best = None
        for offset, move in ((0, 0), (1, -pitch), (2, pitch)):
            sector = (seed.sector + (0, -1, 1)[offset]) % SECTORS
            for entry in range(self.depth):
                for lane in range(2):
                    valid, tag, cand_pos, cand_angle, quality, inner = self.store[station][sector][lane][entry]
                    if not valid or (seed.tag - tag) % 8 >= self.depth:
                        continue
                    distance = abs(position - cand_pos - move)
                    if distance > window or abs(angle - cand_angle) > self.config.threshold[station]:
                        continue
                    if best is None or distance < best.distance:
                        best = Match(sector, tag, lane, offset, cand_pos + move, quality, distance, inner)
        return best

    def match_entry(self, station, found):
        position = None
        if station == 1:
            position = found.position
        if station == 2:
            pitch = self.config.spine_pitch
            position = sat(found.inner + (0, -pitch, pitch)[found.offset], 15)
        return Entry((found.sector, found.tag, found.lane), found.quality, found.distance, position)

    def candidates(self, seeds):
        result = []
        for index, seed in enumerate(seeds):
            if seed is None:
                continue
            station = seed.station
            inner = self.match(station - 1, seed, seed.inner) if station > 0 else None
            outer = self.match(station + 1, seed, seed.outer) if station < 3 else None
            if inner is None and outer is None:
                continue
            for found in (inner, outer):
                if found:
                    self.events['match offset %d' % found.offset] += 1
                    self.events['match older crossing'] += found.tag != seed.tag
            entries = [None] * 4
            own = {1: seed.position, 2: seed.inner[0]}.get(station)
            entries[station] = Entry((seed.sector, seed.tag, seed.lane), seed.quality, 0, own)
            if inner:
                entries[station - 1] = self.match_entry(station - 1, inner)
            if outer:
                entries[station + 1] = self.match_entry(station + 1, outer)
            result.append(Group(index, seed, entries))
        return result

    @staticmethod
    def groups(candidates):
        parent = list(range(len(candidates)))

        def root(i):
            while parent[i] != i:
                i = parent[i]
            return i

        for i, first in enumerate(candidates):
            for j in range(i + 1, len(candidates)):
                if shares(first.entries, candidates[j].entries):
                    parent[max(root(i), root(j))] = min(root(i), root(j))

        result = []
        for i, leader in enumerate(candidates):
            if root(i) != i:
                continue
            members = [c for j, c in enumerate(candidates) if root(j) == i]
            entries = []
            for station in range(4):
                best = None
                for member in members:
                    entry = member.entries[station]
                    if entry and (best is None or entry.distance < best.distance):
                        best = entry
                entries.append(best)
            result.append(Group(leader.leader, leader.seed, entries))
        return result

    def build(self, when):
        sample = self.samples[when]
        new = self.groups(self.candidates(sample.seeds))
        merged = self.hold(sample.count, sample.tag, new)
        if merged:
            self.exchange[when - 1 + EDGE_EXCHANGE] = self.rank(merged)

    def hold(self, count, tag, new):
        held_count, held_tag, held = self.held
        merged = [Group(h.leader, h.seed, list(h.entries)) for h in held]
        removed = set()

        # cross-cycle merge into the groups of the previous sector
        if held_count is not None and count == held_count + 1 < SECTORS and tag == held_tag:
            donors = [[] for h in held]
            for group in new:
                owners = [i for i, h in enumerate(held) if shares(h.entries, group.entries)]
                if owners:
                    donors[owners[0]].append(group)
                    removed.add(group.leader)
            for group, taken in zip(merged, donors):
                self.events['merged across cycles'] += len(taken)
                for station in range(4):
                    entry = next((g.entries[station] for g in taken if g.entries[station]), None)
                    if group.entries[station] or entry is None:
                        continue
                    if station == 1:
                        entry = entry._replace(position=sat(entry.position + self.config.spine_pitch, 15))
                        self.events['mb2 taken across cycles'] += 1
                    group.entries[station] = entry

        # 11/0 edge
        if count == 0:
            self.record = (tag, {(s, e.ref) for g in new for s, e in enumerate(g.entries) if e and e.ref[0] == 0})
        if count == SECTORS - 1 and self.record[0] == tag:
            for group in new:
                if any(e and (s, e.ref) in self.record[1] for s, e in enumerate(group.entries)):
                    removed.add(group.leader)
                    self.events['removed at 11/0'] += 1

        self.held = (count, tag, [g for g in new if g.leader not in removed])
        return merged

    def rank(self, groups):
        tracks = []
        for group in groups:
            entries = group.entries
            seed = group.seed
            mask = sum(1 << s for s, e in enumerate(entries) if e)
            quality_code = bin(mask).count('1') << 5 | sum(e.quality for e in entries if e)
            mb2 = (entries[1] or entries[2]).position & 0x7FFF
            track = (seed.sector << 44 | seed.station << 42 | seed.lane << 41 | mask << 37 | mb2 << 22
                     | (seed.angle & 0x7FF) << 11 | quality_code << 3 | seed.tag)
            half = 1 << 31 | seed.sector << 27 | mb2 << 12 | quality_code << 4 | mask
            tracks.append((-quality_code, group.leader, track, half))
        tracks.sort()
        word = 0
        for i, (_, _, _, half) in enumerate(tracks[:2]):
            word |= half << (32 * i)
        return word, [track for _, _, track, _ in tracks[:2]]

    def cancel(self, own, west, east):
        word, tracks = own
        others = [(field(west, 0, 32), True), (field(west, 32, 32), True),
                  (field(east, 0, 32), False), (field(east, 32, 32), False)]
        valid = 0
        data = [0, 0]
        for i, track in enumerate(tracks):
            half = field(word, 32 * i, 32)
            sector = field(half, 27, 4)
            mb2 = signed(field(half, 12, 15), 15)
            quality_code = field(half, 4, 8)
            cancelled = False
            for other, from_west in others:
                if not other >> 31 or field(other, 27, 4) != sector:
                    continue
                if abs(signed(field(other, 12, 15), 15) - mb2) > self.config.cancel:
                    continue
                other_code = field(other, 4, 8)
                cancelled |= other_code > quality_code or (other_code == quality_code and from_west)
            if cancelled:
                self.events['cancelled'] += 1
                continue
            valid |= 1 << i
            data[i] = track
            self.events['tracks'] += 1
        return valid, data[0], data[1]


# case files

def read_hex_lines(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    return [int(line, 16) for line in lines if line and not line.startswith('//')]


def unpack_stim(word):
    segments = [field(word, 352 - 32 * i, 32) for i in range(8)]
    return field(word, 384, 1), segments, field(word, 64, 64), field(word, 0, 64)


def pack_stim(frame, segments, west, east):
    word = frame << 384 | west << 64 | east
    for i, segment in enumerate(segments):
        word |= segment << (352 - 32 * i)
    return word


def pack_expect(valid, first, second, exchange):
    return valid << 224 | first << 176 | second << 128 | exchange << 64 | exchange


def replay(folder):
    folder = Path(folder)
    params = read_hex_lines(folder / 'params.hex')
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex_lines(folder / 'config.hex')]
    stim = read_hex_lines(folder / 'stim.hex')
    expect = read_hex_lines(folder / 'expect.hex')
    wheel = Wheel(Config(writes))
    mismatches = 0
    for line in range(len(stim) + 32):
        frame, segments, west, east = unpack_stim(stim[line]) if line < len(stim) else (0, [0] * 8, 0, 0)
        got = pack_expect(*wheel.step(frame, segments, west, east))
        if got != expect[line]:
            mismatches += 1
            if mismatches <= 5:
                print(f'{folder.name}: line {line} expected {expect[line]:057x} model {got:057x}')
    counters = wheel.segment_errors + wheel.frame_errors
    for i, count in enumerate(counters):
        if params[3 + i] != 0xFFFFFFFF and params[3 + i] != count:
            mismatches += 1
            print(f'{folder.name}: counter word {3 + i} expected {params[3 + i]} model {count}')
    return mismatches


if __name__ == '__main__':
    failed = sum(replay(folder) != 0 for folder in sys.argv[1:])
    print(f'{len(sys.argv) - 1 - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)
