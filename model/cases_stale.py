import gen_cases as gc

# clk_smp edges counted from the start command of a dropped window to the one after which
# clk_smp stops. The bench drives the sof after the second edge and takes it at the third, so
# a stop after the third or fourth comes after the sof and holds the drop's completion in the
# sample domain until clk_smp runs again. (A stop after the second edge puts the sof after
# the events of the stop, where the window holds the pulse of its tag's next descriptor.)
LOST_STOP_EDGES = [3, 4]

# clk_smp cycles from BVALID of the enable to the sof on the slot held from before the
# disable. A sof up to about five cycles after BVALID can come before the enable reaches
# the sample side and is then ignored, which the case accepts as the other outcome.
SOF_CYCLES = [2, 5, 6, 8, 10, 12]

# Assertion of rst_smp_n after the clk_core edge that samples the restart event, in ns,
# with clk_smp at the repair case's phase. From 58 to 66 ns the restart descriptor
# reaches the core side one cycle before the clear begins there.
RESTART_RESET_OFFSETS = [48, 53, 58, 63, 68]


def sof_lead(cycles):
    # The sof is driven after the first clk_smp edge that follows a clk_cfg edge C by the
    # lead, and taken at the next. The enable write is offered after the next clk_cfg edge
    # and raises BVALID two clk_cfg edges later, at C + 57.1 ns, so this lead puts the sof
    # within half a cycle of the wanted count after BVALID, whatever the clk_smp phase.
    return round(38.4 + 12.5 * cycles)


def pass_oldest(taps, phase):
    """Coefficient sets that pass tap 0 alone, and tap 1 where tap 0 is blind."""
    coefs = {}
    for s in range(taps + 1):
        values = [0] * 4
        values[1 if s == 1 else 0] = gc.bm.UNITY
        coefs[(phase << 3) | s] = gc.bm.coef_word(values)
    return coefs


# a release 32 or more events after its pulse

def case_release_lap_later(sc):
    gc.sweep(sc, (0, 1), release_lap_later)


def release_lap_later(sc, early):
    # Every partition is disabled, so the lines start on their events as zero lines. Line L
    # stalls while the events run on to L + 32 - TAPS - early, and the enable written then
    # applies at the end of line L. Line L + 1 starts as a zero line, and the next event E
    # restarts every partition. Window E + 1 + early has the number of line L + 1's oldest
    # pulse modulo 32 and completes while line L + 1 is still being sent, so the release of
    # line L + 1 must leave its slot alone, or line E + TAPS is output as a zero line.
    taps = sc.taps
    phase = 17
    sc.setup(gc.STARTS, gc.WEIGHTS, [gc.entry(0, 0, phase)], pass_oldest(taps, phase), enables=0x0)
    gc.prime(sc, 20 + 10 * early)
    for _ in range(taps):
        sc.event()
        sc.wait_ns(21500)
    sc.settle()

    sc.note("zero line stalled while the events run %d ahead, then every partition enabled" % (32 - taps - early))
    sc.ready(0)
    line = sc.event()
    sc.wait_valid()
    while sc.number < line + 32 - taps - early:
        sc.event()
        sc.wait_ns(sc.rng.randint(100, 300))
    sc.write(gc.CTRL, 0xF1)

    # out_ready stays high from here, but the model holds line L + 1 open until the windows
    # after the restart have completed, as they do in the block while that line is sent
    model = sc.model
    model.stalled = False
    model.finish_active(abandoned=False)
    model.stalled = True
    model.advance()
    assert model.active == line + 1
    sc.flush_lines()
    sc.command(gc.READY, b=1)
    sc.poll(gc.STATUS, 0xF, 0xF, tries=1000)

    restart = sc.event()
    assert restart == line + 33 - taps - early
    collide = restart + 1 + early
    assert collide % 32 == (line + 2 - taps) % 32
    sc.note("restart at event %d, window %d completes during line %d" % (restart, collide, line + 1))
    sc.wait_ns(700)
    first = sc.event()
    sc.window(first, blocking=False)
    for _ in range(taps - 1):
        sc.wait_ns(700)
        sc.event()
    sc.join()
    for number in range(first + 1, first + taps):
        sc.window(number)
    model.stall(False)
    sc.flush_lines()
    sc.ovf_model()

    for _ in range(taps + 1):
        sc.event()
        sc.window()
        sc.ovf_model()
        sc.wait_ns(15000)
    sc.settle()
    sc.counters()


