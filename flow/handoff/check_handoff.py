import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

LEVELS = ("message_slice", "clownfish_gs")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
SCRIPTS = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--sdc", nargs=2, metavar=("LEVEL", "FILE"), help="read this one constraint file alone")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()
handoff = pathlib.Path(arguments.handoff).resolve()
work = handoff / "work" / "check"
work.mkdir(parents=True, exist_ok=True)
threads = os.environ.get("HANDOFF_THREADS", "1")
results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def expected_files(level):
    folder = handoff / level
    files = [folder / f"{level}.{kind}" for kind in ("gds", "lef", "v")]
    files += [folder / f"{level}_{corner}.lib" for corner in CORNERS]
    files += [folder / f"{level}_{mode}.sdc" for mode in MODES + ("budgets",)]
    files += [folder / f"{level}_spare_cells.txt"]
    if level == "clownfish_gs":
        files += [folder / "htree" / name for name in ("htree.tcl", "tree.tcl", "htree.rst", "htree_printed.txt")]
    return files


def spef_files(level):
    # one file a corner, or one file that serves every corner
    folder = handoff / level
    shared = folder / f"{level}.spef"
    return {corner: folder / f"{level}_{corner}.spef" if (folder / f"{level}_{corner}.spef").exists() else shared
            for corner in ("slow", "fast")}


def openroad(name, script, level, environment):
    log = work / f"{name}.log"
    scratch = work / name
    scratch.mkdir(exist_ok=True)
    settings = dict(os.environ, FLOW_LEVEL=level, FLOW_RESULTS=str(scratch), HANDOFF=str(handoff),
                    SLICE_RESULTS=str(handoff / "message_slice"), **environment)
    command = ["openroad", "-threads", threads, "-exit", "-no_init", "-log", str(log), str(SCRIPTS / script)]
    completed = subprocess.run(command, env=settings, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return completed.returncode, completed.stdout


def judge(name, status, output, constraints=False):
    lines = output.splitlines()
    problems = [line for line in lines if "handoff: FAIL" in line or "[ERROR" in line or line.startswith("Error")]
    if constraints:
        problems += [line for line in lines if re.search(r"\[WARNING STA-\d+\].*not found", line)]
    if status != 0:
        problems.append(f"exit status {status}")
    if "handoff: done" not in lines:
        problems.append("the session did not finish")
    summary = [line[len("handoff: "):] for line in lines if line.startswith("handoff: ") and "FAIL" not in line]
    passed = not problems
    record(name, passed, "; ".join(problems[:3]) if problems else (summary[-2] if len(summary) > 1 else ""))
    for line in problems:
        print(f"{name}: {line}")
    return passed


def body(path):
    # the constraint lines that write_sdc gives, without its dated header
    if not path.exists():
        return None
    return [line for line in path.read_text().splitlines() if line and not line.startswith("#")]


def read_constraints(level, name, files, compare=None, budgets=None):
    # the installed sign-off package is on this machine, so a file that still sources it would read here
    for file in files:
        leftovers = [line for line in file.read_text().splitlines() if not line.lstrip().startswith("#")
                     and re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|\bsource\b", line)] if file.exists() else []
        if leftovers:
            record(name, False, f"{file.name} still needs the sign-off package: {leftovers[0].strip()}")
            return
    written = work / f"{name}.written.sdc"
    status, output = openroad(name, "read_netlist.tcl", level,
                              {"HANDOFF_SDC": " ".join(str(file) for file in files), "HANDOFF_WRITTEN": str(written),
                               "FLOW_CORNER": "slow fast"})
    if not judge(name, status, output, constraints=True):
        return
    if compare is not None:
        project = body(compare)
        if project is None:
            record(f"{name} equal", False, f"{compare.name} is missing, so the stand-alone file cannot be compared")
        else:
            same = body(written) == project
            record(f"{name} equal", same, "the timer holds the same constraints as from the project's file"
                   if same else f"differs from {compare.name}: the stand-alone file is not the project's")
    if budgets is not None:
        held = [line for line in body(written) if re.match(r"set_(input|output)_delay ", line)]
        same = held == body(budgets)
        record(f"{name} budgets", same, f"{len(held)} port budgets as in {budgets.name}"
               if same else f"{budgets.name} differs from the functional constraints' port delays")


tasks = []
if arguments.sdc:
    level, file = arguments.sdc
    tasks.append((read_constraints, level, f"{level}_case", [pathlib.Path(file).resolve()]))
else:
    # files
    for level in LEVELS:
        files = expected_files(level) + list(spef_files(level).values())
        missing = [str(file.relative_to(handoff)) for file in files if not file.exists() or file.stat().st_size == 0]
        record(f"{level} files", not missing, f"missing {', '.join(missing)}" if missing else f"{len(files)} files present")
    if not (handoff / "checksums.txt").exists():
        record("checksums", False, "checksums.txt is missing")

    # sessions
    for level in LEVELS:
        folder = handoff / level
        tasks.append((lambda level=level: judge(f"{level} views", *openroad(f"{level}_views", "read_views.tcl", level, {})),))
        tasks.append((lambda level=level: judge(f"{level} netlist", *openroad(f"{level}_netlist", "read_netlist.tcl", level,
                                                                            {"FLOW_CORNER": "slow fast"})),))
        for mode in MODES:
            tasks.append((read_constraints, level, f"{level}_{mode}", [folder / f"{level}_{mode}.sdc"],
                          handoff / "work" / level / f"{level}_{mode}.project.sdc"))
        clocks = work / f"{level}_clocks.sdc"
        if (folder / f"{level}_func.sdc").exists():
            clocks.write_text("".join(line + "\n" for line in (folder / f"{level}_func.sdc").read_text().splitlines()
                                      if line.startswith(("create_clock", "set_propagated_clock"))))
        tasks.append((read_constraints, level, f"{level}_budgets", [clocks, folder / f"{level}_budgets.sdc"],
                      None, folder / f"{level}_budgets.sdc"))

    def layouts():
        completed = subprocess.run([sys.executable, str(SCRIPTS / "read_layout.py"), str(handoff)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        judge("layouts", completed.returncode, completed.stdout)
        print(completed.stdout, end="")
    tasks.append((layouts,))

with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for future in [pool.submit(*task) for task in tasks]:
        future.result()

width = max(len(name) for name, passed, detail in results)
for name, passed, detail in sorted(results):
    print(f"{name.ljust(width)}  {'pass' if passed else 'FAIL'}  {detail}")
failed = [name for name, passed, detail in results if not passed]
print(f"HANDOFF CHECK {'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} of {len(results)} passed")
sys.exit(1 if failed else 0)
