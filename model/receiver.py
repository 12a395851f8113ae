from line_code import (CODEWORDS, DATA_BITS, HEADER_CONTROL, HEADER_DATA, PN, SUPERFRAME_BITS,
                       SUPERFRAME_MASK, TERMINATE_TYPES, TYPE_START, block_bytes, burst_mask, deinterleave,
                       descramble, fcs_good, interleave, is_control, is_marker, locate, superframe_blocks,
                       syndrome)

WORD_BITS = 80
LOCK_GOOD = 4
LOCK_BAD = 4
PAIR_WINDOW = 86
BEAT_BYTES = 32


class Codeword:
    def __init__(self, received):
        self.syndrome = syndrome(received)
        self.correctable, self.position, self.pattern = locate(self.syndrome)
        self.received = received

    @property
    def corrected(self):
        return self.correctable and self.syndrome != 0

    def value(self):
        if self.corrected:
            return self.received ^ burst_mask(self.position, self.pattern)
        return self.received


def evaluate(window):
    """front end and locator on one candidate superframe (line bits, pn on)"""
    return [Codeword(cw ^ PN) for cw in deinterleave(window)]


def passes(codewords):
    return all(cw.correctable for cw in codewords)


class Superframe:
    def __init__(self, lane, index, start, time, codewords):
        self.lane = lane
        self.index = index
        self.start = start
        self.time = time
        self.codewords = codewords
        self.bad = not passes(codewords)
        self.dropped = False
        data = interleave([cw.value() for cw in codewords]) & ((1 << (DATA_BITS * CODEWORDS)) - 1)
        self.transcoded = superframe_blocks(data)


class LossOfLock:
    def __init__(self, lane, time):
        self.lane = lane
        self.time = time
        self.relock = float("inf")


