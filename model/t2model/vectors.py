# Vector lines and the stimulus driver
import pathlib

from t2model.block import SRAM_WORDS, Block
from t2model.mbist import ALL_FAULT_KINDS, Fault
from t2model.numerics import DEFAULT_CLAMP
from t2model.pairbuffer import DEPTH

INPUT_FIELDS = (
    ("rst_n", 1), ("ring_rst_n", 1), ("ring_clk", 1), ("ring_si", 1), ("ring_upd", 1),
    ("scan_en", 1), ("test_mode", 1), ("scan_in", 8),
    ("cin_valid", 1), ("cin_idx", 1), ("cin_seq", 12), ("cin_chan", 4), ("cin_i", 12), ("cin_q", 12),
    ("ein_valid", 1), ("ein_idx", 1), ("ein_seq", 12),
    ("ein_h1_i", 12), ("ein_h1_q", 12), ("ein_h2_i", 12), ("ein_h2_q", 12),
    ("ret_valid", 1), ("ret_first", 1), ("ret_eob", 1), ("ret_chan", 4),
    ("ret_i", 14), ("ret_q", 14), ("ret_gain", 12),
    ("sram_fault", 1), ("mbist_start", 1),
)
OUTPUT_FIELDS = (
    ("cmb_valid", 1), ("cmb_idx", 1), ("cmb_seq", 12), ("cmb_chan", 4),
    ("cmb_i", 14), ("cmb_q", 14), ("cmb_gain", 12),
    ("llr_valid", 1), ("llr_chan", 4), ("llr_first", 1), ("llr_last", 1), ("llr_mod", 2),
    ("llr_data", 48), ("ring_so", 1), ("mbist_done", 1), ("mbist_fail", 5),
)
INPUT_BITS = 168
OUTPUT_BITS = 122
IN_DIGITS = 42
OUT_DIGITS = 31
SIGNED_INPUTS = ("cin_i", "cin_q", "ein_h1_i", "ein_h1_q", "ein_h2_i", "ein_h2_q", "ret_i", "ret_q")

# Ring clock: six lines a period unless a driver is given another period, low on the first half of the
# lines (the longer half for an odd period) and high on the rest
RING_PERIOD = 6
CHAIN_BITS = 141

# a run of at least this many ring_clk periods of identical lines is written as one repeat line
REPEAT_LEAST = 2


def pack(fields, values):
    """Pack named fields LSB first; returns (word, care) with unknown fields uncared."""
    word = 0
    care = 0
    position = 0
    for name, width in fields:
        value = values.get(name, 0)
        mask = (1 << width) - 1
        if value is not None:
            word |= (value & mask) << position
            care |= mask << position
        position += width
    return word, care


def field_of(fields, word, name):
    position = 0
    for field_name, width in fields:
        if field_name == name:
            return (word >> position) & ((1 << width) - 1)
        position += width
    raise KeyError(name)


def ring_high(period):
    """The first line of a ring_clk period on which ring_clk is high."""
    return (period + 1) // 2


def ring_period_of(words):
    """Lines between the first two rising edges of ring_clk, or RING_PERIOD with fewer than two."""
    rises = []
    previous = 0
    for line, word in enumerate(words):
        clock = field_of(INPUT_FIELDS, word[0], "ring_clk")
        if clock and not previous:
            rises.append(line)
            if len(rises) == 2:
                return rises[1] - rises[0]
        previous = clock
    return RING_PERIOD


def compact_lines(words, period=RING_PERIOD):
    """Text of the vector lines, with each run of repeated ring_clk periods as one repeat line.

    A run must hold at least REPEAT_LEAST periods of period lines, each equal to the period before it, and
    no marked line. Any period gives the same cycles; the ring_clk period finds the most runs.
    """
    lines = [" ".join(f"{word:0{digits}x}" for word, digits in zip(line, (IN_DIGITS, OUT_DIGITS, OUT_DIGITS))
                      if word is not None)
             for line in words]
    marked = [field_of(INPUT_FIELDS, line[0], "sram_fault") for line in words]
    text = []
    line = 0
    while line < len(lines):
        periods = 0
        if line >= period:
            previous = lines[line - period:line]
            while True:
                low = line + periods * period
                high = low + period
                if high > len(lines) or lines[low:high] != previous or any(marked[low:high]):
                    break
                periods += 1
        if periods >= REPEAT_LEAST:
            text.append(f"repeat {periods} {period}")
            line += periods * period
        else:
            text.append(lines[line])
            line += 1
    return text


