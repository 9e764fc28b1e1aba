# Dequeue batcher reference model

QUEUES = 1024
SLOTS = 1024
CHANNELS = 8
READ_BYTES = 64
BEATS = 4
BALANCE_MAX = (1 << 24) - 1
DROPS_MAX = 0xFFFF
GRANTS_IGNORED_MAX = 0xFFFFFFFF
BUNDLE_DEFAULT = 4
BUNDLE_MAX = 8
CLEAR_CYCLES = 256

# A queue is picked again 8 cycles after its previous pick, once its debit pass is done
REPICK_CYCLES = 8
HEAD_MACROS = 4

CTRL = 0x000
STATUS = 0x004
GRANTS_IGNORED = 0x008
DROPS_BASE = 0x010
CTRL_DEFAULT = (0xFF << 8) | BUNDLE_DEFAULT


def clamp_bundle_size(value):
    value &= 0xF
    if value == 0:
        return 1
    return min(value, BUNDLE_MAX)


def queue_base(queue):
    # Start in the queue's own region, at granule q[6:0], so that queues
    # starting together fall on different channels and banks
    return (queue << 24) | ((queue & 0x7F) << 6)


def queue_of(address):
    return (address >> 24) & 0x3FF


def channel_of(address):
    return (address >> 6) & 0x7


def bank_of(address, bank_map=0):
    if bank_map == 0:
        return (address >> 9) & 0xF
    if bank_map == 1:
        return (address >> 10) & 0xF
    if bank_map == 2:
        return (address >> 11) & 0xF
    return ((address >> 9) ^ (address >> 13)) & 0xF


def head_macro(queue):
    return queue & 0x3


def advance(address, reads=1):
    # Bits 23:6 wrap inside the queue's region, bits 33:24 stay
    offset = ((address >> 6) + reads) & ((1 << 18) - 1)
    return (address & ~((1 << 24) - 1)) | (offset << 6)


def beat_word(address, beat, word):
    return (((address >> 6) & ((1 << 28) - 1)) << 4) | (beat << 2) | word


def beat_data(address, beat):
    value = 0
    for word in range(4):
        value |= beat_word(address, beat, word) << (32 * word)
    return value


def granule(address):
    value = 0
    for beat in range(BEATS):
        value |= beat_data(address, beat) << (128 * beat)
    return value


def address_of_granule(data):
    return ((data & 0xFFFFFFFF) >> 4) << 6


class Read:
    def __init__(self, tag, queue, address, dropped):
        self.tag = tag
        self.queue = queue
        self.address = address
        self.channel = channel_of(address)
        self.dropped = dropped

    def __repr__(self):
        state = "drop" if self.dropped else "read"
        return f"Read({state} tag={self.tag} q={self.queue} addr={self.address:#x})"


