#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

# one BLAS thread keeps the float figures repeatable from run to run
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import farsund_model as fm

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SEED = 1
ANTENNAS = 64
SCALE = 0.5
SYMBOL_LEVEL = 0.5
MAIN_SNR_DB = 10.0
ALT_SNR_DB = 0.0
SAMPLE_VECTORS = 1024
FULL_LOW = -(1 << 15)
FULL_HIGH = (1 << 15) - 1

(STREAM_MAIN, STREAM_ALT, STREAM_FULL, STREAM_ROUND, STREAM_WORKLOAD, STREAM_LOWRATE, STREAM_SECOND,
 STREAM_FULL_VECTORS, STREAM_ROUND_VECTORS, STREAM_TAGS) = range(10)

# weights of the rounding set: wa an odd multiple of 2^16 and wb, wc odd multiples of 2^15,
# so that every blend sum is exact or a tie
ROUND_TABLE = [0x10000, 0x08000, 0x18000, 0x10000, 0x08000, 0x08000, 0x10000, 0x18000, 0x08000]

WIDTHS = {"gram": 32, "weights": 5, "mf": 16, "meta": 4, "sym": 16}


def generator(stream):
    return np.random.default_rng([SEED, stream])


# fixed point

def quantize(values, fraction, bits):
    scaled = np.floor(np.asarray(values, dtype=float) * 2.0 ** fraction + 0.5)
    return np.clip(scaled, -(2 ** (bits - 1)), 2 ** (bits - 1) - 1).astype(np.int64)


def quantize_unsigned(values, fraction, bits):
    scaled = np.floor(np.asarray(values, dtype=float) * 2.0 ** fraction + 0.5)
    return np.clip(scaled, 0, 2 ** bits - 1).astype(np.int64)


def complex_entries(values):
    real = quantize(np.real(values), 15, fm.ENTRY_BITS)
    imag = quantize(np.imag(values), 15, fm.ENTRY_BITS)
    return [(int(re), int(im)) for re, im in zip(real.ravel(), imag.ravel())]


def as_complex(entries, fraction):
    return np.array([re + 1j * im for re, im in entries]) / 2.0 ** fraction


# channel sets

def channel_block(rng, snr_db, upper_bits):
    noise = 10.0 ** (-snr_db / 10.0)
    channel = (rng.standard_normal((ANTENNAS, fm.LAYERS))
               + 1j * rng.standard_normal((ANTENNAS, fm.LAYERS))) / np.sqrt(2.0)
    gram = channel.conj().T @ channel / ANTENNAS + noise / ANTENNAS * np.eye(fm.LAYERS)
    scaled = SCALE * gram
    d = quantize_unsigned(1.0 / np.real(np.diag(scaled)), 14, fm.D_BITS)

    entries = complex_entries(scaled)
    matrix = [entries[fm.LAYERS * k:fm.LAYERS * (k + 1)] for k in range(fm.LAYERS)]
    for k in range(fm.LAYERS):
        matrix[k][k] = fm.diagonal_entry(int(d[k]), int(upper_bits[k]))

    return {"channel": channel, "noise": noise, "scaled": scaled, "matrix": matrix}


def channel_set(stream, snr_db, marked_diagonal):
    rng = generator(stream)
    blocks = []
    for _ in range(fm.BLOCKS):
        if marked_diagonal:
            upper = rng.integers(0, 1 << 14, fm.LAYERS)
        else:
            upper = np.zeros(fm.LAYERS, dtype=np.int64)
        blocks.append(channel_block(rng, snr_db, upper))
    return blocks


def full_scale_set():
    rng = generator(STREAM_FULL)
    corners = [(FULL_LOW, FULL_LOW), (FULL_HIGH, FULL_HIGH), (FULL_LOW, FULL_HIGH), (FULL_HIGH, FULL_LOW)]
    largest = (1 << fm.D_BITS) - 1
    blocks = []
    for index in range(fm.BLOCKS):
        if index < len(corners):
            matrix = [[corners[index]] * fm.LAYERS for _ in range(fm.LAYERS)]
        else:
            parts = rng.choice([FULL_LOW, FULL_HIGH], (fm.LAYERS, fm.LAYERS, 2))
            matrix = [[(int(parts[k, j, 0]), int(parts[k, j, 1])) for j in range(fm.LAYERS)]
                      for k in range(fm.LAYERS)]

        if index == 6:
            d = [int(value) for value in rng.integers(0, largest + 1, fm.LAYERS)]
        elif index == 7:
            d = [largest if k % 2 else 0 for k in range(fm.LAYERS)]
        else:
            d = [largest] * fm.LAYERS
        for k in range(fm.LAYERS):
            matrix[k][k] = fm.diagonal_entry(d[k], (1 << 14) - 1)
        blocks.append({"matrix": matrix})
    return blocks


