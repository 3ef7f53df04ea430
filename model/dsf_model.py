#!/usr/bin/env python3
"""Reference model of the downstream framer, as seen at its ports."""

import argparse
import pathlib
import sys
import zlib

# XGMII CHARACTERS
IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD
ERROR = 0xFE

# FRAME LIMITS
MIN_BYTES = 60
MAX_BYTES = 1996
CELL_BYTES = 64
CELL_COUNT = 256
MPCP_BYTES = 60
MPCP_WORDS = 8
GATE_OPCODE = 0x0002
MPCP_QUEUE_DEPTH = 8
GATE_RUN_LIMIT = 4
MPCP_RUN_LIMIT = 4

# LINE TIMING
IPG_BYTES = 12
FEC_FRAME_CREDIT = 4
FEC_IDLE_CREDIT = 27

# DROP CAUSES, in the order of the rule table
ACCEPTED = 0
DROP_LENGTH = 1
DROP_INDEX = 2
DROP_FORMAT = 3
DISCARDED = 4

# REGISTER ADDRESSES
REG_ID = 0x000
REG_SCRATCH = 0x004
REG_DOMAIN_STATUS = 0x008
REG_CTRL = 0x100
REG_STATUS = 0x104
REG_IRQ_ENABLE = 0x108
REG_FREE_CELLS = 0x10C
REG_QUEUE_EMPTY0 = 0x110
REG_QUEUE_EMPTY1 = 0x114
REG_MPCP_CTRL = 0x118
REG_LLID_BASE = 0x200
REG_TX_FRAMES_BASE = 0x400
REG_TX_OCTETS_BASE = 0x404
REG_DROP_LENGTH_COUNT = 0x600
REG_DROP_INDEX_COUNT = 0x604
REG_DROP_FORMAT_COUNT = 0x608
REG_DROP_DISABLED_COUNT = 0x60C
REG_DROP_LINE_RESET_COUNT = 0x610
REG_MPCP_DISCARD_COUNT = 0x614
REG_MPCP_FORMAT_COUNT = 0x618
REG_MPCP_TX_COUNT = 0x61C
ID_VALUE = 0x44534602
LLID_ENABLE = 1 << 16

STATUS_BIT = {DROP_LENGTH: 0, DROP_INDEX: 1, DROP_FORMAT: 2}
DROP_REGISTER = {
    DROP_LENGTH: REG_DROP_LENGTH_COUNT,
    DROP_INDEX: REG_DROP_INDEX_COUNT,
    DROP_FORMAT: REG_DROP_FORMAT_COUNT,
}


# CHECK SEQUENCES

def crc8_llid(llid):
    """CRC-8 of preamble bytes 2 to 6, as the byte that goes on the line."""
    crc = 0
    for byte in (0xD5, 0x55, 0x55, (llid >> 8) & 0xFF, llid & 0xFF):
        for i in range(8):
            feedback = ((byte >> i) & 1) ^ (crc >> 7)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return int(f"{crc:08b}"[::-1], 2)


def fcs_value(frame):
    return zlib.crc32(bytes(frame)) & 0xFFFFFFFF


def fcs_bytes(frame):
    value = fcs_value(frame)
    return [(value >> (8 * k)) & 0xFF for k in range(4)]


def preamble(llid):
    return [START, 0x55, 0xD5, 0x55, 0x55, (llid >> 8) & 0xFF, llid & 0xFF, crc8_llid(llid)]


def line_frame(llid, frame):
    """Line bytes from /S/ to /T/ inclusive."""
    return preamble(llid) + list(frame) + fcs_bytes(frame) + [TERMINATE]


# PAYLOAD GENERATOR (the bench runs the same one)

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state & 0xFFFFFFFF


def payload(seed, length):
    state = seed or 1
    data = []
    for _ in range(length):
        state = xorshift32(state)
        data.append(state & 0xFF)
    return data


