#!/usr/bin/env python3
"""Rotating permutations over many urgency draws, on the reference model.

Two cases of the plan's section Throughput under contention, each from a core
reset with the default configuration and the bench's link partners (every
receiver holds 64 credits and returns each one after its flit arrives). R is
the first core edge that samples core_rst_n high, and edges are counted as
the bench counts them. Every ingress is backlogged at full rate and sends its
k-th flit to egress (i + k) mod 8.

skewed   Ingress 0's first flit is sampled at edge R+176 and ingress i's i
         edges later, so the eight heads first ask for one egress. The rate
         is taken over the 3,000 edges from R+476.
stalled  Every first flit is sampled at R+176. Egress 4's receiver drives no
         credit at edges R+377 to R+450, so the egress spends its 64 credits
         and stalls; then it returns the credits it owes one per cycle. The
         rate is taken over 3,000 edges after 300 warm-up edges counted from
         egress 4's next flit.

For each case the script also gives the rate over the first 2,000 edges of
the window and over the 2,000 edges after it. tests/rtl/reset_rotating_tb.sv
runs the same cases on the RTL with the same draws.

Each flit's raw urgency is drawn from 0 to 7 by the bench's generator, so the
bench seed selects the urgency draws; the hold-off LFSRs restart with every
core reset. Unless --reset-only is given, the script also runs the bench's own
workload run at the same seed (300 warm-up cycles, 2,000-cycle window, a
4-cycle stall at egress 5), extended by 2,000 cycles after each window.

The script fails if the model or the bench's scoreboard reports an error,
since a figure from such a run means nothing.
"""

import argparse
import multiprocessing
import sys

from bench_runs import PORTS, RELEASE_CYCLE, STREAM_ROTATE, URGENCY_RANDOM, Bench, BenchError
from enargite_ref import Switch

TARGET = 7.9
R_EDGE = RELEASE_CYCLE + 1
FIRST_FLIT = 176
WARM = 300
WINDOW = 3000
SHORT_WINDOW = 2000
AFTER = 2000
STALL_EGRESS = 4
STALL_FIRST = 377
STALL_LAST = 450
BENCH_FIGURES = ("skewed_rotating_flits_per_cycle", "stalled_rotating_flits_per_cycle")


def run_case(seed, case):
    bench = Bench(Switch, seed, quiet=True)
    result = {}

    def until(edge):
        # returns at the falling edge before edge `edge`: a setting made now drives that edge, and the
        # switch samples what that edge drives at the next one
        while bench.cycle < edge - 1:
            yield

    def count_before(edge):
        yield from until(edge)
        return sum(bench.flits_out)

    def task():
        yield from bench.start_up()
        if bench.cycle >= R_EDGE + FIRST_FLIT - 2:
            bench.fail("the start-up ended after the traffic's start")
        yield from until(R_EDGE + FIRST_FLIT - 1)
        for i in range(PORTS):
            bench.start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0)
            if case == "skewed":
                bench.stream_wait[i] = i
        start = R_EDGE + FIRST_FLIT + WARM
        if case == "stalled":
            yield from until(R_EDGE + STALL_FIRST - 1)
            bench.return_enable[STALL_EGRESS] = False
            yield from until(R_EDGE + STALL_LAST)
            bench.return_enable[STALL_EGRESS] = True
            idle_from = bench.last_output_cycle[STALL_EGRESS] + 1
            while bench.last_output_cycle[STALL_EGRESS] < idle_from:
                yield
                if bench.cycle > R_EDGE + STALL_LAST + 200:
                    bench.fail(f"egress {STALL_EGRESS} did not resume")
                    raise BenchError("no resume")
            result["stall"] = (idle_from - R_EDGE, bench.last_output_cycle[STALL_EGRESS] - R_EDGE)
            start = bench.last_output_cycle[STALL_EGRESS] + WARM
        first = yield from count_before(start)
        short = yield from count_before(start + SHORT_WINDOW)
        full = yield from count_before(start + WINDOW)
        after = yield from count_before(start + WINDOW + AFTER)
        result["rate"] = (full - first) / WINDOW
        result["short"] = (short - first) / SHORT_WINDOW
        result["after"] = (after - full) / AFTER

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


