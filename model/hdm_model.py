# Rabaul-HDM reference model

import decimal

LANES = 4
BINS = 256
POINTS = 16
GRID = 16
LLR_LIMIT = 31
NEGLOG_STEPS = 63
NEGLOG_FRACTION = 25
MAX_SMOOTHED = 4080
MAX_TOTAL = 980220
LATENCY = 8
LLR_EDGE = 7
TAKE_WINDOW_BASE = 8

# Revision field of ID: 0 in release 1.0, 1 in release 1.1
REVISION = 1
ID_BASE = 0x48440100

# Six-lane derivative, built on the sources of revision 2
L6_LANES = 6
L6_REVISION = 2

# Memory command targets above the lane tables
TARGET_HISTOGRAM = (8, 9)


def id_value(revision=REVISION, lanes=LANES):
    return ID_BASE | (revision << 12) | lanes


# Sample fields

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_sample(smp_data, smp_dec, lane):
    in_phase = signed8(smp_data >> (16 * lane))
    quadrature = signed8(smp_data >> (16 * lane + 8))
    decision = (smp_dec >> (4 * lane)) & 0xF
    return in_phase, quadrature, decision


def pack_sample(samples):
    smp_data = 0
    smp_dec = 0
    for lane, (in_phase, quadrature, decision) in enumerate(samples):
        smp_data |= (in_phase & 0xFF) << (16 * lane)
        smp_data |= (quadrature & 0xFF) << (16 * lane + 8)
        smp_dec |= (decision & 0xF) << (4 * lane)
    return smp_data, smp_dec


def polarization(lane, lanes=LANES):
    return 0 if lane < lanes // 2 else 1


def polarization_lanes(pol, lanes=LANES):
    half = lanes // 2
    return list(range(pol * half, (pol + 1) * half))


def memory_target(target, lanes=LANES):
    # Return ("lane", lane), ("histogram", pol) or None for a code that is refused.
    assert 0 <= target <= 15
    if target < lanes:
        return ("lane", target)
    if target in TARGET_HISTOGRAM:
        return ("histogram", TARGET_HISTOGRAM.index(target))
    return None


# Quantizer and address

def quantize(sample, gain):
    assert -128 <= sample <= 127 and 0 <= gain <= 255
    return min(max(((sample * gain) >> 8) + 8, 0), GRID - 1)


def table_address(in_phase, quadrature, gain):
    return quantize(in_phase, gain) * GRID + quantize(quadrature, gain)


# Point labels

GRAY = (0b00, 0b01, 0b11, 0b10)


def point_label(point):
    return (GRAY[point >> 2] << 2) | GRAY[point & 3]


def label_bit(point, bit):
    return (point_label(point) >> bit) & 1


# Table and histogram words

def word_entries(word):
    return [(word >> (8 * point)) & 0xFF for point in range(POINTS)]


def make_word(entries):
    word = 0
    for point, entry in enumerate(entries):
        assert 0 <= entry <= 255
        word |= entry << (8 * point)
    return word


# Min* operator

def correction(distance):
    if distance == 0:
        return 3
    if distance <= 3:
        return 2
    if distance <= 8:
        return 1
    return 0


def minstar(a, b):
    return min(a, b) - correction(abs(a - b))


# Min* network

def build_network():
    # Name each node by its operands so that repeated operators merge.
    levels = [[], [], []]
    index = [{}, {}, {}]
    roots = [[None, None] for _ in range(4)]
    for bit in range(4):
        for value in range(2):
            nodes = [("point", point) for point in range(POINTS) if label_bit(point, bit) == value]
            for level in range(3):
                merged = []
                for pair in range(0, len(nodes), 2):
                    key = (nodes[pair], nodes[pair + 1])
                    if key not in index[level]:
                        index[level][key] = len(levels[level])
                        levels[level].append(key)
                    merged.append(("level", level, index[level][key]))
                nodes = merged
            roots[bit][value] = nodes[0][2]
    return levels, roots


NETWORK_LEVELS, NETWORK_ROOTS = build_network()


def network_operands(level):
    # Return operand positions in the level below (points for level 0).
    return [(left[-1], right[-1]) for left, right in NETWORK_LEVELS[level]]


def evaluate_network(entries):
    values = list(entries)
    stages = []
    for level in range(3):
        values = [minstar(values[left], values[right]) for left, right in network_operands(level)]
        assert all(-9 <= value <= 255 for value in values)
        stages.append(values)
    metrics = [[stages[2][NETWORK_ROOTS[bit][value]] for value in range(2)] for bit in range(4)]
    return stages, metrics


# LLR scaling

def scale_llr(value, shift):
    assert 0 <= shift <= 3
    half = (1 << (shift - 1)) if shift else 0
    magnitude = (abs(value) + half) >> shift
    magnitude = min(magnitude, LLR_LIMIT)
    return -magnitude if value < 0 else magnitude


