from collections import namedtuple

LAYERS = 16
PAIRS = 8
BEATS = 8
BLOCKS = 8
ITERATIONS = 3

ENTRY_BITS = 16
D_BITS = 18
WEIGHT_BITS = 18
ACC_BITS = 40
R_BITS = 24
Z_BITS = 18
X_BITS = 16
BLEND_BITS = 40

TAG_BITS = 12
WEIGHTS = 9

Iteration = namedtuple("Iteration", "r z x r_clipped z_clipped x_clipped r_ties z_ties x_ties")
Result = namedtuple("Result", "tag block beats iterations")


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tie_sign(value, shift):
    if value & ((1 << shift) - 1) != 1 << (shift - 1):
        return 0
    return -1 if value < 0 else 1


def _round_saturate(value, shift, bits):
    rounded = round_shift(value, shift)
    result = saturate(rounded, bits)
    return result, result != rounded, tie_sign(value, shift)


def _require_width(value, bits, what):
    if not fits_signed(value, bits):
        raise ArithmeticError(f"{what} {value} does not fit {bits} bits")


# stages, per real or imaginary part

def complex_product(a, x):
    return (a[0] * x[0] - a[1] * x[1], a[0] * x[1] + a[1] * x[0])


def residual(y, products):
    return _round_saturate((y << 14) - products, 14, R_BITS)


def jacobi(d, r):
    return _round_saturate(d * r, 14, Z_BITS)


def blend(wa, wb, wc, z, x1, x2):
    total = wa * z + ((wb * x1) << 1) - ((wc * x2) << 1)
    _require_width(total, BLEND_BITS, "blend sum")
    return _round_saturate(total, 17, X_BITS)


# entries and vectors

