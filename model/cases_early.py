import gen_cases as gc

# Windows whose sof comes after a crossing clear and before their own descriptor has
# crossed, with that descriptor sent after the clear. clk_smp is stopped over the event that
# sends it and the next, and runs again 0.2 to 1.2 us after the second. Each such window is
# dropped, and holds the pulse of that descriptor: its slot stays pending until the last line
# that uses the pulse releases it, and those lines join every partition with the pulse blind.
#
# How each variant's sofs come, counted in clk_smp edges after clk_smp runs again. Every
# window is started while clk_smp is stopped, after the events.
#   first   the window's sof is driven at once and taken at the first edge
#   second  the window's sof is driven after the first edge and taken at the second
#   lead    the window before it is cut after its sof, taken at the first edge, and the
#           window's own sof follows on the second
#   lead2   as lead, one edge later (the cut sof at the second edge, its own at the third)
SMP_VARIANTS = ["first", "second", "lead"]
RESTART_VARIANTS = ["lead", "lead2"]
CORE_VARIANTS = ["lead", "lead2"]

PHASE = 17
FULL = [[(0, 512)]] * 4


def setup(sc, start):
    sc.setup(gc.STARTS, gc.WEIGHTS, [gc.entry(0, 0, PHASE)], sc.random_coefs([PHASE]))
    gc.prime(sc, start)
    gc.pulses_paced(sc, sc.taps + 1)


def run_again(sc, number, variant):
    """Starts the window while clk_smp is stopped, then clk_smp."""
    lead = number - 1 if variant.startswith("lead") else None
    sc.window(number, delay_ns=0, bubbles=0, blocking=False, apply=False, lead=lead, layout=FULL,
              now=variant in ("first", "lead"))
    sc.wait_ns(sc.rng.randint(200, 1200))
    sc.command(gc.SMP_HOLD, b=2, d=sc.rng.randint(0, 9000))


def model_sofs(sc, number, variant):
    # the model takes the window's descriptor as not yet crossed at its sof; a cut window
    # before it has one sample, which is never read
    assert sc.model.layouts[number] and all(gc.bm.segments(d) == [(0, 512)] for d in sc.model.window_layout(number))
    for b in range(4):
        part = sc.model.parts[b]
        if variant.startswith("lead"):
            sc.model.sof(b, number - 1)
            sc.model.sample(b, 0, 0)
        part.descriptors[number % 8] = None
        sc.model.sof(b, number)
    sc.flush_lines()


def events_on(sc, number):
    # window number takes about 7 us, then events go on 22 us apart, until window number + 8
    # has come and the lines that use it have come out
    sc.join()
    sc.ovf_model()
    sc.wait_ns(14000)
    gc.pulses_paced(sc, 10)
    sc.ovf_model()
    sc.counters()


def stop_over_events(sc, wait_ns):
    """Stops clk_smp, and sends two events 22 us apart while it is stopped."""
    sc.command(gc.SMP_HOLD, b=7)
    sc.wait_ns(wait_ns)
    sc.event(stop_ns=0)
    sc.wait_ns(22000)
    sc.event(stop_ns=0)


def smp_reset_stop(sc, start, text):
    """The smp reset 9 us after event t - 2, then clk_smp stopped over t - 1 and t; gives t."""
    setup(sc, start)
    sc.note("smp reset 9 us after an event, the crossing reopens, then clk_smp stops" + text)
    sc.event()
    sc.window(bubbles=0)
    sc.wait_ns(sc.rng.randint(1500, 2500))
    # the line of window t - 2 runs, and ends in zeros once the partitions' data is gone
    sc.reset(gc.SMP, gc.ZERO_TAIL)
    sc.model.reset_smp()
    sc.flush_lines()
    sc.wait_ns(sc.rng.randint(2000, 3000))
    number = sc.number + 2
    stop_over_events(sc, 8000)
    return number


def on_each_tag(sc, run):
    """Runs a case once for each tag of its window, each after the first from a fresh start."""
    for tag in range(8):
        if tag:
            sc.fresh_start()
        base = 30 + 8 * tag
        number = run(sc, tag, base + (tag - sc.taps - 4 - base) % 8)
        assert number % 8 == tag


