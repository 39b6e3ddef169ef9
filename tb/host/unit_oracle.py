import math

import frames as fr
from host import NS, SAMPLE_NS, OracleBackend

HALF = int(SAMPLE_NS * NS) // 2
TAP_FS = 25_000
SLAVE_OUT_FS = 44 * NS              # cable, capture and five cycles to the slave's trig_out
TX_AFTER_RELEASE_FS = 145 * NS
RX_KEPT_LEAD_NS = 3.0
RETURN_OPEN_FS = 1200 * NS          # CLK_CMD frame end to the first arm frame accepted


class UnitOracle(OracleBackend):
    """The oracle of the checker's self-test, with the trigger settings, the trigger chain, the
    trigger-out pulses and the first access after each reset of the unit runs."""

    def __init__(self, outdir, plusargs):
        super().__init__(outdir, plusargs)
        self.units = 2 if any(arg.startswith("+pll2_lock_phase") for arg in plusargs) else 1
        self.registers = {1: {}, 2: {}}
        self.skew_fs = 0
        self.chain = False
        self.led = 7
        self.returned_at = None
        self.last_gap = "96"
        self.master_rise = None

    @staticmethod
    def _refused(reply_hex):
        """A sample-domain reset refuses what crosses the bridge, which a malformed request never does."""
        if bytes.fromhex(reply_hex)[8 + 42 + 7] == fr.FORMAT:
            return reply_hex
        return OracleBackend._refused(reply_hex)

    def _returning(self, unit, request_hex):
        """An arm that follows a CLK_CMD write too closely meets the hold of the return."""
        try:
            request = fr.parse(bytes.fromhex(request_hex))["payload"]
        except (fr.FrameError, KeyError, ValueError):
            return
        if len(request) < 16:
            return
        opcode, address = request[6], int.from_bytes(request[8:12], "big")
        if opcode == fr.WRITE and address == fr.REG_CLK_CMD:
            self.returned_at = self.now + 96 * NS + len(request_hex) // 2 * 8 * NS
            return
        if opcode == fr.ARM and self.returned_at is not None and self.pending[unit] and \
                self.now + int(float(self.last_gap) * NS) - self.returned_at < RETURN_OPEN_FS:
            self.pending[unit] = [self._refused(reply) for reply in self.pending[unit]]
        self.returned_at = None

    def _watch(self, unit, request_hex):
        """Keep the trigger settings a write answered OK leaves in the unit."""
        try:
            request = fr.parse(bytes.fromhex(request_hex))["payload"]
            answer = fr.parse_response(fr.parse(bytes.fromhex(self.pending[unit][0]))["payload"])
        except (fr.FrameError, KeyError, ValueError, IndexError, TypeError):
            return
        if len(request) >= 20 and request[6] == fr.WRITE and answer["status"] == fr.OK:
            address = int.from_bytes(request[8:12], "big")
            self.registers[unit][address] = int.from_bytes(request[16:20], "big")

    def setting(self, unit, address):
        return self.registers[unit].get(address, 0)

    def late_of(self, unit, edge, after_edge_fs):
        """Late-half flag of a trigger that reaches the unit after_edge_fs after reference edge
        number edge, less the DELAYF taps that the caller has already added."""
        key = "pll_lock_phase" if unit == 1 else "pll2_lock_phase"
        rising = ((edge + int(self.settings[key])) % 2) * HALF
        capture = math.ceil(after_edge_fs / HALF) * HALF
        late = (capture - rising) % (2 * HALF) == HALF
        return int(late) ^ (self.setting(unit, fr.REG_START_DELAY) & 1)

    def _master_interval_fs(self, holdoff):
        """The master's next pulse of the same arm, timed from the one before."""
        import cases
        from unit_cases import master_interval, shot_samples
        cycles = master_interval(shot_samples(cases.PLAY), self.setting(1, fr.REG_START_DELAY), holdoff)
        return round(cycles * SAMPLE_NS * NS / (1.0 + self.settings["ref_ppm"] * 1e-6))

    def command(self, line):
        words = line.split()
        unit = 1
        if words[0] == "@2":
            unit, words = 2, words[1:]
        op = words[0]
        if op in ("send", "sendrst", "relsend", "sendtrig") and self.pending[unit]:
            self._watch(unit, words[-1])
        if op == "send":
            self.last_gap = words[1]
            self._returning(unit, words[-1])

        if op == "trig":
            reply = super().command(line)
            self.led = 3
            # the testbench answers once the pulse has ended
            self.now += int(float(words[3]) * NS)
            if words[1] == "coherent":
                offset = int(float(words[2]) * NS)
                edge = (self.now - offset) // (100 * NS)
                for target in range(1, self.units + 1):
                    control = self.setting(target, fr.REG_TRIG_CTRL)
                    arrival = offset + ((control >> 8) & 0x7F) * TAP_FS + (self.skew_fs if target == 2 else 0)
                    if control & 2:
                        arrival += int(float(words[3]) * NS)
                    self.late[target] = self.late_of(target, edge, arrival)
            return reply
        if op == "chain":
            self.chain = float(words[1]) != 0
            self.skew_fs = int(float(words[3]) * NS)
            return ["ok", str(self.now)]
        if op == "trigout":
            if len(words) > 1 and words[1] == "clear":
                self.master_rise = None
                return ["ok", str(self.now)]
            holdoff = self.setting(1, fr.REG_TRIG_HOLDOFF)
            led = self.now + 100 * NS
            if self.master_rise is None:
                rise = led + holdoff * int(SAMPLE_NS * NS) - 15 * NS
                rise -= rise % (2 * HALF)
            else:
                rise = self.master_rise + self._master_interval_fs(holdoff)
            self.master_rise = rise
            fields = [rise, rise + 16 * 2 * HALF, led]
            for target in range(2, self.units + 1):
                fields += [rise + SLAVE_OUT_FS, rise + SLAVE_OUT_FS + 16 * 2 * HALF, led - 1000 * NS]
            for target in range(1, self.units + 1):
                key = "pll_lock_phase" if target == 1 else "pll2_lock_phase"
                same = int(self.settings[key]) == int(self.settings["pll_lock_phase"])
                self.late[target] = int(same)
            self.now = max(self.now, max(fields[1::3]) + 8 * NS)
            return ["ok", str(self.now)] + [str(value) for value in fields]
        if op == "pins":
            reply = super().command(line)
            reply[2] = str(self.led)
            return reply
        if op == "relsend":
            lead = float(words[2])
            if lead < RX_KEPT_LEAD_NS:
                self.pending[unit] = []
            self.now += int((lead + 1.0) * NS) - 96 * NS
            return super().command(line)
        if op == "sendrst" and words[1] == "rx":
            self.pending[unit] = []
        if op == "sendrst" and words[1] == "tx":
            count = len(self.pending[unit] or [])
            reply = super().command(line)
            release = int(reply[1]) + int(float(words[3]) * NS) + TX_AFTER_RELEASE_FS
            queue = self.queues[unit]
            for index in range(len(queue) - count, len(queue)):
                queue[index] = (max(queue[index][0], release), queue[index][1])
            return reply
        return super().command(line)
