#!/usr/bin/env python3

import argparse
import copy
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
# modules of more cases import this one by name, also when it runs as the script
sys.modules.setdefault("gen_cases", sys.modules[__name__])

import brr_model as bm

# command codes, shared with tb/brr_tb.sv
END = 0x00
WRITE = 0x01
READ = 0x02
POLL = 0x03
EVENT = 0x04
BEAM = 0x05
GO = 0x06
JOIN = 0x07
WAIT_NS = 0x08
WAIT_LINES = 0x09
EXPECT = 0x0A
RESET = 0x0B
READY = 0x0C
WAIT_WORDS = 0x0D
OVF = 0x0E
SMP_HOLD = 0x0F
WAIT_CYCLES = 0x10
WAIT_VALID = 0x11
WRITE_READ = 0x12
NOTE = 0x13
RELEASE = 0x14
SOF_BURST = 0x15
SOF_AT = 0x16
WAIT_PS = 0x17
CASE = 0x18
BRANCH = 0x19
SKIP = 0x1A
WRITE_CUT = 0x1B

CORE = 1
CFG = 2
SMP = 4
FMT = 8

ABANDON = 1
CONTINUE = 2
ZERO_TAIL = 4

CUT = 2
TAIL = 4
LEAD = 8
NOW = 0x80

CTRL = 0x000
SEQ_LAST = 0x004
STATUS = 0x040
DROP_COUNT = 0x044
ZERO_COUNT = 0x048
LINE_COUNT = 0x04C
OVERRUN_COUNT = 0x050
RESET_NS = {CORE: 40, CFG: 80, SMP: 52, FMT: 42}

# commands and expected lines that tb/brr_tb.sv can hold per run
PROGRAM = 16384
SLOTS = 192

GENERATOR = "model/gen_cases.py"


def seg_start(b):
    return 0x010 + 4 * b


def weight_reg(b):
    return 0x020 + 4 * b


def stagger_addr(i):
    return 0x400 + 4 * i


def coef_addr(i, high):
    return 0x800 + 8 * i + 4 * high


class Scenario:
    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.rng = random.Random(seed)
        self.model = bm.Receiver(taps)
        self.commands = []
        self.slots = []
        self.emitted = 0
        self.number = 0
        self.case_number = 0

    # encoding
    def command(self, op, sub=0, a=0, b=0, c=0, d=0, text=None):
        word = (op << 120) | ((sub & 0xFF) << 112) | ((a & 0xFFFF) << 96)
        word |= ((b & 0xFFFFFFFF) << 64) | ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF)
        self.commands.append((word, text))

    def note(self, text):
        self.command(NOTE, text=text)

    def fresh_start(self, text="reset of all four domains"):
        """Starts again as a repair case does, with a model fresh from power-up."""
        self.command(CASE, a=self.case_number, b=1, text=text)
        self.model = bm.Receiver(self.taps)
        self.emitted = 0

    def flush_lines(self, measure=False):
        """Queue the lines that the model has started since the last call."""
        lines = self.model.lines
        while self.emitted < len(lines):
            line = lines[self.emitted]
            self.emitted += 1
            if any(line["words"]):
                self.slots.append(line["words"])
                self.command(EXPECT, 0, b=len(self.slots) - 1, c=int(measure), text="line %d" % line["line"])
            else:
                self.command(EXPECT, 1, c=int(measure), text="line %d, all zero" % line["line"])

    def lines_seen(self):
        return len(self.model.lines)

    # registers
    def write(self, addr, data, strb=0xF, order=0):
        self.apply_write(addr, data, strb)
        self.flush_lines()
        self.command(WRITE, order, a=addr, b=data, c=strb)

    def apply_write(self, addr, data, strb):
        model = self.model
        mask = 0
        for i in range(4):
            if strb >> i & 1:
                mask |= 0xFF << (8 * i)

        def merge(old):
            return (old & ~mask) | (data & mask)

        if addr >= 0x800:
            index = (addr >> 3) & 0xFF
            shift = 32 if addr & 4 else 0
            old = model.coef[index]
            part = merge((old >> shift) & 0xFFFFFFFF)
            model.coef[index] = (old & ~(0xFFFFFFFF << shift)) | (part << shift)
        elif addr >= 0x400:
            index = (addr >> 2) & 0xFF
            model.stagger[index] = merge(model.stagger[index])
        elif addr == CTRL:
            value = merge(self.ctrl_value())
            model.write_ctrl(bool(value & 1), (value >> 4) & 0xF)
        elif addr == SEQ_LAST:
            model.seq_last = merge(model.seq_last) & 0xFF
        elif 0x010 <= addr < 0x020:
            b = (addr - 0x010) >> 2
            model.starts[b] = merge(model.starts[b]) & 0x7FF
        elif 0x020 <= addr < 0x030:
            b = (addr - 0x020) >> 2
            model.weights[b] = merge(model.weights[b]) & 0xFFFF

    def ctrl_value(self):
        model = self.model
        enables = sum(1 << b for b in range(4) if model.parts[b].enabled)
        return int(model.run) | (enables << 4)

    def read(self, addr, expect, mask=0xFFFFFFFF):
        self.command(READ, a=addr, b=expect, c=mask)

    def poll(self, addr, expect, mask=0xFFFFFFFF, tries=200):
        self.command(POLL, a=addr, b=expect, c=mask, d=tries)

    def enable(self, enables, run=True):
        self.write(CTRL, int(run) | (enables << 4))
        self.poll(STATUS, enables, 0xF)

    # tables
    def setup(self, starts, weights, entries, coef_sets, enables=0xF, run=True):
        model = self.model
        for b in range(4):
            self.write(seg_start(b), starts[b])
            self.write(weight_reg(b), weights[b] & 0xFFFF)
        self.write(SEQ_LAST, len(entries) - 1)
        for i, entry in enumerate(entries):
            self.write(stagger_addr(i), entry)
        for index, word in sorted(coef_sets.items()):
            self.write(coef_addr(index, 0), word & 0xFFFFFFFF)
            self.write(coef_addr(index, 1), word >> 32)
        self.enable(enables, run)
        assert model.starts == list(starts)

    def random_coefs(self, phases):
        table = {}
        for phase in phases:
            for s in range(self.taps + 1):
                taps = [self.rng.randint(-4000, 12000) for _ in range(4)]
                if s:
                    taps[s - 1] = 0
                table[(phase << 3) | s] = bm.coef_word(taps)
        return table

    # transmit events and windows
    def event(self, first=False, stop_ns=300, skip=0):
        self.number += 1 + skip
        number = self.number
        taken = self.model.event(number, first)
        self.flush_lines()
        text = "event %d%s%s" % (number, ", first" if first else "", "" if taken else ", ignored")
        self.command(EVENT, a=number % 8, b=int(first), c=stop_ns, text=text)
        return number

    def ignored_event(self, first=False):
        self.number += 1
        self.command(EVENT, a=self.number % 8, b=int(first), c=0, text="event %d, core in reset" % self.number)

    def window(self, number=None, delay_ns=400, stops=0, bubbles=3, measure=False,
               blocking=True, cut=None, skip=(), extra=0, layout=None, apply=True, tail=False, lead=None,
               now=False, lead2=None):
        if number is None:
            number = self.number
        model = self.model
        if layout is None:
            layout = self.layout(number)
        before = len(model.lines)
        for b in range(4):
            if b in skip:
                continue
            seg_list = list(layout[b])
            if extra and seg_list[-1][0] + seg_list[-1][1] == 512:
                offset, count = seg_list[-1]
                seg_list[-1] = (offset, count + extra)
            seed = self.rng.getrandbits(32) | 1
            beam_cut = None if cut is None else cut.get(b)
            if apply and not tail:
                model.stream(number, b, seg_list, seed, beam_cut)
            n0 = seg_list[0][1]
            n1 = seg_list[1][1] if len(seg_list) > 1 else 0
            n2 = seg_list[2][1] if len(seg_list) > 2 else 0
            assert len(seg_list) <= 3 and n2 < 256 and (n1 or not n2)
            flags = (0 if beam_cut is None else CUT) | (TAIL if tail else 0)
            if lead is not None:
                # one sample with a sof of window lead's tag on the cycle before the first
                assert not apply
                flags |= LEAD | (lead % 8) << 4
            tag_field = number % 8
            if lead2 is not None:
                # a second such sample, of window lead2's tag, after the first
                assert lead is not None
                tag_field |= 8 | (lead2 % 8) << 4
            if now:
                # the first sample driven at once, for a window started while clk_smp is stopped
                flags |= NOW
            gap = self.rng.randint(20, 90) if n1 else 0
            self.command(BEAM, b, a=tag_field, b=seed,
                         c=n0 | (n1 << 10) | ((beam_cut or 0) << 20),
                         d=gap | (n2 << 16) | (flags << 24))
        self.flush_lines(measure)
        assert not measure or len(model.lines) == before + 1
        go_flags = int(blocking) | (int(measure) << 1)
        self.command(GO, a=go_flags, b=delay_ns, c=stops, d=bubbles, text="window %d" % number)

    def layout(self, number):
        """Segments that the beamformer sends for each beam, from the window's descriptors."""
        if number in self.model.index:
            return [bm.segments(d) for d in self.model.window_layout(number)]
        return [[(0, 512)] for _ in range(4)]

    def join(self):
        self.command(JOIN)

    def settle(self):
        self.command(WAIT_LINES, b=self.lines_seen())

    def wait_ns(self, ns):
        self.command(WAIT_NS, b=ns)

    def ready(self, mode):
        self.model.stall(mode == 0)
        self.flush_lines()
        self.command(READY, b=mode)

    def ovf(self, counts, mask=0xF):
        self.model.ovf = [0, 0, 0, 0]
        packed = 0
        for b in range(4):
            packed |= (counts[b] & 0xFF) << (8 * b)
        self.command(OVF, b=packed, c=mask)

    def ovf_model(self):
        """Checks the model's beam_ovf counts since the last check."""
        self.ovf(list(self.model.ovf))

    def wait_words(self, words):
        assert self.model.active is not None or self.model.lines
        self.command(WAIT_WORDS, b=words, c=len(self.model.lines) - 1)

    def wait_valid(self):
        self.command(WAIT_VALID, c=len(self.model.lines) - 1)

    def abandon_last(self):
        self.model.lines[-1]["abandoned"] = True
        self.model.line_count -= 1

    def release(self, which):
        self.command(RELEASE, which)

    def reset(self, which, flags=0, length=None):
        if length is None:
            length = max(RESET_NS[r] for r in (CORE, CFG, SMP, FMT) if which & r)
        self.command(RESET, which, b=length, c=flags)

    def counters(self, lines=True, zeros=True, drops=True, overruns=True):
        model = self.model
        if drops:
            self.read(DROP_COUNT, model.drop_count & 0xFFFF, 0xFFFF)
        if zeros:
            self.read(ZERO_COUNT, model.zero_count & 0xFFFF, 0xFFFF)
        if lines:
            self.read(LINE_COUNT, model.line_count & 0xFFFF, 0xFFFF)
        if overruns:
            self.read(OVERRUN_COUNT, model.overrun_count & 0xFFFF, 0xFFFF)

    # output files
    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        assert len(self.slots) <= SLOTS, "run %s stores more lines than the testbench holds" % self.name
        assert len(self.commands) < PROGRAM, "run %s has more commands than the testbench holds" % self.name
        self.command(END)
        header = "// generated by %s, do not edit (run %s, TAPS = %d)\n" % (GENERATOR, self.name, self.taps)
        with open(os.path.join(folder, self.name + ".cmd"), "w") as out:
            out.write(header)
            for word, text in self.commands:
                line = "%032x" % word
                if text:
                    line += " // " + text
                out.write(line + "\n")
        with open(os.path.join(folder, self.name + ".exp"), "w") as out:
            out.write(header)
            if not self.slots:
                out.write("00000000\n")
            for index, words in enumerate(self.slots):
                out.write("// slot %d\n" % index)
                for word in words:
                    out.write("%08x\n" % word)


