import json

import flash_cases
import frames as fr
import model_bridge
from host import NS
from unit_oracle import UnitOracle

OPCODES = {"write": fr.WRITE, "arm": fr.ARM, "calibrate": fr.CALIBRATE, "status": fr.STATUS,
           "unlock": fr.WRITE, "reload": fr.WRITE}
STATUS_CODES = {name: code for code, name in enumerate(fr.STATUS_NAMES)}
STATES = {"idle": 0, "armed": 1, "playing": 2, "calibrating": 3, "fallback": 4}
STATUS_WORDS = ["STATE", "SHOTS_DONE", "CLK_STATUS", "SESSION", "EXECUTED"]
REGISTERS = {"SHOTS": fr.REG_SHOTS, "EXECUTED": 0x00003, "STATE": fr.REG_STATE, "SESSION": fr.REG_SESSION,
             "SHOTS_DONE": fr.REG_SHOTS_DONE, "FLASH_STATUS": flash_cases.REG_FLASH_STATUS}
MASKS = {"STATE": 0x7, "FLASH_STATUS": flash_cases.UNLOCKED}

# Cases that need the moment the engine accepts a request or the sample side
# executes it, or a stopped sample clock, cannot be played from the pins.
NEEDS_INTERNAL = ("after", "hold")

ANSWER_NS = 30000.0
SILENT_NS = 20000.0
RELOAD_WAIT_NS = 200000.0
RELOAD_DELAY_NS = flash_cases.RELOAD_DELAY_NS
LOCK_HOLD_NS = 1500000.0        # the unit leaves its power-on fallback once the reference lock has held 1 ms


def load(name):
    return json.loads((model_bridge.ROOT / "tests" / "cases" / ("%s.json" % name)).read_text())


def playable(case):
    return not any(key in step for step in case["steps"] for key in NEEDS_INTERNAL)


def reloads(case):
    return any(step.get("op") == "reload" or "reconfigure" in step for step in case["steps"])


def address_and_data(step):
    """Register address and data words of a datagram of a case."""
    op = step["op"]
    if op == "unlock":
        return flash_cases.REG_FLASH_UNLOCK, [flash_cases.UNLOCK]
    if op == "reload":
        return flash_cases.REG_FLASH_CMD, [flash_cases.RELOAD]
    if op == "write":
        return int(str(step["address"]), 16), list(step.get("data", []))
    return 0, []


def payload(step):
    address, data = address_and_data(step)
    return fr.request(step["session"], step["seq"], OPCODES[step["op"]], address, len(data), data)


def expected_answer(step, datagram):
    """Answer payload for an expect step, or None where it is given by same_as."""
    status = STATUS_CODES[step["result"]]
    data = []
    if status in (fr.SEQ, fr.SESSION):
        data = [(step["unit_session"] << 16) | step["expected"]]
    elif datagram["op"] == "status" and status == fr.OK:
        words = step.get("words", {})
        data = [0, 0, 0x2B, datagram["session"], 0]
        for name, value in words.items():
            data[STATUS_WORDS.index(name)] = STATES.get(value, value) if name == "STATE" else value
    return fr.response(datagram["session"], datagram["seq"], OPCODES[datagram["op"]], status,
                       address_and_data(datagram)[0], data)


def answer_end(entry):
    """Instant of the last bit of a frame received at the pins."""
    at, _, text = entry
    return at + len(text) // 2 * 8 * NS


def expect_none(h, check, index, target, frame, answers):
    """No answer from the unit, which may have stopped taking requests."""
    got = answers.pop(0) if answers else h.recv(SILENT_NS)
    h.record(kind="replay", check=check, step=index, datagram=target, frame=frame.hex(),
             responses=[got] if got else [], expect=None, mask=None, same_as=False, silent=True)


