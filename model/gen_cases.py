import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csv_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
GAP = 32                # clk edges between fixed transfers
SWAP_GAP = 40
FLEX_SPAN = 20          # clk edges within which a transfer after a reset must be taken

# hit_first stays low for this many cycles after a release of rst_n, unless the
# release is marked busy, so that those cases also hold in test mode, where the
# machine starts at the release itself.
RELEASE_QUIET = 8


def threshold(large_min, min_layers, window):
    return large_min | min_layers << 8 | window << 16


# CASE BUILDER
class Builder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = m.Stimulus(0)
        self.rst = {0: 1}
        self.ares = {0: 1}
        self.axi_free = 0
        self.words = [{}, {}]     # pair -> word address -> map word
        self.active = 0
        self.judge_from = 0
        self.axi_from = 0
        self.end = 0
        self.busy_releases = set()

    # resets
    def level(self, cycle, rst_n=None, aresetn=None):
        if rst_n is not None:
            self.rst[cycle] = rst_n
        if aresetn is not None:
            self.ares[cycle] = aresetn

    def pulse(self, cycle, length=8, core=True, axi=False, busy=False):
        """Reset pulse low in cycles cycle .. cycle+length-1; returns the release cycle."""
        release = cycle + length
        if core:
            self.level(cycle, rst_n=0)
            self.level(release, rst_n=1)
            self.active = 0
            if busy:
                self.busy_releases.add(release)
        if axi:
            self.level(cycle, aresetn=0)
            self.level(release, aresetn=1)
        self.axi_free = max(self.axi_free, self.even(release + 2 * RELEASE_QUIET + 8))
        self.end = max(self.end, release)
        return release

    def boot(self, cycle=2, length=16):
        release = self.pulse(cycle, length, core=True, axi=True)
        self.judge_from = cycle + 1
        self.axi_from = release + 1
        return release

    # AXI transfers
    @staticmethod
    def even(edge):
        return edge + (edge & 1)

    def take(self, edge, gap):
        if edge is None:
            edge = self.even(self.axi_free)
        if edge % 2:
            raise m.ModelError("%s: transfer at odd edge %d" % (self.name, edge))
        if edge < self.axi_free:
            raise m.ModelError("%s: transfer at edge %d before %d" % (self.name, edge, self.axi_free))
        self.axi_free = edge + gap
        self.end = max(self.end, edge + gap)
        return edge

    def write(self, addr, data, strobe=0xF, edge=None, data_edge=None, wait=0, gap=GAP):
        if data_edge is None:
            address_edge = data_edge = self.take(edge, gap + 2 * wait)
        else:
            self.take(min(edge, data_edge), gap + abs(edge - data_edge) + 2 * wait)
            address_edge = edge
        transfer = m.Transfer("W", addr, data, strobe, address_edge, data_edge, wait)
        self.stim.transfers.append(transfer)
        self.track(addr, data, strobe)
        return transfer

    def read(self, addr, edge=None, wait=0, gap=GAP):
        edge = self.take(edge, gap + 2 * wait)
        transfer = m.Transfer("R", addr, address_edge=edge, data_edge=edge, wait=wait)
        self.stim.transfers.append(transfer)
        return transfer

    def pair(self, write_addr, write_data, read_addr, edge=None, data_delay=0, address_delay=0):
        """A read taken with one part of a write, the other part at the same edge or later."""
        edge = self.take(edge, GAP + data_delay + address_delay)
        self.stim.transfers.append(m.Transfer("W", write_addr, write_data, 0xF, edge + address_delay, edge + data_delay))
        self.stim.transfers.append(m.Transfer("R", read_addr, address_edge=edge, data_edge=edge))
        self.track(write_addr, write_data, 0xF)

    def flexible(self, kind, addr, data=0, cycle=None):
        """Transfer driven from cycle on and taken whenever the slave is ready."""
        start = self.even(cycle + 1)
        deadline = start + FLEX_SPAN
        transfer = m.Transfer(kind, addr, data, 0xF, start, start, 0, deadline)
        self.stim.transfers.append(transfer)
        self.axi_free = max(self.axi_free, deadline + GAP)
        self.end = max(self.end, self.axi_free)
        if kind == "W":
            self.track(addr, data, 0xF)
        return transfer

    def track(self, addr, data, strobe):
        if addr <= m.MAP_TOP and addr % 4 == 0 and strobe == 0xF:
            self.words[1 - self.active][addr >> 2] = data
        if addr == m.CONTROL and data & 2 and strobe:
            self.active ^= 1

    def load(self, words, **options):
        for address, word in sorted(words.items()):
            self.write(address << 2, word, **options)

    def swap(self, veto=1, edge=None):
        return self.write(m.CONTROL, 2 | veto, edge=edge, gap=SWAP_GAP)

    def word(self, address):
        return self.words[self.active][address]

    # crossings
    def crossing(self, cycle, grid=None, stubs=(), first=True, idle=0):
        """grid[s][l] is the 64-bit hit pattern of layer l of sector s; idle slots keep their fields."""
        if first:
            self.stim.first[cycle] = 1
        if grid is not None:
            for half in (0, 1):
                words = []
                for sector in range(m.SECTORS):
                    word = 0
                    for lane in range(3):
                        word |= grid[sector][3 * half + lane] << (64 * lane)
                    words.append(word)
                if any(words):
                    self.stim.hits[cycle + half] = words
        if stubs:
            valid, sector, key, bend = pack_stubs(stubs)
            self.stim.stubs[cycle] = (valid & ~idle, sector, key, bend)
        self.end = max(self.end, cycle + m.OUTPUT_DELAY + 2)

    def finish(self, tail=16):
        length = self.end + tail
        self.stim.length = length
        levels = {}
        rst_n = aresetn = 1
        for cycle in sorted(set(self.rst) | set(self.ares)):
            rst_n = self.rst.get(cycle, rst_n)
            aresetn = self.ares.get(cycle, aresetn)
            levels[cycle] = (rst_n, aresetn)
        self.stim.levels = levels
        # hit_first stays low while the core leaves reset
        for cycle, level in self.rst.items():
            if level == 1 and cycle > 0 and cycle not in self.busy_releases:
                for quiet in range(cycle - 1, cycle + RELEASE_QUIET):
                    self.stim.first.pop(quiet, None)
        result = m.simulate(self.stim, self.judge_from)
        return self.stim, result


def pack_stubs(stubs):
    """stubs: list of (slot, sector, key, bend)."""
    valid = sector = key = bend = 0
    for slot, stub_sector, stub_key, stub_bend in stubs:
        valid |= 1 << slot
        sector |= stub_sector << (2 * slot)
        key |= stub_key << (6 * slot)
        bend |= stub_bend << (3 * slot)
    return valid, sector, key, bend


def empty_grid():
    return [[0] * m.LAYERS for _ in range(m.SECTORS)]


def run_bits(first, last):
    first = max(first, 0)
    last = min(last, m.STRIPS - 1)
    if last < first:
        return 0
    return ((1 << (last - first + 1)) - 1) << first


def cluster_at(centre, size):
    first = centre - (size - 1) // 2
    return run_bits(first, first + size - 1)


def noise(rng, grid, density):
    for sector in range(m.SECTORS):
        for layer in range(m.LAYERS):
            for _ in range(rng.randint(0, density)):
                strip = rng.randrange(m.STRIPS)
                grid[sector][layer] |= run_bits(strip, strip + rng.choice((0, 0, 0, 1, 2)))


def random_word(rng, spread=3):
    offsets = [rng.randint(-spread, spread) for _ in range(m.LAYERS)]
    return m.encode_word(offsets, rng.randrange(64), rng.random() < 0.5, rng.random() < 0.5)


def shower(rng, grid, word, sector, layers, size_range=(4, 12), jitter=2, neighbour_share=0.3):
    """Clusters near the window of one map word in the listed layers."""
    offsets, pad, enable, select = m.decode_word(word)
    neighbour = sector + 1 if select else sector - 1
    for layer in layers:
        target = sector
        if enable and 0 <= neighbour < m.SECTORS and rng.random() < neighbour_share:
            target = neighbour
        centre = pad + offsets[layer] + rng.randint(-jitter, jitter)
        grid[target][layer] |= cluster_at(centre, rng.randint(*size_range))