def case_early_window_smp(sc):
    # on each tag in turn, with the variants in turn, so that every slot waits once
    on_each_tag(sc, lambda sc, tag, start: early_window_smp(sc, SMP_VARIANTS[tag % len(SMP_VARIANTS)], start))


def early_window_smp(sc, variant, start):
    number = smp_reset_stop(sc, start, " (%s)" % variant)
    sc.note("window %d's sof before its descriptor has crossed" % number)
    run_again(sc, number, variant)
    model_sofs(sc, number, variant)
    events_on(sc, number)
    return number


def case_early_window_overrun(sc):
    # on each tag in turn: while window t waits for its descriptor, window t - 1's sof and
    # then a new sof of tag t come on the next two edges of beam 0
    on_each_tag(sc, lambda sc, tag, start: early_window_overrun(sc, start))


def early_window_overrun(sc, start):
    # The window's slot is busy while it waits, so the second sof of its tag, no longer the
    # writer's last decided tag, is an overrun, and an overrun restart follows.
    number = smp_reset_stop(sc, start, "")
    # on partition 0 alone, so that its overrun alone restarts the partitions
    sc.note("sofs of windows %d, %d and %d on the first three edges of beam 0, of window %d on the "
            "first edge of the others" % (number, number - 1, number, number))
    sc.window(number, delay_ns=0, bubbles=0, blocking=False, apply=False, lead=number, lead2=number - 1,
              layout=FULL, now=True, skip=(1, 2, 3))
    sc.window(number, delay_ns=0, bubbles=0, blocking=False, apply=False, layout=FULL, now=True, skip=(0,))
    sc.wait_ns(sc.rng.randint(200, 1200))
    sc.command(gc.SMP_HOLD, b=2, d=sc.rng.randint(0, 9000))
    for b in range(4):
        sc.model.parts[b].descriptors[number % 8] = None
        sc.model.sof(b, number)
        if b == 0:
            sc.model.sof(b, number - 1)
            sc.model.sof(b, number)
    sc.flush_lines()
    events_on(sc, number)
    return number


def cut_then_early(sc, number, variant):
    """From 9 us after the restarting event number - 2: the stop, and windows number - 1, cut,
    and number."""
    sc.wait_ns(9000)
    stop_over_events(sc, 12000)
    sc.note("window %d cut after its sof, window %d's sof before its descriptor has crossed"
            % (number - 1, number))
    run_again(sc, number, variant)
    model_sofs(sc, number, variant)
    events_on(sc, number)


def case_early_window_restart(sc):
    gc.sweep(sc, RESTART_VARIANTS, early_window_restart, 40)


def early_window_restart(sc, variant, start):
    setup(sc, start)
    sc.note("every partition disabled and enabled again with no line active")
    sc.write(gc.CTRL, 0x01)
    sc.poll(gc.STATUS, 0, 0x10F)
    sc.settle()
    sc.write(gc.CTRL, 0xF1)
    sc.read(gc.STATUS, 0xF, 0xF)
    sc.wait_ns(5000)
    restart = sc.event()
    sc.note("event %d restarts every partition, clk_smp stops 9 us after it (%s)" % (restart, variant))
    cut_then_early(sc, restart + 2, variant)


def case_early_window_core(sc):
    gc.sweep(sc, CORE_VARIANTS, early_window_core, 50)


def early_window_core(sc, variant, start):
    setup(sc, start)
    sc.settle()
    sc.note("core reset with no line active, then the priming event")
    sc.reset(gc.CORE)
    sc.model.reset_core()
    sc.poll(gc.STATUS, 0xF, 0xF)
    sc.ovf([0, 0, 0, 0])
    sc.wait_ns(2000)
    priming = sc.event(first=True)
    sc.note("clk_smp stops 9 us after the priming event %d (%s)" % (priming, variant))
    cut_then_early(sc, priming + 2, variant)
