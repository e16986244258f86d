# Aardwolf-ADVB reference model

import zlib
from collections import deque
from dataclasses import dataclass, field, replace

# ordered sets and K flags
WORD_IDLE = 0xBC95B5B5
WORD_SOFI3 = 0xBCB55656
WORD_SOFN3 = 0xBCB53636
WORD_EOFN = 0xBC95D5D5
WORD_EOFT = 0xBC957575
K_ORDERED_SET = 0b1000
K_DATA = 0b0000
IDLE = (WORD_IDLE, K_ORDERED_SET)

# sizes
NUM_SOURCES = 5
SLOTS_PER_SOURCE = 3
HEADER_WORDS = 6
CONTAINER_HEADER_WORDS = 22
FRAME_OVERHEAD = 1 + HEADER_WORDS + 1 + 1
MAX_WIDTH = 1280
TABLE_DEPTH = 32
LINE_LIMIT = 4096

# port timing
GRANT_TO_SOF = 5
REQUEST_LEAD = 4

# time base and credit
TIME_BITS = 18
TIME_MODULUS = 1 << TIME_BITS
LATE_LIMIT = 1 << 16
CREDIT_BITS = 18

# header fields
R_CTL_DATA = 0x44
TYPE_VIDEO = 0x61
F_CTL_FIRST = 0x200000
F_CTL_LAST = 0x080000
CLOSE_LINE = 0xFFF
CLOSE_SEQUENCE_COUNT = 0xFFFF
PIXEL_FORMAT_RGB888 = 0x24000000
MASK32 = 0xFFFFFFFF

# reset values
MIN_IDLE_RESET = 6
MIN_IDLE_LOW = 6
MIN_IDLE_HIGH = 12
LINE_TIME_RESET = 5440
SHARE_RESET = 1088
LINE_PERIOD_RESET = 5440
ACTIVE_WIDTH_RESET = 1280
ACTIVE_HEIGHT_RESET = 720

# credit rules of a close frame after a BIST, by release
CREDIT_RULE_RELEASED = "1.2"
CREDIT_RULE_ECO2 = "1.3"


# products: the largest active width, which is also the reset width, and the words of a line slot
@dataclass(frozen=True)
class Product:
    name: str
    max_width: int
    slot_words: int


RELEASED = Product("aardwolf_advb", MAX_WIDTH, 1024)
DERIVATIVE_D640 = Product("aardwolf_advb_d640", 640, 512)

# register map
REGISTER_ADDRESS = {
    "ID": 0x000,
    "CONTROL": 0x004,
    "MIN_IDLE": 0x008,
    "STATUS": 0x00C,
    "LINE_TIME_NEXT": 0x010,
    "COMMIT": 0x014,
    "BIST_CONTROL": 0x018,
    "BIST_STATUS": 0x01C,
    "BIST_FAIL_MAP": 0x020,
    "BIST_FAIL_ADDR": 0x024,
    "TABLE_STATUS": 0x028,
    "LATE_COUNT": 0x02C,
}
SOURCE_REGISTER_OFFSET = {
    "SRC_CONTROL": 0x00,
    "ACTIVE_WIDTH": 0x04,
    "ACTIVE_HEIGHT": 0x08,
    "LINE_PERIOD": 0x0C,
    "SHARE_NEXT": 0x10,
    "D_ID": 0x14,
    "S_ID": 0x18,
    "SHARE": 0x1C,
    "LINES_POSTED": 0x20,
    "LINES_DROPPED": 0x24,
    "LINES_MALFORMED": 0x28,
    "FRAMING_ERRORS": 0x2C,
    "CREDIT": 0x30,
}
ID_VALUE = 0x41445642


def source_register_address(source, name):
    return 0x100 + 0x40 * source + SOURCE_REGISTER_OFFSET[name]


# register field rules

def min_idle_field(value):
    return min(max(value & 0xF, MIN_IDLE_LOW), MIN_IDLE_HIGH)


def active_width_field(value, product=RELEASED):
    width = value & 0x7FF
    width -= width % 8
    return min(max(width, 8), product.max_width)


