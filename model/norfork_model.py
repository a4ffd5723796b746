import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fp32 import fadd, fsub, fmul, frecip, fconv, fge, flt, fabs, qround, is_finite  # noqa: E402

COEFFICIENTS = 19
SEGMENTS = 16
BANK_DEPTH = 512

STIM_MAGIC = 0x4E525354
EXPECT_MAGIC = 0x4E524558
START_CODE = 0xC5

# address: name, width in bits, reset value
REGISTERS = {
    0x04: ("PAIR_ID", 2, 0),
    0x05: ("BAND_FIRST", 11, 600),
    0x06: ("BAND_LAST", 11, 1000),
    0x07: ("BEATS_PER_ROW", 8, 240),
    0x08: ("CONF_MIN", 8, 128),
    0x09: ("DISP_MIN", 16, 16),
    0x0A: ("DISP_MAX", 16, 65535),
    0x0B: ("FOCAL_BASELINE", 16, 6720),
    0x0C: ("BASELINE_MM", 16, 300),
    0x0D: ("HORIZON_ROW", 11, 540),
    0x0E: ("CAM_HEIGHT_MM", 16, 1300),
    0x0F: ("GATE_MM", 16, 300),
    0x10: ("TUKEY_C", 16, 200),
    0x11: ("TUKEY_INV", 24, 83886),
    0x12: ("MEAS_PREC", 32, 0x39D1B717),
    0x13: ("PIVOT_FLOOR", 32, 0x358637BD),
    0x14: ("CONV_THRESH", 32, 0x3F800000),
    0x15: ("PROC_VAR", 32, 0x42C80000),
    0x16: ("INIT_MEAN", 32, 0x00000000),
    0x17: ("INIT_VAR", 32, 0x49742400),
}
EGO_DIST = 0x20
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

RECIP_TABLE = (
    (65536, 2047, 62), (63550, 1925, 56), (61681, 1814, 52), (59919, 1712, 47),
    (58254, 1617, 43), (56680, 1531, 39), (55188, 1451, 36), (53773, 1378, 34),
    (52429, 1311, 32), (51150, 1247, 29), (49932, 1188, 27), (48771, 1133, 24),
    (47662, 1082, 23), (46603, 1034, 21), (45590, 990, 20), (44620, 949, 20),
    (43691, 911, 19), (42799, 873, 17), (41943, 839, 17), (41120, 805, 15),
    (40330, 776, 15), (39569, 746, 13), (38836, 718, 12), (38130, 693, 12),
    (37449, 668, 11), (36792, 645, 11), (36158, 624, 11), (35545, 603, 11),
    (34952, 581, 9), (34379, 563, 9), (33825, 545, 8), (33288, 528, 8),
)


def reciprocal(d):
    leading = 16 - d.bit_length()
    normal = d << leading
    a0, a1, a2 = RECIP_TABLE[(normal >> 10) & 31]
    t = normal & 1023
    return min(65535, a0 - ((a1 * t) >> 10) + ((a2 * t * t) >> 20)), leading


