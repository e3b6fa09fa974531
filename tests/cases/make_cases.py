#!/usr/bin/env python3
# Case file generator

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import virtio_rx_model as vm  # noqa: E402

STEP_END = 0x00
STEP_CSR_WRITE = 0x01
STEP_CSR_READ = 0x02
STEP_RECORD = 0x03
STEP_PACKET = 0x04
STEP_WAIT_USED = 0x05
STEP_FIRMWARE_MAP = 0x06
STEP_EXPECT_USED = 0x08
STEP_EXPECT_HOST = 0x09
STEP_ERROR_PAGE = 0x0A
STEP_DELAY = 0x0B
STEP_WAIT_REQUESTS = 0x0C
STEP_WAIT_RECORDS = 0x0E
STEP_WAIT_DRAINED = 0x0F
STEP_CHECK_COUNTERS = 0x10
STEP_WAIT_PARKED = 0x11
STEP_WATCH_RISING = 0x12
STEP_MEASURE_LATENCY = 0x13


class Case:
    def __init__(self, name):
        self.name = name
        self.model = vm.Model()
        self.steps = []
        self.seed = 1
        self.ways = {}

    # Pick a free way in the key's set
    def way_for(self, dev, iova):
        set_index = vm.Model.tlb_set(dev, iova)
        key = (dev, iova >> 12)
        used = self.ways.setdefault(set_index, {})
        if key not in used:
            free = sorted(set(range(4)) - set(used.values()))
            if not free:
                raise ValueError("set %d has no free way" % set_index)
            used[key] = free[0]
        return used[key]

    def step(self, code, value=0):
        self.steps.append((code << 248) | value)

    # Register access through the model
    def write(self, addr, data):
        resp = self.model.write_register(addr, data)
        self.step(STEP_CSR_WRITE, addr | (data << 16) | (resp << 48))

    def read(self, addr, mask=0xFFFFFFFF):
        data, resp = self.model.read_register(addr)
        self.step(STEP_CSR_READ, addr | (data << 16) | (mask << 48) | (resp << 80))
        return data

    def command(self, opcode, dev=0, way=0, valid=0):
        self.write(vm.ADDR_CMD, opcode | (dev << 4) | (way << 10) | (valid << 12))

    # Write an ARG word unless the model already holds the value
    def write_arg(self, index, data):
        if self.model.args[index] != data:
            self.write(vm.ADDR_ARG0 + 4 * index, data)

    def fill(self, dev, iova, gpa_page, way=None, valid=1):
        if way is None:
            way = self.way_for(dev, iova)
        self.write_arg(0, iova & 0xFFFFF000)
        self.write_arg(1, iova >> 32)
        self.write_arg(2, (gpa_page & 0xFFFFF) << 12)
        self.write_arg(3, gpa_page >> 20)
        self.command(vm.OP_IOTLB_WRITE, dev, way, valid)

    def key_command(self, opcode, dev, iova):
        self.write_arg(0, iova & 0xFFFFF000)
        self.write_arg(1, iova >> 32)
        self.command(opcode, dev)

    def regions(self, dev, pair, even, odd):
        for i in range(4):
            self.write_arg(i, (even >> (32 * i)) & vm.MASK32)
        for i in range(4):
            self.write_arg(4 + i, (odd >> (32 * i)) & vm.MASK32)
        self.command(vm.OP_REGION_WRITE, dev, pair)

    def queue(self, queue, dev, enable=1):
        self.write(0x1000 + 16 * queue, enable | (dev << 8))

    # Traffic
    def record(self, iova, length, buffer_id, queue):
        record = vm.make_record(iova, length, buffer_id, queue)
        self.model.post(record)
        self.step(STEP_RECORD, record)

    def packet(self, queue, length):
        self.model.packet(queue, length, self.seed)
        self.step(STEP_PACKET, queue | (length << 8) | (self.seed << 24))
        self.seed += 1

    def wait_records(self):
        self.step(STEP_WAIT_RECORDS)

    def wait_used(self):
        self.step(STEP_WAIT_USED, len(self.model.used))

    def wait_parked(self):
        self.step(STEP_WAIT_PARKED, len(self.model.parked))

    def wait_requests(self):
        self.step(STEP_WAIT_REQUESTS, len(self.model.requests))

    def firmware_map(self, dev, iova, gpa_page, way, fault):
        self.step(STEP_FIRMWARE_MAP, dev | (iova << 6) | (gpa_page << 70) | (way << 110) | (fault << 112))

    def error_page(self, host_page):
        self.model.error_pages.add(host_page)
        self.step(STEP_ERROR_PAGE, host_page)

    # Take the head request as firmware does
    def take_request(self):
        self.read(vm.ADDR_REQ_LO)
        self.read(vm.ADDR_REQ_HI)
        self.write(vm.ADDR_REQ_POP, 0)

    def finish(self):
        self.step(STEP_WAIT_DRAINED)
        self.step(STEP_CHECK_COUNTERS)
        for addr in sorted(vm.COUNTER_ADDRS):
            self.read(addr)
        for queue in sorted(set(self.model.counts) | set(self.model.qdrop)):
            self.read(0x1004 + 16 * queue)
            self.read(0x1008 + 16 * queue, 0x3377)
        self.read(vm.ADDR_REQ_COUNT, 0x7F)
        self.read(vm.ADDR_CTX_STATUS, 0xFFFF00)

    def save(self):
        # Keep the writes that no later write overlaps
        final = {}
        writes = self.model.writes
        for index, (addr, length, seed, queue) in enumerate(writes):
            if not any(later[0] < addr + length and addr < later[0] + later[1] for later in writes[index + 1:]):
                final[addr] = (addr, length, seed, queue)
        expected = []
        for queue in sorted(self.model.used_by_queue):
            for used in self.model.used_by_queue[queue]:
                expected.append((STEP_EXPECT_USED << 248) | used)
        hosts = []
        for addr, length, seed, queue in final.values():
            hosts.append((STEP_EXPECT_HOST << 248) | addr | (length << 64) | (seed << 80) | (queue << 112))
        lines = expected + self.steps + hosts + [STEP_END << 248]
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/cases/make_cases.py from the reference model, do not edit\n")
            for line in lines:
                out.write("%064x\n" % line)
        print("case %s: %d steps, %d used records, %d host writes" %
              (self.name, len(lines), len(self.model.used), len(final)))