def random_stubs(rng, addresses, count=4):
    stubs = []
    for slot in range(count):
        address = rng.choice(addresses)
        stubs.append((slot, rng.randrange(m.SECTORS), address >> 3, address & 7))
    return stubs


def stream_traffic(b, start, crossings, addresses, density=2, shower_rate=0.6, layer_rate=0.7):
    """Continuous locked crossings from cycle start with four stubs each."""
    rng = b.rng
    for index in range(crossings):
        cycle = start + 2 * index
        grid = empty_grid()
        noise(rng, grid, density)
        stubs = random_stubs(rng, addresses)
        for slot, sector, key, bend in stubs:
            if rng.random() < shower_rate:
                layers = [layer for layer in range(m.LAYERS) if rng.random() < layer_rate]
                shower(rng, grid, b.word(m.map_address(key, bend)), sector, layers)
        b.crossing(cycle, grid, stubs)
    return start + 2 * crossings


# WORKLOAD
def case_workload():
    b = Builder("workload", 1)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    b.write(m.THRESHOLD, threshold(6, 3, 2))
    for index, value in ((1, 0x00000060), (14, 0x00000100), (30, 0x80000000), (45, 0x00010000)):
        b.write(m.MASK_BASE + 4 * index, value)
    addresses = list(range(512))
    b.load({address: random_word(b.rng) for address in addresses})
    b.swap(veto=1)
    b.read(m.STATUS)
    start = b.even(b.axi_free + 8)
    crossings = 1100
    end = stream_traffic(b, start, crossings, addresses)

    # status traffic while streaming
    b.axi_free = start + 20
    while b.axi_free < end - 80:
        choice = b.rng.random()
        if choice < 0.4:
            b.read(m.OVERFLOW)
        elif choice < 0.6:
            b.write(m.OVERFLOW, b.rng.getrandbits(24))
        elif choice < 0.8:
            b.read(m.STATUS)
        else:
            b.read(m.THRESHOLD)
    return b


# CONFIGURATION WRITES
def config_segment(b, start, crossings, addresses, settings, write_gap):
    """Crossings from start with a configuration write every write_gap edges."""
    rng = b.rng
    for index in range(crossings):
        cycle = start + 2 * index
        grid = empty_grid()
        noise(rng, grid, 1)
        stubs = random_stubs(rng, addresses)
        for slot, sector, key, bend in stubs:
            word = b.word(m.map_address(key, bend))
            layers = [layer for layer in range(m.LAYERS) if rng.random() < 0.8]
            shower(rng, grid, word, sector, layers, size_range=(2, 26), jitter=4, neighbour_share=0.2)
        b.crossing(cycle, grid, stubs, idle=rng.getrandbits(4) if rng.random() < 0.3 else 0)
    edge = b.even(start - 12)
    step = 0
    while edge < start + 2 * crossings - 10:
        kind, value = settings[step % len(settings)]
        step += 1
        b.write(kind, value, edge=edge, gap=write_gap)
        edge += write_gap
    return start + 2 * crossings


MASK_CENTRE = 16        # probed strip pair within the 32 of a mask word


def mask_edge_segment(b, parity, probes):
    """Every mask word set and cleared under back-to-back slots of one parity.

    On odd slots each write commits at a snapshot edge, on even slots one edge
    after a snapshot and one before the next. A pair read follows each write.
    """
    rng = b.rng
    cover = run_bits(MASK_CENTRE - 2, MASK_CENTRE + 2)
    hits = cluster_at(MASK_CENTRE, 3) | run_bits(5, 5) | run_bits(27, 27)
    commits = []
    for index in range(m.MASK_WORDS):
        sparse = rng.getrandbits(32) & rng.getrandbits(32)
        for value in (cover | sparse, sparse & ~cover):
            edge = b.even(b.axi_free)
            b.pair(m.MASK_BASE + 4 * index, value, m.MASK_BASE + 4 * index, edge=edge)
            commits.append((edge + m.COMMIT_DELAY, index))

    # each slot is hit under the word whose commit is nearest to its snapshot edge
    start = commits[0][0] - 40 + parity
    stop = commits[-1][0] + 24
    for cycle in range(start, stop, 2):
        index = min(commits, key=lambda item: abs(item[0] - cycle - 1))[1]
        sector, word = divmod(index, 2 * m.LAYERS)
        layer, half = divmod(word, 2)
        grid = empty_grid()
        grid[sector][layer] = hits << (32 * half)
        stubs = [(0, sector, probes[half] >> 3, probes[half] & 7),
                 (1, sector, probes[1 - half] >> 3, probes[1 - half] & 7),
                 (2, (sector + 1) % m.SECTORS, probes[half] >> 3, probes[half] & 7),
                 (3, sector, probes[half] >> 3, probes[half] & 7)]
        b.crossing(cycle, grid, stubs)
    b.axi_free = max(b.axi_free, b.even(stop + 40))


def case_config():
    b = Builder("config", 2)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    addresses = b.rng.sample(range(512), 24)
    b.load({address: random_word(b.rng, 4) for address in addresses})
    b.swap(veto=1)
    mask_index = lambda sector, layer, half: m.MASK_BASE + 4 * (12 * sector + 2 * layer + half)
    settings = [
        (m.THRESHOLD, threshold(4, 6, 2)),
        (m.THRESHOLD, threshold(20, 2, 2)),
        (m.THRESHOLD, threshold(4, 3, 0)),
        (m.CONTROL, 0),
        (m.THRESHOLD, threshold(12, 4, 5)),
        (m.CONTROL, 1),
        (m.MASK_BASE + 4 * 13, 0xFFFF0000),
        (m.THRESHOLD, threshold(2, 1, 3)),
        (mask_index(1, 0, 1), 0x0000FFFF),
        (m.THRESHOLD, threshold(8, 5, 15)),
        (mask_index(1, 0, 1), 0),
        (m.MASK_BASE + 4 * 13, 0),
        (mask_index(3, 5, 0), 0x0F0F0F0F),
        (m.THRESHOLD, threshold(1, 2, 1)),
        (mask_index(3, 5, 0), 0),
        (m.THRESHOLD, threshold(6, 0, 2)),
    ]
    start = b.even(b.axi_free + 40)
    # even slots, then odd slots, each against writes that sweep the edge
    end = config_segment(b, start, 260, addresses, settings, 34)
    b.axi_free = end + 40
    b.read(m.THRESHOLD)
    start = b.axi_free + 41
    end = config_segment(b, start, 260, addresses, settings[5:] + settings[:5], 38)
    b.axi_free = end + 40
    b.read(m.CONTROL)
    for index in (13, 14, 25, 42):
        b.read(m.MASK_BASE + 4 * index)

    # mask words committed at the snapshot edge of a slot, then between two
    probes = (0x1F0, 0x1F1)
    b.write(m.THRESHOLD, threshold(2, 1, 1))
    b.load({probe: m.encode_word([0] * m.LAYERS, 32 * half + MASK_CENTRE) for half, probe in enumerate(probes)})
    b.swap(veto=1)
    for parity in (1, 0):
        mask_edge_segment(b, parity, probes)
    return b


