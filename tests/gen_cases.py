#!/usr/bin/env python3
import argparse
import cmath
import copy
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))
import indri_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
BANNER = '// written by tests/gen_cases.py\n'

# OPERATION CODES
OP_CONFIG = 0x00
OP_SPI_WRITE = 0x01
OP_SPI_READ = 0x02
OP_SPI_POLL = 0x03
OP_SPI_CUT = 0x04
OP_SPI_TIMED = 0x05
OP_SPI_EITHER = 0x06
OP_BURST = 0x10
OP_WAIT_TONE = 0x11
OP_WAIT_LINK = 0x12
OP_GO = 0x13
OP_WAIT_EGRESS = 0x14
OP_WAIT_NS = 0x15
OP_LINK_CLOCK = 0x16
OP_RESET_WINDOW = 0x17
OP_EGRESS_EITHER = 0x18
OP_CHIP_RESET = 0x20
OP_TAP_RESET = 0x21
OP_JTAG_IDLE = 0x30
OP_JTAG_IR = 0x31
OP_JTAG_DR = 0x32
OP_JTAG_POLL = 0x33
OP_JTAG_LOG = 0x34
OP_MARK = 0x40
OP_RATE = 0x41
OP_END = 0xFF

# REGISTERS AND CODES
ID = model.REGISTER_ID
CONTROL = model.REGISTER_CONTROL
LINE_ENABLE = model.REGISTER_LINE_ENABLE
LINE_STATUS = model.REGISTER_LINE_STATUS
START_COEF = model.REGISTER_START_COEF
DROP_COUNT = model.REGISTER_DROP_COUNT
ERROR = model.REGISTER_ERROR
HOST_ADDR = model.REGISTER_HOST_ADDR
HOST_WDATA = model.REGISTER_HOST_WDATA
HOST_CMD = model.REGISTER_HOST_CMD
HOST_STATUS = model.REGISTER_HOST_STATUS
HOST_RDATA = model.REGISTER_HOST_RDATA
SNR_SUM = model.REGISTER_SNR_SUM

COEF_WRITE = model.COMMAND_COEF_WRITE
COEF_READ = model.COMMAND_COEF_READ
SNR_READ = model.COMMAND_SNR_READ
TABLE_WRITE = model.COMMAND_TABLE_WRITE
ACTIVE_READ = model.COMMAND_ACTIVE_READ
SHADOW_READ = model.COMMAND_SHADOW_READ
SHADOW_FILL = model.COMMAND_SHADOW_FILL

IR_IDCODE = 0b0001
IR_BIST_START = 0b1000
IR_BIST_STATUS = 0b1001
IR_BIST_LOG = 0b1010
IR_BYPASS = 0b1111
IDCODE = 0x1F4ED001

FULL = 0xFFFFFFFF
STATUS_STEADY = 0x01FFFF00  # swap done, active banks and pipeline empty

# BENCH TIMING
LINK_NS = 20
CORE_PERIOD_NS = 9.708
SPI_WRITE_NS = 20 + 40 * 40  # spi_cs_n low to high
TONE_RETURN_NS = 10  # a tone wait returns this long after the tone's launch
SPI_EDGE_8_NS = 20 + 7 * 40  # spi_cs_n falling to the edge where a read takes its register
LATENCY_CYCLES = 40
SLOT_LINK_CYCLES = 1562.5  # eight bursts per 250 us symbol period
PERIOD_NS = 250000

# CHANNEL AND NOISE
CHANNEL_GAIN = 4.0
CHANNEL_PHASE = 0.05
CHANNEL_RIPPLE = 0.0005
NOISE_MARGIN = 2.8  # half the decision distance over the noise deviation
OFF_NOISE = 2.0

START = ((round(4096 * math.cos(CHANNEL_PHASE)) & 0xFFFF) << 16) | (round(-4096 * math.sin(CHANNEL_PHASE)) & 0xFFFF)


def entry_word(b, g):
    return (b << 12) | g


def coef_word(wi, wq):
    return ((wi & 0xFFFF) << 16) | (wq & 0xFFFF)


class Burst:
    def __init__(self, number, line, swap, n, table, offset, used, labels, check):
        self.number = number
        self.line = line
        self.swap = swap
        self.n = n
        self.table = table
        self.offset = offset
        self.used = used
        self.labels = labels
        self.check = check
        self.first = 0
        self.count = 0


