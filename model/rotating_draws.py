#!/usr/bin/env python3
"""Rotating permutations over many urgency draws, on the reference model.

Two cases of the plan's section Throughput under contention, each from a core
reset with the default configuration and the bench's link partners (every
receiver holds 64 credits and returns each one after its flit arrives):

skewed   Every ingress is backlogged at full rate; ingress i sends its k-th
         flit to egress (i + k) mod 8 and starts i cycles after ingress 0, so
         the eight heads first ask for one egress. The rate is taken over the
         3,000 cycles that follow the first 300.
stalled  The same traffic with every ingress starting in the same cycle.
         200 cycles in, egress 5's receiver withholds its credits for 74
         cycles, so that egress spends its 64 credits and stalls; then it
         returns them one per cycle. The rate is taken over 3,000 cycles after
         a further 300.

Each flit's raw urgency is drawn from 0 to 7 by the bench's generator, so the
bench seed selects the urgency draws; the hold-off LFSRs restart with every
core reset. For each case the script also gives the rate over the 2,000
cycles after the window, and the bench's own workload run at the same seed
(300 warm-up cycles, 2,000-cycle window, a 4-cycle stall at egress 5).

The script fails if the model or the bench's scoreboard reports an error,
since a figure from such a run means nothing.
"""

import argparse
import multiprocessing
import sys

from bench_runs import PORTS, STREAM_ROTATE, URGENCY_RANDOM, Bench, BenchError
from enargite_ref import Switch

TARGET = 7.9
WARM = 300
WINDOW = 3000
AFTER = 2000
STALL_START = 200
STALL_CYCLES = 74
STALL_EGRESS = 5
BENCH_FIGURES = ("skewed_rotating_flits_per_cycle", "stalled_rotating_flits_per_cycle")


def run_case(seed, case):
    bench = Bench(Switch, seed, quiet=True)
    result = {}

    def task():
        yield from bench.start_up()
        for i in range(PORTS):
            bench.start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0)
            if case == "skewed":
                bench.stream_wait[i] = i
        warm = WARM
        if case == "stalled":
            yield from bench.wait_cycles(STALL_START)
            bench.return_enable[STALL_EGRESS] = False
            yield from bench.wait_cycles(STALL_CYCLES)
            bench.return_enable[STALL_EGRESS] = True
            start = bench.last_output_cycle[STALL_EGRESS]
            while bench.last_output_cycle[STALL_EGRESS] == start and warm > 0:
                yield
                warm -= 1
            result["stall"] = bench.last_output_cycle[STALL_EGRESS] - start - 1
        result["rate"] = yield from bench.measure_rate(warm, WINDOW)
        result["after"] = yield from bench.measure_rate(0, AFTER)

    try:
        bench.run(task())
    except BenchError:
        pass
    result["errors"] = list(bench.errors)
    return result


class StopCase(Exception):
    pass


class ExtendedBench(Bench):
    """The bench's workload run, which stops after its n-th rate window, extended by AFTER cycles."""

    def __init__(self, seed, window_number):
        super().__init__(Switch, seed, quiet=True)
        self.window_number = window_number
        self.windows = 0
        self.results = []
        self.test_name = "workload"
        self.rate = None
        self.after = None

    def measure_rate(self, warm, window):
        rate = yield from super().measure_rate(warm, window)
        self.windows += 1
        if self.windows == self.window_number:
            self.rate = rate
            self.after = yield from super().measure_rate(0, AFTER)
            raise StopCase
        return rate


def run_bench(seed, figure):
    # the workload run's second window is the skewed case and its third the stalled case
    bench = ExtendedBench(seed, 2 + BENCH_FIGURES.index(figure))
    try:
        bench.run(bench.run_workload())
    except (StopCase, BenchError):
        pass
    errors = [(cycle, text) for cycle, text in bench.errors
              if not any(text.startswith(name + " ") for name in BENCH_FIGURES)]
    return {"rate": bench.rate, "after": bench.after, "errors": errors}


def one_seed(seed):
    return (seed, run_case(seed, "skewed"), run_case(seed, "stalled"), run_bench(seed, BENCH_FIGURES[0]),
            run_bench(seed, BENCH_FIGURES[1]))


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seeds", default="1-64", help="bench seeds, as 1-64 or 1,5,9-12")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    seeds = parse_seeds(options.seeds)

    with multiprocessing.Pool(options.jobs) as pool:
        rows = pool.map(one_seed, seeds)

    cases = ("skewed", "stalled", "bench skewed", "bench stalled")
    print(f"# Generated by model/rotating_draws.py --seeds {options.seeds} on the reference model (enargite_ref.Switch).")
    print(f"# skewed, stalled: from a core reset, rate over {WINDOW} cycles after {WARM} (stalled: {WARM} after the")
    print("# withholding ends); bench skewed, bench stalled: the bench's workload run, 2000 cycles after 300;")
    print(f"# after: the {AFTER} cycles that follow the window; stall: cycles egress {STALL_EGRESS} sent nothing.")
    print(f"{'seed':>5}" + "".join(f" {name:>13} {'after':>7}" for name in cases) + f" {'stall':>6}")
    failed = False
    good = []
    for seed, *results in rows:
        for name, result in zip(cases, results):
            for cycle, text in result["errors"]:
                print(f"ERROR seed {seed} {name} cycle {cycle}: {text}")
                failed = True
            if result.get("rate") is None or result.get("after") is None:
                print(f"ERROR seed {seed} {name}: the run ended without its figures")
                failed = True
        if "stall" not in results[1]:
            print(f"ERROR seed {seed} stalled: no stall length")
            failed = True
        if not failed:
            good.append((seed, results))
            print(f"{seed:5d}" + "".join(f" {r['rate']:13.4f} {r['after']:7.4f}" for r in results)
                  + f" {results[1]['stall']:6d}")
    if failed:
        print("RESULT ERROR: at least one run reported an error or no figure; no summary is given")
        return 1

    for index, name in enumerate(cases):
        for key, label in (("rate", name), ("after", name + " after")):
            values = [(seed, results[index][key]) for seed, results in good]
            worst_seed, worst = min(values, key=lambda item: (item[1], item[0]))
            below = [seed for seed, value in values if value < TARGET]
            print(f"{label:20s} worst {worst:.4f} (seed {worst_seed}), {len(below)} of {len(values)} below {TARGET}"
                  + (f" (seeds {', '.join(map(str, below))})" if below else ""))
    stalls = [results[1]["stall"] for _, results in good]
    print(f"{'stall length':20s} {min(stalls)} to {max(stalls)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
