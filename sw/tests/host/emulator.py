# Emulated device behind the driver's hooks

import random
from dataclasses import dataclass, field

from tineola_model import registers as regs
from tineola_model.trim import STATUS_CYCLES, walk

from geometry import LaneEye, rotation

LANES = 16
SUBCARRIERS = 4
LINK_NS = 8
REF_NS = 40
SYMBOL_NS = 8
CORE_RESET_NS = 16 * REF_NS
DEVICE_ID = 0x7D5E0401
SPI_IDLE = 0xFFFFFFFF
CORE_MHZ = 130

# CORE_STATUS.length_writes, taken from the register map once it has the field
LENGTH_WRITES_LSB = getattr(regs, "CORE_STATUS_LENGTH_WRITES_LSB", 8)
LENGTH_WRITES_MASK = getattr(regs, "CORE_STATUS_LENGTH_WRITES_MASK", 0xFF00)

# SPI frames in bits, and the core cycles from the 16th bit of a read to its data
SPI_READ_BITS = 56
SPI_WRITE_BITS = 48
SPI_READ_READY_CYCLES = 7
SPI_GAP_CYCLES = 4

# tick to latched value: link counters through the count and toggle crossings,
# the input word at the next payload index that is a multiple of 4, and the
# output word through the skew buffer and output FIFO (below 3,000 core cycles)
LINK_LATCH_NS = 100
IN_CHECK_NS = (60, 500)
OUT_CHECK_NS = (2000, 23000)

# configuration update in the link domain after a DELAY_TRIM write
TRIM_UPDATE_NS = 120
# gearing start-up and tracker release after clock qualification
START_UP_NS = 1000
LOCK_LATENCY_NS = 2000


def signed8(value):
    return (value + 128) % 256 - 128


@dataclass
class Lane:
    eye: LaneEye
    bit_offset: int = 0
    target: int = 0
    offset: int = 0
    cflag: bool = False
    moves: list = field(default_factory=list)      # (ns, offset) still to apply
    busy_until: int = 0
    final: tuple = (0, False)
    control: int = 0
    locked: bool = False
    locked_rotation: int = 0
    lock_at: int = None
    loss_at: int = None
    searching: bool = False
    search_rotation: int = None
    lock_lost: bool = False
    hidden_until: int = 0
    restarts: int = 0
    moves_done: int = 0
    late_losses: int = 0


