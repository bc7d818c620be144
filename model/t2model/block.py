# Cycle model of t2_comb_demap
from t2model import numerics as nm
from t2model.logic import logic_and, logic_not, merge, merge_lists
from t2model.mbist import MemoryTest
from t2model.pairbuffer import DEPTH, FLAG_SEQ, PairBuffer
from t2model.qdelay import CHANNELS, ReturnStream
from t2model.ring import RingChain

# Edges from a completion decision (edge k+2) to its results.
CHECK_DELAY = 2
COMBINED_DELAY = 6
# Edges from the Q-delay stage (edge k+2) to the LLR output register (edge k+14).
LLR_DELAY = 12

# SRAM instances: the pair or estimate word that each one holds, and the word bit at its bit 0
SRAM_WORDS = {"sram_p0": ("P", 0), "sram_p1": ("P", 32),
              "sram_e0": ("E", 0), "sram_e1": ("E", 32), "sram_e2": ("E", 64)}

# fields of each stored half in the order of its values: (word bit, width, signed)
HALF_FIELDS = {
    ("P", 0): ((0, 12, True), (12, 12, True), (48, 4, False), (52, 12, False)),
    ("P", 1): ((24, 12, True), (36, 12, True)),
    ("E", 0): ((0, 12, True), (12, 12, True), (24, 12, True), (36, 12, True)),
    ("E", 1): ((48, 12, True), (60, 12, True), (72, 12, True), (84, 12, True)),
}

DATA_OUTPUTS = ("cmb_idx", "cmb_seq", "cmb_chan", "cmb_i", "cmb_q", "cmb_gain",
                "llr_chan", "llr_first", "llr_last", "llr_mod", "llr_data")
STREAM_OUTPUTS = DATA_OUTPUTS + ("cmb_valid", "llr_valid")


# halves as read during a memory test
UNKNOWN_HALVES = {("P", 0): (None, None, None, None), ("P", 1): (None, None),
                  ("E", 0): ((None, None), (None, None)), ("E", 1): ((None, None), (None, None))}


def flag_word(flags):
    """mbist_fail from the flags in macro order, unknown if any flag is."""
    if any(flag is None for flag in flags):
        return None
    return sum(flag << number for number, flag in enumerate(flags))


class ModelError(Exception):
    """A stimulus that the model cannot give a defined result for."""


def default_configuration():
    return [{"m": 0, "miso": 0, "ns": 0} for channel in range(CHANNELS)]


def chain_field(chain, low, width):
    bits = chain[low:low + width]
    if any(bit is None for bit in bits):
        return None
    return sum(bit << position for position, bit in enumerate(bits))


def chain_configuration(chain):
    """Per-channel configuration held in chain[131:0]."""
    configuration = []
    for channel in range(CHANNELS):
        low = 11 * channel
        configuration.append({"m": chain_field(chain, low, 2),
                              "miso": chain_field(chain, low + 2, 1),
                              "ns": chain_field(chain, low + 3, 8)})
    return configuration


