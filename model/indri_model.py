"""Bit-exact reference model of Indri-FEQ."""

import math

LINES = 8
TONES = 1024
BANK_A = 0
BANK_B = 1
STATES = 16
BLOCK_STEPS = 32
TRACEBACK_DEPTH = 64

REGISTER_ID = 0x00
REGISTER_CONTROL = 0x01
REGISTER_LINE_ENABLE = 0x02
REGISTER_LINE_STATUS = 0x03
REGISTER_START_COEF = 0x04
REGISTER_DROP_COUNT = 0x05
REGISTER_ERROR = 0x06
REGISTER_HOST_ADDR = 0x08
REGISTER_HOST_WDATA = 0x09
REGISTER_HOST_CMD = 0x0A
REGISTER_HOST_STATUS = 0x0B
REGISTER_HOST_RDATA = 0x0C
REGISTER_SNR_SUM = 0x10

DESIGN_ID = 0x49465101
CONTROL_RESET = 0x00000444
CONTROL_MASK = 0x00000FF7
CONTROL_DATAPATH = 1 << 0
CONTROL_LINK = 1 << 1
CONTROL_LMS = 1 << 2
START_COEF_RESET = 0x40000000
ERROR_HOST_BUSY = 1 << 0
ERROR_HOST_REFUSED = 1 << 1

COMMAND_COEF_WRITE = 1
COMMAND_COEF_READ = 2
COMMAND_SNR_READ = 3
COMMAND_TABLE_WRITE = 4
COMMAND_ACTIVE_READ = 5
COMMAND_SHADOW_READ = 6
COMMAND_SHADOW_FILL = 7
READ_COMMANDS = (COMMAND_COEF_READ, COMMAND_SNR_READ, COMMAND_ACTIVE_READ, COMMAND_SHADOW_READ)
TABLE_COMMANDS = (COMMAND_TABLE_WRITE, COMMAND_ACTIVE_READ, COMMAND_SHADOW_READ, COMMAND_SHADOW_FILL)


# ARITHMETIC

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# CONSTELLATION

def axis_widths(b):
    if b < 2:
        return 1, 1
    return (b + 1) // 2, b // 2


def is_data(entry):
    return entry[1] != 0 and entry[0] >= 2


def label_to_indices(b, label):
    width_x, width_y = axis_widths(b)
    index_x = 0
    for position in range(b - 1, -1, -2):
        index_x = (index_x << 1) | ((label >> position) & 1)
    index_y = 0
    for position in range(b - 2, -1, -2):
        index_y = (index_y << 1) | ((label >> position) & 1)
    return to_signed(index_x, width_x), to_signed(index_y, width_y)


def indices_to_label(b, index_x, index_y):
    width_x, width_y = axis_widths(b)
    label = 0
    for k, position in enumerate(range(b - 1, -1, -2)):
        label |= ((index_x >> (width_x - 1 - k)) & 1) << position
    for k, position in enumerate(range(b - 2, -1, -2)):
        label |= ((index_y >> (width_y - 1 - k)) & 1) << position
    return label


def constellation_point(b, label):
    b = max(b, 2)
    width_x, width_y = axis_widths(b)
    index_x, index_y = label_to_indices(b, label)
    return (2 * index_x + 1) << (8 - width_x), (2 * index_y + 1) << (8 - width_y)


# FEQ, SLICER, LMS, SNR

def equalize(xi, xq, wi, wq):
    zi = saturate(round_shift(xi * wi - xq * wq, 10), 16)
    zq = saturate(round_shift(xi * wq + xq * wi, 10), 16)
    return zi, zq


def rescale_part(w, gain_old, gain_new):
    effective_old = gain_old or 512
    effective_new = gain_new or 512
    product = w * effective_old
    magnitude = (abs(product) + effective_new // 2) // effective_new
    return saturate(-magnitude if product < 0 else magnitude, 16)


def rescale(coef, gain_old, gain_new):
    return rescale_part(coef[0], gain_old, gain_new), rescale_part(coef[1], gain_old, gain_new)


def slice_axis(z, width):
    index = max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, z >> (13 - width)))
    return index, (2 * index + 1) << (12 - width)


