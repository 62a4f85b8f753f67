#!/usr/bin/env python3
"""Unit testbenches in the simulator, on the RTL or on their broken copies."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

UNIT_DIR = Path(__file__).resolve().parent
PROJECT_DIR = UNIT_DIR.parents[1]
BROKEN_DIR = UNIT_DIR / "broken"

# Faults that release 1.1's mutant draws left alive, which both differential benches catch
RESET_SYNC_FALL_FAULTS = ["reset_sync_fall_first_stage", "reset_sync_fall_second_stage"]


@dataclass
class Run:
    label: str
    seed: int = 1
    plusargs: list = field(default_factory=list)
    parameters: dict = field(default_factory=dict)


@dataclass
class Bench:
    name: str
    runs: list
    broken: list
    generator: list = None
    vectors: str = None
    release_nodes: bool = False


BENCHES = [
    Bench("lane_syndrome_tb", [Run("seed 1")], ["lane_syndrome_word_step"],
          generator=["gen_lane_syndrome.py", "--out", "{work}/syndrome.txt"], vectors="{work}/syndrome.txt"),
    Bench("lane_solver_tb", [Run(f"P = {count}", parameters={"SOLVER_PE_COUNT": count}) for count in (8, 10, 12, 24)],
          ["lane_solver_length"],
          generator=["gen_lane_solver.py", "--out", "{work}/solver.txt"], vectors="{work}/solver.txt"),
    Bench("lane_chien_forney_tb", [Run("seed 1")], ["lane_chien_forney_value"],
          generator=["gen_lane_chien_forney.py", "--out", "{work}/chien_forney.txt"],
          vectors="{work}/chien_forney.txt"),
    Bench("fec_lane_tb", [Run("seed 1")], ["lane_rx_erasure_limit"],
          generator=["gen_fec_lane.py", "--out", "{work}/lane"], vectors="{work}/lane"),
    Bench("lane_cdc_fifo_tb", [Run("seed 1", plusargs=["+seed=1"])], ["lane_cdc_fifo_gray"]),
    Bench("gray_event_counter_tb", [Run("seed 1")], ["gray_event_counter_carry"]),
    Bench("sram_2clk_128x64_tb", [Run("seed 1")], ["sram_2clk_128x64_mask"]),
    Bench("top_clock_trunk_tb", [Run("seed 1")], ["top_clock_trunk_region"]),
    Bench("top_lane_buffer_tb", [Run("seed 1")], ["top_lane_buffer_rewind"]),
    Bench("top_ring_node_tb", [Run("seed 1")], ["top_ring_node_hop"]),
    Bench("lane_ring_node_diff_tb", [Run(f"seed {seed}", seed=seed) for seed in (1, 2, 3, 4)],
          RESET_SYNC_FALL_FAULTS + ["lane_ring_node_reset_offer"], release_nodes=True),
    Bench("top_ring_node_diff_tb", [Run(f"seed {seed}", seed=seed) for seed in (1, 2, 3, 4)],
          RESET_SYNC_FALL_FAULTS, release_nodes=True),
]

ERROR_COUNT = re.compile(r"\b\d+ errors\b")

PASSED = "pass"
FAILED = "fail"
NOT_RUN = "not run"


@dataclass
class Result:
    bench: str
    fault: str
    label: str
    outcome: str
    detail: str
    seconds: float
    log: Path


def rtl_files(rtl):
    files = sorted(rtl.glob("*.sv"))
    package = rtl / "fec_pkg.sv"
    return [package] + [path for path in files if path != package]


def run_command(command, log, cwd, timeout):
    """Run a command into log; return its exit code, its lines and the seconds taken."""
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                     check=False)
        code = process.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        log.write_text(f"cannot start {command[0]}: {error}\n")
        code = 127
    lines = log.read_text(errors="replace").splitlines()
    return code, lines, time.monotonic() - start


def verdict(code, lines, timeout):
    """Pass, fail or not run, from the bench's own verdict line and the exit code."""
    verdicts = [line.strip() for line in lines if line.startswith("UNIT PASS") or line.startswith("UNIT FAIL")]
    if code is None:
        return NOT_RUN, f"no end after {timeout} s"
    if not verdicts:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        return NOT_RUN, f"exit code {code}, no verdict: {tail.strip()[:120]}"
    if code == 0 and verdicts == ["UNIT PASS"]:
        return PASSED, "UNIT PASS"
    failure = next((line for line in verdicts if line.startswith("UNIT FAIL")), verdicts[-1])
    counts = [match.group(0) for line in lines for match in [ERROR_COUNT.search(line)] if match]
    if counts and "error" not in failure:
        failure += f" ({counts[-1]})"
    return FAILED, f"{failure}, exit code {code}"