def iova_of(queue, page, offset=0):
    return 0xC000_0000_0000_0000 | (queue << 36) | (page << 12) | offset


def setup_devices(case, devices):
    """Give each device two regions that map GPA pages 0x40000.. to its own host pages."""
    for dev in devices:
        base = 0x40000 + dev * 0x100
        case.regions(dev, 0,
                     vm.make_region(base, base + 0x7F, 0x300000 + dev * 0x1000 - base),
                     vm.make_region(base + 0x80, base + 0xFF, 0x380000 + dev * 0x1000 - base - 0x80))


def map_page(case, dev, iova):
    gpa = 0x40000 + dev * 0x100 + ((iova >> 12) & 0xFF)
    case.fill(dev, iova, gpa)
    return gpa


def records_case():
    case = Case("records")

    # Registers after reset
    case.read(vm.ADDR_ID)
    case.read(vm.ADDR_IRQ_STATUS)
    case.read(vm.ADDR_IRQ_ENABLE)
    case.read(vm.ADDR_CMD_STATUS)
    case.read(vm.ADDR_PARK_CAP, 0x3F)
    case.read(vm.ADDR_STAGE_STATUS, 0xFF)
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.read(vm.ADDR_REQ_LO, 0x1)
    case.read(vm.ADDR_CTX_STATUS, 0xFFFFFF)
    for addr in sorted(vm.COUNTER_ADDRS):
        case.read(addr)
    for i in range(8):
        case.read(vm.ADDR_ARG0 + 4 * i)
    case.read(0x1000 + 16 * 9, 0x3F01)
    case.read(0x1004 + 16 * 9)
    case.read(0x1008 + 16 * 9, 0x3377)

    # Unmapped addresses, read-only writes and read-write fields
    for addr in (0x0010, 0x0044, 0x0120, 0x0300, 0x0FFC, 0x100C, 0x2000):
        case.read(addr)
        case.write(addr, 0x12345678)
    case.write(vm.ADDR_ID, 0)
    case.read(vm.ADDR_ID)
    case.write(vm.ADDR_CNT_RX_PACKETS, 55)
    case.read(vm.ADDR_CNT_RX_PACKETS)
    case.write(vm.ADDR_IRQ_ENABLE, 3)
    case.read(vm.ADDR_IRQ_ENABLE, 0x3)
    case.write(vm.ADDR_IRQ_ENABLE, 0)
    case.write(vm.ADDR_ARG0 + 20, 0xDEADBEEF)
    case.read(vm.ADDR_ARG0 + 20)
    case.write(vm.ADDR_PARK_CAP, 0x3F)
    case.read(vm.ADDR_PARK_CAP, 0x3F)
    case.write(vm.ADDR_PARK_CAP, 8)
    case.write(vm.ADDR_REQ_POP, 0)
    case.read(vm.ADDR_REQ_COUNT, 0x7F)

    # Queues 0..7 on devices 0..7, queue 8 disabled
    devices = list(range(8))
    setup_devices(case, devices)
    for queue in devices:
        case.queue(queue, queue)
    case.queue(8, 3, enable=0)
    case.read(0x1000 + 16 * 5, 0x3F01)

    # Device 6 maps a GPA page outside its regions
    pages = {}
    for queue in devices:
        for page in range(4):
            pages[(queue, page)] = map_page(case, queue, iova_of(queue, page))
    case.fill(6, iova_of(6, 9), 0x7000)

    # Several ways hold one key: the lowest way wins
    case.fill(5, iova_of(5, 10), 0x40000 + 5 * 0x100 + 0x90, 3)
    case.fill(5, iova_of(5, 10), 0x40000 + 5 * 0x100 + 0x91, 2)
    case.ways.setdefault(vm.Model.tlb_set(5, iova_of(5, 10)), {}).update({"way 2": 2, "way 3": 3})

    # Overlapping regions on device 7: the lowest region wins
    case.regions(7, 2,
                 vm.make_region(0x40700, 0x407FF, 0x500000 - 0x40700),
                 vm.make_region(0x40000, 0x4FFFF, 0x600000 - 0x40000))

    # An offset that wraps past 2^40 on device 4
    case.regions(4, 1,
                 vm.make_region(0x50000, 0x500FF, (1 << 40) - 0x50000 + 0x90000),
                 vm.make_region(0, 0, 0, valid=False))
    case.fill(4, iova_of(4, 11), 0x50003)

    # Regions 6 and 7 of device 3, outside its first pair
    case.regions(3, 3,
                 vm.make_region(0x41200, 0x412FF, 0x700000 - 0x41200),
                 vm.make_region(0x41300, 0x413FF, 0x780000 - 0x41300))
    case.fill(3, iova_of(3, 20), 0x41250)
    case.fill(3, iova_of(3, 21), 0x413A7)

    # Region 0 of device 10 ends at page 2^38, above the GPA page in the top byte only
    case.queue(10, 10)
    case.regions(10, 0,
                 vm.make_region(0x40A00, 1 << 38, 0x800000 - 0x40A00),
                 vm.make_region(0, 0, 0, valid=False))
    case.fill(10, iova_of(10, 0), 0x40A05)

    # Record checks with no lookup
    case.step(STEP_MEASURE_LATENCY, 1)
    case.record(iova_of(0, 0, 0x010), 2048, 1, 0)
    case.record(iova_of(0, 0, 0xC00), 0x500, 2, 0)
    case.record(iova_of(0, 20, 0x808), 0x900, 3, 0)
    case.record(iova_of(0, 1, 0x800), 0x800, 4, 0)
    case.record(iova_of(1, 0, 0), 100, 10, 1)
    case.record(iova_of(1, 0, 0x100), 128, 11, 1)
    case.record(iova_of(1, 1, 0), 4096, 12, 1)
    case.record(iova_of(1, 2, 0xF00), 0x100, 13, 1)
    case.wait_records()
    case.packet(0, 200)
    case.packet(0, 300)
    case.packet(0, 64)
    case.packet(0, 2048)
    case.packet(1, 128)
    case.packet(1, 128)
    case.packet(1, 4096)
    case.packet(1, 257)
    case.wait_used()
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.read(vm.ADDR_CNT_MISS_REQUESTS)

    # Hit with no region, lowest way, lowest region, wrapped offset, wide region
    case.record(iova_of(6, 9, 0x40), 1024, 20, 6)
    case.record(iova_of(6, 0, 0x20), 1024, 21, 6)
    case.record(iova_of(5, 10, 0x400), 1024, 30, 5)
    case.record(iova_of(7, 1), 2048, 40, 7)
    case.record(iova_of(4, 11, 0x200), 2048, 50, 4)
    case.record(iova_of(3, 20, 0x100), 1024, 80, 3)
    case.record(iova_of(3, 21), 2048, 81, 3)
    case.record(iova_of(10, 0, 0x300), 1024, 90, 10)
    case.wait_records()
    case.packet(6, 700)
    case.packet(6, 333)
    case.packet(5, 1000)
    case.packet(7, 2048)
    case.packet(4, 65)
    case.packet(3, 900)
    case.packet(3, 2048)
    case.packet(10, 777)
    case.wait_used()

    # Write response error on one host page
    bad_gpa = pages[(2, 3)]
    case.error_page(0x300000 + 2 * 0x1000 - (0x40000 + 2 * 0x100) + bad_gpa)
    case.record(iova_of(2, 3, 0x000), 1024, 60, 2)
    case.record(iova_of(2, 2, 0x000), 1024, 61, 2)
    case.record(iova_of(2, 3, 0x400), 1024, 62, 2)
    case.wait_records()
    for length in (96, 95, 1000):
        case.packet(2, length)
    case.wait_used()

    # Disabled queue and a queue with no buffer
    case.record(iova_of(3, 0), 2048, 70, 8)
    case.wait_records()
    case.packet(8, 64)
    case.packet(3, 64)
    case.wait_used()

    # Back-to-back lookups of eight devices, in rounds that reuse the buffers
    lengths = [64, 65, 96, 127, 128, 160, 200, 255, 256, 300, 512, 513, 1023, 1536, 2047, 2048]
    for round_index in range(4):
        for queue in devices:
            for slot in range(2):
                page = (round_index + slot) % 4
                case.record(iova_of(queue, page, slot * 0x800), 2048, 100 + round_index * 2 + slot, queue)
        case.wait_records()
        for slot in range(2):
            for queue in devices:
                case.packet(queue, lengths[(round_index * 5 + queue * 3 + slot) % len(lengths)])
        case.wait_used()

    case.finish()
    case.save()