def basis(u):
    w = 256 - u
    n0 = w ** 3
    n1 = 3 * u ** 3 - 1536 * u ** 2 + 4 * (1 << 24)
    n2 = -3 * u ** 3 + 768 * u ** 2 + 196608 * u + (1 << 24)
    n3 = u ** 3
    return (n0 // 3072, n1 // 3072, n2 // 3072, n3 // 3072)


BASIS = tuple(basis(u) for u in range(256))
BASIS_ARRAY = np.array(BASIS, dtype=np.int64)

# moment index of the pair (i, j), i >= j
PAIR_INDEX = {(i, j): i * (i + 1) // 2 + j for i in range(4) for j in range(i + 1)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def lowbias32(key):
    x = np.asarray(key, dtype=np.uint64) & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def row_pixels(frame, row, beats, outlier_threshold, base_disparity, noise_shift):
    # pixel words of one row, shape (beats, 8)
    beat = np.arange(beats, dtype=np.uint64)[:, None]
    pixel = np.arange(8, dtype=np.uint64)[None, :]
    key = ((frame & 0xFF) << 24) ^ (row << 12) ^ (beat << 3) ^ pixel
    x = lowbias32(key)
    confidence = x & 0xFF
    luma = x >> 24
    noise = ((x >> 16) & 0xFF).astype(np.int64)
    noise = np.where(noise >= 128, noise - 256, noise) >> noise_shift
    outlier = ((x >> 8) & 0xFF) < outlier_threshold
    disparity = np.where(outlier, base_disparity + (luma.astype(np.int64) << 3),
                         base_disparity + noise)
    disparity = np.clip(disparity, 0, 65535).astype(np.uint64)
    return ((luma << 24) | (confidence << 16) | disparity).astype(np.uint32)


class Frame:
    def __init__(self, number, ego, gap, blanking, eof, rows):
        self.number = number
        self.ego = ego
        self.gap = gap
        self.blanking = blanking
        self.eof = eof
        # rows: (row, beats, outlier threshold, base disparity, noise shift)
        self.rows = rows

    def cycles(self):
        return self.gap + sum(4 * beats + self.blanking for _, beats, _, _, _ in self.rows)


class NorforkModel:
    def __init__(self):
        self.shadow = {address: reset for address, (_, _, reset) in REGISTERS.items()}
        self.shadow[EGO_DIST] = 0
        self.committed = None
        self.previous_counts = [0] * SEGMENTS
        self.history = []
        self.reset()

    # resets and configuration

    def reset(self):
        self.state = "INIT"
        self.active = None
        self.pending = self.committed is not None
        self.reference = None
        self.next_ego = 0
        self.first_profile = True
        self.previous_counts = [0] * SEGMENTS
        self.row_beat = 0
        self._clear_collection()
        self._try_load()

    def ring_reset(self):
        self.shadow = {address: reset for address, (_, _, reset) in REGISTERS.items()}
        self.shadow[EGO_DIST] = 0

    def write(self, address, data):
        if address in REGISTERS:
            self.shadow[address] = data & ((1 << REGISTERS[address][1]) - 1)
        elif address == EGO_DIST:
            self.shadow[EGO_DIST] = data & 0xFFFF

    def commit_config(self):
        if self.pending:
            return False
        self.committed = {address: self.shadow[address] for address in REGISTERS}
        self.pending = True
        self._try_load()
        return True

    def commit_ego(self):
        self.next_ego = self.shadow[EGO_DIST]
        return True

    def _try_load(self):
        if not self.pending or self.state not in ("INIT", "ARMED"):
            return
        self.active = {REGISTERS[address][0]: value for address, value in self.committed.items()}
        self.pending = False
        if self.state == "INIT":
            self._initialize()
            self.state = "ARMED"

    def _initialize(self):
        mean = self.active["INIT_MEAN"]
        variance = self.active["INIT_VAR"]
        self.mean = [mean] * COEFFICIENTS
        self.variance = [variance] * COEFFICIENTS
        self.precision = [frecip(variance)] * COEFFICIENTS
        self.q = [qround(mean)] * COEFFICIENTS

    # intake

    def _clear_collection(self):
        self.candidates = [0] * SEGMENTS
        self.phase = [0] * SEGMENTS
        self.banks = [[] for _ in range(SEGMENTS)]
        self.dropped = 0
        self.tap_dropped = False
        self.stats = {"pixels": 0, "low_confidence": 0, "disparity_range": 0,
                      "beyond_64m": 0, "outside_gate": 0, "passed": 0}

    def _start_collection(self, frame):
        self.state = "COLLECT"
        self.collecting = frame
        self._clear_collection()

    def beat(self, frame, row, sol, eof, data, early=False):
        # data: eight pixel words; early marks a beat less than four cycles
        # after the previous own beat
        if self.state == "INIT":
            return None
        if early:
            if self.state == "COLLECT":
                self.tap_dropped = True
            return None
        if self.state == "ARMED":
            if self.reference is None:
                self.reference = frame
            if frame == self.reference:
                self.row_beat = 1 if sol else self.row_beat + 1
                return None
            self._start_collection(frame)
        elif self.state == "COLLECT" and frame != self.collecting:
            self._start_collection(frame)
        if self.state != "COLLECT":
            return None

        self.row_beat = 1 if sol else self.row_beat + 1
        config = self.active
        if config["BAND_FIRST"] <= row <= config["BAND_LAST"]:
            for k in (0, 2, 4, 6):
                self._pixel(int(data[k]), row)

        closing = (row == config["BAND_LAST"] and self.row_beat == config["BEATS_PER_ROW"]) \
            or eof or row > config["BAND_LAST"]
        if not closing:
            return None
        self.reference = frame
        return self._close(frame)

    def _pixel(self, word, row):
        config = self.active
        stats = self.stats
        stats["pixels"] += 1
        disparity = word & 0xFFFF
        if (word >> 16) & 0xFF < config["CONF_MIN"]:
            stats["low_confidence"] += 1
            return
        if disparity == 0 or not config["DISP_MIN"] <= disparity <= config["DISP_MAX"]:
            stats["disparity_range"] += 1
            return

        # back-projection
        inverse, leading = reciprocal(disparity)
        z = min(65535, (config["FOCAL_BASELINE"] * inverse) >> (23 - leading))
        if z >= 16384:
            stats["beyond_64m"] += 1
            return
        dv = signed(row - config["HORIZON_ROW"], 12)
        y = (dv * config["BASELINE_MM"] * inverse) >> (27 - leading)
        h = saturate16(signed(config["CAM_HEIGHT_MM"], 16) - y)

        # gate
        segment = z >> 10
        b = BASIS[(z >> 2) & 255]
        q = self.q
        p = (q[segment] * b[0] + q[segment + 1] * b[1] + q[segment + 2] * b[2]
             + q[segment + 3] * b[3]) >> 15
        if abs(h - p) > config["GATE_MM"]:
            stats["outside_gate"] += 1
            return
        stats["passed"] += 1

        # bank writer
        self.candidates[segment] = min(65535, self.candidates[segment] + 1)
        stride = max(1, -(-self.previous_counts[segment] // BANK_DEPTH))
        kept = self.phase[segment] == 0
        self.phase[segment] = (self.phase[segment] + 1) % stride
        if not kept:
            return
        if len(self.banks[segment]) < BANK_DEPTH:
            self.banks[segment].append((z, h))
        else:
            self.dropped = min(65535, self.dropped + 1)

    # fit

    def _close(self, frame):
        ego = self.next_ego
        record = {"frame": frame, "candidates": list(self.candidates),
                  "strides": [max(1, -(-count // BANK_DEPTH)) for count in self.previous_counts],
                  "fill": [len(bank) for bank in self.banks], "dropped": self.dropped,
                  "stats": dict(self.stats), "ego": ego,
                  "bank_distances": [[z for z, _ in bank] for bank in self.banks]}
        self.previous_counts = list(self.candidates)
        self.candidates = [0] * SEGMENTS
        self.phase = [0] * SEGMENTS

        self.state = "FIT"
        prior_mean = list(self.mean)
        prior_variance = list(self.variance)
        prior_precision = list(self.precision)
        samples = [self._bank_arrays(segment) for segment in range(SEGMENTS)]
        q = list(self.q)
        previous = prior_mean
        converged = False
        passes = 0
        tukey_zero = []
        while passes < 4:
            passes += 1
            sums, values, zero = self._moments(samples, q)
            tukey_zero.append(zero)
            solution, inverse_pivot = self._solve(sums, values, prior_mean, prior_precision)
            converged = all(flt(fabs(fsub(solution[k], previous[k])), self.active["CONV_THRESH"])
                            for k in range(COEFFICIENTS))
            previous = solution
            q = [qround(c) for c in solution]
            if converged:
                break

        # state check
        accepted = all(is_finite(solution[k]) and is_finite(inverse_pivot[k])
                       and flt(0, inverse_pivot[k]) for k in range(COEFFICIENTS))
        if accepted:
            mean, variance = solution, inverse_pivot
        else:
            mean, variance = prior_mean, prior_variance

        header = (START_CODE << 24) | ((frame & 0xFF) << 16) | (passes << 13) \
            | (int(converged) << 12) | (int(not accepted) << 11) \
            | (int(self.first_profile) << 10) | (self.active["PAIR_ID"] << 8)
        stored = sum(len(bank) for bank in self.banks)
        status = stored | (int(self.tap_dropped) << 14) | (self.dropped << 16)
        packet = [header] + list(mean) + [status]
        self.first_profile = False

        self.state = "PREDICT"
        self._predict(mean, variance, ego)
        self.state = "ARMED"
        self._try_load()

        record.update({"passes": passes, "converged": converged, "rejected": not accepted,
                       "tukey_zero": tukey_zero, "packet": packet})
        self.history.append(record)
        return packet

    def _bank_arrays(self, segment):
        bank = self.banks[segment]
        z = np.array([sample[0] for sample in bank], dtype=np.int64)
        h = np.array([sample[1] for sample in bank], dtype=np.int64)
        return z, h

    def _moments(self, samples, q):
        config = self.active
        sums = []
        values = []
        zero = 0
        for segment, (z, h) in enumerate(samples):
            if z.size == 0:
                sums.append([0] * 10)
                values.append([0] * 4)
                continue
            b = BASIS_ARRAY[(z >> 2) & 255]
            p = (b @ np.array(q[segment:segment + 4], dtype=np.int64)) >> 15
            a = np.minimum(65535, np.abs(h - p))
            x = np.minimum(255, (a * config["TUKEY_INV"]) >> 16)
            x2 = (x * x) >> 8
            w = np.minimum(255, ((256 - x2) ** 2) >> 8)
            w = np.where(a >= config["TUKEY_C"], 0, w)
            zero += int(np.count_nonzero(w == 0))
            g = w[:, None] * b
            sums.append([int(np.sum(g[:, i] * b[:, j])) for i in range(4) for j in range(i + 1)])
            values.append([int(np.sum(g[:, j] * h)) for j in range(4)])
        return sums, values, zero

    def _solve(self, sums, values, mean, precision):
        config = self.active
        measure = config["MEAS_PREC"]

        # assembly
        band = [[0] * 4 for _ in range(COEFFICIENTS)]
        rhs = [0] * COEFFICIENTS
        for k in range(COEFFICIENTS):
            for o in range(min(3, k) + 1):
                total = sum(sums[s][PAIR_INDEX[(k - s, k - o - s)]]
                            for s in range(max(0, k - 3), min(15, k - o) + 1))
                band[k][o] = fmul(fconv(total, 38), measure)
            band[k][0] = fadd(band[k][0], precision[k])
            total = sum(values[s][k - s] for s in range(max(0, k - 3), min(15, k) + 1))
            rhs[k] = fadd(fmul(fconv(total, 23), measure), fmul(mean[k], precision[k]))

        # factorization and forward substitution
        w = {}
        lower = {}
        pivot = [0] * COEFFICIENTS
        inverse = [0] * COEFFICIENTS
        forward = [0] * COEFFICIENTS
        scaled = [0] * COEFFICIENTS
        for i in range(COEFFICIENTS):
            first = max(0, i - 3)
            for j in range(first, i):
                t = band[i][i - j]
                for m in range(first, j):
                    t = fsub(t, fmul(w[i, m], lower[j, m]))
                w[i, j] = t
                lower[i, j] = fmul(t, inverse[j])
            t = band[i][0]
            for m in range(first, i):
                t = fsub(t, fmul(w[i, m], lower[i, m]))
            pivot[i] = t if fge(t, config["PIVOT_FLOOR"]) else config["PIVOT_FLOOR"]
            inverse[i] = frecip(pivot[i])
            z = rhs[i]
            for m in range(first, i):
                z = fsub(z, fmul(lower[i, m], forward[m]))
            forward[i] = z
            scaled[i] = fmul(z, inverse[i])

        # back substitution
        x = [0] * COEFFICIENTS
        for i in range(COEFFICIENTS - 1, -1, -1):
            c = scaled[i]
            for m in range(i + 1, min(COEFFICIENTS - 1, i + 3) + 1):
                c = fsub(c, fmul(lower[m, i], x[m]))
            x[i] = c
        return x, inverse

    def _predict(self, mean, variance, ego):
        config = self.active
        shift = ego >> 10
        f = fconv(ego & 1023, 10)
        g = fsub(0x3F800000, f)
        gg = fmul(g, g)
        ff = fmul(f, f)

        def at(values, index, default):
            return values[index] if index < COEFFICIENTS else default

        new_mean = []
        new_variance = []
        for k in range(COEFFICIENTS):
            a = k + shift
            new_mean.append(fadd(fmul(at(mean, a, config["INIT_MEAN"]), g),
                                 fmul(at(mean, a + 1, config["INIT_MEAN"]), f)))
            new_variance.append(fadd(fadd(fmul(at(variance, a, config["INIT_VAR"]), gg),
                                          fmul(at(variance, a + 1, config["INIT_VAR"]), ff)),
                                     config["PROC_VAR"]))
        self.mean = new_mean
        self.variance = new_variance
        self.precision = [frecip(v) for v in new_variance]
        self.q = [qround(c) for c in new_mean]

    # whole frames

    def run_frame(self, frame):
        packets = []
        self.write(EGO_DIST, frame.ego)
        self.commit_ego()
        last = len(frame.rows) - 1
        for index, (row, beats, threshold, base, shift) in enumerate(frame.rows):
            pixels = row_pixels(frame.number, row, beats, threshold, base, shift)
            for b in range(beats):
                eof = frame.eof and index == last and b == beats - 1
                packet = self.beat(frame.number & 0xFF, row, b == 0, eof, pixels[b])
                if packet is not None:
                    packets.append(packet)
        return packets


# case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def parse_stimulus(words):
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    if take() != STIM_MAGIC:
        raise ValueError("not a stimulus file")
    writes = [(take(), take()) for _ in range(take())]
    frames = []
    for _ in range(take()):
        number, ego, gap, blanking, flags = (take() & 0xFF, take() & 0xFFFF, take(), take(), take())
        rows = []
        for _ in range(take()):
            first, second = take(), take()
            rows.append((first & 0x7FF, (first >> 16) & 0xFF, first >> 24,
                         second & 0xFFFF, (second >> 16) & 0xF))
        frames.append(Frame(number, ego, gap, blanking, bool(flags & 1), rows))
    if position != len(words):
        raise ValueError("%d words after the last frame" % (len(words) - position))
    return writes, frames


def stimulus_words(writes, frames):
    words = [STIM_MAGIC, len(writes)]
    for address, data in writes:
        words += [address, data]
    words.append(len(frames))
    for frame in frames:
        words += [frame.number, frame.ego, frame.gap, frame.blanking, int(frame.eof), len(frame.rows)]
        for row, beats, threshold, base, shift in frame.rows:
            words += [row | (beats << 16) | (threshold << 24), base | (shift << 16)]
    return words


def run_stimulus(writes, frames):
    model = NorforkModel()
    for address, data in writes:
        model.write(address, data)
    if not model.commit_config():
        raise RuntimeError("configuration commit refused")
    packets = []
    for frame in frames:
        packets += model.run_frame(frame)
    return model, packets


def expect_words(packets):
    words = [EXPECT_MAGIC, len(packets)]
    for packet in packets:
        words += packet
    return words


def hex_text(words, comment):
    return "// %s\n" % comment + "".join("%08x\n" % word for word in words)


def write_hex(path, words, comment):
    with open(path, "w") as handle:
        handle.write(hex_text(words, comment))


def describe(packet):
    header = packet[0]
    return "frame %3d passes %d converged %d rejected %d first %d stored %4d dropped %d" % (
        (header >> 16) & 0xFF, (header >> 13) & 7, (header >> 12) & 1, (header >> 11) & 1,
        (header >> 10) & 1, packet[20] & 0x3FFF, packet[20] >> 16)


def main():
    parser = argparse.ArgumentParser(description="norfork_rpt reference model")
    parser.add_argument("stimulus", help="stim.hex of a case")
    parser.add_argument("-o", "--output", help="write the expected packets here")
    parser.add_argument("-c", "--compare", help="compare with this expect.hex")
    arguments = parser.parse_args()

    writes, frames = parse_stimulus(read_hex(arguments.stimulus))
    model, packets = run_stimulus(writes, frames)
    for packet in packets:
        print(describe(packet))
    words = expect_words(packets)
    if arguments.output:
        write_hex(arguments.output, words, "expected profile packets of %s" % arguments.stimulus)
    if arguments.compare:
        reference = read_hex(arguments.compare)
        if reference != words:
            mismatch = next((i for i, (a, b) in enumerate(zip(reference, words)) if a != b),
                            min(len(reference), len(words)))
            print("mismatch at word %d" % mismatch)
            return 1
        print("match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