class Case:
    def __init__(self, name, seed, watchdog_us, idle_noise=True):
        self.name = name
        self.rng = random.Random(f'{name}:{seed}')
        self.watchdog_us = watchdog_us
        self.idle_noise = idle_noise
        self.ops = []
        self.tones = []
        self.expected = []
        self.bursts = 0
        self.unsettled = []
        self.dirty = set()
        self.chip = model.Chip()
        self.host_addr = 0
        self.host_wdata = 0
        self.channels = [self.channel() for _ in range(model.LINES)]
        self.hard = 0
        self.redraws = 0

    # STIMULUS

    def channel(self):
        period = self.rng.uniform(150.0, 400.0)
        phase = self.rng.uniform(0.0, 2 * math.pi)
        base = CHANNEL_GAIN * cmath.exp(1j * CHANNEL_PHASE)
        return [base * (1 + CHANNEL_RIPPLE * cmath.exp(1j * (2 * math.pi * t / period + phase)))
                for t in range(model.TONES)]

    @staticmethod
    def noise(b, g):
        if g == 0:
            return OFF_NOISE
        width = model.axis_widths(b)[0]
        return CHANNEL_GAIN * g / 512 * 2 ** (8 - width) / NOISE_MARGIN

    def modulate(self, line, table, n, noise_scale=1):
        bits = self.rng.getrandbits(15 * n)
        labels, used = model.encode_symbol(table, n, ((bits >> i) & 1 for i in range(15 * n)))
        tones = []
        for t in range(n):
            sigma = self.noise(*table[t]) * noise_scale
            tones += model.transmit(table[t:t + 1], 1, labels[t:t + 1], self.channels[line][t:t + 1],
                                    1.0, sigma, self.rng)
        return tones, used, labels

    def count_hard(self, record, tones, labels):
        line = record.line
        for t in range(record.n):
            b, g = record.table[t]
            if g == 0 or b < 2:
                continue
            coef = self.chip.coef(line, t)
            if record.swap:
                old = self.chip.table(self.chip.active_bank[line], line, t)
                coef = model.rescale(coef, old[1], g)
            zi, zq = model.equalize(*tones[t], *coef)
            width_x, width_y = model.axis_widths(b)
            decided = (model.slice_axis(zi, width_x)[0], model.slice_axis(zq, width_y)[0])
            if decided != model.label_to_indices(b, labels[t]):
                self.hard += 1

    # OPERATIONS

    def op(self, code, a=0, b=0, c=0, d=0):
        self.ops.append((code, a & 0xFFFFFF, b & FULL, c & FULL, d & FULL))

    def write(self, address, data):
        self.op(OP_SPI_WRITE, address, data)
        self.chip.spi_write(address, data)

    def read(self, address, expect=None, mask=FULL, delay=0):
        if expect is None:
            expect = self.chip.spi_read(address)
        if expect is None:
            raise ValueError(f'{self.name}: read of an undefined word at {address:#04x}')
        self.op(OP_SPI_READ, address, expect, mask, delay)

    def poll(self, address, expect, mask, timeout_us=600):
        self.op(OP_SPI_POLL, address, expect, mask, timeout_us)

    def wait_ns(self, ns):
        self.op(OP_WAIT_NS, int(ns))

    def wait_tone(self, record, tones):
        self.op(OP_WAIT_TONE, record.number, tones)

    def power_on(self, link_clock=True):
        self.op(OP_CHIP_RESET, 200, 1, 0)
        self.reset_model()
        if link_clock:
            self.op(OP_LINK_CLOCK, 1)

    def reset_model(self):
        self.chip = model.Chip()
        self.host_addr = 0
        self.host_wdata = 0
        self.dirty = set()

    # HOST COMMANDS

    def host(self, line, tone, wdata=None):
        address = (line << 10) | tone
        if address != self.host_addr:
            self.write(HOST_ADDR, address)
            self.host_addr = address
        if wdata is not None and wdata != self.host_wdata:
            self.write(HOST_WDATA, wdata)
            self.host_wdata = wdata

    def host_read(self, code, line, tone, timed=True):
        self.host(line, tone)
        self.write(HOST_CMD, code)
        status = self.chip.spi_read(HOST_STATUS)
        assert status == 0x2
        self.read(HOST_STATUS, status, 0x3, LATENCY_CYCLES if timed else 0)
        self.read(HOST_RDATA)

    def coef_write(self, line, tone, value):
        self.host(line, tone, value)
        self.write(HOST_CMD, COEF_WRITE)

    # A coefficient read up to its ready bit, for a result that the caller checks.
    def coef_read_ready(self, line, tone):
        self.host(line, tone)
        self.write(HOST_CMD, COEF_READ)
        self.read(HOST_STATUS, 0x2, 0x3, LATENCY_CYCLES)

    def table_write(self, line, tone, entry):
        self.host(line, tone, entry_word(*entry))
        self.write(HOST_CMD, TABLE_WRITE)

    def fill(self, line, entry):
        self.host(line, self.host_addr & 0x3FF, entry_word(*entry))
        self.write(HOST_CMD, SHADOW_FILL)
        self.wait_ns(15000)
        self.poll(HOST_STATUS, 0, 0x1)

    def wait_sweeps(self):
        self.poll(LINE_STATUS, 0, 0xFF)

    def wait_swap_done(self, lines):
        mask = sum(1 << (8 + line) for line in lines)
        self.poll(LINE_STATUS, mask, mask)

    def drops(self, expect=None):
        # clearing after each read keeps the check apart from whether a read also clears
        self.read(DROP_COUNT, expect)
        self.write(DROP_COUNT, 0)

    def snr_sum(self, line):
        assert line not in self.dirty
        self.read(SNR_SUM + line)

    def status(self):
        self.read(LINE_STATUS, mask=STATUS_STEADY)

    # LINK

    def transmit_table(self, line, swap):
        bank = self.chip.active_bank[line]
        if swap:
            bank = 1 - bank
        table = [self.chip.table(bank, line, t) for t in range(model.TONES)]
        return [entry if entry is not None else (0, 0) for entry in table]

    def burst(self, line, swap=False, n=1024, sent=None, gap=0, inner_gaps=False, go=False, start_clock=False,
              check=True, defer=False, noise_scale=1):
        number = self.bursts
        self.bursts += 1
        header = (int(swap) << 23) | (line << 12) | (n - 1)
        table = self.transmit_table(line, swap)
        offset = len(self.tones)
        tones, used, labels = self.modulate(line, table, n, noise_scale)
        self.tones += tones
        sent = n if sent is None else sent
        flags = sent | gap << 16 | int(inner_gaps) << 28 | int(go) << 29 | int(start_clock) << 30
        self.op(OP_BURST, number, header, offset, flags)
        record = Burst(number, line, swap, sent, table, offset, used, labels, check and sent == n)
        if not defer:
            self.process(record)
        return record

    def process(self, record):
        tones = self.tones[record.offset:record.offset + record.n]
        for _ in range(40):
            snapshot = copy.deepcopy(self.chip) if record.check else None
            enabled = self.chip.line_enable >> record.line & 1
            if record.check and enabled:
                hard = self.hard
                self.count_hard(record, tones, record.labels)
            words = self.chip.burst(record.line, record.swap, tones)
            if not record.check or not words or [w for _, _, w in words] == model.pack_bits(record.used):
                break

            # the trellis lost a bit: draw the noise again
            self.chip = snapshot
            self.hard = hard
            self.redraws += 1
            tones, record.used, record.labels = self.modulate(record.line, record.table, record.n)
            self.tones[record.offset:record.offset + record.n] = tones
        else:
            raise RuntimeError(f'{self.name}: burst {record.number} never decodes')

        self.unsettled.append(record)
        record.first = len(self.expected)
        record.count = len(words)
        for frame, line, word in words:
            self.expected.append(record.number << 20 | frame << 19 | line << 16 | word)
        return words

    def cut_unsettled(self):
        for record in self.unsettled:
            for i in range(record.first, record.first + record.count):
                self.expected[i] |= 1 << 31

    def settle(self, timeout_us=100):
        self.op(OP_WAIT_EGRESS, len(self.expected), timeout_us)
        self.unsettled = []

    # JTAG

    def jtag_dr(self, length, data_in, expect, mask):
        self.op(OP_JTAG_DR, length, data_in, expect, mask)

    # OUTPUT

    def finish(self):
        self.op(OP_END, len(self.expected))
        config = (OP_CONFIG, self.watchdog_us, len(self.expected), int(self.idle_noise), 0)
        CASES.mkdir(parents=True, exist_ok=True)
        with open(CASES / f'{self.name}.ops', 'w') as out:
            out.write(BANNER)
            for code, a, b, c, d in [config] + self.ops:
                out.write(f'{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n')
        with open(CASES / f'{self.name}.tones', 'w') as out:
            out.write(BANNER)
            for xi, xq in self.tones:
                out.write(f'{(xi & 0xFFF) << 12 | (xq & 0xFFF):06x}\n')
        with open(CASES / f'{self.name}.egress', 'w') as out:
            out.write(BANNER)
            for entry in self.expected:
                out.write(f'{entry:08x}\n')
        print(f'{self.name}: {len(self.ops)} operations, {self.bursts} bursts, {len(self.tones)} tones, '
              f'{len(self.expected)} egress words, {self.hard} hard decisions, {self.redraws} noise redraws')


# SETUP

def random_entry(rng, low=2, high=15):
    return rng.randint(low, high), rng.randint(160, 700)


def singles_for(rng, line, count, avoid=()):
    tones = [t for t in rng.sample(range(120, 1024), count + len(avoid)) if t not in avoid][:count]
    entries = [random_entry(rng) for _ in tones]
    entries[0] = (0, rng.randint(200, 600))
    if count > 1:
        entries[1] = (1, rng.randint(200, 600))
    if count > 2:
        entries[2] = (rng.randint(2, 15), 0)
    return [(line, t, e) for t, e in zip(tones, entries)]