def lms_update(coef, error, received, shift):
    wi, wq = coef
    ei, eq = error
    xi, xq = received
    s = 12 + shift
    wi_new = saturate(wi + round_shift(ei * xi + eq * xq, s), 16)
    wq_new = saturate(wq + round_shift(eq * xi - ei * xq, s), 16)
    return wi_new, wq_new


def error_power(ei, eq):
    # p reaches 65,536 when both parts clamp to -2,048, so it is held to 16 bits
    power = (saturate(ei, 12) ** 2 + saturate(eq, 12) ** 2) >> 7
    return min(power, 0xFFFF)


def snr_update(average, power, shift):
    return average + ((power - average) >> shift)


def trellis_point(z):
    return saturate(round_shift(z, 3), 10)


# TRELLIS CODE

# State n is 8 s1 + 4 s2 + 2 s3 + s4. The numbering sets which state wins a tie at the start of a
# block traceback, so the survivor memory and the RTL use the same one.
def state_bits(state):
    return (state >> 3) & 1, (state >> 2) & 1, (state >> 1) & 1, state & 1


def next_state(state, u1, u2):
    s1, s2, s3, s4 = state_bits(state)
    return ((s2 ^ s1 ^ u2) << 3) | ((s3 ^ u1) << 2) | ((s4 ^ u1) << 1) | s1


def termination_inputs(state):
    s1, s2, s3, s4 = state_bits(state)
    return s1 ^ s4, s1 ^ s2


def coset_bits(u0, u1, u2, u3):
    v0 = u3
    v1 = u1 ^ u3
    w0 = u2 ^ u3
    w1 = u0 ^ u1 ^ u2 ^ u3
    return (v1, v0), (w1, w0)


def coset_parities(b, coset):
    # v0 is the last bit of Y for even b and of X for odd b
    high, low = coset
    return (high, low) if b % 2 == 0 else (low, high)


def predecessor_table():
    table = [[0] * 4 for _ in range(STATES)]
    for state in range(STATES):
        for branch in range(4):
            table[next_state(state, branch & 1, branch >> 1)][branch] = state
    return table


PREDECESSORS = predecessor_table()  # [state][2 u2 + u1]


