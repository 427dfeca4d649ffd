#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# a patched copy of the sources (SOURCE, with its DESIGN_JSON) is judged on its own bench run
SOURCE = Path(os.environ.get("SOURCE", "."))
DESIGN_JSON = Path(os.environ.get("DESIGN_JSON", "design.json"))
STOP_CASE = SOURCE / "tests/cases/stop"

# targets, and the tolerances derived in doc/checks.rst
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 0.5
STOPS_PER_PORT = 20
STOP_CYCLES = 50000

results = []


def record(target, figure, passed, detail=""):
    results.append((target, passed))
    print("targets: %s %s: %s%s" % ("PASS" if passed else "FAIL", target, figure, ", " + detail if detail else ""))


def numbers(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or not all(re.fullmatch(r"-?[0-9.]+", field) for field in fields[1:]):
            raise ValueError("unparsed line in %s: %s" % (path, line))
        values[fields[0]] = [float(field) for field in fields[1:]]
    return values


# outline and starting utilization from the floorplan report
def outline(build):
    report = build / "reports/floorplan.txt"
    values = numbers(report)
    for key in ("die_um", "core_um", "utilization_pct"):
        if key not in values:
            raise ValueError("%s has no %s" % (report, key))
    for key in ("die_um", "core_um"):
        width, height = values[key]
        ratio = width / height
        record("outline " + key[:-3], "%.2f x %.2f um, %.4f:1" % (width, height, ratio),
               width > height and abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
               "long side north" if width > height else "long side east")
    utilization = values["utilization_pct"][0]
    record("starting utilization", "%.2f%%" % utilization, abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE)
    return values["core_um"]


# pin side and order, with the other floorplan rules, by the flow's own check of the placed database
def pins(core, build, database, work):
    if not database.is_file():
        raise ValueError("no placed database %s" % database)
    environment = dict(os.environ, DB=str(database), BUILD=str(build), THREADS="1")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/check_floorplan.tcl"],
                         env=environment, capture_output=True, text=True, timeout=300)
    log = work / "check_floorplan.log"
    log.write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("check_floorplan:")]
    placed_core = None
    pin_count = None
    for line in lines:
        if "FAIL" in line:
            print("targets: " + line)
        match = re.match(r"check_floorplan: core ([0-9.]+) x ([0-9.]+) um", line)
        if match:
            placed_core = [float(match.group(1)), float(match.group(2))]
        match = re.match(r"check_floorplan: pins on the north edge: (\d+)", line)
        if match:
            pin_count = int(match.group(1))
    if placed_core is None or pin_count is None:
        raise ValueError("check_floorplan printed no core or pin line, see %s" % log)
    if any(abs(placed - reported) > 0.01 for placed, reported in zip(placed_core, core)):
        record("floorplan report", "core %.2f x %.2f um in %s" % (placed_core[0], placed_core[1], database), False,
               "the report is from another run")
    verdict = lines[-1] if lines else ""
    record("pin side and order", "%d pins on the north edge" % pin_count,
           run.returncode == 0 and verdict == "check_floorplan: PASS",
           "check_floorplan %s on %s" % (verdict.split()[-1] if verdict else "gave no verdict", database))


def bench_inputs():
    design = json.loads(DESIGN_JSON.read_text())
    files = [Path(name) for name in design["files"]]
    files += sorted((SOURCE / "tb").glob("*.sv")) + sorted(Path("tb/models").glob("*.sv"))
    return files + sorted(STOP_CASE.iterdir())


# the newest bench log of the stop run that is younger than everything it depends on, else a run of our own
def stop_log(work):
    if SOURCE != Path("."):
        return run_bench(work)
    newest_input = max(path.stat().st_mtime for path in bench_inputs())
    logs = list(Path("build").glob("signoff/*/bench/run.case=stop.log"))
    logs += list(Path("build").glob("*/signoff*/bench/run.case=stop.log"))
    logs = sorted((log for log in logs if log.stat().st_mtime > newest_input), key=lambda log: log.stat().st_mtime)
    return logs[-1] if logs else run_bench(work)


