import fcntl
import json
import os
import pathlib
import select
import subprocess
import time

import frames as fr
import model_bridge
from awg_model import calibration

NS = 1_000_000                  # femtoseconds per nanosecond, the unit of every pin time
SAMPLE_NS = 8.0
CORRECTIONS = {0x1000, 0x1001, 0x1008, 0x100C}     # DELAY, NCO_OFFSET, DELAY_Q and CAL_SKEW of a slot


class SimError(Exception):
    pass


# SIMULATOR BACKEND
class SimBackend:
    """Talks to the Verilator testbench over two named pipes, one line each way."""

    def __init__(self, binary, outdir, plusargs, wall_limit=900.0):
        self.outdir = pathlib.Path(outdir)
        self.wall_limit = wall_limit
        self.started = time.monotonic()
        self.binary = binary
        self.plusargs = list(plusargs)
        cmd_path = self.outdir / "cmd.pipe"
        evt_path = self.outdir / "evt.pipe"
        for path in (cmd_path, evt_path):
            if path.exists():
                path.unlink()
            os.mkfifo(path)
        self.sim_out = open(self.outdir / "sim.out", "w")
        args = [str(binary), "+cmd=%s" % cmd_path, "+evt=%s" % evt_path,
                "+log=%s" % (self.outdir / "pins.log")] + list(plusargs)
        self.proc = subprocess.Popen(args, stdout=self.sim_out, stderr=subprocess.STDOUT,
                                     stdin=subprocess.DEVNULL)
        self.pipes = (cmd_path, evt_path)
        self.cmd_fd = self._open_writer(cmd_path)
        self.evt_fd = os.open(evt_path, os.O_RDONLY | os.O_NONBLOCK)
        self.buffer = b""

    def _open_writer(self, path):
        # Opening a pipe for writing blocks until the reader is there, so poll
        # without blocking to notice a simulator that died on start-up.
        while True:
            try:
                return os.open(path, os.O_WRONLY | os.O_NONBLOCK)
            except OSError:
                if self.proc.poll() is not None:
                    raise SimError("simulator exited with code %s before opening its pipes" % self.proc.returncode)
                if time.monotonic() - self.started > 60:
                    raise SimError("simulator did not open its pipes within 60 s")
                time.sleep(0.02)

    def command(self, line):
        data = (line + "\n").encode()
        flags = fcntl.fcntl(self.cmd_fd, fcntl.F_GETFL)
        fcntl.fcntl(self.cmd_fd, fcntl.F_SETFL, flags & ~os.O_NONBLOCK)
        os.write(self.cmd_fd, data)
        while b"\n" not in self.buffer:
            if time.monotonic() - self.started > self.wall_limit:
                raise SimError("wall-clock limit of %.0f s reached during '%s'" % (self.wall_limit, line[:60]))
            ready, _, _ = select.select([self.evt_fd], [], [], 1.0)
            if ready:
                chunk = os.read(self.evt_fd, 65536)
                if not chunk and self.proc.poll() is not None:
                    raise SimError("simulator exited with code %s during '%s'" % (self.proc.returncode, line[:60]))
                self.buffer += chunk
            elif self.proc.poll() is not None:
                raise SimError("simulator exited with code %s during '%s'" % (self.proc.returncode, line[:60]))
        reply, self.buffer = self.buffer.split(b"\n", 1)
        return reply.decode().split()

    def close(self):
        try:
            self.command("quit")
        except (SimError, OSError):
            pass
        try:
            self.proc.wait(timeout=30)
        except subprocess.TimeoutExpired:
            self.proc.kill()
        self.sim_out.close()
        # A named pipe left behind would hang any later copy of the folder.
        for fd in (self.cmd_fd, self.evt_fd):
            os.close(fd)
        for path in self.pipes:
            path.unlink(missing_ok=True)
        return self.proc.returncode