def active_height_field(value):
    return max(value & 0xFFF, 1)


# modulo time

def signed_difference(first, second):
    difference = (first - second) % TIME_MODULUS
    if difference >= TIME_MODULUS // 2:
        difference -= TIME_MODULUS
    return difference


def is_before(first, second):
    return signed_difference(first, second) < 0


def later_of(first, second):
    if is_before(first, second):
        return second
    return first


def wrap_signed(value, bits):
    modulus = 1 << bits
    value %= modulus
    if value >= modulus // 2:
        value -= modulus
    return value


# pixel packing

def pack_pixels(pixels):
    if len(pixels) % 4:
        raise ValueError("pixel count must be a multiple of 4")
    words = []
    for index in range(0, len(pixels), 4):
        group = pixels[index:index + 4]
        stream = 0
        for pixel in group:
            stream = (stream << 24) | (pixel & 0xFFFFFF)
        words.append((stream >> 64) & MASK32)
        words.append((stream >> 32) & MASK32)
        words.append(stream & MASK32)
    return words


def line_words(width):
    return width * 3 // 4


def pattern_pixels(source, line, width):
    return [(source << 21) | ((line & 0x3FF) << 11) | column for column in range(width)]


# line records

@dataclass
class LineMeta:
    width: int
    line: int
    first: bool
    last: bool
    close_prev: bool


@dataclass
class PostedLine:
    source: int
    time: int
    meta: LineMeta
    words: list
    slot: int = 0


def make_line(source, time, line, width=MAX_WIDTH, first=False, last=False, close_prev=False, slot=0):
    meta = LineMeta(width, line, first, last, close_prev)
    words = pack_pixels(pattern_pixels(source, line, width))
    return PostedLine(source, time, meta, words, slot)


# frame words

def header_words(source, line, half, sequence_id, sequence_count, f_ctl, d_id, s_id):
    return [
        (R_CTL_DATA << 24) | (d_id & 0xFFFFFF),
        s_id & 0xFFFFFF,
        (TYPE_VIDEO << 24) | f_ctl,
        ((sequence_id & 0xFF) << 24) | (sequence_count & 0xFFFF),
        ((source & 0x7) << 16) | 0xFFFF,
        ((line & 0xFFF) << 16) | (half & 1),
    ]


def container_header_words(container_count, source, width):
    words = [
        container_count & MASK32,
        source & 0x7,
        (width & 0x7FF) << 16,
        PIXEL_FORMAT_RGB888,
    ]
    words += [0] * (CONTAINER_HEADER_WORDS - len(words))
    return words


def crc_word(data_words):
    data = b"".join(word.to_bytes(4, "big") for word in data_words)
    crc = zlib.crc32(data)
    return int.from_bytes(crc.to_bytes(4, "little"), "big")


def frame_words(sof, data_words, eof):
    words = [(sof, K_ORDERED_SET)]
    words += [(word, K_DATA) for word in data_words]
    words.append((crc_word(data_words), K_DATA))
    words.append((eof, K_ORDERED_SET))
    return words


def payload_half(words, half):
    middle = len(words) // 2
    if half == 0:
        return words[:middle]
    return words[middle:]


def build_line_frame(posted, half, sequence_id, container_count, d_id=0, s_id=0):
    meta = posted.meta
    first_frame = meta.first and half == 0
    last_frame = meta.last and half == 1
    f_ctl = 0
    if first_frame:
        f_ctl |= F_CTL_FIRST
    if last_frame:
        f_ctl |= F_CTL_LAST

    # header and container header
    sequence_count = 2 * meta.line + half
    data = header_words(posted.source, meta.line, half, sequence_id, sequence_count, f_ctl, d_id, s_id)
    if first_frame:
        data += container_header_words(container_count, posted.source, meta.width)

    # payload and delimiters
    data += payload_half(posted.words, half)
    sof = WORD_SOFI3 if first_frame else WORD_SOFN3
    eof = WORD_EOFT if last_frame else WORD_EOFN
    return frame_words(sof, data, eof)