def pack_entry(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


def unpack_entry(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def diagonal_entry(d, upper=0):
    """Entry of a diagonal slot: d_k in bits 17:0, ignored bits 31:18 set to upper."""
    if not 0 <= d < (1 << D_BITS) or not 0 <= upper < (1 << 14):
        raise ValueError("d_k or upper bits out of range")
    return unpack_entry((upper << D_BITS) | d)


def diagonal_value(entry):
    return pack_entry(entry) & ((1 << D_BITS) - 1)


def pack_pair(first, second):
    return (pack_entry(second) << 32) | pack_entry(first)


def unpack_pair(word):
    return (unpack_entry(word & 0xFFFFFFFF), unpack_entry(word >> 32))


def vector_beats(vector):
    """Eight 64-bit beats of an MF or symbol vector, column pair order."""
    return [pack_pair(vector[2 * p], vector[2 * p + 1]) for p in range(PAIRS)]


def beats_vector(beats):
    vector = []
    for word in beats:
        vector.extend(unpack_pair(word))
    return vector


def pack_meta(tag, block, release):
    return (int(bool(release)) << 15) | (block << 12) | tag


def unpack_meta(word):
    return (word & 0xFFF, (word >> 12) & 7, bool(word >> 15))


# gram words

def gram_address(block, pair, beat):
    return (block << 6) | (pair << 3) | beat


def block_beats(matrix):
    """64 beats of one Gram block, indexed {pair, beat}: beat b holds rows 2b and 2b+1."""
    beats = []
    for pair in range(PAIRS):
        for beat in range(BEATS):
            low = pack_pair(matrix[2 * beat][2 * pair], matrix[2 * beat][2 * pair + 1])
            high = pack_pair(matrix[2 * beat + 1][2 * pair], matrix[2 * beat + 1][2 * pair + 1])
            beats.append((high << 64) | low)
    return beats


def beats_block(beats):
    matrix = [[None] * LAYERS for _ in range(LAYERS)]
    for pair in range(PAIRS):
        for beat in range(BEATS):
            word = beats[(pair << 3) | beat]
            for half in range(2):
                first, second = unpack_pair(word >> (64 * half))
                matrix[2 * beat + half][2 * pair] = first
                matrix[2 * beat + half][2 * pair + 1] = second
    return matrix


def bank_beats(matrices):
    """512 beats of a full bank load, indexed by gram_addr."""
    beats = []
    for matrix in matrices:
        beats.extend(block_beats(matrix))
    return beats


def bank_matrices(beats):
    return [beats_block(beats[64 * block:64 * (block + 1)]) for block in range(BLOCKS)]


# weight table

def weight_bytes(table):
    """Ring register bytes 0x00 to 0x1A of a table of nine weights."""
    data = []
    for weight in table:
        data.extend([weight & 0xFF, (weight >> 8) & 0xFF, (weight >> 16) & 0x03])
    return data


def bytes_table(data):
    return [data[3 * w] | (data[3 * w + 1] << 8) | ((data[3 * w + 2] & 0x03) << 16)
            for w in range(WEIGHTS)]


def iteration_weights(table, iteration):
    base = 3 * (iteration - 1)
    return table[base], table[base + 1], table[base + 2]


# detection

def _check_inputs(gram, y, table):
    if len(gram) != LAYERS or any(len(row) != LAYERS for row in gram):
        raise ValueError("Gram block must be 16 x 16")
    if len(y) != LAYERS:
        raise ValueError("y must have 16 entries")
    if len(table) != WEIGHTS:
        raise ValueError("weight table must have nine weights")
    for k in range(LAYERS):
        for j in range(LAYERS):
            if j != k and not all(fits_signed(part, ENTRY_BITS) for part in gram[k][j]):
                raise ValueError(f"A[{k}][{j}] is not Q1.15")
        if not all(fits_signed(part, ENTRY_BITS) for part in y[k]):
            raise ValueError(f"y[{k}] is not Q1.15")
    if not all(0 <= weight < (1 << WEIGHT_BITS) for weight in table):
        raise ValueError("weights must be 18-bit unsigned")


def detect(gram, y, table):
    """Three iterations on one subcarrier; returns an Iteration record per iteration."""
    _check_inputs(gram, y, table)
    d = [diagonal_value(gram[k][k]) for k in range(LAYERS)]
    zero = [(0, 0)] * LAYERS
    previous = zero
    older = zero
    iterations = []

    for iteration in range(1, ITERATIONS + 1):
        wa, wb, wc = iteration_weights(table, iteration)
        values = {"r": [], "z": [], "x": []}
        clipped = {"r": [], "z": [], "x": []}
        ties = {"r": [], "z": [], "x": []}

        for k in range(LAYERS):
            lanes = [[0, 0], [0, 0]]
            for j in range(LAYERS):
                if j == k:
                    continue
                product = complex_product(gram[k][j], previous[j])
                lanes[j % 2][0] += product[0]
                lanes[j % 2][1] += product[1]
            for lane in lanes:
                for part in lane:
                    _require_width(part, ACC_BITS, "accumulator")

            stages = {"r": [], "z": [], "x": []}
            for part in range(2):
                stages["r"].append(residual(y[k][part], lanes[0][part] + lanes[1][part]))
                r = stages["r"][-1][0]
                stages["z"].append(jacobi(d[k], r))
                z = stages["z"][-1][0]
                stages["x"].append(blend(wa, wb, wc, z, previous[k][part], older[k][part]))

            for name, results in stages.items():
                values[name].append(tuple(result[0] for result in results))
                clipped[name].append(tuple(result[1] for result in results))
                ties[name].append(tuple(result[2] for result in results))

        iterations.append(Iteration(values["r"], values["z"], values["x"],
                                    clipped["r"], clipped["z"], clipped["x"],
                                    ties["r"], ties["z"], ties["x"]))
        older = previous
        previous = values["x"]

    return iterations


# port-level model

EMPTY, LOADING, FULL, IN_USE, RELEASED = "EMPTY", "LOADING", "FULL", "IN_USE", "RELEASED"


class PortError(Exception):
    pass


class Bank:
    def __init__(self):
        self.state = EMPTY
        self.beats = [None] * (BLOCKS * PAIRS * BEATS)


class PortModel:
    """Untimed model of the Gram, MF and symbol ports.

    Calls are taken as the order in which the ports accept transfers. A call
    that the block could not accept at that point (gram_ready or beat 7 held
    low by the bank states) raises PortError. A RELEASED bank is taken as
    EMPTY when the load side next needs it, since the block only delays
    the load until the bank's reads are done. Resets are not modelled.
    """

    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.load_side = 0
        self.compute_side = 0
        self.waiting = True
        self.even = None
        self.expected_beat = 0
        self.partial = []
        self.results = []

    def gram_beat(self, address, data, last=False):
        bank = self.banks[self.load_side]
        if bank.state == RELEASED:
            bank.state = EMPTY
        if bank.state not in (EMPTY, LOADING):
            raise PortError(f"gram_ready is low: bank {self.load_side} is {bank.state}")

        if self.waiting:
            if address != 0:
                return
            self.waiting = False
            self.even = None
            bank.state = LOADING

        if address % 2 == 0:
            self.even = (address, data)
        else:
            if self.even is not None and self.even[0] == address - 1:
                bank.beats[address - 1] = self.even[1]
                bank.beats[address] = data
            self.even = None

        if last:
            self.even = None
            bank.state = FULL
            self.load_side ^= 1
            self.waiting = True

    def load_bank(self, beats):
        """Full load of 512 beats in address order, gram_last on the last."""
        for address, data in enumerate(beats):
            self.gram_beat(address, data, address == len(beats) - 1)

    def mf_beat(self, beat, data, tag, block, release, table):
        if beat == 0:
            self.partial = [data]
            self.expected_beat = 1
            return
        if beat != self.expected_beat:
            self.partial = []
            self.expected_beat = 0
            return
        self.partial.append(data)
        self.expected_beat = (beat + 1) % BEATS
        if beat == BEATS - 1:
            self._admit(self.partial, tag, block, release, table)
            self.partial = []

    def mf_vector(self, beats, tag, block, release, table):
        for beat, data in enumerate(beats):
            self.mf_beat(beat, data, tag, block, release, table)

    def _admit(self, beats, tag, block, release, table):
        bank = self.banks[self.compute_side]
        if bank.state not in (FULL, IN_USE):
            raise PortError(f"beat 7 waits: bank {self.compute_side} is {bank.state}")
        words = bank.beats[64 * block:64 * (block + 1)]
        if any(word is None for word in words):
            raise PortError(f"block {block} of bank {self.compute_side} was never fully loaded")

        iterations = detect(beats_block(words), beats_vector(beats), table)
        self.results.append(Result(tag, block, vector_beats(iterations[-1].x), iterations))

        if release:
            bank.state = RELEASED
            self.compute_side ^= 1
        else:
            bank.state = IN_USE

    def symbol_beats(self):
        """Expected symbol beats in output order, as (tag, beat, data)."""
        return [(result.tag, beat, data)
                for result in self.results
                for beat, data in enumerate(result.beats)]
