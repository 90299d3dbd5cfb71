#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dfa_model as model

BENCH = os.path.join(ROOT, "tests", "units", "datapath")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

# start to done of the covariance, pass_start to the first beam_valid, the last
# pass_start to the correlator's done, and the window read address to the beam operand
FIGURES = dict(covariance_cycles=8713, beam_latency=22, correlator_done=4103, read_latency=3)

VERILATOR = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-DFUNCTIONAL"]

# output folder, build jobs and rtl folder, set from the command line
settings = dict(build=os.path.join(ROOT, "build", "datapath"), jobs=2, rtl=os.path.join(ROOT, "rtl"))


def build(top, sources, name, parameters=()):
    folder = os.path.join(settings["build"], name)
    os.makedirs(folder, exist_ok=True)
    command = VERILATOR + ["-j", str(settings["jobs"]), "--top-module", top, "-Mdir", folder, "-o", top]
    command += [f"-G{key}={value}" for key, value in parameters]
    command += sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(f"FAIL {name}: the bench does not build, see {folder}/build.log")
        return None
    return os.path.join(folder, top)


def rtl(*names):
    return [os.path.join(settings["rtl"], name + ".sv") for name in names]


def sram_models(*shapes):
    names = [f"RM_IHPSG13_1P_{shape}_c2_bm_bist.v" for shape in shapes]
    return [os.path.join(SRAM, name) for name in names + ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]]


def simulate(binary, plusargs=()):
    try:
        result = subprocess.run([binary, *plusargs], capture_output=True, text=True, cwd=os.path.dirname(binary),
                                timeout=300)
    except subprocess.TimeoutExpired:
        return 1, f"{binary}: time-out after 300 s"
    return result.returncode, (result.stdout + result.stderr).strip()


def run_capture(plusargs=(), show=True):
    binary = build("capture_tb",
                   [os.path.join(BENCH, "capture_tb.sv")]
                   + rtl("dfa_capture", "dfa_window", "dfa_sram_1p512x32") + sram_models("512x32"),
                   "capture")
    if binary is None:
        return False, "capture_tb does not build"
    code, output = simulate(binary, plusargs)
    if show:
        print("\n".join(line for line in output.splitlines() if not line.startswith("- "))[-4000:])
    return code == 0 and "PASS capture_tb" in output and "%Error" not in output, output


def weights_from_expected(path):
    beats = model.read_expected(path)[:8]
    weights = [[None] * model.CHANNELS for _ in range(model.BEAMS)]
    for i, (_, data) in enumerate(beats):
        for j in range(8):
            word = data >> (16 * j)
            weights[i >> 1][8 * (i & 1) + j] = (model.signed(word, 8), model.signed(word >> 8, 8))
    return weights


def random_case(seed):
    rng = random.Random(seed)
    window = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.CHANNELS)]
              for _ in range(model.SNAPSHOTS)]
    weights = [[(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(model.CHANNELS)]
               for _ in range(model.BEAMS)]
    return window, weights, rng.getrandbits(32)


def extreme_case():
    window = [[(-128, -128) if (k >> 2) % 2 == 0 else (127, -128) for _ in range(model.CHANNELS)]
              for k in range(model.SNAPSHOTS)]
    weights = [[(127, 127)] * model.CHANNELS, [(-127, 127)] * model.CHANNELS,
               [(127, -127)] * model.CHANNELS, [(-127, -127)] * model.CHANNELS]
    return window, weights, 0x00000000


def periodic_case(seed):
    # window and header both repeat every 16 snapshots, so each peak ties with
    # the offsets 16, 32 and 48 later, and the lowest of them must be kept
    rng = random.Random(seed)
    pattern = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.CHANNELS)]
               for _ in range(16)]
    window = [pattern[k % 16] for k in range(model.SNAPSHOTS)]
    weights = [[(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(model.CHANNELS)]
               for _ in range(model.BEAMS)]
    return window, weights, 0x33333333


def prepare(name, window, weights, header, threshold_rule):
    folder = os.path.join(settings["build"], "cases", name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "window.hex"), "w") as handle:
        for snapshot in window:
            handle.write(f"{model.snapshot_word(snapshot):064x}\n")
    with open(os.path.join(folder, "weights.hex"), "w") as handle:
        for beam_weights in weights:
            for w_re, w_im in beam_weights:
                handle.write(f"{model.field(w_im, 8) << 8 | model.field(w_re, 8):04x}\n")
    cov = model.covariance(window)
    y = model.beam(window, weights)
    symbols = model.header_symbols(header)
    sums = [[tuple(sum(symbols[n >> 2] * y[b][o + n][part] for n in range(model.CORRELATION_LENGTH))
                   for part in range(2))
             for b in range(model.BEAMS)] for o in range(model.OFFSETS)]
    _, peak_power, _, _ = model.correlate(y, header, 0)
    threshold = threshold_rule(peak_power)
    _, peak_power, peak_offset, detected = model.correlate(y, header, threshold)
    expected = dict(cov=cov, y=y, sums=sums, peak_power=peak_power, peak_offset=peak_offset, detected=detected)
    return folder, threshold, expected