def build_close_frame(source, sequence_id, d_id=0, s_id=0):
    data = header_words(source, CLOSE_LINE, 1, sequence_id, CLOSE_SEQUENCE_COUNT, F_CTL_LAST, d_id, s_id)
    return frame_words(WORD_SOFN3, data, WORD_EOFT)


# frame parsing

class FrameError(Exception):
    pass


@dataclass
class ParsedFrame:
    start: int
    end: int
    sof: int
    eof: int
    header: list
    container_header: list
    payload: list

    @property
    def source(self):
        return (self.header[4] >> 16) & 0x7

    @property
    def line(self):
        return (self.header[5] >> 16) & 0xFFF

    @property
    def half(self):
        return self.header[5] & 1

    @property
    def sequence_id(self):
        return self.header[3] >> 24

    @property
    def first(self):
        return bool(self.header[2] & F_CTL_FIRST)

    @property
    def last(self):
        return bool(self.header[2] & F_CTL_LAST)

    @property
    def close(self):
        return self.line == CLOSE_LINE


def find_frame_end(stream, start):
    for index in range(start + 1, len(stream)):
        word, flags = stream[index]
        if flags == K_DATA:
            continue
        if flags == K_ORDERED_SET and word in (WORD_EOFN, WORD_EOFT):
            return index
        raise FrameError(f"cycle {index}: word {word:08x} flags {flags:04b} inside the frame that starts at {start}")
    raise FrameError(f"cycle {start}: frame has no EOF")


def check_delimiters(frame):
    if frame.first != (frame.sof == WORD_SOFI3):
        raise FrameError(f"cycle {frame.start}: SOF {frame.sof:08x} does not match F_CTL")
    if frame.last != (frame.eof == WORD_EOFT):
        raise FrameError(f"cycle {frame.end}: EOF {frame.eof:08x} does not match F_CTL")


def check_header(frame):
    if frame.header[0] >> 24 != R_CTL_DATA:
        raise FrameError(f"cycle {frame.start}: R_CTL {frame.header[0] >> 24:02x}")
    if frame.header[2] >> 24 != TYPE_VIDEO:
        raise FrameError(f"cycle {frame.start}: TYPE {frame.header[2] >> 24:02x}")


def parse_frame(stream, start, end):
    body = [word for word, _ in stream[start + 1:end]]
    if len(body) < HEADER_WORDS + 1:
        raise FrameError(f"cycle {start}: frame of {len(body)} data words is too short")

    # CRC
    data = body[:-1]
    if body[-1] != crc_word(data):
        raise FrameError(f"cycle {start}: CRC {body[-1]:08x}, expected {crc_word(data):08x}")

    # fields
    header = data[:HEADER_WORDS]
    container_header = []
    payload_start = HEADER_WORDS
    if header[2] & F_CTL_FIRST:
        payload_start += CONTAINER_HEADER_WORDS
        container_header = data[HEADER_WORDS:payload_start]
    frame = ParsedFrame(start, end, stream[start][0], stream[end][0], header, container_header, data[payload_start:])
    check_delimiters(frame)
    check_header(frame)
    return frame


def parse_frames(stream):
    frames = []
    index = 0
    while index < len(stream):
        word, flags = stream[index]
        if (word, flags) == IDLE:
            index += 1
            continue
        if flags != K_ORDERED_SET or word not in (WORD_SOFI3, WORD_SOFN3):
            raise FrameError(f"cycle {index}: word {word:08x} flags {flags:04b} outside a frame")
        end = find_frame_end(stream, index)
        frames.append(parse_frame(stream, index, end))
        index = end + 1
    return frames


def idle_gaps(frames):
    return [later.start - earlier.end - 1 for earlier, later in zip(frames, frames[1:])]


