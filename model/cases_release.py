import gen_cases as gc

# bench command codes of these cases, shared with tb/brr_tb.sv
ZERO_IF_WAITING = 0x1C

# flag of an EXPECT command for a line that may wait and then start as a zero line
WAITING = 2

# assertion of rst_smp_n after the clk_smp edge that takes a window's last sample, as
# whole clk_smp cycles and a further delay in ps, each on another beam
SMP_RESET_POINTS = [(0, 2, 0), (1, 3, 0), (2, 3, 6000), (3, 4, 0), (0, 5, 0)]

# clk_core edges from the last sample of a line's newest window to the assertion of
# rst_cfg_n, which follows the edge by 2 ns, and the delay in ps after a clk_core edge
# (1 ns more) at which clk_smp restarts before the window. Delays of 1.5 to 5 ns start the
# line on the same edge, and 3 ns lies in the middle.
CFG_RESET_EDGES = range(4, 11)
CFG_RESET_PHASE = 3000

# first of those edges from which the line must start before RUN falls, or on that edge
CFG_RESET_STARTED = 5


def may_wait(sc):
    """Marks the line queued last as one that may start later as a zero line."""
    index = max(i for i, (word, _) in enumerate(sc.commands) if word >> 120 == gc.EXPECT)
    word, text = sc.commands[index]
    sc.commands[index] = (word | WAITING << 32, text + ", or later as a zero line")


def write_entries(sc, entries):
    sc.write(gc.SEQ_LAST, len(entries) - 1)
    for i, word in enumerate(entries):
        sc.write(gc.stagger_addr(i), word)


def reload(sc, starts, entries):
    """Registers and stagger entries written again once STATUS reads 0, then all enabled."""
    sc.poll(gc.STATUS, 0, 0x10F)
    for b in range(4):
        sc.write(gc.seg_start(b), starts[b])
        sc.write(gc.weight_reg(b), gc.WEIGHTS[b] & 0xFFFF)
    write_entries(sc, entries)
    sc.enable(0xF)


# a release from a line older than a clear

def release_enable_swap(sc):
    # Line L stalls with partitions 0 and 2 enabled, and 1 and 3 replace them. Line L + 1
    # starts on its event alone and stalls too, while the restart event E and the windows
    # after it arrive. E is placed so that line L + 1's oldest pulse has the tag of window
    # E + 1, which the release of line L + 1 must leave alone. The window of line E + TAPS's
    # newest pulse follows the end of line L + 1, so that line starts after that release.
    taps = sc.taps
    gc.standard(sc, enables=0x5)
    gc.prime(sc, 60)
    for _ in range(taps):
        gc.pulse(sc)
    sc.note("partitions 0 and 2 replaced by 1 and 3 while line L stalls")
    gc.stall_line(sc)
    line = sc.number
    restart = line + 9 - taps
    while sc.number < restart - 1:
        sc.event()
        sc.window()
    sc.write(gc.CTRL, 0xA1)
    gc.resume_one_line(sc)
    assert sc.model.active == line + 1
    sc.event()
    assert (sc.number + 1) % 8 == (line + 2 - taps) % 8
    for i in range(taps):
        sc.event()
        if i < taps - 1:
            sc.window(delay_ns=2500 if i == 0 else 400)
    sc.ready(1)
    sc.settle()
    sc.window()
    sc.settle()
    sc.ovf([0, 0, 0, 0])
    for _ in range(taps + 1):
        gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


def release_reload(sc):
    # The reload stops the lines while events go on, so when RUN returns with out_ready low
    # a zero line starts on its event alone and stalls across the restart at E. With
    # 7 - TAPS events in the reload, the stalled line's oldest pulse has the tag of window
    # E + 2, which is stored before out_ready rises. The window of line E + TAPS's newest
    # pulse follows the end of the stalled line, so that line starts after its release.
    taps = sc.taps
    entries = gc.standard(sc)
    gc.prime(sc, 70)
    for _ in range(taps):
        gc.pulse(sc)
    sc.note("reload with %d events in it, then partitions 2 and 3 with out_ready low" % (7 - taps))
    sc.write(gc.CTRL, 0x00)
    sc.poll(gc.STATUS, 0, 0x10F)
    stalled = sc.number + 1
    for b in range(4):
        sc.write(gc.seg_start(b), gc.STARTS[b])
        sc.write(gc.weight_reg(b), gc.WEIGHTS[b] & 0xFFFF)
        if b < 7 - taps - 1:
            sc.event()
    sc.event()
    write_entries(sc, entries)
    sc.ready(0)
    sc.write(gc.CTRL, 0xC1)
    sc.poll(gc.STATUS, 0x10C, 0x10F)
    sc.wait_valid()
    assert sc.model.active == stalled
    restart = sc.event(first=True)
    assert (restart + 2) % 8 == (stalled - taps + 1) % 8
    for i in range(taps):
        sc.event()
        if i < taps - 1:
            sc.window(delay_ns=2500 if i == 0 else 400)
    assert sc.number - stalled < 8
    sc.ready(1)
    sc.settle()
    sc.window()
    sc.settle()
    sc.ovf([0, 0, 0, 0])
    for _ in range(taps + 1):
        gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