def mpcp_message(seed, opcode, timestamp=None):
    """A 60-byte MPCPDU with the given opcode. The DBA engine's timestamp
    field is random, because the block writes its own."""
    data = payload(seed, MPCP_BYTES)
    data[12:14] = [0x88, 0x08]
    data[14:16] = [(opcode >> 8) & 0xFF, opcode & 0xFF]
    if timestamp is not None:
        data[16:20] = [(timestamp >> (8 * k)) & 0xFF for k in (3, 2, 1, 0)]
    return data


def cells_of(length):
    return -(-length // CELL_BYTES)


# TRAFFIC MANAGER PORT

class TmWord:
    def __init__(self, sof=False, eof=False, index=0, length=0, frame=None):
        self.sof = sof
        self.eof = eof
        self.index = index
        self.length = length
        self.frame = frame


class TmFrame:
    """A frame as the traffic manager offers it, possibly malformed."""

    def __init__(self, index, length, seed, words=None, eof_word=None):
        self.index = index
        self.length = length
        self.seed = seed
        self.data = payload(seed, length)
        nominal = -(-length // 16)
        self.words = nominal if words is None else words
        self.eof_word = nominal if eof_word is None else eof_word
        self.fate = None

    def port_words(self):
        return [TmWord(sof=(k == 1), eof=(k == self.eof_word), index=self.index,
                       length=self.length, frame=self)
                for k in range(1, self.words + 1)]


class TmPort:
    """Acceptance rules of the traffic manager port, applied word by word."""

    def __init__(self, llid_count):
        self.llid_count = llid_count
        self.enabled = [False] * llid_count
        self.drops = {DROP_LENGTH: 0, DROP_INDEX: 0, DROP_FORMAT: 0}
        self.accepted = []
        self.open = None
        self.count = 0
        self.disabled_seen = False

    def set_enable(self, index, enable):
        if index < self.llid_count:
            self.enabled[index] = enable
            if not enable and self.open is not None and self.open.index == index:
                self.disabled_seen = True

    def _cause(self, frame, format_bad):
        if not MIN_BYTES <= frame.length <= MAX_BYTES:
            return DROP_LENGTH
        if frame.index >= self.llid_count or self.disabled_seen:
            return DROP_INDEX
        if format_bad:
            return DROP_FORMAT
        return ACCEPTED

    def _close(self, format_bad):
        frame = self.open
        frame.fate = self._cause(frame, format_bad)
        if frame.fate == ACCEPTED:
            self.accepted.append(frame)
        else:
            self.drops[frame.fate] += 1
        self.open = None

    def word(self, word):
        if word.sof:
            if self.open is not None:
                self._close(format_bad=True)
            self.open = word.frame
            self.count = 0
            index = word.index
            self.disabled_seen = index < self.llid_count and not self.enabled[index]
        if self.open is None:
            if word.frame is not None and word.frame.fate is None:
                word.frame.fate = DISCARDED
            return
        self.count += 1
        nominal = max(1, -(-self.open.length // 16))
        if word.eof:
            self._close(format_bad=self.count != nominal)
        elif self.count == nominal:
            self._close(format_bad=True)

    def send(self, frame):
        for word in frame.port_words():
            self.word(word)


# DBA ENGINE PORT

class DbaPort:
    """Framing of the DBA port: one word with dba_sof, six more and an eighth
    with dba_eof. Broken messages are counted, and words outside a message
    are dropped without a count."""

    def __init__(self):
        self.gates = []
        self.others = []
        self.format_errors = 0
        self.discards = 0
        self.open = None

    def word(self, sof, eof, data=0, llid=0):
        if sof:
            if self.open is not None:
                self.format_errors += 1
            self.open = {"llid": llid, "words": []}
        if self.open is None:
            return
        self.open["words"].append(data)
        count = len(self.open["words"])
        if eof and count == MPCP_WORDS:
            message = self.open
            self.open = None
            opcode = (message["words"][1] >> 48) & 0xFFFF
            opcode = ((opcode & 0xFF) << 8) | (opcode >> 8)
            (self.gates if opcode == GATE_OPCODE else self.others).append(message)
        elif eof or count == MPCP_WORDS:
            self.format_errors += 1
            self.open = None

    def send(self, llid, message, words=MPCP_WORDS, eof_word=MPCP_WORDS):
        data = list(message) + [0] * (8 * max(words, MPCP_WORDS) - len(message))
        for k in range(words):
            word = sum(data[8 * k + b] << (8 * b) for b in range(8))
            self.word(k == 0, k + 1 == eof_word, word, llid)

    def discard(self):
        """A line reset or a local-time load: every waiting message goes."""
        self.discards += len(self.gates) + len(self.others)
        self.gates = []
        self.others = []


# SCHEDULER

def round_robin(queues, start):
    """Order in which queued frames leave, serving index `start` first."""
    pending = {index: list(frames) for index, frames in queues.items() if frames}
    order = []
    count = max(queues) + 1 if queues else 0
    index = start
    while pending:
        if index in pending:
            order.append(pending[index].pop(0))
            if not pending[index]:
                del pending[index]
        index = (index + 1) % count
    return order


# BUILDER SELECTION

def builder_order(gates, others, data, gate_limit=GATE_RUN_LIMIT, limit_writes=None):
    """Frame kinds sent when every message and frame waits at one boundary.

    The GATE run counts GATEs sent while another MPCP message waits. Another
    message ends it, and so does a GATE sent while no other message waits. A
    data frame leaves it as it is. The MPCP run counts MPCP messages sent while
    a data frame waits. A data frame ends it, and so does an MPCP message sent
    while no data frame waits.

    `gate_limit` is GATE_RUN_LIMIT. `limit_writes` maps a pick, counted from 0
    in the order returned, to the limit written before that pick. A GATE is
    held back while the run is at or above the limit, so a limit lowered to
    the run or below sends the other message next.
    """
    gates = list(gates)
    others = list(others)
    data = list(data)
    limit_writes = dict(limit_writes or {})
    order = []
    gate_run = 0
    mpcp_run = 0
    while gates or others or data:
        gate_limit = limit_writes.pop(len(order), gate_limit)
        if data and mpcp_run >= MPCP_RUN_LIMIT:
            kind = "data"
        elif gates and not (others and gate_run >= gate_limit):
            kind = "gate"
        elif others:
            kind = "other"
        elif gates:
            kind = "gate"
        else:
            kind = "data"
        if kind == "data":
            order.append(data.pop(0))
            mpcp_run = 0
            continue
        mpcp_run = mpcp_run + 1 if data else 0
        if kind == "gate":
            order.append(gates.pop(0))
            gate_run = gate_run + 1 if others else 0
        else:
            order.append(others.pop(0))
            gate_run = 0
    return order


def gate_runs(kinds):
    """GATEs sent before each other message since the one before it. Data
    frames in between neither end nor count in a run."""
    runs = []
    count = 0
    for kind in kinds:
        if kind == KIND_GATE:
            count += 1
        elif kind == KIND_OTHER:
            runs.append(count)
            count = 0
    return runs


# LINE STREAM

class LineGap:
    """Deficit idle count and FEC credit of the transmit side."""

    def __init__(self):
        self.deficit = 0
        self.credit = 0

    def base_gap(self, terminate_position):
        misalignment = (terminate_position + IPG_BYTES) % 4
        if misalignment == 0:
            return IPG_BYTES
        if self.deficit + misalignment <= 3:
            self.deficit += misalignment
            return IPG_BYTES - misalignment
        self.deficit -= 4 - misalignment
        return IPG_BYTES + 4 - misalignment

    def word(self, lanes):
        if all(lane == (IDLE, 1) for lane in lanes):
            self.credit = max(0, self.credit - FEC_IDLE_CREDIT)
        else:
            self.credit += FEC_FRAME_CREDIT


def line_stream(frames, leading_words=0):
    """XGMII words (txd, txc) for frames sent back to back with minimal gaps.

    `frames` holds line byte lists from /S/ to /T/. Returns the words and
    the word index of each frame's /S/.
    """
    gap = LineGap()
    lanes = [(IDLE, 1)] * (8 * leading_words)
    starts = []
    position = len(lanes)
    for number, frame in enumerate(frames):
        if number > 0:
            position += gap.base_gap(terminate) - 1
        # whole idle words until the FEC credit allows a start
        while True:
            while len(lanes) < position:
                lanes.append((IDLE, 1))
            words_done = len(lanes) // 8
            credit = _credit_after(lanes[:words_done * 8])
            if credit < FEC_IDLE_CREDIT:
                break
            position += 8
        starts.append(position // 8)
        for k, byte in enumerate(frame):
            control = 1 if k == 0 or k == len(frame) - 1 else 0
            lanes.append((byte, control))
        terminate = len(lanes) - 1
        position = terminate + 1
    while len(lanes) % 8:
        lanes.append((IDLE, 1))
    words = []
    for k in range(0, len(lanes), 8):
        group = lanes[k:k + 8]
        txd = sum(byte << (8 * lane) for lane, (byte, _) in enumerate(group))
        txc = sum(control << lane for lane, (_, control) in enumerate(group))
        words.append((txd, txc))
    return words, starts


def _credit_after(lanes):
    gap = LineGap()
    for k in range(0, len(lanes), 8):
        gap.word(lanes[k:k + 8])
    return gap.credit


def check_line(words):
    """Parse XGMII words, apply the gap and FEC rules, return the frames.

    Each frame is (start word, start lane, bytes after /S/ up to the FCS
    included, ending character). Raises ValueError on a broken rule.
    """
    gap = LineGap()
    frames = []
    current = None
    terminate = None
    for number, (txd, txc) in enumerate(words):
        lanes = [((txd >> (8 * lane)) & 0xFF, (txc >> lane) & 1) for lane in range(8)]
        credit_before = gap.credit
        for lane, (byte, control) in enumerate(lanes):
            position = 8 * number + lane
            if current is None:
                if (byte, control) == (IDLE, 1):
                    continue
                if (byte, control) != (START, 1) or lane not in (0, 4):
                    raise ValueError(f"word {number} lane {lane}: 0x{byte:02x} between frames")
                if credit_before >= FEC_IDLE_CREDIT:
                    raise ValueError(f"word {number}: /S/ with FEC credit {credit_before}")
                if terminate is not None:
                    _check_gap(gap, terminate, position, number)
                current = (number, lane, [])
            elif control:
                if byte not in (TERMINATE, ERROR):
                    raise ValueError(f"word {number} lane {lane}: control 0x{byte:02x} in a frame")
                frames.append((current[0], current[1], current[2], byte))
                current = None
                terminate = position
            else:
                current[2].append(byte)
        gap.word(lanes)
    return frames


def _check_gap(gap, terminate, start, number):
    length = start - terminate
    extra = 0
    while length - 8 * extra > 15:
        extra += 1
    base = length - 8 * extra
    expected = gap.base_gap(terminate)
    if base != expected:
        raise ValueError(f"word {number}: gap {length} bytes, deficit idle count asks {expected}")


# LOCAL TIME

class LocalTime:
    """Local time in 16 ns quanta. A phase counter runs modulo 5 from 0 at the
    line reset, and the count steps where the phase goes from 0 to 1 and from
    2 to 3. A load changes the count, not the phase."""

    def __init__(self):
        self.phase = 0
        self.count = 0

    def tick(self):
        self.phase = (self.phase + 1) % 5
        if self.phase in (1, 3):
            self.count = (self.count + 1) & 0xFFFFFFFF

    def load(self, value):
        self.count = value & 0xFFFFFFFF


def timestamp(local_time_at_reference):
    """The field written into an MPCPDU: local time while its reference word
    is in the output register, sampled five cycles earlier plus two quanta."""
    return local_time_at_reference & 0xFFFFFFFF


def time_patterns():
    """The five phases of the step pattern, as steps per line cycle."""
    base = (1, 0, 1, 0, 0)
    return [base[k:] + base[:k] for k in range(5)]


def pattern_time(pattern, cycle):
    return 2 * (cycle // 5) + sum(pattern[:cycle % 5])


def spec_time(cycles):
    """Local time `cycles` line cycles after the phase counter leaves 0."""
    return 2 * (cycles // 5) + (0, 1, 1, 2, 2)[cycles % 5]


def check_stamps(observations, origin, count_known):
    """Timestamps against local time whose phase is known from a line reset.
    `origin` is the line cycle at which the phase counter leaves 0; the count
    is known too when no load came since that reset."""
    offsets = {(stamp - spec_time(cycle - origin)) & 0xFFFFFFFF for cycle, stamp in observations}
    if count_known:
        return offsets <= {0}
    return len(offsets) <= 1


def fit_time(observations):
    """Phases and offsets that explain every (line cycle, timestamp) pair."""
    fits = []
    if not observations:
        return fits
    first_cycle, first_time = observations[0]
    for pattern in time_patterns():
        offset = (first_time - pattern_time(pattern, first_cycle)) & 0xFFFFFFFF
        if all((pattern_time(pattern, cycle) + offset) & 0xFFFFFFFF == stamp
               for cycle, stamp in observations):
            fits.append((pattern, offset))
    return fits


# CASE FILES

class CaseWriter:
    """Records of 128 bits that the bench reads with $readmemh.

    Fields: kind 127:120, index 119:112, value 111:96 (length, address or
    LLID field), words 95:88, tm_eof word 87:80, fate 79:72 (opcode 87:72 in
    an MPCP record), CRC-8 71:64, seed or register value 63:32, FCS 31:0.
    """

    FRAME = 0x01
    STRAY = 0x02
    WRITE = 0x03
    CHECK = 0x04
    DRAIN = 0x05
    ROUND_ROBIN = 0x06
    MPCP = 0x07
    ORDER = 0x08
    WAIT_START = 0x09
    WRITE_DURING = 0x0A
    GATE_RUN = 0x0B
    END = 0xFF

    def __init__(self):
        self.records = []

    def frame(self, frame, llid_field):
        # the fate of a frame cut by the next tm_sof is known only later
        self.records.append(lambda: self._pack(
            self.FRAME, index=frame.index, value=frame.length, words=frame.words,
            eof_word=frame.eof_word, fate=frame.fate, crc=crc8_llid(llid_field),
            seed=frame.seed, fcs=fcs_value(frame.data)))

    def stray(self, words, seed):
        self._add(self.STRAY, words=words, fate=DISCARDED, seed=seed)

    def write(self, address, value):
        self._add(self.WRITE, value=address, seed=value)

    def check(self, address, value):
        self._add(self.CHECK, value=address, seed=value)

    def drain(self):
        self._add(self.DRAIN)

    def round_robin(self):
        self._add(self.ROUND_ROBIN)

    def mpcp(self, llid_field, opcode, seed):
        self._add(self.MPCP, value=llid_field, eof_word=opcode >> 8, fate=opcode & 0xFF,
                  crc=crc8_llid(llid_field), seed=seed)

    def order(self, kind, llid_field):
        self._add(self.ORDER, index=kind, value=llid_field, crc=crc8_llid(llid_field))

    def wait_start(self):
        self._add(self.WAIT_START)

    def write_during(self, position, address, value):
        self._add(self.WRITE_DURING, index=position, value=address, seed=value)

    def gate_run(self, length):
        self._add(self.GATE_RUN, value=length)

    def end(self):
        self._add(self.END)

    def _add(self, kind, **fields):
        self.records.append(self._pack(kind, **fields))

    @staticmethod
    def _pack(kind, index=0, value=0, words=0, eof_word=0, fate=0, crc=0, seed=0, fcs=0):
        fields = ((kind, 120), (index, 112), (value, 96), (words, 88), (eof_word, 80),
                  (fate, 72), (crc, 64), (seed, 32), (fcs, 0))
        return sum(field << shift for field, shift in fields)

    def values(self):
        return [record() if callable(record) else record for record in self.records]

    def text(self, title):
        lines = [f"// {title}. Generated by model/dsf_model.py, do not edit."]
        lines += [f"{record:032x}" for record in self.values()]
        return "\n".join(lines) + "\n"


def data_llid(index):
    """LLID field that the cases give index `index`."""
    return 0x1000 + 0x0101 * index


def mpcp_llid(number):
    return 0x7000 + number


class Lcg:
    """Small generator, so that the cases do not depend on Python's own."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return self.state

    def below(self, limit):
        return (self.next() >> 8) % limit

    def seed(self):
        return self.next() | 1


CASE_LENGTHS = (60, 61, 64, 65, 124, 1514, 1996)
KIND_GATE = 1
KIND_OTHER = 2
KIND_DATA = 3


def traffic_cases(llid_count=16, seed=1):
    """Mixed traffic: a preload released in round-robin order, bad frames of
    every kind, then traffic while frames leave."""
    rng = Lcg(seed)
    writer = CaseWriter()
    port = TmPort(llid_count)
    disabled = llid_count - 1
    sent = {index: [0, 0] for index in range(llid_count)}

    def emit(frame):
        port.send(frame)
        llid = data_llid(frame.index) if frame.index < llid_count else 0
        writer.frame(frame, llid)
        if frame.fate == ACCEPTED:
            sent[frame.index][0] += 1
            sent[frame.index][1] += frame.length + 4
        return frame

    # SET-UP
    writer.write(REG_CTRL, 0)
    for index in range(llid_count):
        enable = index != disabled
        port.set_enable(index, enable)
        writer.write(REG_LLID_BASE + 4 * index,
                     data_llid(index) | (LLID_ENABLE if enable else 0))

    # PRELOAD OF EVERY INDEX AND LENGTH
    for index in range(llid_count - 1):
        length = CASE_LENGTHS[index % 5]
        if index == 5:
            length = 1514
        if index == 12:
            length = 1996
        emit(TmFrame(index, length, rng.seed()))
    for index in (3, 3, 11, 20, 20, 20):
        emit(TmFrame(index, CASE_LENGTHS[rng.below(5)], rng.seed()))

    # BAD FRAMES, EACH FOLLOWED BY A GOOD ONE
    bad = [
        TmFrame(4, 60, rng.seed(), words=4, eof_word=0),          # tm_eof missing
        TmFrame(5, 124, rng.seed(), words=8, eof_word=5),         # tm_eof early
        TmFrame(6, 65, rng.seed(), words=6, eof_word=6),          # tm_eof late
        TmFrame(7, 1514, rng.seed(), words=40, eof_word=0),       # tm_sof early
        TmFrame(8, 59, rng.seed()),                               # too short
        TmFrame(9, 1997, rng.seed()),                             # too long
        TmFrame(10, 16, rng.seed()),                              # one word
        TmFrame(llid_count, 64, rng.seed()),                      # first index too high
        TmFrame(63, 61, rng.seed()),                              # highest index
        TmFrame(disabled, 64, rng.seed()),                        # disabled index
        TmFrame(12, 59, rng.seed(), words=3, eof_word=0),         # short and cut
        TmFrame(llid_count + 1, 2000, rng.seed(), words=2, eof_word=2),
    ]
    for number, frame in enumerate(bad):
        emit(frame)
        if number in (1, 2):
            writer.stray(2, rng.seed())
        emit(TmFrame(frame.index % (llid_count - 1), 60 + number, rng.seed()))
    writer.stray(3, rng.seed())
    emit(TmFrame(2, 61, rng.seed()))
    queued_cells = sum(cells_of(frame.length) for frame in port.accepted)
    assert queued_cells <= 240, queued_cells

    # PRELOAD CHECKS
    writer.drain()
    for cause, address in DROP_REGISTER.items():
        writer.check(address, port.drops[cause])
    status = sum(1 << STATUS_BIT[cause] for cause in port.drops if port.drops[cause])
    writer.check(REG_STATUS, status)
    writer.write(REG_STATUS, status)
    writer.check(REG_STATUS, 0)
    writer.check(REG_FREE_CELLS, CELL_COUNT - queued_cells)
    # indices at or above LLID_COUNT do not exist and read as empty
    empty = (1 << 64) - 1
    for index in range(llid_count):
        if any(frame.index == index for frame in port.accepted):
            empty &= ~(1 << index)
    writer.check(REG_QUEUE_EMPTY0, empty & 0xFFFFFFFF)
    writer.check(REG_QUEUE_EMPTY1, empty >> 32)
    writer.check(REG_TX_FRAMES_BASE, 0)

    # ROUND-ROBIN RELEASE
    writer.round_robin()
    writer.write(REG_CTRL, 1)
    writer.drain()
    writer.check(REG_FREE_CELLS, CELL_COUNT)
    writer.check(REG_QUEUE_EMPTY0, 0xFFFFFFFF)

    # TRAFFIC WHILE FRAMES LEAVE
    for number in range(60):
        index = rng.below(llid_count - 1)
        length = CASE_LENGTHS[rng.below(len(CASE_LENGTHS))]
        if length > 1000 and rng.below(3):
            length = 60 + rng.below(200)
        emit(TmFrame(index, length, rng.seed()))
        if number % 15 == 7:
            emit(TmFrame(index, 60 + rng.below(100), rng.seed(), words=2, eof_word=2))
    writer.drain()
    for cause, address in DROP_REGISTER.items():
        writer.check(address, port.drops[cause])
    writer.check(REG_DROP_DISABLED_COUNT, 0)
    writer.check(REG_FREE_CELLS, CELL_COUNT)
    for index in range(llid_count):
        writer.check(REG_TX_FRAMES_BASE + 8 * index, sent[index][0])
        writer.check(REG_TX_OCTETS_BASE + 8 * index, sent[index][1])
    writer.end()
    return writer, port


MPCP_SCENARIOS = ((6, 2, 3), (2, 5, 2), (24, 1, 0), (0, 6, 6), (5, 3, 4), (8, 8, 5))


def mpcp_cases(seed=7):
    """Priority cases. A long data frame keeps the builder busy while GATEs,
    other messages and data frames arrive, so that all of them wait at the
    boundary after it."""
    rng = Lcg(seed)
    writer = CaseWriter()
    number = 0
    for gates, others, frames in MPCP_SCENARIOS:
        long_frame = TmFrame(0, MAX_BYTES, rng.seed())
        long_frame.fate = ACCEPTED
        writer.frame(long_frame, data_llid(0))
        data = []
        for index in range(1, frames + 1):
            frame = TmFrame(index, 60 + rng.below(40), rng.seed())
            frame.fate = ACCEPTED
            writer.frame(frame, data_llid(index))
            data.append((KIND_DATA, data_llid(index)))
        writer.wait_start()
        gate_list = []
        other_list = []
        for slot in range(max(gates, others)):
            if slot < others:
                number += 1
                writer.mpcp(mpcp_llid(number), 0x0003 + slot % 3, rng.seed())
                other_list.append((KIND_OTHER, mpcp_llid(number)))
            if slot < gates:
                number += 1
                writer.mpcp(mpcp_llid(number), GATE_OPCODE, rng.seed())
                gate_list.append((KIND_GATE, mpcp_llid(number)))
        for kind, llid in builder_order(gate_list, other_list, data):
            writer.order(kind, llid)
        writer.drain()
    writer.end()
    return writer


# Limit written before the case (None keeps the reset value), GATEs, other
# messages, data frame lengths, and register writes made while a data frame
# (numbered from 1) is in the builder.
GATE_LIMIT_SCENARIOS = (
    (None, 14, 3, (60, 61, 64), ()),
    (None, 10, 2, (60, MAX_BYTES, 64), ((2, REG_CTRL, 0), (2, REG_CTRL, 1))),
    (0, 6, 4, (60, 65), ()),
    (1, 7, 5, (), ()),
    (7, 24, 3, (60, 64), ()),
    (7, 12, 2, (MAX_BYTES, 60), ((1, REG_MPCP_CTRL, 2),)),
    (7, 12, 2, (MAX_BYTES, 60), ((1, REG_MPCP_CTRL, 4),)),
    (4, 12, 2, (MAX_BYTES,), ((1, REG_MPCP_CTRL, 6),)),
)


def gate_limit_cases(seed=11):
    """GATE floods at several limits, with writes in mid-run. All other
    messages and the first 8 GATEs wait behind a long data frame, and the
    rest of the GATEs follow at the port's rate, which refills the GATE queue
    faster than the line empties it."""
    rng = Lcg(seed)
    writer = CaseWriter()
    number = 0
    limit = GATE_RUN_LIMIT
    for written, gates, others, lengths, writes in GATE_LIMIT_SCENARIOS:
        if written is not None:
            limit = written
            writer.write(REG_MPCP_CTRL, limit)
            writer.check(REG_MPCP_CTRL, limit)
        long_frame = TmFrame(0, MAX_BYTES, rng.seed())
        long_frame.fate = ACCEPTED
        writer.frame(long_frame, data_llid(0))
        data = []
        for index, length in enumerate(lengths, start=1):
            frame = TmFrame(index, length, rng.seed())
            frame.fate = ACCEPTED
            writer.frame(frame, data_llid(index))
            data.append((KIND_DATA, data_llid(index)))
        writer.wait_start()

        gate_list = []
        other_list = []
        for slot in range(gates):
            if slot < others:
                number += 1
                writer.mpcp(mpcp_llid(number), 0x0003 + slot % 3, rng.seed())
                other_list.append((KIND_OTHER, mpcp_llid(number)))
            number += 1
            writer.mpcp(mpcp_llid(number), GATE_OPCODE, rng.seed())
            gate_list.append((KIND_GATE, mpcp_llid(number)))
        assert others <= MPCP_QUEUE_DEPTH and others < gates

        # a write lands while its data frame is in the builder, so it acts from the next pick
        order = builder_order(gate_list, other_list, data, limit)
        limit_writes = {}
        positions = []
        final_limit = limit
        for frame_number, address, value in writes:
            assert lengths[frame_number - 1] == MAX_BYTES
            pick = order.index(data[frame_number - 1])
            positions.append(pick + 1)
            if address == REG_MPCP_CTRL:
                final_limit = value & 0x7
                limit_writes[pick + 1] = final_limit
        order = builder_order(gate_list, other_list, data, limit, limit_writes)
        for kind, llid in order:
            writer.order(kind, llid)
        runs = gate_runs(kind for kind, _ in order)
        if not writes:
            assert runs == [limit] * others
        for length in runs:
            writer.gate_run(length)

        # order positions count the long frame in front as 0
        for position, (_, address, value) in zip(positions, writes):
            writer.write_during(position, address, value)
        writer.drain()
        limit = final_limit
        writer.check(REG_MPCP_CTRL, limit)
    writer.check(REG_CTRL, 1)
    writer.end()
    return writer


def write_cases(folder, llid_count):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    traffic, _ = traffic_cases(llid_count)
    (folder / "dsf_traffic.hex").write_text(
        traffic.text(f"Mixed traffic case for LLID_COUNT {llid_count}"))
    (folder / "dsf_mpcp.hex").write_text(mpcp_cases().text("MPCP priority case"))
    (folder / "dsf_gatelimit.hex").write_text(gate_limit_cases().text("GATE run limit case"))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="FOLDER", help="write the bench's case files")
    parser.add_argument("--llid-count", type=int, default=16)
    parser.add_argument("--crc8", type=lambda text: int(text, 0), metavar="LLID")
    args = parser.parse_args(argv)
    if args.crc8 is not None:
        print(f"0x{crc8_llid(args.crc8):02X}")
    if args.cases:
        write_cases(args.cases, args.llid_count)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