def rounding_set():
    """Blocks whose residuals and Jacobi products are exact or ties, half of them ties."""
    rng = generator(STREAM_ROUND)
    quarter = 1 << 13
    blocks = []
    for _ in range(fm.BLOCKS):
        matrix = [[(0, 0)] * fm.LAYERS for _ in range(fm.LAYERS)]
        for k in range(fm.LAYERS):
            others = [j for j in range(fm.LAYERS) if j != k]
            for j in rng.choice(others, 3, replace=False):
                parts = rng.choice([-quarter, 0, quarter], 2)
                matrix[k][int(j)] = (int(parts[0]), int(parts[1]))
            d = quarter * int(rng.choice([1, 3, 5, 7]))
            matrix[k][k] = fm.diagonal_entry(d)
        blocks.append({"matrix": matrix})
    return blocks


def rounding_vectors(count):
    rng = generator(STREAM_ROUND_VECTORS)
    vectors = []
    for number in range(count):
        parts = rng.integers(-(1 << 12), 1 << 12, (fm.LAYERS, 2))
        vectors.append({"block": number % fm.BLOCKS, "y": [(int(re), int(im)) for re, im in parts]})
    return vectors


def fixed_matrix(matrix):
    values = np.zeros((fm.LAYERS, fm.LAYERS), dtype=complex)
    for k in range(fm.LAYERS):
        for j in range(fm.LAYERS):
            if j == k:
                values[k, k] = 2.0 ** 14 / fm.diagonal_value(matrix[k][k])
            else:
                values[k, j] = (matrix[k][j][0] + 1j * matrix[k][j][1]) / 2.0 ** 15
    return values


# chebyshev weights

def chebyshev(blocks):
    low, high = np.inf, -np.inf
    for block in blocks:
        values = fixed_matrix(block["matrix"])
        root = np.sqrt(1.0 / np.real(np.diag(values)))
        similar = root[:, None] * values * root[None, :]
        eigen = np.linalg.eigvalsh((similar + similar.conj().T) / 2.0)
        low = min(low, eigen[0])
        high = max(high, eigen[-1])

    # gamma is capped at 1 because the blend takes unsigned weights
    gamma = min(1.0, 2.0 / (low + high))
    rho = max(abs(1.0 - gamma * low), abs(1.0 - gamma * high))
    omegas = [1.0, 1.0 / (1.0 - rho * rho / 2.0)]
    omegas.append(1.0 / (1.0 - rho * rho * omegas[1] / 4.0))

    weights = []
    for omega in omegas:
        weights.extend([omega * gamma, omega * (1.0 - gamma), omega - 1.0])
    table = [int(w) for w in quantize_unsigned(weights, 16, fm.WEIGHT_BITS)]
    return {"low": low, "high": high, "gamma": gamma, "rho": rho,
            "omegas": omegas, "weights": weights, "table": table}


def float_iterations(scaled, y, weights):
    diagonal = np.real(np.diag(scaled))
    off = scaled - np.diag(diagonal)
    previous = np.zeros(fm.LAYERS, dtype=complex)
    older = np.zeros(fm.LAYERS, dtype=complex)
    for iteration in range(fm.ITERATIONS):
        wa, wb, wc = weights[3 * iteration:3 * iteration + 3]
        z = (y - off @ previous) / diagonal
        previous, older = wa * z + wb * previous - wc * older, previous
    return previous


# vectors

def draw_vector(rng, blocks, index):
    block = blocks[index]
    symbols = SYMBOL_LEVEL * (rng.choice([-1.0, 1.0], fm.LAYERS)
                              + 1j * rng.choice([-1.0, 1.0], fm.LAYERS))
    energy = 2.0 * SYMBOL_LEVEL ** 2
    spread = np.sqrt(block["noise"] * energy / 2.0)
    noise = spread * (rng.standard_normal(ANTENNAS) + 1j * rng.standard_normal(ANTENNAS))
    received = block["channel"] @ symbols + noise
    y = SCALE * block["channel"].conj().T @ received / ANTENNAS
    return {"block": index, "symbols": symbols, "y_float": y, "y": complex_entries(y),
            "exact": np.linalg.solve(block["scaled"], y)}