def raw_llrs(word):
    _, metrics = evaluate_network(word_entries(word))
    return [metrics[bit][1] - metrics[bit][0] for bit in range(4)]


def lane_llrs(word, table_valid, shift):
    if not table_valid:
        return [0, 0, 0, 0]
    return [scale_llr(value, shift) for value in raw_llrs(word)]


def pack_llr_data(lanes_llrs):
    data = 0
    for lane, llrs in enumerate(lanes_llrs):
        for bit, llr in enumerate(llrs):
            assert -LLR_LIMIT <= llr <= LLR_LIMIT
            data |= (llr & 0x3F) << (24 * lane + 6 * bit)
    return data


def unpack_llr_data(data, lanes=LANES):
    result = []
    for lane in range(lanes):
        llrs = []
        for bit in range(4):
            field = (data >> (24 * lane + 6 * bit)) & 0x3F
            llrs.append(field - 64 if field & 0x20 else field)
        result.append(llrs)
    return result


def sample_llr_data(smp_data, smp_dec, tables, table_valid, gains, shifts, lanes=LANES):
    # Return the expected llr_data of one sample.
    per_lane = []
    for lane in range(lanes):
        pol = polarization(lane, lanes)
        in_phase, quadrature, _ = unpack_sample(smp_data, smp_dec, lane)
        address = table_address(in_phase, quadrature, gains[pol])
        per_lane.append(lane_llrs(tables[lane][address], table_valid[pol], shifts[pol]))
    return pack_llr_data(per_lane)


# Histogram update

def increment_histogram(word, decision):
    entries = word_entries(word)
    entries[decision] = min(entries[decision] + 1, 255)
    return make_word(entries)


# Builder sums

KERNEL = (1, 2, 1)


def bin_multiplier(address):
    row, column = divmod(address, GRID)
    rows = sum(KERNEL[delta + 1] for delta in (-1, 0, 1) if 0 <= row + delta < GRID)
    columns = sum(KERNEL[delta + 1] for delta in (-1, 0, 1) if 0 <= column + delta < GRID)
    return rows * columns


def point_totals(counts):
    return [sum(counts[address][point] * bin_multiplier(address) for address in range(BINS))
            for point in range(POINTS)]


def smoothed_counts(counts):
    result = []
    for address in range(BINS):
        row, column = divmod(address, GRID)
        sums = [0] * POINTS
        for delta_row in (-1, 0, 1):
            for delta_column in (-1, 0, 1):
                near_row = row + delta_row
                near_column = column + delta_column
                if not (0 <= near_row < GRID and 0 <= near_column < GRID):
                    continue
                weight = KERNEL[delta_row + 1] * KERNEL[delta_column + 1]
                near = counts[near_row * GRID + near_column]
                for point in range(POINTS):
                    sums[point] += weight * near[point]
        result.append(sums)
    return result


# Neglog, exact reference

def entry_exact(smoothed, total):
    # A tie at k + 0.5 would make e^((2k+1)/8) rational, which Lindemann-Weierstrass excludes,
    # so the margin test below only guards the working precision.
    if smoothed == 0 or total == 0:
        return 255
    context = decimal.Context(prec=50)
    ratio = context.divide(decimal.Decimal(total), decimal.Decimal(smoothed))
    scaled = context.multiply(decimal.Decimal(4), context.ln(ratio))
    nearest = int(scaled.to_integral_value(rounding=decimal.ROUND_FLOOR))
    fraction = scaled - nearest
    if abs(fraction - decimal.Decimal("0.5")) < decimal.Decimal("1e-35"):
        raise ArithmeticError("precision too low for s=%d S=%d" % (smoothed, total))
    entry = nearest + 1 if fraction > decimal.Decimal("0.5") else nearest
    return min(entry, 255)


# Neglog, hardware method

def exp_bracket(step, bits):
    # Return integers lo < e^((step+0.5)/4) * 2^bits < hi.
    digits = 20 + (bits * 30103) // 100000 + 10
    context = decimal.Context(prec=digits)
    value = context.exp(context.divide(decimal.Decimal(2 * step + 1), decimal.Decimal(8)))
    value = context.multiply(value, decimal.Decimal(1 << bits))
    floor = int(value.to_integral_value(rounding=decimal.ROUND_FLOOR))
    return floor - 1, floor + 2


_constants = {}


def neglog_constants(fraction=NEGLOG_FRACTION):
    if fraction not in _constants:
        guard = 64
        table = []
        for step in range(NEGLOG_STEPS):
            low, high = exp_bracket(step, fraction + guard)
            half = 1 << (guard - 1)
            rounded = (low + half) >> guard
            if rounded != (high + half) >> guard:
                raise ArithmeticError("C_%d undecided at F=%d" % (step, fraction))
            table.append(rounded)
        _constants[fraction] = table
    return _constants[fraction]


