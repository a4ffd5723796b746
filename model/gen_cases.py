import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import norfork_model  # noqa: E402
from norfork_model import (ADDRESS, Frame, expect_words, hex_text, parse_stimulus,  # noqa: E402
                           reciprocal, run_stimulus, stimulus_words, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The testbench reads a case by the name of its run, below the folder that
# +cases gives, and tests/cases holds the locked cases only. The negative
# pivot case is therefore written as the stride case of its own folder.
NEGATIVE_PIVOT = os.path.join(ROOT, "tests", "negative_pivot", "stride")

# camera of every case: f = 1400 px, B = 0.3 m, mounted 1.3 m over the road
FOCAL_PX = 1400.0
BASELINE_M = 0.3
CAM_HEIGHT_M = 1.3
HORIZON = 540
FOCAL_BASELINE = 6720

CAMERA = {"FOCAL_BASELINE": FOCAL_BASELINE, "BASELINE_MM": 300, "HORIZON_ROW": HORIZON,
          "CAM_HEIGHT_MM": 1300}

# fit bound per pass at two lanes on full banks, and per solve
PASS_CYCLES = 4096 + 24 + 28
SOLVE_CYCLES = 3500
FIT_MARGIN = 1500


def require(condition, detail):
    # raise instead of assert, so that an optimized run still checks
    if not condition:
        raise RuntimeError("case check failed: %s" % (detail,))


def flat(x):
    return 0.0


def hills(x):
    # smoothstep bumps 0.2 m high every 80 m, built from exact float steps
    # only so that every host rounds the disparities alike
    phase = math.fmod(x, 80.0) / 80.0
    triangle = 1.0 - abs(2.0 * phase - 1.0)
    return 0.2 * triangle * triangle * (3.0 - 2.0 * triangle)


def road_distance(row, road, position):
    # distance where the ray of an image row meets the road
    dv = row - HORIZON
    if dv <= 0:
        return None
    near, far = 0.5, 400.0
    for _ in range(80):
        middle = 0.5 * (near + far)
        height = road(position + middle) - road(position)
        if FOCAL_PX * (CAM_HEIGHT_M - height) - dv * middle > 0:
            near = middle
        else:
            far = middle
    return 0.5 * (near + far)


def noise_shift(base, fraction=0.02):
    # noise amplitude (128 >> shift) near the given fraction of the disparity
    amplitude = max(fraction * base, 0.5)
    return max(0, min(15, int(round(math.log2(128.0 / amplitude)))))


def road_row(row, road, position, beats, threshold, fraction=0.02):
    distance = road_distance(row, road, position)
    base = int(round(FOCAL_BASELINE / distance))
    return (row, beats, threshold, base, noise_shift(base, fraction))


def rows_for_distance(distance, road, position):
    height = road(position + distance) - road(position)
    return HORIZON + FOCAL_PX * (CAM_HEIGHT_M - height) / distance


def segment_rows(road, position, first, last, per_segment):
    # up to per_segment rows spread over the image rows of each 4 m segment
    chosen = set()
    for segment in range(16):
        rows = [v for v in range(first, last + 1)
                if 4 * segment <= road_distance(v, road, position) < 4 * segment + 4]
        if len(rows) <= per_segment:
            chosen.update(rows)
        else:
            step = (len(rows) - 1) / (per_segment - 1)
            chosen.update(rows[int(round(i * step))] for i in range(per_segment))
    return sorted(chosen)


def config_writes(settings):
    writes = []
    for name, value in settings.items():
        writes.append((ADDRESS[name], value))
    if "TUKEY_C" in settings and "TUKEY_INV" not in settings:
        writes.append((ADDRESS["TUKEY_INV"], int(round((1 << 24) / settings["TUKEY_C"]))))
    return writes


def fit_gap(record, lanes_list=(2, 4)):
    # idle cycles that outlast the fit of a frame at either lane count
    worst = 0
    for lanes in lanes_list:
        per_lane = 16 // lanes
        stream = max(sum(max(record["fill"][segment], 14 * lanes)
                         for segment in range(lane * per_lane, (lane + 1) * per_lane))
                     for lane in range(lanes))
        cycles = 64 + record["passes"] * (stream + 24 + 14 * lanes + SOLVE_CYCLES) + 21
        worst = max(worst, cycles)
    return worst + FIT_MARGIN


def warmup(number, beats):
    # the first own beat after a reset only sets the reference frame
    return Frame(number, 0, 2000, 16, False, [(0, beats, 0, 0, 0)])


def settle_gaps(writes, frames):
    # each gap must outlast the fit of the frame before it, which needs the
    # model's pass counts, so iterate until the gaps stop changing
    for _ in range(4):
        model, packets = run_stimulus(writes, frames)
        by_frame = {record["frame"]: record for record in model.history}
        changed = False
        for previous, frame in zip(frames, frames[1:]):
            record = by_frame.get(previous.number & 0xFF)
            if record is None:
                continue
            gap = fit_gap(record)
            if gap > frame.gap:
                frame.gap = gap
                changed = True
        if not changed:
            return model, packets
    raise RuntimeError("gaps did not settle")


# cases

def workload():
    settings = dict(CAMERA, PAIR_ID=2, BAND_FIRST=560, BAND_LAST=1040, BEATS_PER_ROW=240,
                    CONF_MIN=80, DISP_MIN=16, DISP_MAX=3000, CONV_THRESH=0)
    blanking = 1100 - 4 * 240
    frames = [warmup(40, 4)]
    position = 100.0
    egos = (486, 1114, 640)
    for index, ego in enumerate(egos):
        rows = [road_row(556, hills, position, 240, 12), road_row(566, hills, position, 240, 12)]
        for v in segment_rows(hills, position, 568, 1040, 5):
            rows.append(road_row(v, hills, position, 240, 40 if v % 3 == 0 else 12))
        rows += [road_row(1041, hills, position, 240, 12), road_row(1042, hills, position, 240, 12)]
        frames.append(Frame(41 + index, ego, 1000, blanking, False, rows))
        position += ego / 256.0
    writes = config_writes(settings)
    model, packets = settle_gaps(writes, frames)

    first = model.history[0]
    require(all(fill == 512 for fill in first["fill"]), first["fill"])
    require(min(first["candidates"]) > 900, first["candidates"])
    require(all(record["passes"] == 4 for record in model.history), "a workload fit ran fewer than four passes")
    return writes, frames, model, packets


def stride():
    settings = dict(CAMERA, PAIR_ID=1, BAND_FIRST=560, BAND_LAST=973, BEATS_PER_ROW=240,
                    CONF_MIN=80)
    frames = [warmup(200, 2)]
    for index in range(3):
        rows = [road_row(v, flat, 0.0, 240, 12) for v in (585, 620, 680)]
        for distance in [7.8 - 0.4 * i for i in range(10)]:
            v = int(round(rows_for_distance(distance, flat, 0.0)))
            rows.append(road_row(v, flat, 0.0, 240, 30 if index == 1 else 12))
        rows[-1] = road_row(973, flat, 0.0, 240, 12)
        frames.append(Frame(201 + index, 256, 1000, 140, False, rows))
    writes = config_writes(settings)
    model, packets = settle_gaps(writes, frames)

    def span(record):
        # central 96 % of the stored distances, as a fraction of the segment
        distances = sorted(record["bank_distances"][1])
        tail = len(distances) // 50
        return (distances[-1 - tail] - distances[tail]) / 1024.0

    first, second = model.history[0], model.history[1]
    require(first["candidates"][1] > 4000, first["candidates"][1])
    require(first["strides"][1] == 1 and second["strides"][1] > 4, first["strides"][1:2] + second["strides"][1:2])
    print("stride: segment 1 spans %.2f of its length in the first frame and %.2f in the second"
          % (span(first), span(second)))
    require(span(first) < 0.25, span(first))
    require(span(second) > 0.75, span(second))
    return writes, frames, model, packets


def single_distance_base(distance, config):
    # a base disparity whose noise (0 or -1 at shift 15) keeps z[13:2]
    start = int(round(FOCAL_BASELINE / distance))
    for base in range(start, start + 200):
        positions = set()
        for d in (base, base - 1):
            inverse, leading = reciprocal(d)
            z = min(65535, (config["FOCAL_BASELINE"] * inverse) >> (23 - leading))
            positions.add(z >> 2)
        if len(positions) == 1:
            return base
    raise RuntimeError("no single-distance disparity")


def sparse():
    settings = dict(CAMERA, PAIR_ID=3, BAND_FIRST=600, BAND_LAST=1040, BEATS_PER_ROW=240,
                    CONF_MIN=80, CONV_THRESH=0x3F800000)
    frames = [warmup(90, 1)]

    # segment 2 at one distance, segment 1 sparse, segment 0 full
    base = single_distance_base(9.5, settings)
    single_row = int(round(rows_for_distance(FOCAL_BASELINE / base, flat, 0.0)))
    near_rows = [road_row(v, flat, 0.0, 240, 20) for v in (1025, 1032, 1040)]
    full = [(single_row, 24, 0, base, 15), road_row(843, flat, 0.0, 2, 0)] + near_rows
    frames.append(Frame(91, 300, 1000, 140, False, full))

    # empty frame of far pixels, closed by eof
    empty = [(v, 240, 0, 60, 4) for v in (620, 660)]
    frames.append(Frame(92, 300, 1000, 140, True, empty))

    # lost frame, restarted by the next one
    lost = [road_row(v, flat, 0.0, 240, 20) for v in (1025, 1030)]
    frames.append(Frame(93, 300, 1000, 140, False, lost))
    frames.append(Frame(94, 300, 1000, 140, False, list(full)))
    writes = config_writes(settings)
    model, packets = settle_gaps(writes, frames)

    first, empty_record = model.history[0], model.history[1]
    require(first["fill"][0] == 512 and 3 <= first["fill"][1] <= 10, first["fill"])
    require(len(set(z >> 2 for z in first["bank_distances"][2])) == 1, "segment 2 holds more than one distance")
    require(first["fill"][2] > 20, first["fill"])
    require(empty_record["stats"]["passed"] == 0 and empty_record["converged"], empty_record["stats"])
    require(empty_record["passes"] == 1, empty_record["passes"])
    require([record["frame"] for record in model.history] == [91, 92, 94], "frames fitted other than 91, 92 and 94")
    return writes, frames, model, packets


SMALL = dict(CAMERA, PAIR_ID=0, BAND_FIRST=570, BAND_LAST=1020, BEATS_PER_ROW=6,
             CONF_MIN=80, GATE_MM=500, TUKEY_C=150)


def small_frames():
    distances = (60.0, 45.0, 30.0, 18.0, 10.0, 6.0)
    frames = [warmup(254, 2)]
    layouts = (
        (1020, False, None),
        (None, True, None),
        (None, False, 1023),
    )
    egos = (1300, 700, 2100)
    for index, (last, eof, past) in enumerate(layouts):
        rows = [road_row(int(round(rows_for_distance(z, flat, 0.0))), flat, 0.0, 6,
                         30 if z > 20 else 90) for z in distances]
        if last is not None:
            rows.append(road_row(last, flat, 0.0, 6, 30))
        if past is not None:
            rows.append(road_row(past, flat, 0.0, 2, 0))
        frames.append(Frame((255 + index) & 0xFF, egos[index], 1000, 20, eof, rows))
    return frames


def small():
    writes = config_writes(SMALL)
    frames = small_frames()
    model, packets = settle_gaps(writes, frames)
    require(len(packets) == 3, len(packets))
    return writes, frames, model, packets


def both_negative(a, b):
    # a zero or subnormal operand has no sign in the compare
    return all((word >> 31) and (word >> 23) & 0xFF for word in (a, b))


def run_with_compare(writes, frames, compare):
    saved = norfork_model.fge
    norfork_model.fge = compare
    try:
        return run_stimulus(writes, frames)
    finally:
        norfork_model.fge = saved


def negative_pivot():
    # A negative MEAS_PREC gives negative pivots above a floor of -1e30. The
    # fits are rejected on their negative variances, so the pivots show only
    # in the header, and a CONV_THRESH of 100 mm lets them set each pass count.
    settings = dict(SMALL, MEAS_PREC=0xB8D1B717, PIVOT_FLOOR=0xF149F2CA, CONV_THRESH=0x42C80000)
    writes = config_writes(settings)
    frames = small_frames()
    model, packets = settle_gaps(writes, frames)
    require(len(packets) == 3, len(packets))
    require(all(record["rejected"] for record in model.history), "a fit with negative pivots was accepted")

    compare = norfork_model.fge
    kept = [0]

    def counted(a, b):
        result = compare(a, b)
        if result and both_negative(a, b):
            kept[0] += 1
        return result

    run_with_compare(writes, frames, counted)
    _, floored = run_with_compare(writes, frames,
                                  lambda a, b: False if both_negative(a, b) else compare(a, b))
    print("negative_pivot: %d negative pivots kept above the floor" % kept[0])
    require(kept[0] > 0, "no negative pivot lies above the floor")
    changed = [packet[0] != other[0] for packet, other in zip(packets, floored)]
    require(all(changed), "a header does not change when every negative pivot is taken as the floor")
    return writes, frames, model, packets


def rounding_ties(writes, frames):
    # moment totals that fall exactly halfway between two binary32 values,
    # counted around the model's own conversion, which stays in use
    convert = norfork_model.fconv
    ties = [0]

    def counted(n, e):
        m = abs(n)
        if m:
            m >>= (m & -m).bit_length() - 1
            if (1 << 24) <= m < (1 << 25) and m % 4 == 1:
                ties[0] += 1
        return convert(n, e)

    norfork_model.fconv = counted
    try:
        run_stimulus(writes, frames)
    finally:
        norfork_model.fconv = convert
    return ties[0]


def banks():
    settings = dict(CAMERA, PAIR_ID=1, BAND_FIRST=560, BAND_LAST=1300, BEATS_PER_ROW=2,
                    CONF_MIN=80, GATE_MM=500, TUKEY_C=150, CONV_THRESH=0x7F7FFFFF)
    frames = [warmup(10, 2)]
    for index in range(3):
        rows = [road_row(v, flat, 0.0, 2, 30) for v in segment_rows(flat, 0.0, 569, 1300, 2)]
        frames.append(Frame(11 + index, 300, 1000, 20, False, rows))
    writes = config_writes(settings)
    model, packets = settle_gaps(writes, frames)
    for record in model.history:
        require(all(2 <= fill <= 32 for fill in record["fill"]), record["fill"])
    ties = rounding_ties(writes, frames)
    print("banks: %d moment totals round on a tie" % ties)
    require(ties > 0, "no moment total of the banks case is a rounding tie")
    return writes, frames, model, packets


def report(name, frames, model, packets):
    cycles = sum(frame.cycles() for frame in frames)
    print("%s: %d frames, %d bus cycles, %d packets" % (name, len(frames), cycles, len(packets)))
    for record in model.history:
        stats = record["stats"]
        print("  frame %3d passes %d converged %d rejected %d stored %4d dropped %5d"
              " candidates %6d low-confidence %6d tukey-zero %s"
              % (record["frame"], record["passes"], record["converged"], record["rejected"],
                 sum(record["fill"]), record["dropped"], sum(record["candidates"]),
                 stats["low_confidence"], record["tukey_zero"]))
    low = sum(record["stats"]["low_confidence"] for record in model.history)
    zero = sum(sum(record["tukey_zero"]) for record in model.history)
    require(low > 0 and zero > 0, "%s has %d low-confidence pixels and %d Tukey zeros"
            % (name, low, zero))


def main():
    check = "--check" in sys.argv[1:]
    stale = 0
    start = time.time()
    builders = [(name, builder, os.path.join(CASES, name))
                for name, builder in (("workload", workload), ("stride", stride), ("sparse", sparse),
                                      ("small", small), ("banks", banks))]
    builders.append(("negative_pivot", negative_pivot, NEGATIVE_PIVOT))
    for name, builder, folder in builders:
        writes, frames, model, packets = builder()
        words = stimulus_words(writes, frames)

        # the expectation is rebuilt from the words the testbench reads
        check_writes, check_frames = parse_stimulus(words)
        _, check_packets = run_stimulus(check_writes, check_frames)
        require(check_packets == packets, "packets differ after the stimulus words are read back")

        files = (("stim.hex", words, "stimulus"), ("expect.hex", expect_words(packets),
                                                    "expected packets"))
        for file_name, file_words, content in files:
            path = os.path.join(folder, file_name)
            comment = "norfork_rpt case %s %s, written by model/gen_cases.py" % (name, content)
            if check:
                current = None
                if os.path.exists(path):
                    with open(path) as handle:
                        current = handle.read()
                if current is None:
                    print("%s is missing" % path)
                    stale += 1
                elif current != hex_text(file_words, comment):
                    print("%s differs from the generator" % path)
                    stale += 1
            else:
                os.makedirs(folder, exist_ok=True)
                write_hex(path, file_words, comment)
        report(name, frames, model, packets)
    print("%.1f s" % (time.time() - start))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