def channel_vectors(stream, blocks, count):
    rng = generator(stream)
    vectors = []
    while len(vectors) < count:
        chunk = min(64, count - len(vectors))
        for index in rng.permutation(np.arange(chunk) % fm.BLOCKS):
            vectors.append(draw_vector(rng, blocks, int(index)))
    return vectors


def full_scale_vectors(count):
    rng = generator(STREAM_FULL_VECTORS)
    vectors = []
    for number in range(count):
        if number == 0:
            y = [(FULL_LOW, FULL_LOW)] * fm.LAYERS
        elif number == 1:
            y = [(FULL_HIGH, FULL_HIGH)] * fm.LAYERS
        else:
            parts = rng.choice([FULL_LOW, FULL_HIGH], (fm.LAYERS, 2))
            y = [(int(re), int(im)) for re, im in parts]
        vectors.append({"block": number % fm.BLOCKS, "y": y})
    return vectors


# sets through the port model

def run_set(matrices_beats, vectors, tags, table):
    model = fm.PortModel()
    model.load_bank(matrices_beats)
    for number, vector in enumerate(vectors):
        release = number == len(vectors) - 1
        model.mf_vector(fm.vector_beats(vector["y"]), tags[number], vector["block"], release, table)
    return model.results


def write_hex(path, values, width):
    path.write_text("".join(f"{value:0{width}x}\n" for value in values))


def write_set(cases, name, vectors, tags, results):
    mf, meta, sym = [], [], []
    for number, vector in enumerate(vectors):
        mf.extend(fm.vector_beats(vector["y"]))
        meta.append(fm.pack_meta(tags[number], vector["block"], number == len(vectors) - 1))
        sym.extend(results[number].beats)
    write_hex(cases / f"mf_{name}.hex", mf, WIDTHS["mf"])
    write_hex(cases / f"meta_{name}.hex", meta, WIDTHS["meta"])
    write_hex(cases / f"sym_{name}.hex", sym, WIDTHS["sym"])


# figures

def clipping(results):
    counts = {"r": 0, "z": 0, "x1": 0, "x2": 0, "x3": 0, "vectors": 0}
    largest = [0, 0, 0]
    for result in results:
        any_clipped = False
        for number, iteration in enumerate(result.iterations):
            counts["r"] += sum(flag for pair in iteration.r_clipped for flag in pair)
            counts["z"] += sum(flag for pair in iteration.z_clipped for flag in pair)
            clipped = sum(flag for pair in iteration.x_clipped for flag in pair)
            counts[f"x{number + 1}"] += clipped
            any_clipped = any_clipped or clipped > 0
            largest[number] = max(largest[number], max(abs(part) for pair in iteration.x for part in pair))
        counts["vectors"] += any_clipped
    return counts, largest


def accuracy(vectors, results, blocks, weights):
    exact = np.concatenate([vector["exact"] for vector in vectors])
    fixed = np.concatenate([as_complex(result.iterations[-1].x, 14) for result in results])
    floating = np.concatenate([float_iterations(blocks[vector["block"]]["scaled"], vector["y_float"], weights)
                               for vector in vectors])
    power = np.sum(np.abs(exact) ** 2)
    decisions = np.concatenate([np.sign(np.real(fixed)) != np.sign(np.real(exact)),
                                np.sign(np.imag(fixed)) != np.sign(np.imag(exact))])
    return {
        "decisions": int(np.sum(decisions)),
        "parts": decisions.size,
        "fixed_db": 10.0 * np.log10(np.sum(np.abs(fixed - exact) ** 2) / power),
        "float_db": 10.0 * np.log10(np.sum(np.abs(floating - exact) ** 2) / power),
        "fixed_float_db": 10.0 * np.log10(np.sum(np.abs(fixed - floating) ** 2) / power),
        "largest_error": max(np.max(np.abs(np.real(fixed - exact))), np.max(np.abs(np.imag(fixed - exact)))),
    }


def tie_counts(results):
    counts = {}
    for result in results:
        for number, iteration in enumerate(result.iterations, 1):
            for stage, ties in (("r", iteration.r_ties), ("z", iteration.z_ties), ("x", iteration.x_ties)):
                for pair in ties:
                    for sign in pair:
                        if sign:
                            key = (stage, number, sign)
                            counts[key] = counts.get(key, 0) + 1
    return counts


def require_ties(results):
    # r(1) equals y exactly, so iteration 1 has no residual tie
    counts = tie_counts(results)
    missing = [f"{stage}({number}) {'+' if sign > 0 else '-'}"
               for stage in "rzx" for number in range(1, fm.ITERATIONS + 1) for sign in (1, -1)
               if (stage, number, sign) not in counts and not (stage == "r" and number == 1)]
    if missing:
        raise RuntimeError("rounding set lacks ties at " + ", ".join(missing))


