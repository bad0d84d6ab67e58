import functools

import numpy as np

CIRCULANT = 64
BLOCK_ROWS = 8
BLOCK_COLUMNS = 16
CODE_BITS = 1024

_ = None
BASE = [
    [17, _, 8, _, 32, _, 15, _, 1, 0, _, _, _, _, _, _],
    [63, _, 57, _, 60, _, 48, _, _, 0, 0, _, _, _, _, _],
    [_, 26, _, 12, _, 62, _, 3, _, _, 0, 0, _, _, _, _],
    [_, 49, _, 55, _, 0, _, 57, _, _, _, 0, 0, _, _, _],
    [34, _, 29, _, 13, _, _, _, 0, _, _, _, 0, 0, _, _],
    [40, _, 3, _, 2, _, 3, _, _, _, _, _, _, 0, 0, _],
    [_, 1, _, 48, _, 27, _, 54, _, _, _, _, _, _, 0, 0],
    [_, 3, _, 28, _, 56, _, 63, 1, _, _, _, _, _, _, 0],
]

# (block row, circulant order) for layer positions 0 to 7
LAYERS = [
    (0, [0, 2, 4, 6, 9, 8]),
    (2, [1, 3, 5, 7, 10, 11]),
    (4, [0, 2, 4, 8, 12, 13]),
    (6, [1, 3, 5, 7, 14, 15]),
    (1, [0, 2, 4, 6, 9, 10]),
    (3, [1, 3, 5, 7, 11, 12]),
    (5, [0, 2, 4, 6, 13, 14]),
    (7, [8, 1, 3, 5, 7, 15]),
]


@functools.cache
def parity_matrix():
    h = np.zeros((BLOCK_ROWS * CIRCULANT, CODE_BITS), dtype=np.uint8)
    for row in range(BLOCK_ROWS):
        for column in range(BLOCK_COLUMNS):
            shift = BASE[row][column]
            if shift is None:
                continue
            for r in range(CIRCULANT):
                h[CIRCULANT * row + r, CIRCULANT * column + (r + shift) % CIRCULANT] = 1
    return h


def circulant_times(shift, block):
    # row r of the circulant meets bit (r + shift) mod 64
    return np.roll(block, -shift)


def row_sum(row, bits, columns):
    total = np.zeros(CIRCULANT, dtype=np.uint8)
    for column in columns:
        shift = BASE[row][column]
        if shift is not None:
            total ^= circulant_times(shift, bits[column])
    return total


def encode(info):
    info = np.asarray(info, dtype=np.uint8)
    blocks = {j: info[CIRCULANT * j:CIRCULANT * (j + 1)] for j in range(8)}
    syndromes = [row_sum(row, blocks, range(8)) for row in range(BLOCK_ROWS)]

    # column 8 circulants sum to the identity, the dual diagonal cancels
    first = np.zeros(CIRCULANT, dtype=np.uint8)
    for syndrome in syndromes:
        first ^= syndrome
    blocks[8] = first

    # each of rows 0 to 6 has exactly one parity block still unknown
    for row in range(BLOCK_ROWS - 1):
        known = [j for j in range(8, BLOCK_COLUMNS) if j in blocks]
        unknown = [j for j in range(8, BLOCK_COLUMNS) if j not in blocks and BASE[row][j] is not None]
        assert len(unknown) == 1 and BASE[row][unknown[0]] == 0
        blocks[unknown[0]] = syndromes[row] ^ row_sum(row, blocks, known)

    codeword = np.concatenate([blocks[j] for j in range(BLOCK_COLUMNS)])
    if syndrome_weight(parity_matrix(), codeword):
        raise ValueError('encoded word fails the parity checks')
    return codeword


def syndrome_weight(h, codeword):
    return int(((h.astype(np.int64) @ np.asarray(codeword, dtype=np.int64)) % 2).sum())


def gf2_rank(matrix):
    rows = matrix.copy().astype(bool)
    rank = 0
    for column in range(rows.shape[1]):
        pivots = np.nonzero(rows[rank:, column])[0]
        if len(pivots) == 0:
            continue
        pivot = rank + pivots[0]
        rows[[rank, pivot]] = rows[[pivot, rank]]
        below = np.nonzero(rows[:, column])[0]
        below = below[below != rank]
        rows[below] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


def four_cycles():
    found = []
    for a in range(BLOCK_ROWS):
        for b in range(a + 1, BLOCK_ROWS):
            shared = [j for j in range(BLOCK_COLUMNS) if BASE[a][j] is not None and BASE[b][j] is not None]
            for x in range(len(shared)):
                for y in range(x + 1, len(shared)):
                    i, j = shared[x], shared[y]
                    if (BASE[a][i] - BASE[a][j] + BASE[b][j] - BASE[b][i]) % CIRCULANT == 0:
                        found.append((a, b, i, j))
    return found


def structure_errors():
    errors = []
    weights = [sum(BASE[r][j] is not None for r in range(BLOCK_ROWS)) for j in range(BLOCK_COLUMNS)]
    if weights[8] != 3:
        errors.append('column 8 weight %d' % weights[8])
    if any(sum(BASE[r][j] is not None for j in range(BLOCK_COLUMNS)) != 6 for r in range(BLOCK_ROWS)):
        errors.append('row weight not 6')
    if sum(weights) != 48:
        errors.append('%d circulants' % sum(weights))
    if four_cycles():
        errors.append('four-cycles %s' % four_cycles())

    rows_in_order = [row for row, _ in LAYERS]
    if sorted(rows_in_order) != list(range(BLOCK_ROWS)):
        errors.append('layer order is not a permutation')
    for position, (row, columns) in enumerate(LAYERS):
        present = [j for j in range(BLOCK_COLUMNS) if BASE[row][j] is not None]
        if sorted(columns) != present:
            errors.append('layer %d circulant order does not match row %d' % (position, row))
    for position in range(len(LAYERS)):
        shared = set(LAYERS[position][1]) & set(LAYERS[(position + 1) % len(LAYERS)][1])
        expected = {8} if position == len(LAYERS) - 1 else set()
        if shared != expected:
            errors.append('layers %d and %d share columns %s' % (position, position + 1, sorted(shared)))
    return errors