def setup(case, fills, singles, control=None, notches=()):
    if control is not None:
        case.write(CONTROL, control)
    case.write(START_COEF, START)
    new_lines = [line for line in sorted(fills) if not case.chip.line_enable >> line & 1]
    case.write(LINE_ENABLE, sum(1 << line for line in fills) | case.chip.line_enable)

    # the first sweep takes about 2,000 core cycles, so it still runs at the next read
    if new_lines:
        sweep_bit = 1 << new_lines[0]
        case.read(LINE_STATUS, sweep_bit, sweep_bit)

    # tables
    for line, entry in fills.items():
        case.fill(line, entry)
    for line, tone, entry in sorted(singles, key=lambda s: (s[2], s[0], s[1])):
        case.table_write(line, tone, entry)
    case.wait_sweeps()

    # coefficients of tones with their own channel
    for line, tone in notches:
        case.channels[line][tone] *= 1j
        wi, wq = case.chip.coef(line, tone)
        case.coef_write(line, tone, coef_word(wq, -wi))
        case.host_read(COEF_READ, line, tone)
    case.read(ERROR, 0)


def first_swaps(case, lines, sizes=None):
    for line in lines:
        n = sizes.get(line, 1024) if sizes else 1024
        case.burst(line, swap=True, n=n, gap=20)
    case.op(OP_WAIT_LINK)
    case.wait_swap_done(lines)
    case.settle()


def periods(case, slots, count, first_swap):
    # each line has its own slot of the eight in a symbol period
    order = sorted(slots, key=slots.get)
    starts = []
    for p in range(count):
        for line in order:
            starts.append((p * 8 + slots[line], line))
    first = None
    previous_end = None
    for index, (slot, line) in enumerate(starts):
        start = round(slot * SLOT_LINK_CYCLES)
        gap = 0 if previous_end is None else start - previous_end
        previous_end = start + 1025
        record = case.burst(line, swap=first_swap and index < len(order), gap=gap)
        if first is None:
            first = record
            case.op(OP_MARK, 1, record.number)

        # line sum once the burst has passed
        case.wait_tone(record, 1024)
        case.wait_ns(1000)
        case.snr_sum(line)
    case.op(OP_MARK, 2, count * PERIOD_NS)
    case.settle()


def samples(case, lines, count=1):
    for line in lines:
        for tone in case.rng.sample(range(1024), count):
            case.host_read(COEF_READ, line, tone)
            if line not in case.dirty:
                case.host_read(SNR_READ, line, tone)


def closing_checks(case, lines):
    case.status()
    case.drops()
    case.read(ERROR)
    for line in lines:
        if line not in case.dirty:
            case.snr_sum(line)


# POWER WORKLOADS

WORKLOAD_FILLS = {0: (15, 512), 1: (12, 448), 2: (14, 576), 3: (10, 384),
                  4: (13, 640), 5: (8, 320), 6: (11, 512), 7: (6, 256)}


def workload_singles(case, lines):
    singles = []
    for line in lines:
        singles += singles_for(case.rng, line, 4, avoid=(100, 101, 104))
    if 0 in lines:
        # 15-bit and 2-bit tones share a 4D step in both orders
        singles += [(0, 101, (2, 160)), (0, 104, (2, 160))]
    return singles


def workload():
    case = Case('workload', 1, watchdog_us=4000, idle_noise=False)
    lines = list(range(8))
    case.power_on()
    case.read(ID)
    setup(case, WORKLOAD_FILLS, workload_singles(case, lines), notches=[(2, 500), (5, 800)])
    table = case.transmit_table(0, True)
    steps = model.symbol_layout(table, 1024)[0]
    pairs = {(table[x][0], table[y][0]) for x, y in steps}
    assert (15, 2) in pairs and (2, 15) in pairs
    periods(case, {line: line for line in lines}, 3, first_swap=True)
    samples(case, lines)
    closing_checks(case, lines)
    case.finish()


def two_lines():
    case = Case('two_lines', 1, watchdog_us=3000, idle_noise=False)
    lines = [0, 5]
    case.power_on()
    case.read(ID)
    setup(case, {line: WORKLOAD_FILLS[line] for line in lines}, workload_singles(case, lines))
    periods(case, {0: 0, 5: 5}, 3, first_swap=True)
    samples(case, lines)
    closing_checks(case, lines)
    case.finish()


def idle():
    case = Case('idle', 1, watchdog_us=1000, idle_noise=False)
    case.power_on()
    case.read(ID)
    case.read(CONTROL)
    case.wait_ns(2000)
    case.op(OP_MARK, 3)
    case.wait_ns(100000)
    case.op(OP_MARK, 2, 100000)
    case.status()
    case.drops()
    case.read(ERROR)
    case.finish()


def peak():
    case = Case('peak', 1, watchdog_us=2000, idle_noise=False)
    lines = list(range(8))
    case.power_on()
    case.read(ID)
    fills = {line: (15, 512) for line in lines}
    fills[7] = (14, 600)
    singles = [(7, 10, (15, 500)), (7, 11, (2, 200)), (3, 900, (0, 300))]
    setup(case, fills, singles)

    # back-to-back bursts at the link rate
    train = []
    for swap in (True, False):
        for line in lines:
            train.append(case.burst(line, swap=swap, gap=0))
    case.op(OP_MARK, 1, train[0].number)
    case.settle(timeout_us=600)
    case.op(OP_RATE, train[0].number, train[-1].number, sum(r.n for r in train))
    case.op(OP_MARK, 2, 0)
    closing_checks(case, lines)
    case.finish()


# RESETS