def percent(count, total):
    return f"{100.0 * count / total:.2f}% ({count} of {total})"


def weight_lines(name, params):
    lines = [f"weights_{name}: eigenvalues of D^-1 A in [{params['low']:.4f}, {params['high']:.4f}], "
             f"gamma {params['gamma']:.4f}, rho {params['rho']:.4f}, "
             f"omega {params['omegas'][0]:.4f} {params['omegas'][1]:.4f} {params['omegas'][2]:.4f}"]
    lines.append("  table " + " ".join(f"{w:05x}" for w in params["table"]))
    return lines


def set_lines(name, results):
    counts, largest = clipping(results)
    values = len(results) * fm.LAYERS * 2
    ties = tie_counts(results)
    tie_text = ", ".join(
        f"{stage} {sum(n for (s, _, sign), n in ties.items() if s == stage and sign > 0)}"
        f"/{sum(n for (s, _, sign), n in ties.items() if s == stage and sign < 0)}"
        for stage in "rzx")
    return [f"{name}: {len(results)} vectors, x clipped at iterations 1, 2, 3: "
            f"{counts['x1']}, {counts['x2']}, {counts['x3']} of {values} values each,",
            f"  z clipped {counts['z']}, r clipped {counts['r']}, vectors with a clipped x {counts['vectors']},",
            f"  rounding ties (positive/negative) {tie_text}"]


def generate(cases):
    cases.mkdir(parents=True, exist_ok=True)

    main_blocks = channel_set(STREAM_MAIN, MAIN_SNR_DB, False)
    alt_blocks = channel_set(STREAM_ALT, ALT_SNR_DB, True)
    full_blocks = full_scale_set()
    round_blocks = rounding_set()
    main_params = chebyshev(main_blocks)
    alt_params = chebyshev(alt_blocks)
    max_table = [(1 << fm.WEIGHT_BITS) - 1] * fm.WEIGHTS

    banks = {}
    for name, blocks in (("main", main_blocks), ("alt", alt_blocks), ("full", full_blocks), ("round", round_blocks)):
        banks[name] = fm.bank_beats([block["matrix"] for block in blocks])
        write_hex(cases / f"gram_{name}.hex", banks[name], WIDTHS["gram"])
    tables = {"main": main_params["table"], "alt": alt_params["table"], "max": max_table, "round": ROUND_TABLE}
    for name, table in tables.items():
        write_hex(cases / f"weights_{name}.hex", table, WIDTHS["weights"])

    sample = channel_vectors(STREAM_WORKLOAD, main_blocks, SAMPLE_VECTORS)
    sets = [
        ("workload", "main", "main", sample[:64]),
        ("saturation", "full", "max", full_scale_vectors(16)),
        ("lowrate", "main", "main", channel_vectors(STREAM_LOWRATE, main_blocks, 8)),
        ("second", "alt", "alt", channel_vectors(STREAM_SECOND, alt_blocks, 16)),
        ("rounding", "round", "round", rounding_vectors(16)),
    ]
    tags = [int(tag) for tag in generator(STREAM_TAGS).permutation(1 << fm.TAG_BITS)]

    listing, set_results = [], {}
    for name, gram, weights, vectors in sets:
        own_tags, tags = tags[:len(vectors)], tags[len(vectors):]
        results = run_set(banks[gram], vectors, own_tags, tables[weights])
        write_set(cases, name, vectors, own_tags, results)
        set_results[name] = results
        if name == "rounding":
            require_ties(results)
        listing.append(f"{name} gram={gram} weights={weights} vectors={len(vectors)}")
    (cases / "sets.txt").write_text("\n".join(listing) + "\n")

    # workload statistics over the larger sample, which starts with the workload set
    sample_model = fm.PortModel()
    sample_model.load_bank(banks["main"])
    for vector in sample:
        sample_model.mf_vector(fm.vector_beats(vector["y"]), 0, vector["block"], False, tables["main"])
    results = sample_model.results
    counts, largest = clipping(results)
    values = len(results) * fm.LAYERS * 2
    error = accuracy(sample, results, main_blocks, main_params["weights"])
    y_parts = np.array([part for vector in sample for entry in vector["y"] for part in entry]) / 2.0 ** 15
    diagonal = np.array([np.real(np.diag(block["scaled"])) for block in main_blocks]).ravel()

    lines = [
        "generated by python3 model/gen_cases.py",
        "",
        f"workload sample: {len(results)} vectors on gram_main with weights_main "
        f"(the first 64 are the workload set)",
        f"channel: {ANTENNAS} antennas, {fm.LAYERS} layers, complex Gaussian, QPSK at +-{SYMBOL_LEVEL} per part, "
        f"{MAIN_SNR_DB:.0f} dB per antenna, A and y scaled by {SCALE}",
        f"diagonal of A: {diagonal.min():.4f} to {diagonal.max():.4f}",
        f"largest |y| part: {np.max(np.abs(y_parts)):.4f}, parts at or above 0.5: "
        f"{percent(int(np.sum(np.abs(y_parts) >= 0.5)), y_parts.size)}",
        f"x clipped at iteration 1: {percent(counts['x1'], values)}",
        f"x clipped at iteration 2: {percent(counts['x2'], values)}",
        f"x clipped at iteration 3: {percent(counts['x3'], values)}",
        f"vectors with a clipped x entry: {percent(counts['vectors'], len(results))}",
        f"z clipped: {percent(counts['z'], 3 * values)}",
        f"r clipped: {percent(counts['r'], 3 * values)}",
        f"largest |x| part at iterations 1, 2, 3: "
        + ", ".join(f"{value / 2.0 ** 14:.4f}" for value in largest),
        f"x(3) against the exact solution: {error['fixed_db']:.2f} dB normalized squared error, "
        f"largest part error {error['largest_error']:.4f}",
        f"sign decisions of x(3) that differ from the exact solution's: "
        f"{percent(error['decisions'], error['parts'])}",
        f"three float iterations against the exact solution: {error['float_db']:.2f} dB",
        f"x(3) against the three float iterations: {error['fixed_float_db']:.2f} dB",
        "",
    ]
    lines.extend(weight_lines("main", main_params))
    lines.extend(weight_lines("alt", alt_params))
    lines.append("weights_max: every weight 3ffff")
    lines.append("weights_round: " + " ".join(f"{w:05x}" for w in ROUND_TABLE))
    lines.append("")
    for name, _, _, _ in sets:
        lines.extend(set_lines(name, set_results[name]))

    text = "\n".join(lines) + "\n"
    (cases / "summary.txt").write_text(text)
    sys.stdout.write(text)