# stagger tables

def entry(gap_lo, gap_len, phase, reserved=0):
    return bm.stagger_word(gap_lo, gap_len, phase, reserved)


def random_entries(rng, count, phases):
    entries = []
    for _ in range(count):
        gap_len = rng.choice([0, rng.randint(1, 127), rng.randint(40, 127)])
        gap_lo = rng.randint(0, 2047)
        entries.append(entry(gap_lo, gap_len, rng.choice(phases), rng.getrandbits(9)))
    return entries


# clk_smp rising edges from its exact restart to the one before the sof is driven, which
# puts the sof between the two clears of a restart that waited for an earlier one
GAP_EDGE = 6

# clk_smp rising edge, from its exact restart after a core reset, at which partition 3's
# acknowledge falls, a delay in ps added to that restart, and offsets in ps (2 ns more with
# the reset command's own delay) of the next core reset from the edge after it. These
# edge counts follow the clear handshake's synchronizer depths, so a change there moves
# the cases out of their gaps.
ACK_EDGE = 7
CLEAR_PHASE = 4000
CLEAR_OFFSETS = [0, 1000, 2000, 3000]

STARTS = [0, 480, 1000, 1536]
WEIGHTS = [9000, 7400, 8200, 8800]
STARTS_APART = [0, 512, 1024, 1536]


def standard(sc, starts=STARTS, count=6, enables=0xF):
    phases = [3, 17, 30]
    entries = random_entries(sc.rng, count, phases)
    # one entry per descriptor case in beam 1: inside, at its start, over its end
    entries[1] = entry(starts[1] + 100, 70, 17)
    entries[2] = entry(starts[1] - 20, 60, 3)
    entries[3] = entry(starts[1] + 470, 90, 30)
    sc.setup(starts, WEIGHTS, entries, sc.random_coefs(phases), enables)
    return entries


def prime(sc, start, window=False, layout=None):
    sc.number = start - 1
    number = sc.event(first=True)
    if window:
        # late enough that the partitions' crossings have reopened, so the window is dropped
        sc.window(number, layout=layout, delay_ns=2500)
    else:
        sc.wait_ns(2000)
    return number


def pulse(sc, **options):
    sc.event()
    sc.window(**options)
    sc.settle()


# runs

def run_workload(sc):
    standard(sc)
    prime(sc, 13)
    sc.wait_ns(2000)
    for i in range(sc.taps + 6):
        number = sc.event(stop_ns=300)
        measure = number >= 13 + sc.taps
        sc.window(delay_ns=500, bubbles=0, measure=measure)
        sc.wait_ns(25000 - 7200)
    sc.settle()
    sc.counters()


def run_smp_stops(sc):
    standard(sc)
    prime(sc, 6)
    for i in range(sc.taps + 1):
        sc.event(stop_ns=sc.rng.randint(100, 600))
        sc.window(stops=4, bubbles=5, extra=3 if i == 1 else 0)
        sc.settle()
    sc.counters()
    extra_sofs(sc)
    queued_descriptors(sc)