# a window dropped after an smp reset and completed after the next descriptor of its tag

def case_release_late_drop(sc):
    gc.sweep(sc, LOST_STOP_EDGES, release_late_drop, 30)


def release_late_drop(sc, edges, start):
    # The smp reset takes window t's descriptor, so its sof drops it on every beam, and
    # clk_smp stops before that drop has crossed. The drop therefore turns pending only after
    # event t + 7 has sent the descriptor of window t + 8, which has the same tag. Line
    # t + TAPS - 1 must still release it, since window t + 8 comes after that line.
    taps = sc.taps
    phase = 17
    sc.setup(gc.STARTS, gc.WEIGHTS, [gc.entry(0, 0, phase)], sc.random_coefs([phase]))
    gc.prime(sc, start)
    gc.pulses_paced(sc, taps + 1)

    sc.note("smp reset 2 to 3 us after an event, in its window")
    sc.event()
    sc.window(blocking=False, apply=False)
    sc.wait_ns(sc.rng.randint(1600, 2600))
    sc.reset(gc.SMP)
    sc.model.reset_smp()
    sc.flush_lines()
    sc.join()
    sc.ovf([0, 0, 0, 0])
    sc.wait_ns(12000)

    dropped = sc.event()
    sc.note("window %d dropped, clk_smp stopped %d edges after its start until event %d"
            % (dropped, edges, dropped + 7))
    sc.window(dropped, bubbles=0, blocking=False)
    sc.command(gc.WAIT_CYCLES, 1, b=edges)
    sc.command(gc.SMP_HOLD, b=7)
    for _ in range(7):
        sc.wait_ns(21700)
        sc.event(stop_ns=0)
    sc.wait_ns(500)
    sc.command(gc.SMP_HOLD, b=2)
    sc.join()
    sc.ovf_model()
    sc.read(gc.DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)

    for number in range(dropped + 1, dropped + 8):
        sc.window(number)
    last_user = dropped + taps - 1
    index = next(i for i, started in enumerate(sc.model.lines) if started["line"] == last_user)
    sc.command(gc.WAIT_LINES, b=index + 1)
    sc.note("window %d after line %d has come out" % (dropped + 8, last_user))
    sc.event()
    sc.window()
    sc.ovf_model()
    sc.settle()
    for _ in range(taps + 1):
        gc.pulse_checked(sc)
    sc.counters()
    return dropped


# a window without a descriptor on a slot left busy by a disable

def case_drop_busy_slot(sc):
    gc.sweep(sc, SOF_CYCLES, drop_busy_slot, 50)


def drop_busy_slot(sc, cycles, start, beam=0):
    # Partition b takes the last sample of window w while line w - 1 stalls, and clk_smp
    # stops before that completion crosses. The disable applies at the end of line w - 1,
    # and its drain ends before clk_smp runs again, so window w stays busy in the sample
    # domain with no release to come. Window w + 8 has no descriptor, since event w + 7 came
    # while partition b was disabled. Its sof follows the enable, and it is dropped and
    # counted, unless it comes before the enable has reached the sample side and is ignored.
    taps = sc.taps
    others = tuple(b for b in range(4) if b != beam)
    gc.full_setup(sc)
    gc.prime(sc, start)
    for _ in range(taps):
        gc.pulse(sc)

    sc.note("partition %d disabled with its last window's completion held in clk_smp" % beam)
    gc.stall_line(sc)
    number = sc.event()
    sc.window(number, skip=(beam,))
    sc.window(number, skip=others, bubbles=0, apply=False)
    sc.command(gc.SMP_HOLD, b=7)
    sc.write(gc.CTRL, 0xF1 & ~(0x10 << beam))
    sc.ready(1)
    sc.poll(gc.STATUS, 0xF & ~(1 << beam), 0xF, tries=1000)
    sc.wait_ns(1000)
    sc.command(gc.SMP_HOLD, b=2)

    for _ in range(7):
        sc.event()
        sc.window()
        sc.ovf_model()
        sc.wait_ns(15000)
    held = sc.event()
    sc.window(held, skip=(beam,))
    sc.settle()
    sc.ovf_model()

    sc.note("partition %d enabled, window %d's sof %d clk_smp cycles after BVALID" % (beam, held, cycles))
    sc.command(gc.SOF_BURST, beam, a=held % 8, b=sof_lead(cycles), c=1)
    sc.write(gc.CTRL, 0xF1)
    sc.join()
    gc.race(sc, lambda ignored: busy_slot_outcome(ignored, held, beam, seen=False),
            lambda seen: busy_slot_outcome(seen, held, beam, seen=True))
    return held


