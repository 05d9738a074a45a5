#!/usr/bin/env python3
"""Proofs that each unit with local clock gates stores what release 1.2 stored.

prepare UNIT --dir D   writes D/UNIT: the golden's sources, the unit of
                       release 1.2 with an unread scan_en input added, and
                       the candidate, the unit as it is now lowered to gate
                       cells by Yosys with the clock gate cell kept
prepare UNIT --bad     the same with one term taken out of a gate's enable,
                       which must fail
verdict UNITS --dir D  reads the status of each run and judges them
"""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RELEASE = "7046047"          # release 1.2
PACKAGE = "fte_pkg.sv"

UNITS = {
    "cdc_handshake": {
        "files": ["sync_2ff.sv", "cdc_handshake.sv"],
        "clocks": ["src_clk", "dst_clk"],
        "reset": {"src_rst": 1, "dst_rst": 1, "dst_data_rst": 1},
        "parameters": {"WIDTH": 4},
        "bad": (".enable    (dst_data_rst || destination_take)", ".enable    (destination_take)"),
    },
    "rx_tap_select": {
        "files": ["rx_tap_select.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "bad": (".enable    (rst || load)", ".enable    (load)"),
    },
    "rx_canceler": {
        "files": ["rx_canceler.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "bad": (".enable    (rst || cfull_snapshot)", ".enable    (cfull_snapshot)"),
    },
    "place_ctrl": {
        "files": ["place_mult.sv", "place_ctrl.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "bad": (".enable    (rank_start || ranking", ".enable    (ranking"),
    },
}

# The candidate's undefined bits (unused parts of wide words) are tied to 0,
# which the checker needs of a candidate; the proof then holds for that
# choice.
LOWER = """read_liberty -lib {gate_library}
read_slang --top {top} {parameters} {files}
proc
opt_expr -mux_undef
flatten
opt_clean
memory_map
techmap
opt -fast
dffunmap
opt_expr -mux_undef
setundef -zero -undriven
setundef -zero
splitnets
opt_clean -purge
write_verilog -noattr -noexpr {target}
"""


class ProofError(Exception):
    pass


def release_file(name):
    result = subprocess.run(["git", "show", f"{RELEASE}:rtl/{name}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"rtl/{name} of release 1.2 ({RELEASE}) is not in this clone: {result.stderr.strip()}")
    return result.stdout


def prepare(unit, folder, bad):
    spec = UNITS[unit]
    case = folder / (f"{unit}-bad" if bad else unit)
    for part in ("golden", "candidate", "result"):
        (case / part).mkdir(parents=True, exist_ok=True)

    # GOLDEN
    sources = []
    for name in [PACKAGE] + spec["files"]:
        text = release_file(name)
        if name == f"{unit}.sv":
            (case / "golden" / "release.sv").write_text(text)
            subprocess.run([sys.executable, str(ROOT / "scripts" / "unit_reference.py"),
                            str(case / "golden" / "release.sv"), str(case / "golden" / name), "--module", unit],
                           check=True)
        else:
            (case / "golden" / name).write_text(text)
        sources.append(f"golden/{name}")
    (case / "golden" / "sources.txt").write_text("\n".join(sources) + "\n")

    # CANDIDATE
    files = [ROOT / "rtl" / PACKAGE, ROOT / "rtl" / "clock_gate.sv"] + [ROOT / "rtl" / name for name in spec["files"]]
    if bad:
        old, new = spec["bad"]
        text = (ROOT / "rtl" / f"{unit}.sv").read_text()
        if text.count(old) != 1:
            raise ProofError(f"rtl/{unit}.sv has {text.count(old)} copies of {old!r}, not one")
        (case / "candidate" / f"{unit}.sv").write_text(text.replace(old, new))
        files[-1] = case / "candidate" / f"{unit}.sv"
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    gate_library = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*"))
    if not gate_library:
        raise ProofError(f"no SEQ library in {platform}/lib/NLDM")
    parameters = " ".join(f"-G {name}={value}" for name, value in spec.get("parameters", {}).items())
    script = LOWER.format(gate_library=gate_library[0], top=unit, parameters=parameters,
                          files=" ".join(str(file) for file in files), target=case / "candidate" / "net.v")
    (case / "lower.ys").write_text(script)
    with open(case / "lower.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", str(case / "lower.ys")], stdout=log, stderr=subprocess.STDOUT).returncode:
            raise ProofError(f"lowering {unit} failed, see {case / 'lower.log'}")

    # JOB SETTINGS
    settings = {"top": unit, "clocks": spec["clocks"], "reset": spec["reset"],
                "parameters": spec.get("parameters", {}), "expect": "different" if bad else "equivalent"}
    (case / "settings.json").write_text(json.dumps(settings, indent=1) + "\n")
    (case / "parameters.txt").write_text(parameters + "\n")
    (case / "top.txt").write_text(unit + "\n")
    (case / "clocks.txt").write_text("[" + ", ".join(f"'{clock}'" for clock in spec["clocks"]) + "]\n")
    (case / "reset.txt").write_text("{" + ", ".join(f"{k}: {v}" for k, v in spec["reset"].items()) + "}\n")
    (case / "status").unlink(missing_ok=True)


def verdict(cases, folder):
    failures = 0
    print(f"{'case':<22}{'expected':<12}{'checker':<12}{'seconds':>8}  result")
    for name in cases:
        case = folder / name
        try:
            expect = json.loads((case / "settings.json").read_text())["expect"]
            status = int((case / "status").read_text().split()[0])
            seconds = (case / "seconds").read_text().strip()
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"{name:<22}cannot read the run: {error}")
            failures += 1
            continue
        found = {0: "equivalent", 1: "different"}.get(status, f"exit {status}")
        good = found == expect
        failures += not good
        print(f"{name:<22}{expect:<12}{found:<12}{seconds:>8}  {'as expected' if good else 'FAIL'}")
    print(("GATE PROOFS FAIL: " if failures else "GATE PROOFS PASS: ")
          + f"{len(cases) - failures} of {len(cases)} as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["prepare", "verdict"])
    parser.add_argument("units", nargs="+")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    folder = Path(args.dir)
    try:
        if args.action == "prepare":
            for unit in args.units:
                if unit not in UNITS:
                    raise ProofError(f"no unit {unit}")
                prepare(unit, folder, args.bad)
            return 0
        return verdict(args.units, folder)
    except (ProofError, subprocess.CalledProcessError, OSError) as error:
        print(f"GATE PROOFS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