def release_smp_reset(sc):
    # RUN = 0 keeps the lines back while events run to 10, with windows only up to the
    # second line's newest pulse. That line, whose oldest pulse is 3, is stalled across an
    # smp reset, so window 11 loses its descriptor and is dropped, and its slot stays
    # pending for line 13 and later. Line 4 + TAPS then starts as a zero line and stalls,
    # so window 19 finds slot 3 still in use and overruns. One stagger entry without a gap
    # serves every event, since the events run more than eight ahead of the lines, and tap 0
    # has coefficient 1.0, so that each line carries its oldest pulse. Window 11 comes
    # late enough that the crossings have reopened, so it is dropped and not ignored.
    taps = sc.taps
    phase = 17
    coefs = {}
    for s in range(taps + 1):
        values = [0] * 4
        values[1 if s == 1 else 0] = gc.bm.UNITY
        coefs[(phase << 3) | s] = gc.bm.coef_word(values)
    sc.setup(gc.STARTS, gc.WEIGHTS, [gc.entry(0, 0, phase)], coefs, enables=0x7)
    sc.write(gc.CTRL, 0x70)
    gc.prime(sc, 1)
    while sc.number < taps + 2:
        sc.event()
        sc.window()
    while sc.number < 10:
        sc.event()
    sc.note("the line of pulses 3 to %d stalled across an smp reset" % (taps + 2))
    sc.ready(0)
    sc.write(gc.CTRL, 0x71)
    sc.wait_valid()
    gc.resume_one_line(sc)
    assert sc.model.active == taps + 2
    sc.reset(gc.SMP, gc.ZERO_TAIL)
    sc.model.reset_smp()
    sc.wait_ns(1000)
    for _ in range(8):
        sc.event()
        sc.window(delay_ns=2500 if sc.number == 11 else 400)
        if sc.number == 11:
            sc.ovf_model()
    gc.resume_one_line(sc)
    sc.note("window 19 on the slot of window 11")
    sc.event()
    sc.window()
    sc.ovf_model()
    sc.ready(1)
    sc.settle()
    sc.wait_ns(6000)
    sc.event()
    sc.window(delay_ns=2500)
    sc.ovf_model()
    while sc.number < 30:
        gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


def release_smp_reset_resumed(sc):
    # Window 6 loses its descriptor to an smp reset and is dropped, and its slot stays
    # pending while out_ready is low and the events run on to 13, which sends the
    # descriptor of window 14 on the same tag. The output then resumes, and event 14 waits
    # until every line has been sent, so the line whose oldest pulse is 6 has released the
    # slot and window 14 must be stored. Only the first line joined after the reset and the
    # lines that hold pulse 14 have nonzero coefficients, to keep the stored lines few.
    taps = sc.taps
    dropped = 6
    later = dropped + 8
    first_window = dropped - 1
    data_lines = [dropped + taps] + [later + j for j in range(taps)]
    data_phase, zero_phase = 17, 5
    phases = [data_phase if any((line - first_window) % 8 == i for line in data_lines) else zero_phase
              for i in range(8)]
    coefs = sc.random_coefs([data_phase])
    for s in range(taps + 1):
        coefs[(zero_phase << 3) | s] = 0
    sc.setup(gc.STARTS, gc.WEIGHTS, [gc.entry(0, 0, phase) for phase in phases], coefs)
    gc.prime(sc, first_window - 1)
    sc.event()
    sc.window()
    sc.note("smp reset with window %d's descriptor sent, out_ready low" % dropped)
    sc.ready(0)
    sc.wait_ns(1000)
    sc.reset(gc.SMP)
    sc.model.reset_smp()
    sc.wait_ns(1000)
    while sc.number < later - 1:
        sc.event()
        sc.window(delay_ns=2500 if sc.number == dropped else 400)
        if sc.number == dropped:
            sc.ovf_model()
    assert sc.model.parts[0].pulse[dropped % 8] == dropped
    sc.note("output resumed, window %d after every line" % later)
    sc.ready(1)
    sc.settle()
    assert not any(part.pending[dropped % 8] for part in sc.model.parts)
    sc.event()
    sc.window()
    sc.ovf_model()
    while sc.number < later + taps - 1:
        gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


# a window on a slot left pending by a disable

def drop_stale_slot(sc):
    # Partition 0 is disabled between lines with its last pulses pending, and enabled
    # again, with no line active, after the event whose tag has one of those slots. That
    # event's window reaches partition 0 1 us after the enable and ends long before the
    # next event restarts it.
    gc.standard(sc)
    gc.prime(sc, 40)
    for _ in range(sc.taps):
        gc.pulse(sc)
    part = sc.model.parts[0]
    stale = {tag for tag in range(8) if part.pending[tag]}
    sc.note("partition 0 disabled with slots %s pending" % sorted(stale))
    sc.enable(0xE)
    while True:
        number = sc.event()
        sc.window(number, skip=(0,))
        sc.settle()
        if number % 8 in stale:
            break
    sc.enable(0xF)
    sc.note("window %d on beam 0 after the enable" % number)
    sc.window(number, skip=(1, 2, 3), delay_ns=1000)
    sc.read(gc.DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)
    sc.ovf_model()
    for _ in range(sc.taps + 1):
        gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


