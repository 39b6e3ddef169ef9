import frames as fr
import replay

REGISTERS = dict(replay.REGISTERS, SHOTS_DONE=fr.REG_SHOTS_DONE)
WRITE_OPS = ("write", "arm", "calibrate")

# The engine's accept and execute moments are made at the pins by stopping
# clk_sample before the request arrives. The engine then takes the request
# and puts its command in the bridge, where nothing can execute it. A
# clk_ctrl reset while the clock is stopped finds the request accepted and
# not executed. For an executed request the clock runs again first, and the
# reset follows EXECUTE_NS later: the sample side takes the command within
# about 7 cycles (56 ns), and its answer needs about 7 clk_ctrl cycles more
# (140 ns) before the engine can answer.
SETTLE_NS = 3000.0
EXECUTE_NS = 100.0
PULSE_NS = 300.0
STOP_AFTER_NS = 100.0               # into the pulse, while the sample side still acknowledges the hold
SHOT_TIMEOUT_NS = 600000.0


def run_case(h, name):
    """Play one host-level case of the host protocol note that needs a forced moment."""
    case = replay.load(name)
    check = "replay." + name[len("replay_"):]
    steps = case["steps"]
    datagrams = {}
    frames = {}
    answers = []
    answered = {}
    outcomes = {}
    unit = [1, 0]
    stopped = False

    h.wait(1500000)
    h.cmd("clockmark")

    for index, step in enumerate(steps):
        if "send" in step:
            datagrams[step["send"]] = step
            frames[step["send"]] = fr.udp_frame(replay.payload(step), ident=h.next_ident())
        elif "copy" in step:
            datagrams[step["as"]] = datagrams[step["copy"]]
            frames[step["as"]] = fr.udp_frame(fr.parse(frames[step["copy"]])["payload"], ident=h.next_ident())
        elif "deliver" in step:
            target = step["deliver"]
            reply = []
            for later in steps[index + 1:]:
                if later.get("expect") == target:
                    reply = [fr.response_frame(answered[later["same_as"]] if "same_as" in later
                                               else replay.expected_answer(later, datagrams[target]))]
                    break
            moment = next((later for later in steps[index + 1:] if str(later.get("after", "")).endswith(":" + target)),
                          None)
            if moment is not None:
                h.cmd("stopclk 1")
                stopped = True
                h.send_frame(frames[target], 96, [])
                h.wait(SETTLE_NS)
            else:
                h.send_frame(frames[target], 96, reply)
                answers.extend(h.collect(30000.0, 0) or [])
        elif "expect" in step:
            target = step["expect"]
            if not answers:
                late = h.recv(60000.0)
                if late:
                    answers.append(late)
            got = answers.pop(0) if answers else None
            want = answered.get(step["same_as"]) if "same_as" in step else \
                replay.expected_answer(step, datagrams[target])
            mask = None
            if datagrams[target]["op"] == "status" and step["result"] == "OK":
                mask = [0] * 5
                for word in step.get("words", {}):
                    mask[replay.STATUS_WORDS.index(word)] = 0x7 if word == "STATE" else 0xFFFF
            h.record(kind="replay", check=check, step=index, datagram=target, frame=frames[target].hex(),
                     responses=[got] if got else [], expect=want.hex() if want is not None else None, mask=mask,
                     same_as="same_as" in step)
            outcomes[target] = step["result"]
            if "unit_session" in step:
                unit = [step["unit_session"], step["expected"]]
            elif step["result"] in ("OK", "BUSY", "RESET", "ADDR", "FALLBACK") and "same_as" not in step:
                unit = [datagrams[target]["session"], (datagrams[target]["seq"] + 1) & 0xFFFF]
            if got:
                try:
                    answered[target] = fr.parse(bytes.fromhex(got[2]))["payload"]
                except fr.FrameError:
                    answered[target] = b""
        elif "reset" in step:
            moment = str(step.get("after", ""))
            keep = step.get("hold") == "keep"
            if moment.startswith("executed:"):
                restart(h)
                stopped = False
                h.wait(EXECUTE_NS)
            h.cmd("reset ctrl 1")
            if keep:
                h.wait(STOP_AFTER_NS)
                h.cmd("stopclk 1")
                stopped = True
                h.wait(PULSE_NS - STOP_AFTER_NS)
            else:
                h.wait(PULSE_NS)
            h.cmd("reset ctrl 0")
            h.wait(2000)
            if stopped and not keep:
                restart(h)
                stopped = False
                h.wait(2000)
            for _ in range(step.get("repeat", 1)):
                unit = [unit[0] % 0xFFFF + 1, 0]
            # the answer a reset cut off must never leave the unit
            stray = h.recv(20000.0)
            if stray:
                h.record(kind="replay", check=check, step=index, datagram=moment or "reset", frame="",
                         responses=[stray], expect=None, mask=None, same_as=False)
        elif step.get("hold") == "release":
            restart(h)
            stopped = False
            h.wait(5000)
        elif step.get("shots_done"):
            shot_played(h, check)
        elif "check" in step:
            h.session, h.expected, h.stored = unit[0], unit[1], None
            for register, value in step["check"].items():
                want = replay.STATES.get(value, value) if register == "STATE" else value
                mask = 0x7 if register == "STATE" else 0xFFFF
                h.read(REGISTERS[register], check=check, expect_data=[want], mask=[mask],
                       note="%s after the case" % register)
            if "effects" in step:
                # Only the sum is seen at the pins, as EXECUTED. A datagram the
                # case does not list took effect once if it was answered OK.
                total = sum(step["effects"].values())
                total += sum(1 for target, result in outcomes.items()
                             if target not in step["effects"] and result == "OK" and
                             datagrams[target]["op"] in WRITE_OPS)
                h.read(REGISTERS["EXECUTED"], check=check, expect_data=[total], mask=[0xFFFF],
                       note="EXECUTED equals the effects of the case")


def restart(h):
    # the clock monitors start again, so the stop does not count as a frequency error
    h.cmd("stopclk 0")
    h.cmd("clockmark")


def shot_played(h, check):
    """Fire the armed unit and wait until its armed LED falls, which is when STATE leaves armed
    and playing. The LED is status_led bit 2."""
    leds = int(h.cmd("pins")[2])
    if leds & 0x4:
        at = h.trigger("now", 0)
    else:
        at = h.trigger("armed", SHOT_TIMEOUT_NS)
    if at is None:
        h.fail(check, "the armed LED never rose, so no shot was fired")
        return
    deadline = at + int(SHOT_TIMEOUT_NS * 1e6)
    while h.now() < deadline:
        if not int(h.cmd("pins")[2]) & 0x4:
            return
        h.wait(10000)
    h.fail(check, "the armed LED still lit %.0f us after the trigger" % (SHOT_TIMEOUT_NS / 1000))


def case_factory(name):
    def case(h):
        run_case(h, name)
    case.__name__ = "case_" + name
    return case


NAMES = ("replay_arm_done_shot_played", "replay_arm_lost_at_reset", "replay_write_done_in_hold",
         "replay_write_reissued_gets_reset")
