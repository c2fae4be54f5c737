import dataclasses
import pathlib
import re

# SIZES
# The RTL package sets the number of kept clusters once; the model follows it.
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "csv_pkg.sv"
K = int(re.search(r"MAX_CLUSTERS\s*=\s*(\d+)", PACKAGE.read_text()).group(1))
STRIPS = 64
SECTORS = 4
STUBS = 4
LAYERS = 6
LATENCY = 10               # west input register to east output register
OUTPUT_DELAY = LATENCY + 1  # slot start to vstub_first
PHASE_START = 2            # cycles from the release of rst_n to the first hit_first processed

# BENCH TIMING LIMITS
RESPONSE_LIMIT = 24        # clk edges after the commit by which a response must be seen
OKAY = 0
SLVERR = 2

# AXI PORT TIMING
COMMIT_DELAY = 8           # clk edges from the taken edge to the commit
ACK_SPAN = 2               # clk edges after the commit by which a write or a register read is acknowledged
ACK_SPAN_LONG = 4          # the same for a swap and a mask read
READY_EDGES_CORE = 2       # aclk edges after rst_n rises, after which the readies rise
READY_EDGES_AXI = 3        # the same after aresetn
READY_EDGES_AXI_TEST = 2   # the same after aresetn in test mode

# REGISTER MAP
MAP_TOP = 0x7FC
MASK_BASE = 0x800
MASK_WORDS = 48
CONTROL = 0xC00
THRESHOLD = 0xC04
STATUS = 0xC08
OVERFLOW = 0xC0C
THRESHOLD_RESET = 0x00020308
THRESHOLD_BITS = 0x000F077F
OVERFLOW_BITS = (1 << (SECTORS * LAYERS)) - 1
WORD = 0xFFFFFFFF


class ModelError(Exception):
    pass


# CLUSTERS
def find_runs(bits):
    runs = []
    strip = 0
    while strip < STRIPS:
        if bits >> strip & 1:
            last = strip
            while last + 1 < STRIPS and bits >> (last + 1) & 1:
                last += 1
            runs.append((strip, last))
            strip = last + 1
        else:
            strip += 1
    return runs


@dataclasses.dataclass
class LayerResult:
    centres: list
    runs: int
    size: int
    overflow: bool


def cluster_layer(bits, large_min):
    runs = find_runs(bits)
    large = [run for run in runs if run[1] - run[0] + 1 >= large_min]
    centres = [(first + last) >> 1 for first, last in large[:K]]
    return LayerResult(centres, len(runs), bin(bits).count("1"), len(runs) > K)


def layer_bits(half0, half1, layer):
    word = half0 if layer < 3 else half1
    return word >> (64 * (layer % 3)) & ((1 << 64) - 1)


def layer_mask(mask, sector, layer):
    base = 12 * sector + 2 * layer
    return mask[base] | mask[base + 1] << 32


# MAP WORD
def signed4(value):
    return value - 16 if value & 8 else value


def decode_word(word):
    offsets = [signed4(word >> (4 * layer) & 15) for layer in range(LAYERS)]
    return offsets, word >> 24 & 63, word >> 30 & 1, word >> 31 & 1


def encode_word(offsets, pad, neighbour_enable=0, neighbour_select=0):
    word = 0
    for layer, offset in enumerate(offsets):
        word |= (offset & 15) << (4 * layer)
    return word | (pad & 63) << 24 | (neighbour_enable & 1) << 30 | (neighbour_select & 1) << 31


def stub_layers(word, sector, centres, window):
    """Hit-layer count of one stub; centres[s][l] lists the kept large centres."""
    offsets, pad, enable, select = decode_word(word)
    sectors = [sector]
    neighbour = sector + 1 if select else sector - 1
    if enable and 0 <= neighbour < SECTORS:
        sectors.append(neighbour)
    count = 0
    for layer in range(LAYERS):
        centre = pad + offsets[layer]
        if any(abs(x - centre) <= window for s in sectors for x in centres[s][layer]):
            count += 1
    return count


def map_address(key, bend):
    return (key & 63) << 3 | (bend & 7)


# PHASE MACHINE
class PhaseMachine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.expect = 0

    def step(self, first):
        """Process one cycle; returns (half 0 of a locked crossing, phase error)."""
        if not self.locked:
            if first:
                self.locked = True
                self.expect = 0
                return True, False
            return False, False
        if first != self.expect:
            self.locked = False
            return False, True
        self.expect ^= 1
        return first == 1, False