def compare(folder, lags, expected):
    problems = []
    path = os.path.join(folder, "sim.log")
    if not os.path.exists(path):
        return ["no sim.log"], {}
    cov = {}
    cov_again = {}
    beams = {}
    peaks = {}
    lag_sums = {}
    repeated_sums = 0
    figures = {}
    ended = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "COV":
            cov[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "COVAGAIN":
            cov_again[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "BEAM":
            values = [int(v) for v in fields[1:]]
            if beams.setdefault((values[0], values[1]), values[2:]) != values[2:]:
                problems.append(f"beam pass {values[0]} snapshot {values[1]} differs between acquisitions")
        elif fields[0] == "LAGSUM":
            values = [int(v) for v in fields[1:]]
            key = (values[0], values[1])
            if key in lag_sums:
                repeated_sums += 1
            lag_sums[key] = [tuple(values[2 + 2 * b:4 + 2 * b]) for b in range(model.BEAMS)]
        elif fields[0] == "PEAK":
            peaks[(int(fields[1]), int(fields[2]))] = tuple(int(v) for v in fields[3:])
        elif fields[0] == "FIGURE":
            figures.setdefault(fields[1], set()).add(int(fields[2]))
        elif fields[0] == "ERRORS" and int(fields[1]) != 0:
            problems.append(f"bench reported {fields[1]} errors")
        elif fields[0] == "END":
            ended = True
    if not ended:
        problems.append("sim.log incomplete")

    cov_errors = 0
    for e, value in enumerate(expected["cov"]):
        for table, label in ((cov, "in order"), (cov_again, "shuffled")):
            if table.get(e) != value:
                cov_errors += 1
                if cov_errors <= 5:
                    problems.append(f"covariance entry {e} {label}: {table.get(e)} expected {value}")
    beam_errors = 0
    passes = 64 // lags
    for p in range(passes):
        for k in range(model.SNAPSHOTS):
            want = [part for b in range(model.BEAMS) for part in expected["y"][b][k]]
            if beams.get((p, k)) != want:
                beam_errors += 1
                if beam_errors <= 5:
                    problems.append(f"beam pass {p} snapshot {k}: {beams.get((p, k))} expected {want}")
    sum_errors = repeated_sums
    if repeated_sums:
        problems.append(f"{repeated_sums} lag sums completed more than once")
    for acquisition in range(2):
        for o in range(model.OFFSETS):
            if lag_sums.get((acquisition, o)) != expected["sums"][o]:
                sum_errors += 1
                if sum_errors <= 5:
                    problems.append(f"acquisition {acquisition} lag sums of offset {o}: "
                                    f"{lag_sums.get((acquisition, o))} expected {expected['sums'][o]}")
    if len(lag_sums) != 2 * model.OFFSETS:
        problems.append(f"{len(lag_sums)} lag sums completed, expected {2 * model.OFFSETS}")
    for acquisition in range(2):
        for b in range(model.BEAMS):
            want = (expected["peak_power"][b], expected["peak_offset"][b], expected["detected"][b])
            if peaks.get((acquisition, b)) != want:
                problems.append(f"acquisition {acquisition} peak beam {b}: {peaks.get((acquisition, b))} expected {want}")
    for key, value in FIGURES.items():
        if figures.get(key) != {value}:
            problems.append(f"figure {key}: {sorted(figures.get(key, []))} expected {value}")
    summary = dict(cov_errors=cov_errors, beam_errors=beam_errors, beam_values=len(beams),
                   sum_errors=sum_errors, sum_values=len(lag_sums),
                   figures={key: sorted(value) for key, value in figures.items()})
    return problems, summary


def named_cases():
    cases = {}
    for name in ("workload_a", "workload_c", "rank1_max_off0"):
        folder = os.path.join(ROOT, "tests", "cases", name)
        window = model.read_window(os.path.join(folder, "window.hex"))
        weights = weights_from_expected(os.path.join(folder, "expected.hex"))
        header = model.read_config(os.path.join(folder, "config.txt"))["header"]
        cases[name] = (window, weights, header)
    cases["random"] = random_case(7)
    cases["extreme"] = extreme_case()
    cases["periodic"] = periodic_case(3)
    return cases


# threshold equal to beam 1's peak, so >= is exercised on both sides
def threshold_rule(peak_power):
    return peak_power[1]


def run_datapath(lags, names, plusargs=(), show=True):
    sources = [os.path.join(BENCH, "datapath_tb.sv")]
    sources += rtl("dfa_capture", "dfa_window", "dfa_covariance", "dfa_beam", "dfa_correlator",
                   "dfa_sram_1p512x32", "dfa_sram_1p64x64")
    sources += sram_models("512x32", "64x64")
    binary = build("datapath_tb", sources, f"lags{lags}", [("LAGS", lags)])
    if binary is None:
        return [f"LAGS {lags} build"], ""
    cases = named_cases()
    failures = []
    outputs = []
    for number, name in enumerate(names):
        window, weights, header = cases[name]
        folder, threshold, expected = prepare(f"{name}_lags{lags}", window, weights, header, threshold_rule)
        if os.path.exists(os.path.join(folder, "sim.log")):
            os.remove(os.path.join(folder, "sim.log"))
        code, output = simulate(binary, [f"+case={folder}", f"+header={header:08x}",
                                         f"+threshold={threshold:08x}", f"+seed={11 + 7 * number + lags}", *plusargs])
        outputs.append(output)
        problems, summary = compare(folder, lags, expected)
        if code != 0 or "%Error" in output:
            errors = [line for line in output.splitlines() if "%Error" in line]
            problems.append(f"simulation error: {len(errors)} error lines, the first: "
                            + (errors[0] if errors else output[-800:]))
        status = "PASS" if not problems else "FAIL"
        if not show:
            continue
        print(f"{status} {name} LAGS {lags}: 136x2 covariance entries ({summary.get('cov_errors')} wrong), "
              f"{summary.get('beam_values')} beam values ({summary.get('beam_errors')} wrong), "
              f"{summary.get('sum_values')} lag sums ({summary.get('sum_errors')} wrong), "
              f"peaks {expected['peak_power']} offsets {expected['peak_offset']} "
              f"detected {expected['detected']}, figures {summary.get('figures')}")
        for problem in problems[:12]:
            print("   ", problem)
        if problems:
            failures.append(f"{name} LAGS {lags}")
    return failures, "\n".join(outputs)


def main():
    parser = argparse.ArgumentParser(description="datapath unit benches against the reference model")
    parser.add_argument("--lags", type=int, nargs="+", default=[4, 8, 16])
    parser.add_argument("--cases", nargs="+", help="cases at every LAGS (default: all six at LAGS 8, three at the others)")
    parser.add_argument("--skip-capture", action="store_true")
    parser.add_argument("--capture-only", action="store_true")
    parser.add_argument("--build", default=settings["build"])
    parser.add_argument("--jobs", type=int, default=settings["jobs"])
    parser.add_argument("--rtl", default=settings["rtl"])
    arguments = parser.parse_args()
    settings.update(build=os.path.abspath(arguments.build), jobs=arguments.jobs, rtl=os.path.abspath(arguments.rtl))

    failures = []
    if not arguments.skip_capture:
        if not run_capture()[0]:
            failures.append("capture_tb")

    every = list(named_cases())
    for lags in [] if arguments.capture_only else arguments.lags:
        names = arguments.cases or (every if lags == 8 else ["workload_a", "random", "periodic"])
        failures += run_datapath(lags, names)[0]

    if failures:
        print("FAIL datapath:", ", ".join(failures))
        return 1
    print("PASS datapath")
    return 0


if __name__ == "__main__":
    sys.exit(main())