def nearest_in_coset(q, width, parity):
    # Points of one parity are 4 * unit apart. A q on their midpoint takes the lower point.
    unit = 1 << (9 - width)
    k = -((-(q - (2 * parity + 3) * unit)) // (4 * unit))
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    lowest = low if (low & 1) == parity else low + 1
    highest = high if (high & 1) == parity else high - 1
    index = max(lowest, min(highest, 2 * k + parity))
    return index, (q - (2 * index + 1) * unit) ** 2


def coset_distances(b, point):
    width_x, width_y = axis_widths(b)
    distances = {}
    for high in (0, 1):
        for low in (0, 1):
            parity_x, parity_y = coset_parities(b, (high, low))
            distance_x = nearest_in_coset(point[0], width_x, parity_x)[1]
            distance_y = nearest_in_coset(point[1], width_y, parity_y)[1]
            distances[(high, low)] = distance_x + distance_y
    return distances


def reslice(b, point, coset):
    width_x, width_y = axis_widths(b)
    parity_x, parity_y = coset_parities(b, coset)
    index_x = nearest_in_coset(point[0], width_x, parity_x)[0]
    index_y = nearest_in_coset(point[1], width_y, parity_y)[0]
    return indices_to_label(b, index_x, index_y)


def subset_metrics(b_x, point_x, b_y, point_y):
    distances_x = coset_distances(b_x, point_x)
    distances_y = coset_distances(b_y, point_y)
    metrics = {}
    for u0 in (0, 1):
        for u1 in (0, 1):
            for u2 in (0, 1):
                pair = []
                for u3 in (0, 1):
                    coset_x, coset_y = coset_bits(u0, u1, u2, u3)
                    pair.append(distances_x[coset_x] + distances_y[coset_y])
                u3 = 1 if pair[1] < pair[0] else 0
                metrics[(u0, u1, u2)] = (pair[u3], u3)
    return metrics


# SYMBOL LAYOUT

def symbol_layout(table, n_tones):
    data_tones = [tone for tone in range(n_tones) if is_data(table[tone])]
    steps = [(data_tones[2 * k], data_tones[2 * k + 1]) for k in range(len(data_tones) // 2)]
    unpaired = data_tones[-1] if len(data_tones) % 2 else None
    return steps, unpaired


def is_termination(step, n_steps):
    return step >= n_steps - 2


def step_bits(labels, b_x, b_y, inputs, termination):
    u1, u2, u3 = inputs
    v, w = labels
    bits = [u3] if termination else [u1, u2, u3]
    bits += [(v >> i) & 1 for i in range(2, b_x)]
    bits += [(w >> i) & 1 for i in range(2, b_y)]
    return bits


# ENCODER

def encode_symbol(table, n_tones, data_bits):
    source = iter(data_bits)
    used_bits = []

    def take():
        try:
            bit = int(next(source)) & 1
        except StopIteration:
            raise ValueError('data bits exhausted') from None
        used_bits.append(bit)
        return bit

    steps, unpaired = symbol_layout(table, n_tones)
    labels = [None] * n_tones
    state = 0
    for k, (tone_x, tone_y) in enumerate(steps):
        b_x = table[tone_x][0]
        b_y = table[tone_y][0]

        # inputs
        if is_termination(k, len(steps)):
            u1, u2 = termination_inputs(state)
        else:
            u1 = take()
            u2 = take()
        u3 = take()
        u0 = state >> 3

        # labels
        (v1, v0), (w1, w0) = coset_bits(u0, u1, u2, u3)
        label_x = v0 | (v1 << 1)
        for i in range(2, b_x):
            label_x |= take() << i
        label_y = w0 | (w1 << 1)
        for i in range(2, b_y):
            label_y |= take() << i
        labels[tone_x] = label_x
        labels[tone_y] = label_y

        state = next_state(state, u1, u2)

    # unpaired tone
    if unpaired is not None:
        label = 0
        for i in range(table[unpaired][0]):
            label |= take() << i
        labels[unpaired] = label
    return labels, used_bits


# DECODER

def traceback(survivors, state, last, first):
    path = {}
    for step in range(last, first - 1, -1):
        branch = survivors[step][state]
        state = PREDECESSORS[state][branch]
        path[step] = (state >> 3, branch & 1, branch >> 1)
    return path


# block_start, for tests alone, picks the state at which each block traceback starts from the path
# metrics instead of the specification's rule.
def decode_symbol(table, n_tones, points_q, block_start=None):
    steps, unpaired = symbol_layout(table, n_tones)
    n_steps = len(steps)

    # add, compare, select
    # Only state 0 is open at the first step. Other states join when a branch reaches them.
    path_metrics = [0] + [None] * (STATES - 1)
    survivors = []
    metrics = []
    subsets = {}
    for e, (tone_x, tone_y) in enumerate(steps):
        step_metrics = subset_metrics(table[tone_x][0], points_q[tone_x], table[tone_y][0], points_q[tone_y])
        metrics.append(step_metrics)
        updated = [None] * STATES
        selected = [0] * STATES
        for state in range(STATES):
            for branch in range(4):
                previous = PREDECESSORS[state][branch]
                if path_metrics[previous] is None:
                    continue
                candidate = path_metrics[previous] + step_metrics[(previous >> 3, branch & 1, branch >> 1)][0]
                if updated[state] is None or candidate < updated[state]:
                    updated[state] = candidate
                    selected[state] = branch
        path_metrics = updated
        survivors.append(selected)

        # block traceback
        if (e + 1) % BLOCK_STEPS == 0 and e >= TRACEBACK_DEPTH - 1:
            if block_start is None:
                best = min(range(STATES), key=lambda s: (path_metrics[s], s))
            else:
                best = block_start(path_metrics)
            path = traceback(survivors, best, e, e - TRACEBACK_DEPTH + 1)
            for step in range(e - TRACEBACK_DEPTH + 1, e - BLOCK_STEPS + 1):
                subsets[step] = path[step]

    # final traceback
    if n_steps:
        first = len(subsets)
        subsets.update(traceback(survivors, 0, n_steps - 1, first))

    # bits per step
    bits = []
    for k, (tone_x, tone_y) in enumerate(steps):
        u0, u1, u2 = subsets[k]
        u3 = metrics[k][(u0, u1, u2)][1]
        coset_x, coset_y = coset_bits(u0, u1, u2, u3)
        b_x = table[tone_x][0]
        b_y = table[tone_y][0]
        label_x = reslice(b_x, points_q[tone_x], coset_x)
        label_y = reslice(b_y, points_q[tone_y], coset_y)
        bits += step_bits((label_x, label_y), b_x, b_y, (u1, u2, u3), is_termination(k, n_steps))

    # unpaired tone
    if unpaired is not None:
        b = table[unpaired][0]
        width_x, width_y = axis_widths(b)
        index_x = slice_axis(points_q[unpaired][0] << 3, width_x)[0]
        index_y = slice_axis(points_q[unpaired][1] << 3, width_y)[0]
        label = indices_to_label(b, index_x, index_y)
        bits += [(label >> i) & 1 for i in range(b)]
    return bits


# EGRESS

def pack_bits(bits):
    words = []
    for start in range(0, len(bits), 16):
        word = 0
        for i, bit in enumerate(bits[start:start + 16]):
            word |= (bit & 1) << i
        words.append(word)
    return words


# TRANSMITTER

def transmit(table, n_tones, labels, channel, gains_scale, noise_std, rng):
    received = []
    for tone in range(n_tones):
        b, g = table[tone]

        # point
        if g == 0:
            point = 0
        elif b >= 2:
            point = complex(*constellation_point(b, labels[tone]))
        else:
            point = complex(*constellation_point(2, rng.randrange(4)))
        signal = channel[tone] * gains_scale * g / 512 * point

        # noise
        if noise_std:
            signal += complex(rng.gauss(0.0, noise_std), rng.gauss(0.0, noise_std))

        xi = saturate(math.floor(signal.real + 0.5), 12)
        xq = saturate(math.floor(signal.imag + 0.5), 12)
        received.append((xi, xq))
    return received


# CHIP

class UndefinedMemory(Exception):
    pass


class Chip:
    def __init__(self, hold_background=False):
        self.hold_background = hold_background

        # registers
        self.control = CONTROL_RESET
        self.line_enable = 0
        self.start_coef = START_COEF_RESET
        self.drop_count = 0
        self.error = 0
        self.host_addr = 0
        self.host_wdata = 0
        self.host_busy = False
        self.host_ready = False
        self.host_rdata = 0
        self.snr_sums = [0] * LINES

        # line state
        self.active_bank = [BANK_A] * LINES
        self.swap_done = [True] * LINES
        self.pending_sweeps = set()
        self.pending_completions = {}
        self.pending_command = None
        self.bist_running = False

        # memories, None where undefined
        self.coefs = [[None] * TONES for _ in range(LINES)]
        self.averages = [[None] * TONES for _ in range(LINES)]
        self.tables = [[[None] * TONES for _ in range(LINES)] for _ in range(2)]

    # MEMORY VIEWS

    def coef(self, line, tone):
        return self.coefs[line][tone]

    def snr(self, line, tone):
        return self.averages[line][tone]

    def table(self, bank, line, tone):
        if isinstance(bank, str):
            bank = BANK_B if bank.upper() == 'B' else BANK_A
        return self.tables[bank][line][tone]

    def _defined(self, value, what, line, tone):
        if value is None:
            raise UndefinedMemory(f'{what} of line {line} tone {tone} is undefined')
        return value

    # REGISTERS

    def spi_write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == REGISTER_CONTROL:
            self.control = data & CONTROL_MASK
            self._run_background()
        elif addr == REGISTER_LINE_ENABLE:
            newly_set = data & 0xFF & ~self.line_enable
            self.line_enable = data & 0xFF
            for line in range(LINES):
                if newly_set >> line & 1:
                    self.pending_sweeps.add(line)
            self._run_background()
        elif addr == REGISTER_START_COEF:
            self.start_coef = data
        elif addr == REGISTER_DROP_COUNT:
            self.drop_count = 0
        elif addr == REGISTER_ERROR:
            self.error &= ~data & 0x3
        elif addr == REGISTER_HOST_ADDR:
            self.host_addr = data & 0x1FFF
        elif addr == REGISTER_HOST_WDATA:
            self.host_wdata = data
        elif addr == REGISTER_HOST_CMD:
            self._host_command(data & 0x7)

    def spi_read(self, addr):
        if addr == REGISTER_ID:
            return DESIGN_ID
        if addr == REGISTER_CONTROL:
            return self.control
        if addr == REGISTER_LINE_ENABLE:
            return self.line_enable
        if addr == REGISTER_LINE_STATUS:
            return self.line_status()
        if addr == REGISTER_START_COEF:
            return self.start_coef
        if addr == REGISTER_DROP_COUNT:
            return self.drop_count
        if addr == REGISTER_ERROR:
            return self.error
        if addr == REGISTER_HOST_ADDR:
            return self.host_addr
        if addr == REGISTER_HOST_WDATA:
            return self.host_wdata
        if addr == REGISTER_HOST_STATUS:
            return int(self.host_busy) | int(self.host_ready) << 1
        if addr == REGISTER_HOST_RDATA:
            return self.host_rdata
        if REGISTER_SNR_SUM <= addr < REGISTER_SNR_SUM + LINES:
            return self.snr_sums[addr - REGISTER_SNR_SUM]
        return 0

    def line_status(self):
        status = 0
        for line in range(LINES):
            status |= int(line in self.pending_sweeps) << line
            status |= int(self.swap_done[line]) << (8 + line)
            status |= self.active_bank[line] << (16 + line)
        # bursts are processed whole, so the pipeline is always empty between calls
        status |= 1 << 24
        status |= int(self.bist_running) << 25
        return status

    # HOST COMMANDS

    def _host_command(self, code):
        if code == 0:
            return
        if self.control & CONTROL_DATAPATH or self.bist_running:
            self.error |= ERROR_HOST_REFUSED
            return
        if self.host_busy:
            self.error |= ERROR_HOST_BUSY
            return

        self.host_busy = True
        self.host_ready = False
        self.pending_command = (code, (self.host_addr >> 10) & 0x7, self.host_addr & 0x3FF, self.host_wdata)
        self._try_command()

    def _try_command(self):
        if self.pending_command is None or self.control & CONTROL_DATAPATH:
            return
        code, line = self.pending_command[:2]
        if code not in TABLE_COMMANDS or self.swap_done[line]:
            self._execute_command()

    def _execute_command(self):
        code, line, tone, wdata = self.pending_command
        shadow = 1 - self.active_bank[line]
        result = None
        if code == COMMAND_COEF_WRITE:
            self.coefs[line][tone] = (to_signed(wdata >> 16, 16), to_signed(wdata, 16))
        elif code == COMMAND_COEF_READ:
            coef = self.coefs[line][tone]
            result = None if coef is None else (coef[0] & 0xFFFF) << 16 | (coef[1] & 0xFFFF)
        elif code == COMMAND_SNR_READ:
            result = self.averages[line][tone]
        elif code == COMMAND_TABLE_WRITE:
            self.tables[shadow][line][tone] = ((wdata >> 12) & 0xF, wdata & 0xFFF)
        elif code == COMMAND_ACTIVE_READ:
            result = self._entry_word(self.tables[self.active_bank[line]][line][tone])
        elif code == COMMAND_SHADOW_READ:
            result = self._entry_word(self.tables[shadow][line][tone])
        elif code == COMMAND_SHADOW_FILL:
            for t in range(TONES):
                self.tables[shadow][line][t] = ((wdata >> 12) & 0xF, wdata & 0xFFF)

        # None in HOST_RDATA marks a read of a word never written
        if code in READ_COMMANDS:
            self.host_rdata = result
            self.host_ready = True
        self.host_busy = False
        self.pending_command = None

    @staticmethod
    def _entry_word(entry):
        return None if entry is None else entry[0] << 12 | entry[1]

    # SWEEP AND SWAP COMPLETION

    def run_background(self):
        held = self.hold_background
        self.hold_background = False
        self._run_background()
        self.hold_background = held

    def _run_background(self):
        if self.hold_background or self.control & CONTROL_DATAPATH:
            return

        # swap completion
        for line in sorted(self.pending_completions):
            first = self.pending_completions[line]
            for tone in range(first, TONES):
                self._swap_tone(line, tone)
            self.swap_done[line] = True
        self.pending_completions.clear()

        # sweep
        start = (to_signed(self.start_coef >> 16, 16), to_signed(self.start_coef, 16))
        for line in sorted(self.pending_sweeps):
            for tone in range(TONES):
                self.coefs[line][tone] = start
                self.averages[line][tone] = 0
                self.tables[self.active_bank[line]][line][tone] = (0, 0)
            self.snr_sums[line] = 0
        self.pending_sweeps.clear()

        # waiting host command
        self._try_command()

    def _swap_tone(self, line, tone):
        new_bank = self.active_bank[line]
        old_bank = 1 - new_bank
        entry = self._defined(self.tables[new_bank][line][tone], 'new table entry', line, tone)
        old_entry = self._defined(self.tables[old_bank][line][tone], 'old table entry', line, tone)
        coef = self._defined(self.coefs[line][tone], 'coefficient', line, tone)
        self.tables[old_bank][line][tone] = entry
        self.coefs[line][tone] = rescale(coef, old_entry[1], entry[1])
        return entry

    # BIST

    def bist_start(self):
        busy = self.pending_sweeps or self.pending_completions
        if self.line_enable or busy:
            return False
        self.bist_running = True
        return True

    def bist_finish(self):
        self.bist_running = False
        self.coefs = [[None] * TONES for _ in range(LINES)]
        self.averages = [[None] * TONES for _ in range(LINES)]
        self.tables = [[[None] * TONES for _ in range(LINES)] for _ in range(2)]

    # BURST

    def burst(self, line, swap, tones, cut=False, block_start=None):
        if not 0 <= len(tones) <= TONES:
            raise ValueError('a burst carries 0 to 1,024 tones')

        # receiver in reset
        if self.control & (CONTROL_DATAPATH | CONTROL_LINK):
            return []

        # drop rules
        enabled = self.line_enable >> line & 1
        busy = line in self.pending_sweeps or line in self.pending_completions
        if self.bist_running or not enabled or busy:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            return []

        # swap header
        if swap:
            self.active_bank[line] = 1 - self.active_bank[line]
            self.swap_done[line] = False
        bank = self.active_bank[line]

        lms_enable = self.control & CONTROL_LMS
        lms_shift = (self.control >> 4) & 0xF
        snr_shift = (self.control >> 8) & 0xF
        entries = [None] * len(tones)
        points = [None] * len(tones)
        snr_sum = 0
        for tone, (xi, xq) in enumerate(tones):
            if not (-2048 <= xi < 2048 and -2048 <= xq < 2048):
                raise ValueError(f'tone {tone} is not a 12-bit pair')

            # table read and rescale
            if swap:
                entry = self._swap_tone(line, tone)
            else:
                entry = self._defined(self.tables[bank][line][tone], 'table entry', line, tone)
            entries[tone] = entry
            coef = self._defined(self.coefs[line][tone], 'coefficient', line, tone)
            b, g = entry
            if g == 0:
                continue

            # equalizer and slicer
            zi, zq = equalize(xi, xq, *coef)
            width_x, width_y = axis_widths(b)
            index_x, di = slice_axis(zi, width_x)
            index_y, dq = slice_axis(zq, width_y)
            ei = saturate(di - zi, 16)
            eq = saturate(dq - zq, 16)

            # SNR average
            average = self._defined(self.averages[line][tone], 'SNR average', line, tone)
            average = snr_update(average, error_power(ei, eq), snr_shift)
            self.averages[line][tone] = average
            snr_sum += average

            # LMS and trellis input
            if b >= 2:
                if lms_enable:
                    self.coefs[line][tone] = lms_update(coef, (ei, eq), (xi, xq), lms_shift)
                points[tone] = (trellis_point(zi), trellis_point(zq))

        # swap completion
        if swap and len(tones) < TONES:
            self.pending_completions[line] = len(tones)
            self._run_background()
        elif swap:
            self.swap_done[line] = True

        if cut:
            return []
        self.snr_sums[line] = snr_sum & 0x3FFFFFF

        # decode and pack
        bits = decode_symbol(entries, len(tones), points, block_start)
        return [(int(i == 0), line, word) for i, word in enumerate(pack_bits(bits))]
