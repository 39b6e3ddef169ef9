import argparse
import json
import math
import pathlib
import shutil
import sys

import numpy as np

import board as boards
import check_cal
import check_units
import frames as fr
import model_bridge

NS = 1_000_000
SAMPLE_FS = 8 * NS
COHERENT_TOLERANCE_FS = 10_000          # 10 ps between lock phases
PHASE_TOLERANCE_RAD = 0.02
ASYNC_SPREAD_FS = 2_100_000             # half of a half sample, with 100 ps of margin
LATENCY_FIGURE_FS = int(model_bridge.latency_figure_ns() * NS)   # START_DELAY 0
STOP_RULE = "clocks.stop_rule"
# 17 clk_ctrl cycles (340 ns) of hold before a DCSC switch, less the third
# clk_sample edge of the reset synchronizer, leave 316 ns
SWITCH_HELD_FS = 280 * NS


# PIN LOG
class Pins:
    """The pin log, with the DAC samples and markers of each unit (E and N lines for a second one)."""

    def __init__(self, path):
        raw = {1: ([], [], [], [(0, 0)]), 2: ([], [], [], [(0, 0)])}
        self.logging = [(0, 0)]
        self.unparsed = []
        self.adc = {0: [], 1: []}
        self.loop = []
        self.trig_in = []
        self.stops = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    kind, at = words[0], int(words[1])
                    if kind in ("D", "E"):
                        times, skews, values, _ = raw[1 if kind == "D" else 2]
                        times.append(at)
                        skews.append(int(words[2]))
                        values.append([int(v) for v in words[3:11]])
                    elif kind in ("M", "N"):
                        raw[1 if kind == "M" else 2][3].append((at, int(words[2])))
                    elif kind == "G":
                        self.logging.append((at, int(words[2])))
                    elif kind in ("A", "B"):
                        self.adc[kind == "B"].append((at, int(words[2]), int(words[3]), int(words[4]),
                                                      int(words[5])))
                    elif kind == "P":
                        self.loop.append((at, int(words[2]), int(words[3])))
                    elif kind == "I":
                        self.trig_in.append((at, int(words[2])))
                    elif kind == "H":
                        self.stops.append(stop_line(words))
                    elif kind not in ("L", "T", "X", "S", "R", "F", "O", "U", "Y", "K", "J", "Q", "C", "W"):
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    self.unparsed.append("%d: %s" % (number, line.strip()[:80]))
        self.streams = {}
        for unit, (times, skews, values, markers) in raw.items():
            self.streams[unit] = (np.array(times, dtype=np.int64), np.array(skews, dtype=np.int64),
                                  np.array(values, dtype=np.int64).reshape(-1, 8),
                                  np.array([m[0] for m in markers], dtype=np.int64),
                                  np.array([m[1] for m in markers], dtype=np.int64))
        self.samples_t = self.streams[1][0]
        self.stops.sort(key=lambda line: line[0])

    def window(self, start, stop, unit=1):
        times, skews, values = self.streams[unit][:3]
        first = np.searchsorted(times, start, "left")
        last = np.searchsorted(times, stop, "right")
        return times[first:last], values[first:last], skews[first:last]

    def logging_end(self, start):
        """End of the logging period that covers start."""
        on = False
        for at, value in self.logging:
            if at <= start:
                on = bool(value)
            elif not value and on:
                return at
        return self.samples_t[-1] if len(self.samples_t) else start

    def logging_on(self, at):
        on = 0
        for when, value in self.logging:
            if when <= at:
                on = value
        return bool(on)

    def marker_at(self, times, unit=1):
        marker_t, marker_v = self.streams[unit][3:]
        index = np.searchsorted(marker_t, times, "right") - 1
        return marker_v[np.maximum(index, 0)]


def stop_line(words):
    """An H line: time, clk_fallback, ref_pll_rst, phy_rst_n, rst_sample, rst_loop, -1 for unknown."""
    if len(words) != 7:
        raise ValueError("H line with %d fields" % len(words))
    values = tuple(int(word) for word in words[1:])
    if any(value not in (-1, 0, 1) for value in values[1:]):
        raise ValueError("H line value out of range")
    return values


def stop_lines(path):
    """The H lines of a pin log, for the logs of a restarted simulator."""
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("H "):
                found.append(stop_line(line.split()))
    return sorted(found, key=lambda line: line[0])


# RESULTS
class Results:
    def __init__(self):
        self.items = {}
        self.notes = []

    def add(self, run, check, ok, message=""):
        key = (run, check)
        entry = self.items.setdefault(key, {"ok": True, "messages": [], "count": 0})
        entry["count"] += 1
        if not ok:
            entry["ok"] = False
            if len(entry["messages"]) < 4:
                entry["messages"].append(message)

    def note(self, text):
        self.notes.append(text)


# FRAMES
def frame_problems(entry, allow_corrupt=False, unit=None):
    """Layer checks on a frame from the unit, with its parsed form."""
    at, error, hex_text = entry
    raw = bytes.fromhex(hex_text)
    if error:
        return None, "transmit error signalled in the frame"
    try:
        parsed = fr.parse(raw)
    except fr.FrameError as exc:
        return None, str(exc)
    if parsed["src"] != fr.identity_of(unit)[0]:
        return None, "source MAC %s" % parsed["src"].hex()
    return parsed, ""


def udp_problems(parsed, request_raw, unit=None):
    unit_mac, unit_ip, unit_port = fr.identity_of(unit)
    request = fr.parse(request_raw)
    if parsed["dst"] != request["src"]:
        return "destination MAC %s" % parsed["dst"].hex()
    if "ip" not in parsed:
        return "not an IPv4 frame"
    if parsed["ip"]["src"] != unit_ip or parsed["ip"]["dst"] != request["ip"]["src"]:
        return "IPv4 addresses %s to %s" % (parsed["ip"]["src"].hex(), parsed["ip"]["dst"].hex())
    if parsed["ip"]["flags"] & 0x3FFF:
        return "response fragmented"
    if parsed["udp"]["src"] != unit_port or parsed["udp"]["dst"] != request["udp"]["src"]:
        return "UDP ports %d to %d" % (parsed["udp"]["src"], parsed["udp"]["dst"])
    if parsed["udp"]["checksum"] != 0:
        return "UDP checksum 0x%04x, zero expected" % parsed["udp"]["checksum"]
    return ""


def compare_payload(got, expect_hex, data_checked, mask):
    want = fr.parse_response(bytes.fromhex(expect_hex))
    for name in ["session", "sequence", "opcode", "status", "address", "count", "zero"]:
        if got[name] != want[name]:
            label = fr.STATUS_NAMES[got[name]] if name == "status" and got[name] < 8 else got[name]
            wanted = fr.STATUS_NAMES[want[name]] if name == "status" and want[name] < 8 else want[name]
            return "%s %s, expected %s" % (name, label, wanted)
    if data_checked:
        masks = mask if isinstance(mask, list) else [mask if mask is not None else 0xFFFFFFFF] * want["count"]
        for i, (a, b) in enumerate(zip(got["data"], want["data"])):
            m = masks[i] if i < len(masks) else 0xFFFFFFFF
            if a & m != b & m:
                return "data word %d 0x%08x, expected 0x%08x" % (i, a, b)
    return ""


def check_request(event, res, run):
    check = event["check"]
    label = event.get("note") or check
    responses = event["responses"]
    valid = []
    for entry in responses:
        parsed, problem = frame_problems(entry, unit=event.get("unit_id"))
        if parsed is None:
            if not event.get("allow_corrupt"):
                res.add(run, check, False, "%s: bad frame from the unit (%s)" % (label, problem))
                return
            continue
        valid.append(parsed)
    options = event.get("expect_any") or [event["expect"]]
    if not valid:
        late = [r for retry in event.get("retries", []) for r in retry]
        res.add(run, check, None in options, "%s: no response%s" %
                (label, ", answered on retransmission" if late else ""))
        return
    if len(valid) > 1:
        res.add(run, check, False, "%s: %d responses to one request" % (label, len(valid)))
        return
    parsed = valid[0]
    problem = udp_problems(parsed, bytes.fromhex(event["frame"]), event.get("unit_id"))
    if problem:
        res.add(run, check, False, "%s: %s" % (label, problem))
        return
    try:
        got = fr.parse_response(parsed["payload"])
    except fr.FrameError as exc:
        res.add(run, check, False, "%s: %s" % (label, exc))
        return
    if event.get("replay"):
        ok = parsed["payload"].hex() == event["expect"]
        res.add(run, check, ok, "%s: duplicate not answered with the stored response (%s)" %
                (label, compare_payload(got, event["expect"], True, None) or "bytes differ"))
        return
    problems = []
    for option in options:
        if option is None:
            continue
        problem = compare_payload(got, option, event.get("data_checked", True), event.get("mask"))
        if not problem:
            res.add(run, check, True)
            return
        problems.append(problem)
    res.add(run, check, False, "%s: %s" % (label, "; ".join(problems)))