def line_cycles(stream, min_idle):
    frames = parse_frames(stream)
    figures = []
    for index, frame in enumerate(frames):
        if frame.close or frame.half == 1:
            continue
        if index + 1 >= len(frames):
            raise FrameError(f"cycle {frame.start}: frame A has no frame B")
        partner = frames[index + 1]
        if partner.half != 1 or partner.close or (partner.source, partner.line) != (frame.source, frame.line):
            raise FrameError(f"cycle {frame.start}: line of source {frame.source} is split")
        figures.append(partner.end - frame.start + 1 + min_idle)
    return figures


# ingest unit

@dataclass
class SourceConfig:
    enable: bool = False
    width: int = ACTIVE_WIDTH_RESET
    height: int = ACTIVE_HEIGHT_RESET


class IngestUnit:
    def __init__(self, source, credit_rule=CREDIT_RULE_RELEASED, product=RELEASED):
        self.source = source
        self.credit_rule = credit_rule
        self.product = product
        self.cycle = 0
        self.config = SourceConfig(width=product.max_width)
        self.config_next = SourceConfig(width=product.max_width)
        self.bist_request = False

        # container state
        self.taking_video = False
        self.container_open = False
        self.container_delivered = False
        self.container_complete = False
        self.first_pending = False
        self.close_flag = False
        self.line_next = 0

        # line state
        self.line_active = False
        self.line_number = 0
        self.line_slot = None
        self.reuse_slot = None
        self.pixel_count = 0
        self.long_counted = False
        self.pixel_group = []

        # slots
        self.slot_full = [False] * SLOTS_PER_SOURCE
        self.slot_words = [[] for _ in range(SLOTS_PER_SOURCE)]
        self.slot_meta = [None] * SLOTS_PER_SOURCE
        self.last_slot = SLOTS_PER_SOURCE - 1

        # status counters
        self.lines_posted = 0
        self.lines_dropped = 0
        self.lines_malformed = 0
        self.framing_errors = 0

    def configure(self, enable, width=None, height=ACTIVE_HEIGHT_RESET):
        if width is None:
            width = self.product.max_width
        self.config_next = SourceConfig(enable, active_width_field(width, self.product), active_height_field(height))

    def status(self):
        return {
            "LINES_POSTED": self.lines_posted & 0xFFFF,
            "LINES_DROPPED": self.lines_dropped & 0xFFFF,
            "LINES_MALFORMED": self.lines_malformed & 0xFFFF,
            "FRAMING_ERRORS": self.framing_errors & 0xFFFF,
        }

    def release(self, slot):
        self.slot_full[slot] = False
        self.slot_meta[slot] = None

    def set_bist_request(self, request):
        if request and not self.bist_request:
            self.abort_for_bist()
        self.bist_request = request

    def pixel(self, rgb=0, valid=True, sol=False, sof=False):
        self.cycle += 1
        if not valid or self.bist_request:
            return None
        if sof:
            self.start_container()
        elif not self.taking_video:
            return None
        elif sol:
            self.end_line()
            self.start_line()
        if not self.taking_video:
            return None
        return self.take_pixel(rgb)

    def feed_line(self, pixels, sof=False):
        posts = []
        for column, rgb in enumerate(pixels):
            posted = self.pixel(rgb, True, column == 0, sof and column == 0)
            if posted is not None:
                posts.append(posted)
        return posts

    # container boundaries

    def start_container(self):
        if self.taking_video:
            self.end_line()
            self.close_container()
        self.config = replace(self.config_next)
        if not self.config.enable:
            self.stop_video()
            return
        self.taking_video = True
        self.container_open = True
        self.container_delivered = False
        self.container_complete = False
        self.first_pending = True
        self.line_next = 0
        self.start_line()

    def close_container(self):
        if not self.container_open:
            return
        if 0 < self.line_next < self.config.height:
            self.framing_errors += 1
            self.close_if_delivered()

    def close_if_delivered(self):
        if self.container_delivered and not self.container_complete:
            self.close_flag = True

    def stop_video(self):
        self.taking_video = False
        self.container_open = False
        self.line_active = False
        self.reuse_slot = None

    def abort_for_bist(self):
        if self.container_open:
            self.close_if_delivered()

        # From release 1.3 every abort sets the close flag. The port may still hold a container open whose
        # last line was posted and then discarded, and the close frame that it sends must be debited.
        if self.credit_rule == CREDIT_RULE_ECO2:
            self.close_flag = True
        self.stop_video()

    # line boundaries

    def start_line(self):
        self.line_number = self.line_next
        self.line_next = min(self.line_next + 1, LINE_LIMIT)
        self.line_active = True
        self.pixel_count = 0
        self.long_counted = False
        self.pixel_group = []

        # line beyond the container
        if self.line_number >= self.config.height:
            self.framing_errors += 1
            self.line_slot = None
            return

        # slot
        self.line_slot = self.take_slot()
        if self.line_slot is None:
            self.lines_dropped += 1
            self.mark_not_delivered()
            return
        self.slot_words[self.line_slot] = []

    def end_line(self):
        if not self.line_active:
            return
        self.line_active = False
        if self.line_slot is None:
            return
        if self.pixel_count < self.config.width:
            self.lines_malformed += 1
            self.reuse_slot = self.line_slot
            self.mark_not_delivered()

    def mark_not_delivered(self):
        if self.line_number == self.config.height - 1:
            self.close_if_delivered()

    def take_slot(self):
        if self.reuse_slot is not None:
            slot = self.reuse_slot
            self.reuse_slot = None
            return slot
        for step in range(1, SLOTS_PER_SOURCE + 1):
            slot = (self.last_slot + step) % SLOTS_PER_SOURCE
            if not self.slot_full[slot]:
                self.last_slot = slot
                return slot
        return None

    # pixels

    def take_pixel(self, rgb):
        if self.line_slot is None:
            return None
        if self.pixel_count >= self.config.width:
            self.count_long_line()
            return None
        self.pixel_group.append(rgb)
        self.pixel_count += 1
        if len(self.pixel_group) == 4:
            self.slot_words[self.line_slot] += pack_pixels(self.pixel_group)
            self.pixel_group = []
            if len(self.slot_words[self.line_slot]) > self.product.slot_words:
                raise AssertionError(f"line of {self.pixel_count} pixels overflows a slot of {self.product.slot_words} words")
        if self.pixel_count == self.config.width:
            return self.post_line()
        return None

    def count_long_line(self):
        if not self.long_counted:
            self.lines_malformed += 1
            self.long_counted = True

    def post_line(self):
        last = self.line_number == self.config.height - 1
        meta = LineMeta(self.config.width, self.line_number, self.first_pending, last, self.close_flag)
        self.first_pending = False
        self.close_flag = False
        self.container_delivered = True
        if last:
            self.container_complete = True
        self.slot_full[self.line_slot] = True
        self.slot_meta[self.line_slot] = meta
        self.lines_posted += 1
        words = list(self.slot_words[self.line_slot])
        return PostedLine(self.source, self.cycle - 1, meta, words, self.line_slot)


