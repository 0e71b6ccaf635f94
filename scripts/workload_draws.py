#!/usr/bin/env python3
import argparse
import random
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import tpa_model as model
import vectors

FIGURE = re.compile(r"^FIGURE triangles_per_cycle ([0-9.]+)$", re.M)
COMMITTED_SEED = vectors.CASES["workload"][1]


def run_draw(bench, folder, seed):
    beats = vectors.case_workload(random.Random(seed))
    result = model.run_stream(beats)
    cases = folder / f"seed{seed}" / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    for file, text in vectors.case_files("workload", beats, result).items():
        (cases / file).write_text(text)
    run = subprocess.run([str(bench), "+test=workload", "+period_ns=1"], cwd=cases.parent.parent,
                         capture_output=True, text=True, timeout=600)
    (cases.parent.parent / "bench.log").write_text(run.stdout + run.stderr)
    found = FIGURE.search(run.stdout)
    if run.returncode != 0 or "BENCH PASS" not in run.stdout or not found:
        raise RuntimeError(f"seed {seed}: the workload run did not pass or printed no figure")
    return seed, float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--draws", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # the committed draw, then others with seeds counted on from it
    seeds = [COMMITTED_SEED] + [COMMITTED_SEED + 1000 + index for index in range(args.draws)]
    bench = args.bench.resolve()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        figures = dict(pool.map(lambda seed: run_draw(bench, args.out, seed), seeds))

    others = [figures[seed] for seed in seeds[1:]]
    for seed in seeds:
        print(f"DRAW seed {seed} triangles_per_cycle {figures[seed]:.3f}")
    print(f"committed draw (seed {COMMITTED_SEED}): {figures[COMMITTED_SEED]:.3f}")
    print(f"{len(others)} other draws: least {min(others):.3f}, greatest {max(others):.3f}, "
          f"mean {statistics.mean(others):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