# MAP WORDS WITH UNKNOWN BITS
# A word is a tuple of alternatives (value, known bits); a transfer cut by a
# reset leaves two alternatives.
UNKNOWN = ((0, 0),)


def strobe_bits(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)


def merge_word(word, data, strobe):
    bits = strobe_bits(strobe)
    return tuple(((value & ~bits) | (data & bits), known | bits) for value, known in word)


def either_word(old, new):
    merged = []
    for alternative in old + new:
        if alternative not in merged:
            merged.append(alternative)
    return tuple(merged)


# STIMULUS
@dataclasses.dataclass
class Transfer:
    kind: str                   # "W" or "R"
    addr: int
    data: int = 0
    strobe: int = 0xF
    address_edge: int = 0       # AW or AR handshake edge
    data_edge: int = 0          # W handshake edge
    wait: int = 0               # aclk cycles that bready or rready stays low after valid
    deadline: int = 0           # nonzero: taken when ready, at the latest at this edge
    index: int = 0
    swap: bool = False
    dropped: bool = False
    executed: bool = False
    first_commit: int = 0       # earliest commit edge
    commit: int = 0             # latest commit edge, where a write is executed
    fall: int = None            # cycle in which rst_n cuts the transfer
    either: bool = False        # rst_n fell between the commit and the acknowledge
    allowed: tuple = ()
    values: tuple = ()          # read words over the commit edges
    expect: tuple = (0, 0, 0)   # read data, its alternative, bits to compare

    @property
    def start(self):
        return min(self.address_edge, self.data_edge) if self.kind == "W" else self.address_edge

    @property
    def taken(self):
        return max(self.address_edge, self.data_edge) if self.kind == "W" else self.address_edge

    @property
    def flexible(self):
        return self.deadline != 0

    @property
    def parts(self):
        return (self.address_edge, self.data_edge) if self.kind == "W" else (self.address_edge,)

    @property
    def ack_span(self):
        if self.kind == "W":
            swap = self.addr == CONTROL and self.data & 2 and self.strobe
            return ACK_SPAN_LONG if swap else ACK_SPAN
        mask = MASK_BASE <= self.addr < MASK_BASE + 4 * MASK_WORDS
        return ACK_SPAN_LONG if mask else ACK_SPAN


class Stimulus:
    def __init__(self, length):
        self.length = length
        self.first = {}       # cycle -> hit_first
        self.stubs = {}       # cycle -> (valid, sector, key, bend) as packed fields
        self.hits = {}        # cycle -> [hit_s0 .. hit_s3]
        self.levels = {0: (1, 1)}  # cycle -> (rst_n, aresetn) from that cycle on
        self.transfers = []

    def level_arrays(self):
        rst = [1] * self.length
        ares = [1] * self.length
        current = (1, 1)
        for cycle in range(self.length):
            current = self.levels.get(cycle, current)
            rst[cycle], ares[cycle] = current
        return rst, ares


# REGISTERS
class Registers:
    def __init__(self):
        self.maps = [[{}, {}], [{}, {}]]   # pair, copy, word address
        self.reset()

    def reset(self):
        self.veto = 0
        self.threshold = THRESHOLD_RESET
        self.mask = [0] * MASK_WORDS
        self.active = 0
        self.valid = 0
        self.error = 0
        self.overflow = 0

    def copy(self):
        other = Registers.__new__(Registers)
        other.__dict__.update(self.__dict__)
        other.mask = list(self.mask)
        return other

    @property
    def large_min(self):
        return self.threshold & 0x7F

    @property
    def min_layers(self):
        return self.threshold >> 8 & 7

    @property
    def window(self):
        return self.threshold >> 16 & 15

    def word(self, pair, copy, address):
        return self.maps[pair][copy].get(address, UNKNOWN)


def listed(addr):
    if addr & 3:
        return False
    return addr <= MAP_TOP or MASK_BASE <= addr < MASK_BASE + 4 * MASK_WORDS or addr in (CONTROL, THRESHOLD, STATUS, OVERFLOW)


