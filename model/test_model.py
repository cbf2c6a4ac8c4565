#!/usr/bin/env python3
import argparse
import math
import sys
import time
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import consett_sync_model as model  # noqa: E402
import gen_cases  # noqa: E402


def compare(failures, label, got, want):
    if got != want:
        failures.append(f"{label}: got {got}, want {want}")


# TWIDDLE TABLE

def check_twiddle_table(table=None):
    c, d = table or (model.TWIDDLE_C, model.TWIDDLE_D)
    failures = []
    for k in range(256):
        cosine = 256 * math.cos(2 * math.pi * k / 256)
        sine = -256 * math.sin(2 * math.pi * k / 256)
        for value in (cosine, sine):
            # floor(x + 0.5) is only at risk from rounding error next to a half-integer
            if abs(value - math.floor(value) - 0.5) < 1e-6:
                failures.append(f"k {k}: {value} lies on a rounding boundary")
        compare(failures, f"C[{k}]", int(c[k]), min(255, math.floor(cosine + 0.5)))
        compare(failures, f"D[{k}]", int(d[k]), min(255, math.floor(sine + 0.5)))

    anchors = {0: (255, 0), 32: (181, -181), 64: (0, -256), 128: (-256, 0), 192: (0, 255)}
    for k, pair in anchors.items():
        compare(failures, f"W[{k}]", (int(c[k]), int(d[k])), pair)
    return failures


def faulty_twiddle_table():
    c = model.TWIDDLE_C.copy()
    c[37] += 1
    return check_twiddle_table((c, model.TWIDDLE_D))


# DR-2: COVER NEGATES THE SUM

def accumulate_folded(sum_re, sum_im, negate, hypotheses, phases):
    """The rejected design: the cover sign folded into a 9-bit twiddle, where -(-256) wraps."""
    def wrap(value):
        return ((value + 256) & 511) - 256

    index = np.stack([model.twiddle_index(h, phases) for h in hypotheses])
    sign = np.where(negate, -1, 1)
    c = wrap(sign * model.TWIDDLE_C[index])[:, None, :]
    d = wrap(sign * model.TWIDDLE_D[index])[:, None, :]
    r_re = (sum_re[None] * c - sum_im[None] * d + 128) >> 8
    r_im = (sum_re[None] * d + sum_im[None] * c + 128) >> 8
    acc_re = r_re.sum(axis=2)
    acc_im = r_im.sum(axis=2)
    return acc_re, acc_im, ((acc_re >> 6) ** 2 + (acc_im >> 6) ** 2) & 0xFFFFFF


def check_dr2(accumulate=model.accumulate):
    failures = []
    phase = gen_cases.phase(686)
    index = int(model.twiddle_index(0, phase))
    compare(failures, "PHASE for start 686", phase, 320)
    compare(failures, "twiddle index at h 0", index, 128)
    compare(failures, "twiddle at h 0, segment 5",
            (int(model.TWIDDLE_C[index]), int(model.TWIDDLE_D[index])), (-256, 0))

    # Segment 5 alone holds (100, -37) with its cover bit set. By hand:
    # A = -(100 - 37j) = -100 + 37j, P = A x (-256 + 0j) = 25600 - 9472j,
    # R = ((25600 + 128) >> 8, (-9472 + 128) >> 8) = (100, -37), metric 1 + 1 = 2.
    # Folding the cover into the twiddle turns -(-256) into -256 and gives (-100, 37).
    sum_re = np.zeros((1, 6), dtype=np.int64)
    sum_im = np.zeros((1, 6), dtype=np.int64)
    sum_re[0, 5] = 100
    sum_im[0, 5] = -37
    negate = np.array([False, False, False, False, True, True])
    phases = [gen_cases.phase(start) for start in gen_cases.NPSS_STARTS[:6]]
    acc_re, acc_im, metric = accumulate(sum_re, sum_im, negate, [0], phases)
    compare(failures, "ACC at h 0", (int(acc_re[0, 0]), int(acc_im[0, 0])), (100, -37))
    compare(failures, "metric at h 0", int(metric[0, 0]), 2)

    # the hyp0_cover case finds its peak at h 0, where the folded form would differ
    registers, reference, stream, expected = model.read_case(gen_cases.CASE_ROOT / "hyp0_cover")
    result = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
    compare(failures, "hyp0_cover h*", result.h_star, 0)
    compare(failures, "hyp0_cover cover bit 5", (result.config.cover >> 5) & 1, 1)
    original = model.accumulate
    model.accumulate = accumulate_folded
    try:
        folded = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
    finally:
        model.accumulate = original
    if folded.peak_table[0, 0] == result.peak_table[0, 0]:
        failures.append("hyp0_cover does not tell the folded twiddle from the negated sum")
    return failures