# MAP PAIRS
def case_map():
    b = Builder("map", 3)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    rng = b.rng
    addresses = rng.sample(range(512), 16)
    b.write(m.THRESHOLD, threshold(3, 2, 1))
    b.write(m.CONTROL, 1)

    # pair B only; pair A keeps its power-up contents
    b.load({address: random_word(rng) for address in addresses})
    start = b.even(b.axi_free + 20)

    def traffic(begin, crossings, other):
        for index in range(crossings):
            cycle = begin + 2 * index
            grid = empty_grid()
            noise(rng, grid, 1)
            stubs = random_stubs(rng, addresses)
            for slot, sector, key, bend in stubs:
                address = m.map_address(key, bend)
                # showers under the word of either pair, so the pair in use shows
                for pair in (b.active, 1 - b.active) if other else (b.active,):
                    word = b.words[pair].get(address)
                    if word is not None and rng.random() < 0.6:
                        shower(rng, grid, word, sector, range(m.LAYERS), size_range=(3, 6), jitter=1)
                for layer in range(m.LAYERS):
                    grid[sector][layer] |= cluster_at(rng.randint(0, 3), 3) if rng.random() < 0.3 else 0
            b.crossing(cycle, grid, stubs)
        return begin + 2 * crossings

    # the first swap lands while slots read the unwritten pair
    end = traffic(start, 30, True)
    b.swap(edge=start + 30)
    b.read(m.STATUS)

    # later swaps at every phase of the read schedule, even then odd slots
    segment = end + 2 * m.OUTPUT_DELAY
    for phase_shift in (0, 1):
        for offset in range(4):
            b.axi_free = max(b.axi_free, b.even(segment))
            b.load({address: random_word(rng) for address in addresses})
            b.read(addresses[offset] << 2)
            begin = b.axi_free + phase_shift
            stop = traffic(begin, 24, True)
            b.swap(edge=b.even(begin + 12 + 2 * offset))
            b.read(m.STATUS)
            segment = stop + 2 * m.OUTPUT_DELAY

    # map reads and byte strobes on a spare word of the shadow pair
    spare = [address for address in range(512) if address not in addresses][:3]
    for address in spare:
        b.write(address << 2, 0x01234567)
        for strobe in (0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xA, 0x0, 0x6, 0x9):
            b.write(address << 2, rng.getrandbits(32), strobe=strobe)
            b.read(address << 2)
    for address in addresses[:6]:
        b.read(address << 2)
    b.swap()
    for address in addresses[:6]:
        b.read(address << 2)
    return b


# NEIGHBOURS
def case_neighbour():
    b = Builder("neighbour", 4)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    rng = b.rng
    b.write(m.THRESHOLD, threshold(3, 3, 1))
    words = {}
    # select alternating between crossings
    words[8] = m.encode_word([0] * 6, 20, 1, 0)
    words[9] = m.encode_word([0] * 6, 40, 1, 1)
    words[10] = m.encode_word([1, -1, 2, -2, 3, -3], 30, 1, 0)
    words[11] = m.encode_word([-1, 1, -2, 2, -3, 3], 12, 1, 1)
    # eta boundary and the ends of the strip axis
    words[16] = m.encode_word([0] * 6, 20, 1, 1)
    words[17] = m.encode_word([0] * 6, 63, 1, 1)
    words[18] = m.encode_word([0] * 6, 0, 1, 0)
    words[19] = m.encode_word([0] * 6, 63, 1, 0)
    words[20] = m.encode_word([0] * 6, 0, 1, 1)
    words[21] = m.encode_word([-8] * 6, 0, 0, 0)
    words[22] = m.encode_word([7] * 6, 63, 0, 0)
    words[23] = m.encode_word([-8, -6, -4, 3, 5, 7], 2, 1, 1)
    words[24] = m.encode_word([7, 6, 5, -8, -7, -6], 61, 1, 0)
    words[25] = m.encode_word([0] * 6, 20, 0, 1)
    for address in range(32, 64):
        words[address] = random_word(rng, 8)
    b.load(words)
    b.swap(veto=1)
    start = b.even(b.axi_free + 20)

    # stubs 0 and 1 alternate the neighbour select, hits in layers 3 to 5 only
    cycle = start
    for index in range(40):
        grid = empty_grid()
        sector = 1 + index % 2
        pick = (8, 9) if index % 2 == 0 else (9, 8)
        pick2 = (10, 11) if index % 4 < 2 else (11, 10)
        stubs = [(0, sector, pick[0] >> 3, pick[0] & 7), (1, 3 - sector, pick[1] >> 3, pick[1] & 7),
                 (2, sector, pick2[0] >> 3, pick2[0] & 7), (3, 3 - sector, pick2[1] >> 3, pick2[1] & 7)]
        for slot, stub_sector, key, bend in stubs:
            offsets, pad, enable, select = m.decode_word(words[key << 3 | bend])
            neighbour = stub_sector + 1 if select else stub_sector - 1
            for layer in (3, 4, 5):
                grid[neighbour][layer] |= cluster_at(pad + offsets[layer], 3)
        b.crossing(cycle, grid, stubs)
        cycle += 2

    # boundary cases, each over every sector
    def boundary(address, sector, layer_hits):
        grid = empty_grid()
        for target, layer, centre, size in layer_hits:
            grid[target][layer] |= cluster_at(centre, size)
        stubs = [(slot, (sector + slot) % 4, address >> 3, address & 7) for slot in range(4)]
        return grid, stubs

    plans = []
    for sector in range(4):
        # shower across the boundary between sector s and s+1 at strip pair 20 and 21
        plans.append((16, sector, [(sector, layer, 20, 3) for layer in (0, 1, 2)] +
                      [(min(sector + 1, 3), layer, 21, 3) for layer in (3, 4, 5)]))
        plans.append((25, sector, [(sector, layer, 20, 3) for layer in (0, 1)] +
                      [(min(sector + 1, 3), layer, 21, 3) for layer in (2, 3, 4, 5)]))
        # far ends of the neighbour
        plans.append((17, sector, [(min(sector + 1, 3), layer, 1, 3) for layer in range(6)]))
        plans.append((18, sector, [(max(sector - 1, 0), layer, 62, 3) for layer in range(6)]))
        plans.append((19, sector, [(max(sector - 1, 0), layer, 62, 3) for layer in range(6)] +
                      [(sector, layer, 61, 3) for layer in (0, 1)]))
        plans.append((20, sector, [(min(sector + 1, 3), layer, 1, 3) for layer in range(6)] +
                      [(sector, layer, 1, 2) for layer in (4, 5)]))
        # wrap between sectors 0 and 3 must not count
        plans.append((18, sector, [((sector - 1) % 4, layer, 0, 3) for layer in range(6)]))
        plans.append((17, sector, [((sector + 1) % 4, layer, 63, 3) for layer in range(6)]))
        # window centres below 0 and above 63
        plans.append((21, sector, [(sector, layer, 0, 2) for layer in range(6)]))
        plans.append((22, sector, [(sector, layer, 63, 2) for layer in range(6)]))
        plans.append((23, sector, [(sector, layer, 0, 1) for layer in range(3)] +
                      [(min(sector + 1, 3), layer, 5 + layer, 1) for layer in range(6)]))
        plans.append((24, sector, [(sector, layer, 63, 1) for layer in range(6)] +
                      [(max(sector - 1, 0), layer, 55, 2) for layer in range(3, 6)]))
    for window in (1, 8, 15):
        if window != 1:
            b.axi_free = max(b.axi_free, b.even(cycle + 20))
            b.write(m.THRESHOLD, threshold(1, 3, window))
            cycle = b.even(b.axi_free + 4)
        for address, sector, hits in plans:
            grid, stubs = boundary(address, sector, hits)
            noise(rng, grid, 0)
            b.crossing(cycle, grid, stubs)
            cycle += 2
        # random words with neighbours and showers that cross sectors
        for index in range(60):
            grid = empty_grid()
            noise(rng, grid, 1)
            stubs = random_stubs(rng, list(range(32, 64)))
            for slot, sector, key, bend in stubs:
                shower(rng, grid, words[key << 3 | bend], sector, range(6), (1, 4), 2, 0.6)
            b.crossing(cycle, grid, stubs)
            cycle += 2
    b.end = max(b.end, cycle + 2 * m.OUTPUT_DELAY)
    return b


