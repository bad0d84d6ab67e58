from memories import read_llrs, read_samples, sat, to_signed, write_llrs

ROTATION = [(127, 0), (90, 90), (0, 127), (-90, 90), (-127, 0), (-90, -90), (0, -127), (90, -90)]
SYMBOLS = 512
WINDOW = 16

CANDIDATE_SPREAD = 218
FORWARD_SPREAD = 154
BACKWARD_SPREAD = 64
MAXIMUM_STEP = 154

BOUNDS = {'candidates': CANDIDATE_SPREAD, 'forward metrics': FORWARD_SPREAD, 'backward metrics': BACKWARD_SPREAD,
          'maximum step': MAXIMUM_STEP}
observed = dict.fromkeys(BOUNDS, 0)
observed['projection'] = 0


class SpreadError(AssertionError):
    pass


def wrap9(value):
    return value & 511


def signed9(value):
    return to_signed(value, 9)


def modulo_max(values):
    best = values[0]
    for value in values[1:]:
        if signed9(value - best) >= 0:
            best = value
    return best


def check(name, values, bound):
    spread = max(values) - min(values)
    observed[name] = max(observed[name], spread)
    if spread > bound:
        raise SpreadError('%s differ by %d, bound %d' % (name, spread, bound))


def projection(i, q):
    return [(i * c + q * s) >> 9 for c, s in ROTATION]


def apriori_terms(a0, a1):
    # increments 0 to 3 carry bits 00, 01, 11, 10
    return [a0 + a1, a0, 0, a1]


class Recursion:
    # one add-compare-select unit with its half maxima and half difference.
    # exact holds the unwrapped metrics, which only the spread checks use.
    def __init__(self, spread_name, spread_bound):
        self.spread_name = spread_name
        self.spread_bound = spread_bound
        self.reset()

    def reset(self):
        self.metrics = [0] * 8
        self.exact = [0] * 8
        self.maxima = [0, 0]
        self.exact_maxima = [0, 0]
        self.difference = 0

    def forward(self, branch, terms):
        new, new_exact = [], []
        for s in range(8):
            sources = [(s - 2 * d) % 8 for d in range(4)]
            candidates = [wrap9(self.metrics[p] + terms[d]) for d, p in enumerate(sources)]
            exact = [self.exact[p] + terms[d] for d, p in enumerate(sources)]
            check('candidates', exact, CANDIDATE_SPREAD)
            new.append(wrap9(branch[s] + modulo_max(candidates)))
            new_exact.append(branch[s] + max(exact))
        self.update(new, new_exact)

    def backward(self, branch, terms):
        new, new_exact = [], []
        for s in range(8):
            targets = [(s + 2 * d) % 8 for d in range(4)]
            candidates = [wrap9(self.metrics[t] + terms[d] + branch[t]) for d, t in enumerate(targets)]
            exact = [self.exact[t] + terms[d] + branch[t] for d, t in enumerate(targets)]
            check('candidates', exact, CANDIDATE_SPREAD)
            new.append(modulo_max(candidates))
            new_exact.append(max(exact))
        self.update(new, new_exact)

    def update(self, new, new_exact):
        maxima = [modulo_max(new[0::2]), modulo_max(new[1::2])]
        steps = [signed9(maxima[h] - self.maxima[h]) for h in range(2)]

        # spread checks on the unwrapped metrics
        exact_maxima = []
        for h in range(2):
            half = new_exact[h::2]
            check(self.spread_name, half, self.spread_bound)
            exact_maxima.append(max(half))
            check('maximum step', [exact_maxima[h], self.exact_maxima[h]], MAXIMUM_STEP)
            if steps[h] != exact_maxima[h] - self.exact_maxima[h]:
                raise SpreadError('half maximum step misread')
        if any(wrap9(x) != m for x, m in zip(new_exact, new)):
            raise SpreadError('modulo metric differs from the unwrapped one')

        self.metrics = new
        self.exact = new_exact
        self.maxima = maxima
        self.exact_maxima = exact_maxima
        self.difference = sat(self.difference + steps[0] - steps[1], 10)

    def normalized(self):
        return [signed9(self.metrics[s] - self.maxima[s % 2]) for s in range(8)], self.difference


def symbol_output(alpha, beta, branch, a0, a1):
    alpha_metrics, alpha_difference = alpha
    beta_metrics, beta_difference = beta
    offset = [0, -(alpha_difference + beta_difference)]
    u = []
    for d in range(4):
        u.append(max(alpha_metrics[s] + branch[(s + 2 * d) % 8] + beta_metrics[(s + 2 * d) % 8] + offset[s % 2]
                     for s in range(8)))
    if max(abs(x) for x in u) >= 4096:
        raise SpreadError('U exceeds 13 bits')
    e0 = max(u[0] + a1, u[1]) - max(u[2], u[3] + a1)
    e1 = max(u[0] + a0, u[3]) - max(u[1] + a0, u[2])
    return sat(4 * e0, 8), sat(4 * e1, 8)


def detector_pass(samples, apriori):
    # samples: 512 (I, Q) pairs, apriori: 1024 a-priori LLRs or None
    branches = [projection(i, q) for i, q in samples]
    for branch in branches:
        observed['projection'] = max(observed['projection'], max(abs(x) for x in branch))
    if apriori is None:
        a = [0] * (2 * SYMBOLS)
    else:
        a = [la >> 2 for la in apriori]
    terms = [apriori_terms(a[2 * n], a[2 * n + 1]) for n in range(SYMBOLS)]

    # forward over the whole burst
    forward = Recursion('forward metrics', FORWARD_SPREAD)
    alpha = []
    for n in range(SYMBOLS):
        alpha.append(forward.normalized())
        forward.forward(branches[n], terms[n])

    # backward windows, two units alternate
    units = [Recursion('backward metrics', BACKWARD_SPREAD), Recursion('backward metrics', BACKWARD_SPREAD)]
    beta = [None] * SYMBOLS
    for w in range(SYMBOLS // WINDOW):
        unit = units[w % 2]
        unit.reset()
        start = min(WINDOW * w + 2 * WINDOW - 1, SYMBOLS - 1)
        for n in range(start, WINDOW * w - 1, -1):
            if n < start:
                unit.backward(branches[n + 1], terms[n + 1])
            if n < WINDOW * (w + 1):
                beta[n] = unit.normalized()

    extrinsic = []
    for n in range(SYMBOLS):
        extrinsic.extend(symbol_output(alpha[n], beta[n], branches[n], a[2 * n], a[2 * n + 1]))
    return extrinsic


def detector_unit(sample_image, slot, length, posterior_image, bank, first):
    samples = read_samples(sample_image, slot, length)
    image = posterior_image.copy()
    if first:
        apriori = None
    else:
        posterior = read_llrs(image, bank, 0)
        output = read_llrs(image, bank, 1)
        apriori = [sat(int(p) - int(d), 8) for p, d in zip(posterior, output)]

    extrinsic = detector_pass(samples, apriori)

    # the posterior restarts from the detector output, as the decoder restarts its messages
    write_llrs(image, bank, 0, extrinsic)
    write_llrs(image, bank, 1, extrinsic)
    return image
