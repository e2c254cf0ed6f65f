#!/usr/bin/env python3
# Induction proofs of the preparation handshake between the line sequencer and the residual and grid units
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Submodules are cut to free outputs where only data passes through them.
PROOFS = [
    {"name": "handshake_residual",
     "files": ["rtl/residual.sv", "rtl/residual_divider.sv", "rtl/residual_multiplier.sv"],
     "cut": ["residual_divider", "residual_multiplier"], "steps": 4},
    {"name": "handshake_grid",
     "files": ["rtl/grid.sv", "rtl/grid_lerp.sv", "rtl/ram_mesh.sv", "tb/macros/fakeram7_256x32.sv"],
     "cut": ["grid_lerp", "ram_mesh"], "steps": 4},
    {"name": "handshake_lineseq",
     "files": ["rtl/lineseq.sv", "rtl/remap_lane.sv"],
     "cut": ["remap_lane"], "steps": 8},
]

SEARCH = 24


def fail(message):
    print(f"HANDSHAKE PROOF FAIL: {message}")
    sys.exit(1)


def yosys(script, name, work, timeout):
    (work / f"{name}.ys").write_text(script)
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, ""
    log = work / f"{name}.log"
    return result.returncode, (log.read_text() if log.exists() else "") + result.stderr


def prove(proof, work, timeout):
    name = proof["name"]
    harness = (work / "tests/cases" / f"{name}.sv").read_text()
    shown = re.findall(r"^\s*wire\s+(guarantee|lemma_\w+)\b", harness, re.M)
    if "guarantee" not in shown:
        return "UNDECIDED", f"no guarantee in {name}.sv"

    sources = " ".join([f"tests/cases/{name}.sv"] + proof["files"])
    boxes = " ".join(f"--blackboxed-module {module}" for module in proof["cut"] + ["fakeram7_256x32"])
    lines = [f"read_slang {sources} --top {name} {boxes}",
             f"hierarchy -top {name}", "proc", "flatten"]
    lines += [f"select -assert-min 1 t:{module}" for module in proof["cut"]]
    lines += [f"delete {' '.join('t:' + module for module in proof['cut'])}",
              "setundef -undriven -anyseq", "opt_clean", "check -assert"]

    # what is left must run on clk alone
    lines += ["select -assert-none t:$dlatch* t:$sr t:$*dff* w:clk %co1 %d"]
    shows = " ".join(f"-show {wire}" for wire in shown)
    lines += [f"sat -tempinduct -prove bad 0 -set-init-zero -maxsteps {proof['steps']} {shows} -dump_vcd {name}.vcd"]
    status, log = yosys("\n".join(lines) + "\n", name, work, timeout)

    if status is None:
        return "UNDECIDED", f"timed out after {timeout} s"
    if status != 0:
        errors = [line for line in log.splitlines() if "ERROR" in line or "error:" in line]
        return "UNDECIDED", f"yosys stopped: {errors[-1] if errors else 'see log'}"
    lengths = re.findall(r"Trying induction with length (\d+)", log)
    if "Induction step proven: SUCCESS!" in log:
        return "PROVEN", f"Induction step proven: SUCCESS! (length {lengths[-1]})"
    if "model found for base case: FAIL!" in log:
        step = re.findall(r"\[base case (\d+)\]", log)[-1]
        values = dict(re.findall(rf"^\s+{step}\s+\\(\S+)\s+(\d+)", log, re.M))
        broken = [wire for wire in shown if values.get(wire) == "0"]
        return "FAILS", f"base case FAIL! at step {step}, false: {' '.join(broken) or 'see vcd'}"

    # a deeper search from reset tells a real failure from a lemma that is too weak
    lines[-1] = f"sat -tempinduct -prove bad 0 -set-init-zero -tempinduct-baseonly -maxsteps {SEARCH} {shows} -dump_vcd {name}.vcd"
    status, log = yosys("\n".join(lines) + "\n", name + "_search", work, timeout)
    if status is None:
        return "UNDECIDED", f"induction open at length {proof['steps']}, search timed out after {timeout} s"
    if "model found for base case: FAIL!" in log:
        step = re.findall(r"\[base case (\d+)\]", log)[-1]
        values = dict(re.findall(rf"^\s+{step}\s+\\(\S+)\s+(\d+)", log, re.M))
        broken = [wire for wire in shown if values.get(wire) == "0"]
        return "FAILS", f"base case FAIL! at step {step}, false: {' '.join(broken) or 'see vcd'}"
    return "UNDECIDED", f"induction open at length {proof['steps']}, no failure within {SEARCH} steps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--keep", action="store_true")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    for tool in ("yosys", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    base = arguments.work or Path(tempfile.mkdtemp(prefix="handshake_"))
    work = base.resolve() / (arguments.case.stem if arguments.case else "design")
    shutil.rmtree(work, ignore_errors=True)
    for proof in PROOFS:
        for name in proof["files"] + [f"tests/cases/{proof['name']}.sv"]:
            (work / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, work / name)

    # the case's change
    if arguments.case:
        header, separator, diff = arguments.case.read_text().partition("\n--- ")
        if not separator:
            fail(f"{arguments.case}: no diff")
        patched = subprocess.run(["patch", "-s", "-p1", "-d", str(work)], input="--- " + diff,
                                 text=True, capture_output=True)
        if patched.returncode != 0:
            fail(f"{arguments.case}: the diff does not apply: {patched.stdout}{patched.stderr}")

    results = []
    for proof in PROOFS:
        verdict, detail = prove(proof, work, arguments.timeout)
        print(f"{verdict:10} {proof['name']}: {detail} ({work})")
        results.append(verdict)

    if all(verdict == "PROVEN" for verdict in results):
        if not arguments.keep and arguments.work is None:
            shutil.rmtree(base, ignore_errors=True)
        print("HANDSHAKE PROOF PASS")
    else:
        print("HANDSHAKE PROOF FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