# ORACLE BACKEND
class OracleBackend:
    """Answers every request exactly as the host expects and plays every shot as the model does.

    It replaces the simulator for the checker's self-test, so that a run with
    no fault is available before any fault is planted in it.
    """

    # t = 0 follows the trigger by the specified figure less the 58 ns the checker
    # adds between the trigger time and the capture instant.
    LATENCY_NS = model_bridge.latency_figure_ns() - 58.0

    REF_PERIOD_FS = 100 * NS

    # A calibration lasts its 39 measurements and a little arithmetic. The
    # oracle plays a short stretch of calibration-mode tones through the
    # board at its start, enough for the board check.
    STRETCH = 2048

    def __init__(self, outdir, plusargs):
        self.outdir = pathlib.Path(outdir)
        self.now = 0
        self.queues = {1: [], 2: []}
        self.pending = {1: None, 2: None}
        self.lines = []
        self.samples = {1: {}, 2: {}}
        self.log_from = None
        self.log_spans = []
        self.late = {1: 0, 2: 0}
        self.settings = {"pll_lock_phase": 0.0, "pll2_lock_phase": 0.0, "xtal_ppm": 0.0, "ref_ppm": 0.0,
                         "rx_ppm": 0.0}
        self.board = None
        self.loop = 0
        self.calibrating_until = None
        self.calibration_valid = False
        self.calibration_count = 64
        self.adc_windows = []
        self.ref_running = True
        self.ref_edge = 0
        self.select = (1, 1)
        self.held = 1
        self.first_return = True
        self.return_from = 0
        self._monitor(20 * NS, 1, 1)
        self._monitor(25000 * NS, 1, 1, held=0)
        for arg in plusargs:
            key, value = arg.lstrip("+").split("=", 1)
            if key in self.settings:
                self.settings[key] = float(value)
            if key == "board":
                import board as boards
                self.board = boards.load(pathlib.Path(value).with_name("board.json"))

    def _monitor(self, at, fallback, pll_reset, held=None):
        """An H line of a unit that keeps the PHY in reset, with rst_sample and rst_loop alike."""
        self.select = (fallback, pll_reset)
        if held is not None:
            self.held = held
        self.lines.append("H %d %d %d 0 %d %d" % (at, fallback, pll_reset, self.held, self.held))

    def _switch(self, at, fallback, pll_reset, then=None):
        """A DCSC switch 340 ns into a sample-domain hold of 680 ns, and the PLL reset after it."""
        self._monitor(at - 340 * NS, *self.select, held=1)
        self._monitor(at, fallback, pll_reset)
        if then is not None:
            self._monitor(at + 20 * NS, fallback, then)
        self._monitor(at + 340 * NS, *self.select, held=0)

    def _calibrating(self):
        if self.calibrating_until is not None and self.now >= self.calibrating_until:
            self.calibrating_until = None
            self.calibration_valid = True
        return self.calibrating_until is not None

    def _follow(self, request_hex, replies):
        """Take calibrate, abort and LOOP writes the host expects to be done."""
        try:
            request = fr.parse(bytes.fromhex(request_hex))["payload"]
            answer = fr.parse_response(fr.parse(bytes.fromhex(replies[0]))["payload"]) if replies else None
        except (fr.FrameError, KeyError, ValueError, IndexError):
            return
        if answer is None or answer["status"] != fr.OK or len(request) < 16:
            return
        opcode, address = request[6], int.from_bytes(request[8:12], "big")
        if opcode == fr.CALIBRATE and not self._calibrating():
            # the measurements of the specification, plus 1.8 us each of engine work
            settings = calibration.Settings(count=self.calibration_count)
            duration = calibration.duration_samples(settings) * SAMPLE_NS + 39 * 1800.0
            self.calibrating_until = self.now + int(duration * NS)
            self._stretch()
        elif opcode == fr.ABORT and self._calibrating():
            self.calibrating_until = None
        elif opcode == fr.WRITE and address == fr.REG_LOOP:
            self.loop = int.from_bytes(request[16:20], "big") & 0xF
        elif opcode == fr.WRITE and address == fr.REG_CLK_CMD and request[19] & 1 and self.select[0]:
            self.first_return = False
            self._switch(self.now + 700 * NS, 0, 0)
        elif opcode == fr.WRITE and address == fr.REG_CAL_COUNT:
            self.calibration_count = (int.from_bytes(request[16:20], "big") & 0xFFFF) or 64
        if opcode in (fr.WRITE, fr.BURST) and address & 0x80000:
            # a correction written by the host marks the calibration stale
            count = int.from_bytes(request[12:14], "big") if opcode == fr.BURST else 1
            offsets = {(address + n) & 0x7FFF for n in range(max(count, 1))}
            if offsets & CORRECTIONS:
                self.calibration_valid = False

    def _stretch(self):
        """Calibration-mode tones of every lane at tone 1 with ADC B on two lanes in turn."""
        if self.board is None:
            return
        from awg_model import calibration, lane_a, pair_b
        step = int(SAMPLE_NS * NS)
        first = self.now + 2000 * NS
        first -= first % step
        if self.board["variant"] == "A":
            codes = [lane_a.render_cal(lane, calibration.TONE_1, 16384, 0, 0, (0, 0), self.STRETCH) for lane in range(8)]
        else:
            codes = [lane for pair in range(4) for lane in
                     pair_b.render_cal(pair, calibration.TONE_1, 16384, (0, 0), 0, (0, 0), (0, 0), self.STRETCH)]
        for t in range(self.STRETCH):
            self.samples[1][first + t * step] = [int(lane[t]) for lane in codes]
        middle = first + self.STRETCH // 2 * step
        self.adc_windows += [(first, middle, 1), (middle, first + self.STRETCH * step, 4)]

    def command(self, line):
        words = line.split()
        unit = 1
        if words[0] == "@2":
            unit, words = 2, words[1:]
        op = words[0]
        if op == "wait":
            self.now += int(float(words[1]) * NS)
        elif op in ("send", "sendrst", "relsend", "sendtrig"):
            hex_text = words[-1]
            self.now += int(96 * NS)
            start = self.now
            self.now += len(hex_text) // 2 * 8 * NS
            self.lines.append("%s %d %s" % ("S" if unit == 1 else "U", start, hex_text))
            if unit == 1:
                self._follow(hex_text, self.pending[unit])
            if op == "sendrst" and words[1] == "sample" and float(words[2]) < 0 and \
                    float(words[3]) > len(hex_text) // 2 * 8 + 300:
                # released after the request has reached the bridge
                self.pending[unit] = [self._refused(reply) for reply in self.pending[unit] or []]
            for reply in self.pending[unit] or []:
                self.queues[unit].append((self.now + 2000 * NS, self._with_half(reply, unit)))
            self.pending[unit] = None
            if op == "sendtrig":
                trigger = start + int(float(words[1]) * NS)
                self.lines.append("T %d" % trigger)
                return ["ok", str(start), str(self.now), str(trigger)]
            return ["ok", str(start), str(self.now)]
        elif op == "recv":
            deadline = self.now + int(float(words[1]) * NS)
            queue = self.queues[unit]
            if queue and queue[0][0] <= deadline:
                at, reply = queue.pop(0)
                self.now = max(self.now, at)
                self.lines.append("%s %d 0 %s" % ("X" if unit == 1 else "Y", at, reply))
                return ["frame", str(at), "0", reply]
            self.now = deadline
            return ["timeout", str(self.now)]
        elif op == "drain":
            count = len(self.queues[unit])
            self.queues[unit] = []
            return ["ok", str(count)]
        elif op == "trig":
            if words[1] == "coherent":
                period = 100 * NS
                offset = int(float(words[2]) * NS)
                parity = int(words[4])
                edge = self.now // period + 1
                if parity >= 0 and edge % 2 != parity:
                    edge += 1
                self.now = edge * period + offset
                for unit, key in ((1, "pll_lock_phase"), (2, "pll2_lock_phase")):
                    grid = ((edge + int(self.settings[key])) % 2) * 4 * NS
                    self.late[unit] = int((offset - grid) % (8 * NS) < 4 * NS)
            self.lines.append("T %d" % self.now)
            return ["ok", str(self.now)]
        elif op == "txrst":
            self.now += int(float(words[3]) * NS) // 10
        elif op == "reset":
            self.lines.append("R %d %s %s" % (self.now, words[1], words[2]))
            if words[1] == "sample" and words[2] != "0":
                self.calibrating_until = None
                self.calibration_valid = False
        elif op == "pulse":
            self.now += int((float(words[2]) + float(words[3])) * int(words[4]) * NS)
        elif op == "ref":
            self.lines.append("F %d %s" % (self.now, words[1]))
            if words[1] == "0":
                self.calibrating_until = None
                self.calibration_valid = False
            if unit == 1 and words[1] == "0":
                self.ref_running = False
                self.ref_edge = self.now - self.now % self.REF_PERIOD_FS
                if not self.select[0]:
                    self._switch(self.now + 1000 * NS, 1, 0, then=1)
                else:
                    self._monitor(self.now + 1020 * NS, 1, 1)
            elif unit == 1:
                self.ref_running = True
                if self.select == (1, 1):
                    self._monitor(self.now + 600 * NS, 1, 0)
        elif op == "xtal":
            # a power-on: the sample domain held at once, the DCSC on the crystal 340 ns later and the
            # reference PLL reset until the power-on reset ends, about 22 us after the crystal runs again
            self.lines.append("C %d %s" % (self.now, words[1]))
            if words[1] == "0":
                self.first_return = True
                self._monitor(self.now + 200 * NS, *self.select, held=1)
                self._monitor(self.now + 540 * NS, 1, self.select[1])
                self._monitor(self.now + 560 * NS, 1, 1)
            else:
                self._monitor(self.now + 22000 * NS, 1, 1, held=0)
                if self.ref_running:
                    self._monitor(self.now + 22200 * NS, 1, 0)
                self.return_from = self.now + 1050000 * NS
        elif op == "refedge":
            last = self.ref_edge if not self.ref_running else self.now - self.now % self.REF_PERIOD_FS
            return ["ok", str(self.now), str(last)]
        elif op == "log":
            on = words[1] != "0"
            if on and self.log_from is None:
                self.log_from = self.now
            elif not on and self.log_from is not None:
                self.log_spans.append((self.log_from, self.now))
                self.log_from = None
            self.lines.append("G %d %d" % (self.now, int(on)))
        elif op == "clockmark":
            # the return after power-on, once the case has seen it, and never before lock can have held 1 ms
            if self.first_return and self.ref_running and self.now >= self.return_from:
                self.first_return = False
                self._monitor(self.now - 360 * NS, *self.select, held=1)
                self._monitor(self.now - 40 * NS, 1, 0)
                self._monitor(self.now - 20 * NS, 0, 0)
                self._monitor(self.now + 320 * NS, 0, 0, held=0)
        elif op == "flash":
            # a flash that was never used and saw no protocol error
            return ["ok", str(self.now), "0", "0", "0", "0", "0", "0.000", "4", "1", "-1", "-1", "-1", "-1"]
        elif op == "pins":
            if self._calibrating():
                return ["ok", str(self.now), "7", "1", "0", "1", "0", "0"]
            return ["ok", str(self.now), "7", str(self.loop & 1), str(self.loop >> 1), "1", "0", "0"]
        elif op == "clocks":
            def mhz(nominal, ppm):
                return "%.9f" % (nominal * (1 + self.settings[ppm] * 1e-6))
            return ["ok", str(self.now), mhz(25.0, "xtal_ppm"), mhz(10.0, "ref_ppm"), mhz(125.0, "rx_ppm"),
                    mhz(125.0, "xtal_ppm"), mhz(125.0, "ref_ppm")]
        elif op == "quit":
            self._write()
        return ["ok", str(self.now)]

    @staticmethod
    def _refused(reply_hex):
        raw = bytearray(bytes.fromhex(reply_hex))
        raw[8 + 42 + 7] = fr.RESET
        body = bytes(raw[8:-4])
        return (bytes(raw[:8]) + body + fr.fcs(body)).hex()

    def _with_half(self, reply_hex, unit):
        """Status responses carry the half of the last shot in STATE bit 9 and the calibration in
        bit 8 and the state, as the unit's would."""
        raw = bytes.fromhex(reply_hex)
        try:
            parsed = fr.parse(raw)
            response = fr.parse_response(parsed["payload"])
        except (fr.FrameError, KeyError):
            return reply_hex
        state_read = (response["opcode"] == fr.READ and response["address"] == fr.REG_STATE and
                      response["status"] == fr.OK and response["count"] == 1)
        if not state_read and (response["opcode"] != fr.STATUS or response["count"] != 5):
            return reply_hex
        data = list(response["data"])
        if not state_read:
            data[0] = (data[0] & ~0x200) | (self.late[unit] << 9)
        if unit == 1:
            calibrating = self._calibrating()
            data[0] = (data[0] & ~0x100) | (int(self.calibration_valid and not calibrating) << 8)
            if calibrating:
                data[0] = (data[0] & ~0x7) | 3
        payload = fr.response(response["session"], response["sequence"], response["opcode"],
                              response["status"], response["address"], data)
        return fr.response_frame(payload, unit=(parsed["src"], parsed["ip"]["src"], parsed["udp"]["src"])).hex()

    def expect_replies(self, replies, unit=1):
        self.pending[unit] = replies

    def play(self, trigger_fs, codes, markers, late_half, stop_fs=None, unit=1):
        step = int(SAMPLE_NS * NS)
        first = trigger_fs + int(self.LATENCY_NS * NS) - (4 * NS if late_half else 0)
        if unit == 1 and self.loop & 1:
            self.adc_windows.append((first, first + codes.shape[1] * step, self.loop >> 1))
        for t in range(codes.shape[1]):
            at = first + t * step
            if stop_fs is not None and at >= stop_fs:
                break
            self.samples[unit][at] = [int(v) for v in codes[:, t]]
        mark = "M" if unit == 1 else "N"
        previous = 0
        for t, value in enumerate(markers):
            at = first + t * step - 4 * NS + (4 * NS if late_half else 0)
            if stop_fs is not None and at >= stop_fs:
                if previous:
                    self.lines.append("%s %d 0" % (mark, stop_fs))
                break
            if value != previous:
                self.lines.append("%s %d %d" % (mark, at, value))
                previous = value

    def _adc_lines(self):
        """ADC samples of the windows with the loopback on, through the board model with its noise."""
        if self.board is None or not self.adc_windows:
            return
        import numpy as np
        import board as boards
        step = int(SAMPLE_NS * NS)
        times = np.array(sorted(self.samples[1]), dtype=np.int64)
        values = np.array([self.samples[1][t] for t in times], dtype=np.int64).reshape(-1, 8)
        rng = np.random.default_rng(self.board["noise_seed"])
        for start, stop, select in self.adc_windows:
            instants = np.arange(start + step // 2, stop, 2 * step)
            for adc, lane in ((0, 0), (1, select)):
                samples = [(int(at), lane, 1) for at in instants]
                level = boards.expected_samples(self.board, adc, samples, times, values)
                noise = rng.normal(0.0, self.board["noise_rms"], len(samples))
                for (at, _, _), value, extra in zip(samples, level, noise):
                    if np.isfinite(value):
                        code = int(np.clip(np.floor(value + extra + 0.5), -8192, 8191))
                        self.lines.append("%s %d %d 1 %d 1" % ("AB"[adc], at, code, lane))

    def _write(self):
        step = int(SAMPLE_NS * NS)
        for unit, kind in ((1, "D"), (2, "E")):
            samples = self.samples[unit]
            if unit == 2 and not samples:
                continue
            written = set()
            for start, stop in self.log_spans:
                # A logging period can begin in the tail of the shot before, so the grid is the last shot's
                grid = sorted(at for at in samples if start <= at <= stop)
                base = grid[-1] % step if grid else 0
                at = start - start % step + base
                while at <= stop:
                    if at >= start:
                        written.add(at)
                    at += step
            for at, values in samples.items():
                if any(values):
                    written.add(at)
            for at in written:
                values = samples.get(at, [0] * 8)
                self.lines.append("%s %d 0 %s" % (kind, at, " ".join(str(v) for v in values)))

        self._adc_lines()

        def key(line):
            return int(line.split()[1])
        with open(self.outdir / "pins.log", "w") as handle:
            for line in sorted(self.lines, key=key):
                handle.write(line + "\n")

    def close(self):
        self.command("quit")
        return 0


# HOST
class Host:
    """A host on the link: keeps session and sequence by the replay rules and records everything."""

    def __init__(self, backend, case, unit=1):
        self.backend = backend
        self.case = case
        self.unit = unit
        self.prefix = "" if unit == 1 else "@%d " % unit
        self.events = []
        self.session = 1
        self.expected = 0
        self.stored = None
        self.executed = 0
        self.ident = 0x100
        self.shot_scenarios = {}
        self.folder = None
        self.board = None
        self.last_shot = None
        self.unit_id = None         # stored MAC, IPv4 address and UDP port, None for the defaults

    # low level
    def cmd(self, line):
        return self.backend.command(line)

    def now(self):
        return int(self.cmd("wait 0")[1])

    def wait(self, ns):
        return int(self.cmd("wait %g" % ns)[1])

    def wait_until(self, at_fs):
        """Wait to an instant given to the femtosecond, which %g would round."""
        return int(self.cmd("wait %.6f" % max((at_fs - self.now()) / NS, 0.0))[1])

    def record(self, **event):
        event.setdefault("case", self.case)
        self.events.append(event)
        return event

    def send_frame(self, raw, gap=96.0, replies=None):
        if isinstance(self.backend, OracleBackend):
            self.backend.expect_replies([r.hex() for r in (replies or [])], self.unit)
        reply = self.cmd("%ssend %g %s" % (self.prefix, gap, raw.hex()))
        return int(reply[1]), int(reply[2])

    def frame_cmd(self, line, replies):
        """A testbench command that sends a frame, with the replies the oracle is to give."""
        if isinstance(self.backend, OracleBackend):
            self.backend.expect_replies([fr.response_frame(r).hex() for r in replies], self.unit)
        return self.cmd(self.prefix + line)

    def recv(self, timeout_ns):
        reply = self.cmd("%srecv %g" % (self.prefix, timeout_ns))
        if reply[0] == "timeout":
            return None
        return [int(reply[1]), int(reply[2]), reply[3]]

    def collect(self, timeout_ns, expect_count):
        got = []
        for _ in range(max(expect_count, 1)):
            frame = self.recv(timeout_ns)
            if frame is None:
                break
            got.append(frame)
        if expect_count == 0 and got:
            return got
        # a second frame after the expected one is an error worth seeing
        extra = self.recv(2000.0 if expect_count else 0.0) if expect_count else None
        if extra:
            got.append(extra)
        return got

    # requests
    def next_ident(self):
        self.ident = (self.ident + 1) & 0xFFFF
        return self.ident

    def predict(self, opcode, address, count, session, sequence, status, data):
        """Expected response payload by the replay rules, and whether the request executes."""
        unit = [(self.session << 16) | self.expected]
        if session != self.session:
            return fr.response(session, sequence, opcode, fr.SESSION, address, unit), False
        if status == fr.FORMAT:
            return fr.response(session, sequence, opcode, fr.FORMAT, address), False
        if sequence == self.expected:
            return fr.response(session, sequence, opcode, status, address, data), True
        if self.stored is not None and sequence == (self.expected - 1) & 0xFFFF:
            return self.stored, False
        return fr.response(session, sequence, opcode, fr.SEQ, address, unit), False

    def request(self, opcode, address=0, data=(), count=None, *, check, expect=fr.OK, expect_data=None,
                mask=None, session=None, sequence=None, flags=0, reserved=0, trim=0, nominal=None,
                gap=96.0, timeout=60000.0, frame_options=None, note=""):
        data = list(data)
        if count is None:
            count = len(data) if opcode in (fr.WRITE, fr.BURST) else (1 if opcode == fr.READ else 0)
        session = self.session if session is None else session
        sequence = self.expected if sequence is None else sequence
        payload = fr.request(session, sequence, opcode, address, count, data, flags, reserved)
        if trim:
            payload = payload[:len(payload) - trim] if trim > 0 else payload + bytes(-trim)
        options = dict(frame_options or {})
        if self.unit_id is not None:
            for key, value in zip(("dst_mac", "dst_ip", "dst_port"), self.unit_id):
                options.setdefault(key, value)
        raw = fr.udp_frame(payload, ident=self.next_ident(), **options)

        reply_data = expect_data
        if reply_data is None:
            if nominal is not None:
                reply_data = nominal
            elif expect == fr.OK and opcode == fr.READ:
                reply_data = [0] * count
            elif expect == fr.OK and opcode == fr.STATUS:
                reply_data = [0, 0, 0, self.session, self.executed]
            else:
                reply_data = []
        if expect != fr.OK and opcode in (fr.READ, fr.STATUS) and expect_data is None:
            reply_data = []
        expected_payload, executes = self.predict(opcode, address, count, session, sequence, expect, reply_data)
        replay = (not executes and self.stored is not None and expected_payload is self.stored)

        # a read of many words takes the bridge a while, and the frame is queued once it has ended
        timeout = max(timeout, 60000.0 + 600.0 * (count if opcode == fr.READ else 0))
        t_start, t_end = self.send_frame(raw, gap, [fr.response_frame(expected_payload, unit=self.unit_id)])
        got = self.collect(timeout, 1)
        event = self.record(kind="request", check=check, note=note, frame=raw.hex(), t_start=t_start,
                            t_end=t_end, responses=got, expect=expected_payload.hex(),
                            data_checked=expect_data is not None or replay or
                            opcode not in (fr.READ, fr.STATUS),
                            mask=mask, replay=replay)

        # a host retransmits after a timeout, so the rest of the case still means something
        answer = got
        retries = []
        while not answer and len(retries) < 2:
            self.send_frame(raw, gap, [fr.response_frame(expected_payload, unit=self.unit_id)])
            answer = self.collect(timeout, 1)
            retries.append(answer)
        if retries:
            event["retries"] = retries
        if self.unit_id is not None:
            event["unit_id"] = fr.identity_text(self.unit_id)

        # keep the replay state, resynchronising from a refusal the rules did not predict
        actual = None
        actual_payload = None
        if answer:
            try:
                actual_payload = fr.parse(bytes.fromhex(answer[0][2]))["payload"]
                actual = fr.parse_response(actual_payload)
            except (fr.FrameError, IndexError, KeyError, ValueError):
                actual = None
        if executes:
            self.expected = (self.expected + 1) & 0xFFFF
            self.stored = expected_payload
            if actual is not None and (actual["session"], actual["sequence"], actual["status"]) == \
                    (session, sequence, expect):
                self.stored = actual_payload
            if expect == fr.OK and opcode in (fr.WRITE, fr.BURST, fr.ARM, fr.ABORT, fr.CALIBRATE) \
                    and address < 0xF0000:
                self.executed = (self.executed + 1) & 0xFFFF
        if actual is not None and actual["status"] in (fr.SEQ, fr.SESSION):
            # the unit's numbers are in the data word, or in the header of a
            # unit that predates the echoed header, which then fails its check
            if actual["data"]:
                unit = (actual["data"][0] >> 16, actual["data"][0] & 0xFFFF)
            else:
                unit = (actual["session"], actual["sequence"])
            if unit != (self.session, self.expected):
                self.session, self.expected = unit
                self.stored = None
                event["resync"] = list(unit)
        event["actual"] = actual
        return actual

    def raw(self, raw, *, check, expect_frames=(), timeout=20000.0, gap=96.0, note=""):
        """A frame built by the caller, with the frames expected back (none for a drop)."""
        t_start, t_end = self.send_frame(raw, gap, list(expect_frames))
        got = self.collect(timeout, len(expect_frames))
        event = self.record(kind="raw", check=check, note=note, frame=raw.hex(), t_start=t_start, t_end=t_end,
                            responses=got, expect=[f.hex() for f in expect_frames])
        if self.unit_id is not None:
            event["unit_id"] = fr.identity_text(self.unit_id)
        return event

    def read(self, address, count=1, **kwargs):
        actual = self.request(fr.READ, address, count=count, **kwargs)
        return actual["data"] if actual and actual["status"] == fr.OK else None

    def write(self, address, value, **kwargs):
        return self.request(fr.WRITE, address, [value], **kwargs)

    def burst(self, address, words, **kwargs):
        for start in range(0, len(words), 256):
            actual = self.request(fr.BURST, address + start, words[start:start + 256], **kwargs)
        return actual

    def status(self, **kwargs):
        actual = self.request(fr.STATUS, **kwargs)
        # Four words (no EXECUTED) fail the response check but still steer the case.
        if actual and actual["status"] == fr.OK and len(actual["data"]) in (4, 5):
            return actual["data"] + [None] * (5 - len(actual["data"]))
        return None

    def value(self, check, label, got, expect, mask=0xFFFFFFFF):
        return self.record(kind="value", check=check, label=label, got=got, expect=expect, mask=mask)

    def range(self, check, label, got, low, high):
        return self.record(kind="range", check=check, label=label, got=got, low=low, high=high)

    def fail(self, check, message):
        return self.record(kind="fail", check=check, message=message)

    def poll(self, check, label, address, mask, want, tries=200, interval=2000.0, nominal=None):
        """Read address (the status opcode for None) until (value & mask) == want."""
        value = None
        for _ in range(tries):
            if address is None:
                words = self.status(check=check, nominal=nominal or [want, 0, 0x2B, self.session, self.executed])
                value = words[0] if words else None
            else:
                words = self.read(address, check=check, nominal=[nominal if nominal is not None else want])
                value = words[0] if words else None
            if value is not None and value & mask == want:
                break
            self.wait(interval)
        self.value(check, label, value, want, mask)
        return value

    # session start
    def connect(self, check, expect_data=None):
        """Learn the session and sequence the way a host does, with session 0, then read status."""
        actual = self.request(fr.STATUS, session=0, check=check, expect=fr.SESSION, expect_data=expect_data)
        words = self.status(check=check, nominal=[0, 0, 0x2B, self.session, self.executed])
        if words and words[4] is not None:
            self.executed = words[4] & 0xFFFF
        return actual

    # shots
    def expect_shot(self, scenario, trigger_fs, late_half, check, stop_fs=None, end_fs=None, dac_expected=True,
                    oracle_half=None):
        event = self.record(kind="shot", check=check, scenario=str(scenario), trigger_fs=trigger_fs,
                            late_half=late_half, stop_fs=stop_fs, end_fs=end_fs, unit=self.unit)
        if isinstance(self.backend, OracleBackend) and dac_expected:
            import model_bridge
            half = late_half if late_half is not None else oracle_half
            half = half if half is not None else self.backend.late[self.unit]
            codes, markers = model_bridge.render(scenario, half)
            self.backend.play(trigger_fs, codes, markers, half, stop_fs, self.unit)
        return event

    def zero(self, check, from_fs, to_fs, note=""):
        return self.record(kind="zero", check=check, from_fs=from_fs, to_fs=to_fs, note=note, unit=self.unit)

    def trigger(self, mode="now", a=0.0, b=128.0, parity=-1):
        reply = self.cmd("trig %s %g %g %d" % (mode, a, b, parity))
        if reply[0] != "ok":
            return None
        return int(reply[1])

    def save(self, path):
        with open(path, "w") as handle:
            json.dump(self.events, handle, indent=1, default=str)