def status_reads(h, check, index, step):
    """A run of status reads at consecutive sequence numbers, each answered OK with its own
    header. Only the count and the first miss are kept, as one event per read would fill the
    transcript."""
    session, sequence, count = step["session"], step["first_seq"], step["status_reads"]
    answered = 0
    first_miss = None
    for offset in range(count):
        number = (sequence + offset) & 0xFFFF
        want = fr.response(session, number, fr.STATUS, fr.OK, 0, [0, 0, 0x2B, session, 0])
        frame = fr.udp_frame(fr.request(session, number, fr.STATUS), ident=h.next_ident())
        h.send_frame(frame, 96, [fr.response_frame(want)])
        got = h.recv(ANSWER_NS)
        problem = "no answer"
        if got:
            try:
                answer = fr.parse_response(fr.parse(bytes.fromhex(got[2]))["payload"])
                problem = None
                if (answer["session"], answer["sequence"], answer["status"]) != (session, number, fr.OK):
                    problem = "answered %s with header (%d, %d)" % (
                        fr.STATUS_NAMES[answer["status"] & 7], answer["session"], answer["sequence"])
            except (fr.FrameError, KeyError, IndexError) as exc:
                problem = "bad answer (%s)" % exc
        if problem is None:
            answered += 1
        elif first_miss is None:
            first_miss = "sequence %d: %s" % (number, problem)
    h.value(check, "status reads from (%d, %d) answered OK in order, step %d%s" % (
        session, sequence, index, "" if first_miss is None else ", first miss at " + first_miss), answered, count)


def reconfigure(h, check, index, reference):
    """Wait for reload_n to fall, judge its delay, and start the unit again as at power-on with the
    flash carried over. Returns False when reload_n never fell, which ends the case."""
    reply = h.cmd("reloadwait %g" % RELOAD_WAIT_NS)
    fell = int(reply[2]) if reply[0] == "ok" and int(reply[2]) >= 0 else None
    reference = reference or ("reload", None)
    label = "step %d: reload_n low after the %s, ns" % (index, reference[0])
    if fell is None:
        h.fail(check, "step %d: reload_n still high %.0f us after the reload, so the unit never configures again"
               % (index, RELOAD_WAIT_NS / 1000))
        return False
    delay = None if reference[1] is None else (fell - reference[1]) // NS
    h.range(check, label, delay, int(RELOAD_DELAY_NS) - 2000, int(RELOAD_DELAY_NS))
    flash_cases.power_cycle(h, None, "reconfiguration at step %d" % index)
    h.wait(LOCK_HOLD_NS)
    h.cmd("clockmark")
    return True


def reload_released(h, check, index):
    """reload_n still high well after RELOAD_DELAY."""
    reply = h.cmd("reloadwait %g" % (RELOAD_DELAY_NS + 20000.0))
    h.value(check, "step %d: reload_n released" % index, int(reply[0] == "timeout"), 1)


