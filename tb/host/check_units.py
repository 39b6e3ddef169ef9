import cmath
import math

import numpy as np

import model_bridge

NS = 1_000_000
PHASE_TOLERANCE_RAD = 0.02
SAME_INSTANT_FS = 10_000                # 10 ps, as between lock phases
FIT_MARGIN = 5.0                        # samples left out at each end of a step

KINDS = ("units_hops", "units_same_start", "units_grids", "units_halves", "fb_latency")
FEEDBACK_CYCLES = 91                    # symbol edge at the pins to the chosen step, less W and the slack
WINDOW_CLOSE = 27


# PHASE AT EVERY HOP OF EVERY LANE
def played_steps(scenario):
    from awg_model import scenario as scen
    return scen.load(scenario).steps


def step_gains(scenario, lane):
    """Tuning word, table phase, complex gain and length of every step as played on a lane."""
    variant = model_bridge.variant(scenario)
    channel = model_bridge.channels(scenario)[lane if variant == "A" else lane // 2]
    pieces = []
    for step in played_steps(scenario):
        ftw, phase, amp, block = channel["table"][str(step.index)]
        level = channel["envelope"][str(block)][0]
        envelope = complex(level, 0) if variant == "A" else complex(level[0], level[1])
        pieces.append((ftw, phase, amp * envelope, step.duration))
    return pieces


def fit_hops(codes, pieces, delay):
    """Measured less expected phase step at every hop between pieces, each fitted from its samples alone.

    Each piece is fitted with a tone of its own tuning word and a constant. The
    expected step is the change of table phase and of the argument of the
    piece's envelope times amplitude, since the accumulator runs on.
    """
    start = 0
    fitted = []
    for ftw, phase, gain, duration in pieces:
        omega = 2 * math.pi * ftw / 2 ** 32
        lo = int(math.ceil(start + delay + FIT_MARGIN))
        hi = int(math.floor(start + duration + delay - FIT_MARGIN))
        if lo < 0 or hi >= len(codes) or hi - lo < 8:
            return None, "step at sample %d cannot be fitted" % start
        t = np.arange(lo, hi + 1)
        basis = np.column_stack([np.sin(omega * (t - start - delay)), np.cos(omega * (t - start - delay)),
                                 np.ones(len(t))])
        (a, b, _), *_ = np.linalg.lstsq(basis, codes[t].astype(float), rcond=None)
        if abs(gain) == 0 or math.hypot(a, b) < 100:
            return None, "step at sample %d has no tone" % start
        began = math.atan2(b, a)
        fitted.append((start, began, began + omega * duration, 2 * math.pi * phase / 65536 + cmath.phase(gain)))
        start += duration
    errors = []
    for (_, _, ended, was), (at, began, _, now) in zip(fitted, fitted[1:]):
        error = (began - ended) - (now - was)
        errors.append((at, (error + math.pi) % (2 * math.pi) - math.pi))
    return errors, ""


def lane_delay_samples(scenario, lane, late_half):
    """Delay of a lane's samples behind the step boundaries, in samples."""
    return (512 + model_bridge.lane_delay(scenario, lane) + 32 * late_half) / 64.0


def hop_errors(codes, scenario, lane, late_half):
    """Phase error at every hop of one lane."""
    return fit_hops(codes, step_gains(scenario, lane), lane_delay_samples(scenario, lane, late_half))


def check_hops(event, pins, res, run, shots):
    from check import best_offset
    check = event["check"]
    summary = shots.get((run, event["shot"]))
    if not summary:
        res.add(run, check, False, "shot %s was not evaluated" % event["shot"])
        return
    scenario = model_bridge.load(event["scenario"])
    late = summary["late_half"]
    expected, _ = model_bridge.render(scenario, late)
    trigger = event["trigger_fs"]
    times, values, _ = pins.window(trigger, pins.logging_end(trigger + 1), event.get("unit", 1))
    worst = (0.0, None, None)
    hops = 0
    problems = []
    for lane in range(8):
        offset, _ = best_offset(values[:, lane], expected[lane], len(expected[lane]))
        if offset is None:
            problems.append("lane %d never lines up with the model" % lane)
            continue
        errors, problem = hop_errors(values[offset:, lane], scenario, lane, late)
        if errors is None:
            problems.append("lane %d: %s" % (lane, problem))
            continue
        hops += len(errors)
        for at, error in errors:
            if abs(error) > abs(worst[0]):
                worst = (error, lane, at)
    if worst[1] is not None and abs(worst[0]) >= PHASE_TOLERANCE_RAD:
        problems.append("lane %d jumps by %.4f rad against its table at the hop on sample %d" % (worst[1], worst[0],
                                                                                                 worst[2]))
    res.add(run, check, not problems and hops > 0, "; ".join(problems) or "no hop fitted")
    res.note("%s %s: %d hops on 8 lanes, largest phase error %.5f rad" % (run, check, hops, abs(worst[0])))


# TWO SHOTS AT ONE INSTANT
def first_sample_fs(shots, run, name, trigger):
    summary = shots.get((run, name))
    if not summary or summary.get("first_latch_fs") is None:
        return None
    return trigger + summary["first_latch_fs"] + (512 + 32 * summary["late_half"]) / 64.0 * summary["period_fs"]


def check_same_start(event, res, run, shots):
    found = [first_sample_fs(shots, run, name, trigger) for name, trigger in zip(event["shots"], event["triggers"])]
    if None in found:
        res.add(run, event["check"], False, "a shot has no first sample")
        return
    spread = max(found) - min(found)
    res.add(run, event["check"], spread <= SAME_INSTANT_FS, "first samples %.3f ns apart (%s)" %
            (spread / NS, ", ".join(event["shots"])))
    res.note("%s %s: first samples of %s within %.3f ps" % (run, event["check"], " and ".join(event["shots"]),
                                                            spread / 1000.0))


def check_grids(event, res, run, shots):
    found = [shots.get((run, name)) for name in event["shots"]]
    if any(s is None or s.get("grid_fs") is None for s in found):
        res.add(run, event["check"], False, "no sample grid measured")
        return
    period = found[0]["period_fs"]
    shift = (found[0]["grid_fs"] - found[1]["grid_fs"]) % period
    res.add(run, event["check"], abs(shift - period // 2) <= SAME_INSTANT_FS,
            "sample grids of the two units %.3f ns apart" % (shift / NS))


# HALF OF EVERY SHOT OF AN ARM
def check_halves(event, res, run, shots):
    found = [shots.get((run, name)) for name in event["shots"]]
    if any(s is None for s in found):
        res.add(run, event["check"], False, "a shot was not evaluated")
        return
    got = [s["late_half"] for s in found]
    res.add(run, event["check"], got == event["halves"], "shots played in late_half %s, %s expected" %
            (got, event["halves"]))


# SYMBOL TO CHOSEN STEP
def check_feedback_latency(event, pins, res, run, shots):
    """The chosen step's first sample at the DAC pins against 91 + W cycles plus the slack from the
    symbol's edge at trig_in. What is left is the start pulse's own edge to capture instant, under
    half a sample."""
    summary = shots.get((run, event["shot"]))
    if not summary or summary.get("latency_fs") is None:
        res.add(run, event["check"], False, "shot %s has no latency" % event["shot"])
        return
    period = summary["period_fs"]
    edge = event["symbol_fs"]
    seen = [at for at, level in pins.trig_in if level == 1 and abs(at - edge) < period // 2]
    if pins.trig_in and not seen:
        res.add(run, event["check"], False, "no edge on trig_in within half a sample of %.3f ns" % (edge / NS))
        return
    edge = seen[0] if seen else edge
    chosen = event["trigger_fs"] + summary["latency_fs"] - period // 2 + event["next_start"] * period
    slack = event["next_start"] - WINDOW_CLOSE - event["symbol_cycle"]
    formula = (FEEDBACK_CYCLES + event["whole_cycles"] + slack) * period
    left = chosen - edge - formula
    res.add(run, event["check"], 0 <= left < period // 2,
            "symbol edge to step %d at the pins %.3f ns, formula %.3f ns (slack %d cycles)" %
            (event["next_start"], (chosen - edge) / NS, formula / NS, slack))
    res.note("%s %s: symbol to chosen step %.3f ns, %.3f ns over the formula" % (run, event["check"],
                                                                                   (chosen - edge) / NS, left / NS))


def check(event, pins, res, run, shots):
    kind = event["kind"]
    if kind == "units_hops":
        check_hops(event, pins, res, run, shots)
    elif kind == "units_same_start":
        check_same_start(event, res, run, shots)
    elif kind == "units_grids":
        check_grids(event, res, run, shots)
    elif kind == "units_halves":
        check_halves(event, res, run, shots)
    elif kind == "fb_latency":
        check_feedback_latency(event, pins, res, run, shots)


# PLANTED FAULTS FOR THE SELF-TEST
def plant(event, events, pins):
    """Plant a fault that the check of this event must catch, in place. Returns the new pin lines."""
    kind = event["kind"]
    if kind == "units_halves":
        # the second shot expected in the half the first one took
        event["halves"][1] = event["halves"][0]
        return pins
    if kind == "fb_latency":
        # the symbol placed a cycle later than it was sent
        event["symbol_fs"] += 8 * NS
        return pins
    if kind == "units_hops":
        # one lane turned over for one middle step, a phase step of pi at both of its hops
        shot = next(e for e in events if e["kind"] == "shot" and e["check"] == event["shot"])
        tag = "E " if shot.get("unit", 1) == 2 else "D "
        lines = [i for i, l in enumerate(pins) if l.startswith(tag) and int(l.split()[1]) > shot["trigger_fs"]]
        first = next(k for k, i in enumerate(lines) if any(int(v) for v in pins[i].split()[3:]))
        steps = played_steps(model_bridge.load(event["scenario"]))
        middle = steps[len(steps) // 2]
        for i in lines[first + middle.start + 2:first + middle.start + middle.duration - 2]:
            words = pins[i].split()
            words[3 + 5] = str(-int(words[3 + 5]))
            pins[i] = " ".join(words)
        return pins
    # the second unit or shot starts a half sample late
    shot = next(e for e in events if e["kind"] == "shot" and e["check"] == event["shots"][1])
    tag = "E " if shot.get("unit", 1) == 2 else "D "
    moved = []
    for line in pins:
        words = line.split()
        if line.startswith(tag) and int(words[1]) > shot["trigger_fs"]:
            words[1] = str(int(words[1]) + 4 * NS)
            line = " ".join(words)
        moved.append(line)
    return sorted(moved, key=lambda l: int(l.split()[1]))