def register_value(regs, addr, lock):
    """Read value of a listed register other than MAP."""
    if addr >= MASK_BASE and addr < MASK_BASE + 4 * MASK_WORDS:
        return regs.mask[(addr - MASK_BASE) >> 2]
    if addr == CONTROL:
        return regs.veto
    if addr == THRESHOLD:
        return regs.threshold
    if addr == STATUS:
        return regs.active | regs.valid << 1 | lock << 2 | regs.error << 3
    if addr == OVERFLOW:
        return regs.overflow
    raise ModelError("no register at %#x" % addr)


# SIMULATION
@dataclasses.dataclass
class Output:
    slot: int
    valid: int = 0
    veto: int = 0
    sector: int = 0
    key: int = 0
    bend: int = 0
    layers: int = 0
    count: int = 0
    size: int = 0


@dataclasses.dataclass
class Slot:
    cycle: int
    in_lock: bool
    registers: Registers = None
    overflow: int = 0
    output: Output = None


class Result:
    def __init__(self):
        self.outputs = {}     # output cycle -> Output
        self.slots = []
        self.status = {}      # edge -> STATUS just before it
        self.overflow = {}    # edge -> OVERFLOW just before it


def simulate(stim, judge_from=0):
    length = stim.length
    rst, ares = stim.level_arrays()
    first = [stim.first.get(cycle, 0) for cycle in range(length)]

    # core state per cycle
    # Only functional mode is modelled: in test mode the machine starts at the release itself.
    awake = [False] * length
    live = [False] * length
    reset_seen = False
    rise = None
    for cycle in range(length):
        if rst[cycle] == 0:
            reset_seen = True
            rise = None
            continue
        if not reset_seen:
            continue
        if rise is None:
            rise = cycle
        awake[cycle] = True
        live[cycle] = cycle - rise >= PHASE_START

    # phase machine
    machine = PhaseMachine()
    half0 = [False] * length
    locked = [False] * length
    error = [False] * length
    for cycle in range(length):
        if not live[cycle]:
            machine.reset()
            continue
        half0[cycle], error[cycle] = machine.step(first[cycle])
        locked[cycle] = machine.locked

    def reset_between(low, high):
        return any(rst[cycle] == 0 for cycle in range(max(low, 0), min(high, length - 1) + 1))

    # crossing slots
    slots = {}
    for cycle in range(2, length):
        if not (live[cycle - 2] and half0[cycle - 2]):
            continue
        if reset_between(cycle - 2, cycle + OUTPUT_DELAY):
            continue
        in_lock = (cycle + 1 < length and first[cycle - 1] == 0 and first[cycle] == 1
                   and first[cycle + 1] == 0)
        slots[cycle] = Slot(cycle, in_lock)

    # transfers
    transfers = sorted(stim.transfers, key=lambda t: (t.taken if not t.flexible else t.start, t.kind != "W"))
    for index, transfer in enumerate(stim.transfers):
        transfer.index = index
    ports = (port_open(rst, ares, READY_EDGES_AXI), port_open(rst, ares, READY_EDGES_AXI_TEST))
    commits = {}
    samples = {}
    writes = [t for t in transfers if t.kind == "W"]
    reads = [t for t in transfers if t.kind == "R"]
    for transfer in writes + reads:
        plan_transfer(transfer, rst, ares, ports, writes)
        if transfer.dropped:
            continue
        if transfer.kind == "W":
            commits.setdefault(transfer.commit, []).append(transfer)
        elif transfer.executed:
            last = transfer.commit if transfer.fall is None else min(transfer.commit, transfer.fall)
            for edge in range(transfer.first_commit, last + 1):
                samples.setdefault(edge, []).append(transfer)

    regs = Registers()
    result = Result()
    for edge in range(1, length + 1):
        cycle = edge - 1
        if rst[cycle] == 0:
            regs.reset()
        before = regs.copy()
        lock = int(edge >= 3 and locked[edge - 3])
        result.status[edge] = register_value(before, STATUS, lock)
        result.overflow[edge] = before.overflow

        # reads see the registers just before their commit edge
        for transfer in samples.get(edge, []):
            sample_read(before, transfer, lock)

        # writes cut by rst_n before their commit
        for transfer in commits.get(edge, []):
            if not transfer.executed:
                execute_write(regs, transfer, slots, edge, 0, 0)

        if cycle in slots:
            slot = slots[cycle]
            slot.registers = before
            slot.output = slot_output(stim, slot)
        if not awake[cycle]:
            continue

        # writes
        clear_error = 0
        clear_overflow = 0
        for transfer in commits.get(edge, []):
            if transfer.executed:
                clear_error, clear_overflow = execute_write(regs, transfer, slots, edge, clear_error, clear_overflow)

        # sticky bits, set wins over clear
        set_error = int(edge >= 2 and error[edge - 2] and not reset_between(edge - 2, edge - 1))
        set_overflow = 0
        slot = slots.get(edge - 7)
        if slot is not None and slot.in_lock:
            set_overflow = slot_overflow(stim, slot)
        regs.error = (regs.error & ~clear_error) | set_error
        regs.overflow = (regs.overflow & ~clear_overflow) | set_overflow

    # responses
    for transfer in reads:
        if not transfer.dropped:
            settle_read(transfer)
    for transfer in transfers:
        if transfer.either and transfer.allowed == (OKAY,):
            transfer.allowed = (OKAY, SLVERR)

    # flexible transfers see a quiet window
    for transfer in transfers:
        if transfer.flexible and not transfer.dropped:
            check_quiet(transfer, result, slots, stim)

    # outputs
    for cycle, slot in sorted(slots.items()):
        out_cycle = cycle + OUTPUT_DELAY
        if out_cycle >= length:
            continue
        result.outputs[out_cycle] = slot.output
        result.slots.append(slot)
    for cycle in result.outputs:
        if cycle < judge_from:
            raise ModelError("output in cycle %d before judging starts" % cycle)
    result.transfers = stim.transfers
    return result


