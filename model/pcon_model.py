"""Reference model of pcon"""

from fractions import Fraction

# Symbol codes
K_BS = 0xBC
K_BE = 0xFB
K_SS = 0x5C
K_SE = 0xFD
K_FS = 0xFE
K_FE = 0xF7
K_SR = 0x1C
K_BF = 0x7C
CONTROL_SYMBOLS = {K_BS: "BS", K_BE: "BE", K_SS: "SS", K_SE: "SE", K_FS: "FS", K_FE: "FE", K_SR: "BS", K_BF: "BF"}

# Packet types
PACKET_MSA = 0x01
PACKET_AUDIO = 0x02
PACKET_TIMESTAMP = 0x03
PACKET_INFOFRAME = 0x04
PACKET_WRITE = 0x80
PACKET_READ = 0x81

# Register map
REG_ID = 0x00
REG_CONTROL = 0x04
REG_FRL_CONFIG = 0x08
REG_FILL_TARGET = 0x0C
REG_STATUS = 0x10
REG_HEADER_ERRORS = 0x14
REG_MALFORMED = 0x18
REG_FILL_LEVEL = 0x1C
REG_AUDIO_N = 0x20
REG_AUDIO_CTS = 0x24
REG_AUDIO_WINDOW = 0x28
REG_SCRATCH = 0x2C
REG_FRL_ACTIVE = 0x30
REG_RESET = {
    REG_ID: 0x50434F4E,
    REG_CONTROL: 0x3,
    REG_FRL_CONFIG: 0x1C,
    REG_FILL_TARGET: 0x400,
    REG_STATUS: 0,
    REG_HEADER_ERRORS: 0,
    REG_MALFORMED: 0,
    REG_FILL_LEVEL: 0,
    REG_AUDIO_N: 0x1800,
    REG_AUDIO_CTS: 0,
    REG_AUDIO_WINDOW: 0x14,
    REG_SCRATCH: 0,
}
CONFIG_REGISTERS = (REG_CONTROL, REG_FRL_CONFIG, REG_FILL_TARGET, REG_AUDIO_N, REG_AUDIO_WINDOW)
FRL_RATES = (3, 6, 8, 10, 12)

STATUS_STREAM_ACTIVE = 1 << 0
STATUS_RESPONSE_DROPPED = 1 << 1
STATUS_HEADER_ERROR = 1 << 2
STATUS_MALFORMED = 1 << 3
STATUS_FIFO_OVERFLOW = 1 << 4
STATUS_BUFFER_UNDERFLOW = 1 << 5
STATUS_AUDIO_OVERFLOW = 1 << 6
STATUS_LINE_OVERFLOW = 1 << 7
AUDIO_STORE_ROWS = 256

CORE_PERIOD_FS = 889000
LINK_PERIOD_FS = 1234568
RESPONSE_QUEUE_DEPTH = 4
SUPER_BLOCK_GROUPS = 511
RATE_BUFFER_WORDS = 2048
FIFO_ENTRIES = 16
TRIM_RANGE = Fraction(17, 1024)


# BCH parity, bit-serial form
def bch_parity_serial(data):
    parity = 0
    for byte in data:
        for bit in range(8):
            feedback = (parity & 1) ^ ((byte >> bit) & 1)
            parity = (parity >> 1) ^ (0x83 if feedback else 0)
    return parity


def _bch_table():
    table = []
    for value in range(256):
        parity = value
        for _ in range(8):
            parity = (parity >> 1) ^ (0x83 if parity & 1 else 0)
        table.append(parity)
    return table


BCH_TABLE = _bch_table()


# BCH parity, one table step per byte
def bch_parity(data):
    parity = 0
    for byte in data:
        parity = BCH_TABLE[parity ^ byte]
    return parity


# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


RS_GENERATOR = (15, 54, 120, 64)
RS_MESSAGE_BYTES = 251
BLOCK_CHARACTERS = 510
BLOCK_PAYLOAD_CHARACTERS = 502
_RS_PRODUCTS = [[gf_multiply(coefficient, value) for value in range(256)] for coefficient in RS_GENERATOR]


# RS(255,251) parity in shift-register form, returns (r3, r2, r1, r0)
def rs_parity(message):
    s3 = s2 = s1 = s0 = 0
    for byte in message:
        feedback = byte ^ s3
        s3 = s2 ^ _RS_PRODUCTS[0][feedback]
        s2 = s1 ^ _RS_PRODUCTS[1][feedback]
        s1 = s0 ^ _RS_PRODUCTS[2][feedback]
        s0 = _RS_PRODUCTS[3][feedback]
    return (s3, s2, s1, s0)


# Parity characters of one character block from its 502 payload characters
def block_parity_characters(payload):
    assert len(payload) == BLOCK_PAYLOAD_CHARACTERS
    data = []
    for character in payload:
        data.append(character & 0xFF)
        data.append(character >> 8)
    codewords = [rs_parity(data[index::4]) for index in range(4)]
    parity_bytes = []
    for position in range(4):
        for codeword in range(4):
            parity_bytes.append(codewords[codeword][position])
    return [parity_bytes[2 * k] | (parity_bytes[2 * k + 1] << 8) for k in range(8)]


# Kind of group s of a super block
def super_block_group_kind(s):
    if s == 0:
        return "start"
    if s in (126, 381):
        return "gap_parity"
    if s in (128, 383):
        return "parity_gap"
    if s in (127, 254, 255, 382, 509, 510):
        return "parity"
    return "payload"


# PCS ready pattern
def pcs_ready_cycles(step, start, cycles):
    accumulator = start
    ready = []
    for _ in range(cycles):
        ready.append(accumulator + step >= 81)
        accumulator = (accumulator + step) % 81
    return ready