def busy_slot_outcome(sc, held, beam, seen):
    if seen:
        sc.model.stream(held, beam, [(0, 1)], seed=held)
    sc.wait_ns(2000)
    sc.ovf_model()
    sc.read(gc.DROP_COUNT, sc.model.drop_count & 0xFFFF, 0xFFFF)
    sc.read(gc.OVERRUN_COUNT, sc.model.overrun_count & 0xFFFF, 0xFFFF)
    sc.event()
    sc.window(delay_ns=2500)
    sc.ovf_model()
    for _ in range(sc.taps + 1):
        gc.pulse_checked(sc)
    sc.counters()


def case_drop_busy_slot_beams(sc):
    # the other partitions, each holding the slot of its own number
    for step, beam in enumerate((1, 2, 3)):
        if step:
            sc.fresh_start()
        start = 50 + 10 * step
        start += (beam - start - sc.taps - 10) % 8
        held = drop_busy_slot(sc, 8, start, beam)
        assert held % 8 == beam


# a clear from the sample side one cycle after a restart descriptor reached the core side

def case_smp_reset_restart_overrun(sc):
    gc.sweep(sc, RESTART_RESET_OFFSETS, smp_reset_restart_overrun, 30)


def smp_reset_restart_overrun(sc, offset, start):
    # As in the repair case on an smp reset after a restart, the restart event's descriptor
    # is kept or lost by the clear, and the window of the next event E shows which. A lost
    # descriptor leaves window E of unknown pulse, and the release of line E + TAPS - 1 is
    # counted for it, so its slot stays busy until that line ends. That line stalls while
    # the events run to E + 8, so window E + 8 overruns in either outcome.
    taps = sc.taps
    gc.full_setup(sc)
    gc.prime(sc, start)
    for _ in range(taps + 1):
        gc.pulse(sc)
    sc.note("every partition disabled and enabled again with no line active")
    sc.write(gc.CTRL, 0x01)
    sc.poll(gc.STATUS, 0, 0x10F)
    sc.settle()
    sc.write(gc.CTRL, 0xF1)
    sc.read(gc.STATUS, 0xF, 0xF)
    gc.rephase_smp(sc, 5000)
    sc.wait_ns(20000)
    sc.note("the restart event, then rst_smp_n asserted %d ns after it" % offset)
    gc.race(sc, lambda ours: restart_overrun_outcome(ours, offset, kept=False),
            lambda theirs: restart_overrun_outcome(theirs, offset, kept=True))


def restart_overrun_outcome(sc, offset, kept):
    taps = sc.taps
    if kept:
        sc.model.reset_smp()
    sc.event(stop_ns=0)
    if not kept:
        sc.model.reset_smp()
    sc.command(gc.WAIT_PS, b=(offset - 3) * 1000)
    sc.reset(gc.SMP)
    sc.wait_ns(2000)
    for _ in range(taps - 1):
        gc.pulse_checked(sc)

    sc.note("line E + %d stalled until window E + 8 meets the slot of window E" % (taps - 1))
    gc.overrun_after_stall(sc)
    gc.restart_after_overrun(sc)


# a dropped window's pulse recorded for every tag

def case_release_late_drop_tags(sc):
    # the late drop after an smp reset, on each tag in turn
    for tag in range(8):
        if tag:
            sc.fresh_start()
        dropped = release_late_drop(sc, LOST_STOP_EDGES[tag % 2], 45 + 8 * tag + (tag - sc.taps) % 8)
        assert dropped % 8 == tag