def resets(seed):
    case = Case(f'resets_{seed}', seed, watchdog_us=3000)
    lines = [1, 2, 6]

    # link clock starts with the first header, which is dropped for a disabled line
    case.power_on(link_clock=False)
    case.burst(1, n=16, start_clock=True)
    case.read(ID)
    case.op(OP_WAIT_LINK)
    case.wait_ns(1000)
    case.drops(1)

    # lines without LMS, so that a cut burst leaves the coefficients known
    fills = {1: (12, 448), 2: (6, 200), 6: (14, 576)}
    singles = []
    for line in lines:
        singles += singles_for(case.rng, line, 2)
    setup(case, fills, singles, control=0x00000140)
    first_swaps(case, lines, sizes={2: 300, 6: 700})

    # SPI frames cut by spi_cs_n, each followed at once by a whole frame
    a = case.burst(1, n=256, gap=20, inner_gaps=True)
    b = case.burst(2, n=256, gap=20)
    case.wait_tone(a, 50)
    case.op(OP_SPI_CUT, START_COEF, 0x12345678, 20)
    case.op(OP_SPI_CUT, START_COEF, 0x12345678, 39)
    case.read(START_COEF)
    case.op(OP_SPI_CUT, HOST_CMD | 0x80, 0, 12)
    case.write(HOST_WDATA, 0x00ABCDEF)
    case.host_wdata = 0x00ABCDEF
    case.read(HOST_WDATA)

    # TAP reset, then a scan at the first TCK edge
    case.wait_tone(b, 30)
    case.op(OP_TAP_RESET, 150)
    case.jtag_dr(32, 0, IDCODE, FULL)
    case.op(OP_JTAG_IR, IR_BYPASS)
    case.jtag_dr(8, 0xA5, 0x4A, 0xFF)
    case.op(OP_JTAG_IR, 0b0101)
    case.jtag_dr(8, 0x3C, 0x78, 0xFF)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.snr_sum(1)

    # link reset in mid-burst, header 8 link cycles after the frame that ends it
    control = case.chip.control
    c = case.burst(6, n=256, gap=10)
    after_link = case.burst(1, n=256, go=True, defer=True)
    case.wait_tone(c, 60)
    case.op(OP_RESET_WINDOW, 1)
    case.write(CONTROL, control | model.CONTROL_LINK)
    case.dirty.add(6)
    case.cut_unsettled()
    case.host_read(COEF_READ, 2, 17)
    case.wait_tone(c, 256)
    case.write(CONTROL, control)
    case.op(OP_GO, 8)
    case.unsettled = []
    case.process(after_link)
    case.op(OP_RESET_WINDOW, 0)
    case.op(OP_WAIT_LINK)
    case.settle()

    # datapath reset in mid-burst: a command during it is refused, one right after it is taken
    d = case.burst(2, n=1024, gap=10)
    after_datapath = case.burst(6, n=256, gap=200, defer=True)
    case.wait_tone(d, 40)
    case.op(OP_RESET_WINDOW, 1)
    case.write(CONTROL, control | model.CONTROL_DATAPATH)
    case.dirty.add(2)
    case.cut_unsettled()
    case.host(6, 33)
    case.write(HOST_CMD, COEF_READ)
    case.read(ERROR)
    case.write(ERROR, model.ERROR_HOST_REFUSED)
    case.write(CONTROL, control)
    case.write(HOST_CMD, COEF_READ)
    case.read(HOST_STATUS, 0x2, 0x3, LATENCY_CYCLES)
    case.read(HOST_RDATA)
    case.unsettled = []
    case.process(after_datapath)
    case.op(OP_RESET_WINDOW, 0)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.snr_sum(1)
    samples(case, lines)
    closing_checks(case, lines)

    # chip reset in mid-burst, the next header at the third rising ig_clk edge after it
    e = case.burst(1, n=256, gap=10)
    after_reset = case.burst(6, n=64, go=True, defer=True)
    case.wait_tone(e, 100)
    case.cut_unsettled()
    case.op(OP_CHIP_RESET, 4000, 0, 2)
    case.reset_model()
    case.read(ID)
    case.process(after_reset)
    case.op(OP_WAIT_LINK)
    case.wait_ns(1000)
    case.drops(1)
    case.read(CONTROL)
    case.status()
    case.settle()

    # the chip works again after the reset, with LMS
    setup(case, {6: (13, 512)}, singles_for(case.rng, 6, 3))
    first_swaps(case, [6])
    for _ in range(2):
        case.burst(6, n=1024, gap=30)
    case.op(OP_WAIT_LINK)
    case.settle()
    samples(case, [6])
    closing_checks(case, [6])
    case.finish()


# TABLE SWAPS