def drops_case():
    case = Case("drops")
    devices = list(range(32))
    setup_devices(case, devices)
    for queue in range(32):
        case.queue(queue, queue)

    # Back-to-back drops on one queue with no buffer, and on a disabled queue
    case.queue(33, 1)
    case.queue(40, 1, enable=0)
    for index in range(40):
        case.packet(33, 64)
    case.step(STEP_WATCH_RISING, 0x1004 + 16 * 33)
    case.wait_used()
    for index in range(24):
        case.packet(40, 64 + 32 * (index % 3))
    case.step(STEP_WATCH_RISING, 0x1004 + 16 * 40)
    case.read(0x1004 + 16 * 33)
    case.read(0x1004 + 16 * 40)
    case.read(vm.ADDR_CNT_NO_BUFFER)

    # Hits on queue 0 keep flowing between the miss tests
    for page in range(4):
        map_page(case, 0, iova_of(0, page))

    # Park cap of two on queue 1
    case.write(vm.ADDR_PARK_CAP, 2)
    keys = [iova_of(1, 16 + i) for i in range(3)]
    case.record(keys[0], 2048, 1, 1)
    case.record(keys[1], 2048, 2, 1)
    case.record(keys[2], 2048, 3, 1)
    case.record(keys[0] + 0x800, 2048, 4, 1)
    case.wait_records()
    for length in (100, 200, 300, 400):
        case.packet(1, length)
    case.wait_parked()
    case.wait_requests()
    case.wait_used()
    case.read(vm.ADDR_CTX_STATUS, 0xFFFF00)
    case.read(vm.ADDR_CNT_DROP_CAP)

    # Park cap of zero drops every miss
    case.write(vm.ADDR_PARK_CAP, 0)
    case.record(iova_of(2, 16), 2048, 1, 2)
    case.wait_records()
    case.packet(2, 64)
    case.wait_used()
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.write(vm.ADDR_PARK_CAP, 8)

    # Serve queue 1's two requests
    for index in range(2):
        case.take_request()
    for index in range(2):
        map_page(case, 1, keys[index])
        case.key_command(vm.OP_RESOLVE, 1, keys[index])
    case.wait_used()
    case.read(vm.ADDR_CTX_STATUS, 0xFFFF00)

    # Fill the parked budget with 4 KB misses
    budget_keys = []
    for queue in range(4, 8):
        for index in range(2):
            key = iova_of(queue, 16 + index)
            budget_keys.append((queue, key))
            case.record(key, 4096, index, queue)
    for index in range(4):
        case.record(iova_of(0, index), 2048, 200 + index, 0)
    case.wait_records()
    for queue, key in budget_keys:
        case.packet(queue, 4096)
    case.wait_parked()
    case.wait_requests()
    case.wait_used()
    case.read(vm.ADDR_CTX_STATUS, 0xFFFF00)
    case.step(STEP_DELAY, 400)
    case.read(vm.ADDR_STAGE_STATUS, 0xFF)

    # The stream keeps moving with the budget full
    for length in (4096, 1024, 64, 4096):
        case.packet(0, length)
    case.wait_used()
    for index in range(4):
        case.record(iova_of(0, index, 0x800 * (index % 2)), 2048, 210 + index, 0)
    case.wait_records()
    for length in (2048, 64, 1500, 600):
        case.packet(0, length)
    case.wait_used()

    # Serve the parked misses
    while case.model.requests:
        dev, page = case.model.requests[0]
        case.take_request()
        map_page(case, dev, page << 12)
        case.key_command(vm.OP_RESOLVE, dev, page << 12)
    case.wait_used()
    case.read(vm.ADDR_CTX_STATUS, 0xFFFF00)

    # Firmware fault of a key with a merged miss
    fault_key = iova_of(9, 30)
    case.firmware_map(9, fault_key, 0x40930, 0, 1)
    case.record(fault_key, 2048, 1, 9)
    case.record(fault_key + 0x800, 2048, 2, 9)
    case.record(iova_of(9, 0), 2048, 3, 9)
    case.wait_records()
    map_page(case, 9, iova_of(9, 0))
    case.packet(9, 500)
    case.packet(9, 600)
    case.packet(9, 700)
    case.wait_parked()
    case.wait_requests()
    case.take_request()
    case.key_command(vm.OP_FAULT, 9, fault_key)
    case.wait_used()

    # Fill the request queue and drop the next miss
    def park_round(queues):
        faulted = []
        for queue in queues:
            for index in range(4):
                key = iova_of(queue, 32 + index)
                case.firmware_map(queue, key, 0x40000 + queue * 0x100 + 0x40 + index, 0, 1)
                case.record(key, 2048, 300 + index, queue)
                faulted.append((queue, key))
        case.wait_records()
        for queue in queues:
            for index in range(4):
                case.packet(queue, 64)
        case.wait_parked()
        case.wait_requests()
        for queue, key in faulted:
            case.key_command(vm.OP_FAULT, queue, key)
        case.wait_used()

    # Park at most 12 contexts at a time, so that 16 contexts are enough
    for first in range(10, 26, 3):
        park_round(range(first, min(first + 3, 26)))
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.read(vm.ADDR_IRQ_STATUS, 0x1)
    case.record(iova_of(26, 40), 2048, 1, 26)
    case.record(iova_of(26, 41), 2048, 2, 26)
    case.wait_records()
    case.packet(26, 64)
    case.packet(26, 64)
    case.wait_used()

    # Two misses of one key back to back: the second finds nothing to merge onto
    case.queue(34, 26)
    case.record(iova_of(26, 42), 2048, 3, 26)
    case.record(iova_of(26, 42) + 0x800, 2048, 1, 34)
    case.wait_records()
    case.packet(26, 64)
    case.packet(34, 64)
    case.wait_used()
    case.read(vm.ADDR_CTX_STATUS, 0xFF00)
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.take_request()
    for index in range(63):
        case.write(vm.ADDR_REQ_POP, 0)
    case.read(vm.ADDR_REQ_COUNT, 0x7F)
    case.write(vm.ADDR_REQ_POP, 0)
    case.read(vm.ADDR_REQ_COUNT, 0x7F)

    # A miss after the queue drained is requested and served
    case.record(iova_of(27, 40), 2048, 1, 27)
    case.wait_records()
    case.packet(27, 1000)
    case.wait_parked()
    case.wait_requests()
    case.take_request()
    map_page(case, 27, iova_of(27, 40))
    case.key_command(vm.OP_RESOLVE, 27, iova_of(27, 40))
    case.wait_used()

    case.finish()
    case.save()