# link-side configuration

@dataclass
class LinkConfig:
    min_idle: int = MIN_IDLE_RESET
    line_time: int = LINE_TIME_RESET
    share: list = field(default_factory=lambda: [SHARE_RESET] * NUM_SOURCES)
    line_period: list = field(default_factory=lambda: [LINE_PERIOD_RESET] * NUM_SOURCES)
    # None gives every source the product's reset width
    active_width: list = None
    product: Product = RELEASED
    d_id: list = field(default_factory=lambda: [0] * NUM_SOURCES)
    s_id: list = field(default_factory=lambda: [0] * NUM_SOURCES)
    table_depth: int = TABLE_DEPTH
    link_enable: bool = True

    def __post_init__(self):
        if self.active_width is None:
            self.active_width = [self.product.max_width] * NUM_SOURCES


def largest_cost(width, min_idle):
    return line_words(width) + CONTAINER_HEADER_WORDS + 2 * (FRAME_OVERHEAD + min_idle)


def line_cost(meta, min_idle):
    cost = line_words(meta.width) + 2 * (FRAME_OVERHEAD + min_idle)
    if meta.first:
        cost += CONTAINER_HEADER_WORDS
    if meta.close_prev:
        cost += FRAME_OVERHEAD + min_idle
    return cost


# deadline table