def run_bench(work):
    bench = work / "bench"
    binary = bench / "obj/mmr_frontend_tb"
    if not binary.is_file() or binary.stat().st_mtime < max(path.stat().st_mtime for path in bench_inputs()):
        design = json.loads(DESIGN_JSON.read_text())
        command = ["verilator", "--binary", "--timing", "-j", "3", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "-I" + str(SOURCE / "tb"), "--top-module", "mmr_frontend_tb",
                   "-Mdir", str(bench / "obj"), "-o", "mmr_frontend_tb"]
        command += [str(path) for path in sorted(Path("tb/models").glob("*.sv"))] + design["files"]
        command += [str(SOURCE / "tb/mmr_frontend_tb.sv")]
        bench.mkdir(parents=True, exist_ok=True)
        with open(bench / "verilator.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode != 0:
                raise ValueError("bench build failed, see %s" % (bench / "verilator.log"))
    log = bench / "run.case=stop.log"
    with open(log, "w") as output:
        subprocess.run([str(binary), "+case=./" + STOP_CASE.as_posix(), "+period_ns=8.0"], stdout=output, stderr=subprocess.STDOUT,
                       timeout=300)
    return log


# stop and restart: 20 stops of every port, and the whole run within 50,000 core cycles
def stop(log):
    config = {}
    for line in (STOP_CASE / "config.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, value = line.split()
        config[key] = int(value)
    if "max_core_cycles" not in config:
        raise ValueError("%s has no max_core_cycles" % (STOP_CASE / "config.txt"))
    record("stop watchdog", "%d core cycles" % config["max_core_cycles"], config["max_core_cycles"] <= STOP_CYCLES)

    for port in range(4):
        stops = 0
        stopped = False
        for line in (STOP_CASE / ("rx%d.txt" % port)).read_text().splitlines():
            if line.startswith("#"):
                continue
            flags = int(line.split()[2], 16)
            stops += bool(flags & 2) and not stopped
            stopped = bool(flags & 2)
        record("port %d stops" % port, "%d" % stops, stops >= STOPS_PER_PORT)

    text = log.read_text()
    cycles = re.findall(r"^frames received (?:\d+ ){8}in (\d+) core cycles$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if len(cycles) != 1 or len(verdicts) != 1:
        raise ValueError("%s has no single cycle count and verdict" % log)
    passed = verdicts[0] == "PASS" and int(cycles[0]) <= STOP_CYCLES and not re.search(r"^ERROR", text, re.M)
    record("stop and restart run", "%s core cycles, BENCH %s" % (cycles[0], verdicts[0]), passed, str(log))


# bad inputs: width and height exchanged, two pins exchanged, a stop run one cycle too long
SWAP_PINS = """source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
set boxes {}
foreach name {rx_clk0 rx_rst_n0} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  dict set boxes $name [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name other} {rx_clk0 rx_rst_n0 rx_rst_n0 rx_clk0} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin {*}[dict get $boxes $other]
  $pin setPlacementStatus PLACED
}
write_db $::env(OUT)
"""


def bad_inputs(build, database, work):
    bad = work / "bad"
    (bad / "reports").mkdir(parents=True, exist_ok=True)
    report = (build / "reports/floorplan.txt").read_text()
    report = re.sub(r"^(die_um|core_um) (\S+) (\S+)$", r"\1 \3 \2", report, flags=re.M)
    (bad / "reports/floorplan.txt").write_text(report)

    (bad / "swap_pins.tcl").write_text(SWAP_PINS)
    environment = dict(os.environ, DB=str(database), OUT=str(bad / "4_place.odb"))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(bad / "swap_pins.tcl")],
                         env=environment, capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        raise ValueError("cannot write the bad database: " + run.stdout[-500:] + run.stderr[-500:])

    log = bad / "run.case=stop.log"
    text = stop_log(work).read_text()
    log.write_text(re.sub(r"in \d+ core cycles", "in %d core cycles" % (STOP_CYCLES + 1), text))
    return bad, bad / "4_place.odb", log


# a check that cannot run fails
def guarded(name, check, *arguments):
    try:
        return check(*arguments)
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        record(name, "cannot run", False, str(error))
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="run every check on bad inputs, expecting each to fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    build = Path(os.environ.get("BUILD", "build/mmr_frontend"))
    database = Path(os.environ.get("DB", build / "4_place.odb"))
    work = Path(os.environ.get("WORK", "build/checks/targets"))
    work.mkdir(parents=True, exist_ok=True)

    log = None
    if arguments.bad:
        build, database, log = bad_inputs(build, database, work)
        work = build

    core = guarded("outline", outline, build)
    if core is None:
        record("pin side and order", "cannot run", False, "no core size from the floorplan report")
    else:
        guarded("pin side and order", pins, core, build, database, work)
    guarded("stop and restart run", lambda: stop(log or stop_log(work)))

    failed = [target for target, passed in results if not passed]
    if arguments.bad:
        expected = ["outline die", "outline core", "pin side and order", "stop and restart run"]
        missed = [target for target in expected if target not in failed]
        print("targets-check on bad inputs: %s" % ("every check failed" if not missed else "FAIL, passed " + ", ".join(missed)))
        return 1 if missed else 0
    print("targets-check: %s" % ("FAIL " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