class Device:
    """Registers, delay walks and lock of every lane in simulated time.

    Lock follows the eye model: a lane whose tracker searches at an open tap
    locks after lock_hits - 1 frames and a random part of one frame, and never
    locks at a closed tap. A locked lane that is moved to a tap of another
    reading, without a restart, keeps its lock for M to M + 2 frames
    (loss="random") or M + 2 frames less 1 us (loss="late") and then loses it.

    Every tick latches each lane's counters and, for a lane in lock, its check
    words labelled with the new tick count. The output word arrives up to
    3,000 core cycles after the input word, as through the skew buffer and
    output FIFO.
    """

    def __init__(self, eyes, bit_offsets=None, seed=1, spi_ns=4000, loss="random", limit_s=30.0, sclk_hz=None):
        if len(eyes) != LANES:
            raise ValueError("an eye for each of the 16 lanes is needed")
        self.random = random.Random(seed)
        self.lanes = [Lane(eye, (bit_offsets or [0] * LANES)[index]) for index, eye in enumerate(eyes)]

        # Without an SPI clock every access takes spi_ns and a read samples at its end. With one, a
        # read samples 7 core cycles after its 16th bit and each transfer is followed by the shortest
        # spi_cs_n high time.
        self.spi_ns = spi_ns
        self.sclk_hz = sclk_hz
        if sclk_hz:
            gap = SPI_GAP_CYCLES * 1000 / CORE_MHZ
            self.read_ns = round(SPI_READ_BITS * 1e9 / sclk_hz + gap)
            self.write_ns = round(SPI_WRITE_BITS * 1e9 / sclk_hz + gap)
            self.sample_ns = round(16 * 1e9 / sclk_hz + SPI_READ_READY_CYCLES * 1000 / CORE_MHZ)
        else:
            self.read_ns = self.write_ns = self.sample_ns = spi_ns
        self.loss = loss
        self.limit_ns = int(limit_s * 1e9)
        self.now = 0
        self.errors = []
        self.accesses = 0
        self.log = []
        self.registers = {regs.REG_CONTROL: regs.CONTROL_RESET_VALUE, regs.REG_FRAME_LENGTH: 6144,
                          regs.REG_THRESHOLDS: regs.THRESHOLDS_RESET_VALUE,
                          regs.REG_SKEW_LIMIT: regs.SKEW_LIMIT_RESET_VALUE,
                          regs.REG_TICK_PERIOD: regs.TICK_PERIOD_RESET_VALUE,
                          regs.REG_QUALIFY_TIME: regs.QUALIFY_TIME_RESET_VALUE}
        self.reset_seen = True
        self.core_until = 0
        self.clock_down = [[] for _ in range(SUBCARRIERS)]   # (from, to) of clock losses
        self.link_ready_at = [0] * SUBCARRIERS
        self.held = [False] * SUBCARRIERS
        self.ready_since = [None] * SUBCARRIERS
        self.actions = []                                  # (ns, order, callable)
        self.scheduled = 0
        self.triggers = []                                 # [lane, restart count, delay, callable]
        self.write_triggers = []                           # [address, write count, callable]
        self.read_triggers = []                            # [address, read count, callable]
        self.writes = {}
        self.reads = {}
        self.frame_writes = 0
        self.length_writes = 0

        # ticks, latched counters and check words of every lane
        self.integrity_random = random.Random(seed + 1000)
        self.tick_number = 0
        self.tick_at = [0]
        self.tick_due = None
        self.totals = [[0] * regs.COUNTER_INDEX_COUNT for _ in range(LANES)]
        self.intervals = [[] for _ in range(LANES)]
        self.out_delay_ns = [self.integrity_random.randint(*OUT_CHECK_NS) for _ in range(LANES)]
        self._schedule_tick()
        for lane in self.lanes:
            self._search(lane, 0)

    # timing figures
    def frame_ns(self):
        return self.registers[regs.REG_FRAME_LENGTH] * SYMBOL_NS

    def loss_frames(self):
        value = (self.registers[regs.REG_THRESHOLDS] & regs.THRESHOLDS_LOSS_FRAMES_MASK) >> \
            regs.THRESHOLDS_LOSS_FRAMES_LSB
        return max(value, 1)

    def lock_hits(self):
        value = (self.registers[regs.REG_THRESHOLDS] & regs.THRESHOLDS_LOCK_HITS_MASK) >> \
            regs.THRESHOLDS_LOCK_HITS_LSB
        return max(value, 1)

    # scheduled events
    def at(self, ns, action):
        self.scheduled += 1
        self.actions.append((ns, self.scheduled, action))
        self.actions.sort(key=lambda item: item[:2])

    def after_restart(self, lane, count, delay_ns, action):
        """Run an action delay_ns after the host restarts the lane's acquisition for the count-th time."""
        self.triggers.append([lane, count, delay_ns, action])

    def before_read(self, address, count, action):
        """Run an action as the count-th read of an address starts, before its transfer."""
        self.read_triggers.append([address, count, action])

    def before_write(self, address, count, action, value_mask=0, value=0):
        """Run an action as the count-th write to an address lands, before the write takes effect.

        Only writes whose value has the given bits under value_mask are counted.
        """
        self.write_triggers.append([address, count, action, value_mask, value])

    def core_reset(self):
        self.reset_seen = True
        self.core_until = self.now + CORE_RESET_NS
        for lane in self.lanes:
            lane.hidden_until = self.now + CORE_RESET_NS + int(self.random.random() * self.frame_ns())
            lane.busy_until = max(lane.busy_until, self.now + CORE_RESET_NS + 100)
        self.ready_since = [None] * SUBCARRIERS
        self.log.append((self.now, "core reset"))

    def lose_clock(self, subcarrier, duration_ns):
        self.clock_down[subcarrier].append((self.now, self.now + duration_ns))
        self._link_down(subcarrier)
        back = self.now + duration_ns + self.registers[regs.REG_QUALIFY_TIME] * REF_NS + START_UP_NS
        self.link_ready_at[subcarrier] = back
        self.at(back, lambda: self._link_up(subcarrier))
        self.log.append((self.now, f"clock of subcarrier {subcarrier} lost for {duration_ns} ns"))

    def write_frame_length(self, value):
        self.log.append((self.now, f"FRAME_LENGTH {value} written beside the driver"))
        self.length_writes = (self.length_writes + 1) % 256
        self._frame_length(value)

    # ticks and what they latch
    def tick_period_ns(self):
        cycles = max(self.registers[regs.REG_TICK_PERIOD], regs.TICK_PERIOD_VALUE_MIN)
        return round(cycles * 1000 / CORE_MHZ)

    def _schedule_tick(self):
        due = max(self.now + 1, self.tick_at[-1] + self.tick_period_ns())
        self.tick_due = due
        self.at(due, lambda: self._tick(due))

    def _tick(self, due):
        # a TICK_PERIOD write moves the next tick, and the tick it replaced is dropped
        if due != self.tick_due:
            return
        self.tick_number += 1
        self.tick_at.append(self.now)
        frame_steps = max(1, round(self.tick_period_ns() / self.frame_ns()))
        payload = self.registers[regs.REG_FRAME_LENGTH] - 48
        for index, lane in enumerate(self.lanes):
            # Every counter steps on every tick, so that each latched value names its interval
            totals = self.totals[index]
            for k in range(regs.COUNTER_INDEX_COUNT):
                if k == regs.COUNTER_FRAMES:
                    step = frame_steps
                elif k == regs.COUNTER_PAYLOAD_SYMBOLS:
                    step = frame_steps * payload
                else:
                    step = self.integrity_random.randint(1, 9)
                totals[k] = (totals[k] + step) & 0xFFFFFFFF
            interval = {"number": self.tick_number, "time": self.now, "counters": list(totals),
                        "link_at": self.now + LINK_LATCH_NS, "in": None, "out": None}

            # only a lane in lock closes its intervals
            if lane.locked:
                crc = self.integrity_random.randrange(16)
                word = regs.IN_CHECK_VALID_MASK | (self.tick_number & 0xFF) << regs.IN_CHECK_SEQUENCE_LSB | crc
                interval.update({"in": word, "out": word,
                                 "in_at": self.now + self.integrity_random.randint(*IN_CHECK_NS),
                                 "out_at": self.now + self.out_delay_ns[index]})
            self.intervals[index].append(interval)
        self._schedule_tick()

    def interval(self, lane, number):
        """Values that the tick with this number latched for a lane, or None."""
        for interval in reversed(self.intervals[lane]):
            if interval["number"] == number:
                return interval
        return None

    def _latched(self, lane, part):
        for interval in reversed(self.intervals[lane]):
            if part == "link" and interval["link_at"] <= self.now:
                return interval["counters"]
            if part == "core" and interval["time"] <= self.now:
                return interval["counters"]
            if part in ("in", "out") and interval[part] is not None and interval[part + "_at"] <= self.now:
                return interval[part]
        return None

    # clock and link domain
    def clock_good(self, subcarrier):
        return not any(start <= self.now < end for start, end in self.clock_down[subcarrier])

    def link_ready(self, subcarrier):
        return self.clock_good(subcarrier) and not self.held[subcarrier] and self.now >= self.link_ready_at[subcarrier]

    def _link_down(self, subcarrier):
        for lane in self.lanes[4 * subcarrier:4 * subcarrier + 4]:
            self._stop(lane)
            lane.moves = []
            lane.busy_until = 1 << 62
        self.ready_since[subcarrier] = None

    def _link_up(self, subcarrier):
        if not self.clock_good(subcarrier) or self.held[subcarrier]:
            return
        self.link_ready_at[subcarrier] = min(self.link_ready_at[subcarrier], self.now)

        # load the delay, walk it to the target, then start the trackers
        for lane in self.lanes[4 * subcarrier:4 * subcarrier + 4]:
            lane.offset, lane.cflag = 0, False
            done = self._walk(lane, self.now)
            self.at(done, lambda lane=lane: self._restart(lane))

    # lanes
    def _stop(self, lane):
        if lane.locked and self.now >= lane.hidden_until:
            lane.lock_lost = True
        lane.locked = lane.searching = False
        lane.lock_at = lane.loss_at = None

    def _search(self, lane, start):
        lane.searching = True
        lane.search_rotation = rotation(lane.eye, lane.offset, lane.bit_offset)
        lane.lock_at = None
        if lane.search_rotation is not None:
            phase = int(self.random.random() * self.frame_ns())
            lane.lock_at = start + phase + (self.lock_hits() - 1) * self.frame_ns() + LOCK_LATENCY_NS

    def _restart(self, lane, by_host=False):
        index = self.lanes.index(lane)
        if lane.control & regs.LANE_CONTROL_LANE_RESET_MASK or not self.link_ready(index // 4):
            return
        self._stop(lane)
        self._search(lane, self.now)
        if not by_host:
            return
        lane.restarts += 1
        for trigger in self.triggers:
            if trigger[0] == index and trigger[1] == lane.restarts:
                self.at(self.now + trigger[2], trigger[3])

    def _loss_delay(self):
        frames = self.loss_frames()
        if self.loss == "late":
            return (frames + 2) * self.frame_ns() - 1000
        return int((frames + 2 * self.random.random()) * self.frame_ns())

    def _move(self, lane, time, offset):
        lane.offset = offset
        lane.moves_done += 1
        found = rotation(lane.eye, offset, lane.bit_offset)
        if lane.locked:
            if found == lane.locked_rotation:
                lane.loss_at = None
            elif lane.loss_at is None:
                lane.loss_at = time + self._loss_delay()
        elif lane.searching and found != lane.search_rotation:
            self._search(lane, time)

    def _update(self, lane, until):
        while True:
            events = []
            if lane.moves:
                events.append((lane.moves[0][0], 0))
            if lane.lock_at is not None:
                events.append((lane.lock_at, 1))
            if lane.loss_at is not None:
                events.append((lane.loss_at, 2))
            if not events:
                return
            time, kind = min(events)
            if time > until:
                return
            if kind == 0:
                self._move(lane, time, lane.moves.pop(0)[1])
            elif kind == 1:
                lane.locked, lane.searching = True, False
                lane.locked_rotation, lane.lock_at = lane.search_rotation, None
            else:
                lane.late_losses += 1
                lane.locked, lane.loss_at, lane.lock_lost = False, None, True
                self._search(lane, time)

    def advance(self, until):
        while self.actions and self.actions[0][0] <= until:
            time, _, action = self.actions.pop(0)
            for lane in self.lanes:
                self._update(lane, time)
            self.now = max(self.now, time)
            action()
        for lane in self.lanes:
            self._update(lane, until)
        self.now = until

    def _walk(self, lane, start):
        """Schedule the walk of a configuration update at start and return the time busy clears."""
        taps, done, offset, cflag = walk(0, lane.offset, lane.cflag, [(0, signed8(lane.target))], 1 << 30)
        lane.moves = [(start + LINK_NS * cycle, value) for cycle, value in taps]
        lane.final = (offset, cflag)
        lane.cflag = cflag
        lane.busy_until = start + LINK_NS * (done + STATUS_CYCLES)
        return start + LINK_NS * done

    def _frame_length(self, value):
        if value % 4 or not 512 <= value <= 6144 or value == self.registers[regs.REG_FRAME_LENGTH]:
            if value % 4 == 0 and 512 <= value <= 6144:
                self.registers[regs.REG_FRAME_LENGTH] = value
            return
        self.registers[regs.REG_FRAME_LENGTH] = value
        self.frame_writes += 1
        for lane in self.lanes:
            self._restart(lane)

    def _committed(self, subcarrier):
        lanes = self.lanes[4 * subcarrier:4 * subcarrier + 4]
        enabled = [lane for lane in lanes if not lane.control & regs.LANE_CONTROL_DISABLE_MASK]
        ready = self.link_ready(subcarrier) and enabled and all(
            self._visible(lane) and not lane.control & regs.LANE_CONTROL_LANE_RESET_MASK for lane in enabled)
        if not ready:
            self.ready_since[subcarrier] = None
            return False
        if self.ready_since[subcarrier] is None:
            self.ready_since[subcarrier] = self.now
        return self.now - self.ready_since[subcarrier] >= self.frame_ns()

    def _visible(self, lane):
        return lane.locked and self.now >= lane.hidden_until

    # register access
    def read(self, address):
        self.reads[address] = self.reads.get(address, 0) + 1
        for trigger in self.read_triggers:
            if trigger[0] == address:
                trigger[1] -= 1
                if trigger[1] == 0:
                    trigger[2]()
        start = self.now
        self.advance(start + self.sample_ns)
        value = self._read_value(address)
        self.advance(start + self.read_ns)
        return value

    def _read_value(self, address):
        self.accesses += 1
        if self.now < self.core_until:
            return SPI_IDLE
        if address == regs.REG_DEVICE_ID:
            return DEVICE_ID
        if address == regs.REG_CORE_STATUS:
            return int(self.reset_seen) | self.length_writes << LENGTH_WRITES_LSB
        if address == regs.REG_TICK_COUNT:
            return self.tick_number & 0xFF
        if regs.REG_COUNTER <= address < regs.REG_COUNTER + LANES * regs.COUNTER_LANE_STRIDE:
            lane, index = divmod(address - regs.REG_COUNTER, regs.COUNTER_LANE_STRIDE)
            if index >= regs.COUNTER_INDEX_COUNT:
                return 0
            values = self._latched(lane, "link" if index < regs.COUNTER_COMMITS else "core")
            return values[index] if values else 0
        if regs.REG_IN_CHECK <= address < regs.REG_IN_CHECK + LANES:
            return self._latched(address - regs.REG_IN_CHECK, "in") or 0
        if regs.REG_OUT_CHECK <= address < regs.REG_OUT_CHECK + LANES:
            return self._latched(address - regs.REG_OUT_CHECK, "out") or 0
        if regs.REG_LANE_CONTROL <= address < regs.REG_LANE_CONTROL + LANES:
            return self.lanes[address - regs.REG_LANE_CONTROL].control
        if regs.REG_SC_STATUS <= address < regs.REG_SC_STATUS + SUBCARRIERS:
            subcarrier = address - regs.REG_SC_STATUS
            value = int(self.clock_good(subcarrier)) | int(self.link_ready(subcarrier)) << 1
            value |= int(self._committed(subcarrier)) << 2
            for k, lane in enumerate(self.lanes[4 * subcarrier:4 * subcarrier + 4]):
                value |= int(self._visible(lane)) << (regs.SC_STATUS_LOCKED_LSB + k)
            return value
        if regs.REG_LANE_STATUS <= address < regs.REG_LANE_STATUS + LANES:
            lane = self.lanes[address - regs.REG_LANE_STATUS]
            value = int(self._visible(lane)) | int(lane.lock_lost) << regs.LANE_STATUS_LOCK_LOST_LSB
            if self._visible(lane):
                value |= lane.locked_rotation << regs.LANE_STATUS_ROTATION_LSB
                value |= (self.lanes.index(lane) % 4) << regs.LANE_STATUS_ID_LSB
            return value
        if regs.REG_DELAY_TRIM <= address < regs.REG_DELAY_TRIM + LANES:
            lane = self.lanes[address - regs.REG_DELAY_TRIM]
            busy = self.now < lane.busy_until
            offset, cflag = (lane.offset, False) if busy else lane.final
            return (lane.target & 0xFF) | (offset & 0xFF) << 8 | int(busy) << 16 | int(cflag and not busy) << 17
        return self.registers.get(address, 0)

    def write(self, address, value):
        start = self.now
        self.advance(start + (self.write_ns if not self.sclk_hz else round(SPI_WRITE_BITS * 1e9 / self.sclk_hz)))
        self._write_value(address, value)
        self.advance(start + self.write_ns)

    def _write_value(self, address, value):
        self.accesses += 1
        self.log.append((self.now, f"write 0x{address:04X} 0x{value:08X}"))
        self.writes[address] = self.writes.get(address, 0) + 1
        for trigger in self.write_triggers:
            if trigger[0] == address and value & trigger[3] == trigger[4]:
                trigger[1] -= 1
                if trigger[1] == 0:
                    trigger[2]()
        if self.now < self.core_until:
            return
        if address == regs.REG_CONTROL:
            self._control(value)
        elif address == regs.REG_FRAME_LENGTH:
            # every write counts, also one of the same value or one that is ignored
            self.length_writes = (self.length_writes + 1) % 256
            self._frame_length(value & regs.FRAME_LENGTH_VALUE_MASK)
        elif address == regs.REG_TICK_PERIOD:
            self.registers[address] = value
            self._schedule_tick()
        elif address == regs.REG_CORE_STATUS:
            if value & regs.CORE_STATUS_RESET_SEEN_MASK:
                self.reset_seen = False
        elif regs.REG_LANE_CONTROL <= address < regs.REG_LANE_CONTROL + LANES:
            self._lane_control(self.lanes[address - regs.REG_LANE_CONTROL], value & 0xF)
        elif regs.REG_LANE_STATUS <= address < regs.REG_LANE_STATUS + LANES:
            if value & regs.LANE_STATUS_LOCK_LOST_MASK:
                self.lanes[address - regs.REG_LANE_STATUS].lock_lost = False
        elif regs.REG_DELAY_TRIM <= address < regs.REG_DELAY_TRIM + LANES:
            index = address - regs.REG_DELAY_TRIM
            lane = self.lanes[index]
            lane.target = value & 0xFF
            if self.link_ready(index // 4):
                self._walk(lane, self.now + TRIM_UPDATE_NS)
        elif address < 0x0010:
            self.registers[address] = value

    def _control(self, value):
        if value & regs.CONTROL_CORE_RESET_MASK:
            self.core_reset()
            value &= ~regs.CONTROL_CORE_RESET_MASK
        self.registers[regs.REG_CONTROL] = value
        held = (value & regs.CONTROL_LINK_RESET_MASK) >> regs.CONTROL_LINK_RESET_LSB
        for subcarrier in range(SUBCARRIERS):
            hold = bool(held >> subcarrier & 1)
            if hold and not self.held[subcarrier]:
                self.held[subcarrier] = True
                self._link_down(subcarrier)
            elif not hold and self.held[subcarrier]:
                self.held[subcarrier] = False
                back = self.now + self.registers[regs.REG_QUALIFY_TIME] * REF_NS + START_UP_NS
                self.link_ready_at[subcarrier] = back
                self.at(back, lambda subcarrier=subcarrier: self._link_up(subcarrier))

    def _lane_control(self, lane, value):
        before = lane.control
        lane.control = value
        if value & regs.LANE_CONTROL_LANE_RESET_MASK and not before & regs.LANE_CONTROL_LANE_RESET_MASK:
            self._stop(lane)
        elif before & regs.LANE_CONTROL_LANE_RESET_MASK and not value & regs.LANE_CONTROL_LANE_RESET_MASK:
            self._restart(lane, by_host=True)

    def wait_us(self, microseconds):
        if self.now > self.limit_ns:
            self.errors.append(f"simulated time ran past {self.limit_ns / 1e9:.0f} s")
            return (1 << 62) // 1000
        self.advance(self.now + 1000 * microseconds)
        return self.now // 1000