@dataclass
class TableEntry:
    deadline: int
    source: int
    slot: int
    half: int
    container_first: bool
    container_last: bool
    close_prev: bool
    cost: int
    posted: PostedLine = None
    late: bool = False


def make_pair(posted, deadline, cost):
    meta = posted.meta
    entries = []
    for half in (0, 1):
        entry = TableEntry(deadline, posted.source, posted.slot, half, meta.first, meta.last, meta.close_prev, cost, posted)
        entries.append(entry)
    return tuple(entries)


class DeadlineTable:
    def __init__(self, depth=TABLE_DEPTH):
        self.depth = depth
        self.entries = []
        self.late_count = 0

    def occupancy(self):
        return len(self.entries)

    def insert_ready(self):
        return self.depth - len(self.entries) >= 2

    def pick_index(self, eligible):
        for index, entry in enumerate(self.entries):
            if entry.half == 0 and eligible[entry.source]:
                return index
        return None

    def remove_pair(self, index):
        frame_a = self.entries[index]
        frame_b = self.entries[index + 1]
        if frame_b.half != 1 or frame_b.posted is not frame_a.posted:
            raise AssertionError(f"entry {index} is not followed by its frame B")
        del self.entries[index:index + 2]
        return frame_a, frame_b

    def insert_position(self, deadline):
        for index, entry in enumerate(self.entries):
            if is_before(deadline, entry.deadline):
                return index
        return len(self.entries)

    def insert_pair(self, pair):
        if not self.insert_ready():
            raise AssertionError("insert into a table with fewer than 2 free entries")
        position = self.insert_position(pair[0].deadline)
        self.entries[position:position] = list(pair)

    def clamp_late(self, now):
        # a late entry keeps following now - 2^16 and counts once
        for entry in self.entries:
            if signed_difference(now, entry.deadline) > LATE_LIMIT:
                entry.deadline = (now - LATE_LIMIT) % TIME_MODULUS
                if not entry.late:
                    self.late_count += 1
                entry.late = True

    def cycle(self, now, eligible, pick_enable, pair):
        # pick on the table as it stands, insert after the removal
        picked = None
        if pick_enable:
            index = self.pick_index(eligible)
            if index is not None:
                picked = self.remove_pair(index)
        if pair is not None:
            self.insert_pair(pair)
        self.clamp_late(now)
        return picked

    def is_sorted(self):
        for earlier, later in zip(self.entries, self.entries[1:]):
            if is_before(later.deadline, earlier.deadline):
                return False
        for index in range(0, len(self.entries), 2):
            pair = self.entries[index:index + 2]
            if len(pair) != 2 or (pair[0].half, pair[1].half) != (0, 1) or pair[1].posted is not pair[0].posted:
                return False
        return True


# poster

class Poster:
    def __init__(self):
        self.last_deadline = [0] * NUM_SOURCES
        self.waiting = deque()

    def arrive(self, posted):
        self.waiting.append(posted)

    def clamp_last_deadlines(self, now):
        for source in range(NUM_SOURCES):
            if signed_difference(now, self.last_deadline[source]) > LATE_LIMIT:
                self.last_deadline[source] = (now - LATE_LIMIT) % TIME_MODULUS

    def stamp(self, source, now, line_period):
        deadline = later_of((now + line_period) % TIME_MODULUS, self.last_deadline[source])
        self.last_deadline[source] = deadline
        return deadline

    def take_pair(self, now, config, insert_ready):
        if not self.waiting or not insert_ready:
            return None
        posted = self.waiting.popleft()
        deadline = self.stamp(posted.source, now, config.line_period[posted.source])
        return make_pair(posted, deadline, line_cost(posted.meta, config.min_idle))


# credit scheduler

