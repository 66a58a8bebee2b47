from collections import namedtuple

OP_TRANSPOSE = 0
OP_REDUCE = 1
OP_ACCUMULATE = 2

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_DESC_CTRL = 0x010
ADDR_DESC_ROWS = 0x014
ADDR_DESC_SEGMENT = 0x018
ADDR_DESC_POINT = 0x01C
ADDR_PUSH = 0x020
ADDR_STATUS = 0x024
ADDR_DONE = 0x028
ADDR_FLAGS = 0x02C

ID_VALUE = 0x4E525455
QUEUE_DEPTH = 4

FLAG_NAN_SEEN = 0x1
FLAG_ACC_SATURATED = 0x2

LANES = 16
LANE_MASK = 0xFFFFFFFF
ROW_LIMIT = 1 << (32 * LANES)

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

ACC_MAX = (1 << 47) - 1
ACC_MIN = -(1 << 47)
POINT_MIN = -64
POINT_MAX = 63

# block read cycles by stride
BLOCK_CYCLES = {1: 1, 2: 2, 3: 1, 4: 4}

Result = namedtuple("Result", "out_rows flags per_job_rows")


def split_lanes(row):
    return [(row >> (32 * lane)) & LANE_MASK for lane in range(LANES)]


def join_lanes(lanes):
    row = 0
    for lane, bits in enumerate(lanes):
        row |= (bits & LANE_MASK) << (32 * lane)
    return row


def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0 or exponent == 255:
        significand = 0
    else:
        significand = (1 << 23) | fraction
    return sign, exponent, significand


def encode(sign, exponent, significand):
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def round_to_24(magnitude):
    leading = magnitude.bit_length() - 1
    if leading <= 23:
        return magnitude << (23 - leading), leading

    shift = leading - 23
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1

    # carry out of the significand
    if kept == 1 << 24:
        kept = 1 << 23
        leading += 1
    return kept, leading


def tree_sum(lanes):
    if len(lanes) != LANES:
        raise ValueError("the tree takes exactly 16 lanes")
    fields = [decode(bits) for bits in lanes]

    if any(exponent == 255 for _, exponent, _ in fields):
        return CANONICAL_NAN, True
    largest = max(exponent for _, exponent, _ in fields)
    if largest == 0:
        return 0, False

    # align into the 28-bit window
    total = 0
    for sign, exponent, significand in fields:
        if exponent == 0:
            continue
        term = (significand << 4) >> (largest - exponent)
        total += -term if sign else term
    if total == 0:
        return 0, False

    significand, leading = round_to_24(abs(total))
    exponent = leading + largest - 27
    sign = 1 if total < 0 else 0
    if exponent >= 255:
        return (NEGATIVE_INFINITY if sign else POSITIVE_INFINITY), False
    if exponent <= 0:
        return 0, False
    return encode(sign, exponent, significand), False


def check_point(point):
    if not POINT_MIN <= point <= POINT_MAX:
        raise ValueError("binary point out of range")


def to_fixed(bits, point):
    check_point(point)
    sign, exponent, significand = decode(bits)
    if exponent == 255:
        return 0, False, True
    if exponent == 0:
        return 0, False, False

    shift = exponent - 150 + point
    if shift >= 0:
        magnitude = significand << shift
    else:
        magnitude = significand >> -shift
    saturated = magnitude > ACC_MAX
    if saturated:
        magnitude = ACC_MAX
    return (-magnitude if sign else magnitude), saturated, False


def acc_add(acc, addend):
    total = acc + addend
    if total > ACC_MAX:
        return ACC_MAX, True
    if total < ACC_MIN:
        return ACC_MIN, True
    return total, False


def drain(acc, point, nan):
    check_point(point)
    if not ACC_MIN <= acc <= ACC_MAX:
        raise ValueError("accumulator out of range")
    if nan:
        return CANONICAL_NAN
    if acc == 0:
        return 0
    significand, leading = round_to_24(abs(acc))
    return encode(1 if acc < 0 else 0, leading - point + 127, significand)


def descriptor_valid(ctrl, rows, segment, queued=0):
    op = ctrl & 0x3
    transpose = (ctrl >> 4) & 0x1
    stride = (ctrl >> 8) & 0x7
    tile_read = op == OP_TRANSPOSE or transpose == 1
    if queued >= QUEUE_DEPTH:
        return False
    if op == 3:
        return False
    if tile_read and not 1 <= stride <= 4:
        return False
    if rows & 0xFFFF == 0:
        return False
    if op == OP_ACCUMULATE and segment & 0xFFFF == 0:
        return False
    return True