# CLUSTERS
def probe_word(targets):
    """A map word whose window centres sit on the targets, one per layer."""
    pad = max(0, min(63, (min(targets) + max(targets) + 1) // 2))
    offsets = [max(-8, min(7, target - pad)) for target in targets]
    return m.encode_word(offsets, pad)


def case_clusters():
    b = Builder("clusters", 5)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    rng = b.rng
    groups = []

    def group(large_min, patterns, probes, mask=None):
        """patterns: a 64-bit layer pattern, or six of them; probes: target centres."""
        groups.append((large_min, patterns, probes, mask))

    noise_then_shower = run_bits(1, 1) | run_bits(5, 5) | run_bits(9, 9) | run_bits(13, 13) | run_bits(40, 51)
    group(8, noise_then_shower, [45, 46, 44, 13, 1, 51])
    group(12, noise_then_shower, [45, 40, 51, 50, 39, 52])
    five_large = sum(run_bits(10 * k, 10 * k + 2) for k in range(5))
    group(3, five_large, [1, 11, 21, 31, 41, 40])
    group(4, five_large, [1, 11, 21, 31, 41, 2])
    alternating = sum(1 << (2 * k) for k in range(32))
    group(0, alternating, [0, 2, 4, 6, 8, 62])
    group(1, alternating, [0, 6, 8, 10, 1, 5])
    group(2, alternating, [0, 2, 4, 6, 8, 62])
    full = (1 << 64) - 1
    group(64, full, [31, 32, 30, 0, 63, 31])
    group(65, full, [31, 32, 30, 0, 63, 31])
    group(127, full, [31, 31, 31, 31, 31, 31])
    group(63, full, [31, 31, 31, 31, 31, 31])
    ends = run_bits(0, 5) | run_bits(58, 63)
    group(6, ends, [2, 60, 3, 61, 0, 63])
    group(7, ends, [2, 60, 3, 61, 0, 63])
    ends_single = run_bits(0, 0) | run_bits(63, 63)
    group(1, ends_single, [0, 63, 1, 62, 0, 63])
    rounding = run_bits(10, 13) | run_bits(20, 22) | run_bits(30, 31)
    group(2, rounding, [11, 12, 21, 30, 31, 22])
    small_between = run_bits(2, 2) | run_bits(4, 10) | run_bits(12, 12) | run_bits(14, 14) | \
        run_bits(16, 22) | run_bits(24, 24) | run_bits(26, 32) | run_bits(34, 34) | run_bits(36, 42)
    group(5, small_between, [7, 19, 29, 39, 2, 12])
    group(5, small_between | run_bits(50, 60), [7, 19, 29, 39, 55, 12])
    # six layers with different patterns and exactly four runs
    group(3, [run_bits(0, 2) | run_bits(5, 7) | run_bits(10, 12) | run_bits(15, 17),
              run_bits(60, 63), run_bits(30, 40), 0, run_bits(0, 63), run_bits(3, 3) | run_bits(6, 20)],
          [16, 61, 35, 20, 31, 13])
    # a mask splits one run into two
    group(4, run_bits(8, 23), [15, 11, 20, 16, 9, 22], mask=run_bits(15, 16))
    for index in range(14):
        patterns = []
        for layer in range(6):
            bits = 0
            for _ in range(rng.randint(0, 9)):
                first = rng.randrange(64)
                bits |= run_bits(first, first + rng.choice((0, 0, 1, 2, 4, 6, 9, 14)))
            patterns.append(bits)
        probes = []
        for layer in range(6):
            runs = m.find_runs(patterns[layer])
            probes.append((runs[rng.randrange(len(runs))][0] + runs[rng.randrange(len(runs))][1]) >> 1
                          if runs else rng.randrange(64))
        group(rng.choice((0, 1, 2, 3, 4, 6, 9)), patterns, probes,
              mask=rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64) if index % 3 == 0 else None)

    # map words: four probes per group, shifted by -1, 0, +1 and a mixed set
    words = {}
    plans = []
    for number, (large_min, patterns, probes, mask) in enumerate(groups):
        sets = [probes, [p + 1 for p in probes], [p - 1 for p in probes],
                [p + (1 if layer % 2 else 0) for layer, p in enumerate(probes)]]
        addresses = []
        for variant, targets in enumerate(sets):
            address = (4 * number + variant) % 512
            words[address] = probe_word([max(0, min(63, t)) for t in targets])
            addresses.append(address)
        plans.append(addresses)
    spread = list(range(384, 512))
    for address in spread:
        words[address] = random_word(rng, 7)

    # two probes that together cover centres 0 to 39 in a sector and the one above
    sweep = [spread[0] - 2, spread[0] - 1]
    for address, pad in zip(sweep, (8, 24)):
        words[address] = m.encode_word([0] * 6, pad, 1, 1)

    # one probe on the centre of each large run that ends at strip pair 63
    tops = {level: spread[0] - 8 + level for level in range(1, 6)}
    for level, address in tops.items():
        words[address] = m.encode_word([0] * 6, (64 - (1 << level) + 63) >> 1)
    segments = selection_plan(random.Random(51)) + reach_plan()
    probe_address = {}
    for large_min, crossings in segments:
        for grid, stubs in crossings:
            for slot, sector, targets in stubs:
                if targets not in probe_address:
                    probe_address[targets] = 4 * len(groups) + len(probe_address)
                    words[probe_address[targets]] = probe_word(list(targets))
    if 4 * len(groups) + len(probe_address) > min(tops.values()):
        raise m.ModelError("%d probe words overlap the sweep and spread words" % len(probe_address))
    b.load(words)
    b.swap(veto=1)

    # one group at a time on a continuous stream: thresholds and mask,
    # overflow cleared, two crossings, overflow read
    stream = b.even(b.axi_free + 4)
    for number, (large_min, patterns, probes, mask) in enumerate(groups):
        if isinstance(patterns, int):
            patterns = [patterns] * 6
        b.write(m.THRESHOLD, threshold(large_min, 1 + number % 6, 0))
        sector = number % 4
        if mask is not None:
            for layer in range(6):
                for half in (0, 1):
                    b.write(m.MASK_BASE + 4 * (12 * sector + 2 * layer + half), mask >> (32 * half) & m.WORD)
        b.write(m.OVERFLOW, m.OVERFLOW_BITS)
        cycle = b.even(b.axi_free + 2)
        for repeat in range(2):
            grid = empty_grid()
            grid[sector] = list(patterns)
            if repeat:
                # the same patterns in a second sector shows up in its overflow bits
                grid[(sector + 1) % 4] = [patterns[(layer + 1) % 6] for layer in range(6)]
            stubs = [(slot, sector, plans[number][slot] >> 3, plans[number][slot] & 7) for slot in range(4)]
            b.crossing(cycle, grid, stubs)
            cycle += 2
        b.axi_free = max(b.axi_free, b.even(cycle + 10))
        b.read(m.OVERFLOW)
        if mask is not None:
            for layer in range(6):
                for half in (0, 1):
                    b.write(m.MASK_BASE + 4 * (12 * sector + 2 * layer + half), 0)

    # counts and sizes at their widths: every strip pair, and every other one
    b.write(m.THRESHOLD, threshold(8, 3, 2))
    start = b.even(b.axi_free + 2)
    for index, pattern in enumerate((full, alternating, full ^ alternating, 0)):
        grid = [[pattern] * 6 for _ in range(4)]
        stubs = [(slot, slot, plans[0][slot] >> 3, plans[0][slot] & 7) for slot in range(4)]
        b.crossing(start + 2 * index, grid, stubs)
    b.axi_free = max(b.axi_free, start + 20)
    b.read(m.OVERFLOW)

    # hit_first runs through every group
    for cycle in range(stream, start + 12, 2):
        b.stim.first[cycle] = 1

    # random patterns in every layer, masks and thresholds changing under traffic
    b.axi_free = max(b.axi_free, start + 40)
    for index in range(m.MASK_WORDS):
        b.write(m.MASK_BASE + 4 * index, rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32))
    start = b.even(b.axi_free + 12)
    crossings = 700
    for index in range(crossings):
        grid = empty_grid()
        for sector in range(m.SECTORS):
            for layer in range(m.LAYERS):
                mode = rng.random()
                if mode < 0.3:
                    grid[sector][layer] = rng.getrandbits(64) & rng.getrandbits(64)
                elif mode < 0.6:
                    grid[sector][layer] = rng.getrandbits(64) | rng.getrandbits(64)
                else:
                    bits = 0
                    for _ in range(rng.randint(0, 8)):
                        first = rng.randrange(64)
                        bits |= run_bits(first, first + rng.randint(0, 16))
                    grid[sector][layer] = bits
        stubs = random_stubs(rng, spread)
        for slot, sector, key, bend in stubs:
            shower(rng, grid, b.word(m.map_address(key, bend)), sector, range(6), (1, 20), 2, 0.4)
        b.crossing(start + 2 * index, grid, stubs)
    edge = b.even(start - 10)
    while edge < start + 2 * crossings - 20:
        if rng.random() < 0.6:
            large_min = rng.choice((0, 1, 2, 3, 4, 5, 6, 8, 11, 16, 23, 40, 63, 64, 65, 100))
            b.write(m.THRESHOLD, threshold(large_min, rng.randint(0, 7), rng.randint(0, 15)), edge=edge)
        else:
            b.write(m.MASK_BASE + 4 * rng.randrange(m.MASK_WORDS), rng.getrandbits(32) & rng.getrandbits(32), edge=edge)
        edge += 34
    b.axi_free = max(b.axi_free, start + 2 * crossings + 20)
    b.read(m.OVERFLOW)

    # runs centred on the stub windows, ranked around the K-th large run
    for index in range(m.MASK_WORDS):
        b.write(m.MASK_BASE + 4 * index, 0)
    for block in range(12):
        large_min = 2 + block % 4
        b.write(m.THRESHOLD, threshold(large_min, 1 + block % 6, block // 8))
        start = b.even(b.axi_free + 4)
        for index in range(24):
            sector = (block + index) % m.SECTORS
            stubs = [(slot, sector, key, bend) for slot, _, key, bend in random_stubs(rng, spread)]
            grid = empty_grid()
            noise(rng, grid, 3)
            for layer in range(m.LAYERS):
                centres = []
                for slot, _, key, bend in stubs:
                    offsets, pad, enable, select = m.decode_word(b.word(m.map_address(key, bend)))
                    centres.append(max(0, min(63, pad + offsets[layer])))
                grid[sector][layer] = ranked_runs(rng, centres, large_min)
            b.crossing(start + 2 * index, grid, stubs)
        b.axi_free = max(b.axi_free, start + 60)

    # every mask bit set over a full layer, then cleared
    stream = Stream(b, b.even(b.axi_free + 4))
    full_stubs = [(slot, slot, plans[0][slot] >> 3, plans[0][slot] & 7) for slot in range(4)]
    for value in (m.WORD, 0):
        for index in range(m.MASK_WORDS):
            b.write(m.MASK_BASE + 4 * index, value, edge=b.even(max(b.axi_free, stream.cycle)))
            stream.wait(b.axi_free)
        for pattern in (full, alternating, full ^ alternating):
            stream.send([[pattern] * 6 for _ in range(4)], full_stubs)

    # kept-cluster ranking and run length, each probed at the centres it should keep
    for large_min, crossings in segments:
        edge = b.even(max(b.axi_free, stream.cycle))
        b.write(m.THRESHOLD, threshold(large_min, 6, 0), edge=edge)
        stream.wait(edge + m.COMMIT_DELAY)
        for grid, stubs in crossings:
            address = [probe_address[targets] for slot, sector, targets in stubs]
            stream.send(grid, [(slot, sector, at >> 3, at & 7) for (slot, sector, targets), at in zip(stubs, address)])

    # single strip pairs end a run at every position and none is large
    sweep_stubs = [(slot, slot & 2, sweep[slot & 1] >> 3, sweep[slot & 1] & 7) for slot in range(4)]
    for large_min in (2, 4, 8, 16, 32, 64, 127):
        edge = b.even(max(b.axi_free, stream.cycle))
        b.write(m.THRESHOLD, threshold(large_min, 1, 15), edge=edge)
        stream.wait(edge + m.COMMIT_DELAY)
        for pattern in (alternating, full ^ alternating):
            stream.send([[pattern] * 6 for _ in range(4)], sweep_stubs)

    # single strip pairs below a large run at the top end; none starts a large run
    for level, address in sorted(tops.items()):
        edge = b.even(max(b.axi_free, stream.cycle))
        b.write(m.THRESHOLD, threshold(1 << level, 6, 0), edge=edge)
        stream.wait(edge + m.COMMIT_DELAY)
        for singles in (alternating, full ^ alternating):
            pattern = run_bits(64 - (1 << level), 63) | singles & run_bits(0, 62 - (1 << level))
            stream.send([[pattern] * 6 for _ in range(4)], [(slot, slot, address >> 3, address & 7) for slot in range(4)])
    b.axi_free = max(b.axi_free, stream.cycle + 20)
    b.read(m.OVERFLOW)
    return b


class Stream:
    """Back-to-back crossings from a locking one; idle crossings hold the lock."""

    def __init__(self, b, cycle):
        self.b = b
        self.cycle = cycle
        self.send()

    def send(self, grid=None, stubs=()):
        self.b.crossing(self.cycle, grid, stubs)
        self.cycle += 2

    def wait(self, cycle):
        while self.cycle < cycle:
            self.send()


def shifted(base, turn, stride=1):
    """Targets of the six layers; the turn moves every position through every former."""
    return tuple(base + stride * ((layer + turn) % 6) for layer in range(m.LAYERS))


def selection_plan(rng):
    """Single strips for the ranking of kept clusters, as (large_min, crossings)."""
    # every pair with a gap, in every sector
    jobs = []
    for distance in range(2, m.STRIPS):
        last = m.STRIPS - 6 - distance
        bases = sorted(set(range(0, last + 1, 6)) | {last}) if last >= 0 else [0]
        for base in bases:
            for turn in range(3):
                low = tuple(min(strip, m.STRIPS - 1 - distance) for strip in shifted(base, turn))
                high = tuple(strip + distance for strip in low)
                for sector in range(m.SECTORS):
                    jobs.append((sector, [low, high]))
    pairs = []
    for index in range(0, len(jobs), 2):
        grid = empty_grid()
        stubs = []
        for part, (sector, targets) in enumerate(jobs[index:index + 2]):
            for layer in range(m.LAYERS):
                grid[sector][layer] = sum(1 << strips[layer] for strips in targets)
            stubs += [(2 * part + probe, sector, strips) for probe, strips in enumerate(targets)]
        pairs.append((grid, stubs))

    # triples, some with a fourth strip that no cluster slot keeps
    triples = []
    for index in range(400):
        gaps = [rng.choice((2, 2, 2, 3, 4, rng.randint(2, 20))) for _ in range(3)]
        first = rng.randint(0, 58 - sum(gaps[:2]))
        strips = [first, first + gaps[0], first + gaps[0] + gaps[1]]
        if strips[2] + gaps[2] <= 58 and rng.random() < 0.5:
            strips.append(strips[2] + gaps[2])
        turn = rng.randrange(3)
        sector = index % m.SECTORS
        targets = [shifted(strip, turn) for strip in strips]
        grid = empty_grid()
        for layer in range(m.LAYERS):
            grid[sector][layer] = sum(1 << strip[layer] for strip in targets)
        if len(targets) == 3:
            targets.append(tuple(strip + 1 for strip in targets[0]))
        triples.append((grid, [(slot, sector, strips) for slot, strips in enumerate(targets)]))
    return [(1, pairs), (0, triples)]


def reach_plan():
    """Runs one strip pair shorter than large_min and exactly as long, for every large_min.

    Up to 32 a short run lies one strip pair below a large one, and the probe
    sits at the large run's centre, which moves when either run changes class.
    Longer runs stand alone, and a short one is probed where a lone run end
    would place its cluster.
    """
    def blocks(count, stride):
        """(base, last) of six positions each, stride apart, covering 0 to count-1."""
        bases = []
        for phase in range(min(stride, count)):
            last = phase + stride * ((count - 1 - phase) // stride)
            top = last - 5 * stride
            if top < phase:
                bases.append((phase, last))
            else:
                bases += [(base, last) for base in sorted(set(range(phase, top + 1, 6 * stride)) | {top})]
        return bases

    segments = []
    for large_min in range(1, m.STRIPS + 1):
        size = large_min
        if 2 * size <= m.STRIPS:
            tests = [(1, m.STRIPS - 2 * size + 1,
                      lambda at: run_bits(at, at + size - 2) | run_bits(at + size, at + 2 * size - 1),
                      lambda at: at + size + (size - 1) // 2)]
        else:
            tests = [(1, m.STRIPS - size + 1,
                      lambda at: run_bits(at, at + size - 1),
                      lambda at: at + (size - 1) // 2),
                     (2, m.STRIPS - size + 2,
                      lambda at: run_bits(at, at + size - 2),
                      lambda at: (at + size - 2) >> 1)]
        crossings = []
        for stride, count, pattern, target in tests:
            for base, last in blocks(count, stride):
                for turn in range(3):
                    positions = [min(at, last) for at in shifted(base, turn, stride)]
                    targets = tuple(target(at) for at in positions)
                    layers = [pattern(at) for at in positions]
                    grid = [list(layers) for _ in range(m.SECTORS)]
                    crossings.append((grid, [(slot, slot, targets) for slot in range(m.STUBS)]))
        segments.append((large_min, crossings))
    return segments


def ranked_runs(rng, centres, large_min):
    """A layer with runs on the given centres among other large and short runs."""
    bits = 0
    taken = 0
    wanted = list(centres)
    rng.shuffle(wanted)
    for _ in range(rng.randint(2, 7)):
        wanted.append(rng.randrange(64))
    for centre in wanted:
        size = rng.randint(large_min, large_min + 3) if rng.random() < 0.7 else rng.randint(1, max(1, large_min - 1))
        run = cluster_at(centre, size)
        guard = run | run << 1 | run >> 1
        if run and not guard & taken:
            bits |= run
            taken |= run
    return bits


# PHASE
def case_phase():
    b = Builder("phase", 6)
    release = b.boot()
    b.axi_free = b.even(release + 40)
    rng = b.rng
    addresses = rng.sample(range(512), 16)
    b.write(m.THRESHOLD, threshold(3, 2, 2))
    b.load({address: random_word(rng) for address in addresses})
    b.swap(veto=1)

    def busy(cycle, pulse=True):
        """A crossing with showers at every stub; half 1 carries other stub values."""
        grid = empty_grid()
        noise(rng, grid, 6)
        stubs = random_stubs(rng, addresses)
        for slot, sector, key, bend in stubs:
            shower(rng, grid, b.word(m.map_address(key, bend)), sector, range(6), (3, 8), 1)
        b.crossing(cycle, grid, stubs, first=pulse, idle=rng.getrandbits(4) if rng.random() < 0.3 else 0)
        b.stim.stubs[cycle + 1] = pack_stubs(random_stubs(rng, addresses))

    def run(begin, count):
        for index in range(count):
            busy(begin + 2 * index)
        return begin + 2 * count

    def episode(parity):
        """Start of a locked stream after a pause, on the given cycle parity."""
        start = max(b.axi_free, b.end) + 24
        return start + (start + parity) % 2

    # lock and unlock seen in STATUS at the edges around the update
    for commit in (4, 6, 3, 5, 2):
        lock = episode(commit % 2)
        b.read(m.STATUS, edge=lock + commit - m.COMMIT_DELAY)
        missing = run(lock, 20)
        busy(missing, pulse=False)
        b.read(m.STATUS, edge=missing + commit - m.COMMIT_DELAY)
        b.end = max(b.end, missing + 2 * m.OUTPUT_DELAY)
    b.write(m.STATUS, 8)
    b.read(m.STATUS)

    # extra hit_first in a half-1 cycle
    for parity in (0, 1):
        cycle = run(episode(parity), 10)
        b.crossing(cycle - 1, first=True)
        run(cycle, 20)

    # missing hit_first, hit_first late for good, early for good
    for parity in (0, 1):
        cycle = run(episode(parity), 10)
        busy(cycle, pulse=False)
        cycle = run(cycle + 2, 12)
        busy(cycle, pulse=False)
        cycle = run(cycle + 1, 12)
        cycle = run(cycle - 1, 12)

    # the phase error clear at, before and after the edge that sets it
    for parity, commit in ((0, 2), (1, 1), (1, 3)):
        lock = episode(parity)
        missing = run(lock, 24)
        busy(missing, pulse=False)
        b.write(m.STATUS, 8, edge=missing + commit - m.COMMIT_DELAY)
        b.read(m.STATUS)
        b.write(m.STATUS, 8)
        b.read(m.STATUS)

    # hit_first held high, double pulses, a glitch right after locking
    cycle = episode(0)
    for extra in range(6):
        b.crossing(cycle + extra, first=True)
    cycle = run(cycle + 6, 10)
    for index in range(4):
        b.crossing(cycle, first=True)
        b.crossing(cycle + 1, first=True)
        cycle = run(cycle + 2, 3)
    cycle = run(cycle + 31, 12)
    cycle = run(cycle + 20, 1)
    b.crossing(cycle - 1, first=True)
    run(cycle + 2, 12)

    # slots not in lock never set overflow
    b.axi_free = max(b.axi_free, b.end)
    b.write(m.OVERFLOW, m.OVERFLOW_BITS)
    cycle = b.axi_free + 10
    crowded = [[sum(1 << (2 * k) for k in range(8))] * 6 for _ in range(4)]
    for index in range(3):
        b.crossing(cycle, crowded, random_stubs(rng, addresses))
        b.crossing(cycle + 2, crowded, first=False)
        cycle += 7
    b.axi_free = max(b.axi_free, cycle + 20)
    b.read(m.OVERFLOW)
    b.read(m.STATUS)

    # hit_first through a release of rst_n
    # Each pattern lists the cycles after the release r that carry hit_first up to
    # r+3, then where the stream resumes. A machine started one cycle early or late
    # moves a slot, its outputs and overflow, or the phase error bit.
    patterns = (((0, 2), 4), ((1, 3), 5), ((2, 3), 5), ((1,), 6), ((2,), 7), ((0, 1, 2, 3), 4))
    for ones, resume in patterns:
        for length in (8, 9):
            fall = b.even(max(b.axi_free, b.end) + 24)
            release = fall + length
            firsts = set(range(fall - 20 + (length + ones[0]) % 2, release, 2))
            firsts |= {release + offset for offset in ones}
            firsts |= set(range(release + resume, release + 40, 2))
            for cycle in range(fall - 20, release + 44):
                grid = empty_grid()
                noise(rng, grid, 4)
                b.crossing(cycle, grid, random_stubs(rng, addresses), first=cycle in firsts)
            b.pulse(fall, length, busy=True)
            b.read(m.STATUS)
            b.read(m.OVERFLOW)
    return b


# RESETS IN TRAFFIC
def pair_words(b, addresses):
    """Different words in both pairs, so the pair in use shows in the vetoes."""
    for pair_round in range(2):
        b.load({address: random_word(b.rng) for address in addresses})
        b.swap(veto=1)


def pair_traffic(b, start, crossings, addresses):
    """Locked crossings with showers under the words of both pairs."""
    rng = b.rng
    for index in range(crossings):
        cycle = start + 2 * index
        grid = empty_grid()
        noise(rng, grid, 2)
        stubs = random_stubs(rng, addresses)
        for slot, sector, key, bend in stubs:
            address = m.map_address(key, bend)
            pair = rng.randrange(2)
            word = b.words[pair].get(address)
            if word is not None:
                shower(rng, grid, word, sector, range(6), (3, 7), 1)
        b.crossing(cycle, grid, stubs, idle=rng.getrandbits(4) if rng.random() < 0.2 else 0)
    return start + 2 * crossings


def setup(b, addresses):
    b.write(m.THRESHOLD, threshold(3, 3, 1))
    b.write(m.MASK_BASE + 4 * 7, 0x00F00000)
    pair_words(b, addresses)


def case_resets():
    b = Builder("resets", 7)
    release = b.boot(cycle=3, length=8)
    b.axi_free = b.even(release + 30)
    rng = b.rng
    addresses = rng.sample(range(512), 24)

    # a write offered from the first aclk edge after rst_n falls, in either clk cycle of aclk
    for repeat in range(3):
        for phase in (0, 1):
            fall = b.even(b.axi_free + 2 * repeat) + phase
            b.pulse(fall, 9)
            b.flexible("W", m.THRESHOLD, threshold(rng.randint(1, 9), rng.randint(1, 6), rng.randint(0, 15)), cycle=fall)
            b.read(m.THRESHOLD)
    setup(b, addresses)

    # rst_n alone in mid-traffic, an access in its first cycle after release
    for length in (8, 11):
        start = b.even(b.axi_free + 4)
        fall = start + 41
        pair_traffic(b, start, 45, addresses)
        release = b.pulse(fall, length)
        b.flexible("R", m.THRESHOLD, cycle=release)
        for addr in (m.CONTROL, m.STATUS, m.OVERFLOW, m.MASK_BASE + 4 * 7, addresses[0] << 2):
            b.read(addr)
        resume = b.even(b.axi_free)
        pair_traffic(b, resume, 24, addresses)
        b.axi_free = resume + 20
        b.write(m.THRESHOLD, threshold(3, 3, 1))
        b.swap(veto=1)
        b.end = max(b.end, b.axi_free + 40)
        pair_traffic(b, b.axi_free + 2, 20, addresses)
        b.axi_free = b.end

    # aresetn alone and both together in mid-traffic
    for core, length, shift in ((False, 8, 1), (False, 9, 0), (True, 8, 1), (True, 12, 0)):
        start = b.even(b.axi_free + 4)
        end = pair_traffic(b, start, 40, addresses)
        fall = start + 31 + shift
        release = b.pulse(fall, length, core=core, axi=True)
        if core:
            b.flexible("R", m.THRESHOLD, cycle=release)
            b.read(m.STATUS)
            b.write(m.THRESHOLD, threshold(3, 3, 1))
            b.swap(veto=1)
        else:
            b.flexible("W", (addresses[1] << 2), rng.getrandbits(32), cycle=release)
            b.read(m.STATUS)
            b.read(m.THRESHOLD)
        b.axi_free = max(b.axi_free, end + 30)
        b.end = max(b.end, b.axi_free)

    # after an odd number of transfers, the last a swap, aresetn at arbitrary times
    b.axi_free = max(b.axi_free, b.end)
    b.write(m.THRESHOLD, threshold(3, 2, 1))
    b.write(m.CONTROL, 1)
    b.swap(veto=1)
    start = b.even(b.axi_free + 2)
    end = pair_traffic(b, start, 160, addresses)
    cycle = start + 20
    for length in (8, 9, 10, 8, 13, 8, 11):
        release = b.pulse(cycle, length, core=False, axi=True)
        cycle = release + rng.randint(9, 31)
    b.axi_free = max(b.axi_free, cycle + 20)
    b.read(m.STATUS)
    b.axi_free = max(b.axi_free, end + 30)
    b.read(m.STATUS)
    b.read(m.THRESHOLD)

    # rst_n after an odd number of transfers must not replay the last one
    for last in ("threshold", "swap"):
        b.write(m.MASK_BASE, 0x11)
        b.write(m.MASK_BASE + 4, 0x22)
        if last == "threshold":
            b.write(m.THRESHOLD, threshold(5, 4, 3))
        else:
            b.swap(veto=1)
        release = b.pulse(b.axi_free + 13, 8)
        b.flexible("R", m.STATUS, cycle=release)
        b.read(m.THRESHOLD)
        b.read(m.MASK_BASE)
        start = b.even(b.axi_free)
        pair_traffic(b, start, 20, addresses)
        b.axi_free = max(b.axi_free, start + 60)
        b.read(m.STATUS)

    # both together at the minimum length, then traffic on a fresh setup
    release = b.pulse(b.axi_free + 7, 8, core=True, axi=True)
    b.flexible("W", m.THRESHOLD, threshold(3, 3, 1), cycle=release)
    b.swap(veto=1)
    pair_traffic(b, b.even(b.axi_free + 2), 20, addresses)

    # a map write to pair A while B is active, then rst_n: B, the shadow again, keeps its word
    b.axi_free = max(b.axi_free, b.end)
    if b.active == 0:
        b.swap(veto=1)
    b.write(addresses[2] << 2, rng.getrandbits(32))
    b.pulse(b.axi_free + 13, 8)
    b.read(addresses[2] << 2)
    b.read(addresses[3] << 2)

    # aresetn in the aclk cycle after the last handshake drops the transfer, a cycle later it is executed once
    b.axi_free = max(b.axi_free, b.end)
    b.write(m.THRESHOLD, threshold(3, 3, 1))
    b.swap(veto=1)
    start = b.even(b.axi_free + 2)
    values = (threshold(5, 2, 6), threshold(7, 4, 0), threshold(2, 1, 9), threshold(9, 5, 3))
    for kind in ("threshold", "control", "swap", "address first", "data first", "read"):
        for lag in (0, 1, 2, 3):
            edge = b.even(b.axi_free)
            if kind == "threshold":
                transfer = b.write(m.THRESHOLD, values[lag])
            elif kind == "control":
                b.write(m.CONTROL, 1)
                transfer = b.write(m.CONTROL, 0)
            elif kind == "swap":
                transfer = b.swap(veto=1)
            elif kind == "address first":
                transfer = b.write(m.THRESHOLD, values[lag], edge=edge, data_edge=edge + 4)
            elif kind == "data first":
                transfer = b.write(m.THRESHOLD, values[lag], edge=edge + 4, data_edge=edge)
            else:
                transfer = b.read(m.THRESHOLD)
            b.pulse(transfer.taken + lag, 8, core=False, axi=True)
            for addr in (m.THRESHOLD, m.CONTROL, m.STATUS):
                b.read(addr)
    pair_traffic(b, start, (b.axi_free - start) // 2, addresses)
    return b


# RESETS CUTTING TRANSFERS
def case_cuts():
    b = Builder("cuts", 8)
    release = b.boot()
    b.axi_free = b.even(release + 30)
    rng = b.rng
    addresses = rng.sample(range(512), 16)
    target = [address for address in range(512) if address not in addresses][5]

    # rst_n while a read waits behind a write for its other part, which comes long after the release
    for data_first in (False, True):
        edge = b.even(b.axi_free)
        delay = 48
        value = threshold(rng.randint(1, 9), rng.randint(1, 6), rng.randint(0, 15))
        if data_first:
            b.pair(m.THRESHOLD, value, m.STATUS, edge=edge, address_delay=delay)
        else:
            b.pair(m.THRESHOLD, value, m.STATUS, edge=edge, data_delay=delay)
        b.pulse(edge + 2, 9)
        b.read(m.THRESHOLD)
        b.read(m.STATUS)
    setup(b, addresses)

    def cut(kind, core, axi, offset, wait=0):
        """One transfer with a reset falling offset cycles after its taken edge."""
        if core and b.active == 1:
            b.swap(veto=1)
        edge = b.even(b.axi_free)
        traffic = None
        if axi and not core:
            traffic = b.even(edge - 40)
            pair_traffic(b, traffic, 40, addresses)
        if kind == "write":
            b.write(m.THRESHOLD, threshold(rng.randint(1, 9), rng.randint(1, 6), rng.randint(0, 4)), edge=edge, wait=wait)
        elif kind == "read":
            b.read(m.THRESHOLD, edge=edge, wait=wait)
        elif kind == "swap":
            b.write(m.CONTROL, 3, edge=edge, wait=wait, gap=SWAP_GAP)
        elif kind == "map":
            b.write(target << 2, rng.getrandbits(32), edge=edge, wait=wait)
        elif kind == "split":
            b.write(m.THRESHOLD, threshold(7, 1, 3), edge=edge, data_edge=edge + 4)
        release = b.pulse(edge + offset, 8, core=core, axi=axi)
        b.flexible("R", m.STATUS if not traffic else m.THRESHOLD, cycle=release)
        if kind == "map":
            b.read(target << 2)
            b.write(target << 2, 0)
        b.read(m.THRESHOLD)
        b.read(m.STATUS)
        if core:
            b.write(m.THRESHOLD, threshold(3, 3, 1))
        b.axi_free = max(b.axi_free, b.end)

    for offset in range(0, 16):
        for kind in ("write", "read", "swap", "map"):
            cut(kind, True, False, offset)
            cut(kind, True, True, offset)
            if kind != "map":
                cut(kind, False, True, offset)
    for offset in (1, 2, 3, 5, 6):
        cut("split", False, True, offset)
    # a response held by bready or rready when the reset falls
    for offset in (12, 15, 18):
        for kind in ("write", "read", "swap"):
            cut(kind, True, False, offset, wait=4)
            cut(kind, False, True, offset, wait=4)
    # aresetn before the taken edge drops the transfer
    cut("swap", False, True, -1)
    cut("write", False, True, -1)
    return b


# AXI4-LITE PROTOCOL
def case_axi():
    b = Builder("axi", 9)
    release = b.boot()
    b.axi_free = b.even(release + 30)
    rng = b.rng

    # known values everywhere
    b.write(m.THRESHOLD, threshold(9, 4, 6))
    b.write(m.CONTROL, 1)
    b.write(0x000, 0xCAFEF00D)
    b.write(0x7FC, 0x0BADBEEF)
    for index in range(m.MASK_WORDS):
        b.write(m.MASK_BASE + 4 * index, rng.getrandbits(32))
    for index in range(m.MASK_WORDS):
        b.read(m.MASK_BASE + 4 * index, gap=24)
    b.read(0x000)
    b.read(0x7FC)

    # unlisted and unaligned addresses
    for addr in (0x8C0, 0x8C4, 0x8FC, 0x900, 0xA00, 0xBFC, 0xC10, 0xC14, 0xC40, 0xD00, 0xE08, 0xFFC,
                 0x001, 0x002, 0x003, 0x7FD, 0x801, 0x8BE, 0xC01, 0xC02, 0xC06, 0xC0B, 0xC0D, 0xC0F):
        b.write(addr, 0xFFFFFFFF)
        b.read(addr)
    for addr in (0x8C0, 0xC10, 0xFFC, 0x002, 0x7FD, 0xC06):
        b.write(addr, 0xFFFFFFFF, strobe=0)
    for addr in (m.THRESHOLD, m.CONTROL, m.STATUS, m.OVERFLOW, m.MASK_BASE, m.MASK_BASE + 0xBC, 0x000, 0x7FC):
        b.read(addr)

    # byte strobes: registers are written whole, map words by byte
    for strobe in (0x1, 0x2, 0x4, 0x8, 0x0, 0x6):
        b.write(m.THRESHOLD, rng.getrandbits(32), strobe=strobe)
        b.read(m.THRESHOLD)
        b.write(m.MASK_BASE + 4 * 20, rng.getrandbits(32), strobe=strobe)
        b.read(m.MASK_BASE + 4 * 20)
    b.write(m.CONTROL, 3, strobe=0)
    b.read(m.STATUS)
    b.write(m.CONTROL, 0xFFFFFFFD, strobe=0x8)
    b.read(m.CONTROL)
    b.write(m.THRESHOLD, 0xFFFFFFFF)
    b.read(m.THRESHOLD)
    b.write(m.STATUS, 0xFFFFFFF7)
    b.read(m.STATUS)
    b.write(m.OVERFLOW, 0xFF000000)
    b.read(m.OVERFLOW)

    # address and data apart, in both orders
    for address_delay, data_delay in ((0, 2), (0, 4), (0, 10), (2, 0), (6, 0), (12, 0)):
        edge = b.even(b.axi_free)
        value = rng.getrandbits(32)
        b.write(m.MASK_BASE + 4 * 9, value, edge=edge + address_delay, data_edge=edge + data_delay)
        b.read(m.MASK_BASE + 4 * 9)
        edge = b.even(b.axi_free)
        b.write(0x100 + 4 * address_delay, ~value & m.WORD, edge=edge + address_delay, data_edge=edge + data_delay)
        b.read(0x100 + 4 * address_delay)

    # a read and a write taken at the same edge
    b.pair(m.THRESHOLD, threshold(6, 2, 9), m.THRESHOLD)
    b.pair(m.MASK_BASE + 4 * 3, 0x5A5A5A5A, m.MASK_BASE + 4 * 3)
    b.pair(m.MASK_BASE + 4 * 4, 0x12345678, m.THRESHOLD)
    b.pair(0x040, 0x0F0F0F0F, m.CONTROL)
    b.pair(m.CONTROL, 3, m.STATUS)
    b.read(m.STATUS)
    b.pair(0x044, 0x44444444, 0x044)

    # responses held by bready and rready
    for wait in (1, 2, 5):
        b.write(m.MASK_BASE + 4 * 30, rng.getrandbits(32), wait=wait)
        b.read(m.MASK_BASE + 4 * 30, wait=wait)
        b.write(0xC18, 1, wait=wait)
        b.read(0xC18, wait=wait)

    # write-1-to-clear at the edge of a new overflow, one edge before and one after
    b.write(m.THRESHOLD, threshold(8, 3, 2))
    b.write(m.OVERFLOW, m.OVERFLOW_BITS)
    crowded = sum(1 << (2 * k) for k in range(6))
    for parity, commit in ((0, 6), (1, 7), (0, 8), (1, 5), (1, 9)):
        start = b.even(b.axi_free + 10) + parity
        for index in range(20):
            grid = empty_grid()
            if index == 10:
                grid[2][1] = crowded
                grid[0][5] = crowded
            b.crossing(start + 2 * index, grid)
        overflow_slot = start + 20
        b.write(m.OVERFLOW, m.OVERFLOW_BITS, edge=overflow_slot + commit - m.COMMIT_DELAY)
        b.read(m.OVERFLOW)
        b.write(m.OVERFLOW, m.OVERFLOW_BITS)
        b.read(m.OVERFLOW)
    return b


# READ AND WRITE ORDER
def case_ordering():
    b = Builder("ordering", 10)
    release = b.boot()
    b.axi_free = b.even(release + 30)
    b.write(m.THRESHOLD, threshold(9, 4, 6))
    b.write(m.MASK_BASE + 4 * 5, 0x11111111)
    b.write(0x048, 0x22222222)

    # a read taken with the address of a write waits for its data
    for delay in (2, 4, 6, 10):
        b.pair(m.THRESHOLD, threshold(delay, 5, 11), m.THRESHOLD, data_delay=delay)
        b.pair(m.MASK_BASE + 4 * 5, 0x0F0F0000 | delay, m.MASK_BASE + 4 * 5, data_delay=delay)
        b.pair(0x048, 0x48480000 | delay, 0x048, data_delay=delay)
    b.pair(m.CONTROL, 3, m.STATUS, data_delay=6)

    # and one taken with the data of a write waits for its address
    for delay in (2, 4, 10):
        b.pair(m.THRESHOLD, threshold(delay, 2, 7), m.THRESHOLD, address_delay=delay)
        b.pair(m.MASK_BASE + 4 * 5, 0x00F0F000 | delay, m.MASK_BASE + 4 * 5, address_delay=delay)
        b.pair(0x048, 0x84840000 | delay, 0x048, address_delay=delay)
    b.pair(m.CONTROL, 3, m.STATUS, address_delay=6)
    for addr in (m.THRESHOLD, m.MASK_BASE + 4 * 5, m.STATUS, m.CONTROL):
        b.read(addr)

    # a crossing, so that the latency is measured here too
    start = b.even(b.axi_free + 4)
    for index in range(4):
        b.crossing(start + 2 * index)
    return b


CASES = {
    "workload": case_workload,
    "config": case_config,
    "map": case_map,
    "neighbour": case_neighbour,
    "clusters": case_clusters,
    "phase": case_phase,
    "resets": case_resets,
    "cuts": case_cuts,
    "axi": case_axi,
    "ordering": case_ordering,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.names or CASES:
        builder = CASES[name]()
        stim, result = builder.finish()
        m.write_case(os.path.join(options.out, name + ".txt"), stim, result, COMMAND,
                     builder.judge_from, builder.axi_from)
        live = sum(1 for slot in result.slots if slot.in_lock)
        vetoes = sum(bin(out.veto).count("1") for out in result.outputs.values())
        print("%-10s %6d cycles %5d slots %5d in lock %5d vetoes %4d transfers" % (
            name, stim.length, len(result.slots), live, vetoes, len(stim.transfers)))


if __name__ == "__main__":
    main()