class CreditScheduler:
    def __init__(self, config):
        self.share = list(config.share)
        self.line_time = config.line_time
        self.share_next = list(config.share)
        self.line_time_next = config.line_time
        self.credit = [0] * NUM_SOURCES
        self.countdown = self.line_time - 1
        self.commit_refused = False

    def commit(self):
        if sum(self.share_next) > self.line_time_next:
            self.commit_refused = True
            return False
        self.share = list(self.share_next)
        self.line_time = self.line_time_next
        return True

    def largest(self, source, config):
        return largest_cost(config.active_width[source], config.min_idle)

    def eligible(self, config):
        return [self.credit[source] >= self.largest(source, config) for source in range(NUM_SOURCES)]

    def step(self, debit_source, cost, config):
        # refill, ceiling, debit
        refill = self.countdown == 0
        for source in range(NUM_SOURCES):
            credit = self.credit[source]
            if refill:
                credit += self.share[source]
                credit = min(credit, self.share[source] + self.largest(source, config))
            if source == debit_source:
                credit -= cost
            self.credit[source] = wrap_signed(credit, CREDIT_BITS)

        # line time counter
        if refill:
            self.countdown = self.line_time - 1
        else:
            self.countdown -= 1


# frame builder

@dataclass
class Grant:
    cycle: int
    source: int
    line: int
    half: int
    close_prev: bool


class FrameBuilder:
    def __init__(self):
        self.request_from = 0
        self.pending_b = None
        self.plan = {}
        self.container_count = [0] * NUM_SOURCES
        self.sequence_id = [0] * NUM_SOURCES

    def requesting(self, cycle, link_enable):
        # with the link disabled only the frame B of a line in flight is still asked for
        if self.pending_b is None and not link_enable:
            return False
        return cycle >= self.request_from

    def frame_for(self, entry, config):
        source = entry.source
        d_id = config.d_id[source]
        s_id = config.s_id[source]
        words = []

        # close frame of the previous container
        if entry.half == 0 and entry.close_prev:
            words += build_close_frame(source, self.sequence_id[source], d_id, s_id)
            words += [IDLE] * config.min_idle

        # container count
        container_count = self.container_count[source]
        if entry.half == 0 and entry.container_first:
            self.sequence_id[source] = container_count & 0xFF
            self.container_count[source] = (container_count + 1) & MASK32

        words += build_line_frame(entry.posted, entry.half, self.sequence_id[source], container_count, d_id, s_id)
        return words

    def start(self, cycle, entry, pending_b, config):
        words = self.frame_for(entry, config)
        first_cycle = cycle + GRANT_TO_SOF
        for offset, word in enumerate(words):
            self.plan[first_cycle + offset] = word
        last_cycle = first_cycle + len(words) - 1
        self.request_from = last_cycle + config.min_idle - REQUEST_LEAD
        self.pending_b = pending_b

    def output(self, cycle):
        return self.plan.pop(cycle, IDLE)


# link side, cycle by cycle

class LinkModel:
    def __init__(self, config=None):
        self.config = config or LinkConfig()
        self.cycle = 0
        self.poster = Poster()
        self.table = DeadlineTable(self.config.table_depth)
        self.scheduler = CreditScheduler(self.config)
        self.builder = FrameBuilder()
        self.stream = []
        self.grants = []

    @property
    def now(self):
        return self.cycle % TIME_MODULUS

    def post(self, posted):
        self.poster.arrive(posted)

    def grant(self, entry, pending_b):
        record = Grant(self.cycle, entry.source, entry.posted.meta.line, entry.half, entry.half == 0 and entry.close_prev)
        self.grants.append(record)
        self.builder.start(self.cycle, entry, pending_b, self.config)

    def step(self):
        now = self.now

        # poster
        self.poster.clamp_last_deadlines(now)
        pair = self.poster.take_pair(now, self.config, self.table.insert_ready())

        # request, pick and insert
        eligible = self.scheduler.eligible(self.config)
        request = self.builder.requesting(self.cycle, self.config.link_enable)
        grant_b = request and self.builder.pending_b is not None
        picked = self.table.cycle(now, eligible, request and not grant_b, pair)

        # grant and debit
        debit_source = None
        cost = 0
        if grant_b:
            self.grant(self.builder.pending_b, None)
        elif picked is not None:
            self.grant(picked[0], picked[1])
            debit_source = picked[0].source
            cost = picked[0].cost
        self.scheduler.step(debit_source, cost, self.config)

        # port
        self.stream.append(self.builder.output(self.cycle))
        self.cycle += 1


