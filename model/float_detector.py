import math

SCALE = 127.0 / 512.0


def float_projection(i, q):
    return [SCALE * (i * math.cos(s * math.pi / 4) + q * math.sin(s * math.pi / 4)) for s in range(8)]


def float_detector(samples, apriori=None):
    # max-log over the whole burst with unwrapped metrics in the fixed-point units
    symbols = len(samples)
    branches = [float_projection(i, q) for i, q in samples]
    a = [0.0] * (2 * symbols) if apriori is None else [la / 4.0 for la in apriori]
    terms = [[a[2 * n] + a[2 * n + 1], a[2 * n], 0.0, a[2 * n + 1]] for n in range(symbols)]

    alpha = [[0.0] * 8]
    for n in range(symbols):
        previous = alpha[-1]
        new = [branches[n][s] + max(previous[(s - 2 * d) % 8] + terms[n][d] for d in range(4)) for s in range(8)]
        top = max(new)
        alpha.append([x - top for x in new])

    beta = [None] * symbols
    beta[symbols - 1] = [0.0] * 8
    for n in range(symbols - 2, -1, -1):
        following = beta[n + 1]
        new = [max(following[(s + 2 * d) % 8] + terms[n + 1][d] + branches[n + 1][(s + 2 * d) % 8] for d in range(4))
               for s in range(8)]
        top = max(new)
        beta[n] = [x - top for x in new]

    llrs = []
    for n in range(symbols):
        u = [max(alpha[n][s] + branches[n][(s + 2 * d) % 8] + beta[n][(s + 2 * d) % 8] for s in range(8))
             for d in range(4)]
        a0, a1 = a[2 * n], a[2 * n + 1]
        llrs.append(4 * (max(u[0] + a1, u[1]) - max(u[2], u[3] + a1)))
        llrs.append(4 * (max(u[0] + a0, u[3]) - max(u[1] + a0, u[2])))
    return llrs