def faulty_dr2():
    return check_dr2(accumulate_folded)


# SEGMENT SUMS AND METRICS, SLOW AGAINST VECTORIZED

def slow_sample(byte):
    i = byte & 15
    q = byte >> 4 & 15
    return complex(i - 16 if i > 7 else i, q - 16 if q > 7 else q)


def slow_tap(words, k):
    word = int(words[k // 16])
    b0 = word >> (2 * (k % 16)) & 1
    b1 = word >> (2 * (k % 16) + 1) & 1
    return complex(1 - 2 * b0, 1 - 2 * b1)


def slow_segment_sum(stream, words, first):
    total = 0j
    for k in range(model.SEGMENT_TAPS):
        total += slow_sample(int(stream[first + k])) * slow_tap(words, k).conjugate()
    return int(total.real), int(total.imag)


def slow_metric(stream, reference, config, h, t):
    acc_re = acc_im = 0
    for s in range(config.segment_count):
        first_word = 8 * s if config.per_segment_taps else 0
        a_re, a_im = slow_segment_sum(stream, reference[first_word:first_word + 8], t + config.starts[s])
        if config.cover >> s & 1:
            a_re, a_im = -a_re, -a_im
        p = (h - 8) * config.phases[s] % 1024
        k = (p + 2) // 4 % 256
        c = min(255, math.floor(256 * math.cos(2 * math.pi * k / 256) + 0.5))
        d = min(255, math.floor(-256 * math.sin(2 * math.pi * k / 256) + 0.5))
        acc_re += math.floor((a_re * c - a_im * d + 128) / 256)
        acc_im += math.floor((a_re * d + a_im * c + 128) / 256)
    return ((acc_re // 64) ** 2 + (acc_im // 64) ** 2) % (1 << 24)


def check_slow_loops(perturb=False):
    failures = []
    generator = np.random.RandomState(77)
    stream = generator.randint(0, 256, size=model.WINDOW_SAMPLES)
    words = [int(word) for word in generator.randint(0, 1 << 32, size=8, dtype=np.int64)]
    slow_stream = stream.copy()
    if perturb:
        slow_stream[1234 + 3] ^= 0x11

    window_i, window_q = model.unpack_samples(stream)
    tap_re, tap_im = model.unpack_taps(words)
    firsts = [0, 1, 7, 1234, 3968]
    fast_re, fast_im = model.segment_sums(window_i, window_q, tap_re, tap_im, np.array(firsts))
    for n, first in enumerate(firsts):
        compare(failures, f"S at sample {first}", (int(fast_re[n]), int(fast_im[n])),
                slow_segment_sum(slow_stream, words, first))

    # whole arithmetic on the workload case
    registers, reference, case_stream, expected = model.read_case(gen_cases.CASE_ROOT / "workload")
    result = model.run_model(registers, reference, case_stream, model.COMBINER_LANES, expected[71])
    if perturb:
        case_stream = case_stream.copy()
        case_stream[1558 + 686 + 5] ^= 0x88
    for h in (0, 5, 11, 15):
        for t in (0, 1558, 2503):
            column = t - result.config.base
            compare(failures, f"metric h {h} t {t}", int(result.metrics[h, column]),
                    slow_metric(case_stream, reference, result.config, h, t))
    return failures


def faulty_slow_loops():
    return check_slow_loops(perturb=True)


# TIE RULES

def track_latest(metrics, offsets):
    """Replaces on equal metrics, so the latest offset of a tie is kept."""
    best = second = None
    for metric, offset in zip(metrics, offsets):
        if best is None or metric >= best[0]:
            second, best = best, (metric, offset)
        elif second is None or metric >= second[0]:
            second = (metric, offset)
    return best or (0, 0), second or (0, 0)


def check_ties(track=model.track_peaks):
    failures = []
    sequences = [
        ([5, 5, 3, 5], ((5, 100), (5, 101))),
        ([3, 7, 7, 5], ((7, 101), (7, 102))),
        ([2, 9, 1, 9, 8], ((9, 101), (9, 103))),
        ([0, 0, 0], ((0, 100), (0, 101))),
        ([4], ((4, 100), (0, 0))),
    ]
    for metrics, want in sequences:
        compare(failures, f"peak table for {metrics}", track(metrics, range(100, 100 + len(metrics))), want)

    choices = [
        ([9, 4, 9] + [0] * 13, 0),
        ([1, 5, 5, 2] + [0] * 12, 1),
        ([0] * 15 + [3], 15),
        ([0] * 16, 0),
    ]
    for metrics, want in choices:
        compare(failures, f"h* for {metrics[:4]}", model.best_hypothesis(metrics), want)

    # every metric of the all-zero case is 0
    registers, reference, stream, expected = model.read_case(gen_cases.CASE_ROOT / "noise_ties")
    original = model.track_peaks
    model.track_peaks = track
    try:
        result = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
    finally:
        model.track_peaks = original
    base = result.config.base
    for h in range(model.HYPOTHESES):
        compare(failures, f"noise_ties entry {h}", [int(v) for v in result.peak_table[h]],
                [0, base, 0, base + 1])
    compare(failures, "noise_ties h*", result.h_star, 0)
    return failures


def faulty_ties():
    return check_ties(track_latest)


# DIVIDER RULES

def check_divider(interpolation=model.interpolation, timing=model.timing_correction):
    failures = []
    quotients = [
        ((5, 5, 5), 0),       # den = 0
        ((3, 7, 3), 0),
        ((10, 20, 5), -12),   # -12.8 toward zero
        ((5, 20, 10), 12),
        ((0, 10, 10), 64),
        ((10, 10, 0), -64),
        ((1, 100, 0), 0),     # -0.32 toward zero
    ]
    for metrics, want in quotients:
        compare(failures, f"q for {metrics}", interpolation(*metrics), want)

    edges = [5, 9, 3] + [1] * 11 + [8, 6]
    compare(failures, "FREQ at h* 0", model.frequency_correction(edges, 0, 11), (1, -1024))
    compare(failures, "FREQ at h* 15", model.frequency_correction(edges, 15, 11), (1, 896))
    compare(failures, "FREQ at h* 1", model.frequency_correction(edges, 1, 11), (1, -908))
    compare(failures, "one segment", model.frequency_correction(edges, 8, 1), (0, 0))

    splits = [
        ((0, 1248), (-1, 672)),
        ((0, 1920), (-1, 0)),
        ((0, 1921), (-2, 1919)),
        ((0, 4095), (-3, 1665)),
        ((1247, 1248), (-1, 1919)),
        ((1248, 1248), (0, 0)),
        ((3839, 0), (1, 1919)),
        ((3840, 0), (2, 0)),
    ]
    for (t_peak, nominal), want in splits:
        compare(failures, f"split of {t_peak} - {nominal}", timing(t_peak, nominal), want)

    record = model.pack_record(672, -1, 1, -1024, 0, 0, 0, 0, 0, 0, 0)
    fields = model.unpack_record(record)
    compare(failures, "record subframe", fields["SUBFRAME_CORR"], -1)
    compare(failures, "record FREQ", fields["FREQ"], -1024)
    compare(failures, "record bits 31..0", record & 0xFFFFFFFF, 0x0C00FAA0)
    return failures


def faulty_divider():
    return check_divider(lambda m_minus, m_zero, m_plus: 64 * (m_plus - m_minus) // max(1, 2 * m_zero - m_minus - m_plus),
                         lambda t_peak, nominal: (int((t_peak - nominal) / 1920),
                                                  (t_peak - nominal) - 1920 * int((t_peak - nominal) / 1920)))


# METRIC RANGE

def check_metric_range(table=None):
    c, d = table or (model.TWIDDLE_C, model.TWIDDLE_D)
    failures = []

    # A term x conj(c) is at most |-8 - 8j| x sqrt(2) = 16 in magnitude, so |S| <= 2048.
    # Rounding moves each part of R by at most 1/2, and the floor of the shift by at most 1.
    largest_twiddle = np.sqrt(c.astype(float) ** 2 + d.astype(float) ** 2).max()
    rotated = 2048 * largest_twiddle / 256 + math.sqrt(0.5)
    accumulated = model.MAX_SEGMENTS * rotated / 64
    largest_metric = accumulated ** 2 + 2 * math.sqrt(2) * accumulated + 2
    if largest_metric >= 1 << 17:
        failures.append(f"a metric can reach {largest_metric:.0f}, at or above 2^17")

    # the full-scale case comes near that bound in the search and in the check
    registers, reference, stream, expected = model.read_case(gen_cases.CASE_ROOT / "full_scale")
    best = max(expected[2 + 4 * h] for h in range(model.HYPOTHESES))
    secondary = max(expected[66] & 0xFFFFFF, expected[67] & 0xFFFFFF)
    for label, metric in (("best metric", best), ("secondary metric", secondary)):
        if not (1 << 16) <= metric < (1 << 17):
            failures.append(f"full_scale {label} {metric} does not set bit 16")
        if metric < 0.8 * largest_metric:
            failures.append(f"full_scale {label} {metric} is far below the bound {largest_metric:.0f}")
    return failures


def faulty_metric_range():
    c = model.TWIDDLE_C.copy()
    c[37] = 2 * c[37]
    return check_metric_range((c, model.TWIDDLE_D))


# CASES

def check_cases(corrupt=None):
    failures = []
    names = sorted(case.name for case in gen_cases.CASES)
    found = sorted(path.name for path in gen_cases.CASE_ROOT.iterdir() if (path / "expected.mem").is_file())
    compare(failures, "case folders", found, names)
    for name in names:
        registers, reference, stream, expected = model.read_case(gen_cases.CASE_ROOT / name)
        if name == corrupt:
            stream = np.zeros_like(stream)
        start = time.perf_counter()
        result = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
        seconds = time.perf_counter() - start
        if seconds > 10:
            failures.append(f"{name}: the model took {seconds:.1f} s")
        words = model.expected_words(result, expected[70])
        compare(failures, f"{name} line count", len(expected), model.EXPECTED_LINES)
        wrong = [line for line, (got, want) in enumerate(zip(words, expected)) if got != want]
        if wrong:
            failures.append(f"{name}: expected.mem differs on lines {wrong[:8]}")
    return failures


def faulty_cases():
    return check_cases(corrupt="small")


# TWIDDLE ERRORS
# The bench compares the RTL's outputs with expected.mem, so an error in the RTL's table that
# changes some case's expected words fails the bench. Each error here is one part of one entry
# moved by one LSB up or down, or with one of its nine bits inverted, as a 9-bit literal would
# hold it: 1,024 one-LSB errors and 4,608 bit errors, 5,120 distinct values in all.

def twiddle_errors():
    errors = {}
    for entry in range(256):
        for part, table in (("C", model.TWIDDLE_C), ("D", model.TWIDDLE_D)):
            value = int(table[entry])
            changed = [(value + delta + 256) % 512 - 256 for delta in (1, -1)]
            changed += [(((value & 511) ^ (1 << bit)) + 256) % 512 - 256 for bit in range(9)]
            for wrong in changed:
                errors.setdefault((entry, part, wrong), None)
    return list(errors)


def twiddle_error_seen(cases, entry, part, wrong):
    table = model.TWIDDLE_C if part == "C" else model.TWIDDLE_D
    kept = int(table[entry])
    table[entry] = wrong
    try:
        for name, registers, reference, stream, expected, used in cases:
            if entry in used:
                result = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
                if model.expected_words(result, expected[70]) != expected:
                    return name
    finally:
        table[entry] = kept
    return None


def check_twiddle_errors(leave_out=()):
    failures = []
    cases = []
    for case in gen_cases.CASES:
        if case.name in leave_out:
            continue
        registers, reference, stream, expected = model.read_case(gen_cases.CASE_ROOT / case.name)
        config = model.decode_config(registers)
        segments = config.segment_count
        hypotheses = [model.ZERO_HYPOTHESIS] if segments == 1 else range(model.HYPOTHESES)
        used = set()
        for h in hypotheses:
            used |= {int(i) for i in model.twiddle_index(h, config.phases[:segments])}
        # a case shows an error only if the true table gives its expected words
        start = time.perf_counter()
        result = model.run_model(registers, reference, stream, model.COMBINER_LANES, expected[71])
        seconds = time.perf_counter() - start
        if model.expected_words(result, expected[70]) != expected:
            failures.append(f"{case.name}: expected.mem differs from the model with the true table")
            continue
        cases.append((seconds, (case.name, registers, reference, stream, expected, used)))
    # the quickest cases first, since the first that shows an error is enough
    cases = [item for _, item in sorted(cases, key=lambda pair: (pair[0], pair[1][0]))]

    errors = twiddle_errors()
    missed = []
    for entry, part, wrong in errors:
        if twiddle_error_seen(cases, entry, part, wrong) is None:
            table = model.TWIDDLE_C if part == "C" else model.TWIDDLE_D
            missed.append(f"{part}[{entry}]={wrong} (not {int(table[entry])})")
    if missed:
        failures.append(f"{len(missed)} of {len(errors)} table errors change no case's expected words: "
                        + ", ".join(missed[:40]))
    return failures


def faulty_twiddle_errors():
    # without the cases that give entries 78 and 209 to a hypothesis at every segment
    leave_out = [name for name, value in zip(gen_cases.TWIDDLE_LSB_CASES, gen_cases.TWIDDLE_LSB_PHASES)
                 if {78, 209} & {int(model.twiddle_index(h, value)) for h in range(model.HYPOTHESES)}]
    return check_twiddle_errors(leave_out)


def check_regeneration(edit=None):
    failures = []
    for case in gen_cases.CASES:
        files, _ = gen_cases.case_files(case)
        if case.name == edit:
            lines = files["stream.mem"].split("\n")
            lines[100] = f"{int(lines[100], 16) ^ 1:02x}"
            files["stream.mem"] = "\n".join(lines)
        for name, text in files.items():
            path = gen_cases.CASE_ROOT / case.name / name
            if not path.exists() or path.read_text() != text:
                failures.append(f"{case.name}/{name} differs from a fresh generation")
    return failures


def faulty_regeneration():
    return check_regeneration(edit="small")


# RUNNER

CHECKS = [
    ("twiddle table", check_twiddle_table, faulty_twiddle_table),
    ("DR-2 cover on the sum", check_dr2, faulty_dr2),
    ("slow loops against vectorized sums", check_slow_loops, faulty_slow_loops),
    ("tie rules", check_ties, faulty_ties),
    ("divider rules", check_divider, faulty_divider),
    ("metric range", check_metric_range, faulty_metric_range),
    ("cases against a fresh computation", check_cases, faulty_cases),
    ("twiddle errors", check_twiddle_errors, faulty_twiddle_errors),
    ("regeneration", check_regeneration, faulty_regeneration),
]


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the Consett-SYNC model.")
    parser.add_argument("--inject-faults", action="store_true",
                        help="feed each check a wrong value and pass only if it fails")
    arguments = parser.parse_args()

    passed = failed = 0
    for name, check, faulty in CHECKS:
        start = time.perf_counter()
        try:
            failures = faulty() if arguments.inject_faults else check()
        except Exception:
            traceback.print_exc()
            failures = None
        seconds = time.perf_counter() - start

        if arguments.inject_faults:
            ok = bool(failures)
            detail = f"caught: {failures[0]}" if ok else "fault not caught"
        else:
            ok = failures == []
            detail = "" if ok else "; ".join(failures[:5]) if failures else "could not run"
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.1f} s) {detail}".rstrip())

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