def port_open(rst, ares, axi_edges):
    """Edges at which the slave may take a handshake.

    An aclk edge counts for a reset when the reset is high just before it. The
    readies rise just after the second counted edge of rst_n and the third of
    aresetn (the second in test mode), and the first handshake comes one aclk
    edge later.
    """
    length = len(rst)
    opened = [False] * (length + 1)
    core = axi = 1 << 20
    for cycle in range(length):
        core = core if rst[cycle] else 0
        axi = axi if ares[cycle] else 0
        edge = cycle + 1
        if edge % 2:
            continue
        core += rst[cycle]
        axi += ares[cycle]
        opened[edge] = core > READY_EDGES_CORE and axi > axi_edges
    return opened


def plan_transfer(transfer, rst, ares, ports, writes):
    """Decide whether a transfer is taken and executed, and its commit edges."""
    normal, test = ports
    start = transfer.start
    end = transfer.deadline if transfer.flexible else transfer.taken
    if start % 2 or end % 2:
        raise ModelError("transfer %d not on an aclk edge" % transfer.index)
    if end >= len(rst) - COMMIT_DELAY:
        raise ModelError("transfer %d taken too late in the case" % transfer.index)
    # aresetn low before the aclk edge after the taken edge drops the transfer
    if any(ares[cycle] == 0 for cycle in range(start - 1, end + 2)):
        if transfer.flexible:
            raise ModelError("flexible transfer %d cut by aresetn" % transfer.index)
        transfer.dropped = True
        return

    # a flexible transfer may wait in a reset and is taken when the slave opens
    if transfer.flexible:
        opened = [edge for edge in range(start, end + 1, 2) if test[edge]]
        if not opened or not normal[end]:
            raise ModelError("flexible transfer %d finds the slave closed at its deadline" % transfer.index)
        transfer.first_commit = opened[0] + COMMIT_DELAY
        transfer.commit = end + COMMIT_DELAY
        if any(rst[cycle] == 0 for cycle in range(opened[0] - 1, min(transfer.commit + ACK_SPAN_LONG, len(rst)))):
            raise ModelError("flexible transfer %d meets rst_n" % transfer.index)
        transfer.executed = True
        return

    for edge in transfer.parts:
        if not normal[edge]:
            raise ModelError("transfer %d offered at edge %d while the slave is closed" % (transfer.index, edge))
    taken = transfer.taken
    transfer.first_commit = transfer.commit = taken + COMMIT_DELAY
    if transfer.kind == "R":
        # a read taken with either part of a write, or while it waits, follows its acknowledge
        for write in writes:
            if not write.flexible and write.start <= taken <= write.taken:
                if write.dropped:
                    transfer.dropped = True
                    return
                transfer.first_commit = write.commit + 1
                transfer.commit = transfer.first_commit + RESPONSE_LIMIT

    # rst_n after the taken edge cuts the transfer before its commit, or races its acknowledge
    last = min(transfer.commit + transfer.ack_span, len(rst))
    transfer.fall = next((cycle for cycle in range(taken, last) if rst[cycle] == 0), None)
    transfer.executed = transfer.fall is None or transfer.fall >= transfer.first_commit
    transfer.either = transfer.fall is not None and transfer.executed


