# Memory test of the five SRAMs
import random

# words of each macro: the block's 512, or the 1024 of t2_comb_demap_pb1024
WORDS = 512
WORD_BITS = 32
ALL_BITS = (1 << WORD_BITS) - 1
EVEN_BITS = 0x55555555
ODD_BITS = 0xAAAAAAAA

# macros in the order of the fail flags
MACROS = ("sram_p0", "sram_p1", "sram_e0", "sram_e1", "sram_e2")

ELEMENT_CYCLES = 2 * WORDS
BACKGROUNDS = 2

# elements of one background: direction, slot 0, slot 1
# An operation is ("write", value, mask) or ("read", expected), where expected is 0 or 1 for D(v),
# "mixed" for E = (D(1) AND M) OR (D(0) AND NOT M) and "crossed" for F = (D(0) AND M) OR (D(1) AND NOT M).
ELEMENTS = (
    ("up", None, ("write", 0, ALL_BITS)),
    ("up", ("read", 0), ("write", 1, ALL_BITS)),
    ("up", ("read", 1), ("write", 0, ALL_BITS)),
    ("down", ("read", 0), ("write", 1, ALL_BITS)),
    ("down", ("read", 1), ("write", 0, ALL_BITS)),
    ("up", ("read", 0), None),
    ("up", ("write", 1, EVEN_BITS), ("read", "mixed")),
    ("up", ("write", 0, ODD_BITS), ("read", "mixed")),
    ("up", ("write", 1, ODD_BITS), ("read", 1)),
    ("up", ("write", 0, EVEN_BITS), ("read", "crossed")),
    ("up", ("write", 1, ODD_BITS), ("read", "crossed")),
)
STEPS = BACKGROUNDS * len(ELEMENTS) * ELEMENT_CYCLES

# edges after the start edge (edge 0)
FIRST_STEP_EDGE = 1
PERFORM_DELAY = 3
COMPARE_DELAY = 5
LENGTH = STEPS - 1 + COMPARE_DELAY

# fault kinds
STUCK = "stuck"
COUPLE_ADDRESS = "couple_address"
COUPLE_BIT = "couple_bit"
COUPLE_FALL = "couple_fall"
MASK = "mask"
ALIAS = "alias"

# the kinds of one cell, which mbist_faults draws in every macro, and every kind with the decoder's alias
FAULT_KINDS = (STUCK, COUPLE_ADDRESS, COUPLE_BIT, COUPLE_FALL, MASK)
ALL_FAULT_KINDS = FAULT_KINDS + (ALIAS,)


def address_bits(words):
    """Address width of a macro of words words."""
    return words.bit_length() - 1


def length_of(words=WORDS, elements=ELEMENTS):
    """Edges from the start edge to the rise of mbist_done."""
    return BACKGROUNDS * len(elements) * 2 * words - 1 + COMPARE_DELAY


def data_word(background, value, address):
    """D(b, v, a): solid for background 0, checkerboard for background 1."""
    if background == 0:
        return ALL_BITS if value else 0
    return ODD_BITS if value ^ (address & 1) else EVEN_BITS


def expected_word(background, expected, address):
    if expected == "mixed":
        return (data_word(background, 1, address) & EVEN_BITS) | (data_word(background, 0, address) & ODD_BITS)
    if expected == "crossed":
        return (data_word(background, 0, address) & EVEN_BITS) | (data_word(background, 1, address) & ODD_BITS)
    return data_word(background, expected, address)


def operation(step, elements=ELEMENTS, words=WORDS):
    """Operation of step s: (element, address, op), with op None for an empty slot."""
    element_cycles = 2 * words
    per_background = len(elements) * element_cycles
    background = step // per_background
    element = (step % per_background) // element_cycles
    position = step % element_cycles
    address_step = position // 2
    slot = position % 2
    direction = elements[element][0]
    address = address_step if direction == "up" else words - 1 - address_step
    op = elements[element][1 + slot]
    return background * len(elements) + element, background, address, op


class Fault:
    """One array fault in a macro of words words, acting at the write edge.

    stuck: bit of word address holds value. couple_address and couple_bit: a write that takes bit of word
    address from 0 to 1 sets the victim, the same bit of address + 1 or bit + 1 of the same word, to value.
    couple_fall: a write that takes bit of word address from 1 to 0 sets the same bit of address + 1 to value.
    mask: bit of word address is written from the data whatever its mask bit.
    alias: a write of word address also writes, with the same data and mask, the word whose address differs
    from it in address bit bit alone; value is not used.
    """

    def __init__(self, kind, address, bit, value=0, words=WORDS):
        if kind not in ALL_FAULT_KINDS:
            raise ValueError(f"no fault kind {kind}")
        if not 0 <= address < words or not 0 <= bit < WORD_BITS or value not in (0, 1):
            raise ValueError(f"no fault at word {address} bit {bit} value {value}")
        if kind in (COUPLE_ADDRESS, COUPLE_FALL) and address == words - 1:
            raise ValueError("the last word has no next address")
        if kind == ALIAS and bit >= address_bits(words):
            raise ValueError(f"a macro of {words} words has no address bit {bit}")
        if kind == COUPLE_BIT and bit == WORD_BITS - 1:
            raise ValueError("the last bit has no next bit")
        self.kind = kind
        self.address = address
        self.bit = bit
        self.value = value

    def __repr__(self):
        return f"Fault({self.kind}, {self.address}, {self.bit}, {self.value})"