def check_raw(event, res, run):
    check = event["check"]
    label = event.get("note") or check
    valid = []
    for entry in event["responses"]:
        parsed, problem = frame_problems(entry, unit=event.get("unit_id"))
        if parsed is None:
            if not event.get("allow_corrupt"):
                res.add(run, check, False, "%s: bad frame from the unit (%s)" % (label, problem))
                return
            continue
        valid.append(bytes.fromhex(entry[2]))
    expect = [bytes.fromhex(e) for e in event["expect"]]
    if len(valid) != len(expect):
        res.add(run, check, False, "%s: %d frames back, %d expected" % (label, len(valid), len(expect)))
        return
    for got, want in zip(valid, expect):
        if got[:8 + 42] != want[:8 + 42]:
            res.add(run, check, False, "%s: frame differs: %s" % (label, got[:50].hex()))
            return
    res.add(run, check, True)


def check_replay(event, res, run):
    check = event["check"]
    label = "step %d, answer to %s" % (event["step"], event["datagram"])
    if event.get("silent"):
        res.add(run, check, not event["responses"], "%s: answered, where the unit must take no request" % label)
        return
    if not event["responses"]:
        res.add(run, check, False, "%s: no answer" % label)
        return
    parsed, problem = frame_problems(event["responses"][0])
    if parsed is None:
        res.add(run, check, False, "%s: bad frame (%s)" % (label, problem))
        return
    problem = udp_problems(parsed, bytes.fromhex(event["frame"]))
    if problem:
        res.add(run, check, False, "%s: %s" % (label, problem))
        return
    if event["expect"] is None:
        res.add(run, check, False, "%s: the answer it must repeat was never seen" % label)
        return
    if event["same_as"]:
        res.add(run, check, parsed["payload"].hex() == event["expect"], "%s: not a byte copy" % label)
        return
    try:
        got = fr.parse_response(parsed["payload"])
    except fr.FrameError as exc:
        res.add(run, check, False, "%s: %s" % (label, exc))
        return
    problem = compare_payload(got, event["expect"], True, event["mask"])
    res.add(run, check, not problem, "%s: %s" % (label, problem))


def check_value(event, res, run):
    got, want, mask = event["got"], event["expect"], event["mask"]
    ok = got is not None and got & mask == want & mask
    shown = "none" if got is None else "0x%x" % got
    res.add(run, event["check"], ok, "%s: 0x%x under mask 0x%x expected, got %s" %
            (event["label"], want & mask, mask, shown))


def check_range(event, res, run):
    got, low, high = event["got"], event["low"], event["high"]
    ok = got is not None and low <= got <= high
    res.add(run, event["check"], ok, "%s: %s, expected %d to %d" % (event["label"], got, low, high))


def check_hold(event, res, run):
    need = event["hold_ms"] * 1e6 * NS
    if event["first_set_fs"] is None:
        res.add(run, event["check"], False, "lock held never shown within %.1f ms" % (event["hold_ms"] + 0.6))
        return
    held = event["first_set_fs"] - event["restart_fs"]
    res.add(run, event["check"], held >= need, "lock held shown %.3f ms after the restart" % (held / 1e6 / NS))
    res.note("%s: lock held first read %.3f ms after the reference restarted" % (run, held / 1e6 / NS))


def check_zero(event, pins, res, run):
    times, values, _ = pins.window(event["from_fs"], event["to_fs"], event.get("unit", 1))
    nonzero = np.nonzero(values.any(axis=1))[0]
    if len(nonzero):
        first = nonzero[0]
        res.add(run, event["check"], False, "%s: code %s at %.1f ns" %
                (event.get("note", ""), values[first].tolist(), times[first] / NS))
        return
    if event.get("markers"):
        marker_t, marker_v = pins.streams[event.get("unit", 1)][3:]
        held = pins.marker_at(np.array([event["from_fs"]]), event.get("unit", 1))[0]
        later = np.nonzero((marker_t > event["from_fs"]) & (marker_t <= event["to_fs"]) & (marker_v != 0))[0]
        if held or len(later):
            at = event["from_fs"] if held else marker_t[later[0]]
            res.add(run, event["check"], False, "%s: markers 0x%02x at %.1f ns" %
                    (event.get("note", ""), held or marker_v[later[0]], at / NS))
            return
    if event.get("logged") and not (pins.logging_on(event["from_fs"]) and
                                    pins.logging_end(event["from_fs"]) >= event["to_fs"]):
        res.add(run, event["check"], False, "%s: samples not logged throughout" % event.get("note", ""))
        return
    if pins.logging_on(event["from_fs"]):
        expected = (event["to_fs"] - event["from_fs"]) / (8.0 * NS)
        if len(times) < expected * 0.9 - 2:
            res.add(run, event["check"], False, "%s: %d samples logged where %d were due (DAC clock stopped?)" %
                    (event.get("note", ""), len(times), expected))
            return
    res.add(run, event["check"], True)

    if event.get("since_fs") is not None:
        # first instant from which every lane and the markers stay at zero
        since = event["since_fs"]
        times, values, _ = pins.window(since, event["to_fs"], event.get("unit", 1))
        codes = np.nonzero(values.any(axis=1))[0]
        zero_at = since if not len(codes) else times[min(codes[-1] + 1, len(times) - 1)]
        marker_t, marker_v = pins.streams[event.get("unit", 1)][3:]
        marks = np.nonzero((marker_t > since) & (marker_t <= event["to_fs"]))[0]
        if len(marks):
            zero_at = max(zero_at, marker_t[marks[-1]])
        res.note("%s %s: every lane and the markers at zero code %.1f ns after the stop" %
                 (run, event["check"], (zero_at - since) / NS))


def level(value):
    return "X" if value < 0 else str(value)


def check_stop_rule(folder, pins, res, run):
    """No clock stops or switches before the reset of its domain has risen, in every pin log of the run.

    rst_sample and rst_loop must have been set without a break for
    SWITCH_HELD_FS at every change of clk_fallback, the reference PLL is reset
    only while the DCSC selects the crystal PLL, and phy_rst_n never falls
    once it has risen. The first known clk_fallback of a log is not a change.
    """
    logs = [("pins.log", pins.stops)]
    restarts = sorted(pathlib.Path(folder).glob("power_*/pins.log"), key=lambda p: int(p.parent.name.split("_")[1]))
    logs += [("%s/pins.log" % path.parent.name, stop_lines(path)) for path in restarts]
    problems = []
    switches = 0
    shortest = None
    for name, lines in logs:
        if not lines:
            problems.append("%s: no clock stop monitor line" % name)
            continue
        fallback = None
        set_since = [None, None]
        phy_released = False
        for at, new_fallback, pll_reset, phy_rst_n, rst_sample, rst_loop in lines:
            for index, value in enumerate((rst_sample, rst_loop)):
                if value != 1:
                    set_since[index] = None
                elif set_since[index] is None:
                    set_since[index] = at
            if fallback is None:
                if new_fallback >= 0:
                    fallback = new_fallback
            elif new_fallback != fallback:
                switches += 1
                held = [None if since is None else at - since for since in set_since]
                if None in held or min(held) < SWITCH_HELD_FS:
                    shown = ["clear" if h is None else "set for %.1f ns" % (h / NS) for h in held]
                    problems.append("%s: clk_fallback to %s at %.1f ns with rst_sample %s and rst_loop %s" % (
                        name, level(new_fallback), at / NS, shown[0], shown[1]))
                if None not in held and (shortest is None or min(held) < shortest):
                    shortest = min(held)
                fallback = new_fallback
            if new_fallback == 0 and pll_reset == 1:
                problems.append("%s: ref_pll_rst set at %.1f ns while the DCSC selects the reference PLL" %
                                (name, at / NS))
            if phy_rst_n == 1:
                phy_released = True
            elif phy_released:
                problems.append("%s: phy_rst_n %s at %.1f ns after its release" % (name, level(phy_rst_n), at / NS))
    res.add(run, STOP_RULE, not problems, "; ".join(problems[:3]) + (" and %d more" % (len(problems) - 3)
                                                                       if len(problems) > 3 else ""))
    res.note("%s: %d clk_fallback changes in %d pin logs%s" % (
        run, switches, len(logs), "" if shortest is None else
        ", the shortest with both resets set %.1f ns after they rose" % (shortest / NS)))