def swaps(seed):
    case = Case(f'swaps_{seed}', seed, watchdog_us=3000)
    lines = [0, 3, 6]
    case.power_on()
    case.read(ID)
    control = 0x00000224
    fills = {0: (10, 640), 3: (12, 512), 6: (10, 512)}
    singles = singles_for(case.rng, 0, 3, avoid=(200, 201, 900, 901, 700)) + \
        singles_for(case.rng, 3, 3) + [(6, 301, (10, 384))] + \
        singles_for(case.rng, 6, 2, avoid=(300, 301))
    setup(case, fills, singles, control=control)

    # first swaps, one of 512 tones; a header of that line during its completion is dropped
    case.burst(0, swap=True, gap=20)
    case.chip.hold_background = True
    case.burst(3, swap=True, n=512, gap=20)
    case.burst(3, n=64, gap=0)
    case.chip.run_background()
    case.chip.hold_background = False
    case.burst(6, swap=True, gap=20)
    case.op(OP_WAIT_LINK)
    case.wait_swap_done(lines)
    case.drops(1)
    case.settle()
    for line in lines:
        case.burst(line, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()

    # two swaps in a row on line 0, changing different tones, with writes held during each
    case.table_write(0, 200, (4, 300))
    case.table_write(0, 201, (14, 600))
    case.host(0, 900, entry_word(6, 250))
    first = case.burst(0, swap=True, gap=20)
    case.wait_tone(first, 100)
    case.write(HOST_CMD, TABLE_WRITE)
    case.read(HOST_STATUS, 0x1, 0x1)
    case.op(OP_SPI_WRITE, HOST_CMD, ACTIVE_READ)  # refused while busy, so the model does not see it
    case.read(ERROR, model.ERROR_HOST_BUSY, FULL)
    case.op(OP_SPI_WRITE, ERROR, model.ERROR_HOST_BUSY)
    case.poll(HOST_STATUS, 0, 0x1)
    case.table_write(0, 901, (13, 500))
    case.host_read(SHADOW_READ, 0, 900)
    case.host_read(ACTIVE_READ, 0, 200)
    case.host_read(SHADOW_READ, 0, 200)
    case.host_read(ACTIVE_READ, 0, 900)
    case.host(0, 700, entry_word(9, 420))
    second = case.burst(0, swap=True, gap=20)
    case.wait_tone(second, 300)
    case.write(HOST_CMD, TABLE_WRITE)
    case.poll(HOST_STATUS, 0, 0x1)
    case.host_read(ACTIVE_READ, 0, 200)
    case.host_read(ACTIVE_READ, 0, 900)
    case.host_read(ACTIVE_READ, 0, 901)
    case.host_read(SHADOW_READ, 0, 700)
    case.burst(0, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()

    # tone 300 of line 6 through gains 1.0, 0 and 0.75, and tone 301 through 0.75, 0 and 1.0
    case.table_write(6, 300, (10, 0))
    case.table_write(6, 301, (10, 0))
    case.burst(6, swap=True, gap=20)
    case.op(OP_WAIT_LINK)
    case.wait_swap_done([6])
    case.host_read(COEF_READ, 6, 300)
    case.table_write(6, 300, (10, 384))
    case.table_write(6, 301, (10, 512))
    case.burst(6, swap=True, gap=20)
    case.burst(6, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.host_read(COEF_READ, 6, 300)
    case.host_read(COEF_READ, 6, 301)

    # swap symbol cut by a link reset; the completion finishes it
    case.write(CONTROL, control & ~model.CONTROL_LMS)
    case.table_write(3, 50, (8, 400))
    cut = case.burst(3, swap=True, gap=20)
    case.wait_tone(cut, 300)
    case.op(OP_RESET_WINDOW, 1)
    case.write(CONTROL, (control & ~model.CONTROL_LMS) | model.CONTROL_LINK)
    case.dirty.add(3)
    case.cut_unsettled()
    case.wait_tone(cut, 1024)
    case.write(CONTROL, control & ~model.CONTROL_LMS)
    case.op(OP_RESET_WINDOW, 0)
    case.wait_swap_done([3])
    case.settle()
    case.host_read(ACTIVE_READ, 3, 50)
    case.host_read(SHADOW_READ, 3, 1000)
    case.host_read(COEF_READ, 3, 1000)
    case.write(CONTROL, control)
    for _ in range(2):
        case.burst(3, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()

    # line 0 disabled and enabled again: the sweep clears its active bank before the first swap
    case.write(LINE_ENABLE, case.chip.line_enable & ~1)
    case.burst(0, n=32, gap=20)
    case.op(OP_WAIT_LINK)
    case.drops()
    case.write(LINE_ENABLE, case.chip.line_enable | 1)
    case.wait_sweeps()
    case.host_read(ACTIVE_READ, 0, 7)
    case.fill(0, (10, 256))
    case.table_write(0, 640, (3, 320))
    case.status()
    case.burst(0, swap=True, gap=20)
    case.burst(0, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()
    samples(case, lines, 2)
    closing_checks(case, lines)
    case.finish()


# HOST ACCESS AND BIST

def host(seed):
    case = Case(f'host_{seed}', seed, watchdog_us=3000)
    lines = [0, 1, 2, 3]
    case.power_on()
    case.read(ID)

    # BIST on an idle chip, with a TAP reset while it runs
    case.op(OP_JTAG_IDLE)
    case.op(OP_JTAG_IR, IR_IDCODE)
    case.jtag_dr(32, 0, IDCODE, FULL)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0000, 0xFFFF)
    case.op(OP_JTAG_IR, IR_BIST_START)
    case.jtag_dr(1, 1, 0, 0)
    assert case.chip.bist_start()
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0001, 0x000F)
    case.read(LINE_STATUS, mask=0x02000000)
    case.write(HOST_CMD, COEF_READ)
    case.read(ERROR)
    case.write(ERROR, model.ERROR_HOST_REFUSED)
    case.burst(0, n=32, gap=10)
    case.op(OP_WAIT_LINK)
    case.op(OP_TAP_RESET, 300)
    case.jtag_dr(32, 0, IDCODE, FULL)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.op(OP_JTAG_POLL, 0, 0x0002, 0x0002, 1500)
    case.jtag_dr(16, 0, 0x000A, 0xFFFF)
    case.op(OP_JTAG_IR, IR_BIST_LOG)
    case.op(OP_JTAG_LOG, 0)
    case.chip.bist_finish()
    case.read(LINE_STATUS, mask=0x02000000)
    case.drops()

    # TCK stopped after a request
    # IEEE 1149.1 lets TCK stop in Run-Test/Idle, which holds the request high for the whole
    # run. It must still start one run only, whose done and pass then hold.
    case.op(OP_JTAG_IR, IR_BIST_START)
    case.jtag_dr(1, 1, 0, 0)
    assert case.chip.bist_start()
    case.read(LINE_STATUS, mask=0x02000000)
    case.poll(LINE_STATUS, 0, 0x02000000, timeout_us=1500)
    case.chip.bist_finish()
    case.wait_ns(10000)
    case.read(LINE_STATUS, mask=0x02000000)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x000A, 0xFFFF)

    # registers
    case.write(ID, 0)
    case.read(ID)
    case.read(0x07)
    case.read(0x1F)
    case.write(0x0D, 0x5555AAAA)
    case.read(0x0D)
    control = 0x00000134
    fills = {0: (9, 448), 1: (13, 512), 2: (7, 320), 3: (11, 576)}
    singles = []
    for line in lines:
        singles += singles_for(case.rng, line, 3, avoid=(77, 300, 600, 900))
    setup(case, fills, singles, control=control, notches=[(1, 300)])
    case.read(LINE_ENABLE)
    case.read(START_COEF)
    case.read(CONTROL)

    # single coefficient and table accesses on idle lines
    case.coef_write(1, 77, coef_word(4100, -180))
    case.host_read(COEF_READ, 1, 77)
    case.host_read(ACTIVE_READ, 2, 9)
    case.host_read(SHADOW_READ, 2, 9)
    case.host_read(SHADOW_READ, 1, 300)
    case.read(HOST_ADDR)
    case.read(HOST_WDATA)

    # a command while a fill runs is refused as busy
    case.host(7, 5, entry_word(11, 576))
    case.write(HOST_CMD, SHADOW_FILL)
    case.op(OP_SPI_WRITE, HOST_CMD, SHADOW_READ)
    case.read(ERROR, model.ERROR_HOST_BUSY, FULL)
    case.op(OP_SPI_WRITE, ERROR, model.ERROR_HOST_BUSY)
    case.wait_ns(15000)
    case.poll(HOST_STATUS, 0, 0x1)
    first_swaps(case, lines)

    # a burst of fewer than 64 steps is decoded by the final traceback alone
    case.burst(2, n=40, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()

    # SNR and coefficient reads in the middle of four back-to-back bursts
    train = [case.burst(line, gap=0, defer=True) for line in lines]
    case.process(train[0])
    case.process(train[1])
    case.wait_tone(train[1], 300)
    case.host_read(SNR_READ, 0, 700)
    case.wait_tone(train[2], 100)
    case.host_read(SNR_READ, 2, 700)
    case.host_read(SNR_READ, 3, 1000)
    case.process(train[2])
    case.host_read(COEF_READ, 1, 5)
    case.process(train[3])
    case.wait_tone(train[3], 50)
    case.host_read(SNR_READ, 2, 10)
    case.host_read(COEF_READ, 0, 900)
    case.op(OP_WAIT_LINK)
    case.settle()
    for line in lines:
        case.snr_sum(line)

    # coefficient writes that land while the LMS update of their tone is in flight, on tones whose
    # update this symbol changes, so that a write landing before the update would show
    before = [case.chip.coef(2, t) for t in range(1024)]
    burst = case.burst(2, gap=20)
    targets = []
    for first, offset in ((280, 200), (580, 300), (880, 400)):
        moved = [t for t in range(first, first + 120)
                 if case.chip.coef(2, t)[0] != before[t][0] and case.chip.coef(2, t)[1] != before[t][1]]
        targets.append((moved[0], offset))
    for tone, offset in targets:
        wi, wq = case.chip.coef(2, tone)
        case.host(2, tone, coef_word(wi + 3, wq - 2))
        margin = math.ceil((SPI_WRITE_NS - offset + TONE_RETURN_NS) / LINK_NS)
        case.wait_tone(burst, tone - margin + 1)
        case.wait_ns(LINK_NS * margin + offset - SPI_WRITE_NS - TONE_RETURN_NS)
        case.write(HOST_CMD, COEF_WRITE)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.read(ERROR, 0)
    for tone, _ in targets:
        case.host_read(COEF_READ, 2, tone)
    case.burst(2, gap=20)
    case.op(OP_WAIT_LINK)
    case.settle()

    # BIST requested in traffic is refused, and done and pass hold
    a = case.burst(0, gap=20)
    case.burst(1, gap=0)
    case.wait_tone(a, 200)
    case.op(OP_JTAG_IR, IR_BIST_START)
    case.jtag_dr(1, 1, 0, 0)
    assert not case.chip.bist_start()
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x000E, 0xFFFF)
    case.op(OP_WAIT_LINK)
    case.settle()

    # a burst ended by the next header is decoded as a shorter symbol
    case.write(HOST_CMD, 0)
    case.read(HOST_STATUS, mask=0x3)
    case.burst(3, sent=600, gap=20)
    case.burst(0, gap=0)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.host_read(COEF_READ, 3, 599)
    case.host_read(COEF_READ, 3, 600)
    case.snr_sum(3)

    # drops are counted and cleared
    case.burst(7, n=100, gap=20)
    case.op(OP_WAIT_LINK)
    case.wait_ns(500)
    case.read(DROP_COUNT, 1)
    case.write(DROP_COUNT, 0x1234)
    case.read(DROP_COUNT, 0)
    samples(case, lines)
    closing_checks(case, lines)

    # rst_n alone clears the result of the last run
    case.op(OP_CHIP_RESET, 200, 0, 0)
    case.reset_model()
    case.read(ID)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0000, 0xFFFF)
    case.finish()


def cut(seed):
    case = Case(f'cut_{seed}', seed, watchdog_us=3000)
    case.power_on()
    case.read(ID)
    lines = [1, 2, 6]
    fills = {1: (12, 448), 2: (6, 200), 6: (14, 576)}
    setup(case, fills, [], control=0x00000140)
    first_swaps(case, lines)
    control = case.chip.control

    # A long burst keeps the decoder busy past the end of the link reset. The next burst
    # announces 1024 tones, sends 60 and is cut by the reset after about ten of them.
    long = case.burst(1, n=1024, gap=20)
    cut_burst = case.burst(2, n=1024, sent=60, gap=0)
    after = case.burst(6, n=256, go=True, defer=True)
    case.wait_tone(long, 1024 - 72)
    case.op(OP_RESET_WINDOW, 1)
    case.write(CONTROL, control | model.CONTROL_LINK)
    case.dirty.add(2)
    case.write(CONTROL, control)
    case.op(OP_GO, 8)

    # words of the long burst may be lost to the egress FIFO reset; the cut burst sends none
    for i in range(long.first, long.first + long.count):
        case.expected[i] |= 1 << 31
    del case.expected[cut_burst.first:cut_burst.first + cut_burst.count]
    case.unsettled = []
    case.process(after)
    case.op(OP_RESET_WINDOW, 0)
    case.op(OP_WAIT_LINK)
    case.settle()
    case.status()
    case.drops()
    case.finish()


# HOST WRITE ORDER

# The command crosses from SPI in a few core cycles, while the tone's word still needs its second
# half and the ingress FIFO's synchronizer. Where the 40th edge comes within these core cycles of
# the ig_clk edge that launches the word, either may reach the head first; outside them the order
# is held.
TONE_TIE = (0, 9)

# A tone's coefficient is turned or scaled by one of these until its decision shows the order.
TURNS = (1j, -1, -1j, 3, 3j, -3, -3j, 1 / 3)


def timed_write(case, address, data, record, word, offset_cycles):
    case.op(OP_SPI_TIMED, word << 8 | address, data, record.number, round(offset_cycles * 100))


def either_read(case, address, first, second, group=None):
    case.op(OP_SPI_EITHER, address, first, second, 0 if group is None else group + 1)


def model_coef_write(chip, line, tone, coef):
    chip.spi_write(HOST_ADDR, line << 10 | tone)
    chip.spi_write(HOST_WDATA, coef_word(*coef))
    chip.spi_write(HOST_CMD, COEF_WRITE)


# A write whose 40th edge comes offset core cycles after the launch of the tone's word in an 8-tone
# burst. order is 'write' or 'tone' for the one that must come first, None where either may.
def write_against_tone(case, line, tone, offset, order):
    record = case.burst(line, n=8, go=True, check=False, defer=True)
    tones = case.tones[record.offset:record.offset + record.n]

    # both orders in the model
    before = complex(*case.chip.coef(line, tone))
    for attempt in range(40):
        turned = before * TURNS[attempt % len(TURNS)]
        value = (model.saturate(round(turned.real) + case.rng.randint(-200, 200), 16),
                 model.saturate(round(turned.imag) + case.rng.randint(-200, 200), 16))
        write_first = copy.deepcopy(case.chip)
        model_coef_write(write_first, line, tone, value)
        write_words = write_first.burst(line, False, tones)
        tone_first = copy.deepcopy(case.chip)
        tone_words = tone_first.burst(line, False, tones)
        kept = tone_first.coef(line, tone)
        updated = write_first.coef(line, tone)
        if write_words != tone_words and len({value, kept, updated}) == 3:
            break
    else:
        raise RuntimeError(f'{case.name}: no written value shows the order')

    # the write
    case.host(line, tone, coef_word(*value))
    if order == 'tone':
        words = case.process(record)
        case.chip.spi_write(HOST_CMD, COEF_WRITE)
        other_words, other_coef = write_words, updated
    else:
        case.chip.spi_write(HOST_CMD, COEF_WRITE)
        words = case.process(record)
        other_words, other_coef = tone_words, value
    timed_write(case, HOST_CMD, COEF_WRITE, record, tone + 1, offset)
    if order is None:
        for i, (word, other) in enumerate(zip(words, other_words)):
            if word != other:
                frame, word_line, data = other
                case.op(OP_EGRESS_EITHER, record.first + i, frame << 19 | word_line << 16 | data, record.first)
    case.op(OP_WAIT_LINK)
    case.settle()

    # the stored word follows the order that the symbol showed
    case.coef_read_ready(line, tone)
    if order is None:
        either_read(case, HOST_RDATA, coef_word(*case.chip.coef(line, tone)), coef_word(*other_coef), record.first)
    else:
        case.read(HOST_RDATA)
    case.coef_write(line, tone, coef_word(*kept))


# A swap burst of one tone leaves a completion of tones 1 to 1,023. Each write is (offset, tone,
# order): its 40th edge comes offset core cycles after the header's ig_clk edge, and order is
# 'write' or 'completion' for the one that must reach the tone first, None where either may.
def write_against_completion(case, line, gain, writes):
    old_gain = case.chip.table(case.chip.active_bank[line], line, 1)[1]
    case.fill(line, (4, gain))
    record = case.burst(line, swap=True, n=1, go=True)

    # writes while the completion runs
    values = []
    for offset, tone, order in writes:
        value = (case.rng.randint(-4000, 4000), case.rng.randint(-4000, 4000))
        values.append(value)
        case.host(line, tone, coef_word(*value))
        timed_write(case, HOST_CMD, COEF_WRITE, record, 0, offset)
        case.chip.spi_write(HOST_CMD, COEF_WRITE)
        if order == 'write':
            case.chip.coefs[line][tone] = model.rescale(value, old_gain, gain)
    case.op(OP_WAIT_LINK)
    case.wait_swap_done([line])
    case.settle()

    # the written value, or that value rescaled
    for (offset, tone, order), value in zip(writes, values):
        case.coef_read_ready(line, tone)
        if order is None:
            either_read(case, HOST_RDATA, coef_word(*value), coef_word(*model.rescale(value, old_gain, gain)))
            case.coef_write(line, tone, coef_word(*value))
        else:
            case.read(HOST_RDATA)


def host_order(seed):
    case = Case(f'host_order_{seed}', seed, watchdog_us=3000)
    line = 5
    case.power_on()
    case.read(ID)
    setup(case, {line: (4, 512)}, [], control=0x00000404)
    first_swaps(case, [line])

    # tone 3 against writes from 28 core cycles before its launch to 16 after
    for step in range(30):
        offset = -28 + 1.5 * step + case.rng.uniform(-0.4, 0.4)
        order = 'write' if offset <= TONE_TIE[0] else 'tone' if offset >= TONE_TIE[1] else None
        write_against_tone(case, line, 3, offset, order)

    # the SNR average of tone 3 follows the order of each write
    case.dirty.add(line)

    # writes against swap completions, without LMS
    # A completion takes one tone per frame on an idle pipeline, so it stands near tone
    # (offset - 40) / 2 at a 40th edge offset cycles after the header. Most writes aim within a few
    # tones of it, and a few far enough away that their order is fixed.
    case.write(CONTROL, 0x00000440)
    reaches = list(range(-8, 24)) + [-200, -90, 90, 200]
    case.rng.shuffle(reaches)
    for round_number in range(len(reaches) // 4):
        writes = []
        for j, edge in enumerate((300, 880, 1460, 2040)):
            offset = edge + case.rng.randint(-10, 10)
            reached = (offset - 40) // 2
            tone = max(1, min(1023, reached + reaches[4 * round_number + j]))
            order = 'completion' if tone <= reached - 60 else 'write' if tone >= reached + 60 else None
            writes.append((offset, tone, order))
        write_against_completion(case, line, (1024, 256)[round_number % 2], writes)
    closing_checks(case, [line])
    case.finish()


# LMS SHIFT CHANGE IN A BURST

# The write meets the LMS step of a tone launched about 224 ns before its 40th edge (both
# crossings and some 20 core cycles of pipeline). The shift is taken somewhere between the head and
# the step, so a tone within these of that one may take either value.
SHIFT_TIE = (-8, 12)


def shift_change(case, line, old_shift, new_shift, offset):
    control_old = 0x00000404 | old_shift << 4
    control_new = 0x00000404 | new_shift << 4

    # fresh line: sweep, table and first swap
    case.write(LINE_ENABLE, 0)
    setup(case, {line: (2, 512)}, [], control=control_old)
    first_swaps(case, [line])

    # the burst under each step, with LMS_SHIFT written offset core cycles after its header
    record = case.burst(line, go=True, defer=True)
    start = copy.deepcopy(case.chip)
    case.process(record)
    tones = case.tones[record.offset:record.offset + record.n]
    start.spi_write(CONTROL, control_new)
    start.burst(line, False, tones)
    old_step = [case.chip.coef(line, t) for t in range(model.TONES)]
    new_step = [start.coef(line, t) for t in range(model.TONES)]
    timed_write(case, CONTROL, control_new, record, 0, offset)
    case.op(OP_WAIT_LINK)
    case.settle()

    meeting = round((offset * CORE_PERIOD_NS - 224) / LINK_NS)
    first = meeting + SHIFT_TIE[0]
    last = meeting + SHIFT_TIE[1]
    case.chip.spi_write(CONTROL, control_new)
    for t in range(first, model.TONES):
        case.chip.coefs[line][t] = new_step[t]

    # one step or the other, whole, in the window, and the old and new steps beside it
    for t in range(first - 2, last + 3):
        case.coef_read_ready(line, t)
        if first <= t <= last:
            either_read(case, HOST_RDATA, coef_word(*old_step[t]), coef_word(*new_step[t]))
        else:
            case.read(HOST_RDATA)

    # the next symbol, which decides the same whichever step the window took
    follow = case.burst(line, gap=20, defer=True)
    other = copy.deepcopy(case.chip)
    for t in range(first, last + 1):
        other.coefs[line][t] = old_step[t]
    words = case.process(follow)
    if other.burst(line, False, case.tones[follow.offset:follow.offset + follow.n]) != words:
        raise RuntimeError(f'{case.name}: the symbol after burst {record.number} depends on the step taken')
    case.op(OP_WAIT_LINK)
    case.settle()
    case.dirty.add(line)


# NOISY SYMBOLS

# At the design's noise margin the survivor paths of all states meet within a few steps, so a block
# traceback decides the same steps from whichever state it starts. With the noise deviation five or
# six times larger they often meet more than 32 steps back, and the decided steps then depend on the
# start, the state with the smallest path metric (specification, Trellis code, Decoder). The bench
# has its twelve runs, so these symbols close the LMS_SHIFT run.
NOISY_SYMBOLS = ((15, 5), (2, 5), (8, 6))  # bits of every tone, noise deviation over the design's
NOISY_BURSTS = 2  # symbols of each table


def largest_metric(path_metrics):
    return max(range(model.STATES), key=lambda s: (path_metrics[s], s))


def noisy_symbols(case, line):
    for b, scale in NOISY_SYMBOLS:
        case.write(LINE_ENABLE, 0)
        setup(case, {line: (b, 512)}, [], control=0x00000440)
        first_swaps(case, [line])
        for _ in range(NOISY_BURSTS):
            record = case.burst(line, gap=20, check=False, defer=True, noise_scale=scale)
            other = copy.deepcopy(case.chip)
            words = case.process(record)
            tones = case.tones[record.offset:record.offset + record.n]
            if other.burst(line, False, tones, block_start=largest_metric) == words:
                raise RuntimeError(f'{case.name}: burst {record.number} decodes alike with its block tracebacks '
                                   'started at the largest path metric')
        case.op(OP_WAIT_LINK)
        case.settle()


def lms_shift(seed):
    case = Case(f'lms_shift_{seed}', seed, watchdog_us=4000)
    line = 2
    case.power_on()
    case.read(ID)
    for old_shift, new_shift, offset in ((15, 0, 250), (0, 15, 450), (0, 15, 700), (4, 0, 950),
                                         (15, 0, 1200), (0, 15, 1450), (0, 15, 1700), (4, 0, 1900)):
        shift_change(case, line, old_shift, new_shift, offset + case.rng.uniform(-30, 0))
    noisy_symbols(case, line)
    closing_checks(case, [line])
    case.finish()


# BIST REQUEST ACROSS A CHIP RESET

def quiet_after_reset(case, observe_us):
    # LINE_STATUS at edge 8 of a read 50 core cycles after rst_n rises; the reset returns 100 ns after
    case.wait_ns(50 * CORE_PERIOD_NS - 100 - SPI_EDGE_8_NS)
    case.read(LINE_STATUS)

    # a command is taken
    case.coef_write(0, 9, 0x0123FEDC)
    case.host_read(COEF_READ, 0, 9)
    case.read(ERROR, 0)

    # and no run starts later
    for _ in range(observe_us // 20):
        case.wait_ns(20000)
        case.read(LINE_STATUS)


def bist_request(case):
    case.op(OP_JTAG_IR, IR_BIST_START)
    case.jtag_dr(1, 1, 0, 0)
    assert case.chip.bist_start()
    case.read(LINE_STATUS, mask=0x02000000)


def bist_reset(seed):
    case = Case(f'bist_reset_{seed}', seed, watchdog_us=2000, idle_noise=False)
    case.power_on(link_clock=False)
    case.read(ID)
    case.read(LINE_STATUS)

    # a TAP reset alone starts nothing
    case.op(OP_TAP_RESET, 300)
    case.wait_ns(2000)
    case.read(LINE_STATUS)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0000, 0xFFFF)

    # rst_n in a run and after one, with TCK stopped since the request
    # IEEE 1149.1 lets TCK stop in Run-Test/Idle, where the TAP then holds its request high. The
    # reset must end or clear the run and start none until the next request.
    for into_run_ns, low_ns, observe_us in ((25000, 100, 60), (110000, 1000, 60)):
        bist_request(case)
        case.wait_ns(into_run_ns)
        case.op(OP_CHIP_RESET, low_ns, 0, 0)
        case.reset_model()
        quiet_after_reset(case, observe_us)

        # the TAP reset drops the request that TCK left high, which starts nothing either
        case.op(OP_TAP_RESET, 300)
        case.wait_ns(2000)
        case.read(LINE_STATUS)
        case.op(OP_JTAG_IR, IR_BIST_STATUS)
        case.jtag_dr(16, 0, 0x0000, 0xFFFF)

    bist_request(case)
    case.poll(LINE_STATUS, 0, 0x02000000, timeout_us=400)
    case.chip.bist_finish()
    case.wait_ns(22000 * CORE_PERIOD_NS - 200000)
    case.op(OP_CHIP_RESET, 500, 0, 0)
    case.reset_model()
    quiet_after_reset(case, 240)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0000, 0xFFFF)

    # a request once TCK runs again still starts a run
    bist_request(case)
    case.op(OP_JTAG_IR, IR_BIST_STATUS)
    case.jtag_dr(16, 0, 0x0001, 0x000F)
    case.finish()


# HOST WRITES AT FULL LOAD

# A coefficient write whose 40th edge comes LOAD_AIM core cycles after the launch of a tone's word
# reaches the head just ahead of that tone while the head keeps up with the link. A write that holds
# its tone at the head leaves the head further behind the link, by about LOAD_LAG core cycles a
# write, until the ingress FIFO's 32 words are full, and the aim follows that lag. On a head that
# never waits for a write the later writes come after their tone, which changes nothing here. In the
# second symbol period the writes come 0 to 20 core cycles ahead of their tone's word, so that on
# such a head the tone reads the coefficient within the eleven frames before the write reaches it.
LOAD_AIM = 3
LOAD_LAG = 14
LOAD_LAG_MAX = 60
LOAD_AHEAD = (-20, -16, -12, -8, -4, 0)
LOAD_TONES = (170, 336, 502, 668, 834, 1000)  # two 40-edge frames and their gaps apart
LOAD_TONES_AHEAD = tuple(tone + 16 for tone in LOAD_TONES)  # room after the lag's last aim
# (written line, line of the burst, tone, core cycles from the tone's word to the 40th edge)
LOAD_OTHER_LINE = ((1, 0, 3, -20), (4, 2, 5, -12), (7, 6, 2, -6), (3, 5, 6, -2))


def host_load(seed):
    case = Case(f'host_load_{seed}', seed, watchdog_us=2000)
    lines = list(range(8))
    case.power_on()
    case.read(ID)
    bits = case.rng.sample(range(2, 16), len(lines))
    setup(case, {line: (b, 512) for line, b in zip(lines, bits)}, [], control=0x00000440)
    first_swaps(case, lines)

    # every coefficient holds the same word, which each write stores again
    value = case.chip.coef(0, 0)
    assert all(case.chip.coef(line, tone) == value for line in lines for tone in range(model.TONES))
    case.host(0, 0, coef_word(*value))

    # two symbol periods of full load: each line's burst, back to back at the link rate, with a
    # write aimed at a tone near the head in every second SPI frame
    train = [case.burst(line, gap=20 if i == 0 else 0) for i, line in enumerate(lines * 2)]
    number = 0
    for index, record in enumerate(train):
        first_period = index < len(lines)
        for tone, ahead in zip(LOAD_TONES if first_period else LOAD_TONES_AHEAD, LOAD_AHEAD):
            offset = LOAD_AIM + min(LOAD_LAG * number, LOAD_LAG_MAX) if first_period else ahead
            case.wait_tone(record, tone - 176)  # room for the HOST_ADDR frame ahead of the earliest aim
            case.host(record.line, tone)
            timed_write(case, HOST_CMD, COEF_WRITE, record, tone + 1, offset)
            model_coef_write(case.chip, record.line, tone, value)
            number += 1
    case.op(OP_WAIT_LINK)
    case.settle()

    # the written coefficients as without the writes
    for line in (0, 7):
        for tone in (LOAD_TONES[0], LOAD_TONES[-1]):
            case.host_read(COEF_READ, line, tone)

    # with LMS on, a write to one line's tone while another line's burst passes the same tone index
    # at the head: that tone trains its own coefficient, and the written one holds the new word
    case.write(CONTROL, 0x00000404)
    for write_line, burst_line, tone, offset in LOAD_OTHER_LINE:
        record = case.burst(burst_line, n=8, go=True, check=False, defer=True)
        wi, wq = case.chip.coef(write_line, tone)
        case.host(write_line, tone, coef_word(-wq, wi))
        timed_write(case, HOST_CMD, COEF_WRITE, record, tone + 1, offset)
        case.process(record)
        case.chip.spi_write(HOST_CMD, COEF_WRITE)
        case.op(OP_WAIT_LINK)
        case.settle()
        for line in (burst_line, write_line):
            case.coef_read_ready(line, tone)
            case.read(HOST_RDATA)
    closing_checks(case, lines)
    case.finish()


RUNS = {
    'workload': workload,
    'two_lines': two_lines,
    'idle': idle,
    'peak': peak,
    'resets_1': lambda: resets(1),
    'swaps_1': lambda: swaps(1),
    'host_1': lambda: host(1),
    'cut_1': lambda: cut(1),
    'host_order_1': lambda: host_order(1),
    'lms_shift_1': lambda: lms_shift(1),
    'bist_reset_1': lambda: bist_reset(1),
    'host_load_1': lambda: host_load(1),
}


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases of Indri-FEQ.')
    parser.add_argument('runs', nargs='*', help='runs to write, all by default: ' + ' '.join(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs or RUNS:
        if name not in RUNS:
            parser.error(f'no run {name}')
        RUNS[name]()


if __name__ == '__main__':
    main()
