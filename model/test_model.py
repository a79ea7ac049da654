import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import farsund_model as fm

MODEL = Path(__file__).resolve().parent


def expect_error(error, call, *arguments):
    try:
        call(*arguments)
    except error:
        return
    raise AssertionError(f"{call.__name__} accepted {arguments}")


# rounding and saturation

def test_round_ties():
    assert fm.round_shift(1, 1) == 1
    assert fm.round_shift(-1, 1) == 0
    assert fm.round_shift(3, 1) == 2
    assert fm.round_shift(-3, 1) == -1
    assert fm.round_shift(0x2000, 14) == 1
    assert fm.round_shift(-0x2000, 14) == 0
    assert fm.round_shift(0x1FFF, 14) == 0
    assert fm.round_shift(-0x2001, 14) == -1
    assert fm.round_shift(-0x30000, 17) == -1
    assert fm.tie_sign(-0x30000, 17) == -1
    assert fm.tie_sign(0x30000, 17) == 1
    assert fm.tie_sign(0x30001, 17) == 0


def test_saturation_limits():
    assert fm.saturate(32767, 16) == 32767
    assert fm.saturate(32768, 16) == 32767
    assert fm.saturate(-32768, 16) == -32768
    assert fm.saturate(-32769, 16) == -32768
    assert fm.jacobi(0x3FFFF, 1 << 20) == (131071, True, 0)
    assert fm.jacobi(0x3FFFF, -(1 << 20)) == (-131072, True, 0)
    assert fm.jacobi(0x4000, 131071) == (131071, False, 0)
    assert fm.blend(0x3FFFF, 0, 0, 131071, 0, 0)[:2] == (32767, True)
    assert fm.blend(0x3FFFF, 0, 0, -131072, 0, 0)[:2] == (-32768, True)
    assert fm.blend(0x10000, 0, 0, 65533, 0, 0) == (32767, False, 1)
    assert fm.blend(0x10000, 0, 0, 65535, 0, 0) == (32767, True, 1)


def test_widths_hold():
    worst = 2 * (1 << 30)
    assert fm.fits_signed(8 * worst, fm.ACC_BITS)
    residual = (1 << 29) + 15 * worst
    assert fm.residual(-(1 << 15), residual)[:2] == (-fm.round_shift(residual + (1 << 29), 14), False)
    assert fm.fits_signed(fm.round_shift(residual + (1 << 29), 14), fm.R_BITS - 2)
    largest = 0x3FFFF * (1 << 17) + 2 * 2 * 0x3FFFF * (1 << 15)
    assert fm.fits_signed(largest, fm.BLEND_BITS)
    assert fm.blend(0x3FFFF, 0x3FFFF, 0x3FFFF, -131072, -32768, 32767)[:2] == (-32768, True)


# packing

def test_entry_round_trip():
    for value in [(0, 0), (-32768, 32767), (32767, -32768), (-1, 1), (0x1234, -0x4321)]:
        assert fm.unpack_entry(fm.pack_entry(value)) == value
    assert fm.pack_entry((-1, 2)) == 0x0002FFFF
    assert fm.diagonal_value(fm.diagonal_entry(0x3FFFF, 0x3FFF)) == 0x3FFFF
    assert fm.pack_entry(fm.diagonal_entry(0x2ABCD, 0x1555)) == (0x1555 << 18) | 0x2ABCD


def test_vector_layout():
    vector = [(k, -k) for k in range(fm.LAYERS)]
    beats = fm.vector_beats(vector)
    assert beats[3] == (fm.pack_entry((7, -7)) << 32) | fm.pack_entry((6, -6))
    assert fm.beats_vector(beats) == vector


def test_gram_layout():
    matrix = [[(0, 0)] * fm.LAYERS for _ in range(fm.LAYERS)]
    matrix[5][10] = (0x1111, -2)
    matrix[12][3] = (-3, 0x2222)
    beats = fm.bank_beats([matrix] * fm.BLOCKS)

    assert beats[fm.gram_address(0, 5, 2)] == fm.pack_entry((0x1111, -2)) << 64
    assert beats[fm.gram_address(7, 1, 6)] == fm.pack_entry((-3, 0x2222)) << 32
    assert sum(1 for beat in beats if beat) == 2 * fm.BLOCKS
    assert fm.gram_address(7, 7, 7) == 511


def test_gram_round_trip():
    rng = random.Random(7)
    matrices = [[[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(fm.LAYERS)]
                 for _ in range(fm.LAYERS)] for _ in range(fm.BLOCKS)]
    beats = fm.bank_beats(matrices)
    assert len(beats) == 512
    assert all(0 <= beat < 1 << 128 for beat in beats)
    assert fm.bank_matrices(beats) == matrices


def test_meta_and_weight_registers():
    assert fm.pack_meta(0xABC, 5, True) == 0xDABC
    assert fm.unpack_meta(0x7001) == (1, 7, False)
    table = [0x3FFFF, 0x00001, 0x10000, 0x2ABCD, 0, 0x15555, 0x0FF00, 0x300FF, 0x20000]
    data = fm.weight_bytes(table)
    assert len(data) == 27
    assert data[9:12] == [0xCD, 0xAB, 0x02]
    assert all(data[3 * w + 2] < 4 for w in range(fm.WEIGHTS))
    assert fm.bytes_table(data) == table
    assert fm.bytes_table([0xFF] * 27) == [0x3FFFF] * fm.WEIGHTS
    assert fm.iteration_weights(table, 2) == (0x2ABCD, 0, 0x15555)


# arithmetic