class Array:
    """One macro's words, with the faults that act on its writes."""

    def __init__(self, words):
        self.words = list(words)
        self.faults = []

    def write(self, address, data, mask):
        """Masked write at one edge, with the faults applied to the result."""
        old = self.words[address]
        new = (old & ~mask & ALL_BITS) | (data & mask)
        for fault in self.faults:
            if fault.address != address:
                continue
            bit = 1 << fault.bit
            if fault.kind == MASK:
                new = (new & ~bit) | (data & bit)
        self.words[address] = new
        for fault in self.faults:
            if fault.address != address:
                continue
            if fault.kind == ALIAS:
                other = address ^ (1 << fault.bit)
                self.words[other] = (self.words[other] & ~mask & ALL_BITS) | (data & mask)
                continue
            bit = 1 << fault.bit
            rise = not old & bit and new & bit
            fall = old & bit and not new & bit
            if (fault.kind in (COUPLE_ADDRESS, COUPLE_BIT) and rise) or (fault.kind == COUPLE_FALL and fall):
                if fault.kind in (COUPLE_ADDRESS, COUPLE_FALL):
                    victim_address, victim = address + 1, bit
                else:
                    victim_address, victim = address, bit << 1
                word = self.words[victim_address]
                self.words[victim_address] = (word | victim) if fault.value else (word & ~victim)
        for fault in self.faults:
            if fault.kind == STUCK and fault.address == address:
                bit = 1 << fault.bit
                self.words[address] = (self.words[address] | bit) if fault.value else (self.words[address] & ~bit)

    def read(self, address):
        return self.words[address]


def random_image(seed=1, words=WORDS):
    """A fixed pseudo-random content of the five arrays."""
    draw = random.Random(seed)
    return {macro: [draw.getrandbits(WORD_BITS) for address in range(words)] for macro in MACROS}


class MemoryTest:
    """Controller and arrays, stepped once per clk edge.

    edge() takes the start input and whether the core is released, and returns nothing; done and fail
    hold the output registers after the edge.
    """

    def __init__(self, image=None, elements=ELEMENTS, words=WORDS):
        image = image if image is not None else random_image(words=words)
        if any(len(image[macro]) != words for macro in MACROS):
            raise ValueError(f"the image does not hold {words} words in each macro")
        self.words = words
        self.arrays = {macro: Array(image[macro]) for macro in MACROS}
        self.elements = elements
        self.steps = BACKGROUNDS * len(elements) * 2 * words
        self.length = length_of(words, elements)
        self.start_input = None
        self.start_previous = None
        self.reset()
        self.done = None
        self.fail = [None] * len(MACROS)

    def reset(self):
        """rst_n: the test is abandoned, done and the flags read 0."""
        self.test_edge = None
        self.pending_fails = {}
        self.done = 0
        self.fail = [0] * len(MACROS)

    def set_fault(self, macro, fault):
        """Put one fault on a macro, or none with fault None."""
        if fault is not None:
            Fault(fault.kind, fault.address, fault.bit, fault.value, self.words)
        self.arrays[macro].faults = [] if fault is None else [fault]

    def edge(self, start, released):
        """One clk rising edge; start is mbist_start as applied in the cycle before it."""
        start_taken = (released and self.test_edge is None and self.start_input == 1
                       and self.start_previous == 0)

        # capture the start input, ungated and without reset; rst_n holds its previous value at 1
        self.start_previous = self.start_input if released else 1
        self.start_input = start
        if not released:
            return

        # step a running test
        if self.test_edge is not None:
            self.test_edge += 1
            self.perform(self.test_edge)
        elif start_taken:
            self.test_edge = FIRST_STEP_EDGE
            self.done = 0
            self.fail = [0] * len(MACROS)
            self.pending_fails = {}

    def perform(self, test_edge):
        """Operations at this edge of the test: one array operation, flag rises and the end."""
        step = test_edge - PERFORM_DELAY
        if 0 <= step < self.steps:
            element, background, address, op = operation(step, self.elements, self.words)
            if op is not None and op[0] == "write":
                data = data_word(background, op[1], address)
                for array in self.arrays.values():
                    array.write(address, data, op[2])
            elif op is not None:
                expected = expected_word(background, op[1], address)
                for number, macro in enumerate(MACROS):
                    if self.arrays[macro].read(address) != expected:
                        self.pending_fails.setdefault(test_edge + COMPARE_DELAY - PERFORM_DELAY, []).append(number)
        for number in self.pending_fails.pop(test_edge, []):
            self.fail[number] = 1
        if test_edge == self.length:
            self.done = 1
            self.test_edge = None


def run_test(faults=(), image=None, elements=ELEMENTS, words=WORDS):
    """One whole test from a start edge; returns (done edge, {macro number: flag rise edge})."""
    test = MemoryTest(image, elements, words)
    for macro, fault in faults:
        test.set_fault(macro, fault)
    test.edge(0, True)
    test.edge(1, True)
    edge = 0
    rises = {}
    while not test.done:
        test.edge(1, True)
        edge += 1
        for number, flag in enumerate(test.fail):
            if flag and number not in rises:
                rises[number] = edge
        if edge > 2 * test.length:
            raise RuntimeError("the test does not end")
    return edge, rises