def queued_descriptors(sc, events=7):
    # The first event sends its descriptor into the mailbox and the others queue behind it.
    # The two windows sent before the first queued descriptor's window are cut after three
    # samples, so its sof comes 125 ns after the mailbox's descriptor is staged. The queue
    # delivers one descriptor every 75 ns, so only the oldest can be there in time. The
    # window of the last descriptor has tag 0 and ends at cell 469 in partition 1.
    entries = [entry(0, 0, (3, 17, 30)[i % 3]) for i in range(events + 1)]
    entries[events - 1] = entry(950, 90, 17)
    sc.write(SEQ_LAST, len(entries) - 1)
    for i, word in enumerate(entries):
        sc.write(stagger_addr(i), word)
    while (sc.number + 1 + events) % 8 != 0:
        pulse(sc)
    sc.note("clk_smp stopped over %d events, the descriptors wait behind the mailbox" % events)
    sc.command(SMP_HOLD, b=3)
    first = sc.number + 1
    for i in range(events):
        sc.event(first=i == 0, stop_ns=0)
        sc.wait_ns(400)
    sc.command(SMP_HOLD, b=2)
    short = {b: 3 for b in range(4)}
    sc.window(first, delay_ns=30, bubbles=0, cut=short)
    sc.window(first + 1, delay_ns=0, bubbles=0, cut=short)
    sc.window(first + 2, delay_ns=30, bubbles=0)
    sc.settle()
    sc.ovf_model()
    for number in range(first + 3, first + events):
        sc.window(number)
        sc.settle()
    # no wait for the tag 0 window's line, so that a window left incomplete is dropped
    sc.event()
    sc.window()
    for _ in range(sc.taps):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def extra_sofs(sc):
    sc.note("one segment more than the descriptor has, sent after the window completed")
    number = sc.event()
    layout = [segs + [(0, 40 + 30 * b)] for b, segs in enumerate(sc.layout(number))]
    sc.window(number, layout=layout, stops=2, bubbles=5)
    sc.settle()
    sc.ovf_model()

    sc.note("the completed window sent again with its tag")
    sc.window(number, delay_ns=300)
    sc.settle()
    sc.ovf_model()

    # The extra segment carries one sample more than the window lacks, so counting on past
    # the ignored sof would complete the window.
    sc.note("a sof past the segment count in mid-window on beams 1 and 3, the next sof drops the window")
    number = sc.event()
    layout = sc.layout(number)
    for b in (1, 3):
        offset, count = layout[b][-1]
        tail = min(count // 2, 200)
        layout[b] = layout[b][:-1] + [(offset, count - tail), (offset + count - tail, tail + 1)]
    sc.window(number, layout=layout, stops=2, bubbles=5)
    sc.event()
    sc.window(stops=2, bubbles=5)
    sc.settle()
    sc.ovf_model()
    for _ in range(sc.taps):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def run_beam_gate(sc):
    standard(sc)
    prime(sc, 21)
    for _ in range(sc.taps):
        pulse(sc)
    sc.note("partition 3 stopped by a write in mid-line, applied after the line")
    sc.event()
    sc.window()
    sc.wait_words(600)
    sc.write(CTRL, 0x71)
    sc.settle()
    sc.poll(STATUS, 0x7, 0xF)
    for b in range(4):
        sc.note("partition %d stopped, partition %d restarted" % (b, (b - 1) % 4))
        sc.enable(0xF & ~(1 << b))
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
        sc.ovf_model()
    sc.enable(0xF)
    for _ in range(sc.taps + 1):
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
        sc.ovf_model()
    sc.counters(overruns=False)
    restart_during_clear(sc)


def restart_during_clear(sc, edge=GAP_EDGE):
    # Partition 0 alone is enabled twice while clk_smp is stopped, so its second restart
    # waits for the first one's acknowledge to drop. The sample side is open from that drop
    # until the second request arrives, and the sof is placed there by clk_smp edges
    # counted from the exact restart of clk_smp.
    sc.note("partition 0 restarted twice while clk_smp is stopped, a sof between the two clears")
    sc.enable(0x0)
    sc.command(SMP_HOLD, b=3)
    sc.enable(0x1)
    sc.event(stop_ns=0)
    sc.enable(0x0)
    sc.enable(0x1)
    number = sc.event(stop_ns=0)
    sc.wait_ns(300)
    sc.command(SMP_HOLD, b=2)
    sc.command(SOF_AT, 0, a=number % 8, b=edge)
    sc.model.gap_sof(0, number)
    sc.join()
    sc.wait_ns(1000)
    sc.ovf_model()
    sc.counters(overruns=False)
    for _ in range(sc.taps + 1):
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
    sc.ovf_model()
    sc.counters(overruns=False)
    sc.enable(0xF)


def rewrite_registers(sc, starts):
    for b in range(4):
        sc.write(seg_start(b), starts[b])
        sc.write(weight_reg(b), WEIGHTS[b])
    sc.write(SEQ_LAST, 5)


def run_reset_each(sc, sections=("fmt", "core", "cfg", "stopped", "smp", "smp_window", "smp_queued",
                                  "cfg_write")):
    standard(sc, starts=STARTS_APART)
    prime(sc, 10)
    for _ in range(sc.taps):
        pulse(sc)

    if "fmt" in sections:
        reset_each_fmt(sc)
    if "core" in sections:
        reset_each_core(sc)
    if "cfg" in sections:
        reset_each_cfg(sc)
    if "stopped" in sections:
        reset_each_stopped(sc)
    if "smp" in sections:
        reset_each_smp(sc)
    if "smp_window" in sections:
        reset_each_smp_window(sc)
    if "smp_queued" in sections:
        reset_each_smp_queued(sc)
    if "cfg_write" in sections:
        reset_each_cfg_write(sc)


def reset_each_fmt(sc):
    sc.note("fmt reset mid-line")
    sc.event()
    sc.window()
    sc.wait_words(sc.rng.randint(300, 1700))
    sc.reset(FMT, ABANDON)
    sc.abandon_last()
    pulse(sc)


def reset_each_core(sc):
    sc.note("core reset mid-line and mid-window")
    sc.event()
    sc.window()
    sc.event()
    sc.window(blocking=False, apply=False)
    sc.wait_words(sc.rng.randint(200, 500))
    sc.reset(CORE, ABANDON | CONTINUE)
    sc.read(stagger_addr(1), sc.model.stagger[1])
    sc.join()
    sc.abandon_last()
    sc.model.reset_core()
    sc.poll(STATUS, 0xF, 0xF)
    sc.ovf([0, 0, 0, 0])
    sc.event(first=True, skip=2)
    sc.wait_ns(2000)
    for _ in range(sc.taps):
        pulse(sc)


def reset_each_cfg(sc):
    sc.note("cfg reset mid-line")
    sc.event()
    sc.window()
    sc.wait_words(sc.rng.randint(300, 1700))
    sc.reset(CFG)
    sc.read(CTRL, 0)
    sc.settle()
    sc.model.reset_cfg()
    sc.poll(STATUS, 0, 0xF)
    rewrite_registers(sc, STARTS_APART)
    sc.enable(0xF)
    sc.event()
    for _ in range(sc.taps):
        pulse(sc)
    sc.ovf_model()


def reset_each_stopped(sc):
    sc.note("core, fmt and cfg resets while clk_smp is stopped and partition 1 gated")
    sc.enable(0xD)
    sc.command(SMP_HOLD, b=1)
    sc.reset(CORE)
    sc.read(stagger_addr(2), sc.model.stagger[2])
    sc.model.reset_core()
    sc.reset(FMT)
    sc.reset(CFG)
    sc.read(CTRL, 0)
    sc.model.reset_cfg()
    sc.poll(STATUS, 0, 0xF)
    sc.wait_ns(500)
    sc.command(SMP_HOLD, b=0)
    rewrite_registers(sc, STARTS_APART)
    sc.enable(0xF)
    sc.event(first=True, skip=1)
    sc.wait_ns(2000)
    for _ in range(sc.taps):
        pulse(sc)
    sc.ovf_model()


def reset_each_smp(sc):
    sc.note("smp reset mid-line, clk_smp stopped, partition 2 gated")
    sc.enable(0xB)
    sc.event()
    sc.window()
    sc.wait_words(sc.rng.randint(300, 1500))
    sc.command(SMP_HOLD, b=1)
    sc.reset(SMP, ZERO_TAIL)
    sc.wait_ns(300)
    sc.command(SMP_HOLD, b=0)
    sc.window(layout=[[(0, 64)]] * 4, delay_ns=0, bubbles=0, tail=True)
    sc.model.reset_smp()
    sc.settle()
    sc.ovf([0, 0, 0, 0])
    # Partition 2's clock was gated through the smp reset, so its crossing clears only once
    # the enable opens the gate. Eleven sofs from the clk_cfg edge before the enable write
    # cover the sample side's first enabled cycles and end over a clk_smp cycle before the
    # crossing can reopen, so every one of them is ignored.
    sc.note("sofs on beam 2 while its enable is applied, before its crossing has reopened")
    sc.command(SOF_BURST, 2, a=5, c=11)
    sc.enable(0xF)
    sc.join()
    sc.ovf([0, 0, 0, 0])
    for _ in range(sc.taps + 1):
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
    sc.ovf_model()


def reset_each_smp_window(sc):
    sc.note("smp reset in mid-window, the window's line starts without it")
    sc.event()
    sc.window(blocking=False, apply=False)
    sc.wait_ns(sc.rng.randint(2000, 4500))
    sc.reset(SMP)
    sc.model.reset_smp()
    sc.flush_lines()
    sc.join()
    sc.settle()
    sc.ovf([0, 0, 0, 0])
    for _ in range(sc.taps + 1):
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
    sc.ovf_model()
    sc.counters()


def reset_each_smp_queued(sc):
    # Fourteen lines wait, so the rejoin count after the smp reset needs its top bit. One
    # stagger entry serves every window, because events that run more than eight ahead of
    # the lines overwrite the scheduler's entries by tag.
    queued = 14
    sc.note("smp reset while RUN = 0 holds back %d lines, the partitions rejoin behind them" % queued)
    sc.write(SEQ_LAST, 0)
    sc.write(stagger_addr(0), entry(900, 40, 17))
    sc.write(CTRL, 0xF0)
    sc.event(first=True)
    for _ in range(queued - 2):
        sc.event()
    sc.reset(SMP)
    sc.model.reset_smp()
    sc.wait_ns(1500)
    sc.event()
    sc.ovf([0, 0, 0, 0])
    before = sc.lines_seen()
    sc.write(CTRL, 0xF1)
    assert sc.lines_seen() == before + queued
    for part in range(1, 4):
        sc.command(WAIT_LINES, b=before + part * queued // 4)
    sc.settle()
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def reset_each_cfg_write(sc):
    # The cfg reset asserts 3 ns after the clk_cfg edge that performs a WEIGHT0 write, too
    # late to keep the scheduler's copy from applying it one edge before the reset values.
    # The write must reach WEIGHT0 alone, not RUN and BEAM_EN, which its data would set
    # while RUN = 0 holds back a line ready to start. Once CTRL is written again that line
    # starts on its event alone as a zero line.
    sc.note("cfg reset as a WEIGHT0 write is performed, a line held back by RUN = 0")
    sc.write(CTRL, 0xF0)
    sc.event()
    sc.window()
    sc.wait_ns(1000)
    sc.command(WRITE_CUT, a=weight_reg(0), b=0xF1, c=0xF | (RESET_NS[CFG] << 16), d=3000)
    sc.model.reset_cfg()
    sc.read(CTRL, 0)
    sc.poll(STATUS, 0, 0x10F)
    rewrite_registers(sc, STARTS_APART)
    sc.enable(0xF)
    sc.event(first=True)
    sc.wait_ns(2000)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def run_reset_sweep(sc):
    standard(sc)
    prime(sc, 3)
    for _ in range(sc.taps):
        pulse(sc)

    sc.note("fmt reset in each cycle of the first FIFO transfers")
    for i in range(6):
        sc.event()
        sc.window()
        sc.wait_valid()
        sc.command(WAIT_CYCLES, 2, b=i)
        sc.reset(FMT, ABANDON)
        sc.abandon_last()
        sc.settle()

    sc.note("core reset in each cycle of a descriptor transfer")
    for i in range(8):
        sc.event(stop_ns=0)
        sc.command(WAIT_CYCLES, 0, b=i)
        sc.reset(CORE)
        sc.model.reset_core()
        sc.poll(STATUS, 0xF, 0xF)
        sc.event(first=True)
        sc.wait_ns(2000)

    sc.note("core reset in each cycle of a completion transfer")
    for i in range(6):
        sc.event()
        sc.window(delay_ns=200, bubbles=0)
        sc.command(WAIT_CYCLES, 1, b=i)
        sc.reset(CORE)
        sc.model.reset_core()
        sc.poll(STATUS, 0xF, 0xF)
        if i < 5:
            sc.event(first=True)
            sc.wait_ns(2000)

    sc.note("priming and the next event 42 clk_core cycles apart, clk_smp stopped over both")
    sc.command(SMP_HOLD, b=1)
    sc.event(first=True, stop_ns=0)
    sc.wait_ns(400)
    sc.event(stop_ns=0)
    sc.wait_ns(200)
    sc.command(SMP_HOLD, b=0)
    sc.window(delay_ns=2500)
    sc.ovf_model()
    sc.settle()
    for _ in range(sc.taps):
        pulse(sc)
    core_reset_after_clear(sc)


def core_reset_after_clear(sc, offsets=CLEAR_OFFSETS):
    # The first core reset is made with clk_smp stopped, so that its handshake runs from an
    # exact restart of clk_smp at a fixed phase. Partition 3's sample side reopens at clk_smp
    # edge ACK_EDGE, the sof is decided one edge later, and the second core reset follows
    # at a swept offset, before clk_smp stops again at its next falling edge. The second
    # clear completes once clk_smp runs and wipes the dropped window's completion.
    sc.note("core reset as partition 3's sample side reopens after the clear of the one before")
    for offset in offsets:
        sc.command(SMP_HOLD, b=3)
        sc.reset(CORE)
        sc.model.reset_core()
        sc.wait_ns(300)
        sc.command(SMP_HOLD, b=2, d=CLEAR_PHASE)
        # the sample side ignores a sof with its last decided tag, also across clears
        tag = sc.rng.randrange(8)
        while tag == sc.model.parts[3].decided:
            tag = sc.rng.randrange(8)
        sc.command(SOF_AT, 3, a=tag, b=ACK_EDGE - 2)
        sc.command(WAIT_CYCLES, 1, b=ACK_EDGE + 1)
        sc.command(WAIT_PS, b=offset)
        sc.reset(CORE, length=0)
        sc.command(SMP_HOLD, b=7)
        sc.wait_ns(50)
        sc.release(CORE)
        sc.model.reset_core()
        sc.model.gap_sof(3, tag)
        sc.wait_ns(300)
        sc.command(SMP_HOLD, b=2)
        sc.join()
        sc.wait_ns(500)
        sc.ovf_model()
        sc.read(DROP_COUNT, 0, 0xFFFF)
    sc.poll(STATUS, 0xF, 0xF)
    sc.event(first=True)
    sc.wait_ns(2000)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def run_reset_all(sc):
    standard(sc)
    prime(sc, 30)
    for _ in range(sc.taps):
        pulse(sc)
    for hold in (False, True):
        sc.note("all resets together%s" % (", clk_smp stopped" if hold else ""))
        sc.event()
        sc.window()
        sc.event()
        sc.window(blocking=False, apply=False)
        sc.wait_words(sc.rng.randint(200, 600))
        if hold:
            sc.command(SMP_HOLD, b=1)
        sc.reset(CORE | CFG | SMP | FMT, ABANDON)
        sc.read(CTRL, 0)
        if hold:
            sc.wait_ns(200)
            sc.command(SMP_HOLD, b=0)
        sc.join()
        sc.abandon_last()
        model = sc.model
        model.reset_core()
        model.reset_cfg()
        model.reset_smp()
        sc.poll(STATUS, 0, 0xF)
        sc.ovf([0, 0, 0, 0])
        rewrite_registers(sc, STARTS)
        sc.enable(0xF)
        sc.event(first=True, skip=1)
        sc.wait_ns(2000)
        for _ in range(sc.taps):
            pulse(sc)
        sc.ovf_model()


def stall_line(sc):
    sc.ready(0)
    sc.event()
    sc.window()
    sc.wait_valid()


def run_backpressure(sc):
    standard(sc)
    prime(sc, 40)
    for _ in range(sc.taps - 1):
        pulse(sc)
    sc.note("out_ready low past four windows")
    stall_line(sc)
    for _ in range(4):
        sc.event()
        sc.window()
    sc.read(STATUS, 0x10F, 0x10F)
    sc.ovf_model()
    sc.ready(2)
    sc.settle()
    sc.ready(1)
    sc.counters(overruns=False)

    sc.note("a window without a descriptor")
    sc.reset(CORE)
    sc.model.reset_core()
    sc.poll(STATUS, 0xF, 0xF)
    sc.number += 3
    prime(sc, sc.number + 1, window=True)
    sc.ovf_model()
    sc.note("eight events on, the slot of the priming window is free again")
    for _ in range(9):
        pulse(sc)
        sc.ovf_model()

    sc.note("cfg reset during a stalled line, before the overlap of beams 0 and 1")
    stall_line(sc)
    sc.wait_ns(3000)
    sc.reset(CFG)
    sc.read(CTRL, 0)
    sc.read(seg_start(1), 0)
    sc.read(weight_reg(0), 0)
    sc.model.reset_cfg()
    sc.ready(1)
    sc.settle()
    sc.poll(STATUS, 0, 0xF)
    rewrite_registers(sc, STARTS)
    sc.enable(0xF)
    sc.event()
    for _ in range(sc.taps):
        pulse(sc)
    sc.ovf_model()
    sc.counters(overruns=False)
    events_ahead(sc)


def events_ahead(sc):
    # Line k stalls while events k+1 to k+7 arrive. The scheduler holds back the entries of
    # windows k+7 and k+8 together, since lines k+1 and k+2 still read their tags, and the
    # tag of k+8 has bit 2 clear. Only windows k+5 and k+8 have gaps, and they overlap, so a
    # held entry written under another tag shows in ZERO_COUNT.
    sc.note("partitions disabled, out_ready low while the events run eight ahead of the lines")
    entries = [entry(0, 0, (3, 17, 30)[i % 3]) for i in range(8)]
    entries[4] = entry(1500, 100, 17)
    entries[7] = entry(1490, 120, 3)
    sc.write(SEQ_LAST, len(entries) - 1)
    for i, word in enumerate(entries):
        sc.write(stagger_addr(i), word)
    sc.enable(0x0)
    while (sc.number + 1) % 8 > 3:
        sc.event()
        sc.settle()
    sc.ready(0)
    line = sc.event(first=True)
    sc.wait_valid()
    for _ in range(7):
        sc.event()
    assert sc.model.entries[line + 8] == entries[7] and sc.model.entries[line + 5] == entries[4]
    sc.ready(1)
    sc.command(WAIT_LINES, b=sc.lines_seen() - 4)
    sc.settle()
    sc.ovf([0, 0, 0, 0])
    sc.counters(overruns=False)


def register_value(sc, addr):
    model = sc.model
    if addr == CTRL:
        return sc.ctrl_value()
    if addr == SEQ_LAST:
        return model.seq_last
    if 0x010 <= addr < 0x020:
        return model.starts[(addr - 0x010) >> 2]
    if 0x020 <= addr < 0x030:
        return model.weights[(addr - 0x020) >> 2]
    if addr >= 0x800:
        word = model.coef[(addr >> 3) & 0xFF]
        return (word >> 32 if addr & 4 else word) & 0xFFFFFFFF
    if addr >= 0x400:
        return model.stagger[(addr >> 2) & 0xFF]
    return 0


def write_check(sc, addr, data, strb=0xF, order=0):
    sc.write(addr, data, strb, order)
    sc.read(addr, register_value(sc, addr))


def run_axi(sc):
    standard(sc)
    model = sc.model
    sc.note("CTRL read back at once with RUN either way, and merged by byte")
    write_check(sc, CTRL, 0x000000A0)
    sc.poll(STATUS, 0xA, 0xF)
    write_check(sc, CTRL, 0xFFFFFF5F, 0x1, order=2)
    write_check(sc, CTRL, 0x000000F0, 0xE, order=1)
    sc.poll(STATUS, 0x5, 0xF)
    sc.enable(0xF)

    sc.note("registers by byte, in either order")
    write_check(sc, seg_start(2), 0x00000500, 0x2)
    write_check(sc, seg_start(2), 0xFFFFFF11, 0x1, order=1)
    write_check(sc, seg_start(2), STARTS[2], 0x3, order=2)
    write_check(sc, weight_reg(3), 0x12345678, 0xC, order=2)
    write_check(sc, weight_reg(3), 0xABCD0077, 0x1)
    write_check(sc, weight_reg(3), WEIGHTS[3], 0x3, order=1)
    write_check(sc, SEQ_LAST, 0xFFFFFF05, 0xE)
    sc.read(0x0C0, 0)
    sc.write(0x0C0, 0xFFFFFFFF)
    sc.read(0x0C0, 0)
    sc.write(LINE_COUNT, 0xFFFF)
    sc.read(LINE_COUNT, 0)
    sc.command(WRITE_READ, a=seg_start(1), b=STARTS[1], c=STARTS[1])

    sc.note("stagger memory by byte, coefficient memory by half")
    spare = 200
    write_check(sc, stagger_addr(spare), 0x11223344)
    write_check(sc, stagger_addr(spare), 0xAABBCCDD, 0x5)
    write_check(sc, stagger_addr(spare), 0x55667788, 0x8, order=1)
    write_check(sc, coef_addr(250, 0), 0x01020304)
    write_check(sc, coef_addr(250, 1), 0x05060708, order=2)
    sc.read(coef_addr(250, 0), 0x01020304)
    write_check(sc, coef_addr(250, 1), 0xF0F0F0F0, 0x2)
    sc.read(coef_addr(250, 0), 0x01020304)
    write_check(sc, coef_addr(250, 0), 0xE0E0E0E0, 0x9)
    sc.read(coef_addr(250, 1), register_value(sc, coef_addr(250, 1)))
    sc.command(WRITE_READ, a=stagger_addr(spare), b=0x0BADF00D, c=0x0BADF00D)
    for i in range(model.seq_last + 1):
        sc.read(stagger_addr(i), model.stagger[i])

    sc.note("tables in use, written by halves and bytes")
    phase = 17
    index = (phase << 3) | 1
    old = model.coef[index]
    sc.write(coef_addr(index, 1), 0x2000 | (old >> 32 & 0xFFFF0000), 0x3)
    sc.write(coef_addr(index, 0), 0x10000000, 0xC)
    sc.write(stagger_addr(4), entry(700, 33, phase), 0x3)
    sc.write(stagger_addr(4), entry(700, 33, phase), 0xC)

    prime(sc, 50)
    for _ in range(sc.taps - 1):
        pulse(sc)
    sc.note("accesses during a stalled line")
    stall_line(sc)
    sc.wait_ns(4000)
    sc.read(STATUS, 0x10F, 0x10F)
    for i in range(model.seq_last + 1):
        sc.read(stagger_addr(i), model.stagger[i])
    sc.read(coef_addr((phase << 3) | 2, 0), model.coef[(phase << 3) | 2] & 0xFFFFFFFF)
    write_check(sc, stagger_addr(spare), 0x01234567)
    write_check(sc, coef_addr(251, 1), 0x89ABCDEF)
    sc.read(LINE_COUNT, model.line_count, 0xFFFF)
    sc.ready(1)
    sc.settle()
    pulse(sc)
    sc.counters()


def run_blind(sc):
    taps = sc.taps
    phases = [5, 22]
    # each pulse has a gap, and neighbouring gaps overlap
    entries = [
        entry(100, 120, 5),
        entry(180, 100, 22),
        entry(600, 127, 5),
        entry(700, 90, 22),
        entry(1400, 127, 22),
        entry(1480, 60, 5),
        entry(1900, 127, 22),
        entry(2000, 48, 5),
    ]
    sc.setup(STARTS, WEIGHTS, entries, sc.random_coefs(phases))
    prime(sc, 60)
    for _ in range(taps + 1):
        pulse(sc)
    sc.note("a window cut short, then dropped by the next sof")
    sc.event()
    sc.window(cut={1: 300})
    sc.event()
    sc.window()
    sc.settle()
    sc.ovf_model()
    for _ in range(taps):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


def run_sequence(sc):
    standard(sc)
    model = sc.model
    prime(sc, 77)
    for _ in range(sc.taps - 1):
        pulse(sc)
    sc.note("tx_first in mid-sequence")
    sc.event(first=True)
    sc.window()
    sc.settle()
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.counters(overruns=False)

    sc.note("core reset with events during it, the tag jumps, priming with its window")
    sc.reset(CORE, length=0)
    sc.ignored_event()
    sc.ignored_event(first=True)
    sc.release(CORE)
    model.reset_core()
    sc.poll(STATUS, 0xF, 0xF)
    sc.number += 2
    prime(sc, sc.number + 1, window=True, layout=[[(0, 150), (230, 282)]] * 4)
    sc.ovf_model()
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()


def run_overrun(sc):
    standard(sc)
    prime(sc, 90)
    for _ in range(sc.taps - 1):
        pulse(sc)
    sc.note("stall until a window meets a busy slot")
    overrun_after_stall(sc)
    sc.note("restart at the next event")
    sc.event()
    sc.window(delay_ns=2500)
    sc.ovf_model()
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()
    sc.counters()
    overrun_past_table(sc)


def overrun_past_table(sc):
    # Twelve entries, so that the window eight events after a line's oldest pulse takes
    # another entry than any pulse of the line. Only those two entries have gaps.
    entries = [entry(0, 0, (3, 17, 30)[i % 3]) for i in range(12)]
    entries[0] = entry(1200, 100, 17)
    entries[8] = entry(1700, 100, 3)
    sc.write(SEQ_LAST, len(entries) - 1)
    for i, word in enumerate(entries):
        sc.write(stagger_addr(i), word)
    taps = sc.taps

    sc.note("line k started and stalled while events k+1..k+%d arrive, then window k+%d meets a busy slot"
            % (8 - taps, 9 - taps))
    sc.event(first=True)
    sc.window()
    sc.settle()
    for _ in range(taps - 1):
        pulse(sc)
    stall_line(sc)
    line = sc.number
    assert sc.model.index[line - taps + 1] == 0
    for _ in range(8 - taps):
        sc.event()
        sc.window()
    assert sc.model.next_index == 8
    sc.window(line + 9 - taps)
    sc.ovf_model()
    sc.wait_ns(2000)
    sc.read(STATUS, 0x10F, 0x10F)
    sc.ready(1)
    sc.settle()
    sc.wait_ns(6000)
    restart_after_overrun(sc)

    sc.note("line k not started while line k-1 stalls and events k..k+%d arrive, window k+%d meets a busy slot"
            % (8 - taps, 9 - taps))
    sc.event(first=True)
    sc.window()
    sc.settle()
    for _ in range(taps - 2):
        pulse(sc)
    stall_line(sc)
    line = sc.number + 1
    assert sc.model.index[line - taps + 1] == 0
    # the last event's window would find line k-1's oldest slot busy, so it follows line k-1
    for i in range(9 - taps):
        sc.event()
        if i < 8 - taps:
            sc.window()
    assert sc.model.next_index == 8
    assert not any(started["line"] == line for started in sc.model.lines)
    sc.read(STATUS, 0x10F, 0x10F)
    resume_one_line(sc)
    sc.window(line + 8 - taps)
    sc.window(line + 9 - taps)
    sc.ovf_model()
    sc.ready(1)
    sc.settle()
    sc.wait_ns(6000)
    restart_after_overrun(sc)
    restart_sweep(sc)


def restart_sweep(sc, delays=range(0, 16)):
    # The restart's crossing clear cannot finish while clk_smp is stopped. clk_smp restarts
    # at a fixed phase of clk_core, and the next event follows after a swept delay, so that
    # in one step the crossing reopens in the very cycle in which the scheduler takes that
    # event. Each restart comes from an overrun, which also tests that the restart before
    # it has ended.
    sc.note("overrun restarts of partition 0 with clk_smp stopped, the next event %d to %d clk_core cycles after clk_smp restarts"
            % (delays[0], delays[-1]))
    sc.write(CTRL, 0x10)
    sc.poll(STATUS, 0x1, 0xF)
    others = (1, 2, 3)
    number = sc.event()
    for delay in list(delays) + [None]:
        sc.window(number, skip=others, bubbles=0)
        sc.window(number + 1, skip=others, bubbles=0, cut={0: 8})
        sc.window(number, skip=others, layout=[[(0, 4)]] * 4)
        sc.wait_ns(200)
        sc.ovf_model()
        sc.command(SMP_HOLD, b=3)
        sc.event(stop_ns=0)
        sc.wait_ns(300)
        sc.read(OVERRUN_COUNT, sc.model.overrun_count, 0xFFFF)
        sc.command(SMP_HOLD, b=2)
        if delay is None:
            break
        sc.command(WAIT_CYCLES, 0, b=delay)
        number = sc.event(stop_ns=0)
    sc.wait_ns(1000)
    sc.counters()


def overrun_after_stall(sc):
    """Stalls the line in progress until a window meets its oldest slot, then resumes."""
    stall_line(sc)
    for _ in range(9 - sc.taps):
        sc.event()
        sc.window()
    sc.ovf_model()
    sc.ready(1)
    sc.settle()
    sc.wait_ns(6000)


def resume_one_line(sc):
    """Lets the stalled line finish and stalls the next one once it has started."""
    model = sc.model
    model.stalled = False
    model.finish_active(abandoned=False)
    model.stalled = True
    model.advance()
    assert model.active is not None
    sc.flush_lines()
    sc.command(READY, b=1)
    sc.command(WAIT_LINES, b=sc.lines_seen() - 1)
    sc.command(READY, b=0)


def restart_after_overrun(sc):
    sc.note("restart at the next event; its window, overrun before, stays ignored")
    sc.event()
    sc.window(delay_ns=2500)
    sc.ovf_model()
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.ovf_model()
    sc.counters()


RUNS = [
    ("workload", run_workload),
    ("smp_stops", run_smp_stops),
    ("beam_gate", run_beam_gate),
    ("reset_each", run_reset_each),
    ("reset_sweep", run_reset_sweep),
    ("reset_all", run_reset_all),
    ("backpressure", run_backpressure),
    ("axi", run_axi),
    ("blind", run_blind),
    ("sequence", run_sequence),
    ("overrun", run_overrun),
]


def race(sc, first, second):
    """Builds both legal outcomes of a race, first(sc) and second(copy), to the end of a case
    or up to a fresh start. Their commands must agree up to a beam_ovf check, where the
    testbench takes the outcome whose pulses it saw."""
    other = copy.deepcopy(sc)
    start = len(sc.commands)
    base = len(sc.slots)
    first(sc)
    second(other)
    ours = sc.commands[start:]
    theirs = other.commands[start:]
    same = 0
    while ours[same][0] == theirs[same][0]:
        same += 1
    check = ours[same][0]
    assert check >> 120 == OVF and theirs[same][0] >> 120 == OVF, "outcomes differ before a beam_ovf check"
    mask = (check >> 32) & 0xF
    assert (theirs[same][0] >> 32) & 0xF == mask
    shared = base + sum(1 for word, _ in ours[:same] if word >> 112 == EXPECT << 8)
    assert sc.slots[:shared] == other.slots[:shared]
    shift = len(sc.slots) - shared
    rest = []
    for word, text in theirs[same + 1:]:
        if word >> 112 == EXPECT << 8 and (word >> 64) & 0xFFFFFFFF >= shared:
            word += shift << 64
        rest.append((word, text))
    sc.commands = sc.commands[:start + same]
    sc.command(BRANCH, a=mask, b=(check >> 64) & 0xFFFFFFFF, c=(theirs[same][0] >> 64) & 0xFFFFFFFF,
               d=len(ours) - same, text="beam_ovf pulses pick the outcome")
    sc.commands += ours[same + 1:]
    sc.command(SKIP, d=len(rest), text="end of the first outcome")
    sc.commands += rest
    sc.slots += other.slots[shared:]


# windows without gaps, so that the entries differ only in their phase and coefficients
FULL_PHASES = [3, 17, 30, 9]


def full_setup(sc, enables=0xF, run=True):
    entries = [entry(0, 0, phase) for phase in FULL_PHASES]
    sc.setup(STARTS, WEIGHTS, entries, sc.random_coefs(FULL_PHASES), enables, run)


def rephase_smp(sc, delay_ps):
    # clk_smp stopped and started again delay_ps after a clk_core edge fixes the phase of its
    # later edges, until the next random stop
    sc.command(SMP_HOLD, b=7)
    sc.command(SMP_HOLD, b=2, d=delay_ps)


def core_reset_at_edge(sc, flags=0):
    # asserted 2 ns after a clk_core rising edge and released 3 ns after the fourth, 39.1 ns
    sc.command(WAIT_CYCLES, 0, b=1)
    sc.reset(CORE, flags, length=0)
    sc.command(WAIT_CYCLES, 0, b=4)
    sc.command(WAIT_PS, b=3000)
    sc.release(CORE)


def pulse_checked(sc, **options):
    # the window's beam_ovf pulses are checked before its line, which an overrun holds back
    sc.event()
    sc.window(**options)
    sc.ovf_model()
    sc.settle()


def pulses_paced(sc, count):
    # events 22 us apart whatever the lines do, so that each window arrives while the line
    # before it still runs
    for _ in range(count):
        sc.event()
        sc.window()
        sc.ovf_model()
        sc.wait_ns(15000)
    sc.settle()


def case_events_before_priming(sc):
    full_setup(sc)
    prime(sc, 20)
    for _ in range(sc.taps):
        pulse(sc)

    sc.note("core reset in mid-line, then events without tx_first, each with its windows")
    sc.event()
    sc.window()
    sc.event()
    sc.window(blocking=False, apply=False)
    sc.wait_words(sc.rng.randint(300, 1500))
    sc.reset(CORE, ABANDON | CONTINUE)
    sc.join()
    sc.abandon_last()
    sc.model.reset_core()
    sc.poll(STATUS, 0xF, 0xF)
    for _ in range(sc.taps + 2):
        sc.event()
        sc.window()
        sc.wait_ns(15000)
    sc.read(LINE_COUNT, 0, 0xFFFF)
    # the windows of the ignored events have no descriptor, so each is dropped and counted
    sc.ovf_model()
    sc.read(DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)

    sc.note("the priming event, then entry 0 from the next")
    sc.event(first=True)
    sc.window(delay_ns=2500)
    sc.ovf_model()
    # eight events on from the first ignored one, the tags of the ignored windows return
    for _ in range(7):
        pulse_checked(sc)
    sc.counters()

    sc.fresh_start()
    full_setup(sc)
    sc.note("events from power-up without tx_first, each with its windows")
    sc.wait_ns(3000)
    for _ in range(3):
        sc.event()
        sc.window()
        sc.ovf_model()
    sc.read(DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)
    sc.read(LINE_COUNT, 0, 0xFFFF)
    prime(sc, sc.number + 1)
    for _ in range(sc.taps + 1):
        pulse_checked(sc)
    sc.counters()


# clk_smp phase for the priming cases, in ps after a clk_core edge. With it every one of the
# 4th to 7th edges after the release falls where release 1.2 loses the first line, the 4th
# only for phases of 7.5 to 8.5 ns.
PRIMING_PHASE = 8000

# Priming with traffic: the edge after the release that samples the priming event, the edge
# from which clk_smp stops (it stops at its next falling edge), and its restart in clk_core
# edges and ps after the priming. Each lies inside a range of restart times that loses the
# first line on release 1.2.
TRAFFIC_PRIMING = [(17, 8, 1, 3000), (23, 8, 2, 1000), (29, 9, 2, 1000)]


def case_priming_after_reset(sc):
    full_setup(sc, enables=0x8)
    prime(sc, 20)
    restart_to_other_partitions(sc)
    sc.enable(0xF)
    for edge in (4, 5, 6):
        priming_at_edge(sc, edge)
    for point in TRAFFIC_PRIMING:
        priming_with_traffic(sc, *point)


def priming_at_edge(sc, edge):
    sc.note("no traffic, the priming event on clk_core edge %d after rst_core_n rises" % edge)
    rephase_smp(sc, PRIMING_PHASE)
    core_reset_at_edge(sc)
    sc.model.reset_core()
    # the event command samples tx_event at the second edge after it starts
    sc.command(WAIT_CYCLES, 0, b=edge - 2)
    sc.event(first=True, stop_ns=0)
    sc.wait_ns(2000)
    for _ in range(sc.taps + 1):
        pulse_checked(sc)
    sc.counters()


def priming_with_traffic(sc, edge, stop, restart, delay_ps):
    sc.note("core reset in mid-line, clk_smp stopped from edge %d, the priming event on edge %d"
            % (stop, edge))
    sc.event()
    sc.window()
    sc.event()
    sc.window(blocking=False, apply=False)
    sc.wait_words(sc.rng.randint(300, 1500))
    rephase_smp(sc, PRIMING_PHASE)
    core_reset_at_edge(sc, ABANDON | CONTINUE)
    sc.abandon_last()
    sc.model.reset_core()
    sc.command(WAIT_CYCLES, 0, b=stop)
    sc.command(SMP_HOLD, b=7)
    sc.command(WAIT_CYCLES, 0, b=edge - stop - 3)
    sc.event(first=True, stop_ns=0)
    sc.command(WAIT_CYCLES, 0, b=restart - 1)
    sc.command(SMP_HOLD, b=2, d=delay_ps)
    sc.join()
    sc.ovf([0, 0, 0, 0])
    sc.wait_ns(2000)
    for _ in range(sc.taps + 1):
        pulse_checked(sc)
    sc.counters()


def restart_to_other_partitions(sc):
    # Partitions 0 and 2 have been disabled since the reset, so their clocks are gated and
    # the reset's clear of their crossings waits for the enable. The restart event follows
    # the CTRL write's response by 10 ns, while those clears end.
    sc.note("partition 3 alone, then enables {0, 2} with no line active and the restart event at once")
    for _ in range(sc.taps + 1):
        pulse_checked(sc)
    rephase_smp(sc, PRIMING_PHASE)
    sc.write(CTRL, 0x51)
    sc.wait_ns(10)
    sc.event(stop_ns=0)
    sc.read(STATUS, 0x5, 0xF)
    sc.wait_ns(2000)
    for _ in range(sc.taps + 1):
        pulse_checked(sc)
    sc.counters()


# The smp reset asserts this long after the clk_core edge that samples the restart event.
# On release 1.2 its clear reaches the partitions' core side ahead of the restart descriptor
# up to 53 ns, and behind it from 58 ns, when the window after the restart loses its
# descriptor. The case takes either outcome from that window's beam_ovf pulses.
# The points from 48 to 68 ns lie less than a clk_core cycle apart, so that at least one
# of them (58 to 66 ns) has the descriptor reach the core side exactly one cycle before
# the clear begins there. The descriptor is lost with the clear, and line E + TAPS must be
# a zero line, not one joined with its tap 0 blind.
SMP_RESET_OFFSETS = [3, 48, 53, 58, 63, 68, 83, 123]


def sweep(sc, values, run, first=None):
    """Runs a case once for each value, each after the first from a fresh start."""
    for step, value in enumerate(values):
        if step:
            sc.fresh_start()
        if first is None:
            run(sc, value)
        else:
            run(sc, value, first + 10 * step)


def case_smp_reset_after_restart(sc):
    sweep(sc, SMP_RESET_OFFSETS, smp_reset_after_restart, 20)


def smp_reset_after_restart(sc, offset, start):
    full_setup(sc)
    prime(sc, start)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.note("every partition disabled and enabled again with no line active")
    sc.write(CTRL, 0x01)
    sc.poll(STATUS, 0, 0x10F)
    sc.settle()
    sc.write(CTRL, 0xF1)
    sc.read(STATUS, 0xF, 0xF)
    rephase_smp(sc, 5000)
    sc.wait_ns(20000)
    sc.note("the restart event, then rst_smp_n asserted %d ns after it" % offset)
    race(sc, lambda ours: smp_reset_outcome(ours, offset, kept=False),
         lambda theirs: smp_reset_outcome(theirs, offset, kept=True))


def smp_reset_outcome(sc, offset, kept):
    # kept: the smp side's clear began first, and the restart descriptor waits for it
    if kept:
        sc.model.reset_smp()
    sc.event(stop_ns=0)
    if not kept:
        sc.model.reset_smp()
    sc.command(WAIT_PS, b=(offset - 3) * 1000)
    sc.reset(SMP)
    sc.wait_ns(2000)
    for _ in range(sc.taps + 2):
        pulse_checked(sc)
    sc.counters()


def case_late_window_release(sc):
    late_window_reload(sc)
    sc.fresh_start()
    late_window_core_reset(sc)
    sc.fresh_start()
    late_window_overrun(sc)


def late_window_reload(sc):
    full_setup(sc)
    prime(sc, 40)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.note("reload with every partition disabled, the window of the event before it 30 us late")
    sc.write(CTRL, 0x00)
    sc.poll(STATUS, 0, 0x10F)
    late = sc.event()
    # RUN stays 0 until the restart, since the line of the late event could otherwise start
    # on its event alone and end after the restart
    full_setup(sc, run=False)
    sc.wait_ns(18000)
    sc.event(first=True)
    sc.write(CTRL, 0xF1)
    sc.window(late, delay_ns=6000)
    sc.window()
    sc.ovf_model()
    pulses_paced(sc, 8)
    sc.counters()


def late_window_core_reset(sc):
    full_setup(sc)
    prime(sc, 60)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.note("core reset between an event and its window, which starts after the priming event")
    late = sc.event()
    sc.wait_ns(1000)
    sc.reset(CORE)
    sc.model.reset_core()
    sc.wait_ns(400)
    sc.event(first=True)
    sc.window(late, delay_ns=3500)
    sc.window()
    sc.ovf_model()
    pulses_paced(sc, 8)
    sc.counters()


def late_window_overrun(sc):
    full_setup(sc)
    prime(sc, 80)
    for _ in range(sc.taps - 1):
        pulse(sc)
    sc.note("overrun in a stalled line, two events at the 32-cycle minimum, their windows after the restart")
    stall_line(sc)
    for _ in range(9 - sc.taps):
        sc.event()
        sc.window()
    sc.ovf_model()
    burst = [sc.event(stop_ns=0)]
    sc.command(WAIT_CYCLES, 0, b=30)
    burst.append(sc.event(stop_ns=0))
    sc.ready(1)
    sc.settle()
    sc.wait_ns(6000)
    sc.event()
    for number in burst:
        sc.window(number, delay_ns=1000)
    sc.window()
    sc.ovf_model()
    pulses_paced(sc, 8)
    sc.counters()


# clk_core cycles between the events of a burst, both short of the window's own length
BURST_SPACINGS = [40, 84]


def case_late_completion(sc):
    sweep(sc, BURST_SPACINGS, late_completion)


def late_completion(sc, spacing):
    # The window of event t completes only after event t + 7 has sent the descriptor of
    # window t + 8, which has the same tag. No clear came between, so the slot holds pulse t
    # and the end of line t must release it for window t + 8.
    full_setup(sc)
    prime(sc, 40)
    for _ in range(sc.taps + 1):
        pulse(sc)
    sc.note("window t 400 ns after its event, seven events %d cycles apart before it completes" % spacing)
    late = sc.event(stop_ns=0)
    sc.window(late, blocking=False)
    for _ in range(7):
        sc.command(WAIT_CYCLES, 0, b=spacing)
        sc.event(stop_ns=0)
    sc.join()
    sc.ovf_model()
    for number in range(late + 1, late + 8):
        sc.window(number)
        sc.ovf_model()
        sc.wait_ns(15000)
    for _ in range(sc.taps + 4):
        pulse_checked(sc)
    sc.counters()


# Repair cases, joined in the run "repairs", where +case=N runs case N alone. Each starts
# from a reset of all four domains and stops at its first mismatch.
REPAIRS = [
    ("events_before_priming", case_events_before_priming),
    ("priming_after_reset", case_priming_after_reset),
    ("smp_reset_after_restart", case_smp_reset_after_restart),
    ("late_window_release", case_late_window_release),
    ("late_completion", case_late_completion),
]

# repair cases of other modules
import cases_release  # noqa: E402
import cases_stale  # noqa: E402
import cases_early  # noqa: E402

REPAIRS += cases_release.CASES

# Cases that follow a run's own commands, numbered and started like repair cases. The
# sign-off bench holds twelve runs at most, so later cases join runs with room left.
APPENDED = {
    "smp_stops": [("drop_busy_slot_beams", cases_stale.case_drop_busy_slot_beams)],
    "beam_gate": [("drop_busy_slot", cases_stale.case_drop_busy_slot)],
    "reset_each": [("release_late_drop", cases_stale.case_release_late_drop),
                   ("early_window_smp", cases_early.case_early_window_smp)],
    "reset_sweep": [("smp_reset_restart_overrun", cases_stale.case_smp_reset_restart_overrun)],
    "reset_all": [("release_late_drop_tags", cases_stale.case_release_late_drop_tags),
                  ("early_window_core", cases_early.case_early_window_core)],
    "overrun": [("release_lap_later", cases_stale.case_release_lap_later),
                ("early_window_restart", cases_early.case_early_window_restart),
                ("early_window_overrun", cases_early.case_early_window_overrun)],
}


def append_cases(run, cases):
    for number, (name, build) in enumerate(cases):
        sc = Scenario(name, run.taps, zlib.crc32(name.encode()) + run.taps)
        sc.case_number = number
        sc.command(CASE, a=number, b=1, text="case %s" % name)
        build(sc)
        base = len(run.slots)
        for word, text in sc.commands:
            if word >> 112 == EXPECT << 8:
                word += base << 64
            run.commands.append((word, text))
        run.slots.extend(sc.slots)
        run.model.lines.extend(sc.model.lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--taps", type=int, nargs="*", default=[4, 3])
    args = parser.parse_args()
    for taps in args.taps:
        folder = os.path.join(args.out, "taps%d" % taps)
        runs = []
        for index, (name, build) in enumerate(RUNS):
            sc = Scenario(name, taps, 1000 * taps + index)
            build(sc)
            append_cases(sc, APPENDED.get(name, []))
            runs.append(sc)
        if REPAIRS:
            repairs = Scenario("repairs", taps, 0)
            append_cases(repairs, REPAIRS)
            runs.append(repairs)
        for sc in runs:
            sc.save(folder)
            print("%s taps%d: %d commands, %d lines, %d stored" % (sc.name, taps, len(sc.commands), len(sc.model.lines), len(sc.slots)))


if __name__ == "__main__":
    main()