def park_wrap_case():
    case = Case("park_wrap")
    devices = list(range(32))
    setup_devices(case, devices)
    for queue in devices:
        case.queue(queue, queue)
    for queue in range(16, 32):
        for page in range(4):
            map_page(case, queue, iova_of(queue, page))

    # Park one packet, then stage more blocks than staging holds
    case.record(iova_of(0, 84), 2048, 1, 0)
    case.wait_records()
    case.packet(0, 64)
    case.wait_parked()
    case.wait_requests()
    case.take_request()
    for round_index in range(3):
        for queue in range(16, 32):
            for slot in range(4):
                case.record(iova_of(queue, slot, 0x800 * (round_index % 2)), 2048, 100 + round_index * 4 + slot, queue)
        case.wait_records()
        for slot in range(4):
            for queue in range(16, 32):
                case.packet(queue, 64 + 32 * ((queue + slot + round_index) % 3))
        case.wait_used()

    # Resolve the parked packet long after its beats were staged
    map_page(case, 0, iova_of(0, 84))
    case.key_command(vm.OP_RESOLVE, 0, iova_of(0, 84))
    case.wait_used()

    # Lower the park cap below the contexts parked on a queue
    park_cap_lower_steps(case)
    case.finish()
    case.save()


def park_cap_lower_case():
    case = Case("park_cap_lower")
    setup_devices(case, [0])
    park_cap_lower_steps(case)
    case.finish()
    case.save()


