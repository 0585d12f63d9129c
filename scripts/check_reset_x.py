#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
SIGNALS = ("cost_ready", "stx_valid", "scan_out", "cfg_ack", "cfg_rdata")
EXPECTED_TRANSFERS = 5
EXPECTED_BEATS = 512
TIMEOUT = 600


def fail(message):
    print(f"FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose design.json and RTL are simulated")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/reset_x")
    args = parser.parse_args()
    args.out = args.out.resolve()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    sram = pdk / "sg13g2_sram/verilog"
    cells = pdk / "sg13g2_stdcell/verilog"
    design_file = args.root / "design.json"
    if not design_file.is_file():
        return fail(f"missing {design_file}")
    design = json.loads(design_file.read_text())
    models = [sram / f"{name}.v" for name in design["macros"]]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    sources = [args.root / name for name in design["files"]]
    for path in sources + models + [BENCH]:
        if not path.is_file():
            return fail(f"missing {path}")

    # scratch copy of the rtl
    if args.out.exists():
        shutil.rmtree(args.out)
    copy = args.out / "rtl"
    copy.mkdir(parents=True)
    copied = []
    for name, source in zip(design["files"], sources):
        target = copy / Path(name).name
        target.write_text(source.read_text())
        copied.append(target)

    # compile and run
    image = args.out / "reset_x.vvp"
    compile_log = args.out / "compile.log"
    # the RTL's assertions are the bench's; Icarus has no $sampled, so it leaves them out
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image)]
    command += [str(path) for path in copied + models + [BENCH]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return fail(f"iverilog timed out after {TIMEOUT} s")
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        return fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    sim_log = args.out / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT,
                                cwd=args.out)
    except subprocess.TimeoutExpired:
        return fail(f"simulation timed out after {TIMEOUT} s")
    sim_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        return fail(f"vvp exited with {result.returncode}")

    # report
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("VCD")]
    summary = None
    unknown = {}
    done = False
    for line in lines:
        if match := re.fullmatch(r"samples clk (\d+) cfg_clk (\d+) transfers (\d+) beats (\d+)", line):
            summary = [int(value) for value in match.groups()]
        elif match := re.fullmatch(r"unknown (\w+) (\d+) first (-?[\d.]+)", line):
            unknown[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif line == "done":
            done = True
        elif re.match(r"^\S+:\d+: \$finish called at \d+", line):
            continue
        else:
            return fail(f"unparsed simulator line: {line}")
    if not done or summary is None or set(unknown) != set(SIGNALS):
        return fail(f"simulation report incomplete, see {sim_log}")

    clk_samples, cfg_samples, transfers, beats = summary
    print(f"samples: {clk_samples} clk, {cfg_samples} cfg_clk; register transfers {transfers}, beats {beats}")
    failures = 0
    for name in SIGNALS:
        count, first = unknown[name]
        print(f"{name:<10} {count:>5} samples X or Z" + (f", first at {first:.3f} ns" if count else ""))
        if count:
            failures += fail(f"{name} is X or Z in {count} samples, first at {first:.3f} ns")
    if clk_samples < 500 or cfg_samples < 100:
        failures += fail("too few samples")
    if transfers != EXPECTED_TRANSFERS:
        failures += fail(f"{transfers} of {EXPECTED_TRANSFERS} register transfers completed")
    if beats != EXPECTED_BEATS:
        failures += fail(f"{beats} of {EXPECTED_BEATS} beats were taken")
    if failures:
        print(f"reset X check failed: {failures} failures")
        return 1
    print("reset X check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