def run_link(posts, cycles, config=None):
    model = LinkModel(config)
    arrivals = sorted(posts, key=lambda posted: (posted.time, posted.source))
    index = 0
    for cycle in range(cycles):
        while index < len(arrivals) and arrivals[index].time <= cycle:
            model.post(arrivals[index])
            index += 1
        model.step()
    return model


# memory BIST
# March C- (w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0) and a checkerboard pass (write, read, inverse
# write, read), one address per clk_link cycle. A read-write element writes each address one step after
# reading it, so it takes one step more than the slot has words.

BIST_ELEMENTS = (
    # (down, read kind, write kind), None where the element does not read or write
    (False, None, "zero"),
    (False, "zero", "one"),
    (False, "one", "zero"),
    (True, "zero", "one"),
    (True, "one", "zero"),
    (False, "zero", None),
    (False, None, "check"),
    (False, "check", None),
    (False, None, "inverse"),
    (False, "inverse", None),
)

# drain 31, flush 9, enables low 4 and settle 4 before the elements, settle 5 and enables low 4 after them
BIST_FIXED_CYCLES = 31 + 9 + 4 + 4 + 5 + 4

# each crossing of bist_req and its acknowledges, at the nominal clocks
BIST_HANDSHAKE_CYCLES = (5, 7)


def bist_pattern_word(kind, address):
    if kind == "zero":
        return 0
    if kind == "one":
        return MASK32
    odd = address & 1
    if kind == "check":
        return 0xAAAAAAAA if odd else 0x55555555
    return 0x55555555 if odd else 0xAAAAAAAA


def bist_march_cycles(steps):
    return sum(steps + (1 if read and write else 0) for _, read, write in BIST_ELEMENTS)


def bist_length_range(product):
    march = bist_march_cycles(product.slot_words)
    low, high = BIST_HANDSHAKE_CYCLES
    return 2 * low + BIST_FIXED_CYCLES + march, 2 * high + BIST_FIXED_CYCLES + march


def march_operations(steps):
    # per cycle: (element, read address or None, read kind, write address or None, write kind)
    top = steps - 1
    for element, (down, read, write) in enumerate(BIST_ELEMENTS):
        read_write = read is not None and write is not None
        for step in range(steps + (1 if read_write else 0)):
            read_address = None
            write_address = None
            if read is not None and step < steps:
                read_address = top - step if down else step
            if write is not None:
                if not read_write:
                    write_address = step
                elif step > 0:
                    write_address = top - (step - 1) if down else step - 1
            yield element, read_address, read, write_address, write


def run_march(steps, slot_words, stuck=None):
    # A controller that steps through `steps` addresses on a slot of `slot_words`, which takes the low address
    # bits only. `stuck` is (address, bit, value) for a cell stuck at a value. Returns the failing reads as
    # (element, address as the controller issued it) and the number of cycles.
    memory = [0] * slot_words
    failures = []
    cycles = 0
    for element, read_address, read, write_address, write in march_operations(steps):
        cycles += 1
        if read_address is not None and write_address is not None and read_address % slot_words == write_address % slot_words:
            raise AssertionError(f"read and write on one address in element {element}")
        if read_address is not None:
            word = memory[read_address % slot_words]
            if word != bist_pattern_word(read, read_address):
                failures.append((element, read_address))
        if write_address is not None:
            word = bist_pattern_word(write, write_address)
            if stuck is not None and write_address % slot_words == stuck[0]:
                word = (word & ~(1 << stuck[1]) & MASK32) | (stuck[2] << stuck[1])
            memory[write_address % slot_words] = word
    return failures, cycles
