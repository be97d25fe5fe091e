AXONS = 256
NEURONS = 256
TILES = 8
TILE_NEURONS = 32
SLOTS = 64
STAGE_WORDS = 8

MEMBRANE_MIN = -(1 << 19)
MEMBRANE_MAX = (1 << 19) - 1
WORD_MASK = 0xFFFFFFFF

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0004
TICK = 0x0008
DROP_COUNT = 0x0010
SKIP_TICKS = 0x0014
SKIP_SPIKES = 0x0018
TICK_CYCLES = 0x001C
ROW_OPS = 0x0020
ROW_CYCLES = 0x0024
XBAR_CMD = 0x0040
XBAR_STAGE = 0x0060
AXON_TYPE = 0x0080
TARGET = 0x0400
NEURON = 0x2000

# NEURON FIELDS
WEIGHT0 = 0
LEAK = 4
THRESHOLD = 5
MEMBRANE = 6

# Slowest processed tick from slot read to last sweep update, and the fastest
FULL_TICK_CYCLES = 300


def saturate(value):
    return max(MEMBRANE_MIN, min(MEMBRANE_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def neuron_address(neuron, field):
    return NEURON + 32 * neuron + 4 * field


def target_entry(axon, delay, enable, dx, dy):
    return (axon & 0xFF) | (delay & 0x1F) << 8 | (1 << 15 if enable else 0) | (dx & 0xFF) << 16 | (dy & 0xFF) << 24


def address_mapped(address):
    if address in (CTRL, STATUS, TICK, DROP_COUNT, SKIP_TICKS, SKIP_SPIKES, TICK_CYCLES, ROW_OPS, ROW_CYCLES, XBAR_CMD):
        return True
    if address >> 5 == XBAR_STAGE >> 5:
        return True
    if address >> 6 == AXON_TYPE >> 6:
        return True
    if address >> 10 == TARGET >> 10:
        return True
    return address >> 13 == NEURON >> 13 and (address >> 2) & 7 != 7


class Response:
    def __init__(self, error, value=0, low=None, high=None):
        self.error = error
        self.value = value & WORD_MASK
        self.low = low     # for counters whose value only has bounds
        self.high = high


class Packet:
    def __init__(self, tick_index, tick, neuron, entry):
        self.tick_index = tick_index   # which tick_in pulse started the sweeping tick
        self.tick = tick
        self.neuron = neuron
        self.delay = (entry >> 8) & 0x1F
        self.data = (entry & 0xFFFF00FF) | ((tick + self.delay) % SLOTS) << 8

    @property
    def tile(self):
        return self.neuron // TILE_NEURONS


class NscModel:
    """State of one core. Ticks are processed whole at their slot read, unless hold is set."""

    def __init__(self):
        # Neither table is cleared by any reset, so both start unknown.
        self.crossbar = [None] * AXONS
        self.target = [None] * NEURONS
        self.packets = []
        self.fired = {}                # every neuron that fired, by the index of its tick
        self.hold = False
        self.link_stalled = False
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.weight = [[0] * 4 for _ in range(NEURONS)]
        self.leak = [0] * NEURONS
        self.threshold = [0] * NEURONS
        self.membrane = [0] * NEURONS
        self.axon_type = [0] * AXONS
        self.enable = 0
        self.staging = [0] * STAGE_WORDS
        self.xbar_command = None       # not listed among the registers a core reset clears
        self.drop_count = 0
        self.skip_ticks = 0
        self.skip_spikes = 0
        self.row_ops = 0
        self.row_cycles = (0, 0)
        self.tick_cycles = (0, 0)
        self.tick = 0
        self.loaded = False
        self.armed = None
        self.reference = None
        self.ring = [0] * SLOTS
        self.in_progress = None        # (tick, index, fired waiting for its sweep)
        self.pending = None            # (tick, index)
        self.undrained = [0] * TILES
        self.ready = False             # STATUS.READY: the slot clear after reset is done

    def clear_done(self):
        self.ready = True

    # SPIKES

    def window(self, tick, reference=None):
        reference = self.reference if reference is None else reference
        return self.loaded and reference is not None and 1 <= (tick - reference) % SLOTS <= 32

    def spike(self, data):
        axon = data & 0xFF
        tick = (data >> 8) & 0x3F
        if self.window(tick):
            self.ring[tick] |= 1 << axon
            return True
        self.drop_count = (self.drop_count + 1) & WORD_MASK
        return False

    # TICKS

    def next_tick(self):
        """The number that the next tick_in gives N."""
        if self.armed is not None and not self.enable:
            return self.armed
        return (self.tick + 1) % SLOTS

    def tick_in(self, index):
        """One tick_in pulse. Returns what became of it: 'load', 'start', 'pending' or 'pending_skip'."""
        if self.armed is not None and not self.enable:
            assert self.in_progress is None and self.pending is None, "a load while a tick is in progress"
            self.tick = self.armed
            self.armed = None
            self.loaded = True
            self._skip(self.tick)
            return "load"
        self.tick = (self.tick + 1) % SLOTS
        if self.in_progress is None:
            self._start(self.tick, index)
            return "start"
        if self.pending is None:
            self.pending = (self.tick, index)
            return "pending"
        self._skip(self.pending[0])
        self.pending = (self.tick, index)
        return "pending_skip"

    def _read_slot(self, tick):
        self.reference = tick
        # A read during the slot clear after a core reset finds its slot empty. Spikes that the model has accepted
        # meanwhile are still waiting on the link, so the read leaves them in the ring.
        if not self.ready:
            return 0
        word = self.ring[tick]
        self.ring[tick] = 0
        return word

    def _skip(self, tick):
        word = self._read_slot(tick)
        self.skip_ticks = (self.skip_ticks + 1) & WORD_MASK
        self.skip_spikes = (self.skip_spikes + bin(word).count("1")) & WORD_MASK

    def _start(self, tick, index):
        word = self._read_slot(tick)
        if not self.enable:
            self.skip_ticks = (self.skip_ticks + 1) & WORD_MASK
            self.skip_spikes = (self.skip_spikes + bin(word).count("1")) & WORD_MASK
            return
        active = [axon for axon in range(AXONS) if word >> axon & 1]
        for axon in active:
            row = self.crossbar[axon]
            assert row is not None, f"axon {axon} is integrated with an unknown crossbar row"
            kind = self.axon_type[axon]
            for neuron in range(NEURONS):
                if row >> neuron & 1:
                    self.membrane[neuron] = saturate(self.membrane[neuron] + self.weight[neuron][kind])
        count = len(active)
        self.row_ops = count
        self.row_cycles = (count, count) if count in (0, AXONS) else (count, 2 * count + 8)
        low, high = self.tick_cycles
        self.tick_cycles = (max(low, count + 33), max(high, FULL_TICK_CYCLES))
        self.in_progress = (tick, index)
        self._try_sweep()

    def _sweep_possible(self):
        return not self.link_stalled or all(count < 2 for count in self.undrained)

    def _try_sweep(self):
        if self.hold or not self._sweep_possible():
            return False
        tick, index = self.in_progress
        fired = [[] for _ in range(TILES)]
        for neuron in range(NEURONS):
            total = saturate(self.membrane[neuron] + self.leak[neuron])
            if total >= self.threshold[neuron]:
                self.membrane[neuron] = 0
                fired[neuron // TILE_NEURONS].append(neuron)
            else:
                self.membrane[neuron] = total
        for tile in range(TILES):
            for neuron in fired[tile]:
                entry = self.target[neuron]
                assert entry is not None, f"neuron {neuron} fires with an unknown target entry"
                if self.link_stalled:
                    assert entry >> 15 & 1, "a neuron with a disabled target fires while the link stalls"
                if entry >> 15 & 1:
                    self.packets.append(Packet(index, tick, neuron, entry))
            if self.link_stalled and fired[tile]:
                # A vector is taken as undrained only when it holds far more than the buffers ahead of the link.
                assert len(fired[tile]) >= 16, "a partly drained vector under a stalled link is ambiguous"
                self.undrained[tile] += 1
        self.fired[index] = {neuron for group in fired for neuron in group}
        self.in_progress = None
        return True

    def finish(self):
        """The tick in progress has issued its last sweep (used with hold)."""
        hold, self.hold = self.hold, False
        if self.in_progress is not None:
            assert self._try_sweep(), "finish() while the sweep still waits"
        self.hold = hold
        if self.pending is not None:
            tick, index = self.pending
            self.pending = None
            self._start(tick, index)

    def stall_link(self, stalled):
        self.link_stalled = stalled
        if not stalled:
            self.undrained = [0] * TILES
            if self.in_progress is not None and not self.hold:
                self._try_sweep()
                if self.pending is not None:
                    tick, index = self.pending
                    self.pending = None
                    self._start(tick, index)

    # AHB

    def read(self, address):
        if not address_mapped(address):
            return Response(True)
        if address == CTRL:
            return Response(False, self.enable)
        if address == STATUS:
            value = int(self.ready) | int(self.in_progress is not None) << 1 | int(self.pending is not None) << 2
            return Response(False, value | int(self.loaded) << 3)
        if address == TICK:
            return Response(False, self.tick | int(self.armed is not None) << 8)
        if address == DROP_COUNT:
            return Response(False, self.drop_count)
        if address == SKIP_TICKS:
            return Response(False, self.skip_ticks)
        if address == SKIP_SPIKES:
            return Response(False, self.skip_spikes)
        if address == TICK_CYCLES:
            low, high = self.tick_cycles
            return Response(False, low, low, high)
        if address == ROW_OPS:
            return Response(False, self.row_ops)
        if address == ROW_CYCLES:
            low, high = self.row_cycles
            return Response(False, low, low, high)
        if address == XBAR_CMD:
            return Response(False, 0 if self.xbar_command is None else self.xbar_command, None if self.xbar_command is not None else 0,
                            None if self.xbar_command is not None else WORD_MASK)
        if address >> 5 == XBAR_STAGE >> 5:
            return Response(False, self.staging[(address >> 2) & 7])
        if address >> 6 == AXON_TYPE >> 6:
            base = 16 * ((address >> 2) & 15)
            return Response(False, sum(self.axon_type[base + j] << 2 * j for j in range(16)))
        if address >> 10 == TARGET >> 10:
            entry = self.target[(address >> 2) & 255]
            return Response(False, 0 if entry is None else entry)
        neuron = (address >> 5) & 255
        field = (address >> 2) & 7
        if field < 4:
            value = self.weight[neuron][field]
        elif field == LEAK:
            value = self.leak[neuron]
        elif field == THRESHOLD:
            value = self.threshold[neuron]
        else:
            value = self.membrane[neuron]
        return Response(False, value)

    def write(self, address, data):
        data &= WORD_MASK
        if not address_mapped(address):
            return Response(True)
        if address == CTRL:
            self.enable = data & 1
        elif address == TICK:
            self.armed = data & 0x3F
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == SKIP_TICKS:
            self.skip_ticks = 0
        elif address == SKIP_SPIKES:
            self.skip_spikes = 0
        elif address == TICK_CYCLES:
            self.tick_cycles = (0, 0)
        elif address == XBAR_CMD:
            self.xbar_command = data & 0x1FF
            row = data & 0xFF
            if data >> 8 & 1:
                self.crossbar[row] = sum(word << 32 * k for k, word in enumerate(self.staging))
            else:
                assert self.crossbar[row] is not None, f"row {row} is read back before it is written"
                self.staging = [(self.crossbar[row] >> 32 * k) & WORD_MASK for k in range(STAGE_WORDS)]
        elif address >> 5 == XBAR_STAGE >> 5:
            self.staging[(address >> 2) & 7] = data
        elif address >> 6 == AXON_TYPE >> 6:
            base = 16 * ((address >> 2) & 15)
            for j in range(16):
                self.axon_type[base + j] = (data >> 2 * j) & 3
        elif address >> 10 == TARGET >> 10:
            self.target[(address >> 2) & 255] = data
        elif address >> 13 == NEURON >> 13:
            neuron = (address >> 5) & 255
            field = (address >> 2) & 7
            if field < 4:
                self.weight[neuron][field] = signed(data, 9)
            elif field == LEAK:
                self.leak[neuron] = signed(data, 9)
            elif field == THRESHOLD:
                self.threshold[neuron] = signed(data, 20)
        return Response(False)

    def take_packets(self):
        packets, self.packets = self.packets, []
        return packets