def dcsc_switch(pins, after, before):
    """First change of clk_fallback from 0 to 1 between two instants."""
    fallback = -1
    for at, new_fallback, *_ in pins.stops:
        if after < at < before and fallback == 0 and new_fallback == 1:
            return at
        fallback = new_fallback
    return None


def check_stop_zero(event, pins, res, run):
    """Every lane and the markers at zero code from a point after a reference stop until the restart.

    The point is a time after the last reference edge, or the latch of the
    sample launched on the given clk_sample edge after the DCSC switch.
    """
    check, edge, restart = event["check"], event["edge_fs"], event["restart_fs"]
    times, values, _ = pins.window(edge, restart)
    if event["start"] == "edge":
        start = edge + int(event["after_ns"] * NS)
        label = "%.0f ns after the last reference edge" % event["after_ns"]
    else:
        switch = dcsc_switch(pins, edge, restart)
        if switch is None:
            res.add(run, check, False, "no switch to the crystal PLL between the stop and the restart")
            return
        # dac_clk rises half a sample after the clk_sample edge that launched its data
        launched = np.nonzero(times - int(SAMPLE_FS // 2) > switch)[0]
        if len(launched) < event["edges"]:
            res.add(run, check, False, "%d DAC samples after the switch at %.1f ns" % (len(launched), switch / NS))
            return
        start = times[launched[event["edges"] - 1]]
        label = "clk_sample edge %d after the switch at %.1f ns" % (event["edges"], switch / NS)
    if not pins.logging_on(start) or pins.logging_end(start) < restart:
        res.add(run, check, False, "samples not logged throughout, from %s to the restart" % label)
        return

    window = times >= start
    problems = []
    nonzero = np.nonzero(values[window].any(axis=1))[0]
    if len(nonzero):
        first = nonzero[0]
        problems.append("code %s at %.1f ns" % (values[window][first].tolist(), times[window][first] / NS))
    due = (restart - start) / SAMPLE_FS
    if np.count_nonzero(window) < due * 0.9 - 2:
        problems.append("%d samples logged where %d were due (DAC clock stopped?)" % (np.count_nonzero(window), due))
    marker_t, marker_v = pins.streams[1][3:]
    held = pins.marker_at(np.array([start]))[0]
    later = np.nonzero((marker_t > start) & (marker_t <= restart) & (marker_v != 0))[0]
    if held:
        problems.append("markers 0x%02x at %.1f ns" % (held, start / NS))
    elif len(later):
        problems.append("markers 0x%02x at %.1f ns" % (marker_v[later[0]], marker_t[later[0]] / NS))
    res.add(run, check, not problems, "from %s: %s" % (label, "; ".join(problems)))

    if event["start"] == "edge":
        # first instant from which every lane and the markers stay at zero
        codes = np.nonzero(values.any(axis=1))[0]
        if not len(codes):
            zero_at = times[0] if len(times) else restart
        elif codes[-1] + 1 < len(times):
            zero_at = times[codes[-1] + 1]
        else:
            zero_at = restart
        marks = np.nonzero((marker_t > edge) & (marker_t <= restart))[0]
        final = marker_v[marks[-1]] if len(marks) else pins.marker_at(np.array([edge]))[0]
        if final:
            zero_at = restart
        elif len(marks):
            zero_at = max(zero_at, marker_t[marks[-1]])
        res.note("%s %s: every lane and the markers at zero code %.1f ns after the last reference edge" %
                 (run, check, (zero_at - edge) / NS))


def check_clocks(event, res, run):
    xtal, ref, rx, tx, dac = (event[k] for k in ("xtal_mhz", "ref_mhz", "rx_mhz", "tx_mhz", "dac_mhz"))
    problems = []
    if min(xtal, ref, rx, tx) <= 0:
        problems.append("a clock never ran")
    else:
        rx_tx = (rx / tx - 1) * 1e6
        ref_xtal = (ref / 10.0 / (xtal / 25.0) - 1) * 1e6
        tx_xtal = (tx / 5.0 / xtal - 1) * 1e6
        settings = event["settings"]
        want_rx_tx = (1 + settings["rx_ppm"] * 1e-6) / (1 + settings["xtal_ppm"] * 1e-6) * 1e6 - 1e6
        want_ref_xtal = (1 + settings["ref_ppm"] * 1e-6) / (1 + settings["xtal_ppm"] * 1e-6) * 1e6 - 1e6
        if abs(rx_tx - want_rx_tx) > 1.0:
            problems.append("PHY receive clock %.1f ppm from transmit clock, %.1f set" % (rx_tx, want_rx_tx))
        if abs(ref_xtal - want_ref_xtal) > 1.0:
            problems.append("reference %.1f ppm from crystal, %.1f set" % (ref_xtal, want_ref_xtal))
        if abs(tx_xtal) > 1.0:
            problems.append("transmit clock %.1f ppm from five times the crystal" % tx_xtal)
        if abs(rx_tx) < 90.0:
            problems.append("receive and transmit clocks only %.1f ppm apart" % rx_tx)
        if not settings.get("ref_stopped") and dac > 0:
            dac_ref = (dac / 12.5 / ref - 1) * 1e6
            if abs(dac_ref) > 1.0:
                problems.append("DAC clock %.1f ppm from the reference" % dac_ref)
        res.note("%s: receive against transmit clock %+.1f ppm, reference against crystal %+.1f ppm" %
                 (run, rx_tx, ref_xtal))
    res.add(run, event["check"], not problems, "; ".join(problems))


# SHOTS
def best_offset(captured, expected, limit):
    """Offset of the expected stream in the captured one with the fewest differing samples."""
    n = min(len(expected), limit)
    best = (None, n + 1)
    for offset in range(0, len(captured) - n + 1):
        wrong = int(np.count_nonzero(captured[offset:offset + n] != expected[:n]))
        if wrong < best[1]:
            best = (offset, wrong)
            if wrong == 0:
                break
    return best


def played_steps(scenario):
    """Steps in the order the shot plays them, branches resolved."""
    from awg_model import scenario as scen
    return scen.load(scenario).steps


def phase_steps(codes, scenario, lane, late_half, rate_start):
    """Phase of one lane at both ends of every step, fitted to the samples alone.

    The lane plays a constant envelope and its table changes only frequency,
    so the output is a pure tone within each step, delayed by the lane delay.
    """
    table = model_bridge.lane_table(scenario, lane)
    delay = (512 + model_bridge.lane_delay(scenario, lane) + 32 * late_half) / 64.0
    start = 0
    ends = []
    residual = 0.0
    for step in played_steps(scenario):
        duration = step.duration
        ftw = table[str(step.index)][0]
        omega = 2 * math.pi * ftw / 2 ** 32
        lo = int(math.ceil(start + delay + 4.5))
        hi = int(math.floor(start + duration + delay - 4.5))
        t = np.arange(lo, hi + 1)
        if len(t) < 8 or hi + rate_start >= len(codes) or rate_start + lo < 0:
            return None, "step at %d too short to fit" % start, None
        y = codes[rate_start + t].astype(float)
        basis = np.column_stack([np.sin(omega * (t - start - delay)), np.cos(omega * (t - start - delay))])
        (a, b), *_ = np.linalg.lstsq(basis, y, rcond=None)
        residual += float(np.sum((basis @ np.array([a, b]) - y) ** 2))
        phase_start = math.atan2(b, a)
        ends.append((start, phase_start, phase_start + omega * duration))
        start += duration
    jumps = []
    for (_, _, end0), (s1, begin1, _) in zip(ends, ends[1:]):
        jumps.append((s1, (begin1 - end0 + math.pi) % (2 * math.pi) - math.pi))
    return jumps, "", residual


def check_shot(event, pins, res, run, shots):
    check = event["check"]
    scenario = model_bridge.load(event["scenario"])
    # A shot cut short by a reset has no STATE bit 9 to compare, since the
    # reset clears the flags.
    reported = event["late_half"]
    compare_half = reported is not None
    reported = reported or 0
    expected, markers = model_bridge.render(scenario, reported)
    trigger = event["trigger_fs"]
    stop = event.get("stop_fs")
    end = event.get("end_fs") or pins.logging_end(trigger + 1)
    unit = event.get("unit", 1)
    times, values, skew = pins.window(trigger, end, unit)
    summary = {"late_half": reported, "latency_fs": None}
    shots[(run, check)] = summary

    if len(times) < 2:
        res.add(run, check + ".samples", False, "no DAC samples logged after the trigger")
        return
    period = int(np.median(np.diff(times)))
    gaps = np.nonzero(np.diff(times) > period * 1.5)[0]
    limit = len(expected[0])
    if stop is not None:
        limit = max(1, int(np.searchsorted(times, stop)) - 0)
    if len(gaps) and (stop is None or times[gaps[0]] < stop):
        res.add(run, check + ".samples", False, "DAC clock gap at %.1f ns" % (times[gaps[0]] / NS))
        return
    if skew.max(initial=0) > 1000:
        res.add(run, check + ".samples", False, "dac_clk lanes apart by %d fs" % skew.max())

    # A stopped shot is aligned on its start alone, leaving room for the
    # latency, since the samples after the stop owe nothing to the model.
    # Both halves are tried, so a wrong STATE bit 9 shows as its own failure
    # and the samples are still judged against the half they were played in.
    align = limit if stop is None else max(32, limit - 100)
    tried = []
    for half in (reported, 1 - reported):
        rendered, rendered_markers = model_bridge.render(scenario, half)
        lane_offsets = [best_offset(values[:, lane], rendered[lane], align) for lane in range(8)]
        tried.append((sum(w for _, w in lane_offsets), half, rendered, rendered_markers, lane_offsets))
        if tried[0][0] == 0:
            break
    if len(tried) > 1 and tried[1][0] < tried[0][0]:
        tried.reverse()
    _, late, expected, markers, offsets = tried[0]
    summary["late_half"] = late
    if compare_half:
        res.add(run, check + ".half_reported", late == reported and offsets[0][1] == 0,
                "STATE bit 9 read %d, samples played in late_half %d" % (reported, late)
                if late != reported else "samples match neither half")
    common = offsets[0][0]
    if stop is not None:
        # only samples latched before the stop are owed to the model
        n_owed = int(np.searchsorted(times, stop)) - (common or 0)
    else:
        n_owed = len(expected[0])
    n_owed = min(n_owed, len(expected[0]))
    if common is None or n_owed <= 0:
        res.add(run, check + ".samples", False, "lane 0 never lines up with the model")
        return

    wrong = []
    for lane in range(8):
        got = values[common:common + n_owed, lane]
        want = expected[lane][:len(got)]
        bad = np.nonzero(got != want)[0]
        if len(got) < min(n_owed, len(expected[lane])):
            wrong.append("lane %d ended after %d samples" % (lane, len(got)))
        elif len(bad):
            t = bad[0]
            wrong.append("lane %d: %d samples differ, first t=%d got %d expected %d" %
                         (lane, len(bad), t, got[t], want[t]))
    before = values[:common]
    if before.any():
        wrong.append("output before the shot at %.1f ns" % (times[np.nonzero(before.any(axis=1))[0][0]] / NS))
    if stop is None:
        after = values[common + len(expected[0]):]
        if after.any():
            wrong.append("output after the shot")
    res.add(run, check + ".samples", not wrong, "; ".join(wrong))

    first_time = times[common]
    summary["latency_fs"] = int(first_time + (512 + 32 * late) / 64.0 * period - trigger)
    summary["first_latch_fs"] = int(first_time - trigger)
    summary["period_fs"] = period
    if event.get("coherent_offset_ns") is not None:
        edge = trigger - int(event["coherent_offset_ns"] * NS)
        summary["grid_fs"] = int((first_time - edge) % period)

        # The capture instant is the first clock edge, either way, at or after
        # the trigger. Data leave on the rising edge, half a sample before the
        # dac_clk edge that latches them.
        launch = first_time - period // 2
        half = period / 2.0
        capture = launch - math.floor((launch - trigger) / half) * half
        figure = launch + (512 + 32 * late) / 64.0 * period - capture
        res.add(run, check + ".latency_figure", abs(figure - LATENCY_FIGURE_FS) <= 100_000,
                "capture instant to first sample %.3f ns, %.3f ns specified" % (figure / NS, LATENCY_FIGURE_FS / NS))
        # each lane from its own match with the model
        lane_figures = []
        for lane_offset, _ in offsets:
            if lane_offset is None:
                lane_figures.append(None)
                continue
            lane_launch = times[lane_offset] - period // 2
            lane_figures.append(int(lane_launch + (512 + 32 * late) / 64.0 * period - capture))
        summary["lane_figures_fs"] = lane_figures
        res.note("%s %s: capture instant to first sample at the pins %.3f ns" % (run, check, figure / NS))
    res.note("%s %s: late_half %d, trigger to first latch %.3f ns, to the first sample with the nominal delay "
             "%.3f ns" % (run, check, late, summary["first_latch_fs"] / NS, summary["latency_fs"] / NS))

    if stop is not None:
        return

    # every lane lines up alone at the same offset
    lane_offsets = [o for o, w in offsets]
    exact = [w == 0 for o, w in offsets]
    ok = all(exact) and len(set(lane_offsets)) == 1
    res.add(run, check + ".lanes_equal", ok, "lane offsets %s, exact %s" % (lane_offsets, exact))

    # markers, sampled a quarter sample into their expected half
    sample_times = times[common:common + len(markers)]
    launch = sample_times - period // 2 + late * (period // 2) + period // 4
    got_markers = pins.marker_at(launch, unit)
    bad = np.nonzero(got_markers != markers[:len(got_markers)])[0]
    early = pins.marker_at(np.array([trigger, times[common] - period]), unit)
    problems = []
    if len(bad):
        t = bad[0]
        problems.append("%d samples differ, first t=%d got 0x%02x expected 0x%02x" %
                        (len(bad), t, got_markers[t], markers[t]))
    if early.any():
        problems.append("markers set before the shot")
    res.add(run, check + ".markers", not problems, "; ".join(problems))

    lane = scenario.get("continuity_lane")
    if lane is not None:
        # only the alignment comes from the model, from this lane's own best offset
        jumps, problem, _ = phase_steps(values[:, lane], scenario, lane, late, offsets[lane][0] or 0)
        if jumps is None:
            res.add(run, check + ".continuity", False, problem)
        else:
            worst = max(jumps, key=lambda j: abs(j[1]))
            res.add(run, check + ".continuity", abs(worst[1]) < PHASE_TOLERANCE_RAD,
                    "phase jumps by %.4f rad at the hop on sample %d" % (worst[1], worst[0]))
            res.note("%s %s: largest phase step at %d hops %.5f rad" % (run, check, len(jumps), abs(worst[1])))


# CROSS-RUN CHECKS
def cross_checks(res, shots, runs):
    """Latency of reference-coherent triggers across lock phases and reference edges."""
    coherent = ("play.coherent_even", "play.coherent_odd")
    for run in ("play_p0", "play_p1"):
        if run not in runs:
            continue
        a, b = shots.get((run, coherent[0])), shots.get((run, coherent[1]))
        res.add(run, "play.halves", bool(a and b and a["late_half"] != b["late_half"]),
                "triggers after even and odd reference edges both took late_half %s" % (a and a["late_half"]))
        coh, asy = shots.get((run, coherent[0])), shots.get((run, "play.async"))
        if coh and asy and coh["latency_fs"] is not None and asy["latency_fs"] is not None:
            spread = asy["latency_fs"] - coh["latency_fs"]
            res.add(run, "play.async.latency", abs(spread) <= ASYNC_SPREAD_FS,
                    "asynchronous latency %.3f ns from the coherent one" % (spread / NS))
        else:
            res.add(run, "play.async.latency", False, "latency missing")
    if "twin" in runs:
        for name in ("even", "odd"):
            a, b = shots.get(("twin", "twin.a_" + name)), shots.get(("twin", "twin.b_" + name))
            if not a or not b or a["latency_fs"] is None or b["latency_fs"] is None:
                res.add("twin", "twin.latency_equal", False, "%s trigger: a unit has no latency" % name)
            else:
                diff = a["latency_fs"] - b["latency_fs"]
                res.add("twin", "twin.latency_equal", abs(diff) <= COHERENT_TOLERANCE_FS,
                        "%s trigger: %.3f ns in unit A, %.3f ns in unit B" %
                        (name, a["latency_fs"] / NS, b["latency_fs"] / NS))
        a, b = shots.get(("twin", "twin.a_even")), shots.get(("twin", "twin.b_even"))
        if a and b and a.get("grid_fs") is not None and b.get("grid_fs") is not None:
            shift = (a["grid_fs"] - b["grid_fs"]) % a["period_fs"]
            res.add("twin", "twin.grids_differ", abs(shift - a["period_fs"] // 2) <= COHERENT_TOLERANCE_FS,
                    "sample grids of the two units %.3f ns apart" % (shift / NS))
        else:
            res.add("twin", "twin.grids_differ", False, "no sample grid measured")
    if "play_p0" not in runs or "play_p1" not in runs:
        return

    # every coherent shot of both lock phases has one latency
    found = [(run, name, shots.get((run, name))) for run in ("play_p0", "play_p1") for name in coherent]
    latencies = [(run, name, s["latency_fs"]) for run, name, s in found if s and s["latency_fs"] is not None]
    if len(latencies) < len(found):
        res.add("cross", "lockphase.first_sample_time", False, "%d of %d coherent shots have no latency" %
                (len(found) - len(latencies), len(found)))
    else:
        spread = max(l for _, _, l in latencies) - min(l for _, _, l in latencies)
        res.add("cross", "lockphase.first_sample_time", spread <= COHERENT_TOLERANCE_FS,
                "first sample times spread over %.3f ns: %s" % (spread / NS, ", ".join(
                    "%s %s %.3f ns" % (run, name.split(".")[1], l / NS) for run, name, l in latencies)))

    # the test condition: the two runs really locked 4 ns apart
    a, b = shots.get(("play_p0", coherent[0])), shots.get(("play_p1", coherent[0]))
    if a and b and a.get("grid_fs") is not None and b.get("grid_fs") is not None:
        period = a["period_fs"]
        shift = (a["grid_fs"] - b["grid_fs"]) % period
        res.add("cross", "lockphase.grids_differ", abs(shift - period // 2) <= COHERENT_TOLERANCE_FS,
                "sample grids of the two lock phases %.3f ns apart" % (shift / NS))
    else:
        res.add("cross", "lockphase.grids_differ", False, "no sample grid measured")


# EVALUATION
def board_of(folder):
    path = pathlib.Path(folder) / "board.json"
    if not path.exists():
        raise ValueError("no board.json in %s" % folder)
    return boards.load(path)


def evaluate(root, run_names, expected_checks, cross_names):
    res = Results()
    shots = {}
    calibrations = {}
    for run in run_names:
        folder = pathlib.Path(root) / run
        transcript = folder / "transcript.json"
        pins_path = folder / "pins.log"
        if not transcript.exists() or not pins_path.exists():
            res.add(run, "run", False, "no transcript or pin log in %s" % folder)
            continue
        events = json.loads(transcript.read_text())
        pins = Pins(pins_path)
        if pins.unparsed:
            res.add(run, "run", False, "unparsed pin log lines: %s" % pins.unparsed[:3])
        for event in events:
            kind = event["kind"]
            try:
                if kind == "request":
                    check_request(event, res, run)
                elif kind == "raw":
                    check_raw(event, res, run)
                elif kind == "value":
                    check_value(event, res, run)
                elif kind == "replay":
                    check_replay(event, res, run)
                elif kind == "range":
                    check_range(event, res, run)
                elif kind == "fail":
                    res.add(run, event["check"], False, event["message"])
                elif kind == "shot":
                    check_shot(event, pins, res, run, shots)
                elif kind == "zero":
                    check_zero(event, pins, res, run)
                elif kind == "stopzero":
                    check_stop_zero(event, pins, res, run)
                elif kind == "hold":
                    check_hold(event, res, run)
                elif kind == "clocks":
                    check_clocks(event, res, run)
                elif kind == "caltime":
                    check_cal.check_caltime(event, res, run)
                elif kind == "kernel":
                    check_cal.check_kernel(event, board_of(folder), res, run)
                elif kind == "adc":
                    check_cal.check_adc(event, board_of(folder), pins, res, run)
                elif kind == "calshot":
                    check_cal.check_calshot(event, board_of(folder), pins, res, run, calibrations)
                elif kind in check_units.KINDS:
                    check_units.check(event, pins, res, run, shots)
                elif kind == "error":
                    res.add(run, "run", False, event["message"])
                elif kind == "note":
                    res.note("%s: %s" % (run, event["text"]))
                elif kind == "end":
                    res.add(run, "run", True)
                else:
                    res.add(run, "run", False, "unknown event %s" % kind)
            except Exception as exc:  # a check that crashes fails
                res.add(run, event.get("check", "run"), False, "checker error: %r" % exc)
        if not any(e["kind"] == "end" for e in events):
            res.add(run, "run", False, "case did not reach its end")
        if STOP_RULE in expected_checks.get(run, []):
            try:
                check_stop_rule(folder, pins, res, run)
            except Exception as exc:  # a check that crashes fails
                res.add(run, STOP_RULE, False, "checker error: %r" % exc)
        check_cal.finish(res, run, calibrations, shots)
    cross_checks(res, shots, run_names)

    # every named check must have been evaluated
    for run in run_names:
        for check in expected_checks.get(run, []) + ["run"]:
            if (run, check) not in res.items:
                res.add(run, check, False, "not evaluated")
    if {"play_p0", "play_p1"} <= set(run_names):
        for check in cross_names:
            if ("cross", check) not in res.items:
                res.add("cross", check, False, "not evaluated")
    return res, shots


def report(res, stream=sys.stdout):
    passed = failed = 0
    for (run, check), entry in sorted(res.items.items()):
        if entry["ok"]:
            passed += 1
            print("PASS %-8s %s" % (run, check), file=stream)
        else:
            failed += 1
            print("FAIL %-8s %s: %s" % (run, check, " | ".join(entry["messages"])), file=stream)
    for note in res.notes:
        print("note: %s" % note, file=stream)
    return passed, failed


# SELF-TEST
def plant(kind, folder):
    """Plant one bad input in a copy of a passing run and name the check it must fail."""
    transcript = folder / "transcript.json"
    events = json.loads(transcript.read_text())
    pins = (folder / "pins.log").read_text().splitlines()

    def first(pred):
        return next(i for i, e in enumerate(events) if pred(e))

    if kind == "wrong sample":
        shot = events[first(lambda e: e["kind"] == "shot" and e["check"] == "play.coherent_even")]
        scenario = model_bridge.load(shot["scenario"])
        model_bridge.channels(scenario)[5 if model_bridge.variant(scenario) == "A" else 3]["table"]["3"][2] ^= 0x40
        path = folder / "planted_scenario.json"
        path.write_text(json.dumps(scenario))
        shot["scenario"] = str(path)
        target = "play.coherent_even.samples"
    elif kind == "shifted lane":
        trig = events[first(lambda e: e["kind"] == "shot" and e["check"] == "play.coherent_even")]["trigger_fs"]
        lines = [l for l in pins if l.startswith("D ") and int(l.split()[1]) > trig]
        index = {l: i for i, l in enumerate(pins)}
        for a, b in zip(lines, lines[1:]):
            wa, wb = a.split(), b.split()
            wb_new = wb[:3 + 6] + [wa[3 + 6]] + wb[3 + 7:]
            pins[index[b]] = " ".join(wb_new)
        target = "play.coherent_even.lanes_equal"
    elif kind == "phase jump":
        shot = events[first(lambda e: e["kind"] == "shot" and e["check"] == "play.coherent_even")]
        scenario = model_bridge.load(shot["scenario"])
        # the checker fits the samples, so a jump is planted in the samples themselves
        column = 3 + scenario["continuity_lane"]
        lines = [i for i, l in enumerate(pins) if l.startswith("D ") and int(l.split()[1]) > shot["trigger_fs"]]
        values = [int(pins[i].split()[column]) for i in lines]
        nonzero = next(k for k, v in enumerate(values) if v)
        for k in lines[nonzero + 200:nonzero + 232]:
            words = pins[k].split()
            words[column] = str(-int(words[column]))
            pins[k] = " ".join(words)
        target = "play.coherent_even.continuity"
    elif kind == "moved trigger":
        for e in events:
            if e["kind"] == "shot" and e["check"] == "play.coherent_even":
                e["trigger_fs"] += 8 * NS
        target = "lockphase.first_sample_time"
    elif kind == "wrong half reported":
        for e in events:
            if e["kind"] == "shot" and e["check"] == "play.coherent_odd":
                e["late_half"] = 1 - e["late_half"]
        target = "play.coherent_odd.half_reported"
    elif kind == "wrong marker":
        shot = events[first(lambda e: e["kind"] == "shot" and e["check"] == "play.coherent_even")]
        marks = [i for i, l in enumerate(pins) if l.startswith("M ") and int(l.split()[1]) > shot["trigger_fs"]]
        words = pins[marks[3]].split()
        words[2] = str(int(words[2]) ^ 0x10)
        pins[marks[3]] = " ".join(words)
        target = "play.coherent_even.markers"
    elif kind == "corrupted response":
        event = events[first(lambda e: e["kind"] == "request" and e["check"] == "play.readback")]
        raw = bytearray(bytes.fromhex(event["responses"][0][2]))
        raw[8 + 42 + 20] ^= 0x01
        event["responses"][0][2] = raw.hex()
        target = "play.readback"
    elif kind == "rebuilt FCS response":
        event = events[first(lambda e: e["kind"] == "request" and e["check"] == "play.readback")]
        raw = bytearray(bytes.fromhex(event["responses"][0][2]))
        raw[8 + 42 + 20] ^= 0x01
        body = bytes(raw[8:-4])
        event["responses"][0][2] = (bytes(raw[:8]) + body + fr.fcs(body)).hex()
        target = "play.readback"
    elif kind == "missing response":
        event = events[first(lambda e: e["kind"] == "request" and e["check"] == "play.upload")]
        event["responses"] = []
        target = "play.upload"
    elif kind == "wrong status":
        event = events[first(lambda e: e["kind"] == "request" and e["check"] == "play.arm")]
        raw = bytearray(bytes.fromhex(event["responses"][0][2]))
        raw[8 + 42 + 7] = fr.BUSY
        body = bytes(raw[8:-4])
        event["responses"][0][2] = (bytes(raw[:8]) + body + fr.fcs(body)).hex()
        target = "play.arm"
    elif kind == "stray output":
        shot = events[first(lambda e: e["kind"] == "shot" and e["check"] == "play.coherent_even")]
        lines = [i for i, l in enumerate(pins) if l.startswith("D ") and int(l.split()[1]) > shot["trigger_fs"]]
        words = pins[lines[2]].split()
        words[3 + 3] = "5"
        pins[lines[2]] = " ".join(words)
        target = "play.coherent_even.samples"
    elif kind == "answer to a dropped frame":
        event = events[first(lambda e: e["kind"] == "raw" and e["check"] == "link.fcs")]
        event["responses"] = [[event["t_end"] + 2000 * NS, 0, fr.response_frame(
            fr.response(1, 3, fr.READ, fr.OK, 0, [0x4157000A])).hex()]]
        target = "link.fcs"
    elif kind == "stale duplicate":
        event = events[first(lambda e: e["kind"] == "request" and e.get("replay") and e["check"] == "link.duplicate")]
        raw = bytearray(bytes.fromhex(event["responses"][0][2]))
        raw[8 + 42 + 19] ^= 0x01
        body = bytes(raw[8:-4])
        event["responses"][0][2] = (bytes(raw[:8]) + body + fr.fcs(body)).hex()
        target = "link.duplicate"
    elif kind == "output during mute":
        zero = events[first(lambda e: e["kind"] == "zero" and e["check"] == "refloss.mute")]
        at = zero["from_fs"] + 500 * NS
        pins.append("D %d 0 0 0 0 1 0 0 0 0" % (at - at % (8 * NS)))
        pins.sort(key=lambda l: int(l.split()[1]))
        target = "refloss.mute"
    elif kind == "answer after an accepted reload":
        event = events[first(lambda e: e["kind"] == "replay" and e.get("silent"))]
        event["responses"] = [[0, 0, fr.response_frame(fr.response(2, 0, fr.STATUS, fr.SESSION, 0, [2 << 16])).hex()]]
        target = event["check"]
    elif kind == "short hold":
        event = events[first(lambda e: e["kind"] == "hold")]
        event["first_set_fs"] = event["restart_fs"] + int(0.4e6 * NS)
        target = "refloss.lock_held"
    elif kind == "clock offset missing":
        for e in events:
            if e["kind"] == "clocks":
                e["rx_mhz"] = e["tx_mhz"]
        target = "drift.clocks"
    elif kind == "flipped poll":
        event = events[first(lambda e: e["kind"] == "value" and e["check"] == "refloss.fallback")]
        event["got"] = 0
        target = "refloss.fallback"
    elif kind in ("DCSC switch out of reset", "reference PLL reset on the reference"):
        stop = next(int(l.split()[1]) for l in pins if l.startswith("F ") and l.split()[2] == "0")
        monitor = [i for i, l in enumerate(pins) if l.startswith("H ")]
        switch = next(i for before, i in zip(monitor, monitor[1:]) if int(pins[i].split()[1]) > stop and
                      pins[before].split()[2] == "0" and pins[i].split()[2] == "1")
        words = pins[switch].split()
        if kind == "DCSC switch out of reset":
            words[5] = "0"
            pins[switch] = " ".join(words)
        else:
            pins.insert(switch, "H %d 0 1 %s" % (int(words[1]) - 20 * NS, " ".join(words[4:])))
        target = STOP_RULE
    elif kind == "DCSC switch 20 ns after rst_sample rose":
        stop = next(int(l.split()[1]) for l in pins if l.startswith("C ") and l.split()[2] == "0")
        monitor = [i for i, l in enumerate(pins) if l.startswith("H ")]
        before, switch = next((before, i) for before, i in zip(monitor, monitor[1:])
                              if int(pins[i].split()[1]) > stop and pins[before].split()[2] == "0" and
                              pins[i].split()[2] == "1")
        at = int(pins[switch].split()[1])
        kept = " ".join(pins[before].split()[2:5])
        pins.insert(switch, "H %d %s 1 1" % (at - 20 * NS, kept))
        pins.insert(switch, "H %d %s 0 1" % (at - 100 * NS, kept))
        target = STOP_RULE
    elif kind == "marker held after a crystal PLL unlock":
        event = events[first(lambda e: e["kind"] == "zero" and e.get("markers"))]
        pins.append("M %d %d" % (event["from_fs"] + 2000 * NS, 0x5A))
        pins.sort(key=lambda l: int(l.split()[1]))
        target = event["check"]
    elif kind == "PHY reset after its release":
        words = [l for l in pins if l.startswith("H ")][-1].split()
        end = int(pins[-1].split()[1])
        pins.append("H %d %s %s 1 %s" % (end + 20 * NS, words[2], words[3], " ".join(words[5:])))
        pins.append("H %d %s %s 0 %s" % (end + 40 * NS, words[2], words[3], " ".join(words[5:])))
        target = STOP_RULE
    elif kind == "marker held after a reference stop":
        event = events[first(lambda e: e["kind"] == "stopzero" and e["start"] == "edge")]
        pins.append("M %d %d" % (event["edge_fs"] + 800 * NS, 0x5A))
        pins.sort(key=lambda l: int(l.split()[1]))
        target = event["check"]
    elif kind == "board with a wrong delay":
        plant_board(folder, lambda board: board["lane_delay"].__setitem__(3, board["lane_delay"][3] + 0.05))
        target = "cal.skew_early"
    elif kind == "board with a wrong phase":
        plant_board(folder, lambda board: board["lane_phase"].__setitem__(6, board["lane_phase"][6] + 0.006))
        target = "cal.phase_late"
    elif kind == "ADC path with a wrong delay":
        plant_board(folder, lambda board: board["adc_delay"].__setitem__(1, board["adc_delay"][1] + 0.02))
        target = "board.adc_model"
    elif kind == "slow calibration":
        event = events[first(lambda e: e["kind"] == "caltime")]
        event["idle_fs"] = event["request_fs"] + int(2.95e6 * NS)
        target = "cal.time"
    else:
        raise ValueError(kind)
    transcript.write_text(json.dumps(events))
    (folder / "pins.log").write_text("\n".join(pins) + "\n")
    return target


def plant_board(folder, change):
    path = pathlib.Path(folder) / "board.json"
    board = json.loads(path.read_text())
    change(board)
    path.write_text(json.dumps(board))


def rewrite_response(entry, change):
    raw = bytearray(bytes.fromhex(entry[2]))
    change(raw)
    body = bytes(raw[8:-4])
    entry[2] = (bytes(raw[:8]) + body + fr.fcs(body)).hex()


def plant_generic(folder, run, check):
    """Plant a fault of the kind that the check looks for in its first event."""
    cross = run == "cross"
    if cross:
        run = "play_p1"
    transcript = folder / run / "transcript.json"
    events = json.loads(transcript.read_text())
    pins_path = folder / run / "pins.log"
    pins = pins_path.read_text().splitlines()
    base, _, part = check.rpartition(".")
    shot_parts = ("samples", "markers", "lanes_equal", "continuity", "latency", "half_reported", "latency_figure")

    if part in ("skew_early", "skew_late"):
        plant_board(folder / run, lambda board: board["lane_delay"].__setitem__(5, board["lane_delay"][5] - 0.05))
    elif part in ("phase_early", "phase_late"):
        plant_board(folder / run, lambda board: board["lane_phase"].__setitem__(2, board["lane_phase"][2] + 0.01))
    elif check in ("twin.latency_equal", "twin.grids_differ"):
        for e in events:
            if e["kind"] == "shot" and e["check"] == "twin.b_even":
                e["trigger_fs"] += 2 * NS
    elif cross:
        for e in events:
            if e["kind"] == "shot" and e["check"] == "play.coherent_even":
                e["trigger_fs"] += 2 * NS
    elif check == "run":
        events = [e for e in events if e["kind"] != "end"]
    elif check == STOP_RULE:
        pins = [l for l in pins if not l.startswith("H ")]
    elif check == "play.halves":
        events = [e for e in events if not (e["kind"] == "shot" and e["check"] == "play.coherent_odd")]
    elif part in shot_parts and any(e["kind"] == "shot" and e["check"] == base for e in events):
        shot = next(e for e in events if e["kind"] == "shot" and e["check"] == base)
        sample_kind, marker_kind = ("E ", "N ") if shot.get("unit", 1) == 2 else ("D ", "M ")
        if part in ("latency", "latency_figure"):
            shot["trigger_fs"] -= 3 * NS
        elif part == "half_reported":
            shot["late_half"] = 1 - shot["late_half"]
        elif part == "markers":
            marks = [i for i, l in enumerate(pins) if l.startswith(marker_kind) and int(l.split()[1]) > shot["trigger_fs"]]
            # a shot of one step changes its markers only twice
            mark = marks[min(2, len(marks) - 1)]
            words = pins[mark].split()
            words[2] = str(int(words[2]) ^ 0x04)
            pins[mark] = " ".join(words)
        else:
            lines = [i for i, l in enumerate(pins) if l.startswith(sample_kind) and int(l.split()[1]) > shot["trigger_fs"]
                     and (shot.get("stop_fs") is None or int(l.split()[1]) < shot["stop_fs"])]
            column = {"samples": 3 + 4, "lanes_equal": 3 + 6, "continuity": None}[part]
            if part == "continuity":
                column = 3 + model_bridge.load(shot["scenario"])["continuity_lane"]
            values = [int(pins[i].split()[column]) for i in lines]
            first = next(k for k, v in enumerate(values) if v)
            if part == "samples":
                # a short stopped shot may hold fewer than 40 samples
                line = lines[min(first + 40, len(lines) - 1)]
                words = pins[line].split()
                words[column] = str(int(words[column]) + 1)
                pins[line] = " ".join(words)
            elif part == "lanes_equal":
                for k in range(len(lines) - 1, 0, -1):
                    words = pins[lines[k]].split()
                    words[column] = pins[lines[k - 1]].split()[column]
                    pins[lines[k]] = " ".join(words)
            else:
                # one middle step turned over, a phase step of pi at both of its hops
                steps = played_steps(model_bridge.load(shot["scenario"]))
                middle = steps[len(steps) // 2]
                for k in lines[first + middle.start + 2:first + middle.start + middle.duration - 2]:
                    words = pins[k].split()
                    words[column] = str(-int(words[column]))
                    pins[k] = " ".join(words)
    else:
        event = next((e for e in events if e.get("check") == check and e["kind"] not in ("note", "shot")), None)
        if event is None:
            return False
        kind = event["kind"]
        if kind == "replay" and event.get("silent"):
            event["responses"] = [[event.get("t_end", 0) + 2000 * NS, 0, fr.response_frame(
                fr.response(1, 0, fr.STATUS, fr.SESSION, 0, [1 << 16])).hex()]]
        elif kind in ("request", "replay"):
            if event["responses"]:
                rewrite_response(event["responses"][0], lambda raw: raw.__setitem__(8 + 42 + 7, (raw[8 + 42 + 7] + 1) % 8))
            else:
                event["expect_any"] = [o for o in event.get("expect_any", []) if o is not None] or None
        elif kind == "raw":
            if event["expect"]:
                event["responses"] = []
            else:
                event["responses"] = [[event["t_end"] + 2000 * NS, 0, fr.response_frame(
                    fr.response(1, 0, fr.STATUS, fr.OK, 0, [0] * 5)).hex()]]
        elif kind == "value":
            low = event["mask"] & -event["mask"]
            event["got"] = (event["got"] or 0) ^ low
        elif kind == "range":
            event["got"] = event["high"] + 1
        elif kind in ("zero", "stopzero"):
            tag = "E " if event.get("unit", 1) == 2 else "D "
            if kind == "zero":
                at = event["from_fs"] + (event["to_fs"] - event["from_fs"]) // 2
            else:
                at = event["edge_fs"] + (event["restart_fs"] - event["edge_fs"]) // 2
            near = [l for l in pins if l.startswith(tag) and int(l.split()[1]) >= at]
            at = int(near[0].split()[1]) if near else at
            pins = [l for l in pins if not (l.startswith(tag) and int(l.split()[1]) == at)]
            pins.append("%s%d 0 0 0 0 3 0 0 0 0" % (tag, at))
            pins.sort(key=lambda l: int(l.split()[1]))
        elif kind == "hold":
            event["first_set_fs"] = event["restart_fs"] + int(0.5e6 * NS)
        elif kind == "clocks":
            event["rx_mhz"] = event["tx_mhz"]
        elif kind == "shot":
            event["trigger_fs"] -= 40 * NS
        elif kind == "caltime":
            event["idle_fs"] = event["request_fs"] + int(2.0e6 * NS)
        elif kind == "kernel":
            plant_board(folder / run, lambda board: board.__setitem__("kernel_half", 12))
        elif kind == "adc":
            plant_board(folder / run, lambda board: board["lane_delay"].__setitem__(0, board["lane_delay"][0] + 0.05))
        elif kind in check_units.KINDS:
            pins = check_units.plant(event, events, pins)
        else:
            return False
    transcript.write_text(json.dumps(events))
    pins_path.write_text("\n".join(pins) + "\n")
    return True


PLANTS = {
    "wrong sample": "play_p0", "shifted lane": "play_p0", "phase jump": "play_p0", "moved trigger": "play_p0",
    "wrong marker": "play_p0", "wrong half reported": "play_p1", "corrupted response": "play_p0", "rebuilt FCS response": "play_p0",
    "missing response": "play_p0", "wrong status": "play_p0", "stray output": "play_p0",
    "answer to a dropped frame": "link", "stale duplicate": "link", "output during mute": "refloss",
    "answer after an accepted reload": "replay_reload_answered", "short hold": "refloss", "clock offset missing": "refloss", "flipped poll": "refloss",
    "DCSC switch out of reset": "refloss", "reference PLL reset on the reference": "refloss",
    "PHY reset after its release": "play_p0", "marker held after a reference stop": "refhold",
    "DCSC switch 20 ns after rst_sample rose": "xtalloss", "marker held after a crystal PLL unlock": "xtalloss",
    "board with a wrong delay": "cal_p0", "board with a wrong phase": "cal_p1",
    "ADC path with a wrong delay": "cal_p0", "slow calibration": "cal_p0",
}


def selftest(work, run_names, expected_checks, cross_names):
    """Build passing records with the oracle, then plant each fault and see its check fail."""
    import cases
    import runner
    runner.run_all(work, run_names, backend="oracle")
    res, clean_shots = evaluate(work, run_names, expected_checks, cross_names)
    res_clean = res
    passed, failed = report(res, open(pathlib.Path(work) / "baseline.txt", "w"))
    outcomes = []
    outcomes.append(("clean oracle records pass every check", failed == 0 and passed > 0,
                     "%d passed, %d failed" % (passed, failed)))
    for kind, run in PLANTS.items():
        copy_root = pathlib.Path(work) / "planted"
        if copy_root.exists():
            shutil.rmtree(copy_root)
        shutil.copytree(work, copy_root, ignore=shutil.ignore_patterns("planted"))
        target = plant(kind, copy_root / run)
        res, _ = evaluate(copy_root, run_names, expected_checks, cross_names)
        hits = [key for key, entry in res.items.items() if not entry["ok"]]
        caught = any(check == target for _, check in hits)
        outcomes.append(("planted %s fails %s" % (kind, target), caught,
                         "failing: %s" % ", ".join(sorted(c for _, c in hits)) or "nothing failed"))
    # every named check, each with a fault of its own kind
    baseline = dict(res_clean.items)
    for (run, check) in sorted(baseline):
        copy_root = pathlib.Path(work) / "planted"
        if copy_root.exists():
            shutil.rmtree(copy_root)
        copy_root.mkdir()
        needed = ["play_p0", "play_p1"] if run in ("play_p0", "play_p1", "cross") else [run]
        for name in needed:
            shutil.copytree(pathlib.Path(work) / name, copy_root / name)
        planted = plant_generic(copy_root, run, check)
        res, _ = evaluate(copy_root, needed, expected_checks, cross_names)
        entry = res.items.get((run, check))
        caught = planted and entry is not None and not entry["ok"]
        outcomes.append(("planted fault fails %s %s" % (run, check), caught,
                         "no fault planted" if not planted else "check still passes"))

    # the variant comparison, on figures of the clean record
    import cases
    mine = pathlib.Path(work) / "latency_mine.json"
    other = pathlib.Path(work) / "latency_other.json"
    write_latency(mine, cases.VARIANT, clean_shots)
    entry = json.loads(mine.read_text())
    entry["variant"] = "B" if cases.VARIANT == "A" else "A"
    other.write_text(json.dumps(entry))
    ok, detail = compare_latency([mine, other])
    outcomes.append(("equal figures of both variants pass variants.latency_equal", ok, detail))
    shot = sorted(entry["figures_ns"])[0]
    entry["figures_ns"][shot][5] += 0.1
    other.write_text(json.dumps(entry))
    ok, detail = compare_latency([mine, other])
    outcomes.append(("a lane 100 ps late in the other variant fails variants.latency_equal", not ok, detail))
    other.unlink()
    ok, detail = compare_latency([mine, other])
    outcomes.append(("a missing figure file fails variants.latency_equal", not ok, detail))

    passed = failed = 0
    for name, ok, detail in outcomes:
        print("%s selftest: %s%s" % ("PASS" if ok else "FAIL", name, "" if ok else " (%s)" % detail))
        passed += ok
        failed += not ok
    return passed, failed


# LATENCY OF BOTH VARIANTS
# Each variant's run writes the capture-to-first-sample figure of every lane
# in every reference-coherent shot. The two files must hold the same shots,
# come from the same shell and top level, and agree on every figure.
LATENCY_SPREAD_FS = COHERENT_TOLERANCE_FS


def rtl_digest():
    import hashlib
    digest = hashlib.sha256()
    for folder in ("rtl/common", "rtl/shell", "rtl/top"):
        for path in sorted((model_bridge.ROOT / folder).rglob("*.sv")):
            digest.update(str(path.relative_to(model_bridge.ROOT)).encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()


def latency_figures(shots):
    return {"%s %s" % key: [None if f is None else f / NS for f in summary["lane_figures_fs"]]
            for key, summary in sorted(shots.items())
            if isinstance(summary, dict) and "lane_figures_fs" in summary}


def write_latency(path, variant, shots):
    pathlib.Path(path).write_text(json.dumps({"variant": variant, "rtl": rtl_digest(),
                                              "figures_ns": latency_figures(shots)}, indent=1))


def compare_latency(paths):
    """Whether the figure files of both variants exist, match in shots and agree on every figure."""
    found = []
    for path in paths:
        path = pathlib.Path(path)
        if not path.exists():
            return False, "%s is missing (the other variant was not run or did not build)" % path
        found.append(json.loads(path.read_text()))
    if found[0]["variant"] == found[1]["variant"]:
        return False, "both files are of variant %s" % found[0]["variant"]
    if found[0]["rtl"] != found[1]["rtl"]:
        return False, "the files come from different shell or top-level RTL"
    shots = [set(entry["figures_ns"]) for entry in found]
    if shots[0] != shots[1] or not shots[0]:
        return False, "shots differ: %s" % sorted(shots[0] ^ shots[1])[:4] if shots[0] else "no shots"
    values = [(entry["variant"], shot, lane, figure) for entry in found for shot, figures in entry["figures_ns"].items()
              for lane, figure in enumerate(figures)]
    missing = [v for v in values if v[3] is None]
    if missing:
        return False, "no figure for %s" % ", ".join("%s %s lane %d" % v[:3] for v in missing[:4])
    low = min(values, key=lambda v: v[3])
    high = max(values, key=lambda v: v[3])
    ok = (high[3] - low[3]) * NS <= LATENCY_SPREAD_FS
    return ok, "%d figures from %.4f ns (%s %s lane %d) to %.4f ns (%s %s lane %d)" % (
        len(values), low[3], low[0], low[1], low[2], high[3], high[0], high[1], high[2])


def main():
    parser = argparse.ArgumentParser(description="Check the records of top-level testbench runs.")
    parser.add_argument("--root", default="build/tb/runs")
    parser.add_argument("--runs", nargs="*")
    parser.add_argument("--variant", choices=("A", "B"), default="A")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--compare", nargs=2, metavar="FILE", help="latency figure files of both variants")
    args = parser.parse_args()
    import cases
    cases.configure(args.variant)
    if args.compare:
        ok, message = compare_latency(args.compare)
        print("%s variants.latency_equal: %s" % ("PASS" if ok else "FAIL", message))
        sys.exit(0 if ok else 1)
    if args.selftest:
        work = pathlib.Path(args.root).parent / "selftest"
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        passed, failed = selftest(work, list(cases.ALL_RUNS), cases.CHECKS, cases.CROSS_CHECKS)
    else:
        runs = args.runs or list(cases.RUNS)
        res, _ = evaluate(args.root, runs, cases.CHECKS, cases.CROSS_CHECKS)
        passed, failed = report(res)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
