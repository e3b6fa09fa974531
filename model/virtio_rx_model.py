# Receive engine reference model

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

REASON_FLAGS = {
    0: 0x00, 1: 0x11, 2: 0x21, 3: 0x31, 4: 0x41,
    5: 0x52, 6: 0x62, 7: 0x72, 8: 0x82, 9: 0x94,
}

STAGING_BLOCKS = 128
PARK_BLOCK_LIMIT = 96
REQUEST_QUEUE_DEPTH = 64
SLOTS_PER_QUEUE = 4

OP_IOTLB_WRITE = 1
OP_RESOLVE = 2
OP_FAULT = 3
OP_REGION_WRITE = 4
OP_SYNC = 5

ADDR_ID = 0x0000
ADDR_IRQ_STATUS = 0x0004
ADDR_IRQ_ENABLE = 0x0008
ADDR_CMD_STATUS = 0x000C
ADDR_ARG0 = 0x0020
ADDR_CMD = 0x0040
ADDR_PARK_CAP = 0x0100
ADDR_CTX_STATUS = 0x0104
ADDR_STAGE_STATUS = 0x0108
ADDR_REQ_LO = 0x0110
ADDR_REQ_HI = 0x0114
ADDR_REQ_POP = 0x0118
ADDR_REQ_COUNT = 0x011C
ADDR_CNT_RX_PACKETS = 0x0200
ADDR_CNT_NO_BUFFER = 0x0204
ADDR_CNT_MISS_REQUESTS = 0x020C
ADDR_CNT_MERGED = 0x0210
ADDR_CNT_DROP_CAP = 0x0214
COUNTER_ADDRS = {
    0x0200: "rx_packets", 0x0204: "no_buffer", 0x0208: "written",
    0x020C: "miss_requests", 0x0210: "merged", 0x0214: "drop_cap",
    0x0218: "drop_budget", 0x021C: "drop_fault", 0x0220: "errors",
    0x0224: "drop_req_full", 0x0228: "write_errors",
}
REASON_COUNTER = {0: "written", 1: "errors", 2: "errors", 3: "errors", 4: "errors",
                  5: "drop_cap", 6: "drop_budget", 7: "drop_fault", 8: "drop_req_full",
                  9: "write_errors"}

RESP_OKAY = 0
RESP_SLVERR = 2


def payload_word(seed, index):
    x = (seed * 0x9E3779B1 + index * 0x85EBCA6B + 0x27D4EB2F) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x