def entry_hardware(smoothed, total, fraction=NEGLOG_FRACTION):
    if smoothed == 0 or total == 0:
        return 255
    constants = neglog_constants(fraction)
    return sum(1 for constant in constants if (total << fraction) >= smoothed * constant)


# Table build

def counts_from_words(words, written=None):
    # Treat a bin whose bitmap bit is clear as zero.
    return [word_entries(word) if written is None or written[address] else [0] * POINTS
            for address, word in enumerate(words)]


def build_table(counts, fraction=NEGLOG_FRACTION, method=None):
    method = method or (lambda smoothed, total: entry_hardware(smoothed, total, fraction))
    totals = point_totals(counts)
    smoothed = smoothed_counts(counts)
    return [make_word([method(smoothed[address][point], totals[point]) for point in range(POINTS)])
            for address in range(BINS)]


# Cycle model of the data path

class DataPath:
    def __init__(self, tables, table_valid=(1, 1), gains=(0x20, 0x20), shifts=(0, 0), lanes=LANES,
                 revision=REVISION):
        self.lanes = lanes
        self.revision = revision
        self.tables = [list(table) for table in tables]
        self.table_valid = list(table_valid)
        self.gains = list(gains)
        self.shifts = list(shifts)
        self.edge = 0

        # Valid bits reset to 0, data registers are gated and start unknown. From the bins on,
        # each stage also holds the shifts taken when its sample was quantized.
        self.port = (0, None, None)
        self.bins = (0, None, None)
        self.read = (0, None, None, None)
        self.word = (0, None, None, None)
        self.level = [(0, None, None, None)] * 3
        self.output = (0, None)

    def write_table(self, lane, address, word):
        assert not self.bins[0], "table write on a busy SRAM edge"
        self.tables[lane][address] = word

    def write_built_word(self, pol, address, word):
        # A builder writes every lane table of its polarization in the same idle cycle.
        assert not self.bins[0], "builder write on a busy SRAM edge"
        for lane in polarization_lanes(pol, self.lanes):
            self.tables[lane][address] = word

    def step(self, smp_valid, smp_data=0, smp_dec=0):
        # Sample the outputs at this edge, then clock every stage.
        seen = self.output

        # Scale the LLRs
        if self.level[2][0]:
            metrics, valid_bits, carried = self.level[2][1], self.level[2][2], self.level[2][3]
            per_lane = []
            for lane in range(self.lanes):
                pol = polarization(lane, self.lanes)
                shift = carried[pol] if self.revision >= 1 else self.shifts[pol]
                if valid_bits[lane]:
                    llrs = [scale_llr(metrics[lane][bit][1] - metrics[lane][bit][0], shift) for bit in range(4)]
                else:
                    llrs = [0, 0, 0, 0]
                per_lane.append(llrs)
            next_output = (1, pack_llr_data(per_lane))
        else:
            next_output = (0, self.output[1])

        # Run the min* levels
        next_level = []
        for level in range(3):
            source = self.word if level == 0 else self.level[level - 1]
            if not source[0]:
                next_level.append((0,) + self.level[level][1:])
                continue
            if level == 0:
                values = [word_entries(word) for word in source[1]]
            else:
                values = source[1]
            stage = [[minstar(row[left], row[right]) for left, right in network_operands(level)] for row in values]
            if level == 2:
                stage = [[[row[NETWORK_ROOTS[bit][value]] for value in range(2)] for bit in range(4)] for row in stage]
            next_level.append((1, stage, source[2], source[3]))

        # Register the table word
        if self.read[0]:
            next_word = self.read
        else:
            next_word = (0,) + self.word[1:]

        # Read the lane SRAMs
        if self.bins[0]:
            words = [self.tables[lane][self.bins[1][lane]] for lane in range(self.lanes)]
            valid_bits = [self.table_valid[polarization(lane, self.lanes)] for lane in range(self.lanes)]
            next_read = (1, words, valid_bits, self.bins[2])
        else:
            next_read = (0, None, None, None)

        # Quantize the port registers
        if self.port[0]:
            addresses = []
            for lane in range(self.lanes):
                in_phase, quadrature, _ = unpack_sample(self.port[1], self.port[2], lane)
                addresses.append(table_address(in_phase, quadrature, self.gains[polarization(lane, self.lanes)]))
            next_bins = (1, addresses, tuple(self.shifts))
        else:
            next_bins = (0,) + self.bins[1:]

        # Capture the ports
        if smp_valid:
            next_port = (1, smp_data, smp_dec)
        else:
            next_port = (0, self.port[1], self.port[2])

        self.output = next_output
        self.level = next_level
        self.word = next_word
        self.read = next_read
        self.bins = next_bins
        self.port = next_port
        self.edge += 1
        return seen

    def idle(self):
        # True when the coming edge is an idle SRAM edge.
        return not self.bins[0]