def expand(text_lines):
    """Vector words of every cycle from the lines of a vector file."""
    words = []
    for text in text_lines:
        parts = text.split()
        if parts[0] == "repeat":
            periods, period = int(parts[1]), int(parts[2])
            words.extend(words[-period:] * periods)
        else:
            words.append(tuple(int(part, 16) for part in parts))
    return words


def unpack(fields, word, signed=()):
    """Split a word into named fields LSB first; the fields named in signed are two's complement."""
    values = {}
    position = 0
    for name, width in fields:
        value = (word >> position) & ((1 << width) - 1)
        if name in signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
        position += width
    return values


def idle_inputs():
    values = {name: 0 for name, width in INPUT_FIELDS}
    values["rst_n"] = 1
    values["ring_rst_n"] = 1
    values["ring_upd"] = 1
    return values


class Driver:
    """Runs the block model line by line and keeps the vector lines.

    The ring master runs from a queue of (ring_si, ring_upd) values, one per ring_clk period,
    changed on the line where ring_clk falls; with the queue empty ring_upd stays high. A ring_clk
    period lasts ring_period lines, and ring_clk rises on line ring_high of each. depth is the pair
    buffer's depth, 512 or 1024, and clamp the block's LLR clamp.
    """

    def __init__(self, ring_period=RING_PERIOD, depth=DEPTH, clamp=DEFAULT_CLAMP):
        if ring_period < 2:
            raise ValueError(f"a ring_clk period of {ring_period} lines has no low and high line")
        self.ring_period = ring_period
        self.ring_high = ring_high(ring_period)
        self.depth = depth
        self.block = Block(depth, clamp)
        self.lines = []
        self.log = []
        self.inputs = idle_inputs()
        self.ring_queue = []
        self.ring_rst_n = 1
        self.rst_n = 1
        self.mbist_start = 0
        self.repeat = None
        self.repeat_index = 0
        self.fault = None
        self.array_faults = []
        self.faults = []

    @property
    def cycle(self):
        return len(self.lines)

    def ring_phase(self, line=None):
        return (self.cycle if line is None else line) % self.ring_period

    def ring_shift(self, value, bits=CHAIN_BITS):
        """Queue a shift of value's bits, bit bits-1 first, so that chain[i] ends at value bit i."""
        for position in reversed(range(bits)):
            self.ring_queue.append(((value >> position) & 1, 0))

    def ring_update(self, periods=2):
        self.ring_queue.extend([(0, 1)] * periods)

    def ring_busy(self):
        return bool(self.ring_queue)

    def repeat_updates(self, configurations):
        """Keep the ring master busy: shift and update each configuration in turn."""
        self.repeat = configurations
        self.repeat_index = 0

    def stop_updates(self):
        self.repeat = None

    def update_line(self):
        """Line of the ring_clk rising edge that will see the next queued rise of ring_upd."""
        line = self.cycle
        for ring_si, ring_upd in self.ring_queue:
            line += (self.ring_period - self.ring_phase(line)) % self.ring_period
            if ring_upd == 1:
                return line + self.ring_high
            line += self.ring_period
        return None

    def corrupt(self, memory, address, flip, modelled=True):
        """Flip bits of one stored SRAM word on the next line, after its rising edge and before the next.

        With modelled False the line is marked and listed but the model keeps the word, which gives
        expected outputs that the testbench must refuse.
        """
        if memory not in SRAM_WORDS or not 0 <= address < self.depth or not 0 < flip < (1 << 32):
            raise ValueError(f"line {self.cycle}: no fault {memory} {address} {flip:x}")
        self.fault = (memory, address, flip, modelled)

    def array_fault(self, memory, fault):
        """Put an array fault on one SRAM from the next line on, or take it off with fault None.

        The fault acts on the memory test's writes in the model and in the testbench's SRAM model.
        """
        if memory not in SRAM_WORDS or (fault is not None and fault.kind not in ALL_FAULT_KINDS):
            raise ValueError(f"line {self.cycle}: no array fault {memory} {fault}")
        if fault is not None:
            Fault(fault.kind, fault.address, fault.bit, fault.value, self.depth)
        self.array_faults.append((memory, fault))

    def tick(self, cell=None, estimate=None, ret=None):
        """One vector line: beats are dicts of port fields without their prefix."""
        values = dict(self.inputs)
        phase = self.ring_phase()
        values["ring_clk"] = 1 if phase >= self.ring_high else 0

        # change the ring inputs only while ring_clk is low
        if phase == 0 and not self.ring_queue and self.repeat is not None:
            self.ring_shift(configuration_word(self.repeat[self.repeat_index % len(self.repeat)]))
            self.ring_update(2)
            self.repeat_index += 1
        if phase == 0 and self.ring_queue:
            values["ring_si"], values["ring_upd"] = self.ring_queue.pop(0)
        if phase < self.ring_high:
            values["ring_rst_n"] = self.ring_rst_n
        if self.rst_n == 0 and self.inputs["rst_n"] == 1 and values["ring_clk"] and phase == self.ring_high:
            raise ValueError(f"line {self.cycle}: rst_n must not fall on a line where ring_clk rises")
        values["rst_n"] = self.rst_n
        values["mbist_start"] = self.mbist_start

        # place the beats
        for prefix, beat, fields in (("cin_", cell, ("idx", "seq", "chan", "i", "q")),
                                     ("ein_", estimate, ("idx", "seq", "h1_i", "h1_q", "h2_i", "h2_q"))):
            values[prefix + "valid"] = 1 if beat is not None else 0
            for name in fields:
                values[prefix + name] = beat[name] if beat is not None else 0
        values["ret_valid"] = 0
        values["ret_eob"] = 0
        for name in ("first", "chan", "i", "q", "gain"):
            values["ret_" + name] = 0
        if ret is not None:
            for name, value in ret.items():
                values["ret_" + name] = value

        # mark the line of a stored-data fault
        values["sram_fault"] = 0
        if self.fault is not None:
            memory, address, flip, modelled = self.fault
            values["sram_fault"] = 1
            if modelled:
                self.block.corrupt(memory, address, flip)
            self.faults.append((self.cycle, memory, address, flip))
            self.fault = None
        for memory, fault in self.array_faults:
            values["sram_fault"] = 1
            self.block.set_array_fault(memory, fault)
            if fault is None:
                self.faults.append((self.cycle, memory, "off"))
            else:
                self.faults.append((self.cycle, memory, fault.kind, fault.address, fault.bit, fault.value))
        self.array_faults = []

        # run the model
        outputs = self.block.step(values)
        in_word, in_care = pack(INPUT_FIELDS, values)
        out_word, out_care = pack(OUTPUT_FIELDS, outputs)
        self.lines.append((in_word, out_word, out_care))
        self.log.append(outputs)
        self.inputs = values
        return outputs

    def ticks(self, count):
        for cycle in range(count):
            self.tick()

    def wait_ring(self):
        while self.ring_queue:
            self.tick()

    def write(self, path_vec, path_len):
        with open(path_vec, "w") as handle:
            for text in compact_lines(self.lines, self.ring_period):
                handle.write(text + "\n")
        with open(path_len, "w") as handle:
            handle.write(f"{len(self.lines)}\n")

        # list the faults of the marked lines, or remove an old list
        path_faults = pathlib.Path(path_vec).with_suffix(".evt")
        if not self.faults:
            path_faults.unlink(missing_ok=True)
            return
        with open(path_faults, "w") as handle:
            for fault in self.faults:
                handle.write(event_text(fault) + "\n")


def event_text(fault):
    """One line of NAME.evt: a stored-data flip, an array fault put on, or an array fault taken off."""
    if len(fault) == 4:
        line, memory, address, flip = fault
        return f"{line} {memory} {address:03x} {flip:08x}"
    if len(fault) == 3:
        return f"{fault[0]} {fault[1]} off"
    line, memory, kind, address, bit, value = fault
    return f"{line} {memory} {kind} {address:03x} {bit} {value}"


def configuration_word(channels, status=0):
    """Chain value for a list of twelve (m, miso, ns) tuples."""
    value = 0
    for channel, (m, miso, ns) in enumerate(channels):
        value |= (m | (miso << 2) | (ns << 3)) << (11 * channel)
    return value | (status << 132)