def payload_bytes(seed, queue, length):
    """Packet bytes as the testbench's stream source sends them."""
    data = bytearray()
    for beat in range((length + 31) // 32):
        words = [payload_word(seed, beat * 8 + w) for w in range(8)]
        if beat == 0:
            words[0] = seed & MASK32
            words[1] = (length & 0xFFFF) | ((queue & 0xFF) << 16) | (0xA5 << 24)
        for word in words:
            data += word.to_bytes(4, "little")
    return bytes(data[:length])


def make_record(iova, length, buffer_id, queue, flags=0x5A):
    return (iova & ((1 << 64) - 1)) | (length << 64) | (buffer_id << 96) | (queue << 112) | (flags << 120)


def make_region(first_page, last_page, offset, valid=True):
    return (first_page & MASK40) | ((last_page & MASK40) << 40) | ((offset & MASK40) << 80) | (int(valid) << 127)


def used_record(queue, flags, buffer_id, length):
    return (length & MASK32) | (buffer_id << 32) | (flags << 48) | (queue << 56)


class Buffer:
    def __init__(self, record):
        self.record = record
        self.iova = record & ((1 << 64) - 1)
        self.length = (record >> 64) & MASK32
        self.id = (record >> 96) & 0xFFFF
        self.queue = (record >> 112) & 0xFF
        self.done = False
        self.used = None


class Context:
    def __init__(self, queue, buffer, length, seed, key):
        self.queue = queue
        self.buffer = buffer
        self.length = length
        self.seed = seed
        self.key = key
        self.blocks = (length + 255) // 256


class Model:
    def __init__(self):
        self.reset_core()
        self.reset_control()

    # Reset the clk domain
    def reset_core(self):
        self.iotlb = {}
        self.regions = {}
        self.queue_cfg = {}
        self.posted = {}
        self.bound = {}
        self.counts = {}
        self.qdrop = {}
        self.park_cap = 8
        self.parked = []
        self.requests = []
        self.flags = set()
        self.counters = {name: 0 for name in COUNTER_ADDRS.values()}
        self.host = {}
        self.error_pages = set()
        self.used = []
        self.used_by_queue = {}
        self.writes = []

    # Reset the control domain
    def reset_control(self, replay=False):
        self.args = [0] * 8
        self.irq_enable = 0
        self.sync_done = 0
        if replay:
            self.flags.clear()
            self.requests.clear()
            parked = self.parked
            self.parked = []
            for context in parked:
                self.lookup(context, replay=True)

    # Queue helpers
    def queue_counts(self, queue):
        return self.counts.setdefault(queue, {"posted": 0, "bound": 0, "retired": 0})

    def queue_device(self, queue):
        return (self.queue_cfg.get(queue, 0) >> 8) & 0x3F

    def queue_enabled(self, queue):
        return self.queue_cfg.get(queue, 0) & 1

    # Translate through the IOTLB and the region table
    @staticmethod
    def tlb_set(dev, iova):
        return ((iova >> 12) & 0xFF) ^ dev

    def tlb_lookup(self, dev, iova):
        set_index = self.tlb_set(dev, iova)
        for way in range(4):
            entry = self.iotlb.get((set_index, way))
            if entry and entry["valid"] and entry["dev"] == dev and entry["tag"] == iova >> 20:
                return entry["gpa"]
        return None

    def region_lookup(self, dev, gpa):
        for r in range(8):
            region = self.regions.get((dev, r), 0)
            if region >> 127 & 1:
                first = region & MASK40
                last = (region >> 40) & MASK40
                offset = (region >> 80) & MASK40
                if first <= gpa <= last:
                    return (gpa + offset) & MASK40
        return None

    def host_address(self, dev, iova):
        gpa = self.tlb_lookup(dev, iova)
        if gpa is None:
            return None, "miss"
        host_page = self.region_lookup(dev, gpa)
        if host_page is None:
            return None, "no_region"
        return (host_page << 12) | (iova & 0xFFF), "hit"

    # Records in
    def post(self, record):
        buffer = Buffer(record)
        counts = self.queue_counts(buffer.queue)
        if counts["posted"] - counts["retired"] >= SLOTS_PER_QUEUE:
            raise ValueError("more than four records outstanding on queue %d" % buffer.queue)
        counts["posted"] += 1
        self.posted.setdefault(buffer.queue, []).append(buffer)

    # Packet in
    def packet(self, queue, length, seed):
        if not 64 <= length <= 4096:
            raise ValueError("packet length %d outside the specification" % length)
        self.counters["rx_packets"] += 1
        unbound = self.posted.get(queue, [])
        if not self.queue_enabled(queue) or not unbound:
            self.counters["no_buffer"] += 1
            self.qdrop[queue] = self.qdrop.get(queue, 0) + 1
            return
        buffer = unbound.pop(0)
        self.queue_counts(queue)["bound"] += 1
        self.bound.setdefault(queue, []).append(buffer)

        # Check the record
        if buffer.iova & 0x1F:
            self.retire(buffer, 1)
            return
        if (buffer.iova & 0xFFF) + buffer.length > 4096:
            self.retire(buffer, 2)
            return
        if length > buffer.length:
            self.retire(buffer, 3)
            return
        key = (self.queue_device(queue), buffer.iova >> 12)
        self.lookup(Context(queue, buffer, length, seed, key))

    def lookup(self, context, replay=False):
        dev = context.key[0]
        addr, outcome = self.host_address(dev, context.buffer.iova)
        if outcome == "hit":
            self.write(context, addr)
        elif outcome == "no_region":
            self.retire(context.buffer, 4)
        else:
            self.miss(context, replay)

    # A replay still counts as parked, so it is never dropped at the cap or the budget
    def miss(self, context, replay=False):
        parked_on_queue = sum(1 for c in self.parked if c.queue == context.queue)
        parked_blocks = sum(c.blocks for c in self.parked)
        if not replay and parked_on_queue >= self.park_cap:
            self.drop(context, 5)
            return
        if not replay and parked_blocks + context.blocks > PARK_BLOCK_LIMIT:
            self.drop(context, 6)
            return
        if context.key in self.flags:
            self.counters["merged"] += 1
        else:
            if len(self.requests) >= REQUEST_QUEUE_DEPTH:
                self.drop(context, 8)
                return
            self.requests.append(context.key)
            self.flags.add(context.key)
            self.counters["miss_requests"] += 1
        self.parked.append(context)

    def drop(self, context, reason):
        self.qdrop[context.queue] = self.qdrop.get(context.queue, 0) + 1
        self.retire(context.buffer, reason)

    def write(self, context, addr):
        data = payload_bytes(context.seed, context.queue, context.length)
        for i, byte in enumerate(data):
            self.host[addr + i] = byte
        self.writes.append((addr, context.length, context.seed, context.queue))
        if (addr >> 12) in self.error_pages:
            self.retire(context.buffer, 9)
        else:
            self.retire(context.buffer, 0, context.length)

    # Retire in buffer order
    def retire(self, buffer, reason, length=0):
        self.counters[REASON_COUNTER[reason]] += 1
        buffer.done = True
        buffer.used = used_record(buffer.queue, REASON_FLAGS[reason], buffer.id, length)
        bound = self.bound[buffer.queue]
        while bound and bound[0].done:
            head = bound.pop(0)
            self.queue_counts(head.queue)["retired"] += 1
            self.used.append(head.used)
            self.used_by_queue.setdefault(head.queue, []).append(head.used)

    # Commands
    def command(self, value):
        opcode = value & 0xF
        dev = (value >> 4) & 0x3F
        way = (value >> 10) & 0x3
        valid = (value >> 12) & 1
        iova = (self.args[1] << 32) | (self.args[0] & 0xFFFFF000)
        key = (dev, iova >> 12)
        if opcode == OP_IOTLB_WRITE:
            gpa = ((self.args[3] & 0xFFFFF) << 20) | (self.args[2] >> 12)
            self.iotlb[(self.tlb_set(dev, iova), way)] = {
                "valid": valid, "dev": dev, "tag": iova >> 20, "gpa": gpa}
        elif opcode == OP_RESOLVE:
            self.flags.discard(key)
            waiting = [c for c in self.parked if c.key == key]
            self.parked = [c for c in self.parked if c.key != key]
            for context in waiting:
                self.lookup(context, replay=True)
        elif opcode == OP_FAULT:
            self.flags.discard(key)
            waiting = [c for c in self.parked if c.key == key]
            self.parked = [c for c in self.parked if c.key != key]
            for context in waiting:
                self.drop(context, 7)
        elif opcode == OP_REGION_WRITE:
            even = sum(self.args[i] << (32 * i) for i in range(4))
            odd = sum(self.args[4 + i] << (32 * i) for i in range(4))
            self.regions[(dev, 2 * way)] = even
            self.regions[(dev, 2 * way + 1)] = odd
        elif opcode == OP_SYNC:
            self.sync_done = 1

    # Register access
    def is_mapped(self, addr, write):
        if addr in (ADDR_ID, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_CMD_STATUS, ADDR_CMD):
            return True
        if ADDR_ARG0 <= addr < ADDR_ARG0 + 32 and addr % 4 == 0:
            return True
        if addr in (ADDR_PARK_CAP, ADDR_CTX_STATUS, ADDR_STAGE_STATUS, ADDR_REQ_LO, ADDR_REQ_HI,
                    ADDR_REQ_POP, ADDR_REQ_COUNT) or addr in COUNTER_ADDRS:
            return True
        if 0x1000 <= addr < 0x2000 and addr % 16 in (0, 4, 8):
            return True
        return False

    def write_register(self, addr, data):
        """Apply a register write and give the response code."""
        if not self.is_mapped(addr, True):
            return RESP_SLVERR
        if ADDR_ARG0 <= addr < ADDR_ARG0 + 32:
            self.args[(addr - ADDR_ARG0) // 4] = data
        elif addr == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 3
        elif addr == ADDR_IRQ_STATUS:
            if data & 2:
                self.sync_done = 0
        elif addr == ADDR_CMD:
            self.command(data)
        elif addr == ADDR_PARK_CAP:
            self.park_cap = data & 0x3F
        elif addr == ADDR_REQ_POP:
            if self.requests:
                self.requests.pop(0)
        elif 0x1000 <= addr < 0x2000 and addr % 16 == 0:
            self.queue_cfg[(addr - 0x1000) // 16] = data & 0x3F01
        return RESP_OKAY

    def read_register(self, addr):
        """Give (data, response code) of a register read."""
        if not self.is_mapped(addr, False):
            return 0, RESP_SLVERR
        if addr == ADDR_ID:
            return 0x56525830, RESP_OKAY
        if addr == ADDR_IRQ_STATUS:
            return (self.sync_done << 1) | int(bool(self.requests)), RESP_OKAY
        if addr == ADDR_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if addr == ADDR_CMD_STATUS:
            return 0, RESP_OKAY
        if ADDR_ARG0 <= addr < ADDR_ARG0 + 32:
            return self.args[(addr - ADDR_ARG0) // 4], RESP_OKAY
        if addr == ADDR_PARK_CAP:
            return self.park_cap, RESP_OKAY
        if addr == ADDR_CTX_STATUS:
            blocks = sum(c.blocks for c in self.parked)
            return len(self.parked) | (len(self.parked) << 8) | (blocks << 16), RESP_OKAY
        if addr == ADDR_STAGE_STATUS:
            return STAGING_BLOCKS - sum(c.blocks for c in self.parked), RESP_OKAY
        if addr == ADDR_REQ_LO:
            if not self.requests:
                return 0, RESP_OKAY
            dev, page = self.requests[0]
            return 1 | (dev << 6) | ((page & 0xFFFFF) << 12), RESP_OKAY
        if addr == ADDR_REQ_HI:
            if not self.requests:
                return 0, RESP_OKAY
            return (self.requests[0][1] >> 20) & MASK32, RESP_OKAY
        if addr == ADDR_REQ_COUNT:
            return len(self.requests), RESP_OKAY
        if addr in COUNTER_ADDRS:
            return self.counters[COUNTER_ADDRS[addr]] & MASK32, RESP_OKAY
        if addr == ADDR_REQ_POP:
            return 0, RESP_OKAY
        queue = (addr - 0x1000) // 16
        if addr % 16 == 0:
            return self.queue_cfg.get(queue, 0), RESP_OKAY
        if addr % 16 == 4:
            return self.qdrop.get(queue, 0) & MASK32, RESP_OKAY
        counts = self.queue_counts(queue)
        unbound = counts["posted"] - counts["bound"]
        held = counts["posted"] - counts["retired"]
        return (unbound | (held << 4) | ((counts["bound"] % 4) << 8) | ((counts["retired"] % 4) << 12)), RESP_OKAY