def execute_write(regs, transfer, slots, edge, clear_error, clear_overflow):
    addr, data, strobe = transfer.addr, transfer.data, transfer.strobe
    good = listed(addr)
    transfer.allowed = (OKAY,) if good else (SLVERR,)
    if not transfer.executed:
        transfer.allowed = (SLVERR,)
        if good and addr <= MAP_TOP and strobe:
            # the write may or may not have reached either pair
            for pair in (0, 1):
                for copy in (0, 1):
                    old = regs.word(pair, copy, addr >> 2)
                    regs.maps[pair][copy][addr >> 2] = either_word(old, merge_word(old, data, strobe))
        return clear_error, clear_overflow
    if not good or strobe == 0:
        return clear_error, clear_overflow
    if addr <= MAP_TOP:
        shadow = 1 - regs.active
        for slot in slots.values():
            if slot.registers is not None and slot.registers.active == shadow and edge <= slot.cycle + 5:
                raise ModelError("map write at edge %d meets the reads of slot %d" % (edge, slot.cycle))
        for copy in (0, 1):
            old = regs.word(shadow, copy, addr >> 2)
            regs.maps[shadow][copy][addr >> 2] = merge_word(old, data, strobe)
    elif addr < MASK_BASE + 4 * MASK_WORDS:
        regs.mask[(addr - MASK_BASE) >> 2] = data
    elif addr == CONTROL:
        regs.veto = data & 1
        if data & 2:
            regs.active ^= 1
            regs.valid = 1
            transfer.swap = True
    elif addr == THRESHOLD:
        regs.threshold = data & THRESHOLD_BITS
    elif addr == STATUS:
        clear_error |= data >> 3 & 1
    elif addr == OVERFLOW:
        clear_overflow |= data & OVERFLOW_BITS
    return clear_error, clear_overflow


def sample_read(before, transfer, lock):
    addr = transfer.addr
    if not listed(addr):
        return
    if addr <= MAP_TOP:
        word = before.word(1 - before.active, 0, addr >> 2)
    else:
        word = ((register_value(before, addr, lock), WORD),)
    transfer.values = either_word(transfer.values, word)


def settle_read(transfer):
    """Allowed responses and read data; a read answered with SLVERR returns 0."""
    if not transfer.executed or not listed(transfer.addr):
        transfer.allowed = (SLVERR,)
        transfer.expect = (0, 0, WORD)
        return
    transfer.allowed = (OKAY,)
    if len(transfer.values) > 2:
        raise ModelError("read %d of %#x may return %d values" % (transfer.index, transfer.addr, len(transfer.values)))
    (first, known), (second, known2) = transfer.values[0], transfer.values[-1]
    transfer.expect = (first, second, known & known2)


def slot_clusters(stim, slot):
    regs = slot.registers
    half0 = stim.hits.get(slot.cycle, [0] * SECTORS)
    half1 = stim.hits.get(slot.cycle + 1, [0] * SECTORS)
    layers = []
    for sector in range(SECTORS):
        row = []
        for layer in range(LAYERS):
            bits = layer_bits(half0[sector], half1[sector], layer) & ~layer_mask(regs.mask, sector, layer)
            row.append(cluster_layer(bits, regs.large_min))
        layers.append(row)
    return layers


def slot_overflow(stim, slot):
    bits = 0
    for sector, row in enumerate(slot_clusters(stim, slot)):
        for layer, result in enumerate(row):
            if result.overflow:
                bits |= 1 << (LAYERS * sector + layer)
    return bits