# check of the committed files

def read_hex(path, width, count):
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise ValueError(f"{path.name}: {len(lines)} lines, expected {count}")
    values = []
    for number, line in enumerate(lines, 1):
        if len(line) != width or any(c not in "0123456789abcdef" for c in line):
            raise ValueError(f"{path.name}:{number}: not {width} hex digits: {line!r}")
        values.append(int(line, 16))
    return values


def check(cases):
    failures = 0
    lines = (cases / "sets.txt").read_text().splitlines()
    if not lines:
        raise ValueError("sets.txt lists no set")
    for line in lines:
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"sets.txt: cannot parse {line!r}")
        name = fields[0]
        options = dict(field.split("=", 1) for field in fields[1:])
        count = int(options["vectors"])

        beats = read_hex(cases / f"gram_{options['gram']}.hex", WIDTHS["gram"], 512)
        table = read_hex(cases / f"weights_{options['weights']}.hex", WIDTHS["weights"], fm.WEIGHTS)
        mf = read_hex(cases / f"mf_{name}.hex", WIDTHS["mf"], 8 * count)
        meta = read_hex(cases / f"meta_{name}.hex", WIDTHS["meta"], count)
        sym = read_hex(cases / f"sym_{name}.hex", WIDTHS["sym"], 8 * count)

        model = fm.PortModel()
        model.load_bank(beats)
        for number in range(count):
            tag, block, release = fm.unpack_meta(meta[number])
            model.mf_vector(mf[8 * number:8 * number + 8], tag, block, release, table)
        expected = [data for _, _, data in model.symbol_beats()]
        wrong = [index for index in range(8 * count) if expected[index] != sym[index]]
        if wrong:
            failures += 1
            index = wrong[0]
            print(f"set {name}: {len(wrong)} symbol beats differ, first at line {index + 1}: "
                  f"file {sym[index]:016x}, model {expected[index]:016x}")
        else:
            print(f"set {name}: {count} vectors match")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Farsund-DET test vectors")
    parser.add_argument("--check", action="store_true",
                        help="recompute every set listed in sets.txt and compare with its sym file")
    parser.add_argument("--cases", type=Path, default=CASES, help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    if arguments.check:
        failures = check(arguments.cases)
        print("CHECK PASS" if failures == 0 else f"CHECK FAIL ({failures} sets)")
        return 1 if failures else 0
    generate(arguments.cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