def run_case(h, name):
    """Play one host-level case of the host protocol note from the pins."""
    case = load(name)
    check = "replay." + name[len("replay_"):]
    datagrams = {}
    frames = {}
    answers = []
    answered = {}
    unit = [1, 0]                   # session and expected sequence the case implies
    since = None                    # what RELOAD_DELAY counts from, and when

    h.wait(LOCK_HOLD_NS)
    h.cmd("clockmark")

    steps = case["steps"]
    for index, step in enumerate(steps):
        if "send" in step:
            datagrams[step["send"]] = step
            frames[step["send"]] = fr.udp_frame(payload(step), ident=h.next_ident())
        elif "copy" in step:
            datagrams[step["as"]] = datagrams[step["copy"]]
            frames[step["as"]] = fr.udp_frame(fr.parse(frames[step["copy"]])["payload"], ident=h.next_ident())
        elif "deliver" in step:
            target = step["deliver"]
            reply = []
            for later in steps[index + 1:]:
                if later.get("expect") == target:
                    if later.get("result") != "none":
                        reply = [fr.response_frame(answered[later["same_as"]] if "same_as" in later
                                                   else expected_answer(later, datagrams[target]))]
                    break
            h.send_frame(frames[target], 96, reply)
            if datagrams[target]["op"] == "reload" and since is None:
                since = ("reset that cut the reload's answer", None)
            answers.extend(h.collect(ANSWER_NS, 0) or [])
        elif "expect" in step and step.get("result") == "none":
            expect_none(h, check, index, step["expect"], frames[step["expect"]], answers)
        elif "expect" in step:
            target = step["expect"]
            if not answers:
                late = h.recv(60000.0)
                if late:
                    answers.append(late)
            got = answers.pop(0) if answers else None
            if "same_as" in step:
                want = answered.get(step["same_as"])
            else:
                want = expected_answer(step, datagrams[target])
            mask = None
            if datagrams[target]["op"] == "status" and step["result"] == "OK":
                mask = [0] * 5
                for word in step.get("words", {}):
                    mask[STATUS_WORDS.index(word)] = 0x7 if word == "STATE" else 0xFFFF
            h.record(kind="replay", check=check, step=index, datagram=target,
                     frame=frames[target].hex(), responses=[got] if got else [],
                     expect=want.hex() if want is not None else None, mask=mask, same_as="same_as" in step)
            if "unit_session" in step:
                unit = [step["unit_session"], step["expected"]]
            elif step["result"] in ("OK", "BUSY", "RESET", "ADDR", "FALLBACK") and "same_as" not in step:
                unit = [datagrams[target]["session"], (datagrams[target]["seq"] + 1) & 0xFFFF]
            if got:
                try:
                    answered[target] = fr.parse(bytes.fromhex(got[2]))["payload"]
                except fr.FrameError:
                    answered[target] = b""
                if datagrams[target]["op"] == "reload" and step["result"] == "OK" and since:
                    since = ("answer to the reload", answer_end(got))
        elif "reset" in step:
            count = step.get("repeat", 1)
            reply = h.cmd("pulse ctrl 300 2000 %d" % count)
            if since and since[1] is None:
                since = (since[0], int(reply[1]) - 2300 * NS)
            for _ in range(count):
                unit = [unit[0] % 0xFFFF + 1, 0]
        elif "status_reads" in step:
            status_reads(h, check, index, step)
            unit = [step["session"], (step["first_seq"] + step["status_reads"]) & 0xFFFF]
        elif "reconfigure" in step:
            if not reconfigure(h, check, index, since):
                return
            answers = []
            unit = [1, 0]
            since = None
        elif step.get("reload_line") == "released":
            reload_released(h, check, index)
        elif step.get("shots_done"):
            import replay_forced
            replay_forced.shot_played(h, check)
        elif "check" in step:
            h.session, h.expected, h.stored = unit[0], unit[1], None
            for register, value in step["check"].items():
                want = STATES.get(value, value) if register == "STATE" else value
                mask = MASKS.get(register, 0xFFFF)
                if register == "FLASH_STATUS":
                    want = flash_cases.UNLOCKED if value == "unlocked" else 0
                h.read(REGISTERS[register], check=check, expect_data=[want], mask=[mask],
                       note="%s after the case" % register)
            if "effects" in step:
                # only their sum is seen at the pins, as EXECUTED
                total = sum(step["effects"].values())
                h.read(REGISTERS["EXECUTED"], check=check, expect_data=[total], mask=[0xFFFF],
                       note="EXECUTED equals the effects of the case")


# ORACLE OF THE RELOAD CASES
class ReloadOracle(flash_cases.FlashOracle, UnitOracle):
    """The flash oracle with a reload that a clk_ctrl reset does not cancel, as the interface
    requires, and the unit oracle's shots."""

    def command(self, line):
        words = line.split()
        kept = self.reload_answered
        if words[0] == "reset" and words[1] == "ctrl":
            reply = super().command(line)
            self.reload_answered = kept
            return reply
        if words[0] == "send" and self.pending[1]:
            # a refused reload is not carried out
            refused = fr.parse_response(fr.parse(bytes.fromhex(self.pending[1][0]))["payload"])["status"] != fr.OK
            reply = super().command(line)
            if refused:
                self.reload_answered = kept
            return reply
        return super().command(line)


def flash_setup():
    """A valid settings record with the default identity and the power-on settings, so frames
    built for the defaults reach the unit after every reconfiguration."""
    unit = {"mac": fr.UNIT_MAC, "ip": fr.UNIT_IP, "port": fr.UNIT_PORT, "trig_ctrl": 0, "start_delay": 0,
            "holdoff": 0, "loop": 0}
    return flash_cases.setup(flash_cases.image([(0, flash_cases.record(1, unit))]))


def case_factory(name):
    def case(h):
        run_case(h, name)
    case.__name__ = "case_" + name
    return case