def one_seed(seed, reset_only=False):
    results = [run_case(seed, "skewed"), run_case(seed, "stalled")]
    if not reset_only:
        results += [run_bench(seed, BENCH_FIGURES[0]), run_bench(seed, BENCH_FIGURES[1])]
    return (seed, *results)


def one_reset_seed(seed):
    return one_seed(seed, reset_only=True)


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
    parser.add_argument("--reset-only", action="store_true", help="only the two cases from a core reset")
    options = parser.parse_args()
    seeds = parse_seeds(options.seeds)

    with multiprocessing.Pool(options.jobs) as pool:
        rows = pool.map(one_reset_seed if options.reset_only else one_seed, seeds)

    cases = ("skewed", "stalled") if options.reset_only else ("skewed", "stalled", "bench skewed", "bench stalled")
    print(f"# Generated by model/rotating_draws.py --seeds {options.seeds}{' --reset-only' if options.reset_only else ''}"
          " on the reference model (enargite_ref.Switch).")
    print(f"# skewed, stalled: from a core reset, flits per cycle over the {WINDOW} and the first {SHORT_WINDOW} edges")
    print(f"# of the window (skewed: from R+{FIRST_FLIT + WARM}; stalled: {WARM} edges after egress {STALL_EGRESS}'s"
          " next flit), and")
    print(f"# after: over the {AFTER} edges after the window; idle, next: egress {STALL_EGRESS}'s first idle edge and"
          " next flit, from R.")
    if not options.reset_only:
        print("# bench skewed, bench stalled: the bench's workload run, 2000 cycles after 300, and the 2000 after.")
    header = f"{'seed':>5}"
    for name in cases[:2]:
        header += f" {name:>9} {'2000':>7} {'after':>7}"
    header += f" {'idle':>5} {'next':>5}"
    for name in cases[2:]:
        header += f" {name:>13} {'after':>7}"
    print(header)
    failed = False
    good = []
    for seed, *results in rows:
        seed_failed = False
        for name, result in zip(cases, results):
            for cycle, text in result["errors"]:
                print(f"ERROR seed {seed} {name} cycle {cycle}: {text}")
                seed_failed = True
            if result.get("rate") is None or result.get("after") is None:
                print(f"ERROR seed {seed} {name}: the run ended without its figures")
                seed_failed = True
        if "stall" not in results[1]:
            print(f"ERROR seed {seed} stalled: no stall edges")
            seed_failed = True
        failed = failed or seed_failed
        if seed_failed:
            continue
        good.append((seed, results))
        line = f"{seed:5d}"
        for r in results[:2]:
            line += f" {r['rate']:9.4f} {r['short']:7.4f} {r['after']:7.4f}"
        line += f" {results[1]['stall'][0]:5d} {results[1]['stall'][1]:5d}"
        for r in results[2:]:
            line += f" {r['rate']:13.4f} {r['after']:7.4f}"
        print(line)
    if failed:
        print("RESULT ERROR: at least one run reported an error or no figure; no summary is given")
        return 1

    for index, name in enumerate(cases):
        # the bench's cases have no 2,000-edge column of their own
        keys = [("rate", name)] + ([("short", name + " 2000")] if index < 2 else []) + [("after", name + " after")]
        for key, label in keys:
            values = [(seed, results[index][key]) for seed, results in good]
            worst_seed, worst = min(values, key=lambda item: (item[1], item[0]))
            below = [seed for seed, value in values if value < TARGET]
            listed = f" (seeds {', '.join(map(str, below))})" if below and len(below) <= 20 else ""
            print(f"{label:20s} worst {worst:.4f} (seed {worst_seed}), {len(below)} of {len(values)} below {TARGET}"
                  + listed)
    stalls = sorted({results[1]["stall"] for _, results in good})
    print(f"{'stalled egress':20s} idle from R+{min(s[0] for s in stalls)} to R+{max(s[0] for s in stalls)},"
          f" next flit from R+{min(s[1] for s in stalls)} to R+{max(s[1] for s in stalls)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