def park_cap_lower_steps(case):
    case.queue(0, 0)
    case.queue(1, 0)
    key = iova_of(0, 50)
    other = iova_of(0, 51)

    # Park three packets of queue 0 on one key
    for index in range(3):
        case.record(key + 0x400 * index, 1024, 10 + index, 0)
    case.wait_records()
    for length in (64, 96, 128):
        case.packet(0, length)
    case.wait_parked()
    case.wait_requests()
    case.read(vm.ADDR_CTX_STATUS, 0xFF00)
    case.read(vm.ADDR_CNT_MERGED)

    # Lower the cap below the three parked and replay them with no fill
    case.write(vm.ADDR_PARK_CAP, 1)
    case.read(vm.ADDR_PARK_CAP, 0x3F)
    case.take_request()
    case.key_command(vm.OP_RESOLVE, 0, key)
    case.wait_requests()
    case.step(STEP_DELAY, 200)
    case.read(vm.ADDR_CTX_STATUS, 0xFF00)
    case.read(vm.ADDR_CNT_DROP_CAP)
    case.read(vm.ADDR_CNT_MISS_REQUESTS)
    case.read(vm.ADDR_CNT_MERGED)

    # A new miss of the queue is dropped at the lowered cap
    case.record(other, 1024, 20, 0)
    case.record(key + 0xC00, 1024, 30, 1)
    case.wait_records()
    case.packet(0, 64)
    case.packet(1, 64)
    case.wait_used()
    case.read(vm.ADDR_CNT_DROP_CAP)

    # Serve the key and see every replay written
    case.take_request()
    map_page(case, 0, key)
    case.key_command(vm.OP_RESOLVE, 0, key)
    case.wait_used()
    case.write(vm.ADDR_PARK_CAP, 8)


if __name__ == "__main__":
    records_case()
    drops_case()
    park_wrap_case()
    park_cap_lower_case()