class LaneFrontEnd:
    """hunt, lock and the located-superframe queue of one lane"""

    def __init__(self, lane, words, slip_after_loss=True):
        self.lane = lane
        self.slip_after_loss = slip_after_loss
        self.word_cycles = [cycle for cycle, (valid, _) in enumerate(words) if valid]
        stream = b"".join(word.to_bytes(10, "little") for valid, word in words if valid)
        self.stream = int.from_bytes(stream, "little")
        self.bits = len(self.word_cycles) * WORD_BITS
        self.queue = []
        self.candidates = []
        self.lock_times = []
        self.corrected = 0
        self.uncorrectable = 0
        self.lock_losses = 0

    def cycle_of_bit(self, bit):
        return self.word_cycles[bit // WORD_BITS]

    def run(self):
        # a failed candidate's verdict comes during the next superframe, which the slip then breaks, so
        # the next candidate starts one bit after the end of that one
        position = 0
        locked = False
        good = 0
        bad_run = 0
        index = 0
        while position + SUPERFRAME_BITS <= self.bits:
            window = (self.stream >> position) & SUPERFRAME_MASK
            codewords = evaluate(window)
            time = self.cycle_of_bit(position + SUPERFRAME_BITS - 1)
            self.candidates.append((position, passes(codewords)))
            next_position = position + SUPERFRAME_BITS
            if not locked:
                if passes(codewords):
                    good += 1
                    if good == LOCK_GOOD:
                        locked = True
                        bad_run = 0
                        self.lock_times.append(time)
                else:
                    good = 0
                    next_position += SUPERFRAME_BITS + 1
                    index += 1
            else:
                superframe = Superframe(self.lane, index, position, time, codewords)
                self.corrected += sum(cw.corrected for cw in codewords)
                self.uncorrectable += sum(not cw.correctable for cw in codewords)
                bad_run = bad_run + 1 if superframe.bad else 0
                if bad_run == LOCK_BAD:
                    # the superframe that decides the loss is flushed with the queues
                    self.queue.append(LossOfLock(self.lane, time))
                    self.lock_losses += 1
                    locked = False
                    good = 0
                    if self.slip_after_loss:
                        next_position += SUPERFRAME_BITS + 1
                        index += 1
                else:
                    self.queue.append(superframe)
            index += 1
            position = next_position
        for entry in self.queue:
            if isinstance(entry, LossOfLock):
                entry.relock = min((t for t in self.lock_times if t > entry.time), default=float("inf"))
        return self


class Readout:
    def __init__(self, lane):
        self.lane = lane
        self.history = 0
        self.discontinuity = True

    def read(self, superframe):
        blocks = []
        for k, (transcode, line) in enumerate(superframe.transcoded):
            payload, self.history = descramble(line, self.history)
            header = HEADER_CONTROL if transcode else HEADER_DATA
            bad = superframe.bad or (k == 0 and self.discontinuity)
            blocks.append(((payload << 2) | header, bad))
        self.discontinuity = superframe.bad
        marker = None
        if not superframe.bad:
            for k, (block, bad) in enumerate(blocks):
                if is_marker(block) and not bad:
                    marker = k
                    break
        return blocks, marker

    def skip(self):
        self.discontinuity = True


class Splice:
    def __init__(self):
        self.beats = [(1, 1, 0, 0)]
        self.state = None
        self.frame = bytearray()
        self.error = False
        self.long = False
        self.packets = []

    def emit(self, data, error):
        data = bytes(data)
        chunks = [data[n:n + BEAT_BYTES] for n in range(0, len(data), BEAT_BYTES)] or [b""]
        for n, chunk in enumerate(chunks):
            last = n == len(chunks) - 1
            keep = (1 << len(chunk)) - 1
            self.beats.append((int(last and error), int(last), keep, int.from_bytes(chunk, "little")))
        self.packets.append((data, error))

    def end_early(self):
        # the last four bytes received might be the fcs, so they are held back
        if self.state == "open":
            self.emit(self.frame[:-4], True)
        elif self.state == "orphan":
            self.emit(b"", True)
        self.state = None

    def block(self, block, bad):
        content = block_bytes(block)
        if not is_control(block):
            if self.state == "open":
                self.frame += content
                self.error |= bad
                self.long = True
            elif self.state is None:
                self.state = "orphan"
            return
        kind = content[0]
        if kind == TYPE_START:
            self.end_early()
            self.state = "open"
            self.frame = bytearray(content[1:8])
            self.error = bad
            self.long = False
        elif kind in TERMINATE_TYPES:
            if self.state == "open":
                count = TERMINATE_TYPES.index(kind)
                self.frame += content[1:1 + count]
                # the check covers the whole block, so bytes after the packet's end must be zero
                padded = any(content[1 + count:])
                error = self.error or bad or not self.long or padded or not fcs_good(self.frame)
                self.emit(self.frame[:-4], error)
                self.state = None
            else:
                self.state = "orphan"
                self.end_early()
        else:
            self.end_early()

    def cut(self):
        self.end_early()

    def pair(self, lane0, lane1):
        for (block0, bad0), (block1, bad1) in zip(lane0, lane1):
            self.block(block0, bad0)
            self.block(block1, bad1)


class Aligner:
    def __init__(self, front_ends, splice):
        self.queues = [list(fe.queue) for fe in front_ends]
        self.readouts = [Readout(0), Readout(1)]
        self.splice = splice
        self.paired = False
        self.waiting = [None, None]
        self.pairings = []
        self.delivered = []
        self.dropped = 0
        self.marker_alarms = 0

    def flush(self, loss):
        # both queues are skipped until the lane that lost lock has it again
        for lane in (0, 1):
            queue = self.queues[lane]
            while queue and (isinstance(queue[0], LossOfLock) or queue[0].time <= loss.relock):
                head = queue.pop(0)
                if isinstance(head, LossOfLock):
                    loss.relock = max(loss.relock, head.relock)
                else:
                    self.readouts[lane].skip()
            self.readouts[lane].discontinuity = True
        if self.paired:
            self.splice.cut()
        self.paired = False
        self.waiting = [None, None]

    def next_marker(self, lane):
        """read alone until a marker; returns (superframe, slot) or None"""
        queue = self.queues[lane]
        while queue:
            head = queue.pop(0)
            if isinstance(head, LossOfLock):
                self.flush(head)
                continue
            if head.dropped:
                self.readouts[lane].skip()
                continue
            _, marker = self.readouts[lane].read(head)
            if marker is not None:
                return head, marker
        return None

    def run(self):
        while True:
            if not self.paired:
                for lane in (0, 1):
                    if self.waiting[lane] is None:
                        self.waiting[lane] = self.next_marker(lane)
                if None in self.waiting:
                    if any(self.waiting[lane] is None and not self.queues[lane] for lane in (0, 1)):
                        return self
                    continue
                (sf0, slot0), (sf1, slot1) = self.waiting
                if slot0 == slot1 and abs(sf0.time - sf1.time) <= PAIR_WINDOW:
                    self.paired = True
                    self.pairings.append((sf0.time, sf1.time))
                    self.waiting = [None, None]
                else:
                    # the older marker superframe is released, both on a tie
                    if sf0.time <= sf1.time:
                        self.waiting[0] = None
                    if sf1.time <= sf0.time:
                        self.waiting[1] = None
                continue

            if not self.queues[0] or not self.queues[1]:
                return self
            losses = [queue.pop(0) for queue in self.queues if isinstance(queue[0], LossOfLock)]
            if losses:
                for loss in losses:
                    self.flush(loss)
                continue

            sf0 = self.queues[0].pop(0)
            sf1 = self.queues[1].pop(0)
            if sf0.dropped or sf1.dropped:
                self.readouts[0].skip()
                self.readouts[1].skip()
                self.dropped += 1
                self.splice.cut()
                continue
            # block 0 after a discontinuity is marked bad, so its marker is not seen; such a pair is not compared
            compared = not (self.readouts[0].discontinuity or self.readouts[1].discontinuity)
            blocks0, marker0 = self.readouts[0].read(sf0)
            blocks1, marker1 = self.readouts[1].read(sf1)
            self.splice.pair(blocks0, blocks1)
            self.delivered.append((sf0.index, sf1.index))
            if compared and not sf0.bad and not sf1.bad and marker0 != marker1:
                # a marker of the failed pair may start the next pairing
                self.marker_alarms += 1
                self.splice.cut()
                self.paired = False
                self.waiting = [(sf0, marker0) if marker0 is not None else None,
                                (sf1, marker1) if marker1 is not None else None]


class Receiver:
    def __init__(self, lane0_words, lane1_words, slip_after_loss=True):
        self.front_ends = [LaneFrontEnd(0, lane0_words, slip_after_loss).run(),
                           LaneFrontEnd(1, lane1_words, slip_after_loss).run()]
        self.splice = Splice()
        self.aligner = Aligner(self.front_ends, self.splice).run()

    @property
    def beats(self):
        return self.splice.beats

    def counters(self):
        packets = sum(1 for beat in self.beats if beat[1])
        errors = sum(1 for beat in self.beats if beat[1] and beat[0])
        values = {
            "LANE0_CORRECTED": self.front_ends[0].corrected,
            "LANE1_CORRECTED": self.front_ends[1].corrected,
            "LANE0_UNCORRECTABLE": self.front_ends[0].uncorrectable,
            "LANE1_UNCORRECTABLE": self.front_ends[1].uncorrectable,
            "LANE0_LOCK_LOSS": self.front_ends[0].lock_losses,
            "LANE1_LOCK_LOSS": self.front_ends[1].lock_losses,
            "DROPPED": self.aligner.dropped,
            "MARKER_ALARMS": self.aligner.marker_alarms,
            "PACKETS": packets,
            "ERROR_PACKETS": errors,
        }
        return {name: value & 0xFF for name, value in values.items()}


def beat_line(beat):
    user, last, keep, data = beat
    return "%d %d %08x %064x" % (user, last, keep, data)


def parse_words(lines):
    words = []
    for line in lines:
        line = line.strip()
        if line:
            words.append((int(line[0], 16), int(line[1:], 16)))
    return words