# Longest run of cycles with tx_ready low in the pattern of a step
def pcs_longest_gap(step):
    return -(-81 // step) - 1


# Longest tx_ready hold, in core cycles, that loses no video, with its two terms. The scheduler keeps two line
# groups, so a hold must end before a third line start, less the cycles that the first line group can still wait
# after it, with lines shortened by the largest trim (M up 16 steps of M / 1024). The rate buffer takes the words
# of the hold above its highest fill (the target, the dead band with margin, and one horizontal blanking). Where gap
# super blocks fall in active lines, reads are held back up to the high mark and a super block's words, and a hold
# that begins in a gap super block is followed by the rest of it.
LINE_ISSUE_CYCLES = 128
FILL_MARGIN_WORDS = 48
FILL_HIGH_WORDS = 1536


# Least AUDIO_WINDOW for which a super block may be a gap one, by FRL step
def least_audio_window(step):
    if step == 48:
        return 11
    if step >= 24:
        return 12
    if step >= 12:
        return 13
    return 14


def active_gaps(htotal, hwidth, line, fill_target, step, acr_term):
    if fill_target >= FILL_HIGH_WORDS or acr_term:
        return False
    wraps = Fraction(SUPER_BLOCK_GROUPS * 81, step) * htotal / (4 * line)
    steps = range(1, min(6, -(-hwidth // 960)) + 1)
    return any(Fraction(htotal - hwidth + 960 * j, 4) > (j + 1) * wraps for j in steps)


# Fill monitor's band at a line start, at least the margin: the dead band, six steps at the approach and half a step
# of the trim's mean over the vertical blanking, each step htotal / 4096 words a line
def fill_margin(htotal, vtotal=None, vheight=None):
    if vtotal is None:
        return FILL_MARGIN_WORDS
    return max(FILL_MARGIN_WORDS, 32 + Fraction(21 * htotal, 4096) + Fraction((vtotal - vheight) * htotal, 8192))


def ready_hold_bound(htotal, hwidth, mvid, nvid, fill_target, step=48, acr_term=False, vtotal=None, vheight=None):
    line = Fraction(25 * htotal * nvid, 18 * mvid)
    line_term = 2 * line * Fraction(64, 65) - LINE_ISSUE_CYCLES
    margin = fill_margin(htotal, vtotal, vheight)
    fill = fill_target + margin + (htotal - hwidth) // 4
    rest = 0
    if active_gaps(htotal, hwidth, line, fill_target, step, acr_term):
        super_block = Fraction(SUPER_BLOCK_GROUPS * 81, step)
        wraps = super_block * htotal / (4 * line)
        fill = min(fill_target + margin + Fraction(htotal, 4), max(fill, FILL_HIGH_WORDS + wraps))
        rest = super_block
    buffer_term = 4 * line * (RATE_BUFFER_WORDS - fill) / htotal - rest
    return int(min(line_term, buffer_term)), line, buffer_term


# Accumulator increments from Mvid and Nvid
def accumulator_terms(mvid, nvid):
    increment = 18 * mvid
    modulus = 100 * nvid
    shift = 0
    while (modulus >> shift) >= 1 << 24:
        shift += 1
    return increment >> shift, modulus >> shift, shift


def accumulator_wraps(increment, modulus, cycles, start=0):
    accumulator = start
    wraps = 0
    for _ in range(cycles):
        if accumulator + increment >= modulus:
            accumulator = accumulator + increment - modulus
            wraps += 1
        else:
            accumulator += increment
    return wraps


# CTS from one measurement
def cts_value(n, naud, maud, window_log2, link_cycles):
    window = 1 << window_log2
    value = (n * naud * window) // (2 * maud * link_cycles)
    return min(value, (1 << 20) - 1)


# CTS for exact clock periods (link cycles in the window as a fraction)
def cts_exact(n, naud, maud, window_log2, core_period_fs, link_period_fs):
    window = 1 << window_log2
    link_cycles = Fraction(window * core_period_fs, link_period_fs)
    value = Fraction(n * naud * window) / (2 * maud * link_cycles)
    return min(int(value), (1 << 20) - 1), link_cycles


# Data-island packets (36 bytes)
def island_packet(header, subpackets):
    assert len(header) == 3 and len(subpackets) == 4
    packet = list(header) + [bch_parity(header)]
    for subpacket in subpackets:
        assert len(subpacket) == 7
        packet += list(subpacket) + [bch_parity(subpacket)]
    return packet


def acr_packet(n, cts):
    subpacket = [0, (cts >> 16) & 0xF, (cts >> 8) & 0xFF, cts & 0xFF, (n >> 16) & 0xF, (n >> 8) & 0xFF, n & 0xFF]
    return island_packet([0x01, 0, 0], [subpacket] * 4)


def audio_sample_packet(words):
    channels = len(words)
    assert channels in (2, 8)
    layout = 1 if channels == 8 else 0
    present = 0xF if channels == 8 else 0x1
    block_start = (words[0] >> 28) & 1
    subpackets = []
    for k in range(4):
        if 2 * k + 1 < channels:
            first = words[2 * k]
            second = words[2 * k + 1]
            flags = ((first >> 24) & 0xF) | (((second >> 24) & 0xF) << 4)
            subpackets.append([first & 0xFF, (first >> 8) & 0xFF, (first >> 16) & 0xFF,
                               second & 0xFF, (second >> 8) & 0xFF, (second >> 16) & 0xFF, flags])
        else:
            subpackets.append([0] * 7)
    return island_packet([0x02, (layout << 4) | present, block_start << 4], subpackets)


def infoframe_packet(payload):
    assert len(payload) == 32
    subpackets = [payload[3 + 7 * k:3 + 7 * k + 7] for k in range(4)]
    return island_packet(payload[0:3], subpackets)


# Six island part fields G[63:16], part 0 first
def island_parts(packet):
    parts = []
    for j in range(6):
        value = 0
        for i in range(6):
            value |= packet[6 * j + i] << (8 * i)
        parts.append(value)
    return parts


# Payload groups
def line_group(frame_start, active, line, hwidth):
    return 2 | (int(frame_start) << 4) | (int(active) << 5) | (line << 8) | (hwidth << 22)


def video_group(first, second):
    return 1 | (first << 4) | (second << 34)


def pixel_value(red, green, blue, depth):
    scale = 10 - depth
    return ((red << scale) << 20) | ((green << scale) << 10) | (blue << scale)


def msa_words(mvid, nvid, htotal, vtotal, hstart, vstart, hsync, vsync, hwidth, vheight, depth_code):
    return [mvid & 0xFFFFFF, nvid & 0xFFFFFF, (vtotal << 16) | htotal, (vstart << 16) | hstart,
            (vsync << 16) | hsync, (vheight << 16) | hwidth, depth_code << 5, 0]


def dp_header(packet_type, hb1, length):
    header = [packet_type, hb1, length]
    return header + [bch_parity(header)]


class Msa:
    def __init__(self, words):
        self.mvid = words[0] & 0xFFFFFF
        self.nvid = words[1] & 0xFFFFFF
        self.htotal = words[2] & 0xFFFF
        self.vtotal = words[2] >> 16
        self.hwidth = words[5] & 0xFFFF
        self.vheight = words[5] >> 16
        code = (words[6] >> 5) & 0x7
        self.depth = {1: 8, 2: 10}.get(code, 0)

    def valid(self):
        if self.depth == 0 or self.hwidth == 0 or self.hwidth % 4:
            return False
        if self.vheight == 0 or self.htotal > 16383 or self.vtotal > 16383 or self.mvid == 0 or self.nvid == 0:
            return False
        return self.hwidth <= self.htotal and self.vheight <= self.vtotal

    def line_period_fs(self, link_period_fs):
        # htotal pixels at f_link * Mvid / Nvid
        return int(Fraction(self.htotal * self.nvid * link_period_fs, self.mvid))


def same_msa(first, second):
    fields = ("mvid", "nvid", "htotal", "vtotal", "hwidth", "vheight", "depth")
    return all(getattr(first, name) == getattr(second, name) for name in fields)


# The fill monitor holds FILL_TARGET words (within 32) between input and output, plus one horizontal blanking.
# Leaving the idle generator waits for a super-block boundary, which can delay the output by one super block.
def output_lag_cycles(htotal, hwidth, mvid, nvid, fill_target, link_period_fs, step, margin_ns=500):
    words = Fraction((fill_target + 48) * htotal, hwidth) + Fraction(htotal - hwidth, 4)
    super_block_fs = SUPER_BLOCK_GROUPS * 81 * CORE_PERIOD_FS // step
    return int(4 * words * nvid / mvid) + int((margin_ns * 1000000 + super_block_fs) // link_period_fs) + 1


def frl_step(frl_config):
    return (frl_config & 0xF) * (4 if frl_config & 0x10 else 3)


class ModelError(Exception):
    pass


class Segment:
    def __init__(self, items, minimum, extra=None):
        self.items = items
        self.minimum = minimum
        self.extra = extra


class OutputFrame:
    """One frame of regenerated video, fed with four-pixel words."""

    def __init__(self, msa, start_cycle, line_period_fs):
        self.msa = msa
        self.start_cycle = start_cycle
        self.line_period_fs = line_period_fs
        self.words = []
        self.word_cycles = []
        self.started = False
        self.held_infoframes = []
        self.earliest_read = None
        self.latest_read = None
        self.overflow_possible = None
        self.underflow_possible = None
        self.lines_before = 0
        self.fill_target = 0
        self.continues = False
        self.start_window = None
        self.empty_at_start = False
        self.queued_events = 0

    def words_needed(self):
        return self.msa.vheight * self.msa.hwidth // 4

    # List the groups that can leave with the first `available` words
    def groups(self, available):
        msa = self.msa
        words_per_line = msa.hwidth // 4
        groups = []
        last_video = 0
        word_index = 0
        for line in range(msa.vtotal):
            active = line < msa.vheight
            groups.append(line_group(line == 0, active, line, msa.hwidth))
            if not active:
                continue
            for _ in range(words_per_line):
                if word_index >= available:
                    return groups, last_video, False
                pixels = self.words[word_index]
                groups.append(video_group(pixels[0], pixels[1]))
                groups.append(video_group(pixels[2], pixels[3]))
                last_video = len(groups)
                word_index += 1
        return groups, len(groups), True


class Model:
    """Feeds the west-edge stream through the converter's rules and collects the expected east-edge content."""

    # Uncertainty around resets and stops
    AUDIO_FLIGHT_NS = 2500
    RESTART_NS = 300
    SETTLE_CYCLES = 12
    STOP_CLEARANCE_CYCLES = 240
    START_SLACK_WORDS = 8
    STALL_HARMLESS_CYCLES = 16
    START_LATE_NS = 1500
    # link cycles within which FRL_ACTIVE may still show the value before a change or a reset
    FRL_ACTIVE_SETTLE = 40
    # longest time for a full sample store to empty at the lowest island rate of 4K video
    STORE_DRAIN_NS = 10000
    # core cycles of tx_ready hold whose delay the line-period check absorbs
    SHORT_HOLD_CYCLES = 16
    # link cycles from a new set of ACR parameters to the first measurement, plus the CTS computation and one
    # packet ahead of the ACR in the builder at the lowest island rate, which a reset at the end can cut off
    ACR_LATENCY_CYCLES = 400

    def __init__(self, settings):
        self.link_period_fs = settings["link_period_fs"]
        self.core_period_fs = settings["core_period_fs"]
        self.cycle = 0
        self.end_cycle = None

        # link domain
        self.registers = dict(REG_RESET)
        self.response_mode = settings["rsp_ready"]

        # A run may expect FILL_LEVEL at FILL_TARGET within this many words while video runs, where it reads the
        # fill only in active lines that the fill monitor holds, soon after video starts or once the packer has caught
        # up after a hold
        self.fill_level_tolerance = settings.get("fill_level_tolerance", 0)
        self.toggle_start = 0
        self.ready_changes = [(0, self.response_mode)]
        self.queue = []
        self.responses = []
        self.reads = []
        self.read_cycles = []
        self.event_cycles = []
        self.ignore_cycles = 0
        self.state = "hunt"
        self.link_msa = None
        self.link_depth = 8
        self.last_bs_vblank = False
        self.vbid_index = 0
        self.reset_line()

        # core domain
        self.core = {address: REG_RESET[address] for address in CONFIG_REGISTERS}
        self.frl_active_changed = 0
        self.core_msa = None
        self.msa_blocked = False
        self.video_running = False
        self.video_ever_ran = False
        self.frames = []
        self.current = None
        self.stop_cycles = []
        self.core_busy_until = -1
        self.infoframe_store = {}
        self.audio_items = []
        self.uncertain_windows = []
        self.timestamp = None
        self.acr_intervals = []
        self.acr_open = None
        self.link_resets = []
        self.core_resets = []
        self.core_reset_holds = []
        self.stall_start = None
        self.underflow_status = "clear"
        self.msa_cycle = 0
        self.request_cycle = None
        self.waiting = []
        self.hold = None
        self.long_holds = []
        self.long_hold_end = None
        self.playback_lines = 0
        self.video_ran_until = None
        self.store_full_until = -1
        self.audio_overflow_unknown = False

    # Time helpers
    def ns_to_cycles(self, ns):
        return int(ns * 1000000 // self.link_period_fs) + 1

    def cycle_ns(self, cycle):
        return cycle * self.link_period_fs / 1e6

    def window_cycles(self, window_log2):
        return ((1 << window_log2) * self.core_period_fs) // self.link_period_fs + 1

    # Status events
    def count(self, address, status_bit):
        self.registers[address] = min(self.registers[address] + 1, 0xFFFF)
        self.registers[REG_STATUS] |= status_bit
        self.event_cycles.append((self.cycle, (address, REG_STATUS)))

    def reset_line(self):
        self.packet = None
        self.lane_bits = [[] for _ in range(4)]
        self.line_words = 0
        self.line_data_cycles = 0
        self.line_frame_start = False

    # Stream input
    def run(self, records):
        for record in records:
            kind = record[0]
            if kind == "cycle":
                _, count, valid, control, data = record
                for _ in range(count):
                    self.link_cycle(valid, control, data)
            elif kind == "link_reset":
                self.link_reset(record[1])
            elif kind == "core_reset":
                self.core_reset(record[1])
            elif kind == "rsp_ready":
                self.response_mode = record[1]
                self.toggle_start = self.cycle
                self.ready_changes.append((self.cycle, record[1]))
            elif kind == "ready_hold":
                self.ready_hold(record[1])
            elif kind in ("pcs_rate", "ready_miss", "ready_extra", "figure_time", "note"):
                pass
            elif kind == "end":
                self.finish()
            else:
                raise ModelError("unknown record %r" % (record,))
        self.check_reads()
        self.check_queue_timing()

    def ready_in_cycle(self, cycle, mode, toggle_start):
        if mode == 0:
            return True
        if mode == 1:
            return (cycle - toggle_start) % 2 == 0
        return False

    def link_cycle(self, valid, control, data):
        if self.queue and self.ready_in_cycle(self.cycle, self.response_mode, self.toggle_start):
            self.responses.append(self.queue.pop(0))
        if self.ignore_cycles:
            self.ignore_cycles -= 1
        elif valid:
            if self.stall_start is not None:
                self.stall_end()
            self.symbol(control, data)
        elif self.stall_start is None and self.line_missing_words():
            self.stall_start = self.cycle
        self.cycle += 1

    # Classify one valid cycle
    def symbol(self, control, data):
        lanes = [(data >> (8 * lane)) & 0xFF for lane in range(4)]
        if control == 0:
            self.data_cycle(lanes, data)
            return
        if control != 0xF or len(set(lanes)) != 1 or lanes[0] not in CONTROL_SYMBOLS:
            if self.state != "blank":
                raise ModelError("malformed cycle in state %s at cycle %d" % (self.state, self.cycle))
            self.count(REG_MALFORMED, STATUS_MALFORMED)
            return
        self.control_cycle(CONTROL_SYMBOLS[lanes[0]])

    def control_cycle(self, name):
        state = self.state
        if name == "BS":
            if state in ("packet_header", "packet_payload", "packet_end"):
                self.packet_malformed()
            elif state in ("pixel", "stuffing"):
                self.end_line()
            elif state == "vbid":
                raise ModelError("BS inside the VB-ID bytes at cycle %d" % self.cycle)
            self.state = "vbid"
            self.vbid_index = 0
            return
        if state == "hunt":
            return

        # A control symbol before the last payload word drops the packet. Whether an SS or BE there also starts
        # a packet or a line is not specified, so only the others are modelled.
        if state in ("packet_header", "packet_payload") and name not in ("SS", "BE"):
            self.packet_malformed()
            self.state = "blank"
            return
        if state == "discard":
            if name == "SE":
                self.state = "blank"
            return
        if state == "blank":
            if name == "BF":
                return
            if name == "SS":
                self.packet = {"header": None, "words": [], "first_word": None}
                self.state = "packet_header"
                return
            if name == "BE":
                self.start_line()
                return
        elif state == "packet_end" and name == "SE":
            self.end_packet()
            return
        elif state == "pixel" and name == "FS":
            self.state = "stuffing"
            return
        elif state == "stuffing":
            if name == "FE":
                self.state = "pixel"
            elif name != "BF":
                raise ModelError("%s inside stuffing at cycle %d" % (name, self.cycle))
            return
        raise ModelError("%s in state %s at cycle %d has no tested outcome" % (name, state, self.cycle))

    def data_cycle(self, lanes, data):
        state = self.state
        if state == "vbid":
            if len(set(lanes)) != 1:
                raise ModelError("VB-ID bytes differ between lanes")
            if self.vbid_index == 0:
                self.vbid(lanes[0])
            self.vbid_index += 1
            if self.vbid_index == 3:
                self.state = "blank"
        elif state == "packet_header":
            self.packet["header"] = lanes
            if bch_parity(lanes[0:3]) != lanes[3]:
                self.count(REG_HEADER_ERRORS, STATUS_HEADER_ERROR)
                self.packet = None
                self.state = "discard"
            elif lanes[2] < 1 or lanes[2] > 16:
                self.packet_malformed()
                self.state = "discard"
            else:
                self.state = "packet_payload"
        elif state == "packet_payload":
            if not self.packet["words"]:
                self.packet["first_word"] = self.cycle
            self.packet["words"].append(data)
            if len(self.packet["words"]) == self.packet["header"][2]:
                self.state = "packet_end"
        elif state == "packet_end":
            # Payload past the header's length drops the packet; the rest of it is skipped up to its SE
            self.packet_malformed()
            self.state = "discard"
        elif state == "pixel":
            self.pixel_cycle(lanes)

    def vbid(self, value):
        self.last_bs_vblank = bool(value & 1)
        if value & 0x8:
            self.queue_event("video stop")
            self.video_stop("no video flag")

    def packet_malformed(self):
        self.count(REG_MALFORMED, STATUS_MALFORMED)
        self.packet = None

    # Packet complete with its SE
    def end_packet(self):
        packet = self.packet
        self.packet = None
        self.state = "blank"
        packet_type, hb1, length = packet["header"][0:3]
        words = packet["words"]
        if packet_type in (PACKET_MSA, PACKET_AUDIO, PACKET_TIMESTAMP, PACKET_INFOFRAME):
            self.queue_event("packet")
        shapes = {
            PACKET_MSA: ((0,), 8),
            PACKET_TIMESTAMP: ((0,), 2),
            PACKET_WRITE: ((0,), 2),
            PACKET_READ: ((0,), 1),
        }
        if packet_type == PACKET_INFOFRAME:
            good = length == 8
        elif packet_type == PACKET_AUDIO:
            good = hb1 in (1, 7) and length == hb1 + 1
        elif packet_type in shapes:
            good = hb1 in shapes[packet_type][0] and length == shapes[packet_type][1]
        else:
            return
        if not good:
            self.packet_malformed()
            return
        if packet_type == PACKET_WRITE:
            self.register_write(words[0] & 0xFFFF, words[1])
        elif packet_type == PACKET_READ:
            self.register_read(words[0] & 0xFFFF)
        elif packet_type == PACKET_MSA:
            self.msa_packet(words)
        elif packet_type == PACKET_AUDIO:
            self.audio_packet(words, packet["first_word"])
        elif packet_type == PACKET_TIMESTAMP:
            self.timestamp_packet(words)
        else:
            self.infoframe_received(hb1, words)

    # Register file
    def register_write(self, address, data):
        if address == REG_CONTROL:
            self.registers[address] = data & 0x3
        elif address == REG_FRL_CONFIG:
            if (data & 0xF) not in FRL_RATES:
                return
            self.registers[address] = data & 0x1F
        elif address == REG_FILL_TARGET:
            value = data & 0xFFF
            if value < 16 or value > 1984:
                return
            self.registers[address] = value
        elif address == REG_STATUS:
            self.registers[address] &= ~(data & 0xFE)
            if data & STATUS_BUFFER_UNDERFLOW:
                self.underflow_status = "unknown" if self.video_ever_ran else "clear"
            if data & STATUS_AUDIO_OVERFLOW:
                self.audio_overflow_unknown = False
            return
        elif address in (REG_HEADER_ERRORS, REG_MALFORMED):
            self.registers[address] = 0
            return
        elif address == REG_AUDIO_N:
            self.registers[address] = data & 0xFFFFF
        elif address == REG_AUDIO_WINDOW:
            value = data & 0x1F
            if value < 10 or value > 20:
                return
            self.registers[address] = value
        elif address == REG_SCRATCH:
            self.registers[address] = data & 0xFFFFFFFF
            return
        else:
            return
        self.config_copy()

    # Configuration copy to the core, all five values at once
    def config_copy(self):
        was_enabled = self.core[REG_CONTROL] & 1
        audio_was_enabled = bool(self.core[REG_CONTROL] & 2)
        for address in CONFIG_REGISTERS:
            self.core[address] = self.registers[address]
        self.frl_active_changed = self.cycle
        if was_enabled and not self.core[REG_CONTROL] & 1:
            self.video_stop("video disabled")
        if audio_was_enabled != bool(self.core[REG_CONTROL] & 2):
            self.mark_uncertain(self.cycle, self.cycle + self.ns_to_cycles(self.RESTART_NS))
        self.update_acr()

    def register_read(self, address):
        self.read_cycles.append((self.cycle, address))
        value = self.registers.get(address, 0)
        mask = 0xFFFFFFFF
        tolerance = 0
        if address == REG_STATUS:
            if self.audio_overflow_unknown:
                raise ModelError("STATUS read after an audio store overflow of uncertain outcome")
            value &= ~STATUS_STREAM_ACTIVE
            if self.video_ever_ran:
                mask &= ~STATUS_STREAM_ACTIVE
            if self.underflow_status == "unknown":
                mask &= ~STATUS_BUFFER_UNDERFLOW
        elif address == REG_FILL_LEVEL and self.video_ever_ran:
            if self.fill_level_tolerance and self.video_running:
                value = self.core[REG_FILL_TARGET]
                tolerance = self.fill_level_tolerance
            else:
                mask = 0
        elif address == REG_AUDIO_CTS:
            value, mask, tolerance = self.audio_cts_read()
        elif address == REG_FRL_ACTIVE:
            value = self.core[REG_FRL_CONFIG] & 0x1F
            if self.cycle - self.frl_active_changed < self.FRL_ACTIVE_SETTLE:
                mask = 0

        # Show the last copy from the core while a core reset lasts
        for begin, end, held in self.core_reset_holds:
            if begin <= self.cycle <= end and address in held:
                value, mask, tolerance = held[address]
        self.reads.append((self.cycle, (value & mask, mask, tolerance)))
        if len(self.queue) >= RESPONSE_QUEUE_DEPTH:
            self.registers[REG_STATUS] |= STATUS_RESPONSE_DROPPED
            self.event_cycles.append((self.cycle, (REG_STATUS,)))
            return
        self.queue.append((value & mask, mask, tolerance))

    # AUDIO_CTS is exact only before any ACR or after several windows of one setting
    def audio_cts_read(self):
        resets = self.link_resets + self.core_resets
        if not self.acr_intervals and self.acr_open is None and not resets:
            return 0, 0xFFFFFFFF, 0
        if self.acr_open is not None:
            start, parameters, _, _ = self.acr_open
            n, cts, window, _ = parameters
            settled = start + 3 * self.window_cycles(window)
            if self.cycle > settled and not [c for c in resets if c >= start]:
                return cts, 0xFFFFF, 1
        return 0, 0, 0

    # Link reset
    def link_reset(self, cycles):
        if cycles < 4:
            raise ModelError("link reset shorter than four cycles")
        start = self.cycle
        self.link_resets.append(start)
        self.frl_active_changed = start + cycles
        self.video_stop("link reset")

        # the core forgets held infoframes and the last timestamp
        self.infoframe_store = {}
        self.close_acr()
        self.timestamp = None
        self.registers = dict(REG_RESET)
        self.core_reset_holds = []
        self.audio_overflow_unknown = False
        if self.underflow_status == "set":
            self.underflow_status = "unknown"
        self.queue = []
        self.state = "hunt"
        self.stall_start = None
        self.link_msa = None
        self.link_depth = 8
        self.last_bs_vblank = False
        self.reset_line()
        self.cycle += cycles
        self.ignore_cycles = 2
        self.mark_uncertain(start, self.cycle + 2)

    # Core reset: the link stream runs on, only the core state goes
    def core_reset(self, core_cycles):
        if core_cycles < 4:
            raise ModelError("core reset shorter than four cycles")
        start = self.cycle
        length = core_cycles * self.core_period_fs // self.link_period_fs + 1

        # Keep the settled FRL_ACTIVE and AUDIO_CTS until shortly before the reset ends, when the copy after it can
        # arrive
        held = {}
        if start - self.frl_active_changed >= self.FRL_ACTIVE_SETTLE:
            held[REG_FRL_ACTIVE] = (self.core[REG_FRL_CONFIG] & 0x1F, 0xFFFFFFFF, 0)
        cts = self.audio_cts_read()
        if cts[1]:
            held[REG_AUDIO_CTS] = cts
        self.core_reset_holds.append((start, start + length - self.FRL_ACTIVE_SETTLE, held))
        self.core_resets.append(start)
        self.frl_active_changed = start + length
        self.video_stop("core reset")
        self.core_msa = None
        self.msa_blocked = False
        self.infoframe_store = {}
        self.close_acr()
        self.timestamp = None
        for address in CONFIG_REGISTERS:
            self.core[address] = self.registers[address]
        self.core_busy_until = start + length + self.ns_to_cycles(self.RESTART_NS)
        self.mark_uncertain(start, self.core_busy_until)

    def mark_uncertain(self, start, end):
        begin = start - self.ns_to_cycles(self.AUDIO_FLIGHT_NS)
        for item in self.audio_items:
            if item["cycle"] >= begin:
                item["certain"] = False
        self.uncertain_windows.append((begin, end))

    def in_uncertain(self):
        return any(begin <= self.cycle <= end for begin, end in self.uncertain_windows)

    def core_available(self, what):
        if self.cycle <= self.core_busy_until:
            raise ModelError("%s while the core leaves reset (cycle %d)" % (what, self.cycle))

    # Lines and pixels
    def start_line(self):
        if self.link_msa is None:
            raise ModelError("active line before any valid MSA")
        self.reset_line()
        self.line_frame_start = self.last_bs_vblank
        self.state = "pixel"

    def pixel_cycle(self, lanes):
        self.line_data_cycles += 1
        for lane in range(4):
            self.lane_bits[lane].extend((lanes[lane] >> (7 - bit)) & 1 for bit in range(8))
        self.emit_words(pad=False)

    # Assemble four-pixel words from the lane bit streams
    def emit_words(self, pad):
        depth = self.link_depth
        bits_per_pixel = 3 * depth
        component_mask = (1 << depth) - 1
        total = self.link_msa.hwidth // 4
        while self.line_words < total:
            end = (self.line_words + 1) * bits_per_pixel
            if not pad and min(len(bits) for bits in self.lane_bits) < end:
                return
            pixels = []
            for lane in range(4):
                bits = self.lane_bits[lane][end - bits_per_pixel:end]
                if len(bits) < bits_per_pixel:
                    if bits:
                        raise ModelError("short line ends inside a pixel")
                    pixels.append(0)
                    continue
                value = 0
                for bit in bits:
                    value = (value << 1) | bit
                pixels.append(pixel_value((value >> (2 * depth)) & component_mask,
                                          (value >> depth) & component_mask, value & component_mask, depth))
            self.word(pixels, self.line_frame_start and self.line_words == 0)
            self.line_words += 1

    def end_line(self):
        bits_needed = self.link_msa.hwidth // 4 * 3 * self.link_depth
        cycles_needed = (bits_needed + 7) // 8
        if self.line_data_cycles < cycles_needed:
            self.emit_words(pad=True)
            self.count(REG_MALFORMED, STATUS_MALFORMED)
        elif self.line_data_cycles > cycles_needed:
            self.count(REG_MALFORMED, STATUS_MALFORMED)
        self.queue_event("line end")
        self.reset_line()

    # Core side of the video stream
    def word(self, pixels, frame_first):
        if self.cycle <= self.core_busy_until:
            if frame_first:
                raise ModelError("frame start while the core leaves reset")
            return
        if frame_first:
            self.frame_start()
        frame = self.current
        if frame is None:
            return
        frame.words.append(pixels)
        frame.word_cycles.append(self.cycle)
        if len(frame.words) > frame.words_needed():
            raise ModelError("stream frame longer than its MSA")

        # Count the words from the first frame that video can begin on
        first = self.waiting[0] if self.waiting else frame
        buffered = len(frame.words) + sum(len(held.words) for held in self.waiting)

        # Bound the cycle at which the output starts on this frame's words
        if first.earliest_read is None and (frame.started or buffered >= self.core[REG_FILL_TARGET]):
            first.earliest_read = self.cycle - FIFO_ENTRIES
            if frame.started:
                frame.earliest_read = max(frame.earliest_read, frame.start_window[0])
                frame.latest_read = frame.start_window[1]
            else:
                first.latest_read = max(self.cycle + FIFO_ENTRIES, self.packer_joined())
        if not frame.started and buffered >= self.core[REG_FILL_TARGET] + self.START_SLACK_WORDS:
            self.begin_video()
        if frame.started:
            self.check_overflow(frame)
        if frame is self.current and frame.started:
            self.check_underflow(frame)

    # The packer joins within a super block of the MSA, so a frame buffered well after it starts at once. Where video
    # begins on frames buffered before the last MSA, the bound runs from the first valid MSA since the stop, because
    # the request rises then and stays high, and the packer joins a gap super block at any position at a video start.
    def packer_joined(self):
        if not self.waiting:
            return self.msa_cycle + self.ns_to_cycles(self.START_LATE_NS) + self.super_block_cycles()
        since = self.cycle if self.request_cycle is None else self.request_cycle
        return since + self.ns_to_cycles(self.START_LATE_NS)

    # Begin video on the first buffered frame. Frames buffered behind it follow it in one playback.
    def begin_video(self):
        previous = None
        for frame in self.waiting + [self.current]:
            frame.started = True
            frame.lines_before = 0
            if previous is not None:
                frame.continues = True
                frame.lines_before = previous.lines_before + previous.msa.vheight
                frame.start_window, frame.empty_at_start = self.next_frame_start(previous)
                if frame.word_cycles:
                    frame.earliest_read = max(frame.word_cycles[0] - FIFO_ENTRIES, frame.start_window[0])
                    frame.latest_read = frame.start_window[1]
            previous = frame
        for frame in self.waiting:
            self.close_frame(frame, "complete")
        self.waiting = []
        self.video_running = True
        self.video_ever_ran = True
        if self.underflow_status == "clear":
            self.underflow_status = "unknown"

    # Frames buffered while video has not begun, the current one included, and their words
    def held_frames(self):
        frames = list(self.waiting)
        if self.current is not None and not self.current.started:
            frames.append(self.current)
        return frames, sum(len(frame.words) for frame in frames)

    def frame_start(self):
        recent = [c for c in self.stop_cycles if self.cycle - c < self.STOP_CLEARANCE_CYCLES]
        if recent:
            raise ModelError("frame start at cycle %d too close to a stop at %d" % (self.cycle, recent[-1]))
        if self.long_hold_end is not None and self.cycle - self.long_hold_end < self.STOP_CLEARANCE_CYCLES:
            raise ModelError("frame start at cycle %d inside a ready hold beyond the bound" % self.cycle)
        frame = self.current
        self.current = None
        if frame is not None and not frame.started:
            if len(frame.words) != frame.words_needed():
                raise ModelError("frame shorter than FILL_TARGET words")
            self.waiting.append(frame)
        elif frame is not None:
            if len(frame.words) != frame.words_needed():
                raise ModelError("stream frame shorter than its MSA while video runs")
            if frame.overflow_possible is not None:
                raise ModelError("frame ends with a rate-buffer overflow of uncertain outcome")
            self.close_frame(frame, "complete")
            self.playback_lines = frame.lines_before + frame.msa.vheight
        msa = self.core_msa
        if msa is None or self.msa_blocked or not self.core[REG_CONTROL] & 1:
            self.close_held()
            self.stop_running()
            return
        previous = frame
        frame = OutputFrame(msa, self.cycle, msa.line_period_fs(self.link_period_fs))
        frame.started = self.video_running
        frame.continues = self.video_running
        frame.lines_before = self.playback_lines if self.video_running else 0
        frame.fill_target = self.core[REG_FILL_TARGET]
        frame.held_infoframes = self.held_infoframes()
        if frame.continues:
            frame.start_window, frame.empty_at_start = self.next_frame_start(previous)
        self.current = frame

    def close_frame(self, frame, how, minimum_words=None):
        groups, last_video, finished = frame.groups(len(frame.words))
        if how == "complete":
            minimum = len(groups)
        elif how == "maybe":
            minimum = 0
        else:
            sure = max(0, minimum_words)
            minimum = frame.groups(sure)[1] if sure else 0
        self.frames.append({"frame": frame, "groups": groups, "minimum": minimum, "finished": finished})

    def stop_running(self):
        if self.video_running:
            self.video_ran_until = self.cycle
        self.video_running = False
        self.request_cycle = None

    # Frames held before video begin may have begun to play when the stop came near FILL_TARGET words
    def close_held(self):
        frames, buffered = self.held_frames()
        if buffered >= self.core[REG_FILL_TARGET] - self.START_SLACK_WORDS:
            for frame in frames:
                self.close_frame(frame, "maybe")
        self.waiting = []
        if self.current in frames:
            self.current = None

    def video_stop(self, reason):
        self.stop_cycles.append(self.cycle)
        self.stop_running()
        if self.waiting or (self.current is not None and not self.current.started):
            self.close_held()
            return
        frame = self.current
        self.current = None
        if frame is None:
            return
        if frame.overflow_possible is not None:
            raise ModelError("%s meets a rate-buffer overflow of uncertain outcome" % reason)
        limit = self.cycle - self.lag_cycles(frame.msa)
        shown = sum(1 for cycle in frame.word_cycles if cycle <= limit)
        # Video held back for gap super blocks has left by the end of its line, so it counts only before the last
        # word's line has surely ended
        least = self.output_words(frame, frame.latest_read, False)
        if least < len(frame.words):
            least -= self.held_back_words(frame.msa)
        self.close_frame(frame, "cut", min(shown, max(0, int(least))))

        # A frame received whole may be followed by the next regenerated frame start before the stop arrives,
        # which cannot come sooner than a frame period after the frame's first word
        msa = frame.msa
        frame_cycles = msa.vtotal * msa.line_period_fs(self.link_period_fs) * (1 - TRIM_RANGE) / self.link_period_fs
        if len(frame.words) == frame.words_needed() and self.cycle > frame.word_cycles[0] + frame_cycles:
            self.tail_frame_start(msa)

    def tail_frame_start(self, msa):
        tail = OutputFrame(msa, self.cycle, 0)
        tail.held_infoframes = self.held_infoframes()
        self.frames.append({"frame": tail, "groups": [line_group(True, msa.vheight > 0, 0, msa.hwidth)],
                            "minimum": 0, "finished": False})

    # Window of the next regenerated frame start, and whether the reads of this frame have ended by now. Each
    # regenerated frame is vtotal lines at a period within the trim that the fill monitor can have reached, from its
    # own frame start and not from the stream's, so a frame sent ahead of its regenerated time waits in the buffer.
    # Reads may trail their line by up to a super block, or longer after a ready hold.
    def next_frame_start(self, frame):
        msa = frame.msa
        increment, modulus, _ = accumulator_terms(msa.mvid, msa.nvid)
        step = max(1, increment >> 10)
        steps = min(16, frame.lines_before + msa.vheight)
        slower = steps if frame.fill_target >= 32 else 0
        wrap = Fraction(modulus * self.core_period_fs, increment * self.link_period_fs)
        line = wrap * msa.htotal / 4
        shortest = line * increment / (increment + steps * step)
        longest = line * increment / (increment - slower * step)
        early, late = frame.start_window or (frame.earliest_read, frame.latest_read)
        window = (int(early + msa.vtotal * shortest - wrap) - 2, int(late + msa.vtotal * longest + wrap) + 2)
        read_end = late + msa.vheight * longest + wrap + self.super_block_cycles()
        held = any(end >= early for _, end, _ in self.long_holds)
        return window, read_end <= self.cycle and not held

    # Longest time from a word's arrival to its video groups on tx_chars
    def lag_cycles(self, msa):
        return output_lag_cycles(msa.htotal, msa.hwidth, msa.mvid, msa.nvid, self.core[REG_FILL_TARGET],
                                 self.link_period_fs, frl_step(self.core[REG_FRL_CONFIG]))

    # A stall is a stretch of cycles with rx_valid low inside an active line that still owes words
    def line_missing_words(self):
        return (self.state in ("pixel", "stuffing") and self.link_msa is not None
                and self.line_words < self.link_msa.hwidth // 4)

    # A stall longer than the buffered video lasts empties the rate buffer while a word is due: every word received
    # before it is sent, then a gap group, and video stops until the next frame start
    def stall_end(self):
        start = self.stall_start
        length = self.cycle - start
        self.stall_start = None
        if length <= self.STALL_HARMLESS_CYCLES:
            return
        frame = self.current
        if frame is None:
            return
        if not frame.started or length <= self.lag_cycles(frame.msa):
            raise ModelError("stall of %d cycles at cycle %d has an uncertain outcome" % (length, start))
        self.stop_cycles.append(self.cycle)
        self.stop_running()
        self.current = None
        groups, _, _ = frame.groups(len(frame.words))
        self.frames.append({"frame": frame, "groups": groups, "minimum": len(groups), "finished": False})
        self.registers[REG_STATUS] |= STATUS_BUFFER_UNDERFLOW
        self.underflow_status = "set"
        self.event_cycles.append((start, (REG_STATUS,)))
        self.event_cycles.append((self.cycle, (REG_STATUS,)))

    # Words read by the output between a start time and now, at most and at least. The output reads only in the
    # active part of its lines, at the MSA rate within the fill monitor's trim.
    def output_words(self, frame, since, most):
        msa = frame.msa
        increment, modulus, _ = accumulator_terms(msa.mvid, msa.nvid)
        per_cycle = Fraction(increment, modulus) * self.link_period_fs / self.core_period_fs
        elapsed = self.cycle - since
        if elapsed <= 0:
            return 0
        if most:
            return elapsed * per_cycle * (1 + TRIM_RANGE) + 4
        active = Fraction(msa.hwidth, msa.htotal)
        return max(0, elapsed * per_cycle * (1 - TRIM_RANGE) * active - (msa.htotal - msa.hwidth) // 4 - 8)

    # Where gap super blocks fall in active lines, the packer holds a line's reads back until late in the line, and
    # the high-fill term bounds the fill that this adds
    def held_back_words(self, msa):
        step = frl_step(self.core[REG_FRL_CONFIG])
        acr_term = bool(self.core[REG_CONTROL] & 2) and self.core[REG_AUDIO_WINDOW] < least_audio_window(step)
        line = Fraction(25 * msa.htotal * msa.nvid, 18 * msa.mvid)
        fill_target = self.core[REG_FILL_TARGET]
        if not active_gaps(msa.htotal, msa.hwidth, line, fill_target, step, acr_term):
            return 0
        wraps = Fraction(SUPER_BLOCK_GROUPS * 81, step) * msa.htotal / (4 * line)
        above = (FILL_HIGH_WORDS + wraps - fill_target - fill_margin(msa.htotal, msa.vtotal, msa.vheight)
                 - (msa.htotal - msa.hwidth) // 4)
        return min(msa.hwidth // 4, max(0, int(above) + 1))

    # A stream faster than its MSA, or a frame sent ahead of its regenerated time, fills the rate buffer. Once it
    # holds 2,048 words, the writes wait, the crossing FIFO fills, and its next entry is dropped: video stops and only
    # words received before the drop can be shown.
    def check_overflow(self, frame):
        # Words held when the FIFO drops an entry: the buffer, the FIFO with its head register, the write holding
        # register
        held = RATE_BUFFER_WORDS + FIFO_ENTRIES + 2
        arrived = len(frame.words)

        # Count exactly while nothing of the frame can have been read from a buffer that was empty at its first word
        exact = self.exact_fill(frame)
        if exact and arrived + frame.queued_events <= held:
            return
        least = self.output_words(frame, frame.latest_read, False)
        if frame.overflow_possible is None and (exact or arrived - least >= held - 4):
            frame.overflow_possible = arrived
        if not exact and arrived - self.output_words(frame, frame.earliest_read, True) <= held + 4:
            return
        shown_at_least = max(0, frame.overflow_possible - held - 8)
        groups, _, _ = frame.groups(arrived)
        minimum = frame.groups(shown_at_least)[1] if shown_at_least else 0
        self.frames.append({"frame": frame, "groups": groups, "minimum": minimum, "finished": False})
        self.stop_cycles.append(self.cycle)
        self.stop_running()
        self.current = None
        self.registers[REG_STATUS] |= STATUS_FIFO_OVERFLOW
        self.event_cycles.append((self.cycle, (REG_STATUS,)))

    # Nothing of the frame read yet, from an empty buffer
    def exact_fill(self, frame):
        return frame.empty_at_start and self.cycle < frame.earliest_read

    # An event behind a full rate buffer takes a FIFO entry, and is counted where the fill is exact
    def queue_event(self, what):
        frame = self.current
        if frame is None or not frame.started or len(frame.words) <= RATE_BUFFER_WORDS or not self.exact_fill(frame):
            return
        if what == "packet":
            raise ModelError("packet behind a full rate buffer at cycle %d" % self.cycle)
        frame.queued_events += 1
        self.check_overflow(frame)

    # A stream slower than its MSA empties the rate buffer while a word is due. Every word written before then has
    # been sent, and video stops until the next frame start. A stream at its MSA rate stays close to this bound
    # with a small FILL_TARGET, so only the sure case is told apart, and the possible one only bounds what is shown.
    def check_underflow(self, frame):
        arrived = len(frame.words)
        read_least = self.output_words(frame, frame.latest_read, False)
        if read_least + frame.msa.hwidth // 4 > frame.words_needed():
            return
        if frame.underflow_possible is None and self.output_words(frame, frame.earliest_read, True) >= arrived - 24:
            frame.underflow_possible = arrived
        if read_least <= arrived + 2:
            return
        shown_at_least = max(0, frame.underflow_possible - 24)
        groups, _, _ = frame.groups(arrived)
        minimum = frame.groups(shown_at_least)[1] if shown_at_least else 0
        self.frames.append({"frame": frame, "groups": groups, "minimum": minimum, "finished": False})
        self.stop_cycles.append(self.cycle)
        self.stop_running()
        self.current = None
        self.registers[REG_STATUS] |= STATUS_BUFFER_UNDERFLOW
        self.underflow_status = "set"
        self.event_cycles.append((self.cycle, (REG_STATUS,)))

    def super_block_cycles(self):
        step = frl_step(self.core[REG_FRL_CONFIG])
        return SUPER_BLOCK_GROUPS * 81 * self.core_period_fs // (step * self.link_period_fs) + 1

    def msa_packet(self, words):
        msa = Msa(words)
        if not msa.valid():
            self.count(REG_MALFORMED, STATUS_MALFORMED)
            self.core_available("invalid MSA")
            self.msa_blocked = True
            self.request_cycle = None
            return
        self.core_available("MSA")
        if self.request_cycle is None:
            self.request_cycle = self.cycle
        self.held_change(msa)
        self.link_msa = msa
        self.link_depth = msa.depth
        self.core_msa = msa
        self.msa_cycle = self.cycle
        self.msa_blocked = False

    # A change while stopped releases the frame start that the rate buffer holds, so frames held then are never
    # shown. Once video has surely begun on them, the change waits for the frame after it as in a running stream.
    def held_change(self, msa):
        frames, buffered = self.held_frames()
        if not frames or self.core_msa is None or same_msa(msa, self.core_msa):
            return

        # Drop the held frames, since video begins only on FILL_TARGET words
        if buffered < self.core[REG_FILL_TARGET]:
            self.waiting = []
            if self.current in frames:
                self.current = None
            return

        # Begin on them once the packer has surely joined. The change crosses the FIFO behind their words, so the
        # begin comes first.
        if self.cycle >= self.packer_joined():
            self.begin_video()
            return
        raise ModelError("MSA change at cycle %d while buffered frames wait for video begin" % self.cycle)

    # Infoframes held at an output frame start; one that a reset may have dropped must have been sent again
    def held_infoframes(self):
        held = []
        for key in sorted(self.infoframe_store):
            parts, cycle = self.infoframe_store[key]
            if any(begin <= cycle <= end for begin, end in self.uncertain_windows):
                raise ModelError("frame start uses an infoframe that a reset may have dropped")
            held.append(parts)
        return held

    # Audio, timestamps and infoframes
    def audio_packet(self, words, first_word):
        self.core_available("audio sample set")
        if not self.core[REG_CONTROL] & 2:
            return
        item = {"cycle": self.cycle, "parts": island_parts(audio_sample_packet(words)),
                "certain": not self.in_uncertain(), "channels": len(words), "alone": False}
        hold = self.hold
        if hold is not None and hold["start"] <= first_word <= hold["end"]:
            if not self.store_in_hold(hold, item):
                return
        elif hold is not None and first_word < hold["start"] <= self.cycle:
            raise ModelError("sample set at cycle %d straddles the start of a ready hold" % self.cycle)
        elif self.cycle <= self.store_full_until:
            raise ModelError("sample set at cycle %d while the store may still be full" % self.cycle)
        self.audio_items.append(item)

    # tx_ready held low for a number of core cycles, from one of the next two core cycles on
    def ready_hold(self, core_cycles):
        start = self.cycle + 2
        end = self.cycle + core_cycles * self.core_period_fs // self.link_period_fs - 1
        drain = self.ns_to_cycles(self.STORE_DRAIN_NS)
        recent = sum(1 for item in self.audio_items if item["cycle"] > self.cycle - drain)
        self.hold = {"start": start, "end": end, "sets": 0, "channels": None, "before": recent}

        # Line groups wait during the hold, and the video owed then goes out ahead of everything else until the
        # packer has caught up. Line periods over that time are not checked, and ACRs that wait may be replaced.
        msa = self.core_msa
        if core_cycles > self.SHORT_HOLD_CYCLES and msa is not None:
            increment, modulus, _ = accumulator_terms(msa.mvid, msa.nvid)
            groups = 2 * Fraction(increment, modulus) * (1 + TRIM_RANGE)
            slots = Fraction(frl_step(self.core[REG_FRL_CONFIG]), 81) * Fraction(500, SUPER_BLOCK_GROUPS)
            if slots - groups < Fraction(1, 20):
                raise ModelError("ready hold in video that leaves the packer no room to catch up")
            catch_up = core_cycles * groups / (slots - groups) * self.core_period_fs // self.link_period_fs
            self.long_holds.append((start, end + int(catch_up), self.lag_cycles(msa)))
        self.hold_beyond_bound(start, end, core_cycles)

    # A hold beyond the bound cuts the video when a third line group arrives while two wait: the frame ends with
    # what was sent before the hold, STATUS.line_overflow is set, and video restarts at the next frame start. The
    # cut is told only where the hold covers three line starts after the first cycles that it blocks, with lines
    # lengthened by the largest trim (M down 16 steps), and the rate buffer has room until then. A hold between the
    # bound and that length, or a frame start inside the hold, is refused.
    def hold_beyond_bound(self, start, end, core_cycles):
        frame = self.current
        msa = frame.msa if frame is not None else self.core_msa
        if msa is None:
            return
        step = frl_step(self.core[REG_FRL_CONFIG])
        acr_term = bool(self.core[REG_CONTROL] & 2) and self.core[REG_AUDIO_WINDOW] < least_audio_window(step)
        bound, line, buffer_term = ready_hold_bound(msa.htotal, msa.hwidth, msa.mvid, msa.nvid,
                                                    self.core[REG_FILL_TARGET], step, acr_term, msa.vtotal,
                                                    msa.vheight)
        if core_cycles + 2 * pcs_longest_gap(frl_step(self.core[REG_FRL_CONFIG])) <= bound:
            return
        self.long_hold_end = end
        if frame is None and not self.video_running:
            return
        if frame is None or not frame.started:
            raise ModelError("ready hold beyond the bound while video starts")
        cut_by = 3 * line * Fraction(64, 63) + LINE_ISSUE_CYCLES
        if core_cycles < cut_by:
            raise ModelError("ready hold of %d cycles beyond the bound of %d has an uncertain outcome"
                             % (core_cycles, bound))
        if cut_by > buffer_term:
            raise ModelError("ready hold of %d cycles may fill the rate buffer before it cuts the video" % core_cycles)
        limit = start - self.lag_cycles(msa)
        if frame.word_cycles[0] > limit:
            raise ModelError("ready hold beyond the bound too soon after a frame start")
        self.close_frame(frame, "cut", sum(1 for cycle in frame.word_cycles if cycle <= limit))
        self.current = None
        self.stop_running()
        cut = start + int(cut_by * self.core_period_fs // self.link_period_fs) + 1
        self.stop_cycles.append(cut)
        self.registers[REG_STATUS] |= STATUS_LINE_OVERFLOW
        self.event_cycles.append((cut, (REG_STATUS,)))

    # No island part leaves during a hold, so sets that reach the core in it only fill the sample store. The store
    # holds 256 rows of two samples, and the builder can hold one more set. Returns whether the set is kept.
    def store_in_hold(self, hold, item):
        rows = 4 if item["channels"] == 8 else 1
        if hold["channels"] not in (None, item["channels"]):
            raise ModelError("sample sets of two sizes in one ready hold")
        hold["channels"] = item["channels"]
        hold["sets"] += 1
        capacity = AUDIO_STORE_ROWS // rows
        if hold["sets"] + hold["before"] <= capacity:
            return True
        if hold["before"]:
            raise ModelError("ready hold fills a sample store that may not be empty")
        self.store_full_until = hold["end"] + self.ns_to_cycles(self.STORE_DRAIN_NS)
        self.event_cycles.append((self.cycle, (REG_STATUS,)))
        if hold["sets"] == capacity + 1:
            item["certain"] = False
            item["alone"] = True
            self.audio_overflow_unknown = not self.registers[REG_STATUS] & STATUS_AUDIO_OVERFLOW
            return True
        self.registers[REG_STATUS] |= STATUS_AUDIO_OVERFLOW
        self.audio_overflow_unknown = False
        return False

    def timestamp_packet(self, words):
        self.core_available("timestamp")
        self.timestamp = (words[0] & 0xFFFFFF, words[1] & 0xFFFFFF)
        self.update_acr()

    def infoframe_received(self, infoframe_type, words):
        self.core_available("infoframe")
        if self.in_uncertain():
            raise ModelError("infoframe close to a reset")
        payload = []
        for word in words:
            payload += [(word >> (8 * k)) & 0xFF for k in range(4)]
        self.infoframe_store[infoframe_type & 0x1F] = (island_parts(infoframe_packet(payload)), self.cycle)

    # ACR intervals with one set of parameters
    def acr_parameters(self):
        if self.timestamp is None or not self.core[REG_CONTROL] & 2:
            return None
        maud, naud = self.timestamp
        window = self.core[REG_AUDIO_WINDOW]
        n = self.core[REG_AUDIO_N]
        cts, link_cycles = cts_exact(n, naud, maud, window, self.core_period_fs, self.link_period_fs)
        return (n, cts, window, link_cycles)

    def update_acr(self):
        parameters = self.acr_parameters()
        if self.acr_open is not None and self.acr_open[1] == parameters:
            return
        self.close_acr()
        if parameters is not None:
            super_block = self.super_block_cycles()
            recent = [cycle for cycle in [self.video_ran_until] + [end for _, end, _, _ in self.acr_intervals[-1:]]
                      if cycle is not None and self.cycle - cycle < super_block]
            self.acr_open = (self.cycle, parameters, super_block, not self.video_running and not recent)

    # An ACR may wait a super block for the packer to leave its idle generator. The packer sends gap super blocks
    # with or without video unless the window is at most a super block, so this can happen for every ACR when the
    # window is longer than a super block, and at the start of an interval when nothing has been sent for one.
    def close_acr(self):
        if self.acr_open is None:
            return
        start, parameters, super_block, idle_start = self.acr_open
        super_block = max(super_block, self.super_block_cycles())
        latency = self.ACR_LATENCY_CYCLES
        if idle_start or super_block < self.window_cycles(parameters[2]):
            latency += super_block
        self.acr_intervals.append((start, self.cycle, parameters, latency))
        self.acr_open = None

    # End of the stream
    def finish(self):
        self.end_cycle = self.cycle
        if self.state in ("pixel", "stuffing", "packet_header", "packet_payload", "packet_end"):
            raise ModelError("stream ends inside a line or packet")
        if self.waiting:
            self.close_held()
        frame = self.current
        self.current = None
        if frame is not None and frame.started:
            if frame.word_cycles and self.cycle - frame.word_cycles[-1] < self.lag_cycles(frame.msa):
                raise ModelError("stream ends before the last video can leave")
            groups, last_video, finished = frame.groups(len(frame.words))
            self.frames.append({"frame": frame, "groups": groups, "minimum": last_video, "finished": finished})
            if finished:
                self.tail_frame_start(frame.msa)
        elif frame is not None and len(frame.words) >= self.core[REG_FILL_TARGET] - self.START_SLACK_WORDS:
            self.close_frame(frame, "maybe")
        self.close_acr()

    # Expected results
    def video_segments(self):
        segments = []
        previous = None
        for entry in self.frames:
            frame = entry["frame"]
            msa = frame.msa
            period = frame.line_period_fs
            if frame.word_cycles:
                shown = (frame.word_cycles[0], frame.word_cycles[-1] + self.lag_cycles(msa))
                if any(start <= shown[1] and shown[0] <= end + lag for start, end, lag in self.long_holds):
                    period = 0
            active = sum(1 for group in entry["groups"] if group & 0x2F == 0x22)
            low, high = self.line_period_bounds(frame, active) if period else (0, 0)

            # A frame that follows its predecessor in one playback, at the same line period, is measured with it
            joined = (frame.continues and previous is not None and previous[0] == period and previous[1])
            extra = (msa.depth, msa.vtotal, msa.vheight, msa.hwidth, period, low, high, int(joined))
            segments.append(Segment(entry["groups"], entry["minimum"], extra))
            previous = (period, entry["minimum"] == len(entry["groups"]) and entry["finished"])
        return segments

    # Range of the average line period over a frame, in ppm of the stream's. The regenerator runs on the MSA at the
    # nominal link clock, and the fill monitor moves the trim by one step at most once per active line from zero at
    # the video start. The trim never lowers M with a target below 32, so lines are then never long.
    def line_period_bounds(self, frame, active_lines):
        msa = frame.msa
        increment, modulus, _ = accumulator_terms(msa.mvid, msa.nvid)
        step = max(1, increment >> 10)
        nominal = Fraction(msa.htotal * modulus * self.core_period_fs, 4 * increment)
        steps = min(16, frame.lines_before + active_lines)
        slower = steps if frame.fill_target >= 32 else 0
        shortest = nominal * increment / (increment + steps * step)
        longest = nominal * increment / (increment - slower * step)
        stream = frame.line_period_fs
        return (int((shortest - stream) * 1000000 // stream) - 1, int((longest - stream) * 1000000 // stream) + 1)

    def infoframe_segments(self):
        segments = []
        for entry in self.frames:
            frame = entry["frame"]
            if not frame.held_infoframes:
                continue
            certain = entry["minimum"] > frame.msa.hwidth // 2 + 1
            items = [list(parts) for parts in frame.held_infoframes]
            segments.append(Segment(items, len(items) if certain else 0))
        return segments

    def audio_segments(self):
        segments = []
        for item in self.audio_items:
            if item["alone"]:
                segments.append(Segment([item["parts"]], 0, None))
                segments.append(None)
            elif segments and segments[-1] is not None and segments[-1].extra == item["certain"]:
                segments[-1].items.append(item["parts"])
            else:
                segments.append(Segment([item["parts"]], 0, item["certain"]))
        segments = [segment for segment in segments if segment is not None]
        for segment in segments:
            segment.minimum = len(segment.items) if segment.extra else 0
            segment.extra = None
        return segments

    # ACRs expected from each interval of one set of parameters. The measurement starts when the parameters reach
    # the core and sends an ACR after every window, so an interval of D link cycles gives floor(D / W) of them at
    # most, and one more that a measurement under way at a change of N or window can add. The builder holds one ACR,
    # so those that wait longer than a window for the packer are replaced, and a reset cancels the one in flight.
    # Where the next interval sends the same N and CTS, its ACRs are told apart by time: they come no sooner than
    # a window after its start, and those of this interval leave within half a window of it.
    def acr_entries(self):
        entries = []
        previous_window = None
        old_window_until = -1
        for index, (start, end, parameters, latency) in enumerate(self.acr_intervals):
            n, cts, window, _ = parameters
            cycles = self.window_cycles(window)
            replaced = 0

            # The measurement under way at a change of window runs on with the old one
            if previous_window is not None and previous_window > window:
                old_window_until = max(old_window_until, start + self.window_cycles(previous_window))
            if start < old_window_until:
                replaced += (min(end, old_window_until) - start) // cycles + 1
            previous_window = window

            # ACRs that a long ready hold keeps waiting may be replaced by the next
            for hold_start, hold_end, _ in self.long_holds:
                overlap = min(end, hold_end) - max(start, hold_start)
                if overlap > 0:
                    replaced += overlap // cycles + 1
            minimum = max(0, (end - start - latency) // cycles - replaced)
            maximum = (end - start) // cycles + 1
            until_ns = -1
            if index + 1 < len(self.acr_intervals):
                next_start, _, next_parameters, _ = self.acr_intervals[index + 1]
                if next_parameters[0:2] == (n, cts):
                    until_ns = int(self.cycle_ns(next_start + self.window_cycles(next_parameters[2]) // 2))
            entries.append((minimum, maximum, until_ns, n, cts))
        return entries

    def response_segments(self):
        items = list(self.responses) + list(self.queue)
        return [Segment(items, len(items))] if items else []

    def payload_bits(self):
        bits = 0
        for segment in self.video_segments():
            depth = segment.extra[0]
            bits += 6 * depth * sum(1 for group in segment.items if group & 0xF == 1)
        for segment in self.audio_segments():
            for parts in segment.items:
                bits += 24 * (8 if (parts[0] >> 8) & 0x10 else 2)
        return bits

    # Refuse reads whose value would depend on a few cycles of pipeline delay
    def check_reads(self):
        for read, address in self.read_cycles:
            for event, addresses in self.event_cycles:
                if address in addresses and event != read and abs(read - event) <= self.SETTLE_CYCLES:
                    raise ModelError("read at cycle %d too close to a status event at %d" % (read, event))

    # Refuse response traffic whose outcome depends on the response latency
    def check_queue_timing(self):
        outcomes = set()
        for latency in range(0, 9):
            outcomes.add(tuple(self.replay_queue(latency)))
        if len(outcomes) != 1:
            raise ModelError("read responses depend on the response latency")

    def replay_queue(self, latency):
        arrivals = {}
        for cycle, response in self.reads:
            arrivals.setdefault(cycle + latency, []).append(response)
        resets = set(self.link_resets)
        changes = dict(self.ready_changes)
        queue = []
        delivered = []
        mode = self.ready_changes[0][1]
        toggle_start = 0
        last = max(list(arrivals) + [self.end_cycle or 0]) + 64
        for cycle in range(last):
            if cycle in changes:
                mode = changes[cycle]
                toggle_start = cycle
            if cycle in resets:
                queue = []
            if queue and self.ready_in_cycle(cycle, mode, toggle_start):
                delivered.append(queue.pop(0))
            for response in arrivals.get(cycle, []):
                if len(queue) < RESPONSE_QUEUE_DEPTH:
                    queue.append(response)
                else:
                    delivered.append("dropped")
        return delivered