class Batcher:
    def __init__(self):
        self.ctrl = CTRL_DEFAULT
        self.chan_down = 0
        self.grants_ignored = 0
        self.reset()

    # Block reset
    def reset(self):
        self.balance = [0] * QUEUES
        self.head = [queue_base(q) for q in range(QUEUES)]
        self.saturated = False
        self.drops = [0] * CHANNELS
        self.grants_ignored = 0
        self.next_tag = 0
        self.round_robin = 0
        self.issued = []
        self.in_reset = False

    # APB registers
    @property
    def bundle_size(self):
        return self.ctrl & 0xF

    @property
    def chan_enable(self):
        return (self.ctrl >> 8) & 0xFF

    @property
    def bank_map(self):
        return (self.ctrl >> 16) & 0x3

    def write(self, offset, value):
        if offset == CTRL:
            size = clamp_bundle_size(value)
            self.ctrl = (value & 0x3FF00) | size
            return False
        if offset == STATUS:
            if value & 0x2:
                self.saturated = False
            return False
        if offset == GRANTS_IGNORED or DROPS_BASE <= offset < DROPS_BASE + 4 * CHANNELS and offset % 4 == 0:
            return False
        return True

    def read(self, offset):
        if offset == CTRL:
            return self.ctrl, False
        if offset == STATUS:
            ready = 0 if self.in_reset else 1
            return ready | (int(self.saturated) << 1) | (self.chan_down << 8), False
        if offset == GRANTS_IGNORED:
            return self.grants_ignored, False
        if DROPS_BASE <= offset < DROPS_BASE + 4 * CHANNELS and offset % 4 == 0:
            return self.drops[(offset - DROPS_BASE) // 4], False
        return 0, True

    def preset(self):
        self.ctrl = CTRL_DEFAULT

    # Credit
    def grant(self, queue, amount):
        if self.in_reset:
            self.grants_ignored = min(self.grants_ignored + 1, GRANTS_IGNORED_MAX)
            return
        total = self.balance[queue] + amount
        if total > BALANCE_MAX:
            total = BALANCE_MAX
            self.saturated = True
        self.balance[queue] = total

    def eligible(self, queue):
        return self.balance[queue] >= self.bundle_size * READ_BYTES

    # Bundle picks
    def pick(self):
        for step in range(QUEUES):
            queue = (self.round_robin + step) % QUEUES
            if self.eligible(queue):
                self.round_robin = (queue + 1) % QUEUES
                return self.issue(queue)
        return []

    def issue(self, queue):
        size = self.bundle_size
        reads = []
        for _ in range(size):
            address = self.head[queue]
            channel = channel_of(address)
            dropped = not (self.chan_enable >> channel) & 1 or (self.chan_down >> channel) & 1
            read = Read(self.next_tag, queue, address, bool(dropped))
            if read.dropped:
                self.drops[channel] = min(self.drops[channel] + 1, DROPS_MAX)
            reads.append(read)
            self.next_tag = (self.next_tag + 1) % SLOTS
            self.head[queue] = advance(address)
        self.balance[queue] -= size * READ_BYTES
        assert self.balance[queue] >= 0
        self.issued.extend(reads)
        return reads

    def drain(self):
        while self.pick():
            pass

    # Output
    def granules(self):
        return [read for read in self.issued if not read.dropped]

    def reads_per_queue(self):
        counts = [0] * QUEUES
        for read in self.issued:
            counts[read.queue] += 1
        return counts


def run_stream(stream, bundle_size, ctrl=None):
    model = Batcher()
    model.write(CTRL, ctrl if ctrl is not None else (CTRL_DEFAULT & ~0xF) | bundle_size)
    for queue, amount in stream:
        model.grant(queue, amount)
        model.pick()
    model.drain()
    return model


def expected_reads(stream, bundle_size):
    credit = [0] * QUEUES
    for queue, amount in stream:
        credit[queue] += amount
    bundle_bytes = bundle_size * READ_BYTES
    return [bundle_size * (min(c, BALANCE_MAX) // bundle_bytes) for c in credit]


def credit_conserved(credit, reads, bundle_size):
    # Once traffic stops no queue still covers a bundle, and none went below zero
    remaining = credit - reads * READ_BYTES
    return 0 <= remaining < bundle_size * READ_BYTES


# Throughput bounds
def single_queue_rate(bundle_size, repick_cycles=REPICK_CYCLES):
    return min(1.0, bundle_size / repick_cycles)


def head_macro_rate(bundle_size, macros_used):
    # A bundle reads and writes its head pointer in one single-port macro
    return min(1.0, macros_used * bundle_size / 2.0)


def output_bound(queues, bundle_size, repick_cycles=REPICK_CYCLES):
    queues = list(queues)
    if not queues:
        return 0.0
    macros = len({head_macro(q) for q in queues})
    repick = len(queues) * bundle_size / repick_cycles
    return min(1.0, repick, head_macro_rate(bundle_size, macros))


# Dispatch and bank model
BANK_QUEUE_DEPTH = 4
BANK_CYCLES = 16
COMMAND_CYCLES = 4
DISPATCH_SLOTS = 4


def dispatch_rate(addresses, bank_map=0, cycles=None):
    """Reads dispatched per bclk cycle for a read stream offered at one a cycle.

    The dispatcher is in order, so a read whose bank queue is full holds up
    reads to every channel. Each channel issues at most one command per four
    cycles, oldest first among banks that are ready."""
    queues = [[[] for _ in range(16)] for _ in range(CHANNELS)]
    busy = [[0] * 16 for _ in range(CHANNELS)]
    next_issue = [0] * CHANNELS
    links = [[] for _ in range(CHANNELS)]
    position = 0
    cycle = 0
    age = 0
    limit = cycles if cycles is not None else 100 * len(addresses)
    while position < len(addresses) or any(links) or any(any(q) for c in queues for q in c):
        if cycle >= limit:
            break
        for channel in range(CHANNELS):
            # Issue the oldest read among ready banks
            if cycle >= next_issue[channel]:
                best = None
                for bank in range(16):
                    if queues[channel][bank] and busy[channel][bank] <= cycle:
                        if best is None or queues[channel][bank][0] < queues[channel][best][0]:
                            best = bank
                if best is not None:
                    queues[channel][best].pop(0)
                    busy[channel][best] = cycle + BANK_CYCLES
                    next_issue[channel] = cycle + COMMAND_CYCLES

            # Move the link head into its bank queue
            if links[channel]:
                stamp, bank = links[channel][0]
                if len(queues[channel][bank]) < BANK_QUEUE_DEPTH:
                    queues[channel][bank].append(stamp)
                    links[channel].pop(0)

        # Dispatch in order into the link buffers
        if position < len(addresses):
            address = addresses[position]
            channel = channel_of(address)
            if len(links[channel]) < DISPATCH_SLOTS:
                links[channel].append((age, bank_of(address, bank_map)))
                age += 1
                position += 1
        cycle += 1
    return position / cycle if cycle else 0.0


def round_robin_stream(queues, bundle_size, rounds, offsets):
    heads = {q: advance(queue_base(q), offset * bundle_size) for q, offset in zip(queues, offsets)}
    stream = []
    for _ in range(rounds):
        for q in queues:
            for _ in range(bundle_size):
                stream.append(heads[q])
                heads[q] = advance(heads[q])
    return stream