def slot_output(stim, slot):
    out = Output(slot.cycle)
    if not slot.in_lock:
        return out
    valid, sectors, keys, bends = stim.stubs.get(slot.cycle, (0, 0, 0, 0))
    if not valid:
        return out
    regs = slot.registers
    clusters = slot_clusters(stim, slot)
    centres = [[result.centres for result in row] for row in clusters]
    for stub in range(STUBS):
        if not valid >> stub & 1:
            continue
        sector = sectors >> (2 * stub) & 3
        key = keys >> (6 * stub) & 63
        bend = bends >> (3 * stub) & 7
        layers = 0
        if regs.valid:
            address = map_address(key, bend)
            words = [regs.word(regs.active, copy, address) for copy in (0, 1)]
            if len(words[0]) != 1 or words[0][0][1] != WORD or words[0] != words[1]:
                raise ModelError("slot %d stub %d reads map word %#x that is not known" % (slot.cycle, stub, address))
            layers = stub_layers(words[0][0][0], sector, centres, regs.window)
        veto = regs.veto and regs.valid and regs.min_layers != 0 and layers >= regs.min_layers
        if veto:
            out.veto |= 1 << stub
        else:
            out.valid |= 1 << stub
        out.sector |= sector << (2 * stub)
        out.key |= key << (6 * stub)
        out.bend |= bend << (3 * stub)
        out.layers |= layers << (3 * stub)
        out.count |= sum(result.runs for result in clusters[sector]) << (8 * stub)
        out.size |= sum(result.size for result in clusters[sector]) << (9 * stub)
    return out


def check_quiet(transfer, result, slots, stim):
    """A transfer taken when ready must not depend on its exact edge."""
    low = transfer.first_commit
    high = transfer.commit
    others = [t for t in stim.transfers if t is not transfer and not t.dropped
              and t.first_commit <= high + 4 and t.commit >= low - 4]
    if others:
        raise ModelError("flexible transfer %d overlaps transfer %d" % (transfer.index, others[0].index))
    if transfer.kind == "R":
        history = {STATUS: result.status, OVERFLOW: result.overflow}.get(transfer.addr)
        if history is not None and len({history[edge] for edge in range(low, high + 1)}) > 1:
            raise ModelError("flexible read %d sees a changing register" % transfer.index)
        return
    if transfer.addr <= MAP_TOP:
        return
    if any(low - 1 <= cycle <= high for cycle in slots):
        raise ModelError("flexible write %d overlaps a crossing slot" % transfer.index)
    if transfer.addr in (STATUS, OVERFLOW):
        history = result.status if transfer.addr == STATUS else result.overflow
        if len({history[edge] for edge in range(low, high + 2)}) > 1:
            raise ModelError("flexible write %d meets a sticky bit" % transfer.index)


# CASE FILE
def hex_fields(*values):
    return " ".join("%x" % value for value in values)


def write_case(path, stim, result, command, judge_from, axi_from):
    lines = ["# generated by `%s`; edit the generator, not this file" % command]
    lines.append("N %d %d %d" % (stim.length, judge_from, axi_from))
    for cycle, (rst_n, aresetn) in sorted(stim.levels.items()):
        lines.append("L %d %d %d" % (cycle, rst_n, aresetn))
    cycles = sorted(set(stim.first) | set(stim.stubs) | set(stim.hits))
    for cycle in cycles:
        valid, sector, key, bend = stim.stubs.get(cycle, (0, 0, 0, 0))
        hits = stim.hits.get(cycle, [0] * SECTORS)
        lines.append("I %d %s" % (cycle, hex_fields(stim.first.get(cycle, 0), valid, sector, key, bend, *hits)))
    for transfer in sorted(stim.transfers, key=lambda t: t.index):
        allowed = sum(1 << (resp >> 1) for resp in transfer.allowed)
        if transfer.kind == "W":
            lines.append("W %d %d %d %d %s %d" % (
                transfer.address_edge, transfer.data_edge, transfer.wait, transfer.deadline,
                hex_fields(transfer.addr, transfer.data, transfer.strobe), allowed))
        else:
            lines.append("R %d %d %d %s %d" % (
                transfer.address_edge, transfer.wait, transfer.deadline,
                hex_fields(transfer.addr, *transfer.expect), allowed))
    for cycle, out in sorted(result.outputs.items()):
        lines.append("O %d %d %s" % (cycle, out.slot, hex_fields(
            out.valid, out.veto, out.sector, out.key, out.bend, out.layers, out.count, out.size)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
