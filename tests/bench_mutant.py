#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


# BUILD
def build(design, rtl_folder, models, work, threads):
    files = [str(rtl_folder / pathlib.Path(name).name) if rtl_folder else name for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", design["bench"]["top"],
               "-j", str(threads), "--Mdir", str(work), "-o", "bench", *models, *files, *design["bench"]["files"]]
    log = work.with_suffix(".build.log")
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "bench").is_file():
        sys.exit(f"FAIL build of {work.name} (exit {status}), see {log}")
    return work / "bench"


# RUN
# A run passes only when its last line is BENCH PASS and no line says BENCH FAIL.
# The simulator's own closing lines begin with "- " and are left out.
def run(binary, plusargs, log, timeout):
    try:
        with open(log, "w") as out:
            subprocess.run([str(binary), *plusargs], stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {timeout} s"
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith(("FAIL", "%Error"))]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not failed
    first = failed[0] if failed else (lines[-1] if lines else "no output")
    return passed, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--run", required=True, help="plusargs of the run, such as +test=data_count")
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # MUTANT COPY
    rtl_folders = {pathlib.Path(name).parent for name in design["files"]}
    if len(rtl_folders) != 1:
        sys.exit(f"FAIL the design files lie in {len(rtl_folders)} folders, expected one")
    rtl = rtl_folders.pop()
    mutant_root = work / "mutant"
    shutil.copytree(rtl, mutant_root / "rtl")
    applied = subprocess.run(["patch", "-d", str(mutant_root), "-p1", "--forward", "--no-backup-if-mismatch"],
                             stdin=open(args.patch), capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"FAIL the patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")

    binaries = {"clean": build(design, None, args.models, work / "clean", args.threads),
                "mutant": build(design, mutant_root / "rtl", args.models, work / "mutant_build", args.threads)}

    # VERDICTS
    # Seed and start state as in the sign-off mutant check.
    failures = 0
    for period in args.periods:
        plusargs = ["+verilator+seed+1", "+verilator+rand+reset+1", *args.run.split(), f"+period_ns={period}"]
        for variant, wanted in (("clean", True), ("mutant", False)):
            passed, line = run(binaries[variant], plusargs, work / f"{variant}_{period}.log", args.timeout)
            verdict = "BENCH PASS" if passed else "BENCH FAIL"
            good = passed == wanted
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {variant:6} {' '.join(plusargs[2:])}: {verdict}" + ("" if passed else f" ({line})"))

    if failures:
        print(f"FAIL {failures} of {2 * len(args.periods)} verdicts are not the expected ones")
        return 1
    print(f"PASS the mutant of {args.patch} is caught at {', '.join(str(p) for p in args.periods)} ns, and the unmutated RTL passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