def run_data_path(cycles, tables, table_valid=(1, 1), gains=(0x20, 0x20), shifts=(0, 0), lanes=LANES):
    # Drive one (smp_valid, smp_data, smp_dec) per edge and flush the pipeline.
    path = DataPath(tables, table_valid, gains, shifts, lanes)
    seen = [path.step(*cycle) for cycle in cycles]
    seen += [path.step(0) for _ in range(LATENCY)]
    return seen


def run_config_stream(cycles, tables, writes, table_valid=(1, 1), gains=(0x20, 0x20), shifts=(0, 0),
                      revision=REVISION, lanes=LANES):
    # Drive one (smp_valid, smp_data, smp_dec) per edge and flush the pipeline. writes maps an
    # edge to (pol, gain, shift), the CFG value that the register holds from that edge on.
    path = DataPath(tables, table_valid, gains, shifts, lanes, revision)
    seen = []
    for edge, cycle in enumerate(list(cycles) + [(0, 0, 0)] * LATENCY):
        seen.append(path.step(*cycle))
        if edge in writes:
            pol, gain, shift = writes[edge]
            path.gains[pol] = gain
            path.shifts[pol] = shift
    return seen


def sample_settings(take_edge, writes, gains=(0x20, 0x20), shifts=(0, 0), revision=REVISION):
    # Return the gains and shifts of the sample taken at take_edge. The gain is the one in force
    # when the sample is quantized, before its edge 1. Release 1.1 takes the shift at the same
    # edge, release 1.0 at the LLR register.
    gains = list(gains)
    shifts = list(shifts)
    shift_edge = take_edge if revision >= 1 else take_edge + LLR_EDGE - 1
    for edge in sorted(writes):
        pol, gain, shift = writes[edge]
        if edge <= take_edge:
            gains[pol] = gain
        if edge <= shift_edge:
            shifts[pol] = shift
    return gains, shifts


# Histogram transactions

class Histogram:
    def __init__(self, lanes_per_pol=LANES // 2):
        self.lanes_per_pol = lanes_per_pol
        self.words = [0] * BINS
        self.written = [False] * BINS
        self.next_lane = 0
        self.takes = []

    def clear(self):
        self.written = [False] * BINS

    def read(self, address):
        return self.words[address] if self.written[address] else 0

    def write(self, address, word):
        self.words[address] = word
        self.written[address] = True

    def offer(self, edge, valid, addresses, decisions, count_enable=True, reading=False):
        # Offer the sample sampled at port edge `edge` (0 = first edge after reset).
        # Return the lane taken or None.
        if edge % 2 or not valid or not count_enable or reading:
            return None
        lane = self.next_lane
        self.next_lane = (lane + 1) % self.lanes_per_pol
        address = addresses[lane]
        self.write(address, increment_histogram(self.read(address), decisions[lane]))
        self.takes.append((edge, lane, address, decisions[lane]))
        return lane

    def counts(self):
        return [word_entries(self.read(address)) for address in range(BINS)]


# Build control transactions

class Polarization:
    def __init__(self, lanes_per_pol=LANES // 2, fraction=NEGLOG_FRACTION):
        self.histogram = Histogram(lanes_per_pol)
        self.fraction = fraction
        self.count_enable = False
        self.auto_enable = False
        self.window = 0
        self.take_count = 0
        self.armed = False
        self.reading = False
        self.busy = False
        self.table_valid = False
        self.pending = None
        self.table = None
        self.builds = 0
        self.ignored = 0

    def window_takes(self):
        return 1 << (self.window + TAKE_WINDOW_BASE)

    def fresh(self):
        if self.busy:
            self.ignored += 1
            return False
        self.histogram.clear()
        self.take_count = 0
        self.armed = True
        return True

    def now(self):
        if self.busy:
            self.ignored += 1
            return False
        self.start()
        return True

    def offer(self, edge, valid, addresses, decisions):
        lane = self.histogram.offer(edge, valid, addresses, decisions, self.count_enable, self.reading)
        if lane is not None:
            self.take_count = min(self.take_count + 1, 1 << 24)
            self.check_window()
        return lane

    def check_window(self):
        if not self.busy and (self.armed or self.auto_enable) and self.take_count >= self.window_takes():
            self.start()

    def start(self):
        self.busy = True
        self.reading = True
        self.armed = False
        self.pending = build_table(self.histogram.counts(), self.fraction)

    def end_reading(self):
        # Clear the bitmap and take counter at the last histogram read.
        self.reading = False
        self.histogram.clear()
        self.take_count = 0

    def finish(self):
        if self.reading:
            self.end_reading()
        self.table = self.pending
        self.pending = None
        self.busy = False
        self.table_valid = True
        self.builds += 1
        return self.table