class Job:
    def __init__(self, op, transpose, rows, stride=1, segment=1, point=0):
        if not 0 <= op <= 3:
            raise ValueError("op takes two bits")
        if not 0 <= rows <= 0xFFFF or not 0 <= segment <= 0xFFFF:
            raise ValueError("rows and segment take sixteen bits")
        if not 0 <= stride <= 7:
            raise ValueError("stride takes three bits")
        check_point(point)
        self.op = op
        self.transpose = 1 if transpose else 0
        self.rows = rows
        self.stride = stride
        self.segment = segment
        self.point = point

    @classmethod
    def from_words(cls, ctrl, rows, segment, point):
        point &= 0x7F
        if point & 0x40:
            point -= 0x80
        return cls(ctrl & 0x3, (ctrl >> 4) & 0x1, rows & 0xFFFF, (ctrl >> 8) & 0x7, segment & 0xFFFF, point)

    def __repr__(self):
        return (f"Job(op={self.op}, transpose={self.transpose}, rows={self.rows}, "
                f"stride={self.stride}, segment={self.segment}, point={self.point})")

    def words(self):
        ctrl = self.op | (self.transpose << 4) | (self.stride << 8)
        return [ctrl, self.rows, self.segment, self.point & 0x7F]

    def valid(self, queued=0):
        ctrl, rows, segment, _ = self.words()
        return descriptor_valid(ctrl, rows, segment, queued)

    @property
    def tile_read(self):
        return self.op == OP_TRANSPOSE or self.transpose == 1

    def tiles(self):
        span = 16 * self.stride
        return self.stride * (self.rows // span) + min(self.stride, self.rows % span)

    def stream_rows(self):
        if self.tile_read:
            return 16 * self.tiles()
        return self.rows

    def output_rows(self):
        count = self.stream_rows()
        if self.op == OP_TRANSPOSE:
            return count
        if self.op == OP_REDUCE:
            return -(-count // 16)
        return -(-count // self.segment)

    def read_cycles(self, acc_lanes=16):
        if not 1 <= acc_lanes <= 16:
            raise ValueError("accumulator lanes out of range")

        # narrow accumulators take several cycles a row
        row_cycles = 1
        if self.op == OP_ACCUMULATE:
            row_cycles = -(-16 // acc_lanes)

        if not self.tile_read:
            return self.rows * row_cycles
        tile_cycles = max(16 * BLOCK_CYCLES[self.stride], 16 * row_cycles)
        return self.tiles() * tile_cycles


def read_stream(job, rows):
    if not job.tile_read:
        yield from rows
        return

    span = 16 * job.stride
    for tile in range(job.tiles()):
        group, offset = divmod(tile, job.stride)
        first = span * group + offset
        sources = []
        for index in range(first, first + span, job.stride):
            sources.append(split_lanes(rows[index]) if index < len(rows) else [0] * LANES)
        for column in range(LANES):
            yield join_lanes([source[column] for source in sources])


def reduce_stream(stream):
    outputs = []
    flags = 0
    sums = []
    for row in stream:
        bits, special = tree_sum(split_lanes(row))
        if special:
            flags |= FLAG_NAN_SEEN
        sums.append(bits)
        if len(sums) == LANES:
            outputs.append(join_lanes(sums))
            sums = []

    # last packed row keeps +0 in its missing lanes
    if sums:
        outputs.append(join_lanes(sums))
    return outputs, flags


def accumulate_stream(stream, segment, point):
    outputs = []
    flags = 0
    accs = [0] * LANES
    nans = [False] * LANES
    count = 0
    for row in stream:
        first = count == 0
        for lane, bits in enumerate(split_lanes(row)):
            addend, converted_saturated, special = to_fixed(bits, point)
            if first:
                accs[lane] = addend
                nans[lane] = special
                sum_saturated = False
            else:
                accs[lane], sum_saturated = acc_add(accs[lane], addend)
                nans[lane] = nans[lane] or special
            if special:
                flags |= FLAG_NAN_SEEN
            if converted_saturated or sum_saturated:
                flags |= FLAG_ACC_SATURATED

        count += 1
        if count == segment:
            outputs.append(join_lanes([drain(accs[lane], point, nans[lane]) for lane in range(LANES)]))
            count = 0

    # partial last segment
    if count:
        outputs.append(join_lanes([drain(accs[lane], point, nans[lane]) for lane in range(LANES)]))
    return outputs, flags


def run(jobs, rows):
    for row in rows:
        if not 0 <= row < ROW_LIMIT:
            raise ValueError("a row is a 512-bit unsigned value")

    out_rows = []
    flags = 0
    per_job_rows = []
    position = 0
    for job in jobs:
        # rejected push queues nothing
        if not job.valid():
            per_job_rows.append(0)
            continue

        if position + job.rows > len(rows):
            raise ValueError(f"{job} needs more input rows than were given")
        stream = read_stream(job, rows[position:position + job.rows])
        position += job.rows

        if job.op == OP_TRANSPOSE:
            outputs = list(stream)
            events = 0
        elif job.op == OP_REDUCE:
            outputs, events = reduce_stream(stream)
        else:
            outputs, events = accumulate_stream(stream, job.segment, job.point)

        flags |= events
        per_job_rows.append(len(outputs))
        out_rows.extend(outputs)
    return Result(out_rows, flags, per_job_rows)