# an smp reset just after a window completes

def drop_smp_reset(sc):
    # Beam b's window ends after the other beams', and the bench counts clk_smp edges from
    # the one that takes its last sample. Whether the completion crosses before the clear
    # depends on the cycle in which they meet, and either way DROP_COUNT stays as it was
    # and the line is a zero line. The reads of a line begin about 19 clk_core cycles
    # after that edge, and the clear reaches the scheduler about 5 cycles after the reset,
    # 12 cycles after the edge at the latest point. After each reset one event goes by, so
    # that the next window has a descriptor.
    taps = sc.taps
    gc.standard(sc, starts=gc.STARTS_APART)
    gc.prime(sc, 20)
    for _ in range(taps):
        gc.pulse(sc)
    for index, (beam, cycles, delay_ps) in enumerate(SMP_RESET_POINTS):
        others = tuple(b for b in range(4) if b != beam)
        sc.note("smp reset %d clk_smp cycles and %d ps after beam %d's last sample" % (cycles, delay_ps, beam))
        number = sc.event()
        sc.window(number, skip=(beam,))
        sc.window(number, skip=others, bubbles=0, apply=False)
        sc.command(gc.WAIT_CYCLES, 1, b=cycles)
        if delay_ps:
            sc.command(gc.WAIT_PS, b=delay_ps)
        sc.reset(gc.SMP)
        sc.model.reset_smp()
        sc.flush_lines()
        sc.wait_ns(1000)
        sc.read(gc.DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)
        sc.ovf([0, 0, 0, 0])
        if index < len(SMP_RESET_POINTS) - 1:
            sc.event()
            sc.settle()
    for _ in range(taps + 1):
        sc.event()
        sc.window(delay_ns=2500)
        sc.settle()
    sc.ovf_model()
    sc.counters()


# a cfg reset in the first cycle of a line

def cfg_reset_line_start(sc):
    # The line starts on clk_core edge 8 after the last sample of its newest window.
    # clk_smp restarts at a fixed phase of clk_core before each window, and the windows
    # have no gap and no idle cycle, so the line starts on the same clk_core edge each
    # time. The reset is swept over the edges around that start, one line each. Asserted
    # 2 ns after edge e, it reaches the settings' synchronizer output on edge e + 2, and
    # RUN falls on edge e + 3. From edge 5 on the line therefore starts no later than the
    # edge where RUN falls and must carry the settings of before the reset, so a zero line
    # is a miss there. At edge 4 RUN falls first, and once CTRL is written again the line
    # starts on its event alone as a zero line, since the partitions are not required
    # before their restart. That zero line is accepted only where no word of the line was
    # seen before STATUS read 0. Both give the same counts. The beams overlap, so that the
    # weights count.
    taps = sc.taps
    phases = [3, 17, 30]
    entries = [gc.entry(0, 0, phases[i % 3]) for i in range(6)]
    sc.setup(gc.STARTS, gc.WEIGHTS, entries, sc.random_coefs(phases))
    gc.prime(sc, 80)
    for _ in range(taps - 1):
        gc.pulse(sc)
    for edges in CFG_RESET_EDGES:
        sc.note("cfg reset %d clk_core edges after the last sample of the line's newest window" % edges)
        number = sc.event()
        sc.command(gc.SMP_HOLD, b=3)
        sc.command(gc.SMP_HOLD, b=2, d=CFG_RESET_PHASE)
        before = sc.lines_seen()
        sc.window(number, bubbles=0)
        assert sc.lines_seen() == before + 1
        if edges < CFG_RESET_STARTED:
            may_wait(sc)
        sc.command(gc.WAIT_CYCLES, 0, b=edges)
        sc.reset(gc.CFG)
        sc.model.reset_cfg()
        sc.read(gc.CTRL, 0)
        sc.poll(gc.STATUS, 0, 0x10F)
        sc.command(ZERO_IF_WAITING)
        reload(sc, gc.STARTS, entries)
        sc.event(first=True)
        sc.wait_ns(2000)
        for _ in range(taps - 1):
            gc.pulse(sc)
    gc.pulse(sc)
    sc.ovf_model()
    sc.counters()


CASES = [
    ("release_enable_swap", release_enable_swap),
    ("release_reload", release_reload),
    ("release_smp_reset", release_smp_reset),
    ("release_smp_reset_resumed", release_smp_reset_resumed),
    ("drop_stale_slot", drop_stale_slot),
    ("drop_smp_reset", drop_smp_reset),
    ("cfg_reset_line_start", cfg_reset_line_start),
]
