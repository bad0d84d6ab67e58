from decoder import decoder_unit
from detector import detector_unit
from memories import new_edge_image, new_posterior_image, new_sample_image, read_llrs, write_samples

ITERATIONS = 4
SYMBOLS = 512


def split_bursts(stream):
    # stream of (smp_data, smp_last); returns (samples, short, long) per burst
    bursts = []
    current = []
    dropping = False
    for word, last in stream:
        if dropping:
            dropping = not last
            continue
        current.append(word)
        if last:
            bursts.append((current, len(current) < SYMBOLS, False))
            current = []
        elif len(current) == SYMBOLS:
            bursts.append((current, False, True))
            current = []
            dropping = True
    return bursts


def output_beats(bits, status):
    beats = []
    for t in range(32):
        beats.append((sum(int(bits[16 * t + i]) << i for i in range(16)), 0))
    beats.append((status, 1))
    return beats


class Core:
    # memory images and burst count from reset
    def __init__(self):
        self.samples = new_sample_image()
        self.posteriors = new_posterior_image()
        self.edges = new_edge_image()
        self.burst = 0

    def run_burst(self, samples, short, long, early_stop, observer=None):
        bank = self.burst % 2
        slot = self.burst % 2
        write_samples(self.samples, slot, samples)
        length = len(samples)
        flags = {'bank': bank, 'slot': slot, 'length': length}
        if observer:
            observer('initial', self, flags)

        passes = 0
        clean = False
        for iteration in range(1, ITERATIONS + 1):
            self.posteriors = detector_unit(self.samples, slot, length, self.posteriors, bank, iteration == 1)
            if observer:
                observer('detector', self, dict(flags, first=int(iteration == 1)))
            for half in range(2):
                self.posteriors, self.edges, clean = decoder_unit(self.posteriors, self.edges, bank, half == 0)
                passes += 1
                if observer:
                    observer('decoder', self, dict(flags, first=int(half == 0), clean=int(clean)))
                if early_stop and clean:
                    break
            if early_stop and clean:
                break

        iterations = (passes + 1) // 2
        status = passes | (iterations << 4) | (int(clean) << 7) | (int(short) << 8) | (int(long) << 9)
        bits = [int(llr < 0) for llr in read_llrs(self.posteriors, bank, 0)[:512]]
        self.burst += 1
        return output_beats(bits, status), {'passes': passes, 'iterations': iterations, 'clean': clean,
                                            'status': status, 'bits': bits, 'bank': bank}