def hand_case():
    gram = [[(0, 0)] * fm.LAYERS for _ in range(fm.LAYERS)]
    for k in range(fm.LAYERS):
        gram[k][k] = fm.diagonal_entry(0x4000)
    gram[0][0] = fm.diagonal_entry(0x8000)
    gram[1][1] = fm.diagonal_entry(0x8000)
    gram[0][1] = (8192, 0)
    gram[1][0] = (8192, 0)
    y = [(0, 0)] * fm.LAYERS
    y[0] = (8192, 0)
    y[1] = (0, 4096)
    y[2] = (-3, 5)
    table = [0x10000, 0x3FFFF, 0x3FFFF, 0x10000, 0x8000, 0x4000, 0x10000, 0x8000, 0x4000]
    return gram, y, table


def test_hand_case():
    # A = [0.5 0.25; 0.25 0.5] on layers 0 and 1, the identity elsewhere, y = (0.25, 0.125j)
    # layer 2 holds y = (-3, 5) LSB so that x(1) = (-1.5, 2.5) LSB meets both ties
    gram, y, table = hand_case()
    iterations = fm.detect(gram, y, table)
    expected = [
        ([(8192, 0), (0, 4096)], [(16384, 0), (0, 8192)], [(8192, 0), (0, 4096), (-1, 3)]),
        ([(8192, -2048), (-4096, 4096)], [(16384, -4096), (-8192, 8192)], [(12288, -2048), (-4096, 6144), (-2, 4)]),
        ([(10240, -3072), (-6144, 5120)], [(20480, -6144), (-12288, 10240)], [(14336, -4096), (-8192, 7168), (-2, 4)]),
    ]
    for iteration, (r, z, x) in zip(iterations, expected):
        assert iteration.r[:2] == r
        assert iteration.z[:2] == z
        assert iteration.x[:3] == x
        assert iteration.x[3:] == [(0, 0)] * (fm.LAYERS - 3)
    assert iterations[0].x_ties[2] == (-1, 1)


def test_input_checks():
    gram, y, table = hand_case()
    expect_error(ValueError, fm.detect, gram, y, table[:8])
    expect_error(ValueError, fm.detect, gram, y, table[:8] + [1 << 18])
    expect_error(ValueError, fm.detect, gram, y[:15], table)
    bad = [row[:] for row in gram]
    bad[3][4] = (32768, 0)
    expect_error(ValueError, fm.detect, bad, y, table)


# port model

def test_port_model_loads_and_banks():
    gram, y, table = hand_case()
    other = [row[:] for row in gram]
    other[0][1] = (0, 0)
    other[1][0] = (0, 0)
    first = fm.bank_beats([gram] * fm.BLOCKS)
    second = fm.bank_beats([other] * fm.BLOCKS)
    vector = fm.vector_beats(y)
    model = fm.PortModel()

    expect_error(fm.PortError, model.mf_vector, vector, 1, 0, False, table)
    model.gram_beat(5, 0, True)
    assert model.banks[0].state == fm.EMPTY
    model.load_bank(first)
    assert [bank.state for bank in model.banks] == [fm.FULL, fm.EMPTY]
    model.mf_vector(vector, 1, 0, False, table)
    model.mf_vector(vector, 2, 3, True, table)
    assert [bank.state for bank in model.banks] == [fm.RELEASED, fm.EMPTY]

    model.gram_beat(0, second[0])
    model.gram_beat(1, second[1])
    model.gram_beat(3, 0)
    for address in range(2, 64):
        model.gram_beat(address, second[address])
    expect_error(fm.PortError, model.mf_vector, vector, 3, 0, False, table)
    for address in range(64, 512):
        model.gram_beat(address, second[address], address == 511)
    assert model.banks[1].beats == second

    model.mf_vector(vector, 3, 5, False, table)
    assert [bank.state for bank in model.banks] == [fm.RELEASED, fm.IN_USE]
    model.gram_beat(0, 0)
    model.gram_beat(1, 0, True)
    assert model.banks[0].state == fm.FULL
    assert model.banks[0].beats[:2] == [0, 0] and model.banks[0].beats[2:] == first[2:]
    expect_error(fm.PortError, model.gram_beat, 0, 0)

    tags = [tag for tag, beat, _ in model.symbol_beats() if beat == 0]
    assert tags == [1, 2, 3]
    assert fm.beats_vector(model.results[0].beats)[:2] == [(14336, -4096), (-8192, 7168)]
    assert model.results[0].beats == model.results[1].beats
    assert model.results[2].beats != model.results[0].beats


def test_port_model_beat_order():
    gram, y, table = hand_case()
    beats = fm.bank_beats([gram] * fm.BLOCKS)
    model = fm.PortModel()
    model.gram_beat(0, beats[0])
    model.gram_beat(2, 1)
    model.gram_beat(1, 1)
    model.gram_beat(3, 1)
    model.gram_beat(4, 1)
    model.gram_beat(6, 1)
    model.gram_beat(7, 1, True)
    assert model.banks[0].beats[:8] == [None] * 6 + [1, 1]

    model = fm.PortModel()
    model.load_bank(beats)
    vector = fm.vector_beats(y)
    for beat in range(5):
        model.mf_beat(beat, vector[beat], 9, 0, False, table)
    model.mf_beat(6, 0, 9, 0, False, table)
    model.mf_beat(7, 0, 9, 0, False, table)
    for beat in range(3):
        model.mf_beat(beat, 0, 10, 0, False, table)
    model.mf_vector(vector, 11, 0, False, table)
    assert [result.tag for result in model.results] == [11]


# committed case files

def test_case_files():
    run = subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--check"],
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "CHECK PASS" in run.stdout


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