class Block:
    """One step() per clk cycle: takes vector line t's inputs and returns cycle t's outputs.

    depth is the number of pairs in the pair buffer and of words in each SRAM: 512 for t2_comb_demap, 1024
    for t2_comb_demap_pb1024. clamp is the LLR range: nm.SYMMETRIC_CLAMP, [-31, 31], the block's, or
    nm.FULL_CLAMP, [-32, 31], which only writes vectors that the testbench must refuse.
    """

    def __init__(self, depth=DEPTH, clamp=nm.DEFAULT_CLAMP):
        nm.llr_lowest(clamp)
        self.clamp = clamp
        self.cycle = 0
        self.previous_ring_clk = 0
        self.ring = RingChain()
        self.pairs = PairBuffer(depth)
        self.depth = depth
        self.returns = ReturnStream()
        self.memory = {}
        self.history = []
        self.memory_test = MemoryTest(words=depth)
        self.test_window = False

        # clk-domain control, unknown until rst_n is asserted
        self.core_known = False
        self.reset_sync = [None, None]
        self.request_sync = [None, None]
        self.request_previous = None
        self.configuration = [{"m": None, "miso": None, "ns": None} for channel in range(CHANNELS)]
        self.flags = [None] * 8
        self.status_flags = [None] * 8
        self.configured = None
        self.clear_pipeline()

        # output registers
        self.outputs = {name: None for name in DATA_OUTPUTS}
        self.outputs["cmb_valid"] = None
        self.outputs["llr_valid"] = None

    def clear_pipeline(self):
        self.cell_register = None
        self.estimate_register = None
        self.return_register = None
        self.pending_pairs = []
        self.combined = {}
        self.llrs = {}

    def status(self):
        """The flags that the last load moved out (0..7) and configured, as the ring's synchronizers sample them."""
        if not self.core_known:
            return [None] * 9
        return list(self.status_flags) + [self.configured]

    def step(self, inputs):
        if inputs.get("scan_en", 0) or inputs.get("test_mode", 0):
            raise ModelError("scan_en and test_mode must be 0 in a functional run")
        outputs = dict(self.outputs)
        outputs["ring_so"] = self.ring.ring_so()
        outputs["mbist_done"] = self.memory_test.done
        outputs["mbist_fail"] = flag_word(self.memory_test.fail)

        # the streams are not defined from a memory test's start to the next rst_n
        if self.test_window:
            outputs.update({name: None for name in STREAM_OUTPUTS})
        self.falling_edge(inputs)
        self.rising_edge(inputs)
        self.cycle += 1
        return outputs

    def falling_edge(self, inputs):
        """Inputs change: asynchronous resets and a ring_clk rising edge."""
        if inputs["rst_n"] == 0:
            self.reset_core()
            self.memory_test.reset()
            if self.test_window:
                self.outputs.update({name: None for name in DATA_OUTPUTS})
            self.test_window = False
        if inputs["ring_rst_n"] == 0:
            self.ring.reset()
        ring_clk = inputs["ring_clk"]
        if ring_clk == 1 and self.previous_ring_clk == 0:
            self.ring.rising_edge(inputs["ring_si"], inputs["ring_upd"], inputs["ring_rst_n"], self.status())
        self.previous_ring_clk = ring_clk

    def reset_core(self):
        """Asynchronous rst_n: every clk-domain control flop, no data register."""
        self.core_known = True
        self.reset_sync = [0, 0]
        self.pairs.reset()
        self.returns.reset()
        self.request_sync = [1, 1]
        self.request_previous = 1
        self.configuration = default_configuration()
        self.flags = [0] * 8
        self.status_flags = [0] * 8
        self.configured = 0
        self.clear_pipeline()
        self.outputs["cmb_valid"] = 0
        self.outputs["llr_valid"] = 0

    def rising_edge(self, inputs):
        """clk rising edge at the end of this cycle."""
        released = self.reset_sync[1]
        if inputs["rst_n"] == 1:
            self.reset_sync = [1, self.reset_sync[0]]
        self.step_memory_test(inputs.get("mbist_start", 0), self.core_known and released == 1)
        if not self.core_known or released == 0:
            return
        edge = self.cycle + 1
        events = set()
        unknown_events = set()

        # cross the update request
        load = logic_and(self.request_sync[1], logic_not(self.request_previous))
        self.request_previous = self.request_sync[1]
        self.request_sync = [self.ring.request, self.request_sync[0]]

        # decide the pair beats
        if self.cell_register is not None or self.estimate_register is not None:
            pair_events, writes, completion = self.pairs.decide(self.cell_register, self.estimate_register)
            events |= pair_events
            if completion is not None:
                self.pending_pairs.append(self.read_pair(completion, edge))
            for write in writes:
                self.write_half(*write)

        # check the stored seq and combine
        waiting = []
        for record in self.pending_pairs:
            if record["check_edge"] != edge:
                waiting.append(record)
                continue
            if record["stored_seq"] is None:
                unknown_events.add(FLAG_SEQ)
                continue
            if record["stored_seq"] != record["seq"]:
                events.add(FLAG_SEQ)
                continue
            self.combine(record, edge)
        self.pending_pairs = waiting

        # rebuild and demap a symbol
        return_events, symbol = self.returns.process(self.return_register)
        events |= return_events
        if symbol is not None:
            self.demap(symbol, edge)

        # update configuration and flags
        self.update_configuration(load, events)
        for bit in unknown_events:
            self.flags[bit] = merge(self.flags[bit], 1)
        if events or load:
            self.history.append((edge, "load" if load else "", sorted(events)))

        # register the east outputs
        combined = self.combined.pop(edge, None)
        self.outputs["cmb_valid"] = 1 if combined is not None else 0
        if combined is not None:
            self.outputs.update(combined)
        llr = self.llrs.pop(edge, None)
        self.outputs["llr_valid"] = 1 if llr is not None else 0
        if llr is not None:
            self.outputs.update(llr)

        # register the west inputs
        self.cell_register = self.input_beat(inputs, "cin_", ("idx", "seq", "chan", "i", "q"))
        self.estimate_register = self.input_beat(inputs, "ein_", ("idx", "seq", "h1_i", "h1_q", "h2_i", "h2_q"))
        if inputs["ret_valid"] or inputs["ret_eob"]:
            self.return_register = {"valid": inputs["ret_valid"], "first": inputs["ret_first"],
                                    "eob": inputs["ret_eob"], "chan": inputs["ret_chan"], "i": inputs["ret_i"],
                                    "q": inputs["ret_q"], "gain": inputs["ret_gain"]}
        else:
            self.return_register = None

    def step_memory_test(self, start, released):
        """Memory test controller; its start hands the arrays to the test until the next rst_n."""
        was_idle = self.memory_test.test_edge is None
        self.memory_test.edge(start, released)
        if was_idle and self.memory_test.test_edge is not None:
            self.test_window = True
            self.memory = {}

    def set_array_fault(self, memory, fault):
        """Put an array fault on one SRAM for the memory test, or remove it with fault None."""
        self.memory_test.set_fault(memory, fault)

    def input_beat(self, inputs, prefix, names):
        if not inputs[prefix + "valid"]:
            return None
        return {name: inputs[prefix + name] for name in names}

    def write_half(self, memory, half, seq, beat):
        """Masked write of one half word at edge k+2."""
        address = seq % self.depth
        if self.test_window:
            return
        if memory == "C":
            if half == 0:
                self.memory[("P", address, 0)] = (beat["i"], beat["q"], beat["chan"], beat["seq"])
            else:
                self.memory[("P", address, 1)] = (beat["i"], beat["q"])
        else:
            self.memory[("E", address, half)] = ((beat["h1_i"], beat["h1_q"]), (beat["h2_i"], beat["h2_q"]))

    def corrupt(self, memory, address, flip):
        """Flip bits of one stored SRAM word between two clock edges.

        memory is the SRAM's instance name and flip a 32-bit mask of that SRAM's bits. A half that was
        never written stays unknown, and a later read of it fails as before.
        """
        if not 0 <= address < self.depth:
            raise ModelError(f"cycle {self.cycle}: {memory} has no word {address}")
        kind, offset = SRAM_WORDS[memory]
        for half in (0, 1):
            value = self.memory.get((kind, address, half))
            if value is None:
                continue
            values = list(value) if kind == "P" else [value[0][0], value[0][1], value[1][0], value[1][1]]
            for number, (low, width, signed) in enumerate(HALF_FIELDS[(kind, half)]):
                mask = (1 << width) - 1
                bits = (values[number] & mask) ^ (((flip << offset) >> low) & mask)
                values[number] = bits - (1 << width) if signed and bits >> (width - 1) else bits
            if kind == "P" and half == 0 and values[2] >= CHANNELS:
                raise ModelError(f"cycle {self.cycle}: a flipped channel tag of {values[2]} has no combined cell")
            if kind == "P":
                self.memory[(kind, address, half)] = tuple(values)
            else:
                self.memory[(kind, address, half)] = ((values[0], values[1]), (values[2], values[3]))

    def read_word(self, memory, address, half, seq):
        if self.test_window:
            return UNKNOWN_HALVES[(memory, half)]
        value = self.memory.get((memory, address, half))
        if value is None:
            raise ModelError(f"cycle {self.cycle}: pair {seq} completes from an unwritten {memory} half {half}")
        return value

    def read_pair(self, completion, edge):
        """Read both SRAM sets at edge k+2; the completing beat's half comes from its register."""
        kind, seq = completion
        address = seq % self.depth
        cell0_i, cell0_q, tag, stored_seq = self.read_word("P", address, 0, seq)
        if kind in ("C", "tie"):
            cell1 = (self.cell_register["i"], self.cell_register["q"])
        else:
            cell1 = self.read_word("P", address, 1, seq)
        carrier0 = self.read_word("E", address, 0, seq)
        if kind in ("E", "tie"):
            beat = self.estimate_register
            carrier1 = ((beat["h1_i"], beat["h1_q"]), (beat["h2_i"], beat["h2_q"]))
        else:
            carrier1 = self.read_word("E", address, 1, seq)
        return {"seq": seq, "stored_seq": stored_seq, "tag": tag, "r0": (cell0_i, cell0_q), "r1": cell1,
                "carrier0": carrier0, "carrier1": carrier1, "check_edge": edge + CHECK_DELAY}

    def combine(self, record, edge):
        """Combine with the MISO enable held in cycle k+3 and schedule both cells."""
        miso = self.configuration[record["tag"]]["miso"]
        cells = [None, None]
        if miso is not None:
            cells = nm.combine_pair(record["r0"], record["r1"], record["carrier0"][0], record["carrier0"][1],
                                    record["carrier1"][0], record["carrier1"][1], miso)
        for index in range(2):
            cell = cells[index] if cells[index] is not None else (None, None, None)
            self.combined[edge + COMBINED_DELAY + index] = {
                "cmb_idx": index, "cmb_seq": record["seq"], "cmb_chan": record["tag"],
                "cmb_i": cell[0], "cmb_q": cell[1], "cmb_gain": cell[2]}

    def demap(self, symbol, edge):
        """Demap with the constellation and noise scale held in cycle k+1."""
        configuration = self.configuration[symbol["chan"]]
        m = configuration["m"]
        ns = configuration["ns"]
        data = None
        if m is not None and ns is not None:
            llrs = nm.demap_symbol(symbol["y_i"], symbol["g_i"], symbol["y_q"], symbol["g_q"], m, ns, self.clamp)
            data = nm.pack_llrs(llrs)
        self.llrs[edge + LLR_DELAY] = {"llr_chan": symbol["chan"], "llr_first": symbol["first"],
                                       "llr_last": symbol["last"], "llr_mod": m, "llr_data": data}

    def update_configuration(self, load, events):
        """Configuration, flags, status flags and configured at this edge, for load 0, 1 or unknown.

        A load takes the configuration from the chain, moves the flags held before the edge into the status
        flags, which the ring's next update reads, and restarts the flags from this cycle's events. Without a
        load the events join the flags. So every event shows in exactly one status.
        """
        chain = self.ring.chain
        outcomes = []
        for value in ([load] if load is not None else [0, 1]):
            if value == 1:
                configuration = chain_configuration(chain)
                status_flags = list(self.flags)
                flags = [1 if bit in events else 0 for bit in range(8)]
                configured = 1
            else:
                configuration = self.configuration
                status_flags = self.status_flags
                flags = [1 if bit in events else flag for bit, flag in enumerate(self.flags)]
                configured = self.configured
            outcomes.append((configuration, flags, status_flags, configured))
        configuration, flags, status_flags, configured = outcomes[0]
        for other_configuration, other_flags, other_status_flags, other_configured in outcomes[1:]:
            configuration = [{key: merge(a[key], b[key]) for key in a}
                             for a, b in zip(configuration, other_configuration)]
            flags = merge_lists(flags, other_flags)
            status_flags = merge_lists(status_flags, other_status_flags)
            configured = merge(configured, other_configured)
        self.configuration = [dict(entry) for entry in configuration]
        self.flags = flags
        self.status_flags = list(status_flags)
        self.configured = configured
