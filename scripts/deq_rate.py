#!/usr/bin/env python3
"""Tomura-QM dequeue rate over many draws"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import time

RUN_TIMEOUT_S = 300
GOAL = 1000

SEED_LINE = re.compile(r"^workload: seed (\d+), clk period ([\d.]+) ns$")
INIT_LINE = re.compile(r"^\[(\d+)\] initialization ended (\d+) edges after rst_n rose$")
WINDOW_LINE = re.compile(r"^\[(\d+)\] workload: (\d+) descriptors and (\d+) requests in (\d+) cycles, "
                         r"enq_ready low (\d+), deq stalled (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE deq_cells_per_kcycle (\d+)$")
LOW_LINE = re.compile(r"^\[(\d+)\] workload: deq_ready low in (\d+) cycles in all, (\d+) drops, "
                      r"(\d+) reports, (\d+) marked cells$")
END_LINE = re.compile(r"^workload: (\d+) cycles$")
CLOCK_LINE = re.compile(r"^SIGNOFF clock clk ([\d.]+) (\d+)$")


def fail(message):
    print(f"deq_rate: FAIL, {message}", flush=True)
    raise SystemExit(1)


def read_command(path):
    try:
        with open(path) as source:
            command = source.read().strip()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    if not command or "\n" in command:
        fail(f"{path} does not hold one command line")
    return command


def newest_input(obj):
    """Return the newest modification time of the inputs that the last build listed"""
    depend = os.path.join(obj, "Vbench__ver.d")
    if not os.path.exists(depend):
        return None
    with open(depend) as source:
        words = source.read().split()
    if ":" not in words:
        return None
    newest = 0.0
    for word in words[words.index(":") + 1:]:
        if not os.path.exists(word):
            return None
        newest = max(newest, os.path.getmtime(word))
    return newest


class Bench:
    """One sign-off bench, built again in its own work folder"""

    def __init__(self, folder, work):
        self.folder = os.path.realpath(folder)
        self.level = os.path.basename(os.path.dirname(self.folder))
        self.work = os.path.join(os.path.abspath(work), self.level)
        self.obj = os.path.join(self.work, "obj")
        self.binary = os.path.join(self.obj, "bench")

        # take the sign-off commands and move the build into the work folder
        build = read_command(os.path.join(self.folder, "build.log.cmd"))
        compile_ = read_command(os.path.join(self.folder, "compile.log.cmd"))
        run = read_command(os.path.join(self.folder, "run.test=workload.log.cmd"))
        signoff_obj = os.path.join(self.folder, "obj")
        if f"--Mdir {signoff_obj} " not in build:
            fail(f"{self.level}: the build command does not build in {signoff_obj}")
        if not compile_.startswith(f"cd {self.folder} && "):
            fail(f"{self.level}: the compile command does not start in {self.folder}")
        if f"{signoff_obj}/bench " not in run:
            fail(f"{self.level}: the workload command does not run {signoff_obj}/bench")
        self.build_command = build.replace(f"--Mdir {signoff_obj} ", f"--Mdir {self.obj} ")
        self.compile_command = compile_.replace(f"cd {self.folder} && ", f"cd {self.work} && ", 1)
        self.run_command = run.replace(f"{signoff_obj}/bench ", f"{self.binary} ")

        # read the period from the workload command
        period = re.search(r"\+period_ns=([\d.]+)(\s|$)", run)
        if not period:
            fail(f"{self.level}: no +period_ns in the workload command")
        self.period_ns = float(period.group(1))
        self.period_ps = round(self.period_ns * 1000)

    def build(self, jobs):
        os.makedirs(os.path.join(self.work, "runs"), exist_ok=True)
        compile_command = re.sub(r"\s-j\s*\d+\b", f" -j {jobs}", self.compile_command)
        stamp = os.path.join(self.work, "build.cmd")
        commands = self.build_command + "\n" + self.compile_command + "\n"

        # skip a build whose commands and inputs are as they were
        newest = newest_input(self.obj)
        stamped = ""
        if os.path.exists(stamp):
            with open(stamp) as source:
                stamped = source.read()
        if (newest is not None and os.path.exists(self.binary) and os.path.getmtime(self.binary) > newest
                and stamped == commands):
            print(f"{self.level}: bench is up to date in {self.obj}", flush=True)
            return
        if os.path.exists(stamp):
            os.remove(stamp)

        # build as sign-off does, in the work folder
        print(f"{self.level}: building the bench in {self.obj} (make -j {jobs})", flush=True)
        start = time.time()
        for name, command in (("build", self.build_command), ("compile", compile_command)):
            log = os.path.join(self.work, f"{name}.log")
            with open(log, "w") as output:
                result = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                fail(f"{self.level}: {name} step exited {result.returncode}, see {log}")
        if not os.path.exists(self.binary):
            fail(f"{self.level}: the build made no {self.binary}")
        with open(stamp, "w") as output:
            output.write(commands)
        print(f"{self.level}: bench built in {time.time() - start:.0f} s", flush=True)

    def log_path(self, seed):
        return os.path.join(self.work, "runs", f"seed{seed}.log")

    def run(self, seed):
        log = self.log_path(seed)
        command = f"{self.run_command} +seed={seed}"
        with open(log, "w") as output:
            output.write(f"# {command}\n")
            output.flush()
            try:
                result = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                return f"seed {seed} ran past {RUN_TIMEOUT_S} s, see {log}"
        if result.returncode != 0:
            return f"seed {seed} exited {result.returncode}, see {log}"
        return None


def parse_log(path, seed, period_ns):
    """Return the figures of one workload log, or fail on anything missing or unreadable"""
    try:
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source]
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")

    # match each expected line exactly once
    patterns = {
        "seed": (SEED_LINE, lambda line: line.startswith("workload: seed")),
        "init": (INIT_LINE, lambda line: "initialization ended" in line),
        "window": (WINDOW_LINE, lambda line: "descriptors and" in line),
        "figure": (FIGURE_LINE, lambda line: line.startswith("FIGURE deq_cells_per_kcycle")),
        "low": (LOW_LINE, lambda line: "deq_ready low in" in line),
        "end": (END_LINE, lambda line: re.match(r"^workload: \S+ cycles", line) is not None),
        "clock": (CLOCK_LINE, lambda line: line.startswith("SIGNOFF clock clk ")),
    }
    found = {}
    for number, line in enumerate(lines, 1):
        for key, (pattern, looks_like) in patterns.items():
            if not looks_like(line):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: can't parse '{line}'")
            if key in found:
                fail(f"{path}:{number}: a second {key} line")
            found[key] = match
    missing = [key for key in patterns if key not in found]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    if "BENCH PASS" not in lines:
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no BENCH PASS line")
        fail(f"{path}: {verdict}")

    # check the run against its command
    if int(found["seed"].group(1)) != seed:
        fail(f"{path}: the log names seed {found['seed'].group(1)}, not {seed}")
    if abs(float(found["seed"].group(2)) - period_ns) > 0.0005:
        fail(f"{path}: the log names period {found['seed'].group(2)} ns, not {period_ns}")
    requests, window = int(found["window"].group(3)), int(found["window"].group(4))
    figure = int(found["figure"].group(1))
    if window <= 0 or figure != requests * 1000 // window:
        fail(f"{path}: figure {figure} does not follow from {requests} requests in {window} cycles")
    init_end, total = int(found["init"].group(1)), int(found["end"].group(1))
    if total <= init_end:
        fail(f"{path}: run of {total} cycles ends before initialization at {init_end}")
    return {
        "seed": seed,
        "figure": figure,
        "requests": requests,
        "window": window,
        "stalled": int(found["window"].group(6)),
        "low": int(found["low"].group(2)),
        "counted": total - init_end,
        "clock_ns": float(found["clock"].group(1)),
    }


def tally(bench, seeds, results, result):
    results.append(result)
    if result["figure"] < GOAL:
        print(f"{bench.level}: seed {result['seed']} reads {result['figure']} ({result['requests']} requests in "
              f"{result['window']} cycles, deq_ready low {result['low']} cycles in the run)", flush=True)
    if len(results) % max(1, len(seeds) // 10) == 0 or len(results) == len(seeds):
        below = sum(1 for item in results if item["figure"] < GOAL)
        print(f"{bench.level}: {len(results)} of {len(seeds)} draws, {below} below {GOAL}", flush=True)


def measure(bench, seeds, pool, from_logs):
    print(f"{bench.level}: {len(seeds)} draws at {bench.period_ps} ps, seeds {seeds[0]} to {seeds[-1]}", flush=True)
    start = time.time()
    results = []
    if from_logs:
        for seed in seeds:
            tally(bench, seeds, results, parse_log(bench.log_path(seed), seed, bench.period_ns))
        return results, time.time() - start
    futures = {pool.submit(bench.run, seed): seed for seed in seeds}
    try:
        for future in concurrent.futures.as_completed(futures):
            seed = futures[future]
            problem = future.result()
            if problem:
                fail(f"{bench.level}: {problem}")
            tally(bench, seeds, results, parse_log(bench.log_path(seed), seed, bench.period_ns))
    except BaseException:
        # drop the queued draws so that a failure ends the script soon
        for future in futures:
            future.cancel()
        raise
    results.sort(key=lambda item: item["seed"])

    # write one row per draw
    with open(os.path.join(bench.work, "draws.csv"), "w") as output:
        output.write("seed,deq_cells_per_kcycle,requests,window_cycles,deq_stalled,deq_ready_low,counted_cycles\n")
        for item in results:
            output.write(f"{item['seed']},{item['figure']},{item['requests']},{item['window']},"
                         f"{item['stalled']},{item['low']},{item['counted']}\n")
    return results, time.time() - start


def summary(bench, results, seconds):
    below = [item for item in results if item["figure"] < GOAL]
    low = sum(item["low"] for item in results)
    counted = sum(item["counted"] for item in results)
    missed = sum(item["window"] - item["requests"] for item in results)
    window = sum(item["window"] for item in results)
    worst = min(results, key=lambda item: (item["figure"], -item["low"], item["seed"]))
    clocks = sorted({item["clock_ns"] for item in results})
    return {
        "level": bench.level,
        "period": f"{bench.period_ps} ps (clk measured {', '.join(f'{clock:.3f}' for clock in clocks)} ns)",
        "draws": len(results),
        "below": len(below),
        "low_per_million": low * 1e6 / counted,
        "low": low,
        "counted": counted,
        "missed_per_million": missed * 1e6 / window,
        "missed": missed,
        "worst": f"seed {worst['seed']}: {worst['figure']}, deq_ready low {worst['low']}",
        "seconds": seconds,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("benches", nargs="+", help="a sign-off bench folder, e.g. build/signoff/tomura_qm_1000/bench")
    parser.add_argument("--draws", type=int, default=400, help="draws (seeds) at each period")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6, help="simulations and compile jobs at once")
    parser.add_argument("--work", default="/var/cache/tomura_qm/deqwork", help="folder for the builds and logs")
    parser.add_argument("--from-logs", action="store_true", help="read the logs of an earlier measurement, run nothing")
    options = parser.parse_args()
    if options.draws < 1 or options.jobs < 1:
        fail("--draws and --jobs must be at least 1")

    benches = [Bench(folder, options.work) for folder in options.benches]
    if len({bench.level for bench in benches}) != len(benches):
        fail("a sign-off level is named twice")
    seeds = list(range(options.first_seed, options.first_seed + options.draws))

    # build the benches side by side, sharing the jobs between them
    started = time.time()
    share = max(1, options.jobs // len(benches))
    if not options.from_logs:
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(benches), options.jobs)) as pool:
            for future in [pool.submit(bench.build, share) for bench in benches]:
                future.result()

    # run the draws, one single-thread simulation per job
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for bench in benches:
            results, seconds = measure(bench, seeds, pool, options.from_logs)
            rows.append(summary(bench, results, seconds))

    # print the table
    print()
    print("Dequeue rate of bench run workload over draws, in its window of 2,000 cycles")
    print("deq_ready low counts every cycle from the end of initialization to the end of the run, as the bench")
    print("counts it. Missed requests count the window alone.")
    print()
    for row in rows:
        print(f"{row['level']}: period {row['period']}")
        print(f"  draws {row['draws']}, below {GOAL}: {row['below']}")
        print(f"  deq_ready low {row['low']} of {row['counted']} cycles, {row['low_per_million']:.1f} per million")
        print(f"  requests missed in the window {row['missed']}, {row['missed_per_million']:.1f} per million window cycles")
        print(f"  worst draw {row['worst']}")
        print(f"  draws ran in {row['seconds']:.0f} s")
    print(f"deq_rate: {sum(row['draws'] for row in rows)} draws measured in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