class Runner:
    def __init__(self, args):
        self.args = args
        self.simulator = shlex.split(args.simulator)
        if Path(self.simulator[0]).is_file():
            self.simulator[0] = str(Path(self.simulator[0]).resolve())
        self.cells = [path.resolve() for path in args.cells]
        self.results = []

    def say(self, text):
        print(f"unit: {text}", flush=True)

    def prepare_rtl(self, work, fault):
        """The RTL under test: the checkout's own, or a copy with the fault's patch applied."""
        if fault is None:
            return PROJECT_DIR / "rtl", None
        patch = BROKEN_DIR / f"{fault}.patch"
        shutil.copytree(PROJECT_DIR / "rtl", work / "rtl")
        if not patch.is_file():
            return None, f"missing {patch}"
        with patch.open() as handle:
            applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch"],
                                     stdin=handle, cwd=work, capture_output=True, text=True, check=False)
        (work / "patch.log").write_text(applied.stdout + applied.stderr)
        if applied.returncode != 0:
            message = (applied.stdout + applied.stderr).strip().splitlines() or ["no output"]
            return None, f"{patch.name} does not apply: {message[-1]}"
        return work / "rtl", None

    def file_lists(self, bench, work, rtl):
        """One file list for the bench, or the two that the release generator writes."""
        if bench.release_nodes:
            release = work / "release"
            log = work / "release.log"
            command = [sys.executable, str(UNIT_DIR / "gen_release_nodes.py"), "--out", str(release), "--rtl", str(rtl),
                       "--repo", str(PROJECT_DIR)]
            code, lines, _ = run_command(command, log, work, self.args.timeout)
            if code != 0:
                return None, f"release 1.0's nodes not written: {(lines or ['no output'])[-1]}"
            file_list = release / f"{bench.name.removesuffix('_tb')}.f"
            if not file_list.is_file():
                return None, f"release generator wrote no {file_list.name}"
            return file_list, None
        files = rtl_files(rtl) + self.cells + [UNIT_DIR / f"{bench.name}.sv"]
        file_list = work / f"{bench.name}.f"
        file_list.write_text("".join(f"{path}\n" for path in files))
        return file_list, None

    def generate(self, bench, work):
        if bench.generator is None:
            return None
        script, *options = bench.generator
        command = [sys.executable, str(UNIT_DIR / script)] + [option.format(work=work) for option in options]
        code, lines, seconds = run_command(command, work / "vectors.log", work, self.args.timeout)
        if code != 0:
            return f"{script} failed: {(lines or ['no output'])[-1]}"
        self.say(f"{bench.name}: vectors written by {script} in {seconds:.1f} s")
        return None

    def run_bench(self, bench, fault):
        work = self.mode_dir / bench.name / fault if fault else self.mode_dir / bench.name
        work.mkdir(parents=True)
        results = []

        def not_run(label, detail):
            results.append(Result(bench.name, fault, label, NOT_RUN, detail, 0.0, work))

        # Build the RTL under test, the vectors and the file list
        rtl, problem = self.prepare_rtl(work, fault)
        problem = problem or self.generate(bench, work)
        file_list = None
        if problem is None:
            file_list, problem = self.file_lists(bench, work, rtl)
        if problem is not None:
            for run in bench.runs:
                not_run(run.label, problem)
            self.report(results)
            return results

        # Simulate each run of the bench
        for index, run in enumerate(bench.runs):
            plusargs = list(run.plusargs)
            if bench.vectors:
                plusargs.append("+vectors=" + bench.vectors.format(work=work))
            parameters = [f"{name}={value}" for name, value in run.parameters.items()]
            command = self.simulator + [str(file_list), bench.name, str(run.seed), "1"] + plusargs + parameters
            log = work / f"run{index + 1}.log"
            (work / f"run{index + 1}.cmd").write_text(shlex.join(command) + "\n")
            code, lines, seconds = run_command(command, log, work, self.args.timeout)
            outcome, detail = verdict(code, lines, self.args.timeout)
            results.append(Result(bench.name, fault, run.label, outcome, detail, seconds, log))
        self.report(results)
        return results

    def report(self, results):
        for result in results:
            on = f" on {result.fault}" if result.fault else ""
            expected = FAILED if result.fault else PASSED
            mark = "ok" if result.outcome == expected else "WRONG"
            self.say(f"{result.bench}{on}, {result.label}: {result.outcome.upper()} ({result.detail}) "
                     f"{result.seconds:.1f} s, {mark}")

    def main(self):
        benches = BENCHES
        if self.args.bench:
            unknown = set(self.args.bench) - {bench.name for bench in BENCHES}
            if unknown:
                self.say(f"no such testbench: {' '.join(sorted(unknown))}")
                return 1
            benches = [bench for bench in BENCHES if bench.name in self.args.bench]
        # Run one job a testbench and broken copy
        jobs = [(bench, fault) for bench in benches for fault in (bench.broken if self.args.broken else [None])]
        mode = "broken copies" if self.args.broken else "RTL"
        self.mode_dir = self.args.work / ("broken" if self.args.broken else "clean")
        shutil.rmtree(self.mode_dir, ignore_errors=True)
        self.mode_dir.mkdir(parents=True)
        self.say(f"{len(jobs)} testbench jobs on the {mode}, {self.args.jobs} side by side, "
                 f"work in {self.mode_dir}")
        # Count a testbench file that has no entry here as not run
        if not self.args.bench:
            listed = {bench.name for bench in BENCHES}
            for path in sorted(UNIT_DIR.glob("*_tb.sv")):
                if path.stem not in listed:
                    self.results.append(Result(path.stem, None, "-", NOT_RUN, "no entry in the runner's table", 0.0,
                                               path))
                    self.say(f"{path.stem}: no entry in the runner's table, not run")

        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            for results in pool.map(lambda job: self.run_bench(*job), jobs):
                self.results.extend(results)
        return self.summary(time.monotonic() - start)

    def summary(self, seconds):
        expected = FAILED if self.args.broken else PASSED
        wrong = [result for result in self.results if result.outcome != expected]
        print(f"\n{'Testbench':<24} {'Broken copy':<30} {'Run':<8} {'Result':<8} Detail")
        for result in self.results:
            print(f"{result.bench:<24} {result.fault or '-':<30} {result.label:<8} {result.outcome:<8} "
                  f"{result.detail}")
        print()
        if self.args.broken:
            caught = len(self.results) - len(wrong)
            self.say(f"{caught} of {len(self.results)} runs on broken copies failed, as each must, "
                     f"in {seconds:.0f} s")
            for result in wrong:
                self.say(f"{result.bench} on {result.fault}, {result.label}: {result.outcome}, log {result.log}")
            print("UNIT TESTS BROKEN PASS" if not wrong else "UNIT TESTS BROKEN FAIL")
        else:
            passed = len(self.results) - len(wrong)
            self.say(f"{passed} of {len(self.results)} runs passed in {seconds:.0f} s")
            for result in wrong:
                self.say(f"{result.bench}, {result.label}: {result.outcome}, log {result.log}")
            print("UNIT TESTS PASS" if not wrong else "UNIT TESTS FAIL")
        return 0 if not wrong and self.results else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that takes a file list, top, seed, threads, "
                        "then +PLUSARG and NAME=VALUE words")
    parser.add_argument("--cells", action="append", default=[], type=Path,
                        help="cell models for the cells that the RTL instantiates")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2, help="testbench jobs side by side, each simulation on one thread")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one generator or simulation")
    parser.add_argument("--broken", action="store_true", help="run each testbench on its broken copies, "
                        "every one of which must fail")
    parser.add_argument("--bench", action="append", help="only this testbench (repeatable)")
    args = parser.parse_args()
    args.work = args.work.resolve()

    # Check the cell models before any run
    missing = [str(path) for path in args.cells if not path.is_file()]
    if missing:
        print(f"unit: missing cell models {' '.join(missing)}")
        print("UNIT TESTS BROKEN FAIL" if args.broken else "UNIT TESTS FAIL")
        return 1
    return Runner(args).main()


if __name__ == "__main__":
    sys.exit(main())
