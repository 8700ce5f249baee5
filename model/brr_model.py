CELLS = 512
LINE = 2048
BEAMS = 4
UNITY = 16384


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def round14(acc):
    # python's >> is an arithmetic shift, so this is round half up
    return saturate16((acc + 8192) >> 14)


def split_word(word):
    return signed16(word >> 16), signed16(word)


def join_word(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state & 0xFFFFFFFF


def sample_stream(seed, count):
    state = seed & 0xFFFFFFFF or 1
    words = []
    for _ in range(count):
        state = xorshift32(state)
        words.append(state)
    return words


def stagger_word(gap_lo, gap_len, phase, reserved=0):
    return (gap_lo & 0x7FF) | ((gap_len & 0x7F) << 11) | ((phase & 0x1F) << 18) | ((reserved & 0x1FF) << 23)


def stagger_fields(word):
    return word & 0x7FF, (word >> 11) & 0x7F, (word >> 18) & 0x1F


def coef_word(taps):
    word = 0
    for j, value in enumerate(taps):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def coef_taps(word, taps):
    return [signed16(word >> (16 * j)) for j in range(taps)]


def descriptor(entry, start):
    """Segment layout of one beam for a window with this stagger entry."""
    gap_lo, gap_len, _ = stagger_fields(entry)
    g0 = gap_lo - start
    g1 = gap_lo + gap_len - start
    if gap_len == 0 or g1 <= 0 or g0 >= CELLS:
        return {"off0": 0, "off1": 0, "end": CELLS - 1, "two": False, "g0": CELLS}
    if g0 <= 0 < g1:
        return {"off0": g1, "off1": 0, "end": CELLS - 1, "two": False, "g0": CELLS}
    if g1 < CELLS:
        return {"off0": 0, "off1": g1, "end": CELLS - 1, "two": True, "g0": g0}
    return {"off0": 0, "off1": 0, "end": g0 - 1, "two": False, "g0": g0}


def segments(desc):
    """(offset, count) of each segment that the beamformer sends."""
    if desc["two"]:
        return [(desc["off0"], desc["g0"]), (desc["off1"], desc["end"] + 1 - desc["off1"])]
    return [(desc["off0"], desc["end"] + 1 - desc["off0"])]


def interpolate(coefs, pulses):
    i_acc = 0
    q_acc = 0
    for coef, word in zip(coefs, pulses):
        if coef == 0:
            continue
        if word is None:
            raise ValueError("a nonzero coefficient meets a cell that was never written")
        i_part, q_part = split_word(word)
        i_acc += coef * i_part
        q_acc += coef * q_part
    return round14(i_acc), round14(q_acc)


def merge(weights, values):
    i_acc = 0
    q_acc = 0
    for weight, (i_part, q_part) in zip(weights, values):
        i_acc += weight * i_part
        q_acc += weight * q_part
    return join_word(round14(i_acc), round14(q_acc))


class Partition:
    def __init__(self):
        self.enabled = False
        self.required_from = 0
        self.join_from = 0
        self.resync = False
        self.decided = None
        self.clear()
        self.buffer = [[None] * CELLS for _ in range(8)]

    def clear(self):
        # the tag of the last decided window outlives a clear, so an abandoned window stays ignored
        self.descriptors = [None] * 8
        self.pending = [False] * 8
        self.good = [False] * 8
        self.pulse = [None] * 8
        self.window = None
        self.writing = False
        self.overrun = False

    def forget(self):
        self.clear()
        self.decided = None


class Receiver:
    # Lines start and finish at once unless the output is stalled, so a scenario must give
    # every line time to finish before a step that could change its outcome.

    def __init__(self, taps=4):
        self.taps = taps
        self.run = False
        self.seq_last = 0
        self.starts = [0] * BEAMS
        self.weights = [0] * BEAMS
        self.stagger = [0] * 256
        self.entries = {}
        self.layouts = {}
        self.coef = [0] * 256
        self.parts = [Partition() for _ in range(BEAMS)]
        self.restart = set()
        self.primed = False
        self.index = {}
        self.next_index = None
        self.last_event = None
        self.next_line = None
        self.stalled = False
        self.active = None
        self.abandon_restart = False
        self.overrun_pending = False
        self.lines = []
        self.drop_count = 0
        self.zero_count = 0
        self.line_count = 0
        self.overrun_count = 0
        self.ovf = [0] * BEAMS

    # registers
    def write_ctrl(self, run, enables):
        self.run = run
        for b in range(BEAMS):
            on = bool(enables >> b & 1)
            part = self.parts[b]
            if on and not part.enabled:
                # not required before the restart descriptor of its next event
                self.restart.add(b)
                part.required_from = float("inf")
                part.join_from = float("inf")
            if not on:
                self.restart.discard(b)
                if part.enabled:
                    # a disabled partition gets no releases, and its slots serve no line
                    part.window = None
                    part.writing = False
                    part.decided = None
                    part.pending = [False] * 8
            part.enabled = on
        self.advance()

    def enabled(self):
        return [b for b in range(BEAMS) if self.parts[b].enabled]

    # transmit events
    def event(self, number, first):
        """Takes one transmit event, and returns False where the block ignores it."""
        if not self.primed:
            if not first:
                return False
            self.primed = True
            self.next_index = None
        current = self.next_index
        if current is not None:
            self.index[number] = current
        if first:
            following = 0
        elif current is None:
            raise ValueError("event without a sequence position")
        else:
            following = 0 if current == self.seq_last else current + 1
        self.next_index = following
        self.last_event = number

        if self.overrun_pending and self.active is None:
            self.overrun_pending = False
            self.overrun_count += 1
            self.restart |= set(self.enabled())

        window = number + 1
        entry = self.stagger[following]
        self.entries[window] = entry
        self.layouts[window] = [descriptor(entry, self.starts[b]) for b in range(BEAMS)]
        restarting = set(self.restart)
        everyone = set(self.enabled())
        if everyone and restarting >= everyone:
            self.next_line = window + self.taps - 1
        for b in self.enabled():
            part = self.parts[b]
            if b in restarting:
                part.clear()
            if b in restarting or part.resync:
                part.resync = False
                part.required_from = window
                part.join_from = window + self.taps - 1
            desc = dict(self.layouts[window][b])
            desc["pulse"] = window
            part.descriptors[window % 8] = desc
            if part.decided == window % 8 and part.window is None:
                part.decided = None
        self.restart.clear()
        if self.next_line is None:
            self.next_line = window + self.taps - 1
        self.advance()
        return True

    def window_layout(self, number):
        return self.layouts[number]

    # beam streams
    def stream(self, number, b, seg_list, seed, cut=None):
        """Apply what the beamformer sends on one beam: a sof with the window's tag per segment."""
        part = self.parts[b]
        if not part.enabled:
            return
        total = sum(count for _, count in seg_list)
        words = sample_stream(seed, total)
        sent = total if cut is None else min(cut, total)
        position = 0
        for _, count in seg_list:
            if position >= sent:
                break
            self.sof(b, number)
            for n in range(count):
                if position >= sent:
                    break
                self.sample(b, n, words[position])
                position += 1

    def sof(self, b, number):
        part = self.parts[b]
        tag = number % 8
        if part.decided == tag:
            # the window's next segment, or a sof past its segments or after its decision
            desc = part.desc if part.window is not None else None
            if desc is not None and part.segment == 0 and desc["two"]:
                part.segment = 1
                part.offset = desc["off1"]
                part.writing = True
            else:
                part.writing = False
            return

        self.finish_truncated(b)
        part.decided = tag
        part.writing = False
        if part.pending[tag]:
            part.overrun = True
            self.ovf[b] += 1
            self.overrun_pending = True
            return
        desc = part.descriptors[tag]
        part.descriptors[tag] = None
        if desc is None or desc["pulse"] != number:
            self.complete(b, number, False)
            return
        part.window = number
        part.desc = desc
        part.segment = 0
        part.offset = desc["off0"]
        part.writing = True

    def sample(self, b, n, word):
        part = self.parts[b]
        if part.window is None or not part.writing:
            return
        cell = part.offset + n
        desc = part.desc
        if cell > desc["end"]:
            return
        part.buffer[part.window % 8][cell] = word
        if cell == desc["end"] and part.segment == int(desc["two"]):
            number = part.window
            part.window = None
            part.writing = False
            self.complete(b, number, True)

    def gap_sof(self, b, number):
        """A sof decided while the sample side is open between two crossing clears."""
        # the table is empty there, so the window is dropped with a beam_ovf pulse, and the
        # second clear wipes its completion before the core side sees it
        part = self.parts[b]
        if part.decided == number % 8:
            # the last decided tag outlives both clears, so its sof is ignored
            return
        part.decided = number % 8
        part.window = None
        part.writing = False
        self.ovf[b] += 1

    def finish_truncated(self, b):
        part = self.parts[b]
        if part.window is not None:
            number = part.window
            part.window = None
            part.writing = False
            self.complete(b, number, False)

    def complete(self, b, number, good):
        part = self.parts[b]
        tag = number % 8
        if not good:
            self.drop_count += 1
            self.ovf[b] += 1
        # a pulse that only skipped lines would use is released at once, as if they had run,
        # and before the priming event every line is skipped
        if not self.primed or number < self.next_line - self.taps + 1:
            return
        part.pending[tag] = True
        part.good[tag] = good
        part.pulse[tag] = number
        self.advance()

    # resets
    def reset_core(self):
        for part in self.parts:
            part.clear()
        self.restart = set(self.enabled())
        self.primed = False
        self.next_index = None
        self.next_line = None
        self.last_event = None
        self.active = None
        self.overrun_pending = False
        self.drop_count = 0
        self.zero_count = 0
        self.line_count = 0
        self.overrun_count = 0

    def reset_smp(self):
        # the crossings count again from the first descriptor sent after they reopen, so no
        # partition is required for a line until then
        for part in self.parts:
            part.forget()
            part.resync = True
            part.required_from = float("inf")
            part.join_from = float("inf")
        self.advance()

    def reset_fmt(self):
        if self.active is not None:
            self.finish_active(abandoned=True)
        self.advance()

    def reset_cfg(self):
        self.run = False
        self.seq_last = 0
        self.starts = [0] * BEAMS
        self.weights = [0] * BEAMS
        for part in self.parts:
            part.enabled = False
        self.restart.clear()

    # output stalls
    def stall(self, on):
        self.stalled = on
        if not on and self.active is not None:
            self.finish_active(abandoned=False)
        self.advance()

    # lines
    def ready_to_start(self, k):
        if not self.run or self.last_event is None or self.last_event < k:
            return False
        if self.overrun_pending:
            return False
        tag = k % 8
        for b in self.enabled():
            part = self.parts[b]
            if k < part.required_from:
                continue
            if not (part.pending[tag] and part.pulse[tag] == k):
                return False
        return True

    def advance(self):
        while self.active is None and self.next_line is not None and self.ready_to_start(self.next_line):
            k = self.next_line
            self.next_line += 1
            self.lines.append({"line": k, "joined": self.joined(k), "words": self.compute_line(k), "abandoned": False})
            self.active = k
            if self.stalled:
                return
            self.finish_active(abandoned=False)

    def finish_active(self, abandoned):
        k = self.active
        self.active = None
        if abandoned:
            self.lines[-1]["abandoned"] = True
        else:
            self.line_count += 1
        oldest = k - self.taps + 1
        for b in self.enabled():
            part = self.parts[b]
            # a slot refilled after a clear holds a later pulse of the same tag
            if part.pulse[oldest % 8] == oldest:
                part.pending[oldest % 8] = False

    def joined(self, k):
        pulses = [k - self.taps + 1 + j for j in range(self.taps)]
        members = []
        for b in self.enabled():
            part = self.parts[b]
            if k < part.join_from:
                continue
            if all(part.pending[p % 8] and part.pulse[p % 8] == p for p in pulses):
                members.append(b)
        return members

    def compute_line(self, k):
        taps = self.taps
        pulses = [k - taps + 1 + j for j in range(taps)]
        members = self.joined(k)
        good = [all(self.parts[b].good[p % 8] for b in members) for p in pulses]
        gaps = []
        for p in pulses:
            gap_lo, gap_len, _ = stagger_fields(self.entries[p])
            gaps.append((gap_lo, gap_lo + gap_len))
        _, _, phase = stagger_fields(self.entries[pulses[-1]])
        sets = [coef_taps(self.coef[(phase << 3) | s], taps) for s in range(taps + 1)]

        words = []
        for m in range(LINE):
            blind = [j for j in range(taps) if not good[j] or gaps[j][0] <= m < gaps[j][1]]
            if len(blind) >= 2:
                self.zero_count += 1
                words.append(0)
                continue
            coefs = sets[blind[0] + 1] if blind else sets[0]
            covering = [b for b in members if self.starts[b] <= m < self.starts[b] + CELLS]
            if not covering:
                words.append(0)
                continue
            values = []
            for b in covering:
                cell = m - self.starts[b]
                row = [self.parts[b].buffer[p % 8][cell] for p in pulses]
                values.append(interpolate(coefs, row))
            weights = [UNITY] if len(covering) == 1 else [signed16(self.weights[b]) for b in covering]
            words.append(merge(weights, values))
        return words
