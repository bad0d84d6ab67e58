import math

# (first bit, second bit) to phase increment in quarter turns
GRAY = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}

GRID_PHASE = {'even': 0.0, 'odd': 45.0}


def random_bits(rng, count):
    return [int(rng.random() < 0.5) for _ in range(count)]


def gaussian(rng):
    # box-muller on random() alone, which is stable across python versions
    u = 1.0 - rng.random()
    v = rng.random()
    return math.sqrt(-2.0 * math.log(u)) * math.cos(2.0 * math.pi * v)


def to_int8(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def carrier_phase(rng, grid):
    if grid == 'arbitrary':
        return 360.0 * rng.random()
    return GRID_PHASE[grid]


def modulate(rng, codeword, esn0_db, grid, amplitude, frequency_offset=0.0):
    # frequency_offset in degrees per symbol
    phase = 90.0 * int(4 * rng.random()) + carrier_phase(rng, grid)
    sigma = amplitude / math.sqrt(2.0 * 10.0 ** (esn0_db / 10.0))

    samples = []
    for n in range(len(codeword) // 2):
        phase += 90.0 * GRAY[(int(codeword[2 * n]), int(codeword[2 * n + 1]))]
        angle = math.radians(phase + frequency_offset * n)
        i = amplitude * math.cos(angle) + sigma * gaussian(rng)
        q = amplitude * math.sin(angle) + sigma * gaussian(rng)
        samples.append((to_int8(i), to_int8(q)))
    return samples


def sample_word(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)
